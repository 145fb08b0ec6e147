// Block-wide constants

package fxc_pkg;

  // Taps per tile. 24 taps span 30 ns at 800 MBd.
  localparam int TAPS = 24;

endpackage
