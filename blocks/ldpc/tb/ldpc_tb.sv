// ldpc testbench

module ldpc_tb;

  parameter int LIFT = 23;
  parameter int BANK_BIT = 0;

  localparam int COLUMNS = 16;
  localparam int MAX_FRAMES = 64;
  localparam int MAX_BEATS = MAX_FRAMES * COLUMNS;
  localparam int MAX_SEQUENCE = 512;
  localparam int MAX_PRINTED = 10;
  localparam int BEAT_BITS = 5 * LIFT;
  localparam int WORD_BITS = LIFT + 5;
  localparam logic [BEAT_BITS:0] EMPTY_BEAT = {1'b1, {BEAT_BITS{1'b0}}};
  localparam logic [WORD_BITS:0] EMPTY_WORD = {1'b1, {WORD_BITS{1'b0}}};

  localparam logic [3:0] IDENTITY = 4'd0;
  localparam logic [3:0] CONTROL = 4'd1;
  localparam logic [3:0] STATUS = 4'd2;
  localparam logic [3:0] FRAMES = 4'd3;
  localparam logic [3:0] ITERATIONS = 4'd4;
  localparam logic [3:0] FAILURES = 4'd5;
  localparam logic [3:0] SCRATCH = 4'd6;
  localparam logic [3:0] CONFIG = 4'd7;
  localparam logic [15:0] CONTROL_RESET = 16'h0018;

  // Run settings
  string test = "frames";
  string vectors = "blocks/ldpc/tb/vectors";
  int unsigned seed = 1;
  int sync_run = 0;
  real core_ns = 0.7;
  real io_ns = 1.0;
  real bus_ns = 1.0;
  real bus_phase_ns = 0.3;
  real pulse_bus = 0;
  real watchdog_us = 400;

  // Ports
  logic clk_io = 0;
  logic clk_core = 0;
  logic clk_bus = 0;
  logic rst_io_n = 1;
  logic rst_core_n = 1;
  logic rst_bus_n = 1;

  logic                 in_valid = 0;
  logic                 in_ready;
  logic [BEAT_BITS-1:0] in_llr = 0;
  logic                 out_valid;
  logic                 out_ready = 0;
  logic [LIFT-1:0]      out_bits;
  logic                 out_last;
  logic [3:0]           out_iterations;
  logic                 out_pass;

  logic        bus_valid = 0;
  logic        bus_write = 0;
  logic [3:0]  bus_address = 0;
  logic [15:0] bus_write_data = 0;
  logic        bus_ready;
  logic [15:0] bus_read_data;
  logic        bus_read_valid;

  ldpc_top dut (
      .clk_io(clk_io),
      .rst_io_n(rst_io_n),
      .clk_core(clk_core),
      .rst_core_n(rst_core_n),
      .clk_bus(clk_bus),
      .rst_bus_n(rst_bus_n),
      .in_valid(in_valid),
      .in_ready(in_ready),
      .in_llr(in_llr),
      .out_valid(out_valid),
      .out_ready(out_ready),
      .out_bits(out_bits),
      .out_last(out_last),
      .out_iterations(out_iterations),
      .out_pass(out_pass),
      .bus_valid(bus_valid),
      .bus_write(bus_write),
      .bus_address(bus_address),
      .bus_write_data(bus_write_data),
      .bus_ready(bus_ready),
      .bus_read_data(bus_read_data),
      .bus_read_valid(bus_read_valid)
  );

  // Vectors and frame settings
  logic [BEAT_BITS:0] input_words[MAX_BEATS];
  logic [WORD_BITS:0] output_words[MAX_BEATS];
  int frames = 0;
  int frame_max[MAX_FRAMES];
  int frame_offset[MAX_FRAMES];
  int frame_iterations[MAX_FRAMES];
  int frame_pass[MAX_FRAMES];
  int frame_cycles[MAX_FRAMES];
  int frame_pending[MAX_FRAMES];
  int frame_bank[MAX_FRAMES];
  string frame_kind[MAX_FRAMES];
  int groups = 0;
  int group_first[MAX_FRAMES];
  int group_count[MAX_FRAMES];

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

  // Stream state
  int frame_order[MAX_SEQUENCE];
  int frames_to_send = 0;
  int feed_frame = 0;
  int feed_beat = 0;
  int input_gap = 0;
  int output_gap = 0;
  bit stall_phases = 0;
  int phase_left = 0;
  int expected[$];
  int word_index = 0;
  int frames_received = 0;
  int frames_since_reset = 0;
  int iterations_since_reset = 0;
  int failures_since_reset = 0;
  longint beats_accepted = 0;
  longint words_checked = 0;
  realtime last_beat_time = 0;
  realtime first_word_time = 0;

  wire stream_reset = !rst_io_n || !rst_core_n;

  function automatic logic [WORD_BITS-1:0] seen_word();
    return {out_pass, out_iterations, out_bits};
  endfunction

  task automatic check_word();
    logic [WORD_BITS-1:0] want;
    int frame;

    if (expected.size() == 0) begin
      fail($sformatf("word delivered with no frame expected (%h)", seen_word()));
      return;
    end
    frame = expected[0];
    if (word_index == 0) first_word_time = $realtime;
    want = output_words[frame * COLUMNS + word_index][WORD_BITS-1:0];
    if (seen_word() !== want)
      fail($sformatf("frame %0d (vector %0d, %s) column %0d: got pass %b, %0d iterations, bits %h, expected pass %b, %0d iterations, bits %h",
                     frames_received, frame, frame_kind[frame], word_index, out_pass, out_iterations, out_bits,
                     want[LIFT+4], want[LIFT+3:LIFT], want[LIFT-1:0]));
    if (out_last !== (word_index == COLUMNS - 1))
      fail($sformatf("out_last is %b at column %0d", out_last, word_index));
    words_checked++;
    word_index++;
    if (word_index == COLUMNS) begin
      expected.pop_front();
      word_index = 0;
      frames_received++;
      frames_since_reset++;
      iterations_since_reset += frame_iterations[frame];
      failures_since_reset += frame_pass[frame] == 0;
    end
  endtask

  // Sample the stream ports at the rising edge. Inputs are driven at the
  // falling edge and outputs sampled here, in a static block, because a
  // task that waits on a rising edge can resume ahead of the design's
  // flip-flops and race them.
  always @(posedge clk_io) begin
    if (stream_reset) begin
      if (checking && in_ready) fail("in_ready is high while the stream path is in reset");
      if (checking && out_valid) fail("out_valid is high while the stream path is in reset");
      feed_beat = 0;
      expected.delete();
      word_index = 0;
      frames_since_reset = 0;
      iterations_since_reset = 0;
      failures_since_reset = 0;
    end else if (checking) begin
      if (in_valid && in_ready) begin
        beats_accepted++;
        feed_beat++;
        if (feed_beat == COLUMNS) begin
          expected.push_back(frame_order[feed_frame]);
          last_beat_time = $realtime;
          feed_frame++;
          feed_beat = 0;
        end
      end
      if (out_valid && out_ready) check_word();
    end
  end

  // Drive the stream ports at the falling edge
  always @(negedge clk_io) begin
    if (stall_phases) begin
      if (phase_left == 0) begin
        case (pick(0, 5))
          0: begin input_gap = 0; output_gap = 0; end
          1: begin input_gap = 10; output_gap = 20; end
          2: begin input_gap = 60; output_gap = 10; end
          3: begin input_gap = 5; output_gap = 90; end
          4: begin input_gap = 95; output_gap = 0; end
          default: begin input_gap = 30; output_gap = 60; end
        endcase
        phase_left = pick(8, 400);
      end else begin
        phase_left--;
      end
    end

    if (checking && feed_frame < frames_to_send && !chance(input_gap)) begin
      in_valid = 1;
      in_llr = input_words[frame_order[feed_frame] * COLUMNS + feed_beat][BEAT_BITS-1:0];
    end else begin
      in_valid = 0;
    end
    out_ready = checking && !chance(output_gap);
  end

