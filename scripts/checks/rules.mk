# ============================================================================
# rules.mk : targets of the project's own checks
# ============================================================================
# Included by the Makefile, or run alone from the project's root:
#   make -f scripts/checks/rules.mk checks
# CHECK_STAGE = final (default) judges the sign-off data of both levels and
# fails while it is missing; CHECK_STAGE = place judges the placed databases.

CHECKS_BUILD    := build/checks
CHECKS_MAKEFILE := $(firstword $(MAKEFILE_LIST))
CHECK_STAGE     ?= final
CHECK_NAMES     := latency xcheck floorplan_top slvt insertion flat_timing ir_sum scan
CHECK_RUN       := scripts/checks/run.sh
CHECK_DESIGN    ?= design.json
CHECK_SRC       ?= .
XCHECK_DESIGN   ?= design.json
XCHECK_SRC      ?= .

# ----------------------------------------------------------------------------
# Data of both levels
# ----------------------------------------------------------------------------
# Final databases as the sign-off configurations name them, each level's
# sign-off folder (layout/final.v, parasitics/CORNER.spef, report.json, ir/),
# and the placed databases that stand in until the final ones exist.
toml_file = $(shell python3 -c 'import sys, tomllib; print(tomllib.load(open(sys.argv[1], "rb"))["files"]["$(2)"])' $(1))

PART_FINAL_ODB  := $(call toml_file,signoff/ilv_part.toml,odb)
TOP_FINAL_ODB   := $(call toml_file,signoff/ruyigi_ilv.toml,odb)
PART_OUT        ?= build/signoff/ilv_part
TOP_OUT         ?= build/signoff/ruyigi_ilv
PART_PLACED_ODB ?= build/ilv_part/results/3_place.odb
TOP_PLACED_ODB  ?= build/ruyigi_ilv/results/3_place.odb
PART_PLACED_V   := $(CHECKS_BUILD)/netlists/ilv_part.place.v
TOP_PLACED_V    := $(CHECKS_BUILD)/netlists/ruyigi_ilv.place.v

ifeq ($(CHECK_STAGE),place)
CHECK_PART_ODB  ?= $(PART_PLACED_ODB)
CHECK_TOP_ODB   ?= $(TOP_PLACED_ODB)
CHECK_PART_V    ?= $(PART_PLACED_V)
CHECK_TOP_V     ?= $(TOP_PLACED_V)
else
CHECK_PART_ODB  ?= $(PART_FINAL_ODB)
CHECK_TOP_ODB   ?= $(TOP_FINAL_ODB)
CHECK_PART_V    ?= $(PART_OUT)/layout/final.v
CHECK_TOP_V     ?= $(TOP_OUT)/layout/final.v
endif

CHECK_ENV = CHECK_STAGE=$(CHECK_STAGE) \
            CHECK_PART_ODB=$(CHECK_PART_ODB) CHECK_TOP_ODB=$(CHECK_TOP_ODB) \
            CHECK_PART_PLACED=$(PART_PLACED_ODB) CHECK_TOP_PLACED=$(TOP_PLACED_ODB)

FLAT_ENV  = CHECK_STAGE=$(CHECK_STAGE) CHECK_PART_OUT=$(PART_OUT) CHECK_TOP_OUT=$(TOP_OUT) \
            CHECK_PART_PLACED=$(PART_PLACED_V) CHECK_TOP_PLACED=$(TOP_PLACED_V)

OPENROAD_CHECK = openroad -exit -no_init -no_splash -threads 3
STA_CHECK      = sta -no_init -no_splash -exit -threads 3

.PHONY: checks check-netlists $(addprefix check-,$(CHECK_NAMES)) record-partition_hold_loss record-partition_port_slack

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Every check runs, whatever the others gave, and the target fails if any did.
checks:
	@failed=""; \
	for check in $(CHECK_NAMES); do \
	    $(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) check-$$check CHECK_STAGE=$(CHECK_STAGE) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "CHECKS PASS"

# ----------------------------------------------------------------------------
# Release 1.1
# ----------------------------------------------------------------------------
# Every check on the read-back ECO's data: its final database and sign-off
# folder for the top, the patched copy of the RTL for the simulations, and
# the partition as released.
RB_CHECK_VARS = TOP_OUT=build/signoff/ruyigi_ilv_readback CHECK_TOP_ODB=build/readback/signoff/final.odb \
                CHECK_DESIGN=designs/ruyigi_ilv_readback.json CHECK_SRC=build/readback/src \
                XCHECK_DESIGN=designs/ruyigi_ilv_readback.json XCHECK_SRC=build/readback/src

.PHONY: checks-readback
checks-readback: readback-src
	@$(MAKE) --no-print-directory -f $(CHECKS_MAKEFILE) checks $(RB_CHECK_VARS)

