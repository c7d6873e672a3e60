SDRAM capture
=============

``capture_store`` writes both residual streams into the x16 SDR SDRAM as one
circular buffer and reads them out again towards the Ethernet capture stream.
On the DSP side every pair of residuals that arrives with ``sample_valid``
while ``capture_enable`` is high becomes one 64-bit record (residual A in bits
63:32, residual B in bits 31:0). The records cross into the SDRAM domain
through a ``mark_fifo`` of 256 records, pass a queue of four records and are
written in blocks of 128 records. A block reader sends blocks out on
``out_valid``, ``out_data`` and ``out_gap`` towards ``eth_core``. The SDRAM
commands come from ``sdram_ctrl``, which runs one block at a time.

Address map
-----------

A block is 128 records of 64 bits, 512 columns of 16 bits, which is half a
row of one bank. The write and read pointers count blocks in 17 bits, so that
a full buffer (65,536 blocks) can be told from an empty one. Bits 15:0 of a
pointer select the block.

============== ================================ ===================================
SDRAM field    Source                           Range
============== ================================ ===================================
bank           pointer bits 2:1                 4 banks
row            pointer bits 15:3                8,192 rows
column         pointer bit 0, then the beat     1,024 columns, 512 per block
               number 0 to 511
============== ================================ ===================================

Each record is written as four beats, most significant first. The buffer holds
65,536 x 128 records, 1.118 s of capture at 7.5 MS/s.

Command timing
--------------

The controller runs at ``clk_sdram`` (10 ns) with CAS latency 3 and bursts of
8, sequential, with burst writes. Every block opens its row, issues 64 read or
write bursts back to back, waits and precharges. The part figures below are
those of a -75 speed grade 512 Mbit device and are assumed. They must be
checked against the part on the board.

=============== ================ ==================================================
Parameter       Part (assumed)   Controller
=============== ================ ==================================================
tRCD            20 ns            5 cycles from ACTIVE to the first READ or WRITE
tRP             20 ns            4 cycles from PRECHARGE to the next command
tRAS            44 ns            more than 515 cycles per block
tRAS max        120 us           5.3 us per block
tRC             66 ns            more than 520 cycles
tWR             15 ns            3 cycles from the last write beat to PRECHARGE
tRFC            66 ns            9 cycles from REFRESH to the next command
tMRD            2 cycles         3 cycles
CAS latency     3 at 100 MHz     3, data taken 5 cycles after the READ command
refresh         8,192 per 64 ms  one owed every 780 cycles (7.80 us)
power-up wait   100 us           ``INIT_WAIT`` of 20,000 cycles (200 us)
=============== ================ ==================================================

After the power-up wait the controller issues PRECHARGE ALL, two REFRESH
commands and the mode register write. It does the same after every
``rst_sdram``, so the stored records are lost and both pointers restart at 0.

A refresh is owed every 780 cycles, independent of the block schedule, and
paid before the next block starts. A block therefore delays a refresh by at
most one block time (5.3 us) and never stretches the average interval. The
owed count saturates at 7.

The read data timing at the pins is budgeted in the interface timing section
of the budgets. The testbench drives the SDRAM clock 9 ns after ``clk_sdram``
(half a period plus 4 ns of output delay) and adds a 1 ns board round trip to
the part's tAC of 5.4 ns and tOH of 2.7 ns. Outside that window the model
drives undefined data, so a wrong capture edge fails.

Scheduling
----------

One block, counted from the RTL, takes 1 cycle to issue ACTIVE, 4 cycles to
tRCD, 512 burst cycles, 4 (write) or 7 (read) cycles of drain, and 4 cycles of
precharge, plus 2 cycles of scheduling in ``capture_store``. That is 527 to
530 cycles for 1,024 bytes, so the controller moves at most 194 MB/s when it
never rests (97% of the 200 MB/s peak).

The two residual streams need 7.5 M records/s written and the same read, 120
MB/s. That is 117,188 blocks/s of 5.3 us each, or 62% of the time, plus 1.2%
for 128,205 refreshes/s of 9 cycles. The testbench measures the controller
busy (neither idle nor initializing) in 124,489 of 199,498 cycles (62.4%)
over 2 ms of steady capture, with 258 refreshes.

Writes go before reads. A write block starts when the queue holds four records
and the crossing, queue and reads in flight hold at least 130 records. A
record that waits for a write block can be delayed by one read block and one
refresh, 5.4 us or 41 records, so the crossing peaks at 171 of its 256
records. A read block starts when at least one complete block is waiting and
``out_level`` is at most 120 records, so that the 256-record crossing in
``eth_core`` can take all 128 records.

Reader and gaps
---------------

The reader only reads complete blocks behind the write pointer, so it never
returns a record that was not written since the last SDRAM reset. When the
reader has fallen more than 65,532 blocks behind, the writer is about to
overwrite the block it would read next. The reader then skips to 64 blocks
past the oldest block held (writes - 65,536 + 64) and marks its next record.

