# ldpc block: stock flow and sign-off

LDPC_DIR     ?= build/ldpc
LDPC_CORES   ?= 6
LDPC_CORE_PS ?=

# The flow's own rules, which belong to its sources
include blocks/ldpc/flow/start.mk

.PHONY: ldpc-frozen-src ldpc-start ldpc-signoff ldpc-decks

# The start is frozen, so it is built from the block's sources at the
# commit where it was frozen. A probe's period runs on the working tree.
LDPC_FROZEN     := 52cabc9
LDPC_FROZEN_SRC := $(BUILD)/ldpc_frozen_src

ldpc-frozen-src:
	$(call frozen_src,$(LDPC_FROZEN),$(LDPC_FROZEN_SRC),blocks/ldpc/rtl blocks/ldpc/sdc blocks/ldpc/flow blocks/fft/flow,ldpc,frozen start)

ldpc-start: $(if $(LDPC_CORE_PS),,ldpc-frozen-src)
	$(call ldpc_flow,$(LDPC_DIR),$(LDPC_CORES),$(if $(LDPC_CORE_PS),$(CURDIR),$(abspath $(LDPC_FROZEN_SRC))))

# Check that LDPC_DIR holds a finished start. Sign-off never builds one,
# because a period given on the command line that differs from the one a
# start was built with would make the start rules discard it.
.PHONY: ldpc-built
ldpc-built:
	@test -f $(LDPC_RESULTS)/6_final.odb && test -f $(LDPC_RESULTS)/6_final.gds || \
	  { echo "ldpc: $(LDPC_DIR) holds no finished start; run make ldpc-start first"; exit 1; }

# Sign-off reads the layout of LDPC_DIR, and a probe's core period
LDPC_RESULTS       = $(LDPC_DIR)/results/asap7/ldpc/base
LDPC_SIGNOFF_FILES = -D odb=$(LDPC_RESULTS)/6_final.odb -D gds=$(LDPC_RESULTS)/6_final.gds \
                     -D synth=$(LDPC_RESULTS)/1_2_yosys.v $(if $(LDPC_CORE_PS),-D core_ps=$(LDPC_CORE_PS))

# Judge a start with the sign-off checks that bear on it. The frozen check
# is left out, since it compares an ECO result with the start.
LDPC_START_CHECKS = timing,layout,size,equiv,rtl,structure,crossings

ldpc-signoff: ldpc-built
	signoff run signoff/ldpc.toml --only $(LDPC_START_CHECKS) -j $(LDPC_CORES) $(LDPC_SIGNOFF_FILES) \
	  --out $(LDPC_DIR)/signoff

# Sign-off's decks on the start, which the release's layout bar compares
# against
LDPC_DECK_CHECKS = drc,lvs,antenna

ldpc-decks: ldpc-built
	signoff run signoff/ldpc.toml --only $(LDPC_DECK_CHECKS) -j $(LDPC_CORES) $(LDPC_SIGNOFF_FILES) \
	  --out $(LDPC_DIR)/decks

# Judge the start on sign-off's parasitics
LDPC_FINAL = $(LDPC_RESULTS)/6_final.odb
LDPC_RUN  := blocks/ldpc/eco/run.tcl
LDPC_SDC  := blocks/ldpc/sdc

.PHONY: ldpc-judge-start ldpc-figures
ldpc-judge-start:
	@test -d $(LDPC_DIR)/signoff/parasitics || { echo "ldpc-judge-start: run make ldpc-signoff first"; exit 1; }
	$(call eco_inputs,$(LDPC_DIR)/judge/inputs,$(LDPC_FINAL),echo "# The judge's run file",$(LDPC_RUN),$(LDPC_SDC))
	$(call judge_signoff,$(LDPC_DIR)/signoff,$(LDPC_DIR)/judge/inputs/run.tcl,$(LDPC_FINAL),$(LDPC_DIR)/judge/start)

# Write the start's figures record from its sign-off and judge
ldpc-figures:
	@test -f $(LDPC_DIR)/judge/start/judge.json || \
	  { echo "ldpc-figures: run make ldpc-signoff and make ldpc-judge-start first"; exit 1; }
	@tclsh scripts/release_summary.tcl figures $(LDPC_DIR)/signoff $(LDPC_DIR)/judge/start \
	  runs/ldpc-start.figures -title "Start figures of the ldpc decoder"

# Plan one round on the start with no route
LDPC_PLAN_DIR = $(LDPC_DIR)/plan

.PHONY: ldpc-plan
ldpc-plan: ldpc-built
	$(call eco_plan,$(LDPC_PLAN_DIR),$(LDPC_FINAL),ldpc-plan,$(LDPC_RUN),$(LDPC_SDC))
