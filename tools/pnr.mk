# layout sessions
# FLOORPLAN_FROM=BUILD takes each level's floorplan (outline, macros, fences, keep-outs)
# from that build folder's plan and every signal pin from its placed layout: the speed
# grade keeps the 850 MHz part's
FLOW_HOME ?= /opt/orfs/flow
LAYPNR ?= laypnr
OPENROAD ?= openroad
# threads by level: laypnr repeats a layout exactly only at the same count, and these
# are the counts of the signed-off layouts
LAYOUT_THREADS_align_lane ?= 4
LAYOUT_THREADS_align_frontend ?= 6
LAYOUT_THREADS_align_cluster ?= 8
PNR_THREADS ?= 4

pnr_dir = $(BUILD)/$(1)/pnr
pnr_settings = flow/common.mk flow/$(1).mk flow/load.tcl flow/reports.tcl flow/loop_reserve.tcl flow/set_rc.tcl tools/pnr.mk

# one laypnr session: level, script, log, more settings
define pnr_session
	@echo "layout: $(2) for $(1)"
	@mkdir -p $(call pnr_dir,$(1))/reports
	@$(4) DESIGN_NAME=$(1) BUILD_DIR=$(BUILD) RESULTS_DIR=$(call pnr_dir,$(1)) \
	  REPORTS_DIR=$(call pnr_dir,$(1))/reports SYNTH_NETLIST=$(BUILD)/$(1)/synth/synth.v \
	  NUM_CORES=$(LAYOUT_THREADS_$(1)) FLOW_HOME=$(FLOW_HOME) \
	  $(LAYPNR) -threads $(LAYOUT_THREADS_$(1)) -no_splash -exit $(2) > $(3) 2>&1 \
	  || { tail -n 30 $(3); exit 1; }
endef

# the top waits for the routed partitions' abstracts and slow-corner models
pnr_blocks_align_lane :=
pnr_blocks_align_frontend :=
pnr_blocks_align_cluster := $(foreach block,$(PARTITIONS),$(BUILD)/$(block)/views/$(block).lef \
  $(BUILD)/$(block)/views/$(block)_ss.lib)
pnr_levels_align_lane := align_lane
pnr_levels_align_frontend := align_frontend align_lane align_cluster
pnr_levels_align_cluster := align_cluster
# the top keeps the signal pins of its released abstract
pin_lef_align_cluster := checks/abstract_14_signal_pins.lef

define pnr_level
$(call pnr_dir,$(1))/floorplan.sha: $(BUILD)/$(1)/synth/synth.v constraints/$(1).sdc flow/floorplan.py \
  flow/settings.py flow/floorplan.tcl flow/scan_swap.tcl flow/fences.tcl $(foreach level,$(pnr_levels_$(1)),flow/$(level).mk) \
  $(pnr_blocks_$(1)) $(pin_lef_$(1)) $(call pnr_settings,$(1)) $(if $(FLOORPLAN_FROM),$(addprefix $(FLOORPLAN_FROM)/$(1)/pnr/,floorplan_plan.tcl 3_place.def) flow/plan_copy.py) FORCE
	$$(content_stamp)

$(call pnr_dir,$(1))/1_floorplan.odb: $(call pnr_dir,$(1))/floorplan.sha
	@mkdir -p $(call pnr_dir,$(1))/reports
	$(if $(FLOORPLAN_FROM),$(PYTHON) flow/plan_copy.py $(FLOORPLAN_FROM)/$(1)/pnr/floorplan_plan.tcl \
	  $(FLOORPLAN_FROM)/$(1)/pnr/3_place.def $(call pnr_dir,$(1))/floorplan_plan.tcl $(plan_options_$(1)) && \
	  cp $(FLOORPLAN_FROM)/$(1)/pnr/reports/1_floorplan.json $(call pnr_dir,$(1))/reports/1_floorplan.json,\
	$(PYTHON) flow/floorplan.py $(1) $(BUILD)/$(1)/synth/synth.v $(call pnr_dir,$(1))/floorplan_plan.tcl \
	  --figures $(call pnr_dir,$(1))/reports/1_floorplan.json \
	  $(foreach block,$(filter %.lef,$(pnr_blocks_$(1))),--block-lef $(block)) \
	  $(if $(pin_lef_$(1)),--pin-lef $(pin_lef_$(1))) > /dev/null)
	$(call pnr_session,$(1),flow/floorplan.tcl,$(call pnr_dir,$(1))/1_floorplan.log)

