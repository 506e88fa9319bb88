// ============================================================================
// kf_stub_write.sv : stub port, write count and start flag
// ============================================================================

module kf_stub_write (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         west_open,

  input  logic         stub_valid,
  input  logic [127:0] stub_data,

  output logic [10:0]  count_next,
  output logic         realign_next,
  output logic         flag_seen_next,
  output logic [10:0]  count,
  output logic         realign,
  output logic         flag_seen,
  output logic [9:0]   fill,
  output logic         fill_full,
  output logic         ring_ready,

  output logic         write_valid,
  output logic [1:0]   write_pair,
  output logic [7:0]   write_row,
  output logic [127:0] write_data
);

  localparam int FLAG_BIT = 63;

  logic         port_valid_q;
  logic [127:0] port_data_q;
  logic         synced_q;
  logic [10:0]  count_q;
  logic         realign_q;
  logic [9:0]   fill_q;
  logic         fill_full_q;
  logic         ring_ready_q;
  logic [127:0] write_data_q;

  logic         flag;
  logic         accept;
  logic [9:0]   beat;

  // ==========================================================================
  // Port register
  // ==========================================================================

  // Closed from the first synchronized reset cycle
  always_ff @(posedge clk) begin
    port_valid_q <= stub_valid & west_open;
    port_data_q  <= stub_data;
  end

  // ==========================================================================
  // Start flag and write count
  // ==========================================================================

  // Counts are in beats, so bits 9 to 0 are the write pointer without its
  // lane bit and bit 10 counts laps
  assign flag   = port_data_q[FLAG_BIT];
  assign accept = port_valid_q & (synced_q | flag);
  assign beat   = flag ? 10'd0 : count_q[9:0];

  assign realign_next   = port_valid_q & flag & synced_q & (count_q[9:0] != 10'd0);
  assign flag_seen_next = synced_q | (port_valid_q & flag);

  always_comb begin
    count_next = count_q;
    if (accept) begin
      count_next = {count_q[10], beat} + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      synced_q  <= 1'b0;
      count_q   <= '0;
      realign_q <= 1'b0;
    end else begin
      synced_q  <= flag_seen_next;
      count_q   <= count_next;
      realign_q <= realign_next;
    end
  end

  assign count     = count_q;
  assign realign   = realign_q;
  assign flag_seen = synced_q;

  // ==========================================================================
  // Fill level
  // ==========================================================================

  // The level follows the highest beat written since reset, so a realignment
  // leaves it in place
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_q      <= '0;
      fill_full_q <= 1'b0;
    end else if (accept && !fill_full_q && beat == fill_q) begin
      fill_q      <= fill_q + 10'd1;
      fill_full_q <= &fill_q;
    end
  end

  assign fill      = fill_q;
  assign fill_full = fill_full_q;

  // ==========================================================================
  // Bank write
  // ==========================================================================

  // Ring ready after the first flag
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ring_ready_q <= 1'b0;
    end else begin
      ring_ready_q <= ring_ready_q | (accept & flag);
    end
  end

  assign ring_ready = ring_ready_q;

  always_ff @(posedge clk) begin
    write_data_q <= port_data_q;
  end

  // The arbiters see the write in the cycle after the port register and the
  // banks take it one cycle later. Beat k uses bank pair k mod 4, row k / 4.
  assign write_valid = accept;
  assign write_pair  = beat[1:0];
  assign write_row   = beat[9:2];
  assign write_data  = write_data_q;

endmodule
