# Project checks beside the sign-off

include tools/checks_sim.mk

CHECKS = build/checks
CHECK_THREADS = 2
CHECK_CELLS = $(CHECKS)/cells
BENCH_MACROS = $(sort $(wildcard tb/models/*.sv))
SCAN_CHAIN_COUNT = 16
SLVT_LIMIT = 32

.PHONY: checks checks-bad xprop-rtl xprop-netlist xprop-final xprop-bad xprop-final-bad scan-shift scan-shift-bad \
  occ-netlist occ-bad slvt-share slvt-share-bad check-floorplan-final check-floorplan-final-bad

# Checks that make signoff runs, all but the RTL and synthesis ones on the routed database
checks: xprop-rtl xprop-netlist xprop-final scan-shift occ-netlist slvt-share check-floorplan-final clock-report-final
checks-bad: xprop-bad xprop-final-bad scan-shift-bad occ-bad slvt-share-bad check-floorplan-final-bad clock-report-bad

# Routed database and its netlist with the chains' outputs
# Name the database by its full path, which no rule makes, so that a check
# never starts the layout flow. make signoff builds the database first, and a
# check stops when it is missing.
FINAL_DB = $(abspath $(FLOW)/12_route.odb)
FINAL_NETLIST = $(CHECKS)/final/$(notdir $(basename $(FINAL_DB))).v

$(FINAL_NETLIST): THREADS = $(CHECK_THREADS)
$(FINAL_NETLIST): $(FINAL_DB) scripts/write_scan_netlist.tcl
	@mkdir -p $(@D)
	@echo "checks: writing the netlist of $<"
	@STAGE_IN=$< NETLIST_OUT=$@.tmp $(PNR) scripts/write_scan_netlist.tcl > $(basename $@).log 2>&1 || { tail -20 $(basename $@).log; exit 1; }
	@mv $@.tmp $@

# Rerun a check on a broken copy, taking the flow's outputs as they stand
# The outer target has already brought them up to date, and the inner call
# must not start the flow again.
CHECK_AGAIN = $(MAKE) --no-print-directory -o $(FLOW)/1_synth.v

# Kit cell models under every threshold flavour
$(CHECK_CELLS)/done: tests/unit/infra/cells.sh
	@sh $< $(@D) > /dev/null
	@touch $@

# Run a simulation with its progress shown, passing only on its own pass line
# $(1) name, $(2) log, $(3) pass line, $(4) arguments
define simulation
	@mkdir -p $(dir $(2))
	@echo "$(1): simulating, log in $(2)"
	@set +e; $(CHECK_SIM) $(4) 2>&1 | tee $(2) | grep --line-buffered -v ': read 0x'; status=$${PIPESTATUS[0]}; set -e; \
	if [ $$status -eq 0 ] && grep -q '^$(3)' $(2) && ! grep -q 'FAIL' $(2); then \
	  echo "$(1): PASS"; \
	else \
	  echo "$(1): FAIL (simulator exit $$status, see $(2))"; exit 1; \
	fi
endef

# Control outputs known after reset, on the RTL, the synthesized and the routed netlist
XPROP_BENCH = tests/xprop/xprop_tb.sv
XPROP_RTL = $(RTL_FILES)
XPROP_RTL_LOG = $(CHECKS)/xprop/rtl.log
XPROP_NETLIST = $(FLOW)/1_synth.v
XPROP_NETLIST_LOG = $(CHECKS)/xprop/netlist.log
XPROP_FINAL = $(FINAL_NETLIST)
XPROP_FINAL_LOG = $(CHECKS)/xprop/final.log

xprop-rtl: $(CHECK_CELLS)/done
	$(call simulation,xprop-rtl,$(XPROP_RTL_LOG),XPROP PASS,--top xprop_tb $(XPROP_RTL) $(BENCH_MACROS) $(CHECK_CELLS)/*.v $(XPROP_BENCH))

xprop-netlist: $(CHECK_CELLS)/done $(XPROP_NETLIST)
	$(call simulation,xprop-netlist,$(XPROP_NETLIST_LOG),XPROP PASS,--top xprop_tb $(XPROP_NETLIST) $(BENCH_MACROS) $(CHECK_CELLS)/*.v $(XPROP_BENCH))

xprop-final: $(CHECK_CELLS)/done $(XPROP_FINAL)
	$(call simulation,xprop-final,$(XPROP_FINAL_LOG),XPROP PASS,--top xprop_tb $(XPROP_FINAL) $(BENCH_MACROS) $(CHECK_CELLS)/*.v $(XPROP_BENCH))

# The same check on an RTL copy whose acknowledge flop has lost its reset
XPROP_BAD_REGS = $(CHECKS)/bad/ofdm_regs.sv
$(XPROP_BAD_REGS): rtl/ofdm_regs.sv
	@mkdir -p $(@D)
	@test "$$(grep -c "^      reg_ack <= 1'b0;$$" $<)" -eq 1
	@sed "/^      reg_ack <= 1'b0;$$/d" $< > $@
xprop-bad: $(XPROP_BAD_REGS)
	@if $(CHECK_AGAIN) xprop-rtl XPROP_RTL="$(patsubst rtl/ofdm_regs.sv,$(XPROP_BAD_REGS),$(RTL_FILES))" \
	    XPROP_RTL_LOG=$(CHECKS)/bad/xprop.log; then \
	  echo "xprop-bad: FAIL, the check passed an acknowledge flop without reset"; exit 1; fi
	@grep -q '^FAIL reg_ack unknown' $(CHECKS)/bad/xprop.log
	@echo "xprop-bad: PASS, the check found reg_ack unknown without its reset"

# The routed netlist with the acknowledge flop's data input unknown, which no reset can then clear
XPROP_BAD_FINAL = $(CHECKS)/bad/xprop_final.v
$(XPROP_BAD_FINAL): $(FINAL_NETLIST)
	@mkdir -p $(@D)
	@sed '/ \\u_regs\.reg_ack\$$_/,/;/s/\.D([^)]*)/.D(1'"'"'bx)/' $< > $@
	@test "$$(diff $< $@ | grep -c '^>')" -eq 1
xprop-final-bad: $(XPROP_BAD_FINAL)
	@if $(CHECK_AGAIN) xprop-final XPROP_FINAL=$(XPROP_BAD_FINAL) XPROP_FINAL_LOG=$(CHECKS)/bad/xprop_final.log; then \
	  echo "xprop-final-bad: FAIL, the check passed an acknowledge flop that loads an unknown value"; exit 1; fi
	@grep -q '^FAIL reg_ack unknown' $(CHECKS)/bad/xprop_final.log
	@echo "xprop-final-bad: PASS, the check found reg_ack unknown on the routed netlist"

# Chains of the routed netlist, traced from scan_in to scan_out and shifted
SCAN_NETLIST = $(FINAL_NETLIST)
SCAN_CHAINS_FILE = $(CHECKS)/scan/chains.txt
SCAN_SIM_NETLIST = $(SCAN_NETLIST)
SCAN_LOG = $(CHECKS)/scan/shift.log

$(SCAN_CHAINS_FILE): $(SCAN_NETLIST) $(CHECK_CELLS)/done scripts/scan_chains.tcl scripts/netlist.tcl
	@mkdir -p $(@D)
	tclsh scripts/scan_chains.tcl $< $(CHECK_CELLS) $(SCAN_CHAIN_COUNT) $(LOGS)/6_stitch.log $@.tmp
	@mv $@.tmp $@

scan-shift: $(SCAN_CHAINS_FILE) $(CHECK_CELLS)/done
	$(call simulation,scan-shift,$(SCAN_LOG),SCAN PASS,--top scan_tb +chains=$(SCAN_CHAINS_FILE) $(SCAN_SIM_NETLIST) $(BENCH_MACROS) $(CHECK_CELLS)/*.v tests/scan/scan_tb.sv)

# The shift on a netlist copy with the scan input of chain 5's second flop tied low
SCAN_BAD_NETLIST = $(CHECKS)/bad/scan_cut.v
$(SCAN_BAD_NETLIST): $(SCAN_NETLIST) $(CHECK_CELLS)/done tests/scan/cut_chain.tcl scripts/netlist.tcl
	@mkdir -p $(@D)
	tclsh tests/scan/cut_chain.tcl $< $(CHECK_CELLS) 5 $@.tmp
	@! cmp -s $< $@.tmp
	@mv $@.tmp $@
scan-shift-bad: $(SCAN_BAD_NETLIST) $(SCAN_CHAINS_FILE)
	@if $(CHECK_AGAIN) scan-shift SCAN_SIM_NETLIST=$(SCAN_BAD_NETLIST) SCAN_LOG=$(CHECKS)/bad/scan.log; then \
	  echo "scan-shift-bad: FAIL, the shift passed a cut chain"; exit 1; fi
	@grep -q '^FAIL chain 5' $(CHECKS)/bad/scan.log
	@echo "scan-shift-bad: PASS, the shift found chain 5 broken"

# Clock controllers taken from the routed netlist, each through the controller bench
OCC_NETLIST = $(FINAL_NETLIST)
OCC_DIR = $(CHECKS)/occ/$(notdir $(basename $(OCC_NETLIST)))
OCC_EXTRACTED = $(OCC_DIR)/occ_dsp.v $(OCC_DIR)/occ_noc.v
OCC_LOGS = $(OCC_DIR)

$(OCC_DIR)/occ_%.v: $(OCC_NETLIST) $(CHECK_CELLS)/done scripts/extract_occ.tcl scripts/netlist.tcl
	@mkdir -p $(@D)
	tclsh scripts/extract_occ.tcl $< $(CHECK_CELLS) u_occ_$* clk_$* $@.tmp
	@mv $@.tmp $@

occ-netlist: $(OCC_EXTRACTED)
	$(call simulation,occ-netlist dsp,$(OCC_LOGS)/dsp.log,BENCH PASS,--top occ_tb -f tests/unit/infra/occ_netlist.f $(word 1,$(OCC_EXTRACTED)) $(CHECK_CELLS)/*.v)
	$(call simulation,occ-netlist noc,$(OCC_LOGS)/noc.log,BENCH PASS,--top occ_tb -f tests/unit/infra/occ_netlist.f $(word 2,$(OCC_EXTRACTED)) $(CHECK_CELLS)/*.v)
	@echo "occ-netlist: PASS, both controllers"

# The controller bench on a copy of the clk_dsp controller whose gate is always open
OCC_BAD = $(CHECKS)/bad/occ_open.v
$(OCC_BAD): $(OCC_DIR)/occ_dsp.v
	@mkdir -p $(@D)
	@sed '/u_gate\.u_cell/s/\.ENA([^)]*)/.ENA(1'"'"'b1)/' $< > $@
	@! cmp -s $< $@
occ-bad: $(OCC_BAD)
	@if $(CHECK_AGAIN) occ-netlist OCC_EXTRACTED="$(OCC_BAD) $(OCC_BAD)" OCC_LOGS=$(CHECKS)/bad/occ; then \
	  echo "occ-bad: FAIL, the bench passed a controller whose gate never shuts"; exit 1; fi
	@grep -q '^FAIL' $(CHECKS)/bad/occ/dsp.log
	@echo "occ-bad: PASS, the bench failed on a controller whose gate never shuts"

# Share of SLVT cells in the routed netlist
SLVT_NETLIST = $(FINAL_NETLIST)

slvt-share: $(SLVT_NETLIST) scripts/slvt_share.tcl scripts/netlist.tcl
	tclsh scripts/slvt_share.tcl $(SLVT_NETLIST) $(SLVT_LIMIT)

# The count on a netlist copy with every RVT cell turned into SLVT
SLVT_BAD = $(CHECKS)/bad/slvt.v
$(SLVT_BAD): $(SLVT_NETLIST)
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $@
slvt-share-bad: $(SLVT_BAD)
	@if $(CHECK_AGAIN) slvt-share SLVT_NETLIST=$(SLVT_BAD); then \
	  echo "slvt-share-bad: FAIL, the count passed a netlist of SLVT cells"; exit 1; fi
	@echo "slvt-share-bad: PASS, the count failed on a netlist of SLVT cells"

# Floorplan and scan targets on the routed database, with its wires held to M7 and below
# The placed variant, check-floorplan in the Makefile, runs in CI.
FLOORPLAN_LOGS = $(CHECKS)/floorplan

check-floorplan-final: THREADS = $(CHECK_THREADS)
check-floorplan-final: $(FINAL_DB) scripts/check_floorplan.tcl
	@mkdir -p $(FLOORPLAN_LOGS)
	STAGE_IN=$< FLOORPLAN_ROUTED=1 $(PNR) scripts/check_floorplan.tcl 2>&1 | tee $(FLOORPLAN_LOGS)/final.log | grep -E '^  |^check_floorplan'

# The same check on a routed copy with a turned macro, a pin on the wrong edge and a signal wire on M8
FLOORPLAN_BAD = $(CHECKS)/bad/floorplan

check-floorplan-final-bad: THREADS = $(CHECK_THREADS)
check-floorplan-final-bad: $(FINAL_DB) tests/cases/floorplan/break.tcl tests/cases/floorplan/raise_wire.tcl
	@mkdir -p $(FLOORPLAN_BAD)
	STAGE_IN=$< STAGE_OUT=$(FLOORPLAN_BAD)/broken.odb $(PNR) tests/cases/floorplan/break.tcl > $(FLOORPLAN_BAD)/break.log 2>&1
	STAGE_IN=$(FLOORPLAN_BAD)/broken.odb STAGE_OUT=$(FLOORPLAN_BAD)/raised.odb $(PNR) tests/cases/floorplan/raise_wire.tcl > $(FLOORPLAN_BAD)/raise.log 2>&1
	@if STAGE_IN=$(FLOORPLAN_BAD)/raised.odb FLOORPLAN_ROUTED=1 $(PNR) scripts/check_floorplan.tcl > $(FLOORPLAN_BAD)/check.log 2>&1; then \
	  echo "check-floorplan-final-bad: FAIL, the check passed a turned macro, a misplaced pin and a wire on M8"; exit 1; fi
	@grep FAIL $(FLOORPLAN_BAD)/check.log
	@grep -q 'FAIL  orientation of u_fft.u_twiddle' $(FLOORPLAN_BAD)/check.log
	@grep -q 'FAIL  pin sides and layers' $(FLOORPLAN_BAD)/check.log
	@grep -q 'FAIL  signal wires' $(FLOORPLAN_BAD)/check.log
	@echo "check-floorplan-final-bad: PASS, the check failed on the broken routed layout"
