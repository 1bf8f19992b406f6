Slice response FIFO: lost places
================================

The slice's response stream has a three-place output FIFO. Execute and the write-back engine's
range update each reserve a place a cycle before they write it, and the FIFO takes one write a
cycle. In a cycle with two or more places free, both reservations were granted, the free count
fell by two, and the FIFO wrote only execute's response. The range update was lost and one place
stayed reserved until reset. A lost range is a legal miss at the unit's ports, so no bench check
saw it, but a third lost place in one slice would stop that slice for good. The case showed
when a variant of the fill engine in the power-virus study (Power virus record) moved the
timing so that a range query of the ``range`` run missed where it must hit.

The bench now counts, for each slice, the requests that the unit takes while ``rsp_ready`` is
held low, once after the surfaces are committed and once at the end of the ``random``,
``evict``, ``flush`` and ``range`` runs, and fails when the count drops. On the RTL of 0b9e425:

.. code-block:: text

   test=evict
   slice 1 held 22 requests behind a low rsp_ready at the start and 21 at the end
   slice 2 held 22 requests behind a low rsp_ready at the start and 20 at the end
   slice 3 held 22 requests behind a low rsp_ready at the start and 20 at the end
   BENCH FAIL: 3 mismatches in test evict
   test=range
   slice 2 held 22 requests behind a low rsp_ready at the start and 21 at the end
   BENCH FAIL: 1 mismatches in test range

The fix grants a range update only in a cycle without an execute reservation (11158f4). The
range update then waits a cycle, which it already did with one place free. All twelve bench runs
pass with the fix, every count is 22 at the start and at the end, and the power-virus figures are
unchanged (92, 28, 19 and 46).

The same study found a fault in the bench. Its scoreboard required an offered response to hold
until taken even through a core reset, while the interface requires ``rsp_valid`` to fall within
three cycles of ``rst_n`` falling. ``core_reset`` failed on seeds 32 and 77 (seeds 1 to 90 tried on
0b9e425). The hold check now stops while ``rst_n`` is low, and both seeds pass.

Every layout in the run table was made from RTL before this fix, so the netlists of the slice
passes still have the fault. No synthesis, timing or sign-off has been run on the fixed RTL.
