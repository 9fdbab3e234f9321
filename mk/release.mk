# Release of one block

RELEASE_BLOCK ?= fft

ifeq ($(RELEASE_BLOCK),fft)
RELEASE_DIR          ?= $(FFT_FULL_DIR)
RELEASE_START_TARGET ?= fft-start
RELEASE_FLOW         := $(FFT_FULL_DIR)/results/asap7/fft/base
RELEASE_FLOW_CONFIG  := $(FFT_FULL_DIR)/src/flow/config.mk
RELEASE_HOME         := blocks/fft
RELEASE_DESIGN       := blocks/fft/design.json
RELEASE_RUN          := blocks/fft/eco/run.tcl
RELEASE_SDC          := blocks/fft/sdc
RELEASE_SIGNOFF      := signoff/fft.toml signoff/fft.limits.toml
RELEASE_START_CHECKS := $(FFT_START_CHECKS)
RELEASE_DECK_CHECKS  := $(DECK_CHECKS)
RELEASE_CORES        ?= $(FFT_FULL_CORES)
RELEASE_FIGURES      ?= runs/fft-start.figures
RELEASE_RUN_LINES    := echo "\# Every round"
RELEASE_ECO_STAGE    :=
RELEASE_REFUSED      :=
else ifeq ($(RELEASE_BLOCK),fft_ci)
# The reduced start belongs to CI, so the release takes it as built
RELEASE_DIR          ?= $(BUILD)/release/fft_ci
RELEASE_START_TARGET ?=
RELEASE_FLOW         := $(FFT_CI_DIR)/results/asap7/fft_ci/base
RELEASE_FLOW_CONFIG  := $(FFT_CI_DIR)/src/flow/config_ci.mk
RELEASE_HOME         := blocks/fft
RELEASE_DESIGN       := blocks/fft/design.json
RELEASE_RUN          := blocks/fft/eco/run.tcl
RELEASE_SDC          := blocks/fft/sdc
RELEASE_SIGNOFF      := signoff/fft_ci.toml
RELEASE_START_CHECKS := $(FFT_START_CHECKS)
RELEASE_DECK_CHECKS  := $(DECK_CHECKS)
RELEASE_CORES        ?= $(FFT_CI_CORES)
RELEASE_FIGURES      ?= runs/fft-ci-start.figures
RELEASE_RUN_LINES    := echo "\# The reduced block routes one round"; echo "option rounds 1"
RELEASE_ECO_STAGE    := -D stage=eco
RELEASE_REFUSED      :=
else ifeq ($(RELEASE_BLOCK),fft_wide)
RELEASE_DIR          ?= $(FFT_WIDE_DIR)
RELEASE_START_TARGET ?= fft-wide-start
RELEASE_FLOW         := $(FFT_WIDE_DIR)/results/asap7/fft_wide/base
RELEASE_FLOW_CONFIG  := $(FFT_WIDE_DIR)/src/flow/config_wide.mk
RELEASE_HOME         := blocks/fft
RELEASE_DESIGN       := blocks/fft/design_wide.json
RELEASE_RUN          := $(FFT_WIDE_RUN)
RELEASE_SDC          := blocks/fft/sdc
RELEASE_SIGNOFF      := signoff/fft_wide.toml signoff/fft_wide.limits.toml
RELEASE_START_CHECKS := $(FFT_START_CHECKS)
RELEASE_DECK_CHECKS  := $(DECK_CHECKS)
RELEASE_CORES        ?= $(FFT_FULL_CORES)
RELEASE_FIGURES      ?= runs/fft-wide-start.figures
RELEASE_RUN_LINES    := echo "\# Every round"
RELEASE_ECO_STAGE    :=
RELEASE_REFUSED      :=

