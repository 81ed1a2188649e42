PCS turns over the whole corner
===============================

Run ``top_gr_9``: ``make top-global-route`` with 8 threads, flow files of
commit de9dbab on the partition views of run ``top_gr_4``, from the
floorplan. The one change from ``top_gr_8``: the PCS turn buffers of ports
0 to 2 take the whole height from the notch's horizontal edge to the
corridor's top, 19.3 um a port, instead of the corridor's top 30 um.

Cause
-----

Global routing of ``top_gr_8`` overflowed at the west edge of the PCS
column, level with the corridor's top (x 500 to 525 um, y 250 to 275 um:
131 of the 211 overflows that its congestion report lists after three extra
iterations). The 1,083 turn buffers of ports 0 to 2 sat in y 247.6 to
277.6 um, and the 364 PCS pins of port 3 lie in y 245 to 271 um on the
notch edge beside them, so about 50 wires an um crossed into the column
there, against about 48 tracks an um on M2, M4 and M6 at a 25% adjustment.
Spread over the corner's 58 um, turns and pins come to about 32 an um.

Result
------

Three extra iterations of global routing on the tree stage's database
(diagnostic session with the stage's layer settings):

.. list-table::
   :header-rows: 1

   * - figure
     - top_gr_8
     - top_gr_9
   * - overflow, all layers
     - 1,822
     - 1,186
   * - listed at the PCS column (x 500 to 525, y 225 to 300 um)
     - 167
     - 1
   * - listed at the foot of the channel west of partition 2 (x 325 to
       400, y 250 to 300 um)
     - 42
     - 120
   * - listed in all
     - 211
     - 122

The column is clear. What remains after three iterations is the mouth of
the channel between partitions 1 and 2, where the last write stage of port
2 sits in the corridor's cell band, 30 um wide under the 10.8 um channel:
its 334 wires close in to the channel across the partitions' corners, where
the top has no horizontal layer (usage 1 at capacity 0 in most entries),
and the channel's foot has three vertical tracks in the gcell at partition
2's edge. About 270 nets cross the channel at mid-height, well within its
capacity.

The stage's own global route (50 extra iterations allowed) ended in its
first round with no overflow on any layer after 29 extra iterations, 52
minutes in all, and found no antenna violation:

::

  Total        30652845       3671045           11.98%             0 /  0 /  0
  [INFO GRT-0018] Total wirelength: 2195148 um

A fence of the two write stages into the feet of their channels (run
``top_gr_10``) was started beside it and stopped in placement, to give this
run's detailed routing the machine; it is not judged.

Timing at global route, one corner a session with global-route parasitics
(400g, est.):

.. list-table::
   :header-rows: 1

   * - figure
     - slow (SS)
     - fast (FF)
   * - setup WNS / TNS
     - -42.6 ps / -4.03 ns
     - +140.6 ps / 0
   * - hold WNS
     - -16.3 ps
     - -41.5 ps (fabric inputs, see run ``top_hold_1``)
   * - PCS outputs, worst port (setup / hold)
     - -5.8 ps (port 3) / -16.3 ps (port 2)
     - +140.6 ps / -7.0 ps (port 2)

The stage's own reports load both corners in one session, which mixes the
forwarded clocks' latencies, so their PCS figures (setup -403.1 ps, hold
-341.0 ps) are not used. Detailed routing started from this database.
