// ============================================================================
// kf_step.sv : modulo-scheduled Kalman step datapath
// ============================================================================

module kf_step
  import kf_pkg::*;
  import kf_schedule_pkg::*;
#(
  parameter int MULTIPLIERS = kf_pkg::MULTIPLIERS
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   issue_valid,
  input  logic [1:0]             issue_track,
  input  logic [STATE_WIDTH-1:0] issue_state,
  input  logic [WORD-1:0]        issue_phi,
  input  logic [WORD-1:0]        issue_z,
  input  logic [RADIUS-1:0]      issue_radius,
  input  logic [UPDATE_WIDTH-1:0] issue_coefficients,

  output logic                   done_valid,
  output logic [1:0]             done_track,
  output logic [STATE_WIDTH-1:0] done_state,
  output logic                   done_clamp,
  output logic                   done_saturation
);

  localparam int TABLE    = MULTIPLIERS - 6;
  localparam int INTERVAL = schedule_interval(TABLE);
  localparam int LATENCY  = schedule_latency(TABLE);
  localparam int DONE_AGE = LATENCY - 1;

  // ==========================================================================
  // Step ages
  // ==========================================================================

  // age_valid[a]: a step issued a cycles ago is in flight
  logic [LATENCY:0] age_valid;

  assign age_valid[0] = issue_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      age_valid[LATENCY:1] <= '0;
    end else begin
      age_valid[LATENCY:1] <= age_valid[LATENCY-1:0];
    end
  end

  // ==========================================================================
  // Values at their first age
  // ==========================================================================

  logic [WORD-1:0] transient [VALUES];

  // issue ports
  assign transient[VALUE_RADIUS]  = WORD'(issue_radius);
  assign transient[VALUE_CHI]     = issue_state[STATE_CHI +: WORD];
  assign transient[VALUE_TRACK]   = WORD'(issue_track);
  assign transient[VALUE_A_PHI]   = issue_state[STATE_K +: WORD];
  assign transient[VALUE_B_PHI]   = issue_state[STATE_PHI0 +: WORD];
  assign transient[VALUE_C_AA_PHI] = issue_state[STATE_C_KK +: WORD];
  assign transient[VALUE_C_AB_PHI] = issue_state[STATE_C_KPHI +: WORD];
  assign transient[VALUE_C_BB_PHI] = issue_state[STATE_C_PHIPHI +: WORD];
  assign transient[VALUE_M_PHI]   = issue_phi;
  assign transient[VALUE_A_Z]     = issue_state[STATE_T +: WORD];
  assign transient[VALUE_B_Z]     = issue_state[STATE_Z0 +: WORD];
  assign transient[VALUE_C_AA_Z]  = issue_state[STATE_C_TT +: WORD];
  assign transient[VALUE_C_AB_Z]  = issue_state[STATE_C_TZ +: WORD];
  assign transient[VALUE_C_BB_Z]  = issue_state[STATE_C_ZZ +: WORD];
  assign transient[VALUE_M_Z]     = issue_z;

  // expanded coefficient codes
  assign transient[VALUE_RES_PHI]     = WORD'(expand(issue_coefficients[CODE_RES_PHI +: CODE]));
  assign transient[VALUE_SC_PHI]      = WORD'(expand(issue_coefficients[CODE_SCAT_PHI +: CODE]));
  assign transient[VALUE_E_NOISE_PHI] = WORD'(expand(issue_coefficients[CODE_BREM +: CODE]));
  assign transient[VALUE_RES_Z]       = WORD'(expand(issue_coefficients[CODE_RES_Z +: CODE]));
  assign transient[VALUE_SC_Z]        = WORD'(expand(issue_coefficients[CODE_SCAT_Z +: CODE]));
  assign transient[VALUE_E_NOISE_Z]   = WORD'(expand(issue_coefficients[CODE_SCAT_ZT +: CODE]));

  // |a| limited to WORD_MAX
  logic [WORD-1:0] slope_phi;
  logic [WORD-1:0] slope_z;
  logic            slope_clip_phi;
  logic            slope_clip_z;

  assign slope_phi      = issue_state[STATE_K +: WORD];
  assign slope_z        = issue_state[STATE_T +: WORD];
  assign slope_clip_phi = slope_phi == {1'b1, {(WORD-1){1'b0}}};
  assign slope_clip_z   = slope_z == {1'b1, {(WORD-1){1'b0}}};

  assign transient[VALUE_A_ABS_PHI] = slope_clip_phi ? WORD'(WORD_MAX) : (slope_phi[WORD-1] ? -slope_phi : slope_phi);
  assign transient[VALUE_A_ABS_Z]   = slope_clip_z ? WORD'(WORD_MAX) : (slope_z[WORD-1] ? -slope_z : slope_z);

  // unit results
  logic [WORD-1:0] unit_result  [MULTIPLIERS];
  logic            unit_clipped [MULTIPLIERS];

  for (genvar v = 0; v < VALUES; v++) begin : g_unit_value
    if (value_source(v) == SOURCE_UNIT) begin : g_result
      assign transient[v] = unit_result[op_unit(TABLE, value_producer(v))];
    end
  end

  // normalize and seed
  logic clamped_phi;
  logic clamped_z;

  kf_recip_seed u_recip_phi (
    .clk        (clk),
    .variance   (unit_result[op_unit(TABLE, OP_S_PHI)]),
    .normalized (transient[VALUE_SN_PHI]),
    .seed       (transient[VALUE_Y0_PHI]),
    .exponent   (transient[VALUE_E_PHI][4:0]),
    .clamped    (clamped_phi)
  );

  kf_recip_seed u_recip_z (
    .clk        (clk),
    .variance   (unit_result[op_unit(TABLE, OP_S_Z)]),
    .normalized (transient[VALUE_SN_Z]),
    .seed       (transient[VALUE_Y0_Z]),
    .exponent   (transient[VALUE_E_Z][4:0]),
    .clamped    (clamped_z)
  );

  assign transient[VALUE_E_PHI][WORD-1:5] = '0;
  assign transient[VALUE_E_Z][WORD-1:5]   = '0;

  // ==========================================================================
  // Holding windows
  // ==========================================================================

  // Window w of a value holds it for the step whose age lies in
  // [age + 1 + w * II, age + (w + 1) * II]. Steps in flight are II apart or
  // more, so each window serves one step at a time and windows shift at
  // fixed ages instead of being indexed by step. Window 0 of an issue value
  // is its issue register, because no product starts in the issue cycle.
  logic [WORD-1:0] hold [VALUES][WINDOWS_MAX];

  for (genvar v = 0; v < VALUES; v++) begin : g_value
    localparam int AGE   = value_age(TABLE, v);
    localparam int COUNT = value_windows(TABLE, v);
    localparam int WIDTH = value_width(v);

    for (genvar w = 0; w < WINDOWS_MAX; w++) begin : g_window
      if (w < COUNT) begin : g_held
        logic [WIDTH-1:0] held;

        if (w == 0) begin : g_first
          always_ff @(posedge clk) begin
            if (age_valid[AGE]) begin
              held <= transient[v][WIDTH-1:0];
            end
          end
        end else begin : g_later
          always_ff @(posedge clk) begin
            if (age_valid[AGE + w * INTERVAL]) begin
              held <= hold[v][w-1][WIDTH-1:0];
            end
          end
        end

        if (WIDTH == WORD) begin : g_word
          assign hold[v][w] = held;
        end else begin : g_narrow
          assign hold[v][w] = WORD'(held);
        end
      end else begin : g_unused
        assign hold[v][w] = '0;
      end
    end
  end

  // ==========================================================================
  // Operands
  // ==========================================================================

  // An operation's operands are selected by the age flop of its start. A
  // select flop of its own would equal that flop, and synthesis merges the two.
  logic [WORD-1:0] operand [OPERATIONS][PORTS];

  for (genvar op = 0; op < OPERATIONS; op++) begin : g_operation
    localparam int START = op_start(TABLE, op);

    for (genvar port = 0; port < PORTS; port++) begin : g_port
      localparam int V = op_port(op, port);

      if (V == VALUE_NONE) begin : g_zero
        assign operand[op][port] = '0;
      end else begin : g_read
        localparam int AGE = value_age(TABLE, V);

        if (START == AGE) begin : g_bypass
          assign operand[op][port] = transient[V];
        end else begin : g_window
          assign operand[op][port] = hold[V][(START - AGE - 1) / INTERVAL];
        end
      end
    end
  end

  // ==========================================================================
  // Multiply-add units
  // ==========================================================================

  // Whether some operation of a unit raises a control flag
  function automatic logic unit_raises(input int unit, input logic [OPERATIONS-1:0] flags);
    logic raised;
    raised = 1'b0;
    for (int op = 0; op < OPERATIONS; op++) begin
      if (op_unit(TABLE, op) == unit && flags[op]) begin
        raised = 1'b1;
      end
    end
    return raised;
  endfunction

  for (genvar u = 0; u < MULTIPLIERS; u++) begin : g_unit
    logic [WORD-1:0] operand_a;
    logic [WORD-1:0] operand_b;
    logic [WORD:0]   addend_first;
    logic [WORD-1:0] addend_second;
    logic            subtract_second;
    logic            subtract_product;
    logic            negate_product;
    logic [25:0]     shift_select;

    // one operation per unit is selected in any cycle
    always_comb begin
      operand_a        = '0;
      operand_b        = '0;
      addend_first     = '0;
      addend_second    = '0;
      subtract_second  = 1'b0;
      subtract_product = 1'b0;
      negate_product   = 1'b0;
      shift_select     = '0;
      for (int op = 0; op < OPERATIONS; op++) begin
        if (op_unit(TABLE, op) == u && age_valid[op_start(TABLE, op)]) begin
          operand_a        = operand_a | operand[op][PORT_A];
          operand_b        = operand_b | operand[op][PORT_B];
          addend_second    = addend_second | operand[op][PORT_SECOND];
          subtract_second  = subtract_second | OP_SUBTRACT_SECOND[op];
          subtract_product = subtract_product | OP_SUBTRACT_PRODUCT[op];
          negate_product   = negate_product | OP_NEGATE[op];
          if (OP_ADDEND_CONSTANT[op]) begin
            addend_first = addend_first | (WORD + 1)'(WORD_MAX + 1);
          end else begin
            addend_first = addend_first | {operand[op][PORT_ADDEND][WORD-1], operand[op][PORT_ADDEND]};
          end
          if (OP_SHIFT_VARIABLE[op]) begin
            shift_select = shift_select | (26'(1) << (op_shift(op) - int'(operand[op][PORT_EXPONENT][4:0])));
          end else begin
            shift_select = shift_select | (26'(1) << op_shift(op));
          end
        end
      end
    end

    kf_mac #(
      .SHIFT_MASK            (unit_shift_mask(TABLE, u)),
      .NEGATE_USED           (unit_raises(u, OP_NEGATE)),
      .SUBTRACT_PRODUCT_USED (unit_raises(u, OP_SUBTRACT_PRODUCT)),
      .SUBTRACT_SECOND_USED  (unit_raises(u, OP_SUBTRACT_SECOND))
    ) u_mac (
      .clk              (clk),
      .operand_a        (operand_a),
      .operand_b        (operand_b),
      .addend_first     (addend_first),
      .addend_second    (addend_second),
      .subtract_second  (subtract_second),
      .subtract_product (subtract_product),
      .negate_product   (negate_product),
      .shift_select     (shift_select),
      .result           (unit_result[u]),
      .clipped          (unit_clipped[u])
    );
  end

  // ==========================================================================
  // Status flags
  // ==========================================================================

  // clip_at[a] and clamp_at[a]: flags raised for the step of age a
  logic [DONE_AGE:0] clip_at;
  logic [DONE_AGE:0] clamp_at;

  always_comb begin
    clip_at     = '0;
    clamp_at    = '0;
    clip_at[0]  = slope_clip_phi || slope_clip_z;
    for (int op = 0; op < OPERATIONS; op++) begin
      clip_at[op_start(TABLE, op) + 2] = clip_at[op_start(TABLE, op) + 2] | unit_clipped[op_unit(TABLE, op)];
    end
    clamp_at[value_age(TABLE, VALUE_SN_PHI)] = clamped_phi;
    clamp_at[value_age(TABLE, VALUE_SN_Z)]   = clamp_at[value_age(TABLE, VALUE_SN_Z)] | clamped_z;
  end

  // flags gathered so far by the step of each age
  logic [DONE_AGE:0] clip_seen;
  logic [DONE_AGE:0] clamp_seen;

  assign clip_seen[0]  = 1'b0;
  assign clamp_seen[0] = 1'b0;

  always_ff @(posedge clk) begin
    clip_seen[DONE_AGE:1]  <= clip_seen[DONE_AGE-1:0] | clip_at[DONE_AGE-1:0];
    clamp_seen[DONE_AGE:1] <= clamp_seen[DONE_AGE-1:0] | clamp_at[DONE_AGE-1:0];
  end

  // ==========================================================================
  // Write-back
  // ==========================================================================

  logic [WORD-1:0] final_value [VALUES];

  for (genvar v = 0; v < VALUES; v++) begin : g_final
    localparam int AGE = value_age(TABLE, v);

    if (AGE == DONE_AGE) begin : g_bypass
      assign final_value[v] = transient[v];
    end else if (AGE < DONE_AGE) begin : g_window
      assign final_value[v] = hold[v][(DONE_AGE - AGE - 1) / INTERVAL];
    end else begin : g_late
      assign final_value[v] = '0;
    end
  end

  // chi' = sat(chi + Xphi + Xz), the chi terms are never clipped
  logic signed [WORD+1:0] chi_sum;
  logic                   chi_clip;
  logic [WORD-1:0]        chi_new;

  assign chi_sum = (WORD + 2)'($signed(final_value[VALUE_CHI])) +
                   (WORD + 2)'($signed(final_value[VALUE_X_PHI])) +
                   (WORD + 2)'($signed(final_value[VALUE_X_Z]));
  assign chi_clip = (chi_sum > (WORD + 2)'(WORD_MAX)) || (chi_sum < (WORD + 2)'(WORD_MIN));

  always_comb begin
    if (chi_sum > (WORD + 2)'(WORD_MAX)) begin
      chi_new = WORD'(WORD_MAX);
    end else if (chi_sum < (WORD + 2)'(WORD_MIN)) begin
      chi_new = WORD'(WORD_MIN);
    end else begin
      chi_new = chi_sum[WORD-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (age_valid[DONE_AGE]) begin
      done_track      <= final_value[VALUE_TRACK][1:0];
      done_clamp      <= clamp_seen[DONE_AGE] || clamp_at[DONE_AGE];
      done_saturation <= clip_seen[DONE_AGE] || clip_at[DONE_AGE] || chi_clip;
      done_state      <= {chi_new,
                          final_value[VALUE_C_BB_NEW_Z],
                          final_value[VALUE_C_AB_NEW_Z],
                          final_value[VALUE_C_AA_NEW_Z],
                          final_value[VALUE_C_BB_NEW_PHI],
                          final_value[VALUE_C_AB_NEW_PHI],
                          final_value[VALUE_C_AA_NEW_PHI],
                          final_value[VALUE_B_NEW_Z],
                          final_value[VALUE_A_NEW_Z],
                          final_value[VALUE_B_NEW_PHI],
                          final_value[VALUE_A_NEW_PHI]};
    end
  end

  assign done_valid = age_valid[LATENCY];

  // ==========================================================================
  // Issue grid
  // ==========================================================================

  // A step issued while another is between ages 1 and DONE_AGE must be a
  // multiple of II behind it, or two steps would share a unit slot.
  logic off_grid;

  always_comb begin
    off_grid = 1'b0;
    for (int a = 1; a <= DONE_AGE; a++) begin
      if (age_valid[a] && (a % INTERVAL) != 0) begin
        off_grid = 1'b1;
      end
    end
  end

`ifndef SYNTHESIS
  // Armed once a reset has been seen, since a gate-level run starts from
  // random state and the tile's reset arrives some cycles after the port's.
  // The mark is wide, so that a random start value cannot arm it.
  localparam logic [31:0] ARMED = 32'h5a3c_96e1;

  logic [31:0] armed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed_q <= ARMED;
    end
    if (rst_n && issue_valid && armed_q == ARMED) begin
      issue_on_grid : assert (!off_grid);
    end
  end
`endif

endmodule
