# ============================================================================
# checks.mk
# Project checks beyond the sign-off command
# ============================================================================

PROJECT_ROOT    ?= $(CURDIR)
BUILD           ?= $(PROJECT_ROOT)/build
FLOW_HOME       ?= /opt/orfs/flow
THREADS         ?= 4

CHECK_DIR       := $(BUILD)/checks
CHECK_SCRIPTS   := $(PROJECT_ROOT)/scripts
CHECK_TB        := $(PROJECT_ROOT)/tb
CHECK_LEVELS    := path_slice list_manager polar_decoder
CHECK_OPENROAD  := openroad -no_init -no_splash -threads $(THREADS) -exit
PYTHON          ?= python3

# Database stage read by the SLVT, scan, map and floorplan checks: 3_place
# while the levels are placed, final once they are routed
CHECK_STAGE     ?= 3_place

# Netlists of the four-state and MBIST benches, top first: the synthesized
# ones while the levels are placed, else those written from the databases
ifeq ($(CHECK_STAGE),3_place)
SIM_NETLIST          = $(BUILD)/$(1)/synth.v
else
SIM_NETLIST          = $(CHECK_DIR)/netlists/$(1)_$(CHECK_STAGE).v
endif
SIM_TOP_NETLIST     ?= $(call SIM_NETLIST,polar_decoder)
SIM_SLICE_NETLIST   ?= $(call SIM_NETLIST,path_slice)
SIM_MANAGER_NETLIST ?= $(call SIM_NETLIST,list_manager)
SIM_NETLISTS        := $(SIM_TOP_NETLIST) $(SIM_SLICE_NETLIST) $(SIM_MANAGER_NETLIST)

# CHECK_FAULT=1 plants each check's fault and writes to a folder of its own
CHECK_FAULT     ?= 0
ifeq ($(CHECK_FAULT),1)
FAULT_FLAG      := --fault
FAULT_SUFFIX    := _fault
endif

SCAN_LEVELS     ?= $(CHECK_LEVELS)
MACRO_MODELS    := $(CHECK_TB)/macros/fakeregfile_64x64.sv $(CHECK_TB)/macros/fakeregfile_128x64.sv \
                   $(CHECK_TB)/macros/fakeram7_256x32.sv

.PHONY: checks check-slvt check-fourstate check-scan-shift check-mbist-netlist check-map check-floorplan flat-references \
        check-scan-ports flat-timing check-register-hold

checks: check-slvt check-map check-scan-ports check-floorplan check-fourstate check-scan-shift check-mbist-netlist \
        check-register-hold

# ============================================================================
# Built inputs
# ============================================================================

# The checks never run the flow. A missing input stops its check.
$(BUILD)/%.odb:
	@echo "FAIL $@ is missing: build it with the flow first"; exit 1

$(BUILD)/%/scan_chains.txt:
	@echo "FAIL $@ is missing: build it with the flow first"; exit 1

$(BUILD)/%/synth.v:
	@echo "FAIL $@ is missing: build it with the flow first"; exit 1

# ============================================================================
# Derived files
# ============================================================================

define netlist_rule
$(CHECK_DIR)/netlists/$(1)_%.v: $(BUILD)/$(1)/%.odb $(CHECK_SCRIPTS)/write_netlist.tcl
	@mkdir -p $$(@D) && NETLIST_ODB=$$< NETLIST_OUT=$$@ $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/write_netlist.tcl \
	  > $(CHECK_DIR)/netlists/$(1)_$$*.log 2>&1 || (tail -5 $(CHECK_DIR)/netlists/$(1)_$$*.log; exit 1)
endef

$(foreach level,$(CHECK_LEVELS),$(eval $(call netlist_rule,$(level))))

CHECK_NETLIST    = $(CHECK_DIR)/netlists/$(1)_$(CHECK_STAGE).v
CHECK_ODB        = $(BUILD)/$(1)/$(CHECK_STAGE).odb
CHECK_CHAINS     = $(BUILD)/$(1)/scan_chains.txt

CELLS_X         := $(CHECK_DIR)/cells/asap7_cells.v
CELLS_RANDOM    := $(CHECK_DIR)/cells/asap7_cells_random.v
CELLS_ONES      := $(CHECK_DIR)/cells/asap7_cells_ones.v

