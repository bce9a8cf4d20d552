// Value-change dump of the design, for the activity figures
module power_trace;
  string file;

  initial begin
    if ($value$plusargs("vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, tb_draba_cqm.dut);
    end
  end
endmodule

bind tb_draba_cqm power_trace u_power_trace ();
