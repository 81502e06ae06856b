TOP_BUILD ?= build/top
TOP_NETLIST ?= build/synth/wae_top/wae_top.v
TOP_SDC_FUNC ?= constraints/wae_top_func.sdc
TOP_SDC_SHIFT ?= constraints/wae_top_shift.sdc
OPENROAD ?= openroad
KLAYOUT ?= klayout

# slice views: the slice flow's own (slice), the stand-ins from the port
# budgets (provisional) or a folder
TOP_SLICE_VIEWS ?= slice
TOP_SLICE_DIR = $(if $(filter slice,$(TOP_SLICE_VIEWS)),$(SLICE_BUILD)/views,$(if \
  $(filter provisional,$(TOP_SLICE_VIEWS)),$(TOP_BUILD)/provisional,$(TOP_SLICE_VIEWS)))
TOP_SLICE_LEF = $(TOP_SLICE_DIR)/wae_slice.lef
TOP_SLICE_LIB = $(TOP_SLICE_DIR)/wae_slice_ss.lib
TOP_SLICE_LIBS = $(foreach corner,ss tt ff,$(TOP_SLICE_DIR)/wae_slice_$(corner).lib)
TOP_SLICE_GDS ?= $(SLICE_BUILD)/final/wae_slice.gds

# The hooks of the layout tool in use are an input of every stage, as the
# settings are.
TOP_SETTINGS = flow/common.tcl flow/top/settings.tcl $(TOP_HOOKS)
TOP_ENV = TOP_BUILD=$(TOP_BUILD) TOP_NETLIST=$(TOP_NETLIST) \
  TOP_SLICE_LEF=$(TOP_SLICE_LEF) TOP_SLICE_LIB=$(TOP_SLICE_LIB) \
  TOP_SDC_FUNC=$(TOP_SDC_FUNC) TOP_SDC_SHIFT=$(TOP_SDC_SHIFT) TOP_HOOKS=$(TOP_HOOKS)

# run one stage script, keeping its log, time and peak memory under a name
define top_stage
	@test -n "$(LAYOUT_RUN)" || { echo "LAYOUT_RUN is not set: include the tool settings of tools/"; exit 1; }
	mkdir -p $(TOP_BUILD)/logs
	$(TOP_ENV) $(3) /usr/bin/time -f "$(2) %e s %M kB" -o $(TOP_BUILD)/logs/$(2).time \
	  $(LAYOUT_RUN) flow/top/$(1).tcl > $(TOP_BUILD)/logs/$(2).log 2>&1 \
	  || (tail -20 $(TOP_BUILD)/logs/$(2).log; exit 1)
endef

.PHONY: top-force
top-force:

$(TOP_NETLIST):
	$(MAKE) synth-wae_top

$(addprefix $(TOP_BUILD)/provisional/,wae_slice.lef wae_slice_ss.lib wae_slice_tt.lib wae_slice_ff.lib) &: \
    flow/top/slice_abstract.tcl
	tclsh flow/top/slice_abstract.tcl $(TOP_BUILD)/provisional

