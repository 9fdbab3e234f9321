# CI

CI_DIR := $(BUILD)/ci
CI_FLOW_CORES ?= 10

# The flow and its round are CI's longest chain, so the checks beside it
# run at a lower priority and take the cores that the flow leaves
CI_SIDE := nice -n 10

.PHONY: ci ci-clean
# The reduced flow and the ecofix round on its start, which take most of
# the cores, run beside the rest: the small cases are built first, and then
# the unit tests run beside the benches and the planted faults, which need
# the cases too
ci: ci-clean
	@echo "ci: unit tests, bench and planted faults beside the reduced fft flow and its round, logs in $(CI_DIR)"
	@{ STAGE_LOG_DIR=$(CI_DIR) scripts/stage.sh fft-ci-start \
	     $(MAKE) --no-print-directory fft-ci-start FFT_CI_CORES=$(CI_FLOW_CORES) > $(CI_DIR)/fft-ci-start.out 2>&1 || \
	     { tail -3 $(CI_DIR)/fft-ci-start.out; exit 1; }; \
	   tail -3 $(CI_DIR)/fft-ci-start.out; \
	   STAGE_LOG_DIR=$(CI_DIR) ECOFIX_THREADS=$(CI_FLOW_CORES) scripts/stage.sh eco-ci $(MAKE) --no-print-directory eco-ci && \
	   STAGE_LOG_DIR=$(CI_DIR) scripts/stage.sh judge-ci $(MAKE) --no-print-directory judge-ci && \
	   STAGE_LOG_DIR=$(CI_DIR) scripts/stage.sh bars-ci $(MAKE) --no-print-directory bars-ci && \
	   STAGE_LOG_DIR=$(CI_DIR) scripts/stage.sh signoff-ci $(MAKE) --no-print-directory signoff-ci; \
	 } > $(CI_DIR)/flow-round.out 2>&1 & \
	  flow=$$!; \
	  STAGE_LOG_DIR=$(CI_DIR) $(CI_SIDE) scripts/stage.sh cases $(MAKE) --no-print-directory cases CASE_JOBS=3; \
	  cases=$$?; \
	  { STAGE_LOG_DIR=$(CI_DIR) $(CI_SIDE) scripts/stage.sh periods $(MAKE) --no-print-directory periods; \
	    periods=$$?; \
	    STAGE_LOG_DIR=$(CI_DIR) $(CI_SIDE) scripts/stage.sh fft-bench $(MAKE) --no-print-directory fft-bench; \
	    bench=$$?; \
	    STAGE_LOG_DIR=$(CI_DIR) $(CI_SIDE) scripts/stage.sh ldpc-bench $(MAKE) --no-print-directory ldpc-bench-ci; \
	    ldpc=$$?; \
	    STAGE_LOG_DIR=$(CI_DIR) $(CI_SIDE) scripts/stage.sh planted $(MAKE) --no-print-directory planted PLANT_JOBS=2; \
	    planted=$$?; \
	    [ $$periods -eq 0 ] && [ $$bench -eq 0 ] && [ $$ldpc -eq 0 ] && [ $$planted -eq 0 ]; } > $(CI_DIR)/bench-planted.out 2>&1 & \
	  side=$$!; \
	  STAGE_LOG_DIR=$(CI_DIR) $(CI_SIDE) scripts/stage.sh unit $(MAKE) --no-print-directory unit UNIT_JOBS=3 CASE_JOBS=3; \
	  unit=$$?; \
	  wait $$side; side=$$?; cat $(CI_DIR)/bench-planted.out; \
	  wait $$flow; flow_status=$$?; cat $(CI_DIR)/flow-round.out; \
	  [ $$cases -eq 0 ] && [ $$unit -eq 0 ] && [ $$side -eq 0 ] && [ $$flow_status -eq 0 ]
	@scripts/ci_summary.sh $(CI_DIR)

ci-clean:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)

# ecofix on the reduced fft: one routed round from the stock start
FFT_CI_ECO   := $(FFT_CI_DIR)/eco
FFT_CI_FINAL := $(FFT_CI_DIR)/results/asap7/fft_ci/base/6_final.odb

.PHONY: eco-ci-inputs eco-ci

eco-ci-inputs:
	$(call eco_inputs,$(FFT_CI_ECO),$(FFT_CI_FINAL),echo "# CI routes one round"; echo "option rounds 1")

eco-ci: eco-ci-inputs
	@echo "eco-ci: start figures"
	@bin/ecofix report $(FFT_CI_ECO)/run.tcl
	@rm -rf $(FFT_CI_ECO)/out
	@echo "eco-ci: run"
	@bin/ecofix run $(FFT_CI_ECO)/run.tcl; status=$$?; \
	  if [ $$status -gt 1 ]; then echo "eco-ci: ecofix failed with status $$status"; exit 1; fi; \
	  echo "eco-ci: ecofix ended with status $$status (1 is a missed bar, listed in the report)"
	@test -f $(FFT_CI_ECO)/out/final.odb || { echo "eco-ci: no final.odb"; exit 1; }
	@sed -n '1,60p' $(FFT_CI_ECO)/out/report.txt

# Sign-off groups that bear on an ECO, on ecofix's result
SIGNOFF_CI_CHECKS ?= timing,placement,routing,frozen,equiv

.PHONY: signoff-ci
signoff-ci:
	@test -f $(FFT_CI_ECO)/out/final.odb || { echo "signoff-ci: no ecofix result"; exit 1; }
	signoff run signoff/fft_ci.toml -D odb=$(FFT_CI_ECO)/out/final.odb -D stage=eco --only $(SIGNOFF_CI_CHECKS) \
	  --out $(FFT_CI_DIR)/signoff_eco | tail -40

# The bars on the judge's figures. The start judged against itself misses
# its TNS and hold bars, so a bar check that passes it is broken.
.PHONY: bars-ci
bars-ci:
	@echo "bars-ci: the start against itself, which must miss"
	@tclsh scripts/bars.tcl -start $(FFT_CI_DIR)/judge_start -result $(FFT_CI_DIR)/judge_start; status=$$?; \
	  if [ $$status -ne 1 ]; then echo "bars-ci: the start passed its own bars (status $$status)"; exit 1; fi
	@echo "bars-ci: the result"
	@tclsh scripts/bars.tcl -start $(FFT_CI_DIR)/judge_start -result $(FFT_CI_DIR)/judge -out $(FFT_CI_DIR)/bars.txt
