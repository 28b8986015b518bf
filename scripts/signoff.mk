# ============================================================================
# signoff.mk
# Routed build, sign-off runs and own checks of every level
# ============================================================================

PROJECT_ROOT    ?= $(CURDIR)
BUILD           ?= $(PROJECT_ROOT)/build
THREADS         ?= 4
PYTHON          ?= python3

# The partitions are built side by side, the list manager, whose detailed
# route is the longest, on eight processors, then the top alone on all.
CPUS_SLICE      ?= 0-6
CPUS_MANAGER    ?= 7-14
CPUS_TOP        ?= 0-14

SIGNOFF_LOGS    := $(BUILD)/checks/signoff
SIGNOFF_SUMMARY := $(BUILD)/checks/signoff_summary.txt
SIGNOFF_OUT     := $(PROJECT_ROOT)/build/signoff

# Expanded here, so that make does not take the steps for recursive makes:
# make -n signoff then lists the sequence and runs none of it.
SUBMAKE         := $(MAKE) --no-print-directory

# Own checks on the routed databases and netlists, never with a fault
ROUTED_CHECKS   := CHECK_STAGE=final CHECK_FAULT=0

comma           := ,
empty           :=
space           := $(empty) $(empty)
join_files       = $(subst $(space),$(comma),$(strip $(1)))

# Files that LEVEL-final leaves, and the partitions' views
FINAL_FILES      = $(foreach name,final.odb final.gds final.def final.v final.spef final.sdc scan_chains.txt, \
                     $(BUILD)/$(1)/$(name))
VIEW_FILES       = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(1)_$(corner).lib)

# Arguments: step name, command. The step's exit code goes to its own file,
# so that a failed step never stops the ones after it.
signoff_step     = mkdir -p $(SIGNOFF_LOGS) && echo "=== $(1)" && \
                   { ( $(2) ); echo $$? > $(SIGNOFF_LOGS)/$(1).status; } 2>&1 | tee $(SIGNOFF_LOGS)/$(1).log

.PHONY: signoff

signoff:
	@rm -rf $(SIGNOFF_LOGS) $(SIGNOFF_SUMMARY)

	@( $(call signoff_step,01_path_slice-final,$(SUBMAKE) path_slice-final CPUS=$(CPUS_SLICE)) ) & \
	 ( $(call signoff_step,02_list_manager-final,$(SUBMAKE) list_manager-final CPUS=$(CPUS_MANAGER)) ) & \
	 wait
	@$(call signoff_step,03_polar_decoder-final,$(SUBMAKE) polar_decoder-final TOP_DEPS= CPUS=$(CPUS_TOP))

	@$(call signoff_step,04_signoff-path_slice,cd $(PROJECT_ROOT) && signoff run signoff/path_slice.toml -j $(THREADS))
	@$(call signoff_step,05_signoff-list_manager,cd $(PROJECT_ROOT) && signoff run signoff/list_manager.toml -j $(THREADS))
	@$(call signoff_step,06_signoff-polar_decoder,cd $(PROJECT_ROOT) && signoff run signoff/polar_decoder.toml -j $(THREADS))

	@$(call signoff_step,07_flat-timing,$(SUBMAKE) flat-timing $(ROUTED_CHECKS))
	@$(call signoff_step,08_check-floorplan,$(SUBMAKE) check-floorplan $(ROUTED_CHECKS))
	@$(call signoff_step,09_check-slvt,$(SUBMAKE) check-slvt $(ROUTED_CHECKS))
	@$(call signoff_step,10_check-map,$(SUBMAKE) check-map $(ROUTED_CHECKS))
	@$(call signoff_step,11_check-scan-shift,$(SUBMAKE) check-scan-shift $(ROUTED_CHECKS))
	@$(call signoff_step,12_check-fourstate,$(SUBMAKE) check-fourstate $(ROUTED_CHECKS))
	@$(call signoff_step,13_check-mbist-netlist,$(SUBMAKE) check-mbist-netlist $(ROUTED_CHECKS))
	@$(call signoff_step,14_check-scan-ports,$(SUBMAKE) check-scan-ports $(ROUTED_CHECKS))
	@$(call signoff_step,15_check-register-hold,$(SUBMAKE) check-register-hold)

	@$(PYTHON) $(PROJECT_ROOT)/scripts/check_summary.py --logs $(SIGNOFF_LOGS) --output $(SIGNOFF_SUMMARY) \
	  --steps 01_path_slice-final 02_list_manager-final 03_polar_decoder-final \
	    04_signoff-path_slice 05_signoff-list_manager 06_signoff-polar_decoder \
	    07_flat-timing 08_check-floorplan 09_check-slvt 10_check-map 11_check-scan-shift \
	    12_check-fourstate 13_check-mbist-netlist 14_check-scan-ports 15_check-register-hold \
	  --verdict 04_signoff-path_slice=$(SIGNOFF_OUT)/path_slice/report.json \
	  --verdict 05_signoff-list_manager=$(SIGNOFF_OUT)/list_manager/report.json \
	  --verdict 06_signoff-polar_decoder=$(SIGNOFF_OUT)/polar_decoder/report.json \
	  --expect 01_path_slice-final=$(call join_files,$(call FINAL_FILES,path_slice) $(call VIEW_FILES,path_slice)) \
	  --expect 02_list_manager-final=$(call join_files,$(call FINAL_FILES,list_manager) $(call VIEW_FILES,list_manager)) \
	  --expect 03_polar_decoder-final=$(call join_files,$(call FINAL_FILES,polar_decoder))
