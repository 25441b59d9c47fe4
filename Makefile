# ---------------------------------------------------------------------------
# Makefile
# Paint generator build, flow and checks
# ---------------------------------------------------------------------------
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD       := build
SLICE_WORK  ?= $(CURDIR)/$(BUILD)/paint_slice
TOP_WORK    ?= $(CURDIR)/$(BUILD)/paint_gen
SLICE_FLOW   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk \
               WORK_HOME=$(SLICE_WORK) $(SLICE_ARGS)

.PHONY: all slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final slice-eco slice-timing slice-check \
        slice-views slice-picture slice-clean top-views signoff signoff-slice signoff-top ci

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

# Timing repair on the routed slice, as a flow variant of its own (eco) that
# starts from the routed and filled database, then its report and GDS
SLICE_RESULTS     = $(SLICE_WORK)/results/ihp-sg13g2/paint_slice/base
SLICE_ECO_RESULTS = $(SLICE_WORK)/results/ihp-sg13g2/paint_slice/eco
slice-eco:
	test -f $(SLICE_RESULTS)/6_1_fill.odb
	mkdir -p $(SLICE_ECO_RESULTS)
	cp $(SLICE_RESULTS)/6_1_fill.odb $(SLICE_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/
	$(SLICE_FLOW) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/slice/eco.tcl RUN_LOG_NAME_STEM=6_eco
	cp $(SLICE_ECO_RESULTS)/6_1_fill.sdc $(SLICE_ECO_RESULTS)/6_final.sdc
	$(SLICE_FLOW) FLOW_VARIANT=eco do-6_report
	$(SLICE_FLOW) FLOW_VARIANT=eco do-gds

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
# database until the slice is routed, then the repaired routed database of
# the flow variant eco), and the GDS of the repaired routed slice
SLICE_VIEWS       ?= $(SLICE_WORK)/views
SLICE_VIEW_SOURCE ?= 3_place
SLICE_VIEW_VARIANT = $(if $(filter 6_final,$(SLICE_VIEW_SOURCE)),eco,base)
slice-views:
	for corner in slow fast typ; do \
	  $(SLICE_FLOW) FLOW_VARIANT=$(SLICE_VIEW_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/slice/views.tcl \
	    VIEW_CORNER=$$corner VIEW_SOURCE=$(SLICE_VIEW_SOURCE) SLICE_VIEWS=$(SLICE_VIEWS) \
	    RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	done
	if [ $(SLICE_VIEW_SOURCE) = 6_final ]; then \
	  cp $(SLICE_ECO_RESULTS)/6_final.gds $(SLICE_VIEWS)/paint_slice.gds; \
	fi

# Placed slice, cells coloured by unit
SLICE_PICTURE ?= $(SLICE_WORK)/paint_slice_placed.png
slice-picture:
	$(SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/slice/picture.py PICTURE_SOURCE=3_place \
	  PICTURE=$(SLICE_PICTURE) RUN_LOG_NAME_STEM=picture

slice-clean:
	rm -rf $(SLICE_WORK)

# ---------------------------------------------------------------------------
# Top
# ---------------------------------------------------------------------------
# Abstract and timing views of the top from TOP_VIEW_SOURCE of the repaired
# routed database (flow variant eco), and its GDS. The flow targets come from
# flow/top/top.mk.
TOP_VIEWS       ?= $(TOP_WORK)/handoff
TOP_VIEW_SOURCE ?= 6_final
top-views:
	for corner in slow fast typ; do \
	  $(TOP_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl VIEW_CORNER=$$corner \
	    VIEW_SOURCE=$(TOP_VIEW_SOURCE) TOP_VIEWS=$(TOP_VIEWS) RUN_LOG_NAME_STEM=views_$$corner \
	    || exit 1; \
	done
	if [ $(TOP_VIEW_SOURCE) = 6_final ]; then \
	  cp $(TOP_ECO_RESULTS)/6_final.gds $(TOP_VIEWS)/paint_gen.gds; \
	fi

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------
# Views of both levels for chip integration, in build/handoff/LEVEL, from the
# final databases of the flow variant eco, or from copies that
# HANDOFF_SLICE_RESULTS and HANDOFF_TOP_RESULTS name. The flows run in a work
# folder whose results link to the databases, so nothing is written beside
# them. The constraints are handed off as committed, since the working tree
# may hold changes under way.
HANDOFF               ?= $(CURDIR)/$(BUILD)/handoff
HANDOFF_WORK          ?= $(HANDOFF)/work
HANDOFF_CORES         ?= 3
HANDOFF_SLICE_RESULTS ?= $(SLICE_WORK)/results/ihp-sg13g2/paint_slice/eco
HANDOFF_TOP_RESULTS   ?= $(TOP_WORK)/results/ihp-sg13g2/paint_gen/eco
HANDOFF_SLICE_VIEWS   ?= $(CURDIR)/$(BUILD)/paint_slice/views

# wire capacitance scale of each corner, as sign-off times it
HANDOFF_CORNERS = slow:1.12 typ:1.0 fast:0.88
HANDOFF_CORNER_NAMES = $(foreach pair,$(HANDOFF_CORNERS),$(firstword $(subst :, ,$(pair))))

HANDOFF_DIR          = $(abspath $(HANDOFF))
HANDOFF_WORK_DIR     = $(abspath $(HANDOFF_WORK))
HANDOFF_SLICE_SOURCE = $(abspath $(HANDOFF_SLICE_RESULTS))
HANDOFF_TOP_SOURCE   = $(abspath $(HANDOFF_TOP_RESULTS))
HANDOFF_SLICE_LINKS  = $(HANDOFF_WORK_DIR)/paint_slice/results/ihp-sg13g2/paint_slice/eco
HANDOFF_TOP_LINKS    = $(HANDOFF_WORK_DIR)/paint_gen/results/ihp-sg13g2/paint_gen/eco
HANDOFF_SLICE_FLOW   = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
                       DESIGN_CONFIG=$(CURDIR)/flow/slice/config.mk WORK_HOME=$(HANDOFF_WORK_DIR)/paint_slice \
                       FLOW_VARIANT=eco NUM_CORES=$(HANDOFF_CORES)
HANDOFF_TOP_FLOW     = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
                       DESIGN_CONFIG=$(CURDIR)/flow/top/config.mk WORK_HOME=$(HANDOFF_WORK_DIR)/paint_gen \
                       FLOW_VARIANT=eco NUM_CORES=$(HANDOFF_CORES) SLICE_VIEWS=$(HANDOFF_SLICE_VIEWS)

# A database is read only once its flow has finished: its GDS and SPEF are
# written after it, so an older GDS or SPEF marks a rebuild under way.
HANDOFF_READY = for file in 6_final.odb 6_final.gds 6_final.spef; do \
                  test -s $(1)/$$file || { echo "handoff: $(1)/$$file not found"; exit 1; }; \
                done; \
                for file in 6_final.gds 6_final.spef; do \
                  test ! $(1)/6_final.odb -nt $(1)/$$file || \
                    { echo "handoff: $(1)/$$file is older than 6_final.odb"; exit 1; }; \
                done

.PHONY: handoff handoff-slice handoff-top

# one level after the other, so that the thread count holds
handoff:
	$(MAKE) --no-print-directory handoff-slice
	$(MAKE) --no-print-directory handoff-top

handoff-slice:
	@$(call HANDOFF_READY,$(HANDOFF_SLICE_SOURCE))
	rm -rf $(HANDOFF_DIR)/paint_slice $(HANDOFF_WORK_DIR)/paint_slice
	mkdir -p $(HANDOFF_SLICE_LINKS)
	for file in 6_final.odb 6_final.gds 6_final.spef; do \
	  ln -s $(HANDOFF_SLICE_SOURCE)/$$file $(HANDOFF_SLICE_LINKS)/$$file || exit 1; \
	done
	python3 flow/handoff/check.py source $(HANDOFF_SLICE_SOURCE) $(HANDOFF_WORK_DIR)/paint_slice/source.txt
	$(MAKE) --no-print-directory slice-views SLICE_WORK=$(HANDOFF_WORK_DIR)/paint_slice \
	  SLICE_VIEW_SOURCE=6_final SLICE_VIEWS=$(HANDOFF_DIR)/paint_slice SLICE_ARGS=NUM_CORES=$(HANDOFF_CORES)
	for pair in $(HANDOFF_CORNERS); do \
	  mv $(HANDOFF_SLICE_LINKS)/6_final_$${pair%:*}.spef $(HANDOFF_DIR)/paint_slice/paint_slice_$${pair%:*}.spef \
	    || exit 1; \
	done
	$(HANDOFF_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff/netlist.tcl HANDOFF_SOURCE=6_final \
	  HANDOFF_VIEWS=$(HANDOFF_DIR)/paint_slice RUN_LOG_NAME_STEM=handoff_netlist
	for mode in func shift; do \
	  git show HEAD:constraints/paint_slice/$$mode.sdc > $(HANDOFF_DIR)/paint_slice/$$mode.sdc || exit 1; \
	done
	for corner in $(HANDOFF_CORNER_NAMES); do \
	  $(HANDOFF_SLICE_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff/arrival.tcl VIEW_CORNER=$$corner HANDOFF_SOURCE=6_final \
	    HANDOFF_VIEWS=$(HANDOFF_DIR)/paint_slice RUN_LOG_NAME_STEM=arrival_$$corner || exit 1; \
	done
	python3 flow/handoff/check.py views paint_slice $(HANDOFF_DIR)/paint_slice $(HANDOFF_WORK_DIR)/paint_slice/source.txt

# The top's views script reads one SPEF at every corner, so each corner gets
# a stage of its own in the work folder, with its SPEF scaled.
handoff-top:
	@$(call HANDOFF_READY,$(HANDOFF_TOP_SOURCE))
	rm -rf $(HANDOFF_DIR)/paint_gen $(HANDOFF_WORK_DIR)/paint_gen
	mkdir -p $(HANDOFF_TOP_LINKS) $(HANDOFF_DIR)/paint_gen/paint_slice
	ln -s $(HANDOFF_TOP_SOURCE)/6_final.odb $(HANDOFF_TOP_LINKS)/6_final.odb
	python3 flow/handoff/check.py source $(HANDOFF_TOP_SOURCE) $(HANDOFF_WORK_DIR)/paint_gen/source.txt
	$(MAKE) --no-print-directory TOP_WORK=$(HANDOFF_WORK_DIR)/paint_gen \
	  $(addprefix $(HANDOFF_WORK_DIR)/paint_gen/views/,$(notdir $(TOP_SRAM_LIBS)))
	for pair in $(HANDOFF_CORNERS); do \
	  corner=$${pair%:*}; scale=$${pair#*:}; \
	  ln -s $(HANDOFF_TOP_SOURCE)/6_final.odb $(HANDOFF_TOP_LINKS)/6_final_$$corner.odb || exit 1; \
	  sed "s/^\*C_UNIT 1 PF$$/*C_UNIT $$scale PF/" $(HANDOFF_TOP_SOURCE)/6_final.spef \
	    > $(HANDOFF_TOP_LINKS)/6_final_$$corner.spef || exit 1; \
	  grep -qx "\*C_UNIT $$scale PF" $(HANDOFF_TOP_LINKS)/6_final_$$corner.spef || \
	    { echo "handoff: no *C_UNIT 1 PF in $(HANDOFF_TOP_SOURCE)/6_final.spef"; exit 1; }; \
	  $(HANDOFF_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/top/views.tcl VIEW_CORNER=$$corner \
	    VIEW_SOURCE=6_final_$$corner TOP_VIEWS=$(HANDOFF_DIR)/paint_gen RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	  mv $(HANDOFF_TOP_LINKS)/6_final_$$corner.spef $(HANDOFF_DIR)/paint_gen/paint_gen_$$corner.spef || exit 1; \
	done
	$(HANDOFF_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff/netlist.tcl HANDOFF_SOURCE=6_final \
	  HANDOFF_VIEWS=$(HANDOFF_DIR)/paint_gen RUN_LOG_NAME_STEM=handoff_netlist
	cp $(HANDOFF_TOP_SOURCE)/6_final.gds $(HANDOFF_DIR)/paint_gen/paint_gen.gds
	for mode in func shift; do \
	  git show HEAD:constraints/paint_gen/$$mode.sdc > $(HANDOFF_DIR)/paint_gen/$$mode.sdc || exit 1; \
	done
	for corner in $(HANDOFF_CORNER_NAMES); do \
	  $(HANDOFF_TOP_FLOW) run RUN_SCRIPT=$(CURDIR)/flow/handoff/arrival.tcl VIEW_CORNER=$$corner HANDOFF_SOURCE=6_final \
	    HANDOFF_VIEWS=$(HANDOFF_DIR)/paint_gen RUN_LOG_NAME_STEM=arrival_$$corner || exit 1; \
	done
	for file in paint_slice.lef paint_slice.gds paint_slice_slow.lib paint_slice_typ.lib paint_slice_fast.lib; do \
	  cp $(HANDOFF_SLICE_VIEWS)/$$file $(HANDOFF_DIR)/paint_gen/paint_slice/ || exit 1; \
	done
	python3 flow/handoff/check.py views paint_gen $(HANDOFF_DIR)/paint_gen $(HANDOFF_WORK_DIR)/paint_gen/source.txt \
	  --slice-set $(HANDOFF_DIR)/paint_slice

# ---------------------------------------------------------------------------
# Project checks
# ---------------------------------------------------------------------------
include scripts/checks.mk

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------
# Both levels from their sources to GDS, the sign-off runs and the project's
# own checks. Every step runs even after a failure, so that one run lists
# every miss. The table of results closes the run, and each step's log is in
# build/signoff/steps.
SIGNOFF_WORK  ?= $(BUILD)/signoff
# cores of each flow step and sign-off run, pinned so that a run repeats
SIGNOFF_CORES ?= 8
SIGNOFF_STEPS ?= slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-final \
                 slice-eco slice-views slice-check top-final top-check top-eco top-eco-post top-views signoff-slice \
                 signoff-top \
                 check-xprop check-ramp-latency check-scan-shift check-idle-power check-flat-timing \
                 check-ir-split check-antenna-gds

# A step passes only on the verdict SIGNOFF PASS: the run exits 0 on SIGNOFF
# OPEN too. Its output goes beside the run's folder, which the run empties.
signoff-slice:
	mkdir -p $(SIGNOFF_WORK)
	signoff run signoff/paint_slice.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_WORK)/paint_slice \
	  2>&1 | tee $(SIGNOFF_WORK)/paint_slice.log
	bash scripts/signoff_verdict.sh $(SIGNOFF_WORK)/paint_slice.log

signoff-top:
	mkdir -p $(SIGNOFF_WORK)
	signoff run signoff/paint_gen.toml -j $(SIGNOFF_CORES) --out $(SIGNOFF_WORK)/paint_gen \
	  2>&1 | tee $(SIGNOFF_WORK)/paint_gen.log
	bash scripts/signoff_verdict.sh $(SIGNOFF_WORK)/paint_gen.log

# The work folders are removed first, since the flow would otherwise keep
# stages older than the sources. The steps' make is named through a simple
# variable so that 'make -n signoff' prints them instead of running them.
#
# A run that was cut off, by the end of a session say, goes on with
# 'make signoff SIGNOFF_RESUME=1' on the same build folder: the steps that
# passed are kept (KEPT, with their first time) and every other step runs
# again. The run keeps hashes of the checkout's content from its start
# (scripts/sources_hash.sh, in build/signoff/steps): one of the flow's files,
# every file but the recorded figures (runs/signoff.csv); one of the same
# without the last repair's own files (flow/top/eco_post.tcl, post.mk and
# post_rules.mk), which no step in SIGNOFF_BEFORE_POST reads; and one of
# runs/signoff.csv. It refuses unless the second is unchanged. If the first
# changed, only the last repair's files did: the steps outside
# SIGNOFF_BEFORE_POST lose their passes and run again on the new files. If
# runs/signoff.csv changed (signoff run --record writes it, after a change
# that moves the figures, as 'signoff help project' asks), the sign-off
# steps (SIGNOFF_RECORD_STEPS), which alone read it, lose theirs. The run
# keeps the new hashes. So a resumed run is one run on one set of sources
# for every step it keeps. The run records (README.md, runs/*.rst and
# runs/*.png) are in no hash.
# A flow step that runs again in a checkout laid anew starts its level's
# flow from synthesis, since the flow judges its stages by the files' dates.
SIGNOFF_MAKE   := $(MAKE) --no-print-directory
SIGNOFF_RESUME ?= 0
SIGNOFF_RECORD_STEPS ?= signoff-slice signoff-top
SIGNOFF_BEFORE_POST ?= slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route \
                       slice-final slice-eco slice-views slice-check top-final top-check top-eco \
                       signoff-slice
signoff:
	@if [ "$(SIGNOFF_RESUME)" = 1 ]; then \
	  if [ ! -f $(SIGNOFF_WORK)/steps/sources ] || [ ! -f $(SIGNOFF_WORK)/steps/sources_before_post ]; then \
	    echo "signoff: no run to resume in $(SIGNOFF_WORK)/steps"; exit 1; \
	  fi; \
	  now=$$(bash scripts/sources_hash.sh all) || exit 1; \
	  now_flow=$$(bash scripts/sources_hash.sh flow) || exit 1; \
	  now_before=$$(bash scripts/sources_hash.sh before-post) || exit 1; \
	  if [ ! -f $(SIGNOFF_WORK)/steps/sources_flow ] || [ ! -f $(SIGNOFF_WORK)/steps/record ]; then \
	    echo "signoff: the run in $(SIGNOFF_WORK)/steps has no flow or record hash: start it anew"; exit 1; \
	  fi; \
	  if [ "$$now_before" != "$$(cat $(SIGNOFF_WORK)/steps/sources_before_post)" ]; then \
	    echo "signoff: the sources changed since the run began ($$now_before, not $$(cat $(SIGNOFF_WORK)/steps/sources_before_post), without the last repair's files): start it anew"; \
	    exit 1; \
	  fi; \
	  if [ "$$now_flow" != "$$(cat $(SIGNOFF_WORK)/steps/sources_flow)" ]; then \
	    echo "signoff: only the last repair's files changed ($$now_flow, not $$(cat $(SIGNOFF_WORK)/steps/sources_flow)): the steps outside SIGNOFF_BEFORE_POST run again"; \
	    for step in $(SIGNOFF_STEPS); do \
	      case " $(SIGNOFF_BEFORE_POST) " in *" $$step "*) ;; *) rm -f $(SIGNOFF_WORK)/steps/$$step.pass ;; esac; \
	    done; \
	    echo $$now_flow >$(SIGNOFF_WORK)/steps/sources_flow; \
	  fi; \
	  record=$$(git hash-object runs/signoff.csv 2>/dev/null || echo none); \
	  if [ "$$record" != "$$(cat $(SIGNOFF_WORK)/steps/record)" ]; then \
	    echo "signoff: runs/signoff.csv changed ($$record, not $$(cat $(SIGNOFF_WORK)/steps/record)): $(SIGNOFF_RECORD_STEPS) run again"; \
	    for step in $(SIGNOFF_RECORD_STEPS); do rm -f $(SIGNOFF_WORK)/steps/$$step.pass; done; \
	    echo $$record >$(SIGNOFF_WORK)/steps/record; \
	  fi; \
	  echo $$now >$(SIGNOFF_WORK)/steps/sources; \
	  echo "signoff: resuming the run on sources $$now ($$now_before without the last repair's files)"; \
	else \
	  echo "rm -rf $(SLICE_WORK) $(TOP_WORK) $(SIGNOFF_WORK)/steps"; \
	  rm -rf $(SLICE_WORK) $(TOP_WORK) $(SIGNOFF_WORK)/steps; \
	  mkdir -p $(SIGNOFF_WORK)/steps; \
	  bash scripts/sources_hash.sh all >$(SIGNOFF_WORK)/steps/sources || exit 1; \
	  bash scripts/sources_hash.sh flow >$(SIGNOFF_WORK)/steps/sources_flow || exit 1; \
	  bash scripts/sources_hash.sh before-post >$(SIGNOFF_WORK)/steps/sources_before_post || exit 1; \
	  { git hash-object runs/signoff.csv 2>/dev/null || echo none; } >$(SIGNOFF_WORK)/steps/record; \
	  echo "signoff: run on sources $$(cat $(SIGNOFF_WORK)/steps/sources) ($$(cat $(SIGNOFF_WORK)/steps/sources_before_post) without the last repair's files)"; \
	fi
	@passed=0; failed=0; table=""; \
	for step in $(SIGNOFF_STEPS); do \
	  if [ -f $(SIGNOFF_WORK)/steps/$$step.pass ]; then \
	    result=KEPT; passed=$$((passed + 1)); took=$$(cat $(SIGNOFF_WORK)/steps/$$step.pass); \
	  else \
	    start=$$(date +%s); \
	    if $(SIGNOFF_MAKE) $$step SLICE_VIEW_SOURCE=6_final TOP_VIEW_SOURCE=6_final \
	         TOP_CORES=$(SIGNOFF_CORES) SLICE_ARGS=NUM_CORES=$(SIGNOFF_CORES) \
	         >$(SIGNOFF_WORK)/steps/$$step.log 2>&1; then \
	      result=PASS; passed=$$((passed + 1)); \
	    else \
	      result=FAIL; failed=$$((failed + 1)); \
	    fi; \
	    took=$$(( $$(date +%s) - start )); \
	    if [ $$result = PASS ]; then echo $$took >$(SIGNOFF_WORK)/steps/$$step.pass; fi; \
	  fi; \
	  line=$$(printf '%-5s %-20s %6d s' $$result $$step $$took); \
	  echo "$$line"; \
	  table="$$table$$line\n"; \
	done; \
	echo; printf "$$table"; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ---------------------------------------------------------------------------
# Continuous integration
# ---------------------------------------------------------------------------
ci:
	bash .ci/run

-include flow/top/top.mk
