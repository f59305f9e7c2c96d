# Hand-off views, clock figures and neighbour pin orders

VIEWS = build/views
VIEWS_THREADS = 2

# Latest stage of the layout unless given, the final database once there is one
# No target here lists a database as a prerequisite, so that make never starts
# the layout flow from these targets. Each recipe checks the file instead.
LATEST_STAGE = $(lastword $(shell ls $(FLOW)/[0-9]*_*.odb 2>/dev/null | sort -V))
VIEWS_DB ?= $(firstword $(wildcard $(FLOW)/final.odb) $(LATEST_STAGE))
SCAN_STAGE_DB = $(FLOW)/6_stitch.odb
FLOW_GDS = $(FLOW)/final.gds

# Fast corner, the one that hold is checked at
FAST_LIBS ?= $(subst _SS_,_FF_,$(SLOW_LIBS))
export FAST_LIBS

.PHONY: clock-report clock-report-final clock-report-bad pin-order pin-order-bad views

# Skew and insertion delay of clk_dsp and clk_noc in func and capture, at SS and FF
CLOCK_DB = $(VIEWS_DB)
CLOCK_BOUNDS =
CLOCK_LOGS = $(VIEWS)/clock

clock-report: THREADS = $(VIEWS_THREADS)
clock-report:
	@mkdir -p $(CLOCK_LOGS)
	VIEWS_DB=$(CLOCK_DB) CLOCK_LOGS=$(CLOCK_LOGS) CLOCK_TOOL="$(PNR)" tclsh scripts/clock_report.tcl $(CLOCK_BOUNDS) | tee $(CLOCK_LOGS)/report.txt

# The same figures from the routed database alone, which make signoff judges
clock-report-final:
	@$(MAKE) --no-print-directory clock-report CLOCK_DB=$(FINAL_DB) CLOCK_LOGS=$(VIEWS)/clock_final

# The routed database's figures judged against a skew bound of 10 ps, which the tree cannot meet
clock-report-bad:
	@if $(MAKE) --no-print-directory clock-report CLOCK_DB=$(FINAL_DB) CLOCK_BOUNDS="--skew 10" CLOCK_LOGS=$(VIEWS)/clock_bad; then \
	  echo "clock-report-bad: FAIL, the report passed a skew bound of 10 ps"; exit 1; fi
	@grep -q '^clock_report: clk_dsp func ss: skew .* above 10 ps' $(VIEWS)/clock_bad/report.txt
	@echo "clock-report-bad: PASS, the report failed on a skew bound of 10 ps"

# Pin orders of the west and east edges, committed beside the documents
PIN_ORDER_DIR = doc/handoff

pin-order: THREADS = $(VIEWS_THREADS)
pin-order:
	@mkdir -p $(PIN_ORDER_DIR)
	VIEWS_DB=$(VIEWS_DB) PIN_ORDER_DIR=$(PIN_ORDER_DIR) $(PNR) scripts/pin_order.tcl 2>&1 | grep -E '^pin_order|Error'

# The pin orders of a layout whose west pin of pt_we_in[7] sits one track too high
PIN_BAD_DB = $(VIEWS)/bad/moved_pin.odb

$(PIN_BAD_DB): THREADS = $(VIEWS_THREADS)
$(PIN_BAD_DB): tests/cases/views/move_pin.tcl FORCE
	@mkdir -p $(@D)
	@test -f $(VIEWS_DB) || { echo "pin-order-bad: no database at $(VIEWS_DB)"; exit 1; }
	STAGE_IN=$(VIEWS_DB) STAGE_OUT=$@.tmp $(PNR) tests/cases/views/move_pin.tcl > $(VIEWS)/bad/move_pin.log 2>&1 || { tail -20 $(VIEWS)/bad/move_pin.log; exit 1; }
	@mv $@.tmp $@
pin-order-bad: $(PIN_BAD_DB)
	@if $(MAKE) --no-print-directory pin-order VIEWS_DB=$(PIN_BAD_DB) PIN_ORDER_DIR=$(VIEWS)/bad > $(VIEWS)/bad/pin_order.log 2>&1; then \
	  echo "pin-order-bad: FAIL, the pin orders passed a pin out of line"; exit 1; fi
	@grep 'pt_we_in\[7\] at' $(VIEWS)/bad/pin_order.log
	@echo "pin-order-bad: PASS, the pin orders failed on a pin out of line"

# Views: abstract, netlists, timing models and SPEF at each corner, constraints and GDS
MODEL_SDC = $(VIEWS)/model_func.sdc
VIEW_FILES = $(VIEWS)/$(TOP).lef $(VIEWS)/$(TOP).v $(VIEWS)/$(TOP)_scan.v \
  $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib $(foreach mode,$(MODES),$(VIEWS)/sdc/$(mode).sdc)

$(VIEW_FILES) $(MODEL_SDC): THREADS = $(VIEWS_THREADS)

define write_view
	@mkdir -p $(@D)
	@test -f $(1) || { echo "views: no database at $(1)"; exit 1; }
	VIEWS_DB=$(1) VIEW=$(2) VIEW_OUT=$@.tmp $(3) $(PNR) scripts/write_views.tcl > $(VIEWS)/$(notdir $@).log 2>&1 || { tail -20 $(VIEWS)/$(notdir $@).log; exit 1; }
	@mv $@.tmp $@
	@grep '^write_views' $(VIEWS)/$(notdir $@).log
endef

$(VIEWS)/$(TOP).lef: scripts/write_views.tcl FORCE
	$(call write_view,$(VIEWS_DB),abstract)
$(VIEWS)/$(TOP).v: scripts/write_views.tcl FORCE
	$(call write_view,$(VIEWS_DB),netlist)
$(VIEWS)/$(TOP)_scan.v: scripts/write_views.tcl FORCE
	$(call write_view,$(SCAN_STAGE_DB),netlist)

# Leave set_driving_cell out of the model's constraints, or every arc counts the driver's delay
$(MODEL_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.tmp
	@! cmp -s $< $@.tmp
	@mv $@.tmp $@

# Write each corner in a session of its own, so that neither view takes the other's delays
$(VIEWS)/$(TOP)_%.lib: $(MODEL_SDC) scripts/write_views.tcl FORCE
	$(call write_view,$(VIEWS_DB),timing,VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC) VIEW_SPEF=$(basename $@).spef)

$(VIEWS)/sdc/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

views: $(VIEW_FILES)
	@if [ -f $(FLOW_GDS) ]; then cp $(FLOW_GDS) $(VIEWS)/$(TOP).gds; echo "views: GDS copied from $(FLOW_GDS)"; \
	else rm -f $(VIEWS)/$(TOP).gds; echo "views: no GDS yet, $(FLOW_GDS) is missing"; fi
	@echo "views: written from $(VIEWS_DB) into $(VIEWS)"
	@ls -l $(VIEW_FILES) $$(ls $(VIEWS)/*.spef $(VIEWS)/*.gds 2>/dev/null)
