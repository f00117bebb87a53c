# INPUTS
# Each check defaults to the final database. None of them rebuilds a
# database, and each fails when its input is missing.
CHECKS_BUILD ?= build/checks
SCAN_NETLIST ?= $(BUILD)/6_final.v
SCAN_CHAINS ?= $(BUILD)/scan_chains.txt
UTILIZATION_DB ?= $(BUILD)/6_final.odb
FLOORPLAN_DB ?= $(BUILD)/2_floorplan.odb
SLVT_DB ?= $(BUILD)/6_final.odb
POWER_DB ?= $(BUILD)/6_final.odb
POWER_NETLIST ?= $(BUILD)/6_final.v
POWER_SPEF ?= $(BUILD)/6_final.spef

# LIMITS
# The floorplan rounds the core to the 0.432 um column and 2.16 um row
# pitch, which moves the starting utilization by up to about 0.6 points.
UTILIZATION_TARGET_PCT := 53
UTILIZATION_TOLERANCE_PCT := 1.0
SLVT_LIMIT_PCT := 35
IDLE_POWER_LIMIT_PCT := 15
POWER_MIN_ANNOTATED_PCT := 95

# CASE INPUTS
CHECK_CASES_DB ?= $(BUILD)/6_final.odb
CHECK_CASES_CHAINS ?= $(SCAN_CHAINS)
CHECK_CASES ?= $(wildcard tests/cases/checks_*)

# ALL CHECKS
.PHONY: checks checks-netlist check-scan check-reset-x check-utilization check-slvt check-idle-power check-unreached \
	check-own-cases

checks:
	@passed=0; failed=0; \
	for check in check-scan check-reset-x check-utilization check-slvt check-idle-power check-unreached; do \
	  if $(MAKE) $$check; then passed=$$((passed + 1)); else failed=$$((failed + 1)); fi; \
	done; \
	echo "own checks: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# NETLIST OF A DATABASE
# For a stage without a written netlist, for example
# make checks-netlist CHECKS_NETLIST_DB=build/nsb/3_place.odb
# writes build/checks/3_place.v for SCAN_NETLIST and POWER_NETLIST.
checks-netlist:
	@mkdir -p $(CHECKS_BUILD)
	echo 'read_db $(CHECKS_NETLIST_DB); write_verilog $(CHECKS_BUILD)/$(basename $(notdir $(CHECKS_NETLIST_DB))).v' \
	  > $(CHECKS_BUILD)/write_netlist.tcl
	$(OPENROAD) $(CHECKS_BUILD)/write_netlist.tcl

# SCAN SHIFT
check-scan:
	checks/scan_shift.sh $(SCAN_NETLIST) $(SCAN_CHAINS) $(CHECKS_BUILD)/scan

# UNKNOWNS AFTER RESET
check-reset-x:
	checks/reset_x.sh $(CHECKS_BUILD)/reset_x

# LOGIC THE PORTS CANNOT REACH
# A proof that the staging read-shape FIFO never fills, and every bench run at
# three seeds with a probe on the poster's tag allocations.
check-unreached:
	checks/unreached.sh $(CHECKS_BUILD)/unreached

# UTILIZATION AND SLVT
check-utilization:
	CHECK_DB=$(UTILIZATION_DB) FLOORPLAN_DB=$(FLOORPLAN_DB) UTILIZATION_TARGET_PCT=$(UTILIZATION_TARGET_PCT) \
	  UTILIZATION_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) $(OPENROAD) checks/utilization.tcl

check-slvt:
	CHECK_DB=$(SLVT_DB) SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(OPENROAD) checks/slvt.tcl

# IDLE POWER
# Before the final database, the placed estimate runs on the placement's
# own parasitic estimate, for example
# make check-idle-power POWER_DB=build/nsb/3_place.odb POWER_NETLIST=build/checks/3_place.v POWER_SPEF=
check-idle-power:
	POWER_SPEF=$(POWER_SPEF) IDLE_POWER_LIMIT_PCT=$(IDLE_POWER_LIMIT_PCT) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) \
	  checks/idle_power.sh $(POWER_DB) $(POWER_NETLIST) $(CHECKS_BUILD)/power

# BAD INPUTS
# Each case damages a copy of a database, patches a copy of the RTL or
# forces a wrong activity, and its check must fail with the message that
# the case names.
check-own-cases:
	@mkdir -p $(CHECKS_BUILD)/cases
	@failed=0; \
	for case in $(CHECK_CASES); do \
	  name=$$(basename $${case%.*}); \
	  work=$(CHECKS_BUILD)/cases/$$name; \
	  log=$(CHECKS_BUILD)/cases/$$name.log; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  rm -rf $$work; mkdir -p $$work; \
	  case $$name in \
	    checks_scan_*) \
	      CASE_IN=$(CHECK_CASES_DB) CASE_CHAINS=$(CHECK_CASES_CHAINS) CASE_OUT=$$work/bad.v $(OPENROAD) $$case > $$log 2>&1 \
	        && checks/scan_shift.sh $$work/bad.v $(CHECK_CASES_CHAINS) $$work >> $$log 2>&1 ;; \
	    checks_reset_x_*) \
	      checks/reset_x.sh $$work $$case > $$log 2>&1 ;; \
	    checks_unreached_*) \
	      checks/unreached.sh $$work $$case > $$log 2>&1 ;; \
	    checks_utilization_*) \
	      CASE_IN=$(FLOORPLAN_DB) CASE_OUT=$$work/bad.odb $(OPENROAD) $$case > $$log 2>&1 \
	        && CHECK_DB=$(CHECK_CASES_DB) FLOORPLAN_DB=$$work/bad.odb UTILIZATION_TARGET_PCT=$(UTILIZATION_TARGET_PCT) \
	          UTILIZATION_TOLERANCE_PCT=$(UTILIZATION_TOLERANCE_PCT) $(OPENROAD) checks/utilization.tcl >> $$log 2>&1 ;; \
	    checks_slvt_*) \
	      CASE_IN=$(CHECK_CASES_DB) CASE_OUT=$$work/bad.odb $(OPENROAD) $$case > $$log 2>&1 \
	        && CHECK_DB=$$work/bad.odb SLVT_LIMIT_PCT=$(SLVT_LIMIT_PCT) $(OPENROAD) checks/slvt.tcl >> $$log 2>&1 ;; \
	    checks_idle_power_*) \
	      POWER_SPEF=$(POWER_SPEF) IDLE_POWER_LIMIT_PCT=$(IDLE_POWER_LIMIT_PCT) POWER_MIN_ANNOTATED_PCT=$(POWER_MIN_ANNOTATED_PCT) \
	        checks/idle_power.sh $(POWER_DB) $(POWER_NETLIST) $(CHECKS_BUILD)/power $$PWD/$$case > $$log 2>&1 ;; \
	    *) echo "$$name: no check takes this case"; failed=$$((failed + 1)); continue ;; \
	  esac; \
	  status=$$?; \
	  if [ $$status -eq 0 ]; then \
	    echo "$$name: the check passed a bad input"; failed=$$((failed + 1)); \
	  elif [ -z "$$expected" ] || ! grep -q -- "$$expected" $$log; then \
	    echo "$$name: failed without '$$expected' (see $$log)"; failed=$$((failed + 1)); \
	  else \
	    echo "$$name: rejected as expected"; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
