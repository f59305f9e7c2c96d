# Long run of the bench: a tracking stream that loses its signal

REPAIR ?= build/repair
REPAIR_SRC ?= $(REPAIR)/src
LONG = $(REPAIR)/long
LONG_CASES = $(LONG)/cases
LONG_RELEASE_SRC = $(LONG)/release/src
LONG_RELEASE_PATCHES = $(ECO_PATCHES) $(wildcard eco/repair/tb.patch) eco/repair/long.patch
LONG_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: repair-long repair-long-release

# Write the case with the model's generator, because its 1.2 million lines (40 MB) are not committed
# The generator is deterministic and takes about half a minute.
$(LONG_CASES)/signal_loss/params.hex: model/long_cases.py model/cases.py model/channel.py model/transmitter.py \
  model/casefiles.py model/tables.py model/dab.py
	@mkdir -p $(LONG_CASES)
	@echo "repair-long: writing the signal_loss case"
	python3 -m model.long_cases --out $(LONG_CASES)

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

# Run signal_loss on a patched copy, showing the run's own lines
# $(1) target, $(2) patched copy, $(3) log
define long_run
	@mkdir -p $(dir $(3))
	@echo "$(1): simulating signal_loss on $(2), log in $(3)"
	@set +e; $(CHECK_SIM) --top chennai_ofdm_tb $(addprefix $(2)/,$(RTL_FILES)) $(BENCH_MACROS) $(CHECK_CELLS)/*.v \
	  $(addprefix $(2)/,$(LONG_BENCH_FILES)) +test=signal_loss +cases=$(LONG_CASES) 2>&1 | tee $(3) | \
	  grep --line-buffered -E '^(signal_loss|BENCH)'; set -e
endef

# The repaired copy must pass
repair-long: $(REPAIR_SRC)/done $(LONG_CASES)/signal_loss/params.hex $(CHECK_CELLS)/done
	$(call long_run,repair-long,$(REPAIR_SRC),$(LONG)/repaired.log)
	@if tail -n 1 $(LONG)/repaired.log | grep -q '^BENCH PASS' && ! grep -q '^BENCH FAIL' $(LONG)/repaired.log; then \
	  echo "repair-long: PASS"; else echo "repair-long: FAIL, see $(LONG)/repaired.log"; exit 1; fi

# Release 1.2 must fail, which shows that the run finds its fault
repair-long-release: $(LONG_RELEASE_SRC)/done $(LONG_CASES)/signal_loss/params.hex $(CHECK_CELLS)/done
	$(call long_run,repair-long-release,$(LONG_RELEASE_SRC),$(LONG)/release.log)
	@if grep -q '^BENCH FAIL' $(LONG)/release.log && ! grep -q '^BENCH PASS' $(LONG)/release.log; then \
	  echo "repair-long-release: PASS, release 1.2 fails with: $$(grep -m 1 '^BENCH FAIL' $(LONG)/release.log)"; \
	else echo "repair-long-release: FAIL, signal_loss did not fail on release 1.2, see $(LONG)/release.log"; exit 1; fi

# The repaired copy broken by one patch of tests/faults/repair must fail with the text on the patch's line "expect:"
LONG_FAULTS_DIR = tests/faults/repair
LONG_FAULT_SRC = $(LONG)/fault/$(FAULT)/src

.PHONY: repair-long-fault
repair-long-fault: $(REPAIR_SRC)/done $(LONG_CASES)/signal_loss/params.hex $(CHECK_CELLS)/done
	@test -f "$(LONG_FAULTS_DIR)/$(FAULT).patch" || { echo "repair-long-fault: FAULT must name a patch in $(LONG_FAULTS_DIR)"; exit 1; }
	@head -1 $(LONG_FAULTS_DIR)/$(FAULT).patch | grep -q '^deliberate test bug' || \
	  { echo "repair-long-fault $(FAULT): the patch does not begin with 'deliberate test bug'"; exit 1; }
	@grep -q '^expect: ' $(LONG_FAULTS_DIR)/$(FAULT).patch || { echo "repair-long-fault $(FAULT): the patch names no expected failure"; exit 1; }
	@rm -rf $(LONG_FAULT_SRC) && mkdir -p $(LONG_FAULT_SRC)
	@cp -r $(REPAIR_SRC)/rtl $(REPAIR_SRC)/tb $(LONG_FAULT_SRC)/
	@echo "repair-long-fault $(FAULT): $$(sed -n '1s/^deliberate test bug: //p' $(LONG_FAULTS_DIR)/$(FAULT).patch)"
	@patch -s -p1 -d $(LONG_FAULT_SRC) < $(LONG_FAULTS_DIR)/$(FAULT).patch
	$(call long_run,repair-long-fault $(FAULT),$(LONG_FAULT_SRC),$(LONG)/fault/$(FAULT)/signal_loss.log)
	@expected="$$(sed -n 's/^expect: //p' $(LONG_FAULTS_DIR)/$(FAULT).patch)"; log=$(LONG)/fault/$(FAULT)/signal_loss.log; \
	if grep -q '^BENCH PASS' $$log; then \
	  echo "repair-long-fault $(FAULT): FAIL, signal_loss passed on the broken copy"; exit 1; \
	elif grep '^BENCH FAIL' $$log | grep -qF "$$expected"; then \
	  echo "repair-long-fault $(FAULT): PASS, signal_loss failed with: $$(grep '^BENCH FAIL' $$log | grep -m1 -F "$$expected")"; \
	else \
	  echo "repair-long-fault $(FAULT): FAIL, signal_loss did not fail with '$$expected'"; exit 1; \
	fi
