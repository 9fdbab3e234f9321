# fft model and bench

FFT_BENCH_JOBS ?= 3

.PHONY: fft-bench fft-bench-wide fft-vectors

# Build and run every run of the bench, full size and reduced
fft-bench:
	@FFT_BENCH_JOBS=$(FFT_BENCH_JOBS) FFT_BENCH_OUT=$(BUILD)/fft_bench blocks/fft/tb/run_bench.sh full reduced

# Build and run every run of the bench on the widened 17-bit drop
fft-bench-wide:
	@FFT_BENCH_JOBS=$(FFT_BENCH_JOBS) FFT_BENCH_OUT=$(BUILD)/fft_bench blocks/fft/tb/run_bench.sh wide

# Write the bench vectors again from the model
fft-vectors:
	python3 blocks/fft/model/gen_vectors.py
