storsjon-fmc plan
=================

storsjon-fmc is the far-memory front end of one host port of a memory-pooling
NIC, built in ASAP7 for a 1.0 GHz core clock. It translates 46-bit host
addresses to 40-bit pool addresses through a 512-entry translation cache and
serves 64-byte reads from a 64 KB, 4-way line cache split into four
line-interleaved banks. Read misses become remote line fetches. Writes go
through to the remote fabric without allocating and invalidate the line. A
remap shootdown removes the translations and lines of a pool page. The NIC
carries two front ends, which share no state.

What is seen at the ports and registers, and every number that verification
checks, is given in the storsjon-fmc interface specification. What the
surroundings must provide is in the storsjon-fmc integration notes. This plan
gives the design behind them.

Levels and units
----------------

The design is built at two levels. The bank is hardened once and placed four
times.

==============  ========  ==========================  =====================  ======================
Level           Module    Instances                   Clocks                 Modes
==============  ========  ==========================  =====================  ======================
bank partition  fmc_bank  u_bank0 to u_bank3, west    clk                    func, shift, bist
                          to east
top             fmc_top                               clk, apb_pclk          func, shift, bist
==============  ========  ==========================  =====================  ======================

The bank has one parameter, ``MISS_ENTRIES`` (waiting reads per bank), legal
from 8 to 24. It is never overridden, and any other value is rejected at
elaboration. The plan started from 16. Trial synthesis put the bank well above
its cell target at every legal value, with the miss table moving the count by
only about 1,700 cells over the whole range, so the default is 8.

Top units (about 16,000 cells):

* ``fmc_host_in`` registers the host request. A write takes a write-data entry
  from the free list and writes its beat there.
* ``fmc_xlate`` holds the translation cache (4 ways of 128 sets), the
  8-entry linked translation miss table and the 8-slot request store that
  holds its lists. It issues one walk per page with the table entry as walk
  id.
* ``fmc_wdb`` is the write-data buffer (64 beats), its free list and the
  write quota count of each bank.
* ``fmc_dist`` is a registered broadcast bus to the four banks with a valid
  and a ready per bank. Pool address bits [7:6] pick the bank.
* ``fmc_merge`` merges the four bank response links, each through a 2-entry
  skid, and the top's own responses (write completions and faults) into the
  host response port, round-robin, one beat per cycle.
* ``fmc_rarb`` arbitrates the banks' remote queues onto the remote request
  port, round-robin, and returns fill beats to the banks on a registered
  broadcast bus.
* ``fmc_shootdown``, ``fmc_apb``, ``fmc_bist_ctrl`` and the top's
  ``fmc_march`` engine.

Bank units (about 24,000 cells):

* ``fmc_bank_in``, the boundary registers and a 4-entry request queue
  (the reset register at the boundary is in ``fmc_bank`` itself)
* ``fmc_tag``, the tag arrays, way compare, fill-buffer compare and victim
  choice
* ``fmc_data``, the data arrays, their read data register and beat select
* ``fmc_fill``, two fill buffers of one line each
* ``fmc_mshr``, the miss table and the pending lines
* ``fmc_bank_rsp``, the response queue
* ``fmc_bank_rr``, the remote queue, which carries fetches and write-throughs
  in one order
* ``fmc_sd_walk``, the shootdown walk, and the bank's ``fmc_march`` engine

Shared wrappers in ``rtl/common`` hide every kit cell that the RTL names: the
SRAMs (``fmc_sram_*``), the BIST collar (``fmc_collar``), the March engine
(``fmc_march``), the clock gate (``fmc_clock_gate``), the two-flop
synchronizer (``fmc_sync``) and the reset synchronizer (``fmc_reset_sync``).

Read-hit pipeline
-----------------

E0 is the edge at which the host request is taken. The edges below are those of
a read that hits in the translation cache and in the line cache, with no
contention.

====  ===================================================================  ==========================
Edge  Registered at this edge                                              Unit
====  ===================================================================  ==========================
E0    host request in the input register                                   fmc_host_in
E1    translation SRAMs capture the index, request in the lookup stage     fmc_xlate
E2    translation and miss table compare, pool address in the              fmc_xlate, fmc_dist
      distribution register
E3    request in the bank boundary register, after the distribution bus    fmc_dist, fmc_bank_in
E4    tag SRAMs capture the set (the bank's slot)                          fmc_tag
E5    tag and fill-buffer compare, way select, data SRAMs capture          fmc_tag
      {set, way}
E6    line read into the read data register                                fmc_data
E7    beat selected, bank response register                                fmc_data, fmc_bank_rsp
E8    merge input register at the top                                      fmc_merge
E9    host response register drives the first beat                         fmc_merge
====  ===================================================================  ==========================

That is 9 cycles against the limit of 11. The data SRAMs' read data go
straight into a register at E6, and the fill-buffer and beat selects work in
the next cycle, because the collar rule allows no logic between an SRAM's read
data and its first flop. We keep the 2 spare cycles for repeater registers on
the distribution bus and on the 256-bit bank response buses, which run up to
the length of the south strip. A register is added only where placed timing
shows that the wire does not fit in the top's share of the cycle (see
`Budgets`_), and each one adds a cycle to every read.

Throughput follows from three rates:

* each bank starts one lookup per cycle and the translation cache one lookup
  per cycle
* the host response port carries one beat per cycle, so a 64-byte read needs
  2 cycles of it
* a bank response link has registered valid and ready at both ends, and the
  2-entry skid at the merge lets it carry a beat in every cycle in which the
  merge takes from it

The block therefore sustains one 64-byte hit every 2 cycles when reads spread
over the banks, as a stream of consecutive lines does. A stream that stays in
one bank depends on that bank's link and response queue alone, and the
testbench reports its rate as well. A bank on its own gets 2.49 cycles per hit
in the workload run. The read data register adds a cycle to the round trip of
its 6-beat response queue, and a seventh beat (267 flops a bank) would bring it
back to 2.

Bank pipeline
-------------

A request passes four stages after the boundary register. Each stage is named
by the cycle in which its logic works.

=====  ===============================================================  =========================================
Stage  Logic in this cycle                                              Captured at the edge that ends it
=====  ===============================================================  =========================================
B      request in the boundary register                                 request queue, or straight to Q
Q      choice of the owner of the next tag slot                         tag SRAMs capture the set, T register
T      tag read data, way compare, fill-buffer compare, pending-line    data SRAMs capture {set, way}, miss
       compare, victim choice                                           table, fill buffers, remote queue
D      data SRAM read data, no logic                                    read data register
S      fill-buffer mux, beat select                                     response queue or output register
=====  ===============================================================  =========================================

The edge at the end of Q is the bank's slot, and exactly one operation owns
each slot. A read with no wait has its slot at E4. Only the way bits of the data
SRAM address come from the T compare. The set bits and the chip enable come
from the T register. A read that misses still reads the data SRAMs and drops
the result.

Tables and queues
~~~~~~~~~~~~~~~~~

==================  =================  ================================================================
Table               Entries            Contents
==================  =================  ================================================================
request queue       4 + boundary       op, line, beat, host tag, mask, write-data entry
T register          1                  kind (read, write, marker, install, walk read, idle) and request
D register          1                  kind (array hit, buffer hit, install), beat, tag, buffer, set, way
read data register  1                  the 512-bit line from the data SRAMs, loaded in every cycle
S register          1                  kind (array hit, buffer hit), beat, tag, buffer
tag SRAM            64 sets per way    valid, 26-bit line tag, one reserved bit written 0
fill buffer         2                  line, critical beat, beat valid [1:0], stale, installing, victim
                                       way, two beats of data
