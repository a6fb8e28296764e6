# ============================================================================
# tme_top.mk : ORFS synthesis settings of the top
# ============================================================================

export TME_ROOT          ?= $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME        = tme_top
export PLATFORM           = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(addprefix $(TME_ROOT)/rtl/,$(shell cat $(TME_ROOT)/flow/tme_top.f))
export SDC_FILE           = $(TME_ROOT)/constraints/tme_top.func.sdc

# The RTL's keep and mem2reg attributes are applied before synthesis, so
# that every register of the netlist pairs with one RTL register by name.
export SYNTH_CANONICALIZE_TCL = $(TME_ROOT)/flow/synth_registers.tcl

# ----------------------------------------------------------------------------
# Macros and the slice
# ----------------------------------------------------------------------------

# The slice is a black box here. Its placed abstract gives the top its size,
# pins and slow-corner arcs.
export SLICE_VIEWS        = $(TME_ROOT)/build/tme_slice/views_placed
export SYNTH_BLACKBOXES   = tme_slice

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram7_64x256.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                            $(SLICE_VIEWS)/tme_slice.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                            $(SLICE_VIEWS)/tme_slice_SS.lib

# ----------------------------------------------------------------------------
# Mapping
# ----------------------------------------------------------------------------

# Map at the slow corner for 1.176 ns. The stock adder map (FAx1, HAxp5) and
# synthesis' own ABC pass leave the slow full-adder chains in place, so both
# are off and the flow's ABC run maps every cone for delay.
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 1176
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc
export SYNTH_REPEATABLE_BUILD = 1
