# ---------------------------------------------------------------------------
# clock_sizing.tcl
# Leaf and chain buffers of the built clock tree sized down
# ---------------------------------------------------------------------------
# The tree builder puts an sg13g2_buf_16 at every level. In idle, with the
# gated branches stopped, the top's tree still drew 23.1 mW of the top's
# 29.8 mW, 20.4 mW of it in 613 toggling buf_16 (the base database of the
# run at 22a66f5, runs/route_17.rst): 219 leaf buffers, each driving one
# cluster of at most CTS_CLUSTER_SIZE sinks, and about 145 delay buffers,
# most of them inside the builder's latency chains, each driving one buffer.
# The idle power check then read 15.45% of the busy floor against its limit
# of 15%. Such a buffer needs no buf_16. Swapping only the 102
# chain-interior delay buffers of that database to buf_8 saved 1.14 mW of
# idle power and moved register clock arrivals by -15 to +55 ps at the
# typical corner.
#
# size_clock_buffers swaps each sg13g2_buf_16 named as the builder names a
# leaf buffer (clkbuf_leaf_*) that drives no more than max_loads pins, and
# each named as a delay buffer (*delaybuf*) that drives one pin, to the
# cell small; a net with a port is left as it is. It returns the counts of
# leaf and delay buffers swapped. cts_post.tcl calls it once the tree is
# built (tests/clock_sizing/sizing.tcl tries it on a small layout).
proc size_clock_buffers {small max_loads} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $small]
  if {$master eq "NULL"} {
    utl::error FLW 927 "no cell $small"
  }
  set leaves 0
  set chains 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_buf_16"} continue
    set name [$inst getName]
    set leaf [string match clkbuf_leaf_* $name]
    set chain [string match *delaybuf* $name]
    if {!$leaf && !$chain} continue
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} continue
    set loads [expr {[llength [$net getITerms]] - 1}]
    if {$leaf && $loads <= $max_loads} {
      $inst swapMaster $master
      incr leaves
    } elseif {$chain && $loads == 1} {
      $inst swapMaster $master
      incr chains
    }
  }
  return [list $leaves $chains]
}
