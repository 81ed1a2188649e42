Fabric hold one corner and mode a session
=========================================

Run ``top_gr_13``: ``make top-cts`` and ``make top-global-route`` with 4
threads on a copy of run ``top_gr_12``'s build (floorplan, placement and
scan stage unchanged), flow of commits 74402bf and fd5259f, partition views
of run ``port_route_6``. Two later flow states were taken through the tree
stage alone on another copy: commit f6f9fcb with commit 46f861a (a 90 ps
shift lead, not kept), and commit 977128c, the flow as merged.

Cause
-----

Each tree-stage script read the SDC before it estimated any wire. The SDC
picks the reference register of each port budget as the one nearest the
mean clock arrival that it reads, so without wires it picked another
register than sign-off does. The fabric hold repair at FF reported +5.4 ps
in run ``top_gr_12``, and a session that read the SDC after estimating wires
read -10.2 ps on the same database. The scripts now estimate wires first.

With that fixed, the fabric inputs are repaired in sessions of one corner
and mode: FF in 400g, SS in 400g, SS in shift and (from commit f6f9fcb) FF
in shift. After the first, a session adds no more delay to a path than its
setup at 400g SS leaves, 5 ps kept back, and the shift sessions take the
paths and their budgets from the 400g session at SS, since their own search
of the fabric paths in shift had not ended after 45 minutes.

A shift lead of 90 ps for the core tree was tried to close the last shift
misses at FF. The budgets' reference register is a core register, so it
moved with the tree, and the ring inputs then missed shift hold by 45.4 ps
instead of 17.5 ps. The lead stays at 60 ps, and the ring ports and reset
pins join the shift-mode hold repair (commit 977128c): their functional
budgets are 1.6 ns, and the reset pins carry no functional hold check.

Result at the tree stage
------------------------

Sessions of one mode and corner on ``4_cts.odb``, placement parasitics
(est.):

.. list-table::
   :header-rows: 1

   * - figure
     - top_gr_12
     - top_gr_13
     - commit 977128c
   * - setup, 400g SS, worst
     - -5.2 ps
     - -22.4 ps (fabric inputs of ports 1 and 7)
     - -22.4 ps
   * - setup TNS, 400g SS
     - -0.01 ns
     - -4.04 ns
     - -4.08 ns
   * - hold, 400g FF
     - -10.2 ps
     - +6.5 ps
     - +6.5 ps
   * - hold, 400g SS
     - -19.8 ps
     - +31.5 ps
     - +31.5 ps
   * - hold, shift SS
     - -52.6 ps (fabric inputs)
     - -17.5 ps (ring inputs)
     - +10.0 ps
   * - hold, shift FF
     - not read
     - -15.4 ps (fabric inputs of ports 5 to 7)
     - -15.4 ps (port 6)
   * - fabric hold cells (FF 400g, SS shift, FF shift)
     - 7,278
     - 8,859, 381
     - 8,859, 381, 963
   * - cells
     - 42,566
     - 44,528
     - 45,496

Every mode and corner holds at the tree stage but shift at FF, and setup at
400g SS misses by 22.4 ps at the fabric inputs of ports 1 and 7. Those
inputs have no setup left at SS for the delay that shift at FF asks, so the
last FF session stops short of them: the window of the fabric input budget
(0 to 400 ps, 5% derates on both sides) is closed on these paths. Delay that
grows less from FF to SS than a cell's 2.2 times, such as wire, is the next
candidate.

Global route
------------

The global route of commits 74402bf and fd5259f ended without overflow
after 21 extra iterations, 25 minutes on 4 threads. One corner a session
with global-route parasitics (400g, est.):

.. list-table::
   :header-rows: 1

   * - figure
     - slow (SS)
     - fast (FF)
   * - setup WNS / TNS
     - -32.2 ps (``fab_ready_1``) / -0.50 ns
     - +170.5 ps
   * - hold, core_clk
     - -104.7 ps
     - -75.3 ps
   * - hold, PCS outputs of port 2
     - -35.8 ps
     - -24.2 ps

As in run ``top_gr_12``, the worst hold is a scan path between fabric
registers of port 1 that the core tree reaches from two areas about 114 ps
apart once wires are estimated from the global route; the tree was balanced
on placement estimates. ``fab_ready_1`` now misses setup at SS, after the
shift-mode repair that this run added for the fabric outputs.

Not run
-------

Detailed routing, the clock report and sign-off on this flow. The global
route of commit 977128c was not run.
