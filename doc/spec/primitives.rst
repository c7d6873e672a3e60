Shared primitives
=================

Every protected register in the design is a ``tmr_reg``, every block RAM an
``ecc_ram`` or ``ecc_rom``, and every clock-domain crossing goes through
``sync_level``, ``sync_level_tmr``, ``cdc_handshake``, ``async_fifo`` or the
capture buffer. The modules are in ``rtl/common``. Only the crossing modules
have more than one clock.

Protected registers
-------------------

``tmr_reg`` holds three copies of a register and a bitwise majority voter.
Each copy is an instance of ``tmr_copy``, which carries the ``keep_hierarchy``
attribute so that Yosys can neither flatten nor merge the copies. The
instances are named ``copy0``, ``copy1`` and ``copy2``, which is what the
region script and ``scripts/tmr_check.py`` look for.

=========== ===== ========= ====================================================
Port        Dir   Width     Function
=========== ===== ========= ====================================================
``clk``     in    1         clock
``rst_p``   in    3         reset of copy k in bit k, from ``reset_sync_tmr``
``en``      in    1         load ``d``
``d``       in    WIDTH     next value
``q``       out   WIDTH     voted value, combinational from the copies
=========== ===== ========= ====================================================

``tmr_reg_tapped`` is the same register with one more output, ``copies``
(3*WIDTH bits, copy k in bits ``k*WIDTH`` up), for a crossing that
synchronizes each copy on its own.

Copy k loads ``INIT`` while ``rst_p[k]`` is high. Otherwise every copy loads
``d`` when ``en`` is high and the voted ``q`` when it is low, so an upset in one
copy never reaches ``q`` and is repaired on the next clock edge. One next-state
multiplexer feeds all three copies. It holds no state, and an upset in its
configuration bits is repaired by reloading the image, so sharing it costs no
protection and saves two LUTs per bit. A ``tmr_reg`` costs 3 flip-flops and
about 2 LUT4 per bit.

After ``synth_ecp5 -json``, ``scripts/tmr_check.py NETLIST`` finds every
``copyK`` instance (or every flattened ``copyK.`` cell), groups them by
hierarchical path and fails when a copy is missing, when the copies of one
register differ in flip-flop count, when a copy holds fewer flip-flops than its
``q`` port has bits, when two copies drive the same nets, when no protected
register is found, or when the netlist cannot be read. It checks the
synchronizer chains ``chain0`` to ``chain2`` in the same way.

Resets
------

``reset_sync_tmr`` makes the resets of one domain. Its input ``rst_async``
asserts every output at once, without a clock, and the outputs are released
three clock edges after it falls.

=============== ===== ===== =====================================================
Port            Dir   Width Function
=============== ===== ===== =====================================================
``clk``         in    1     domain clock
``rst_async``   in    1     asynchronous reset request, active high
``rst_p``       out   3     three independently synchronized resets
``rst``         out   1     majority of ``rst_p``, for unprotected logic
=============== ===== ===== =====================================================

Each bit of ``rst_p`` comes from its own three-flop chain in a kept instance.
An upset in one chain flop asserts one bit of ``rst_p`` for at most three
cycles. That resets one copy of each protected register, which the other two
outvote and repair, and it cannot assert ``rst``.

Level synchronizers
-------------------

``sync_level #(WIDTH)`` is a two-flop synchronizer (ports ``clk``, ``d``,
``q``) for single bits and for values that are quasi-static or Gray coded.
``sync_level_tmr #(WIDTH)`` has the same ports and holds three such chains in
kept instances ``chain0`` to ``chain2`` with a voter after them. A single upset
in any synchronizer flop therefore never reaches ``q``. Control paths use the
triplicated form. Both add two cycles of the destination clock, plus one
cycle while the input is resolving.

Handshake crossing
------------------

``cdc_handshake #(WIDTH)`` moves one word at a time with a request toggle, an
acknowledge toggle, a word held in the source domain and a word register in
the destination domain.

