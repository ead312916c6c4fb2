# savory_cov flow rules

# A stage runs again when the content of its inputs changes. Each stage keeps a stamp that holds
# a hash of its scripts, sources and settings, and the stamp is rewritten only when that hash changes.

TOP_BUILD := build/savory_cov
TOP_FLOW := flow/savory_cov
TOP_THREADS := 4
# The slice's own module is left out: synthesis takes it from the slice's Liberty as a hardened block.
TOP_RTL_FILES ?= $(abspath $(filter-out rtl/cov_slice.sv,$(shell cat rtl/files.f)))
FLOW_HOME ?= /opt/orfs/flow

# Views of the hardened slice
TOP_SLICE_LEF ?= build/cov_slice/cov_slice.lef
TOP_SLICE_LIB_SS ?= build/cov_slice/cov_slice_SS.lib
TOP_SLICE_LIB_TT ?= build/cov_slice/cov_slice_TT.lib
TOP_SLICE_LIB_FF ?= build/cov_slice/cov_slice_FF.lib
TOP_SLICE_VIEWS := $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS) $(TOP_SLICE_LIB_TT) $(TOP_SLICE_LIB_FF)

# Synthesis settings given on the command line, because the platform overwrites them
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

TOP_COMMON := constraints/savory_cov.sdc $(TOP_FLOW)/stage.tcl $(TOP_FLOW)/views.tcl $(TOP_SLICE_VIEWS)
TOP_OPENROAD := openroad -no_init -no_splash -exit -threads $(TOP_THREADS)
TOP_ENV := TOP_BUILD=$(TOP_BUILD) FLOW_HOME=$(FLOW_HOME) TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	TOP_SLICE_LIB_SS=$(abspath $(TOP_SLICE_LIB_SS)) TOP_SLICE_LIB_TT=$(abspath $(TOP_SLICE_LIB_TT)) \
	TOP_SLICE_LIB_FF=$(abspath $(TOP_SLICE_LIB_FF)) CLOCK_TRUNK_LAYERS=M6-M7

# Write a stage's stamp when the hash of its inputs differs
# $(1) stage name, $(2) input files, $(3) settings text
define top_stamp
	@mkdir -p $(TOP_BUILD)/stamps
	@{ cat $(2) | sha256sum; echo '$(3)'; } | sha256sum > $(TOP_BUILD)/stamps/$(1).new
	@if cmp -s $(TOP_BUILD)/stamps/$(1).new $(TOP_BUILD)/stamps/$(1); then \
	  rm $(TOP_BUILD)/stamps/$(1).new; \
	else \
	  echo "$(1): inputs changed"; mv $(TOP_BUILD)/stamps/$(1).new $(TOP_BUILD)/stamps/$(1); \
	fi
endef

# Run one OpenROAD stage and keep its log
# $(1) stage name, $(2) more environment, $(3) thread count if not the default, $(4) the script if not the
# stage's own
define top_stage
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	start=$$(date +%s); \
	$(2) $(TOP_ENV) openroad -no_init -no_splash -exit -threads $(or $(3),$(TOP_THREADS)) \
	  $(or $(4),$(TOP_FLOW)/$(1).tcl) -log $(TOP_BUILD)/logs/$(1).log > $(TOP_BUILD)/logs/$(1).out 2>&1; status=$$?; \
	echo "stage $(1): $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(TOP_BUILD)/logs/$(1).out; \
	[ $$status -eq 0 ] || { tail -3 $(TOP_BUILD)/logs/$(1).out; exit 1; }
endef

# Stages from the clock tree on time the slow and the fast corner together
TOP_CORNERS := TOP_CORNERS="slow fast"
TOP_ROUTE_THREADS := 8

# Detailed route to the router's own end (64 iterations), bounded in wall time
# A route that has not ended in the time-out, or that ends with markers, fails the stage.
TOP_ROUTE_ITERATIONS ?= 64
TOP_ROUTE_TIMEOUT ?= 10800
TOP_ROUTE_LIMIT := timeout --signal=TERM $(TOP_ROUTE_TIMEOUT)

