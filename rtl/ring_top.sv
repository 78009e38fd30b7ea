// Ring input node (node 0) and the ring output register.
module ring_top (
  input  logic        ring_clk,
  input  logic        ring_rst_n,      // pipelined ring reset
  input  logic [31:0] ring_in,         // pin
  output logic [31:0] lane_ring_in,    // to lane 0
  input  logic [31:0] lane_ring_out,   // from lane 7
  output logic [31:0] ring_out         // pin
);

  localparam logic [15:0] IDENTIFICATION = 16'h5B01;
  localparam logic [7:0]  ADDRESS_IDENTIFICATION = 8'h00;
  localparam logic [7:0]  ADDRESS_SCRATCH = 8'h01;

  logic        word_valid;
  logic        word_write;
  logic        word_done;
  logic        word_refused;
  logic [3:0]  word_hop;
  logic [7:0]  word_address;
  logic [15:0] word_data;
  logic        serve;
  logic [15:0] register_value;
  logic [15:0] scratch;
  logic [31:0] node_word;

  // WORD FIELDS
  assign word_valid = ring_in[31];
  assign word_write = ring_in[30];
  assign word_done = ring_in[29];
  assign word_refused = ring_in[28];
  assign word_hop = ring_in[27:24];
  assign word_address = ring_in[23:16];
  assign word_data = ring_in[15:0];

  // NODE 0 REGISTERS
  assign serve = word_valid & (word_hop == 4'd0);

  always_comb begin
    case (word_address)
      ADDRESS_IDENTIFICATION: register_value = IDENTIFICATION;
      ADDRESS_SCRATCH:        register_value = scratch;
      default:                register_value = 16'h0000;
    endcase
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      scratch <= 16'h0000;
    else if (serve && word_write && word_address == ADDRESS_SCRATCH)
      scratch <= word_data;
  end

  // NODE 0 OUTPUT
  // Node 0 never refuses, so a served word leaves with done set and refused clear.
  always_comb begin
    node_word = ring_in;
    if (word_valid) begin
      node_word[27:24] = word_hop - 4'd1;
      node_word[29] = word_done | serve;
      node_word[28] = word_refused & ~serve;
      if (serve && !word_write)
        node_word[15:0] = register_value;
    end
  end

  // RING REGISTERS
  // Whole words are reset, so the ring carries all-zero invalid words after a ring reset.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      lane_ring_in <= 32'h0000_0000;
      ring_out <= 32'h0000_0000;
    end
    else begin
      lane_ring_in <= node_word;
      ring_out <= lane_ring_out;
    end
  end

endmodule
