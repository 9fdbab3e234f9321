// Gray-coded asynchronous FIFO

module ldpc_async_fifo #(
    parameter int DATA_WIDTH = 32,
    parameter int ADDRESS_WIDTH = 2
) (
    input  logic                   write_clock,
    input  logic                   write_reset_n,
    input  logic                   write_valid,
    output logic                   write_ready,
    input  logic [DATA_WIDTH-1:0]  write_data,
    output logic [ADDRESS_WIDTH:0] write_free,

    input  logic                   read_clock,
    input  logic                   read_reset_n,
    output logic                   read_valid,
    input  logic                   read_ready,
    output logic [DATA_WIDTH-1:0]  read_data
);

  localparam int DEPTH = 1 << ADDRESS_WIDTH;

  logic [DATA_WIDTH-1:0] storage[DEPTH];

  logic [ADDRESS_WIDTH:0] write_pointer;
  logic [ADDRESS_WIDTH:0] write_gray;
  logic [ADDRESS_WIDTH:0] read_pointer;
  logic [ADDRESS_WIDTH:0] read_gray;
  logic [ADDRESS_WIDTH:0] read_gray_synced;
  logic [ADDRESS_WIDTH:0] read_pointer_synced;
  logic [ADDRESS_WIDTH:0] write_gray_synced;
  logic                   read_alive;
  logic                   read_alive_synced;

  // Write side
  wire write_full = write_gray == {~read_gray_synced[ADDRESS_WIDTH-:2],
                                   read_gray_synced[ADDRESS_WIDTH-2:0]};
  wire [ADDRESS_WIDTH:0] write_pointer_next = write_pointer + 1'b1;

  assign write_ready = !write_full && read_alive_synced;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (write_valid && write_ready) begin
      write_pointer <= write_pointer_next;
      write_gray <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  always_ff @(posedge write_clock) begin
    if (write_valid && write_ready) storage[write_pointer[ADDRESS_WIDTH-1:0]] <= write_data;
  end

  ldpc_sync #(.WIDTH(ADDRESS_WIDTH + 1)) read_pointer_sync (
      .clock(write_clock), .reset_n(write_reset_n), .data(read_gray), .synced(read_gray_synced));

  // Count the free entries as the write side sees them
  always_comb begin
    for (int i = 0; i <= ADDRESS_WIDTH; i++) read_pointer_synced[i] = ^(read_gray_synced >> i);
  end

  assign write_free = read_alive_synced ? (ADDRESS_WIDTH + 1)'(DEPTH) - (write_pointer - read_pointer_synced) : '0;

  // Hold writes off until the read side has left reset
  ldpc_sync read_alive_sync (
      .clock(write_clock), .reset_n(write_reset_n), .data(read_alive), .synced(read_alive_synced));

  // Read side
  wire [ADDRESS_WIDTH:0] read_pointer_next = read_pointer + 1'b1;

  assign read_valid = read_gray != write_gray_synced;
  assign read_data = storage[read_pointer[ADDRESS_WIDTH-1:0]];

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
      read_alive <= 1'b0;
    end else begin
      read_alive <= 1'b1;
      if (read_valid && read_ready) begin
        read_pointer <= read_pointer_next;
        read_gray <= read_pointer_next ^ (read_pointer_next >> 1);
      end
    end
  end

  ldpc_sync #(.WIDTH(ADDRESS_WIDTH + 1)) write_pointer_sync (
      .clock(read_clock), .reset_n(read_reset_n), .data(write_gray), .synced(write_gray_synced));

endmodule
