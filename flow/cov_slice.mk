# cov_slice flow rules

# A stage runs again when the content of its inputs changes. Each stage keeps a stamp that holds
# a hash of its scripts, sources and settings, and the stamp is rewritten only when that hash changes,
# so the dates of a freshly laid checkout never trigger a rebuild.

SLICE_BUILD := build/cov_slice
SLICE_FLOW := flow/cov_slice
SLICE_THREADS := 4
SLICE_ROUTE_THREADS := 8
SLICE_DESIGN_JSON := designs/cov_slice.json
SLICE_RTL_FILES ?= $(abspath $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SLICE_DESIGN_JSON) 2>/dev/null))
FLOW_HOME ?= /opt/orfs/flow

# Synthesis settings given on the command line, because the platform overwrites them
SLICE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

SLICE_COMMON := constraints/cov_slice.sdc flow/common/liberty.tcl flow/common/stage.tcl
SLICE_OPENROAD := openroad -no_init -no_splash -exit -threads $(SLICE_THREADS)
SLICE_ENV := SLICE_BUILD=$(SLICE_BUILD) SLICE_THREADS=$(SLICE_THREADS) FLOW_HOME=$(FLOW_HOME) \
	CLOCK_TRUNK_LAYERS=M5-M6

# Write a stage's stamp when the hash of its inputs differs
# $(1) stage name, $(2) input files, $(3) settings text
define slice_stamp
	@mkdir -p $(SLICE_BUILD)/stamps
	@{ cat $(2) | sha256sum; echo '$(3)'; } | sha256sum > $(SLICE_BUILD)/stamps/$(1).new
	@if cmp -s $(SLICE_BUILD)/stamps/$(1).new $(SLICE_BUILD)/stamps/$(1); then \
	  rm $(SLICE_BUILD)/stamps/$(1).new; \
	else \
	  echo "$(1): inputs changed"; mv $(SLICE_BUILD)/stamps/$(1).new $(SLICE_BUILD)/stamps/$(1); \
	fi
endef

# Run one OpenROAD stage and keep its log, with the stage's wall time at its end
# The log takes the standard output, which is written line by line, so a long stage can be followed.
# $(1) stage name, $(2) further settings, $(3) threads (default SLICE_THREADS), $(4) a time-out command,
# $(5) the script if not the stage's own
define slice_stage
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	start=$$(date +%s); \
	$(SLICE_ENV) $(2) $(4) openroad -no_init -no_splash -exit -threads $(or $(3),$(SLICE_THREADS)) \
	  $(or $(5),$(SLICE_FLOW)/$(1).tcl) > $(SLICE_BUILD)/logs/$(1).log 2>&1; status=$$?; \
	echo "stage $(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(SLICE_BUILD)/logs/$(1).log; \
	exit $$status
endef

.PHONY: slice-synth slice-floorplan slice-pdn slice-scan slice-gplace slice-place slice-image slice-check slice-force \
	slice-abstract-early slice-abstract slice-cts slice-grt slice-route slice-trunk slice-eco slice-final slice-gate

slice-force:

slice-synth: $(SLICE_BUILD)/synth.v
slice-floorplan: $(SLICE_BUILD)/floorplan.odb
slice-pdn: $(SLICE_BUILD)/pdn.odb
slice-scan: $(SLICE_BUILD)/scan.odb
slice-gplace: $(SLICE_BUILD)/gplace.odb
slice-place: $(SLICE_BUILD)/reports/dplace_timing.txt
slice-cts: $(SLICE_BUILD)/cts_repair.odb
slice-grt: $(SLICE_BUILD)/grt.odb
slice-route: $(SLICE_BUILD)/route.odb
slice-trunk: $(SLICE_BUILD)/trunk.odb
slice-eco: $(SLICE_BUILD)/eco.odb
slice-final: $(SLICE_BUILD)/final.gds $(SLICE_BUILD)/final.v $(SLICE_BUILD)/final.png \
	$(SLICE_BUILD)/reports/final_flow_slow.txt $(SLICE_BUILD)/reports/final_flow_fast.txt

