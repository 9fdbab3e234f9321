// FFT test block

module fft_top #(
    parameter int LOG2_POINTS = 10,
    parameter int WIDTH = 16
) (
    input  logic             clk_sample,
    input  logic             rst_sample_n,
    input  logic             clk_core,
    input  logic             rst_core_n,
    input  logic             clk_bus,
    input  logic             rst_bus_n,

    input  logic             in_valid,
    output logic             in_ready,
    input  logic [WIDTH-1:0] in_re,
    input  logic [WIDTH-1:0] in_im,

    output logic             out_valid,
    input  logic             out_ready,
    output logic [WIDTH-1:0] out_re,
    output logic [WIDTH-1:0] out_im,
    output logic             out_last,

    input  logic             bus_valid,
    input  logic             bus_write,
    input  logic [3:0]       bus_addr,
    input  logic [31:0]      bus_wdata,
    output logic             bus_ready,
    output logic [31:0]      bus_rdata
);

  localparam int FIFO_ADDRESS_WIDTH = 3;

  // Resets, a sample or core reset clears the whole stream path
  wire stream_reset_n = rst_sample_n && rst_core_n;
  logic clock_hold;

  // Release the datapath only once its clock select is frozen
  wire datapath_source_n = stream_reset_n && clock_hold;

  logic sample_reset_n;
  logic core_clock_reset_n;
  logic datapath_reset_n;
  logic bus_reset_n;
  logic clk_datapath;

  fft_reset_sync sample_reset_sync (
      .clock(clk_sample), .reset_n(stream_reset_n), .synced_n(sample_reset_n));
  fft_reset_sync core_clock_reset_sync (
      .clock(clk_core), .reset_n(rst_core_n), .synced_n(core_clock_reset_n));
  fft_reset_sync datapath_reset_sync (
      .clock(clk_datapath), .reset_n(datapath_source_n), .synced_n(datapath_reset_n));
  fft_reset_sync bus_reset_sync (
      .clock(clk_bus), .reset_n(rst_bus_n), .synced_n(bus_reset_n));

  // Divide the core clock by two
  logic clk_div_toggle;
  logic clk_half;

  always_ff @(posedge clk_core or negedge core_clock_reset_n) begin
    if (!core_clock_reset_n) clk_div_toggle <= 1'b0;
    else clk_div_toggle <= !clk_div_toggle;
  end

  BUFx2_ASAP7_75t_R clk_div_gate (
      .A(clk_div_toggle),
      .Y(clk_half)
  );

  // Take the clock select from the bus only while the core is in reset, so
  // that the datapath clock never switches under a running datapath
  logic control_half;
  logic control_half_synced;
  logic clock_select;
  logic clock_select_n;

  fft_sync control_half_sync (
      .clock(clk_core), .reset_n(1'b1), .data(control_half), .synced(control_half_synced));

  always_ff @(posedge clk_core or negedge core_clock_reset_n) begin
    if (!core_clock_reset_n) clock_hold <= 1'b0;
    else clock_hold <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (!clock_hold) clock_select <= control_half_synced;
  end

  INVx1_ASAP7_75t_R clk_select_inverter (
      .A(clock_select),
      .Y(clock_select_n)
  );

  AO22x2_ASAP7_75t_R clk_mux (
      .A1(clk_core),
      .A2(clock_select_n),
      .B1(clk_half),
      .B2(clock_select),
      .Y(clk_datapath)
  );

  // Input FIFO, sample to core
  logic               core_in_valid;
  logic               core_in_ready;
  logic [2*WIDTH-1:0] core_in_data;

  fft_async_fifo #(
      .DATA_WIDTH(2 * WIDTH),
      .ADDRESS_WIDTH(FIFO_ADDRESS_WIDTH)
  ) input_fifo (
      .write_clock(clk_sample),
      .write_reset_n(sample_reset_n),
      .write_valid(in_valid),
      .write_ready(in_ready),
      .write_data({in_im, in_re}),
      .read_clock(clk_datapath),
      .read_reset_n(datapath_reset_n),
      .read_valid(core_in_valid),
      .read_ready(core_in_ready),
      .read_data(core_in_data)
  );

  // Datapath
  logic               core_out_valid;
  logic               core_out_ready;
  logic [2*WIDTH-1:0] core_out_data;
  logic               core_out_last;
  logic               core_busy;
  logic [15:0]        core_frame_gray;

  fft_core #(
      .LOG2_POINTS(LOG2_POINTS),
      .WIDTH(WIDTH)
  ) core (
      .clock(clk_datapath),
      .reset_n(datapath_reset_n),
      .in_valid(core_in_valid),
      .in_ready(core_in_ready),
      .in_data(core_in_data),
      .out_valid(core_out_valid),
      .out_ready(core_out_ready),
      .out_data(core_out_data),
      .out_last(core_out_last),
      .busy(core_busy),
      .frame_gray(core_frame_gray)
  );

  // Output FIFO, core to sample
  fft_async_fifo #(
      .DATA_WIDTH(2 * WIDTH + 1),
      .ADDRESS_WIDTH(FIFO_ADDRESS_WIDTH)
  ) output_fifo (
      .write_clock(clk_datapath),
      .write_reset_n(datapath_reset_n),
      .write_valid(core_out_valid),
      .write_ready(core_out_ready),
      .write_data({core_out_last, core_out_data}),
      .read_clock(clk_sample),
      .read_reset_n(sample_reset_n),
      .read_valid(out_valid),
      .read_ready(out_ready),
      .read_data({out_last, out_im, out_re})
  );

  // Status into the bus domain
  logic [2:0]  status_synced;
  logic [15:0] frame_gray_synced;
  logic [15:0] frame_count;

  // Leave these synchronizers out of the bus reset, so that a read right
  // after a bus reset shows the stream path's values, not a cleared copy
  fft_sync #(.WIDTH(3)) status_sync (
      .clock(clk_bus), .reset_n(1'b1),
      .data({core_busy, clock_select, datapath_reset_n}), .synced(status_synced));
  fft_sync #(.WIDTH(16)) frame_sync (
      .clock(clk_bus), .reset_n(1'b1), .data(core_frame_gray), .synced(frame_gray_synced));

  always_comb begin
    for (int i = 0; i < 16; i++) frame_count[i] = ^(frame_gray_synced >> i);
  end

  fft_registers #(
      .LOG2_POINTS(LOG2_POINTS),
      .WIDTH(WIDTH)
  ) registers (
      .clock(clk_bus),
      .reset_n(bus_reset_n),
      .bus_valid(bus_valid),
      .bus_write(bus_write),
      .bus_addr(bus_addr),
      .bus_wdata(bus_wdata),
      .bus_ready(bus_ready),
      .bus_rdata(bus_rdata),
      .half(control_half),
      .running(status_synced[0]),
      .half_active(status_synced[1]),
      .busy(status_synced[2]),
      .frame_count(frame_count)
  );

endmodule
