Bourke-MTX interface
====================

Bourke-MTX takes Ethernet frames for eight ports from the egress fabric and
sends them to the PCS of each port as a 400GMII-style beat stream. Its
behaviour is specified at the pins of the top level ``bmtx`` and at the
boundary of the partition ``bmtx_port``. ``N`` is a port number (0 to 7).

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - switch core clock, 1.25 GHz
   * - ``ring_clk``
     - 1
     - in
     -
     - management ring clock, 250 MHz
   * - ``scan_clk``
     - 1
     - in
     -
     - test clock, 100 MHz, used when ``scan_mode`` is 1
   * - ``lineA_clk_N``
     - 1
     - in
     -
     - 400G line clock of port N, 1.25 GHz
   * - ``lineB_clk_N``
     - 1
     - in
     -
     - 200G line clock of port N, 625 MHz
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core reset, active low
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - ring reset, active low
   * - ``port_rst_n_N``
     - 1
     - in
     - async
     - reset of port N, active low
   * - ``fab_valid_N``
     - 1
     - in
     - core_clk
     - an entry is offered on ``fab_data_N`` and ``fab_end_N``
   * - ``fab_data_N``
     - 320
     - in
     - core_clk
     - 40 frame bytes, byte b on bits 8b+7 to 8b
   * - ``fab_end_N``
     - 8
     - in
     - core_clk
     - end offset, error flag and rest-empty flag of the entry
   * - ``fab_credit_N``
     - 1
     - out
     - core_clk
     - one credit returned (one FIFO entry freed)
   * - ``fab_ready_N``
     - 1
     - out
     - core_clk
     - FIFO N and the logic behind it are out of reset
   * - ``pcs_clk_N``
     - 1
     - out
     - port_clk_N
     - forwarded port clock of port N, which times ``pcs_data_N`` and ``pcs_ctl_N``
   * - ``pcs_data_N``
     - 320
     - out
     - pcs_clk_N
     - five 64-bit words, word w on bits 64w+63 to 64w
   * - ``pcs_ctl_N``
     - 40
     - out
     - pcs_clk_N
     - control flag of each byte, bit 8w+i for byte i of word w
   * - ``ring_in``
     - 16
     - in
     - ring_clk
     - management ring, from the previous block
   * - ``ring_out``
     - 16
     - out
     - ring_clk
     - management ring, to the next block
   * - ``scan_mode``
     - 1
     - in
     - static
     - 1 selects ``scan_clk`` for every clock of the block
   * - ``scan_en``
     - 1
     - in
     - scan_clk
     - 1 shifts the scan chains
   * - ``scan_in``
     - 42
     - in
     - scan_clk
     - scan chain inputs
   * - ``scan_out``
     - 42
     - out
     - scan_clk
     - scan chain outputs

The clock inputs are mutually asynchronous. ``scan_mode`` and ``scan_en`` are
0 in functional operation.

Fabric interface
----------------

Each port has a transmit FIFO of 64 entries of 40 bytes. The fabric writes
one entry per ``core_clk`` cycle in which ``fab_valid_N`` is 1, and it may
only do so while it holds a credit. It holds no credit after reset. Credits
come back on ``fab_credit_N``, one in each cycle in which the pin is 1. The
block does not check for overflow, because the FIFO cannot overflow while the
fabric obeys its credits.

Frames arrive byte-packed without preamble, SFD or FCS. The first byte of a
frame goes to byte 0 of an entry, or to the byte after the end of the
previous frame. ``fab_end_N`` describes the entry:

.. list-table::
   :header-rows: 1

   * - bits
     - meaning
   * - 5 to 0
     - offset of the last byte of a frame in this entry (0 to 39), or 63 when
       no frame ends in the entry
   * - 6
     - error flag of the frame that ends in the entry (0 when bits 5 to 0 are 63)
   * - 7
     - 1 when the bytes after the end are empty and the next frame starts at
       byte 0 of the next entry, 0 when the next frame starts at the byte
       after the end (ignored when bits 5 to 0 are 63)

