Top on the new grid, with the wider hold margins
================================================

Run ``top_route_4``: the flow of commit 18b7fc8 (the grid of run
``top_ir_1``, the macro and scan hold passes of the tree stage, placement
as in run ``top_gr_13``) from the floorplan on, with the synthesis of run
``top_gr_13``'s build and the partition views of run ``port_route_6``. The
floorplan and global placement ran on 4 threads, ``make top-cts``, ``make
top-global-route`` and ``make top-route`` on 8.

Tree stage
----------

Sessions of one mode and corner on ``4_cts.odb``, placement estimates
(est.):

.. list-table::
   :header-rows: 1

   * - figure
     - top_gr_13 (977128c)
     - top_route_4
   * - setup, 400g SS, worst
     - -22.4 ps
     - -22.4 ps (fabric inputs)
   * - setup TNS, 400g SS
     - -4.08 ns
     - -4.08 ns
   * - hold, 400g FF
     - +6.5 ps
     - +6.5 ps
   * - hold, shift SS
     - +10.0 ps
     - 0 endpoints failing
   * - hold, shift FF
     - -15.4 ps
     - -15.4 ps (fabric inputs, 1,721 endpoints)
   * - cells
     - 45,496
     - 45,865

The macro pass added 367 delay cells at 400g FF, and the scan pass in shift
found nothing below its 60 ps margin.

Global route
------------

No overflow after 19 extra iterations (26 minutes):

::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M4             5468151        534784            9.78%             0 /  0 /  0
  M5             4961432        540626           10.90%             0 /  0 /  0
  M6             3494110        218553            6.25%             0 /  0 /  0
  M7             4568408        178916            3.92%             0 /  0 /  0
  Total         31466179       3506953           11.15%             0 /  0 /  0

The placement is pictured in ``runs/top_route_4_place.png``. A global route of
three extra iterations on the tree-stage database left 2,916 overflows,
against 2,701 for run ``top_gr_13``. The macros' M7 pairs take 1.5% of M7's
capacity (4,568,408 against 4,636,401 tracks in the router's count).

Detailed route
--------------

Detailed routing started at 16:43 on 8 threads and had not finished when
the session stopped. Its first iteration took 50 minutes and ended with
15,053 violations (run ``top_route_3``: 36 minutes, 14,810). Its second
was half done with 7,726 after 29 minutes and still running after 55
minutes, at about 31 GB. The run was stopped with the session, so this
build has no routed database, and its sign-off, IR and clock figures are
not measured.
