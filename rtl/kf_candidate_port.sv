// ============================================================================
// kf_candidate_port.sv : candidate skid buffer and stub references
// ============================================================================

module kf_candidate_port (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         west_open,
  input  logic         dispatch_open,

  input  logic         candidate_valid,
  input  logic [191:0] candidate_data,
  output logic         candidate_ready,

  input  logic [10:0]  count,
  input  logic         realign,
  input  logic         realign_next,
  input  logic         flag_seen,

  output logic         head_valid,
  output logic [191:0] head_data,
  output logic [10:0]  head_reference,
  output logic         head_stale,
  input  logic         head_pop
);

  logic         ready_q;
  logic         previous_valid_q;
  logic         previous_accept_q;
  logic         first_q;
  logic         port_push_q;
  logic [191:0] port_data_q;
  logic [10:0]  count_d_q;
  logic [10:0]  held_reference_q;
  logic         held_stale_q;

  logic         head_valid_q;
  logic [191:0] head_data_q;
  logic [10:0]  head_reference_q;
  logic         head_stale_q;
  logic         tail_valid_q;
  logic [191:0] tail_data_q;
  logic [10:0]  tail_reference_q;
  logic         tail_stale_q;

  logic         push;
  logic         first;
  logic [10:0]  port_reference;
  logic         port_stale;
  logic         held_lap;
  logic         head_lap;
  logic         tail_lap;
  logic         head_stale_now;
  logic         tail_stale_now;
  logic [1:0]   occupancy_next;
  logic         head_from_tail;
  logic         head_from_port;
  logic         tail_from_port;
  logic         head_clk;
  logic         tail_clk;
  logic         port_clk;
  logic         entry_stale;

  // ==========================================================================
  // Port register
  // ==========================================================================

  // The port register sits at the pins: a transfer and the first
  // presentation are decided there from the pins and registered state, and
  // everything after them works one cycle later on registered values. The
  // input pins then reach only this register, ready_q and first_q.
  assign push  = candidate_valid & ready_q;
  assign first = candidate_valid & (!previous_valid_q | previous_accept_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      previous_valid_q  <= 1'b0;
      previous_accept_q <= 1'b0;
      port_push_q       <= 1'b0;
    end else begin
      previous_valid_q  <= candidate_valid;
      previous_accept_q <= push;
      port_push_q       <= push;
    end
  end

  always_ff @(posedge clk) begin
    first_q   <= first;
    count_d_q <= count;
  end

  // Loaded in every cycle in which ready_q is high; port_push_q tells
  // whether the word transferred
  kf_clock_gate u_port_gate (
    .clk         (clk),
    .enable      (ready_q),
    .test_enable (scan_en),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data_q <= candidate_data;
  end

  // ==========================================================================
  // Reference at first presentation
  // ==========================================================================

  // These equations are those of the pin cycle, one cycle later: count is
  // that cycle's count_next, realign and flag_seen its realign_next and
  // flag_seen_next, and count_d_q its count. The reference counts the beat
  // in the stub port register, because the sender may present a candidate
  // in the cycle after its last stub.

  // Lap check by equality, as the count moves one beat per cycle at most
  assign held_lap = count_d_q == {!held_reference_q[10], held_reference_q[9:0]};
  assign head_lap = count == {!head_reference_q[10], head_reference_q[9:0]};
  assign tail_lap = count == {!tail_reference_q[10], tail_reference_q[9:0]};

  // Stale before the first flag
  assign port_reference = first_q ? count : held_reference_q;
  assign port_stale     = (first_q ? 1'b0 : held_stale_q | held_lap | realign)
                        | !flag_seen;

  always_ff @(posedge clk) begin
    held_reference_q <= port_reference;
    held_stale_q     <= port_stale;
  end

  // A word enters the skid buffer one cycle after its transfer, so the
  // checks of that cycle apply to it on entry
  assign entry_stale = port_stale
                     | (count == {!port_reference[10], port_reference[9:0]})
                     | realign_next;

  // ==========================================================================
  // Skid buffer
  // ==========================================================================

  assign head_stale_now = head_stale_q | head_lap | realign_next;
  assign tail_stale_now = tail_stale_q | tail_lap | realign_next;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
    end else begin
      if (head_pop) begin
        head_valid_q <= tail_valid_q | port_push_q;
        tail_valid_q <= tail_valid_q & port_push_q;
      end else begin
        head_valid_q <= head_valid_q | port_push_q;
        tail_valid_q <= tail_valid_q | (head_valid_q & port_push_q);
      end
    end
  end

  assign head_from_tail = head_pop & tail_valid_q;
  assign head_from_port = port_push_q & (head_pop | !head_valid_q) & !head_from_tail;
  assign tail_from_port = port_push_q & (head_pop ? tail_valid_q : head_valid_q);

  always_ff @(posedge clk) begin
    head_stale_q <= head_from_tail ? tail_stale_now
                  : head_from_port ? entry_stale
                  : head_stale_now;
    tail_stale_q <= tail_from_port ? entry_stale : tail_stale_now;
  end

  // The gates open on registered state alone, a superset of the loads, and
  // the registers hold their value when open but not loaded
  kf_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (port_push_q | tail_valid_q),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  kf_clock_gate u_tail_gate (
    .clk         (clk),
    .enable      (port_push_q),
    .test_enable (scan_en),
    .gated_clk   (tail_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_from_tail) begin
      head_data_q      <= tail_data_q;
      head_reference_q <= tail_reference_q;
    end else if (head_from_port) begin
      head_data_q      <= port_data_q;
      head_reference_q <= port_reference;
    end
  end

  always_ff @(posedge tail_clk) begin
    if (tail_from_port) begin
      tail_data_q      <= port_data_q;
      tail_reference_q <= port_reference;
    end
  end

  assign head_valid     = head_valid_q;
  assign head_data      = head_data_q;
  assign head_reference = head_reference_q;
  assign head_stale     = head_stale_now;

  // ==========================================================================
  // Registered ready
  // ==========================================================================

  // Ready promises a free entry two cycles on whatever the dispatcher does:
  // a word that transfers in the next cycle enters the skid buffer in the
  // cycle after, behind the word now in the port register
  always_comb begin
    occupancy_next = {1'b0, head_valid_q} + {1'b0, tail_valid_q} + {1'b0, port_push_q}
                   - {1'b0, head_pop};
  end

  always_ff @(posedge clk) begin
    ready_q <= west_open & dispatch_open & ({1'b0, occupancy_next} + {2'b0, push} < 3'd2);
  end

  assign candidate_ready = ready_q;

endmodule
