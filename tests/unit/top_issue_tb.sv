// Event issue, lookup timing, station messages, ticks, credits and counters
`timescale 1ns/1ps
module top_issue_tb;

`include "top_common.svh"

  // table contents known to the bench
  logic [31:0]  map_model [256];
  logic [127:0] profile_model [256];
  logic [127:0] profile_previous [256];
  int           profile_changed_at [256];

  function automatic logic [7:0] profile_of(input int port, input int queue);
    return 8'((port * 5 + queue * 3) % 16);
  endfunction

  function automatic logic [127:0] profile_entry(input int number, input int version);
    return {32'hC0DE_0000 + 32'(number), 32'(version), 32'h5A5A_0000 + 32'(number), 32'hFFFF_FFFF - 32'(number)};
  endfunction

  // Monitors sample at the falling edge, so a register loaded at edge E is
  // seen with cycle == E and a macro input applied at edge E with cycle == E - 1.
  typedef struct {
    int          edge_number;
    logic [27:0] data;
  } accepted_t;

  typedef struct {
    int           edge_number;
    int           port;
    logic [127:0] data;
    logic [127:0] alternative;
  } profile_t;

  accepted_t accepted [4][$];
  profile_t  expected_profile [$];
  int        accept_edges [4][$];
  int        issue_edges [4][$];
  int        waits [4][$];
  int        issue_order [$];
  int        accept_count [4] = '{0, 0, 0, 0};
  int        release_count [4] = '{0, 0, 0, 0};
  int        clamp_count [4] = '{0, 0, 0, 0};
  int        drop_count [4] = '{0, 0, 0, 0};
  logic [7:0] map_applied [int];
  int        lone_checks = 0;
  bit        expect_immediate = 1'b0;
  int        table_done_edge = 1 << 30;
  int        events_checked = 0;
  int        profiles_checked = 0;

  // longest wait in the event buffer, with table accesses, in edges beyond the first
  localparam int WAIT_LIMIT = 6;

  always @(negedge clk) begin
    for (int port = 0; port < 4; port++) begin
      if (evt_valid[port] && evt_ready[port]) begin
        accepted[port].push_back('{cycle + 1, evt_data[port]});
        accept_edges[port].push_back(cycle + 1);
        accept_count[port]++;
      end
      if (evt_ready[port] && (!rst_n || !dut.partition_ready[port])) begin
        $error("evt%0d_ready high without a ready partition or in reset", port);
        errors++;
      end
    end
    if (dut.u_map.enable && !dut.u_map.write) begin
      map_applied[cycle + 1] = dut.u_map.address;
    end
  end

  // station event message
  always @(negedge clk) begin
    if (rst_n && dut.u_port0.nb_in_event_valid) begin
      int          port;
      accepted_t   entry;
      logic [7:0]  number;
      int          accepted_edge;
      port = int'(dut.u_port0.nb_in_event_port);
      issue_edges[port].push_back(cycle);
      issue_order.push_back(port);
      if (accepted[port].size() == 0) begin
        $error("station event for port %0d with nothing accepted", port);
        errors++;
      end else begin
        entry = accepted[port].pop_front();
        accepted_edge = entry.edge_number;
        events_checked++;
        waits[port].push_back(cycle - accepted_edge - 1);
        if (int'(dut.u_port0.nb_in_event_delay) != cycle - accepted_edge - 1) begin
          $error("port %0d event delay %0d, waited %0d", port, dut.u_port0.nb_in_event_delay, cycle - accepted_edge - 1);
          errors++;
        end
        if (cycle - accepted_edge - 1 > WAIT_LIMIT) begin
          $error("port %0d event waited %0d edges", port, cycle - accepted_edge - 1);
          errors++;
        end
        // The buffer holds one event, so nothing else of the port may have
        // been taken by the edge of this issue.
        if (accepted[port].size() != 0 && accepted[port][0].edge_number <= cycle) begin
          $error("port %0d accepted at edge %0d while holding the event issued at %0d", port,
                 accepted[port][0].edge_number, cycle);
          errors++;
        end
        if (dut.u_port0.nb_in_event_data !== entry.data) begin
          $error("station event data 0x%07h, expected 0x%07h", dut.u_port0.nb_in_event_data, entry.data);
          errors++;
        end
        if (cycle < accepted_edge + 1) begin
          $error("port %0d issued at edge %0d, accepted at %0d", port, cycle, accepted_edge);
          errors++;
        end
        if (expect_immediate) begin
          lone_checks++;
          if (cycle != accepted_edge + 1) begin
            $error("lone event on port %0d issued at e_acc+%0d", port, cycle - accepted_edge);
            errors++;
          end
        end
        if (!map_applied.exists(cycle) || map_applied[cycle] !== {2'(port), entry.data[7:2]}) begin
          $error("map address 0x%02h not applied at edge %0d", {2'(port), entry.data[7:2]}, cycle);
          errors++;
        end
        number = map_model[{2'(port), entry.data[7:2]}][8 * entry.data[1:0] +: 8];
        expected_profile.push_back('{cycle + 3, port, profile_model[number],
                                     (accepted_edge < table_done_edge) ? profile_previous[number] : profile_model[number]});
      end
      if (issue_edges[port].size() > 1) begin
        if (cycle - issue_edges[port][issue_edges[port].size() - 2] < 4) begin
          $error("port %0d issued twice within four cycles", port);
          errors++;
        end
      end
    end
  end

  // station profile message
  always @(negedge clk) begin
    if (rst_n && dut.u_port0.nb_in_profile_valid) begin
      profile_t entry;
      if (expected_profile.size() == 0) begin
        $error("unexpected profile message");
        errors++;
      end else begin
        entry = expected_profile.pop_front();
        profiles_checked++;
        if (cycle != entry.edge_number || int'(dut.u_port0.nb_in_profile_port) != entry.port) begin
          $error("profile message for port %0d at edge %0d, expected port %0d at %0d",
                 dut.u_port0.nb_in_profile_port, cycle, entry.port, entry.edge_number);
          errors++;
        end
        if (dut.u_port0.nb_in_profile_data !== entry.data && dut.u_port0.nb_in_profile_data !== entry.alternative) begin
          $error("profile data 0x%032h, expected 0x%032h", dut.u_port0.nb_in_profile_data, entry.data);
          errors++;
        end
      end
    end
  end

  // release pins follow the southbound lanes by one edge
  logic [3:0]  lane_valid_before = 4'd0;
  logic [39:0] lane_data_before;

  always @(negedge clk) begin
    if (rst_n) begin
      for (int port = 0; port < 4; port++) begin
        if (rel_valid[port] !== lane_valid_before[port]) begin
          $error("rel%0d_valid %b, lane one edge earlier %b", port, rel_valid[port], lane_valid_before[port]);
          errors++;
        end
        if (rel_valid[port] && rel_data[port] !== lane_data_before[10 * port +: 10]) begin
          $error("rel%0d_data 0x%03h, lane 0x%03h", port, rel_data[port], lane_data_before[10 * port +: 10]);
          errors++;
        end
        release_count[port] += int'(rel_valid[port]);
      end
    end
    for (int port = 0; port < 4; port++) begin
      clamp_count[port] += int'(dut.u_port0.sb_out_clamp[port] === 1'b1);
      drop_count[port] += int'(dut.u_port0.sb_out_drop[port] === 1'b1);
    end
    lane_valid_before = dut.u_port0.sb_out_release_valid;
    lane_data_before = dut.u_port0.sb_out_release_data;
  end

  // Pins change 1 ns after a clk edge; an offered event stays until taken.
  task automatic offer(input int port, input logic [27:0] data);
    @(posedge clk);
    #1;
    evt_valid[port] = 1'b1;
    evt_data[port] = data;
    forever begin
      @(posedge clk);
      if (evt_ready[port]) break;
    end
    #1;
    evt_valid[port] = 1'b0;
  endtask

  function automatic logic [27:0] make_event(input int kind, input int color, input int length, input int queue);
    return {2'(kind), 2'(color), 16'(length), 8'(queue)};
  endfunction

  // tick at the station one edge after t(k)
  int release_edge;
  int tick_errors_before;

  task automatic check_ticks(input int first_tick, input int count);
    int expected;
    int period_now;
    expected = first_tick;
    for (int k = 0; k < count; k++) begin
      while (cycle < expected + 1) begin
        @(negedge clk);
        if (dut.u_port0.nb_in_tick && cycle != expected + 1) begin
          $error("station tick at edge %0d, expected %0d", cycle, expected + 1);
          errors++;
        end
      end
      if (!dut.u_port0.nb_in_tick) begin
        $error("no station tick at edge %0d", expected + 1);
        errors++;
      end
      period_now = int'(dut.u_regs.slot_period);
      @(negedge clk);
      expected = expected + period_now;
    end
  endtask

  initial begin
    // ready stays 0 in reset, then until the partitions are ready
    for (int index = 0; index < 256; index++) begin
      profile_changed_at[index] = 0;
    end
    presetn = 1'b1;
    #100;
    @(posedge clk);
    #2;
    rst_n = 1'b1;
    release_edge = cycle + 1;
    evt_valid = 4'hF;
    repeat (20) @(posedge clk);
    if (evt_ready !== 4'd0) begin
      $error("evt_ready high right after reset");
      errors++;
    end
    evt_valid = 4'd0;
    for (int port = 0; port < 4; port++) begin
      accepted[port].delete();
      accept_edges[port].delete();
      accept_count[port] = 0;
    end

    // ticks of the default period from reset
    fork
      check_ticks(release_edge + 1 + 64, 3);
      begin
        // tables for ports 0 to 3, queues 0 to 15, profiles 0 to 15
        for (int port = 0; port < 4; port++) begin
          for (int word = 0; word < 4; word++) begin
            logic [31:0] value;
            for (int lane = 0; lane < 4; lane++) begin
              value[8 * lane +: 8] = profile_of(port, 4 * word + lane);
            end
            map_model[64 * port + word] = value;
            table_write_map(64 * port + word, value);
          end
        end
        for (int number = 0; number < 16; number++) begin
          profile_model[number] = profile_entry(number, 0);
          profile_previous[number] = profile_model[number];
          table_write_profile(number, profile_model[number]);
        end
      end
    join
    wait_ready();

    // a lone event on an idle port issues at e_acc + 1
    expect_immediate = 1'b1;
    for (int port = 0; port < 4; port++) begin
      for (int queue = 0; queue < 4; queue++) begin
        offer(port, make_event(0, 0, 64 + queue, 4 * queue + port));
        repeat (8) @(posedge clk);
      end
    end
    expect_immediate = 1'b0;
    if (lone_checks != 16) begin
      $error("%0d lone events checked, expected 16", lone_checks);
      errors++;
    end

    // simultaneous events go in turn after the port that issued last
    offer(2, make_event(0, 0, 1, 5));
    repeat (8) @(posedge clk);
    issue_order.delete();
    fork
      offer(0, make_event(0, 0, 2, 6));
      offer(3, make_event(0, 0, 3, 7));
    join
    repeat (4) @(posedge clk);
    fork
      offer(1, make_event(0, 0, 4, 8));
      offer(3, make_event(0, 0, 5, 9));
    join
    repeat (8) @(posedge clk);
    if (issue_order.size() != 4 || issue_order[0] != 3 || issue_order[1] != 0 || issue_order[2] != 1
        || issue_order[3] != 3) begin
      $error("issue order after port 2 is not round robin");
      errors++;
    end

    // Back to back on one port: the first event issues at once, and each
    // later one is taken at the edge after the last issue and waits two edges
    // for the holdoff, so accepts come two and then four cycles apart.
    accept_edges[2].delete();
    issue_edges[2].delete();
    waits[2].delete();
    @(posedge clk);
    #1;
    evt_valid[2] = 1'b1;
    for (int index = 0; index < 40; index++) begin
      evt_data[2] = make_event(0, 0, index, index % 16);
      @(posedge clk);
      #1;
      if (evt_ready[2]) begin
        evt_data[2] = make_event(0, 0, index, (index + 1) % 16);
      end
    end
    evt_valid[2] = 1'b0;
    repeat (12) @(posedge clk);
    if (accept_edges[2].size() < 9 || issue_edges[2].size() != accept_edges[2].size()) begin
      $error("port 2 took %0d events and issued %0d back to back", accept_edges[2].size(), issue_edges[2].size());
      errors++;
    end else begin
      for (int index = 1; index < accept_edges[2].size(); index++) begin
        if (accept_edges[2][index] - accept_edges[2][index - 1] != (index == 1 ? 2 : 4)) begin
          $error("port 2 accepts %0d cycles apart", accept_edges[2][index] - accept_edges[2][index - 1]);
          errors++;
        end
        if (accept_edges[2][index] != issue_edges[2][index - 1] + 1) begin
          $error("port 2 accepted at edge %0d, last issue at %0d", accept_edges[2][index], issue_edges[2][index - 1]);
          errors++;
        end
      end
      for (int index = 0; index < waits[2].size(); index++) begin
        if (waits[2][index] != (index == 0 ? 0 : 2)) begin
          $error("port 2 event %0d waited %0d edges back to back", index, waits[2][index]);
          errors++;
        end
      end
    end

    // four ports back to back: round robin, one issue per cycle
    for (int port = 0; port < 4; port++) begin
      accept_edges[port].delete();
      issue_edges[port].delete();
      waits[port].delete();
    end
    issue_order.delete();
    fork
      for (int port = 0; port < 4; port++) begin
        automatic int lane = port;
        fork
          begin
            for (int index = 0; index < 30; index++) begin
              offer(lane, make_event(0, 0, 100 * lane + index, (index * 7 + lane) % 16));
            end
          end
        join_none
      end
      begin
        // a profile rewrite under full load takes one issue slot and is seen
        // whole by every event
        repeat (30) @(posedge clk);
        for (int number = 0; number < 16; number++) begin
          profile_previous[number] = profile_model[number];
        end
        profile_model[profile_of(1, 3)] = profile_entry(profile_of(1, 3), 1);
        table_write_profile(profile_of(1, 3), profile_model[profile_of(1, 3)]);
        table_done_edge = cycle;
      end
    join
    wait fork;
    repeat (12) @(posedge clk);

    // each port takes its next event at the edge after its issue, never earlier
    for (int port = 0; port < 4; port++) begin
      for (int index = 2; index < accept_edges[port].size(); index++) begin
        if (accept_edges[port][index] - accept_edges[port][index - 1] < 4) begin
          $error("port %0d accepts %0d cycles apart", port, accept_edges[port][index] - accept_edges[port][index - 1]);
          errors++;
        end
      end
      for (int index = 1; index < accept_edges[port].size() && index <= issue_edges[port].size(); index++) begin
        if (accept_edges[port][index] != issue_edges[port][index - 1] + 1) begin
          $error("port %0d accepted at edge %0d, last issue at %0d", port, accept_edges[port][index],
                 issue_edges[port][index - 1]);
          errors++;
        end
      end
    end

    // The first four events wait their turn after port 2, the last to issue.
    // Later ones wait two edges for the holdoff, and three once per port,
    // because the table access takes one issue slot and delays each port's
    // next turn by one edge.
    for (int port = 0; port < 4; port++) begin
      int late;
      late = 0;
      if (waits[port].size() != 30 || waits[port][0] != (port + 1) % 4) begin
        $error("port %0d: %0d events, the first waited %0d edges", port, waits[port].size(), waits[port][0]);
        errors++;
      end
      for (int index = 1; index < waits[port].size(); index++) begin
        late += int'(waits[port][index] == 3);
        if (waits[port][index] != 2 && waits[port][index] != 3) begin
          $error("port %0d event %0d waited %0d edges under full load", port, index, waits[port][index]);
          errors++;
        end
      end
      if (late != 1) begin
        $error("port %0d: %0d events waited three edges under full load, expected 1", port, late);
        errors++;
      end
    end
    begin
      int steady;
      steady = 0;
      for (int index = 8; index < 100; index++) begin
        if (issue_order[index] != (issue_order[index - 1] + 1) % 4) begin
          $error("issue order %0d after %0d", issue_order[index], issue_order[index - 1]);
          errors++;
        end
      end
      for (int port = 0; port < 4; port++) begin
        for (int index = 3; index < 24; index++) begin
          steady += int'(issue_edges[port][index] - issue_edges[port][index - 1] == 4);
        end
      end
      if (steady < 4 * 21 - 8) begin
        $error("only %0d of %0d issue gaps are four cycles", steady, 4 * 21);
        errors++;
      end
    end

    // credits reach the station one edge after the pin register
    for (int port = 0; port < 4; port++) begin
      @(posedge clk);
      #1;
      rel_credit[port] = 1'b1;
      @(posedge clk);
      #1;
      rel_credit[port] = 1'b0;
      @(negedge clk);
      if (dut.u_port0.nb_in_credit !== 4'd0) begin
        $error("credit at the station too early");
        errors++;
      end
      @(negedge clk);
      if (dut.u_port0.nb_in_credit !== 4'(1 << port)) begin
        $error("station credit 0x%h, expected port %0d", dut.u_port0.nb_in_credit, port);
        errors++;
      end
      @(negedge clk);
      if (dut.u_port0.nb_in_credit !== 4'd0) begin
        $error("station credit longer than one cycle");
        errors++;
      end
    end

    // releases, clamps and drops through the counters
    for (int port = 0; port < 4; port++) begin
      repeat (3) begin
        @(posedge clk);
        #1;
        rel_credit[port] = 1'b1;
        @(posedge clk);
        #1;
        rel_credit[port] = 1'b0;
      end
    end
    for (int port = 0; port < 4; port++) begin
      offer(port, make_event(0, 2, 10, 1));
      offer(port, make_event(0, 1, 10, 2));
      offer(port, make_event(2, 0, 10, 3));
      offer(port, make_event(3, 0, 10, 4));
    end
    repeat (20) @(posedge clk);
    for (int port = 0; port < 4; port++) begin
      apb_check(EVENT_COUNT0 + 12'(4 * port), 32'(accept_count[port]));
      apb_check(RELEASE_COUNT0 + 12'(4 * port), 32'(release_count[port]));
      apb_check(CLAMP_COUNT0 + 12'(4 * port), 32'(clamp_count[port]));
      apb_check(DROP_COUNT0 + 12'(4 * port), 32'(drop_count[port]));
    end
    if (drop_count[0] == 0) begin
      $error("no drop seen on port 0");
      errors++;
    end

    // ticks after a period change
    apb_write(SLOT_PERIOD, 32'd20);
    begin
      int next;
      @(negedge clk);
      while (!dut.u_port0.nb_in_tick) @(negedge clk);
      next = cycle - 1 + int'(dut.u_regs.slot_period);
      @(negedge clk);
      check_ticks(next, 4);
    end

    // a core reset drops evt_ready at once and credits are ignored in it
    #3;
    rst_n = 1'b0;
    #1;
    if (evt_ready !== 4'd0) begin
      $error("evt_ready high in core reset");
      errors++;
    end
    rel_credit = 4'hF;
    repeat (3) @(posedge clk);
    #1;
    rel_credit = 4'h0;
    rst_n = 1'b1;
    repeat (3) begin
      @(negedge clk);
      if (dut.u_port0.nb_in_credit !== 4'd0) begin
        $error("credit taken in core reset");
        errors++;
      end
    end

    $display("%0d events and %0d profile messages checked, releases %0d %0d %0d %0d", events_checked,
             profiles_checked, release_count[0], release_count[1], release_count[2], release_count[3]);
    if (expected_profile.size() != 0 || profiles_checked != events_checked) begin
      $error("%0d profile messages missing", expected_profile.size());
      errors++;
    end
    finish_bench("top_issue_tb");
  end

  initial begin
    #400000;
    $error("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
