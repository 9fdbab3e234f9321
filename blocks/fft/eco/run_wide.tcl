# fft run file, widened to 17-bit samples
#
# Paths are relative to the run folder, where make links platform/ to the
# asap7 platform, sdc/ to the block's constraints and start/ to the start's
# netlist and parasitics.

design -db start/start.odb -verilog start/netlist.v -top fft_top

corner slow -role slow -spef start/slow.spef -liberty {
    platform/lib/NLDM/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    platform/lib/NLDM/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    platform/lib/NLDM/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
    platform/lib/NLDM/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
    platform/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
    platform/lib/NLDM/fakeram7_256x34.lib
}
corner fast -role fast -spef start/fast.spef -liberty {
    platform/lib/NLDM/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
    platform/lib/NLDM/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
    platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz
    platform/lib/NLDM/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
    platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz
    platform/lib/NLDM/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
    platform/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz
    platform/lib/NLDM/fakeram7_256x34.lib
}

# Sign-off holds clock-pin slew to 60 ps at the typical corner, which the
# useful-skew lever checks with these files.
clock_check -slew_ps 60 -liberty {
    platform/lib/NLDM/asap7sc7p5t_AO_RVT_TT_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
    platform/lib/NLDM/asap7sc7p5t_OA_RVT_TT_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_SEQ_RVT_TT_nldm_220123.lib
    platform/lib/NLDM/asap7sc7p5t_SIMPLE_RVT_TT_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_AO_LVT_TT_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_INVBUF_LVT_TT_nldm_220122.lib.gz
    platform/lib/NLDM/asap7sc7p5t_OA_LVT_TT_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_TT_nldm_220123.lib
    platform/lib/NLDM/asap7sc7p5t_SIMPLE_LVT_TT_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_AO_SLVT_TT_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_INVBUF_SLVT_TT_nldm_220122.lib.gz
    platform/lib/NLDM/asap7sc7p5t_OA_SLVT_TT_nldm_211120.lib.gz
    platform/lib/NLDM/asap7sc7p5t_SEQ_SLVT_TT_nldm_220123.lib
    platform/lib/NLDM/asap7sc7p5t_SIMPLE_SLVT_TT_nldm_211120.lib.gz
    platform/lib/NLDM/fakeram7_256x34.lib
}

mode func -sdc sdc/fft_func.sdc
mode half -sdc sdc/fft_half.sdc

cells -allow {*_ASAP7_75t_R *_ASAP7_75t_L *_ASAP7_75t_SL} \
    -dont_use {*x1p*_ASAP7* SDF* ICG* DFFASRHQN* TIE* DECAP* FILLER* TAPCELL*} \
    -buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -delays {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

route -min_layer M2 -max_layer M7 -clock_min_layer M4 \
    -rcx_rules platform/rcx_patterns.rules -layer_rc platform/setRC.tcl \
    -fill {
      FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
      FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
      FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}

output out

# Set the tuning options as in every block's run file. On the 16-bit fft's
# full-size start the setup pass gained up to its 20th sweep, and a second
# round still removed 11% of func/slow's start TNS.
option setup_sweeps 20
option rounds 4

# Use the noise figure of this start, measured by the noise-ps stage with
# its window widened once (runs/fft-wide-noise-ps-1.md)
option noise_ps 14.5
