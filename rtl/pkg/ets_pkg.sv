package ets_pkg;

  // sample and time formats
  localparam int SAMPLE_BITS = 12;
  localparam int ADCS        = 4;
  localparam int ADC_LANES   = 2;
  localparam int STAMP_BITS  = 40;
  localparam int FINE_BITS   = 8;
  localparam int CODE_BITS   = 4;
  localparam int SMP_BITS    = ADCS * ADC_LANES * SAMPLE_BITS;

  // bin record in a 72-bit slot, all zero is the cleared record
  localparam int SUM_BITS    = 28;
  localparam int COUNT_BITS  = 16;
  localparam int RECORD_BITS = 72;
  localparam int SUM_LSB     = 0;
  localparam int COUNT_LSB   = 28;
  localparam int MIN_N_LSB   = 44;
  localparam int MAX_LSB     = 56;

  // accumulator geometry shared by both variants
  localparam int BANKS          = 4;
  localparam int ROWS_PER_BANK  = 512;
  localparam int ROW_BITS       = 9;
  localparam int RMW_LATENCY    = 4;
  localparam int SKEW_MAX       = RMW_LATENCY + 4;
  localparam int DELAY_CYCLES   = 512;
  localparam int MAX_TRIGGERS   = 65535;

  // frame format
  localparam int HEADER_WORDS   = 16;
  localparam int GEN_BITS       = 8;
  localparam logic [15:0] FRAME_MAGIC = 16'h4554;
  localparam int FRAME_VERSION  = 1;
  localparam int RING_SLOTS     = 1024;
  localparam int SLOT_WORDS     = 16384;

  // register map
  localparam logic [15:0] CORE_BASE = 16'h0100;

  // closed buffer, handed from the sequencer to the mergers and frame builder
  typedef struct packed {
    logic [GEN_BITS-1:0]   generation;
    logic [15:0]           accepted;
    logic [15:0]           declined;
    logic                  declined_saturated;
    logic                  forced;
    logic                  recovered;
    logic [STAMP_BITS-1:0] first_coarse;
  } merge_info_t;

  // assumed ADC pipeline latency in encode cycles
  localparam int ADC_LATENCY = 16;

  // bits 71:68 of a record are always zero
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [RECORD_BITS-1:0] record_update(input logic [RECORD_BITS-1:0] record,
                                                           input logic [SAMPLE_BITS-1:0] sample);
    logic [SUM_BITS-1:0]    sum;
    logic [COUNT_BITS-1:0]  count;
    logic [SAMPLE_BITS-1:0] min_n, max;
    sum   = record[SUM_LSB   +: SUM_BITS];
    count = record[COUNT_LSB +: COUNT_BITS];
    min_n = record[MIN_N_LSB +: SAMPLE_BITS];
    max   = record[MAX_LSB   +: SAMPLE_BITS];
    sum   = sum + SUM_BITS'(sample);
    count = count + 1'b1;
    if (~sample > min_n) min_n = ~sample;
    if (sample > max) max = sample;
    return {4'b0000, max, min_n, count, sum};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
