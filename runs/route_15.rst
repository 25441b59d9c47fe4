..
   ---------------------------------------------------------------------------
   route_15.rst
   Clean make signoff with the column corridor
   ---------------------------------------------------------------------------

##############################################
Clean Make Signoff with the Column Corridor
##############################################

1 Why
=====

Every route of the top's repairs on the current RTL left faults at the west
mouths of the pair channels, most of them at the corner where pair 1's
channel meets the top edge of its lower SRAM (route_14.rst, section 12).
In a 75 by 40 um window at that corner the cells covered about 70% of the
area, against the placement's target density of 0.45, and several faults
lay within 3.5 um of the via stacks of the TopMetal1 VSS strap at x 1317.86
to 1320.06 um, 14.5 um west of the SRAM. Moving cells in the last repair
made its first route worse in two trials, so the change is made in the
floorplan, and a new clean run builds both levels from it.

2 Change (a3a4d61)
==================

- A placement blockage of TOP_COLUMN_CORRIDOR (10 um) runs along the
  column's west and east edges, from the halo below the lowest SRAM to the
  halo above the highest (rows.tcl). It stays in the database, so every
  later legalization keeps it. It also covers the 2.6 um beside the SRAMs
  that rule NW.b1 wants free of cells, which the repair stage used to clear
  after the route (98 cells moved in the run at 619d013).
- The channel buffers of fences_release.tcl stand 4 um beyond the corridor
  (14 um from the column), and channels_clear.tcl moves foreign cells 2 um
  beyond it.
- The TopMetal1 offset is 5.6 um instead of 13.6 um (pdn.tcl), so the
  straps nearest the column are the VSS straps at x 1309.86 and 2141.46 um,
  22.5 um from its west edge and 22.4 um from its east edge. VDD and VSS
  straps alternate every 37.8 um, and the column is 784.48 um wide, so no
  offset puts both nearest straps further out.
- 3b50896 is back (886cf3e): endpoint_hold_cells lists its path ends by
  name before it asks for setup slacks.

A trial top placed from the placed views of a trial slice (``make
top-place`` in a work folder of its own) had no cell in either corridor
after detailed placement (FLW-0919: "column corridors: 10.00 um wide, y
719.98 to 1896.42 um"), and its floorplan had the straps where pdn.tcl
says. In 20 um squares beside the corridor at pair 1's lower west mouth
(x 1254.6 to 1334.56 um, y 1002 to 1042 um) the placed cells covered 34% to
73% of the area. The densest squares beside the column lie at the paint
stores' channel mouth (y 1702 to 1762 um), at up to 96% on the west side
and 97% on the east side, where the channel buffers and the cells moved out
of the column stand.

CI (``env HOME=$(mktemp -d) CI=true bash .ci/run``) passed from a fresh
clone of a3a4d61: 27 passed, 0 failed.

3 The Clean Run, a3a4d61
========================

A clean ``make signoff`` (SIGNOFF_CORES 8, nice 5) from a clone of a3a4d61
started at 14:48 UTC on 2026-12-27, on sources 53529b59… (22ba5643…
without the last repair's files), in a build folder under /var/cache on the
development machine.