`ifdef LDPC_PROBES
  // The monitors below reach inside dut, so they are built only with
  // LDPC_PROBES defined. Leave it undefined for a netlist, which has no
  // hierarchy to reach into.

  // Base matrix and APP bank map
  localparam int LAYERS = 4;
  localparam int ROW_WEIGHT = 14;
  localparam int LAYER_READS = LAYERS * ROW_WEIGHT;
  localparam int WRITE_DEPTH = 5;

  int layer_columns[LAYERS][ROW_WEIGHT];

  initial begin
    for (int j = 0; j < LAYERS; j++) begin
      int k;
      k = 0;
      for (int c = 0; c < COLUMNS; c++)
        if ((j + c) % 8 != 7) begin
          layer_columns[j][k] = c;
          k++;
        end
    end
  end

  function automatic int column_bank(input int column);
    return (column >> BANK_BIT) & 1;
  endfunction

  function automatic int column_address(input int column);
    int below = (1 << BANK_BIT) - 1;
    return ((column >> 1) & ~below) | (column & below);
  endfunction

  // APP macro ports, part 0 of each bank
  wire [1:0] app_enable = {dut.decoder.app_bank[1].part[0].sram.ce_in, dut.decoder.app_bank[0].part[0].sram.ce_in};
  wire [1:0] app_write = {dut.decoder.app_bank[1].part[0].sram.we_in, dut.decoder.app_bank[0].part[0].sram.we_in};
  wire [5:0] app_address[2];

  assign app_address[0] = dut.decoder.app_bank[0].part[0].sram.addr_in;
  assign app_address[1] = dut.decoder.app_bank[1].part[0].sram.addr_in;

  // APP accesses of the frame being decoded
  int app_iterations = 0;
  int app_copied = 0;
  int app_reads = 0;
  int app_writes = 0;
  int app_readout = 0;
  longint app_last_write = -1;
  longint app_read_end[LAYERS];
  logic [COLUMNS-1:0] app_pending = 0;
  int app_pending_stalls = 0;
  int app_bank_stalls = 0;
  longint counted_pending = 0;
  longint counted_bank = 0;

  task automatic app_start(input int frame);
    app_iterations = frame_iterations[frame];
    app_copied = 0;
    app_reads = 0;
    app_writes = 0;
    app_readout = 0;
    app_last_write = -1;
    app_pending = 0;
    app_pending_stalls = 0;
    app_bank_stalls = 0;
  endtask

  task automatic app_place(input string what, input int column, input int bank, input int address);
    if (bank != column_bank(column) || address != column_address(column))
      fail($sformatf("%s of column %0d went to bank %0d address %0d, expected bank %0d address %0d", what, column,
                     bank, address, column_bank(column), column_address(column)));
  endtask

  // Follow the copy, the reads and write-backs of every iteration, and the
  // readout at the APP macros, and count each cycle in which the next read
  // of a layer waits by the rule that holds it
  task automatic app_watch(input longint cycle);
    int read_bank = -1;
    int write_bank = -1;
    int decode_accesses;
    int position;
    int layer;
    int column;

    decode_accesses = app_iterations * LAYER_READS;
    for (int b = 0; b < 2; b++) begin
      if (!app_enable[b]) continue;
      if (app_write[b]) begin
        if (write_bank >= 0) fail("two APP writes in one cycle");
        write_bank = b;
      end else begin
        if (read_bank >= 0) fail("two APP reads in one cycle");
        read_bank = b;
      end
    end

    // Copy
    if (app_copied < COLUMNS) begin
      if (read_bank >= 0) fail($sformatf("APP read at cycle %0d of the copy", cycle));
      if (write_bank >= 0) begin
        app_place("copy write", app_copied, write_bank, app_address[write_bank]);
        if (cycle != app_copied + 1)
          fail($sformatf("copy write of column %0d at cycle %0d, not %0d", app_copied, cycle, app_copied + 1));
        app_copied++;
      end
      return;
    end

    // Reads of the iterations, then the readout
    position = app_reads % LAYER_READS;
    layer = position / ROW_WEIGHT;
    column = layer_columns[layer][position % ROW_WEIGHT];
    if (app_reads < decode_accesses) begin
      if (read_bank >= 0) begin
        app_place($sformatf("layer %0d read", layer), column, read_bank, app_address[read_bank]);
        if (app_pending[column])
          fail($sformatf("layer %0d read column %0d at cycle %0d before its write-back", layer, column, cycle));
        if (position == 0 && app_reads == 0 && cycle != COLUMNS + 1)
          fail($sformatf("the first iteration started at cycle %0d, not %0d", cycle, COLUMNS + 1));
        if (position == 0 && app_reads != 0 && (app_writes != app_reads || cycle != app_last_write + 1))
          fail($sformatf("iteration %0d started at cycle %0d with %0d of %0d writes issued, the last at %0d",
                         app_reads / LAYER_READS + 1, cycle, app_writes, app_reads, app_last_write));
        app_pending[column] = 1;
        if (position % ROW_WEIGHT == ROW_WEIGHT - 1) app_read_end[layer] = cycle;
        app_reads++;
      end else if (position != 0) begin
        if (app_pending[column]) app_pending_stalls++;
        else if (write_bank == column_bank(column)) app_bank_stalls++;
        else fail($sformatf("layer %0d read of column %0d waited at cycle %0d with no rule holding it", layer,
                            column, cycle));
      end
    end else if (read_bank >= 0) begin
      if (app_readout >= COLUMNS) fail($sformatf("APP read at cycle %0d after the readout", cycle));
      else app_place("readout read", app_readout, read_bank, app_address[read_bank]);
      app_readout++;
    end

    // Write-backs, which never wait
    if (write_bank >= 0) begin
      position = app_writes % LAYER_READS;
      layer = position / ROW_WEIGHT;
      column = layer_columns[layer][position % ROW_WEIGHT];
      if (app_writes >= app_reads - app_reads % ROW_WEIGHT || app_writes >= decode_accesses) begin
        fail($sformatf("APP write at cycle %0d with no layer waiting for its write-back", cycle));
      end else begin
        app_place($sformatf("layer %0d write", layer), column, write_bank, app_address[write_bank]);
        if (cycle != app_read_end[layer] + WRITE_DEPTH + position % ROW_WEIGHT)
          fail($sformatf("layer %0d write of column %0d at cycle %0d, %0d cycles after the layer's last read",
                         layer, column, cycle, cycle - app_read_end[layer]));
        app_pending[column] = 0;
      end
      app_last_write = cycle;
      app_writes++;
    end
  endtask

  task automatic app_finish(input int frame);
    if (app_copied != COLUMNS || app_reads != app_iterations * LAYER_READS || app_readout != COLUMNS ||
        app_writes != app_iterations * LAYER_READS)
      fail($sformatf("vector %0d: %0d copy writes, %0d reads, %0d write-backs and %0d readout reads at the APP memory, expected %0d, %0d, %0d and %0d",
                     frame, app_copied, app_reads, app_writes, app_readout, COLUMNS,
                     app_iterations * LAYER_READS, app_iterations * LAYER_READS, COLUMNS));
    if (app_pending_stalls != frame_pending[frame] || app_bank_stalls != frame_bank[frame])
      fail($sformatf("vector %0d (%s, %0d iterations): %0d pending and %0d bank stalls, the model gives %0d and %0d",
                     frame, frame_kind[frame], frame_iterations[frame], app_pending_stalls, app_bank_stalls,
                     frame_pending[frame], frame_bank[frame]));
    counted_pending += app_pending_stalls;
    counted_bank += app_bank_stalls;
  endtask

  // Decoder cycle counts, between the copy's first cycle and the last
  // output FIFO write of a frame, both included
  longint decoder_cycles = 0;
  longint copy_cycle = -1;
  longint done_cycle = -1;
  realtime copy_time = 0;
  int decoding = -1;
  int decode_queue[$];
  int frames_timed = 0;
  int frames_timed_exact = 0;
  int smallest_gap = 1 << 30;
  longint pending_stalls = 0;
  longint bank_stalls = 0;

  // Hold to the model's count exactly in the runs that never stall the output
  function automatic bit exact_cycles();
    return test == "frames" || test == "sync" || test == "registers" || test == "settings_wait";
  endfunction

  always @(posedge clk_io) begin
    if (stream_reset) decode_queue.delete();
    else if (checking && in_valid && in_ready && feed_beat == COLUMNS - 1)
      decode_queue.push_back(frame_order[feed_frame]);
  end

  always @(posedge dut.clk_decoder) begin
    longint count;
    real period;

    decoder_cycles <= decoder_cycles + 1;
    if (stream_reset) begin
      decoding = -1;
      copy_cycle = -1;
      done_cycle = -1;
    end else if (checking) begin
      if (dut.decoder.copy_first) begin
        if (decoding >= 0) fail("a copy started while a frame was decoding");
        if (decode_queue.size() == 0) begin
          fail("a copy started with no whole frame sent");
        end else begin
          decoding = decode_queue.pop_front();
          app_start(decoding);
          if (done_cycle >= 0 && decoder_cycles - done_cycle < 2)
            fail($sformatf("a copy started %0d cycles after the last frame was done, not 2 or more",
                           decoder_cycles - done_cycle));
          if (done_cycle >= 0 && decoder_cycles - done_cycle < smallest_gap)
            smallest_gap = int'(decoder_cycles - done_cycle);
        end
        copy_cycle = decoder_cycles;
        copy_time = $realtime;
      end
      if (decoding >= 0) app_watch(decoder_cycles - copy_cycle);
      else if (app_enable != 0) fail("APP access with no frame decoding");
      if (dut.decoder.frame_done) begin
        if (decoding < 0 || copy_cycle < 0) begin
          fail("frame_done without a copy");
        end else begin
          count = decoder_cycles - copy_cycle + 1;
          period = ($realtime - copy_time) / real'(count - 1);
          frames_timed++;
          if (count == longint'(frame_cycles[decoding])) frames_timed_exact++;
          pending_stalls += frame_pending[decoding];
          bank_stalls += frame_bank[decoding];
          app_finish(decoding);
          if (exact_cycles() ? count != longint'(frame_cycles[decoding]) : count < longint'(frame_cycles[decoding]))
            fail($sformatf("vector %0d (%s, %0d iterations): %0d decode cycles, the model gives %0d",
                           decoding, frame_kind[decoding], frame_iterations[decoding], count,
                           frame_cycles[decoding]));
          if (period < 0.99 * decoder_ns() || period > 1.01 * decoder_ns())
            fail($sformatf("the decoder clock ran at %0.3f ns, expected %0.3f ns in mode %s", period,
                           decoder_ns(), sync_mode ? "sync" : "func"));
        end
        decoding = -1;
        done_cycle = decoder_cycles;
      end
    end
  end

  // Summarise cycles and stalls
  task automatic report_cycles(input string what);
    $display("ldpc_tb: %s: %0d frames timed, %0d at exactly the model's decode cycles, smallest gap %0d",
             what, frames_timed, frames_timed_exact, smallest_gap == (1 << 30) ? 0 : smallest_gap);
    $display("ldpc_tb: %s: stalls counted at the APP memory %0d pending and %0d bank, by the model %0d and %0d",
             what, counted_pending, counted_bank, pending_stalls, bank_stalls);
  endtask
`else
  task automatic report_cycles(input string what);
    $display("ldpc_tb: %s: decode cycles and APP stalls not checked, since LDPC_PROBES is not defined", what);
  endtask
