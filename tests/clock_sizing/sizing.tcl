# ---------------------------------------------------------------------------
# sizing.tcl
# The clock tree's leaf and chain buffers sized down
# (flow/top/clock_sizing.tcl) on a small layout
# ---------------------------------------------------------------------------
# usage: openroad -exit -no_init tests/clock_sizing/sizing.tcl
#   CLOCK_SIZING_WORK names a folder for the case's netlist (default: .)
# The case has buf_16 cells named as the tree builder names them:
#   delaybuf_0     one load (clkbuf_leaf_0)          becomes buf_8
#   clkbuf_leaf_0  3 loads                           becomes buf_8
#   delaybuf_1     2 loads                           stays buf_16
#   clkbuf_leaf_1  9 loads, over the cluster of 8    stays buf_16
#   clkbuf_1       a branch buffer with one load     stays buf_16
#   clkbuf_leaf_2  drives an output port             stays buf_16
# and the flow's tree step (flow/top/cts_post.tcl) must call the procedure.
# Prints PASS or FAIL lines and exits 1 on any FAIL.
set here [file dirname [file normalize [info script]]]
set root [file dirname [file dirname $here]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/ihp-sg13g2
set script $root/flow/top/clock_sizing.tcl
set failed 0
proc check {ok text} {
  global failed
  if {$ok} {
    puts "PASS clock_sizing: $text"
  } else {
    puts "FAIL clock_sizing: $text"
    incr failed
  }
}
foreach file [list $platform/lef/sg13g2_tech.lef $platform/lef/sg13g2_stdcell.lef $script \
                $root/flow/top/cts_post.tcl] {
  if {![file exists $file]} {
    puts "FAIL clock_sizing: no file $file"
    exit 1
  }
}
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
set work [expr {[info exists ::env(CLOCK_SIZING_WORK)] ? $::env(CLOCK_SIZING_WORK) : [pwd]}]
file mkdir $work
set netlist $work/clock_sizing_case.v
set loads0 ""
foreach i {0 1 2} { append loads0 "  sg13g2_buf_1 a$i (.A(n1), .X());\n" }
set loads1 ""
foreach i {0 1 2 3 4 5 6 7 8} { append loads1 "  sg13g2_buf_1 b$i (.A(n3), .X());\n" }
set out [open $netlist w]
puts $out "module clock_sizing_case (clk, out, out2);
  input clk;
  output out, out2;
  wire n0, n1, n2, n3, n4;
  sg13g2_buf_16 delaybuf_0 (.A(clk), .X(n0));
  sg13g2_buf_16 clkbuf_leaf_0 (.A(n0), .X(n1));
$loads0  sg13g2_buf_16 delaybuf_1 (.A(clk), .X(n2));
  sg13g2_buf_16 clkbuf_leaf_1 (.A(n2), .X(n3));
$loads1  sg13g2_buf_16 clkbuf_1 (.A(n2), .X(n4));
  sg13g2_buf_1 t0 (.A(n4), .X(out));
  sg13g2_buf_16 clkbuf_leaf_2 (.A(clk), .X(out2));
endmodule"
close $out
read_verilog $netlist
link_design clock_sizing_case
source $script
lassign [size_clock_buffers sg13g2_buf_8 8] leaves chains
check [expr {$leaves == 1 && $chains == 1}] "1 leaf and 1 delay buffer swapped (leaves $leaves, delay buffers $chains)"
set block [ord::get_db_block]
foreach {name master} {delaybuf_0 sg13g2_buf_8 clkbuf_leaf_0 sg13g2_buf_8 delaybuf_1 sg13g2_buf_16
                       clkbuf_leaf_1 sg13g2_buf_16 clkbuf_1 sg13g2_buf_16 clkbuf_leaf_2 sg13g2_buf_16} {
  set now [[[$block findInst $name] getMaster] getName]
  check [expr {$now eq $master}] "$name is $now, expected $master"
}
lassign [size_clock_buffers sg13g2_buf_8 8] leaves chains
check [expr {$leaves == 0 && $chains == 0}] "a second call swaps none (leaves $leaves, delay buffers $chains)"
# The tree step sources the procedure and calls it with the top's settings.
set in [open $root/flow/top/cts_post.tcl]
set text [read $in]
close $in
check [regexp {\nsource \[file join \$::top_flow_dir clock_sizing.tcl\]} $text] \
  "flow/top/cts_post.tcl sources clock_sizing.tcl"
check [regexp {size_clock_buffers \$::env\(TOP_CLOCK_SMALL_CELL\) \$::env\(CTS_CLUSTER_SIZE\)} $text] \
  "flow/top/cts_post.tcl calls size_clock_buffers with TOP_CLOCK_SMALL_CELL and CTS_CLUSTER_SIZE"
if {$failed} {
  puts "FAIL clock_sizing: $failed checks failed"
  exit 1
}
puts "PASS clock_sizing: every check passed"
