storsjon-fmc interface
======================

storsjon-fmc (``fmc_top``) is the far-memory front end of one host port of a
memory-pooling NIC. The host reads 64-byte lines and writes 32-byte beats with
46-bit host addresses. The block maps each 2 MB host page to a pool page
through its own translation cache, filled from a page walker outside the
block. Reads are served from a 64 KB line cache, and misses become line
fetches on the remote fabric. Writes go through to the remote fabric and
invalidate any cached copy. A remap shootdown removes the translations and
cached lines of a pool page.

Every port except APB is synchronous to the rising edge of ``clk`` (1.0 GHz).
The APB port runs on ``apb_pclk`` (100 MHz), which is asynchronous to ``clk``.
In this document an edge is a rising edge of ``clk`` unless an APB edge is
named.

Transfers
---------

Every core port uses valid and ready. A transfer takes place at an edge at
which both are high, and carries the payload present at that edge.

* A sender holds valid and its payload unchanged from the cycle in which it
  raises valid until the transfer. The block keeps this rule on all its
  outputs (except at a core reset, see `Resets`_), and the surroundings must
  keep it on every input port except the host request port.
* The host may change or withdraw a request while ``host_req_ready`` is low.
  This lets a host whose write is refused offer a read instead (see
  `Full tables and back-pressure`_). A request that is withdrawn was never
  taken and has no effect.
* Valid never waits for ready. Every valid and data output of the block comes
  from a flop.
* Every ready output comes from a flop, except ``host_req_ready``, which also
  depends on ``host_req_write`` and ``host_req_addr[7:6]`` in the same cycle.
  The host must therefore not derive these inputs from ``host_req_ready``.
* Bits of a payload that are given no meaning below may take any value and are
  not checked.

Addresses
---------

Host and pool addresses are byte addresses. A line is 64 bytes and a beat is
32 bytes. The pool address of a host address is
{pool page, host address [20:0]}.

============  ===========  =========================================
Address       Field        Bits
============  ===========  =========================================
host (46 b)   host page    [45:21] (25 bits)
pool (40 b)   pool page    [39:21] (19 bits)
pool          line         [39:6]
pool          bank         [7:6]
pool          beat         [5]
============  ===========  =========================================

In a data bus or mask, byte k of a beat (address offset k from the beat's
start) is bits [8k+7:8k] of the data and bit k of the mask.

Ports
-----

Directions are seen from the block.

Clock and reset
~~~~~~~~~~~~~~~

==============  ===  =====  ==========================================================
Port            Dir  Width  Meaning
==============  ===  =====  ==========================================================
clk             in   1      core clock, 1.0 ns
rst_n           in   1      core reset, active low, asynchronous to clk on assertion and release
==============  ===  =====  ==========================================================

