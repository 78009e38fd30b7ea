// Two-entry valid/ready register slice with a registered ready.
module skid_buffer #(
  parameter int WIDTH  = 128,
  parameter int GROUPS = 1    // clock gates per register, each with a smaller gated tree
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             room,      // skid entry free, so one more transfer fits
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_ready
);

  logic             skid_valid;
  logic             skid_next;
  logic [WIDTH-1:0] skid_data;
  logic             out_open;
  logic             out_load;
  logic             skid_load;

  // CONTROL
  assign out_open = out_ready | ~out_valid;
  assign out_load = out_open & (skid_valid | in_valid);
  assign skid_load = ~out_open & ~skid_valid & in_valid;
  assign skid_next = ~out_open & (skid_valid | in_valid);

  // room is the inverse of skid_valid in a flop of its own, so that the ready toward the source
  // carries none of the multiplexer select load.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      room <= 1'b1;
    end
    else begin
      out_valid <= ~out_open | skid_valid | in_valid;
      skid_valid <= skid_next;
      room <= ~skid_next;
    end
  end

  // DATA REGISTERS
  // Each register loads only through its clock gate, so the data inputs need no hold multiplexer.
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    localparam int LOW  = group * WIDTH / GROUPS;
    localparam int HIGH = (group + 1) * WIDTH / GROUPS - 1;

    logic                out_clk;
    logic                skid_clk;
    logic                skid_select;   // copy of skid_valid that drives this group's multiplexer
    logic [HIGH-LOW:0]   out_part;
    logic [HIGH-LOW:0]   skid_part;

    always_ff @(posedge clk) begin
      if (!rst_n)
        skid_select <= 1'b0;
      else
        skid_select <= skid_next;
    end

    clock_gate u_out_gate (
      .clk         (clk),
      .enable      (out_load),
      .test_enable (scan_en),
      .gated_clk   (out_clk)
    );

    clock_gate u_skid_gate (
      .clk         (clk),
      .enable      (skid_load),
      .test_enable (scan_en),
      .gated_clk   (skid_clk)
    );

    always_ff @(posedge out_clk)
      out_part <= skid_select ? skid_data[HIGH:LOW] : in_data[HIGH:LOW];

    always_ff @(posedge skid_clk)
      skid_part <= in_data[HIGH:LOW];

    assign out_data[HIGH:LOW] = out_part;
    assign skid_data[HIGH:LOW] = skid_part;
  end

endmodule
