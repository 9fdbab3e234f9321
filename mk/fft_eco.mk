# ecofix on the fft blocks

# Run folder for a block's run file: $(1) folder, $(2) start database,
# $(3) shell commands whose output is appended to the run file, $(4) the
# run file and $(5) the constraints folder, the fft's if not given. The
# folder gets links to the platform and the constraints, a copy of the
# start, and the start's netlist and parasitics, extracted in a process of
# their own.
define eco_inputs
	@test -f $(2) || { echo "eco: no start database $(2)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/start
	@ln -s $(FLOW_HOME)/platforms/asap7 $(1)/platform
	@ln -s $(ROOT)/$(or $(5),blocks/fft/sdc) $(1)/sdc
	@cp $(2) $(1)/start/start.odb
	@echo "eco: netlist and parasitics of the start in $(1)"
	@START_DB=$(1)/start/start.odb START_OUT=$(1)/start \
	  START_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -no_init -no_splash -exit scripts/start_inputs.tcl > $(1)/start/inputs.log 2>&1 || \
	  { tail -20 $(1)/start/inputs.log; exit 1; }
	@{ cat $(or $(4),blocks/fft/eco/run.tcl); echo; $(3); } > $(1)/run.tcl
endef

# ecofix with every round: $(1) run folder, $(2) start database, $(3) shell
# commands whose output ends the run file, $(4) name in messages, $(5) run
# file and $(6) constraints folder, the fft's if not given
define eco_run
	$(call eco_inputs,$(1),$(2),$(3),$(5),$(6))
	@/usr/bin/time -v -o $(1)/time.txt bin/ecofix run $(1)/run.tcl; \
	  status=$$?; echo "$(4): ecofix ended with status $$status"; [ $$status -le 1 ]
	@sed -n '1,80p' $(1)/out/report.txt
endef

# The planner alone for one round with no route: $(1) run folder, $(2)
# start database, $(3) name in messages, $(4) run file and $(5) constraints
# folder, the fft's if not given
define eco_plan
	$(call eco_inputs,$(1),$(2),echo "# The planner alone",$(4),$(5))
	@/usr/bin/time -v -o $(1)/time.txt bin/ecofix run $(1)/run.tcl -no_route; \
	  status=$$?; echo "$(3): ecofix ended with status $$status"; [ $$status -le 1 ]
endef

# The same routes on the start with no netlist change: $(1) ecofix's run
# folder, $(2) noise folder
define noise_run
	@rm -rf $(2) && mkdir -p $(2)
	@/usr/bin/time -v -o $(2)/time.txt bin/ecofix noise -db $(1)/start/start.odb \
	  -changes $(1)/out/changes.tcl -out $(2)/noise.odb -run $(1)/run.tcl
endef

# The judge of a database on the parasitics of its sign-off, which names
# its corners SS and FF where the run file has slow and fast: $(1) sign-off
# folder, $(2) run file, $(3) database, $(4) judge folder
define judge_signoff
	@mkdir -p $(4)_spef
	@ln -sf $(abspath $(1))/parasitics/SS.spef $(4)_spef/slow.spef
	@ln -sf $(abspath $(1))/parasitics/FF.spef $(4)_spef/fast.spef
	$(MAKE) --no-print-directory judge JUDGE_RUN=$(2) JUDGE_DB=$(3) JUDGE_OUT=$(4) \
	  JUDGE_SPEF_DIR=$(4)_spef JUDGE_JOBS=4
endef

# Sign-off groups that bear on an ECO: $(1) configuration, $(2) database,
# $(3) folder, $(4) cores, $(5) more sign-off arguments, $(6) the highest
# sign-off status that still counts as a run. The log goes beside the
# folder, because sign-off empties the folder first.
define eco_signoff
	@mkdir -p $(dir $(3))
	signoff run $(1) -D odb=$(2) $(5) --only $(SIGNOFF_CI_CHECKS) -j $(4) --out $(3) > $(3).log 2>&1; \
	  status=$$?; tail -40 $(3).log; \
	  [ $$status -le $(6) ] && [ -f $(3)/report.json ] || { echo "signoff: status $$status, see $(3).log"; exit 1; }
endef

# The full-size fft: the planner alone (R15), the run with all its rounds,
# the noise reference, the comparison run, and the judge of each
FFT_FINAL     := $(FFT_FULL_DIR)/results/asap7/fft/base/6_final.odb
FFT_PLAN_DIR  := $(FFT_FULL_DIR)/plan
FFT_ECO_DIR   := $(FFT_FULL_DIR)/eco
FFT_NOISE_DIR := $(FFT_FULL_DIR)/noise
FFT_JUDGE_DIR := $(FFT_FULL_DIR)/judge

.PHONY: fft-plan fft-eco fft-noise fft-compare fft-judge-start fft-judge-eco fft-judge-noise \
        fft-eco-signoff fft-noise-signoff

# A planned round with no route: the gain that the planner predicts
fft-plan:
	$(call eco_plan,$(FFT_PLAN_DIR),$(FFT_FINAL),fft-plan)

# Every round, as a block owner runs it
fft-eco:
	$(call eco_run,$(FFT_ECO_DIR),$(FFT_FINAL),echo "# Every round",fft-eco)

# The same routes on the start with no netlist change
fft-noise:
	@test -f $(FFT_ECO_DIR)/out/changes.tcl || { echo "fft-noise: no change list; run make fft-eco"; exit 1; }
	$(call noise_run,$(FFT_ECO_DIR),$(FFT_NOISE_DIR))

# OpenROAD's own repair on the same start
fft-compare:
	@test -f $(FFT_ECO_DIR)/run.tcl || { echo "fft-compare: no run file; run make fft-eco"; exit 1; }
	$(MAKE) --no-print-directory compare COMPARE_RUN=$(FFT_ECO_DIR)/run.tcl COMPARE_OUT=$(FFT_FULL_DIR)/compare

# The judge, on sign-off's parasitics where sign-off has run
fft-judge-start:
	@test -d $(FFT_FULL_DIR)/signoff/parasitics || { echo "fft-judge-start: run make fft-signoff first"; exit 1; }
	$(call eco_inputs,$(FFT_JUDGE_DIR)/inputs,$(FFT_FINAL),echo "# The judge's run file")
	$(call judge_signoff,$(FFT_FULL_DIR)/signoff,$(FFT_JUDGE_DIR)/inputs/run.tcl,$(FFT_FINAL),$(FFT_JUDGE_DIR)/start)

fft-judge-eco:
	@test -d $(FFT_FULL_DIR)/signoff_eco/parasitics || { echo "fft-judge-eco: run make fft-eco-signoff first"; exit 1; }
	$(call judge_signoff,$(FFT_FULL_DIR)/signoff_eco,$(FFT_ECO_DIR)/run.tcl,$(FFT_ECO_DIR)/out/final.odb,$(FFT_JUDGE_DIR)/eco)

fft-judge-noise:
	@test -d $(FFT_FULL_DIR)/signoff_noise/parasitics || { echo "fft-judge-noise: run make fft-noise-signoff first"; exit 1; }
	$(call judge_signoff,$(FFT_FULL_DIR)/signoff_noise,$(FFT_ECO_DIR)/run.tcl,$(FFT_NOISE_DIR)/noise.odb,$(FFT_JUDGE_DIR)/noise)

# Sign-off on ecofix's result and on the noise reference. The noise
# reference changes no netlist, so the frozen and equivalence checks hold
# it to the start as well.
fft-eco-signoff:
	@test -f $(FFT_ECO_DIR)/out/final.odb || { echo "fft-eco-signoff: no ecofix result"; exit 1; }
	$(call eco_signoff,signoff/fft.toml,$(FFT_ECO_DIR)/out/final.odb,$(FFT_FULL_DIR)/signoff_eco,$(FFT_FULL_CORES),,0)

fft-noise-signoff:
	@test -f $(FFT_NOISE_DIR)/noise.odb || { echo "fft-noise-signoff: no noise reference; run make fft-noise"; exit 1; }
	$(call eco_signoff,signoff/fft.toml,$(FFT_NOISE_DIR)/noise.odb,$(FFT_FULL_DIR)/signoff_noise,$(FFT_FULL_CORES),,0)

# A small placement picture of a database, edited cells in red:
# PICTURE_DB, PICTURE_PNG and, for an ECO, PICTURE_CHANGES (its change list)
PICTURE_DB      ?=
PICTURE_PNG     ?=
PICTURE_CHANGES ?=

.PHONY: picture
picture:
	@test -f "$(PICTURE_DB)" || { echo "picture: PICTURE_DB is not a file"; exit 2; }
	@mkdir -p $(BUILD)/picture
	@PICTURE_DB=$(PICTURE_DB) PICTURE_OUT=$(BUILD)/picture/dump.txt PICTURE_CHANGES=$(PICTURE_CHANGES) \
	  openroad -no_init -no_splash -exit scripts/placement_dump.tcl > $(BUILD)/picture/dump.log 2>&1 || \
	  { tail -5 $(BUILD)/picture/dump.log; exit 1; }
	@python3 scripts/placement_picture.py $(BUILD)/picture/dump.txt $(PICTURE_PNG)

# Threshold-voltage mix of a database: VT_DB
VT_DB ?= $(FFT_FINAL)

.PHONY: vt-mix
vt-mix:
	@test -f "$(VT_DB)" || { echo "vt-mix: VT_DB $(VT_DB) is not a file"; exit 2; }
	@VT_DB=$(VT_DB) openroad -no_init -no_splash -exit scripts/vt_mix.tcl 2>&1 | grep '^vt_mix:'

# The widened fft's start, judged like the fft's
FFT_WIDE_FINAL := $(FFT_WIDE_DIR)/results/asap7/fft_wide/base/6_final.odb
FFT_WIDE_RUN   := blocks/fft/eco/run_wide.tcl

.PHONY: fft-wide-judge-start
fft-wide-judge-start:
	@test -d $(FFT_WIDE_DIR)/signoff/parasitics || { echo "fft-wide-judge-start: run make fft-wide-signoff first"; exit 1; }
	$(call eco_inputs,$(FFT_WIDE_DIR)/judge/inputs,$(FFT_WIDE_FINAL),echo "# The judge's run file",$(FFT_WIDE_RUN))
	$(call judge_signoff,$(FFT_WIDE_DIR)/signoff,$(FFT_WIDE_DIR)/judge/inputs/run.tcl,$(FFT_WIDE_FINAL),$(FFT_WIDE_DIR)/judge/start)

# Write the widened start's figures record from its sign-off and judge
.PHONY: fft-wide-figures
fft-wide-figures:
	@test -f $(FFT_WIDE_DIR)/judge/start/judge.json || \
	  { echo "fft-wide-figures: run make fft-wide-signoff and make fft-wide-judge-start first"; exit 1; }
	@tclsh scripts/release_summary.tcl figures $(FFT_WIDE_DIR)/signoff $(FFT_WIDE_DIR)/judge/start \
	  runs/fft-wide-start.figures -title "Start figures of the widened fft"
