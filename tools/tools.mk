# Tool commands behind the Makefile's steps

SYNTH_TOOL ?= gatesyn
LAYOUT_TOOL ?= laypnr
EQUIV_TOOL ?= eqcheck
SIM_TOOL ?= poppy
PICTURE_TOOL ?= openroad
RCX_TOOL ?= openroad

# Check benches, four-state: $(SIMULATE) [--gates] [--define NAME] FILES.f TOP SEED [+PLUSARG]
SIMULATE ?= tools/simulate.sh
export SIM_TOOL SIMULATE

# Synthesis: $(call synthesize,netlist,file list,out folder,log)
define synthesize
	@echo "synthesis: $(1)"
	@mkdir -p $(3)
	@SYNTH_OUT=$(3) SYNTH_TOP=$(DESIGN_TOP) SYNTH_THREADS=$(FLOW_THREADS) \
	SYNTH_SOURCES=$(2) SYNTH_INCLUDES="$(RTL_INCLUDES)" SYNTH_PARAMETERS="$(SYNTH_PARAMETERS)" SYNTH_DEFINES="$(SYNTH_DEFINES)" \
	SYNTH_LIBERTY="$(SLOW_LIB)" SYNTH_LEF="$(TECH_LEF) $(CELL_LEF)" \
	SYNTH_SDC="$(FLOW_SDC)" SYNTH_SDC_DIRS="$(SDC_HELPER_DIR)" \
	SYNTH_DONT_USE="$(SYNTH_DONT_USE)" SYNTH_KEEP_MASTERS="$(SYNTH_KEEP_MASTERS)" \
	SYNTH_KEEP_INSTANCES="$(KEEP_INSTANCES)" SYNTH_NETLIST=$(1) \
	$(SYNTH_TOOL) --run-record $(3)/synth.run.json tools/synth.tcl > $(4) 2>&1 \
	  || { tail -n 20 $(4); exit 1; }
endef

# Options of the router's own that the layout scripts pass on: a bound on
# the tree's skew (without it the tree builder spends skew on timing), and a
# wall-time limit on detailed routing
export LAYOUT_CTS_ARGS = -max_skew $(CTS_MAX_SKEW) -no_inverters
export LAYOUT_ROUTE_ARGS = -droute_time_limit $(ROUTE_TIME_LIMIT)
# Hold repair in the last stage pads only the ends that miss its margin;
# without this it also pads ends that meet it narrowly (1,118 buffers
# against 13 on release 1.1's routed layout)
export LAYOUT_HOLD_ARGS = -hold_missed_only
# Procedures over the router's own commands, which the layout scripts source
export LAYOUT_HOOKS = tools/layout_hooks.tcl

# Layout stage: $(call layout,script,log)
define layout
	@echo "layout: $(1)"
	@$(LAYOUT_TOOL) -exit -no_init -no_splash -threads $(FLOW_THREADS) $(1) > $(2) 2>&1 \
	  || { tail -n 20 $(2); exit 1; }
endef

# Picture of a placed design, from its DEF, by the open tool
define picture
	@echo "picture: $(2)"
	@QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(1) PICTURE_PNG=$(2) \
	$(PICTURE_TOOL) -exit -no_init -no_splash -threads $(FLOW_THREADS) flow/picture.tcl > $(3) 2>&1
endef

# Equivalence of a netlist with the RTL reference of synthesis. The checker
# refuses paths through links and inputs in its own folder, so it runs in the
# real build folder with its inputs one level below.
EQUIV_DIR = $(realpath $(FLOW_DIR))/eqcheck
define equivalence
	@echo "equivalence: $(1)"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@cp $(FLOW_DIR)/synth/reference.v $(FLOW_DIR)/synth/reference.v.boxes $(EQUIV_DIR)/in/
	@cp $(1) $(EQUIV_DIR)/in/netlist.v
	@cp -r $(FLOW_DIR)/synth/stages $(EQUIV_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/reference.v', 'in/reference.v.boxes']"; \
	  echo "  - ['in/netlist.v', 'in/reference.v.boxes']"; \
	  echo "verilog_design1_top: '$(DESIGN_TOP)'"; \
	  echo "verilog_design2_top: '$(DESIGN_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIB),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma) ,$(EQUIV_CLOCKS))]"; \
	  echo "control_rule: off"; \
	  echo "constants: {$(SCAN_ENABLE_PORT): 0}"; \
	  echo "ignored_cells: [$(subst $(space),$(comma) ,$(EQUIV_IGNORED_CELLS))]"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQUIV_WALL)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(EQUIV_DIR)/job.yaml
	@cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
	  tail -n 20 run.log; exit $$status
endef

EQUIV_LIB = $(filter-out %/sg13g2_io_slow_1p08V_3p0V_125C.lib,$(SLOW_LIB)) $(CURDIR)/tools/equiv_pads.lib
comma := ,
space := $(empty) $(empty)
EQUIV_IGNORED_CELLS = sg13g2_Corner sg13g2_Filler10000 sg13g2_Filler4000 sg13g2_Filler2000 \
                      sg13g2_Filler1000 sg13g2_Filler400 sg13g2_Filler200 bondpad_70x70
EQUIV_WALL ?= 1800
