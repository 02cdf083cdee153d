# the top's models against flat timing of the netlists and parasitics, in OpenSTA under
# the hand-off SDC of each mode, one mode and corner a session
MODELS_CORNERS := ss tt ff
MODELS_MODES := func shift
MODELS_THREADS := 4
models_dir = $(HANDOFF)/$(1)/work/models

# every level's netlist and parasitics as the hand-off folder gives them
models_lane_netlist = $(HANDOFF)/$(1)/align_lane.v
models_frontend_netlist = $(HANDOFF)/$(1)/align_frontend.v
models_lane_spef = $(HANDOFF)/$(1)/align_lane_$(2).spef
models_frontend_spef = $(HANDOFF)/$(1)/align_frontend_$(2).spef

# files of each mode; func keeps the names it had alone, the others are prefixed
models_prefix = $(if $(filter func,$(1)),,$(1)_)
models_lib = $(HANDOFF)/$(1)/align_cluster_$(call models_prefix,$(2))$(3).lib

models_inputs = $(HANDOFF)/$(1)/align_cluster.v $(call models_lane_netlist,$(1)) $(call models_frontend_netlist,$(1)) \
  $(foreach mode,$(MODELS_MODES),$(HANDOFF)/$(1)/align_cluster_$(mode).sdc \
    $(foreach corner,$(MODELS_CORNERS),$(call models_lib,$(1),$(mode),$(corner)))) \
  $(foreach corner,$(MODELS_CORNERS),$(HANDOFF)/$(1)/align_cluster_$(corner).spef \
    $(call models_lane_spef,$(1),$(corner)) $(call models_frontend_spef,$(1),$(corner)))
models_tables := $(foreach mode,$(MODELS_MODES),$(foreach corner,$(MODELS_CORNERS),\
  $(call models_prefix,$(mode))$(corner)_model.tsv $(call models_prefix,$(mode))$(corner)_flat.tsv))
.NOTINTERMEDIATE: $(addprefix $(HANDOFF)/%/work/models/,inputs.sha $(models_tables))

# inputs of a revision, stamped by content; the hand-off is not rebuilt from here
$(HANDOFF)/%/work/models/inputs.sha: tools/model_compare.mk FORCE
	@missing=; for file in $(call models_inputs,$*); do [ -s $$file ] || missing="$$missing $$file"; done; \
	  if [ -n "$$missing" ]; then echo "FAIL model compare $*: missing$$missing"; exit 1; fi
	@mkdir -p $(@D)
	@sha256sum $(call models_inputs,$*) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi

models_session = MODEL_SIDE=$(4) MODEL_MODE=$(2) MODEL_CORNER=$(3) \
  MODEL_OUT=$(call models_dir,$(1))/$(call models_prefix,$(2))$(3)_$(4) FLOW_HOME=$(FLOW_HOME) \
  MODEL_SDC=$(HANDOFF)/$(1)/align_cluster_$(2).sdc MODEL_LIB=$(call models_lib,$(1),$(2),$(3)) \
  MODEL_TOP_NETLIST=$(HANDOFF)/$(1)/align_cluster.v MODEL_TOP_SPEF=$(HANDOFF)/$(1)/align_cluster_$(3).spef \
  MODEL_LANE_NETLIST=$(call models_lane_netlist,$(1)) MODEL_LANE_SPEF=$(call models_lane_spef,$(1),$(3)) \
  MODEL_FRONTEND_NETLIST=$(call models_frontend_netlist,$(1)) MODEL_FRONTEND_SPEF=$(call models_frontend_spef,$(1),$(3)) \
  $(STA) -no_init -no_splash -threads $(MODELS_THREADS) -exit checks/model_compare.tcl \
  > $(call models_dir,$(1))/$(call models_prefix,$(2))$(3)_$(4).log 2>&1

# the model's session beside the flat one, so two sessions at once
models_corner = echo "model compare $(1): $(2) $(3)"; \
  $(call models_session,$(1),$(2),$(3),model) & model=$$!; \
  $(call models_session,$(1),$(2),$(3),flat); flat=$$?; wait $$model; model=$$?; \
  for side in model flat; do \
    status=$$model; [ $$side = model ] || status=$$flat; \
    [ $$status -eq 0 ] || { tail -n 20 $(call models_dir,$(1))/$(call models_prefix,$(2))$(3)_$$side.log; \
      echo "FAIL model compare $(1): $(2) $(3) $$side session"; exit 1; }; \
  done

$(addprefix $(HANDOFF)/%/work/models/,$(models_tables)): $(HANDOFF)/%/work/models/inputs.sha checks/model_compare.tcl
	@rm -f $(addprefix $(@D)/,$(models_tables))
	@$(foreach mode,$(MODELS_MODES),$(foreach corner,$(MODELS_CORNERS),$(call models_corner,$*,$(mode),$(corner));))

MODELS_MISSES := checks/model_misses.txt

$(HANDOFF)/%/work/models/compare.txt: $(addprefix $(HANDOFF)/%/work/models/,$(models_tables)) checks/model_compare.py \
  $(MODELS_MISSES)
	@$(PYTHON) -B checks/model_compare.py $(@D) --modes $(MODELS_MODES) --corners $(MODELS_CORNERS) \
	  --table $(@D)/compare.tsv --label $* --misses $(MODELS_MISSES) > $@ \
	  || { cat $@; rm -f $@; exit 1; }

define models_revision
.PHONY: check-models-$(1)
check-models-$(1): $(HANDOFF)/$(1)/work/models/compare.txt
	@cat $$<
endef
$(foreach revision,$(HANDOFF_REVISIONS),$(eval $(call models_revision,$(revision))))

