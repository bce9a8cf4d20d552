// Wait of a buffered event in the top, from its acceptance to its issue
module event_wait (
  input  logic             clk,
  input  logic [3:0]       event_valid,
  input  logic [3:0][27:0] event_data,
  input  logic [3:0]       partition_ready,
  input  logic             table_start,
  input  logic             table_profile,
  input  logic             tick,
  input  logic [3:0]       credit
);

  parameter bit TABLE_ACCESS = 1'b1;
  parameter logic [3:0] ACTIVE_PORTS = 4'b1111;
  parameter int TABLE_GAP = 2;
  parameter int WAIT_BOUND = 14;
  parameter int SPACING_WAIT = 4;
  parameter int SPACING_BOUND = 15;
  parameter bit SPACING_WAITED = 1'b0;

  // reset in the first cycle only
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  // The table reset follows the core reset by two edges, as in the top. The
  // partitions turn ready only some 260 cycles after the core reset, long
  // after it has released.
  logic table_rst_n;

  cqm_reset_sync #(
    .SAMPLED (1'b1)
  ) u_table_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (table_rst_n)
  );

  always_comb begin
    if (!table_rst_n) begin
      assume (partition_ready == '0);
    end
  end

  // ports outside ACTIVE_PORTS are never offered an event
  always_comb begin
    assume ((event_valid & ~ACTIVE_PORTS) == '0);
  end

  logic [3:0]       event_ready;
  logic [3:0]       head_valid;
  logic [3:0][27:0] head_data;
  logic [3:0][3:0]  head_delay;
  logic [3:0]       issue;

  for (genvar port = 0; port < 4; port++) begin : g_port
    cqm_ingress u_ingress (
      .clk             (clk),
      .rst_n           (rst_n),
      .table_rst_n     (table_rst_n),
      .scan_en         (1'b0),
      .event_valid     (event_valid[port]),
      .event_data      (event_data[port]),
      .event_ready     (event_ready[port]),
      .partition_ready (partition_ready[port]),
      .issue           (issue[port]),
      .head_valid      (head_valid[port]),
      .head_data       (head_data[port]),
      .head_delay      (head_delay[port]),
      .accepted        ()
    );
  end

  // Table access requests as the register block makes them: one per APB
  // transfer, held until done. The next transfer's request crosses a two-flop
  // synchronizer into clk after the last one ended, so it comes at least
  // TABLE_GAP cycles later.
  logic table_request;
  logic table_done;
  logic [7:0] table_quiet;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_request <= 1'b0;
      table_quiet <= 8'hFF;
    end else begin
      if (table_start) begin
        table_request <= 1'b1;
      end else if (table_done) begin
        table_request <= 1'b0;
      end
      if (table_request || table_start) begin
        table_quiet <= '0;
      end else if (table_quiet != 8'hFF) begin
        table_quiet <= table_quiet + 1'b1;
      end
    end
  end

  // the table select holds while a request is open, as the register block's
  logic table_profile_held;

  always_ff @(posedge clk) begin
    table_profile_held <= table_profile;
  end

  always_comb begin
    assume (!table_start || (TABLE_ACCESS && !table_request && table_quiet >= TABLE_GAP));
    if (table_request) begin
      assume (table_profile == table_profile_held);
    end
  end

  cqm_lookup u_lookup (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .table_rst_n           (table_rst_n),
    .scan_en               (1'b0),
    .head_valid            (head_valid),
    .head_data             (head_data),
    .head_delay            (head_delay),
    .issue                 (issue),
    .tick                  (tick),
    .credit                (credit),
    .table_request         (table_request),
    .table_profile         (table_profile),
    .table_write           (1'b0),
    .table_index           (8'd0),
    .table_done            (table_done),
    .table_capture_map     (),
    .table_capture_profile (),
    .map_enable            (),
    .map_write             (),
    .map_address           (),
    .map_read_data         (32'd0),
    .profile_enable        (),
    .profile_write         (),
    .profile_address       (),
    .profile_read_data     (128'd0),
    .nb_event_valid        (),
    .nb_event_port         (),
    .nb_event_data         (),
    .nb_event_delay        (),
    .nb_profile_valid      (),
    .nb_profile_port       (),
    .nb_profile_data       (),
    .nb_tick               (),
    .nb_credit             ()
  );

  // Since each port's last issue: cycles, and whether that event had waited
  logic [3:0][4:0] issue_age;
  logic [3:0]      issue_waited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_age <= '1;
      issue_waited <= '0;
    end else begin
      for (int port = 0; port < 4; port++) begin
        if (issue[port]) begin
          issue_age[port] <= 5'd1;
          issue_waited[port] <= head_delay[port] != '0;
        end else if (issue_age[port] != '1) begin
          issue_age[port] <= issue_age[port] + 1'b1;
        end
      end
    end
  end

  // An event that waited more than SPACING_WAIT edges follows its port's last
  // issue closely. With SPACING_WAITED, that event must have waited too.
  always_comb begin
    if (rst_n) begin
      for (int port = 0; port < 4; port++) begin
        if (issue[port] && head_delay[port] > 4'(SPACING_WAIT)) begin
          assert (issue_age[port] <= 5'(SPACING_BOUND) && (issue_waited[port] || !SPACING_WAITED));
        end
      end
    end
  end

  // every issued event waited at most WAIT_BOUND edges beyond the first
  always_comb begin
    if (rst_n) begin
      for (int port = 0; port < 4; port++) begin
        if (issue[port]) begin
          assert (head_delay[port] <= 4'(WAIT_BOUND));
        end
      end
    end
  end

endmodule
