# ldpc flow settings

LDPC_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
LDPC_HOME := $(abspath $(LDPC_FLOW)/..)
FFT_FLOW  := $(abspath $(LDPC_HOME)/../fft/flow)

export PLATFORM           = asap7
export DESIGN_NAME        = ldpc_top
export DESIGN_NICKNAME    = ldpc
export VERILOG_TOP_PARAMS = Z 23

# Core period
# The committed period is the one in ldpc_common.sdc. A probe run gives
# LDPC_CORE_PS on make's command line, and the SDC reads it from the
# environment.
LDPC_CORE_PS ?= $(shell sed -n 's/^set core_period \([0-9][0-9]*\)$$/\1/p' $(LDPC_HOME)/sdc/ldpc_common.sdc)
export LDPC_CORE_PS

# Synthesis
export VERILOG_FILES      = $(sort $(wildcard $(LDPC_HOME)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export CORNER             = WC
# The make rules synthesize with RVT alone, so that the netlist is RVT and
# the repair steps after synthesis have LVT and SLVT open.
export ASAP7_USE_VT           = RVT LVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = $(LDPC_CORE_PS)
export ADDITIONAL_LEFS        = $(PLATFORM_DIR)/lef/fakeram7_64x21.lef
export ADDITIONAL_LIBS        = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x21.lib

# Constraints
# The fft's hooks read the mode's SDC under the name FFT_SDC, since
# SDC_FILE is unset after synthesis.
export FFT_SDC  = $(LDPC_HOME)/sdc/ldpc_func.sdc
export SDC_FILE = $(FFT_FLOW)/flow.sdc

# Timing corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Floorplan
export CORE_UTILIZATION    = 60
export CORE_ASPECT_RATIO   = 1
export CORE_MARGIN         = 2
export MACRO_PLACEMENT_TCL = $(LDPC_FLOW)/macro_place.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Floorplan repair
export PRE_FLOORPLAN_TCL = $(FFT_FLOW)/free_dont_touch.tcl

# Placement
export PLACE_DENSITY_LB_ADDON = 0.2

# Clock tree and repair
export CTS_BUF_LIST           = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R
export PRE_CTS_TCL            = $(FFT_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(LDPC_FLOW)/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export HOLD_SLACK_MARGIN      = 10

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(FFT_FLOW)/pre_grt.tcl

# Final database
export PRE_FINAL_REPORT_TCL = $(FFT_FLOW)/final.tcl

# Reports
export SKIP_REPORT_METRICS = 1
