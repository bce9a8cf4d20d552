// Event pin registers and two-entry buffer of one port. The head addresses the
// map, so the buffer's pointers, count and ready take the table reset.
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
  output logic        choice,
  output logic        accepted
);

  logic [1:0][27:0] entry;
  logic [3:0]  entry_delay [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  count;
  logic [1:0]  count_next;
  logic        ready_next;
  logic        buffer_ready;
  logic        accept;

  assign accept = event_valid & buffer_ready;
  assign ready_next = partition_ready & (count_next != 2'd2);
  assign count_next = count + {1'b0, accept} - {1'b0, issue};
  assign head_valid = count != 2'd0;
  assign head_data = entry[read_pointer];
  assign head_delay = entry_delay[read_pointer];

  // buffer entries load straight from the pins, each on its own gate
  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic entry_clk;

    cqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && write_pointer == 1'(index)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry[index] <= event_data;
    end
  end

  // Edges that each entry waits beyond the first. The partition takes the slot time of an event
  // at its issue, so it needs this to go back to the slot time of the acceptance.
  for (genvar index = 0; index < 2; index++) begin : g_delay
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_delay[index] <= '0;
      end else if (accept && write_pointer == 1'(index)) begin
        entry_delay[index] <= '0;
      end else if (entry_delay[index] != '1) begin
        entry_delay[index] <= entry_delay[index] + 1'b1;
      end
    end
  end

  // A buffered link that reaches the wait at which the partition would take its
  // bucket's wheel slot at the tap is still here, so the partition is told at
  // that edge and holds the slot itself until the link arrives.
  logic [1:0] entry_held;
  logic [1:0] entry_choice;

  always_comb begin
    for (int index = 0; index < 2; index++) begin
      entry_held[index] = (count == 2'd2) || (count == 2'd1 && read_pointer == 1'(index));
      entry_choice[index] = entry_held[index] && entry_delay[index] == 4'd6
                         && entry[index][27:26] == cqm_pkg::TYPE_LINK && !(issue && read_pointer == 1'(index));
    end
  end

  assign choice = |entry_choice;

  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      count <= 2'd0;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (issue) begin
        read_pointer <= ~read_pointer;
      end
      count <= count_next;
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
