Partition on the RTL freeze of df8fc59
======================================

Run ``port_route_5``: ``make port-final port-gds port-abstract`` with 8
threads from an empty build folder, RTL and flow of commit 391810c (RTL
freeze df8fc59: the end-offset word reads and the read pointer that steps
one entry a cycle), then ``signoff run signoff/bmtx_port.toml -j 6`` on its
result. The build took 81 minutes, 28 of them in detailed routing, which
peaked at 15.9 GB.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - placement
     - 44,384
     - -65.8
     - -5.99
     - +14.6
   * - clock tree
     - 45,621
     - +1.0
     - 0
     - +11.8
   * - global route
     - 45,927
     - -15.8
     - -0.16
     - +11.8
   * - routed ECO
     - 45,928
     - +8.2
     - 0
     - +6.4
   * - final (flow's report)
     - 45,928
     - +8.2
     - 0
     - +2.8

Detailed routing ended with no violation, and the routed ECO stage left
none. The die is 108.49 by 108.54 um (11,775 um2 in sign-off, goal 12,000)
at 55.2% utilization after the tree and repairs; SLVT cells are 11.9%.

Sign-off
--------

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       15 of 15 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  bench        14 of 15 items passed
  OPEN  coverage     1 of 2 items passed
  OPEN  mutants      0 of 1 items passed
  FAIL  gatesim      22 of 24 items passed
  FAIL  record       11 of 18 items passed
  SIGNOFF FAIL bmtx_port (not signed off): 23 passed; failed: gatesim, record;
  open: bench, coverage, mutants

Setup slack is +8.2 ps and hold +6.4 ps in sign-off's extraction. Every
physical group passes: placement, routing, grid, IR (with ideal supplies),
DRC, LVS, electrical, clocks and slack in all three modes at both corners.

What fails is the design review's DR16, the late start at a terminate's
beat: the boundary run of the top's bench (boundary_mixed seed 13, gap 26
bytes where the rule gives 10) fails on RTL, so bench, coverage and
mutants are open, and its gate-level runs fail on the synthesized and the
final netlist in the same way. ``record`` compares the figures with those
recorded from run port_route_4 on the older RTL: the cell count (42,212
against 40,825), the areas and the wire length grew with the end-offset
word reads, and the record was not rewritten from this run, since its RTL
is not the one to be signed off.

Picture: ``port_route_5.png``.
