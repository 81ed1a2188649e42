Bourke-MTX partition pipeline
=============================

The partition ``bmtx_port`` turns FIFO entries into one PCS beat per
``port_clk`` cycle. A scheduler plans every beat from the end offsets alone.
The plan then travels down a fixed pipeline that reads the payload, rotates
the frame bytes to their line positions, computes the FCS and inserts the
control characters. Every beat takes the same path, so the latency of a frame
depends only on how early the entry that holds its first byte was read.

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - function
   * - ``bmtx_port_rdctl``
     - word reads of the end-offset macro on the lookahead pointer into a
       skid buffer of four words, the nine skid entries from the cursor on,
       the landed count, the ends of the reads at the pins and landing, the
       next value of the issued count, payload read
       address register, free pointer and ``rd_gray``
   * - ``bmtx_port_sched``
     - frame machine, start word and deficit idle count, pad length,
       registered skid view and lookahead flags, window slot bookkeeping and
       payload read choice with its lead, applied rate
   * - ``bmtx_port_parse``
     - plan delay, capture of the payload read data into four window slots,
       window byte sources, byte masks and one-hot rotation selects in two
       register stages
   * - ``bmtx_port_rotate``
     - two byte rotators, one for the first frame of the beat and one for
       the head of a second frame (output bytes 24 to 39), each a masked
       step of 0 to 7 bytes followed by a step of 0 to 4 words
   * - ``bmtx_port_crc``
     - CRC-32 of the five 8-byte lanes, running state per frame and removal
       of the trailing zero bytes of the last beat
   * - ``bmtx_port_encode``
     - data delay, start, preamble, SFD, FCS, terminate, error and idle
       characters, output registers
   * - ``bmtx_port_pkg``
     - plan and beat record types, and the byte take function of the
       scheduler

Stage list
----------

Cycle ``s`` is the cycle in which the scheduler plans a beat. An edge ``e(n)``
ends cycle ``n - 1``.

.. list-table::
   :header-rows: 1

   * - edge
     - register loaded
     - logic in the cycle before the edge
   * - ``e(s+1)``
     - plan, ``pay_raddr``, ``pay_ren``
     - beat plan and payload read choice
   * - ``e(s+2)``
     - plan delay, window byte sources, byte masks, rotation amounts as
       one-hot byte and word steps (the macro samples ``pay_raddr``)
     - mask and select decode
   * - ``e(s+3)``
     - window slot (macro data), byte step selects with the masks applied
     - macro read access, mask placement between the two steps
   * - ``e(s+4)``
     - rotated beat data
     - slot select, byte step, word step, merge of the two rotators
   * - ``e(s+5)``
     - CRC state and end value, data delay 1
     - lane CRCs, lane split, preset term, state advance by 40 bytes
   * - ``e(s+6)``
     - CRC less 0 to 7 zero bytes, data delay 2
     - eight inverse advances in parallel, one selected
   * - ``e(s+7)``
     - FCS (CRC less 0 to 4 zero words, inverted), data delay 3
     - five inverse advances in parallel, one selected
   * - ``e(s+8)``
     - ``pcs_data``, ``pcs_ctl``, statistics count
     - character insertion

A payload read chosen in cycle ``s`` reaches the macro at ``e(s+2)`` and
serves a beat planned in cycle ``s`` or later. The data waits three edges
beside the CRC pipeline, so the FCS of a frame whose last byte is in the beat
is ready for that beat. An FCS that continues into the next beat is taken from
a hold register there.

Latency
-------

The payload read of an entry is chosen in cycle ``r`` and sampled by the macro
at ``e(r+2)``. A beat planned in cycle ``s`` is loaded into the PCS register
at ``e(s+8)``, so the latency from the read to that beat is ``s - r + 6``
cycles. Bourke-MTX interface (Latency) allows 8, and the entry that holds the
first byte of a frame must therefore be read no more than 2 cycles before the
beat that places that byte. The scheduler knows whether the slot of each entry
near the cursor was read in the last cycle or the one before, and reads that
entry again in the beat's own cycle or in one of the two cycles before it when
it is older. Entries other than the first one of a frame are not bound by the
limit, and the read lead takes them one to three cycles before their beats.
The start word is in the beat with the first byte or in the beat before it,
and it is therefore not later than the first byte.

