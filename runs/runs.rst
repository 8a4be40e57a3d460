Runs
====

One row per run that decided something. Timing is at the SS corner (0.63 V,
100 C) with 5% OCV and 30 ps setup uncertainty. Before the clock tree the
clocks are ideal and the wires are estimated from placement. The SRAM
figures rest on the typical-only fakeram Liberty with a 10% derate, so every
slack here is an estimate.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - `trial synthesis`_ S1
     - bank
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 30,963
     - 3,803 std + 5,805 macro
   * - `trial synthesis`_ S2
     - bank, MISS_ENTRIES 8, 19-entry remote queue
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 34,789
     - 
   * - `trial synthesis`_ S3
     - top, bank as a black box
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 17,591
     - 5,662 incl. SRAMs
   * - `bank placement`_ P1
     - bank
     - placement
     - -98.0
     - -77,897
     - +8.1
     - 
     - 
     - 31,671
     - 18,626 core
   * - `bank placement`_ P2
     - bank
     - placement
     - -133.8
     - -74,964
     - +8.1
     - 
     - 
     - 31,281
     - 18,626 core
   * - `bank placement`_ P3
     - bank
     - global placement (diverged)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - `bank placement`_ P4
     - bank
     - placement
     - -80.4
     - -8,867
     - +8.0
     - 
     - 
     - 34,756
     - 176 x 113.4 outline
   * - `bank placement`_ P5
     - bank
     - placement with setup repair
     - 0.0
     - 0
     - +8.7
     - 
     - 
     - 33,484
     - 176 x 111.24 outline
   * - `top placement`_ T1
     - top
     - placement
     - -3,662
     - -47,721
     - +11.5
     - 
     - 
     - 23,877
     - 87,038 (banks as macros)
   * - `top placement`_ T3
     - top
     - placement with setup repair
     - -243.8
     - -3,563
     - +11.5
     - 
     - 
     - 23,415
     - 744 x 186.3 die
   * - `top placement`_ T4
     - top, reset synchronizer moved to the die centre (reverted)
     - placement with setup repair
     - -652.0
     - -147,441
     - 
     - 
     - 
     - 
     - 
   * - `top placement`_ T5
     - top, ready flops and port-free gate enables
     - placement with setup repair
     - -216.2
     - -88,721
     - +11.3
     - 
     - 
     - 24,914
     - 744 x 186.3 die
   * - `top placement`_ T6
     - top, two-slot remote queue, write-data SRAM by the TLB
     - placement with setup repair
     - -104.5
     - -25,483
     - +11.5
     - 
     - 
     - 24,945
     - 744 x 186.3 die
   * - `top placement`_ T7
     - top, output registers with skids
     - placement with setup repair
     - -74.2
     - -22,973
     - +11.5
     - 
     - 
     - 26,117
     - 744 x 186.3 die
   * - `top placement`_ T8
     - top, east port registers in an edge region
     - placement with setup repair
     - -38.8
     - -7,485
     - +11.3
     - 
     - 
     - 26,596
     - 744 x 186.3 die
   * - `top placement`_ T11
     - top, rebuilt from an empty build folder
     - placement with setup repair
     - -124.9
     - -25,791
     - +11.3
     - 
     - 
     - 25,858
     - 744 x 186.3 die
   * - `top placement`_ T12
     - top, write payload off rf_req_ready
     - placement with setup repair
     - -3.0
     - -7.8
     - +11.3
     - 
     - 
     - 25,913
     - 744 x 186.3 die
   * - `bank route`_ B4
     - bank, P5 placement
     - routed, GDS, views, whole sign-off run
     - +16.5
     - 0
     - +8.2 (FF)
     - 0
     - 0
     - 36,228
     - 176 x 111.24 outline, 57%
   * - `bank route`_ B5
     - bank rebuilt, miss table without widened memories
     - routed, GDS, views, whole sign-off run
     - -19.2
     - -178.4
     - +10.6 (FF)
     - 3 edges
     - 1
     - 
     - 176 x 111.24 outline, 57%
   * - `bank route`_ B5 ECO
     - B5 with 13 threshold swaps
     - routed, GDS, views, whole sign-off run (OPEN: routing, clocks)
     - +10.1
     - 0
     - +10.6 (FF)
     - 3 edges
     - 1
     - 
     - 176 x 111.24 outline, 57%
   * - `bank route`_ B6
     - B5 ECO with one clock pin moved and three nets rerouted
     - routed, GDS, views, whole sign-off run (PASS)
     - +10.0
     - 0
     - +6.2 (FF)
     - 
     - 0
     - 
     - 176 x 111.24 outline, 57%
   * - `bank route`_ B7
     - checks that wait for reset (ce52dd8), from an empty build
     - routed, GDS, views, whole sign-off run (FAIL: electrical, 3 pins 3.5 ps over the slew limit)
     - +12.5
     - 0
     - +9.5 (FF)
     - 
     - 0
     - 33,707
     - 176 x 111.24 outline, 57%
   * - `top clock tree`_ R1
     - top T12 on the B5 views
     - clock tree (stopped in legalization)
     - -70.0
     - 
     - -176.7
     - 
     - 
     - 
     - 744 x 186.3 die
   * - `top clock tree`_ R2
     - top T13 (clk pin on the south edge), chains reordered by leaf
     - clock tree
     - -107.7
     - -6,684
     - +7.8 (FF)
     - 
     - 
     - 
     - 744 x 186.3 die
   * - `top clock tree`_ R3
     - R2 with 17 clock gates on register-tree branches
     - clock tree
     - -48.9
     - -1,159
     - +9.9 (FF)
     - 
     - 
     - 
     - 744 x 186.3 die
   * - `top clock tree`_ R4
     - top T14 (no rows beside the banks)
     - clock tree; global route overflow (scratch)
     - -44.4
     - -419
     - +10.1 (FF)
     - 875 edges
     - 
     - 
     - 744 x 186.3 die
   * - `top clock tree`_ R5
     - top T15 (80 um strip, release registers off rf_req_ready)
     - clock tree, global route; detailed route stopped in its second pass
     - -40.9
     - -120
     - +7.4 (FF)
     - 0
     - 
     - 
     - 744 x 196.3 die
   * - `top clock tree`_ R6
     - R5's placement on the B6 views
     - clock tree
     - -40.9
     - -120
     - +7.4 (FF)
     - 
     - 
     - 
     - 744 x 196.3 die
   * - `top clock tree`_ R7
     - T16: rf_req_ready gates and host_req_ready cone beside their pins
     - clock tree
     - 0.0
     - 0
     - +9.9 (FF)
     - 
     - 
     - 
     - 744 x 196.3 die
   * - `top clock tree`_ R8
     - R7's tree routed (12 threads)
     - global route, repair, detailed route; extracted
     - -104.2
     - -9,767
     - -66.0 (FF)
     - 0
     - 0
     - 
     - 744 x 196.3 die
   * - `top clock tree`_ R8c
     - R8's route.odb through the ECO step unchanged
     - final, GDS, views, part of the sign-off run; extracted
     - -104.2
     - -13,694
     - -66.0 (FF)
     - 
     - 0
     - 
     - 744 x 196.3 die
   * - `top clock tree`_ R9
     - T18: registered merge select, split leaves, on the B7 views
     - clock tree; route not ended by landing
     - -15.7
     - -47
     - +9.9 (FF)
     - 
     - 
     - 27,335 + 4,943 hold buffers
     - 744 x 196.3 die
   * - `bank route`_ B8
     - B7 from its ECO with the slew swaps (ff2b3bf)
     - routed, GDS, views, whole sign-off run: SIGNOFF PASS, 29 checks
     - +12.5
     - 0
     - +9.5 (FF)
     - 
     - 0
     - 33,707
     - 176 x 111.24 outline, 57%
   * - `top clock tree`_ R10
     - T19 (d740f7d: payload clock gate, shift-mode hold exceptions, end-of-chain lockup) on the B8 views
     - routed (0 violations), ECO swaps, final, GDS; sign-off in parts, not ended by landing
     - +6.1
     - 0
     - -25.7 (FF)
     - 0
     - 0
     - 26,646 placed; 38,194 final
     - 744 x 196.3 die, 60%
   * - `top clock tree`_ R11
     - T20 (67ae97f: views with an 80 ps input limit, new top grid, buffered test_mode) on the B8 views
     - global route and repair; detailed route stopped at landing with 175 violations after 15 passes
     - -171.1 (global route, after hold repair)
     - 
     - -13.4 (FF, global route)
     - 0
     - 175
     - 29,353 placed; 37,455 after the route stage's repair
     - 744 x 196.3 die
   * - `bank route`_ B9
     - the read data register (4240ffa), two repair rounds (6809a69)
     - routed, GDS, views, whole sign-off run: SIGNOFF FAIL on slack, electrical and record, 26 passed
     - -62.1 (sign-off)
     - -1,897 (sign-off)
     - +9.6 (FF)
     - 3 edges at the first global route
     - 0
     - 33,810 placed
     - 176 x 113.4 outline, 55% placed
   * - `top clock tree`_ R12
     - T21 (6809a69: port registers after the tree, two repair rounds) on the B8 views, scratch build
     - global route and two repair rounds; detailed route stopped in its first pass
     - -61.5 (global route)
     - 
     - -15.0 (FF, global route)
     - 0
     - 
     - 29,305 placed
     - 744 x 198.5 die
   * - `top clock tree`_ T22/R13
     - fill data registers 250 um in from the east edge (1f98053), B8 views, scratch build
     - placement, tree, global route and two repair rounds; detailed route stopped at landing in its second pass, 16,453 violations after the first
     - -9.0 (placed); +6.4 (global route)
     - -11.0 (placed)
     - +14.8 (global route)
     - 0
     - 
     - 28,978 placed
     - 744 x 198.5 die

   * - `bank route`_ B10
     - response registers in a box over their pins, reaching into the tag SRAMs' channel, scratch build
     - global route and two repair rounds; stopped in detailed routing
     - -33.8 (placed); -225.6 (global route)
     - -1,102 (placed)
     - +15.0 (global route)
     - congestion in the tag SRAMs' channel
     - 
     - 34,262 placed
     - 176 x 113.4 outline
   * - `bank route`_ B11
     - the box clipped at the tag SRAMs, output inverters in it, scratch build
     - routed to zero violations; ECO route stopped on 9 shorts beside two rerouted clock leaves
     - 0.0 (placed); +12.6 (global route); +10.1 (ECO, extracted)
     - 0 (placed)
     - +9.9 (FF, ECO, extracted)
     - 6 edges at the first global route
     - 0
     - 34,025 placed
     - 176 x 113.4 outline
   * - `bank route`_ B12
     - B11 rebuilt from an empty build folder; ECO route from the guides
     - routed, ECO, final, GDS, views; SIGNOFF PASS
     - 0.0 (placed); +12.6 (global route); +9.1 (sign-off)
     - 0 (placed)
     - +9.6 (FF, sign-off)
     - 6 edges at the first global route
     - 0
     - 34,025 placed
     - 176 x 113.4 outline
   * - `top clock tree`_ R14
     - make flow on f88a1a5 with the fill data column, on the B9 views
     - routed, ECO, final, GDS, views; sign-off runs with --only
     - -0.3 (final, extracted)
     - -0.3 (final)
     - -14.4 (FF, final)
     - 0
     - 0
     - 28,978 placed
     - 744 x 198.5 die
   * - `top clock tree`_ R15
     - make flow on 2bb15e7 from an empty build folder, on the B12 views
     - routed, ECO, final, GDS, views; sign-off FAIL (25 passed; slack, clocks, electrical open)
     - -29.0 (placed); +5.4 (global route); -20.7 (final, extracted)
     - -48.8 (final)
     - -25.8 (FF, final)
     - 0
     - 0
     - 28,989 placed
     - 744 x 198.5 die
   * - `top clock tree`_ R16a
     - fd5b526 (port buffers, port leaves at both corners), on the B12 views; routed database passed on unchanged
     - routed, ECO, final, GDS, views; whole sign-off run: OPEN, 27 passed (slack, clocks, electrical open)
     - -6.6 (placed); 0.0 (tree); +2.4 (global route); -30.9 (sign-off)
     - -9.2 (placed)
     - -20.5 (FF, sign-off)
     - 0
     - 0
     - 29,077 placed
     - 744 x 198.5 die
   * - `top clock tree`_ R16b
     - 13fd597, R16a's routed database with the ECO's changes
     - ECO routed, final, GDS, views; sign-off with --only slack, clocks, electrical
     - -23.4 (sign-off)
     - -27.9 (final)
     - -19.5 (FF, sign-off)
     - 0
     - 0
     - 29,077 placed
     - 744 x 198.5 die

.. _trial synthesis: trial_synthesis.rst
.. _bank placement: bank_placement.rst
.. _top placement: top_placement.rst
.. _bank route: bank_route.rst
.. _top clock tree: top_route.rst
.. _function checks: function_checks.rst

The bench, coverage and mutant results are in `function checks`_.
