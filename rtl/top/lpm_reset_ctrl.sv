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
  localparam logic [5:0] ACK_CYCLES     = 6'd63;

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
  logic [3:0] clear_count;
  logic       ack_seen_low;
  logic [5:0] ack_count;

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
  // request (crossing_hold). When the ring half acknowledges, the core ends
  // are emptied (crossing_release with crossing_hold) for 16 cycles with
  // the request still up, so that the zeroed Gray counts reach the ring
  // half's synchronizers well before it can drop its hold. The request then
  // falls, and the core half stays held until the acknowledgement falls
  // too. The request falls only after the core ends were emptied, because
  // the ring half takes its fall as the end of a round in which both halves
  // were emptied. Rounds repeat while a reset lasts.
  //
  // The core's own reset raises the request from any state, which also
  // starts the handshake from a known state at power-up. An acknowledgement
  // is then taken only once it has been seen low, or after it has stayed
  // high for 64 cycles, longer than the ring half takes to see a fall of the
  // request, so an acknowledgement of an earlier request is never taken
  // for the next one.
  assign reset_seen = core_reset || !ring_rst_core_n;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      crossing_hold    <= 1'b1;
      crossing_release <= 1'b0;
      ack_seen_low     <= 1'b0;
      ack_count        <= ACK_CYCLES;
    end else if (crossing_hold && !crossing_release) begin
      if (!ring_hold_core) begin
        ack_seen_low <= 1'b1;
      end
      if (ack_count != '0) begin
        ack_count <= ack_count - 6'd1;
      end
      if (ring_hold_core && (ack_seen_low || ack_count == '0)) begin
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
        crossing_hold    <= reset_seen;
        ack_seen_low     <= 1'b1;
      end
    end else if (reset_seen) begin
      crossing_hold <= 1'b1;
      ack_seen_low  <= 1'b1;
    end
  end

  assign core_crossing_reset = crossing_hold || crossing_release;
  assign core_crossing_clear = crossing_hold && crossing_release;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  logic ring_rst_sync_n;
  logic ring_round_done;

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
  // The ring half holds its ends from a ring reset, or from a core request
  // taken between response frames, so a core reset never cuts a response
  // that is already on the ring. It empties its ends while it sees the
  // request and acknowledges, and a fall of the request after that ends the
  // round. The acknowledgement falls only when the request does, and the
  // hold is released only after a round. A ring reset keeps a round that is
  // under way, since the ends it empties stay held, so both halves are
  // always emptied before either reads.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_sync_n) begin
      ring_crossing_reset <= 1'b1;
      ring_crossing_ack   <= ring_crossing_request && ring_crossing_reset;
      ring_round_done     <= ring_round_done || (ring_crossing_ack && !ring_crossing_request);
    end else if (!ring_crossing_reset) begin
      ring_crossing_reset <= ring_crossing_request && !ring_response_active;
    end else if (ring_crossing_ack) begin
      ring_crossing_ack <= ring_crossing_request;
      ring_round_done   <= !ring_crossing_request;
    end else if (ring_crossing_request) begin
      ring_crossing_ack <= 1'b1;
    end else if (ring_round_done) begin
      ring_crossing_reset <= 1'b0;
      ring_round_done     <= 1'b0;
    end
  end

  assign ring_crossing_clear = ring_crossing_reset && ring_crossing_request;

endmodule
