// Delay line in single-port SRAM

module fft_delay_ram #(
    parameter int DELAY_LOG2 = 8,
    parameter int DATA_WIDTH = 32
) (
    input  logic                  clock,
    input  logic                  reset_n,
    input  logic                  advance,
    input  logic                  advanced,
    input  logic [DATA_WIDTH-1:0] write_data,
    output logic [DATA_WIDTH-1:0] read_data
);

  localparam int ADDRESS_WIDTH = DELAY_LOG2 > 8 ? 8 : DELAY_LOG2;
  localparam int BANK_WIDTH = DELAY_LOG2 > 8 ? DELAY_LOG2 - 8 : 1;
  localparam int BANKS = 1 << (DELAY_LOG2 - ADDRESS_WIDTH);
  localparam int WORD_WIDTH = DATA_WIDTH > 32 ? 34 : 32;

  // The advance cycle reads the next slot and the cycle after it writes this one
  logic [DELAY_LOG2-1:0] slot;
  logic [DELAY_LOG2-1:0] write_address;
  logic [DATA_WIDTH-1:0] write_word;
  logic [BANK_WIDTH-1:0] read_bank;

  wire [DELAY_LOG2-1:0] read_address = slot + 1'b1;
  wire [ADDRESS_WIDTH-1:0] address = advanced ? write_address[ADDRESS_WIDTH-1:0]
                                              : read_address[ADDRESS_WIDTH-1:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) slot <= '0;
    else if (advance) slot <= read_address;
  end

  always_ff @(posedge clock) begin
    if (advance) begin
      write_address <= slot;
      write_word <= write_data;
      read_bank <= BANK_WIDTH'(read_address >> ADDRESS_WIDTH);
    end
  end

  // Bank the line over 256-word macros, 34 bits wide above 32 bits of data
  logic [WORD_WIDTH-1:0] read_words[BANKS];

  for (genvar b = 0; b < BANKS; b++) begin : bank
    wire selected = BANKS == 1 || BANK_WIDTH'(write_address >> ADDRESS_WIDTH) == BANK_WIDTH'(b);

    if (WORD_WIDTH == 34) begin : wide
      fakeram7_256x34 sram (
          .clk(clock),
          .ce_in(1'b1),
          .we_in(advanced && selected),
          .addr_in(8'(address)),
          .wd_in(34'(write_word)),
          .rd_out(read_words[b])
      );
    end else begin : narrow
      fakeram7_256x32 sram (
          .clk(clock),
          .ce_in(1'b1),
          .we_in(advanced && selected),
          .addr_in(8'(address)),
          .wd_in(32'(write_word)),
          .rd_out(read_words[b])
      );
    end
  end

  always_ff @(posedge clock) begin
    if (advanced) read_data <= read_words[BANKS == 1 ? 0 : read_bank][DATA_WIDTH-1:0];
  end

endmodule
