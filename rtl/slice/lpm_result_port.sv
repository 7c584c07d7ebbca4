// ============================================================================
// lpm_result_port.sv : result register and spine result credits
// ============================================================================

module lpm_result_port (
  input  logic        clk,
  input  logic        slice_clk,
  input  logic        scan_en,
  input  logic        reset,

  // Finished walk
  output logic        send_ready,
  input  logic        send_valid,
  input  logic [33:0] result,

  // Result port
  output logic        res_valid,
  output logic [34:0] res_data,
  input  logic        res_credit,
  output logic        active
);

  // ==========================================================================
  // Credits
  // ==========================================================================
  // The returned credit and the count stay on the ungated clock, so a credit
  // that returns to a sleeping slice is counted.

  localparam logic [2:0] CREDITS = 3'd4;

  logic       credit_return;
  logic [2:0] credits;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
      credits       <= CREDITS;
    end
    else begin
      credit_return <= res_credit;
      credits       <= credits + 3'(credit_return) - 3'(send_valid);
    end
  end

  assign send_ready = (credits != 3'd0);

  // ==========================================================================
  // Result register
  // ==========================================================================
  // Length and next hop read as zero on a miss.

  logic [6:0]  slot;
  logic        depth_error;
  logic        hit;
  logic [4:0]  length_beyond;
  logic [19:0] next_hop;
  logic [5:0]  length;
  logic        output_clk;

  assign {slot, depth_error, hit, length_beyond, next_hop} = result;
  assign length = {6{hit}} & (6'(length_beyond) + 6'd16);

  assign active = res_valid;

  lpm_clock_gate u_output_gate (
    .clk         (slice_clk),
    .enable      (reset | send_valid | res_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset)
      res_valid <= 1'b0;
    else
      res_valid <= send_valid;
  end

  always_ff @(posedge output_clk) begin
    res_data <= {slot, depth_error, hit, length, {20{hit}} & next_hop};
  end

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

  credit_bound: assert property (
    @(posedge clk) disable iff (reset || !checking)
    credits <= CREDITS
  );

endmodule
