Top clock tree
==============

R1 takes the placed top T12 (commit 44537a4) into ``make top-gds
top-views`` with the routed bank B5's views. It stopped in the clock-tree
stage, at the legalization after hold repair:

::

    [INFO RSZ-0046] Found 4954 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 9000 hold buffers.
    [ERROR DPL-0036] Detailed placement failed.

==================================  =========================  ===================
figure                              after the tree             after repair
==================================  =========================  ===================
setup WNS (SS)                      -93.6 ps, 219 endpoints    -70.0 ps, 10
hold WNS / TNS (SS)                 -176.7 ps / -105 ns        not reached
hold WNS / TNS (FF)                 -134.2 ps / -116 ns        not reached
register clock arrival (SS)         504 to 956 ps              
==================================  =========================  ===================

Nearly every scan shift path misses hold. A second run of the same stage,
stopped before repair, shows why (SS, estimated wires):

::

    clk (in) .. wire20130        175.4   five wire buffers from the pin
    clkbuf_0_clk                 216.7   root
    clock_delay_5 .. _13         414.2   the chain that waits for the banks
    clkbuf_4_9__f_clk            663.5
    clkbuf_leaf_97_clk           714.0   rf_req_wdata[4]_reg (launch)

    clkbuf_4_12__f_clk           742.4
    clkbuf_leaf_98_clk           815.2
    max_length20138, wire20137   956.4   rf_req_wdata[0]_reg (capture), slew 125 ps

Two neighbours in the east port column, linked by the scan chain, hang from
leaf buffers whose arrivals differ by 100 ps, and the second one sits behind a
long leaf wire that the tree's wire repair buffered twice. The chain order
follows the placement, not the tree, so every such pair becomes a hold path
with no logic to absorb the skew. The first scan flop of the top
(``u_apb.u_request_sync.first_stage_reg``) misses by 176.7 ps from
``scan_in[0]``, whose input delay counts from the mean arrival.

The register arrivals after the tree (SS, estimated wires, 5,989 clock
pins) are tight overall but differ from leaf to leaf:

======================  ======
arrival (ps)            pins
======================  ======
750 to 800              1,723
800 to 850              4,156
elsewhere               110
======================  ======

The leaves of the free tree lie between 785 and 822 ps, so a shift path from
a flop on one leaf to its chain neighbour on another has no logic to absorb
up to 40 ps of skew, and the hold repair needed about two buffers an
endpoint. The same stage without the east column region gave the same
figures (hold TNS -105.5 ns at SS, latency 504 to 956 ps), so the region is
not the cause.

The next runs reorder the chains by leaf after the tree and shorten the
clock's way in.

Scan order by leaf
------------------

``flow/scan_reorder.tcl`` runs inside the clock-tree stage, after the tree
is legalized and before the repair (``POST_TREE_TCL``, top only). It reads
each chain from the netlist, stops unless the chain matches the stitching's
list, and regroups the flops between the two ends of every stretch so that
neighbours share a leaf. Chain membership, lengths, lockup latches and chain
ends stay as stitched, so the balance across the levels is unchanged. The
order after the tree is written to ``reports/scan_order_cts.txt``. The check
stopped, as it should, on a copy of the stitching's list with two names of
chain 3 swapped.

On the T12 tree (SS, estimated wires):

======================================  ===========  ==============
figure                                  as stitched  reordered
======================================  ===========  ==============
leaf changes along the chains           4,378        751
shift (SI) hold misses                  2,814        327
shift hold TNS                          -55.6 ns     -5.6 ns
other hold misses                       874          861
hold buffers after repair               9,000 (cap)  3,783
======================================  ===========  ==============

A trial with the kit's HB delay cells freed for the repair was worse. The
design repair took 2,813 of them as ordinary buffers, and 44 fast-corner
hold misses were left. The dont-use list keeps barring them.

Port paths and the clock's way in
---------------------------------

The remaining functional hold misses are port paths. The input budgets hold
-min 0 against the register that stands for the mean clock arrival, and the
timer gives no reconvergence credit between that reference pin and the
capture clock. Every port path therefore pays the 5% derates on the whole
clock latency (about 75 ps at SS with R1's 760 ps). T13 moves the clk pin
from the west edge into the middle of the host pins on the south edge, which
removes the five wire buffers (175 ps at SS) in front of the root.

R2 (T13, reordered chains) then finished the stage:

::

    SS setup WNS -107.7 ps TNS -6683.6 ps, hold WNS 10.3 ps TNS 0.0 ps
    FF setup WNS 62.0 ps TNS 0.0 ps, hold WNS 7.8 ps TNS 0.0 ps
    [INFO RSZ-0032] Inserted 3732 hold buffers.

Its worst setup paths run from rf_fill_data into the fill registers, which
took seven BUFx2 hold buffers each (330 ps at SS). The fill gate hangs from
the early net at the end of its long wire buffers toward bank 3, whose delay
scales less between corners than the cells of the register tree. Its
registers came 8 ps after the mean arrival at SS and 27 ps after it at FF,
so the fast-corner hold fix outgrew the slow-corner setup budget.

Clock gates on the register tree
--------------------------------

``flow/top_tree.tcl`` moves a clock gate off the early net when a branch of
the register tree lies within 40 um of it and comes within 15 ps of the
gate's target. The gate then hangs from that branch through a buffer of its
own, and its padding chain is removed. A first form, which took the branch
above the gate's nearest leaf wherever it was, placed the buffer up to
100 um away and left gated registers up to 68 ps late (5,922 hold buffers).

R3 moved 17 of the 29 gates:

======================  =================  =================
figure                  R2                 R3
======================  =================  =================
setup WNS / TNS (SS)    -107.7 / -6.68 ns  -48.9 / -1.16 ns
hold WNS SS / FF        +10.3 / +7.8       +10.2 / +9.9
hold buffers            3,732              3,314
======================  =================  =================

R3's worst setup paths start at rf_req_ready (-48.9 ps to
release_sent_bank[1]_reg, across about 300 um of buffered wire) and at
rf_fill_data (-32.9 ps), since the fill gate found no branch near it.

