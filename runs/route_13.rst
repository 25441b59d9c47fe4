..
   ---------------------------------------------------------------------------
   route_13.rst
   Clean make signoff with the last repair's antenna passes; release runs
   and hand-off sets on the signed-off top
   ---------------------------------------------------------------------------

##########################################################
Clean Make Signoff with Antenna Passes, Release, Hand-Off
##########################################################

1 Why
=====

The top signs off on eco_post_17 (route_12.rst, section 5), a database
built by hand with the committed last repair stage. This record follows the
``make signoff`` from a clean clone of 5cecf2b that runs that stage as a
step (route_12.rst, section 6), and gives the release runs and the hand-off
sets made on the signed-off databases while it runs.

The runs of this record ran side by side on the 15 cores: the ``make
signoff`` at 8 threads (SIGNOFF_CORES, nice 10), the release runs at 6
(``-j 6``) and ``make handoff`` at 3 (HANDOFF_CORES), each at nice 5.

2 The Slice of the Clean Make Signoff
=====================================

The run's slice steps passed in the previous session (route_12.rst,
section 6). Its slice databases are byte for byte those of the clean run at
5885729 (route_10.rst, section 4), whose slice every later top was built
on:

=================================================  ================================  =============
File                                               md5                               Same as 5885729
=================================================  ================================  =============
paint_slice/base/1_2_yosys.v                       df623219893baad45e8d45de897338a5  yes
paint_slice/base/6_1_fill.odb                      9c4c695f4ff1527e51eaba7daf9e6c97  yes
paint_slice/eco/6_final.odb                        f2d2b2f7d9c8ae01a2e2dc553f9ee6e1  yes
views/paint_slice.lef                              77eea37e00a33684d79c225a39e96675  yes
views/paint_slice_slow.lib                         bf8ef399986fb416e156fea202056f96  yes
views/paint_slice_typ.lib                          321740972cf3ce7685d0d2a4fc875807  yes
views/paint_slice_fast.lib                         1a05afef098bfe359d2fdf512e1a7194  yes
=================================================  ================================  =============

The slice's GDS differs in its bytes from the earlier run's (66dd49e9…
against 27fe2f07…); the stream holds the time it was written.

3 The Slice's Release Run
=========================

``signoff run signoff/paint_slice.toml -D slice=<clean clone>/build/paint_slice
--release -j 6 --out build/signoff/paint_slice_release_ms``, from the
development checkout at 425f847 on the clean clone's slice, 05:38 to 06:07
UTC (1,749 s). Its verdict, from its log:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 22 s
   PASS  placement    3 of 3 items passed, 36 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  antenna      1 of 1 items passed, 88 s
   PASS  equiv        5 of 5 items passed, 113 s
   PASS  crossings    2 of 2 items passed, 137 s
   PASS  grid         7 of 7 items passed, 273 s
   PASS  electrical   19 of 19 items passed, 367 s
   PASS  parasitics   3 of 3 items passed, 368 s
   PASS  slack        36 of 36 items passed, 369 s
   PASS  corners      12 of 12 items passed, 369 s
   PASS  lvs          9 of 9 items passed, 818 s
   PASS  bench        14 of 14 items passed, 842 s
   PASS  exceptions   3 of 3 items passed, 884 s
   PASS  clocks       10 of 10 items passed, 884 s
   PASS  constrained  19 of 19 items passed, 884 s
   PASS  sdc          20 of 20 items passed, 885 s
   PASS  routing      6 of 6 items passed, 1165 s
   PASS  coverage     3 of 3 items passed, 1196 s
   PASS  power        3 of 3 items passed, 1235 s
   PASS  gatesim      22 of 22 items passed, 1299 s
   PASS  rtl          6 of 6 items passed, 1344 s
   PASS  mutants      2 of 2 items passed, 1408 s
   PASS  drc          3 of 3 items passed, 1618 s
   PASS  ir           2 of 2 items passed, 1749 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS paint_slice: 29 passed; not applicable: frozen, macros, rebuilt, levels, faults

The same release run on the slice of the clean run at 5885729, which
eco_post_17 was built on (``-D slice=<5885729 clone>/build/paint_slice -j 4
--out build/signoff/paint_slice_release_cb``, 07:43 to 08:14 UTC), gave
SIGNOFF PASS with the same 29 checks and record 20 of 20.

The figures are those of runs/signoff.csv: setup +0.009101 ns, hold
+0.038679 ns, 44,874 synthesized cells, 742,700 um2 of cells. The mutants
check lists two control survivors (u_stepper.deal_valid_q stuck at 1,
u_ramp_port.req_valid never reset) and passes with them.

4 Hand-Off Sets from the Signed-Off Top
=======================================

