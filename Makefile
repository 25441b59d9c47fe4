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

.PHONY: all slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-timing slice-check \
        slice-views slice-picture slice-clean ci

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

slice-cts:
	$(SLICE_FLOW) cts

slice-grt:
	$(SLICE_FLOW) grt

slice-route:
	$(SLICE_FLOW) route

slice-final:
	$(SLICE_FLOW) finish gds

# Reports, checks, views and pictures read the database as it stands, so
# that they never start a new flow run behind a changed source.

# Slow-corner setup report of a stage (SLICE_STAGE = 3_place, 4_cts, 5_1_grt or 6_final)
SLICE_STAGE ?= 3_place
slice-timing:
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slice/report_timing.tcl SLICE_STAGE=$(SLICE_STAGE) \
	  RUN_LOG_NAME_STEM=$(SLICE_STAGE)_timing

slice-check:
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan.tcl

# Abstract and timing views for the top, from SLICE_VIEW_SOURCE (the placed
# database until the slice is routed), and the GDS of the routed slice
SLICE_VIEWS       ?= $(SLICE_WORK)/views
SLICE_VIEW_SOURCE ?= 3_place
slice-views:
	for corner in slow fast typ; do \
	  $(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slice/views.tcl VIEW_CORNER=$$corner \
	    VIEW_SOURCE=$(SLICE_VIEW_SOURCE) SLICE_VIEWS=$(SLICE_VIEWS) RUN_LOG_NAME_STEM=views_$$corner \
	    || exit 1; \
	done
	if [ $(SLICE_VIEW_SOURCE) = 6_final ]; then \
	  cp $(SLICE_WORK)/results/ihp-sg13g2/paint_slice/base/6_final.gds $(SLICE_VIEWS)/paint_slice.gds; \
	fi

# Placed slice, cells coloured by unit
SLICE_PICTURE ?= $(SLICE_WORK)/paint_slice_placed.png
slice-picture:
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slice/picture.py PICTURE_SOURCE=3_place \
	  PICTURE=$(SLICE_PICTURE) RUN_LOG_NAME_STEM=picture

slice-clean:
	rm -rf $(SLICE_WORK)

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci:
	bash .ci/run

-include flow/top/top.mk
