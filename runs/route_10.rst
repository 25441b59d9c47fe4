..
   ---------------------------------------------------------------------------
   route_10.rst
   Clean make signoff at 5885729 on a new machine, resumable make signoff
   ---------------------------------------------------------------------------

#################################################################
Clean Make Signoff at 5885729 on a New Machine, Resumable Signoff
#################################################################

1 Why
=====

The session of route_9.rst ended with the machine shut down. Its build
folder was lost with the machine: the clean run at 0957107, eco_7, eco_8
(the repair with a 0.5 ns setup margin at cb276f2, then in its detailed
route) and the hand-off sets built from the clean run. No sign-off run
has read a top built at cb276f2. This session started one ``make
signoff`` from a fresh clone of 5885729 (which holds cb276f2) with an
empty build folder, at 05:52 UTC, so that the repaired top of 82414bd and
cb276f2 comes from the committed flow.

2 The Machine
=============

The machine is of the same kind (15 cores, 48 GiB), but its steps take 1.4
to 2.9 times as long as in the clean run at 0957107 (route_9.rst, section
5), at the same 8 cores and with the same results where they could be
compared (section 4). A run of CI beside the first steps took some cores
in the first 30 minutes only.

==================  ================  ================  =====
Step                0957107, seconds  5885729, seconds  Ratio
==================  ================  ================  =====
slice-synth         37                102               2.8
slice-floorplan     19                48                2.5
slice-place         234               690               2.9
slice-cts           57                142               2.5
slice-grt           152               337               2.2
slice-route         752               1851              2.5
slice-final         144               302               2.1
slice-eco           805               1643              2.0
slice-views         38                95                2.5
signoff-slice       1043              1436              1.4
==================  ================  ================  =====

(signoff-slice in the second column is the slice's release run of
section 4, at 6 cores beside the top's flow.) At these ratios the whole
``make signoff``, 4 h 21 min at 0957107, takes 9 to 12 hours here, longer
than a session.

3 Resumable Make Signoff (43255f5)
==================================

Since one run outlasts a session on this machine, ``make signoff`` can now
go on after a cut-off: ``make signoff SIGNOFF_RESUME=1`` keeps each step
that passed (listed KEPT, with its first time) and runs every other step
again. Each passed step leaves build/signoff/steps/STEP.pass. The run
stores a hash of the checkout's content when it begins
(scripts/sources_hash.sh: the git tree of every file that git does not
ignore, tracked or not, as it stands on disk, written through an index of
its own), and the resumed run refuses unless the checkout hashes the same,
so a resumed run is still one run on one set of sources, also in a
checkout laid anew. A flow step that runs again in a new checkout starts
its level's flow from synthesis, since the flow judges its stages by the
files' dates; its result is the same, only slower.

Seen on a test with the step check-xprop alone, in folders of its own: a
resume with no run refused ("no run to resume"); a fresh run passed; a
resume kept the step; with a file added to the checkout the resume refused
("the sources changed since the run began") and exited 2. CI now runs the
keep and the refusal (steps signoff_resume and signoff_resume_damaged).
The run of this record began at 5885729, before this change, so it cannot
be resumed this way.

4 The Slice (5885729)
=====================

The slice's steps passed (section 2). Its release run, from the
development checkout on the clean clone's databases (``signoff run
signoff/paint_slice.toml -D slice=<clean clone>/build/paint_slice
--release -j 6 --out build/signoff/paint_slice``, 07:56 to 08:21 UTC),
gave SIGNOFF PASS with 29 checks passed; its record check passed 20 of 20
items against runs/signoff.csv, with setup +0.009101 ns, hold +0.038679 ns,
44,874 synthesized cells and 742,700 um2 of cells, the figures of every
clean run since 050c198. A first start with ``--release --record`` stopped
at once: sign-off writes the record only in a run of its own.

The databases' checksums (md5), for later runs to compare with:

=================================================  ================================
File                                               md5
=================================================  ================================
paint_slice/base/1_2_yosys.v                       df623219893baad45e8d45de897338a5
paint_slice/base/6_1_fill.odb                      9c4c695f4ff1527e51eaba7daf9e6c97
paint_slice/eco/6_final.odb                        f2d2b2f7d9c8ae01a2e2dc553f9ee6e1
paint_slice/eco/6_final.gds                        27fe2f076a4f23f4a2b72e83ac75138b
views/paint_slice.lef                              77eea37e00a33684d79c225a39e96675
views/paint_slice_slow.lib                         bf8ef399986fb416e156fea202056f96
views/paint_slice_typ.lib                          321740972cf3ce7685d0d2a4fc875807
views/paint_slice_fast.lib                         1a05afef098bfe359d2fdf512e1a7194
=================================================  ================================

