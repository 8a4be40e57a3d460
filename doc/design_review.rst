storsjon-fmc design review
==========================

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan (findings R1 to R13), and again later on the
ordering and reset rules (cases C1 to C4). Every finding below held, and the
plan was changed for it. Findings made while the design was built and run
that changed the architecture or its budgets are reviewed the same way (L1 to
L15). A row is open until the test or run that covers it exists and passes.

The runs named in the table are these:

* The 12 bench runs are made by ``signoff run signoff/fmc_top.toml --only
  design,bench``, and the bank level runs the same list. A run takes one or
  more cases (``+test=A+B`` runs case A, then case B after a power-on reset),
  and a row names its case (``test=NAME``). Every run passes on the full
  RTL. Sign-off's coverage check passes at both levels (100% of lines and
  branches at both), and its mutant check
  passes at both levels (29 of 30 at the top, control 19 of 20, and 29 of
  30 in the bank, control 20 of 20).
* ``make model`` runs the two Murphi models, ``fmc_line_msg.m`` (message
  level) and ``fmc_bank_pipe.m`` (the bank pipeline cycle by cycle). Both
  pass. ``make model-broken`` breaks each rule in turn, and the checker
  reports every broken rule.
* ``make xcheck`` simulates the top in four states and passes. No control
  output is unknown from the fourth edge of a core reset, or the third of an
  APB reset, on.
