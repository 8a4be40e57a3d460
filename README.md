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

![Routed top with its four banks as abstracts (R18, final database; R18b changes one cell's threshold flavour and keeps every wire)](runs/fmc_top_r18_final.png)

![Routed bank partition (B15, final database)](runs/fmc_bank_b15_final.png)

The design is **signed off** at both levels on the mended RTL: the bank
B15 and the top R18b each end a whole run of the `signoff` command in
SIGNOFF PASS. Every SRAM figure rests on typical-only models, so the
slacks, power and IR drop are estimates. Five rules of the interface
specification and the plan failed on the RTL frozen at 4240ffa, each shown
by a bench case that fails on it, and the RTL was mended for them: the
order of effect across two host pages of one pool page, the drop of a walk
result taken just after a shootdown of its page, the translation fill's
choice of an empty way, the line cache's victim for lines in flight in one
set, and the capture of the BIST results on the APB side
(runs/function_checks.rst, RTL mends after the freeze). Every layout result
before B13 was made on the earlier RTL and does not stand for the mended
design. On the mended RTL the bank was laid out again. B13, on the earlier
flow, ended at SS setup -8.6 ps with three slew pins. B15, with a
routability-driven placement and the read-issue count beside the head
select, ends its whole sign-off run in SIGNOFF PASS with 28 checks: setup
+11.6 ps at SS, hold +9.7 ps (runs/bank_route.rst, B15). The top R18, on
B15's views, went to GDS with the last timing ECO mended for driver pins
and clock-net slew (3677bde) and one threshold swap on its routed database
(R18b, b8e9a41). R18b's whole sign-off run on 338d802 ends in SIGNOFF
PASS with 30 checks: setup +5.9 ps at SS, hold +4.5 ps (SS) and +2.5 ps
(FF) in every mode, 0 slew pins, IR drop 1.79% (estimate), drc, lvs and
faults pass (runs/top_route.rst, R18b; the top's rows in
runs/signoff.csv). Both levels of the mended design are therefore signed
off. Flat timing across both
levels passes all three modes at SS and FF (setup +5.9 ps, hold +2.5 ps at
FF), now that its shift session picks the port reference register as
sign-off does (runs/top_route.rst, R18 and R18b).

The earlier RTL's layouts stay on record: the bank B12 ended its whole
sign-off run in SIGNOFF PASS with 28 checks (runs/bank_route.rst, B12), and
the top R17 on B12's views passed the slack (SS setup +10.8 ps, hold
+6.3 ps) and clocks checks in a sign-off run with --only and left one slew
pin (runs/top_route.rst, R17). The top's last timing ECO
(flow/eco_fix_top.tcl) now keeps a chained buffer whose input slew is over
half the limit, the cause of that pin.

## Targets and results

Timing is at the SS corner (0.63 V, 100 C) with 5% OCV and 30 ps setup
uncertainty, and hold at SS and FF. Every SRAM figure rests on the
typical-only fakeram Liberty with a 10% derate, so the slacks and the power
are estimates. Placed figures have ideal clocks and wires estimated from
placement.

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock, bank | 1.0 GHz, placed worst slack at least -50 ps | mended RTL: -1.5 ps (TNS -2.7 ps) on B15; earlier RTL: 0.0 ps with the response box (B11, B12); -0.2 ps (TNS -0.2 ps) with the read data register alone | runs/bank_route.rst B15, e970256; B12, bcb6b13; B9, 4240ffa |
| core clock, top | 1.0 GHz, placed worst slack at least -50 ps | mended RTL: -4.4 ps (TNS -5.7 ps) on R18's placement; earlier RTL: -9.0 ps (TNS -11.0 ps) with the fill data registers in their column; -14.4 ps (TNS -22.6 ps) on T20; -1.3 ps (TNS -2.0 ps) on the earlier views | runs/top_route.rst R18; T22, 1f98053; R11 (placement T20), 67ae97f; R10 (T19), d740f7d |
| setup and hold at SS and FF, every mode, routed | slack not negative | mended RTL: top R18b on B15 (whole sign-off run): setup +5.9 ps at SS, hold +4.5 ps (SS), +8.7 ps (TT), +2.5 ps (FF), every mode; flat across both levels on R18b and B15: func, bist and shift pass (setup +5.9 ps at SS, hold +4.5 ps at SS and +2.5 ps at FF); before the shift session's reference was mended, shift hold -5.6 ps (SS) and -6.3 ps (FF) on input-port paths; top R18 (whole sign-off run): hold -5.5 ps at SS on one input path; bank B15 (sign-off): setup +11.6 ps at SS, hold +9.7 ps; bank B13 (final report): setup -8.6 ps; earlier RTL: bank B12 (sign-off): setup +9.1 ps at SS, hold +9.6 ps at FF; top R17 on B12 (sign-off run with --only): setup +10.8 ps at SS, hold +6.3 ps, every item of the slack check passes; top R16c on B12 (sign-off run with --only): setup -15.9 ps at SS (2 endpoints, fill take register into bank 0), hold -7.4 ps (SS, 7 endpoints, shootdown page inputs), -2.9 ps (TT), -14.8 ps (FF, 3 endpoints, a merge scan path); top R16b on B12 (sign-off run with --only): setup -23.4 ps at SS (2 endpoints, fill id into bank 0), hold -0.2 ps (TT), -19.5 ps (FF, 7 endpoints, fill inputs); flat across both levels on R16b and B12: SS setup -34.5 ps (160 endpoints into bank 0's fill registers), FF hold -18.8 ps, shift FF hold -30.0 ps; top R15 on B12 (whole sign-off run): setup -20.2 ps at SS (5 endpoints, fill data inputs), hold -7.3 ps (SS), -3.4 ps (TT), -25.8 ps (FF, 19 endpoints); flat across both levels on R15 and B12: SS setup -20.2 ps, FF hold -25.8 ps (func), -31.7 ps (shift, scan_in into bank 0); top R14 on B9 (sign-off run with --only): setup -0.3 ps at SS (2 endpoints), hold -5.5 ps (SS), -14.4 ps (FF); flat across both levels on R14 and B9: SS setup -2.2 ps, boundary setup at least +5.9 ps; bank B9 (read data register, no response box): setup -62.1 ps at SS from rsp_ready (sign-off); top R10 (its own final report, extracted): SS setup +6.1 ps, FF hold -25.7 ps (TNS -134.8 ps); flat across both levels: SS setup -86.7 ps in func and bist (fill data into bank 0), FF hold -25.7 ps | runs/top_route.rst R18b, b8e9a41, and R18, 3677bde; scripts/flat_timing.py on R18b and B15; runs/bank_route.rst B15, e970256, and B13; runs/top_route.rst R17, b00f699; runs/bank_route.rst B12, bcb6b13; runs/top_route.rst R16c, 62e7039; runs/top_route.rst R16, 13fd597; runs/top_route.rst R15, 2bb15e7; scripts/flat_timing.py on R16b, R15 and B12; runs/top_route.rst R14, f88a1a5; runs/bank_route.rst B9; runs/top_route.rst R10, d740f7d; scripts/flat_timing.py on R14 and B9, R10 and B8 |
| read-hit throughput | one 64-byte hit every 2 cycles | 2.00 cycles per hit (2.49 for a stream that stays in one bank) | sign-off bench figures on B12, runs/signoff.csv |
| read-hit latency | at most 11 cycles | 9 cycles | sign-off bench figures on B12, runs/signoff.csv |
| BIST of all 37 SRAMs | within 30,000 cycles | 2,641 cycles on RTL; the bench passes on the bank's final netlist (gatesim on B12, 24 of 24 items) and on the top's synthesis and final netlists (gatesim on R10, 24 of 24 items) | bench bist, d740f7d; sign-off gatesim on B12 and R10 |
| placed cells | about 112,000 (estimate) | mended RTL: 169,812 after placement on B15 and R18 (4 x 34,972 + 29,924); 191,604 in the final databases of R18b and B15 with the tree, repair and hold buffers (4 x 38,422 + 37,916, scripts/level_targets.py); earlier RTL: 164,218 after placement on B9 and T22 (4 x 33,810 + 28,978); 161,474 on B8 and T19 (4 x 33,707 + 26,646); 189,870 in the final databases of R14 and B9 with the tree, repair and hold buffers (scripts/level_targets.py; 184,410 on R10 and B8), with `MISS_ENTRIES` at its lower bound of 8 | B15, R18 (flow reports); B9, T22; B8 (placement of B7), T19, R10 |
| partition utilization | 56% | mended RTL: 55.9% placed (B15); earlier RTL: 55.5% placed, 57% routed | scripts/check_targets.py on B15 (through scripts/level_targets.py) and on B5 |
| channels between partitions | at most 10 um | 10.0 um | scripts/check_targets.py on R18 (through scripts/level_targets.py) and T12 |
| SLVT share | at most 32% of cells | mended RTL: 5.3% of 211,319 cells over all levels, final (scripts/level_targets.py on R18b with B15); earlier RTL: 5.7% of 209,585 cells (R14 with B9; 6.4% on R10 with B8); bank 5.0%, top 4.3% placed | R18b with B15; R14 with B9, R10 with B8; flow reports on B11 and T22 |
| scan | 8 chains per instance and 8 at the top, within 10% | 40 chains of 744 to 752 flops (1.011) on B9 and T22; 685 to 745 (1.088) on B8 and T19; every chain shifted in the final netlists of B15 and R18b (make scan-sim-bank, scan-sim-top: 8 chains of 6,010 flops in the bank, 40 chains of 30,013 flops from the top's ports, 1,568 shift cycles); earlier RTL: every bank chain shifted in B12's final netlist | flow scan reports on B9 and T22, B8 and T19; make scan-sim-bank and scan-sim-top on B15 and R18b; make scan-sim-bank on B12 |
| static IR drop | 3% per rail: 1.0% in a bank, 2.0% at the top | bank 0.52% VDD, 0.41% VSS (sign-off on B15; 0.54% and 0.73% on B12); top R18b 1.79% VDD, 1.63% VSS (sign-off ir on 338d802, passes; estimate); earlier RTL: top R14 1.79% VDD, 1.63% VSS (sign-off ir, passes; estimate, since the SRAM powers rest on typical models); R10 on the old grid 4.26% VDD | sign-off on B15 and B12; sign-off on R18b, 338d802; sign-off run with --only on R14, 2bc42b0 |
| coverage | 90% of lines and branches | bank 100% of lines (578) and branches (299) on a8d7099; top 100% of lines (1,335) and branches (657) on fddbe9e; no exclusion (sign-off coverage on the mended RTL) | runs/function_checks.rst, RTL mends after the freeze |
| mutants | 85% of 30, 70% of 20 in control | bank 29 of 30, control 20 of 20; top 29 of 30, control 19 of 20 (sign-off mutants on the mended RTL of a8d7099, with test=set_flood); frozen RTL: top control 18 of 20 | runs/function_checks.rst, RTL mends after the freeze and RTL freeze |
| sign-off | SIGNOFF PASS at every level | mended RTL: top R18b: SIGNOFF PASS, 30 checks (whole run on 338d802 with --record); bank B15: SIGNOFF PASS, 28 checks (the bank's rows in runs/signoff.csv; again on a4d37a0 with test=set_flood); top R18b (whole run with --record): 29 checks passed (slack, clocks, drc, lvs, ir, routing, gatesim, mutants among them), electrical failed only on its stale pending row (removed since; --only electrical then passes 19 of 19), faults and record not ended at landing, so no verdict; top R18b again on 338d802 (whole run with --record, the top's rows in runs/signoff.csv): SIGNOFF PASS, 30 checks; top R18: slack missed hold by 5.5 ps at SS on one input path, electrical as in R18b; earlier RTL: bank B12: SIGNOFF PASS, 28 checks (gatesim, equiv, rtl, drc, lvs, ir, clocks and mutants among them); bank B9: SIGNOFF FAIL on slack, electrical and record; top R17 (--only slack, clocks, electrical): slack and clocks pass, electrical open on 1 slew pin at SS (place17972/A 334.5 ps); top R16a (on B12's views, whole run with --record, the top's rows in runs/signoff.csv): SIGNOFF OPEN, 27 passed (faults and levels among them), slack (setup -30.9 ps, FF hold -20.5 ps), clocks (port skew 50.9 ps, clock-pin slew 64.3 ps at TT) and electrical (11 slew pins) open; top R16c (--only slack, clocks, electrical): setup -15.9 ps, hold -7.4 ps (SS), -14.8 ps (FF), clocks passes (port skew 44.8 ps at most, at TT; clock-pin slew 40.0 ps at TT), 2 slew pins at SS; top R16b (--only slack, clocks, electrical): setup -23.4 ps, FF hold -19.5 ps, port skew 51.1 ps, clock-pin slew passes, 15 slew pins; top R15 (on B12's views, whole run): SIGNOFF FAIL, 25 passed (drc, lvs, equiv, gatesim, rtl, mutants, crossings, ir, sdc, constrained among them), slack, clocks and electrical open, faults open on the own target check, levels failed on a pending row left with nothing under it, no --record; top R14 (on B9's views): runs with --only, placement, grid, lvs, parasitics, corners, power, macros, routing, drc (258 rules), ir (1.79% VDD, 1.63% VSS), sdc, constrained and exceptions pass; clocks fails on clock-pin slew at TT (102 ps, merge leaves) while its port-register items pass (45.5 ps); slack fails (setup -0.3 ps, hold -14.4 ps at FF) and electrical (19 slew pins at SS below the merge's bank 3 gates); the rest had not ended by landing; top R10: no whole run; in runs with --only, lock, size, structure, equiv, rtl, gatesim, placement, power, lvs, crossings, parasitics, corners and grid pass; slack fails on hold (FF -25.7 ps, TT -2.6 ps), electrical on slew (test_mode net), ir at 4.26% on VDD and 3.49% on VSS (2% share); drc and the rest had not ended by landing | runs/bank_route.rst B15, B12 and B9; runs/top_route.rst R18b, R18, R17, R16c, R16, R15, R14 and R10; runs/signoff.csv; signoff/pending |

Closed so far: the specification and review table, the Murphi models of the
line protocol, the full RTL with 37 collared SRAMs, the bench and its mutant
tests, constraints for the modes func, shift and bist, the flow through
placement at both levels within the timing target, scan stitched and
balanced across both levels, the bank to GDS and views with SIGNOFF PASS
(B8), and the top routed with no violation to its final database and GDS
(R10).

Open: nothing on the pending list; signoff/pending is empty. The targets
that the design misses without a pending row are listed above: the cell
count (an estimate) stands at 191,604 against about 112,000 with
`MISS_ENTRIES` at its lower bound.

The RTL was frozen at 4240ffa (runs/function_checks.rst, RTL freeze) and
changed since only for failing bench cases and one timing report, each
named in its commit (3a2d615, 734be0a, e6a137c, df3ea15 with 95f1d85, and
a8d7099; runs/function_checks.rst, RTL mends after the freeze). CI runs the
coverage check too, and an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

## Using the repository

The test command is `make ci`. It runs, for both levels, the sign-off
command's lock, design, bench, coverage and mutant checks and its early
constraint checks, holds the top's bench figures to their goals, takes the
bank through placement, and holds the placed bank to the floorplan and scan
targets.

| command | what it does |
|---|---|
| `make ci` | the CI checks above, about 20 minutes on 15 cores |
| `make bank-place`, `make top-place` | synthesis, floorplan, power grid, scan, placement |
| `make bank-cts`, `bank-route`, `bank-eco`, `bank-final`, `bank-gds`, `bank-views` | clock tree, routing, threshold-swap ECO on the routed database, fill and extraction, GDS, hand-off views (also `top-*`; the top's final stage reads the last timing ECO's database, build/fmc_top/fix.odb) |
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