A gap list of four entries holds the places in the SDRAM where the record
stream is not contiguous. Each entry holds the block pointer, the record index
and a hole flag.

* A record written with its mark (the first after an enable, a DSP reset or a
  record the crossing could not take) adds a plain entry. The reader sets
  ``out_gap`` on that record.
* A record whose beats found the queue empty adds a hole entry, and the rest
  of that block is written without taking records from the queue. This only
  happens when the crossing is cleared by a reset during a write block. The
  reader drops the records from the hole to the end of the block and marks the
  next record it sends.

Entries behind the read pointer after a skip are removed. When the list is
full, further entries are lost, so the stream can show more than four gaps
between the writer and the reader without a mark. ``gaps`` counts the marked
records sent.

Resets
------

``rst_dsp`` resets the DSP side of the crossing and its restart flag, so the
first record after the reset is marked. Records in the crossing are lost, and
a write block that was taking them becomes a hole. ``rst_sdram`` resets the
controller, the pointers, the gap list and the SDRAM side of the crossing. The
reader's mark flag starts set, so the first record read after an SDRAM reset is
marked. ``out_valid`` is low while ``rst_sdram`` is asserted.

Protected state
---------------

================================================= ======= =============
State                                             Domain  Module
================================================= ======= =============
restart flag                                      dsp     capture_store
write and read pointers                           sdram   capture_store
block sequencer (busy, direction, record index,   sdram   capture_store
block, hole, queue-empty flag, mark flag)
gap list and its count                            sdram   capture_store
queue count and reads in flight                   sdram   capture_store
state, wait counter, beat counter                 sdram   sdram_ctrl
refresh interval counter and owed count           sdram   sdram_ctrl
block direction and column half                   sdram   sdram_ctrl
write and read sequencers of the split crossing   both    mark_fifo
================================================= ======= =============

The records in the queue and in the SDRAM, the read word being assembled and
the command and data pins are datapath.

Resources and timing
--------------------

``flow/ooc.sh sdram 133`` places the unit alone. ``clk`` (the SDRAM domain)
is judged against 133 MHz and ``clk_dsp`` against 160 MHz, a third above
their clocks. The runs below use seed 1.

=============== ================ ================ ================ ========
Clock           Fmax, 7f0e16d    Fmax, 1af47a2    Fmax, 782d032    Target
=============== ================ ================ ================ ========
``clk``         136.5 MHz        136.2 MHz        137.4 MHz        133 MHz
``clk_dsp``     155.2 MHz        159.7 MHz        182.0 MHz        160 MHz
=============== ================ ================ ================ ========

At 1af47a2 ``clk_dsp`` missed by 0.3 MHz. Its path started at the
synchronized read pointer of the ``async_fifo`` inside ``mark_fifo`` and ran
through the Gray decode and level subtraction of that primitive into the
registered level. At 782d032 the FIFO registers the converted pointer and
its full flag, and both clocks meet their targets. ``clk`` is limited by the
record crossing's block RAM output into the syndrome register (7.28 ns),
because the crossing reads at latency 3, and ``clk_dsp`` by the synchronized
read pointer into the full flag (5.50 ns). The 782d032 run has 1,747
flip-flops and 2,220 TRELLIS_COMB cells after packing.

========================= =======
Resource                  Count
========================= =======
LUT4 (logic and carry)    2,024
flip-flops                1,655
DP16KD                    2
========================= =======

The two block RAMs are the record crossing (512 halves of 34 data bits and
7 check bits).

Verification
------------

``tests/unit/sdram/test_capture_store.py`` runs ``tb_capture_store`` with the
SDRAM model (``sim/models/sdram_model.v``). The model checks the power-up
wait, the initialization order, the mode register value, tRCD, tRP, tRAS,
tRAS max, tRC, tRRD, tWR, tRFC, refresh debt (fails above 9 owed refreshes),
banks open at REFRESH or mode register write, precharges that cut a burst, and
counts reads of columns never written. The only shortened value is the
power-up wait (500 cycles, with the model's wait set to match).

=========================================== ========================================
Case                                        Checked
=========================================== ========================================
2 ms of steady capture at 7.5 MS/s          every record in order, no crossing
                                            overflow, busy fraction and refreshes
DSP reset in mid-capture, records again in  exactly one gap mark, no repeat
the first cycle after it
capture disabled and enabled                exactly one gap mark
SDRAM reset in mid-capture                  gap marked, capture resumes
Ethernet side stalled for 200 us            reader waits and catches up, no gap
writer laps a stalled reader (slow test,    exactly one gap mark, records in order
1.2 s of capture)
whole run                                   no command or timing violation, no
                                            unwritten column read, gap counter
=========================================== ========================================

The slow tests compile the testbench against four planted bugs (restart not
marked, CAS latency 2 in the mode register, refresh every 1,000 cycles, reader
ignoring ``out_level``) and require it to fail on each.

Not covered: upsets in the protected registers, a full gap list, and the
interaction with ``eth_core`` (the testbench drains ``out_level`` itself).
