// SRAM pin edge case

module sram (
  input        clk_core,
  input        mode_half,
  input        we,
  input        ce,
  input  [7:0] addr,
  input  [7:0] wdata,
  output [7:0] rdata
);

  // Core clock, divided by two in mode half
  wire div_qn, div_fb, div_d, clk_div, sel_n, clk_mux;
  DFFHQNx1_ASAP7_75t_R u_div (.CLK(clk_core), .D(div_d), .QN(div_qn));
  INVx1_ASAP7_75t_R u_div_fb0 (.A(div_qn), .Y(div_fb));
  INVx1_ASAP7_75t_R u_div_fb1 (.A(div_fb), .Y(div_d));
  BUFx2_ASAP7_75t_R u_div_buf (.A(div_qn), .Y(clk_div));
  INVx1_ASAP7_75t_R u_sel_inv (.A(mode_half), .Y(sel_n));
  AO22x1_ASAP7_75t_R u_clkmux (.A1(clk_core), .A2(sel_n), .B1(clk_div), .B2(mode_half), .Y(clk_mux));

  // Registers straight onto the SRAM pins
  reg       we_r, ce_r;
  reg [7:0] addr_r, wd_r, rd_r;
  wire [31:0] rd;
  always @(posedge clk_mux) begin
    we_r <= we;
    ce_r <= ce;
    addr_r <= addr;
    wd_r <= wdata;
    rd_r <= rd[7:0];
  end
  assign rdata = rd_r;

  fakeram7_256x32 u_ram (
    .clk(clk_mux),
    .ce_in(ce_r),
    .we_in(we_r),
    .addr_in(addr_r),
    .wd_in({24'b0, wd_r}),
    .rd_out(rd)
  );

endmodule
