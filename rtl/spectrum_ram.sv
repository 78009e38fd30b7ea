// One spectrum SRAM with its address and control registers beside the pins.
// The macro is clocked through a clock gate, so that it sees an edge only
// in a cycle in which it reads or writes.
module spectrum_ram (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        read,
  input  logic        write,
  input  logic [7:0]  read_address,
  input  logic [7:0]  write_address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic [7:0] address;
  logic       enable;
  logic       write_enable;
  logic       macro_clk;

  // PIN REGISTERS
  always_ff @(posedge clk) begin
    if (write) begin
      address <= write_address;
    end else if (read) begin
      address <= read_address;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      write_enable <= 1'b0;
    end else begin
      enable <= read | write;
      write_enable <= write;
    end
  end

  // The macro has one port, so the loop schedule must never ask for a read
  // and a write in the same cycle.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(read && write));
    end
  end

  // MACRO CLOCK
  // The enable register is loaded on the edge before the access, so the
  // gate's latch takes it while clk is low and passes exactly the access
  // edge. In scan shift the test enable opens the gate, as at every other
  // gate of the design.
  clock_gate u_gate_macro (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (macro_clk)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (macro_clk),
    .ce_in   (enable)
  );

endmodule