# Sign-off reads the 17-bit copy of fft_top.sv, which is built and never
# committed, so the release makes it first and keys its checks on it
RELEASE_GENERATED    := $(FFT_WIDE_RTL)/fft_top.sv
release-first release-start-signoff release-start-decks release-eco-signoff release-eco-decks \
release-noise-signoff release-noise-decks: fft-wide-rtl
else ifeq ($(RELEASE_BLOCK),ldpc)
RELEASE_DIR          ?= $(LDPC_DIR)
RELEASE_START_TARGET ?= ldpc-start
RELEASE_FLOW         := $(LDPC_RESULTS)
RELEASE_FLOW_CONFIG  := $(LDPC_DIR)/src/blocks/ldpc/flow/config.mk
RELEASE_HOME         := blocks/ldpc
RELEASE_DESIGN       := blocks/ldpc/design.json
RELEASE_RUN          := $(LDPC_RUN)
RELEASE_SDC          := $(LDPC_SDC)
RELEASE_SIGNOFF      := signoff/ldpc.toml signoff/ldpc.limits.toml
RELEASE_START_CHECKS := $(LDPC_START_CHECKS)
RELEASE_DECK_CHECKS  := $(LDPC_DECK_CHECKS)
RELEASE_CORES        ?= $(LDPC_CORES)
RELEASE_FIGURES      ?= runs/ldpc-start.figures
RELEASE_RUN_LINES    := echo "\# Every round"
RELEASE_ECO_STAGE    :=

# Refuse a probe's core period, which the SDC would take from the
# environment, and another work folder, since sign-off's configuration
# names the frozen start in build/ldpc
RELEASE_MOVED        := $(filter-out $(abspath build/ldpc),$(abspath $(LDPC_DIR)))
RELEASE_REFUSED      := $(if $(LDPC_CORE_PS),LDPC_CORE_PS is set)$(if $(LDPC_CORE_PS),$(if $(RELEASE_MOVED), and ))$(if \
                        $(RELEASE_MOVED),LDPC_DIR is not build/ldpc)
else
$(error RELEASE_BLOCK must be fft, fft_ci, fft_wide or ldpc, not $(RELEASE_BLOCK))
endif

RELEASE_START  := $(RELEASE_FLOW)/6_final.odb
RELEASE_KEYS   := $(RELEASE_DIR)/release/keys
RELEASE_ECO    := $(RELEASE_DIR)/eco
RELEASE_JUDGE  := $(RELEASE_DIR)/judge
RELEASE_NOISE  := $(RELEASE_DIR)/noise
RELEASE_STREAM := $(RELEASE_DIR)/stream

# The deck samples windows of the die by a seeded draw, and every layout
# of one release is checked with the same seed
RELEASE_DECK_SEED ?= 0

# What each stage reads, by content
RELEASE_TOOL    := bin/ecofix lib/ecofix scripts/start_inputs.tcl tool:openroad
# The noise routes replay a change list and route it, so the repair passes
# are not among their inputs
RELEASE_ROUTE   := bin/ecofix $(addprefix lib/ecofix/,main.tcl runfile.tcl validate.tcl load.tcl \
                   parasitics.tcl edits.tcl changelist.tcl digest.tcl proc.tcl worker.tcl route.tcl \
                   extract.tcl) scripts/start_inputs.tcl tool:openroad
RELEASE_JUDGING := bin/ecofix-judge lib/judge scripts/judge_prepare.tcl tool:openroad tool:sta
RELEASE_INPUTS  := $(RELEASE_RUN) $(RELEASE_SDC)
RELEASE_CHECKS  := $(RELEASE_SIGNOFF) signoff/pending $(RELEASE_DESIGN) $(RELEASE_HOME)/rtl \
                   $(RELEASE_GENERATED) $(RELEASE_SDC) $(RELEASE_HOME)/sim tool:signoff
RELEASE_GDS     := scripts/stream_gds.sh $(dir $(RELEASE_FLOW_CONFIG)) $(FLOW_HOME)/Makefile \
                   $(FLOW_HOME)/util/def2stream.py $(FLOW_HOME)/util/generate_klayout_tech.py \
                   $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt tool:openroad tool:klayout
RELEASE_DECKS   := $(RELEASE_SIGNOFF) signoff/pending $(RELEASE_DESIGN) $(RELEASE_GENERATED) \
                   $(FLOW_HOME)/platforms/asap7/drc/asap7.lydrc tool:signoff tool:klayout

