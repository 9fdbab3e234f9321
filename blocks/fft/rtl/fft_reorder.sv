// Bit-reversal reorder double buffer

module fft_reorder #(
    parameter int LOG2_POINTS = 10,
    parameter int WIDTH = 16
) (
    input  logic                   clock,
    input  logic                   reset_n,

    // Write side, one transform output in bit-reversed order
    input  logic                   write_valid,
    input  logic [LOG2_POINTS-1:0] write_position,
    input  logic [2*WIDTH-1:0]     write_data,
    output logic                   write_free,

    // Read side, natural order
    output logic                   read_valid,
    input  logic                   read_ready,
    output logic [2*WIDTH-1:0]     read_data,
    output logic                   read_last,
    output logic                   pending
);

  localparam int POINTS = 1 << LOG2_POINTS;
  localparam int ADDRESS_WIDTH = LOG2_POINTS > 8 ? 8 : LOG2_POINTS;
  localparam int BANK_WIDTH = LOG2_POINTS > 8 ? LOG2_POINTS - 8 : 1;
  localparam int BANKS = 1 << (LOG2_POINTS - ADDRESS_WIDTH);
  localparam int WORD_WIDTH = 2 * WIDTH > 32 ? 34 : 32;

  logic [1:0] full;
  logic       write_half;
  logic       read_half;
  logic       primed;
  logic [LOG2_POINTS-1:0] read_index;
  logic [BANK_WIDTH-1:0]  read_bank;

  // Bit-reverse the write position
  logic [LOG2_POINTS-1:0] write_address;

  always_comb begin
    for (int i = 0; i < LOG2_POINTS; i++) write_address[i] = write_position[LOG2_POINTS-1-i];
  end

  // Fetch one word ahead so that the reader moves a word every cycle
  wire pop = primed && read_ready;
  wire last = read_index == LOG2_POINTS'(POINTS - 1);
  wire [LOG2_POINTS-1:0] fetch_index = pop ? read_index + 1'b1 : read_index;

  assign write_free = !full[write_half];
  assign read_valid = primed;
  assign read_last = last;
  assign pending = |full;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      full <= '0;
      write_half <= 1'b0;
      read_half <= 1'b0;
      primed <= 1'b0;
      read_index <= '0;
    end else begin
      if (write_valid && &write_position) begin
        full[write_half] <= 1'b1;
        write_half <= !write_half;
      end
      if (!full[read_half]) begin
        primed <= 1'b0;
      end else if (pop && last) begin
        full[read_half] <= 1'b0;
        read_half <= !read_half;
        primed <= 1'b0;
        read_index <= '0;
      end else begin
        primed <= 1'b1;
        if (pop) read_index <= fetch_index;
      end
    end
  end

  always_ff @(posedge clock) begin
    read_bank <= BANK_WIDTH'(fetch_index >> ADDRESS_WIDTH);
  end

  // Two halves of BANKS macros each, 34 bits wide above 32 bits of data
  logic [WORD_WIDTH-1:0] read_words[2][BANKS];

  for (genvar h = 0; h < 2; h++) begin : half
    wire writing = write_valid && write_half == h;
    wire [ADDRESS_WIDTH-1:0] address = writing ? write_address[ADDRESS_WIDTH-1:0]
                                             : fetch_index[ADDRESS_WIDTH-1:0];

    for (genvar b = 0; b < BANKS; b++) begin : bank
      wire selected = BANKS == 1 || BANK_WIDTH'(write_address >> ADDRESS_WIDTH) == BANK_WIDTH'(b);

      if (WORD_WIDTH == 34) begin : wide
        fakeram7_256x34 sram (
            .clk(clock),
            .ce_in(1'b1),
            .we_in(writing && selected),
            .addr_in(8'(address)),
            .wd_in(34'(write_data)),
            .rd_out(read_words[h][b])
        );
      end else begin : narrow
        fakeram7_256x32 sram (
            .clk(clock),
            .ce_in(1'b1),
            .we_in(writing && selected),
            .addr_in(8'(address)),
            .wd_in(32'(write_data)),
            .rd_out(read_words[h][b])
        );
      end
    end
  end

  assign read_data = read_words[read_half][BANKS == 1 ? 0 : read_bank][2*WIDTH-1:0];

endmodule
