# OWN CHECKS IN THE SIMULATOR
# Four-state run of the top: no control output may be unknown once both
# resets have acted. The run with +skip_reset must fail.
CHECK_SIM = poppy sim

.PHONY: xprop xprop_bad
XPROP_LOGS = $(abspath build/checks)
xprop:
	@mkdir -p $(XPROP_LOGS)
	$(CHECK_SIM) -f tb/unit/xprop.f --top xprop_tb --seed 1 > $(XPROP_LOGS)/xprop.log 2>&1 || { tail -n 20 $(XPROP_LOGS)/xprop.log; exit 1; }
	@grep -E '^1 passed, 0 failed$$' $(XPROP_LOGS)/xprop.log

xprop_bad:
	@mkdir -p $(XPROP_LOGS)
	@if $(CHECK_SIM) -f tb/unit/xprop.f --top xprop_tb --seed 1 +skip_reset > $(XPROP_LOGS)/xprop_bad.log 2>&1; then \
	    echo "the four-state check passed without a reset, which must fail"; exit 1; fi
	@grep -q 'control outputs unknown after reset' $(XPROP_LOGS)/xprop_bad.log
	@echo "the four-state check failed without a reset, as expected"