5 The Top (5885729)
===================

top-final passed in 8,166 s (3,378 s at 0957107, 2.4 times) and top-check
in 10 s. The top's routed database before repair:

=================================================  ================================
File                                               md5
=================================================  ================================
paint_gen/base/1_2_yosys.v                         0c1c4be1b3e15a357f8195839c0f2cb8
paint_gen/base/6_1_fill.odb                        970e6a4ed03ccc314a7397de23b876dd
paint_gen/base/6_final.gds                         92b672357eef8b8f44959d1fe21b02f5
=================================================  ================================

route_9.rst found this database byte for byte the same in the clean runs at
0a66740 and 0957107, but recorded no checksum, and both build folders went
with the old machine, so this run could not be compared with them.

top-eco, the repair with the 0.5 ns setup margin of 82414bd that writes its
database before its closing extraction (cb276f2), ran from 09:41 to 12:56
UTC (11,645 s, 2.3 times 0957107's). Its closing timer read setup -0.066 ns
and hold -0.119 ns on its extracted wires. The session was not ended at
its eighth hour, so the run went on to its end at about 14:30 UTC: 20 steps
passed and 2 failed (signoff-top, check-flat-timing).

A second whole sign-off run of the top, from the development checkout on
the clean clone's databases (-j 7, started 12:50 UTC), ran beside the
make's own slice and top sign-off runs; together they ran out of memory
and the kernel stopped three of their processes (two klayout, one
python3). The make's own top run (1,495 s) lost its DRC, LVS and routing
checks that way and ended FAIL; the figures below are the same in both
runs where both have them:

.. code-block:: text

   FAIL  antenna      acc_wdata[50] on Metal2 at place26032/A (ratio 270.58, at most 200)
   OPEN  slack        31 of 36 items passed
         setup/func/slow_1p08V_125C: -0.065935 ns, u_ramp_xbar/g_side[1].u_queue_ctrl/head_slot
           to u_ramp_xbar/g_pair[2].u_pair/repeat_address[2]; 2 of 13742 endpoints, 0.1241 ns in all
         hold/func/slow: -0.015854 ns, span_data[26] to u_span_ctrl/peek[26]
         hold/func/fast: -0.013784 ns, same path, 2 endpoints
         hold/shift/slow: -0.017836 ns; hold/shift/fast: -0.013784 ns, same path
   PASS  electrical, clocks, corners, parasitics, grid, power, macros, gatesim, rtl, ir, mutants
   FAIL  routing      6 of 7 items passed: every rule check passes; the one fail is the
                      pending row paint_gen:routing, which has nothing left to cover
   ERROR lvs          12 of 13 items passed (second run only): inside/paint_slice, "nothing
                      shows that this macro is clean", since the slice run under
                      build/signoff of that checkout was a release run

So the write before the closing extraction cured the minimum-area faults
(routing rules clean), but the 0.5 ns margin did not close setup: it moved
more cells (990 resized cells free to move, 5,892 nets changed, 52,960
wires routed again) and the new route left two endpoints at -0.066 ns,
worse than eco_7's -0.000087 ns; hold at the span port's peek[26]
register, which passed in eco_7 (+0.009 ns), misses by 0.018 ns. The DRC
of the second run had not ended when this was written.

Project checks of the run: four-state PASS, ramp latency PASS, scan shift
PASS (all chains), idle power PASS (14.80%), IR split PASS (summed 0.193%
on VSS), flat timing FAIL on 5 items, all inside the top with sign-off's
figures (setup -0.0659 ns; hold -0.0149 to -0.0188 ns at span_data[26]).

The best top by setup stays eco_7 of the clean run at 0957107 (-0.000087 ns,
with the minimum-area faults that cb276f2 cures). The next repair should
keep eco_7's 0.35 ns margin with cb276f2's write order, and hold the span
port's peek registers in its hold pass.

6 CI
====

CI from a fresh clone of 5885729 (``env -i PATH=$PATH HOME=$(mktemp -d)
CI=true bash .ci/run``, 05:53 to 06:14 UTC) passed with 22 passed and
0 failed.

7 Not Done
==========

- A whole top sign-off run of this run's top that was not cut by memory:
  two top runs side by side ran out of 48 GiB.
- The top's release run, record, pictures and hand-off sets of this run.
- A ``make signoff`` of 43255f5 (resumable) has not run; the resume was
  tried on one short step only (section 3).
- The slice's hand-off set was not built again from this run.