$(call pnr_dir,$(1))/pdn.sha: $(call pnr_dir,$(1))/1_floorplan.odb flow/pdn.tcl flow/pdn_bridge.tcl \
  $(if $(filter align_cluster,$(1)),flow/pdn_top.tcl,flow/pdn_partition.tcl) $(call pnr_settings,$(1)) FORCE
	$$(content_stamp)

$(call pnr_dir,$(1))/2_pdn.odb: $(call pnr_dir,$(1))/pdn.sha
	$(call pnr_session,$(1),flow/pdn.tcl,$(call pnr_dir,$(1))/2_pdn.log)

$(call pnr_dir,$(1))/global.sha: $(call pnr_dir,$(1))/2_pdn.odb $(call pnr_dir,$(1))/floorplan_plan.tcl \
  flow/global_place.tcl flow/scan_stitch.tcl $(call pnr_settings,$(1)) FORCE
	$$(content_stamp)

$(call pnr_dir,$(1))/3_1_global.odb: $(call pnr_dir,$(1))/global.sha
	$(call pnr_session,$(1),flow/global_place.tcl,$(call pnr_dir,$(1))/3_1_global.log)

$(call pnr_dir,$(1))/reports/3_1_setup_shift.rpt: $(call pnr_dir,$(1))/3_1_global.odb flow/check_mode.tcl
	$(call pnr_session,$(1),flow/check_mode.tcl,$(call pnr_dir,$(1))/3_1_check_shift.log,SIGNOFF_MODE=shift)

$(call pnr_dir,$(1))/place.sha: $(call pnr_dir,$(1))/3_1_global.odb flow/place.tcl flow/spares.tcl \
  $(call pnr_settings,$(1)) FORCE
	$$(content_stamp)

$(call pnr_dir,$(1))/3_place.odb: $(call pnr_dir,$(1))/place.sha
	$(call pnr_session,$(1),flow/place.tcl,$(call pnr_dir,$(1))/3_place.log)

$(call pnr_dir,$(1))/3_place.def $(call pnr_dir,$(1))/3_place.v: $(call pnr_dir,$(1))/3_place.odb

# placement picture for runs/
runs/$(1)_place.png: $(call pnr_dir,$(1))/3_place.odb flow/picture.tcl $(filter %.lef,$(pnr_blocks_$(1)))
	@echo "picture: $(1)"
	@DESIGN_NAME=$(1) RESULTS_DIR=$(call pnr_dir,$(1)) BUILD_DIR=$(BUILD) FLOW_HOME=$(FLOW_HOME) \
	  PICTURE=$$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(PNR_THREADS) \
	  -exit flow/picture.tcl > $(call pnr_dir,$(1))/picture.log 2>&1 || { tail -n 20 $(call pnr_dir,$(1))/picture.log; exit 1; }

.PHONY: pnr-$(1) check-floorplan-$(1) pnr-early-$(1)
pnr-$(1): $(call pnr_dir,$(1))/3_place.odb runs/$(1)_place.png check-floorplan-$(1)

check-floorplan-$(1): $(call pnr_dir,$(1))/3_place.odb
	$(PYTHON) flow/check_floorplan.py $(1) $(call pnr_dir,$(1))/3_place.def

pnr-early-$(1): $(call pnr_dir,$(1))/3_place.odb
	signoff run signoff/$(1).toml --early $(call pnr_dir,$(1))/3_place.def --out $(BUILD)/$(1)/early
endef

$(foreach level,$(LEVELS),$(eval $(call pnr_level,$(level))))

# partition views for the top: abstract and slow-corner model
define pnr_abstract
$(call pnr_dir,$(1))/$(1).lef $(call pnr_dir,$(1))/$(1)_ss.lib &: $(call pnr_dir,$(1))/3_place.odb flow/abstract.tcl
	$(call pnr_session,$(1),flow/abstract.tcl,$(call pnr_dir,$(1))/abstract.log)
endef
$(foreach level,$(PARTITIONS),$(eval $(call pnr_abstract,$(level))))

.PHONY: pnr
pnr: $(foreach level,$(LEVELS),pnr-$(level))

# continuous integration: the lane from synthesis through global placement,
# held to its constraints, macros and supplies
.PHONY: ci-lane-place
ci-lane-place: $(call pnr_dir,align_lane)/3_1_global.odb $(call pnr_dir,align_lane)/reports/3_1_setup_shift.rpt
	$(PYTHON) flow/check_stage.py align_lane $(call pnr_dir,align_lane)
	$(PYTHON) flow/check_floorplan.py align_lane $(call pnr_dir,align_lane)/3_1_global.def --stage global
