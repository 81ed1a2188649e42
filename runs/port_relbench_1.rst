The partition's bench at a release
==================================

Run ``port_relbench_1``: ``signoff run signoff/bmtx_port.toml --only
design,bench,coverage,mutants -j 4`` on commit 8ef2c2b, sources only, once
as configured (the top's bench as the design's bench, the partition's own
bench at its pins as ``[[extra_bench]]``) and once with the two swapped.
At a release only the design's bench counts for mutants.

.. list-table::
   :header-rows: 1

   * - figure
     - as configured
     - swapped
   * - bench runs, time
     - 12, 50.8 s (over 40 s, on a loaded machine)
     - 5, 1.95 s
   * - lines and branches, both benches
     - 100%, 99.3%
     - 100%, 99.3%
   * - lines and branches, design's bench alone
     - 100.0%, 99.3%
     - 99.8%, 99.0%
   * - mutants, both benches
     - 26 of 30 (86.7%)
     - 26 of 30 (86.7%)
   * - mutants, design's bench alone
     - 76.7%
     - 86.7%
   * - control mutants
     - 20 of 20
     - 20 of 20
   * - survivors
     - 14, 19, 26, 27
     - 14, 19, 26, 27
   * - bench figures (line rate, window)
     - 99.998%, 1044.2 to 4044.2 ns
     - none

Mutant 27 was proved equivalent in run ``port_signoff_1`` but stayed
undecided in both of these runs, whose proof logs are empty, as after a
time-out on a loaded machine. Both runs therefore count 26 of 30, which is
exactly the bar.

The swap would pass the release's mutant bar with no margin, but the
partition's bench prints no line-rate or window figure and has no 400G
workload run for the power check, and the gate-level check would run its
five runs instead of the top bench's twelve. The swap is not taken. The
release of the partition stays open (``port_mutants_release``). Gate-level
simulation and power were not run on the swapped configuration.
