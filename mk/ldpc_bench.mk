# ldpc model and bench

LDPC_BENCH_JOBS ?= 3
LDPC_BENCH_OUT ?= $(BUILD)/ldpc_bench

.PHONY: ldpc-bench ldpc-bench-ci ldpc-vectors

# Run every configuration, the last one as sign-off builds and runs the bench
ldpc-bench:
	@LDPC_BENCH_JOBS=$(LDPC_BENCH_JOBS) LDPC_BENCH_OUT=$(LDPC_BENCH_OUT) blocks/ldpc/tb/run_bench.sh full short conflict ports

# Run the model checks, short and conflict
ldpc-bench-ci:
	@LDPC_BENCH_JOBS=$(LDPC_BENCH_JOBS) LDPC_BENCH_OUT=$(LDPC_BENCH_OUT)_ci blocks/ldpc/tb/run_bench.sh short conflict

# Write the vectors again
ldpc-vectors:
	python3 blocks/ldpc/model/gen_vectors.py
