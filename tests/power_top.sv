`timescale 1ns/1ps
module power_top;

  trk_tb bench ();

  // ACTIVITY WINDOW
  // The SAIF opens at the first bin of sweep +saif_sweep, counted from the start.
  int sweeps = 0;

  always @(posedge bench.pix_clk)
    if (bench.a_in_flags[0]) sweeps++;

  initial begin
    string file;
    int first;
    if (!$value$plusargs("saif_sweep=%d", first)) first = 0;
    if ($value$plusargs("saif=%s", file)) begin
      wait (sweeps >= first);
      $dumpfile(file);
      $dumpvars(0, bench.dut);
      $display("power: activity from %0d ps", longint'($realtime * 1000.0));
    end
  end

endmodule
