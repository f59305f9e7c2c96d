# Hand-off views, clock figures and neighbour pin orders

VIEWS = build/views
VIEWS_THREADS = 2

# Latest stage of the layout unless given, the final database once there is one
LATEST_STAGE = $(lastword $(shell ls $(FLOW)/[0-9]*_*.odb 2>/dev/null | sort -V))
VIEWS_DB ?= $(firstword $(wildcard $(FLOW)/final.odb) $(LATEST_STAGE))
FLOW_GDS = $(FLOW)/final.gds

# Fast corner, the one that hold is checked at
FAST_LIBS ?= $(subst _SS_,_FF_,$(SLOW_LIBS))
export FAST_LIBS

.PHONY: clock-report clock-report-final clock-report-bad pin-order pin-order-bad views views-load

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

# Database stamp
# No target here lists a database as a prerequisite, so that make never starts
# the layout flow from these targets. The stamp changes only when the database
# does, and the views depend on it instead.
VIEWS_STAMP = $(VIEWS)/database

$(VIEWS_STAMP): FORCE
	@mkdir -p $(@D)
	@test -f $(VIEWS_DB) || { echo "views: no database at $(VIEWS_DB)"; exit 1; }
	@stat -L -c '%n %s %Y' $(VIEWS_DB) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "views: taking $(VIEWS_DB)"; fi

# Pin orders of the west and east edges
# The committed copies in doc/handoff are these, and sign-off compares the two.
PIN_ORDER_DIR = doc/handoff
PIN_ORDERS = $(VIEWS)/handoff/west_pins.csv $(VIEWS)/handoff/east_pins.csv

$(PIN_ORDERS) pin-order-bad: THREADS = $(VIEWS_THREADS)
$(PIN_ORDERS) &: $(VIEWS_STAMP) scripts/pin_order.tcl
	@mkdir -p $(VIEWS)/handoff
	VIEWS_DB=$(VIEWS_DB) PIN_ORDER_DIR=$(VIEWS)/handoff $(PNR) scripts/pin_order.tcl > $(VIEWS)/handoff/pin_order.log 2>&1 || { grep -E '^pin_order|Error' $(VIEWS)/handoff/pin_order.log; exit 1; }
	@grep '^pin_order' $(VIEWS)/handoff/pin_order.log

pin-order: $(PIN_ORDERS)
	cp $(PIN_ORDERS) $(PIN_ORDER_DIR)/

# The pin orders of a layout whose west pin of pt_we_in[7] sits one track too high
PIN_BAD_DB = $(VIEWS)/bad/moved_pin.odb

$(PIN_BAD_DB): THREADS = $(VIEWS_THREADS)
$(PIN_BAD_DB): tests/cases/views/move_pin.tcl FORCE
	@mkdir -p $(@D)
	@test -f $(VIEWS_DB) || { echo "pin-order-bad: no database at $(VIEWS_DB)"; exit 1; }
	STAGE_IN=$(VIEWS_DB) STAGE_OUT=$@.tmp $(PNR) tests/cases/views/move_pin.tcl > $(VIEWS)/bad/move_pin.log 2>&1 || { tail -20 $(VIEWS)/bad/move_pin.log; exit 1; }
	@mv $@.tmp $@
pin-order-bad: $(PIN_BAD_DB)
	@if VIEWS_DB=$(PIN_BAD_DB) PIN_ORDER_DIR=$(VIEWS)/bad $(PNR) scripts/pin_order.tcl > $(VIEWS)/bad/pin_order.log 2>&1; then \
	  echo "pin-order-bad: FAIL, the pin orders passed a pin out of line"; exit 1; fi
	@grep 'pt_we_in\[7\] at' $(VIEWS)/bad/pin_order.log
	@echo "pin-order-bad: PASS, the pin orders failed on a pin out of line"

# Views: GDS, abstract, final netlist, SPEF and timing model at each corner, constraints of each mode
VIEW_GDS = $(VIEWS)/$(TOP).gds
VIEW_LEF = $(VIEWS)/$(TOP).lef
VIEW_NETLIST = $(VIEWS)/$(TOP).v
VIEW_SPEFS = $(VIEWS)/$(TOP)_ss.spef $(VIEWS)/$(TOP)_ff.spef
VIEW_LIBS = $(VIEWS)/$(TOP)_ss.lib $(VIEWS)/$(TOP)_ff.lib
VIEW_SDCS = $(foreach mode,$(MODES),$(VIEWS)/sdc/$(mode).sdc)
VIEW_FILES = $(VIEW_GDS) $(VIEW_LEF) $(VIEW_NETLIST) $(VIEW_SPEFS) $(VIEW_LIBS) $(VIEW_SDCS) $(PIN_ORDERS)
MODEL_SDC = $(VIEWS)/model/func.sdc

$(VIEW_FILES): THREADS = $(VIEWS_THREADS)

