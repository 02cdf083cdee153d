# the project's own checks beside sign-off, run in build/checks
FLOW_HOME ?= /opt/orfs/flow
CHECKS := $(BUILD)/checks
CHECK_THREADS ?= 3
CHECK_TIMEOUT ?= 900
# place reads build/<level>/pnr/3_place.*, final reads build/<level>/route/6_final.*
CHECK_STAGE ?= place

CHECK_PERIOD_NS ?= 1.176

# a revision's checks name each level after it (align_lane_eco), the base's by the level alone
CHECK_REVISION ?=
check_label = $(1)$(if $(CHECK_REVISION),_$(CHECK_REVISION))
check_name = $(if $(CHECK_REVISION),--name $(call check_label,$(1)))

VERILATOR ?= verilator
POPPY ?= poppy
CHECK_VERILATOR = $(VERILATOR) --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --x-initial unique --x-assign unique -j $(CHECK_THREADS) --build-jobs $(CHECK_THREADS)

# a simulator build in a folder from its files.f, done again only when a listed file changes: folder, top, check
define check_build
@cd $(1) && xargs sha256sum < files.f > inputs.sha.new && \
	  if [ -x obj/$(2) ] && cmp -s inputs.sha.new inputs.sha; then rm inputs.sha.new; else \
	    rm -rf obj inputs.sha; \
	    timeout $(CHECK_TIMEOUT) $(CHECK_VERILATOR) --Mdir obj --top-module $(2) -o $(2) -f files.f > build.log 2>&1 \
	      || { tail -n 20 build.log; echo "FAIL $(3): the simulator build failed, see $(1)/build.log"; exit 1; }; \
	    mv inputs.sha.new inputs.sha; \
	  fi
endef

checked_netlist = $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/$(1)/route/6_final.v,$(BUILD)/$(1)/pnr/3_place.v)
checked_def = $(if $(filter final,$(CHECK_STAGE)),$(BUILD)/$(1)/route/6_final.def,$(BUILD)/$(1)/pnr/3_place.def)
# any level's netlist or layout can be named on the command line, as netlist_align_lane=FILE
$(foreach level,$(LEVELS),$(eval netlist_$(level) ?= $(call checked_netlist,$(level))))
$(foreach level,$(LEVELS),$(eval def_$(level) ?= $(call checked_def,$(level))))

.PHONY: checks check-scan check-xprop check-slvt check-utilization check-channels check-latency check-port-nets
checks: check-scan check-xprop check-slvt check-utilization check-channels check-latency check-port-nets

# scan shift through every chain, with cell models read from the slow-corner Liberty
ASAP7_LIBERTY := $(foreach vt,RVT LVT SLVT,$(foreach group,SIMPLE INVBUF AO OA SEQ,\
  $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))
ASAP7_MACRO_LIBERTY := $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib \
  $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_256x32.lib
scan_clocks_align_lane := clk
scan_clocks_align_frontend := clk
scan_clocks_align_cluster := clk ring_clk
scan_blocks_align_lane :=
scan_blocks_align_frontend :=
scan_blocks_align_cluster := $(foreach block,$(PARTITIONS),$(netlist_$(block)))

$(CHECKS)/cells/cells.v: $(ASAP7_LIBERTY) $(ASAP7_MACRO_LIBERTY) checks/scan.py
	@$(PYTHON) -B checks/scan.py cells --out $(CHECKS)/cells $(if $(CHECK_REVISION),--name $(CHECK_REVISION)) \
	  $(addprefix --liberty ,$(ASAP7_LIBERTY)) \
	  $(addprefix --macro ,$(ASAP7_MACRO_LIBERTY))

SCAN_DIR ?= $(CHECKS)/scan

