// Slot tick and slot time
module cqm_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic [15:0] slot_period,
  output logic        tick,
  output logic [15:0] slot_time
);

  // Cycles left in the current slot. The reset value gives the first slot the
  // reset period of 64, and each tick loads the period held at that edge.
  logic [15:0] remaining;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remaining <= 16'd63;
      tick <= 1'b0;
    end else if (remaining == 16'd0) begin
      remaining <= slot_period - 16'd1;
      tick <= 1'b1;
    end else begin
      remaining <= remaining - 16'd1;
      tick <= 1'b0;
    end
  end


  // slot count
  logic slot_clk;

  cqm_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (remaining == 16'd0 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_time <= 16'd0;
    end else begin
      slot_time <= slot_time + 16'd1;
    end
  end

endmodule
