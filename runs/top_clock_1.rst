core_clk on placement estimates and on the routed extraction
=============================================================

Run ``top_clock_1``: sessions of one corner (SS, 400g) on the databases of
run ``top_route_3``, which read the arrival of every core_clk register
clock pin once with placement estimates of the wires and once with the
extraction of the routed top (``6_final.spef``). The registers are grouped
in areas of 100 um in x, and in y as south of the lower partitions (S, the
fabric registers), between the rows (M) and north of the upper partitions
(N). The scripts were diagnostics outside the flow and are not kept.

Cause
-----

The tree builds and trims core_clk on placement estimates, and the router
then gives its nets other loads. On the same database both readings agree
to within 10 ps for most single nets, but the line stages between the areas
see up to 35% more capacitance routed (12.5 fF estimated against 17 fF on a
stage net near the corridor), and the difference adds up along the 20 to 25
buffers in series that feed an area. The areas between the partition rows,
west of the notch, come out 22 to 40 ps later than estimated, and the east
end of the south band 22 to 34 ps earlier. Their means then lie 119 ps
apart, against 56 ps estimated, and one area spreads by 128 ps inside
itself (730.9 to 858.7 ps).

Changing the clock wire model does not help. With the resistance and
capacitance of M5 (the flow's setting), M6, M7 or 8 ohm and 0.16 fF per um,
the estimated area means move by at most 10 ps. Estimates from the global
route's guides, read back in another session, put every area about 200 ps
earlier than the extraction and are not usable for trimming either.

.. list-table::
   :header-rows: 1

   * - area (x from, band)
     - registers
     - estimated mean (ps)
     - routed mean (ps)
     - routed range (ps)
   * - 0 um, M
     - 338
     - 788.2
     - 774.8
     - 766.6 to 789.1
   * - 100 um, M
     - 690
     - 797.3
     - 818.6
     - 769.6 to 865.1
   * - 200 um, M
     - 627
     - 798.0
     - 823.9
     - 776.7 to 858.0
   * - 300 um, M
     - 388
     - 797.0
     - 837.4
     - 730.9 to 858.7
   * - 0 um, S
     - 342
     - 754.2
     - 765.0
     - 759.8 to 769.4
   * - 400 um, S
     - 286
     - 754.0
     - 747.4
     - 741.1 to 756.4
   * - 800 um, S
     - 278
     - 751.6
     - 717.8
     - 711.7 to 735.2

The spread of the south band (711.7 to 769.4 ps) is the 57.6 ps that
sign-off reads as the skew of the core port registers, and the total range
is the 153.4 ps of core_clk skew in the clock report of run
``top_route_3``.

Next
----

Trimming the areas on the routed extraction, as a clock step of the routed
ECO stage, would take out the area means and the band's tilt; the spread
inside the middle areas needs fewer buffers in series ahead of them. Neither
is done yet.
