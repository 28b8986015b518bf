# ============================================================================
# handoff.mk
# Decoder views and files for chip integration
# ============================================================================

PROJECT_ROOT    ?= $(CURDIR)
BUILD           ?= $(PROJECT_ROOT)/build
FLOW_HOME       ?= /opt/orfs/flow
THREADS         ?= 4
CPUS            ?= 0-3
PYTHON          ?= python3
PYTHON_EXE      ?= python3

HANDOFF         := $(BUILD)/handoff
HANDOFF_LOGS    := $(HANDOFF)/logs
HANDOFF_WORK    := $(HANDOFF)/work
HANDOFF_CHECK   := $(HANDOFF)/check
HANDOFF_SCRIPTS := $(PROJECT_ROOT)/scripts/handoff
HANDOFF_TOP     := polar_decoder
HANDOFF_BLOCKS  := path_slice list_manager
HANDOFF_LEVELS  := $(HANDOFF_TOP) $(HANDOFF_BLOCKS)
HANDOFF_MODES   := func shift capture mbist
HANDOFF_CORNERS := slow typical fast

# HANDOFF_DEPS= takes the finished databases as they stand.
HANDOFF_DEPS    ?= path_slice-final list_manager-final polar_decoder-final

HANDOFF_OPENROAD := taskset -c $(CPUS) openroad -no_init -no_splash -threads $(THREADS) -exit
HANDOFF_STA     := taskset -c $(CPUS) sta -no_init -no_splash -threads $(THREADS) -exit
handoff_env      = PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) \
                   THREADS=$(THREADS) SDC_FILE=$(PROJECT_ROOT)/constraints/$(1)_func.sdc SDC_TEST_FREE=0

# Arguments: step name, command. Each step writes its own log, which ends
# with the step's time, and a failed step stops the hand-off with the end
# of its log.
handoff_step     = start=$$(date +%s) && { ( $(2) ) > $(HANDOFF_LOGS)/$(1).log 2>&1 || \
                     { tail -20 $(HANDOFF_LOGS)/$(1).log; echo "FAIL handoff: step $(1), see $(HANDOFF_LOGS)/$(1).log"; exit 1; }; } && \
                   echo "=== $(1): $$(( $$(date +%s) - start )) s" | tee -a $(HANDOFF_LOGS)/$(1).log

# ============================================================================
# Inputs and outputs
# ============================================================================

handoff_final    = $(foreach name,final.odb final.gds final.v final.spef scan_chains.txt,$(BUILD)/$(1)/$(name))
handoff_views    = $(BUILD)/$(1)/views/$(1).lef $(foreach corner,$(HANDOFF_CORNERS),$(BUILD)/$(1)/views/$(1)_$(corner).lib)
handoff_mode_sdc = $(PROJECT_ROOT)/constraints/$(1)_$(2).sdc
HANDOFF_INPUTS  := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_final,$(level))) \
                   $(foreach level,$(HANDOFF_BLOCKS),$(call handoff_views,$(level))) \
                   $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_mode_sdc,$(level),$(mode)))) \
                   $(PROJECT_ROOT)/scripts/write_test_map.py

# Stand-alone SDCs: the top's under sdc/, the partitions' budgets beside
# their views
handoff_sdc      = $(if $(filter $(HANDOFF_TOP),$(1)),$(HANDOFF)/sdc,$(HANDOFF)/partitions)/$(1)_$(2).sdc

# Reference registers of the port budgets, from one session for each level,
# mode and corner. The first corner's register is written into the SDCs, and
# the other corners time it beside their own mean.
HANDOFF_REFERENCE_CORNERS := slow typical fast
HANDOFF_REFERENCE_KEPT    := $(firstword $(HANDOFF_REFERENCE_CORNERS))
handoff_reference = $(HANDOFF_WORK)/references/$(1)_$(2)_$(3).txt

# A partition's own session copies its macros' fast views under its
# build folder's parent, here the work folder.
handoff_load_dir = $(if $(filter $(HANDOFF_TOP),$(1)),$(BUILD)/$(1),$(HANDOFF_WORK)/$(1))

# Kit and macro cells, as black boxes of the flat netlist
HANDOFF_CELL_LIBS := $(sort $(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_[LR]VT_TT_nldm_2*.lib*)) \
                     $(foreach lef,$(MACRO_LEFS_path_slice) $(MACRO_LEFS_list_manager),\
                       $(FLOW_HOME)/platforms/asap7/lib/NLDM/$(basename $(notdir $(lef))).lib)
HANDOFF_FLATTEN := $(foreach lib,$(HANDOFF_CELL_LIBS),read_liberty -lib $(lib);) \
                   read_verilog $(HANDOFF)/$(HANDOFF_TOP)_hier.v; hierarchy -check -top $(HANDOFF_TOP); \
                   flatten; write_verilog -noattr $(HANDOFF)/$(HANDOFF_TOP)_flat.v

