# ---------------------------------------------------------------------------
# post.mk
# Settings of the last repair (eco_post.tcl), included by config.mk
# ---------------------------------------------------------------------------
# Only eco_post.tcl reads these, so that make signoff's resumed run can keep
# the steps before the last repair when this file, eco_post.tcl or
# post_rules.mk alone changed (scripts/sources_hash.sh).
# Margins of the last repair on the repaired top's extracted wires
# (eco_post.tcl). It routes the changed nets alone, so the paths that it does
# not touch keep their extracted delays, and the timer that it repairs on read
# the repair stage's worst setup path at sign-off's figure (-0.066 ns on both,
# runs/route_10.rst). Setup is repaired to 0.25 ns, hold to 0.05 ns, the
# remaining hold endpoints get a dlygate4sd1_1 at their pin while their setup
# slack stays over 0.5 ns; the new routes' antenna faults are left to the
# antenna passes (flow/top/top.mk). The setup margin covers the estimate of
# the changed nets: on the top of 19dec80 the stage read
# u_span_ctrl/undealt[10] at +0.115 ns after its sizing and at -0.054 ns once
# those nets were routed (-0.091 ns at sign-off), with a margin of 0.10 ns.
export TOP_POST_SETUP_MARGIN  = 0.25
export TOP_POST_HOLD_MARGIN   = 0.05
export TOP_POST_HOLD_CELL     = sg13g2_dlygate4sd1_1
export TOP_POST_HOLD_SETUP    = 0.5
# A cell output on a path within TOP_POST_SETUP_MARGIN of setup with more
# slew than TOP_POST_BUFFER_SLEW (ns) at the slow corner gets a
# TOP_POST_BUFFER_CELL at its pin (eco_post.tcl, buffer_slow_stages):
# u_ahb_target's a22oi_1 _561_ drove cmd_rdata[23] at 1.05 ns of slew.
export TOP_POST_BUFFER_SLEW   = 0.5
export TOP_POST_BUFFER_CELL   = sg13g2_buf_4
# Registers that the setup sizing leaves short, whose own outputs and hold
# have room, get their clock later by delay cells until their setup slack
# reaches TOP_POST_SKEW_MARGIN (eco_post.tcl, skew_short_captures). Each
# cell is listed with the setup it gives at the slow corner and the hold it
# takes at the fast corner, in ns: the delay cells' figures are their rise
# delays in the kit's Liberty at the smallest input slew and a 1 fF load; one
# buf_2 on a register's clock pin moved its setup by 0.089 ns at the slow
# corner and its hold by 0.042 ns at the fast corner on the repaired top of
# 619d013 (runs/route_14.rst, section 9), where Liberty gives 0.084 and
# 0.041 ns.
export TOP_POST_SKEW_MARGIN   = 0.05
export TOP_POST_SKEW_CELLS    = sg13g2_dlygate4sd3_1 0.538 0.240 sg13g2_dlygate4sd2_1 0.257 0.116 \
                                sg13g2_dlygate4sd1_1 0.180 0.079 sg13g2_buf_2 0.089 0.042
export TOP_POST_ROUTE         = changed
# Kept nets with Metal1 or Metal2 wires within this distance (um) of a new,
# resized or moved cell are routed again too (eco_post.tcl).
export TOP_POST_CLEAR         = 1.0
# Rounds in which the kept nets at the new routes' faults are routed again,
# the distance from a fault growing by this factor in each round. With 3,
# the first antenna pass of post23 went from 1 fault to 3 and then 16 after
# rounds at 1, 3 and 9 um, and post21's short stood through 1 and 3 um;
# at 1 (post20) one short stood through four rounds at 1 um but no round
# added faults (runs/route_14.rst, section 11).
export TOP_POST_RIPUP_ROUNDS  = 4
export TOP_POST_CLEAR_GROWTH  = 1
# The clock pass (eco_post.tcl) mends the tree before the repair pass, on
# figures read at the slow corner of the stage's timer, which read the clock
# arrivals of eco14 about 0.04 to 0.07 ns later than sign-off did
# (runs/route_14.rst, section 12):
#   TOP_POST_CLOCK_SLEW   register clock pins with more slew (ns) get their
#                         driver sized up; sign-off allows 150 ps at the
#                         typical corner, where eco14's worst pin read
#                         0.251 ns against 0.418 ns at the slow corner
#   TOP_POST_FANOUT       Liberty's fanout limit; a buffer over it is copied
#   TOP_POST_LATE_SKEW    registers later than this after the mean arrival
#                         (ns) have the branching buffers on their way
#                         looked at; sign-off allows 1.2 ns in shift mode.
#                         At 1.15, the arbiter's gated branch (1.21 ns,
#                         1.15 at sign-off) had three of its buffers moved by
#                         about 370 to 430 um in a trial session; 1.25 takes
#                         pair 3's bank 1 alone (1.37 to 1.43 ns)
#   TOP_POST_SKEW_LATE    the useful skew gives no register a clock later
#                         than this after the mean (ns)
#   TOP_POST_CENTER_GAIN  such a buffer moves to the centre of its pins when
#                         that brings its farthest pin this much nearer (um)
#   TOP_POST_PORT_LATE    port registers later than this after the mean
#                         (ns) take their clock from further up their branch,
#                         from a net that arrives within TOP_POST_PORT_TARGET
#                         of the mean; sign-off allows 0.5 ns
export TOP_POST_CLOCK_SLEW    = 0.20
export TOP_POST_FANOUT        = 8
export TOP_POST_LATE_SKEW     = 1.25
export TOP_POST_SKEW_LATE     = 1.0
export TOP_POST_CENTER_GAIN   = 200
export TOP_POST_PORT_LATE     = 0.40
export TOP_POST_PORT_TARGET   = 0.25
# The clock pass buffers every clock gate whose output slew is over
# TOP_POST_CLOCK_SLEW with this cell (eco_post.tcl, buffer_slow_clock_gates).
export TOP_POST_GATE_BUFFER   = sg13g2_buf_16
