// Wide fanout case

module fanout (
  input         clk_core,
  input         mode_half,
  input         sel_in,
  input  [31:0] d_in,
  output [31:0] q_out
);

  // Core clock, divided by two in mode half
  wire div_qn, div_fb, div_d, clk_div, sel_n, clk_mux;
  DFFHQNx1_ASAP7_75t_R u_div (.CLK(clk_core), .D(div_d), .QN(div_qn));
  INVx1_ASAP7_75t_R u_div_fb0 (.A(div_qn), .Y(div_fb));
  INVx1_ASAP7_75t_R u_div_fb1 (.A(div_fb), .Y(div_d));
  BUFx2_ASAP7_75t_R u_div_buf (.A(div_qn), .Y(clk_div));
  INVx1_ASAP7_75t_R u_sel_inv (.A(mode_half), .Y(sel_n));
  AO22x1_ASAP7_75t_R u_clkmux (.A1(clk_core), .A2(sel_n), .B1(clk_div), .B2(mode_half), .Y(clk_mux));

  // Select register and a dont-touch decode chain
  wire lag_0, lag_1, lag_2, lag_3, lag_4, lag_5, lag_6, lag_7, lag_8, lag_9, lag_10, lag_11, lag_12, lag_13, sel_pre, sel_net;
  DFFHQNx1_ASAP7_75t_R u_sel_src (.CLK(clk_core), .D(sel_in), .QN(lag_0));
  INVxp33_ASAP7_75t_R u_lag_1 (.A(lag_0), .Y(lag_1));
  INVxp33_ASAP7_75t_R u_lag_2 (.A(lag_1), .Y(lag_2));
  INVxp33_ASAP7_75t_R u_lag_3 (.A(lag_2), .Y(lag_3));
  INVxp33_ASAP7_75t_R u_lag_4 (.A(lag_3), .Y(lag_4));
  INVxp33_ASAP7_75t_R u_lag_5 (.A(lag_4), .Y(lag_5));
  INVxp33_ASAP7_75t_R u_lag_6 (.A(lag_5), .Y(lag_6));
  INVxp33_ASAP7_75t_R u_lag_7 (.A(lag_6), .Y(lag_7));
  INVxp33_ASAP7_75t_R u_lag_8 (.A(lag_7), .Y(lag_8));
  INVxp33_ASAP7_75t_R u_lag_9 (.A(lag_8), .Y(lag_9));
  INVxp33_ASAP7_75t_R u_lag_10 (.A(lag_9), .Y(lag_10));
  INVxp33_ASAP7_75t_R u_lag_11 (.A(lag_10), .Y(lag_11));
  INVxp33_ASAP7_75t_R u_lag_12 (.A(lag_11), .Y(lag_12));
  INVx2_ASAP7_75t_R u_lag_13 (.A(lag_12), .Y(lag_13));
  INVx6_ASAP7_75t_R u_lag_14 (.A(lag_13), .Y(sel_pre));

  // Buffer that drives every bit
  BUFx12f_ASAP7_75t_R u_sel_drv (.A(sel_pre), .Y(sel_net));

  // One gated bit at each pair of pins along the top edge, alternately on the
  // core clock and on the muxed clock
  wire [31:0] pick;
  AND2x2_ASAP7_75t_R u_pick_0 (.A(sel_net), .B(d_in[0]), .Y(pick[0]));
  DFFHQNx1_ASAP7_75t_R u_out_0 (.CLK(clk_core), .D(pick[0]), .QN(q_out[0]));
  AND2x2_ASAP7_75t_R u_pick_1 (.A(sel_net), .B(d_in[1]), .Y(pick[1]));
  DFFHQNx1_ASAP7_75t_R u_out_1 (.CLK(clk_mux), .D(pick[1]), .QN(q_out[1]));
  AND2x2_ASAP7_75t_R u_pick_2 (.A(sel_net), .B(d_in[2]), .Y(pick[2]));
  DFFHQNx1_ASAP7_75t_R u_out_2 (.CLK(clk_core), .D(pick[2]), .QN(q_out[2]));
  AND2x2_ASAP7_75t_R u_pick_3 (.A(sel_net), .B(d_in[3]), .Y(pick[3]));
  DFFHQNx1_ASAP7_75t_R u_out_3 (.CLK(clk_mux), .D(pick[3]), .QN(q_out[3]));
  AND2x2_ASAP7_75t_R u_pick_4 (.A(sel_net), .B(d_in[4]), .Y(pick[4]));
  DFFHQNx1_ASAP7_75t_R u_out_4 (.CLK(clk_core), .D(pick[4]), .QN(q_out[4]));
  AND2x2_ASAP7_75t_R u_pick_5 (.A(sel_net), .B(d_in[5]), .Y(pick[5]));
  DFFHQNx1_ASAP7_75t_R u_out_5 (.CLK(clk_mux), .D(pick[5]), .QN(q_out[5]));
  AND2x2_ASAP7_75t_R u_pick_6 (.A(sel_net), .B(d_in[6]), .Y(pick[6]));
  DFFHQNx1_ASAP7_75t_R u_out_6 (.CLK(clk_core), .D(pick[6]), .QN(q_out[6]));
  AND2x2_ASAP7_75t_R u_pick_7 (.A(sel_net), .B(d_in[7]), .Y(pick[7]));
  DFFHQNx1_ASAP7_75t_R u_out_7 (.CLK(clk_mux), .D(pick[7]), .QN(q_out[7]));
  AND2x2_ASAP7_75t_R u_pick_8 (.A(sel_net), .B(d_in[8]), .Y(pick[8]));
  DFFHQNx1_ASAP7_75t_R u_out_8 (.CLK(clk_core), .D(pick[8]), .QN(q_out[8]));
  AND2x2_ASAP7_75t_R u_pick_9 (.A(sel_net), .B(d_in[9]), .Y(pick[9]));
  DFFHQNx1_ASAP7_75t_R u_out_9 (.CLK(clk_mux), .D(pick[9]), .QN(q_out[9]));
  AND2x2_ASAP7_75t_R u_pick_10 (.A(sel_net), .B(d_in[10]), .Y(pick[10]));
  DFFHQNx1_ASAP7_75t_R u_out_10 (.CLK(clk_core), .D(pick[10]), .QN(q_out[10]));
  AND2x2_ASAP7_75t_R u_pick_11 (.A(sel_net), .B(d_in[11]), .Y(pick[11]));
  DFFHQNx1_ASAP7_75t_R u_out_11 (.CLK(clk_mux), .D(pick[11]), .QN(q_out[11]));
  AND2x2_ASAP7_75t_R u_pick_12 (.A(sel_net), .B(d_in[12]), .Y(pick[12]));
  DFFHQNx1_ASAP7_75t_R u_out_12 (.CLK(clk_core), .D(pick[12]), .QN(q_out[12]));
  AND2x2_ASAP7_75t_R u_pick_13 (.A(sel_net), .B(d_in[13]), .Y(pick[13]));
  DFFHQNx1_ASAP7_75t_R u_out_13 (.CLK(clk_mux), .D(pick[13]), .QN(q_out[13]));
  AND2x2_ASAP7_75t_R u_pick_14 (.A(sel_net), .B(d_in[14]), .Y(pick[14]));
  DFFHQNx1_ASAP7_75t_R u_out_14 (.CLK(clk_core), .D(pick[14]), .QN(q_out[14]));
  AND2x2_ASAP7_75t_R u_pick_15 (.A(sel_net), .B(d_in[15]), .Y(pick[15]));
  DFFHQNx1_ASAP7_75t_R u_out_15 (.CLK(clk_mux), .D(pick[15]), .QN(q_out[15]));
  AND2x2_ASAP7_75t_R u_pick_16 (.A(sel_net), .B(d_in[16]), .Y(pick[16]));
  DFFHQNx1_ASAP7_75t_R u_out_16 (.CLK(clk_core), .D(pick[16]), .QN(q_out[16]));
  AND2x2_ASAP7_75t_R u_pick_17 (.A(sel_net), .B(d_in[17]), .Y(pick[17]));
  DFFHQNx1_ASAP7_75t_R u_out_17 (.CLK(clk_mux), .D(pick[17]), .QN(q_out[17]));
  AND2x2_ASAP7_75t_R u_pick_18 (.A(sel_net), .B(d_in[18]), .Y(pick[18]));
  DFFHQNx1_ASAP7_75t_R u_out_18 (.CLK(clk_core), .D(pick[18]), .QN(q_out[18]));
  AND2x2_ASAP7_75t_R u_pick_19 (.A(sel_net), .B(d_in[19]), .Y(pick[19]));
  DFFHQNx1_ASAP7_75t_R u_out_19 (.CLK(clk_mux), .D(pick[19]), .QN(q_out[19]));
  AND2x2_ASAP7_75t_R u_pick_20 (.A(sel_net), .B(d_in[20]), .Y(pick[20]));
  DFFHQNx1_ASAP7_75t_R u_out_20 (.CLK(clk_core), .D(pick[20]), .QN(q_out[20]));
  AND2x2_ASAP7_75t_R u_pick_21 (.A(sel_net), .B(d_in[21]), .Y(pick[21]));
  DFFHQNx1_ASAP7_75t_R u_out_21 (.CLK(clk_mux), .D(pick[21]), .QN(q_out[21]));
  AND2x2_ASAP7_75t_R u_pick_22 (.A(sel_net), .B(d_in[22]), .Y(pick[22]));
  DFFHQNx1_ASAP7_75t_R u_out_22 (.CLK(clk_core), .D(pick[22]), .QN(q_out[22]));
  AND2x2_ASAP7_75t_R u_pick_23 (.A(sel_net), .B(d_in[23]), .Y(pick[23]));
  DFFHQNx1_ASAP7_75t_R u_out_23 (.CLK(clk_mux), .D(pick[23]), .QN(q_out[23]));
  AND2x2_ASAP7_75t_R u_pick_24 (.A(sel_net), .B(d_in[24]), .Y(pick[24]));
  DFFHQNx1_ASAP7_75t_R u_out_24 (.CLK(clk_core), .D(pick[24]), .QN(q_out[24]));
  AND2x2_ASAP7_75t_R u_pick_25 (.A(sel_net), .B(d_in[25]), .Y(pick[25]));
  DFFHQNx1_ASAP7_75t_R u_out_25 (.CLK(clk_mux), .D(pick[25]), .QN(q_out[25]));
  AND2x2_ASAP7_75t_R u_pick_26 (.A(sel_net), .B(d_in[26]), .Y(pick[26]));
  DFFHQNx1_ASAP7_75t_R u_out_26 (.CLK(clk_core), .D(pick[26]), .QN(q_out[26]));
  AND2x2_ASAP7_75t_R u_pick_27 (.A(sel_net), .B(d_in[27]), .Y(pick[27]));
  DFFHQNx1_ASAP7_75t_R u_out_27 (.CLK(clk_mux), .D(pick[27]), .QN(q_out[27]));
  AND2x2_ASAP7_75t_R u_pick_28 (.A(sel_net), .B(d_in[28]), .Y(pick[28]));
  DFFHQNx1_ASAP7_75t_R u_out_28 (.CLK(clk_core), .D(pick[28]), .QN(q_out[28]));
  AND2x2_ASAP7_75t_R u_pick_29 (.A(sel_net), .B(d_in[29]), .Y(pick[29]));
  DFFHQNx1_ASAP7_75t_R u_out_29 (.CLK(clk_mux), .D(pick[29]), .QN(q_out[29]));
  AND2x2_ASAP7_75t_R u_pick_30 (.A(sel_net), .B(d_in[30]), .Y(pick[30]));
  DFFHQNx1_ASAP7_75t_R u_out_30 (.CLK(clk_core), .D(pick[30]), .QN(q_out[30]));
  AND2x2_ASAP7_75t_R u_pick_31 (.A(sel_net), .B(d_in[31]), .Y(pick[31]));
  DFFHQNx1_ASAP7_75t_R u_out_31 (.CLK(clk_mux), .D(pick[31]), .QN(q_out[31]));

endmodule
