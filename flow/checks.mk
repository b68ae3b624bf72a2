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

# The flow's own thread count is overridden, since these scripts gain little from more.
CHECK_ORFS = $(ORFS) NUM_CORES=$(CHECK_THREADS) LOG_DIR=$(CHECK_WORK)/logs

.PHONY: checks yield-rules scan-shift four-state clock-report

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
	$(PROJECT_DIR)/scripts/four_state/run.sh $(DESIGN_JSON) $(PROJECT_DIR)/build/checks-four-state
