// Radix-2 butterfly with delay feedback

module fft_stage #(
    parameter int LOG2_POINTS = 10,
    parameter int WIDTH = 16,
    parameter int STAGE = 0,
    parameter int LATENCY = 1
) (
    input  logic               clock,
    input  logic               reset_n,
    input  logic               advance,
    input  logic               advanced,
    input  logic [2*WIDTH-1:0] x,
    output logic [2*WIDTH-1:0] y
);

  localparam int DELAY_LOG2 = LOG2_POINTS - 1 - STAGE;
  localparam int DELAY = 1 << DELAY_LOG2;
  localparam bit SECOND = STAGE % 2 == 1;
  localparam int SHIFT = STAGE == 0 ? 2 : 1;
  localparam int COUNT_WIDTH = DELAY_LOG2 + (SECOND ? 2 : 1);
  localparam int SPAN = 1 << COUNT_WIDTH;
  localparam int START = (SPAN - LATENCY % SPAN) % SPAN;
  localparam int SUM_WIDTH = WIDTH + 2;

  // Position of x within the block
  logic [COUNT_WIDTH-1:0] position;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) position <= COUNT_WIDTH'(START);
    else if (advance) position <= position + 1'b1;
  end

  wire pair = position[DELAY_LOG2];
  wire rotate = SECOND && position[COUNT_WIDTH-1];

  // Operands, x turned by -j where the second butterfly needs it
  logic [2*WIDTH-1:0] delay_out;
  logic signed [WIDTH-1:0] x_re, x_im, delay_re, delay_im;
  logic signed [SUM_WIDTH-1:0] x_re_wide, x_im_wide, a_re, a_im, b_re, b_im;

  assign x_re = x[WIDTH-1:0];
  assign x_im = x[2*WIDTH-1:WIDTH];
  assign delay_re = delay_out[WIDTH-1:0];
  assign delay_im = delay_out[2*WIDTH-1:WIDTH];
  assign a_re = {{2{delay_re[WIDTH-1]}}, delay_re};
  assign a_im = {{2{delay_im[WIDTH-1]}}, delay_im};
  assign x_re_wide = {{2{x_re[WIDTH-1]}}, x_re};
  assign x_im_wide = {{2{x_im[WIDTH-1]}}, x_im};
  assign b_re = rotate ? x_im_wide : x_re_wide;
  assign b_im = rotate ? -x_re_wide : x_im_wide;

  // Sum and difference, rounded half up and scaled down by SHIFT bits
  localparam logic signed [SUM_WIDTH-1:0] HALF = SUM_WIDTH'(1) <<< (SHIFT - 1);

  logic signed [SUM_WIDTH-1:0] sum_re, sum_im, difference_re, difference_im;

  assign sum_re = (a_re + b_re + HALF) >>> SHIFT;
  assign sum_im = (a_im + b_im + HALF) >>> SHIFT;
  assign difference_re = (a_re - b_re + HALF) >>> SHIFT;
  assign difference_im = (a_im - b_im + HALF) >>> SHIFT;

  wire [2*WIDTH-1:0] sum = {sum_im[WIDTH-1:0], sum_re[WIDTH-1:0]};
  wire [2*WIDTH-1:0] difference = {difference_im[WIDTH-1:0], difference_re[WIDTH-1:0]};
  wire [2*WIDTH-1:0] delay_in = pair ? difference : x;

  logic unused_high;
  assign unused_high = ^{sum_re[SUM_WIDTH-1:WIDTH], sum_im[SUM_WIDTH-1:WIDTH],
                         difference_re[SUM_WIDTH-1:WIDTH], difference_im[SUM_WIDTH-1:WIDTH]};

  always_ff @(posedge clock) begin
    if (advance) y <= pair ? sum : delay_out;
  end

  // Delay line, in SRAM from 128 samples up
  generate
    if (DELAY >= 128) begin : memory
      fft_delay_ram #(
          .DELAY_LOG2(DELAY_LOG2),
          .DATA_WIDTH(2 * WIDTH)
      ) line (
          .clock(clock),
          .reset_n(reset_n),
          .advance(advance),
          .advanced(advanced),
          .write_data(delay_in),
          .read_data(delay_out)
      );
    end else begin : registers
      logic [2*WIDTH-1:0] line[DELAY];

      always_ff @(posedge clock) begin
        if (advance) begin
          line[0] <= delay_in;
          for (int i = 1; i < DELAY; i++) line[i] <= line[i-1];
        end
      end

      assign delay_out = line[DELAY-1];

      logic unused_advanced;
      assign unused_advanced = advanced;
    end
  endgenerate

endmodule
