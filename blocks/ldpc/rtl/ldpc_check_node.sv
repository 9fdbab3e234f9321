// Check-node unit of one lane

module ldpc_check_node #(
    parameter int APP_WIDTH = 7,
    parameter int MESSAGE_WIDTH = 4,
    parameter int ROW_WEIGHT = 14,
    parameter bit KEEP_SUM = 1'b0,
    localparam int INDEX_WIDTH = $clog2(ROW_WEIGHT),
    localparam int RECORD_WIDTH = 2 * MESSAGE_WIDTH + INDEX_WIDTH
) (
    input  logic                       clock,
    input  logic [1:0]                 offset,

    input  logic [APP_WIDTH-1:0]       app_value,
    input  logic                       sign_old,
    input  logic [RECORD_WIDTH-1:0]    old_record,
    input  logic [INDEX_WIDTH-1:0]     r1_position,
    input  logic                       r1_first_iteration,

    input  logic                       r2_valid,
    input  logic                       r2_first_position,
    output logic                       parity,

    input  logic                       r3_valid,
    input  logic                       r3_first_position,
    input  logic                       r3_last_position,
    input  logic [INDEX_WIDTH-1:0]     r3_position,
    output logic [RECORD_WIDTH-1:0]    write_record,

    input  logic [INDEX_WIDTH-1:0]     w1_position,
    output logic [APP_WIDTH-1:0]       app_new,
    output logic                       sign_new,
    output logic                       flip
);

  localparam int A = APP_WIDTH;
  localparam int M = MESSAGE_WIDTH;
  localparam logic signed [A:0] APP_MAX = (A + 1)'((1 << (A - 1)) - 1);
  localparam logic [M-1:0] MESSAGE_MAX = '1;

  function automatic logic [A-1:0] saturate(input logic signed [A:0] value);
    if (value > APP_MAX) return APP_MAX[A-1:0];
    else if (value < -APP_MAX) return A'(-APP_MAX);
    else return value[A-1:0];
  endfunction

  function automatic logic [M-1:0] reduce(input logic [M-1:0] magnitude, input logic [1:0] amount);
    return magnitude > M'(amount) ? magnitude - M'(amount) : '0;
  endfunction

  // R1: old message from the sign word and the old record, whose
  // magnitudes already have the offset taken off
  logic [A-1:0] app_read;
  logic         old_sign;
  logic [M-1:0] old_magnitude;

  wire [M-1:0]           old_min1 = old_record[M-1:0];
  wire [M-1:0]           old_min2 = old_record[2*M-1:M];
  wire [INDEX_WIDTH-1:0] old_index = old_record[RECORD_WIDTH-1:2*M];

  always_ff @(posedge clock) begin
    app_read <= app_value;
    old_sign <= sign_old;
    old_magnitude <= r1_first_iteration ? '0 : r1_position == old_index ? old_min2 : old_min1;
  end

  // R2: Q, its magnitude and the hard-decision parity
  wire signed [A:0] app_extended = (A + 1)'(signed'(app_read));
  wire signed [A:0] old_extended = (A + 1)'(signed'({1'b0, old_magnitude}));
  wire signed [A:0] difference = old_sign ? app_extended + old_extended : app_extended - old_extended;
  wire [A-1:0]      q_value = saturate(difference);
  wire              read_decision = app_read[A-1];
  wire [A-1:0]      q_absolute = q_value[A-1] ? -q_value : q_value;
  wire [M-1:0]      q_magnitude = q_absolute > A'(MESSAGE_MAX) ? MESSAGE_MAX : q_absolute[M-1:0];

  logic [M-1:0] search_magnitude;
  logic         search_sign;

  always_ff @(posedge clock) begin
    search_magnitude <= q_magnitude;
    search_sign <= q_value[A-1];
    if (r2_valid) parity <= (r2_first_position ? 1'b0 : parity) ^ read_decision;
  end

  // Hold Q and the hard decision read until the write-back. A layer's reads
  // issue in consecutive cycles, so every position is written back exactly
  // ROW_WEIGHT + 1 cycles after its Q is formed, and a delay line without
  // enables or muxes replaces an addressed store.
  logic [A:0] q_delay[ROW_WEIGHT+1];

  always_ff @(posedge clock) begin
    q_delay[0] <= {read_decision, q_value};
    for (int i = 1; i <= ROW_WEIGHT; i++) q_delay[i] <= q_delay[i-1];
  end

  // R3: running two-minimum search
  logic [M-1:0]           min1;
  logic [M-1:0]           min2;
  logic [INDEX_WIDTH-1:0] index;
  logic                   sign_product;

  wire [M-1:0]           base_min1 = r3_first_position ? MESSAGE_MAX : min1;
  wire [M-1:0]           base_min2 = r3_first_position ? MESSAGE_MAX : min2;
  wire [INDEX_WIDTH-1:0] base_index = r3_first_position ? '0 : index;
  wire                   base_product = r3_first_position ? 1'b0 : sign_product;
  wire                   below_min1 = search_magnitude < base_min1;
  wire                   below_min2 = search_magnitude < base_min2;

  wire [M-1:0]           next_min1 = below_min1 ? search_magnitude : base_min1;
  wire [M-1:0]           next_min2 = below_min1 ? base_min1 : below_min2 ? search_magnitude : base_min2;
  wire [INDEX_WIDTH-1:0] next_index = below_min1 ? r3_position : base_index;
  wire                   next_product = base_product ^ search_sign;

  logic write_product;

  always_ff @(posedge clock) begin
    if (r3_valid) begin
      min1 <= next_min1;
      min2 <= next_min2;
      index <= next_index;
      sign_product <= next_product;
      if (r3_last_position) begin
        write_record <= {next_index, reduce(next_min2, offset), reduce(next_min1, offset)};
        write_product <= next_product;
      end
    end
  end

  wire [A:0] q_head = q_delay[ROW_WEIGHT];

  // W1: new message and new APP value
  wire [M-1:0]           write_min1 = write_record[M-1:0];
  wire [M-1:0]           write_min2 = write_record[2*M-1:M];
  wire [INDEX_WIDTH-1:0] write_index = write_record[RECORD_WIDTH-1:2*M];
  wire [M-1:0]           new_magnitude = w1_position == write_index ? write_min2 : write_min1;
  wire                   new_sign = write_product ^ q_head[A-1];
  wire signed [A:0]      q_extended = (A + 1)'(signed'(q_head[A-1:0]));
  wire signed [A:0]      new_extended = (A + 1)'(signed'({1'b0, new_magnitude}));
  wire signed [A:0]      sum = new_sign ? q_extended - new_extended : q_extended + new_extended;
  logic [A:0]            sum_kept;

  // Keep the sign of the sum as a named net for the constraints
  if (KEEP_SUM) begin : keep
    (* keep *) logic sum_sign;
    logic sum_sign_buffered;

    assign sum_sign = sum[A];

    (* keep *) BUFx2_ASAP7_75t_R sum_buffer (
        .A(sum_sign),
        .Y(sum_sign_buffered)
    );

    assign sum_kept = {sum_sign_buffered, sum[A-1:0]};
  end else begin : direct
    assign sum_kept = sum;
  end

  wire [A-1:0] app_written = saturate(signed'(sum_kept));

  always_ff @(posedge clock) begin
    app_new <= app_written;
    sign_new <= new_sign;
    flip <= app_written[A-1] != q_head[A];
  end

endmodule
