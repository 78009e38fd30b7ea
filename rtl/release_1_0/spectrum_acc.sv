// Read-modify-write of cluster spectra in the four SRAMs, with emit and clear.
module spectrum_acc #(
  parameter int COLUMNS = 16
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic [$clog2(64 / COLUMNS) - 1 : 0] phase,
  input  logic                                record_valid,
  input  logic [8:0]                          record_cluster,
  input  logic                                record_class,
  input  logic                                record_last,
  input  logic [7:0][15:0]                    value,
  output logic                                normalize_load,
  output logic                                emit_valid,
  output logic [137:0]                        emit_data,
  output logic                                sweep_running,
  output logic                                busy
);

  localparam int PHASES = 64 / COLUMNS;
  localparam int PHASE_BITS = $clog2(PHASES);

  // Phase at which each loop stage loads. The SRAM reads one edge after the
  // fetch and writes one edge after the update, and for every column count
  // these two never fall on the same phase.
  localparam logic [PHASE_BITS-1:0] LOAD_PHASE = PHASE_BITS'(PHASES - 1);
  localparam logic [PHASE_BITS-1:0] FETCH_PHASE = PHASE_BITS'(1 % PHASES);
  localparam logic [PHASE_BITS-1:0] CAPTURE_PHASE = PHASE_BITS'(3 % PHASES);
  localparam logic [PHASE_BITS-1:0] UPDATE_PHASE = PHASE_BITS'(4 % PHASES);

  logic load_strobe;
  logic fetch_strobe;
  logic capture_strobe;
  logic update_strobe;

  assign load_strobe = (phase == LOAD_PHASE);
  assign fetch_strobe = (phase == FETCH_PHASE);
  assign capture_strobe = (phase == CAPTURE_PHASE);
  assign update_strobe = (phase == UPDATE_PHASE);

  logic       queued_valid;
  logic [8:0] queued_cluster;
  logic       queued_class;
  logic       queued_last;

  logic       fetch_valid;
  logic [8:0] fetch_cluster;
  logic       fetch_class;
  logic       fetch_last;

  logic             capture_valid;
  logic [8:0]       capture_cluster;
  logic             capture_class;
  logic             capture_last;
  logic [7:0]       capture_forward;             // one copy per bin for fan-out
  logic [7:0][15:0] capture_data;

  logic             update_valid;
  logic [7:0][15:0] update_data;
  logic [7:0][15:0] forward_data;
  logic [7:0][15:0] saturated;

  logic [7:0] sweep_address;

  logic [1:0] bank_read;
  logic [1:0] bank_write;
  logic [7:0] write_address;
  logic [1:0][7:0][15:0] bank_data;

  // QUEUED RECORD
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_valid <= 1'b0;
    end else if (load_strobe) begin
      queued_valid <= record_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (load_strobe) begin
      queued_cluster <= record_cluster;
      queued_class <= record_class;
      queued_last <= record_last;
    end
  end

  // FETCH
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
    end else if (fetch_strobe) begin
      fetch_valid <= queued_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_strobe) begin
      fetch_cluster <= queued_cluster;
      fetch_class <= queued_class;
      fetch_last <= queued_last;
    end
  end

  // CAPTURE
  logic capture_load;
  logic capture_clk;

  assign capture_load = capture_strobe & fetch_valid;
  assign normalize_load = capture_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid <= 1'b0;
    end else if (capture_strobe) begin
      capture_valid <= fetch_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_strobe) begin
      capture_cluster <= fetch_cluster;
      capture_class <= fetch_class;
      capture_last <= fetch_last;
    end
  end

  clock_gate u_gate_capture (
    .clk         (clk),
    .enable      (capture_load),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  // The read data comes straight from the macro pins, so only the bank
  // select sits in front of this register.
  always_ff @(posedge capture_clk) begin
    if (fetch_cluster[8]) begin
      capture_data <= bank_data[1];
    end else begin
      capture_data <= bank_data[0];
    end
  end

  // UPDATE
  logic update_load;
  logic update_clk;

  assign update_load = sweep_running | (update_strobe & capture_valid);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      logic [15:0] base;
      logic [16:0] total;
      if (capture_forward[k]) begin
        base = forward_data[k];
      end else begin
        base = capture_data[k];
      end
      total = {1'b0, base} + {1'b0, value[k]};
      if (total[16]) begin
        saturated[k] = 16'hFFFF;
      end else begin
        saturated[k] = total[15:0];
      end
    end
  end

  clock_gate u_gate_update (
    .clk         (clk),
    .enable      (update_load),
    .test_enable (scan_en),
    .gated_clk   (update_clk)
  );

  // Last-subframe records and the sweep leave zero in the SRAM.
  always_ff @(posedge update_clk) begin
    if (sweep_running | capture_last) begin
      update_data <= '0;
    end else begin
      update_data <= saturated;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_valid <= 1'b0;
    end else if (update_strobe) begin
      update_valid <= capture_valid;
    end
  end

  // EMIT
  logic emit_load;
  logic emit_clk;

  assign emit_load = update_strobe & capture_valid & capture_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      emit_valid <= 1'b0;
    end else begin
      emit_valid <= emit_load;
    end
  end

  clock_gate u_gate_emit (
    .clk         (clk),
    .enable      (emit_load),
    .test_enable (scan_en),
    .gated_clk   (emit_clk)
  );

  always_ff @(posedge emit_clk) begin
    emit_data <= {capture_class, capture_cluster, saturated};
  end

  // FORWARD COPY
  // Only with two-cycle slots does the next record read its cluster before
  // the previous write, so only then is the copy of the update built.
  if (PHASES == 2) begin : g_forward
    logic copy_strobe;
    logic copy_clk;

    assign copy_strobe = (phase == PHASE_BITS'(5 % PHASES));

    always_ff @(posedge clk) begin
      if (capture_strobe) begin
        capture_forward <= {8{capture_valid & fetch_valid & (capture_cluster == fetch_cluster)}};
      end
    end

    clock_gate u_gate_copy (
      .clk         (clk),
      .enable      (copy_strobe & update_valid),
      .test_enable (scan_en),
      .gated_clk   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
      forward_data <= update_data;
    end
  end else begin : g_no_forward
    assign capture_forward = '0;
    assign forward_data = '0;
  end

  // CLEAR SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_running <= 1'b1;
      sweep_address <= '0;
    end else if (sweep_running) begin
      sweep_address <= sweep_address + 8'd1;
      if (sweep_address == 8'hFF) begin
        sweep_running <= 1'b0;
      end
    end
  end

  // SRAMS
  assign write_address = sweep_running ? sweep_address : capture_cluster[7:0];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    assign bank_read[b] = fetch_strobe & queued_valid & (queued_cluster[8] == 1'(b));
    assign bank_write[b] = sweep_running | (update_strobe & capture_valid & (capture_cluster[8] == 1'(b)));

    for (genvar h = 0; h < 2; h++) begin : g_half
      spectrum_ram u_ram (
        .clk           (clk),
        .rst_n         (rst_n),
        .read          (bank_read[b]),
        .write         (bank_write[b]),
        .read_address  (queued_cluster[7:0]),
        .write_address (write_address),
        .write_data    (update_data[4*h+3 : 4*h]),
        .read_data     (bank_data[b][4*h+3 : 4*h])
      );
    end
  end

  assign busy = queued_valid | fetch_valid | capture_valid | update_valid | emit_valid;

endmodule
