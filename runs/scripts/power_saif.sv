// SAIF of the design under test

module power_saif;
  string file = "workload.saif";

  initial begin
    void'($value$plusargs("saif=%s", file));
    $dumpfile(file);
    $dumpvars(0, garrya_hsu_tb.dut);
  end
endmodule

// Bind it in, so that the locked testbench is compiled as it is.
bind garrya_hsu_tb power_saif u_power_saif ();
