// ============================================================================
// kf_crossbar_proof.sv : stale and realigned reads come back overwritten
// ============================================================================

module kf_crossbar_proof #(
  parameter int TILES = 16,
  parameter int BANKS = 8
) (
  input  logic                          clk,

  input  logic [10:0]                   count,
  input  logic                          realign,
  input  logic [9:0]                    fill,
  input  logic                          fill_full,
  input  logic                          write_valid,
  input  logic [1:0]                    write_pair,
  input  logic [7:0]                    write_row,

  input  logic                          table_write,
  input  logic [3:0]                    table_tile,
  input  logic [1:0]                    table_context,
  input  logic [10:0]                   table_reference,
  input  logic                          table_stale,

  input  logic [TILES-1:0]              head_valid,
  input  logic [TILES-1:0][10:0]        head_address,
  input  logic [TILES-1:0][1:0]         head_track
);

  localparam int COLUMNS = TILES / 2;

  logic [TILES-1:0]              head_grant;
  logic [BANKS-1:0]              bank_enable;
  logic [BANKS-1:0]              bank_write;
  logic [BANKS-1:0][7:0]         bank_address;
  logic [TILES-1:0]              fill_valid;
  logic [COLUMNS-1:0][1:0]       fill_track;
  logic [COLUMNS-1:0][63:0]      fill_data;
  logic [COLUMNS-1:0]            fill_overwritten;

  // ==========================================================================
  // Reset and design
  // ==========================================================================

  // One reset cycle, then rst_n stays high
  logic rst_n = 1'b0;

  always_ff @(posedge clk) begin
    rst_n <= 1'b1;
  end

  kf_crossbar #(
    .TILES (TILES),
    .BANKS (BANKS)
  ) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (1'b0),
    .count            (count),
    .realign          (realign),
    .fill             (fill),
    .fill_full        (fill_full),
    .write_valid      (write_valid),
    .write_pair       (write_pair),
    .write_row        (write_row),
    .table_write      (table_write),
    .table_tile       (table_tile),
    .table_context    (table_context),
    .table_reference  (table_reference),
    .table_stale      (table_stale),
    .head_valid       (head_valid),
    .head_address     (head_address),
    .head_track       (head_track),
    .head_grant       (head_grant),
    .bank_enable      (bank_enable),
    .bank_write       (bank_write),
    .bank_address     (bank_address),
    .bank_read_data   ('0),
    .fill_valid       (fill_valid),
    .fill_track       (fill_track),
    .fill_data        (fill_data),
    .fill_overwritten (fill_overwritten)
  );

  // ==========================================================================
  // Reads that must be flagged
  // ==========================================================================

  // A column's read is granted in cycle t when any bank's stage-1 flag for
  // the column is set in t + 1. The tile is the column's pick in t, and the
  // stale bit is that tile's table entry for its head track in t.
  logic [COLUMNS-1:0]      flagged;
  logic [COLUMNS-1:0]      picked_south;
  logic [COLUMNS-1:0][1:0] picked_track;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_pick
    localparam int NORTH = column;
    localparam int SOUTH = column + COLUMNS;

    assign picked_south[column] = dut.pick_south[column];
    assign picked_track[column] = picked_south[column] ? head_track[SOUTH] : head_track[NORTH];
    assign flagged[column]      = realign
                                | (picked_south[column] ? dut.stale_q[SOUTH][head_track[SOUTH]]
                                                        : dut.stale_q[NORTH][head_track[NORTH]]);
  end

  // Expectation pipeline, stage 1 is the cycle after the grant
  logic [COLUMNS-1:0]      flagged_q;
  logic [COLUMNS-1:0]      south_q;
  logic [COLUMNS-1:0][1:0] track_q;
  logic [COLUMNS-1:0]      granted;
  logic [COLUMNS-1:0]      expect2_q;
  logic [COLUMNS-1:0]      expect3_q;
  logic [COLUMNS-1:0]      south2_q;
  logic [COLUMNS-1:0]      south3_q;
  logic [COLUMNS-1:0][1:0] track2_q;
  logic [COLUMNS-1:0][1:0] track3_q;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_granted
    assign granted[column] = |dut.read1_bank_q[column];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flagged_q <= '0;
      expect2_q <= '0;
      expect3_q <= '0;
    end else begin
      flagged_q <= flagged;
      expect2_q <= flagged_q & granted;
      expect3_q <= expect2_q;
    end
    south_q  <= picked_south;
    track_q  <= picked_track;
    south2_q <= south_q;
    track2_q <= track_q;
    south3_q <= south2_q;
    track3_q <= track2_q;
  end

  // ==========================================================================
  // Property
  // ==========================================================================

  for (genvar column = 0; column < COLUMNS; column++) begin : g_check
    always_ff @(posedge clk) begin
      if (rst_n && expect3_q[column]) begin
        assert (fill_overwritten[column]);
        assert (south3_q[column] ? fill_valid[column + COLUMNS] : fill_valid[column]);
        assert (fill_track[column] == track3_q[column]);
      end
    end
  end

endmodule
