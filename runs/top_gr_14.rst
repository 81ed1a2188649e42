Write stages over the partitions, turns over the corridor
=========================================================

Run ``top_gr_14``: ``make top-place``, ``top-cts`` and ``top-global-route``
with 8 threads on a copy of the tree-stage build of commit 977128c
(synthesis, floorplan and global placement kept), flow of commits 38884e0,
c9397a2 and 557c299, partition views of run ``port_route_6``. Global
routing was stopped after 24 of its 50 extra iterations (58 minutes) and the
run was not routed.

Changes
-------

Two placement changes were tried together. The last write stage of each
short-arm port moved from the channel west of its partition to the
corridor's cell band under the middle of its own partition, so that the bus
could rise over the partition on M7 and leave the 10.8 um channels, which
may not grow past 12 um. The PCS turn buffers of ports 0 to 2 were spread
over the corridor's whole height at the column instead of the 60.75 um
above the notch's horizontal edge.

The tree stage gained two hold passes of their own. The macro inputs were
repaired at 400g FF with a margin of 25 ps (367 buffers, 586 endpoints)
before the general pass at 15 ps, since 59 macro pins had missed hold by
up to 8.9 ps after routing in run ``top_route_3``. The scan paths into the
partitions and out of the block were repaired in shift with 60 ps, and
needed nothing (worst 84.7 ps before the pass). A first version of that
pass also took the synchronizer inputs, and its 60 ps broke the 600 ps
bound of port 7's write pointer crossing by 43.4 ps, so they were taken out
(commit 557c299).

Result
------

Tree stage, sessions of one mode and corner on placement estimates (est.):

.. list-table::
   :header-rows: 1

   * - figure
     - top_gr_13 (977128c)
     - top_gr_14
   * - setup, 400g SS, worst
     - -22.4 ps
     - -40.4 ps (fabric inputs of port 7)
   * - setup TNS, 400g SS
     - -4.08 ns
     - -5.42 ns
   * - hold, 400g FF
     - +6.5 ps
     - +6.4 ps
   * - hold, shift SS
     - +10.0 ps
     - 0 endpoints failing
   * - hold, shift FF
     - -15.4 ps
     - -14.9 ps (fabric inputs of ports 3 and 5, 1,838 endpoints)
   * - cells
     - 45,496
     - 45,573

A global route of three extra iterations on each tree-stage database, with
the stage's layer settings, left 15,315 overflows here against 2,701 on run
``top_gr_13``'s, whose full global route cleared them after 21 iterations.
60% of this run's overflow lay in the 20 um square at x 400 um, y 240 um,
beside partition 3's east end. Of the nets in its worst cells, 38 of 41
were PCS repeater chains of ports 0, 1 and 3 (to the turn buffers, and
from partition 3 to its notch pins), where the lowered turns make the buses
of the short arm descend across port 3's as it rises.

The placement is pictured in ``runs/top_gr_14_place.png``, with the write
stages in the corridor's cell band under the upper partitions and the turn
buffers down the column at the notch. Both changes are reverted (commit
c2e8560). The macro and scan hold passes
stay. Run ``top_gr_15`` then moved the write stages alone.
