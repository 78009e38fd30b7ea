// Slot phase counter and the record entry into the multiplier array.
module slot_control #(
  parameter int COLUMNS = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                head_valid,
  input  logic                                head_last,
  input  logic                                reserve_ready,
  output logic [$clog2(64 / COLUMNS) - 1 : 0] phase,
  output logic                                enter,
  output logic                                record_valid
);

  localparam int PHASE_BITS = $clog2(64 / COLUMNS);

  logic boundary;

  // Slots are counted from the end of reset, so every record reaches the
  // SRAM loop on the same grid of read and write edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 1'b1;
    end
  end

  assign boundary = (phase == PHASE_BITS'(64 / COLUMNS - 1));

  // A last-subframe record needs a free entry in the spectrum queue.
  assign enter = boundary & head_valid & (!head_last | reserve_ready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (boundary) begin
      record_valid <= enter;
    end
  end

endmodule
