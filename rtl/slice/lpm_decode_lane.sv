// ============================================================================
// lpm_decode_lane.sv : trie node decode beside one node bank
// ============================================================================

module lpm_decode_lane #(
  parameter int CONTEXTS = 16
) (
  input  logic                clk,
  input  logic                scan_en,
  input  logic                reset,

  // Grant cycle
  input  logic [CONTEXTS-1:0] grant,
  input  logic                grant_valid,
  input  logic [2:0]          grant_bits,
  input  logic                grant_last,

  // Read cycle
  input  logic [31:0]         read_data,
  output logic [CONTEXTS-1:0] select,
  output logic [7:0]          child_base,
  output logic [2:0]          child_rank,
  output logic [7:0]          leaf,
  output logic                internal_match,
  output logic                descend,
  output logic                depth_error
);

  // ==========================================================================
  // Grant staging
  // ==========================================================================

  logic       lane_clk;
  logic [2:0] bits;
  logic       last;

  lpm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (reset | grant_valid | (|select)),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (reset)
      select <= '0;
    else
      select <= grant;
  end

  // Only bank 1 sees the last level, so last is constant in the others
  always_ff @(posedge lane_clk) begin
    bits <= grant_bits;
    last <= grant_last;
  end

  // ==========================================================================
  // Node decode
  // ==========================================================================
  // Every select term comes from the staged key bits, so it is settled long
  // before the bank's read data, which starts the critical path.

  logic [6:0] internal_bitmap;
  logic [7:0] external_bitmap;
  logic [7:0] leaf_base;
  logic       split;

  assign internal_bitmap = read_data[31:25];
  assign external_bitmap = read_data[24:17];
  assign child_base      = read_data[16:9];
  assign leaf_base       = read_data[8:1];
  assign split           = read_data[0];

  // Key bit masks
  logic [7:0] bit_select;
  logic [6:0] below;
  logic [6:0] internal_mask;

  always_comb begin
    for (int k = 0; k < 8; k++)
      bit_select[k] = (bits == 3'(k));
    for (int k = 0; k < 7; k++)
      below[k] = (3'(k) < bits);
    internal_mask    = '0;
    internal_mask[0] = 1'b1;
    internal_mask[1] = !bits[2];
    internal_mask[2] = bits[2];
    for (int k = 0; k < 4; k++)
      internal_mask[3 + k] = !last & (bits[2:1] == 2'(k));
  end

  // Internal prefix and child presence
  assign internal_match = |(internal_bitmap & internal_mask);

  logic external_hit;

  assign external_hit = |(external_bitmap & bit_select);
  assign descend      = external_hit & !last;
  assign depth_error  = external_hit & last;

  // Child rank
  // The child's address is child base plus the set external bits below the
  // key bits. Only the count is made here, as a tree of full adders, and the
  // add waits for the grant cycle, because the count and an 8-bit add do not
  // both fit behind the bank's read data.
  logic [6:0] counted;
  logic [1:0] count_low;
  logic [1:0] count_high;
  logic [1:0] count_sum;
  logic [2:0] rank;

  assign counted    = external_bitmap[6:0] & below;
  assign count_low  = 2'(counted[0]) + 2'(counted[1]) + 2'(counted[2]);
  assign count_high = 2'(counted[3]) + 2'(counted[4]) + 2'(counted[5]);
  assign count_sum  = 2'(count_low[0]) + 2'(count_high[0]) + 2'(counted[6]);

  assign rank[0]   = count_sum[0];
  assign rank[2:1] = 2'(count_low[1]) + 2'(count_high[1]) + 2'(count_sum[1]);

  assign child_rank = rank;

  // Leaf bucket of this node
  assign leaf = leaf_base + {7'b0, split & bits[2]};

endmodule
