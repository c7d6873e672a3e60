Ethernet and register bridge
============================

``eth_core`` connects the analyzer to the host over RGMII. The receive side
(``clk_eth_rx``) parses frames and passes ARP requests and register requests
on. Register requests are queued into the control domain, where
``eth_reg_bridge`` executes them on the register bus, keeps the replay table
and hands each response to the transmit side. The transmit side
(``clk_eth_tx``) sends ARP replies, register responses and the two streams.
Each stream comes from an ``eth_stream_source``, which takes 64-bit words from
the DSP domain (spectra) or the SDRAM domain (capture records) and groups them
into datagrams.

===================== =========== =====================================================
Module                Domain      Function
===================== =========== =====================================================
``rgmii_rx``          eth_rx      IDDRX1F on ``rxd`` and ``rx_ctl``, one byte per cycle
``eth_rx_parse``      eth_rx      preamble, FCS, address and header checks
``eth_reg_bridge``    ctl         request sequencer, replay table, bus master
``eth_stream_source`` eth_tx      stream crossing, ring of four datagrams
``mark_fifo``         both        64-bit word and mark across ``async_fifo``
``eth_tx_frame``      eth_tx      frame sequencer, IPv4 checksum, FCS
``rgmii_tx``          eth_tx      ODDRX1F on ``txd``, ``tx_ctl`` and ``txc``
===================== =========== =====================================================

The parameter ``IO_PRIMITIVES`` (default 1) selects the DDR cells. With 0 the
cells are replaced by plain flip-flops, which is only meant for out-of-context
timing runs, where nextpnr refuses DDR cells without pads.

Receive path
------------

A frame is accepted when its preamble ends in 0xD5, it holds at least 64 bytes
with the FCS, the FCS is good and ``rx_er`` was never asserted. Accepted and
refused frames are counted in ``frames_good`` and ``frames_bad``. An ARP
request is taken when it is broadcast or addressed to ``LOCAL_MAC`` and asks
for ``LOCAL_IP``. A register request is taken when it is addressed to
``LOCAL_MAC`` and is IPv4 with a 5-word header, UDP, for ``LOCAL_IP`` and
``REGISTER_PORT``. The IPv4 header checksum of a received frame is not
checked, because the FCS already covers the frame.

The parser registers the byte from ``rgmii_rx`` together with its compares
against 0x55 and 0xD5, so the one-hot sequencer decides from flip-flops. The
enables of the header fields are decoded from the byte index into registers,
and the byte follows them into the fields one cycle later. The checks are
registered, and a frame is judged three cycles after its last byte.

A register request leaves the parser as three 64-bit words, each with its
index in bits 63:62, so that the bridge can discard a request that a reset
has cut. The words go through an ``async_fifo`` of 16 words, which holds five
requests. A request is queued only when all three words fit, and otherwise it
is dropped without a response.

After a reset of either side the queue refuses writes until its reset link
has finished (``wr_busy``), which lasts about 35 control cycles after a
control reset ends. A request that finds the queue busy waits in the
parser's wait state, where its fields are held and frames that arrive
meanwhile are dropped without being counted. It is queued in the cycle after
the room check sees the three words fit. While the control domain is in reset
the request is dropped instead, because no port may accept a transfer for
logic that is in reset. The parser sees ``rst_ctl`` through a
``sync_level_tmr``, two to three receive cycles late.

==== ================================================================
Word Bits 61:0
==== ================================================================
0    client MAC (48 bits), client IPv4 bits 31:18
1    client IPv4 bits 17:0, UDP source port, sequence number bits 31:4
2    sequence number bits 3:0, operation, address, write data, 2 zero bits
==== ================================================================

Register bridge
---------------

The bridge executes one request at a time, in the order of the queue. Its
sequencer reads the three words (one read every four cycles, because a read
returns after three cycles or not at all when the crossing resets meanwhile),
then looks the client up in the replay table, then either replays the stored
answer or makes the bus access and stores the new entry, and finally passes the
response to the transmit side.

