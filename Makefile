# ----------------------------------------------------------------------------
# Makefile  Build flow of the tce block
# ----------------------------------------------------------------------------

KIT       ?= sky130hd
THREADS   ?= 4
# Detailed routing runs alone on the machine, with its own thread count
DROUTE_THREADS ?= 14
SEED      ?= 42
PLACE_TIMING_DRIVEN ?= 0

BUILD     ?= build/tce
LOGS      := $(BUILD)/logs
STAMPS    := $(BUILD)/stamps
REPORTS   := $(BUILD)/reports
VIEWS     := $(BUILD)/views
KIT_VIEWS := build/kit/$(KIT)
SYNTH_OUT := build/$(KIT)/synth

SRAM      := sky130_sram_2kbyte_1rw1r_32x512_8
SDC_FUNC  ?= constraints/tce_func.sdc
SDC_SHIFT ?= constraints/tce_shift.sdc
NETLIST   ?= $(BUILD)/1_synth.v

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

OPENROAD  := openroad -no_init -no_splash -exit -threads $(THREADS)
ODB_PY    := openroad -python -no_init -no_splash
PYTHON    ?= python3

export BUILD_DIR := $(BUILD)
export SDC_FILE  := $(SDC_FUNC)
export NETLIST THREADS SEED KIT PLACE_TIMING_DRIVEN

