// ============================================================================
// kf_pkg.sv : refit block sizes, word fields and functions
// ============================================================================

package kf_pkg;

  // ==========================================================================
  // Tile sizing
  // ==========================================================================

  localparam int MULTIPLIERS         = 6;
  localparam int II                  = (36 + MULTIPLIERS - 1) / MULTIPLIERS;
  localparam int SCHEDULE            = MULTIPLIERS - 6;
  localparam int STEP_LATENCY        = kf_schedule_pkg::schedule_latency(SCHEDULE);
  localparam int RELEASE_TO_RESPONSE = 3;
  localparam int STEPS               = 7;
  localparam int CONTEXTS            = 4;

  // ==========================================================================
  // Arithmetic
  // ==========================================================================

  localparam int WORD       = 18;
  localparam int WORD_MAX   = 131071;
  localparam int WORD_MIN   = -131072;
  localparam int CODE       = 6;
  localparam int R_CAL      = 2580;
  localparam int RADIUS     = 12;

  // ==========================================================================
  // Context state (step engine)
  // ==========================================================================

  localparam int STATE_WIDTH    = 198;
  localparam int STATE_K        = 0;
  localparam int STATE_PHI0     = 18;
  localparam int STATE_T        = 36;
  localparam int STATE_Z0       = 54;
  localparam int STATE_C_KK     = 72;
  localparam int STATE_C_KPHI   = 90;
  localparam int STATE_C_PHIPHI = 108;
  localparam int STATE_C_TT     = 126;
  localparam int STATE_C_TZ     = 144;
  localparam int STATE_C_ZZ     = 162;
  localparam int STATE_CHI      = 180;

  // ==========================================================================
  // Coefficient codes of one update
  // ==========================================================================

  localparam int UPDATE_WIDTH   = 36;
  localparam int ROW_WIDTH      = 256;
  localparam int CODE_RES_PHI   = 0;
  localparam int CODE_RES_Z     = 6;
  localparam int CODE_SCAT_PHI  = 12;
  localparam int CODE_BREM      = 18;
  localparam int CODE_SCAT_Z    = 24;
  localparam int CODE_SCAT_ZT   = 30;

  // ==========================================================================
  // Stub
  // ==========================================================================

  localparam int STUB_WIDTH = 64;
  localparam int STUB_PHI   = 0;
  localparam int STUB_Z     = 18;
  localparam int STUB_R     = 36;
  localparam int STUB_START = 63;

  // ==========================================================================
  // Load beats
  // ==========================================================================

  localparam int LOAD_WIDTH       = 224;
  localparam int LOAD_CONTEXT     = 0;
  localparam int LOAD_TAG         = 2;
  localparam int LOAD_K           = 10;
  localparam int LOAD_PHI0        = 28;
  localparam int LOAD_T           = 46;
  localparam int LOAD_Z0          = 64;
  localparam int LOAD_CLUSTER_PHI = 82;
  localparam int LOAD_CLUSTER_Z   = 100;
  localparam int LOAD_ADDRESS     = 118;
  localparam int LOAD_ROW_LOW     = 184;
  localparam int ROW_LOW_WIDTH    = 40;
  localparam int ROW_HIGH_WIDTH   = 216;
  localparam int ADDRESS          = 11;
  localparam int TAG              = 8;

  // ==========================================================================
  // Result word
  // ==========================================================================

  localparam int RESULT_WIDTH       = 128;
  localparam int RESULT_TAG         = 0;
  localparam int RESULT_K           = 8;
  localparam int RESULT_PHI0        = 26;
  localparam int RESULT_T           = 44;
  localparam int RESULT_Z0          = 62;
  localparam int RESULT_CHI         = 80;
  localparam int RESULT_OVERWRITTEN = 98;
  localparam int RESULT_CLAMP       = 99;
  localparam int RESULT_SATURATION  = 100;

  // ==========================================================================
  // Functions
  // ==========================================================================

  // X(c): (4 + c[1:0]) << c[5:2], limited to WORD_MAX, and X(0) = 0
  function automatic logic [16:0] expand(input logic [CODE-1:0] code);
    logic [20:0] value;

    value = 21'(3'd4 + 3'(code[1:0])) << code[5:2];
    if (code == '0) begin
      return '0;
    end
    if (value > 21'(WORD_MAX)) begin
      return 17'(WORD_MAX);
    end
    return value[16:0];
  endfunction

endpackage
