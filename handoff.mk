# HAND-OFF
# The files that chip integration takes, gathered from the build folders that TOP and ENGINE name,
# with each level's constraints of each mode written by the timer, the view checks and a manifest.
# The rules run in a make of their own that reads only this file, because the flow's rules, read
# with other TOP and ENGINE folders, would rebuild the files of those folders.
HANDOFF ?= $(BUILD)/handoff
HANDOFF_WORK ?= $(HANDOFF)_work

ifneq ($(firstword $(MAKEFILE_LIST)),handoff.mk)

.PHONY: handoff handoff-assemble check-views check-handoff-sdc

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

check-handoff-sdc:
	@$(MAKE) $(HANDOFF_SETTINGS) check-sdc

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

.PHONY: assemble views check-sdc

LEVEL_FOLDER_ldpc_top = $(TOP)
LEVEL_FOLDER_ldpc_engine = $(ENGINE)
CORNERS := slow typical fast
MODES := func shift capture

# The engine's test modes take the lane clock pin's source latency for the corner, so each has one
# SDC a corner.
TOP_SDCS := $(foreach mode,$(MODES),ldpc_top_$(mode))
ENGINE_SDCS := ldpc_engine_func $(foreach mode,shift capture,$(foreach corner,$(CORNERS),ldpc_engine_$(mode)_$(corner)))
HANDOFF_SDCS := $(TOP_SDCS) $(ENGINE_SDCS)

HANDOFF_FILES := gds/ldpc_top.gds $(foreach level,ldpc_top ldpc_engine,lef/$(level).lef \
	$(foreach corner,$(CORNERS),lib/$(level)_$(corner).lib) netlist/$(level).v netlist/$(level)_synth.v spef/$(level).spef) \
	$(HANDOFF_SDCS:%=sdc/%.sdc)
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
# The project's SDC of each mode is read on the routed level and written back by the timer, so
# that a reader without the sign-off's sdc.tcl can take it. The written SDC is then read on the
# handed-off netlist, parasitics and views, and the worst slacks and the slacks of every port and
# every timing endpoint must come out exactly as before.
SDC_CORNERS_ldpc_top_func := $(CORNERS)
SDC_CORNERS_ldpc_top_shift := $(CORNERS)
SDC_CORNERS_ldpc_top_capture := $(CORNERS)
SDC_CORNERS_ldpc_engine_func := $(CORNERS)

SDC_SOURCES_ldpc_top_func := constraints/ldpc_top_func.sdc
SDC_SOURCES_ldpc_top_shift := constraints/ldpc_top_shift.sdc
SDC_SOURCES_ldpc_top_capture := constraints/ldpc_top_capture.sdc
SDC_SOURCES_ldpc_engine_func := constraints/ldpc_engine_func.sdc constraints/ldpc_engine_crossings.sdc

# The engine's test modes are those of release 1.2, with the lane clock pin's source latency read
# at each corner from the latency file, as the sign-off reads them.
ENGINE_TEST_SOURCES_shift := constraints/ldpc_engine_shift_balanced.sdc constraints/ldpc_engine_shift_balanced_crossings.sdc
ENGINE_TEST_SOURCES_capture := constraints/ldpc_engine_capture.sdc constraints/ldpc_engine_capture_crossings.sdc
ENGINE_LATENCY := constraints/ldpc_engine_capture_latency.tcl
$(foreach mode,shift capture,$(foreach corner,$(CORNERS),\
$(eval SDC_CORNERS_ldpc_engine_$(mode)_$(corner) := $(corner))\
$(eval SDC_SOURCES_ldpc_engine_$(mode)_$(corner) := $(ENGINE_TEST_SOURCES_$(mode)) $(ENGINE_LATENCY))\
$(eval SDC_ENV_ldpc_engine_$(mode)_$(corner) := SIGNOFF_ROLE=$(corner) CAPTURE_LATENCY=$(ENGINE_LATENCY))))

# What each level is read with: the routed database for writing, the handed-off files for reading.
SDC_WRITE_ldpc_top = IN=$(TOP)/final.odb SPEF=$(TOP)/final.spef \
	$(foreach corner,$(CORNERS),LIBS_$(corner)="$(VIEW_LIBS_$(corner)) $(ENGINE)/final_views/ldpc_engine_$(corner).lib")
SDC_READ_ldpc_top = LEVEL=ldpc_top NETLIST=$(HANDOFF)/netlist/ldpc_top.v SPEF=$(HANDOFF)/spef/ldpc_top.spef \
	LEFS="$(KIT_LEFS) $(HANDOFF)/lef/ldpc_engine.lef" \
	$(foreach corner,$(CORNERS),LIBS_$(corner)="$(VIEW_LIBS_$(corner)) $(HANDOFF)/lib/ldpc_engine_$(corner).lib")
SDC_INPUTS_ldpc_top := $(TOP)/final.odb $(TOP)/final.spef $(HANDOFF)/netlist/ldpc_top.v $(HANDOFF)/spef/ldpc_top.spef \
	$(HANDOFF)/lef/ldpc_engine.lef \
	$(foreach corner,$(CORNERS),$(ENGINE)/final_views/ldpc_engine_$(corner).lib $(HANDOFF)/lib/ldpc_engine_$(corner).lib)

SDC_WRITE_ldpc_engine = IN=$(ENGINE)/final.odb SPEF=$(ENGINE)/final.spef \
	$(foreach corner,$(CORNERS),LIBS_$(corner)="$(VIEW_LIBS_$(corner))")