A trial of the same stage with the placed bank's abstract in place of the
routed views gave a bank clock pin latency of 7.4 ns. The abstract's clock
pin carries the whole unbuffered clock net of the bank (2,734 fF), so only
routed views can time the top's tree.

Margins beside the banks
------------------------

A global route of R2's tree overflowed on 3,844 edges, 2,747 of them with no
capacity at all, in the 4 um margin between bank 3 and the east edge
(x 700 to 744 um, y 70 to 100 um). The legalizer had put the remote port
buffers and their hold buffers there, beside the port column region that
kept them out of the strip's east end:

::

    net19590: output19591 (BUFx2) at (741.96, 91.80), _31881_ at (718.20, 66.42)
    net19087: input19088 (BUFx2) at (741.42, 79.92), hold24777 at (717.07, 67.77)

T14 removes every row above the banks' halo (2,146 row pieces), so no cell
stands beside a bank. Its tree, R4, moved 15 gates and took 6,397 hold
buffers, with setup at -44.4 ps (TNS -0.42 ns) on rf_req_ready paths into
the release registers. A global route of R4's tree still overflowed on 875
edges, all within x 425 to 475 um. The write-data SRAM blocks M1 to M4 over
47 um of the 70 um strip there, and the bank 2 and bank 3 response links
into the merge at x 400 um crossed it on M6 alone or in the 18 um above it,
up to 46 horizontal tracks short in one column:

::

    net16942: u_merge.gen_bank[3].gen_slot[1].data_q[75]_reg/D at (405, 55), place16942 at (523, 56)

Two changes follow, each from these reports:

* The strip is 80 um tall (T15), which gives the channel above the SRAM
  28 um.
* The arbiter's release and done-tag registers load on every edge, since
  they are read only one edge after the pop. rf_req_ready then no longer
  reaches their enables (commit 263b9ad).

R5 (T15, commit 438fc8f)
------------------------

T15 placed at -38.9 ps (TNS -64.3 ps) with ideal clocks, its worst path the
host_req_addr[6] to host_req_ready feed-through. R5 moved 14 gates and took
4,831 hold buffers:

::

    SS setup WNS -40.9 ps TNS -120.4 ps, hold WNS 10.2 ps TNS 0.0 ps
    FF setup WNS 29.4 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps

    -40.9  rf_req_ready -> rf_req_addr[6]_reg/D
    -39.9  host_req_addr[6] -> host_req_ready
    -39.4  rf_req_ready -> rf_req_addr[7]_reg/D

Global routing of R5 ended with no overflow after five extra iterations.
The repair on global-route parasitics added 844 buffers for 611 slew
misses and 1,452 hold buffers, and left setup short on a few port paths
(SS):

::

    -86.7  rf_req_ready -> rf_req_addr[6]_reg/D
    -84.0  rf_req_ready -> rf_req_addr[7]_reg/D
    -59.1  host_req_addr[6] -> host_req_ready
    -38.2  rf_fill_data[226] -> fill_data[226]_reg/D

rf_req_addr[7:6] carry the pick of the arbiter, whose logic synthesis merged
with the request register's advance mux, so rf_req_ready travels from the
east edge to the pick logic and back. The feed-through to host_req_ready
has 170 ps inside the die. Both want their logic beside their pins, which
the next placement must give them.

Detailed routing ran slowly. Its first pass took 41 minutes on 8 threads and
left 17,374 violations, against 14,236 for the whole bank, and the second
pass stood at 10,214 after 60% of the die:

::

    [INFO DRT-0199]   Number of violations = 17374.
    [INFO DRT-0267] cpu time = 04:48:02, elapsed time = 00:40:59, memory = 17447.12 (MB), peak = 19801.54 (MB)
        Completing 60% with 10214 violations.

The run was stopped there. The bank had meanwhile passed its whole sign-off
run after its routing ECO (B6), and its new views change the top's clock
targets, so R5's tree no longer stands. The next top run starts from a new
tree on the B6 views. That tree, R6 (commit a7e5e0e), came out as R5's
within a tenth of a picosecond on the worst paths:

::

    SS setup WNS -40.9 ps TNS -120.4 ps, hold WNS 10.1 ps TNS 0.0 ps
    FF setup WNS 29.4 ps TNS 0.0 ps, hold WNS 7.4 ps TNS 0.0 ps
    [INFO RSZ-0032] Inserted 4832 hold buffers.

R6 has not been routed.

Port gates beside their pins (T16, R7)
--------------------------------------

Both misses of R5's tree come from gates that the placer put with the logic
they share rather than with the pins they serve. The port-register script
now adds two groups:

* Every gate within four levels of an east input that feeds the D pin of a
  column register joins the east column (88 gates on this netlist, among
  them the three behind rf_req_addr[7:6]).
* host_req_ready's cone, back to its registers (14 cells), is kept in a
  20 x 8 um box beside the host request's control pins.

A trial build of this selection in a separate build folder, from the same
netlist and the B6 views, gave:

======================  ================  ===============
figure                  T15 / R6          T16 / R7 trial
======================  ================  ===============
placed WNS / TNS        -38.9 / -64.3 ps  -9.7 / -27.5 ps
setup after the tree    -40.9 / -120 ps   0.0 / 0 ps
hold after the tree     +10.1 / +7.4 ps   +11.6 / +9.9 ps
hold buffers            4,832             4,054
gates moved             14                16
======================  ================  ===============

The trial's script held the same selection in longer code (436 column
cells, 88 of them the new gates, and 14 in the box, checked on the same
netlist). make then rebuilt T16 and R7 from commit 21844fb, and R7's
database came out byte for byte as the trial's. R7 has not been routed.

A global route of R7's tree outside the flow (three congestion iterations
in place of the flow's 50, same layer adjustments) took 1 minute 48 seconds
and left 8 overflowed edges, where R5's needed five extra iterations of the
flow's run to clear its overflow:

