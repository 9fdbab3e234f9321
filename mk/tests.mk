# Test cases and unit tests

CASES := basic modes sram fanout
CASE_JOBS ?= 4
UNIT_JOBS ?= 4

.PHONY: cases unit case-platform $(addprefix case-,$(CASES))

# Build every case in parallel, each redone only when its inputs change
cases:
	@$(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) -j$(CASE_JOBS) $(addprefix case-,$(CASES))

case-platform:
	@tclsh tests/cases/build.tcl platform

$(addprefix case-,$(CASES)): case-%: case-platform
	@tclsh tests/cases/build.tcl $*

unit: cases
	@tclsh tests/unit/run.tcl -jobs $(UNIT_JOBS)