# The slice's register mean from its clk pin at SS and FF, which the top's registers are balanced to. These
# are run s7's routed means (clock_mean_arrival_ps of its slow and fast reports, read from its SPEF); set them
# from the slice's measured latency, and to 0 for views written before its tree.
TOP_SLICE_MEAN_PS ?= 186
TOP_SLICE_MEAN_FAST_PS ?= 120

.PHONY: top-synth top-floorplan top-rules top-pdn top-place top-image top-check top-force
.PHONY: top-strip-check top-gate top-cts top-groute top-route top-trunk top-eco top-final top-gds top-rule-report top-final-image

top-force:

top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/floorplan.odb
top-rules: $(TOP_BUILD)/rules.odb
top-pdn: $(TOP_BUILD)/pdn.odb
top-place: $(TOP_BUILD)/place.odb

# Synthesis, with the slice as a black box from its Liberty
$(TOP_BUILD)/stamps/synth: top-force
	$(call top_stamp,synth,$(TOP_RTL_FILES) $(TOP_FLOW)/config.mk $(TOP_FLOW)/strip_check.tcl constraints/savory_cov.sdc $(TOP_SLICE_LEF) $(TOP_SLICE_LIB_SS),$(patsubst $(CURDIR)/%,%,$(TOP_RTL_FILES)) $(TOP_DONT_USE))

# The flow's clean and synthesis in two runs of make: given as two goals to a parallel make, they run in
# no set order, and the clean can delete what synthesis has just written.
TOP_ORFS_ARGS = DESIGN_CONFIG=$(abspath $(TOP_FLOW)/config.mk) WORK_HOME=$(abspath $(TOP_BUILD)/orfs) \
	NUM_CORES=$(TOP_THREADS) TOP_RTL_FILES="$(TOP_RTL_FILES)" TOP_SLICE_LEF=$(abspath $(TOP_SLICE_LEF)) \
	TOP_SLICE_LIB=$(abspath $(TOP_SLICE_LIB_SS)) DONT_USE_CELLS="$(TOP_DONT_USE)"

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	$(MAKE) -f $(FLOW_HOME)/Makefile $(TOP_ORFS_ARGS) clean_synth > $(TOP_BUILD)/logs/synth.log 2>&1
	$(MAKE) -f $(FLOW_HOME)/Makefile $(TOP_ORFS_ARGS) synth \
	  >> $(TOP_BUILD)/logs/synth.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	cp $(TOP_BUILD)/orfs/results/asap7/savory_cov/base/1_2_yosys.v $@
	cp $(TOP_BUILD)/orfs/reports/asap7/savory_cov/base/synth_stat.txt $(TOP_BUILD)/reports/synth_stat.txt
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/synth_report.tcl -log $(TOP_BUILD)/logs/synth_report.log > /dev/null
	$(TOP_ENV) $(TOP_OPENROAD) $(TOP_FLOW)/strip_check.tcl -log $(TOP_BUILD)/logs/strip_check.log \
	  | grep -v '^\[INFO' > $(TOP_BUILD)/reports/strip_check.txt; \
	  status=$${PIPESTATUS[0]}; tail -12 $(TOP_BUILD)/reports/strip_check.txt; \
	  if [ $$status -ne 0 ]; then rm -f $@; exit 1; fi

# Strip registers of the synthesized top, or of the netlist given as STRIP_NETLIST
top-strip-check: $(TOP_BUILD)/synth.v
	$(TOP_ENV) STRIP_NETLIST=$(or $(STRIP_NETLIST),$(TOP_BUILD)/synth.v) $(TOP_OPENROAD) $(TOP_FLOW)/strip_check.tcl

# Floorplan, rules, power grid
$(TOP_BUILD)/stamps/floorplan: top-force
	$(call top_stamp,floorplan,$(TOP_COMMON) $(TOP_FLOW)/floorplan.tcl flow/common/pins.tcl,)

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_BUILD)/stamps/floorplan
	$(call top_stage,floorplan)

$(TOP_BUILD)/stamps/rules: top-force
	$(call top_stamp,rules,$(TOP_COMMON) $(TOP_FLOW)/rules.tcl rules/reserved_tracks.tcl,)

$(TOP_BUILD)/rules.odb: $(TOP_BUILD)/floorplan.odb $(TOP_BUILD)/stamps/rules
	$(call top_stage,rules)