# ----------------------------------------------------------------------------
# Placed netlists
# ----------------------------------------------------------------------------
# Written again whenever the database's size or date differs from the one
# it was written from, so a database swapped in for a fault is never missed.
check-netlists:
	@mkdir -p $(CHECKS_BUILD)/netlists
	@for pair in $(PART_PLACED_ODB):$(PART_PLACED_V) $(TOP_PLACED_ODB):$(TOP_PLACED_V); do \
	    odb=$${pair%%:*}; netlist=$${pair##*:}; \
	    [ -f "$$odb" ] || { rm -f "$$netlist" "$$netlist.source"; continue; }; \
	    source="$$odb $$(stat -c '%s %Y' "$$odb")"; \
	    if [ -f "$$netlist" ] && [ "$$(cat "$$netlist.source" 2>/dev/null)" = "$$source" ]; then continue; fi; \
	    rm -f "$$netlist" "$$netlist.source"; \
	    NETLIST_ODB=$$odb NETLIST_FILE=$$netlist timeout 900 $(OPENROAD_CHECK) scripts/checks/netlist.tcl \
	        > "$$netlist.log" 2>&1 && echo "$$source" > "$$netlist.source" || rm -f "$$netlist"; \
	done

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
check-latency:
	@CHECK_DESIGN=$(CHECK_DESIGN) CHECK_SRC=$(CHECK_SRC) $(CHECK_RUN) latency 1200 python3 scripts/checks/latency.py

check-xcheck:
	@XCHECK_DESIGN=$(XCHECK_DESIGN) XCHECK_SRC=$(XCHECK_SRC) $(CHECK_RUN) xcheck 1200 scripts/checks/xcheck.sh

check-floorplan_top:
	@$(CHECK_ENV) $(CHECK_RUN) floorplan_top 900 $(OPENROAD_CHECK) scripts/checks/floorplan_top.tcl

check-slvt:
	@$(CHECK_ENV) $(CHECK_RUN) slvt 900 $(OPENROAD_CHECK) scripts/checks/slvt.tcl

check-insertion: check-netlists
	@$(FLAT_ENV) $(CHECK_RUN) insertion 3600 $(STA_CHECK) scripts/checks/insertion.tcl

check-flat_timing: check-netlists
	@$(FLAT_ENV) $(CHECK_RUN) flat_timing 7200 $(STA_CHECK) scripts/checks/flat_timing.tcl

check-ir_sum:
	@CHECK_PART_OUT=$(PART_OUT) CHECK_TOP_OUT=$(TOP_OUT) $(CHECK_RUN) ir_sum 120 python3 scripts/checks/ir_sum.py

check-scan: check-netlists
	@CHECK_STAGE=$(CHECK_STAGE) CHECK_PART_NETLIST=$(CHECK_PART_V) CHECK_TOP_NETLIST=$(CHECK_TOP_V) \
	    CHECK_PART_PLACED=$(PART_PLACED_V) CHECK_TOP_PLACED=$(TOP_PLACED_V) \
	    $(CHECK_RUN) scan 5400 python3 scripts/checks/scan.py

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------
# Hold slack that the partitions' inputs lose in flat timing against the
# top's view of ilv_part, per placement. A figure for the run records and the
# ECO's margin, not a check: it judges nothing, and fails only when it can't
# run.
RECORDS_BUILD := build/records

record-partition_hold_loss:
	@mkdir -p $(RECORDS_BUILD)
	@$(FLAT_ENV) timeout 7200 $(STA_CHECK) scripts/records/partition_hold_loss.tcl \
	    > $(RECORDS_BUILD)/partition_hold_loss.txt 2>&1; status=$$?; \
	    cat $(RECORDS_BUILD)/partition_hold_loss.txt; \
	    grep -q '^RECORD partition_hold_loss complete$$' $(RECORDS_BUILD)/partition_hold_loss.txt && exit $$status; exit 1

# Worst setup at SS and hold at FF through the partition's inputs and outputs
# in each placement, flat, as a table for the interface specification.
# RECORD_RUN names the run in the table's last column; the table alone goes
# to RECORD_SHEET, by default the sheet that the interface specification
# includes.
RECORD_SHEET ?= doc/sheets/partition_port_slack.rst
record-partition_port_slack:
	@mkdir -p $(RECORDS_BUILD)
	@$(FLAT_ENV) RECORD_RUN=$(RECORD_RUN) RECORD_SHEET=$(RECORD_SHEET) timeout 3600 $(STA_CHECK) scripts/records/partition_port_slack.tcl \
	    > $(RECORDS_BUILD)/partition_port_slack.txt 2>&1; status=$$?; \
	    cat $(RECORDS_BUILD)/partition_port_slack.txt; \
	    grep -q '^RECORD partition_port_slack complete$$' $(RECORDS_BUILD)/partition_port_slack.txt && exit $$status; exit 1

# ----------------------------------------------------------------------------
# Hand-off package
# ----------------------------------------------------------------------------
# Not among CHECK_NAMES: the package is written after the release run's
# sign-off, by make views, which ends with this check. CHECK_VIEWS names
# another package, such as a fault's copy.
CHECK_VIEWS    ?= build/views
PACKAGE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: check-package
check-package:
	@CHECK_VIEWS=$(CHECK_VIEWS) CHECK_PART_OUT=$(PART_OUT) CHECK_TOP_OUT=$(TOP_OUT) \
	    $(CHECK_RUN) package 900 $(PACKAGE_PYTHON) scripts/checks/package.py
