// Activity dump over one power window

`timescale 1ns/1ps

module acs_power_window;

  longint from_ns;
  longint to_ns;
  string dump_file;

  // Nets of the netlist to dump, as the power check lists them
  `include "power_dump.svh"

  initial begin
    if (!$value$plusargs("window_from_ns=%d", from_ns) || !$value$plusargs("window_to_ns=%d", to_ns)
        || !$value$plusargs("dump_file=%s", dump_file))
      $fatal(1, "window: +window_from_ns, +window_to_ns and +dump_file are needed");
    #(from_ns * 1ns);
    $display("window: dumping acs_tb.dut from %0d ns to %0d ns", from_ns, to_ns);
    $dumpfile(dump_file);
    dump_nets();
    #((to_ns - from_ns) * 1ns);
    $dumpflush;
    $display("window: closed at %0d ns", to_ns);
    $finish;
  end

endmodule