pending line        4, in order        line, critical beat, victim way
miss entry          MISS_ENTRIES (8)   host tag, beat, link to a buffer or a pending line, first beat sent
reply pick          1                  buffer, beat, host tag, last
response queue      6 beats            data, tag, last (the output register is its head)
remote queue        19                 write, line, beat, buffer, host tag, mask, write-data entry
shootdown           1                  active, pool page, set counter, phase, writes-ahead count
==================  =================  ================================================================

A pending line is a missed line that has no fill buffer yet, so its fetch has
not left. A miss entry is a waiting read, linked to either a fill buffer or a
pending line. A line has at most one live copy in the bank: in the array, in a
fill buffer that is not stale, or as a pending line.

Slot owner
~~~~~~~~~~

In each cycle Q picks the owner of the next slot in this order:

1. a forced slot: the invalidation of a write in T, the first walk read after
   a marker in T, or the walk write after a walk read in T
2. the init walk after reset
3. a requested install
4. the next read of a running shootdown walk
5. the request at the head, if none of the stall rules below holds

Nothing overtakes the head, so installs, invalidations, init and the walk take
slots from lookups, which stall and never bypass them. A slot with no owner is
idle.

Read
~~~~

A read issues only when the response queue has at least 3 free beats (it
reserves 2 and one is kept for miss replies), when a miss entry and a pending
line are free (counting one for a read already in T), when fewer than four
new lines of its set are in flight (busy buffers that are not stale, pending
lines and a read already in T), and when the reply engine has not asked for a
free cycle. In T it looks, in this order, for:

1. a valid way with an equal tag: an array hit, read from the data SRAMs
2. a fill buffer of the line that is busy and neither stale nor installing:
   a buffer hit when both beats have landed, else a miss entry linked to the
   buffer
3. a pending line of the line: a miss entry linked to it
4. none of these: a new pending line (with the read's beat as critical beat
   and a victim from this tag read) and a miss entry linked to it

A hit puts both beats in the response queue at the end of S, the addressed
beat first. When the queue is empty the addressed beat goes straight into the
output register, which is E7.

The read data register has no enable and no reset, so the SRAM read pins drive
its D pins through buffers alone. It holds the line of an array hit in S and
unknown or unused data in every other cycle.

Write
~~~~~

A write owns two slots in a row, the lookup and the invalidation. At the
edge after its lookup slot it writes 0 into every way that hit, marks stale
every busy fill buffer of its line, and pushes the write-through into the
remote queue. The next lookup has its slot two edges after the write's lookup
and sees both the invalid tag and the stale flag.

A write stays at the head of the request queue until it commits in T. In T it
also checks the pending lines, which are registers, so a read that pushed a
pending line in the cycle before is seen. When its line is pending, the write
is cancelled. It writes nothing, returns its remote queue reservation, leaves
its invalidation slot idle and issues again later, with the requests behind it
waiting. The fetch of the line therefore enters the remote queue before the
write. A write issues only when the remote queue has 2 free entries, counting
those reserved, and it produces no bank response.

The invalidation path runs from the tag SRAM outputs through the compare to
the tag SRAM chip enables. It has the same shape as the one-cycle tag path and
the same budget, and so has the write slot of the shootdown walk.

Fill buffers
~~~~~~~~~~~~

Fill beats are registered at the boundary and written into their buffer in
the next cycle, the critical beat (``fill_last`` clear) into its slot and the
other beat into the other. A beat for a buffer that is not busy is dropped.
A buffer manager takes at most one of these actions per edge:

* allocate: the oldest pending line gets the lower free buffer when no write
  is in T and the remote queue has room. Its fetch is pushed into the remote
  queue and its miss entries are relinked to the buffer. The buffer is stale
  from the start when its line is in the pool page of a running shootdown or
  of a marker that is in T at that edge.
* free a stale buffer once both beats have landed, no miss entry is linked to
  it and no reply is being picked from it. A stale buffer is never installed.
* request an install when a pending line waits, no buffer is free, and a
  buffer is full, not stale, not installing and has no linked entry or reply.
  The request is registered, and Q takes it one cycle later only if the buffer
  is still busy and not stale and no other buffer is installing.

An install at slot m writes the victim's tag at m and marks the buffer as
installing, so that lookups no longer match it. It writes the data SRAMs at
m+1 and frees the buffer. A lookup with its slot at m-1 reads the old tag and
the old data, and every later lookup sees the new line. Q reads the stale flag
in the cycle before the install's slot. A write that could mark the buffer
stale owns that slot itself, so the flag is final by then.

A buffer hit reads its buffer in S, two cycles after its T. For a hit with
its slot at m-1 the install has already freed the buffer by then, and a BIST
start in that window frees it as a stale buffer at the edge that ends D. Its
data are still in place, because the buffer can be allocated again no earlier
than the edge that ends S, and only a fill beat into a busy buffer writes its
registers. The pipeline model checks this (see `Protocol models`_).

A full buffer that is not stale stays until it is needed, and reads that match
it are buffer hits. This keeps hits going under misses, as in the line-fill
circuit of R. Mehra and J.D. Garside, "A Line Fill Circuit for a
Micropipelined, Asynchronous Microprocessor".

The victim is chosen in T of the read that pushes the pending line:

* the lowest invalid way of that read's own tag read
* else the way of the bank's round-robin counter, which is 0 after reset and
  moves to the way after the one it gave each time it is used

A way is skipped in both cases when a pending line of the same set, or a busy
buffer of the same set that is not stale, already has it as victim, and the
counter then gives the next way that is not skipped. Since a read waits while
four new lines of its set are in flight, a way is always left. No two lines
in flight in one set hold the same victim way, so two lines fetched for one
set never evict each other, and two new lines installed one after the other
into a full set take different ways. The testbench checks this rule through
the number of fetches when such lines are read again, and the pipeline model
checks it as an invariant.

Miss replies
~~~~~~~~~~~~

The reply engine has two stages. The pick stage chooses, round-robin, a miss
entry whose next beat has landed (the addressed beat first, then the other),
when no hit is in D and the response queue has a free beat. The second stage
reads that beat from the buffer into the response queue. A pick that was held
back by a hit in D blocks reads at Q for one cycle, so replies cannot be
starved. Because of this, a miss reply never meets hit beats at the same edge.

Shootdown in the bank
~~~~~~~~~~~~~~~~~~~~~

The marker issues at Q in order with the requests, one at a time. In T it
marks stale every busy fill buffer of pool page P and starts the walk, and it
loads the writes-ahead count with the number of entries left in the remote
queue after that edge. An entry that leaves at that same edge is not counted,
or the count would never reach 0 with the queue empty.
The walk reads a set and writes 0 into the ways that hold a line of P, in two
slots back to back, for all 64 sets. An install may take a slot between two
sets. Head requests wait until the walk has read its last set. While the
shootdown is active, every buffer allocated for a line of P is stale.

The bank reports done with a one-cycle pulse on ``sd_done`` once the walk has
ended, no pending line or busy buffer belongs to P and every entry that was in
its remote queue at the marker has left it. A marker that follows waits at Q
until this one is done.

Reset, init and BIST in the bank
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank registers its ``rst_n`` pin once at the boundary (``bank_rst_n``),
and every unit of the bank takes that copy. The pin arrives with only the
bank's 40% of the cycle left, which is not enough to fan out to about 5,500
reset-qualified flops, while the register gives the fan-out a whole cycle. The
bank therefore enters reset and leaves it one edge after the rest of the core.
No port shows this. The top's ready outputs fall from its own reset flop, and
the bank's init ends long before the top's.