An entry holds at most one end. A frame that would end in the entry where
the previous frame ended starts at byte 0 of the next entry instead, and the
fabric then sets bit 7 with the first end. Bit 7 is ignored at offset 39.
Offsets 40 to 62 are not used. Bytes that belong to no frame are ignored.
Frames are 1 to 9,596 bytes long.

The fabric sets bit 7 on the last entry before a pause, because the block
takes any byte after an end without bit 7 as the start of a frame.

``fab_ready_N`` is 0 while the FIFO of port N or the logic behind it is in
reset (``core_rst_n``, ``port_rst_n_N``). While it is 0, an offered entry is
ignored and the fabric clears its credit count for port N. When it rises,
the FIFO is empty and 64 credits follow, one per cycle, the first in the
cycle after ``fab_ready_N`` rises. The first entry written after that starts
a frame.

PCS interface
-------------

Each ``port_clk_N`` cycle carries one beat of five 64-bit words. Word 0 goes
to the line first, and byte 0 first within a word. A byte with its
``pcs_ctl_N`` bit at 1 is a control character:

.. list-table::
   :header-rows: 1

   * - character
     - ctl
     - value
     - where
   * - idle
     - 1
     - 0x07
     - between frames
   * - start
     - 1
     - 0xFB
     - byte 0 of the start word, followed by six 0x55 and the SFD 0xD5 as
       data
   * - terminate
     - 1
     - 0xFD
     - the byte after the FCS, followed by idles to the end of its word
   * - error
     - 1
     - 0xFE
     - all eight bytes of the word before the terminate's word, in a frame
       sent in error
   * - data
     - 0
     - byte
     - frame bytes, pad bytes (0x00) and FCS

A frame on the PCS bus is the start word (0xFB, six 0x55, 0xD5), the frame
bytes, zero pad bytes up to 60 bytes when the frame is shorter, the FCS in
four bytes, and the terminate. The FCS is the CRC-32 of IEEE 802.3 over the
frame and pad bytes (reflected polynomial 0xEDB88320, preset and final
inversion), least significant byte first. Frames therefore occupy 64 to
9,600 bytes on the line. ``pcs_data_N`` and ``pcs_ctl_N`` are registered
outputs of the partition, timed against ``pcs_clk_N``.

Gap and deficit idle count
~~~~~~~~~~~~~~~~~~~~~~~~~~

The start word of a frame is one whole word of a beat, and it can be any of
words 0 to 4. The gap is counted in bytes from the terminate (included) to
the next start (excluded). The port keeps a deficit idle count D from 0 to 7,
which is 0 after port reset. After a terminate at line position p, with
r = (p + 12) mod 8, the gap and the new value of D are as follows.

.. list-table::
   :header-rows: 1

   * - condition
     - gap (bytes)
     - new D
   * - r = 0
     - 12
     - D
   * - r > 0 and D + r <= 7
     - 12 - r
     - D + r
   * - r > 0 and D + r > 7
     - 20 - r
     - D + r - 8

Gaps are therefore 5 to 19 bytes long and average 12. The gap gives the
earliest start. When the next frame is not ready at that word (see Start
threshold and underrun), the port sends idles until it is, starts on the
first free word and clears D to 0.

Start threshold and underrun
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame is started only when its end entry is in the FIFO or at least four
of its entries are, counting the first. A fabric that writes the remaining
entries of a frame in consecutive ``core_clk`` cycles after the first cannot
let the FIFO run empty, because ``core_clk`` is not slower than the port
clock. An entry counts for the threshold at most 20 port clock cycles after
the ``core_clk`` cycle that wrote it, and once it counts, it keeps counting.
A frame that is ready in the beat that holds the previous terminate therefore
starts at its earliest word, also when that word lies in the next beat. A
beat reaches ``pcs_data_N`` 8 cycles after the cycle in which it is planned,
so a frame whose fourth or end entry was written at least 28 ``port_clk_N``
cycles before the cycle in which its earliest start word would reach
``pcs_data_N`` starts at that word. Runs of ready frames whose FIFO entries
outnumber their beats are the exception, because one payload read a cycle
cannot keep up with them, and they start late, as Bourke-MTX design review
(DR16) lists as open.

