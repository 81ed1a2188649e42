Logic and constraint checks of the mended top without its ECO
=============================================================

Run ``top_logic_9``: ``signoff run signoff/bmtx.toml --only
size,equiv,rtl,structure,crossings,sdc,constrained,exceptions -j 4 --out
build/signoff/top_logic_9`` on commit 5ad42da, on the final database of run
``top_final_9`` (routed top of run ``top_route_9``, RTL 79da1eb, finished
without its ECO) and its synthesized netlist, beside the detailed route of
the routed ECO (run ``top_eco_7``). 21:49 to 22:06 UTC for the logic checks,
44 minutes for the constraint checks.

Result: SIGNOFF PARTIAL, 8 of 8 checks pass.

.. list-table::
   :header-rows: 1

   * - check
     - items
     - notes printed by sign-off
   * - size
     - 2 of 2
     - cells inside bmtx_port are not counted; 12,617 synthesized cells
   * - equiv
     - 6 of 6
     - compared only with scan_en = 0; the 42 scan outputs are not compared
   * - structure
     - 6 of 6
     -
   * - rtl
     - 6 of 6
     - compared only with scan_en = 0; the 42 scan outputs are not compared
   * - crossings
     - 13 of 13
     - crossings inside the FIFO macro are not seen; shift mode was not
       searched; listed and not verified: ``u_port*.reg_status[0]``,
       ``u_ring.access_address``, ``scan_in*``; structure only
   * - constrained
     - 26 of 26
     - 65,682 timed endpoints
   * - exceptions
     - 3 of 3
     - 30 exceptions over 2,064 endpoints
   * - sdc
     - 47 of 47
     - largest max delay 7.4 ns

The routed ECO changes the netlist (Vt swaps, hold and trim buffers), so
these figures hold for the database without it; the checks were not run on
an ECO'd database here.
