// Event buffer of one port: one entry, loaded straight from the pins. The
// buffer takes an event only while it is empty, so that without other ports or
// table accesses an event issues at most two edges after its acceptance, within
// its port's issue spacing, before the partition needs its credit to release a
// slot that comes due. The entry addresses the map, so its valid flag and the
// ready take the table reset.
module cqm_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        table_rst_n,
  input  logic        scan_en,
  input  logic        event_valid,
  input  logic [27:0] event_data,
  output logic        event_ready,
  input  logic        partition_ready,
  input  logic        issue,
  output logic        head_valid,
  output logic [27:0] head_data,
  output logic [3:0]  head_delay,
  output logic        accepted
);

  logic [27:0] entry;
  logic [3:0]  entry_delay;
  logic        entry_valid;
  logic        entry_valid_next;
  logic        ready_next;
  logic        buffer_ready;
  logic        accept;

  // The ready of an edge needs the buffer empty after the edge before, so an
  // acceptance never meets an issue
  assign accept = event_valid & buffer_ready;
  assign entry_valid_next = accept | (entry_valid & ~issue);
  assign ready_next = partition_ready & ~entry_valid_next;
  assign head_valid = entry_valid;
  assign head_data = entry;
  assign head_delay = entry_delay;

  logic entry_clk;

  cqm_clock_gate u_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    entry <= event_data;
  end

  // Edges that the entry waits beyond the first. The partition takes the slot
  // time of an event at its issue, so it needs this to go back to the slot time
  // of the acceptance.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_delay <= '0;
    end else if (accept) begin
      entry_delay <= '0;
    end else if (entry_delay != '1) begin
      entry_delay <= entry_delay + 1'b1;
    end
  end

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      entry_valid <= 1'b0;
    end else begin
      entry_valid <= entry_valid_next;
    end
  end

  // The pin drops at once with the core reset, but the buffer takes events on
  // its own copy of the ready, which changes only at clk edges. The two differ
  // only in the edges before the table reset clears the buffer.
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      buffer_ready <= 1'b0;
    end else begin
      buffer_ready <= ready_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      event_ready <= ready_next;
      accepted <= accept;
    end
  end

endmodule
