# synthesis with gatesyn at the slow corner
FLOW_HOME ?= /opt/orfs/flow
GATESYN ?= gatesyn
SYNTH_THREADS ?= 4

ASAP7_NLDM := $(FLOW_HOME)/platforms/asap7/lib/NLDM
ASAP7_SS_LIBS := $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA SEQ,\
  $(wildcard $(ASAP7_NLDM)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
MACRO_LIBS := $(ASAP7_NLDM)/fakeram_256x128.lib $(ASAP7_NLDM)/fakeram7_256x32.lib
SYNTH_LIBS := $(ASAP7_SS_LIBS) $(MACRO_LIBS)

# DFFHQx4 and the asynchronous and falling-edge flip-flops have no scan twin, and the
# placement flow swaps in the SDFH flip-flops itself
SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*

blackboxes_align_lane :=
blackboxes_align_frontend :=
blackboxes_align_cluster := align_lane align_frontend

# the loop registers of every PE keep 60 ps of setup slack for the round-to-nearest ECO,
# twice the delay that the rounding adds to the correction
LOOP_REGISTERS := *recurrence.near_correction_q* *recurrence.result* *recurrence.stored*

# the loop corrections' inputs, outputs and the product bit that rounding adds keep
# their names, so that the ECO finds them in the routed netlist
CORRECTION_NETS := *.u_recurrence.near[*] *.u_recurrence.far_distance[*] \
  *.u_recurrence.near_correction[*] *.u_recurrence.far_correction[*] \
  *.u_recurrence.u_near.product[4] *.u_recurrence.u_far.product[4]

settings_align_lane := SYNTH_RESERVE='$(foreach register,$(LOOP_REGISTERS),60 $(register))' \
  SYNTH_TO='$(LOOP_REGISTERS)' SYNTH_KEEP_NETS='$(CORRECTION_NETS)'
settings_align_frontend :=
settings_align_cluster :=
# the speed grade synthesizes the rounding and keeps no slack for an ECO; the loop
# corrections keep their names, by which the spare cells are placed
ifeq ($(GRADE),900)
settings_align_frontend := SYNTH_KEEP=frontend_table_select SYNTH_WRITE_OPTIONS='-flat -paths'
settings_align_lane := SYNTH_TO='$(LOOP_REGISTERS)' \
  SYNTH_KEEP_NETS='*.u_recurrence.near_correction[*] *.u_recurrence.far_correction[*]'
endif

# one synthesis run: folder, top, sources, constraints, black boxes, further settings
define synth_run
$(1)/inputs.sha: $(3) $(4) tools/synth.tcl tools/synth.mk /opt/signoff/sdc.tcl FORCE
	$$(content_stamp)

$(1)/synth.v: $(1)/inputs.sha
	@echo "synthesis: $(2) in $(1)"
	@SYNTH_TOP='$(strip $(2))' SYNTH_OUT='$(1)' SYNTH_RTL='$(3)' SYNTH_SDC='$(strip $(4))' SYNTH_BLACKBOXES='$(5)' \
	  SYNTH_LIBS='$(SYNTH_LIBS)' SYNTH_DONT_USE='$(SYNTH_DONT_USE)' SYNTH_THREADS='$(SYNTH_THREADS)' $(6) \
	  $(GATESYN) tools/synth.tcl > $(1)/synth.log 2>&1 || { tail -n 30 $(1)/synth.log; exit 1; }
	@cat $(1)/counts.txt
	@grep -h "FLOW-040" $(1)/synth.log | sed "s/^Note: //"
	@awk '$$$$1 == "slvt_pct" && $$$$2 > 25 { print "warning: SLVT share of " $$$$2 "% is over the limit of 25%" }' $(1)/counts.txt
endef

$(foreach level,$(LEVELS),$(eval $(call synth_run,$(BUILD)/$(level)/synth,$(level),\
  $(rtl_$(level)),constraints/$(level).sdc,$(blackboxes_$(level)),$(settings_$(level)))))

.PHONY: synth $(addprefix synth-,$(LEVELS))
synth: $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/synth.v)
$(foreach level,$(LEVELS),$(eval synth-$(level): $(BUILD)/$(level)/synth/synth.v))