# With several clocks the shift runs once with all of them and once with each alone,
# because a chain that crosses between clocks shifts only when they are pulsed together.
# Arguments: the folder, its clocks and the label.
scan_logs = $(addprefix $(1)/,shift.log $(if $(word 2,$(2)),$(foreach clock,$(2),shift_$(clock).log)))
define scan_shift
cd $(1) && rm -f shift*.log && for clock in all $(if $(word 2,$(2)),$(2)); do \
  if [ $$clock = all ]; then log=shift.log; pulse=; else log=shift_$$clock.log; pulse=+clocks=$$clock; fi; \
  timeout $(CHECK_TIMEOUT) obj/scan_harness +verilator+seed+7 $$pulse > $$log 2>&1 \
    || { tail -n 20 $$log; echo "FAIL scan $(3): the simulation$${pulse:+ with $$clock alone} ended with an error"; \
         exit 1; }; \
done
endef

define scan_level
.PHONY: check-scan-$(1)
check-scan-$(1): $(CHECKS)/cells/cells.v
	@echo "scan shift: $(call check_label,$(1)) ($(netlist_$(1)) $(scan_blocks_$(1)))"
	@$(PYTHON) -B checks/scan.py prepare --top $(1) $(call check_name,$(1)) --netlist $(netlist_$(1)) \
	  $(addprefix --block ,$(scan_blocks_$(1))) $(addprefix --clock ,$(scan_clocks_$(1))) \
	  --cells $(CHECKS)/cells --out $(SCAN_DIR)/$(1)
	$(call check_build,$(SCAN_DIR)/$(1),scan_harness,scan $(call check_label,$(1)))
	@$$(call scan_shift,$(SCAN_DIR)/$(1),$(scan_clocks_$(1)),$(call check_label,$(1)))
	@$(PYTHON) -B checks/scan.py judge $(call check_name,$(1)) --out $(SCAN_DIR)/$(1) \
	  $(call scan_logs,$(SCAN_DIR)/$(1),$(scan_clocks_$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call scan_level,$(level))))

check-scan: $(foreach level,$(LEVELS),check-scan-$(level))

# small hand-written netlists of a top with clk and ring_clk, run as the levels are
SCAN_CASE_CLOCKS := clk ring_clk
define scan_case
( $(PYTHON) -B checks/scan.py prepare --top tile --name $(2) --netlist $(1)/tile.v \
    $(addprefix --clock ,$(SCAN_CASE_CLOCKS)) --cells $(CHECKS)/cells --out $(1) \
  && { (cd $(1) && timeout $(CHECK_TIMEOUT) $(CHECK_VERILATOR) --Mdir obj --top-module scan_harness -o scan_harness \
    -f files.f > build.log 2>&1) \
    || { tail -n 20 $(1)/build.log; echo "FAIL scan $(2): the simulator build failed"; exit 1; }; } \
  && ($(call scan_shift,$(1),$(SCAN_CASE_CLOCKS),$(2))) \
  && $(PYTHON) -B checks/scan.py judge --name $(2) --out $(1) $(call scan_logs,$(1),$(SCAN_CASE_CLOCKS)) )
endef

.PHONY: check-scan-cases
check-scan-cases: $(CHECKS)/cells/cells.v
	$(call check_cases,tests/cases/scan,scan,scan_case)

# threshold voltages of each level's own cells
define slvt_level
.PHONY: check-slvt-$(1)
check-slvt-$(1):
	@$(PYTHON) -B checks/slvt.py $(1) $(netlist_$(1)) $(call check_name,$(1)) $(addprefix --block ,$(PARTITIONS))
endef
$(foreach level,$(LEVELS),$(eval $(call slvt_level,$(level))))

check-slvt: $(foreach level,$(LEVELS),check-slvt-$(level))

