// Merge tree that takes the eight lanes' spectra onto one stream and tags each with its lane.
module spec_merge (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [7:0]          lane_valid,
  input  logic [7:0][137:0]   lane_data,    // bins [127:0], cluster [136:128], class [137]
  output logic [7:0]          lane_ready,
  output logic                out_valid,
  output logic [140:0]        out_data,     // bins, cluster, lane [139:137], class [140]
  input  logic                out_ready
);

  logic [1:0]         group_valid;
  logic [1:0][139:0]  group_data;           // lane within the group [139:138], lane spectrum [137:0]
  logic [1:0]         group_ready;
  logic [137:0]       lane_spectrum[2];
  logic [1:0]         lane_in_group[2];
  logic [139:0]       merged;
  logic               group_index;

  // LANES 0 TO 3 AND 4 TO 7
  for (genvar group = 0; group < 2; group++) begin : gen_group
    merge_stage #(
      .INPUTS (4),
      .WIDTH  (138)
    ) u_stage (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (lane_valid[4*group +: 4]),
      .in_data   (lane_data[4*group +: 4]),
      .in_ready  (lane_ready[4*group +: 4]),
      .out_valid (group_valid[group]),
      .out_data  (lane_spectrum[group]),
      .out_index (lane_in_group[group]),
      .out_ready (group_ready[group])
    );

    assign group_data[group] = {lane_in_group[group], lane_spectrum[group]};
  end

  // BETWEEN THE GROUPS
  merge_stage #(
    .INPUTS (2),
    .WIDTH  (140)
  ) u_final (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (group_valid),
    .in_data   (group_data),
    .in_ready  (group_ready),
    .out_valid (out_valid),
    .out_data  (merged),
    .out_index (group_index),
    .out_ready (out_ready)
  );

  // OUTPUT FORMAT
  assign out_data = {merged[137], group_index, merged[139:138], merged[136:0]};

endmodule
