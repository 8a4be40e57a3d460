Bank clock tree, routing and sign-off
=====================================

B4 takes the P5 placement of the bank (176 x 111.24 um, 33,484 cells) through
``make bank-cts bank-route bank-final bank-gds bank-views`` at the flow
commit 165e0ca, with 4 threads and 8 for detailed routing. Timing is at SS
and FF with 5% OCV, from placement estimates up to global routing and from
the kit's extraction rules after it.

==================  =========  =======  ===============  ==============================================
stage               setup SS   TNS      hold SS / FF     notes
==================  =========  =======  ===============  ==============================================
clock tree          +0.1       0        +29.9 / +10.0    543 tree buffers, 1,201 hold buffers
global route        +10.8      0        +32.5 / +15.0    no overflow, +925 hold buffers at 15 ps margin
detailed route                                           7 iterations, violations 13,435 to 0, 57 min
final (extracted)   +16.5      0        +19.7 / +8.2     FF setup +129.7 ps, 57% utilization
==================  =========  =======  ===============  ==============================================

The clock tree is built for the registers and clock gates only. Every macro
clock pin is taken off the net first, since the tree builder otherwise puts
the SRAMs on a tree of their own that clocked them about 60 ps away from the
flops beside them. Each SRAM then hangs from the register tree through a
buffer of its own, at the branch whose arrival plus one buffer comes closest
to the registers' mean. At the final stage the registers see 222 to 303 ps
of insertion at SS and the SRAM clock pins sat 7 to 20 ps behind the
registers' mean at the tree stage.

::

    SS setup WNS 16.5 ps  u_in.entry_line[16]_reg -> u_rr.queue[2][36]_reg
    FF hold  WNS  8.2 ps  u_data.buffer_data[138]_reg -> u_data.g_ram[1].u_sram.u_macro
    SS hold  WNS 19.7 ps  scan_in[5] -> u_rr.queue[14][23]_reg

The earlier trial on an older placement (B3) ended with ten pins over the
320 ps slew limit at SS. Global routing now repairs with 20% slew and
capacitance margin, and the final electrical report of B4 is empty.

Whole sign-off run
------------------

``signoff run signoff/fmc_bank.toml`` on B4 (33 minutes, 4 jobs) passed
every item of every check except the pending rows themselves and two
checks:

* ``rtl`` (open): 12 registers proved to differ from the RTL
  (``u_mshr.tag[1][*]``, ``u_mshr.link[1][*]``) and 44 left unmatched.
  Synthesis packs five miss-table arrays of ``fmc_mshr`` into memory words
  of four entries and names the flops after the words, so the netlist's
  ``u_mshr.tag[1][0]_reg`` holds entry 4 and the check pairs it with entry 1
  of the RTL. An own cut-point comparison (ABC ``cec`` with every flop and
  SRAM as an input and output) finds the built netlist, with word names
  mapped to entries, equal to a netlist synthesized with the RTL's entry
  names, and finds the plain name pairing not equal on the same registers.
  Six collar ``bist_fail`` flops differ only from start states that no clock
  edge can produce, since synthesis merged equal ``read_in_range`` flops.
  ``equiv`` and ``gatesim`` pass. The fix is to synthesize the miss table
  without widened memories (``memory -nowiden`` on ``u_mshr``, 99 cells),
  which needs the bank rebuilt from synthesis. It stays in signoff/pending.
* ``record`` (open): runs/signoff.csv holds no figures for the bank yet.

Figures of the run: setup slack +0.016 ns, hold +0.008 ns, power 52.3 mW at
TT on the bench workload (an estimate, since the SRAM models are typical
only), 36,092 timed endpoints, 3 exceptions, bench 15 of 15, coverage and
mutants pass. The routed layout is in fmc_bank_final.png.

B5: the bank rebuilt without widened memories
---------------------------------------------

B5 rebuilds the bank from synthesis on an empty build folder (commit
5ca5f0d for synthesis, 44537a4 for routing), with the miss table's arrays
mapped before generic synthesis so that each entry keeps registers of its
own name. The synthesized bank has the same 5,484 flops and 4.8 um2 more
area than before. Placement met timing with ideal clocks (0.0 ps, 33,701
cells, 6.0% SLVT, 55.5% utilization).