# Synthesis
$(SLICE_BUILD)/stamps/synth: slice-force
	@test -n "$(SLICE_RTL_FILES)" || { echo "no RTL files for cov_slice"; exit 1; }
	$(call slice_stamp,synth,$(SLICE_RTL_FILES) $(SLICE_FLOW)/config.mk constraints/cov_slice.sdc,$(patsubst $(CURDIR)/%,%,$(SLICE_RTL_FILES)) $(SLICE_DONT_USE))

# The flow's clean and synthesis in two runs of make: given as two goals to a parallel make, they run in
# no set order, and the clean can delete what synthesis has just written.
SLICE_ORFS_ARGS = DESIGN_CONFIG=$(abspath $(SLICE_FLOW)/config.mk) WORK_HOME=$(abspath $(SLICE_BUILD)/orfs) \
	NUM_CORES=$(SLICE_THREADS) SLICE_RTL_FILES="$(SLICE_RTL_FILES)" \
	DONT_USE_CELLS="$(SLICE_DONT_USE)"

$(SLICE_BUILD)/synth.v: $(SLICE_BUILD)/stamps/synth
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/reports
	$(MAKE) -f $(FLOW_HOME)/Makefile $(SLICE_ORFS_ARGS) clean_synth > $(SLICE_BUILD)/logs/synth.log 2>&1
	$(MAKE) -f $(FLOW_HOME)/Makefile $(SLICE_ORFS_ARGS) synth \
	  >> $(SLICE_BUILD)/logs/synth.log 2>&1 || { tail -20 $(SLICE_BUILD)/logs/synth.log; exit 1; }
	cp $(SLICE_BUILD)/orfs/results/asap7/cov_slice/base/1_2_yosys.v $@
	cp $(SLICE_BUILD)/orfs/reports/asap7/cov_slice/base/synth_stat.txt $(SLICE_BUILD)/reports/synth_stat.txt
	$(SLICE_ENV) $(SLICE_OPENROAD) $(SLICE_FLOW)/synth_report.tcl -log $(SLICE_BUILD)/logs/synth_report.log > /dev/null

# Floorplan, power grid, scan swap
$(SLICE_BUILD)/stamps/floorplan: slice-force
	$(call slice_stamp,floorplan,$(SLICE_COMMON) $(SLICE_FLOW)/floorplan.tcl $(SLICE_FLOW)/grid.tcl flow/common/pins.tcl,)

$(SLICE_BUILD)/floorplan.odb: $(SLICE_BUILD)/synth.v $(SLICE_BUILD)/stamps/floorplan
	$(call slice_stage,floorplan)

$(SLICE_BUILD)/stamps/pdn: slice-force
	$(call slice_stamp,pdn,$(SLICE_COMMON) $(SLICE_FLOW)/pdn.tcl $(SLICE_FLOW)/grid.tcl,)

$(SLICE_BUILD)/pdn.odb: $(SLICE_BUILD)/floorplan.odb $(SLICE_BUILD)/stamps/pdn
	$(call slice_stage,pdn)

$(SLICE_BUILD)/stamps/scan: slice-force
	$(call slice_stamp,scan,$(SLICE_COMMON) $(SLICE_FLOW)/scan.tcl flow/common/scan_swap.tcl flow/common/cell_counts.tcl,)

$(SLICE_BUILD)/scan.odb: $(SLICE_BUILD)/pdn.odb $(SLICE_BUILD)/stamps/scan
	$(call slice_stage,scan)

# Placement
$(SLICE_BUILD)/stamps/gplace: slice-force
	$(call slice_stamp,gplace,$(SLICE_COMMON) $(SLICE_FLOW)/gplace.tcl $(SLICE_FLOW)/wire_rc.tcl flow/common/scan_stitch.tcl rules/cell_padding.tcl rules/clock_layers.tcl,)

