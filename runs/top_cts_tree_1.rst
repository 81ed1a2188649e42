core_clk on a south spine and the fabric inputs' hold at FF alone
==================================================================

Run ``top_cts_tree_1``: the tree stage (``flow/top/cts.tcl``) and the
repair stages after it, run on a copy of the scan stage database of the
last top build (``4_1_scan.odb``, older RTL of the same structure, with
that build's partition views). The flow is that of commit b68490a. Every
figure comes from OpenROAD sessions of one mode and one corner with 4
threads, placement parasitics and clock wires estimated on M5. Clock
figures are from ``scripts/clock_report.tcl``. The fabric slacks are the
worst and median over the 2,632 fabric input paths, one path for each
register. The "before" figures are those of the flow's tree run on the same
copy and, after the repair stages, of that build's own ``4_cts.odb``. All
figures are estimates.

Cause
-----

The fabric inputs are budgeted from the mean core_clk arrival, and the 5%
derates act on the whole insertion delay on both sides, so each path needs
about a tenth of the insertion delay as data delay at FF for hold and loses
as much of its setup at SS. Delay added for hold at FF costs more at SS, by
the ratio of the element's SS delay to its FF delay, times 1.105 for the
derates. For each fabric path of the flow's tree, the setup slack at SS
divided by the data delay that hold lacks at FF (with 5 ps of margin) is
at least 2.02 and 2.30 on the median path. Once derated, the LVT delay
cells and buffers give about 2.2 and the RVT ones 2.4 to 2.5 on the light
loads of a hold chain (Liberty tables, confirmed on the paths below), so no
cell closes the worst paths on that tree. Wire delay keeps its value across
corners in these estimates, but 60 ps takes about 170 um of signal wire on
each of 2,632 paths. The tree therefore has to come shorter and place the
fabric registers early, and the repair has to add no more than each path
lacks.

A line stage of BUFx12f every 60 um takes about 35 ps at SS in a
hand estimate from the Liberty tables (38.5 ps measured), and INVx8 or
INVx11 stages about 32 ps, so inverter lines would gain about 10%. They were
not built. Wires estimated on M6 or M7 moved the mean by 2 to 4 ps (run
``top_cts_root_1``).

Tree
----

The fabric registers stand in one row along the south edge (y 1 to 3 um,
x 4 to 872 um), and those at the east end set the tree's insertion delay.
In the flow's tree their clock ran from the junction to the middle of the
south band's east area and back out through three halving levels, and the
west end of the band was fed from the hub, 276 um up the west strip. The
new tree keeps the lines from the test mux to the junction and the hub,
and it:

- places the core_clk test mux beside its pin on the west edge.
- feeds both areas of the south band from one spine of BUFx12f stages that
  runs from the junction along the band, east and west, with each of the
  12 segments (72 um wide) hung on the spine where it lies.
- balances the segments like areas, with their padding stages laid out
  along the band and back. Stacked at the tap they tracked the spine poorly
  and tilted the band by 75 ps at FF (trial 1).
- balances the south segments 30 ps at SS ahead of the other areas.
- gives a register on a net that also feeds branches its trim delay at its
  own clock pin. One such register (``g_port[3].u_fifo.credit``) set the
  core_clk skew alone, 16 ps before the next.
- delays a south leaf whose earliest register lies more than 25 ps before
  the core_clk mean at SS, taken from sign-off's own mean
  (``::clock_arrival::measure``).

At the tree stage, with the fabric paths as they stand before any hold
repair:

.. list-table::
   :header-rows: 1

   * - tree
     - core_clk mean, SS / FF (ps)
     - core_clk skew, SS / FF (ps)
     - fabric registers from the mean, SS / FF (ps)
     - fabric hold at FF, worst / median (ps)
     - fabric setup at SS, worst / median (ps)
     - setup over missing hold, worst / median
   * - flow
     - 797.0 / 522.4
     - 40.7 / 55.4
     - -17.1 to +6.2 / -9.9 to +9.8
     - -97.4 / -84.4
     - +160.1 / +205.1
     - 2.02 / 2.30
   * - 1: spine, padding stacked
     - 747.8 / 480.0
     - 114.8 / 104.0
     - -47.5 to -0.7 / -49.4 to +27.1
     - -89.7 / -36.7
     - +101.2 / +148.0
     - 1.68 / 3.56
   * - 2: padding along the band
     - 770.9 / 504.0
     - 81.5 / 56.3
     - -30.7 to +1.1 / -28.9 to +15.1
     - -77.0 / -60.1
     - +133.2 / +184.0
     - 2.15 / 2.88
   * - 3: as 2, third balancing round, 25 ps ahead
     - 785.7 / 512.3
     - 82.3 / 43.5
     - -33.9 to +3.1 / -21.1 to +16.2
     - -86.0 / -63.5
     - +137.8 / +185.5
     - 2.00 / 2.69
   * - 4: as 2, 25 ps ahead
     - 770.7 / 503.9
     - 82.3 / 56.3
     - -30.5 to +1.3 / -28.8 to +15.2
     - -94.3 / -77.5
     - +149.4 / +200.2
     - 1.91 / 2.47
   * - 5: as 2, with both trims (taken)
     - 771.6 / 504.3
     - 59.7 / 53.7
     - -26.0 to +0.4 / -26.5 to +12.0
     - -73.7 / -60.1
     - +133.2 / +184.3
     - 2.32 / 2.88

The mean fell by 25 ps at SS and 18 ps at FF. The east end of the band is
still reached in about 680 ps at SS (trial 1, derated), 12 spine stages of
about 35 ps after the junction, and the north band, fed from the hub, is
nearly as far. The larger gain is in the spread: the worst fabric path now
allows a ratio of 2.32. Balancing steps of 22 ps leave the segments' means
spread over about 20 ps at SS (trial 2), and the far east segments, which
have no padding, lie about 10 ps later against the rest at FF than at SS.

Fabric hold repair
------------------

With both corners loaded the reference pin's latency mixes them and the
flow's hold repair reads the fabric inputs as met. They are now repaired in
a session of the fast corner alone (``flow/top/cts_hold_fabric.tcl``, run
ahead of ``cts_hold.tcl``, which leaves them out). Trials, each checked at
SS in a session of its own:

.. list-table::
   :header-rows: 1

   * - repair
     - tree
     - cells
     - fabric hold at FF, worst / median (ps)
     - fabric setup at SS, worst / median (ps)
   * - repair_timing -hold, margin 5, the flow's cells (it took BUFx2_R)
     - flow
     - 22,326
     - +8.3 (in its session)
     - -98.5 / -44.2
   * - repair_timing -hold, margin 5, HB cells freed
     - flow
     - 7,808
     - not timed
     - -163.0 / -137.7
   * - repair_timing -hold, margin 5, LVT cells only
     - 2
     - 6,387
     - +5.4 / +31.9
     - -85.8 / +6.1
   * - each path given the LVT cells it lacks, at the register
     - 2
     - 8,048
     - +5.3 / +12.2
     - -19.7 / +29.0
   * - the same on the fabric side of the path (taken)
     - 2
     - 8,059
     - +5.4 / +13.4
     - -23.4 / +26.1
   * - the same, on the flow's tree
     - flow
     - 11,795
     - +7.2 / +14.3
     - -64.5 / -23.8

repair_timing added 27 ps over the margin on the median path, each ps of
which costs 2.2 to 2.3 ps of setup (measured over the paths). Cells at the
register also delay the valid stage's synchronous reset, which then missed
setup by 262.6 ps at SS, so the delay goes at the first input after the
port's buffer. A second pass that chose the one or two cells nearest above
what each path lacked left 1,300 paths short, and their top-up cells made
it worse (median hold +15.9, setup -22.8 / +17.4 ps); it was not taken.

After the tree stage
--------------------

Tree 5 with the flow's stages after it (forwarded clocks, setup repair,
shift hold, fabric hold, functional hold), against the build's own
``4_cts.odb``:

.. list-table::
   :header-rows: 1

   * - figure
     - before
     - after
   * - core_clk mean, SS / FF (ps)
     - 797.0 / 522.4
     - 771.6 / 504.3
   * - core_clk skew, SS / FF (ps, target 80)
     - 40.7 / 55.4
     - 59.7 / 53.7
   * - fabric registers from the mean, SS (ps, sign-off 30)
     - -17.1 to +6.2
     - -26.0 to +0.4
   * - fabric registers from the mean, FF (ps)
     - -9.9 to +9.8
     - -26.5 to +12.0
   * - fabric input hold at FF, worst / median (ps)
     - -47.0 / -33.8 (2,575 paths below 0)
     - +5.5 / +12.7
   * - fabric input setup at SS, worst / median (ps)
     - -22.3 / +93.6 (986 paths below 0)
     - -23.4 / +26.1 (285 paths below 0)
   * - fabric output hold at FF / setup at SS, worst (ps)
     - +56.8 / +27.7
     - +26.6 / +70.6
   * - setup at SS, all paths, worst (ps)
     - -80.5
     - -42.6
   * - hold at FF, all paths, worst (ps)
     - -47.0
     - +5.5
   * - port_clk insertion at SS, worst, 400g / 200g (ps, target 600)
     - 544.5 / 553.3 (tree stage; 200g from run ``top_cts_root_1``)
     - 544.1 / 552.8
   * - port_clk skew, worst at either corner (ps, target 100)
     - 67.9
     - 67.9
   * - clock pin slew at TT, worst, core_clk / all clocks (ps, limit 60)
     - 32.9 / 80.6 (tree stage)
     - 31.7 / 80.6

The clock report met its targets in both modes at both corners. The 200g
sessions gave the same core_clk and fabric figures as 400g. The fabric
paths still short of setup at SS are the far east registers of port 7 (178)
and port 3 (78), with 15.7 ps of hold at FF on the median such path. Had
every path been given exactly its margin, at 2.2 ps of setup for each ps of
hold, all would meet, the worst by about 6 ps.

The setup miss at SS over all paths, -42.6 ps, is on port 3's clock mux
select synchronizers, with the same slack before. Before, the worst was
-80.5 ps on port 4's read pointer synchronizer, whose bound is counted
without clock latency; after, those synchronizers read -0.1 ps at worst.
Apart from the fabric inputs, two core_clk endpoints miss setup at SS after
the change, against 12 before (the read pointer synchronizers among them):
the synchronous reset from ``u_rst.write_rst_n`` into two valid stages of
the fabric, -11.4 ps at worst (port 2). That path crosses about 500 ps of
repeated wire from the reset bridge, and its capture register, a fabric
register placed early on purpose, is clocked 140.7 ps before its launch
register at SS (derated). No hold miss remains at FF.

Nine ring_clk clock pins, among them ``u_ring.answer_data[5]`` and
synchronizer stages of the crossings, reach up to 80.6 ps of clock pin slew
at TT on both trees; ring_clk's tree was not changed. The tree stage took 3 min 45 s and 1.9 GB, against 3 min 13 s;
the fabric hold session took 63 s and 1.5 GB.

Not run
-------

The trees were not routed, and nothing was timed from extracted parasitics
or by sign-off. Shift mode was timed only by the flow's own shift hold
stage, although the core test mux moved. Inverter lines, a spine for the
north band and finer balancing steps were not built, and no path was
repaired to its margin more exactly than above. The setup repair runs
before the fabric hold cells are added and does not see them.