Reset clears every valid bit, flag, counter and table. The init walk then
writes 0 into one set of all four tag SRAMs per cycle (64 cycles), and
``req_ready`` stays low until it ends, about 66 edges after the bank's
``rst_n`` pin is released. Data arrays, buffer data and queue payloads are not
reset. The output registers ``rsp_valid``, ``rsp_last``, ``rr_valid``,
``rr_write``, ``sd_done`` and the BIST outputs are reset, and the other output
fields mean something only with their valid.

``bist_start`` is registered at the boundary. From the next cycle the bank
lowers ``req_ready``, serves the requests it already holds, and marks every
busy fill buffer stale in every cycle of the drain. A read can still sit in the
bank's request queue at that point, because the top waits only for its own
stages, and its buffer may even be allocated at the edge that starts the drain.
Marking in every cycle makes that buffer stale one edge later. Without it a
read that misses during the drain leaves a full buffer that nothing frees, and
BIST never starts. The March engine starts once the request queue, the stages, the miss table, the pending lines
and the remote queue are empty, every buffer is free and no shootdown is
active. A shootdown in progress at that point completes and pulses
``sd_done`` before the engine runs. ``bist_done``, ``bist_fail`` and
``bist_fail_sram`` hold until ``bist_start`` falls, and ``req_ready`` then
rises with the tags at 0. No init walk follows BIST.

Bank port flow control
~~~~~~~~~~~~~~~~~~~~~~

==========  ======================================================================================
Port        Rule
==========  ======================================================================================
req         ready from a flop, high outside reset, init and BIST when the request queue will hold
            at most 2 entries after this edge, so one more request can arrive after it falls.
            A request is taken at an edge at which ``req_valid`` and ``req_ready`` are both high.
            ``req_op`` is 0 for a read, 1 for a write and 2 for a marker, which carries its pool
            page P in ``req_line[31:13]``
rsp         the output register is the head of the 6-beat response queue
rr          the output register is the head of the 19-entry remote queue
fill        no ready, every beat is taken, and ``fill_buf`` names the fetch's fill buffer (its
            ``rr_buf``)
==========  ======================================================================================

The response queue is sized to the round trip of the bank response link,
which has registered valid and ready at both ends. The top never sends
``req_op`` 3, which the bank would take as a marker.

The remote queue carries fetches and write-throughs. The top adds the bank
bits to the line address and reads the write beat from the write-data buffer.
The queue is sized so that, within the top's write quota of 16 writes per bank,
no write or fetch ever waits for room in it, and a held remote port cannot stop
the reads behind a write:

* A write counts in the queue from its issue and a fetch from its push. At
  most 2 fetches are queued, one per fill buffer, since a buffer is freed only
  after its beats have landed.
* A write that issues finds at most 15 other writes and 2 fetches, and a fetch
  that is pushed finds at most 16 writes and 1 fetch, 17 entries either way.
* A write and a fetch can be added at one edge, so the space check asks for
  two free entries, and 17 used must still pass. That gives 17 + 2 = 19
  entries, the output register included.

With the quota kept, at most 18 entries are ever used. A write beyond the
quota would wait at the head of the request queue rather than overflow the
queue. With 4 entries and no quota, a held remote port stopped every read
after 33 to 49 writes, because the write at a bank's head waited for room and
the distribution register stopped behind it. With the quota and 8 entries the
reads still stopped, after 49 writes.

=================  ====================================  ==========================
Field              Fetch                                 Write-through
=================  ====================================  ==========================
rr_write           0                                     1
rr_line            {pool [39:14], pool [13:8]}           same
rr_beat            critical beat                         beat written
rr_buf             fill buffer                           0
rr_tag             0                                     host tag
rr_wmask, rr_wbuf  0                                     from the request
=================  ====================================  ==========================

How the ordering rules are met
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Order of effect. A read behind a write sees the invalidation and no stale
  buffer, so it misses and its fetch follows the write-through in the one
  remote queue. A read ahead of the write reads the old tag, or a buffer whose
  fetch left before the write.
* A write cannot race an install. The slot after a write's lookup is always
  its invalidation, and the stale mark is written at that same edge, so an
  install chosen in Q one cycle later sees it.
* A write cannot pass the fetch of a read that waits without a buffer,
  because it is cancelled and retried while the line is pending.
* Stale buffers drain on their own. Shootdown and BIST therefore never wait for
  a later miss to empty a buffer.
* The remote fabric must keep the order of all requests to one line (write
  after write, write after fetch and fetch after write), since the remote port
  has no write response and the block cannot enforce it.

Top
---

The top's tables and registers:

=========================  ==============  ===========================================================
Table                      Size            Notes
=========================  ==============  ===========================================================
host input queue           2 requests      input register and one skid, plus one write beat register
translation cache          4 x 128         word: valid (bit 0), tag host [45:28], pool page, rest 0
translation victim         1 counter       lowest empty way, else round-robin, advanced on use
translation miss table     8 entries       the entry number is the walk id
request store              8 slots         shared by all lists of the miss table
replay queue               8 entries       lists in allocation order, the head waits for its result
walk request and result    1 each          a request every 2 cycles, a result every 2, a fill every 3
write-data buffer          64 entries      busy map, lowest free entry chosen a cycle ahead
write quota                16 a bank       four counts of writes taken and not yet retired
distribution register      1               a marker waits until all four banks have taken it
merge skid                 2 beats a bank  ready from a flop, low when the skid will be full
remote arbiter             1 a bank        plus one output register and a 2-entry completion queue
fill bus register          1 beat          broadcast to the banks, one-hot valid from the id
=========================  ==============  ===========================================================

Translation
~~~~~~~~~~~

The host input queue takes one request per cycle and at most one write every 2
cycles, because the write beat register holds the data until it is in the
write-data SRAM. A write goes on to translation only after its beat is in the
SRAM.

The lookup stage starts one lookup per cycle. It compares the page with the
translation miss table as it stands, so the compare already includes an entry
allocated by the request just ahead, and a page never has two lists. Requests
leave translation in the order they were taken, whatever their host page,
because two host pages may map to one pool page. We keep that order as
follows:

* A hit goes straight to distribution only while the miss table is empty.
  Otherwise it gets a list of its own, with its translation already in.
* A request whose page matches an open entry joins that entry's list even when
  the translation cache hits, but only if no list was made after that entry.
  Otherwise it waits in the lookup stage until the entry has been replayed.
  The match against older lists is registered as the request enters the
  stage, so the hold is a few gates on flops.
* Lists are replayed in the order they were made. A list whose walk result is
  not in holds the lists behind it, while the lookup stage goes on.

The lookup stage stalls, and the host queue then fills, while a list is being
replayed, while a marker waits for the distribution register, while the
distribution register is full, or when no request-store slot or miss-table
entry is free. It stalls on a full table even for a hit. While every
translation hits, the table stays empty and hits go straight through.

A good walk result owns the translation SRAM port for two cycles. It reads the
set of its page, then writes the lowest empty way, or the way of the victim
counter when all four are valid, so a set holds four pages. A fault or a
dropped result owns the port for one cycle. Lists are replayed ahead of new
lookups, one request per cycle, one list at a time. A fault answers the list
with error beats, at most one every 2 cycles, and is not cached. A result for
an entry that is not waiting for one is ignored. A request that missed on a
translation read which a later write made stale is looked up again rather
than allocating, so a page never holds two ways.

Distribution and merge
~~~~~~~~~~~~~~~~~~~~~~

The distribution register holds one request until its bank takes it, so a bank
that is not ready stops the others. The merge takes one beat per cycle,
round-robin over six sources: the four bank skids, write completions and
translation faults.

Among the banks, the round robin always picks the lowest bank that requests
after the last grant, or else the lowest bank that requests, whatever the
write completions and faults do. The merge therefore registers that bank
choice from the skids' next state and selects the beat with it, and the grant
only decides whether a bank beat is taken at all. On the routed top the grant
had driven the 1,024 select gates of the four skids along about 500 um of the
strip, and the path into the host response register missed setup by 104 ps.
An assertion checks that every bank grant names the registered bank.