An underrun is the FIFO empty when the next bytes of a frame in progress are
due. The port then ends the frame. The first word that the bytes at hand do
not fill completely carries eight error characters instead, and the word
after it begins with the terminate. Bytes of that partly filled word are
dropped. The rest of the frame is discarded up to its end entry, and the
frame is counted as an underrun abort. The discard frees one written entry
a ``port_clk_N`` cycle. The next frame starts after its gap once the discard
has reached the aborted frame's end entry, and its entries count for the
threshold from then.

Latency
~~~~~~~

From the payload read of the FIFO entry that holds the first byte of a frame
to the register that sends the beat with the start word to the PCS there are
at most 8 ``port_clk_N`` cycles. They are counted from the edge at which the
macro samples the last read of that entry before the beat to the edge that
loads the beat into ``pcs_data_N``.

Frames in error and aborts
~~~~~~~~~~~~~~~~~~~~~~~~~~

A frame whose end entry has the error flag is sent whole, with the FCS it
would have, except that the word before the word holding its terminate
carries eight error characters. Because the terminate is always sent, the
PCS leaves its error state on the terminate and the next frame arrives
intact. Such a frame is counted as an error frame.

A reset of the read side of FIFO N alone, which ``core_rst_n`` causes,
restarts the frame machine of port N. A frame in progress ends the same way
as an underrun and is counted as a reset abort, except that a frame whose
terminate is already in the beat being sent ends normally. The next frame
begins with the first entry written after ``fab_ready_N`` rises.

``port_rst_n_N`` resets the whole port. Its PCS outputs carry idles from the
fourth ``port_clk_N`` cycle after the pin falls at the latest. A frame in
progress is cut without a terminate, which the PCS codes as an error.

Rates
-----

Each port runs at 400G (``port_clk_N`` from ``lineA_clk_N``) or at 200G
(from ``lineB_clk_N``). The applied rate is 400G after port reset. Software
requests a rate in register RATE. When the request differs from the applied
rate, the port finishes the frame in progress, starts no new one and empties
its pipeline to the PCS. It then changes the applied rate, and the clock mux
of the port switches without a high or low phase of ``port_clk_N`` shorter
than 400 ps. At the partition boundary ``rate_sel`` takes the requested rate
11 ``port_clk_N`` cycles after ``reg_ack`` rises for the RATE write, 3
cycles after the terminate beat of the frame in progress is loaded into
``pcs_data``, or 19 cycles after the previous change of ``rate_sel``,
whichever is latest. While the mux switches, ``port_clk_N`` and
``pcs_clk_N`` stay low for at most 40 ns, and the PCS bus carries idles
before and after the pause. No frame is planned for 8 ``port_clk_N`` cycles
after ``rate_sel`` changes, so at the partition pins the first start word
comes 16 or more cycles after the change. The old clock passes at most four
rising edges after the change (Bourke-MTX specification, Clock structure), so
at the pins of the block the first start word comes with the 12th rising
edge of ``pcs_clk_N`` after the pause or later. A ring reset does not change
any rate.

Register ring
-------------

The ring carries 16-bit words on ``ring_in`` and ``ring_out``. Each block
registers the ring once and adds one ``ring_clk`` cycle of delay. The word
0x0000 is idle. A message is one header word followed by its other words in
consecutive cycles:

.. list-table::
   :header-rows: 1

   * - message
     - words
   * - read request
     - header, address
   * - write request
     - header, address, data
   * - response
     - header, data