# lane size against NUM_PE, from copies of the package
LANE_PE_COUNTS := 6 7 8
lane_pe_dir = $(BUILD)/align_lane/synth/pe$(1)

$(foreach count,$(LANE_PE_COUNTS),$(eval $(call lane_pe_dir,$(count))/rtl/align_pkg.sv: rtl/common/align_pkg.sv ; \
  @mkdir -p $$(dir $$@) && sed 's/localparam int NUM_PE = [0-9]*;/localparam int NUM_PE = $(count);/' $$< > $$@ && \
  grep -q 'NUM_PE = $(count);' $$@))

$(foreach count,$(LANE_PE_COUNTS),$(eval $(call synth_run,$(call lane_pe_dir,$(count)),align_lane,\
  $(call lane_pe_dir,$(count))/rtl/align_pkg.sv $(filter-out rtl/common/align_pkg.sv,$(rtl_align_lane)),\
  constraints/align_lane.sdc,,$(settings_align_lane))))

.PHONY: synth-lane-pe
synth-lane-pe: $(foreach count,$(LANE_PE_COUNTS),$(call lane_pe_dir,$(count))/synth.v)
	@for count in $(LANE_PE_COUNTS); do \
	  printf 'NUM_PE=%s ' $$count; grep -E '^(cells|flops|area_um2|wns_ps) ' $(BUILD)/align_lane/synth/pe$$count/counts.txt | tr '\n' ' '; echo; \
	done

# lane with the round-to-nearest correction of the ECO: as built, with the correction kept
# as a module so that paths through it can be named, and the correction alone at its
# fastest against the truncating one
ROUND_DIR := $(BUILD)/align_lane/synth/round
ROUND_RTL := $(ROUND_DIR)/src/rtl/lane/loop_correction.sv
rtl_round := $(patsubst rtl/lane/loop_correction.sv,$(ROUND_RTL),$(rtl_align_lane))
LOOP_CONE := SYNTH_KEEP=loop_correction SYNTH_THROUGH='*recurrence.u_near/* *recurrence.u_far/*'
CORRECTION_ALONE := SYNTH_OPTIONS='-goal speed -period 50 -effort high'

$(ROUND_RTL): rtl/lane/loop_correction.sv eco/round_nearest.patch
	@mkdir -p $(dir $@)
	cp rtl/lane/loop_correction.sv $@
	patch --no-backup-if-mismatch -s -p1 -d $(ROUND_DIR)/src < eco/round_nearest.patch

$(eval $(call synth_run,$(ROUND_DIR)/round,align_lane,$(rtl_round),constraints/align_lane.sdc,,$(settings_align_lane)))
$(eval $(call synth_run,$(ROUND_DIR)/base_cone,align_lane,$(rtl_align_lane),constraints/align_lane.sdc,,$(LOOP_CONE)))
$(eval $(call synth_run,$(ROUND_DIR)/round_cone,align_lane,$(rtl_round),constraints/align_lane.sdc,,$(LOOP_CONE)))
$(eval $(call synth_run,$(ROUND_DIR)/base_alone,loop_correction,rtl/lane/loop_correction.sv,,,$(CORRECTION_ALONE)))
$(eval $(call synth_run,$(ROUND_DIR)/round_alone,loop_correction,$(ROUND_RTL),,,$(CORRECTION_ALONE)))

ROUND_RUNS := round base_cone round_cone base_alone round_alone

.PHONY: synth-lane-round
synth-lane-round: $(BUILD)/align_lane/synth/synth.v $(foreach run,$(ROUND_RUNS),$(ROUND_DIR)/$(run)/synth.v)
	@for report in $(BUILD)/align_lane/synth/to_*_worst.txt $(ROUND_DIR)/*/t*_*_worst.txt; do \
	  printf '%-60s %s\n' $$report "$$(head -n 1 $$report)"; \
	done
	@for run in base_alone round_alone; do \
	  printf '%-60s %s\n' $(ROUND_DIR)/$$run "$$(grep -m 1 '^Endpoint' $(ROUND_DIR)/$$run/paths.txt)"; \
	done
