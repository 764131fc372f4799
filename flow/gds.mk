# GDS: the routed DEF merged with the kit's cell, pad and SRAM layouts, the
# kit's seal ring around the die, and fill. The seal ring's script takes the
# die's height for its width and its width for its height, and gds.py checks
# that the ring fits the die. The kit's filler draws only the metal fill
# (no_activ), since on a die of this size its Activ and GatPoly step had not
# ended after 27 minutes and 14 GB. fill.py then draws our own Activ and
# GatPoly fill clear of every cell, adds metal fill in the gaps that the
# kit's filler leaves in the routed logic, and moves all fill into the top
# cell. Every GDS that the flow keeps has its date records zeroed, so that
# a rebuild of the same layout gives the same bytes.
GDS_TOOL ?= klayout
GDS_COPY ?= strm2gds
KIT_KLAYOUT = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout

# The kit's cell library writes its preprocessed modules into the temporary
# folder under fixed names and deletes them after loading, so two runs of
# the kit at the same time break each other. Each build folder gives the kit
# a temporary folder of its own.
KIT_TMP = $(abspath $(FLOW_DIR))/kit_tmp
KIT_SCRIPT = TMPDIR=$(KIT_TMP) KLAYOUT_PATH=$(KIT_KLAYOUT) PDK=ihp-sg13g2 $(GDS_TOOL) -n sg13g2 -zz -r $(KIT_KLAYOUT)/tech/scripts

# The kit's seal ring script writes the current time into the file, so its
# output is copied once more without dates.
$(FLOW_DIR)/sealring.gds: $(FLOW_DIR)/2_floorplan.odb
	@echo "seal ring: $@"
	@mkdir -p $(KIT_TMP)
	@read width height < <(awk '/^DIEAREA/ { print ($$7 - $$3) / 1000, ($$8 - $$4) / 1000 }' $(FLOW_DIR)/2_floorplan.def) && \
	  $(KIT_SCRIPT)/sealring.py -rd width=$$height -rd height=$$width -rd output=$(FLOW_DIR)/sealring_kit.gds > $(LOGS)/sealring.log 2>&1 \
	  || { tail -n 20 $(LOGS)/sealring.log; exit 1; }
	@$(GDS_COPY) --no-timestamps $(FLOW_DIR)/sealring_kit.gds $@ >> $(LOGS)/sealring.log 2>&1 \
	  || { tail -n 20 $(LOGS)/sealring.log; exit 1; }
	@rm -f $(FLOW_DIR)/sealring_kit.gds

$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb $(FLOW_DIR)/sealring.gds flow/gds.py flow/fill.py
	@echo "gds: $@"
	@$(GDS_TOOL) -b -r flow/gds.py -rd def_file=$(FLOW_DIR)/final.def -rd out=$(FLOW_DIR)/merged.gds \
	  -rd lefs="$(TECH_LEF) $(CELL_LEF) $(PAD_LEF) $(MACRO_LEF)" \
	  -rd gds="$(CELL_GDS) $(PAD_GDS) $(MACRO_GDS)" -rd layer_map=$(GDS_LAYER_MAP) \
	  -rd seal_ring=$(FLOW_DIR)/sealring.gds \
	  > $(LOGS)/final.gds.log 2>&1 || { tail -n 20 $(LOGS)/final.gds.log; exit 1; }
	@mkdir -p $(KIT_TMP)
	@$(KIT_SCRIPT)/filler.py -rd output_file=$(FLOW_DIR)/filled.gds -rd no_activ $(FLOW_DIR)/merged.gds \
	  >> $(LOGS)/final.gds.log 2>&1 || { tail -n 20 $(LOGS)/final.gds.log; exit 1; }
	@$(GDS_TOOL) -b -r flow/fill.py -rd filled=$(FLOW_DIR)/filled.gds -rd out=$@ \
	  >> $(LOGS)/final.gds.log 2>&1 || { tail -n 20 $(LOGS)/final.gds.log; exit 1; }
	@rm -f $(FLOW_DIR)/merged.gds $(FLOW_DIR)/filled.gds

