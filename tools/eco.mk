# ECO revision: round-to-nearest on the base's routed lane by flow/eco_round.tcl, with
# laypnr; the top keeps the base's layout and reads the ECO lane's views
ECO_LANE := $(BUILD)/align_lane_eco
ECO_TOP := $(BUILD)/align_cluster_eco
RTL_LANE_ECO := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_LANE))

# the patched RTL synthesized as the base is, for equivalence and sign-off's proofs
$(eval $(call synth_run,$(ECO_LANE)/synth,align_lane,$(RTL_LANE_ECO),constraints/align_lane.sdc,,$(settings_align_lane)))

# the change on the routed database, then finishing as in the base flow
$(ECO_LANE)/route/eco.sha: $(BUILD)/align_lane/route/6_final.odb flow/eco_round.tcl \
  $(call route_settings,align_lane) FORCE
	$(content_stamp)

$(ECO_LANE)/route/5_route.odb: $(ECO_LANE)/route/eco.sha
	@mkdir -p $(ECO_LANE)/route/reports
	$(call route_session,align_lane,flow/eco_round.tcl,$(ECO_LANE)/route/5_route.log,\
	  RESULTS_DIR=$(ECO_LANE)/route ECO_START=$(BUILD)/align_lane/route/6_final.odb LOOP_RESERVE_REGISTERS=)
	@grep -E "^(cells_added|spares_used|nets_rerouted) " $(ECO_LANE)/route/reports/eco_changes.rpt
	@head -n 2 $(ECO_LANE)/route/reports/5_route_timing.rpt

$(ECO_LANE)/route/6_final.odb: $(ECO_LANE)/route/5_route.odb flow/finish.tcl
	$(call route_session,align_lane,flow/finish.tcl,$(ECO_LANE)/route/6_final.log,RESULTS_DIR=$(ECO_LANE)/route LOOP_RESERVE_REGISTERS=)
	@head -n 2 $(ECO_LANE)/route/reports/6_final_timing.rpt

$(ECO_LANE)/route/6_final.def $(ECO_LANE)/route/6_final.v: $(ECO_LANE)/route/6_final.odb

$(ECO_LANE)/route/6_final.gds: $(ECO_LANE)/route/6_final.def flow/gds.py
	@echo "gds: align_lane_eco"
	@$(KLAYOUT) -zz -r flow/gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd def=$(ECO_LANE)/route/6_final.def -rd out=$@ \
	  > $(ECO_LANE)/route/gds.log 2>&1 || { tail -n 20 $(ECO_LANE)/route/gds.log; exit 1; }

$(ECO_LANE)/route/align_lane_eco_route.png: $(ECO_LANE)/route/6_final.odb flow/route_picture.tcl
	@DESIGN_NAME=align_lane BUILD_DIR=$(BUILD) RESULTS_DIR=$(ECO_LANE)/route FLOW_HOME=$(FLOW_HOME) \
	  PICTURE=$@ QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_init -no_splash -threads $(ROUTE_THREADS) \
	  -exit flow/route_picture.tcl > $(ECO_LANE)/route/picture.log 2>&1 \
	  || { tail -n 20 $(ECO_LANE)/route/picture.log; exit 1; }

# the ECO lane's views, one corner a session
$(ECO_LANE)/views/align_lane_ss.lib $(ECO_LANE)/views/align_lane.lef $(ECO_LANE)/views/align_lane.v &: \
  $(ECO_LANE)/route/6_final.odb flow/views.tcl
	$(call route_session,align_lane,flow/views.tcl,$(ECO_LANE)/route/views_ss.log,\
	  RESULTS_DIR=$(ECO_LANE)/route CORNERS=ss VIEWS_DIR=$(ECO_LANE)/views)

$(foreach corner,tt ff,$(ECO_LANE)/views/align_lane_$(corner).lib): $(ECO_LANE)/views/align_lane_%.lib: \
  $(ECO_LANE)/route/6_final.odb flow/views.tcl
	$(call route_session,align_lane,flow/views.tcl,$(ECO_LANE)/route/views_$*.log,\
	  RESULTS_DIR=$(ECO_LANE)/route CORNERS=$* VIEWS_DIR=$(ECO_LANE)/views)

