// Twiddle multiplier

module fft_rotate #(
    parameter int LOG2_POINTS = 10,
    parameter int WIDTH = 16,
    parameter int STAGE = 1,
    parameter int LATENCY = 1,
    parameter bit KEEP_PRODUCT = 0
) (
    input  logic               clock,
    input  logic               reset_n,
    input  logic               advance,
    input  logic [2*WIDTH-1:0] y,
    output logic [2*WIDTH-1:0] z
);

  localparam int SPAN_LOG2 = LOG2_POINTS + 1 - STAGE;
  localparam int SPAN = 1 << SPAN_LOG2;
  localparam int START = (SPAN - (LATENCY - 1) % SPAN) % SPAN;
  localparam int PRODUCT_WIDTH = 2 * WIDTH + 1;
  localparam int TOTAL_WIDTH = 2 * WIDTH + 2;

  // Position that y takes at the next advance
  logic [SPAN_LOG2-1:0] position;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) position <= SPAN_LOG2'(START);
    else if (advance) position <= position + 1'b1;
  end

  // Exponent n3 * (k1 + 2 * k2) of the twiddle
  wire [SPAN_LOG2-3:0] index = position[SPAN_LOG2-3:0];
  wire                 k1 = position[SPAN_LOG2-1];
  wire                 k2 = position[SPAN_LOG2-2];
  wire [SPAN_LOG2-1:0] exponent = (k1 ? SPAN_LOG2'(index) : '0) + (k2 ? SPAN_LOG2'(index) << 1 : '0);

  logic signed [WIDTH:0] cosine, sine, cosine_q, sine_q;

  fft_twiddle #(
      .SPAN_LOG2(SPAN_LOG2),
      .WIDTH(WIDTH)
  ) table_rom (
      .exponent(exponent),
      .cosine(cosine),
      .sine(sine)
  );

  always_ff @(posedge clock) begin
    if (advance) begin
      cosine_q <= cosine;
      sine_q <= sine;
    end
  end

  // Products, registered
  logic signed [WIDTH-1:0] y_re, y_im;
  logic signed [PRODUCT_WIDTH-1:0] product_re_cos, product_im_sin, product_im_cos, product_re_sin;
  logic signed [PRODUCT_WIDTH-1:0] product_re_cos_q, product_im_sin_q, product_im_cos_q, product_re_sin_q;

  assign y_re = y[WIDTH-1:0];
  assign y_im = y[2*WIDTH-1:WIDTH];
  assign product_re_cos = y_re * cosine_q;
  assign product_im_sin = y_im * sine_q;
  assign product_im_cos = y_im * cosine_q;
  assign product_re_sin = y_re * sine_q;

  // Route the sign of one product through a named buffer so that it survives synthesis
  logic [PRODUCT_WIDTH-1:0] product_re_cos_kept;

  generate
    if (KEEP_PRODUCT) begin : keep
      (* keep *) logic product_sign;
      logic product_sign_buffered;

      assign product_sign = product_re_cos[PRODUCT_WIDTH-1];

      (* keep *) BUFx2_ASAP7_75t_R product_buffer (
          .A(product_sign),
          .Y(product_sign_buffered)
      );

      assign product_re_cos_kept = {product_sign_buffered, product_re_cos[PRODUCT_WIDTH-2:0]};
    end else begin : direct
      assign product_re_cos_kept = product_re_cos;
    end
  endgenerate

  always_ff @(posedge clock) begin
    if (advance) begin
      product_re_cos_q <= product_re_cos_kept;
      product_im_sin_q <= product_im_sin;
      product_im_cos_q <= product_im_cos;
      product_re_sin_q <= product_re_sin;
    end
  end

  // Sums, rounded half up to WIDTH bits
  localparam logic signed [TOTAL_WIDTH-1:0] HALF = TOTAL_WIDTH'(1) <<< (WIDTH - 2);

  logic signed [TOTAL_WIDTH-1:0] total_re, total_im;

  assign total_re = (product_re_cos_q + product_im_sin_q + HALF) >>> (WIDTH - 1);
  assign total_im = (product_im_cos_q - product_re_sin_q + HALF) >>> (WIDTH - 1);

  always_ff @(posedge clock) begin
    if (advance) z <= {total_im[WIDTH-1:0], total_re[WIDTH-1:0]};
  end

  logic unused_high;
  assign unused_high = ^{total_re[TOTAL_WIDTH-1:WIDTH], total_im[TOTAL_WIDTH-1:WIDTH]};

endmodule
