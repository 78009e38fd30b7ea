// Spectrum queue of the lane, with entries reserved when a record enters.
module lane_output (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         reserve,
  output logic         reserve_ready,
  output logic         empty,
  input  logic         emit_valid,
  input  logic [137:0] emit_data,
  output logic         spec_valid,
  output logic [137:0] spec_data,
  input  logic         spec_ready
);

  // The output register is one of the eight entries, the other seven are
  // a ring buffer behind it.
  localparam int ENTRIES = 8;
  localparam int STORED = ENTRIES - 1;

  logic [3:0] reserved;
  logic       leave;

  // RESERVATIONS
  assign leave = spec_valid & spec_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + {3'd0, reserve} - {3'd0, leave};
    end
  end

  assign reserve_ready = (reserved != 4'(ENTRIES));
  assign empty = (reserved == '0);

  // STORED ENTRIES
  logic [2:0]   write_pointer;
  logic [2:0]   read_pointer;
  logic [2:0]   stored;
  logic         advance;
  logic         take;
  logic         bypass;
  logic         push;
  logic [137:0] entry [STORED];

  assign advance = !spec_valid | spec_ready;
  assign take = advance & (stored != '0);
  assign bypass = advance & (stored == '0) & emit_valid;
  assign push = emit_valid & !bypass;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (push) begin
        write_pointer <= (write_pointer == 3'(STORED - 1)) ? '0 : write_pointer + 3'd1;
      end
      if (take) begin
        read_pointer <= (read_pointer == 3'(STORED - 1)) ? '0 : read_pointer + 3'd1;
      end
      stored <= stored + {2'd0, push} - {2'd0, take};
    end
  end

  for (genvar k = 0; k < STORED; k++) begin : g_entry
    logic         entry_clk;
    logic [137:0] word;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer == 3'(k))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= emit_data;
    end

    assign entry[k] = word;
  end

  // Reservations bound the queue, so a push never finds it full.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && !take && stored == 3'(STORED)));
    end
  end

  // OUTPUT REGISTER
  logic         output_clk;
  logic [137:0] oldest;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spec_valid <= 1'b0;
    end else if (advance) begin
      spec_valid <= (stored != '0) | emit_valid;
    end
  end

  clock_gate u_gate_output (
    .clk         (clk),
    .enable      (take | bypass),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_comb begin
    oldest = '0;
    for (int k = 0; k < STORED; k++) begin
      if (read_pointer == 3'(k)) begin
        oldest = entry[k];
      end
    end
  end

  // The data select does not wait for spec_ready, only the gate does.
  always_ff @(posedge output_clk) begin
    if (stored != '0) begin
      spec_data <= oldest;
    end else begin
      spec_data <= emit_data;
    end
  end

endmodule
