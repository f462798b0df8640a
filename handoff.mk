# HAND-OFF
# The files that chip integration takes, gathered from the build folders that TOP and ENGINE name,
# with the top's constraints of each mode written by the timer, the view checks and a manifest.
# The rules run in a make of their own that reads only this file, because the flow's rules, read
# with other TOP and ENGINE folders, would rebuild the files of those folders.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)_work

ifneq ($(firstword $(MAKEFILE_LIST)),handoff.mk)

.PHONY: handoff handoff-assemble check-views

# The libraries that the Makefile's view rules load at each corner. They must be changed
# together with those rules.
HANDOFF_SETTINGS = --no-print-directory -f handoff.mk TOP=$(TOP) ENGINE=$(ENGINE) \
	HANDOFF=$(HANDOFF) HANDOFF_WORK=$(HANDOFF_WORK) \
	VIEW_LIBS_slow="$(SS_LIBS) $(REPAIR_LIBS) $(MACRO_LIBS)" \
	VIEW_LIBS_typical="$(TT_LIBS) $(subst _SS_,_TT_,$(REPAIR_LIBS)) $(MACRO_LIBS)" \
	VIEW_LIBS_fast="$(FAST_LIBS)" KIT_LEFS="$(TECH_LEF) $(CELL_LEFS) $(REPAIR_LEFS) $(MACRO_LEFS)"

handoff: handoff-views
	@$(MAKE) $(HANDOFF_SETTINGS) assemble

handoff-assemble:
	@$(MAKE) $(HANDOFF_SETTINGS) assemble

check-views:
	@$(MAKE) $(HANDOFF_SETTINGS) views

# BAD VIEWS
# Read by the Makefile's own-checks-bad-inputs, which puts one defect in each copy: a pin's direction in the engine's slow Liberty, a top pin mirrored to the
# other side in the top's LEF, a bus one bit narrower in the top's typical Liberty, the engine's
# slow corner without the SLVT libraries, and the top's GDS without the engine's layout.
VIEW_CHECK_ENGINE = python3 flow/check_views.py pins --level ldpc_engine --def $(ENGINE)/final.def \
	--netlist $(ENGINE)/final.v --lef $(ENGINE_FINAL_VIEWS)/ldpc_engine.lef
VIEW_CHECK_TOP = python3 flow/check_views.py pins --level ldpc_top --def $(TOP)/final.def --netlist $(TOP)/final.v

else

include tools/tools.mk

ifndef VIEW_LIBS_slow
$(error handoff.mk: give VIEW_LIBS_slow, _typical and _fast, or run make handoff-assemble)
endif

.PHONY: assemble views

LEVEL_FOLDER_ldpc_top = $(TOP)
LEVEL_FOLDER_ldpc_engine = $(ENGINE)
CORNERS := slow typical fast
MODES := func shift capture

HANDOFF_FILES := gds/ldpc_top.gds $(foreach level,ldpc_top ldpc_engine,lef/$(level).lef \
	$(foreach corner,$(CORNERS),lib/$(level)_$(corner).lib) netlist/$(level).v netlist/$(level)_synth.v spef/$(level).spef) \
	$(foreach mode,$(MODES),sdc/ldpc_top_$(mode).sdc)
VIEW_CHECKS := $(foreach level,ldpc_top ldpc_engine,$(HANDOFF_WORK)/$(level)_views.log $(HANDOFF_WORK)/$(level)_masters.log) \
	$(HANDOFF_WORK)/ldpc_top_gds.log

assemble: $(HANDOFF)/MANIFEST.rst
views: $(VIEW_CHECKS)

# COPIES
# A copy is made under another name and moved into place, so that an interrupted copy leaves
# nothing behind that looks complete.
define copy
@mkdir -p $(@D)
cp $< $@.partial && mv $@.partial $@
endef

$(HANDOFF)/gds/ldpc_top.gds: $(TOP)/final.gds
	$(copy)

# level_copies,LEVEL
define level_copies
$(HANDOFF)/lef/$(1).lef: $(LEVEL_FOLDER_$(1))/final_views/$(1).lef
	$$(copy)
