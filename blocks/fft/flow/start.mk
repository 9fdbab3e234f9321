# fft start rules

# Everything that the flow reads from the project, relative to a source tree
FFT_SOURCE_GLOBS = blocks/fft/rtl/*.sv blocks/fft/sdc/*.sdc blocks/fft/flow/*.mk \
                   blocks/fft/flow/*.tcl blocks/fft/flow/*.sdc

# Run the flow on a snapshot of the sources: $(1) work folder, $(2) flow
# configuration, $(3) nickname, $(4) cores, $(5) source tree. A change of
# content takes a new snapshot and starts again from synthesis; a new date
# alone changes nothing. Synthesis runs on its own with RVT alone, so that
# the netlist is RVT and the repair steps after it have LVT and SLVT open.
define fft_flow
	@test -n "$(FLOW_HOME)" || { echo "fft: FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(1)
	@stamp=$$(cd $(5) && sha1sum $$(ls $(FFT_SOURCE_GLOBS) 2>/dev/null | LC_ALL=C sort) | sha1sum | cut -c1-40); \
	if [ "$$stamp" != "$$(cat $(1)/sources.sha1 2>/dev/null)" ]; then \
	  echo "fft: sources of $(1) changed, starting from synthesis"; \
	  rm -rf $(1)/src $(1)/results $(1)/logs $(1)/reports $(1)/objects && \
	  mkdir -p $(1)/src/rtl $(1)/src/sdc $(1)/src/flow && \
	  cp $(5)/blocks/fft/rtl/*.sv $(1)/src/rtl/ && cp $(5)/blocks/fft/sdc/*.sdc $(1)/src/sdc/ && \
	  cp $(5)/blocks/fft/flow/*.mk $(5)/blocks/fft/flow/*.tcl $(5)/blocks/fft/flow/*.sdc $(1)/src/flow/ && \
	  echo $$stamp > $(1)/sources.sha1; \
	fi
	@if [ -f $(1)/results/asap7/$(3)/base/6_final.odb ] && [ -f $(1)/results/asap7/$(3)/base/6_final.gds ]; then \
	  echo "fft: $(1) is up to date"; \
	else \
	  echo "fft: synthesis of $(3) in RVT" && \
	  $(MAKE) --no-print-directory -C $(1) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/$(1)/src/flow/$(2) WORK_HOME=$(CURDIR)/$(1) NUM_CORES=$(4) \
	    ASAP7_USE_VT=RVT $(CURDIR)/$(1)/results/asap7/$(3)/base/1_2_yosys.v && \
	  echo "fft: floorplan to GDS of $(3)" && \
	  $(MAKE) --no-print-directory -C $(1) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(CURDIR)/$(1)/src/flow/$(2) WORK_HOME=$(CURDIR)/$(1) NUM_CORES=$(4) finish && \
	  echo "fft: $(3) done, results in $(1)/results/asap7/$(3)/base"; \
	fi
endef