::

    Total         10673161       1943158           18.21%             3 /  0 /  8

The reordered chains shift. ``scripts/scan_sim.py --level fmc_top --netlist``
on R7's netlist (written from the clock-tree database, with net names
suffixed as the final stage does), together with the four B6 bank
netlists, passed every chain:

::

    SCAN PASS: 40 chains, 27886 flops, 1552 shift cycles (fmc_top, given netlist)

R8: R7's tree routed
--------------------

make top-gds from commit ee8a95b routed R7's tree. The top's detailed
route now runs on 12 threads (route settings of its own; the bank's stamp
is unchanged).

* Global route: no overflow after four extra iterations (2 minutes 50
  seconds), 1,136,367 um.
* The repair on global-route estimates started from -331.9 ps and ended
  at -47.8 ps (RSZ-0062). Its hold repair added 137 buffers and stopped at
  -57.3 ps on a merge register's scan input (RSZ-0064).
* Detailed route: 0 violations. The first pass took 28 minutes 41
  seconds; the second left 3,617 violations after 31 minutes, where R5's
  first pass had left 17,374 after 41 minutes on 8 threads. It converged
  in the 15th guide-tile iteration.

Extracted (the ECO's first session, SS and FF, two corners loaded):

::

    routed: SS setup -104.2 hold -1.6 FF setup 81.2 hold -66.0

A timing session outside the flow on the same database and parasitics
counted the misses:

* Setup at SS: 328 endpoints, 237 of them host_rsp_data and 71
  u_merge.out_skid_data, all behind u_merge.skid_read[1]. On the worst
  path (to host_rsp_last) the launch clock arrives at 563.6 ps and the
  capture clock at 468.7 ps, and the select crosses two long wire
  buffers (175 ps). The tree gives the host response registers, near the
  south clock pin, a shorter branch than the merge.
* Hold at FF: 27 endpoints, all scan inputs, worst -66.0 ps into
  u_merge.gen_bank[3].gen_slot[0].data_q[77] (behind a far leaf of a
  gated branch).
* Hold at SS: one endpoint, -1.6 ps.

The ECO stage then ran twice and was stopped or failed:

* The bank's threshold-swap session ran for an hour on 374 failing
  endpoints and then sized a gate up (AND4x1 to AND4x2), which its own
  footprint check stopped. The top now makes no swaps.
* The top's ECO step (flow/eco_route_top.tcl) read the clock slew on the
  extracted wires as 177.4 ps at the slowest corner, at a bank 3 merge
  register, and placed buffers for the groups over 45 ps. Its hold repair
  and detailed route had not ended when the session closed, so R8 has no
  final database, GDS or sign-off run.

Next: balance the host response registers against the merge (the 95 ps
of skew on the worst path), and shorten the select from
u_merge.skid_read, before the top is routed again.

R8c: the routed top to final and GDS, first sign-off run
--------------------------------------------------------

R8's ECO step (flow/eco_route_top.tcl) did end before the last landing,
with an error: after its 118 hold buffers its detailed route counted
2,831,799 violations at the end of the first pass (0 at 10%, 410,090 at
20%), then printed 1,925 lines ``checkConnectivity break`` and stopped on a
segmentation fault. Three trials on R8's route.odb, each stopped during
the first pass, placed the cause after the global-route step:

* the detailed route alone: 61 violations at 20%, 107 at 40% (8 threads);
* nets renamed as in the step, then an incremental global route with no
  change: 86 at 30% (6 threads);
* the incremental global route alone: 86 at 30% (6 threads).

So the break comes from a later part of the step (extraction and
estimates, the inserted buffers, the hold repair, legalization or the
non-default rules taken off), not yet found. The step's changes are off
for now (``ECO_CHANGES=0``, ee88d0b): it extracts, reports and passes
route.odb on unchanged. final.odb then took 2 minutes, final.gds 3 and the
views 14.

First whole run of the top, ``make signoff-top`` on R8c (ee88d0b), as far
as it had come at landing: lock, size, design, bench, coverage and mutants
pass. structure, equiv, rtl, antenna and placement fail only because their
pending rows had nothing left to cover, so the rows are removed. gatesim
fails all 24 items on the synthesis netlist: the bank's assertion
``used <= ENTRIES`` in fmc_bank_rr fires in u_bank2 at 1000 ns in every
test and seed; not yet diagnosed. crossings lists 35 unlisted crossings,
and lvs finds 6 M2 wires or vias of the database missing from the GDS.

Flat timing (``make own-checks``, scripts/flat_timing.py) on R8c's final
netlists and SPEF: func and bist at SS setup -104.2 ps (643 endpoints),
hold -1.6 ps; at FF setup +81.2 ps, hold -66.0 ps (28 endpoints); shift
hold -505.9 ps at SS and -351.8 ps at FF (5 and 39 endpoints, not yet
read). Clock arrival at the top's port registers at SS: 488.0 / 513.4 /
557.2 ps (least / mean / most). The collar rule fails on the read data of
the line data SRAMs and the write-data SRAM (first flop behind a compare
or mux). SLVT share 5.7% of 201,940 cells over all levels.

The clock slew at the top comes from its leaves: on the merge's gated
branches one leaf buffer drives registers spread up to 171 um along the
strip (clknet_leaf_14 of bank 3 slot 0, 475 to 644 um), read from cts.odb.

R9: fixes from R8c, both levels built again from an empty build folder
-----------------------------------------------------------------------

The build machine was replaced, so its build folder started empty and both
levels were built again from the committed files. Three RTL changes answer
R8c's reports, each named with its report in its commit:

* ``fmc_merge`` registers its bank select from the skids' next state
  (c2ebb05). Among the banks the round robin picks the lowest bank that
  requests after the last grant, or else the lowest bank that requests,
  whatever the write completions and faults request, so the select no
  longer waits for the grant. The grant now only gates the selected beat.
  Latency stays at 8 cycles, and the top gains 4 flops. A first form with a
  full register stage after the select was dropped before placement: it
  added 270 flops to the top and put its scan chains at 778 flops against
  the bank's 685 (1.136, limit 1.10).
* ``sd_busy`` is registered before it crosses to apb_pclk (8053db2). The
  status was an OR of two registers ahead of the synchroniser.
* The bank's checks wait until reset has been seen (ce52dd8). In the top's
  gatesim the banks are RTL and every register starts at random. The bank's
  reset reaches its boundary copy only after the top's three synchroniser
  stages, so the checks judged random state at the first edge (0.5 ns,
  which the log prints as ``[1000]`` ps).

  ::

      %Error: fmc_bank_rr.sv:125: Assertion failed in fmc_tb.dut.u_u_bank2.u_rr

  In a trial build on the placed bank's views, the 12 synthesis-netlist
  items of the top's gatesim then passed. The bank's netlist changes with
  the new declarations, so the bank went through its flow again.

Each RTL change was run through the bench (top 16 of 16, bank 15 of 15),
and the top's coverage and mutants pass on c2ebb05 and 8053db2. Every new
or changed check was seen to fail on a mutated copy of the design: the merge
assertion fired in every top test with the select made to ignore the last
grant, and the remote-queue check in 8 bank tests with the queue made to
take beats without room.

Two flow changes answer the clock and the ECO step:

* flow/top_tree.tcl splits every clock leaf wider than 50 um after the
  gate moves (3c2071c). In trial tree runs on the placed bank's views it
  cut 54 leaves with 89 buffers. Placed ahead of the gate moves, the split
  made repair_design crash (signal 11, twice); after them the repair ran.
* The top's ECO step extracts in a session of its own (534f07e).
  Extraction rewrites the wire encoding of the database that it runs on.
  ``write_def`` of the bank's route.odb after ``extract_parasitics`` held
  104,990 NEW path statements, against 863,544 without it. In R8's ECO step
  the detailed route followed an extraction in the same session and broke
  1,925 nets. R8c's eco.odb, written after an extraction, lost 6 M2 wires in
  the GDS. The bank's own ECO never routes or writes after an extraction.
  The mend has not yet run on a routed top, and the step's changes stay off.

The rebuilt bank (B7, recorded with the bank's route) gave the top new views, and the
top was placed again on them (T18): worst setup -24.0 ps (TNS -98.4 ps)
and hold +11.2 ps on placement estimates, 27,335 logic cells of which
5,986 are flops, and 8 chains of 744 to 745 flops against the bank's 685
(1.088). The tree (R9, ``make top-route`` at 58ee3fb) moved 15 gates onto
the register tree, split 61 leaves with 92 buffers and took 4,943 hold
buffers. Its report on placement estimates:

::

    SS setup WNS -15.7 ps TNS -46.5 ps, hold WNS 10.4 ps TNS 0.0 ps
    FF setup WNS 77.9 ps TNS 0.0 ps, hold WNS 9.9 ps TNS 0.0 ps

The merge no longer limits setup. The worst paths now run from the
remote fabric's fill data ports into ``fill_data[*]_reg``, whose clock
arrives at 561.8 ps, about 80 ps before the registers' mean. The hold
buffers on those inputs then take the rest. Next, the port registers
should be pulled to the mean arrival in flow/top_tree.tcl before the
repair. R9's route stage (``make top-route``) then routed globally with no
overflow, and its setup repair ended at +15.1 ps on global-route
estimates. Its hold repair, which started at -88.8 ps on a merge scan
input at FF, was still running at landing, so R9 has no detailed route,
extracted figures, GDS or sign-off run.

R10: the top on the signed-off bank B8
--------------------------------------

Four changes went in ahead of R10, each with the report that asked for it
in its commit:

* The write payload registers of ``fmc_rarb`` hang from a clock gate of
  their own instead of a 256-bit hold mux (d740f7d), so that the write-data
  SRAM's read data reach their first flops with nothing between (the
  collar rule, failed on R8c). scripts/collar_rule.py passes 16 of 16 on
  the new synthesis netlist, and the top's bench, coverage and mutant
  checks pass.
* In shift mode the synchronisers' first-stage D inputs have no hold check
  (6c16106). Timed in shift at FF on R9's tree, the crossings from
  apb_pclk and the reset pins into them missed hold by up to 400.2 ps,
  single-phase across two trees, although with scan_en at 1 a scan flop
  stores nothing from D. Their setup check stays.
* A lockup latch on the last register's clock follows a chain that ends
  off the main clock (6c16106): chain 0 ends on an apb_pclk register, and
  scan_out[0] missed hold in shift by 233.8 ps at FF on R9's tree.
* The top's ECO step chooses SLVT swaps along its extracted setup paths
  (flow/eco_swap_top.tcl, 969f385) and sets them before its routing step.
  On the bank's B7 route.odb it took SS setup from -36.9 to +5.1 ps with
  160 swaps and cleared the 3 slew pins.

A correction to R9's note: the fill data registers' clock arrives at about
643 ps at SS, at the registers' mean. The 561.8 ps of R9's report is the
capture clock's early arrival with the 5% derate, against the late arrival
of the reference register on another branch, so such a port path loses
about 80 ps to the derate on the unshared part of the two trees. Pulling
the port registers to the mean, as R9's note proposed, would not mend it,
and it was not done.

The top was placed again (T19, at d740f7d):
worst setup -1.3 ps (TNS -2.0 ps) and hold +11.4 ps on placement
estimates, 26,646 logic cells of which 5,987 are flops (689 fewer cells
than T18, the hold mux gone), SLVT 3.6%, and 8 chains of 744 to 745 flops
against the bank's 685 (1.088). The tree (R10, ``make top-gds top-views``
at d740f7d on B8's views) moved 12 gates, split 49 leaves with 83 buffers
and put the lockup latch ``scan_lockup_0_out`` after
``u_apb.running_apb_reg``. Its report on placement estimates:

::

    SS setup WNS -14.2 ps TNS -130.2 ps, hold WNS 6.7 ps TNS 0.0 ps
    FF setup WNS 78.1 ps TNS 0.0 ps, hold WNS -36.3 ps TNS -75.7 ps

The hold repair stalled (RSZ-0064) on scan inputs in the merge, where a
chain neighbour's clock comes up to 147 ps later at FF:

::

    u_merge.gen_bank[3].gen_slot[1].data_q[155]_reg/CLK    304.4 ps (FF)
    u_merge.gen_bank[3].gen_slot[0].data_q[170]_reg/CLK    451.4 ps (FF), behind
        clkbuf_leaf_6, wire21350, wire21361, leaf_split_498_buffer

The later register hangs from a leaf's output through two wire buffers: the
leaf split took a wire buffer that the tree's repair had put inside the
leaf for a leaf driver of its own, so the part cut from it was fed one level
too deep. The split now gathers a leaf's registers from such buffers first
(77a3bcf, after R10). From R10's place.odb in a scratch tree stage, that
removed 2 wire buffers and left FF hold at -14.5 ps (TNS -39.4 ps) after the
stage's repair. Every stalled path reads exactly 7 hold buffers, and the
repair adds no eighth: on the scratch tree, 6 more BUFx2 buffers put by
hand (``insert_buffer -load_pins``) before ``bist_expect_reg/SI`` took its
hold from -14.5 to +54.2 ps at FF, with 526 ps of setup slack left. The
top's ECO step has exactly such rounds, but its changes are off.

R10's route stage then routed globally, repaired setup to +13.6 ps (one
endpoint, ``host_req_ready``, under the 15 ps margin) and hold from -185.3
to -16.9 ps at FF (TNS -28.8 ps), stalling again, on global-route
estimates.

