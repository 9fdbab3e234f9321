// fft testbench

module fft_tb;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_SEQUENCE = 256;
  localparam int MAX_PRINTED = 10;
  localparam int MAX_WIDTH = 32;
  localparam int WORD_WIDTH = 2 * MAX_WIDTH;
  localparam logic [WORD_WIDTH:0] EMPTY = {1'b1, WORD_WIDTH'(0)};

  localparam logic [3:0] ID = 4'd0;
  localparam logic [3:0] CONTROL = 4'd1;
  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [3:0] SCRATCH = 4'd3;

  // Run settings
  string test = "workload";
  string vectors = "blocks/fft/tb/vectors";
  int unsigned seed = 1;
  real core_ns = 1.4;
  real sample_ns = 0.5;
  real bus_ns = 0.55;
  real watchdog_us = 300;

  // Ports
  logic clk_sample = 0;
  logic clk_core = 0;
  logic clk_bus = 0;
  logic rst_sample_n = 1;
  logic rst_core_n = 1;
  logic rst_bus_n = 1;

  logic                 in_valid = 0;
  logic                 in_ready;
  logic [MAX_WIDTH-1:0] in_re = 0;
  logic [MAX_WIDTH-1:0] in_im = 0;
  logic                 out_valid;
  logic                 out_ready = 0;
  logic [MAX_WIDTH-1:0] out_re;
  logic [MAX_WIDTH-1:0] out_im;
  logic                 out_last;

  logic        bus_valid = 0;
  logic        bus_write = 0;
  logic [3:0]  bus_addr = 0;
  logic [31:0] bus_wdata = 0;
  logic        bus_ready;
  logic [31:0] bus_rdata;

  // The sample signals are MAX_WIDTH bits wide and follow the configuration
  // that the ID register reports, so that one bench serves every netlist.
  fft_top dut (
      .clk_sample(clk_sample),
      .rst_sample_n(rst_sample_n),
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .clk_bus(clk_bus),
      .rst_bus_n(rst_bus_n),
      .in_valid(in_valid),
      .in_ready(in_ready),
      .in_re(in_re),
      .in_im(in_im),
      .out_valid(out_valid),
      .out_ready(out_ready),
      .out_re(out_re),
      .out_im(out_im),
      .out_last(out_last),
      .bus_valid(bus_valid),
      .bus_write(bus_write),
      .bus_addr(bus_addr),
      .bus_wdata(bus_wdata),
      .bus_ready(bus_ready),
      .bus_rdata(bus_rdata)
  );

  // Configuration, from the ID register
  int log2_points = 0;
  int width = 0;
  int points = 1;
  int frames = 0;
  logic [MAX_WIDTH-1:0] mask = 0;
  logic [WORD_WIDTH:0] input_words[MAX_WORDS];
  logic [WORD_WIDTH:0] output_words[MAX_WORDS];

  // Errors and progress
  int errors = 0;
  bit checking = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= MAX_PRINTED) $display("ERROR at %0.3f ns: %s", $realtime, message);
  endtask

  task automatic stop(input string message);
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL: %s", message);
    $finish;

    // Hold the caller, since the run only ends with the time step
    forever @(negedge clk_bus);
  endtask

  task automatic finish_run();
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endtask

  // Random numbers, seeded per run
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(input int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    return low + int'(next_random() % (high - low + 1));
  endfunction

  // Cycle counts
  longint core_cycles = 0;

  always @(posedge clk_core) core_cycles <= core_cycles + 1;

  // Stream state
  int frame_order[MAX_SEQUENCE];
  int frames_to_send = 0;
  int feed_frame = 0;
  int feed_sample = 0;
  int input_gap = 0;
  int output_gap = 100;
  bit stall_phases = 0;
  int phase_left = 0;
  int expected[$];
  int bin = 0;
  int frames_received = 0;
  int frames_since_reset = 0;
  longint samples_accepted = 0;
  longint bins_checked = 0;
  realtime frame_start_ns[MAX_SEQUENCE];
  realtime frame_end_ns[MAX_SEQUENCE];

  wire stream_reset = !rst_sample_n || !rst_core_n;

  // Count clk_core edges since each stream reset release
  int core_release_edges = 0;
  int sample_release_edges = 0;

  always @(posedge clk_core or negedge rst_core_n)
    core_release_edges <= rst_core_n ? core_release_edges + 1 : 0;

  always @(posedge clk_core or negedge rst_sample_n)
    sample_release_edges <= rst_sample_n ? sample_release_edges + 1 : 0;

  // The datapath end of the input FIFO leaves a core reset at the fifth
  // clk_core edge at the earliest (three for the clock select, two for the
  // reset synchronizer) and a sample reset at the second. The counts are
  // nonblocking, so a clk_sample edge reads only the clk_core edges before
  // it, also when the two clocks rise together.
  localparam int CORE_RELEASE_BOUND = 5;
  localparam int SAMPLE_RELEASE_BOUND = 2;
  bit early_ready_reported = 0;

  function automatic logic [WORD_WIDTH-1:0] pack(input logic [MAX_WIDTH-1:0] re_part,
                                                  input logic [MAX_WIDTH-1:0] im_part);
    return (WORD_WIDTH'(im_part & mask) << width) | WORD_WIDTH'(re_part & mask);
  endfunction

  task automatic check_bin();
    logic [WORD_WIDTH-1:0] got;
    logic [WORD_WIDTH-1:0] want;

    if (expected.size() == 0) begin
      fail($sformatf("bin delivered with no frame expected (%h)", pack(out_re, out_im)));
      return;
    end
    got = pack(out_re, out_im);
    want = output_words[expected[0] * points + bin][WORD_WIDTH-1:0];
    if (got !== want)
      fail($sformatf("frame %0d (vector %0d) bin %0d: got %h, expected %h",
                     frames_received, expected[0], bin, got, want));
    if (out_last !== (bin == points - 1))
      fail($sformatf("out_last is %b at bin %0d", out_last, bin));
    bins_checked++;
    bin++;
    if (bin == points) begin
      if (frames_received < MAX_SEQUENCE) frame_end_ns[frames_received] = $realtime;
      expected.pop_front();
      bin = 0;
      frames_received++;
      frames_since_reset++;
      if (points >= 256 || frames_received % 8 == 0)
        $display("fft_tb: %0d frames received and checked at %0.1f ns", frames_received, $realtime);
    end
  endtask

  // Sample the stream ports at the rising edge. Every input is driven at a
  // falling edge and every output sampled in a static block, because a task
  // that waits on a rising edge resumes ahead of the design's flip-flops in
  // this simulator and would race them.
  always @(posedge clk_sample) begin
    if (stream_reset) begin
      if (checking && in_ready) fail("in_ready is high while the stream path is in reset");
      if (checking && out_valid) fail("out_valid is high while the stream path is in reset");
      feed_sample = 0;
      expected.delete();
      bin = 0;
      frames_since_reset = 0;
      early_ready_reported = 0;
    end else if (checking) begin
      if (in_ready && !early_ready_reported &&
          (core_release_edges < CORE_RELEASE_BOUND || sample_release_edges < SAMPLE_RELEASE_BOUND)) begin
        early_ready_reported = 1;
        fail($sformatf("in_ready is high %0d clk_core edges after the core reset release and %0d after the sample reset release, before the datapath end of the input FIFO can have left reset (at least %0d and %0d edges)",
                       core_release_edges, sample_release_edges, CORE_RELEASE_BOUND, SAMPLE_RELEASE_BOUND));
      end
      if (in_valid && in_ready) begin
        if (feed_sample == 0) frame_start_ns[feed_frame] = $realtime;
        samples_accepted++;
        feed_sample++;
        if (feed_sample == points) begin
          expected.push_back(frame_order[feed_frame]);
          feed_frame++;
          feed_sample = 0;
        end
      end
      if (out_valid && out_ready) check_bin();
    end
  end

  // Drive the stream ports at the falling edge
  always @(negedge clk_sample) begin
    logic [WORD_WIDTH:0] word;

    if (stall_phases) begin
      if (phase_left == 0) begin
        case (pick(0, 5))
          0: begin input_gap = 0; output_gap = 0; end
          1: begin input_gap = 10; output_gap = 20; end
          2: begin input_gap = 60; output_gap = 10; end
          3: begin input_gap = 5; output_gap = 90; end
          4: begin input_gap = 100; output_gap = 0; end
          default: begin input_gap = 30; output_gap = 50; end
        endcase
        phase_left = pick(8, 4 * points);
      end else begin
        phase_left--;
      end
    end

    if (checking && feed_frame < frames_to_send && !chance(input_gap)) begin
      word = input_words[frame_order[feed_frame] * points + feed_sample];
      in_valid = 1;
      in_re = MAX_WIDTH'(word[WORD_WIDTH-1:0]) & mask;
      in_im = MAX_WIDTH'(word[WORD_WIDTH-1:0] >> width) & mask;
    end else begin
      in_valid = 0;
    end
    out_ready = checking && !chance(output_gap);
  end

  // Register bus monitor
  int bus_done = 0;
  int bus_waits = 0;
  int bus_latency = 0;
  logic [31:0] bus_value = 0;
  bit bus_pending = 0;
  bit status_watch = 0;
  realtime status_read_ns[$];
  logic [31:0] status_read_value[$];

  always @(posedge clk_bus) begin
    if (!rst_bus_n) begin
      if (checking && bus_ready) fail("bus_ready is high while the bus is in reset");
      if (checking && bus_rdata != 0) fail($sformatf("bus_rdata is %h while the bus is in reset", bus_rdata));
      bus_pending = 0;
      bus_waits = 0;
    end else if (checking) begin
      if (bus_ready) begin
        if (!bus_pending) fail("bus_ready without a request in the cycle before");
        if (!bus_valid) fail("bus_ready while bus_valid is low");
        bus_done++;
        bus_value = bus_rdata;
        if (status_watch && bus_addr == STATUS && !bus_write) begin
          status_read_ns.push_back($realtime);
          status_read_value.push_back(bus_rdata);
        end
        bus_latency = bus_waits;
        bus_waits = 0;
        bus_pending = 0;
      end else if (bus_valid) begin
        bus_waits++;
        bus_pending = 1;
      end
    end
  end

  // Register access, presented at a falling edge. With at_release set, the bus
  // reset is released after the access is presented, so that the first
  // rising edge out of reset already sees it.
  task automatic bus_access(input bit write, input logic [3:0] address, input logic [31:0] data,
                            output logic [31:0] value, input bit at_release = 0);
    int done;
    int waited;

    @(negedge clk_bus);
    done = bus_done;
    waited = 0;
    bus_valid = 1;
    bus_write = write;
    bus_addr = address;
    bus_wdata = data;
    if (at_release) begin
      #(bus_ns / 5);
      if (rst_bus_n) fail("bench: the bus reset was not asserted before the access at release");
      rst_bus_n = 1;
    end
    while (bus_done == done) begin
      @(negedge clk_bus);
      waited++;
      if (waited > (at_release ? 8 : 2))
        stop($sformatf("no bus_ready for the access (write %b) of address %0d", write, address));
    end
    bus_valid = 0;
    bus_write = 0;
    value = bus_value;
    if (!at_release && bus_latency != 1)
      fail($sformatf("bus_ready came %0d cycles after bus_valid, not 1", bus_latency));
  endtask

  task automatic bus_write_word(input logic [3:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bus_access(1, address, data, unused);
  endtask

  task automatic bus_expect(input logic [3:0] address, input logic [31:0] want, input string what);
    logic [31:0] value;
    bus_access(0, address, 0, value);
    if (value !== want) fail($sformatf("%s: address %0d reads %h, expected %h", what, address, value, want));
  endtask

  // Poll STATUS, which lags the datapath by a few bus cycles
  task automatic expect_status(input bit running, input bit half, input bit busy, input int count,
                               input string what);
    logic [31:0] value;
    logic [31:0] want;

    want = {16'(count), 13'd0, busy, half, running};
    for (int attempt = 0; attempt < 12; attempt++) begin
      bus_access(0, STATUS, 0, value);
      if (value === want) break;
    end
    if (value !== want) fail($sformatf("%s: STATUS reads %h, expected %h", what, value, want));
    else $display("fft_tb: %s: STATUS %h", what, value);
  endtask

  // Read STATUS back to back with bus_valid held, which gives a read every
  // second bus cycle, and log every read
  task automatic status_poll_start();
    @(negedge clk_bus);
    status_read_ns.delete();
    status_read_value.delete();
    status_watch = 1;
    bus_valid = 1;
    bus_write = 0;
    bus_addr = STATUS;
  endtask

  // Drop bus_valid only after a read completes, since the block finishes
  // every access that it has seen
  task automatic status_poll_stop();
    int done;

    done = bus_done;
    while (bus_done == done) @(negedge clk_bus);
    bus_valid = 0;
    status_watch = 0;
  endtask

  // Stream helpers
  task automatic send_frames(input int count, input bit shuffle);
    if (frames_to_send + count > MAX_SEQUENCE) stop("bench: too many frames in one run");
    for (int s = frames_to_send; s < frames_to_send + count; s++)
      frame_order[s] = shuffle ? pick(0, frames - 1) : s % frames;
    frames_to_send += count;
  endtask

  task automatic wait_drained(input string what);
    while (feed_frame < frames_to_send || feed_sample != 0 || expected.size() != 0) @(negedge clk_sample);
    $display("fft_tb: %s: drained, %0d frames received", what, frames_received);
  endtask

  task automatic wait_accepted(input longint count);
    while (samples_accepted < count) @(negedge clk_sample);
  endtask

  // Wait until the stalled output has stopped the input. The input also
  // waits while a flush frame is fed in, so two whole frames must enter
  // first, which fill the reorder buffer.
  task automatic wait_input_stopped();
    longint first;
    int quiet;
    int waited;

    first = samples_accepted;
    quiet = 0;
    waited = 0;
    while (quiet < 64 || samples_accepted < first + 2 * points) begin
      @(negedge clk_sample);
      quiet = in_ready ? 0 : quiet + 1;
      waited++;
      if (waited > 80 * points) begin
        fail("in_ready stays high with the output stalled");
        break;
      end
    end
  endtask

  task automatic check_rate(input int first, input int last, input real expected_steps, input string what);
    real steps;

    steps = (frame_start_ns[last] - frame_start_ns[first]) / (real'((last - first) * points) * core_ns);
    $display("fft_tb: %s: %0.3f clk_core cycles a sample", what, steps);
    if (steps < 0.97 * expected_steps || steps > 1.03 * expected_steps)
      fail($sformatf("%s: %0.3f clk_core cycles a sample, expected %0.1f", what, steps, expected_steps));
  endtask

  // Reset pulses, asserted and released away from the clock edges
  function automatic string reset_name(input bit core);
    return core ? "core" : "sample";
  endfunction

  task automatic stream_reset_assert(input bit core);
    @(negedge clk_sample);
    #(sample_ns / 5);
    if (core) rst_core_n = 0;
    else rst_sample_n = 0;
    $display("fft_tb: %s reset asserted at %0.3f ns with %0d frames in flight", reset_name(core),
             $realtime, expected.size() + (feed_sample != 0));
  endtask

  task automatic stream_reset_release(input bit core);
    @(negedge clk_sample);
    #(sample_ns / 5);
    if (!in_valid) fail("bench: no sample offered at the release");
    if (core) rst_core_n = 1;
    else rst_sample_n = 1;
    $display("fft_tb: %s reset released at %0.3f ns, sample offered", reset_name(core), $realtime);
  endtask

  task automatic pulse_core_reset();
    stream_reset_assert(1);
    repeat (10) @(negedge clk_sample);
    @(negedge clk_sample);
    #(sample_ns / 5);
    rst_core_n = 1;
  endtask

  // Start, common to every run
  task automatic start();
    logic [31:0] identity;
    int loaded;

    #1;
    rst_sample_n = 0;
    rst_core_n = 0;
    rst_bus_n = 0;
    repeat (6) @(negedge clk_bus);
    repeat (6) @(negedge clk_core);
    checking = 1;

    // Read ID at the first bus edge after release, the stream still in reset
    bus_access(0, ID, 0, identity, 1);
    log2_points = int'(identity[15:8]);
    width = int'(identity[7:0]);
    if (identity[31:16] !== 16'h4646 || log2_points < 4 || log2_points > 10 || width < 4 || width > MAX_WIDTH)
      stop($sformatf("ID reads %h, which is no configuration of the block", identity));
    points = 1 << log2_points;
    mask = MAX_WIDTH'((64'd1 << width) - 1);
    $display("fft_tb: ID %h, %0d points of %0d bits", identity, points, width);

    // Load the model's vectors
    for (int i = 0; i < MAX_WORDS; i++) begin
      input_words[i] = EMPTY;
      output_words[i] = EMPTY;
    end
    $readmemh($sformatf("%s/fft_%0d_%0d_input.hex", vectors, log2_points, width), input_words);
    $readmemh($sformatf("%s/fft_%0d_%0d_output.hex", vectors, log2_points, width), output_words);
    loaded = 0;
    while (loaded < MAX_WORDS && input_words[loaded] !== EMPTY) loaded++;
    frames = loaded / points;
    if (loaded == 0 || loaded % points != 0)
      stop($sformatf("%s: %0d input words for %0d-point frames", vectors, loaded, points));
    for (int i = 0; i < MAX_WORDS; i++) begin
      if ((i < loaded) != (output_words[i] !== EMPTY))
        stop($sformatf("%s: the output vectors do not match the %0d input words", vectors, loaded));
      if (i < loaded && (input_words[i] >> (2 * width) != 0 || output_words[i] >> (2 * width) != 0))
        stop($sformatf("%s: word %0d is wider than %0d bits", vectors, i, 2 * width));
    end
    $display("fft_tb: %0d vector frames loaded from %s", frames, vectors);

    // Check reset values while the stream path is still in reset
    bus_expect(CONTROL, 0, "reset value");
    bus_expect(STATUS, 0, "reset value");
    bus_expect(SCRATCH, 0, "reset value");

    // Release the stream path
    @(negedge clk_sample);
    #(sample_ns / 5);
    rst_sample_n = 1;
    repeat (3) @(negedge clk_core);
    #(core_ns / 5);
    rst_core_n = 1;
    expect_status(1, 0, 0, 0, "after reset");
  endtask

  // Runs
  task automatic run_workload();
    longint first_cycle;

    $display("fft_tb: workload, %0d frames back to back", frames);
    send_frames(frames, 0);
    output_gap = 0;
    wait_accepted(1);
    first_cycle = core_cycles;
    wait_drained("workload");
    $display("FIGURE cycles %0d", core_cycles - first_cycle);
    if (frames >= 3) check_rate(1, frames - 1, 2.0, "func rate");
    expect_status(1, 0, 0, frames, "after the workload");
  endtask

  task automatic run_stalls();
    int count;

    count = points >= 256 ? 8 : 40;
    $display("fft_tb: stalls, %0d frames with random valid and ready gaps", count);
    send_frames(count, 1);
    stall_phases = 1;
    wait_drained("stalls");
    stall_phases = 0;
    expect_status(1, 0, 0, count, "after the stalls");
  endtask

  task automatic run_registers();
    logic [31:0] identity;
    int done;
    logic [31:0] patterns[6] = '{32'hffff_ffff, 32'h0000_0000, 32'ha5a5_5a5a, 32'h5a5a_a5a5,
                                 32'h8000_0001, 32'h0123_4567};

    $display("fft_tb: registers");
    identity = 32'h4646_0000 + 32'(256 * log2_points + width);
    bus_expect(ID, identity, "ID");
    bus_write_word(ID, 32'h1234_5678);
    bus_expect(ID, identity, "ID after a write");

    bus_write_word(CONTROL, 32'hffff_fffe);
    bus_expect(CONTROL, 0, "CONTROL with bit 0 clear");
    bus_write_word(CONTROL, 32'hffff_ffff);
    bus_expect(CONTROL, 1, "CONTROL with every bit set");
    bus_write_word(CONTROL, 0);
    bus_expect(CONTROL, 0, "CONTROL cleared");

    foreach (patterns[i]) begin
      bus_write_word(SCRATCH, patterns[i]);
      bus_expect(SCRATCH, patterns[i], "SCRATCH");
    end
    for (int b = 0; b < 32; b++) begin
      bus_write_word(SCRATCH, 32'd1 << b);
      bus_expect(SCRATCH, 32'd1 << b, "SCRATCH walking one");
    end

    bus_write_word(STATUS, 32'hffff_ffff);
    expect_status(1, 0, 0, 0, "STATUS after a write");

    for (int address = 4; address < 16; address++) begin
      bus_write_word(4'(address), 32'hdead_0000 + 32'(address));
      bus_expect(4'(address), 0, "unused address");
    end
    bus_expect(CONTROL, 0, "CONTROL after writes elsewhere");
    bus_expect(SCRATCH, 32'h8000_0000, "SCRATCH after writes elsewhere");

    // Hold bus_valid over two accesses, which the block takes as two
    done = bus_done;
    @(negedge clk_bus);
    bus_valid = 1;
    bus_write = 1;
    bus_addr = SCRATCH;
    bus_wdata = 32'h1111_1111;
    @(negedge clk_bus);
    @(negedge clk_bus);
    bus_wdata = 32'h2222_2222;
    @(negedge clk_bus);
    @(negedge clk_bus);
    bus_valid = 0;
    bus_write = 0;
    if (bus_done != done + 2) fail($sformatf("%0d accesses completed with bus_valid held, expected 2", bus_done - done));
    bus_expect(SCRATCH, 32'h2222_2222, "SCRATCH after two back-to-back writes");

    // Status while frames are inside
    send_frames(2, 0);
    output_gap = 0;
    wait_accepted(longint'(points) + points / 2);
    expect_status(1, 0, 1, 0, "during traffic");
    wait_drained("registers");
    expect_status(1, 0, 0, 2, "after traffic");
  endtask

  task automatic run_mode(input bit half, input string what);
    int first;

    first = frames_to_send;
    send_frames(3, 0);
    wait_drained(what);
    check_rate(first + 1, first + 2, half ? 4.0 : 2.0, what);
  endtask

  task automatic run_modes();
    $display("fft_tb: modes func and half through CONTROL");
    output_gap = 0;
    run_mode(0, "func");
    expect_status(1, 0, 0, 3, "func");

    bus_write_word(CONTROL, 1);
    bus_expect(CONTROL, 1, "CONTROL.half");
    repeat (20) @(negedge clk_bus);
    expect_status(1, 0, 0, 3, "CONTROL.half without a core reset");

    pulse_core_reset();
    expect_status(1, 1, 0, 0, "half after a core reset");
    run_mode(1, "half");
    expect_status(1, 1, 0, 3, "half");

    bus_write_word(CONTROL, 0);
    pulse_core_reset();
    expect_status(1, 0, 0, 0, "func after a core reset");
    run_mode(0, "func again");
  endtask

  // A stream reset at three points: inside a frame, during the flush of the
  // last frame, and with the output stalled and every buffer full
  task automatic run_stream_reset(input bit core);
    bit select;
    string name;

    name = reset_name(core);
    $display("fft_tb: %s reset alone, in mid-traffic", name);
    select = 0;
    bus_write_word(SCRATCH, 32'h5a5a_c3c3);
    output_gap = 30;

    for (int point = 0; point < 3; point++) begin
      // Set CONTROL.half, which only a core reset takes
      bus_write_word(CONTROL, 32'(point != 1));
      if (core) select = point != 1;

      if (point == 0) begin
        send_frames(4, 1);
        wait_accepted(samples_accepted + points + pick(1, points - 2));
      end else if (point == 1) begin
        send_frames(1, 1);
        wait_accepted(samples_accepted + points);
        repeat (pick(1, points / 2)) @(negedge clk_sample);
      end else begin
        send_frames(4, 1);
        output_gap = 100;
        wait_input_stopped();
      end

      stream_reset_assert(core);
      output_gap = 30;

      // The bus keeps working, and STATUS shows the datapath in reset
      bus_expect(SCRATCH, 32'h5a5a_c3c3, $sformatf("SCRATCH during the %s reset", name));
      expect_status(0, select, 0, 0, $sformatf("%s reset %0d held", name, point));
      if (feed_frame >= frames_to_send) send_frames(2, 1);
      repeat (pick(4, 40)) @(negedge clk_sample);
      stream_reset_release(core);

      wait_drained($sformatf("%s reset %0d", name, point));
      expect_status(1, select, 0, frames_since_reset, $sformatf("after %s reset %0d", name, point));
      bus_expect(CONTROL, 32'(point != 1), "CONTROL kept");
      bus_expect(SCRATCH, 32'h5a5a_c3c3, "SCRATCH kept");
    end
  endtask

  task automatic run_bus_reset();
    logic [31:0] value;
    longint checked;
    longint accepted;
    int waited;
    int done;

    $display("fft_tb: bus reset alone, in mid-traffic");
    bus_write_word(CONTROL, 1);
    pulse_core_reset();
    expect_status(1, 1, 0, 0, "half");
    bus_write_word(SCRATCH, 32'hc001_d00d);
    output_gap = 30;
    send_frames(5, 1);
    wait_accepted(samples_accepted + points + pick(1, points - 1));

    // Reset while the stream runs, and read CONTROL at the first edge after it
    @(negedge clk_bus);
    #(bus_ns / 5);
    rst_bus_n = 0;
    checked = bins_checked;
    accepted = samples_accepted;
    $display("fft_tb: bus reset asserted at %0.3f ns", $realtime);
    waited = 0;
    while (samples_accepted == accepted || bins_checked == checked) begin
      @(negedge clk_bus);
      waited++;
      if (waited > 16 * points) begin
        fail("the stream stopped during the bus reset");
        break;
      end
    end
    repeat (8) @(negedge clk_bus);
    bus_access(0, CONTROL, 0, value, 1);
    $display("fft_tb: bus reset released at %0.3f ns, %0d samples and %0d bins passed during it", $realtime,
             samples_accepted - accepted, bins_checked - checked);
    if (value !== 0) fail($sformatf("CONTROL reads %h after the bus reset, expected 0", value));
    bus_expect(SCRATCH, 0, "SCRATCH after the bus reset");
    bus_access(0, STATUS, 0, value);
    if (value[2:0] !== 3'b111) fail($sformatf("STATUS reads %h in traffic after the bus reset", value));

    // Reset during an access, which completes at the first edge after release
    @(negedge clk_bus);
    bus_valid = 1;
    bus_write = 1;
    bus_addr = SCRATCH;
    bus_wdata = 32'hfeed_beef;
    #(bus_ns / 5);
    rst_bus_n = 0;
    repeat (10) @(negedge clk_bus);
    bus_access(1, SCRATCH, 32'hfeed_beef, value, 1);
    bus_expect(SCRATCH, 32'hfeed_beef, "SCRATCH written at the release");

    // Reset inside the bus_ready cycle of a read, which must not complete
    done = bus_done;
    @(negedge clk_bus);
    bus_valid = 1;
    bus_write = 0;
    bus_addr = SCRATCH;
    @(posedge clk_bus);
    #(bus_ns / 5);
    rst_bus_n = 0;
    repeat (6) @(negedge clk_bus);
    bus_valid = 0;
    if (bus_done != done) fail("a read completed in the cycle of a bus reset");
    bus_access(0, SCRATCH, 0, value, 1);
    if (value !== 0) fail($sformatf("SCRATCH reads %h after the third bus reset, expected 0", value));

    wait_drained("bus reset");
    expect_status(1, 1, 0, 5, "after the bus resets");
  endtask

  // Busy must rise once the first sample of a burst can have crossed the
  // input FIFO and waited for a step (four datapath cycles), set busy (one
  // more) and passed the status synchronizer and the read (three bus cycles,
  // and one more until the read completes), also when the burst waits behind
  // a flush frame. From then on every read must show busy until three bus
  // cycles before the last bin of the burst is delivered.
  task automatic check_busy(input int first, input int last, input string what);
    realtime due;
    realtime closes;
    realtime seen;
    int reads;
    int zeros;

    due = frame_start_ns[first] + 5 * core_ns + 4 * bus_ns;
    closes = frame_end_ns[last] - 3 * bus_ns;
    seen = -1;
    reads = 0;
    zeros = 0;
    foreach (status_read_ns[i]) begin
      if (status_read_value[i][2] && seen < 0) seen = status_read_ns[i];
      if (seen >= 0 && status_read_ns[i] <= closes) begin
        reads++;
        if (!status_read_value[i][2]) begin
          zeros++;
          if (zeros == 1)
            fail($sformatf("%s: STATUS reads %h at %0.3f ns with busy 0, after the first sample at %0.3f ns and before the last bin at %0.3f ns; busy must stay set from the first sample of a frame until its last bin has left",
                           what, status_read_value[i], status_read_ns[i], frame_start_ns[first], frame_end_ns[last]));
        end
      end
    end
    if (seen < 0 || seen > due)
      fail($sformatf("%s: STATUS.busy first reads 1 at %0.3f ns, the first sample was accepted at %0.3f ns and busy was due by %0.3f ns; busy must be set from the first sample of a frame",
                     what, seen, frame_start_ns[first], due));
    if (zeros > 1) fail($sformatf("%s: %0d reads in all with busy 0 inside the burst", what, zeros));
    if (reads == 0) fail($sformatf("%s: bench: no STATUS read before %0.3f ns", what, closes));
    $display("fft_tb: %s: busy set %0.3f ns after the first sample, %0d reads until the last bin", what,
             seen - frame_start_ns[first], reads);
  endtask

  // Bursts of one or two frames, each followed by a pause, so that the
  // input FIFO is empty at the frame boundary and flush frames run
  task automatic run_busy();
    int bursts;
    int first;
    int count;

    bursts = 12;
    $display("fft_tb: busy, %0d bursts ended by flush frames, STATUS read back to back", bursts);
    output_gap = 0;
    for (int burst = 0; burst < bursts; burst++) begin
      // Shift the phase between the clocks from one burst to the next
      if (burst > 0) repeat (pick(0, 40)) @(negedge clk_sample);

      first = frames_to_send;
      count = burst == 0 ? 1 : pick(1, 2);
      status_poll_start();
      send_frames(count, 1);
      wait_drained($sformatf("burst %0d", burst));
      status_poll_stop();
      check_busy(first, first + count - 1, $sformatf("burst %0d", burst));
      expect_status(1, 0, 0, frames_to_send, $sformatf("after burst %0d", burst));
    end
  endtask

  // Hold a STATUS read on the bus from the first cycle after a short bus
  // reset, with the stream path idle, and compare every read with it
  task automatic check_status_at_bus_release(input logic [31:0] want, input string what);
    realtime released;
    int edges;
    int waited;

    @(negedge clk_bus);
    #(bus_ns / 5);
    rst_bus_n = 0;
    status_read_ns.delete();
    status_read_value.delete();
    status_watch = 1;
    bus_valid = 1;
    bus_write = 0;
    bus_addr = STATUS;

    // Release 1.3 ns later, between rising edges at every bus period of the SDC
    #1.3;
    rst_bus_n = 1;
    released = $realtime;
    waited = 0;
    while (status_read_ns.size() < 6) begin
      @(negedge clk_bus);
      waited++;
      if (waited > 20) stop($sformatf("%s: only %0d STATUS reads completed after the bus reset", what,
                                      status_read_ns.size()));
    end
    status_poll_stop();

    // The reset synchronizer takes two edges, the access one more and bus_ready the next
    edges = int'($ceil((status_read_ns[0] - released) / bus_ns - 0.01));
    if (edges > 4)
      fail($sformatf("%s: the first read after the bus reset completed at rising edge %0d after release, expected 4 at most",
                     what, edges));
    foreach (status_read_ns[i])
      if (status_read_value[i] !== want)
        fail($sformatf("%s: STATUS read %0d after the bus reset returns %h at %0.3f ns, expected %h; a bus reset must leave STATUS and the frame count following the stream path",
                       what, i, status_read_value[i], status_read_ns[i], want));
    $display("fft_tb: %s: %0d STATUS reads after the bus reset, first at rising edge %0d, first value %h",
             what, status_read_ns.size(), edges, status_read_value[0]);
  endtask

  task automatic run_bus_reset_status();
    int count;

    count = points >= 256 ? 2 : 6;
    $display("fft_tb: STATUS across a bus reset, %0d frames in each of modes func and half", count);
    output_gap = 0;
    send_frames(count, 0);
    wait_drained("func");
    expect_status(1, 0, 0, count, "func");
    check_status_at_bus_release({16'(count), 16'h0001}, "func");
    bus_expect(CONTROL, 0, "CONTROL after the bus reset");

    bus_write_word(CONTROL, 1);
    pulse_core_reset();
    expect_status(1, 1, 0, 0, "half after a core reset");
    send_frames(count, 0);
    wait_drained("half");
    expect_status(1, 1, 0, count, "half");
    check_status_at_bus_release({16'(count), 16'h0003}, "half");
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("sample_ns=%f", sample_ns));
    void'($value$plusargs("bus_ns=%f", bus_ns));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("period_ns=%f", core_ns));
    random_state ^= seed * 32'h9e37_79b9;
    if (random_state == 0) random_state = 1;
    $display("fft_tb: test %s, seed %0d, clk_core %0.3f ns, clk_sample %0.3f ns, clk_bus %0.3f ns",
             test, seed, core_ns, sample_ns, bus_ns);

    fork
      forever #(sample_ns / 2) clk_sample = !clk_sample;
      forever #(core_ns / 2) clk_core = !clk_core;
      forever #(bus_ns / 2) clk_bus = !clk_bus;
      begin
        #(watchdog_us * 1000);
        stop("watchdog");
      end
    join_none

    start();
    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "registers": run_registers();
      "modes": run_modes();
      "reset_sample": run_stream_reset(0);
      "reset_core": run_stream_reset(1);
      "reset_bus": run_bus_reset();
      "reset_bus_status": run_bus_reset_status();
      "busy": run_busy();
      default: stop($sformatf("unknown test %s", test));
    endcase
    $display("fft_tb: %0d bins checked against the model", bins_checked);
    if (bins_checked == 0) fail("no bin was checked");
    finish_run();
  end

endmodule
