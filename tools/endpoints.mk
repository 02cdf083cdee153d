# worst setup endpoints by class, on the placed and on the routed layout
define endpoint_report
$(BUILD)/$(1)/$(2)/reports/$(3)_endpoints.rpt: $(BUILD)/$(1)/$(2)/$(3).odb flow/endpoint_classes.tcl
	@echo "endpoints: $(1) $(3)"
	@DESIGN_NAME=$(1) BUILD_DIR=$(BUILD) RESULTS_DIR=$(BUILD)/$(1)/$(2) REPORTS_DIR=$(BUILD)/$(1)/$(2)/reports \
	  NUM_CORES=$(PNR_THREADS) FLOW_HOME=$(FLOW_HOME) ENDPOINT_STAGE=$(4) ENDPOINT_COUNT=100 ENDPOINT_OUT=$$@ \
	  $(LAYPNR) -threads $(PNR_THREADS) -no_splash -exit flow/endpoint_classes.tcl > $(BUILD)/$(1)/$(2)/endpoints_$(3).log 2>&1 \
	  || { tail -n 20 $(BUILD)/$(1)/$(2)/endpoints_$(3).log; exit 1; }
	@cat $$@
endef
$(foreach level,$(LEVELS),$(eval $(call endpoint_report,$(level),pnr,3_place,place)) \
  $(eval $(call endpoint_report,$(level),route,6_final,final)))

.PHONY: $(addprefix endpoints-,$(LEVELS))
$(foreach level,$(LEVELS),$(eval endpoints-$(level): $(BUILD)/$(level)/pnr/reports/3_place_endpoints.rpt \
  $(BUILD)/$(level)/route/reports/6_final_endpoints.rpt))
