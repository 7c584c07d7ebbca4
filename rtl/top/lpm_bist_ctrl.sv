// ============================================================================
// lpm_bist_ctrl.sv : BIST sequencing and tag SRAM port sharing
// ============================================================================

module lpm_bist_ctrl
  import lpm_pkg::*;
(
  input  logic                      clk,
  input  logic                      scan_en,
  input  logic                      core_reset_request,

  // Request and drain
  input  logic                      request,
  input  logic                      drained,
  output logic [1:0]                state,
  output logic                      start,

  // Slice controllers
  input  logic [SLICES-1:0]         slice_done,
  input  logic [SLICES-1:0][5:0]    slice_fail,
  output logic [48:0]               fail,

  // Functional use of the tag SRAM
  input  logic                      func_write,
  input  logic [SLOT_BITS-1:0]      func_write_address,
  input  logic [63:0]               func_write_data,
  input  logic                      func_read,
  input  logic [SLOT_BITS-1:0]      func_read_address,

  // Tag SRAM ports
  output logic                      sram_write_enable,
  output logic [SLOT_BITS-1:0]      sram_write_address,
  output logic [63:0]               sram_write_data,
  output logic                      sram_read_enable,
  output logic [SLOT_BITS-1:0]      sram_read_address,
  input  logic [63:0]               sram_read_data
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

  // The slices report a finished march from registers a few cycles after they
  // receive BIST_START, so done is ignored for the first 16 cycles.
  localparam logic [3:0] GUARD_CYCLES = 4'd15;

  logic       march_clk;
  logic       running;
  logic [3:0] guard;
  logic       all_slices_done;
  logic       march_busy;
  logic       march_done;
  logic       march_fail;
  logic       march_read;
  logic       march_write;
  logic [SLOT_BITS-1:0] march_address;
  logic [63:0] march_data;

  // The drain terms come from across the spine, so they are registered here
  // and the march starts a cycle after the block is seen drained. Nothing can
  // enter meanwhile, because lk_ready is already low and table accesses are
  // discarded while draining.
  logic drained_seen;

  assign running = state == BIST_RUNNING;
  assign start   = state == BIST_DRAINING && drained_seen;

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // The sequence runs on the free-running clock, because the request is
  // decoded in the configuration engine, which stands apart from this unit.
  always_ff @(posedge clk) begin
    if (core_reset) begin
      state           <= BIST_IDLE;
      guard           <= '0;
      all_slices_done <= 1'b0;
      drained_seen    <= 1'b0;
    end else begin
      all_slices_done <= &slice_done;
      drained_seen    <= state == BIST_DRAINING && drained;
      case (state)
        BIST_DRAINING: begin
          guard <= '0;
          if (drained_seen) begin
            state <= BIST_RUNNING;
          end
        end
        BIST_RUNNING: begin
          if (guard != GUARD_CYCLES) begin
            guard <= guard + 4'd1;
          end else if (all_slices_done && march_done) begin
            state <= BIST_DONE;
          end
        end
        default: begin
          if (request) begin
            state <= BIST_DRAINING;
          end
        end
      endcase
    end
  end

  // ==========================================================================
  // Tag SRAM march
  // ==========================================================================

  lpm_clock_gate u_march_gate (
    .clk         (clk),
    .enable      (start || march_busy || core_reset),
    .test_enable (scan_en),
    .gated_clk   (march_clk)
  );

  lpm_march_bist #(
    .ADDRESS_BITS (SLOT_BITS),
    .DATA_BITS    (64)
  ) u_tag_march (
    .clk             (march_clk),
    .rst_n           (!core_reset),
    .start           (start),
    .busy            (march_busy),
    .done            (march_done),
    .fail            (march_fail),
    .sram_read       (march_read),
    .sram_write      (march_write),
    .sram_address    (march_address),
    .sram_write_data (march_data),
    .sram_read_data  (sram_read_data)
  );

  assign fail = {march_fail, slice_fail};

  // ==========================================================================
  // Tag SRAM ports
  // ==========================================================================

  assign sram_write_enable  = running ? march_write   : func_write;
  assign sram_write_address = running ? march_address : func_write_address;
  assign sram_write_data    = running ? march_data    : func_write_data;
  assign sram_read_enable   = running ? march_read    : func_read;
  assign sram_read_address  = running ? march_address : func_read_address;

endmodule
