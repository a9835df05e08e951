# ============================================================================
# rules.mk : release 1.1 as an ECO of the released top
# ============================================================================
# Included by the project's Makefile. The released RTL and testbench in rtl/
# and tb/ stay as they are. Release 1.1's changes are the patches in
# eco/readback (status read-back) and eco/rotation (rotation order), applied
# in that order to a copy under build/readback/src, and laid out in one ECO.

RB_BUILD   := $(BUILD)/readback
RB_SRC     := $(RB_BUILD)/src
RB_STAMPS  := $(RB_BUILD)/stamps
RB_PATCHES := eco/readback/rtl.patch eco/readback/tb.patch eco/rotation/rtl.patch eco/rotation/tb.patch

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
.PHONY: readback-src
readback-src: $(RB_SRC)/applied

$(RB_STAMPS)/src: FORCE
	@$(STAMP) $@ $(wildcard rtl/*.sv tb/*.sv tb/cells/*.sv) $(RB_PATCHES)

$(RB_SRC)/applied: $(RB_STAMPS)/src
	rm -rf $(RB_SRC)
	mkdir -p $(RB_SRC)
	cp -r rtl tb $(RB_SRC)/
	for patch in $(RB_PATCHES); do \
	    if [ -s $$patch ]; then patch -d $(RB_SRC) -p1 --no-backup-if-mismatch < $$patch || exit 1; fi; \
	done
	sha256sum $(RB_PATCHES) > $@

# ----------------------------------------------------------------------------
# Synthesis of the patched spine
# ----------------------------------------------------------------------------
# The released top's synthesis settings and tools on the patched RTL. Its
# netlist is the sign-off's files.synth, against which equivalence proves the
# ECO's netlist, and the source of the cones that the ECO copies.
RB_SYNTH      := $(RB_BUILD)/synth
RB_CONFIG     := flow/readback/config.mk
RB_ORFS_VARS   = $(TOP_ORFS_VARS) DESIGN_CONFIG=$(ROOT)/$(RB_CONFIG) RB_SRC=$(RB_SRC) \
                 WORK_HOME=$(RB_SYNTH) RESULTS_DIR=$(RB_SYNTH)/results REPORTS_DIR=$(RB_SYNTH)/reports \
                 LOG_DIR=$(RB_SYNTH)/logs OBJECTS_DIR=$(RB_SYNTH)/objects
RB_ORFS        = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(RB_ORFS_VARS)

.PHONY: readback-synth
readback-synth: $(RB_SYNTH)/synth.v

$(RB_STAMPS)/synth: $(RB_SRC)/applied $(TOP_VIEWS) FORCE
	@$(STAMP) $@ $(addprefix $(RB_SRC)/rtl/, $(notdir $(TOP_RTL))) $(TOP_CONFIG) $(RB_CONFIG) \
	    $(TOP_FLOW_SDC) $(TOP_VIEW_LEF) $(TOP_SETTINGS)

$(RB_SYNTH)/synth.v: $(RB_STAMPS)/synth
	rm -rf $(RB_SYNTH)/results $(RB_SYNTH)/logs $(RB_SYNTH)/objects
	$(RB_ORFS) do-yosys-canonicalize do-yosys
	cp $(RB_SYNTH)/results/1_2_yosys.v $@

# ----------------------------------------------------------------------------
# Changed cones
# ----------------------------------------------------------------------------
# Both syntheses flattened with the cells' Liberty, compared endpoint by
# endpoint (cone_patch.py). The report lists what changed and what was only
# restructured.
RB_CONES    := $(RB_BUILD)/cones
RB_NLDM     := $(FLOW_HOME)/platforms/asap7/lib/NLDM
RB_CELL_LIBS = $(wildcard $(addprefix $(RB_NLDM)/asap7sc7p5t_, AO_LVT_TT_nldm_*.lib.gz OA_LVT_TT_nldm_*.lib.gz \
                 INVBUF_LVT_TT_nldm_*.lib.gz SIMPLE_LVT_TT_nldm_*.lib.gz SEQ_LVT_TT_nldm_*.lib))

$(RB_CONES)/frozen.json: $(TOP_BUILD)/signoff/synth.v
$(RB_CONES)/patched.json: $(RB_SYNTH)/synth.v
$(RB_CONES)/frozen.json $(RB_CONES)/patched.json:
	mkdir -p $(RB_CONES)
	yosys -q -p "$(foreach lib,$(RB_CELL_LIBS) $(TOP_PART_TYPICAL),read_liberty -lib $(lib); ) \
	    read_verilog $<; hierarchy -top ruyigi_ilv; setattr -mod -unset keep_hierarchy *; flatten; write_json $@"

$(RB_CONES)/patch.tcl: $(RB_CONES)/frozen.json $(RB_CONES)/patched.json flow/readback/cone_patch.py
	python3 flow/readback/cone_patch.py $(RB_CONES)/frozen.json $(RB_CONES)/patched.json $@ \
	    $(RB_CONES)/cones.rpt $(RB_CELL_LIBS)
	grep -q '^complete$$' $(RB_CONES)/cones.rpt

# ----------------------------------------------------------------------------
# ECO of the released top
# ----------------------------------------------------------------------------
# eco_readback.tcl copies the changed cones into the released final
# database, sweeps what no longer drives anything, places the new cells in
# free sites with every released cell held, repairs only the new logic, and
# routes only the nets whose pins changed. The route is then extracted in a
# session of its own and judged one corner a session (the released top's
# eco_check.tcl), and passes on only without a miss and without a router
# violation. The final stage and the GDS follow as for the released top.
RB_ECO         := $(RB_BUILD)/eco
RB_ECO_RESULTS := $(RB_ECO)/results
RB_ECO_REPORTS := $(RB_ECO)/reports
# Twelve threads, fixed, so that the ECO's route repeats exactly. The
# released top's own stages keep their six.
RB_THREADS     := 12
RB_ECO_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) $(TOP_ORFS_VARS) NUM_CORES=$(RB_THREADS) \
                  RESULTS_DIR=$(RB_ECO_RESULTS) REPORTS_DIR=$(RB_ECO_REPORTS) LOG_DIR=$(RB_ECO)/logs
RB_SCAN_NEIGHBOUR := u_cfg/st_data[12]
RB_PLACE_DENSITY  := 0.6
# The new cells are held below the rotator's area of the spine, between the
# table registers (y 90 to 180 um) and the status register (y 2 to 6 um).
# Placed freely, they gathered at the mean of the registers they read, among
# the rotator's buses, where the released wires leave no room: R17's global
# route overflowed 216 times there and its detailed route converged to some
# 2,000 violations. Held here, the global route has no overflow (R18 trials).
RB_FENCE          ?= 112 12 159 88
# R18's route reached 31 misses in round 7 and 12 in round 8, which stayed
# for ten more rounds of several minutes each.
RB_ROUTE_END_ITER := 8
RB_SIGNOFF     := $(RB_BUILD)/signoff

.PHONY: top-eco-readback
top-eco-readback: $(RB_SIGNOFF)/final.odb $(RB_SIGNOFF)/final.gds $(RB_ECO_REPORTS)/final/timing.rpt \
                  $(RB_BUILD)/ruyigi_ilv_readback_route.png

$(RB_STAMPS)/eco: $(RB_CONES)/patch.tcl FORCE
	@$(STAMP) $@ $(RB_CONES)/patch.tcl flow/readback/eco_readback.tcl flow/readback/eco_route.tcl \
	    flow/readback/free_pins.txt $(TOP_FLOW_SDC) \
	    "neighbour=$(RB_SCAN_NEIGHBOUR)" "density=$(RB_PLACE_DENSITY)" "fence=$(RB_FENCE)" \
	    "end_iter=$(RB_ROUTE_END_ITER)" "eco_threads=$(RB_THREADS)" $(TOP_SETTINGS)

$(RB_STAMPS)/clean: FORCE
	@$(STAMP) $@ flow/readback/eco_clean.tcl flow/readback/clean_pins.txt "end_iter=$(RB_ROUTE_END_ITER)" \
	    "drop_rule=$(RB_CLEAN_DROP_RULE)" "eco_threads=$(RB_THREADS)" \
	    $(TOP_SETTINGS)

# The router runs in a session of its own. A released pin that lost its
# access point stops it before it writes anything (DRT-1231): the session
# adds the pins it named to free_pins.txt, and the next attempt starts with
# their nets unrouted, at most four attempts. The list starts from
# flow/readback/free_pins.txt, the pins that stopped earlier runs. The
# router's rounds end at RB_ROUTE_END_ITER.
$(RB_ECO_RESULTS)/5_4_readback_routed.odb: $(TOP_FINAL)/6_final.odb $(RB_STAMPS)/eco
	mkdir -p $(RB_ECO_RESULTS) $(RB_ECO_REPORTS) $(RB_ECO)/logs
	cp $(TOP_FINAL)/6_final.odb $(RB_ECO_RESULTS)/readback_pre.odb
	cp $(TOP_FINAL)/6_final.sdc $(RB_ECO_RESULTS)/readback_pre.sdc
	rm -f $@ $(RB_ECO_RESULTS)/5_4_readback_placed.odb $(RB_ECO_REPORTS)/5_route_drc.rpt
	ECO_PRE_ODB=readback_pre.odb ECO_PRE_SDC=readback_pre.sdc ECO_PATCH=$(RB_CONES)/patch.tcl \
	    ECO_SPEF=$(TOP_FINAL)/6_final.spef ECO_FLOW_SDC=$(ROOT)/sdc/ruyigi_ilv.flow.sdc \
	    ECO_SCAN_NEIGHBOUR='$(RB_SCAN_NEIGHBOUR)' ECO_PLACE_DENSITY=$(RB_PLACE_DENSITY) ECO_FENCE='$(RB_FENCE)' \
	    ECO_REPORT=$(RB_ECO_REPORTS)/eco.rpt \
	    $(RB_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/readback/eco_readback.tcl RUN_LOG_NAME_STEM=5_4_readback
	test -s $(RB_ECO_RESULTS)/5_4_readback_placed.odb
	cp flow/readback/free_pins.txt $(RB_ECO_RESULTS)/free_pins.txt
	for attempt in 1 2 3 4; do \
	    pins=$$(wc -l < $(RB_ECO_RESULTS)/free_pins.txt); \
	    ECO_PLACED=5_4_readback_placed.odb ECO_FREE_PINS=$(RB_ECO_RESULTS)/free_pins.txt \
	    ECO_REPORT=$(RB_ECO_REPORTS)/eco.rpt ECO_ROUTE_END_ITER=$(RB_ROUTE_END_ITER) \
	    $(RB_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/readback/eco_route.tcl RUN_LOG_NAME_STEM=5_5_readback_route \
	        && break; \
	    [ $$(wc -l < $(RB_ECO_RESULTS)/free_pins.txt) -gt $$pins ] || exit 1; \
	    [ $$attempt -lt 4 ] || exit 1; \
	done
	test -f $(RB_ECO_REPORTS)/5_route_drc.rpt
	test -s $@

# Nets that still have misses lose their wires and their non-default rule
# (RB_CLEAN_DROP_RULE) and are routed again, in up to two rounds
# (eco_clean.tcl). Each round is a session of its own; a stop at a released
# pin without an access point (DRT-1231), or at a net the router left open
# (DRT-0206), adds the pins or the net it named to clean_pins.txt, whose
# nets then lose their wires too, at most six attempts a round. The list
# starts from flow/readback/clean_pins.txt, what stopped R19's sessions.
# The misses left are in 5_clean_drc.rpt.
RB_CLEAN_DROP_RULE := 1
$(RB_ECO_RESULTS)/5_4_readback_clean.odb: $(RB_ECO_RESULTS)/5_4_readback_routed.odb $(RB_STAMPS)/clean
	rm -f $@ $(RB_ECO_RESULTS)/5_4_readback_clean_*.odb
	cp $(RB_ECO_REPORTS)/5_route_drc.rpt $(RB_ECO_REPORTS)/5_clean_drc.rpt
	cp flow/readback/clean_pins.txt $(RB_ECO_RESULTS)/clean_pins.txt
	input=5_4_readback_routed.odb; \
	for round in 1 2; do \
	    grep -q 'violation type' $(RB_ECO_REPORTS)/5_clean_drc.rpt || break; \
	    cp $(RB_ECO_REPORTS)/5_clean_drc.rpt $(RB_ECO_REPORTS)/5_clean_drc_before_$$round.rpt; \
	    for attempt in 1 2 3 4 5 6; do \
	        pins=$$(wc -l < $(RB_ECO_RESULTS)/clean_pins.txt); \
	        cp $(RB_ECO_REPORTS)/5_clean_drc_before_$$round.rpt $(RB_ECO_REPORTS)/5_clean_drc.rpt; \
	        ECO_CLEAN_IN=$$input ECO_CLEAN_OUT=5_4_readback_clean_$$round.odb ECO_CLEAN_ROUND=$$round \
	        ECO_CLEAN_DROP_RULE=$(RB_CLEAN_DROP_RULE) \
	        ECO_CLEAN_DRC=$(RB_ECO_REPORTS)/5_clean_drc.rpt ECO_FREE_PINS=$(RB_ECO_RESULTS)/clean_pins.txt \
	        ECO_REPORT=$(RB_ECO_REPORTS)/eco.rpt ECO_ROUTE_END_ITER=$(RB_ROUTE_END_ITER) \
	        $(RB_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/readback/eco_clean.tcl RUN_LOG_NAME_STEM=5_5_readback_clean_$$round \
	            && break; \
	        [ $$(wc -l < $(RB_ECO_RESULTS)/clean_pins.txt) -gt $$pins ] || exit 1; \
	        [ $$attempt -lt 6 ] || exit 1; \
	    done; \
	    test -s $(RB_ECO_RESULTS)/5_4_readback_clean_$$round.odb || exit 1; \
	    input=5_4_readback_clean_$$round.odb; \
	done; \
	cp $(RB_ECO_RESULTS)/$$input $@; \
	cp $(RB_ECO_RESULTS)/$$(basename $$input .odb).sdc $(RB_ECO_RESULTS)/5_4_readback_clean.sdc
	test -f $(RB_ECO_REPORTS)/5_clean_drc.rpt

# Hold misses at the fast corner that the cleaned route left, each corner
# timed alone on the route's extraction (eco_hold_find.tcl), get delay
# cells in front of their pins, and the nets that the cells split are routed
# again (eco_hold.tcl). Without a miss the cleaned route passes on as it is.
# The router's misses left are in 5_hold_drc.rpt.
RB_HOLD_TARGET      := 3
RB_HOLD_SETUP_FLOOR := 20

$(RB_STAMPS)/hold: FORCE
	@$(STAMP) $@ flow/readback/eco_hold_find.tcl flow/readback/eco_hold.tcl flow/ruyigi_ilv/eco_extract.tcl \
	    $(TOP_FLOW_SDC) "target=$(RB_HOLD_TARGET)" "floor=$(RB_HOLD_SETUP_FLOOR)" "end_iter=$(RB_ROUTE_END_ITER)" \
	    "eco_threads=$(RB_THREADS)" $(TOP_SETTINGS)

$(RB_ECO_RESULTS)/5_4_readback_hold.odb: $(RB_ECO_RESULTS)/5_4_readback_clean.odb $(RB_STAMPS)/hold
	rm -f $@ $(RB_ECO_RESULTS)/readback_clean.spef $(RB_ECO_RESULTS)/hold_pins.txt $(RB_ECO_REPORTS)/5_hold_drc.rpt
	EXTRACT_ODB=$< EXTRACT_SPEF=$(RB_ECO_RESULTS)/readback_clean.spef \
	    $(RB_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_readback_hold_extract
	test -s $(RB_ECO_RESULTS)/readback_clean.spef
	CHECK_ODB=$< CHECK_SPEF=$(RB_ECO_RESULTS)/readback_clean.spef HOLD_TARGET=$(RB_HOLD_TARGET) \
	    HOLD_LIST=$(RB_ECO_RESULTS)/hold_pins.txt \
	    $(RB_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/readback/eco_hold_find.tcl RUN_LOG_NAME_STEM=5_6_readback_hold_find \
	    > $(RB_ECO_REPORTS)/hold_find.log 2>&1
	grep -q '^complete$$' $(RB_ECO_REPORTS)/hold_find.log
	grep '^RESULT ' $(RB_ECO_REPORTS)/hold_find.log
	if [ -s $(RB_ECO_RESULTS)/hold_pins.txt ]; then \
	    ECO_HOLD_IN=5_4_readback_clean.odb ECO_HOLD_OUT=5_4_readback_hold.odb \
	    ECO_HOLD_SPEF=$(RB_ECO_RESULTS)/readback_clean.spef ECO_HOLD_LIST=$(RB_ECO_RESULTS)/hold_pins.txt \
	    ECO_HOLD_SETUP_FLOOR=$(RB_HOLD_SETUP_FLOOR) ECO_FLOW_SDC=$(ROOT)/sdc/ruyigi_ilv.flow.sdc \
	    ECO_ROUTE_END_ITER=$(RB_ROUTE_END_ITER) ECO_REPORT=$(RB_ECO_REPORTS)/eco.rpt \
	    $(RB_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/readback/eco_hold.tcl RUN_LOG_NAME_STEM=5_6_readback_hold; \
	else \
	    cp $(RB_ECO_RESULTS)/5_4_readback_clean.sdc $(RB_ECO_RESULTS)/5_4_readback_hold.sdc; \
	    cp $(RB_ECO_REPORTS)/5_clean_drc.rpt $(RB_ECO_REPORTS)/5_hold_drc.rpt; \
	    cp $< $@; \
	fi
	test -f $(RB_ECO_REPORTS)/5_hold_drc.rpt
	test -s $@

# Setup and slew on the extracted route (eco_setup.tcl): new cells on paths
# under RB_SETUP_TARGET at SS take a stronger size of their own function,
# a released path still under it gets a strong buffer beside the driver of
# its longest wire, and released nets over their slew limit give their
# loads to a buffer beside the driver; the nets on the changed cells' pins
# are routed again. The nets of restore_nets.txt first get their released
# wires back (restore_wires.py reads them from the released top's DEF), and
# the router runs with the released clock trunk held at its true width
# (hold_trunks.tcl), so that it also repairs what the earlier stages' router
# sessions left too close to the trunk. A released pin without an access
# point stops the router (DRT-1231) as in the route stage: its pin goes to
# setup_pins.txt, whose nets lose their wires in the next attempt, at most
# four; the list starts from flow/readback/setup_pins.txt, what stopped
# R21's first attempt. The router's misses left are in 5_setup_drc.rpt.
RB_SETUP_TARGET := 25
# The held trunk's router reads some 3,600 misses at first (R21, against
# 1,364 without the hold in R20); its eighth round left 62, crowded in the
# rotator's area of the spine, where each later round takes a minute or two.
RB_SETUP_END_ITER := 20

$(RB_STAMPS)/setup: FORCE
	@$(STAMP) $@ flow/readback/eco_setup.tcl flow/readback/hold_trunks.tcl flow/readback/restore_wires.py \
	    flow/readback/restore_nets.txt flow/readback/setup_pins.txt flow/ruyigi_ilv/eco_extract.tcl $(TOP_FLOW_SDC) \
	    "target=$(RB_SETUP_TARGET)" "end_iter=$(RB_SETUP_END_ITER)" "eco_threads=$(RB_THREADS)" $(TOP_SETTINGS)

$(RB_ECO_RESULTS)/5_4_readback_setup.odb: $(RB_ECO_RESULTS)/5_4_readback_hold.odb $(RB_STAMPS)/setup \
                                         $(TOP_FINAL)/6_final.odb
	rm -f $@ $(RB_ECO_RESULTS)/readback_hold.spef $(RB_ECO_REPORTS)/5_setup_drc.rpt $(RB_ECO_RESULTS)/restore_wires.tcl
	test -s $(TOP_FINAL)/6_final.def
	python3 flow/readback/restore_wires.py $(TOP_FINAL)/6_final.def flow/readback/restore_nets.txt \
	    $(RB_ECO_RESULTS)/restore_wires.tcl
	EXTRACT_ODB=$< EXTRACT_SPEF=$(RB_ECO_RESULTS)/readback_hold.spef \
	    $(RB_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_readback_setup_extract
	test -s $(RB_ECO_RESULTS)/readback_hold.spef
	cp flow/readback/setup_pins.txt $(RB_ECO_RESULTS)/setup_pins.txt
	for attempt in 1 2 3 4; do \
	    pins=$$(wc -l < $(RB_ECO_RESULTS)/setup_pins.txt); \
	    ECO_SETUP_IN=5_4_readback_hold.odb ECO_SETUP_OUT=5_4_readback_setup.odb \
	    ECO_SETUP_SPEF=$(RB_ECO_RESULTS)/readback_hold.spef ECO_SETUP_TARGET=$(RB_SETUP_TARGET) \
	    ECO_FLOW_SDC=$(ROOT)/sdc/ruyigi_ilv.flow.sdc ECO_HOLD_TRUNKS=$(ROOT)/flow/readback/hold_trunks.tcl \
	    ECO_RESTORE_TCL=$(RB_ECO_RESULTS)/restore_wires.tcl ECO_FREE_PINS=$(RB_ECO_RESULTS)/setup_pins.txt \
	    ECO_ROUTE_END_ITER=$(RB_SETUP_END_ITER) ECO_REPORT=$(RB_ECO_REPORTS)/eco.rpt \
	    $(RB_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/readback/eco_setup.tcl RUN_LOG_NAME_STEM=5_6_readback_setup \
	        && break; \
	    [ $$(wc -l < $(RB_ECO_RESULTS)/setup_pins.txt) -gt $$pins ] || exit 1; \
	    [ $$attempt -lt 4 ] || exit 1; \
	done
	test -f $(RB_ECO_REPORTS)/5_setup_drc.rpt
	test -s $@

# The route repaired against the clock trunk (eco_trunk.tcl): the router
# runs with every routed net of the trunk's rule at its true width as a
# plain net (trunk_view.tcl), which makes it check the corner-spacing and
# end-of-line rules on M3 and M4 that the setup stage's held trunk left out
# (R21: 30 of sign-off's 34 routing violations), and move only the other
# nets. The view's nets are ROUTED, not FIXED: as fixed nets the router
# left 13 of those places unchecked (R22). The nets of
# flow/readback/trunk_reroute.txt are routed again from scratch: two trunk
# nets that earlier sessions had routed against the trunk at its default
# width, with their rule, and the signal nets of those 13 places. A released pin without an access point stops the router
# as in the stages before; its pin goes to trunk_pins.txt, at most four
# attempts; the list starts from flow/readback/trunk_pins.txt. The router's
# misses left are in 5_trunk_drc.rpt. Its rounds end before the 17th, the
# first after the third that rips up nets without guides (the trunk's).
RB_TRUNK_VIEW_TYPE := ROUTED
RB_TRUNK_END_ITER  := 16

$(RB_STAMPS)/trunk: FORCE
	@$(STAMP) $@ flow/readback/eco_trunk.tcl flow/readback/trunk_view.tcl flow/readback/trunk_reroute.txt \
	    flow/readback/trunk_pins.txt "end_iter=$(RB_TRUNK_END_ITER)" "view=$(RB_TRUNK_VIEW_TYPE)" "eco_threads=$(RB_THREADS)" $(TOP_SETTINGS)

$(RB_ECO_RESULTS)/5_4_readback_trunk.odb: $(RB_ECO_RESULTS)/5_4_readback_setup.odb $(RB_STAMPS)/trunk
	rm -f $@ $(RB_ECO_REPORTS)/5_trunk_drc.rpt
	cp flow/readback/trunk_pins.txt $(RB_ECO_RESULTS)/trunk_pins.txt
	for attempt in 1 2 3 4; do \
	    pins=$$(wc -l < $(RB_ECO_RESULTS)/trunk_pins.txt); \
	    ECO_TRUNK_IN=5_4_readback_setup.odb ECO_TRUNK_OUT=5_4_readback_trunk.odb \
	    ECO_TRUNK_REROUTE=$(ROOT)/flow/readback/trunk_reroute.txt \
	    ECO_TRUNK_VIEW=$(ROOT)/flow/readback/trunk_view.tcl ECO_TRUNK_VIEW_TYPE=$(RB_TRUNK_VIEW_TYPE) \
	    ECO_FREE_PINS=$(RB_ECO_RESULTS)/trunk_pins.txt \
	    ECO_ROUTE_END_ITER=$(RB_TRUNK_END_ITER) ECO_REPORT=$(RB_ECO_REPORTS)/eco.rpt \
	    $(RB_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/readback/eco_trunk.tcl RUN_LOG_NAME_STEM=5_6_readback_trunk \
	        && break; \
	    [ $$(wc -l < $(RB_ECO_RESULTS)/trunk_pins.txt) -gt $$pins ] || exit 1; \
	    [ $$attempt -lt 4 ] || exit 1; \
	done
	test -f $(RB_ECO_REPORTS)/5_trunk_drc.rpt
	test -s $@

$(RB_ECO_RESULTS)/5_route.odb: $(RB_ECO_RESULTS)/5_4_readback_trunk.odb $(TOP_STAMPS)/eco_check
	rm -f $@ $(RB_ECO_REPORTS)/eco_check.rpt $(RB_ECO_RESULTS)/readback_after.spef
	EXTRACT_ODB=$< EXTRACT_SPEF=$(RB_ECO_RESULTS)/readback_after.spef \
	    $(RB_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/eco_extract.tcl RUN_LOG_NAME_STEM=5_6_readback_extract
	test -s $(RB_ECO_RESULTS)/readback_after.spef
	for corner in slow fast typical; do \
	    CHECK_CORNER=$$corner CHECK_ODB=$< CHECK_SPEF=$(RB_ECO_RESULTS)/readback_after.spef \
	    ECO_PART_TYPICAL_LIB=$(TOP_PART_TYPICAL) \
	    $(RB_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/eco_check.tcl RUN_LOG_NAME_STEM=5_7_readback_check_$$corner \
	        > $(RB_ECO_REPORTS)/eco_check_$$corner.log 2>&1 || exit 1; \
	    grep -q '^complete$$' $(RB_ECO_REPORTS)/eco_check_$$corner.log || exit 1; \
	    grep '^RESULT ' $(RB_ECO_REPORTS)/eco_check_$$corner.log >> $(RB_ECO_REPORTS)/eco_check.rpt; \
	done
	test -f $(RB_ECO_REPORTS)/5_trunk_drc.rpt
	router=$$(grep -c 'violation type' $(RB_ECO_REPORTS)/5_trunk_drc.rpt || true); \
	echo "RESULT route router_violations $$router" >> $(RB_ECO_REPORTS)/eco_check.rpt
	cat $(RB_ECO_REPORTS)/eco.rpt $(RB_ECO_REPORTS)/eco_check.rpt
	awk '$$1 != "RESULT" { bad = 1 } \
	     $$3 ~ /_ps$$/ && $$4 < 0 { bad = 1 } \
	     $$3 ~ /violations$$/ && $$4 != 0 { bad = 1 } \
	     END { exit bad }' $(RB_ECO_REPORTS)/eco_check.rpt
	test $$(grep -c '^RESULT ' $(RB_ECO_REPORTS)/eco_check.rpt) -eq 13
	cp $(RB_ECO_RESULTS)/5_4_readback_trunk.sdc $(RB_ECO_RESULTS)/5_route.sdc
	cp $< $@

# Final database, GDS, reports and picture, as for the released top
$(RB_ECO_RESULTS)/6_final.odb: $(RB_ECO_RESULTS)/5_route.odb $(TOP_STAMPS)/final
	QT_QPA_PLATFORM=offscreen $(RB_ECO_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	test -s $(RB_ECO_RESULTS)/6_final.spef

$(RB_ECO_RESULTS)/6_final.gds: $(RB_ECO_RESULTS)/6_final.odb $(TOP_PART_GDS)
	$(RB_ECO_ORFS) do-gds
	test -s $@

$(RB_SIGNOFF)/final.odb: $(RB_ECO_RESULTS)/6_final.odb
	mkdir -p $(dir $@)
	cp $< $@

$(RB_SIGNOFF)/final.gds: $(RB_ECO_RESULTS)/6_final.gds
	mkdir -p $(dir $@)
	cp $< $@

$(RB_ECO_REPORTS)/final/timing.rpt: $(RB_ECO_RESULTS)/6_final.odb $(TOP_STAMPS)/report
	mkdir -p $(dir $@)
	REPORT_ODB=$< REPORT_SPEF=$(RB_ECO_RESULTS)/6_final.spef REPORT_FILE=$@ \
	    REPORT_SDC=$(ROOT)/sdc/ruyigi_ilv.func.sdc \
	    $(RB_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/ruyigi_ilv/report_timing.tcl RUN_LOG_NAME_STEM=final_timing
	grep -q '^complete$$' $@

$(RB_BUILD)/ruyigi_ilv_readback_route.png: $(RB_ECO_RESULTS)/6_final.odb $(TOP_STAMPS)/report
	IMAGE_ODB=$< IMAGE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	    $(RB_ECO_ORFS) run RUN_SCRIPT=$(ROOT)/flow/common/save_image.tcl RUN_LOG_NAME_STEM=route_image
	test -s $@

# ----------------------------------------------------------------------------
# Trials of the ECO's placement, judged at global route
# ----------------------------------------------------------------------------
# make readback-trial RB_TRIAL=name RB_FENCE='x0 y0 x1 y1' runs the ECO's
# patch, placement and repair on the released database into
# build/readback/trial/name, and judges the placement. make readback-judge
# JUDGE_ODB=path judges any placed database (the released one for a
# baseline): a global route of the nets without wires over what the
# released wires leave (grt_judge.tcl), its
# congestion markers counted in the spine's rotator area by
# congestion_bins.py. Neither is part of the release run.
RB_TRIAL     ?= trial
RB_TRIAL_DIR  = $(abspath $(RB_BUILD)/trial/$(RB_TRIAL))
JUDGE_ODB    ?= $(RB_TRIAL_DIR)/5_4_readback_placed.odb
JUDGE_DIR    ?= $(dir $(JUDGE_ODB))judge
JUDGE_ABS     = $(abspath $(JUDGE_DIR))
JUDGE_BOX    := 110 100 160 160
RB_JUDGE_THREADS := 4

.PHONY: readback-trial readback-judge
readback-trial: $(RB_CONES)/patch.tcl
	rm -rf $(RB_TRIAL_DIR)
	mkdir -p $(RB_TRIAL_DIR)
	cp $(TOP_FINAL)/6_final.odb $(RB_TRIAL_DIR)/readback_pre.odb
	cp $(TOP_FINAL)/6_final.sdc $(RB_TRIAL_DIR)/readback_pre.sdc
	ECO_PRE_ODB=readback_pre.odb ECO_PRE_SDC=readback_pre.sdc ECO_PATCH=$(RB_CONES)/patch.tcl \
	    ECO_SPEF=$(TOP_FINAL)/6_final.spef ECO_FLOW_SDC=$(ROOT)/sdc/ruyigi_ilv.flow.sdc \
	    ECO_SCAN_NEIGHBOUR='$(RB_SCAN_NEIGHBOUR)' ECO_PLACE_DENSITY=$(RB_PLACE_DENSITY) ECO_FENCE='$(RB_FENCE)' \
	    ECO_REPORT=$(RB_TRIAL_DIR)/eco.rpt \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) $(TOP_ORFS_VARS) NUM_CORES=$(RB_JUDGE_THREADS) \
	        RESULTS_DIR=$(RB_TRIAL_DIR) REPORTS_DIR=$(RB_TRIAL_DIR) LOG_DIR=$(RB_TRIAL_DIR) \
	        run RUN_SCRIPT=$(ROOT)/flow/readback/eco_readback.tcl RUN_LOG_NAME_STEM=5_4_readback
	$(MAKE) --no-print-directory readback-judge JUDGE_ODB=$(RB_TRIAL_DIR)/5_4_readback_placed.odb

# make readback-trial-route RB_TRIAL=name routes a trial's placement in the
# trial's folder, as the ECO stage does (one session an attempt).
.PHONY: readback-trial-route
readback-trial-route:
	test -s $(RB_TRIAL_DIR)/5_4_readback_placed.odb
	cp flow/readback/free_pins.txt $(RB_TRIAL_DIR)/free_pins.txt
	for attempt in 1 2 3 4; do \
	    pins=$$(wc -l < $(RB_TRIAL_DIR)/free_pins.txt); \
	    ECO_PLACED=5_4_readback_placed.odb ECO_FREE_PINS=$(RB_TRIAL_DIR)/free_pins.txt \
	    ECO_REPORT=$(RB_TRIAL_DIR)/eco.rpt ECO_ROUTE_END_ITER=$(RB_ROUTE_END_ITER) \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) $(TOP_ORFS_VARS) \
	        RESULTS_DIR=$(RB_TRIAL_DIR) REPORTS_DIR=$(RB_TRIAL_DIR) LOG_DIR=$(RB_TRIAL_DIR) \
	        run RUN_SCRIPT=$(ROOT)/flow/readback/eco_route.tcl RUN_LOG_NAME_STEM=5_5_readback_route \
	        && break; \
	    [ $$(wc -l < $(RB_TRIAL_DIR)/free_pins.txt) -gt $$pins ] || exit 1; \
	    [ $$attempt -lt 4 ] || exit 1; \
	done
	test -s $(RB_TRIAL_DIR)/5_4_readback_routed.odb

# make readback-trial-clean RB_TRIAL=name RB_CLEAN_ROUND=n runs one
# clean-up session (eco_clean.tcl) on the trial folder's routed database,
# with its 5_clean_drc.rpt and clean_pins.txt.
RB_CLEAN_ROUND ?= 1
.PHONY: readback-trial-clean
readback-trial-clean:
	test -s $(RB_TRIAL_DIR)/5_4_readback_routed.odb
	test -f $(RB_TRIAL_DIR)/5_clean_drc.rpt
	touch $(RB_TRIAL_DIR)/clean_pins.txt
	ECO_CLEAN_IN=5_4_readback_routed.odb ECO_CLEAN_OUT=5_4_readback_clean_$(RB_CLEAN_ROUND).odb \
	ECO_CLEAN_ROUND=$(RB_CLEAN_ROUND) ECO_CLEAN_DROP_RULE=$(RB_CLEAN_DROP_RULE) \
	ECO_CLEAN_DRC=$(RB_TRIAL_DIR)/5_clean_drc.rpt \
	ECO_FREE_PINS=$(RB_TRIAL_DIR)/clean_pins.txt ECO_REPORT=$(RB_TRIAL_DIR)/eco.rpt \
	ECO_ROUTE_END_ITER=$(RB_ROUTE_END_ITER) \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) $(TOP_ORFS_VARS) \
	        RESULTS_DIR=$(RB_TRIAL_DIR) REPORTS_DIR=$(RB_TRIAL_DIR) LOG_DIR=$(RB_TRIAL_DIR) \
	        run RUN_SCRIPT=$(ROOT)/flow/readback/eco_clean.tcl RUN_LOG_NAME_STEM=5_5_readback_clean_$(RB_CLEAN_ROUND)

readback-judge:
	test -s $(JUDGE_ODB)
	mkdir -p $(JUDGE_DIR)
	cp $(JUDGE_ODB) $(JUDGE_DIR)/judge.odb
	cp $(basename $(JUDGE_ODB)).sdc $(JUDGE_DIR)/judge.sdc
	rm -f $(JUDGE_DIR)/congestion.rpt
	GRT_JUDGE_ODB=judge.odb GRT_JUDGE_SDC=judge.sdc GRT_JUDGE_REPORT=$(JUDGE_ABS)/congestion.rpt \
	    $(MAKE) --no-print-directory -C $(FLOW_HOME) $(TOP_ORFS_VARS) NUM_CORES=$(RB_JUDGE_THREADS) \
	        RESULTS_DIR=$(JUDGE_ABS) REPORTS_DIR=$(JUDGE_ABS) LOG_DIR=$(JUDGE_ABS) \
	        run RUN_SCRIPT=$(ROOT)/flow/readback/grt_judge.tcl RUN_LOG_NAME_STEM=judge
	grep -q '^complete$$' $(JUDGE_DIR)/judge.log
	test -f $(JUDGE_DIR)/congestion.rpt
	grep -A12 'Final congestion report' $(JUDGE_DIR)/judge.log
	python3 flow/readback/congestion_bins.py $(JUDGE_DIR)/congestion.rpt $(JUDGE_BOX)

# make readback-trial-trunk routes again, inside a copy of the ECO's final
# database in build/readback/trial/trunk, the clock trunk nets that reach
# into RB_TRUNK_BOX (trial_trunk.tcl), at six threads. Not part of the
# release run.
RB_TRUNK_BOX := 105 0 165 200
RB_TRUNK_DIR  = $(abspath $(RB_BUILD)/trial/trunk)
.PHONY: readback-trial-trunk
readback-trial-trunk:
	mkdir -p $(RB_TRUNK_DIR)
	cp $(RB_SIGNOFF)/final.odb $(RB_TRUNK_DIR)/first_final.odb
	cp $(RB_ECO_RESULTS)/6_final.sdc $(RB_TRUNK_DIR)/first_final.sdc
	TRIAL_IN=first_final.odb TRIAL_OUT=trunk_routed.odb TRIAL_BOX='$(RB_TRUNK_BOX)' \
	    ECO_ROUTE_END_ITER=$(RB_ROUTE_END_ITER) \
	    $(RB_ECO_ORFS) NUM_CORES=6 RESULTS_DIR=$(RB_TRUNK_DIR) LOG_DIR=$(RB_TRUNK_DIR) REPORTS_DIR=$(RB_TRUNK_DIR) \
	    run RUN_SCRIPT=$(ROOT)/flow/readback/trial_trunk.tcl RUN_LOG_NAME_STEM=trial_trunk
	test -s $(RB_TRUNK_DIR)/trunk_routed.odb

# ----------------------------------------------------------------------------
# Hand-off package of release 1.1
# ----------------------------------------------------------------------------
# make views writes the block's files from the ECO's database and sign-off
# run. The partition's files stay those of release 1.0.
VIEWS_TOP_ODB        := $(call signoff_file,signoff/ruyigi_ilv_readback.toml,odb)
VIEWS_TOP_GDS        := $(call signoff_file,signoff/ruyigi_ilv_readback.toml,gds)
VIEWS_TOP_SPEF       := $(patsubst $(ROOT)/%,%,$(RB_ECO_RESULTS))/6_final.spef
VIEWS_TOP_OUT        := build/signoff/ruyigi_ilv_readback
VIEWS_TOP_TIMING     := $(patsubst $(ROOT)/%,%,$(RB_ECO_REPORTS))/final/timing.rpt
VIEWS_TOP_TIMING_ODB := $(patsubst $(ROOT)/%,%,$(RB_ECO_RESULTS))/6_final.odb
