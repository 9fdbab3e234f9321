// Basic ECO case

module basic (
  input         clk_core,
  input         mode_half,
  input  [3:0]  a_in,
  input  [3:0]  b_in,
  input  [3:0]  h_in,
  input  [7:0]  w_in,
  input         far_in,
  input         keep_in,
  output [7:0]  p_out,
  output [3:0]  h_out,
  output [7:0]  f_out,
  output        keep_out
);

  // Core clock, divided by two in mode half
  wire div_qn, div_fb, div_d, clk_div, sel_n, clk_mux;
  DFFHQNx1_ASAP7_75t_R u_div (.CLK(clk_core), .D(div_d), .QN(div_qn));
  INVx1_ASAP7_75t_R u_div_fb0 (.A(div_qn), .Y(div_fb));
  INVx1_ASAP7_75t_R u_div_fb1 (.A(div_fb), .Y(div_d));
  BUFx2_ASAP7_75t_R u_div_buf (.A(div_qn), .Y(clk_div));
  INVx1_ASAP7_75t_R u_sel_inv (.A(mode_half), .Y(sel_n));
  AO22x1_ASAP7_75t_R u_clkmux (.A1(clk_core), .A2(sel_n), .B1(clk_div), .B2(mode_half), .Y(clk_mux));

  // Multiplier on the muxed clock
  reg [3:0] a_r, b_r;
  reg [7:0] p_r;
  always @(posedge clk_mux) begin
    a_r <= a_in;
    b_r <= b_in;
    p_r <= a_r * b_r;
  end
  assign p_out = p_r;

  // Direct transfer between core registers, short enough to miss hold
  reg [3:0] h_r, h_q;
  always @(posedge clk_core) begin
    h_r <= h_in;
    h_q <= h_r;
  end
  assign h_out = h_q;

  // Weak driver of a net that spans the block
  wire far_qn, far_net;
  DFFHQNx1_ASAP7_75t_R u_far_src (.CLK(clk_core), .D(far_in), .QN(far_qn));
  INVxp67_ASAP7_75t_R u_far_drv (.A(far_qn), .Y(far_net));
  reg [7:0] f_r;
  always @(posedge clk_core) f_r <= {8{far_net}} ^ w_in;
  assign f_out = f_r;

  // Dont-touch chain between dont-touch registers
  wire keep_qn, keep_0, keep_1, keep_2, keep_3, keep_4, keep_5, keep_6, keep_7, keep_8, keep_9, keep_10, keep_11, keep_12, keep_13, keep_14, keep_15, keep_16, keep_17, keep_18, keep_19;
  DFFHQNx1_ASAP7_75t_R u_keep_src (.CLK(clk_core), .D(keep_in), .QN(keep_qn));
  INVxp33_ASAP7_75t_R u_keep_0 (.A(keep_qn), .Y(keep_0));
  INVxp33_ASAP7_75t_R u_keep_1 (.A(keep_0), .Y(keep_1));
  INVxp33_ASAP7_75t_R u_keep_2 (.A(keep_1), .Y(keep_2));
  INVxp33_ASAP7_75t_R u_keep_3 (.A(keep_2), .Y(keep_3));
  INVxp33_ASAP7_75t_R u_keep_4 (.A(keep_3), .Y(keep_4));
  INVxp33_ASAP7_75t_R u_keep_5 (.A(keep_4), .Y(keep_5));
  INVxp33_ASAP7_75t_R u_keep_6 (.A(keep_5), .Y(keep_6));
  INVxp33_ASAP7_75t_R u_keep_7 (.A(keep_6), .Y(keep_7));
  INVxp33_ASAP7_75t_R u_keep_8 (.A(keep_7), .Y(keep_8));
  INVxp33_ASAP7_75t_R u_keep_9 (.A(keep_8), .Y(keep_9));
  INVxp33_ASAP7_75t_R u_keep_10 (.A(keep_9), .Y(keep_10));
  INVxp33_ASAP7_75t_R u_keep_11 (.A(keep_10), .Y(keep_11));
  INVxp33_ASAP7_75t_R u_keep_12 (.A(keep_11), .Y(keep_12));
  INVxp33_ASAP7_75t_R u_keep_13 (.A(keep_12), .Y(keep_13));
  INVxp33_ASAP7_75t_R u_keep_14 (.A(keep_13), .Y(keep_14));
  INVxp33_ASAP7_75t_R u_keep_15 (.A(keep_14), .Y(keep_15));
  INVxp33_ASAP7_75t_R u_keep_16 (.A(keep_15), .Y(keep_16));
  INVxp33_ASAP7_75t_R u_keep_17 (.A(keep_16), .Y(keep_17));
  INVxp33_ASAP7_75t_R u_keep_18 (.A(keep_17), .Y(keep_18));
  INVxp33_ASAP7_75t_R u_keep_19 (.A(keep_18), .Y(keep_19));
  DFFHQNx1_ASAP7_75t_R u_keep_cap (.CLK(clk_core), .D(keep_19), .QN(keep_out));

endmodule
