# clock tree, routing, finishing and views with laypnr; GDS with KLayout,
# pictures with openroad
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= laypnr
OPENROAD ?= openroad
KLAYOUT ?= klayout
ROUTE_THREADS ?= 4

# the tree builder spends skew on timing unless it is bounded; 60 ps is also
# the clock-pin slew that sign-off allows at the typical corner
CTS_ARGS ?= -max_skew 40 -max_slew 60
POST_DETAIL_ROUTE_TCL ?= tools/routed_repair.tcl

route_dir = $(BUILD)/$(1)/route
views_dir = $(BUILD)/$(1)/views
route_settings = flow/common.mk flow/$(1).mk flow/closing.mk flow/corners.tcl flow/load.tcl flow/reports.tcl flow/loop_reserve.tcl flow/set_rc.tcl constraints/$(1).sdc \
  /opt/signoff/sdc.tcl tools/route.mk

# the top is timed with the partitions' views and streamed with their layouts
route_views_align_cluster := $(foreach block,$(PARTITIONS),$(foreach corner,ss ff,\
  $(call views_dir,$(block))/$(block)_$(corner).lib) $(call views_dir,$(block))/$(block).lef)
route_gds_align_cluster := $(foreach block,$(PARTITIONS),$(call route_dir,$(block))/6_final.gds)

# one laypnr session: level, script, log, further settings
define route_session
	@echo "layout: $(2) for $(1)"
	@mkdir -p $(call route_dir,$(1))/reports
	@DESIGN_NAME=$(1) BUILD_DIR=$(BUILD) RESULTS_DIR=$(call route_dir,$(1)) NUM_CORES=$(LAYOUT_THREADS_$(1)) \
	  FLOW_HOME=$(FLOW_HOME) CTS_ARGS='$(CTS_ARGS)' POST_DETAIL_ROUTE_TCL=$(POST_DETAIL_ROUTE_TCL) \
	  $(4) $(LAYPNR) -threads $(LAYOUT_THREADS_$(1)) -no_splash -exit $(2) > $(3) 2>&1 \
	  || { tail -n 30 $(3); exit 1; }
endef

define route_level
$(call route_dir,$(1))/cts.sha: $(BUILD)/$(1)/pnr/3_place.odb flow/cts.tcl flow/scan_order.tcl flow/clock_report.tcl \
  $(route_views_$(1)) $(call route_settings,$(1)) FORCE
	$$(content_stamp)

$(call route_dir,$(1))/4_cts.odb: $(call route_dir,$(1))/cts.sha
	$(call route_session,$(1),flow/cts.tcl,$(call route_dir,$(1))/4_cts.log)
	@cat $(call route_dir,$(1))/reports/4_cts_clocks.rpt | head -n 5

$(call route_dir,$(1))/route.sha: $(call route_dir,$(1))/4_cts.odb flow/route.tcl flow/clock_report.tcl \
  $(POST_DETAIL_ROUTE_TCL) \
  $(call route_settings,$(1)) FORCE
	$$(content_stamp)

$(call route_dir,$(1))/5_route.odb: $(call route_dir,$(1))/route.sha
	$(call route_session,$(1),flow/route.tcl,$(call route_dir,$(1))/5_route.log)
	@head -n 2 $(call route_dir,$(1))/reports/5_route_timing.rpt
	@grep -h "router violations" $(call route_dir,$(1))/reports/5_route_timing.rpt

$(call route_dir,$(1))/finish.sha: $(call route_dir,$(1))/5_route.odb flow/finish.tcl flow/clock_report.tcl \
  $(call route_settings,$(1)) FORCE
	$$(content_stamp)

$(call route_dir,$(1))/6_final.odb: $(call route_dir,$(1))/finish.sha
	$(call route_session,$(1),flow/finish.tcl,$(call route_dir,$(1))/6_final.log)
	@head -n 2 $(call route_dir,$(1))/reports/6_final_timing.rpt

$(call route_dir,$(1))/6_final.def $(call route_dir,$(1))/6_final.v: $(call route_dir,$(1))/6_final.odb

