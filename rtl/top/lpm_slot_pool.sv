// ============================================================================
// lpm_slot_pool.sv : lookup slot allocation and fence tracking
// ============================================================================

module lpm_slot_pool
  import lpm_pkg::*;
(
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 core_reset_request,

  input  logic                 allocate,
  input  logic                 lk_ready,
  input  logic                 release_valid,
  input  logic [SLOT_BITS-1:0] release_slot,
  input  logic                 fence_snapshot,

  output logic [SLOT_BITS-1:0] candidate,
  output logic                 room,
  output logic                 idle,
  output logic                 fence_pending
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

  // Checks wait for the first full reset
  logic checking;

  lpm_check_enable u_check_enable (
    .clk      (clk),
    .reset    (core_reset),
    .checking (checking)
  );

  // Slots form two halves of 64 (slot[6] is the half), and allocations take
  // the halves in turn. A half is therefore used at most every other cycle,
  // which gives its search a cycle of its own: the slot found in one cycle is
  // cleared from the free bits in the next, while no search runs.
  localparam int HALF       = SLOTS / 2;
  localparam int GROUP_BITS = 8;
  localparam int GROUPS     = HALF / GROUP_BITS;

  logic             turn;
  logic [1:0]       consume;
  logic [5:0]       index [2];
  logic [6:0]       allocated [2];
  logic [SLOTS-1:0] release_onehot;
  logic [SLOTS-1:0] held;

  assign consume[0] = allocate && !turn;
  assign consume[1] = allocate && turn;
  assign candidate  = {turn, turn ? index[1] : index[0]};

  // ==========================================================================
  // Release register
  // ==========================================================================

  // The release comes from the far end of the spine, so it is registered
  // here first and the slot is freed a cycle after its result leaves. The
  // register runs on the free-running clock to keep the long wire off a gate
  // enable.
  logic                 freed_valid;
  logic [SLOT_BITS-1:0] freed_slot;

  always_ff @(posedge clk) begin
    freed_valid <= release_valid && !core_reset;
    freed_slot  <= release_slot;
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_release
    assign release_onehot[i] = freed_valid && freed_slot == SLOT_BITS'(i);
  end

  // ==========================================================================
  // Halves
  // ==========================================================================

  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [HALF-1:0]       available;
    logic [HALF-1:0]       clear;
    logic [HALF-1:0]       release_half;
    logic                  search;
    logic                  fresh;
    logic                  free_clk;
    logic                  candidate_clk;
    logic                  count_clk;
    logic                  release_here;
    logic [GROUPS-1:0]     group_any;
    logic [GROUPS-1:0]     group_first;
    logic [2:0]            group_index;
    logic [2:0]            bit_index;
    logic [2:0]            group_bit_index [GROUPS];
    logic                  found_any;
    logic                  valid;
    logic [5:0]            slot_index;
    logic [6:0]            count;

    assign index[h]       = slot_index;
    assign allocated[h]   = count;

    assign search       = !valid;
    assign release_half = release_onehot[HALF*h +: HALF];
    assign release_here = freed_valid && freed_slot[6] == 1'(h);

    // Lowest free slot, in groups of eight
    for (genvar g = 0; g < GROUPS; g++) begin : g_group
      logic [GROUP_BITS-1:0] bits;
      logic [GROUP_BITS-1:0] bits_first;

      assign bits         = available[GROUP_BITS*g +: GROUP_BITS];
      assign group_any[g] = |bits;

      if (g == 0) begin : g_lowest
        assign group_first[g] = group_any[g];
      end else begin : g_upper
        assign group_first[g] = group_any[g] && !(|group_any[g-1:0]);
      end

      for (genvar i = 0; i < GROUP_BITS; i++) begin : g_bit
        if (i == 0) begin : g_lowest
          assign bits_first[i] = bits[i];
        end else begin : g_upper
          assign bits_first[i] = bits[i] && !(|bits[i-1:0]);
        end
      end

      for (genvar b = 0; b < 3; b++) begin : g_encode
        logic [GROUP_BITS-1:0] selected;
        for (genvar i = 0; i < GROUP_BITS; i++) begin : g_select
          assign selected[i] = ((i >> b) & 1) == 1 ? bits_first[i] : 1'b0;
        end
        assign group_bit_index[g][b] = |selected;
      end
    end

    for (genvar b = 0; b < 3; b++) begin : g_group_index
      logic [GROUPS-1:0] selected;
      logic [GROUPS-1:0] column;
      for (genvar g = 0; g < GROUPS; g++) begin : g_select
        assign selected[g] = ((g >> b) & 1) == 1 ? group_first[g] : 1'b0;
        assign column[g]   = group_first[g] && group_bit_index[g][b];
      end
      assign group_index[b] = |selected;
      assign bit_index[b]   = |column;
    end

    assign found_any = |group_any;

    // The candidate found last cycle leaves the free bits now
    for (genvar i = 0; i < HALF; i++) begin : g_clear
      assign clear[i] = fresh && slot_index == 6'(i);
    end

    lpm_clock_gate u_free_gate (
      .clk         (clk),
      .enable      (fresh || release_here || core_reset),
      .test_enable (scan_en),
      .gated_clk   (free_clk)
    );

    lpm_clock_gate u_candidate_gate (
      .clk         (clk),
      .enable      (search || consume[h] || fresh || core_reset),
      .test_enable (scan_en),
      .gated_clk   (candidate_clk)
    );

    lpm_clock_gate u_count_gate (
      .clk         (clk),
      .enable      (consume[h] || release_here || core_reset),
      .test_enable (scan_en),
      .gated_clk   (count_clk)
    );

    always_ff @(posedge free_clk) begin
      if (core_reset) begin
        available <= '1;
      end else begin
        available <= (available & ~clear) | release_half;
      end
    end

    always_ff @(posedge candidate_clk) begin
      if (core_reset) begin
        valid      <= 1'b0;
        fresh      <= 1'b0;
        slot_index <= '0;
      end else begin
        valid <= search ? found_any : !consume[h];
        fresh <= search && found_any;
        if (search) begin
          slot_index <= {group_index, bit_index};
        end
      end
    end

    always_ff @(posedge count_clk) begin
      if (core_reset) begin
        count <= '0;
      end else begin
        count <= count + 7'(consume[h]) - 7'(release_here);
      end
    end

    // Slots counted by a fence. A candidate is still marked free in the cycle
    // after its search, so there the allocation itself decides.
    for (genvar i = 0; i < HALF; i++) begin : g_held
      assign held[HALF*h + i] = (valid && slot_index == 6'(i)) ? consume[h] : !available[i];
    end

    // Checks
    assert property (@(posedge clk) disable iff (core_reset || !checking) !consume[h] || valid)
      else $error("slot allocated without a free candidate");
  end

  // ==========================================================================
  // Turn and admission
  // ==========================================================================

  // The three allocations that lk_ready must cover: the lookup in the input
  // register, one that may be accepted this cycle, and the one admitted next.
  logic turn_clk;
  logic turn_b;
  logic turn_l;
  logic [7:0] need [2];

  lpm_clock_gate u_turn_gate (
    .clk         (clk),
    .enable      (allocate || core_reset),
    .test_enable (scan_en),
    .gated_clk   (turn_clk)
  );

  always_ff @(posedge turn_clk) begin
    if (core_reset) begin
      turn <= 1'b0;
    end else begin
      turn <= !turn;
    end
  end

  assign turn_b = turn ^ allocate;
  assign turn_l = turn_b ^ lk_ready;

  for (genvar h = 0; h < 2; h++) begin : g_need
    assign need[h] = 8'(allocated[h]) + 8'(allocate && turn == 1'(h)) + 8'(lk_ready && turn_b == 1'(h)) + 8'(turn_l == 1'(h));
  end

  assign room = need[0] <= 8'(HALF) && need[1] <= 8'(HALF);
  assign idle = allocated[0] == '0 && allocated[1] == '0;

  // ==========================================================================
  // Fence
  // ==========================================================================

  // fence_pending is the registered OR of the mask, so that the gate enable
  // and the configuration engine see a register. Both ORs are formed before
  // the select, because fence_snapshot comes from across the spine.
  logic             fence_clk;
  logic [SLOTS-1:0] fence_mask;
  logic             held_left;
  logic             mask_left;

  assign held_left = |(held & ~release_onehot);
  assign mask_left = |(fence_mask & ~release_onehot);

  lpm_clock_gate u_fence_gate (
    .clk         (clk),
    .enable      (fence_snapshot || (freed_valid && fence_pending) || core_reset),
    .test_enable (scan_en),
    .gated_clk   (fence_clk)
  );

  always_ff @(posedge fence_clk) begin
    if (core_reset) begin
      fence_mask    <= '0;
      fence_pending <= 1'b0;
    end else if (fence_snapshot) begin
      fence_mask    <= held & ~release_onehot;
      fence_pending <= held_left;
    end else begin
      fence_mask    <= fence_mask & ~release_onehot;
      fence_pending <= mask_left;
    end
  end

endmodule
