# Long runs of the bench: a tracking stream that loses its signal, with noise at its signal's power
# (signal_loss) and with noise at the level that it had beside the signal, the signal returning later
# (signal_silence) or with its old timing two symbols after that (signal_return)

REPAIR ?= build/repair
REPAIR_SRC ?= $(REPAIR)/src
LONG = $(REPAIR)/long
LONG_CASES = $(LONG)/cases
LONG_RELEASE_SRC = $(LONG)/release/src
LONG_RELEASE_PATCHES = $(ECO_PATCHES) $(wildcard eco/repair/tb.patch) eco/repair/long.patch
LONG_RUNS = signal_loss signal_silence signal_return
LONG_RUN ?= signal_loss
LONG_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: repair-long repair-long-release $(addprefix repair-long-,$(LONG_RUNS)) $(addprefix repair-long-release-,$(LONG_RUNS))

# Write each case with the model's generator, because its 1.2 million lines (40 MB) are not committed
# The generator is deterministic and takes about half a minute a case.
$(LONG_CASES)/%/params.hex: model/long_cases.py model/cases.py model/channel.py model/transmitter.py \
  model/casefiles.py model/tables.py model/dab.py
	@mkdir -p $(LONG_CASES)
	@echo "repair-long: writing the $* case"
	python3 -m model.long_cases --out $(LONG_CASES) --case $*

