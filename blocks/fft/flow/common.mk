# fft flow settings

FFT_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
FFT_HOME := $(abspath $(FFT_FLOW)/..)

export PLATFORM    = asap7
export DESIGN_NAME = fft_top

# Synthesis
export VERILOG_FILES = $(sort $(wildcard $(FFT_HOME)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
# The twiddle tables are read-only and map to logic, not to flip-flops
export SYNTH_MEMORY_MAX_BITS = 65536
export CORNER = WC
# The make rules synthesize with RVT alone, so that the netlist is RVT and
# the repair steps after synthesis have LVT and SLVT open.
export ASAP7_USE_VT = RVT LVT SLVT
# Words of 32 bits or fewer use the 32-bit macro, wider ones the 34-bit one
FFT_SRAM ?= fakeram7_256x32
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(FFT_SRAM).lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(FFT_SRAM).lib

# The flow times the func mode alone. SDC_FILE is unset after synthesis,
# so the tree hook finds the mode's file under a name of its own.
export FFT_SDC  = $(FFT_HOME)/sdc/fft_func.sdc
export SDC_FILE = $(FFT_FLOW)/flow.sdc

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_ASPECT_RATIO   = 1
export CORE_MARGIN         = 2
export MACRO_PLACEMENT_TCL = $(FFT_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2

# Floorplan repair
export PRE_FLOORPLAN_TCL = $(FFT_FLOW)/free_dont_touch.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.2

# Clock tree and repair
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export PRE_CTS_TCL            = $(FFT_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(FFT_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# Global route: a congested incremental route is followed by a full route
# (see pre_grt.tcl)
export PRE_GLOBAL_ROUTE_TCL = $(FFT_FLOW)/pre_grt.tcl

# Final database
export PRE_FINAL_REPORT_TCL = $(FFT_FLOW)/final.tcl

# Reports
export SKIP_REPORT_METRICS = 1
