Top of the start and register-answer mends
==========================================

Run ``top_route_7``: ``make top-route`` on 8 threads on commit 79da1eb (top
RTL and flow as in run ``top_route_6``), with the partition views of run
``port_route_8``, beside that partition's sign-off. Synthesis to global
route took 1 h 37 min. The detailed route was stopped in its eleventh
iteration, after 2 h 6 min, because it no longer converged.

The larger partition (108.81 x 108.81 um, 0.38 um wider and 0.27 um taller
than in run ``port_route_7``) widens the die the floorplan derives from it
to 889.92 x 444.96 um, a bounding box of 395,980 um2 against 400,000, with
the channels at 10.8 um as before. Every other floorplan rule is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - top_route_6 (RTL 73197dc)
     - top_route_7 (RTL 79da1eb)
   * - die
     - 886.68 x 443.34 um
     - 889.92 x 444.96 um
   * - cells at the tree stage
     - 45,865
     - 45,885
   * - tree stage, setup and hold (stage figures, both corners loaded)
     - -160.3 ps, +15.0 ps
     - -173.9 ps, +15.0 ps
   * - global route, extra iterations, overflow
     - 19, 0
     - 18, 0
   * - global route, demand
     - 3,506,953 of 31,466,179 (11.15%)
     - 3,523,759 of 31,690,239 (11.12%)
   * - global route, setup WNS and TNS at 400g SS
     - -361.7 ps, -170.75 ns
     - -338.7 ps, -175.25 ns

At global route the worst paths are the same families as before: the PCS
outputs of ports 0, 1 and 3 (-338.7 ps, figures that mix corners on the
forwarded clocks), port 2's write bus to its payload macros (-181.8 ps), the
register ring's address into ports 6 and 7 against its 1.2 ns bound
(-109.9 ps) and the core reset's synchronizer of port 0 (-101.0 ps).

Detailed route
--------------

::

  iteration 0   12,930 violations   47 min 55 s
  iteration 1    1,978 violations   52 min 41 s
  iteration 2    1,335 violations
  iteration 3      216 violations
  iterations 4 to 9   159, 151, 148, 148, 147, 147

Run ``top_route_6`` on the same flow went from 15,053 to 0 in eight
iterations (56 after its fourth). Here about 147 violations stay from the
sixth iteration on, so the run was stopped at 03:45 in its eleventh (about
31.5 GB at its peak, beside the partition's sign-off in its first 52 min
and a CI run after that). The router writes its violation report only at its end, so
where and of which kind they are was not read. The rows that differ from
run ``top_route_6`` are the partition outline, 0.38 um wider and 0.27 um
taller, with the die, the partition placement and the macro rows derived
from it, so the partition pins and the macro pins near them are the first
places to look. No routed database, extraction, ECO, final stage or
sign-off of this top exists.