Write-data buffer and remote arbiter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The write-data buffer has one SRAM port, which host writes and remote-write
reads share with alternating priority. The remote arbiter takes at most one
request every 2 cycles from each bank and serves the banks round-robin. A write
reads its beat from the SRAM first, so writes leave at most one every 2 cycles.
``rf_req_addr`` is {``rr_line``, bank, ``rr_beat``, 5'b0}. A write's completion
beat is queued when it transfers on the remote port, and its entry is freed one
cycle later. A write that takes a translation fault also frees its entry. Either
way the write is then retired.

Every write holds a place in its bank's write quota of 16 from acceptance
until it is retired. A write whose bank has used its quota is refused at the
host port while reads go on, so that writes held by a stalled remote port
cannot fill a bank's queues and stop its reads. The bank bits of the host
address equal those of the pool address, so the host port knows the bank before
translation. Each bank's count is registered and a taken write is counted one
edge late, which keeps the host inputs off the adders. No write can be taken in
that cycle anyway, because the write beat register is still full. The path from
the host inputs to ``host_req_ready`` is then a 4:1 select of a registered
vector and two gates.

Shootdown
~~~~~~~~~

``sd_req_ready`` is high when the unit is idle, init has ended and no BIST run
is on, and stays low from the transfer until one cycle after the acknowledge is
taken. After the transfer:

1. New lookups stop and the lookup stage drains.
2. In the cycle of the start, an entry of the host page whose walk has left is
   marked to drop its next result and walk again, reusing its walk id only
   after the old result is back. No walk result is written in that cycle, so a
   result taken at the transfer or later is never used. Two translation port
   cycles then read the set of the host page in all four ways and write 0 into
   every way whose valid tag matches. In the read cycle an entry whose result
   is already in is closed, so no new request joins it.
3. The write-data entries busy at that point are recorded. They are every write
   taken before the shootdown and every later write that may have used the old
   translation.
4. Once no closed list is left, the marker enters the distribution register,
   behind replays and ahead of new lookups.
5. ``sd_ack_valid`` rises when the marker has left, all four banks have pulsed
   ``sd_done`` since, and every recorded entry has been freed.

Memories
--------

==============  =================  ==========  =============================================================
Use             Macro              Count       Organisation
==============  =================  ==========  =============================================================
line data       fakeram_256x128    4 per bank  address {set, way}, SRAM k holds bytes 16k to 16k+15 of the line
line tags       fakeram7_64x28     4 per bank  one per way, address set
translation     fakeram7_128x64    4 at top    one per way, address host [27:21]: valid, 18-bit tag,
                                               19-bit pool page, the rest written 0
write data      fakeram7_64x256    1 at top    one write beat per entry
==============  =================  ==========  =============================================================

That is 4 x 8 + 5 = 37 macros. Each is single-port and sits behind its wrapper
and a collar. In functional mode the collar adds one 2:1 mux at each SRAM input
and nothing on read data, which goes straight to its first flop or to the tag
compare. The kit ships no usable simulation model for these macros, so we
write our own in ``models/``. A write replaces the word and shows it on the
read data in the next cycle. Contents are unknown until written. Read data is
held only for the cycle after the read and is unknown after an edge with the
chip enable low, so the RTL must take it in that cycle. Timing rests on the kit's typical-only SRAM Liberty,
so every SRAM figure below is an estimate.

Clocking and resets
-------------------

The core runs on ``clk`` (1.0 ns) and the APB registers on ``apb_pclk``
(10 ns), asynchronous to ``clk``. Each level has one clock tree for ``clk``.
Clock gates are ``fmc_clock_gate`` instances (a kit ICG with its test enable
on ``scan_en``). The top gates its wide payload registers with them, which
saves an enable mux on every payload flop.

A gate's clock pin must lead its registers by the latency of its own subtree
(about 100 to 230 ps at the top), and its enable must settle before that. So
no enable depends on a port or on a bank output within the cycle. A register
fed from another block loads whenever it is free and records the transfer in
its valid bit, and the two payload registers behind a port ready
(``host_rsp_*`` and the remote request queue) hold through an input mux or a
second slot instead of a gate.

The tree of each level is built for its registers only. The SRAM and bank
clock pins are taken off the net first, because the tree builder would put
them on a tree of their own that it balances badly against the registers.
Each SRAM then hangs from the register tree through a buffer of its own, at
the branch whose arrival plus one buffer comes closest to the registers'
mean. Clock gates and banks need their clock earlier than the registers, a
gate by its own subtree and a bank by its insertion delay (187 to 255 ps at
SS in the routed bank's view). They get a net of their own, fed at the trunk
where the register tree begins to branch. Where that net still comes late,
the register tree starts later through a chain of buffers at the trunk, and
a sink that comes early gets a chain of its own. Port budgets count from the
mean register arrival of the built tree, so the constraints are read again
once it exists.

Every signal that crosses between the domains goes through ``fmc_sync``:

* single status bits of the core go through their own synchronizer
* multi-bit status fields are held stable by the core while a flag says that
  they are valid, and captured once, at the rise of the synchronized flag
* the BIST command crosses by a request and acknowledge handshake

In func and bist every path between ``clk`` and ``apb_pclk``, and every path
from the two reset pins, is held to 1000 ps by a maximum delay that ignores
clock latency, with no hold check. The bound keeps the skew between the bits of
a crossing well below one cycle of either clock. In shift the two clocks are
one phase and the reset pins are ordinary inputs.

Every flop has a synchronous reset, because no ASAP7 scan flop has an
asynchronous one. ``rst_n`` and ``apb_presetn`` each pass through an
``fmc_reset_sync`` in their own domain, which samples the pin with two flops
and so synchronizes assertion as well as release. The core's synchronizer has
a third flop, whose output resets the core. An asynchronous assertion
would reach the data inputs of synchronous-reset flops at an arbitrary time
and could leave ``rf_req_valid`` or ``walk_req_valid`` metastable, and a ready
gated straight by the pin could fall inside a neighbour's setup window. In
``test_mode`` the synchronizer passes its input through so that the tester
controls the reset.

Every ready output of the core is a flop of its own, placed beside its pin,
whose next value is ANDed with the second synchronizer flop. A ready therefore
falls at the edge at which the third flop puts the core into reset, and rises
no earlier than the edge that releases it, so no port takes a transfer while
the logic behind it is held. A single reset flop gating every ready through an
AND cannot serve pins at both ends of the die within the port budgets (the
remote port leaves 420 ps at the east end). The APB side keeps two flops, and
``apb_pready`` is its flop ANDed with the synchronized APB reset. The same reset
reaches the banks as their ``rst_n``, and each bank registers it once more at
its boundary.

A generation bit at the top inverts at each core reset and goes into every
fetch and walk id. It is cleared when both resets are asserted together, so it
is never unknown after power-on. Fills and walk results of the other
generation are taken and dropped.

Modes
-----

=====  ======  ====================  ==========================================================
Mode   clk     apb_pclk              Settings
=====  ======  ====================  ==========================================================
func   1.0 ns  10 ns, asynchronous   ``scan_en`` and ``test_mode`` 0
bist   1.0 ns  10 ns, asynchronous   as func, with the collar selects held at BIST
shift  10 ns   10 ns, same source    ``scan_en`` and ``test_mode`` 1, both clocks timed as one phase
=====  ======  ====================  ==========================================================

Floorplan
---------

The four banks sit in a row along the north edge and the top's logic and
SRAMs form a strip along the south. Every bank pin is on the bank's south edge,
facing the strip.

===============  ===============  ==========================================================
Item             Size (um)        Place
===============  ===============  ==========================================================
die              744 x 179
bank partition   176 x 104 each   a row 5 um from the north, west and east edges, 10 um
                                  channels between banks
south strip      744 x 70         the top's logic and its 5 SRAMs
===============  ===============  ==========================================================

The row fits exactly: 5 + 4 x 176 + 3 x 10 + 5 = 744 um, and
179 - 5 - 104 = 70 um are left for the strip.

Bank
~~~~

The first outline assumes 24,000 cells of about 0.18 um2 each after scan and
repair, and asks cells and macros to fill 56% of it:

================================  ===================================  ===========
Item                              Arithmetic                           Area (um2)
================================  ===================================  ===========
data SRAMs                        4 x 16.72 x 84.0                     5,618
tag SRAMs                         4 x 14.63 x 6.0                      351
standard cells                    24,000 x 0.18                        4,320
total                                                                  10,289
outline at 56%                    10,289 / 0.56                        18,373
176 x 104 outline                                                      18,304 (56.2%)
================================  ===================================  ===========

The width is fixed by the die at 176 um. The floorplan script derives the
height from the synthesized netlist, so that cells and macros fill 56% of the
core after placement. It counts 1.04 times the synthesized cell area, plus the
growth of every flop into a scan flop and a buffer on every port. The height
is a 1.08 um pin strip plus a multiple of 8 rows of 0.27 um, so that the data
SRAM pins fall on M4 tracks with the SRAMs flush north, and at least 384 rows
(104.76 um).

The ``fakeram_256x128`` has all its pins on one 84 um edge, with read data at
one end, write data in the middle, and address and control at the other. The
data SRAMs stand flush with the north edge, flipped so that address and control
face south, and are found by master name and unit (``u_data``):

===========  ===========  =========================================================
Element      Width (um)   Contents
===========  ===========  =========================================================
west column  18.56        logic
D0           16.72        R180, pins east
channel      36.00        D0 and D1 pins
D1           16.72        MX, pins west
D2           16.72        R180, pins east, back to back with D1 at x = 88 um
channel      36.00        D2 and D3 pins
D3           16.72        MX, pins west
east column  18.56        logic
===========  ===========  =========================================================

That adds up to 176 um and puts both channel mouths near the middle. Below the
data SRAMs lies a south band of about 20 um. The tag SRAMs (``u_tag``) sit in
two columns under D1 and D2, ways 0 and 1 to the west (R180, pins east) and
ways 2 and 3 to the east (MX, pins west), 8 um apart, with their read data at
the top. The way-select wire from the compare to any data SRAM address pin is
at most 80 um, measured from the centre of the tag SRAMs' read pins to the
farthest address pin. Every macro has a 2 um halo free of cells. Fill buffers,
the miss table and the response path fill the rest of the band and the
channels.

The bank has 725 pins (request 85, response 269, remote queue 85,
fill 259, shootdown 1, BIST 6, scan 18, clock and reset 2). On the 176 um south
edge that is one pin per 0.24 um, or 5 tracks of M5 (0.048 um pitch). They are
placed on M5 from x = 2 to 174 um in this order from west to east: BIST, test,
request, clock and reset, response, shootdown, remote queue and fill, each bus
in ascending bit order.

South strip
~~~~~~~~~~~

The translation SRAMs, the write-data SRAM and the distribution and merge
logic sit at the centre beside the host pins. The registers that drive the
remote port stand in a column at the east end beside the remote pins. APB,
BIST control, walk and shootdown sit at the west end. Edge pins are placed
only within the strip's height.

* The die width is 2 x 5 + 4 x (bank width) + 3 x 10 um. The height is a
  1.08 um inset plus enough 0.27 um rows for the 70 um strip, the bank and the
  5 um north margin.
* The banks ``u_bank0`` to ``u_bank3`` stand R0, west to east, 5 um from the
  north edge.
* The translation SRAMs (``u_xlate``) form a row centred on the die, turned
  R180, MX, R180, MX so that each pair faces a 12 um pin channel, 10 um above
  the core edge.
* The write-data SRAM (``u_wdb``) stands R0 25 um east of the TLB row, so
  that the top's March engine reaches all five SRAMs with one expected-data
  bit within the cycle.
* The registers that drive an east output, with the arbiter's completion tag
  and entry, are kept in a 25 um column along the east edge of the strip.
  The remote port leaves 420 ps inside the die on each side.
* Host pins are on the south edge (M5, centred, 0.3 um apart), with the
  request's valid, ready, write and address pins first and together. The
  clock pin stands in the middle of them, under the centre of the registers.
  Remote pins are on the east edge, and walk, shootdown, APB, test and reset
  on the west edge, on M4 and M6 in turn.
* The strip has rows only below the banks' halo. Rows in the channels and
  margins beside the banks would take cells that only vertical tracks can
  reach.

The strip holds 16,000 to 18,000 cells (2,900 to 3,200 um2) and
4 x 16.72 x 21.6 + 33.25 x 46.8 = 3,001 um2 of SRAM, 11 to 12% of its
52,080 um2. Its height is set by the buses, not the cells. Between the two
western banks and the centre run two bank response links (2 x 269), two remote
queue links (2 x 85), the shared distribution bus (about 90) and the shared
fill bus (259), about 1,050 wires. At half the tracks of M4 and M6
(0.048 and 0.064 um pitch) that needs about 58 um, which fits the 70 um. This is
a planning estimate that global routing must confirm.

Global routing of the placed top did not confirm it at the write-data SRAM.
The SRAM blocks M1 to M4 over 47 um of the strip's height, so the bank 2 and
bank 3 response links cross its column on M6 alone or in the 18 um above
it, and the router was short of up to 46 horizontal tracks in a column there
(875 overflowed edges). The strip is therefore 80 um tall, which gives that
channel 28 um.

The east edge carries 598 remote pins within the strip's 70 um, one per
0.12 um. The horizontal layers M4 and M6 offer 2,550 tracks there. The south
edge carries 617 host pins over 744 um, and the west edge 272.

Layers and power grid
~~~~~~~~~~~~~~~~~~~~~

* Banks route signals on M1 to M6. The top routes signals on M1 to M7, and M8
  and M9 carry power. The fill bus to the far banks runs on M6 and M7, or gets
  a repeater register.
* A bank has rails on M1 and M2, M5 straps 0.12 um wide and M6 straps 0.288 um
  wide, both at a 5.4 um pitch. The M6 straps span the whole width and are the
  power pins. The data SRAM supply bars on M4 take vias from the M5 straps.
* The tag SRAMs get their own M5 straps at a 0.54 um pitch, because with the
  core pitch alone the estimated drop at their supply is above the bank's
  1.0% share. The worst drop in the bank is at the tag SRAM supply.
* The top adds M7 straps (0.544 um wide, pitch 5.4 um), and M8 and M9 straps
  2 um wide, 2 um apart, at a pitch of 8 um. That is the widest strap that the
  DRC deck allows on M8 and M9, and the spacing that it asks of wide metal. M9
  carries the pins. The bumps sit at 40 um per rail, with the VDD and VSS rows
  staggered by 20 um, each where an M8 and an M9 strap of its net cross. The
  M6 to M7 and M7 to M8 vias use a cut pitch of 0.078 um and the M8 to M9 vias
  0.114 um. The M7 straps join the banks' M6 pins.

Final sizes
~~~~~~~~~~~

The outlines above are the first numbers. After trial synthesis the bank
outline is resized so that cells and macros fill 56% of it, and the die and
strip follow. The placed figures come from ``make bank-place`` and ``make
top-place`` with setup repair at placement. Placed cells over all levels come
to 4 x 33,484 + 23,415 = 157,351, 40% above the first estimate of 112,000.
The 19-entry remote queue of each bank accounts for about 4,800 of a bank's
cells.

==========================  ============  ==================================
Figure                      First plan    Placed
==========================  ============  ==================================
bank cells                  24,000        33,484 (34,789 after synthesis)
bank flops                  4,500-5,000   5,484
top cells                   16,000        23,415
top flops                   about 5,000   5,569
MISS_ENTRIES                16            8
bank outline (um)           176 x 104     176 x 111.24
die (um)                    744 x 179     744 x 196.3 (80 um strip)
==========================  ============  ==================================

Budgets
-------

One-cycle tag path
~~~~~~~~~~~~~~~~~~

The path from the tag SRAM clock to the data SRAM address pins must close in
one cycle at SS with 5% OCV. The SRAM Liberty is typical only, so we add 10% to
its figures (218 ps clock to output becomes 240 ps, 50 ps setup becomes 55 ps).

=====================================  ========
Item                                   ps
=====================================  ========
clock period                           1000
setup uncertainty                      -30
tag SRAM clock to output (derated)     -240
data SRAM address setup (derated)      -55
left for logic, wire and skew          675
planned logic and wire                 400
margin for clock skew between SRAMs    275
=====================================  ========

The 400 ps cover the compare, the way encode, the collar mux and up to 80 um of
wire. The invalidation path of a write, from tag read data to the tag SRAM chip
enables, has the same budget.

Bank ports
~~~~~~~~~~

On each side of a bank port the top gets 60% of the cycle and the bank 40%.
The bank is constrained with 600 ps of input and output delay, which leaves
1000 - 600 - 30 = 370 ps for its own pin-to-flop and flop-to-pin paths. Every
bank input is registered at the boundary and every output comes from a flop,
so these paths are a buffer and a short wire. This includes ``rst_n``, whose
fan-out to every reset-qualified flop of the bank starts at the boundary
register. The two ready inputs, ``rsp_ready`` and ``rr_ready``, are the
exception. They are used in the same cycle to move the output registers of the
response and remote queues, so the bank's 370 ps must cover the fan-out to
those registers' enables. The top's 600 ps must cover its
register's clock to output, the wire between the strip and the bank pin (up to
about 370 um for the pins of ``u_bank0`` seen from the centre of the strip) and
the difference in clock arrival between the levels. Where that does not fit,
the bus gets a repeater register from the spare cycles of the latency.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail. A bank's drop adds to the top's, so we share it out:
1.0% inside a bank, from its M6 power pins to its cells, and 2.0% at the top,
from the bumps through M9, M8 and M7 to the bank pins. The top takes the larger
share because its grid carries the current of all four banks and the strip,
fed from the chip's bump array on M9 at a 40 um pitch per rail. A bank's grid
spans at most 176 um and is fed from above over its whole area.

Macro power for the analysis is 3 mW per 256x128, 2 mW per 128x64 or 64x256
and 0.8 mW per 64x28. That is 4 x 3 + 4 x 0.8 = 15.2 mW of macros per bank
and 4 x 2 + 2 = 10 mW at the top. Cell power comes from the workload run.

Cells and flops
~~~~~~~~~~~~~~~

The plan is 4 x 24,000 + 16,000 = 112,000 placed cells, with ``MISS_ENTRIES``
as the knob for the bank. The top's named registers (port registers, merge
skids, arbiter inputs, translation stages and the miss table) come to about
5,000 flops, and repeaters on the long buses and hold buffers at the SRAM pins
add several thousand cells, so the top may reach about 18,000.

