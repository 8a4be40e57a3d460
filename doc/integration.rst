storsjon-fmc integration notes
==============================

A memory-pooling NIC carries two storsjon-fmc front ends, one per host port.
They share no state. Each has its own host, walk, shootdown, remote fabric,
APB and test ports, and each answers only for the requests of its own host
port. These notes list what the surroundings of one front end must provide
and how the two are used together. The port rules themselves are in the
storsjon-fmc interface specification.

Remote fabric
-------------

The remote request port has no write response, so the block cannot see when a
write has been performed. It relies on the fabric for the order of requests
to one line:

* The fabric must perform all requests to one 64-byte pool line in the order
  in which they leave the block. This covers a write after a write, a write
  after a fetch and a fetch after a write, including a fetch whose address
  differs from the write's in bit 5.
* Requests to different lines may be performed in any order, and fills of
  different fetches may return in any order.

Without this rule a later write to a beat could be overtaken by an earlier
one, and a read could return data written after it or miss data written
before it. A fabric that serves every request in order meets the rule, but a
testbench memory of that kind hides any fault in it, so our bench reorders
requests to different lines.

Generations
-----------

Fetch and walk ids carry a one-bit generation that inverts at each core
reset. Results of the other generation are dropped. The fabric and the walker
must therefore return every fetch and walk of one generation before the
block's second core reset after it. Where the far ends cannot bound their
latency, the reset controller must wait for them to drain before it resets
the core a second time.

A core reset that comes too close to an APB reset may be taken as both resets
together, which clears the generation instead of inverting it. The reset
controller must then treat it like power-on, with nothing in flight at the far
ends, or keep the two resets as far apart as the interface specification asks
of a core reset alone.

Page walker and remaps
----------------------

The block caches a translation until a shootdown removes it, so a host page's
translation may change only through a shootdown. A remap of a host page from
pool page P runs as follows:

1. The remap owner changes the page table, so that every walk from then on
   gives the new pool page or a fault.
2. It sends a shootdown with the host page and P to both front ends.
3. The remap is complete when both front ends have acknowledged. Only then may
   P be reused or its contents changed by anyone else.

The block walks the host page again after the shootdown, and discards the
result of any walk of that page that was requested before it. The walker still
answers such a walk, with any value.

A shootdown that is in progress when a front end's core is reset is cancelled,
and that front end gives no acknowledge for it. The reset leaves no
translation or line in the front end, so the remap owner must count it as
acknowledged. The reset controller must tell the remap owner of the reset.

Resets
------

At power-on both resets are asserted together while both clocks run, as the
interface specification states. They may then be released in either order.
After that, the core reset and the APB reset may each be used alone at any
time:

* A core reset alone drops every request in flight without a response. The
  host must then give up every outstanding tag of this front end, and writes
  that had not completed must be taken as lost or done.
* An APB reset alone leaves the core running. The APB master must make no
  access while the reset is asserted.

Both reset inputs are synchronized inside the block on assertion and on
release, so they may come from any clock domain.

Host port
---------

``host_req_ready`` depends on ``host_req_write`` and ``host_req_addr[7:6]``
in the same cycle, so that the block can refuse a write to a bank that has used
its write quota and still take everything else. The host must not derive these
inputs from ``host_req_ready``. A host that keeps its reads and writes apart
should offer a read, or a write to another bank, when a write is refused. The
block accepts the change, and reads then go on while the remote port is held.

Port timing
-----------

Each interface is constrained by the delay that the surroundings use of the
1.0 ns core cycle, on inputs and on outputs alike.

=================================  ===============  =========================================
Interface                          Edge             Delay outside the block
=================================  ===============  =========================================
host request and response          south            400 ps
walk and shootdown                 west             450 ps
remote request and fill            east             550 ps
APB (10 ns)                        west             4.5 ns
clock                              south            40% of the clock period
reset and test                     west             40% of the clock period
=================================  ===============  =========================================

The clock pin stands in the middle of the host pins, near the root of the
tree. On the west edge it needed five wire buffers (175 ps at SS) ahead of
the root.

Every input is taken as driven by a ``BUFx2_ASAP7_75t_R`` and every output as
loaded with 4 fF. The combinational path from ``host_req_write`` and
``host_req_addr[7:6]`` to ``host_req_ready`` must fit within the host budgets
on both sides, which leaves it about 170 ps.

APB clock
---------

``apb_pclk`` runs at 100 MHz and is asynchronous to ``clk``. The block answers
every access with no wait state, except just after an APB reset. Status bits reach APB through
synchronizers, so software sees them a few ``apb_pclk`` cycles late and must
poll STATUS rather than expect a change in the cycle after a write.
``apb_pclk`` may be stopped between APB accesses while ``apb_presetn`` is
high. The core does not need it.

Scan
----

The block has 40 scan chains: ``scan_in[7:0]`` and ``scan_out[7:0]`` at the
top and eight for each bank in bits [8b+15:8b+8]. The tester shifts all 40
together at 100 MHz, with ``scan_en`` and ``test_mode`` at 1 and ``clk`` and
``apb_pclk`` driven from one source. In ``test_mode`` the reset synchronizers
pass their inputs through, so the tester controls both resets directly. The
37 SRAMs are outside the chains and are covered by BIST. The chains are
stitched after placement, so the RTL ties ``scan_out`` to 0 and only the
netlist shifts.

BIST
----

BIST is started by writing 1 to bit 0 of CTRL and is finished when STATUS bit
3 reads 1 in a read that starts at least 4 ``apb_pclk`` cycles after that
write ends, since bits 3 and 4 can show the previous run until then. A dropped
command sets bit 5 instead. The run may be started during traffic. The block
closes its host request and shootdown ports, finishes every request it has
taken, and so needs the host to take its responses and the fabric and walker
to answer. After the run every cache and translation entry is empty, so the
first requests miss and walk again. A run is reported in the BIST and BISTTOP
registers, by engine and by failing SRAM.