The worst cases need no extra stage, because all beats take the same path
through the fixed pipeline and only the read age varies:

* Back-to-back frames. The entry that holds the first byte of the next frame
  is read in the cycle of the beat that places the first byte or at most 2
  cycles before it, and the latency is 6 to 8 cycles. When a read ahead has
  taken it earlier, the age check reads it again (see below).
* Padding. The pad and FCS beats of a short frame lie between its last byte
  and the first byte of the next frame, and the entry that holds both can be
  read for the first frame several cycles too early. The age check reads it
  again, which counts from the last read.
* The three-entry beat. A beat that ends one frame and starts the next uses
  the two entries of the ending frame and the first entry of the next one.
  The read lead has read the entries of the ending frame in earlier cycles,
  so the beat needs at most the one read of the first entry in its own cycle,
  which serves it at the base latency of 6 cycles. Without a lead the start
  is put off (see the frame machine).

The partition contains an assertion of the limit. Each window slot has an
age counted from the payload read that filled it. The beat with a frame's first
byte takes the age of that byte's slot in the rotate stage and the age grows
with the beat, so the assertion requires an age of at most 8 when the PCS
register loads the beat. The age counters feed only the assertion and are
removed in synthesis.

Window and payload reads
------------------------

The window has four slots, and an entry always goes to slot
``entry mod 4``. For each of the four entries from the cursor on, the
scheduler keeps whether the window holds it and whether it was read in the
last cycle or in one of the last two, so it knows which entries the rotate
stage will find. These flags move with the cursor. A beat uses at most three
entries. The first frame takes bytes from two consecutive entries, and a
second frame takes its head (at most 16 bytes) from the entry where the first
frame ends or from the one after it.

One payload read is made per cycle, chosen in this order:

#. an entry that the beat planned now needs and that is not in the window,
   or that holds the first byte of a frame and is too old,
#. an entry for the next beat when a frame starts in word 4,
#. an entry needed by a start that has to wait (see below),
#. the second entry of the next frame, when it is not in the window,
#. the first entry of the next frame again, when it would be too old for a
   start in the next beat,
#. a read ahead of the lowest of the three entries after the cursor that the
   lookahead has passed, that is not in the window and does not hold the
   first byte of a frame,
#. a read ahead of the lowest of those three entries, also one that holds
   the first byte of a frame.

For items 6 and 7, an entry behind one in which a frame begins after an end
counts as holding no first byte, since the beat that starts that frame reads
it anyway.

Items 4 to 7 name an entry once the lookahead has passed it, which is two
cycles before the scheduler sees its end offset. The scheduler keeps a flag
for each of the six entries from the cursor on, loaded from the issued count
like the flags of the start threshold. Items 1 to 3 need the end offsets and
wait for them.

The reads ahead give the read lead of Bourke-MTX specification (Payload read
lead).
A running frame that once had a free read takes each entry one beat before
the beat that first uses it, so the beat that ends one frame and starts the
next finds the end entry in place and reads the next frame's first entry in
its own cycle. Item 6 comes before item 7 because an entry that holds a
frame's first byte and is read more than 2 cycles before its start is read
again. Item 7 only fills a cycle that would otherwise make no read, and the
age check of items 1 and 5 reads such an entry again when its start comes.
Without item 7, a running frame whose next entries all hold first bytes would
leave that read unused, and in traffic without idle beats it would reach the
beat of Bourke-MTX design review (DR16) with no lead.

Items 4 and 5 apply between frames: in pad, FCS and idle beats, in the beat
that ends a frame without starting the next one, and in the cycle that ends
the discard of an underrun frame. Only the first entry of a frame is bound by
the latency limit, so its second entry is read as early as possible, and the
first entry is read again every other cycle while the frame waits. A start
then needs at most one read in its own cycle. Item 5 is left out in the cycle
of a start, which reads its first entry under item 1 when it is too old, so
that cycle's read can go to a prefetch instead. Short frames in a row can
leave no other free read, and a later beat of three entries would then need
two reads.

