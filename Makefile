include tools/tools.mk

PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef
BUILD        := build

# KIT VIEWS
# Flops and clock buffers are LVT; logic is LVT or RVT; SLVT is only for repair.
SS_LIBS := \
	$(LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
TT_LIBS := $(subst _SS_,_TT_,$(SS_LIBS))
FF_LIBS := $(subst _SS_,_FF_,$(SS_LIBS))
MACRO_LIBS := \
	$(LIB_DIR)/fakeregfile_128x64.lib \
	$(LIB_DIR)/fakeram7_64x256.lib \
	$(LIB_DIR)/fakeram7_256x32.lib
TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef
MACRO_LEFS := $(LEF_DIR)/fakeregfile_128x64.lef $(LEF_DIR)/fakeram7_64x256.lef $(LEF_DIR)/fakeram7_256x32.lef

# SOURCES
COMMON_RTL := rtl/common/ldpc_pkg.sv $(filter-out rtl/common/ldpc_pkg.sv,$(wildcard rtl/common/*.sv))
ENGINE_RTL := $(COMMON_RTL) $(wildcard rtl/engine/*.sv)
TOP_RTL    := $(ENGINE_RTL) $(wildcard rtl/top/*.sv)

export PLATFORM_DIR TECH_LEF CELL_LEFS MACRO_LEFS
export LAYOUT_LIBS = $(SS_LIBS) $(MACRO_LIBS)

.PHONY: synth-engine floorplan-engine place-engine equivalence-engine abstract-engine synth-top floorplan-top place-top check-top-floorplan power-sources picture early check-floorplan clean-engine clean-top ci

# ENGINE
ENGINE := $(BUILD)/ldpc_engine

synth-engine: $(ENGINE)/synth.v
floorplan-engine: $(ENGINE)/floorplan.odb
place-engine: $(ENGINE)/placed.def $(ENGINE)/placed_func.check $(ENGINE)/placed_shift.check

# The functional constraints and the crossing exceptions that they read.
ENGINE_FUNC_SDC := constraints/ldpc_engine_func.sdc constraints/ldpc_engine_crossings.sdc
ENGINE_SYNTH_SETTINGS = SYNTH_TOP=ldpc_engine SYNTH_FILES="$(ENGINE_RTL)" SYNTH_SDC=constraints/ldpc_engine_func.sdc \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_THREADS=$(TOOL_THREADS)

$(ENGINE)/synth.v: $(ENGINE_RTL) $(ENGINE_FUNC_SDC) tools/synth.tcl tools/tools.mk
	@mkdir -p $(ENGINE)
	$(ENGINE_SYNTH_SETTINGS) SYNTH_OUT=$@ \
	$(SYNTHESIZE) > $(ENGINE)/synth.log 2>&1 || (tail -20 $(ENGINE)/synth.log; exit 1)

$(ENGINE)/floorplan.odb: $(ENGINE)/synth.v flow/settings.tcl flow/read_design.tcl flow/engine_floorplan.tcl flow/engine_pdn.tcl flow/scan_swap.tcl
	LEVEL=ldpc_engine NETLIST=$< SDC=constraints/ldpc_engine_func.sdc OUT=$@ \
	$(LAYOUT) flow/engine_floorplan.tcl > $(ENGINE)/floorplan.log 2>&1 || (tail -20 $(ENGINE)/floorplan.log; exit 1)

$(ENGINE)/placed.def: $(ENGINE)/floorplan.odb flow/settings.tcl flow/place.tcl flow/scan_stitch.tcl
	LEVEL=ldpc_engine SDC=constraints/ldpc_engine_func.sdc IN=$< OUT=$(ENGINE)/placed.odb \
	$(LAYOUT) flow/place.tcl > $(ENGINE)/place.log 2>&1 || (tail -20 $(ENGINE)/place.log; exit 1)
	DEF=$@ PNG=$(ENGINE)/placed.png $(PICTURE) flow/picture.tcl > $(ENGINE)/picture.log 2>&1 || true

# Placement fails in either mode on a constraint that matches nothing, an unconstrained
# endpoint, an illegal cell or macro, or a supply pin off VDD and VSS.
$(ENGINE)/placed_%.check: $(ENGINE)/placed.def flow/check_placed.tcl constraints/ldpc_engine_%.sdc constraints/ldpc_engine_crossings.sdc
	IN=$(ENGINE)/placed.odb SDC=constraints/ldpc_engine_$*.sdc REPORT=$@ \
	$(LAYOUT) flow/check_placed.tcl > $(ENGINE)/check_placed_$*.log 2>&1 || (tail -20 $(ENGINE)/check_placed_$*.log; exit 1)

# ENGINE VIEWS FOR THE TOP
# One layout session for each corner, because a session with several corners gives every view
# the slow corner's clock-to-output.
ENGINE_VIEWS := $(ENGINE)/ldpc_engine.lef $(ENGINE)/ldpc_engine_slow.lib $(ENGINE)/ldpc_engine_typical.lib $(ENGINE)/ldpc_engine_fast.lib
abstract-engine: $(ENGINE_VIEWS)

$(ENGINE)/ldpc_engine.lef $(ENGINE)/ldpc_engine_slow.lib &: $(ENGINE)/placed.def flow/engine_abstract.tcl $(ENGINE_FUNC_SDC)
	CORNER=slow WRITE_LEF=1 LAYOUT_LIBS="$(SS_LIBS) $(MACRO_LIBS)" IN=$(ENGINE)/placed.odb SDC=constraints/ldpc_engine_func.sdc OUT_DIR=$(ENGINE) \
	$(LAYOUT) flow/engine_abstract.tcl > $(ENGINE)/abstract_slow.log 2>&1 || (tail -20 $(ENGINE)/abstract_slow.log; exit 1)

$(ENGINE)/ldpc_engine_typical.lib: $(ENGINE)/placed.def flow/engine_abstract.tcl $(ENGINE_FUNC_SDC)
	CORNER=typical LAYOUT_LIBS="$(TT_LIBS) $(MACRO_LIBS)" IN=$(ENGINE)/placed.odb SDC=constraints/ldpc_engine_func.sdc OUT_DIR=$(ENGINE) \
	$(LAYOUT) flow/engine_abstract.tcl > $(ENGINE)/abstract_typical.log 2>&1 || (tail -20 $(ENGINE)/abstract_typical.log; exit 1)

$(ENGINE)/ldpc_engine_fast.lib: $(ENGINE)/placed.def flow/engine_abstract.tcl $(ENGINE_FUNC_SDC)
	CORNER=fast LAYOUT_LIBS="$(FF_LIBS) $(MACRO_LIBS)" IN=$(ENGINE)/placed.odb SDC=constraints/ldpc_engine_func.sdc OUT_DIR=$(ENGINE) \
	$(LAYOUT) flow/engine_abstract.tcl > $(ENGINE)/abstract_fast.log 2>&1 || (tail -20 $(ENGINE)/abstract_fast.log; exit 1)

check-floorplan: $(ENGINE)/placed.def
	python3 flow/check_floorplan.py --def $(ENGINE)/placed.def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) --stage placed

# CLOCK TREE, ROUTING AND GDS
# Repair may use SLVT at SS, and hold is repaired at FF as a second corner.
include tools/layout.mk

.PHONY: cts-engine route-engine gds-engine

cts-engine: $(ENGINE)/cts.odb
route-engine: $(ENGINE)/final.def
gds-engine: $(ENGINE)/final.gds

REPAIR_LIBS := \
	$(LIB_DIR)/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz
REPAIR_LEFS := $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef
FAST_LIBS := \
	$(foreach vt,LVT RVT SLVT,$(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib.gz \
	$(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib.gz) \
	$(LIB_DIR)/asap7sc7p5t_SEQ_LVT_FF_nldm_220123.lib \
	$(LIB_DIR)/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib \
	$(MACRO_LIBS)
ENGINE_CORNER_SETTINGS = LEVEL=ldpc_engine SDC=constraints/ldpc_engine_func.sdc SHIFT_SDC=constraints/ldpc_engine_shift.sdc \
	REPAIR_LIBS="$(REPAIR_LIBS)" REPAIR_LEFS="$(REPAIR_LEFS)" FAST_LIBS="$(FAST_LIBS)"
ENGINE_SHIFT_SDC := constraints/ldpc_engine_shift.sdc constraints/ldpc_engine_shift_crossings.sdc
ENGINE_LAYOUT_SCRIPTS := flow/settings.tcl flow/read_corners.tcl flow/reroute.tcl $(ENGINE_FUNC_SDC) $(ENGINE_SHIFT_SDC)

$(ENGINE)/cts.odb $(ENGINE)/routed.odb $(ENGINE)/eco_shift.odb $(ENGINE)/eco.odb $(ENGINE)/final.def: private TOOL_THREADS = $(ROUTE_THREADS)

$(ENGINE)/cts.odb: $(ENGINE)/placed.def $(ENGINE_LAYOUT_SCRIPTS) flow/cts.tcl flow/clock_gates.tcl flow/tree_repair.tcl tools/layout.mk
	$(ENGINE_CORNER_SETTINGS) IN=$(ENGINE)/placed.odb OUT=$@ CTS_ARGS="$(CTS_TOOL_ARGS)" \
	$(LAYOUT) flow/cts.tcl > $(ENGINE)/cts.log 2>&1 || (tail -20 $(ENGINE)/cts.log; exit 1)

$(ENGINE)/routed.odb: $(ENGINE)/cts.odb $(ENGINE_LAYOUT_SCRIPTS) flow/route.tcl
	$(ENGINE_CORNER_SETTINGS) CLOCK_TREE_BUILT=1 IN=$< OUT=$@ \
	$(LAYOUT) flow/route.tcl > $(ENGINE)/route.log 2>&1 || (tail -20 $(ENGINE)/route.log; exit 1)

# Hold on extracted wires in shift mode, then setup and hold in the functional mode, each
# repaired on the routed database where it misses. The finish stage reports both modes.
$(ENGINE)/eco_shift.odb: $(ENGINE)/routed.odb $(ENGINE_LAYOUT_SCRIPTS) flow/eco_shift.tcl
	$(ENGINE_CORNER_SETTINGS) CLOCK_TREE_BUILT=1 IN=$< OUT=$@ \
	$(LAYOUT) flow/eco_shift.tcl > $(ENGINE)/eco_shift.log 2>&1 || (tail -20 $(ENGINE)/eco_shift.log; exit 1)

$(ENGINE)/eco.odb: $(ENGINE)/eco_shift.odb $(ENGINE_LAYOUT_SCRIPTS) flow/eco.tcl
	$(ENGINE_CORNER_SETTINGS) CLOCK_TREE_BUILT=1 IN=$< OUT=$@ \
	$(LAYOUT) flow/eco.tcl > $(ENGINE)/eco.log 2>&1 || (tail -20 $(ENGINE)/eco.log; exit 1)

$(ENGINE)/final.def $(ENGINE)/final_clock.tcl &: $(ENGINE)/eco.odb $(ENGINE_LAYOUT_SCRIPTS) flow/finish.tcl flow/finish_checks.tcl flow/finish_report.tcl
	$(ENGINE_CORNER_SETTINGS) CLOCK_TREE_BUILT=1 IN=$< OUT=$(ENGINE)/final.odb DEF=$@ NETLIST=$(ENGINE)/final.v \
	$(LAYOUT) flow/finish.tcl > $(ENGINE)/finish.log 2>&1 || (tail -20 $(ENGINE)/finish.log; exit 1)

# The fakeregfile macros have no layout and stay empty cells in the GDS.
$(ENGINE)/final.gds: $(ENGINE)/final.def flow/gds.py
	$(or $(PYTHON_EXE),python3) flow/gds.py --def $< --out $@ --tech-lef $(TECH_LEF) \
	--lefs $(CELL_LEFS) $(REPAIR_LEFS) $(MACRO_LEFS) --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds \
	--layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fakeregfile_.*|fakeram7_.*' \
	> $(ENGINE)/gds.log 2>&1 || (tail -20 $(ENGINE)/gds.log; exit 1)

# TOP
TOP := $(BUILD)/ldpc_top

synth-top: $(TOP)/synth.v
floorplan-top: $(TOP)/floorplan.odb
place-top: $(TOP)/placed.def

$(TOP)/synth.v: $(TOP_RTL) constraints/ldpc_top_func.sdc tools/synth.tcl tools/tools.mk
	@mkdir -p $(TOP)
	SYNTH_TOP=ldpc_top SYNTH_FILES="$(TOP_RTL)" SYNTH_SDC=constraints/ldpc_top_func.sdc \
	SYNTH_LIBS="$(SS_LIBS)" SYNTH_MACRO_LIBS="$(MACRO_LIBS)" SYNTH_DONT_USE="$(SYNTH_DONT_USE)" \
	SYNTH_BLACKBOXES=ldpc_engine SYNTH_THREADS=$(TOOL_THREADS) SYNTH_OUT=$@ \
	$(SYNTHESIZE) > $(TOP)/synth.log 2>&1 || (tail -20 $(TOP)/synth.log; exit 1)

TOP_LEFS := $(MACRO_LEFS) $(ENGINE)/ldpc_engine.lef
TOP_LIBS := $(SS_LIBS) $(MACRO_LIBS) $(ENGINE)/ldpc_engine_slow.lib

$(TOP)/floorplan.odb: $(TOP)/synth.v $(ENGINE_VIEWS) flow/settings.tcl flow/read_design.tcl flow/top_floorplan.tcl flow/top_pdn.tcl flow/scan_swap.tcl
	LEVEL=ldpc_top NETLIST=$< SDC=constraints/ldpc_top_func.sdc OUT=$@ MACRO_LEFS="$(TOP_LEFS)" LAYOUT_LIBS="$(TOP_LIBS)" \
	$(LAYOUT) flow/top_floorplan.tcl > $(TOP)/floorplan.log 2>&1 || (tail -20 $(TOP)/floorplan.log; exit 1)

$(TOP)/placed.def: $(TOP)/floorplan.odb flow/settings.tcl flow/top_place.tcl flow/scan_stitch.tcl
	LEVEL=ldpc_top SDC=constraints/ldpc_top_func.sdc IN=$< OUT=$(TOP)/placed.odb MACRO_LEFS="$(TOP_LEFS)" LAYOUT_LIBS="$(TOP_LIBS)" \
	$(LAYOUT) flow/top_place.tcl > $(TOP)/place.log 2>&1 || (tail -20 $(TOP)/place.log; exit 1)

check-top-floorplan: $(TOP)/placed.def
	python3 flow/check_top_floorplan.py --def $< --lef $(TECH_LEF) $(CELL_LEFS) $(TOP_LEFS)

power-sources: $(TOP)/placed.def
	python3 flow/top_power_sources.py $< > $(TOP)/power_sources.toml

# LAYOUT PICTURE
# Registers are coloured by unit, and the engine's own layout is drawn in each engine.
picture: $(TOP)/placed.def $(ENGINE)/placed.def flow/layout_picture.py
	python3 flow/layout_picture.py --def $(TOP)/placed.def --lef $(CELL_LEFS) $(TOP_LEFS) \
	--blocks ldpc_engine --block-def $(ENGINE)/placed.def --png $(TOP)/layout.png --width 640

# The routed engine, and the routed top with the routed engine drawn in each instance.
picture-routed: $(TOP)/final.def $(ENGINE)/final.def flow/layout_picture.py
	python3 flow/layout_picture.py --def $(TOP)/final.def --lef $(CELL_LEFS) $(REPAIR_LEFS) $(TOP_LEFS) \
	--blocks ldpc_engine --block-def $(ENGINE)/final.def --png $(TOP)/layout_routed.png --width 640
	python3 flow/layout_picture.py --def $(ENGINE)/final.def --lef $(CELL_LEFS) $(REPAIR_LEFS) $(MACRO_LEFS) \
	--png $(ENGINE)/layout_routed.png --width 240

# TOP CLOCK TREE, ROUTING AND GDS
include tools/top_layout.mk

.PHONY: engine-views cts-top route-top gds-top picture-routed

# ROUTED ENGINE VIEWS
# The top is built on views of the routed engine, with its tree and extracted wires, one session
# a corner. They replace the placed engine's views at the top's floorplan and every stage after.
ENGINE_FINAL_VIEWS := $(ENGINE)/final_views
ENGINE_ROUTED_VIEWS := $(addprefix $(ENGINE_FINAL_VIEWS)/,ldpc_engine.lef ldpc_engine_slow.lib ldpc_engine_typical.lib ldpc_engine_fast.lib)
ENGINE_VIEW_SETTINGS = CLOCK_TREE=1 SCAN_ARCS=1 IN=$(ENGINE)/final.odb SPEF=$(ENGINE)/final.spef \
	SDC=constraints/ldpc_engine_func.sdc OUT_DIR=$(ENGINE_FINAL_VIEWS)
engine-views: $(ENGINE_ROUTED_VIEWS)

$(ENGINE_FINAL_VIEWS)/ldpc_engine.lef $(ENGINE_FINAL_VIEWS)/ldpc_engine_slow.lib &: $(ENGINE)/final.def flow/engine_abstract.tcl $(ENGINE_FUNC_SDC)
	@mkdir -p $(ENGINE_FINAL_VIEWS)
	CORNER=slow WRITE_LEF=1 LAYOUT_LIBS="$(SS_LIBS) $(REPAIR_LIBS) $(MACRO_LIBS)" $(ENGINE_VIEW_SETTINGS) \
	$(LAYOUT) flow/engine_abstract.tcl > $(ENGINE_FINAL_VIEWS)/slow.log 2>&1 || (tail -20 $(ENGINE_FINAL_VIEWS)/slow.log; exit 1)

$(ENGINE_FINAL_VIEWS)/ldpc_engine_typical.lib: $(ENGINE)/final.def flow/engine_abstract.tcl $(ENGINE_FUNC_SDC)
	@mkdir -p $(ENGINE_FINAL_VIEWS)
	CORNER=typical LAYOUT_LIBS="$(TT_LIBS) $(subst _SS_,_TT_,$(REPAIR_LIBS)) $(MACRO_LIBS)" $(ENGINE_VIEW_SETTINGS) \
	$(LAYOUT) flow/engine_abstract.tcl > $(ENGINE_FINAL_VIEWS)/typical.log 2>&1 || (tail -20 $(ENGINE_FINAL_VIEWS)/typical.log; exit 1)

$(ENGINE_FINAL_VIEWS)/ldpc_engine_fast.lib: $(ENGINE)/final.def flow/engine_abstract.tcl $(ENGINE_FUNC_SDC)
	@mkdir -p $(ENGINE_FINAL_VIEWS)
	CORNER=fast LAYOUT_LIBS="$(FAST_LIBS)" $(ENGINE_VIEW_SETTINGS) \
	$(LAYOUT) flow/engine_abstract.tcl > $(ENGINE_FINAL_VIEWS)/fast.log 2>&1 || (tail -20 $(ENGINE_FINAL_VIEWS)/fast.log; exit 1)

TOP_LEFS := $(MACRO_LEFS) $(ENGINE_FINAL_VIEWS)/ldpc_engine.lef
TOP_LIBS := $(SS_LIBS) $(MACRO_LIBS) $(ENGINE_FINAL_VIEWS)/ldpc_engine_slow.lib
$(TOP)/floorplan.odb: $(ENGINE_ROUTED_VIEWS)

# TOP STAGES
# The engine's slow view is timed at SS and its fast view at FF, beside the kit's libraries.
cts-top: $(TOP)/cts.odb
route-top: $(TOP)/final.def
gds-top: $(TOP)/final.gds

TOP_CORNER_SETTINGS = LEVEL=ldpc_top SDC=constraints/ldpc_top_func.sdc SHIFT_SDC=constraints/ldpc_top_shift.sdc \
	ENGINE_CLOCK=$(ENGINE)/final_clock.tcl \
	LAYOUT_LIBS="$(TOP_LIBS)" FAST_LIBS="$(FAST_LIBS) $(ENGINE_FINAL_VIEWS)/ldpc_engine_fast.lib" \
	REPAIR_LIBS="$(REPAIR_LIBS)" REPAIR_LEFS="$(REPAIR_LEFS)"
TOP_LAYOUT_SCRIPTS := flow/settings.tcl flow/read_corners.tcl flow/top_repair.tcl flow/reroute.tcl $(ENGINE_ROUTED_VIEWS) \
	flow/top_clock.tcl $(ENGINE)/final_clock.tcl \
	constraints/ldpc_top_func.sdc constraints/ldpc_top_shift.sdc

$(TOP)/cts.odb $(TOP)/routed.odb $(TOP)/eco_shift.odb $(TOP)/eco.odb $(TOP)/final.def: private TOOL_THREADS = $(ROUTE_THREADS)

$(TOP)/cts.odb: $(TOP)/placed.def $(TOP_LAYOUT_SCRIPTS) flow/top_cts.tcl flow/clock_gates.tcl flow/tree_repair.tcl tools/top_layout.mk
	$(TOP_CORNER_SETTINGS) IN=$(TOP)/placed.odb OUT=$@ CTS_ARGS="$(TOP_CTS_TOOL_ARGS)" \
	$(LAYOUT) flow/top_cts.tcl > $(TOP)/cts.log 2>&1 || (tail -20 $(TOP)/cts.log; exit 1)

# Global and detailed route, then hold in shift mode and setup and hold in the functional mode,
# each repaired on the routed database where it misses.
$(TOP)/routed.odb: $(TOP)/cts.odb $(TOP_LAYOUT_SCRIPTS) flow/top_route.tcl
	$(TOP_CORNER_SETTINGS) CLOCK_TREE_BUILT=1 IN=$< OUT=$@ \
	$(LAYOUT) flow/top_route.tcl > $(TOP)/route.log 2>&1 || (tail -20 $(TOP)/route.log; exit 1)

$(TOP)/eco_shift.odb: $(TOP)/routed.odb $(TOP_LAYOUT_SCRIPTS) flow/top_eco_shift.tcl
	$(TOP_CORNER_SETTINGS) CLOCK_TREE_BUILT=1 IN=$< OUT=$@ \
	$(LAYOUT) flow/top_eco_shift.tcl > $(TOP)/eco_shift.log 2>&1 || (tail -20 $(TOP)/eco_shift.log; exit 1)

$(TOP)/eco.odb: $(TOP)/eco_shift.odb $(TOP_LAYOUT_SCRIPTS) flow/top_eco.tcl
	$(TOP_CORNER_SETTINGS) CLOCK_TREE_BUILT=1 IN=$< OUT=$@ \
	$(LAYOUT) flow/top_eco.tcl > $(TOP)/eco.log 2>&1 || (tail -20 $(TOP)/eco.log; exit 1)

$(TOP)/final.def: $(TOP)/eco.odb $(TOP_LAYOUT_SCRIPTS) flow/top_finish.tcl flow/finish_checks.tcl flow/finish_report.tcl
	$(TOP_CORNER_SETTINGS) CLOCK_TREE_BUILT=1 IN=$< OUT=$(TOP)/final.odb DEF=$@ NETLIST=$(TOP)/final.v \
	$(LAYOUT) flow/top_finish.tcl > $(TOP)/finish.log 2>&1 || (tail -20 $(TOP)/finish.log; exit 1)

# The engines come in as instances of the engine's own GDS. The fakeregfile and fakeram macros have no
# layout and stay empty cells.
$(TOP)/final.gds: $(TOP)/final.def $(ENGINE)/final.gds flow/gds.py
	$(or $(PYTHON_EXE),python3) flow/gds.py --def $< --out $@ --tech-lef $(TECH_LEF) \
	--lefs $(CELL_LEFS) $(REPAIR_LEFS) $(TOP_LEFS) --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds \
	--blocks $(ENGINE)/final.gds --layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fakeregfile_.*|fakeram7_.*' \
	> $(TOP)/gds.log 2>&1 || (tail -20 $(TOP)/gds.log; exit 1)

# HAND-OFF VIEWS
# The top's LEF and its Liberty at each corner, from the routed top with its extracted wires and
# the engines' views of the same corner, one session a corner. With the GDS, netlists and SPEF of
# both levels and the constraints of each mode, they are what chip integration takes.
.PHONY: handoff-views
TOP_FINAL_VIEWS := $(TOP)/final_views
TOP_ROUTED_VIEWS := $(addprefix $(TOP_FINAL_VIEWS)/,ldpc_top.lef ldpc_top_slow.lib ldpc_top_typical.lib ldpc_top_fast.lib)
TOP_VIEW_SETTINGS = CLOCK_TREE=1 IN=$(TOP)/final.odb SPEF=$(TOP)/final.spef SDC=constraints/ldpc_top_func.sdc \
	OUT_DIR=$(TOP_FINAL_VIEWS)
handoff-views: $(ENGINE)/final.gds $(TOP)/final.gds $(ENGINE_ROUTED_VIEWS) $(TOP_ROUTED_VIEWS)
	@ls -l $^ $(ENGINE)/final.v $(ENGINE)/final.spef $(TOP)/final.v $(TOP)/final.spef

$(TOP_FINAL_VIEWS)/ldpc_top.lef $(TOP_FINAL_VIEWS)/ldpc_top_slow.lib &: $(TOP)/final.def flow/engine_abstract.tcl constraints/ldpc_top_func.sdc
	@mkdir -p $(TOP_FINAL_VIEWS)
	CORNER=slow WRITE_LEF=1 LAYOUT_LIBS="$(SS_LIBS) $(REPAIR_LIBS) $(MACRO_LIBS) $(ENGINE_FINAL_VIEWS)/ldpc_engine_slow.lib" \
	$(TOP_VIEW_SETTINGS) $(LAYOUT) flow/engine_abstract.tcl > $(TOP_FINAL_VIEWS)/slow.log 2>&1 || (tail -20 $(TOP_FINAL_VIEWS)/slow.log; exit 1)

$(TOP_FINAL_VIEWS)/ldpc_top_typical.lib: $(TOP)/final.def flow/engine_abstract.tcl constraints/ldpc_top_func.sdc
	@mkdir -p $(TOP_FINAL_VIEWS)
	CORNER=typical LAYOUT_LIBS="$(TT_LIBS) $(subst _SS_,_TT_,$(REPAIR_LIBS)) $(MACRO_LIBS) $(ENGINE_FINAL_VIEWS)/ldpc_engine_typical.lib" \
	$(TOP_VIEW_SETTINGS) $(LAYOUT) flow/engine_abstract.tcl > $(TOP_FINAL_VIEWS)/typical.log 2>&1 || (tail -20 $(TOP_FINAL_VIEWS)/typical.log; exit 1)

$(TOP_FINAL_VIEWS)/ldpc_top_fast.lib: $(TOP)/final.def flow/engine_abstract.tcl constraints/ldpc_top_func.sdc
	@mkdir -p $(TOP_FINAL_VIEWS)
	CORNER=fast LAYOUT_LIBS="$(FAST_LIBS) $(ENGINE_FINAL_VIEWS)/ldpc_engine_fast.lib" \
	$(TOP_VIEW_SETTINGS) $(LAYOUT) flow/engine_abstract.tcl > $(TOP_FINAL_VIEWS)/fast.log 2>&1 || (tail -20 $(TOP_FINAL_VIEWS)/fast.log; exit 1)

include handoff.mk

# EQUIVALENCE
# The placed or routed engine and the routed top, each against its RTL.
include tools/equivalence.mk

# SIGN-OFF
# Both levels are built from the RTL to GDS, make eco-layouts makes the scan capture ECO's
# layouts in a copy of this checkout, and every later step runs in that copy on the ECO's layouts: each level's sign-off run with its
# configuration in eco/, the hand-off, the routed netlists' equivalence, the own checks, the clock
# gates' duty and the sleep-interval power against release 1.0, whose layouts are built from its
# commit in a worktree. Every step runs, its verdict lines go to a summary with the time it took,
# and the target fails at the end if any step did. release is the same target.
SIGNOFF_THREADS ?= 8
SIGNOFF_SUMMARY := $(BUILD)/signoff/summary.txt
ECO_TREE := $(BUILD)/eco/tree
IN_ECO_TREE = $(MAKE) --no-print-directory -C $(ECO_TREE)
SIGNOFF_STEPS := "$(MAKE) gds-engine engine-views gds-top" \
	"$(MAKE) eco-layouts" \
	"$(MAKE) signoff-eco-engine" \
	"$(IN_ECO_TREE) handoff" \
	"$(MAKE) signoff-eco-top" \
	"$(IN_ECO_TREE) equivalence-engine EQUIVALENCE_STAGE=final" \
	"$(IN_ECO_TREE) equivalence-top" \
	"$(IN_ECO_TREE) own-checks" \
	"$(IN_ECO_TREE) own-checks-bad-inputs" \
	"$(IN_ECO_TREE) gate-duty ENGINE_SIGNOFF_RUN=$(CURDIR)/$(BUILD)/signoff/ldpc_engine" \
	"$(IN_ECO_TREE) sleep-power GATED_NAME=main"
.PHONY: signoff release
signoff:
	@mkdir -p $(BUILD)/signoff && echo "make signoff at commit $$(git rev-parse --short HEAD)$$(git status --porcelain --untracked-files=no | grep -q . && echo ', with changes')" > $(SIGNOFF_SUMMARY)
	@failed=0; for step in $(SIGNOFF_STEPS); do \
		start=$$(date +%s); echo "== $$step"; \
		$$step > $(BUILD)/signoff/step.log 2>&1; status=$$?; cat $(BUILD)/signoff/step.log; \
		[ $$status -eq 0 ] || failed=$$((failed + 1)); \
		{ echo "== $$step: $$([ $$status -eq 0 ] && echo passed || echo FAILED), $$(( $$(date +%s) - start )) s"; \
		grep -E '^(SIGNOFF |PASS |FAIL |[0-9]+ passed|rejected |ACCEPTED |every bad input|handoff sdc|views |masters |gds |capture eco: lane [0-9] chain)' $(BUILD)/signoff/step.log; } >> $(SIGNOFF_SUMMARY); \
	done; echo "make signoff: $$failed steps failed" | tee -a $(SIGNOFF_SUMMARY); [ $$failed -eq 0 ]

release: signoff

# SCAN CAPTURE ECO
# The ECO runs in a copy of this checkout, with uncommitted changes, whose build starts from this
# checkout's layouts of both levels. Sources are dated back so that the copy's make takes those
# layouts as built. A patch in eco/ (none at present) is applied to the copy and redoes the
# stages whose inputs it changes. The ECO then delays the scan clock at the top's lane clock
# muxes on the routed top (make capture-eco), and the copy's make finishes, writes the GDS and
# hands off the result as it would the flow's own layouts.
.PHONY: eco eco-layouts capture-eco signoff-eco-engine signoff-eco-top

eco: eco-layouts signoff-eco-engine signoff-eco-top

eco-layouts: $(ENGINE)/final.gds $(ENGINE_ROUTED_VIEWS) $(TOP)/final.gds
	rm -rf $(ECO_TREE) && git clone -q $(CURDIR) $(ECO_TREE)
	git ls-files -m -o --exclude-standard -z | xargs -0 -r cp --parents -t $(ECO_TREE)
	find $(ECO_TREE) -type f -not -path '$(ECO_TREE)/.git/*' -exec touch -d 2000-01-01 {} +
	mkdir -p $(ECO_TREE)/build && cp -rp $(ENGINE) $(TOP) $(ECO_TREE)/build/ && touch $(ECO_TREE)/build/eco_copy
	for patch in $(wildcard eco/*.patch); do git -C $(ECO_TREE) apply --verbose $(CURDIR)/$$patch || exit 1; done
	$(IN_ECO_TREE) capture-eco

# Only in the copy: the routed top before the ECO is kept under build/released as the ECO's start,
# and the ECO's layout replaces the top's final files.
RELEASED := $(BUILD)/released
CAPTURE_ECO := $(BUILD)/capture_eco
CAPTURE_DELAYS = $(TOP_MEASURE) SDC=constraints/ldpc_top_capture.sdc OWN_FOLDER=$(CAPTURE_ECO)

capture-eco: TOOL_THREADS = $(ROUTE_THREADS)
capture-eco:
	@test -f $(BUILD)/eco_copy || { echo "capture-eco: runs only in the copy that make eco-layouts makes"; exit 1; }
	@mkdir -p $(CAPTURE_ECO) $(RELEASED)/ldpc_top $(RELEASED)/ldpc_engine
	[ -f $(RELEASED)/ldpc_top/final.odb ] || cp -p $(addprefix $(TOP)/,final.odb final.def final.v final.spef synth.v) $(RELEASED)/ldpc_top/
	[ -f $(RELEASED)/ldpc_engine/final.odb ] || cp -p $(addprefix $(ENGINE)/,final.odb final.def final.v final.gds synth.v) $(RELEASED)/ldpc_engine/
	@$(foreach corner,ss ff,rm -f $(CAPTURE_ECO)/delays_$(corner).txt; \
	$(CAPTURE_DELAYS) TOP=$(RELEASED)/ldpc_top NETLISTS="$(RELEASED)/ldpc_top/final.v $(ENGINE)/final.v" SPEF=$(RELEASED)/ldpc_top/final.spef \
	CORNER=$(corner) CORNER_LIBS="$(CHECK_LIBS_$(corner))" DELAYS_OUT=$(CAPTURE_ECO)/delays_$(corner).txt \
	$(MEASURE) flow/capture_clocks.tcl > $(CAPTURE_ECO)/released_$(corner).log 2>&1; \
	test -s $(CAPTURE_ECO)/delays_$(corner).txt || { tail -20 $(CAPTURE_ECO)/released_$(corner).log; exit 1; };)
	$(TOP_CORNER_SETTINGS) SDC=constraints/ldpc_top_capture.sdc CLOCK_TREE_BUILT=1 \
	DELAYS_SS=$(CAPTURE_ECO)/delays_ss.txt DELAYS_FF=$(CAPTURE_ECO)/delays_ff.txt \
	IN=$(RELEASED)/ldpc_top/final.odb OUT=$(CAPTURE_ECO)/capture_eco.odb \
	$(LAYOUT) flow/capture_eco.tcl > $(CAPTURE_ECO)/capture_eco.log 2>&1 || (tail -20 $(CAPTURE_ECO)/capture_eco.log; exit 1)
	@grep '^capture eco: lane [0-9] chain' $(CAPTURE_ECO)/capture_eco.log
	$(TOP_CORNER_SETTINGS) CLOCK_TREE_BUILT=1 \
	IN=$(CAPTURE_ECO)/capture_eco.odb OUT=$(TOP)/final.odb DEF=$(TOP)/final.def NETLIST=$(TOP)/final.v \
	$(LAYOUT) flow/top_finish.tcl > $(CAPTURE_ECO)/finish.log 2>&1 || (tail -20 $(CAPTURE_ECO)/finish.log; exit 1)
	$(MAKE) --no-print-directory gds-top

# The sign-off runs start here, beside the locked limits, and read the copy's layouts.
signoff-eco-engine:
	signoff run eco/ldpc_engine.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ldpc_engine

signoff-eco-top:
	signoff run eco/ldpc_top.toml -j $(SIGNOFF_THREADS) --out $(BUILD)/signoff/ldpc_top

# SIGN-OFF BEFORE ROUTING
early: $(ENGINE)/placed.def $(TOP)/synth.v
	signoff run signoff/ldpc_engine.toml --early $(ENGINE)/placed.def
	signoff run signoff/ldpc_top.toml --early $(TOP)/synth.v

clean-engine:
	rm -rf $(ENGINE)

clean-top:
	rm -rf $(TOP)

# CONTINUOUS INTEGRATION
# Every step runs, also after a failure, and the run fails at the end if any step did. The flow
# runs from a clean folder of its own, so the flow's build is left as it is.
CI_BUILD := $(BUILD)/ci
CI_FUNCTION_CHECKS = lock,design,bench,mutants,coverage
CI_STEPS := model-tests generated-files engine-function top-function engine-placement \
	engine-equivalence engine-early top-early engine-floorplan
CI_ENGINE := $(CI_BUILD)/ldpc_engine
CI_TOP := $(CI_BUILD)/ldpc_top

.PHONY: $(addprefix ci-,$(CI_STEPS))

ci:
	@rm -rf $(CI_ENGINE) $(CI_TOP) $(addprefix $(CI_BUILD)/,$(CI_STEPS) $(CI_STEPS:=.log))
	@mkdir -p $(CI_BUILD)
	@passed=0; failed=0; began=$$(date +%s); \
	for step in $(CI_STEPS); do \
		start=$$(date +%s); \
		if PYTHONDONTWRITEBYTECODE=1 $(MAKE) --no-print-directory ci-$$step > $(CI_BUILD)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); result=PASS; \
		else \
			failed=$$((failed + 1)); result=FAIL; \
		fi; \
		echo "$$result $$step ($$(($$(date +%s) - start)) s, $(CI_BUILD)/$$step.log)"; \
		if [ $$result = FAIL ]; then tail -12 $(CI_BUILD)/$$step.log | sed 's/^/    /'; fi; \
	done; \
	echo "ci took $$(($$(date +%s) - began)) s"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# A sign-off step passes on exit 0 with the verdict SIGNOFF PARTIAL, or SIGNOFF PASS.
define signoff_step
signoff run $(1) --out $(CI_BUILD)/$(2) > $(CI_BUILD)/$(2).verdict 2>&1; status=$$?; \
cat $(CI_BUILD)/$(2).verdict; \
[ $$status -eq 0 ] && grep -Eq '^SIGNOFF (PARTIAL|PASS) ' $(CI_BUILD)/$(2).verdict
endef

# Steps after placement fail at once where the placed engine is missing.
define needs_placed_engine
@test -f $(CI_ENGINE)/placed.def || { echo "no placed engine in $(CI_ENGINE): its placement step failed"; exit 1; }
endef

ci-model-tests:
	python3 -m pytest -q -p no:cacheprovider tests

ci-generated-files:
	status=0; \
	python3 model/schedule.py --check || status=1; \
	python3 model/top_vectors.py --check || status=1; \
	python3 model/vectors.py --check || status=1; \
	exit $$status

ci-engine-function:
	$(call signoff_step,signoff/ldpc_engine.toml --only $(CI_FUNCTION_CHECKS),engine-function)

ci-top-function:
	$(call signoff_step,signoff/ldpc_top.toml --only $(CI_FUNCTION_CHECKS),top-function)

ci-engine-placement:
	$(MAKE) --no-print-directory place-engine BUILD=$(CI_BUILD)

ci-engine-equivalence:
	$(needs_placed_engine)
	$(MAKE) --no-print-directory equivalence-engine BUILD=$(CI_BUILD)

ci-engine-early:
	$(needs_placed_engine)
	$(call signoff_step,signoff/ldpc_engine.toml --early $(CI_ENGINE)/placed.def,engine-early)

ci-top-early:
	$(MAKE) --no-print-directory synth-top BUILD=$(CI_BUILD)
	$(call signoff_step,signoff/ldpc_top.toml --early $(CI_TOP)/synth.v,top-early)

ci-engine-floorplan:
	$(needs_placed_engine)
	$(MAKE) --no-print-directory check-floorplan BUILD=$(CI_BUILD)

# OWN CHECKS
# Scan shift and reset simulations of each level's netlist, the clock, lane and area figures of
# the routed engine, the channels of the placed top, and flat timing of the top. Each check fails
# on a missing input. Outputs go to build/ownchecks.
include tools/checks.mk

.PHONY: own-checks own-checks-bad-inputs check-scan-engine check-scan-top check-reset-engine check-reset-top \
	check-clocks-engine check-clocks-top check-channels check-flat-timing check-flat-timing-engine

OWN := $(BUILD)/ownchecks
OWN_ENGINE := $(OWN)/ldpc_engine
OWN_TOP := $(OWN)/ldpc_top
OWN_CELLS := $(OWN)/cells/asap7_cells.v
ENGINE_MODELS := sim/macros/fakeregfile_128x64.v sim/macros/fakeram7_64x256.v
TOP_MODELS := $(ENGINE_MODELS) sim/macros/fakeram7_256x32.v
ENGINE_INSTANCES := u_engine0 u_engine1 u_engine2 u_engine3

# Each level's routed netlist, or else one written from its placed database.
ENGINE_NETLIST := $(if $(wildcard $(ENGINE)/final.v),$(ENGINE)/final.v,$(OWN_ENGINE)/placed.v)
TOP_NETLIST := $(if $(wildcard $(TOP)/final.v),$(TOP)/final.v,$(OWN_TOP)/placed.v)

$(OWN)/%/placed.v: $(BUILD)/%/placed.def flow/placed_netlist.tcl
	@mkdir -p $(@D)
	IN=$(BUILD)/$*/placed.odb OUT=$@ $(LAYOUT) flow/placed_netlist.tcl > $(OWN)/$*/placed_netlist.log 2>&1 \
	|| (tail -20 $(OWN)/$*/placed_netlist.log; exit 1)

$(OWN_CELLS): tests/netlist/cell_models.py
	python3 tests/netlist/cell_models.py --models $(PLATFORM_DIR)/verilog/stdcell --out $@

# SCAN SHIFT
# The chains are traced from the netlist first, and the trace gives the simulation each chain's
# length and polarity. Pass only on the testbench's own PASS line.
# scan_check,LEVEL,CHAINS,FOLDER,NETLISTS,MODELS,DEFINES
define scan_check
@mkdir -p $(3)
python3 tests/netlist/scan_chains.py --top $(1) --chains $(2) --json $(3)/chains.json --plusargs $(3)/chains.f $(4)
$(GATE_SIMULATE) $(6) -f $(3)/chains.f tests/netlist/scan_shift_tb.sv $(OWN_CELLS) $(5) $(4) \
--top scan_shift_tb > $(3)/scan_shift.log 2>&1; status=$$?; \
grep -E 'scan shift|ERROR|FATAL' $(3)/scan_shift.log | head -40; \
[ $$status -eq 0 ] && grep -q '^scan shift: PASS' $(3)/scan_shift.log
endef

check-scan-engine: $(ENGINE_NETLIST) $(OWN_CELLS) tests/netlist/scan_shift_tb.sv tests/netlist/scan_chains.py
	$(call scan_check,ldpc_engine,4,$(OWN_ENGINE),$(ENGINE_NETLIST),$(ENGINE_MODELS))

check-scan-top: $(TOP_NETLIST) $(ENGINE_NETLIST) $(OWN_CELLS) tests/netlist/scan_shift_tb.sv tests/netlist/scan_chains.py
	$(call scan_check,ldpc_top,20,$(OWN_TOP),$(TOP_NETLIST) $(ENGINE_NETLIST),$(TOP_MODELS),+define+TOP_LEVEL)

# RESET
# reset_check,FOLDER,NETLISTS,MODELS,DEFINES
define reset_check
@mkdir -p $(1)
$(GATE_SIMULATE) $(4) tests/netlist/reset_tb.sv $(OWN_CELLS) $(3) $(2) --top reset_tb > $(1)/reset.log 2>&1; \
status=$$?; grep -E '^reset: |ERROR|FATAL' $(1)/reset.log | head -40; \
[ $$status -eq 0 ] && grep -q '^reset: PASS' $(1)/reset.log
endef

check-reset-engine: $(ENGINE_NETLIST) $(OWN_CELLS) tests/netlist/reset_tb.sv
	$(call reset_check,$(OWN_ENGINE),$(ENGINE_NETLIST),$(ENGINE_MODELS))

check-reset-top: $(TOP_NETLIST) $(ENGINE_NETLIST) $(OWN_CELLS) tests/netlist/reset_tb.sv
	$(call reset_check,$(OWN_TOP),$(TOP_NETLIST) $(ENGINE_NETLIST),$(TOP_MODELS),+define+TOP_LEVEL)

# CLOCKS, LANES AND AREA
# One session for each corner and script. Every log ends with the script's exit status, and the
# report fails on a figure over its limit, a missing figure or a script that did not end with 0.
CHECK_LIBS_ss := $(SS_LIBS) $(REPAIR_LIBS) $(MACRO_LIBS)
CHECK_LIBS_ff := $(FAST_LIBS)
CHECK_LIBS_tt := $(TT_LIBS) $(subst _SS_,_TT_,$(REPAIR_LIBS)) $(MACRO_LIBS)
CHECK_LEFS := $(TECH_LEF) $(CELL_LEFS) $(REPAIR_LEFS) $(MACRO_LEFS)
CHECK_SCRIPTS := flow/check_common.tcl flow/clock_metrics.tcl flow/lane_metrics.tcl flow/area_metrics.tcl flow/clock_report.py

# measure,SETTINGS,SCRIPT,LOG
measure = $(1) $(MEASURE) $(2) > $(3) 2>&1; echo "exit $$?" >> $(3);

ENGINE_CHECK_DEF ?= $(ENGINE)/final.def
ENGINE_CHECK_SPEF ?= $(ENGINE)/final.spef
ENGINE_MEASURE = LEVEL=ldpc_engine READ_SCRIPT=flow/read_routed.tcl LEFS="$(CHECK_LEFS)" \
	DEF=$(ENGINE_CHECK_DEF) SPEF=$(ENGINE_CHECK_SPEF) SDC=constraints/ldpc_engine_func.sdc

check-clocks-engine: $(CHECK_SCRIPTS) flow/read_routed.tcl
	@mkdir -p $(OWN_ENGINE)
	@echo "measuring $(ENGINE_CHECK_DEF) at ss and ff"
	@$(foreach corner,ss ff,$(foreach family,clock lane,$(call measure,$(ENGINE_MEASURE) CORNER=$(corner) \
	CORNER_LIBS="$(CHECK_LIBS_$(corner))",flow/$(family)_metrics.tcl,$(OWN_ENGINE)/$(family)_$(corner).log)))
	@$(call measure,LEVEL=ldpc_engine STAGE=routed LEFS="$(CHECK_LEFS)" DEF=$(ENGINE_CHECK_DEF),flow/area_metrics.tcl,$(OWN_ENGINE)/area.log)
	python3 flow/clock_report.py --level ldpc_engine --lanes lane --area slvt_share engine_utilization \
	--out $(OWN_ENGINE)/clock_report.txt $(foreach log,clock_ss clock_ff lane_ss lane_ff area,$(OWN_ENGINE)/$(log).log)

# The top is measured flat, with each engine's parasitics under its instance.
TOP_FLAT_INPUTS := $(TOP)/final.v $(TOP)/final.spef $(ENGINE)/final.v $(ENGINE)/final.spef
TOP_MEASURE = LEVEL=ldpc_top READ_SCRIPT=flow/read_flat.tcl NETLISTS="$(TOP)/final.v $(ENGINE)/final.v" \
	SPEF=$(TOP)/final.spef BLOCK_SPEF=$(ENGINE)/final.spef BLOCK_INSTANCES="$(ENGINE_INSTANCES)" \
	SDC=constraints/ldpc_top_func.sdc OWN_FOLDER=$(OWN_TOP)

define require_inputs
@missing=""; for file in $(1); do [ -f $$file ] || missing="$$missing $$file"; done; \
if [ -n "$$missing" ]; then echo "missing:$$missing"; exit 1; fi
endef

check-clocks-top: $(CHECK_SCRIPTS) flow/read_flat.tcl
	$(call require_inputs,$(TOP_FLAT_INPUTS))
	@mkdir -p $(OWN_TOP)
	@$(foreach corner,ss ff,$(foreach family,clock lane,$(call measure,$(TOP_MEASURE) CORNER=$(corner) \
	CORNER_LIBS="$(CHECK_LIBS_$(corner))",flow/$(family)_metrics.tcl,$(OWN_TOP)/$(family)_$(corner).log)))
	python3 flow/clock_report.py --level ldpc_top --lanes lane0 lane1 lane2 lane3 --instances $(ENGINE_INSTANCES) \
	--out $(OWN_TOP)/clock_report.txt $(foreach log,clock_ss clock_ff lane_ss lane_ff,$(OWN_TOP)/$(log).log)

# The channels are set by the floorplan, so the placed top is measured.
TOP_CHECK_DEF ?= $(TOP)/placed.def
check-channels: flow/area_metrics.tcl flow/check_common.tcl
	$(call require_inputs,$(TOP_CHECK_DEF) $(ENGINE)/ldpc_engine.lef)
	@mkdir -p $(OWN_TOP)
	LEVEL=ldpc_top STAGE=placed LEFS="$(CHECK_LEFS) $(ENGINE)/ldpc_engine.lef" DEF=$(TOP_CHECK_DEF) \
	$(MEASURE) flow/area_metrics.tcl > $(OWN_TOP)/channels.log 2>&1; status=$$?; \
	grep -E '^(check|channel|cells|Error)' $(OWN_TOP)/channels.log; [ $$status -eq 0 ]

# FLAT TIMING
# Setup and hold at both corners in the three modes. Any negative slack fails. The engine's test
# modes take the lane clock pin's source latency that the top delivers, for the corner.
FLAT_MODES := func shift capture
FLAT_SDC_ldpc_top_func ?= constraints/ldpc_top_func.sdc
FLAT_SDC_ldpc_top_shift ?= constraints/ldpc_top_shift.sdc
FLAT_SDC_ldpc_top_capture ?= constraints/ldpc_top_capture.sdc
FLAT_SDC_ldpc_engine_func ?= constraints/ldpc_engine_func.sdc
FLAT_SDC_ldpc_engine_shift ?= constraints/ldpc_engine_shift_balanced.sdc
FLAT_SDC_ldpc_engine_capture ?= constraints/ldpc_engine_capture.sdc
CAPTURE_LATENCY ?= constraints/ldpc_engine_capture_latency.tcl
SIGNOFF_ROLE_ss := slow
SIGNOFF_ROLE_tt := typical
SIGNOFF_ROLE_ff := fast

# flat_timing,SETTINGS,FOLDER,LEVEL
define flat_timing
@mkdir -p $(2)
@status=0; $(foreach mode,$(FLAT_MODES),$(foreach corner,ss ff,\
$(1) SDC=$(FLAT_SDC_$(3)_$(mode)) OWN_FOLDER=$(2) MODE=$(mode) CORNER=$(corner) CORNER_LIBS="$(CHECK_LIBS_$(corner))" \
CAPTURE_LATENCY=$(CAPTURE_LATENCY) SIGNOFF_ROLE=$(SIGNOFF_ROLE_$(corner)) \
$(MEASURE) flow/flat_timing.tcl > $(2)/flat_$(mode)_$(corner).log 2>&1 || status=1; \
grep -E '^(flat|check|Error)' $(2)/flat_$(mode)_$(corner).log;)) exit $$status
endef

check-flat-timing: flow/flat_timing.tcl flow/read_flat.tcl flow/check_common.tcl
	$(call require_inputs,$(TOP_FLAT_INPUTS))
	$(call flat_timing,LEVEL=ldpc_top NETLISTS="$(TOP)/final.v $(ENGINE)/final.v" SPEF=$(TOP)/final.spef \
	BLOCK_SPEF=$(ENGINE)/final.spef BLOCK_INSTANCES="$(ENGINE_INSTANCES)",$(OWN_TOP),ldpc_top)

# The same script on the engine alone, which has no block below it.
check-flat-timing-engine: flow/flat_timing.tcl flow/read_flat.tcl flow/check_common.tcl
	$(call require_inputs,$(ENGINE)/final.v $(ENGINE)/final.spef)
	$(call flat_timing,LEVEL=ldpc_engine NETLISTS=$(ENGINE)/final.v SPEF=$(ENGINE)/final.spef,$(OWN_ENGINE),ldpc_engine)

# SYNCHRONIZER EXCEPTIONS IN TEST MODES
# Each pattern of the engine's test-mode hold exceptions must select cells, the first stages as
# many as the RTL implies. Every path from a first stage must end at the D pin of a scan flop
# whose SE comes from scan_en, and every pin where the released shift constraints' FIFO-word
# exception ends must be such a D pin. The released shift constraints, the shift constraints with
# the lane clock delayed, and the capture constraints are each checked. The top has no such
# exception. Its data synchronizers, and the engine's lane drop, take only reset synchronizer
# outputs on core_clk, and their first stages may feed only their own second stage.
SYNC_STAGE_SDCS := constraints/ldpc_engine_shift.sdc constraints/ldpc_engine_shift_balanced.sdc constraints/ldpc_engine_capture.sdc
check-sync-stages-engine: $(ENGINE_NETLIST) tests/netlist/sync_stages.py tests/netlist/scan_chains.py
	@status=0; for sdc in $(SYNC_STAGE_SDCS); do \
	python3 tests/netlist/sync_stages.py --level ldpc_engine --netlist $(ENGINE_NETLIST) --sdc $$sdc \
	--rtl $(ENGINE_RTL) --lef $(CELL_LEFS) $(REPAIR_LEFS) $(MACRO_LEFS) || status=1; done; exit $$status

check-sync-stages-top: $(TOP_NETLIST) tests/netlist/sync_stages.py tests/netlist/scan_chains.py
	python3 tests/netlist/sync_stages.py --level ldpc_top --netlist $(TOP_NETLIST) --sdc constraints/ldpc_top_shift.sdc --no-stages \
	--blocks ldpc_engine --rtl $(TOP_RTL) --lef $(CELL_LEFS) $(REPAIR_LEFS) $(TOP_LEFS)

# SCAN CHAIN LINKS
# Every chain link between the lane and core clock domains, in each direction, from the stitched
# netlists. A lane-to-core link must pass a lockup latch on the lane clock, and no core-to-lane
# link may exist, since the delayed lane clock would leave it without hold margin in shift.
.PHONY: check-chain-links-engine check-chain-links-top check-capture-clocks
check-chain-links-engine: $(ENGINE_NETLIST) tests/netlist/chain_links.py tests/netlist/scan_chains.py
	@mkdir -p $(OWN_ENGINE)
	python3 tests/netlist/chain_links.py --level ldpc_engine --top ldpc_engine --chains 4 \
	--tsv $(OWN_ENGINE)/chain_links.tsv $(ENGINE_NETLIST)

check-chain-links-top: $(TOP_NETLIST) $(ENGINE_NETLIST) tests/netlist/chain_links.py tests/netlist/scan_chains.py
	@mkdir -p $(OWN_TOP)
	python3 tests/netlist/chain_links.py --level ldpc_top --top ldpc_top --chains 20 \
	--tsv $(OWN_TOP)/chain_links.tsv $(TOP_NETLIST) $(ENGINE_NETLIST)

# UNCHANGED ENGINE
# The ECO leaves the engine as released: its DEF, netlist and GDS in the copy must equal the
# released files byte for byte. The sign-off's frozen table compares its netlist only, because
# the sign-off refuses a start layout that is the final layout itself.
.PHONY: check-eco-engine
check-eco-engine:
	@status=0; for kind in def v gds; do \
	if cmp -s $(ENGINE)/final.$$kind $(RELEASED)/ldpc_engine/final.$$kind; then echo "engine final.$$kind as released, PASS"; \
	else echo "engine final.$$kind differs from $(RELEASED)/ldpc_engine or is missing, FAIL"; status=1; fi; done; exit $$status

# TEST-MODE CLOCKS
# In test mode, each engine's lane registers must take scan_clk within the spread of its core
# registers at SS and FF, measured flat. The lane clock pin's source latency in the engine's
# capture and shift constraints must be the one that the top delivers at each corner, to the
# tenth of a picosecond.
CAPTURE_MEASURE = $(TOP_MEASURE) SDC=constraints/ldpc_top_capture.sdc
check-capture-clocks: flow/capture_clocks.tcl flow/read_flat.tcl flow/check_common.tcl $(CAPTURE_LATENCY)
	$(call require_inputs,$(TOP_FLAT_INPUTS))
	@mkdir -p $(OWN_TOP)
	@status=0; $(foreach corner,ss tt ff,$(CAPTURE_MEASURE) CORNER=$(corner) CORNER_LIBS="$(CHECK_LIBS_$(corner))" \
	LATENCY_OUT=$(OWN_TOP)/capture_latency_$(corner).txt $(MEASURE) flow/capture_clocks.tcl \
	> $(OWN_TOP)/capture_clocks_$(corner).log 2>&1 || status=1; \
	grep -E '^(capture|check|Error)' $(OWN_TOP)/capture_clocks_$(corner).log;) \
	printf '# Generated by make check-capture-clocks with flow/capture_clocks.tcl from the routed top, in ps.\nset capture_lane_latency {\n    slow {%s}\n    typical {%s}\n    fast {%s}\n}\n' \
	"$$(cat $(OWN_TOP)/capture_latency_ss.txt)" "$$(cat $(OWN_TOP)/capture_latency_tt.txt)" \
	"$$(cat $(OWN_TOP)/capture_latency_ff.txt)" > $(OWN_TOP)/capture_latency.tcl || status=1; \
	if diff $(CAPTURE_LATENCY) $(OWN_TOP)/capture_latency.tcl; then echo "capture latency: $(CAPTURE_LATENCY) as measured, PASS"; \
	else echo "capture latency: $(CAPTURE_LATENCY) differs from the measurement, FAIL"; status=1; fi; exit $$status

# CLOCK GATE DUTY
# Each clock gate's duty: in the top bench's workload and abort runs from an RTL simulation with a
# probe that counts the edges each gate passes, and in the engine's workload from the activity of
# the engine's sign-off run on its final netlist. A run that does not pass fails the target.
GATE_DUTY := $(BUILD)/gate_duty
GATE_DUTY_RUNS := workload abort
ENGINE_SIGNOFF_RUN ?= $(BUILD)/signoff/ldpc_engine
.PHONY: gate-duty

$(GATE_DUTY)/%.log: $(TOP_RTL) tests/power/gate_duty_probe.sv $(OWN_CELLS)
	@mkdir -p $(GATE_DUTY)
	$(GATE_SIMULATE) $(TOP_RTL) tb/top/*.sv tb/engine/ldpc_lane_driver.sv tests/power/gate_duty_probe.sv $(OWN_CELLS) \
	$(TOP_MODELS) --top ldpc_top_tb --top gate_duty_probe +test=$* +period_ns=1 > $@.part 2>&1 || (tail -5 $@.part; exit 1)
	mv $@.part $@

gate-duty: $(addprefix $(GATE_DUTY)/,$(GATE_DUTY_RUNS:=.log)) flow/gate_duty.py
	python3 flow/gate_duty.py --edges $(foreach run,$(GATE_DUTY_RUNS),$(run)=$(GATE_DUTY)/$(run).log) > $(GATE_DUTY)/top_runs.txt; \
	status=$$?; cat $(GATE_DUTY)/top_runs.txt; [ $$status -eq 0 ]
	python3 flow/gate_duty.py --activity $(ENGINE_SIGNOFF_RUN)/activity/activity.tcl --netlist $(ENGINE_SIGNOFF_RUN)/layout/final.v \
	--title "the engine's workload" > $(GATE_DUTY)/engine_workload.txt; status=$$?; cat $(GATE_DUTY)/engine_workload.txt; [ $$status -eq 0 ]

# LANE AND CLOCK REPORT
# The two levels' clock and lane reports of the routed layouts, as one record under runs/.
.PHONY: clock-lane-report
clock-lane-report: check-clocks-engine check-clocks-top
	{ echo "Clock and lane report"; echo "====================="; echo; \
	echo "Generated by make clock-lane-report from the reports of make check-clocks-engine and"; \
	echo "make check-clocks-top on the routed layouts of commit $$(git rev-parse --short HEAD)."; \
	for level in ldpc_engine ldpc_top; do echo; echo "::"; echo; sed 's/^/    /' $(OWN)/$$level/clock_report.txt; done; } \
	> runs/clock_lane_report.rst

# MUTANT PROOFS
# An analysis behind the reasons that the verification document gives for the top's mutant
# survivors, and not a sign-off check: the sign-off command's verdict on each mutant is the one
# that counts, and neither make signoff nor make ci runs this target (runs/top_mutants.rst). Each
# mutant is written into a copy of the RTL and proved against the RTL at the engine, or at the top
# with the engines cut at their pins (12, 25); or the state that reads its change is shown
# unreachable in the engine (20); or its module is proved by induction beside its mutant copy
# (19). The target fails unless each listed mutant ends PROOF EQUIVALENT and each of the four live
# mutants, one for each way of proving, is found. Each proof has two hours. On the repaired RTL
# the target fails: the proof of 25 was undecided after them, and that of 20 took all of them
# beside a sign-off run, most of it in an abstraction to a fixed depth (runs/top_mutants.rst).
MUTANT_PROOFS := $(BUILD)/mutant_proofs
PROVED_MUTANTS := 12 19 20 25
MUTANT_PROOF_FILES := tests/formal/mutant_proof.py tests/formal/boxes.v tests/formal/gates.v \
	tests/formal/record_queue_pair.sv
.PHONY: mutant-proofs mutant-proofs-survivors mutant-proofs-bad-inputs

mutant-proofs:
	@failed=0; \
	$(OWN_MAKE) mutant-proofs-survivors || failed=1; \
	$(OWN_MAKE) mutant-proofs-bad-inputs || failed=1; \
	[ $$failed -eq 0 ] && echo "mutant proofs: $(words $(PROVED_MUTANTS)) survivors proved, every live mutant found"

mutant-proofs-survivors: $(MUTANT_PROOF_FILES)
	@rm -rf $(MUTANT_PROOFS)/survivors && mkdir -p $(MUTANT_PROOFS)/survivors
	@for n in $(PROVED_MUTANTS); do \
		python3 tests/formal/mutant_proof.py $$n --out $(MUTANT_PROOFS)/survivors/$$n --seconds 7200 > $(MUTANT_PROOFS)/survivors/$$n.txt 2>&1 & \
	done; wait; failed=0; \
	for n in $(PROVED_MUTANTS); do \
		cat $(MUTANT_PROOFS)/survivors/$$n.txt; \
		tail -n 1 $(MUTANT_PROOFS)/survivors/$$n.txt | grep -q '^PROOF EQUIVALENT' || { echo "FAIL mutant $$n is not proved"; failed=1; }; \
	done; [ $$failed -eq 0 ]

# Live mutants that the proofs must find, one for each way of proving: the engine miter, the top
# miter, the pair and the unread state.
mutant-proofs-bad-inputs: OWN_BAD = $(MUTANT_PROOFS)/bad_inputs
mutant-proofs-bad-inputs: $(MUTANT_PROOF_FILES)
	@rm -rf $(OWN_BAD) && mkdir -p $(OWN_BAD)
	$(call expect_failure,mutant_proof_engine,^PROOF DIFFERS,python3 tests/formal/mutant_proof.py live --out $(OWN_BAD)/mutant_live --seconds 900)
	$(call expect_failure,mutant_proof_top,^PROOF DIFFERS,python3 tests/formal/mutant_proof.py live_top --out $(OWN_BAD)/mutant_live_top --seconds 900)
	$(call expect_failure,mutant_proof_pair,^PROOF DIFFERS,python3 tests/formal/mutant_proof.py live_queue --out $(OWN_BAD)/mutant_live_queue --seconds 900)
	$(call expect_failure,mutant_proof_unread,^PROOF UNDECIDED .* reaches the state,python3 tests/formal/mutant_proof.py live_unread --out $(OWN_BAD)/mutant_live_unread --seconds 900)
	@if [ -f $(OWN_BAD)/accepted ]; then echo "live mutants not found: $$(cat $(OWN_BAD)/accepted)"; exit 1; fi
	@echo "every live mutant found"

# ALL OWN CHECKS
OWN_STEPS := check-scan-engine check-reset-engine check-sync-stages-engine check-chain-links-engine check-clocks-engine \
	check-flat-timing-engine check-scan-top check-reset-top check-sync-stages-top check-chain-links-top check-channels \
	check-clocks-top check-capture-clocks check-flat-timing check-views check-eco-engine

own-checks:
	@mkdir -p $(OWN)
	@passed=0; failed=0; \
	for step in $(OWN_STEPS); do \
		if $(OWN_MAKE) $$step > $(OWN)/$$step.log 2>&1; then \
			passed=$$((passed + 1)); echo "PASS $$step"; \
		else \
			failed=$$((failed + 1)); echo "FAIL $$step ($(OWN)/$$step.log)"; tail -5 $(OWN)/$$step.log | sed 's/^/    /'; \
		fi; \
	done; \
	echo "$$passed passed, $$failed failed"; [ $$failed -eq 0 ]

# BAD INPUTS
# Each check is run once on a copy that it must reject, and this target fails if any accepts it.
OWN_BAD := $(OWN)/bad_inputs
OWN_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))

# A bad input is rejected only when its check fails for the expected reason, which is matched
# in the check's output.
# expect_failure,NAME,PATTERN,COMMAND
define expect_failure
@if $(3) > $(OWN_BAD)/$(1).log 2>&1; then echo "ACCEPTED $(1) ($(OWN_BAD)/$(1).log)"; echo $(1) >> $(OWN_BAD)/accepted; \
elif grep -qE '$(2)' $(OWN_BAD)/$(1).log; then echo "rejected $(1): $$(grep -m1 -E '$(2)' $(OWN_BAD)/$(1).log)"; \
else echo "FAILED FOR ANOTHER REASON $(1) ($(OWN_BAD)/$(1).log)"; echo $(1) >> $(OWN_BAD)/accepted; fi
endef

own-checks-bad-inputs: $(ENGINE_NETLIST) $(OWN_CELLS) $(GATE_DUTY)/workload.log
	@rm -rf $(OWN_BAD) && mkdir -p $(OWN_BAD)
	$(OWN_MAKE) check-scan-engine > $(OWN_BAD)/good_scan.log 2>&1
	python3 tests/mutants/netlist_mutant.py --netlist $(ENGINE_NETLIST) --out $(OWN_BAD)/link_cut/ldpc_engine.v \
	--chain-middle $(OWN_ENGINE)/chains.json 1 --pin SI --to "1'b0"
	python3 tests/mutants/netlist_mutant.py --netlist $(ENGINE_NETLIST) --out $(OWN_BAD)/scan_enable_off/ldpc_engine.v \
	--chain-middle $(OWN_ENGINE)/chains.json 2 --pin SE --to "1'b0"
	python3 tests/mutants/netlist_mutant.py --netlist $(ENGINE_NETLIST) --out $(OWN_BAD)/no_reset/ldpc_engine.v \
	--instance 'u_output.dec_valid$$_SDFF_PP0_' --pin D --to =QN
	python3 tests/mutants/def_mutant.py --def $(ENGINE)/final.def --out $(OWN_BAD)/slow_leaf.def \
	--swap-clock-driver u_lane.u_capture.fall HB4xp67_ASAP7_75t_L
	python3 tests/mutants/def_mutant.py --def $(ENGINE)/final.def --out $(OWN_BAD)/all_slvt.def --flavour R SL
	python3 tests/mutants/def_mutant.py --def $(TOP)/placed.def --out $(OWN_BAD)/wide_channel.def --move u_engine3 3.0
	python3 tests/mutants/netlist_mutant.py --netlist $(ENGINE_NETLIST) --out $(OWN_BAD)/meta_read/ldpc_engine.v \
	--instance 'u_lane.u_fifo.u_hold_sync.meta$$_DFF_P_' --pin D --to-net-of 'u_lane.u_fifo.u_ack_sync.meta$$_SDFF_PP0_' QN
	python3 tests/mutants/netlist_mutant.py --netlist $(ENGINE_NETLIST) --out $(OWN_BAD)/second_stage_tied/ldpc_engine.v \
	--instance 'u_lane.u_fifo.u_ack_sync.sync_out$$_SDFF_PP0_' --pin SE --to "1'b0"
	python3 tests/mutants/netlist_mutant.py --netlist $(ENGINE_NETLIST) --out $(OWN_BAD)/word_reader_tied/ldpc_engine.v \
	--instance 'u_loader.queue[0][0]$$_DFFE_PP_' --pin SE --to "1'b0"
	python3 tests/mutants/netlist_mutant.py --netlist $(ENGINE_NETLIST) --out $(OWN_BAD)/drop_from_data/ldpc_engine.v \
	--instance 'u_lane_drop_sync.meta$$_SDFF_PP0_' --pin D --to-net-of 'u_loader.open$$_SDFFE_PP0P_' QN
	python3 tests/mutants/netlist_mutant.py --netlist $(TOP_NETLIST) --out $(OWN_BAD)/flag_read/ldpc_top.v \
	--instance 'u_sequencer.running$$_SDFFE_PP0P_' --pin D --to-net-of 'u_core_reset_flag_sync.meta$$_DFF_P_' QN
	python3 tests/mutants/netlist_mutant.py --netlist $(ENGINE_NETLIST) --out $(OWN_BAD)/lockup_bypass/ldpc_engine.v \
	--instance 'u_decoder.g_lane[0].u_check_node.new_message[0]$$_DFF_P_' --pin SI --to-net-of 'u_lane.u_fifo.mem[1][15]$$_DFFE_PP_' QN
	sed 's/-period 1000/-period 700/' constraints/ldpc_engine_func.sdc > $(OWN_BAD)/ldpc_engine_func.sdc
	cp constraints/ldpc_engine_crossings.sdc $(OWN_BAD)/
	$(call expect_failure,scan_link_cut,has no driver,$(OWN_MAKE) check-scan-engine ENGINE_NETLIST=$(OWN_BAD)/link_cut/ldpc_engine.v OWN_ENGINE=$(OWN_BAD)/link_cut)
	$(call expect_failure,scan_enable_off,scan shift: FAIL,$(OWN_MAKE) check-scan-engine ENGINE_NETLIST=$(OWN_BAD)/scan_enable_off/ldpc_engine.v OWN_ENGINE=$(OWN_BAD)/scan_enable_off)
	$(call expect_failure,reset_removed,reset: dec_valid is x,$(OWN_MAKE) check-reset-engine ENGINE_NETLIST=$(OWN_BAD)/no_reset/ldpc_engine.v OWN_ENGINE=$(OWN_BAD)/no_reset)
	$(call expect_failure,slow_lane_leaf,over the limit: lane_clock_spread,$(OWN_MAKE) check-clocks-engine ENGINE_CHECK_DEF=$(OWN_BAD)/slow_leaf.def OWN_ENGINE=$(OWN_BAD)/slow_leaf)
	$(call expect_failure,all_slvt,over the limit: slvt_share,$(OWN_MAKE) check-clocks-engine ENGINE_CHECK_DEF=$(OWN_BAD)/all_slvt.def OWN_ENGINE=$(OWN_BAD)/all_slvt)
	$(call expect_failure,no_spef,core_clk_insertion at ss missing,$(OWN_MAKE) check-clocks-engine ENGINE_CHECK_SPEF=$(OWN_BAD)/none.spef OWN_ENGINE=$(OWN_BAD)/no_spef)
	$(call expect_failure,wide_channel,check engine_channel .* FAIL,$(OWN_MAKE) check-channels TOP_CHECK_DEF=$(OWN_BAD)/wide_channel.def OWN_TOP=$(OWN_BAD)/wide_channel)
	$(call expect_failure,short_period,check setup_slack_func ss .* FAIL,$(OWN_MAKE) check-flat-timing-engine OWN_ENGINE=$(OWN_BAD)/short_period FLAT_SDC_ldpc_engine_func=$(OWN_BAD)/ldpc_engine_func.sdc)
	@mkdir -p $(OWN_BAD)/views
	python3 tests/mutants/view_mutant.py --liberty $(ENGINE_FINAL_VIEWS)/ldpc_engine_slow.lib --out $(OWN_BAD)/views/ldpc_engine_slow.lib --swap-direction ctl_arm
	python3 tests/mutants/view_mutant.py --lef $(TOP_FINAL_VIEWS)/ldpc_top.lef --out $(OWN_BAD)/views/ldpc_top.lef --mirror s_axil_awvalid
	python3 tests/mutants/view_mutant.py --liberty $(TOP_FINAL_VIEWS)/ldpc_top_typical.lib --out $(OWN_BAD)/views/ldpc_top_typical.lib --narrow m_axis_tkeep
	$(or $(PYTHON_EXE),python3) flow/gds.py --def $(TOP)/final.def --out $(OWN_BAD)/views/ldpc_top.gds --tech-lef $(TECH_LEF) \
	--lefs $(CELL_LEFS) $(REPAIR_LEFS) $(TOP_LEFS) --gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_*_220121a.gds \
	--layer-map $(PLATFORM_DIR)/KLayout/asap7.lyt --allow-empty 'fakeregfile_.*|fakeram7_.*|ldpc_engine' > $(OWN_BAD)/views/gds.log
	$(call expect_failure,top_not_routed,^missing:,$(OWN_MAKE) check-flat-timing TOP=$(OWN_BAD)/no_top)
	$(call expect_failure,view_direction,ctl_arm: direction [a-z]+ in final.def,$(VIEW_CHECK_ENGINE) --liberty $(OWN_BAD)/views/ldpc_engine_slow.lib $(ENGINE_FINAL_VIEWS)/ldpc_engine_typical.lib $(ENGINE_FINAL_VIEWS)/ldpc_engine_fast.lib)
	$(call expect_failure,view_side,s_axil_awvalid: side [a-z]+ in final.def,$(VIEW_CHECK_TOP) --lef $(OWN_BAD)/views/ldpc_top.lef --liberty $(addprefix $(TOP_FINAL_VIEWS)/ldpc_top_,slow.lib typical.lib fast.lib))
	$(call expect_failure,view_narrow_bus,m_axis_tkeep: bits .[0-9]+:0. in final.def,$(VIEW_CHECK_TOP) --lef $(TOP_FINAL_VIEWS)/ldpc_top.lef --liberty $(TOP_FINAL_VIEWS)/ldpc_top_slow.lib $(OWN_BAD)/views/ldpc_top_typical.lib $(TOP_FINAL_VIEWS)/ldpc_top_fast.lib)
	$(call expect_failure,view_no_slvt,no Liberty ldpc_engine: slow: [A-Za-z0-9]+_ASAP7_75t_SL ,python3 flow/check_views.py masters --level ldpc_engine --netlist $(ENGINE)/final.v --corner slow $(SS_LIBS) $(MACRO_LIBS))
	$(call expect_failure,view_unmerged_gds,ldpc_engine: no layout merged,$(or $(PYTHON_EXE),python3) flow/check_views.py gds --level ldpc_top --gds $(OWN_BAD)/views/ldpc_top.gds --def $(TOP)/final.def --netlist $(TOP)/final.v --block ldpc_engine)
	@mkdir -p $(OWN_BAD)/handoff_sdc
	awk '{ block = block $$0 "\n" } !/\\$$/ { if (block !~ /^set_max_delay[^\n]*\n *-from \[get_clocks \{lane_clk\}\]/) printf "%s", block; block = "" }' \
	$(HANDOFF)/sdc/ldpc_engine_func.sdc > $(OWN_BAD)/handoff_sdc/no_lane_bound.sdc
	awk '/^set_clock_latency -source -late [0-9.]+ \[get_clocks \{scan_lane_clk\}\]/ { $$4 = sprintf("%.4f", $$4 + 10); changed = 1 } { print } END { exit !changed }' \
	$(HANDOFF)/sdc/ldpc_engine_capture_fast.sdc > $(OWN_BAD)/handoff_sdc/late_lane_clock.sdc
	$(call expect_failure,handoff_sdc_no_lane_bound,handoff sdc ldpc_engine_func: .* times differently,$(OWN_MAKE) check-handoff-sdc SDC_NAME=ldpc_engine_func SDC_LEVEL=ldpc_engine SDC_FILE=$(OWN_BAD)/handoff_sdc/no_lane_bound.sdc SDC_FOLDER=$(OWN_BAD)/handoff_sdc/no_lane_bound)
	$(call expect_failure,handoff_sdc_late_lane_clock,handoff sdc ldpc_engine_capture_fast: .* times differently,$(OWN_MAKE) check-handoff-sdc SDC_NAME=ldpc_engine_capture_fast SDC_LEVEL=ldpc_engine SDC_FILE=$(OWN_BAD)/handoff_sdc/late_lane_clock.sdc SDC_FOLDER=$(OWN_BAD)/handoff_sdc/late_lane_clock)
	$(call expect_failure,sync_meta_read,FAIL unexpected reader D of u_lane.u_fifo.u_hold_sync.meta,$(OWN_MAKE) check-sync-stages-engine ENGINE_NETLIST=$(OWN_BAD)/meta_read/ldpc_engine.v)
	$(call expect_failure,sync_second_stage_tied,has its SE tied to 1.b0,$(OWN_MAKE) check-sync-stages-engine ENGINE_NETLIST=$(OWN_BAD)/second_stage_tied/ldpc_engine.v)
	$(call expect_failure,sync_drop_from_data,u_lane_drop_sync.meta.*FAIL D comes from u_loader.open,$(OWN_MAKE) check-sync-stages-engine ENGINE_NETLIST=$(OWN_BAD)/drop_from_data/ldpc_engine.v)
	$(call expect_failure,sync_flag_read,FAIL unexpected reader D of u_sequencer.running,$(OWN_MAKE) check-sync-stages-top TOP_NETLIST=$(OWN_BAD)/flag_read/ldpc_top.v)
	$(call expect_failure,word_reader_tied,FAIL word reader D of u_loader.queue.0..0.* has its SE tied,$(OWN_MAKE) check-sync-stages-engine ENGINE_NETLIST=$(OWN_BAD)/word_reader_tied/ldpc_engine.v)
	$(call expect_failure,chain_lockup_bypassed,FAIL ldpc_engine chain 0: .* without a lockup latch,$(OWN_MAKE) check-chain-links-engine ENGINE_NETLIST=$(OWN_BAD)/lockup_bypass/ldpc_engine.v OWN_ENGINE=$(OWN_BAD)/lockup_bypass)
	@mkdir -p $(OWN_BAD)/engine_changed/ldpc_engine && cp $(RELEASED)/ldpc_engine/final.v $(RELEASED)/ldpc_engine/final.gds \
	$(OWN_BAD)/engine_changed/ldpc_engine/ && sed '$$s/^END DESIGN/# moved\nEND DESIGN/' $(RELEASED)/ldpc_engine/final.def \
	> $(OWN_BAD)/engine_changed/ldpc_engine/final.def
	$(call expect_failure,engine_changed,engine final.def differs,$(OWN_MAKE) check-eco-engine RELEASED=$(OWN_BAD)/engine_changed)
	$(call expect_failure,capture_clocks_released,check u_engine[0-3]_lane_after_first_core ss .* FAIL,$(OWN_MAKE) check-capture-clocks TOP=$(RELEASED)/ldpc_top OWN_TOP=$(OWN_BAD)/capture_clocks_released)
	$(call expect_failure,flat_capture_released,check hold_slack_capture ss .* FAIL,$(OWN_MAKE) check-flat-timing FLAT_MODES=capture TOP=$(RELEASED)/ldpc_top OWN_TOP=$(OWN_BAD)/flat_capture_released)
	grep -v '^BENCH PASS' $(GATE_DUTY)/workload.log > $(OWN_BAD)/duty_failed_run.log
	echo 'set "::so::activity(core_clk)" {2e+09 0.5}' > $(OWN_BAD)/duty_no_gates.tcl
	$(call expect_failure,duty_failed_run,did not end with BENCH PASS,python3 flow/gate_duty.py --edges workload=$(OWN_BAD)/duty_failed_run.log)
	$(call expect_failure,duty_no_gate_activity,no activity on the output of [0-9]+ gates,python3 flow/gate_duty.py --activity $(OWN_BAD)/duty_no_gates.tcl --netlist $(ENGINE)/final.v)
	@$(OWN_MAKE) sleep-power-bad-inputs > $(OWN_BAD)/sleep_power.log 2>&1 && grep '^rejected sleep_' $(OWN_BAD)/sleep_power.log \
	|| { echo "ACCEPTED sleep_power ($(OWN_BAD)/sleep_power.log)"; echo sleep_power >> $(OWN_BAD)/accepted; }
	@if [ -f $(OWN_BAD)/accepted ]; then echo "bad inputs accepted: $$(cat $(OWN_BAD)/accepted)"; exit 1; fi
	@echo "every bad input rejected"

# SLEEP-INTERVAL POWER
include sleep_power.mk
