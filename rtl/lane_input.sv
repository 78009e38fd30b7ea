// Two-entry record buffer in front of the lane with a registered ready.
module lane_input (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,
  input  logic         rec_valid,
  input  logic [106:0] rec_data,
  output logic         rec_ready,
  output logic         head_valid,
  output logic [106:0] head,
  input  logic         pop
);

  logic         push;
  logic         tail_valid;
  logic [106:0] tail;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         ready_register;
  logic         head_load;
  logic         tail_load;
  logic         head_clk;
  logic         tail_clk;

  // The ready flop still holds its last value at the edge that first samples
  // the reset, so the reset masks it to take no record inside the reset.
  assign rec_ready = ready_register & rst_n;
  assign push = rec_valid & rec_ready;
  assign count = {tail_valid, head_valid ^ tail_valid};
  assign count_next = count + {1'b0, push} - {1'b0, pop};

  // OCCUPANCY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      tail_valid <= 1'b0;
      ready_register <= 1'b0;
    end else begin
      head_valid <= (count_next != 2'd0);
      tail_valid <= (count_next == 2'd2);
      ready_register <= accept & (count_next != 2'd2);
    end
  end

  // ENTRIES
  assign head_load = (push & (!head_valid | (pop & !tail_valid))) | (pop & tail_valid);
  assign tail_load = push & head_valid & !(pop & !tail_valid);

  clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  clock_gate u_gate_tail (
    .clk         (clk),
    .enable      (tail_load),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (pop & tail_valid) begin
      head <= tail;
    end else begin
      head <= rec_data;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail <= rec_data;
  end

endmodule
