// ============================================================================
// pangolin_lpm.sv : longest-prefix-match engine, eight slices and spine
// ============================================================================

module pangolin_lpm
  import lpm_pkg::*;
(
  input  logic                     clk,
  input  logic                     ring_clk,
  input  logic                     rst_n,
  input  logic                     ring_rst_n,
  input  logic                     scan_en,
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // Lookup port, west
  input  logic                     lk_valid,
  input  logic [LOOKUP_BITS-1:0]   lk_data,
  output logic                     lk_ready,

  // Result port, east
  output logic                     rs_valid,
  output logic [RESULT_BITS-1:0]   rs_data,
  input  logic                     rs_credit,

  // TCAM, north
  output logic                     tc_key_valid,
  output logic [TCAM_KEY_BITS-1:0] tc_key,
  input  logic                     tc_result_valid,
  input  logic [TCAM_RES_BITS-1:0] tc_result,

  // Register ring, south
  input  logic                     rg_in_valid,
  input  logic [RING_BITS-1:0]     rg_in_data,
  output logic                     rg_out_valid,
  output logic [RING_BITS-1:0]     rg_out_data
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_reset;
  logic core_reset_request;
  logic core_crossing_reset;
  logic core_crossing_clear;
  logic ring_reset;
  logic ring_crossing_reset;
  logic ring_crossing_request;
  logic ring_crossing_clear;
  logic ring_response_active;
  logic slice_rst_n;

  lpm_reset_ctrl u_reset (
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

  assign slice_rst_n = !core_reset;

  // ==========================================================================
  // Intake and slot pool
  // ==========================================================================

  logic [31:0]              hash_key;
  logic [1:0]               bist_state;
  logic                     bist_block;
  logic                     slots_room;
  logic                     slots_idle;
  logic [SLOT_BITS-1:0]     slot_candidate;
  logic [SLICES-1:0]        queue_safe;
  logic                     request_valid;
  logic [SLICES-1:0]        request_target;
  logic [DISPATCH_BITS-1:0] request_data;
  logic [SLOT_BITS-1:0]     key_slot;
  logic [15:0]              key_tag;
  logic                     release_valid;
  logic [SLOT_BITS-1:0]     release_slot;
  logic                     fence_snapshot;
  logic                     fence_pending;

  assign bist_block = bist_state == BIST_DRAINING || bist_state == BIST_RUNNING;

  lpm_intake u_intake (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_reset_request (core_reset_request),
    .lk_valid           (lk_valid),
    .lk_data            (lk_data),
    .lk_ready           (lk_ready),
    .hash_key           (hash_key),
    .bist_block         (bist_block),
    .slots_room         (slots_room),
    .slot_candidate     (slot_candidate),
    .queue_safe         (queue_safe),
    .request_valid      (request_valid),
    .request_target     (request_target),
    .request_data       (request_data),
    .tc_key_valid       (tc_key_valid),
    .tc_key             (tc_key),
    .key_slot           (key_slot),
    .key_tag            (key_tag)
  );

  lpm_slot_pool u_slot_pool (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_reset_request (core_reset_request),
    .allocate           (request_valid),
    .lk_ready           (lk_ready),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .fence_snapshot     (fence_snapshot),
    .candidate          (slot_candidate),
    .room               (slots_room),
    .idle               (slots_idle),
    .fence_pending      (fence_pending)
  );

  // ==========================================================================
  // Request queues and slice ports
  // ==========================================================================

  logic [SLICES-1:0]                      dispatch_valid;
  logic [SLICES-1:0][DISPATCH_BITS-1:0]   dispatch_data;
  logic [SLICES-1:0]                      credit_return;
  logic [SLICES-1:0]                      disp_valid;
  logic [SLICES-1:0][DISPATCH_BITS-1:0]   disp_data;
  logic [SLICES-1:0]                      disp_credit;
  logic [SLICES-1:0]                      res_valid;
  logic [SLICES-1:0][SLICE_RES_BITS-1:0]  res_data;
  logic [SLICES-1:0]                      res_credit;
  logic [SLICES-1:0]                      result_valid;
  logic [SLICES-1:0][SLICE_RES_BITS-1:0]  result_data;

  for (genvar s = 0; s < SLICES; s++) begin : g_request
    lpm_request_queue u_queue (
      .clk                (clk),
      .scan_en            (scan_en),
      .core_reset_request (core_reset_request),
      .write              (request_target[s]),
      .write_data         (request_data),
      .lk_ready           (lk_ready),
      .safe               (queue_safe[s]),
      .credit_return      (credit_return[s]),
      .dispatch_valid     (dispatch_valid[s]),
      .dispatch_data      (dispatch_data[s])
    );
  end

  for (genvar s = 0; s < SLICES; s++) begin : g_port
    lpm_slice_port u_port (
      .clk                (clk),
      .scan_en            (scan_en),
      .core_reset_request (core_reset_request),
      .dispatch_valid     (dispatch_valid[s]),
      .dispatch_data      (dispatch_data[s]),
      .disp_valid         (disp_valid[s]),
      .disp_data          (disp_data[s]),
      .disp_credit        (disp_credit[s]),
      .credit_return      (credit_return[s]),
      .res_valid          (res_valid[s]),
      .res_data           (res_data[s]),
      .result_valid       (result_valid[s]),
      .result_data        (result_data[s])
    );
  end

  // ==========================================================================
  // Slices
  // ==========================================================================

  logic [SLICES-1:0]        cfg_valid;
  logic [31:0]              cfg_data;
  logic [SLICES-1:0]        cfg_done;
  logic [SLICES-1:0]        rsp_valid;
  logic [SLICES-1:0][31:0]  rsp_data;
  logic [SLICES-1:0]        bist_done;
  logic [SLICES-1:0][5:0]   bist_fail;

  lpm_slice u_slice_0 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[9:0]),
    .scan_out    (scan_out[9:0]),
    .disp_valid  (disp_valid[0]),
    .disp_data   (disp_data[0]),
    .disp_credit (disp_credit[0]),
    .res_valid   (res_valid[0]),
    .res_data    (res_data[0]),
    .res_credit  (res_credit[0]),
    .cfg_valid   (cfg_valid[0]),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done[0]),
    .rsp_valid   (rsp_valid[0]),
    .rsp_data    (rsp_data[0]),
    .bist_done   (bist_done[0]),
    .bist_fail   (bist_fail[0])
  );

  lpm_slice u_slice_1 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:10]),
    .scan_out    (scan_out[19:10]),
    .disp_valid  (disp_valid[1]),
    .disp_data   (disp_data[1]),
    .disp_credit (disp_credit[1]),
    .res_valid   (res_valid[1]),
    .res_data    (res_data[1]),
    .res_credit  (res_credit[1]),
    .cfg_valid   (cfg_valid[1]),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done[1]),
    .rsp_valid   (rsp_valid[1]),
    .rsp_data    (rsp_data[1]),
    .bist_done   (bist_done[1]),
    .bist_fail   (bist_fail[1])
  );

  lpm_slice u_slice_2 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[29:20]),
    .scan_out    (scan_out[29:20]),
    .disp_valid  (disp_valid[2]),
    .disp_data   (disp_data[2]),
    .disp_credit (disp_credit[2]),
    .res_valid   (res_valid[2]),
    .res_data    (res_data[2]),
    .res_credit  (res_credit[2]),
    .cfg_valid   (cfg_valid[2]),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done[2]),
    .rsp_valid   (rsp_valid[2]),
    .rsp_data    (rsp_data[2]),
    .bist_done   (bist_done[2]),
    .bist_fail   (bist_fail[2])
  );

  lpm_slice u_slice_3 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[39:30]),
    .scan_out    (scan_out[39:30]),
    .disp_valid  (disp_valid[3]),
    .disp_data   (disp_data[3]),
    .disp_credit (disp_credit[3]),
    .res_valid   (res_valid[3]),
    .res_data    (res_data[3]),
    .res_credit  (res_credit[3]),
    .cfg_valid   (cfg_valid[3]),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done[3]),
    .rsp_valid   (rsp_valid[3]),
    .rsp_data    (rsp_data[3]),
    .bist_done   (bist_done[3]),
    .bist_fail   (bist_fail[3])
  );

  lpm_slice u_slice_4 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[49:40]),
    .scan_out    (scan_out[49:40]),
    .disp_valid  (disp_valid[4]),
    .disp_data   (disp_data[4]),
    .disp_credit (disp_credit[4]),
    .res_valid   (res_valid[4]),
    .res_data    (res_data[4]),
    .res_credit  (res_credit[4]),
    .cfg_valid   (cfg_valid[4]),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done[4]),
    .rsp_valid   (rsp_valid[4]),
    .rsp_data    (rsp_data[4]),
    .bist_done   (bist_done[4]),
    .bist_fail   (bist_fail[4])
  );

  lpm_slice u_slice_5 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[59:50]),
    .scan_out    (scan_out[59:50]),
    .disp_valid  (disp_valid[5]),
    .disp_data   (disp_data[5]),
    .disp_credit (disp_credit[5]),
    .res_valid   (res_valid[5]),
    .res_data    (res_data[5]),
    .res_credit  (res_credit[5]),
    .cfg_valid   (cfg_valid[5]),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done[5]),
    .rsp_valid   (rsp_valid[5]),
    .rsp_data    (rsp_data[5]),
    .bist_done   (bist_done[5]),
    .bist_fail   (bist_fail[5])
  );

  lpm_slice u_slice_6 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[69:60]),
    .scan_out    (scan_out[69:60]),
    .disp_valid  (disp_valid[6]),
    .disp_data   (disp_data[6]),
    .disp_credit (disp_credit[6]),
    .res_valid   (res_valid[6]),
    .res_data    (res_data[6]),
    .res_credit  (res_credit[6]),
    .cfg_valid   (cfg_valid[6]),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done[6]),
    .rsp_valid   (rsp_valid[6]),
    .rsp_data    (rsp_data[6]),
    .bist_done   (bist_done[6]),
    .bist_fail   (bist_fail[6])
  );

  lpm_slice u_slice_7 (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in[79:70]),
    .scan_out    (scan_out[79:70]),
    .disp_valid  (disp_valid[7]),
    .disp_data   (disp_data[7]),
    .disp_credit (disp_credit[7]),
    .res_valid   (res_valid[7]),
    .res_data    (res_data[7]),
    .res_credit  (res_credit[7]),
    .cfg_valid   (cfg_valid[7]),
    .cfg_data    (cfg_data),
    .cfg_done    (cfg_done[7]),
    .rsp_valid   (rsp_valid[7]),
    .rsp_data    (rsp_data[7]),
    .bist_done   (bist_done[7]),
    .bist_fail   (bist_fail[7])
  );

  // Top chains are stitched at scan insertion
  assign scan_out[SCAN_CHAINS-1:SLICES*SLICE_SCAN_CHAINS] = '0;

  // ==========================================================================
  // TCAM pairing
  // ==========================================================================

  logic                 tag_write_valid;
  logic [SLOT_BITS-1:0] tag_write_slot;
  logic [63:0]          tag_write_data;
  logic                 tcam_missing_event;
  logic                 tcam_extra_event;
  logic                 tcam_busy;

  lpm_tcam_pair u_tcam_pair (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_reset_request (core_reset_request),
    .key_valid          (tc_key_valid),
    .key_slot           (key_slot),
    .key_tag            (key_tag),
    .tc_result_valid    (tc_result_valid),
    .tc_result          (tc_result),
    .write_valid        (tag_write_valid),
    .write_slot         (tag_write_slot),
    .write_data         (tag_write_data),
    .missing_event      (tcam_missing_event),
    .extra_event        (tcam_extra_event),
    .busy               (tcam_busy)
  );

  // ==========================================================================
  // Result queues and result path
  // ==========================================================================

  logic [7:0]                             stamp;
  logic [SLOTS-1:0]                       slot_flags;
  logic [SLICES-1:0]                      head_eligible;
  logic [SLICES-1:0][7:0]                 pop_head_stamp;
  logic [SLICES-1:0][7:0]                 hold_head_stamp;
  logic [SLICES-1:0][SLICE_RES_BITS-1:0]  head_data;
  logic [SLICES-1:0]                      pop;
  logic                                   tag_read_valid;
  logic [SLOT_BITS-1:0]                   tag_read_slot;
  logic [63:0]                            tag_read_data;
  logic                                   depth_event;

  for (genvar s = 0; s < SLICES; s++) begin : g_result
    lpm_result_queue u_queue (
      .clk                (clk),
      .scan_en            (scan_en),
      .core_reset_request (core_reset_request),
      .arrive_valid       (result_valid[s]),
      .arrive_data        (result_data[s]),
      .arrive_stamp       (stamp),
      .slot_flags         (slot_flags),
      .flag_set_valid     (tag_write_valid),
      .flag_set_slot      (tag_write_slot),
      .pop                (pop[s]),
      .head_eligible      (head_eligible[s]),
      .pop_head_stamp     (pop_head_stamp[s]),
      .hold_head_stamp    (hold_head_stamp[s]),
      .head_data          (head_data[s]),
      .res_credit         (res_credit[s])
    );
  end

  lpm_result_path u_result_path (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_reset_request (core_reset_request),
    .arrivals           (result_valid),
    .stamp              (stamp),
    .head_eligible      (head_eligible),
    .pop_head_stamp     (pop_head_stamp),
    .hold_head_stamp    (hold_head_stamp),
    .head_data          (head_data),
    .pop                (pop),
    .flag_set_valid     (tag_write_valid),
    .flag_set_slot      (tag_write_slot),
    .slot_flags         (slot_flags),
    .tag_read_valid     (tag_read_valid),
    .tag_read_slot      (tag_read_slot),
    .tag_read_data      (tag_read_data[44:0]),
    .rs_credit          (rs_credit),
    .rs_valid           (rs_valid),
    .rs_data            (rs_data),
    .release_valid      (release_valid),
    .release_slot       (release_slot),
    .depth_event        (depth_event)
  );

  // ==========================================================================
  // Tag SRAM and BIST
  // ==========================================================================

  logic                 bist_start;
  logic                 bist_request;
  logic                 bist_drained;
  logic [48:0]          bist_fail_all;
  logic                 table_pending;
  logic                 sram_write_enable;
  logic [SLOT_BITS-1:0] sram_write_address;
  logic [63:0]          sram_write_data;
  logic                 sram_read_enable;
  logic [SLOT_BITS-1:0] sram_read_address;

  // lk_ready low first, so no lookup can be accepted in the cycle the drain is seen
  assign bist_drained = !lk_ready && slots_idle && !request_valid && !tcam_busy && !table_pending;

  lpm_bist_ctrl u_bist (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_reset_request (core_reset_request),
    .request            (bist_request),
    .drained            (bist_drained),
    .state              (bist_state),
    .start              (bist_start),
    .slice_done         (bist_done),
    .slice_fail         (bist_fail),
    .fail               (bist_fail_all),
    .func_write         (tag_write_valid),
    .func_write_address (tag_write_slot),
    .func_write_data    (tag_write_data),
    .func_read          (tag_read_valid),
    .func_read_address  (tag_read_slot),
    .sram_write_enable  (sram_write_enable),
    .sram_write_address (sram_write_address),
    .sram_write_data    (sram_write_data),
    .sram_read_enable   (sram_read_enable),
    .sram_read_address  (sram_read_address),
    .sram_read_data     (tag_read_data)
  );

  lpm_regfile_128x64 u_tag_sram (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .write_enable  (sram_write_enable),
    .write_address (sram_write_address),
    .write_data    (sram_write_data),
    .read_enable   (sram_read_enable),
    .read_address  (sram_read_address),
    .read_data     (tag_read_data)
  );

  // ==========================================================================
  // Ring crossings
  // ==========================================================================

  logic                 take_valid;
  logic [RING_BITS-1:0] take_data;
  logic                 take_commit;
  logic                 take_abort;
  logic [4:0]           take_space;
  logic                 request_ready;
  logic [RING_BITS-1:0] request_word;
  logic                 request_pop;
  logic                 response_write;
  logic [RING_BITS-1:0] response_word;
  logic                 response_commit;
  logic [4:0]           response_space;
  logic                 response_ready;
  logic [RING_BITS-1:0] response_out;
  logic                 response_pop;

  lpm_frame_fifo #(
    .WIDTH (RING_BITS),
    .DEPTH (16)
  ) u_request_crossing (
    .scan_en      (scan_en),
    .write_clk    (ring_clk),
    .write_hold   (ring_crossing_reset),
    .write_reset  (ring_crossing_clear),
    .write_valid  (take_valid),
    .write_data   (take_data),
    .write_commit (take_commit),
    .write_abort  (take_abort),
    .write_space  (take_space),
    .read_clk     (clk),
    .read_hold    (core_crossing_reset),
    .read_reset   (core_crossing_clear),
    .read_valid   (request_ready),
    .read_data    (request_word),
    .read_pop     (request_pop)
  );

  lpm_frame_fifo #(
    .WIDTH (RING_BITS),
    .DEPTH (16)
  ) u_response_crossing (
    .scan_en      (scan_en),
    .write_clk    (clk),
    .write_hold   (core_crossing_reset),
    .write_reset  (core_crossing_clear),
    .write_valid  (response_write),
    .write_data   (response_word),
    .write_commit (response_commit),
    .write_abort  (1'b0),
    .write_space  (response_space),
    .read_clk     (ring_clk),
    .read_hold    (ring_crossing_reset),
    .read_reset   (ring_crossing_clear),
    .read_valid   (response_ready),
    .read_data    (response_out),
    .read_pop     (response_pop)
  );

  // ==========================================================================
  // Ring node
  // ==========================================================================

  logic bad_frame_toggle;
  logic overrun_toggle;

  lpm_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .scan_en          (scan_en),
    .ring_reset       (ring_reset),
    .crossing_reset   (ring_crossing_reset),
    .crossing_request (ring_crossing_request),
    .rg_in_valid      (rg_in_valid),
    .rg_in_data       (rg_in_data),
    .rg_out_valid     (rg_out_valid),
    .rg_out_data      (rg_out_data),
    .take_valid       (take_valid),
    .take_data        (take_data),
    .take_commit      (take_commit),
    .take_abort       (take_abort),
    .take_space       (take_space),
    .response_valid   (response_ready),
    .response_data    (response_out),
    .response_pop     (response_pop),
    .response_active  (ring_response_active),
    .bad_frame_toggle (bad_frame_toggle),
    .overrun_toggle   (overrun_toggle)
  );

  // ==========================================================================
  // Configuration engine
  // ==========================================================================

  lpm_config_engine u_config (
    .clk                (clk),
    .scan_en            (scan_en),
    .core_reset_request (core_reset_request),
    .crossing_reset     (core_crossing_reset),
    .request_valid      (request_ready),
    .request_data       (request_word),
    .request_pop        (request_pop),
    .response_write     (response_write),
    .response_data      (response_word),
    .response_commit    (response_commit),
    .response_space     (response_space),
    .cfg_valid          (cfg_valid),
    .cfg_data           (cfg_data),
    .cfg_done           (cfg_done),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .hash_key           (hash_key),
    .bist_request       (bist_request),
    .bist_start         (bist_start),
    .bist_state         (bist_state),
    .bist_fail          (bist_fail_all),
    .table_pending      (table_pending),
    .fence_snapshot     (fence_snapshot),
    .fence_pending      (fence_pending),
    .tcam_missing_event (tcam_missing_event),
    .tcam_extra_event   (tcam_extra_event),
    .depth_event        (depth_event),
    .bad_frame_toggle   (bad_frame_toggle),
    .overrun_toggle     (overrun_toggle)
  );

endmodule