# the top: the base's layout and netlist unchanged, streamed with the ECO lane
$(ECO_TOP)/synth/synth.v: $(BUILD)/align_cluster/synth/synth.v
	@mkdir -p $(dir $@)
	cp $< $@

$(addprefix $(ECO_TOP)/route/,6_final.def 6_final.odb 7_grid.def 7_grid.odb): $(ECO_TOP)/route/%: $(BUILD)/align_cluster/route/%
	@mkdir -p $(dir $@)
	cp $< $@

# the views that the ECO top is timed with, stamped as the base's tree stage stamps its own
ECO_TOP_VIEWS := $(foreach corner,ss ff,$(ECO_LANE)/views/align_lane_$(corner).lib \
  $(BUILD)/align_frontend/views/align_frontend_$(corner).lib) $(ECO_LANE)/views/align_lane.lef \
  $(BUILD)/align_frontend/views/align_frontend.lef
$(ECO_TOP)/route/cts.sha: $(ECO_TOP_VIEWS)
	@mkdir -p $(dir $@)
	sha256sum $^ > $@

$(ECO_TOP)/route/6_final.gds: $(ECO_TOP)/route/6_final.def $(ECO_LANE)/route/6_final.gds \
  $(BUILD)/align_frontend/route/6_final.gds $(ECO_LANE)/views/align_lane.lef \
  $(BUILD)/align_frontend/views/align_frontend.lef flow/gds.py
	@echo "gds: align_cluster_eco"
	@$(KLAYOUT) -zz -r flow/gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd def=$(ECO_TOP)/route/6_final.def -rd out=$@ \
	  -rd blocks="$(BUILD)/align_frontend/views/align_frontend.lef $(ECO_LANE)/views/align_lane.lef" \
	  -rd block_gds="$(BUILD)/align_frontend/route/6_final.gds $(ECO_LANE)/route/6_final.gds" \
	  > $(ECO_TOP)/route/gds.log 2>&1 || { tail -n 20 $(ECO_TOP)/route/gds.log; exit 1; }

$(ECO_TOP)/route/7_grid.gds: $(ECO_TOP)/route/7_grid.def $(ECO_LANE)/route/6_final.gds \
  $(BUILD)/align_frontend/route/6_final.gds $(ECO_LANE)/views/align_lane.lef \
  $(BUILD)/align_frontend/views/align_frontend.lef flow/gds.py
	@echo "gds: align_cluster_eco with the revised grid"
	@$(KLAYOUT) -zz -r flow/gds.py -rd platform=$(FLOW_HOME)/platforms/asap7 \
	  -rd def=$(ECO_TOP)/route/7_grid.def -rd out=$@ \
	  -rd blocks="$(BUILD)/align_frontend/views/align_frontend.lef $(ECO_LANE)/views/align_lane.lef" \
	  -rd block_gds="$(BUILD)/align_frontend/route/6_final.gds $(ECO_LANE)/route/6_final.gds" \
	  > $(ECO_TOP)/route/gds_grid.log 2>&1 || { tail -n 20 $(ECO_TOP)/route/gds_grid.log; exit 1; }

.PHONY: eco eco-lane eco-top equiv-align_lane_eco
eco-lane: $(ECO_LANE)/route/6_final.gds $(ECO_LANE)/route/align_lane_eco_route.png $(ECO_LANE)/synth/synth.v \
  $(foreach file,align_lane_ss.lib align_lane_tt.lib align_lane_ff.lib align_lane.lef align_lane.v,$(ECO_LANE)/views/$(file))
eco-top: $(ECO_TOP)/route/6_final.gds $(ECO_TOP)/route/6_final.odb $(ECO_TOP)/route/7_grid.gds $(ECO_TOP)/route/7_grid.odb $(ECO_TOP)/route/cts.sha $(ECO_TOP)/synth/synth.v
eco: eco-rtl eco-lane eco-top

