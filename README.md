# storsjon-fmc

storsjon-fmc is the far-memory front end of one host port of a memory-pooling
NIC. It translates 46-bit host addresses to 40-bit pool addresses through a
512-entry, 4-way translation cache and serves 64-byte reads from a 64 KB,
4-way line cache split into four line-interleaved banks. Read misses become
remote line fetches with two fill buffers per bank, writes go through to the
remote fabric and invalidate the line, and a remap shootdown removes the
translations and lines of a pool page. Memory BIST (March C-) runs on all 37
SRAMs, and the design has full scan. It is built in ASAP7 for a 1.0 GHz core
clock as four hardened bank partitions (`fmc_bank`) under a top (`fmc_top`).

![Placed top with its four banks](runs/fmc_top_place.png)

The design is **not signed off**. The bank is signed off: after its ECO
(13 threshold swaps, then one clock pin moved and three nets rerouted) its
whole sign-off run ends in SIGNOFF PASS. The top is routed with no
detailed-route violation (R8), but misses setup by 104.2 ps and hold by
66.0 ps on extracted wires, and its ECO step has not finished, so it has no
GDS and no sign-off run yet.

## Targets and results

Timing is at the SS corner (0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, and hold at SS and FF. Every SRAM figure rests on the
typical-only fakeram Liberty with a 10% derate, so the slacks and the power
are estimates. Placed figures have ideal clocks and wires estimated from
placement.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, bank | 1.0 GHz, placed worst slack at least -50 ps | 0.0 ps | runs/bank_route.rst B5, 5ca5f0d |
| core clock, top | 1.0 GHz, placed worst slack at least -50 ps | -9.7 ps (TNS -27.5 ps) | runs/top_placement.rst T16, 21844fb |
| setup and hold at SS and FF, every mode, routed | slack not negative | bank: setup +10.0 ps, hold +6.2 ps (sign-off, worst of SS and FF); top: **missed**, routed R8 before its ECO, extracted: setup -104.2 ps at SS, hold -66.0 ps at FF (not sign-off) | runs/bank_route.rst B6, a7e5e0e; runs/top_route.rst R8, ee8a95b |
| read-hit throughput | one 64-byte hit every 2 cycles | 2.00 cycles per hit | bench workload, b4305ef |
| read-hit latency | at most 11 cycles | 8 cycles | bench workload, b4305ef |
| BIST of all 37 SRAMs | within 30,000 cycles | 2,641 cycles on RTL; the bench passes on the bank's final netlist (gatesim), the top's final netlist does not exist yet | bench bist, 263b9ad; sign-off gatesim on B6 |
| placed cells | about 112,000 (estimate) | 162,727 (4 x 33,701 + 27,923), with `MISS_ENTRIES` at its lower bound of 8 | B5, T16 |
| partition utilization | 56% | 55.5% placed, 57% routed | scripts/check_targets.py on B5 |
| channels between partitions | at most 10 um | 10.0 um | scripts/check_targets.py on T12; the banks stand as before on T16 |
| SLVT share | at most 32% of cells | bank 5.4%, top 3.3% (placed, all cells) | scripts/check_targets.py on B5; flow report on T16 |
| scan | 8 chains per instance and 8 at the top, within 10% | 40 chains of 685 to 744 flops (1.086), unchanged by the top's reorder by clock leaf; every chain shifts in the bank's final netlist and, across both levels, in R7's tree netlist | scripts/check_targets.py on T12; make scan-sim on B6; scripts/scan_sim.py on R7 |
| static IR drop | 3% per rail: 1.0% in a bank, 2.0% at the top | bank passes sign-off's ir check; top not run | sign-off on B6 |
| coverage | 90% of lines and branches | bank passes (sign-off coverage) | sign-off on B6 |
| mutants | 85% of 30, 70% of 20 in control | top and bank checks pass on the current RTL; top 28 of 30 and bank 29 of 30 in the recorded draw | sign-off on B6, and on 263b9ad for the top; runs/function_checks.rst, 5ca5f0d draw |
| sign-off | SIGNOFF PASS at every level | bank: SIGNOFF PASS, 28 checks pass; top: first run on R8c unfinished, gatesim, crossings and lvs fail | runs/bank_route.rst B6, a7e5e0e; signoff/pending |

Closed so far: the specification and review table, the Murphi models of the
line protocol, the full RTL with 37 collared SRAMs, the bench and its mutant
tests, constraints for the modes func, shift and bist, the flow through
placement at both levels within the timing target, scan stitched and
balanced across both levels, and the bank to GDS and views with its whole
sign-off run passing.

Open, with the rows of signoff/pending saying what each check lacks: the
top's timing closure after routing (R8c, the routed top taken to final and
GDS with its ECO step's changes off: setup -104.2 ps at SS behind the
merge's skid select, hold -66.0 ps at FF on scan inputs behind far leaves,
clock slew on gated branches; see runs/top_route.rst); the top's first
sign-off run, of which gatesim, crossings and lvs had failed by landing;
flat timing across the levels; the collar rule on the read data. RTL freeze is not declared.

