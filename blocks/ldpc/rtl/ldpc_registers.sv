// Register bus

module ldpc_registers #(
    parameter int Z = 23
) (
    input  logic        clock,
    input  logic        reset_n,
    input  logic        settings_reset_n,

    input  logic        bus_valid,
    input  logic        bus_write,
    input  logic [3:0]  bus_address,
    input  logic [15:0] bus_write_data,
    output logic        bus_ready,
    output logic [15:0] bus_read_data,
    output logic        bus_read_valid,

    output logic        sync,
    output logic        settings_request,
    output logic [5:0]  settings_word,
    input  logic        settings_acknowledge,
    input  logic        settings_needed,

    input  logic        running,
    input  logic        sync_active,
    input  logic        busy,
    input  logic        waiting,
    input  logic [15:0] frame_count,
    input  logic [15:0] iteration_count,
    input  logic [15:0] failure_count
);

  localparam logic [15:0] IDENTITY = 16'h4C44;
  localparam logic [5:0] SETTINGS_RESET = {4'd8, 2'd1};

  logic [3:0]  max_iterations;
  logic [1:0]  offset;
  logic [15:0] scratch;
  logic [15:0] read_value;

  always_comb begin
    case (bus_address)
      4'd0: read_value = IDENTITY;
      4'd1: read_value = {7'd0, sync, 2'd0, offset, max_iterations};
      4'd2: read_value = {12'd0, waiting, busy, sync_active, running};
      4'd3: read_value = frame_count;
      4'd4: read_value = iteration_count;
      4'd5: read_value = failure_count;
      4'd6: read_value = scratch;
      4'd7: read_value = 16'(Z);
      default: read_value = '0;
    endcase
  end

  // Complete every access in the cycle after it is presented
  wire access_start = bus_valid && !bus_ready;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bus_ready <= 1'b0;
      bus_read_data <= '0;
      bus_read_valid <= 1'b0;
      {max_iterations, offset} <= SETTINGS_RESET;
      sync <= 1'b0;
      scratch <= '0;
    end else begin
      bus_ready <= access_start;
      bus_read_valid <= access_start && !bus_write;
      bus_read_data <= access_start && !bus_write ? read_value : '0;
      if (bus_valid && bus_ready && bus_write) begin
        if (bus_address == 4'd1) begin
          max_iterations <= bus_write_data[3:0];
          offset <= bus_write_data[5:4];
          sync <= bus_write_data[8];
        end
        if (bus_address == 4'd6) scratch <= bus_write_data;
      end
    end
  end

  // Send the settings to the decoder whenever they change or it asks for them.
  // The word is changed only while no transfer is in flight, so the decoder
  // can take it as soon as the request toggle has crossed. The handshake is
  // cleared with the stream path, never by a bus reset, so that a bus reset
  // cannot withdraw a request that the decoder may still take.
  //
  // A bus reset changes CONTROL and sent asynchronously, so the word is
  // loaded at the edge that decides to send, and at the next edge the request
  // toggles only if the word equals CONTROL; otherwise the send is decided
  // again. A reset that falls on the load edge can leave a mix of two words,
  // which the compare then refuses. At the compare edge only the request and
  // sent depend on CONTROL, so a reset there cannot change the word while a
  // toggle goes out.
  logic loaded;
  logic sent;

  wire handshake_idle = settings_request == settings_acknowledge;
  wire settings_changed = settings_word != {max_iterations, offset};
  wire send = handshake_idle && (!sent || settings_needed || settings_changed);

  always_ff @(posedge clock or negedge settings_reset_n) begin
    if (!settings_reset_n) begin
      loaded <= 1'b0;
      settings_request <= 1'b0;
      settings_word <= SETTINGS_RESET;
    end else if (loaded) begin
      loaded <= 1'b0;
      if (!settings_changed) settings_request <= !settings_request;
    end else if (send) begin
      settings_word <= {max_iterations, offset};
      loaded <= 1'b1;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) sent <= 1'b0;
    else if (loaded && !settings_changed) sent <= 1'b1;
  end

endmodule
