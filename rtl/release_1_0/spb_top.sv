// Top level of the spectrum builder with its eight lanes.
module spb_top (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         rec0_valid,
  input  logic         rec1_valid,
  input  logic         rec2_valid,
  input  logic         rec3_valid,
  input  logic         rec4_valid,
  input  logic         rec5_valid,
  input  logic         rec6_valid,
  input  logic         rec7_valid,
  input  logic [127:0] rec0_data,
  input  logic [127:0] rec1_data,
  input  logic [127:0] rec2_data,
  input  logic [127:0] rec3_data,
  input  logic [127:0] rec4_data,
  input  logic [127:0] rec5_data,
  input  logic [127:0] rec6_data,
  input  logic [127:0] rec7_data,
  output logic         rec0_ready,
  output logic         rec1_ready,
  output logic         rec2_ready,
  output logic         rec3_ready,
  output logic         rec4_ready,
  output logic         rec5_ready,
  output logic         rec6_ready,
  output logic         rec7_ready,
  output logic         spec_valid,
  output logic [255:0] spec_data,
  input  logic         spec_ready,
  input  logic [31:0]  ring_in,
  output logic [31:0]  ring_out,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic               core_rst_n;
  logic [7:0]         lane_rst_n;
  logic               top_ring_rst_n;
  logic [7:0]         lane_ring_rst_n;

  logic [7:0]         pin_valid;
  logic [7:0][127:0]  pin_data;
  logic [7:0]         pin_ready;
  logic [7:0]         slice_valid;
  logic [7:0][127:0]  slice_data;
  logic [7:0]         slice_ready;
  logic [7:0]         lane_rec_valid;
  logic [7:0][127:0]  lane_rec_data;
  logic [7:0]         lane_rec_ready;

  logic [7:0]         lane_spec_valid;
  logic [7:0][137:0]  lane_spec_data;
  logic [7:0]         lane_spec_ready;
  logic               merged_valid;
  logic [140:0]       merged_data;
  logic               merged_ready;
  logic [140:0]       spectrum;

  logic [8:0][31:0]   ring_word;          // entry n feeds lane n, entry 8 returns from lane 7
  logic [7:0][7:0]    unused_scan_out;    // lane chains are stitched after placement
  logic [15:0]        unused_scan_in;

  // RESETS
  reset_sync #(
    .LANES (8)
  ) u_reset_sync (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .core_rst_n      (core_rst_n),
    .lane_rst_n      (lane_rst_n),
    .top_ring_rst_n  (top_ring_rst_n),
    .lane_ring_rst_n (lane_ring_rst_n)
  );

  // RECORD PINS
  assign pin_valid[0] = rec0_valid;
  assign pin_valid[1] = rec1_valid;
  assign pin_valid[2] = rec2_valid;
  assign pin_valid[3] = rec3_valid;
  assign pin_valid[4] = rec4_valid;
  assign pin_valid[5] = rec5_valid;
  assign pin_valid[6] = rec6_valid;
  assign pin_valid[7] = rec7_valid;
  assign pin_data[0] = rec0_data;
  assign pin_data[1] = rec1_data;
  assign pin_data[2] = rec2_data;
  assign pin_data[3] = rec3_data;
  assign pin_data[4] = rec4_data;
  assign pin_data[5] = rec5_data;
  assign pin_data[6] = rec6_data;
  assign pin_data[7] = rec7_data;
  assign rec0_ready = pin_ready[0];
  assign rec1_ready = pin_ready[1];
  assign rec2_ready = pin_ready[2];
  assign rec3_ready = pin_ready[3];
  assign rec4_ready = pin_ready[4];
  assign rec5_ready = pin_ready[5];
  assign rec6_ready = pin_ready[6];
  assign rec7_ready = pin_ready[7];

  // RECORD SLICES
  // One slice sits at the pins and one beside the lane. Both take the lane's own reset.
  for (genvar lane = 0; lane < 8; lane++) begin : gen_record
    rec_slice u_pin_slice (
      .clk       (clk),
      .rst_n     (lane_rst_n[lane]),
      .scan_en   (scan_en),
      .in_valid  (pin_valid[lane]),
      .in_data   (pin_data[lane]),
      .in_ready  (pin_ready[lane]),
      .out_valid (slice_valid[lane]),
      .out_data  (slice_data[lane]),
      .out_ready (slice_ready[lane])
    );

    rec_slice u_lane_slice (
      .clk       (clk),
      .rst_n     (lane_rst_n[lane]),
      .scan_en   (scan_en),
      .in_valid  (slice_valid[lane]),
      .in_data   (slice_data[lane]),
      .in_ready  (slice_ready[lane]),
      .out_valid (lane_rec_valid[lane]),
      .out_data  (lane_rec_data[lane]),
      .out_ready (lane_rec_ready[lane])
    );
  end

  // LANES
  spb_lane u_lane0 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[0]),
    .ring_rst_n (lane_ring_rst_n[0]),
    .rec_valid  (lane_rec_valid[0]),
    .rec_data   (lane_rec_data[0]),
    .rec_ready  (lane_rec_ready[0]),
    .spec_valid (lane_spec_valid[0]),
    .spec_data  (lane_spec_data[0]),
    .spec_ready (lane_spec_ready[0]),
    .ring_in    (ring_word[0]),
    .ring_out   (ring_word[1]),
    .scan_en    (scan_en),
    .scan_in    (8'h00),
    .scan_out   (unused_scan_out[0])
  );

  spb_lane u_lane1 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[1]),
    .ring_rst_n (lane_ring_rst_n[1]),
    .rec_valid  (lane_rec_valid[1]),
    .rec_data   (lane_rec_data[1]),
    .rec_ready  (lane_rec_ready[1]),
    .spec_valid (lane_spec_valid[1]),
    .spec_data  (lane_spec_data[1]),
    .spec_ready (lane_spec_ready[1]),
    .ring_in    (ring_word[1]),
    .ring_out   (ring_word[2]),
    .scan_en    (scan_en),
    .scan_in    (8'h00),
    .scan_out   (unused_scan_out[1])
  );

  spb_lane u_lane2 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[2]),
    .ring_rst_n (lane_ring_rst_n[2]),
    .rec_valid  (lane_rec_valid[2]),
    .rec_data   (lane_rec_data[2]),
    .rec_ready  (lane_rec_ready[2]),
    .spec_valid (lane_spec_valid[2]),
    .spec_data  (lane_spec_data[2]),
    .spec_ready (lane_spec_ready[2]),
    .ring_in    (ring_word[2]),
    .ring_out   (ring_word[3]),
    .scan_en    (scan_en),
    .scan_in    (8'h00),
    .scan_out   (unused_scan_out[2])
  );

  spb_lane u_lane3 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[3]),
    .ring_rst_n (lane_ring_rst_n[3]),
    .rec_valid  (lane_rec_valid[3]),
    .rec_data   (lane_rec_data[3]),
    .rec_ready  (lane_rec_ready[3]),
    .spec_valid (lane_spec_valid[3]),
    .spec_data  (lane_spec_data[3]),
    .spec_ready (lane_spec_ready[3]),
    .ring_in    (ring_word[3]),
    .ring_out   (ring_word[4]),
    .scan_en    (scan_en),
    .scan_in    (8'h00),
    .scan_out   (unused_scan_out[3])
  );

  spb_lane u_lane4 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[4]),
    .ring_rst_n (lane_ring_rst_n[4]),
    .rec_valid  (lane_rec_valid[4]),
    .rec_data   (lane_rec_data[4]),
    .rec_ready  (lane_rec_ready[4]),
    .spec_valid (lane_spec_valid[4]),
    .spec_data  (lane_spec_data[4]),
    .spec_ready (lane_spec_ready[4]),
    .ring_in    (ring_word[4]),
    .ring_out   (ring_word[5]),
    .scan_en    (scan_en),
    .scan_in    (8'h00),
    .scan_out   (unused_scan_out[4])
  );

  spb_lane u_lane5 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[5]),
    .ring_rst_n (lane_ring_rst_n[5]),
    .rec_valid  (lane_rec_valid[5]),
    .rec_data   (lane_rec_data[5]),
    .rec_ready  (lane_rec_ready[5]),
    .spec_valid (lane_spec_valid[5]),
    .spec_data  (lane_spec_data[5]),
    .spec_ready (lane_spec_ready[5]),
    .ring_in    (ring_word[5]),
    .ring_out   (ring_word[6]),
    .scan_en    (scan_en),
    .scan_in    (8'h00),
    .scan_out   (unused_scan_out[5])
  );

  spb_lane u_lane6 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[6]),
    .ring_rst_n (lane_ring_rst_n[6]),
    .rec_valid  (lane_rec_valid[6]),
    .rec_data   (lane_rec_data[6]),
    .rec_ready  (lane_rec_ready[6]),
    .spec_valid (lane_spec_valid[6]),
    .spec_data  (lane_spec_data[6]),
    .spec_ready (lane_spec_ready[6]),
    .ring_in    (ring_word[6]),
    .ring_out   (ring_word[7]),
    .scan_en    (scan_en),
    .scan_in    (8'h00),
    .scan_out   (unused_scan_out[6])
  );

  spb_lane u_lane7 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[7]),
    .ring_rst_n (lane_ring_rst_n[7]),
    .rec_valid  (lane_rec_valid[7]),
    .rec_data   (lane_rec_data[7]),
    .rec_ready  (lane_rec_ready[7]),
    .spec_valid (lane_spec_valid[7]),
    .spec_data  (lane_spec_data[7]),
    .spec_ready (lane_spec_ready[7]),
    .ring_in    (ring_word[7]),
    .ring_out   (ring_word[8]),
    .scan_en    (scan_en),
    .scan_in    (8'h00),
    .scan_out   (unused_scan_out[7])
  );

  // SPECTRUM MERGE
  spec_merge u_spec_merge (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_spec_valid),
    .lane_data  (lane_spec_data),
    .lane_ready (lane_spec_ready),
    .out_valid  (merged_valid),
    .out_data   (merged_data),
    .out_ready  (merged_ready)
  );

  spec_slice u_spec_slice (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .in_valid   (merged_valid),
    .in_data    (merged_data),
    .in_ready   (merged_ready),
    .spec_valid (spec_valid),
    .spec_data  (spectrum),
    .spec_ready (spec_ready)
  );

  assign spec_data = {115'd0, spectrum};

  // REGISTER RING
  ring_top u_ring_top (
    .ring_clk      (ring_clk),
    .ring_rst_n    (top_ring_rst_n),
    .ring_in       (ring_in),
    .lane_ring_in  (ring_word[0]),
    .lane_ring_out (ring_word[8]),
    .ring_out      (ring_out)
  );

  // SCAN
  // Chains are stitched after placement. Until then scan_out is held low and scan_in is unread.
  assign scan_out = 16'h0000;
  assign unused_scan_in = scan_in;

endmodule
