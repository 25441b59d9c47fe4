# ---------------------------------------------------------------------------
# Makefile
# Paint generator build, flow and checks
# ---------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD       := build
SLICE_WORK  ?= $(CURDIR)/$(BUILD)/paint_slice
SLICE_FLOW   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
               WORK_HOME=$(SLICE_WORK) $(SLICE_ARGS)
SLICE_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/paint_slice/base

.PHONY: all slice-synth slice-floorplan slice-place slice-timing slice-check \
        slice-clean ci

all: slice-place

# ---------------------------------------------------------------------------
# Slice
# ---------------------------------------------------------------------------
slice-synth:
	$(SLICE_FLOW) synth

slice-floorplan:
	$(SLICE_FLOW) floorplan

slice-place:
	$(SLICE_FLOW) place

slice-timing: slice-place
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slice/report_placed.tcl

slice-check: slice-place
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

slice-clean:
	rm -rf $(SLICE_WORK)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci:
	bash .ci/run

-include flow/top/top.mk
