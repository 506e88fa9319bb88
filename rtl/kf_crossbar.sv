// ============================================================================
// kf_crossbar.sv : bank arbiters, read crossbar and overwrite check
// ============================================================================

module kf_crossbar #(
  parameter int TILES = 16,
  parameter int BANKS = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,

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
  input  logic [TILES-1:0][1:0]         head_track,
  output logic [TILES-1:0]              head_grant,

  output logic [BANKS-1:0]              bank_enable,
  output logic [BANKS-1:0]              bank_write,
  output logic [BANKS-1:0][7:0]         bank_address,
  input  logic [BANKS-1:0][63:0]        bank_read_data,

  output logic [TILES-1:0]              fill_valid,
  output logic [TILES/2-1:0][1:0]       fill_track,
  output logic [TILES/2-1:0][63:0]      fill_data,
  output logic [TILES/2-1:0]            fill_overwritten
);

  localparam int COLUMNS   = TILES / 2;
  localparam int TILE_BITS = $clog2(TILES);
  localparam int BANK_BITS = $clog2(BANKS);

  logic [TILES-1:0][3:0][10:0]     reference_q;
  logic [TILES-1:0][3:0]           stale_q;

  logic [COLUMNS-1:0]              south_turn_q;
  logic [BANKS-1:0][COLUMNS-1:0]   after_last_q;
  logic [BANKS-1:0]                enable_q;
  logic [BANKS-1:0]                write_q;
  logic [BANKS-1:0][7:0]           address_q;
  logic [BANKS-1:0][63:0]          bank_data_q;

  logic [COLUMNS-1:0]              read1_valid;
  logic [COLUMNS-1:0]              read1_south_q;
  logic [COLUMNS-1:0][1:0]         read1_track_q;
  logic [COLUMNS-1:0][BANKS-1:0]   read1_bank_q;
  logic [COLUMNS-1:0][9:0]         read1_beat_q;
  logic [COLUMNS-1:0][10:0]        read1_reference_q;
  logic [COLUMNS-1:0]              read1_stale_q;
  logic [10:0]                     read1_count_q;
  logic                            read1_realign_q;
  logic [9:0]                      read1_fill_q;
  logic                            read1_fill_full_q;
  logic [COLUMNS-1:0]              read2_valid_q;
  logic [COLUMNS-1:0]              read2_south_q;
  logic [COLUMNS-1:0][1:0]         read2_track_q;
  logic [COLUMNS-1:0][BANKS-1:0]   read2_bank_q;
  logic [COLUMNS-1:0]              read2_overwritten_q;
  logic [COLUMNS-1:0]              read3_valid_q;
  logic [COLUMNS-1:0]              read3_south_q;
  logic [COLUMNS-1:0][1:0]         read3_track_q;
  logic [COLUMNS-1:0][BANKS-1:0]   read3_bank_q;
  logic [COLUMNS-1:0]              read3_overwritten_q;

  logic [COLUMNS-1:0]              pick_south;
  logic [COLUMNS-1:0]              column_valid;
  logic [COLUMNS-1:0][10:0]        column_address;
  logic [COLUMNS-1:0][1:0]         column_track;
  logic [COLUMNS-1:0][BANKS-1:0]   column_bank;
  logic [COLUMNS-1:0]              overwritten;
  logic [COLUMNS-1:0][10:0]        column_reference;
  logic [COLUMNS-1:0]              column_stale;
  logic [BANKS-1:0][COLUMNS-1:0]   request;
  logic [BANKS-1:0][COLUMNS-1:0]   grant;
  logic [BANKS-1:0]                write_hit;

  // ==========================================================================
  // Reference table
  // ==========================================================================

  // Lap check by equality, as the count moves one beat per cycle at most
  for (genvar tile = 0; tile < TILES; tile++) begin : g_table_tile
    for (genvar slot = 0; slot < 4; slot++) begin : g_table_context
      logic        hit;
      logic        lap;
      logic        entry_clk;
      logic [10:0] value_q;

      assign hit = table_write & (table_tile == TILE_BITS'(tile)) & (table_context == 2'(slot));
      assign lap = count == {!value_q[10], value_q[9:0]};

      kf_clock_gate u_gate (
        .clk         (clk),
        .enable      (hit),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        value_q <= table_reference;
      end

      always_ff @(posedge clk) begin
        if (hit) begin
          stale_q[tile][slot] <= table_stale;
        end else begin
          stale_q[tile][slot] <= stale_q[tile][slot] | lap | realign;
        end
      end

      assign reference_q[tile][slot] = value_q;
    end
  end

  // ==========================================================================
  // Column requests
  // ==========================================================================

  // The grant reaches a stub buffer from read stage 1, whose bank flags are
  // registered at each bank's arbiter, so the bank choice and the buffer's
  // pointer are not one loop across the die and no gate joins the eight
  // banks ahead of a register. In the cycle after a grant the buffer still
  // shows the head it was granted, which asks for the same bank again: that
  // bank takes no request from the column in that cycle (its own flag, see
  // the arbiters), so a buffer wins at most every other cycle.

  // The north tile c and the south tile c + COLUMNS share one read slot and
  // one fill bus, taking turns when both wait
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    localparam int NORTH = column;
    localparam int SOUTH = column + COLUMNS;

    logic [10:0] reference;
    logic        stale;
    logic [9:0]  beat;
    logic        after_reference;
    logic        before_pointer;
    logic        same_lap;
    logic        unwritten;

    assign pick_south[column]     = head_valid[SOUTH] & (!head_valid[NORTH] | south_turn_q[column]);
    assign column_valid[column]   = head_valid[NORTH] | head_valid[SOUTH];
    assign column_address[column] = pick_south[column] ? head_address[SOUTH] : head_address[NORTH];
    assign column_track[column]   = pick_south[column] ? head_track[SOUTH] : head_track[NORTH];

    assign read1_valid[column] = |read1_bank_q[column];
    assign head_grant[NORTH]   = read1_valid[column] & !read1_south_q[column];
    assign head_grant[SOUTH]   = read1_valid[column] & read1_south_q[column];

    // The turn follows the grant one cycle later, when the granted tile is
    // not offered anyway
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        south_turn_q[column] <= 1'b0;
      end else if (read1_valid[column]) begin
        south_turn_q[column] <= !read1_south_q[column];
      end
    end

    // Overwrite check: the reference and its stale bit are taken in the
    // grant cycle, and the comparison runs one cycle later on the registered
    // operands of that cycle (read pipeline below)
    assign column_reference[column] = pick_south[column]
                                    ? reference_q[SOUTH][column_track[column]]
                                    : reference_q[NORTH][column_track[column]];
    assign column_stale[column]     = pick_south[column]
                                    ? stale_q[SOUTH][column_track[column]]
                                    : stale_q[NORTH][column_track[column]];

    assign reference = read1_reference_q[column];
    assign stale     = read1_stale_q[column];

    // Written since the reference: the beats from it up to the pointer,
    // wrapping once at most because a full lap makes the entry stale. The
    // count of the grant cycle holds every write that reaches a bank before
    // the read granted then.
    assign beat            = read1_beat_q[column];
    assign after_reference = beat >= reference[9:0];
    assign before_pointer  = beat < read1_count_q[9:0];
    assign same_lap        = read1_count_q[10] == reference[10];

    // Beats at or above the fill level were not written since reset
    assign unwritten = !read1_fill_full_q & (beat >= read1_fill_q);

    // The count restarts one cycle before a realignment reaches the table
    assign overwritten[column] = stale | read1_realign_q | unwritten
                               | (same_lap ? (after_reference & before_pointer)
                                           : (after_reference | before_pointer));
  end

  // ==========================================================================
  // Bank arbiters
  // ==========================================================================

  // Write first, then round robin over columns
  function automatic logic [COLUMNS-1:0] lowest_one(input logic [COLUMNS-1:0] value);
    logic seen;
    seen = 1'b0;
    for (int column = 0; column < COLUMNS; column++) begin
      lowest_one[column] = value[column] & !seen;
      seen               = seen | value[column];
    end
  endfunction

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_arbiter
    logic [COLUMNS-1:0] masked;
    logic [COLUMNS-1:0] after_grant;
    logic [7:0]         read_row;

    assign write_hit[bank] = write_valid & (write_pair == 2'(bank / 2));

    logic [COLUMNS-1:0][7:0] row_term;

    for (genvar column = 0; column < COLUMNS; column++) begin : g_request
      assign request[bank][column]     = column_valid[column]
                                       & (column_address[column][BANK_BITS-1:0] == BANK_BITS'(bank))
                                       & !read1_bank_q[column][bank];
      assign row_term[column]          = {8{grant[bank][column]}} & column_address[column][10:3];
      assign column_bank[column][bank] = grant[bank][column];
    end

    // The mask of columns after the last one served is kept as a register so
    // that the choice needs no shift
    assign masked      = request[bank] & after_last_q[bank];
    assign grant[bank] = write_hit[bank] ? '0
                       : (|masked) ? lowest_one(masked) : lowest_one(request[bank]);

    always_comb begin
      logic seen;
      seen = 1'b0;
      for (int column = 0; column < COLUMNS; column++) begin
        after_grant[column] = seen;
        seen                = seen | grant[bank][column];
      end
    end

    always_comb begin
      read_row = '0;
      for (int column = 0; column < COLUMNS; column++) begin
        read_row = read_row | row_term[column];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        enable_q[bank]     <= 1'b0;
        write_q[bank]      <= 1'b0;
        after_last_q[bank] <= '0;
      end else begin
        enable_q[bank] <= write_hit[bank] | (|grant[bank]);
        write_q[bank]  <= write_hit[bank];
        if (|grant[bank]) begin
          after_last_q[bank] <= after_grant;
        end
      end
    end

    always_ff @(posedge clk) begin
      address_q[bank]   <= write_hit[bank] ? write_row : read_row;
      bank_data_q[bank] <= bank_read_data[bank];
    end
  end

  assign bank_enable  = enable_q;
  assign bank_write   = write_q;
  assign bank_address = address_q;

  // ==========================================================================
  // Read pipeline per column
  // ==========================================================================

  // Command, macro read, bank output register. The overwrite check's
  // operands of the grant cycle ride in stage 1; its result joins stage 2.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_read1
    always_ff @(posedge clk) begin
      read1_beat_q[column]      <= column_address[column][10:1];
      read1_reference_q[column] <= column_reference[column];
      read1_stale_q[column]     <= column_stale[column];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_bank_q  <= '0;
      read2_valid_q <= '0;
      read3_valid_q <= '0;
    end else begin
      read1_bank_q  <= column_bank;
      read2_valid_q <= read1_valid;
      read3_valid_q <= read2_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    read1_south_q       <= pick_south;
    read1_track_q       <= column_track;
    read1_count_q       <= count;
    read1_realign_q     <= realign;
    read1_fill_q        <= fill;
    read1_fill_full_q   <= fill_full;
    read2_south_q       <= read1_south_q;
    read2_track_q       <= read1_track_q;
    read2_bank_q        <= read1_bank_q;
    read2_overwritten_q <= overwritten;
    read3_south_q       <= read2_south_q;
    read3_track_q       <= read2_track_q;
    read3_bank_q        <= read2_bank_q;
    read3_overwritten_q <= read2_overwritten_q;
  end

  // ==========================================================================
  // Crossbar
  // ==========================================================================

  for (genvar column = 0; column < COLUMNS; column++) begin : g_fill
    always_comb begin
      fill_data[column] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        fill_data[column] = fill_data[column] | ({64{read3_bank_q[column][bank]}} & bank_data_q[bank]);
      end
    end

    assign fill_valid[column]           = read3_valid_q[column] & !read3_south_q[column];
    assign fill_valid[column + COLUMNS] = read3_valid_q[column] & read3_south_q[column];
    assign fill_track[column]           = read3_track_q[column];
    assign fill_overwritten[column]     = read3_overwritten_q[column];
  end

endmodule
