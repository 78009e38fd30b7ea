// Simulation model of the fakeram_256x64 spectrum SRAM macro.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] memory [256];
  logic        address_unknown;
  logic        enable_unknown;

  assign address_unknown = (^addr_in === 1'bx);
  assign enable_unknown = (ce_in !== 1'b0) && (ce_in !== 1'b1);

  // The kit's own model ORs write data into the stored word. This one
  // overwrites, as the macro does. Read data is unknown after a write and
  // holds its last value on an edge with ce_in low.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && !address_unknown) begin
      if (we_in === 1'b0) begin
        rd_out <= memory[addr_in];
      end else if (we_in === 1'b1) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        memory[addr_in] <= 'x;
        rd_out <= 'x;
      end
    end else if (ce_in === 1'b1 || enable_unknown) begin
      rd_out <= 'x;
      if (we_in !== 1'b0) begin
        for (int i = 0; i < 256; i++) begin
          memory[i] <= 'x;
        end
      end
    end
  end

endmodule
