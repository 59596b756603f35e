// ==============================================================================
// power_dump.sv  Top-level bench with the activity written as SAIF
// ==============================================================================

`timescale 1ns/1ps

module power_dump;

  nyasa_aoc_tb bench ();

  // The scope of $dumpvars is not honoured by the simulator, so
  // power_dump.vlt limits the trace to the device under test
  string saif_file = "activity.saif";

  initial begin
    void'($value$plusargs("saif=%s", saif_file));
    $dumpfile(saif_file);
    $dumpvars(0, bench.dut);
  end

endmodule
