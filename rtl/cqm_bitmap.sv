// Calendar wheel: occupancy bitmap, slot pointers and the next-slot search.
// Every cycle we look for the first slot, circularly from the drain pointer up to the current slot
// (a tick taken in this cycle included), that is occupied or held by an insertion in flight. The
// drain moves there, or to the current slot when nothing is found, and a pop starts when that slot
// is occupied and the relink engine can take it. The current slot follows the slot time while the
// drain lags it by less than LAG_MAX slots, so ticks that arrive meanwhile are owed and caught up
// at one slot per cycle.
module cqm_bitmap
  import cqm_pkg::*;
#(
  parameter int SLOTS = 256,
  parameter int HOLDS = 3,
  localparam int SLOT_BITS = $clog2(SLOTS)
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,
  input  logic                                tick,
  input  logic                                state_clear,
  output logic [TIME_WIDTH-1:0]               time_next,
  output logic [TIME_WIDTH-1:0]               cur_time_next,
  output logic [SLOT_BITS-1:0]                cur_next,
  output logic [TIME_WIDTH-1:0]               wheel_time,
  output logic [SLOT_BITS-1:0]                wheel_slot,
  output logic [SLOT_BITS-1:0]                wheel_lag,
  output logic                                wheel_advance,
  output logic [SLOT_BITS-1:0]                drain_slot,
  input  logic                                set_valid,
  input  logic [SLOT_BITS-1:0]                set_slot,
  input  logic                                clear_valid,
  input  logic [SLOT_BITS-1:0]                clear_slot,
  input  logic [SLOT_BITS-1:0]                probe_slot,
  output logic                                probe_set,
  input  logic [HOLDS-1:0]                    hold_valid,
  input  logic [HOLDS-1:0][SLOT_BITS-1:0]     hold_slot,
  input  logic                                pop_allowed,
  output logic                                pop_start,
  output logic [SLOT_BITS-1:0]                pop_slot
);

  localparam int GROUPS = SLOTS / GROUP_WIDTH;
  localparam int GROUP_BITS = SLOT_BITS - 4;

  function automatic logic [3:0] first_member(logic [GROUP_WIDTH-1:0] members);
    first_member = '0;
    for (int i = GROUP_WIDTH - 1; i >= 0; i--) begin
      if (members[i]) begin
        first_member = 4'(i);
      end
    end
  endfunction

  function automatic logic [GROUP_BITS-1:0] first_group(logic [GROUPS-1:0] groups);
    first_group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) begin
      if (groups[g]) begin
        first_group = GROUP_BITS'(g);
      end
    end
  endfunction

  logic [TIME_WIDTH-1:0] slot_time;
  logic [TIME_WIDTH-1:0] cur_time;
  logic [SLOT_BITS-1:0] cur;
  logic [SLOT_BITS-1:0] drain;
  logic [GROUPS-1:0][GROUP_WIDTH-1:0] occupancy;

  // Slot pointers
  logic [SLOT_BITS:0] lag_raw;
  logic [SLOT_BITS-1:0] lag;
  logic advance;
  logic [SLOT_BITS-1:0] cur_plus;

  assign lag_raw = {1'b0, cur} - {1'b0, drain};
  assign lag = lag_raw[SLOT_BITS] ? SLOT_BITS'(lag_raw + (SLOT_BITS + 1)'(SLOTS)) : lag_raw[SLOT_BITS-1:0];
  assign advance = (slot_time != cur_time || tick) && lag < SLOT_BITS'(LAG_MAX);
  assign cur_plus = (cur == SLOT_BITS'(SLOTS - 1)) ? '0 : cur + 1'b1;
  assign cur_next = advance ? cur_plus : cur;
  assign time_next = slot_time + TIME_WIDTH'(tick);
  assign cur_time_next = cur_time + TIME_WIDTH'(advance);
  assign wheel_time = cur_time;
  assign wheel_slot = cur;
  assign wheel_lag = lag;
  assign wheel_advance = advance;
  assign drain_slot = drain;

  // Candidate slots
  logic [SLOTS-1:0] clear_mask;
  logic [SLOTS-1:0] occupied;
  logic [SLOTS-1:0] held;
  logic [SLOTS-1:0] after_drain;
  logic [SLOTS-1:0] within_end;
  logic wrap;
  logic [SLOTS-1:0] upper;
  logic [SLOTS-1:0] lower;

  assign clear_mask = clear_valid ? SLOTS'(1) << clear_slot : '0;
  assign occupied = occupancy & ~clear_mask;
  assign probe_set = occupied[probe_slot];

  always_comb begin
    held = '0;
    for (int h = 0; h < HOLDS; h++) begin
      if (hold_valid[h]) begin
        held = held | (SLOTS'(1) << hold_slot[h]);
      end
    end
  end

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      after_drain[i] = SLOT_BITS'(i) >= drain;
      within_end[i] = SLOT_BITS'(i) <= cur_next;
    end
  end

  assign wrap = cur_next < drain;
  assign upper = (occupied | held) & after_drain & (within_end | {SLOTS{wrap}});
  assign lower = (occupied | held) & ~after_drain & within_end & {SLOTS{wrap}};

  // Two-level first-slot search
  logic [GROUPS-1:0] upper_groups;
  logic [GROUPS-1:0] lower_groups;
  logic use_upper;
  logic found;
  logic [GROUP_BITS-1:0] group;
  logic [GROUP_WIDTH-1:0] members;
  logic [GROUP_WIDTH-1:0] occupied_members;
  logic [3:0] member;
  logic [SLOT_BITS-1:0] drain_next;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      upper_groups[g] = |upper[g*GROUP_WIDTH +: GROUP_WIDTH];
      lower_groups[g] = |lower[g*GROUP_WIDTH +: GROUP_WIDTH];
    end
  end

  assign use_upper = |upper_groups;
  assign found = use_upper || |lower_groups;
  assign group = first_group(use_upper ? upper_groups : lower_groups);
  assign members = use_upper ? upper[group*GROUP_WIDTH +: GROUP_WIDTH] : lower[group*GROUP_WIDTH +: GROUP_WIDTH];
  assign occupied_members = occupied[group*GROUP_WIDTH +: GROUP_WIDTH];
  assign member = first_member(members);
  assign pop_slot = {group, member};
  assign pop_start = found && occupied_members[member] && pop_allowed;
  assign drain_next = found ? pop_slot : cur_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cur_time <= '0;
      cur <= '0;
      drain <= '0;
    end else begin
      cur_time <= cur_time_next;
      cur <= cur_next;
      drain <= drain_next;
    end
  end

  // The slot time moves only on a tick. Its gate is open during reset, as the groups' are.
  logic slot_clk;

  cqm_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (tick || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_time <= '0;
    end else begin
      slot_time <= time_next;
    end
  end

  // Bitmap groups, each clocked only when one of its bits changes
  logic [SLOTS-1:0] set_mask;

  assign set_mask = set_valid ? SLOTS'(1) << set_slot : '0;

  for (genvar g = 0; g < GROUPS; g++) begin : gen_group
    logic group_load;
    logic group_clk;
    logic [GROUP_WIDTH-1:0] bits;

    // The groups are also clocked and cleared while the state table is cleared after reset. A reset
    // that is already low when simulation starts gives the flops no falling edge, and without
    // clock edges they would keep their start values.
    assign group_load = state_clear || |set_mask[g*GROUP_WIDTH +: GROUP_WIDTH] || |clear_mask[g*GROUP_WIDTH +: GROUP_WIDTH];

    cqm_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (group_load),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    // A set wins over a clear of the same slot, because the insertion found the bucket empty
    always_ff @(posedge group_clk or negedge rst_n) begin
      if (!rst_n) begin
        bits <= '0;
      end else begin
        bits <= state_clear ? '0 : set_mask[g*GROUP_WIDTH +: GROUP_WIDTH] | occupied[g*GROUP_WIDTH +: GROUP_WIDTH];
      end
    end

    assign occupancy[g] = bits;
  end

endmodule
