# EVB build: synthesis, layout stages and checks

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

include flow/config.mk
include tools/tools.mk

FLOW_DIR ?= build/flow
export FLOW_DIR
export FLOW_SCRIPTS = flow
STAMPS = $(FLOW_DIR)/stamps
LOGS = $(FLOW_DIR)/logs

design = $(shell python3 -c 'import json, sys; d = json.load(open("design.json")); print(" ".join($(1)))')
RTL_FILES ?= $(call design,d["files"])
RTL_INCLUDES ?= $(call design,d["inc"])
EQUIV_CLOCKS ?= $(call design,c["port"] for c in d["clocks"])

# Until the constraints land, a file of the same name in the build folder
# stands in for them.
FLOW_SDC ?= $(or $(wildcard constraints/func.sdc),$(FLOW_DIR)/func.sdc)
export FLOW_SDC
SHIFT_SDC ?= constraints/shift.sdc
export SHIFT_SDC
SDC_HELPER_DIR = /opt/signoff

.PHONY: all synth floorplan scan pdn place picture ci-flow stitch cts groute route final gds views equivalence model ci signoff clean-flow FORCE
all: place

synth: $(FLOW_DIR)/1_synth.v
floorplan: $(FLOW_DIR)/2_floorplan.odb
scan: $(FLOW_DIR)/3_scan.odb
pdn: $(FLOW_DIR)/4_pdn.odb
place: $(FLOW_DIR)/6_dplace.odb
picture: $(FLOW_DIR)/6_dplace.png
ci-flow: $(FLOW_DIR)/reports/checks.txt
stitch: $(FLOW_DIR)/7_stitch.odb
cts: $(FLOW_DIR)/8_cts.odb
groute: $(FLOW_DIR)/9_groute.odb
route: $(FLOW_DIR)/10_route.odb
final: $(FLOW_DIR)/final.odb
gds: $(FLOW_DIR)/final.gds