# The checksums of the slice views in use are kept, so that a change of views
# or of their content, not of their date, starts the top again.
$(TOP_BUILD)/slice_views.sum: $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) top-force
	@mkdir -p $(@D)
	@md5sum $(TOP_SLICE_LEF) $(TOP_SLICE_LIBS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# A stamp holds the checksums of a stage's inputs and is rewritten only when
# they change, so a stage reruns on a change of content, not of date. Paths
# inside the build folder are kept relative to it, so that it can be moved.
define top_sum
	@mkdir -p $(@D)
	@md5sum $(filter-out top-force,$^) | sed 's| $(TOP_BUILD)/| TOP_BUILD/|' > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# $(1) stage, $(2) its database, $(3) its inputs besides the script and settings
define top_flow_stage
$(TOP_BUILD)/sums/$(1).sum: flow/top/$(1).tcl $(TOP_SETTINGS) $(3) top-force
	$$(top_sum)
$(2): $(TOP_BUILD)/sums/$(1).sum
	$$(call top_stage,$(1),$(1))
endef

TOP_FINAL = $(TOP_BUILD)/final/wae_top
$(eval $(call top_flow_stage,floorplan,$(TOP_BUILD)/1_floorplan.odb,$(TOP_NETLIST) $(TOP_BUILD)/slice_views.sum \
  views/wae_pll.lef views/wae_pll_ss.lib))
$(eval $(call top_flow_stage,power,$(TOP_BUILD)/2_power.odb,$(TOP_BUILD)/1_floorplan.odb))
$(eval $(call top_flow_stage,scan_swap,$(TOP_BUILD)/3_scan_swap.odb,$(TOP_BUILD)/2_power.odb))
$(eval $(call top_flow_stage,global_place,$(TOP_BUILD)/4_global_place.odb,$(TOP_BUILD)/3_scan_swap.odb $(TOP_SDC_FUNC)))
$(eval $(call top_flow_stage,scan_stitch,$(TOP_BUILD)/5_scan_stitch.odb,$(TOP_BUILD)/4_global_place.odb))
$(eval $(call top_flow_stage,detail_place,$(TOP_BUILD)/6_detail_place.odb $(TOP_BUILD)/wae_top_placed.def &,\
  $(TOP_BUILD)/5_scan_stitch.odb $(TOP_SDC_FUNC) $(TOP_HOOKS)))
$(eval $(call top_flow_stage,clock_tree,$(TOP_BUILD)/7_clock_tree.odb,$(TOP_BUILD)/6_detail_place.odb \
  $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_SLICE_LIBS) $(TOP_HOOKS)))
$(eval $(call top_flow_stage,global_route,$(TOP_BUILD)/8_global_route.odb,$(TOP_BUILD)/7_clock_tree.odb \
  $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_HOOKS)))
$(eval $(call top_flow_stage,detail_route,$(TOP_BUILD)/9_detail_route.odb,$(TOP_BUILD)/8_global_route.odb $(TOP_HOOKS)))
$(eval $(call top_flow_stage,route_repair,$(TOP_BUILD)/10_route_repair.odb,$(TOP_BUILD)/9_detail_route.odb \
  $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_HOOKS)))
$(eval $(call top_flow_stage,route_eco,$(TOP_BUILD)/10_route_eco.odb,$(TOP_BUILD)/10_route_repair.odb \
  $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) $(TOP_HOOKS)))
$(eval $(call top_flow_stage,forward_lane,$(TOP_BUILD)/10_forward_lane.odb,$(TOP_BUILD)/10_route_eco.odb \
  $(TOP_SDC_FUNC) $(TOP_HOOKS)))
$(eval $(call top_flow_stage,budget_swap,$(TOP_BUILD)/10_budget_swap.odb,$(TOP_BUILD)/10_forward_lane.odb \
  $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT)))
$(eval $(call top_flow_stage,fill,$(TOP_BUILD)/11_fill.odb,$(TOP_BUILD)/10_budget_swap.odb))
$(eval $(call top_flow_stage,final,$(TOP_FINAL).odb $(TOP_FINAL).def $(TOP_FINAL).v $(TOP_FINAL).spef &,\
  $(TOP_BUILD)/11_fill.odb))