``make handoff HANDOFF_SLICE_RESULTS=<5885729 clone>/.../paint_slice/eco
HANDOFF_SLICE_VIEWS=<5885729 clone>/build/paint_slice/views
HANDOFF_TOP_RESULTS=<5885729 clone>/.../paint_gen/post11``, at 425f847,
05:38 to 05:49 UTC, built both sets from eco_post_17 and the slice it was
built on. The closing checks passed 17 of 17 for the slice and 18 of 18
for the top, slice views in the top's set equal to the slice's set
included. From the top's manifest:

====================  =========  ================================
File                  Bytes      md5
====================  =========  ================================
paint_gen.gds         134089672  5b82752edd7d8e74319944cf9862cc62
paint_gen.lef         84416      9471589376a5dc4026225a1349097ba3
paint_gen.v           10454498   633b27fc778164e4512979b2ff89a0d1
paint_gen_supply.v    25533659   953bc859e9948cc4ae80bdab5e12275d
paint_gen_slow.lib    406431     6134149974c32fecad27356ac43cfeb2
paint_gen_typ.lib     406425     e56b503139a10a3e93b49e8309dc3fea
paint_gen_fast.lib    406417     ee9350598b3bdcdfc7e8d888d8eb2e5e
====================  =========  ================================

The GDS is eco_post_17's as signed off. The clock arrivals that the port
budgets count from (clock_arrival.txt), in ns after the clock pin:

======  ==============  ===============  ================
Corner  paint_clk, top  fabric_clk, top  paint_clk, slice
======  ==============  ===============  ================
slow    5.296           1.235            2.497
typ     3.443           0.785            1.571
fast    2.421           0.530            1.052
======  ==============  ===============  ================

The top's pin groups and its TopMetal1 and TopMetal2 supply straps, read
from the new abstract, are those of the integration notes (sections 4.5
and 4.6): 473 signal pins in the same six groups at the same x ranges, 34
TopMetal2 and 45 TopMetal1 straps per net.

5 The Last Repair of 5cecf2b in One Go (eco_post_18)
====================================================

The clean run's top-final step gave the routed top byte for byte the same
as the clean run at 5885729 (``paint_gen/base/6_1_fill.odb``, md5
970e6a4ed03ccc314a7397de23b876dd, route_10.rst, section 5), though its
synthesized netlist differs in its bytes: the source paths in the netlist's
attributes name the clone's folder, and 11 pairs of ``assign`` lines stand
in another order. Since the repair stage gave one database from that top
before (``paint_gen/eco/6_1_fill.odb``, md5 6f34ecfbe249cc02a42be003cc16e103),
the stage of 5cecf2b was run at once on that repaired top, to learn what
the clean run's top-eco-post step will do before it gets there: ``make
top-eco-post TOP_WORK=<5885729 clone>/build/paint_gen SLICE_VIEWS=<5885729
clone>/build/paint_slice/views TOP_POST_FROM=eco TOP_POST_VARIANT=pre13
TOP_CORES=8`` from a clone of 5cecf2b, 07:05 to 08:38 UTC, beside the other
runs. Its passes, from their logs (6_eco_post_N_PASS.log):

====  =======  ==============================================  =========  =================  ==================
Pass  Kind     Cells                                           Nets       Antenna faults     Faulty net after
                                                               routed     after, nets/pins   the route
====  =======  ==============================================  =========  =================  ==================
1     repair   5 sized up, 4 delay cells, 1 diode              81         1 / 2              not read
2     antenna  6 diodes                                        17         1 / 1              not read
3     antenna  4 diodes                                        18         1 / 1              acc_wdata[38] at
                                                                                             u_ahb_target/
                                                                                             acc_wdata[44]/SCD
4     antenna  2 diodes                                        4          1 / 1              acc_wdata[38] at
                                                                                             u_store_port/
                                                                                             write_data[38]/D
5     antenna  1 diode                                         7          0 / 0              -
====  =======  ==============================================  =========  =================  ==================

Its repair pass sized and added the same cells as the repair pass run by
hand (eco_post_10, route_12.rst). Each route ended with no route fault and
no net without wires. The stage ended with no antenna fault at its last
allowed pass, after one net (acc_wdata[38], about 1,000 um from its driver
to four loads) broke the rule at a new pin after each of two passes: the
diodes of repair_antennas go where the net's global route shows a fault,
and the detailed route of the net then differs. The final database is
``pre13/6_final.odb``, md5 1a73b635b8fa38002c6f8c3b32a1a163.

If the clean run's steps repeat these bytes, as every step so far has, its
top-eco-post step ends here too. That the stage needed its fifth and last
pass is a weakness: a database one pass worse would keep an antenna fault,
which sign-off's antenna check would then fail.

6 A Trial: Diodes at Every Pin of a Faulty Net (eco_post_19)
============================================================