$(SLICE_BUILD)/stamps/crowding: slice-force
	$(call slice_stamp,crowding,$(SLICE_COMMON) $(SLICE_FLOW)/crowding.tcl $(SLICE_FLOW)/wire_rc.tcl flow/common/route_demand.tcl rules/cell_padding.tcl rules/clock_layers.tcl,)

$(SLICE_BUILD)/reports/crowded_area.txt: $(SLICE_BUILD)/scan.odb $(SLICE_BUILD)/stamps/crowding
	$(call slice_stage,crowding)

$(SLICE_BUILD)/gplace.odb: $(SLICE_BUILD)/scan.odb $(SLICE_BUILD)/reports/crowded_area.txt $(SLICE_BUILD)/stamps/gplace
	$(call slice_stage,gplace)

$(SLICE_BUILD)/stamps/dplace: slice-force
	$(call slice_stamp,dplace,$(SLICE_COMMON) rules/cell_padding.tcl $(SLICE_FLOW)/dplace.tcl $(SLICE_FLOW)/wire_rc.tcl,)

$(SLICE_BUILD)/dplace.odb: $(SLICE_BUILD)/gplace.odb $(SLICE_BUILD)/stamps/dplace
	$(call slice_stage,dplace)

# Clock tree, with timing repaired at the slow and fast corners
SLICE_TWO_CORNERS := SLICE_CORNERS="slow fast"

$(SLICE_BUILD)/stamps/cts: slice-force
	$(call slice_stamp,cts,$(SLICE_COMMON) $(SLICE_FLOW)/cts.tcl $(SLICE_FLOW)/clock_tree.tcl $(SLICE_FLOW)/wire_rc.tcl rules/cell_padding.tcl rules/clock_layers.tcl,)

$(SLICE_BUILD)/cts.odb: $(SLICE_BUILD)/dplace.odb $(SLICE_BUILD)/stamps/cts
	$(call slice_stage,cts,$(SLICE_TWO_CORNERS))

$(SLICE_BUILD)/stamps/cts_repair: slice-force
	$(call slice_stamp,cts_repair,$(SLICE_COMMON) $(SLICE_FLOW)/cts_repair.tcl $(SLICE_FLOW)/wire_rc.tcl rules/cell_padding.tcl rules/clock_layers.tcl,)

$(SLICE_BUILD)/cts_repair.odb: $(SLICE_BUILD)/cts.odb $(SLICE_BUILD)/stamps/cts_repair
	$(call slice_stage,cts_repair,$(SLICE_TWO_CORNERS))

# Global route, detailed route, fill
$(SLICE_BUILD)/stamps/grt: slice-force
	$(call slice_stamp,grt,$(SLICE_COMMON) $(SLICE_FLOW)/grt.tcl flow/common/route_demand.tcl $(SLICE_FLOW)/wire_rc.tcl \
	  rules/cell_padding.tcl rules/clock_layers.tcl $(SLICE_FLOW)/clock_tree.tcl $(SLICE_FLOW)/timing_classes.tcl \
	  flow/common/timing_report.tcl,)

$(SLICE_BUILD)/grt.odb: $(SLICE_BUILD)/cts_repair.odb $(SLICE_BUILD)/stamps/grt
	$(call slice_stage,grt,$(SLICE_TWO_CORNERS))

# Detailed route to the router's own end, bounded in wall time
# A route that has not ended in the time-out, or that ends with markers, fails the stage.
SLICE_ROUTE_TIMEOUT ?= 14400
SLICE_ROUTE_LIMIT := timeout --signal=TERM $(SLICE_ROUTE_TIMEOUT)

$(SLICE_BUILD)/stamps/route: slice-force
	$(call slice_stamp,route,$(SLICE_COMMON) $(SLICE_FLOW)/route.tcl rules/clock_layers.tcl,)

$(SLICE_BUILD)/route.odb: $(SLICE_BUILD)/grt.odb $(SLICE_BUILD)/stamps/route
	$(call slice_stage,route,,$(SLICE_ROUTE_THREADS),$(SLICE_ROUTE_LIMIT))

