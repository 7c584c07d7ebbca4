// ============================================================================
// reset_check.sv : four-state reset testbench on the final netlists
// ============================================================================

`timescale 1ns/1ps

module reset_check;

  // Both resets of the block are held for 200 ns. The slice gets the 16
  // cycles of the top's reset stretch, the shortest reset it can see.
`ifdef BLOCK
  localparam string LEVEL       = "block";
  localparam int    SLICES      = 8;
  localparam int    CONTROLS    = 3 + SLICES * 11;
  localparam int    RESET_EDGES = 225;
  localparam int    RING_EDGES  = 20;
`else
  localparam string LEVEL       = "slice";
  localparam int    CONTROLS    = 11;
  localparam int    RESET_EDGES = 16;
`endif
  localparam int SETTLE = 20;
  localparam int WINDOW = 200;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  // Both start unknown and fall at 1 ns, so that every flop model has seen a
  // defined level before its first rising edge. The core clock runs at
  // 889 ps and the ring clock at 10 ns with its edges offset by 2.7 ns.

  logic clk      = 1'bx;
  logic ring_clk = 1'bx;

  initial begin
    #1 clk = 1'b0;
    forever begin
      #0.444 clk = 1'b1;
      #0.445 clk = 1'b0;
    end
  end

`ifdef BLOCK
  initial begin
    #1 ring_clk = 1'b0;
    #2.7;
    forever #5 ring_clk = ~ring_clk;
  end
`endif

  // ==========================================================================
  // Design
  // ==========================================================================

  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;

  wire [CONTROLS-1:0] control;
  string              control_name [CONTROLS];

`ifdef BLOCK
  wire        lk_ready, rs_valid, tc_key_valid, rg_out_valid;
  wire [39:0] rs_data;
  wire [47:0] tc_key;
  wire [31:0] rg_out_data;
  wire [95:0] scan_out;

  pangolin_lpm dut (
    .clk             (clk),
    .ring_clk        (ring_clk),
    .rst_n           (rst_n),
    .ring_rst_n      (ring_rst_n),
    .scan_en         (1'b0),
    .scan_in         (96'd0),
    .scan_out        (scan_out),
    .lk_valid        (1'b0),
    .lk_data         (64'd0),
    .lk_ready        (lk_ready),
    .rs_valid        (rs_valid),
    .rs_data         (rs_data),
    .rs_credit       (1'b0),
    .tc_key_valid    (tc_key_valid),
    .tc_key          (tc_key),
    .tc_result_valid (1'b0),
    .tc_result       (28'd0),
    .rg_in_valid     (1'b0),
    .rg_in_data      (32'd0),
    .rg_out_valid    (rg_out_valid),
    .rg_out_data     (rg_out_data)
  );

  // Core-domain outputs of the top and of every slice instance
  `define SLICE_CONTROL(s) {dut.u_slice_``s``.disp_credit, dut.u_slice_``s``.res_valid, \
                            dut.u_slice_``s``.cfg_done, dut.u_slice_``s``.rsp_valid,     \
                            dut.u_slice_``s``.bist_done, dut.u_slice_``s``.bist_fail}
  assign control = {`SLICE_CONTROL(7), `SLICE_CONTROL(6), `SLICE_CONTROL(5), `SLICE_CONTROL(4),
                    `SLICE_CONTROL(3), `SLICE_CONTROL(2), `SLICE_CONTROL(1), `SLICE_CONTROL(0),
                    lk_ready, rs_valid, tc_key_valid};

  initial begin
    control_name[2] = "lk_ready";
    control_name[1] = "rs_valid";
    control_name[0] = "tc_key_valid";
    for (int slice = 0; slice < SLICES; slice++) begin
      control_name[3 + slice * 11 + 10] = $sformatf("u_slice_%0d.disp_credit", slice);
      control_name[3 + slice * 11 + 9]  = $sformatf("u_slice_%0d.res_valid", slice);
      control_name[3 + slice * 11 + 8]  = $sformatf("u_slice_%0d.cfg_done", slice);
      control_name[3 + slice * 11 + 7]  = $sformatf("u_slice_%0d.rsp_valid", slice);
      control_name[3 + slice * 11 + 6]  = $sformatf("u_slice_%0d.bist_done", slice);
      for (int bit_index = 0; bit_index < 6; bit_index++)
        control_name[3 + slice * 11 + bit_index] = $sformatf("u_slice_%0d.bist_fail[%0d]", slice, bit_index);
    end
  end
