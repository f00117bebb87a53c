# CLOCK REPORTS
# Skew and crossing reports of a database, one OpenROAD session for each corner.
CLOCK_DB ?= $(BUILD)/6_final.odb
CLOCK_SPEF ?=
CLOCK_OUT ?= $(BUILD)/reports/clock
CLOCK_CASE_DB ?= $(BUILD)/4_cts.odb
CLOCK_CASE_OUT ?= $(BUILD)/cases/clock
CLOCK_THREADS := 4

.PHONY: check-clock check-clock-cases

check-clock: $(CLOCK_DB)
	@mkdir -p $(CLOCK_OUT)
	@failed=0; \
	for corner in slow fast; do \
	  CHECK_DB=$(CLOCK_DB) CHECK_SPEF=$(CLOCK_SPEF) CHECK_CORNER=$$corner CHECK_OUT=$(CLOCK_OUT) THREADS=$(CLOCK_THREADS) \
	    $(OPENROAD) checks/clock_report.tcl > $(CLOCK_OUT)/clock_$$corner.log 2>&1 || failed=1; \
	  grep -E '^(PASS|FAIL) |^clock_report:' $(CLOCK_OUT)/clock_$$corner.log; \
	done; \
	[ $$failed -eq 0 ]

# Each case damages a copy of the database with a built tree, and the report
# must fail at the slow corner with the line that the case names.
check-clock-cases: $(CLOCK_CASE_DB)
	@mkdir -p $(CLOCK_CASE_OUT)
	@for case in tests/cases/clock_*.tcl; do \
	  name=$$(basename $$case .tcl); \
	  bad=$(CLOCK_CASE_OUT)/$$name.odb; \
	  expected=$$(sed -n 's/^# expect: //p' $$case); \
	  CASE_IN=$(CLOCK_CASE_DB) CASE_OUT=$$bad $(OPENROAD) $$case > $(CLOCK_CASE_OUT)/$$name.make.log 2>&1 \
	    || { echo "$$name: could not build the bad input"; exit 1; }; \
	  if CHECK_DB=$$bad CHECK_CORNER=slow CHECK_OUT=$(CLOCK_CASE_OUT)/$$name THREADS=$(CLOCK_THREADS) \
	      $(OPENROAD) checks/clock_report.tcl > $(CLOCK_CASE_OUT)/$$name.log 2>&1; then \
	    echo "$$name: the report passed a bad database"; exit 1; \
	  fi; \
	  grep -q -E -- "$$expected" $(CLOCK_CASE_OUT)/$$name.log || { echo "$$name: failed without '$$expected'"; exit 1; }; \
	  rm -f $$bad; \
	  echo "$$name: rejected as expected"; \
	done