===================== =========================================================
Step                  Control cycles, counted from the RTL
===================== =========================================================
fetch three words     12
look up four entries  32 (two words per entry, four cycles per read)
decide                1
bus access            1 for ``req``, then the register file's own latency
store entry           3
hand over response    1, then the transmit side's frame
===================== =========================================================

From the end of the request frame to ``bus_req`` this is about 50 control
cycles (1.3 us), plus 3 to 4 cycles for the request crossing.

The replay table is an ``ecc_ram`` of 16 words of 64 bits. Entry ``e``
occupies addresses 4e to 4e+2, and address 4e+3 is unused.

======= ===============================================================
Address Contents
======= ===============================================================
4e      client MAC, UDP source port
4e+1    client IPv4 address, sequence number
4e+2    operation, status, address, read data (the answer without the
        sequence number)
======= ===============================================================

The valid bit of each entry and the use order of the four entries are
``tmr_reg`` instances, and so are the sequencer and the lookup result. An
entry is used when its client's request is executed or answered from it, and
it then moves to the front of the order. A request from a client that is not
in the table takes the first free entry, and when none is free, the last in
the order. A request with an unknown operation is answered with status 2
without a lookup, and neither the table nor the order changes. A bus access
that ends in ``err`` is stored like any other.

The transmit side holds one response. The bridge therefore keeps the next
response back until the transmit side reports, through a one-bit
``cdc_handshake``, that the previous one has been sent, or until the response
crossing reports a reset of either side, in which case the response may be
lost and the host repeats the request.

Transmit path
-------------

The frame sequencer serves an ARP reply first, then a register response, then
the streams. When both streams are ready they take turns. The choice is made
in every cycle from the pending flags and the stream ready flags into a
protected register, and the idle state acts on that register. The flags can
only rise while the sequencer is idle, and the flag of a sent frame clears
one cycle before the sequencer returns to idle, so the choice is never older
than the frame it starts. The sequencer state is one-hot, and its position,
length and step counters are separate protected registers with their own
enables. Responses and
streams need a known host, so nothing is sent on ports 7001 and 7002 until the
first response after a transmit reset. The host MAC, IPv4 address and port
are loaded from every response into a single register, and the host-known
flag into a ``tmr_reg``.

The 58 header bytes of a frame (42 for ARP, followed by zeros) are chosen by
one-hot byte strobes. A strobe enters the twelve address bytes in the last
preamble cycle, moves one place per cycle, and after them continues in the
chain of the frame's header kind (ARP or UDP), whose 46 bytes are ANDed with
their strobes and ORed into the header byte. The strobes are clear from byte
58 on, which gives the zero padding. The header fields are held unchanged from
the preamble to the end of the frame, so no byte is decoded from the position.
Stream words are loaded into a shift register every eighth byte, from byte
counters of their own. A byte passes one more register before the FCS
generator and one in ``rgmii_tx``, so it reaches the pins three
``clk_eth_tx`` cycles after the sequencer's body cycle. The preamble bytes
are chosen in that output register. The IPv4 header checksum adds one term
per cycle, indexed by a registered copy of the step. The sequencer leaves at least 12 idle byte times between frames. The IPv4
identification field counts UDP frames and is not protected. Frames are 60
bytes for ARP replies and responses and 58 + 8n bytes for a stream datagram of
n words, each without the FCS.

Header strobes
~~~~~~~~~~~~~~

Before 1dba0e7 the header was a 464-bit shift register loaded from an ARP and
a UDP header image, which took about two LUTs per bit. The strobes need 104
flip-flops, and the header byte is an AND-OR over the held fields. The framer
alone (``synth_ecp5 -nowidelut``) went from 1,280 to 1,131 LUT4 and from 1,041
to 665 flip-flops, with the CCU2C count unchanged at 65.

Stream sources
--------------

A word crosses into the transmit domain through a ``mark_fifo``, which sends
the 64-bit word and its mark as two 34-bit halves through an ``async_fifo``.
This keeps the SECDED code within the 64 data bits that it supports and keeps
a 512-word crossing in two block RAMs. The spectrum crossing has 16 halves (8
words) in distributed RAM, because the accumulator readout waits for
``spectrum_ready``. The capture crossing has 512 halves (256 words), because
``capture_store`` pushes whole blocks of 128 words without a ready signal and
only starts one when ``capture_level`` is at most 120 words.