`else
  wire        disp_credit, res_valid, cfg_done, rsp_valid, bist_done;
  wire [34:0] res_data;
  wire [31:0] rsp_data;
  wire [5:0]  bist_fail;
  wire [9:0]  scan_out;

  lpm_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .scan_in     (10'd0),
    .scan_out    (scan_out),
    .disp_valid  (1'b0),
    .disp_data   (52'd0),
    .disp_credit (disp_credit),
    .res_valid   (res_valid),
    .res_data    (res_data),
    .res_credit  (1'b0),
    .cfg_valid   (1'b0),
    .cfg_data    (32'd0),
    .cfg_done    (cfg_done),
    .rsp_valid   (rsp_valid),
    .rsp_data    (rsp_data),
    .bist_done   (bist_done),
    .bist_fail   (bist_fail)
  );

  assign control = {disp_credit, res_valid, cfg_done, rsp_valid, bist_done, bist_fail};

  initial begin
    control_name[10] = "disp_credit";
    control_name[9]  = "res_valid";
    control_name[8]  = "cfg_done";
    control_name[7]  = "rsp_valid";
    control_name[6]  = "bist_done";
    for (int bit_index = 0; bit_index < 6; bit_index++)
      control_name[bit_index] = $sformatf("bist_fail[%0d]", bit_index);
  end
`endif

  // ==========================================================================
  // Reset
  // ==========================================================================
  // Both resets are low from time zero, while every flop and SRAM output is
  // still unknown. The slice's own rst_n comes from a register in the spine,
  // so it changes only between edges.

  int core_edge = 0;
  int ring_edge = 0;
  int release_edge = -1;
  int ring_release_edge = -1;

  always @(posedge clk)      core_edge <= core_edge + 1;
  always @(posedge ring_clk) ring_edge <= ring_edge + 1;

  initial begin
    wait (core_edge == RESET_EDGES);
    @(negedge clk);
    rst_n = 1'b1;
  end

`ifdef BLOCK
  initial begin
    wait (ring_edge == RING_EDGES);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  end
`else
  initial ring_rst_n = 1'b1;
