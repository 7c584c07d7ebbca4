// ============================================================================
// lpm_tcam_pair.sv : TCAM result pairing and tag SRAM write
// ============================================================================

module lpm_tcam_pair
  import lpm_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     core_reset_request,

  // Lookup whose key is on tc_key this cycle
  input  logic                     key_valid,
  input  logic [SLOT_BITS-1:0]     key_slot,
  input  logic [15:0]              key_tag,

  // TCAM result port
  input  logic                     tc_result_valid,
  input  logic [TCAM_RES_BITS-1:0] tc_result,

  // Tag SRAM write and slot flag
  output logic                     write_valid,
  output logic [SLOT_BITS-1:0]     write_slot,
  output logic [63:0]              write_data,

  output logic                     missing_event,
  output logic                     extra_event,
  output logic                     busy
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

  // The result is on the port eight cycles after the key, and one more cycle
  // in its input register, so nine stages bring the tag level with it.
  localparam int STAGES = 9;

  logic [STAGES:0]          stage_valid;
  logic [SLOT_BITS-1:0]     stage_slot [STAGES+1];
  logic [15:0]              stage_tag  [STAGES+1];

  assign stage_valid[0] = key_valid;
  assign stage_slot[0]  = key_slot;
  assign stage_tag[0]   = key_tag;

  // ==========================================================================
  // Delay line
  // ==========================================================================

  for (genvar k = 1; k <= STAGES; k++) begin : g_stage
    logic                 valid_clk;
    logic                 data_clk;
    logic                 valid;
    logic [SLOT_BITS-1:0] slot;
    logic [15:0]          tag;

    lpm_clock_gate u_valid_gate (
      .clk         (clk),
      .enable      (stage_valid[k-1] || stage_valid[k] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (valid_clk)
    );

    lpm_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (stage_valid[k-1] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge valid_clk) begin
      valid <= stage_valid[k-1] && !core_reset;
    end

    always_ff @(posedge data_clk) begin
      slot <= stage_slot[k-1];
      tag  <= stage_tag[k-1];
    end

    assign stage_valid[k] = valid;
    assign stage_slot[k]  = slot;
    assign stage_tag[k]   = tag;
  end

  // ==========================================================================
  // Result register
  // ==========================================================================

  // tc_result_valid arrives late in the cycle, so its register runs on the
  // free-running clock. The data register is opened by the delay line in the
  // cycle a result is due, since a result at any other time is only counted
  // as an error and never written.
  logic                     result_data_clk;
  logic                     result_valid;
  logic [TCAM_RES_BITS-1:0] result;

  lpm_clock_gate u_result_data_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES-1] || core_reset),
    .test_enable (scan_en),
    .gated_clk   (result_data_clk)
  );

  always_ff @(posedge clk) begin
    result_valid <= tc_result_valid && !core_reset;
  end

  always_ff @(posedge result_data_clk) begin
    result <= tc_result;
  end

  // ==========================================================================
  // Pairing
  // ==========================================================================

  logic                     missing;
  logic [TCAM_RES_BITS-1:0] paired;

  assign missing = stage_valid[STAGES] && !result_valid;
  assign paired  = result_valid ? result : '0;

  assign write_valid = stage_valid[STAGES];
  assign write_slot  = stage_slot[STAGES];
  assign write_data  = {19'd0, missing, paired, stage_tag[STAGES]};

  // Error events are registered, since the error register stands across
  // the spine. The gate stays open until both have fallen again.
  logic event_clk;

  lpm_clock_gate u_event_gate (
    .clk         (clk),
    .enable      (stage_valid[STAGES] || result_valid || missing_event || extra_event || core_reset),
    .test_enable (scan_en),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk) begin
    missing_event <= missing && !core_reset;
    extra_event   <= result_valid && !stage_valid[STAGES] && !core_reset;
  end

  assign busy = |stage_valid;

endmodule
