// Round-robin merge of several valid/ready streams into one register slice.
module merge_stage #(
  parameter int INPUTS = 4,
  parameter int WIDTH  = 138
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic [INPUTS-1:0]                in_valid,
  input  logic [INPUTS-1:0][WIDTH-1:0]     in_data,
  output logic [INPUTS-1:0]                in_ready,
  output logic                             out_valid,
  output logic [WIDTH-1:0]                 out_data,
  output logic [$clog2(INPUTS)-1:0]        out_index,
  input  logic                             out_ready
);

  localparam int INDEX_BITS = $clog2(INPUTS);

  logic [INPUTS-1:0]           turn;        // one-hot, the input that may transfer
  logic [INPUTS-1:0]           select;      // copy of turn for the data multiplexer
  logic [INPUTS-1:0]           turn_next;
  logic [INPUTS-1:0]           waiting;
  logic                        room;
  logic                        push_valid;
  logic [WIDTH-1:0]            push_data;
  logic [INDEX_BITS-1:0]       push_index;

  // SELECTED INPUT
  assign in_ready = turn & {INPUTS{room}};
  assign push_valid = |(turn & in_valid);

  always_comb begin
    push_data = '0;
    push_index = '0;
    for (int input_index = 0; input_index < INPUTS; input_index++) begin
      if (select[input_index]) begin
        push_data = push_data | in_data[input_index];
        push_index = push_index | INDEX_BITS'(input_index);
      end
    end
  end

  // ROUND ROBIN
  // The turn passes to the first waiting input at or after the current one. An input that
  // transfers now is not waiting, and the turn stays with it only when no other input waits.
  assign waiting = in_valid & ~in_ready;

  always_comb begin
    turn_next = turn;
    for (int start = 0; start < INPUTS; start++) begin
      if (turn[start]) begin
        for (int offset = INPUTS - 1; offset >= 0; offset--) begin
          if (waiting[(start + offset) % INPUTS]) begin
            turn_next = '0;
            turn_next[(start + offset) % INPUTS] = 1'b1;
          end
        end
      end
    end
  end

  // The select copy keeps the wide multiplexer load off the arbitration loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turn <= INPUTS'(1);
      select <= INPUTS'(1);
    end
    else begin
      turn <= turn_next;
      select <= turn_next;
    end
  end

  // OUTPUT SLICE
  skid_buffer #(
    .WIDTH  (WIDTH + INDEX_BITS),
    .GROUPS (1)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (push_valid),
    .in_data   ({push_index, push_data}),
    .room      (room),
    .out_valid (out_valid),
    .out_data  ({out_index, out_data}),
    .out_ready (out_ready)
  );

endmodule
