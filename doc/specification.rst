Bourke-MTX specification
========================

Bourke-MTX is the transmit packer of eight 400GbE ports in a 51.2 Tb/s
switch ASIC, which holds sixteen of these blocks. For each port it takes
Ethernet frames from the egress fabric into a transmit FIFO and sends them to
the port's PCS as a 400GMII-style stream of 40-byte beats, with preamble, SFD,
padding, FCS and inter-frame gap added. Each port runs at 400 Gb/s or at
200 Gb/s. The block is built in ASAP7 and timed at the slow corner (SS,
0.63 V, 100 C) for a 1.25 GHz port clock.

The FIFO of each port sits at the top level. It is written from the fabric on
``core_clk`` and read on the port clock by a hardened partition, one per
port, which turns FIFO entries into beats. The pins, the registers and the
rules that a testbench checks are given in Bourke-MTX interface. Figures
marked (est.) are estimates that the first synthesis or layout replaces.

Levels and names
----------------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off configuration
   * - top
     - ``bmtx``
     - one
     - ``bmtx``
   * - partition
     - ``bmtx_port``
     - ``u_port0`` to ``u_port7``
     - ``bmtx_port``

The eight instances share one layout of ``bmtx_port``. ASAP7 rows cannot be
turned by 90 degrees, so an instance is placed in orientation N or FS
(mirrored about the x axis) only. The partition is tested in place by the
top-level testbench, and alone by a partition testbench that models the
write side and the macros of the FIFO and checks the beats, the FIFO reads
and the read pointer at the partition pins against Bourke-MTX interface.

Clock gates, synchronizers and clock test muxes are the wrappers
``bmtx_icg``, ``bmtx_sync`` and ``bmtx_clk_tmux``, and each FIFO macro is a
``bmtx_ram64x64`` around ``fakeregfile_64x64``. Synthesis keeps each wrapper
as an instance, so constraints and checks can find them by name.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - source
     - sinks
   * - ``core_clk``
     - 0.8 ns
     - switch core PLL
     - fabric input registers, FIFO write ports, write pointers, credit logic
   * - ``lineA_clk_N``
     - 0.8 ns
     - 400GbE SerDes PLL of port N
     - clock mux of port N
   * - ``lineB_clk_N``
     - 1.6 ns
     - 200GbE SerDes PLL of port N
     - clock mux of port N
   * - ``port_clk_N``
     - 0.8 or 1.6 ns
     - generated at the output of the clock mux of port N
     - FIFO read ports and pointer synchronizers of port N, partition
       ``u_portN``
   * - ``pcs_clk_N``
     - as ``port_clk_N``
     - generated on the output pin ``pcs_clk_N``
     - the PCS of port N, outside the block
   * - ``ring_clk``
     - 4.0 ns
     - management
     - ring node, register file
   * - ``scan_clk``
     - 10 ns
     - tester
     - all scan registers in mode shift

The SDC clock names are the port names, and ``port_clk_N`` is defined at the
mux output. All sources are mutually asynchronous. Uncertainty is 3% of
the period for setup and 8 ps for hold. Inside the partition the only clock
is ``port_clk``.

Modes
-----

.. list-table::
   :header-rows: 1

   * - mode
     - case analysis
     - ``port_clk_N``
     - clocks timed
   * - 400g
     - ``scan_mode`` = 0, ``scan_en`` = 0, lineB gates closed
     - 0.8 ns from ``lineA_clk_N``
     - ``core_clk``, ``ring_clk``, ``lineA_clk_N``, ``lineB_clk_N``,
       ``port_clk_N``, ``pcs_clk_N``
   * - 200g
     - ``scan_mode`` = 0, ``scan_en`` = 0, lineA gates closed
     - 1.6 ns from ``lineB_clk_N``
     - as in 400g
   * - shift
     - ``scan_mode`` = 1, ``scan_en`` = 1
     - 10 ns from ``scan_clk``
     - ``scan_clk`` on all trees

Both line clocks are timed in 400g and 200g, because each clocks one side of
the mux. Ports may run at different rates at the same time. Because no path
joins two ports, a mix of rates adds no timed path, and the two uniform modes
cover it. Scan capture is not a sign-off mode.

Port timing
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - budget
   * - ``fab_valid_N``, ``fab_data_N``, ``fab_end_N``
     - ``core_clk``
     - input delay 400 ps
   * - ``fab_credit_N``, ``fab_ready_N``
     - ``core_clk``
     - output delay 400 ps
   * - ``pcs_data_N``, ``pcs_ctl_N``
     - ``pcs_clk_N``
     - output delay 280 ps (400g) or 560 ps (200g) for setup, 0 ps for hold
   * - ``ring_in``, ``ring_out``
     - ``ring_clk``
     - input and output delay 1.6 ns
   * - ``core_rst_n``, ``ring_rst_n``, ``port_rst_n_N``
     - asynchronous
     - 1.6 ns maximum delay to each first synchronizer stage, no hold check
   * - ``scan_in``, ``scan_out``, ``scan_en``
     - ``scan_clk``
     - input and output delay 4.0 ns (shift)

Clock structure
---------------

Every clock pin (``core_clk``, ``ring_clk``, ``lineA_clk_N``,
``lineB_clk_N``) first passes a ``bmtx_clk_tmux``, which selects
``scan_clk`` while ``scan_mode`` is 1. In mode shift all trees are therefore
driven by ``scan_clk``, both inputs of each port's clock mux included.

``port_clk_N`` is the output of a glitch-free mux of the two line clocks of
port N (``bmtx_clkmux``). Each line clock passes a ``bmtx_icg``, and the two
gated clocks are combined by an OR. The enable of each gate is computed in the
clock that the gate passes, from the select and from the other gate's enable,
each through a two-stage synchronizer. A gate closes within four cycles of its
clock after the select leaves it. It opens only when the select has held its
value for a settle count of 12 cycles of that clock and the other gate is
seen closed, so two select changes close together cannot open both gates.
A change of source therefore takes at most four cycles of the old clock and
15 cycles of the new one, within the pause that Bourke-MTX interface (Rates)
allows.

.. list-table::
   :header-rows: 1

   * - change
     - close old gate
     - open new gate
     - ``port_clk_N`` held low, at most
   * - lineA to lineB
     - 4 x 0.8 ns
     - 15 x 1.6 ns
     - 27.2 ns
   * - lineB to lineA
     - 4 x 1.6 ns
     - 15 x 0.8 ns
     - 18.4 ns

The gates switch while their clock is low. Each high or low phase of
``port_clk_N`` is therefore a whole phase of one line clock, which meets the
minimum phase of Bourke-MTX interface (Rates). Both line clocks of a port
must run for its mux to change source.

``port_clk_N`` runs through all resets. The mux registers have no reset, and
from any start state the cross-coupled enables reach one open gate within the
times above. While ``port_rst_n_N`` or ``scan_mode`` is asserted, the select
is forced to lineA ahead of the synchronizers, so a port always leaves reset
at 400G and each port tree carries one clock in mode shift.

``pcs_clk_N`` is ``port_clk_N`` driven out on a separate pin beside the PCS
bus of port N, and the PCS captures ``pcs_data_N`` and ``pcs_ctl_N`` with it.
The SDC defines it as a generated clock on the output pin, and the PCS outputs
are constrained against it for setup and hold. The pin is needed because
``port_clk_N`` exists only inside the block and lags the lineA pin by about
555 to 620 ps in the plan (est.), which would leave the PCS no clock in
phase with the data, as Bourke-MTX design review (DR13) records. On the
routed top of run ``top_route_3`` the lag is at most 479.3 ps (port 3, 400g
SS, est.). It is taken from the ``port_clk_N`` tree and routed with the bus,
so clock and data reach the notch edge with similar delays.

