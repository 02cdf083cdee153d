# the top's supply grid above M7, revised on its routed layout by laypnr into a layout
# of its own, which sign-off, the views and the hand-off read; the routed layout stays
include flow/grid.mk
GRID_TOP := $(call route_dir,align_cluster)
$(GRID_TOP)/grid.sha: $(GRID_TOP)/6_final.odb flow/grid.tcl flow/grid_revision.tcl flow/grid.mk tools/grid.mk FORCE
	$(content_stamp)

$(GRID_TOP)/7_grid.odb: $(GRID_TOP)/grid.sha
	$(call route_session,align_cluster,flow/grid.tcl,$(GRID_TOP)/7_grid.log)
	@grep -h "^grid revision" $(GRID_TOP)/7_grid.log

$(GRID_TOP)/7_grid.def: $(GRID_TOP)/7_grid.odb

$(GRID_TOP)/gds_grid.sha: $(GRID_TOP)/7_grid.def flow/gds.py $(route_gds_align_cluster) \
  $(filter %.lef,$(route_views_align_cluster)) tools/grid.mk FORCE
	$(content_stamp)

$(GRID_TOP)/7_grid.gds: $(GRID_TOP)/gds_grid.sha
	@echo "gds: align_cluster with the revised grid"
	@$(KLAYOUT) -zz -r flow/gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd def=$(GRID_TOP)/7_grid.def -rd out=$@ \
	  -rd blocks="$(filter %.lef,$(route_views_align_cluster))" -rd block_gds="$(route_gds_align_cluster)" \
	  > $(GRID_TOP)/gds_grid.log 2>&1 || { tail -n 20 $(GRID_TOP)/gds_grid.log; exit 1; }

route-align_cluster: $(GRID_TOP)/7_grid.gds
