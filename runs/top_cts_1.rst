Top through scan and clock trees
================================

Run ``top_cts_1``: the top flow of commit dd806db from synthesis through
``scan.tcl``, ``cts.tcl``, ``cts_repair.tcl`` and ``cts_hold.tcl`` (8
threads to scan, then 4), on the partition views written from the routed
database of ``port_cts_3``, which predates the scheduler fix and the
synthesis change. Pins and timing arcs of the partition are the same; its
figures are estimates, as are all that rest on the typical-only macro
view. The stages up to placement ran with an earlier form of the
constraint check (it passed only the partitions' scan inputs); the
databases were kept, since the check changes no cell.

In the functional modes the SDC declares every path from the scan pins
false (they carry only shift data, which scan_en keeps from every flop), so
the partitions' scan inputs and the first flop of each top chain have no
timed path there. An earlier attempt timed those pins against their
chain's clock instead: the scan pins lie on the west edge, as the plan
places them, and port 7's chain inputs then read -2,065 ps at placement.
The check now passes exactly the endpoints that only the scan pins reach,
and only outside shift mode; it still fails on every other unconstrained
endpoint.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - utilization
   * - placement
     - 32,431
     - -140.1
     - -24.3
     - -10.5
     - 28.6%
   * - scan (42 chains: 32 in the partitions, 10 at the top)
     - 32,967
     - -545.9
     - -25.8
     - -10.5
     - 28.7%
   * - clock trees and setup repair
     - 34,182
     - -379.0
     - -288.7
     - -189.8
     - 28.8%
   * - hold repair
     - 38,015
     - -379.0
     - -288.9
     - -143.8
     - 28.9%

Clock targets by ``make top-clock-report`` on the same database, one mode
and corner a session, placement parasitics:

.. list-table::
   :header-rows: 1

   * - target (specification)
     - 400g, SS
     - 200g, SS
     - 400g, FF
   * - port_clk insertion <= 600 ps
     - 415 to 602 ps (port 0 over)
     - 424 to 597 ps
     - 295 to 381 ps
   * - port_clk skew <= 100 ps
     - 44 to 66 ps
     - 44 to 66 ps
     - 47 to 51 ps (ports 0 and 7)
   * - core_clk skew <= 80 ps
     - 296 ps (insertion 1,132 to 1,428 ps)
     - 296 ps
     - 211 ps

``make top-channels`` measured 10.8 um between every pair of neighbouring
partitions (limit 12 um); moved 5.4 um apart in a copy of the database,
the check failed with 16.2 um.

Causes of the remaining misses
------------------------------

- PCS outputs of ports 0 to 4 (up to -379 ps): read in the flow's session
  with both corners loaded, where the latency of the generated clock
  ``pcs_clk_N`` comes from the other corner (for port 2 the slow setup check
  is captured at 162 ps, the fast corner's early arrival, against 340 ps at
  the slow corner). An earlier reading of this record put the 162 ps at the
  mux; that was wrong. Read later with the slow corner alone on the same
  database, the clock's latency follows the wire to the port (port 2: 268.5
  ps early, 339.9 ps late, equal to the propagated arrival), and setup at
  the PCS outputs is -213.5 ps (port 2), -90.0 (port 1), -37.3 (port 3) and
  -34.5 (port 0), with ports 4 to 7 met. What is left comes from the
  corridor wires, which carry too few repeaters (stages of 160 to 214 ps on
  ``pcs_data_2[204]``). Planned fix: repeaters spaced for the corridor, and
  the PCS outputs judged in sessions of one corner.
- core_clk: one H-tree from the west edge across the L (about 860 um)
  gives 1.1 to 1.4 ns of insertion and 296 ps of skew, and the delay
  buffers that trim early leaves add to the insertion. Planned fix: a trunk
  of placed buffers to the middle of each arm and a tree below each tap.
- Reset synchronizers of ports 6 and 7 (down to -353 ps against their 1.6 ns bound):
  the reset pins lie on the west edge and the first stage sits by the
  port's clock mux at the notch. Planned fix: a first stage near the pin
  for the core side, or the bound derived again from the reset's minimum
  length.
- Hold (-143.8 ps) is dominated by the same core_clk skew.

A second run with the earlier form of the forwarded clock (the output
buffers joined to a tree net near the mux) went on to global routing. At
placement the same design had routed globally with no overflow and 7.4% of
the resources used; after the clock trees and hold repair, global routing
ran its 50 extra iterations on overflow, went on with the trees'
non-default rules taken off, and was stopped after about 100 minutes. The
cause is not yet found; the trees' double-spaced rules and the roughly 3,800 hold
buffers at the macro pins are the first candidates, to be read on the
congestion map. Detailed routing, the GDS and the top's sign-off run were
not reached.
