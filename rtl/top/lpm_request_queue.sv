// ============================================================================
// lpm_request_queue.sv : two-entry request queue and dispatch credits
// ============================================================================

module lpm_request_queue
  import lpm_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     core_reset_request,

  input  logic                     write,
  input  logic [DISPATCH_BITS-1:0] write_data,
  input  logic                     lk_ready,
  output logic                     safe,

  input  logic                     credit_return,
  output logic                     dispatch_valid,
  output logic [DISPATCH_BITS-1:0] dispatch_data
);

  // ==========================================================================
  // Local reset
  // ==========================================================================

  // Copy of the core reset register beside this unit's gates, on the
  // free-running clock. Without keep, synthesis merges the copies.
  logic core_reset;

  (* keep *)
  always_ff @(posedge clk) begin
    core_reset <= core_reset_request;
  end

  localparam logic [2:0] CREDITS = 3'd4;

  logic [1:0]               count;
  logic [2:0]               credits;
  logic [DISPATCH_BITS-1:0] head;
  logic [DISPATCH_BITS-1:0] tail;
  logic [1:0]               fill;
  logic                     load_head;
  logic                     load_tail;

  assign dispatch_data = head;

  assign fill      = count - 2'(dispatch_valid);
  assign load_head = (write && fill == 2'd0) || (dispatch_valid && count == 2'd2);
  assign load_tail = write && fill == 2'd1;

  // ==========================================================================
  // Admission check
  // ==========================================================================

  // Worst case for the next three writes: the lookup being written now (if it
  // is for this slice), one that may be accepted this cycle and the one that
  // lk_ready would admit, all for this slice, with no credit coming back.
  logic       dispatch_1;
  logic       dispatch_2;
  logic       dispatch_3;
  logic [2:0] occupancy_1;
  logic [2:0] occupancy_2;
  logic [2:0] occupancy_3;
  logic [2:0] credits_1;
  logic [2:0] credits_2;

  assign dispatch_1  = dispatch_valid;
  assign occupancy_1 = 3'(count) + 3'(write) - 3'(dispatch_1);
  assign credits_1   = credits - 3'(dispatch_1);

  assign dispatch_2  = occupancy_1 != '0 && credits_1 != '0;
  assign occupancy_2 = occupancy_1 + 3'(lk_ready) - 3'(dispatch_2);
  assign credits_2   = credits_1 - 3'(dispatch_2);

  assign dispatch_3  = occupancy_2 != '0 && credits_2 != '0;
  assign occupancy_3 = occupancy_2 + 3'd1 - 3'(dispatch_3);

  assign safe = occupancy_3 <= 3'd2;

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic control_clk;
  logic head_clk;
  logic tail_clk;

  lpm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write || dispatch_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  lpm_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head || core_reset),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  lpm_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (load_tail || core_reset),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  logic [1:0] count_next;
  logic [2:0] credits_next;

  assign count_next   = count + 2'(write) - 2'(dispatch_valid);
  assign credits_next = credits - 3'(dispatch_valid) + 3'(credit_return);

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  // Credits come back from the far slice port, so the credit counter and the
  // dispatch valid run on the free-running clock. dispatch_valid is
  // registered, because it drives the gates next to the slice.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      credits        <= CREDITS;
      dispatch_valid <= 1'b0;
    end else begin
      credits        <= credits_next;
      dispatch_valid <= count_next != '0 && credits_next != '0;
    end
  end

  always_ff @(posedge head_clk) begin
    if (write && fill == 2'd0) begin
      head <= write_data;
    end else begin
      head <= tail;
    end
  end

  always_ff @(posedge tail_clk) begin
    tail <= write_data;
  end

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Checks wait for the first full reset

  logic checking;

  lpm_check_enable u_check_enable (
    .clk      (clk),
    .reset    (core_reset),
    .checking (checking)
  );

  assert property (@(posedge clk) disable iff (core_reset || !checking) !write || fill != 2'd2)
    else $error("request queue overflow");

  assert property (@(posedge clk) disable iff (core_reset || !checking) !credit_return || credits != CREDITS || dispatch_valid)
    else $error("dispatch credit returned beyond the slice queue depth");

endmodule