`endif

  // Register bus monitor
  int bus_done = 0;
  int bus_waits = 0;
  int bus_latency = 0;
  logic [15:0] bus_value = 0;
  bit bus_pending = 0;

  always @(posedge clk_bus) begin
    if (!rst_bus_n) begin
      if (checking && bus_ready) fail("bus_ready is high while the bus is in reset");
      if (checking && bus_read_valid) fail("bus_read_valid is high while the bus is in reset");
      if (checking && bus_read_data != 0) fail($sformatf("bus_read_data is %h while the bus is in reset", bus_read_data));
      bus_pending = 0;
      bus_waits = 0;
    end else if (checking) begin
      if (bus_read_valid !== (bus_ready && !bus_write))
        fail($sformatf("bus_read_valid is %b with bus_ready %b and bus_write %b", bus_read_valid, bus_ready, bus_write));
      if (!bus_read_valid && bus_read_data != 0)
        fail($sformatf("bus_read_data is %h outside a read", bus_read_data));
      if (bus_ready) begin
        if (!bus_pending) fail("bus_ready without a request in the cycle before");
        if (!bus_valid) fail("bus_ready while bus_valid is low");
        bus_done++;
        bus_value = bus_read_data;
        bus_latency = bus_waits;
        bus_waits = 0;
        bus_pending = 0;
      end else if (bus_valid) begin
        bus_waits++;
        bus_pending = 1;
      end
    end
  end

  // Register access, presented at a falling edge. With at_release set, the
  // bus reset is released after the access is presented, so that the first
  // rising edge out of reset already sees it.
  task automatic bus_access(input bit write, input logic [3:0] address, input logic [15:0] data,
                            output logic [15:0] value, input bit at_release = 0);
    int done;
    int waited;

    @(negedge clk_bus);
    done = bus_done;
    waited = 0;
    bus_valid = 1;
    bus_write = write;
    bus_address = address;
    bus_write_data = data;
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

  task automatic bus_write_word(input logic [3:0] address, input logic [15:0] data);
    logic [15:0] unused;
    bus_access(1, address, data, unused);
  endtask

  task automatic bus_expect(input logic [3:0] address, input logic [15:0] want, input string what);
    logic [15:0] value;
    bus_access(0, address, 0, value);
    if (value !== want) fail($sformatf("%s: address %0d reads %h, expected %h", what, address, value, want));
  endtask

  // Poll a register that crosses from the decoder, which lags by a few bus cycles
  task automatic bus_poll(input logic [3:0] address, input logic [15:0] want, input string what);
    logic [15:0] value;

    for (int attempt = 0; attempt < 12; attempt++) begin
      bus_access(0, address, 0, value);
      if (value === want) break;
    end
    if (value !== want) fail($sformatf("%s: address %0d reads %h, expected %h", what, address, value, want));
  endtask

  function automatic logic [15:0] status_word(input bit running, input bit sync, input bit busy, input bit waiting);
    return {12'd0, waiting, busy, sync, running};
  endfunction

  task automatic expect_idle(input string what);
    bus_poll(STATUS, status_word(1, sync_mode, 0, 0), $sformatf("%s: STATUS", what));
    bus_poll(FRAMES, 16'(frames_since_reset), $sformatf("%s: FRAMES", what));
    bus_poll(ITERATIONS, 16'(iterations_since_reset), $sformatf("%s: ITERATIONS", what));
    bus_poll(FAILURES, 16'(failures_since_reset), $sformatf("%s: FAILURES", what));
    $display("ldpc_tb: %s: %0d frames, %0d iterations, %0d failures since the last stream reset", what,
             frames_since_reset, iterations_since_reset, failures_since_reset);
  endtask

  function automatic string register_name(input logic [3:0] address);
    case (address)
      STATUS: return "STATUS";
      FRAMES: return "FRAMES";
      ITERATIONS: return "ITERATIONS";
      FAILURES: return "FAILURES";
      default: return $sformatf("address %0d", address);
    endcase
  endfunction

`ifdef LDPC_PROBES
  // STATUS and the counters as the decoder side holds them, sampled at
  // every clk_bus edge, newest first
  localparam int LAG_SAMPLES = 4;

  logic [15:0] held_values[LAG_SAMPLES][4];
  int stream_reset_edges = 0;
  bit stream_reset_seen = 0;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    for (int i = 0; i < 16; i++) binary[i] = ^(gray >> i);
    return binary;
  endfunction

  // Hold every read of STATUS and the counters to a value that the decoder
  // side had in the last three clk_bus cycles. The counters are let off in
  // the first cycles of a stream reset, where any value may be read.
  always @(posedge clk_bus) begin
    int slot;
    bit found;

    for (int s = LAG_SAMPLES - 1; s > 0; s--) held_values[s] = held_values[s - 1];
    held_values[0][0] = status_word(dut.decoder_reset_n, dut.clock_select, dut.decoder_busy, dut.decoder_waiting);
    held_values[0][1] = gray_to_binary(dut.frame_gray);
    held_values[0][2] = gray_to_binary(dut.iteration_gray);
    held_values[0][3] = gray_to_binary(dut.failure_gray);
    if (stream_reset && !stream_reset_seen) stream_reset_edges = 0;
    else if (stream_reset_edges < LAG_SAMPLES) stream_reset_edges++;
    stream_reset_seen = stream_reset;

    slot = int'(bus_address) - int'(STATUS);
    if (checking && rst_bus_n && bus_ready && !bus_write && slot >= 0 && slot < 4 &&
        (slot == 0 || stream_reset_edges >= LAG_SAMPLES)) begin
      found = 0;
      for (int s = 0; s < LAG_SAMPLES; s++) found |= bus_read_data === held_values[s][slot];
      if (!found)
        fail($sformatf("%s reads %h, but the decoder side held %h, %h, %h and %h in the last three clk_bus cycles, which is as far as the register may lag",
                       register_name(bus_address), bus_read_data, held_values[0][slot], held_values[1][slot],
                       held_values[2][slot], held_values[3][slot]));
    end
  end
