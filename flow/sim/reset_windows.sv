// ============================================================================
// reset_windows.sv : ring discard windows of the reset controller
// ============================================================================
`timescale 1ps/1ps

module reset_windows;

  // Case and phase
  // case 0: rst_n for one clk cycle, case 1: rst_n for 1 us, case 2:
  // ring_rst_n for one ring cycle, case 3: both resets, released GAP ps
  // apart, rst_n first when ORDER is 0. A response of five words (four
  // more ring cycles) starts START ring edges after the reset when the
  // ring half is not yet held.
  integer test_case;
  integer phase;
  integer start;
  integer gap;
  integer order;

  logic clk        = 1'b0;
  logic ring_clk   = 1'b0;
  logic rst_n      = 1'b0;
  logic ring_rst_n = 1'b0;
  logic active     = 1'b0;

  logic core_reset;
  logic core_reset_request;
  logic core_crossing_reset;
  logic core_crossing_clear;
  logic ring_reset;
  logic ring_crossing_reset;
  logic ring_crossing_request;
  logic ring_crossing_clear;

  lpm_reset_ctrl dut (
    .clk                   (clk),
    .ring_clk              (ring_clk),
    .rst_n                 (rst_n),
    .ring_rst_n            (ring_rst_n),
    .ring_response_active  (active),
    .core_reset            (core_reset),
    .core_reset_request    (core_reset_request),
    .core_crossing_reset   (core_crossing_reset),
    .core_crossing_clear   (core_crossing_clear),
    .ring_reset            (ring_reset),
    .ring_crossing_reset   (ring_crossing_reset),
    .ring_crossing_request (ring_crossing_request),
    .ring_crossing_clear   (ring_crossing_clear)
  );

  always #444.5 clk = !clk;

  initial begin
    if (!$value$plusargs("phase=%d", phase)) phase = 0;
    #(phase);
    forever #5000 ring_clk = !ring_clk;
  end

  // Ring edges from the later release to the last one at which the ring
  // node still saw the crossing blocked, plus one
  task automatic measure();
    integer edges;
    integer last;
    edges = 0;
    last  = 0;
    repeat (80) begin
      @(posedge ring_clk);
      edges++;
      if (ring_crossing_reset || ring_crossing_request) last = edges;
    end
    if (last == 80) begin
      $display("reset_windows: FAIL case %0d phase %0d start %0d gap %0d order %0d: crossing still blocked after 80 ring cycles",
               test_case, phase, start, gap, order);
    end else begin
      $display("reset_windows: window %0d", last + 1);
    end
  endtask

  initial begin
    if (!$value$plusargs("case=%d", test_case)) test_case = 0;
    if (!$value$plusargs("start=%d", start)) start = 0;
    if (!$value$plusargs("gap=%d", gap)) gap = 0;
    if (!$value$plusargs("order=%d", order)) order = 0;

    // Power-up
    #200000;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    #500000;

    case (test_case)
      0, 1: begin
        @(posedge clk);
        #100 rst_n = 1'b0;
        fork
          begin
            repeat (start + 1) @(posedge ring_clk);
            #1 active = !ring_crossing_reset;
            if (active) begin
              repeat (4) @(posedge ring_clk);
              #1 active = 1'b0;
            end
          end
        join_none
        if (test_case == 1) #1000000;
        @(posedge clk);
        #100 rst_n = 1'b1;
      end
      2: begin
        @(posedge ring_clk);
        #100 ring_rst_n = 1'b0;
        @(posedge ring_clk);
        #100 ring_rst_n = 1'b1;
      end
      default: begin
        @(posedge ring_clk);
        #100;
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        #200000;
        if (order == 0) begin
          rst_n = 1'b1;
          #(gap) ring_rst_n = 1'b1;
        end else begin
          ring_rst_n = 1'b1;
          #(gap) rst_n = 1'b1;
        end
      end
    endcase

    measure();
    $finish;
  end

endmodule