$(TOP_BUILD)/stamps/pdn: top-force
	$(call top_stamp,pdn,$(TOP_COMMON) $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/grid.tcl,)

$(TOP_BUILD)/pdn.odb: $(TOP_BUILD)/rules.odb $(TOP_BUILD)/stamps/pdn
	$(call top_stage,pdn)

# Placement
$(TOP_BUILD)/stamps/place: top-force
	$(call top_stamp,place,$(TOP_COMMON) $(TOP_FLOW)/place.tcl rules/cell_padding.tcl flow/common/scan_swap.tcl flow/common/cell_counts.tcl,)

$(TOP_BUILD)/place.odb: $(TOP_BUILD)/pdn.odb $(TOP_BUILD)/stamps/place
	$(call top_stage,place)

# Picture of the placed top
TOP_LEFS := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_SLICE_LEF)

top-image: $(TOP_BUILD)/place.png

$(TOP_BUILD)/place.png: $(TOP_BUILD)/place.odb $(TOP_FLOW)/image.py
	LAYOUT_DB=$(TOP_BUILD)/place.odb LAYOUT_DEF=$(TOP_BUILD)/place.def \
	  $(TOP_OPENROAD) flow/common/write_def.tcl > $(TOP_BUILD)/logs/place_def.log
	FLOW_HOME=$(FLOW_HOME) $${PYTHON_EXE:-python3} $(TOP_FLOW)/image.py $(TOP_BUILD)/place.def $@ $(TOP_LEFS)

# Floorplan targets of the placed top
top-check: $(TOP_BUILD)/place.odb
	$(TOP_ENV) $(TOP_OPENROAD) scripts/check_top_floorplan.tcl

# Placement gate for CI: macros, placement and supplies by the common checks, then constraints that match
# nothing and unconstrained endpoints in the flow's mode and in both sign-off modes
top-gate: $(TOP_BUILD)/place.odb
	GATE_DB=$(TOP_BUILD)/place.odb GATE_CHECKS=layout FLOW_HOME=$(FLOW_HOME) $(TOP_OPENROAD) flow/common/gate_checks.tcl
	$(TOP_ENV) TOP_GATE_DB=$(TOP_BUILD)/place.odb $(TOP_OPENROAD) $(TOP_FLOW)/gate.tcl
	SIGNOFF_MODE=func $(TOP_ENV) TOP_GATE_DB=$(TOP_BUILD)/place.odb $(TOP_OPENROAD) $(TOP_FLOW)/gate.tcl
	SIGNOFF_MODE=shift $(TOP_ENV) TOP_GATE_DB=$(TOP_BUILD)/place.odb $(TOP_OPENROAD) $(TOP_FLOW)/gate.tcl

# Clock tree
top-cts: $(TOP_BUILD)/cts.odb

$(TOP_BUILD)/stamps/cts: top-force
	$(call top_stamp,cts,$(TOP_COMMON) $(TOP_FLOW)/cts.tcl $(TOP_FLOW)/clock.tcl rules/clock_layers.tcl rules/cell_padding.tcl flow/common/cell_counts.tcl,$(TOP_SLICE_MEAN_PS) $(TOP_SLICE_MEAN_FAST_PS))

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/place.odb $(TOP_BUILD)/stamps/cts
	$(call top_stage,cts,$(TOP_CORNERS) TOP_SLICE_MEAN_PS=$(TOP_SLICE_MEAN_PS) TOP_SLICE_MEAN_FAST_PS=$(TOP_SLICE_MEAN_FAST_PS))

# Global and detailed route
top-groute: $(TOP_BUILD)/groute.odb
top-route: $(TOP_BUILD)/route.odb

$(TOP_BUILD)/stamps/groute: top-force
	$(call top_stamp,groute,$(TOP_COMMON) $(TOP_FLOW)/groute.tcl $(TOP_FLOW)/clock.tcl rules/clock_layers.tcl rules/cell_padding.tcl,)

$(TOP_BUILD)/groute.odb: $(TOP_BUILD)/cts.odb $(TOP_BUILD)/stamps/groute
	$(call top_stage,groute,$(TOP_CORNERS))

