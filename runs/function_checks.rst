Bench, coverage and mutants
===========================

These are the sign-off command's function checks on the full RTL, run as
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants``.
The bank is tested where it stands, through the top's bench at
``dut.u_bank0`` to ``dut.u_bank3``.

==========  ==================  ==================  ==================
check       first result        after the fixes     commit
==========  ==================  ==================  ==================
bench       10 of 11 runs       12 of 12 runs       142038f
coverage    not run             pass, both levels   5bcd3d9
mutants     top 25 of 30        top 27 of 30        142038f
            bank 26 of 30       bank 27 of 30
==========  ==================  ==================  ==================

Bench. The first failing run was ``test=wdb_full`` (see the record of the
trial synthesis for the cause and the write quota that fixed it). The bench
figures have not moved since:

=============================  ======  =====================
figure                         value   bound
=============================  ======  =====================
bench_hit_interval_cycles      2.00    2.0 at most
bench_hit_latency_cycles       8       11 at most
bench_bank_hit_interval        2.00    reported only
bench_bist_cycles              2,641   30,000 at most
=============================  ======  =====================

Coverage, from the bench's own build: 99.8% of lines and 99.3% of branches.

Mutants. The first draw at the top left five survivors. Two of them had an
effect that a better test could show:

* 30, the victim choice stuck on its invalid-way leg. A full set then always
  loses the same way. The run ``test=misses`` now refills one set line by
  line and reads the two newest lines again, and the expected fetch count
  comes from the reference model's placement rule.
* 17, a BIST done flag of bank 1 inverted in its own set condition. The run
  ``test=bist_fault`` now holds bank 1 back with queued writes, so that it
  finishes last.

The three left at the top are 0 (the March engine's SRAM enable stuck high,
which only adds reads of words that are already 0), 12 (an install flag
stuck low, which repeats an install with the same tag and data) and 20 (a
count bit of the bank request queue, which the registered ready keeps from
ever being set). An earlier draw proved 20 equivalent, and in this draw the
proof ran out of time under load.

Not run: gate-level simulation, which needs the final netlists.