`endif

  // Settings and modes
  bit sync_mode = 0;
  int setting_max = 8;
  int setting_offset = 1;

  function automatic real decoder_ns();
    return sync_mode ? io_ns : core_ns;
  endfunction

  function automatic logic [15:0] control_word(input int max_iterations, input int offset, input bit sync);
    return {7'd0, sync, 2'd0, 2'(offset), 4'(max_iterations)};
  endfunction

  // Let a CONTROL write reach the decoder's copy
  task automatic settle_settings();
    repeat (12) @(negedge clk_bus);
    repeat (12) @(negedge clk_core);
    repeat (12) @(negedge clk_io);
  endtask

  task automatic set_frame_settings(input int max_iterations, input int offset);
    if (max_iterations == setting_max && offset == setting_offset) return;
    bus_write_word(CONTROL, control_word(max_iterations, offset, sync_mode));
    setting_max = max_iterations;
    setting_offset = offset;
    settle_settings();
  endtask

`ifdef LDPC_PROBES
  // A settings request is unacknowledged while the decoder is out of reset
  // and settings_request, both flops of its request synchronizer and
  // settings_acknowledge do not all agree, because the decoder can still
  // take settings_word at a later edge. During a decoder reset the
  // synchronizer and the acknowledge are held clear and nothing is taken.
  wire settings_unacknowledged = dut.decoder_reset_n &&
      (dut.request_sync.sync_ff1 != dut.settings_request || dut.settings_request_synced != dut.settings_request ||
       dut.settings_acknowledge != dut.settings_request);

  logic [5:0] settings_before = 0;
  logic [3:0] handshake_before = 0;
  bit unacknowledged_before = 0;

  // Sample at both clocks, before their flops move, and check that the word
  // held whenever the previous sample saw a request unacknowledged
  always @(posedge clk_bus or posedge dut.clk_decoder) begin
    if (checking && dut.settings_word !== settings_before && unacknowledged_before)
      fail($sformatf("settings_word changed from %h to %h while a request was unacknowledged (request %b, synchronizer %b%b, acknowledge %b), but it must be held until the decoder acknowledges it",
                     settings_before, dut.settings_word, handshake_before[3], handshake_before[2],
                     handshake_before[1], handshake_before[0]));
    settings_before = dut.settings_word;
    handshake_before = {dut.settings_request, dut.request_sync.sync_ff1, dut.settings_request_synced,
                        dut.settings_acknowledge};
    unacknowledged_before = settings_unacknowledged;
  end

  // Record the defaults and every word written to CONTROL, which are all
  // that the decoder may ever hold
  bit settings_written[64];
  logic [5:0] decoder_settings_seen = {4'd8, 2'd1};

  initial settings_written[{4'd8, 2'd1}] = 1;

  always @(posedge clk_bus)
    if (rst_bus_n && bus_valid && bus_ready && bus_write && bus_address == CONTROL)
      settings_written[{bus_write_data[3:0], bus_write_data[5:4]}] = 1;

  always @(posedge dut.clk_decoder) begin
    if (checking && {dut.max_iterations, dut.offset} !== decoder_settings_seen) begin
      decoder_settings_seen = {dut.max_iterations, dut.offset};
      if (!settings_written[decoder_settings_seen])
        fail($sformatf("the decoder took max_iterations %0d, offset %0d, which is neither a word written to CONTROL nor the default",
                       dut.max_iterations, dut.offset));
    end
  end

  // Time the wait for the settings from the last reset release that leaves
  // every reset port high. Time settings_needed rather than a waiting frame,
  // because at the usual bus period no whole frame can reach the input
  // buffer within the bound. A core reset adds the three clk_core cycles of
  // the clock select.
  realtime reset_release = 0;
  bit core_reset_pending = 1;
  bit core_reset_counted = 1;
  realtime settings_edge = -1;
  bit settings_late = 0;
  int settings_waits = 0;
  real settings_worst = -1;
  real settings_worst_bound = 0;

  always @(negedge rst_core_n) core_reset_pending = 1;

  always @(posedge rst_io_n or posedge rst_core_n or posedge rst_bus_n)
    if (rst_io_n && rst_core_n && rst_bus_n) begin
      reset_release = $realtime;
      settings_late = 0;
      core_reset_counted = core_reset_pending;
      core_reset_pending = 0;
    end

  always @(posedge dut.clk_decoder) begin
    real bound;
    real waited;

    bound = 4 * bus_ns + 4 * (dut.clock_select ? io_ns : core_ns) + (core_reset_counted ? 3 * core_ns : 0);
    if (!checking || !rst_io_n || !rst_core_n || !rst_bus_n) begin
      settings_edge = -1;
    end else if (dut.settings_needed) begin
      // Still asked for, so this edge ends the wait at the earliest
      settings_edge = $realtime;
      waited = $realtime - reset_release;
      if (waited > bound + 0.0005 && !settings_late) begin
        settings_late = 1;
        fail($sformatf("the decoder still waits for the settings %0.3f ns after the last reset release, but they must arrive within 4 clk_bus and 4 decoder cycles, and 3 clk_core cycles more after a core reset (%0.3f ns)",
                       waited, bound));
      end
    end else if (settings_edge >= 0) begin
      // Keep the wait nearest to the bound
      waited = settings_edge - reset_release;
      settings_waits++;
      if (settings_worst < 0 || bound - waited < settings_worst_bound - settings_worst) begin
        settings_worst = waited;
        settings_worst_bound = bound;
      end
      settings_edge = -1;
    end
  end

  task automatic report_settings_wait();
    string releases;

    releases = settings_waits == 1 ? "release" : "releases";
    if (settings_waits == 0)
      fail("no wait for the settings was timed after a reset release");
    else
      $display("ldpc_tb: the decoder took the settings after %0d reset %s, at worst %0.3f ns after the release against %0.3f ns allowed",
               settings_waits, releases, settings_worst, settings_worst_bound);
  endtask