On the database after the fourth pass of section 5, one antenna pass with
a diode beside every gate pin of each faulty net that has no diode within
5 um of it (branch antenna-pin-diodes, 39486b3, not on the main line; ``make
top-eco-post ... TOP_POST_FROM=pre13p4 TOP_POST_VARIANT=ant5
TOP_POST_PASSES=antenna TOP_CORES=4``) put 2 diodes in (at the scan input of
acc_wdata[44] and at write_data[38]), routed 10 nets and cleared
acc_wdata[38]. A kept net routed again beside the new diodes (net23433,
into u_ramp_xbar/g_lane[0].u_return/rsp_data1[41]) then broke the rule on
Metal3 (cumulative ratio 947.74 against 200). The trial cures the faulty
net, not the churn of the kept nets beside new diodes, so it stays off the
main line.

7 Sign-Off Checks on eco_post_18
================================

``signoff run signoff/paint_gen.toml --only
antenna,parasitics,slack,electrical,clocks,routing -j 2 --out
build/signoff/paint_gen_pre13`` on eco_post_18 (with the 5885729 clone's
base netlist and slice views), 08:41 to 10:07 UTC beside the other runs:

::

   PASS  antenna      1 of 1 items passed, 123 s
   PASS  routing      6 of 6 items passed, 4453 s
   PASS  electrical   19 of 19 items passed, 4722 s
   PASS  parasitics   3 of 3 items passed, 4725 s
   PASS  slack        36 of 36 items passed, 4726 s
   PASS  clocks       16 of 16 items passed, 5155 s
   figures: wire_length_um=5.7169e+06 period_ns=7.407 setup_slack_ns=0.006529 hold_slack_ns=0.05511
   SIGNOFF PARTIAL paint_gen (not signed off): 6 passed; not run: ...

Setup is eco_post_17's figure (+0.006529 ns) and hold +0.0551 ns against
+0.0564 ns. DRC, LVS and the other checks were not run on it: this is a
forecast of the clean run's top, not its sign-off, which the clean run's
signoff-top step makes on its own database.

8 Release Runs of the Top on eco_post_17
========================================

The release bars were run on the signed-off top (eco_post_17) while the
clean run goes on. Three starts, from the development checkout:

- ``signoff run signoff/paint_gen.toml --release -j 6 --out
  build/signoff/paint_gen_release_post11 -D results=<5885729
  clone>/.../post11 -D synthesized=<5885729 clone>/.../base -D
  slice=<5885729 clone>/build/paint_slice/views``, 06:14 to 07:30 UTC:
  SIGNOFF FAIL, 27 passed; failed rtl, lvs, levels and record.

  - levels: "paint_slice: no run of its own has judged this GDS". The
    check needs a passing run of the slice's own under build/signoff on
    the same GDS (sign-off's help, levels), and the development
    checkout's build/signoff held none that names this GDS (see the
    second start). The lvs error
    ("inside/paint_slice: nothing shows that this macro is clean") and the
    record miss (power_mw 51.839 against 161.42) follow from it: without
    the slice's run, the slices' power is left out of the top's
    (macro_power_mw 1.886 against 111.464 mW in the sign-off run).
  - rtl: 3 of 6 items, "1562 of 5956 registers' next states differ from
    the RTL", with 90 registers of the RTL without a partner, in 4,212 s,
    while three KLayout DRC processes, the clean run and the forecast of
    section 5 shared the machine. The same check alone on the same
    database (``--only rtl -j 2 --out build/signoff/paint_gen_rtl_post11``,
    07:25 UTC) passed 7 of 7 in 177 s, as in eco_post_17's sign-off run
    (5991 of 5992 registers proved, one on random cycles). The check's
    verdict on one database moved with the load of the machine. This is
    written down as seen, and no pending row is made for it, since the
    same check passes in every other run of this database.

- The same with the slice's release run on the 5885729 clone's slice moved
  to build/signoff/paint_slice (09:51 UTC), stopped at 10:49 after the same
  lvs error: a run given the slice by an absolute path (``-D
  slice=/...``) records no GDS among its inputs (its report.json lists only
  files inside the checkout), so no later top run can match the GDS to it.

- From a clone of 8de535e whose build folder is a link to the 5885729
  clone's (so that the slice's sign-off run under build/signoff/paint_slice
  names its GDS by the checkout's own path, as for eco_post_17's sign-off):
  ``signoff run signoff/paint_gen.toml --release -j 7 --out
  build/signoff/paint_gen_release_post11 -D
  results=build/paint_gen/results/ihp-sg13g2/paint_gen/post11``, started
  10:49 to 11:55 UTC: SIGNOFF PASS (section 10).

9 The Clean Run's Steps So Far
==============================