Scan chains
~~~~~~~~~~~

The tester shifts all 40 chains together, 8 in each bank and 8 at the top, so
the longest chain may be at most 10% longer than the shortest across both
levels. With chains balanced within a level, the top's flop count must lie
between 0.91 and 1.10 times a bank's. For about 4,800 flops per level that is
about 600 flops a chain, and one load takes about 600 shift cycles (6 us at
100 MHz). This decides where queues and skids are placed.

At first synthesis the top had 6,051 flops and a bank 4,712, a ratio of 1.28.
The top's request store went from 16
slots to 8 (584 flops), and each bank's remote queue grew from 8 to 19 entries
for the write quota (about 920 flops). The placed levels now have 5,548 scan
flops at the top and 5,484 in a bank, 685 to 694 flops a chain over all 40
chains, a ratio of 1.013. One load takes about 700 shift cycles.

The read data register adds 526 flops to each bank (6,010 after synthesis).
A bank chain then holds 751 or 752 flops, against 744 or 745 at the top, on
the placed B9 and T22 (longest over shortest 1.011).

Test
----

Scan
~~~~

Full scan with the SRAMs outside the chains. After floorplan an odb script
replaces every flop by the SDFH scan flop of the same drive and threshold,
under the same name, with its scan enable on ``scan_en``. After global
placement the flops of a level are cut into 8 equal slices from west to east,
and each chain runs up and down four columns of its slice. The ``clk`` flops
come first. At the top the ``apb_pclk`` flops follow behind one lockup latch
(``DLLx1``) clocked by the last flop's clock. No chain ends on the first stage
of a synchronizer. A buffer from the last flop drives each ``scan_out`` bit in
place of the RTL tie. The scan ports are held to 40% of the 10 ns shift period.

