# SRAM macro clock check of release 1.3

MACRO_CLOCKS_JOBS ?= 4
MACRO_CLOCKS = python3 checks/macro_clocks.py --jobs $(MACRO_CLOCKS_JOBS) --simulator "$(VERILATE)"
CLOCK_CHECK_DIR = $(LP_ROOT)/clock_check
CLOCK_REJECT_DIR = $(LP_ROOT)/clock_reject
CLOCK_B0_DIR = $(LP_ROOT)/clock_b0
CLOCK_REJECT_PATCH = tests/cases/macro_clock_reject/gate_open.patch

.PHONY: lp-clock-check lp-clock-reject lp-clock-b0

# Every macro of the derivative clocked only in the cycles that access it
lp-clock-check: lp-source
	$(MACRO_CLOCKS) --source $(LP_SOURCE) --work $(CLOCK_CHECK_DIR)

# B0's access counts, for the access rates without gates
lp-clock-b0: b0-source
	$(MACRO_CLOCKS) --count-only --source $(B0_SOURCE) --work $(CLOCK_B0_DIR)

# The check on a copy of the derivative with the operand banks' gate held
# open, where it must fail on those macros and pass the control store's
lp-clock-reject: lp-source
	@rm -rf $(CLOCK_REJECT_DIR) && mkdir -p $(CLOCK_REJECT_DIR)
	@echo "Copying $(LP_SOURCE) with $(CLOCK_REJECT_PATCH) to $(CLOCK_REJECT_DIR)/src"
	@cp -r $(LP_SOURCE) $(CLOCK_REJECT_DIR)/src
	@patch -p1 -s -d $(CLOCK_REJECT_DIR)/src < $(CLOCK_REJECT_PATCH) || { echo "FAIL the reject patch does not apply"; exit 1; }
	@echo "Running the check on the copy, log in $(CLOCK_REJECT_DIR)/check.log"
	@if $(MACRO_CLOCKS) --source $(CLOCK_REJECT_DIR)/src --work $(CLOCK_REJECT_DIR) > $(CLOCK_REJECT_DIR)/check.log 2>&1; then \
	  echo "FAIL the macro clock check passed a gate held open"; exit 1; \
	fi
	@grep -m 4 "^FAIL" $(CLOCK_REJECT_DIR)/check.log || true
	@grep -q "^FAIL +test=workload dut.u_tile0.u_omem0.u_macro: clocked in a cycle that the plan does not allow" $(CLOCK_REJECT_DIR)/check.log \
	  || { echo "FAIL the check did not name the operand bank clocked without an access"; tail -n 20 $(CLOCK_REJECT_DIR)/check.log; exit 1; }
	@! grep -E "^FAIL .*(BENCH PASS|u_cmem[01]\.u_macro|monitor line)" $(CLOCK_REJECT_DIR)/summary.txt \
	  || { echo "FAIL the check faulted more than the open gate"; exit 1; }
	@echo "PASS the macro clock check failed on the open gate as it must"
