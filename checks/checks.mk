CHECK_BUILD ?= build/checks
CHECK_TIMEOUT ?= 1800
OPENROAD ?= openroad
YOSYS ?= yosys

# cell models from the kit's slow-corner Liberty, written at run time
CHECK_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
CHECK_LIBS = $(foreach vt,RVT LVT SLVT,$(sort $(wildcard $(CHECK_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_2*.lib*)))
CHECK_CELLS = $(CHECK_BUILD)/cells/asap7_cells.v
CHECK_MODELS = checks/icg_cells.v models/fakeregfile_64x64.v models/fakeregfile_128x64.v models/fakeram7_64x256.v \
  models/wae_pll.sv

$(CHECK_CELLS):
	@mkdir -p $(@D)
	@test -n "$(CHECK_LIBS)" || { echo "no Liberty under $(CHECK_LIB_DIR)"; exit 1; }
	@echo "cell models from $(words $(CHECK_LIBS)) Liberty files"
	@$(YOSYS) -q -p "$(foreach lib,$(CHECK_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@.new" \
	  > $(@D)/cells.log 2>&1 && mv $@.new $@

define check_tools
@test -n "$(check_sim)" || { echo "check_sim is not set: include the tool settings of tools/"; exit 1; }
endef

# scan shift simulation, on the placed netlists until the routed ones exist
SCAN_SLICE_NETLIST ?= build/slice/6_detail_place.v
SCAN_TOP_NETLIST ?= build/top/wae_top_placed.v
SCAN_NETLISTS_wae_slice = $(SCAN_SLICE_NETLIST)
SCAN_NETLISTS_wae_top = $(SCAN_TOP_NETLIST) $(SCAN_SLICE_NETLIST)

# Registers watched in the capture cycle, as name, reset value, value loaded
# and expected response. Each is a counter that steps in capture, so a core
# reset held by the unlocked PLL would show as its reset value.
SCAN_CAPTURE_wae_slice = u_reset_sweep.sweeping_q,1,1,1 u_reset_sweep.set_q,0,42,43
SCAN_CAPTURE_wae_top = u_gather_0.phase_q,0,2,3 u_gather_1.phase_q,0,1,2 \
  u_slice_*/u_reset_sweep.sweeping_q,1,1,1 u_slice_*/u_reset_sweep.set_q,0,42,43

# $(1) level, $(2) netlists, $(3) folder; true when the chains flush and capture
define scan_shift_run
rm -rf $(3) && mkdir -p $(3); \
SCAN_TOP=$(1) SCAN_NETLISTS="$(2)" SCAN_OUT=$(3) SCAN_CAPTURE="$(SCAN_CAPTURE_$(1))" \
  timeout $(CHECK_TIMEOUT) tclsh checks/scan_chains.tcl > $(3)/trace.log 2>&1; trace=$$?; \
{ echo "+incdir+$(3)"; for file in $(CHECK_CELLS) $(CHECK_MODELS) $(3)/physical_cells.v $(2) checks/scan_shift_tb.sv; \
  do echo $$file; done; } > $(3)/files.f; \
timeout $(CHECK_TIMEOUT) $(call check_sim,$(3)/files.f,scan_shift_tb) > $(3)/sim.log 2>&1; sim=$$?; \
{ cat $(3)/chains.rpt; grep -h -e '^scan:' -e 'SCAN' $(3)/sim.log; } > $(3)/scan_shift.rpt 2>/dev/null; \
grep '^FAULT' $(3)/trace.log | head -4; grep 'SCAN FAIL' $(3)/sim.log | head -6; \
test $$trace -ne 124 -a $$sim -ne 124 || echo "stopped at the time-out of $(CHECK_TIMEOUT) s"; \
test $$trace -eq 0 -a $$sim -eq 0 && grep -qx 'SCAN PASS' $(3)/sim.log && ! grep -q 'SCAN FAIL' $(3)/sim.log
endef

.PHONY: scan-shift scan-shift-wae_slice scan-shift-wae_top
scan-shift: scan-shift-wae_slice scan-shift-wae_top
scan-shift-wae_slice scan-shift-wae_top: scan-shift-%: $(CHECK_CELLS)
	$(check_tools)
	@start=$$(date +%s); \
	if $(call scan_shift_run,$*,$(SCAN_NETLISTS_$*),$(CHECK_BUILD)/scan/$*); then \
	  echo "scan shift $*: PASS in $$(( $$(date +%s) - start )) s, $(CHECK_BUILD)/scan/$*/scan_shift.rpt"; \
	else \
	  echo "scan shift $*: FAIL, see $(CHECK_BUILD)/scan/$*"; exit 1; \
	fi

# four-state simulation of the RTL from an unknown start
XSTATE_RTL = rtl/wae_pkg.sv $(filter-out rtl/wae_pkg.sv rtl/wae_pll.sv,$(sort $(wildcard rtl/*.sv)))

# $(1) RTL files, $(2) folder; true when no control output is unknown after reset
define xstate_run
rm -rf $(2) && mkdir -p $(2); \
for file in $(CHECK_CELLS) $(CHECK_MODELS) $(1) checks/xstate_tb.sv; do echo $$file; done > $(2)/files.f; \
timeout $(CHECK_TIMEOUT) $(call check_sim,$(2)/files.f,xstate_tb) > $(2)/sim.log 2>&1; sim=$$?; \
grep -h -e '^xstate:' -e 'XSTATE' $(2)/sim.log > $(2)/xstate.rpt; \
grep -e 'XSTATE FAIL' -e 'XSTATE unknown' $(2)/sim.log | head -6; \
test $$sim -ne 124 || echo "stopped at the time-out of $(CHECK_TIMEOUT) s"; \
test $$sim -eq 0 && grep -qx 'XSTATE PASS' $(2)/sim.log && ! grep -q 'XSTATE FAIL' $(2)/sim.log
endef

.PHONY: xstate
xstate: $(CHECK_CELLS)
	$(check_tools)
	@start=$$(date +%s); \
	if $(call xstate_run,$(XSTATE_RTL),$(CHECK_BUILD)/xstate); then \
	  echo "four-state: PASS in $$(( $$(date +%s) - start )) s, $$(grep '^xstate:' $(CHECK_BUILD)/xstate/sim.log)"; \
	else \
	  echo "four-state: FAIL, see $(CHECK_BUILD)/xstate"; exit 1; \
	fi

# SLVT share, utilization and the PLL keep-out, from each level's DEF
MEASURE_SLICE_DEF ?= build/slice/6_detail_place.def
MEASURE_TOP_DEF ?= build/top/wae_top_placed.def
MEASURE_TOP_LEFS = $(or $(TOP_SLICE_LEF),build/top/provisional/wae_slice.lef) views/wae_pll.lef
MEASURE_SLICE_COUNTS = $(CHECK_BUILD)/layout/wae_slice.counts

# $(1) level, $(2) DEF, $(3) report, $(4) more settings; true when every target is met
define layout_measure_run
mkdir -p $(dir $(3)) && rm -f $(3); \
MEASURE_LEVEL=$(1) MEASURE_DEF=$(2) MEASURE_REPORT=$(3) $(4) \
  timeout $(CHECK_TIMEOUT) $(OPENROAD) -no_splash -exit checks/layout_measure.tcl > $(basename $(3)).log 2>&1; \
status=$$?; cat $(3) 2>/dev/null || tail -5 $(basename $(3)).log; test $$status -eq 0 -a -s $(3)
endef

.PHONY: layout-measure layout-measure-wae_slice layout-measure-wae_top
layout-measure: layout-measure-wae_slice layout-measure-wae_top
layout-measure-wae_slice:
	@$(call layout_measure_run,wae_slice,$(MEASURE_SLICE_DEF),$(CHECK_BUILD)/layout/wae_slice.rpt)
layout-measure-wae_top: layout-measure-wae_slice
	@$(call layout_measure_run,wae_top,$(MEASURE_TOP_DEF),$(CHECK_BUILD)/layout/wae_top.rpt,\
	  MEASURE_LEFS="$(MEASURE_TOP_LEFS)" MEASURE_PARTS="wae_slice $(MEASURE_SLICE_COUNTS)")


# routed layouts of both levels
FINAL_SLICE ?= build/slice/final/wae_slice
FINAL_TOP ?= build/top/final/wae_top

# $(1) files, $(2) check; stops the recipe with the files that are missing
define need_inputs
missing=; for file in $(1); do test -r $$file || missing="$$missing $$file"; done; \
test -z "$$missing" || { echo "$(2): FAIL, inputs missing:$$missing"; exit 1; }
endef

# insertion delay and skew, flat across both levels at the slow corner
CLOCK_TOP_NETLIST ?= $(FINAL_TOP).v
CLOCK_SLICE_NETLIST ?= $(FINAL_SLICE).v
CLOCK_TOP_SPEF ?= $(FINAL_TOP).spef
CLOCK_SLICE_SPEF ?= $(FINAL_SLICE).spef
CLOCK_SDC ?= constraints/wae_top_func.sdc

# $(1) top netlist, $(2) report; true when every budget is met
define clock_tree_run
mkdir -p $(dir $(2)) && rm -f $(2); \
CLOCK_REPORT=$(2) CLOCK_TOP_NETLIST=$(1) CLOCK_SLICE_NETLIST=$(CLOCK_SLICE_NETLIST) CLOCK_TOP_SPEF=$(CLOCK_TOP_SPEF) \
  CLOCK_SLICE_SPEF=$(CLOCK_SLICE_SPEF) CLOCK_SDC=$(CLOCK_SDC) \
  timeout $(CHECK_TIMEOUT) $(LAYOUT_RUN) checks/clock_tree.tcl > $(basename $(2)).log 2>&1; \
status=$$?; cat $(2) 2>/dev/null || tail -5 $(basename $(2)).log; test $$status -eq 0 -a -s $(2)
endef

define layout_tools
@test -n "$(LAYOUT_RUN)" || { echo "LAYOUT_RUN is not set: include the tool settings of tools/"; exit 1; }
endef

.PHONY: clock-tree
clock-tree:
	$(layout_tools)
	@$(call need_inputs,$(CLOCK_TOP_NETLIST) $(CLOCK_TOP_SPEF) $(CLOCK_SLICE_NETLIST) $(CLOCK_SLICE_SPEF),clock tree)
	@$(call clock_tree_run,$(CLOCK_TOP_NETLIST),$(CHECK_BUILD)/clock/clock_tree.rpt)

# setup and hold of the flat routed design, one session for each mode and corner
FLAT_TOP_NETLIST ?= $(FINAL_TOP).v
FLAT_TOP_SPEF ?= $(FINAL_TOP).spef
FLAT_SLICE_NETLIST ?= $(FINAL_SLICE).v
FLAT_SLICE_SPEF ?= $(FINAL_SLICE).spef
FLAT_RUNS = func_ss func_ff shift_ss shift_ff
FLAT_INPUTS = $(FLAT_TOP_NETLIST) $(FLAT_TOP_SPEF) $(FLAT_SLICE_NETLIST) $(FLAT_SLICE_SPEF)

# $(1) mode, $(2) corner, $(3) top netlist, $(4) report; true when setup and hold are met
define flat_timing_run
mkdir -p $(dir $(4)) && rm -f $(4); \
FLAT_REPORT=$(4) FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_SDC=constraints/wae_top_$(1).sdc \
  FLAT_TOP_NETLIST=$(3) FLAT_TOP_SPEF=$(FLAT_TOP_SPEF) FLAT_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) \
  FLAT_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
  timeout $(CHECK_TIMEOUT) $(LAYOUT_RUN) checks/flat_timing.tcl > $(basename $(4)).log 2>&1; \
status=$$?; grep -E '^(PASS|FAIL|INFO) ' $(4) 2>/dev/null | grep -v -- '-path ' || tail -5 $(basename $(4)).log; \
test $$status -eq 0 -a -s $(4)
endef

.PHONY: flat-timing $(addprefix flat-timing-,$(FLAT_RUNS))
flat-timing:
	@$(call need_inputs,$(FLAT_INPUTS),flat timing)
	@failed=; for run in $(FLAT_RUNS); do \
	  $(MAKE) --no-print-directory flat-timing-$$run || failed="$$failed $$run"; \
	done; \
	for run in $(FLAT_RUNS); do \
	  grep -h -E '^(PASS|FAIL) ' $(CHECK_BUILD)/flat/$$run.rpt 2>/dev/null \
	    || echo "FAIL $$run no report, the session stopped: see $(CHECK_BUILD)/flat/$$run.log"; \
	done > $(CHECK_BUILD)/flat/flat_timing.rpt; \
	test -z "$$failed" || { echo "flat timing: FAIL in$$failed, see $(CHECK_BUILD)/flat"; exit 1; }; \
	echo "flat timing: PASS, $(CHECK_BUILD)/flat/flat_timing.rpt"
$(addprefix flat-timing-,$(FLAT_RUNS)): flat-timing-%:
	$(layout_tools)
	@$(call need_inputs,$(FLAT_INPUTS),flat timing $*)
	@$(call flat_timing_run,$(word 1,$(subst _, ,$*)),$(word 2,$(subst _, ,$*)),$(FLAT_TOP_NETLIST),$(CHECK_BUILD)/flat/$*.rpt)

# slice port budgets against the flat routed timing, setup at SS and hold at FF
BUDGET_BUILD ?= $(CHECK_BUILD)/budgets

.PHONY: budgets
budgets:
	$(layout_tools)
	@$(call need_inputs,$(FLAT_INPUTS) signoff/wae_slice.toml,budgets)
	@mkdir -p $(BUDGET_BUILD)
	@status=0; for corner in ss ff; do \
	  rm -f $(BUDGET_BUILD)/$$corner.rpt; \
	  BUDGET_REPORT=$(BUDGET_BUILD)/$$corner.rpt BUDGET_CORNER=$$corner \
	    BUDGET_TOP_NETLIST=$(FLAT_TOP_NETLIST) BUDGET_TOP_SPEF=$(FLAT_TOP_SPEF) \
	    BUDGET_SLICE_NETLIST=$(FLAT_SLICE_NETLIST) BUDGET_SLICE_SPEF=$(FLAT_SLICE_SPEF) \
	    timeout $(CHECK_TIMEOUT) $(LAYOUT_RUN) checks/budgets.tcl > $(BUDGET_BUILD)/$$corner.log 2>&1 || status=1; \
	  grep -E '^(PASS|FAIL) ' $(BUDGET_BUILD)/$$corner.rpt 2>/dev/null \
	    || { echo "FAIL $$corner no report, the session stopped: see $(BUDGET_BUILD)/$$corner.log"; status=1; }; \
	done; \
	test $$status -eq 0 || { echo "budgets: FAIL, see $(BUDGET_BUILD)"; exit 1; }; \
	echo "budgets: PASS, $(BUDGET_BUILD)"

# reference registers of the written constraints against the timer's choice
# on each level's extracted layout
REFERENCE_BUILD ?= $(CHECK_BUILD)/sdc_references
REFERENCE_RUNS = wae_top_func wae_top_shift wae_slice_func wae_slice_shift

# $(1) level, $(2) mode, $(3) written constraints, $(4) report, $(5) layout
define reference_run
mkdir -p $(dir $(4)); rm -f $(4); \
REFERENCE_LEVEL=$(1) REFERENCE_MODE=$(2) REFERENCE_WRITTEN=$(3) REFERENCE_REPORT=$(4) \
  REFERENCE_ODB=$(5) REFERENCE_SPEF=$(VIEWS_BUILD)/$(1)_ss.spef \
  REFERENCE_SLICE_LIB=$(VIEWS_BUILD)/wae_slice_ss.lib \
  timeout $(CHECK_TIMEOUT) $(LAYOUT_RUN) checks/sdc_references.tcl > $(basename $(4)).log 2>&1
endef

.PHONY: sdc-references
sdc-references:
	$(layout_tools)
	@status=0; for run in $(REFERENCE_RUNS); do \
	  level=$${run%_*}; mode=$${run##*_}; odb=$(TOP_FINAL).odb; \
	  test $$level = wae_slice && odb=$(SLICE_FINAL).odb; \
	  $(call reference_run,$${level},$${mode},$(VIEWS_BUILD)/$${run}.sdc,$(REFERENCE_BUILD)/$${run}.rpt,$${odb}) || status=1; \
	  grep -E '^(PASS|FAIL) ' $(REFERENCE_BUILD)/$$run.rpt 2>/dev/null \
	    || { echo "FAIL $$run no report, the session stopped: see $(REFERENCE_BUILD)/$$run.log"; status=1; }; \
	done; \
	test $$status -eq 0 || { echo "sdc references: FAIL, see $(REFERENCE_BUILD)"; exit 1; }; \
	echo "sdc references: PASS, $(REFERENCE_BUILD)"

# scan shift on the routed netlists
SCAN_ROUTED_wae_slice = $(FINAL_SLICE).v
SCAN_ROUTED_wae_top = $(FINAL_TOP).v $(FINAL_SLICE).v

.PHONY: scan-shift-routed scan-shift-routed-wae_slice scan-shift-routed-wae_top
scan-shift-routed: scan-shift-routed-wae_slice scan-shift-routed-wae_top
scan-shift-routed-wae_slice scan-shift-routed-wae_top: scan-shift-routed-%: $(CHECK_CELLS)
	$(check_tools)
	@$(call need_inputs,$(SCAN_ROUTED_$*),routed scan shift $*)
	@start=$$(date +%s); \
	if $(call scan_shift_run,$*,$(SCAN_ROUTED_$*),$(CHECK_BUILD)/scan_routed/$*); then \
	  echo "routed scan shift $*: PASS in $$(( $$(date +%s) - start )) s, $(CHECK_BUILD)/scan_routed/$*/scan_shift.rpt"; \
	else \
	  echo "routed scan shift $*: FAIL, see $(CHECK_BUILD)/scan_routed/$*"; exit 1; \
	fi

# SLVT share, utilization and the PLL keep-out, cells and wires, on the routed DEFs
FINAL_MEASURE_SLICE_COUNTS = $(CHECK_BUILD)/layout_final/wae_slice.counts

.PHONY: layout-measure-final layout-measure-final-wae_slice layout-measure-final-wae_top
layout-measure-final: layout-measure-final-wae_slice layout-measure-final-wae_top
layout-measure-final-wae_slice:
	@$(call need_inputs,$(FINAL_SLICE).def,routed layout measures wae_slice)
	@$(call layout_measure_run,wae_slice,$(FINAL_SLICE).def,$(CHECK_BUILD)/layout_final/wae_slice.rpt,MEASURE_STAGE=routed)
layout-measure-final-wae_top: layout-measure-final-wae_slice
	@$(call need_inputs,$(FINAL_TOP).def $(MEASURE_TOP_LEFS),routed layout measures wae_top)
	@$(call layout_measure_run,wae_top,$(FINAL_TOP).def,$(CHECK_BUILD)/layout_final/wae_top.rpt,\
	  MEASURE_STAGE=routed MEASURE_LEFS="$(MEASURE_TOP_LEFS)" MEASURE_PARTS="wae_slice $(FINAL_MEASURE_SLICE_COUNTS)")

# the top's own cells by kind, placed and routed
.PHONY: cell-kinds
cell-kinds:
	@$(call need_inputs,$(TOP_BUILD)/wae_top_placed.def $(FINAL_TOP).def,cell kinds)
	@mkdir -p $(CHECK_BUILD)/cells
	python3 checks/cell_kinds.py $(TOP_BUILD)/wae_top_placed.def $(FINAL_TOP).def > $(CHECK_BUILD)/cells/kinds.rpt
	@cat $(CHECK_BUILD)/cells/kinds.rpt

# each bad case must fail its check
CASES = $(CHECK_BUILD)/cases

# $(1) case, $(2) a pattern of the planted fault that the report $(3) must
# show, so that a layout that fails already proves nothing, $(4) the command
# that makes the case, $(5) the check, true when it passes
define expect_failure
mkdir -p $(CASES); \
$(4) > $(CASES)/$(1).make.log 2>&1 || { echo "$(1): case not made, see $(CASES)/$(1).make.log"; exit 1; }; \
if $(5); then echo "$(1): passed the check, expected a failure"; exit 1; fi; \
$(if $(2),grep -q -e '$(2)' $(3) || { echo "$(1): the report does not show the planted fault"; exit 1; };) \
echo "$(1): fails as expected"
endef

.PHONY: check-cases check-cases-place check-cases-final
check-cases: check-cases-place check-cases-final

# cases made from the stitched and placed layouts and from the RTL
check-cases-place: $(CHECK_CELLS)
	$(check_tools)
	@$(call expect_failure,scan_shift_chain_cut,SCAN FAIL chain,$(CASES)/scan_shift_chain_cut/scan_shift.rpt,\
	  CASE_IN=$(SCAN_SLICE_NETLIST) CASE_OUT=$(CASES)/scan_shift_chain_cut.v tclsh tests/cases/scan_shift_chain_cut.tcl,\
	  $(call scan_shift_run,wae_slice,$(CASES)/scan_shift_chain_cut.v,$(CASES)/scan_shift_chain_cut))
	@$(call expect_failure,xstate_take_unreset,,,\
	  CASE_IN=rtl/wae_ack_merge.sv CASE_OUT=$(CASES)/wae_ack_merge.sv tclsh tests/cases/xstate_take_unreset.tcl,\
	  $(call xstate_run,$(subst rtl/wae_ack_merge.sv,$(CASES)/wae_ack_merge.sv,$(XSTATE_RTL)),$(CASES)/xstate_take_unreset))
	@$(call expect_failure,layout_slvt_swapped,FAIL slvt_share,$(CASES)/layout_slvt_swapped.rpt,\
	  CASE_IN=$(MEASURE_SLICE_DEF) CASE_OUT=$(CASES)/layout_slvt_swapped.def \
	    $(OPENROAD) -no_splash -exit tests/cases/layout_slvt_swapped.tcl,\
	  $(call layout_measure_run,wae_slice,$(CASES)/layout_slvt_swapped.def,$(CASES)/layout_slvt_swapped.rpt))
	@$(call expect_failure,layout_utilization_low,FAIL utilization,$(CASES)/layout_utilization_low.rpt,\
	  CASE_IN=$(MEASURE_SLICE_DEF) CASE_OUT=$(CASES)/layout_utilization_low.def \
	    $(OPENROAD) -no_splash -exit tests/cases/layout_utilization_low.tcl,\
	  $(call layout_measure_run,wae_slice,$(CASES)/layout_utilization_low.def,$(CASES)/layout_utilization_low.rpt))
	@$(call expect_failure,layout_pll_intruders,FAIL pll_keepout_cells,$(CASES)/layout_pll_intruders.rpt,\
	  CASE_IN=$(MEASURE_TOP_DEF) CASE_OUT=$(CASES)/layout_pll_intruders.def CASE_LEFS="$(MEASURE_TOP_LEFS)" \
	    $(OPENROAD) -no_splash -exit tests/cases/layout_pll_intruders.tcl,\
	  $(call layout_measure_run,wae_top,$(CASES)/layout_pll_intruders.def,$(CASES)/layout_pll_intruders.rpt,MEASURE_LEFS="$(MEASURE_TOP_LEFS)"))

# cases made from the routed layouts
check-cases-final: $(CHECK_CELLS)
	$(check_tools)
	$(layout_tools)
	@$(call need_inputs,$(FINAL_SLICE).v,scan_shift_chain_cut_routed_slice)
	@$(call expect_failure,scan_shift_chain_cut_routed_slice,SCAN FAIL chain,$(CASES)/scan_shift_chain_cut_routed_slice/scan_shift.rpt,\
	  CASE_IN=$(FINAL_SLICE).v CASE_OUT=$(CASES)/scan_shift_chain_cut_routed_slice.v tclsh tests/cases/scan_shift_chain_cut.tcl,\
	  $(call scan_shift_run,wae_slice,$(CASES)/scan_shift_chain_cut_routed_slice.v,$(CASES)/scan_shift_chain_cut_routed_slice))
	@$(call need_inputs,$(FINAL_TOP).v $(FINAL_SLICE).v,scan_shift_chain_cut_routed_top)
	@$(call expect_failure,scan_shift_chain_cut_routed_top,SCAN FAIL chain,$(CASES)/scan_shift_chain_cut_routed_top/scan_shift.rpt,\
	  CASE_IN=$(FINAL_TOP).v CASE_OUT=$(CASES)/scan_shift_chain_cut_routed_top.v tclsh tests/cases/scan_shift_chain_cut.tcl,\
	  $(call scan_shift_run,wae_top,$(CASES)/scan_shift_chain_cut_routed_top.v $(FINAL_SLICE).v,$(CASES)/scan_shift_chain_cut_routed_top))
	@$(call need_inputs,$(TOP_FINAL).odb $(VIEWS_BUILD)/wae_top_ss.spef $(VIEWS_BUILD)/wae_slice_ss.lib,sdc_reference_before_parasitics)
	@$(call expect_failure,sdc_reference_before_parasitics,FAIL wae_top,$(CASES)/sdc_reference_before_parasitics.rpt,\
	  VIEWS_LEVEL=wae_top VIEWS_MODE=func VIEWS_ODB=$(TOP_FINAL).odb VIEWS_SPEF=$(VIEWS_BUILD)/wae_top_ss.spef \
	    VIEWS_SLICE_LIB=$(VIEWS_BUILD)/wae_slice_ss.lib VIEWS_OUT=$(CASES)/sdc_reference_before_parasitics \
	    $(LAYOUT_RUN) tests/cases/sdc_reference_before_parasitics.tcl,\
	  $(call reference_run,wae_top,func,$(CASES)/sdc_reference_before_parasitics/wae_top_func.sdc,$(CASES)/sdc_reference_before_parasitics.rpt,$(TOP_FINAL).odb))
	@$(call need_inputs,$(FLAT_INPUTS),flat_timing_slow_path)
	@$(call expect_failure,flat_timing_slow_path,slow_path_buffer_60,$(CASES)/flat_timing_slow_path.rpt,\
	  CASE_IN=$(FINAL_TOP).v CASE_OUT=$(CASES)/flat_timing_slow_path.v tclsh tests/cases/flat_timing_slow_path.tcl,\
	  $(call flat_timing_run,func,ss,$(CASES)/flat_timing_slow_path.v,$(CASES)/flat_timing_slow_path.rpt))
	@$(call need_inputs,$(CLOCK_TOP_NETLIST) $(CLOCK_TOP_SPEF) $(CLOCK_SLICE_NETLIST) $(CLOCK_SLICE_SPEF),clock_tree_slow_branch)
	@$(call expect_failure,clock_tree_slow_branch,FAIL pin_u_slice_3,$(CASES)/clock_tree_slow_branch.rpt,\
	  CASE_IN=$(CLOCK_TOP_NETLIST) CASE_OUT=$(CASES)/clock_tree_slow_branch.v tclsh tests/cases/clock_tree_slow_branch.tcl,\
	  $(call clock_tree_run,$(CASES)/clock_tree_slow_branch.v,$(CASES)/clock_tree_slow_branch.rpt))
	@$(call need_inputs,$(FINAL_TOP).def $(MEASURE_TOP_LEFS),layout_pll_wire_crossing)
	@$(call expect_failure,layout_pll_wire_crossing,keepout_crossing on M5,$(CASES)/layout_pll_wire_crossing.rpt,\
	  CASE_IN=$(FINAL_TOP).def CASE_OUT=$(CASES)/layout_pll_wire_crossing.def CASE_LEFS="$(MEASURE_TOP_LEFS)" \
	    $(OPENROAD) -no_splash -exit tests/cases/layout_pll_wire_crossing.tcl,\
	  $(call layout_measure_run,wae_top,$(CASES)/layout_pll_wire_crossing.def,$(CASES)/layout_pll_wire_crossing.rpt,\
	    MEASURE_STAGE=routed MEASURE_LEFS="$(MEASURE_TOP_LEFS)"))

.PHONY: checks
checks: scan-shift xstate layout-measure clock-tree flat-timing scan-shift-routed layout-measure-final
