# ---------------------------------------------------------------------------
# checks.mk
# Simulation, power and flat timing checks of paint_gen
# ---------------------------------------------------------------------------
CHECKS_WORK        ?= build/checks
XPROP_ARGS         ?=
RAMP_LATENCY_ARGS  ?=
LATENCY_SWEEP_ARGS ?=

.PHONY: check-xprop check-ramp-latency check-latency-sweep check-latency-stress check-scan-shift check-idle-power check-flat-timing \
        check-ir-split check-antenna-gds check-antenna-cases check-clock-sizing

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

# The kit's antenna rules on the final GDS of each level, with the metal and
# gates inside the macros, a diode or driver counting only from the layer
# that joins it (scripts/run_antenna_gds.sh). The top's run takes about half
# an hour.
ANTENNA_SLICE_GDS ?= build/paint_slice/results/ihp-sg13g2/paint_slice/eco/6_final.gds
ANTENNA_TOP_GDS   ?= build/paint_gen/results/ihp-sg13g2/paint_gen/eco/6_final.gds
ANTENNA_THREADS   ?= 4
check-antenna-gds:
	bash scripts/run_antenna_gds.sh --gds $(ANTENNA_SLICE_GDS) --top paint_slice \
	  --out $(CHECKS_WORK)/antenna_gds/paint_slice --threads $(ANTENNA_THREADS); slice=$$?; \
	bash scripts/run_antenna_gds.sh --gds $(ANTENNA_TOP_GDS) --top paint_gen \
	  --out $(CHECKS_WORK)/antenna_gds/paint_gen --threads $(ANTENNA_THREADS); top=$$?; \
	echo "antenna_gds: paint_slice exit $$slice, paint_gen exit $$top"; \
	[ $$slice -eq 0 ] && [ $$top -eq 0 ]

# The check on two small layouts (tests/antenna/make_antenna_cases.py): it
# must fail the one whose diode only Metal3 joins (Ant.b at Metal2), which
# the kit's own deck passes, and pass the one whose diode Metal1 joins.
ANTENNA_PYTHON ?= $(or $(PYTHON_EXE),/opt/eda/bin/python)
check-antenna-cases:
	rm -rf $(CHECKS_WORK)/antenna_cases
	$(ANTENNA_PYTHON) tests/antenna/make_antenna_cases.py $(CHECKS_WORK)/antenna_cases
	if bash scripts/run_antenna_gds.sh --gds $(CHECKS_WORK)/antenna_cases/diode_high.gds --top antenna_case \
	     --out $(CHECKS_WORK)/antenna_cases/high --threads 2 >$(CHECKS_WORK)/antenna_cases/high.txt 2>&1; then \
	  cat $(CHECKS_WORK)/antenna_cases/high.txt; echo "FAIL antenna_cases: the check passed diode_high.gds"; exit 1; \
	fi
	cat $(CHECKS_WORK)/antenna_cases/high.txt
	grep -q "^  Ant.b_Metal2 (Metal2): " $(CHECKS_WORK)/antenna_cases/high.txt || \
	  { echo "FAIL antenna_cases: diode_high.gds failed, but not on Ant.b at Metal2"; exit 1; }
	bash scripts/run_antenna_gds.sh --gds $(CHECKS_WORK)/antenna_cases/diode_low.gds --top antenna_case \
	  --out $(CHECKS_WORK)/antenna_cases/low --threads 2
	@echo "PASS antenna_cases: diode_high.gds failed, diode_low.gds passed"

# The clock tree's leaf and chain buffers sized down on a small layout
# (tests/clock_sizing/sizing.tcl), and the tree step's call of it.
check-clock-sizing:
	rm -rf $(CHECKS_WORK)/clock_sizing
	mkdir -p $(CHECKS_WORK)/clock_sizing
	CLOCK_SIZING_WORK=$(CURDIR)/$(CHECKS_WORK)/clock_sizing openroad -exit -no_init tests/clock_sizing/sizing.tcl
