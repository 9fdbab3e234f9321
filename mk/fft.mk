# fft block: stock flow and sign-off

FFT_FULL_DIR   := build/fft
FFT_CI_DIR     := build/fft_ci
FFT_FULL_CORES ?= 8
FFT_CI_CORES   ?= 4

# The flow's own rules, which belong to its sources
include blocks/fft/flow/start.mk

.PHONY: fft-start fft-ci-start fft-signoff fft-ci-signoff

fft-start:
	$(call fft_flow,$(FFT_FULL_DIR),config.mk,fft,$(FFT_FULL_CORES))

fft-ci-start:
	$(call fft_flow,$(FFT_CI_DIR),config_ci.mk,fft_ci,$(FFT_CI_CORES))

# Judge a start with the sign-off checks that bear on it. The frozen check
# is left out, since it compares an ECO result with the start.
FFT_START_CHECKS = timing,layout,size,equiv,rtl,structure,crossings

fft-signoff: fft-start
	signoff run signoff/fft.toml --only $(FFT_START_CHECKS) -j $(FFT_FULL_CORES) --out $(FFT_FULL_DIR)/signoff

fft-ci-signoff: fft-ci-start
	signoff run signoff/fft_ci.toml --only $(FFT_START_CHECKS) -j $(FFT_CI_CORES) --out $(FFT_CI_DIR)/signoff
