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
mutants     top 25 of 30        top 28 of 30        5ca5f0d
            bank 26 of 30       bank 29 of 30
==========  ==================  ==================  ==================

Bench. The first failing run was ``test=wdb_full`` (see the record of the
trial synthesis for the cause and the write quota that fixed it). The read
data register of the bank (4240ffa) added one cycle of hit latency and
slowed a stream of hits to one bank:

=============================  ===========  ==============  =====================
figure                         before       from 4240ffa    bound
=============================  ===========  ==============  =====================
bench_hit_interval_cycles      2.00         2.00            2.0 at most
bench_hit_latency_cycles       8            9               11 at most
bench_bank_hit_interval        2.00         2.49            reported only
bench_bist_cycles              2,641        2,641           30,000 at most
=============================  ===========  ==============  =====================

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

A later draw, on the RTL of 5ca5f0d, left seven survivors at the top and
two in the bank. Three of them had an effect that a test could show, and
the bench now shows it:

* 12 and 106 (a fill buffer's install flag stuck low, and the busy test of
  the buffer a request has seen inverted). The run ``test=misses`` now
  empties both buffers of every bank, fills one set line by line, reads one
  new line into the full set and then misses once more. The later miss must
  take the free buffer, so the four old lines are read again without a
  fetch. Each mutant adds fetches (four with the mutation in every bank,
  one with it in one bank).
* 1 in the bank (a pending write matched on any line). The run
  ``test=wdb_full`` now holds the remote port for 7,000 cycles with three
  misses, a write to another line and eight hits in every bank. Hits must go
  on while the remote port is held, so the mutant, whose write waits for the
  unrelated miss, stalls the host port past the bench's 5,000-cycle limit.

The others change nothing at the ports:

=====  ==========================================  ================================================
draw   mutation                                    why the ports cannot see it
=====  ==========================================  ================================================
0      March engine's SRAM enable stuck high        the enable is already high in every cycle of a
                                                   run, and the extra read after the last element
                                                   returns 0 where 0 is expected
21     bit 2 of the bank request count in the      the registered ready lets a push arrive only
       increment                                   below a count of 4 (a temporary monitor saw
                                                   5,843 cycles at 4, none with a push alone)
102    March start clearing ``fail_sram`` always   it clears only while the engine is idle, when
                                                   the BIST control does not read it
108    pool page written on a dropped walk result  the page is read only on a replay, which
                                                   always follows a result that writes it
109    bank init ignored in ``drained``            the bank's init walk (64 cycles) ends before
                                                   the top's (128), and BIST is refused until then
17     walk match ignoring a tag's valid bit       every tag write but an install writes the
       (bank)                                      whole word as 0, so an invalid way holds 0
=====  ==========================================  ================================================

With these tests the draw caught 28 of 30 mutants at the top (85% of the
control set) and 29 of 30 in the bank (100% of the control set), and the
bench took 40 s. The survivors of a draw on a later RTL are listed in the
record of its sign-off run.

Shootdown during a walk
-----------------------

On the RTL of f4b882b coverage left three branches of ``fmc_xlate``
unreached, all in the shootdown: the read cycle finding a list of the page
whose walk result is in (line 478, which closes the list), the same cycle
finding an entry whose walk has not been requested yet (the empty else of
line 480), and the marker phase waiting (line 670). The run
``test=shootdown`` now ends with a walk of the shot-down page in each state
at the read cycle:

* waiting behind another page's walk, with ``walk_req_ready`` held low by
  the walker for 200 cycles
* taken by the walker before the page table changed and answered 40 or 400
  cycles later, so the stale result comes before or after the acknowledge,
  and the reads taken after the acknowledge join the list that walks again
* answered, with its list held in replay behind a full distribution register
  while the host takes no responses, once for the shot-down page (the list
  is closed) and once for another page
* 8 to 13 hits into bank 0 with nothing else in flight, of which 10 leave
  both slots of the distribution register full and the lookup stage empty,
  so the marker waits for the bank

After each acknowledge both beats of every line are read again and must
carry the new page's data, because the reference model allows the old
translation only for requests taken before the acknowledge. The closed
list's old pool page is then given new contents and mapped from another host
page, so a line of it left in the cache would be read back stale. We
replaced the expected data of the reads after the 400-cycle acknowledge with
the old page's, and the run failed at the first of them. The interface does
not say whether a walk that had not been requested at the shootdown may be
repeated, so the run does not count those walks.

========================  ====================  ====================
check                     f4b882b               with the new run
========================  ====================  ====================
top lines                 99.85% (1296/1298)    100% (1298/1298)
top branches              99.53% (635/638)      100% (638/638)
bank lines and branches   not run               100% and 100%
top mutants, all          28 of 30              28 of 30
top mutants, control      18 of 20              18 of 20
shootdown run             23,325 cycles         29,086 cycles
========================  ====================  ====================