================ ===== ======= ===============================================
Port             Dir   Width   Function
================ ===== ======= ===============================================
``src_clk``      in    1       source clock
``src_rst_p``    in    3       source resets from ``reset_sync_tmr``
``src_valid``    in    1       word offered
``src_ready``    out   1       word taken when ``src_valid`` is also high
``src_data``     in    WIDTH   word
``src_busy``     out   1       either side in reset or leaving it
``dst_clk``      in    1       destination clock
``dst_rst_p``    in    3       destination resets
``dst_valid``    out   1       one-cycle pulse per delivered word
``dst_data``     out   WIDTH   word, loaded with ``dst_valid`` and held until
                               the next one
================ ===== ======= ===============================================

A word taken at the source is loaded into the held word, and the request
toggle flips. When the destination sees the toggle through its
``sync_level_tmr``, it loads the held word into the word register, flips the
acknowledge toggle and raises ``dst_valid``, all at one clock edge. The source
sees the acknowledge through the second synchronizer and raises ``src_ready``
one cycle later. ``src_ready`` falls in the cycle after an accept, so a sender
that holds ``src_valid`` high is never taken twice for one word.

=================================== ==========================================
Step                                Time
=================================== ==========================================
accept to ``dst_valid``             3 to 4 destination cycles
``dst_valid`` to ``src_ready``      3 to 4 source cycles
``dst_valid`` to next ``dst_valid`` at least 3 source and 3 destination cycles
=================================== ==========================================

Every output leaves the crossing from a register. ``src_ready`` and
``dst_valid`` are protected one-bit registers, ``src_busy`` comes from the
reset link, and ``dst_data`` from the word register. The toggles, the held word
and the word register are ``tmr_reg`` instances and both toggle synchronizers
are ``sync_level_tmr``, so a single upset can neither create nor lose a word.
Between two registers of the crossing there are at most three LUT levels, the
voter included (Yosys ``ltp`` after ``synth_ecp5 -nowidelut`` at ``WIDTH`` 32
and 56).

The held word is stable from at least two destination cycles before the edge
at which the word register takes it, so the routed delay from the held word to
the word register must stay below two destination clock periods. This is the
bound that the crossing report checks for every ``cdc_handshake``.

The parameter ``PROTECT`` (default 1) may be set to 0 for a crossing that
carries datagram contents or status samples, such as the ARP and
register-response crossings of the Ethernet core and the status links into
the control domain. The held word and the word register are then plain
registers and an upset in them corrupts at most the one word in transfer. The
toggles stay triplicated, so no word is created or lost.

Asynchronous FIFO
-----------------

``async_fifo #(WIDTH, ADDR_W, READ_LATENCY)`` has ``2**ADDR_W`` words with
Gray-coded pointers. The pointers are ``tmr_reg`` instances. Copy k of the
Gray pointer crosses through its own ``sync_chain`` (``chain0`` to ``chain2``
in ``rd_ptr_sync`` and ``wr_ptr_sync``), and the three chains are voted on
the receiving side only. No voter therefore serves both clocks, and the
placer can keep each copy, its chain and the voter near the logic of one
domain. Each chain samples its copy while that copy changes in at most one
bit, so every chain holds the old or the new pointer and the vote is one of
the two. Words are SECDED-encoded on write and decoded on read.
``READ_LATENCY`` is 3 (default) or 4. At 4 the raw word is registered after
the memory read and ahead of the syndrome, as in ``ecc_ram``, which a FIFO in
block RAM needs on a clock above about 130 MHz.

===================== ===== ======== =========================================
Port                  Dir   Width    Function
===================== ===== ======== =========================================
``wr_clk``            in    1        write clock
``wr_rst_p``          in    3        write-side resets
``wr_en``             in    1        write when ``wr_full`` is low
``wr_data``           in    WIDTH    word
``wr_full``           out   1        full, or the link is busy
``wr_busy``           out   1        either side in reset or leaving it
``wr_level``          out   ADDR_W+1 words held as seen from the write side
``rd_clk``            in    1        read clock
``rd_rst_p``          in    3        read-side resets
``rd_en``             in    1        read when ``rd_empty`` is low
``rd_empty``          out   1        empty, or the link is busy
``rd_level``          out   ADDR_W+1 words held as seen from the read side
``rd_valid``          out   1        word ``READ_LATENCY`` cycles after an
                                       accepted read
