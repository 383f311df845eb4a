`timescale 1ns/1ps

module rdc_tb;

  localparam int STREAM_DEPTH = 65536;
  localparam int PIXEL_DEPTH = 65536;
  localparam int STRIPE_BEATS = 1024;
  localparam int STRIPE_PERIOD_LIMIT = 1150;
  localparam int START_POINTS = 8;
  localparam int START_STEP = 2;
  localparam int IDLE_LIMIT = 6000;
  localparam int QUIET_CYCLES = 1500;
  localparam int BIST_POLLS = 100;
  localparam logic [31:0] IDCODE = 32'h0000_1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST = 4'b0100;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [3:0] IR_UNUSED = 4'b0110;

  // run options
  string test_name = "";
  string case_name = "";
  string fault_name = "";
  int seed = 1;
  int virus_override = -1;
  real core_period = 1.0;
  real fabric_phase = 0.3;
  real watchdog_ns = 150000.0;
  logic options_read = 1'b0;
  logic failed = 1'b0;

  // clocks
  logic clk_core = 1'b0;
  logic clk_fabric = 1'b0;
  logic test_tck = 1'b0;

  initial begin
    wait (options_read);
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    wait (options_read);
    #(fabric_phase);
    forever #(0.625) clk_fabric = ~clk_fabric;
  end

  initial begin
    wait (options_read);
    forever #(5.0) test_tck = ~test_tck;
  end

  // design
  logic rst_core_n = 1'b0;
  logic rst_fabric_n = 1'b0;
  logic [63:0] s_axis_tdata = 64'd0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tready;
  logic [31:0] pix_data;
  logic pix_valid;
  logic pix_ready = 1'b0;
  logic pix_frame_start;
  logic pix_stripe_end;
  logic stat_error;
  logic test_tms = 1'b1;
  logic test_tdi = 1'b0;
  logic test_tdo;
  logic test_trst_n = 1'b0;
  logic test_mode = 1'b0;
  logic test_scan_en = 1'b0;
  logic test_mbist = 1'b0;
  logic [7:0] test_si = 8'd0;
  logic [7:0] test_so;

  rdc dut (
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_fabric(clk_fabric),
    .rst_fabric_n(rst_fabric_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .pix_data(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_frame_start(pix_frame_start),
    .pix_stripe_end(pix_stripe_end),
    .stat_error(stat_error),
    .test_tck(test_tck),
    .test_tms(test_tms),
    .test_tdi(test_tdi),
    .test_tdo(test_tdo),
    .test_trst_n(test_trst_n),
    .test_mode(test_mode),
    .test_scan_en(test_scan_en),
    .test_mbist(test_mbist),
    .test_si(test_si),
    .test_so(test_so)
  );

  // case data
  logic [64:0] stream_words [STREAM_DEPTH];
  logic [33:0] pixel_words [PIXEL_DEPTH];
  logic [33:0] received_words [PIXEL_DEPTH];
  logic [31:0] case_counts [4] = '{default: '0};
  int packet_start [STREAM_DEPTH];
  int packet_end [STREAM_DEPTH];
  logic [3:0] packet_type [STREAM_DEPTH];
  logic cut_point [STREAM_DEPTH];
  int stream_beats = 0;
  int expected_beats = 0;
  int expected_errors = 0;
  int before_base = 0;
  int before_end = 0;
  int after_base = 0;
  int after_end = 0;
  int after_header = 0;

  task automatic fail(input string message);
    string run;
    run = (case_name == "" || case_name == test_name) ? test_name : {test_name, ", case ", case_name};
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s: %s (at %0.3f ns)", run, message, $realtime);
    end
    $finish;
  endtask

  task automatic clear_tables();
    for (int index = 0; index < STREAM_DEPTH; index++) begin
      stream_words[index] = '0;
      packet_start[index] = 0;
      packet_end[index] = 0;
      packet_type[index] = 4'd0;
      cut_point[index] = 1'b0;
    end
    for (int index = 0; index < PIXEL_DEPTH; index++) begin
      pixel_words[index] = '0;
      received_words[index] = '0;
    end
  endtask

  task automatic load_case(input string name, input logic checked, output int base, output int beats);
    string path;
    path = {"tests/cases/", name};
    case_counts = '{default: '0};
    $readmemh({path, ".count.hex"}, case_counts);
    base = stream_beats;
    beats = int'(case_counts[0]);
    if (beats == 0 || base + beats > STREAM_DEPTH)
      fail($sformatf("case %s: %0d stream beats do not fit the bench", name, beats));
    $readmemh({path, ".stream.hex"}, stream_words, base);
    stream_beats = base + beats;
    if (checked) begin
      expected_beats = int'(case_counts[1]);
      expected_errors = int'(case_counts[2]);
      if (expected_beats > PIXEL_DEPTH)
        fail($sformatf("case %s: %0d output beats do not fit the bench", name, expected_beats));
      if (expected_beats != int'(case_counts[3]) * STRIPE_BEATS)
        fail($sformatf("case %s: %0d output beats for %0d stripes", name, expected_beats, case_counts[3]));
      if (expected_beats > 0)
        $readmemh({path, ".pixels.hex"}, pixel_words);
    end
    scan_packets(base, beats);
    $display("case %s: %0d stream beats, %0d output beats, %0d stat_error pulses, %0d stripes",
             name, beats, case_counts[1], case_counts[2], case_counts[3]);
  endtask

  // packets are delimited by tlast, as the design sees them
  task automatic scan_packets(input int base, input int beats);
    int start;
    int finish;
    int index;
    logic later_block;
    start = base;
    finish = base;
    index = 0;
    later_block = 1'b0;
    while (start < base + beats) begin
      finish = start;
      while (finish < base + beats - 1 && !stream_words[finish][64])
        finish++;
      for (index = start; index <= finish; index++) begin
        packet_start[index] = start;
        packet_end[index] = finish + 1;
        packet_type[index] = (stream_words[start][63:56] == 8'hA5) ? stream_words[start][55:52] : 4'd0;
      end
      start = finish + 1;
    end

    // cut points: payload of a code-block that is not the last one of its frame
    index = base + beats - 1;
    while (index >= base) begin
      start = packet_start[index];
      if (packet_type[start] == 4'd1)
        later_block = 1'b0;
      if (packet_type[start] == 4'd4) begin
        for (int beat = start + 1; beat <= index; beat++)
          cut_point[beat] = later_block;
        later_block = 1'b1;
      end
      index = start - 1;
    end
  endtask

  function automatic int frame_header(input int first, input int last);
    for (int index = first; index < last; index++)
      if (packet_start[index] == index && packet_type[index] == 4'd1)
        return index;
    return -1;
  endfunction

  // the first payload beat of a long code-block, else any cut point
  function automatic int find_cut(input int first, input int last);
    for (int index = first; index < last; index++)
      if (cut_point[index] && index == packet_start[index] + 1 && packet_end[index] - index >= 6)
        return index;
    for (int index = first; index < last; index++)
      if (cut_point[index])
        return index;
    return -1;
  endfunction

  // +virus=0 or 1 rewrites the power-virus setting of every control section in the loaded stream
  task automatic override_virus(input int first, input int last);
    for (int index = first; index < last; index++)
      if (packet_start[index] == index && packet_type[index] == 4'd2 && stream_words[index][3:0] == 4'd3
          && packet_end[index] > index + 1)
        stream_words[index + 1][0] = 1'(virus_override);
  endtask

  // stream source
  int send_index = 0;
  int send_end = 0;
  int accepted_beats = 0;
  int gap_percent = 0;
  int gap_wait = 0;
  logic offering = 1'b0;

  task automatic choose_gap(output logic idle);
    int draw;
    draw = 0;
    idle = 1'b0;
    if (gap_percent > 0) begin
      draw = int'($urandom_range(999));
      if (packet_start[send_index] == send_index && (packet_type[send_index] == 4'd1 || packet_type[send_index] == 4'd3)
          && draw < 500) begin
        gap_wait = int'($urandom_range(40));
        idle = 1'b1;
      end else if (draw < 5) begin
        gap_wait = int'($urandom_range(300, 50));
        idle = 1'b1;
      end else if (draw < gap_percent * 10) begin
        gap_wait = int'($urandom_range(3));
        idle = 1'b1;
      end
    end
  endtask

  // the master is reset with the fabric side and never withdraws an offered beat otherwise
  task automatic drive_stream();
    logic idle;
    idle = 1'b0;
    if (!rst_fabric_n) begin
      offering = 1'b0;
      gap_wait = 0;
      s_axis_tvalid <= 1'b0;
    end else if (!offering || s_axis_tready) begin
      if (offering) begin
        send_index++;
        accepted_beats++;
      end
      offering = 1'b0;
      if (gap_wait > 0)
        gap_wait--;
      else if (send_index < send_end) begin
        choose_gap(idle);
        if (!idle) begin
          offering = 1'b1;
          s_axis_tdata <= stream_words[send_index][63:0];
          s_axis_tlast <= stream_words[send_index][64];
        end
      end
      s_axis_tvalid <= offering;
    end
  endtask

  // s_axis_tready around resets
  int fabric_reset_cycles = 0;
  int fabric_release_cycles = 1000;
  int core_reset_fabric_cycles = 0;
  int core_release_fabric_cycles = 1000;
  int core_reset_length = 0;
  logic ready_low_seen = 1'b1;

  // after a core reset the core side leaves reset through two synchronizer stages and holds its
  // flush request for four more cycles, and the fabric side drops its acknowledge one cycle after
  // its own two stages, so s_axis_tready is low up to the third fabric edge after those six cycles
  localparam int CORE_HOLD_CYCLES = 6;
  localparam int FABRIC_HOLD_EDGES = 3;
  int core_awake_cycles = 0;
  int fabric_hold_edges = 0;
  logic core_hold = 1'b0;

  task automatic check_ready();
    if (!rst_fabric_n) begin
      fabric_reset_cycles++;
      fabric_release_cycles = 0;
    end else begin
      fabric_reset_cycles = 0;
      if (fabric_release_cycles < 1000)
        fabric_release_cycles++;
    end
    if (!rst_core_n) begin
      if (core_reset_fabric_cycles == 0)
        ready_low_seen = 1'b0;
      core_reset_fabric_cycles++;
      core_reset_length = core_reset_fabric_cycles;
      core_release_fabric_cycles = 0;
    end else begin
      core_reset_fabric_cycles = 0;
      if (core_release_fabric_cycles < 1000)
        core_release_fabric_cycles++;
    end
    if (!s_axis_tready)
      ready_low_seen = 1'b1;

    // the fabric side sees a reset through two synchronizer stages, a core reset through four
    if (s_axis_tready && fabric_reset_cycles > 4)
      fail("s_axis_tready high during a fabric reset");
    if (s_axis_tready && fabric_release_cycles >= 1 && fabric_release_cycles <= 3)
      fail("s_axis_tready high right after a fabric reset, before the flush handshake");
    if (s_axis_tready && core_reset_fabric_cycles > 10)
      fail("s_axis_tready high during a core reset");
    if (s_axis_tready && core_reset_length > 10 && core_release_fabric_cycles >= 1 && core_release_fabric_cycles <= 2)
      fail("s_axis_tready high right after a core reset, before the flush handshake");
    // While a fabric reset is younger than its two synchronizer stages, the fabric side has not
    // seen it, and its flops may still hold their power-up values: the fabric reset's own rule
    // above judges s_axis_tready then.
    if (core_hold && ready_low_seen && s_axis_tready && !(fabric_reset_cycles >= 1 && fabric_reset_cycles <= 4))
      fail("s_axis_tready high before the core side's flush request can have fallen");
    if (core_hold && fabric_hold_edges > 0) begin
      fabric_hold_edges--;
      core_hold = fabric_hold_edges > 0;
    end
    if (core_release_fabric_cycles == 20 && !ready_low_seen)
      fail("s_axis_tready never dropped for a core reset");
  endtask

  longint fabric_cycle = 0;
  string period_misses = "";

  always @(posedge clk_fabric) begin
    fabric_cycle++;
    check_ready();
    drive_stream();
  end

  // output side
  longint core_cycle = 0;
  int received_beats = 0;
  int error_pulses = 0;
  int error_base = 0;
  logic monitor_on = 1'b0;
  logic live_compare = 1'b0;
  logic hold_pending = 1'b0;
  logic [33:0] held_beat = '0;
  logic [33:0] beat = '0;
  longint last_beat_cycle = 0;
  longint stripe_start_cycle = 0;
  longint stripe_cycles = 0;
  int stripe_starts = 0;
  logic stripe_open = 1'b0;
  logic took_beat = 1'b0;
  int core_reset_cycles = 0;
  logic random_ready = 1'b0;
  int ready_wait = 0;
  int edge_wait = 0;

  function automatic string describe(input logic [33:0] word);
    return $sformatf("pix_data %08h frame_start %0d stripe_end %0d", word[31:0], word[32], word[33]);
  endfunction

  task automatic take_beat();
    if (received_beats >= PIXEL_DEPTH)
      fail("more output beats than the bench can hold");
    if (live_compare) begin
      if (received_beats >= expected_beats)
        fail($sformatf("beat %0d: extra output beat (%s) after the %0d expected", received_beats, describe(beat), expected_beats));
      if (beat != pixel_words[received_beats])
        fail($sformatf("beat %0d: %s, expected %s", received_beats, describe(beat), describe(pixel_words[received_beats])));
    end
    received_words[received_beats] = beat;
    received_beats++;
    last_beat_cycle = core_cycle;
    took_beat = 1'b1;

    // stripe period, first beat to first beat
    if (!stripe_open) begin
      if (stripe_starts > 0 && core_cycle - stripe_start_cycle > stripe_cycles)
        stripe_cycles = core_cycle - stripe_start_cycle;
      stripe_start_cycle = core_cycle;
      stripe_starts++;
    end
    stripe_open = !beat[33];
  endtask

  task automatic watch_output();
    beat = {pix_stripe_end, pix_frame_start, pix_data};
    took_beat = 1'b0;
    if (stat_error)
      error_pulses++;
    if (hold_pending && (!pix_valid || beat != held_beat))
      fail($sformatf("beat %0d: pix_valid dropped or its beat changed while pix_ready was low", received_beats));
    hold_pending = pix_valid && !pix_ready;
    held_beat = beat;
    if (pix_valid && pix_ready)
      take_beat();
  endtask

  // back-pressure, with extra stalls on the last beat of a stripe and the first beat of the next
  // With edge_wait set, both beats wait that many cycles, so that the next stripe's beats queue
  // behind the last one and the parser can write the next set while the first one waits.
  task automatic choose_ready(output logic ready);
    int draw;
    int position;
    draw = 0;
    position = received_beats % STRIPE_BEATS;
    ready = 1'b1;
    if (random_ready) begin
      if (ready_wait > 0) begin
        ready_wait--;
        ready = 1'b0;
      end else if (took_beat && (position == STRIPE_BEATS - 1 || position == 0)) begin
        ready_wait = (edge_wait > 0) ? edge_wait : int'($urandom_range(24));
        ready = 1'b0;
      end else begin
        draw = int'($urandom_range(999));
        if (draw < 1) begin
          ready_wait = int'($urandom_range(300, 50));
          ready = 1'b0;
        end else if (draw < 200) begin
          ready_wait = int'($urandom_range(5));
          ready = 1'b0;
        end
      end
    end
  endtask

  always @(posedge clk_core) begin
    logic ready;
    ready = 1'b1;
    core_cycle++;
    took_beat = 1'b0;
    if (!rst_core_n) begin
      core_reset_cycles++;
      core_awake_cycles = 0;
      fabric_hold_edges = 0;
      core_hold = 1'b1;
      hold_pending = 1'b0;
      if (pix_valid && core_reset_cycles > 5)
        fail("pix_valid high while the core is in reset");
    end else begin
      core_reset_cycles = 0;
      if (core_awake_cycles < CORE_HOLD_CYCLES) begin
        core_awake_cycles++;
        if (core_awake_cycles == CORE_HOLD_CYCLES)
          fabric_hold_edges = FABRIC_HOLD_EDGES;
      end
      if (monitor_on)
        watch_output();
    end
    if (monitor_on && test_so != 8'd0)
      fail($sformatf("test_so %02h with test_mode low", test_so));
    choose_ready(ready);
    pix_ready <= ready;
  end

  initial begin
    wait (options_read);
    #(watchdog_ns);
    fail($sformatf("watchdog: no verdict after %0.0f ns", watchdog_ns));
  end

  // sequencing helpers
  task automatic power_on_reset();
    repeat (24) @(negedge clk_core);
    test_trst_n = 1'b1;
    @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    @(negedge clk_core);
    rst_core_n = 1'b1;
    monitor_on = 1'b1;
  endtask

  task automatic start_stream(input int first, input int last);
    @(negedge clk_fabric);
    if (offering)
      fail("bench: stream restarted while a beat was offered");
    send_index = first;
    send_end = last;
  endtask

  task automatic wait_stream_sent();
    int stuck;
    int seen;
    stuck = 0;
    seen = accepted_beats;
    while (offering || send_index < send_end) begin
      @(negedge clk_fabric);
      if (accepted_beats != seen) begin
        seen = accepted_beats;
        stuck = 0;
      end else
        stuck++;
      if (stuck > IDLE_LIMIT)
        fail($sformatf("input stalled: stream beat %0d not accepted for %0d fabric cycles", send_index, IDLE_LIMIT));
    end
  endtask

  task automatic begin_phase(input logic live);
    received_beats = 0;
    live_compare = live;
    error_base = error_pulses;
    stripe_open = 1'b0;
    stripe_starts = 0;
    last_beat_cycle = core_cycle;
  endtask

  // after a reset the output is complete once its tail equals the expected beats
  function automatic logic tail_matches();
    int earlier;
    earlier = received_beats - expected_beats;
    if (earlier < 0 || earlier % STRIPE_BEATS != 0)
      return 1'b0;
    for (int index = 0; index < expected_beats; index++)
      if (received_words[earlier + index] != pixel_words[index])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_output(input logic allow_earlier);
    logic done;
    logic complete;
    longint idle;
    int checked;
    done = 1'b0;
    complete = 1'b0;
    idle = 0;
    checked = -1;
    while (!done) begin
      @(negedge clk_core);
      idle = (core_cycle - last_beat_cycle < idle + 1) ? core_cycle - last_beat_cycle : idle + 1;
      if (received_beats != checked && received_beats >= expected_beats) begin
        complete = live_compare || tail_matches();
        checked = received_beats;
      end
      if (complete && idle >= longint'(QUIET_CYCLES))
        done = 1'b1;
      else if (idle > longint'(IDLE_LIMIT)) begin
        if (!live_compare && received_beats >= expected_beats)
          check_tail(allow_earlier);
        fail($sformatf("output stalled at beat %0d of %0d for %0d cycles", received_beats, expected_beats, IDLE_LIMIT));
      end
    end
    if (!live_compare)
      check_tail(allow_earlier);
  endtask

  task automatic check_errors(input int extra);
    if (error_pulses - error_base != expected_errors + extra)
      fail($sformatf("stat_error pulsed %0d times, expected %0d", error_pulses - error_base, expected_errors + extra));
  endtask

  // earlier stripes may still leave in full, ahead of exactly the expected beats
  task automatic check_tail(input logic allow_earlier);
    int earlier;
    earlier = received_beats - expected_beats;
    if (earlier < 0)
      fail($sformatf("only %0d of %0d output beats", received_beats, expected_beats));
    if (earlier % STRIPE_BEATS != 0 || (!allow_earlier && earlier != 0))
      fail($sformatf("%0d output beats ahead of the %0d expected ones", earlier, expected_beats));
    for (int index = 0; index < earlier; index++)
      if (received_words[index][33] != (index % STRIPE_BEATS == STRIPE_BEATS - 1))
        fail($sformatf("beat %0d of an earlier stripe: pix_stripe_end %0d", index, received_words[index][33]));
    for (int index = 0; index < expected_beats; index++)
      if (received_words[earlier + index] != pixel_words[index])
        fail($sformatf("beat %0d: %s, expected %s (after %0d beats of earlier stripes)", index,
                       describe(received_words[earlier + index]), describe(pixel_words[index]), earlier));
    $display("phase: %0d beats of earlier stripes, %0d beats as expected, %0d stat_error pulses",
             earlier, expected_beats, error_pulses - error_base);
  endtask

  // the reset lands inside a code-block once the given share of the stream is sent
  task automatic wait_cut(input int percent, output int cut);
    int stuck;
    stuck = 0;
    while ((send_index - before_base) * 100 < (before_end - before_base) * percent) begin
      @(negedge clk_fabric);
      stuck++;
      if (stuck > 4 * IDLE_LIMIT)
        fail("no traffic before the reset");
    end
    cut = find_cut(send_index + 1, before_end);
    if (cut < 0)
      fail("bench: no code-block payload left to cut in the stream");
    while (send_index < cut) begin
      @(negedge clk_fabric);
      stuck++;
      if (stuck > 4 * IDLE_LIMIT)
        fail($sformatf("stream did not reach beat %0d before the reset", cut));
    end
  endtask

  task automatic fabric_reset(input int cycles);
    @(negedge clk_fabric);
    rst_fabric_n = 1'b0;
    repeat (cycles) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
  endtask

  // runs
  task automatic run_case();
    wait_stream_sent();
    wait_output(1'b0);
    check_errors(0);
  endtask

  // stripe period with configuration packets at the frame boundaries
  // The period at a frame boundary moves by a few cycles with the fabric cycle in which the stream
  // starts, so the case is run from several start points a few fabric cycles apart.
  task automatic run_period_case(input string name);
    int base;
    int beats;
    longint worst;
    base = 0;
    beats = 0;
    worst = 0;
    case_name = name;
    load_case(name, 1'b1, base, beats);
    gap_percent = 0;
    random_ready = 1'b0;
    for (int point = 0; point < START_POINTS; point++) begin
      begin_phase(1'b1);
      stripe_cycles = 0;
      while (fabric_cycle % (START_POINTS * START_STEP) != point * START_STEP)
        @(negedge clk_fabric);
      start_stream(base, base + beats);
      run_case();
      if (stripe_starts != int'(case_counts[3]))
        fail($sformatf("start point %0d: %0d stripes seen, expected %0d", point, stripe_starts, case_counts[3]));
      if (stripe_cycles > worst)
        worst = stripe_cycles;
    end
    $display("%s: stripe period at most %0d cycles over %0d start points", name, worst, START_POINTS);
    if (worst > longint'(STRIPE_PERIOD_LIMIT))
      period_misses = (period_misses == "") ? $sformatf("%s %0d cycles", name, worst)
                                            : $sformatf("%s, %s %0d cycles", period_misses, name, worst);
  endtask

  task automatic check_period_misses();
    case_name = "";
    if (period_misses != "")
      fail($sformatf("stripe period over the limit of %0d cycles (%s)", STRIPE_PERIOD_LIMIT, period_misses));
  endtask

  // another case in the same run, once the output of the one before has left in full
  task automatic run_next_case(input string name, input logic stalls);
    int base;
    int beats;
    base = 0;
    beats = 0;
    case_name = name;
    load_case(name, 1'b1, base, beats);
    gap_percent = stalls ? 25 : 0;
    random_ready = stalls;
    begin_phase(1'b1);
    start_stream(base, base + beats);
    run_case();
  endtask

  task automatic core_reset_phase(input int cycles, input logic inside_packet, input int percent);
    int cut;
    cut = 0;
    begin_phase(1'b0);
    start_stream(before_base, before_end);
    wait_cut(percent, cut);
    send_end = packet_end[cut];
    if (!inside_packet)
      wait_stream_sent();
    @(negedge clk_core);
    rst_core_n = 1'b0;
    if (inside_packet)
      repeat (cycles) @(negedge clk_core);
    else begin
      repeat (cycles - 12) @(negedge clk_core);
      start_stream(after_base, after_end);
      repeat (10) @(negedge clk_core);
    end
    rst_core_n = 1'b1;
    begin_phase(1'b0);
    if (inside_packet) begin
      wait_stream_sent();
      start_stream(after_base, after_end);
    end
    wait_stream_sent();
    wait_output(1'b0);
    check_errors(0);
  endtask

  task automatic fabric_reset_phase(input int cycles, input int percent);
    int cut;
    cut = 0;
    begin_phase(1'b0);
    start_stream(before_base, before_end);
    wait_cut(percent, cut);
    rst_fabric_n = 1'b0;
    @(negedge clk_fabric);
    start_stream(after_base, after_end);
    repeat (cycles - 2) @(negedge clk_fabric);
    rst_fabric_n = 1'b1;
    wait_stream_sent();
    wait_output(1'b1);
    check_errors(1);
  endtask

  // the reset lands between the configuration and its frame header
  task automatic rejected_frame_phase();
    begin_phase(1'b0);
    start_stream(after_base, after_header);
    wait_stream_sent();
    repeat (200) @(negedge clk_core);
    fabric_reset(20);
    start_stream(after_header, after_end);
    wait_stream_sent();
    repeat (500) @(negedge clk_core);
    if (received_beats != 0)
      fail($sformatf("frame without configuration gave %0d output beats", received_beats));
    if (error_pulses - error_base != 1)
      fail($sformatf("frame without configuration: stat_error pulsed %0d times, expected 1", error_pulses - error_base));
    start_stream(after_base, after_end);
    wait_stream_sent();
    wait_output(1'b0);
    check_errors(1);
  endtask

  // two resets in a row, each between a frame header and its first stripe
  task automatic double_reset_phase();
    begin_phase(1'b0);
    repeat (2) begin
      start_stream(after_base, after_header + 1);
      wait_stream_sent();
      repeat (200) @(negedge clk_core);
      fabric_reset(12);
    end
    start_stream(after_base, after_end);
    wait_stream_sent();
    wait_output(1'b0);
    check_errors(2);
  endtask

  // tap access: drive on the falling edge, sample tdo in the low phase
  task automatic tap_step(input logic tms, input logic tdi, output logic tdo);
    @(negedge test_tck);
    test_tms = tms;
    test_tdi = tdi;
    #(2.5);
    tdo = test_tdo;
    @(posedge test_tck);
  endtask

  task automatic tap_idle();
    logic tdo;
    tdo = 1'b0;
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_logic_reset();
    logic tdo;
    tdo = 1'b0;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_trst();
    @(negedge test_tck);
    #(1.7);
    test_trst_n = 1'b0;
    test_tms = 1'b1;
    #(12.0);
    @(negedge test_tck);
    test_trst_n = 1'b1;
  endtask

  task automatic tap_scan_ir(input logic [3:0] instruction);
    logic tdo;
    logic [3:0] captured;
    tdo = 1'b0;
    captured = 4'd0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < 4; index++) begin
      tap_step(index == 3, instruction[index], tdo);
      captured[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    if (captured != IR_CAPTURE)
      fail($sformatf("instruction register captured %04b, expected %04b", captured, IR_CAPTURE));
  endtask

  task automatic tap_scan_dr(input logic [31:0] data, input int length, output logic [31:0] captured);
    logic tdo;
    tdo = 1'b0;
    captured = 32'd0;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    for (int index = 0; index < length; index++) begin
      tap_step(index == length - 1, data[index], tdo);
      captured[index] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic check_idcode(input string when);
    logic [31:0] value;
    value = 32'd0;
    tap_scan_dr(32'd0, 32, value);
    if (value != IDCODE)
      fail($sformatf("IDCODE %08h %s, expected %08h", value, when, IDCODE));
  endtask

  task automatic check_bypass(input logic [3:0] instruction);
    logic [31:0] value;
    logic [7:0] pattern;
    value = 32'd0;
    pattern = 8'b1011_0011;
    tap_scan_ir(instruction);
    tap_scan_dr({24'd0, pattern}, 8, value);
    if (value[7:0] != {pattern[6:0], 1'b0})
      fail($sformatf("instruction %04b: %08b shifted out for %08b, expected one bit of delay", instruction, value[7:0], pattern));
  endtask

  task automatic run_tap();
    tap_idle();
    check_idcode("after test_trst_n");
    check_bypass(IR_BYPASS);
    check_bypass(IR_UNUSED);
    tap_scan_ir(IR_IDCODE);
    check_idcode("with instruction 0001");
    begin_phase(1'b1);
    start_stream(after_base, after_end);
    fork
      run_case();
      begin
        wait (received_beats > 0);
        tap_trst();
        tap_idle();
        check_idcode("after test_trst_n during decoding");
        tap_scan_ir(IR_BYPASS);
        tap_logic_reset();
        check_idcode("after five TMS ones during decoding");
        wait (received_beats > STRIPE_BEATS);
        tap_trst();
        tap_idle();
      end
    join
  endtask

  // memory BIST through the tap
  function automatic logic [11:0] fault_mask(input string name);
    string macros [12];
    macros = '{"page0_bank0", "page0_bank1", "page0_bank2", "page0_bank3",
               "page1_bank0", "page1_bank1", "page1_bank2", "page1_bank3",
               "lift_l1", "lift_l2", "lift_l3", "fifo_ram"};
    for (int index = 0; index < 12; index++)
      if (name == macros[index])
        return 12'd1 << index;
    return 12'd0;
  endfunction

  task automatic mbist_access(input logic request, output logic [15:0] status);
    logic [31:0] value;
    value = 32'd0;
    tap_scan_dr({31'd0, request}, 16, value);
    status = value[15:0];
  endtask

  task automatic mbist_expect_idle(input string when);
    logic [15:0] status;
    status = 16'd0;
    mbist_access(1'b0, status);
    if (status[1:0] != 2'b00)
      fail($sformatf("MBIST %s: done %0d busy %0d, expected both low", when, status[0], status[1]));
  endtask

  task automatic mbist_run(input logic [11:0] expected);
    logic [15:0] status;
    logic busy_seen;
    int polls;
    status = 16'd0;
    busy_seen = 1'b0;
    polls = 0;
    mbist_access(1'b1, status);
    while (!status[0]) begin
      mbist_access(1'b1, status);
      busy_seen = busy_seen | status[1];
      polls++;
      if (polls > BIST_POLLS)
        fail($sformatf("MBIST not done after %0d polls", BIST_POLLS));
    end
    if (!busy_seen)
      fail("MBIST done without busy being seen");
    if (status[1])
      fail("MBIST busy together with done");
    if (status[13:2] != expected)
      fail($sformatf("MBIST fail bits %03h, expected %03h", status[13:2], expected));
    $display("mbist: done after %0d polls, fail bits %03h", polls, status[13:2]);
  endtask

  task automatic run_mbist();
    logic [11:0] expected;
    logic [15:0] status;
    expected = fault_mask(fault_name);
    status = 16'd0;
    if (fault_name != "" && expected == 12'd0)
      fail($sformatf("unknown +mem_fault=%s", fault_name));
    tap_idle();
    tap_scan_ir(IR_MBIST);
    mbist_expect_idle("after reset");
    mbist_run(expected);

    // abort a run with a tap reset, then start again
    mbist_access(1'b0, status);
    mbist_access(1'b1, status);
    mbist_access(1'b1, status);
    if (status[1:0] != 2'b10)
      fail($sformatf("MBIST restart: done %0d busy %0d, expected busy alone", status[0], status[1]));
    tap_trst();
    tap_idle();
    tap_scan_ir(IR_MBIST);
    mbist_expect_idle("after a tap reset aborted the run");
    mbist_run(expected);
  endtask

  initial begin
    int base;
    int beats;
    base = 0;
    beats = 0;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("mem_fault=%s", fault_name));
    void'($value$plusargs("virus=%d", virus_override));
    if ($value$plusargs("period_ns=%f", core_period) && (core_period < 0.1 || core_period > 100.0))
      fail($sformatf("+period_ns=%f out of range", core_period));
    void'($urandom(seed));
    clear_tables();

    case (test_name)
      "workload", "stalls", "planes", "errors", "saturation", "frames", "random": begin
        case_name = test_name;
        load_case(case_name, 1'b1, base, beats);
        send_index = base;
        send_end = base + beats;
        live_compare = 1'b1;
      end
      "core_reset", "fabric_reset", "tap": begin
        load_case("reset_a", 1'b0, before_base, beats);
        before_end = before_base + beats;
        load_case("reset_b", 1'b1, after_base, beats);
        after_end = after_base + beats;
        after_header = frame_header(after_base, after_end);
        if (after_header < 0)
          fail("case reset_b has no frame header");
      end
      "mbist":
        test_mbist = 1'b1;
      "config_early", "config_between":
        ;
      default:
        fail($sformatf("unknown +test=%s", test_name));
    endcase
    if (virus_override >= 0)
      override_virus(0, stream_beats);
    if (test_name == "stalls" || test_name == "random") begin
      gap_percent = 25;
      random_ready = 1'b1;
      fabric_phase = 0.05 + real'($urandom_range(1100)) / 1000.0;
    end
    if (test_name == "workload")
      watchdog_ns = 150000.0 * core_period;
    else if (test_name == "frames")
      watchdog_ns = 500000.0 * core_period;
    else if (test_name == "config_early" || test_name == "config_between")
      watchdog_ns = 200000.0 * core_period;
    else if (test_name == "saturation")
      watchdog_ns = 250000.0 * core_period;
    else
      watchdog_ns = 80000.0 * core_period;
    options_read = 1'b1;

    power_on_reset();
    begin_phase(live_compare);
    case (test_name)
      "core_reset": begin
        core_reset_phase(5, 1'b1, 50);
        core_reset_phase(300, 1'b0, 50);
        core_reset_phase(200, 1'b1, 80);
      end
      "fabric_reset": begin
        fabric_reset_phase(6, 50);
        fabric_reset_phase(300, 80);
        rejected_frame_phase();
        double_reset_phase();
      end
      "tap":
        run_tap();
      "mbist":
        run_mbist();

      // frame case, the Bayer phase cases, then the stripe period with configuration packets
      "frames": begin
        run_case();
        run_next_case("phase", 1'b0);
        run_next_case("phase", 1'b1);
        run_next_case("phase_errors", 1'b1);
        run_period_case("config_early");
        run_period_case("config_between");
        check_period_misses();
      end

      // saturation case, then the pixel ceiling cases
      "saturation": begin
        run_case();
        run_next_case("ceiling", 1'b0);
        edge_wait = 150;
        run_next_case("ceiling", 1'b1);
        edge_wait = 0;
        run_next_case("ceiling_errors", 1'b1);
      end

      "config_early", "config_between": begin
        run_period_case(test_name);
        check_period_misses();
      end
      default:
        run_case();
    endcase
    if (test_name == "workload")
      $display("FIGURE stripe_cycles %0d", stripe_cycles);
    $display("%0d core cycles", core_cycle);
    if (!failed)
      $display("BENCH PASS");
    $finish;
  end

endmodule
