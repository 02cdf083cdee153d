# testbench runs in Verilator and Poppy
TB_BUILD := $(BUILD)/tb
TB_THREADS ?= 3
TB_PERIOD_NS ?= 1.176
TB_SEEDS ?= 1 2 3
TB_RESET_TESTS ?= core_reset ring_reset reset_sweep
TB_SOURCES = $(RTL_CLUSTER) $(sort $(wildcard tb/models/*.sv)) tb/align_tb.sv

# run list of the sign-off bench, one entry a line
TB_RUNS = $(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/align_cluster.json"))["bench"]["plusargs"]))'

# exit status 0, last line BENCH PASS and no BENCH FAIL, past the simulator's closing report
define tb_verdict
if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $(1); then echo "PASS $(2)"; else echo "FAIL $(2) ($(1))"; failed=1; fi
endef

.PHONY: bench bench-build bench-reset-x bench-trace bench-trace-check

$(TB_BUILD)/obj/align_tb: $(TB_SOURCES)
	@mkdir -p $(TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(TB_THREADS) --Mdir $(TB_BUILD)/obj \
	  --top-module align_tb -o align_tb $(TB_SOURCES) > $(TB_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(TB_BUILD)/build.log; exit 1; }

bench-build: $(TB_BUILD)/obj/align_tb

# every run of the sign-off list, from the project root
bench: bench-build
	@mkdir -p $(TB_BUILD)/logs
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(TB_BUILD)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(TB_BUILD)/obj/align_tb $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%6.2f s  ", end - start }'; \
	  $(call tb_verdict,$$log,$$name); \
	done < <($(TB_RUNS)); \
	exit $$failed

# reset tests in four states, from an unknown start and from random starts
bench-reset-x:
	@mkdir -p $(TB_BUILD)/poppy
	@failed=0; \
	for test in $(TB_RESET_TESTS); do \
	  log=$(TB_BUILD)/poppy/$$test.x.log; \
	  poppy sim --timescale 1ns/1ps --threads $(TB_THREADS) --top align_tb $(TB_SOURCES) \
	    +test=$$test +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  $(call tb_verdict,$$log,$$test from x); \
	  for seed in $(TB_SEEDS); do \
	    log=$(TB_BUILD)/poppy/$$test.random$$seed.log; \
	    poppy sim --timescale 1ns/1ps --threads $(TB_THREADS) --top align_tb $(TB_SOURCES) \
	      --two-state=random:$$seed --two-state-module align_cluster \
	      +test=$$test +seed=$$seed +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; status=$$?; \
	    $(call tb_verdict,$$log,$$test from random start $$seed); \
	  done; \
	done; \
	exit $$failed

# Reset handshake bench in Verilator and Poppy: power-up from random starts, from random
# starts with a pending write and from planted handshakes, then a write cut by both
# resets and a core reset across a read's acknowledge, at each ring period. Verilator
# runs go TB_THREADS at a time. TB_HANDSHAKE_RTL takes another copy of the rtl folder.
TB_HANDSHAKE_BUILD := $(TB_BUILD)/handshake
TB_HANDSHAKE_RTL ?= rtl
TB_HANDSHAKE_SEEDS ?= $(shell seq 1 300)
TB_HANDSHAKE_POPPY_SEEDS ?= $(shell seq 1 30)
TB_HANDSHAKE_RING_PERIODS ?= 10.115 10.0
TB_HANDSHAKE_SOURCES = $(patsubst rtl/%,$(TB_HANDSHAKE_RTL)/%,$(RTL_CLUSTER)) $(sort $(wildcard tb/models/*.sv)) tb/align_reset_tb.sv
handshake_core_low = $(shell awk 'BEGIN { print 3 * $(TB_PERIOD_NS) }')
handshake_poppy = poppy sim --timescale 1ns/1ps --threads 1 --build-threads 1 --top align_reset_tb $(TB_HANDSHAKE_SOURCES)

# a Poppy run keeps more than one core busy, so fewer of them go at a time
TB_HANDSHAKE_POPPY_JOBS ?= 2

# one run a line: simulator, name, arguments; a planted core_first run drops ring_rst_n
# as rst_n rises, a planted ring_first run drops rst_n one ring period after ring_rst_n
define handshake_runs
for period in $(TB_HANDSHAKE_RING_PERIODS); do \
  common="+period_ns=$(TB_PERIOD_NS) +ring_period_ns=$$period"; \
  for seed in $(TB_HANDSHAKE_SEEDS); do \
    random="+seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed"; \
    echo "verilator powerup-random-ring$$period-seed$$seed +test=powerup $$common $$random"; \
    echo "verilator powerup-pending-ring$$period-seed$$seed +test=powerup +pending $$common $$random"; \
  done; \
  for seed in $(TB_HANDSHAKE_POPPY_SEEDS); do \
    random="+seed=$$seed --two-state=random:$$seed --two-state-module align_cluster"; \
    echo "poppy powerup-x-ring$$period-seed$$seed +test=powerup +seed=$$seed $$common"; \
    echo "poppy powerup-random-ring$$period-seed$$seed +test=powerup $$common $$random"; \
    echo "poppy powerup-pending-ring$$period-seed$$seed +test=powerup +pending $$common $$random"; \
  done; \
  for plant in 1 2 3 4 5 6 7 8 9 10; do \
    for order in together core_first ring_first; do \
      case $$order in together) offset=0;; core_first) offset=$(handshake_core_low);; ring_first) offset=$$period;; esac; \
      planted="+test=powerup +plant=$$plant +order=$$order +first_ns=0 +offset_ns=$$offset $$common"; \
      for seed in 1 2 3; do \
        echo "verilator powerup-plant$$plant-$$order-ring$$period-seed$$seed $$planted +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed"; \
      done; \
      echo "poppy powerup-plant$$plant-$$order-ring$$period-x $$planted"; \
    done; \
  done; \
  for test in in_flight read_acknowledge; do \
    for seed in 1 2; do \
      echo "verilator $$test-ring$$period-seed$$seed +test=$$test $$common +seed=$$seed +verilator+rand+reset+2 +verilator+seed+$$seed"; \
    done; \
    echo "poppy $$test-ring$$period-x +test=$$test $$common"; \
    echo "poppy $$test-ring$$period-seed1 +test=$$test $$common +seed=1 --two-state=random:1 --two-state-module align_cluster"; \
  done; \
done
endef

# trials by simulator, start, order and outcome, from the runs' summary lines
handshake_summary = FNR == 1 { name = FILENAME; sub(/.*\//, "", name); split(name, part, "-"); simulator = part[1]; \
    start = part[3] ~ /^plant/ ? "planted" : part[3] == "x" ? "from_x" : part[3] } \
  /^SUMMARY powerup [a-z_]+ plant/ { key = "powerup " simulator " " start " " $$3; total[key]++; bad[key] += $$NF != "pass" } \
  /^SUMMARY in_flight / { key = "in_flight " simulator " " $$3; total[key] += $$4; lost[key] += $$6; cut[key] += $$8; \
    replied[key] += $$10; bad[key] += $$12 } \
  /^SUMMARY read_acknowledge ring period/ { key = "read_acknowledge " simulator; total[key] += $$7; kept[key] += $$9; \
    cleared[key] += $$12; bad[key] += $$15 } \
  /^SUMMARY read_acknowledge read_data taken/ { in_reset[key] += $$9; after_reset[key] += $$15 } \
  END { for (key in total) { split(key, field, " "); \
    if (field[1] == "powerup") printf "powerup %-9s %-8s %-10s %4d runs, %4d failed\n", field[2], field[3], field[4], total[key], bad[key]; \
    else if (field[1] == "in_flight") printf "in_flight %-9s %-21s %4d writes, %4d lost, %3d cut, %3d replied, %3d failed\n", \
      field[2], field[3], total[key], lost[key], cut[key], replied[key], bad[key]; \
    else printf "read_acknowledge %-9s %5d reads, %5d replied 1234, %5d replied ff6d, %5d failed, taken %d times in the core reset, %d after it\n", \
      field[2], total[key], kept[key], cleared[key], bad[key], in_reset[key], after_reset[key] } }

.PHONY: bench-reset-handshake

# the stamp names the sources' paths, so another rtl folder rebuilds
$(TB_HANDSHAKE_BUILD)/sources.sha: $(TB_HANDSHAKE_SOURCES) FORCE
	$(content_stamp)

$(TB_HANDSHAKE_BUILD)/obj/align_reset_tb: $(TB_HANDSHAKE_BUILD)/sources.sha
	@rm -rf $(TB_HANDSHAKE_BUILD)/obj
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(TB_THREADS) --Mdir $(TB_HANDSHAKE_BUILD)/obj \
	  --top-module align_reset_tb -o align_reset_tb $(TB_HANDSHAKE_SOURCES) > $(TB_HANDSHAKE_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(TB_HANDSHAKE_BUILD)/build.log; exit 1; }

bench-reset-handshake: $(TB_HANDSHAKE_BUILD)/obj/align_reset_tb
	@rm -rf $(TB_HANDSHAKE_BUILD)/logs && mkdir -p $(TB_HANDSHAKE_BUILD)/logs
	@$(handshake_runs) > $(TB_HANDSHAKE_BUILD)/runs.txt
	@grep '^verilator ' $(TB_HANDSHAKE_BUILD)/runs.txt | xargs -P $(TB_THREADS) -L 1 bash -c \
	  'log=$(TB_HANDSHAKE_BUILD)/logs/$$0-$$1.log; shift; \
	  timeout 600 $(TB_HANDSHAKE_BUILD)/obj/align_reset_tb "$$@" > $$log 2>&1; echo $$? > $$log.status'
	@grep '^poppy ' $(TB_HANDSHAKE_BUILD)/runs.txt | xargs -P $(TB_HANDSHAKE_POPPY_JOBS) -L 1 bash -c \
	  'log=$(TB_HANDSHAKE_BUILD)/logs/$$0-$$1.log; shift; \
	  timeout 600 $(handshake_poppy) "$$@" > $$log 2>&1; echo $$? > $$log.status'
	@failed=0; \
	while read -r simulator name arguments; do \
	  log=$(TB_HANDSHAKE_BUILD)/logs/$$simulator-$$name.log; \
	  status=$$(cat $$log.status 2>/dev/null || echo 255); \
	  $(call tb_verdict,$$log,$$simulator $$name); \
	done < $(TB_HANDSHAKE_BUILD)/runs.txt > $(TB_HANDSHAKE_BUILD)/verdicts.txt; \
	awk '$(handshake_summary)' $(TB_HANDSHAKE_BUILD)/logs/*.log | sort; \
	echo "$$(grep -c '^PASS' $(TB_HANDSHAKE_BUILD)/verdicts.txt) runs passed, $$(grep -c '^FAIL' $(TB_HANDSHAKE_BUILD)/verdicts.txt) failed"; \
	grep "^FAIL" $(TB_HANDSHAKE_BUILD)/verdicts.txt | head -n 40; \
	[ -s $(TB_HANDSHAKE_BUILD)/runs.txt ] || { echo "FAIL reset handshake bench: no runs"; failed=1; }; \
	exit $$failed

# east trace of the sustained workload, cycle by cycle
$(TB_BUILD)/east_trace.txt: $(TB_BUILD)/obj/align_tb
	@status=0; $(TB_BUILD)/obj/align_tb +test=workload +trace +period_ns=$(TB_PERIOD_NS) > $(TB_BUILD)/trace.log 2>&1 || status=$$?; \
	failed=0; $(call tb_verdict,$(TB_BUILD)/trace.log,workload with trace); exit $$failed
	sed -n 's/^TRACE //p' $(TB_BUILD)/trace.log > $@

bench-trace: $(TB_BUILD)/east_trace.txt

bench-trace-check: $(TB_BUILD)/east_trace.txt
	$(PYTHON) tests/compare_trace.py tests/cases/east_trace.txt $<

# eco revision: the patched copy of the rtl, and +eco for the rounding model's cases
ECO_TB_BUILD := $(BUILD)/eco_tb
ECO_CASES := tests/cases/eco
ECO_TB_SOURCES = $(RTL_CLUSTER_ECO) $(sort $(wildcard tb/models/*.sv)) tb/align_tb.sv
ECO_TB_RUNS = $(PYTHON) -c 'import json; print("\n".join(json.load(open("designs/align_cluster_eco.json"))["bench"]["plusargs"]))'

.PHONY: bench-eco bench-eco-build bench-eco-trace bench-eco-trace-check

$(ECO_TB_BUILD)/obj/align_tb: $(ECO_TB_SOURCES)
	@mkdir -p $(ECO_TB_BUILD)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(TB_THREADS) --Mdir $(ECO_TB_BUILD)/obj \
	  --top-module align_tb -o align_tb $(ECO_TB_SOURCES) > $(ECO_TB_BUILD)/build.log 2>&1 \
	  || { tail -n 30 $(ECO_TB_BUILD)/build.log; exit 1; }

bench-eco-build: $(ECO_TB_BUILD)/obj/align_tb

# the sign-off list, then the rounding case, which no sign-off run holds
bench-eco: bench-eco-build
	@mkdir -p $(ECO_TB_BUILD)/logs
	@failed=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(ECO_TB_BUILD)/logs/$$name.log; \
	  start=$$(date +%s.%N); \
	  $(ECO_TB_BUILD)/obj/align_tb $$args +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; status=$$?; \
	  awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%6.2f s  ", end - start }'; \
	  $(call tb_verdict,$$log,$$name); \
	done < <($(ECO_TB_RUNS); echo "+test=rounding +eco"); \
	exit $$failed

$(ECO_TB_BUILD)/east_trace.txt: $(ECO_TB_BUILD)/obj/align_tb $(wildcard $(ECO_CASES)/workload/seg0_*.hex)
	@status=0; $(ECO_TB_BUILD)/obj/align_tb +test=workload +eco +trace +period_ns=$(TB_PERIOD_NS) \
	  > $(ECO_TB_BUILD)/trace.log 2>&1 || status=$$?; \
	failed=0; $(call tb_verdict,$(ECO_TB_BUILD)/trace.log,eco workload with trace); exit $$failed
	sed -n 's/^TRACE //p' $(ECO_TB_BUILD)/trace.log > $@

bench-eco-trace: $(ECO_TB_BUILD)/east_trace.txt

# cycles, lanes, events and positions as in the base recording, values from the rounding model
bench-eco-trace-check: $(ECO_TB_BUILD)/east_trace.txt
	$(PYTHON) tests/compare_trace.py $(ECO_CASES)/east_trace.txt $< --base tests/cases/east_trace.txt

# memory fault cases: each patch goes to its own copy of the rtl, and the workload run
# must stop at the assertion named for it before any other failure
MEMORY_CHECK_CASES := tests/cases/memory_checks
MEMORY_CHECK_BUILD := $(BUILD)/memory_checks
MEMORY_CHECK_NAMES := $(basename $(notdir $(wildcard $(MEMORY_CHECK_CASES)/*.patch)))

# expected assertion of each case
memory_check_gate_enable_high := memory_clock_edge
memory_check_late_read := table_merge_read_timing

.PHONY: check-memory-checks-cases
.PRECIOUS: $(MEMORY_CHECK_BUILD)/%.sha

# the stamp names the patch's path, so a case folder given on the command line rebuilds
$(MEMORY_CHECK_BUILD)/%.sha: $(MEMORY_CHECK_CASES)/%.patch $(TB_SOURCES) FORCE
	$(content_stamp)

$(MEMORY_CHECK_BUILD)/%/obj/align_tb: $(MEMORY_CHECK_BUILD)/%.sha
	@rm -rf $(MEMORY_CHECK_BUILD)/$* && mkdir -p $(MEMORY_CHECK_BUILD)/$*
	@cp -r rtl $(MEMORY_CHECK_BUILD)/$*/rtl
	@patch --batch --no-backup-if-mismatch -s -F 0 -p1 -d $(MEMORY_CHECK_BUILD)/$* < $(MEMORY_CHECK_CASES)/$*.patch \
	  || { echo "FAIL memory check case $*: the patch does not apply"; exit 1; }
	@verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(TB_THREADS) --Mdir $(MEMORY_CHECK_BUILD)/$*/obj \
	  --top-module align_tb -o align_tb $(patsubst rtl/%,$(MEMORY_CHECK_BUILD)/$*/rtl/%,$(TB_SOURCES)) \
	  > $(MEMORY_CHECK_BUILD)/$*/build.log 2>&1 \
	  || { tail -n 30 $(MEMORY_CHECK_BUILD)/$*/build.log; echo "FAIL memory check case $*: build"; exit 1; }

define memory_check_run
log=$(MEMORY_CHECK_BUILD)/$(1)/workload.log; \
timeout 600 $(MEMORY_CHECK_BUILD)/$(1)/obj/align_tb +test=workload +period_ns=$(TB_PERIOD_NS) > $$log 2>&1; status=$$?; \
first=$$(grep -m 1 -E "%Error|BENCH FAIL" $$log); \
if [ -z "$(2)" ]; then \
  echo "FAIL memory check case $(1): no expected assertion"; failed=1; \
elif [ $$status -ne 0 ] && echo "$$first" | grep -q "Assertion failed in [^ ]*\.$(2): "; then \
  echo "PASS memory check case $(1): $$(echo "$$first" | sed 's/^ *//')"; \
else \
  echo "FAIL memory check case $(1): $(2) expected, got '$${first:-no failure}' (status $$status, $$log)"; failed=1; \
fi
endef

check-memory-checks-cases: $(foreach case,$(MEMORY_CHECK_NAMES),$(MEMORY_CHECK_BUILD)/$(case)/obj/align_tb)
	@[ -n "$(MEMORY_CHECK_NAMES)" ] || { echo "FAIL memory check cases: no patch in $(MEMORY_CHECK_CASES)"; exit 1; }
	@failed=0; \
	$(foreach case,$(MEMORY_CHECK_NAMES),$(call memory_check_run,$(case),$(memory_check_$(case)));) \
	exit $$failed
