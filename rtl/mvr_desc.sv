module mvr_desc
  import mvr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [VIEWS-1:0]     write_valid,
  input  logic [21*VIEWS-1:0]  write_entry,
  input  logic [VIEWS-1:0]     read_valid,
  input  logic [6*VIEWS-1:0]   read_index,
  output logic [VIEWS-1:0]     read_done,
  output logic [20:0]          read_data
);

  logic test_enable;

  assign test_enable = scan_en | test_mode;

  logic local_rst_n;

  logic local_copy_n;

  (* keep *) always_ff @(posedge core_clk) begin
    local_copy_n <= rst_n;
  end

  assign local_rst_n = test_mode ? rst_n : local_copy_n;

  // write queues, two entries per view
  logic [VIEWS-1:0] queue_head;
  logic [VIEWS-1:0] queue_tail;
  logic [1:0]       queue_count [VIEWS];
  logic [20:0]      queue_entry [VIEWS][2];
  logic [VIEWS-1:0] write_grant;
  logic [VIEWS-1:0] read_grant;

  for (genvar view = 0; view < VIEWS; view++) begin : g_queue
    for (genvar slot = 0; slot < 2; slot++) begin : g_entry
      logic        entry_clk;
      logic [20:0] entry;

      mvr_clock_gate u_gate (
        .clk        (core_clk),
        .enable     (write_valid[view] && queue_tail[view] == 1'(slot)),
        .test_enable(test_enable),
        .gated_clk  (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry <= write_entry[21*view +: 21];
      end

      assign queue_entry[view][slot] = entry;
    end

    always_ff @(posedge core_clk) begin
      if (!local_rst_n) begin
        queue_head[view] <= 1'b0;
        queue_tail[view] <= 1'b0;
        queue_count[view] <= '0;
      end else begin
        queue_head[view] <= queue_head[view] ^ write_grant[view];
        queue_tail[view] <= queue_tail[view] ^ write_valid[view];
        queue_count[view] <= queue_count[view] + 2'(write_valid[view]) - 2'(write_grant[view]);
      end
    end
  end

  // read requests, registered where the unit sits, since the views are far away
  logic [VIEWS-1:0]   request_valid;
  logic [6*VIEWS-1:0] request_index;
  logic [VIEWS-1:0]   read_taken;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      request_valid <= '0;
    end else begin
      request_valid <= read_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_index <= read_index;
  end

  // A granted read stays taken until its request is seen to fall, because the request register
  // lags the view by a cycle and would otherwise ask again after read_done.
  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      read_taken <= '0;
    end else begin
      read_taken <= read_grant | (read_taken & request_valid);
    end
  end

  // A read waits while a write of its own entry is queued.
  logic [VIEWS-1:0] write_request;
  logic [VIEWS-1:0] read_request;

  for (genvar view = 0; view < VIEWS; view++) begin : g_request
    logic head_match;
    logic tail_match;

    assign head_match = queue_count[view] != 2'd0
                        && queue_entry[view][queue_head[view]][20:15] == request_index[6*view +: 6];
    assign tail_match = queue_count[view] == 2'd2
                        && queue_entry[view][!queue_head[view]][20:15] == request_index[6*view +: 6];
    assign write_request[view] = queue_count[view] != 2'd0;
    assign read_request[view] = request_valid[view] && !read_taken[view] && !head_match && !tail_match;
  end

  // one access a cycle: writes first, each kind in rotating view order
  logic [1:0] turn;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      turn <= '0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  always_comb begin
    write_grant = '0;
    read_grant = '0;
    for (int step = VIEWS - 1; step >= 0; step--) begin
      if (write_request[2'(turn + 2'(step))]) begin
        write_grant = '0;
        write_grant[2'(turn + 2'(step))] = 1'b1;
      end
      if (read_request[2'(turn + 2'(step))]) begin
        read_grant = '0;
        read_grant[2'(turn + 2'(step))] = 1'b1;
      end
    end
    if (write_grant != '0) begin
      read_grant = '0;
    end
  end

  // access register
  // The grant is registered in front of the RAM, which takes its access a cycle later. Reads and
  // writes keep their order, so a read granted after the write of its entry still finds the entry.
  logic [1:0]       grant_view;
  logic [20:0]      grant_entry;
  logic             access_enable;
  logic             access_write;
  logic [1:0]       access_view;
  logic [5:0]       access_index;
  logic [20:0]      access_entry;
  logic [VIEWS-1:0] access_read;
  logic [31:0]      ram_read_data;

  always_comb begin
    grant_view = '0;
    for (int view = 0; view < VIEWS; view++) begin
      if (write_grant[view] || read_grant[view]) begin
        grant_view = 2'(view);
      end
    end
  end

  assign grant_entry = queue_entry[grant_view][queue_head[grant_view]];

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      access_enable <= 1'b0;
      access_read <= '0;
    end else begin
      access_enable <= write_grant != '0 || read_grant != '0;
      access_read <= read_grant;
    end
  end

  always_ff @(posedge core_clk) begin
    access_write <= write_grant != '0;
    access_view <= grant_view;
    access_index <= (write_grant != '0) ? grant_entry[20:15] : request_index[6*grant_view +: 6];
    access_entry <= grant_entry;
  end

  // descriptor RAM
  mvr_desc_ram u_desc (
    .clk       (core_clk),
    .enable    (access_enable),
    .write     (access_write),
    .address   ({access_view, access_index}),
    .write_data({8'd0, 1'b1, access_view, access_entry}),
    .read_data (ram_read_data)
  );

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      read_done <= '0;
    end else begin
      read_done <= access_read;
    end
  end

  assign read_data = ram_read_data[20:0];

  // checks
  // checks start after eight cycles in reset, since the power-up state is arbitrary
  /* verilator lint_off PROCASSINIT */
  logic [3:0] reset_cycles = 4'd0;
  logic       checks_on = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge core_clk) begin
    if (local_rst_n) begin
      reset_cycles <= 4'd0;
    end else if (reset_cycles != 4'd8) begin
      reset_cycles <= reset_cycles + 4'd1;
    end
    if (reset_cycles == 4'd8) begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (local_rst_n && checks_on) begin
      for (int view = 0; view < VIEWS; view++) begin
        assert (!(write_valid[view] && queue_count[view] == 2'd2 && !write_grant[view]))
          else $error("descriptor write queue overflow");
        assert (!read_done[view] || ram_read_data[31:15] == {8'd0, 1'b1, 2'(view), read_index[6*view +: 6]})
          else $error("descriptor read returned another entry");
      end
    end
  end

endmodule