$(CELLS_X): $(CHECK_SCRIPTS)/asap7_cell_models.py
	@$(PYTHON) $< --start x --output $@

$(CELLS_RANDOM): $(CHECK_SCRIPTS)/asap7_cell_models.py
	@$(PYTHON) $< --start random --output $@

$(CELLS_ONES): $(CHECK_SCRIPTS)/asap7_cell_models.py
	@$(PYTHON) $< --start ones --output $@

# ============================================================================
# SLVT share
# ============================================================================

check-slvt: $(foreach level,$(CHECK_LEVELS),$(call CHECK_NETLIST,$(level)))
	@$(PYTHON) $(CHECK_SCRIPTS)/check_slvt.py $(FAULT_FLAG) --work $(CHECK_DIR)/slvt$(FAULT_SUFFIX) \
	  $(foreach level,$(CHECK_LEVELS),--level $(level)=$(call CHECK_NETLIST,$(level)))

# ============================================================================
# Four-state reset
# ============================================================================

check-fourstate: $(CHECK_TB)/fourstate_tb.sv $(SIM_NETLISTS) $(MACRO_MODELS) $(CELLS_X)
	@$(PYTHON) $(CHECK_SCRIPTS)/check_fourstate.py $(FAULT_FLAG) --bench $(CHECK_TB)/fourstate_tb.sv \
	  $(foreach netlist,$(SIM_NETLISTS),--netlist $(netlist)) \
	  $(foreach model,$(MACRO_MODELS) $(CELLS_X),--models $(model)) \
	  --work $(CHECK_DIR)/fourstate$(FAULT_SUFFIX)

# ============================================================================
# Scan shift
# ============================================================================

# The top's run holds the partitions' netlists, so that it flushes every
# chain of the chip through the top's scan ports. The ports of a partition
# chain are traced in the top's netlist.
SCAN_ARGS_path_slice    := --chains $(call CHECK_CHAINS,path_slice)
SCAN_ARGS_list_manager  := --chains $(call CHECK_CHAINS,list_manager)
SCAN_ARGS_polar_decoder := --chains $(call CHECK_CHAINS,polar_decoder) \
                           --block-netlist $(call CHECK_NETLIST,path_slice) \
                           --block-netlist $(call CHECK_NETLIST,list_manager) \
                           --block-chains path_slice:$(call CHECK_CHAINS,path_slice) \
                           --block-chains list_manager:$(call CHECK_CHAINS,list_manager)
SCAN_INPUTS_polar_decoder := $(call CHECK_NETLIST,path_slice) $(call CHECK_NETLIST,list_manager) \
                           $(call CHECK_CHAINS,path_slice) $(call CHECK_CHAINS,list_manager)

check-scan-shift: $(CHECK_TB)/scan_shift_tb.sv $(MACRO_MODELS) $(CELLS_X) \
                  $(foreach level,$(SCAN_LEVELS),$(call CHECK_NETLIST,$(level)) $(call CHECK_CHAINS,$(level)) \
                    $(SCAN_INPUTS_$(level)))
	@status=0; \
	for level in $(SCAN_LEVELS); do \
	  case $$level in \
	    path_slice)    extra="$(SCAN_ARGS_path_slice)" ;; \
	    list_manager)  extra="$(SCAN_ARGS_list_manager)" ;; \
	    polar_decoder) extra="$(SCAN_ARGS_polar_decoder)" ;; \
	  esac; \
	  $(PYTHON) $(CHECK_SCRIPTS)/check_scan_shift.py $(FAULT_FLAG) --level $$level \
	    --netlist $(CHECK_DIR)/netlists/$${level}_$(CHECK_STAGE).v $$extra \
	    $(foreach model,$(MACRO_MODELS) $(CELLS_X),--models $(model)) \
	    --bench $(CHECK_TB)/scan_shift_tb.sv --work $(CHECK_DIR)/scan/$${level}$(FAULT_SUFFIX) || status=1; \
	done; \
	exit $$status

# ============================================================================
# Register port hold
# ============================================================================

