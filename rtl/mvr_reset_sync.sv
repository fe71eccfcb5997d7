module mvr_reset_sync (
  input  logic clk,
  input  logic test_mode,
  input  logic rst_pin_n,
  output logic rst_n
);

  logic meta_n;
  logic sync_n;

  // the pin is asynchronous, so assertion passes both stages as well as release
  always_ff @(posedge clk) begin
    meta_n <= rst_pin_n;
    sync_n <= meta_n;
  end

  assign rst_n = test_mode ? rst_pin_n : sync_n;

endmodule