`endif

  // Stream tasks
  task automatic queue_frame(input int frame);
    if (frames_to_send >= MAX_SEQUENCE) stop("bench: too many frames in one run");
    frame_order[frames_to_send] = frame;
    frames_to_send++;
  endtask

  task automatic wait_drained(input string what);
    int waited;

    waited = 0;
    while (feed_frame < frames_to_send || feed_beat != 0 || expected.size() != 0) begin
      @(negedge clk_io);
      waited++;
      if (waited > 200000) stop($sformatf("%s: frames still in flight after %0d clk_io cycles", what, waited));
    end
  endtask

  task automatic wait_accepted(input longint count);
    while (beats_accepted < count) @(negedge clk_io);
  endtask

  // Send a group of frames that share their settings, after the frames before them
  task automatic send_group(input int group, input bit shuffle, input string what);
    int first;
    int count;
    int order[MAX_FRAMES];

    first = group_first[group];
    count = group_count[group];
    wait_drained(what);
    set_frame_settings(frame_max[first], frame_offset[first]);
    for (int i = 0; i < count; i++) order[i] = first + i;
    if (shuffle)
      for (int i = count - 1; i > 0; i--) begin
        int other;
        int held;
        other = pick(0, i);
        held = order[i];
        order[i] = order[other];
        order[other] = held;
      end
    for (int i = 0; i < count; i++) queue_frame(order[i]);
  endtask

  function automatic int find_group(input string kind);
    for (int g = 0; g < groups; g++)
      if (frame_kind[group_first[g]] == kind) return g;
    return -1;
  endfunction

  // Reset pulses, asserted and released away from the clock edges
  task automatic pulse_core_reset();
    @(negedge clk_core);
    #(core_ns / 5);
    rst_core_n = 0;
    repeat (10) @(negedge clk_io);
    @(negedge clk_core);
    #(core_ns / 5);
    rst_core_n = 1;
    repeat (10) @(negedge clk_io);
  endtask

  task automatic set_mode(input bit sync);
    sync_mode = sync;
    bus_write_word(CONTROL, control_word(setting_max, setting_offset, sync));
    pulse_core_reset();
    settle_settings();
    bus_poll(STATUS, status_word(1, sync, 0, 0), $sformatf("STATUS in mode %s", sync ? "sync" : "func"));
    $display("ldpc_tb: mode %s, decoder clock %0.3f ns", sync ? "sync" : "func", decoder_ns());
  endtask

  // Vectors
  task automatic load_vectors();
    int file;
    int fields;
    int loaded;
    int number;
    string line;
    string path;

    for (int i = 0; i < MAX_BEATS; i++) begin
      input_words[i] = EMPTY_BEAT;
      output_words[i] = EMPTY_WORD;
    end
    $readmemh($sformatf("%s/ldpc_%0d_input.hex", vectors, LIFT), input_words);
    $readmemh($sformatf("%s/ldpc_%0d_output.hex", vectors, LIFT), output_words);

    path = BANK_BIT == 0 ? $sformatf("%s/ldpc_%0d_frames.txt", vectors, LIFT)
                         : $sformatf("%s/ldpc_%0d_bank%0d_frames.txt", vectors, LIFT, BANK_BIT);
    file = $fopen(path, "r");
    if (file == 0) stop($sformatf("cannot open %s", path));
    while ($fgets(line, file) > 0) begin
      if (line.len() < 2 || line.substr(0, 1) == "//") continue;
      if (frames >= MAX_FRAMES) stop($sformatf("%s: more than %0d frames", path, MAX_FRAMES));
      fields = $sscanf(line, "%d %d %d %d %d %d %d %d %s", number, frame_max[frames], frame_offset[frames],
                       frame_iterations[frames], frame_pass[frames], frame_cycles[frames],
                       frame_pending[frames], frame_bank[frames], frame_kind[frames]);
      if (fields != 9 || number != frames) stop($sformatf("%s: cannot parse line %s", path, line));
      frames++;
    end
    $fclose(file);

    loaded = 0;
    while (loaded < MAX_BEATS && input_words[loaded] !== EMPTY_BEAT) loaded++;
    if (frames == 0 || loaded != frames * COLUMNS)
      stop($sformatf("%s: %0d input beats for %0d frames", vectors, loaded, frames));
    for (int i = 0; i < MAX_BEATS; i++)
      if ((i < loaded) != (output_words[i] !== EMPTY_WORD))
        stop($sformatf("%s: the output words do not match the %0d input beats", vectors, loaded));
    for (int f = 0; f < frames; f++)
      for (int c = 0; c < COLUMNS; c++)
        if (output_words[f * COLUMNS + c][WORD_BITS-1:LIFT] !== {1'(frame_pass[f]), 4'(frame_iterations[f])})
          stop($sformatf("%s: frame %0d column %0d disagrees with the frames file", vectors, f, c));

    // Split the frames into groups of one setting
    for (int f = 0; f < frames; f++) begin
      if (f == 0 || frame_max[f] != frame_max[f - 1] || frame_offset[f] != frame_offset[f - 1]) begin
        group_first[groups] = f;
        group_count[groups] = 0;
        groups++;
      end
      group_count[groups - 1]++;
    end
    $display("ldpc_tb: %0d frames in %0d groups of one setting loaded from %s", frames, groups, vectors);
  endtask

  // Start, common to every run
  task automatic start();
    logic [15:0] value;

    #1;
    rst_io_n = 0;
    rst_core_n = 0;
    rst_bus_n = 0;
    load_vectors();
    repeat (6) @(negedge clk_bus);
    repeat (6) @(negedge clk_core);
    checking = 1;

    // Read IDENTITY at the first bus edge after release, the stream still in reset
    bus_access(0, IDENTITY, 0, value, 1);
    if (value !== 16'h4C44) stop($sformatf("IDENTITY reads %h, expected 4c44", value));
    bus_expect(CONFIG, 16'(LIFT), "CONFIG");
    bus_expect(CONTROL, CONTROL_RESET, "CONTROL reset value");
    bus_poll(STATUS, 0, "STATUS with the stream path in reset");

    // Release the stream path
    @(negedge clk_io);
    #(io_ns / 5);
    rst_io_n = 1;
    repeat (3) @(negedge clk_core);
    #(core_ns / 5);
    rst_core_n = 1;
    bus_poll(STATUS, status_word(1, 0, 0, 0), "STATUS after reset");
    expect_idle("after reset");
  endtask

  // Runs
  task automatic run_frames(input bit sync);
    $display("ldpc_tb: every vector frame in mode %s, group by group, without stalls", sync ? "sync" : "func");
    if (sync) set_mode(1);
    for (int g = 0; g < groups; g++) begin
      send_group(g, 0, "frames");
      wait_drained("frames");
      $display("ldpc_tb: group %0d (%s, max_iterations %0d, offset %0d): %0d frames checked", g,
               frame_kind[group_first[g]], frame_max[group_first[g]], frame_offset[group_first[g]],
               group_count[g]);
    end
    expect_idle("after every frame");
`ifdef LDPC_PROBES
    if (frames_timed != frames) fail($sformatf("%0d frames timed, expected %0d", frames_timed, frames));