``rd_data``           out   WIDTH    word
``rd_corrected``      out   1        a single-bit error was corrected
``rd_uncorrectable``  out   1        a double-bit error was detected
===================== ===== ======== =========================================

Each level uses the synchronized pointer of the other side, so ``rd_level``
never counts a word that cannot yet be read and ``wr_level`` never misses a
word that is still held. The synchronized pointer is converted to binary
into a register, so a level follows the other side one cycle later than the
synchronizer. The levels have no meaning while the link is busy, which
``wr_full`` and ``rd_empty`` show.

``wr_full`` and ``rd_empty`` come from protected one-bit registers, so a write
or read is accepted by the user's enable and one voter, without a pointer
compare. Each pointer register holds the binary pointer and the Gray codes
of the pointer and of the next two pointers. Each side compares these three
Gray codes with the voted opposite pointer and registers the results in a
protected register, and the full and empty registers are computed from
these results in the next cycle. The pointer moves by at most two in the
meantime, and the opposite pointer is one cycle older, which only makes
the FIFO look fuller or emptier than it is.

The full register is set two cycles after the FIFO holds ``2**ADDR_W - 2``
or more words, counted with the synchronized read pointer. Back-to-back
writes still fill every word, while a write after a pause can find the FIFO
full with two words free. The empty register uses the read of the current
cycle and the read of the previous cycle (``rd_took``) to pick the compare
that belongs to the next read pointer. It clears two cycles after the
synchronized write pointer shows a word.

The link's busy passes one more protected register in the FIFO
(``wr_busy_reg``, ``rd_busy_reg``) before it reaches the full and empty
registers. A write or read that is accepted after the link has seen the other
side's hold and before ``wr_full`` or ``rd_empty`` follows is harmless,
because the link's clear of the pointer overrides it for as long as that hold
lasts, and a read word is dropped by the decoder, which the link's busy
and the read reset reset. The own reset of a side reaches ``wr_full`` and ``rd_empty`` without
a register, so no transfer is accepted while a side is in reset.

A FIFO has no scrubber. Every word is decoded when it is read, and a word
stays in the FIFO only for the time that the reader takes to drain it.

Reset rules of the crossings
----------------------------

Both crossings contain a ``cdc_reset_link``, which lets either side be reset
alone. The rules below hold for a reset of either side at any time, in mid
traffic included.

1. While a side is in reset, and for at least 32 of its own cycles after that,
   it holds. A holding side refuses transfers (``src_ready`` low,
   ``wr_full`` high, ``rd_empty`` high) and ignores the other side's state.
2. The other side learns of the hold through a triplicated synchronizer and
   holds as well. It acknowledges, and while the first side still holds it
   clears its own crossing state (acknowledge toggle, pointer) to zero.
3. The first side clears its own crossing state only once it has seen the
   acknowledgement. The toggles and pointers are never reset directly by
   ``rst_p``, so the other side never sees them move before it holds.
4. Both sides leave the hold in a four-phase exchange. The side that leaves
   last stays busy for two more cycles, which covers the one cycle by which two
   synchronizers can disagree. The exit is registered, so a side leaves its
   hold and clears its state one cycle after the exchange allows it, and the
   clear is repeated in the next cycle while the side is still busy.

The busy and clear outputs of the link are registers, so they start and end one
cycle after the hold and acknowledge terms that set them. The own reset enters
them through the reset values of their copies, not through logic, so busy is
high and clear low from the first clock edge after a side's reset asserts. The
handshake's ``src_ready`` and ``dst_valid`` follow the reset at that same edge.

As a result a reset can never replay a word that was already delivered, and no
word written before a reset is read after it. A word can be lost in three cases:

* it is accepted between a destination reset and two source cycles after the
  source sees that reset through the synchronizer, because the source domain
  cannot see the reset any earlier and its busy and ready are registered,
* it is shown on ``dst_valid`` in the first cycle of a destination reset, when
  its user is already in reset,
* it is accepted in the first cycle of a source reset and the destination sees
  the hold before the request.

A user that must not lose a word re-sends after the reset, as the shadow
sender does.

Block RAM with SECDED
---------------------

``ecc_ram #(DATA_W, ADDR_W, COUNT_W, INIT_FILE, READ_LATENCY, BANK_BITS,
WRITE_REGISTER)`` is one write port and one read port on one clock, with ``2**ADDR_W`` words of ``DATA_W``
data bits plus check bits. ``DATA_W`` may be 1 to 64. The data is encoded with
a Hsiao code (72,64 at 64 bits). The H matrix of every width is written into
``rtl/common/secded_matrix.v`` by ``PYTHONPATH=model python3 -m pna.secded`` from
``model/pna/secded.py``, which is also the bit-exact model of the encoder and
the decoder.

====================== ===== ========= ======================================
Port                   Dir   Width     Function
====================== ===== ========= ======================================
``clk``                in    1         clock
``rst``                in    1         reset, ports ignored while high
``wr_en``              in    1         write
``wr_addr``            in    ADDR_W    write address
``wr_data``            in    DATA_W    write data
``rd_en``              in    1         read
``rd_addr``            in    ADDR_W    read address
``rd_valid``           out   1         ``READ_LATENCY`` cycles after ``rd_en``
``rd_data``            out   DATA_W    corrected data
``rd_corrected``       out   1         a single-bit error was corrected
``rd_uncorrectable``   out   1         the word has an uncorrectable error
``scrub_hold``         in    1         tie low unless scrubbing must pause
``err_corrected``      out   1         pulse per corrected read, user or scrub
``err_uncorrectable``  out   1         pulse per uncorrectable read
``cnt_corrected``      out   COUNT_W   corrected reads, saturating
``cnt_uncorrectable``  out   COUNT_W   uncorrectable reads, saturating
``scrub_sweeps``       out   COUNT_W   completed scrub sweeps, wrapping
====================== ===== ========= ======================================

With the default ``READ_LATENCY`` of 3, the EBR read takes one cycle, the
syndrome is registered in the second and the corrected word in the third. The
EBR clock-to-output time of 4.3 ns leaves little room for the syndrome tree,
so this form closes at about 130 MHz out of context. ``READ_LATENCY`` of 4
registers the raw word first and closes at about 190 MHz, and it should be used
wherever a unit's pipeline allows it.

``BANK_BITS`` (default 0) splits a deep memory into ``2**BANK_BITS`` banks,
selected by the upper address bits, and stores the banks side by side in one
row of ``2**BANK_BITS`` code words. Yosys then maps every bank one EBR deep,
and a write enables only the EBRs of its bank. At ``READ_LATENCY`` 4 the raw
row of every bank is registered and the bank is selected after that register,
in front of the syndrome stage, so the EBR clock-to-output time is no longer
followed by the multiplexer that Yosys builds to join EBRs in depth. The
latency and the port behaviour do not change. The capture register grows
from one code word to ``2**BANK_BITS`` of them, and the select moves into the
syndrome stage. At ``READ_LATENCY`` 3 the bank is selected straight after the
EBR, as before. An ``INIT_FILE`` for a banked memory holds rows, with the code
word of address ``b * 2**(ADDR_W - BANK_BITS) + r`` in bits ``b * CODE_W`` and
up of row ``r``. Banks should be used where the code word is a multiple of 9
bits, so that no EBR is shared between two banks. When banks were added
(3b5421f), a Yosys equivalence check (``equiv_make``, ``equiv_simple -seq 5``,
``equiv_induct -seq 5``) proved the RTL with ``BANK_BITS`` = 0 equivalent to
commit 43667a4 at 8 data bits and 16 words for latency 3 and 4. The scrubber
has changed since then, so the check does not apply to the current RTL.

