// Input buffer of two frames

module ldpc_input_buffer #(
    parameter int Z = 23,
    parameter int LLR_WIDTH = 5,
    parameter int COLUMNS = 16
) (
    input  logic                   clock,
    input  logic                   reset_n,

    input  logic                   in_valid,
    output logic                   in_ready,
    input  logic [Z*LLR_WIDTH-1:0] in_data,

    output logic                   frame_ready,
    input  logic                   copy_read,
    input  logic [3:0]             copy_column,
    output logic [Z*LLR_WIDTH-1:0] copy_data
);

  localparam int LANES_PER_PART = 21 / LLR_WIDTH;
  localparam int PART_BITS = LANES_PER_PART * LLR_WIDTH;
  localparam int PARTS = (Z + LANES_PER_PART - 1) / LANES_PER_PART;

  // Slot state, the copy has the port whenever it reads
  logic       fill_slot;
  logic [3:0] fill_column;
  logic       copy_slot;
  logic [1:0] full;

  assign in_ready = !full[fill_slot] && !copy_read;
  assign frame_ready = full[copy_slot];

  wire take = in_valid && in_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fill_slot <= 1'b0;
      fill_column <= '0;
      copy_slot <= 1'b0;
      full <= '0;
    end else begin
      if (take) begin
        fill_column <= fill_column == 4'(COLUMNS - 1) ? '0 : fill_column + 1'b1;
        if (fill_column == 4'(COLUMNS - 1)) begin
          full[fill_slot] <= 1'b1;
          fill_slot <= !fill_slot;
        end
      end
      if (copy_read && copy_column == 4'(COLUMNS - 1)) begin
        full[copy_slot] <= 1'b0;
        copy_slot <= !copy_slot;
      end
    end
  end

  // Macros, four LLRs a word
  wire [5:0] address = copy_read ? {1'b0, copy_slot, copy_column} : {1'b0, fill_slot, fill_column};
  wire [PARTS*PART_BITS-1:0] write_word = (PARTS * PART_BITS)'(in_data);
  logic [PARTS*PART_BITS-1:0] read_word;

  for (genvar i = 0; i < PARTS; i++) begin : part
    logic [20:0] read_part;

    fakeram7_64x21 sram (
        .clk(clock),
        .ce_in(copy_read || take),
        .we_in(take),
        .addr_in(address),
        .wd_in(21'(write_word[i*PART_BITS+:PART_BITS])),
        .rd_out(read_part)
    );

    assign read_word[i*PART_BITS+:PART_BITS] = read_part[PART_BITS-1:0];
  end

  assign copy_data = read_word[Z*LLR_WIDTH-1:0];

endmodule