Header word:

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 15 to 14
     - kind: 01 read, 10 write, 11 response (00 is idle)
   * - 13 to 10
     - hop count in a request, status in a response (0 good, 1 port in
       reset, 2 no such register)
   * - 9 to 0
     - tag, copied from the request into the response

A block passes on a request with a hop count other than 0 after subtracting
1, and takes a request with a hop count of 0. It replaces the words of the
request that it takes with idles and later sends its response in the same
place on the ring. The ring master has one request outstanding at a time,
and the response therefore goes into idle words. Responses of other blocks
pass unchanged. Address bits 15 to 12 select port N (0 to 7) or the block
registers (8), and bits 11 to 0 select a 16-bit register.

Block registers (address 0x8000 and up):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ID
     - R
     - 0xB7A1
   * - 0x001
     - RESET
     - R
     - bit N is 1 while port N is in reset

Port registers (address 0xN000 and up):

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - RATE
     - R/W
     - requested and applied rate (bits below)
   * - 0x100 + 4i + w
     - STAT i, word w
     - R
     - 16-bit word w of the 64-bit counter i

RATE bits:

.. list-table::
   :header-rows: 1

   * - bits
     - access
     - content
   * - 0
     - R/W
     - requested rate (0 = 400G, 1 = 200G)
   * - 1
     - R
     - applied rate
   * - 2
     - R
     - 1 while a change is pending
   * - 15 to 3
     - R
     - 0

The requested rate is held in the port. A port reset clears it, and a ring
reset leaves it unchanged. A read of STAT word 0 copies all 64 bits of that
counter into the single holding register of the port. A read of word 1, 2
or 3 of any counter returns that copy.

An access to a port in reset (``port_rst_n_N`` low, or the frame machine
still in reset after it) is answered by the ring node with status 1 and
data 0 within 8 ``ring_clk`` cycles of the last word of the request, at any
of its addresses, unused ones included. RESET bit N reads 1 over the same
time, and an access made once it reads 0 is served by the port. A core reset
leaves the port registers in service. An access to an unused address returns
status 2 and data 0. A write to a read-only register is ignored with status
0. The data word of a write response is 0.

An access to a port that is not in reset is answered within 18 ``ring_clk``
cycles of the last word of the request. The ring node raises its request 3
cycles after that word and sends the response 2 cycles after it sees the
acknowledge. The 13 cycles between are the crossing at 200G, in which 9
``port_clk_N`` cycles of 1.6 ns and the longest pause of a rate change
(27.2 ns) come to 10.4 cycles and the acknowledge's two synchronizer stages
follow, with a late capture counted on each side.

A request is served when ``ring_rst_n`` is high at the ``ring_clk`` edge
that samples its header, so the master need leave no idle cycle after the
reset rises. A request whose header arrives while the pin is low is taken
whole and gets no response. Messages for other blocks pass through during a
ring reset, always whole. The ring must carry two idle words in a row before
the first request after power-up, because the node finds the message
boundaries from them.

Statistics counters
~~~~~~~~~~~~~~~~~~~

Counters are 64 bits wide, count once per frame at its terminate, wrap, and
are cleared only by port reset. Frame lengths here count frame, pad and FCS
bytes (64 to 9,600). The number of counters, ``N_STATS``, is given in
Bourke-MTX specification (Units of the partition).

.. list-table::
   :header-rows: 1

   * - i
     - counter
   * - 0
     - good frames
   * - 1
     - bytes of good frames
   * - 2
     - frames sent in error (error flag)
   * - 3
     - underrun aborts
   * - 4
     - padded frames sent whole (good or with the error flag)
   * - 5
     - reset aborts
   * - 6 to N_STATS-1
     - good frames by length, in bins starting at 64, 65, 128, 256, 512,
       1024, 1519, 2048, 4096 and 8192 bytes in that order. The last bin
       present is open-ended

