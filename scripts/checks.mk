# ---------------------------------------------------------------------------
# checks.mk
# Four-state and ramp latency checks of paint_gen
# ---------------------------------------------------------------------------
CHECKS_WORK        ?= build/checks
XPROP_ARGS         ?=
RAMP_LATENCY_ARGS  ?=

.PHONY: check-xprop check-ramp-latency

check-xprop:
	bash scripts/run_xprop.sh --out $(CHECKS_WORK)/xprop $(XPROP_ARGS)

check-ramp-latency:
	bash scripts/run_ramp_latency.sh --out $(CHECKS_WORK)/ramp_latency $(RAMP_LATENCY_ARGS)
