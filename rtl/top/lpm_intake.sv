// ============================================================================
// lpm_intake.sv : lookup port, keyed hash and TCAM key
// ============================================================================

module lpm_intake
  import lpm_pkg::*;
(
  input  logic                     clk,
  input  logic                     scan_en,
  input  logic                     core_reset_request,

  // Lookup port
  input  logic                     lk_valid,
  input  logic [LOOKUP_BITS-1:0]   lk_data,
  output logic                     lk_ready,

  // Hash key and admission
  input  logic [31:0]              hash_key,
  input  logic                     bist_block,
  input  logic                     slots_room,
  input  logic [SLOT_BITS-1:0]     slot_candidate,
  input  logic [SLICES-1:0]        queue_safe,

  // Request to the slice queues
  output logic                     request_valid,
  output logic [SLICES-1:0]        request_target,
  output logic [DISPATCH_BITS-1:0] request_data,

  // TCAM key and the lookup it belongs to
  output logic                     tc_key_valid,
  output logic [TCAM_KEY_BITS-1:0] tc_key,
  output logic [SLOT_BITS-1:0]     key_slot,
  output logic [15:0]              key_tag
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

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                   input_clk;
  logic                   control_clk;
  logic [LOOKUP_BITS-1:0] input_data;
  logic                   accept;

  assign accept = lk_valid && lk_ready;

  // The gate opens in every cycle with lk_ready, because with lk_valid in
  // the enable its setup left the port path about 110 ps short (top run 24).
  // lk_valid selects the data at the register's input instead, so that the
  // hash and the request queues' inputs hold while no lookup arrives.
  lpm_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (lk_ready || core_reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  lpm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (lk_ready || request_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge input_clk) begin
    if (lk_valid) begin
      input_data <= lk_data;
    end
  end

  always_ff @(posedge control_clk) begin
    request_valid <= accept && !core_reset;
  end

  // ==========================================================================
  // Keyed hash
  // ==========================================================================

  logic [15:0] tag;
  logic [15:0] vrf;
  logic [31:0] dst;
  logic [31:0] mixed_0;
  logic [31:0] mixed_1;
  logic [31:0] mixed_2;
  logic [31:0] mixed_3;
  logic [2:0]  slice;
  logic [7:0]  bucket;
  logic [20:0] residue;

  assign tag = input_data[63:48];
  assign vrf = input_data[47:32];
  assign dst = input_data[31:0];

  assign mixed_0 = {vrf, dst[31:16]} ^ hash_key;
  assign mixed_1 = mixed_0 ^ (mixed_0 << 16);
  assign mixed_2 = mixed_1 ^ (mixed_1 >> 11);
  assign mixed_3 = mixed_2 ^ (mixed_2 << 7);

  assign slice   = mixed_3[2:0];
  assign bucket  = mixed_3[10:3];
  assign residue = mixed_3[31:11];

  for (genvar s = 0; s < SLICES; s++) begin : g_target
    assign request_target[s] = request_valid && slice == 3'(s);
  end

  assign request_data = {slot_candidate, residue, bucket, dst[15:0]};

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Slot room and queue room each cover the lookup in the input register,
  // one that may be accepted this cycle and the one this register admits.
  logic ready_next;

  assign ready_next = !core_reset && !bist_block && slots_room && &queue_safe;

  always_ff @(posedge clk) begin
    lk_ready <= ready_next;
  end

  // ==========================================================================
  // TCAM key register
  // ==========================================================================

  logic key_clk;
  logic key_valid_clk;

  lpm_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (request_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  lpm_clock_gate u_key_valid_gate (
    .clk         (clk),
    .enable      (request_valid || tc_key_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (key_valid_clk)
  );

  always_ff @(posedge key_clk) begin
    if (core_reset) begin
      tc_key <= '0;
    end else begin
      tc_key <= {vrf, dst};
    end
  end

  always_ff @(posedge key_clk) begin
    key_slot <= slot_candidate;
    key_tag  <= tag;
  end

  always_ff @(posedge key_valid_clk) begin
    tc_key_valid <= request_valid && !core_reset;
  end

endmodule
