# ============================================================================
# rules.mk : release 1.1, status read-back as an ECO of the released top
# ============================================================================
# Included by the project's Makefile. The released RTL and testbench in rtl/
# and tb/ stay as they are; the change is the patches in eco/readback, which
# are applied to a copy under build/readback/src.

RB_BUILD   := $(BUILD)/readback
RB_SRC     := $(RB_BUILD)/src
RB_STAMPS  := $(RB_BUILD)/stamps
RB_PATCHES := eco/readback/rtl.patch eco/readback/tb.patch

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
