Routed ECO of the mended top, stopped in its route
==================================================

Run ``top_eco_6``: ``make top-eco-route`` on 8 threads on the routed top of
run ``top_route_9`` (RTL 79da1eb). A first start on commit b53fded stopped
in the ECO's hold repair; the second, on the flow of commit ddd26fd,
repaired and then stopped in its detailed route. No routed ECO database
exists.

The hold repair
---------------

The first start stopped at the first end of the hold repair (15:47 UTC):

::

  [ERROR RSZ-3009] insert_buffer failed on drvr_pin '_07096_/Y'.

with ``[WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified``.
The end was ``wdata_in[51]`` of payload macro 4 of port 6, whose driver,
the inverter ``_07096_``, has that macro pin as its only load. The ECO kept
the partitions and macros unchanged (do-not-touch), so the resizer found no
load to put delay ahead of, and stopped instead of skipping the end. The
worst hold ends of the routed top at 400g FF are such macro data inputs
(ports 4 and 6, to -16.0 ps). Commit ddd26fd releases the partitions and
macros before the hold repair of the ECO and of its shift session; each is
placed FIRM and has no other master, so a hold cell ahead of its pin changes
neither.

Repair stages of the second start
---------------------------------

Figures of the repair sessions, both corners loaded, on estimated
parasitics for the new nets (est.):

.. list-table::
   :header-rows: 1

   * - step
     - result
   * - slew
     - 188 buffers and 35 sizings on 416 nets; 49 nets with a kept load
       left out
   * - setup, faster Vt alone
     - 778 swaps, WNS -324.9 to -223.1 ps, 645 to 510 ends (port 2's write
       bus to its payload macro 4)
   * - hold, 8 ps setup margin
     - 139 buffers, 734 ends, worst -1.8 ps after
   * - forwarded clocks
     - ports 0, 1 and 2 take 6, 4 and 3 delay buffers: PCS setup at SS
       -154.1, -133.9 and -23.3 ps to -64.5, -74.2 and +21.3 ps; port 3 none,
       its fast-corner PCS hold being -13.9 ps (setup -125.3 ps)
   * - shift hold
     - 184 buffers, -190.4 ps (``u_port0/scan_in[3]``) to +10.1 ps
   * - nets to route again
     - 676 (ECO), 16 (forwarded clocks), 333 (shift)

The route
---------

The detailed route started at 16:09 and stopped at 16:39, in its 0th
iteration after 50% of the die with 3,299 violations counted so far:

::

  [ERROR DRT-1231] Pin g_port\[2\].u_fab_in.data_stage\[0\]\[291\]$_DFF_P_/SE does not have access point

The flop stands at (274.10, 2.16) um in the row of port 2's fabric input
stage. Compared with ``5_2_route.odb``, no instance within 6 um of it
changed master or place, and its scan-enable net (``net20606``, driven by
``fanout20617``) has the same 21 pins and its wire. ``pin_access`` in a
session of its own on ``5_3_eco_shift.odb`` gives every signal pin of the
top a preferred access point, this SE pin included, so the router's
workers lose the access point after pin access; the count of unique
instances rose from 309 to 328 with the ECO's Vt swaps and new cells.
The cause is not found. Run ``top_eco_2`` stopped with the same message
on another scan flop, where a hold cell had been sized up and moved under
the pin; here nothing moved near it.

What was not run
----------------

The ECO route, its checks, and a final stage or sign-off of an ECO'd top.
The final stage and sign-off of this RTL's top were run on the routed
database without the ECO (run ``top_final_9``).
