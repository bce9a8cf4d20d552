// X on partition 1's synchronized reset once the run is under way
module xcheck_case;
  initial begin
    wait (xcheck_tb.checking);
    repeat (20) @(posedge xcheck_tb.clk);
    force xcheck_tb.dut.u_port1.\u_reset_sync.sync_rst_n = 1'bx;
  end
endmodule
