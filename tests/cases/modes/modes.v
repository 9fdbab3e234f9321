// Mode and corner conflict case

module modes (
  input        clk_core,
  input        mode_half,
  input  [1:0] mode_in,
  input        slow_in,
  input  [3:0] fast_in,
  output       mode_out,
  output [15:0] fan_out
);

  // Core clock, divided by two in mode half
  wire div_qn, div_fb, div_d, clk_div, sel_n, clk_mux;
  DFFHQNx1_ASAP7_75t_R u_div (.CLK(clk_core), .D(div_d), .QN(div_qn));
  INVx1_ASAP7_75t_R u_div_fb0 (.A(div_qn), .Y(div_fb));
  INVx1_ASAP7_75t_R u_div_fb1 (.A(div_fb), .Y(div_d));
  BUFx2_ASAP7_75t_R u_div_buf (.A(div_qn), .Y(clk_div));
  INVx1_ASAP7_75t_R u_sel_inv (.A(mode_half), .Y(sel_n));
  AO22x1_ASAP7_75t_R u_clkmux (.A1(clk_core), .A2(sel_n), .B1(clk_div), .B2(mode_half), .Y(clk_mux));

  // Hold in mode half against setup in mode func, on one shared net
  wire short_a, mode_d, long_0, long_1, long_2, long_3, long_4, long_5, long_6, long_7, long_8, long_9, long_10;
  DFFHQNx1_ASAP7_75t_R u_short_src (.CLK(clk_core), .D(mode_in[0]), .QN(short_a));
  DFFHQNx1_ASAP7_75t_R u_long_src (.CLK(clk_core), .D(mode_in[1]), .QN(long_0));
  INVxp33_ASAP7_75t_R u_long_1 (.A(long_0), .Y(long_1));
  INVxp33_ASAP7_75t_R u_long_2 (.A(long_1), .Y(long_2));
  INVxp33_ASAP7_75t_R u_long_3 (.A(long_2), .Y(long_3));
  INVxp33_ASAP7_75t_R u_long_4 (.A(long_3), .Y(long_4));
  INVxp33_ASAP7_75t_R u_long_5 (.A(long_4), .Y(long_5));
  INVxp33_ASAP7_75t_R u_long_6 (.A(long_5), .Y(long_6));
  INVxp33_ASAP7_75t_R u_long_7 (.A(long_6), .Y(long_7));
  INVxp33_ASAP7_75t_R u_long_8 (.A(long_7), .Y(long_8));
  INVxp33_ASAP7_75t_R u_long_9 (.A(long_8), .Y(long_9));
  INVxp33_ASAP7_75t_R u_long_10 (.A(long_9), .Y(long_10));
  XOR2xp5_ASAP7_75t_R u_mode_gate (.A(short_a), .B(long_10), .Y(mode_d));
  DFFHQNx1_ASAP7_75t_R u_mode_cap (.CLK(clk_mux), .D(mode_d), .QN(mode_out));

  // Setup at slow against hold at fast, behind a dont-touch chain
  wire slow_0, slow_1, slow_2, slow_3, slow_4, slow_5, slow_6, slow_7, slow_8, slow_9, slow_10, slow_11, slow_12, slow_13, slow_14, slow_15, slow_16;
  DFFHQNx1_ASAP7_75t_R u_slow_src (.CLK(clk_core), .D(slow_in), .QN(slow_0));
  INVxp33_ASAP7_75t_R u_slow_1 (.A(slow_0), .Y(slow_1));
  INVxp33_ASAP7_75t_R u_slow_2 (.A(slow_1), .Y(slow_2));
  INVxp33_ASAP7_75t_R u_slow_3 (.A(slow_2), .Y(slow_3));
  INVxp33_ASAP7_75t_R u_slow_4 (.A(slow_3), .Y(slow_4));
  INVxp33_ASAP7_75t_R u_slow_5 (.A(slow_4), .Y(slow_5));
  INVxp33_ASAP7_75t_R u_slow_6 (.A(slow_5), .Y(slow_6));
  INVxp33_ASAP7_75t_R u_slow_7 (.A(slow_6), .Y(slow_7));
  INVxp33_ASAP7_75t_R u_slow_8 (.A(slow_7), .Y(slow_8));
  INVxp33_ASAP7_75t_R u_slow_9 (.A(slow_8), .Y(slow_9));
  INVxp33_ASAP7_75t_R u_slow_10 (.A(slow_9), .Y(slow_10));
  INVxp33_ASAP7_75t_R u_slow_11 (.A(slow_10), .Y(slow_11));
  INVxp33_ASAP7_75t_R u_slow_12 (.A(slow_11), .Y(slow_12));
  INVxp33_ASAP7_75t_R u_slow_13 (.A(slow_12), .Y(slow_13));
  INVxp33_ASAP7_75t_R u_slow_14 (.A(slow_13), .Y(slow_14));
  INVxp33_ASAP7_75t_R u_slow_15 (.A(slow_14), .Y(slow_15));
  INVxp33_ASAP7_75t_R u_slow_16 (.A(slow_15), .Y(slow_16));

  // Fast path with 0 hold buffers
  wire fast_0_0, fan_0;
  DFFHQNx1_ASAP7_75t_R u_fast_src_0 (.CLK(clk_core), .D(fast_in[0]), .QN(fast_0_0));
  NAND2xp33_ASAP7_75t_R u_meet_0 (.A(slow_16), .B(fast_0_0), .Y(fan_0));
  DFFHQNx1_ASAP7_75t_R u_fan_0_0 (.CLK(clk_core), .D(fan_0), .QN(fan_out[0]));
  DFFHQNx1_ASAP7_75t_R u_fan_0_1 (.CLK(clk_core), .D(fan_0), .QN(fan_out[1]));
  DFFHQNx1_ASAP7_75t_R u_fan_0_2 (.CLK(clk_core), .D(fan_0), .QN(fan_out[2]));
  DFFHQNx1_ASAP7_75t_R u_fan_0_3 (.CLK(clk_core), .D(fan_0), .QN(fan_out[3]));

  // Fast path with 1 hold buffers
  wire fast_1_0, fast_1_1, fan_1;
  DFFHQNx1_ASAP7_75t_R u_fast_src_1 (.CLK(clk_core), .D(fast_in[1]), .QN(fast_1_0));
  HB1xp67_ASAP7_75t_R u_fast_1_1 (.A(fast_1_0), .Y(fast_1_1));
  NAND2xp33_ASAP7_75t_R u_meet_1 (.A(slow_16), .B(fast_1_1), .Y(fan_1));
  DFFHQNx1_ASAP7_75t_R u_fan_1_0 (.CLK(clk_core), .D(fan_1), .QN(fan_out[4]));
  DFFHQNx1_ASAP7_75t_R u_fan_1_1 (.CLK(clk_core), .D(fan_1), .QN(fan_out[5]));
  DFFHQNx1_ASAP7_75t_R u_fan_1_2 (.CLK(clk_core), .D(fan_1), .QN(fan_out[6]));
  DFFHQNx1_ASAP7_75t_R u_fan_1_3 (.CLK(clk_core), .D(fan_1), .QN(fan_out[7]));

  // Fast path with 2 hold buffers
  wire fast_2_0, fast_2_1, fast_2_2, fan_2;
  DFFHQNx1_ASAP7_75t_R u_fast_src_2 (.CLK(clk_core), .D(fast_in[2]), .QN(fast_2_0));
  HB1xp67_ASAP7_75t_R u_fast_2_1 (.A(fast_2_0), .Y(fast_2_1));
  HB1xp67_ASAP7_75t_R u_fast_2_2 (.A(fast_2_1), .Y(fast_2_2));
  NAND2xp33_ASAP7_75t_R u_meet_2 (.A(slow_16), .B(fast_2_2), .Y(fan_2));
  DFFHQNx1_ASAP7_75t_R u_fan_2_0 (.CLK(clk_core), .D(fan_2), .QN(fan_out[8]));
  DFFHQNx1_ASAP7_75t_R u_fan_2_1 (.CLK(clk_core), .D(fan_2), .QN(fan_out[9]));
  DFFHQNx1_ASAP7_75t_R u_fan_2_2 (.CLK(clk_core), .D(fan_2), .QN(fan_out[10]));
  DFFHQNx1_ASAP7_75t_R u_fan_2_3 (.CLK(clk_core), .D(fan_2), .QN(fan_out[11]));

  // Fast path with 3 hold buffers
  wire fast_3_0, fast_3_1, fast_3_2, fast_3_3, fan_3;
  DFFHQNx1_ASAP7_75t_R u_fast_src_3 (.CLK(clk_core), .D(fast_in[3]), .QN(fast_3_0));
  HB1xp67_ASAP7_75t_R u_fast_3_1 (.A(fast_3_0), .Y(fast_3_1));
  HB1xp67_ASAP7_75t_R u_fast_3_2 (.A(fast_3_1), .Y(fast_3_2));
  HB1xp67_ASAP7_75t_R u_fast_3_3 (.A(fast_3_2), .Y(fast_3_3));
  NAND2xp33_ASAP7_75t_R u_meet_3 (.A(slow_16), .B(fast_3_3), .Y(fan_3));
  DFFHQNx1_ASAP7_75t_R u_fan_3_0 (.CLK(clk_core), .D(fan_3), .QN(fan_out[12]));
  DFFHQNx1_ASAP7_75t_R u_fan_3_1 (.CLK(clk_core), .D(fan_3), .QN(fan_out[13]));
  DFFHQNx1_ASAP7_75t_R u_fan_3_2 (.CLK(clk_core), .D(fan_3), .QN(fan_out[14]));
  DFFHQNx1_ASAP7_75t_R u_fan_3_3 (.CLK(clk_core), .D(fan_3), .QN(fan_out[15]));

endmodule
