Start on issued entries and the answer under a port reset, on RTL
=================================================================

Run ``bench_mend_1``: the RTL of commit 79da1eb against that of commit
73197dc, in Verilator 5.046 builds of both benches outside the build folder
(the bench sources of commit 7828780 for the scheduler's trials, then the
tests of commit 8292618). Each run was started alone per seed, four to six
at a time on a machine shared with the partition's layout.

Underrun at a start
-------------------

The partition bench's traffic seeds 2 and 14 cut a frame at byte 40 with an
error word although the fabric wrote it without a stall:

::

  40366.500 ns: BENCH FAIL: frame 4187 of epoch 0 (1437 bytes, first entry 88 byte 0) ends wrongly: error word at byte 40, terminate after 48 bytes at line byte 1503464
  28809.350 ns: BENCH FAIL: STAT 3 and 5 read 28 and 0, 27 and 0 expected with 0 more in either

The scheduler counted a frame ready when its fourth entry's end-offset read
was issued, in the beat of a terminate and in the idle beat that holds a
deferred start word, while the beats after a start test only landed entries
for an underrun. An issued read lands four cycles after it is decided, and
entries written a cycle apart can be decided in one read or in reads a
cycle apart, so the second entry could still be on its way in the beat
after the start.

A first trial counted landed entries alone. Traffic seeds 1 to 40 passed,
but the cases run then started the second frame of ``late_start_second`` one
beat late (107 beat mismatches, first at beat 28 word 3), so the issued count
stays. The mend lets a start on issued entries go only when the fourth entry
lands two beats before the beat that first uses it, from two more flag
vectors of the skid view (entries landing in one and in two cycles), as
Bourke-MTX partition pipeline (Frame machine) describes.

Answer under a port reset
-------------------------

``bmtx_port_regs`` cleared ``reg_status`` and ``reg_rdata`` with ``reg_ack``
three ``port_clk`` stages after the pin, and the ring node loads the answer
on its two-stage copy of ``reg_ack`` while its own two-stage copy of the pin
is still low. Status and data now have no reset and change only when the
next access is answered.

Tests
-----

Each new test fails on the RTL of 73197dc:

::

  top, underrun seed 6 then burst:  [6502.183 ns] BENCH FAIL: port 1: frame 468 (port 1, 107 bytes, good, epoch 1, fabric pause of 7 cycles after its entry 0) started at 6500.579 ns seen as abort
  top, ring seed 9 then reset_read: [20305.598 ns] BENCH FAIL: port 3 STAT 1 read with port reset 23.2 ns after the header: status 0 data 0000, status 0 data 00ad or status 1 data 0000 expected
  partition, burst seed 4:          5590.800 ns: BENCH FAIL: frame 226 of epoch 57 (60 bytes, first entry 2 byte 0) ends wrongly: error word at byte 40, terminate after 48 bytes
  partition, reset_answer seed 1:   76.400 ns: BENCH FAIL: answer 00040 changes to 00000 while its request is still held (rst_n low)

Counted through, reset_read fails at 51 of its 80 reads on the old RTL (port
3 at 25 of 40 delays, 23.2 to 28.2 ns after the header). On the new RTL port
3 has 34 reads served and 6 answered in reset.

.. list-table::
   :header-rows: 1

   * - check
     - RTL of 73197dc
     - RTL of 79da1eb
   * - partition bench, run list of sign-off (9 runs with traffic seeds 2
       and 14, burst seed 4 and reset_answer seed 1)
     - 5 of 9 (traffic 2 and 14, burst, reset_answer fail)
     - 9 of 9
   * - partition bench, traffic seeds 1 to 40
     - 38 of 40
     - 40 of 40
   * - partition bench, burst and reset_answer seeds 1 to 20
     - 0 of 40
     - 40 of 40
   * - top bench, twelve runs of sign-off with the burst and reset_read
       parts
     - 10 of 12
     - 12 of 12
   * - top burst seeds 1 to 8, reset_read seeds 1 to 4
     - burst fails in 7 of 8 seeds
     - all pass
   * - ``boundary_mixed`` seeds 1 to 200 (200G), ``boundary_mixed400`` 1 to
       200, ``boundary400`` 1 to 40
     - all pass (run bench_dr16)
     - all pass
   * - workload seed 1, line rate
     - 99.998% (run port_route_6)
     - 99.995% or more on every port
   * - lint, four-state simulation
     - pass
     - pass

What was not shown
------------------

The top's burst part shows the start fault only at 200G with a pause of 5 to
10 cycles behind a frame's first entry, and the partition's burst shows it
at 400G only when the bench holds the write pointer's first synchronizer
stage at three edges in a row. Two cases seen at the top's pins (port 2 at
200G, a 56-byte frame starting at byte 39 of an entry, and port 7, a
217-byte frame) were not reproduced. The partition bench's traffic test
still lets any stalled frame end as an underrun. These stand in
``signoff/pending`` (row ``port_bench_stall_rule``). With the two added
parts the top bench's twelve runs took 41.2 s in sign-off's bench check on a
loaded machine, against 38.2 s without them on the same RTL, over the 40 s
of the specification (row ``bench_time``).