## Using the repository

The test command is `make ci`. It runs, for both levels, the sign-off
command's lock, design, bench and mutant checks and its early constraint
checks, takes the bank through placement, and holds the placed bank to the
floorplan and scan targets.

| command | what it does |
|---|---|
| `make ci` | the CI checks above, about 20 minutes on 15 cores |
| `make bank-place`, `make top-place` | synthesis, floorplan, power grid, scan, placement |
| `make bank-cts`, `bank-route`, `bank-eco`, `bank-final`, `bank-gds`, `bank-views` | clock tree, routing, threshold-swap ECO on the routed database, fill and extraction, GDS, hand-off views (also `top-*`) |
| `make signoff` | both levels to GDS and views, the sign-off command at each level, then the own checks |
| `make signoff-bank`, `make signoff-top` | one level to GDS and its sign-off run (the top's reads the bank's run) |
| `make own-checks` | flat timing across both levels, the collar rule, the level targets, `xcheck` and the scan shift of both levels |
| `make model` | the two Murphi models of the line protocol (outside CI, about 5 minutes) |
| `make unit` | the unit bench of the BIST engine and collar |
| `make xcheck` | four-state check in Icarus that no control output is unknown after reset |
| `make scan-sim LEVEL=fmc_bank` | scan shift through every chain of the routed netlist (`STAGE=place` for the placed one) |

Every stage keeps a checksum of its inputs and settings, and it is rebuilt
only when they change. A stage runs with 4 threads, the bank's detailed
routing with 8 and the top's detailed and ECO routing with 12, fixed, so a
run repeats exactly.

Tools: the machine's `signoff` command (the project's sign-off; it is not
part of this repository), Yosys with `read_slang`, OpenROAD and OpenSTA
(`sta`), Verilator, Icarus Verilog, KLayout and Python 3, all on the machine
image, and the Debian package `rumur` for `make model` (apt-get install
rumur). `.ci/run` installs what CI uses when it is missing. The ASAP7 kit is
used where it is installed (`$FLOW_HOME/platforms/asap7`).

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog: `common/` wrappers, collar, March engine and synchronizers, `bank/` the partition, `top/` the top |
| `models/` | behavioural models of the four fakeram SRAMs |
| `tb/`, `tests/` | the top-level testbench, its generated cases and their generator, unit benches, scan and reset checks |
| `model/` | the Python reference model and the Murphi models |
| `constraints/` | SDC of each level for the modes func, shift and bist |
| `flow/` | the Yosys and OpenROAD flow, one script per stage |
| `signoff/` | sign-off configuration of each level, the locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | the specification (`plan.rst`), interface, integration notes and design review |
| `runs/` | the run table and the records of the runs that decided something |
