DRC of the mended top without its ECO
=====================================

Run ``top_drc_9``: ``signoff run signoff/bmtx.toml --only drc -j 4 --out
build/signoff/top_drc_9`` on commit 5ad42da, on the GDS of run
``top_final_9`` (routed top of run ``top_route_9``, RTL 79da1eb, without
its ECO), beside the routed ECO's detailed route. 5,488 s.

Result: drc fails, 3 of 4 items pass. The deck ran on 801 of the die's
4,005 windows; the FIFO macros are black boxes taken as their LEF pins;
505,625 markers lie in 18 rules that stock blocks break too and are not
judged.

::

  fail rule/M7.W.2: 139 of 'Max. horizontal width of M7 : 640nm' at
  (840.07, 66.78) in bmtx, (361.20, 66.78) in bmtx, (365.20, 66.78) in bmtx
  and 136 more; stock blocks have none

The markers read from the windows' reports are polygons 1.0 um wide and 26
to 29 um tall over the FIFO macros, for example (317.338, 52.48) to
(318.338, 81.08) um: the M7 straps of the macro grid, which
``flow/top/pdn.tcl`` draws 1.0 um wide (``add_pdn_stripe -grid ram -layer
M7 -width 1.0``). The same rule fails with the same count on the top after
its routed ECO (run ``top_signoff_10``). The fix, straps of at most 0.64 um,
changes the floorplan's grid and takes a new run of the whole top; it is not
made here.
