Write stages over the partitions alone
======================================

Run ``top_gr_15``: ``make top-cts`` with 4 threads on commit 32f2b49 of a
trial branch (the flow of run ``top_route_4`` with the last write stage of
each short-arm port set under the middle of its own partition, the PCS turn
buffers left above the notch's horizontal edge), floorplan and global
placement of run ``top_route_4``. The trial was judged by a global route of
three extra iterations with the stage's layer settings on its tree-stage
database, and was not routed further.

.. list-table::
   :header-rows: 1

   * - database
     - overflow after three iterations
     - in the 20 um square at x 400 um, y 240 um
   * - ``top_route_4`` (write stages at the channels)
     - 2,916
     - none
   * - ``top_gr_14`` (write stages and turn buffers moved)
     - 15,315
     - 7,709
   * - ``top_gr_15`` (write stages moved)
     - 12,133
     - 6,233

The overflow follows the write stages, not the turn buffers. From the first
stages at the long arm's west end the three buses run east through the
corridor to the middle of their partitions, and port 2's travels about
130 um along the corridor's PCS buses before it can rise. The trial stays on
its branch and the flow keeps its stages at the channels.
