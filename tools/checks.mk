# OWN CHECKS IN THE SIMULATOR
# Four-state run of the top: no control output may be unknown once both
# resets have acted. The run with +skip_reset must fail. Release 1.1 runs in
# its patched copy of the sources.
CHECK_SIM = poppy sim
CHECK_ROOT = $(if $(filter 1.1,$(RELEASE)),$(BUILD)/src,.)
CHECK_LOGS = $(abspath $(BUILD)/checks)

.PHONY: xprop xprop_bad
xprop: $(if $(filter 1.1,$(RELEASE)),$(SOURCES))
	@mkdir -p $(CHECK_LOGS)
	cd $(CHECK_ROOT) && $(CHECK_SIM) -f tb/unit/xprop.f --top xprop_tb --seed 1 > $(CHECK_LOGS)/xprop.log 2>&1 || { tail -n 20 $(CHECK_LOGS)/xprop.log; exit 1; }
	@grep -E '^1 passed, 0 failed$$' $(CHECK_LOGS)/xprop.log

xprop_bad: $(if $(filter 1.1,$(RELEASE)),$(SOURCES))
	@mkdir -p $(CHECK_LOGS)
	@if cd $(CHECK_ROOT) && $(CHECK_SIM) -f tb/unit/xprop.f --top xprop_tb --seed 1 +skip_reset > $(CHECK_LOGS)/xprop_bad.log 2>&1; then \
	    echo "the four-state check passed without a reset, which must fail"; exit 1; fi
	@grep -q 'control outputs unknown after reset' $(CHECK_LOGS)/xprop_bad.log
	@echo "the four-state check failed without a reset, as expected"