# GDS, merged by KLayout with the kit's cells and the slice's own GDS
TOP_PLATFORM = $(FLOW_HOME)/platforms/asap7
TOP_LEFS = $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(TOP_SLICE_LEF) views/wae_pll.lef
TOP_CELL_GDS = $(foreach vt,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
$(TOP_BUILD)/sums/gds.sum: $(TOP_FINAL).def flow/top/merge_gds.py $(TOP_SLICE_GDS) top-force
	$(top_sum)
$(TOP_FINAL).gds: $(TOP_BUILD)/sums/gds.sum
	@/usr/bin/time -f "gds %e s %M kB" -o $(TOP_BUILD)/logs/gds.time \
	  $(KLAYOUT) -zz -rd design=wae_top -rd def_file=$(TOP_FINAL).def -rd gds_file=$@.new \
	  -rd technology=$(TOP_PLATFORM)/KLayout/asap7.lyt -rd lef_files="$(TOP_LEFS)" \
	  -rd cell_gds_files="$(TOP_CELL_GDS)" -rd block_gds_files="$(TOP_SLICE_GDS)" \
	  -rd black_boxes="wae_pll" -rd empty_cells="fakeram7_.*|fakeregfile_.*" \
	  -r flow/top/merge_gds.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	@mv $@.new $@

# timing in each mode after each stage, at both corners
top_checkpoint_place = $(TOP_BUILD)/6_detail_place.odb
top_checkpoint_clock_tree = $(TOP_BUILD)/7_clock_tree.odb
top_checkpoint_global_route = $(TOP_BUILD)/8_global_route.odb
top_checkpoint_final = $(TOP_FINAL).odb $(TOP_FINAL).spef
define top_timing
$(TOP_BUILD)/sums/timing_$(1).sum: flow/top/timing.tcl $(TOP_SETTINGS) $(top_checkpoint_$(1)) \
    $(TOP_SDC_FUNC) $(TOP_SDC_SHIFT) top-force
	$$(top_sum)
$(TOP_BUILD)/reports/timing_$(1)_%.rpt: $(TOP_BUILD)/sums/timing_$(1).sum
	$$(call top_stage,timing,timing_$(1)_$$*,TOP_STAGE=$(1) TOP_MODE=$$*)
endef
$(foreach stage,place clock_tree global_route final,$(eval $(call top_timing,$(stage))))
top_timing_reports = $(foreach mode,func shift,$(TOP_BUILD)/reports/timing_$(1)_$(mode).rpt)

$(TOP_BUILD)/sums/picture_place.sum: flow/top/picture.tcl $(TOP_BUILD)/wae_top_placed.def top-force
	$(top_sum)
$(TOP_BUILD)/wae_top_placed.png: $(TOP_BUILD)/sums/picture_place.sum
	TOP_PICTURE_DEF=$(TOP_BUILD)/wae_top_placed.def TOP_PICTURE=$@ TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/top/picture.tcl > $(TOP_BUILD)/logs/picture.log 2>&1

$(TOP_BUILD)/sums/picture_final.sum: flow/top/picture.tcl $(TOP_FINAL).def top-force
	$(top_sum)
$(TOP_BUILD)/wae_top_final.png: $(TOP_BUILD)/sums/picture_final.sum
	TOP_PICTURE_DEF=$(TOP_FINAL).def TOP_PICTURE=$@ TOP_SLICE_LEF=$(TOP_SLICE_LEF) \
	  QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit flow/top/picture.tcl > $(TOP_BUILD)/logs/picture_final.log 2>&1

.PHONY: top-place top-route top-final top-signoff
top-place: $(call top_timing_reports,place) $(TOP_BUILD)/wae_top_placed.png
	cat $(TOP_BUILD)/logs/*.time

top-route: top-place $(TOP_BUILD)/11_fill.odb $(call top_timing_reports,clock_tree) \
    $(call top_timing_reports,global_route)

top-final: top-route $(TOP_FINAL).def $(TOP_FINAL).gds $(call top_timing_reports,final) $(TOP_BUILD)/wae_top_final.png
	cat $(TOP_BUILD)/logs/*.time
	grep -h -E '^(func|shift) ' $(foreach stage,place clock_tree global_route final,$(call top_timing_reports,$(stage)))

# whole sign-off run
top-signoff: top-final top-power-sources-check
	$(or $(SIGNOFF),signoff) run signoff/wae_top.toml --out $(TOP_BUILD)/signoff

# The bumps' source points for the drop analysis follow the top's grid. They
# are kept in signoff/ so that the sign-off configuration reads without a
# build, and the whole run stops if they differ from the grid's.
TOP_POWER_SOURCES = signoff/wae_top_power.toml
$(TOP_BUILD)/power_sources.signoff.toml: $(TOP_BUILD)/2_power.odb
	@{ echo "# generated by flow/top/power.tcl through make top-power-sources: do not edit"; \
	  echo "[power]"; cat $(TOP_BUILD)/power_sources.toml; } > $@
.PHONY: top-power-sources top-power-sources-check
top-power-sources: $(TOP_BUILD)/power_sources.signoff.toml
	cp $< $(TOP_POWER_SOURCES)
top-power-sources-check: $(TOP_BUILD)/power_sources.signoff.toml
	@cmp -s $< $(TOP_POWER_SOURCES) || { echo "$(TOP_POWER_SOURCES) differs from the grid: make top-power-sources"; exit 1; }