.. list-table::
   :header-rows: 1

   * - tree
     - insertion delay
     - skew
   * - ``port_clk_N``
     - at most 600 ps from the lineA or lineB pin to every sink, macros
       included, at both rates
     - at most 100 ps
   * - ``core_clk``
     -
     - at most 80 ps

The top balances the FIFO macros, the pointer synchronizers and its other
``port_clk_N`` registers to the insertion delay inside the partition. The
farthest ``port_clk`` sink lies three partitions, two channels and the 50 um
fan-out strip from the notch. The plan put that at about 344 um (est.), with
294 um for the partitions and channels. With the partition of 108.49 um and
the channels of 10.8 um of run ``top_gr_11`` it is 3 x 108.49 + 2 x 10.8 +
50 = 397.1 um (derived). The mux position, the layers of the line clock
routes and the partition's clock pin are chosen to meet 600 ps over that
distance, and the routed top of run ``top_route_3`` meets it, as
Bourke-MTX design review (DR14) records.

Units of the top
----------------

Most cells of the placed top are added after synthesis, as hold buffers at
the macro pins, repeaters on the PCS and write buses, and clock buffers. The
counts are given under Size.

.. list-table::
   :header-rows: 1

   * - unit
     - clock
     - function
   * - ``bmtx_fab_in``
     - ``core_clk``
     - input registers at the fabric edge, and two more register stages each
       way for ports 0 to 2, whose FIFOs lie in the short arm
   * - ``bmtx_fifo``
     - ``core_clk``, ``port_clk_N``
     - six ``bmtx_ram64x64`` of 64 entries, byte write mask of the
       end-offset macro, write pointer, Gray pointer synchronizers both ways,
       credit return
   * - ``bmtx_clkmux``
     - ``lineA_clk_N``, ``lineB_clk_N``
     - test muxes and glitch-free mux of port N
   * - ``bmtx_ring``
     - ``ring_clk``
     - ring node with hop-count addressing, block registers, one four-phase
       request and acknowledge crossing per port into ``port_clk_N``
   * - ``bmtx_rst``
     - each clock
     - one reset synchronizer per domain, the reset bridge of each FIFO

``bmtx_fab_in``, ``bmtx_fifo`` and ``bmtx_clkmux`` are instantiated once per
port. The test muxes of ``core_clk`` and ``ring_clk`` sit in the top itself.

Units of the partition
----------------------

The partition contains the read side of its FIFO. Its cell count is given
under Size.

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``bmtx_port_rdctl``
     - lookahead pointer and word reads of the end-offset macro, skid buffer
       of four end-offset words (32 entries), payload read address, empty
       detection from ``wr_gray``, read pointer of freed entries
       (``rd_gray``)
   * - ``bmtx_port_sched``
     - start word (0 to 4) and deficit idle count in a one-cycle
       recurrence, start threshold, pad length, rotation amounts, payload
       read choice with its lead of one entry and reads ahead up to three
       entries past the cursor, drain before a rate change, applied rate
       (``rate_sel``)
   * - ``bmtx_port_parse``
     - capture of payload read data, start and end byte masks
   * - ``bmtx_port_crc``
     - CRC-32 in five 8-byte segment lanes combined at the last byte, the
       preset as a constant term, pad bytes, the lane that holds a frame
       boundary computed for both frames
   * - ``bmtx_port_rotate``
     - byte rotator from a three-entry window to the output position, with a
       second byte select for the next frame when two frames share a beat
   * - ``bmtx_port_encode``
     - start, preamble, SFD, pad, terminate, idle and error characters, FCS
       insertion, output register to ``pcs_data`` and ``pcs_ctl``
   * - ``bmtx_port_stats``
     - ``N_STATS`` counters of 64 bits (6 to 16 accepted, set to 6)
   * - ``bmtx_port_regs``
     - register port behind the ring crossing, requested rate, counter
       snapshot

The end-offset macro is read a word of eight entries at a time on a
lookahead pointer into the skid buffer, up to the end of the fourth word
from the cursor's word. The schedule runs on those entries alone. The
payload reads of the other five macros run one entry ahead of the beats that
use them, so the beat that ends a frame leaves its cycle's read to the next
frame's first entry (see Payload read lead). The update of the start word
and the deficit idle count is the recurrence that steers the rotator and the
CRC combine, and it must close in one 800 ps cycle.

A frame in error, an underrun and a read-side restart end a frame as
Bourke-MTX interface (Start threshold and underrun, Frames in error and
aborts) gives, and the counters are listed in Bourke-MTX interface
(Statistics counters). ``N_STATS`` is the sizing parameter of the design. It
is set to 6, the accepted value nearest the planned 25,000 cells, because the
first synthesis gave 40,617 cells at 12 and 38,950 at 6.

Lookahead and skid buffer
~~~~~~~~~~~~~~~~~~~~~~~~~

The read control keeps the lookahead ``L``, the next entry whose end offset
has not been read, and the write pointer ``W``. Both are 7-bit pointers like
those of the FIFO. The cursor ``c`` of the scheduler is the entry that holds
the next frame byte, and ``b`` is ``c`` with its three low bits cleared, the
first entry of the word that holds the cursor. The read rule and its cycles at
the partition pins are given in Bourke-MTX interface (End-offset reads). A
read takes the entries from ``L`` up to the end of word ``L[5:3]`` or up to
``W``, whichever comes first, and ``L`` advances past them. A word inside
which ``W`` had stopped is read again for the entries that ``W`` passes later.
At most one word is read a cycle, and only while ``L`` lies less than 32
entries past ``b``.

The skid buffer holds four words (256 bits). Entry e is kept in byte e[2:0] of
skid word e[4:3], so each read lands in one skid word, and a landing writes
only the ``n`` bytes that its read took. The limit of 32 entries from ``b``
keeps the buffer to the cursor's word and the three after it, so a landing
replaces only bytes of a word that lies wholly behind the cursor. Between a
read and its landing the cursor only moves forward, except at a restart,
which drops the read.

The scheduler sees the nine entries from the cursor on, which lie in the
cursor's word and the next, as the skid buffer holds them. It also sees how
many entries from the cursor on have landed and how many have been read. The
start threshold, the end of the running frame and underrun are decided from
these alone. ``end_rdata`` arrives 300 ps into the cycle, so it loads the
skid buffer and nothing else, and the read control forms the nine entries
from the skid buffer with selects on the cursor. The scheduler therefore sees
a landing one cycle after it. Bytes that a read does not take reach no
register, which keeps stale or unknown bytes of the macro out of the
schedule.
The nine entries also carry skid bytes of entries that have not landed, which
the scheduler leaves unused because its landed count excludes them.

In a long frame the cursor moves one entry a beat. A lookahead that read one
end offset a cycle could not gain on it and would keep the lead that it had at
the frame's start, four or five entries, of which about two have landed when a
beat is planned. The start threshold of the next frame reads up to six entries
from the cursor, because that frame begins at most two entries past the cursor
and its fourth entry is three further. A word read takes up to eight entries,
so the lookahead gains up to seven entries a cycle on the cursor until it
meets ``W`` or its limit of 32 entries from ``b``, which lies 25 to 32 entries
past the cursor.

At 200G the fabric writes up to two entries per port cycle, and the FIFO
fills while a long frame is sent. The lookahead then stays at its limit. The
scheduler's view in a beat comes from reads decided four cycles before,
when the cursor was four entries back, so in each beat of such a frame at
least 25 - 4 = 21 entries past the cursor have landed, against the six that
the threshold reads. At 400G the fabric writes about one entry per port
cycle, the lookahead stays at most one read behind ``W``, and the lead is
what the fabric has written ahead of the cursor.

