# Revision 1: the link time-out flag and the design revision, made as an ECO
# on release 1.1's final database. The RTL, model and bench changes are the
# patches that eco/series lists, applied in order to a copy of the sources
# in the build folder, so the sources of release 1.1 stay as they are.
REV1_DIR = build/rev1
REV1_SRC = $(REV1_DIR)/src
REV1_FLOW = $(REV1_DIR)/flow
REV1_START = build/flow/final.odb
REV1_COPIED = design.json rtl tb tests model
REV1_PATCHES = $(addprefix eco/,$(shell cat eco/series))
REV1_SIGNOFF_OUT = build/signoff/evb_rev1

.PHONY: rev1-sources rev1-synth rev1-final rev1-gds
rev1-sources: $(REV1_DIR)/design.json
rev1-synth: $(REV1_FLOW)/1_synth.v
rev1-gds: rev1-final
	$(MAKE) FLOW_DIR=$(REV1_FLOW) $(REV1_FLOW)/final.gds

# Patched copy of the sources and its design file
$(REV1_DIR)/stamps/sources: FORCE
	$(call stamp,$(sort $(shell find $(REV1_COPIED) -type f)) eco/series $(REV1_PATCHES) scripts/rev1_design.py,)

$(REV1_DIR)/design.json: $(REV1_DIR)/stamps/sources
	@echo "revision 1 sources: $(REV1_SRC)"
	@rm -rf $(REV1_SRC) && mkdir -p $(REV1_SRC)
	@cp -r $(REV1_COPIED) $(REV1_SRC)/
	@for patch in $(REV1_PATCHES); do \
	  patch -d $(REV1_SRC) -p1 -s -F0 --no-backup-if-mismatch < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	@python3 scripts/rev1_design.py $(REV1_SRC) > $@

# Synthesis of the patched RTL with the settings of release 1.1, which
# sign-off's equivalence check takes as the reference of the patched layout
$(REV1_FLOW)/stamps/synth: $(REV1_DIR)/design.json FORCE
	$(call stamp,$(REV1_DIR)/design.json $(REV1_SRC)/rtl/*.sv $(FLOW_SDC) tools/synth.tcl tools/tools.mk,$(SYNTH_VARS))

$(REV1_FLOW)/1_synth.v: $(REV1_FLOW)/stamps/synth
	@mkdir -p $(REV1_FLOW)/logs
	@python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $(REV1_DIR)/design.json > $(REV1_FLOW)/rtl.f
	$(call synthesize,$@,$(REV1_FLOW)/rtl.f,$(REV1_FLOW)/synth,$(REV1_FLOW)/logs/1_synth.log)
	@cat $(REV1_FLOW)/synth/synth_summary.txt $(REV1_FLOW)/synth/synth_cells.txt > $(REV1_FLOW)/1_synth.stat

# The gate patch on release 1.1's final database, then the repairs, routing
# and final files of the changed nets. These stages run in a make of their
# own with the revision's build folder as FLOW_DIR, where release 1.1's
# stages are not defined.
rev1-final: $(REV1_START) $(REV1_FLOW)/1_synth.v
	$(MAKE) FLOW_DIR=$(REV1_FLOW) $(REV1_FLOW)/final.odb

ifeq ($(FLOW_DIR),$(REV1_FLOW))
export ECO_START = $(REV1_START)
$(STAMPS)/final: FORCE
	$(call stamp,$(REV1_START) $(REV1_FLOW)/1_synth.v build/flow/reports/scan_chains.txt flow/eco_rev1.tcl $(ROUTE_COMMON),$(ECO_VARS) $(REV1_ECO_VARS))

$(FLOW_DIR)/final.odb: $(STAMPS)/final
	@mkdir -p $(FLOW_DIR)/reports
	@cp build/flow/reports/scan_chains.txt $(FLOW_DIR)/reports/scan_chains_start.txt
	$(call layout,flow/eco_rev1.tcl,$(LOGS)/final.log)

# The die and seal ring are those of release 1.1
$(FLOW_DIR)/sealring.gds: build/flow/sealring.gds
	@mkdir -p $(@D)
	cp $< $@
endif

# Settings of the revision's ECO stage: the reference netlist that names the
# new register, the kit's fanout limit, which the clock, reset and scan
# enable branches of the new register must keep, the delay cell for hold
# padding, and the name prefix of fillers that close the runs that the new
# cells leave
export ECO_REFERENCE = $(REV1_FLOW)/1_synth.v
export ECO_MAX_FANOUT = 8
export ECO_DELAY_CELL = sg13g2_dlygate4sd3_1
export ECO_FILLER_PREFIX = ECO_FILLER_
REV1_ECO_VARS = ECO_START ECO_REFERENCE ECO_MAX_FANOUT ECO_DELAY_CELL ECO_FILLER_PREFIX
