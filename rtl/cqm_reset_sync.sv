// Reset synchronizer: asserts at once, releases after two edges. With SAMPLED
// set it also asserts only on the second edge, and the input reaches the flops
// through D alone. ARMED puts a flop that the input clears ahead of the two
// sampled stages, for an input that is not itself timed to clk.
module cqm_reset_sync #(
  parameter bit SAMPLED = 1'b0,
  parameter bit ARMED = 1'b0
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic armed_n;
  logic first_stage;
  logic clear_n;

  if (ARMED) begin : g_armed
    always_ff @(posedge clk or negedge async_rst_n) begin
      if (!async_rst_n) begin
        armed_n <= 1'b0;
      end else begin
        armed_n <= 1'b1;
      end
    end
  end else begin : g_direct
    assign armed_n = async_rst_n;
  end

  assign clear_n = (SAMPLED || ARMED) ? 1'b1 : async_rst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      first_stage <= (SAMPLED || ARMED) ? armed_n : 1'b1;
      sync_rst_n <= first_stage;
    end
  end

endmodule
