// -----------------------------------------------------------------------------
// trac_pkg.sv
// Shared sizes of the trace accumulator
// -----------------------------------------------------------------------------

package trac_pkg;

  // Planes and banks
  localparam int BANKS          = 10;
  localparam int PAIRS          = 5;
  localparam int SEGMENTS       = 3;
  localparam int ADDRESS_BITS   = 9;
  localparam int WORD_BITS      = 32;
  localparam int NIBBLES        = 8;

  // Pixel input
  localparam int BEAT_BITS      = 44;
  localparam int FIFO_DEPTH     = 32;
  localparam int ACTIVE_BEATS   = 960;

  // Components, in register order
  localparam int COMPONENTS     = 6;
  localparam int COMPONENT_Y    = 0;
  localparam int COMPONENT_R    = 1;
  localparam int COMPONENT_G    = 2;
  localparam int COMPONENT_B    = 3;
  localparam int COMPONENT_CB   = 4;
  localparam int COMPONENT_CR   = 5;

  // Beat flags
  localparam int FLAG_SOL       = 40;
  localparam int FLAG_EOL       = 41;
  localparam int FLAG_SOF       = 42;
  localparam int FLAG_EOF       = 43;

  // Clear walker
  localparam int CLEAR_WORDS    = 512;

endpackage
