Partition with the payload read lead
====================================

Run ``port_route_6``: ``make port-final port-gds port-abstract`` with 8
threads from an empty build folder on the RTL of the payload read lead
(commit 58b90e4, RTL of 73197dc, which fixes design review DR16), then
``signoff run signoff/bmtx_port.toml -j 6 --record`` from a checkout of
commit ec3d321, whose partition RTL, flow and constraints are the same. The
build took 83 minutes, 31 of them in detailed routing (16.0 GB at its
peak); sign-off took 70 minutes on a machine shared with the top's run.

.. list-table::
   :header-rows: 1

   * - figure
     - port_route_5 (df8fc59)
     - port_route_6 (73197dc)
   * - cells synthesized, flops
     - 42,212, 6,080
     - 42,174, 6,083
   * - setup at global route (ps)
     - -15.8
     - -10.3
   * - setup after the routed ECO (ps, flow)
     - +8.2
     - +8.6
   * - setup, sign-off, 400g SS (ps)
     - +8.2
     - +8.6
   * - hold, sign-off, FF (ps)
     - +6.4
     - +6.5
   * - router violations
     - 0
     - 0
   * - die (sign-off)
     - 11,775 um2
     - 11,769 um2 (108.43 x 108.54 um), goal 12,000
   * - utilization, SLVT share
     - 55.2%, 11.9%
     - 55.1%, 12.5%
   * - sign-off verdict
     - FAIL (DR16: bench, coverage, mutants, gatesim; record)
     - OPEN (mutants)

Sign-off
--------

::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       15 of 15 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  OPEN  mutants      1 of 2 items passed
        fail all: 80 % (at least 85), 24 of 30 caught (1 others proved equivalent)
  SIGNOFF OPEN bmtx_port (not signed off): 26 passed; open: mutants

Every check but the mutants passes. Coverage is 100% of lines and 99.3% of
branches, the line rate 99.998%, the static IR drop 0.518% with ideal
supplies at the partition's pins, clock skew 21.0 ps and clock-pin slew
25.6 ps. The mutant check catches 24 of 30 over all modules (bar 26) and 20
of 20 in control logic. The six survivors (11, 14, 15, 19, 26, 27) and why
no check at the pins catches them are in signoff/pending; a check of the
read order that would catch 11 and 15 fails on this RTL in one case of the
specification's rule (row ``port_read_order``).

The bench's runs took 47 s in all on the shared machine, over the 40 s of
the specification (row ``bench_time``). Sign-off wrote this run's figures to
``runs/signoff.csv``.

Picture: ``port_route_6.png``.