`endif
    report_cycles("frames");
  endtask

  task automatic run_stalls();
    int order[MAX_FRAMES];

    $display("ldpc_tb: every group twice in random order with random valid and ready gaps");
    if (sync_run != 0) set_mode(1);
    stall_phases = 1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int g = 0; g < groups; g++) order[g] = g;
      for (int g = groups - 1; g > 0; g--) begin
        int other;
        int held;
        other = pick(0, g);
        held = order[g];
        order[g] = order[other];
        order[other] = held;
      end
      for (int g = 0; g < groups; g++) send_group(order[g], 1, "stalls");
    end
    wait_drained("stalls");
    stall_phases = 0;
    input_gap = 0;
    output_gap = 0;
    expect_idle("after the stalls");
    report_cycles("stalls");
  endtask

  task automatic run_registers();
    int done;
    int slow;
    logic [15:0] value;
    logic [15:0] patterns[6] = '{16'hffff, 16'h0000, 16'ha5a5, 16'h5a5a, 16'h8001, 16'h0123};

    $display("ldpc_tb: registers");
    bus_expect(IDENTITY, 16'h4C44, "IDENTITY");
    bus_write_word(IDENTITY, 16'h1234);
    bus_expect(IDENTITY, 16'h4C44, "IDENTITY after a write");
    bus_write_word(CONFIG, 16'h00ff);
    bus_expect(CONFIG, 16'(LIFT), "CONFIG after a write");

    // Read back CONTROL with the sync bit clear, so that no mode changes
    bus_write_word(CONTROL, 16'hfeff);
    bus_expect(CONTROL, 16'h003f, "CONTROL with every bit but sync set");
    bus_write_word(CONTROL, 16'h0025);
    bus_expect(CONTROL, 16'h0025, "CONTROL max_iterations 5, offset 2");
    bus_write_word(CONTROL, 16'h0100 | CONTROL_RESET);
    bus_expect(CONTROL, 16'h0100 | CONTROL_RESET, "CONTROL with sync set");
    bus_expect(STATUS, status_word(1, 0, 0, 0), "STATUS keeps mode func until a core reset");
    bus_write_word(CONTROL, 16'h0030);
    bus_access(0, CONTROL, 0, value);
    if (value !== 16'h0030 && value !== 16'h0031)
      fail($sformatf("CONTROL reads %h after a write of max_iterations 0", value));
    $display("ldpc_tb: CONTROL reads %h after a write of 0030", value);
    bus_write_word(CONTROL, CONTROL_RESET);
    bus_expect(CONTROL, CONTROL_RESET, "CONTROL back to its reset value");

    foreach (patterns[i]) begin
      bus_write_word(SCRATCH, patterns[i]);
      bus_expect(SCRATCH, patterns[i], "SCRATCH");
    end
    for (int b = 0; b < 16; b++) begin
      bus_write_word(SCRATCH, 16'd1 << b);
      bus_expect(SCRATCH, 16'd1 << b, "SCRATCH walking one");
    end

    // Read-only and unused addresses
    for (int address = 2; address < 6; address++) begin
      bus_write_word(4'(address), 16'hffff);
      bus_expect(4'(address), address == 2 ? status_word(1, 0, 0, 0) : 16'd0, "read-only register after a write");
    end
    for (int address = 8; address < 16; address++) begin
      bus_write_word(4'(address), 16'hdea0 + 16'(address));
      bus_expect(4'(address), 0, "unused address");
    end
    bus_expect(CONTROL, CONTROL_RESET, "CONTROL after writes elsewhere");
    bus_expect(SCRATCH, 16'h8000, "SCRATCH after writes elsewhere");

    // Hold bus_valid over two accesses, which the block takes as two
    done = bus_done;
    @(negedge clk_bus);
    bus_valid = 1;
    bus_write = 1;
    bus_address = SCRATCH;
    bus_write_data = 16'h1111;
    @(negedge clk_bus);
    @(negedge clk_bus);
    bus_write_data = 16'h2222;
    @(negedge clk_bus);
    @(negedge clk_bus);
    bus_valid = 0;
    bus_write = 0;
    if (bus_done != done + 2) fail($sformatf("%0d accesses completed with bus_valid held, expected 2", bus_done - done));
    bus_expect(SCRATCH, 16'h2222, "SCRATCH after two back-to-back writes");

    // Busy and waiting, with two long frames in, then the counters
    slow = find_group("long");
    if (slow < 0) stop("the vectors have no long group");
    send_group(slow, 0, "registers");
    wait_accepted(beats_accepted + 2 * COLUMNS);
    bus_poll(STATUS, status_word(1, 0, 1, 1), "STATUS with one frame decoding and one waiting");
    wait_drained("registers");
    expect_idle("after two long frames");
  endtask

  // A stream reset at three points: part-way into a frame's input, while a
  // frame decodes, and with the output stalled and every buffer full
  task automatic run_stream_reset(input bit core);
    int group;
    int first;
    bit control_sync;
    bit select;
    string name;

    name = core ? "core" : "io";
    $display("ldpc_tb: %s reset alone, in mid-traffic", name);
    if (sync_run != 0) set_mode(1);
    bus_write_word(SCRATCH, 16'h5a3c);
    group = find_group("noisy_offset3");
    if (group < 0) stop("the vectors have no noisy_offset3 group");
    first = group_first[group];

    for (int point = 0; point < 3; point++) begin
      // Set CONTROL.sync, which a core reset takes and an io reset must not
      control_sync = core ? point != 1 : (point == 1) ^ sync_mode;
      select = core ? control_sync : sync_mode;
      send_group(group, 1, name);
      bus_write_word(CONTROL, control_word(frame_max[first], frame_offset[first], control_sync));
      settle_settings();
      output_gap = 30;

      if (point == 0) begin
        send_group(group, 1, name);
        wait_accepted(beats_accepted + COLUMNS + pick(1, COLUMNS - 2));
      end else if (point == 1) begin
        queue_frame(first + pick(0, group_count[group] - 1));
        wait_accepted(beats_accepted + COLUMNS);
        repeat (pick(20, 200)) @(negedge clk_io);
      end else begin
        send_group(group, 1, name);
        send_group(group, 1, name);
        output_gap = 100;
        repeat (3000) @(negedge clk_io);
      end

      // Assert the reset away from the edges
      @(negedge clk_io);
      #(io_ns / 5);
      if (core) rst_core_n = 0;
      else rst_io_n = 0;
      $display("ldpc_tb: %s reset %0d asserted at %0.3f ns with %0d frames in flight", name, point, $realtime,
               expected.size() + (feed_beat != 0));
      output_gap = 30;

      // The bus keeps working, and STATUS shows the decoder in reset with the select for after it
      bus_expect(SCRATCH, 16'h5a3c, $sformatf("SCRATCH during the %s reset", name));
      bus_poll(STATUS, status_word(0, select, 0, 0), $sformatf("STATUS during %s reset %0d", name, point));
      bus_poll(FRAMES, 0, $sformatf("FRAMES during %s reset %0d", name, point));
      bus_poll(ITERATIONS, 0, $sformatf("ITERATIONS during %s reset %0d", name, point));
      bus_poll(FAILURES, 0, $sformatf("FAILURES during %s reset %0d", name, point));
      if (feed_frame >= frames_to_send) send_group(group, 1, name);
      repeat (pick(4, 40)) @(negedge clk_io);

      // Release with a beat already offered
      @(negedge clk_io);
      #(io_ns / 5);
      if (!in_valid) fail("bench: no beat offered at the release");
      if (core) rst_core_n = 1;
      else rst_io_n = 1;
      sync_mode = select;
      $display("ldpc_tb: %s reset %0d released at %0.3f ns, beat offered, mode %s", name, point, $realtime,
               sync_mode ? "sync" : "func");

      // The frames after the release decode with the settings of CONTROL
      wait_drained($sformatf("%s reset %0d", name, point));
      output_gap = 0;
      expect_idle($sformatf("after %s reset %0d", name, point));
      bus_expect(CONTROL, control_word(frame_max[first], frame_offset[first], control_sync), "CONTROL kept");
      bus_expect(SCRATCH, 16'h5a3c, "SCRATCH kept");
    end
    report_cycles(name);
  endtask

  task automatic run_bus_reset();
    logic [15:0] value;
    longint checked;
    longint accepted;
    int waited;
    int done;
    int fast;
    int slow;

    $display("ldpc_tb: bus reset alone, in mid-traffic");

    // Frames that decode alike with max_iterations 3 and 8 run across the reset
    bus_write_word(SCRATCH, 16'hc0de);
    set_frame_settings(3, 1);
    fast = 0;
    for (int f = 0; f < frames; f++)
      if (frame_offset[f] == 1 && frame_pass[f] == 1 && frame_iterations[f] <= 3 && frame_max[f] >= 3) begin
        queue_frame(f);
        fast++;
      end
    if (fast < 4) stop("the vectors have too few frames of 3 iterations or less at offset 1");
    output_gap = 30;
    wait_accepted(beats_accepted + COLUMNS + pick(1, COLUMNS - 1));

    // Reset while the stream runs, and read CONTROL at the first edge after it
    @(negedge clk_bus);
    #(bus_ns / 5);
    rst_bus_n = 0;
    checked = words_checked;
    accepted = beats_accepted;
    $display("ldpc_tb: bus reset asserted at %0.3f ns", $realtime);
    waited = 0;
    while (beats_accepted == accepted || words_checked == checked) begin
      @(negedge clk_bus);
      waited++;
      if (waited > 5000) begin
        fail("the stream stopped during the bus reset");
        break;
      end
    end
    repeat (8) @(negedge clk_bus);
    bus_access(0, CONTROL, 0, value, 1);
    $display("ldpc_tb: bus reset released at %0.3f ns, %0d beats and %0d words passed during it", $realtime,
             beats_accepted - accepted, words_checked - checked);
    if (value !== CONTROL_RESET) fail($sformatf("CONTROL reads %h after the bus reset, expected %h", value, CONTROL_RESET));
    setting_max = 8;
    setting_offset = 1;
    bus_expect(SCRATCH, 0, "SCRATCH after the bus reset");
    bus_access(0, STATUS, 0, value);
    if (value[1:0] !== 2'b01) fail($sformatf("STATUS reads %h in traffic after the bus reset", value));

    // Reset during an access, which completes at the first edge after release
    @(negedge clk_bus);
    bus_valid = 1;
    bus_write = 1;
    bus_address = SCRATCH;
    bus_write_data = 16'hbeef;
    #(bus_ns / 5);
    rst_bus_n = 0;
    repeat (10) @(negedge clk_bus);
    bus_access(1, SCRATCH, 16'hbeef, value, 1);
    bus_expect(SCRATCH, 16'hbeef, "SCRATCH written at the release");

    // Reset inside the bus_ready cycle of a read, which must not complete
    done = bus_done;
    @(negedge clk_bus);
    bus_valid = 1;
    bus_write = 0;
    bus_address = SCRATCH;
    @(posedge clk_bus);
    #(bus_ns / 5);
    rst_bus_n = 0;
    repeat (6) @(negedge clk_bus);
    bus_valid = 0;
    if (bus_done != done) fail("a read completed in the cycle of a bus reset");
    bus_access(0, SCRATCH, 0, value, 1);
    if (value !== 0) fail($sformatf("SCRATCH reads %h after the third bus reset, expected 0", value));

    // The decoder has the default settings again, which a slow frame shows
    wait_drained("bus reset");
    output_gap = 0;
    settle_settings();
    slow = 0;
    for (int f = 0; f < frames; f++)
      if (frame_max[f] == 8 && frame_offset[f] == 1 && frame_pass[f] == 1 && frame_iterations[f] > 3) begin
        queue_frame(f);
        slow++;
      end
    if (slow == 0) stop("the vectors have no frame of more than 3 iterations at the default settings");
    wait_drained("bus reset");
    $display("ldpc_tb: %0d frames across the bus resets, then %0d at the default settings", fast, slow);
    expect_idle("after the bus resets");
    report_cycles("bus reset");
  endtask

  // Pulse the bus reset for 2.4 clk_bus cycles and read a register in the
  // first access after the release
  task automatic read_at_bus_release(input logic [3:0] address, output logic [15:0] value);
    @(negedge clk_bus);
    #(bus_ns * 0.8);
    rst_bus_n = 0;
    repeat (2) @(negedge clk_bus);
    bus_access(0, address, 0, value, 1);
    setting_max = 8;
    setting_offset = 1;
  endtask

  // Frames, iterations or failures counted at the output since the last stream reset
  function automatic int delivered_count(input logic [3:0] address);
    return address == FRAMES ? frames_since_reset : address == ITERATIONS ? iterations_since_reset :
           address == FAILURES ? failures_since_reset : 0;
  endfunction

  task automatic run_bus_reset_reads();
    logic [3:0] registers[4] = '{STATUS, FRAMES, ITERATIONS, FAILURES};
    logic [15:0] value;
    logic [15:0] want;
    int low;
    int high;
    int received;
    int first;
    int second;
    int noisy;

    $display("ldpc_tb: STATUS and the counters in the first access after a bus reset");
    if (sync_run != 0) set_mode(1);

    // Decode the one-iteration frames, which fail, and two passing frames of eight iterations together
    for (int g = 0; g < groups; g++)
      if (frame_max[group_first[g]] <= 1) send_group(g, 0, "bus reset reads");
    first = -1;
    second = -1;
    for (int f = 0; f < frames && second < 0; f++)
      for (int other = f + 1; other < frames && second < 0; other++)
        if (frame_max[f] == 8 && frame_offset[f] == 1 && frame_max[other] == 8 && frame_offset[other] == 1 &&
            frame_pass[f] == 1 && frame_pass[other] == 1 && frame_iterations[f] + frame_iterations[other] == 8) begin
          first = f;
          second = other;
        end
    if (second < 0) stop("the vectors have no two passing frames at the default settings of 8 iterations together");
    wait_drained("bus reset reads");
    set_frame_settings(8, 1);
    queue_frame(first);
    queue_frame(second);
    wait_drained("bus reset reads");
    expect_idle("before the bus resets");

    // Read each register at the release of its own bus reset, and once more
    foreach (registers[r]) begin
      want = registers[r] == STATUS ? status_word(1, sync_mode, 0, 0) : 16'(delivered_count(registers[r]));
      read_at_bus_release(registers[r], value);
      if (value !== want)
        fail($sformatf("%s reads %h in the first access after a bus reset, expected %h, because a bus reset leaves the stream path and its counters running",
                       register_name(registers[r]), value, want));
      $display("ldpc_tb: %s reads %h in the first access after a bus reset, expected %h", register_name(registers[r]),
               value, want);
      bus_access(0, registers[r], 0, value);
      if (value !== want)
        fail($sformatf("%s reads %h in the second access after a bus reset, expected %h", register_name(registers[r]),
                       value, want));
    end

    // Repeat in traffic, where a count read must lie between the frames
    // delivered before the reset and those accepted by the read's end
    output_gap = 30;
    noisy = 0;
    for (int f = 0; f < frames; f++)
      if (frame_kind[f] == "noisy" && frame_max[f] == 8 && frame_offset[f] == 1) begin
        queue_frame(f);
        noisy++;
      end
    if (noisy < 2) stop("the vectors have fewer than two noisy frames");
    foreach (registers[r]) begin
      // Let one more frame come out, then a random wait
      received = frames_received;
      while (frames_received == received) @(negedge clk_io);
      repeat (pick(0, 150)) @(negedge clk_io);
      low = delivered_count(registers[r]);
      read_at_bus_release(registers[r], value);
      high = delivered_count(registers[r]);
      foreach (expected[i])
        high += registers[r] == FRAMES ? 1 : registers[r] == ITERATIONS ? frame_iterations[expected[i]] :
                frame_pass[expected[i]] == 0;
      if (registers[r] == STATUS) begin
        if (value[15:4] !== 0 || value[1:0] !== {sync_mode, 1'b1})
          fail($sformatf("STATUS reads %h in the first access after a bus reset in traffic, expected running set and sync %b",
                         value, sync_mode));
      end else if (int'(value) < low || int'(value) > high) begin
        fail($sformatf("%s reads %0d in the first access after a bus reset in traffic, expected %s, because a bus reset leaves the counters running",
                       register_name(registers[r]), value,
                       low == high ? $sformatf("%0d", low) : $sformatf("%0d to %0d", low, high)));
      end
      $display("ldpc_tb: %s reads %h in the first access after a bus reset in traffic, %0d frames in flight",
               register_name(registers[r]), value, expected.size());
    end
    wait_drained("bus reset reads");
    output_gap = 0;
    expect_idle("after the bus resets");
    report_cycles("bus reset reads");
  endtask

  // Write CONTROL and assert the bus reset while the write crosses to the
  // decoder, at points from before the request toggles until after the
  // acknowledge has come back
  task automatic run_bus_reset_settings();
    logic [15:0] value;
    int noisy_frames[MAX_FRAMES];
    int noisy;
    int points;
    real delay;

    $display("ldpc_tb: bus reset while a CONTROL write crosses to the decoder");
    if (sync_run != 0) set_mode(1);
    noisy = 0;
    for (int f = 0; f < frames; f++)
      if (frame_kind[f] == "noisy" && frame_max[f] == 8 && frame_offset[f] == 1) begin
        noisy_frames[noisy] = f;
        noisy++;
      end
    if (noisy == 0) stop("the vectors have no noisy frame at the default settings");

    // Sweep twice, the second time with another write first, so that the
    // request toggles the other way. A bus reset clears the toggle, which
    // then either stays or returns to its level before the write.
    points = int'($ceil((4 * decoder_ns() + 4 * bus_ns) / (decoder_ns() / 3)));
    for (int sweep = 0; sweep < 2; sweep++) begin
      for (int point = 0; point < points; point++) begin
        if (sweep == 1) begin
          bus_write_word(CONTROL, control_word(12, 2, sync_mode));
          settle_settings();
        end

        // Start the sweep just before the first rising edge after the write returns
        delay = bus_ns * 0.3 + point * decoder_ns() / 3;
        bus_write_word(CONTROL, control_word(15, 3, sync_mode));
        #(delay);
        rst_bus_n = 0;

        // Release with the read of CONTROL presented, or after +pulse_bus
        // cycles, which may hold no clock edge. The read after a short pulse
        // waits the two edges of the reset synchronizer.
        if (pulse_bus > 0) begin
          #(bus_ns * pulse_bus);
          rst_bus_n = 1;
          repeat (2) @(posedge clk_bus);
          bus_access(0, CONTROL, 0, value);
        end else begin
          repeat (2) @(negedge clk_bus);
          bus_access(0, CONTROL, 0, value, 1);
        end
        if (value !== CONTROL_RESET)
          fail($sformatf("CONTROL reads %h after the bus reset at %0.3f ns past the write, expected %h", value, delay,
                         CONTROL_RESET));
        setting_max = 8;
        setting_offset = 1;

        // The decoder must end with the defaults, which a noisy frame shows
        settle_settings();
`ifdef LDPC_PROBES
        if ({dut.max_iterations, dut.offset} !== {4'd8, 2'd1})
          fail($sformatf("the decoder holds max_iterations %0d, offset %0d after the bus reset at %0.3f ns past the write, expected the defaults 8 and 1",
                         dut.max_iterations, dut.offset, delay));