# ============================================================================
# Manifest
# ============================================================================

# Entries as FILE|HOW|INPUTS, FILE in the hand-off folder. The words are
# quoted for the shell, so make never splits them.
HANDOFF_TOP_BUILD   := $(BUILD)/$(HANDOFF_TOP)
HANDOFF_TIMING_FROM := $(HANDOFF_TOP_BUILD)/final.odb $(HANDOFF_TOP_BUILD)/final.spef $(call handoff_mode_sdc,$(HANDOFF_TOP),func)
HANDOFF_STEPS   := gds abstract $(foreach corner,$(HANDOFF_CORNERS),timing_$(corner)) netlists flatten spef \
                   $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),references_$(level)_$(mode))) sdc \
                   $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),load_$(level)_$(mode))) \
                   partitions test_map
HANDOFF_ENTRIES := \
  --entry "$(HANDOFF_TOP).gds|copy of the top's GDS, which the gds stage wrote with the partitions merged in|$(HANDOFF_TOP_BUILD)/final.gds" \
  --entry "$(HANDOFF_TOP).lef|abstract by flow/common/abstract_lef.tcl: M1 to M7 obstructed, pins notched, VDD and VSS on the M8 and M9 straps|$(HANDOFF_TOP_BUILD)/final.odb" \
  $(foreach corner,$(HANDOFF_CORNERS),\
    --entry "$(HANDOFF_TOP)_$(corner).lib|timing view by flow/common/timing_view.tcl at $(corner)|$(HANDOFF_TIMING_FROM) \
      $(foreach level,$(HANDOFF_BLOCKS),$(BUILD)/$(level)/views/$(level)_$(corner).lib)") \
  --entry "$(HANDOFF_TOP)_hier.v|hierarchical netlist: the three levels' netlists in one file, top first|$(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/final.v)" \
  --entry "$(HANDOFF_TOP)_flat.v|flat netlist: yosys flatten of $(HANDOFF_TOP)_hier.v, kit cells and macros as black boxes|$(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/final.v)" \
  $(foreach level,$(HANDOFF_LEVELS),\
    --entry "spef/$(level).spef|parasitics of $(level) from the finish stage, the only RC corner|$(BUILD)/$(level)/final.spef") \
  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
    --entry "$(patsubst $(HANDOFF)/%,%,$(call handoff_sdc,$(level),$(mode)))|stand-alone SDC by scripts/handoff/inline_sdc.py, reference registers by scripts/handoff/reference_pins.tcl at $(HANDOFF_REFERENCE_KEPT)|$(call handoff_mode_sdc,$(level),$(mode)) $(BUILD)/$(level)/final.odb $(BUILD)/$(level)/final.spef")) \
  $(foreach level,$(HANDOFF_BLOCKS),$(foreach view,$(call handoff_views,$(level)),\
    --entry "partitions/$(notdir $(view))|copy of the partition's view|$(view)")) \
  --entry "test_map.rst|chain and collar map by scripts/write_test_map.py|$(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/final.v $(BUILD)/$(level)/scan_chains.txt)" \
  $(foreach step,$(HANDOFF_STEPS),--entry "logs/$(step).log|log of the step $(step)|")

HANDOFF_NOTES := \
  --note "The top's final.gds already holds path_slice (four placements) and list_manager (one) with their layouts," \
  --note "merged by the gds stage, so it is copied. The SRAM macros have no layout in the kit and stand as empty cells." \
  --note "" \
  --note "ASAP7 has one RC rule set, which the finish stage and the sign-off timing use at every corner," \
  --note "so each level has exactly one SPEF." \
  --note "" \
  --note "Each stand-alone SDC counts the port budgets of a clock from one register clock pin (-reference_pin)," \
  --note "the register nearest the mean clock arrival of the routed layout at the $(HANDOFF_REFERENCE_KEPT) corner. Its header lists" \
  --note "that register's arrival and the mean at every corner read." \
  --note "" \
  --note "The view check (make handoff-check) writes check/ after this manifest, which does not list it."

# ============================================================================
# Hand-off
# ============================================================================

.PHONY: handoff handoff-files handoff-check

handoff: handoff-files
	@$(MAKE) --no-print-directory handoff-check

