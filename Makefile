# Savory-COV build

SHELL := /bin/bash
export TMPDIR := /tmp

.PHONY: all handoff signoff test ci ci-function ci-layout ci-slice ci-top bench unit reset-xcheck clean

all: handoff

# Flow stages of each level
include flow/cov_slice.mk
include flow/savory_cov.mk
include flow/own_checks.mk

# Function checks of the RTL and testbench
FUNCTION_CORES ?= 8

bench:
	signoff run signoff/savory_cov.toml --only lock,design,bench --out build/signoff/bench -j $(FUNCTION_CORES)

ci-function:
	signoff run signoff/savory_cov.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function -j $(FUNCTION_CORES)

# Own unit benches and the four-state reset simulation
UNIT_BENCHES := counter_bank slice run_ctrl reg_bridge readout

unit:
	for bench in $(UNIT_BENCHES); do bash tests/unit/run.sh $$bench || exit 1; done
	bash tests/unit/run_event_path.sh

reset-xcheck:
	bash tests/reset_xcheck/run.sh

# The slice through placement, with its gate checks, floorplan check and early sign-off
ci-slice: slice-gate slice-check
	signoff run signoff/cov_slice.toml --early build/cov_slice/gplace.odb --out build/signoff/ci-early-cov_slice -j 4

# The top through placement on the placed slice's views, with its gate checks and early sign-off
ci-top: slice-abstract-early
	$(MAKE) top-gate top-check
	signoff run signoff/savory_cov.toml --early build/savory_cov/place.odb --out build/signoff/ci-early-savory_cov -j 4

# Both levels' layout checks, one after the other
ci-layout:
	$(MAKE) ci-slice
	$(MAKE) ci-top

# Everything that CI runs on a landing, the function checks beside the layout
ci:
	$(MAKE) -j 2 ci-function ci-layout
	$(MAKE) unit
	$(MAKE) reset-xcheck

# Hand-off views of both levels: GDS, netlist, SPEF of each corner, SDC of each mode, LEF and Liberty of
# each corner, all from the final routed databases
HANDOFF := build/handoff
HANDOFF_CORNERS := SS TT FF
HANDOFF_MODES := func shift
handoff_views = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .lef $(foreach tag,$(HANDOFF_CORNERS),_$(tag).spef _$(tag).lib) \
	$(foreach mode,$(HANDOFF_MODES),_$(mode).sdc))
HANDOFF_VIEWS := $(call handoff_views,cov_slice) $(call handoff_views,savory_cov)

handoff: slice-final slice-abstract top-final top-gds
	$(MAKE) $(HANDOFF_VIEWS)

# Slice abstract and timing views, as the top was built with them
$(addprefix $(HANDOFF)/cov_slice/,cov_slice.lef cov_slice_SS.lib cov_slice_TT.lib cov_slice_FF.lib): build/cov_slice/views/final
	@mkdir -p $(@D)
	cp build/cov_slice/$(@F) $@

# Top abstract, with the supply pins at the drop analysis's feed points
$(HANDOFF)/savory_cov/savory_cov.lef: build/savory_cov/final.odb flow/savory_cov/abstract_lef.tcl signoff/savory_cov.toml
	@mkdir -p $(@D)
	$(TOP_ENV) TOP_POWER_SOURCES=signoff/savory_cov.toml $(TOP_OPENROAD) flow/savory_cov/abstract_lef.tcl \
	  -log build/savory_cov/logs/abstract_lef.log > /dev/null
	cp build/savory_cov/savory_cov.lef $@

# Top timing views, one corner a session, on the hand-off parasitics
HANDOFF_CORNER_SS := slow
HANDOFF_CORNER_TT := typical
HANDOFF_CORNER_FF := fast

$(HANDOFF)/savory_cov/savory_cov_%.lib: build/savory_cov/final.odb $(HANDOFF)/savory_cov/savory_cov_SS.spef \
	  flow/savory_cov/abstract.tcl constraints/savory_cov.sdc $(TOP_SLICE_VIEWS)
	@mkdir -p $(@D)
	$(TOP_ENV) TOP_CORNERS=$(HANDOFF_CORNER_$*) SDC_TIMING_VIEW=1 \
	  TOP_VIEW_SPEF=$(HANDOFF)/savory_cov/savory_cov_$*.spef $(TOP_OPENROAD) flow/savory_cov/abstract.tcl \
	  -log build/savory_cov/logs/abstract_$*.log > /dev/null
	cp build/savory_cov/savory_cov_$*.lib $@

# Views of the routed levels
# $(1) level
define handoff_level
$(HANDOFF)/$(1)/$(1).gds: build/$(1)/final.gds
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v: build/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_SS.spef: build/$(1)/final.odb flow/common/handoff.tcl
	@mkdir -p $$(@D)
	HANDOFF_DB=$$< HANDOFF_FOLDER=$$(@D) FLOW_HOME=$(FLOW_HOME) openroad -no_init -no_splash -exit -threads 2 \
	  flow/common/handoff.tcl > $$(@D)/spef.log 2>&1 || { tail -5 $$(@D)/spef.log; exit 1; }

$(HANDOFF)/$(1)/$(1)_TT.spef $(HANDOFF)/$(1)/$(1)_FF.spef: $(HANDOFF)/$(1)/$(1)_SS.spef
	@test -s $$@

$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF)/$(1)/$(1)_SS.spef constraints/$(1).sdc flow/common/handoff_sdc.tcl $(if $(filter savory_cov,$(1)),$(TOP_SLICE_VIEWS))
	$(TOP_ENV) HANDOFF_DB=build/$(1)/final.odb HANDOFF_FOLDER=$$(@D) SIGNOFF_MODE=$$* openroad -no_init -no_splash -exit \
	  -threads 2 flow/common/handoff_sdc.tcl > $$(@D)/sdc_$$*.log 2>&1 || { tail -5 $$(@D)/sdc_$$*.log; exit 1; }
endef
$(eval $(call handoff_level,cov_slice))
$(eval $(call handoff_level,savory_cov))

# Whole sign-off of both levels, then the project's own checks
# The slice's run goes beside the top's build, which needs only the slice's views. Every part runs even
# when an earlier one fails, and the target fails at the end. SIGNOFF_FLAGS passes more options to both
# whole runs: '--record' writes their figures to runs/signoff.csv. signoff refuses '--release' beside
# '--record', so the release runs, which compare their figures with the record, follow by hand.
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) slice-final slice-abstract
	@mkdir -p build/logs; status=0; \
	signoff run signoff/cov_slice.toml $(SIGNOFF_FLAGS) --out build/signoff/cov_slice -j 8 > build/logs/signoff_cov_slice.log 2>&1 & \
	slice_run=$$!; \
	$(MAKE) handoff || status=1; \
	wait $$slice_run || status=1; \
	tail -40 build/logs/signoff_cov_slice.log; \
	signoff run signoff/savory_cov.toml $(SIGNOFF_FLAGS) --out build/signoff/savory_cov -j 8 || status=1; \
	$(MAKE) own-checks || status=1; \
	exit $$status

test: ci

clean:
	rm -rf build/*
