PNR := laypnr -threads $(THREADS) -exit
SYNTH_INPUTS := tools/synth.tcl tools/tools.mk

# account of the failing paths after placement
PLACE_HOOKS := tools/hooks/failing_paths.tcl
export POST_PLACE_TCL := $(PLACE_HOOKS)

# clock tree: skew and slew bounds, and the unit gates kept whole as the roots of their branches
export CTS_ARGS := -max_skew 40 -max_slew 55 -no_gate_clones
CTS_HOOKS := tools/hooks/failing_paths.tcl tools/tools.mk
export STAGE_REPORT_TCL := tools/hooks/failing_paths.tcl
ROUTE_HOOKS := tools/hooks/failing_paths.tcl tools/tools.mk
FINISH_HOOKS := tools/hooks/failing_paths.tcl tools/tools.mk

# eco on the routed database: hold repair pads only the ends that miss the margin, not those that meet it narrowly
export ECO_HOLD_ARGS := -hold_missed_only
ECO_HOOKS := tools/hooks/failing_paths.tcl tools/tools.mk

$(BUILD)/synth/rrc.v: $(BUILD)/synth/inputs.sha
	@echo "synth: $(BUILD)/synth/log.txt"
	@rm -rf $(BUILD)/synth/stages $(BUILD)/synth/hints
	@gatesyn tools/synth.tcl $(BUILD)/synth $(SDC_FUNC) $(RTL_FILES) > $(BUILD)/synth/log.txt 2>&1 \
	  || (tail -30 $(BUILD)/synth/log.txt; exit 1)
	@grep -m1 'cells$$' $(BUILD)/synth/cells.rpt

$(BUILD)/equiv/inputs.sha: $(BUILD)/place/rrc.odb $(RTL_FILES) tools/eqcheck.sh FORCE
	$(stamp)

$(BUILD)/equiv/passed: $(BUILD)/equiv/inputs.sha
	@rm -f $@
	bash tools/eqcheck.sh $(BUILD)/equiv $(BUILD)/place/rrc.v $(BUILD)/synth/hints $(RTL_FILES)
	@touch $@

BENCH_TOP := $(shell python3 -c 'import json; print(json.load(open("design.json"))["bench"]["top"])' 2>/dev/null)
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))' 2>/dev/null)
BENCH_ARGS := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["plusargs"]))' 2>/dev/null)

bench:
	@mkdir -p $(BUILD)/bench
	@for test in $(BENCH_ARGS); do \
	  echo "bench $$test"; \
	  poppy sim -I tb -I tb/models $(RTL_FILES) tb/models/*.sv tb/models/*.v $(BENCH_FILES) --top $(BENCH_TOP) $$test \
	    > $(BUILD)/bench/$${test#+test=}.log 2>&1 || { tail -20 $(BUILD)/bench/$${test#+test=}.log; exit 1; }; \
	  if grep -q '^BENCH FAIL' $(BUILD)/bench/$${test#+test=}.log || [ "$$(grep '^BENCH ' $(BUILD)/bench/$${test#+test=}.log | tail -1)" != "BENCH PASS" ]; then \
	    grep -m 10 '^ERROR\|^BENCH' $(BUILD)/bench/$${test#+test=}.log; exit 1; \
	  fi; \
	done

# the purge bench on the rtl, and on a copy whose purge clears its way in the whole valid-bit group
.PHONY: purge-check
purge-check:
	bash tools/purge_check.sh $(BUILD)/purge_check

# scan shift through the chains of the routed netlist
.PHONY: scan-shift
scan-shift: $(BUILD)/final/rrc.v $(BUILD)/place/scan_chains.rpt
	bash tools/scan_shift.sh $(BUILD)/scan_shift $(BUILD)/final/rrc.v $(BUILD)/place/scan_chains.rpt

# four-state reset check of the rtl, and of the final netlist
GATE_NETLIST ?= $(BUILD)/final/rrc.v

fourstate:
	bash tools/fourstate.sh $(BUILD)/fourstate $(RTL_FILES)

.PHONY: fourstate-netlist gatesim
fourstate-netlist: $(GATE_NETLIST)
	bash tools/fourstate.sh $(BUILD)/fourstate_netlist --netlist $(GATE_NETLIST)

# every bench run on the final netlist, four-state and two-state
gatesim: $(GATE_NETLIST)
	bash tools/gatesim.sh $(BUILD)/gatesim $(GATE_NETLIST)

# idle against full-load standard-cell power of the final netlist
idle-power: $(BUILD)/final/rrc.odb
	bash tools/power_ratio.sh $(BUILD)/power $(BUILD)/final $(RTL_FILES)

# idle power by clock, clock-tree level and unit, after idle-power
.PHONY: power-breakdown
power-breakdown: $(BUILD)/final/rrc.odb
	bash tools/power_breakdown.sh $(BUILD)/power $(BUILD)/final