Bourke-MTX interface (Start threshold and underrun) requires an entry to
count for the start threshold at most 20 port clock cycles after the
``core_clk`` cycle that wrote it. An entry that the threshold reads in
the beat planned in cycle s lies at most five entries past the cursor of that
cycle. The cursor moves at most four entries in a beat, so the entry lies at
most 5 + 4 x 4 = 21 entries past the cursor of cycle s - 4, in which its read
must be decided. The limit allows at least 25. The read of such an entry is
therefore not held back for room, and only ``W`` and the order of the reads
delay it. With P the port clock period, the time from the write to the beat
that counts the entry is at most 1.4 ns + 10 P:

.. list-table::
   :header-rows: 1

   * - step
     - time, at most
   * - Gray copy of the write pointer registered
     - 0.8 ns (one ``core_clk`` cycle)
   * - path to the first synchronizer stage
     - 600 ps
   * - capture in the first stage, when the edge that finds the pointer
       changing resolves to the old value
     - 2 P
   * - second and third stage, register of ``W``
     - 3 P
   * - read decided, address register, macro read, landing and the
       scheduler's view register
     - 4 P
   * - a word boundary between ``L`` and the entry (one more read)
     - P

That is 11.75 cycles at 400G (P = 0.8 ns) and 10.9 cycles at 200G
(P = 1.6 ns). The entry therefore counts within 12 and 11 cycles, under the
limit of 20.

After ``port_clk_N`` has been held low for a change of source, ``W`` can move
by up to 64 entries at once, and the lookahead needs up to five reads (a part
of a word and four words) to reach its limit. Frames start again only after
the delay of a rate change (see Rate change).

Payload read lead
~~~~~~~~~~~~~~~~~

One payload read is made per cycle. It names one entry of the five payload
macros, and the data is held in window slot ``e mod 4``, four slots of 320
bits. A read chosen in cycle r is loaded into its slot at the edge that ends
cycle r + 2, and the beat planned in cycle s takes its bytes from the slots
in cycle s + 3. The beat planned in cycle r is therefore the first that can
use the read, and the last beat that can use the entry which the read
replaces is the one planned in cycle r - 1.

A beat of a running frame takes 40 bytes from the cursor on, from the cursor's
entry ``c`` and the entry after it, so each beat needs one entry that no
earlier beat used. The read of cycle s goes to the entry that the beat of
cycle s + 1 needs first, which is ``c + 1`` when the cursor byte is 0 and
``c + 2`` otherwise. Each beat then finds its entries read in earlier cycles,
and the read of the cycle that plans it is free. In the beat that ends a
frame, that read goes to the first entry of the next frame. A beat that sends
the first bytes of the end entry and also the start word and head of the next
frame needs two entries that no earlier beat used, the end entry and the next
frame's first entry, and without the lead it has one read for both, as
Bourke-MTX design review (DR16) records.

The lead needs no extra window slot. A beat uses at most three entries,
``c`` and ``c + 1`` for its first frame and the head of a second frame in
``c + 1`` or ``c + 2``. A read goes at most three entries past the cursor.
The read of ``c + 3`` in cycle s replaces ``c - 1``, which no beat from cycle
s on uses, while a read of ``c + 4`` would replace ``c``. The window
therefore stays at four slots and no payload register is added.

A payload read can name every entry that the lookahead has passed, because
``L`` never passes ``W``. The scheduler keeps one flag for each of the six
entries from the cursor on that tells whether ``L`` has passed it, from the
issued count that it already registers for the start threshold. An entry can
thus be read two cycles before the scheduler sees its end offset, which
matters when a frame starts on entries that the fabric has only just written.

The lead is kept by the read order of Bourke-MTX partition pipeline (Window
and payload reads). An entry that the beat needs comes first, then the reads
of a start and of the frame between frames, and a cycle whose read none of
these claims reads ahead, the lowest of the three entries after the cursor
that ``L`` has passed and the window does not hold. Entries that hold no
frame's first byte are taken first, and then any. An entry behind one in which
a frame begins after an end counts as holding none, since the beat that starts
that frame reads it anyway. A running frame that has a lead keeps it, since
each beat needs one new entry and each cycle gives one read. It gains a lead
in the first cycle whose read is free, which is a pad, FCS or idle beat, a
beat whose entries were all read before, or a cycle in which the next frame
waits. The lead is spent by the beat that ends one frame
and starts the next, and the next frame gains it again at its next free read.

.. list-table::
   :header-rows: 1

   * - situation
     - payload reads
   * - first entry of a frame
     - Bound by the latency limit (see Partition pipeline and latency). A
       read ahead can take it early, and its window flags then show it as too
       old, so it is read again in the cycle of the beat that places its first
       byte or in one of the two cycles before. The read in the cycle of the
       start is that read when the lead has left it free.
   * - underrun
     - The FIFO holds nothing past ``W`` to read ahead, so the lead runs out.
       The discard reads nothing ahead, and the cycle that ends it reads the
       next frame's second entry.
   * - pause of the write side
     - ``L`` stops at ``W`` and the reads ahead stop with it. The running
       frame spends its lead and underruns if its cursor reaches ``W``. When
       writes resume, an entry can be read in the cycle after the one in which
       ``L`` passes it.
   * - ``restart`` or ``rst_n``
     - No read is chosen in a cycle with ``restart`` high. The window flags,
       the lookahead flags and ``L`` are cleared, and a read already on its
       way lands in a slot that the flags mark empty. ``rst_n`` acts one cycle
       later, since the scheduler registers it. The first frame after either
       reads its entries only once ``L`` has passed them, so no read names an
       entry written before the reset.
   * - rate change
     - The lead is counted in entries, so it is the same at both rates. The
       window and its flags hold their values while ``port_clk`` is stopped,
       and no frame starts until the change has ended. At 200G the FIFO fills
       ahead of the cursor and the window alone limits the reads ahead. At
       400G ``W`` limits them.

The following tables follow the payload reads through the beat of DR16, with s
the cycle that plans it. They give the read of each cycle with the lead and
without it, as on the RTL before the lead, in which each beat needed a
separate read. In the first example the end entry is the second entry of the
beat. It is the case of ``+test=boundary_mixed +seed=36`` at port 1 at 200G. A
frame of 86 bytes (90 with its FCS) runs from byte 0 of entry 45 to byte 5 of
entry 47 (end byte 0x85), and the 3,210-byte frame behind it starts at byte 0
of entry 48. D is 1 before the terminate.

.. list-table::
   :header-rows: 1

   * - cycle
     - beat planned
     - entries used
     - read, with the lead
     - read, without
   * - s - 3
     - end of the frame before, in entries 43 and 44, with its terminate.
       The gap rule puts the next start word in word 0 of the next beat.
     - 43, 44
     - 46, the second entry of the 86-byte frame
     - 44
   * - s - 2
     - start word in word 0, bytes 0 to 31 of entry 45
     - 45
     - 45, the first entry, 6 cycles before the PCS register
     - 45
   * - s - 1
     - bytes 32 to 71, entry 45 from byte 32 and entry 46 to byte 31
     - 45, 46
     - 47, the lead
     - 46
   * - s
     - bytes 72 to 85 (entry 46 from byte 32, entry 47 to byte 5), FCS in
       beat bytes 14 to 17, terminate in byte 18. r = 6 and D + r = 7, so the
       gap is 6 bytes and the next start word is word 3. Word 4 carries bytes
       0 to 7 of entry 48.
     - 46, 47, 48
     - 48, the first entry of the 3,210-byte frame
     - 47 and 48 both needed, so the start goes to word 0 of s + 1 and D is
       cleared (gap 22)
   * - s + 1
     - bytes 8 to 47 of the 3,210-byte frame
     - 48, 49
     - 49, without a lead until the next free read
     -

In the second example the end entry is the first entry of the beat. A frame
before it ends with bit 7 set in entry 44, and an 86-byte frame from byte 0 of
entry 45 has its start word in word 4 of that frame's last beat, so its data
fills whole beats and the cursor byte stays 0. It ends at byte 5 of entry 47
(0x85), and D is 0 or 1 before its terminate.

