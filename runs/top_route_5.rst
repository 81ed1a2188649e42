Top rebuilt on a new machine
============================

Run ``top_route_5``: the top of the current flow rebuilt from the checkout
of commit f4a7019 on a new machine with an empty build folder, on the
partition of run ``port_route_7``. ``make top-floorplan``, ``top-place``,
``top-scan``, ``top-cts`` and ``top-global-route`` ran on 8 threads, one
after another, and ``make top-route`` on 12 (``TOP_THREADS=12``), since
nothing else large ran beside it. The flow and the partition views are
those of run ``top_route_4``.

.. list-table::
   :header-rows: 1

   * - stage
     - wall time
   * - floorplan and grid
     - 11 min
   * - global placement
     - 2 min
   * - placement, repair and picture
     - 50 min
   * - scan
     - 2 min
   * - clock trees, repair and hold passes
     - 16 min
   * - global route
     - 30 min
   * - detailed route
     - 2 h 11 min (12 threads)

The rebuild repeats run ``top_route_4``: 12,687 cells synthesized, 45,865
at the tree stage, and a global route with no overflow and the same demand
on every layer (3,506,953 of 31,466,179, 11.15%). Sessions of one mode and
corner on ``4_cts.odb`` with placement estimates (scratch script, 2
threads, under a minute each) give the tree-stage figures of
``top_route_4`` again (est.):

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS, TNS
     - hold WNS
   * - 400g SS
     - -22.4 ps, -4.08 ns
     - +31.5 ps
   * - 400g FF
     - +162.4 ps, 0
     - +6.5 ps
   * - shift SS
     - +258.5 ps, 0
     - +10.0 ps
   * - shift FF
     - +413.3 ps, 0
     - -15.4 ps

Detailed route
--------------

Detailed routing on 12 threads ended with no violation and no antenna
violation after 2 hours 11 minutes, at 32.3 GB at its peak:

.. list-table::
   :header-rows: 1

   * - iteration
     - violations after it
     - wall time
   * - 0
     - 15,053
     - 52 min 42 s
   * - 1
     - 1,818
     - 61 min 28 s
   * - 2
     - 1,035
     - 9 min 38 s
   * - 3 to 7
     - 56, 4, 4, 1, 0
     - 7 min

The first iteration gave the same 15,053 violations as in run
``top_route_4`` on 8 threads (50 minutes), so 12 threads gained nothing
there; the machine also ran continuous integration beside it for 20
minutes. Wire length is 1,994,424 um with 486,574 vias.

The final stage placed the fill and wrote ``6_final.odb`` 16 minutes after
the route. ``runs/top_route_5.png`` was drawn from that database by
``flow/top/image.tcl`` and ``flow/top/image.py``, the generator of ``make
top-final-image``, run by hand. The extraction, the GDS merge and sign-off
of this database are not part of this record, since the session ended while
they ran.

Why the detailed route is slower than in run ``top_route_3`` (36 minutes
for its first iteration, 95 in all, on 8 threads) is not settled. The
current grid adds few shapes: counted on the floorplan database against the
grid before commit 37baa5e, the via cuts grow by 3% in all (19.04 to 19.65
million, 16.5 million of them V1 on the cell rails), V6 by 27%, V7 from
196,980 to 488,523 and V8 from 129,752 to 494,732, all on the straps, and
the M7 shapes from 88 to 293, of which the new ones lie over the macros.
The placement also differs: ``top_route_3`` had 42,566 cells at its tree
stage, this build 45,865, most of the difference in hold cells at the
fabric inputs (run ``top_gr_13``).
