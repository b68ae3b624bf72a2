# OWN CHECKS
# Each target takes its database from a variable, so a check can be pointed at another run or a copy
# (make yield-rules YIELD_RULES_ODB=build/route-r1/results/asap7/mse/base/5_route.odb).
CHECK_THREADS    ?= 4
CHECK_WORK       ?= $(PROJECT_DIR)/build/checks-$(FLOW_RUN)
YIELD_RULES_ODB  ?= $(FLOW_RESULTS)/6_final.odb
SCAN_SHIFT_ODB   ?= $(FLOW_RESULTS)/6_final.odb
CLOCK_REPORT_ODB ?= $(FLOW_RESULTS)/6_final.odb
# The scan shift writes its netlist from the database unless one is given here.
SCAN_SHIFT_NETLIST ?=
FOUR_STATE_JSON    ?= $(DESIGN_JSON)
FOUR_STATE_WORK    ?= $(PROJECT_DIR)/build/checks-four-state

# The flow's own thread count is overridden, since these scripts gain little from more.
CHECK_ORFS = $(ORFS) NUM_CORES=$(CHECK_THREADS) LOG_DIR=$(CHECK_WORK)/logs

.PHONY: checks yield-rules scan-shift four-state clock-report checks-bad

checks: yield-rules scan-shift four-state clock-report

