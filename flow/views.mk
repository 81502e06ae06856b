VIEWS_BUILD ?= build/views
VIEWS_WORK ?= build/views_work
VIEWS_CORNERS = ss tt ff
VIEWS_MODES = func shift

# one session of a views script, with its log, time and peak memory
define views_stage
	@test -n "$(LAYOUT_RUN)" || { echo "LAYOUT_RUN is not set: include the tool settings of tools/"; exit 1; }
	@mkdir -p $(VIEWS_BUILD) $(VIEWS_WORK)/logs
	@echo "views: $(2)"
	@$(3) VIEWS_OUT=$(VIEWS_BUILD) /usr/bin/time -f "$(2) %e s %M kB" -o $(VIEWS_WORK)/logs/$(2).time \
	  $(LAYOUT_RUN) flow/views/$(1).tcl > $(VIEWS_WORK)/logs/$(2).log 2>&1 \
	  || { rm -f $@; tail -20 $(VIEWS_WORK)/logs/$(2).log; exit 1; }
endef

define views_copy
	@mkdir -p $(@D)
	@cp $< $@.new && mv $@.new $@
endef

# layouts, netlists and the slice's own views, as the level flows built them
$(VIEWS_BUILD)/wae_top.gds: $(TOP_FINAL).gds
	$(views_copy)
$(VIEWS_BUILD)/wae_slice.gds: $(SLICE_FINAL).gds
	$(views_copy)
$(VIEWS_BUILD)/wae_top.v: $(TOP_FINAL).v
	$(views_copy)
$(VIEWS_BUILD)/wae_slice.v: $(SLICE_FINAL).v
	$(views_copy)
$(VIEWS_BUILD)/wae_slice.lef: $(SLICE_BUILD)/views/wae_slice.lef
	$(views_copy)
$(VIEWS_BUILD)/wae_slice_%.lib: $(SLICE_BUILD)/views/wae_slice_%.lib
	$(views_copy)

# parasitics of each level, one extraction for the three corners
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/wae_top_$(corner).spef) &: \
		$(TOP_FINAL).odb flow/views/extract.tcl flow/common.tcl
	$(call views_stage,extract,extract_wae_top,VIEWS_LEVEL=wae_top VIEWS_ODB=$<)
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/wae_slice_$(corner).spef) &: \
		$(SLICE_FINAL).odb flow/views/extract.tcl flow/common.tcl
	$(call views_stage,extract,extract_wae_slice,VIEWS_LEVEL=wae_slice VIEWS_ODB=$<)

# the top's abstract
$(VIEWS_BUILD)/wae_top.lef: $(TOP_FINAL).odb flow/views/top_abstract_lef.tcl flow/common.tcl
	$(call views_stage,top_abstract_lef,abstract_lef_wae_top,VIEWS_TOP_ODB=$<)

# The top's timing views come from its functional constraints without
# set_driving_cell, with clk_core created on the port that the model session
# gives the PLL's output net.
VIEWS_TOP_SDC = $(VIEWS_WORK)/sdc/wae_top_func.sdc
$(VIEWS_WORK)/sdc/wae_top_func.sdc: constraints/wae_top_func.sdc $(VIEWS_WORK)/sdc/wae_top_common.sdc
	@mkdir -p $(@D)
	@sed -e '/^[[:space:]]*set_driving_cell/d' -e 's|get_pins u_pll/CLKOUT|get_ports pll_clkout|g' $< > $@
$(VIEWS_WORK)/sdc/wae_top_common.sdc: constraints/wae_top_common.sdc
	@mkdir -p $(@D)
	@sed -e '/^[[:space:]]*set_driving_cell/d' $< > $@

