# Wide fanout case run file

design -db fanout.odb -verilog fanout.v -top fanout

corner slow -role slow -spef slow.spef -liberty {
    ../platform/lib/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
    ../platform/lib/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
    ../platform/lib/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz
    ../platform/lib/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
    ../platform/lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz
    ../platform/lib/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_SEQ_SLVT_SS_nldm_220123.lib
    ../platform/lib/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
}
corner fast -role fast -spef fast.spef -liberty {
    ../platform/lib/asap7sc7p5t_AO_RVT_FF_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_INVBUF_RVT_FF_nldm_220122.lib.gz
    ../platform/lib/asap7sc7p5t_OA_RVT_FF_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib
    ../platform/lib/asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_AO_LVT_FF_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_INVBUF_LVT_FF_nldm_220122.lib.gz
    ../platform/lib/asap7sc7p5t_OA_LVT_FF_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib
    ../platform/lib/asap7sc7p5t_SIMPLE_LVT_FF_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_AO_SLVT_FF_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_INVBUF_SLVT_FF_nldm_220122.lib.gz
    ../platform/lib/asap7sc7p5t_OA_SLVT_FF_nldm_211120.lib.gz
    ../platform/lib/asap7sc7p5t_SEQ_SLVT_FF_nldm_220123.lib
    ../platform/lib/asap7sc7p5t_SIMPLE_SLVT_FF_nldm_211120.lib.gz
}

mode func -sdc func.sdc
mode half -sdc half.sdc

cells -allow {*_ASAP7_75t_R *_ASAP7_75t_L *_ASAP7_75t_SL} \
    -dont_use {*x1p*_ASAP7* SDF* ICG* DFFASRHQN* TIE* CKINV* DECAP* FILLER* TAPCELL*} \
    -buffers {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
    -delays {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}

route -min_layer M2 -max_layer M7 -clock_min_layer M4 \
    -rcx_rules ../platform/rcx_patterns.rules -layer_rc ../platform/setRC.tcl \
    -fill {
      FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx10_ASAP7_75t_R
      FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L DECAPx1_ASAP7_75t_L DECAPx2_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx10_ASAP7_75t_L
      FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL DECAPx1_ASAP7_75t_SL DECAPx2_ASAP7_75t_SL DECAPx4_ASAP7_75t_SL DECAPx6_ASAP7_75t_SL DECAPx10_ASAP7_75t_SL}

output eco