`endif

  // Edge h, the first at which rst_n is sampled high
  always @(posedge clk)
    if (rst_n === 1'b1 && release_edge < 0) release_edge <= core_edge + 1;
  always @(posedge ring_clk)
    if (ring_rst_n === 1'b1 && ring_release_edge < 0) ring_release_edge <= ring_edge + 1;

  // ==========================================================================
  // Checks
  // ==========================================================================
  // Every sample is the value present before a rising edge of the output's
  // clock. The window opens SETTLE core edges after edge h and lasts WINDOW
  // core edges. The last edge at which each bit was unknown is kept over the
  // whole run.

  bit   in_window = 1'b0;
  int   window_start = -1;
  int   last_unknown [CONTROLS];
  int   unknown_samples, ring_unknown_samples, ring_samples, reported;

  initial begin
    for (int index = 0; index < CONTROLS; index++) last_unknown[index] = -1;
    unknown_samples      = 0;
    ring_unknown_samples = 0;
    ring_samples         = 0;
    reported             = 0;
  end

  always @(posedge clk) begin
    for (int index = 0; index < CONTROLS; index++) begin
      if ($isunknown(control[index])) begin
        last_unknown[index] = core_edge + 1;
        if (in_window) begin
          unknown_samples++;
          if (reported < 20) begin
            $display("reset-sim: FAIL %s %s is %b at core edge h+%0d (%0.3f ns)",
                     LEVEL, control_name[index], control[index], core_edge + 1 - release_edge, $realtime);
            reported++;
          end
        end
      end
    end
  end

`ifdef BLOCK
  int ready_edge = -1;
  always @(posedge clk)
    if (release_edge > 0 && ready_edge < 0 && lk_ready === 1'b1) ready_edge = core_edge + 1;

  int ring_last_unknown = -1;
  always @(posedge ring_clk) begin
    if ($isunknown(rg_out_valid)) ring_last_unknown = ring_edge + 1;
    if (in_window) begin
      ring_samples++;
      if ($isunknown(rg_out_valid)) begin
        ring_unknown_samples++;
        if (reported < 20) begin
          $display("reset-sim: FAIL %s rg_out_valid is %b at ring edge %0d (%0.3f ns)",
                   LEVEL, rg_out_valid, ring_edge + 1, $realtime);
          reported++;
        end
      end
    end
  end
`endif

  // Flops that synthesis named with a synchronous reset are listed when
  // still unknown at the window end. The list is for diagnosis only, because
  // synthesis also gives that name to flops whose constant load comes from
  // a functional condition rather than the reset.
  int flops_checked = 0;
  int unknown_flops = 0;

  task report_flop(input string name);
    unknown_flops++;
    if (unknown_flops <= 20) $display("reset-sim: NOTE %s flop %s is unknown at the window end", LEVEL, name);
  endtask

  `include "reset_flops.svh"

  // ==========================================================================
  // Sequence and verdict
  // ==========================================================================

  string trace_file;
  int    latest;

  initial begin
    if ($value$plusargs("vcd=%s", trace_file)) begin
      $dumpfile(trace_file);
      $dumpvars(1, reset_check);
      $dumpvars(1, dut);
`ifdef BLOCK
      $dumpvars(1, dut.u_slice_0, dut.u_slice_1, dut.u_slice_2, dut.u_slice_3,
                   dut.u_slice_4, dut.u_slice_5, dut.u_slice_6, dut.u_slice_7);
`endif
    end

    wait (release_edge > 0);
    window_start = release_edge + SETTLE;
    wait (core_edge == window_start - 1);
    @(negedge clk);
    in_window = 1'b1;
    wait (core_edge == window_start + WINDOW - 1);
    @(negedge clk);
    in_window = 1'b0;
    check_reset_flops();

    // Figures, with core edges counted from F and ring edges from the first
    // at which ring_rst_n is sampled low, as in the interface document
    latest = 0;
    for (int index = 0; index < CONTROLS; index++)
      if (last_unknown[index] > latest) latest = last_unknown[index];
    $display("reset-sim: %s, rst_n low for %0d core edges, h = F+%0d, window h+%0d to h+%0d",
             LEVEL, release_edge - 1, release_edge - 1, SETTLE, SETTLE + WINDOW - 1);
    $display("reset-sim: %s, %0d control bits, last unknown at core edge F+%0d, %0d unknown samples in %0d core edges",
             LEVEL, CONTROLS, latest - 1, unknown_samples, WINDOW);
`ifdef BLOCK
    latest = 0;
    for (int index = 0; index < 3; index++)
      if (last_unknown[index] > latest) latest = last_unknown[index];
    $display("reset-sim: %s, top ports lk_ready, rs_valid and tc_key_valid last unknown at core edge F+%0d", LEVEL, latest - 1);
    if (ready_edge > 0) $display("reset-sim: %s, lk_ready first sampled high at core edge h+%0d", LEVEL, ready_edge - release_edge);
    else                $display("reset-sim: %s, lk_ready never sampled high", LEVEL);
    $display("reset-sim: %s, ring_rst_n low for %0d ring edges, rg_out_valid last unknown at ring edge %0d, %0d of %0d window samples unknown",
             LEVEL, ring_release_edge - 1, ring_last_unknown - 1, ring_unknown_samples, ring_samples);
    $display("reset-sim: %s, data outputs with unknown bits at the window end: rs_data %0d of 40, tc_key %0d of 48, rg_out_data %0d of 32",
             LEVEL, count_unknown(rs_data), count_unknown(tc_key), count_unknown(rg_out_data));
`else
    $display("reset-sim: %s, data outputs with unknown bits at the window end: res_data %0d of 35, rsp_data %0d of 32",
             LEVEL, count_unknown(res_data), count_unknown(rsp_data));
`endif

    $display("reset-sim: %s, %0d flops named with a reset, %0d unknown at the window end (not part of the verdict)",
             LEVEL, flops_checked, unknown_flops);
`ifdef BLOCK
    if (ring_samples == 0) $display("reset-sim: FAIL %s no ring edge in the window", LEVEL);
`endif
    if (unknown_samples + ring_unknown_samples != 0 || flops_checked == 0 || ring_samples == 0 && LEVEL == "block")
      $display("reset-sim: FAIL %s", LEVEL);
    else
      $display("reset-sim: PASS %s", LEVEL);
    $finish;
  end

  function int count_unknown(input logic [63:0] value);
    count_unknown = 0;
    for (int index = 0; index < 64; index++)
      if ($isunknown(value[index])) count_unknown++;
  endfunction

endmodule