# the ECO lane's routed netlist against the patched RTL
top_align_lane_eco := align_lane
rtl_align_lane_eco := $(RTL_LANE_ECO)
blackboxes_align_lane_eco :=
equiv_clocks_align_lane_eco := clk
$(eval $(call equiv_run,align_lane_eco,route,$(ECO_LANE)/route/6_final.v))
equiv-align_lane_eco: $(BUILD)/align_lane_eco/equiv/route/verdict.txt

# macros and supply wiring as the base left them, which the frozen table cannot name
.PHONY: check-eco-frozen checks-eco
check-eco-frozen: $(ECO_LANE)/route/6_final.def $(ECO_TOP)/route/6_final.def $(ECO_TOP)/route/7_grid.def
	@$(PYTHON) checks/eco_frozen.py --name $(notdir $(ECO_LANE)) $(BUILD)/align_lane/route/6_final.def \
	  $(ECO_LANE)/route/6_final.def
	@$(PYTHON) checks/eco_frozen.py --name $(notdir $(ECO_TOP)) --macro-prefix align_ \
	  $(BUILD)/align_cluster/route/6_final.def $(ECO_TOP)/route/6_final.def
	@status=0; for stage in 6_final 7_grid; do \
	  cmp $(BUILD)/align_cluster/route/$$stage.def $(ECO_TOP)/route/$$stage.def \
	    && echo "PASS eco frozen $(notdir $(ECO_TOP)): $$stage.def equal to the base's" \
	    || { echo "FAIL eco frozen $(notdir $(ECO_TOP)): $$stage.def differs from the base's"; status=1; }; \
	done; exit $$status

# the layout checks on the ECO lane, and the top with it; the ECO top's port nets are
# read with the base's extraction, whose DEF check-eco-frozen finds equal
checks-eco: check-eco-frozen
	@$(MAKE) --no-print-directory -k check-scan check-slvt check-utilization check-channels check-port-nets \
	  CHECK_STAGE=final CHECK_REVISION=eco CHECKS=$(BUILD)/checks_eco \
	  netlist_align_lane=$(ECO_LANE)/route/6_final.v def_align_lane=$(ECO_LANE)/route/6_final.def \
	  port_nets_def=$(ECO_TOP)/route/6_final.def port_nets_spef=$(BUILD)/align_cluster/route/6_final.spef

# posterior latency of the patched RTL, over the ECO bench's runs and its rounding case
.PHONY: check-latency-eco
check-latency-eco: CHECK_REVISION = eco
check-latency-eco: CHECKS = $(BUILD)/checks_eco
check-latency-eco: LATENCY_SOURCES = $(RTL_CLUSTER_ECO) $(sort $(wildcard tb/models/*.sv)) tb/align_tb.sv \
  checks/latency_probe.sv
check-latency-eco: LATENCY_BENCH = designs/align_cluster_eco.json
check-latency-eco: LATENCY_EXTRA_RUNS = '+test=rounding +eco'
check-latency-eco: eco-rtl
	$(latency_check)

# flat timing of the ECO top: the ECO top and the base's front end with the ECO lane, on
# their sign-off runs' netlists and parasitics
.PHONY: check-flat-timing-eco
check-flat-timing-eco:
	@mkdir -p $(BUILD)/checks_eco/flat
	@for corner in ss ff; do \
	  FLAT_CORNER=$$corner FLAT_LANE=align_lane_eco FLAT_TOP=align_cluster_eco FLAT_SIGNOFF_DIR=$(BUILD)/signoff \
	    FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -no_splash -threads 4 -exit checks/flat_timing.tcl \
	    > $(BUILD)/checks_eco/flat/$$corner.log 2>&1; status=$$?; \
	  grep -E "^(flat|PASS|FAIL)" $(BUILD)/checks_eco/flat/$$corner.log || tail -n 20 $(BUILD)/checks_eco/flat/$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