# A stage is redone when the content of its inputs or the value of its
# settings changes, not their dates. Each stamp holds a hash of both and is
# written only when that hash differs from the one that it holds.
define stamp
	@mkdir -p $(@D) $(LOGS)
	@{ sha256sum $(1) && $(foreach name,$(2),echo '$(name)=$($(name))' &&) true; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$(@F): inputs changed"; fi
endef

# Synthesis
$(FLOW_DIR)/rtl.f: FORCE
	@mkdir -p $(@D)
	@printf '%s\n' $(RTL_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/synth: $(FLOW_DIR)/rtl.f FORCE
	$(call stamp,$(RTL_FILES) $(FLOW_DIR)/rtl.f $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VARS))

$(FLOW_DIR)/1_synth.v: $(STAMPS)/synth
	$(call synthesize,$@,$(FLOW_DIR)/rtl.f,$(FLOW_DIR)/synth,$(LOGS)/1_synth.log)
	@cat $(FLOW_DIR)/synth/synth_summary.txt $(FLOW_DIR)/synth/synth_cells.txt > $(FLOW_DIR)/1_synth.stat
	@cat $(FLOW_DIR)/synth/synth_summary.txt

# Layout
LAYOUT_COMMON = flow/setup.tcl flow/config.mk $(FLOW_SDC)
ROUTE_COMMON = $(LAYOUT_COMMON) $(SHIFT_SDC)


$(STAMPS)/floorplan: $(FLOW_DIR)/1_synth.v FORCE
	$(call stamp,$(FLOW_DIR)/1_synth.v flow/floorplan.tcl flow/pads.tcl $(LAYOUT_COMMON),$(FLOORPLAN_VARS))
$(FLOW_DIR)/2_floorplan.odb: $(STAMPS)/floorplan
	$(call layout,flow/floorplan.tcl,$(LOGS)/2_floorplan.log)

$(STAMPS)/scan: $(FLOW_DIR)/2_floorplan.odb FORCE
	$(call stamp,$(FLOW_DIR)/2_floorplan.odb flow/scan.tcl $(LAYOUT_COMMON),$(SCAN_VARS))
$(FLOW_DIR)/3_scan.odb: $(STAMPS)/scan
	$(call layout,flow/scan.tcl,$(LOGS)/3_scan.log)

$(STAMPS)/pdn: $(FLOW_DIR)/3_scan.odb FORCE
	$(call stamp,$(FLOW_DIR)/3_scan.odb flow/pdn.tcl $(LAYOUT_COMMON),$(PDN_VARS))
$(FLOW_DIR)/4_pdn.odb: $(STAMPS)/pdn
	$(call layout,flow/pdn.tcl,$(LOGS)/4_pdn.log)

$(STAMPS)/gplace: $(FLOW_DIR)/4_pdn.odb FORCE
	$(call stamp,$(FLOW_DIR)/4_pdn.odb flow/place.tcl flow/strip.tcl $(LAYOUT_COMMON),$(PLACE_VARS))
$(FLOW_DIR)/5_gplace.odb: $(STAMPS)/gplace
	$(call layout,flow/place.tcl,$(LOGS)/5_gplace.log)

$(STAMPS)/dplace: $(FLOW_DIR)/5_gplace.odb FORCE
	$(call stamp,$(FLOW_DIR)/5_gplace.odb flow/detail.tcl flow/spares.tcl flow/strip.tcl $(LAYOUT_COMMON),$(PLACE_VARS) $(SPARE_VARS))
$(FLOW_DIR)/6_dplace.odb: $(STAMPS)/dplace
	$(call layout,flow/detail.tcl,$(LOGS)/6_dplace.log)

# Scan chains, clock trees, routing and the last repairs

$(STAMPS)/stitch: $(FLOW_DIR)/6_dplace.odb FORCE
	$(call stamp,$(FLOW_DIR)/6_dplace.odb flow/stitch.tcl $(LAYOUT_COMMON),$(STITCH_VARS))
$(FLOW_DIR)/7_stitch.odb: $(STAMPS)/stitch
	$(call layout,flow/stitch.tcl,$(LOGS)/7_stitch.log)

$(STAMPS)/cts: $(FLOW_DIR)/7_stitch.odb FORCE
	$(call stamp,$(FLOW_DIR)/7_stitch.odb flow/cts.tcl flow/strip.tcl $(ROUTE_COMMON),$(CTS_VARS))
$(FLOW_DIR)/8_cts.odb: $(STAMPS)/cts
	$(call layout,flow/cts.tcl,$(LOGS)/8_cts.log)

$(STAMPS)/groute: $(FLOW_DIR)/8_cts.odb FORCE
	$(call stamp,$(FLOW_DIR)/8_cts.odb flow/groute.tcl flow/strip.tcl flow/capture.tcl $(LAYOUT_HOOKS) $(ROUTE_COMMON),$(GROUTE_VARS))
$(FLOW_DIR)/9_groute.odb: $(STAMPS)/groute
	$(call layout,flow/groute.tcl,$(LOGS)/9_groute.log)

$(STAMPS)/route: $(FLOW_DIR)/9_groute.odb FORCE
	$(call stamp,$(FLOW_DIR)/9_groute.odb flow/route.tcl flow/strip.tcl $(LAYOUT_HOOKS) $(ROUTE_COMMON),$(ROUTE_VARS))
$(FLOW_DIR)/10_route.odb: $(STAMPS)/route
	$(call layout,flow/route.tcl,$(LOGS)/10_route.log)

# Parasitics of the routed layout for the last stage, extracted by the open
# tool and scaled for the RC corners as sign-off scales its own (capacitance
# by RC_CORNER_SCALES at each of SIGNOFF_CORNERS)
RCX_DIR = $(FLOW_DIR)/rcx
$(RCX_DIR)/nominal.spef: $(FLOW_DIR)/10_route.odb flow/extract.tcl
	@mkdir -p $(@D) $(LOGS)
	@echo "extraction: $@"
	@EXTRACT_DEF=$(FLOW_DIR)/10_route.def EXTRACT_SPEF=$@ $(RCX_TOOL) -exit -no_init -no_splash -threads $(FLOW_THREADS) \
	  flow/extract.tcl > $(LOGS)/10_route.rcx.log 2>&1 || { tail -n 20 $(LOGS)/10_route.rcx.log; exit 1; }
$(RCX_DIR)/%.spef: $(RCX_DIR)/nominal.spef
	@scale=$(patsubst $*:%,%,$(filter $*:%,$(RC_CORNER_SCALES))); test -n "$$scale" || { echo "no RC scale for $*"; exit 1; }; \
	  sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT '"$$scale"' PF/' $< > $@; grep -q "^\*C_UNIT $$scale PF$$" $@

# The final files come from the ECO stage, which reads those parasitics
ECO_SPEF_DIR ?= $(RCX_DIR)
export ECO_SPEF_DIR
ECO_SPEFS = $(foreach corner,$(filter-out slow fast typ,$(SIGNOFF_CORNERS)),$(ECO_SPEF_DIR)/$(corner).spef)
$(STAMPS)/final: $(FLOW_DIR)/10_route.odb $(ECO_SPEFS) FORCE
	$(call stamp,$(FLOW_DIR)/10_route.odb flow/eco.tcl flow/strip.tcl flow/capture.tcl $(LAYOUT_HOOKS) $(ROUTE_COMMON) $(ECO_SPEFS),$(ECO_VARS))
$(FLOW_DIR)/final.odb: $(STAMPS)/final
	$(call layout,flow/eco.tcl,$(LOGS)/final.log)

include flow/gds.mk
include flow/views.mk

# Spare-cell list of a final layout, written straight after its last stage,
# with the spares that a metal change has wired and their functions
.PHONY: spare-list
spare-list: $(FLOW_DIR)/reports/spare_cells.txt
$(FLOW_DIR)/reports/spare_cells.txt: $(FLOW_DIR)/final.odb scripts/spare_list.py
	python3 scripts/spare_list.py --def $(FLOW_DIR)/final.def $(if $(SPARES_USED),--used $(SPARES_USED)) --out $@

$(FLOW_DIR)/%.png: $(FLOW_DIR)/%.odb flow/picture.tcl
	$(call picture,$(FLOW_DIR)/$*.def,$@,$(LOGS)/$*.picture.log)

# Checks that CI holds the placed design to
$(STAMPS)/checks: $(FLOW_DIR)/6_dplace.odb FORCE
	$(call stamp,$(FLOW_DIR)/6_dplace.odb flow/checks.tcl $(LAYOUT_COMMON),)
$(FLOW_DIR)/reports/checks.txt: $(STAMPS)/checks
	$(call layout,flow/checks.tcl,$(LOGS)/checks.log)

# Equivalence of the placed netlist with the RTL
equivalence: $(FLOW_DIR)/6_dplace.odb
	$(call equivalence,$(FLOW_DIR)/6_dplace.v)

model:
	bash model/murphi/run_models.sh

# Landing checks, as CI runs them
ci:
	bash scripts/ci.sh

# Whole sign-off: the layout to GDS once, then at each grade its sign-off
# run, its hand-off views from sign-off's extraction and the project's own
# checks, with the constraints read at the grade's core period. Once the GDS
# is built every later step runs, and any of them failing fails the target.
GRADES = evb:10.0:views:signoff evb_111:9.0:views_111:signoff_111
# Power measurements beside sign-off: the workload at the fast corner and the
# marker-only case at typical, at each grade, each split straight after its run
POWER_MEASURES = evb_power_fast evb_111_power_fast evb_power_idle evb_111_power_idle
# Bounds on the marker-only runs at typical, mW: the core at most, the merger
# below (specification, Power). The measurements run with --only power, so a
# goal in their configurations would never be judged.
IDLE_BOUNDS = evb_power_idle:12.92:3.48 evb_111_power_idle:13.98:3.87
SIGNOFF_OUT = build/signoff/evb
signoff:
	$(MAKE) FLOW_DIR=build/flow gds spare-list
	status=0; \
	for grade in $(GRADES); do \
	  IFS=: read name period views checks <<< "$$grade"; \
	  signoff run signoff/$$name.toml --out build/signoff/$$name $(SIGNOFF_ARGS) || status=1; \
	  $(MAKE) FLOW_DIR=build/flow SIGNOFF_OUT=build/signoff/$$name VIEW_PERIOD_NS=$$period \
	    VIEWS=build/flow/$$views VIEW_WORK=build/flow/$${views}_work views || status=1; \
	  FLOW_DIR=build/flow SIGNOFF_OUT=build/signoff/$$name CHECKS_OUT=build/checks/$$checks CORE_PERIOD_NS=$$period \
	    bash scripts/signoff_checks.sh || status=1; \
	done; \
	for measure in $(POWER_MEASURES); do \
	  signoff run signoff/$$measure.toml --only power --out build/signoff/$$measure $(SIGNOFF_ARGS) || status=1; \
	  mkdir -p build/checks/power; \
	  python3 scripts/power_split.py build/signoff/$$measure build/flow/final.v --title "$$measure" \
	    --out build/checks/power/$$measure.txt || status=1; \
	done; \
	for bound in $(IDLE_BOUNDS); do \
	  IFS=: read measure core merger <<< "$$bound"; \
	  python3 scripts/power_bound.py build/checks/power/$$measure.txt --core-max $$core --unit-below merger=$$merger \
	    | tee build/checks/power/$$measure.bound.txt || status=1; \
	  python3 tests/cases/checks/bad_power_bound.py --split build/checks/power/$$measure.txt \
	    --work build/checks/power/bad_$$measure || status=1; \
	done; \
	exit $$status

clean-flow:
	rm -rf $(FLOW_DIR)