When requests meet
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read of STAT word 0 near a count
     - A frame counts at the edge that loads its terminate beat into
       ``pcs_data``. A read of STAT word 0 whose ``reg_req`` the partition
       first samples high at that edge or the next copies the value before
       the count, and one sampled later the value after it
   * - RATE written during a frame
     - the change waits for the end of the frame in progress
   * - RATE written again while a change is pending
     - the last value written is applied
   * - access that meets a port reset
     - status 1 and data 0, and a write is lost. The ring does not wait for
       the port
   * - port reset ending during an access
     - the access is answered with status 1, and the next access is served
   * - FIFO full
     - cannot happen under the credit rule
   * - FIFO empty at a frame start
     - the frame waits for the start threshold
   * - FIFO empty within a frame
     - underrun, as above
   * - entry offered while ``fab_ready_N`` is 0
     - ignored

Resets
------

Each reset is asynchronous at the pin and acts synchronously inside, and the
clocks must keep running through it. Each reset must be held low for at
least 48 ns.
``fab_ready_N`` falls within 8 ``core_clk`` cycles of a pin that clears FIFO N
falling, and an entry written in those cycles may be lost. After
``core_rst_n`` falls, the PCS bus of every port carries idles within 30 ns,
after the abort of a frame in progress. A frame may still start until the
reset reaches the partition as ``restart``, and it then ends as a reset abort
unless its terminate is in that beat.

``ring_rst_n`` acts on the words that the ring node originates from the
fourth ``ring_clk`` edge after the pin falls at the latest. A response already begun
by then is sent whole, and its data word is 0 if the reset meets it. With
``ring_rst_n`` low from power-up, ``ring_out`` is defined from the third
``ring_clk`` edge. The words before it come from the node's power-up state
and belong to no message.

.. list-table::
   :header-rows: 1

   * - reset
     - clears
     - seen during reset
   * - ``core_rst_n``
     - write side of every FIFO, credit logic, frame machines through the
       FIFO reset bridges
     - ``fab_ready_N`` 0 on every port, idles on the PCS
   * - ``port_rst_n_N``
     - partition N, FIFO N (both sides), the rate of port N to 400G
     - ``fab_ready_N`` 0, idles on ``pcs_data_N``, RESET bit N set
   * - ``ring_rst_n``
     - ring node, register file, ring ends of the crossings
     - ``ring_out`` carries only the messages for other blocks, passed on
       whole from ``ring_in``

Partition boundary
------------------

The partition ``bmtx_port`` runs on ``port_clk`` alone. All inputs are
synchronous to it except ``reg_addr``, ``reg_write`` and ``reg_wdata``,
which are held stable by the ring side while ``reg_req`` is 1.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - function
   * - ``port_clk``
     - 1
     - in
     - port clock
   * - ``rst_n``
     - 1
     - in
     - port reset, synchronized, active low, low for at least 36 cycles
   * - ``restart``
     - 1
     - in
     - read side of the FIFO in reset (frame restart), high for at least 12
       cycles
   * - ``end_ren``, ``end_raddr``
     - 1, 3
     - out
     - read of word ``end_raddr`` of the end-offset macro, registered
   * - ``end_rdata``
     - 64
     - in
     - the word read, from the edge that samples the read. It is sampled
       once, at the next edge, and need not hold longer. Byte j (bits
       8j+7 to 8j) is the ``fab_end`` of entry 8 x ``end_raddr`` + j
   * - ``pay_ren``, ``pay_raddr``
     - 1, 6
     - out
     - read of the five payload macros
   * - ``pay_rdata``
     - 320
     - in
     - entry bytes, from the edge that samples the read. They are sampled
       once, at the next edge, and need not hold longer
   * - ``wr_gray``
     - 7
     - in
     - write pointer, Gray code, synchronized to ``port_clk``
   * - ``rd_gray``
     - 7
     - out
     - read pointer of freed entries, Gray code, registered, at most one entry
       further each cycle. 0 from the cycle after ``restart`` is first high,
       or the second cycle after ``rst_n`` is first low
   * - ``reg_req``
     - 1
     - in
     - register request, synchronized (four-phase). The ring side lowers
       ``reg_req`` while ``rst_n`` is low, and ``reg_req`` is 0 when ``rst_n``
       rises
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - 1, 12, 16
     - in
     - access, held by the ring side
   * - ``reg_ack``
     - 1
     - out
     - acknowledge (four-phase), registered
   * - ``reg_status``, ``reg_rdata``
     - 2, 16
     - out
     - answer, registered when ``reg_ack`` rises and held until the next
       access is answered, also while ``rst_n`` is low, so they have no reset
       value
   * - ``rate_sel``
     - 1
     - out
     - applied rate to the clock mux (0 = lineA), registered
   * - ``pcs_data``, ``pcs_ctl``
     - 320, 40
     - out
     - beat to the PCS, registered. Idles from the cycle after the first
       edge that samples ``rst_n`` low
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 1, 4, 4
     - in, in, out
     - scan chains of the partition

