// Layered min-sum decoder

module ldpc_decoder #(
    parameter int Z = 23,
    parameter int LLR_WIDTH = 5,
    parameter int APP_WIDTH = 7,
    parameter int MESSAGE_WIDTH = 4,
    parameter int BANK_BIT = 0
) (
    input  logic                   clock,
    input  logic                   reset_n,

    input  logic                   settings_valid,
    input  logic [3:0]             max_iterations,
    input  logic [1:0]             offset,

    input  logic                   frame_ready,
    output logic                   copy_read,
    output logic [3:0]             copy_column,
    input  logic [Z*LLR_WIDTH-1:0] copy_data,

    output logic                   out_valid,
    output logic [Z+5:0]           out_data,
    input  logic [4:0]             out_free,

    output logic                   busy,
    output logic                   waiting,
    output logic [15:0]            frame_gray,
    output logic [15:0]            iteration_gray,
    output logic [15:0]            failure_gray
);

  localparam int LAYERS = 4;
  localparam int COLUMNS = 16;
  localparam int ROW_WEIGHT = 14;
  localparam int INDEX_WIDTH = $clog2(ROW_WEIGHT);
  localparam int A = APP_WIDTH;
  localparam int RECORD_WIDTH = 2 * MESSAGE_WIDTH + INDEX_WIDTH;
  localparam int AMOUNT_WIDTH = $clog2(Z);
  localparam int APP_PER_PART = 21 / A;
  localparam int APP_PARTS = (Z + APP_PER_PART - 1) / APP_PER_PART;
  localparam int APP_PART_BITS = APP_PER_PART * A;
  localparam int SIGN_PARTS = (Z + 20) / 21;
  localparam int FOLDS = 8;
  localparam int FOLD_WIDTH = (RECORD_WIDTH * Z + FOLDS - 1) / FOLDS;
  localparam int MAGNITUDE_PARTS = (FOLD_WIDTH + 20) / 21;
  localparam logic [3:0] BELOW_BANK_BIT = 4'((1 << BANK_BIT) - 1);

  // Refuse a bank map that makes reads wait inside a layer. The Q delay line
  // assumes that a layer's reads issue in consecutive cycles, and with
  // BANK_BIT 1 or 2 the bank rule holds reads in the middle of layers.
  if (BANK_BIT != 0 && BANK_BIT != 3) begin : bank_bit_check
    $error("BANK_BIT is %0d, it must be 0 or 3", BANK_BIT);
  end

  // Base matrix
  function automatic logic present(input logic [1:0] layer, input logic [4:0] column);
    return 3'(layer + column) != 3'd7;
  endfunction

  function automatic logic [3:0] next_column(input logic [1:0] layer, input logic [3:0] column);
    return present(layer, 5'(column) + 5'd1) ? column + 4'd1 : column + 4'd2;
  endfunction

  function automatic logic [3:0] first_column(input logic [1:0] layer);
    return present(layer, 5'd0) ? 4'd0 : 4'd1;
  endfunction

  // APP bank and address of a column
  function automatic logic column_bank(input logic [3:0] column);
    return column[BANK_BIT];
  endfunction

  function automatic logic [2:0] column_address(input logic [3:0] column);
    return 3'(((column >> 1) & ~BELOW_BANK_BIT) | (column & BELOW_BANK_BIT));
  endfunction

  // Shift of block (j, c) and its inverse, indexed by {j, c}
  function automatic logic [64*AMOUNT_WIDTH-1:0] shift_table(input bit inverse);
    logic [64*AMOUNT_WIDTH-1:0] table_bits;
    for (int i = 0; i < 64; i++) begin
      int shift = ((i >> 4) * (i % 16)) % Z;
      table_bits[i*AMOUNT_WIDTH+:AMOUNT_WIDTH] = AMOUNT_WIDTH'(inverse ? (Z - shift) % Z : shift);
    end
    return table_bits;
  endfunction

  localparam logic [64*AMOUNT_WIDTH-1:0] READ_SHIFTS = shift_table(1'b0);
  localparam logic [64*AMOUNT_WIDTH-1:0] WRITE_SHIFTS = shift_table(1'b1);

  typedef enum logic [1:0] {IDLE, COPY, DECODE, READOUT} state_t;

  state_t     state;
  logic [4:0] copy_count;
  logic [3:0] frame_limit;
  logic [1:0] frame_offset;
  logic [3:0] iteration;

  // Read sequencer
  logic       read_active;
  logic [1:0] read_layer;
  logic [3:0] read_position;
  logic [3:0] read_column;
  logic [15:0] pending;

  // Read pipeline
  logic       r1_valid, r2_valid, r3_valid;
  logic [1:0] r1_layer, r2_layer, r3_layer;
  logic [3:0] r1_position, r2_position, r3_position;
  logic [3:0] r1_column;
  logic       r1_first, r2_first, r3_first;
  logic       r1_last, r2_last, r3_last;
  logic       r1_first_iteration;

  // Write pipeline
  logic       write_run;
  logic [1:0] write_layer;
  logic [3:0] write_position;
  logic [3:0] write_column;
  logic       w1_valid, w2_valid;
  logic [1:0] w1_layer, w2_layer;
  logic [3:0] w1_position;
  logic [3:0] w1_column, w2_column;
  logic       w1_last, w2_last;

  // Stop rule
  logic satisfied;
  logic flipped;
  logic [3:0] frame_iterations;
  logic frame_pass;

  // Readout
  logic [4:0] readout_count;
  logic       readout_valid;
  logic [3:0] readout_column;

  // Lane vectors
  logic [Z*A-1:0]            app_read_lanes;
  logic [Z*A-1:0]            app_new_lanes;
  logic [Z-1:0]              sign_new_lanes;
  logic [Z-1:0]              sign_read_lanes;
  logic [Z-1:0]              parity_lanes;
  logic [Z-1:0]              flip_lanes;
  logic [Z*RECORD_WIDTH-1:0] write_records;
  logic [FOLDS*FOLD_WIDTH-1:0] old_records[2];

  // Issue a read when its column is written back and its bank is free
  wire write_bank_busy = w2_valid && column_bank(w2_column) == column_bank(read_column);
  wire read_issue = state == DECODE && read_active && !pending[read_column] && !write_bank_busy;
  wire iteration_end = w2_valid && w2_last && w2_layer == 2'(LAYERS - 1);
  wire flip_any = |flip_lanes;
  wire iteration_passed = satisfied && !flipped && !flip_any;
  wire decode_stop = iteration_passed || iteration == frame_limit;
  wire readout_issue = state == READOUT && !readout_count[4] && out_free > 5'(readout_valid);
  wire frame_done = readout_valid && readout_column == 4'(COLUMNS - 1);
  wire copy_first = state == COPY && copy_count == 5'd0;
  logic copy_write;

  assign copy_read = state == COPY && !copy_count[4];
  assign copy_column = copy_count[3:0];

  // Frame control
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      state <= IDLE;
      copy_count <= '0;
      frame_limit <= 4'd1;
      frame_offset <= '0;
      iteration <= 4'd1;
      satisfied <= 1'b1;
      flipped <= 1'b0;
      frame_iterations <= '0;
      frame_pass <= 1'b0;
      readout_count <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (frame_ready && settings_valid) begin
            state <= COPY;
            copy_count <= '0;
            frame_limit <= max_iterations == 4'd0 ? 4'd1 : max_iterations;
            frame_offset <= offset;
          end
        end
        COPY: begin
          copy_count <= copy_count + 1'b1;
          if (copy_count == 5'(COLUMNS)) begin
            state <= DECODE;
            iteration <= 4'd1;
            satisfied <= 1'b1;
            flipped <= 1'b0;
          end
        end
        DECODE: begin
          if (r3_valid && r3_last && |parity_lanes) satisfied <= 1'b0;
          if (w2_valid && flip_any) flipped <= 1'b1;
          if (iteration_end) begin
            satisfied <= 1'b1;
            flipped <= 1'b0;
            if (decode_stop) begin
              state <= READOUT;
              readout_count <= '0;
              frame_iterations <= iteration;
              frame_pass <= iteration_passed;
            end else begin
              iteration <= iteration + 1'b1;
            end
          end
        end
        READOUT: begin
          if (readout_issue) readout_count <= readout_count + 1'b1;
          if (frame_done) state <= IDLE;
        end
      endcase
    end
  end

  // Read sequencer, layer by layer and column by column
  wire read_start = state == COPY && copy_count == 5'(COLUMNS) || iteration_end && !decode_stop;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      read_active <= 1'b0;
      read_layer <= '0;
      read_position <= '0;
      read_column <= '0;
    end else if (read_start) begin
      read_active <= 1'b1;
      read_layer <= '0;
      read_position <= '0;
      read_column <= first_column(2'd0);
    end else if (read_issue) begin
      if (read_position == 4'(ROW_WEIGHT - 1)) begin
        read_active <= read_layer != 2'(LAYERS - 1);
        read_layer <= read_layer + 1'b1;
        read_position <= '0;
        read_column <= first_column(read_layer + 1'b1);
      end else begin
        read_position <= read_position + 1'b1;
        read_column <= next_column(read_layer, read_column);
      end
    end
  end

  // Pending columns, set by a read and cleared by its write-back
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) pending <= '0;
    else pending <= (pending & ~(w2_valid ? 16'(1) << w2_column : 16'd0))
                  | (read_issue ? 16'(1) << read_column : 16'd0);
  end

  // Read pipeline control
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      r1_valid <= 1'b0;
      r2_valid <= 1'b0;
      r3_valid <= 1'b0;
    end else begin
      r1_valid <= read_issue;
      r2_valid <= r1_valid;
      r3_valid <= r2_valid;
    end
  end

  always_ff @(posedge clock) begin
    r1_layer <= read_layer;
    r1_position <= read_position;
    r1_column <= read_column;
    r1_first <= read_position == 4'd0;
    r1_last <= read_position == 4'(ROW_WEIGHT - 1);
    r1_first_iteration <= iteration == 4'd1;
    r2_layer <= r1_layer;
    r2_position <= r1_position;
    r2_first <= r1_first;
    r2_last <= r1_last;
    r3_layer <= r2_layer;
    r3_position <= r2_position;
    r3_first <= r2_first;
    r3_last <= r2_last;
  end

  // Write sequencer, from three cycles after the layer's last read
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      write_run <= 1'b0;
      w1_valid <= 1'b0;
      w2_valid <= 1'b0;
    end else begin
      if (r2_valid && r2_last) write_run <= 1'b1;
      else if (write_position == 4'(ROW_WEIGHT - 1)) write_run <= 1'b0;
      w1_valid <= write_run;
      w2_valid <= w1_valid;
    end
  end

  always_ff @(posedge clock) begin
    if (r2_valid && r2_last) begin
      write_layer <= r2_layer;
      write_position <= '0;
      write_column <= first_column(r2_layer);
    end else if (write_run) begin
      write_position <= write_position + 1'b1;
      write_column <= next_column(write_layer, write_column);
    end
    w1_layer <= write_layer;
    w1_position <= write_position;
    w1_column <= write_column;
    w1_last <= write_position == 4'(ROW_WEIGHT - 1);
    w2_layer <= w1_layer;
    w2_column <= w1_column;
    w2_last <= w1_last;
  end

  // Write the new record to the magnitude memory, then read the record two layers ahead
  logic       magnitude_run;
  logic [3:0] magnitude_count;
  logic [1:0] magnitude_layer;
  logic       magnitude_loaded;
  logic [2:0] magnitude_fold;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      magnitude_run <= 1'b0;
      magnitude_count <= '0;
      magnitude_loaded <= 1'b0;
    end else begin
      if (r3_valid && r3_last) begin
        magnitude_run <= 1'b1;
        magnitude_count <= '0;
      end else if (magnitude_run) begin
        magnitude_run <= magnitude_count != 4'd15;
        magnitude_count <= magnitude_count + 1'b1;
      end
      magnitude_loaded <= magnitude_run && magnitude_count[3];
    end
  end

  always_ff @(posedge clock) begin
    if (r3_valid && r3_last) magnitude_layer <= r3_layer;
    magnitude_fold <= magnitude_count[2:0];
  end

  wire [1:0] magnitude_address_layer = magnitude_count[3] ? magnitude_layer + 2'd2 : magnitude_layer;
  wire [5:0] magnitude_address = {1'b0, magnitude_address_layer, magnitude_count[2:0]};
  wire [FOLDS*FOLD_WIDTH-1:0] record_word = (FOLDS * FOLD_WIDTH)'(write_records);
  wire [FOLD_WIDTH-1:0] magnitude_write = record_word[magnitude_count[2:0]*FOLD_WIDTH+:FOLD_WIDTH];
  logic [MAGNITUDE_PARTS*21-1:0] magnitude_read;

  for (genvar i = 0; i < MAGNITUDE_PARTS; i++) begin : magnitude_part
    fakeram7_64x21 sram (
        .clk(clock),
        .ce_in(magnitude_run),
        .we_in(magnitude_run && !magnitude_count[3]),
        .addr_in(magnitude_address),
        .wd_in(21'((MAGNITUDE_PARTS * 21)'(magnitude_write) >> (21 * i))),
        .rd_out(magnitude_read[i*21+:21])
    );
  end

  // Load the record of layer j + 2 into the register of layer j, which has
  // the same parity and whose reads have all issued
  always_ff @(posedge clock) begin
    if (magnitude_loaded)
      old_records[magnitude_layer[0]][magnitude_fold*FOLD_WIDTH+:FOLD_WIDTH] <= magnitude_read[FOLD_WIDTH-1:0];
  end

  // Sign memory, one bank per layer parity
  logic [SIGN_PARTS*21-1:0] sign_words[2];

  for (genvar b = 0; b < 2; b++) begin : sign_bank
    wire sign_write = w2_valid && w2_layer[0] == 1'(b);
    wire sign_read = read_issue && read_layer[0] == 1'(b);
    wire [5:0] sign_address = sign_write ? {1'b0, w2_layer[1], w2_column} : {1'b0, read_layer[1], read_column};

    for (genvar i = 0; i < SIGN_PARTS; i++) begin : part
      fakeram7_64x21 sram (
          .clk(clock),
          .ce_in(sign_write || sign_read),
          .we_in(sign_write),
          .addr_in(sign_address),
          .wd_in(21'((SIGN_PARTS * 21)'(sign_new_lanes) >> (21 * i))),
          .rd_out(sign_words[b][i*21+:21])
      );
    end
  end

  assign sign_read_lanes = sign_words[r1_layer[0]][Z-1:0];

  // Channel LLRs into APP values, -16 taken as -15
  logic [Z*A-1:0] copy_lanes;

  for (genvar v = 0; v < Z; v++) begin : convert
    wire [LLR_WIDTH-1:0] llr = copy_data[v*LLR_WIDTH+:LLR_WIDTH];
    wire [LLR_WIDTH-1:0] llr_clamped = llr == {1'b1, (LLR_WIDTH - 1)'(0)} ? llr + 1'b1 : llr;
    assign copy_lanes[v*A+:A] = A'(signed'(llr_clamped));
  end

  logic [3:0] copy_write_column;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) copy_write <= 1'b0;
    else copy_write <= copy_read;
  end

  always_ff @(posedge clock) copy_write_column <= copy_column;

  // APP memory, column c in bank c[BANK_BIT]
  logic [Z*A-1:0] app_write_lanes;
  logic [APP_PARTS*APP_PART_BITS-1:0] app_words[2];

  ldpc_rotate #(.Z(Z), .WIDTH(A)) write_rotate (
      .in_lanes(app_new_lanes),
      .amount(WRITE_SHIFTS[{w2_layer, w2_column}*AMOUNT_WIDTH+:AMOUNT_WIDTH]),
      .out_lanes(app_write_lanes)
  );

  wire [Z*A-1:0] app_write_word = copy_write ? copy_lanes : app_write_lanes;

  for (genvar b = 0; b < 2; b++) begin : app_bank
    wire copy_access = copy_write && column_bank(copy_write_column) == 1'(b);
    wire write_access = w2_valid && column_bank(w2_column) == 1'(b);
    wire read_access = read_issue && column_bank(read_column) == 1'(b);
    wire readout_access = readout_issue && column_bank(readout_count[3:0]) == 1'(b);
    wire [2:0] address = copy_access ? column_address(copy_write_column)
                       : write_access ? column_address(w2_column)
                       : read_access ? column_address(read_column)
                       : column_address(readout_count[3:0]);
    wire [APP_PARTS*APP_PART_BITS-1:0] write_word = (APP_PARTS * APP_PART_BITS)'(app_write_word);

    for (genvar i = 0; i < APP_PARTS; i++) begin : part
      logic [20:0] read_part;

      fakeram7_64x21 sram (
          .clk(clock),
          .ce_in(copy_access || write_access || read_access || readout_access),
          .we_in(copy_access || write_access),
          .addr_in({3'd0, address}),
          .wd_in(21'(write_word[i*APP_PART_BITS+:APP_PART_BITS])),
          .rd_out(read_part)
      );

      assign app_words[b][i*APP_PART_BITS+:APP_PART_BITS] = read_part[APP_PART_BITS-1:0];
    end
  end

  ldpc_rotate #(.Z(Z), .WIDTH(A)) read_rotate (
      .in_lanes(app_words[column_bank(r1_column)][Z*A-1:0]),
      .amount(READ_SHIFTS[{r1_layer, r1_column}*AMOUNT_WIDTH+:AMOUNT_WIDTH]),
      .out_lanes(app_read_lanes)
  );

  // Check-node units
  for (genvar r = 0; r < Z; r++) begin : lane
    ldpc_check_node #(
        .APP_WIDTH(A),
        .MESSAGE_WIDTH(MESSAGE_WIDTH),
        .ROW_WEIGHT(ROW_WEIGHT),
        .KEEP_SUM(r == 0)
    ) node (
        .clock(clock),
        .offset(frame_offset),
        .app_value(app_read_lanes[r*A+:A]),
        .sign_old(sign_read_lanes[r]),
        .old_record(old_records[r1_layer[0]][r*RECORD_WIDTH+:RECORD_WIDTH]),
        .r1_position(r1_position),
        .r1_first_iteration(r1_first_iteration),
        .r2_valid(r2_valid),
        .r2_first_position(r2_first),
        .parity(parity_lanes[r]),
        .r3_valid(r3_valid),
        .r3_first_position(r3_first),
        .r3_last_position(r3_last),
        .r3_position(r3_position),
        .write_record(write_records[r*RECORD_WIDTH+:RECORD_WIDTH]),
        .w1_position(w1_position),
        .app_new(app_new_lanes[r*A+:A]),
        .sign_new(sign_new_lanes[r]),
        .flip(flip_lanes[r])
    );
  end

  // Readout of the hard decisions, only while the output FIFO has room
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) readout_valid <= 1'b0;
    else readout_valid <= readout_issue;
  end

  always_ff @(posedge clock) readout_column <= readout_count[3:0];

  logic [Z-1:0] decisions;

  for (genvar v = 0; v < Z; v++) begin : decide
    assign decisions[v] = app_words[column_bank(readout_column)][v*A+A-1];
  end

  assign out_valid = readout_valid;
  assign out_data = {frame_done, frame_pass, frame_iterations, decisions};

  // Counters in Gray code for the bus domain
  logic [15:0] frame_count;
  logic [15:0] iteration_count;
  logic [15:0] failure_count;

  wire [15:0] frame_next = frame_count + 1'b1;
  wire [15:0] iteration_next = iteration_count + 1'b1;
  wire [15:0] failure_next = failure_count + 1'b1;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_count <= '0;
      frame_gray <= '0;
      iteration_count <= '0;
      iteration_gray <= '0;
      failure_count <= '0;
      failure_gray <= '0;
      busy <= 1'b0;
      waiting <= 1'b0;
    end else begin
      if (frame_done) begin
        frame_count <= frame_next;
        frame_gray <= frame_next ^ (frame_next >> 1);
      end
      if (frame_done && !frame_pass) begin
        failure_count <= failure_next;
        failure_gray <= failure_next ^ (failure_next >> 1);
      end
      if (iteration_end) begin
        iteration_count <= iteration_next;
        iteration_gray <= iteration_next ^ (iteration_next >> 1);
      end
      busy <= state != IDLE;
      waiting <= frame_ready && !copy_read;
    end
  end

endmodule
