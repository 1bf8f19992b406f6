Mutant draws
============

The function sign-off on 0b6c376 passed at both levels but left survivors in both draws. The
top's two were ``fail_seen[0]`` of ``top_bist`` held at 0 and the miss sequencer's
``meta_done`` match held at 0 in ``UPDATE_WAIT`` (slice 3). The first shows only when a BIST
run is cut short, which the interface left open. The second skips the entry increment after a
flush's write-back, so the sequencer visits that entry once more and the flush ends a cycle
later for every write-back from entries 0 to 14. A scratch copy with that change answered a
flush of one dirty tile in 343 cycles from entry 0 and in 342 from entry 15, against 342 for
both on the RTL. The slice's four survivors had been read as unobservable at the unit's ports,
with a bounded check for the tracker bit that decided nothing.

We settled the aborted run in *Heather-DSU interface*, section *Test ports*, from the RTL's
behaviour, and ``test=bist`` now aborts three runs and checks ``bist_fail`` (01111 at N = 193,
10000 at N = 769, 00000 at N = 101). ``test=flush`` checks in every slice that a flush writing
back one tile takes as long from the first tracker entry as from the last. A scratch build
with both mutants, the sequencer change in all four slices, failed both runs:

.. code-block:: text

   MISMATCH at cycle 4248: BIST aborted after 193 cycles: bist_done 0, bist_fail 01110, expected 0 and 01111
   MISMATCH at cycle 16343: slice 0: a flush writing back the first entry took 343 cycles, the last entry 342

``make prove`` (``formal/slice_proof.sv``) proves three of the slice's survivors unable to
change an output by induction over the whole slice. It passes in 8 s and fails on each of the
three broken copies in ``tests/cases``, by induction on the main assertion for the range and
metadata copies and on a helper invariant for the tracker copy.

.. code-block:: text

   design: [slice_proof] DONE (PASS, rc=0)
   tracker_no_pending: [slice_proof] DONE (UNKNOWN, rc=4)
   range_before_stencil: [slice_proof] DONE (UNKNOWN, rc=4)
   meta_read_in_evict: [slice_proof] DONE (UNKNOWN, rc=4)
   prove_slice: proved on the RTL, and failed on each broken copy

Both levels were then run again with ``signoff run signoff/NAME.toml -j 2 --only
lock,design,bench,mutants,coverage``, the function part of CI with coverage added, from a
clean clone of each commit.

.. list-table::
   :header-rows: 1

   * - Level
     - Commit
     - Caught, all
     - Caught, control
     - Survivors
     - Lines / branches
     - Wall time, -j 2
   * - slice
     - 0b6c376
     - 29 of 30
     - 17 of 20
     - 10, 90, 102, 109
     - 99.3% / 99.1%
     - 9:14
   * - slice
     - 0b4a159
     - 29 of 30
     - 17 of 20
     - 10, 90, 102, 109 (10, 90, 102 proven)
     - 99.6% / 99.3%
     - 8:18
   * - top
     - 0b6c376
     - 29 of 30
     - 19 of 20
     - 21, 99
     - 99.6% / 99.2%
     - 19:44
   * - top
     - 0b4a159
     - 30 of 30
     - 20 of 20
     - none
     - 99.7% / 99.4%
     - 16:20

.. code-block:: text

   dsu_top on 0b4a159
   PASS  coverage     3 of 3 items passed, 177 s
   PASS  mutants      2 of 2 items passed, 977 s
   mutants all 100 % (at least 85), 30 of 30 caught (2 others proved equivalent, 1 set aside)
   mutants control 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)

The same runs without coverage took 8:11 for the slice and 15:55 for the top on 0b4a159, 7 s
and 25 s less. Coverage runs beside the bench, so it adds little wall time. Alone at one core
it takes 85 s for the slice and 92 s for the top.

What stays open or was not checked. The slice's survivor 109 (the write-back engine's flush
flag held at 0) makes the slice send range updates for a flush's write-backs, which the top
drops while a flush is in flight, so no unit port shows it and no test sees it. Sign-off's own
proof stops undecided on the three survivors that ``make prove`` settles, so they still count
as survivors in its draw. The proof holds ``scan_en``, ``test_mode`` and ``bist_mode`` at 0,
resets the slice only at the start and keeps at most eight requests queued, as the top's
credits do, and it says nothing outside these inputs. No cover run shows its deep states reached: a
bounded cover search of the tracker harness was stopped at depth 30. All times were taken at
-j 2 on a shared machine. CI's own core count and the time of the whole ``make ci`` were not
measured here.

Draws after the RTL changes of 11158f4 and 185a958
--------------------------------------------------

The slice's response fix and the top's skid gate change gave both levels new draws. The
function run in CI on 28d1d1d (``make ci``, clean clone, 12.3 min) passed at both levels with
new survivors: in the slice's control draw the tracker's reference increment with its constant
turned to 0 (``tile_tracker.sv:151``) and ``taken`` held at 1 (``tile_tracker.sv:120``), and in
the top's draw slice 3's reducer ``range_valid`` held at 1 (``depth_range_reducer.sv:72``).

