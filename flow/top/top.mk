# ---------------------------------------------------------------------------
# top.mk
# Make targets of the paint_gen top level
# ---------------------------------------------------------------------------

FLOW_HOME   ?= /opt/orfs/flow
PYTHON_EXE  ?= python3
TOP_WORK    ?= $(CURDIR)/build/paint_gen
TOP_CORES   ?= 6
SLICE_VIEWS ?= $(CURDIR)/build/paint_slice/views
TOP_RESULTS  = $(TOP_WORK)/results/ihp-sg13g2/paint_gen/base
TOP_REPORTS  = $(TOP_WORK)/reports/ihp-sg13g2/paint_gen/base
TOP_ORFS     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
               DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk \
               WORK_HOME=$(TOP_WORK) NUM_CORES=$(TOP_CORES) SLICE_VIEWS=$(SLICE_VIEWS)

TOP_SRAMS    = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist
TOP_SRAM_CORNERS = slow_1p08V_125C fast_1p32V_m55C typ_1p20V_25C
TOP_SRAM_LIBS = $(foreach sram,$(TOP_SRAMS),$(foreach corner,$(TOP_SRAM_CORNERS),\
                  $(TOP_WORK)/views/$(sram)_$(corner).lib))

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-eco top-eco-round top-eco-post top-check top-timing top-picture top-pictures

# ---------------------------------------------------------------------------
# Run-time SRAM views
# ---------------------------------------------------------------------------
# The kit states the data outputs' max_capacitance in farads (6.4e-14) in a
# library whose unit is the picofarad, which stops repair. The copy states it
# in picofarads, the last load of the SRAM's own delay tables.
$(TOP_WORK)/views/%.lib: $(FLOW_HOME)/platforms/ihp-sg13g2/lib/%.lib
	mkdir -p $(@D)
	sed 's/max_capacitance  : "6.4e-14"/max_capacitance  : "0.064"/' $< > $@
	grep -q 'max_capacitance  : "0.064"' $@

# ---------------------------------------------------------------------------
# Flow stages
# ---------------------------------------------------------------------------
top-synth: $(TOP_SRAM_LIBS)
	$(TOP_ORFS) synth

top-floorplan: $(TOP_SRAM_LIBS)
	$(TOP_ORFS) floorplan

top-place: $(TOP_SRAM_LIBS)
	$(TOP_ORFS) place

top-cts: $(TOP_SRAM_LIBS)
	$(TOP_ORFS) cts

# The router's congestion map exists only in a session with the GUI's heat
# maps, so global route runs offscreen with -gui and writes it as a table.
top-grt: $(TOP_SRAM_LIBS)
	$(TOP_ORFS) cts
	$(TOP_ORFS) grt OR_ARGS=-gui
	$(PYTHON_EXE) flow/top/picture.py congestion $(TOP_REPORTS)/congestion_map.csv \
	  $(TOP_REPORTS)/congestion_map.png
	cat $(TOP_REPORTS)/congestion_summary.txt
	! grep -q "^over capacity.* [1-9][0-9]*$$" $(TOP_REPORTS)/congestion_summary.txt

# Global route writes its congestion map only with the GUI's heat maps, so
# it runs first with -gui here too.
top-route: $(TOP_SRAM_LIBS)
	$(TOP_ORFS) grt OR_ARGS=-gui
	$(TOP_ORFS) route

top-final: $(TOP_SRAM_LIBS)
	$(TOP_ORFS) grt OR_ARGS=-gui
	$(TOP_ORFS) finish

# Timing repair on the routed top, as a flow variant of its own (eco) that
# starts from the routed and filled database, then its report and GDS. A
# second round on its output (TOP_ECO_FROM=eco, TOP_ECO_FIXES=0) stopped
# with EST-0104 at its first netlist change, so the top has one round.
TOP_ECO_FROM    ?= base
TOP_ECO_VARIANT ?= eco
TOP_ECO_FIXES   ?= 1
export TOP_ECO_FIXES
TOP_ECO_SOURCE   = $(TOP_WORK)/results/ihp-sg13g2/paint_gen/$(TOP_ECO_FROM)
TOP_ECO_RESULTS  = $(TOP_WORK)/results/ihp-sg13g2/paint_gen/$(TOP_ECO_VARIANT)
top-eco: top-eco-round

top-eco-round: $(TOP_SRAM_LIBS)
	test -f $(TOP_ECO_SOURCE)/6_1_fill.odb
	mkdir -p $(TOP_ECO_RESULTS)
	cp $(TOP_ECO_SOURCE)/6_1_fill.odb $(TOP_ECO_SOURCE)/6_1_fill.sdc $(TOP_ECO_RESULTS)/
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/top/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(TOP_ECO_RESULTS)/6_1_fill.sdc $(TOP_ECO_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-6_report
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_ECO_VARIANT) do-gds

include $(dir $(lastword $(MAKEFILE_LIST)))post_rules.mk

# Cells coloured by unit (TOP_STAGE = 3_place, 4_cts, ...)
top-picture:
	CELLS_DB=$(TOP_RESULTS)/$(TOP_STAGE).odb CELLS_OUT=$(TOP_WORK)/$(TOP_STAGE)_cells.txt \
	  openroad -exit -no_init flow/top/cells.tcl
	$(PYTHON_EXE) flow/top/picture.py units $(TOP_WORK)/$(TOP_STAGE)_cells.txt \
	  $(TOP_WORK)/$(TOP_STAGE)_units.png

# Slack and worst paths of a stage (TOP_STAGE = 3_place or 5_1_grt)
TOP_STAGE ?= 3_place
top-timing:
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/report.tcl TOP_STAGE=$(TOP_STAGE) \
	  RUN_LOG_NAME_STEM=$(TOP_STAGE)_timing

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------
top-check: top-place
	TOP_CHECK_DB=$(TOP_RESULTS)/3_place.odb TOP_CHECK_CONFIG=flow/top/config.mk \
	  openroad -exit -no_init scripts/check_floorplan_top.tcl

# ---------------------------------------------------------------------------
# Pictures of the repaired routed top for runs/
# ---------------------------------------------------------------------------
# The whole generator from its GDS, slices included, and the flow's final
# routing image with the slices as abstracts, both 800 pixels wide.
top-pictures:
	klayout -zz -r flow/top/layout_png.py -rd gds=$(TOP_ECO_RESULTS)/6_final.gds \
	  -rd lyp=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp -rd png=runs/top_layout.png -rd width=800
	convert $(TOP_WORK)/reports/ihp-sg13g2/paint_gen/$(TOP_ECO_VARIANT)/final_routing.webp.png \
	  -resize 800x runs/top_routed.png
