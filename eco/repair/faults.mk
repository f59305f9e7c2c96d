# Repaired bench runs on release 1.2's RTL, each of which must fail

REPAIR_RELEASE_LOGS = $(REPAIR)/release_runs

# Run names and the text that each must fail with, one pair a repair
REPAIR_RELEASE_RUNS = regmap backpressure
REPAIR_RELEASE_EXPECT_regmap = the write was lost
REPAIR_RELEASE_EXPECT_backpressure = stream 2 was disabled and enabled again while the symbol waited for the transform

.PHONY: repair-release-runs $(addprefix repair-release-,$(REPAIR_RELEASE_RUNS))

# Run one bench run on release 1.2's RTL with the repaired bench, passing only when it fails as expected
$(addprefix repair-release-,$(REPAIR_RELEASE_RUNS)): repair-release-%: $(LONG_RELEASE_SRC)/done $(CHECK_CELLS)/done
	@mkdir -p $(REPAIR_RELEASE_LOGS)
	@echo "repair-release-$*: simulating $* on release 1.2, log in $(REPAIR_RELEASE_LOGS)/$*.log"
	@set +e; $(CHECK_SIM) --top chennai_ofdm_tb $(addprefix $(LONG_RELEASE_SRC)/,$(RTL_FILES)) $(BENCH_MACROS) $(CHECK_CELLS)/*.v \
	  $(addprefix $(LONG_RELEASE_SRC)/,$(LONG_BENCH_FILES)) +test=$* 2>&1 | tee $(REPAIR_RELEASE_LOGS)/$*.log | \
	  grep --line-buffered -E '^BENCH'; set -e
	@if grep -q '^BENCH PASS' $(REPAIR_RELEASE_LOGS)/$*.log; then \
	  echo "repair-release-$*: FAIL, $* passed on release 1.2"; exit 1; \
	elif grep '^BENCH FAIL' $(REPAIR_RELEASE_LOGS)/$*.log | grep -qF "$(REPAIR_RELEASE_EXPECT_$*)"; then \
	  echo "repair-release-$*: PASS, release 1.2 fails with: $$(grep '^BENCH FAIL' $(REPAIR_RELEASE_LOGS)/$*.log | grep -m1 -F "$(REPAIR_RELEASE_EXPECT_$*)")"; \
	else \
	  echo "repair-release-$*: FAIL, $* did not fail with '$(REPAIR_RELEASE_EXPECT_$*)'"; exit 1; \
	fi

# Both runs in turn, each verdict shown
repair-release-runs:
	@failed=""; for run in $(REPAIR_RELEASE_RUNS); do \
	  $(MAKE) --no-print-directory repair-release-$$run || failed="$$failed $$run"; done; \
	if [ -n "$$failed" ]; then echo "repair-release-runs: FAIL on$$failed"; exit 1; fi; \
	echo "repair-release-runs: PASS, $(words $(REPAIR_RELEASE_RUNS)) repaired runs fail on release 1.2 as expected"