$(call route_dir,$(1))/gds.sha: $(call route_dir,$(1))/6_final.def flow/gds.py $(route_gds_$(1)) \
  $(filter %.lef,$(route_views_$(1))) tools/route.mk FORCE
	$$(content_stamp)

$(call route_dir,$(1))/6_final.gds: $(call route_dir,$(1))/gds.sha
	@echo "gds: $(1)"
	@$(KLAYOUT) -zz -r flow/gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd def=$(call route_dir,$(1))/6_final.def -rd out=$$@ \
	  -rd blocks="$(filter %.lef,$(route_views_$(1)))" -rd block_gds="$(route_gds_$(1))" \
	  > $(call route_dir,$(1))/gds.log 2>&1 || { tail -n 20 $(call route_dir,$(1))/gds.log; exit 1; }

$(call route_dir,$(1))/$(1)_route.png: $(call route_dir,$(1))/6_final.odb flow/route_picture.tcl
	@echo "picture: $(1)"
	@DESIGN_NAME=$(1) BUILD_DIR=$(BUILD) RESULTS_DIR=$(call route_dir,$(1)) FLOW_HOME=$(FLOW_HOME) \
	  PICTURE=$$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) \
	  -exit flow/route_picture.tcl > $(call route_dir,$(1))/picture.log 2>&1 \
	  || { tail -n 20 $(call route_dir,$(1))/picture.log; exit 1; }

.PHONY: route-$(1) cts-$(1)
cts-$(1): $(call route_dir,$(1))/4_cts.odb
route-$(1): $(call route_dir,$(1))/6_final.gds $(call route_dir,$(1))/$(1)_route.png
endef

# the top's west edge, where the west ports' buffers stand beside their pins
WEST_PICTURE_AREA := 0 88 16 114
$(call route_dir,align_cluster)/align_cluster_west.png: $(call route_dir,align_cluster)/6_final.odb flow/route_picture.tcl
	@echo "picture: align_cluster west edge"
	@DESIGN_NAME=align_cluster BUILD_DIR=$(BUILD) RESULTS_DIR=$(call route_dir,align_cluster) FLOW_HOME=$(FLOW_HOME) \
	  PICTURE=$@ PICTURE_AREA="$(WEST_PICTURE_AREA)" QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash \
	  -threads $(ROUTE_THREADS) -exit flow/route_picture.tcl > $(call route_dir,align_cluster)/picture_west.log 2>&1 \
	  || { tail -n 20 $(call route_dir,align_cluster)/picture_west.log; exit 1; }

$(foreach level,$(LEVELS),$(eval $(call route_level,$(level))))

# views of a partition for the top: each corner's model and parasitics in a
# session of its own, the abstract and netlist with the slow one
define route_views
$(call views_dir,$(1))/views.sha: $(call route_dir,$(1))/6_final.odb flow/views.tcl $(call route_settings,$(1)) FORCE
	$$(content_stamp)

$(call views_dir,$(1))/$(1)_ss.lib $(call views_dir,$(1))/$(1).lef $(call views_dir,$(1))/$(1).v &: \
  $(call views_dir,$(1))/views.sha
	$(call route_session,$(1),flow/views.tcl,$(call views_dir,$(1))/views_ss.log,CORNERS=ss VIEWS_DIR=$(call views_dir,$(1)))

$(foreach corner,tt ff,$(call views_dir,$(1))/$(1)_$(corner).lib): $(call views_dir,$(1))/$(1)_%.lib: \
  $(call views_dir,$(1))/views.sha
	$(call route_session,$(1),flow/views.tcl,$(call views_dir,$(1))/views_$$*.log,CORNERS=$$* VIEWS_DIR=$(call views_dir,$(1)))

.PHONY: views-$(1)
views-$(1): $(foreach file,$(1)_ss.lib $(1)_tt.lib $(1)_ff.lib $(1).lef $(1).v,$(call views_dir,$(1))/$(file))
endef

$(foreach level,$(PARTITIONS),$(eval $(call route_views,$(level))))

.PHONY: route views
route: $(foreach level,$(LEVELS),route-$(level))
views: $(foreach level,$(PARTITIONS),views-$(level))
