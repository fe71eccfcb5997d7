module mvr_booth_recoder (
  input  logic [23:0] value,
  output logic [12:0] one,
  output logic [12:0] two,
  output logic [12:0] negative
);

  logic [26:0] padded;

  assign padded = {2'b00, value, 1'b0};

  // radix-4 digit k from bits 2k+1, 2k, 2k-1
  for (genvar k = 0; k < 13; k++) begin : g_digit
    logic high;
    logic middle;
    logic low;
    assign high = padded[2*k+2];
    assign middle = padded[2*k+1];
    assign low = padded[2*k];
    assign one[k] = middle ^ low;
    assign two[k] = (high & ~middle & ~low) | (~high & middle & low);
    assign negative[k] = high;
  end

endmodule