The capture crossing reads at ``READ_LATENCY`` 4, so the raw block RAM word is
registered ahead of the syndrome, and the spectrum crossing in distributed
RAM reads at 3. In both stream sources ``mark_fifo`` holds the first read of a
word in a register for a cycle (``READ_REGISTERED``), so the crossing's read
pointer is driven from flip-flops. A word is therefore complete five cycles
(spectrum) or six cycles (capture) after the source asks for it, and the
source takes one word per seven or eight cycles. The framer reads one word
per eight cycles in a frame body and none during the header and the gap, so
the fill side keeps the ring ahead of it.

Words then fill a ring of four blocks of 128 words in an ``ecc_ram`` of
512 x 64 bits, read at latency 4. A word is written one cycle after the fill
decision, and the drain side does not read in that cycle. A block is closed
and queued for sending:

* when it holds 128 words,
* for the spectrum, after word 8,195 of a snapshot (the last datagram of a
  snapshot holds 4 words),
* for the capture stream, before a marked word, which then starts the next
  block,
* for the capture stream, when the crossing has been empty for 4,096 cycles
  (32.8 us) and the block holds at least one word.

The number of closed blocks is a four-bit thermometer code. A close is
counted one cycle late, and the fill side treats the block as closed in that
cycle already, so the fill decision never feeds an adder.

Each block has a word count, a mark flag and a cut flag beside the ring. The
count, flags and running offset of the block at the head of the ring are
registered for the drain side and again for the framer, which takes them only
while the stream's ready flag has been high for several cycles. The
datagram header is formed when the block is sent: the offset is 0 for a marked
block and otherwise follows on from the previous block of the stream, the
spectrum snapshot number is taken from bits 31:0 of the snapshot's first word,
and the capture datagram number counts blocks from the transmit reset.

A spectrum word that is marked while a snapshot is still incomplete means that
the readout was cut. The block being filled is discarded and the next block
carries flag bit 2. A spectrum word that arrives unmarked while no snapshot is
open is dropped and also sets flag bit 2 on the next block, which happens
after a transmit reset in mid-readout. After a transmit reset the first
capture word is treated as marked, so its datagram carries flag bit 1 and
offset 0.

Resets
------

==================== ===================================================================
Reset                Effect on ``eth_core``
==================== ===================================================================
``rst_eth_rx``       Parser reset. A frame in progress is dropped. The request queue and
                     the ARP crossing hold, and requests that were queued but not yet
                     read by the bridge are lost.
``rst_eth_tx``       Sequencer, pending flags, host and both ring sides reset. A frame
                     on the wire is cut, which the host sees as a bad FCS. The stream
                     crossings are cleared on both sides. No stream is sent until the
                     next response.
``rst_ctl``          Bridge and replay table reset. An access in progress is abandoned
                     without a response. The request queue is cleared. A request that
                     arrives during the reset is dropped, and one that arrives after it
                     waits for the queue and is served.
``rst_dsp``          The spectrum crossing is cleared on both sides. The snapshot in
                     progress is cut as above.
``rst_sdram``        The capture crossing is cleared on both sides. ``capture_store``
                     marks its next word.
==================== ===================================================================

Every crossing refuses transfers while either side holds, as given for the
crossing primitives. ``spectrum_ready`` and ``capture_ready`` are low while
their own side is in reset, and within a few cycles of their own clock after
the transmit side enters reset (the testbench allows eight).

Protected state
---------------

================================================ ======== ==============
State                                            Domain   Module
================================================ ======== ==============
parser state and byte index                      eth_rx   eth_rx_parse
bridge sequencer, read counter, lookup result    ctl      eth_reg_bridge
replay table valid bits and use order            ctl      eth_reg_bridge
replay table entries (SECDED, scrubbed)          ctl      eth_reg_bridge
ARP and response pending flags, host-known flag, eth_tx   eth_core
registered deliveries and sent report
frame sequencer (state, kind, stream choice,     eth_tx   eth_tx_frame
position, length, word count, step), next-frame
choice, done flags
ring fill and drain pointers, block count and    eth_tx   eth_stream_source
close flag, snapshot offset and end compare,
quiet timer, cut and gap flags, last-word,
ready, open-snapshot and ring-read flags
write and read sequencers of the split crossing  all      mark_fifo
================================================ ======== ==============

