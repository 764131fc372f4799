# Hand-off views of the signed-off layout: GDS, LEF, netlist, Liberty and
# SPEF at each corner, SDC of each mode, and their read-back. The SPEF files
# and the timing models come from sign-off's own extraction, and the models'
# receive arcs are padded to its timing, so the views follow a sign-off run
# on the same layout (SIGNOFF_OUT).
SIGNOFF_OUT ?= build/signoff/evb
VIEWS ?= $(FLOW_DIR)/views
VIEW_WORK ?= $(FLOW_DIR)/views_work
export VIEW_DIR = $(VIEWS)
export VIEW_WORK

# One layout serves both grades, and each grade has views of its own. The
# sessions read the constraints at VIEW_PERIOD_NS, which no stage hashes, so
# that a grade's views never rebuild the layout.
VIEW_PERIOD_NS ?= $(CORE_PERIOD_NS)
export VIEW_PERIOD_NS

# Corners of the views and sign-off's names for them
export VIEW_CORNER_NAMES = slow:slow_1p08V_125C typ:typ_1p20V_25C fast:fast_1p32V_m40C
# Constraints of each mode, as the sign-off configuration names them
export SIGNOFF_SDC = func:constraints/func.sdc shift:constraints/shift.sdc
signoff_corner = $(patsubst $(1):%,%,$(filter $(1):%,$(VIEW_CORNER_NAMES)))

# Cells that the simulation netlist leaves out beyond the physical cells
export SIM_REMOVED_CELLS = sg13g2_decap_* sg13g2_antennanp

VIEW_FILES = $(VIEWS)/$(DESIGN_TOP).gds $(VIEWS)/$(DESIGN_TOP).gds.sha256 $(VIEWS)/$(DESIGN_TOP).lef \
             $(VIEWS)/$(DESIGN_TOP).v $(VIEWS)/$(DESIGN_TOP)_sim.v \
             $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).lib $(VIEWS)/$(DESIGN_TOP)_$(corner).spef) \
             $(VIEWS)/$(DESIGN_TOP)_func.sdc $(VIEWS)/$(DESIGN_TOP)_shift.sdc $(VIEWS)/$(DESIGN_TOP)_spares.txt

# Spare cells of the signed-off layout, for later metal fixes
$(VIEWS)/$(DESIGN_TOP)_spares.txt: $(FLOW_DIR)/reports/spare_cells.txt
	@mkdir -p $(@D)
	cp $< $@

