# ============================================================================
# Makefile
# Implementation flow from synthesis through placement
# ============================================================================

PROJECT_ROOT  := $(CURDIR)
FLOW_HOME     ?= /opt/orfs/flow
THREADS       ?= 4
CPUS          ?= 0-3
BUILD         ?= $(PROJECT_ROOT)/build

PYTHON_EXE    ?= python3
STAMP         := python3 $(PROJECT_ROOT)/flow/common/stamp.py
TIME          := /usr/bin/time -f "Elapsed %e s, peak memory %M kB"
OPENROAD      := $(TIME) taskset -c $(CPUS) openroad -no_init -no_splash -threads $(THREADS) -exit

# A stage may pin its own thread count, which its results depend on. The
# list manager's detailed route and ECO take 14 threads. At 8 its detailed
# route took 77 minutes (run 52), on a machine where the slice's ran 2.3
# times faster than in run 67.
THREADS_list_manager_detail_route := 14
THREADS_list_manager_eco          := 14
THREADS_path_slice_detail_route   := 8
THREADS_path_slice_eco            := 8
# The top's detailed route and ECO run alone, after both partitions, and
# take 14 threads: at 8 the detailed route took 5,118 s (run 44) and the
# ECO 5,382 s (run 45).
THREADS_polar_decoder_detail_route := 14
THREADS_polar_decoder_eco          := 14
openroad_at    = $(TIME) taskset -c $(call level_cpus,$(1)) openroad -no_init -no_splash \
                 -threads $(or $(THREADS_$(1)_$(2)),$(THREADS)) -exit

# A level may run on its own processors (CPUS_LEVEL), so that the partitions
# can be built side by side. The content stamps leave the list out.
level_cpus     = $(or $(CPUS_$(1)),$(CPUS))
level_openroad = $(TIME) taskset -c $(call level_cpus,$(1)) openroad -no_init -no_splash -threads $(THREADS) -exit

PARTITIONS    := path_slice list_manager
LEVELS        := $(PARTITIONS) polar_decoder

.PHONY: all help $(LEVELS) ci-slice
.DELETE_ON_ERROR:

all: $(LEVELS)

help:
	@echo "Levels:   $(LEVELS)"
	@echo "Stages:   LEVEL-synth LEVEL-floorplan LEVEL-macros LEVEL-pins LEVEL-pdn LEVEL-scan_swap"
	@echo "          LEVEL-global_place LEVEL-scan_stitch LEVEL-place LEVEL-report LEVEL-check"
	@echo "          LEVEL-cts LEVEL-global_route LEVEL-detail_route LEVEL-eco LEVEL-eco2 LEVEL-eco3 LEVEL-finish LEVEL-gds LEVEL-final"
	@echo "          PARTITION-gates PARTITION-views (the top has no macros stage and no gates)"
	@echo "Sign-off: signoff (every level to GDS, the sign-off command and the own checks)"
	@echo "CI:       ci-slice"
	@echo "Checks:   check-selftest gates-selftest"
	@echo "Hand-off: handoff (views and files for integration into build/handoff) handoff-check"

# ============================================================================
# Sources
# ============================================================================