Both slice mutants touch tracker entry 4 of ``u_slice0`` alone, while the bench's queued
reference case ran only in slice 1. ``+test=resident`` now ends with 32 rounds in slice 0 that
queue hits on entries 0 to 6 behind held responses, with one or two idle cycles after each hit,
and then send a miss. A reference count that drifts by one a hit or one an idle cycle reaches
zero in some round while its entry is still referenced, and the miss then takes it. With
sign-off's own mutated netlist, built in a scratch folder and run with ``+signoff_mutant=N``:

.. code-block:: text

   no mutant                       BENCH PASS
   tile_tracker.sv:151, +4'd0      MISMATCH at cycle 8798: response 767 ...
                                   BENCH FAIL: 1 mismatches in test resident
   tile_tracker.sv:120, taken = 1  MISMATCH at cycle 7139: response 507 ...
                                   BENCH FAIL: 2 mismatches in test resident

Both failing responses are the queued hit on entry 4. The run takes 0.6 s instead of 0.3 s,
and all twelve runs pass. Only the drawn entry was run as a mutant, and entries above 9 cannot
be reached this way with an eight-deep queue.

The top's survivor only sets the write-back engine's ``range_known`` earlier. A range is never
offered before ``range_known`` is set, which ``make prove`` proves by induction (it passed on
185a958, and its broken copies failed), so the range is offered in the same cycles and no output
changes. This is an argument from that proof and the RTL, not a proof of the mutant itself. With
the mutant in slice 3 all twelve runs pass, and in 1,419 range offers of the unmutated bench
the range was known at least 14 cycles ahead. Sign-off's own search will leave it undecided, as
it does the reducer's last flag. Sign-off's mutant check has not yet been run on the new bench.

Draw on 8cdd9fd
---------------

``make ci`` in a clean clone of 8cdd9fd with an empty HOME (14.0 min), after the register
block, L2 arbiter and fill engine changes of ee21d8e:

.. code-block:: text

   dsu_slice  mutants all 96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 1 set aside)
   dsu_slice  mutants control 90 % (at least 70), 18 of 20 caught (1 others proved equivalent)
              survivors 10 (metadata_cache.sv:167), 90 (tile_tracker.sv:170), 102 (depth_range_reducer.sv:82)
   dsu_slice  coverage lines 99.572 %, branches 99.297 %
   dsu_top    mutants all 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent, 1 set aside)
   dsu_top    mutants control 100 % (at least 70), 20 of 20 caught
              survivor 11 (depth_range_reducer.sv:72, u_slice3 range_valid held at 1)
   dsu_top    coverage lines 99.734 %, branches 99.38 %
   ci: 7 passed, 0 failed

The slice's three survivors are the three that ``make prove`` settles, and it passed on ee21d8e
with its broken copies failing. The write-back engine's flush flag survivor of the earlier
draws is caught in this one. The top's survivor is the one argued above.

``make ci`` on ea1b916 (the writer's registered fields, 14.3 min) drew again: slice 29 of 30 and
18 of 20 with the same three survivors (numbered 10, 90 and 103 in that draw), top 29 of 30 and
20 of 20 with survivor 11; slice lines and branches 99.576% and 99.304%, top 99.736% and
99.384%.

``make ci`` on b1a5be5 (the fill engine's register-only picks, 14.4 min): slice 29 of 30 and 17
of 20 with four survivors, the three proven ones (10, 90, 101) and the write-back engine's flush
flag held at 0 (110, ``writeback_engine.sv:63``), which this draw leaves again; top 29 of 30 and
20 of 20 with survivor 11; slice lines and branches 99.577% and 99.307%, top 99.736% and
99.386%. The flush flag survivor shows at no unit port, for the reason given above, and no test
or proof covers it.

``make ci`` on 87f4870 and on 820e883 (the head's full-row flag, 19.9 and 15.5 min) drew a new
control survivor in the top: 91, ``hierz_cache.sv:215``, the update condition of the way-1 valid
bits inverted for one set. A mutant inverts one bit, so only set 19 (tile_x 3 with tile_y 1 of
layer 0) raises its way-1 valid bit whenever the way choice points at way 1, and a range that a
flush cleared comes back. d60ae08 added to test=flush a case that fills both ways of one set,
has another agent rewrite both tiles between two flushes and queries them before and after one
more range update; a copy of the bench with the condition inverted for every set failed it in
every round, but the draw's mutant lives in set 19, which none of its four rounds used, and it
survived again in the ``make ci`` of 820e883 (the bench of d60ae08). The case now runs a fifth
round on set 19. ``signoff run signoff/dsu_top.toml --only bench,mutants`` with that bench: bench
16 of 16, top 29 of 30 (survivor 11) and 20 of 20, mutant 91 caught by test=flush. The slice's
draw in the tenth pass's whole sign-off (bench of 820e883) is 29 of 30 and 17 of 20 with the
four survivors listed above.

The whole sign-off of the tenth top pass (bench of e4bc425, with the fifth round of
test=flush) drew top 29 of 30 and 20 of 20, with survivor 11 alone (slice 3's reducer
``range_valid`` held at 1, argued above); lines and branches 99.736% and 99.386%.
