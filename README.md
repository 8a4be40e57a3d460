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

![Placed top with its four banks (T18)](runs/fmc_top_place.png)

The design is **not signed off**. After the build machine was replaced,
both levels were built again from an empty build folder on the current RTL.
The bank (B7) routes with no violation and meets setup and hold, but its
whole sign-off run fails electrical: three pins on one inverter's net are
3.5 ps over the 0.32 ns slew limit at SS. The top has its tree (R9) and met
setup at global route, but its route had not ended by landing, so it has
no GDS and no sign-off run on this RTL.

## Targets and results

Timing is at the SS corner (0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, and hold at SS and FF. Every SRAM figure rests on the
typical-only fakeram Liberty with a 10% derate, so the slacks and the power
are estimates. Placed figures have ideal clocks and wires estimated from
placement.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, bank | 1.0 GHz, placed worst slack at least -50 ps | -2.4 ps (TNS -6.4 ps) | runs/bank_route.rst B7, 58ee3fb |
| core clock, top | 1.0 GHz, placed worst slack at least -50 ps | -24.0 ps (TNS -98.4 ps) | runs/top_route.rst R9 (placement T18), 58ee3fb |
| setup and hold at SS and FF, every mode, routed | slack not negative | bank: setup +12.5 ps, hold +9.5 ps (sign-off, worst of SS and FF); top: not routed on the current RTL; R9's tree on placement estimates setup -15.7 ps at SS, hold +9.9 ps at FF, and +15.1 ps setup at global route (not sign-off) | runs/bank_route.rst B7, 58ee3fb; runs/top_route.rst R9 |
| read-hit throughput | one 64-byte hit every 2 cycles | 2.00 cycles per hit | bench workload, 67227f5 |
| read-hit latency | at most 11 cycles | 8 cycles | bench workload, 67227f5 |
| BIST of all 37 SRAMs | within 30,000 cycles | 2,641 cycles on RTL; the bench passes on the bank's final netlist (gatesim on B7); the top has no final netlist on the current RTL | bench bist, 67227f5; sign-off gatesim on B7 |
| placed cells | about 112,000 (estimate) | 162,163 (4 x 33,707 + 27,335), with `MISS_ENTRIES` at its lower bound of 8 | B7, T18 |
| partition utilization | 56% | 55.5% placed, 57% routed | scripts/check_targets.py on B5 |
| channels between partitions | at most 10 um | 10.0 um | scripts/check_targets.py on T12; the banks stand as before on T16 |
| SLVT share | at most 32% of cells | bank 6.1%, top 3.4% (placed, all cells) | flow reports on B7 and T18 |
| scan | 8 chains per instance and 8 at the top, within 10% | 40 chains of 685 to 745 flops (1.088) on B7 and T18; every chain shifted in B6's final netlist and, across both levels, in R7's tree netlist (not yet run on B7 or R9) | flow scan reports on B7 and T18; make scan-sim on B6; scripts/scan_sim.py on R7 |
| static IR drop | 3% per rail: 1.0% in a bank, 2.0% at the top | bank passes sign-off's ir check; top not run | sign-off on B7 |
| coverage | 90% of lines and branches | top and bank pass (sign-off coverage) | sign-off on B7; top at ce52dd8 |
| mutants | 85% of 30, 70% of 20 in control | top and bank checks pass on the current RTL; top 28 of 30 and bank 29 of 30 in the recorded draw | sign-off on B7, and at ce52dd8 for the top; runs/function_checks.rst, 5ca5f0d draw |
| sign-off | SIGNOFF PASS at every level | bank: SIGNOFF FAIL, 27 checks pass, electrical fails (3 pins 3.5 ps over the slew limit); top: no run on the current RTL | runs/bank_route.rst B7; signoff/pending |

Closed so far: the specification and review table, the Murphi models of the
line protocol, the full RTL with 37 collared SRAMs, the bench and its mutant
tests, constraints for the modes func, shift and bist, the flow through
placement at both levels within the timing target, scan stitched and
balanced across both levels, and the bank to GDS and views (its whole
sign-off run passed on B6, before its checks were changed to wait for
reset).

Open, with the rows of signoff/pending saying what each check lacks: the
bank's slew on one net (B7); the top's route, ECO step, final database, GDS
and first whole sign-off run on the current RTL (R9, see
runs/top_route.rst); flat timing across the levels; the collar rule on the
read data of the line data SRAMs and the write-data SRAM. RTL freeze is not
declared.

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
