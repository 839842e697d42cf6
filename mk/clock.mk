# Clock report on bad inputs

# Each break is made in memory on the layout that clock-report reads (the
# median register of clk gets 16 buffers before its clock pin, is moved onto
# the clk port net, or loses its clock), and the item named after it must
# fail and name that register's clock pin. One mode and corner is enough.
CLOCK_BREAKS = late-sink:insertion-clk early-sink:skew-clk unclocked:sinks
CLOCK_BAD_MODE ?= func
CLOCK_BAD_CORNER ?= slow

.PHONY: clock-report-bad

clock-report-bad: clock-db
	@status=0; mode=$(CLOCK_BAD_MODE); corner=$(CLOCK_BAD_CORNER); \
	for entry in $(CLOCK_BREAKS); do \
		name=$${entry%%:*}; item=$${entry##*:}-$$mode-$$corner; \
		log=$(BUILD)/$(CHECK_TAG)clock_bad_$$name.log; \
		CLOCK_BREAK=$$name ODB=$(CLOCK_DB) $(CLOCK_SPEF_ENV) MODE=$$mode CORNER=$$corner $(OPENROAD) scripts/clock_report.tcl \
			> $$log 2>&1; code=$$?; \
		pin=$$(sed -n 's/^break [^ ]* at \([^ ]*\) .*/\1/p' $$log); \
		if [ $$code -eq 1 ] && [ -n "$$pin" ] && grep "^FAIL $$item:" $$log | grep -qF "$$pin"; then \
			echo "PASS clock-bad $$name: $$(grep -m1 "^FAIL $$item:" $$log)"; \
		else \
			echo "FAIL clock-bad $$name: $$item did not fail at $${pin:-the break} as it should (exit $$code)"; status=1; \
		fi; \
	done; exit $$status