SDFH has only an inverting output, so every element of a chain inverts and a
chain of odd length inverts its data. The lockup latch adds neither a cycle
nor an inversion. The flow lists every chain in order in
``build/<level>/scan_chains.txt``, from which the tester's lengths are taken.

BIST
~~~~

Each bank's March C- engine runs its 8 SRAMs in parallel over 256 addresses,
the tag SRAMs sitting out the addresses above 63. That is 10 x 256 = 2,560
operations, one per cycle, and done is reported 2,562 cycles after start. The
top's engine runs its 5 SRAMs over 128 addresses and reports done after 1,282
cycles. All five start together from one APB command, so the engines take
about 2,560 of the 30,000 cycles allowed, and the rest is left for the drain
and the crossings. An engine records the lowest-numbered SRAM that fails
first, and every array is 0 at the end because the last element only reads.
With the block idle a bank raises ``bist_done`` 2,567 cycles after
``bist_start``, and the testbench measures 2,641 cycles from the APB command to
STATUS bit 3 (figure ``bist_cycles``).

The command sequence is run by ``fmc_bist_ctrl``:

1. The taken command sets running and clears done and the results. The host
   request and shootdown ports close one edge later.
2. The top waits until the host queue is empty, the translation unit is idle
   (lookup stage, miss table and lists, walk registers, fault beat and
   shootdown phase), the distribution register is empty, and the shootdown
   unit is idle or waits only for ``sd_ack_ready``.
3. It raises ``bist_start`` to the banks, which drain as described above and
   then run their engines.
4. The top's engine starts when every write-data entry is free and the remote
   arbiter is idle.
5. Each engine's done, fail and failing SRAM are latched as it finishes. When
   all five are done, ``bist_start`` falls, and when every done has fallen the
   ports reopen, running clears and done is set, with every array at 0.

Implementation flow
-------------------

Each level runs through its own Yosys and OpenROAD scripts, driven by make,
with a checkpoint after every stage in ``build/<level>/``: ``synth.v``,
``floorplan.odb``, ``pdn.odb``, ``scan.odb``, ``global_place.odb``,
``stitch.odb`` and ``place.odb`` with ``place.def``. A stage is run again when
the checksum of its inputs or settings changes. OpenROAD runs on 4 threads so
that results repeat.