# Detailed route of every net in one pass
$(TOP_BUILD)/stamps/route: top-force
	$(call top_stamp,route,$(TOP_COMMON) $(TOP_FLOW)/route.tcl rules/clock_layers.tcl,$(TOP_ROUTE_ITERATIONS))

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/groute.odb $(TOP_BUILD)/stamps/route
	$(call top_stage,route,$(TOP_ROUTE_LIMIT) env TOP_ROUTE_ITERATIONS=$(TOP_ROUTE_ITERATIONS),$(TOP_ROUTE_THREADS))

# Trial: the slice's clock trunk stage (flow/common/trunk_session.tcl) on the top's trunk layers, with the strays
# routed in groups, one session a group, and a sixth session that repairs the other nets around the trunk. No
# later stage reads trunk.odb: in run t11 it met the trunk rule but left a corner spacing fault between two
# trunk nets and spread the register clocks beyond the skew limit.
top-trunk: $(TOP_BUILD)/trunk.odb
TOP_TRUNK_SESSION := flow/common/trunk_session.tcl
TOP_TRUNK_ROUNDS := 20

# Run a trunk session in rounds until no stray trunk net is left, each round a session with a log of its own
# The loop also stops at the bound and after a round that left as many strays as the one before, since the
# next round would route the same group again.
# $(1) stage name, $(2) session, $(3) fail when strays are left after the last round
define top_trunk_rounds
	@mkdir -p $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	round=1; previous=-1; while :; do \
	  rm -f $(TOP_BUILD)/reports/$(1)_left.txt; start=$$(date +%s); \
	  $(TOP_ROUTE_LIMIT) env TRUNK_SESSION=$(2) TRUNK_STRAY_GROUPS=1 TRUNK_ROUND=$$round $(TOP_ENV) \
	    openroad -no_init -no_splash -exit -threads $(TOP_THREADS) $(TOP_TRUNK_SESSION) \
	    -log $(TOP_BUILD)/logs/$(1)_$$round.log > $(TOP_BUILD)/logs/$(1)_$$round.out 2>&1; status=$$?; \
	  echo "stage $(1) round $$round: $$(( $$(date +%s) - start )) s, exit $$status" | tee -a $(TOP_BUILD)/logs/$(1)_$$round.out; \
	  [ $$status -eq 0 ] || { tail -3 $(TOP_BUILD)/logs/$(1)_$$round.out; exit 1; }; \
	  left=$$(cat $(TOP_BUILD)/reports/$(1)_left.txt) || exit 1; \
	  echo "stage $(1) round $$round: $$left stray trunk nets left"; \
	  [ $$left -eq 0 ] && break; \
	  if [ $$round -ge $(TOP_TRUNK_ROUNDS) ] || [ $$left -eq $$previous ]; then \
	    echo "stage $(1): $$left stray trunk nets left after $$round rounds"; \
	    [ "$(3)" != fail ] || exit 1; break; \
	  fi; \
	  previous=$$left; round=$$((round + 1)); \
	done
endef

$(TOP_BUILD)/stamps/trunk: top-force
	$(call top_stamp,trunk,$(TOP_COMMON) $(TOP_TRUNK_SESSION) flow/common/trunk_route.tcl rules/clock_layers.tcl,$(TOP_TRUNK_ROUNDS))

$(TOP_BUILD)/trunk.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/stamps/trunk
	$(call top_stage,trunk,$(TOP_ROUTE_LIMIT) env TRUNK_SESSION=first,,$(TOP_TRUNK_SESSION))
	$(call top_trunk_rounds,trunk_strays,strays,)
	$(call top_stage,trunk_repair,$(TOP_ROUTE_LIMIT) env TRUNK_SESSION=repair,,$(TOP_TRUNK_SESSION))
	$(call top_stage,trunk_last_route,$(TOP_ROUTE_LIMIT) env TRUNK_SESSION=last_route,,$(TOP_TRUNK_SESSION))
	$(call top_trunk_rounds,trunk_last_strays,last_strays,fail)
	$(call top_stage,trunk_corner,$(TOP_ROUTE_LIMIT) env TRUNK_SESSION=corner TRUNK_STRAY_GROUPS=1,,$(TOP_TRUNK_SESSION))

