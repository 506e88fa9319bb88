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

  localparam logic [1:0] PHASE_NORTH    = 2'd0;
  localparam logic [1:0] PHASE_SOUTH    = 2'd1;
  localparam logic [1:0] PHASE_UPSTREAM = 2'd2;

  logic                 stage_valid_q;
  logic [WIDTH-1:0]     stage_data_q;
  logic [1:0]           phase_q;
  logic [TURN_BITS-1:0] turns_q;
  logic                 north_credit_q;
  logic                 south_credit_q;
  logic                 north_free_valid_q;
  logic [1:0]           north_free_track_q;
  logic                 south_free_valid_q;
  logic [1:0]           south_free_track_q;

  logic                 north_ready;
  logic                 north_index;
  logic [WIDTH-1:0]     north_entry [2];
  logic                 south_ready;
  logic                 south_index;
  logic [WIDTH-1:0]     south_entry [2];
  logic                 north_accept;
  logic                 south_accept;
  logic                 upstream_ready;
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
    .head_index   (north_index),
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
    .head_index   (south_index),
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

  always_comb begin
    pick_north    = 1'b0;
    pick_south    = 1'b0;
    pick_upstream = 1'b0;
    if (!stage_valid_q) begin
      case (phase_q)
        PHASE_SOUTH: begin
          pick_south    = south_ready;
          pick_upstream = !south_ready & upstream_ready;
          pick_north    = !south_ready & !upstream_ready & north_ready;
        end
        PHASE_UPSTREAM: begin
          pick_upstream = upstream_ready;
          pick_north    = !upstream_ready & north_ready;
          pick_south    = !upstream_ready & !north_ready & south_ready;
        end
        default: begin
          pick_north    = north_ready;
          pick_south    = !north_ready & south_ready;
          pick_upstream = !north_ready & !south_ready & upstream_ready;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= PHASE_NORTH;
      turns_q <= '0;
    end else begin
      if (pick_north) begin
        phase_q <= PHASE_SOUTH;
        turns_q <= '0;
      end else if (pick_south) begin
        phase_q <= (UPSTREAM_TURNS > 0) ? PHASE_UPSTREAM : PHASE_NORTH;
        turns_q <= '0;
      end else if (pick_upstream) begin
        if (int'(turns_q) == UPSTREAM_TURNS - 1) begin
          phase_q <= PHASE_NORTH;
          turns_q <= '0;
        end else begin
          phase_q <= PHASE_UPSTREAM;
          turns_q <= turns_q + 1'b1;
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

  // Receive entries and upstream
  always_ff @(posedge stage_clk) begin
    stage_data_q <= ({WIDTH{pick_north & !north_index}} & north_entry[0])
                  | ({WIDTH{pick_north &  north_index}} & north_entry[1])
                  | ({WIDTH{pick_south & !south_index}} & south_entry[0])
                  | ({WIDTH{pick_south &  south_index}} & south_entry[1])
                  | ({WIDTH{pick_upstream}}             & upstream_data);
  end

  assign upstream_take = pick_upstream;
  assign stage_valid   = stage_valid_q;
  assign stage_data    = stage_data_q;

endmodule
