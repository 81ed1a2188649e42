Mended top finished without its ECO, signed off in part
=======================================================

Run ``top_final_9``: ``make top-final top-gds top-final-image
TOP_FINAL_SOURCE=5_2_route`` on 8 threads, on the routed top of run
``top_route_9`` (RTL 79da1eb, partition views of run ``port_route_8``),
since the routed ECO of run ``top_eco_6`` stopped in its route. The final
stage (fill, extraction, netlists, SPEF) ran on the flow of commit ddd26fd
from 18:31 to 18:43 UTC; its GDS stage then failed on the warning filter
and passed again on commit 99dc0fd, which lets through KLayout's warning for
routing blockages (M6 with purpose BLK, which has no GDS layer).

Sign-off ran in two parts with their own output folders, on commit 99dc0fd:

- ``signoff run signoff/bmtx.toml --only placement,macros,grid,parasitics,corners,slack,clocks,electrical,lvs -j 4``
- ``signoff run signoff/bmtx.toml --only routing,antenna,ir,gatesim -j 4``

Function checks other than gatesim are those of run ``top_function_1`` on
the same RTL.

Result
------

.. list-table::
   :header-rows: 1

   * - check
     - status
     - figures
   * - placement
     - pass
     - 45,829 cells placed, 522,708 fill cells; utilization 28.9%
   * - macros
     - pass
     - 11 of 11 items
   * - grid
     - pass
     - 7 of 7 items
   * - parasitics
     - pass
     - 3 of 3 items
   * - corners
     - pass
     - 14 of 14 items
   * - lvs
     - pass
     - 7 of 7 items (no device extracted: the kit has no LVS deck; the
       macros are black boxes and the partitions traced to their pins)
   * - slack
     - fail
     - see below
   * - clocks
     - fail
     - core_clk's port registers up to 72.8 ps from the mean at SS, 55.6 ps
       at TT and 44.7 ps at FF (at most 40; 1,244 of 2,648 over at SS);
       clock slew 97.1 ps at TT on 13 pins (at most 60), the worst a stage
       of port 7's write pointer synchronizer
   * - electrical
     - fail
     - 1,006 pins over the 320 ps slew limit at SS (644 at TT, 555 at FF),
       the worst ``wire14399/A`` at 1.256 ns
   * - gatesim
     - pass
     - 24 of 24: the 12 bench runs on the synthesized and on the final
       netlist, from three random starts and from all ones
   * - antenna
     - N/A
     - the kit has no antenna rules
   * - routing
     - pass
     - 6 of 6 items: the technology LEF's rules hold and every net is
       routed with no open or short; 2,023,867 um of wire
   * - ir
     - fail
     - static drop with ideal supplies over the 41 M9 pin shapes of each
       net: VDD 2.436% (17.1 mV), VSS 2.260% (15.8 mV), at most 2%; both
       worst at the centre of partition 0 (190.3, 339.0 um)

Slack, worst of each mode and corner (ps), with the endpoints that miss:

.. list-table::
   :header-rows: 1

   * - mode
     - setup SS
     - setup TT
     - setup FF
     - hold SS
     - hold TT
     - hold FF
   * - 400g
     - -365.8 (1,352)
     - -190.4 (68)
     - -66.4 (5)
     - -15.1 (3)
     - -12.5 (6)
     - -16.0 (33)
   * - 200g
     - -365.8 (1,351)
     - -190.4 (68)
     - -66.4
     - -15.1 (3)
     - -12.5
     - -16.0
   * - shift
     - +96.4
     - +218.1
     - +282.7
     - -204.5 (44)
     - -180.4 (70)
     - -163.6 (132)

The worst setup path runs from port 2's fabric input stage to its payload
macro 4 (``wdata_in[3]``), the write bus routed round partition 2 as in
earlier runs; the PCS outputs of port 0 miss by 154.1 ps at SS (170 of
2,912 output ends), 96.8 ps at TT and 58.6 ps at FF. Hold at 400g FF misses
at payload macro data inputs of ports 4 and 6 and at fabric scan inputs;
in shift at partition 0's scan inputs (``scan_in[3]`` to
``u_port0/scan_in[3]``, -204.5 ps at SS). Paths through the FIFO macros
rest on their typical-only timing view, and the partitions are timed by
their Liberty views, so these figures are estimates.

Against the routed ECO of run ``top_eco_3`` (RTL before the mends), which
gave -104.1 ps of setup and +4.2 ps of hold at 400g and a core_clk spread of
24.2 ps, each miss here is one that a step of the routed ECO works on
(slew, setup by a faster Vt, hold, shift hold, the core_clk trim, the
forwarded clocks); no ECO step is in this database.

Not run: the logic checks (size, equiv, rtl, structure, crossings), power,
drc, the timing constraint checks (sdc, constrained, exceptions), rebuilt,
levels, goals, faults and record, and the project's own reports (flat
timing, clock report, channels, scan flush, rate-switch run on the routed
netlists).

``runs/top_final_9.png`` pictures the routed metal of this database (made
by ``make top-gds-image``, ``flow/top/gds_image.py`` on ``6_final.gds``):
the top cell's wires and supply grid on M2 (light blue) to M7 (violet),
with the partitions and the FIFO macros, which have no layout in the kit,
as frames. The placement picture of ``flow/top/image.py`` draws cells,
macros and partitions, which neither routing nor the final stage moves, so
it is the one of run ``top_route_8``.

Report excerpt of sign-off (both parts)::

  PASS  placement    4 of 4 items passed, 109 s
  PASS  grid         7 of 7 items passed, 632 s
  PASS  parasitics   3 of 3 items passed, 673 s
  FAIL  electrical   10 of 19 items passed, 674 s
  FAIL  slack        36 of 54 items passed, 674 s
  PASS  corners      14 of 14 items passed, 674 s
  PASS  lvs          7 of 7 items passed, 941 s
  PASS  macros       11 of 11 items passed, 947 s
  FAIL  clocks       12 of 21 items passed, 2609 s
  N/A   antenna      the kit has no antenna rules
  PASS  gatesim      24 of 24 items passed, 3430 s
  FAIL  ir           0 of 2 items passed, 4167 s
          fail drop/VDD: 2.436 % (at most 2), 17.1 mV at u_port0 (190.341, 339.033)
          fail drop/VSS: 2.2604 % (at most 2), 15.8 mV at u_port0 (190.341, 339.417)
  PASS  routing      6 of 6 items passed, 4416 s