REGISTER_RTL    := $(PROJECT_ROOT)/rtl/register_port.sv $(PROJECT_ROOT)/rtl/sync_2ff.sv

check-register-hold: $(CHECK_TB)/register_port_tb.sv $(REGISTER_RTL) $(CHECK_SCRIPTS)/check_register_hold.py
	@timeout 600 $(PYTHON) $(CHECK_SCRIPTS)/check_register_hold.py $(FAULT_FLAG) --bench $< \
	  $(foreach file,$(REGISTER_RTL),--rtl $(file)) --work $(CHECK_DIR)/register_hold$(FAULT_SUFFIX); \
	status=$$?; [ $$status -ne 124 ] || echo "FAIL register hold: no result within 600 s"; exit $$status

# ============================================================================
# MBIST on the netlists
# ============================================================================

check-mbist-netlist: $(CHECK_TB)/mbist_netlist_tb.sv $(SIM_NETLISTS) $(MACRO_MODELS) $(CELLS_RANDOM) $(CELLS_ONES)
	@$(PYTHON) $(CHECK_SCRIPTS)/check_mbist_netlist.py $(FAULT_FLAG) --runs $(THREADS) \
	  --bench $(CHECK_TB)/mbist_netlist_tb.sv \
	  $(foreach netlist,$(SIM_NETLISTS),--netlist $(netlist)) \
	  $(foreach model,$(MACRO_MODELS),--macro-model $(model)) \
	  --cells-random $(CELLS_RANDOM) --cells-ones $(CELLS_ONES) \
	  --work $(CHECK_DIR)/mbist$(FAULT_SUFFIX)

# ============================================================================
# Scan and MBIST map
# ============================================================================

check-map: $(foreach level,$(CHECK_LEVELS),$(call CHECK_ODB,$(level)) $(call CHECK_CHAINS,$(level))) \
           $(CHECK_SCRIPTS)/map_dump.tcl
	@$(PYTHON) $(CHECK_SCRIPTS)/check_map.py $(FAULT_FLAG) \
	  --slice-odb $(call CHECK_ODB,path_slice) --slice-chains $(call CHECK_CHAINS,path_slice) \
	  --manager-odb $(call CHECK_ODB,list_manager) --manager-chains $(call CHECK_CHAINS,list_manager) \
	  --top-odb $(call CHECK_ODB,polar_decoder) --top-chains $(call CHECK_CHAINS,polar_decoder) \
	  --output $(CHECK_DIR)/map$(FAULT_SUFFIX)/scan_mbist_map.rst

# ============================================================================
# Scan ports
# ============================================================================

SCAN_PORT_SDCS := $(foreach mode,func capture mbist shift,$(PROJECT_ROOT)/constraints/polar_decoder_$(mode).sdc)

check-scan-ports: $(foreach level,$(CHECK_LEVELS),$(call CHECK_ODB,$(level))) $(SCAN_PORT_SDCS) \
                  $(CHECK_SCRIPTS)/scan_ports_dump.tcl
	@$(PYTHON) $(CHECK_SCRIPTS)/check_scan_ports.py $(FAULT_FLAG) --threads $(THREADS) \
	  --top-odb $(call CHECK_ODB,polar_decoder) --slice-odb $(call CHECK_ODB,path_slice) \
	  --manager-odb $(call CHECK_ODB,list_manager) --constraints $(PROJECT_ROOT)/constraints \
	  --work $(CHECK_DIR)/scan_ports$(FAULT_SUFFIX)

# ============================================================================
# Floorplan and scan targets
# ============================================================================

# The flow's floorplan check, run as its check stage runs it but on the
# database of CHECK_STAGE, with its report written here
FLOORPLAN_DIR   := $(CHECK_DIR)/floorplan
floorplan_env    = PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) \
                   THREADS=$(THREADS) SDC_FILE=$(or $(SDC_$(1)),$(PROJECT_ROOT)/constraints/$(1)_func.sdc) \
                   CHECK_ODB=$(call CHECK_ODB,$(1)) CHECK_CHAINS=$(call CHECK_CHAINS,$(1)) \
                   CHECK_REPORT=$(FLOORPLAN_DIR)/$(1)_$(CHECK_STAGE).txt

