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
	    flow/common/clock_report.tcl $(TOP_SETTINGS)

$(TOP_STAMPS)/route: FORCE
	@$(STAMP) $@ $(TOP_BACKEND) $(TOP_SETTINGS)

$(TOP_STAMPS)/eco: FORCE
	@$(STAMP) $@ $(TOP_BACKEND) $(TOP_FLOW_SDC) flow/ruyigi_ilv/eco.tcl flow/ruyigi_ilv/eco_extract.tcl flow/ruyigi_ilv/clock_levels.tcl \
	    flow/ruyigi_ilv/fastroute.tcl flow/common/clock_report.tcl $(TOP_PART_TYPICAL) $(TOP_SETTINGS)

$(TOP_STAMPS)/eco_timing: FORCE
	@$(STAMP) $@ $(TOP_BACKEND) $(TOP_FLOW_SDC) flow/ruyigi_ilv/eco_timing.tcl \
	    flow/ruyigi_ilv/eco_extract.tcl flow/ruyigi_ilv/fastroute.tcl $(TOP_PART_TYPICAL) $(TOP_SETTINGS)

$(TOP_STAMPS)/eco_route: FORCE
	@$(STAMP) $@ $(TOP_BACKEND) flow/ruyigi_ilv/eco_route.tcl $(TOP_SETTINGS)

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
# routes the changed nets again and takes the trunk rule off nets that the
# router left with rule misses. It works in a folder of its own, from which
# the final stage runs.
TOP_ECO         := $(TOP_BUILD)/eco
TOP_ECO_RESULTS := $(TOP_ECO)/results
TOP_ECO_REPORTS := $(TOP_ECO)/reports
TOP_ECO_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(TOP_ORFS_VARS) \
                   RESULTS_DIR=$(TOP_ECO_RESULTS) REPORTS_DIR=$(TOP_ECO_REPORTS) LOG_DIR=$(TOP_ECO)/logs

.PHONY: top-eco
top-eco: $(TOP_ECO_RESULTS)/5_route.odb