$(foreach corner,$(CORNERS),
$(HANDOFF)/lib/$(1)_$(corner).lib: $(LEVEL_FOLDER_$(1))/final_views/$(1)_$(corner).lib
	$$(copy)
)
$(HANDOFF)/netlist/$(1).v: $(LEVEL_FOLDER_$(1))/final.v
	$$(copy)
$(HANDOFF)/netlist/$(1)_synth.v: $(LEVEL_FOLDER_$(1))/synth.v
	$$(copy)
$(HANDOFF)/spef/$(1).spef: $(LEVEL_FOLDER_$(1))/final.spef
	$$(copy)
endef
$(foreach level,ldpc_top ldpc_engine,$(eval $(call level_copies,$(level))))

# CONSTRAINTS
# The project's SDC of each mode is read on the routed top and written back by the timer, so
# that a reader without the sign-off's sdc.tcl can take it. The written SDC is then read on the
# handed-off netlist, parasitics and views, and the worst slacks and every port's slacks must
# come out exactly as before.
SDC_WRITE = IN=$(TOP)/final.odb SPEF=$(TOP)/final.spef \
	$(foreach corner,$(CORNERS),LIBS_$(corner)="$(VIEW_LIBS_$(corner)) $(ENGINE)/final_views/ldpc_engine_$(corner).lib") \
	$(LAYOUT) flow/write_handoff_sdc.tcl
SDC_READ = LEVEL=ldpc_top NETLIST=$(HANDOFF)/netlist/ldpc_top.v SPEF=$(HANDOFF)/spef/ldpc_top.spef \
	LEFS="$(KIT_LEFS) $(HANDOFF)/lef/ldpc_engine.lef" \
	$(foreach corner,$(CORNERS),LIBS_$(corner)="$(VIEW_LIBS_$(corner)) $(HANDOFF)/lib/ldpc_engine_$(corner).lib") \
	$(LAYOUT) flow/write_handoff_sdc.tcl

# handoff_sdc,MODE
define handoff_sdc
$(HANDOFF)/sdc/ldpc_top_$(1).sdc: constraints/ldpc_top_$(1).sdc $(TOP)/final.odb $(TOP)/final.spef \
		$(foreach corner,$(CORNERS),$(ENGINE)/final_views/ldpc_engine_$(corner).lib $(HANDOFF)/lib/ldpc_engine_$(corner).lib) \
		$(HANDOFF)/netlist/ldpc_top.v $(HANDOFF)/spef/ldpc_top.spef $(HANDOFF)/lef/ldpc_engine.lef flow/write_handoff_sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	SDC=$$< OUT=$(HANDOFF_WORK)/ldpc_top_$(1).sdc $$(SDC_WRITE) > $(HANDOFF_WORK)/sdc_$(1).log 2>&1 \
	|| (tail -20 $(HANDOFF_WORK)/sdc_$(1).log; exit 1)
	@if grep -nE '^\s*source |at_mean_arrival|mean_clock_arrival|/opt/signoff' $(HANDOFF_WORK)/ldpc_top_$(1).sdc; then \
	echo "handoff sdc $(1): still needs the sign-off's sdc.tcl"; exit 1; fi
	SDC=$(HANDOFF_WORK)/ldpc_top_$(1).sdc $$(SDC_READ) > $(HANDOFF_WORK)/sdc_$(1)_read.log 2>&1 \
	|| (tail -20 $(HANDOFF_WORK)/sdc_$(1)_read.log; exit 1)
	@grep '^timing ' $(HANDOFF_WORK)/sdc_$(1).log > $(HANDOFF_WORK)/sdc_$(1).timing; \
	grep '^timing ' $(HANDOFF_WORK)/sdc_$(1)_read.log > $(HANDOFF_WORK)/sdc_$(1)_read.timing; \
	ports=$$$$(grep -c '^timing port ' $(HANDOFF_WORK)/sdc_$(1).timing); \
	if [ "$$$$ports" -eq 0 ]; then echo "handoff sdc $(1): no timing lines"; exit 1; fi; \
	if ! diff $(HANDOFF_WORK)/sdc_$(1).timing $(HANDOFF_WORK)/sdc_$(1)_read.timing; then \
	echo "handoff sdc $(1): the written SDC times differently"; exit 1; fi; \
	echo "handoff sdc $(1): $$$$(grep -c -- '-reference_pin' $(HANDOFF_WORK)/ldpc_top_$(1).sdc) delays with a reference pin," \
	"$$$$ports ports at $(words $(CORNERS)) corners time the same on the handed-off netlist, PASS" \
	| tee $(HANDOFF_WORK)/sdc_$(1).verdict
	cp $(HANDOFF_WORK)/ldpc_top_$(1).sdc $$@