RTL       := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard rtl/kit/$(KIT)/*.sv))
SETTINGS  := flow/settings.tcl flow/common.tcl flow/kit/$(KIT).tcl
SRAM_VIEW := $(KIT_VIEWS)/$(SRAM).lef $(KIT_VIEWS)/$(SRAM).lib
SDC_ALL   := $(SDC_FUNC) $(SDC_SHIFT) $(wildcard constraints/*.sdc constraints/kit/*.sdc)

.PHONY: all synth floorplan place trial-route image cts route capacity-test eco finish signoff views check-views ci ci-function \
        ci-flow ci-early signoff-run signoff-scripts signoff-ihp checks check-floorplan check-flow-func check-flow-shift port-record clean FORCE
.DELETE_ON_ERROR:

all: finish

# ============================================================================
# Content stamps
# ============================================================================

# A stamp is rewritten only when the content of its inputs or the run
# settings change, so a stage reruns on content and never on dates.
define stamp
	@mkdir -p $(@D) $(LOGS) $(REPORTS)
	@{ sha256sum $(filter-out FORCE,$^); echo "threads $(THREADS) seed $(SEED) kit $(KIT) timing $(PLACE_TIMING_DRIVEN)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(@F) changed"; fi
endef

FORCE:

# ============================================================================
# Kit views and synthesis
# ============================================================================

$(STAMPS)/kit: FORCE flow/sram_views.py
	$(stamp)

$(SRAM_VIEW) &: $(STAMPS)/kit
	$(PYTHON) flow/sram_views.py --out $(KIT_VIEWS) > $(LOGS)/0_kit.log

$(STAMPS)/synth: FORCE $(RTL) flow/synth.tcl flow/kit/$(KIT).tcl $(SRAM_VIEW)
	$(stamp)

$(BUILD)/1_synth.v: $(STAMPS)/synth
	OUT=$(SYNTH_OUT) yosys -c flow/synth.tcl > $(LOGS)/1_synth.log
	cp $(SYNTH_OUT)/tce.v $@

synth: $(BUILD)/1_synth.v

# ============================================================================
# Floorplan
# ============================================================================

$(STAMPS)/floorplan: FORCE $(NETLIST) $(SETTINGS) $(SRAM_VIEW) \
        flow/floorplan.tcl flow/scan.py flow/macros.py flow/pins.py flow/pdn.tcl
	$(stamp)

$(BUILD)/2_floorplan.odb: $(STAMPS)/floorplan
	$(OPENROAD) flow/floorplan.tcl > $(LOGS)/2_1_floorplan.log
	$(ODB_PY) flow/scan.py swap $(BUILD)/2_1_floorplan.odb $(BUILD)/2_1_scan.odb > $(LOGS)/2_1_scan.log
	$(ODB_PY) flow/macros.py $(BUILD)/2_1_scan.odb $(BUILD)/2_2_macros.odb > $(LOGS)/2_2_macros.log
	$(ODB_PY) flow/pins.py $(BUILD)/2_2_macros.odb $(BUILD)/2_3_pins.odb > $(LOGS)/2_3_pins.log
	$(OPENROAD) flow/pdn.tcl > $(LOGS)/2_4_pdn.log

floorplan: $(BUILD)/2_floorplan.odb

# ============================================================================
# Placement
# ============================================================================

$(STAMPS)/global: FORCE $(BUILD)/2_floorplan.odb $(SETTINGS) $(SDC_ALL) flow/guides.py flow/place.tcl flow/scan.py
	$(stamp)

$(BUILD)/3_2_scan.odb: $(STAMPS)/global
	$(ODB_PY) flow/guides.py $(BUILD)/2_floorplan.odb $(BUILD)/3_0_guides.odb > $(LOGS)/3_0_guides.log
	PLACE_STEP=global $(OPENROAD) flow/place.tcl > $(LOGS)/3_1_global.log
	$(ODB_PY) flow/scan.py stitch $(BUILD)/3_1_global.odb $@ $(REPORTS)/scan_chains.txt > $(LOGS)/3_2_scan.log

$(STAMPS)/legal: FORCE $(BUILD)/3_2_scan.odb $(SETTINGS) $(SDC_ALL) flow/place.tcl
	$(stamp)

$(BUILD)/3_2_legal.odb: $(STAMPS)/legal
	PLACE_STEP=legal $(OPENROAD) flow/place.tcl > $(LOGS)/3_2_legal.log

$(STAMPS)/place: FORCE $(BUILD)/3_2_scan.odb $(SETTINGS) $(SDC_ALL) flow/place.tcl flow/fanout_tree.tcl
	$(stamp)

$(BUILD)/3_place.odb: $(STAMPS)/place
	PLACE_STEP=detail $(OPENROAD) flow/place.tcl > $(LOGS)/3_3_place.log

place: $(BUILD)/3_place.odb
	$(MAKE) checks CHECK_ODB=$(BUILD)/3_place.odb

# Judges the channels of a placed design; nothing downstream reads it.
trial-route: $(BUILD)/3_place.odb
	PLACE_STEP=trial $(OPENROAD) flow/place.tcl > $(LOGS)/3_4_trial_route.log
	cat $(REPORTS)/3_place_route.summary

IMAGE_ODB ?= $(BUILD)/3_place.odb

image:
	IMAGE_ODB=$(IMAGE_ODB) IMAGE_PNG=$(REPORTS)/$(basename $(notdir $(IMAGE_ODB))).png \
	    QT_QPA_PLATFORM=offscreen openroad -no_init -no_splash -gui flow/image.tcl > $(LOGS)/image.log 2>&1

# ============================================================================
# Checks
# ============================================================================

CHECK_ODB ?= $(BUILD)/3_place.odb
CHECK_REPAIRED ?= 1

# Each check only reads the database, so make -j runs them side by side.
checks: check-floorplan check-flow-func check-flow-shift

check-floorplan:
	CHECK_REPAIRED=$(CHECK_REPAIRED) $(ODB_PY) scripts/check_floorplan.py $(CHECK_ODB) 2>&1 | tee $(LOGS)/check_floorplan.log

check-flow-func:
	CHECK_ODB=$(CHECK_ODB) SDC_FILE=$(SDC_FUNC) $(OPENROAD) scripts/check_flow.tcl 2>&1 \
	    | tee $(LOGS)/check_flow_func.log

check-flow-shift:
	CHECK_ODB=$(CHECK_ODB) SDC_FILE=$(SDC_SHIFT) $(OPENROAD) scripts/check_flow.tcl 2>&1 \
	    | tee $(LOGS)/check_flow_shift.log

# ============================================================================
# Continuous integration
# ============================================================================

# The function checks need no netlist, so they run beside the flow.
ci-function:
	/usr/bin/python3 -m pytest -q model
	bash scripts/check_xstate.sh
	bash scripts/check_internal.sh
	bash scripts/check_link.sh
	signoff run signoff/tce.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci-function

# CI places without timing weights, because the checks judge structure
# and one timing-driven pass takes half an hour. It runs through global
# placement and scan stitching, legalized without the repair, where the
# rows are legal and the supplies connected.
ci-flow:
	$(MAKE) $(BUILD)/3_2_legal.odb PLACE_TIMING_DRIVEN=0
	$(MAKE) checks ci-early CHECK_ODB=$(BUILD)/3_2_legal.odb CHECK_REPAIRED=0

ci-early:
	signoff run signoff/tce.toml --early $(CHECK_ODB) --out build/signoff/ci-early

# A failing check lets the others run to their end (-k), so each one
# reports, and the target still fails.
ci:
	$(MAKE) -k -j 4 --output-sync=target ci-function ci-flow

# ============================================================================
# Clock tree, routing and finish
# ============================================================================

$(STAMPS)/cts: FORCE $(BUILD)/3_place.odb $(SETTINGS) $(SDC_ALL) flow/cts.tcl flow/cts_shift.tcl flow/clock_balance.tcl
	$(stamp)

# The trees and the repair in mode func, then the hold repair in mode
# shift; the database of the stage is the second one's, timed in func.
$(BUILD)/4_cts.odb: $(STAMPS)/cts
	$(OPENROAD) flow/cts.tcl > $(LOGS)/4_1_cts.log
	SDC_FILE=$(SDC_SHIFT) $(OPENROAD) flow/cts_shift.tcl > $(LOGS)/4_2_shift.log
	cp $(BUILD)/4_2_shift.odb $@

cts: $(BUILD)/4_cts.odb

ROUTE_SETTINGS := $(SETTINGS) flow/route_settings.tcl

$(STAMPS)/global-route: FORCE $(BUILD)/4_cts.odb $(ROUTE_SETTINGS) $(SDC_ALL) flow/route.tcl flow/trunk_rule.tcl
	$(stamp)

$(BUILD)/5_1_global.odb: $(STAMPS)/global-route
	$(OPENROAD) flow/route.tcl > $(LOGS)/5_1_global_route.log

# The route gate's capacity test: the same global route with a further
# 10% of every layer's capacity held back (specification, section 10.4).
# It keeps only its log and reports.
$(REPORTS)/5_1_capacity_test.summary: $(STAMPS)/global-route
	ROUTE_CAPACITY_CUT=0.10 $(OPENROAD) flow/route.tcl > $(LOGS)/5_1_capacity_test.log

capacity-test: $(REPORTS)/5_1_capacity_test.summary

# The detailed router's thread count is an input of its stage.
$(STAMPS)/droute-threads: FORCE
	@mkdir -p $(@D)
	@echo "detailed-route threads $(DROUTE_THREADS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/route: FORCE $(BUILD)/5_1_global.odb $(ROUTE_SETTINGS) $(SDC_ALL) flow/detail_route.tcl \
        $(STAMPS)/droute-threads
	$(stamp)

$(BUILD)/5_route.odb: $(STAMPS)/route
	THREADS=$(DROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(DROUTE_THREADS) \
	    flow/detail_route.tcl > $(LOGS)/5_2_detail_route.log

route: $(BUILD)/5_route.odb

# The ECO stage on the routed database, in three steps of their own:
# the clock mends and their reroute (eco_clock.tcl), the extraction of
# the result (eco_extract.tcl), and the timing and antenna rounds on
# those parasitics (eco.tcl). The steps that route run at the detailed
# router's thread count.
$(STAMPS)/eco-clock: FORCE $(BUILD)/5_route.odb $(ROUTE_SETTINGS) $(SDC_ALL) flow/eco_clock.tcl \
        flow/eco_lib.tcl flow/clock_mends.tcl flow/clock_balance.tcl flow/trunk_rule.tcl \
        $(STAMPS)/droute-threads
	$(stamp)

$(BUILD)/5_3_eco_clock.odb: $(STAMPS)/eco-clock
	THREADS=$(DROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(DROUTE_THREADS) \
	    flow/eco_clock.tcl > $(LOGS)/5_3_eco_clock.log

$(STAMPS)/eco-extract: FORCE $(BUILD)/5_3_eco_clock.odb $(ROUTE_SETTINGS) $(SDC_ALL) flow/eco_extract.tcl
	$(stamp)

$(REPORTS)/5_eco_slow.spef $(REPORTS)/5_eco_fast.spef &: $(STAMPS)/eco-extract
	$(OPENROAD) flow/eco_extract.tcl > $(LOGS)/5_4_eco_extract.log

$(STAMPS)/eco: FORCE $(BUILD)/5_3_eco_clock.odb $(REPORTS)/5_eco_slow.spef $(REPORTS)/5_eco_fast.spef \
        $(ROUTE_SETTINGS) $(SDC_ALL) flow/eco.tcl flow/eco_lib.tcl $(STAMPS)/droute-threads
	$(stamp)

$(BUILD)/5_eco.odb: $(STAMPS)/eco
	THREADS=$(DROUTE_THREADS) openroad -no_init -no_splash -exit -threads $(DROUTE_THREADS) \
	    flow/eco.tcl > $(LOGS)/5_5_eco.log

eco: $(BUILD)/5_eco.odb

$(STAMPS)/finish: FORCE $(BUILD)/5_eco.odb $(ROUTE_SETTINGS) $(SDC_ALL) flow/finish.tcl flow/stream.py
	$(stamp)

$(BUILD)/6_final.odb $(BUILD)/6_final.gds &: $(STAMPS)/finish
	FINISH_STEP=final $(OPENROAD) flow/finish.tcl > $(LOGS)/6_final.log

finish: $(BUILD)/6_final.gds

# ============================================================================
# Hand-off views and sign-off
# ============================================================================

VIEW_CORNERS := slow typical fast
VIEW_SPEF    := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tce_$(corner).spef)
VIEW_LIB     := $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/tce_$(corner).lib)
VIEW_FILES   := $(VIEWS)/tce.gds $(VIEWS)/tce.lef $(VIEWS)/tce.v $(VIEW_SPEF) \
                $(VIEWS)/tce_func.sdc $(VIEWS)/tce_shift.sdc $(VIEW_LIB)
VIEW_SESSION := FINISH_STEP=views $(OPENROAD) flow/finish.tcl

$(STAMPS)/views: FORCE $(BUILD)/6_final.odb $(ROUTE_SETTINGS) $(SDC_ALL) $(SRAM_VIEW) flow/finish.tcl
	$(stamp)

$(VIEWS)/tce.gds: $(BUILD)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/tce.lef $(VIEWS)/tce.v &: $(STAMPS)/views
	VIEW_STEP=abstract $(VIEW_SESSION) > $(LOGS)/7_1_abstract.log

$(VIEWS)/tce_%.spef: $(STAMPS)/views
	VIEW_STEP=extract VIEW_CORNER=$* $(VIEW_SESSION) > $(LOGS)/7_2_extract_$*.log

$(VIEWS)/tce_func.sdc $(VIEWS)/tce_model.sdc &: $(VIEW_SPEF)
	VIEW_STEP=constraints VIEW_MODE=func $(VIEW_SESSION) > $(LOGS)/7_3_constraints_func.log

$(VIEWS)/tce_shift.sdc: $(VIEW_SPEF)
	VIEW_STEP=constraints VIEW_MODE=shift $(VIEW_SESSION) > $(LOGS)/7_3_constraints_shift.log

# One session for each corner
$(VIEWS)/tce_%.lib: $(VIEWS)/tce_%.spef $(VIEWS)/tce_model.sdc
	VIEW_STEP=model VIEW_CORNER=$* $(VIEW_SESSION) > $(LOGS)/7_4_model_$*.log

views: $(VIEW_FILES)

# Port paths of each corner's model against the routed block, under the
# functional constraints and under the model's own without derates
check-views: views
	for corner in $(VIEW_CORNERS); do \
	    VIEW_CORNER=$$corner VIEW_SOURCE=model sta -no_init -no_splash -exit \
	        scripts/check_views.tcl > $(LOGS)/7_5_check_$${corner}_model.log || exit 1; \
	    for sdc in func model; do \
	        VIEW_CORNER=$$corner VIEW_SOURCE=block VIEW_SDC=$$sdc $(OPENROAD) \
	            scripts/check_views.tcl > $(LOGS)/7_5_check_$${corner}_block_$$sdc.log || exit 1; \
	    done; \
	done
	cat $(foreach corner,$(VIEW_CORNERS),$(REPORTS)/views_$(corner)_*.txt) > $(REPORTS)/views_ports.txt

# The own scripts read only the final database or the RTL, so they run
# beside the sign-off command, which takes about an hour; each reports,
# and any failure fails the target. A floorplan check that fails is open,
# not a failure of the target, when a project row of signoff/pending
# lists it with its figure (scripts/check_floorplan.py).
signoff: $(BUILD)/6_final.gds
	$(MAKE) -k -j 3 --output-sync=target signoff-run signoff-scripts signoff-ihp

# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that moves
# the figures
SIGNOFF_ARGS ?=

signoff-run:
	signoff run signoff/tce.toml $(SIGNOFF_ARGS)

# Every script runs to its end even when one before it fails; a failure
# of any of them fails the target.
signoff-scripts:
	status=0; \
	$(MAKE) -k checks CHECK_ODB=$(BUILD)/6_final.odb || status=1; \
	bash scripts/check_xstate.sh || status=1; \
	bash scripts/check_internal.sh || status=1; \
	bash scripts/check_link.sh || status=1; \
	bash scripts/check_scan.sh $(BUILD)/6_final.odb || status=1; \
	exit $$status

signoff-ihp:
	status=0; \
	bash scripts/check_ihp_netlist.sh || status=1; \
	$(MAKE) port-record || status=1; \
	exit $$status

# The IHP netlist goes to its own folder, so the sky130hd stages keep theirs
port-record: synth
	KIT=ihp-sg13g2 OUT=build/ihp-sg13g2/synth yosys -c flow/synth.tcl > $(LOGS)/1_synth_ihp.log
	$(PYTHON) scripts/port_record.py

clean:
	rm -rf $(BUILD)
