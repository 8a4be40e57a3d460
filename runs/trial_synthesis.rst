Trial synthesis and the sizing parameter
========================================

The first synthesis of the full bank (flow/synth.tcl, Yosys with the ASAP7
SS Liberty) was made with MISS_ENTRIES at its planned 16 and a remote queue
of 8 entries.

==========================  =========  ======  ==================
run                         cells      flops   note
==========================  =========  ======  ==================
S1 bank, 16 miss entries    30,963     4,712   remote queue 8
top, first RTL              18,553     6,110   bank as a black box
==========================  =========  ======  ==================

Two findings came out of these counts and the first bench runs.

* The two levels' flop counts differed by 30%, while the 40 scan chains are
  shifted together and must stay within 10% of each other.
* The bench run ``test=wdb_full`` failed. With the remote port stalled, the
  host port took 45 writes and then nothing for 5,000 cycles. The writes
  filled a bank's remote queue, the next write waited at the head of that
  bank and every read behind it stopped, and the distribution register then
  stopped the other banks. The write-data buffer was never full, so the
  refusal of writes at the host port could not act.

We gave each bank a quota of 16 of the 64 write-data entries at the host
port (the bank is known there, because pool address bits 7:6 equal host
address bits 7:6) and sized the bank's remote queue at 19 entries, enough
for 16 writes and one fetch per fill buffer with one push per edge. A write
then never waits in the bank, so reads go on while the remote port is
stalled. The top's translation request store went from 16 to 8 slots. The
bench run passes since.

With the new queue we synthesized the bank at three sizes.

==================  =======  ======
MISS_ENTRIES        cells    flops
==================  =======  ======
8                   34,789   5,499
16                  35,433   5,635
24                  36,451   5,771
==================  =======  ======

MISS_ENTRIES moves the count by only 1,700 cells over its whole range, so we
set it to 8, which comes nearest the planned 24,000 cells. The bank stays
about 45% over that estimate. Most of its cells are the 6-beat response
queue, the two 512-bit fill buffers and the 19-entry remote queue, each with
its read multiplexers. The top came to 17,591 cells and 5,556 flops, so the
flop counts now lie within 1% of each other.

The cell area is 0.123 um2 a cell on average, against the 0.18 um2 that the
first floorplan assumed, so the larger count still fits a bank 176 um wide.
The floorplan script derives the height from the netlist (113.4 um at 416
rows for this netlist).

Not checked here: placed cell counts, which grow with scan, repair and the
clock tree.
