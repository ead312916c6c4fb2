# Own sign-off checks

# Each level is judged on its final views once they exist, and otherwise on an unrouted database (the placed
# one unless OWN_SLICE_EARLY_DB or OWN_TOP_EARLY_DB names another), with a netlist and estimated parasitics
# written here. Set OWN_SLICE_STAGE or OWN_TOP_STAGE to final to insist on the final views.

OWN_BUILD := build/own_checks
OWN_THREADS := 4
OWN_OPENROAD := openroad -no_init -no_splash -exit -threads $(OWN_THREADS)
OWN_STA := sta -no_init -no_splash -exit -threads $(OWN_THREADS)
FLOW_HOME ?= /opt/orfs/flow
OWN_ENV := FLOW_HOME=$(FLOW_HOME)

OWN_SLICE_STAGE ?= $(if $(wildcard build/cov_slice/final.odb),final,early)
OWN_TOP_STAGE ?= $(if $(wildcard build/savory_cov/final.odb),final,early)
OWN_SLICE_EARLY_DB ?= build/cov_slice/dplace.odb
OWN_TOP_EARLY_DB ?= build/savory_cov/place.odb

# Views of each level at its stage
ifeq ($(OWN_SLICE_STAGE),final)
OWN_SLICE_DB := build/cov_slice/final.odb
OWN_SLICE_NETLIST := build/cov_slice/final.v
OWN_SLICE_SPEF = build/signoff/cov_slice/parasitics/$(1).spef
else
OWN_SLICE_DB := $(OWN_SLICE_EARLY_DB)
OWN_SLICE_NETLIST := $(OWN_BUILD)/early/cov_slice.v
OWN_SLICE_SPEF = $(OWN_BUILD)/early/cov_slice.spef
endif
ifeq ($(OWN_TOP_STAGE),final)
OWN_TOP_DB := build/savory_cov/final.odb
OWN_TOP_NETLIST := build/savory_cov/final.v
OWN_TOP_SPEF = build/signoff/savory_cov/parasitics/$(1).spef
else
OWN_TOP_DB := $(OWN_TOP_EARLY_DB)
OWN_TOP_NETLIST := $(OWN_BUILD)/early/savory_cov.v
OWN_TOP_SPEF = $(OWN_BUILD)/early/savory_cov.spef
endif
OWN_PARASITICS := $(if $(filter early,$(OWN_SLICE_STAGE) $(OWN_TOP_STAGE)),estimated,extracted)

# Only the unrouted views are built here. A missing final view fails its check.
OWN_BUILT_VIEWS := $(filter $(OWN_BUILD)/%,$(OWN_SLICE_NETLIST) $(OWN_TOP_NETLIST))

.PHONY: own-checks check-scan check-vt check-flat-timing check-ir-sum own-checks-force
.PHONY: check-views check-view-pins check-view-timing check-reserved-lef views-bad rules-bad

# Starting utilization and outline, rules on the routed levels, scan, Vt mix, flat timing, IR and reset
OWN_CHECKS := slice-check top-check slice-rules top-rule-report rules-bad check-scan check-vt check-flat-timing \
	check-ir-sum reset-xcheck check-views

own-checks:
	@status=0; \
	for target in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# Netlist and estimated parasitics of an unrouted level
# The name of the database is kept beside the views, so that naming another one rebuilds them.
$(OWN_BUILD)/early/%.source: own-checks-force
	@mkdir -p $(OWN_BUILD)/early
	@echo '$(if $(filter cov_slice,$*),$(OWN_SLICE_EARLY_DB),$(OWN_TOP_EARLY_DB))' | cmp -s - $@ || \
	  echo '$(if $(filter cov_slice,$*),$(OWN_SLICE_EARLY_DB),$(OWN_TOP_EARLY_DB))' > $@

$(OWN_BUILD)/early/cov_slice.v: $(OWN_SLICE_EARLY_DB) $(OWN_BUILD)/early/cov_slice.source scripts/write_placed_views.tcl
	$(OWN_ENV) VIEW_DB=$< VIEW_NETLIST=$@ VIEW_SPEF=$(OWN_BUILD)/early/cov_slice.spef \
	  $(OWN_OPENROAD) scripts/write_placed_views.tcl -log $(OWN_BUILD)/early/cov_slice.log > /dev/null