# Timing ECO on the routed top: setup and hold repaired on the routed wires' SPEF, the slices' probe pins to a
# hold margin of their own, and the nets of new or changed cells routed again, with the route's time-out
top-eco: $(TOP_BUILD)/eco.odb

$(TOP_BUILD)/stamps/eco: top-force
	$(call top_stamp,eco,$(TOP_COMMON) $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_parasitics.tcl $(TOP_FLOW)/clock.tcl \
	  flow/common/net_names.tcl flow/common/cell_counts.tcl rules/cell_padding.tcl rules/clock_layers.tcl,)

$(TOP_BUILD)/route.spef: $(TOP_BUILD)/route.odb $(TOP_BUILD)/stamps/eco
	$(call top_stage,eco_parasitics)

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/route.odb $(TOP_BUILD)/route.spef $(TOP_BUILD)/stamps/eco
	$(call top_stage,eco,$(TOP_ROUTE_LIMIT) env $(TOP_CORNERS))

# Fill and the final database, DEF and netlist
top-final: $(TOP_BUILD)/final.odb

$(TOP_BUILD)/stamps/final: top-force
	$(call top_stamp,final,$(TOP_COMMON) $(TOP_FLOW)/final.tcl flow/common/net_names.tcl,)

$(TOP_BUILD)/final.odb: $(TOP_BUILD)/eco.odb $(TOP_BUILD)/stamps/final
	$(call top_stage,final,$(TOP_CORNERS))

# GDS of the top, with the slice's own GDS merged when it exists. The counter macro has no layout, and
# without its GDS the slice stays a black box too.
TOP_SLICE_GDS ?= build/cov_slice/final.gds
TOP_KIT_GDS := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
	$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds

top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.odb
	cp $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef $(TOP_BUILD)/klayout_tech.lef
	$${PYTHON_EXE:-python3} $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(TOP_BUILD)/klayout.lyt \
	  --lef-files $(abspath $(TOP_BUILD)/klayout_tech.lef) $(wordlist 2,4,$(TOP_LEFS)) $(abspath $(TOP_SLICE_LEF)) \
	  --reference-dir $(abspath $(TOP_BUILD))
	if [ -f $(TOP_SLICE_GDS) ]; then \
	  gds="$(TOP_KIT_GDS) $(TOP_SLICE_GDS)"; empty='fakeregfile_128x64$$'; \
	else \
	  echo "no $(TOP_SLICE_GDS): cov_slice stays a black box"; \
	  gds="$(TOP_KIT_GDS)"; empty='(cov_slice|fakeregfile_128x64)$$'; \
	fi; \
	GDS_ALLOW_EMPTY="$$empty" klayout -zz -rd design_name=savory_cov -rd in_def=$(TOP_BUILD)/final.def \
	  -rd in_files="$$gds" -rd seal_file="" -rd out_file=$@ -rd tech_file=$(TOP_BUILD)/klayout.lyt \
	  -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py > $(TOP_BUILD)/logs/gds.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/gds.log; rm -f $@; exit 1; }

# Technology rule report of the routed top, after the ECO and the fill: padding, the clock trunk and the
# reserved M7 tracks, each rule under its own key in signoff/pending
top-rule-report: $(TOP_BUILD)/final.odb
	RULE_DB=$(TOP_BUILD)/final.odb CLOCK_TRUNK_LAYERS=M6-M7 RULE_RESERVED=tracks RULE_KEY=top-rule-report \
	  $(TOP_OPENROAD) rules/rule_report.tcl

# Pictures of the final top: the whole die, and the centre of the strip where the run control and the clk pin sit
top-final-image: $(TOP_BUILD)/final.png

$(TOP_BUILD)/final.png: $(TOP_BUILD)/final.odb $(TOP_FLOW)/image.py
	FLOW_HOME=$(FLOW_HOME) $${PYTHON_EXE:-python3} $(TOP_FLOW)/image.py $(TOP_BUILD)/final.def $@ $(TOP_LEFS)
	FLOW_HOME=$(FLOW_HOME) $${PYTHON_EXE:-python3} $(TOP_FLOW)/image.py $(TOP_BUILD)/final.def \
	  $(TOP_BUILD)/final_centre.png 460,610 $(TOP_LEFS)
