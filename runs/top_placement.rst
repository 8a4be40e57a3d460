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