$(OWN_BUILD)/early/savory_cov.v: $(OWN_TOP_EARLY_DB) $(OWN_BUILD)/early/savory_cov.source scripts/write_placed_views.tcl
	$(OWN_ENV) VIEW_DB=$< VIEW_NETLIST=$@ VIEW_SPEF=$(OWN_BUILD)/early/savory_cov.spef \
	  $(OWN_OPENROAD) scripts/write_placed_views.tcl -log $(OWN_BUILD)/early/savory_cov.log > /dev/null

own-checks-force:

# Scan shift simulation of the slice, then of the top through its slices
check-scan: $(OWN_BUILT_VIEWS)
	@status=0; \
	$(OWN_ENV) SCAN_SLICE_NETLIST=$(OWN_SLICE_NETLIST) SCAN_THREADS=$(OWN_THREADS) \
	  tclsh scripts/check_scan.tcl cov_slice || status=1; \
	$(OWN_ENV) SCAN_SLICE_NETLIST=$(OWN_SLICE_NETLIST) SCAN_TOP_NETLIST=$(OWN_TOP_NETLIST) SCAN_THREADS=$(OWN_THREADS) \
	  tclsh scripts/check_scan.tcl savory_cov || status=1; \
	exit $$status

# Share of SLVT cells in each level and in the whole design
check-vt:
	VT_SLICE_DB=$(OWN_SLICE_DB) VT_TOP_DB=$(OWN_TOP_DB) $(OWN_OPENROAD) scripts/check_vt.tcl

# Flat timing of both levels, one session for each corner
check-flat-timing: $(OWN_BUILT_VIEWS)
	@status=0; \
	for corner in SS FF; do \
	  $(OWN_ENV) FLAT_CORNER=$$corner FLAT_PARASITICS=$(OWN_PARASITICS) \
	    FLAT_SLICE_NETLIST=$(OWN_SLICE_NETLIST) FLAT_TOP_NETLIST=$(OWN_TOP_NETLIST) \
	    FLAT_SLICE_SPEF=$(call OWN_SLICE_SPEF,$$corner) FLAT_TOP_SPEF=$(call OWN_TOP_SPEF,$$corner) \
	    $(OWN_STA) scripts/check_flat_timing.tcl || status=1; \
	done; \
	exit $$status

# Static IR drop of both levels against their shares and the sum
check-ir-sum:
	tclsh scripts/check_ir_sum.tcl

# Hand-off views of both levels, read back against the final layouts
# Each check reads the views under build/handoff, so a missing view fails it.
OWN_VIEWS := build/handoff
OWN_VIEW_ENV = $(OWN_ENV) TOP_SLICE_LIB_SS=$(OWN_VIEWS)/cov_slice/cov_slice_SS.lib \
	TOP_SLICE_LIB_TT=$(OWN_VIEWS)/cov_slice/cov_slice_TT.lib TOP_SLICE_LIB_FF=$(OWN_VIEWS)/cov_slice/cov_slice_FF.lib

check-views:
	@status=0; \
	for target in check-view-pins check-reserved-lef check-view-timing; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; \
	exit $$status

# LEF pins against the GDS pin shapes and the netlist ports
check-view-pins:
	@status=0; \
	for level in cov_slice savory_cov; do \
	  $${PYTHON_EXE:-python3} scripts/check_view_pins.py $(OWN_VIEWS)/$$level/$$level.lef \
	    $(OWN_VIEWS)/$$level/$$level.gds $(OWN_VIEWS)/$$level/$$level.v $$level || status=1; \
	done; \
	exit $$status

# The top's abstract against the reserved M7 track rule
check-reserved-lef:
	RESERVED_DB=$(OWN_TOP_DB) RESERVED_LEF=$(OWN_VIEWS)/savory_cov/savory_cov.lef $(OWN_OPENROAD) \
	  scripts/check_reserved_lef.tcl

