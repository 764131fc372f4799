# Hand-off views: GDS, LEF, netlist, Liberty and SPEF at each corner, SDC
# of each mode. Each corner's timing model is written in a session of its
# own, since with several corners loaded the model mixes them.
VIEWS = $(FLOW_DIR)/views
views: $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(DESIGN_TOP)_$(corner).lib) $(VIEWS)/$(DESIGN_TOP).gds $(VIEWS)/$(DESIGN_TOP).v
$(VIEWS)/$(DESIGN_TOP)_%.lib: export VIEW_CORNER = $*
$(VIEWS)/$(DESIGN_TOP)_%.lib: $(FLOW_DIR)/final.odb flow/views.tcl
	@mkdir -p $(@D)
	$(call layout,flow/views.tcl,$(LOGS)/views_$*.log)
$(VIEWS)/$(DESIGN_TOP).gds: $(FLOW_DIR)/final.gds
	@mkdir -p $(@D)
	cp $< $@
$(VIEWS)/$(DESIGN_TOP).v: $(FLOW_DIR)/final.odb
	@mkdir -p $(@D)
	cp $(FLOW_DIR)/final.v $@