# one revision after the other, so that no more than two sessions run
.PHONY: check-models
check-models: check-models-base .WAIT check-models-eco

# the checker on small hand-made tables: the good case must pass, and each bad one,
# the good case with its own files laid over it and those in remove.txt taken away,
# must fail with the line in its expect.txt
MODELS_CASES := tests/cases/models
models_case_check = $(PYTHON) -B checks/model_compare.py $(1) --modes $(MODELS_MODES) --corners ss \
  --table $(1)/compare.tsv --label $(2) \
  $$([ -f $(1)/misses.txt ] && echo --misses $(1)/misses.txt) > $(1).log

.PHONY: check-models-cases
check-models-cases:
	@[ -n "$(wildcard $(MODELS_CASES)/bad/*/expect.txt)" ] || { echo "FAIL model cases: no bad case"; exit 1; }
	@rm -rf $(BUILD)/model_cases && mkdir -p $(BUILD)/model_cases
	@cp -r $(MODELS_CASES)/good $(BUILD)/model_cases/good
	@$(call models_case_check,$(BUILD)/model_cases/good,good) \
	  || { cat $(BUILD)/model_cases/good.log; echo "FAIL model cases: the good case fails"; exit 1; }
	@echo "  good: $$(tail -n 1 $(BUILD)/model_cases/good.log)"
	@for case in $(notdir $(wildcard $(MODELS_CASES)/bad/*)); do \
	  folder=$(BUILD)/model_cases/$$case; \
	  cp -r $(MODELS_CASES)/good $$folder && cp -r $(MODELS_CASES)/bad/$$case/. $$folder/ || exit 1; \
	  if [ -f $$folder/remove.txt ]; then (cd $$folder && rm -f $$(cat remove.txt)); fi; \
	  if $(call models_case_check,$$folder,$$case); then cat $$folder.log; echo "FAIL model case $$case: passed"; exit 1; fi; \
	  grep -qF -f $$folder/expect.txt $$folder.log \
	    || { cat $$folder.log; echo "FAIL model case $$case: failed without '$$(cat $$folder/expect.txt)'"; exit 1; }; \
	  echo "  $$case: $$(grep -hF -f $$folder/expect.txt $$folder.log | head -n 1 | sed 's/^ *//')"; \
	done
	@echo "PASS model cases: the good case passes and $(words $(wildcard $(MODELS_CASES)/bad/*)) bad ones fail"

# the same comparison in func mode with other port drivers and loads than the hand-off
# SDC's BUFx4 and 5 fF, on a copy of that SDC with those two lines replaced; every
# corner's sessions at once
MODELS_ENVIRONMENTS := BUFx2_ASAP7_75t_R:20 BUFx12f_ASAP7_75t_R:1
MODELS_ENVIRONMENT_THREADS := 2

.PHONY: check-models-environments
check-models-environments:
	@status=0; for revision in $(HANDOFF_REVISIONS); do \
	  views=$(HANDOFF)/$$revision; \
	  for environment in $(MODELS_ENVIRONMENTS); do \
	    driver=$${environment%%:*}; load=$${environment##*:}; \
	    folder=$$views/work/models_$${driver%%_*}_$${load}ff; rm -rf $$folder; mkdir -p $$folder; \
	    sed -e "s/^set_driving_cell -lib_cell BUFx4_ASAP7_75t_R /set_driving_cell -lib_cell $$driver /" \
	      -e "s/^set_load 5 /set_load $$load /" $$views/align_cluster_func.sdc > $$folder/func.sdc; \
	    if ! grep -q "^set_driving_cell -lib_cell $$driver " $$folder/func.sdc || ! grep -q "^set_load $$load " $$folder/func.sdc; then \
	      echo "FAIL model compare $$revision: driver or load line not found in $$views/align_cluster_func.sdc"; status=1; continue; \
	    fi; \
	    echo "model compare $$revision: func with $$driver drivers and $$load fF loads"; \
	    pids=; for corner in $(MODELS_CORNERS); do for side in model flat; do \
	      MODEL_SIDE=$$side MODEL_MODE=func MODEL_CORNER=$$corner MODEL_OUT=$$folder/$${corner}_$$side FLOW_HOME=$(FLOW_HOME) \
	      MODEL_SDC=$$folder/func.sdc MODEL_LIB=$$views/align_cluster_$$corner.lib \
	      MODEL_TOP_NETLIST=$$views/align_cluster.v MODEL_TOP_SPEF=$$views/align_cluster_$$corner.spef \
	      MODEL_LANE_NETLIST=$$views/align_lane.v MODEL_LANE_SPEF=$$views/align_lane_$$corner.spef \
	      MODEL_FRONTEND_NETLIST=$$views/align_frontend.v MODEL_FRONTEND_SPEF=$$views/align_frontend_$$corner.spef \
	      $(STA) -no_init -no_splash -threads $(MODELS_ENVIRONMENT_THREADS) -exit checks/model_compare.tcl \
	      > $$folder/$${corner}_$$side.log 2>&1 & pids="$$pids $$!"; \
	    done; done; \
	    failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	    if [ $$failed -ne 0 ]; then echo "FAIL model compare $$revision: a session failed in $$folder"; status=1; continue; fi; \
	    $(PYTHON) -B checks/model_compare.py $$folder --modes func --corners $(MODELS_CORNERS) \
	      --table $$folder/compare.tsv --label "$$revision $$driver $${load}fF" --misses $(MODELS_MISSES) \
	      > $$folder/compare.txt 2>&1 || status=1; \
	    cat $$folder/compare.txt; \
	  done; \
	done; exit $$status
