// Energy bins from adjacent threshold counts, held for the whole slot.
module bin_diff (
  input  logic             clk,
  input  logic             scan_en,
  input  logic             load,
  input  logic [106:0]     record,
  output logic [7:0][12:0] energy,
  output logic [8:0]       cluster,
  output logic             region_class,
  output logic             last
);

  logic             record_clk;
  logic [7:0][12:0] difference;

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      difference[k] = {1'b0, record[12*k +: 12]} - {1'b0, record[12*k+12 +: 12]};
    end
    difference[7] = {1'b0, record[95:84]};
  end

  clock_gate u_gate_record (
    .clk         (clk),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (record_clk)
  );

  always_ff @(posedge record_clk) begin
    energy <= difference;
    cluster <= record[104:96];
    region_class <= record[105];
    last <= record[106];
  end

endmodule
