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
database before its closing extraction (cb276f2), began at 09:41 UTC. At
5,017 s for the repair at 0957107 and the ratios of section 2, it ends
between about 12:30 and 13:00 UTC; top-views, the make's own slice
sign-off and the top's sign-off follow, and the project checks after them.
The session ends before the run can, so this record was written with the
repair running; no sign-off run has yet read a top built at cb276f2.

If the build folder is still there in a later session, the clone of
5885729 can be laid again with its build/ a link to the old folder and the
remaining steps run by hand (``make top-eco`` if the repair did not end,
then ``make top-views``, ``make signoff-slice``, ``make signoff-top`` and
the project checks of the Makefile's SIGNOFF_STEPS): the repair stage reads
its source database and is not judged by dates. Such a finish is not one
``make signoff``; a run at a commit with 43255f5 can be resumed instead.

6 CI
====

CI from a fresh clone of 5885729 (``env -i PATH=$PATH HOME=$(mktemp -d)
CI=true bash .ci/run``, 05:53 to 06:14 UTC) passed with 22 passed and
0 failed.

7 Not Done
==========

- The top's repair, sign-off, release run, record, pictures and hand-off
  sets on a top built at cb276f2: the repair was running when this record
  was written.
- The project checks (four-state, ramp latency, scan shift, idle power,
  flat timing, IR split) of this run: they follow the top's sign-off.
- A ``make signoff`` of 43255f5 (resumable) has not run; the resume was
  tried on one short step only (section 3).
- The slice's hand-off set was not built again from this run.
