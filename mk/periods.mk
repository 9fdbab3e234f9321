# Clock periods

.PHONY: periods

# Compare every file that gives a clock period with the block's SDC
periods:
	@python3 scripts/check_periods.py
