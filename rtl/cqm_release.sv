// Release credits, release register and the partition's release lane
module cqm_release
  import cqm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    credit_pulse,
  input  logic                    release_load,
  input  logic [QUEUE_WIDTH-1:0]  release_load_queue,
  input  logic [1:0]              release_grade,
  output logic [CREDIT_WIDTH-1:0] credit_count,
  output logic                    release_valid,
  output logic [QUEUE_WIDTH-1:0]  release_queue,
  output logic                    lane_valid,
  output logic [9:0]              lane_data
);

  localparam logic [CREDIT_WIDTH-1:0] CREDIT_FULL = '1;

  // A credit that arrives at the full count is lost
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else if (credit_pulse && !release_load && credit_count != CREDIT_FULL) begin
      credit_count <= credit_count + 1'b1;
    end else if (!credit_pulse && release_load) begin
      credit_count <= credit_count - 1'b1;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      release_valid <= 1'b0;
      lane_valid <= 1'b0;
    end else begin
      release_valid <= release_load;
      lane_valid <= release_valid;
    end
  end

  logic lane_clk;

  cqm_clock_gate u_lane_gate (
    .clk         (clk),
    .enable      (release_valid || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (lane_clk)
  );

  always_ff @(posedge lane_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_data <= '0;
    end else begin
      lane_data <= {release_grade, release_queue};
    end
  end

  always_ff @(posedge clk) begin
    if (release_load) begin
      release_queue <= release_load_queue;
    end
  end

endmodule
