// Draba-CQM top: register block, time base, profile lookup and the four port partitions
module draba_cqm (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pclk,
  input  logic        presetn,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  input  logic [2:0]  pprot,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  input  logic        evt0_valid,
  input  logic [27:0] evt0_data,
  output logic        evt0_ready,
  output logic        rel0_valid,
  output logic [9:0]  rel0_data,
  input  logic        rel0_credit,
  input  logic        evt1_valid,
  input  logic [27:0] evt1_data,
  output logic        evt1_ready,
  output logic        rel1_valid,
  output logic [9:0]  rel1_data,
  input  logic        rel1_credit,
  input  logic        evt2_valid,
  input  logic [27:0] evt2_data,
  output logic        evt2_ready,
  output logic        rel2_valid,
  output logic [9:0]  rel2_data,
  input  logic        rel2_credit,
  input  logic        evt3_valid,
  input  logic [27:0] evt3_data,
  output logic        evt3_ready,
  output logic        rel3_valid,
  output logic [9:0]  rel3_data,
  input  logic        rel3_credit,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  // core reset
  logic core_rst_n;

  cqm_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  // Table reset. The map and profile macros check setup and hold on every
  // input, so each of them comes from flops on this copy of the core reset,
  // which changes only at a clk edge. It releases two edges after the core
  // reset, well before the first APB access can reach the registers.
  logic table_rst_n;

  cqm_reset_sync #(
    .SAMPLED (1'b1)
  ) u_table_reset_sync (
    .clk         (clk),
    .async_rst_n (core_rst_n),
    .sync_rst_n  (table_rst_n)
  );

  // pins by port
  logic [3:0]       event_valid;
  logic [3:0][27:0] event_data;
  logic [3:0]       event_ready;
  logic [3:0]       release_valid;
  logic [3:0][9:0]  release_data;
  logic [3:0]       release_credit;

  assign event_valid = {evt3_valid, evt2_valid, evt1_valid, evt0_valid};
  assign event_data = {evt3_data, evt2_data, evt1_data, evt0_data};
  assign release_credit = {rel3_credit, rel2_credit, rel1_credit, rel0_credit};
  assign {evt3_ready, evt2_ready, evt1_ready, evt0_ready} = event_ready;
  assign {rel3_valid, rel2_valid, rel1_valid, rel0_valid} = release_valid;
  assign {rel3_data, rel2_data, rel1_data, rel0_data} = release_data;

  // APB and registers
  logic         access;
  logic         access_write;
  logic [9:0]   access_address;
  logic [31:0]  access_write_data;
  logic [3:0]   access_strobe;
  logic [31:0]  access_read_data;
  logic         access_error;
  logic         access_done;
  logic [15:0]  slot_period;
  logic [15:0]  slot_time;
  logic         tick;
  logic [3:0]   partition_ready;
  logic [3:0]   event_accepted;
  logic [3:0]   departure_clamped;
  logic [3:0]   event_dropped;
  logic         table_request;
  logic         table_profile;
  logic         table_write;
  logic [7:0]   table_index;
  logic [127:0] table_write_data;
  logic         table_done;
  logic         table_capture_map;
  logic         table_capture_profile;

  cqm_apb u_apb (
    .pclk              (pclk),
    .presetn           (presetn),
    .rst_n             (rst_n),
    .psel              (psel),
    .penable           (penable),
    .pwrite            (pwrite),
    .paddr             (paddr),
    .pwdata            (pwdata),
    .pstrb             (pstrb),
    .prdata            (prdata),
    .pready            (pready),
    .pslverr           (pslverr),
    .clk               (clk),
    .scan_en           (scan_en),
    .access            (access),
    .access_write      (access_write),
    .access_address    (access_address),
    .access_write_data (access_write_data),
    .access_strobe     (access_strobe),
    .access_read_data  (access_read_data),
    .access_error      (access_error),
    .access_done       (access_done)
  );

  logic [31:0]  map_read_data;
  logic [63:0]  profile_low_read_data;
  logic [63:0]  profile_high_read_data;
  logic [127:0] profile_read_data;

  assign profile_read_data = {profile_high_read_data, profile_low_read_data};

  cqm_regs u_regs (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .table_rst_n           (table_rst_n),
    .scan_en               (scan_en),
    .access                (access),
    .access_write          (access_write),
    .access_address        (access_address),
    .access_write_data     (access_write_data),
    .access_strobe         (access_strobe),
    .access_read_data      (access_read_data),
    .access_error          (access_error),
    .access_done           (access_done),
    .slot_period           (slot_period),
    .slot_time             (slot_time),
    .partition_ready       (partition_ready),
    .event_accepted        (event_accepted),
    .release_sent          (release_valid),
    .departure_clamped     (departure_clamped),
    .event_dropped         (event_dropped),
    .table_request         (table_request),
    .table_profile         (table_profile),
    .table_write           (table_write),
    .table_index           (table_index),
    .table_write_data      (table_write_data),
    .table_done            (table_done),
    .table_capture_map     (table_capture_map),
    .table_capture_profile (table_capture_profile),
    .map_read_data         (map_read_data),
    .profile_read_data     (profile_read_data)
  );

  cqm_timebase u_timebase (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slot_period (slot_period),
    .tick        (tick),
    .slot_time   (slot_time)
  );

  // southbound lanes out of u_port0
  logic [3:0]  south_release_valid;
  logic [39:0] south_release_data;
  logic [3:0]  south_ready;
  logic [3:0]  south_clamp;
  logic [3:0]  south_drop;

  // per-port pin logic
  logic [3:0]       head_valid;
  logic [3:0][27:0] head_data;
  logic [3:0][3:0]  head_delay;
  logic [3:0]       issue;
  logic [3:0]       credit;

  for (genvar port = 0; port < 4; port++) begin : g_port
    cqm_ingress u_ingress (
      .clk             (clk),
      .rst_n           (core_rst_n),
      .table_rst_n     (table_rst_n),
      .scan_en         (scan_en),
      .event_valid     (event_valid[port]),
      .event_data      (event_data[port]),
      .event_ready     (event_ready[port]),
      .partition_ready (partition_ready[port]),
      .issue           (issue[port]),
      .head_valid      (head_valid[port]),
      .head_data       (head_data[port]),
      .head_delay       (head_delay[port]),
      .accepted        (event_accepted[port])
    );

    cqm_egress u_egress (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .table_rst_n        (table_rst_n),
      .lane_release_valid (south_release_valid[port]),
      .lane_release_data  (south_release_data[10 * port +: 10]),
      .lane_ready         (south_ready[port]),
      .lane_clamp         (south_clamp[port]),
      .lane_drop          (south_drop[port]),
      .release_valid      (release_valid[port]),
      .release_data       (release_data[port]),
      .release_credit     (release_credit[port]),
      .credit             (credit[port]),
      .partition_ready    (partition_ready[port]),
      .clamped            (departure_clamped[port]),
      .dropped            (event_dropped[port])
    );
  end

  // lookup and northbound station
  logic         map_enable;
  logic         map_write;
  logic [7:0]   map_address;
  logic         profile_enable;
  logic         profile_write;
  logic [7:0]   profile_address;
  logic [3:0]         north_event_valid;
  logic [3:0][1:0]    north_event_port;
  logic [3:0][27:0]   north_event_data;
  logic [3:0][3:0]    north_event_delay;
  logic [3:0]         north_profile_valid;
  logic [3:0][1:0]    north_profile_port;
  logic [3:0][127:0]  north_profile_data;
  logic [3:0]         north_tick;
  logic [3:0][3:0]    north_credit;

  cqm_lookup u_lookup (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .table_rst_n           (table_rst_n),
    .scan_en               (scan_en),
    .head_valid            (head_valid),
    .head_data             (head_data),
    .head_delay             (head_delay),
    .issue                 (issue),
    .tick                  (tick),
    .credit                (credit),
    .table_request         (table_request),
    .table_profile         (table_profile),
    .table_write           (table_write),
    .table_index           (table_index),
    .table_done            (table_done),
    .table_capture_map     (table_capture_map),
    .table_capture_profile (table_capture_profile),
    .map_enable            (map_enable),
    .map_write             (map_write),
    .map_address           (map_address),
    .map_read_data         (map_read_data),
    .profile_enable        (profile_enable),
    .profile_write         (profile_write),
    .profile_address       (profile_address),
    .profile_read_data     (profile_read_data),
    .nb_event_valid        (north_event_valid[0]),
    .nb_event_port         (north_event_port[0]),
    .nb_event_data         (north_event_data[0]),
    .nb_event_delay         (north_event_delay[0]),
    .nb_profile_valid      (north_profile_valid[0]),
    .nb_profile_port       (north_profile_port[0]),
    .nb_profile_data       (north_profile_data[0]),
    .nb_tick               (north_tick[0]),
    .nb_credit             (north_credit[0])
  );

  // profile tables
  cqm_sram_1p_256x32 u_map (
    .clk        (clk),
    .enable     (map_enable),
    .write      (map_write),
    .address    (map_address),
    .write_data (table_write_data[31:0]),
    .read_data  (map_read_data)
  );

  cqm_sram_1p_256x64 u_profile_low (
    .clk        (clk),
    .enable     (profile_enable),
    .write      (profile_write),
    .address    (profile_address),
    .write_data (table_write_data[63:0]),
    .read_data  (profile_low_read_data)
  );

  cqm_sram_1p_256x64 u_profile_high (
    .clk        (clk),
    .enable     (profile_enable),
    .write      (profile_write),
    .address    (profile_address),
    .write_data (table_write_data[127:64]),
    .read_data  (profile_high_read_data)
  );

  // Partitions. The northbound bus enters u_port0 and passes up the column,
  // and the southbound lanes come down it and leave u_port0 into the pin
  // registers.
  logic [3:0]       south_in_release_valid [4];
  logic [39:0]      south_in_release_data [4];
  logic [3:0]       south_in_ready [4];
  logic [3:0]       south_in_clamp [4];
  logic [3:0]       south_in_drop [4];

  assign south_in_release_valid[3] = 4'd0;
  assign south_in_release_data[3] = 40'd0;
  assign south_in_ready[3] = 4'd0;
  assign south_in_clamp[3] = 4'd0;
  assign south_in_drop[3] = 4'd0;

  cqm_port u_port0 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[1:0]),
    .scan_out             (scan_out[1:0]),
    .port_id              (2'd0),
    .nb_in_event_valid    (north_event_valid[0]),
    .nb_out_event_valid   (north_event_valid[1]),
    .nb_in_event_port     (north_event_port[0]),
    .nb_out_event_port    (north_event_port[1]),
    .nb_in_event_data     (north_event_data[0]),
    .nb_out_event_data    (north_event_data[1]),
    .nb_in_event_delay     (north_event_delay[0]),
    .nb_out_event_delay    (north_event_delay[1]),
    .nb_in_profile_valid  (north_profile_valid[0]),
    .nb_out_profile_valid (north_profile_valid[1]),
    .nb_in_profile_port   (north_profile_port[0]),
    .nb_out_profile_port  (north_profile_port[1]),
    .nb_in_profile_data   (north_profile_data[0]),
    .nb_out_profile_data  (north_profile_data[1]),
    .nb_in_tick           (north_tick[0]),
    .nb_out_tick          (north_tick[1]),
    .nb_in_credit         (north_credit[0]),
    .nb_out_credit        (north_credit[1]),
    .sb_in_release_valid  (south_in_release_valid[0]),
    .sb_out_release_valid (south_release_valid),
    .sb_in_release_data   (south_in_release_data[0]),
    .sb_out_release_data  (south_release_data),
    .sb_in_ready          (south_in_ready[0]),
    .sb_out_ready         (south_ready),
    .sb_in_clamp          (south_in_clamp[0]),
    .sb_out_clamp         (south_clamp),
    .sb_in_drop           (south_in_drop[0]),
    .sb_out_drop          (south_drop)
  );

  cqm_port u_port1 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:2]),
    .scan_out             (scan_out[3:2]),
    .port_id              (2'd1),
    .nb_in_event_valid    (north_event_valid[1]),
    .nb_out_event_valid   (north_event_valid[2]),
    .nb_in_event_port     (north_event_port[1]),
    .nb_out_event_port    (north_event_port[2]),
    .nb_in_event_data     (north_event_data[1]),
    .nb_out_event_data    (north_event_data[2]),
    .nb_in_event_delay     (north_event_delay[1]),
    .nb_out_event_delay    (north_event_delay[2]),
    .nb_in_profile_valid  (north_profile_valid[1]),
    .nb_out_profile_valid (north_profile_valid[2]),
    .nb_in_profile_port   (north_profile_port[1]),
    .nb_out_profile_port  (north_profile_port[2]),
    .nb_in_profile_data   (north_profile_data[1]),
    .nb_out_profile_data  (north_profile_data[2]),
    .nb_in_tick           (north_tick[1]),
    .nb_out_tick          (north_tick[2]),
    .nb_in_credit         (north_credit[1]),
    .nb_out_credit        (north_credit[2]),
    .sb_in_release_valid  (south_in_release_valid[1]),
    .sb_out_release_valid (south_in_release_valid[0]),
    .sb_in_release_data   (south_in_release_data[1]),
    .sb_out_release_data  (south_in_release_data[0]),
    .sb_in_ready          (south_in_ready[1]),
    .sb_out_ready         (south_in_ready[0]),
    .sb_in_clamp          (south_in_clamp[1]),
    .sb_out_clamp         (south_in_clamp[0]),
    .sb_in_drop           (south_in_drop[1]),
    .sb_out_drop          (south_in_drop[0])
  );

  cqm_port u_port2 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[5:4]),
    .scan_out             (scan_out[5:4]),
    .port_id              (2'd2),
    .nb_in_event_valid    (north_event_valid[2]),
    .nb_out_event_valid   (north_event_valid[3]),
    .nb_in_event_port     (north_event_port[2]),
    .nb_out_event_port    (north_event_port[3]),
    .nb_in_event_data     (north_event_data[2]),
    .nb_out_event_data    (north_event_data[3]),
    .nb_in_event_delay     (north_event_delay[2]),
    .nb_out_event_delay    (north_event_delay[3]),
    .nb_in_profile_valid  (north_profile_valid[2]),
    .nb_out_profile_valid (north_profile_valid[3]),
    .nb_in_profile_port   (north_profile_port[2]),
    .nb_out_profile_port  (north_profile_port[3]),
    .nb_in_profile_data   (north_profile_data[2]),
    .nb_out_profile_data  (north_profile_data[3]),
    .nb_in_tick           (north_tick[2]),
    .nb_out_tick          (north_tick[3]),
    .nb_in_credit         (north_credit[2]),
    .nb_out_credit        (north_credit[3]),
    .sb_in_release_valid  (south_in_release_valid[2]),
    .sb_out_release_valid (south_in_release_valid[1]),
    .sb_in_release_data   (south_in_release_data[2]),
    .sb_out_release_data  (south_in_release_data[1]),
    .sb_in_ready          (south_in_ready[2]),
    .sb_out_ready         (south_in_ready[1]),
    .sb_in_clamp          (south_in_clamp[2]),
    .sb_out_clamp         (south_in_clamp[1]),
    .sb_in_drop           (south_in_drop[2]),
    .sb_out_drop          (south_in_drop[1])
  );

  cqm_port u_port3 (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:6]),
    .scan_out             (scan_out[7:6]),
    .port_id              (2'd3),
    .nb_in_event_valid    (north_event_valid[3]),
    .nb_out_event_valid   (),
    .nb_in_event_port     (north_event_port[3]),
    .nb_out_event_port    (),
    .nb_in_event_data     (north_event_data[3]),
    .nb_out_event_data    (),
    .nb_in_event_delay     (north_event_delay[3]),
    .nb_out_event_delay    (),
    .nb_in_profile_valid  (north_profile_valid[3]),
    .nb_out_profile_valid (),
    .nb_in_profile_port   (north_profile_port[3]),
    .nb_out_profile_port  (),
    .nb_in_profile_data   (north_profile_data[3]),
    .nb_out_profile_data  (),
    .nb_in_tick           (north_tick[3]),
    .nb_out_tick          (),
    .nb_in_credit         (north_credit[3]),
    .nb_out_credit        (),
    .sb_in_release_valid  (south_in_release_valid[3]),
    .sb_out_release_valid (south_in_release_valid[2]),
    .sb_in_release_data   (south_in_release_data[3]),
    .sb_out_release_data  (south_in_release_data[2]),
    .sb_in_ready          (south_in_ready[3]),
    .sb_out_ready         (south_in_ready[2]),
    .sb_in_clamp          (south_in_clamp[3]),
    .sb_out_clamp         (south_in_clamp[2]),
    .sb_in_drop           (south_in_drop[3]),
    .sb_out_drop          (south_in_drop[2])
  );

  assign scan_out[9:8] = 2'b00;

endmodule