`endif
        queue_frame(noisy_frames[(sweep * points + point) % noisy]);
        wait_drained("bus reset settings");
      end
    end
    $display("ldpc_tb: %0d bus resets each way from %0.3f to %0.3f ns after a CONTROL write of max_iterations 15, offset 3, %s",
             points, bus_ns * 0.3, bus_ns * 0.3 + (points - 1) * decoder_ns() / 3,
             pulse_bus > 0 ? $sformatf("each %0.3f ns long", bus_ns * pulse_bus) : "each held to the second falling edge");
    expect_idle("after the bus resets");
    report_cycles("bus reset settings");
  endtask

  // Reset the stream path with a frame offered from the release on, and
  // time its first word at the ports against the idle decoder
  task automatic run_settings_wait();
    int frame;
    int points;
    real latency;
    real allowance;
    real period;
    real hold;
    real delay;
    real phase;
    real due;
    real bound;
    realtime asserted;
    realtime released;
    string name;

    $display("ldpc_tb: first word after a stream reset, the frame offered from the release on");
    if (sync_run != 0) stop("the settings_wait run has no mode sync");
    frame = -1;
    for (int f = 0; f < frames && frame < 0; f++)
      if (frame_kind[f] == "clean_full_scale") frame = f;
    if (frame < 0) stop("the vectors have no clean_full_scale frame");
    if (frame_max[frame] != 8 || frame_offset[frame] != 1)
      stop("the clean_full_scale frame does not decode at the default settings");

    // Time the idle decoder
    settle_settings();
    queue_frame(frame);
    wait_drained("idle frame");
    latency = first_word_time - last_beat_time;
    $display("ldpc_tb: idle decoder: last beat at %0.3f ns, first word %0.3f ns later", last_beat_time, latency);

    // Allow one clk_io and one decoder period over the idle latency, because
    // the first word is taken at a clk_io edge after a decoder edge, and
    // after a reset the two clocks meet at another phase than in the idle frame
    allowance = io_ns + decoder_ns();

    points = 8;
    for (int core = 0; core < 2; core++) begin
      name = core ? "core" : "io";
      period = core ? core_ns : io_ns;
      for (int point = 0; point < points; point++) begin
        // Hold the reset for 60 to 80 ns and step its release through a
        // clk_bus period. Switch it a quarter period after a falling edge,
        // because a fifth of the 1.5 ns clk_io period is the 0.3 ns phase of
        // clk_bus, and the release would then meet clk_bus edges.
        hold = 60 + (20 - 2 * period) * point / (points - 1);
        @(posedge clk_bus);
        delay = bus_ns * point / points - hold;
        while (delay < 0) delay += bus_ns;
        #(delay);
        if (core) @(negedge clk_core);
        else @(negedge clk_io);
        #(period / 4);
        if (core) rst_core_n = 0;
        else rst_io_n = 0;
        asserted = $realtime;
        queue_frame(frame);
        #(hold);
        if (core) @(negedge clk_core);
        else @(negedge clk_io);
        #(period / 4);
        if (!in_valid) fail("bench: no beat offered at the release");
        if (core) rst_core_n = 1;
        else rst_io_n = 1;
        released = $realtime;
        wait_drained($sformatf("%s reset %0d", name, point));
        if (last_beat_time < released || first_word_time < last_beat_time)
          fail($sformatf("bench: %s reset %0d has its last beat at %0.3f ns and first word at %0.3f ns, released at %0.3f ns",
                         name, point, last_beat_time, first_word_time, released));

        // Hold the first word to the idle latency after the later of the
        // last beat and the settings, which are due 4 clk_bus and 4 decoder
        // cycles after the release, and 3 clk_core cycles more after a core reset
        due = released + 4 * bus_ns + 4 * decoder_ns() + (core ? 3 * core_ns : 0);
        bound = (last_beat_time > due ? last_beat_time : due) + latency + allowance;
        phase = released - bus_phase_ns - bus_ns / 2;
        phase -= bus_ns * $floor(phase / bus_ns);
        $display("ldpc_tb: %s reset %0d held %0.3f ns, released at R = %0.3f ns, %0.3f ns after a clk_bus edge: last beat at R + %0.3f ns, first word at R + %0.3f ns, allowed R + %0.3f ns",
                 name, point, released - asserted, released, phase, last_beat_time - released,
                 first_word_time - released, bound - released);
        if (first_word_time > bound)
          fail($sformatf("after %s reset %0d the first word came at R + %0.3f ns, but with the last beat at R + %0.3f ns, the settings due at R + %0.3f ns and the idle latency of %0.3f ns it must come by R + %0.3f ns",
                         name, point, first_word_time - released, last_beat_time - released, due - released, latency,
                         bound - released));
      end
    end
    expect_idle("after the stream resets");
    bus_expect(CONTROL, CONTROL_RESET, "CONTROL after the stream resets");
    report_cycles("settings wait");
  endtask

  // Sequence
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("sync=%d", sync_run));
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("core_ns=%f", core_ns));
    void'($value$plusargs("io_ns=%f", io_ns));
    void'($value$plusargs("bus_ns=%f", bus_ns));
    void'($value$plusargs("pulse_bus=%f", pulse_bus));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    random_state ^= seed * 32'h9e37_79b9;
    if (random_state == 0) random_state = 1;
    $display("ldpc_tb: Z = %0d, BANK_BIT %0d, test %s, seed %0d, clk_core %0.3f ns, clk_io %0.3f ns, clk_bus %0.3f ns",
             LIFT, BANK_BIT, test, seed, core_ns, io_ns, bus_ns);

    fork
      forever #(io_ns / 2) clk_io = !clk_io;
      forever #(core_ns / 2) clk_core = !clk_core;
      begin
        #(bus_phase_ns);
        forever #(bus_ns / 2) clk_bus = !clk_bus;
      end
      begin
        #(watchdog_us * 1000);
        stop("watchdog");
      end
    join_none

    start();
    case (test)
      "frames": run_frames(0);
      "sync": run_frames(1);
      "stalls": run_stalls();
      "registers": run_registers();
      "reset_io": run_stream_reset(0);
      "reset_core": run_stream_reset(1);
      "reset_bus": run_bus_reset();
      "reset_bus_reads": run_bus_reset_reads();
      "reset_bus_settings": run_bus_reset_settings();
      "settings_wait": run_settings_wait();
      default: stop($sformatf("unknown test %s", test));
    endcase
`ifdef LDPC_PROBES
    report_settings_wait();
`endif
    $display("ldpc_tb: %0d frames and %0d words checked against the model", frames_received, words_checked);
    if (words_checked == 0) fail("no word was checked");
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
