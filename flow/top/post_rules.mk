# ---------------------------------------------------------------------------
# post_rules.mk
# make top-eco-post, the last repair, included by top.mk
# ---------------------------------------------------------------------------
# Kept apart so that make signoff's resumed run can keep the steps before the
# last repair when this file, post.mk or eco_post.tcl alone changed
# (scripts/sources_hash.sh).

# Last repair on the repaired routed top, timed on its own extracted wires,
# with a route of the changed nets alone (eco_post.tcl). It is the step
# after top-eco in make signoff. On the top of the clean run at 5885729 its
# route of the changed nets ended clean and its timing passed at sign-off,
# with one new antenna fault (runs/route_11.rst, sections 3 and 4). It runs
# the clock and repair passes in one session, a second repair pass, then up
# to four antenna passes, each on the last one's database in a session of
# its own; a pass with no antenna fault writes nothing (TOP_POST_PASSES;
# eco_post.tcl says why).
#
# It works on a copy: the repair stage's database (TOP_POST_FROM, flow
# variant eco) is copied into a flow variant of its own (TOP_POST_VARIANT,
# post), emptied first, and the stage's final files (6_final.*) are copied
# back into TOP_POST_INTO (eco), where sign-off, the views and the checks
# read them. The repair stage's 6_1_fill.odb is never written, so the step
# can run again, in a resumed make signoff say, from the same database;
# the stage used to work in place on variant eco, where a run cut off after
# a pass had written its database would have left the next one to start
# from that database.
TOP_POST_FROM    ?= eco
TOP_POST_VARIANT ?= post
TOP_POST_INTO    ?= $(TOP_POST_FROM)
TOP_POST_PASSES  ?= clock_repair repair antenna antenna antenna antenna
TOP_POST_SOURCE   = $(TOP_WORK)/results/ihp-sg13g2/paint_gen/$(TOP_POST_FROM)
TOP_POST_RESULTS  = $(TOP_WORK)/results/ihp-sg13g2/paint_gen/$(TOP_POST_VARIANT)
TOP_POST_INTO_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/paint_gen/$(TOP_POST_INTO)
# The route faults that the database of each pass starts with: the repair
# stage's last route for the first pass, the last pass's route after it
TOP_POST_FROM_REPORTS = $(TOP_WORK)/reports/ihp-sg13g2/paint_gen/$(TOP_POST_FROM)
TOP_POST_REPORTS      = $(TOP_WORK)/reports/ihp-sg13g2/paint_gen/$(TOP_POST_VARIANT)
top-eco-post: $(TOP_SRAM_LIBS)
	test -f $(TOP_POST_SOURCE)/6_1_fill.odb
	@if [ "$(TOP_POST_FROM)" = "$(TOP_POST_VARIANT)" ] || [ "$(TOP_POST_INTO)" = "$(TOP_POST_VARIANT)" ]; then \
	  echo "top-eco-post: TOP_POST_VARIANT ($(TOP_POST_VARIANT)) must differ from TOP_POST_FROM and TOP_POST_INTO"; exit 1; \
	fi
	rm -rf $(TOP_POST_RESULTS) $(TOP_POST_REPORTS)
	mkdir -p $(TOP_POST_RESULTS) $(TOP_POST_REPORTS)
	cp $(TOP_POST_SOURCE)/6_1_fill.odb $(TOP_POST_SOURCE)/6_1_fill.sdc $(TOP_POST_RESULTS)/
	n=0; for pass in $(TOP_POST_PASSES); do \
	  n=$$((n + 1)); \
	  if [ $$n = 1 ]; then faults=$(TOP_POST_FROM_REPORTS)/eco_route_drc.rpt; \
	  else faults=$(TOP_POST_REPORTS)/eco_post_route_drc.rpt; fi; \
	  $(TOP_ORFS) FLOW_VARIANT=$(TOP_POST_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/top/eco_post.tcl \
	    TOP_POST_PASS=$$pass TOP_POST_SOURCE_FAULTS=$$faults RUN_LOG_NAME_STEM=6_eco_post_$${n}_$$pass || exit 1; \
	done
	cp $(TOP_POST_RESULTS)/6_1_fill.sdc $(TOP_POST_RESULTS)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_POST_VARIANT) do-6_report
	$(TOP_ORFS) FLOW_VARIANT=$(TOP_POST_VARIANT) do-gds
	if [ -n "$(TOP_POST_INTO)" ]; then \
	  cp $(TOP_POST_RESULTS)/6_final.* $(TOP_POST_INTO_RESULTS)/; \
	fi
