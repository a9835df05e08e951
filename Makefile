# ============================================================================
# Makefile : build flow of Ruyigi-ILV
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eo pipefail -c

ROOT        := $(abspath $(dir $(firstword $(MAKEFILE_LIST))))
BUILD       := $(ROOT)/build
FLOW_HOME   ?= /opt/orfs/flow
STAMP       := flow/common/stamp.sh

.PHONY: all ci signoff clean-part FORCE
all: part-report part-final part-views

ci:
	scripts/ci.sh

# ----------------------------------------------------------------------------
# Release run
# ----------------------------------------------------------------------------
# Release 1.1 from the checkout: the partition and the released top to GDS,
# each signed off, then the read-back ECO on the released top's database, its
# sign-off and the project's own checks on the ECO's data. Every step runs
# whatever the one before gave, and the target fails if any failed. The
# partition's and the released top's sign-offs run beside the flows that
# follow them, and each sign-off run records its figures in runs/signoff.csv.
# The top's sign-off starts once the partition's has ended, because its
# check levels reads the partition's run, which empties its folder first.
# Each step's start and end go to build/release/steps.log.
RELEASE_LOG := $(BUILD)/release

signoff:
	@mkdir -p $(RELEASE_LOG); : > $(RELEASE_LOG)/steps.log; failed=""; \
	step() { echo "$$1 start $$(date -u +%FT%TZ)" >> $(RELEASE_LOG)/steps.log; }; \
	done_step() { echo "$$1 end $$(date -u +%FT%TZ) $$2" >> $(RELEASE_LOG)/steps.log; }; \
	signed_off() { [ "$$(tail -n 1 $$1 | cut -d ' ' -f 1-2)" = "SIGNOFF PASS" ]; }; \
	step partition-flow; \
	if $(MAKE) --no-print-directory part-final part-views part-report; then done_step partition-flow pass; \
	else done_step partition-flow fail; failed="$$failed partition-flow"; fi; \
	step signoff-ilv_part; \
	( signoff run signoff/ilv_part.toml --record -j 4 > $(RELEASE_LOG)/signoff_ilv_part.log 2>&1 ) & part_job=$$!; \
	step top-flow; \
	if $(MAKE) --no-print-directory top-final; then done_step top-flow pass; \
	else done_step top-flow fail; failed="$$failed top-flow"; fi; \
	step signoff-ruyigi_ilv; \
	( while kill -0 $$part_job 2>/dev/null; do sleep 10; done; \
	  signoff run signoff/ruyigi_ilv.toml --record -j 4 > $(RELEASE_LOG)/signoff_ruyigi_ilv.log 2>&1 ) & top_job=$$!; \
	step eco-readback; \
	if $(MAKE) --no-print-directory top-eco-readback; then done_step eco-readback pass; \
	else done_step eco-readback fail; failed="$$failed eco-readback"; fi; \
	wait $$part_job; cat $(RELEASE_LOG)/signoff_ilv_part.log; \
	if signed_off $(RELEASE_LOG)/signoff_ilv_part.log; then done_step signoff-ilv_part pass; \
	else done_step signoff-ilv_part fail; failed="$$failed signoff-ilv_part"; fi; \
	wait $$top_job; cat $(RELEASE_LOG)/signoff_ruyigi_ilv.log; \
	if signed_off $(RELEASE_LOG)/signoff_ruyigi_ilv.log; then done_step signoff-ruyigi_ilv pass; \
	else done_step signoff-ruyigi_ilv fail; failed="$$failed signoff-ruyigi_ilv"; fi; \
	step signoff-ruyigi_ilv_readback; \
	signoff run signoff/ruyigi_ilv_readback.toml --record -j 8 2>&1 | tee $(RELEASE_LOG)/signoff_ruyigi_ilv_readback.log; \
	if signed_off $(RELEASE_LOG)/signoff_ruyigi_ilv_readback.log; then done_step signoff-ruyigi_ilv_readback pass; \
	else done_step signoff-ruyigi_ilv_readback fail; failed="$$failed signoff-ruyigi_ilv_readback"; fi; \
	step own-checks; \
	if $(MAKE) --no-print-directory checks-readback; then done_step own-checks pass; \
	else done_step own-checks fail; failed="$$failed own-checks"; fi; \
	cat $(RELEASE_LOG)/steps.log; \
	if [ -n "$$failed" ]; then echo "RELEASE RUN FAIL:$$failed"; exit 1; fi; \
	echo "RELEASE RUN PASS"

