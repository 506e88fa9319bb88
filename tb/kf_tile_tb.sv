// ============================================================================
// kf_tile_tb.sv : self-checking testbench of one Kalman lane
// ============================================================================

`timescale 1ns/1ps

module kf_tile_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int CONTEXTS       = 4;
  localparam int STUB_STEPS     = 6;
  localparam int RING_SIZE      = 2048;
  localparam int MAX_TRACKS     = 256;
  localparam int ENTRIES        = 2;
  localparam int STEP_LATENCY   = kf_pkg::STEP_LATENCY;
  localparam int II             = kf_pkg::II;
  localparam int RELEASE_DELAY  = kf_pkg::RELEASE_TO_RESPONSE;

  // The specification's step latency cap (section 4.3), taken as a number
  // so that a schedule with a longer L or II fails rather than moving it
  localparam int STEP_LIMIT     = 20;
  localparam int LATE_STEPS_MIN = 20;

  localparam int RESET_CYCLES   = 32;
  localparam int NEVER          = 32'h3fff_ffff;

  // Offsets between internal events and the pins
  localparam int PORT_DELAY     = 1;    // response pins to port register
  localparam int REQUEST_DELAY  = 1;    // issue to request pins
  localparam int REFIT_DELAY    = 2;    // step 7 write-back to refit pins
  localparam int OUTPUTS_CLOSED = 2;    // first reset cycle with the valids low
  localparam int LOAD_WINDOW    = 4;    // header request may delay a step request

  localparam int STALL_CYCLES   = 3000;
  localparam int CYCLE_LIMIT    = 60000;

  // A tile with no output and no response for this long waits only for credits
  localparam int QUIET_CYCLES   = 120;

  // Load orders whose neighbours cover every ordered pair of contexts
  localparam int ORDER_ROUNDS   = 4;
  localparam int ADJACENT_ORDERS [ORDER_ROUNDS][CONTEXTS] = '{
    '{0, 1, 2, 3},
    '{3, 2, 1, 0},
    '{1, 3, 0, 2},
    '{2, 0, 3, 1}
  };

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         load_valid;
  logic [223:0] load_data;
  logic         request_valid;
  logic [10:0]  request_address;
  logic [1:0]   request_track;
  logic         request_credit;
  logic         release_valid;
  logic [1:0]   release_track;
  logic         response_valid;
  logic [1:0]   response_track;
  logic [63:0]  response_data;
  logic         response_overwritten;
  logic         refit_valid;
  logic [1:0]   refit_track;
  logic [127:0] refit_data;
  logic         refit_credit;
  logic         scan_en;
  logic [3:0]   scan_in;
  logic [3:0]   scan_out;

  kf_tile dut (
    .clk                  (clk),
    .rst_n                (rst_n),
    .load_valid           (load_valid),
    .load_data            (load_data),
    .request_valid        (request_valid),
    .request_address      (request_address),
    .request_track        (request_track),
    .request_credit       (request_credit),
    .release_valid        (release_valid),
    .release_track        (release_track),
    .response_valid       (response_valid),
    .response_track       (response_track),
    .response_data        (response_data),
    .response_overwritten (response_overwritten),
    .refit_valid          (refit_valid),
    .refit_track          (refit_track),
    .refit_data           (refit_data),
    .refit_credit         (refit_credit),
    .scan_en              (scan_en),
    .scan_in              (scan_in),
    .scan_out             (scan_out)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  // Vectors
  logic [63:0]  ring        [RING_SIZE];
  logic [223:0] track_lines [3*MAX_TRACKS];
  int           track_count;

  // Run settings
  string        test_name;
  int unsigned  seed;
  real          period_ns;
  bit           lone_mode;
  int           service_min;
  int           service_max;
  int           conflict_percent;
  int           conflict_max;
  int           credit_max;
  int           refit_credit_max;
  int           drain_max;
  bit           refit_credit_hold;
  int           overwrite_percent;
  int           slow_context;
  int           late_max;
  int           reload_max;
  bit           request_pooling;
  bit           refit_pooling;

  // Time and outcome
  int           cycle;
  int           errors;
  int           worst_latency;
  int           steps_measured;
  int           stubs_sent;
  int           results_taken;
  int           tracks_loaded;
  int           last_event_cycle;
  int           on_time_checked;
  int           late_checked;
  int           order_checked;
  int           last_activity_cycle;
  logic [31:0]  random_state;

  // Top side of the tile ports
  bit           reset_previous;
  bit           reset_noise;
  int           reset_edges;
  int           tile_request_credits;
  int           tile_refit_credits;
  int           last_starved_cycle;
  int           last_request_cycle;
  int           last_load_cycle;
  int           request_queue_context [$];
  int           request_queue_ready   [$];
  int           request_credit_due    [$];
  int           refit_credit_due      [$];
  int           result_queue_ready    [$];
  int           request_pool;
  int           refit_pool;
  int           expected_request;
  int           expected_refit;

  // Per context
  bit           context_busy      [CONTEXTS];
  int           context_track     [CONTEXTS];
  int           context_requests  [CONTEXTS];
  int           context_responses [CONTEXTS];
  bit           context_pending   [CONTEXTS];
  bit           context_released  [CONTEXTS];
  bit           context_hold_late [CONTEXTS];
  int           context_release   [CONTEXTS];
  int           context_buffered  [CONTEXTS];
  bit           context_overwritten [CONTEXTS];
  int           context_free      [CONTEXTS];
  int           context_loaded    [CONTEXTS];
  int           context_response  [CONTEXTS][STUB_STEPS];
  bit           context_on_time   [CONTEXTS][STUB_STEPS];
  int           context_issue     [CONTEXTS][STUB_STEPS];
  bit           context_clean     [CONTEXTS][STUB_STEPS];

  // ==========================================================================
  // Common functions
  // ==========================================================================

  function automatic int unsigned next_random();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int pick(input int low, input int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(next_random() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic logic [10:0] stub_address(input int track, input int index);
    return track_lines[3*track][118 + 11*index +: 11];
  endfunction

  function automatic logic [127:0] expected_result(input int track);
    return track_lines[3*track + 2][127:0];
  endfunction

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) begin
      $display("BENCH FAIL cycle %0d: %s", cycle, message);
    end
  endtask

  task automatic finish_run();
    if (steps_measured > 0) begin
      $display("FIGURE step_latency_cycles %0d", worst_latency);
    end else begin
      fail("no step latency measured");
    end
    $display("tile bench %s: %0d tracks loaded, %0d results, %0d steps measured of %0d stubs sent (%0d late), %0d order checks, %0d errors",
             test_name, tracks_loaded, results_taken, steps_measured, stubs_sent, late_checked, order_checked, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Clock
  // ==========================================================================

  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ==========================================================================
  // Top side: requests, releases, responses, credits and results
  // ==========================================================================

  // At each rising edge the outputs of the cycle that ends there are taken,
  // and the inputs of the next cycle (cycle + 1) are driven. The sequences
  // drive the load port and rst_n at the falling edge inside their cycle.

  task automatic clear_top_side();
    request_queue_context.delete();
    request_queue_ready.delete();
    request_credit_due.delete();
    refit_credit_due.delete();
    result_queue_ready.delete();
    tile_request_credits = ENTRIES;
    tile_refit_credits   = ENTRIES;
    request_pool         = 0;
    refit_pool           = 0;
    expected_request     = -1;
    expected_refit       = -1;
    last_starved_cycle   = -NEVER;
    last_request_cycle   = -NEVER;
    for (int context_number = 0; context_number < CONTEXTS; context_number++) begin
      context_busy[context_number]    = 1'b0;
      context_pending[context_number] = 1'b0;
    end
  endtask

  task automatic check_quiet();
    if (request_valid || release_valid || refit_valid) begin
      fail($sformatf("output valid in reset (request %0b, release %0b, refit %0b)",
                     request_valid, release_valid, refit_valid));
    end
  endtask

  task automatic take_refit();
    int          context_number;
    int          track;
    int          issue;
    int          wait_cycles;
    logic [127:0] expected;

    if (!refit_valid) begin
      return;
    end
    context_number = int'(refit_track);
    last_event_cycle = cycle;
    if (tile_refit_credits <= 0) begin
      fail("refit_valid without a refit credit");
    end
    tile_refit_credits--;
    result_queue_ready.push_back(cycle + pick(1, drain_max));

    if (expected_refit >= 0) begin
      order_checked++;
      if (context_number != expected_refit) begin
        fail($sformatf("result of context %0d sent before that of context %0d, which was loaded first",
                       context_number, expected_refit));
      end
      expected_refit = -1;
    end

    if (!context_busy[context_number]) begin
      fail($sformatf("result for context %0d, which holds no track (data %h)", context_number, refit_data));
      return;
    end
    track = context_track[context_number];
    if (context_responses[context_number] != STUB_STEPS) begin
      fail($sformatf("result of track %0d after %0d of 6 stubs", track, context_responses[context_number]));
    end
    expected = expected_result(track);
    expected[98] = context_overwritten[context_number];
    if (refit_data !== expected) begin
      fail($sformatf("track %0d in context %0d: result %h, expected %h", track, context_number, refit_data, expected));
    end

    // A lone track issues step 7 exactly L + 1 cycles after step 6
    if (lone_mode) begin
      issue = cycle - REFIT_DELAY - 2 * STEP_LATENCY - 1;
      wait_cycles = issue - (context_response[context_number][STUB_STEPS-1] + PORT_DELAY);
      measure_step(context_number, STUB_STEPS, issue, wait_cycles, 1'b1);
    end

    context_busy[context_number] = 1'b0;
    context_free[context_number] = cycle + pick(1, reload_max);
    results_taken++;
  endtask

  task automatic measure_step(input int context_number, input int step, input int issue,
                              input int wait_cycles, input bit clean);
    int index;
    int gap;
    int latency;

    index = step - 1;
    if (wait_cycles < 0) begin
      fail($sformatf("context %0d step %0d issued %0d cycles before its stub reached the port register",
                     context_number, step, -wait_cycles));
    end
    context_issue[context_number][index] = issue;
    context_clean[context_number][index] = clean;
    if (!clean) begin
      return;
    end

    steps_measured++;
    latency = wait_cycles + STEP_LATENCY;
    if (latency > worst_latency) begin
      worst_latency = latency;
    end
    if (latency > STEP_LIMIT) begin
      fail($sformatf("context %0d step %0d: %0d cycles from stub to write-back, over %0d",
                     context_number, step, latency, STEP_LIMIT));
    end
    if (context_on_time[context_number][index]) begin
      on_time_checked++;
    end else begin
      late_checked++;
    end
    if (context_on_time[context_number][index] && wait_cycles != 0) begin
      fail($sformatf("context %0d step %0d: stub on time but issued %0d cycles after its slot",
                     context_number, step, wait_cycles));
    end

    // Dependent steps of one track
    if (index > 0 && context_clean[context_number][index-1]) begin
      gap = issue - context_issue[context_number][index-1];
      if (gap < STEP_LATENCY + 1) begin
        fail($sformatf("context %0d step %0d issued %0d cycles after step %0d", context_number, step, gap, step - 1));
      end
      if (lone_mode && context_on_time[context_number][index] && gap != STEP_LATENCY + 1) begin
        fail($sformatf("lone track: step %0d issued %0d cycles after step %0d, expected %0d",
                       step, gap, step - 1, STEP_LATENCY + 1));
      end
    end
  endtask

  task automatic take_request();
    int  context_number;
    int  index;
    int  issue;
    bit  clean;

    if (!request_valid) begin
      return;
    end
    context_number = int'(request_track);
    last_event_cycle = cycle;
    if (tile_request_credits <= 0) begin
      fail("request_valid without a request credit");
    end
    tile_request_credits--;

    if (expected_request >= 0) begin
      order_checked++;
      if (context_number != expected_request) begin
        fail($sformatf("request of context %0d sent before that of context %0d, which was loaded first",
                       context_number, expected_request));
      end
      expected_request = -1;
    end

    if (!context_busy[context_number]) begin
      fail($sformatf("request for context %0d, which holds no track", context_number));
    end else if (context_pending[context_number]) begin
      fail($sformatf("second outstanding request for context %0d", context_number));
    end else if (context_requests[context_number] >= STUB_STEPS) begin
      fail($sformatf("seventh stub request for context %0d", context_number));
    end else begin
      index = context_requests[context_number];
      if (request_address !== stub_address(context_track[context_number], index)) begin
        fail($sformatf("context %0d stub %0d: address %0d, expected %0d", context_number, index + 1,
                       request_address, stub_address(context_track[context_number], index)));
      end

      // The request of stub k + 1 marks the issue of step k. It is timed only
      // when no lack of credits since the stub's arrival can have held it.
      if (index > 0) begin
        issue = cycle - REQUEST_DELAY;
        clean = (last_starved_cycle < context_response[context_number][index-1]) &&
                (last_request_cycle != cycle - 1) &&
                (last_load_cycle < issue - LOAD_WINDOW || last_load_cycle > issue + 1);
        measure_step(context_number, index, issue, issue - (context_response[context_number][index-1] + PORT_DELAY), clean);
      end

      context_requests[context_number]++;
      context_pending[context_number]   = 1'b1;
      context_released[context_number]  = 1'b0;
      context_buffered[context_number]  = NEVER;
      context_hold_late[context_number] = (context_number == slow_context);
      request_queue_context.push_back(context_number);
      request_queue_ready.push_back(cycle + pick(service_min, service_max));
    end
    last_request_cycle = cycle;
  endtask

  task automatic take_release();
    int context_number;

    if (!release_valid) begin
      return;
    end
    context_number = int'(release_track);
    last_event_cycle = cycle;
    if (!context_busy[context_number] || !context_pending[context_number] || context_released[context_number]) begin
      fail($sformatf("release of context %0d, which has no requested stub to release", context_number));
      return;
    end
    context_released[context_number] = 1'b1;
    context_release[context_number]  = cycle;
    if (context_hold_late[context_number]) begin
      context_buffered[context_number] = cycle + RELEASE_DELAY - 1 + pick(1, late_max);
    end
  endtask

  // One request entry leaves per cycle, into the bank read and the stub buffer
  task automatic serve_request();
    int context_number;

    if (request_queue_ready.size() == 0 || request_queue_ready[0] > cycle) begin
      return;
    end
    context_number = request_queue_context.pop_front();
    void'(request_queue_ready.pop_front());
    if (!context_hold_late[context_number]) begin
      context_buffered[context_number] = cycle + 1 + (chance(conflict_percent) ? pick(1, conflict_max) : 0);
    end
    if (request_pooling) begin
      request_pool++;
    end else begin
      request_credit_due.push_back(cycle + pick(1, credit_max));
    end
  endtask

  task automatic drain_result();
    if (result_queue_ready.size() == 0 || result_queue_ready[0] > cycle) begin
      return;
    end
    void'(result_queue_ready.pop_front());
    if (refit_pooling) begin
      refit_pool++;
    end else if (!refit_credit_hold) begin
      refit_credit_due.push_back(cycle + pick(1, refit_credit_max));
    end
  endtask

  function automatic int response_due(input int context_number);
    if (context_buffered[context_number] <= context_release[context_number]) begin
      return context_release[context_number] + RELEASE_DELAY;
    end
    return (context_buffered[context_number] + 1 > context_release[context_number] + RELEASE_DELAY) ?
           context_buffered[context_number] + 1 : context_release[context_number] + RELEASE_DELAY;
  endfunction

  // At most one response per cycle, the older release first
  task automatic drive_response();
    int  chosen;
    int  index;
    int  next_cycle;
    bit  overwritten;

    next_cycle = cycle + 1;
    chosen = -1;
    for (int context_number = 0; context_number < CONTEXTS; context_number++) begin
      if (context_busy[context_number] && context_pending[context_number] && context_released[context_number] &&
          response_due(context_number) <= next_cycle) begin
        if (chosen < 0 || context_release[context_number] < context_release[chosen]) begin
          chosen = context_number;
        end
      end
    end

    if (chosen < 0) begin
      response_valid       <= 1'b0;
      response_track       <= 2'(next_random());
      response_data        <= {next_random(), next_random()};
      response_overwritten <= 1'(next_random());
      return;
    end

    index = context_responses[chosen];
    overwritten = chance(overwrite_percent);
    response_valid       <= 1'b1;
    response_track       <= 2'(chosen);
    response_data        <= ring[stub_address(context_track[chosen], index)];
    response_overwritten <= overwritten;
    context_response[chosen][index] = next_cycle;
    context_on_time[chosen][index]  = (next_cycle == context_release[chosen] + RELEASE_DELAY);
    context_overwritten[chosen]     = context_overwritten[chosen] | overwritten;
    context_responses[chosen]++;
    stubs_sent++;
    context_pending[chosen] = 1'b0;
  endtask

  task automatic drive_credits();
    if (request_credit_due.size() > 0 && request_credit_due[0] <= cycle + 1) begin
      void'(request_credit_due.pop_front());
      request_credit <= 1'b1;
    end else begin
      request_credit <= 1'b0;
    end
    if (refit_credit_due.size() > 0 && refit_credit_due[0] <= cycle + 1) begin
      void'(refit_credit_due.pop_front());
      refit_credit <= 1'b1;
    end else begin
      refit_credit <= 1'b0;
    end
  endtask

  always @(posedge clk) begin : top_side
    if (!rst_n) begin
      // The cycle that ends here is cycle reset_edges of the reset
      if (reset_edges >= OUTPUTS_CLOSED) begin
        check_quiet();
      end
      reset_edges++;
      clear_top_side();
      reset_previous = 1'b1;

      // The tile ignores its inputs in reset; the cycle after reset is quiet
      request_credit       <= reset_noise & 1'(next_random());
      refit_credit         <= reset_noise & 1'(next_random());
      response_valid       <= reset_noise & 1'(next_random());
      response_track       <= 2'(next_random());
      response_data        <= {next_random(), next_random()};
      response_overwritten <= 1'(next_random());
    end else begin
      if (reset_previous) begin
        check_quiet();
      end
      reset_previous = 1'b0;
      reset_edges    = 0;

      if (request_valid || release_valid || refit_valid || response_valid) begin
        last_activity_cycle = cycle;
      end
      take_refit();
      take_request();
      take_release();

      // With the requests of this cycle taken and the credit driven in it not
      // yet counted, the count is what the tile could spend in this cycle
      if (tile_request_credits == 0) begin
        last_starved_cycle = cycle;
      end

      // Credits driven in this cycle reach the tile at this edge
      tile_request_credits += int'(request_credit);
      tile_refit_credits   += int'(refit_credit);

      serve_request();
      drain_result();
      drive_credits();
      drive_response();

      if (cycle - last_event_cycle > STALL_CYCLES) begin
        fail("no tile output for too long");
        finish_run();
      end
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic load(input int track, input int context_number);
    logic [223:0] header;

    header = track_lines[3*track];
    header[1:0] = 2'(context_number);
    context_busy[context_number]        = 1'b1;
    context_track[context_number]       = track;
    context_requests[context_number]    = 0;
    context_responses[context_number]   = 0;
    context_pending[context_number]     = 1'b0;
    context_released[context_number]    = 1'b0;
    context_overwritten[context_number] = 1'b0;
    for (int index = 0; index < STUB_STEPS; index++) begin
      context_clean[context_number][index]   = 1'b0;
      context_on_time[context_number][index] = 1'b0;
    end
    context_loaded[context_number] = cycle;
    last_load_cycle     = cycle;
    last_event_cycle    = cycle;
    last_activity_cycle = cycle;
    tracks_loaded++;

    load_valid = 1'b1;
    load_data  = header;
    @(negedge clk);
    load_data  = track_lines[3*track + 1];
    @(negedge clk);
    load_valid = 1'b0;
    load_data  = {7{next_random()}};
  endtask

  function automatic int free_context();
    int first;
    int context_number;

    first = pick(0, CONTEXTS - 1);
    for (int step = 0; step < CONTEXTS; step++) begin
      context_number = (first + step) % CONTEXTS;
      if (!context_busy[context_number] && context_free[context_number] <= cycle) begin
        return context_number;
      end
    end
    return -1;
  endfunction

  function automatic int busy_count();
    int count;
    count = 0;
    for (int context_number = 0; context_number < CONTEXTS; context_number++) begin
      count += int'(context_busy[context_number]);
    end
    return count;
  endfunction

  task automatic wait_idle();
    while (busy_count() != 0) begin
      @(negedge clk);
    end
  endtask

  // Loads tracks first to last whenever a context is free
  task automatic stream_tracks(input int first, input int last);
    int track;
    int context_number;

    track = first;
    while (track <= last) begin
      context_number = free_context();
      if (context_number < 0) begin
        @(negedge clk);
      end else begin
        load(track, context_number);
        track++;
      end
    end
  endtask

  task automatic apply_reset(input int cycles);
    rst_n       = 1'b0;
    reset_noise = 1'b1;
    for (int count = 1; count < cycles; count++) begin
      load_valid = 1'(next_random());
      load_data  = {7{next_random()}};
      @(negedge clk);
    end
    reset_noise = 1'b0;
    load_valid  = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Stray outputs after the end show up as errors in the top side
  task automatic idle_tail();
    wait_idle();
    repeat (200) @(negedge clk);
    if (request_queue_context.size() != 0 || result_queue_ready.size() > ENTRIES) begin
      fail("top-side queues not empty at the end");
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Full rate, stubs in the buffer before their release, prompt credits
  task automatic run_workload();
    stream_tracks(0, track_count - 1);
    idle_tail();
  endtask

  // One track at a time, step cadence and the last step measured
  task automatic run_lone();
    int context_number;

    lone_mode = 1'b1;
    for (int track = 0; track < 12; track++) begin
      wait_idle();
      repeat (pick(3, 20)) @(negedge clk);
      context_number = pick(0, CONTEXTS - 1);
      load(track * 7 % track_count, context_number);
    end
    idle_tail();
  endtask

  // Bank conflicts delay some stubs past their release
  task automatic run_delayed();
    conflict_percent = 30;
    conflict_max     = 16;
    stream_tracks(0, track_count - 1);
    idle_tail();
    require_late_steps();
  endtask

  // One context at a time gets late stubs; on-time tracks keep their slots
  task automatic run_late();
    late_max = 2 * II + 2;
    for (int round = 0; round < 8; round++) begin
      slow_context = round % CONTEXTS;
      stream_tracks(round * 8, round * 8 + 7);
    end
    slow_context = -1;
    idle_tail();
    if (on_time_checked < 100) begin
      fail($sformatf("only %0d on-time steps could be timed", on_time_checked));
    end
    require_late_steps();
  endtask

  // The runs with late stubs are the ones that reach the worst step
  task automatic require_late_steps();
    if (late_checked < LATE_STEPS_MIN) begin
      fail($sformatf("only %0d late steps could be timed", late_checked));
    end
  endtask

  // Credits back at random times, overwrite status injected on some stubs
  task automatic run_credits();
    credit_max        = 40;
    refit_credit_max  = 80;
    drain_max         = 30;
    service_max       = 14;
    overwrite_percent = 8;
    stream_tracks(0, 47);
    idle_tail();
  endtask

  // The track that was loaded first among those waiting for a credit
  function automatic int first_loaded_waiting(input bit for_result);
    int  chosen;
    bit  waiting;

    chosen = -1;
    for (int context_number = 0; context_number < CONTEXTS; context_number++) begin
      if (for_result) begin
        waiting = context_busy[context_number] && context_responses[context_number] == STUB_STEPS;
      end else begin
        waiting = context_busy[context_number] && !context_pending[context_number] &&
                  context_requests[context_number] < STUB_STEPS &&
                  context_responses[context_number] == context_requests[context_number];
      end
      if (waiting && (chosen < 0 || context_loaded[context_number] < context_loaded[chosen])) begin
        chosen = context_number;
      end
    end
    return chosen;
  endfunction

  // Once the tile is quiet, one held credit goes back and names the track
  // whose request or result must come next
  task automatic return_one_credit();
    int chosen;

    while (cycle - last_activity_cycle < QUIET_CYCLES) begin
      @(negedge clk);
    end
    chosen = first_loaded_waiting(1'b0);
    if (chosen >= 0 && tile_request_credits == 0 && request_pool > 0) begin
      expected_request = chosen;
      request_pool--;
      request_credit_due.push_back(cycle + 1);
    end else begin
      chosen = first_loaded_waiting(1'b1);
      if (chosen >= 0 && tile_refit_credits == 0 && refit_pool > 0) begin
        expected_refit = chosen;
        refit_pool--;
        refit_credit_due.push_back(cycle + 1);
      end
    end
    last_activity_cycle = cycle;
    @(negedge clk);
  endtask

  task automatic flush_request_pool();
    while (request_pool > 0) begin
      request_pool--;
      request_credit_due.push_back(cycle + pick(1, credit_max));
    end
  endtask

  // Four tracks per round, one in each context. The results wait for credits
  // in every round and the requests in every other one, so that each credit
  // goes to a quiet tile with several tracks waiting.
  task automatic run_order();
    int order [CONTEXTS];
    int label [CONTEXTS];
    int swap;
    int other;
    int track;

    // Context numbers drawn in a random order
    for (int slot = 0; slot < CONTEXTS; slot++) begin
      label[slot] = slot;
    end
    for (int slot = CONTEXTS - 1; slot > 0; slot--) begin
      other        = pick(0, slot);
      swap         = label[slot];
      label[slot]  = label[other];
      label[other] = swap;
    end

    track = 0;
    refit_pooling = 1'b1;
    for (int round = 0; round < 2 * ORDER_ROUNDS; round++) begin
      request_pooling = (round % 2 == 0);
      if (!request_pooling) begin
        flush_request_pool();
      end

      // A wrong choice between two waiting tracks can hide behind a third
      // that is older than both, so the load orders put every ordered pair
      // of contexts next to each other, first with the request credits held
      // and then with them flowing
      for (int slot = 0; slot < CONTEXTS; slot++) begin
        order[slot] = label[ADJACENT_ORDERS[round / 2][slot]];
      end

      for (int slot = 0; slot < CONTEXTS; slot++) begin
        while (context_busy[order[slot]] || context_free[order[slot]] > cycle) begin
          @(negedge clk);
        end
        load(track % track_count, order[slot]);
        track++;
        repeat (pick(0, 3 * II)) @(negedge clk);
      end
      while (busy_count() > 0) begin
        return_one_credit();
      end
    end

    request_pooling = 1'b0;
    refit_pooling   = 1'b0;
    flush_request_pool();
    while (refit_pool > 0) begin
      refit_pool--;
      refit_credit_due.push_back(cycle + 1);
    end
    idle_tail();
    if (order_checked < 60) begin
      fail($sformatf("only %0d credits returned to a waiting tile", order_checked));
    end
  endtask

  // Reset in mid-step, and with finished results held back by credits
  task automatic run_reset();
    int base;
    int result_cycle;
    int lone_context;

    stream_tracks(0, 3);
    base = pick(2, 5);
    while (context_requests[0] < base && busy_count() > 0) begin
      @(negedge clk);
    end
    repeat (pick(0, 2 * STEP_LATENCY)) @(negedge clk);
    apply_reset(RESET_CYCLES);

    // A load in the first cycle after reset
    stream_tracks(4, 19);
    wait_idle();

    // Both refit credits back in the tile before they are held
    while (result_queue_ready.size() != 0 || refit_credit_due.size() != 0) begin
      @(negedge clk);
    end
    base = results_taken;
    refit_credit_hold = 1'b1;
    stream_tracks(20, 23);
    while (results_taken < base + ENTRIES) begin
      @(negedge clk);
    end
    repeat (pick(STEP_LATENCY, 8 * STEP_LATENCY)) @(negedge clk);
    apply_reset(RESET_CYCLES);
    refit_credit_hold = 1'b0;

    stream_tracks(24, 31);

    // A lone track's result comes a fixed time after its sixth request; the
    // reset starts around that cycle so that it meets the result pulse
    wait_idle();
    for (int offset = -3; offset <= 1; offset++) begin
      lone_context = pick(0, CONTEXTS - 1);
      load(32 + offset + 3, lone_context);
      while (context_busy[lone_context] && context_requests[lone_context] < STUB_STEPS) begin
        @(negedge clk);
      end
      result_cycle = last_request_cycle - REQUEST_DELAY + 3 * STEP_LATENCY + 2 + REFIT_DELAY;
      while (cycle < result_cycle + offset) begin
        @(negedge clk);
      end
      apply_reset(RESET_CYCLES);
    end

    stream_tracks(37, 47);
    idle_tail();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    // Every variable starts known, also where a run begins from random state
    cycle             = 0;
    errors            = 0;
    worst_latency     = 0;
    steps_measured    = 0;
    stubs_sent        = 0;
    results_taken     = 0;
    tracks_loaded     = 0;
    last_event_cycle  = 0;
    on_time_checked   = 0;
    late_checked      = 0;
    order_checked     = 0;
    last_activity_cycle = 0;
    last_load_cycle   = -NEVER;
    reset_previous    = 1'b0;
    reset_noise       = 1'b0;
    reset_edges       = 0;
    lone_mode         = 1'b0;
    service_min       = 1;
    service_max       = 6;
    conflict_percent  = 0;
    conflict_max      = 0;
    credit_max        = 3;
    refit_credit_max  = 3;
    drain_max         = 4;
    refit_credit_hold = 1'b0;
    overwrite_percent = 0;
    slow_context      = -1;
    late_max          = 1;
    reload_max        = 4;
    request_pooling   = 1'b0;
    refit_pooling     = 1'b0;
    for (int context_number = 0; context_number < CONTEXTS; context_number++) begin
      context_busy[context_number]        = 1'b0;
      context_track[context_number]       = 0;
      context_requests[context_number]    = 0;
      context_responses[context_number]   = 0;
      context_pending[context_number]     = 1'b0;
      context_released[context_number]    = 1'b0;
      context_hold_late[context_number]   = 1'b0;
      context_release[context_number]     = 0;
      context_buffered[context_number]    = NEVER;
      context_overwritten[context_number] = 1'b0;
      context_free[context_number]        = 0;
      context_loaded[context_number]      = 0;
      for (int index = 0; index < STUB_STEPS; index++) begin
        context_response[context_number][index] = 0;
        context_on_time[context_number][index]  = 1'b0;
        context_issue[context_number][index]    = 0;
        context_clean[context_number][index]    = 1'b0;
      end
    end
    clear_top_side();

    rst_n                = 1'b0;
    load_valid           = 1'b0;
    load_data            = '0;
    request_credit       = 1'b0;
    refit_credit         = 1'b0;
    response_valid       = 1'b0;
    response_track       = '0;
    response_data        = '0;
    response_overwritten = 1'b0;
    scan_en              = 1'b0;
    scan_in              = '0;

    test_name = "workload";
    seed      = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e37_79b9 ^ (seed * 32'h0101_0101);
    if (random_state == 0) begin
      random_state = 1;
    end

    // Vectors
    for (int line = 0; line < 3 * MAX_TRACKS; line++) begin
      track_lines[line] = '1;
    end
    for (int address = 0; address < RING_SIZE; address++) begin
      ring[address] = '1;
    end
    $readmemh("tests/cases/stub_ring.hex", ring);
    $readmemh("tests/cases/tile_tracks.hex", track_lines);
    track_count = 0;
    while (track_count < MAX_TRACKS && track_lines[3*track_count + 2][223:128] == '0) begin
      track_count++;
    end
    if (track_count < 48 || ring[RING_SIZE-1] === '1) begin
      fail($sformatf("vectors missing or short: %0d tracks", track_count));
      finish_run();
    end

    // Power-up reset
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    case (test_name)
      "workload": run_workload();
      "lone":     run_lone();
      "delayed":  run_delayed();
      "late":     run_late();
      "credits":  run_credits();
      "reset":    run_reset();
      "order":    run_order();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  // Watchdog, also for a clock that stops
  initial begin
    #1;
    #(CYCLE_LIMIT * period_ns);
    fail("watchdog: the run did not finish");
    finish_run();
  end

endmodule
