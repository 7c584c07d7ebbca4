// ============================================================================
// lpm_slice_port.sv : spine registers placed next to one slice
// ============================================================================

module lpm_slice_port
  import lpm_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      core_reset_request,

  // Dispatch, from the west queue to the slice
  input  logic                      dispatch_valid,
  input  logic [DISPATCH_BITS-1:0]  dispatch_data,
  output logic                      disp_valid,
  output logic [DISPATCH_BITS-1:0]  disp_data,

  // Dispatch credit, from the slice to the west queue
  input  logic                      disp_credit,
  output logic                      credit_return,

  // Result, from the slice to the east queue
  input  logic                      res_valid,
  input  logic [SLICE_RES_BITS-1:0] res_data,
  output logic                      result_valid,
  output logic [SLICE_RES_BITS-1:0] result_data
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

  logic dispatch_valid_clk;
  logic dispatch_data_clk;
  logic credit_clk;
  logic result_valid_clk;
  logic result_data_clk;

  // ==========================================================================
  // Dispatch
  // ==========================================================================

  lpm_clock_gate u_dispatch_valid_gate (
    .clk         (clk),
    .enable      (dispatch_valid || disp_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (dispatch_valid_clk)
  );

  lpm_clock_gate u_dispatch_data_gate (
    .clk         (clk),
    .enable      (dispatch_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (dispatch_data_clk)
  );

  always_ff @(posedge dispatch_valid_clk) begin
    disp_valid <= dispatch_valid && !core_reset;
  end

  always_ff @(posedge dispatch_data_clk) begin
    disp_data <= dispatch_data;
  end

  // ==========================================================================
  // Dispatch credit
  // ==========================================================================

  lpm_clock_gate u_credit_gate (
    .clk         (clk),
    .enable      (disp_credit || credit_return || core_reset),
    .test_enable (scan_en),
    .gated_clk   (credit_clk)
  );

  always_ff @(posedge credit_clk) begin
    credit_return <= disp_credit && !core_reset;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  lpm_clock_gate u_result_valid_gate (
    .clk         (clk),
    .enable      (res_valid || result_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (result_valid_clk)
  );

  lpm_clock_gate u_result_data_gate (
    .clk         (clk),
    .enable      (res_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (result_data_clk)
  );

  always_ff @(posedge result_valid_clk) begin
    result_valid <= res_valid && !core_reset;
  end

  always_ff @(posedge result_data_clk) begin
    result_data <= res_data;
  end

endmodule
