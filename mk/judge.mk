# Judge, noise run, comparison run and route trial

JUDGE_DIR    := $(BUILD)/judge
JUDGE_JOBS   ?= 4
OPENROAD_RUN := openroad -no_init -no_splash -exit

# Judge a routed database: JUDGE_RUN (run file), JUDGE_DB and JUDGE_OUT.
# Give JUDGE_SPEF_DIR (sign-off's OUT/parasitics) to time sign-off's own
# extraction, otherwise the database is extracted with the run file's rules.
JUDGE_RUN      ?=
JUDGE_DB       ?=
JUDGE_OUT      ?= $(JUDGE_DIR)/result
JUDGE_SPEF_DIR ?=

.PHONY: judge noise compare route-trial judge-ci

judge:
	@test -f "$(JUDGE_RUN)" || { echo "judge: JUDGE_RUN is not a file"; exit 2; }
	@test -f "$(JUDGE_DB)" || { echo "judge: JUDGE_DB is not a file"; exit 2; }
	@echo "judge: inputs of $(JUDGE_DB)"
	@JUDGE_RUN=$(JUDGE_RUN) JUDGE_DB=$(JUDGE_DB) JUDGE_OUT=$(JUDGE_OUT) JUDGE_SPEF_DIR=$(JUDGE_SPEF_DIR) \
	  $(OPENROAD_RUN) scripts/judge_prepare.tcl > $(JUDGE_OUT).prepare.log 2>&1 || \
	  { tail -5 $(JUDGE_OUT).prepare.log; exit 1; }
	bin/ecofix-judge $(JUDGE_OUT)/judge.cfg -out $(JUDGE_OUT) -jobs $(JUDGE_JOBS)

# Noise reference: the change list's routes on the start, with no edit
NOISE_DB      ?=
NOISE_CHANGES ?=
NOISE_OUT     ?= $(JUDGE_DIR)/noise.odb
NOISE_RUN     ?=

noise:
	@mkdir -p $(dir $(NOISE_OUT))
	NOISE_ARGS="$$(printf '%s\n' -db $(NOISE_DB) -changes $(NOISE_CHANGES) -out $(NOISE_OUT) \
	  $(if $(NOISE_RUN),-run $(NOISE_RUN)))" $(OPENROAD_RUN) scripts/noise_route.tcl

# Comparison: OpenROAD's own repair on the same start, then judged
COMPARE_RUN ?=
COMPARE_OUT ?= $(JUDGE_DIR)/compare

compare:
	@test -f "$(COMPARE_RUN)" || { echo "compare: COMPARE_RUN is not a file"; exit 2; }
	COMPARE_RUN=$(COMPARE_RUN) COMPARE_OUT=$(COMPARE_OUT) $(OPENROAD_RUN) scripts/compare_repair.tcl
	$(MAKE) --no-print-directory judge JUDGE_RUN=$(COMPARE_RUN) JUDGE_DB=$(COMPARE_OUT)/final.odb \
	  JUDGE_OUT=$(COMPARE_OUT)/judge JUDGE_SPEF_DIR=$(COMPARE_OUT)/spef

# Route, extraction and route check on a routed block, with bad inputs
TRIAL_RUN ?=
TRIAL_OUT ?= $(JUDGE_DIR)/trial

route-trial:
	@test -f "$(TRIAL_RUN)" || { echo "route-trial: TRIAL_RUN is not a file"; exit 2; }
	TRIAL_RUN=$(TRIAL_RUN) TRIAL_OUT=$(TRIAL_OUT) $(OPENROAD_RUN) scripts/route_trial.tcl

# CI: the reduced fft's ECO result, judged in fresh sta processes
JUDGE_CI_RUN ?= $(FFT_CI_DIR)/eco/run.tcl
JUDGE_CI_DB  ?= $(FFT_CI_DIR)/eco/out/final.odb

judge-ci:
	@echo "judge-ci: the start"
	@$(MAKE) --no-print-directory judge JUDGE_RUN=$(JUDGE_CI_RUN) JUDGE_DB=$(FFT_CI_DIR)/eco/start/start.odb \
	  JUDGE_OUT=$(FFT_CI_DIR)/judge_start
	@echo "judge-ci: the result"
	@$(MAKE) --no-print-directory judge JUDGE_RUN=$(JUDGE_CI_RUN) JUDGE_DB=$(JUDGE_CI_DB) \
	  JUDGE_OUT=$(FFT_CI_DIR)/judge