# starting utilization of the partitions, channels and outline of the top; a speed grade
# records its own in the outline that the 850 MHz part's RTL fixed
UTILIZATION_RANGE ?=
ASAP7_LEF := $(foreach vt,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef

define utilization_level
.PHONY: check-utilization-$(1)
check-utilization-$(1):
	@$(PYTHON) -B checks/utilization.py $(1) $(def_$(1)) $(BUILD)/$(1)/synth/synth.v $(call check_name,$(1)) $(UTILIZATION_RANGE) \
	  --plan $(BUILD)/$(1)/pnr/floorplan_plan.tcl $(addprefix --lef ,$(ASAP7_LEF))
endef
$(foreach level,$(PARTITIONS),$(eval $(call utilization_level,$(level))))

check-utilization: $(foreach level,$(PARTITIONS),check-utilization-$(level))

check-channels:
	@$(PYTHON) -B checks/channels.py $(def_align_cluster) $(call check_name,align_cluster) \
	  $(foreach block,$(PARTITIONS),--block $(block)=$(def_$(block)))

# every port's net to its first cells on the routed top, with the layout's extraction;
# the bounds are derived in the floorplan document (Top, Port nets)
PORT_NET_LENGTH := 20
PORT_NET_CAP := 4
port_nets_def ?= $(BUILD)/align_cluster/route/6_final.def
port_nets_spef ?= $(BUILD)/align_cluster/route/6_final.spef
port_nets_check = $(PYTHON) -B checks/port_nets.py $(1) $(2) --max-length $(PORT_NET_LENGTH) --max-cap $(PORT_NET_CAP) \
  --name $(3)

check-port-nets:
	@$(call port_nets_check,$(port_nets_def),$(port_nets_spef),$(call check_label,align_cluster))

# the check on small hand-made layouts: the good case must pass, and each bad one, the
# good case with its own files laid over it and those in remove.txt taken away, must
# fail with the line in its expect.txt
PORT_NET_CASES := tests/cases/port_nets

.PHONY: check-port-nets-cases
check-port-nets-cases:
	@[ -n "$(wildcard $(PORT_NET_CASES)/bad/*/expect.txt)" ] || { echo "FAIL port net cases: no bad case"; exit 1; }
	@rm -rf $(BUILD)/port_net_cases && mkdir -p $(BUILD)/port_net_cases
	@cp -r $(PORT_NET_CASES)/good $(BUILD)/port_net_cases/good
	@$(call port_nets_check,$(BUILD)/port_net_cases/good/top.def,$(BUILD)/port_net_cases/good/top.spef,good) \
	  > $(BUILD)/port_net_cases/good.log || { cat $(BUILD)/port_net_cases/good.log; \
	  echo "FAIL port net cases: the good case fails"; exit 1; }
	@echo "  good: $$(tail -n 1 $(BUILD)/port_net_cases/good.log)"
	@for case in $(notdir $(wildcard $(PORT_NET_CASES)/bad/*)); do \
	  folder=$(BUILD)/port_net_cases/$$case; \
	  cp -r $(PORT_NET_CASES)/good $$folder && cp -r $(PORT_NET_CASES)/bad/$$case/. $$folder/ || exit 1; \
	  if [ -f $$folder/remove.txt ]; then (cd $$folder && rm -f $$(cat remove.txt)); fi; \
	  if $(call port_nets_check,$$folder/top.def,$$folder/top.spef,$$case) > $$folder.log; then \
	    cat $$folder.log; echo "FAIL port net case $$case: passed"; exit 1; fi; \
	  grep -qF -f $$folder/expect.txt $$folder.log \
	    || { cat $$folder.log; echo "FAIL port net case $$case: failed without '$$(cat $$folder/expect.txt)'"; exit 1; }; \
	  echo "  $$case: $$(grep -hF -f $$folder/expect.txt $$folder.log | head -n 1 | sed 's/^ *//')"; \
	done
	@echo "PASS port net cases: the good case passes and $(words $(wildcard $(PORT_NET_CASES)/bad/*)) bad ones fail"

# hand-made cases of a check, run in the same way: the good case must pass, and each bad
# one, the good case with its own files laid over it and those in remove.txt taken away,
# must fail with the line in its expect.txt. Arguments: the case folder, the label, and
# a function that gives the check's command on a case folder
define check_cases
@[ -n "$(wildcard $(1)/bad/*/expect.txt)" ] || { echo "FAIL $(2) cases: no bad case"; exit 1; }
@rm -rf $(BUILD)/$(notdir $(1))_cases && mkdir -p $(BUILD)/$(notdir $(1))_cases
@folder=$(BUILD)/$(notdir $(1))_cases/good; cp -r $(1)/good $$folder || exit 1; \
  $(call $(3),$$folder,good) > $$folder.log || { cat $$folder.log; echo "FAIL $(2) cases: the good case fails"; exit 1; }; \
  echo "  good: $$(tail -n 1 $$folder.log)"
@for case in $(notdir $(wildcard $(1)/bad/*)); do \
  folder=$(BUILD)/$(notdir $(1))_cases/$$case; \
  cp -r $(1)/good $$folder && cp -r $(1)/bad/$$case/. $$folder/ || exit 1; \
  if [ -f $$folder/remove.txt ]; then (cd $$folder && rm -f $$(cat remove.txt)); fi; \
  if $(call $(3),$$folder,$$case) > $$folder.log; then cat $$folder.log; echo "FAIL $(2) case $$case: passed"; exit 1; fi; \
  grep -qF -f $$folder/expect.txt $$folder.log \
    || { cat $$folder.log; echo "FAIL $(2) case $$case: failed without '$$(cat $$folder/expect.txt)'"; exit 1; }; \
  echo "  $$case: $$(grep -hF -f $$folder/expect.txt $$folder.log | head -n 1 | sed 's/^ *//')"; \
done
@echo "PASS $(2) cases: the good case passes and $(words $(wildcard $(1)/bad/*)) bad ones fail"
endef

# the routed DEF and GDS before the grid revision, the 850 MHz levels against release
# 1.3's and the grade's against release 1.4's, and the tops' layouts with the revised
# grid against those of release run R16
LAYOUT_SUMS := checks/layouts_850.sha256 checks/layouts_900.sha256 checks/layouts_grid.sha256
layout_sums_case = $(PYTHON) -B checks/layout_sums.py --root $(1) $(1)/sums.sha256

.PHONY: check-layout-sums check-layout-sums-cases
check-layout-sums:
	@status=0; for list in $(LAYOUT_SUMS); do $(PYTHON) -B checks/layout_sums.py $$list || status=1; done; exit $$status

check-layout-sums-cases:
	$(call check_cases,tests/cases/layout_sums,layout sums,layout_sums_case)

# the 900 MHz top's abstract against the 850 MHz top's, which it must replace unchanged:
# outline and every pin's name, direction, use, layer and shapes
lef_compare = $(PYTHON) -B checks/lef_compare.py $(1) $(2) --macro $(3) --name $(4)
DROP_IN_REFERENCE = $(BUILD)/handoff/base/align_cluster.lef
DROP_IN_CANDIDATE = $(GRADE_BUILD)/handoff/900/align_cluster.lef
lef_compare_case = $(call lef_compare,$(1)/reference.lef,$(1)/candidate.lef,tile,$(2))

.PHONY: check-drop-in check-lef-compare-cases
check-drop-in:
	@$(call lef_compare,$(DROP_IN_REFERENCE),$(DROP_IN_CANDIDATE),align_cluster,align_cluster_900)

check-lef-compare-cases:
	$(call check_cases,tests/cases/lef_compare,lef compare,lef_compare_case)

# outline and signal pins of each revision's top abstract against release 1.4's,
# whose supply pins the grid revision widens
SIGNAL_PINS_REFERENCE := checks/abstract_14_signal_pins.lef
SIGNAL_PINS_ABSTRACTS := base:$(BUILD)/handoff/base/align_cluster.lef eco:$(BUILD)/handoff/eco/align_cluster.lef \
  900:$(GRADE_BUILD)/handoff/900/align_cluster.lef
signal_pins_case = $(call lef_compare,$(1)/reference.lef,$(1)/candidate.lef,tile,$(2)) --signal-pins

.PHONY: check-signal-pins check-signal-pins-cases
check-signal-pins:
	@status=0; for entry in $(SIGNAL_PINS_ABSTRACTS); do \
	  $(call lef_compare,$(SIGNAL_PINS_REFERENCE),$${entry#*:},align_cluster,align_cluster_$${entry%%:*}) --signal-pins \
	    || status=1; \
	done; exit $$status

check-signal-pins-cases:
	$(call check_cases,tests/cases/signal_pins,signal pins,signal_pins_case)

# unknown control outputs of the top after both resets, in four states
XPROP_SOURCES = $(RTL_CLUSTER) $(sort $(wildcard tb/models/*.sv)) tests/xprop_tb.sv
XPROP_CASE ?= short

check-xprop:
	@mkdir -p $(CHECKS)/xprop
	@status=0; timeout $(CHECK_TIMEOUT) $(POPPY) sim --timescale 1ns/1ps --threads $(CHECK_THREADS) --top xprop_tb \
	  $(XPROP_SOURCES) +case=$(XPROP_CASE) +period_ns=$(CHECK_PERIOD_NS) > $(CHECKS)/xprop/xprop.log 2>&1 || status=$$?; \
	  $(PYTHON) -B checks/xprop.py $(CHECKS)/xprop/xprop.log --status $$status

# posterior latency over the bench's runs without a core reset, with an own probe bound into the bench
LATENCY_SKIP := core_reset reset_sweep
LATENCY_SOURCES = $(RTL_CLUSTER) $(sort $(wildcard tb/models/*.sv)) tb/align_tb.sv checks/latency_probe.sv
LATENCY_BENCH = designs/align_cluster.json
LATENCY_EXTRA_RUNS =
LATENCY_RUNS = $(PYTHON) -c 'import json, sys; bench = json.load(open(sys.argv[1]))["bench"]; \
  runs = bench["plusargs"] + sys.argv[3:]; skip = sys.argv[2].split(); \
  print("\n".join(run for run in runs if run.split()[0][6:] not in skip))' \
  $(LATENCY_BENCH) "$(LATENCY_SKIP)" $(LATENCY_EXTRA_RUNS)

LATENCY_DIR ?= $(CHECKS)/latency
latency_label = latency$(if $(CHECK_REVISION), $(call check_label,align_cluster))

# the recipe of both revisions, the ECO's with its own sources and runs
define latency_check
@mkdir -p $(LATENCY_DIR)
@printf '%s\n' $(abspath $(LATENCY_SOURCES)) > $(LATENCY_DIR)/files.f
$(call check_build,$(LATENCY_DIR),align_tb,$(latency_label))
@rm -rf $(LATENCY_DIR)/runs && mkdir -p $(LATENCY_DIR)/runs
@failed=0; \
while read -r args; do \
  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
  timeout $(CHECK_TIMEOUT) $(LATENCY_DIR)/obj/align_tb $$args +period_ns=$(CHECK_PERIOD_NS) \
    > $(LATENCY_DIR)/runs/$$name.log 2>&1 || { echo "FAIL $(latency_label): run $$name exited with $$?"; failed=1; }; \
done < <($(LATENCY_RUNS)); \
$(PYTHON) -B checks/latency.py $(call check_name,align_cluster) $(LATENCY_DIR)/runs/*.log && exit $$failed
endef

check-latency:
	$(latency_check)

# flat timing across the hierarchy, one corner a session, with OpenSTA, on the netlists
# and parasitics of each level's sign-off run
.PHONY: check-flat-timing
check-flat-timing:
	@mkdir -p $(BUILD)/checks/flat
	@for corner in ss ff; do \
	  FLAT_CORNER=$$corner FLAT_SIGNOFF_DIR=$(BUILD)/signoff FLOW_HOME=$(FLOW_HOME) \
	    sta -no_init -no_splash -threads 4 -exit checks/flat_timing.tcl \
	    > $(BUILD)/checks/flat/$$corner.log 2>&1; status=$$?; \
	  grep -E "^(flat|PASS|FAIL)" $(BUILD)/checks/flat/$$corner.log || tail -n 20 $(BUILD)/checks/flat/$$corner.log; \
	  [ $$status -eq 0 ] || exit 1; \
	done
