storsjon-fmc design review
==========================

The plan was reviewed before design work by reviewers who had only the
statement of work and the plan (findings R1 to R13), and again later on the
ordering and reset rules (cases C1 to C4). Every finding below held, and the
plan was changed for it. A row is open until the test or run that covers it
exists and passes. The bench results are those of ``signoff run
signoff/fmc_top.toml --only design,bench`` on the full RTL.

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
     - test=collide passes, fmc_bank_pipe.m open
   * - R2
     - Both fill buffers are busy, so a read miss waits without a fetch. A
       write to the same line reaches the remote queue first, and the later
       fetch returns the write's data to the earlier read.
     - high
     - A write waits in the bank while its line is pending, so the fetch
       leaves first.
     - test=collide and test=misses pass, fmc_line_msg.m passes and fails with
       the rule broken
   * - R3
     - Responses were to complete in acceptance order, but a write completes
       as it leaves while an earlier read miss still waits for its fill.
     - medium
     - Order of effect per line. Completion order is free and matched by tag.
     - scoreboard of every bench run
   * - R4
     - An install writes tag and data at one edge, so a lookup that hit the
       victim one cycle earlier reads the new line as the old.
     - high
     - The install writes its tag at its slot and its data one edge later.
     - test=collide passes, fmc_bank_pipe.m open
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
     - test=shootdown passes, fmc_line_msg.m passes
   * - R7
     - After a core reset alone, fills and walk results of requests from
       before the reset are taken as answers to new requests with the same
       id.
     - high
     - Fetch and walk ids carry a generation bit, and results of the other
       generation are dropped.
     - test=reset_core passes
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
     - test=shootdown passes, with faulting writes then 64 writes
   * - R10
     - One bank's response link with registered valid and ready at both ends
       carries a beat only every other cycle, its queue was too short, and
       the plan claimed full rate for one bank.
     - high
     - A 2-entry skid per link at the merge, a bank response queue sized to
       the round trip, the rate stated for reads spread over the banks and
       the single-bank rate reported.
     - test=workload passes, hit_interval_cycles 2.00 and
       bank_hit_interval_cycles 2.00
   * - R11
     - The tag SRAMs cannot lie within 60 um of every data SRAM address pin,
       because those pins sit at one end of an 84 um pin edge.
     - medium
     - Data SRAMs flipped with address and control to the south, channel
       mouths near the middle, and an 80 um budget for the way-select wire.
     - floorplan target check passes on the placed bank (way-select wire
       68.9 um), tag path +172 ps at placement with ideal clocks, open until
       routed
   * - R12
     - The top was counted at 3,000 flops, fewer than its named registers,
       and 40 chains balanced within 10% need similar flop counts at both
       levels.
     - medium
     - Top recounted at about 5,000 flops and up to 18,000 cells, with the
       balance taken across all 40 chains.
     - chain check, open: at synthesis a bank has 5,499 flops (687 a chain)
       and the top 5,556 (695 a chain), a ratio of 1.01, not yet checked on
       placed chains. Scan shift simulation not run yet
   * - R13
     - A full write-data buffer also refuses reads, so a held remote port
       stops every read hit.
     - medium
     - Only writes are refused, when no entry is free or the write's bank has
       used its quota of 16 writes, and the host may offer another request in
       place of a refused write.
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
     - test=collide passes with a fabric model that reorders across lines,
       fmc_line_msg.m passes and fails when the fabric reorders one line
   * - C2
     - An install takes the tag slot between a write's lookup and its
       invalidation. The write finds its line only in the fill buffer, marks
       it stale too late, and the old line stays valid in the array.
     - high
     - No install between a write's lookup and its invalidation, and the
       stale flag is read in the cycle before the install's tag slot.
     - test=collide passes (gaps 0 to 6 cycles), fmc_bank_pipe.m open
   * - C3
     - A stale fill buffer is released only by a later miss. With the host
       idle, a shootdown after a miss is never acknowledged, and a BIST start
       after any miss never begins.
     - high
     - A stale buffer is freed once both beats have landed and its reads are
       answered, and a BIST start marks every buffer stale.
     - test=shootdown with an idle host and test=bist after read misses
       pass, fmc_line_msg.m passes and fails when a stale buffer is kept
   * - C4
     - An asynchronous reset assertion reaches synchronous-reset flops and a
       ready output at an arbitrary time. Valid outputs can go metastable and
       a running neighbour can see a beat half accepted.
     - high
     - Both reset synchronizers synchronize assertion as well as release, and
       every ready falls from the synchronized reset flop before the logic
       behind it is reset.
     - test=reset_core and test=reset_apb pass, crossings check of sign-off
       open (passed only on the synthesized top with the bank as a stub)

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
