Netlist simulations
===================

We ran the project's own simulations on the final netlists of the fifth slice pass (RTL
13dcf5f, slice flow of 1bccbe1) and the fourth top pass (top flow of 43eef16), both levels
together where the unit is simulated, on one thread each:

.. code-block:: text

   make gate-build gate-bist gate-bist-fault gate-bench unit-scan-check xcheck-netlist \
       BUILD=... NETLIST_THREADS=1

``make netlist-sims`` runs the same steps in a row and keeps going after a failure.

.. list-table::
   :header-rows: 1

   * - Step
     - What runs
     - Result
     - Time
   * - ``gate-build``
     - the bench in Verilator on both netlists, cells from Liberty, random start of every register
     - built
     - 855 s
   * - ``gate-bist``
     - the bench's BIST test: the four slice controllers and the top's, March C- over every SRAM
     - pass, 5,129 cycles (the same as on RTL), ``bist_fail`` 00000
     - 2.7 s
   * - ``gate-bist-fault``
     - the same with bit 0 of every depth bank's last word read inverted
     - fails as it must: ``memory BIST failed: bist_fail 01111``
     - 1.3 s
   * - ``gate-bench``
     - all 12 runs of the bench
     - 12 passed, 0 failed
     - 89 s
   * - ``unit-scan-check``
     - a random sequence shifted through all 21 chains from the unit's ports, in Icarus
     - 21 of 21 chains pass, 57,601 flops
     - 1,549 s
   * - ``xcheck-netlist``
     - the four-state reset check of both levels on their netlists, in Icarus
     - pass, ``scan_out`` left out (below)
     - 130 s

.. code-block:: text

   test=bist                                              2.7 s  BENCH PASS (exit 0)
       memory BIST took 5129 cycles
   test=bist                                              1.3 s  BENCH FAIL: 10 mismatches in test bist (exit 0)
   MISMATCH at cycle 9169: memory BIST failed: bist_fail 01111
   21 chains listed with 57601 flops; the netlist has 57601 scan flops
   pass  scan_in[3] to scan_out[3]: 2781 flops, 648 of 648 bits through
   pass  scan_in[20] to scan_out[20]: 205 flops, 3224 of 3224 bits through

Build
-----

The first build of the unit's bench used the compiler's default -Os and spent about four
minutes on each of some 180 files. With -O1 the whole build took 855 to 955 s on one thread.
The bench then runs the whole unit at gate level at about 5 us of simulated time a second.

The fault run keeps the build. A copy of the depth bank's model in the work folder inverts
bit 0 of its last word under ``+memory_fault``. The bench's data checks see the fault first,
at cycle 4,033, in a tile written back to L2. The memory test then flags it in every slice
(``bist_fail`` bits 3 to 0), and the top's controller, whose SRAMs are whole, passes.

Scan and reset
--------------

The unit's chain list is traced through the top's netlist by ``scripts/unit_chains.py``,
which found each slice's chain j on ``scan_in[4k+j]`` and ``scan_out[4k+j]`` through buffers
only. The shift check counts 11,121 scan flops in each of the four slices and 13,117 in the
top, and every one lies on a listed chain.

The first four-state run on the netlists failed on ``scan_out`` alone (``11xx`` on the slice
at clk cycle 16, mostly unknown on the unit). On a netlist, ``scan_out`` is each chain's last
flop, and most of those hold data and have no reset. The chip ignores ``scan_out`` outside
shift, so the netlist check now leaves it out and prints why. Every other control output of
both levels was known from cycle 16 to the end, with a load answered and the status read.
The RTL check still holds ``scan_out``.

Sixth top pass and seventh slice pass
-------------------------------------

``make netlist-sims`` on the final netlists of the sixth top pass and the seventh slice pass:

.. code-block:: text

   gate-build        built (Verilator, -O1)
   gate-bist         PASS: memory BIST took 5,129 cycles, every controller passes
   gate-bench        PASS: 12 of 12 tests
   gate-bist-fault   FAILED: the run with broken depth banks fails, as it must, but without
                     the line 'memory BIST failed' that the target looks for
   unit-scan-check   PASS: 21 chains, 57,601 flops
   xcheck-netlist    PASS

