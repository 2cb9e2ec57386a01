// Workload window for the power estimate
`timescale 1ns/1ps

module power_window;

  // Print the end of the run for the densities
  final $display("power_window: end at %0.3f ns", $realtime);

endmodule

bind fde_tb power_window u_power_window ();