.. list-table::
   :header-rows: 1

   * - cycle
     - beat planned
     - entries used
     - read, with the lead
     - read, without
   * - s - 3
     - last bytes of the frame before in entry 44, terminate, start word in
       word 4
     - 43, 44
     - 45, the first entry, for the next beat
     - 44
   * - s - 2
     - bytes 0 to 39, entry 45
     - 45
     - 46
     - 45
   * - s - 1
     - bytes 40 to 79, entry 46
     - 46
     - 47, the lead
     - 46
   * - s
     - bytes 80 to 85 (entry 47 to byte 5), FCS in beat bytes 6 to 9,
       terminate in byte 10. r = 6, so the gap is 6 bytes and the next start
       word is word 2, followed by bytes 0 to 15 of entry 48.
     - 47, 48
     - 48
     - 47 and 48 both needed, start put off

Two 64-byte frames on the line (60 bytes each, packed without bit 7) do not
need two new entries in a beat. The first runs from byte 0 of entry 10 to
byte 19 of entry 11, and the second from byte 20 of entry 11 to byte 39 of
entry 12. With the first start word in word 0 of the beat planned in cycle s,
the reads are as follows.

.. list-table::
   :header-rows: 1

   * - cycle
     - beat planned
     - entries used
     - read
   * - s
     - start word 0, bytes 0 to 31 of entry 10
     - 10
     - 10, or 11 when 10 was read in one of the two cycles before
   * - s + 1
     - entry 10 from byte 32, entry 11 to byte 19, FCS in beat bytes 28 to
       31, terminate in byte 32. r = 4, so with D = 0 the gap is 8 bytes and
       the second start word is word 0 of s + 2.
     - 10, 11
     - 11, or 12 when 11 was read in cycle s
   * - s + 2
     - start word 0, entry 11 from byte 20 and entry 12 to byte 11
     - 11, 12
     - 12, or 13 with a lead. Entry 11 was read in cycle s + 1 (or s), so it
       is at most 2 cycles old and the second frame's start is 7 or 8 cycles
       after it.

One read a cycle limits the lead. A run of ready frames that needs more
entries than it has beats spends the lead and then the reads ahead, and its
starts then fall a beat late with D cleared, as in DR16. Frames of 81 bytes
that each end with bit 7 set need three entries in 2.625 beats (105 line
bytes with an average gap), so a long enough run of them starts late with
any read order. Such traffic does not meet the start rule of Bourke-MTX
interface (Start threshold and underrun), and it is listed as open in
Bourke-MTX design review (DR16).

Transmit FIFO
-------------

Each port has a FIFO of 64 entries of 40 bytes in six ``bmtx_ram64x64``
macros (64 words of 64 bits with a bit write mask, a write port on
``core_clk`` and a read port on ``port_clk_N``). Macro k (0 to 4) holds bytes
8k to 8k+7 of entry e in word e. Macro 5, the end-offset macro, holds the
``fab_end`` of eight entries in each word. Entry e is byte j = e[2:0] (bits
8j+7 to 8j) of word e[5:3], so words 0 to 7 hold all 64 entries and one read
returns the end offsets of eight consecutive entries. Address bits 5 to 3 of
both ports of macro 5 are tied to 0, and words 8 to 63 are unused.

All six macros are written in one ``core_clk`` cycle from the last input
register stage, at the write pointer e. The payload macros are written whole
at word e. Macro 5 is written at word e[5:3] with ``fab_end`` repeated in all
eight bytes and a write mask that enables byte e[2:0] alone. The mask is
needed because the other bytes of the word can hold entries that the read
side still needs. Below byte e[2:0] they are entries of the same lap. Above
it, when the FIFO is nearly full, they can be entries of the previous lap
that have not been freed (with e = 8r+5 and 62 entries in the FIFO, entry
8r+7 of the previous lap is the oldest).

Pointers are 7 bits wide (six address bits and a wrap bit) and cross between
the clocks in Gray code through three-stage synchronizers. The Gray copy of
the write pointer is registered one cycle after the write, so an entry is in
the macro before its pointer reaches the read side, where the partition sees
it as ``wr_gray``. The partition returns ``rd_gray``, the pointer of freed
entries. The credit logic counts the entries freed since the last cycle and
sends one credit on ``fab_credit_N`` in each ``core_clk`` cycle while credits
are owed. It owes 64 after reset, the full depth of the FIFO.

An entry is freed by its last payload read, or unread by the discard of an
underrun frame. An entry that holds the end of one frame and the first byte
of the next is read again before the beat that places that byte, and it is
freed only then. The partition therefore does not hold payload bytes across
the gap and padding between two frames.

End-offset words
~~~~~~~~~~~~~~~~

The read side takes the end offset of entry e from a read of word e[5:3] only
when the write pointer that it holds (``W``, the binary value of ``wr_gray``
registered once in the partition) has passed e. Byte e[2:0] was written before
the Gray copy of that pointer left ``core_clk``, and the write port does not
write it again until the entry has been freed. The byte is therefore stable at
the read edge even when ``core_clk`` writes another byte of the same word in
that cycle, because a masked write leaves the other bytes unchanged. Bytes of
entries at or past ``W`` can hold the previous lap's end offsets, end offsets
from before a reset, or a write in progress. The read side does not use them,
and it reads the word again once ``W`` has passed them. For example, with
``W`` = 8r+5 a read of word r takes at most bytes 0 to 4. ``core_clk`` may be
writing byte 5 of word r in the same cycle, and bytes 5 to 7 are taken from
later reads of word r.

This rests on the macro keeping all bits outside the write mask unchanged,
and readable on the read port, while the word is written. The simulation
model of ``fakeregfile_64x64`` does so. The views of the macro give no data on
a read and a write of one word at the same time, and a memory that replaces
it must meet this rule.

The eight entries of a word do not straddle the pointer wrap, because 64 is a
multiple of 8, and a read near the wrap needs no special case. With the
lookahead at entry 62 and ``W`` at 66 (entry 2 of the next lap), one read
takes bytes 6 and 7 of word 7 and the next takes bytes 0 and 1 of word 0.

A reset of the write side sets its pointer back to entry 0, while words 0 to
7 keep the end offsets written before it. The same reset clears the read side
(``core_rst_n`` through the reset bridge as ``restart``, ``port_rst_n_N`` as
``rst_n``), which drops the end-offset reads in flight and starts the
lookahead again at entry 0. The write side leaves reset only after the read
side (see Resets), so the read side leaves reset with ``W`` at 0 and reads word
0 only after the first entry has been written. Stale bytes of word 0 lie past
``W`` and are written again before they are taken.

While the two sides enter reset, the write pointer drops to 0. The drop
changes several Gray bits at once and can be captured as a value that is
neither pointer. The reset pin reaches the first synchronizer stage of each
side within 1.6 ns, and the write side moves its pointer at the earliest four
``core_clk`` periods (3.2 ns) after its first stage captures the pin. The
moved pointer then passes three ``port_clk_N`` stages and the register of
``W``, while the reset passes three stages to the partition pin. Counting one
more edge for a first stage that resolves late, ``restart`` or ``rst_n`` is at
the partition pin no later than the first cycle that can use the moved
pointer. ``restart`` stops the lookahead in the cycle in which it arrives.
``rst_n`` is registered once in the read control and the scheduler, so one
cycle can still decide a read from the moved pointer. That read reaches the
macro, its data is dropped and the state is cleared at the next edge, while
the PCS register, which follows ``rst_n`` directly, already sends idles.

While ``port_clk_N`` is held low for a change of source, no read is made and
``core_clk`` goes on writing. The synchronizer stages keep their last values
and capture the current pointer at the first edges after the clock returns,
so ``W`` moves by up to 64 entries at once and stays a valid pointer. The
lookahead then reads a word a cycle up to its limit. Which bytes are taken
does not depend on the rate.