# Copy release 1.2's RTL with the bench as the repairs patch it, made again whenever a file or a patch changes
LONG_RELEASE_INPUTS = $(sort $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)) $(LONG_RELEASE_PATCHES)
$(LONG)/stamps/release: FORCE
	@mkdir -p $(@D)
	@sha256sum $(LONG_RELEASE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "repair-long: release 1.2 inputs changed"; fi
$(LONG_RELEASE_SRC)/done: $(LONG)/stamps/release
	rm -rf $(LONG_RELEASE_SRC) && mkdir -p $(LONG_RELEASE_SRC)
	cp -r rtl tb $(LONG_RELEASE_SRC)/
	@for p in $(LONG_RELEASE_PATCHES); do echo "repair-long: applying $$p"; patch -s -p1 -d $(LONG_RELEASE_SRC) < $$p || exit 1; done
	@touch $@

# Run a long run on a patched copy, showing the run's own lines
# $(1) target, $(2) patched copy, $(3) log, $(4) run
define long_run
	@mkdir -p $(dir $(3))
	@echo "$(1): simulating $(4) on $(2), log in $(3)"
	@set +e; $(CHECK_SIM) --top chennai_ofdm_tb $(addprefix $(2)/,$(RTL_FILES)) $(BENCH_MACROS) $(CHECK_CELLS)/*.v \
	  $(addprefix $(2)/,$(LONG_BENCH_FILES)) +test=$(4) +cases=$(LONG_CASES) 2>&1 | tee $(3) | \
	  grep --line-buffered -E '^($(4)|BENCH)'; set -e
endef

# The repaired copy must pass each run; the two runs go side by side
$(addprefix repair-long-,$(LONG_RUNS)): repair-long-%: $(REPAIR_SRC)/done $(LONG_CASES)/%/params.hex $(CHECK_CELLS)/done
	$(call long_run,repair-long-$*,$(REPAIR_SRC),$(LONG)/repaired_$*.log,$*)
	@if tail -n 1 $(LONG)/repaired_$*.log | grep -q '^BENCH PASS' && ! grep -q '^BENCH FAIL' $(LONG)/repaired_$*.log; then \
	  echo "repair-long-$*: PASS"; else echo "repair-long-$*: FAIL, see $(LONG)/repaired_$*.log"; exit 1; fi
repair-long: $(REPAIR_SRC)/done $(CHECK_CELLS)/done
	@$(MAKE) --no-print-directory -k -j $(words $(LONG_RUNS)) $(addprefix repair-long-,$(LONG_RUNS)) && \
	  echo "repair-long: PASS, $(LONG_RUNS)" || { echo "repair-long: FAIL"; exit 1; }

# Release 1.2 must fail each run, which shows that the run finds its fault
$(addprefix repair-long-release-,$(LONG_RUNS)): repair-long-release-%: $(LONG_RELEASE_SRC)/done $(LONG_CASES)/%/params.hex $(CHECK_CELLS)/done
	$(call long_run,repair-long-release-$*,$(LONG_RELEASE_SRC),$(LONG)/release_$*.log,$*)
	@if grep -q '^BENCH FAIL' $(LONG)/release_$*.log && ! grep -q '^BENCH PASS' $(LONG)/release_$*.log; then \
	  echo "repair-long-release-$*: PASS, release 1.2 fails with: $$(grep -m 1 '^BENCH FAIL' $(LONG)/release_$*.log)"; \
	else echo "repair-long-release-$*: FAIL, $* did not fail on release 1.2, see $(LONG)/release_$*.log"; exit 1; fi
repair-long-release: $(LONG_RELEASE_SRC)/done $(CHECK_CELLS)/done
	@$(MAKE) --no-print-directory -k -j $(words $(LONG_RUNS)) $(addprefix repair-long-release-,$(LONG_RUNS)) && \
	  echo "repair-long-release: PASS, $(LONG_RUNS)" || { echo "repair-long-release: FAIL"; exit 1; }

# The repaired copy broken by one patch of tests/faults/repair must fail the run LONG_RUN with the text on the
# patch's line "expect:"
LONG_FAULTS_DIR = tests/faults/repair
LONG_FAULT_SRC = $(LONG)/fault/$(FAULT)/src

.PHONY: repair-long-fault
repair-long-fault: $(REPAIR_SRC)/done $(LONG_CASES)/$(LONG_RUN)/params.hex $(CHECK_CELLS)/done
	@test -f "$(LONG_FAULTS_DIR)/$(FAULT).patch" || { echo "repair-long-fault: FAULT must name a patch in $(LONG_FAULTS_DIR)"; exit 1; }
	@head -1 $(LONG_FAULTS_DIR)/$(FAULT).patch | grep -q '^deliberate test bug' || \
	  { echo "repair-long-fault $(FAULT): the patch does not begin with 'deliberate test bug'"; exit 1; }
	@grep -q '^expect: ' $(LONG_FAULTS_DIR)/$(FAULT).patch || { echo "repair-long-fault $(FAULT): the patch names no expected failure"; exit 1; }
	@rm -rf $(LONG_FAULT_SRC) && mkdir -p $(LONG_FAULT_SRC)
	@cp -r $(REPAIR_SRC)/rtl $(REPAIR_SRC)/tb $(LONG_FAULT_SRC)/
	@echo "repair-long-fault $(FAULT): $$(sed -n '1s/^deliberate test bug: //p' $(LONG_FAULTS_DIR)/$(FAULT).patch)"
	@patch -s -p1 -d $(LONG_FAULT_SRC) < $(LONG_FAULTS_DIR)/$(FAULT).patch
	$(call long_run,repair-long-fault $(FAULT),$(LONG_FAULT_SRC),$(LONG)/fault/$(FAULT)/$(LONG_RUN).log,$(LONG_RUN))
	@expected="$$(sed -n 's/^expect: //p' $(LONG_FAULTS_DIR)/$(FAULT).patch)"; log=$(LONG)/fault/$(FAULT)/$(LONG_RUN).log; \
	if grep -q '^BENCH PASS' $$log; then \
	  echo "repair-long-fault $(FAULT): FAIL, $(LONG_RUN) passed on the broken copy"; exit 1; \
	elif grep '^BENCH FAIL' $$log | grep -qF "$$expected"; then \
	  echo "repair-long-fault $(FAULT): PASS, $(LONG_RUN) failed with: $$(grep '^BENCH FAIL' $$log | grep -m1 -F "$$expected")"; \
	else \
	  echo "repair-long-fault $(FAULT): FAIL, $(LONG_RUN) did not fail with '$$expected'"; exit 1; \
	fi
