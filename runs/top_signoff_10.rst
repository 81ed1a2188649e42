Whole sign-off of the mended top after its routed ECO
=====================================================

Run ``top_signoff_10``: ``signoff run signoff/bmtx.toml -j 12 --record
--out build/signoff/top_signoff_10`` on commit 832c3df, on the final
database, GDS and netlists of run ``top_eco_7`` (RTL 79da1eb, partition
views of run ``port_route_8``), 00:45 to 02:14 UTC. Its figures are in
``runs/signoff.csv``.

Result: SIGNOFF FAIL, 24 checks pass; slack, electrical, clocks, ir and drc
fail; frozen, antenna (the kit has no antenna rules), rebuilt, faults and
record are not applicable. All timing and IR figures rest on the partition's
views and the typical-only macro model (est.).

.. list-table::
   :header-rows: 1

   * - check
     - status
     - figures
   * - lock, size, design, equiv, structure, rtl, crossings, exceptions,
       constrained, sdc
     - pass
     - 12,617 synthesized cells; 65,682 timed endpoints, 30 exceptions
   * - bench
     - pass
     - 33 of 33 items; line rate 99.998%
   * - coverage
     - pass
     - 100% of lines (1,156), 99.446% of branches (359 of 361)
   * - mutants
     - pass
     - 26 of 30 (86.7%, 7 more proved equivalent), control 15 of 20 (75%,
       2 more proved equivalent)
   * - gatesim
     - pass
     - 24 of 24
   * - power
     - pass
     - 677.7 mW at 400g TT on the workload run
   * - placement, grid, macros, parasitics, corners, lvs, levels, goals
     - pass
     -
   * - routing
     - pass
     - 6 of 6 items, 5,223 s, with the wire that the ECO's wire stage drew
       again
   * - slack
     - fail
     - setup -305.5 ps at 400g and 200g SS (575 of 18,954 endpoints,
       -13.38 ns), ``g_port[1].u_fifo.write_gray[4]`` to its synchronizer's
       first stage, against the crossing's 0.6 ns maximum delay; PCS outputs
       -124.4 ps at SS (``pcs_data_3[268]``, 56 endpoints); at TT -93.1 ps
       (port 2's write bus to its payload macro 4, 8 endpoints) and -26.1
       ps (``pcs_data_0[6]``); at FF -14.6 ps (the same bus, one endpoint);
       hold +3.9 ps at 400g and 200g FF, +24.5 at SS; shift hold -4.8 ps
       at FF (108 endpoints, fabric data inputs of port 0), +9.5 ps at SS
   * - clocks
     - fail
     - clock slew 97.1 ps at TT on 13 pins (at most 60), the worst
       ``g_port[7].u_fifo.u_write_gray_sync.g_bit[6].g_stage[2].u_stage/CLK``;
       core_clk's port registers within 25.6 ps of their mean (at most 40)
       and ring_clk's within 53.2 ps (at most 200); scan_clk's within
       230.6 ps (at most 500)
   * - electrical
     - fail
     - 618 pins over the 320 ps slew limit at SS (540 at TT, 513 at FF), the
       worst ``wire14399/A`` (1.258 ns) and the B2 input of port 7's line A
       test mux (1.114 ns); 2 hold buffers of the ECO over their capacitance
       limit (``hold33375/Y`` 35.2 fF, ``hold33381/Y`` 28.8 fF, at most
       23.04)
   * - ir
     - fail
     - VDD 2.436% (17.1 mV), VSS 2.260% (15.8 mV), at most 2, both at the
       centre of partition 0
   * - drc
     - fail
     - M7.W.2: 139 markers on the macro grid's 1.0 um M7 straps (record of
       run ``top_drc_9``); 801 of 4,005 windows run

The worst setup path
--------------------

From ``timing/400g/SS/setup.rpt``: the write pointer register's output
passes seven hold buffers (HB4xp67) and one inverter, 0.864 ns, against the
0.6 ns maximum delay. Four of the buffers (``hold33376`` to ``hold33379``)
come from the ECO's shift hold session, which times shift mode alone: in
shift mode the synchronizer's first stage is clocked 230.6 ps after the mean
scan_clk arrival at SS (this flop is the worst of scan_clk's port registers), so the
crossing needs hold delay there that its functional bound cannot hold. The
other three come from the tree stage's hold repair. Without the ECO (run
``top_final_9``) the worst setup was port 2's write bus at -365.8 ps.
