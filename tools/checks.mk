# OWN CHECKS IN THE SIMULATOR
# Four-state run of the top: no control output may be unknown once both
# resets have acted. The run with +skip_reset must fail.
CHECK_SIM = poppy sim

.PHONY: xprop xprop_bad
xprop:
	@mkdir -p build/checks
	$(CHECK_SIM) -f tb/unit/xprop.f --top xprop_tb --seed 1 > build/checks/xprop.log 2>&1 || { tail -n 20 build/checks/xprop.log; exit 1; }
	@grep -E '^1 passed, 0 failed$$' build/checks/xprop.log

xprop_bad:
	@mkdir -p build/checks
	@if $(CHECK_SIM) -f tb/unit/xprop.f --top xprop_tb --seed 1 +skip_reset > build/checks/xprop_bad.log 2>&1; then \
	    echo "the four-state check passed without a reset, which must fail"; exit 1; fi
	@grep -q 'control outputs unknown after reset' build/checks/xprop_bad.log
	@echo "the four-state check failed without a reset, as expected"