# Clock trunk: the trunk routed again on its own layers, with every other net held as the route left it, the
# nets that strayed below the trunk routed again in their own windows, the markers repaired around the held
# trunk, a last route with every net ordinary, and the nets that it took below the trunk routed once more
# alone (flow/common/trunk_session.tcl). The ECO reads trunk.odb.
SLICE_TRUNK_SESSION := flow/common/trunk_session.tcl

$(SLICE_BUILD)/stamps/trunk: slice-force
	$(call slice_stamp,trunk,$(SLICE_COMMON) $(SLICE_TRUNK_SESSION) flow/common/trunk_route.tcl rules/clock_layers.tcl,)

$(SLICE_BUILD)/trunk.odb: $(SLICE_BUILD)/route.odb $(SLICE_BUILD)/stamps/trunk
	$(call slice_stage,trunk,TRUNK_SESSION=first,,$(SLICE_ROUTE_LIMIT),$(SLICE_TRUNK_SESSION))
	$(call slice_stage,trunk_strays,TRUNK_SESSION=strays,,$(SLICE_ROUTE_LIMIT),$(SLICE_TRUNK_SESSION))
	$(call slice_stage,trunk_repair,TRUNK_SESSION=repair,,$(SLICE_ROUTE_LIMIT),$(SLICE_TRUNK_SESSION))
	$(call slice_stage,trunk_last_route,TRUNK_SESSION=last_route,,$(SLICE_ROUTE_LIMIT),$(SLICE_TRUNK_SESSION))
	$(call slice_stage,trunk_last_strays,TRUNK_SESSION=last_strays,,$(SLICE_ROUTE_LIMIT),$(SLICE_TRUNK_SESSION))

# Timing ECO on the routed slice, with the same time-out
SLICE_FINAL_SOURCE ?= eco

$(SLICE_BUILD)/stamps/eco: slice-force
	$(call slice_stamp,eco,$(SLICE_COMMON) $(SLICE_FLOW)/eco.tcl $(SLICE_FLOW)/eco_parasitics.tcl flow/common/net_names.tcl \
	  $(SLICE_FLOW)/wire_rc.tcl rules/cell_padding.tcl rules/clock_layers.tcl $(SLICE_TRUNK_SESSION) flow/common/trunk_route.tcl,)

$(SLICE_BUILD)/trunk.spef: $(SLICE_BUILD)/trunk.odb $(SLICE_BUILD)/stamps/eco
	$(call slice_stage,eco_parasitics)

$(SLICE_BUILD)/eco.odb: $(SLICE_BUILD)/trunk.odb $(SLICE_BUILD)/trunk.spef $(SLICE_BUILD)/stamps/eco
	$(call slice_stage,eco,$(SLICE_TWO_CORNERS),$(SLICE_ROUTE_THREADS),$(SLICE_ROUTE_LIMIT))
	$(call slice_stage,eco_strays,TRUNK_SESSION=eco_strays,,$(SLICE_ROUTE_LIMIT),$(SLICE_TRUNK_SESSION))

$(SLICE_BUILD)/stamps/final: slice-force
	$(call slice_stamp,final,$(SLICE_COMMON) $(SLICE_FLOW)/final.tcl flow/common/net_names.tcl,$(SLICE_FINAL_SOURCE))

$(SLICE_BUILD)/final.odb: $(SLICE_BUILD)/$(SLICE_FINAL_SOURCE).odb $(SLICE_BUILD)/stamps/final
	$(call slice_stage,final,SLICE_FINAL_SOURCE=$(SLICE_FINAL_SOURCE))

$(SLICE_BUILD)/final.def $(SLICE_BUILD)/final.v: $(SLICE_BUILD)/final.odb
	@test -s $@

# Stream the GDS with the platform's layer map, keeping the cells as instances
# The counter macro has no layout, so it stays an empty cell; signoff takes it as a black box.
SLICE_GDS := $(addprefix $(FLOW_HOME)/platforms/asap7/gds/,asap7sc7p5t_28_L_220121a.gds asap7sc7p5t_28_SL_220121a.gds)