# Run a stage unless its key matches and its outputs exist: $(1) stage,
# $(2) earlier stages whose keys it takes, $(3) input files and folders,
# $(4) outputs, $(5) a setting, $(6) the target that does the work
define release_stage
	@if scripts/stage_key.sh check $(RELEASE_KEYS) $(1) -after "$(2)" -outputs "$(4)" -setting '$(5)' -- $(3); then \
	  true; \
	else \
	  status=$$?; [ $$status -eq 1 ] || exit $$status; \
	  echo "release: $(1) starts at $$(date +%H:%M:%S)"; started=$$(date +%s); \
	  $(MAKE) --no-print-directory $(6) && scripts/stage_key.sh store $(RELEASE_KEYS) $(1) && \
	  echo "release: $(1) done in $$(( $$(date +%s) - started )) s"; \
	fi
endef

.PHONY: release release-first release-start release-start-signoff release-start-judge release-start-check \
        release-start-decks release-noise-ps release-eco release-eco-signoff release-eco-judge \
        release-eco-stream release-eco-decks release-noise release-noise-signoff release-noise-judge \
        release-noise-stream release-noise-decks release-compare release-summary

# The stages before ecofix, alone, so that the eco stage, the release's
# largest process, can be started when the machine has the memory for it
release-first:
	$(if $(RELEASE_REFUSED),@echo "release: $(RELEASE_BLOCK) refused because $(RELEASE_REFUSED)"; exit 1)
	@echo "release: $(RELEASE_BLOCK) in $(RELEASE_DIR), started $$(date '+%F %H:%M:%S')"
	@mkdir -p $(RELEASE_DIR)/release
	$(if $(RELEASE_START_TARGET),$(MAKE) --no-print-directory $(RELEASE_START_TARGET),@echo "release: the start in $(RELEASE_FLOW) is taken as built")
	$(call release_stage,start,,$(RELEASE_START) $(RELEASE_FLOW)/6_final.gds $(RELEASE_FLOW)/1_2_yosys.v,,,release-start)
	$(call release_stage,start-signoff,start,$(RELEASE_CHECKS),$(RELEASE_DIR)/signoff/report.json,,release-start-signoff)
	$(call release_stage,start-judge,start start-signoff,$(RELEASE_TOOL) $(RELEASE_JUDGING) $(RELEASE_INPUTS),$(RELEASE_JUDGE)/start/judge.json,,release-start-judge)
	$(call release_stage,start-check,start-signoff start-judge,$(RELEASE_FIGURES) scripts/release_summary.tcl,$(RELEASE_DIR)/release/start.figures,,release-start-check)
	$(call release_stage,start-decks,start,$(RELEASE_DECKS),$(RELEASE_DIR)/decks_start/report.json,seed $(RELEASE_DECK_SEED),release-start-decks)
	$(call release_stage,noise-ps,start,$(RELEASE_ROUTE) $(RELEASE_JUDGING) $(RELEASE_INPUTS) scripts/noise_ps.tcl,$(RELEASE_DIR)/noise_ps/noise_ps.txt,,release-noise-ps)
	@tclsh scripts/release_summary.tcl noise-option $(RELEASE_DIR)/noise_ps/noise_ps.txt $(RELEASE_RUN) \
	  $(RELEASE_DIR)/release/noise_ps.option

release: release-first
	$(call release_stage,eco,start,$(RELEASE_TOOL) $(RELEASE_INPUTS) $(RELEASE_DIR)/release/noise_ps.option,$(RELEASE_ECO)/out/final.odb $(RELEASE_ECO)/out/changes.tcl,$(RELEASE_RUN_LINES),release-eco)
	@$(MAKE) --no-print-directory -j3 release-after-eco
	$(call release_stage,summary,start-signoff start-judge start-check start-decks noise-ps eco eco-signoff eco-judge eco-decks noise-signoff noise-judge noise-decks compare,scripts/release_summary.tcl scripts/bars.tcl,$(RELEASE_DIR)/release/summary.txt,,release-summary)
	@cat $(RELEASE_DIR)/release/summary.txt
	@grep -q '^release: every bar met' $(RELEASE_DIR)/release/summary.txt || \
	  { echo "release: bars missed, see $(RELEASE_DIR)/release/summary.txt"; exit 1; }

