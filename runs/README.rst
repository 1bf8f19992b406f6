Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS, 0.63 V, 100 C)
with 5% OCV and 30 ps setup uncertainty, on placement parasitics unless the stage says
otherwise. Area is standard-cell area without SRAMs. The record of each run is in the file
named in the last column.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - slice
     - first synthesis, LANES 8 and 4
     - synthesis
     -
     -
     -
     -
     -
     - 6,938 (LANES 8)
     - Sizing of the slice
   * - slice
     - first placement
     - placement, no repair
     - -711.7
     -
     -
     - 0
     -
     -
     - Slice placement
   * - slice
     - long paths cut in RTL, fences
     - placement
     - -528.2
     - -213,878
     - 8.1
     - 1,064
     -
     - 7,740
     - Slice placement
   * - slice
     - same, setup repair
     - resize
     - -92.1
     - -819
     - 8.1
     -
     -
     - 7,767
     - Slice placement
   * - slice
     - clock tree, third try
     - clock tree
     - -712.9
     - -83,884
     - 4.6
     -
     -
     - 8,812
     - Slice clock tree
   * - slice
     - write data from registers, ABC mapped for 780 ps
     - resize
     - -42.0
     - -150
     - 8.6
     -
     -
     - 8,182
     - Slice placement
   * - slice
     - clock tree balanced, SRAMs clocked early, chains re-ordered by leaf
     - clock tree
     - 11.5
     - 0
     - 4.8
     -
     -
     - 8,848
     - Slice clock tree
   * - slice
     - global route at 16% layer adjustment, setup repair
     - global route
     - -615.3
     - -59,913
     - -3.7
     - 0
     -
     - 9,267
     - Slice routing
   * - slice
     - write-data select registers per bank and pixel (fa329c0), setup repair
     - resize
     - 9.5
     - 0
     - 9.3
     -
     -
     - 8,211
     - Slice routing
   * - slice
     - same, clock tree
     - clock tree
     - 11.0
     - 0
     - 4.9
     -
     -
     - 8,861
     - Slice routing
   * - slice
     - same, global route at 16%, repair on its parasitics
     - global route
     - -389.8
     - -65,414
     - 3.9
     - 0
     -
     - 9,282
     - Slice routing
   * - slice
     - same, detailed route, fill, extraction (extracted parasitics, slow and fast)
     - final
     - -523.4
     - -123,567
     - -0.5
     - 0
     - 0 router markers
     - 9,216
     - Slice routing
   * - top
     - first placement, provisional slice view
     - placement
     - -453.2
     - -243,470
     -
     - 564 tiles
     -
     - 7,096
     - Top placement
   * - top
     - long paths cut in RTL
     - placement
     - -163.7
     - -10,084
     -
     -
     -
     -
     - Top placement
   * - top
     - ABC mapped for 780 ps
     - placement
     - -169.7
     - -5,254
     -
     -
     -
     - 7,022
     - Top placement
   * - top
     - early IR at 2.0 W/mm2
     - power grid
     -
     -
     -
     -
     -
     -
     - Early IR drop at the top
   * - top
     - long paths cut again, early slice views at 126 x 164 um
     - placement
     - -34.4
     - -173
     -
     - 1,217 tiles
     -
     - 7,182
     - Top placement
   * - top
     - early IR on the real outline, 2.0 W/mm2
     - power grid
     -
     -
     -
     -
     -
     -
     - Early IR drop at the top
   * - top
     - 68 um spine, hier-Z SRAMs turned, scan, clock trunk (early slice views from its clock tree)
     - clock tree
     - -132.5
     - -570
     - 4.8
     -
     -
     - 9,215
     - Top routing
   * - top
     - same, global route and repair
     - global route
     - -89.0
     - -715
     - 4.7
     - 0
     -
     - 9,258
     - Top routing
   * - top
     - SRAM pins on the M4 tracks, routed slice's views, 68 um spine
     - global route
     - -61.9
     - -403
     - 3.0
     - 0
     -
     - 9,296
     - Top routing
   * - top
     - same, detailed route (stopped after two iterations)
     - detailed route
     -
     -
     -
     -
     - 45,006 markers
     -
     - Top routing
   * - top
     - 80 um spine, routing capacity held back by layer
     - global route
     - -74.6
     - -435
     - 4.0
     - 0
     -
     - 9,508
     - Top routing
   * - slice
     - flops named, bist_mode registered, SRAM straps, hold margin 10 ps, second repair round
     - global route
     - -571.6
     - -102,514
     - 7.2
     - 0
     -
     - 9,478
     - Slice routing
   * - slice
     - same, detailed route and finish (before the route fix), sign-off's open checks
     - final
     - -821.4
     - -164,695
     - -4.2
     -
     - 1 marker
     -
     - Slice routing
   * - top
     - upper slices on a 10.8 um grid, second pass's slice views
     - global route
     - -87.3
     - -602
     - 4.7
     - 0
     -
     - 9,371
     - Top routing
   * - top
     - same, detailed route (stopped in iteration 16)
     - detailed route
     -
     -
     -
     -
     - 175 markers
     -
     - Top routing
   * - slice
     - merge from the written bank, one repair round, 30 ps skew goal
     - global route
     - -96.7
     - -1,386
     - 8.5
     - 0
     -
     - 9,067
     - Slice routing
   * - top
     - address compression, ABC at 650 ps, pins three tracks apart
     - global route
     - -83.7
     - -215
     - -9.5
     - 0
     -
     - 9,320
     - Top routing
   * - slice
     - same, detailed route (parasitics extracted for the repair stage)
     - detailed route
     - -104.1
     -
     - 2.9
     -
     - 0 markers
     -
     - Slice routing
   * - slice
     - same, repair stage on the routed database, finish
     - final
     - -166.2
     - -19,553
     - 8.8
     -
     - 0 markers
     - 16,142 (with fill)
     - Slice routing
   * - slice
     - third pass, whole sign-off run (kept copy of its layout)
     - sign-off
     - -166.2
     - -19,553
     - passes
     -
     - DRC passes
     - 9,017 (sign-off)
     - Slice routing
   * - slice
     - replicated write-data selects in the fill engine (bf3c918)
     - global route
     - -220.4
     -
     - 8.8
     - 0
     -
     -
     - Slice routing
   * - slice
     - selects in the tile buffer, slew repair after hold repair (13dcf5f)
     - global route
     - -56.5
     - -732
     - 8.2
     - 0
     -
     - 9,149
     - Slice routing
   * - slice
     - same, detailed route
     - detailed route
     - -97.2
     -
     - -0.1
     -
     - 0 markers
     -
     - Slice routing
   * - slice
     - same, flavour swaps on the routed database, finish
     - final
     - -85.3
     - -595
     - 0.2
     -
     - 0 markers
     - 16,142 (with fill)
     - Slice routing
   * - slice
     - merge select copies per byte (0f69271), unpadded legalization; taken back
     - global route
     - -135.3
     - -8,693
     - 8.3
     - 0
     -
     - 9,193
     - Slice routing
   * - slice
     - fifth pass: slew repair at global routing with a 25% margin (1bccbe1)
     - global route
     - -45.9
     - -801
     - 8.2
     - 0
     -
     - 9,197
     - Slice routing
   * - slice
     - same, detailed route, flavour swaps, finish
     - final
     - -88.7
     - -566
     - 0.7
     -
     - 0 markers
     - 9,131 (sign-off)
     - Slice routing
   * - top
     - third pass's slice views, scan_out budget
     - global route
     - -17.9
     - -18
     - 3.1
     - 0
     -
     - 9,299
     - Top routing
   * - top
     - same, detailed route
     - detailed route
     -
     -
     -
     -
     - 4 markers
     -
     - Top routing
   * - top
     - same, flavour swaps on the routed database, finish
     - final
     - -65.5
     - -1,555
     - -24.1 (FF)
     -
     - 4 markers
     - 9,299
     - Top routing
   * - top
     - second pass: fourth slice pass's views, straps on the bump plan, port buffers, port hold margin, repair inside the incremental route (05a7072)
     - global route
     - +13.0
     - 0
     - 5.0
     - 0
     -
     - 9,434
     - Top routing, second pass
   * - top
     - same, detailed route (14 threads)
     - detailed route
     -
     -
     -
     -
     - 7 markers
     -
     - Top routing, second pass
   * - top
     - same, flavour swaps on the routed database, finish
     - final
     - -65.0
     - -171
     - -5.5 (FF)
     -
     - 7 markers
     - 9,439
     - Top routing, second pass
   * - top
     - third pass: split M9 straps, far sinks moved, gates padded, delay cell for hold (43eef16)
     - global route
     - +9.2
     -
     - 5.0
     - 0
     -
     -
     - Top routing
   * - top
     - same, detailed route, flavour swaps, finish
     - final
     - -13.7
     -
     - -1.3 (FF)
     -
     - 3 markers
     -
     - Top routing
   * - top
     - fourth pass: fifth slice pass's views, top flow of 43eef16
     - global route
     - +10.7
     - 0
     - 5.0
     - 0
     -
     - 9,346
     - Top routing
   * - top
     - same, detailed route, flavour swaps, finish
     - final
     - -50.6
     - -97
     - 0.1
     -
     - 2 markers
     - 9,346
     - Top routing
   * - unit
     - flat timing: fourth top pass with four copies of the fifth slice pass
     - flat timing
     - -98.9
     - -9,993
     - -4.4 (FF)
     -
     -
     -
     - Flat timing
   * - both
     - function sign-off with coverage, bench of 0b4a159
     - RTL
     -
     -
     -
     -
     -
     -
     - Mutant draws
   * - slice
     - power and IR on the power virus of badfe0c, fifth pass's layout
     - sign-off power and IR
     -
     -
     -
     -
     -
     -
     - Power virus
   * - unit
     - hand-off of the fourth top pass and fifth slice pass, constraints read back
     - hand-off
     - -47.7 (top), -88.7 (slice)
     -
     - 0.1 (FF)
     -
     -
     -
     - Hand-off
   * - unit
     - bench, memory BIST, shift through 21 chains and reset check on the final netlists
     - gate-level simulation
     -
     -
     -
     -
     -
     -
     - Netlist simulations
   * - unit
     - flat timing again on 57c8c41: sign-off's clock gate Liberty, budgets from the top's registers
     - flat timing
     - -93.8
     - -2,608
     - -4.4 (FF)
     -
     -
     -
     - Flat timing
   * - top
     - fourth pass's routed top, SRAM edge strips cut back at the corner read pins (2a9ce66), router's check over the SRAM pocket
     - detailed route (check only)
     -
     -
     -
     -
     - 52 to 50 markers, the two SRAM read pin markers gone
     -
     - Top flow repairs after the fourth pass
   * - top
     - slew repair at global routing with the design's slew limit, first try
     - global route, stopped in repair after 80 min
     -
     -
     -
     -
     -
     -
     - Top flow repairs after the fourth pass
   * - top
     - slew limit on the design, M5 and M7 capacitance from the fourth pass's extraction, slew margin at setup repair (6774d5c)
     - global route
     - -107.7
     - -366
     - 5.0
     - 0
     -
     - 9,912
     - Top flow repairs after the fourth pass
   * - top
     - clock gate copies at their leaves on the fourth pass's tree, setup repair, not taken
     - clock tree
     - -60.3
     -
     -
     -
     -
     -
     - Top flow repairs after the fourth pass
   * - top
     - clock gates planned ahead of their registers at placement and setup repair (3c1d4f7)
     - global route
     - -1.7
     - -1.7
     - 5.0
     - 0
     -
     - 9,891
     - Top flow repairs after the fourth pass
   * - top
     - ECO round 1 on a copy of the fourth pass's routed top (0a52e52), detailed route not run
     - repair and global reroute
     - -76.4 (before)
     -
     - -3.8 (before)
     -
     -
     -
     - Top flow repairs after the fourth pass
   * - slice
     - sixth pass: lead 0, long leaves split, straps at the upper tree, last slew round (b61e088)
     - global route
     - -22.0
     - -133
     - 8.0
     - 0
     -
     - 9,298
     - Slice routing, sixth pass
   * - slice
     - sixth pass, routed, route fix stopped on DRT-1231, ECO swaps, extracted
     - final
     - -52.2
     - -88
     - -0.8 (FF)
     -
     - 4 markers
     -
     - Slice routing, sixth pass
   * - top
     - fifth pass: slew limit on the design, SRAM edge strips cut back (3202374), fifth slice pass's views
     - global route
     - -47.8
     -
     - 5.0
     - 0
     -
     - 9,632 (final)
     - Top routing, fifth pass
   * - top
     - fifth pass, routed, ECO swaps, extracted, sixth slice pass's views
     - final
     - -82.7
     - -374
     - 0.4
     -
     - 0 markers
     - 9,632
     - Top routing, fifth pass
   * - unit
     - flat timing: fifth top pass with four copies of the sixth slice pass
     - flat timing
     - -81.1
     - -701
     - -4.8 (FF)
     -
     -
     -
     - Flat timing
   * - slice
     - seventh pass: ground straps beside their power straps (88bb55c), sixth pass's placement
     - global route
     - -34.3
     - -142
     - 8.5
     - 0
     -
     - 9,287
     - Slice routing, seventh pass
   * - slice
     - rerouting repair on the seventh pass's routed slice, stopped in its route's fifth iteration
     - repair, detailed route not converged
     - +10.1 (on the changed nets' global routes)
     -
     - +8.1
     -
     - 3,546 markers (stopped)
     -
     - Slice routing, seventh pass
   * - slice
     - seventh pass, routed to no marker, ECO swaps, extracted
     - final
     - -35.0
     - -45
     - +3.9 (FF)
     -
     - 0 markers
     - 16,142 (fill included)
     - Slice routing, seventh pass
   * - slice
     - seventh pass with its clock fix: three clock pins moved to a nearer leaf, the two leaves routed again (515cdc2), ECO swaps
     - final
     - -35.0
     - -44
     - +7.6 (FF)
     -
     - 0 markers
     - 16,142 (fill included)
     - Slice routing, clock fix
   * - top
     - sixth pass: gate clock lead planned, calibrated M5/M7 estimate (abe6dca), sixth slice pass's views
     - global route
     - -4.6
     - -5
     - 5.0
     - 0
     -
     - 9,925
     - Top routing, sixth pass
   * - top
     - sixth pass, routed (6 markers), route fix stopped and no ECO round for time, seventh slice pass's views
     - final
     - -90.1
     - -376
     - -3.8
     -
     - 6 markers
     - 9,925
     - Top routing, sixth pass
   * - top
     - sixth pass repaired after routing: route fix, one rerouting ECO round with a marker pass, flavour swaps (98186bf)
     - final
     - -22.4
     - -34
     - 2.3
     -
     - 5 markers (one short)
     - 9,988
     - Top routing, sixth pass repaired after routing
   * - top
     - sixth pass repaired after routing, with the slice pin-edge keep-outs and the clock slew stage (515cdc2), seventh slice pass with its clock fix
     - final
     - -21.2
     - -31
     - 2.4
     -
     - 0
     - 9,988
     - Top routing, slice pin-edge keep-outs and clock slew
   * - slice
     - clean rebuild of 0b9e425 in one make signoff, stopped in the top's clock tree stage
     - final
     - -35.0
     - -44.1
     - +7.6
     -
     - 0 markers
     - 16,142.2 (fill included)
     - Release runs, clean rebuild of 0b9e425
   * - slice
     - release run of 28d1d1d (response FIFO fix of 11158f4)
     - final
     - -20.5
     - -68.4
     - +8.0
     -
     - 0 markers
     - 16,142.2 (fill included)
     - Release runs, release run of 28d1d1d
   * - top
     - seventh pass (RTL ee21d8e), slice pin-edge keep-outs, early slice views from a slice clock tree stage
     - grt
     - -28.7
     - -283
     - 5.1
     - 0
     -
     - 9,482
     - Top routing, seventh top pass to global routing, on early slice views
   * - slice
     - RTL b3c764f (eight fill slots, register-only picks), slice flow unchanged
     - grt
     - -39.8
     - -980
     - 8.8
     - 0
     -
     - 9,870
     - Register block resets and the L2 request rate
   * - slice
     - eighth pass (RTL b3c764f), outline from its own synthesis (131.328 x 170.640 um), slice flow of 49f42ec
     - final
     - -37.2
     - -590.9
     - 8.2
     - 0
     - 0 markers
     - 9,801 (sign-off)
     - Slice routing, eighth pass
   * - top
     - eighth pass (RTL ee21d8e), on the eighth slice pass's views, top flow of 49f42ec
     - grt
     - -3.7
     - -7.7
     - 5.1
     - 0
     -
     - 9,395
     - Top routing, eighth top pass to global routing
   * - slice
     - ninth pass (RTL b3c764f), frozen outline and tie fanout repair, slice flow of 71be5a4
     - final
     - -45.1
     - -924.8
     - 8.0
     - 0
     - 0 markers
     - 9,713 (sign-off)
     - Slice routing, ninth pass
   * - top
     - ninth pass (RTL ee21d8e), on the ninth slice pass's views, top flow of 71be5a4
     - grt
     - -74.5
     - -82.6
     - 5.1
     - 0
     -
     - 9,388
     - Top routing, ninth top pass to global routing
   * - top
     - ninth pass again with the port-fed clock gate step (top flow of 570b378), ninth slice pass's views
     - grt
     - +8.3
     - 0
     - 5.1
     - 0
     -
     - 9,312
     - Top routing, clock gates fed from ports
   * - slice
     - tenth pass (RTL 87f4870), registered writer data and head full-row flag, slice flow of 71be5a4
     - final
     - +2.1 (sign-off -5.6)
     - 0
     - 8.2
     - 0
     - 0 markers
     - 9,879 (sign-off)
     - Slice routing, tenth pass
   * - slice
     - tenth pass, second eco stage aimed at 10 ps (820e883)
     - final
     - +10.2 (sign-off +10.2, PASS)
     - 0
     - 8.2
     - 0
     - 0 markers
     - 9,879 (sign-off)
     - Slice routing, tenth pass
   * - top
     - tenth pass (RTL ee21d8e), on the tenth slice pass's views, top flow of 570b378
     - grt
     - +13.2
     - 0
     - 5.0
     - 0
     -
     - 9,296
     - Top routing, tenth top pass to global routing
   * - top
     - tenth pass routed and repaired on the tenth slice pass's final views: one eco round, its markers routed again in a session of their own, flavour swaps aimed at 10 ps, top flow of b369e75
     - final
     - +1.9 (sign-off +0.2, PASS)
     - 0
     - 5.1
     - 0
     - 0 markers
     - 9,349.9
     - Top routing, tenth top pass, routed and repaired
   * - both
     - flat timing: tenth top pass with four copies of the tenth slice pass
     - flat timing
     - +0.2
     - 0
     - -0.3 (FF)
     -
     -
     -
     - Flat timing
   * - slice
     - tenth pass signed off again with the bench of 043f367
     - final
     - +10.2 (sign-off, PASS)
     - 0
     - 8.2
     - 0
     - 0 markers
     - 9,879 (sign-off)
     - Slice routing, whole sign-off of the tenth pass on the current bench
   * - top
     - tenth pass with hold swaps into the slices, on the tenth slice pass's views written at the clock pin's transition (0a47e87), top flow of 043f367
     - final
     - +1.9 (sign-off +0.2, PASS)
     - 0
     - 0.3 (flow constraints; sign-off 5.1)
     - 0
     - 0 markers
     - 9,349.9
     - Top routing, hold swaps into the slices
   * - both
     - flat timing: tenth top pass with its hold swaps, with four copies of the tenth slice pass
     - flat timing
     - +0.2
     - 0
     - 3.2 (FF)
     -
     -
     -
     - Flat timing