* ``make scan-sim`` shifts every chain of the placed bank and passes.
* The chain check in ``scripts/check_targets.py`` counts the chains of both
  placed levels.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 30 19

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A read one cycle behind a write to a cached line looks up the tags
       before the invalidation is written, hits, and returns the old line.
     - high
     - A write owns two tag slots, lookup and invalidation, and the next
       lookup comes after both.
     - test=collide passes. fmc_bank_pipe.m passes and fails when a write
       takes one tag slot
   * - R2
     - Both fill buffers are busy, so a read miss waits without a fetch. A
       write to the same line reaches the remote queue first, and the later
       fetch returns the write's data to the earlier read.
     - high
     - A write is cancelled in the bank and issued again while its line is
       pending, so the fetch leaves first.
     - test=collide and test=misses pass. fmc_line_msg.m passes and fails
       when the write does not wait
   * - R3
     - Responses were to complete in acceptance order, but a write completes
       as it leaves while an earlier read miss still waits for its fill.
     - medium
     - Order of effect per line. Completion order is free and matched by tag.
     - the scoreboard of every bench run, which checks data in acceptance
       order, passes
   * - R4
     - An install writes tag and data at one edge, so a lookup that hit the
       victim one cycle earlier reads the new line as the old.
     - high
     - The install writes its tag at its slot and its data one edge later.
     - test=collide passes. fmc_bank_pipe.m passes and fails when tag and
       data are written at one edge
   * - R5
     - Two translation misses to one page in consecutive cycles open two
       lists and two walks, and a read can then pass a write.
     - medium
     - The miss table compare also sees the entry allocated in the cycle
       before.
     - test=xlate passes, with walk counts
   * - R6
     - A shootdown does not order requests already translated to the old
       page. A read in a bank queue fetches the old page after the walk and
       leaves a valid line after the acknowledge.
     - high
     - A marker follows every earlier request to each bank, and a bank marks
       stale every buffer of the old page until it is done.
     - test=shootdown passes. fmc_line_msg.m passes
   * - R7
     - After a core reset alone, fills and walk results of requests from
       before the reset are taken as answers to new requests with the same
       id.
     - high
     - Fetch and walk ids carry a generation bit, and results of the other
       generation are dropped.
     - test=reset_core passes. make xcheck passes and fails when the
       power-on clear of the generation is removed
   * - R8
     - A BIST start during traffic rewrites the write-data SRAM under queued
       writes, which leave as March data, and a hit can read March data.
     - high
     - The ports close and every table, queue and outstanding transaction
       drains before the engines run.
     - test=bist passes
   * - R9
     - A write that takes a translation fault never leaves, so its write-data
       entry leaks and a shootdown waiting for it never completes.
     - medium
     - A faulting write frees its entry and is retired.
     - test=shootdown passes, with 80 faulting writes, a shootdown and 64
       more writes
   * - R10
     - One bank's response link with registered valid and ready at both ends
       carries a beat only every other cycle, its queue was too short, and
       the plan claimed full rate for one bank.
     - high
     - A 2-entry skid per link at the merge, a bank response queue sized to
       the round trip, the rate stated for reads spread over the banks and
       the single-bank rate reported.
     - test=workload passes, hit_interval_cycles 2.00 and
       bank_hit_interval_cycles 2.49
   * - R11
     - The tag SRAMs cannot lie within 60 um of every data SRAM address pin,
       because those pins sit at one end of an 84 um pin edge.
     - medium
     - Data SRAMs flipped with address and control to the south, channel
       mouths near the middle, and an 80 um budget for the way-select wire.
     - the floorplan check passes on the placed bank (way-select wire
       71.2 um), and the routed bank B6 passes sign-off's whole run, its
       slack check included (worst setup +10.0 ps at the slow corner)
   * - R12
     - The top was counted at 3,000 flops, fewer than its named registers,
       and 40 chains balanced within 10% need similar flop counts at both
       levels.
     - medium
     - Top recounted at about 5,000 flops and up to 18,000 cells, with the
       balance taken across all 40 chains (see L2).
     - the chain check passes on both placed levels, 685 to 694 flops a
       chain (1.013). make scan-sim passes on the placed bank
   * - R13
     - A full write-data buffer also refuses reads, so a held remote port
       stops every read hit.
     - medium
     - Only writes are refused, when no entry is free or the write's bank has
       used its write quota, and the host may offer another request in place
       of a refused write (see L1).
     - test=wdb_full passes
   * - C1
     - The fabric was asked only to keep a write ahead of a later fetch to
       one address. Two writes to one beat can swap, a write can pass an
       earlier fetch, and a fetch of another beat of the line can pass a
       write. A testbench memory that serves in order hides all three.
     - high
     - The fabric must perform all requests to one line in the order they
       leave the block. The block cannot enforce this itself, since the
       remote port has no write response.
     - test=collide passes with a fabric model that reorders across lines.
       fmc_line_msg.m passes and fails when the fabric reorders one line
   * - C2
     - An install takes the tag slot between a write's lookup and its
       invalidation. The write finds its line only in the fill buffer, marks
       it stale too late, and the old line stays valid in the array.
     - high
     - No install between a write's lookup and its invalidation, and the
       stale flag is read in the cycle before the install's tag slot.
     - test=collide passes (gaps 0 to 7 cycles in every bank).
       fmc_bank_pipe.m passes and fails when an install may take the slot
       after a write's lookup
   * - C3
     - A stale fill buffer is released only by a later miss. With the host
       idle, a shootdown after a miss is never acknowledged, and a BIST start
       after any miss never begins.
     - high
     - A stale buffer is freed once both beats have landed and its reads are
       answered, and a BIST start marks every buffer stale.
     - test=shootdown with an idle host and test=bist after read misses
       pass. Both models pass and hang when a stale buffer is kept
   * - C4
     - An asynchronous reset assertion reaches synchronous-reset flops and a
       ready output at an arbitrary time. Valid outputs can go metastable and
       a running neighbour can see a beat half accepted.
     - high
     - Both reset synchronizers synchronize assertion as well as release.
       Every core ready is a flop of its own that takes the reset one edge
       ahead of the core, so it falls at the edge at which the logic behind
       it enters reset.
     - test=reset_core and test=reset_apb pass, make xcheck passes, and
       sign-off's crossings check passes 9 of 9 items on the top's final
       layout of R10 (runs/top_route.rst, R10)
   * - L1
     - The R13 fix as first built did not hold. With the remote port held,
       writes filled a bank's remote queue, the write at the bank's head
       waited for room, the distribution register stopped behind it, and
       every read stopped after 33 to 49 writes, before the write-data buffer
       was full.
     - medium
     - A write quota of 16 per bank, checked at the host port from address
       bits [7:6], and a bank remote queue of 19 entries, so that no write
       waits for room in the bank.
     - test=wdb_full passes (it failed with the 8-entry queue)
   * - L2
     - At first synthesis the top had 6,051 flops and a bank 4,712. The
       placed chains then ran 762 flops at the top and 589 in a bank, 1.29
       against the 1.10 allowed.
     - medium
     - The top's request store went from 16 slots to 8, and the bank's remote
       queue grew to 19 entries for the write quota. The placed levels have
       5,548 and 5,484 scan flops.
     - the chain check in scripts/check_targets.py passes, 685 to 694 flops
       a chain over all 40
   * - L3
     - A read that is still in a bank's request queue when ``bist_start``
       rises misses during the drain, or has its buffer allocated at the very
       edge at which the drain starts. The buffer is not stale, nothing frees
       it, and BIST never starts (model findings P1 and M1).
     - high
     - Every busy buffer is marked stale in every cycle of the drain.
     - test=bist passes (the command given during a stream of read misses,
       at 4 gaps). Both models pass and hang when a buffer claimed in the
       drain stays live
   * - L4
     - A fetch that leaves the remote queue at the edge that ends a marker's T
       stage was still counted as a write ahead of the marker. The count
       never reached 0, and with no later traffic the shootdown was never
       acknowledged (model finding P2).
     - high
     - The writes-ahead count is loaded with the entries left after that
       edge.
     - test=shootdown passes (a miss and a shootdown offered -3 to +6 cycles
       apart, then idle). fmc_bank_pipe.m passes and hangs with the old
       count
   * - L5
     - The bank's ``rst_n`` arrives with 40% of the cycle left and fans out
       to about 5,500 flops. Placed timing failed on it by 80 ps.
     - medium
     - ``rst_n`` is registered at the bank boundary and every bank unit
       takes that copy. The bank enters and leaves reset one edge after the
       top, which no port shows.
     - the 12 bench runs pass. Func-mode timing of the placed bank gives
       the pin 314 ps of slack to its register and the copy 440 ps to its
       worst endpoint
   * - L6
     - One synchronized core reset flop gated every ready output through an
       AND. The placed top missed by 243.8 ps from that flop at the west end
       to ``rf_fill_ready`` at the east end, where the remote budget leaves
       420 ps.
     - medium
     - The core synchronizer has a third flop. Every ready is a flop of its
       own that takes the reset one edge ahead, so it still falls at the edge
       at which the core enters reset.
     - test=reset_core (with a request held on rf_req across a reset and the
       shortest legal reset) and test=reset_apb pass, make xcheck passes,
       top placement T5 to T12
   * - L7
     - Clock-gate enables depended on a port ready or a bank output within
       the cycle. A gate's clock pin leads its registers by its subtree
       (100 to 230 ps), and after a trial tree the remote request gate missed
       by 654 ps and the translation tables by up to 1,032 ps behind the
       banks' ``req_ready``.
     - high
     - The distribution register has a skid slot, so its ready is a flop.
       Input registers from the banks load while free. The remote request
       and host response ports are driven by output registers with a skid,
       so the port ready reaches only the register's own enable.
     - the 12 bench runs pass, top placement T8 (-38.8 ps) and T12
       (-3.0 ps)
   * - L8
     - The skids of L7 added about 680 flops to the top. Its 8 chains grew
       to 782 flops against the bank's 685, 1.142 where the tester allows
       1.10.
     - medium
     - A write reads its beat only while the remote request register and its
       skid are empty, so the skid holds fetches only (about 305 flops less).
       Writes still leave at one every two cycles, the host's own rate.
     - the 12 bench runs pass, scripts/check_targets.py on top placement
       T12 (743 to 744 flops at the top, 685 in a bank, 1.086)
   * - L9
     - The remote request register loaded its write payload (304 flops)
       through the enable that follows ``rf_req_ready`` within the cycle. Its
       buffer tree took about 200 ps, and the placed top missed by 124.9 ps
       at ``u_rarb.out_tag`` and 88.9 ps at ``rf_req_wdata``.
     - medium
     - A write loads only into an empty request register, so the payload is
       enabled by ``!rf_req_valid`` alone. It holds unused values under a
       fetch, and ``rf_req_ready`` reaches only the 40 flops of the address,
       id and write bit.
     - the 12 bench runs pass (and fail with the payload enabled in every
       cycle), top placement T12

   * - L10
     - On B8's final netlist the line data passed 7 logic cells (the
       fill-buffer and beat selects) between the data SRAMs' read pins and
       their first flop, where the collar rule allows none.
     - medium
     - A 512-bit read data register takes the array line straight from the
       SRAM pins, and the selects move to the next stage. Hit latency goes
       from 8 to 9 cycles, within the 11 allowed.
     - scripts/collar_rule.py passes 16 of 16 on the final netlists of B9
       and R14 (runs/bank_route.rst, B9), the 12 bench runs pass with a hit
       latency of 9, and fmc_bank_pipe.m passes with the read stage
   * - L11
     - Two lines of one set miss close together, or wait as pending lines
       while both fill buffers are busy, and are given the same victim way.
       One of them is fetched again after both are installed.
     - medium
     - No two lines in flight in one set, pending or in a busy buffer, hold
       the same victim way.
     - test=line_victim (two lines 1 to 5 cycles apart, two pending lines 1
       to 100 cycles apart, four lines back to back, each pair read again
       with no fetch)
   * - L12
     - A translation fill takes a way that holds a valid translation while
       its set still has an empty way, so a set holds fewer than four pages.
     - medium
     - A fill takes an empty way of its set when there is one.
     - test=page_victim (512 consecutive pages read twice cost 512 walks, and
       a page is walked once when a page of its set is filled four fills
       later)
   * - L13
     - Two host pages map to one pool page. A request through the cached
       page passes an earlier request to the same line that waits for the
       walk of the other page.
     - high
     - No request passes an earlier one that still waits for its
       translation, so the order of effect holds per pool line across host
       pages.
     - test=alias_order (write and write, write and read, read and write,
       and a read whose walk a shootdown discards, with a 100-cycle walk)
   * - L14
     - The result of a walk requested before a shootdown of its page is
       taken in the first edges after the shootdown transfer and used.
     - high
     - From the shootdown transfer on, the result of every earlier walk of
       the page is dropped and the page is walked again.
     - test=walk_shootdown (stale pages and faults taken 1 to 10 edges
       after the transfer, stale pages 8 to 32 edges after it while held
       responses keep a read in the lookup stage, and the pool pages read
       back after each write). test=replay_shootdown passes with the shootdown
       taken 0 to 80 cycles after a write and a read of the page, whose walk
       result is in while their list waits behind another page's 100-cycle
       walk, and with the old pool page read back with new contents
   * - L15
     - STATUS bit 3 reads 1 with a BIST result that the core never held,
       just after a command or a core reset clears the result.
     - medium
     - The APB side captures the results only while the core holds them.
       While bit 3 reads 1, bit 4 and both BIST registers show the last run.
     - test=bist_capture (STATUS, BIST and BISTTOP read back to back from a
       command and from a core reset, at both ``apb_pclk`` phases)

Lesser points, fixed in the plan:

* The bank does not know its index, so it cannot drive pool address bits
  [7:6]. Its remote queue carries the line without them and the top adds
  them.
* Miss replies answer beats as they land, so beats of different reads can
  interleave at the host port.
* A shootdown in progress at a core reset is cancelled, and the integration
  notes tell the requester.
* An APB command crosses to the core by a handshake and is reported as
  dropped when the core cannot take it.
* The write-data SRAM has one port, shared by host writes and remote-write
  reads with alternating priority.
* The derate in the tag path budget was applied the wrong way round in the
  text. The 675 ps figure was right.
* The south strip is about 12% filled and is kept no taller than its buses
  need.
