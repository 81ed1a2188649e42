core_clk insertion delay and the tree's root
==============================================

Run ``top_cts_root_1``: the tree stage of the top (``flow/top/cts.tcl``)
run on a copy of the scan-stitched top (``4_1_scan.odb``, top flow as on
commit 84cd68b) as it stands and in three trials, each with its changes
made in a copy of the script. Every figure comes from OpenROAD sessions of
one mode and one corner, 400g unless named, with placement parasitics and
clock wires estimated on M5 as in the flow. The clock figures are from
``scripts/clock_report.tcl``, and the mean is sign-off's own
(``::clock_arrival::measure core_clk``). The fabric ports were timed on the
tree stage's database, before the repair stages, so hold is read at FF on
the bare path from pin to register and setup at SS. All figures are
estimates.

The flow's tree
---------------

The flow's tree on the copy gives the same summary lines as the project
build's tree stage on the same input:

.. code-block:: text

   core_clk junction at 122.7 37.7, hub at 122.7 313.7
   core_clk area south_east, round 0: 839.3 to 899.6 ps
   core_clk area west, round 0: 532.9 to 533.0 ps
   core_clk_mean_ps 797.0

At SS the path to the easternmost register of the south band,
``g_port[7].u_fab_in.credit_stage[0]``, reads as follows:

.. list-table::
   :header-rows: 1

   * - part of the path
     - flow's tree (ps)
     - trial 3 (ps)
   * - pin and test mux
     - 129.5
     - 51.9
   * - line to the ``south_east`` tap
     - 404.8
     - 279.4
   * - halving lines to the segment's tap
     - 214.1
     - 214.1
   * - segment tree (three levels)
     - 102.4
     - 102.3
   * - at the register
     - 851.1
     - 648.1

A line stage (BUFx12f every 58 um) takes 38.5 ps at SS, 27 ps in the cell
and 11.6 ps in the wire. The delay is set by the count of stages. With the
clock wires estimated on M6 or M7 in place of M5 the mean moves by 2 to 4
ps (797.0, 794.9 and 793.2 ps at SS). The pin lies on the west edge and the
farthest register about 870 um to the east, so the lines alone take about
570 ps at SS there, before the segment tree. A mean near 500 ps cannot be
reached from that pin with these cells.

Trials
------

1. The test mux is placed beside the ``core_clk`` pin on the west edge,
   which removes the 107 um wire that the port's driver had to drive.
2. The line repeaters are spaced 110 um apart. The slew pass then sizes
   them up to BUFx24, and a 93 um stage takes 67 ps at SS.
3. The ``core_clk`` pin is moved to the south edge at x = 287.2 um, in the
   gap between the fabric pins of ports 2 and 3, with the test mux beside
   it. The junction sits above the mux in the middle of the south band and
   feeds both areas of the south band, the channel area and the line to
   the hub. A line runs north
   beside partition 3 and across the corridor to a hub under partition 1,
   which feeds the north band by a line over partition 1, the middle strip
   and the west area. Repeaters are kept out of partitions, macros and placement
   blockages. The areas are balanced as in the flow.

.. code-block:: text

   core_clk junction at 286.5 42.5, hub at 288.0 272.7
   core_clk area south_east, round 0: 636.3 to 696.6 ps
   core_clk area north, round 0: 631.6 to 674.5 ps
   core_clk_mean_ps 606.4

.. list-table::
   :header-rows: 1

   * - figure
     - flow's tree
     - trial 1
     - trial 2
     - trial 3
   * - core_clk mean, FF / SS (ps)
     - 522.4 / 797.0
     - 508.6 / 766.6
     - 562.6 / 837.8
     - 392.1 / 606.4
   * - core_clk skew, FF / SS (ps, target 80)
     - 55.4 / 40.7
     - 61.7 / 43.6
     - 63.8 / 43.2
     - 49.1 / 44.9
   * - fabric registers from the mean, FF (ps, sign-off 40)
     - -9.9 to +9.8
     - -1.0 to +19.2
     - -5.6 to +16.3
     - -13.4 to +13.2
   * - fabric registers from the mean, SS (ps)
     - -17.1 to +6.2
     - -10.7 to +12.7
     - -20.4 to +18.7
     - -18.4 to +5.0
   * - fabric input hold at FF, worst / port medians (ps)
     - -97.4 / -93.6 to -77.5
     - -102.5 / -96.1 to -84.3
     - -89.8 / -86.1 to -68.7
     - -76.3 / -69.9 to -50.9
   * - fabric input setup at SS, worst / port medians (ps)
     - +160.1 / +199.7 to +213.4
     - +169.0 / +208.7 to +218.5
     - +130.7 / +173.8 to +202.2
     - +172.4 / +211.0 to +220.2
   * - fabric output slack, hold at FF / setup at SS, worst (ps)
     - +56.8 / +15.7
     - +63.7 / +17.1
     - +44.3 / +22.0
     - +44.6 / +32.9
   * - port_clk insertion at SS, worst, 400g / 200g (ps, target 600)
     - 544.5 / 553.3
     - 544.1 / 552.8
     - 544.6 / 553.3
     - 545.3 / 554.0
   * - port_clk skew, worst at either corner (ps, target 100)
     - 67.9
     - 67.9
     - 67.9
     - 67.9

The clock report met every target in each of its sessions: both modes at
both corners for the flow's tree and trials 1 and 3, and 400g at both
corners for trial 2. In trial 3 the port_clk insertion of ports 1
and 2 rose by 5.8 and 5.1 ps at SS. The other ports moved by less than 1
ps.

In trial 1 the mean fell by 30 ps at SS, but the fabric registers moved
later against it at FF, so fabric hold became 5 ps worse. Trial 3 cut the
mean by 191 ps at SS and 130 ps at FF and improved fabric hold by 21 ps. A
delay cell takes about three times its FF delay at SS (run
``top_hold_1``), so the worst hold miss of trial 3 would need about 229 ps
of the 172.4 ps of setup slack. Neither trial meets the fabric budget at
both corners.

Result
------

No trial reaches a mean of about 500 ps at SS, and the flow is left
unchanged. Trial 3 also places ``core_clk`` on the outer long edge, against
the pin table of the Bourke-MTX specification (Pins), which puts it on the
west edge, and it moves the tree's root out of the west end of the long
arm. It can only be taken up with a change of the specification. In trial
3 the halving lines and the segment trees still take about 316 ps of the
farthest path, and the farthest registers lie about 590 um from the new
root. At 38.5 ps a line stage and with no halving overhead they would
still be clocked about 540 ps after the pin at SS, so the mean would come
to about 500 ps at best (est.).

Not run
-------

The trials were not routed, and they were not timed from extracted
parasitics or by sign-off. The repair stages after the tree (setup, shift
hold and hold) were not run, and shift mode was not timed, although trial 3
moves the test mux that ``scan_clk`` passes through. The tree stage's own
``scan_clk`` balancing brought the core tree to 1,136.1 ps in trial 3,
against 1,142.3 ps in the flow. Pin access at the moved pin and the register paths
between areas, whose shared clock path is shorter in trial 3, were not
checked.
