Partition signed off with the read-order check
==============================================

Run ``port_signoff_1``: ``signoff run signoff/bmtx_port.toml -j 6 --record``
from a checkout of commit b88a43f, on the routed partition of run
``port_route_6`` (RTL of commit 73197dc). Between the two, the RTL, the
partition flow and its constraints are unchanged. What changed is the
partition bench, which now checks the read order of the interface (Payload
reads) at the partition's pins, and the rule that it checks. Sign-off took
57 minutes on a machine shared with the top's detailed routing.

Cause
-----

Run ``port_route_6`` was open on its mutants alone (24 of 30, bar 26).
Survivors 11 and 15 change only the order in which the scheduler reads FIFO
entries ahead of their beats, which the top's bench cannot see. A check of
that order at the partition's pins catches both, but as first written it
failed 229 of 51,334 reads on the RTL. In each of them an entry ends a frame
below byte 39 without bit 7 behind an entry that does the same, and the
scheduler's held flag counts no first byte in it.

Two ways were open: hold such an entry back in the RTL, or count it as the
scheduler does. With the held flag changed, the top's bench failed run
``test=short`` seed 5 (port 3 started a 40-byte frame behind a 64-byte one
with a gap of 24 bytes where the rule gives 8). The beat that starts the
frame begun in the previous entry reads that entry anyway, so reading it
ahead costs nothing. The rule was changed instead (commit cb08885):
specification (Payload read lead), Bourke-MTX partition pipeline (Window and
payload reads) and the interface now count it as holding no first byte, and
the check follows. The RTL stays at commit 73197dc.

Result
------

::

  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed
  PASS  slack        45 of 45 items passed
  PASS  clocks       15 of 15 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  SIGNOFF PASS bmtx_port: 27 passed; not applicable: frozen, macros,
  antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - port_route_6
     - port_signoff_1
   * - mutants, all modules
     - 24 of 30 (80%)
     - 27 of 30 (90%), 2 more proved equivalent
   * - mutants, control logic
     - 20 of 20
     - 20 of 20
   * - verdict
     - OPEN (mutants)
     - PASS

The survivors are 14, 19 and 26; their reasons are in signoff/pending (row
``port_mutants_release``). Mutant 27, undecided before, is now proved
equivalent. Every other figure is that of run ``port_route_6``: setup +8.6
ps and hold +6.5 ps, coverage 100% of lines and 99.3% of branches, IR drop
0.518%, clock skew 21.0 ps, 11,769 um2 of die. The bench's runs took 36.5 s
in this run.

An earlier sign-off of commit cb08885 gave the same mutant figures and failed
only because the pending row of the mutants was still listed.

Not covered
-----------

At a release, sign-off counts the design's own bench alone, which for this
partition is the top's bench where the partition stands. The partition's
mutants reach 80% there, below the bar of 85%, so a release run would not
pass as the configuration stands (row ``port_mutants_release``).