SDC_READ_ldpc_engine = LEVEL=ldpc_engine NETLIST=$(HANDOFF)/netlist/ldpc_engine.v SPEF=$(HANDOFF)/spef/ldpc_engine.spef \
	LEFS="$(KIT_LEFS)" $(foreach corner,$(CORNERS),LIBS_$(corner)="$(VIEW_LIBS_$(corner))")
SDC_INPUTS_ldpc_engine := $(ENGINE)/final.odb $(ENGINE)/final.spef $(HANDOFF)/netlist/ldpc_engine.v \
	$(HANDOFF)/spef/ldpc_engine.spef

# sdc_read,NAME,LEVEL,SDC,FOLDER
# Reads an SDC on the handed-off files and compares its timing with that of the project's SDC.
define sdc_read
SDC=$(3) CORNERS="$(SDC_CORNERS_$(1))" $(SDC_READ_$(2)) $(LAYOUT) flow/write_handoff_sdc.tcl \
	> $(4)/sdc_$(1)_read.log 2>&1 || (tail -20 $(4)/sdc_$(1)_read.log; exit 1)
@grep '^timing ' $(4)/sdc_$(1)_read.log > $(4)/sdc_$(1)_read.timing; \
if ! diff $(HANDOFF_WORK)/sdc_$(1).timing $(4)/sdc_$(1)_read.timing > $(4)/sdc_$(1).diff; then \
head -20 $(4)/sdc_$(1).diff; \
echo "handoff sdc $(1): $(3) times differently, $$(grep -c '^>' $(4)/sdc_$(1).diff) lines differ, FAIL"; exit 1; fi
endef

# handoff_sdc,NAME,LEVEL
define handoff_sdc
$(HANDOFF)/sdc/$(1).sdc: $(SDC_SOURCES_$(1)) $(SDC_INPUTS_$(2)) flow/write_handoff_sdc.tcl
	@mkdir -p $$(@D) $(HANDOFF_WORK)
	$(SDC_ENV_$(1)) SDC=$$< OUT=$(HANDOFF_WORK)/$(1).sdc CORNERS="$(SDC_CORNERS_$(1))" $$(SDC_WRITE_$(2)) \
	$(LAYOUT) flow/write_handoff_sdc.tcl > $(HANDOFF_WORK)/sdc_$(1).log 2>&1 || (tail -20 $(HANDOFF_WORK)/sdc_$(1).log; exit 1)
	@if grep -nE '^\s*source |at_mean_arrival|mean_clock_arrival|/opt/signoff|env\(' $(HANDOFF_WORK)/$(1).sdc; then \
	echo "handoff sdc $(1): still needs the sign-off's sdc.tcl or an environment variable"; exit 1; fi
	@grep '^timing ' $(HANDOFF_WORK)/sdc_$(1).log > $(HANDOFF_WORK)/sdc_$(1).timing; \
	ports=$$$$(grep -c '^timing port ' $(HANDOFF_WORK)/sdc_$(1).timing); \
	endpoints=$$$$(grep -c '^timing endpoint ' $(HANDOFF_WORK)/sdc_$(1).timing); \
	if [ "$$$$ports" -eq 0 ] || [ "$$$$endpoints" -eq 0 ]; then echo "handoff sdc $(1): no timing lines"; exit 1; fi
	$$(call sdc_read,$(1),$(2),$(HANDOFF_WORK)/$(1).sdc,$(HANDOFF_WORK))
	@echo "handoff sdc $(1): $$$$(grep -c -- '-reference_pin' $(HANDOFF_WORK)/$(1).sdc) delays with a reference pin," \
	"$$$$(grep -c '^timing port ' $(HANDOFF_WORK)/sdc_$(1).timing) ports and" \
	"$$$$(grep -c '^timing endpoint ' $(HANDOFF_WORK)/sdc_$(1).timing) endpoints at $(words $(SDC_CORNERS_$(1)))" \
	"$(if $(filter 1,$(words $(SDC_CORNERS_$(1)))),corner,corners) time the same on the handed-off netlist, PASS" \
	| tee $(HANDOFF_WORK)/sdc_$(1).verdict
	cp $(HANDOFF_WORK)/$(1).sdc $$@
endef
$(foreach name,$(TOP_SDCS),$(eval $(call handoff_sdc,$(name),ldpc_top)))
$(foreach name,$(ENGINE_SDCS),$(eval $(call handoff_sdc,$(name),ldpc_engine)))

# A handed-off SDC read again against the timing that its rule recorded, with the logs in
# SDC_FOLDER. The Makefile's own-checks-bad-inputs gives it a copy with one defect.
check-sdc:
	@test -f $(HANDOFF_WORK)/sdc_$(SDC_NAME).timing || { echo "handoff sdc $(SDC_NAME): no timing from make handoff"; exit 1; }
	@mkdir -p $(SDC_FOLDER)
	$(call sdc_read,$(SDC_NAME),$(SDC_LEVEL),$(SDC_FILE),$(SDC_FOLDER))
	@echo "handoff sdc $(SDC_NAME): $(SDC_FILE) times the same, PASS"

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
	--checks $(VIEW_CHECKS) $(HANDOFF_SDCS:%=$(HANDOFF_WORK)/sdc_%.verdict) --out $@

endif