A reset of 48 ns at the pins gives the shortest pulses of ``restart`` and
``rst_n`` when the longest pause of ``port_clk`` falls inside it. For a core
reset that is the 27.2 ns of a change to 200G, which leaves 13 cycles of
1.6 ns, and for a port reset, which forces lineA, the 18.4 ns of a change
back to 400G, which leaves 37 cycles of 0.8 ns. With one cycle less for a
late synchronizer capture, the top holds ``restart`` high for at least 12
cycles and ``rst_n`` low for at least 36, and the rules of this section hold
for such pulses.

End-offset reads
~~~~~~~~~~~~~~~~

Word r of the end-offset macro holds the ``fab_end`` of FIFO entries 8r to
8r+7, entry 8r+j in byte j. The top ties address bits 5 to 3 of the macro to
0 and drives ``end_raddr`` onto bits 2 to 0, and the word read is
``end_rdata`` whole.

The partition reads the macro ahead of the entry that it sends. It keeps a
lookahead pointer ``L`` of 7 bits, the next entry whose ``fab_end`` it has not
read, and the write pointer ``W``, the binary value of ``wr_gray`` in the
previous cycle. ``b`` is the cursor (the entry of the next frame byte to send)
with its three low bits cleared. A read is decided in a cycle t in which all
of these hold:

- ``restart`` is low, and the registered copy of ``rst_n`` is high,
- ``L`` differs from ``W``,
- ``(L - b) mod 128`` is less than 32.

The read names word ``L[5:3]`` and takes ``n`` entries, bytes ``L[2:0]`` to
``L[2:0] + n - 1`` of the word, where::

   n = min((W - L) mod 128, 8 - L[2:0])

``L`` advances by ``n`` at the end of cycle t.

.. list-table::
   :header-rows: 1

   * - cycle
     - at the pins
     - inside the partition
   * - t
     -
     - read decided, ``L`` advances
   * - t+1
     - ``end_ren`` = 1, ``end_raddr`` = ``L[5:3]`` of cycle t
     -
   * - t+2
     - ``end_rdata`` holds the word, from the edge that ends cycle t+1
     - the ``n`` bytes are written into the skid buffer at the edge that ends
       cycle t+2
   * - t+3
     -
     - the scheduler registers its view of the ``n`` entries
   * - t+4
     -
     - the scheduler plans with the ``n`` entries

``end_ren`` is 0 in a cycle that follows a cycle with no read decided, and
``end_raddr`` is then undefined. Words are read in pointer order, at most one
a cycle, in each cycle that the rule allows. The order of the reads is
therefore fixed. A word is read again when ``W`` had stopped inside it,
for the entries that ``W`` has passed since. Between two resets no byte is
taken twice in a lap, no byte of an entry at or past ``W`` is taken, and no
register of the partition loads a byte that it does not take.