# The three chains after ecofix share no output, so they run side by side
.PHONY: release-after-eco release-chain-eco release-chain-noise release-chain-compare
release-after-eco: release-chain-eco release-chain-noise release-chain-compare

release-chain-eco:
	$(call release_stage,eco-signoff,eco,$(RELEASE_CHECKS),$(RELEASE_DIR)/signoff_eco/report.json,$(RELEASE_ECO_STAGE),release-eco-signoff)
	$(call release_stage,eco-judge,eco eco-signoff,$(RELEASE_JUDGING),$(RELEASE_JUDGE)/eco/judge.json,,release-eco-judge)
	$(call release_stage,eco-stream,eco,$(RELEASE_GDS),$(RELEASE_STREAM)/eco.gds,,release-eco-stream)
	$(call release_stage,eco-decks,eco eco-stream,$(RELEASE_DECKS),$(RELEASE_DIR)/decks_eco/report.json,seed $(RELEASE_DECK_SEED),release-eco-decks)

release-chain-noise:
	$(call release_stage,noise,eco,$(RELEASE_ROUTE),$(RELEASE_NOISE)/noise.odb,,release-noise)
	$(call release_stage,noise-signoff,noise,$(RELEASE_CHECKS),$(RELEASE_DIR)/signoff_noise/report.json,,release-noise-signoff)
	$(call release_stage,noise-judge,eco noise noise-signoff,$(RELEASE_JUDGING),$(RELEASE_JUDGE)/noise/judge.json,,release-noise-judge)
	$(call release_stage,noise-stream,noise,$(RELEASE_GDS),$(RELEASE_STREAM)/noise.gds,,release-noise-stream)
	$(call release_stage,noise-decks,noise noise-stream,$(RELEASE_DECKS),$(RELEASE_DIR)/decks_noise/report.json,seed $(RELEASE_DECK_SEED),release-noise-decks)

release-chain-compare:
	$(call release_stage,compare,eco,$(RELEASE_TOOL) $(RELEASE_JUDGING) scripts/compare_repair.tcl,$(RELEASE_DIR)/compare/judge/judge.json,,release-compare)

# The stages' work

# Sign-off's decks on a layout: $(1) database, $(2) its GDS, $(3) folder,
# $(4) more sign-off arguments. A failing verdict is a finding of the
# summary, which compares every item with the noise reference's, so only
# an unwritten report stops here. The log goes beside the folder, because
# sign-off empties the folder first.
define release_decks
	@echo "release: decks on $(1), log $(3).log"
	@signoff run $(firstword $(RELEASE_SIGNOFF)) -D odb=$(1) -D gds=$(2) $(4) --only $(RELEASE_DECK_CHECKS) \
	  --seed $(RELEASE_DECK_SEED) -j $(RELEASE_CORES) --out $(3) > $(3).log 2>&1; \
	  status=$$?; tail -20 $(3).log; \
	  [ $$status -le 1 ] && [ -f $(3)/report.json ] || { echo "release: decks ended with status $$status"; exit 1; }
endef

release-start:
	@test -f $(RELEASE_START) || { echo "release: no start database $(RELEASE_START)"; exit 1; }
	@echo "release: start $(RELEASE_START)"

# The start is frozen, so a failing sign-off verdict on it stops nothing
# as long as the report is written. The start check then holds its
# figures to the record.
release-start-signoff:
	@rm -rf $(RELEASE_DIR)/signoff
	@echo "release: sign-off of the start, log $(RELEASE_DIR)/signoff.log"
	@signoff run $(firstword $(RELEASE_SIGNOFF)) --only $(RELEASE_START_CHECKS) -j $(RELEASE_CORES) \
	  --out $(RELEASE_DIR)/signoff > $(RELEASE_DIR)/signoff.log 2>&1; \
	  status=$$?; tail -40 $(RELEASE_DIR)/signoff.log; \
	  [ $$status -le 1 ] && [ -f $(RELEASE_DIR)/signoff/report.json ] || \
	  { echo "release: sign-off of the start ended with status $$status"; exit 1; }

