# ============================================================================
# rules.mk : make targets of the top level ruyigi_ilv
# ============================================================================
# Included by the project's Makefile, which gives ROOT, BUILD, FLOW_HOME,
# STAMP, TOOL_VERSIONS, FORCE and the partition's views.

TOP_BUILD   := $(BUILD)/ruyigi_ilv
TOP_RESULTS := $(TOP_BUILD)/results
TOP_REPORTS := $(TOP_BUILD)/reports
TOP_LOGS    := $(TOP_BUILD)/logs
TOP_STAMPS  := $(TOP_BUILD)/stamps
TOP_CONFIG  := flow/ruyigi_ilv/config.mk
TOP_BACKEND := flow/ruyigi_ilv/backend.mk
TOP_SIGNOFF := $(TOP_BUILD)/signoff
TOP_PART_GDS := $(BUILD)/ilv_part/signoff/final.gds
TOP_SDC     := sdc/ruyigi_ilv.func.sdc sdc/ruyigi_ilv.shift.sdc
TOP_FLOW_SDC := sdc/ruyigi_ilv.flow.sdc sdc/ruyigi_ilv.func.sdc

TOP_RTL     := $(addprefix rtl/, ilv_pkg.sv ilv_clkgate.sv spn_in.sv spn_cfg.sv spn_rot.sv \
                 spn_relay.sv ruyigi_ilv.sv)

# The partition's views. The top is built from the committed hand-off copies
# in views/ilv_part, which make part-publish refreshes from the routed
# partition and the sign-off configuration compares with the built ones.
PART_VIEW_DIR ?= views/ilv_part
TOP_VIEW_DIR  := $(abspath $(PART_VIEW_DIR))
TOP_VIEW_LEF  := $(TOP_VIEW_DIR)/ilv_part.lef
TOP_VIEW_LIBS := $(addprefix $(TOP_VIEW_DIR)/, ilv_part_slow.lib ilv_part_fast.lib)
TOP_VIEWS     := $(TOP_VIEW_LEF) $(TOP_VIEW_LIBS)
TOP_PART_TYPICAL := $(TOP_VIEW_DIR)/ilv_part_typical.lib

# Six threads, fixed, so that runs repeat exactly. The platform overwrites
# DONT_USE_CELLS unless it comes from the command line: DFFHQx4 has no scan
# twin, and RVT is loaded for the port drivers of the constraints only.
TOP_THREADS  := 6
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_* *_ASAP7_75t_R

TOP_ORFS_VARS = DESIGN_CONFIG=$(ROOT)/$(TOP_CONFIG) \
                WORK_HOME=$(TOP_BUILD) \
                RESULTS_DIR=$(TOP_RESULTS) \
                REPORTS_DIR=$(TOP_REPORTS) \
                LOG_DIR=$(TOP_LOGS) \
                OBJECTS_DIR=$(TOP_BUILD)/objects \
                NUM_CORES=$(TOP_THREADS) \
                PART_VIEWS=$(TOP_VIEW_DIR) \
                PART_GDS=$(TOP_PART_GDS) \
                DONT_USE_CELLS='$(TOP_DONT_USE)'
TOP_ORFS      = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(TOP_ORFS_VARS)
TOP_SETTINGS  = "threads=$(TOP_THREADS)" "dont_use=$(TOP_DONT_USE)" "tools=$(TOOL_VERSIONS)"

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# The partition's views enter by content too, so a rebuilt partition with
# the same views reruns nothing here. Synthesis and the floorplan read the
# abstract only (the Liberty makes a black box of the partition, whose
# timing synthesis does not use); placement is the first stage that times
# through the partition, so a new timing view reruns from there.
$(TOP_STAMPS)/synth: $(TOP_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_RTL) $(TOP_CONFIG) $(TOP_FLOW_SDC) $(TOP_VIEW_LEF) $(TOP_SETTINGS)

$(TOP_STAMPS)/floorplan: $(TOP_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_CONFIG) $(TOP_VIEW_LEF) flow/ruyigi_ilv/outline.tcl flow/ruyigi_ilv/floorplan.tcl \
	    flow/ruyigi_ilv/pdn.tcl flow/ruyigi_ilv/bump_array.tcl flow/common/scan.tcl $(TOP_SETTINGS)