Detailed route (12 threads) took 2 h 19 min and ended with 0 violations
(17,796 after the first pass, 4,298 after the second). The ECO step then
ran its new sessions on the routed database:

::

    routed: SS setup -165.3 hold 13.1 FF setup 84.4 hold -25.7
    round 0: 2499 swaps, 156 taken back for hold; now SS setup 3.8 hold 13.1 FF setup 84.4 hold -25.7
    round 1: 6 swaps, 0 taken back for hold; now SS setup 6.1 hold 13.1 FF setup 84.4 hold -25.7
    eco: 2411 cells take their SLVT flavor

Its slew step first stopped on ``_23909_/A1``, a pin on the test_mode
port's net, which no cell drives (mended in the swap script, after which
such pins are listed). 77 pins were over the 0.32 ns slew limit before the
drivers' swaps; the test_mode net (2.46 ns at three gates) and 38 others
stay over. The worst register clock slew is 134.8 ps at SS on
``u_merge.gen_bank[3].gen_slot[0].data_q[14]_reg``, behind the leaves
that the split now treats whole. The step's changes (clock buffers, hold
rounds, reroute) stayed off, so FF hold stands at -25.7 ps (TNS -134.8 ps)
as extracted. final.odb then reads:

::

    SS setup WNS 6.1 ps TNS 0.0 ps, hold WNS 11.0 ps TNS 0.0 ps
    FF setup WNS 84.4 ps TNS 0.0 ps, hold WNS -25.7 ps TNS -134.8 ps
    Design area 86957 um^2 60% utilization.

