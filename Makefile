# ecofix
SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DEFAULT_GOAL := help

ROOT := $(CURDIR)
BUILD := $(ROOT)/build
export ECOFIX_ROOT := $(ROOT)

-include mk/fft.mk
-include mk/fft_bench.mk
-include mk/ldpc.mk
-include mk/ldpc_bench.mk
-include mk/tests.mk
-include mk/periods.mk
-include mk/planted.mk
-include mk/judge.mk
-include mk/fft_eco.mk
-include mk/ci.mk
-include mk/release.mk

.PHONY: help
help:
	@echo "make ci          unit tests and the reduced fft end to end (the CI test command)"
	@echo "make unit        unit tests on the small cases"
	@echo "make planted     plants the faults of tests/planted/faults.tsv and runs their checks"
	@echo "make fft-start   the full-size fft start through the stock flow"
	@echo "make release     the full-size fft release, each stage redone only when its inputs change"
