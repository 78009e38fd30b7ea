// One spectrum SRAM with its address and control registers beside the pins.
module spectrum_ram (
  input  logic        clk,
  input  logic        rst_n,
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

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_enable),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (enable)
  );

endmodule
