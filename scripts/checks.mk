# ---------------------------------------------------------------------------
# checks.mk
# Simulation, power and flat timing checks of paint_gen
# ---------------------------------------------------------------------------
CHECKS_WORK        ?= build/checks
XPROP_ARGS         ?=
RAMP_LATENCY_ARGS  ?=
LATENCY_SWEEP_ARGS ?=

.PHONY: check-xprop check-ramp-latency check-latency-sweep check-latency-stress check-scan-shift check-idle-power check-flat-timing \
        check-ir-split

check-xprop:
	bash scripts/run_xprop.sh --out $(CHECKS_WORK)/xprop $(XPROP_ARGS)

check-ramp-latency:
	bash scripts/run_ramp_latency.sh --out $(CHECKS_WORK)/ramp_latency $(RAMP_LATENCY_ARGS)

check-latency-sweep:
	bash scripts/run_latency_sweep.sh --out $(CHECKS_WORK)/latency_sweep $(LATENCY_SWEEP_ARGS)

check-latency-stress:
	bash scripts/run_latency_stress.sh --out $(CHECKS_WORK)/latency_stress $(LATENCY_STRESS_ARGS)

check-scan-shift:
	bash scripts/run_scan_shift.sh --out $(CHECKS_WORK)/scan_shift

check-idle-power:
	bash scripts/run_idle_power.sh --out $(CHECKS_WORK)/idle_power

check-flat-timing:
	bash scripts/run_flat_timing.sh --out $(CHECKS_WORK)/flat_timing

check-ir-split:
	bash scripts/run_ir_split.sh --out $(CHECKS_WORK)/ir_split
