Top function checks on the mended RTL
=====================================

Run ``top_function_1``: ``signoff run signoff/bmtx.toml --only function -j 6``
on commit 60f38ad (RTL 79da1eb, bench tests of commit 8292618), from
10:41 to 11:27 UTC, beside the detailed route of run ``top_route_9`` on 8
threads. The run judges the function checks alone (design, bench, coverage,
mutants, gatesim), so its verdict names every other check as not run.

Result
------

.. list-table::
   :header-rows: 1

   * - check
     - status
     - figures
   * - design
     - pass
     - 14 of 14 items
   * - bench
     - pass
     - 12 of 12 runs (the underrun run with its burst part and the ring run
       with its reset_read part included); line rate 99.998%; the runs took
       53 s in all against 40 s (row bench_time), on the loaded machine
   * - coverage
     - pass
     - lines 100% (1,156 of 1,156), branches 99.45% (359 of 361; not
       covered: two branches of ``bmtx_port_sched``, lines 728 and 857);
       35 points in constant code not counted
   * - mutants
     - pass
     - 26 of 30 (86.7%, bar 85%, 7 more proved equivalent); control 15 of
       20 (75%, bar 70%, 2 more proved equivalent)
   * - gatesim
     - error
     - the 12 runs pass on the synthesized netlist from four initial
       states each (seed1 to seed3, ones); the routed netlist's part stops
       at its first item, since no final database of the top exists
       (``6_final.odb``)

The survivors of the draw over all code are 2 (a constant bit inverted in
``beat_place`` of ``bmtx_port_sched``), 15 (a macro write clock inverted at
a read-pointer synchronizer stage of port 3's FIFO), 18 (a test clock
inverted at the core clock's test mux) and 36 (one bit of ``beat_read``
stuck at 0); those of the control draw 95 (the reset of ``reg_ack`` in
``bmtx_port_regs`` stuck inactive), 99 and 110 (a bit of a statistics
counter's byte increment), 104 (``tail_fcs`` stuck at 1) and 109
(``present[0]`` stuck at 1 where the scheduler finds an end in the first
entry).
No survivor has a new test yet. Numbers are those of this run's draw.

No run of the bench toggles ``scan_clk``, as the bench check notes.
