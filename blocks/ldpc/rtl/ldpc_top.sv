// LDPC decoder test block

module ldpc_top #(
    parameter int Z = 23,
    parameter int LLR_WIDTH = 5,
    parameter int APP_WIDTH = 7,
    parameter int MESSAGE_WIDTH = 4,
    parameter int BANK_BIT = 0
) (
    input  logic                   clk_io,
    input  logic                   rst_io_n,
    input  logic                   clk_core,
    input  logic                   rst_core_n,
    input  logic                   clk_bus,
    input  logic                   rst_bus_n,

    input  logic                   in_valid,
    output logic                   in_ready,
    input  logic [Z*LLR_WIDTH-1:0] in_llr,

    output logic                   out_valid,
    input  logic                   out_ready,
    output logic [Z-1:0]           out_bits,
    output logic                   out_last,
    output logic [3:0]             out_iterations,
    output logic                   out_pass,

    input  logic                   bus_valid,
    input  logic                   bus_write,
    input  logic [3:0]             bus_address,
    input  logic [15:0]            bus_write_data,
    output logic                   bus_ready,
    output logic [15:0]            bus_read_data,
    output logic                   bus_read_valid
);

  // Resets, an io or core reset clears the whole stream path
  wire stream_reset_n = rst_io_n && rst_core_n;
  logic clock_hold;

  // Release the decoder only once its clock select is frozen
  wire decoder_source_n = stream_reset_n && clock_hold;

  logic io_reset_n;
  logic core_clock_reset_n;
  logic decoder_reset_n;
  logic bus_reset_n;
  logic clk_decoder;

  ldpc_reset_sync io_reset_sync (
      .clock(clk_io), .reset_n(stream_reset_n), .synced_n(io_reset_n));
  ldpc_reset_sync core_clock_reset_sync (
      .clock(clk_core), .reset_n(rst_core_n), .synced_n(core_clock_reset_n));
  ldpc_reset_sync decoder_reset_sync (
      .clock(clk_decoder), .reset_n(decoder_source_n), .synced_n(decoder_reset_n));
  ldpc_reset_sync bus_reset_sync (
      .clock(clk_bus), .reset_n(rst_bus_n), .synced_n(bus_reset_n));

  // Clear the bus end of the settings handshake with the stream path
  logic settings_reset_n;

  ldpc_reset_sync settings_reset_sync (
      .clock(clk_bus), .reset_n(stream_reset_n), .synced_n(settings_reset_n));

  // Take the clock select from the bus only while the core is in reset, so
  // that the decoder clock never switches under a running decoder
  logic control_sync;
  logic control_sync_synced;
  logic clock_select;
  logic clock_select_n;

  ldpc_sync control_sync_sync (
      .clock(clk_core), .reset_n(1'b1), .data(control_sync), .synced(control_sync_synced));

  always_ff @(posedge clk_core or negedge core_clock_reset_n) begin
    if (!core_clock_reset_n) clock_hold <= 1'b0;
    else clock_hold <= 1'b1;
  end

  always_ff @(posedge clk_core) begin
    if (!clock_hold) clock_select <= control_sync_synced;
  end

  INVx1_ASAP7_75t_R clk_select_inverter (
      .A(clock_select),
      .Y(clock_select_n)
  );

  AO22x2_ASAP7_75t_R clk_mux (
      .A1(clk_core),
      .A2(clock_select_n),
      .B1(clk_io),
      .B2(clock_select),
      .Y(clk_decoder)
  );

  // Input FIFO, io to decoder
  logic                   buffer_in_valid;
  logic                   buffer_in_ready;
  logic [Z*LLR_WIDTH-1:0] buffer_in_data;

  ldpc_async_fifo #(
      .DATA_WIDTH(Z * LLR_WIDTH),
      .ADDRESS_WIDTH(2)
  ) input_fifo (
      .write_clock(clk_io),
      .write_reset_n(io_reset_n),
      .write_valid(in_valid),
      .write_ready(in_ready),
      .write_data(in_llr),
      .write_free(),
      .read_clock(clk_decoder),
      .read_reset_n(decoder_reset_n),
      .read_valid(buffer_in_valid),
      .read_ready(buffer_in_ready),
      .read_data(buffer_in_data)
  );

  // Input buffer
  logic                   frame_ready;
  logic                   copy_read;
  logic [3:0]             copy_column;
  logic [Z*LLR_WIDTH-1:0] copy_data;

  ldpc_input_buffer #(
      .Z(Z),
      .LLR_WIDTH(LLR_WIDTH)
  ) input_buffer (
      .clock(clk_decoder),
      .reset_n(decoder_reset_n),
      .in_valid(buffer_in_valid),
      .in_ready(buffer_in_ready),
      .in_data(buffer_in_data),
      .frame_ready(frame_ready),
      .copy_read(copy_read),
      .copy_column(copy_column),
      .copy_data(copy_data)
  );

  // Settings, taken by the decoder once the request toggle has crossed
  logic       settings_request;
  logic       settings_request_synced;
  logic [5:0] settings_word;
  logic       settings_acknowledge;
  logic       settings_needed;
  logic [3:0] max_iterations;
  logic [1:0] offset;

  ldpc_sync request_sync (
      .clock(clk_decoder), .reset_n(decoder_reset_n),
      .data(settings_request), .synced(settings_request_synced));

  always_ff @(posedge clk_decoder or negedge decoder_reset_n) begin
    if (!decoder_reset_n) begin
      settings_acknowledge <= 1'b0;
      settings_needed <= 1'b1;
      max_iterations <= 4'd8;
      offset <= 2'd1;
    end else if (settings_request_synced != settings_acknowledge) begin
      settings_acknowledge <= settings_request_synced;
      settings_needed <= 1'b0;
      {max_iterations, offset} <= settings_word;
    end
  end

  // Decoder
  logic          decoder_out_valid;
  logic [Z+5:0]  decoder_out_data;
  logic [4:0]    decoder_out_free;
  logic          decoder_busy;
  logic          decoder_waiting;
  logic [15:0]   frame_gray;
  logic [15:0]   iteration_gray;
  logic [15:0]   failure_gray;

  ldpc_decoder #(
      .Z(Z),
      .LLR_WIDTH(LLR_WIDTH),
      .APP_WIDTH(APP_WIDTH),
      .MESSAGE_WIDTH(MESSAGE_WIDTH),
      .BANK_BIT(BANK_BIT)
  ) decoder (
      .clock(clk_decoder),
      .reset_n(decoder_reset_n),
      .settings_valid(!settings_needed),
      .max_iterations(max_iterations),
      .offset(offset),
      .frame_ready(frame_ready),
      .copy_read(copy_read),
      .copy_column(copy_column),
      .copy_data(copy_data),
      .out_valid(decoder_out_valid),
      .out_data(decoder_out_data),
      .out_free(decoder_out_free),
      .busy(decoder_busy),
      .waiting(decoder_waiting),
      .frame_gray(frame_gray),
      .iteration_gray(iteration_gray),
      .failure_gray(failure_gray)
  );

  // Output FIFO, decoder to io, deep enough for a whole frame
  ldpc_async_fifo #(
      .DATA_WIDTH(Z + 6),
      .ADDRESS_WIDTH(4)
  ) output_fifo (
      .write_clock(clk_decoder),
      .write_reset_n(decoder_reset_n),
      .write_valid(decoder_out_valid),
      .write_ready(),
      .write_data(decoder_out_data),
      .write_free(decoder_out_free),
      .read_clock(clk_io),
      .read_reset_n(io_reset_n),
      .read_valid(out_valid),
      .read_ready(out_ready),
      .read_data({out_last, out_pass, out_iterations, out_bits})
  );

  // Status, counters and the settings handshake into the bus domain
  logic [4:0]  status_synced;
  logic        settings_acknowledge_synced;
  logic [15:0] frame_gray_synced;
  logic [15:0] iteration_gray_synced;
  logic [15:0] failure_gray_synced;
  logic [15:0] frame_count;
  logic [15:0] iteration_count;
  logic [15:0] failure_count;

  // Leave the status and counter synchronizers out of the bus reset, so
  // that a read right after a bus reset shows the stream path's values
  ldpc_sync #(.WIDTH(5)) status_sync (
      .clock(clk_bus), .reset_n(1'b1),
      .data({settings_needed, decoder_waiting, decoder_busy, clock_select, decoder_reset_n}),
      .synced(status_synced));

  // Leave the acknowledge synchronizer out of the bus reset, so that a bus
  // reset never hides an acknowledge that is still owed
  ldpc_sync acknowledge_sync (
      .clock(clk_bus), .reset_n(1'b1),
      .data(settings_acknowledge), .synced(settings_acknowledge_synced));

  ldpc_sync #(.WIDTH(16)) frame_sync (
      .clock(clk_bus), .reset_n(1'b1), .data(frame_gray), .synced(frame_gray_synced));
  ldpc_sync #(.WIDTH(16)) iteration_sync (
      .clock(clk_bus), .reset_n(1'b1), .data(iteration_gray), .synced(iteration_gray_synced));
  ldpc_sync #(.WIDTH(16)) failure_sync (
      .clock(clk_bus), .reset_n(1'b1), .data(failure_gray), .synced(failure_gray_synced));

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      frame_count[i] = ^(frame_gray_synced >> i);
      iteration_count[i] = ^(iteration_gray_synced >> i);
      failure_count[i] = ^(failure_gray_synced >> i);
    end
  end

  ldpc_registers #(
      .Z(Z)
  ) registers (
      .clock(clk_bus),
      .reset_n(bus_reset_n),
      .settings_reset_n(settings_reset_n),
      .bus_valid(bus_valid),
      .bus_write(bus_write),
      .bus_address(bus_address),
      .bus_write_data(bus_write_data),
      .bus_ready(bus_ready),
      .bus_read_data(bus_read_data),
      .bus_read_valid(bus_read_valid),
      .sync(control_sync),
      .settings_request(settings_request),
      .settings_word(settings_word),
      .settings_acknowledge(settings_acknowledge_synced),
      .settings_needed(status_synced[4]),
      .running(status_synced[0]),
      .sync_active(status_synced[1]),
      .busy(status_synced[2]),
      .waiting(status_synced[3]),
      .frame_count(frame_count),
      .iteration_count(iteration_count),
      .failure_count(failure_count)
  );

endmodule