$(TOP_STAMPS)/place: $(TOP_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_CONFIG) $(TOP_FLOW_SDC) $(TOP_VIEW_LIBS) flow/ruyigi_ilv/scan_stitch.tcl \
	    flow/ruyigi_ilv/region_members.tcl flow/common/scan.tcl flow/common/global_connect.tcl $(TOP_SETTINGS)

$(TOP_STAMPS)/cts: FORCE
	@$(STAMP) $@ $(TOP_BACKEND) $(TOP_FLOW_SDC) flow/ruyigi_ilv/clock_prepare.tcl flow/ruyigi_ilv/clock.tcl \
	    flow/ruyigi_ilv/clock_levels.tcl flow/common/clock_report.tcl $(TOP_SETTINGS)

$(TOP_STAMPS)/grt: FORCE
	@$(STAMP) $@ $(TOP_BACKEND) flow/ruyigi_ilv/route.tcl flow/ruyigi_ilv/fastroute.tcl flow/ruyigi_ilv/clock_levels.tcl \
	    flow/ruyigi_ilv/route_prepare.tcl flow/ruyigi_ilv/partition_hold.tcl \
	    flow/common/clock_report.tcl $(TOP_SETTINGS)

$(TOP_STAMPS)/route: FORCE
	@$(STAMP) $@ $(TOP_BACKEND) $(TOP_SETTINGS)

$(TOP_STAMPS)/eco: FORCE
	@$(STAMP) $@ $(TOP_BACKEND) $(TOP_FLOW_SDC) flow/ruyigi_ilv/eco.tcl flow/ruyigi_ilv/eco_extract.tcl flow/ruyigi_ilv/clock_levels.tcl \
	    flow/ruyigi_ilv/partition_hold.tcl \
	    flow/ruyigi_ilv/fastroute.tcl flow/common/clock_report.tcl $(TOP_PART_TYPICAL) $(TOP_SETTINGS)

$(TOP_STAMPS)/final: FORCE
	@$(STAMP) $@ $(TOP_BACKEND) $(TOP_SETTINGS)

