# ============================================================================
# config.mk
# Decoder top synthesis settings for ORFS
# ============================================================================

export DESIGN_NAME            = polar_decoder
export DESIGN_NICKNAME        = polar_decoder
include $(PROJECT_ROOT)/flow/common/orfs.mk

export VERILOG_FILES          = $(RTL_FILES)
export SDC_FILE               = $(SYNTH_SDC)

# Partitions stay black boxes here and come back as hard blocks.
export SYNTH_BLACKBOXES       = path_slice list_manager

# ORFS hands slang the Liberty cells as black boxes only when a level has
# additional libraries. The macro views serve here, so that the kit's clock
# gate and the wrappers' macros elaborate.
export ADDITIONAL_LIBS        = $(PLATFORM_LIB)/fakeregfile_64x64.lib \
                                $(PLATFORM_LIB)/fakeregfile_128x64.lib \
                                $(PLATFORM_LIB)/fakeram7_256x32.lib
