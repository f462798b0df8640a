# SLEEP-INTERVAL POWER
# Power of the top's abort run from the rise of rx_abort to the NAV end, on two layout sets: the
# release 1.0 layouts, which have no clock gates, and this checkout's. Each set is a folder with
# ldpc_engine/ and ldpc_top/, each holding final.v and final.spef.

.PHONY: sleep-power sleep-power-settings sleep-power-bad-inputs release-layouts

SLEEP_POWER := $(BUILD)/sleep_power
RELEASE_COMMIT := 56dce53
RELEASE_TREE := $(BUILD)/release_1.0
BASELINE_LAYOUTS ?= $(RELEASE_TREE)/build
GATED_LAYOUTS ?= $(BUILD)
BASELINE_NAME ?= 1.0
GATED_NAME ?= 1.1

SLEEP_BENCH = tb/engine/ldpc_lane_driver.sv tb/top/*.sv
SLEEP_LIBS = $(TT_LIBS) $(subst _SS_,_TT_,$(REPAIR_LIBS)) $(MACRO_LIBS)
SLEEP_MACROS = $(basename $(notdir $(MACRO_LIBS)))
SLEEP_LIMITS := signoff/ldpc_top.limits.toml signoff/ldpc_engine.limits.toml
SLEEP_CELLS := $(SLEEP_POWER)/cells/asap7_cells.v

$(SLEEP_CELLS): tests/netlist/cell_models.py
	python3 tests/netlist/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $@

# RELEASE 1.0 LAYOUTS
# Built in a worktree of the release commit with that commit's own flow and thread counts, so that
# the build repeats the release. It is started as plain make with the make flags and TOOL_THREADS
# cleared, because $(MAKE) would run it even under make -n and would pass on every variable
# given on this command line.
RELEASE_LAYOUT_FILES := $(foreach level,ldpc_engine ldpc_top,$(foreach kind,v spef,$(RELEASE_TREE)/build/$(level)/final.$(kind)))

release-layouts: $(RELEASE_LAYOUT_FILES)

$(RELEASE_LAYOUT_FILES) &:
	[ -d $(RELEASE_TREE) ] || git worktree add --detach $(RELEASE_TREE) $(RELEASE_COMMIT)
	cd $(RELEASE_TREE) && env -u MAKEFLAGS -u MAKELEVEL -u TOOL_THREADS make route-top

# ONE LAYOUT SET
# Gate-level run of the abort test with the nets dumped, the activity of the window for every cell
# pin, and power at the typical corner on the flat top with each engine's SPEF under its instance.
# The folder of the layouts is kept in layouts.txt, so that pointing the set elsewhere reruns it.
# Each set runs the bench and vectors of the checkout that built it, from that checkout's folder,
# because the bench checks the behaviour of its own RTL (an aborted packet of 1.0 holds octets 0
# to 15, and one of main octets 0 to 11).
# sleep_set,NAME,LAYOUTS,CHECKOUT
define sleep_set
$(SLEEP_POWER)/$(1)/layouts.txt: sleep-power-settings
	@mkdir -p $$(@D)
	@echo "$(abspath $(2))" | cmp -s - $$@ || echo "$(abspath $(2))" > $$@

$(SLEEP_POWER)/$(1)/sleep.vcd: $(SLEEP_POWER)/$(1)/layouts.txt $(2)/ldpc_top/final.v $(2)/ldpc_engine/final.v \
	$(SLEEP_CELLS) $(TOP_MODELS) tests/power/sleep_probe.sv $(wildcard $(addprefix $(3)/,$(SLEEP_BENCH)))
	cd $(3) && $(GATE_SIMULATE) +test=abort +dump_file=$(abspath $(SLEEP_POWER)/$(1)/sleep.vcd) $(abspath tests/power/sleep_probe.sv) \
	$(SLEEP_BENCH) $(abspath $(SLEEP_CELLS) $(TOP_MODELS) $(2)/ldpc_top/final.v $(2)/ldpc_engine/final.v) --top ldpc_top_tb --top sleep_probe \
	> $(abspath $(SLEEP_POWER)/$(1))/simulation.log 2>&1 || (rm -f $$@; tail -20 $(SLEEP_POWER)/$(1)/simulation.log; exit 1)

$(SLEEP_POWER)/$(1)/activity.saif $(SLEEP_POWER)/$(1)/window.json &: $(SLEEP_POWER)/$(1)/sleep.vcd flow/sleep_power.py
	python3 flow/sleep_power.py activity --vcd $$< --log $(SLEEP_POWER)/$(1)/simulation.log \
	--netlists $(2)/ldpc_top/final.v $(2)/ldpc_engine/final.v \
	--saif $(SLEEP_POWER)/$(1)/activity.saif --window $(SLEEP_POWER)/$(1)/window.json

$(SLEEP_POWER)/$(1)/instances.rpt: $(SLEEP_POWER)/$(1)/activity.saif flow/sleep_power.tcl flow/read_flat.tcl \
	flow/check_common.tcl constraints/ldpc_top_func.sdc $(2)/ldpc_top/final.spef $(2)/ldpc_engine/final.spef
	LEVEL=ldpc_top NETLISTS="$(2)/ldpc_top/final.v $(2)/ldpc_engine/final.v" SPEF=$(2)/ldpc_top/final.spef \
	BLOCK_SPEF=$(2)/ldpc_engine/final.spef BLOCK_INSTANCES="$(ENGINE_INSTANCES)" SDC=constraints/ldpc_top_func.sdc \
	OWN_FOLDER=$(SLEEP_POWER)/$(1) CORNER_LIBS="$(SLEEP_LIBS)" MACRO_MASTERS="$(SLEEP_MACROS)" \
	ACTIVITY=$$< ACTIVITY_SCOPE=ldpc_top_tb/dut INSTANCE_REPORT=$$@ \
	$(MEASURE) flow/sleep_power.tcl > $(SLEEP_POWER)/$(1)/power.log 2>&1 \
	|| (rm -f $$@; tail -20 $(SLEEP_POWER)/$(1)/power.log; exit 1)
endef

BASELINE_CHECKOUT ?= $(RELEASE_TREE)
GATED_CHECKOUT ?= .
$(eval $(call sleep_set,baseline,$(BASELINE_LAYOUTS),$(BASELINE_CHECKOUT)))
$(eval $(call sleep_set,gated,$(GATED_LAYOUTS),$(GATED_CHECKOUT)))

# REPORT
# Both sets side by side, with and without the sign-off's fixed macro power. The report fails on
# activity annotated on less than 95% of the pins or on any line of the power reports that it
# can't read.
sleep_report = python3 flow/sleep_power.py report --baseline $(1) --gated $(2) \
	--baseline-name $(BASELINE_NAME) --gated-name $(GATED_NAME) --blocks $(ENGINE_INSTANCES) \
	--top-limits signoff/ldpc_top.limits.toml --block-limits signoff/ldpc_engine.limits.toml --out $(3)

$(SLEEP_POWER)/report.rst: $(SLEEP_POWER)/baseline/instances.rpt $(SLEEP_POWER)/gated/instances.rpt flow/sleep_power.py $(SLEEP_LIMITS)
	$(call sleep_report,$(SLEEP_POWER)/baseline,$(SLEEP_POWER)/gated,$@) > $(SLEEP_POWER)/report.log 2>&1 \
	|| (cat $(SLEEP_POWER)/report.log; exit 1)

sleep-power: $(SLEEP_POWER)/report.rst
	@cat $<

# BAD INPUTS
# Each case must be rejected for its own reason: a run with no abort, the abort run's dump cut
# just before the NAV end, a simulation log without BENCH PASS, and activity read under a scope
# where it names no cell. The good run they start from is this checkout's set.
SLEEP_BAD := $(SLEEP_POWER)/bad_inputs
SLEEP_GOOD := $(SLEEP_POWER)/gated
sleep_activity = python3 flow/sleep_power.py activity --vcd $(1) --log $(2) \
	--netlists $(GATED_LAYOUTS)/ldpc_top/final.v $(GATED_LAYOUTS)/ldpc_engine/final.v \
	--saif $(3)/activity.saif --window $(3)/window.json

sleep-power-bad-inputs: private OWN_BAD = $(SLEEP_BAD)
sleep-power-bad-inputs: $(SLEEP_GOOD)/instances.rpt $(SLEEP_GOOD)/window.json
	@rm -rf $(SLEEP_BAD) && mkdir -p $(SLEEP_BAD)/no_abort $(SLEEP_BAD)/cut $(SLEEP_BAD)/bench_failed $(SLEEP_BAD)/wrong_scope
	$(GATE_SIMULATE) +test=finish_together +dump_file=$(SLEEP_BAD)/no_abort/sleep.vcd tests/power/sleep_probe.sv $(SLEEP_BENCH) \
	$(SLEEP_CELLS) $(TOP_MODELS) $(GATED_LAYOUTS)/ldpc_top/final.v $(GATED_LAYOUTS)/ldpc_engine/final.v \
	--top ldpc_top_tb --top sleep_probe > $(SLEEP_BAD)/no_abort/simulation.log 2>&1
	end=$$(python3 -c 'import json, sys; print(round(json.load(open(sys.argv[1]))["end_ns"] * 1000))' $(SLEEP_GOOD)/window.json); \
	awk -v end=$$end '/^#[0-9]+$$/ && substr($$0, 2) + 0 >= end { exit } { print }' $(SLEEP_GOOD)/sleep.vcd > $(SLEEP_BAD)/cut/sleep.vcd
	sed 's/^BENCH PASS$$/BENCH FAIL 1 errors/' $(SLEEP_GOOD)/simulation.log > $(SLEEP_BAD)/bench_failed/simulation.log
	LEVEL=ldpc_top NETLISTS="$(GATED_LAYOUTS)/ldpc_top/final.v $(GATED_LAYOUTS)/ldpc_engine/final.v" \
	SPEF=$(GATED_LAYOUTS)/ldpc_top/final.spef BLOCK_SPEF=$(GATED_LAYOUTS)/ldpc_engine/final.spef \
	BLOCK_INSTANCES="$(ENGINE_INSTANCES)" SDC=constraints/ldpc_top_func.sdc OWN_FOLDER=$(SLEEP_BAD)/wrong_scope \
	CORNER_LIBS="$(SLEEP_LIBS)" MACRO_MASTERS="$(SLEEP_MACROS)" ACTIVITY=$(SLEEP_GOOD)/activity.saif \
	ACTIVITY_SCOPE=ldpc_top_tb/dut/u_engine0 INSTANCE_REPORT=$(SLEEP_BAD)/wrong_scope/instances.rpt \
	$(MEASURE) flow/sleep_power.tcl > $(SLEEP_BAD)/wrong_scope/power.log 2>&1
	cp $(SLEEP_GOOD)/window.json $(SLEEP_BAD)/wrong_scope/
	$(call expect_failure,sleep_no_abort,no rise of rx_abort,$(call sleep_activity,$(SLEEP_BAD)/no_abort/sleep.vcd,$(SLEEP_BAD)/no_abort/simulation.log,$(SLEEP_BAD)/no_abort))
	$(call expect_failure,sleep_cut_short,no NAV end,$(call sleep_activity,$(SLEEP_BAD)/cut/sleep.vcd,$(SLEEP_GOOD)/simulation.log,$(SLEEP_BAD)/cut))
	$(call expect_failure,sleep_bench_failed,does not end with BENCH PASS,$(call sleep_activity,$(SLEEP_GOOD)/sleep.vcd,$(SLEEP_BAD)/bench_failed/simulation.log,$(SLEEP_BAD)/bench_failed))
	$(call expect_failure,sleep_few_annotated,activity annotated on [0-9.]+% of [0-9]+ pins,$(call sleep_report,$(SLEEP_BAD)/wrong_scope,$(SLEEP_GOOD),$(SLEEP_BAD)/wrong_scope/report.rst))
	@if [ -f $(SLEEP_BAD)/accepted ]; then echo "sleep power bad inputs accepted: $$(cat $(SLEEP_BAD)/accepted)"; exit 1; fi
	@echo "every sleep power bad input rejected"
