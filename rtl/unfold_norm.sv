// Rounding and shift of the unfolded sums to 16-bit bin increments, with
// negative results replaced by zero.
module unfold_norm (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [7:0][24:0] unfolded,
  output logic [7:0][15:0] value
);

  logic             value_clk;
  logic [7:0][15:0] clamped;

  // Rounding adds bit 7 to the shifted sum. The largest shifted sum is
  // 65,455 (specification, Arithmetic), so the rounded value always fits
  // 16 bits and only a negative sum (bit 16 set) needs replacing.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      logic [16:0] whole;
      logic        half;
      whole = unfolded[j][24:8];
      half = unfolded[j][7];
      if (whole[16]) begin
        clamped[j] = '0;
      end else begin
        clamped[j] = whole[15:0] + {15'd0, half};
      end
    end
  end

  clock_gate u_gate_value (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (value_clk)
  );

  always_ff @(posedge value_clk) begin
    value <= clamped;
  end

endmodule
