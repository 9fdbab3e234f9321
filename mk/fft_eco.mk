# ecofix on the fft blocks

# Run folder for the fft's run file: $(1) folder, $(2) start database,
# $(3) shell commands whose output is appended to the run file. The folder
# gets links to the platform and the constraints, a copy of the start, and
# the start's netlist and parasitics, extracted in a process of their own.
define eco_inputs
	@test -f $(2) || { echo "eco: no start database $(2)"; exit 1; }
	@rm -rf $(1) && mkdir -p $(1)/start
	@ln -s $(FLOW_HOME)/platforms/asap7 $(1)/platform
	@ln -s $(ROOT)/blocks/fft/sdc $(1)/sdc
	@cp $(2) $(1)/start/start.odb
	@echo "eco: netlist and parasitics of the start in $(1)"
	@START_DB=$(1)/start/start.odb START_OUT=$(1)/start \
	  START_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	  openroad -no_init -no_splash -exit scripts/start_inputs.tcl > $(1)/start/inputs.log 2>&1 || \
	  { tail -20 $(1)/start/inputs.log; exit 1; }
	@{ cat blocks/fft/eco/run.tcl; echo; $(3); } > $(1)/run.tcl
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
	$(call eco_inputs,$(FFT_PLAN_DIR),$(FFT_FINAL),echo "# The planner alone")
	@/usr/bin/time -v -o $(FFT_PLAN_DIR)/time.txt bin/ecofix run $(FFT_PLAN_DIR)/run.tcl -no_route; \
	  status=$$?; echo "fft-plan: ecofix ended with status $$status"; [ $$status -le 1 ]

# Every round, as a block owner runs it
fft-eco:
	$(call eco_inputs,$(FFT_ECO_DIR),$(FFT_FINAL),echo "# Every round")
	@/usr/bin/time -v -o $(FFT_ECO_DIR)/time.txt bin/ecofix run $(FFT_ECO_DIR)/run.tcl; \
	  status=$$?; echo "fft-eco: ecofix ended with status $$status"; [ $$status -le 1 ]
	@sed -n '1,80p' $(FFT_ECO_DIR)/out/report.txt

# The same routes on the start with no netlist change
fft-noise:
	@test -f $(FFT_ECO_DIR)/out/changes.tcl || { echo "fft-noise: no change list; run make fft-eco"; exit 1; }
	@rm -rf $(FFT_NOISE_DIR) && mkdir -p $(FFT_NOISE_DIR)
	@/usr/bin/time -v -o $(FFT_NOISE_DIR)/time.txt bin/ecofix noise -db $(FFT_ECO_DIR)/start/start.odb \
	  -changes $(FFT_ECO_DIR)/out/changes.tcl -out $(FFT_NOISE_DIR)/noise.odb -run $(FFT_ECO_DIR)/run.tcl

# OpenROAD's own repair on the same start
fft-compare:
	@test -f $(FFT_ECO_DIR)/run.tcl || { echo "fft-compare: no run file; run make fft-eco"; exit 1; }
	$(MAKE) --no-print-directory compare COMPARE_RUN=$(FFT_ECO_DIR)/run.tcl COMPARE_OUT=$(FFT_FULL_DIR)/compare

# The judge, on sign-off's parasitics where sign-off has run. Sign-off names
# its corners SS and FF, the run file slow and fast.
fft-judge-start:
	@test -d $(FFT_FULL_DIR)/signoff/parasitics || { echo "fft-judge-start: run make fft-signoff first"; exit 1; }
	$(call eco_inputs,$(FFT_JUDGE_DIR)/inputs,$(FFT_FINAL),echo "# The judge's run file")
	@mkdir -p $(FFT_JUDGE_DIR)/start_spef
	@ln -sf $(ROOT)/$(FFT_FULL_DIR)/signoff/parasitics/SS.spef $(FFT_JUDGE_DIR)/start_spef/slow.spef
	@ln -sf $(ROOT)/$(FFT_FULL_DIR)/signoff/parasitics/FF.spef $(FFT_JUDGE_DIR)/start_spef/fast.spef
	$(MAKE) --no-print-directory judge JUDGE_RUN=$(FFT_JUDGE_DIR)/inputs/run.tcl JUDGE_DB=$(FFT_FINAL) \
	  JUDGE_OUT=$(FFT_JUDGE_DIR)/start JUDGE_SPEF_DIR=$(FFT_JUDGE_DIR)/start_spef JUDGE_JOBS=4

fft-judge-eco:
	@test -d $(FFT_FULL_DIR)/signoff_eco/parasitics || { echo "fft-judge-eco: run make fft-eco-signoff first"; exit 1; }
	@mkdir -p $(FFT_JUDGE_DIR)/eco_spef
	@ln -sf $(ROOT)/$(FFT_FULL_DIR)/signoff_eco/parasitics/SS.spef $(FFT_JUDGE_DIR)/eco_spef/slow.spef
	@ln -sf $(ROOT)/$(FFT_FULL_DIR)/signoff_eco/parasitics/FF.spef $(FFT_JUDGE_DIR)/eco_spef/fast.spef
	$(MAKE) --no-print-directory judge JUDGE_RUN=$(FFT_ECO_DIR)/run.tcl JUDGE_DB=$(FFT_ECO_DIR)/out/final.odb \
	  JUDGE_OUT=$(FFT_JUDGE_DIR)/eco JUDGE_SPEF_DIR=$(FFT_JUDGE_DIR)/eco_spef JUDGE_JOBS=4

fft-judge-noise:
	@test -d $(FFT_FULL_DIR)/signoff_noise/parasitics || { echo "fft-judge-noise: run make fft-noise-signoff first"; exit 1; }
	@mkdir -p $(FFT_JUDGE_DIR)/noise_spef
	@ln -sf $(ROOT)/$(FFT_FULL_DIR)/signoff_noise/parasitics/SS.spef $(FFT_JUDGE_DIR)/noise_spef/slow.spef
	@ln -sf $(ROOT)/$(FFT_FULL_DIR)/signoff_noise/parasitics/FF.spef $(FFT_JUDGE_DIR)/noise_spef/fast.spef
	$(MAKE) --no-print-directory judge JUDGE_RUN=$(FFT_ECO_DIR)/run.tcl JUDGE_DB=$(FFT_NOISE_DIR)/noise.odb \
	  JUDGE_OUT=$(FFT_JUDGE_DIR)/noise JUDGE_SPEF_DIR=$(FFT_JUDGE_DIR)/noise_spef JUDGE_JOBS=4

# Sign-off groups that bear on an ECO, on ecofix's result and on the noise
# reference. The noise reference changes no netlist, so the frozen and
# equivalence checks hold it to the start as well.
fft-eco-signoff:
	@test -f $(FFT_ECO_DIR)/out/final.odb || { echo "fft-eco-signoff: no ecofix result"; exit 1; }
	signoff run signoff/fft.toml -D odb=$(FFT_ECO_DIR)/out/final.odb --only $(SIGNOFF_CI_CHECKS) \
	  -j $(FFT_FULL_CORES) --out $(FFT_FULL_DIR)/signoff_eco | tail -40

fft-noise-signoff:
	@test -f $(FFT_NOISE_DIR)/noise.odb || { echo "fft-noise-signoff: no noise reference; run make fft-noise"; exit 1; }
	signoff run signoff/fft.toml -D odb=$(FFT_NOISE_DIR)/noise.odb --only $(SIGNOFF_CI_CHECKS) \
	  -j $(FFT_FULL_CORES) --out $(FFT_FULL_DIR)/signoff_noise | tail -40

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
