// ============================================================================
// irc_pkg.sv -- shared sizes, formats and stream types
// ============================================================================

package irc_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int TRACKS          = 4;
  localparam int BEAMS           = 8;
  localparam int LAGS            = 128;
  localparam int BINS            = 16;
  localparam int LANES           = 4;
  localparam int BINS_PER_LANE   = BINS / LANES;
  localparam int SLOT_CYCLES     = 3;
  localparam int BLOCK_SLOTS     = 200;
  localparam int MAX_COH_BLOCKS  = 200;
  localparam int MAX_SEC_INTERVALS = 1000;
  localparam int REFL_OFFSET     = 512;
  localparam int BOUNDARY_OFFSET = 32;
  localparam int WINDOW_MAX      = 160000;
  localparam int RING_LOG2       = 18;
  localparam int MAP_WORDS       = LAGS * BINS;

  // ---------------------------------------------------------------- NCO
  localparam logic [31:0] BIN_STEP   = 32'd26844;
  localparam int          TABLE_LOG2 = 10;
  localparam int          PHASOR_FRAC = 17;

  // ---------------------------------------------------------------- samples
  // {valid, I, Q}; an invalid sample carries zero data
  typedef struct packed {
    logic              valid;
    logic signed [3:0] i;
    logic signed [3:0] q;
  } sample_t;

  // ---------------------------------------------------------------- timeline
  // Travels with every reflected-timeline stream, one strobe per slot. The
  // tag holds the low bits of the tag of the second that the slot belongs
  // to. It is three bits wide because a fourth would take the SRAM delay
  // line's slot word past the 108 bits of its three EBRs.
  localparam int TAG_BITS = 3;

  typedef struct packed {
    logic                strobe;
    logic [7:0]          slot;
    logic [7:0]          block;
    logic [9:0]          interval;
    logic                first_block;
    logic                last_block;
    logic                first_interval;
    logic                last_interval;
    logic                restart;
    logic [TAG_BITS-1:0] tag;
    logic                prepare;
  } timeline_t;

  // ---------------------------------------------------------------- steering values of one interval
  typedef struct packed {
    logic [17:0]        window;
    logic signed [31:0] doppler;
    logic [15:0]        seq_num;
  } steer_t;

  // ---------------------------------------------------------------- lag sums
  // One lag per valid cycle, at most one every fourth cycle.
  typedef struct packed {
    logic                valid;
    logic [7:0]          lag;
    logic signed [15:0]  i;
    logic signed [15:0]  q;
    logic [7:0]          block;
    logic [9:0]          interval;
    logic                first_block;
    logic                last_block;
    logic                first_interval;
    logic                last_interval;
    logic                restart;
    logic [TAG_BITS-1:0] tag;
    steer_t              steer;
  } lagsum_t;

  // ---------------------------------------------------------------- frame
  typedef struct packed {
    logic [7:0] coh_blocks;
    logic [9:0] sec_intervals;
    logic [4:0] pre_shift;
    logic [4:0] post_shift;
  } frame_cfg_t;

  // ---------------------------------------------------------------- steering
  typedef struct packed {
    logic signed [39:0] delay;
    logic signed [39:0] delay_rate;
    logic signed [31:0] delay_accel;
    logic signed [31:0] doppler;
    logic signed [31:0] doppler_rate;
    logic [17:0]        lead;
    logic [15:0]        seq_num;
  } steer_model_t;

  // ---------------------------------------------------------------- per-second status
  // Describes the second that ended at the last reflected-timeline second
  // start; held for one whole second.
  typedef struct packed {
    logic [15:0] flags;
    logic [3:0]  pps_state;
    logic [31:0] second;
    logic [1:0]  dev_direct;
    logic [1:0]  dev_reflected;
    logic [7:0]  devcount_direct;
    logic [7:0]  devcount_reflected;
    logic [31:0] m2m_direct;
    logic [31:0] m2m_reflected;
  } align_status_t;

  typedef struct packed {
    logic [31:0] dir_invalid;
    logic [31:0] refl_invalid;
    logic [31:0] dropped;
  } path_status_t;

  // ---------------------------------------------------------------- header
  localparam int FLAG_ANY          = 0;
  localparam int FLAG_NOT_LOCKED   = 1;
  localparam int FLAG_REACQUIRED   = 2;
  localparam int FLAG_PROVISIONAL  = 3;
  localparam int FLAG_MARKER_MISS  = 4;
  localparam int FLAG_UP_CLOCK     = 5;
  localparam int FLAG_DN_CLOCK     = 6;
  localparam int FLAG_REFERENCE    = 7;
  localparam int FLAG_PPS_MISSING  = 8;
  localparam int FLAG_INVALID      = 9;
  localparam int FLAG_SRAM_DROP    = 10;
  localparam int FLAG_SATURATED    = 11;
  localparam int FLAG_PARTIAL      = 12;

  localparam logic [3:0] PPS_FREE      = 4'd0;
  localparam logic [3:0] PPS_LOCKED    = 4'd1;
  localparam logic [3:0] PPS_FLYWHEEL  = 4'd2;
  localparam logic [3:0] PPS_OUTSIDE   = 4'd3;
  localparam logic [3:0] PPS_REFERENCE = 4'd4;

endpackage