handoff-files: $(HANDOFF_DEPS)
	@rm -rf $(HANDOFF) && mkdir -p $(HANDOFF_LOGS) $(HANDOFF)/sdc $(HANDOFF)/spef $(HANDOFF)/partitions
	@missing=0; for file in $(HANDOFF_INPUTS); do \
	  [ -s $$file ] || { echo "FAIL handoff: $$file is missing"; missing=1; }; \
	done; exit $$missing

	@$(call handoff_step,gds,\
	  $(PYTHON_EXE) $(HANDOFF_SCRIPTS)/check_gds.py --gds $(HANDOFF_TOP_BUILD)/final.gds --top $(HANDOFF_TOP) \
	    --block path_slice=4 --block list_manager=1 && \
	  cp $(HANDOFF_TOP_BUILD)/final.gds $(HANDOFF)/$(HANDOFF_TOP).gds)

	@$(call handoff_step,abstract,\
	  env $(call handoff_env,$(HANDOFF_TOP)) VIEW_STAGE=final VIEW_DIR=$(HANDOFF) \
	    ABSTRACT_BAND_LAYERS="M6 M7" ABSTRACT_SUPPLY_LAYERS="M8 M9" \
	    $(HANDOFF_OPENROAD) $(PROJECT_ROOT)/flow/common/abstract_lef.tcl)

	@$(foreach corner,$(HANDOFF_CORNERS),$(call handoff_step,timing_$(corner),\
	  env $(call handoff_env,$(HANDOFF_TOP)) VIEW_STAGE=final VIEW_DIR=$(HANDOFF) VIEW_CORNER=$(corner) \
	    $(HANDOFF_OPENROAD) $(PROJECT_ROOT)/flow/common/timing_view.tcl) && ) true

	@$(call handoff_step,netlists,\
	  cat $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/final.v) > $(HANDOFF)/$(HANDOFF_TOP)_hier.v && \
	  taskset -c $(CPUS) yosys -q -l $(HANDOFF_LOGS)/flatten.log -p "$(HANDOFF_FLATTEN)")

	@$(call handoff_step,spef,\
	  $(foreach level,$(HANDOFF_LEVELS),cp $(BUILD)/$(level)/final.spef $(HANDOFF)/spef/$(level).spef && ) true)

	@mkdir -p $(HANDOFF_WORK)/references
	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_step,references_$(level)_$(mode),\
	  $(foreach corner,$(HANDOFF_REFERENCE_CORNERS),\
	    env $(call handoff_env,$(level)) BUILD_DIR=$(call handoff_load_dir,$(level)) \
	      SDC_FILE=$(call handoff_mode_sdc,$(level),$(mode)) REFERENCE_DIR=$(BUILD)/$(level) REFERENCE_CORNER=$(corner) \
	      REFERENCE_OUT=$(call handoff_reference,$(level),$(mode),$(corner)) \
	      $(if $(filter-out $(HANDOFF_REFERENCE_KEPT),$(corner)),\
	        REFERENCE_RESOLVED=$(call handoff_reference,$(level),$(mode),$(HANDOFF_REFERENCE_KEPT))) \
	      $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/reference_pins.tcl && ) true) && )) true

	@$(call handoff_step,sdc,\
	  $(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),\
	    $(PYTHON) $(HANDOFF_SCRIPTS)/inline_sdc.py --sdc $(call handoff_mode_sdc,$(level),$(mode)) \
	      --constraints $(PROJECT_ROOT)/constraints --level $(level) --corner $(HANDOFF_REFERENCE_KEPT) \
	      --references $(foreach corner,$(HANDOFF_REFERENCE_CORNERS),$(call handoff_reference,$(level),$(mode),$(corner))) \
	      --output $(call handoff_sdc,$(level),$(mode)) && )) true)

	@$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(call handoff_step,load_$(level)_$(mode),\
	  env $(call handoff_env,$(level)) BUILD_DIR=$(call handoff_load_dir,$(level)) \
	    LOAD_NETLIST=$(BUILD)/$(level)/final.v LOAD_SDC=$(call handoff_sdc,$(level),$(mode)) \
	    $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/load_sdc.tcl && \
	  $(PYTHON) $(HANDOFF_SCRIPTS)/sdc_messages.py $(HANDOFF_LOGS)/load_$(level)_$(mode).log) && \
	  grep "^PASS sdc" $(HANDOFF_LOGS)/load_$(level)_$(mode).log && )) true
	@rm -rf $(HANDOFF_WORK)

	@$(call handoff_step,partitions,\
	  $(foreach level,$(HANDOFF_BLOCKS),cp $(call handoff_views,$(level)) $(HANDOFF)/partitions/ && ) true)

	@$(call handoff_step,test_map,\
	  $(PYTHON) $(PROJECT_ROOT)/scripts/write_test_map.py --build $(BUILD) --output $(HANDOFF)/test_map.rst \
	    --compare $(PROJECT_ROOT)/doc/test_map.rst)

	@$(PYTHON) $(HANDOFF_SCRIPTS)/write_manifest.py --handoff $(HANDOFF) --project-root $(PROJECT_ROOT) \
	  --build $(BUILD) --later check $(HANDOFF_ENTRIES) $(HANDOFF_NOTES)

