// Center and edge coefficient matrices with the registered operand select.
module coef_bank #(
  parameter int COLUMNS = 16
) (
  input  logic                                clk,
  input  logic                                scan_en,
  input  logic                                write,
  input  logic [6:0]                          write_address,
  input  logic [9:0]                          write_data,
  input  logic [6:0]                          read_address,
  output logic [9:0]                          read_value,
  input  logic                                operand_load,
  input  logic [$clog2(64 / COLUMNS) - 1 : 0] phase,
  input  logic                                region_class,
  output logic [COLUMNS-1:0][9:0]             operand
);

  // Row r holds M[r % 8][0..7] of the center (r < 8) or edge matrix.
  logic [15:0][7:0][9:0] coefficient;

  // ROWS
  for (genvar r = 0; r < 16; r++) begin : g_row
    logic             row_clk;
    logic [7:0][9:0]  row;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write & (write_address[6:3] == 4'(r))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    always_ff @(posedge row_clk) begin
      for (int i = 0; i < 8; i++) begin
        if (write_address[2:0] == 3'(i)) begin
          row[i] <= write_data;
        end
      end
    end

    assign coefficient[r] = row;
  end

  assign read_value = coefficient[read_address[6:3]][read_address[2:0]];

  // OPERAND SELECT
  // Product n = phase * COLUMNS + c of a record pairs row n % 8 with bin n / 8.
  logic operand_clk;
  logic [COLUMNS-1:0][9:0] selected;

  always_comb begin
    for (int c = 0; c < COLUMNS; c++) begin
      logic [5:0] product_index;
      product_index = 6'(int'(phase) * COLUMNS + c);
      selected[c] = coefficient[{region_class, product_index[2:0]}][product_index[5:3]];
    end
  end

  clock_gate u_gate_operand (
    .clk         (clk),
    .enable      (operand_load),
    .test_enable (scan_en),
    .gated_clk   (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand <= selected;
  end

endmodule