$(TOP_STAMPS)/report: FORCE
	@$(STAMP) $@ $(TOP_SDC) flow/common/report_stage.tcl flow/common/report_units.tcl \
	    flow/common/save_image.tcl flow/common/clock_report.tcl flow/ruyigi_ilv/report_paths.tcl \
	    flow/ruyigi_ilv/report_timing.tcl flow/ruyigi_ilv/clock_levels.tcl flow/ruyigi_ilv/congestion_image.tcl \
	    $(TOP_SETTINGS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# The spine alone, with each partition a black box from its Liberty view.
.PHONY: top-synth
top-synth: $(TOP_RESULTS)/1_synth.odb $(TOP_BUILD)/synth/synth.v $(TOP_BUILD)/signoff/synth.v \
           $(TOP_REPORTS)/synth_units.rpt

$(TOP_RESULTS)/1_synth.odb: $(TOP_STAMPS)/synth
	$(TOP_ORFS) do-yosys-canonicalize do-yosys do-1_synth

$(TOP_BUILD)/synth/synth.v $(TOP_BUILD)/signoff/synth.v: $(TOP_RESULTS)/1_synth.odb
	mkdir -p $(dir $@)
	cp $(TOP_RESULTS)/1_2_yosys.v $@

# CI: synthesis alone, from the views in PART_VIEW_DIR.
.PHONY: ci-top-synth
ci-top-synth: $(TOP_BUILD)/synth/synth.v

$(TOP_REPORTS)/synth_units.rpt: $(TOP_RESULTS)/1_synth.odb flow/common/report_units.tcl
	REPORT_ODB=$< REPORT_FILE=$@ $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_units.tcl \
	    RUN_LOG_NAME_STEM=synth_units
	test -s $@

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# outline.tcl sizes the die from the partition's LEF before the stock step
# makes it, and floorplan.tcl places the partitions, regions and pins after.
.PHONY: top-floorplan
top-floorplan: $(TOP_RESULTS)/2_floorplan.odb $(TOP_REPORTS)/bumps.toml

$(TOP_RESULTS)/2_floorplan.odb: $(TOP_RESULTS)/1_synth.odb $(TOP_STAMPS)/floorplan
	$(TOP_ORFS) do-floorplan

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
.PHONY: top-place
top-place: $(TOP_RESULTS)/3_place.odb $(TOP_REPORTS)/place/timing_slow.rpt \
           $(TOP_REPORTS)/place/timing_fast.rpt $(TOP_REPORTS)/place/paths_slow.rpt \
           $(TOP_REPORTS)/place/paths_fast.rpt $(TOP_REPORTS)/place/units.rpt \
           $(TOP_BUILD)/ruyigi_ilv_place.png

$(TOP_RESULTS)/3_place.odb: $(TOP_RESULTS)/2_floorplan.odb $(TOP_STAMPS)/place
	$(TOP_ORFS) do-place

# ----------------------------------------------------------------------------
# Reports of the placed top
# ----------------------------------------------------------------------------
$(TOP_REPORTS)/place/timing_%.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/report
	mkdir -p $(dir $@)
	REPORT_ODB=$< REPORT_FILE=$@ REPORT_CORNER=$* REPORT_SDC=$(ROOT)/sdc/ruyigi_ilv.func.sdc \
	    $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_stage.tcl RUN_LOG_NAME_STEM=place_timing_$*
	grep -q '^wns ' $@

$(TOP_REPORTS)/place/paths_%.rpt: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/report
	mkdir -p $(dir $@)
	REPORT_ODB=$< REPORT_FILE=$@ REPORT_CORNER=$* REPORT_SDC=$(ROOT)/sdc/ruyigi_ilv.func.sdc \
	    $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/report_paths.tcl RUN_LOG_NAME_STEM=place_paths_$*
	grep -q '^complete$$' $@

$(TOP_REPORTS)/place/units.rpt: $(TOP_RESULTS)/3_place.odb flow/common/report_units.tcl
	mkdir -p $(dir $@)
	REPORT_ODB=$< REPORT_FILE=$@ $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_units.tcl \
	    RUN_LOG_NAME_STEM=place_units
	test -s $@

# At 0.12 um a pixel, a row is two pixels high and every cell is drawn.
$(TOP_BUILD)/ruyigi_ilv_place.png: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/report
	IMAGE_ODB=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.12 QT_QPA_PLATFORM=offscreen \
	    $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=place_image
	test -s $@

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# clock_prepare.tcl takes the partitions' clock pins off the net before the
# tree, and clock.tcl gives them their branch, balances the levels, repairs
# timing against the constraints read again and gives the trunk its rule.
.PHONY: top-cts
top-cts: $(TOP_RESULTS)/4_cts.odb $(TOP_REPORTS)/cts/timing.rpt

$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_place.odb $(TOP_STAMPS)/cts
	$(TOP_ORFS) do-4_1_cts do-4_cts
	grep -q '^slow ' $(TOP_REPORTS)/4_clock.rpt

$(TOP_REPORTS)/cts/timing.rpt: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/report
	mkdir -p $(dir $@)
	REPORT_ODB=$< REPORT_FILE=$@ REPORT_SDC=$(ROOT)/sdc/ruyigi_ilv.func.sdc \
	    $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/report_timing.tcl RUN_LOG_NAME_STEM=cts_timing
	grep -q '^complete$$' $@

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
.PHONY: top-grt top-route
top-grt: $(TOP_RESULTS)/5_1_grt.odb
top-route: $(TOP_RESULTS)/5_route.odb

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_STAMPS)/grt
	$(TOP_ORFS) do-5_1_grt
	grep -q '^slow ' $(TOP_REPORTS)/5_clock.rpt

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/route
	$(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# ----------------------------------------------------------------------------
# ECO of the routed top
# ----------------------------------------------------------------------------
# eco.tcl extracts the routed database and repairs slew, capacitance, setup,
# hold and clock-pin slew against it at the slow, fast and typical corners,
# takes the trunk rule off nets that the router left with rule misses and
# routes every signal net again. eco_check.tcl then times the new route one
# corner a session, and the route passes on only without a miss. The ECO
# works in a folder of its own, from which the final stage runs.
TOP_ECO         := $(TOP_BUILD)/eco
TOP_ECO_RESULTS := $(TOP_ECO)/results
TOP_ECO_REPORTS := $(TOP_ECO)/reports
TOP_ECO_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(TOP_ORFS_VARS) \
                   RESULTS_DIR=$(TOP_ECO_RESULTS) REPORTS_DIR=$(TOP_ECO_REPORTS) LOG_DIR=$(TOP_ECO)/logs

.PHONY: top-eco
top-eco: $(TOP_ECO_RESULTS)/5_route.odb

$(TOP_ECO_RESULTS)/5_4_eco_routed.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/eco
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS) $(TOP_ECO)/logs
	cp $(TOP_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_route_pre_eco.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route_pre_eco.sdc
	rm -f $@ $(TOP_ECO_RESULTS)/5_route.odb $(TOP_ECO_REPORTS)/5_route_drc.rpt
	ECO_PRE_ODB=5_route_pre_eco.odb ECO_PRE_SDC=5_route_pre_eco.sdc ECO_DRC=$(TOP_REPORTS)/5_route_drc.rpt \
	    ECO_PART_TYPICAL_LIB=$(TOP_PART_TYPICAL) ECO_REPORT=$(TOP_ECO_REPORTS)/eco.rpt \
	    $(TOP_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $@

# The route passes on to the final stage only when every corner, each in a
# session of its own, meets setup, hold, slew and capacitance, and the
# router left no violation.
$(TOP_STAMPS)/eco_check: FORCE
	@$(STAMP) $@ $(TOP_FLOW_SDC) flow/ruyigi_ilv/eco_check.tcl $(TOP_PART_TYPICAL) $(TOP_SETTINGS)

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_ECO_RESULTS)/5_4_eco_routed.odb $(TOP_STAMPS)/eco_check
	rm -f $@ $(TOP_ECO_REPORTS)/eco_check.rpt
	for corner in slow fast typical; do \
	    CHECK_CORNER=$$corner CHECK_ODB=$< CHECK_SPEF=$(TOP_ECO_RESULTS)/eco_after.spef \
	    ECO_PART_TYPICAL_LIB=$(TOP_PART_TYPICAL) \
	    $(TOP_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/eco_check.tcl RUN_LOG_NAME_STEM=5_5_eco_check_$$corner \
	        > $(TOP_ECO_REPORTS)/eco_check_$$corner.log 2>&1 || exit 1; \
	    grep -q '^complete$$' $(TOP_ECO_REPORTS)/eco_check_$$corner.log || exit 1; \
	    grep '^RESULT ' $(TOP_ECO_REPORTS)/eco_check_$$corner.log >> $(TOP_ECO_REPORTS)/eco_check.rpt; \
	done
	router=0; if [ -f $(TOP_ECO_REPORTS)/5_route_drc.rpt ]; then \
	    router=$$(grep -c 'violation type' $(TOP_ECO_REPORTS)/5_route_drc.rpt || true); fi; \
	echo "RESULT route router_violations $$router" >> $(TOP_ECO_REPORTS)/eco_check.rpt
	cat $(TOP_ECO_REPORTS)/eco_check.rpt
	awk '$$1 != "RESULT" { bad = 1 } \
	     $$3 ~ /_ps$$/ && $$4 < 0 { bad = 1 } \
	     $$3 ~ /violations$$/ && $$4 != 0 { bad = 1 } \
	     END { exit bad }' $(TOP_ECO_REPORTS)/eco_check.rpt
	test $$(grep -c '^RESULT ' $(TOP_ECO_REPORTS)/eco_check.rpt) -eq 13
	cp $< $@
	cp $(TOP_ECO_RESULTS)/5_4_eco_routed.sdc $(TOP_ECO_RESULTS)/5_route.sdc

# ----------------------------------------------------------------------------
# Final database, GDS and reports
# ----------------------------------------------------------------------------
# The stock final step extracts once and writes 6_final.spef, which the
# report reads for each corner. The GDS takes the partition's own GDS as the
# cell of its four instances. Both come from the ECO's folder.
TOP_FINAL      := $(TOP_ECO_RESULTS)
TOP_FINAL_ORFS  = $(TOP_ECO_ORFS)

.PHONY: top-final
top-final: $(TOP_SIGNOFF)/final.odb $(TOP_SIGNOFF)/final.gds $(TOP_SIGNOFF)/synth.v \
           $(TOP_REPORTS)/final/timing.rpt $(TOP_REPORTS)/final/units.rpt $(TOP_REPORTS)/bumps.toml \
           $(TOP_BUILD)/ruyigi_ilv_route.png $(TOP_BUILD)/ruyigi_ilv_congestion.png \
           $(TOP_REPORTS)/final/scan_enable.rpt

$(TOP_FINAL)/6_final.odb: $(TOP_FINAL)/5_route.odb $(TOP_STAMPS)/final
	QT_QPA_PLATFORM=offscreen $(TOP_FINAL_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -s $(TOP_FINAL)/6_final.spef

# Streamed from the results folder, where the layer map's LEF paths point.
$(TOP_FINAL)/6_final.gds: $(TOP_FINAL)/6_final.odb $(TOP_PART_GDS)
	$(TOP_FINAL_ORFS) do-gds
	test -s $@

$(TOP_SIGNOFF)/final.odb: $(TOP_FINAL)/6_final.odb
	mkdir -p $(dir $@)
	cp $< $@

$(TOP_SIGNOFF)/final.gds: $(TOP_FINAL)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(TOP_REPORTS)/final/timing.rpt: $(TOP_FINAL)/6_final.odb $(TOP_STAMPS)/report
	mkdir -p $(dir $@)
	REPORT_ODB=$< REPORT_SPEF=$(TOP_FINAL)/6_final.spef REPORT_FILE=$@ \
	    REPORT_SDC=$(ROOT)/sdc/ruyigi_ilv.func.sdc \
	    $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/report_timing.tcl RUN_LOG_NAME_STEM=final_timing
	grep -q '^complete$$' $@

# Worst arrival and slew of the scan-enable tree at SS, with scan_en free.
$(TOP_STAMPS)/scan_enable: FORCE
	@$(STAMP) $@ sdc/ruyigi_ilv.shift.sdc flow/ruyigi_ilv/report_scan_enable.tcl $(TOP_SETTINGS)

$(TOP_REPORTS)/final/scan_enable.rpt: $(TOP_FINAL)/6_final.odb $(TOP_STAMPS)/scan_enable
	mkdir -p $(dir $@)
	REPORT_ODB=$< REPORT_SPEF=$(TOP_FINAL)/6_final.spef REPORT_FILE=$@ \
	    REPORT_SDC=$(ROOT)/sdc/ruyigi_ilv.shift.sdc \
	    $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/report_scan_enable.tcl RUN_LOG_NAME_STEM=final_scan_enable
	grep -q '^complete$$' $@

$(TOP_REPORTS)/final/units.rpt: $(TOP_FINAL)/6_final.odb flow/common/report_units.tcl
	mkdir -p $(dir $@)
	REPORT_ODB=$< REPORT_FILE=$@ $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/report_units.tcl \
	    RUN_LOG_NAME_STEM=final_units
	test -s $@

$(TOP_BUILD)/ruyigi_ilv_route.png: $(TOP_FINAL)/6_final.odb $(TOP_STAMPS)/report
	IMAGE_ODB=$< IMAGE_FILE=$@ IMAGE_RESOLUTION=0.12 QT_QPA_PLATFORM=offscreen \
	    $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=route_image
	test -s $@

# Global-route congestion of the routed top, from the guides kept in the
# database.
$(TOP_BUILD)/ruyigi_ilv_congestion.png: $(TOP_RESULTS)/5_1_grt.odb $(TOP_STAMPS)/report
	IMAGE_ODB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/congestion_image.tcl RUN_LOG_NAME_STEM=congestion_image
	test -s $@

# ----------------------------------------------------------------------------
# Power feed points
# ----------------------------------------------------------------------------
# The M9 points under each bump, for the sign-off configuration's sources.
.PHONY: top-bumps
top-bumps: $(TOP_REPORTS)/bumps.toml

$(TOP_REPORTS)/bumps.toml: $(TOP_RESULTS)/2_floorplan.odb flow/ruyigi_ilv/bumps.tcl flow/ruyigi_ilv/bump_array.tcl
	mkdir -p $(dir $@)
	BUMPS_ODB=$< BUMPS_FILE=$@ $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/bumps.tcl \
	    RUN_LOG_NAME_STEM=bumps
	test -s $@

# ----------------------------------------------------------------------------
# Cleaning
# ----------------------------------------------------------------------------
.PHONY: clean-top
clean-top:
	rm -rf $(TOP_BUILD)

# ============================================================================
# Hand-off views
# ============================================================================
# The package for chip integration, in build/views. Each file comes from the
# final database that the level's sign-off configuration names, or from the
# level's last sign-off run, and nothing here rebuilds them: make signoff
# comes first. The stamps hold the content of the sources, so a view is
# written again for a new database and never for a new date alone.
VIEWS         := $(BUILD)/views
VIEWS_WORK    := $(VIEWS)/work
VIEWS_STAMPS  := $(VIEWS_WORK)/stamps
VIEWS_CORNERS := slow typical fast
VIEWS_MODES   := func shift

signoff_file   = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"][sys.argv[2]])' $(1) $(2))
signoff_corner = $(if $(filter slow,$(1)),SS,$(if $(filter fast,$(1)),FF,TT))

# Runs and commits, named by the release run
VIEWS_CHECKOUT    := $(shell git describe --always --dirty=+changes 2>/dev/null)
VIEWS_PART_RUN    ?=
VIEWS_TOP_RUN     ?=
VIEWS_PART_COMMIT ?= $(VIEWS_CHECKOUT)
VIEWS_TOP_COMMIT  ?= $(VIEWS_CHECKOUT)

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------
# Liberty and constraints are timed with the flow's extraction of the final
# database, as the partition's views that the top was built from. The
# netlist and the SPEF of each corner are sign-off's own export and
# extraction of that database, which its LVS and timing read.
VIEWS_PART_ODB    := $(call signoff_file,signoff/ilv_part.toml,odb)
VIEWS_PART_GDS    := $(call signoff_file,signoff/ilv_part.toml,gds)
VIEWS_PART_SPEF   := build/ilv_part/results/6_final.spef
VIEWS_PART_OUT    := build/signoff/ilv_part
VIEWS_PART_MODELS := $(addprefix build/ilv_part/views/, ilv_part.lef ilv_part_slow.lib \
                       ilv_part_typical.lib ilv_part_fast.lib)

VIEWS_TOP_ODB     := $(call signoff_file,signoff/ruyigi_ilv.toml,odb)
VIEWS_TOP_GDS     := $(call signoff_file,signoff/ruyigi_ilv.toml,gds)
VIEWS_TOP_SPEF    := $(patsubst $(ROOT)/%,%,$(TOP_FINAL))/6_final.spef
VIEWS_TOP_OUT     := build/signoff/ruyigi_ilv
VIEWS_TOP_TIMING  := $(patsubst $(ROOT)/%,%,$(TOP_REPORTS))/final/timing.rpt
VIEWS_TOP_TIMING_ODB := $(patsubst $(ROOT)/%,%,$(TOP_FINAL))/6_final.odb

VIEWS_PART_VIEWS  := $(addprefix $(PART_VIEW_DIR)/, ilv_part.lef ilv_part_slow.lib ilv_part_typical.lib \
                       ilv_part_fast.lib)

VIEWS_SIGNOFF_SPEFS = $(foreach corner,SS TT FF,$(1)/parasitics/$(corner).spef)

VIEWS_FILES := $(addprefix $(VIEWS)/, \
    ilv_part.gds ilv_part.lef $(foreach corner,$(VIEWS_CORNERS),ilv_part_$(corner).lib) ilv_part.v \
    $(foreach corner,$(VIEWS_CORNERS),ilv_part_$(corner).spef) $(foreach mode,$(VIEWS_MODES),ilv_part.$(mode).sdc) \
    ruyigi_ilv.gds ruyigi_ilv.lef $(foreach corner,$(VIEWS_CORNERS),ruyigi_ilv_$(corner).lib) ruyigi_ilv.v \
    $(foreach corner,$(VIEWS_CORNERS),ruyigi_ilv_$(corner).spef) $(foreach mode,$(VIEWS_MODES),ruyigi_ilv.$(mode).sdc))

# The sessions write only below build/views.
VIEWS_ORFS_DIRS = WORK_HOME=$(VIEWS_WORK)/$(1) RESULTS_DIR=$(VIEWS_WORK)/$(1) REPORTS_DIR=$(VIEWS_WORK)/$(1) \
                  LOG_DIR=$(VIEWS_WORK)/logs OBJECTS_DIR=$(VIEWS_WORK)/$(1)/objects NUM_CORES=3

.PHONY: views-package views-list

# ----------------------------------------------------------------------------
# Stamps
# ----------------------------------------------------------------------------
$(VIEWS_STAMPS)/ilv_part.copy: FORCE
	@$(STAMP) $@ $(VIEWS_PART_GDS) $(VIEWS_PART_MODELS) $(VIEWS_PART_OUT)/layout/final.v \
	    $(call VIEWS_SIGNOFF_SPEFS,$(VIEWS_PART_OUT))

$(VIEWS_STAMPS)/ilv_part.sdc: FORCE
	@$(STAMP) $@ $(VIEWS_PART_ODB) $(VIEWS_PART_SPEF) $(PART_SDC) scripts/sheets/write_sdc.tcl "tools=$(TOOL_VERSIONS)"

$(VIEWS_STAMPS)/ruyigi_ilv.copy: FORCE
	@$(STAMP) $@ $(VIEWS_TOP_GDS) $(VIEWS_TOP_OUT)/layout/final.v $(call VIEWS_SIGNOFF_SPEFS,$(VIEWS_TOP_OUT))

$(VIEWS_STAMPS)/ruyigi_ilv.model: FORCE
	@$(STAMP) $@ $(VIEWS_TOP_ODB) $(VIEWS_TOP_SPEF) sdc/ruyigi_ilv.func.sdc $(VIEWS_PART_VIEWS) \
	    flow/common/write_views.tcl $(TOP_SETTINGS)

$(VIEWS_STAMPS)/ruyigi_ilv.sdc: FORCE
	@$(STAMP) $@ $(VIEWS_TOP_ODB) $(VIEWS_TOP_SPEF) $(TOP_SDC) $(VIEWS_PART_VIEWS) \
	    scripts/sheets/write_sdc.tcl $(TOP_SETTINGS)

# ----------------------------------------------------------------------------
# Copies of the signed-off files
# ----------------------------------------------------------------------------
$(addprefix $(VIEWS)/, ilv_part.gds ilv_part.lef $(foreach corner,$(VIEWS_CORNERS),ilv_part_$(corner).lib) \
    ilv_part.v $(foreach corner,$(VIEWS_CORNERS),ilv_part_$(corner).spef)) &: $(VIEWS_STAMPS)/ilv_part.copy
	mkdir -p $(VIEWS)
	cp $(VIEWS_PART_GDS) $(VIEWS)/ilv_part.gds
	cp $(VIEWS_PART_MODELS) $(VIEWS)/
	cp $(VIEWS_PART_OUT)/layout/final.v $(VIEWS)/ilv_part.v
	$(foreach corner,$(VIEWS_CORNERS), \
	    cp $(VIEWS_PART_OUT)/parasitics/$(call signoff_corner,$(corner)).spef $(VIEWS)/ilv_part_$(corner).spef;)

$(addprefix $(VIEWS)/, ruyigi_ilv.gds ruyigi_ilv.v $(foreach corner,$(VIEWS_CORNERS),ruyigi_ilv_$(corner).spef)) &: \
    $(VIEWS_STAMPS)/ruyigi_ilv.copy
	mkdir -p $(VIEWS)
	cp $(VIEWS_TOP_GDS) $(VIEWS)/ruyigi_ilv.gds
	cp $(VIEWS_TOP_OUT)/layout/final.v $(VIEWS)/ruyigi_ilv.v
	$(foreach corner,$(VIEWS_CORNERS), \
	    cp $(VIEWS_TOP_OUT)/parasitics/$(call signoff_corner,$(corner)).spef $(VIEWS)/ruyigi_ilv_$(corner).spef;)

# ----------------------------------------------------------------------------
# Timing models and abstract of the top
# ----------------------------------------------------------------------------
# One session a corner, from constraints without set_driving_cell, as for
# the partition. The top's ADDITIONAL_LIBS holds the partition's slow view,
# so the typical sessions are given its typical view instead.
VIEWS_TOP_TYPICAL = $(if $(filter typical,$(1)),ADDITIONAL_LIBS=$(TOP_PART_TYPICAL))

$(VIEWS_WORK)/ruyigi_ilv.views.sdc: $(VIEWS_STAMPS)/ruyigi_ilv.model
	mkdir -p $(dir $@)
	{ echo "# Generated by make views from sdc/ruyigi_ilv.func.sdc, without its drivers."; \
	  grep -v '^set_driving_cell' sdc/ruyigi_ilv.func.sdc; } > $@

$(VIEWS)/ruyigi_ilv_%.lib: $(VIEWS_WORK)/ruyigi_ilv.views.sdc $(VIEWS_STAMPS)/ruyigi_ilv.model
	rm -f $@
	VIEW_ODB=$(ROOT)/$(VIEWS_TOP_ODB) VIEW_SPEF=$(ROOT)/$(VIEWS_TOP_SPEF) VIEW_SDC=$< VIEW_CORNER=$* \
	    VIEW_DIR=$(VIEWS) $(TOP_ORFS) $(call VIEWS_ORFS_DIRS,ruyigi_ilv) $(call VIEWS_TOP_TYPICAL,$*) \
	    run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=ruyigi_ilv_views_$*
	test -s $@

$(VIEWS)/ruyigi_ilv.lef: $(VIEWS)/ruyigi_ilv_slow.lib
	test -s $@

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------
# Each level's own files, with the register that the sign-off helper takes
# as the mean clock arrival written in, so that they read without it.
$(VIEWS)/ilv_part.%.sdc: $(VIEWS_STAMPS)/ilv_part.sdc
	mkdir -p $(VIEWS_WORK)
	rm -f $@ $(VIEWS_WORK)/ilv_part.$*.sdc
	VIEW_ODB=$(ROOT)/$(VIEWS_PART_ODB) VIEW_SPEF=$(ROOT)/$(VIEWS_PART_SPEF) VIEW_MODE_SDC=$(ROOT)/sdc/ilv_part.$*.sdc \
	    VIEW_SDC_OUT=$(VIEWS_WORK)/ilv_part.$*.sdc $(PART_ORFS) $(call VIEWS_ORFS_DIRS,ilv_part) \
	    run RUN_SCRIPT=$(ROOT)/scripts/sheets/write_sdc.tcl RUN_LOG_NAME_STEM=ilv_part_sdc_$*
	{ echo "# Generated by make views (scripts/sheets/write_sdc.tcl) from sdc/ilv_part.$*.sdc"; \
	  echo "# (SHA-256 $$(sha256sum < sdc/ilv_part.$*.sdc | cut -d ' ' -f 1))"; \
	  echo "# and $(VIEWS_PART_ODB). Do not edit."; cat $(VIEWS_WORK)/ilv_part.$*.sdc; } > $@

$(VIEWS)/ruyigi_ilv.%.sdc: $(VIEWS_STAMPS)/ruyigi_ilv.sdc
	mkdir -p $(VIEWS_WORK)
	rm -f $@ $(VIEWS_WORK)/ruyigi_ilv.$*.sdc
	VIEW_ODB=$(ROOT)/$(VIEWS_TOP_ODB) VIEW_SPEF=$(ROOT)/$(VIEWS_TOP_SPEF) VIEW_MODE_SDC=$(ROOT)/sdc/ruyigi_ilv.$*.sdc \
	    VIEW_SDC_OUT=$(VIEWS_WORK)/ruyigi_ilv.$*.sdc $(TOP_ORFS) $(call VIEWS_ORFS_DIRS,ruyigi_ilv) \
	    $(call VIEWS_TOP_TYPICAL,typical) \
	    run RUN_SCRIPT=$(ROOT)/scripts/sheets/write_sdc.tcl RUN_LOG_NAME_STEM=ruyigi_ilv_sdc_$*
	{ echo "# Generated by make views (scripts/sheets/write_sdc.tcl) from sdc/ruyigi_ilv.$*.sdc"; \
	  echo "# (SHA-256 $$(sha256sum < sdc/ruyigi_ilv.$*.sdc | cut -d ' ' -f 1))"; \
	  echo "# and $(VIEWS_TOP_ODB). Do not edit."; cat $(VIEWS_WORK)/ruyigi_ilv.$*.sdc; } > $@

# ----------------------------------------------------------------------------
# List of the package and figures of the integration notes
# ----------------------------------------------------------------------------
# The release run names its runs: make views VIEWS_PART_RUN=Rnn VIEWS_TOP_RUN=Rnn.
# The commits default to the checkout's, marked +changes when it has any.
views-list: $(VIEWS_FILES)
	@if [ -z "$(VIEWS_PART_RUN)" ] || [ -z "$(VIEWS_TOP_RUN)" ]; then \
	    echo "views: name the runs, as in make views VIEWS_PART_RUN=Rnn VIEWS_TOP_RUN=Rnn"; exit 1; fi
	python3 scripts/sheets/views.py --views $(VIEWS) --work $(VIEWS_WORK) \
	    --part-run $(VIEWS_PART_RUN) --part-commit $(VIEWS_PART_COMMIT) --part-report $(VIEWS_PART_OUT)/report.json \
	    --top-run $(VIEWS_TOP_RUN) --top-commit $(VIEWS_TOP_COMMIT) --top-report $(VIEWS_TOP_OUT)/report.json \
	    --top-timing $(VIEWS_TOP_TIMING) --top-timing-odb $(VIEWS_TOP_TIMING_ODB)

# The tables of the integration notes follow only a package that passes.
views-package: views-list
	$(MAKE) --no-print-directory check-package TOP_OUT=$(VIEWS_TOP_OUT)
	mkdir -p doc/sheets
	cp $(VIEWS_WORK)/views.rst $(VIEWS_WORK)/clock_arrival.rst $(VIEWS_WORK)/clock_pins.rst doc/sheets/