==================  =========  =======  ===============  ==============================================
stage               setup SS   TNS      hold SS / FF     notes
==================  =========  =======  ===============  ==============================================
clock tree          +1.0       0        +29.4 / +9.7     1,238 hold buffers
global route        -12.6               +36.2 / +12.9    3 congested edges left, 984 hold buffers
detailed route                                           64 iterations, 14,236 to 1 violation
final (extracted)   -19.2      -178.4   +28.8 / +10.6    FF setup +125.6 ps, 57% utilization
==================  =========  =======  ===============  ==============================================

The first route run stopped in global routing on three congested edges
(GRT-0116), two of them on M5 tiles of no capacity at y = 19.4 um. The router
now leaves up to 20 such edges to the detailed router. One spacing marker
stayed, between net2619 and the edge of data SRAM 1 on M2 at (71.27, 45.90).

Every setup miss starts at the fill-buffer select ``u_data.data_buffer_reg``,
whose QN feeds an INVx1 and a buffer tree of 28 to 62 loads in front of the
response queue muxes:

::

    u_data.data_buffer_reg/QN  ->  u_rsp.queue[4][81]_reg/D   -19.2 ps
    24 of 11,664 endpoints miss, by 178.4 ps in all

Whole sign-off run
~~~~~~~~~~~~~~~~~~

``signoff run signoff/fmc_bank.toml --record`` on B5 (27 minutes, 4 jobs):
24 checks pass, among them equiv, gatesim, crossings, drc, lvs, ir, power,
coverage, bench and mutants. ``rtl`` now proves the final netlist equal to
the RTL, and its only failure is the stale pending row, which is removed.
The misses are:

* ``slack``: setup -0.019215 ns in func and bist at SS, the paths above.
* ``routing``: the one M2 spacing marker at data SRAM 1.
* ``clocks``: a clock slew of 98.3 ps at ``buffer_data[250]_reg/CLK`` at TT
  (at most 60), one pin of 5,484. The same flop has the latest clock
  arrival, 330.1 ps against 233.7 to 253 ps for the rest.

The run wrote the bank's first figures to runs/signoff.csv (setup -0.019 ns,
hold +0.011 ns, power 52.5 mW at TT on the bench workload, an estimate since
the SRAM models are typical only, 36,092 timed endpoints, 33,587 synthesized
cells).

ECO on the routed bank
~~~~~~~~~~~~~~~~~~~~~~

``make bank-eco`` extracts the routed B5, times it with the final
constraints and lets the resizer swap cells to a faster threshold flavor of
the same cell only. The resizer's session loses the detailed wires of every
net that it touches, so flow/eco.tcl only chooses the swaps and writes them
to eco_swaps.txt, and flow/eco_apply.tcl sets them on the routed database
read afresh, where a plain master swap keeps every wire. It stops if any
routed net has lost its wires, or a swap changes a footprint. On B5 it chose
13 swaps on the fill-buffer select paths (mostly INVx1 and buffers from
R to SL):

::

    routed:          SS setup -19.2 hold 29.8 FF setup 124.0 hold 10.6
    eco: 13 cells take another master of the same footprint
    after the swaps: SS setup 10.1 hold 29.8 FF setup 123.9 hold 10.6
    eco: 13 cells swapped, every routed net keeps its wires

After fill and extraction the final stage reads SS setup +10.1 ps (TNS 0),
hold +28.8 ps at SS and +10.6 ps at FF.

The whole sign-off run on it (``signoff run signoff/fmc_bank.toml
--record``, commit b9616d0, 28 minutes with 6 jobs) ends in

::

    SIGNOFF OPEN fmc_bank (not signed off): 26 passed; open: routing, clocks

