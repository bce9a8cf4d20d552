// Release pin registers, credit input and southbound lane registers of one port
module cqm_egress (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       table_rst_n,
  input  logic       lane_release_valid,
  input  logic [9:0] lane_release_data,
  input  logic       lane_ready,
  input  logic       lane_clamp,
  input  logic       lane_drop,
  output logic       release_valid,
  output logic [9:0] release_data,
  input  logic       release_credit,
  output logic       credit,
  output logic       partition_ready,
  output logic       clamped,
  output logic       dropped
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      release_data <= 10'd0;
      credit <= 1'b0;
      clamped <= 1'b0;
      dropped <= 1'b0;
    end else begin
      release_valid <= lane_release_valid;
      if (lane_release_valid) begin
        release_data <= lane_release_data;
      end
      credit <= release_credit;
      clamped <= lane_clamp;
      dropped <= lane_drop;
    end
  end

  // The event buffer's own ready loads from this flop, so it takes the table
  // reset.
  always_ff @(posedge clk or negedge table_rst_n) begin
    if (!table_rst_n) begin
      partition_ready <= 1'b0;
    end else begin
      partition_ready <= lane_ready;
    end
  end

endmodule
