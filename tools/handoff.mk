# hand-off of the top to the chip, one folder a revision: views by laypnr one
# corner a session, netlists for LVS one level a session, the SDC generated in
# tclsh and read back in OpenSTA
HANDOFF := $(BUILD)/handoff
HANDOFF_REVISIONS := $(if $(filter 900,$(GRADE)),900,base eco)
REVISION ?= $(HANDOFF_REVISIONS)
HANDOFF_CORNERS := ss tt ff
HANDOFF_MODES := func shift
TCLSH ?= tclsh
STA ?= sta

# routed levels of each revision; the ECO revision keeps the base's front end
handoff_top_base := $(BUILD)/align_cluster
handoff_lane_base := $(BUILD)/align_lane
handoff_top_eco := $(BUILD)/align_cluster_eco
handoff_lane_eco := $(BUILD)/align_lane_eco
# the speed grade's build holds its levels under the 850 MHz names
handoff_top_900 := $(BUILD)/align_cluster
handoff_lane_900 := $(BUILD)/align_lane
handoff_frontend := $(BUILD)/align_frontend
handoff_level = $(if $(filter align_cluster,$(2)),$(handoff_top_$(1)),$(if $(filter align_lane,$(2)),$(handoff_lane_$(1)),$(handoff_frontend)))

handoff_inputs = $(if $(handoff_top_$(1)),,$(error REVISION takes base or eco, not $(1)))$(handoff_top_$(1))/route/7_grid.odb \
  $(handoff_top_$(1))/route/7_grid.gds $(handoff_top_$(1))/route/cts.sha \
  $(foreach corner,$(HANDOFF_CORNERS),$(handoff_lane_$(1))/views/align_lane_$(corner).lib \
    $(handoff_frontend)/views/align_frontend_$(corner).lib) \
  $(foreach level,$(PARTITIONS),$(addprefix $(call handoff_level,$(1),$(level))/,route/6_final.odb route/6_final.v \
    $(foreach corner,$(HANDOFF_CORNERS),views/$(level)_$(corner).spef)))
handoff_scripts = flow/handoff_views.tcl flow/handoff_netlists.tcl $(call route_settings,align_cluster) tools/handoff.mk
# the func models keep the names they had before the shift models came
handoff_model_name = align_cluster_$(if $(filter func,$(1)),,$(1)_)$(2)
handoff_models := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_model_name,$(mode),$(corner))))
handoff_files := align_cluster.gds align_cluster.lef align_cluster.v $(handoff_models:=.lib) \
  $(foreach corner,$(HANDOFF_CORNERS),align_cluster_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),align_cluster_$(mode).sdc)
handoff_physical := $(LEVELS:=_pg.v)
handoff_partitions := $(PARTITIONS:=.v) \
  $(foreach level,$(PARTITIONS),$(foreach corner,$(HANDOFF_CORNERS),$(level)_$(corner).spef))

# the work folder's files stay after each copy
.NOTINTERMEDIATE: $(addprefix $(HANDOFF)/%/work/,inputs.sha views.sdc \
  $(filter-out %.gds %.sdc,$(handoff_files)) $(handoff_physical) $(foreach corner,$(HANDOFF_CORNERS),latency_$(corner).txt))

