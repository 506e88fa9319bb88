// ============================================================================
// kf_tile.sv : one Kalman lane with four track contexts
// ============================================================================

module kf_tile (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         load_valid,
  input  logic [223:0] load_data,

  output logic         request_valid,
  output logic [10:0]  request_address,
  output logic [1:0]   request_track,
  input  logic         request_credit,

  output logic         release_valid,
  output logic [1:0]   release_track,

  input  logic         response_valid,
  input  logic [1:0]   response_track,
  input  logic [63:0]  response_data,
  input  logic         response_overwritten,

  output logic         refit_valid,
  output logic [1:0]   refit_track,
  output logic [127:0] refit_data,
  input  logic         refit_credit,

  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam int TRACKS      = 4;
  localparam int STATE_BITS  = 198;
  localparam int STUB_BITS   = 48;
  localparam int VALUE_MAX   = 131071;

  // ==========================================================================
  // Reset and input port registers
  // ==========================================================================

  // The port valids clear from the pin so that a transfer in the first cycle
  // after reset is kept; the rest of the tile resets one cycle later.
  logic                 core_rst_n;
  logic                 load_valid_q;
  logic [223:0]         load_data_q;
  logic                 request_credit_q;
  logic                 response_valid_q;
  logic [1:0]           response_track_q;
  logic [STUB_BITS-1:0] response_data_q;
  logic                 response_overwritten_q;
  logic                 refit_credit_q;

  always_ff @(posedge clk) begin
    core_rst_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_valid_q     <= 1'b0;
      request_credit_q <= 1'b0;
      response_valid_q <= 1'b0;
      refit_credit_q   <= 1'b0;
    end else begin
      load_valid_q     <= load_valid;
      request_credit_q <= request_credit;
      response_valid_q <= response_valid;
      refit_credit_q   <= refit_credit;
    end
  end

  always_ff @(posedge clk) begin
    load_data_q            <= load_data;
    response_track_q       <= response_track;
    response_data_q        <= response_data[STUB_BITS-1:0];
    response_overwritten_q <= response_overwritten;
  end

  // ==========================================================================
  // Control
  // ==========================================================================

  logic [3:0]  header_write;
  logic [3:0]  row_write;
  logic [3:0]  stub_write;
  logic        issue_valid;
  logic [1:0]  issue_track;
  logic        issue_from_port;
  logic        issue_cluster;
  logic [11:0] steps;
  logic [11:0] address_index;
  logic        request_send;
  logic [1:0]  request_select;
  logic        request_from_load;
  logic        release_send;
  logic [1:0]  release_select;
  logic        refit_send;
  logic [1:0]  refit_select;
  logic        done_valid;
  logic [1:0]  done_track;

  kf_tile_control u_control (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .load_valid        (load_valid_q),
    .load_context      (load_data_q[1:0]),
    .header_write      (header_write),
    .row_write         (row_write),
    .response_valid    (response_valid_q),
    .response_track    (response_track_q),
    .stub_write        (stub_write),
    .done_valid        (done_valid),
    .done_track        (done_track),
    .issue_valid       (issue_valid),
    .issue_track       (issue_track),
    .issue_from_port   (issue_from_port),
    .issue_cluster     (issue_cluster),
    .steps             (steps),
    .address_index     (address_index),
    .request_credit    (request_credit_q),
    .request_send      (request_send),
    .request_track     (request_select),
    .request_from_load (request_from_load),
    .release_send      (release_send),
    .release_track     (release_select),
    .refit_credit      (refit_credit_q),
    .refit_send        (refit_send),
    .refit_track       (refit_select)
  );

  // ==========================================================================
  // Initial context from the header beat
  // ==========================================================================

  function automatic logic [17:0] expand(input logic [5:0] code);
    logic [17:0] value;
    value = 18'({1'b1, code[1:0]}) << code[5:2];
    if (code == '0) begin
      return '0;
    end else if (value[17]) begin
      return 18'(VALUE_MAX);
    end
    return value;
  endfunction

  logic [STATE_BITS-1:0] initial_state;

  // Update 1 carries the seed variances in its noise codes
  assign initial_state = {
    18'd0,                         // chi
    expand(load_data_q[219:214]),  // c_zz from scat_zt_1
    18'd0,                         // c_tz
    expand(load_data_q[213:208]),  // c_tt from scat_z_1
    expand(load_data_q[207:202]),  // c_phiphi from brem_1
    18'd0,                         // c_kphi
    expand(load_data_q[201:196]),  // c_kk from scat_phi_1
    load_data_q[81:10]             // z0, t, phi0, k
  };

  // ==========================================================================
  // Track contexts
  // ==========================================================================

  logic [STATE_BITS-1:0] done_state;
  logic                  done_clamp;
  logic                  done_saturation;

  logic [STATE_BITS-1:0] context_state        [TRACKS];
  logic [7:0]            context_tag          [TRACKS];
  logic [2:0]            context_status       [TRACKS];
  logic [17:0]           context_cluster_phi  [TRACKS];
  logic [17:0]           context_cluster_z    [TRACKS];
  logic [10:0]           context_address      [TRACKS];
  logic [35:0]           context_coefficients [TRACKS];
  logic [STUB_BITS-1:0]  context_stub         [TRACKS];

  for (genvar track = 0; track < TRACKS; track++) begin : g_context
    kf_tile_context u_context (
      .clk              (clk),
      .rst_n            (core_rst_n),
      .scan_en          (scan_en),
      .header_write     (header_write[track]),
      .row_write        (row_write[track]),
      .done_write       (done_valid && done_track == 2'(track)),
      .stub_write       (stub_write[track]),
      .steps            (steps[3*track +: 3]),
      .address_index    (address_index[3*track +: 3]),
      .load_data        (load_data_q),
      .initial_state    (initial_state),
      .done_state       (done_state),
      .done_clamp       (done_clamp),
      .done_saturation  (done_saturation),
      .stub_data        (response_data_q),
      .stub_overwritten (response_overwritten_q),
      .state            (context_state[track]),
      .tag              (context_tag[track]),
      .status           (context_status[track]),
      .cluster_phi      (context_cluster_phi[track]),
      .cluster_z        (context_cluster_z[track]),
      .stub_address     (context_address[track]),
      .coefficients     (context_coefficients[track]),
      .held_stub        (context_stub[track])
    );
  end

  // ==========================================================================
  // Step engine
  // ==========================================================================

  logic [STUB_BITS-1:0] issue_stub;
  logic [17:0]          issue_phi;
  logic [17:0]          issue_z;
  logic [11:0]          issue_radius;

  assign issue_stub   = issue_from_port ? response_data_q : context_stub[issue_track];
  assign issue_phi    = issue_cluster ? context_cluster_phi[issue_track] : issue_stub[17:0];
  assign issue_z      = issue_cluster ? context_cluster_z[issue_track] : issue_stub[35:18];
  assign issue_radius = issue_cluster ? 12'(kf_pkg::R_CAL) : issue_stub[47:36];

  kf_step u_step (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .issue_valid        (issue_valid),
    .issue_track        (issue_track),
    .issue_state        (context_state[issue_track]),
    .issue_phi          (issue_phi),
    .issue_z            (issue_z),
    .issue_radius       (issue_radius),
    .issue_coefficients (context_coefficients[issue_track]),
    .done_valid         (done_valid),
    .done_track         (done_track),
    .done_state         (done_state),
    .done_clamp         (done_clamp),
    .done_saturation    (done_saturation)
  );

  // ==========================================================================
  // Output port registers
  // ==========================================================================

  logic [STATE_BITS-1:0] result_state;

  assign result_state = context_state[refit_select];

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      request_valid <= 1'b0;
      release_valid <= 1'b0;
      refit_valid   <= 1'b0;
    end else begin
      request_valid <= request_send;
      release_valid <= release_send;
      refit_valid   <= refit_send;
    end
  end

  always_ff @(posedge clk) begin
    request_track   <= request_select;
    request_address <= request_from_load ? load_data_q[128:118] : context_address[request_select];
    release_track   <= release_select;
    refit_track     <= refit_select;
    refit_data      <= {27'd0, context_status[refit_select], result_state[197:180], result_state[71:0],
                        context_tag[refit_select]};
  end

  // Scan chains are inserted by the flow
  assign scan_out = '0;

endmodule
