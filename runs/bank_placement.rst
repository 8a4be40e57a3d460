Bank placement
==============

Each run is ``make bank-place``: synthesis, floorplan, power grid, scan swap,
global placement, chain stitching, port buffers, electrical repair and
legalization, with timing at SS from placement parasitics and ideal clocks.
Up to P4 there was no timing repair at this stage, so those figures show
what synthesis and placement alone give. P5 adds setup repair.

=====  ==========  =========  ========  =========  =========================
run    WNS (ps)    TNS (ps)   hold      util.      worst endpoint
=====  ==========  =========  ========  =========  =========================
P1     -98.0       -77,897    +8.1      55.6%      scan enable, rsp_data
P2     -133.8      -74,964    +8.1      55.6%      rsp_data from rsp_ready
P3     diverged                                    global placement
P4     -80.4       -8,867     +8.0      54.7%      rst_n to queue pointers
P4 f   -41.6       -3,055                          rsp_data from rsp_ready
P5     0.0         0          +8.7      55.6%      rsp_data, +1.4 ps slack
=====  ==========  =========  ========  =========  =========================

P1 to P4 are timed with the flow's own view of the constraints, in which
scan_en and test_mode are free. "P4 f" is the same database timed in the
func mode that sign-off uses.

P1. 1,691 of the failing endpoints were scan-enable pins. The flow's view
timed scan_en at 1 GHz with 600 ps of outside delay, though it only changes
between 10 ns shift cycles. The flow view now gives the two test inputs a
multicycle of 10 from their ports (setup) and 9 (hold), with that reason
written beside it.

::

    rsp_ready (in)            600.0 external
    input4807/Y   BUFx2        39.9
    _37493_/Y     OA21x2      122.1   26.2 fF
    place3070/Y   BUFx10       39.6   43 loads
    _37788_/Y     OA211x2     179.1
    rsp_data[251]_reg/D      1070.7   slack -133.8

P2. With the test inputs out of the way the response register was worst.
rsp_ready reaches the load enable of the 267-bit output register, and the
top takes 60% of the cycle for its side. Timing-driven placement pulled the
response flops closer in later runs (P4 f: -41.6 ps on the same path).

P3. The bank grew by the 19-entry remote queue and the floorplan script gave
it 416 rows (176 x 113.4 um). Global placement at a target density of 0.55
then diverged (GPL-0305) at 52% use of the free rows. The target density is
0.70 since, and the bank places.

P4. With placement fixed, the worst paths ran from rst_n, which the top
drives from its reset synchronizer, to the reset-qualified flops of the
request queue. 5,500 flops hang on that net, and the bank had 40% of the
cycle for the fan-out. The bank now registers rst_n at its boundary, so the
fan-out starts at a flop and has the whole cycle, at the cost of one cycle of
reset latency. The 12 bench runs pass with the change.

In the func mode the bank was 41.6 ps short at placement, and 67.9 ps short
once the tag SRAM columns had moved apart (see P5). The worst paths were
rsp_ready to the output register and the tag compare, which synthesis had
mapped as a chain of five AND5 gates because ABC does not see the 240 ps
clock-to-output of the tag SRAMs.

P5. The place stage now runs setup repair against ideal clocks after the
electrical repair, and the flow view holds test_mode at 0, so that the reset
bypass of scan no longer puts the reset pins on every port path. The two
tag SRAMs of a column stand 4 um apart, because the lower one's macro grid
had been clipped to 3 um and lost its VSS strap (PSM-0069). The bank is 176 x
111.24 um. Repair swapped the threshold voltage of 30 cells and found 476
failing endpoints; afterwards the worst slack in the func mode is +1.4 ps
(rsp_data[169]) and no endpoint fails. This is run ``make bank-place`` at
commit bd8db99.

::

    Endpoint                       Required  Arrival  Slack
    rsp_data[169]_reg/D               941.2    939.8    1.4 (MET)
    rsp_data[9]_reg/D                 941.2    939.7    1.5 (MET)
    pending_lines[125]_reg/D          941.1    939.6    1.5 (MET)
    u_tag.victim_counter[1]_reg/D     946.9    944.8    2.1 (MET)

A trial of the clock tree and global routing on the P4 placement (before
this repair) met setup after the tree (0 ps worst) and read -0.6 ps at SS
and +10 ps of hold at FF after global routing. Its detailed routing ended
after 57 iterations with 2 markers, both M4 spacing between a wire leaving
rd_out[0] of a lower tag SRAM and the abutting upper tag SRAM. The P5
floorplan stands the stacked tag SRAMs 4 um apart, for the grid reason
above, which also removes that contact; it has not been routed yet.

Not checked here: clocks (ideal), hold at FF and routing of the P5
placement.
