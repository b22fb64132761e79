# ============================================================================
# config.mk  ORFS design settings for l1d
# ============================================================================

L1D_ROOT                       := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export PLATFORM                =  asap7
export DESIGN_NAME             =  l1d
export DESIGN_NICKNAME         =  l1d

export VERILOG_FILES           ?= $(addprefix $(L1D_ROOT)/,$(shell jq -r '.files[]' $(L1D_ROOT)/design.json))
export SYNTH_HDL_FRONTEND      =  slang

# WCB_ENTRIES is left to the RTL unless given to make.
ifneq ($(strip $(WCB_ENTRIES)),)
export VERILOG_TOP_PARAMS      =  WCB_ENTRIES $(WCB_ENTRIES)
endif

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
export SDC_FILE                =  $(L1D_ROOT)/constraints/l1d_func.sdc
export L1D_CONSTRAINTS         =  $(L1D_ROOT)/constraints

# The flow loads both corners in one session and one SDC, so it takes the
# slow role, whose late derates also cover the fast hold check.
export SIGNOFF_MODE            ?= func
export SIGNOFF_ROLE            ?= slow
export SIGNOFF_CORNER          ?= SS

# ----------------------------------------------------------------------------
# Libraries and macros
# ----------------------------------------------------------------------------
# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT            =  LVT RVT SLVT
export CORNER                  =  WC

L1D_MACROS                     =  fakeram_256x64 fakeram7_64x28 fakeram7_64x256
export ADDITIONAL_LEFS         =  $(foreach macro,$(L1D_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS         =  $(foreach macro,$(L1D_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

export CORNERS                 =  slow fast
export SLOW_LIB_FILES          =  $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES          =  $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Flat, so that ABC restructures the buffer match path across the miss
# queue, pipe and buffer units.
export SYNTH_HIERARCHICAL      =  0

# FSM extraction is off, so state registers keep the encoding of the RTL.
# Recoded to one-hot, p3_kind has no reset and holds under its clock gate, so
# it cannot be proved against the RTL, and neither can the logic it enables.
export SYNTH_ARGS              =  -noabc -nofsm
export SYNTH_CANONICALIZE_TCL  =  $(L1D_ROOT)/flow/synth_canonicalize.tcl
export ADDER_MAP_FILE          =
export ABC_AREA                =  0
export ABC_CLOCK_PERIOD_IN_PS  =  1176

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
export NUM_CORES               =  8
