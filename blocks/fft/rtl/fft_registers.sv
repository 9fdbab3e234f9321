// Register bus

module fft_registers #(
    parameter int LOG2_POINTS = 10,
    parameter int WIDTH = 16
) (
    input  logic        clock,
    input  logic        reset_n,

    input  logic        bus_valid,
    input  logic        bus_write,
    input  logic [3:0]  bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_ready,
    output logic [31:0] bus_rdata,

    output logic        half,
    input  logic        running,
    input  logic        half_active,
    input  logic        busy,
    input  logic [15:0] frame_count
);

  localparam logic [31:0] IDENTITY = {16'h4646, 8'(LOG2_POINTS), 8'(WIDTH)};

  logic [31:0] scratch;
  logic [31:0] read_value;

  always_comb begin
    case (bus_addr)
      4'd0: read_value = IDENTITY;
      4'd1: read_value = {31'd0, half};
      4'd2: read_value = {frame_count, 13'd0, busy, half_active, running};
      4'd3: read_value = scratch;
      default: read_value = '0;
    endcase
  end

  // Complete every access in the cycle after it is presented
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bus_ready <= 1'b0;
      bus_rdata <= '0;
      half <= 1'b0;
      scratch <= '0;
    end else begin
      bus_ready <= bus_valid && !bus_ready;
      bus_rdata <= bus_valid && !bus_ready ? read_value : '0;
      if (bus_valid && bus_ready && bus_write) begin
        if (bus_addr == 4'd1) half <= bus_wdata[0];
        if (bus_addr == 4'd3) scratch <= bus_wdata;
      end
    end
  end

endmodule
