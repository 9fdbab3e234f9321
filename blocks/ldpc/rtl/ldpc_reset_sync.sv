// Reset synchronizer

module ldpc_reset_sync (
    input  logic clock,
    input  logic reset_n,
    output logic synced_n
);

  logic sync_ff1;
  logic sync_ff2;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      sync_ff1 <= 1'b0;
      sync_ff2 <= 1'b0;
    end else begin
      sync_ff1 <= 1'b1;
      sync_ff2 <= sync_ff1;
    end
  end

  assign synced_n = sync_ff2;

endmodule