Crossings
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - signals
     - from, to
     - scheme
     - bound
   * - write pointer
     - ``core_clk``, ``port_clk_N``
     - Gray code, three-stage synchronizer
     - 600 ps
   * - read pointer
     - ``port_clk_N``, ``core_clk``
     - Gray code, three-stage synchronizer
     - 600 ps
   * - ``reg_req``, ``reg_ack``
     - ``ring_clk``, ``port_clk_N`` both ways
     - four-phase handshake, a synchronizer each way
     - 1.2 ns
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - ``ring_clk``, ``port_clk_N``
     - held while the request is 1
     - 1.2 ns
   * - ``reg_status``, ``reg_rdata``
     - ``port_clk_N``, ``ring_clk``
     - held from the acknowledge to the next answer, through a port reset
     - 3.2 ns
   * - read side out of reset (FIFO reset bridge), port reset copy for the
       ring node
     - ``port_clk_N``, ``core_clk`` and ``ring_clk``
     - synchronizer
     - 1.2 ns
   * - select and enables of the clock mux
     - ``port_clk_N``, ``lineA_clk_N``, ``lineB_clk_N``
     - two-stage synchronizer
     - 1.2 ns

Each bound is a maximum delay that ignores clock latency, from the launching
register to the first synchronizer stage or capturing register, with no hold
check. The reset pins reach their synchronizers directly, under the bound
given in the port timing table.

A Gray pointer changes one bit per cycle of its source clock. The
synchronizer captures a value other than the old or the new pointer only if
two changes are in flight together, which happens when the spread of arrival
times between the pointer's bits reaches the time between two changes or the
capturing clock's period. The spread must therefore stay under the shorter of
the two periods, which is 800 ps in both directions and at both rates
(``core_clk``, and ``port_clk_N`` at 400G). The spread is at most the path
bound plus the launch skew of the source tree (100 ps for ``port_clk_N``,
80 ps for ``core_clk``). With a further 100 ps kept for the skew between the
first-stage registers and their setup and hold window, the bound is
800 - 100 - 100 = 600 ps.

The held register data must settle before the synchronized request is used,
at least two ``port_clk_N`` periods after the request can first be captured,
which is 1.6 ns at 400G. The bound of 1.2 ns keeps 400 ps of that for clock
skew and setup. It must also hold on the longest route, from the ring node at
the west end to port 7. The single-bit signals carry the same bound, which
only sets their latency. The answer is taken two ``ring_clk`` periods (8 ns)
after the acknowledge can first be captured. Its bound of 3.2 ns, less than
one ``ring_clk`` period, leaves room for the longest route from the eight
ports to the ring node.

Partition pipeline and latency
------------------------------

The stage list of the partition, and the derivation of the worst case from the
payload read of the entry that holds the first byte of a frame to the PCS
register that sends its start word, are given in Bourke-MTX partition pipeline
(Stage list, Latency), which is written with the RTL. The worst case meets the
bound of Bourke-MTX interface (Latency), and its derivation includes padding
and the beat that needs three FIFO entries. An assertion in the partition
checks the bound on each frame.

The derivation rests on the payload reads and the age of the entry that holds
a frame's first byte. The end-offset reads are not on that path. They decide
in which beat a frame is ready, and the scheduler plans with their results
four cycles after the read is decided (see Lookahead and skid buffer).

A read chosen in cycle r is sampled by the macro at the edge that ends cycle
r + 1, and the beat planned in cycle s is loaded into the PCS register at the
edge that ends cycle s + 7, so the latency is s - r + 6 cycles. The entry
that holds a frame's first byte must therefore have its last read before that
beat in cycle s - 2 or later. The payload read lead reads the other entries
one to three cycles before their beats, which the limit does not bind, and a
read that a beat needs still comes before any read ahead. An entry with a
frame's first byte that a read ahead takes early is read again within the two
cycles, as the window flags tell its age (see Payload read lead). The lead
adds no stage after the read, and the worst case stays at 8 cycles.

Rate change
-----------

The requested rate of a port is a register of ``bmtx_port_regs`` and the
applied rate a register of ``bmtx_port_sched``, both in the ``port_clk_N``
domain and cleared to 400G only by ``port_rst_n_N``. A change goes as
follows:

1. Software writes RATE through the ring. The write crosses into
   ``port_clk_N`` over the port's four-phase crossing like any register
   access.
2. The frame in progress is finished and no new frame is started.
3. The pipeline drains to the PCS register, which then sends idles.
4. The applied rate register (``rate_sel``) takes the requested rate, and
   the mux closes the old gate and opens the new one (table above).
   ``port_clk_N`` and ``pcs_clk_N`` are held low meanwhile.
5. Frames start again after the delay given in Bourke-MTX interface
   (Rates).

A port reset during a change forces the select to lineA, and the port leaves
reset at 400G. The effect of the other resets on the rate is given in
Bourke-MTX interface (Resets).

The FIFO keeps accepting entries during a change, since its write side runs
on ``core_clk``. No other port is affected, because no path joins two ports.

Resets
------

Each clock domain has a separate reset, asynchronous at the pin and
synchronous inside. A reset is synchronized in each domain that it clears,
and the clocks keep running through it.

.. list-table::
   :header-rows: 1

   * - reset
     - synchronized in
     - effect beyond its domain
   * - ``core_rst_n``
     - ``core_clk``, each ``port_clk_N``
     - The reset bridge of each FIFO holds its read side in reset, which
       partition N sees as ``restart``. The frame in progress ends as an
       abort and the discard state is cleared.
   * - ``port_rst_n_N``
     - ``port_clk_N``, ``core_clk``, ``ring_clk``
     - Partition N, both sides of FIFO N and the rate of port N are cleared,
       and the mux select of port N is forced to lineA. The ring node answers
       an access to port N itself.
   * - ``ring_rst_n``
     - ``ring_clk``
     - The ring node drops any request to a port, and the port end drops its
       acknowledge in return. Rates and counters are unchanged.

A ring reset clears the access engine of the ring node and the response
that the node is sending. It leaves the message framing and the ``ring_out``
register alone, because messages for other blocks must pass through the node
during the reset. The framing finds the message boundaries from two idle
words in a row.

The write side of a FIFO leaves reset only after its read side is out, so
neither side leaves reset alone and ``fab_ready_N`` rises on an empty FIFO.
The ring node keeps two synchronized copies of each port reset, one from the
pin and one from the port domain. The pin copy reports the reset at once,
even while the port clock is held in the mux, and the port copy holds it
until the port domain is out. The ring end raises no new request to a port
until it sees the acknowledge of that port low. What each output, ``ring_out``
included, shows during a reset is given in Bourke-MTX interface (Resets).

Minimum length
~~~~~~~~~~~~~~

The minimum reset length of Bourke-MTX interface (Resets), 48 ns or 12
``ring_clk`` cycles, is derived here. The pin must stay low until each
synchronizer that samples it has captured it, including a synchronizer whose
clock is held low by the clock mux. Two periods of a clock are counted for a
capture, and four cycles (three stages and the register that acts on the
result) for a pass through a synchronizer, which also covers the two-stage
ones. The crossings that follow a reset complete on their handshakes, but the
longest chain is counted in full below.

.. list-table::
   :header-rows: 1

   * - reset
     - longest chain while the pin is low
     - time
     - margin
   * - ``core_rst_n``
     - ``port_clk_N`` held during a change to lineB (27.2 ns), then capture
       of ``restart`` at 1.6 ns (3.2 ns)
     - 30.4 ns
     - 17.6 ns
   * - ``port_rst_n_N``
     - mux back to lineA (18.4 ns), capture in ``port_clk_N`` (1.6 ns), port
       end of the ring crossing cleared (3.2 ns), acknowledge through the
       ``ring_clk`` synchronizer (16 ns)
     - 39.2 ns
     - 8.8 ns
   * - ``ring_rst_n``
     - capture in ``ring_clk`` (8 ns), request through the ``port_clk_N``
       synchronizer at 1.6 ns (6.4 ns), acknowledge back through the
       ``ring_clk`` synchronizer (16 ns)
     - 30.4 ns
     - 17.6 ns