The figures come from ``signoff run signoff/fmc_top.toml --only
design,bench,coverage -j 3``, the same with ``--only mutants``, and
``signoff run signoff/fmc_bank.toml --only bench,coverage -j 3``. Every
bench run passes at both levels.

The draw is the same before and after, with survivors 0, 21, 103 and 109.
Survivor 109 (``!entry_reissue[result_entry]`` stuck at 1 in the write of
``entry_pool``) is the mutation listed as 108 above. The run reaches it and
it still changes nothing at the ports. An entry enters the replay queue only
at a result that applies without a reissue, which writes ``entry_pool`` at
the same edge, so the stale page that the mutant writes is always replaced
by the second walk before it could be read.

The closing of a list cannot be seen at the ports either. A valid list whose
result is in always has its entry in the replay queue, the lookup stage does
not move while any replay runs, and the marker does not pass a replay that
goes to the banks. With ``entry_closed`` never set, or with the
``closed_any`` term taken out of ``marker_ready``, in a temporary copy of
the RTL the run still passes. With ``dist_ready`` or ``!replay_to_dist``
taken out of ``marker_go`` the new run fails on a shootdown that is never
acknowledged, and the run of f4b882b passes.

Not run: gate-level simulation, which needs the final netlists.

RTL freeze
----------

The RTL is frozen at 4240ffa (the bank's read data register), the last
change to ``rtl/`` and to the file lists of both levels. The runs since then
call for no RTL change: the misses in signoff/pending are all in the layout.
From the commit that declares the freeze, ``make ci`` runs the coverage
check of both levels too, and an RTL change needs a reason from a report, a
review or a failing test, named in its commit.

The function checks on the frozen RTL with the shootdown run above,
``signoff run signoff/NAME.toml --only lock,design,bench,coverage,mutants
-j 3``:

==============  ============================  ============================
check           fmc_bank                      fmc_top
==============  ============================  ============================
bench           15 of 15 items                16 of 16 items
lines           100% (554 of 554)             100% (1,298 of 1,298)
branches        100% (293 of 293)             100% (638 of 638)
mutants         29 of 30, control 20 of 20    28 of 30, control 18 of 20
==============  ============================  ============================

No coverage exclusion is used. The top's survivors are 0, 21, 103 and 109
(see above), the bank's is 17. ``make model`` passes both Murphi models on
the same commit (9,560,052 and 6,901,855 states).

RTL mends after the freeze
--------------------------

Five rules of the interface specification and the plan failed on the frozen
RTL, each shown by a bench case that fails on it: the order of effect across
two host pages of one pool page (test=alias_order, L13), the drop of a walk
result taken just after a shootdown of its page (test=walk_shootdown, L14),
the translation fill's choice of an empty way (test=page_victim, L12), the
line cache's victim for two lines in flight in one set (test=line_victim,
L11) and the capture of the BIST results on the APB side
(test=bist_capture, L15). Sign-off allows twelve bench runs, so a run now
takes several cases, each after a power-on reset (``+test=A+B``).

