Routed ECO of the mended top, routed and finished
=================================================

Run ``top_eco_7``: ``make top-eco-route`` on 8 threads at commit 832c3df's
flow, on the repair databases of run ``top_eco_6`` (routed top of run
``top_route_9``, RTL 79da1eb, partition views of run ``port_route_8``),
whose stage hashes were unchanged, so the make started at the detailed route.
Then ``make top-eco-wire`` and ``make top-final top-gds top-final-image
top-gds-image`` on the same commit.

The repairs
-----------

Those of run ``top_eco_6`` (its record gives them): slew repair, 778
faster-Vt swaps, 139 hold buffers, delay on the forwarded clocks of ports 0
to 2, 184 shift hold buffers; 1,025 nets to route again.

The route
---------

The net of the SE pin that stopped run ``top_eco_6`` (``net20606``) lost
its wire first (``flow/top/eco_route_pins.txt``). One start, 21:21 to
23:03 UTC; pin access found an access point for every pin, and no start
stopped with DRT-1231. 1 h 42 min in the router, peak 31.9 GB.

::

  iteration   0       1     2     3    4    5 to 64
  violations  7,817   921   862   13   9    5 or 3

Iterations 0 and 1 pass over the whole die (46 and 40 minutes); the later
ones only round the violations (seconds each). Three violations remained at
the 64th, all on ``net33463``, the shift hold buffer ``hold33474`` ahead of
``u_port0/scan_in[3]``: shorts with partition 0's obstruction on M4, M5 and
M6 at (137.02 to 137.39, 356.34 to 356.43) um. The net climbs from M4 to M7
through a via stack 0.3 um inside the partition's outline (the obstruction
starts 1.08 um in), since the strip west of it holds the M5 supply straps
(VDD at x 136.692, VSS at 136.500) and the flow's M6 blockage. No antenna
violation.

Timing of the routed ECO (its checks, one mode and corner a session on the
stage's own extraction, est.):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ns)
     - hold WNS (ps)
   * - 400g SS
     - -305.5 (631 ends)
     - -15.69
     - +23.3
   * - 400g FF
     - -14.6 (3 ends)
     - -0.02
     - +3.9
   * - 200g SS
     - -305.5 (575 ends)
     - -13.38
     - +23.3
   * - 200g FF
     - -14.6
     - -0.01
     - +3.9
   * - shift SS
     - +12.6
     - 0
     - +7.2
   * - shift FF
     - +233.5
     - 0
     - -3.6 (46 ends, fabric data inputs of port 0 from scan_clk)

The worst setup ends at 400g SS are the first stages of the write pointer
synchronizers of ports 0 and 1 (``g_port[1].u_fifo.u_write_gray_sync.g_bit[4].u_stage0``,
-305.5 ps against the crossing's maximum delay).

The wire drawn again
--------------------

``make top-eco-wire`` (``flow/top/eco_wire.tcl``, ``eco_wire_check.tcl``,
``eco_wires.txt``): the router's rule check (``drt::check_drc``) over the
net's box and 2 um round it found the three shorts and nothing else on the
routed database. The stage removed the 16 M6 strip obstructions (router
steering only, no GDS shape) and drew the net again with the via stack in
the strip and M7 on the next track west (x 136.912 um). A first drawing,
whose M6 stub reached east, failed the check with two new violations (a
short with the strip obstruction, and M6 spacing of 0.056 um to the
partition's obstruction against 0.072); with the stub reaching west the
check gives 0 violations after, 0 new. About 25 s.

The final stage
---------------

23:36 to 23:48 UTC: 46,512 cells (5,878 flops, 5,606 of them scan), 523,071
fill cells, utilization 28.94%, Vt 33.9% LVT and 66.0% RVT. The picture of
the routed metal from the GDS is ``runs/top_eco_7.png``.

Sign-off
--------

Whole run in run ``top_signoff_10`` (its record): SIGNOFF FAIL, 24 checks
pass, routing among them; slack (setup -305.5 ps at 400g SS on the write
pointer crossings of ports 0 and 1, shift hold -4.8 ps at FF), electrical,
clocks (clock slew), ir and drc fail (est.).