Frame bytes, header fields, the held ARP target and response, the block side
information and its registered copies, the running offset and datagram
number, the IPv4 identification, the parser's input stage and field enables
and the frame counters are datapath. An upset there spoils one frame or one
datagram header. The host MAC, IPv4 address and port stay triplicated,
because an upset there would send every later response and stream to the
wrong host until the next request, which is longer than one average.

Resources and timing
--------------------

``flow/ooc.sh eth 166`` places the unit alone with ``IO_PRIMITIVES`` at 0. The
script applies one target to every clock, so each clock is judged against a
third above its own frequency: 166 MHz for ``clk_eth_rx`` and ``clk_eth_tx``,
160 MHz for ``clk_dsp``, 133 MHz for ``clk_sdram`` and 53 MHz for
``clk_ctl``.

The runs below were made on seeds 1 to 3, one core each, before the changes
of the run record "Ethernet unit out of context at 166 MHz" (commit 43667a4)
and after them (commit 782d032).

=============== ========================= ========================= ========
Clock           Fmax, 43667a4, seeds 1-3  Fmax, 782d032, seeds 1-3  Target
=============== ========================= ========================= ========
``clk_eth_tx``  114.4, 118.6, 128.4 MHz   148.9, 148.9, 153.4 MHz   166 MHz
``clk_eth_rx``  131.1, 117.3, 131.4 MHz   157.2, 170.2, 175.0 MHz   166 MHz
``clk_dsp``     161.8, 155.0, 156.9 MHz   205.2, 193.8, 190.1 MHz   160 MHz
``clk_sdram``   137.2, 145.4, 134.3 MHz   176.1, 167.0, 149.4 MHz   133 MHz
``clk_ctl``     120.3, 121.1, 117.0 MHz   121.5, 113.7, 117.0 MHz   53 MHz
=============== ========================= ========================= ========

At 43667a4 the critical paths of ``clk_eth_rx``, ``clk_dsp`` and
``clk_sdram`` ran through the write side of an ``async_fifo``, from the
synchronized read pointer or the hold flags of the reset link through the
full decode and the accept into the pointer increment. On ``clk_eth_tx``
they were the block RAM read of the capture crossing into the syndrome
register (seed 3) and the drain side of the stream sources (seeds 1 and 2).
At 782d032 no critical path touches a crossing primitive. ``clk_dsp``,
``clk_sdram`` and ``clk_ctl`` meet their targets on every seed, and
``clk_eth_rx`` on seeds 2 and 3. ``clk_eth_rx`` misses on seed 1 by 5%, from
the parser's byte index into the enables of the header fields.
``clk_eth_tx`` misses on every seed by 8 to 10%, with the margin over its
125 MHz clock at 19 to 23%. Its paths run from the framer's sequencer into the
loads of the held header fields (seeds 1 and 3) and through the fill state of
the spectrum source (seed 2), each 6.5 to 6.7 ns with 4.6 to 5.1 ns of
routing.

The runs below repeat the measurement on seeds 1 to 3 at dd95532 and after
the crossing, parser, framer and stream source changes at a99efb0.

=============== ========================= ========================= ========
Clock           Fmax, dd95532, seeds 1-3  Fmax, a99efb0, seeds 1-3  Target
=============== ========================= ========================= ========
``clk_eth_tx``  152.1, 138.2, 153.2 MHz   157.9, 152.2, 159.2 MHz   166 MHz
``clk_eth_rx``  168.8, 165.8, 168.0 MHz   183.9, 190.0, 180.7 MHz   166 MHz
``clk_dsp``     203.3, 199.0, 192.5 MHz   214.2, 208.9, 199.1 MHz   160 MHz
``clk_sdram``   162.2, 171.4, 161.9 MHz   168.8, 163.2, 178.9 MHz   133 MHz
``clk_ctl``     112.8, 114.9, 111.0 MHz   117.9, 114.8, 119.4 MHz   53 MHz
=============== ========================= ========================= ========

