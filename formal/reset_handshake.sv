// ============================================================================
// reset_handshake.sv : crossing holds and clears of the reset controller
// ============================================================================

module reset_handshake #(
  parameter int RING_SPACING     = 0,
  parameter int RING_SPACING_MAX = 15
) (
  input  logic       clock,
  input  logic       core_tick,
  input  logic       ring_tick,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  input  logic       ring_response_active,
  input  logic [4:0] resolved
);

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both clocks are cut from one formal clock by free enables, which
  // model.py turns into register enables.

  logic clk;
  logic ring_clk;

  ICGx1_ASAP7_75t_R u_core_clock (
    .CLK  (clock),
    .ENA  (core_tick),
    .SE   (1'b0),
    .GCLK (clk)
  );

  ICGx1_ASAP7_75t_R u_ring_clock (
    .CLK  (clock),
    .ENA  (ring_tick),
    .SE   (1'b0),
    .GCLK (ring_clk)
  );

  // Core edges since the last ring edge
  // A ring edge comes after at least RING_SPACING and at most
  // RING_SPACING_MAX core edges since the one before it. The clock periods
  // (889 ps and 10 ns) give 11 or 12. With 0 and 15 the two clocks' edges
  // come in any order.
  logic [3:0] core_edges = 4'(RING_SPACING);

  always_ff @(posedge clock) begin
    if (ring_tick) begin
      core_edges <= '0;
    end else if (core_tick && core_edges != 4'd15) begin
      core_edges <= core_edges + 4'd1;
    end
  end

  always_comb begin
    if (ring_tick) begin
      assume (core_edges >= 4'(RING_SPACING));
    end
    if (core_tick && !ring_tick) begin
      assume (core_edges < 4'(RING_SPACING_MAX));
    end
  end

  // ==========================================================================
  // Reset controller
  // ==========================================================================

  logic core_reset;
  logic core_reset_request;
  logic core_crossing_reset;
  logic core_crossing_clear;
  logic ring_reset;
  logic ring_crossing_reset;
  logic ring_crossing_request;
  logic ring_crossing_clear;

  lpm_reset_ctrl u_control (
    .clk                   (clk),
    .ring_clk              (ring_clk),
    .rst_n                 (rst_n),
    .ring_rst_n            (ring_rst_n),
    .ring_response_active  (ring_response_active),
    .core_reset            (core_reset),
    .core_reset_request    (core_reset_request),
    .core_crossing_reset   (core_crossing_reset),
    .core_crossing_clear   (core_crossing_clear),
    .ring_reset            (ring_reset),
    .ring_crossing_reset   (ring_crossing_reset),
    .ring_crossing_request (ring_crossing_request),
    .ring_crossing_clear   (ring_crossing_clear)
  );

  // Synchronizer sources and free resolutions
  defparam u_control.u_core_sync.CHOICE    = 0;
  defparam u_control.u_ring_to_core.CHOICE = 1;
  defparam u_control.u_ring_sync.CHOICE    = 2;
  defparam u_control.u_hold_to_core.CHOICE = 3;
  defparam u_control.u_hold_to_core.SOURCE = "ring";
  defparam u_control.u_core_to_ring.CHOICE = 4;
  defparam u_control.u_core_to_ring.SOURCE = "core";

  // ==========================================================================
  // Start after a power-up reset
  // ==========================================================================

  logic started = 1'b0;

  always_ff @(posedge clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n && !ring_rst_n);
      assume (u_control.u_core_sync.stage1 == 1'b0 && u_control.u_core_sync.stage2 == 1'b0);
      assume (u_control.u_ring_to_core.stage1 == 1'b0 && u_control.u_ring_to_core.stage2 == 1'b0);
      assume (u_control.u_hold_to_core.stage1 == 1'b0 && u_control.u_hold_to_core.stage2 == 1'b0);
      assume (u_control.u_ring_sync.stage1 == 1'b0 && u_control.u_ring_sync.stage2 == 1'b0);
      assume (u_control.u_core_to_ring.stage1 == 1'b1 && u_control.u_core_to_ring.stage2 == 1'b1);
      assume (core_reset && u_control.crossing_hold && !u_control.crossing_release);
      assume (ring_reset && ring_crossing_reset && !u_control.ring_crossing_ack);
    end
  end

  // ==========================================================================
  // Reset lengths
  // ==========================================================================
  // Each reset stays low, and then high, for two edges of its own clock. The
  // first edge may resolve to the old value, and a level that covers one
  // edge only covers it with margin, so its synchronizer still takes it.

  logic       rst_level      = 1'b0;
  logic       ring_rst_level = 1'b0;
  logic [1:0] rst_edges      = 2'd2;
  logic [1:0] ring_rst_edges = 2'd2;

  always_ff @(posedge clock) begin
    rst_level      <= rst_n;
    ring_rst_level <= ring_rst_n;

    if (rst_n != rst_level) begin
      rst_edges <= 2'(core_tick);
    end else if (core_tick && rst_edges != 2'd2) begin
      rst_edges <= rst_edges + 2'd1;
    end

    if (ring_rst_n != ring_rst_level) begin
      ring_rst_edges <= 2'(ring_tick);
    end else if (ring_tick && ring_rst_edges != 2'd2) begin
      ring_rst_edges <= ring_rst_edges + 2'd1;
    end
  end

  always_comb begin
    if (started && rst_edges != 2'd2) begin
      assume (rst_n == rst_level);
    end
    if (started && ring_rst_edges != 2'd2) begin
      assume (ring_rst_n == ring_rst_level);
    end
  end

  // ==========================================================================
  // Crossing counts
  // ==========================================================================
  // Each half's counts are reduced to one flag, set once a count may have
  // stepped. A count steps only while its half is not held, and a clear of
  // a count that has not stepped since the last clear moves nothing. The
  // copy flags follow the other half's synchronizer and are set once its
  // stage holds a value taken cleanly after the last jump.

  logic core_count_moved   = 1'b0;
  logic core_jump_launched = 1'b0;
  logic ring_copy_first    = 1'b1;
  logic ring_copy_second   = 1'b1;
  logic core_count_jump;

  assign core_count_jump = core_tick && core_crossing_clear && core_count_moved;

  always_ff @(posedge clock) begin
    if (core_tick) begin
      core_count_moved   <= !core_crossing_clear && (core_count_moved || !core_crossing_reset);
      core_jump_launched <= core_count_jump;
    end

    if (core_count_jump) begin
      ring_copy_first  <= 1'b0;
      ring_copy_second <= 1'b0;
    end else if (ring_tick) begin
      ring_copy_first  <= core_tick || !core_jump_launched;
      ring_copy_second <= ring_copy_first;
    end
  end

  logic ring_count_moved   = 1'b0;
  logic ring_jump_pending  = 1'b0;
  logic core_copy_first    = 1'b1;
  logic core_copy_second   = 1'b1;
  logic ring_count_jump;

  assign ring_count_jump = ring_tick && ring_crossing_clear && ring_count_moved;

  always_ff @(posedge clock) begin
    if (ring_tick) begin
      ring_count_moved <= !ring_crossing_clear && (ring_count_moved || !ring_crossing_reset);
    end

    if (ring_count_jump) begin
      core_copy_first   <= 1'b0;
      core_copy_second  <= 1'b0;
      ring_jump_pending <= 1'b1;
    end else if (core_tick) begin
      core_copy_first   <= !ring_jump_pending;
      core_copy_second  <= core_copy_first;
      ring_jump_pending <= 1'b0;
    end
  end

  // Counts of the two halves that no longer belong together: one half was
  // emptied while the other's counts may have moved, and the other has not
  // been emptied since
  logic counts_apart = 1'b0;

  always_ff @(posedge clock) begin
    if ((core_tick && core_crossing_clear && ring_count_moved) ||
        (ring_tick && ring_crossing_clear && core_count_moved)) begin
      counts_apart <= 1'b1;
    end else if (!core_count_moved && !ring_count_moved) begin
      counts_apart <= 1'b0;
    end
  end

  // ==========================================================================
  // Properties
  // ==========================================================================
  // A half must be held at every edge of its clock at which the second
  // stage of its copy may still hold a count from before the last jump, and
  // both halves must be held while their counts are apart.

  always_comb begin
    if (ring_tick && !ring_copy_second) begin
      ring_held_for_core_jump: assert (ring_crossing_reset);
    end
    if (core_tick && !core_copy_second) begin
      core_held_for_ring_jump: assert (core_crossing_reset);
    end
    if (counts_apart) begin
      held_while_apart: assert (core_crossing_reset && ring_crossing_reset);
    end
  end

endmodule
