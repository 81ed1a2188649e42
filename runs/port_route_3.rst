Partition routed with the scheduler fix, the synthesis that keeps register names, and the ECO stage
===================================================================================================

Run ``port_route_3``: ``make port-final port-gds`` (8 threads) at commit
d37dc59 with the setup margin of 20 ps, then the ECO stage again at
``flow/port/eco.tcl`` of commit fb9465e, which also swaps the launching
flop's Vt. The whole flow took about 50 minutes, detailed routing 25 of
them. ``signoff run signoff/bmtx_port.toml --record`` then judged the
layout in all three modes.

Synthesis now runs ``synth -nofsm -nordff``. State machine recoding had
renamed ``u_sched.phase`` and ``u_sched.tail_kind`` to one-hot flops, and a
ROM read port had taken the flop on its address (the CRC preset table) and
returned it unnamed behind the table. The equivalence check paired flops by
name, so 36 registers read as different; with both passes off, 5,907 of
5,911 registers prove equal and the last four match on random runs. The
synthesized netlist has 40,952 cells (41,275 before).

The info update of the scheduler (``u_sched.beat_byte`` to
``u_sched.info[*]`` and ``cursor``, 28 levels of SLVT logic) is the
critical path. It read -1.0 ps after the tree and -17.2 ps at global route,
and -1.7 ps on one endpoint (``cursor[4]_reg``) after routing. The ECO
stage, which only swaps cells to a faster Vt on the routed database,
found every combinational cell on that path already in SLVT; with the
launching flop allowed too it swapped 7 cells in four rounds and closed at
+4.5 ps without touching a wire.

.. list-table::
   :header-rows: 1

   * - stage
     - cells
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - utilization
     - SLVT
   * - floorplan (synthesized netlist)
     - 40,952
     - +36.9
     - 0
     - +11.7
     - 51.9%
     - 11.3%
   * - placement
     - 42,924
     - -65.5
     - -6.60
     - +15.1
     - 53.3%
     - 7.9%
   * - clock tree and repair
     - 44,094
     - -1.0
     - -0.002
     - +12.0
     - 54.8%
     - 11.5%
   * - global route and repair
     - 44,368
     - -17.2
     - -0.37
     - +12.0
     - 55.1%
     - 13.1%
   * - routed, extracted
     - 44,368
     - -1.7
     - -0.002
     - +5.8
     - 55.1%
     - 13.1%
   * - after the ECO stage
     - 44,368
     - +4.5
     - 0
     - +5.8
     - 55.1%
     - 13.1%

``make port-scan-sim`` flushed all four chains of the routed netlist (PASS,
5,898 scan flops, 1,474 or 1,475 a chain, two of them inverted). Global routing
had no overflow (27.9% of the resources used); detailed
routing ended with no violation and no antenna. The partition's own clock
tree has 140 to 184 ps of insertion and 43 ps of skew at SS.

Sign-off::

    PASS  slack        45 of 45 items passed
    PASS  rtl          5907 of 5911 registers' next states proved equal to the RTL;
                       0 differences from the RTL in 64 random runs of 20000 cycles
    PASS  ir           0.459% (VDD), 0.473% (VSS), at most 1
    PASS  drc, lvs, routing, grid, ir, power, gatesim (24 of 24), crossings
    OPEN  mutants      23 of 30 caught (1 others proved equivalent), bar 26
    figures: setup_slack_ns=0.004526 hold_slack_ns=0.007567 power_mw=26.299
             synth_cells=40952 cell_area_um2=6021.2
    SIGNOFF OPEN bmtx_port (not signed off): 25 passed; open: mutants

The figures were written to ``runs/signoff.csv``. The LVS check has no
device deck for ASAP7 and traced the metal to the cells' pins; the IR
check used ideal supplies at the 20 pin shapes on M6 (VDD and VSS each).
Mutants stay open: the survivors and their arguments are in
``signoff/pending``, none of them proved.
