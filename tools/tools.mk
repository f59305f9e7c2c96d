# Tool commands of the flow

# Thread count of every tool call
THREADS ?= 4

# Synthesis
SYNTH = gatesyn tools/synth.tcl

# Layout, one session a script
PNR = laypnr -threads $(THREADS) -no_splash -exit

# Equivalence of the placed netlist against the RTL
EQCHECK = eqcheck
EQ_REF = gatesyn ref --threads $(THREADS)

# Hooks that the layout scripts source after reading the kit
export PNR_HOOKS = tools/pnr_hooks.tcl

# Equivalence of a netlist with the RTL, in the real build folder with its inputs one level down
EQ_DIR = $(realpath build)/eqcheck
EQ_LIBS = $(SLOW_LIBS) $(MACRO_LIBS)
define equivalence
	rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	@$(EQ_REF) --top $(TOP) $(foreach lib,$(EQ_LIBS),--lib $(lib)) --remove-port scan_out -G FFT_BUTTERFLIES=$(FFT_BUTTERFLIES) \
	  -o $(EQ_DIR)/in/ref.v $(RTL_FILES) > $(LOGS)/eqcheck_ref.log 2>&1
	cp $(1) $(EQ_DIR)/in/net.v
	cp -r $(FLOW)/synth_stages $(EQ_DIR)/in/stages
	@{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: $(TOP)"; \
	  echo "verilog_design2_top: $(TOP)"; \
	  echo "liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(EQ_LIBS),'$(lib)'))]"; \
	  echo "clock: [clk_dsp, clk_noc, clk_reg, scan_clk]"; \
	  echo "mode: replace"; \
	  echo "golden_x: dont_care"; \
	  echo "coarse_cells: true"; \
	  echo "control_rule: off"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "threads: $(THREADS)"; \
	  echo "budget_wall_s: 1500"; } > $(EQ_DIR)/job.yaml
	@echo "equivalence: $(1) against the RTL"
	cd $(EQ_DIR) && $(EQCHECK) --config job.yaml > eqcheck.log 2>&1 || { tail -20 eqcheck.log; exit 1; }
	@tail -3 $(EQ_DIR)/eqcheck.log
endef
comma = ,