$(TOP_ECO_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_route.odb $(TOP_STAMPS)/eco
	mkdir -p $(TOP_ECO_RESULTS) $(TOP_ECO_REPORTS) $(TOP_ECO)/logs
	cp $(TOP_RESULTS)/5_route.odb $(TOP_ECO_RESULTS)/5_route_pre_eco.odb
	cp $(TOP_RESULTS)/5_route.sdc $(TOP_ECO_RESULTS)/5_route_pre_eco.sdc
	rm -f $@
	ECO_PRE_ODB=5_route_pre_eco.odb ECO_PRE_SDC=5_route_pre_eco.sdc ECO_DRC=$(TOP_REPORTS)/5_route_drc.rpt \
	    ECO_PART_TYPICAL_LIB=$(TOP_PART_TYPICAL) ECO_REPORT=$(TOP_ECO_REPORTS)/eco.rpt \
	    $(TOP_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	test -s $@

# ----------------------------------------------------------------------------
# Second ECO round
# ----------------------------------------------------------------------------
# eco_timing.tcl repairs the first round's route against its extraction and
# takes the wires off only the nets that it changes; eco_route.tcl routes
# them. Where the router stops on a pin without an access point (DRT-1231),
# the pin joins eco_access_pins.txt and the route runs again, up to four
# times. It works in a folder of its own. It is not part of the chain to
# the final stage: on R10 (run R11) the nets that it routed again came out
# far longer than the global router had estimated, and setup at SS went
# from -31.6 to -53.4 ps with 88 slew misses, against 31 before it.
TOP_ECO2         := $(TOP_BUILD)/eco_timing
TOP_ECO2_RESULTS := $(TOP_ECO2)/results
TOP_ECO2_REPORTS := $(TOP_ECO2)/reports
TOP_ECO2_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(TOP_ORFS_VARS) \
                    RESULTS_DIR=$(TOP_ECO2_RESULTS) REPORTS_DIR=$(TOP_ECO2_REPORTS) LOG_DIR=$(TOP_ECO2)/logs
TOP_ECO2_PINS    := $(TOP_ECO2_RESULTS)/eco_access_pins.txt

.PHONY: top-eco-timing
top-eco-timing: $(TOP_ECO2_RESULTS)/5_route.odb

# The repair writes 5_4_eco_placed.odb, or 5_route.odb itself when there is
# nothing to repair.
$(TOP_ECO2_RESULTS)/5_4_eco_placed.odb: $(TOP_ECO_RESULTS)/5_route.odb $(TOP_STAMPS)/eco_timing
	mkdir -p $(TOP_ECO2_RESULTS) $(TOP_ECO2_REPORTS) $(TOP_ECO2)/logs
	cp $(TOP_ECO_RESULTS)/5_route.odb $(TOP_ECO2_RESULTS)/5_route_pre_eco.odb
	cp $(TOP_ECO_RESULTS)/5_route.sdc $(TOP_ECO2_RESULTS)/5_route_pre_eco.sdc
	rm -f $@ $(TOP_ECO2_RESULTS)/5_route.odb
	EXTRACT_ODB=$(TOP_ECO2_RESULTS)/5_route_pre_eco.odb EXTRACT_SPEF=$(TOP_ECO2_RESULTS)/eco_before.spef \
	    $(TOP_ECO2_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/eco_extract.tcl RUN_LOG_NAME_STEM=5_3_eco_extract
	test -s $(TOP_ECO2_RESULTS)/eco_before.spef
	ECO_PRE_ODB=5_route_pre_eco.odb ECO_PRE_SDC=5_route_pre_eco.sdc ECO_SPEF=$(TOP_ECO2_RESULTS)/eco_before.spef \
	    ECO_PART_TYPICAL_LIB=$(TOP_PART_TYPICAL) ECO_REPORT=$(TOP_ECO2_REPORTS)/eco.rpt \
	    $(TOP_ECO2_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/eco_timing.tcl RUN_LOG_NAME_STEM=5_4_eco_timing
	if [ -s $(TOP_ECO2_RESULTS)/5_route.odb ]; then cp $(TOP_ECO2_RESULTS)/5_route.odb $@; fi
	test -s $@

$(TOP_ECO2_RESULTS)/5_route.odb: $(TOP_ECO2_RESULTS)/5_4_eco_placed.odb $(TOP_STAMPS)/eco_route
	rm -f $(TOP_ECO2_PINS)
	if cmp -s $< $(TOP_ECO2_RESULTS)/5_route_pre_eco.odb; then \
	    cp $< $@; cp $(TOP_ECO2_RESULTS)/5_route_pre_eco.sdc $(TOP_ECO2_RESULTS)/5_route.sdc; \
	else \
	    rm -f $@; \
	    for attempt in 1 2 3 4; do \
	        if ECO_ACCESS_PINS=$(TOP_ECO2_PINS) $(TOP_ECO2_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/eco_route.tcl \
	               RUN_LOG_NAME_STEM=5_5_eco_route_$$attempt; then break; fi; \
	        pin=$$(sed -n 's/.*\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' \
	               $(TOP_ECO2)/logs/5_5_eco_route_$$attempt.log | tail -n 1); \
	        if [ -z "$$pin" ]; then echo "eco route: attempt $$attempt failed without DRT-1231"; exit 1; fi; \
	        echo "$$pin" >> $(TOP_ECO2_PINS); \
	    done; \
	fi
	test -s $@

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
           $(TOP_BUILD)/ruyigi_ilv_route.png $(TOP_BUILD)/ruyigi_ilv_congestion.png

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
# Views of the top
# ----------------------------------------------------------------------------
# As for the partition, one session a corner and constraints without drivers.
.PHONY: top-views
top-views: $(TOP_BUILD)/views/ruyigi_ilv.lef $(TOP_BUILD)/views/ruyigi_ilv_slow.lib \
           $(TOP_BUILD)/views/ruyigi_ilv_fast.lib

$(TOP_BUILD)/views/ruyigi_ilv.sdc: $(TOP_STAMPS)/report
	mkdir -p $(dir $@)
	{ echo "# Generated by make top-views from sdc/ruyigi_ilv.func.sdc, without its drivers."; \
	  grep -v '^set_driving_cell' sdc/ruyigi_ilv.func.sdc; } > $@

$(TOP_BUILD)/views/ruyigi_ilv_%.lib: $(TOP_FINAL)/6_final.odb $(TOP_BUILD)/views/ruyigi_ilv.sdc
	VIEW_ODB=$< VIEW_SPEF=$(TOP_FINAL)/6_final.spef VIEW_SDC=$(TOP_BUILD)/views/ruyigi_ilv.sdc \
	    VIEW_CORNER=$* VIEW_DIR=$(TOP_BUILD)/views \
	    $(TOP_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/write_views.tcl RUN_LOG_NAME_STEM=views_$*
	test -s $@

$(TOP_BUILD)/views/ruyigi_ilv.lef: $(TOP_BUILD)/views/ruyigi_ilv_slow.lib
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