release-start-judge:
	$(call eco_inputs,$(RELEASE_JUDGE)/inputs,$(RELEASE_START),echo "# The judge's run file",$(RELEASE_RUN),$(RELEASE_SDC))
	$(call judge_signoff,$(RELEASE_DIR)/signoff,$(RELEASE_JUDGE)/inputs/run.tcl,$(RELEASE_START),$(RELEASE_JUDGE)/start)

release-start-check:
	@tclsh scripts/release_summary.tcl start-check $(RELEASE_FIGURES) $(RELEASE_DIR)/signoff \
	  $(RELEASE_JUDGE)/start $(RELEASE_DIR)/release/start.figures

# The start's own GDS, from the flow
release-start-decks:
	$(call release_decks,$(RELEASE_START),$(RELEASE_FLOW)/6_final.gds,$(RELEASE_DIR)/decks_start,)

release-noise-ps:
	$(call eco_inputs,$(RELEASE_DIR)/noise_ps_run,$(RELEASE_START),echo "# The noise_ps measurement",$(RELEASE_RUN),$(RELEASE_SDC))
	@tclsh scripts/noise_ps.tcl -run $(RELEASE_DIR)/noise_ps_run/run.tcl -out $(RELEASE_DIR)/noise_ps -jobs 4

release-eco:
	$(call eco_run,$(RELEASE_ECO),$(RELEASE_START),$(RELEASE_RUN_LINES); cat $(RELEASE_DIR)/release/noise_ps.option,release-eco,$(RELEASE_RUN),$(RELEASE_SDC))

# A failing verdict on the result or the noise reference is a finding of
# the summary, which reads every item, so only a sign-off error stops here
release-eco-signoff:
	@test -f $(RELEASE_ECO)/out/final.odb || { echo "release: no ecofix result"; exit 1; }
	$(call eco_signoff,$(firstword $(RELEASE_SIGNOFF)),$(RELEASE_ECO)/out/final.odb,$(RELEASE_DIR)/signoff_eco,$(RELEASE_CORES),$(RELEASE_ECO_STAGE),1)

release-eco-judge:
	$(call judge_signoff,$(RELEASE_DIR)/signoff_eco,$(RELEASE_ECO)/run.tcl,$(RELEASE_ECO)/out/final.odb,$(RELEASE_JUDGE)/eco)

release-eco-stream:
	@scripts/stream_gds.sh $(RELEASE_ECO)/out/final.odb $(RELEASE_FLOW_CONFIG) $(RELEASE_STREAM)/eco.gds

release-eco-decks:
	$(call release_decks,$(RELEASE_ECO)/out/final.odb,$(RELEASE_STREAM)/eco.gds,$(RELEASE_DIR)/decks_eco,$(RELEASE_ECO_STAGE))

release-noise:
	@test -f $(RELEASE_ECO)/out/changes.tcl || { echo "release: no change list"; exit 1; }
	$(call noise_run,$(RELEASE_ECO),$(RELEASE_NOISE))

release-noise-signoff:
	$(call eco_signoff,$(firstword $(RELEASE_SIGNOFF)),$(RELEASE_NOISE)/noise.odb,$(RELEASE_DIR)/signoff_noise,$(RELEASE_CORES),,1)

release-noise-judge:
	$(call judge_signoff,$(RELEASE_DIR)/signoff_noise,$(RELEASE_ECO)/run.tcl,$(RELEASE_NOISE)/noise.odb,$(RELEASE_JUDGE)/noise)

release-noise-stream:
	@scripts/stream_gds.sh $(RELEASE_NOISE)/noise.odb $(RELEASE_FLOW_CONFIG) $(RELEASE_STREAM)/noise.gds

release-noise-decks:
	$(call release_decks,$(RELEASE_NOISE)/noise.odb,$(RELEASE_STREAM)/noise.gds,$(RELEASE_DIR)/decks_noise,)

release-compare:
	$(MAKE) --no-print-directory compare COMPARE_RUN=$(RELEASE_ECO)/run.tcl COMPARE_OUT=$(RELEASE_DIR)/compare

release-summary:
	@tclsh scripts/release_summary.tcl summary -block $(RELEASE_BLOCK) -dir $(RELEASE_DIR) \
	  -out $(RELEASE_DIR)/release/summary.txt > /dev/null