A ring reset that meets a port clock held in its mux can take longer to
clear the crossing than this table counts. The ring end then waits on the
acknowledge, so the crossing still cannot complete on a stale handshake.

Scan
----

Scan flip-flops replace all flip-flops after synthesis, except the registers
of the clock muxes. Those stay out of the chains because shifting them would
gate ``port_clk`` during shift. In mode shift both mux inputs carry
``scan_clk`` and the select is forced to lineA, so they are clocked and
settle with the lineA gate open, which its test enable also holds open. All
flip-flops have synchronous resets, because no ASAP7 scan flip-flop has an
asynchronous one.

.. list-table::
   :header-rows: 1

   * - chain (``scan_in``, ``scan_out`` bit)
     - level
     - clock domain
   * - 4N to 4N+3
     - partition ``u_portN`` (its ``scan_in[3:0]``, ``scan_out[3:0]``)
     - ``port_clk_N``
   * - 32
     - top
     - ``core_clk``
   * - 33
     - top
     - ``ring_clk``
   * - 34+N
     - top
     - ``port_clk_N``

A chain stays inside one clock domain and one level, so no shift path joins
two trees of unequal latency. The stages of a synchronizer are stitched in
order, so the first stage drives only the second and no chain ends on a first
stage.

Floorplan
---------

The outline is an L around the PCS and FEC of the port group, which sit at
the die edge beside their SerDes. It is a box of width 2H and height H less a
notch of 0.8H by 0.5H at the north-east corner, where the PCS and FEC are
placed. The long arm is the south half, 2H by 0.5H. The short arm is the
north-west part, 1.2H by 0.5H.

.. list-table::
   :header-rows: 1

   * - region
     - contents
     - orientation
   * - short arm
     - ports 0 to 2 in one row, macros along the north edge, PCS edge to the
       south
     - FS
   * - corridor
     - PCS buses of ports 0 to 4, and a separate band for the extra write
       stages, synchronizers and repeaters
     -
   * - long arm, west end
     - ring node, block registers, ``core_clk`` and ``ring_clk`` reset
       synchronizers and tree roots, first write stages of ports 0 to 2
     -
   * - long arm, west of the notch
     - ports 3 and 4, PCS edge to the north
     - N
   * - long arm, under the horizontal notch edge
     - ports 5 to 7, PCS edge to the north
     - N
   * - fan-out strip
     - about 50 um wide along the vertical notch edge
     -

Each long-arm port is a column with its input registers at the fabric edge,
then its six macros in a row, then the partition. A short-arm port is the
same column mirrored, with its macros to the north and its partition to the
south, and its input registers sit at the west end of the long arm. Ports 5
to 7 reach their PCS pins directly. The PCS buses of ports 0 to 4 run east
through the corridor to the fan-out strip. Three ports in the short arm keep
the farthest ``port_clk`` sink within the distance given under Clock
structure, as Bourke-MTX design review (DR14) records.

Eight partitions side by side, with a channel between neighbours, need
8 x 108.49 + 7 x 10.8 = 943.5 um (derived) with the partition and channels of
run ``top_gr_11``, against about 804 um in the plan (est.). The notch edges
are 1.3H (576.3 um) long together, so five PCS buses must be routed by the
top. They can run only beside the partitions, because over a partition the
top has M7 alone, which is vertical.

Corridor
~~~~~~~~

The corridor is sized on M4 and M6 alone, because M2 is taken by the local
wiring of the standard cells and M5 and M7 are vertical. M4 (48 nm pitch)
and M6 (64 nm) give about 36 tracks per um. After the power straps and at
70% use they carry about 24 wires per um (est.). A PCS bus is 361 wires
(320 data, 40 control and ``pcs_clk_N``), so the five buses need 1,805 / 24,
about 75 um.

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - count
   * - south (outer long edge)
     - ``fab_valid_N``, ``fab_data_N``, ``fab_end_N``, ``fab_credit_N``,
       ``fab_ready_N`` in port order, each port near its input registers
     - 2,648
   * - west (outer short edge)
     - ``core_clk``, ``ring_clk``, ``scan_clk``, ``ring_in``, ``ring_out``,
       resets, ``scan_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - 131
   * - notch, vertical edge, top to bottom
     - ``pcs_clk_N``, ``pcs_data_N``, ``pcs_ctl_N``, ``lineA_clk_N``,
       ``lineB_clk_N`` of ports 0 to 4
     - 1,815
   * - notch, horizontal edge, west to east
     - the same for ports 5 to 7
     - 1,089

The partition has its PCS pins on one edge and its FIFO read, clock, register
and scan pins on the opposite edge. ``rate_sel`` is placed at the east end of
the PCS edge, nearest the port's clock mux at the notch.

Channels and macros
~~~~~~~~~~~~~~~~~~~

A channel between partitions that carries no bus is at most 12 um wide. A
passage that carries a bus is a routing channel and is sized from its worst
cut (see Routing channels). The six macros of a port
(8.36 by 28 um each) are mirrored in pairs so that two pin edges share one
channel, about 78 um for the row. Each macro input needs about five hold
buffers at the fast corner (est.), so the pin channels of a port leave room
for about 2,000 buffers. Macro 5 drives all 64 of its data pins and its 64
mask pins, where the payload macros tie their masks. That adds about 600
buffers a port to the count (est.) where the hold repair works at each pin.
The eight mask pins of a byte lie 0.1 um apart and share one byte enable.
The enable reaches them through one buffer, which is placed beside them
before repair, and any hold delay goes ahead of that buffer.

Layers and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - level
     - signal layers
     - power grid
     - static IR drop per rail
   * - partition
     - M1 to M6
     - M1 to M6
     - 1%
   * - top
     - M1 to M7
     - straps on M8 and M9, joined to the top's rows and to the partition grids
     - 2%

The two drops add, since the partition is fed through the top grid, and
together they make the static IR drop limit of 3%. M8 and M9 carry power
only. Each macro is counted at 1.2 mW beyond the power that the analysis
finds for it, which sign-off's IR check adds to the macro's own figure of
about 6.9 mW on the workload (run ``top_route_3``).

The M8 and M9 straps of the top lie every 10.8 and 21.6 um, and the macro
grid adds two M7 pairs over each macro. The worst macro drops on the
floorplan grid of run ``top_ir_1`` are as follows (est.).

.. list-table::
   :header-rows: 1

   * - rail
     - worst macro drop
   * - VDD
     - 12.1 mV (1.72%)
   * - VSS
     - 13.1 mV (1.87%)

These figures take the instance powers of the sign-off IR check of run
``top_route_3``, which put 8.1 mW on each macro, and leave out the cells.

Routing channels
~~~~~~~~~~~~~~~~

A routing channel is sized like the corridor, from the wires that cross its
worst cut, the tracks per um that its layers keep after the top's straps,
and 70% use. As in the corridor, the lowest layer of each direction is left
to the local wiring of the cells and to the pin access of the stages,
repeaters and hold buffers at both ends of a passage. A passage that runs
north and south is therefore sized on M5 and M7, and one that runs east and
west on M4 and M6.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - pitch (nm)
     - tracks per um
     - straps
     - tracks per um after straps
   * - M4
     - horizontal
     - 48
     - 20.8
     - none outside the macros
     - 20.8
   * - M5
     - vertical
     - 48
     - 20.8
     - a pair of 0.12 um every 2.16 um
     - 17.0
   * - M6
     - horizontal
     - 64
     - 15.6
     - a pair of 0.288 um every 4.32 um
     - 12.8
   * - M7
     - vertical
     - 64
     - 15.6
     - a pair of 0.544 um every 21.6 um
     - 14.7, or 14.0 in a 10.8 um channel that holds a pair

