# ============================================================================
# tme_slice.mk : ORFS synthesis settings of the slice
# ============================================================================

export TME_ROOT          ?= $(abspath $(dir $(DESIGN_CONFIG))..)

export DESIGN_NAME        = tme_slice
export PLATFORM           = asap7

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------

export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES      = $(addprefix $(TME_ROOT)/rtl/,$(shell cat $(TME_ROOT)/flow/tme_slice.f))
export SDC_FILE           = $(TME_ROOT)/constraints/tme_slice.func.sdc

# The RTL's keep and mem2reg attributes are applied before synthesis, so
# that every register of the netlist pairs with one RTL register by name.
export SYNTH_CANONICALIZE_TCL = $(TME_ROOT)/flow/synth_registers.tcl

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

export ADDITIONAL_LEFS    = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                            $(PLATFORM_DIR)/lef/fakeram7_64x256.lef
export ADDITIONAL_LIBS    = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                            $(PLATFORM_DIR)/lib/NLDM/fakeram7_64x256.lib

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
