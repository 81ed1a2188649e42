Partition rebuilt on a new machine
==================================

Run ``port_route_7``: ``make port-final port-gds port-abstract`` with 8
threads from an empty build folder on a new machine, on commit f4a7019
(partition RTL, flow and constraints as in run ``port_route_6``), then
``signoff run signoff/bmtx_port.toml -j 4`` from a checkout of commit
a0f870a, whose partition bench has the read-bound check of commit ac2392e.
The build took 89 minutes, 32 of them in detailed routing (15.6 GB at its
peak); sign-off took 116 minutes beside the top's placement, tree and
routing.

The rebuild gives the figures of run ``port_route_6`` exactly, and
sign-off's record check finds all 18 recorded figures within 2% of
``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - port_route_6 (73197dc)
     - port_route_7 (f4a7019)
   * - cells synthesized, placed
     - 42,174, 45,886
     - 42,174, 45,886
   * - setup, sign-off, 400g SS
     - +8.6 ps
     - +8.6 ps
   * - hold, sign-off, FF
     - +6.5 ps
     - +6.5 ps
   * - die (sign-off)
     - 108.43 x 108.54 um
     - 108.432 x 108.540 um (11,769 um2)
   * - utilization, SLVT share
     - 55.1%, 12.5%
     - 55.1%, 12.5%
   * - IR drop, clock skew
     - 0.518%, 21.0 ps
     - 0.518%, 21.0 ps
   * - mutants (with the partition bench), control
     - 27 of 30 (port_signoff_1), 20 of 20
     - 26 of 30 (86.7%), 20 of 20
   * - sign-off verdict
     - OPEN (mutants), PASS in port_signoff_1
     - PASS

Sign-off
--------

::

  PASS  mutants      2 of 2 items passed, 6932 s
        note: all: 76.7% by the design's own bench alone, which is what binds at a release
  PASS  bench        15 of 15 items passed, 5839 s
        note: the runs took 48 s in all; over 40 s makes gatesim and mutants slow
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS bmtx_port: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

Mutant 27, which run ``port_signoff_1`` proved equivalent, stayed
undecided again, so 26 of 30 are caught with one proved equivalent. The
survivors are 14, 19, 26 and 27, as in run ``port_relbench_1``; the new
read-bound check catches none of them. The bench's 48 s were measured
beside the top's tree stage and global route (8 threads).

Hand-off views
--------------

``make handoff-port`` with 4 threads, on a copy of this build in a
worktree of its own, wrote the partition's views and read each back:

::

  handoff sta bmtx_port 400g slow: netlist, SPEF and SDC read, clocks 1, setup 8.7 ps, hold 25.7 ps, bmtx_port_400g_slow.lib read with 831 pins and 1213 arc sets
  handoff sta bmtx_port 400g fast: netlist, SPEF and SDC read, clocks 1, setup 201.6 ps, hold 6.5 ps, bmtx_port_400g_fast.lib read with 831 pins and 1213 arc sets
  handoff sta bmtx_port shift fast: netlist, SPEF and SDC read, clocks 1, setup 762.0 ps, hold 6.5 ps, bmtx_port_shift_fast.lib read with 831 pins and 1213 arc sets
  handoff lef bmtx_port: 108.432 x 108.540 um, 831 pins as in the netlist, VDD and VSS, 12 obstructions
  handoff gds bmtx_port: read, layout 108.432 x 108.540 um within 108.432 x 108.54 um, 152 cells below the top

All nine Liberty sessions (400g, 200g and shift at slow, typical and
fast) read back; the SPEF is one extraction for every corner, since the kit
has one set of extraction rules.

Scan shift
----------

``make port-scan-sim`` on the routed netlist of this build, 3 threads:

::

  chain 0: PASS, 1520 flops, not inverted, 4819 bits compared
  chain 1: PASS, 1521 flops, inverted, 4818 bits compared
  chain 2: PASS, 1521 flops, inverted, 4818 bits compared
  chain 3: PASS, 1521 flops, inverted, 4818 bits compared
  scan shift: PASS
