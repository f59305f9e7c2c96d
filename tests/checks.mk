# Project checks beside the sign-off

include tools/checks_sim.mk

CHECKS = build/checks
CHECK_THREADS = 2
CHECK_CELLS = $(CHECKS)/cells
BENCH_MACROS = $(sort $(wildcard tb/models/*.sv))
SCAN_CHAIN_COUNT = 16
SLVT_LIMIT = 32

.PHONY: checks checks-bad xprop-rtl xprop-netlist xprop-bad scan-shift scan-shift-bad occ-netlist occ-bad slvt-share slvt-share-bad

checks: xprop-rtl xprop-netlist scan-shift occ-netlist slvt-share
checks-bad: xprop-bad scan-shift-bad occ-bad slvt-share-bad

# Rerun a check on a broken copy, taking the flow's outputs as they stand
# The outer target has already brought them up to date, and the inner call
# must not start the flow again.
CHECK_AGAIN = $(MAKE) --no-print-directory -o $(FLOW)/1_synth.v -o $(FLOW)/7_place.odb -o $(FLOW)/7_place.v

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

# Control outputs known after reset, on the RTL and the synthesized netlist
XPROP_BENCH = tests/xprop/xprop_tb.sv
XPROP_RTL = $(RTL_FILES)
XPROP_RTL_LOG = $(CHECKS)/xprop/rtl.log
XPROP_NETLIST = $(FLOW)/1_synth.v
XPROP_NETLIST_LOG = $(CHECKS)/xprop/netlist.log

xprop-rtl: $(CHECK_CELLS)/done
	$(call simulation,xprop-rtl,$(XPROP_RTL_LOG),XPROP PASS,--top xprop_tb $(XPROP_RTL) $(BENCH_MACROS) $(CHECK_CELLS)/*.v $(XPROP_BENCH))

xprop-netlist: $(CHECK_CELLS)/done $(XPROP_NETLIST)
	$(call simulation,xprop-netlist,$(XPROP_NETLIST_LOG),XPROP PASS,--top xprop_tb $(XPROP_NETLIST) $(BENCH_MACROS) $(CHECK_CELLS)/*.v $(XPROP_BENCH))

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

# Scan-inserted netlist and its chains, traced from scan_in to scan_out
SCAN_DB = $(FLOW)/7_place.odb
SCAN_NETLIST = $(CHECKS)/scan/scan.v
SCAN_CHAINS_FILE = $(CHECKS)/scan/chains.txt
SCAN_SIM_NETLIST = $(SCAN_NETLIST)
SCAN_LOG = $(CHECKS)/scan/shift.log

$(SCAN_NETLIST): THREADS = $(CHECK_THREADS)
$(SCAN_NETLIST): $(SCAN_DB) scripts/write_scan_netlist.tcl
	@mkdir -p $(@D)
	@echo "scan-shift: writing the netlist of $<"
	@STAGE_IN=$< NETLIST_OUT=$@.tmp $(PNR) scripts/write_scan_netlist.tcl > $(CHECKS)/scan/write.log 2>&1 || { tail -20 $(CHECKS)/scan/write.log; exit 1; }
	@mv $@.tmp $@

$(SCAN_CHAINS_FILE): $(SCAN_NETLIST) $(CHECK_CELLS)/done scripts/scan_chains.tcl scripts/netlist.tcl
	tclsh scripts/scan_chains.tcl $< $(CHECK_CELLS) $(SCAN_CHAIN_COUNT) $(LOGS)/6_stitch.log $@.tmp
	@mv $@.tmp $@

scan-shift: $(SCAN_CHAINS_FILE) $(CHECK_CELLS)/done
	$(call simulation,scan-shift,$(SCAN_LOG),SCAN PASS,--top scan_tb +chains=$(SCAN_CHAINS_FILE) $(SCAN_SIM_NETLIST) $(BENCH_MACROS) $(CHECK_CELLS)/*.v tests/scan/scan_tb.sv)

# The shift on a netlist copy with one scan connection cut in chain 5
SCAN_BAD_NETLIST = $(CHECKS)/bad/scan_cut.v
$(SCAN_BAD_NETLIST): $(SCAN_CHAINS_FILE)
	@mkdir -p $(@D)
	@net=$$(awk 'BEGIN {RS = ";"} /\.SI\(scan_in\[5\]\)/ {match($$0, /\.QN\([^)]*\)/); print substr($$0, RSTART + 4, RLENGTH - 5); exit}' $(SCAN_NETLIST)); \
	test -n "$$net"; \
	echo "scan-shift-bad: cutting the scan input fed by $$net"; \
	sed "s/\.SI($$net)/.SI(1'b0)/" $(SCAN_NETLIST) > $@; \
	! cmp -s $(SCAN_NETLIST) $@
scan-shift-bad: $(SCAN_BAD_NETLIST)
	@if $(CHECK_AGAIN) scan-shift SCAN_SIM_NETLIST=$(SCAN_BAD_NETLIST) SCAN_LOG=$(CHECKS)/bad/scan.log; then \
	  echo "scan-shift-bad: FAIL, the shift passed a cut chain"; exit 1; fi
	@grep -q '^FAIL chain 5' $(CHECKS)/bad/scan.log
	@echo "scan-shift-bad: PASS, the shift found chain 5 broken"

# Clock controllers taken from the synthesized netlist, each through the controller bench
OCC_NETLIST = $(FLOW)/1_synth.v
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

# Share of SLVT cells in the placed netlist
SLVT_PLACED = $(FLOW)/7_place.v
SLVT_NETLIST = $(SLVT_PLACED)

slvt-share: $(SLVT_NETLIST) scripts/slvt_share.tcl scripts/netlist.tcl
	tclsh scripts/slvt_share.tcl $(SLVT_NETLIST) $(SLVT_LIMIT)

# The count on a netlist copy with every RVT cell turned into SLVT
SLVT_BAD = $(CHECKS)/bad/slvt.v
$(SLVT_BAD): $(SLVT_PLACED)
	@mkdir -p $(@D)
	@sed 's/_ASAP7_75t_R /_ASAP7_75t_SL /' $< > $@
slvt-share-bad: $(SLVT_BAD)
	@if $(CHECK_AGAIN) slvt-share SLVT_NETLIST=$(SLVT_BAD); then \
	  echo "slvt-share-bad: FAIL, the count passed a netlist of SLVT cells"; exit 1; fi
	@echo "slvt-share-bad: PASS, the count failed on a netlist of SLVT cells"