yield-rules:
	$(CHECK_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/yield_rules.tcl RUN_LOG_NAME_STEM=yield_rules \
	  YIELD_RULES_ODB=$(abspath $(YIELD_RULES_ODB))

clock-report:
	$(CHECK_ORFS) run RUN_SCRIPT=$(PROJECT_DIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  CLOCK_REPORT_ODB=$(abspath $(CLOCK_REPORT_ODB))

scan-shift:
	FLOW_HOME=$(FLOW_HOME) CHECK_THREADS=$(CHECK_THREADS) SCAN_SHIFT_NETLIST=$(if $(SCAN_SHIFT_NETLIST),$(abspath $(SCAN_SHIFT_NETLIST))) \
	  $(PROJECT_DIR)/scripts/scan_shift/run.sh $(abspath $(SCAN_SHIFT_ODB)) $(CHECK_WORK)/scan_shift

four-state:
	$(PROJECT_DIR)/scripts/four_state/run.sh $(FOUR_STATE_JSON) $(FOUR_STATE_WORK)

# DAMAGED INPUTS
# Each own check runs on a copy of a good run's database, constraints or RTL into which a script in tests/cases
# puts one fault, and must fail on the item that the fault breaks (make checks-bad FLOW_RUN=r4). Every check
# also runs on the good input, where that item must not miss already. The target fails if any check passes
# its damaged input or fails on some other item only.
CHECKS_BAD_ODB        ?= $(FLOW_RESULTS)/6_final.odb
CHECKS_BAD_PLACED_ODB ?= $(FLOW_RESULTS)/3_place.odb
BAD_WORK  = $(PROJECT_DIR)/build/checks-bad
BAD_GOOD  = $(BAD_WORK)/good
BAD_CASES = $(PROJECT_DIR)/tests/cases
BAD_ORFS  = $(ORFS) NUM_CORES=$(CHECK_THREADS)

# $(call damage,case,good database)
define damage
	@echo "checks-bad: $(1)"
	GOOD_ODB=$(2) BAD_ODB=$(BAD_WORK)/$(1).odb openroad -no_init -no_splash -exit -threads $(CHECK_THREADS) \
	  $(BAD_CASES)/$(1).tcl > $(BAD_WORK)/$(1)_damage.log 2>&1 || { cat $(BAD_WORK)/$(1)_damage.log; exit 1; }
	@grep '^$(1):' $(BAD_WORK)/$(1)_damage.log
endef

# $(call expect_miss,case,pattern of the line that the fault must bring,log of the good input,check command)
define expect_miss
	@$(4) > $(BAD_WORK)/$(1).log 2>&1; status=$$?; \
	line=$$(grep -m 1 -E '$(2)' $(BAD_WORK)/$(1).log); \
	if grep -q -E '$(2)' $(3); then \
	  echo "not caught  $(1): the good input already gives '$$(grep -m 1 -E '$(2)' $(3))'"; \
	elif [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	  echo "caught      $(1): $$line"; \
	else \
	  echo "not caught  $(1): exit status $$status, no line matching '$(2)'"; \
	fi | tee -a $(BAD_WORK)/verdicts.txt
endef

checks-bad:
	rm -rf $(BAD_WORK)
	mkdir -p $(BAD_GOOD)

# GOOD INPUTS
# The good databases are linked into the work folder because the clock report writes its SPEF next to the
# database that it reads and the floorplan check reads the first synthesis from there.
	ln -s $(abspath $(CHECKS_BAD_ODB)) $(BAD_GOOD)/6_final.odb
	ln -s $(abspath $(CHECKS_BAD_PLACED_ODB)) $(BAD_GOOD)/3_place.odb
	ln -s $(dir $(abspath $(CHECKS_BAD_PLACED_ODB)))1_synth.odb $(BAD_GOOD)/1_synth.odb
	ln -s $(dir $(abspath $(CHECKS_BAD_PLACED_ODB)))1_synth.odb $(BAD_WORK)/1_synth.odb
	$(MAKE) --no-print-directory yield-rules YIELD_RULES_ODB=$(BAD_GOOD)/6_final.odb CHECK_WORK=$(BAD_GOOD) \
	  > $(BAD_GOOD)/yield_rules.log 2>&1 || true
	$(MAKE) --no-print-directory scan-shift SCAN_SHIFT_ODB=$(BAD_GOOD)/6_final.odb CHECK_WORK=$(BAD_GOOD) \
	  > $(BAD_GOOD)/scan_shift.log 2>&1 || true
	$(MAKE) --no-print-directory four-state FOUR_STATE_WORK=$(BAD_GOOD)/four_state \
	  > $(BAD_GOOD)/four_state.log 2>&1 || true
	$(MAKE) --no-print-directory clock-report CLOCK_REPORT_ODB=$(BAD_GOOD)/6_final.odb CHECK_WORK=$(BAD_GOOD) \
	  > $(BAD_GOOD)/clock_report.log 2>&1 || true
	$(BAD_ORFS) LOG_DIR=$(BAD_GOOD)/logs run RUN_SCRIPT=$(FLOW_DIR)/place_check.tcl RUN_LOG_NAME_STEM=place_check \
	  PLACE_CHECK_ODB=$(BAD_GOOD)/3_place.odb > $(BAD_GOOD)/place_check.log 2>&1 || true
	$(BAD_ORFS) LOG_DIR=$(BAD_GOOD)/logs run RUN_SCRIPT=$(PROJECT_DIR)/scripts/floorplan_check.tcl \
	  RUN_LOG_NAME_STEM=floorplan_check FLOORPLAN_CHECK_ODB=$(BAD_GOOD)/3_place.odb \
	  > $(BAD_GOOD)/floorplan_check.log 2>&1 || true
	@for check in 'YIELD RULES' 'SCAN SHIFT' 'FOUR STATE' 'CLOCK REPORT' 'PLACE CHECK' 'FLOORPLAN CHECK'; do \
	  line=$$(grep -h -m 1 "^$$check" $(BAD_GOOD)/*.log | grep -v 'cannot run'); \
	  [ -n "$$line" ] || { echo "checks-bad: $$check gave no verdict on the good input"; exit 1; }; \
	  echo "good input: $$line"; \
	done

# YIELD RULES
	$(call damage,reserved_track_wire,$(BAD_GOOD)/6_final.odb)
	$(call expect_miss,reserved_track_wire,^MISS shapes on reserved M6 and M7 tracks,$(BAD_GOOD)/yield_rules.log,\
	  $(MAKE) --no-print-directory yield-rules YIELD_RULES_ODB=$(BAD_WORK)/reserved_track_wire.odb \
	  CHECK_WORK=$(BAD_WORK)/reserved_track_wire)
	$(call damage,unpadded_cell,$(BAD_GOOD)/6_final.odb)
	$(call expect_miss,unpadded_cell,^MISS unpadded cells with 5\+ signal pins,$(BAD_GOOD)/yield_rules.log,\
	  $(MAKE) --no-print-directory yield-rules YIELD_RULES_ODB=$(BAD_WORK)/unpadded_cell.odb \
	  CHECK_WORK=$(BAD_WORK)/unpadded_cell)

# The trunk count may already miss on the good run, so here the damaged copy must count more trunk wires.
	$(call damage,trunk_wire_m3,$(BAD_GOOD)/6_final.odb)
	@$(MAKE) --no-print-directory yield-rules YIELD_RULES_ODB=$(BAD_WORK)/trunk_wire_m3.odb \
	  CHECK_WORK=$(BAD_WORK)/trunk_wire_m3 > $(BAD_WORK)/trunk_wire_m3.log 2>&1; \
	count() { sed -n 's/^[A-Z]* *clock trunk wiring below M6 *\([0-9]*\) wires.*/\1/p' $$1; }; \
	good=$$(count $(BAD_GOOD)/yield_rules.log); \
	bad=$$(count $(BAD_WORK)/trunk_wire_m3.log); \
	line=$$(grep -m 1 '^MISS clock trunk wiring below M6' $(BAD_WORK)/trunk_wire_m3.log); \
	if [ -n "$$good" ] && [ -n "$$bad" ] && [ -n "$$line" ] && [ "$$bad" -gt "$$good" ]; then \
	  echo "caught      trunk_wire_m3: $$line ($$good wires on the good input)"; \
	else \
	  echo "not caught  trunk_wire_m3: trunk wires '$$bad' on the copy against '$$good' on the good input"; \
	fi | tee -a $(BAD_WORK)/verdicts.txt

# SCAN SHIFT
	$(call damage,broken_scan_chain,$(BAD_GOOD)/6_final.odb)
	$(call expect_miss,broken_scan_chain,^MISS chain +3 ,$(BAD_GOOD)/scan_shift.log,\
	  $(MAKE) --no-print-directory scan-shift SCAN_SHIFT_ODB=$(BAD_WORK)/broken_scan_chain.odb \
	  CHECK_WORK=$(BAD_WORK)/broken_scan_chain)

# FOUR STATE
	@echo "checks-bad: unreset_sideband"
	tclsh $(BAD_CASES)/unreset_register.tcl $(DESIGN_JSON) $(BAD_WORK)/unreset_sideband sideband
	$(call expect_miss,unreset_sideband,^MISS m_spec_t(last|user) ,$(BAD_GOOD)/four_state.log,\
	  $(MAKE) --no-print-directory four-state FOUR_STATE_JSON=$(BAD_WORK)/unreset_sideband/design.json \
	  FOUR_STATE_WORK=$(BAD_WORK)/unreset_sideband/four_state)
	@echo "checks-bad: unreset_valid"
	tclsh $(BAD_CASES)/unreset_register.tcl $(DESIGN_JSON) $(BAD_WORK)/unreset_valid valid
	$(call expect_miss,unreset_valid,^MISS m_spec_tvalid ,$(BAD_GOOD)/four_state.log,\
	  $(MAKE) --no-print-directory four-state FOUR_STATE_JSON=$(BAD_WORK)/unreset_valid/design.json \
	  FOUR_STATE_WORK=$(BAD_WORK)/unreset_valid/four_state)

# CLOCK REPORT
	$(call damage,slvt_swap,$(BAD_GOOD)/6_final.odb)
	$(call expect_miss,slvt_swap,^MISS SLVT share of cells,$(BAD_GOOD)/clock_report.log,\
	  $(MAKE) --no-print-directory clock-report CLOCK_REPORT_ODB=$(BAD_WORK)/slvt_swap.odb \
	  CHECK_WORK=$(BAD_WORK)/slvt_swap)

# PLACEMENT CHECK
	$(call damage,unconnected_supply,$(BAD_GOOD)/3_place.odb)
	$(call expect_miss,unconnected_supply,^PLACE CHECK FAIL: [0-9]+ supply pins on no net,$(BAD_GOOD)/place_check.log,\
	  $(BAD_ORFS) LOG_DIR=$(BAD_WORK)/unconnected_supply/logs run RUN_SCRIPT=$(FLOW_DIR)/place_check.tcl \
	  RUN_LOG_NAME_STEM=place_check PLACE_CHECK_ODB=$(BAD_WORK)/unconnected_supply.odb)
	@echo "checks-bad: unmatched_constraint"
	tclsh $(BAD_CASES)/unmatched_constraint.tcl $(PROJECT_DIR)/constraints/mse_flow.sdc $(BAD_WORK)/unmatched_constraint.sdc
	$(call expect_miss,unmatched_constraint,^PLACE CHECK FAIL: the SDC gave,$(BAD_GOOD)/place_check.log,\
	  $(BAD_ORFS) LOG_DIR=$(BAD_WORK)/unmatched_constraint/logs run RUN_SCRIPT=$(FLOW_DIR)/place_check.tcl \
	  RUN_LOG_NAME_STEM=place_check PLACE_CHECK_ODB=$(BAD_GOOD)/3_place.odb \
	  PLACE_CHECK_SDC=$(BAD_WORK)/unmatched_constraint.sdc)

# FLOORPLAN CHECK
	$(call damage,flipped_bank,$(BAD_GOOD)/3_place.odb)
	$(call expect_miss,flipped_bank,^MISS bank0 orientation,$(BAD_GOOD)/floorplan_check.log,\
	  $(BAD_ORFS) LOG_DIR=$(BAD_WORK)/flipped_bank/logs run RUN_SCRIPT=$(PROJECT_DIR)/scripts/floorplan_check.tcl \
	  RUN_LOG_NAME_STEM=floorplan_check FLOORPLAN_CHECK_ODB=$(BAD_WORK)/flipped_bank.odb)

# VERDICT
	@missed=$$(grep -c '^not caught' $(BAD_WORK)/verdicts.txt); \
	total=$$(wc -l < $(BAD_WORK)/verdicts.txt); \
	if [ $$missed -ne 0 ]; then \
	  echo "CHECKS BAD: $$missed of $$total damaged inputs not caught"; \
	  exit 1; \
	fi; \
	echo "CHECKS BAD: all $$total damaged inputs caught"

# DAMAGED VIEWS
# The view check's layout steps run on copies of a run's abstract into which a script in tests/cases puts one
# fault, and must fail on the item that the fault breaks (make views-bad FLOW_RUN=r10, after make views). They
# also run on the abstract as written, where that item must not miss already. The target fails if a damaged
# abstract passes or fails on some other item only. The timing steps run the same way on an unfitted model.
VIEWS_BAD_WORK ?= $(PROJECT_DIR)/build/views-bad

.PHONY: views-bad

# $(call views_expect_miss,case,check steps,pattern of the line that the fault must bring)
define views_expect_miss
	@echo "views-bad: $(1)"
	tclsh $(BAD_CASES)/$(1).tcl $(VIEWS_DIR)/mse.lef $(VIEWS_BAD_WORK)/$(1).lef > $(VIEWS_BAD_WORK)/$(1)_damage.log 2>&1 \
	  || { cat $(VIEWS_BAD_WORK)/$(1)_damage.log; exit 1; }
	@grep '^$(1):' $(VIEWS_BAD_WORK)/$(1)_damage.log
	@$(MAKE) --no-print-directory views-check VIEWS_CHECK_STEPS='$(2)' VIEWS_CHECK_LEF=$(VIEWS_BAD_WORK)/$(1).lef \
	  VIEWS_CHECK_DIR=$(VIEWS_BAD_WORK)/$(1) > $(VIEWS_BAD_WORK)/$(1).log 2>&1; status=$$?; \
	line=$$(grep -h -m 1 -E '$(3)' $(VIEWS_BAD_WORK)/$(1).log); \
	good=$$(grep -h -m 1 -E '$(3)' $(VIEWS_BAD_WORK)/good.log); \
	if [ -n "$$good" ]; then \
	  echo "not caught  $(1): the abstract as written already gives '$$good'"; \
	elif [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	  echo "caught      $(1): $$line"; \
	else \
	  echo "not caught  $(1): exit status $$status, no line matching '$(3)'"; \
	fi | tee -a $(VIEWS_BAD_WORK)/verdicts.txt
endef

views-bad:
	rm -rf $(VIEWS_BAD_WORK)
	mkdir -p $(VIEWS_BAD_WORK)
	@test -r $(VIEWS_DIR)/mse.lef || { echo "views-bad: no $(VIEWS_DIR)/mse.lef (make views first)"; exit 1; }

# ABSTRACT AS WRITTEN
	@$(MAKE) --no-print-directory views-check VIEWS_CHECK_STEPS='layout route' VIEWS_CHECK_DIR=$(VIEWS_BAD_WORK)/good \
	  > $(VIEWS_BAD_WORK)/good.log 2>&1 || true
	@for step in layout route; do \
	  line=$$(grep -h -m 1 "^VIEWS CHECK $$step:" $(VIEWS_BAD_WORK)/good.log); \
	  [ -n "$$line" ] || { echo "views-bad: the $$step step gave no verdict on the abstract as written"; exit 1; }; \
	  echo "abstract as written: $$line"; \
	done

# DAMAGED ABSTRACTS
	$(call views_expect_miss,lef_pin_off_edge,layout,^MISS pins on their edge and layer)
	$(call views_expect_miss,lef_closed_track,layout,^MISS reserved M7 tracks open in the abstract)
	$(call views_expect_miss,lef_narrow_tracks,layout route,^MISS cross_M[67]_[0-9] across the block)

# UNFITTED TIMING MODEL
# The slow corner's timing is checked on the views as written and on a copy whose models are the raw ones.
	@echo "views-bad: lib_unfitted"
	tclsh $(BAD_CASES)/lib_unfitted.tcl $(abspath $(VIEWS_DIR)) $(VIEWS_BAD_WORK)/lib_unfitted_views \
	  > $(VIEWS_BAD_WORK)/lib_unfitted_damage.log 2>&1 || { cat $(VIEWS_BAD_WORK)/lib_unfitted_damage.log; exit 1; }
	@grep '^lib_unfitted:' $(VIEWS_BAD_WORK)/lib_unfitted_damage.log
	@$(MAKE) --no-print-directory views-check VIEWS_CHECK_STEPS='block_slow timing_slow' \
	  VIEWS_CHECK_DIR=$(VIEWS_BAD_WORK)/good_timing > $(VIEWS_BAD_WORK)/good_timing.log 2>&1; \
	good_status=$$?; \
	$(MAKE) --no-print-directory views-check VIEWS_CHECK_STEPS='block_slow timing_slow' \
	  VIEWS_DIR=$(VIEWS_BAD_WORK)/lib_unfitted_views VIEWS_CHECK_DIR=$(VIEWS_BAD_WORK)/lib_unfitted \
	  > $(VIEWS_BAD_WORK)/lib_unfitted.log 2>&1; status=$$?; \
	line=$$(grep -h -m 1 -E '^MISS port paths of the views' $(VIEWS_BAD_WORK)/lib_unfitted.log); \
	if [ $$good_status -ne 0 ]; then \
	  echo "not caught  lib_unfitted: the views as written already miss ($(VIEWS_BAD_WORK)/good_timing.log)"; \
	elif [ $$status -ne 0 ] && [ -n "$$line" ]; then \
	  echo "caught      lib_unfitted: $$line"; \
	else \
	  echo "not caught  lib_unfitted: exit status $$status, no port-path miss"; \
	fi | tee -a $(VIEWS_BAD_WORK)/verdicts.txt

# VERDICT
	@missed=$$(grep -c '^not caught' $(VIEWS_BAD_WORK)/verdicts.txt); \
	total=$$(wc -l < $(VIEWS_BAD_WORK)/verdicts.txt); \
	if [ $$missed -ne 0 ]; then \
	  echo "VIEWS BAD: $$missed of $$total damaged views not caught"; \
	  exit 1; \
	fi; \
	echo "VIEWS BAD: all $$total damaged views caught"