# ============================================================================
# Partition ilv_part
# ============================================================================

PART_BUILD    := $(BUILD)/ilv_part
PART_RESULTS  := $(PART_BUILD)/results
PART_REPORTS  := $(PART_BUILD)/reports
PART_LOGS     := $(PART_BUILD)/logs
PART_STAMPS   := $(PART_BUILD)/stamps
PART_VIEWS    := $(PART_BUILD)/views
PART_CONFIG   := flow/ilv_part/config.mk
PART_BACKEND  := flow/ilv_part/backend.mk
PART_SIGNOFF  := $(PART_BUILD)/signoff
PART_SDC      := sdc/ilv_part.func.sdc sdc/ilv_part.shift.sdc

PART_RTL      := $(addprefix rtl/, ilv_pkg.sv ilv_part.sv pt_in.sv pt_cls.sv pt_scl.sv \
                   pt_wr.sv pt_rd.sv pt_ct.sv pt_out.sv ilv_sram.sv ilv_clkgate.sv)

# Six threads, fixed, so that runs repeat exactly. DFFHQx4 has no scan twin,
# and RVT is loaded for the port drivers of the constraints only. The
# platform overwrites DONT_USE_CELLS unless it comes from the command line.
PART_THREADS  := 6
PART_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

PART_ORFS_VARS = DESIGN_CONFIG=$(ROOT)/$(PART_CONFIG) \
                 PROJECT_ROOT=$(ROOT) \
                 WORK_HOME=$(PART_BUILD) \
                 RESULTS_DIR=$(PART_RESULTS) \
                 REPORTS_DIR=$(PART_REPORTS) \
                 LOG_DIR=$(PART_LOGS) \
                 OBJECTS_DIR=$(PART_BUILD)/objects \
                 NUM_CORES=$(PART_THREADS) \
                 DONT_USE_CELLS='$(PART_DONT_USE)'
PART_ORFS      = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(PART_ORFS_VARS)

# Tool versions count as settings, so a new tool reruns every stage.
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null | tail -n 1) $(shell yosys -V 2>/dev/null)
PART_SETTINGS  = "threads=$(PART_THREADS)" "dont_use=$(PART_DONT_USE)" "tools=$(TOOL_VERSIONS)"

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# Each stage reruns when the content of its inputs or its settings change,
# never on dates alone: the checkout is laid anew while build/ survives.
$(PART_STAMPS)/synth: FORCE
	@$(STAMP) $@ $(PART_RTL) $(PART_CONFIG) $(PART_SETTINGS)

$(PART_STAMPS)/floorplan: FORCE
	@$(STAMP) $@ $(PART_CONFIG) sdc/ilv_part.func.sdc flow/ilv_part/floorplan.tcl flow/ilv_part/pdn.tcl \
	    flow/ilv_part/scan_swap.tcl flow/common/scan.tcl $(PART_SETTINGS)

$(PART_STAMPS)/place: FORCE
	@$(STAMP) $@ $(PART_CONFIG) flow/ilv_part/scan_stitch.tcl flow/common/scan.tcl \
	    flow/common/global_connect.tcl $(PART_SETTINGS)

$(PART_STAMPS)/cts: FORCE
	@$(STAMP) $@ $(PART_BACKEND) sdc/ilv_part.func.sdc flow/ilv_part/clock_prepare.tcl flow/ilv_part/clock.tcl \
	    flow/common/clock_report.tcl $(PART_SETTINGS)

$(PART_STAMPS)/grt: FORCE
	@$(STAMP) $@ $(PART_BACKEND) flow/ilv_part/route.tcl flow/common/clock_report.tcl $(PART_SETTINGS)

$(PART_STAMPS)/route: FORCE
	@$(STAMP) $@ $(PART_BACKEND) $(PART_SETTINGS)

