// Lane partition of the spectrum builder: records in, spectra out, one ring node.
module spb_lane #(
  parameter int COLUMNS = 32
) (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         rec_valid,
  // Reserved record bits are never read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0] rec_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic         rec_ready,
  output logic         spec_valid,
  output logic [137:0] spec_data,
  input  logic         spec_ready,
  input  logic [31:0]  ring_in,
  output logic [31:0]  ring_out,
  input  logic         scan_en,
  // Scan inputs are connected when the chains are stitched after placement.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int PHASE_BITS = $clog2(64 / COLUMNS);

  assign scan_out = '0;

  logic                    enable;
  logic                    sweep_running;
  logic                    head_valid;
  logic [106:0]            head;
  logic [PHASE_BITS-1:0]   phase;
  logic                    enter;
  logic                    record_valid;
  logic                    reserve_ready;
  logic                    queue_empty;
  logic [7:0][12:0]        energy;
  logic [8:0]              cluster;
  logic                    region_class;
  logic                    last;
  logic [COLUMNS-1:0][9:0] coefficient;
  logic [7:0][24:0]        unfolded;
  logic                    normalize_load;
  logic [7:0][15:0]        value;
  logic                    emit_valid;
  logic [137:0]            emit_data;
  logic                    loop_busy;
  logic                    idle;
  logic                    coef_write;
  logic [6:0]              coef_address;
  logic [9:0]              coef_data;
  logic [9:0]              coef_value;

  // RECORD INPUT
  lane_input u_input (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .accept     (enable & !sweep_running),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data[106:0]),
    .rec_ready  (rec_ready),
    .head_valid (head_valid),
    .head       (head),
    .pop        (enter)
  );

  slot_control #(
    .COLUMNS (COLUMNS)
  ) u_slot (
    .clk           (clk),
    .rst_n         (rst_n),
    .head_valid    (head_valid),
    .head_last     (head[106]),
    .reserve_ready (reserve_ready),
    .phase         (phase),
    .enter         (enter),
    .record_valid  (record_valid)
  );

  // UNFOLDING
  bin_diff u_diff (
    .clk          (clk),
    .scan_en      (scan_en),
    .load         (enter),
    .record       (head),
    .energy       (energy),
    .cluster      (cluster),
    .region_class (region_class),
    .last         (last)
  );

  coef_bank #(
    .COLUMNS (COLUMNS)
  ) u_coef (
    .clk           (clk),
    .scan_en       (scan_en),
    .write         (coef_write),
    .write_address (coef_address),
    .write_data    (coef_data),
    .read_address  (coef_address),
    .read_value    (coef_value),
    .operand_load  (record_valid),
    .phase         (phase),
    .region_class  (region_class),
    .operand       (coefficient)
  );

  unfold_array #(
    .COLUMNS (COLUMNS)
  ) u_array (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .operand_load (record_valid),
    .phase        (phase),
    .energy       (energy),
    .coefficient  (coefficient),
    .unfolded     (unfolded)
  );

  unfold_norm u_norm (
    .clk      (clk),
    .scan_en  (scan_en),
    .load     (normalize_load),
    .unfolded (unfolded),
    .value    (value)
  );

  // ACCUMULATION
  spectrum_acc #(
    .COLUMNS (COLUMNS)
  ) u_acc (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .phase          (phase),
    .record_valid   (record_valid),
    .record_cluster (cluster),
    .record_class   (region_class),
    .record_last    (last),
    .value          (value),
    .normalize_load (normalize_load),
    .emit_valid     (emit_valid),
    .emit_data      (emit_data),
    .sweep_running  (sweep_running),
    .busy           (loop_busy)
  );

  // SPECTRUM OUTPUT
  lane_output u_output (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .reserve       (enter & head[106]),
    .reserve_ready (reserve_ready),
    .empty         (queue_empty),
    .emit_valid    (emit_valid),
    .emit_data     (emit_data),
    .spec_valid    (spec_valid),
    .spec_data     (spec_data),
    .spec_ready    (spec_ready)
  );

  assign idle = !head_valid & !record_valid & !loop_busy;

  // REGISTER RING
  logic       start;
  logic [7:0] start_address;
  logic [9:0] start_data;
  logic       start_write;
  logic       bridge_busy;
  logic [15:0] read_data;
  logic       read_valid;

  ring_node u_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in       (ring_in),
    .ring_out      (ring_out),
    .start         (start),
    .start_address (start_address),
    .start_data    (start_data),
    .start_write   (start_write),
    .busy          (bridge_busy),
    .read_data     (read_data),
    .read_valid    (read_valid)
  );

  ring_bridge u_bridge (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .start         (start),
    .start_address (start_address),
    .start_data    (start_data),
    .start_write   (start_write),
    .busy          (bridge_busy),
    .read_data     (read_data),
    .read_valid    (read_valid),
    .clk           (clk),
    .rst_n         (rst_n),
    .coef_write    (coef_write),
    .coef_address  (coef_address),
    .coef_data     (coef_data),
    .coef_value    (coef_value),
    .enable        (enable),
    .sweep_running (sweep_running),
    .idle          (idle),
    .queue_empty   (queue_empty)
  );

endmodule
