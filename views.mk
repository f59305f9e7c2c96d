# Hand-off views and clock figures

VIEWS = build/views
VIEWS_THREADS = 2

# Latest stage of the layout unless given, the final database once there is one
LATEST_STAGE = $(lastword $(shell ls $(FLOW)/[0-9]*_*.odb 2>/dev/null | sort -V))
VIEWS_DB ?= $(firstword $(wildcard $(FLOW)/final.odb) $(LATEST_STAGE))

# Fast corner, the one that hold is checked at
FAST_LIBS = $(subst _SS_,_FF_,$(SLOW_LIBS))
export FAST_LIBS

.PHONY: clock-report clock-report-bad

# Skew and insertion delay of clk_dsp and clk_noc in func and capture, at SS and FF
CLOCK_BOUNDS =
CLOCK_LOGS = $(VIEWS)/clock

clock-report: THREADS = $(VIEWS_THREADS)
clock-report:
	@mkdir -p $(CLOCK_LOGS)
	VIEWS_DB=$(VIEWS_DB) CLOCK_LOGS=$(CLOCK_LOGS) CLOCK_TOOL="$(PNR)" tclsh scripts/clock_report.tcl $(CLOCK_BOUNDS) | tee $(CLOCK_LOGS)/report.txt

# The same figures judged against a skew bound of 10 ps, which the tree cannot meet
clock-report-bad:
	@if $(MAKE) --no-print-directory clock-report CLOCK_BOUNDS="--skew 10" CLOCK_LOGS=$(VIEWS)/clock_bad; then \
	  echo "clock-report-bad: FAIL, the report passed a skew bound of 10 ps"; exit 1; fi
	@grep -q '^clock_report: clk_dsp func ss: skew .* above 10 ps' $(VIEWS)/clock_bad/report.txt
	@echo "clock-report-bad: PASS, the report failed on a skew bound of 10 ps"