At 70% use M4 and M6 carry about 24 wires per um, as in the corridor, and M5
and M7 about 22 (est.). Global routing takes a quarter of the tracks of M2
to M7 away, so a passage at 70% use fills about 93% of the capacity that the
router sees. In a channel without cells M3 adds 27.8 tracks per um, which
the sizing keeps as margin.

The widths given below are those of the floorplan script, as in run
``top_gr_11``. Wire counts that name run ``top_gr_9`` were read from the
guides of its global route, on a floorplan with H of 437.40 um and channels
of 10.78 um. They exceed the RTL widths where repeaters and hold buffers
split one bit into several nets.

The write bus of a short-arm port, from its last write stage to its FIFO, is
331 wires (320 data, 8 end, the valid, and the credit and ready back). The
last stage sits in the corridor's cell band, and the bus rises from there
through a separate passage. Port 0 uses the west end of the short arm,
port 1 the channel between partitions 0 and 1, and port 2 the channel
between partitions 1 and 2. At the top of the passage the bus turns along
the gap between the partition and its macro row and enters the macros
through their pin channels.

.. list-table::
   :header-rows: 1

   * - cut
     - wires
     - layers (wires per um at 70%)
     - needed (um, est.)
     - given (um)
   * - across the corridor from the first stages at the long arm's west end,
       ports 0 to 2
     - 993
     - M5, M7 (22)
     - 45
     - 288
   * - west end of the short arm, port 0
     - 331 (358 in run ``top_gr_9``)
     - M5, M7 (22)
     - 16.2
     - 133.9
   * - channel between partitions 0 and 1 or 1 and 2, from its foot to the
       gap
     - 331, and up to 26 others in run ``top_gr_9`` (partition pins, ring,
       resets)
     - M5, M7 (21.7)
     - 16.2
     - 10.8
   * - foot of the channel between partitions 1 and 2, lower edge of the
       corridor's cell band over 45 um
     - 1,300 in run ``top_gr_9`` (320 of port 2's bus, 955 of the PCS buses
       of ports 0, 1 and 3 reaching their repeaters in the band)
     - M5, M7 (22), or 41.6 with M3
     - 58.6, or 31.2 with M3
     - 45
   * - gap beside the macro row, at the row's end nearest the passage
     - 331 and about 50 others (ring, scan, clocks, resets)
     - M4, M6 (24) and 8.1 um of cells
     - 24.3
     - 22.14
   * - pin channel of the end-offset macro and its neighbour
     - 352 (284 data, address and enables, 64 driven mask, 4 clocks)
     - M5, M7 (23.0)
     - 15.3
     - 9.14, or 25.9 with both macros

The channels between the short-arm partitions are undersized. At 70% use a
10.8 um channel carries about 234 wires on M5 and M7, two thirds of what
crosses it. In run ``top_gr_9`` the channels carried 332 wires (between
partitions 0 and 1) and 258 (between partitions 1 and 2), more than half of
them on M3. Port 2 sent 83 of its 330 wires around its channel, 69 through
the fan-out strip and 14 over the partitions on M7. In run ``top_route_2``
port 2's write bus missed setup by 267.6 ps on the longer ways that the
router took there.

The mouth of a channel counts the same wires as the channel. Below it the
bus closes in from its 30 um stage through the corridor's cell band, where
the PCS buses also reach their repeaters. Around the foot of the channel
between partitions 1 and 2 the band's lower edge carried 29 wires per um in
run ``top_gr_9``, three quarters of them hops to PCS repeaters. Those hops
are pin access to cells, which M3 serves, and with M3 the cut is at 69%. A
wider channel leaves this count alone. Keeping PCS repeaters out of the band
for about 20 um either side of a foot would leave mostly the bus there
(est.).

The gap beside the macro row holds the bus alone at 70% use (14.04 um of
routing beside the 8.1 um of cells) and is short by 2.16 um once the ring,
scan chains, clocks and resets that run along it are counted. In run
``top_gr_9`` the row ends next to the passages carried 281 wires (port 2)
and 324 (port 1). Port 0's carried 558, of which 142 ran from tie cells of
the payload macros' masks placed in the gap and 70 were nets of its write
pointer. A tie cell placed at its mask pin crosses no cut. The macros
obstruct M1 to M4 alone, so wires reach the pins over both macros of a pair
on M5 and M7, and the pair's cut of 25.9 um is sized. A single pin channel
carried at most 294 wires in run ``top_gr_9``, 123 of them on M3.

A plain channel between partitions may be no wider than 12 um, which even
at its limit carries about 260 wires, so the channels cannot be sized for a
bus. A routing channel of 16.2 um in place of each of the two 10.8 um
channels, with the gap beside the macro rows at 24.3 um, would size these
passages without a change of the die, but it breaks that limit and is not
taken.

Over a partition the top has M7, which keeps 14.7 tracks per um after the
straps, so a bus needs about a third of the partition's width to rise over
its own partition. Run ``top_gr_14`` placed the last write stage of each
port in the cell band of the corridor under the middle of its partition, and
spread the PCS turn buffers over the whole height of the corridor at the
column. Global routing then overflowed, 60% of it in one place beside the
east end of partition 3, where the PCS buses of ports 0, 1 and 3 cross in the
corridor. Run ``top_gr_15`` moved the write stages alone, with the turn
buffers in their place above the notch's horizontal edge, and overflowed in
the same place, so the write stages under the partitions are the cause.
Their buses run east along the corridor from the first stages at the long
arm's west end, across the PCS buses there.

.. list-table::
   :header-rows: 1

   * - run
     - database
     - overflow after three global routing iterations
   * - ``top_gr_13``
     - tree stage
     - 2,701, cleared by its full global route after 21 iterations
   * - ``top_gr_14``
     - tree stage, with the write stages and turn buffers moved
     - 15,315
   * - ``top_gr_15``
     - tree stage, with the write stages moved, on the current grid
     - 12,133
   * - ``top_route_4``
     - tree stage, as ``top_gr_13`` on the current grid
     - 2,916

Bringing all three buses up the west end and east in a band along the macro
rows needs no die area either, but the band must carry about 1,040 wires, a
gap of about 52 um. That lowers the corridor by 30 um, takes the same height
from the turn at the notch corner, and adds about 270 um to port 2's bus
(est.).

The PCS buses of ports 0 to 4 (1,805 wires, 361 a port) leave the corridor
at the notch corner. Ports 3 and 4 run east to their pins on the vertical
notch edge, between y 223.9 and 275.8 um. Ports 0 to 2 turn north at their
turn buffers in the PCS column, between the notch's horizontal edge and the
corridor's top, and run north through the fan-out strip to their pins
between y 363.2 and 441.1 um. The 1,815 pins of the vertical notch edge lie
in five groups of 25.9 um, alternately on M4 and M6.