Host request and response (south edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==========================================================
host_req_valid     in   1      request offered
host_req_ready     out  1      request taken at this edge if valid is high
host_req_write     in   1      1 for a write, 0 for a read
host_req_addr      in   46     host byte address, bits [4:0] ignored
host_req_tag       in   10     returned with every response beat, never checked by the block
host_req_wdata     in   256    write beat (writes only)
host_req_wmask     in   32     byte enables of the write beat (writes only)
host_rsp_valid     out  1      response beat offered
host_rsp_ready     in   1      response beat taken at this edge if valid is high
host_rsp_tag       out  10     tag of the request answered
host_rsp_data      out  256    read beat, 0 for a write completion or a fault
host_rsp_last      out  1      last beat of this request
host_rsp_error     out  1      translation fault
=================  ===  =====  ==========================================================

Walk (west edge)
~~~~~~~~~~~~~~~~

=================  ===  =====  ==========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==========================================================
walk_req_valid     out  1      walk request offered
walk_req_ready     in   1      walk request taken
walk_req_id        out  4      {generation, miss table entry [2:0]}
walk_req_page      out  25     host page to translate
walk_rsp_valid     in   1      walk result offered
walk_rsp_ready     out  1      walk result taken
walk_rsp_id        in   4      id of the walk request answered
walk_rsp_page      in   19     pool page (ignored when walk_rsp_fault is 1)
walk_rsp_fault     in   1      the host page has no translation
=================  ===  =====  ==========================================================

Shootdown (west edge)
~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==========================================================
sd_req_valid       in   1      shootdown offered
sd_req_ready       out  1      shootdown taken
sd_req_host_page   in   25     host page whose translation has changed
sd_req_pool_page   in   19     pool page that the host page mapped to before the change
sd_ack_valid       out  1      shootdown complete
sd_ack_ready       in   1      acknowledge taken
=================  ===  =====  ==========================================================

Remote request and fill (east edge)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ===  =====  ==========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==========================================================
rf_req_valid       out  1      remote request offered
rf_req_ready       in   1      remote request taken
rf_req_write       out  1      1 for a write, 0 for a line fetch
rf_req_addr        out  40     pool byte address, bits [4:0] are 0
rf_req_id          out  4      {generation, bank [1:0], fill buffer}, fill buffer is 0 for a write
rf_req_wdata       out  256    write beat (writes only)
rf_req_wmask       out  32     byte enables of the write beat (writes only)
rf_fill_valid      in   1      fill beat offered
rf_fill_ready      out  1      fill beat taken
rf_fill_id         in   4      id of the fetch that this beat answers
rf_fill_last       in   1      second beat of the fetch
rf_fill_data       in   256    fill beat
=================  ===  =====  ==========================================================

APB (west edge)
~~~~~~~~~~~~~~~

=================  ===  =====  ==========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==========================================================
apb_pclk           in   1      APB clock, 10 ns, asynchronous to clk
apb_presetn        in   1      APB reset, active low
apb_psel           in   1      select
apb_penable        in   1      access phase
apb_pwrite         in   1      1 for a write
apb_paddr          in   12     byte address, bits [1:0] ignored
apb_pwdata         in   32     write data
apb_prdata         out  32     read data
apb_pready         out  1      1 except while the APB registers are in reset
apb_pslverr        out  1      unmapped address
=================  ===  =====  ==========================================================

Test (west edge)
~~~~~~~~~~~~~~~~

=================  ===  =====  ==========================================================
Port               Dir  Width  Meaning
=================  ===  =====  ==========================================================
scan_en            in   1      scan shift enable, 0 in functional and BIST use
test_mode          in   1      scan test mode, 0 in functional and BIST use
scan_in            in   40     chain inputs, [7:0] top chains, [8b+15:8b+8] bank b
scan_out           out  40     chain outputs, same order as scan_in
=================  ===  =====  ==========================================================

The chains are stitched after placement. In RTL ``scan_out`` is 0.

Reads and writes
----------------

A read is answered by two beats with the read's tag. The first beat is the
addressed one (pool address bit 5) and the second is the other beat of the
line, with ``host_rsp_last`` set. ``host_rsp_error`` is 0 on both.

A write carries one beat and its byte mask. The block sends it to the remote
fabric as one remote write with the same data and mask, at the pool beat
address. Once the write has left on the remote request port, the block
answers it with one beat that has ``host_rsp_last`` set, ``host_rsp_error``
clear and data 0. A write never allocates a line, and a mask of 0 is sent
like any other.

Responses do not follow the order of the requests. Beats of different reads
can interleave at the host response port, and the host matches every beat to
its request by tag. The two beats of one read always come in the order above.

The response port takes its beats round robin over six sources: the read
beats of each of the four banks, write completions and translation faults.
Read beats therefore never hold back a write's completion for long. If a
write leaves on the remote request port at edge T, and ``host_rsp_ready`` is
high at every edge from T on with no core reset, its completion beat is taken
at edge T+14 at the latest, whatever reads are in flight. The bound allows
for one earlier completion still waiting when the write leaves, and for each
of the two, a turn of the five other sources ahead of it.

A read hit usually sends its two beats in consecutive cycles. A read that
misses sends each beat as its fill beat lands, so the first beat can be
answered before the second has come back from the fabric.

Translation and the walk port
-----------------------------

The translation cache holds up to 512 translations. A request whose host page
is not held waits for a walk. Requests to a page that is being walked join
that walk, so a page has at most one walk outstanding (except after a
shootdown, see `Shootdown`_), and at most one walk is outstanding for each
entry of the translation miss table. The entry is the low three bits of the
walk id.

* The walker answers every walk request exactly once, with the request's id.
  Results may come in any order and after any delay, and ``walk_req_ready``
  may be low for any number of cycles.
* A result with ``walk_rsp_fault`` clear gives the pool page. It is cached, and
  every request that waited for it proceeds.
* A result with ``walk_rsp_fault`` set answers every request that waited for
  it with a single beat: ``host_rsp_error`` and ``host_rsp_last`` set, data 0.
  A faulting write is not sent to the fabric. A fault is not cached, so the
  next request to the page walks again.
* Requests leave translation in the order in which they were accepted,
  whether they hit or waited for a walk, also when their host pages differ.
  A hit therefore waits while an earlier request waits for its walk.
* A walk id is not issued again until the result of its previous use has been
  taken.

A host page's translation must change only through a shootdown, and the
walker must give the new translation (or a fault) for every walk request that
leaves the block after the shootdown was taken.

Remote fetches and writes
-------------------------

A read miss sends one fetch per line. ``rf_req_addr`` carries the line address
with bit 5 naming the critical beat (the addressed beat of the read that
missed first) and bits [4:0] zero. The fabric returns exactly two fill beats
with the fetch's id, the critical beat first and the other with
``rf_fill_last`` set. The beats of one fetch may have gaps between them, and
beats of different fetches may interleave and return in any order.

A write sends ``rf_req_addr`` as the pool beat address, with
``rf_req_wdata`` and ``rf_req_wmask`` from the host write. The fabric returns
nothing for a write.

* At most 8 fetches are outstanding, one for each value of {bank, fill
  buffer}. A fetch id is not issued again until the last beat of its previous
  fetch has been taken.
* The fabric must perform all requests to one 64-byte line in the order in
  which they leave the block. A write performed after another write to the
  same bytes replaces them, and a fetch returns the line with every earlier
  write to it performed and no later one. Requests to different lines may be
  performed in any order.
* ``rf_req_ready`` may be low for any number of cycles.
* ``rf_fill_ready`` is high whenever the core is out of reset and init,
  during BIST too. The fabric holds a beat while it is low.

Shootdown
---------

A shootdown names a host page and the pool page P that it mapped to. The
requester changes the page table first, then offers the shootdown. The block
takes one shootdown at a time, so ``sd_req_ready`` stays low from the
transfer until the acknowledge has been taken. It is also low during init and
while BIST runs.

After taking a shootdown the block removes the translation of the host page,
discards any walk of that page requested before the shootdown was taken and
walks the page again when it is next needed, and removes every cached line of
P. It then raises ``sd_ack_valid`` and holds it until ``sd_ack_ready``. When
``sd_ack_valid`` rises:

* every write accepted before the shootdown was taken, and every later write
  that still used the old translation, has left on the remote request port
* no fetch of a line of P is waiting for fill beats
* no line of P is held in the cache

Where a host page still maps P after the change, requests through it may
fetch and cache lines of P again before ``sd_ack_valid`` rises.

A request accepted between the shootdown transfer and the rise of
``sd_ack_valid`` may use either translation. Every request accepted from the
cycle in which ``sd_ack_valid`` is first high uses the new one. Host traffic
goes on during a shootdown.

A shootdown that is in progress when the core is reset is cancelled, and no
acknowledge is given for it (see `Resets`_).

Order of effect
---------------

For each 64-byte pool line, a read returns every write accepted before it and
no write accepted after it. Acceptance order is the order of the transfers
on the host request port. This holds for every timing, including a read in
the cycle behind a write, a write to a line that is being filled or
installed, and a read that waits for a fetch while a write to its line leaves.
Completion order is otherwise free.

The table gives the outcome wherever requests meet on one address or
resource. "Free" means that any order is correct and the testbench must
accept it.

=====================================================  =================================================================
Requests that meet                                     Outcome
=====================================================  =================================================================
write W, then read R of the same line                  R returns W's bytes, even if W has not completed
read R, then write W to the same line                  R returns the line without W, even if R's fill returns after W left
two writes to the same bytes                           the later one accepted stays in remote memory
two reads of one line                                  both return the same data if no write lies between, in either order
requests to different lines                            completion order free, remote order free
requests to one host page waiting for one walk         one walk, whose result they all take
request waiting for a walk, then any later request     the later one leaves translation after it, even on a hit
walk results of different walks                        order free
fill beats of different fetches                        order and interleaving free
responses of different requests                        order and interleaving of beats free, within the completion bound of `Reads and writes`_
remote requests of one line                            leave in the order of the host requests that caused them
shootdown and requests to its host page                as in `Shootdown`_
second shootdown while one is in progress              not taken until the acknowledge of the first
shootdown in progress at a BIST command                completes and is acknowledged, before or during BIST
core reset and anything in flight                      lost, as in `Resets`_
fill beat or walk result of the other generation       taken and dropped
APB command while the core cannot take it              dropped and reported, as in `Registers`_
host write to a bank whose write quota is used         refused, reads and writes to other banks still taken
=====================================================  =================================================================

Full tables and back-pressure
-----------------------------

The block never drops a request because a table is full. It lowers a ready
instead, and it takes no transfer that it cannot complete.

Every bank has a write quota of 16 writes, where the bank of a write is its
address bits [7:6] (host and pool addresses agree there). A write holds its
place from the transfer until it is retired, that is, until it leaves on the
remote request port or takes a translation fault, and the place can be taken
again 2 cycles later. ``host_req_ready`` is low for a write while any of these
holds, and none of them holds back a read:

* the write's bank has used its quota, with every place held by a write that
  is not retired
* no write-data entry is free
* a write was taken in the cycle before

Because of the quota, writes held by a stalled remote port never fill a bank's
queues, so reads and writes to other banks go on.

=================================  ===========================================================================
Resource (size)                    When it is full
=================================  ===========================================================================
write quota of a bank              writes to that bank are refused as above, everything else is taken
write-data buffer (64 beats)       writes are refused as above, reads are still taken
translation miss table (8)         a request that misses waits, and ``host_req_ready`` falls when the input stages fill
bank miss table (8 per bank)       reads to that bank wait, and the stall spreads back to ``host_req_ready``
both fill buffers of a bank busy   a new miss waits for a free buffer before its fetch leaves
host response port held            beats wait in the block, fills are still taken
remote request port held           fetches and writes wait, hits go on, writes hold their quota places
=================================  ===========================================================================

A write-data entry is freed when its write is retired. Every stall ends once
the far ends answer and the host takes its responses.

Resets
------

``rst_n`` resets the core domain and ``apb_presetn`` the APB domain. Each is
synchronized to its own clock on assertion and on release. Each must be held
low for at least 4 cycles of its own clock while the clock runs.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset counts as alone when ``apb_presetn`` is high from at least 4
``apb_pclk`` cycles before ``rst_n`` falls until ``rst_n`` rises again.
Otherwise the block may take the two resets as asserted together and clear
the generation bit instead of inverting it, so nothing may then be in flight
at the far ends, as at power-on.

Let R be the first edge at which ``rst_n`` is low.

* Every ready output of the core domain is low after edge R+2, so no transfer
  into the block takes place at edge R+3 or later until init ends. Every valid
  output is low after edge R+3.
* Everything in flight is lost, including transfers taken at edges R to R+2.
  No response is owed for any request accepted before the reset. A write that
  had not completed may or may not reach remote memory.
* Walks and fetches that were outstanding are still answered by the far ends.
  Their results carry the old generation and are taken and dropped after init.
* A shootdown in progress is cancelled. A BIST run in progress is abandoned,
  and its results are cleared.
* The generation bit (``rf_req_id[3]`` and ``walk_req_id[3]``) inverts.
* APB accesses go on. STATUS shows the core in reset, and a command written
  meanwhile is dropped.

Let S be the first edge at which ``rst_n`` is high again. The core then runs an
init walk that writes every tag and every translation entry to 0, so the cache
and translation cache start empty. Every ready output stays low until init
ends and is high (when the block can take a transfer) after edge S+140 at the
latest. A request offered from the first cycle after the release is taken at
the first edge at which ``host_req_ready`` is high, and is served normally.

APB reset alone
~~~~~~~~~~~~~~~

``apb_presetn`` resets the APB registers and the APB side of each crossing.
STATUS bit 5 is cleared and a command that was being handed to the core may
or may not run. The core does not see the reset: host, walk, shootdown and
remote traffic go on, and a BIST run continues. STATUS bits other than bit 5,
BIST and BISTTOP are copies of core state and keep showing it.

The APB master makes no access while ``apb_presetn`` is low. ``apb_pready``
is low while the APB registers are in reset. It falls after the second
``apb_pclk`` edge at which ``apb_presetn`` is low and rises at the third
``apb_pclk`` edge at which ``apb_presetn`` is high. An access that begins in
the first cycle after the release therefore sees up to two wait states and is
then served normally.

Power-on
~~~~~~~~

At power-on both resets are asserted together, with both clocks running, for
at least 4 ``apb_pclk`` cycles. This clears the generation bit, so the first
fetches and walks after power-on carry generation 0. The two resets may be
released in either order.

Known values
~~~~~~~~~~~~

From the fourth edge at which ``rst_n`` is low, and the third at which
``apb_presetn`` is low, counted in its own clock, every control output of that
domain has a known value, through the reset and after it. A payload output has a known value whenever its valid is high.

================================  ============================================================================
Kind                              Outputs
================================  ============================================================================
control, known in every cycle     ``host_req_ready``, ``host_rsp_valid``, ``host_rsp_last``, ``host_rsp_error``,
                                  ``walk_req_valid``, ``walk_rsp_ready``, ``sd_req_ready``, ``sd_ack_valid``,
                                  ``rf_req_valid``, ``rf_fill_ready``, ``apb_pready``, ``apb_pslverr``
payload, known with its valid     ``host_rsp_tag`` and ``host_rsp_data`` (``host_rsp_valid``), ``walk_req_id``
                                  and ``walk_req_page`` (``walk_req_valid``), ``rf_req_write``,
                                  ``rf_req_addr``, ``rf_req_id`` and ``rf_req_wmask`` (``rf_req_valid``),
                                  ``rf_req_wdata`` (``rf_req_valid`` with ``rf_req_write``), ``apb_prdata``
                                  (the access phase of a read, with ``apb_pready``)
================================  ============================================================================

``scan_out`` has a meaning only in scan shift.

Registers
---------

Outside reset the registers answer every access with no wait state. An
access to an address outside the map completes with ``apb_pslverr`` set, reads
0 and has no effect. A write to a read-only register or field is ignored
without an error, and CTRL reads 0. Bits that the tables do not list read 0.

=======  ========  =======  ===========  ===========================================================
Address  Name      Access   Reset value  Contents
=======  ========  =======  ===========  ===========================================================
0x000    ID        RO       0x464D4301   block identifier
0x004    CTRL      WO       0x00000000   bit 0: BIST start command (writing 1 gives the command)
0x008    STATUS    RO, W1C  see below    core and BIST state
0x00C    BIST      RO       0x00000000   per-engine results of the last BIST run
0x010    BISTTOP   RO       0x00000000   failing SRAM of the top engine
=======  ========  =======  ===========  ===========================================================

STATUS reads 0x00000001 while the core is in reset, 0x00000000 during init
and 0x00000002 once the core is ready.

===  ===================  ======  ===================================================================
Bit  Name                 Access  Meaning
===  ===================  ======  ===================================================================
0    core in reset        RO      ``rst_n`` is asserted inside the core
1    core ready           RO      init has ended and the core is out of reset
2    BIST running         RO      from a taken command until the end of the run
3    BIST done            RO      the last run has ended, held until the next command or core reset
4    BIST fail            RO      the last run found a fault, valid with bit 3
5    command dropped      W1C     a command could not be taken, cleared by writing 1
6    shootdown            RO      from the shootdown transfer until the acknowledge is taken
===  ===================  ======  ===================================================================

========  =====  ====================================================================
Register  Bits   Meaning
========  =====  ====================================================================
BIST      4:0    done, one bit per engine: bank 0 to 3 in bits 0 to 3, top in bit 4
BIST      12:8   fail, one bit per engine in the same order
BIST      18:16  first failing SRAM of bank 0 (0 to 3 data, 4 to 7 tag)
BIST      22:20  same for bank 1
BIST      26:24  same for bank 2
BIST      30:28  same for bank 3
BISTTOP   2:0    first failing SRAM of the top engine (0 to 3 translation ways, 4 write-data buffer)
========  =====  ====================================================================

Core state reaches the APB registers through synchronizers, so it is seen up
to 4 ``apb_pclk`` cycles late. The BIST fields are valid while STATUS bit 3 is
set and read 0 otherwise.

A command is handed to the core by a handshake across the clock domains. It is
dropped, and STATUS bit 5 is set within 8 ``apb_pclk`` cycles of the write, when
the core is in reset, still in init, or already running BIST, or when an
earlier command is still being handed over.

BIST
----

A taken command sets STATUS bit 2 and clears bits 3 and 4 and both BIST
registers. The block then:

1. closes the host request and shootdown ports (``host_req_ready`` and
   ``sd_req_ready`` low) and serves everything already accepted
2. waits until every fetch and walk has returned and every write has left
3. runs the March C- engines, one per bank and one for the top, together
4. sets STATUS bit 3 (and bit 4 on a fault), clears bit 2 and reopens the
   ports

Every array is 0 after the run, so the cache and the translation cache are
empty. Responses, walks, fills and remote requests go on while the block
drains, so a run only ends once the far ends answer and the host takes its
responses. The figure ``bist_cycles`` is the number of ``clk`` cycles, with
the block idle, from the edge of the APB write that gives the command to the
first ``apb_pclk`` edge at which STATUS bit 3 reads 1. Its limit is under
`Performance`_.

Test ports
----------

``scan_en`` and ``test_mode`` are 0 in functional and BIST use. With
``test_mode`` at 1 the reset synchronizers pass their inputs straight through,
so the tester controls every reset. Scan shift runs at 100 MHz with ``clk``
and ``apb_pclk`` driven from one source. The SRAMs are outside the chains.

Chain k runs from ``scan_in[k]`` to ``scan_out[k]`` and moves one bit per shift
cycle. A chain of L flops shows at ``scan_out[k]`` the bit that entered
``scan_in[k]`` L cycles earlier, inverted when L is odd, because every scan
flop has an inverting output. The lengths are fixed at placement and listed
with each placed level.

Performance
-----------

These figures hold without contention: translation and line both hit,
``host_rsp_ready`` is held high and no other traffic is in the block.

==========================  ======  =====================================================================
Figure                      Limit   Definition
==========================  ======  =====================================================================
hit_latency_cycles          11      N for a read hit taken at edge E0 whose first beat is offered (host_rsp_valid high) just after edge E0+N
hit_interval_cycles         2.0     for K read hits to consecutive lines, the count of cycles from the one in which the first beat is taken to the one in which the last is taken, both included, divided by K
bank_hit_interval_cycles    none    the same for K read hits that all fall in one bank, reported only
bist_cycles                 30,000  as defined in `BIST`_
==========================  ======  =====================================================================
