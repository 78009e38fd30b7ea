// Spectrum output slice whose output register advances on the spec_ready pin.
module spec_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [140:0] in_data,
  output logic         in_ready,
  output logic         spec_valid,
  output logic [140:0] spec_data,
  input  logic         spec_ready
);

  // spec_ready reaches the 141 output flops through three clock gates rather than through data
  // enables. Three gates keep each gated tree shallow, so the clock at the gates is only a little early.
  skid_buffer #(
    .WIDTH  (141),
    .GROUPS (3)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .room      (in_ready),
    .out_valid (spec_valid),
    .out_data  (spec_data),
    .out_ready (spec_ready)
  );

endmodule
