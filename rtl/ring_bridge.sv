// Four-phase request and acknowledge between the ring node and the core registers.
module ring_bridge (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        start,
  input  logic [7:0]  start_address,
  input  logic [9:0]  start_data,
  input  logic        start_write,
  output logic        busy,
  output logic [15:0] read_data,
  output logic        read_valid,
  input  logic        clk,
  input  logic        rst_n,
  output logic        coef_write,
  output logic [6:0]  coef_address,
  output logic [9:0]  coef_data,
  input  logic [9:0]  coef_value,
  output logic        enable,
  input  logic        sweep_running,
  input  logic        idle,
  input  logic        queue_empty
);

  // RING SIDE
  // The holding register has no reset, so a request that the core has seen
  // before a ring reset still completes with the data it was given.
  logic [7:0]  holding_address;
  logic [9:0]  holding_data;
  logic        holding_write;
  logic        request;
  logic        pending_read;
  logic        acknowledge;
  logic        acknowledge_sync;
  logic        complete;
  logic [15:0] core_data;

  always_ff @(posedge ring_clk) begin
    if (start) begin
      holding_address <= start_address;
      holding_data <= start_data;
      holding_write <= start_write;
    end
  end

  assign complete = request & acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      request <= 1'b0;
      pending_read <= 1'b0;
      read_valid <= 1'b0;
    end else if (start) begin
      request <= 1'b1;
      pending_read <= !start_write;
      read_valid <= read_valid & start_write;
    end else if (complete) begin
      request <= 1'b0;
      pending_read <= 1'b0;
      read_valid <= read_valid | pending_read;
    end
  end

  // The core holds its read data stable while the acknowledge is high.
  always_ff @(posedge ring_clk) begin
    if (complete & pending_read) begin
      read_data <= core_data;
    end
  end

  sync_cell #(
    .STAGES (2)
  ) u_sync_acknowledge (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  // After a ring reset the node waits here until the acknowledge has fallen.
  assign busy = request | acknowledge_sync;

  // CORE SIDE
  logic request_sync;
  logic access;

  sync_cell #(
    .STAGES (3)
  ) u_sync_request (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  assign access = request_sync & !acknowledge;

  // A core reset drops the acknowledge, so a request still open is served
  // again after the reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else if (access) begin
      acknowledge <= 1'b1;
    end else if (!request_sync) begin
      acknowledge <= 1'b0;
    end
  end

  // REGISTER ACCESS
  assign coef_write = access & holding_write & !holding_address[7];
  assign coef_address = holding_address[6:0];
  assign coef_data = holding_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else if (access & holding_write & (holding_address == 8'h80)) begin
      enable <= holding_data[0];
    end
  end

  always_ff @(posedge clk) begin
    if (access & !holding_write) begin
      if (!holding_address[7]) begin
        core_data <= {{6{coef_value[9]}}, coef_value};
      end else if (holding_address == 8'h80) begin
        core_data <= {15'd0, enable};
      end else if (holding_address == 8'h81) begin
        core_data <= {12'd0, queue_empty, idle, sweep_running, enable};
      end else begin
        core_data <= '0;
      end
    end
  end

endmodule