``WRITE_REGISTER`` (default 0) registers the encoded user write before the
EBR, so the encoder no longer drives the EBR data inputs across the die. The
word is then written one cycle after ``wr_en``, and a read of it in that
next cycle is a read while it is written. The scrubber compares its address
with the write that reaches the EBR, so with this option a scrub read in the
cycle in which the registered write lands is void, as described below.

A read of the word that is being written in the same cycle returns undefined
data in the EBR. No bypass is built, the users never do it, and the simulation
model prints a warning when it happens.

The scrubber walks the addresses in order with one read in flight at a time.
It issues a read in a cycle in which ``rd_en`` and ``scrub_hold`` are low. A
word decoded with a correctable error is written back in the first following
cycle in which the write port is free and ``rd_en`` and ``scrub_hold`` are
low, and the scrubber moves to the next address one cycle after the
write-back. The write-back is cancelled when the word is written at any time
between the scrub read and the write-back, so a write-back never replaces
newer data. A unit that keeps words in flight outside the RAM (a
read-modify-write pipeline) holds ``scrub_hold`` high while it has any in
flight, or for all of its busy periods.

Every scrub decision is taken from registers. ``rd_en``, ``wr_en`` and
``scrub_hold`` only steer the EBR ports in the cycle itself, and the scrubber
learns what happened through these registers one cycle later:

==================== ==========================================================
Register             Function
==================== ==========================================================
``scrub_reset``      registered copy of ``rst``, the only reset of the scrubber
``scrub_ready``      a read of ``scrub_addr`` is due
``scrub_sent``       the read went out in the previous cycle
``scrub_arrive``     follows the read to the decoder output
``scrub_hit``        the EBR was written at ``scrub_addr`` in the previous cycle
``scrub_dirty``      ``scrub_hit`` was seen since the read
``wb_pending``       a corrected word waits for its write-back
``wb_write``         the write-back went out in the previous cycle
``scrub_last``       ``scrub_addr`` is the last address of a sweep
==================== ==========================================================

A scrub read can therefore meet a user write of the same word in the same
cycle, whose read data is undefined in the EBR. Such a read is void.
``scrub_hit`` reports it one cycle later, when the read is still in front of
the decoder, and the read is dropped there. It is neither counted nor written
back, and the scrubber moves to the next address, because the word was
rewritten in that cycle. A write of the word after the read is reported by
``scrub_hit`` in the same way. It sets ``scrub_dirty``, cancels a pending
write-back and blocks the write-back in the cycle in which it is reported, so
no write-back can follow a user write of its word. A write-back may go out a
second time in the cycle after the first, before ``wb_pending`` clears. It
writes the same word again, because the port was not free for a user write in
between. The address compare is built from two-bit partial compares that are
kept through synthesis, so that ABC does not chain it deeper than three LUTs.

The scrubber leaves reset one cycle after ``rst``, and it issues no read in a
cycle in which ``scrub_reset`` is high, because that read would still be in
the decoder after the reset. ``rst`` reaches the scrubber only through
``scrub_reset``. It still gates the user write, the write-back at the EBR port
and the read pipeline, so the ports are ignored while it is high.

An uncorrectable word is counted and flagged but never written back.

The table gives one 64-bit, 512-word instance out of context
(``flow/ooc.sh ecc_ram``, ``ecc_ram_l4`` and ``ecc_ram_regs`` at 160 MHz, seed
1). The first two leave every port of the RAM live. ``ecc_ram_regs`` feeds
every input from a flip-flop, as the units do, and leaves the three counters
open, and its figures include its 86 input flip-flops. Yosys removes an
open counter together with its incrementer when the design is flattened, so
the ``ecc_ram_regs`` row is what an instance costs inside a unit that ignores
its counters. The three counters cost 15 LUT4, 24 CCU2C and 48 flip-flops
when they are used. Fmax at latency 3 and 4 is set by the EBR clock-to-output
time (4.1 to 4.3 ns), in every row the path from the EBR output to the raw
word register or the syndrome. The figures are of f3aa39e. The column before
is dd95532, the last version with the combinational scrub decision, run the
same way (416, 412 and 402 LUT4, 295, 369 and 407 flip-flops). The new
scrubber costs six or seven flip-flops and saves 1 to 23 LUT4 per instance at
the sizes of the next table. The Fmax changes are small, and only seed 1 was
run.

