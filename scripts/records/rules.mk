# ============================================================================
# rules.mk : targets of the run records
# ============================================================================

VIEWS          ?= build/views
CHECK_PART_OUT ?= build/signoff/ilv_part
CHECK_TOP_OUT  ?= build/signoff/ruyigi_ilv
LIBERTY_LEVEL  ?= ruyigi_ilv

.PHONY: record-liberty_ports

# ----------------------------------------------------------------------------
# Liberty models against flat timing
# ----------------------------------------------------------------------------
# Worst setup and hold slack of each port group at SS and FF, read once
# through the block's hand-off model in a wrapper and once flat from both
# levels' sign-off data. Fails on a group that differs by more than the
# script's tolerance, and when any part can't run. Release 1.1 is read with
# CHECK_TOP_OUT=build/signoff/ruyigi_ilv_readback, the partition alone with
# LIBERTY_LEVEL=ilv_part.
record-liberty_ports:
	@mkdir -p build/records
	@status=0; RECORD_LEVEL=$(LIBERTY_LEVEL) RECORD_VIEWS=$(VIEWS) \
	    CHECK_PART_OUT=$(CHECK_PART_OUT) CHECK_TOP_OUT=$(CHECK_TOP_OUT) \
	    timeout 7200 sta -no_init -no_splash -exit -threads 3 scripts/records/liberty_ports.tcl \
	    > build/records/liberty_ports.txt 2>&1 || status=$$?; \
	    cat build/records/liberty_ports.txt; \
	    grep -q '^RECORD liberty_ports PASS$$' build/records/liberty_ports.txt && exit $$status; exit 1
