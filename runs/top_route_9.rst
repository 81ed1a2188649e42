Top of the mended RTL routed without violation
==============================================

Run ``top_route_9``: ``make top-route`` on 8 threads on the flow of commit
b53fded, which reran the detailed route alone on the global route of run
``top_route_8`` (floorplan of commit 48315af, RTL 79da1eb, partition views
of run ``port_route_8``). It started at 10:29 and ended at 13:46 UTC.

Cause
-----

The detailed route of run ``top_route_8`` stayed at 24 violations from its
seventh iteration to its 43rd, all M6 shorts of one net, ``net9537``, from
the repeater ``wire9538`` north of partition 4 to ``_12799_`` south of it.
The net ran on M6 against the layer's direction along partition 4's east
edge. The abstract obstructs M6 from 1.08 um to 107.73 um across the
partition, and the partition's M6 supply pins span the same range, so a
strip of 1.08 um along each side edge is open on M6. The shorts lay over
the pin ends (x 527.22 to 527.49 um; the obstruction ends at 527.49 um and
the partition at 528.57 um).

Change
------

The detailed route puts an M6 obstruction over both side strips of every
partition, the strip's width taken from the abstract's M6 obstruction. No
partition pin lies in a strip.

Result
------

.. list-table::
   :header-rows: 1

   * - iteration
     - top_route_8
     - top_route_9
   * - 0 to 4
     - 13,932, 1,935, 1,062, 75, 28
     - 13,976, 1,950, 1,062, 93, 39
   * - 5 to 10
     - 25, then 24
     - 37, 35, 33, 33, 32, 26
   * - 11 to 52
     - 24 to the 43rd, stopped
     - 26, then 24 from the 23rd
   * - 53 to 60
     - 
     - 12, 12, 6, 6, 7, 7, 7, 0

The route took 3 h 13 min (the first two iterations 51 min each), peak
35.8 GB, with no antenna violation. 2,023,867 um of wire: M2 442,658, M3
748,956, M4 312,983, M5 308,199, M6 118,154 and M7 92,914 um.

The shorts stayed on the same net and spot. With the strip blocked their
boxes end at x 527.40 um rather than 527.49 um, so the wire left the strip
but not the pin ends. The router cleared them in the 60th iteration by
taking the net up to M7 at x 527.376 um, from y 81.36 to 196.94 um, over
the partition's edge (read from the routed database). Run ``top_route_8``
was stopped in its 43rd iteration, so these runs do not show whether the
route would have cleared without the obstruction.

Routed timing
-------------

``flow/top/eco_check.tcl`` on ``5_2_route.odb`` with its extraction, one
mode and one corner a session (the ECO's first checks, run ``top_eco_6``):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ns)
     - setup ends
     - hold WNS (ps)
     - hold ends
   * - 400g SS
     - -365.8
     - -52.52
     - 1,522
     - -15.1
     - 3
   * - 400g FF
     - -66.4
     - -0.32
     - 10
     - -16.0
     - 33
   * - 200g SS
     - -365.8
     - -46.39
     - 1,351
     - -15.1
     - 3
   * - 200g FF
     - -66.4
     - -0.12
     - 5
     - -16.0
     - 33
   * - shift SS
     - +96.8
     - 0
     - 0
     - -204.3
     - 44
   * - shift FF
     - +282.5
     - 0
     - 0
     - -163.2
     - 125

At 400g SS the worst setup ends are port 2's write bus and write pointer
(to -365.8 ps, the bus routed round partition 2 as in earlier runs) and the
PCS outputs of ports 0, 1 and 3 (to -154.1, -133.9 and -125.3 ps). The
worst hold ends at 400g FF are data inputs of payload macro 4 of ports
4 and 6 (to -16.0 ps) and fabric input flops; in shift the scan inputs of
partition 0 (-204.3 ps at SS) and the write pointer synchronizers of ports
0 to 2. These figures rest on the partition abstract and the typical-only
macro model (est.).

The picture of the routed top draws cells, macros and partitions, which the
detailed route does not move, so it is the picture of run ``top_route_8``
and is not repeated. No final stage, fill or sign-off was run on this
database; the routed ECO on it is run ``top_eco_6``.

Report excerpt of the detailed route::

  [INFO DRT-0195] Start 60th stubborn tiles iteration.
  [INFO DRT-0199]   Number of violations = 0.
  [INFO DRT-0267] cpu time = 18:42:33, elapsed time = 03:12:57, memory = 28071.42 (MB), peak = 35785.32 (MB)
  [INFO ANT-0002] Found 0 net violations.
  [INFO ANT-0001] Found 0 pin violations.