At a99efb0 ``clk_eth_rx`` meets its target on every seed. ``clk_eth_tx``
still misses by 4 to 8%. Its critical paths are the handshake of the sent
report (seed 1), the fill decision of the spectrum source (seed 2) and the
SECDED decoder of a ring, which is part of ``ecc_ram``.

The LUT levels were counted on the unit netlist of ``synth_ecp5 -nowidelut``,
with a carry chain taken as one level. Between dd95532 and a99efb0 the
deepest path of the Ethernet modules and ``async_fifo`` on ``clk_eth_tx``
fell from 9 to 7 levels and on ``clk_eth_rx`` from 7 to 6, and the number of
their registers above the limits of four levels at a protected copy and six
elsewhere fell from 61 to 26. ABC maps paths that are not critical in the
netlist as deep as the deepest path allows, so these counts follow the
deepest path of the whole unit.

========================= ========= =========
Resource                  43667a4   782d032
========================= ========= =========
LUT4 (logic)              4,948     5,141
CCU2C                     361       375
flip-flops                6,072     6,404
TRELLIS_COMB after pack   6,274     6,507
DP16KD                    6         6
distributed RAM (RAMW)    51        51
========================= ========= =========

The six block RAMs are the two rings (512 x 72 bits with the code) and the
capture crossing (512 x 41). The request queue, the replay table and the
spectrum crossing sit in distributed RAM.

Verification
------------

``tests/unit/eth/test_eth_core.py`` runs ``tb_eth_core`` with the RGMII PHY
model (``sim/models/rgmii_phy.v``), a register-bus responder that counts
executions per address, a spectrum feeder and a capture feeder.

=============================================== ==========================================
Case                                            Checked
=============================================== ==========================================
streams before any register response            nothing sent
ARP for the analyzer, ARP for another address   one reply with the right fields, none
write, read, repeated read, repeated write      status, data, one execution each
unknown operation between a request and its     status 2, not executed, the stored entry
repeat                                          still answers the repeat
bus error, and its repeat                       status 1, data 0
bad FCS, ``rx_er``, another MAC, another IPv4   no response, not executed
address, another port
five clients                                    least recently used entry replaced, the
                                                replaced client executed again, the others
                                                answered from their entries
repeat while the original executes, a read      three responses in order, one execution
queued behind it
spectrum snapshots of 8,196 words               65 datagrams each, counts 128 and 4,
                                                header fields, every word
capture records with gap marks                  offsets, datagram numbers, flag bit 1,
                                                short datagrams, no loss, no repeat
DSP reset in mid-readout                        snapshot cut, flag bit 2 on the next
                                                datagram, next snapshot complete
SDRAM reset in mid-capture                      gap flagged, stream resumes
transmit reset in mid-readout                   no stream until a response, cut flagged,
                                                capture number restarts at 0 with a gap
request in the first cycle after a transmit     answered
reset ends
receive reset in mid-frame, request in the      frame dropped, next request executed once
first cycle after it ends
control reset during an access, requests during access lost, request during the reset
and at the end of the reset                     dropped, the one sent in the first cycle
                                                after it executed and answered exactly
                                                once, table cleared
ports during resets                             ``spectrum_ready``, ``capture_ready``,
                                                ``bus_req`` and ``tx_ctl`` low
end of run                                      every snapshot and capture word fed after
                                                the last reset received, frame gaps of at
                                                least 12 bytes, no ECC event
=============================================== ==========================================

The slow tests (``-m slow``) compile the testbench against three planted bugs
(replay disabled, last datagram of a snapshot held back, use order ignored)
and require it to fail on each.

Not covered: upsets in the protected registers and RAM words, a frame cut on
the wire by a transmit reset (the resets in the test fell between frames), two
ARP requests inside one reply time, the ARP and request crossings while the
transmit side is in reset, and the clock drift of a real PHY beyond the 100 ppm
offset of the model's receive clock.
