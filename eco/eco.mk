# Engineering change: the soft-bit scale of each tuner, made on release 1.1's routed database
#
# The change stands as patches of the released RTL and bench, which make applies to copies under the build
# folder; rtl/ and tb/ are never edited. The patched RTL is synthesized with the release's settings, and the
# ECO stage brings the logic that differs into the routed database that the flow builds.

ECO = build/eco
ECO_SRC = $(ECO)/src
ECO_PATCHES = eco/rtl.patch $(wildcard eco/tb.patch)
ECO_RTL_FILES = $(patsubst rtl/%,$(ECO_SRC)/rtl/%,$(RTL_FILES))
ECO_STAMPS = $(ECO)/stamps

.PHONY: eco-sources eco-synth eco-design

# Patched copies of the RTL and the bench, made again whenever a released file or a patch changes
ECO_SOURCE_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(ECO_PATCHES)
$(ECO_STAMPS)/sources: FORCE
	@mkdir -p $(@D)
	@sha256sum $(ECO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco sources: inputs changed"; fi
$(ECO_SRC)/done: $(ECO_STAMPS)/sources
	rm -rf $(ECO_SRC) && mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for p in $(ECO_PATCHES); do echo "eco: applying $$p"; patch -s -p1 -d $(ECO_SRC) < $$p || exit 1; done
	@touch $@
eco-sources: $(ECO_SRC)/done

# Design description of the patched copy, which the ECO's sign-off configuration names
$(ECO)/design.json: design.json eco/design.py $(ECO_SRC)/done
	python3 eco/design.py design.json $(ECO_SRC) $@
eco-design: $(ECO)/design.json

# Synthesis of the patched RTL with the release's script and settings
ECO_SYNTH_INPUTS = $(ECO_STAMPS)/sources constraints/func.sdc tools/synth.tcl
$(ECO_STAMPS)/synth: $(ECO_SRC)/done FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_SYNTH_INPUTS); echo '$(FFT_BUTTERFLIES) $(DONT_USE) $(SLOW_LIBS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "eco synthesis: inputs changed"; fi
$(ECO)/1_synth.v: $(ECO_STAMPS)/synth
	@mkdir -p $(ECO)/logs
	@echo "eco synthesis: $(words $(ECO_RTL_FILES)) patched files, FFT_BUTTERFLIES=$(FFT_BUTTERFLIES)"
	rm -rf $(ECO)/synth_stages
	@SYNTH_LIBS="$(SLOW_LIBS) $(MACRO_LIBS)" SYNTH_LEFS="$(CELL_LEFS) $(MACRO_LEFS)" DONT_USE="$(DONT_USE)" \
	FFT_BUTTERFLIES=$(FFT_BUTTERFLIES) RTL_FILES="$(ECO_RTL_FILES)" SYNTH_SDC=constraints/func.sdc \
	SYNTH_STAGES=$(ECO)/synth_stages SYNTH_NETLIST=$@.tmp \
	$(SYNTH) > $(ECO)/logs/1_synth.log 2>&1 || { tail -30 $(ECO)/logs/1_synth.log; exit 1; }
	mv $@.tmp $@
eco-synth: $(ECO)/1_synth.v

# Hand-off views and project checks on the ECO's routed database, each in folders of their own
.PHONY: eco-views eco-checks
eco-views:
	@$(MAKE) --no-print-directory views VIEWS=$(ECO)/views VIEWS_DB=$(ECO_FINAL_DB) FLOW_GDS=$(ECO)/final.gds

eco-checks:
	@$(MAKE) --no-print-directory -k checks FINAL_DB=$(ECO_FINAL_DB) CHECKS=$(ECO)/checks VIEWS=$(ECO)/views \
	  XPROP_RTL="$(ECO_RTL_FILES)" XPROP_NETLIST=$(ECO)/1_synth.v

# Lock, design description and bench of the patched copy, for continuous integration
.PHONY: eco-bench
eco-bench: $(ECO)/design.json
	signoff run signoff/$(TOP)_eco.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco_bench
include eco/flow.mk
include eco/bench.mk
