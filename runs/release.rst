Release runs
============

The release run is one ``make signoff`` in a fresh clone with an empty ``build/`` (a link to a
folder of its own), at the committed thread counts: eight threads a stage, twelve for the
slice's detailed routing and fourteen for the top's, four for the top's other stages, and
``SIGNOFF_CORES=12`` for the sign-off runs. Each stage writes its run time and peak memory
beside its log, and ``scripts/stage_times.py`` tabulates them.

Clean rebuild of 0b9e425
------------------------

The first run started from 0b9e425 and built the slice from synthesis to its three timing
views in 2 h 23 min. Its final stage reports exactly the seventh slice pass with its clock fix,
which had been built stage by stage in another folder: WNS -35.0 ps, TNS -44.1 ps and hold
+7.6 ps on extracted parasitics, 16,142.2 um2 of cells. Detailed routing took 74 min at a peak
of 24.5 GB and ended with no marker, so the route fix had nothing to do, and the clock fix
moved its pins and routed again in 16 min. The flow therefore repeats from a clean checkout.

.. code-block:: text

   stage            run time   peak     WNS (ps)   TNS (ps)   hold (ps)
   synth              0.9 min   0.3 GB
   place              6.0 min   1.6 GB     -412.2   -119,226      +10.1   ideal clocks
   resize             2.0 min   0.8 GB       -4.1       -4.1      +10.1
   cts                9.8 min   3.4 GB       +2.5          0       +9.6
   grt               25.3 min   2.7 GB      -34.3     -141.9       +8.5   global-route parasitics
   route             74.2 min  24.5 GB                                     0 markers
   clock fix         16.1 min  23.3 GB                                     pins moved, leaves routed again
   eco                2.7 min   2.1 GB
   finish             1.9 min   2.4 GB      -35.0      -44.1       +7.6   extracted
   gds, views         2.2 min

The top followed on those views and reached its clock tree stage (synthesis to resize took
10.5 min). The run was then stopped, because the slice RTL had changed (11158f4), and a new run
was started on the later commit.

Release run of 28d1d1d
----------------------

The second run started at 28d1d1d, which holds the response FIFO fix (11158f4) and the skid
gate change (185a958). It built the slice to its views in 1 h 47 min. Global routing took
9 minutes less and detailed routing 12 minutes less than in the first run, and the clock fix
found no clock pin to move, so it passed the layout on unchanged.

.. code-block:: text

   stage            run time   peak     WNS (ps)   TNS (ps)   hold (ps)
   synth              0.7 min   0.3 GB
   place              6.2 min   1.6 GB     -444.9   -145,008       +9.0   ideal clocks
   resize             2.2 min   0.8 GB      -28.4     -357.9       +9.0
   cts               10.8 min   3.4 GB      -27.4     -187.3       +4.9
   grt               16.9 min   2.6 GB      -23.3     -519.6       +9.5   global-route parasitics
   route             62.0 min  24.6 GB                                     37,144, 10,001, 9,073, 703,
                                                                           145, 8, 5, 5, 0 markers
   clock fix          0.5 min   1.1 GB                                     no pin over the limit
   eco                2.4 min   2.1 GB
   finish             1.9 min   2.3 GB      -20.5      -68.4       +8.0   extracted
   gds, views         2.4 min

The worst path is the same as in the seventh pass, from the fill engine's ``writer_slot[0]``
into bank 1's ``wd_in[228]``, at -20.5 ps instead of -35.0 ps. Cell area is unchanged at
16,142.2 um2.

The slice's whole sign-off was run on this layout beside the top's stages, from the release
clone into a folder of its own (``signoff run signoff/dsu_slice.toml -j 8 --out ...``, 33 min).
It ends at SIGNOFF FAIL with 26 checks passed:

.. code-block:: text

   FAIL  electrical   16 of 19 items passed, 990 s
           fail slew/func/FF: 11 pins over; worst _45123_/A1 0.3242 ns (at most 0.32), _46328_/A1 0.324 ns (at most 0.32)
   OPEN  slack        52 of 54 items passed, 992 s
           fail setup/func/SS: -0.020519 ns (at least 0), u_fill.writer_slot[0]$_DFFE_PP_/QN to u_tile_buffer.u_bank1.u_ram/wd_in[228]; 10 of 22966 endpoints miss, by 0.06842 ns in all
   PASS  ir           2 of 2 items passed, 1877 s
   PASS  mutants      2 of 2 items passed, 1977 s
   SIGNOFF FAIL dsu_slice (not signed off): 26 passed; failed: electrical; open: slack; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Hold passes (+8.0 ps at FF), IR drop is 0.350% at 42.3 mW, clock slew 35.4 ps and skew 60.2 ps,
and routing, DRC, LVS, equivalence, gate-level simulation and coverage pass. Electrical fails
because no pending row covers slew, and its 11 pins at FF, 4.2 ps over the limit, were not
traced in this session. The mutant draw ran on the release clone's bench, from before the
resident run gained its low-entry phase, so its control draw still leaves the two tracker
survivors (15 of 20 caught, at least 14 required).

The run then stopped in the top's global routing, which ended with congestion (GRT-0116) after
29.5 min, and ``make signoff`` exited with status 2 at 04:30, 2 h 39 min after it started:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              775416        232091           29.93%             4 /  1 / 94
   M3              917696        556522           60.64%             1 /  9 / 135
   M4              792097        289902           36.60%             7 /  1 / 113
   M5              793201        432012           54.46%             1 /  6 / 78
   M6              625649        176315           28.18%             6 /  0 / 86
   M7              618208        207055           33.49%             0 /  4 / 46
   Total          4522267       1893897           41.88%            19 / 21 / 552
   [ERROR GRT-0116] Global routing finished with congestion.

The sixth top pass routed globally with no overflow. This is the first top pass with the slice
pin-edge keep-outs in place from global routing on, and the first of the RTL with the skid gate
change, and it sits on the new slice views. Which of these causes the overflow was not traced:
the congestion map and the overflow's places were not read before the session ended. Its clock
tree stage read -86.8 ps on placement parasitics, from the crossbar's ``read_pointer`` to
``out_depth[27]`` (sixth pass -37.9 ps). The slice took 1 h 47 min, and the top's routing and
repair stages took about 4 h in the sixth pass, so a whole run with both sign-off runs needs
about 7 h, which does not fit one session.
