// Reset synchronizer: asserts at once, releases after two edges. With SAMPLED
// set it also asserts only on the second edge, and the input reaches the flops
// through D alone.
module cqm_reset_sync #(
  parameter bit SAMPLED = 1'b0
) (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  logic first_stage;
  logic clear_n;

  assign clear_n = SAMPLED ? 1'b1 : async_rst_n;

  always_ff @(posedge clk or negedge clear_n) begin
    if (!clear_n) begin
      first_stage <= 1'b0;
      sync_rst_n <= 1'b0;
    end else begin
      first_stage <= SAMPLED ? async_rst_n : 1'b1;
      sync_rst_n <= first_stage;
    end
  end

endmodule