# ============================================================================
# View check
# ============================================================================

# The decoder's LEF and Liberty in a wrapper against flat timing of every
# level's routed netlist, setup at SS and hold at FF, with the stand-alone
# func SDC.
HANDOFF_FUNC_SDC   := $(call handoff_sdc,$(HANDOFF_TOP),func)
HANDOFF_CHECK_CORNERS := slow fast
handoff_slack_env   = $(call handoff_env,$(HANDOFF_TOP)) HANDOFF_DIR=$(HANDOFF) SLACK_SDC=$(HANDOFF_FUNC_SDC) \
                      SLACK_SESSION=$(1) SLACK_CORNER=$(2) SLACK_OUT=$(HANDOFF_CHECK)/$(1)_$(2).txt \
                      SLACK_WRAPPER=$(HANDOFF_CHECK)/wrapper.v

# Port classes of the func SDC: held by case analysis, bounded by a maximum
# delay that ignores clock latency, and timed on reg_clk.
HANDOFF_CONSTANT      := scan_en test_mode
HANDOFF_BOUNDED       := rst_n reg_rst_n reg_write 'reg_addr*' 'reg_wdata*'
HANDOFF_REG_CLK_PORTS := reg_req,reg_ack,reg_rdata*,scan_in[[]59],scan_out[[]59]

# Tolerance on a port group's worst slack. The view's checks are written
# without the 0.95 and 1.05 derates that flat timing puts on the decoder's
# own clock and data paths, which differ by at most 10% of the clock path's
# latency. Another 10 ps covers the slope and load tables and port drivers.
HANDOFF_SPREAD        := 0.10
HANDOFF_MARGIN_PS     := 10

handoff-check:
	@for file in $(HANDOFF)/$(HANDOFF_TOP).lef $(HANDOFF)/$(HANDOFF_TOP)_slow.lib $(HANDOFF)/$(HANDOFF_TOP)_fast.lib \
	    $(HANDOFF)/$(HANDOFF_TOP)_hier.v $(HANDOFF_FUNC_SDC) $(foreach level,$(HANDOFF_LEVELS),$(BUILD)/$(level)/final.v \
	    $(BUILD)/$(level)/final.spef); do \
	  [ -s $$file ] || { echo "FAIL handoff-check: $$file is missing"; exit 1; }; \
	done
	@rm -rf $(HANDOFF_CHECK) && mkdir -p $(HANDOFF_CHECK)
	@$(PYTHON) $(HANDOFF_SCRIPTS)/check_abstract.py --lef $(HANDOFF)/$(HANDOFF_TOP).lef \
	  --settings $(PROJECT_ROOT)/flow/$(HANDOFF_TOP)/settings.tcl --supply-layers M8 M9 \
	  > $(HANDOFF_CHECK)/abstract.txt; status=$$?; tail -1 $(HANDOFF_CHECK)/abstract.txt; exit $$status
	@$(PYTHON) $(HANDOFF_SCRIPTS)/write_wrapper.py --netlist $(HANDOFF)/$(HANDOFF_TOP)_hier.v \
	  --module $(HANDOFF_TOP) --instance u_decoder --output $(HANDOFF_CHECK)/wrapper.v
	@for corner in $(HANDOFF_CHECK_CORNERS); do \
	  env $(call handoff_slack_env,view,$$corner) $(HANDOFF_OPENROAD) $(HANDOFF_SCRIPTS)/port_slacks.tcl \
	    > $(HANDOFF_CHECK)/view_$$corner.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/view_$$corner.log; exit 1; }; \
	  tail -1 $(HANDOFF_CHECK)/view_$$corner.log; \
	  env $(call handoff_slack_env,flat,$$corner) $(HANDOFF_STA) $(HANDOFF_SCRIPTS)/port_slacks.tcl \
	    > $(HANDOFF_CHECK)/flat_$$corner.log 2>&1 || { tail -5 $(HANDOFF_CHECK)/flat_$$corner.log; exit 1; }; \
	  tail -1 $(HANDOFF_CHECK)/flat_$$corner.log; \
	done
	@$(PYTHON) $(HANDOFF_SCRIPTS)/compare_slacks.py --work $(HANDOFF_CHECK) --output $(HANDOFF_CHECK)/comparison.txt \
	  --clock-ports clk reg_clk --constant $(HANDOFF_CONSTANT) --bounded $(HANDOFF_BOUNDED) \
	  --reference 'reg_clk=$(HANDOFF_REG_CLK_PORTS)' --spread $(HANDOFF_SPREAD) --margin-ps $(HANDOFF_MARGIN_PS)
