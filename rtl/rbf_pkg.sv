// Sizes and fixed numbers of the beamformer slice.
package rbf_pkg;

  // SIZE
  localparam int NUM_BEAMS      = 4;
  localparam int NUM_CHANNELS   = 32;
  localparam int NUM_BANKS      = 8;
  localparam int BANK_CHANNELS  = 4;
  localparam int NUM_PAIRS      = NUM_BEAMS * NUM_CHANNELS;
  localparam int BANK_PAIRS     = NUM_BEAMS * BANK_CHANNELS;
  localparam int NUM_ELEMENTS   = 128;
  localparam int WINDOW_POINTS  = 128;

  // FRAME
  localparam int FRAME_CYCLES   = 25;
  localparam int READ_SLOTS     = NUM_BEAMS * BANK_CHANNELS;
  localparam int FIRST_WRITE_SLOT = 16;
  localparam int BANK_BUSY_MAX  = 17;
  localparam int QUEUE_DEPTH    = 5;

  // TIME BASE
  localparam int FIXED_LATENCY  = 16;     // L, samples
  localparam int DELAY_MAX      = 1879;   // eighth samples
  localparam int FRAME_BITS     = 14;
  localparam int BEAT_BITS      = 12;
  localparam int START_TO_READ  = 10;     // line_start pin cycle to first read slot, offset 0

  // WIDTHS
  localparam int SAMPLE_BITS    = 12;
  localparam int INTERP_BITS    = 13;
  localparam int WEIGHT_BITS    = 12;
  localparam int PRODUCT_BITS   = 25;
  localparam int SUM_BITS       = 32;
  localparam int DELAY_BITS     = 13;
  localparam int FOCUS_BITS     = 11;
  localparam int STEER_BITS     = 12;

endpackage
