# ============================================================================
# config.mk
# Synthesis settings for OpenROAD-flow-scripts
# ============================================================================

export DESIGN_NAME     = alvinella_lnc
export DESIGN_NICKNAME = alvinella_lnc
export PLATFORM        = asap7

# ---------------------------------------------------------------- sources

DESIGN_JSON ?= design.json
FLOW_SDC    ?= constraints/func.sdc

export VERILOG_FILES      := $(shell python3 -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
export SDC_FILE            = $(FLOW_SDC)
export SYNTH_HDL_FRONTEND  = slang

# ABC's delay target is the logic budget of a register-to-register stage,
# (864 - 60 - 20) / 1.05 = 746 ps (specification, section 13), since ABC
# sees neither the flops nor the uncertainty. With the whole period as its
# target, the lms correlator products mapped to 932 ps of logic after the
# datapath resets were removed, against 813 ps in release 1.0.
export ABC_CLOCK_PERIOD_IN_PS = 746

# ---------------------------------------------------------------- synthesis
# The adder map is empty, so ABC maps the adders of every unit in its delay
# script, and carry-propagate adders take the flow's Kogge-Stone network.
# The full adders of the frac_delay products alone go onto FAx1, in the
# canonicalize step. The first Vt gives the clock buffers.

export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ASAP7_USE_VT            = LVT RVT SLVT
export CORNER                  = WC

# Register arrays as named flops
export SYNTH_CANONICALIZE_TCL  = flow/synth_canonicalize.tcl

# ---------------------------------------------------------------- macros

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
