Fabric inputs at one corner a session
=====================================

Run ``top_hold_1``: the tree stage database of run ``top_gr_8`` (flow of
commit 9fb0cd5) timed and repaired in OpenROAD sessions of one corner
each, 400g, placement parasitics, 2 to 4 threads. The sessions load the
project's SDC, so the fabric ports get the budget of the locked limits
(``fab_*`` inputs 0 to 400 ps after the mean core_clk arrival). All
figures are estimates.

Before any change
-----------------

The flow repairs hold with both corners loaded and reads the fabric inputs
as met. With one corner loaded, as in sign-off, most of them miss:

.. list-table::
   :header-rows: 1

   * - port
     - hold at FF, worst / median (ps)
     - setup at SS, worst / median (ps)
   * - 0
     - -31.9 / -26.8
     - -31.6 / +78.8
   * - 1
     - -34.6 / -26.1
     - -39.4 / +78.9
   * - 2
     - -2.5 / +7.2
     - -40.2 / -28.6
   * - 3
     - -35.9 / -23.8
     - -31.2 / +75.4
   * - 4
     - -29.3 / -22.2
     - -32.4 / +74.2
   * - 5
     - -28.7 / -23.3
     - -27.0 / +77.5
   * - 6
     - -35.4 / -1.6
     - -34.9 / -20.4
   * - 7
     - -32.6 / -26.6
     - -32.7 / +79.3

The worst hold path, ``fab_data_3[3]`` to its first register, has the
input referenced to a register 12 ps below the core_clk mean at FF (485.0
ps with the 5% early derate) and the capturing register at 565.5 ps with
the late derate, so the data must take 83.8 ps. It takes 48 ps, through
one HB4xp67 that the two-corner repair had put there. The fabric registers
themselves lie within -10.0 to +9.6 ps of the mean at FF and SS (mean
522.6 ps at FF, 797.3 ps at SS), so the tree is balanced; the miss comes
from the derate on an insertion delay of about 520 ps at FF and 800 ps at
SS. At SS the same derates take 129 ps from the setup budget, which leaves
224 ps for the path from pin to register.

Hold repair at FF alone
-----------------------

``repair_timing -hold -hold_margin 5`` in a session of the fast corner
alone inserted 4,154 buffers and met hold on all 2,632 fabric inputs
(+5.6 ps). A session of the slow corner alone then read -192.4 ps of setup
on them (TNS -409.9 ns), since a delay cell gives about three times its
fast-corner delay at SS: 84 ps at FF cost about 250 ps at SS, against the
224 ps that remain. ``repair_timing -setup`` at SS made no progress in 12
minutes and was stopped. The repair was not taken into the flow.

Cause and next step
-------------------

With the locked budget of 0 to 400 ps, the fabric inputs close at both
corners only with a shorter core_clk tree: the derates cost about 10% of
the insertion delay at each corner, and the delay that hold needs at FF
must fit the setup budget at SS. The tree runs from the core_clk pin on
the west edge to the east end of the long arm (about 750 um) and is
balanced to its slowest area (839 to 900 ps at SS). A root in the middle
of the fabric edge halves the longest line; this is not yet built.
