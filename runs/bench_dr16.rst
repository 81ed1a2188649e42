Payload read lead on RTL
========================

Run ``bench_dr16``: the RTL of commit 73197dc (payload read lead, design
review DR16) with the run lists and cases of commit 58b90e4, against the RTL
of commit 391810c. Sign-off ran ``--only lock,design,bench,coverage,mutants``
for ``bmtx_port`` and for ``bmtx`` with 4 jobs. The seed sweeps used the
sign-off command's own Verilator 5.046 build of the top bench, run alone per
seed with ``+verilator+seed+1 +period_ns=0.8``, and the partition's own bench
built the same way.

Cause and fix
-------------

A frame that ends in an entry whose first bytes go out in the beat of its
terminate, with the rest of the entry empty, needs that entry and the next
frame's first entry in one beat when the gap rule puts the next start word
there. The scheduler read one entry a cycle and a running frame read each
entry in the cycle of its own beat, so the start slipped a beat and D was
cleared. Traces of ``boundary_mixed`` seeds 12, 13 and 36 showed two ways in
which the reads had lost their lead. Entries that hold a frame's first byte
were never read ahead, so the cycles before a run of short frames made no
read at all. Entries were read only once their end offsets had landed, so a
long frame that started on entries the fabric had just written ran without a
lead to its end. The fix reads ahead in every cycle that nothing else claims,
first-byte entries last, and lets reads name every entry that the lookahead
has passed.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - RTL of 391810c
     - RTL of 73197dc
   * - ``boundary_mixed`` seeds 1 to 60, 200G
     - 54 pass (1, 12, 13, 33, 36 and 37 start late)
     - 60 pass
   * - ``boundary_mixed`` seeds 61 to 200, 200G
     - 115 pass
     - 140 pass
   * - ``boundary_mixed400`` seeds 1 to 200, ``boundary400`` seeds 1 to 40
     - all pass
     - all pass
   * - top bench run list (sign-off)
     - 11 of 12, the boundary run failing on seed 13
     - 12 of 12, the boundary run with seeds 1, 12, 33, 36 and 37 added
   * - boundary run with one added seed (each of 1, 12, 33, 36, 37)
     - each fails on its added seed
     - each passes
   * - partition bench, the five runs of its sign-off list
     - 5 of 5 (not in sign-off)
     - 5 of 5
   * - partition bench, traffic seeds 1 to 40, restart and cases200 seeds 1
       to 20
     - 78 of 80 (traffic seeds 2 and 14 fail)
     - 78 of 80, the same two failures
   * - coverage, ``bmtx_port``
     - not run here (not counted while the boundary run fails)
     - 100% of lines, 99.3% of branches
   * - mutants, ``bmtx_port``
     - not run here (not counted while the boundary run fails)
     - 24 of 30 (1 proved equivalent, bar 26), control 20 of 20 (5
       proved equivalent, bar 14)
   * - mutants, ``bmtx``
     - 27 of 30 and 15 of 20 (run ``top_mutants_1``, older RTL)
     - 26 of 30 (7 equivalent, bar 26), control 15 of 20 (2 equivalent, bar
       14)
   * - flops in synthesis (``make port-synth``)
     - 6,080
     - 6,083
   * - cells and area in synthesis
     - 42,212, 5,377.8 um2
     - 42,174, 5,371.3 um2

Sign-off timed the runs at 41 s for ``bmtx`` and 42 s for ``bmtx_port``,
over the 40 s of the specification, on a machine that a routing job shared.
The five added seeds take about 1.5 s each.

Mutant survivors of ``bmtx``: 2 (a constant bit in ``beat_place`` in the
logic of ``beat_first_end``), 15 (a synchronizer stage clock inverted), 18
(the test clock of the core clock's test mux), 36 (bit 1 of the start's
read offset stuck at 0), and in control 95 (the CRC unit's reset held off in
the ring acknowledge), 99 and 110 (two statistics increments), 104
(``tail_fcs`` stuck at 1) and 109 (``present[0]`` stuck at 1 in
``ended_first``). Survivor 36 is new. With the reads ahead, the entry that a
start reads in its own cycle is nearly always in the window already, so no
run reaches a start that reads the third or fourth entry from the cursor.
The survivors of ``bmtx_port`` are listed under its mutants row of the
pending list.

Probes
------

A copy of the partition's bench checked that each payload read names an
entry at most three past the cursor of the beat that ``pcs_data`` carries
seven cycles later (Bourke-MTX interface, Payload reads). In 36 runs
(traffic seeds 1 to 20, restart seeds 1 to 10, cases, cases200 seeds 1 to
5) 637,184 reads whose beat carries frame bytes were checked, the largest
distance was 3 and none was over. The check was not tried against a design
that breaks the bound.

A case file outside the run list, twenty 81-byte frames that each end with
bit 7 set (60 entries in 53 beats), fails the partition bench's beat compare
at both rates. The seventh frame starts late with the lead, and the fifth
without it.

The 400G tests and the end-beat cases came with the bench of branch
bench400, merged after the sign-off runs above. Their figures come from the
same Verilator build of the merged bench against both RTLs. Sign-off then
ran again on the merge (commit 0e7760c) for both configurations with the
same result: every bench run passes, coverage of ``bmtx_port`` is 100% of
lines and 99.3% of branches, and the mutant counts and survivors are the
same. The runs took 50 s for each configuration.

Not run
-------

Layout and timing of the partition with the change, gate-level simulation
and the four-state simulation.
