// Cyclic lane rotator

module ldpc_rotate #(
    parameter int Z = 23,
    parameter int WIDTH = 7
) (
    input  logic [Z*WIDTH-1:0]     in_lanes,
    input  logic [$clog2(Z)-1:0]   amount,
    output logic [Z*WIDTH-1:0]     out_lanes
);

  localparam int STAGES = $clog2(Z);

  logic [Z*WIDTH-1:0] stage_lanes[STAGES+1];

  assign stage_lanes[0] = in_lanes;

  // Rotate by 2^b mod Z in stage b, so the stages add up modulo Z
  for (genvar b = 0; b < STAGES; b++) begin : stage
    localparam int STEP = (1 << b) % Z;

    for (genvar r = 0; r < Z; r++) begin : lane
      assign stage_lanes[b+1][r*WIDTH+:WIDTH] = amount[b] ? stage_lanes[b][((r + STEP) % Z)*WIDTH+:WIDTH]
                                                          : stage_lanes[b][r*WIDTH+:WIDTH];
    end
  end

  assign out_lanes = stage_lanes[STAGES];

endmodule
