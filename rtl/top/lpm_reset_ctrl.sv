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

  // ==========================================================================
  // Core domain
  // ==========================================================================

  logic       rst_sync_n;
  logic       ring_rst_core_n;
  logic       ring_hold_core;
  logic       ring_crossing_ack;
  logic [4:0] stretch_count;
  logic       reset_seen;
  logic       crossing_hold;
  logic       crossing_release;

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
  // The core half holds its FIFO ends from either reset until the ring half
  // has acknowledged the hold and dropped it again. Its ends are emptied only
  // after the acknowledgement, while the ring half is held, because emptying
  // moves the Gray counts that the ring half reads to zero in one step.
  assign reset_seen = core_reset || !ring_rst_core_n;

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      crossing_hold    <= 1'b1;
      crossing_release <= 1'b0;
    end else if (crossing_hold && ring_hold_core) begin
      crossing_hold    <= 1'b0;
      crossing_release <= 1'b1;
    end else if (crossing_release && !ring_hold_core) begin
      crossing_release <= 1'b0;
    end
  end

  assign core_crossing_reset = crossing_hold || crossing_release;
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
  // emptied only while the core's request is seen. The acknowledgement
  // waits for the end of a ring reset and then stays up until the ring half
  // drops its hold, so the core half is held throughout.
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
    if (!ring_rst_sync_n) begin
      ring_crossing_ack <= 1'b0;
    end else begin
      ring_crossing_ack <= ring_crossing_reset && (ring_crossing_ack || ring_crossing_request);
    end
  end

endmodule