Every check but two passes, slack (setup +0.010 ns, hold +0.011 ns), lvs,
rtl, equiv, gatesim, drc and mutants among them. The two open checks are the
M2 spacing marker and the clock slew of one pin, each with its row in
signoff/pending. runs/signoff.csv now holds this run's figures (power 52.5
mW at TT on the bench workload, an estimate, 33,587 synthesized cells,
36,092 timed endpoints).

Five other forms of the ECO failed first, in this order:

=========================================  ==================================================
form                                       what stopped it
=========================================  ==================================================
resizing with buffers                      RSZ-0074: a routed database read afresh has no
                                           global-route trees for new buffers
sizing and swaps, then detailed routing    the changed nets' old wires stayed beside the new
of the 36 changed nets                     ones (1.7 million violations in the first pass)
footprint match                            BUFx4f sized up to BUFx6f, which the stage's own
                                           footprint check stopped
threshold swaps, incremental global        38 nets lost their wires and failed LVS (opens) in
route ended                                the sign-off run, which was stopped
threshold swaps in one session             the stage's own wire check stopped on _04907_
=========================================  ==================================================

The one M2 spacing marker and the clock slew at ``buffer_data[250]_reg``
need rerouting, which this ECO cannot do, and stay open.

Routing ECO
-----------

A third session of the ECO stage, ``flow/eco_route.tcl``, now follows the
threshold swaps. It moves every register clock pin that lies more than 30 um
from its leaf driver onto the nearest leaf of the same clock, rerouting both
leaf nets, and reroutes every net that the router's DRC report names. The
rerouted nets lose their wires first (``odb::dbWire_destroy`` between
``global_route -start_incremental`` and ``-end_incremental``), and the
stage stops on any violation that the router leaves or any net that has lost
its wires. It stops too when a moved pin would be clocked outside the other
registers' arrivals.

On B5 only ``buffer_data[250]_reg`` lies that far (45.0 um, every other pin
within 27.7 um). It moved from ``clknet_leaf_398_clk`` to
``clknet_leaf_232_clk`` (3.9 um), and the router then rerouted those two
nets and net2619:

::

    violations by iteration: 39, 1, 1, 1, 0 (29 minutes, 4 threads)
    eco route: 0 violations, every routed net keeps its wires

A first form that moved the seven pins beyond 15 um left two hold paths into
data SRAM 3 short at FF (``hold/func/FF: -0.000651 ns``,
``buffer_data[984]_reg/QN`` to ``wd_in[88]``), so the limit is 30 um. A
second one stopped in the router with DRT-1231 (a pin with no access point)
next to a trunk net that carries the tree's double-spacing rule. The stage
now lifts that rule from every net that it does not reroute and restores it
after routing. Each check of the stage was seen to stop on a bad input: a
moved pin sent to the farthest leaf (461.0 ps against 308.6 to 361.4 ps),
net2619's wire destroyed, a DRC report naming a net that does not exist, and
a run with no wires destroyed (12 violations left). That last run did not
reproduce the 1.7 million violations of the earlier form with this tool
version.

==========================  ====================================  =========================
figure                      B5 ECO (swaps)                        B6 (swaps and reroute)
==========================  ====================================  =========================
routing markers             1 (M2 spacing, net2619)               0
worst clock-pin slew (TT)   98.3 ps at buffer_data[250]_reg       16.9 ps
setup (SS, sign-off)        +10.0 ps                              +10.0 ps
hold (FF, sign-off)         +10.6 ps                              +6.2 ps
==========================  ====================================  =========================

The worst hold is now the moved flop's shift path
(``buffer_data[250]_reg/QN`` to ``buffer_data[762]_reg/SI`` at FF).

The whole sign-off run on B6 (``signoff run signoff/fmc_bank.toml
--record``, 35 minutes with 4 jobs) ends in

::

    SIGNOFF PASS fmc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

slack (setup +0.010 ns, hold +0.006 ns), clocks, routing, drc, lvs, equiv,
rtl, gatesim, bench, coverage, mutants and ir pass among the 28. The bank is
signed off. runs/signoff.csv holds this run's figures (power 52.5 mW at TT
on the bench workload, an estimate).

B7: the bank again, with its checks waiting for reset
-----------------------------------------------------

