# Planted faults

PLANT_OUT     := $(BUILD)/plant/run
PLANT_JOBS    ?= 2
PLANT_TIMEOUT ?= 600

.PHONY: planted planted-locate

# Plant each active fault of the table in a copy of the tree and run its check.
# The case build is shared with the unit tests, so never run this beside them.
planted: cases
	@tclsh scripts/plant/run.tcl -out $(PLANT_OUT) -jobs $(PLANT_JOBS) -timeout $(PLANT_TIMEOUT)

# Find every row's line without running a check
planted-locate:
	@tclsh scripts/plant/run.tcl -locate
