# equivalence of a netlist with its RTL, with eqcheck
EQCHECK ?= eqcheck
EQUIV_THREADS ?= 4
EQUIV_WALL ?= 3600

equiv_clocks_align_lane := clk
equiv_clocks_align_frontend := clk
equiv_clocks_align_cluster := clk ring_clk

# physical cells of the layout without a function
EQUIV_IGNORED := $(foreach vt,R L SL,$(foreach cell,TAPCELL TAPCELL_WITH_FILLER FILLER FILLERxp5 \
  DECAPx1 DECAPx2 DECAPx2b DECAPx4 DECAPx6 DECAPx10,$(cell)_ASAP7_75t_$(vt)))

quoted = $(subst $(space),$(comma) ,$(foreach word,$(1),'$(word)'))
space := $(subst ,, )
comma := ,

# one proof: level, name, netlist. It runs in the real folder with its inputs one folder below,
# and the scan outputs are taken off both sides because the chains are stitched after synthesis.
define equiv_run
$(BUILD)/$(1)/equiv/$(2)/inputs.sha: $(3) $(BUILD)/$(1)/synth/synth.v $(rtl_$(1)) tools/equiv.mk \
  tools/eqcheck/job.yaml tools/eqcheck/drop_ports.py FORCE
	$$(content_stamp)

$(BUILD)/$(1)/equiv/$(2)/verdict.txt: $(BUILD)/$(1)/equiv/$(2)/inputs.sha
	@echo "equivalence: $(1) $(2) ($(3))"
	@set -e; work=$$$$(realpath $(BUILD))/$(1)/equiv/$(2); rm -rf $$$$work/in $$$$work/verdict.txt; mkdir -p $$$$work/in; \
	  $(GATESYN) ref --top $(or $(top_$(1)),$(1)) $(addprefix --lib ,$(SYNTH_LIBS)) $(addprefix --blackbox ,$(blackboxes_$(1))) \
	    --remove-port scan_out --findings $$$$work/in/ref.found --threads $(EQUIV_THREADS) \
	    -o $$$$work/in/ref.v $(rtl_$(1)) > $$$$work/ref.log 2>&1 || { tail -n 20 $$$$work/ref.log; exit 1; }; \
	  $(PYTHON) tools/eqcheck/drop_ports.py $(3) $$$$work/in/net.v --top $(or $(top_$(1)),$(1)) --port scan_out; \
	  cp -r $(BUILD)/$(1)/synth/stages $$$$work/in/stages; \
	  golden_x=free; \
	  if grep -qE '^(x|undriven|full_case|parallel_case) ' $$$$work/in/ref.found; then golden_x=dont_care; fi; \
	  control_rule=on; \
	  if [ $(words $(equiv_clocks_$(1))) -gt 1 ]; then control_rule=off; fi; \
	  sed -e "s/@TOP@/$(or $(top_$(1)),$(1))/" -e "s|@LIBS@|$(call quoted,$(SYNTH_LIBS))|" \
	    -e "s/@CLOCKS@/$(call quoted,$(equiv_clocks_$(1)))/" -e "s/@GOLDEN_X@/$$$$golden_x/" \
	    -e "s/@CONTROL_RULE@/$$$$control_rule/" -e "s/@IGNORED@/$(call quoted,$(EQUIV_IGNORED))/" \
	    -e "s/@WALL@/$(EQUIV_WALL)/" -e "s/@THREADS@/$(EQUIV_THREADS)/" tools/eqcheck/job.yaml > $$$$work/job.yaml; \
	  cd $$$$work; status=0; $(EQCHECK) --config job.yaml > eqcheck.out 2>&1 || status=$$$$?; \
	  grep -m 1 'Verdict:' eqcheck.out | sed 's/.*\[eqcheck\] //' | tee verdict.new; \
	  if [ $$$$status -ne 0 ]; then echo "eqcheck exited with $$$$status, see $$$$work/eqcheck.out"; exit 1; fi; \
	  mv verdict.new verdict.txt
endef

$(foreach level,$(LEVELS),$(eval $(call equiv_run,$(level),synth,$(BUILD)/$(level)/synth/synth.v)))
# the placed netlist can be named on the command line, as placed_align_lane=FILE
$(foreach level,$(LEVELS),$(eval placed_$(level) ?= $(BUILD)/$(level)/pnr/3_place.v))
$(foreach level,$(LEVELS),$(eval $(call equiv_run,$(level),place,$(placed_$(level)))))

.PHONY: equiv $(addprefix equiv-,$(LEVELS)) $(addsuffix -place,$(addprefix equiv-,$(LEVELS)))
equiv: $(foreach level,$(LEVELS),$(BUILD)/$(level)/equiv/synth/verdict.txt)
$(foreach level,$(LEVELS),$(eval equiv-$(level): $(BUILD)/$(level)/equiv/synth/verdict.txt))
$(foreach level,$(LEVELS),$(eval equiv-$(level)-place: $(BUILD)/$(level)/equiv/place/verdict.txt))
