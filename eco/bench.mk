# Soft-bit scale run on broken copies of the patched RTL

ECO_FAULTS_DIR = tests/faults/eco
ECO_FAULTS = $(sort $(basename $(notdir $(wildcard $(ECO_FAULTS_DIR)/*.patch))))
ECO_FAULT_COPY = $(ECO)/fault/$(FAULT)
ECO_FAULT_LOG = $(ECO_FAULT_COPY)/soft_scale.log
ECO_BENCH_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

.PHONY: eco-fault eco-faults

# Copy the patched sources, break them with one fault patch and run soft_scale alone
# The target passes only when the run fails with the message that the patch
# names on its line "expect:". A copy that does not build prints no such
# message, so it fails too.
eco-fault: $(ECO_SRC)/done $(CHECK_CELLS)/done
	@test -f "$(ECO_FAULTS_DIR)/$(FAULT).patch" || { echo "eco-fault: FAULT must be one of: $(ECO_FAULTS)"; exit 1; }
	@head -1 $(ECO_FAULTS_DIR)/$(FAULT).patch | grep -q '^deliberate test bug' || \
	  { echo "eco-fault $(FAULT): the patch does not begin with 'deliberate test bug'"; exit 1; }
	@grep -q '^expect: ' $(ECO_FAULTS_DIR)/$(FAULT).patch || { echo "eco-fault $(FAULT): the patch names no expected failure"; exit 1; }
	@rm -rf $(ECO_FAULT_COPY) && mkdir -p $(ECO_FAULT_COPY)
	@cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(ECO_FAULT_COPY)/
	@echo "eco-fault $(FAULT): $$(sed -n '1s/^deliberate test bug: //p' $(ECO_FAULTS_DIR)/$(FAULT).patch)"
	@patch -s -p1 -d $(ECO_FAULT_COPY) < $(ECO_FAULTS_DIR)/$(FAULT).patch
	@echo "eco-fault $(FAULT): simulating soft_scale, log in $(ECO_FAULT_LOG)"
	@set +e; $(CHECK_SIM) --top chennai_ofdm_tb $(addprefix $(ECO_FAULT_COPY)/,$(RTL_FILES)) $(BENCH_MACROS) \
	  $(CHECK_CELLS)/*.v $(addprefix $(ECO_FAULT_COPY)/,$(ECO_BENCH_FILES)) +test=soft_scale 2>&1 | tee $(ECO_FAULT_LOG) | \
	  grep --line-buffered -E '^(soft_scale|BENCH|scoreboard: header)'; set -e; \
	expected="$$(sed -n 's/^expect: //p' $(ECO_FAULTS_DIR)/$(FAULT).patch)"; \
	if grep -q '^BENCH PASS' $(ECO_FAULT_LOG); then \
	  echo "eco-fault $(FAULT): FAIL, soft_scale passed on the broken copy"; exit 1; \
	elif grep '^BENCH FAIL' $(ECO_FAULT_LOG) | grep -qF "$$expected"; then \
	  echo "eco-fault $(FAULT): PASS, soft_scale failed with: $$(grep '^BENCH FAIL' $(ECO_FAULT_LOG) | grep -m1 -F "$$expected")"; \
	else \
	  echo "eco-fault $(FAULT): FAIL, soft_scale did not fail with '$$expected'"; exit 1; \
	fi

# Every fault in turn, each verdict shown
eco-faults:
	@failed=""; for fault in $(ECO_FAULTS); do \
	  $(MAKE) --no-print-directory eco-fault FAULT=$$fault || failed="$$failed $$fault"; done; \
	if [ -n "$$failed" ]; then echo "eco-faults: FAIL on$$failed"; exit 1; fi; \
	echo "eco-faults: PASS, soft_scale failed as expected on $(words $(ECO_FAULTS)) broken copies"
