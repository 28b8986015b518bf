# ============================================================================
# config.mk
# List manager synthesis settings for ORFS
# ============================================================================

export DESIGN_NAME            = list_manager
export DESIGN_NICKNAME        = list_manager
include $(PROJECT_ROOT)/flow/common/orfs.mk

export VERILOG_FILES          = $(RTL_FILES)
export SDC_FILE               = $(SYNTH_SDC)

export ADDITIONAL_LEFS        = $(PLATFORM_LEF)/fakeregfile_128x64.lef \
                                $(PLATFORM_LEF)/fakeram7_256x32.lef
export ADDITIONAL_LIBS        = $(PLATFORM_LIB)/fakeregfile_128x64.lib \
                                $(PLATFORM_LIB)/fakeram7_256x32.lib
