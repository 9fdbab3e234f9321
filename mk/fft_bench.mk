# fft model and bench

FFT_BENCH_JOBS ?= 3

.PHONY: fft-bench fft-vectors

# Build and run every run of the bench, full size and reduced
fft-bench:
	@FFT_BENCH_JOBS=$(FFT_BENCH_JOBS) FFT_BENCH_OUT=$(BUILD)/fft_bench blocks/fft/tb/run_bench.sh full reduced

# Write the bench vectors again from the model
fft-vectors:
	python3 blocks/fft/model/gen_vectors.py