endef
$(foreach mode,$(MODES),$(eval $(call handoff_sdc,$(mode))))

# VIEW CHECKS
# Pins of the LEF, each Liberty and both netlists against the layout's DEF, every master of the
# routed netlist in the libraries that each corner's view was written with (the engine's view at
# the top), and the top's GDS with the engines merged. A log is kept only when its check passes.
define check_log
> $@.partial 2>&1; status=$$?; cat $@.partial; [ $$status -eq 0 ] && mv $@.partial $@
endef

# view_checks,LEVEL,EXTRA_LIBS
define view_checks
$(HANDOFF_WORK)/$(1)_views.log: $(LEVEL_FOLDER_$(1))/final.def $(HANDOFF)/lef/$(1).lef \
		$(foreach corner,$(CORNERS),$(HANDOFF)/lib/$(1)_$(corner).lib) $(HANDOFF)/netlist/$(1).v \
		$(HANDOFF)/netlist/$(1)_synth.v flow/check_views.py
	@mkdir -p $(HANDOFF_WORK)
	@python3 flow/check_views.py pins --level $(1) --def $(LEVEL_FOLDER_$(1))/final.def --lef $(HANDOFF)/lef/$(1).lef \
	--liberty $(foreach corner,$(CORNERS),$(HANDOFF)/lib/$(1)_$(corner).lib) \
	--netlist $(HANDOFF)/netlist/$(1).v $(HANDOFF)/netlist/$(1)_synth.v $$(check_log)

$(HANDOFF_WORK)/$(1)_masters.log: $(HANDOFF)/netlist/$(1).v $(foreach corner,$(CORNERS),$(2:%=%_$(corner).lib)) \
		flow/check_views.py
	@mkdir -p $(HANDOFF_WORK)
	@python3 flow/check_views.py masters --level $(1) --netlist $(HANDOFF)/netlist/$(1).v \
	$(foreach corner,$(CORNERS),--corner $(corner) $(VIEW_LIBS_$(corner)) $(2:%=%_$(corner).lib)) $$(check_log)
endef
$(eval $(call view_checks,ldpc_top,$(HANDOFF)/lib/ldpc_engine))
$(eval $(call view_checks,ldpc_engine,))

$(HANDOFF_WORK)/ldpc_top_gds.log: $(HANDOFF)/gds/ldpc_top.gds $(TOP)/final.def $(HANDOFF)/netlist/ldpc_top.v flow/check_views.py
	@mkdir -p $(HANDOFF_WORK)
	@$(or $(PYTHON_EXE),python3) flow/check_views.py gds --level ldpc_top --gds $< --def $(TOP)/final.def \
	--netlist $(HANDOFF)/netlist/ldpc_top.v --block ldpc_engine $(check_log)

# MANIFEST
$(HANDOFF)/MANIFEST.rst: $(addprefix $(HANDOFF)/,$(HANDOFF_FILES)) $(VIEW_CHECKS) flow/handoff_manifest.py
	python3 flow/handoff_manifest.py --folder $(HANDOFF) --top ldpc_top --engine ldpc_engine \
	--checks $(VIEW_CHECKS) $(foreach mode,$(MODES),$(HANDOFF_WORK)/sdc_$(mode).verdict) --out $@

endif
