GATESYN ?= gatesyn
EQCHECK ?= eqcheck
POPPY ?= poppy
TOOL_THREADS ?= 4

RTL_FILES = $(wildcard rtl/wae_pkg.sv) $(filter-out rtl/wae_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# synthesis
SYNTH_VT ?= LVT RVT SLVT
SYNTH_EFFORT ?= high
SYNTH_ROOT ?= build/synth
STALL_DEPTH ?=
SYNTH_TAG = $(if $(STALL_DEPTH),_sd$(STALL_DEPTH))
SYNTH_DEFINES = $(if $(STALL_DEPTH),STALL_DEPTH=$(STALL_DEPTH))
SYNTH_SDC_wae_slice = $(firstword $(wildcard constraints/wae_slice_func.sdc constraints/wae_slice.sdc))
SYNTH_SDC_wae_top = $(firstword $(wildcard constraints/wae_top_func.sdc constraints/wae_top.sdc))
SYNTH_BLACKBOXES_wae_top = wae_slice wae_pll

synth-%:
	mkdir -p $(SYNTH_ROOT)/$*$(SYNTH_TAG)
	SYNTH_TOP=$* \
	SYNTH_OUT=$(SYNTH_ROOT)/$*$(SYNTH_TAG) \
	SYNTH_THREADS=$(TOOL_THREADS) \
	SYNTH_VT="$(SYNTH_VT)" \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_SDC="$(SYNTH_SDC_$*)" \
	SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	SYNTH_PARAMS="$(SYNTH_PARAMS)" \
	SYNTH_BLACKBOXES="$(SYNTH_BLACKBOXES_$*)" \
	SYNTH_RTL="$(RTL_FILES)" \
	$(GATESYN) tools/synth.tcl > $(SYNTH_ROOT)/$*$(SYNTH_TAG)/synth.log 2>&1
	cat $(SYNTH_ROOT)/$*$(SYNTH_TAG)/$*.cells.txt

.PHONY: synth
synth: synth-wae_slice synth-wae_top

# equivalence of a synthesized level against its RTL
comma := ,
space := $(subst ,, )
EQ_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQ_LIBS = $(filter-out %FAKE.lib,$(foreach vt,$(SYNTH_VT),$(wildcard $(EQ_LIB_DIR)/asap7sc7p5t_*_$(vt)_SS_nldm_*))) \
	$(EQ_LIB_DIR)/fakeregfile_64x64.lib $(EQ_LIB_DIR)/fakeregfile_128x64.lib $(EQ_LIB_DIR)/fakeram7_64x256.lib \
	views/wae_pll_ss.lib
EQ_CLOCKS_wae_slice = clk
EQ_CONSTANTS_wae_slice = scan_en=0
EQ_RESET_wae_slice = rst_n=0
EQ_RESET_CYCLES ?= 4
EQ_BUDGET_S ?= 3600

# netlist to prove (default: the synthesized one) and outputs that it adds
EQ_NETLIST ?=
EQ_REMOVE_PORTS ?=
EQ_DIR = $(SYNTH_ROOT)/$*$(SYNTH_TAG)/eqcheck$(if $(EQ_NETLIST),_$(basename $(notdir $(EQ_NETLIST))))

# The checker refuses inputs that sit in its working folder or behind a
# symbolic link, so the job runs in the real path with its inputs in in/.
# Where the reference holds an x, any value of the netlist is accepted there.
eqcheck-%:
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	$(GATESYN) ref --top $* --ignore-assertions \
	  $(addprefix --lib ,$(EQ_LIBS)) \
	  $(addprefix --blackbox ,$(SYNTH_BLACKBOXES_$*)) \
	  $(addprefix -D ,$(SYNTH_DEFINES)) \
	  $(addprefix --remove-port ,$(EQ_REMOVE_PORTS)) \
	  --findings $(EQ_DIR)/ref.findings \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	cp $(or $(EQ_NETLIST),$(SYNTH_ROOT)/$*$(SYNTH_TAG)/$*.v) $(EQ_DIR)/in/net.v
	for port in $(EQ_REMOVE_PORTS); do \
	  perl -0pi -e "s/^ *$$port,\n//m; s/,\n *$$port\)/)/m; s/^( *)output (.*) $$port;/\$$1wire \$$2 $$port;/m" $(EQ_DIR)/in/net.v; \
	done
	cp -r $(SYNTH_ROOT)/$*$(SYNTH_TAG)/stages $(EQ_DIR)/in/stages
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(EQ_LIBS),'$(abspath $(lib))'))]"; \
	  echo "mode: replace"; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $(EQ_DIR)/ref.findings; \
	    then echo "golden_x: dont_care"; else echo "golden_x: free"; fi; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$(foreach clock,$(EQ_CLOCKS_$*),'$(clock)'))]"; \
	  echo "constants: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(EQ_CONSTANTS_$*)))}"; \
	  $(if $(word 2,$(EQ_CLOCKS_$*)),echo "control_rule: off";) \
	  $(if $(EQ_RESET_$*),echo "reset: {$(subst =,: ,$(subst $(space),$(comma)$(space),$(EQ_RESET_$*)))}";) \
	  $(if $(EQ_RESET_$*),echo "reset_cycles: $(EQ_RESET_CYCLES)";) \
	  echo "hints: ['in/stages']"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "budget_wall_s: $(EQ_BUDGET_S)"; \
	} > $(EQ_DIR)/job.yaml
	cd -P $(EQ_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -5 run.log; exit $$status

# the slice flow's last netlist against the RTL, scan held off
.PHONY: equivalence-slice-flow
equivalence-slice-flow: $(SLICE_BUILD)/5_scan_stitch.v
	$(MAKE) eqcheck-wae_slice EQ_NETLIST=$< EQ_REMOVE_PORTS=scan_out

# the synthesis, layout, simulation and equivalence tools that the flow calls;
# a missing one stops the run here rather than halfway through a stage
.PHONY: tools-present
tools-present:
	@status=0; for tool in $(GATESYN) $(LAYPNR) $(EQCHECK) $(POPPY); do \
	  command -v $$tool >/dev/null || { echo "missing tool: $$tool"; status=1; }; \
	done; exit $$status
