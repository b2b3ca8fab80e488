# Workload power of a sign-off run by unit and class (runs/power.rst)

POWER_RUN ?= $(BUILD)/signoff/ctp_tile
POWER_OUT ?= $(BUILD)/power/$(notdir $(POWER_RUN)).txt
POWER_THREADS = 4
POWER_BREAKDOWN = PLATFORM_DIR=$(PLATFORM_DIR) $(ROOT)/scripts/power_breakdown --threads $(POWER_THREADS)
POWER_CASES = $(BUILD)/power/cases

.PHONY: power-breakdown power-breakdown-cases

power-breakdown:
	$(POWER_BREAKDOWN) $(POWER_RUN) $(POWER_OUT)

# Show the breakdown failing on a copy of the run without instances.tsv, and on one whose activity file holds a
# line that it cannot read. The copies are trees of links to the run, with the one file replaced.
power-breakdown-cases:
	@rm -rf $(POWER_CASES)
	@mkdir -p $(POWER_CASES)
	cp -rs $(abspath $(POWER_RUN)) $(POWER_CASES)/no_instances
	rm $(POWER_CASES)/no_instances/power/instances.tsv
	cp -rs $(abspath $(POWER_RUN)) $(POWER_CASES)/bad_activity
	rm $(POWER_CASES)/bad_activity/activity/activity.tcl
	sed '3a set_power_activity -global -activity 0.1' $(POWER_RUN)/activity/activity.tcl \
		> $(POWER_CASES)/bad_activity/activity/activity.tcl
	@for case in no_instances bad_activity; do \
		if $(POWER_BREAKDOWN) $(POWER_CASES)/$$case $(POWER_CASES)/$$case.txt > $(POWER_CASES)/$$case.log 2>&1; then \
			echo "power_breakdown: passed on $$case, so the check is FAILED"; exit 1; \
		fi; \
		grep "FAIL" $(POWER_CASES)/$$case.log; \
	done
	@grep -q "instances.tsv is missing" $(POWER_CASES)/no_instances.log
	@grep -q "activity.tcl:4: unparsed line 'set_power_activity" $(POWER_CASES)/bad_activity.log
	@echo "power_breakdown: failed on both bad runs as it must"