# inputs of a revision, stamped by content. The partitions' views must be those
# the top was routed with, as its clock tree stamp lists them, because the
# models time the top's layout against them. They are linked under one folder,
# where the layout scripts find them by level name.
$(HANDOFF)/%/work/inputs.sha: $(handoff_scripts) FORCE
	@missing=; for file in $(call handoff_inputs,$*); do [ -s $$file ] || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "FAIL handoff $*: missing$$missing"; exit 1; fi
	@grep '/views/' $(handoff_top_$*)/route/cts.sha | sha256sum --check --quiet - 2>&1 \
	  || { echo "FAIL handoff $*: the partitions' views differ from those in $(handoff_top_$*)/route/cts.sha"; exit 1; }
	@mkdir -p $(@D)/blocks
	@ln -sfn $(abspath $(handoff_lane_$*)) $(@D)/blocks/align_lane
	@ln -sfn $(abspath $(handoff_frontend)) $(@D)/blocks/align_frontend
	@sha256sum $(filter-out FORCE,$^) $(call handoff_inputs,$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

# the views are written without port drivers, because a driver on clk would be
# counted into every arc of the model
$(HANDOFF)/%/work/views.sdc: constraints/align_cluster.sdc
	@mkdir -p $(@D)
	@grep -v '^ *set_driving_cell' $< > $@

handoff_session = $(call route_session,align_cluster,flow/handoff_views.tcl,$(HANDOFF)/$(1)/work/views_$(2).log,\
  CORNERS=$(2) VIEWS_DIR=$(HANDOFF)/$(1)/work SDC_FILE=$(HANDOFF)/$(1)/work/views.sdc SIGNOFF_MODE=func \
  RESULTS_DIR=$(handoff_top_$(1))/route BUILD_DIR=$(HANDOFF)/$(1)/work/blocks)

$(HANDOFF)/%/work/align_cluster_ss.lib $(HANDOFF)/%/work/align_cluster_ss.spef $(HANDOFF)/%/work/latency_ss.txt \
  $(HANDOFF)/%/work/align_cluster.lef $(HANDOFF)/%/work/align_cluster.v: \
  $(HANDOFF)/%/work/inputs.sha $(HANDOFF)/%/work/views.sdc
	$(call handoff_session,$*,ss)

define handoff_corner
$$(HANDOFF)/%/work/align_cluster_$(1).lib $$(HANDOFF)/%/work/align_cluster_$(1).spef $$(HANDOFF)/%/work/latency_$(1).txt: \
  $$(HANDOFF)/%/work/inputs.sha $$(HANDOFF)/%/work/views.sdc
	$$(call handoff_session,$$*,$(1))
endef
$(foreach corner,tt ff,$(eval $(call handoff_corner,$(corner))))

define handoff_copy
$$(HANDOFF)/%/$(1): $$(HANDOFF)/%/work/$(1)
	@cp $$< $$@
endef
$(foreach file,$(filter-out %.gds %.sdc %.lib,$(handoff_files)) $(handoff_physical),$(eval $(call handoff_copy,$(file))))

# the top's models, one mode and corner a laypnr session, from the netlists and
# parasitics of every level in the folder under the mode's hand-off SDC without drivers
# and with the clocks propagated; the views sessions' models, written over the
# partitions' models, stay in the work folder
HANDOFF_MODEL_THREADS := 4
.NOTINTERMEDIATE: $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/%/work/model/model_$(mode).sdc) \
  $(addprefix $(HANDOFF)/%/work/model/,$(handoff_models:=.lib))

define handoff_model_sdc
$$(HANDOFF)/%/work/model/model_$(1).sdc: $$(HANDOFF)/%/align_cluster_$(1).sdc
	@mkdir -p $$(@D)
	@{ grep -v '^ *set_driving_cell' $$<; echo 'set_propagated_clock [all_clocks]'; } > $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_model_sdc,$(mode))))

# Several corners in one session give the fast model the slow delays, so each corner
# has a session of its own.
define handoff_model
$$(HANDOFF)/%/work/model/$(3).lib: $$(HANDOFF)/%/work/model/model_$(1).sdc flow/handoff_model.tcl \
  $$(addprefix $$(HANDOFF)/%/,$(LEVELS:=.v) $(foreach level,$(LEVELS),$(level)_$(2).spef))
	@echo "handoff $$*: $(1) model at $(2)"
	@CORNERS=$(2) MODEL_NAME=$(3) VIEWS_DIR=$$(HANDOFF)/$$* MODEL_DIR=$$(@D) MODEL_SDC=$$< FLOW_HOME=$$(FLOW_HOME) \
	  $$(LAYPNR) -threads $$(HANDOFF_MODEL_THREADS) -no_splash -exit flow/handoff_model.tcl \
	  > $$(@D)/model_$(1)_$(2).log 2>&1 || { tail -n 20 $$(@D)/model_$(1)_$(2).log; exit 1; }

