// Sizes shared by the partition and the top level.
package equalizer_pkg;

  localparam int LANES = 2;               // complex MAC lanes per carrier, 2 or 3
  localparam int TAPS_PER_LANE = 8;
  localparam int TAPS = LANES * TAPS_PER_LANE;
  localparam int CARRIERS = 4;

  localparam int SAMPLE_BITS = 10;
  localparam int COEF_BITS = 10;
  localparam int DIGIT_BITS = 15;         // five Booth digits of 3 bits
  localparam int MASTER_BITS = 24;
  localparam int OUT_BITS = 12;
  localparam int DECISION_BITS = 6;
  localparam int ERROR_BITS = 6;
  localparam int UPDATE_SAMPLE_BITS = 3;
  localparam int CORRELATOR_BITS = 17;
  localparam int TRANSFER_BITS = 16;

  localparam int SYMBOL_CYCLES = 8;
  localparam int BLOCK_SYMBOLS = 32;
  localparam int LATENCY = 9;
  localparam int RUN_EDGE = 320;          // first edge after reset that accepts a sample

endpackage
