Top routed on the signed-off partition
======================================

Run ``top_route_3``: the build of run ``top_gr_12`` (flow of commit
465d012, partition of run ``port_route_6``) taken on with ``make
top-route`` on 8 threads, then ``make top-final top-gds
TOP_FINAL_SOURCE=5_2_route``, so without the routed ECO stage, and
``signoff run signoff/bmtx.toml --only
placement,routing,grid,parasitics,slack,clocks,electrical,ir,lvs -j 8`` from
a checkout of commit 465d012. DRC and the function checks were left out to
keep the run short. The tree-stage fixes of run ``top_gr_13`` are not in
this build.

Detailed routing took 95 minutes (31.1 GB at its peak) and ended with no
violation and no antenna violation. The final stage and the GDS merge took
14 minutes.

Timing
------

Sign-off, one mode and corner a session, extracted layout:

::

  fail setup/400g/SS: -0.29306 ns, g_port[2].u_fab_in.data_stage[0][789]$_DFF_P_/QN
       to g_port[2].u_fifo.g_payload[2].u_ram.u_macro/wdata_in[21]; 180 of 18954 endpoints miss
  fail output_setup/400g/SS: -0.12172 ns, u_port1/pcs_data[160] to pcs_data_1[160];
       199 of 2912 endpoints miss
  fail hold/400g/FF: -0.008892 ns, ... to g_port[6].u_fifo.g_payload[4].u_ram.u_macro/wdata_in[33];
       103 of 18632 endpoints miss
  fail hold/shift/SS: -0.047819 ns, scan_in[0] to u_port0/scan_in[0]; 713 of 18876 endpoints miss
  fail slew/400g/SS: 895 pins over; worst wire14463/A 1.134 ns (at most 0.32)

Setup misses where the global route found the short arm's passages
crowded, as the specification's Routing channels predict. Port 2's write
bus reaches its payload macros 293.1 ps late at SS, over repeaters whose
input slew is up to 1.13 ns on the longer ways that the router took. The PCS
outputs of ports 0 and 1 miss by 110.7 and 121.7 ps at SS, those of port 3
by 37.8 ps, and the bounded path into port 0's select synchronizer by 147.7
ps (these three from the flow's own check of ``5_2_route``, one corner a
session, which read the same -293.1 ps). Hold misses are small at FF (-8.9 ps at macro data pins, which the
routed ECO stage would repair).

Clocks
------

``make top-clock-report`` on the final database with its SPEF:

.. list-table::
   :header-rows: 1

   * - figure (target)
     - 400g SS
     - 400g FF
   * - core_clk skew (80 ps)
     - 153.4
     - 107.7
   * - core_clk insertion
     - 711.7 to 865.1
     - 462.3 to 570.0
   * - fabric registers more than 30 ps from the core_clk mean
     - 928 of 2,648
     - 383
   * - port_clk insertion, worst port (600 ps)
     - 479.3 (port 3)
     - 310.8 (port 3)
   * - port_clk skew, worst port (100 ps)
     - 56.9 (port 7)
     - 51.2 (port 6)
   * - ring_clk skew
     - 144.8
     - 101.3

The port_clk targets are met. The core_clk tree, balanced at the tree stage
on placement estimates of its wires, misses its skew target by 73.4 ps at
SS once routed; run ``top_gr_12`` saw the same at global route.

Sign-off's own clock check fails on the registers of port paths, which it
holds within 40 ps of the core_clk mean (57.6 ps at SS, 486 of 2,648 fabric
registers over), and on nine ring_clk pins with 71.5 ps of slew at TT
against 60 ps.

IR drop
-------

::

  fail drop/VDD: 6.282 % (at most 2), 44 mV at g_port[1].u_fifo.g_payload[2].u_ram.u_macro
  fail drop/VSS: 5.9464 % (at most 2), 41.6 mV at g_port[1].u_fifo.u_end_ram.u_macro

The M8 pairs across the macro rows bring the drop at the northern macros of
port 1 from 16.3% and 17.5% (run ``top_route_1``) to 6.3% and 5.9%, still
three times the top's 2%.

LVS
---

Sign-off's LVS passes (7 of 7 items), so the short of VDD to three PCS
control pins at the notch strap of run ``top_route_1`` is gone.

Not finished or not run
-----------------------

Sign-off's routing check had not finished after 72 minutes, when the run
was stopped, so it has no verdict. DRC, the function checks, gatesim, power
and mutants were not run, nor the routed ECO stage or flat timing.
