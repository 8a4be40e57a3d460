Top placement
=============

``make top-place`` places the top with the four banks as hardened blocks,
timed by the Liberty views written from the placed bank (one session a
corner, without a driving cell). The die is 744 x 186.3 um with the banks in
a row along the north edge and the top's logic and its five SRAMs in the
south strip.

=====  ==========  =========  ========  ===========================
run    WNS (ps)    TNS (ps)   hold      worst endpoint
=====  ==========  =========  ========  ===========================
T1     -3,662      -47,721    +11.5     apb_presetn to apb_pready
T1 f   -290        -30,072              host_req_ready
T2 f   -241        -12,136              scan_out[7], host_req_ready
T3     -243.8      -3,563     +11.5     rf_fill_ready
T4     -652.0      -147,441             rf_fill_ready (reverted)
T5     -216.2      -88,721    +11.3     rf_req_wdata (rf_req_ready)
T6     -104.5      -25,483    +11.5     done_queue (rf_req_ready)
T7     -74.2       -22,973    +11.5     rf_req_wdata (rf_req_ready)
T8     -38.8       -7,485     +11.3     rf_req_wdata (rf_req_ready)
T11    -124.9      -25,791    +11.3     u_rarb.out_tag (rf_req_ready)
T12    -3.0        -7.8       +11.3     host_req_ready (host_req_addr)
=====  ==========  =========  ========  ===========================

"f" marks the func mode of sign-off, read from the same database in a
session of its own. T3 is timed in the flow's view, which now equals the
func mode but for a free scan_en.

