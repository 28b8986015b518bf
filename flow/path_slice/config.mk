# ============================================================================
# config.mk
# Path slice synthesis settings for ORFS
# ============================================================================

export DESIGN_NAME            = path_slice
export DESIGN_NICKNAME        = path_slice
include $(PROJECT_ROOT)/flow/common/orfs.mk

export VERILOG_FILES          = $(RTL_FILES)
export SDC_FILE               = $(SYNTH_SDC)

export ADDITIONAL_LEFS        = $(PLATFORM_LEF)/fakeregfile_64x64.lef
export ADDITIONAL_LIBS        = $(PLATFORM_LIB)/fakeregfile_64x64.lib
