# ============================================================================
# rules.mk : decoder order sheet and pin order sheets
# ============================================================================
# Included by the Makefile, or run alone from the project's root:
#   make -f scripts/sheets/rules.mk sheets
# SHEETS_TOP_ODB names the top's database, the final one by default, and
# SHEETS_TOP_LEF the block's abstract from make views. The sheets fail while
# either is missing.

SHEETS_BUILD    := build/sheets
SHEETS_DOC      := doc/sheets
SHEETS_TOP_ODB  ?= build/ruyigi_ilv/signoff/final.odb
SHEETS_TOP_LEF  ?= build/views/ruyigi_ilv.lef
SHEETS_PKG      ?= rtl/ilv_pkg.sv
SHEETS_MODEL    ?= tb/ilv_model_pkg.sv
SHEETS_BENCH    := scripts/sheets/order_dump_tb.sv
SHEETS_STAMP    := flow/common/stamp.sh
SHEETS_OPENROAD := openroad -exit -no_init -no_splash -threads 2
SHEETS_PINS     := pins_demapper.csv pins_dec0.csv pins_dec1.csv pins_dec2.csv pins_dec3.csv
SHEETS_FILES    := decoder_order.csv $(SHEETS_PINS)

.PHONY: sheets sheets-order sheets-pins sheets-force

# ----------------------------------------------------------------------------
# All sheets, and their committed copies
# ----------------------------------------------------------------------------
sheets: sheets-order sheets-pins
	mkdir -p $(SHEETS_DOC)
	cp $(addprefix $(SHEETS_BUILD)/,$(SHEETS_FILES)) $(SHEETS_DOC)/

# ----------------------------------------------------------------------------
# Decoder order sheet
# ----------------------------------------------------------------------------
# The reference model is built again whenever the package, the model or the
# bench changes in content, so a model swapped in for a fault is never missed.
sheets-order: $(SHEETS_BUILD)/decoder_order.csv

$(SHEETS_BUILD)/stamps/model: sheets-force
	@$(SHEETS_STAMP) $@ $(SHEETS_PKG) $(SHEETS_MODEL) $(SHEETS_BENCH)

$(SHEETS_BUILD)/model/order_dump_tb: $(SHEETS_BUILD)/stamps/model
	rm -rf $(SHEETS_BUILD)/model
	verilator --binary -Wno-fatal -Wno-lint -Wno-style --top-module order_dump_tb \
	    -Mdir $(SHEETS_BUILD)/model -o order_dump_tb $(SHEETS_PKG) $(SHEETS_MODEL) $(SHEETS_BENCH) \
	    > $(SHEETS_BUILD)/model.log 2>&1 || { tail -20 $(SHEETS_BUILD)/model.log; exit 1; }

$(SHEETS_BUILD)/model_order.txt: $(SHEETS_BUILD)/model/order_dump_tb
	rm -f $@
	$< > $@.new
	mv $@.new $@

$(SHEETS_BUILD)/decoder_order.csv: $(SHEETS_BUILD)/model_order.txt $(SHEETS_BUILD)/stamps/model \
                                   scripts/sheets/order.py
	rm -f $@
	python3 scripts/sheets/order.py $(SHEETS_PKG) $(SHEETS_MODEL) $< $@

# ----------------------------------------------------------------------------
# Pin order sheets
# ----------------------------------------------------------------------------
# Read again on every run, since the database can be swapped for another
# with an older date.
sheets-pins:
	mkdir -p $(SHEETS_BUILD)
	rm -f $(addprefix $(SHEETS_BUILD)/,$(SHEETS_PINS))
	SHEETS_TOP_ODB=$(SHEETS_TOP_ODB) SHEETS_DIR=$(SHEETS_BUILD) $(SHEETS_OPENROAD) scripts/sheets/pins.tcl
	for sheet in $(SHEETS_PINS); do test -s $(SHEETS_BUILD)/$$sheet || exit 1; done
	python3 scripts/sheets/pins_lef.py $(SHEETS_TOP_LEF) $(addprefix $(SHEETS_BUILD)/,$(SHEETS_PINS)) \
	    || { rm -f $(addprefix $(SHEETS_BUILD)/,$(SHEETS_PINS)); exit 1; }

sheets-force:
