// Block-wide constants

package fxc_pkg;

  // Taps per tile. 20 taps span 25 ns at 800 MBd.
  localparam int TAPS = 20;

endpackage
