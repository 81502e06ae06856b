SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/laypnr.mk
include tools/laypnr_top.mk
include flow/slice.mk
include flow/top.mk
include flow/views.mk
include tools/tools.mk
include tools/checks_tools.mk
include checks/checks.mk
-include model/model.mk

SIGNOFF ?= signoff
CHECK_ROOT ?= build/check
LEVELS = wae_slice wae_top

.PHONY: all
all: synth slice-place top-place

# sources, bench, coverage (from the RTL freeze on) and mutants on both levels
.PHONY: bench
bench: $(addprefix bench-,$(LEVELS))
bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench,coverage,mutants --out $(CHECK_ROOT)/$*.bench

# coverage of both benches over all their runs
.PHONY: coverage
coverage: $(addprefix coverage-,$(LEVELS))
coverage-%:
	$(SIGNOFF) run signoff/$*.toml --only coverage --out $(CHECK_ROOT)/$*.coverage

# constraints and taps on the placed slice and the synthesized top
.PHONY: early
early: early-wae_slice early-wae_top
early-wae_slice: $(SLICE_BUILD)/5_scan_stitch.def
	$(SIGNOFF) run signoff/wae_slice.toml --early $< --out $(CHECK_ROOT)/wae_slice.early
early-wae_top: build/synth/wae_top/wae_top.v
	$(SIGNOFF) run signoff/wae_top.toml --early $< --out $(CHECK_ROOT)/wae_top.early

# what every landing runs
.PHONY: ci
ci: bench synth-wae_slice slice-gpl equivalence-slice-flow synth-wae_top early slice-check-cases xstate scan-shift-wae_slice

# Every level is built from its netlist to GDS with its views, then each is
# signed off in full and recorded, slice first, and the own checks run with
# the slice budgets and the top's timing model against flat timing. Every
# step runs, the own checks too after one of them fails (make -k), and the
# target fails if any of them did.
SIGNOFF_CORES ?= 4
.PHONY: signoff
signoff: slice-final slice-views top-final top-power-sources-check views
	@status=0; \
	$(SIGNOFF) run signoff/wae_slice.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(SIGNOFF) run signoff/wae_top.toml -j $(SIGNOFF_CORES) --record || status=1; \
	$(MAKE) -k checks budgets views-compare sdc-references cell-kinds || status=1; \
	exit $$status
