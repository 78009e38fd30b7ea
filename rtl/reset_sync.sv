// Reset synchronizers and the per-lane reset pipelines.
module reset_sync #(
  parameter int LANES = 8
) (
  input  logic             clk,
  input  logic             ring_clk,
  input  logic             rst_n,             // core reset pin
  input  logic             ring_rst_n,        // ring reset pin
  output logic             core_rst_n,        // synchronized, for the top's own core logic
  output logic [LANES-1:0] lane_rst_n,        // pipelined, one copy per lane
  output logic             top_ring_rst_n,    // pipelined, for the top's ring registers
  output logic [LANES-1:0] lane_ring_rst_n    // pipelined, one copy per lane
);

  logic             ring_sync_n;
  logic [LANES-1:0] lane_stage;
  logic [LANES:0]   ring_stage;
  logic [LANES:0]   ring_pipeline;

  // SYNCHRONIZERS
  // No flop has an asynchronous reset, so assertion passes through the synchronizers too.
  sync_cell #(
    .STAGES (3)
  ) u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_rst_n)
  );

  sync_cell #(
    .STAGES (2)
  ) u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_sync_n)
  );

  // CORE PIPELINES
  // Every lane gets its own two flops so that each copy can be placed on the way to its lane.
  always_ff @(posedge clk) begin
    lane_stage <= {LANES{core_rst_n}};
    lane_rst_n <= lane_stage;
  end

  // RING PIPELINES
  // The extra copy serves node 0 and the output register with the same timing as the lanes.
  always_ff @(posedge ring_clk) begin
    ring_stage <= {(LANES + 1){ring_sync_n}};
    ring_pipeline <= ring_stage;
  end

  assign lane_ring_rst_n = ring_pipeline[LANES-1:0];
  assign top_ring_rst_n = ring_pipeline[LANES];

endmodule
