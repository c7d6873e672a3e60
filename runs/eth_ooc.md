# Ethernet unit out of context at 166 MHz

Runs of `flow/ooc.sh eth 166 SEED` on seeds 1, 2 and 3 side by side, one core
each (Yosys 0.69 `synth_ecp5 -nowidelut`, nextpnr-ecp5 0.11, LFE5U-85F, speed
grade 8, `--placer static`). The script puts every clock at 166 MHz, and each
clock is judged against its own target from the Ethernet section of the
specification. The first set was run at 43667a4 and the last at 782d032.

At 43667a4 three of the five clocks were limited by the crossing primitives.
The write side of `async_fifo` accepted a word through the full decode, which
compared the stored Gray pointer with the synchronized read pointer and ORed
in the six hold flags of `cdc_reset_link`, and the accept then drove the
pointer's next-state multiplexer and the memory write enable:

    clk-to-q 0.40  request_crossing.rd_ptr_sync.chain2.stages.stable_TRELLIS_FF_Q.Q
    ...      request_crossing.link.a_seen_late_reg ... wr_accept_LUT4_Z.F
    setup         request_crossing.wr_ptr_reg.copy0.q_TRELLIS_FF_Q_7.M   (7.63 ns, seed 1)

On seed 3 the transmit clock was limited by the capture crossing's block RAM,
whose 4.26 ns clock-to-output went straight into the syndrome tree:

    clk-to-q 4.26  capture_source.crossing.halves.mem.0.0.DOB4
    setup         capture_source.crossing.halves.decoder.syn_TRELLIS_FF_Q_5.DI   (7.79 ns)

On seeds 1 and 2 it was the drain of a stream source, where the last-word
compare and the block count fed the fill state (8.74 ns) and the ready decode
fed the framer (8.44 ns).

The full and empty flags of `async_fifo` are now protected one-bit registers
computed one step ahead, each pointer register also holds the Gray code of the
next pointer, the levels use a registered binary copy of the synchronized
pointer, and the exit of `cdc_reset_link` is registered. `READ_LATENCY` 4
registers the raw block RAM word of the capture crossing, and both stream
crossings issue their first read from a register. In the Ethernet core the
last-word, ready, open-snapshot and ring-read decisions of the stream sources,
the framer's word-due decision and IP checksum, and the transmit side's
deliveries from the ARP and response crossings and the framer's strobe start
are registered. The primitive changes apply to every crossing of the design.

Two attempts failed on the way. The first wait state for a request after a
control reset gave up after 2,048 cycles, and its compare on the byte index
put the parser on the receive clock's critical path (7.82 ns, 128 MHz). The
wait now ends only when the control domain is seen in reset. The first
registered ring read was held off while a fill word was pending, which could
delay the head word past the framer's next read. The Ethernet testbench
caught it as repeated capture words, and the read now waits for nothing but
its own block. A run on seed 1 with each clock constrained to its own target
(through `ctx.addClock` in a pre-pack script) gave exactly the figures of the
single-target run, so the script was left as it was.

| Clock | Target | 43667a4 seed 1 | seed 2 | seed 3 | 782d032 seed 1 | seed 2 | seed 3 |
|---|---|---|---|---|---|---|---|
| clk_eth_tx | 166 | 114.4 | 118.6 | 128.4 | 148.9 | 148.9 | 153.4 |
| clk_eth_rx | 166 | 131.1 | 117.3 | 131.4 | 157.2 | 170.2 | 175.0 |
| clk_dsp | 160 | 161.8 | 155.0 | 156.9 | 205.2 | 193.8 | 190.1 |
| clk_sdram | 133 | 137.2 | 145.4 | 134.3 | 176.1 | 167.0 | 149.4 |
| clk_ctl | 53 | 120.3 | 121.1 | 117.0 | 121.5 | 113.7 | 117.0 |

| Resource | 43667a4 | 782d032 |
|---|---|---|
| LUT4 (Yosys) | 4,948 | 5,141 |
| CCU2C | 361 | 375 |
| flip-flops | 6,072 | 6,404 |
| TRELLIS_COMB after packing | 6,274 | 6,507 |

The 332 flip-flops are mostly the next-pointer copies (120), the registered
exits of the six reset links (36), the binary level copies (40), the capture
crossing's raw word (42) and the framer's checksum registers (34).

At 37e62fb, one change before the last, the transmit clock reached 145.7,
152.9 and 148.3 MHz, limited by the running datagram offset of a stream
source, the flag decode of the ring's SECDED decoder and the framer's strobe
start (6.5 to 6.9 ns). Registering the strobe start moved the limit without
raising it much. At 782d032 no critical path lies in a crossing primitive,
and `clk_dsp`, `clk_sdram` and `clk_ctl` meet their targets on every seed.
`clk_eth_rx` misses on seed 1, from the parser's byte index into the header
field enables (6.36 ns). `clk_eth_tx` still misses on every seed:

    seed 1  framer.sequencer_reg -> header field loads -> source_port LSR   (6.72 ns)
    seed 2  spectrum_source.fill_reg -> fill decision -> fill_reg           (6.72 ns)
    seed 3  framer.sequencer_reg -> header field loads -> payload_head LSR  (6.52 ns)

Routing is 4.6 to 5.1 ns of each.

The SDRAM unit, whose `capture_store` uses the changed primitives, was run
once (`flow/ooc.sh sdram 133 1`): `clk_dsp` 181.95 MHz and `clk` 137.40 MHz,
against 160 and 133 MHz.

Not checked: the whole-design synthesis, placement and crossing check with
these primitives, hold times, the slow upset campaigns, and the SDRAM unit on
seeds 2 and 3. The Ethernet, SDRAM, FIFO, handshake and top-level testbenches
pass on the new RTL.
