# ============================================================================
# orfs.mk
# ORFS synthesis settings shared by every level
# ============================================================================

export PLATFORM               = asap7
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT

export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS             = -noabc

# The stock adder map (FAx1, HAxp5) sets the clock at this size.
export ADDER_MAP_FILE         =

PLATFORM_LIB                  = $(FLOW_HOME)/platforms/asap7/lib/NLDM
PLATFORM_LEF                  = $(FLOW_HOME)/platforms/asap7/lef
