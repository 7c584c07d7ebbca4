// ============================================================================
// sync_choice.sv : two-flop synchronizer with free first-stage resolution
// ============================================================================

module lpm_sync #(
  parameter int    WIDTH  = 1,
  parameter string SOURCE = "pin",
  parameter int    CHOICE = 0
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] stage1;
  logic [WIDTH-1:0] stage2;
  logic [WIDTH-1:0] unsettled;
  logic [WIDTH-1:0] resolved;

  assign resolved = reset_handshake.resolved[CHOICE +: WIDTH];

  always_ff @(posedge clk) begin
    stage1 <= (d & ~unsettled) | (resolved & unsettled);
    stage2 <= stage1;
  end

  assign q = stage2;

  // ==========================================================================
  // Unsettled bits
  // ==========================================================================
  // A pin may change at any moment, so a bit that changed in the step before
  // the edge can resolve either way. A path from a core or ring flop is
  // shorter than one core period, so a bit launched by the core has settled
  // at the next core edge, and a bit launched by the ring at the second core
  // edge after its change, however many changes came in between.

  logic [WIDTH-1:0] previous;
  logic [WIDTH-1:0] moved;
  logic [WIDTH-1:0] at_core_edge;

  always_ff @(posedge reset_handshake.clock) begin
    previous <= d;
    moved    <= reset_handshake.core_tick ? '0 : moved | (d ^ previous);
    if (reset_handshake.core_tick) begin
      at_core_edge <= d;
    end
  end

  if (SOURCE == "core") begin : g_core
    assign unsettled = reset_handshake.core_tick ? '0 : d ^ at_core_edge;
  end else if (SOURCE == "ring") begin : g_ring
    assign unsettled = moved | (d ^ previous);
  end else begin : g_pin
    assign unsettled = d ^ previous;
  end

  // Nothing in flight at the start
  always_comb begin
    if (!reset_handshake.started) begin
      assume (previous == d && moved == '0 && at_core_edge == d);
    end
  end

endmodule
