// Two-flop synchronizer

module ldpc_sync #(
    parameter int WIDTH = 1
) (
    input  logic             clock,
    input  logic             reset_n,
    input  logic [WIDTH-1:0] data,
    output logic [WIDTH-1:0] synced
);

  logic [WIDTH-1:0] sync_ff1;
  logic [WIDTH-1:0] sync_ff2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sync_ff1 <= '0;
      sync_ff2 <= '0;
    end else begin
      sync_ff1 <= data;
      sync_ff2 <= sync_ff1;
    end
  end

  assign synced = sync_ff2;

endmodule