$(VIEWS_BUILD)/wae_top_%.lib $(VIEWS_BUILD)/wae_top_%_clock.txt: $(TOP_FINAL).odb $(VIEWS_BUILD)/wae_top_%.spef \
		$(VIEWS_BUILD)/wae_slice_%.lib views/wae_pll_%.lib $(VIEWS_TOP_SDC) flow/views/top_timing_model.tcl flow/common.tcl
	$(call views_stage,top_timing_model,timing_model_wae_top_$*,CORNER=$* VIEWS_TOP_ODB=$< \
	  VIEWS_TOP_SPEF=$(VIEWS_BUILD)/wae_top_$*.spef VIEWS_SLICE_LIB=$(VIEWS_BUILD)/wae_slice_$*.lib VIEW_SDC=$(VIEWS_TOP_SDC))

# constraints by mode, written by the timer on the routed layout
$(VIEWS_BUILD)/wae_top_%.sdc: $(TOP_FINAL).odb $(VIEWS_BUILD)/wae_top_ss.spef $(VIEWS_BUILD)/wae_slice_ss.lib \
		constraints/wae_top_%.sdc constraints/wae_top_common.sdc flow/views/write_sdc.tcl flow/common.tcl
	$(call views_stage,write_sdc,sdc_wae_top_$*,VIEWS_LEVEL=wae_top VIEWS_MODE=$* VIEWS_ODB=$< \
	  VIEWS_SPEF=$(VIEWS_BUILD)/wae_top_ss.spef VIEWS_SLICE_LIB=$(VIEWS_BUILD)/wae_slice_ss.lib)
$(VIEWS_BUILD)/wae_slice_%.sdc: $(SLICE_FINAL).odb $(VIEWS_BUILD)/wae_slice_ss.spef \
		constraints/wae_slice_%.sdc constraints/wae_slice_common.sdc flow/views/write_sdc.tcl flow/common.tcl
	$(call views_stage,write_sdc,sdc_wae_slice_$*,VIEWS_LEVEL=wae_slice VIEWS_MODE=$* VIEWS_ODB=$< \
	  VIEWS_SPEF=$(VIEWS_BUILD)/wae_slice_ss.spef)

VIEWS_FILES = $(foreach level,wae_top wae_slice,$(addprefix $(VIEWS_BUILD)/$(level),.gds .lef .v \
  $(foreach corner,$(VIEWS_CORNERS),_$(corner).lib _$(corner).spef) $(foreach mode,$(VIEWS_MODES),_$(mode).sdc))) \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BUILD)/wae_top_$(corner)_clock.txt)

.PHONY: views views-compare
views: $(VIEWS_FILES)
	@cd $(VIEWS_BUILD) && md5sum $(notdir $(VIEWS_FILES)) > manifest.md5
	@ls -l $(VIEWS_FILES) | awk '{ printf "%12d  %s\n", $$5, $$9 }'

# port slacks of the top's slow Liberty against flat timing of both levels
views-compare: $(VIEWS_BUILD)/wae_top_ss.lib $(VIEWS_BUILD)/wae_top.v $(VIEWS_BUILD)/wae_slice.v \
		$(VIEWS_BUILD)/wae_top_ss.spef $(VIEWS_BUILD)/wae_slice_ss.spef flow/views/compare_lib.tcl
	@test -n "$(LAYOUT_RUN)" || { echo "LAYOUT_RUN is not set: include the tool settings of tools/"; exit 1; }
	@mkdir -p $(VIEWS_WORK)/compare
	@rm -f $(VIEWS_WORK)/compare/flat_ss.tsv $(VIEWS_WORK)/compare/compare_ss.rpt
	@for side in flat model; do \
	  COMPARE_SIDE=$$side COMPARE_WORK=$(VIEWS_WORK)/compare VIEWS_OUT=$(VIEWS_BUILD) \
	    $(LAYOUT_RUN) flow/views/compare_lib.tcl > $(VIEWS_WORK)/compare/$$side.log 2>&1 \
	    || { tail -20 $(VIEWS_WORK)/compare/$$side.log; echo "views-compare: FAIL, the $$side session stopped"; exit 1; }; \
	done
	@cat $(VIEWS_WORK)/compare/compare_ss.rpt
