// ============================================================================
// lpm_config_engine.sv : ring accesses, registers and configuration bus
// ============================================================================

module lpm_config_engine
  import lpm_pkg::*;
(
  input  logic                           clk,
  input  logic                           scan_en,
  input  logic                           core_reset_request,
  input  logic                           crossing_reset,

  // Request crossing, read side
  input  logic                           request_valid,
  input  logic [RING_BITS-1:0]           request_data,
  output logic                           request_pop,

  // Response crossing, write side
  output logic                           response_write,
  output logic [RING_BITS-1:0]           response_data,
  output logic                           response_commit,
  input  logic [4:0]                     response_space,

  // Configuration bus
  output logic [SLICES-1:0]              cfg_valid,
  output logic [31:0]                    cfg_data,
  input  logic [SLICES-1:0]              cfg_done,
  input  logic [SLICES-1:0]              rsp_valid,
  input  logic [SLICES-1:0][31:0]        rsp_data,

  // Registers and status
  output logic [31:0]                    hash_key,
  output logic                           bist_request,
  input  logic                           bist_start,
  input  logic [1:0]                     bist_state,
  input  logic [48:0]                    bist_fail,
  output logic                           table_pending,
  output logic                           fence_snapshot,
  input  logic                           fence_pending,

  // Error sources
  input  logic                           tcam_missing_event,
  input  logic                           tcam_extra_event,
  input  logic                           depth_event,
  input  logic                           bad_frame_toggle,
  input  logic                           overrun_toggle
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

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_LOAD,
    STATE_EXECUTE,
    STATE_SEND,
    STATE_WAIT_SLICE,
    STATE_FENCE_WAIT,
    STATE_RESPOND
  } state_t;

  function automatic logic [2:0] table_words(input logic [2:0] memory);
    if (memory == MEM_ROOT) begin
      return 3'd2;
    end else if (memory == MEM_LEAF) begin
      return 3'd4;
    end else begin
      return 3'd1;
    end
  endfunction

  function automatic logic [2:0] request_words(input logic [3:0] request_opcode, input logic [2:0] memory);
    if (request_opcode == OP_TABLE_WRITE) begin
      return table_words(memory);
    end else if (request_opcode == OP_REG_WRITE) begin
      return 3'd1;
    end else begin
      return 3'd0;
    end
  endfunction

  state_t      state;
  logic [31:0] header;
  logic [31:0] word [4];
  logic [2:0]  index;
  logic [2:0]  response_words;
  logic        cancelled;

  logic [3:0]  opcode;
  logic [7:0]  register_address;
  logic [2:0]  slice;
  logic [2:0]  access_words;
  logic        bist_busy;
  logic        table_access;

  assign opcode           = header[31:28];
  assign register_address = header[7:0];
  assign slice            = header[19:17];
  assign access_words     = table_words(header[16:14]);
  assign bist_busy        = bist_state == BIST_DRAINING || bist_state == BIST_RUNNING;
  assign table_access     = opcode == OP_TABLE_WRITE || opcode == OP_TABLE_READ;

  // ==========================================================================
  // Slice replies
  // ==========================================================================

  logic              reply_clk;
  logic              reply_data_clk;
  logic              slice_done;
  logic              slice_word_valid;
  logic [31:0]       slice_word;
  logic [31:0]       selected_word;
  logic [SLICES-1:0] target;

  for (genvar s = 0; s < SLICES; s++) begin : g_target
    assign target[s] = slice == 3'(s);
  end

  always_comb begin
    selected_word = '0;
    for (int s = 0; s < SLICES; s++) begin
      selected_word = selected_word | (rsp_data[s] & {32{rsp_valid[s] && target[s]}});
    end
  end

  lpm_clock_gate u_reply_gate (
    .clk         (clk),
    .enable      (table_pending || slice_done || slice_word_valid || core_reset),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  // The reply word is clocked through the whole access rather than by the
  // slices' valids, which come from across the block.
  lpm_clock_gate u_reply_data_gate (
    .clk         (clk),
    .enable      (table_pending || core_reset),
    .test_enable (scan_en),
    .gated_clk   (reply_data_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (core_reset) begin
      slice_done       <= 1'b0;
      slice_word_valid <= 1'b0;
    end else begin
      slice_done       <= |(cfg_done & target) && table_pending;
      slice_word_valid <= |(rsp_valid & target) && table_pending;
    end
  end

  always_ff @(posedge reply_data_clk) begin
    slice_word <= selected_word;
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  logic [5:0]  error;
  logic [31:0] read_value;

  always_comb begin
    case (register_address)
      REG_HASH_KEY:     read_value = hash_key;
      REG_BIST:         read_value = {30'd0, bist_state};
      REG_BIST_FAIL_LO: read_value = bist_fail[31:0];
      REG_BIST_FAIL_HI: read_value = {15'd0, bist_fail[48:32]};
      REG_ERROR:        read_value = {26'd0, error};
      default:          read_value = '0;
    endcase
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic              control_clk;
  logic              header_clk;
  logic              execute_write;
  logic              execute_read;
  logic              execute_fence;
  logic              execute_table;
  logic              discard;
  logic              send_last;
  logic              read_last;
  logic              response_ready;
  logic              response_last;
  logic [31:0]       response_header;
  logic [3:0]        word_load;
  logic [SLICES-1:0] cfg_valid_next;
  logic              cfg_load;

  assign request_pop = !crossing_reset && request_valid && (state == STATE_IDLE || state == STATE_LOAD);

  assign execute_write = state == STATE_EXECUTE && opcode == OP_REG_WRITE;
  assign execute_read  = state == STATE_EXECUTE && opcode == OP_REG_READ;
  assign execute_fence = state == STATE_EXECUTE && opcode == OP_FENCE;
  assign execute_table = state == STATE_EXECUTE && table_access && !bist_busy;
  assign discard       = state == STATE_EXECUTE && table_access && bist_busy;

  assign send_last = index == (opcode == OP_TABLE_WRITE ? access_words : 3'd0);
  assign read_last = index == access_words - 3'd1;

  assign table_pending  = state == STATE_SEND || state == STATE_WAIT_SLICE;
  assign fence_snapshot = execute_fence;
  assign bist_request   = execute_write && register_address == REG_BIST;

  always_comb begin
    case (opcode)
      OP_TABLE_READ: response_header = {OP_TABLE_DATA, 4'd0, header[23:0]};
      OP_REG_READ:   response_header = {OP_REG_DATA, 4'd0, header[23:0]};
      default:       response_header = {OP_FENCE_DONE, 28'd0};
    endcase
  end

  // A response is written only as a whole frame, so it waits for room for the
  // longest one. The room is registered to keep the crossing's pointer
  // decode off the write path.
  logic response_room;

  assign response_ready  = state == STATE_RESPOND && !crossing_reset && !cancelled
                        && (index != '0 || response_room);
  assign response_write  = response_ready;
  assign response_data   = index == '0 ? response_header : word[index[1:0] - 2'd1];
  assign response_last   = index == response_words - 3'd1;
  assign response_commit = response_ready && response_last;

  lpm_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (state != STATE_IDLE || request_pop || cfg_valid != '0 || bist_start || core_reset),
    .test_enable (scan_en),
    .gated_clk   (control_clk)
  );

  lpm_clock_gate u_header_gate (
    .clk         (clk),
    .enable      ((request_pop && state == STATE_IDLE) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always_ff @(posedge header_clk) begin
    header <= request_data;
  end

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      response_room <= 1'b0;
    end else begin
      response_room <= response_space >= 5'd5;
    end
  end

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      state          <= STATE_IDLE;
      index          <= '0;
      response_words <= '0;
      cancelled      <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          index     <= '0;
          cancelled <= 1'b0;
          if (request_pop && request_words(request_data[31:28], request_data[16:14]) == '0) begin
            state <= STATE_EXECUTE;
          end else if (request_pop) begin
            state <= STATE_LOAD;
          end
        end
        STATE_LOAD: begin
          if (crossing_reset) begin
            state <= STATE_IDLE;
          end else if (request_pop) begin
            index <= index + 3'd1;
            if (index == request_words(opcode, header[16:14]) - 3'd1) begin
              state <= STATE_EXECUTE;
            end
          end
        end
        STATE_EXECUTE: begin
          index <= '0;
          if (execute_read) begin
            response_words <= 3'd2;
            state          <= STATE_RESPOND;
          end else if (execute_fence) begin
            state <= STATE_FENCE_WAIT;
          end else if (execute_table) begin
            state <= STATE_SEND;
          end else begin
            state <= STATE_IDLE;
          end
        end
        STATE_SEND: begin
          index <= index + 3'd1;
          if (send_last) begin
            index <= '0;
            state <= STATE_WAIT_SLICE;
          end
        end
        STATE_WAIT_SLICE: begin
          if (opcode == OP_TABLE_WRITE) begin
            if (slice_done) begin
              state <= STATE_IDLE;
            end
          end else if (slice_word_valid) begin
            index <= index + 3'd1;
            if (read_last) begin
              index          <= '0;
              response_words <= access_words + 3'd1;
              state          <= STATE_RESPOND;
            end
          end
        end
        STATE_FENCE_WAIT: begin
          if (crossing_reset || cancelled) begin
            state <= STATE_IDLE;
          end else if (!fence_pending) begin
            response_words <= 3'd1;
            state          <= STATE_RESPOND;
          end
        end
        STATE_RESPOND: begin
          if (crossing_reset || cancelled) begin
            state <= STATE_IDLE;
          end else if (response_ready) begin
            index <= index + 3'd1;
            if (response_last) begin
              state <= STATE_IDLE;
            end
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase

      // A ring reset during an access drops its response, since the ring side
      // has already forgotten the request.
      if (state != STATE_IDLE && crossing_reset) begin
        cancelled <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Data words
  // ==========================================================================

  for (genvar i = 0; i < 4; i++) begin : g_word
    logic        word_clk;
    logic [31:0] value;

    assign word_load[i] = (state == STATE_LOAD && request_pop && index == 3'(i))
                       || (state == STATE_WAIT_SLICE && slice_word_valid && opcode == OP_TABLE_READ && index == 3'(i))
                       || (i == 0 && execute_read);

    lpm_clock_gate u_word_gate (
      .clk         (clk),
      .enable      (word_load[i] || core_reset),
      .test_enable (scan_en),
      .gated_clk   (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (state == STATE_LOAD) begin
        value <= request_data;
      end else if (state == STATE_WAIT_SLICE) begin
        value <= slice_word;
      end else begin
        value <= read_value;
      end
    end

    assign word[i] = value;
  end

  // ==========================================================================
  // Configuration bus
  // ==========================================================================

  logic cfg_data_clk;

  assign cfg_valid_next = bist_start ? {SLICES{1'b1}} : state == STATE_SEND ? target : '0;
  assign cfg_load       = bist_start || state == STATE_SEND;

  lpm_clock_gate u_cfg_data_gate (
    .clk         (clk),
    .enable      (cfg_load || core_reset),
    .test_enable (scan_en),
    .gated_clk   (cfg_data_clk)
  );

  always_ff @(posedge control_clk) begin
    if (core_reset) begin
      cfg_valid <= '0;
    end else begin
      cfg_valid <= cfg_valid_next;
    end
  end

  always_ff @(posedge cfg_data_clk) begin
    if (core_reset) begin
      cfg_data <= '0;
    end else if (bist_start) begin
      cfg_data <= {OP_BIST_START, 28'd0};
    end else if (index == '0) begin
      cfg_data <= header;
    end else begin
      cfg_data <= word[index[1:0] - 2'd1];
    end
  end

  // ==========================================================================
  // Hash key
  // ==========================================================================

  logic key_clk;
  logic key_write;

  assign key_write = execute_write && register_address == REG_HASH_KEY;

  lpm_clock_gate u_key_gate (
    .clk         (clk),
    .enable      (key_write || core_reset),
    .test_enable (scan_en),
    .gated_clk   (key_clk)
  );

  always_ff @(posedge key_clk) begin
    if (core_reset) begin
      hash_key <= '0;
    end else begin
      hash_key <= word[0];
    end
  end

  // ==========================================================================
  // Error register
  // ==========================================================================

  // Ring events arrive as toggles. Their last seen value follows the toggles
  // without raising errors while the crossing is held, which covers a ring
  // reset clearing them.
  logic       seen_clk;
  logic [1:0] ring_toggles;
  logic [1:0] seen_toggles;
  logic [1:0] ring_events;
  logic [5:0] error_set;
  logic [5:0] error_clear;

  lpm_sync #(.WIDTH(2)) u_toggle_sync (
    .clk (clk),
    .d   ({overrun_toggle, bad_frame_toggle}),
    .q   (ring_toggles)
  );

  assign ring_events = (ring_toggles ^ seen_toggles) & {2{!crossing_reset}};

  lpm_clock_gate u_seen_gate (
    .clk         (clk),
    .enable      (ring_toggles != seen_toggles || core_reset),
    .test_enable (scan_en),
    .gated_clk   (seen_clk)
  );

  always_ff @(posedge seen_clk) begin
    seen_toggles <= ring_toggles;
  end

  assign error_set[ERR_TCAM_MISSING] = tcam_missing_event;
  assign error_set[ERR_TCAM_EXTRA]   = tcam_extra_event;
  assign error_set[ERR_BAD_FRAME]    = ring_events[0];
  assign error_set[ERR_BIST_ACCESS]  = discard;
  assign error_set[ERR_RING_OVERRUN] = ring_events[1];
  assign error_set[ERR_DEPTH]        = depth_event;

  assign error_clear = execute_write && register_address == REG_ERROR ? word[0][5:0] : '0;

  // The error sources stand across the spine, so the error register runs on
  // the free-running clock.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | error_set;
    end
  end

endmodule