$(SLICE_BUILD)/final.gds: $(SLICE_BUILD)/final.def
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(SLICE_BUILD)/klayout.lyt \
	  --lef-files $(SLICE_LEFS) --reference-dir $(SLICE_BUILD)
	GDS_ALLOW_EMPTY='fake.*' klayout -zz -rd design_name=cov_slice -rd in_def=$(SLICE_BUILD)/final.def \
	  -rd in_files="$(SLICE_GDS)" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(SLICE_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(SLICE_BUILD)/logs/gds.log 2>&1

# Layout picture of the routed slice, with the clock trunk layers drawn
$(SLICE_BUILD)/final.png: $(SLICE_BUILD)/final.def flow/common/layout_image.py
	LAYOUT_SHOWN="M5 M6" $${PYTHON_EXE:-python3} flow/common/layout_image.py $< $@ $(SLICE_LEFS)

# Routed timing at the slow and fast corners, one corner a session
$(SLICE_BUILD)/reports/final_flow_slow.txt $(SLICE_BUILD)/reports/final_flow_fast.txt: $(SLICE_BUILD)/reports/final_flow_%.txt: \
	  $(SLICE_BUILD)/final.odb $(SLICE_FLOW)/final_report.tcl
	@mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_ENV) SLICE_CORNERS=$* $(SLICE_OPENROAD) $(SLICE_FLOW)/final_report.tcl \
	  -log $(SLICE_BUILD)/logs/final_report_$*.log > /dev/null

# Placement reports
$(SLICE_BUILD)/stamps/place_report: slice-force
	$(call slice_stamp,place_report,$(SLICE_COMMON) $(SLICE_FLOW)/place_report.tcl $(SLICE_FLOW)/timing_classes.tcl flow/common/timing_report.tcl flow/common/cell_counts.tcl,)

$(SLICE_BUILD)/reports/dplace_timing.txt: $(SLICE_BUILD)/dplace.odb $(SLICE_BUILD)/stamps/place_report
	$(call slice_stage,place_report)

# Layout picture of the placed slice
SLICE_LEFS := $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef \
	asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeregfile_128x64.lef)

slice-image: $(SLICE_BUILD)/dplace.png

$(SLICE_BUILD)/dplace.png: $(SLICE_BUILD)/dplace.odb flow/common/layout_image.py
	LAYOUT_DB=$< LAYOUT_DEF=$(SLICE_BUILD)/dplace.def $(SLICE_OPENROAD) flow/common/write_def.tcl > /dev/null
	$${PYTHON_EXE:-python3} flow/common/layout_image.py $(SLICE_BUILD)/dplace.def $@ $(SLICE_LEFS)

# Floorplan and scan targets
slice-check: $(SLICE_BUILD)/dplace.odb
	$(SLICE_ENV) $(SLICE_OPENROAD) scripts/check_floorplan.tcl

# Abstract and timing views for the top
# The same files are written first from the placed database and later from the routed one. A note in
# views/ names the database that the current views were written from. Early views never replace routed
# views that are newer than the placed database.
SLICE_VIEWS := $(SLICE_BUILD)/cov_slice.lef $(foreach tag,SS TT FF,$(SLICE_BUILD)/cov_slice_$(tag).lib)

slice-abstract-early: $(SLICE_BUILD)/views/dplace
slice-abstract: $(SLICE_BUILD)/views/final

$(SLICE_BUILD)/stamps/views: slice-force
	$(call slice_stamp,views,$(SLICE_COMMON) $(SLICE_FLOW)/abstract.tcl $(SLICE_FLOW)/abstract_lef.tcl $(SLICE_FLOW)/clock_tree.tcl \
	  $(SLICE_FLOW)/wire_rc.tcl rules/clock_layers.tcl,)

