OWN := signoff/scripts
OWN_BAD := tests/cases/signoff_bad
OWN_CHECKS := check-fourstate check-scan-shift check-hold-report check-clock-tree check-flat-timing \
  check-clock-slew check-utilization check-fit-phase

.PHONY: check-own check-own-bad $(OWN_CHECKS)

# Both levels run even when the lane fails.
define own_levels
	@status=0; \
	for level in $(2); do python3 $(OWN)/$(1) $$level || status=1; done; \
	exit $$status
endef

# Every check runs even when an earlier one fails, and the target fails if any did.
check-own:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASS: $(words $(OWN_CHECKS)) checks"

# The closed-loop fits at fractional feedback sampling phases, which fail on this design (signoff/pending).
check-fit-phase:
	tests/fit_phase/run.sh

check-fourstate:
	$(call own_levels,fourstate.py,dpd_lane dpd_top)

check-scan-shift:
	$(call own_levels,scan_shift.py,dpd_lane dpd_top)

HOLD_OUT ?= build/own_checks/hold
check-hold-report:
	$(call own_levels,hold_report.py --out $(HOLD_OUT),dpd_lane dpd_top)

check-clock-tree:
	$(call own_levels,clock_tree.py,dpd_lane dpd_top)

# Each level alone is timed by sign-off, so only the top is read flat here. In shift it leaves out the scan flops'
# D inputs, which shift mode does not sample. In func it adds the lanes' own
# dac_clk to core_clk bound, which the top alone has no path for.
check-flat-timing:
	python3 $(OWN)/flat_timing.py dpd_top --sdc func=constraints/dpd_top.flat.sdc shift=constraints/dpd_top.flat_shift.sdc

check-clock-slew:
	$(call own_levels,clock_slew.py,dpd_lane dpd_top)

# The floorplan check measures utilization with macros and halos, and aspect. Here it reads the final database.
check-utilization:
	python3 $(OWN)/utilization.py dpd_lane

# BAD INPUTS
# Each case must make its check fail. A case that passes, or a check that can't run on it, fails this target.
check-own-bad:
	@python3 $(OWN_BAD)/run_cases.py
