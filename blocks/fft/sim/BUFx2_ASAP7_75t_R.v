// Behavioural BUFx2_ASAP7_75t_R

module BUFx2_ASAP7_75t_R (input wire A, output wire Y);
  assign Y = A;
endmodule
