// Register ring stage of the lane with its local read registers.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] ring_in,
  output logic [31:0] ring_out,
  output logic        start,
  output logic [7:0]  start_address,
  output logic [9:0]  start_data,
  output logic        start_write,
  input  logic        busy,
  input  logic [15:0] read_data,
  input  logic        read_valid
);

  logic       word_valid;
  logic       word_write;
  logic [3:0] hop;
  logic       serve;
  logic       local_address;
  logic       refuse;

  assign word_valid = ring_in[31];
  assign word_write = ring_in[30];
  assign hop = ring_in[27:24];

  assign start_address = ring_in[23:16];
  assign start_data = ring_in[9:0];
  assign start_write = word_write;

  // SERVE
  // Addresses 0xF0 and above are answered here at once, the rest go to the
  // core through the bridge when it is free.
  assign serve = word_valid & (hop == 4'd0);
  assign local_address = (start_address[7:4] == 4'hF);
  assign start = serve & !local_address & !busy;
  assign refuse = serve & !local_address & busy;

  logic [15:0] local_value;

  always_comb begin
    case (start_address)
      8'hF0: local_value = read_data;
      8'hF1: local_value = {14'd0, busy, read_valid};
      default: local_value = '0;
    endcase
  end

  // RING REGISTER
  // Every valid word leaves with its hop count reduced, the served one
  // included, so no later node serves it again.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out <= '0;
    end else if (!word_valid) begin
      ring_out <= ring_in;
    end else begin
      ring_out[31:30] <= ring_in[31:30];
      ring_out[27:24] <= hop - 4'd1;
      ring_out[23:16] <= ring_in[23:16];
      if (serve) begin
        ring_out[29] <= !refuse;
        ring_out[28] <= refuse;
      end else begin
        ring_out[29:28] <= ring_in[29:28];
      end
      if (serve & local_address & !word_write) begin
        ring_out[15:0] <= local_value;
      end else begin
        ring_out[15:0] <= ring_in[15:0];
      end
    end
  end

endmodule
