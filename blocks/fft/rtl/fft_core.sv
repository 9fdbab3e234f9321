// Streaming radix-2^2 SDF datapath

module fft_core #(
    parameter int LOG2_POINTS = 10,
    parameter int WIDTH = 16
) (
    input  logic               clock,
    input  logic               reset_n,

    input  logic               in_valid,
    output logic               in_ready,
    input  logic [2*WIDTH-1:0] in_data,

    output logic               out_valid,
    input  logic               out_ready,
    output logic [2*WIDTH-1:0] out_data,
    output logic               out_last,

    output logic               busy,
    output logic [15:0]        frame_gray
);

  localparam int POINTS = 1 << LOG2_POINTS;
  localparam int ROTATES = (LOG2_POINTS - 1) / 2;
  localparam int OUTPUT_LAG = LOG2_POINTS - 1 + 2 * ROTATES;
  localparam int OUTPUT_LATENCY = POINTS + OUTPUT_LAG + 1;
  localparam int OUTPUT_START = (POINTS - OUTPUT_LATENCY % POINTS) % POINTS;

  // Slot control, at most one advance every two cycles
  logic advance;
  logic advanced;
  logic [LOG2_POINTS-1:0] in_position;
  logic [LOG2_POINTS-1:0] out_position;
  logic [2:0] frame_real;
  logic write_free;
  logic reorder_pending;

  wire frame_start = &in_position;
  wire out_lagging = in_position < LOG2_POINTS'(OUTPUT_LAG);
  wire out_real = out_lagging ? frame_real[2] : frame_real[1];
  wire drain = frame_real[0] || (out_lagging && frame_real[1]) || (out_real && !(&out_position));
  wire take = in_valid && (frame_start || frame_real[0]);
  wire input_ok = frame_real[0] && !frame_start ? in_valid : in_valid || drain;
  wire output_ok = write_free || !(&out_position);

  assign advance = !advanced && input_ok && output_ok;
  assign in_ready = advance && take;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      advanced <= 1'b0;
      in_position <= '1;
      out_position <= LOG2_POINTS'(OUTPUT_START);
      frame_real <= '0;
    end else begin
      advanced <= advance;
      if (advance) begin
        in_position <= in_position + 1'b1;
        out_position <= out_position + 1'b1;
        if (frame_start) frame_real <= {frame_real[1:0], in_valid};
      end
    end
  end

  // Register the busy status, which crosses to the bus clock. A sample
  // waiting in the input FIFO counts, since a frame can wait there behind a
  // flush frame, and so does a bin being written into the reorder buffer,
  // since the last bin of a frame is written in a cycle in which drain is
  // low and pending not yet set.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) busy <= 1'b0;
    else busy <= drain || reorder_pending || (advanced && out_real) || in_valid;
  end

  // Input register, zero in a flush frame
  logic [2*WIDTH-1:0] x0;

  always_ff @(posedge clock) begin
    if (advance) x0 <= take ? in_data : '0;
  end

  // Butterflies, with a twiddle multiplier after every second one but the last
  logic [2*WIDTH-1:0] x[LOG2_POINTS+1];

  assign x[0] = x0;

  for (genvar t = 0; t < LOG2_POINTS; t++) begin : stage
    localparam int LATENCY = 1 + POINTS - (1 << (LOG2_POINTS - t)) + t + 2 * (t / 2);
    localparam int Y_LATENCY = LATENCY + (1 << (LOG2_POINTS - 1 - t)) + 1;

    logic [2*WIDTH-1:0] y;

    fft_stage #(
        .LOG2_POINTS(LOG2_POINTS),
        .WIDTH(WIDTH),
        .STAGE(t),
        .LATENCY(LATENCY)
    ) butterfly (
        .clock(clock),
        .reset_n(reset_n),
        .advance(advance),
        .advanced(advanced),
        .x(x[t]),
        .y(y)
    );

    if (t % 2 == 1 && t < LOG2_POINTS - 1) begin : twiddle
      fft_rotate #(
          .LOG2_POINTS(LOG2_POINTS),
          .WIDTH(WIDTH),
          .STAGE(t),
          .LATENCY(Y_LATENCY),
          .KEEP_PRODUCT(t == 1)
      ) rotator (
          .clock(clock),
          .reset_n(reset_n),
          .advance(advance),
          .y(y),
          .z(x[t+1])
      );
    end else begin : through
      assign x[t+1] = y;
    end
  end

  // Reorder into natural order
  logic frame_done;

  fft_reorder #(
      .LOG2_POINTS(LOG2_POINTS),
      .WIDTH(WIDTH)
  ) reorder (
      .clock(clock),
      .reset_n(reset_n),
      .write_valid(advanced && out_real),
      .write_position(out_position),
      .write_data(x[LOG2_POINTS]),
      .write_free(write_free),
      .read_valid(out_valid),
      .read_ready(out_ready),
      .read_data(out_data),
      .read_last(out_last),
      .pending(reorder_pending)
  );

  // Count frames sent, Gray coded for the register bus
  logic [15:0] frame_count;

  assign frame_done = out_valid && out_ready && out_last;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_count <= '0;
      frame_gray <= '0;
    end else if (frame_done) begin
      frame_count <= frame_count + 1'b1;
      frame_gray <= (frame_count + 1'b1) ^ ((frame_count + 1'b1) >> 1);
    end
  end

endmodule
