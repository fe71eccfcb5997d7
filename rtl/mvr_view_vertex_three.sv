module mvr_view_vertex_three
  import mvr_pkg::*;
(
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 test_mode,
  input  logic                 test_enable,
  input  logic [SLOTS-1:0]     iss_valid,
  input  logic [SLOTS-1:0]     iss_word,
  input  logic [6*SLOTS-1:0]   iss_index,
  input  logic                 vend_valid,
  input  logic [7:0]           vend_meshlet,
  input  logic [6:0]           vend_count,
  input  logic [SLOTS-1:0]     vtx_valid,
  input  logic [SLOTS-1:0]     vtx_word,
  input  logic [64*SLOTS-1:0]  vtx_data,
  input  logic                 clear_valid,
  input  logic [1:0]           clear_slot,
  input  logic [31:0]          slot_meshlet,
  output logic                 row_write,
  output logic [5:0]           row_address,
  output logic [511:0]         row_data,
  output logic [19:0]          slot_rows,
  output logic [3:0]           slot_done,
  output logic [7:0]           slot_last_count
);

  logic local_rst_n;

  logic local_copy_n;

  (* keep *) always_ff @(posedge core_clk) begin
    local_copy_n <= rst_n;
  end

  assign local_rst_n = test_mode ? rst_n : local_copy_n;

  function automatic logic [1:0] next_slot(input logic [1:0] slot);
    next_slot = (32'(slot) == SLOTS - 1) ? 2'd0 : slot + 2'd1;
  endfunction

  function automatic logic [1:0] previous_slot(input logic [1:0] slot);
    previous_slot = (slot == 2'd0) ? 2'(SLOTS - 1) : slot - 2'd1;
  endfunction

  // issue summary: word 0 of one or two consecutive vertices on adjacent slots
  logic [SLOTS-1:0] issue_first;
  logic [1:0]       issue_lead;
  logic             issue_any;
  logic             issue_pair;
  logic [5:0]       issue_index;

  assign issue_first = iss_valid & ~iss_word;
  assign issue_any = |issue_first;

  always_comb begin
    issue_lead = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (issue_first[slot] && !issue_first[previous_slot(2'(slot))]) begin
        issue_lead = 2'(slot);
      end
    end
  end

  assign issue_pair = issue_first[next_slot(issue_lead)];
  assign issue_index = iss_index[6*issue_lead +: 6];

  // metadata delayed to the tile results
  logic       pair_valid;
  logic       vend_now;
  logic       pair_second;
  logic [1:0] pair_lead;
  logic [5:0] pair_index;
  logic       vend_empty;

  mvr_view_delay #(
    .WIDTH      (12),
    .DEPTH      (TILE_LATENCY + 1)
  ) u_delay (
    .core_clk(core_clk),
    .bits_in ({issue_pair, issue_lead, issue_index, vend_count == 7'd0, issue_any, vend_valid}),
    .bits_out({pair_second, pair_lead, pair_index, vend_empty, pair_valid, vend_now})
  );

  // word 0 stage
  logic [63:0] lead_word;
  logic [63:0] second_word;

  always_comb begin
    lead_word = '0;
    second_word = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (pair_lead == 2'(slot)) begin
        lead_word = lead_word | vtx_data[64*slot +: 64];
      end
      if (next_slot(pair_lead) == 2'(slot)) begin
        second_word = second_word | vtx_data[64*slot +: 64];
      end
    end
  end

  logic        hold_lead_clk;
  logic        hold_second_clk;
  logic [63:0] hold_lead;
  logic [63:0] hold_second;

  mvr_clock_gate u_hold_lead_gate (
    .clk        (core_clk),
    .enable     (pair_valid),
    .test_enable(test_enable),
    .gated_clk  (hold_lead_clk)
  );

  mvr_clock_gate u_hold_second_gate (
    .clk        (core_clk),
    .enable     (pair_valid && pair_second),
    .test_enable(test_enable),
    .gated_clk  (hold_second_clk)
  );

  always_ff @(posedge hold_lead_clk) begin
    hold_lead <= lead_word;
  end

  always_ff @(posedge hold_second_clk) begin
    hold_second <= second_word;
  end

  logic [1:0] write_slot;
  logic [1:0] pair_slot;

  assign pair_slot = vend_now ? write_slot + 2'd1 : write_slot;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      write_slot <= '0;
    end else if (vend_now) begin
      write_slot <= write_slot + 2'd1;
    end
  end

  // word 1 stage
  logic       finish_valid;
  logic       finish_second;
  logic [1:0] finish_lead;
  logic [5:0] finish_index;
  logic [1:0] finish_slot;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      finish_valid <= 1'b0;
    end else begin
      finish_valid <= pair_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    finish_second <= pair_second;
    finish_lead <= pair_lead;
    finish_index <= pair_index;
    finish_slot <= pair_slot;
  end

  logic [63:0] finish_lead_word;
  logic [63:0] finish_second_word;

  always_comb begin
    finish_lead_word = '0;
    finish_second_word = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (finish_lead == 2'(slot)) begin
        finish_lead_word = finish_lead_word | vtx_data[64*slot +: 64];
      end
      if (next_slot(finish_lead) == 2'(slot)) begin
        finish_second_word = finish_second_word | vtx_data[64*slot +: 64];
      end
    end
  end

  // word 0 is {w, x'} and word 1 is {z, y'}; a vertex is {w, z, y', x'}
  logic [127:0] vertex_lead;
  logic [127:0] vertex_second;

  assign vertex_lead = {hold_lead[63:32], finish_lead_word, hold_lead[31:0]};
  assign vertex_second = {hold_second[63:32], finish_second_word, hold_second[31:0]};

  // Two row registers take turns, one row each. A pair can end one row and start the next, and the
  // next meshlet can start a row in the cycle after the last row of a meshlet is complete, so a row
  // is written from its own register while the other fills.
  logic       current_q;
  logic [1:0] lead_lane;
  logic [1:0] second_lane;
  logic       straddle;
  logic       lead_buffer;
  logic       second_buffer;
  logic [3:0] lead_row;

  assign lead_lane = finish_index[1:0];
  assign second_lane = lead_lane + 2'd1;
  assign lead_row = finish_index[5:2];
  assign straddle = finish_second && lead_lane == 2'd3;
  assign lead_buffer = (lead_lane == 2'd0) ? !current_q : current_q;
  assign second_buffer = straddle ? !current_q : lead_buffer;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      current_q <= 1'b0;
    end else if (finish_valid) begin
      current_q <= finish_second ? second_buffer : lead_buffer;
    end
  end

  // The slices hold each vertex inverted, so the kit's flip-flop, which has an inverted output only,
  // drives the slice inputs through the buffer select without an inverter.
  logic [511:0] buffer_row [2];

  for (genvar buffer = 0; buffer < 2; buffer++) begin : g_buffer
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane
      logic lead_load;
      logic second_load;
      logic lane_clk;

      assign lead_load = finish_valid && lead_buffer == 1'(buffer) && lead_lane == 2'(lane);
      assign second_load = finish_valid && finish_second && second_buffer == 1'(buffer) && second_lane == 2'(lane);

      mvr_clock_gate u_gate (
        .clk        (core_clk),
        .enable     (lead_load || second_load),
        .test_enable(test_enable),
        .gated_clk  (lane_clk)
      );

      logic [127:0] lane_vertex;

      always_ff @(posedge lane_clk) begin
        lane_vertex <= second_load ? vertex_second : vertex_lead;
      end

      assign buffer_row[buffer][128*lane +: 128] = lane_vertex;
    end
  end

  // complete rows, at most two in a cycle
  logic       lead_complete;
  logic       second_complete;
  logic [1:0] lead_count;
  logic       late_end;
  logic       row_open;
  logic       open_buffer;
  logic [5:0] open_address;
  logic [1:0] open_count;

  assign lead_complete = finish_valid && (lead_lane == 2'd3 || (finish_second && second_lane == 2'd3)
                                          || (vend_now && !straddle));
  assign second_complete = finish_valid && straddle && vend_now;
  assign lead_count = (finish_second && !straddle) ? second_lane + 2'd1 : lead_lane + 2'd1;
  assign late_end = vend_now && !finish_valid;

  logic       first_valid;
  logic       first_buffer;
  logic [5:0] first_address;
  logic [1:0] first_count;
  logic       first_last;

  always_comb begin
    first_valid = lead_complete || (late_end && row_open);
    first_buffer = lead_buffer;
    first_address = {finish_slot, lead_row};
    first_count = lead_count;
    first_last = vend_now && !straddle;
    if (!finish_valid) begin
      first_buffer = open_buffer;
      first_address = open_address;
      first_count = open_count;
      first_last = 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      row_open <= 1'b0;
    end else if (finish_valid) begin
      row_open <= !vend_now && (finish_second ? second_lane != 2'd3 : lead_lane != 2'd3);
    end else if (vend_now) begin
      row_open <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (finish_valid) begin
      open_buffer <= finish_second ? second_buffer : lead_buffer;
      open_address <= {finish_slot, straddle ? lead_row + 4'd1 : lead_row};
      open_count <= straddle ? 2'd1 : lead_count;
    end
  end

  // row writes, one a cycle, the cycle after the row is complete; a second row waits one cycle more
  logic       write_buffer;
  logic       write_last;
  logic [1:0] write_count;
  logic       spare_valid;
  logic       spare_buffer;
  logic [5:0] spare_address;
  logic [1:0] spare_count;
  logic       spare_last;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      row_write <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      row_write <= spare_valid || first_valid;
      spare_valid <= spare_valid ? first_valid : second_complete;
    end
  end

  always_ff @(posedge core_clk) begin
    if (spare_valid) begin
      write_buffer <= spare_buffer;
      row_address <= spare_address;
      write_count <= spare_count;
      write_last <= spare_last;
    end else begin
      write_buffer <= first_buffer;
      row_address <= first_address;
      write_count <= first_count;
      write_last <= first_last;
    end
    if (spare_valid) begin
      spare_buffer <= first_buffer;
      spare_address <= first_address;
      spare_count <= first_count;
      spare_last <= first_last;
    end else begin
      spare_buffer <= !current_q;
      spare_address <= {finish_slot, lead_row + 4'd1};
      spare_count <= 2'd1;
      spare_last <= 1'b1;
    end
  end

  assign row_data = write_buffer ? ~buffer_row[1] : ~buffer_row[0];

  // progress of every slot
  logic [4:0] rows [4];
  logic [3:0] done;
  logic [1:0] last_count [4];

  // cleared at allocation, before the sequencer looks at a slot, so no reset
  always_ff @(posedge core_clk) begin
    if (clear_valid) begin
      rows[clear_slot] <= '0;
      done[clear_slot] <= 1'b0;
    end
    if (row_write) begin
      rows[row_address[5:4]] <= rows[row_address[5:4]] + 5'd1;
    end
    if (row_write && write_last) begin
      done[row_address[5:4]] <= 1'b1;
    end
    if (late_end && !row_open) begin
      done[write_slot] <= 1'b1;
    end
  end

  // a meshlet that ends after a full row has 4 in its last row, recorded as 0
  always_ff @(posedge core_clk) begin
    if (row_write && write_last) begin
      last_count[row_address[5:4]] <= write_count;
    end else if (late_end && !row_open) begin
      last_count[write_slot] <= 2'd0;
    end
  end

  for (genvar slot = 0; slot < 4; slot++) begin : g_progress
    assign slot_rows[5*slot +: 5] = rows[slot];
    assign slot_last_count[2*slot +: 2] = last_count[slot];
  end

  assign slot_done = done;

  // checks
  logic [SLOTS-1:0] previous_first;
  logic             previous_any;
  logic             previous_pair;
  logic [5:0]       previous_index;
  logic [1:0]       vend_pointer;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      previous_first <= '0;
      previous_any <= 1'b0;
      vend_pointer <= '0;
    end else begin
      previous_first <= issue_first;
      previous_any <= issue_any;
      if (vend_valid) begin
        vend_pointer <= vend_pointer + 2'd1;
      end
    end
  end

  // results of the current meshlet so far, for the end check
  logic result_seen;

  always_ff @(posedge core_clk) begin
    if (!local_rst_n) begin
      result_seen <= 1'b0;
    end else if (vend_now) begin
      result_seen <= 1'b0;
    end else if (finish_valid) begin
      result_seen <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    previous_pair <= issue_pair;
    previous_index <= issue_index;
  end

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
      assert ($countones(issue_first) <= 2)
        else $error("more than two vertices issued in one cycle");
      assert (!issue_pair || iss_index[6*next_slot(issue_lead) +: 6] == issue_index + 6'd1)
        else $error("vertex pair indices are not consecutive");
      assert ((iss_valid & iss_word) == previous_first)
        else $error("word 1 does not follow word 0 on its slot");
      assert (!vend_valid || vend_meshlet == slot_meshlet[8*vend_pointer +: 8])
        else $error("vertex end of an unexpected meshlet");
      assert (!vend_valid || vend_count == 7'd0 || !previous_any
              || vend_count == {1'b0, previous_index} + 7'd1 + 7'(previous_pair))
        else $error("vertex count differs from the vertices issued");
      assert (!pair_valid || (vtx_valid[pair_lead] && !vtx_word[pair_lead]))
        else $error("tile result missing for word 0");
      assert (!finish_valid || (vtx_valid[finish_lead] && vtx_word[finish_lead]))
        else $error("tile result missing for word 1");
      assert (!vend_now || vend_empty == !(finish_valid || result_seen))
        else $error("vertex end does not match the results of its meshlet");
      assert (!(spare_valid && (second_complete || (finish_valid
                                && (lead_buffer == spare_buffer || (finish_second && second_buffer == spare_buffer))))))
        else $error("row register overwritten before its write");
      assert (!(late_end && !row_open && spare_valid && spare_address[5:4] == write_slot))
        else $error("slot marked done before its last row is written");
      assert (!row_write || rows[row_address[5:4]] == 5'(row_address[3:0]))
        else $error("rows of a slot written out of order");
    end
  end

endmodule
