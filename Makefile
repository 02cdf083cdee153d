SHELL := /bin/bash
.DELETE_ON_ERROR:

LEVELS := align_lane align_frontend align_cluster
PARTITIONS := align_lane align_frontend
BUILD := build
PYTHON ?= python3

# rtl sources
RTL_COMMON := rtl/common/align_pkg.sv $(filter-out rtl/common/align_pkg.sv,$(sort $(wildcard rtl/common/*.sv)))
RTL_LANE := $(RTL_COMMON) $(sort $(wildcard rtl/lane/*.sv))
RTL_FRONTEND := $(RTL_COMMON) $(sort $(wildcard rtl/frontend/*.sv))
RTL_CLUSTER := $(RTL_COMMON) $(sort $(wildcard rtl/frontend/*.sv rtl/lane/*.sv rtl/top/*.sv))
rtl_align_lane := $(RTL_LANE)
rtl_align_frontend := $(RTL_FRONTEND)
rtl_align_cluster := $(RTL_CLUSTER)

# eco revision: a copy of the rtl with eco/round_nearest.patch applied
ECO_RTL := $(BUILD)/eco/rtl
ECO_LEVELS := align_lane_eco align_cluster_eco

# 900 MHz speed grade (specification, Speed grade): built by a second make in a folder
# of its own, under the 850 MHz levels' names, as `make GRADE=900 BUILD=$(GRADE_BUILD)`.
# Its RTL is the ECO revision's (round to nearest), copied and patched as that
# revision's is, in its own folder; its constraints take the core clock from
# CORE_PERIOD_PS, and its floorplans are copies of the 850 MHz part's plans.
GRADE ?=
GRADE_LEVELS := align_lane_900 align_frontend_900 align_cluster_900
GRADE_BUILD := $(BUILD)/grade900
grade_make = $(MAKE) --no-print-directory GRADE=900 BUILD=$(GRADE_BUILD) FLOORPLAN_FROM=$(BUILD)
ifeq ($(GRADE),900)
export CORE_PERIOD_PS := 1111
ECO_RTL := $(BUILD)/rtl
RTL_LANE := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_LANE))
RTL_FRONTEND := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_FRONTEND))
RTL_CLUSTER := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_CLUSTER))
GRADE_SOURCES := $(ECO_RTL)/frontend/frontend_table_select.sv
RTL_FRONTEND += $(GRADE_SOURCES)
RTL_CLUSTER += $(GRADE_SOURCES)
rtl_align_lane := $(RTL_LANE)
rtl_align_frontend := $(RTL_FRONTEND)
rtl_align_cluster := $(RTL_CLUSTER)
# The band between the front end's memory rows is the only place where wires cross
# between its two pin channels: the table's two read selects stand there, and the
# scan chains sweep the four quadrants around it (speed grade record)
plan_options_align_frontend := --region west_select 'u_table.u_west_select.*' 19.26 86.67 44.35 114.21 \
  --region east_select 'u_table.u_east_select.*' 81.79 86.67 106.88 114.21 --scan-quadrants 63.072 100.44
# the utilization is recorded, as the outline stays the 850 MHz part's
UTILIZATION_RANGE := --lowest 0 --highest 100
# no setup is kept for an ECO, whose change the grade's RTL holds; the loop
# corrections keep the names that the spare cells are placed by
export LOOP_RESERVE_REGISTERS :=
export KEEP_NETS := *.u_recurrence.near_correction[*] *.u_recurrence.far_correction[*]
endif
RTL_CLUSTER_ECO := $(patsubst rtl/%,$(ECO_RTL)/%,$(RTL_CLUSTER))

# content stamps
# A stamp is rewritten only when the contents of its inputs change, so a stage
# that depends on it reruns on a real change and not on a newer date.
define content_stamp
	@mkdir -p $(dir $@)
	@sha256sum $(filter-out FORCE,$^) > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

.PHONY: all
all: synth

-include tools/synth.mk
-include tools/pnr.mk
-include tools/sim.mk
-include tools/equiv.mk
-include tools/route.mk
-include tools/grid.mk
-include tools/checks.mk
-include tools/handoff.mk
-include tools/model_compare.mk
-include tools/eco.mk
-include tools/endpoints.mk

# reference model
.PHONY: model-test cases
model-test:
	$(PYTHON) -m unittest discover -s model -v

cases:
	$(PYTHON) tests/gen_cases.py
	$(PYTHON) tests/gen_cases.py --eco --out tests/cases/eco

# sign-off
SIGNOFF_FUNCTION ?= lock,design,bench,coverage,mutants

.PHONY: bench-check early check
bench-check:
	for level in $(LEVELS); do \
	  signoff run signoff/$$level.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/$$level.function || exit 1; \
	done

# eco revision: the patch goes to a copy, so the base rtl stays as frozen
.PHONY: eco-rtl bench-check-eco
eco-rtl: $(RTL_CLUSTER_ECO)

$(ECO_RTL)/%.sv: rtl/%.sv
	@mkdir -p $(dir $@)
	cp $< $@

# no fuzz, so a patch that no longer fits the base stops the build
$(ECO_RTL)/lane/loop_correction.sv: rtl/lane/loop_correction.sv eco/round_nearest.patch
	@mkdir -p $(dir $@)
	cp $< $@
	patch --batch --no-backup-if-mismatch -s -F 0 -p1 -d $(ECO_RTL)/.. < eco/round_nearest.patch

# the grade's own changes, on the same copy, also without fuzz
ifeq ($(GRADE),900)
$(ECO_RTL)/frontend/frontend_table.sv: rtl/frontend/frontend_table.sv grade900/table_select.patch
	@mkdir -p $(dir $@)
	cp $< $@
	patch --batch --no-backup-if-mismatch -s -F 0 -p1 -d $(ECO_RTL)/.. < grade900/table_select.patch

$(ECO_RTL)/frontend/frontend_table_select.sv: grade900/rtl/frontend/frontend_table_select.sv
	@mkdir -p $(dir $@)
	cp $< $@
endif

bench-check-eco: eco-rtl
	for level in $(ECO_LEVELS); do \
	  signoff run signoff/$$level.toml --only $(SIGNOFF_FUNCTION) --out $(BUILD)/signoff/$$level.function || exit 1; \
	done

# the speed grade's RTL on the bench of each of its levels; coverage and mutants run in
# its sign-off
GRADE_FUNCTION ?= lock,design,bench
.PHONY: bench-check-grade
bench-check-grade:
	$(grade_make) eco-rtl
	for level in $(GRADE_LEVELS); do \
	  signoff run signoff/$$level.toml --only $(GRADE_FUNCTION) --out $(GRADE_BUILD)/signoff/$$level.function || exit 1; \
	done

# the grade's RTL on the ECO bench's runs and its rounding case, and its east trace
# against the ECO revision's recording, cycle for cycle
.PHONY: bench-grade
bench-grade:
	$(grade_make) bench-eco bench-eco-trace-check

# IR drop of each top fed from bumps at a 50 um pitch for each rail (Aligner cluster
# architecture, Top grid fed from bumps), one point a bump on its nearest strap, over every
# phase of the bump grid against the block, sign-off's ir item once a phase
IR_BUMP_LEVELS := align_cluster align_cluster_900
IR_BUMP_JOBS ?= 12
ir_bumps_case = (cd $(1) && $(PYTHON) -B $(CURDIR)/checks/ir_bumps.py tile --config config.toml --out out --read-only)

.PHONY: ir-bumps check-ir-bumps-cases
ir-bumps:
	@$(PYTHON) -B checks/ir_bumps.py $(IR_BUMP_LEVELS) --jobs $(IR_BUMP_JOBS) --out $(BUILD)/ir_bumps

check-ir-bumps-cases:
	$(call check_cases,tests/cases/ir_bumps,ir bumps,ir_bumps_case)

# drop map of a top fed at its configuration's sources, layer by layer, from sign-off's
# power of the top and partitions, with pictures of M9 and M6 under runs/
IR_MAP_CONFIG ?= signoff/align_cluster.toml
IR_MAP_BUILD ?= $(BUILD)
IR_MAP_DEF ?= $(IR_MAP_BUILD)/align_cluster/route/7_grid.def
IR_MAP_NAME ?= align_cluster_after
IR_MAP_TOP_MV ?= 15
IR_MAP_BIN ?= 5
IR_MAP_OUT = $(BUILD)/ir_maps/$(IR_MAP_NAME)
ir_map_lefs = $(foreach block,$(PARTITIONS),$(IR_MAP_BUILD)/$(block)/views/$(block).lef)
# sheet and cut resistances in ohm, as sign-off's ir item sets them
IR_MAP_OHMS := M1 1.268 V1 17.2 M2 0.832 V2 17.2 M3 0.654 V3 17.2 M4 0.487 V4 11.8 M5 0.463 V5 11.8 \
  M6 0.38 V6 8.2 M7 0.401 V7 8.2 M8 0.401 V8 6.3 M9 0.401

.PHONY: ir-map
ir-map:
	@$(PYTHON) -B flow/ir_map_inputs.py $(IR_MAP_CONFIG) --signoff-dir $(IR_MAP_BUILD)/signoff --out $(IR_MAP_OUT)
	@MAP_BLOCK_LEFS="$(ir_map_lefs)" MAP_DEF=$(IR_MAP_DEF) MAP_OUT=$(IR_MAP_OUT) MAP_OHMS="$(IR_MAP_OHMS)" \
	  MAP_VOLTS=0.7 MAP_POWER=$(IR_MAP_OUT)/power.txt MAP_SOURCES_VDD=$(IR_MAP_OUT)/VDD.src \
	  MAP_SOURCES_VSS=$(IR_MAP_OUT)/VSS.src MAP_LAYERS="M9 M8 M7 M6 M5" MAP_BIN=$(IR_MAP_BIN) FLOW_HOME=$(FLOW_HOME) \
	  QT_QPA_PLATFORM=offscreen timeout 1800 $(OPENROAD) -gui -no_splash -no_init -threads 2 flow/ir_map.tcl \
	  > $(IR_MAP_OUT).log 2>&1 || { tail -n 20 $(IR_MAP_OUT).log; exit 1; }
	@grep -h "Net  \|Percentage drop" $(IR_MAP_OUT).log
	@for rail in VDD VSS; do for layer in M9 M6; do \
	  $(PYTHON) -B flow/ir_picture.py $(IR_MAP_OUT)/$${rail}_$$layer.csv runs/$(IR_MAP_NAME)_$${rail}_$$layer.png \
	    --width 410.4 --height 205.2 --top-mv $(IR_MAP_TOP_MV) --def $(IR_MAP_DEF) \
	    $(addprefix --lef ,$(ir_map_lefs)) --sources $(IR_MAP_OUT)/$$rail.src || exit 1; \
	done; done

# constraints and taps before routing: the lane on its global placement, the others on their netlists
early: $(BUILD)/align_lane/pnr/3_1_global.def $(foreach level,$(LEVELS),$(BUILD)/$(level)/synth/synth.v)
	signoff run signoff/align_lane.toml --early $(BUILD)/align_lane/pnr/3_1_global.def --out $(BUILD)/signoff/align_lane.early
	signoff run signoff/align_frontend.toml --early $(BUILD)/align_frontend/synth/synth.v --out $(BUILD)/signoff/align_frontend.early
	signoff run signoff/align_cluster.toml --early $(BUILD)/align_cluster/synth/synth.v --out $(BUILD)/signoff/align_cluster.early

# the test command: what continuous integration runs on every landing
check: model-test bench-trace-check bench-reset-handshake bench-eco bench-eco-trace-check bench-check bench-check-grade bench-grade ci-lane-place
	$(MAKE) equiv-align_lane-place placed_align_lane=$(BUILD)/align_lane/pnr/3_1_global.v
	$(MAKE) early
	$(MAKE) equiv-align_lane_eco
	$(MAKE) check-handoff-cases
	$(MAKE) check-models-cases
	$(MAKE) check-port-nets-cases
	$(MAKE) check-memory-checks-cases
	$(MAKE) check-layout-sums-cases
	$(MAKE) check-lef-compare-cases
	$(MAKE) check-ir-bumps-cases
	$(MAKE) check-signal-pins-cases
	$(MAKE) check-scan-cases

# memory clock gates of each partition at SS and FF, from sign-off's netlists and parasitics
MEMORY_GATE_LEVELS := align_lane:align_lane align_frontend:align_frontend
MEMORY_GATE_LEVELS_ECO := align_lane_eco:align_lane

define memory_gates
	@mkdir -p $(BUILD)/checks/memory_gates
	@failed=0; \
	for entry in $(1); do \
	  level=$${entry%%:*}; design=$${entry##*:}; \
	  for corner in ss ff; do \
	    log=$(BUILD)/checks/memory_gates/$${level}_$$corner.log; \
	    GATES_LEVEL=$$level GATES_DESIGN=$$design GATES_CORNER=$$corner GATES_SIGNOFF_DIR=$(BUILD)/signoff \
	      FLOW_HOME=$(FLOW_HOME) sta -no_init -no_splash -threads 4 -exit checks/memory_gates.tcl > $$log 2>&1 \
	      || failed=1; \
	    grep -E "^(PASS|FAIL)" $$log || { tail -n 20 $$log; failed=1; }; \
	  done; \
	done; \
	exit $$failed
endef

.PHONY: check-memory-gates check-memory-gates-eco
check-memory-gates:
	$(call memory_gates,$(MEMORY_GATE_LEVELS))

check-memory-gates-eco:
	$(call memory_gates,$(MEMORY_GATE_LEVELS_ECO))

# a memory of each partition with its clock gate beside the clock pin, drawn from the
# routed DEF: the lane's forward store and the front end's bank 1
PICTURE_PYTHON ?= $(PYTHON_EXE)
GATE_PICTURE_LEFS := $(foreach lef,asap7sc7p5t_28_R_1x_220121a asap7sc7p5t_28_L_1x_220121a \
  asap7sc7p5t_28_SL_1x_220121a fakeram_256x128 fakeram7_256x32,$(FLOW_HOME)/platforms/asap7/lef/$(lef).lef)
gate_picture_align_lane := u_forward_store.u_memory.u_macro u_forward_store.u_memory.u_gate.u_icg 82 78 96 92
gate_picture_align_frontend := u_table.g_bank[1].u_bank.u_macro u_table.g_bank[1].u_bank.u_gate.u_icg 38 79 52 93

.PHONY: gate-pictures
gate-pictures: runs/align_lane_memory_gate.png runs/align_frontend_memory_gate.png

runs/%_memory_gate.png: $(BUILD)/%/route/6_final.def flow/gate_picture.py
	$(PICTURE_PYTHON) flow/gate_picture.py $< $(gate_picture_$*) $@ $(GATE_PICTURE_LEFS)

# both revisions from a clean checkout to GDS, then the whole sign-off and the project's
# own checks: the base's partitions, their views, the base's top, the ECO on the base's
# routed lane, then sign-off level by level, the ECO lane before the ECO top;
# SIGNOFF_ARGS=--record records the figures, and SIGNOFF_ARGS=--release signs off a release
SIGNOFF_ARGS ?=
.PHONY: signoff
signoff:
	$(MAKE) route-align_lane route-align_frontend
	$(MAKE) views-align_lane views-align_frontend
	$(MAKE) route-align_cluster
	$(MAKE) eco
	$(MAKE) grade
	status=0; \
	for level in $(LEVELS) $(ECO_LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out $(BUILD)/signoff/$$level || status=1; \
	done; \
	$(MAKE) grade-signoff || status=1; \
	$(MAKE) -k checks CHECK_STAGE=final || status=1; \
	$(MAKE) check-flat-timing || status=1; \
	$(MAKE) check-memory-gates || status=1; \
	$(MAKE) equiv-align_lane_eco || status=1; \
	$(MAKE) -k checks-eco || status=1; \
	$(MAKE) check-latency-eco || status=1; \
	$(MAKE) check-flat-timing-eco || status=1; \
	$(MAKE) check-memory-gates-eco || status=1; \
	$(MAKE) handoff && $(MAKE) -k check-handoff || status=1; \
	$(MAKE) check-layout-sums || status=1; \
	$(grade_make) -k checks-grade || status=1; \
	$(MAKE) check-drop-in || status=1; \
	$(MAKE) check-signal-pins || status=1; \
	$(MAKE) ir-bumps || status=1; \
	exit $$status

# the speed grade to GDS: partitions, their views, the top
.PHONY: grade grade-signoff checks-grade
grade:
	$(grade_make) route-align_lane route-align_frontend
	$(grade_make) views-align_lane views-align_frontend
	$(grade_make) route-align_cluster

# sign-off of the grade's levels, each in the grade's build under its 850 MHz name
grade-signoff:
	@status=0; \
	for level in $(GRADE_LEVELS); do \
	  signoff run signoff/$$level.toml $(SIGNOFF_ARGS) --out $(GRADE_BUILD)/signoff/$${level%_900} || status=1; \
	done; \
	exit $$status

# the own checks of the grade, in its build: layout checks, flat timing, memory gates
# and hand-off with its models; latency over the ECO bench's runs with the rounding case
checks-grade:
	@status=0; \
	$(MAKE) -k checks CHECK_REVISION=900 CHECK_STAGE=final LATENCY_BENCH=designs/align_cluster_900.json \
	  LATENCY_EXTRA_RUNS="'+test=rounding +eco'" || status=1; \
	$(MAKE) check-flat-timing || status=1; \
	$(MAKE) check-memory-gates || status=1; \
	$(MAKE) handoff && $(MAKE) -k check-handoff || status=1; \
	$(MAKE) bench-eco bench-eco-trace-check || status=1; \
	exit $$status
