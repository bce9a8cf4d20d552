// Constants of the port partition
package cqm_pkg;

  localparam int LAG_MAX = 16;
  localparam int GROUP_WIDTH = 16;
  localparam int TIME_WIDTH = 16;
  localparam int QUEUE_WIDTH = 8;
  localparam int LAPS_WIDTH = 8;
  localparam int CREDIT_WIDTH = 4;
  localparam int LAP_DEPTH = 4;

  // reciprocal of the lap length, exact for every distance below 256 laps
  localparam int RECIPROCAL_SHIFT = 24;

  localparam logic [1:0] TYPE_LINK = 2'd0;
  localparam logic [1:0] TYPE_CHARGE = 2'd1;

  localparam logic [1:0] COLOR_GREEN = 2'd0;
  localparam logic [1:0] COLOR_YELLOW = 2'd1;
  localparam logic [1:0] COLOR_COMMITTED = 2'd2;
  localparam logic [1:0] COLOR_UNSHAPED = 2'd3;

  localparam logic [1:0] GRADE_COMMITTED = 2'd0;
  localparam logic [1:0] GRADE_EXCESS = 2'd1;
  localparam logic [1:0] GRADE_CLAMPED = 2'd2;
  localparam logic [1:0] GRADE_UNSHAPED = 2'd3;

endpackage