# Each Liberty model against its level's own timing at that corner, one session a level and corner
check-view-timing:
	@status=0; \
	for corner in SS TT FF; do \
	  $(OWN_VIEW_ENV) VIEW_LEVEL=cov_slice VIEW_CORNER=$$corner VIEW_DB=$(OWN_SLICE_DB) \
	    VIEW_LIB=$(OWN_VIEWS)/cov_slice/cov_slice_$$corner.lib VIEW_SPEF=$(call OWN_SLICE_SPEF,$$corner) \
	    $(OWN_OPENROAD) scripts/check_view_timing.tcl | grep -v '^\['; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	  $(OWN_VIEW_ENV) VIEW_LEVEL=savory_cov VIEW_CORNER=$$corner VIEW_DB=$(OWN_TOP_DB) \
	    VIEW_LIB=$(OWN_VIEWS)/savory_cov/savory_cov_$$corner.lib VIEW_SPEF=$(call OWN_TOP_SPEF,$$corner) \
	    $(OWN_OPENROAD) scripts/check_view_timing.tcl | grep -v '^\['; [ $${PIPESTATUS[0]} -eq 0 ] || status=1; \
	done; \
	exit $$status

# Each view check on a damaged copy, which must fail
OWN_BAD_VIEWS := $(OWN_BUILD)/views_bad

views-bad:
	@mkdir -p $(OWN_BAD_VIEWS)/source
	cp $(OWN_VIEWS)/cov_slice/cov_slice.lef $(OWN_VIEWS)/cov_slice/cov_slice_SS.lib \
	  $(OWN_VIEWS)/savory_cov/savory_cov.lef $(OWN_VIEWS)/savory_cov/savory_cov_FF.lib $(OWN_BAD_VIEWS)/source
	$${PYTHON_EXE:-python3} scripts/make_bad_views.py $(OWN_BAD_VIEWS)/source $(OWN_BAD_VIEWS)
	@status=0; \
	if $${PYTHON_EXE:-python3} scripts/check_view_pins.py $(OWN_BAD_VIEWS)/cov_slice.lef \
	    $(OWN_VIEWS)/cov_slice/cov_slice.gds $(OWN_VIEWS)/cov_slice/cov_slice.v cov_slice; then \
	  echo "FAIL views-bad: the pin check passed a slice LEF with clk moved"; status=1; fi; \
	if $${PYTHON_EXE:-python3} scripts/check_view_pins.py $(OWN_BAD_VIEWS)/savory_cov.lef \
	    $(OWN_VIEWS)/savory_cov/savory_cov.gds $(OWN_VIEWS)/savory_cov/savory_cov.v savory_cov; then \
	  echo "FAIL views-bad: the pin check passed a top LEF with a VDD pin on VSS"; status=1; fi; \
	if RESERVED_DB=$(OWN_TOP_DB) RESERVED_LEF=$(OWN_BAD_VIEWS)/savory_cov_m7.lef $(OWN_OPENROAD) \
	    scripts/check_reserved_lef.tcl; then \
	  echo "FAIL views-bad: the reserved-track check passed an obstruction over a reserved track"; status=1; fi; \
	if $(OWN_VIEW_ENV) VIEW_LEVEL=cov_slice VIEW_CORNER=SS VIEW_DB=$(OWN_SLICE_DB) VIEW_LIB=$(OWN_BAD_VIEWS)/cov_slice_SS.lib \
	    VIEW_SPEF=$(call OWN_SLICE_SPEF,SS) $(OWN_OPENROAD) scripts/check_view_timing.tcl | grep -v '^\['; \
	    [ $${PIPESTATUS[0]} -eq 0 ]; then \
	  echo "FAIL views-bad: the Liberty check passed a setup time 20 ps off"; status=1; fi; \
	if $(OWN_VIEW_ENV) VIEW_LEVEL=savory_cov VIEW_CORNER=FF VIEW_DB=$(OWN_TOP_DB) VIEW_LIB=$(OWN_BAD_VIEWS)/savory_cov_FF.lib \
	    VIEW_SPEF=$(call OWN_TOP_SPEF,FF) $(OWN_OPENROAD) scripts/check_view_timing.tcl | grep -v '^\['; \
	    [ $${PIPESTATUS[0]} -eq 0 ]; then \
	  echo "FAIL views-bad: the Liberty check passed a clock insertion 20 ps early"; status=1; fi; \
	[ $$status -eq 0 ] && echo "PASS views-bad: every view check failed on its damaged copy"; \
	exit $$status