define write_view
	@mkdir -p $(@D)
	VIEWS_DB=$(VIEWS_DB) VIEW=$(1) VIEW_OUT=$@.tmp $(2) $(PNR) scripts/write_views.tcl > $@.log 2>&1 || { tail -20 $@.log; exit 1; }
	@mv $@.tmp $@
	@grep '^write_views' $@.log
endef

# Copy the flow's merged GDS, which this file never builds
$(VIEW_GDS): FORCE
	@mkdir -p $(@D)
	@test -f $(FLOW_GDS) || { echo "views: no GDS at $(FLOW_GDS)"; exit 1; }
	@if ! cmp -s $(FLOW_GDS) $@; then cp $(FLOW_GDS) $@.tmp && mv $@.tmp $@ && echo "views: GDS copied from $(FLOW_GDS)"; fi

$(VIEW_LEF): $(VIEWS_STAMP) scripts/write_views.tcl
	$(call write_view,abstract)
$(VIEW_NETLIST): $(VIEWS_STAMP) scripts/write_views.tcl
	$(call write_view,netlist)
$(VIEWS)/$(TOP)_%.spef: $(VIEWS_STAMP) scripts/write_views.tcl
	$(call write_view,parasitics,VIEW_CORNER=$*)

# Resolve each mode's port budgets on the final trees, so that the constraints stand without sign-off's sdc.tcl
$(VIEWS)/sdc/%.sdc: constraints/%.sdc $(VIEW_SPEFS) scripts/write_views.tcl
	$(call write_view,constraints,VIEW_MODE=$* VIEW_SPEF_SS=$(word 1,$(VIEW_SPEFS)) VIEW_SPEF_FF=$(word 2,$(VIEW_SPEFS)))

# Leave set_driving_cell out of the model's constraints, or every arc counts the driver's delay
$(MODEL_SDC): $(VIEWS)/sdc/func.sdc
	@mkdir -p $(@D)
	grep -v '^set_driving_cell' $< > $@.tmp
	@! cmp -s $< $@.tmp
	@mv $@.tmp $@

# Write each corner in a session of its own, so that neither view takes the other's delays
$(VIEWS)/$(TOP)_%.lib: $(VIEWS)/$(TOP)_%.spef $(MODEL_SDC) scripts/write_views.tcl
	$(call write_view,timing,VIEW_CORNER=$* VIEW_SDC=$(MODEL_SDC) VIEW_SPEF=$<)

views: $(VIEW_FILES)
	@echo "views: written from $(VIEWS_DB) into $(VIEWS)"
	@ls -l $(VIEW_FILES)

# Every view read back in fresh sessions, as the SoC reads it
VIEWS_LOAD = $(VIEWS)/load

LOAD_SDC_DIR = $(VIEWS)/sdc
LOAD_PYTHON = $(or $(PYTHON_EXE),python3)

views-load views-load-bad: THREADS = $(VIEWS_THREADS)
views-load: $(VIEW_FILES) scripts/load_views.tcl
	@mkdir -p $(VIEWS_LOAD)
	VIEWS=$(VIEWS) VIEWS_LOAD=$(VIEWS_LOAD) LOAD_SDC_DIR=$(LOAD_SDC_DIR) LOAD_TOOL="$(PNR)" LOAD_PYTHON=$(LOAD_PYTHON) \
	  tclsh scripts/load_views.tcl | tee $(VIEWS_LOAD)/report.txt

# The same load with a functional constraint file whose clk_dsp reference register does not exist,
# and a shift file that sources sign-off's sdc.tcl again
LOAD_BAD = $(VIEWS)/load_bad
views-load-bad: $(VIEW_FILES)
	@mkdir -p $(LOAD_BAD)/sdc
	cp $(VIEW_SDCS) $(LOAD_BAD)/sdc/
	sed -i 's/-reference_pin \[get_pins {u_fft\.[^}]*}\]/-reference_pin [get_pins {u_fft.no_such_register\/CLK}]/' $(LOAD_BAD)/sdc/func.sdc
	@! cmp -s $(VIEWS)/sdc/func.sdc $(LOAD_BAD)/sdc/func.sdc
	echo 'source /opt/signoff/sdc.tcl' >> $(LOAD_BAD)/sdc/shift.sdc
	@if $(MAKE) --no-print-directory views-load VIEWS_LOAD=$(LOAD_BAD) LOAD_SDC_DIR=$(LOAD_BAD)/sdc > $(LOAD_BAD)/make.log 2>&1; then \
	  echo "views-load-bad: FAIL, the load passed a reference pin that matches nothing and a sourced sdc.tcl"; exit 1; fi
	@grep -m 2 'no_such_register' $(LOAD_BAD)/report.txt
	@grep -m 2 'shift.sdc:[0-9]* names /opt/signoff' $(LOAD_BAD)/report.txt
	@echo "views-load-bad: PASS, the load failed on a reference pin that matches nothing and on a sourced sdc.tcl"