RTL_FILES     := $(sort $(wildcard $(PROJECT_ROOT)/rtl/*.sv))

RTL_path_slice    ?= $(RTL_FILES)
RTL_list_manager  ?= $(RTL_FILES)
RTL_polar_decoder ?= $(RTL_FILES)

SDC_path_slice    ?= $(PROJECT_ROOT)/constraints/path_slice_func.sdc
SDC_list_manager  ?= $(PROJECT_ROOT)/constraints/list_manager_func.sdc
SDC_polar_decoder ?= $(PROJECT_ROOT)/constraints/polar_decoder_func.sdc

# Files that a level's SDCs can source, so that a change there redoes its
# stages. A partition never reads another level's files.
SDC_ALL       := $(wildcard $(PROJECT_ROOT)/constraints/*.sdc)
sdc_foreign    = $(if $(filter $(1),$(PARTITIONS)),$(filter-out $(1),$(LEVELS)))
SDC_SHARED_OF  = $(filter-out $(foreach level,$(call sdc_foreign,$(1)),$(PROJECT_ROOT)/constraints/$(level)_%),$(SDC_ALL))

DONT_USE      := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*

# ============================================================================
# Synthesis
# ============================================================================

# ORFS decides by dates, so its outputs are removed whenever the content
# stamp calls for a new run.
define synth_rule
ORFS_$(1) := $(BUILD)/$(1)/orfs
ORFS_RESULTS_$(1) := $(BUILD)/$(1)/orfs/results/asap7/$(1)/base

.PHONY: $(1)-synth
$(1)-synth:
	@mkdir -p $(BUILD)/$(1)/logs
	@$(STAMP) --stamp $(BUILD)/$(1)/1_synth.stamp --log $(BUILD)/$(1)/logs/1_synth.log \
	  --inputs $(RTL_$(1)) $(SDC_$(1)) $(call SDC_SHARED_OF,$(1)) \
	    $(PROJECT_ROOT)/flow/$(1)/config.mk $(PROJECT_ROOT)/flow/common/orfs.mk \
	    $(wildcard $(PROJECT_ROOT)/flow/$(1)/*.py) \
	  --outputs $(BUILD)/$(1)/synth.v \
	  -- bash -c 'set -e; rm -rf $$(ORFS_$(1))/results $$(ORFS_$(1))/logs $$(ORFS_$(1))/reports $$(ORFS_$(1))/objects; \
	    $(TIME) taskset -c $(call level_cpus,$(1)) make -C $(FLOW_HOME) DESIGN_CONFIG=$(PROJECT_ROOT)/flow/$(1)/config.mk \
	      PROJECT_ROOT=$(PROJECT_ROOT) WORK_HOME=$$(ORFS_$(1)) NUM_CORES=$(THREADS) \
	      RTL_FILES="$(RTL_$(1))" SYNTH_SDC=$(SDC_$(1)) DONT_USE_CELLS="$(DONT_USE)" \
	      $$(ORFS_RESULTS_$(1))/1_2_yosys.v; \
	    cp $$(ORFS_RESULTS_$(1))/1_2_yosys.v $(BUILD)/$(1)/synth.v; \
	    cp $$(ORFS_$(1))/reports/asap7/$(1)/base/synth_stat.txt $(BUILD)/$(1)/1_synth_stat.txt $(SYNTH_POST_$(1))'
endef

# Hard-block instances lose the parameters that slang gives a black box.
SYNTH_POST_polar_decoder := ; python3 $(PROJECT_ROOT)/flow/polar_decoder/strip_parameters.py \
                              $(BUILD)/polar_decoder/synth.v $(PARTITIONS)

$(foreach level,$(LEVELS),$(eval $(call synth_rule,$(level))))

# ============================================================================
# OpenROAD stages
# ============================================================================

# Arguments: level, stage, script, input database, previous target, outputs
define stage_rule
.PHONY: $(1)-$(2)
$(1)-$(2): $(5)
	@$(STAMP) --stamp $(BUILD)/$(1)/$(2).stamp --log $(BUILD)/$(1)/logs/$(2).log \
	  --inputs $(3) $(4) $(SDC_$(1)) $(call SDC_SHARED_OF,$(1)) \
	    $(PROJECT_ROOT)/flow/common/setup.tcl $(PROJECT_ROOT)/flow/$(1)/settings.tcl \
	    $(COMMON_SOURCED) \
	  --outputs $(6) \
	  -- env $(call stage_env,$(1)) $(if $(THREADS_$(1)_$(2)),THREADS=$(THREADS_$(1)_$(2))) $(STAGE_ENV_$(2)) \
    $(if $(filter finish,$(2)),ROUTE_STAGE=$(call eco_last,$(1))) \
    $(if $(filter $(2),$(call eco_mend_stages,$(1))),ECO_MEND=1) \
    $(if $(and $(filter $(2),$(call eco_last_stage,$(1))),$(ECO_MEND_TARGET_$(1))),ECO_MEND_TARGET=$(ECO_MEND_TARGET_$(1))) \
    $(if $(filter eco eco2 eco3,$(2)),$(COMMON)/eco_stage.sh) \
    $(call openroad_at,$(1),$(2)) $(3)
endef

COMMON        := $(PROJECT_ROOT)/flow/common
# Scripts that the stages source besides setup.tcl: every stage counts them
# among its inputs, so that a change to one reruns what reads it.
COMMON_SOURCED := $(COMMON)/repair.tcl $(COMMON)/tracks.tcl

# A level takes one to three ECO passes, each on the previous pass's routed
# database, whose own extraction then times the nets that it rerouted. The
# finish stage reads the last pass. The slice takes a third: its second
# pass of run 59 ended at +10.5 ps on its own estimate and at -20.0 ps once
# routed and extracted, on a hold cell 21.6 um from its flop. The list
# manager takes a third as well: after its second pass of run 57 sign-off
# read hold 0.6 ps short at FF on two inputs that the pass had read at
# +5.7 ps, under its 8 ps margin.
ECO_PASSES_path_slice    := 3
ECO_PASSES_list_manager  := 3
ECO_PASSES_polar_decoder := 1
eco_last       = $(word $(ECO_PASSES_$(1)),5_3_eco 5_4_eco 5_5_eco)
eco_target     = $(1)-$(word $(ECO_PASSES_$(1)),eco eco2 eco3)
STAGE_ENV_eco2 := ECO_FROM=5_3_eco ECO_TO=5_4_eco
STAGE_ENV_eco3 := ECO_FROM=5_4_eco ECO_TO=5_5_eco
# Every pass after the first, or the only one, also mends what the repair
# leaves (eco.tcl). The list manager's last pass mends hold up to its 8 ps
# ECO margin, since sign-off read two inputs 6.3 ps worse than its second
# pass did.
eco_mend_stages = $(if $(filter 1,$(ECO_PASSES_$(1))),eco,$(wordlist 2,$(ECO_PASSES_$(1)),eco eco2 eco3))
eco_last_stage  = $(word $(ECO_PASSES_$(1)),eco eco2 eco3)
ECO_MEND_TARGET_list_manager := 8
THREADS_list_manager_eco2  := 14
THREADS_path_slice_eco2    := 8
THREADS_polar_decoder_eco2 := 14
THREADS_list_manager_eco3  := 14
THREADS_path_slice_eco3    := 8
THREADS_polar_decoder_eco3 := 14

# Views: the abstract, then one timing view a corner, each in its own
# session, from the finished database (VIEW_STAGE=3_place gives early views
# from the placed one).
VIEW_STAGE    ?= final
view_target    = $(if $(filter final,$(VIEW_STAGE)),$(1)-finish,$(1)-place)
view_inputs    = $(BUILD)/$(1)/$(VIEW_STAGE).odb $(if $(filter final,$(VIEW_STAGE)),$(BUILD)/$(1)/final.spef)

define views_rule
.PHONY: $(1)-views
$(1)-views: $(call view_target,$(1))
	@$(STAMP) --stamp $(BUILD)/$(1)/views.stamp --log $(BUILD)/$(1)/logs/views.log \
	  --inputs $(COMMON)/abstract_lef.tcl $(COMMON)/timing_view.tcl $(call view_inputs,$(1)) \
	    $(SDC_$(1)) $(call SDC_SHARED_OF,$(1)) $(COMMON)/setup.tcl $(PROJECT_ROOT)/flow/$(1)/settings.tcl \
	  --outputs $(foreach corner,slow typical fast,$(BUILD)/$(1)/views/$(1)_$(corner).lib $(BUILD)/$(1)/views/$(1)_$(corner)_min.lib) \
	    $(BUILD)/$(1)/views/$(1).lef \
	  -- bash -c 'set -e; env $(call stage_env,$(1)) VIEW_STAGE=$(VIEW_STAGE) $(call level_openroad,$(1)) $(COMMON)/abstract_lef.tcl; \
	    for corner in slow typical fast; do \
	      env $(call stage_env,$(1)) VIEW_STAGE=$(VIEW_STAGE) VIEW_CORNER=$$$$corner $(call level_openroad,$(1)) $(COMMON)/timing_view.tcl; \
	    done'
endef

# GDS: the DEF streamed with the kit's cells, the partitions' GDS at the top.
# The fakeram and fakeregfile macros have no layout in the kit.
KIT_GDS       := $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds \
                 $(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_R_220121a.gds
KIT_LEFS      := $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef \
                 $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
TECH_LEF      := $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
MACRO_LEFS_path_slice    := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
MACRO_LEFS_list_manager  := $(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef \
                            $(FLOW_HOME)/platforms/asap7/lef/fakeram7_256x32.lef
MACRO_LEFS_polar_decoder := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef)
BLOCK_GDS_polar_decoder  := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/final.gds)

define gds_rule
.PHONY: $(1)-gds
$(1)-gds: $(1)-finish $(if $(BLOCK_GDS_$(1)),$(foreach level,$(PARTITIONS),$(level)-gds))
	@$(STAMP) --stamp $(BUILD)/$(1)/gds.stamp --log $(BUILD)/$(1)/logs/gds.log \
	  --inputs $(BUILD)/$(1)/final.def $(KIT_GDS) $(BLOCK_GDS_$(1)) $(MACRO_LEFS_$(1)) \
	  --outputs $(BUILD)/$(1)/final.gds \
	  -- bash -c 'set -e; \
	    $(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	      --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --output $(BUILD)/$(1)/klayout.lyt \
	      --lef-files $(TECH_LEF) $(KIT_LEFS) $(MACRO_LEFS_$(1)) --reference-dir $(BUILD)/$(1); \
	    GDS_ALLOW_EMPTY="fake.*" $(TIME) klayout -zz -rd design_name=$(1) -rd in_def=$(BUILD)/$(1)/final.def \
	      -rd in_files="$(KIT_GDS) $(BLOCK_GDS_$(1))" -rd seal_file="" -rd out_file=$(BUILD)/$(1)/final.gds \
	      -rd tech_file=$(BUILD)/$(1)/klayout.lyt -rd layer_map="" -r $(FLOW_HOME)/util/def2stream.py'
endef

# Placement is timed in the func mode, with test_mode and scan_en held by
# case analysis. With them free (SDC_TEST_FREE=1) the enable is timed at
# 1,111 ps from an input that has 75% of the period outside, a path that
# only the 10 ns shift uses. Hold repair after the tree needs them free.
SDC_TEST_FREE ?= 0
stage_env      = PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=$(1) BUILD_DIR=$(BUILD)/$(1) FLOW_HOME=$(FLOW_HOME) \
                 THREADS=$(THREADS) SDC_FILE=$(SDC_$(1)) SDC_TEST_FREE=$(SDC_TEST_FREE)

define partition_rules
$(call stage_rule,$(1),floorplan,$(COMMON)/floorplan.tcl,$(BUILD)/$(1)/synth.v,$(1)-synth,$(BUILD)/$(1)/2_1_floorplan.odb)
$(call stage_rule,$(1),macros,$(COMMON)/macros.tcl,$(BUILD)/$(1)/2_1_floorplan.odb,$(1)-floorplan,$(BUILD)/$(1)/2_2_macros.odb)
$(call stage_rule,$(1),pins,$(COMMON)/pins.tcl,$(BUILD)/$(1)/2_2_macros.odb,$(1)-macros,$(BUILD)/$(1)/2_3_pins.odb)
$(call stage_rule,$(1),pdn,$(COMMON)/pdn.tcl,$(BUILD)/$(1)/2_3_pins.odb,$(1)-pins,$(BUILD)/$(1)/2_4_pdn.odb)
$(call stage_rule,$(1),scan_swap,$(COMMON)/scan_swap.tcl,$(BUILD)/$(1)/2_4_pdn.odb,$(1)-pdn,$(BUILD)/$(1)/2_5_scan_swap.odb)
$(call stage_rule,$(1),global_place,$(COMMON)/global_place.tcl,$(BUILD)/$(1)/2_5_scan_swap.odb,$(1)-scan_swap,$(BUILD)/$(1)/3_1_global_place.odb)
$(call stage_rule,$(1),scan_stitch,$(COMMON)/scan_stitch.tcl,$(BUILD)/$(1)/3_1_global_place.odb,$(1)-global_place,$(BUILD)/$(1)/3_2_scan_stitch.odb $(BUILD)/$(1)/scan_chains.txt)
$(call stage_rule,$(1),place,$(COMMON)/place.tcl,$(BUILD)/$(1)/3_2_scan_stitch.odb,$(1)-scan_stitch,$(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.def)
$(call stage_rule,$(1),report,$(COMMON)/report.tcl,$(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_place.def $(COMMON)/snapshot.py,$(1)-place,$(BUILD)/$(1)/3_place_report.txt)
$(call stage_rule,$(1),cts,$(COMMON)/cts.tcl,$(BUILD)/$(1)/3_place.odb $(COMMON)/repair.tcl,$(1)-place,$(BUILD)/$(1)/4_cts.odb)
$(call stage_rule,$(1),global_route,$(COMMON)/global_route.tcl,$(BUILD)/$(1)/4_cts.odb $(COMMON)/repair.tcl,$(1)-cts,$(BUILD)/$(1)/5_1_global_route.odb)
$(call stage_rule,$(1),detail_route,$(COMMON)/detail_route.tcl,$(BUILD)/$(1)/5_1_global_route.odb,$(1)-global_route,$(BUILD)/$(1)/5_2_route.odb)
$(call stage_rule,$(1),eco,$(COMMON)/eco.tcl,$(BUILD)/$(1)/5_2_route.odb $(COMMON)/eco_extract.tcl $(COMMON)/parasitics.tcl $(COMMON)/eco_route.tcl $(COMMON)/eco_retry.tcl $(COMMON)/eco_stage.sh,$(1)-detail_route,$(BUILD)/$(1)/5_3_eco.odb)
$(call stage_rule,$(1),eco2,$(COMMON)/eco.tcl,$(BUILD)/$(1)/5_3_eco.odb $(COMMON)/eco_extract.tcl $(COMMON)/parasitics.tcl $(COMMON)/eco_route.tcl $(COMMON)/eco_retry.tcl $(COMMON)/eco_stage.sh,$(1)-eco,$(BUILD)/$(1)/5_4_eco.odb)
$(call stage_rule,$(1),eco3,$(COMMON)/eco.tcl,$(BUILD)/$(1)/5_4_eco.odb $(COMMON)/eco_extract.tcl $(COMMON)/parasitics.tcl $(COMMON)/eco_route.tcl $(COMMON)/eco_retry.tcl $(COMMON)/eco_stage.sh,$(1)-eco2,$(BUILD)/$(1)/5_5_eco.odb)
$(call stage_rule,$(1),finish,$(COMMON)/finish.tcl,$(BUILD)/$(1)/$(call eco_last,$(1)).odb $(COMMON)/parasitics.tcl,$(call eco_target,$(1)),$(BUILD)/$(1)/final.odb $(BUILD)/$(1)/final.def $(BUILD)/$(1)/final.v $(BUILD)/$(1)/final.spef $(BUILD)/$(1)/final_report.txt)
$(call views_rule,$(1))
$(call gds_rule,$(1))

.PHONY: $(1)-final
$(1)-final: $(1)-gds $(1)-views
$(call stage_rule,$(1),gates,$(COMMON)/design_gates.tcl,$(BUILD)/$(1)/3_place.odb,$(1)-place,$(BUILD)/$(1)/3_place_gates.txt)
$(call stage_rule,$(1),check,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,$(BUILD)/$(1)/3_place.odb $(BUILD)/$(1)/3_2_scan_stitch.odb $(BUILD)/$(1)/scan_chains.txt,$(1)-place,$(BUILD)/$(1)/check_floorplan.txt)

$(1): $(1)-report $(1)-check
endef

$(foreach level,$(PARTITIONS),$(eval $(call partition_rules,$(level))))

# The top starts from the partitions' early views, which every stage reads.
# TOP_DEPS= takes the views as they stand, without bringing the partitions
# up to date first.
TOP           := polar_decoder
TOP_DEPS      ?= $(foreach level,$(PARTITIONS),$(level)-views)
TOP_FLOW      := $(PROJECT_ROOT)/flow/$(TOP)
TOP_VIEWS     := $(foreach level,$(PARTITIONS),$(BUILD)/$(level)/views/$(level).lef \
                   $(foreach corner,slow fast,$(BUILD)/$(level)/views/$(level)_$(corner).lib \
                     $(BUILD)/$(level)/views/$(level)_$(corner)_min.lib))

$(eval $(call stage_rule,$(TOP),floorplan,$(TOP_FLOW)/floorplan.tcl,$(BUILD)/$(TOP)/synth.v $(TOP_VIEWS),$(TOP)-synth $(TOP_DEPS),$(BUILD)/$(TOP)/2_2_macros.odb))
$(eval $(call stage_rule,$(TOP),pins,$(COMMON)/pins.tcl,$(BUILD)/$(TOP)/2_2_macros.odb $(TOP_VIEWS),$(TOP)-floorplan,$(BUILD)/$(TOP)/2_3_pins.odb))
$(eval $(call stage_rule,$(TOP),pdn,$(TOP_FLOW)/pdn.tcl,$(BUILD)/$(TOP)/2_3_pins.odb $(TOP_VIEWS),$(TOP)-pins,$(BUILD)/$(TOP)/2_4_pdn.odb))
$(eval $(call stage_rule,$(TOP),scan_swap,$(COMMON)/scan_swap.tcl,$(BUILD)/$(TOP)/2_4_pdn.odb $(TOP_VIEWS),$(TOP)-pdn,$(BUILD)/$(TOP)/2_5_scan_swap.odb))
$(eval $(call stage_rule,$(TOP),global_place,$(COMMON)/global_place.tcl,$(BUILD)/$(TOP)/2_5_scan_swap.odb $(TOP_VIEWS),$(TOP)-scan_swap,$(BUILD)/$(TOP)/3_1_global_place.odb))
$(eval $(call stage_rule,$(TOP),scan_stitch,$(COMMON)/scan_stitch.tcl,$(BUILD)/$(TOP)/3_1_global_place.odb $(TOP_VIEWS),$(TOP)-global_place,$(BUILD)/$(TOP)/3_2_scan_stitch.odb $(BUILD)/$(TOP)/scan_chains.txt))
$(eval $(call stage_rule,$(TOP),place,$(COMMON)/place.tcl,$(BUILD)/$(TOP)/3_2_scan_stitch.odb $(TOP_VIEWS),$(TOP)-scan_stitch,$(BUILD)/$(TOP)/3_place.odb $(BUILD)/$(TOP)/3_place.def))
$(eval $(call stage_rule,$(TOP),report,$(COMMON)/report.tcl,$(BUILD)/$(TOP)/3_place.odb $(BUILD)/$(TOP)/3_place.def $(COMMON)/snapshot.py $(TOP_VIEWS),$(TOP)-place,$(BUILD)/$(TOP)/3_place_report.txt))
$(eval $(call stage_rule,$(TOP),check,$(PROJECT_ROOT)/scripts/check_floorplan.tcl,$(BUILD)/$(TOP)/3_place.odb $(BUILD)/$(TOP)/scan_chains.txt $(TOP_VIEWS),$(TOP)-place,$(BUILD)/$(TOP)/check_floorplan.txt))

$(eval $(call stage_rule,$(TOP),cts,$(COMMON)/cts.tcl,$(BUILD)/$(TOP)/3_place.odb $(COMMON)/repair.tcl $(COMMON)/port_clocks.tcl $(TOP_VIEWS),$(TOP)-place,$(BUILD)/$(TOP)/4_cts.odb))
$(eval $(call stage_rule,$(TOP),global_route,$(COMMON)/global_route.tcl,$(BUILD)/$(TOP)/4_cts.odb $(COMMON)/repair.tcl $(COMMON)/port_clocks.tcl $(TOP_VIEWS),$(TOP)-cts,$(BUILD)/$(TOP)/5_1_global_route.odb))
$(eval $(call stage_rule,$(TOP),detail_route,$(COMMON)/detail_route.tcl,$(BUILD)/$(TOP)/5_1_global_route.odb $(TOP_VIEWS),$(TOP)-global_route,$(BUILD)/$(TOP)/5_2_route.odb))
$(eval $(call stage_rule,$(TOP),eco,$(COMMON)/eco.tcl,$(BUILD)/$(TOP)/5_2_route.odb $(COMMON)/eco_extract.tcl $(COMMON)/parasitics.tcl $(COMMON)/eco_route.tcl $(COMMON)/eco_retry.tcl $(COMMON)/eco_stage.sh $(COMMON)/port_clocks.tcl $(TOP_VIEWS),$(TOP)-detail_route,$(BUILD)/$(TOP)/5_3_eco.odb))
$(eval $(call stage_rule,$(TOP),eco2,$(COMMON)/eco.tcl,$(BUILD)/$(TOP)/5_3_eco.odb $(COMMON)/eco_extract.tcl $(COMMON)/parasitics.tcl $(COMMON)/eco_route.tcl $(COMMON)/eco_retry.tcl $(COMMON)/eco_stage.sh $(COMMON)/port_clocks.tcl $(TOP_VIEWS),$(TOP)-eco,$(BUILD)/$(TOP)/5_4_eco.odb))
$(eval $(call stage_rule,$(TOP),eco3,$(COMMON)/eco.tcl,$(BUILD)/$(TOP)/5_4_eco.odb $(COMMON)/eco_extract.tcl $(COMMON)/parasitics.tcl $(COMMON)/eco_route.tcl $(COMMON)/eco_retry.tcl $(COMMON)/eco_stage.sh $(COMMON)/port_clocks.tcl $(TOP_VIEWS),$(TOP)-eco2,$(BUILD)/$(TOP)/5_5_eco.odb))
$(eval $(call stage_rule,$(TOP),finish,$(COMMON)/finish.tcl,$(BUILD)/$(TOP)/$(call eco_last,$(TOP)).odb $(COMMON)/parasitics.tcl $(COMMON)/port_clocks.tcl $(TOP_VIEWS),$(call eco_target,$(TOP)),$(BUILD)/$(TOP)/final.odb $(BUILD)/$(TOP)/final.def $(BUILD)/$(TOP)/final.v $(BUILD)/$(TOP)/final.spef $(BUILD)/$(TOP)/final_report.txt))
$(eval $(call gds_rule,$(TOP)))

.PHONY: $(TOP)-final
$(TOP)-final: $(TOP)-gds

$(TOP): $(TOP)-report $(TOP)-check

# ============================================================================
# Floorplan check self-test
# ============================================================================

# The self-test sessions are single-threaded database and timing work. They
# take one thread each, so that CI can run them side by side on its cores.
SELFTEST_OPENROAD = $(TIME) taskset -c $(CPUS) openroad -no_init -no_splash -threads 1 -exit

.PHONY: check-selftest
check-selftest:
	@mkdir -p $(BUILD)/flow/check_selftest
	env PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=path_slice BUILD_DIR=$(BUILD)/flow/check_selftest \
	  FLOW_HOME=$(FLOW_HOME) THREADS=1 SDC_FILE=none CHECK_SELFTEST=1 \
	  $(SELFTEST_OPENROAD) $(PROJECT_ROOT)/scripts/check_floorplan.tcl > $(BUILD)/flow/check_selftest/selftest.log 2>&1 \
	  || (grep -E "^(PASS|FAIL)|Error" $(BUILD)/flow/check_selftest/selftest.log; exit 1)
	@grep -E "^(PASS|FAIL) selftest" $(BUILD)/flow/check_selftest/selftest.log

# ============================================================================
# Design gate faults
# ============================================================================

# Each planted fault must make its gate fail on the placed slice, one
# session a fault. The session must also reach its verdict line, so that a
# crash after the gate's line is not taken for a caught fault.
GATE_FAULTS   := sdc endpoint macro supply
GATE_sdc      := sdc_objects
GATE_endpoint := unconstrained_endpoints
GATE_macro    := legal_macros
GATE_supply   := supply_pins
GATE_TARGETS  := $(addprefix gates-fault-,$(GATE_FAULTS))

.PHONY: gates-selftest $(GATE_TARGETS)
gates-selftest: $(GATE_TARGETS)

$(GATE_TARGETS): gates-fault-%: path_slice-place
	@log=$(BUILD)/path_slice/logs/gates_fault_$*.log; \
	if env PROJECT_ROOT=$(PROJECT_ROOT) LEVEL=path_slice BUILD_DIR=$(BUILD)/path_slice \
	     FLOW_HOME=$(FLOW_HOME) THREADS=1 SDC_FILE=$(SDC_path_slice) GATES_FAULT=$* \
	     $(SELFTEST_OPENROAD) $(COMMON)/design_gates.tcl > $$log 2>&1; then \
	  echo "fault $*: gates passed, expected a failure"; exit 1; \
	fi; \
	grep -q "^FAIL $(GATE_$*)" $$log || { echo "fault $*: $(GATE_$*) did not fail"; exit 1; }; \
	grep -q "^Design gates failed" $$log || { echo "fault $*: the session ended before its verdict"; exit 1; }; \
	echo "fault $*: $$(grep "^FAIL" $$log | head -1)"

# ============================================================================
# CI
# ============================================================================

# The slice from its RTL through global placement, stitching and
# legalization, then its gates, the floorplan check and the planted faults
# side by side, one thread each. Only the gate and check stages are given
# one thread, because a change of THREADS would redo the placement stamps.
ci-slice:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory path_slice-place && \
	$(MAKE) --no-print-directory --output-sync=target --keep-going -j $(THREADS) \
	  THREADS_path_slice_gates=1 THREADS_path_slice_check=1 \
	  path_slice-gates path_slice-check check-selftest gates-selftest && \
	echo "ci-slice passed in $$(( $$(date +%s) - start )) s"

# ============================================================================
# Vectors, own checks and integration tests
# ============================================================================

.PHONY: cases ci
cases:
	python3 model/gen_cases.py

# ============================================================================
# Layout picture
# ============================================================================

# The assembled decoder from its merged GDS: cells (M1) grey, M4 blue, M6
# orange. runs/polar_decoder_gds.png is made by this target.
.PHONY: picture
picture:
	$(TIME) klayout -zz -rd gds_file=$(BUILD)/polar_decoder/final.gds \
	  -rd png_file=$(PROJECT_ROOT)/runs/polar_decoder_gds.png \
	  -rd layers="19 #b8b8b8 40 #8fb4ea 60 #f0a040" -r $(PROJECT_ROOT)/scripts/gds_picture.py

-include scripts/checks.mk
-include scripts/signoff.mk
-include scripts/handoff.mk

ci:
	bash scripts/ci.sh