The fault run's bench now fails in the aborted BIST runs that test=bist gained for the top's
fail_seen[0] survivor (see the README's open items): the first aborted run reads
``bist_fail 01111``, every slice flagging its broken bank, and the next one ``11111`` where
the test expects ``10000``, and the bench stops before the full memory test that prints
'memory BIST failed'. The broken banks are found in every slice, but the target's check no
longer sees the line it was written for. The target was not changed: it stays a listed miss
until the fault run is given an aborted-run phase of its own.

What went unchecked
-------------------

- The gate-level runs use cells from Liberty without delays, so they show function, not
  timing.
- The bench ran once on the netlists, from one random start (seed 1). Sign-off's own gate
  simulation runs each level's netlist from three random starts and from all ones.
- The reset check and the scan check ran in Icarus, the bench in Verilator. The reset
  check's traffic is short (one load and a status read).

Repaired sixth top pass on the seventh slice pass
-------------------------------------------------

make netlist-sims on the final netlists of the repaired sixth top pass and the seventh slice
pass, with the bench of 5c7179f (test=bist_run added; the design file then listed it, so
gate-bench ran 13 runs):

.. code-block:: text

   gate-bist        test=bist: BENCH PASS, memory BIST took 5,129 cycles
   gate-bist-fault  test=bist_run with bit 0 of every depth bank's last word inverted:
                    BENCH FAIL as required, "memory BIST failed: bist_fail 01111" (the four
                    slices' controllers flag their banks, the top's passes)
   gate-bench       13 of 13 pass, test=bist_run among them (memory BIST 5,129 cycles)
   unit-scan-check  all 21 unit chains shift through, PASS
   xcheck-netlist   every control output known after reset, PASS

The broken-bank run now passes its check: test=bist_run runs the whole memory BIST alone, so
the functional checks and aborted runs of test=bist, which the broken banks also fail, no
longer stop it first.    unit-scan-check  21 chains through, PASS
   xcheck-netlist   PASS

Sixth top pass with the slice pin-edge keep-outs, seventh slice pass with its clock fix
---------------------------------------------------------------------------------------

make netlist-sims on the final netlists of the top after its clock slew and edge fix stages
and of the slice after its clock fix (top and slice flows of 515cdc2), with the bench list
back to its 12 runs:

.. code-block:: text

   gate-build       built in 761 s, two threads
   gate-bist        test=bist: BENCH PASS, memory BIST took 5,129 cycles
   gate-bist-fault  test=bist_run with bit 0 of every depth bank's last word inverted:
                    BENCH FAIL as required, "memory BIST failed: bist_fail 01111"
   gate-bench       12 of 12 pass
   unit-scan-check  all 21 unit chains shift through (57,601 flops), PASS
   xcheck-netlist   every control output known after reset, PASS

Tenth top pass on the tenth slice pass
--------------------------------------

make netlist-sims (NETLIST_THREADS=2) on the final netlists of the tenth top pass, routed and
repaired with the top flow of b369e75, and of the tenth slice pass after its second eco stage,
with the bench of e4bc425. It ran beside the top's whole sign-off run.

.. code-block:: text

   gate-build       built in 1,032 s, two threads
   gate-bist        test=bist: BENCH PASS, memory BIST took 5,129 cycles
   gate-bist-fault  test=bist_run with bit 0 of every depth bank's last word inverted:
                    BENCH FAIL as required, "memory BIST failed: bist_fail 01111"
   gate-bench       12 of 12 pass
   unit-scan-check  all 21 unit chains shift through (61,779 flops), PASS
   xcheck-netlist   every control output known after reset (scan_out left out), PASS

Tenth top pass with its hold swaps
----------------------------------

make netlist-sims on the final netlist of the tenth top pass after its hold swap stage (top
flow of 043f367, 15 cells of another flavour) and the tenth slice pass, on 043f367, beside the
hand-off run:

.. code-block:: text

   gate-build       built in 874 s
   gate-bist        test=bist: BENCH PASS, memory BIST took 5,129 cycles
   gate-bist-fault  test=bist_run with bit 0 of every depth bank's last word inverted:
                    BENCH FAIL as required, "memory BIST failed: bist_fail 01111"
   gate-bench       12 of 12 pass
   unit-scan-check  all 21 unit chains shift through (61,779 flops), PASS
   xcheck-netlist   every control output known after reset (scan_out left out), PASS
