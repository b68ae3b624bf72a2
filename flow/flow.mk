FLOW_DIR     := $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))
PROJECT_DIR  ?= $(patsubst %/,%,$(dir $(FLOW_DIR)))
FLOW_HOME    ?= /opt/orfs/flow
FLOW_RUN     ?= flow
DESIGN_JSON  ?= $(PROJECT_DIR)/design.json
# Each run has its own folder, so runs can stand side by side (FLOW_RUN=flow-wide).
FLOW_WORK     = $(PROJECT_DIR)/build/$(FLOW_RUN)
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/mse/base
FLOW_LOGS     = $(FLOW_WORK)/logs/asap7/mse/base

# FROZEN OUTLINE
# The core that 52% starting utilization and 1.7:1 give for the netlist of the RTL frozen at commit 10d7708
# (run r2): die 292.410 x 171.990 um. Empty it (MSE_CORE_SIZE=) to size the core from the netlist again.
MSE_CORE_SIZE ?= 288.738 169.830

# Runs repeat exactly only at a fixed thread count.
FLOW_THREADS := 8

# The platform overwrites DONT_USE_CELLS, so it is given on the command line. DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
	DESIGN_CONFIG=$(FLOW_DIR)/config.mk \
	WORK_HOME=$(FLOW_WORK) \
	FLOW_VARIANT=base \
	NUM_CORES=$(FLOW_THREADS) \
	'DONT_USE_CELLS=$(FLOW_DONT_USE)' \
	MSE_PROJECT_DIR=$(PROJECT_DIR) \
	MSE_SOURCE_DIR=$(patsubst %/,%,$(dir $(abspath $(DESIGN_JSON)))) \
	MSE_DESIGN_JSON=$(abspath $(DESIGN_JSON)) \
	MSE_CORE_SIZE='$(MSE_CORE_SIZE)'

.PHONY: synth floorplan place place-check floorplan-check cts grt trunk route final views flow-clean

$(DESIGN_JSON):
	@echo "flow: $(DESIGN_JSON) is missing" >&2
	@exit 1

synth: $(DESIGN_JSON)
	$(ORFS) synth

floorplan: synth
	$(ORFS) floorplan

# The stock placement up to resizing, then the project's detailed placement (flow/detail_place.tcl), which
# the stock step's copy of 3_5_place_dp.odb into 3_place.odb then follows. The detailed placement runs again
# when resizing's result is newer than its own. The flow stops at the placement checks.
define PLACE_STEPS
	$(ORFS) $(FLOW_RESULTS)/3_4_place_resized.odb
	if [ ! -e $(FLOW_RESULTS)/3_5_place_dp.odb ] || [ $(FLOW_RESULTS)/3_4_place_resized.odb -nt $(FLOW_RESULTS)/3_5_place_dp.odb ] \
	   || [ $(FLOW_DIR)/detail_place.tcl -nt $(FLOW_RESULTS)/3_5_place_dp.odb ]; then \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/detail_place.tcl RUN_LOG_NAME_STEM=3_5_place_dp; \
	fi
	$(ORFS) place
endef

place: floorplan
	$(PLACE_STEPS)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/place_check.tcl RUN_LOG_NAME_STEM=3_6_place_check

place-check:
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/place_check.tcl RUN_LOG_NAME_STEM=3_6_place_check

