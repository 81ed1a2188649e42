Top grid kept out of the notch halo
===================================

Run ``top_route_8``: ``make top-route`` on 8 threads on commit 48315af, the
top of run ``top_route_7`` (RTL 79da1eb, partition views of run
``port_route_8``) with the grid change below. The floorplan to global route
took 1 h 55 min, beside the partition's sign-off (run ``port_signoff_2``)
for the first hour. Detailed routing started at 06:22.

Cause
-----

The detailed route of run ``top_route_7`` stalled at about 147 violations
on M5 to M7 (shorts, spacing and end-of-line keep-outs). Its floorplan was
read against the grid. The M6 straps keep the fixed offset of 0.4 um from
the core's lower edge, and with the die 1.62 um taller than before, one
pair came to lie in the halo under the horizontal notch edge (y 221.66 to
222.33 um, the core edge of that part being at 221.40 um). The M5 and M7
straps rise to it, so their ends stood 72 nm below the PCS pins of ports 5
to 7. 169 pins lay within 0.2 um of a strap of their own layer.

Fix
---

The floorplan records the notch's core edge, and the grid derives the M6
offset from it, so that the pair nearest the notch ends 0.15 um inside the
core whatever the partition height (3.640 um here). On the new floorplan no
pin lies within 0.2 um of a strap. Detailed routing writes a violation
report every four iterations.

Result
------

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_7
     - top_route_8
   * - global route, overflow
     - 0 after 18 extra iterations
     - 0 after 23 extra iterations (43 min 45 s)
   * - global route, demand
     - 3,523,759 of 31,690,239 (11.12%)
     - 3,556,196 of 31,704,525 (11.22%)
   * - global route, setup WNS and TNS at 400g SS
     - -338.7 ps, -175.25 ns
     - -482.4 ps, -195.03 ns
   * - detailed route, iterations 0 to 4
     - 12,930, 1,978, 1,335, 216, 159
     - 13,932, 1,935, 1,062, 75, 28
   * - detailed route, from the fifth iteration
     - about 147, stopped in the eleventh
     - 28, 25, then 24 from the seventh to the 43rd, stopped

The first two iterations took 45 and 58 minutes (31.6 GB at the peak).

The worst path at global route is now port 2's write bus. The valid stage
at its partition's south edge drives the write pointer through one
repeater stage of 645.7 ps (``wire14199``), over a route that goes round
partition 2, and the capturing register's clock arrives 163 ps before the
launching one's. The register ring's address into ports 5 to 7 follows
(-255.0 ps against its 1.2 ns bound). Both figures mix corners on the
forwarded clocks and rest on global-route estimates.

The 28 violations
-----------------

The interim report after the fourth iteration lists 28 violations. 24 are
M6 shorts of one net, ``net9537``, from the repeater ``wire9538`` north of
partition 4 (518.5, 199.8 um) to ``_12799_`` south of it (444.6, 86.4 um).
The abstract obstructs M6 from 1.08 um to 107.73 um across the partition,
which leaves a strip of 1.08 um open along each side edge. The router took
the net down the east strip of partition 4 on M6, against the layer's
direction, and its wire touches the obstruction and the partition's M6 VSS
pins, which reach the edge (x 527.22 to 527.49 um at 12 pin rows between y
100 and 193 um). Over a partition the top should route on M7 alone. The other four are one M3 short and an M3
spacing to VDD beside fabric input flops of ports 1 and 2, and an M6
spacing and an end-of-line keep-out at the same spot of ``net9537``.

A routing blockage on M6 over the two side strips of each partition at the
top, or an abstract whose M6 obstruction reaches the side edges, would keep
such a net on M7. It has not been written or tried. The route
stayed at 24 from its seventh iteration to its 43rd (09:37) and was
stopped there, so no routed database of this top exists, and no
extraction, ECO, final stage or sign-off was run on it.

The globally routed top is pictured in ``runs/top_route_8.png`` (generated
by ``flow/top/image.tcl`` and ``image.py`` from ``5_1_global_route.odb``).

Report excerpt of the detailed route::

  [INFO DRT-0199]   Number of violations = 28.
  Viol/Layer          M3     M6
  Metal Spacing        1      1
  Short                1     24
  eolKeepOut           0      1