=========================== ===== ===== ===== ====== ========== ==========
Unit, latency               LUT4  CCU2C FF    DP16KD Fmax, MHz  Before
=========================== ===== ===== ===== ====== ========== ==========
``ecc_ram``, 3              405   29    301   2      126.37     126.49
``ecc_ram_l4``, 4           411   29    376   2      194.74     194.63
``ecc_ram_regs``, 4         391   5     413   2      191.61     193.12
=========================== ===== ===== ===== ====== ========== ==========

The next table gives the logic depth of the scrubber at the sizes that the
units use, as the longest chain of LUT4 and CCU2C cells in the netlist of
``synth_ecp5 -nowidelut`` from any flip-flop, EBR or port to the scrub state
and to the EBR write enable, address and byte-enable pins, before (dd95532)
and after (f3aa39e). The last column is the depth from ``rst`` to the scrub
state. Before, the reset and the write enable passed through the address
compare into the next-state logic of ``scrub_busy``, ``scrub_dirty`` and
``wb_pending``. Now ``rst`` feeds only the D input of ``scrub_reset``. The
longest logic of every instance is still the encoder, five to six LUT levels
from ``wr_data`` to the EBR data input, because Yosys shares XOR terms
between the check rows.

======================================== =========== =========== ===========
Instance (bits x words, latency)         Scrub state Write port  ``rst`` to
                                                                 scrub state
======================================== =========== =========== ===========
64 x 512, 3 (``ecc_ram``)                6 to 3      2 to 3      6 to none
64 x 512, 4 (``ecc_ram_l4``)             6 to 3      2 to 3      6 to none
48 x 256, 4 (decimator FIR history)      5 to 3      2 to 3      5 to none
49 x 4,096, 4 (FFT delay line)           5 to 3      2 to 3      4 to none
64 x 4,096, 4, two banks, registered     5 to 3      5 to 4      5 to none
write (accumulator sums)
======================================== =========== =========== ===========

With the unregistered write, the mapped write enable is one level deeper than
before and stays within three levels.

Scrub interval
--------------

Each scrubbed word needs one cycle in which ``rd_en`` and ``scrub_hold`` are
low, followed by ``READ_LATENCY`` cycles in which the ports may be used. A
void read ends the word after two cycles instead. A word that is written back
also needs one cycle in which both ports are idle and one more cycle in which
the ports may be used, and a cancelled write-back needs one cycle. When ``E``
words of a sweep are written back, every cycle of the sweep is therefore
either one of ``N (READ_LATENCY + 1) + 2 E`` cycles or a cycle in which a user
port or ``scrub_hold`` is busy. When ``u`` is the fraction of cycles in which
``rd_en``, ``wr_en`` or ``scrub_hold`` is high, a sweep of ``N = 2**ADDR_W``
words takes at most

    T = (N (READ_LATENCY + 1) + 2 E) / (f_clk (1 - u))

The specification requires every sweep to finish within 100 ms. The table
gives ``T`` for idle ports and a sweep without upsets (``E`` = 0) at latency 3
(multiply by 1.25 for latency 4), and the smallest idle fraction ``1 - u`` that
still meets 100 ms. A sweep that writes back every word (``E = N``) takes
``(READ_LATENCY + 3) / (READ_LATENCY + 1)`` times as long, 1.5 times at
latency 3, which leaves every row far inside the limit.