# GDS and netlist, as sign-off read them
$(VIEWS)/$(DESIGN_TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(DESIGN_TOP).gds.sha256: $(VIEWS)/$(DESIGN_TOP).gds
	cd $(@D) && sha256sum $(<F) > $(@F)
$(VIEWS)/$(DESIGN_TOP).v: $(FLOW_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.v $@

# Abstract and simulation netlist, from one session
$(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP)_sim.v &: $(FLOW_DIR)/final.odb flow/views.tcl
	@mkdir -p $(@D) $(LOGS)
	$(call layout,flow/views.tcl,$(LOGS)/views_abstract.log)
$(VIEWS)/$(DESIGN_TOP).lef $(VIEWS)/$(DESIGN_TOP)_sim.v &: export VIEW_PART = abstract

# Sign-off's parasitics
$(VIEWS)/$(DESIGN_TOP)_%.spef: FORCE
	@mkdir -p $(@D)
	@test -r $(SIGNOFF_OUT)/parasitics/$(call signoff_corner,$*).spef \
	  || { echo "no sign-off parasitics for $*: $(SIGNOFF_OUT)/parasitics/$(call signoff_corner,$*).spef"; exit 1; }
	@cmp -s $(SIGNOFF_OUT)/parasitics/$(call signoff_corner,$*).spef $@ \
	  || cp $(SIGNOFF_OUT)/parasitics/$(call signoff_corner,$*).spef $@

# Timing model, in a session of its own corner, since with several corners
# loaded the model mixes them, with sign-off's slack on each receive arc
RAW_MODEL_FILES = $(VIEW_WORK)/$(DESIGN_TOP)_%.raw.lib $(VIEW_WORK)/signoff_arcs_%.txt
$(RAW_MODEL_FILES): export VIEW_PART = liberty
$(RAW_MODEL_FILES): export VIEW_CORNER = $*
$(RAW_MODEL_FILES): export VIEW_SPEF = $(VIEWS)/$(DESIGN_TOP)_$*.spef
$(RAW_MODEL_FILES): export SIGNOFF_OUT := $(SIGNOFF_OUT)
$(RAW_MODEL_FILES): $(FLOW_DIR)/final.odb $(VIEWS)/$(DESIGN_TOP)_%.spef $(FLOW_SDC) $(SIGNOFF_OUT)/report.json \
                    flow/views.tcl flow/view_timing.tcl
	@mkdir -p $(@D) $(LOGS)
	$(call layout,flow/views.tcl,$(LOGS)/views_$*.log)

# The raw models stay beside the padded ones, for comparison
.SECONDARY: $(foreach corner,$(VIEW_CORNERS),$(VIEW_WORK)/$(DESIGN_TOP)_$(corner).raw.lib $(VIEW_WORK)/signoff_arcs_$(corner).txt)

# The model with its receive arcs padded to sign-off's slack
$(VIEWS)/$(DESIGN_TOP)_%.lib: export VIEW_PART = padding
$(VIEWS)/$(DESIGN_TOP)_%.lib: export VIEW_CORNER = $*
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(RAW_MODEL_FILES) $(VIEWS)/$(DESIGN_TOP).lef $(FLOW_SDC) flow/views.tcl flow/view_timing.tcl
	@mkdir -p $(@D) $(LOGS)
	$(call layout,flow/views.tcl,$(LOGS)/views_padding_$*.log)

# Constraints of each mode
$(VIEWS)/$(DESIGN_TOP)_func.sdc: $(FLOW_SDC)
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(DESIGN_TOP)_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(@D)
	cp $< $@

# Read-back: every view loaded beside the database that it came from. Each
# part fails on a disagreement, and the parts run to the end under -k, so
# that the report holds every part even when one fails. -o keeps the
# sub-make from remaking the layout, which -o does not pass on.
READBACK = $(VIEW_WORK)/readback
READBACK_PARTS = gds database netlist netlist_sim $(foreach corner,$(VIEW_CORNERS),parasitics_$(corner) timing_$(corner) liberty_$(corner))
views: $(READBACK)/all.ok
$(READBACK)/all.ok: $(VIEW_FILES) $(SIGNOFF_OUT)/report.json scripts/views_readback.tcl flow/view_timing.tcl scripts/views_gds.py
	@mkdir -p $(@D)
	@rm -f $(VIEWS)/readback.txt
	@$(MAKE) --no-print-directory -k -o $(FLOW_DIR)/final.odb -o $(FLOW_DIR)/final.gds \
	  $(foreach part,$(READBACK_PARTS),$(READBACK)/$(part).ok); status=$$?; \
	{ for part in $(READBACK_PARTS); do \
	    if [ -s $(READBACK)/$$part.txt ]; then cat $(READBACK)/$$part.txt; \
	    else echo "$$part: FAIL, no report (see $(LOGS)/readback_$$part.log)"; fi; \
	    echo; \
	  done; \
	  failed=$$(for part in $(READBACK_PARTS); do [ -e $(READBACK)/$$part.ok ] || echo $$part; done | xargs); \
	  if [ -z "$$failed" ] && [ $$status -eq 0 ]; then echo "READBACK PASS: every view agrees with its source"; \
	  else echo "READBACK FAIL: $$failed"; fi; \
	} > $(VIEWS)/readback.txt; \
	tail -n 1 $(VIEWS)/readback.txt; \
	[ $$status -eq 0 ] && ! grep -q '^READBACK FAIL' $(VIEWS)/readback.txt
	@touch $@

# Sessions of the layout tool, and one of KLayout for the GDS. The
# netlists are compared with the database's listing of its instances, and
# each timing model also with the database timed at its corner.
$(READBACK)/%.ok: export VIEW_READBACK = $*
$(READBACK)/%.ok: export READBACK_OUT = $(READBACK)
$(READBACK)/%.ok: export SIGNOFF_OUT := $(SIGNOFF_OUT)
$(READBACK)/%.ok: $(VIEW_FILES) $(SIGNOFF_OUT)/report.json scripts/views_readback.tcl flow/view_timing.tcl
	@mkdir -p $(@D) $(LOGS)
	@rm -f $@ $(READBACK)/$*.txt
	$(call layout,scripts/views_readback.tcl,$(LOGS)/readback_$*.log)
	@touch $@
$(READBACK)/netlist.ok $(READBACK)/netlist_sim.ok: $(READBACK)/database.ok
$(foreach corner,$(VIEW_CORNERS),$(READBACK)/liberty_$(corner).ok): $(READBACK)/liberty_%.ok: $(READBACK)/timing_%.ok
$(READBACK)/gds.ok: $(VIEW_FILES) $(SIGNOFF_OUT)/report.json scripts/views_gds.py
	@mkdir -p $(@D) $(LOGS)
	@rm -f $@ $(READBACK)/gds.txt
	@echo "read-back: GDS"
	@$(GDS_TOOL) -b -r scripts/views_gds.py -rd views=$(VIEWS) -rd top=$(DESIGN_TOP) \
	  -rd def_file=$(FLOW_DIR)/final.def -rd gds_file=$(FLOW_DIR)/final.gds -rd seal_ring=$(FLOW_DIR)/sealring.gds \
	  -rd signoff=$(SIGNOFF_OUT) \
	  -rd out=$(READBACK)/gds.txt > $(LOGS)/readback_gds.log 2>&1 || { tail -n 20 $(LOGS)/readback_gds.log; exit 1; }
	@touch $@