The mends are in ``fmc_xlate`` (3a2d615, 734be0a, e6a137c) and in
``fmc_tag``, ``fmc_mshr`` and ``fmc_apb`` (df3ea15, whose ``fmc_apb``
change is the one that 95f1d85's message describes). Each commit names its
failing case. On 95f1d85, ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 3`` (the top again on fddbe9e, with
test=replay_shootdown):

==============  ============================  ============================
check           fmc_bank                      fmc_top
==============  ============================  ============================
bench           15 of 15 items                16 of 16 items
lines           100% (567 of 567)             100% (1,335 of 1,335)
branches        100% (301 of 301)             100% (657 of 657)
mutants         29 of 30, control 20 of 20    28 of 30, control 19 of 20
==============  ============================  ============================

The figures of the workload run are unchanged: hit latency 9 cycles, one
hit every 2 cycles over the banks and every 2.49 in one bank, and BIST in
2,641 cycles. The top's coverage is taken with test=replay_shootdown,
which reaches the close of a list whose walk result is in while it waits to
replay behind an older list, at the read phase of a shootdown of its page
(``fmc_xlate`` line 540). Without it that branch was the one left. The top's
survivors are 0, 21 and 103, as in the frozen RTL's draw; the bank's is 17.
Before the bench cases were added, a draw on the mended translation RTL
also left mutant 104 (``result_writes`` stuck at 1), which the new cases
catch.

The bank's first layout of the mended RTL (runs/bank_route.rst, B13) put
the count of lines in flight after the head select on its worst path, so
the request queue now counts them for each entry beside the select
(a8d7099). On that commit the bank's bench passes 15 of 15 items with 100%
of lines (578) and branches (299), and the top's bench 16 of 16 items
(``--only lock,design,bench,coverage`` and ``--only lock,design,bench``).

A draw on a8d7099 (``--only lock,design,bench,coverage,mutants -j 4``) left
a new survivor at the top, 2: bit 2 of bank 0's count of lines in flight for
the boundary register's set inverted after the fourth of its seven terms.
The queue's entries have their own counts, so the mutant changes only a
read that reaches an empty queue. A probe build of the RTL (a scratch copy,
not committed), with the same mutation in every bank and a monitor on the
queue, showed 82 such reads in test=line_victim, none with four lines of
its set in flight: the mutant then holds each of them one cycle, with no
effect at the ports, and the run passes.
The new case test=set_flood (``tests/cases/set_flood.hex``, from
``tests/gen/make_cases.py``) sends five lines of one empty set with the
fifth 1 to 4 cycles after the fourth, so that it reaches an empty queue
with four lines of its set in flight and must wait. The mutant lets it go,
and with the first line's fetch held for 300 cycles the fifth line is
installed first into the way of the first, which then replaces it; reading
the four lines that must stay then costs a fetch. Run as
``+test=line_victim+set_flood``, it fails on the mutant (``1 fetches since
the mark, expected 0`` at cycle 5147, with ``+signoff_mutant=2`` on the
draw's own build) and passes on the RTL.

With it, on a8d7099 and the same command:

==============  ============================  ============================
check           fmc_bank                      fmc_top
==============  ============================  ============================
bench           15 of 15 items                16 of 16 items
lines           100% (578 of 578)             100% (1,346 of 1,346)
branches        100% (299 of 299)             100% (655 of 655)
mutants         29 of 30, control 20 of 20    29 of 30, control 19 of 20
==============  ============================  ============================

The top's survivors are 0 and 103 and the bank's 17, each explained in the
table above (103 is the mutation listed there as 102).

Sharing of the response port
----------------------------

A one-line fault in the merge's round robin passed every CI check. With
``!= '1`` in place of ``!= '0`` in the mask of sources after the last grant
(``fmc_merge`` line 161), the mask is all ones after every take, so the
merge serves its six sources in a fixed order, lowest first. Read beats then
hold back write completions and faults for as long as any bank has a beat
waiting. The interface allowed any order of responses, and CI did not hold
the bench figures to their goals, so nothing failed.

The interface specification now bounds the wait of a write completion
(section Reads and writes). A write that leaves on the remote request port
at edge T is answered by edge T+14 while ``host_rsp_ready`` is high, which
allows one earlier completion and a turn of the five other sources ahead of
each. The new case test=answer_share, run as
``+test=hits+xlate+answer_share``, fills 16 lines of every bank and then
sends 400 read hits back to back with 100 writes to other lines mixed in.
While the bound is armed, the bench holds the k-th write completion to the
k-th remote write and fails if ``host_rsp_ready`` falls. The workload
figure also shows the fault, since a fixed order slows the stream of hits
over all banks, so CI now runs the sign-off goals check at the top as well.

===============================  ==============================  ==============================================
run                              RTL as it stands                RTL with the fault (scratch copy)
===============================  ==============================  ==============================================
test=hits+xlate+answer_share     pass, 100 remote writes,        ``0 write completions taken by edge 5640, but
                                 longest wait 8 edges, a beat    1 remote writes left from edge 5610 to edge
                                 taken at 900 edges in a row     5626`` (bound 14 edges)
bench_hit_interval_cycles        2.00 (goal 2.0 at most)         2.05, goals fails
===============================  ==============================  ==============================================

With the bound set to 7 in a scratch copy of the bench, the run fails at
edge 6314 on the RTL as it stands (73 completions taken for 74 remote
writes), so the check trips just below the longest wait.

On this commit, ``signoff run signoff/NAME.toml --only
lock,design,bench,coverage,mutants -j 4`` gives the same draw as before:

==============  ============================  ============================
check           fmc_bank                      fmc_top
==============  ============================  ============================
bench           15 of 15 items                16 of 16 items
lines           100% (578 of 578)             100% (1,346 of 1,346)
branches        100% (299 of 299)             100% (655 of 655)
mutants         29 of 30, control 20 of 20    29 of 30, control 19 of 20
==============  ============================  ============================

The survivors are again 0 and 103 at the top and 17 in the bank. The sign-off
runs of the layouts (B15 and R18b) were made with the bench before this
case. The bank was built again from this commit (``make bank-gds
bank-views``), and its final report repeats B15's figures (SS setup
+11.6 ps, FF hold +9.7 ps). On it, ``signoff run signoff/fmc_bank.toml
--only gatesim -j 4`` passes 24 of 24 items, the new run among them, on the
synthesis and final netlists. The new case has not been run on the top's
netlists.