An entry is freed when the cursor has passed it, after its last macro read.
``rd_gray`` follows the cursor at least two edges later and moves one entry a
cycle, because it may change only one bit a cycle, as Bourke-MTX interface
(Payload reads) requires.

Frame machine
-------------

The scheduler plans one beat per cycle from the cursor (entry and byte of the
next frame byte), the frame phase (data, or pad, FCS and terminate still to
send), the earliest start word of the next frame and the deficit idle count.
The start word is one whole word of the beat, as Bourke-MTX interface (Gap
and deficit idle count) gives, so a frame's data begins at byte 0 of the word
after it. The data of a frame that runs on from the beat before fills the
beat from output byte 0, and the head of a frame whose start word is word w
begins at output byte 8(w + 1). Frames shorter than 60 bytes are padded with
zero bytes, which the CRC includes.

The next frame is ready when its end entry is in the skid buffer, or at least
four of its entries are. In the beat that ends a frame, an entry whose
end-offset read has been issued also counts towards the four, because it has
been written to the FIFO. The next frame can begin two entries past the cursor
there, and a read reaches the scheduler's view only four cycles after it is
decided. When the gap rule puts the start word into the next beat, issued
entries count in that idle beat as well, because the fourth entry can
still be on its way from the end-offset macro there. A frame that is ready in
the beat of the terminate therefore keeps its start word.

A start on issued entries also needs its fourth entry in the view two beats
before the beat that first uses it. The beats after a start check only
landed entries for an underrun, and an issued fourth entry does not say when
the second lands. Entries written in consecutive cycles can be decided in one
read, or in reads one cycle apart, so the second entry can land only a cycle
before the fourth, after the beat that needs it. The fourth
entry is first used in the third beat after the start when the head leaves
bytes of the first entry for the next beat, in the second when the head
reaches into the second entry, and in the fourth when the start word is the
beat's last word and the frame begins at byte 0 of its entry. The
scheduler therefore keeps, beside the landed and issued flags, flags of the
entries that land in the next cycle and in the one after, from the ends of
the reads at landing and at the pins. The two beats also cover an entry
written after the fourth that the write pointer's synchronizer or a word
boundary of the lookahead holds back by up to two cycles. A frame that is
ready on landed entries meets the same condition. It starts at the
earliest word that the gap rule allows, and the deficit idle count is then
updated. A frame that is not ready at that word starts in word 0 of the first
beat in which it is ready, and the count is cleared. A start is put off by one
beat, and the count cleared, when its first data beat would still need two
payload reads in one cycle (see the read order above). This happens to a head
whose entries arrive in the skid buffer just before the start. It also
happens to a ready frame whose start word falls in the beat that sends the
first bytes of the previous frame's end entry, when the rest of that entry is
empty and the running frame has no read lead. The beat then needs the end
entry and the next frame's first entry. The lead removes this case when a
read has been free since the last beat that spent the lead. Traffic whose
entries outnumber its beats leaves no free read, and it is listed as open in
Bourke-MTX design review (DR16).

Underrun, errors and restart
----------------------------

An underrun is found when the beat needs an entry that is not in the skid
buffer. The frame data is sent in whole words up to that point. The first
word that the data does not fill carries eight error characters, and the
terminate starts the word after it. The rest of the frame is discarded up to
its end entry, one entry per cycle. A frame whose end entry has the error
flag is sent whole, and the word before the terminate's word is replaced by
error characters. When the terminate is in word 0, the encoder replaces word
4 of the beat before, which is still in its last delay register.

``restart`` ends a frame whose data or pad is still to be sent with an error
word in word 0 of the current beat and a terminate in word 1. A frame whose
terminate falls in the current beat ends normally. While ``restart`` is high
the cursor, the lookahead with its reads in flight, the window flags and the
discard state are cleared and no frame starts. The statistics count of a
frame is made in the cycle in which its terminate beat is loaded into the PCS
register.

Rate change
-----------

