# ldpc start rules

# Everything that the flow reads from the project, relative to a source
# tree. The fft hooks that the configuration uses are part of it.
LDPC_FFT_HOOKS    = flow.sdc free_dont_touch.tcl pre_cts.tcl post_cts.tcl tree_leaves.tcl pre_grt.tcl final.tcl
LDPC_SOURCE_GLOBS = blocks/ldpc/rtl/*.sv blocks/ldpc/sdc/*.sdc blocks/ldpc/flow/*.mk \
                    blocks/ldpc/flow/*.tcl $(addprefix blocks/fft/flow/,$(LDPC_FFT_HOOKS))

# Copy what the flow reads from source tree $(1) into folder $(2), with the
# repository's layout, as one shell command
ldpc_copy_sources = mkdir -p $(2)/blocks/ldpc/rtl $(2)/blocks/ldpc/sdc $(2)/blocks/ldpc/flow $(2)/blocks/fft/flow && \
  cp $(1)/blocks/ldpc/rtl/*.sv $(2)/blocks/ldpc/rtl/ && \
  cp $(1)/blocks/ldpc/sdc/*.sdc $(2)/blocks/ldpc/sdc/ && \
  cp $(1)/blocks/ldpc/flow/*.mk $(1)/blocks/ldpc/flow/*.tcl $(2)/blocks/ldpc/flow/ && \
  cp $(addprefix $(1)/blocks/fft/flow/,$(LDPC_FFT_HOOKS)) $(2)/blocks/fft/flow/

# Run the flow on a snapshot of the sources: $(1) work folder, $(2) cores,
# $(3) source tree. The stamp covers the content of the sources and a core
# period given on the command line; a change of either takes a new
# snapshot and starts again from synthesis. Synthesis runs on its own with
# RVT alone, so that the netlist is RVT and the repair steps after it have
# LVT and SLVT open.
define ldpc_flow
	@test -n "$(FLOW_HOME)" || { echo "ldpc: FLOW_HOME is not set"; exit 1; }
	@mkdir -p $(1)
	@stamp=$$( { cd $(3) && sha1sum $$(ls $(LDPC_SOURCE_GLOBS) 2>/dev/null | LC_ALL=C sort); \
	             echo "core period $(LDPC_CORE_PS)"; } | sha1sum | cut -c1-40); \
	if [ "$$stamp" != "$$(cat $(1)/sources.sha1 2>/dev/null)" ]; then \
	  echo "ldpc: sources of $(1) changed, starting from synthesis"; \
	  rm -rf $(1)/src $(1)/results $(1)/logs $(1)/reports $(1)/objects && \
	  $(call ldpc_copy_sources,$(3),$(1)/src) && \
	  echo $$stamp > $(1)/sources.sha1; \
	fi
	@if [ -f $(1)/results/asap7/ldpc/base/6_final.odb ] && [ -f $(1)/results/asap7/ldpc/base/6_final.gds ]; then \
	  echo "ldpc: $(1) is up to date"; \
	else \
	  echo "ldpc: synthesis in RVT, core period $(if $(LDPC_CORE_PS),$(LDPC_CORE_PS) ps,as committed)" && \
	  $(MAKE) --no-print-directory -C $(1) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $(1))/src/blocks/ldpc/flow/config.mk WORK_HOME=$(abspath $(1)) NUM_CORES=$(2) \
	    $(if $(LDPC_CORE_PS),LDPC_CORE_PS=$(LDPC_CORE_PS)) \
	    ASAP7_USE_VT=RVT $(abspath $(1))/results/asap7/ldpc/base/1_2_yosys.v && \
	  echo "ldpc: floorplan to GDS" && \
	  $(MAKE) --no-print-directory -C $(1) -f $(FLOW_HOME)/Makefile \
	    DESIGN_CONFIG=$(abspath $(1))/src/blocks/ldpc/flow/config.mk WORK_HOME=$(abspath $(1)) NUM_CORES=$(2) \
	    $(if $(LDPC_CORE_PS),LDPC_CORE_PS=$(LDPC_CORE_PS)) finish && \
	  echo "ldpc: done, results in $(1)/results/asap7/ldpc/base"; \
	fi
endef
