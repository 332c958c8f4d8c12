  // the shell has the calibration engine, table generations and CAL_K_MIN, which ets_top passes on
  `define TB_CAL_ENGINE
  `define TB_CAL_K_MIN_PARAMETER

  // smallest round of the test build, 2^8 events, so that short cases can set k = 8 to 13
  localparam int CAL_K_MIN = 8;