The applied rate ``rate_sel`` is cleared only by ``rst_n``. When the
requested rate differs, the frame in progress is finished and no new frame
starts. The requested rate is loaded 11 cycles after the terminate has been
planned, which is 3 cycles after that beat has been loaded into the PCS
register. No frame is planned for 8 more cycles. ``rate_busy`` is high from
the request until then. A request that returns to the applied rate before it
is loaded still waits out these cycles. A request that arrives in the 8
cycles after a change waits for their end before its stop and drain start,
so the requested rate is loaded 19 cycles after the previous change at the
earliest.

CRC
---

The CRC register is the reflected IEEE 802.3 register of polynomial
0xEDB88320. A frame's state starts at zero, and the all-ones preset is
replaced by a constant term, the lane CRC of four all-ones bytes in the frame's
first data lane, added to the state of the frame that starts. Each lane CRC
maps its 8 bytes straight into the state after the whole beat, so the lanes of
a frame are combined by XOR. Lanes below the first data lane of a starting
frame belong to the frame that ends, the others to the starting frame. Bytes
that are not frame data are zero, and leading zeros do not change a state that
starts at zero. The state at the end of the last beat therefore includes
``40 - q`` trailing zero bytes, where ``q`` is the end of the frame and pad
bytes in the beat. They are removed in two stages, first ``(40 - q) mod 8``
bytes and then ``(40 - q) / 8`` words. Each stage forms every inverse advance
it can need in parallel and selects one with a one-hot count, so no stage
chains two matrix products. The FCS is the inverted result, least significant
byte first. All matrices are computed by constant functions in
``bmtx_port_crc``.

Statistics
----------

Each 64-bit counter is eight 8-bit segments. A segment counts when every
segment below it is all ones, which registered flags tell, so no carry passes
more than one segment in a cycle. The byte counter adds up to 9,600 in its low
16 bits and applies the carry out of them one cycle later. The read port
selects a counter in one register stage and adds a carry that is still waiting
in a second, so a read sees the current count. Two such carries are at
least seven counts apart. The register unit therefore takes the counter value
two cycles after it sets the index.

Timing
------

The partition is pipelined for the 800 ps clock at the slow corner. The
scheduler holds the one-cycle recurrence of the start word and the deficit
idle count. What that recurrence does not need is worked out beside it from
registers and only selected at the end of the cycle. None of the following
changes a planned beat.

* The skid view is held in registers: the five end-offset entries from the
  cursor on, and flags that tell how many entries past the cursor are
  present, land in one or two cycles and are issued. They are loaded from
  candidates for every cursor step of 0 to 4 entries. The read control
  supplies the nine skid entries from the cursor on, the landed count, the
  ends of the reads at landing and at the pins and the next issued count. The counts leave out
  restart, which the scheduler applies itself. ``end_rdata`` arrives 300 ps
  into the cycle and loads only the skid buffer, so a landing reaches the
  view one cycle later.
* A start is worked out in full for each of the five places where the next
  frame can begin and each of the five start words: the head take, the reads
  it needs, the cursor step, the pad limit and the plan fields of the head.
  Each kind of beat that can precede a start (an end in the first or the
  second entry, a tail, an idle beat) then selects its place and word. The
  start word follows the word that holds the terminate position plus 4 plus
  the deficit idle count, so the recurrence through the count is one add to
  a registered end offset and a select of finished results.
* The end of the running frame in the beat is found by compares of the
  registered end offsets with the cursor byte, beside the start results, and
  the kind of beat that it gives selects among them.
* A frame is padded when its end offset lies below a registered limit, which
  is 59 less the bytes of the frame so far plus the cursor byte.
* The start selects, as the last step, between two complete next states, one
  without a start and one with it. The payload read is chosen for a beat
  without a start candidate, for a candidate that does not start and for a
  start.

``rst_n`` arrives late in the cycle from the synchronizer at the top and
clears most registers of the scheduler, the read control and the statistics
unit, so each of these units registers it once before it fans out. They enter
and leave reset one cycle after the other units. The PCS register follows
``rst_n`` directly, and the port sends idles from the cycle that Bourke-MTX
interface (Frames in error and aborts) gives.

At placement, before the timing repair of the clock tree stage, the scheduler
recurrence still misses the clock. The run records give its figures.
