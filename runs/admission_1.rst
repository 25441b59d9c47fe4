..
   ---------------------------------------------------------------------------
   admission_1.rst
   Span admission with beats held at the front section's exit
   ---------------------------------------------------------------------------

###########################################
Span Admission with Held Beats
###########################################

1 Failure
=========

The bench run latency_sweep (commit ddbfb9e) offers a span P of 120 to 189
pixels of a cost-2 paint and, right behind it, a span Q of 6 pixels of a
cost-4 paint whose record must be read, with record 2 as the cached paint and
one AHB ramp read placed 0 to 110 paint_clk edges after P's transfer. On the
RTL of 6ef84c0 it fails:

::

   latency group 1: largest 57 cycles ...
   FIGURE span_latency_cycles 57
   BENCH FAIL latency_sweep: 18 errors

The same spans without the read give 56. ``make -f scripts/checks.mk
check-latency-sweep`` (every length and offset, 7,770 trials) gives 57 for
22 of the 70 lengths.

2 Cause
=======

The front section stopped whenever the request queue held six or more
beats, whether or not a beat was about to arrive, and every stop also held
Q's first beat, in the deal register or inside the front section. Behind
P's cost-2 beats the section toggled, and Q's first beat slipped by every
stop. Once P's beats had drained, the crossbar idled until Q's beat arrived,
and one paced ramp access then took the last read past READ_LIMIT. The
derivation assumed that a stop never idles the crossbar, and neither
condition of the admission rule bounded the slip.

A stop cannot be avoided when the queue is full, and it holds every beat
behind the one it stops, so a rule that holds the bound has to count what a
held beat costs the first beat that trails it.

3 Mend
======

- gen_flow_ctrl: the front section and the fraction FIFO reserve room only
  for the beats that the next two edges take from the last stage, so the
  section stops only for a beat that would not fit. The copy of the
  occupancy gives the span control the empty places below the oldest beat in
  the front section, the deal register included (front_gaps).
- gen_span_ctrl: with HOLD beats owed (9 when the paint is cached, 10 when
  its record is read) a beat can still be held after the first beat has been
  dealt. The lead is then not credited, and N + X + G <= 49 must hold, where
  G counts the empty places between the oldest beat in flight and the first
  beat (condition 5 of the specification's section 10.1).

The derivation is in the Paint Generator Specification, section 10.2. Its
constants (a held beat enters the queue 4 edges after the pop of the beat
eight places ahead, at most five beats between the crossbar and the fraction
FIFO's pop) were read from gen_flow_ctrl, gen_ramp_queue_ctrl and
gen_ramp_arbiter. No formal proof covers them.

4 Runs
======

The bench figures are from ``signoff run signoff/paint_gen.toml --only bench``
on the RTL (Verilator), at 6ef84c0 with the bench of ddbfb9e before, and at
9ebcccd after. The stress figures are from ``make -f scripts/checks.mk
check-latency-stress`` with seeds 1 to 4, on the RTL of 6ef84c0 and of
c71f230.

=========================================  ================  ==================
Run                                        Before            After
=========================================  ================  ==================
latency_sweep, with the read               57 cycles, FAIL   45 cycles
latency_sweep, without the read            56 cycles         45 cycles
latency stress, seeds 1 to 4               57 cycles, FAIL   54 cycles
latency stress, seeds 1 to 12              not run           54 cycles
bench_max_span_latency_cycles              53                45
workload, pixels per cycle                 3.577             3.498, 3.495
bench runs passing                         11 of 12          12 of 12
=========================================  ================  ==================

A stream of 300 cost-1 spans of 64 pixels, with and without paint changes,
takes the same number of cycles on both RTLs, so the peak rate of one beat a
cycle holds. The workload loses 2.2% (2.3% after the change of section 5),
still above the specification's 3.2
pixels per cycle with 8 banks. The loss comes from condition 5 where a
costly span leaves few beats in flight far up the front section with empty
places below them, and the next span is a record read.

While the mend was chosen, variants of the RTL that are not in the tree were
run on the same bench and stress cases (the cases then came from a script
outside the repository, which check-latency-stress replaces). Reserving room
only for arriving beats, without conditions 4 and 5 changed, gave 54 cycles
in the sweep, 54 over seeds 1 to 12 of check-latency-stress (run with that
variant's files in a scratch worktree) and 3.579 pixels per cycle, but the
derivation gives no bound for it, since a held beat can still delay a first
beat by the empty places behind it less four. Counting the empty places only
below the first beat that can be held gave 3.508 for more logic than the
0.3% was worth.

5 The Path to peek_ok_q
=======================

The first placed top of this RTL (route_14.rst, section 2) missed setup by
5.58 ns after its clock tree and 5.08 ns after the global route's repair at
u_span_ctrl/peek_ok_q:

::

   u_ramp_xbar/u_arbiter/beat_served$_DFF_PN0_/Q         5.85
   ... in_flight_next, front_wake, gap_reach, gap_first ...
   u_span_ctrl/u_gap_margin/...                         12.76 .. 15.15
   u_span_ctrl/peek_ok_q$_DFF_PN0_/D                    17.62   slack -5.58

The wake cycle of D came from the served beat through the in-flight count,
and the margin then went through a second 18-bit adder and a zero compare.
At e8f908a the wake cycle is always counted (one empty place more, never
less) and the bound is taken one lower, so that the margin's sign alone
decides. The bench passes 16 of 16 with the same latencies (45), the
workload gives 3.495 pixels per cycle, and the latency stress check gives 54
over seeds 1 to 8.

6 Not Checked
=============

- The 16-bank build: the bench cannot override RAMP_BANKS. On a copy of the
  RTL with its default set to 16 (not committed), with cases from
  ``make_cases.py --banks 16``, the workload, latency, latency_sweep,
  conflict and ahb runs pass on both RTLs: the workload gives 3.789 pixels
  per cycle against 3.840 before (specification: 3.5 with 16 banks) and the
  largest latency is 50 against 53. The sweep's paints are not steep enough
  to conflict with 16 banks, so it does not reach the bound there, and the
  stress check's paints are costed for 8 banks only.
- The derivation's constants are read from the RTL, and no formal proof
  covers the rule.
- The mutants check at f4ca95f passes (general draw 27 of 30 caught,
  control draw 17 of 20) with a new survivor in the empty-place count
  (front_occupancy[11] inverted in beat_above). It changes only when a
  span is admitted, and no bench run has a case in which condition 5 is
  needed to keep the bound, so no run can catch it.
- The laid-out top: the clean make signoff of e8f908a is recorded in
  route_14.rst.
