// ============================================================================
// lpm_scheduler.sv : oldest-first bank grant for walk contexts
// ============================================================================

module lpm_scheduler #(
  parameter int CONTEXTS = 16
) (
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     reset,

  // Allocation order
  input  logic                     allocate_valid,
  input  logic [CONTEXTS-1:0]      allocate,

  // Memory grants
  input  logic [5:0][CONTEXTS-1:0] request,
  input  logic [5:0]               hold,
  output logic [5:0][CONTEXTS-1:0] grant,
  output logic [5:0]               request_any,
  output logic [5:0]               grant_any,

  // Result grant
  input  logic [CONTEXTS-1:0]      finished,
  input  logic                     send_ready,
  output logic [CONTEXTS-1:0]      send
);

  // ==========================================================================
  // Age matrix
  // ==========================================================================
  // Only the upper triangle is stored. Pair (a, b) with a < b is set when
  // context a was allocated before context b. Row i of the full matrix marks
  // every context older than i.

  logic [CONTEXTS-1:0][CONTEXTS-1:0] older;
  logic                              matrix_clk;

  lpm_clock_gate u_matrix_gate (
    .clk         (clk),
    .enable      (reset | allocate_valid),
    .test_enable (scan_en),
    .gated_clk   (matrix_clk)
  );

  for (genvar a = 0; a < CONTEXTS; a++) begin : g_row
    assign older[a][a] = 1'b0;

    for (genvar b = a + 1; b < CONTEXTS; b++) begin : g_pair
      logic first;

      // New context becomes the youngest
      always_ff @(posedge matrix_clk) begin
        if (allocate[a] | allocate[b])
          first <= allocate[b];
      end

      assign older[b][a] = first;
      assign older[a][b] = !first;
    end
  end

  // ==========================================================================
  // Oldest requester
  // ==========================================================================
  // A requester wins when no older context requests the same memory. The
  // result grant uses the same order.

  logic [6:0][CONTEXTS-1:0] requesters;
  logic [6:0][CONTEXTS-1:0] oldest;

  assign requesters = {finished, request};

  for (genvar m = 0; m < 7; m++) begin : g_pick
    for (genvar i = 0; i < CONTEXTS; i++) begin : g_context
      assign oldest[m][i] = requesters[m][i] & !(|(requesters[m] & older[i]));
    end
  end

  // Memory grants
  // A held memory is taken by the write port or BIST this cycle.
  for (genvar m = 0; m < 6; m++) begin : g_grant
    assign request_any[m] = |request[m];
    assign grant_any[m]   = request_any[m] & !hold[m];
    assign grant[m]       = oldest[m] & {CONTEXTS{!hold[m]}};
  end

  // Result grant
  assign send = oldest[6] & {CONTEXTS{send_ready}};

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Checks wait for the first full reset

  logic checking;

  lpm_check_enable u_check_enable (
    .clk      (clk),
    .reset    (reset),
    .checking (checking)
  );

  for (genvar m = 0; m < 6; m++) begin : g_check
    grant_one_hot: assert property (
      @(posedge clk) disable iff (reset || !checking)
      ((grant[m] & (grant[m] - 1'b1)) == '0) && (grant_any[m] == (|grant[m]))
    );
  end

  send_one_hot: assert property (
    @(posedge clk) disable iff (reset || !checking)
    (send & (send - 1'b1)) == '0
  );

endmodule
