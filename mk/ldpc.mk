# ldpc block: stock flow and sign-off

LDPC_DIR     ?= build/ldpc
LDPC_CORES   ?= 6
LDPC_CORE_PS ?=

# The flow's own rules, which belong to its sources
include blocks/ldpc/flow/start.mk

.PHONY: ldpc-frozen-src ldpc-settings-src ldpc-start ldpc-signoff ldpc-decks

# The start is frozen, so it is built from the block's sources at the
# commit where it was frozen. A probe's period runs on the working tree.
LDPC_FROZEN     := 74a08a0
LDPC_FROZEN_SRC := $(BUILD)/ldpc_frozen_src

ldpc-frozen-src:
	$(call frozen_src,$(LDPC_FROZEN),$(LDPC_FROZEN_SRC),blocks/ldpc/rtl blocks/ldpc/sdc blocks/ldpc/flow blocks/fft/flow,ldpc,frozen start)

# The settings send ECO carries the register block of this commit into the
# frozen layout, which is otherwise the flow's own. Its scripts and the
# ecofix route that it calls are frozen too, at a commit of their own.
LDPC_SETTINGS           := 52cabc9
LDPC_SETTINGS_SRC       := $(BUILD)/ldpc_settings_src
LDPC_SETTINGS_TOOLS     := 82d396d
LDPC_SETTINGS_TOOLS_SRC := $(BUILD)/ldpc_settings_tools
LDPC_FLOW_RESULTS        = $(LDPC_DIR)/results/asap7/ldpc/base
LDPC_SETTINGS_DIR        = $(LDPC_DIR)/settings
LDPC_SETTINGS_ECO       := blocks/ldpc/flow/settings_eco.tcl blocks/ldpc/flow/settings_eco_route.tcl \
                           lib/ecofix/*.tcl scripts/stream_gds.sh

# Carry the settings send into the frozen layout: $(1) folder, $(2) cores,
# $(3) source tree of the settings commit, $(4) the frozen ECO scripts.
# Sign-off proves the result against a synthesis of that tree. The stamp
# covers the layout, the settings sources and the ECO scripts, so a change
# of any starts again.
define ldpc_settings_eco
	@stamp=$$( { sha1sum < $(LDPC_FLOW_RESULTS)/6_final.odb; \
	             ( cd $(3) && sha1sum $$(ls $(LDPC_SOURCE_GLOBS) 2>/dev/null | LC_ALL=C sort) ); \
	             ( cd $(4) && sha1sum $(LDPC_SETTINGS_ECO) ); } | sha1sum | cut -c1-40); \
	if [ "$$stamp" = "$$(cat $(1)/stamp.sha1 2>/dev/null)" ] && [ -f $(1)/6_final.odb ] && \
	   [ -f $(1)/6_final.gds ] && [ -f $(1)/1_2_yosys.v ]; then \
	  echo "ldpc: the settings send ECO in $(1) is up to date"; \
	else \
	  rm -rf $(1) && mkdir -p $(1)/route && \
	  $(call ldpc_copy_sources,$(3),$(1)/synth/src) && \
	  echo "ldpc: synthesis of the settings send sources in RVT" && \
	  $(MAKE) --no-print-directory -C $(1)/synth -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $(1))/synth/src/blocks/ldpc/flow/config.mk WORK_HOME=$(abspath $(1))/synth \
	    NUM_CORES=$(2) ASAP7_USE_VT=RVT $(abspath $(1))/synth/results/asap7/ldpc/base/1_2_yosys.v && \
	  cp $(1)/synth/results/asap7/ldpc/base/1_2_yosys.v $(1)/1_2_yosys.v && \
	  echo "ldpc: settings send ECO on $(LDPC_FLOW_RESULTS)/6_final.odb, log $(1)/edit.log" && \
	  ECO_START=$(LDPC_FLOW_RESULTS)/6_final.odb ECO_EDITED=$(1)/edited.odb ECO_NETS=$(1)/nets.txt \
	    openroad -no_init -no_splash -exit $(4)/blocks/ldpc/flow/settings_eco.tcl > $(1)/edit.log 2>&1 && \
	  grep '^settings_eco:' $(1)/edit.log && \
	  tclsh $(4)/blocks/ldpc/flow/settings_eco_route.tcl $(1)/edited.odb $(1)/nets.txt $(1)/6_final.odb \
	    $(abspath $(1))/route/route.log $(2) && \
	  $(4)/scripts/stream_gds.sh $(1)/6_final.odb $(LDPC_DIR)/src/blocks/ldpc/flow/config.mk $(1)/6_final.gds && \
	  echo $$stamp > $(1)/stamp.sha1 && \
	  echo "ldpc: done, the start is $(1)/6_final.odb"; \
	fi
endef

ldpc-settings-src:
	$(call frozen_src,$(LDPC_SETTINGS),$(LDPC_SETTINGS_SRC),blocks/ldpc/rtl blocks/ldpc/sdc blocks/ldpc/flow blocks/fft/flow,ldpc,settings send ECO)
	$(call frozen_src,$(LDPC_SETTINGS_TOOLS),$(LDPC_SETTINGS_TOOLS_SRC),blocks/ldpc/flow lib/ecofix scripts/stream_gds.sh,ldpc,settings send ECO's scripts)

ldpc-start: $(if $(LDPC_CORE_PS),,ldpc-frozen-src ldpc-settings-src)
	$(call ldpc_flow,$(LDPC_DIR),$(LDPC_CORES),$(if $(LDPC_CORE_PS),$(CURDIR),$(abspath $(LDPC_FROZEN_SRC))))
	$(if $(LDPC_CORE_PS),,$(call ldpc_settings_eco,$(LDPC_SETTINGS_DIR),$(LDPC_CORES),$(abspath $(LDPC_SETTINGS_SRC)),$(abspath $(LDPC_SETTINGS_TOOLS_SRC))))

# Check that LDPC_DIR holds a finished start. Sign-off never builds one,
# because a period given on the command line that differs from the one a
# start was built with would make the start rules discard it.
.PHONY: ldpc-built
ldpc-built:
	@test -f $(LDPC_RESULTS)/6_final.odb && test -f $(LDPC_RESULTS)/6_final.gds || \
	  { echo "ldpc: $(LDPC_DIR) holds no finished start; run make ldpc-start first"; exit 1; }

# Sign-off reads the layout of LDPC_DIR, and a probe's core period
LDPC_RESULTS       = $(if $(LDPC_CORE_PS),$(LDPC_FLOW_RESULTS),$(LDPC_SETTINGS_DIR))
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