* Synthesis reads the RTL with ``read_slang``, flattens it and maps it on the
  SS Liberty of the LVT, RVT and SLVT libraries, with flops on LVT. ABC works
  to a 1000 ps target. Register cells keep the RTL name with ``_reg`` added.
* Mapping and repair never use ``*x1p*``, ``*xp*``, ``SDF*``, ``ICG*``,
  ``DFFHQx4``, ``DFFLQ*``, ``DFFASRHQN*``, ``DHL*`` or ``DLL*``. A latch, a
  negative-edge flop or an asynchronous-reset flop in the RTL therefore stops
  synthesis.
* The bank's abstract for the top is a LEF and one Liberty per corner (SS, TT,
  FF), each written in a session of its own from the placed database, without
  a driving cell on the clock port, until a routed bank exists.

Verification
------------

The specification and a reference model (``model/fmc_ref.py``) come before
the RTL. The self-checking testbench (``tb/``) is written from the interface
specification by an engineer other than the RTL's author. Its expected values
come from the reference model through ``tests/gen/make_cases.py``, which writes
the case files in ``tests/cases``. Where the interface allows either
translation, around a shootdown, a case carries both answers.

Bench runs
~~~~~~~~~~

Sign-off's bench check makes 12 runs at the top, and the bank level runs the
same bench with ``u_bank0`` as its instance. Sign-off allows no more than 12
runs, so one run can take several cases. ``+test=hits+xlate`` runs case
``hits``, gives both resets together as at power-on, clears the far-end models
and runs ``xlate``. The runs are ``hits+xlate+answer_share``, ``misses``,
``collide+wdb_full``, ``shootdown``, ``reset_core+reset_apb``, ``bist``,
``bist_fault``, ``bist_fault_top``, ``workload``, ``line_victim+set_flood``,
``alias_order+walk_shootdown+page_victim+replay_shootdown`` and
``bist_capture``.

=================================  ===================================================================================
Case                               What it covers
=================================  ===================================================================================
test=hits                          read hits on all banks and both beats, response back-pressure, write invalidation,
                                   APB reads, read-only writes ignored, unmapped reads and writes
test=misses                        round-robin victims (one set per bank filled line by line, then two new lines
                                   installed one after the other, read again with no fetch), the victim counter's
                                   reset value, a new line held in its fill buffer, a miss after a full set taking
                                   the free buffer, 24 misses per bank, hits under misses, fill beats critical first,
                                   with gaps, out of order and interleaved, the miss table filled in every bank, the
                                   response port held while fills are taken
test=collide                       R1, R2 (gaps 0 to 3), R4, the fabric order of C1 with reordering across lines, C2
                                   (gaps 0 to 7 in every bank), eight new lines evicting four in one set, random
                                   traffic on a hot set
test=xlate                         R5 walk counts, 12 pages over the 8-entry miss table, faults on reads and writes,
                                   walk results out of order, a faulting page that later gets a translation, 7 pages
                                   in one translation set
test=answer_share                  16 lines of every bank filled, then 400 read hits to them back to back with 100
                                   writes to other lines of every bank mixed in and ``host_rsp_ready`` held high, a
                                   beat taken at every edge for 900 cycles, every write completion within the bound
                                   of the interface's Reads and writes, no fetch
test=shootdown                     reads of the old page queued in every bank, a walk outstanding at the shootdown, a
                                   miss and a shootdown offered -3 to +6 cycles apart and then nothing (L4), writes
                                   held in every remote queue at the marker, 16 shootdowns in dense traffic, an idle
                                   host after a miss (C3), STATUS bit 6, 80 faulting writes (R9), a waiting line in
                                   each place of the pending queue at a shootdown, a walk of the page not yet
                                   requested, unanswered, or answered with its list still replaying at the
                                   shootdown's read, the marker held by that list, by another page's replay and by
                                   a full distribution register
test=reset_core                    core reset alone, long and short (5 to 7 cycles), with fetches and walks
                                   outstanding whose answers come after init, both resets together, the port timing of
                                   reset entry and release, commands dropped in reset and init, a shootdown cancelled,
                                   a reset in test mode, where the pin bypasses the synchronizer
test=reset_apb                     APB reset alone twice during host traffic, an ID read in the first cycle after
                                   release, the dropped bit cleared, BIST started before the APB reset ends
test=bist                          16 writes held by a stalled remote port at the command (R8), a second command
                                   dropped, BIST after read misses (C3), a shootdown held open at the command, the
                                   command during a stream of misses at 4 gaps (L3), ports closed during the run,
                                   pages walked again after a run, hits queued behind held responses at the command
test=bist_fault                    a stuck bit in data SRAM 1 of every bank, with bank 1 draining last behind writes
                                   held at the remote port, so its result must still be collected after the others
test=bist_fault_top                a stuck bit in the write-data SRAM, seen in the top engine's fail bit and BISTTOP
test=wdb_full                      one bank's write quota used with the remote port held, its writes refused while
                                   reads and other banks' writes are taken, then 64 writes over all banks until the
                                   buffer is full, with read hits answered (R13, L1), hits going on past a write held
                                   behind unrelated misses at a stalled remote port
test=workload                      256 lines filled, then the latency and throughput figures, activity for power
test=line_victim                   two lines of one empty set 1 to 5 cycles apart, two lines waiting as pending lines
                                   behind held fills 1 to 100 cycles apart, four lines of one set back to back, each
                                   group installed by later misses and read again with no fetch (L11)
test=set_flood                     five lines of one empty set, the fifth 1 to 4 cycles after the fourth so that it
                                   also reaches an empty request queue and must wait there for a way: with in-order
                                   fills the first line is replaced, with the first fetch held the second, and the
                                   other four are read again with no fetch
test=page_victim                   512 consecutive host pages read twice for exactly 512 walks, a page read again
                                   after four fills of its translation set with no second walk (L12)
test=alias_order                   two host pages of one pool page, one cached and one behind a 100-cycle walk: write
                                   and write, write and read, read and write to one line at gaps 0 to 2, and a read
                                   whose walk a shootdown discards (L13)
test=walk_shootdown                a walk outstanding at a shootdown answered with a stale pool page or a fault 1 to 10
                                   edges after the transfer, or 8 to 32 edges after it while held responses keep a
                                   read in the lookup stage, then every pool page read back (L14)
test=replay_shootdown              a write and a read of a page whose walk result is in while their list waits behind
                                   another page's 100-cycle walk, the page shot down 0 to 80 cycles after them, the old
                                   pool page given new contents and read through a new page (L14)
test=bist_capture                  a stuck bit in every SRAM of bank 1, STATUS, BIST and BISTTOP read back to back
                                   from a command and from a core reset after the failing run, at both phases of
                                   ``apb_pclk`` (L15)
=================================  ===================================================================================

Every run also checks every response beat (tag outstanding, data, beat order,
last, error, data 0 on completions and faults), that every valid output holds
its payload until taken, the fields and id reuse of remote and walk requests,
the write quota at the host port, the shootdown acknowledge conditions, the
reset timing at the ports and the ports closed during BIST. A run ends only
when everything is answered, the far ends are empty and no output is valid for
200 cycles.

A case can arm the write completion bound of the interface specification
(section Reads and writes) for part of its script. Tags cannot be matched to
remote writes, so the bench holds the k-th write completion taken after
arming to the k-th remote write, and a case arms the bound only when no write
is unanswered. The bench also fails if ``host_rsp_ready`` is low or the
core is reset while the bound is armed, if a write completion is taken before
its remote write has left, or if no remote write leaves at all. It prints the
longest wait when the bound is released.

A bench run can plant a fault in any SRAM model with
``+fmc_sram_fault=TEXT``. Every model whose instance path contains TEXT then
returns bit 0 of every word stuck at 1, and prints one line naming itself.
A tag SRAM fault must not be combined with read traffic before BIST, because
the bank's own assertions then fire on the corrupted tags.

