// Record register slice over the record's used bits 106:0, whose ready stays
// low while its reset is asserted.
module rec_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [106:0] in_data,
  output logic         in_ready,
  output logic         out_valid,
  output logic [106:0] out_data,
  input  logic         out_ready
);

  logic room;

  skid_buffer #(
    .WIDTH  (107),
    .GROUPS (1)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .room      (room),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  // The skid entry reads as free during reset, so the reset masks the ready.
  assign in_ready = room & rst_n;

endmodule