=========== ========= ================= ==========================
Words       Clock     T, idle ports     Idle fraction for 100 ms
=========== ========= ================= ==========================
512         120 MHz   17 us             0.02 %
1,024       120 MHz   34 us             0.04 %
2,048       120 MHz   68 us             0.07 %
4,096       120 MHz   137 us            0.14 %
8,192       120 MHz   273 us            0.28 %
16,384      120 MHz   546 us            0.55 %
512         40 MHz    51 us             0.06 %
=========== ========= ================= ==========================

The units at 7.5 MS/s leave at least 15 of every 16 cycles idle, and the FFT
and accumulator RAMs are idle outside their bursts for about 74 % of the time,
so every RAM of the design sweeps in well under 1 ms. With idle ports the
tests measure 256 cycles for a 64-word sweep at latency 3, which is the ``4 N``
of the formula, and 384 cycles (``6 N``) for the sweep that writes back all 64
words.
An upset in the scrub address counter, which is not triplicated, can skip part
of one sweep, so the bound for any one word is two sweeps.

Read-only memory with SECDED
----------------------------

``ecc_rom #(DATA_W, ADDR_W, COUNT_W, INIT_FILE, READ_LATENCY, BANK_BITS)`` is
an ``ecc_ram`` whose write port belongs to the scrubber. It has the read port,
``scrub_hold`` and the counters of ``ecc_ram`` and the same latency and banks. Its
contents are loaded from ``INIT_FILE`` by ``$readmemh`` and must be whole
codewords. ``pna.secded.write_memh(path, words, data_width, depth, banks)`` writes
such a file, in rows of ``banks`` code words when ``banks`` is above 1, and ``pna.secded.encode``, ``decode`` and ``check_width`` give the
code itself.

Verification
------------

================================ ================================================
Test                             What it shows
================================ ================================================
``test_secded_model.py``         every width from 1 to 64 is a valid Hsiao code,
                                 every single flip is corrected and every double
                                 flip detected, the committed matrix is current
``test_ecc_ram.py``              encoder and decoder bit-exact against the model
                                 for every single and double flip at 8, 18, 32
                                 and 64 bits, scrub sweep repairs every word
                                 within the sweep bound, ``scrub_hold``,
                                 write-back cancelled by a user write at seven
                                 offsets, a scrub read and a user write of one
                                 word in one cycle (user data kept, void read
                                 not counted, scrubber moves on), reset in mid
                                 traffic, the same with two and four banks at
                                 latency 4, four banks at latency 3 and a
                                 registered write at latency 4 and 3
``test_ecc_rom.py``              a model-encoded sine table reads back and is
                                 repaired by the scrubber, also with four banks
                                 at latency 4
``test_tmr.py``                  an upset in any bit of any copy is masked and
                                 repaired, reset and level synchronizer upsets
                                 pass nothing
``test_cdc_handshake.py``        three clock ratios with drift, fifteen resets in
                                 mid traffic (each side alone and both
                                 overlapping), a reset of each side at 0 to 15
                                 of its own cycles after an accept, upsets in
                                 toggles, synchronizers and output registers
``test_async_fifo.py``           the same for the FIFO, with full and empty
``test_crossing_depth.py``       Yosys ``ltp`` of ``cdc_handshake`` at 32 and 56
                                 bits and of ``dsp_shadow``: at most three LUT
                                 levels between registers and one (the voter)
                                 to every output; a ``dst_valid`` or a command
                                 taken before its register must fail
``test_tmr_check.py``            the netlist check passes a clean netlist and
                                 fails a missing, merged, short or flattened
                                 short copy, an empty and an unreadable netlist
================================ ================================================

Each testbench test also compiles a copy of the design with one planted bug
(no write-back cancel, unvoted copy, ``dst_valid`` not held, ``rd_empty`` not
held) and requires the testbench to fail on it. The banked memory must fail
with a write enable that ignores the bank, with a bank select taken one cycle
early, and with a ROM image in plain word order, and the registered write
with its scrub compare on the user port instead of the EBR port. The
scrubber must also fail without the drop of a void read (with and without the
registered write) and without the cancel of a pending write-back.