floorplan-check:
	$(ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/floorplan_check.tcl RUN_LOG_NAME_STEM=3_7_floorplan_check

# STAGES AFTER PLACEMENT
# Each stage starts from the database that the stage before saved in the same run, and runs again when that
# database or one of its own scripts is newer than its result.
$(FLOW_RESULTS)/3_place.odb:
	$(PLACE_STEPS)
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/place_check.tcl RUN_LOG_NAME_STEM=3_6_place_check

cts: $(FLOW_RESULTS)/4_cts.odb

$(FLOW_RESULTS)/4_cts.odb: $(FLOW_RESULTS)/3_place.odb $(FLOW_DIR)/clock_tree_setup.tcl \
		$(FLOW_DIR)/clock_tree_repair.tcl $(FLOW_DIR)/clock_nets.tcl $(FLOW_DIR)/scan_reorder.tcl \
		$(FLOW_DIR)/scan_common.tcl
	$(ORFS) do-cts

grt: $(FLOW_RESULTS)/5_1_grt.odb

$(FLOW_RESULTS)/5_1_grt.odb: $(FLOW_RESULTS)/4_cts.odb $(FLOW_DIR)/global_route_stage.tcl $(FLOW_DIR)/global_route_setup.tcl \
		$(FLOW_DIR)/global_route_report.tcl $(FLOW_DIR)/routing_layers.tcl $(FLOW_DIR)/clock_balance.tcl \
		$(FLOW_DIR)/clock_refine.tcl $(FLOW_DIR)/clock_nets.tcl
	$(ORFS) do-5_1_grt

# CLOCK TRUNK AND DETAILED ROUTE
# The trunk nets are routed on M6 and M7 first, group by group, and held FIXED through the detailed route of
# every other net.
trunk: $(FLOW_RESULTS)/5_1_trunk_check.odb

$(FLOW_RESULTS)/5_1_trunk.odb: $(FLOW_RESULTS)/5_1_grt.odb $(FLOW_DIR)/trunk_stage.tcl $(FLOW_DIR)/trunk_common.tcl \
		$(PROJECT_DIR)/scripts/pin_access.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/trunk_stage.tcl RUN_LOG_NAME_STEM=5_1_trunk

# The router's rule check then runs on the trunk wiring, and a trunk net that takes part in a break that it
# confirms is routed again by the trunk stage's rule (flow/trunk_check.tcl).
$(FLOW_RESULTS)/5_1_trunk_check.odb: $(FLOW_RESULTS)/5_1_trunk.odb $(FLOW_DIR)/trunk_check.tcl \
		$(FLOW_DIR)/trunk_stage.tcl $(FLOW_DIR)/trunk_common.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/trunk_check.tcl RUN_LOG_NAME_STEM=5_1_trunk_check

$(FLOW_RESULTS)/5_2_route.odb: $(FLOW_RESULTS)/5_1_trunk_check.odb $(FLOW_DIR)/detail_route.tcl $(FLOW_DIR)/trunk_common.tcl
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route

# CLOCK TRUNK TRIALS
# Routes the trunk nets of a global-routed database alone, with the changes that TRUNK_TRIAL lists (see
# flow/trunk_trial.tcl), and counts their wiring below M6 with the yield-rules script
# (make trunk-trial FLOW_RUN=r10 TRUNK_TRIAL="pads windows").
TRUNK_TRIAL       ?=
TRUNK_TRIAL_ODB   ?= $(FLOW_RESULTS)/5_1_grt.odb
TRUNK_TRIAL_NAME   = trunk-trial-$(subst $(eval) ,-,$(or $(strip $(TRUNK_TRIAL)),reference))
TRUNK_TRIAL_OUT   ?= $(FLOW_WORK)/$(TRUNK_TRIAL_NAME)
TRUNK_TRIAL_CORES ?= 4

.PHONY: trunk-trial
trunk-trial:
	$(ORFS) NUM_CORES=$(TRUNK_TRIAL_CORES) LOG_DIR=$(TRUNK_TRIAL_OUT)/logs run RUN_SCRIPT=$(FLOW_DIR)/trunk_trial.tcl \
	  RUN_LOG_NAME_STEM=trunk_trial TRUNK_TRIAL='$(TRUNK_TRIAL)' TRUNK_TRIAL_ODB=$(abspath $(TRUNK_TRIAL_ODB)) \
	  TRUNK_TRIAL_OUT=$(TRUNK_TRIAL_OUT)
	-$(ORFS) NUM_CORES=$(TRUNK_TRIAL_CORES) LOG_DIR=$(TRUNK_TRIAL_OUT)/logs run \
	  RUN_SCRIPT=$(PROJECT_DIR)/scripts/yield_rules.tcl RUN_LOG_NAME_STEM=yield_rules \
	  YIELD_RULES_ODB=$(TRUNK_TRIAL_OUT)/trunks.odb
	grep -E 'trunk|pin access' $(TRUNK_TRIAL_OUT)/logs/yield_rules.log

# PROBES
# Runs a script on a run's database through the flow's set-up, in a folder of its own, with the database in
# PROBE_ODB and the folder in PROBE_OUT (make probe FLOW_RUN=r14 PROBE_SCRIPT=flow/trunk_hold.tcl PROBE_NAME=hold-r14).
PROBE_SCRIPT ?=
PROBE_NAME   ?= probe
PROBE_ODB    ?= $(FLOW_RESULTS)/5_1_grt.odb
PROBE_OUT    ?= $(PROJECT_DIR)/build/$(PROBE_NAME)
PROBE_CORES  ?= 4

.PHONY: probe
probe:
	mkdir -p $(abspath $(PROBE_OUT))
	$(ORFS) NUM_CORES=$(PROBE_CORES) LOG_DIR=$(abspath $(PROBE_OUT))/logs run RUN_SCRIPT=$(abspath $(PROBE_SCRIPT)) \
	  RUN_LOG_NAME_STEM=$(PROBE_NAME) PROBE_ODB=$(abspath $(PROBE_ODB)) PROBE_OUT=$(abspath $(PROBE_OUT)) \
	  PROBE_RESULTS=$(FLOW_RESULTS)

# Filler cells go in after detailed routing, as the stock flow has it. The ECO then mends on extracted
# parasitics what the estimate at global route left (hold misses of a picosecond or so, slews, setup under
# the margin, port buffers) and routes only the nets that it touched, a changed trunk net by the trunk stage's
# rule. It keeps the route stage's database as 5_route_pre_eco.odb.
# The trunk nets listed in flow/eco_trunks_RUN.txt are routed again there too, with every signal wire in place.
# The router does not report a short between a FIXED trunk wire and a signal pin's access via (r17), so the
# list names the trunk nets of the shorts that the sign-off finds on that run.
route: $(FLOW_RESULTS)/5_route.odb

ECO_TRUNKS_EXTRA ?= $(FLOW_DIR)/eco_trunks_$(FLOW_RUN).txt

$(FLOW_RESULTS)/5_route.odb: $(FLOW_RESULTS)/5_2_route.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_clock.tcl $(FLOW_DIR)/eco_common.tcl \
		$(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/global_route_setup.tcl $(FLOW_DIR)/clock_nets.tcl \
		$(FLOW_DIR)/trunk_stage.tcl $(FLOW_DIR)/trunk_common.tcl $(FLOW_DIR)/trunk_check.tcl \
		$(wildcard $(ECO_TRUNKS_EXTRA))
	$(ORFS) do-5_3_fillcell do-5_route do-5_route.sdc
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco.tcl RUN_LOG_NAME_STEM=5_4_eco
	if [ -s $(ECO_TRUNKS_EXTRA) ]; then \
	  sort -u $(FLOW_RESULTS)/5_4_eco_trunks.txt $(ECO_TRUNKS_EXTRA) -o $(FLOW_RESULTS)/5_4_eco_trunks.txt; \
	fi
	rm -f $(FLOW_RESULTS)/5_4_eco_trunk.odb $(FLOW_RESULTS)/5_4_eco_trunk_check.odb
	if [ -s $(FLOW_RESULTS)/5_4_eco_trunks.txt ]; then \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/trunk_stage.tcl RUN_LOG_NAME_STEM=5_5_eco_trunk \
	    TRUNK_STAGE_INPUT=$(FLOW_RESULTS)/5_4_eco_placed.odb TRUNK_STAGE_OUTPUT=$(FLOW_RESULTS)/5_4_eco_trunk.odb \
	    TRUNK_STAGE_NETS=$(FLOW_RESULTS)/5_4_eco_trunks.txt TRUNK_STAGE_WORK=$(FLOW_RESULTS)/5_5_eco_trunk \
	    TRUNK_STAGE_LOGS=$(FLOW_LOGS)/5_5_eco_trunk && \
	  $(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/trunk_check.tcl RUN_LOG_NAME_STEM=5_5_eco_trunk_check \
	    TRUNK_CHECK_INPUT=$(FLOW_RESULTS)/5_4_eco_trunk.odb TRUNK_CHECK_OUTPUT=$(FLOW_RESULTS)/5_4_eco_trunk_check.odb \
	    TRUNK_CHECK_NETS=$(FLOW_RESULTS)/5_4_eco_trunks.txt TRUNK_CHECK_WORK=$(FLOW_RESULTS)/5_5_eco_trunk_check \
	    TRUNK_CHECK_LOGS=$(FLOW_LOGS)/5_5_eco_trunk_check || exit 1; \
	fi
	$(ORFS) run RUN_SCRIPT=$(FLOW_DIR)/eco_route.tcl RUN_LOG_NAME_STEM=5_6_eco_route

final: $(FLOW_RESULTS)/6_final.gds

$(FLOW_RESULTS)/6_final.gds: $(FLOW_RESULTS)/5_route.odb $(FLOW_DIR)/layer_rc.tcl $(FLOW_DIR)/final_figures.tcl \
		$(FLOW_DIR)/def_path_ends.py
	$(ORFS) do-finish
	python3 $(FLOW_DIR)/def_path_ends.py $(FLOW_RESULTS)/6_final.def
	$(ORFS) do-gds

# HAND-OFF VIEWS
# GDS, abstract LEF, max and min timing models and a hand-off SDC for each corner, netlist, SPEF and SDC, in
# build/NAME/views, with status.txt, which gives the sign-off verdict and the yield-rule counts of the same
# database. The view check then runs on them, and the target fails when a source of status.txt is missing or
# the check misses.
# The sources and the folders can be pointed elsewhere (make views FLOW_RUN=r11 VIEWS_DIR=build/r11-views).
VIEWS_DIR            ?= $(FLOW_WORK)/views
VIEWS_CHECK_DIR      ?= $(VIEWS_DIR)/check
VIEWS_YIELD_LOG      ?= $(PROJECT_DIR)/build/checks-$(FLOW_RUN)/logs/yield_rules.log
VIEWS_SIGNOFF_REPORT ?= $(PROJECT_DIR)/build/signoff-$(FLOW_RUN)/report.json
VIEWS_THREADS        ?= 3
# The check reads this abstract in place of the one in VIEWS_DIR (the damaged views of views-bad).
VIEWS_CHECK_LEF      ?=

VIEWS_ORFS  = $(ORFS) NUM_CORES=$(VIEWS_THREADS)
VIEWS_CHECK = $(VIEWS_ORFS) LOG_DIR=$(abspath $(VIEWS_CHECK_DIR)) VIEWS_DIR=$(abspath $(VIEWS_DIR)) \
	VIEWS_CHECK_DIR=$(abspath $(VIEWS_CHECK_DIR)) VIEWS_CHECK_LEF=$(if $(VIEWS_CHECK_LEF),$(abspath $(VIEWS_CHECK_LEF))) \
	run RUN_SCRIPT=$(PROJECT_DIR)/scripts/views_check.tcl

.PHONY: views-check

views: $(FLOW_RESULTS)/6_final.gds $(PROJECT_DIR)/scripts/views.tcl
	@for corner in slow fast; do \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/views_block.tcl RUN_LOG_NAME_STEM=views_block_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) && \
	  $(VIEWS_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/views.tcl RUN_LOG_NAME_STEM=views_$$corner \
	    CORNERS=$$corner VIEWS_DIR=$(abspath $(VIEWS_DIR)) || exit 1; \
	done
	python3 $(PROJECT_DIR)/scripts/views_status.py --database $(FLOW_RESULTS)/6_final.odb \
	  --gds $(FLOW_RESULTS)/6_final.gds --yield-log $(VIEWS_YIELD_LOG) --signoff-report $(VIEWS_SIGNOFF_REPORT) \
	  --out $(VIEWS_DIR)/status.txt
	$(MAKE) --no-print-directory views-check

# VIEW CHECK
# Every step runs, so that one miss does not hide the next, and the verdict comes from the steps' own last lines.
# A subset can be named (make views-check VIEWS_CHECK_STEPS=layout).
VIEWS_CHECK_STEPS ?= layout route block_slow timing_slow block_fast timing_fast

views-check:
	rm -rf $(VIEWS_CHECK_DIR)
	mkdir -p $(VIEWS_CHECK_DIR)
	@for step in $(VIEWS_CHECK_STEPS); do \
	  case $$step in \
	    block_*|timing_*) kind=$${step%_*}; corner=$${step#*_} ;; \
	    *) kind=$$step; corner= ;; \
	  esac; \
	  $(VIEWS_CHECK) RUN_LOG_NAME_STEM=$$step VIEWS_CHECK_STEP=$$kind VIEWS_CORNER=$$corner || true; \
	done
	@failed=0; \
	for step in $(VIEWS_CHECK_STEPS); do \
	  log=$(VIEWS_CHECK_DIR)/$$step.log; \
	  grep -h '^MISS' $$log 2>/dev/null; \
	  grep -q '^VIEWS CHECK .*: all items pass' $$log 2>/dev/null || { echo "views check: step $$step did not pass"; failed=$$((failed + 1)); }; \
	done; \
	if [ $$failed -ne 0 ]; then echo "VIEWS CHECK: $$failed steps missed (logs in $(VIEWS_CHECK_DIR))"; exit 1; fi; \
	echo "VIEWS CHECK: all steps pass (logs in $(VIEWS_CHECK_DIR))"

flow-clean:
	rm -rf $(FLOW_WORK)

# CLOCK TREE TRIALS
# Runs the global-route stage of a run again, on a copy of its clock tree, with the clock changes that
# CLOCK_TRIAL lists (see flow/clock_refine.tcl) in place of the flow's own list, in its own folder, then the
# clock report on the result (make clock-trial FLOW_RUN=r11 CLOCK_TRIAL="parents gates takeout"). An empty list
# runs the stage with the balance step alone, as the flow ran before the refinement went in.
CLOCK_TRIAL         ?=
CLOCK_TRIAL_NAME     = clock-trial-$(subst $(eval) ,-,$(or $(strip $(CLOCK_TRIAL)),reference))
CLOCK_TRIAL_WORK    ?= $(PROJECT_DIR)/build/$(CLOCK_TRIAL_NAME)
CLOCK_TRIAL_CORES   ?= 4
CLOCK_TRIAL_RESULTS  = $(CLOCK_TRIAL_WORK)/results/asap7/mse/base

.PHONY: clock-trial
clock-trial:
	mkdir -p $(CLOCK_TRIAL_RESULTS)
	cp $(FLOW_RESULTS)/4_cts.odb $(FLOW_RESULTS)/4_cts.sdc $(CLOCK_TRIAL_RESULTS)/
	$(ORFS) WORK_HOME=$(CLOCK_TRIAL_WORK) NUM_CORES=$(CLOCK_TRIAL_CORES) MSE_CLOCK_REFINE='$(CLOCK_TRIAL)' \
	  POST_GLOBAL_ROUTE_TCL=$(FLOW_DIR)/clock_trial.tcl do-5_1_grt
	-$(MAKE) --no-print-directory clock-report CLOCK_REPORT_ODB=$(CLOCK_TRIAL_RESULTS)/5_1_grt.odb \
	  CHECK_WORK=$(CLOCK_TRIAL_WORK)
	grep -E 'FLW-(100[3-7]|1019|10[2-4][0-9])|^CLOCK TRIAL|hold buffers\.|^Total +[0-9]+ +[0-9]+' \
	  $(CLOCK_TRIAL_WORK)/logs/asap7/mse/base/5_1_grt.log
