# Probe of the transform queue's depth on the repaired copy
#
# Mutant 16 of the repaired bench's mutant check lets a forward request into
# the transform queue only while it holds fewer than two entries. The probe
# plays the workload case with the streams' strobes staggered, so that two
# forward requests wait in the loop controller on such a copy, and compares
# the order of the queued requests and every output in every cycle with the
# repaired copy. Its bench reaches inside the design, so it stays outside the
# bench that sign-off runs.

QUEUE_PROBE = $(REPAIR)/queue_probe
QUEUE_PROBE_PATCH = eco/repair/queue_probe.patch
QUEUE_PROBE_FAULTS = tests/faults/repair
PROBE_FAULT ?= queue_depth_two
QUEUE_PROBE_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))') \
  tb/ofdm_tb_queue_monitor.sv

.PHONY: repair-queue-probe

# Copy the repaired sources with the probe's bench, and with a fault patch when one is given
# $(1) folder, $(2) fault patch or nothing
define queue_probe_copy
	@rm -rf $(1) && mkdir -p $(1)
	@cp -r $(REPAIR_SRC)/rtl $(REPAIR_SRC)/tb $(1)/
	@patch -s -p1 -d $(1) < $(QUEUE_PROBE_PATCH)
	$(if $(2),@patch -s -p1 -d $(1) < $(2))
endef

# Simulate queue_order on a copy
# $(1) folder, $(2) log
define queue_probe_sim
$(CHECK_SIM) --top chennai_ofdm_tb $(addprefix $(1)/,$(RTL_FILES)) $(BENCH_MACROS) $(CHECK_CELLS)/*.v \
  $(addprefix $(1)/,$(QUEUE_PROBE_BENCH)) +test=queue_order > $(2) 2>&1
endef

repair-queue-probe: $(REPAIR_SRC)/done $(CHECK_CELLS)/done
	@test -f "$(QUEUE_PROBE_FAULTS)/$(PROBE_FAULT).patch" || \
	  { echo "repair-queue-probe: PROBE_FAULT must name a patch in $(QUEUE_PROBE_FAULTS)"; exit 1; }
	@head -1 $(QUEUE_PROBE_FAULTS)/$(PROBE_FAULT).patch | grep -q '^deliberate test bug' || \
	  { echo "repair-queue-probe $(PROBE_FAULT): the patch does not begin with 'deliberate test bug'"; exit 1; }
	@grep -q '^expect: ' $(QUEUE_PROBE_FAULTS)/$(PROBE_FAULT).patch || \
	  { echo "repair-queue-probe $(PROBE_FAULT): the patch names no expected outcome"; exit 1; }
	@echo "repair-queue-probe $(PROBE_FAULT): $$(sed -n '1s/^deliberate test bug: //p' $(QUEUE_PROBE_FAULTS)/$(PROBE_FAULT).patch)"
	$(call queue_probe_copy,$(QUEUE_PROBE)/repaired/src,)
	$(call queue_probe_copy,$(QUEUE_PROBE)/$(PROBE_FAULT)/src,$(QUEUE_PROBE_FAULTS)/$(PROBE_FAULT).patch)
	@echo "repair-queue-probe $(PROBE_FAULT): simulating queue_order on both copies, logs in $(QUEUE_PROBE)"
	@set +e; \
	$(call queue_probe_sim,$(QUEUE_PROBE)/repaired/src,$(QUEUE_PROBE)/repaired/queue_order.log) & \
	$(call queue_probe_sim,$(QUEUE_PROBE)/$(PROBE_FAULT)/src,$(QUEUE_PROBE)/$(PROBE_FAULT)/queue_order.log) & \
	wait; set -e
	@python3 eco/repair/queue_probe.py $(QUEUE_PROBE)/repaired/queue_order.log $(QUEUE_PROBE)/$(PROBE_FAULT)/queue_order.log \
	  "$$(sed -n 's/^expect: //p' $(QUEUE_PROBE_FAULTS)/$(PROBE_FAULT).patch)"