.. list-table::
   :header-rows: 1

   * - cut
     - wires
     - layers (wires per um at 70%)
     - needed (um, est.)
     - given (um)
   * - corridor at partition 2's east edge
     - 1,805 (1,812 in run ``top_gr_9``)
     - M4, M6 (24)
     - 75.2
     - 75.6, and 10.8 of cells
   * - entry into the PCS column, from the notch's horizontal edge to the
       corridor's top
     - 1,805 (1,869 in run ``top_gr_9``, 895 of them on M2)
     - M4, M6 (24)
     - 75.2
     - 60.75
   * - strip and column north of the corridor, from partition 2 to the
       notch's halo
     - 1,080 (1,159 in run ``top_gr_9``, 68 of them port 2's write bus)
     - M5, M7 (22.3)
     - 48.4
     - 48.9
   * - pin group of one port on the notch edge
     - 363
     - M4, M6 (24)
     - 15.1
     - 25.9

The turn at the corner is undersized. The 60.75 um between the notch's
horizontal edge and the corridor's top carry about 1,460 wires at 70% use,
81% of those that enter the column there, and global routing in run
``top_gr_9`` got through only with half of them on M2. The height is fixed
by the outline, since it is 0.5H less the short arm's column and edge, and
only an H of about 472 um (13% more die box) would give 75.2 um. Below the
notch's horizontal edge the die runs on east, so the column reaches down to
the corridor's bottom. Turn buffers spread over the corridor's whole height
at the column (86.4 um) size the corner at about 2,070 wires, with no change
of the outline.

The fan-out strip (50 um, 48.9 um of it between partition 2 and the halo) is
sized for the northward run of the three short-arm buses with 0.5 um to
spare, and only while port 2's write bus keeps to its channel. It is not
sized for the turn itself, which takes place in the corner.

Floorplan dimensions
--------------------

H is the largest of three needs. The horizontal notch edge must hold the
three partitions under it with their channels. The short arm (0.5H) must hold
its macro row, the partition row and the corridor. The arms must hold the
eight partitions, their macros and the top's cells. The floorplan script
computes each from the partition's abstract and takes the largest.

.. list-table::
   :header-rows: 1

   * - need
     - H (um)
   * - three partitions of 108.5 um, channels of 10.8 um and the edge
       margin under 0.8H
     - 443.3
   * - both arms' rows and the 86.4 um corridor
     - 404.8
   * - the short arm and the 50 um fan-out strip
     - 332.7

H is therefore 443.34 um. The die's bounding box is 886.68 by 443.34 um
(393,100 um2, against the goal of 400,000 um2), and the L itself, less the
notch of 354.7 by 221.7 um, covers 314,480 um2. The partition is 108.49 by
108.54 um (11,775 um2, against the goal of 12,000 um2), sized from the
synthesized partition at 52% utilization with N_STATS = 6. The channels
between partitions are 10.8 um wide and the macro row takes 77.5 um. These
figures come from the floorplan of run ``top_gr_11``, on the partition of
run ``port_route_5``. The signed-off partition of run ``port_route_6`` is
108.43 by 108.54 um (11,769 um2), and runs ``top_gr_12`` and ``top_route_3``
place it in the floorplan of run ``top_gr_11``.

Size
----

The estimates were made before synthesis. The measured sizes below replace
them.

.. list-table::
   :header-rows: 1

   * - part
     - estimate (cells)
     - measured (cells)
     - count
   * - partition, synthesized
     - 25,000
     - 42,212 at N_STATS = 6
     - 8
   * - partition, placed with its tap cells
     -
     - 44,384
     - 8
   * - top excluding partitions, synthesized
     - 15,000
     - 12,687
     - 1
   * - top excluding partitions, after the clock trees
     - about 25,000
     - 39,746 (run ``top_gr_9``)
     - 1
   * - total placed
     - about 225,000
     - about 395,000
     -
   * - macros (``fakeregfile_64x64``)
     -
     -
     - 48

The partition's count is 1.7 times the estimate. ASAP7's scan flop has an
inverted output only, so each of the 6,080 flops comes with an inverter
(7,231 INVx1 in all). The CRC-32 of five segment lanes and their combine
take about 5,500 XOR and XNOR cells. The end-offset word reads added a
skid buffer of four 64-bit words and its selection.
The logic of the top came in under its estimate, but its placed count is
higher, because the placed top adds the PCS turn buffers (about 1,080), the
hold buffers at the inputs of the FIFO macros, the repeaters of the write
buses that run up to 600 um from the fabric edge, and the clock trees.
Partition counts are from run ``port_route_5`` and the synthesized count of
the top from run ``top_gr_11``.

The partition is placed at 52% utilization. SLVT cells make up at most 32% of
the cells.

Verification
------------

The reference model and the cases generated from it are written before the
RTL. The top-level testbench checks itself against the rules of the model and
is written from this specification and Bourke-MTX interface, independently
of the RTL. It has at most twelve runs, which take under 40 seconds on RTL
in all. The run list of the sign-off configuration holds twelve runs, each
named below by its test and seed.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - workload, seed 1
     - sustained 400G traffic on all ports, printing
       ``FIGURE line_rate_pct`` (the measured wire rate as a percentage of the
       rate that a 12-byte average gap allows), which must be at least 99.5,
       and giving the activity for power
   * - rate200, seed 2
     - 200G traffic on all ports with exact gaps, then a return to 400G in
       the middle of long frames, with the first start after each change
       timed to the beat
   * - rateswitch, seed 3
     - 64 switches per port within 50,000 ``core_clk`` cycles at random source
       phases, with no phase of ``pcs_clk_N`` under 400 ps and no lost or
       corrupted frame on the other ports
   * - cases, then end_beat (seed 1) and end_beat200 (seed 2)
     - each generated case, compared beat by beat with the model's output,
       and the cases of the end-beat list at 400G and at 200G
   * - short, seed 5
     - frames that end at each byte offset of an entry, each followed by a
       pause, frames of 1 to 59 bytes, and 8,200 short frames per port (with
       the error flag on odd ports) that take the counters past 8,192. Every
       counter is then read exactly
   * - underrun, seed 6, then burst (seed 6)
     - frames with the error flag, and fabric stalls within frames (before
       the fourth entry, after it and before the last entry), each followed
       at once by a good frame. The burst part writes frames whose entries
       after the first come in consecutive ``core_clk`` cycles, after a pause
       of 0 to 23 cycles behind the first, at both rates, and the sequence
       of frames of 1, 1, 60 and 73 bytes after a reset. None may end as an
       underrun
   * - resets, seed 7
     - each reset alone in mid-traffic, with half of the ports at 200G, an
       access in the first cycle after each reset ends and a ring reset that
       meets an access
   * - minreset, seed 8
     - all resets together at 48 ns from a random start state, under traffic
       and register reads, then the core reset and single port resets at
       48 ns in each cycle of a transfer between clocks
   * - ring, seed 9, then reset_read (seed 9)
     - register accesses, accesses to a port in reset and across a reset
       edge, counter snapshots, rate requests. The reset_read part drops
       ``port_rst_n_N`` 22.0 to 29.8 ns after the header of a STAT 1 read,
       in steps of 0.2 ns, on port 3 and in turn on ports 0, 5 and 6, and
       takes status 0 with the counter's value or status 1 with data 0
   * - workload, seed 11, then seeds 12, 19 and 21
     - as the first workload run
   * - restart, seed 12
     - a core reset swept in steps of 0.4 cycles over a long frame and the
       padded frame behind it, with every counter of port 0 read exactly
   * - boundary, seed 13, then boundary_mixed seeds 22, 25, 13, 1, 12, 33,
       36 and 37
     - at 200G, frames of about 3,200 bytes, each followed by short frames
       that are ready before its terminate and then by a pause, with exact
       gaps required for each frame that was ready 30 cycles before the
       terminate. The boundary_mixed parts have pauses from 20 ``core_clk``
       cycles

A run can go on with further tests and seeds in the same simulation. Every
reset is then held, the clocks stop and start again at the phases of the new
seed, and each part meets the design in the same cycles as a separate run.
The later seeds of the second workload run and of the boundary run are there
because those seeds once started a ready frame a beat late. The tests
boundary400 and boundary_mixed400 run the boundary frames at 400G, each long
frame behind 32 one-entry frames, which put the FIFO about 35 entries ahead
of the port. They are not in the run list.

The latency assertion of the partition is active in all runs. Mutation runs
start once the testbench passes on the RTL, and coverage is collected from
RTL freeze.
Separate scripts simulate a scan shift through all chains and run a short
four-state simulation in which no control output is unknown after reset.