# The rule report's reserved-track rule on a damaged copy of each routed level, which it must fail
# The top's copy gets a wrong-way wire, a patch, a via, a supply strap and a pin on or beside a reserved track,
# the slice's a signal wire and a strap on M7 (scripts/make_bad_rules.tcl). The copy's findings must be the
# level's own and one for each damaged shape.
OWN_BAD_RULES := $(OWN_BUILD)/rules_bad

rules-bad: build/savory_cov/final.odb build/cov_slice/final.odb
	@mkdir -p $(OWN_BAD_RULES)
	@status=0; \
	for level in savory_cov:tracks:top-rule-report:M6-M7:5 cov_slice:layer:slice-rules:M5-M6:2; do \
	  IFS=: read name mode key layers expected <<< "$$level"; \
	  BAD_SOURCE=build/$$name/final.odb BAD_DB=$(OWN_BAD_RULES)/$$name.odb BAD_MODE=$$mode \
	    $(OWN_OPENROAD) scripts/make_bad_rules.tcl -log $(OWN_BAD_RULES)/$$name.make.log > /dev/null || \
	    { echo "FAIL rules-bad: no damaged copy of $$name"; status=1; continue; }; \
	  for copy in final bad; do \
	    db=build/$$name/final.odb; [ $$copy = bad ] && db=$(OWN_BAD_RULES)/$$name.odb; \
	    RULE_DB=$$db CLOCK_TRUNK_LAYERS=$$layers RULE_RESERVED=$$mode RULE_KEY=$$key \
	      RULE_DETAILS=$(OWN_BAD_RULES)/$$name.$$copy.details $(OWN_OPENROAD) rules/rule_report.tcl \
	      -log $(OWN_BAD_RULES)/$$name.$$copy.log > /dev/null; echo $$? > $(OWN_BAD_RULES)/$$name.$$copy.rc; \
	  done; \
	  if [ "$$(cat $(OWN_BAD_RULES)/$$name.bad.rc)" = 0 ] || \
	      ! grep -q "^$$key-reserved_tracks *FAIL" $(OWN_BAD_RULES)/$$name.bad.log; then \
	    echo "FAIL rules-bad: the reserved-track rule passed the damaged copy of $$name"; status=1; continue; \
	  fi; \
	  sort $(OWN_BAD_RULES)/$$name.final.details > $(OWN_BAD_RULES)/$$name.final.sorted; \
	  sort $(OWN_BAD_RULES)/$$name.bad.details > $(OWN_BAD_RULES)/$$name.bad.sorted; \
	  comm -13 $(OWN_BAD_RULES)/$$name.final.sorted $(OWN_BAD_RULES)/$$name.bad.sorted > $(OWN_BAD_RULES)/$$name.new; \
	  lost=$$(comm -23 $(OWN_BAD_RULES)/$$name.final.sorted $(OWN_BAD_RULES)/$$name.bad.sorted | wc -l); \
	  found=$$(grep -c "^$$key-reserved_tracks " $(OWN_BAD_RULES)/$$name.new); \
	  if [ $$found -ne $$expected ] || [ $$(wc -l < $(OWN_BAD_RULES)/$$name.new) -ne $$expected ] || [ $$lost -ne 0 ]; then \
	    echo "FAIL rules-bad: $$name: $$found new reserved-track findings, $$expected damaged shapes, $$lost findings lost"; \
	    status=1; continue; \
	  fi; \
	  echo "rules-bad: $$name: the $$expected damaged shapes found, beside the level's own findings"; \
	  sed 's/^/  /' $(OWN_BAD_RULES)/$$name.new; \
	done; \
	[ $$status -eq 0 ] && echo "PASS rules-bad: the reserved-track rule found every damaged shape at both levels"; \
	exit $$status
