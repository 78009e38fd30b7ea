// Multiplier columns and per-row partial sums over the phases of a slot.
module unfold_array #(
  parameter int COLUMNS = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                operand_load,
  input  logic [$clog2(64 / COLUMNS) - 1 : 0] phase,
  input  logic [7:0][12:0]                    energy,
  input  logic [COLUMNS-1:0][9:0]             coefficient,
  output logic [7:0][24:0]                    unfolded
);

  localparam int PHASE_BITS = $clog2(64 / COLUMNS);
  localparam int COLUMN_BITS = $clog2(COLUMNS);

  // OPERAND SELECT
  // Each column keeps its own copy of its bin, so one register drives only
  // one multiplier.
  logic                               operand_valid;
  logic [PHASE_BITS-1:0]              operand_phase;
  logic [COLUMNS-1:0][12:0]           operand;
  logic                               operand_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= operand_load;
    end
  end

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_phase <= phase;
    for (int c = 0; c < COLUMNS; c++) begin
      logic [2:0] bin;
      bin = 3'(((6'(phase) << COLUMN_BITS) | 6'(c)) >> 3);
      operand[c] <= energy[bin];
    end
  end

  // MULTIPLY, FIRST STAGE
  // The coefficient is split at bit 5 and the two partial products are
  // added in the second stage.
  logic                               partial_valid;
  logic [PHASE_BITS-1:0]              partial_phase;
  logic signed [18:0]                 partial_low [COLUMNS];
  logic signed [17:0]                 partial_high [COLUMNS];
  logic                               partial_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_valid <= 1'b0;
    end else begin
      partial_valid <= operand_valid;
    end
  end

  clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_phase <= operand_phase;
    for (int c = 0; c < COLUMNS; c++) begin
      partial_low[c] <= $signed(operand[c]) * $signed({1'b0, coefficient[c][4:0]});
      partial_high[c] <= $signed(operand[c]) * $signed(coefficient[c][9:5]);
    end
  end

  // MULTIPLY, SECOND STAGE
  logic                               product_valid;
  logic [PHASE_BITS-1:0]              product_phase;
  logic signed [22:0]                 product [COLUMNS];
  logic                               product_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= partial_valid;
    end
  end

  clock_gate u_gate_product (
    .clk         (clk),
    .enable      (partial_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_phase <= partial_phase;
    for (int c = 0; c < COLUMNS; c++) begin
      product[c] <= (23'(partial_high[c]) <<< 5) + 23'(partial_low[c]);
    end
  end

  // PARTIAL SUMS
  // Row j collects the products of its columns in this phase. It restarts
  // at the phase that carries bin 0, which is not phase 0 at four columns.
  logic               accumulate_clk;
  logic signed [24:0] row_sum [8];

  clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulate_clk)
  );

  always_ff @(posedge accumulate_clk) begin
    for (int j = 0; j < 8; j++) begin
      logic signed [24:0] sum;
      logic               active;
      logic               restart;
      sum = '0;
      active = 1'b0;
      restart = 1'b0;
      for (int c = 0; c < COLUMNS; c++) begin
        logic [5:0] index;
        index = (6'(product_phase) << COLUMN_BITS) | 6'(c);
        if (index[2:0] == 3'(j)) begin
          sum = sum + 25'(product[c]);
          active = 1'b1;
          restart = restart | (index[5:3] == 3'd0);
        end
      end
      if (active) begin
        if (restart) begin
          row_sum[j] <= sum;
        end else begin
          row_sum[j] <= row_sum[j] + sum;
        end
      end
    end
  end

  for (genvar j = 0; j < 8; j++) begin : g_output
    assign unfolded[j] = row_sum[j];
  end

endmodule
