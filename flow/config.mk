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

# ABC reads the period from here, since the SDC sets it from a variable
export ABC_CLOCK_PERIOD_IN_PS = 888.9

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
