// APB4 slave on pclk that carries each transfer into the clk domain.
// The pclk side holds the address, data and strobes in registers without reset
// and raises a request, and the clk side copies them on the request's rising
// edge, performs the access and raises the acknowledge (a four-phase
// handshake). The held registers change only once the previous handshake has
// closed, so neither reset can tear a register write.
module cqm_apb (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        rst_n,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  input  logic [3:0]  pstrb,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,

  input  logic        clk,
  input  logic        scan_en,
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_write_data,
  output logic [3:0]  access_strobe,
  input  logic [31:0] access_read_data,
  input  logic        access_error,
  input  logic        access_done
);

  // pclk resets
  logic apb_rst_n;
  logic core_active;

  cqm_reset_sync u_apb_reset_sync (
    .clk         (pclk),
    .async_rst_n (presetn),
    .sync_rst_n  (apb_rst_n)
  );

  // Low at once when rst_n falls and for two pclk edges after it rises, so
  // every transfer that overlaps a core reset sees it.
  cqm_reset_sync u_core_level_sync (
    .clk         (pclk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_active)
  );

  // clk side reset. The copy of an access loads the table registers, which
  // drive the SRAMs, so this copy of rst_n asserts only at a clk edge, two
  // edges after rst_n falls, and releases one edge after the core reset.
  logic access_rst_n;

  cqm_reset_sync #(
    .ARMED (1'b1)
  ) u_access_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (access_rst_n)
  );

  // handshake
  logic        request;
  logic        request_synced;
  logic        acknowledge;
  logic        acknowledge_synced;
  logic [31:0] read_hold;
  logic        error_hold;

  // The acknowledge reads 1 while the APB side leaves reset, so that no new
  // request starts before the true acknowledge has been seen low.
  cqm_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (pclk),
    .rst_n (apb_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_synced)
  );

  // The synchronized request reads 1 while the core leaves reset, so that the
  // edge detect below cannot see a request that was raised before the reset.
  cqm_sync #(
    .RESET_VALUE (1'b1)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (access_rst_n),
    .d     (request),
    .q     (request_synced)
  );

  // pclk side
  logic        held_write;
  logic [9:0]  held_address;
  logic [31:0] held_write_data;
  logic [3:0]  held_strobe;
  logic        pready_reg;
  logic        pslverr_reg;
  logic        start;
  logic        respond;
  logic        refuse;

  assign start = psel & !pready_reg & !request & !acknowledge_synced & core_active;
  assign respond = psel & penable & !pready_reg & request & acknowledge_synced & core_active;
  assign refuse = psel & penable & !pready_reg & !core_active;

  always_ff @(posedge pclk) begin
    if (start) begin
      held_write <= pwrite;
      held_address <= paddr[11:2];
      held_write_data <= pwdata;
      held_strobe <= pstrb;
    end
  end

  always_ff @(posedge pclk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      pready_reg <= 1'b0;
      pslverr_reg <= 1'b0;
      prdata <= 32'd0;
    end else begin
      if (!core_active | respond) begin
        request <= 1'b0;
      end else if (start) begin
        request <= 1'b1;
      end
      pready_reg <= respond | refuse;
      if (refuse) begin
        pslverr_reg <= 1'b1;
        prdata <= 32'd0;
      end else if (respond) begin
        pslverr_reg <= error_hold;
        prdata <= read_hold;
      end else begin
        pslverr_reg <= 1'b0;
      end
    end
  end

  // A core reset in the last cycle of a transfer also ends it with an error.
  assign pready = pready_reg;
  assign pslverr = pslverr_reg | (pready_reg & !core_active);

  // clk side
  logic request_seen;
  logic busy;
  logic take;

  assign take = request_synced & !request_seen & !busy;

  // The copy is taken at most three clk edges after the request rises, far
  // inside the time a presetn pulse needs before the held registers can load
  // again.
  logic copy_clk;
  logic hold_clk;

  cqm_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  cqm_clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (access),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge copy_clk) begin
    access_write <= held_write;
    access_address <= held_address;
    access_write_data <= held_write_data;
    access_strobe <= held_strobe;
  end

  always_ff @(posedge hold_clk) begin
    read_hold <= access_read_data;
    error_hold <= access_error;
  end

  // The edge detect resets to 1, so a request left high across a core reset
  // is never taken.
  always_ff @(posedge clk or negedge access_rst_n) begin
    if (!access_rst_n) begin
      request_seen <= 1'b1;
      busy <= 1'b0;
      access <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      request_seen <= request_synced & (request_seen | take);
      if (take) begin
        busy <= 1'b1;
      end else if (access_done) begin
        busy <= 1'b0;
      end
      access <= take;
      acknowledge <= request_synced & request_seen & (acknowledge | (busy & access_done));
    end
  end

endmodule