``make signoff SIGNOFF_RESUME=1`` in the clean clone of 5cecf2b, from 05:38
UTC (it kept the ten slice steps of the previous session and ran top-final
again from its saved stages, since that step had been cut off):

=================  ===========  =========================================================
Step               Time, s      Result
=================  ===========  =========================================================
slice-synth        101          PASS (previous session; KEPT)
slice-floorplan    43           PASS (KEPT)
slice-place        592          PASS (KEPT)
slice-cts          138          PASS (KEPT)
slice-grt          371          PASS (KEPT)
slice-route        2,510        PASS (KEPT)
slice-final        298          PASS (KEPT)
slice-eco          1,970        PASS (KEPT)
slice-views        85           PASS (KEPT)
slice-check        3            PASS (KEPT)
top-final          6,298        PASS; routed top 6_1_fill.odb md5 970e6a4e..., as 5885729
top-check          8            PASS
top-eco            12,985       PASS; repaired top 6_1_fill.odb md5 6f34ecfb..., as 5885729
top-eco-post       5,791        PASS; last pass with no antenna fault; 6_final.odb md5
                                1a73b635..., byte for byte eco_post_18 (section 5)
top-views          146          PASS
signoff-slice      2,490        PASS; SIGNOFF PASS paint_slice, 28 passed (lock not applicable
                                in the clone)
signoff-top        -            running at 13:19 UTC
=================  ===========  =========================================================

top-final's time counts only its run in this session, from detailed route
on. The repaired top is the database that eco_post_17 (by hand) and
eco_post_18 (section 5) started from, so the clean run's top-eco-post step
starts where the forecast started. It ended with the forecast's database
itself (6_final.odb md5 1a73b635b8fa38002c6f8c3b32a1a163), so the checks
of section 7 hold for the clean run's top; its own whole sign-off run
(signoff-top) follows top-views and signoff-slice.

10 The Top's Release Run on eco_post_17
=======================================

The third start of section 8 (clone of 8de535e, build linked to the 5885729
clone's folder, ``--release -j 7``, 10:49 to 11:55 UTC) ended SIGNOFF PASS.
From its log:

::

   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   lock         there is no ../shared/lock, so nothing was compared
   PASS  design       14 of 14 items passed, 5 s
   PASS  size         2 of 2 items passed, 18 s
   PASS  placement    3 of 3 items passed, 81 s
   PASS  structure    7 of 7 items passed, 119 s
   PASS  crossings    7 of 7 items passed, 142 s
   PASS  equiv        6 of 6 items passed, 210 s
   PASS  antenna      1 of 1 items passed, 242 s
   PASS  parasitics   3 of 3 items passed, 375 s
   PASS  electrical   19 of 19 items passed, 376 s
   PASS  slack        36 of 36 items passed, 380 s
   PASS  corners      12 of 12 items passed, 386 s
   PASS  bench        15 of 15 items passed, 441 s
   PASS  coverage     3 of 3 items passed, 518 s
   PASS  grid         7 of 7 items passed, 718 s
   PASS  exceptions   3 of 3 items passed, 727 s
   PASS  clocks       16 of 16 items passed, 728 s
   PASS  constrained  19 of 19 items passed, 736 s
   PASS  sdc          21 of 21 items passed, 745 s
   PASS  power        4 of 4 items passed, 908 s
   PASS  gatesim      22 of 22 items passed, 2252 s
   PASS  macros       15 of 15 items passed, 2253 s
   PASS  lvs          12 of 12 items passed, 2284 s
   PASS  drc          3 of 3 items passed, 2520 s
   PASS  ir           2 of 2 items passed, 2641 s
   PASS  rtl          7 of 7 items passed, 2693 s
   PASS  routing      6 of 6 items passed, 3024 s
   PASS  mutants      2 of 2 items passed, 3173 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       21 of 21 items passed, 0 s
   figures: ... power_mw=161.42 period_ns=7.407 setup_slack_ns=0.006529 hold_slack_ns=0.056422 ...
   SIGNOFF PASS paint_gen: 30 passed; not applicable: lock, frozen, rebuilt, faults

The lock check had nothing to compare in a clone outside the development
folder; ``signoff lock`` in the development checkout at 59d1a99 gave LOCK
PASS (0 of 2 locked files missing or changed), and the limits files are the
same in the clone. The record check passed 21 of 21 against
runs/signoff.csv, power 161.42 mW with the slices' own runs counted. The
rtl check passed under this run's load (7 of 7), where the first start's
failed (section 8).

No release tag was made on it: the release is meant to stand on the
databases of one clean ``make signoff``, which has not ended yet.

11 CI
=====

``env HOME=$(mktemp -d) CI=true bash .ci/run`` from a fresh clone of
2082750, 11:56 to 12:21 UTC beside the clean run: 24 passed, 0 failed.