The build machine was replaced, and the bank's checks now wait until reset
has been seen (ce52dd8), which changes its netlist (33,495 cells after
synthesis, 33,587 before). The flow ran unchanged from an empty build
folder (``make bank-gds bank-views``, then ``make signoff-bank``):

==========================  =============================================
stage                       B7
==========================  =============================================
placement                   setup -2.4 ps (TNS -6.4 ps), hold +7.6 ps;
                            33,707 cells, 5,484 flops, SLVT 6.1%
detailed route              0 violations
routed, extracted           SS setup -36.9 ps, hold +31.6 ps; FF setup
                            +99.6 ps, hold +9.6 ps
ECO                         24 threshold swaps (SS setup +11.4 ps), 2
                            clock pins moved, 4 nets rerouted, 0 violations
sign-off slack              setup +12.5 ps, hold +9.5 ps
==========================  =============================================

The whole sign-off run on B7 (35 minutes with 4 jobs) ends in

::

    SIGNOFF FAIL fmc_bank (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals

electrical finds 3 pins over the 0.32 ns slew limit at SS, all on one net:

::

    fail slew/func/SS: 3 pins over; worst _41580_/A2 0.3235 ns (at most 0.32), _59208_/C 0.3205 ns (at most 0.32)

The net is driven by ``_41577_`` (INVx1_ASAP7_75t_R), which inverts bit 27
of data SRAM 1's read data for two gates. The ECO chooses its threshold
swaps for setup only and never looked at slew, so nothing mended it. The
ECO's first session now gives the driver of every net over the slew limit
its SLVT flavor, which needs no new wires, and stops if a pin stays over.
On B7's route.odb it chose the same 24 setup swaps plus ``_41577_`` to
INVx1_ASAP7_75t_SL, left no pin over the limit, and kept the slacks
(SS setup +11.4 ps, FF hold +9.6 ps, extracted). With the swap left out,
the session stopped as it should (``3 pins stay over the slew limit``).
The bank has not been built again with it (B8) by landing. record failed only on the
wire length (342,492 um against B6's 358,118), which the routing check
then wrote to runs/signoff.csv (``--only routing --record``). gatesim
passes all 24 items, and the other checks pass as on B6.

B8: the bank from its ECO, with the slew swaps
----------------------------------------------

The ECO's first session now swaps the drivers of nets over the slew limit to
SLVT (ff2b3bf), which changes the ECO stage's inputs, so make took the bank
again from its ECO (``make bank-gds bank-views``, 45 minutes from B7's
route.odb):

==========================  =============================================
stage                       B8
==========================  =============================================
routed, extracted           SS setup -36.9 ps, hold +31.6 ps; FF setup
                            +99.6 ps, hold +9.6 ps (B7's route)
ECO                         25 threshold swaps, of which one for slew
                            (SS setup +11.4 ps), 0 violations after the
                            ECO's route
sign-off slack              setup +12.5 ps (func, SS), hold +9.5 ps
                            (func, FF)
==========================  =============================================

The first whole sign-off run on B8 (``make signoff-bank``, 28 minutes with
4 jobs) failed only because the pending row for B7's slew pins had nothing
left to cover:

::

    FAIL  electrical   19 of 20 items passed, 628 s
            fail pending/*: nothing fails under the pending row fmc_bank:electrical: remove the row

With the row removed, the second run (``make signoff-bank
SIGNOFF_CORES=6``, 25 minutes) ends in

::

    SIGNOFF PASS fmc_bank: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

Its figures: setup +12.5 ps and hold +9.5 ps (func; shift hold +9.5 ps, bist
hold +10.1 ps at FF), clock skew 42.0 ps, port skew 23.7 ps, clock slew
22.4 ps, IR drop 0.79%, 0 DRC violations in the 44 windows drawn, wire
length 342,492 um, utilisation 57.2%, power 52.4 mW at TT on the bench
workload (an estimate: 37.9 mW of it is the typical-only SRAM models).
gatesim passes 24 of 24 items, coverage 100% of lines and branches,
mutants 96.7% (100% in control). The record check passed, so
runs/signoff.csv keeps its figures. B8 is the signed-off bank.

B9: the bank with the read data register
----------------------------------------

B9 is the first bank built from the RTL with the read data register
(4240ffa) and with the route stage's two repair rounds (6809a69). The
register adds 512 flops beside the data SRAMs, and the floorplan grew from
408 to 416 core rows to keep the placed utilization at 55%.

==========================  =============================================
stage                       B9
==========================  =============================================
placement                   setup -0.2 ps, hold +8.2 ps, 33,810 logic
                            cells (6,010 flops), SLVT 5.1%
tree                        SS setup +0.2 ps, FF hold +9.9 ps
route stage, round 1        repair to -52.0 ps (1,172 endpoints at
                            first), 1,177 hold buffers; after it:
                            setup -68.1 ps, hold +10.7 ps
route stage, round 2        setup -57.8 ps, hold +15.0 ps
detailed route              15,513, 2,691, 2,407, 111, 4, 0 violations
                            in six passes, about one hour on 8 threads
ECO, extracted              SS setup -67.1 ps before the swaps; 64 SLVT
                            swaps; 2 pins 4.4 ps over the slew limit
final                       SS setup -60.1 ps (TNS -1,698.5 ps), hold
                            +32.0 ps (SS) and +9.6 ps (FF)
==========================  =============================================

Every setup miss starts at ``rsp_ready``, whose port budget leaves 400 ps
inside the bank, and ends at a response output register. Its cone zigzags
across the bank: the input buffer stands at x = 89 um, the OA22 that forms
the output register's enable at x = 15.5 um, its fanout buffers at 46.8 um,
the OA211 that picks the next beat at 112.1 um and the AOI21 before the
register at 81.1 um. The OA211 alone takes 172 ps driving 11.4 fF:

::

    rsp_ready (in)                  9.8   994.2
    input4708/Y  BUFx12f_SL        20.6  1014.8
    _38366_/Y    OA22x2_SL         72.0  1086.8
    place3377/Y  BUFx6f_SL         24.5  1111.2
    place3367/Y  BUFx16f_SL        29.7  1141.0
    _39741_/Y    OA211x2_SL       172.0  1312.9
    _39742_/Y    AOI21x1_SL        37.9  1350.9
    slack (global route, SS)                 -57.8

The OA22 stands beside ``rsp_valid_reg`` at (14.3, 37.8) um, whose other
input it takes, and that register, an output port register, stands 78 um
west of its pin at x = 92 um, next to the ``rsp_ready`` pin at 89.4 um. The
route stage's two rounds and the ECO's threshold swaps do not move cells, so
they could not mend this. The top already keeps the cone of
``host_req_ready`` in a box beside its pins (flow/port_registers.tcl); the
same for ``rsp_ready`` in the bank is the next fix, and it needs the bank
built again.

Two steps of the ECO stopped B9 and were changed (flow/eco.tcl). Pins left
over the slew limit after the SLVT swaps now go to the ECO's summary instead
of stopping the step, since the sign-off's electrical check judges them.
The resizer's last-gasp pass sized AO221x1 up to AO221x2 despite the swap
sequence, which the footprint check rejected, so that pass is skipped.

``make signoff-bank SIGNOFF_CORES=6`` on B9:

::

    FAIL  electrical   16 of 19 items passed
            fail slew/func/SS: 2 pins over; worst _48603_/B 0.3244 ns (at most 0.32), _43942_/A2 0.3244 ns (at most 0.32)
    FAIL  slack        52 of 54 items passed
            fail setup/func/SS: -0.062099 ns (at least 0), rsp_ready to rsp_data[215]_reg/D; 102 of 12716 endpoints miss, by 1.897 ns in all
    FAIL  record       11 of 18 items passed
    SIGNOFF FAIL fmc_bank (not signed off): 26 passed; failed: slack, electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals

The record check compares B9's figures with B8's row in runs/signoff.csv:
hit latency 9 (8), one bank's hit interval 2.49 cycles (2), cell area
5,332.8 um2 (5,027.8), power 54.0 mW (52.5), setup -62.1 ps (+10.0), timed
endpoints 39,248 (36,092) and wire length 362,860 um (342,490). The first
four follow from the read data register, the setup figure from the miss
above. The row stays B8's until a bank passes.

The collar rule (scripts/collar_rule.py) on B9's final netlist passes 16 of
16: the 512 live read pins of the data SRAMs reach 512 flop D pins through
buffers alone, where B8 had 7 logic cells on the way. The routed layout is
in fmc_bank_b9_final.png.

B10 and B11: the response registers in a box over their pins
-------------------------------------------------------------

A new step after the scan swap (flow/response_registers.py) puts the 268
response output registers, the cells between them and their pins, the four
gates right behind ``rsp_ready`` and the 609 gates that ``rsp_ready``
reaches in front of the registers' D pins into an inclusive region along
the bottom edge over the response pins. Buffers and inverters count as no
level on the way and stay out, since placement replaces the buffer trees of
synthesis.

B10's box ran from 6 um west of the outer response pin to 6 um east of the
other (x 22.4 to 98.0 um) and 12 um up, so it reached into the 8 um channel
between the tag SRAMs (x 84 to 92 um) that carries their read data.
``rsp_data[196]_reg`` landed in that channel at (88.5, 9.2) um and its
output inverter above the SRAMs at (75.4, 23.8) um. After the route stage's
second round the register drove 43.2 fF at 564 ps of slew, and the path to
its pin read -225.6 ps; global routing was congested in the channel. The
ECO only swaps thresholds, so B10 was stopped in detailed routing.

B11 clips the box at the first macro beside it (x 22.4 to 67.4 um, 14 um
high) and adds the output inverters to the group:

==========================  =============================================
stage                       B11
==========================  =============================================
placement                   setup 0.0 ps, hold +8.9 ps, 34,025 logic
                            cells (6,010 flops), SLVT 5.0%
tree                        SS setup +0.2 ps, FF hold +9.9 ps, 1,722 hold
                            buffers
route stage, round 1        959 hold buffers; after it: setup +15.2 ps,
                            hold +13.1 ps
route stage, round 2        setup +12.6 ps, hold +15.0 ps
detailed route              15,360, 2,958, 2,348, 200, 35, 23, 23, 0
                            violations in eight passes, 59 min on 8 threads
ECO, extracted              SS setup -11.2 ps before the swaps, +10.1 ps
                            after 63; hold +31.0 ps (SS), +9.9 ps (FF)
==========================  =============================================

On B10's tree the response registers, packed near the bottom edge, took
their clock 44 ps before the reference register (307 against 351 ps at SS),
which costs ``rsp_ready`` that much of its budget. On B11 the worst setup
path after the route stage starts at ``rr_ready``, not ``rsp_ready``.

The ECO's detailed route stopped with DRT-1231 on ``bist_addr[5]_reg/SE``
beside the two clock pins that the step moves. The top's step already
rerouted such a pin's net and ran again; that loop now serves both levels
(flow/eco_detailed_route.tcl). B11's second attempt rerouted the scan
enable net too and ran 15,367, 2,816, 2,195 and then 9, 9, 9 violations: six
shorts and three end-of-line keep-outs, every one between one of the two
rerouted clock leaves (``clknet_leaf_444_clk``, ``clknet_leaf_176_clk``)
and a signal net that kept its wires (at x 59.8 and 99.7 to 107.0 um). The
step stops on them, so B11 has no ECO database, final stage or views yet.
Ripping up the signal nets named in the report and routing once more is the
next change; the first pass over the whole die takes about half an hour on
the bank's 4 threads.

B12: B11 rebuilt, with the ECO route from guides
-------------------------------------------------

The build machine was replaced, so the bank was built again from synthesis
on an empty build folder (``make bank-route``, then ``make bank-gds
bank-views`` on bcb6b13). Synthesis, placement, tree and route stage
repeated B11 to the figure: 34,025 placed logic cells, setup 0.0 ps after
placement, +0.2 ps at SS after the tree, +12.6 ps and hold +15.0 ps after
the route stage, and detailed routing with 15,360, 2,958, 2,348, 200, 35,
23, 23 and 0 violations (27 minutes on 8 threads). The ECO's swaps gave
+10.1 ps on extracted wires, as on B11.

The ECO route moved the same kind of far clock pins
(``buffer_data[140]_reg`` 42.8 um and ``buffer_data[763]_reg`` 38.9 um from
their leaf drivers, to leaves 5.1 and 4.2 um away) and stopped again on
B11's first fault:

::

    [ERROR DRT-1231] Pin bist_addr\[5\]_reg/SE does not have access point

``bist_addr[5]_reg`` is neither moved nor on a rerouted net, so rerouting
the moved registers' other nets (e46644d) did not prevent it. The retry
that rerouted its scan enable net then stalled at 56, 55 and 55 violations
in passes six to eight and was stopped. The router's log shows why every
such attempt costs a whole route: it assigns tracks to all 188,118 vertical
wires of the bank, not only to the changed nets, and the wires left in
place then block its pin access. The step now destroys the wires of every
routed net and routes the bank again from the guides that the route stage
left, with the changed nets' new guides (bcb6b13). That route ran 15,389,
2,821, 2,330, 142, 30, 27, 3, 3 and 0 violations in nine passes (25 minutes
on 8 threads), and every routed net kept its wires.

==========================  ==================  ==================
figure                      B9 (sign-off)       B12 (sign-off)
==========================  ==================  ==================
setup, SS                   -62.1 ps            +9.1 ps
hold, FF                    +9.6 ps             +9.6 ps
slew pins over the limit    2                   0
cell area                   5,332.8 um2         5,267.3 um2
wire length                 362,860 um          369,860 um
power (TT, bench workload)  54.0 mW             53.9 mW
verdict                     SIGNOFF FAIL        SIGNOFF PASS
==========================  ==================  ==================

The first whole run (``make signoff-bank SIGNOFF_CORES=4``) failed only
on the pending rows of slack and electrical, under which nothing failed any
more, and left record open on B8's figures. With the three bank rows
removed from signoff/pending, ``signoff run signoff/fmc_bank.toml
--record`` (about 25 minutes with 3 jobs) ends in

::

    SIGNOFF PASS fmc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

gatesim (24 of 24), equiv, rtl, drc, lvs, crossings, ir, clocks and
mutants pass among the 28. The record check wrote B12's 16 figures to
runs/signoff.csv, which held B8's: hit latency 9 and one bank's hit
interval 2.49 cycles come from the read data register. The power is an
estimate, since the SRAM models are typical only. The routed layout is in
fmc_bank_b12_final.png.

B13: the mended RTL on B12's flow
---------------------------------

The build machine was replaced again, and the bank was built from synthesis
on the RTL whose victim rule skips the ways of pending lines and holds a
read while four new lines of its set are in flight (df3ea15). Placement
read -1.9 ps (TNS -2.8 ps) and the tree +0.0 ps at SS, as on B12, but the
global route left 84 congested edges with 94 tracks of overflow, after two
rounds of 50 extra iterations (24 minutes each), where B12 had none. The
stage stopped on its limit of 20 edges; with the limit raised (65ae3dc) it
went on:

==========================  =============================================
stage                       B13
==========================  =============================================
placement                   setup -1.9 ps, hold +7.8 ps, 34,058 cells
tree                        SS setup 0.0 ps, FF hold +9.4 ps
global route                84 congested edges, 94 tracks of overflow
route stage, round 1        setup -27.2 ps, hold -0.3 ps
route stage, round 2        setup -6.9 ps, hold +13.4 ps
detailed route              15,892, 3,104, 2,760, 112, 29, 25, 25, 0
                            violations in eight passes
ECO, extracted              SS setup -23.3 ps before 49 swaps, -8.6 ps
                            after; FF hold +8.0 ps; 3 slew pins (506 ps
                            at _50106_/A and _48872_/A, 350 ps at
                            wire8818/A)
==========================  =============================================

The congested edges lie over data SRAMs 1 and 2 (a row at y 34.8 um from
x 89 to 100 um), over the tag ways and in the 2 um gap between the
response box and tag way 0. The nets most often named in the report run
from fill buffer data registers east of data SRAM 2 (x 115 um) to loads
west of data SRAM 1 (x 64 to 68 um), across the two abutting SRAMs, where
only M5 and M6 pass. The worst setup path of the final report runs from
``u_in.read_index[0]_reg`` through the head select (134.8 ps in one net)
and then the compare of the head's set with the lines in flight, the count,
``read_ok`` and ``issue_head`` into ``rr_used[4]_reg``. From the pending
lines themselves that endpoint has 145.3 ps to spare, so the count after
the head select costs the path.

Two changes follow, and B13 was not carried further: the placement is
routability-driven as well (e7521e4), and the request queue counts the
lines in flight for each entry in parallel with the head select
(a8d7099). A trial of the first change alone on B13's netlist left 6
congested edges with 6 tracks of overflow, and setup at -13.8 and then
-56.6 ps after the two repair rounds on global-route estimates; it was
stopped in detailed routing.

B15: routability-driven placement and the parallel set count
------------------------------------------------------------

B15 is the bank on a8d7099 (the request queue counts the lines in flight
for each entry beside the head select) with the routability-driven
placement of e7521e4, built from synthesis (``make bank-views bank-gds``).

==========================  =============================================
stage                       B15
==========================  =============================================
placement                   setup -1.5 ps (TNS -2.7 ps), hold +7.7 ps,
                            34,972 cells (6,010 flops), SLVT 5.1%
tree                        SS setup +0.5 ps, FF hold +9.3 ps
global route                no overflow
route stage, round 1        setup +11.1 ps, hold +12.7 ps
route stage, round 2        setup +16.0 ps, hold +15.0 ps
detailed route              15,996, 3,065, 2,492, 109 and 0 violations in
                            five passes, 24.5 minutes on 8 threads
ECO, extracted              SS setup -47.4 ps before 6 swaps, +11.6 ps
                            after; FF hold +9.7 ps; no clock pin moved
final report                SS setup +11.6 ps, hold +34.6 ps; FF hold
                            +9.7 ps; no slew, capacitance or fanout miss
==========================  =============================================

B15 places 914 cells more than B13. The count now has five copies (one
for each queue entry and one for the boundary register), where B13 had
one. The routed layout is
in fmc_bank_b15_final.png.

The first whole sign-off run on B15 (``signoff run signoff/fmc_bank.toml
--record -j 4``) failed gatesim on test=bist_capture alone, whose fault
pattern matched no SRAM of the netlists (e970256). With the case's fault
on every SRAM of bank 1, the second run ends in

::

    SIGNOFF PASS fmc_bank: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

==========================  ==================  ==================
figure                      B12 (sign-off)      B15 (sign-off)
==========================  ==================  ==================
setup, SS                   +9.1 ps             +11.6 ps
hold                        +9.6 ps             +9.7 ps
worst slew at SS            under 320 ps        319.9 ps
IR drop, VDD and VSS        0.54%, 0.73%        0.52%, 0.41%
cell area                   5,267.3 um2         5,353.6 um2
wire length                 369,860 um          374,006 um
power (TT, bench workload)  53.9 mW             53.9 mW
bench, gatesim              15, 24 items        15, 24 items
coverage                    100%, 100%          100% (578 lines,
                                                299 branches)
mutants                     29 of 30, 20 of 20  29 of 30, 20 of 20
==========================  ==================  ==================

The record check wrote B15's figures to runs/signoff.csv. The power and the
IR drop are estimates, since the SRAM models are typical only. The worst
slew at SS is 0.1 ps under the limit, on ``_40878_/A2``.

The whole run was made again on a4d37a0, whose bench adds test=set_flood to
the line_victim run (``signoff run signoff/fmc_bank.toml -j 4 --record``,
about 18 minutes while the top's ECO routed): SIGNOFF PASS with 28 checks,
and its figures in runs/signoff.csv are the same as the first run's.
