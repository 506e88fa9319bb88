// ============================================================================
// kf_merge_stage.sv : result merge stage for one tile column
// ============================================================================

module kf_merge_stage #(
  parameter int COLUMN = 0,
  parameter int WIDTH  = 101
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             north_valid,
  input  logic [1:0]       north_track,
  input  logic [WIDTH-1:0] north_data,
  output logic             north_credit,
  input  logic             south_valid,
  input  logic [1:0]       south_track,
  input  logic [WIDTH-1:0] south_data,
  output logic             south_credit,

  output logic             north_free_valid,
  output logic [1:0]       north_free_track,
  output logic             south_free_valid,
  output logic [1:0]       south_free_track,

  input  logic             upstream_valid,
  input  logic [WIDTH-1:0] upstream_data,
  output logic             upstream_take,

  output logic             stage_valid,
  output logic [WIDTH-1:0] stage_data,
  input  logic             stage_take
);

  // The upstream chain carries the results of 2 x COLUMN tiles, so it gets
  // that many turns for each turn of the two local tiles
  localparam int UPSTREAM_TURNS = 2 * COLUMN;
  localparam int TURN_BITS      = (UPSTREAM_TURNS > 1) ? $clog2(UPSTREAM_TURNS) : 1;

  logic                 stage_valid_q;
  logic [WIDTH-1:0]     stage_data_q;
  logic                 phase_north_q;
  logic                 phase_south_q;
  logic                 phase_upstream_q;
  logic [TURN_BITS-1:0] turns_q;
  logic                 north_credit_q;
  logic                 south_credit_q;
  logic                 north_free_valid_q;
  logic [1:0]           north_free_track_q;
  logic                 south_free_valid_q;
  logic [1:0]           south_free_track_q;

  logic                 north_ready;
  logic [1:0]           north_slot;
  logic [WIDTH-1:0]     north_entry [2];
  logic                 south_ready;
  logic [1:0]           south_slot;
  logic [WIDTH-1:0]     south_entry [2];
  logic                 north_accept;
  logic                 south_accept;
  logic                 upstream_ready;
  logic                 want_north;
  logic                 want_south;
  logic                 want_upstream;
  logic                 pick_north;
  logic                 pick_south;
  logic                 pick_upstream;

  // ==========================================================================
  // Receive buffers
  // ==========================================================================

  kf_merge_receive #(
    .WIDTH (WIDTH)
  ) u_north (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (north_valid),
    .write_data   (north_data),
    .write_accept (north_accept),
    .head_valid   (north_ready),
    .head_slot    (north_slot),
    .entry_data   (north_entry),
    .head_pop     (pick_north)
  );

  kf_merge_receive #(
    .WIDTH (WIDTH)
  ) u_south (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .write_valid  (south_valid),
    .write_data   (south_data),
    .write_accept (south_accept),
    .head_valid   (south_ready),
    .head_slot    (south_slot),
    .entry_data   (south_entry),
    .head_pop     (pick_south)
  );

  // Context free and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      north_free_valid_q <= 1'b0;
      south_free_valid_q <= 1'b0;
      north_credit_q     <= 1'b0;
      south_credit_q     <= 1'b0;
    end else begin
      north_free_valid_q <= north_accept;
      south_free_valid_q <= south_accept;
      north_credit_q     <= pick_north;
      south_credit_q     <= pick_south;
    end
  end

  always_ff @(posedge clk) begin
    north_free_track_q <= north_track;
    south_free_track_q <= south_track;
  end

  assign north_free_valid = north_free_valid_q;
  assign north_free_track = north_free_track_q;
  assign south_free_valid = south_free_valid_q;
  assign south_free_track = south_free_track_q;
  assign north_credit     = north_credit_q;
  assign south_credit     = south_credit_q;

  // ==========================================================================
  // Weighted round robin
  // ==========================================================================

  // The stage loads only while empty, so no ready runs along the chain and
  // each stage passes a result every other cycle at most
  assign upstream_ready = (UPSTREAM_TURNS > 0) & upstream_valid;

  // The phase orders the sources as north, south, upstream, as south,
  // upstream, north, or as upstream, north, south. It is one-hot, and the
  // wants leave out the stage register, so that the data multiplexer's
  // selects lie two gates from registers.
  assign want_north    = north_ready
                       & (phase_north_q
                          | (phase_south_q    & !south_ready & !upstream_ready)
                          | (phase_upstream_q & !upstream_ready));
  assign want_south    = south_ready
                       & (phase_south_q
                          | (phase_north_q    & !north_ready)
                          | (phase_upstream_q & !upstream_ready & !north_ready));
  assign want_upstream = upstream_ready
                       & (phase_upstream_q
                          | (phase_south_q & !south_ready)
                          | (phase_north_q & !north_ready & !south_ready));

  assign pick_north    = !stage_valid_q & want_north;
  assign pick_south    = !stage_valid_q & want_south;
  assign pick_upstream = !stage_valid_q & want_upstream;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_north_q    <= 1'b1;
      phase_south_q    <= 1'b0;
      phase_upstream_q <= 1'b0;
      turns_q          <= '0;
    end else begin
      if (pick_north) begin
        phase_north_q    <= 1'b0;
        phase_south_q    <= 1'b1;
        phase_upstream_q <= 1'b0;
        turns_q          <= '0;
      end else if (pick_south) begin
        phase_north_q    <= (UPSTREAM_TURNS == 0);
        phase_south_q    <= 1'b0;
        phase_upstream_q <= (UPSTREAM_TURNS > 0);
        turns_q          <= '0;
      end else if (pick_upstream) begin
        if (int'(turns_q) == UPSTREAM_TURNS - 1) begin
          phase_north_q    <= 1'b1;
          phase_south_q    <= 1'b0;
          phase_upstream_q <= 1'b0;
          turns_q          <= '0;
        end else begin
          phase_north_q    <= 1'b0;
          phase_south_q    <= 1'b0;
          phase_upstream_q <= 1'b1;
          turns_q          <= turns_q + 1'b1;
        end
      end
    end
  end

  // ==========================================================================
  // Stage register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= (stage_valid_q & !stage_take) | pick_north | pick_south | pick_upstream;
    end
  end

  logic stage_clk;

  kf_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (pick_north | pick_south | pick_upstream),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  // Receive entries and upstream. The register loads only on a pick, when
  // the stage is empty, so the wants select alone.
  always_ff @(posedge stage_clk) begin
    stage_data_q <= ({WIDTH{want_north & north_slot[0]}} & north_entry[0])
                  | ({WIDTH{want_north & north_slot[1]}} & north_entry[1])
                  | ({WIDTH{want_south & south_slot[0]}} & south_entry[0])
                  | ({WIDTH{want_south & south_slot[1]}} & south_entry[1])
                  | ({WIDTH{want_upstream}}             & upstream_data);
  end

  assign upstream_take = pick_upstream;
  assign stage_valid   = stage_valid_q;
  assign stage_data    = stage_data_q;

endmodule