``core_clk`` can write a byte of the word that the macro reads at the same
edge. Only the written byte can change, under the write mask, and it belongs
to an entry at or past ``W``. A byte that the partition takes is therefore
the value written before its entry reached ``W``. The written byte, which
reads as its old or its new value, is not taken.

No read is decided in a cycle with ``restart`` high, so ``end_ren`` is 0 in
the cycle after it. ``restart`` also clears ``L`` and drops every read in
flight, whose entries do not count as landed. ``rst_n`` does the same one
cycle later, because the partition registers it once. After either, ``L`` is
0 and the write side is still in reset, since it leaves reset only after the
read side. ``W`` is therefore 0 in the first cycle after the reset,
and the first read, of word 0, is decided in the first cycle in which ``W``
differs from 0, with ``n`` the smaller of ``W`` and 8.

The rule is the same at both rates. While ``port_clk`` is held low for a
change of source nothing is read, and ``W`` can move by up to 64 entries when
the clock returns.

At the pins a testbench can check that ``end_ren`` is 0 in each cycle that
follows a cycle with ``restart`` high, that between two resets ``end_raddr``
of each read is the word of the read before or the next word (modulo 8), and
that a word is read only when the FIFO holds an entry of it that has been
written and not yet freed.

Payload reads
~~~~~~~~~~~~~

A payload read names entry ``pay_raddr`` of the five payload macros in a cycle
with ``pay_ren`` at 1, and ``pay_rdata`` holds the entry from the edge that
ends that cycle. At most one read is made a cycle. A read names only an entry
that the FIFO holds, one that ``W`` has passed in that cycle and that
``rd_gray`` of the cycle before has not freed.

The partition reads ahead of its beats, so that the beat which ends a frame
can spend its read on the next frame's first entry. A read that the pins show
in cycle q names an entry at most three entries past the cursor of the beat
that ``pcs_data`` carries in cycle q + 7. That cursor is the entry that holds
the first frame byte of that beat, or, for a beat without frame bytes, the
first frame byte sent after it.

The read is fixed in a cycle q whose beat in cycle q + 7 carries 40 bytes of
one frame and neither the first nor the last byte of that frame. With c the
cursor of that beat, the beat takes its bytes from entry c, and also from
c + 1 when it does not begin at byte 0 of c. For the read of cycle q, the
window holds an entry when a payload read shown in cycle q - 1 or earlier
named it, counting only reads after the last reset of the read side. The
lookahead has passed an entry when an end-offset read shown in cycle q - 1 or
earlier took it, and the end offset of an entry is known when that read was
shown in cycle q - 4 or earlier. An entry counts as holding a frame's first
byte when its end offset is known and either the entry before it ends a frame
at byte 39 or with bit 7, or the entry itself ends a frame below byte 39
without bit 7. An entry behind one that ends a frame below byte 39 without
bit 7 counts as holding none, because the beat that starts the frame begun
there also takes bytes from it. The read of cycle q then names the first entry
that this list gives:

#. the lowest entry of the beat that the window does not hold,
#. the lowest of c + 1 to c + 3 that the lookahead has passed, that the
   window does not hold and that holds no frame's first byte,
#. the lowest of c + 1 to c + 3 that the lookahead has passed and the window
   does not hold.

When the list gives no entry, ``pay_ren`` is 0 in cycle q. In every other
cycle the read also depends on the state of the frame machine, which the pins
do not show (a start and its word, a start that waits, the gap, the discard of
an underrun frame and the age of each read). There, within these rules and
the bound of the Latency section, the order of the reads and how often an
entry is read are free.

An entry is freed by its last payload read, or by the discard of an underrun
frame, which frees entries without reading them. ``rd_gray`` passes an entry
only after all reads of it. ``rd_gray`` moves by at most one entry a cycle,
because it crosses to ``core_clk`` in Gray code and the crossing relies on one
bit changing at a time, as Bourke-MTX specification (Crossings) derives.
