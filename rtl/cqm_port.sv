// Port partition: shaper, relink engine and calendar wheel of one port
module cqm_port
  import cqm_pkg::*;
#(
  parameter int SLOTS = 128
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out,
  input  logic [1:0]   port_id,

  input  logic         nb_in_event_valid,
  input  logic [1:0]   nb_in_event_port,
  input  logic [27:0]  nb_in_event_data,
  input  logic [3:0]   nb_in_event_delay,
  input  logic         nb_in_profile_valid,
  input  logic [1:0]   nb_in_profile_port,
  input  logic [127:0] nb_in_profile_data,
  input  logic         nb_in_tick,
  input  logic [3:0]   nb_in_credit,
  output logic         nb_out_event_valid,
  output logic [1:0]   nb_out_event_port,
  output logic [27:0]  nb_out_event_data,
  output logic [3:0]   nb_out_event_delay,
  output logic         nb_out_profile_valid,
  output logic [1:0]   nb_out_profile_port,
  output logic [127:0] nb_out_profile_data,
  output logic         nb_out_tick,
  output logic [3:0]   nb_out_credit,

  input  logic [3:0]   sb_in_release_valid,
  input  logic [39:0]  sb_in_release_data,
  input  logic [3:0]   sb_in_ready,
  input  logic [3:0]   sb_in_clamp,
  input  logic [3:0]   sb_in_drop,
  output logic [3:0]   sb_out_release_valid,
  output logic [39:0]  sb_out_release_data,
  output logic [3:0]   sb_out_ready,
  output logic [3:0]   sb_out_clamp,
  output logic [3:0]   sb_out_drop
);

  localparam int SLOT_BITS = $clog2(SLOTS);

  // Chains are stitched in the layout
  assign scan_out = '0;

  logic reset_n;

  cqm_reset_sync u_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (reset_n)
  );

  logic                    event_valid;
  logic [27:0]             event_data;
  logic [3:0]              event_delay;
  logic [127:0]            profile_data;
  logic                    tick;
  logic                    credit_pulse;
  logic                    lane_valid;
  logic [9:0]              lane_data;
  logic                    ready;
  logic                    clamp;
  logic                    drop;

  logic [TIME_WIDTH-1:0]   time_next;
  logic [TIME_WIDTH-1:0]   cur_time_next;
  logic [SLOT_BITS-1:0]    cur_next;
  logic                    set_valid;
  logic [SLOT_BITS-1:0]    set_slot;
  logic                    clear_valid;
  logic [SLOT_BITS-1:0]    clear_slot;
  logic [SLOT_BITS-1:0]    probe_slot;
  logic                    probe_set;
  logic [TIME_WIDTH-1:0]   wheel_time;
  logic [SLOT_BITS-1:0]    wheel_slot;
  logic [SLOT_BITS-1:0]    wheel_lag;
  logic                    wheel_advance;
  logic [3:0]              shaper_hold_valid;
  logic [3:0][SLOT_BITS-1:0] shaper_hold_slot;
  logic                    relink_hold_valid;
  logic [SLOT_BITS-1:0]    relink_hold_slot;
  logic                    pop_allowed;
  logic                    pop_start;
  logic [SLOT_BITS-1:0]    pop_slot;

  logic                    insert_soon;
  logic                    insert_valid;
  logic [SLOT_BITS-1:0]    insert_bucket;
  logic [QUEUE_WIDTH-1:0]  insert_queue;
  logic [LAPS_WIDTH-1:0]   insert_laps;

  logic [CREDIT_WIDTH-1:0] credit_count;
  logic                    release_load;
  logic [QUEUE_WIDTH-1:0]  release_load_queue;
  logic                    release_valid;
  logic [QUEUE_WIDTH-1:0]  release_queue;
  logic [1:0]              release_grade;

  cqm_port_bus u_bus (
    .clk                  (clk),
    .rst_n                (reset_n),
    .scan_en              (scan_en),
    .port_id              (port_id),
    .nb_in_event_valid    (nb_in_event_valid),
    .nb_in_event_port     (nb_in_event_port),
    .nb_in_event_data     (nb_in_event_data),
    .nb_in_event_delay     (nb_in_event_delay),
    .nb_in_profile_valid  (nb_in_profile_valid),
    .nb_in_profile_port   (nb_in_profile_port),
    .nb_in_profile_data   (nb_in_profile_data),
    .nb_in_tick           (nb_in_tick),
    .nb_in_credit         (nb_in_credit),
    .nb_out_event_valid   (nb_out_event_valid),
    .nb_out_event_port    (nb_out_event_port),
    .nb_out_event_data    (nb_out_event_data),
    .nb_out_event_delay    (nb_out_event_delay),
    .nb_out_profile_valid (nb_out_profile_valid),
    .nb_out_profile_port  (nb_out_profile_port),
    .nb_out_profile_data  (nb_out_profile_data),
    .nb_out_tick          (nb_out_tick),
    .nb_out_credit        (nb_out_credit),
    .sb_in_release_valid  (sb_in_release_valid),
    .sb_in_release_data   (sb_in_release_data),
    .sb_in_ready          (sb_in_ready),
    .sb_in_clamp          (sb_in_clamp),
    .sb_in_drop           (sb_in_drop),
    .sb_out_release_valid (sb_out_release_valid),
    .sb_out_release_data  (sb_out_release_data),
    .sb_out_ready         (sb_out_ready),
    .sb_out_clamp         (sb_out_clamp),
    .sb_out_drop          (sb_out_drop),
    .event_valid          (event_valid),
    .event_data           (event_data),
    .event_delay           (event_delay),
    .profile_data         (profile_data),
    .tick                 (tick),
    .credit_pulse         (credit_pulse),
    .lane_valid           (lane_valid),
    .lane_data            (lane_data),
    .lane_ready           (ready),
    .lane_clamp           (clamp),
    .lane_drop            (drop)
  );

  cqm_shaper #(.SLOTS(SLOTS)) u_shaper (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .event_delay    (event_delay),
    .profile_data  (profile_data),
    .tick          (tick),
    .time_next     (time_next),
    .cur_time_next (cur_time_next),
    .cur_next      (cur_next),
    .wheel_time    (wheel_time),
    .wheel_slot    (wheel_slot),
    .wheel_lag     (wheel_lag),
    .wheel_advance (wheel_advance),
    .release_valid (release_valid),
    .release_queue (release_queue),
    .release_grade (release_grade),
    .insert_soon   (insert_soon),
    .insert_valid  (insert_valid),
    .insert_bucket (insert_bucket),
    .insert_queue  (insert_queue),
    .insert_laps   (insert_laps),
    .hold_valid    (shaper_hold_valid),
    .hold_slot     (shaper_hold_slot),
    .ready         (ready),
    .clamp         (clamp),
    .drop          (drop)
  );

  cqm_bitmap #(.SLOTS(SLOTS), .HOLDS(5)) u_bitmap (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .tick          (tick),
    .state_clear   (!ready),
    .time_next     (time_next),
    .cur_time_next (cur_time_next),
    .cur_next      (cur_next),
    .wheel_time    (wheel_time),
    .wheel_slot    (wheel_slot),
    .wheel_lag     (wheel_lag),
    .wheel_advance (wheel_advance),
    .drain_slot    (),
    .set_valid     (set_valid),
    .set_slot      (set_slot),
    .clear_valid   (clear_valid),
    .clear_slot    (clear_slot),
    .probe_slot    (probe_slot),
    .probe_set     (probe_set),
    .hold_valid    ({relink_hold_valid, shaper_hold_valid}),
    .hold_slot     ({relink_hold_slot, shaper_hold_slot}),
    .pop_allowed   (pop_allowed),
    .pop_start     (pop_start),
    .pop_slot      (pop_slot)
  );

  cqm_relink #(.SLOTS(SLOTS)) u_relink (
    .clk           (clk),
    .rst_n         (reset_n),
    .scan_en       (scan_en),
    .event_valid   (insert_valid),
    .event_bucket  (insert_bucket),
    .event_queue   (insert_queue),
    .event_laps    (insert_laps),
    .event_soon    (insert_soon),
    .set_valid     (set_valid),
    .set_slot      (set_slot),
    .clear_valid   (clear_valid),
    .clear_slot    (clear_slot),
    .probe_slot    (probe_slot),
    .probe_set     (probe_set),
    .hold_valid    (relink_hold_valid),
    .hold_slot     (relink_hold_slot),
    .pop_start     (pop_start),
    .pop_slot      (pop_slot),
    .pop_allowed   (pop_allowed),
    .credit_count  (credit_count),
    .release_load  (release_load),
    .release_queue (release_load_queue)
  );

  cqm_release u_release (
    .clk                (clk),
    .rst_n              (reset_n),
    .scan_en            (scan_en),
    .credit_pulse       (credit_pulse),
    .release_load       (release_load),
    .release_load_queue (release_load_queue),
    .release_grade      (release_grade),
    .credit_count       (credit_count),
    .release_valid      (release_valid),
    .release_queue      (release_queue),
    .lane_valid         (lane_valid),
    .lane_data          (lane_data)
  );

endmodule
