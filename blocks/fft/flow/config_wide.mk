# fft flow, widened datapath

FFT_SRAM = fakeram7_256x34

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NICKNAME    = fft_wide
export VERILOG_TOP_PARAMS = LOG2_POINTS 10 WIDTH 17

export ABC_CLOCK_PERIOD_IN_PS = 1380
export CORE_UTILIZATION       = 62
export FFT_SRAM_CHANNEL       = 10
