Static IR drop of the top at its FIFO macros
============================================

Run ``top_ir_1``: ``analyze_power_grid`` on the top's grid with the layer
resistances, supply voltage and instance powers of sign-off's IR check of
run ``top_route_3``, fed from the M9 supply pins. That check put 8.1 mW on
each FIFO macro. The script is a diagnostic outside the repository. On the
routed database of run ``top_route_3`` it gives exactly sign-off's figure
for VDD (44.0 mV, 6.28%). On floorplan databases the standard cells are not
placed, so only the macros carry current, and the figures are estimates.
The new grid was built with ``make top-floorplan`` on 4 threads.

Cause
-----

The solver puts a macro's current on one node, which is tied through
1 mOhm to the centre of each M4 pin line of the rail. The lines run across
the 8.36 um macro. From there the current runs along M4 to the macro grid's M5
straps, up to the top's M6, and then along M6 to the nearest of the top's
M7 pairs, which lie every 21.6 um and so miss most macros by up to 12 um.
Once that was cut short by M7 straps over each macro (an intermediate
grid), the worst drop moved to the long arm's macros midway between two M9
pairs, 21.6 um along M8 from either. The best macros of the new grid still
drop 6 to 7 mV, which is the part of the macros' own connection that the
upper layers do not reach.

::

  previous grid  VDD worst 43.4 mV  g_port[1].u_fifo.g_payload[2].u_ram.u_macro
  intermediate   VDD worst 20.9 mV  g_port[4].u_fifo.u_end_ram.u_macro
  new grid       VDD worst 12.1 mV  g_port[7].u_fifo.g_payload[3].u_ram.u_macro
  new grid       VSS worst 13.1 mV  g_port[1].u_fifo.g_payload[3].u_ram.u_macro

Fix
---

The macro grid has two M7 pairs (1.0 um wide, 4.0 um pitch) over each
macro, joined to M6 and M8. The top's M8 and M9 straps are at 10.8 and
21.6 um instead of 21.6 and 43.2 um. M8 and M9 carry no signals, and the
new M7 lies over the macros only, so the corridor and the channels keep
their tracks. No strap was added on M6, so the notch edge is as before.
``check_supplies`` passes in the stage log.

.. list-table::
   :header-rows: 1

   * - database and grid
     - VDD worst
     - VSS worst
   * - routed, run ``top_route_3`` (sign-off, with cells)
     - 44.0 mV, 6.28%
     - 41.6 mV, 5.95%
   * - routed, run ``top_route_3`` (this diagnostic, with cells)
     - 44.0 mV, 6.28%
     - not run
   * - floorplan, previous grid
     - 43.4 mV, 6.20%
     - 41.1 mV, 5.88%
   * - floorplan, macro M7 and M8 at 10.8 um only
     - 20.9 mV, 2.99%
     - not run
   * - floorplan, new grid
     - 12.1 mV, 1.72%
     - 13.1 mV, 1.87%

Not checked
-----------

The margin to the 2% of the top is small (1.9 mV on VDD, 0.9 mV on VSS),
and the cells are left out. On the routed database they added 0.6 mV at
the worst macro, so a routed sign-off can come close to the limit on VSS.
The figures rest on the 8.1 mW per macro of sign-off's IR check, and the
1.2 mW of the specification was not run. No placement, routing, DRC or
sign-off was run with the new grid, so its effect on routing and the new
vias' spacing are not checked. The intermediate grid was run for VDD only,
and a run with the macro M7 alone was stopped. The diagnostic needs 5.9 GB
on a floorplan database and 7.0 GB on the routed one.
