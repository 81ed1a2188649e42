Partition of the mended RTL signed off in one run
=================================================

Run ``port_signoff_2``: ``signoff run signoff/bmtx_port.toml -j 6 --record``
from the checkout of commit 2972d73, on the routed partition of run
``port_route_8`` (RTL of commit 79da1eb, build unchanged since). The
partition bench's run list holds traffic seeds 1, 2, 3 and 14, burst seed 4
and reset_answer seed 1 beside cases, cases200 and restart. Sign-off took
74 minutes, beside the top's floorplan, placement and tree stages (8
threads).

Cause
-----

In run ``port_route_8`` every check but rtl passed. That check had read the
RTL a second time through its optimised path, on a machine loaded with the
top's detailed route, and left 1,036 registers unmatched. Alone on the same
build it passed, so the whole run was repeated on a machine with the
partition's sign-off as the only heavy job beside the top's earlier stages.
The rtl check passed there after 38 minutes, in its first read.

Result
------

::

  PASS  rtl          6 of 6 items passed, 2259 s
          note: not a full proof: 4 of 18706 compare points rest on 20000
          random cycles (u_sched.frame_length[0], u_sched.frame_length[1],
          u_sched.frame_length[2] and 1 more)
  PASS  bench        15 of 15 items passed, 3304 s
          note: the runs took 49 s in all; over 40 s makes gatesim and
          mutants slow
  PASS  gatesim      24 of 24 items passed, 3982 s
  PASS  coverage     3 of 3 items passed, 3990 s
  PASS  ir           2 of 2 items passed, 4047 s
  PASS  mutants      2 of 2 items passed, 4426 s
          note: all: 76.7% by the design's own bench alone, which is what
          binds at a release
  SIGNOFF PASS bmtx_port: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - port_route_8
     - port_signoff_2
   * - verdict
     - FAIL on rtl (1,036 of 6,085 registers unmatched)
     - PASS
   * - rtl registers proved
     - 6,106 of 6,110 in a run of its own
     - as alone, 4 compare points on random cycles
   * - setup, hold (ps)
     - +15.2, +6.8
     - +15.2, +6.8
   * - mutants, all / control
     - 26 of 30, 20 of 20
     - 26 of 30 (86.7%), 20 of 20
   * - coverage, lines / branches
     - 100%, 99.3%
     - 100%, 99.3%
   * - IR drop, power
     - 0.501%, 27.0 mW
     - 0.501%, 27.0 mW
   * - bench time
     - 49 s
     - 49 s

The survivors are 15, 20, 27 and 28, as in ``port_route_8``. By the top's
bench alone 76.7% of the mutants are caught, under the release bar (row
``port_mutants_release``). The bench's runs took 49 s against 40 s, a
slowness note only (row ``bench_time``). The figures were written to
``runs/signoff.csv``.

Not checked here: antenna (the kit has no antenna rules), and the release
bars, since the run is no release.
