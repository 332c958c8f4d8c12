package ets_variant_pkg;
  localparam int VARIANT       = 'hA;
  localparam int CHANNELS      = 4;
  localparam int LANES         = 2;
  localparam int PHASES        = 16;
  localparam int PHASE_BITS    = 4;
  localparam int WINDOW        = 256;
  localparam int WINDOW_CYCLES = 128;
  localparam int BINS          = 4096;
  localparam int ADCS_PER_CHANNEL = 1;
endpackage
