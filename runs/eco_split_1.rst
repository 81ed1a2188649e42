Routed ECO in two sessions
==========================

Run ``eco_split_1``: a trial of the split that the top's ECO stage now uses,
made on the partition, whose ECO stage has the same structure. From the
partition build of run ``port_route_7`` (commit a0f870a), the repair of
``flow/port/eco_route.tcl`` ran in one session up to ``global_route
-end_incremental`` and wrote its database; a second session read that
database alone, with no Liberty and no parasitics, and ran
``detailed_route`` and ``check_antennas`` with the same options. Both
sessions ran on 4 threads from scratch copies of the scripts outside the
repository; the flow's own stage ran beside them on 8 threads.

.. list-table::
   :header-rows: 1

   * - figure
     - one session (flow, 8 threads)
     - two sessions (4 threads)
   * - nets routed again
     - 7 (5 cells resized)
     - 7 (5 cells resized)
   * - violations after the first iteration
     - 57
     - 57
   * - violations at the end, antenna violations
     - 0, 0
     - 0, 0
   * - wire length, vias
     - 248,145 um, 484,415
     - 248,145 um, 484,415
   * - peak memory
     - 16.7 GB
     - 2.2 GB (repair), 14.0 GB (route)
   * - detailed route
     - 10 min 49 s
     - 23 min 44 s (whole session)

The guides of the incremental global route are kept in the database, and a
detailed route in a new session takes up the routed nets as they are, so
the split gives the same layout. The router still works over the whole die
in every iteration for seven nets (about 5 minutes an iteration on 8
threads here), so the top's incremental route will take about as long as
its full detailed route, and needs its memory (31.1 GB in run
``top_route_3``), with nothing else large beside it.

Not run: the split on the top itself, which needs a routed top.