A slip in the run: after the tree change 77a3bcf was committed, a
``make top-gds`` rebuilt the tree stage on the new script and started the
route stage before it was stopped. route.odb, written at 03:15 from R10's
tree, was untouched, but cts.odb and the tree reports now hold the new
tree's stage. R10's ECO, final and GDS stages were therefore run by hand
with make's own command lines (swap, apply and routing sessions on the SPEF
that R10's extracting session had written at 03:16, then finish.tcl and
gds.py). A ``make`` on the committed files builds the top from the new tree
(R11), not R10. The top's views were not written from R10.

R10 went to sign-off in three runs with ``--only`` (timing checks, drc,
and the rest), each with its own folder, since a whole run of the top
would not have ended by landing. As far as they came by landing:

::

    PASS  lock, size, structure (7 of 7), equiv (6 of 6), rtl (6 of 6), placement (4 of 4)
    gatesim   24 of 24 items pass (the row for R8c's failure had nothing left to cover and is removed)
    power     4 of 4 items pass (row removed)
    lvs       7 of 7 items pass (row removed): the GDS now holds every wire of the database
    crossings 8 of 9: the entry for apb_pclk registers into scan_out matched nothing,
              since chain 0 ends in the lockup latch; narrowed to the latch, a run
              of its own passed 9 of 9 (row removed)

The top's bench, coverage and mutant checks passed on the same RTL
(d740f7d) in runs of their own. The timing checks, drc, macros, grid,
routing, ir and faults had not ended by landing, and their rows say so.

Own checks on R10 with B8. scripts/flat_timing.py (both netlists, each
instance's SPEF):

::

    FAIL func/SS: setup WNS -86.7 ps, TNS -1777.3 ps, 86 endpoints; hold worst 9.7 ps
    FAIL func/FF: setup WNS 84.4 ps; hold worst -25.7 ps, TNS -133.1 ps, 18 endpoints
    PASS shift/SS: setup WNS 756.3 ps; hold worst 2.1 ps
    FAIL shift/FF: setup WNS 870.4 ps; hold worst -25.7 ps, TNS -1080.1 ps, 184 endpoints
    FAIL bist/SS: setup WNS -86.7 ps, TNS -1777.3 ps, 86 endpoints; hold worst 9.7 ps
    FAIL bist/FF: setup WNS 84.4 ps; hold worst -25.7 ps, TNS -126.9 ps, 15 endpoints
      setup across a bank boundary: -86.7 ps, fill_data[35]_reg/QN -> u_bank0/u_fill.fill_seen_data[35]_reg/D

Shift hold is within the FF hold miss of func; R8c's -505.9 ps is gone.
The setup miss runs from the top's fill data registers into bank 0, a path
that the bank's timing model passed at the top; it is not yet diagnosed.
scripts/level_targets.py: 184,410 cells and 19,535 taps over all levels in
the final databases, SLVT 6.4%, bank utilization 55.6%, channels 10 um,
top port registers at SS 542.0 to 654.6 ps (skew 112.6 ps), each bank's
boundary clock within 16.4 ps of the top registers facing it.
scripts/collar_rule.py passes 16 of 16 on R10's final netlist, so its row
for the write data is removed.

Later in the same runs, before landing:

::

    parasitics 4 of 4, corners 15 of 15, grid 8 of 8 pass (their rows removed)
    slack      48 of 54: fail hold/func/FF: -0.025671 ns (at least 0),
               u_merge.gen_bank[3].gen_slot[0].data_q[105]_reg/QN to ...data_q[107]_reg/SI;
               18 of 13909 endpoints miss; hold/func/TT -0.002593 ns (3 endpoints);
               the same in shift; setup passes everywhere
    electrical 10 of 19: fail slew/func/SS: 44 pins over; worst _23909_/A1 2.463 ns (at most 0.32)

The test_mode net is driven by the port alone: the flow holds test_mode at
0 by case analysis, so its repair never buffered the net. It needs a buffer
tree of its own.

The layout run's ir check then read a static drop over the top's 2% share:

::

    fail drop/VDD: 4.2623 % (at most 2), 29.8 mV at u_bank1 (235.044, 136.027)
    fail drop/VSS: 3.4879 % (at most 2), 24.4 mV at u_xlate.gen_way[1].u_sram.u_macro (363.64, 22.296)

R11: bank views with a slew limit, a new top grid and a buffered test_mode
---------------------------------------------------------------------------

Three findings on R10 asked for changes ahead of R11.

The flat setup miss into bank 0 came from the bank's timing view. The top's
own report on R10's final database passed the same path at +12.5 ps:

::

    place15361/Y (BUFx3_ASAP7_75t_L)   cap 55.2   slew 244.8   1248.8
    u_bank0/fill_data[35] (fmc_bank)              slew 473.6   1395.7
    u_bank0/clk                                                1359.5
    library setup time                                          67.0  (a negative setup of -67.0 ps)

write_timing_model gives each input pin one scalar setup and one hold
value, timed at the input transition that the constraints set, and the view
set none, so they hold for an ideal edge at any slew. The view's pins had no
slew limit either, so the top's repair left 474 ps on that pin. Written at
an input transition of 80 ps, the same pin's setup reads -41.8 ps, 25 ps
later, and its hold 69.3 ps against 94.6 ps. flow/model.tcl now writes each
view twice (d3116f1): hold from ideal edges, setup and recovery at 80 ps,
and it sets an 80 ps slew limit on every input, so both checks lean to the
safe side for any slew within the limit, and the top's repair keeps to it.

The top's grid dropped 4.26% on VDD against its 2% share.
scripts/grid_estimate.tcl (the kit's sheet resistances, the bank at its
signed-off 52.4 mW, one strap-wide feed a bump) read 4.29% on R10's
placement and grid, and for other straps on the same placement:

::

    grid                                                      VDD drop
    R10: M8 1.6 um at 10 um, M9 1.6 um at 20 um, M7 at 10.8     4.29%
    M8 and M9 2 um wide, 3 um apart, at 10 um                   2.62%
    M8 and M9 2 um wide, 1 um apart, at 6 um                    2.26%
    the same, M7 at 5.4 um                                      1.67%
    the same, M7 1.088 um wide at 10.8 um                       2.11%
    M8 and M9 2 um wide, 2 um apart, at 8 um                    2.41%
    the same, M7 at 5.4 um (R11)                                1.75%
    the same, M7 0.288 um wide at 5.4 um                        2.00%

The deck allows M8 and M9 straps 2 um wide at most and asks 1 um between
wide metal, which R10's 0.4 um gaps broke. An 8 um pitch puts every bump
where an M8 and an M9 strap of its net cross (VSS bumps move 2 um west),
which the 6 um pitch cannot do with bumps 40 um apart. Extra M7 straps over
the banks alone, in the bank's macro grid, did not help (2.34% against
2.26%), so the M7 pitch is halved over the whole core (8ab2db5).

The test_mode net crossed the die unbuffered. The tree stage now puts a
buffer at its port and repairs it with its case analysis lifted
(67ae97f). On R10's tree that left the top's five loads at 122 ps or less,
and the banks' pins, which had no limit in the old view, at up to 560 ps.

The top was placed again on the new views and grid (T20, at 67ae97f):
worst setup -14.4 ps (TNS -22.6 ps) and hold +11.3 ps on placement
estimates, 29,353 logic cells of which 5,987 are flops, SLVT 4.1%. The
2,707 cells more than T19 are mostly buffers that bring the banks' inputs
within the views' 80 ps limit. scripts/grid_estimate.tcl on T20 with its
own grid read 1.76% on VDD. The tree (R11, ``make top-route``) moved 12
gates, split 36 leaves with 55 buffers and removed 2 wire buffers inside
leaves, put the lockup latch after ``u_apb.result_sram[3]_reg``, and left
the test_mode net's loads at 97.3 ps at most. Its report on placement
estimates:

::

    SS setup WNS -11.2 ps TNS -15.7 ps, hold WNS -10.4 ps TNS -10.4 ps
    FF setup WNS 80.1 ps TNS 0.0 ps, hold WNS -41.1 ps TNS -526.5 ps

The tree stage's hold repair kept only 46 buffers (RSZ-0064). The route
stage then routed globally with no overflow (17.8% of the tracks used, M7
0.8% with its straps doubled), repaired setup to +3.1 ps and hold from
-92.6 ps to +15.0 ps at FF with 1,797 buffers, without the stall of R10:

::

    repair:  setup WNS +3.1 ps (2 endpoints under the 15 ps margin); hold WNS +15.0 ps after 1,797 buffers
    reports after the legalization that follows:
             SS setup -171.1 ps  fill_data[18]_reg -> u_bank0/fill_data[18]
             FF hold   -13.4 ps  u_merge.gen_bank[1].gen_slot[1].data_q[191]_reg -> ...data_q[159]_reg
             SS hold    -0.7 ps, FF setup +78.9 ps

The setup miss after legalization lies on one long net into bank 0, where a
BUFx16f on the global route's wire took 392.3 ps, and the next worst are
-78.3 ps into bank 0 and -74.2 ps on the rf_fill_data ports. The route
stage's own setup repair had ended at +3.1 ps before the hold buffers went
in, so the hold repair and its legalization cost these paths; they were not
looked at further, since the extracted wires decide.

Detailed route (12 threads, from 06:56) then went from 18,322 violations
after the first pass to 4,354, 3,653, 1,056, 710, 565, 533, 526 (twice),
379 and, by the fifteenth pass three hours in, 175, with each late pass
taking about 5 minutes on few threads. What was left after the fifteenth
pass:

::

    Viol/Layer      M2   M3   V3   M4   V4   M5   M6
    CutSpcTbl        0    0    6    0    5    0    0
    EOL              3    6    0    7    0    3    1
    Metal Spacing    3   11    0    4    0    3    1
    Recheck         10    4    0    0    0    0    0
    Short            4    4    0    9    1    1    0
    eolKeepOut      12   19    0   43    0   12    3

R10 had reached 0 in 2 h 19 min. R11 has about 4,500 more cells in the same
strip (the bank input buffers and the route stage's 1,797 hold buffers),
which is the likely cause of the slower end; the markers' places were not
read. The route was stopped at landing, so R11 has no routed database,
extracted figures, GDS or sign-off run.

R12 and T22: repair rounds, port registers and a fill data column
-----------------------------------------------------------------

R12 placed the top again (T21, 6809a69's flow on the bank abstract of B9's
placement) and built its tree and route stage in a scratch folder on B8's
views, since B9 had no views yet. Two changes were under test: the route
stage repairs twice on global-route parasitics (``REPAIR_ROUNDS=2``), and
the tree stage brings port registers toward the mean clock arrival
(flow/top_tree.tcl, ``PORT REGISTERS``).

The port register step moved 5 gates and added 17 delay buffers. Its effect,
timed as the tree stage times it (clock wires at M5's values, placement
estimates), against the same placement with the old tree step:

::

                              old tree step        R12
    port registers, SS        -35.4 .. +31.6 ps    -15.1 .. +27.8 ps
    port registers, FF        -31.1 .. +24.9 ps    -19.8 .. +25.7 ps
    tree stage, SS setup      (not run)            -2.1 ps
    tree stage, FF hold       (not run)            +9.9 ps

These figures depend on the wire model more than on the tree. With the
kit's default clock wire values the same R12 tree reads -62.4 .. +66.3 ps at
SS. On R10's final database, leaf by leaf, the placement estimate at M5
values differed from the extracted arrival by 8.2 ps on average with a
standard deviation of 26.0 ps, and R10's extracted port registers spread
from -62.5 to +50.0 ps. So the step's 15 ps window on estimates cannot by
itself hold the sign-off's 30 ps on routed wires.

The route stage's two rounds did not converge on R12:

::

    round 1: setup repair to +5.7 ps, 786 hold buffers; after legalization
             and incremental global route: setup -126.9 ps, hold -8.4 ps
    round 2: setup repair to +6.6 ps, 3 hold buffers; after it:
             setup -61.5 ps, hold -15.0 ps
    worst:   fill_data[19]_reg -> u_bank0/fill_data[19], 765 ps of wire and
             buffers from the east edge to bank 0's pins

The fill data registers stood beside their pins on the east edge (x from
676 to 741 um), 560 um from bank 0's fill pins (x from 118 to 179 um). Their
inputs also took the hold buffers that made the densest tile of the die: on
R11's and R12's trees one 10 um tile at the east edge was 69% and 70% full
with 1,594 and 1,649 pins, and on R12 the 20 um square around it held 1,217
BUFx2 hold buffers, in chains of up to six behind rf_fill_data. That is the likely cause of R11's stalled detailed route,
although no marker file of R11 was kept to show it (the route stage now
writes one every fourth pass). R12's detailed route was stopped in its first
pass once T22 had shown the fix.

T22 puts the 256 fill data registers in a 20 um column 250 um in from the
east edge (flow/port_registers.tcl, 1f98053). The wire from the pins then
covers their hold, and both paths fit in the cycle:

::

                              T21/R12              T22
    placed WNS (TNS)          -27.6 (-39.9) ps     -9.0 (-11.0) ps
    logic cells placed        29,305               28,978
    tree stage hold buffers   3,073                26
    tree stage SS setup       -2.1 ps              -7.6 ps
    tree stage FF hold        +9.9 ps              -0.3 ps
    densest 10 um tile        70%, 1,649 pins      51%, 928 pins

On T22's tree the port registers read -15.1 .. +66.4 ps at SS (M5 values).
The late ones are the host response registers on ten ungated leaves
(clknet_leaf_80_clk to clknet_leaf_89_clk, +57 to +66 ps), which the step
does not pull earlier: it moves late gates only. Two tries to pull leaves
made things worse and were dropped: hanging them from a new buffer on their
feed (+140.8 ps at worst, on T21), and moving each whole port leaf's buffer
up the tree to the net that the estimate pointed to, which loaded the upper
nets so that the leaves read from -14.7 to +97.6 ps (on T22). This is open.

T22's route stage (R13, on B8's views, scratch build) routed globally with no
overflow (18.7% of the tracks, M7 0.8%) and converged in its two rounds:

::

    round 1: 995 setup endpoints at first, 73 hold buffers; after it:
             setup -12.9 ps, hold -39.0 ps (FF, merge scan inputs)
    round 2: setup +6.4 ps, hold +14.8 ps (global-route estimates)

Its detailed route took 43 min 37 s for the first pass on 8 threads and
left 16,453 violations (R11: 18,322), 3,762 of them eolKeepOut on M2. The
second pass was under way at landing and the run was stopped there, so it
shows nothing yet about the late passes where R11 stalled. R13 uses
B8's views, so its timing is not that of a top on B9. The next top run is
the whole make flow on the next signed-off bank.

R14: the whole top flow with the fill data column, on B9's views
-----------------------------------------------------------------

R14 is ``make top-gds top-views`` on f88a1a5 in the project's build, on the
views of B9 (the bank with the read data register, which fails setup at
sign-off; see runs/bank_route.rst). Its placement is T22's to the cell.

::

    placement            setup -9.0 ps (TNS -11.0 ps), 28,978 logic cells
    tree                 SS setup -14.6 ps (TNS -19.3 ps), FF hold -5.6 ps, 32 hold buffers
    global route         0 overflow, 18.8% of the tracks
    repair round 1       4 and 122 hold buffers; after it: setup -26.5 ps, hold -50.2 ps
    repair round 2       setup +6.0 ps, hold +12.9 ps (global-route estimates)
    detailed route       16,982, 2,844, 2,101, 68, 7, 7, 0 violations in seven
                         passes, 1 h 53 min on 12 threads
    ECO, extracted       SS setup -73.0 ps before the swaps, +11.4 ps after 643
                         SLVT swaps; hold -5.5 ps (SS), -14.4 ps (FF)
    final                SS setup -0.3 ps (rf_fill_data[141] into its register),
                         hold -5.5 ps (SS) and -14.4 ps (FF, TNS -53.9 ps,
                         rf_req_addr[32]_reg to rf_req_wmask[13]_reg), 60% utilization

This is the first top on a bank with the read data register to reach GDS
and views, and the first whose detailed route ended at zero violations
since R10. Without the hold buffers that R11 and R12 put beside the fill
pins, the late passes no longer stall.

The ECO's slew step first stopped on a driver whose name holds brackets:
the database lookup took the timer's bare name, which the database holds
escaped, and returned nothing. The timing swaps had skipped such cells
without a word. Both now take the database instance from the timer's cell
(flow/eco_swap_top.tcl), and the stage ran again from the routed database.

Thirty-five pins stood over the 320 ps slew limit before the drivers'
swaps. Most of those left are the inputs of leaf buffers below the merge's
bank 3 gates (up to 380 ps at SS), whose gated nets the swaps cannot mend.
Port registers on R14's tree read -15.0 to +63.8 ps from the mean at SS and
-24.9 to +51.6 ps at FF on placement estimates (the limit is 50 ps). The late
ones are the same host response leaves as on T22. A third try moved every
tree buffer whose registers were mostly late port registers up its branch
(on R14's placement, scratch build). It moved ten subtrees, one of them a
whole half of the register tree, and the port leaves then read -14.9 to
+132.5 ps, so it was dropped.

R14 went to sign-off in three runs with ``--only`` (timing checks; layout
checks; drc and lvs), each with its own folder. As far as they came by
landing:

::

    PASS  placement 4 of 4, grid 7 of 7, lvs 7 of 7, parasitics 3 of 3, corners 14 of 14
    N/A   antenna (the kit has no antenna rules)
    fail  setup/func/SS: -0.000323 ns, rf_fill_data[141] to fill_data[141]_reg/D; 2 of 13883 endpoints miss
    fail  hold/func/SS: -0.005455 ns, release_sent_reg/QN to u_merge.out_skid_tag[2]_reg/SI; 1 of 13910 endpoints miss
    fail  hold/func/FF: -0.014401 ns, rf_req_addr[32]_reg/QN to rf_req_wmask[13]_reg/SI; 7 of 13910 endpoints miss
    fail  slew/func/SS: 19 pins over; worst clkbuf_leaf_16_u_merge.gen_bank[3].gen_slot[1].u_gate.gclk/A 0.3779 ns (at most 0.32)

shift and bist fail the same items with the same paths. Later in the same
runs:

::

    PASS  power 4 of 4; sdc, constrained, exceptions, macros and routing fail only on their stale pending rows, now removed
    PASS  ir: drop/VDD 1.7941 % (at most 2), 12.6 mV at u_bank2; drop/VSS 1.63 %
    PASS  port_skew/func/SS/clk: 0.045514 ns (at most 0.05), host_rsp_tag[6]_reg/CLK at 0.6928, mean 0.6473
    fail  clocks slew/func/TT: 102.15 ps (at most 60), u_merge.gen_bank[1].gen_slot[1].data_q[209]_reg/CLK; 30 of 5958 pins over

The new grid (8ab2db5) meets the top's IR share, where R10's read 4.26%.
The port registers come within the limit on extracted wires, although the
tree stage's estimates put the host response leaves up to 63.8 ps late.
The drc run ended later (99 min on 3 jobs): the deck's 258 rules leave no
marker, and the GDS holds every wire and cell of the database, so the row
for drc goes. The levels and faults checks were not run.

Own checks on R14 with B9. scripts/flat_timing.py fails all six mode and
corner runs, on the top's own misses above: func and bist at SS setup
-2.2 ps (4 endpoints) and hold -5.5 ps, FF hold -14.4 ps (7 endpoints).
Setup across a bank boundary is at least +5.9 ps at SS
(``u_rarb.gen_bank[0].u_gate.enable_reg`` into ``u_bank0/rr_line[15]_reg``),
where R10 read -86.7 ps before the views' setup values took 80 ps of input
slew; hold across a boundary is at least +1.0 ps at FF. The script lists 77
drivers without parasitics, not yet explained. scripts/level_targets.py:
189,870 placed cells and 19,715 taps over all levels, SLVT 5.7%, bank
utilization 55.4%, channels 10 um; the 1,718 top port registers see 608.1
to 692.8 ps at SS (84.7 ps of spread) and each bank's boundary clock comes
within 22.2 ps of the top registers facing it. scripts/collar_rule.py passes
16 of 16.

The routed layout of R14 is in fmc_top_r14_final.png.
