module mvr_commit_ring (
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        cross_rst_n,

  input  logic        commit_write,
  input  logic        status_write,
  input  logic        write_dropped,
  output logic        pending,
  output logic [31:0] status,

  output logic        request,
  input  logic        acknowledge,
  input  logic [7:0]  applied_meshlet
);

  logic       overrun;
  logic [7:0] status_meshlet;
  logic       acknowledge_sync;
  logic       done;

  mvr_sync u_acknowledge_sync (
    .clk  (ring_clk),
    .rst_n(cross_rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // four-phase handshake, so that an acknowledge cleared by a core reset never reads as done
  assign done = cross_rst_n & request & acknowledge_sync;

  // commit flag, cleared by the ring reset alone, so a core reset cannot lose a commit
  always_ff @(posedge ring_clk) begin
    if (!rst_n) begin
      pending <= 1'b0;
      overrun <= 1'b0;
      status_meshlet <= 8'd0;
    end else begin
      if (commit_write & !pending) begin
        pending <= 1'b1;
      end else if (done) begin
        pending <= 1'b0;
      end
      if (write_dropped) begin
        overrun <= 1'b1;
      end else if (status_write) begin
        overrun <= 1'b0;
      end
      if (done) begin
        status_meshlet <= applied_meshlet;
      end
    end
  end

  // request, raised again whenever the crossing leaves reset with a commit pending
  always_ff @(posedge ring_clk) begin
    if (!cross_rst_n) begin
      request <= 1'b0;
    end else if (done) begin
      request <= 1'b0;
    end else if (pending & !acknowledge_sync) begin
      request <= 1'b1;
    end
  end

  assign status = {16'd0, status_meshlet, 6'd0, overrun, pending};

endmodule
