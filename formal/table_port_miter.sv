// ============================================================================
// table_port_miter.sv : table port against a mutant, behind reset and engine
// ============================================================================

// One copy of slice 0's table port, as written or mutated, with what the
// rest of the slice sees of it
module table_port_copy
  import lpm_pkg::*;
#(
  parameter bit MUTATED = 1'b0
) (
  input  logic               clk,
  input  logic               slice_reset,
  input  logic               cfg_valid,
  input  logic [31:0]        cfg_data,
  input  logic               other_active,
  input  logic [5:0]         request_any,
  input  logic [63:0]        root_read_data,
  input  logic [3:0][31:0]   node_read_data,
  input  logic [127:0]       leaf_read_data,
  output logic               cfg_done,
  output logic               rsp_valid,
  output logic [31:0]        rsp_data,
  output logic [5:0][137:0]  memory,
  output logic [6:0]         slice,
  output logic               gate_enable
);

  logic         slice_clk;
  logic         table_active;
  logic [5:0]   take;
  logic [5:0]   hold;
  logic         table_write;
  logic [7:0]   table_address;
  logic [127:0] table_data;
  logic         bist_start;

  // Slice root gate, with the other units' enables free
  lpm_clock_gate u_slice_gate (
    .clk         (clk),
    .enable      (slice_reset | table_active | other_active),
    .test_enable (1'b0),
    .gated_clk   (slice_clk)
  );

  if (MUTATED) begin : g_port
    lpm_table_port_mutated u_table_port (
      .clk            (clk),
      .slice_clk      (slice_clk),
      .scan_en        (1'b0),
      .reset          (slice_reset),
      .cfg_valid      (cfg_valid),
      .cfg_data       (cfg_data),
      .cfg_done       (cfg_done),
      .rsp_valid      (rsp_valid),
      .rsp_data       (rsp_data),
      .bist_start     (bist_start),
      .request_any    (request_any),
      .take           (take),
      .hold           (hold),
      .table_write    (table_write),
      .table_address  (table_address),
      .table_data     (table_data),
      .root_read_data (root_read_data),
      .node_read_data (node_read_data),
      .leaf_read_data (leaf_read_data),
      .active         (table_active)
    );
  end else begin : g_port
    lpm_table_port u_table_port (
      .clk            (clk),
      .slice_clk      (slice_clk),
      .scan_en        (1'b0),
      .reset          (slice_reset),
      .cfg_valid      (cfg_valid),
      .cfg_data       (cfg_data),
      .cfg_done       (cfg_done),
      .rsp_valid      (rsp_valid),
      .rsp_data       (rsp_data),
      .bist_start     (bist_start),
      .request_any    (request_any),
      .take           (take),
      .hold           (hold),
      .table_write    (table_write),
      .table_address  (table_address),
      .table_data     (table_data),
      .root_read_data (root_read_data),
      .node_read_data (node_read_data),
      .leaf_read_data (leaf_read_data),
      .active         (table_active)
    );
  end

  // SRAM pins as the memory muxes drive them: address and write with a take,
  // data with a write. Root, node banks and leaf use 64, 32 and 128 bits.
  localparam int DATA_BITS [6] = '{64, 32, 32, 32, 32, 128};

  for (genvar m = 0; m < 6; m++) begin : g_memory
    logic [127:0] written;

    assign written   = 128'(table_data[DATA_BITS[m]-1:0]) & {128{take[m] & table_write}};
    assign memory[m] = {take[m], take[m] & table_write, take[m] ? table_address : 8'd0, written};
  end

  assign slice       = {bist_start, hold};
  assign gate_enable = slice_reset | table_active;

endmodule

// ============================================================================
// Miter
// ============================================================================

module table_port_miter
  import lpm_pkg::*;
#(
  parameter bit COMPARE_GATE_ENABLE = 1'b1
) (
  input  logic                    clk,
  input  logic                    rst_n,

  // Engine inputs from outside the cone
  input  logic                    crossing_reset,
  input  logic                    request_valid,
  input  logic [RING_BITS-1:0]    request_data,
  input  logic [4:0]              response_space,
  input  logic [SLICES-1:1]       others_done,
  input  logic [SLICES-1:1]       others_valid,
  input  logic [SLICES-1:1][31:0] others_data,
  input  logic                    bist_start,
  input  logic [1:0]              bist_state,
  input  logic [48:0]             bist_fail,
  input  logic                    fence_pending,
  input  logic [4:0]              events,

  // Slice inputs from outside the cone
  input  logic                    other_active,
  input  logic [5:0]              request_any,
  input  logic [63:0]             root_read_data,
  input  logic [3:0][31:0]        node_read_data,
  input  logic [127:0]            leaf_read_data
);

  // ==========================================================================
  // Reset path
  // ==========================================================================
  // The core half of the block's reset controller and slice 0's reset
  // register. The ring half feeds only the crossing resets, and the engine's
  // crossing_reset is a free input instead.

  logic core_reset;
  logic core_reset_request;
  logic slice_rst_n;
  logic slice_reset;

  lpm_reset_ctrl u_reset (
    .clk                   (clk),
    .ring_clk              (clk),
    .rst_n                 (rst_n),
    .ring_rst_n            (1'b1),
    .ring_response_active  (1'b0),
    .core_reset            (core_reset),
    .core_reset_request    (core_reset_request),
    .core_crossing_reset   (),
    .core_crossing_clear   (),
    .ring_reset            (),
    .ring_crossing_reset   (),
    .ring_crossing_request (),
    .ring_crossing_clear   ()
  );

  assign slice_rst_n = !core_reset;

  always_ff @(posedge clk) begin
    slice_reset <= !slice_rst_n;
  end

  // ==========================================================================
  // Configuration engine
  // ==========================================================================
  // One engine, answered by the original table port. The checks below show
  // that the mutated port would have driven it through the same states.

  logic [SLICES-1:0]       cfg_valid;
  logic [31:0]             cfg_data;
  logic [SLICES-1:0]       cfg_done;
  logic [SLICES-1:0]       rsp_valid;
  logic [SLICES-1:0][31:0] rsp_data;

  lpm_config_engine u_config (
    .clk                (clk),
    .scan_en            (1'b0),
    .core_reset_request (core_reset_request),
    .crossing_reset     (crossing_reset),
    .request_valid      (request_valid),
    .request_data       (request_data),
    .request_pop        (),
    .response_write     (),
    .response_data      (),
    .response_commit    (),
    .response_space     (response_space),
    .cfg_valid          (cfg_valid),
    .cfg_data           (cfg_data),
    .cfg_done           (cfg_done),
    .rsp_valid          (rsp_valid),
    .rsp_data           (rsp_data),
    .hash_key           (),
    .bist_request       (),
    .bist_start         (bist_start),
    .bist_state         (bist_state),
    .bist_fail          (bist_fail),
    .table_pending      (),
    .fence_snapshot     (),
    .fence_pending      (fence_pending),
    .tcam_missing_event (events[0]),
    .tcam_extra_event   (events[1]),
    .depth_event        (events[2]),
    .bad_frame_toggle   (events[3]),
    .overrun_toggle     (events[4])
  );

  assign cfg_done[SLICES-1:1]  = others_done;
  assign rsp_valid[SLICES-1:1] = others_valid;
  assign rsp_data[SLICES-1:1]  = others_data;

  // ==========================================================================
  // Copies
  // ==========================================================================

  logic              port_done [2];
  logic              port_valid [2];
  logic [31:0]       port_data [2];
  logic [5:0][137:0] memory [2];
  logic [6:0]        slice [2];
  logic              gate_enable [2];

  assign cfg_done[0]  = port_done[0];
  assign rsp_valid[0] = port_valid[0];
  assign rsp_data[0]  = port_data[0];

  table_port_copy #(.MUTATED(1'b0)) original (
    .clk            (clk),
    .slice_reset    (slice_reset),
    .cfg_valid      (cfg_valid[0]),
    .cfg_data       (cfg_data),
    .other_active   (other_active),
    .request_any    (request_any),
    .root_read_data (root_read_data),
    .node_read_data (node_read_data),
    .leaf_read_data (leaf_read_data),
    .cfg_done       (port_done[0]),
    .rsp_valid      (port_valid[0]),
    .rsp_data       (port_data[0]),
    .memory         (memory[0]),
    .slice          (slice[0]),
    .gate_enable    (gate_enable[0])
  );

  table_port_copy #(.MUTATED(1'b1)) mutated (
    .clk            (clk),
    .slice_reset    (slice_reset),
    .cfg_valid      (cfg_valid[0]),
    .cfg_data       (cfg_data),
    .other_active   (other_active),
    .request_any    (request_any),
    .root_read_data (root_read_data),
    .node_read_data (node_read_data),
    .leaf_read_data (leaf_read_data),
    .cfg_done       (port_done[1]),
    .rsp_valid      (port_valid[1]),
    .rsp_data       (port_data[1]),
    .memory         (memory[1]),
    .slice          (slice[1]),
    .gate_enable    (gate_enable[1])
  );

  // ==========================================================================
  // Start in reset
  // ==========================================================================
  // The first state is the one after rst_n has been held low at power-up:
  // the synchronizer, both core reset copies and the slice's reset register
  // asserted. Every other register starts free, the two ports alike.

  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
      assume (!u_reset.u_core_sync.stage1 && !u_reset.u_core_sync.stage2);
      assume (core_reset && slice_reset && u_config.core_reset);
    end
  end

  // ==========================================================================
  // What the engine takes from slice 0
  // ==========================================================================
  // The engine reads slice 0 only into slice_done and slice_word_valid, which
  // its own reset clears, and into slice_word. slice_word is read only into
  // word[] in STATE_WAIT_SLICE. Equal done and valid bits out of reset, equal
  // data with a valid, and a slice_word always loaded in the cycle before it
  // is read, out of reset and with table_pending, keep the engine's states
  // equal in the two cases.

  // Engine states, pinned by the two encoding checks below
  localparam logic [2:0] STATE_SEND       = 3'd3;
  localparam logic [2:0] STATE_WAIT_SLICE = 3'd4;

  logic word_read;
  logic word_fresh;

  assign word_read = u_config.state == STATE_WAIT_SLICE && (u_config.word_load != '0 || u_config.core_reset);

  always_ff @(posedge clk) begin
    word_fresh <= u_config.table_pending && !u_config.core_reset;
  end

  always_comb begin
    if (started) begin
      pending_encoding: assert (u_config.table_pending == (u_config.state inside {STATE_SEND, STATE_WAIT_SLICE}));
      send_encoding:    assert (u_config.cfg_load == (bist_start || u_config.state == STATE_SEND));
      slice_word_fresh: assert (!word_read || word_fresh);
    end
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  always_comb begin
    if (!u_config.core_reset) begin
      engine_bits_match: assert (port_done[0] == port_done[1] && port_valid[0] == port_valid[1]);
      engine_data_match: assert (!port_valid[0] || port_data[0] == port_data[1]);
    end
    sram_pins_match:    assert (memory[0] == memory[1]);
    slice_inputs_match: assert (slice[0] == slice[1]);
    if (COMPARE_GATE_ENABLE) begin
      gate_enable_match: assert (gate_enable[0] == gate_enable[1]);
    end
  end

endmodule
