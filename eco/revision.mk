# Metal-only revision trial: release 2.0's final database with the design
# revision re-tied from 2 to 3 by a change of metal and vias alone. Its
# reference is the same RTL with the revision set, synthesized with release
# 2.0's settings, and its design file adds that define and the bench's
# expected revision.
REV3_REVISION = 3
REV3_DIR = build/rev3
REV3_FLOW = $(REV3_DIR)/flow
REV3_START = build/flow/final.odb
REV3_SIGNOFF_OUT = build/signoff/evb_rev3

.PHONY: rev3-design rev3-synth rev3-final rev3-gds
rev3-design: $(REV3_DIR)/design.json
rev3-synth: $(REV3_FLOW)/1_synth.v
rev3-gds: rev3-final
	$(MAKE) FLOW_DIR=$(REV3_FLOW) $(REV3_FLOW)/final.gds

$(REV3_DIR)/design.json: design.json scripts/revision_design.py FORCE
	@mkdir -p $(@D)
	@python3 scripts/revision_design.py design.json --revision $(REV3_REVISION) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "revision $(REV3_REVISION) design file: $@"; fi

$(REV3_FLOW)/stamps/synth: $(REV3_DIR)/design.json FORCE
	$(call stamp,$(REV3_DIR)/design.json $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VARS) REV3_REVISION)

$(REV3_FLOW)/1_synth.v: $(REV3_FLOW)/stamps/synth
	@mkdir -p $(REV3_FLOW)/logs
	@printf '%s\n' $(RTL_FILES) > $(REV3_FLOW)/rtl.f
	$(call synthesize,$@,$(REV3_FLOW)/rtl.f,$(REV3_FLOW)/synth,$(REV3_FLOW)/logs/1_synth.log)
	@cat $(REV3_FLOW)/synth/synth_summary.txt $(REV3_FLOW)/synth/synth_cells.txt > $(REV3_FLOW)/1_synth.stat
$(REV3_FLOW)/1_synth.v: SYNTH_DEFINES = EVB_DESIGN_REVISION=$(REV3_REVISION)

# The stage runs in a make of its own with the trial's build folder as
# FLOW_DIR, where the base layout's stages are not defined
rev3-final: $(REV3_START) $(REV3_FLOW)/1_synth.v $(REV3_DIR)/design.json
	$(MAKE) FLOW_DIR=$(REV3_FLOW) $(REV3_FLOW)/final.odb

ifeq ($(FLOW_DIR),$(REV3_FLOW))
export ECO_START = $(REV3_START)
export ECO_REVISION = $(REV3_REVISION)
$(STAMPS)/final: FORCE
	$(call stamp,$(REV3_START) flow/eco_revision.tcl $(ROUTE_COMMON),$(ROUTE_VARS) ECO_START ECO_REVISION)

$(FLOW_DIR)/final.odb: $(STAMPS)/final
	@mkdir -p $(FLOW_DIR)/reports
	@cp build/flow/reports/scan_chains.txt $(FLOW_DIR)/reports/scan_chains.txt
	$(call layout,flow/eco_revision.tcl,$(LOGS)/final.log)

# The die and seal ring are release 2.0's
$(FLOW_DIR)/sealring.gds: build/flow/sealring.gds
	@mkdir -p $(@D)
	cp $< $@
endif