$(PART_STAMPS)/eco: FORCE
	@$(STAMP) $@ $(PART_BACKEND) sdc/ilv_part.func.sdc sdc/ilv_part.shift.sdc flow/ilv_part/eco.tcl \
	    flow/ilv_part/eco_check.tcl flow/common/extract.tcl "eco_hold_ps=$(PART_ECO_HOLD_PS)" $(PART_SETTINGS)

$(PART_STAMPS)/final: FORCE
	@$(STAMP) $@ $(PART_BACKEND) $(PART_SETTINGS)

$(PART_STAMPS)/report: FORCE
	@$(STAMP) $@ $(PART_SDC) flow/common/report_stage.tcl flow/common/report_units.tcl \
	    flow/common/report_final.tcl flow/common/clock_report.tcl flow/common/save_image.tcl $(PART_SETTINGS)

$(PART_STAMPS)/views: FORCE
	@$(STAMP) $@ sdc/ilv_part.func.sdc flow/common/write_views.tcl $(PART_SETTINGS)

$(PART_STAMPS)/check: FORCE
	@$(STAMP) $@ $(PART_CONFIG) $(PART_SDC) flow/common/check_gpl.tcl scripts/check_floorplan.tcl \
	    $(PART_SETTINGS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
.PHONY: part-synth
part-synth: $(PART_RESULTS)/1_synth.odb $(PART_REPORTS)/synth_units.rpt $(PART_BUILD)/signoff/synth.v

$(PART_RESULTS)/1_synth.odb: $(PART_STAMPS)/synth
	$(PART_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(PART_BUILD)/signoff/synth.v: $(PART_RESULTS)/1_synth.odb
	mkdir -p $(dir $@)
	cp $(PART_RESULTS)/1_2_yosys.v $@

$(PART_REPORTS)/synth_units.rpt: $(PART_RESULTS)/1_synth.odb $(PART_STAMPS)/report
	REPORT_ODB=$< REPORT_FILE=$@ $(PART_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_units.tcl \
	    RUN_LOG_NAME_STEM=synth_units
	test -s $@

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# floorplan.tcl places the SRAMs, pins and taps inside the first step, so the
# stock macro placement and tap steps are left out.
.PHONY: part-floorplan
part-floorplan: $(PART_RESULTS)/2_floorplan.odb

$(PART_RESULTS)/2_floorplan.odb: $(PART_RESULTS)/1_synth.odb $(PART_STAMPS)/floorplan
	cp sdc/ilv_part.func.sdc $(PART_RESULTS)/1_synth.sdc
	$(PART_ORFS) do-2_1_floorplan
	cp $(PART_RESULTS)/2_1_floorplan.odb $(PART_RESULTS)/2_3_floorplan_tapcell.odb
	$(PART_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
.PHONY: part-place part-gpl
part-place: $(PART_RESULTS)/3_place.odb
part-gpl: $(PART_RESULTS)/3_3_place_gp.odb

$(PART_RESULTS)/3_3_place_gp.odb: $(PART_RESULTS)/2_floorplan.odb $(PART_STAMPS)/place
	$(PART_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

$(PART_RESULTS)/3_place.odb: $(PART_RESULTS)/3_3_place_gp.odb
	$(PART_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# ----------------------------------------------------------------------------
# Reports of the placed partition
# ----------------------------------------------------------------------------
.PHONY: part-report
part-report: $(PART_REPORTS)/place/timing_slow.rpt $(PART_REPORTS)/place/timing_fast.rpt \
             $(PART_REPORTS)/place/units.rpt $(PART_BUILD)/ilv_part_place.png

$(PART_REPORTS)/place/timing_%.rpt: $(PART_RESULTS)/3_place.odb $(PART_STAMPS)/report
	mkdir -p $(dir $@)
	REPORT_ODB=$< REPORT_FILE=$@ REPORT_CORNER=$* REPORT_SDC=$(ROOT)/sdc/ilv_part.func.sdc \
	    $(PART_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=place_timing_$*
	grep -q '^wns ' $@

$(PART_REPORTS)/place/units.rpt: $(PART_RESULTS)/3_place.odb $(PART_STAMPS)/report
	mkdir -p $(dir $@)
	REPORT_ODB=$< REPORT_FILE=$@ $(PART_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_units.tcl \
	    RUN_LOG_NAME_STEM=place_units
	test -s $@

$(PART_BUILD)/ilv_part_place.png: $(PART_RESULTS)/3_place.odb $(PART_STAMPS)/report
	IMAGE_ODB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(PART_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=place_image
	test -s $@

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# clock_prepare.tcl takes the SRAM clock pins off the net before the tree,
# and clock.tcl hangs them on the register tree, repairs timing against the
# constraints read again and gives the trunk its rule.
.PHONY: part-cts
part-cts: $(PART_RESULTS)/4_cts.odb

$(PART_RESULTS)/4_cts.odb: $(PART_RESULTS)/3_place.odb $(PART_STAMPS)/cts
	$(PART_ORFS) do-4_1_cts do-4_cts
	grep -q '^slow ' $(PART_REPORTS)/4_clock.rpt

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
.PHONY: part-grt part-route
part-grt: $(PART_RESULTS)/5_1_grt.odb
part-route: $(PART_RESULTS)/5_route.odb

$(PART_RESULTS)/5_1_grt.odb: $(PART_RESULTS)/4_cts.odb $(PART_STAMPS)/grt
	$(PART_ORFS) do-5_1_grt
	grep -q '^slow ' $(PART_REPORTS)/5_grt.rpt

$(PART_RESULTS)/5_3_fillcell.odb: $(PART_RESULTS)/5_1_grt.odb $(PART_STAMPS)/route
	$(PART_ORFS) do-5_2_route do-5_3_fillcell
	test -s $@

# Hold ECO of the routed partition against its extraction (eco.tcl), then
# one session a corner and mode on the new route (eco_check.tcl). The route
# passes on only when each meets setup and hold with no slew or capacitance
# miss and the router left no violation; a route that needs no repair passes
# on unchanged and is checked the same way.
PART_ECO_HOLD_PS := 8

$(PART_RESULTS)/5_route.odb: $(PART_RESULTS)/5_3_fillcell.odb $(PART_STAMPS)/eco
	rm -f $@ $(PART_RESULTS)/5_4_eco.odb $(PART_REPORTS)/eco_check.rpt $(PART_REPORTS)/5_route_drc_eco.rpt
	ECO_PRE_ODB=5_3_fillcell.odb ECO_PRE_SDC=5_1_grt.sdc ECO_HOLD_MARGIN_PS=$(PART_ECO_HOLD_PS) \
	    ECO_REPORT=$(PART_REPORTS)/eco.rpt \
	    $(PART_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ilv_part/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $(PART_RESULTS)/5_4_eco.odb
	test -s $(PART_RESULTS)/eco_after.spef
	for run in "slow func" "fast func" "typical func" "slow shift" "fast shift" "typical shift"; do \
	    set -- $$run; \
	    CHECK_CORNER=$$1 CHECK_MODE=$$2 CHECK_ODB=$(PART_RESULTS)/5_4_eco.odb \
	    CHECK_SPEF=$(PART_RESULTS)/eco_after.spef \
	    $(PART_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ilv_part/eco_check.tcl RUN_LOG_NAME_STEM=5_5_eco_check_$$1_$$2 \
	        > $(PART_REPORTS)/eco_check_$$1_$$2.log 2>&1 || exit 1; \
	    grep -q '^complete$$' $(PART_REPORTS)/eco_check_$$1_$$2.log || exit 1; \
	    grep '^RESULT ' $(PART_REPORTS)/eco_check_$$1_$$2.log >> $(PART_REPORTS)/eco_check.rpt; \
	done
	drc=$(PART_REPORTS)/5_route_drc.rpt; [ -f $(PART_REPORTS)/5_route_drc_eco.rpt ] && drc=$(PART_REPORTS)/5_route_drc_eco.rpt; \
	router=0; if [ -f $$drc ]; then router=$$(grep -c 'violation type' $$drc || true); fi; \
	echo "RESULT route all router_violations $$router" >> $(PART_REPORTS)/eco_check.rpt
	cat $(PART_REPORTS)/eco.rpt $(PART_REPORTS)/eco_check.rpt
	awk '$$1 != "RESULT" { bad = 1 } \
	     $$4 ~ /_ps$$/ && $$5 < 0 { bad = 1 } \
	     $$4 ~ /violations$$/ && $$5 != 0 { bad = 1 } \
	     END { exit bad }' $(PART_REPORTS)/eco_check.rpt
	test $$(grep -c '^RESULT ' $(PART_REPORTS)/eco_check.rpt) -eq 25
	cp $(PART_RESULTS)/5_4_eco.sdc $(PART_RESULTS)/5_route.sdc
	cp $(PART_RESULTS)/5_4_eco.odb $@

# ----------------------------------------------------------------------------
# Final database, GDS and reports
# ----------------------------------------------------------------------------
# The stock final step extracts once and writes 6_final.spef. The report
# reads that SPEF for each corner, since a single read leaves the fast
# corner's hold a few picoseconds off.
.PHONY: part-final
part-final: $(PART_SIGNOFF)/final.odb $(PART_SIGNOFF)/final.gds $(PART_SIGNOFF)/synth.v \
            $(PART_REPORTS)/final/timing.rpt $(PART_REPORTS)/final/units.rpt $(PART_BUILD)/ilv_part_route.png

$(PART_RESULTS)/6_final.odb: $(PART_RESULTS)/5_route.odb $(PART_STAMPS)/final
	QT_QPA_PLATFORM=offscreen $(PART_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -s $(PART_RESULTS)/6_final.spef

# Streamed from the results folder, where the layer map's LEF paths point.
$(PART_RESULTS)/6_final.gds: $(PART_RESULTS)/6_final.odb
	$(PART_ORFS) do-gds
	test -s $@

$(PART_SIGNOFF)/final.odb: $(PART_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $< $@

$(PART_SIGNOFF)/final.gds: $(PART_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(PART_REPORTS)/final/timing.rpt: $(PART_RESULTS)/6_final.odb $(PART_STAMPS)/report
	mkdir -p $(dir $@)
	REPORT_ODB=$< REPORT_SPEF=$(PART_RESULTS)/6_final.spef REPORT_FILE=$@ \
	    REPORT_SDC=$(ROOT)/sdc/ilv_part.func.sdc \
	    $(PART_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_final.tcl RUN_LOG_NAME_STEM=final_timing
	grep -q '^slow ' $@

$(PART_REPORTS)/final/units.rpt: $(PART_RESULTS)/6_final.odb $(PART_STAMPS)/report
	mkdir -p $(dir $@)
	REPORT_ODB=$< REPORT_FILE=$@ $(PART_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_units.tcl \
	    RUN_LOG_NAME_STEM=final_units
	test -s $@

$(PART_BUILD)/ilv_part_route.png: $(PART_RESULTS)/6_final.odb $(PART_STAMPS)/report
	IMAGE_ODB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(PART_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=route_image
	test -s $@

# ----------------------------------------------------------------------------
# Views for the top level
# ----------------------------------------------------------------------------
# From the routed database and its extracted parasitics, one OpenROAD session
# a corner, so that each model carries its own corner's delays, and from
# constraints without set_driving_cell, so that the clock port's driver is
# not counted into every arc.
.PHONY: part-views
part-views: $(PART_VIEWS)/ilv_part.lef $(PART_VIEWS)/ilv_part_slow.lib $(PART_VIEWS)/ilv_part_fast.lib \
            $(PART_VIEWS)/ilv_part_typical.lib

$(PART_VIEWS)/ilv_part.sdc: $(PART_STAMPS)/views
	mkdir -p $(dir $@)
	{ echo "# Generated by make part-views from sdc/ilv_part.func.sdc, without its drivers."; \
	  grep -v '^set_driving_cell' sdc/ilv_part.func.sdc; } > $@

$(PART_VIEWS)/ilv_part_%.lib: $(PART_RESULTS)/6_final.odb $(PART_VIEWS)/ilv_part.sdc $(PART_STAMPS)/views
	VIEW_ODB=$< VIEW_SPEF=$(PART_RESULTS)/6_final.spef VIEW_SDC=$(PART_VIEWS)/ilv_part.sdc \
	    VIEW_CORNER=$* VIEW_DIR=$(PART_VIEWS) \
	    $(PART_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$*
	test -s $@

$(PART_VIEWS)/ilv_part.lef: $(PART_VIEWS)/ilv_part_slow.lib
	test -s $@

# The hand-off copies in views/ilv_part, which the top is built from and
# which are committed. The sign-off configuration of the top compares them
# with the built ones ([[rebuilt]]).
.PHONY: part-publish
part-publish: part-views
	cp $(PART_VIEWS)/ilv_part.lef $(PART_VIEWS)/ilv_part_slow.lib $(PART_VIEWS)/ilv_part_fast.lib \
	    $(PART_VIEWS)/ilv_part_typical.lib views/ilv_part/

# ----------------------------------------------------------------------------
# Continuous integration: flow through global placement
# ----------------------------------------------------------------------------
# Fails on an unconstrained endpoint, a constraint that matches nothing, an
# illegal macro or an unconnected supply, and on a missing or unread report.
.PHONY: ci-part-gpl check-floorplan
ci-part-gpl: $(PART_BUILD)/ci/gpl.rpt
	@grep -E '^(FAIL|result)' $< || true
	grep -q '^result pass$$' $<

$(PART_BUILD)/ci/gpl.odb: $(PART_RESULTS)/3_3_place_gp.odb
	mkdir -p $(dir $@)
	cp $< $@

$(PART_BUILD)/ci/gpl_%.rpt: $(PART_BUILD)/ci/gpl.odb $(PART_STAMPS)/check
	rm -f $@
	CHECK_ODB=$< CHECK_REPORT=$@ CHECK_MODE=$* CHECK_SDC=$(ROOT)/sdc/ilv_part.$*.sdc \
	    $(PART_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/check_gpl.tcl RUN_LOG_NAME_STEM=ci_gpl_$*

# Each mode's report must be complete and free of misses.
$(PART_BUILD)/ci/gpl.rpt: $(PART_BUILD)/ci/gpl_func.rpt $(PART_BUILD)/ci/gpl_shift.rpt
	cat $^ > $@
	result=pass; \
	for part in $^; do \
	    if [ "$$(tail -n 1 $$part)" != complete ] || grep -q '^FAIL' $$part; then result=fail; fi; \
	done; \
	echo "result $$result" >> $@

# The floorplan and scan targets, on the database that CI placed.
CHECK_ODB ?= $(PART_BUILD)/ci/gpl.odb

check-floorplan: $(CHECK_ODB) $(PART_STAMPS)/check
	mkdir -p $(PART_BUILD)/ci
	rm -f $(PART_BUILD)/ci/floorplan.rpt
	CHECK_ODB=$(CHECK_ODB) CHECK_REPORT=$(PART_BUILD)/ci/floorplan.rpt \
	    $(PART_ORFS) run RUN_SCRIPT=$(ROOT)/scripts/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan
	@grep -E '^(FAIL|result)' $(PART_BUILD)/ci/floorplan.rpt || true
	grep -q '^result pass$$' $(PART_BUILD)/ci/floorplan.rpt

# ----------------------------------------------------------------------------
# Hand-off views of both levels
# ----------------------------------------------------------------------------
# The package in build/views, its list and the figures of the integration
# notes (rules at the end of flow/ruyigi_ilv/rules.mk), checked as the chip
# reads it. It takes the databases that the last sign-off run of each level
# read and builds none of them, so it follows make signoff.
.PHONY: views
views: views-package

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
clean-part:
	rm -rf $(PART_BUILD)

FORCE:

# ============================================================================
# Top level ruyigi_ilv
# ============================================================================
-include flow/ruyigi_ilv/rules.mk
-include scripts/checks/rules.mk
-include scripts/sheets/rules.mk
-include flow/readback/rules.mk
-include scripts/records/rules.mk
