package ets_variant_pkg;
  localparam int VARIANT       = 'hB;
  localparam int CHANNELS      = 2;
  localparam int LANES         = 4;
  localparam int PHASES        = 8;
  localparam int PHASE_BITS    = 3;
  localparam int WINDOW        = 1024;
  localparam int WINDOW_CYCLES = 256;
  localparam int BINS          = 8192;
  localparam int ADCS_PER_CHANNEL = 2;
endpackage