check-floorplan: $(foreach level,$(CHECK_LEVELS),$(call CHECK_ODB,$(level)) $(call CHECK_CHAINS,$(level))) \
                 $(CHECK_SCRIPTS)/check_floorplan.tcl
	@mkdir -p $(FLOORPLAN_DIR); status=0; \
	$(foreach level,$(CHECK_LEVELS), \
	  log=$(FLOORPLAN_DIR)/$(level)_$(CHECK_STAGE).log; \
	  env $(call floorplan_env,$(level)) $(CHECK_OPENROAD) $(CHECK_SCRIPTS)/check_floorplan.tcl > $$log 2>&1; \
	  code=$$?; items=$$(sed -n 's/^check_floorplan: //p' $$log); \
	  if [ $$code -eq 0 ] && [ -n "$$items" ]; then \
	    echo "PASS floorplan $(level): $$items on $(CHECK_STAGE).odb"; \
	  else \
	    grep -E "^FAIL|Error" $$log | sed 's/^/  /'; \
	    echo "FAIL floorplan $(level): $${items:-no result (code $$code)}, see $$log"; status=1; \
	  fi;) \
	exit $$status

# ============================================================================
# Flat timing
# ============================================================================

# Each level's netlist and parasitics, LEVEL standing for the level's name
FLAT_FILES      ?= $(BUILD)/LEVEL/final
FLAT_MODES      ?= func shift capture mbist
FLAT_CORNERS    ?= slow fast
FLAT_JOBS       ?= 1
CPUS            ?= 0-3

# The top's mode SDCs with their port budgets' reference registers as the
# top's routed layout resolves them at SS, written by the hand-off's scripts
FLAT_SDC_DIR    := $(CHECK_DIR)/flat_timing_sdc
FLAT_TOP_DIR     = $(patsubst %/,%,$(dir $(subst LEVEL,polar_decoder,$(FLAT_FILES))))

flat-references:
	@mkdir -p $(FLAT_SDC_DIR)
	@$(foreach mode,$(FLAT_MODES), \
	  env PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=polar_decoder BUILD_DIR=$(FLAT_TOP_DIR) FLOW_HOME=$(FLOW_HOME) \
	    THREADS=$(THREADS) SDC_FILE=$(PROJECT_ROOT)/constraints/polar_decoder_$(mode).sdc SDC_TEST_FREE=0 \
	    REFERENCE_DIR=$(FLAT_TOP_DIR) REFERENCE_CORNER=slow REFERENCE_OUT=$(FLAT_SDC_DIR)/references_$(mode).txt \
	    taskset -c $(CPUS) $(CHECK_OPENROAD) $(PROJECT_ROOT)/scripts/handoff/reference_pins.tcl > $(FLAT_SDC_DIR)/references_$(mode).log 2>&1 \
	    || { tail -5 $(FLAT_SDC_DIR)/references_$(mode).log; echo "FAIL flat_timing: no reference registers for $(mode)"; exit 1; }; \
	  $(PYTHON) $(PROJECT_ROOT)/scripts/handoff/inline_sdc.py --sdc $(PROJECT_ROOT)/constraints/polar_decoder_$(mode).sdc \
	    --constraints $(PROJECT_ROOT)/constraints --level polar_decoder --corner slow \
	    --references $(FLAT_SDC_DIR)/references_$(mode).txt --output $(FLAT_SDC_DIR)/polar_decoder_$(mode).sdc \
	    || { echo "FAIL flat_timing: no resolved SDC for $(mode)"; exit 1; };)

flat-timing: $(CHECK_SCRIPTS)/flat_timing.tcl flat-references
	@$(PYTHON) $(CHECK_SCRIPTS)/check_flat_timing.py $(FAULT_FLAG) --script $< \
	  --project-root $(PROJECT_ROOT) --flow-home $(FLOW_HOME) --files '$(FLAT_FILES)' \
	  --modes $(FLAT_MODES) --corners $(FLAT_CORNERS) \
	  --cpus $(CPUS) --threads $(THREADS) --jobs $(FLAT_JOBS) \
	  --work $(CHECK_DIR)/flat_timing$(FAULT_SUFFIX) --sdc-dir $(FLAT_SDC_DIR)