T1. The flow's view left test_mode free, so the reset bypass of scan made
apb_presetn and rst_n reach the ready outputs through logic at 1 GHz. That
path exists only in shift, at 10 ns. In the func mode the worst path was
host_req_addr[6] to host_req_ready (-290 ps), where only 170 ps remain
between the 400 ps budgets on each side, followed by the write bookkeeping
that the same accept fed (-198 ps into the write-data entry pointer, -177 ps
into the shootdown's busy map). The write bookkeeping now updates from the
input register one edge later, and host_req_ready is an AND-OR of two
registered vectors with the write bit and the bank bits.

T3 (``make top-place`` at commit bd8db99). The flow view holds test_mode at
0 and the place stage repairs setup. Repair found 273 failing endpoints and
stopped at -243.8 ps:

::

    u_core_reset_sync.second_stage_reg/QN      60.7
    _18907_ NOR2, _18908_ AOI21                 93.6
    place15826 .. place15824 buffers           333.8
    ...
    rf_fill_ready (out)    required 420.0   arrival 663.7   slack -243.7
    scan_out[39] (out)     required 570.0   arrival 680.6   slack -110.6
    bank_rr_ready[2]_reg/D                                  slack -104.5
    rf_req_write_reg/D                                      slack -103.2

The worst path runs from the one core reset flop, placed near the reset pin
at the west end, across the die to the AND gate of rf_fill_ready at the east
end, where the remote budget of 550 ps leaves 420 ps. One flop cannot serve
ready outputs at both ends of a 744 um die within that. The fix is in the
RTL: each ready output gets a flop of its own beside its pin, loaded from the
last synchronizer stage so that it still falls at the edge at which the core
enters reset. That moves the reset pipeline by one stage, so the
specification, the four-state check and the reset bench run change with it.
It is the next work. The -104 ps paths run from the far banks' remote-queue
outputs into the arbiter at the east end and are the next in line.

T4. As a cheaper try than the RTL change, the place stage moved the two
core reset synchronizer flops and the two gates of their test bypass to the
middle of the die before electrical repair, so that both ends would be
about 370 um away. Repair then started from -830 ps and stopped at -652 ps
on the same endpoint, much worse than T3. We did not analyse the cause
further and reverted the change; the figures in the README are those of T3.

Chains: 8 of 692 or 693 flops at the top, one lockup latch, all 40 chains
within 1.012 of each other. scripts/check_targets.py passes at the top.

Not checked: clocks (ideal), hold at FF, routing.

T5 (commit e342a84). Every core ready became a flop of its own, which takes
the reset one edge ahead of the core (a third synchronizer flop), so the
rf_fill_ready path of T3 is gone. The same change kept the ports and the bank
outputs off the clock-gate enables: the distribution register got a skid slot
(its ``in_ready`` is now a flop), the merge and arbiter input registers load
while free, and the remote request and host response payloads moved from
clock gates to a mux enable. A trial clock tree on the T3 placement had shown
why: a gate's clock pin leads its registers by its subtree, 100 to 230 ps,
and the enable of the remote request gate missed by 654 ps. The placed
endpoints then grouped as:

::

    -216.2   256  rf_req_wdata[*]_reg/D        <- rf_req_ready
    -201.1    35  rf_req_addr[*]_reg/D         <- rf_req_ready
    -181.6     8  scan_out[*]                  <- u_bank3/scan_out[*]
    -158.4     1  host_req_ready               <- host_req_addr[6]
    -130.9     4  u_xlate...u_collar.bist_fail <- bist_expect_reg
     -90.4   256  host_rsp_data[*]_reg/D       <- u_merge.last_grant[*]

rf_req_ready still reached 330 payload enables through the arbiter's pick.
The March engine's expected-data bit served the TLB at the middle of the die
and the write-data SRAM at its east end, and its buffer chain took 1.05 ns.

T6 (commit e9a1138). The remote request payload became a two-slot queue,
the merge grant a one-hot pick from a registered priority mask, the
write-data SRAM moved beside the TLB, and ``host_req_ready`` a select between
precomputed write and read ready flops. The remote port's ready then reached
only the completion queue (-104.5 ps), but the head mux of the queue now lay
between the slots and the east pins (-88 ps on 330 outputs), and
host_rsp_ready reached the merge grant (-61 ps). The scan ports of the far
bank (-300 ps from scan_in to u_bank3 in the func view) are only used at the
10 ns shift period and are no longer timed for setup outside shift.

T7 (commit 59f2b75). The remote request and host response ports are driven
by output registers with a skid behind them, so a port's ready reaches only
the register's own enable. Completions and write-data releases leave the
arbiter from registers. The rf_req_ready paths dropped to -74 ps, but the
placer kept the output registers 260 um from the east pins, between their
data sources and the pins:

::

    rf_req_ready (in)                 568.9
    wire5627 BUFx16f                  600.7
    place16596 BUFx12f                789.9   (189 ps of wire to the logic)
    _25170_ OR2x6 (advance)           835.3
    ...
    rf_req_wdata[5]_reg/D            1003.6   slack -65.2

The fill port's ready flop stood at x = 309 um, beside the reset logic that
feeds it, and missed its 420 ps to the east pin by 53 ps. host_req_write sat
100 um from the other host request controls, so the host_req_ready
feedthrough missed by 67 ps.

T8. The 343 registers that drive an east output (through at most one
inverter or buffer), with the arbiter's out_tag and out_wbuf, are placed in
a region 25 um wide along the east edge (flow/port_registers.tcl, after the
scan swap). The host request's valid, ready, write and address pins now
stand together. The fill port's generation match is registered with the
beat, so fill_valid to the banks comes from flops through two gates.

::

    -38.8   235  rf_req_wdata[*]_reg/D            <- rf_req_ready
    -37.3    35  rf_req_addr[*]_reg/D             <- rf_req_ready
    -27.2     1  host_rsp_tag[*]_reg/D            <- u_merge.skid_read
    -26.8     1  host_req_ready                   <- host_req_addr[6]
    -14.7    15  u_xlate.entry_head[*][*]_reg/D   <- u_xlate.replay_head

The placed top is within 5% of the period in the func mode (-38.8 ps, TNS
-7,485 ps over 359 endpoints), with ideal clocks. 26,596 cells, 6,281 of
them flops.

T11 (commit 5ca5f0d, the machine's first top run from an empty build
folder). Since the skid holds fetches only (9fe4bee), the scan chains
across both levels are balanced again (743 to 744 flops at the top, 685 in
a bank, 1.086 against the 1.10 limit). The registered replay head took the
replay paths out of the worst endpoints. The write payload still loaded
through the request register's enable, which follows rf_req_ready within the
cycle, and that enable fanned out to 304 flops through a buffer tree of
about 200 ps:

::

    -124.9    10  u_rarb.out_tag[*]_reg/D     <- rf_req_ready
    -108.8    32  rf_req_wmask[*]_reg/D       <- rf_req_ready
     -88.9   256  rf_req_wdata[*]_reg/D       <- rf_req_ready
     -78.8    35  rf_req_addr[*]_reg/D        <- rf_req_ready
     -67.1     1  rf_req_valid                <- rf_req_valid_reg/QN

rf_req_valid_reg stood at x = 499 um. Its port is driven through an inverter
and the buffer that synthesis puts before a port whose net is also read
inside, and the column script followed only one such cell.

T12 (commit 44537a4). A write loads only into an empty request register,
so the write payload is enabled by !rf_req_valid alone and rf_req_ready
reaches only the 40 flops of the request's address, id and write bit. The
column script follows up to two single-input cells, and 348 cells (5 gates)
are in the column. The top then meets the placement target with ideal
clocks:

::

    -3.0     1  host_req_ready                 <- host_req_addr[6]
    -2.6     1  release_sent_entry[*]_reg/D    <- rf_req_ready
    -2.2     1  release_sent_bank[*]_reg/D     <- rf_req_ready

25,913 cells, 5,980 of them flops, 4.5% SLVT. check_targets passes all 26
items, with the write-data SRAM at x 459.1 um in the middle third.


T13 to T15 follow from the top's clock-tree and routing runs, recorded in
runs/top_route.rst. T13 (commit ec2bf1e, without its row change) puts the
clk pin in the middle of the host pins on the south edge. T14 (ec2bf1e)
removes the rows beside the banks. T15 (438fc8f) makes the strip 80 um tall
and loads the arbiter's release registers on every edge. T16 (21844fb)
keeps the rf_req_ready gates and host_req_ready's cone beside their pins.

======  ==========  ===========  ====================================================
run     WNS (ps)    TNS (ps)     worst endpoint
======  ==========  ===========  ====================================================
T13     -7.6        -16.4
T14     -14.1       -23.1
T15     -38.9       -64.3        host_req_ready, from host_req_addr[6] (feed-through)
T16     -9.7        -27.5        host_rsp_data[247]_reg, from u_merge.skid_valid[1][0]_reg
======  ==========  ===========  ====================================================

The feed-through from host_req_addr[6] to host_req_ready has 200 ps inside
the die less 30 ps of uncertainty. On R5's tree its input buffer and the
buffer before the output buffer each drive about 17 fF of wire, and every
cell on the path is SLVT already.