$(SLICE_BUILD)/views/%: $(SLICE_BUILD)/%.odb $(SLICE_BUILD)/stamps/views
	@mkdir -p $(SLICE_BUILD)/logs $(SLICE_BUILD)/views
	@if [ $* = dplace ] && [ $(SLICE_BUILD)/views/final -nt $(SLICE_BUILD)/dplace.odb ]; then \
	  echo "views from final.odb are in place"; touch $@; \
	else \
	  $(MAKE) --no-print-directory SLICE_VIEW_SOURCE=$* slice-views-write && \
	  rm -f $(SLICE_BUILD)/views/dplace $(SLICE_BUILD)/views/final && \
	  sha256sum $(SLICE_VIEWS) $< > $@; \
	fi

.PHONY: slice-views-write
slice-views-write:
	$(SLICE_ENV) SLICE_VIEW_SOURCE=$(SLICE_VIEW_SOURCE) $(SLICE_OPENROAD) $(SLICE_FLOW)/abstract_lef.tcl \
	  > $(SLICE_BUILD)/logs/abstract_lef_$(SLICE_VIEW_SOURCE).log 2>&1
	for corner in slow typical fast; do \
	  $(SLICE_ENV) SLICE_VIEW_SOURCE=$(SLICE_VIEW_SOURCE) SLICE_CORNERS=$$corner SDC_TIMING_VIEW=1 $(SLICE_OPENROAD) \
	    $(SLICE_FLOW)/abstract.tcl > $(SLICE_BUILD)/logs/abstract_$(SLICE_VIEW_SOURCE)_$$corner.log 2>&1 || exit 1; \
	done
	@for file in $(SLICE_VIEWS); do test -s $$file || { echo "$$file is missing"; exit 1; }; done

# Gate checks after global placement, for CI
# Shift mode is left out: OpenSTA passes no clock edge through a clock gate whose test enable is held at 1,
# so every register behind a gate reads as unconstrained there. The flow mode leaves scan_en free and
# times the same shift paths.
SLICE_GATE := $(SLICE_ENV) GATE_DB=$(SLICE_BUILD)/gplace.odb GATE_SDC=constraints/cov_slice.sdc

slice-gate: $(SLICE_BUILD)/gplace.odb
	@mkdir -p $(SLICE_BUILD)/logs
	$(SLICE_GATE) GATE_CHECKS=constraints SIGNOFF_MODE=flow $(SLICE_OPENROAD) flow/common/gate_checks.tcl \
	  -log $(SLICE_BUILD)/logs/gate_flow.log > /dev/null || { grep -A1 FAIL $(SLICE_BUILD)/logs/gate_flow.log; exit 1; }
	$(SLICE_GATE) GATE_CHECKS=constraints SIGNOFF_MODE=func $(SLICE_OPENROAD) flow/common/gate_checks.tcl \
	  -log $(SLICE_BUILD)/logs/gate_func.log > /dev/null || { grep -A1 FAIL $(SLICE_BUILD)/logs/gate_func.log; exit 1; }
	$(SLICE_GATE) GATE_CHECKS=layout $(SLICE_OPENROAD) flow/common/gate_checks.tcl \
	  -log $(SLICE_BUILD)/logs/gate_layout.log > /dev/null || { grep -A1 FAIL $(SLICE_BUILD)/logs/gate_layout.log; exit 1; }
	@grep -h "PASS\|FAIL" $(SLICE_BUILD)/logs/gate_flow.log $(SLICE_BUILD)/logs/gate_func.log $(SLICE_BUILD)/logs/gate_layout.log

# Technology rules on the routed slice
.PHONY: slice-rules
slice-rules: $(SLICE_BUILD)/final.odb
	RULE_DB=$(SLICE_BUILD)/final.odb RULE_RESERVED=layer RULE_KEY=slice-rules $(SLICE_ENV) $(SLICE_OPENROAD) rules/rule_report.tcl \
	  -log $(SLICE_BUILD)/logs/rule_report.log > /dev/null || { tail -25 $(SLICE_BUILD)/logs/rule_report.log; exit 1; }
	@grep "PASS\|FAIL\|rule_report" $(SLICE_BUILD)/logs/rule_report.log
