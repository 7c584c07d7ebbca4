// ============================================================================
// lpm_reset_ctrl.sv : reset synchronizers, stretch and crossing handshake
// ============================================================================

module lpm_reset_ctrl (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic ring_response_active,
  output logic core_reset,
  output logic core_reset_request,
  output logic core_crossing_reset,
  output logic core_crossing_clear,
  output logic ring_reset,
  output logic ring_crossing_reset,
  output logic ring_crossing_request,
  output logic ring_crossing_clear
);

  localparam logic [4:0] STRETCH_CYCLES = 5'd16;
  localparam logic [3:0] CLEAR_CYCLES   = 4'd15;
  localparam logic [5:0] WAIT_CYCLES    = 6'd63;

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic       rst_sync_n;
  logic       ring_rst_core_n;
  logic       ring_hold_core;
  logic       ring_crossing_ack;
  logic [4:0] stretch_count;
  logic       reset_seen;
  logic       crossing_wait;
  logic       crossing_hold;
  logic       crossing_release;
  logic [3:0] clear_count;
  logic [5:0] wait_count;
  logic       reset_pending;

  lpm_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_sync_n)
  );

  lpm_sync u_ring_to_core (
    .clk (clk),
    .d   (ring_rst_n),
    .q   (ring_rst_core_n)
  );

  lpm_sync u_hold_to_core (
    .clk (clk),
    .d   (ring_crossing_ack),
    .q   (ring_hold_core)
  );

  // Stretch so that a one-cycle pulse reaches the ring domain
  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      stretch_count <= STRETCH_CYCLES;
    end else if (stretch_count != '0) begin
      stretch_count <= stretch_count - 5'd1;
    end
  end

  // Every unit registers the request into its own copy of core_reset, so
  // each copy carries keep to stop synthesis merging them.
  assign core_reset_request = !rst_sync_n || stretch_count != '0;

  (* keep *)
  always_ff @(posedge clk) begin
    core_reset <= core_reset_request;
  end

  // Crossing handshake, core half
  // After either reset the core half holds its FIFO ends and raises a hold
  // request (crossing_hold) once the ring half's acknowledgement is low.
  // When the ring half acknowledges, the core ends are emptied
  // (crossing_release) with the request kept up for 16 more cycles, so that
  // the zeroed Gray counts reach the ring half's synchronizers well before
  // it can drop its hold. The core half stays held until the
  // acknowledgement falls, and a ring reset seen while emptying runs the
  // handshake again.
  //
  // The core's own reset puts the handshake back to its wait from any
  // state, with the request low for 64 cycles before the acknowledgement is
  // read. That is longer than the ring half takes to see the request fall
  // and drop its acknowledgement, so an acknowledgement of an earlier
  // request is never taken for the next one.
  assign reset_seen = core_reset || !ring_rst_core_n;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      crossing_wait    <= 1'b1;
      crossing_hold    <= 1'b0;
      crossing_release <= 1'b0;
      wait_count       <= WAIT_CYCLES;
    end else if (crossing_wait) begin
      if (wait_count != '0) begin
        wait_count <= wait_count - 6'd1;
      end else if (!ring_hold_core) begin
        crossing_wait <= 1'b0;
        crossing_hold <= 1'b1;
      end
    end else if (crossing_hold && !crossing_release) begin
      if (ring_hold_core) begin
        crossing_release <= 1'b1;
        clear_count      <= CLEAR_CYCLES;
      end
    end else if (crossing_hold) begin
      if (clear_count == '0) begin
        crossing_hold <= 1'b0;
      end else begin
        clear_count <= clear_count - 4'd1;
      end
    end else if (crossing_release) begin
      if (!ring_hold_core) begin
        crossing_release <= 1'b0;
        crossing_hold    <= reset_pending || reset_seen;
      end
    end else if (reset_seen) begin
      crossing_wait <= 1'b1;
      wait_count    <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (crossing_release) begin
      reset_pending <= reset_pending || reset_seen;
    end else begin
      reset_pending <= 1'b0;
    end
  end

  assign core_crossing_reset = crossing_wait || crossing_hold || crossing_release;
  assign core_crossing_clear = crossing_release;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  logic ring_rst_sync_n;

  lpm_sync u_ring_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_rst_sync_n)
  );

  lpm_sync u_core_to_ring (
    .clk (ring_clk),
    .d   (crossing_hold),
    .q   (ring_crossing_request)
  );

  always_ff @(posedge ring_clk) begin
    ring_reset <= !ring_rst_sync_n;
  end

  // Crossing handshake, ring half
  // A core request is taken only between response frames, so a core reset
  // never cuts a response that is already on the ring. The ring ends are
  // emptied while the request is seen, and the acknowledgement follows the
  // request only, not the ring reset, so that it always answers the core's
  // current request.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_crossing_reset <= 1'b1;
    end else if (!ring_crossing_request) begin
      ring_crossing_reset <= 1'b0;
    end else if (!ring_response_active) begin
      ring_crossing_reset <= 1'b1;
    end
  end

  assign ring_crossing_clear = ring_crossing_reset && ring_crossing_request;

  always_ff @(posedge ring_clk) begin
    ring_crossing_ack <= ring_crossing_request && (ring_crossing_ack || ring_crossing_reset);
  end

endmodule
