// ============================================================================
// conv_pkg.sv : shared sizes of the convolution engine
// ============================================================================
package conv_pkg;

  // Head sizing
  localparam int LANES          = `ifdef CONV_LANES_3 3 `else 4 `endif;
  localparam int CHANNELS       = 16;
  localparam int CLUSTERS       = 4;
  localparam int TAPS_PER_CLUSTER = 128;

  // Word formats
  localparam int SAMPLE_BITS    = 24;
  localparam int COEF_BITS      = 24;
  localparam int ACC_BITS       = 56;
  localparam int CHANNEL_BITS   = 4;
  localparam int COUNT_BITS     = 8;
  localparam int TAP_BITS       = 7;

  // Timing
  localparam int LATENCY_CYCLES = 800;
  localparam int IN_FLIGHT_MAX  = 16;

  // Tail
  localparam int MAX_PARTITIONS = 187;
  localparam int FFT_SIZE       = 1024;
  localparam int HOP            = 256;
  localparam int BINS           = 513;

  // Cluster configuration operations
  localparam logic [1:0] CFG_READ  = 2'd0;
  localparam logic [1:0] CFG_WRITE = 2'd1;
  localparam logic [1:0] CFG_CLEAR = 2'd2;

endpackage
