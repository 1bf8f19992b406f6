Power virus
===========

Sign-off's power and IR checks take their activity from the bench run ``+test=workload``
between its markers ``virus_start_ns`` and ``virus_end_ns``. The former workload loaded 2,048
new tiles twice each. Every tile missed in the metadata cache, and the miss sequencer waited
for the metadata beat before it asked for the tile, so each slice filled one tile in about 49
cycles. In a trace of that run, in a scratch copy of the bench with probes on the sequencer,
the metadata cache, the fill slots and the input queue, the sequencers spent 40% of the window
in the metadata lookup and 24% of the window waiting for the metadata beat.

The workload of badfe0c reads all 1,024 tiles of a 64 x 16 surface once before the window,
which puts one tile in every set of each slice's 256-word metadata cache. In the window each
slice cycles through a clean set of 210 tiles with two loads each, and every 36th step loads
and stores a new tile, which a later miss writes back. L2 answers every read after one cycle,
and coefficients, masks and store data alternate between 0101 and 1010 patterns. The run now
counts its figures at the ports and prints them, and ``scripts/virus_check.py`` holds them to
their targets.

The trace of the new run shows what stops the rest, which the specification derives in its
section Power virus. A clear-value read takes an arbiter pick without a beat, so four
clear-stencil fills in 16 cycles leave the port 75% at most. A write-back holds its slice's
miss sequencer for 49 cycles and its metadata update 5 more, and each one costs the slice about
45 cycles of expansion. Three requests a tile leave the slices waiting behind one another in
the crossbar, and range queries wait at the crossbar for the return window. None of the twelve
mixes in the specification's table reached 90% of the port. Write-backs were the majority only
at 73% expansion or less, and with every tile dirty the port reached 66% at 24% expansion. We
did not change the RTL, which is frozen, so the L2 port and write-back targets stay open under
``virus_check`` in ``signoff/pending``.

.. code-block:: text

   FIGURE virus_expand_pct 92
   FIGURE virus_l2_pct 28
   FIGURE virus_writeback_pct 19
   FIGURE virus_response_pct 46
   FIGURE cycles 25706
   virus check: OPEN, 2 of 5 figures missed, listed in signoff/pending

On the fifth slice pass's final layout, the slice's power and IR on the new activity
(``signoff run signoff/dsu_slice.toml --only power,ir -D slice_build=...``):

.. code-block:: text

   PASS  power        3 of 3 items passed, 404 s
           note: activity is counted from 6013 to 23574 ns of the run's 24241.2
   OPEN  ir           1 of 2 items passed, 506 s
           fail drop/VSS: 0.52729 % (at most 0.4), 3.69 mV at clkbuf_4_1__f_clk_regs (42.552, 11.88)
   drop/VDD: 0.39586 % (at most 0.4), 2.77 mV at clkbuf_4_2__f_clk_regs (35.154, 36.45)
   figures: power_mw=42.231

.. list-table:: Former workload and the workload of badfe0c
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - ``virus_expand_pct``
     - 32
     - 92
   * - ``virus_l2_pct``
     - 26
     - 28
   * - ``virus_writeback_pct``
     - 38
     - 19
   * - ``virus_response_pct``
     - 16
     - 46
   * - window cycles
     - 25,304 (to the end of the drain)
     - 18,623
   * - run cycles
     - 26,616
     - 25,706
   * - slice power
     - 36.66 mW
     - 42.23 mW
   * - slice combinational and clock power
     - 1.73 and 6.31 mW
     - 4.76 and 7.36 mW
   * - slice IR drop, VDD
     - 0.392%
     - 0.396%
   * - slice IR drop, VSS
     - 0.526%
     - 0.527%
   * - top power
     - 176.3 mW
     - not run
   * - top IR drop, VDD and VSS
     - 1.47% and 1.53%
     - not run

The former workload's figures were counted with the same port counters in a scratch copy of
its bench, whose window ran to the end of the drain. Its run cycles come from sign-off's power
note (25,098.4 ns). The slice's worst points are the same clock tree buffers as before, and VDD
now lies 0.004% under the slice's share.

The function checks were run again at both levels on the new bench (``signoff run ... --only
lock,design,bench,mutants`` and ``--only coverage``, each with ``-j 2``). Every bench run passes,
the mutant draws leave the same survivors as before (two in the top's, four in the slice's),
and coverage is unchanged at 99.6% of lines and 99.2% of branches in the top and 99.3% and
99.1% in the slice. The check reads the top's workload log where sign-off writes it
(``bench/run.test=workload.log`` under the run's folder) and reports it open.

The top's power and IR were not run. ``signoff/dsu_top.toml`` names the top's layout as
``build/dsu_top/final.odb`` (and its netlist and GDS) under the project's root with no entry in
``[vars]``, and ``-D`` sets only ``[vars]``, so from another folder the run stops at once:

.. code-block:: text

   ERROR ir           0 of 1 items passed, 0 s
           error run: files.odb: there is no file build/dsu_top/final.odb
   ERROR power        0 of 1 items passed, 0 s
           error run: files.odb: there is no file build/dsu_top/final.odb

The top would also count each slice with the power of the slice's own run, which sign-off
looks for under ``build/signoff``, not in the folder that this slice run wrote. The top's
figures in this record are therefore still the former workload's. Not checked either: the
gate-level runs of the new workload (gatesim) and the IR maps. The bench and power figures in
``runs/signoff.csv`` are the former workload's until the next whole run records them.
