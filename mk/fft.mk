# fft block: stock flow and sign-off

FFT_FULL_DIR   := build/fft
FFT_CI_DIR     := build/fft_ci
FFT_WIDE_DIR   := build/fft_wide
FFT_FULL_CORES ?= 8
FFT_CI_CORES   ?= 4

# The flow's own rules, which belong to its sources
include blocks/fft/flow/start.mk

.PHONY: fft-frozen-src fft-start fft-ci-start fft-signoff fft-ci-signoff fft-wide-frozen-src fft-wide-start fft-wide-signoff \
        fft-decks fft-wide-decks fft-ci-decks

# The full-size start is frozen, so it is built from the block's sources
# at the commit where it was frozen, whatever the reduced configuration
# later changes in files that both share. This needs the git history.
FFT_FROZEN     := af5ef1a
FFT_FROZEN_SRC := $(BUILD)/fft_frozen_src

# Take a frozen start's sources from its commit: $(1) commit, $(2) folder,
# $(3) paths, $(4) block in messages, $(5) the start in messages
define frozen_src
	@git cat-file -e $(1)^{commit} 2>/dev/null || \
	  { echo "$(4): commit $(1) of the $(5) is not in this checkout's history"; exit 1; }
	@rm -rf $(2) && mkdir -p $(2)
	@git archive $(1) $(3) | tar -x -C $(2)
	@echo "$(4): sources of the $(5) taken from commit $(1)"
endef

fft-frozen-src:
	$(call frozen_src,$(FFT_FROZEN),$(FFT_FROZEN_SRC),blocks/fft/rtl blocks/fft/sdc blocks/fft/flow,fft,frozen start)

fft-start: fft-frozen-src
	$(call fft_flow,$(FFT_FULL_DIR),config.mk,fft,$(FFT_FULL_CORES),$(FFT_FROZEN_SRC))

fft-ci-start:
	$(call fft_flow,$(FFT_CI_DIR),config_ci.mk,fft_ci,$(FFT_CI_CORES),$(CURDIR))

# The netlist drop that widens the samples to 17 bits, frozen at the same
# commit as the full-size start
FFT_WIDE_FROZEN     := af5ef1a
FFT_WIDE_FROZEN_SRC := $(BUILD)/fft_wide_frozen_src

fft-wide-frozen-src:
	$(call frozen_src,$(FFT_WIDE_FROZEN),$(FFT_WIDE_FROZEN_SRC),blocks/fft/rtl blocks/fft/sdc blocks/fft/flow,fft,widened start)

fft-wide-start: fft-wide-frozen-src
	$(call fft_flow,$(FFT_WIDE_DIR),config_wide.mk,fft_wide,$(FFT_FULL_CORES),$(FFT_WIDE_FROZEN_SRC))

# Sign-off elaborates the widened drop from a copy of fft_top.sv whose WIDTH
# defaults to 17, because its bench may not override parameters. The copy
# is refused unless the source has exactly one WIDTH default and the edit
# changes exactly one line.
FFT_WIDE_RTL := build/fft_wide_rtl

# The bench's wide configuration makes its own copy with the same script
FFT_WIDE_TOP_EDIT := blocks/fft/tb/wide_top.sed

.PHONY: fft-wide-rtl
fft-wide-rtl: $(FFT_WIDE_RTL)/fft_top.sv

$(FFT_WIDE_RTL)/fft_top.sv: blocks/fft/rtl/fft_top.sv $(FFT_WIDE_TOP_EDIT) mk/fft.mk
	@mkdir -p $(@D)
	@copy=$@.$$$$; \
	defaults=$$(grep -cE '\bparameter\b.*\bWIDTH *=' $<); \
	[ "$$defaults" = 1 ] || { echo "fft: $< has $$defaults WIDTH defaults, not one"; exit 1; }; \
	sed -f $(FFT_WIDE_TOP_EDIT) $< > $$copy; \
	changed=$$(diff $< $$copy | grep -c '^>'); \
	[ "$$changed" = 1 ] || { rm -f $$copy; echo "fft: no WIDTH default of 16 to change in $<"; exit 1; }; \
	sed -i '1i // Generated from $< by make fft-wide-rtl, with WIDTH 17' $$copy && \
	mv $$copy $@ && echo "fft: $@ written with WIDTH 17"

# Judge a start with the sign-off checks that bear on it. The frozen check
# is left out, since it compares an ECO result with the start.
FFT_START_CHECKS = timing,layout,size,equiv,rtl,structure,crossings

fft-signoff: fft-start
	signoff run signoff/fft.toml --only $(FFT_START_CHECKS) -j $(FFT_FULL_CORES) --out $(FFT_FULL_DIR)/signoff

fft-wide-signoff: fft-wide-start fft-wide-rtl
	signoff run signoff/fft_wide.toml --only $(FFT_START_CHECKS) -j $(FFT_FULL_CORES) --out $(FFT_WIDE_DIR)/signoff

fft-ci-signoff: fft-ci-start
	signoff run signoff/fft_ci.toml --only $(FFT_START_CHECKS) -j $(FFT_CI_CORES) --out $(FFT_CI_DIR)/signoff

# Sign-off's decks on a start, which the release's layout bar compares
# against
DECK_CHECKS = drc,lvs,antenna

fft-decks: fft-start
	signoff run signoff/fft.toml --only $(DECK_CHECKS) -j $(FFT_FULL_CORES) --out $(FFT_FULL_DIR)/decks

fft-wide-decks: fft-wide-start fft-wide-rtl
	signoff run signoff/fft_wide.toml --only $(DECK_CHECKS) -j $(FFT_FULL_CORES) --out $(FFT_WIDE_DIR)/decks

fft-ci-decks: fft-ci-start
	signoff run signoff/fft_ci.toml --only $(DECK_CHECKS) -j $(FFT_CI_CORES) --out $(FFT_CI_DIR)/decks
