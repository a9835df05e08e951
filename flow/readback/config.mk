# ============================================================================
# config.mk : synthesis of the patched spine for release 1.1
# ============================================================================
# The released top's settings, with the spine's RTL taken from the patched
# copy, so that register names match the frozen synthesis.

include $(dir $(lastword $(MAKEFILE_LIST)))../ruyigi_ilv/config.mk

RB_SRC ?= $(TOP_ROOT)/build/readback/src

export VERILOG_FILES = $(addprefix $(RB_SRC)/rtl/, \
                         ilv_pkg.sv ilv_clkgate.sv spn_in.sv spn_cfg.sv spn_rot.sv \
                         spn_relay.sv ruyigi_ilv.sv)