$$(HANDOFF)/%/$(3).lib: $$(HANDOFF)/%/work/model/$(3).lib
	@cp $$< $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call handoff_model,$(mode),$(corner),$(call handoff_model_name,$(mode),$(corner))))))

$(HANDOFF)/%/align_cluster.gds: $(HANDOFF)/%/work/inputs.sha
	@cp $(handoff_top_$*)/route/7_grid.gds $@

# the partitions' routed netlists and parasitics, as they were signed off
define handoff_partition
$$(HANDOFF)/%/$(1).v: $$(HANDOFF)/%/work/inputs.sha
	@cp $$(call handoff_level,$$*,$(1))/route/6_final.v $$@
endef

define handoff_parasitics
$$(HANDOFF)/%/$(1)_$(2).spef: $$(HANDOFF)/%/work/inputs.sha
	@cp $$(call handoff_level,$$*,$(1))/views/$(1)_$(2).spef $$@
endef
$(foreach level,$(PARTITIONS),$(eval $(call handoff_partition,$(level))) \
  $(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_parasitics,$(level),$(corner)))))

# netlists for LVS with supplies, taps, decaps and fill, one layout session a level,
# the top's from its layout with the revised grid
handoff_netlist_session = $(call route_session,$(2),flow/handoff_netlists.tcl,$(HANDOFF)/$(1)/work/netlist_$(2).log,\
  CORNERS=ss NETLIST_DIR=$(HANDOFF)/$(1)/work RESULTS_DIR=$(call handoff_level,$(1),$(2))/route \
  NETLIST_LAYOUT=$(if $(filter align_cluster,$(2)),7_grid,6_final) \
  BUILD_DIR=$(HANDOFF)/$(1)/work/blocks)

define handoff_netlist
$$(HANDOFF)/%/work/$(1)_pg.v: $$(HANDOFF)/%/work/inputs.sha flow/handoff_netlists.tcl
	$$(call handoff_netlist_session,$$*,$(1))
endef
$(foreach level,$(LEVELS),$(eval $(call handoff_netlist,$(level))))

# the chip's SDC of each mode, with budgets and latencies as numbers, read back
# in OpenSTA beside the original and compared
handoff_sta = FLOW_HOME=$(FLOW_HOME) HANDOFF_VIEWS=$(HANDOFF)/$(1) HANDOFF_BLOCKS=$(HANDOFF)/$(1)/work/blocks \
  HANDOFF_MODE=$(2) HANDOFF_SDC=$(3) HANDOFF_OUT=$(HANDOFF)/$(1)/work/sdc_$(2)_$(4) \
  $(STA) -no_init -no_splash -threads 4 -exit checks/handoff_sdc.tcl > $(HANDOFF)/$(1)/work/sdc_$(2)_$(4).log 2>&1 \
  || { tail -n 20 $(HANDOFF)/$(1)/work/sdc_$(2)_$(4).log; echo "FAIL handoff $(1): $(3) in $(2) mode"; exit 1; }

define handoff_mode
$$(HANDOFF)/%/align_cluster_$(1).sdc: constraints/align_cluster.sdc flow/handoff_sdc.tcl \
  $(foreach corner,$(HANDOFF_CORNERS),$$(HANDOFF)/%/work/latency_$(corner).txt)
	@$$(TCLSH) flow/handoff_sdc.tcl $(1) constraints/align_cluster.sdc $$(handoff_top_$$*)/route/7_grid.odb \
	  $$(filter %.txt,$$^) > $$@.new && mv $$@.new $$@

$$(HANDOFF)/%/work/sdc_$(1).txt: $$(HANDOFF)/%/align_cluster_$(1).sdc $$(HANDOFF)/%/align_cluster.v \
  $$(HANDOFF)/%/align_cluster_ss.spef checks/handoff_sdc.tcl checks/handoff.py
	@$$(call handoff_sta,$$*,$(1),constraints/align_cluster.sdc,original)
	@$$(call handoff_sta,$$*,$(1),$$<,handoff)
	@$$(PYTHON) -B checks/handoff.py sdc $$(HANDOFF)/$$*/work/sdc_$(1)_original $$(HANDOFF)/$$*/work/sdc_$(1)_handoff > $$@ \
	  || { cat $$@; rm -f $$@; exit 1; }
	@cat $$@
endef
$(foreach mode,$(HANDOFF_MODES),$(eval $(call handoff_mode,$(mode))))

# the netlists are resolved against the standard cells and memories alone
define handoff_revision
.PHONY: handoff-$(1) check-handoff-$(1)
handoff-$(1): $(addprefix $(HANDOFF)/$(1)/,$(handoff_files) $(handoff_partitions) $(handoff_physical)) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF)/$(1)/work/sdc_$(mode).txt)
	@echo "handoff $(1): $(HANDOFF)/$(1)"

check-handoff-$(1):
	@$(PYTHON) -B checks/handoff.py views $(HANDOFF)/$(1) \
	  $(foreach level,$(PARTITIONS),--routed $(level)=$(call handoff_level,$(1),$(level))/route/6_final.v) \
	  $(addprefix --liberty ,$(ASAP7_LIBERTY) $(ASAP7_MACRO_LIBERTY))
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call handoff_revision,$(revision))))

.PHONY: handoff check-handoff
handoff: $(foreach revision,$(REVISION),handoff-$(revision))
check-handoff: $(foreach revision,$(REVISION),check-handoff-$(revision) check-models-$(revision))

# the netlist checks on small hand-made folders: the good one must pass, and each
# bad one, the good one with its own files laid over it, must fail with the line
# in its expect.txt
HANDOFF_CASES := tests/cases/handoff
handoff_case_check = $(PYTHON) -B checks/handoff.py netlists $(1) --liberty $(HANDOFF_CASES)/cells.lib \
  $(foreach level,$(PARTITIONS),--routed $(level)=$(1)/routed/$(level).v) > $(1).log

.PHONY: check-handoff-cases
check-handoff-cases:
	@[ -n "$(wildcard $(HANDOFF_CASES)/bad/*/expect.txt)" ] || { echo "FAIL handoff cases: no bad case"; exit 1; }
	@rm -rf $(BUILD)/handoff_cases && mkdir -p $(BUILD)/handoff_cases
	@cp -r $(HANDOFF_CASES)/good $(BUILD)/handoff_cases/good
	@$(call handoff_case_check,$(BUILD)/handoff_cases/good) \
	  || { cat $(BUILD)/handoff_cases/good.log; echo "FAIL handoff cases: the good case fails"; exit 1; }
	@echo "  good: $$(tail -n 1 $(BUILD)/handoff_cases/good.log)"
	@for case in $(notdir $(wildcard $(HANDOFF_CASES)/bad/*)); do \
	  folder=$(BUILD)/handoff_cases/$$case; \
	  cp -r $(HANDOFF_CASES)/good $$folder && cp -r $(HANDOFF_CASES)/bad/$$case/. $$folder/ || exit 1; \
	  if $(call handoff_case_check,$$folder); then cat $$folder.log; echo "FAIL handoff case $$case: passed"; exit 1; fi; \
	  grep -qF -f $$folder/expect.txt $$folder.log \
	    || { cat $$folder.log; echo "FAIL handoff case $$case: failed without '$$(cat $$folder/expect.txt)'"; exit 1; }; \
	  echo "  $$case: $$(grep -hF -f $$folder/expect.txt $$folder.log | head -n 1 | sed 's/^ *//')"; \
	done
	@echo "PASS handoff cases: the good case passes and $(words $(wildcard $(HANDOFF_CASES)/bad/*)) bad ones fail"
