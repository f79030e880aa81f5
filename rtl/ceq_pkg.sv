// =============================================================================
// ceq_pkg.sv
// Parameters and types shared by both levels
// =============================================================================

package ceq_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int COEF_W      = 12;
  localparam int RPT_CREDITS = 4;
  localparam int PARTS       = 8;
  localparam int CHANNELS    = 8;
  localparam int PART_CHAINS = 4;
  localparam int SCAN_TOP    = 8;
  localparam int SCAN_CHAINS = PARTS * PART_CHAINS + SCAN_TOP;

  localparam int SAMPLE_W = 15;
  localparam int OUT_W    = 14;
  localparam int NOISE_W  = 16;
  localparam int THETA_W  = 12;
  localparam int OMEGA_W  = 8;

  // ---------------------------------------------------------------------------
  // Configuration addresses
  // ---------------------------------------------------------------------------

  localparam logic [15:0] ADDR_SC_BASE    = 16'h0000;
  localparam logic [15:0] ADDR_MINISLOT   = 16'h0001;
  localparam logic [15:0] ADDR_LOOP_GAIN  = 16'h0002;
  localparam logic [15:0] ADDR_NOISE_INIT = 16'h0003;
  localparam logic [15:0] ADDR_FRAME_SET  = 16'h0004;
  localparam logic [15:0] ADDR_STATUS_REQ = 16'h0005;
  localparam logic [15:0] ADDR_BIST_START = 16'h0006;
  localparam logic [15:0] ADDR_MAP_HDR    = 16'h0010;
  localparam logic [15:0] ADDR_MAP_COMMIT = 16'h0011;
  localparam logic [15:0] ADDR_MAP_ENTRY  = 16'h1000;

  // ---------------------------------------------------------------------------
  // Report kinds
  // ---------------------------------------------------------------------------

  localparam logic [3:0] RPT_BURST  = 4'd1;
  localparam logic [3:0] RPT_STATUS = 4'd2;
  localparam logic [3:0] RPT_FRAME  = 4'd3;

  // ---------------------------------------------------------------------------
  // Map entry
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [2:0] channel;
    logic [3:0] grant;
    logic [7:0] first;
    logic [3:0] count;
    logic [2:0] modulation;
    logic [1:0] pattern;
    logic [7:0] reserved;
  } map_entry_t;

  // ---------------------------------------------------------------------------
  // Frame settings, latched at sof
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [11:0] sc_base;
    logic        q16;
    logic [2:0]  kp;
    logic [2:0]  ki;
    logic [15:0] noise_init;
  } frame_cfg_t;

  // ---------------------------------------------------------------------------
  // Subcarrier from ingest to the pilot unit
  // ---------------------------------------------------------------------------

  // valid is set for every word that ingest accepts while aligned. mapped is
  // set when the word lies in a grant of a mapped frame at a symbol below K;
  // the grant fields are meaningful only then.
  typedef struct packed {
    logic        valid;
    logic [2:0]  channel;
    logic [11:0] bin;
    logic [5:0]  symbol;
    logic        last_symbol;
    logic        sos;
    logic        sof;
    logic [14:0] y_i;
    logic [14:0] y_q;
    logic        mapped;
    logic [3:0]  grant;
    logic [7:0]  first_ms;
    logic [3:0]  last_j;
    logic [7:0]  minislot;
    logic [3:0]  j;
    logic [3:0]  offset;
    logic [2:0]  modulation;
    logic [1:0]  pattern;
    logic        q16;
    logic [2:0]  kp;
    logic [2:0]  ki;
    logic [15:0] noise_init;
  } ingest_sc_t;

  // ---------------------------------------------------------------------------
  // Memory BIST request, one for each group of macros of one depth
  // ---------------------------------------------------------------------------

  // active hands the macro to the BIST. rd and wr are one access at addr in
  // this cycle. cmp asks the wrapper to compare the data of this read, when it
  // returns, with all ones (exp_one) or all zeros; clear resets its fail flag.
  typedef struct packed {
    logic       active;
    logic       rd;
    logic       wr;
    logic [7:0] addr;
    logic       wdata_one;
    logic       cmp;
    logic       exp_one;
    logic       clear;
  } bist_req_t;

  // ---------------------------------------------------------------------------
  // Grant of a subcarrier, carried beside the delay line
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic [3:0] grant;
    logic [7:0] first_ms;
    logic [3:0] last_j;
    logic [2:0] modulation;
    logic [1:0] pattern;
    logic       q16;
    logic [2:0] kp;
    logic [2:0] ki;
    logic       pilot_symbol;
    logic       first_symbol;
    logic       last_symbol;
  } grant_desc_t;

endpackage
