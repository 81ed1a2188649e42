Bourke-MTX design review
========================

Each fault of the Bourke-MTX architecture below is shown by a failing case
and listed with its severity, its fix and the test or run that covers it. A
check marked not yet run does not exist yet.

DR1 to DR10 come from a review of the architecture against the requirements
before design work, which worked concrete cases through it (area and pin
counts against the floorplan, timing budgets across boundaries and corners,
the clock and power plans, and the hazards of the design). DR11 to DR15 come
from a second review of the fixed architecture, and DR16 from the same kind
of review of the whole-word reads of the end-offset macro. Faults that could
not be shown with a failing case are not listed.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - failing case
     - severity
     - fix
     - covered by
   * - DR1
     - A 100-byte frame ends at byte 19 of an entry and the fabric pauses.
       Bytes 20 to 39 would start a frame that does not exist, so stale
       bytes go out inside the next frame with a good FCS, or the port
       underruns. Frames under 40 bytes could not be sent.
     - high
     - End offset 63 marks an entry with no end, and bit 7 of ``fab_end``
       marks the bytes after the end as empty. Frames of 1 to 9,596 bytes
       are accepted.
     - cases run with pauses after every end offset and frames of 1 to 59
       bytes (cases pause_ends, pause_ends_long_a, pause_ends_long_b,
       short_a and short_b, which pass in run bench_rtl)
   * - DR2
     - Back-to-back 64-byte frames with a prefetching read control and a
       three-stage skid reach the PCS 10 to 12 cycles after their read,
       against a limit of 8.
     - high
     - The partition owns the read side. The end-offset macro is read ahead
       into the skid buffer and the schedule runs on it. The entry that
       holds a frame's first byte is read at most 2 cycles before the beat
       that places that byte, as Bourke-MTX partition pipeline (Latency)
       derives, and the payload read lead of one entry takes the other
       entries earlier.
     - latency assertion in the partition, active in all bench runs, with
       cases b2b_60 and b2b_40 (back-to-back 40-byte frames, one entry
       each). The twelve runs pass with the bound of 8 on the RTL of the
       lead (run bench_dr16). With the bound lowered to 7 in a trial build
       on the eleven runs of commit ad31fee, ten of them failed it, and
       cases b2b_60 and b2b_40 alone reached 7 cycles. No run record repeats
       the trial on the RTL of the lead
   * - DR3
     - A port reset also resets the clock mux, both gates close and the
       port's synchronous reset never sees an edge. Stale entries go out
       with a good FCS.
     - high
     - ``port_clk_N`` runs through all resets. The mux enables have no
       reset, and a port reset forces the select to lineA ahead of the
       synchronizers.
     - resets run, each port reset alone in mid-traffic, and the four-state
       simulation. The resets run passes in runs bench_rtl and bench_dr16.
       The four-state simulation is part of continuous integration, and no
       run record gives its result
   * - DR4
     - A core reset in the middle of a 1,500-byte frame makes the port
       underrun and discard up to the next end, which drops the first new
       frame.
     - high
     - A read-side reset reaches the partition as a restart that ends the
       frame, counts it and clears the discard state.
     - resets run, core reset in mid-frame and a frame in the first cycle
       after ``fab_ready_N`` rises (passes in run bench_rtl), and restart
       run, a core reset swept in steps of 0.4 cycles over a long frame and
       the padded frame behind it, with all counters of port 0 read in full
       (passes in run bench_dr16)
   * - DR5
     - A rate change lands while a frame is still in the pipeline and the
       frame leaves on two clocks. A ring reset returns all ports to 400G
       under 200G traffic.
     - high
     - The applied rate is a port register cleared only by port reset. The
       port drains to the PCS before the mux switches.
     - rate-switch run, ring reset alone under 200G traffic in the resets
       run (both pass in run bench_rtl). The first start after each change
       is timed to the beat, and the 200G run returns to 400G in the middle
       of long frames (passes in run bench_dr16)
   * - DR6
     - A read of a port in reset never gets its acknowledge and the ring
       hangs. With a toggle handshake the first access after reset completes
       on a stale acknowledge.
     - high
     - The ring node answers an access to a port in reset itself. The
       crossing is a four-phase handshake, and neither reset leaves it on a
       stale acknowledge.
     - ring run, access to a port in reset, across a reset edge and in the
       first cycle after reset (passes in run bench_rtl)
   * - DR7
     - In mode shift the clock mux registers run on line clocks that the
       mode does not time, and stitched into a chain they break it.
     - high
     - A test mux on every clock pin puts ``scan_clk`` on the mux registers
       in shift, and they stay out of the chains.
     - sign-off timing in mode shift, scan shift simulation. The scan shift
       simulation passes on all 42 chains of the routed top of run
       top_route_1 (52,790 scan flops). Sign-off of the routed top of run
       top_route_3 misses hold in shift by 47.8 ps at SS (est.), and the
       tree stage of run top_route_4 has no failing endpoint in shift at SS
       and misses by 15.4 ps at FF (est.)
   * - DR8
     - The corridor was sized at 45 wires per um including M2. On M4 and M6
       it carries about 24, so five PCS buses need about 75 um and the short
       arm overflows.
     - high
     - The corridor is sized on M4 and M6, its cells have a separate band,
       and H follows from the short-arm height.
     - global route overflow of the top at first placement, floorplan check
       in CI. The floorplan check runs in CI for the partition only. The
       global route of the top ends without overflow in run top_gr_13, after
       21 extra iterations, and the turn of the PCS buses at the notch corner
       is sized below its need in Bourke-MTX specification (Routing
       channels)
   * - DR9
     - At H = 340 um the horizontal notch edge is 272 um, too short for three
       partitions and two channels (294 um, est.).
     - medium
     - H is at least 368 um (est.). The side-by-side width of the eight
       partitions was corrected to 804 um (est.).
     - floorplan script of the top, which takes H from the partition's
       abstract. In run top_gr_11 this need sets H = 443.34 um, with three
       partitions of 108.49 um and two channels of 10.8 um (347.1 um,
       derived) under the horizontal notch edge of 0.8H (354.7 um). Runs
       top_gr_12 and top_route_3 keep that floorplan
   * - DR10
     - The top's 15,000 cells left out about five hold buffers at each of
       3,296 macro inputs and the PCS bus repeaters, 17,000 to 27,000 cells
       in all.
     - medium
     - The top is planned at 15,000 cells synthesized and about 25,000
       placed, with room for about 2,000 hold buffers per port.
     - cell count by stage in the runs table. The top's logic synthesizes to
       12,687 cells (run top_gr_11). Its tree stage holds 45,865 cells in run
       top_route_4, over the plan's 25,000, and 10,203 of the 45,496 of
       commit 977128c are fabric hold cells (run top_gr_13)
   * - DR11
     - An error character in place of the terminate leaves the PCS in its
       error state, which a start block does not leave (IEEE 802.3
       Clause 82, transmit state diagram), so the next good frame is lost.
     - high
     - The word before the terminate's word carries error characters and the
       terminate is always sent. Underrun and reset aborts end the same way.
     - cases run with an error frame followed at once by a good frame (cases
       error_b2b and error_ends) and underrun run, both passing in run
       bench_rtl. The underrun run also stalls frames before their last
       entry (passes in run bench_dr16)
   * - DR12
     - An 81-byte frame from entry 0 and a 30-byte frame that starts in
       entry 3 need three FIFO entries in one output beat, but the rotator
       window held two.
     - high
     - Three-entry rotator window, with a second byte select for the next
       frame.
     - cases run, case review_81_30 (passes in run bench_rtl)
   * - DR13
     - The PCS had no clock to capture ``pcs_data_N`` with, since
       ``port_clk_N`` exists only inside the block and lags the lineA pin by
       about 555 to 620 ps.
     - high
     - Output ``pcs_clk_N`` beside each PCS bus, a generated clock on it, and
       the PCS outputs constrained against it for setup and hold.
     - sign-off timing in modes 400g and 200g, rate-switch run with phases
       measured on ``pcs_clk_N``. The rate-switch run passes in runs
       bench_rtl and bench_dr16, and on the routed netlists of run
       top_route_1 at zero delay (run top_gatesim_2). Sign-off of the routed
       top of run top_route_3 misses the PCS outputs by 121.7 ps at 400g SS
       (port 1, est.), against 704.6 ps in run top_route_1. Still open and
       listed under top_signoff
   * - DR14
     - With four ports in the short arm the farthest port lay about 446 um
       from its clock pins, beyond the 320 um of the clock estimate (about
       618 to 683 ps against 600 ps, est.).
     - high
     - Three ports in the short arm and two in the long arm west of the
       notch. The farthest sink is about 344 um away (est.), and 397.1 um
       (derived) on the floorplan of run top_gr_11, as Bourke-MTX
       specification (Clock structure) gives.
     - clock insertion delay measured on the routed top (make
       top-clock-report). Run top_route_3 meets the target, with port_clk
       insertion at most 479.3 ps (port 3, 400g SS) and skew at most
       56.9 ps (est.), where run top_route_1 read 613.0 ps at port 0. The
       row top_clock_targets stays open on the core_clk skew
   * - DR15
     - The 8-cycle latency derivation left out padding, which adds beats
       between a read and the next frame's first byte when two frames share
       an entry.
     - high
     - The derivation includes padding and three-entry beats. The entry that
       holds a frame's first byte is read again before the beat that places
       it, and is freed only then.
     - latency assertion in the partition (all bench runs), cases run with
       case review_1_40 (a 1-byte frame sharing its entry with the next
       frame), passing in run bench_rtl
   * - DR16
     - At either rate a frame ends in an entry whose first bytes go out in the
       beat of its terminate, the rest of that entry is empty, the next frame
       is ready, and the gap rule puts its start word in that beat. The beat
       needs both the end entry and the next frame's first entry, but the
       payload macros give one read a cycle, so the start goes to word 0 of the
       next beat and D is cleared. Before the word reads of the end-offset
       macro, +test=boundary_mixed +seed=36 fails this way at port 1. A 90-byte
       frame ends at byte 5 of entry 47 (end byte 0x85), its terminate is byte
       18 of the beat, and the 3,210-byte frame behind it, whose fourth entry
       was written 75.8 ns before, starts 22 bytes after the terminate instead
       of 6. The word reads of the end-offset macro do not remove this. With
       them, +test=boundary_mixed fails this way for seeds 1, 12, 13 and 36 of
       1 to 60, against 26 failing seeds before, and with the read pointer
       stepping one entry a cycle (commit df8fc59) seeds 33 and 37 fail this
       way too. Seed 13 is the seed of the bench's boundary run, which passed
       before. Every beat of a running frame needs one new entry, and the first
       entry of a frame is read at most one cycle before its beat, so no cycle
       is free for the second read while frames follow each other without an
       idle beat. In seed 13 before the change, the long frame ahead of the
       failing pair ran one payload entry ahead of its beats, so its
       terminate's beat found the end entry already read. With the word reads
       it runs without that lead.
     - high
     - A payload read lead of one entry, as Bourke-MTX specification (Payload
       read lead) gives. A payload read can name every entry that the lookahead
       has passed, and a cycle whose read no beat needs reads ahead, up to
       three entries past the cursor, also an entry that holds a frame's first
       byte, which the age check reads again before its start. A running frame
       then reads each entry one beat before its use, and the beat of this case
       reads only the next frame's first entry. The window keeps its four
       slots. Traffic whose entries outnumber its beats, such as a run of
       81-byte frames that each end with bit 7 set, still uses up the reads and
       starts late, since one read a cycle cannot keep up with it. That remains
       open against the start rule of Bourke-MTX interface (Start threshold and
       underrun).
     - boundary run, which goes on with boundary_mixed seeds 1, 12, 33, 36
       and 37 after seed 13. Each fails this way on the RTL of commit
       391810c and passes with the lead, and seeds 1 to 200 pass at 200G
       (run bench_dr16). Cases end_beat_second and end_beat_first at 400G
       and 200G in the cases run, and late_start_second and
       late_start_first in the cases runs of both benches, generated cases
       of this kind (the end entry as the beat's second and as its first
       entry) compared with the model. The cases pass with and without the
       lead, because a case starts from an empty FIFO and its reads run
       ahead while its first frame waits, and so do boundary_mixed400 seeds
       1 to 200 and boundary400 seeds 1 to 40, so the fault is shown at 200G
       only. The limit of one read a cycle has no test in the run list
       (probe in run bench_dr16)
