# whole-design synthesis, run by flow/synth.sh as yosys -y flow/synth.py
import collections
import os

from pyosys import libyosys as ys

# a synchronous reset net with fewer flip-flops than this goes into the LUTs
LOCAL_RESET_LIMIT = 16

sources = os.environ["SYNTH_SOURCES"]
out = os.environ["SYNTH_OUT"]
design = ys.Design()

ys.run_pass(f"read_verilog -DSYNTHESIS -Irtl/ddc -Irtl/decim -Irtl/fft -Irtl/accum {sources}", design)
ys.run_pass("synth_ecp5 -top pna_top -nowidelut -run :map_ffs", design)

# nextpnr-ecp5 gives the eight flip-flops of a logic tile one clock and one LSR
# net, so a small reset group takes whole tiles and crowds the legalizer
loads = collections.Counter()
resettable = []
for cell in design.top_module().cells_.values():
    if cell.type.str().startswith(("$_SDFF_", "$_SDFFE_", "$_SDFFCE_")):
        net = ys.log_signal(cell.getPort(ys.IdString("\\R")))
        loads[net] += 1
        resettable.append((cell, net))

local = [cell for cell, net in resettable if loads[net] < LOCAL_RESET_LIMIT]
for cell in local:
    cell.set_bool_attribute(ys.IdString("\\local_reset"), True)
nets = sum(1 for net in loads if loads[net] < LOCAL_RESET_LIMIT)
print(f"local resets: {len(local)} flip-flops on {nets} nets, {len(resettable) - len(local)} keep the LSR")
if local:
    ys.run_pass("dffunmap -srst-only a:local_reset", design)

ys.run_pass(f"synth_ecp5 -top pna_top -nowidelut -run map_ffs: -json {out}/pna_top.json", design)
ys.run_pass(f"tee -q -o {out}/utilization.txt stat", design)