Other runs
~~~~~~~~~~

==============================  ==========================================================================
Run                             What it checks
==============================  ==========================================================================
make unit                       the wrappers elaborate cleanly, every collar has one 2:1 mux per SRAM
                                input, the March sequence is right operation by operation, and a fault
                                planted in any SRAM is found
sign-off coverage               line and branch coverage of the bench runs, at both levels
sign-off mutants                the bench runs must catch a drawn set of mutants of the netlist, at both
                                levels
make model                      the two protocol models below, each within 300 s
make model-broken               each broken rule of the models is reported by the checker
make xcheck                     four-state simulation of the top: no control output unknown from the
                                fourth edge of a core reset and the third of an APB reset on, no payload
                                unknown while its valid is high
make scan-sim                   every chain of a placed level shifts a pattern through at its listed
                                length and polarity
scripts/check_targets.py        floorplan, pin, threshold mix and chain targets of a placed level,
                                including the chain balance over all 40 chains
==============================  ==========================================================================

The results, finding by finding, are in the storsjon-fmc design review.

Protocol models
~~~~~~~~~~~~~~~

The line protocol of the bank is model-checked in Murphi twice, once at
message level (``model/murphi/fmc_line_msg.m``) and once as the bank pipeline
cycle by cycle (``model/murphi/fmc_bank_pipe.m``). In the message model
ways, buffers and entries are scalarsets, so symmetric states are counted
once. ``make model`` runs both outside CI.

The message model has one bank with 3 lines in one set, 2 ways, 2 fill
buffers, 3 miss entries and a 2-entry remote queue. Its fabric holds 2
requests, keeps the order of one line and may reorder different lines. A run
has 4 events, drawn from host reads, host writes, one shootdown marker and one
BIST start. After ``sd_done`` the old page is remapped and may be used again.
Every write carries its own value and every line and beat its own reset value,
so a mixed-up line, beat or write is seen. It checks:

* the data of every beat against the last write accepted before the read, and
  the addressed beat first
* no response to a read that is not waiting, and every write completed once
* at most one live copy of a line, with the data of the reference
* no fetch queued behind a write accepted after one of its reads
* no fill beat for a buffer that does not expect it, and no second fetch of a
  line
* no line of the old page cached when the bank reports the shootdown done
* no deadlock: every path ends with all reads answered, the shootdown done and
  BIST done (the state graph has no cycle, so this covers liveness)

It leaves out timing (every step is atomic), the response queue and host
back-pressure, translation, the other banks, resets, APB and runs of more than
4 events.

The pipeline model fires one rule per clock edge, and every stage reads the
state of the cycle that ends at the edge. The same-edge races of the bank
pipeline are therefore all exercised: slot priority, forced slots, the skew of
install tag and data, allocation against a read in T, write commit against
allocation, a marker or BIST start against allocation, reply pick against a
read in T, and the writes-ahead load against a remote transfer. Its size:

* 5 lines in set 0, 4 ways, 2 fill buffers, 3 miss entries, 3 pending lines
* a request queue of 2 with the boundary register folded in
* a remote queue of 4 with two entries kept free, a response queue of 6 beats
  and a fabric that holds 2 requests
* a shootdown walk over 2 sets
* 3 events per run, from reads, writes, one marker and one BIST start
* an eager environment, except in at most 2 cycles in which it holds back the
  response, remote, fabric and fill ports all at once

It starts from an empty cache, from a warm one (lines 1 and 2 in ways 0 and
1, buffer 0 full with line 3 for way 0, buffer 1 full with line 0 of the old
page), in which one miss starts an install, so that R2, R4 and C2 are
reached in two requests, and from one with lines 1, 2 and 4 in ways 1 to 3
and a full buffer for way 1, where the victim counter passes the ways held
by lines in flight. Besides the data and response checks of the message model it checks
that hit beats and a miss reply never reach the response queue at one edge,
that held and reserved beats never exceed 6, that no queue or table overflows,
that fill beats and replies only use buffers and beats that are live, that an
install never duplicates a valid line, that a live buffer's line is never
valid in the array, that no two lines in flight hold one victim way and that
a new line always finds a way, and that work never stands still for 6 cycles while the
environment is eager.

A buffer hit passes D and S as in the RTL. Its buffer must still be busy at
the edge that ends D, where the model takes the line, and at S the buffer
must still hold that line if it is busy. A buffer freed at the edge that ends
D is not checked at S, because a fill beat needs a busy buffer and the buffer
cannot be allocated and filled within one edge. Without the read data
register the model asked for the buffer to be busy at the read itself, which
the install and the BIST drain can both break by one edge.

It leaves out reset and the init walk, the boundary register, the response
queue payload, lines outside set 0, the March run (taken as one cycle), the
round-robin reply arbiter (lowest entry first), the full sizes (the 19-entry
remote queue and the write quota, 4 pending lines, 8 miss entries), and runs of
more than 3 events or more than 2 held-back cycles. It has the bank's 4 ways,
since with fewer the limit of lines in flight per set leaves no read able to
issue, and 3 pending lines, the fewest with which that limit is reached.

=============  ==========  ===========  ======  ===============
Model          States      Rules fired  Time    Result
=============  ==========  ===========  ======  ===============
fmc_line_msg   9,560,052   31,566,540   72 s    no error found
fmc_bank_pipe  6,461,606   12,561,809   117 s   no error found
=============  ==========  ===========  ======  ===============

The times are for 4 threads on a loaded machine. ``make model-broken`` builds
each model again with one rule broken and passes only when the checker reports
the expected violation. With 4 threads the state count at which the first
error is found varies from run to run, so the counts below are from one run.
Where a broken rule breaks two checks, either may be found first, and either
passes (the message model's fault in C1 also shows as a wrong read, its
stale-flag fault as an old line cached at ``sd_done``, and the pipeline's
stale-flag fault as a wrong read).

===========  ==================================================  ===================================  ==========
Model        Rule broken on purpose                              Check that fails                     States
===========  ==================================================  ===================================  ==========
message      a write does not wait for a pending line (R2)       fetch queued behind a later write    3,822
message      the install ignores the stale flag                  cached data is current               100,877
message      the fabric reorders one line (C1)                   live buffer data is current          14,882
message      a stale buffer is never freed (C3)                  deadlock                             679
message      a buffer claimed in the BIST drain is live (L3)     deadlock                             8,332
pipeline     a write takes one tag slot (R1)                     read returned old data               638,848
pipeline     the install ignores the stale flag                  one copy per line                    1,290,487
pipeline     the install writes tag and data at one edge (R4)    read returned old data               676,166
pipeline     an install may take the slot after a write's        read returned old data               1,329,624
             lookup (C2)
pipeline     a stale buffer is never freed (C3)                  no progress, BIST drain hangs        961,898
pipeline     busy buffers marked stale at the BIST edge only     no progress, BIST drain hangs        1,800,566
             (L3)
pipeline     the writes-ahead load misses the same-edge          no progress, ``sd_done`` never       1,824,819
             transfer (L4)
pipeline     a new line's victim skips only the buffers' ways    no two lines in flight hold one      3,788
             (L11)                                               victim way
===========  ==================================================  ===================================  ==========

The models settled three rules of the bank pipeline, each now in the sections
above and each turned into a bench case:

* Every buffer allocated in the BIST drain, including at the edge at which the
  drain starts, becomes stale before it could be installed.
* The writes-ahead count of a marker is loaded with the remote queue entries
  left after the marker's edge.
* The idle slot after a cancelled write stays. Without it the write issues
  again at once, T always holds a write, and the allocator, which waits for T
  to hold none, never runs.
