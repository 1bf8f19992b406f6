Slice routing
=============

First global route
------------------

The chain of Slice clock tree went on to global routing. With the stock 25% layer adjustment,
fifty extra iterations left 9 overflows (M3 1, M5 8) where the depth banks' read data and
write data leave their pins (GRT-0116, and GRT-0704 proposed 16%). At 16% it routed with no
overflow and 843k um of wire. Repair on global-route parasitics took 40 minutes and reached
-158.1 ps, but the database's own report read:

.. code-block:: text

   stage grt
   wns_ps -615.3
   tns_ps -59913
   hold_wns_ps -3.7
   cells 59653

The worst paths ended on the banks' write data. One started at the register of the merge
flag, which selected between merged and plain data for all 512 write-data multiplexers of
both banks: its buffer tree crossed the banks' pin edge with wire slews of 455 and 248 ps.

Write-data select registers
---------------------------

Execute now passes the next bank and merge flag to the tile buffer, which keeps one select
register for each bank and pixel (``take_read_depth``, ``take_execute_depth``), so no select
fans out across both banks. The twelve bench runs pass. The whole chain ran again from
synthesis (RTL of fa329c0, flow of ce8bcc5, 6 threads):

.. code-block:: text

   stage       run time   WNS (ps)   TNS (ps)   hold (ps)   cells    utilization
   synthesis       45 s                                      49,164
   place          466 s     -372.6   -111,917       9.3     53,248   59.7%
   resize         148 s       +9.5          0       9.3     53,323   59.8%
   cts            696 s      +11.0          0       4.9     56,479   62.9%
   grt          2,645 s     -389.8    -65,414       3.9     60,320   64.9%

Setup after the repair of placement went from -42.0 to +9.5 ps. Global routing at 16% left no
overflow on any layer (814k um of wire; M3 62%, M2 54%, M4 50% used). Before repair, global
route parasitics read -369.5 ps at 1,025 endpoints; repair_design fixed 348 slew violations
with 585 buffers, repair_timing reached -72.8 ps (648 endpoints), and hold repair inserted
3,066 buffers to +5.0 ps. Legalization then moved cells by 0.1 um on average and 18.8 um at
most, and the report after the incremental global route reads -389.8 ps.

The loss after repair is in the nets that repair made or changed. Repair timed them on
estimates; the incremental route gave them their real global routes. On the report's
parasitics a BUFx2 drives 47.7 fF with a 306 ps slew into a decompressor lane, and an AO21x1
drives 36.4 fF with a 595 ps slew toward the response FIFO; neither would have passed
repair_design. Violating endpoints on global-route parasitics, by group:

.. code-block:: text

   endpoints   worst (ps)   group
         222       -389.8   bank 1 write data (wd_in)
         154       -355.4   bank 0 write data (wd_in)
          71       -325.8   decompressor lane registers
         109       -294.7   response FIFO registers
           3       -111.6   bank address (addr_in)
          14       -102.0   decompressor control
         128        -16.5   range reducer
          83        -25.6   queue, tracker, tile buffer, clock gate enables

All four groups at the top sit on long wires between the SRAM column on the slice's left edge
and logic placed toward the port edge on the right: fill data and selects into the write-data
multiplexers, and the read-data multiplexer into the response FIFO. The write-data and
read-data paths need either a register next to the banks or the logic that feeds them kept
beside the banks; repair on the routed database (an ECO stage from extracted parasitics)
addresses the slews and the repair nets.

Detailed route and finish
-------------------------

Detailed routing of that global route (10 threads) took 2 h 13 min and 25.2 GB, and
converged to no violation in eleven iterations:

.. code-block:: text

   iteration      0       1       2     3..4     5     6     7    ...   10    11
   violations  43,667  12,858  12,367   ...     288    88    82          1     0

   route violations 0
   [INFO ANT-0002] Found 0 net violations.
   wire length 693k um (M2 to M6), 864,864 vias

Finish filled every empty site (all three flavours offered; with the flops' flavour alone the
filler placer stopped with DPL-0050), extracted the layout and wrote the views in one session
a corner. The final timing on extracted parasitics:

.. code-block:: text

   stage final
   wns_ps -523.4
   tns_ps -123566.6
   hold_wns_ps -0.5

The worst path is the partial-store merge: the read-data select register of the tile buffer
drives, through a 43-load clone, an AO21x1 of the read multiplexer that carries 43.7 fF at a
712 ps slew, on to bank 1's write data. Slews of that size are what repair after global
routing never saw.

Sign-off of the routed slice
----------------------------

The first whole run (signoff 1.6d, all groups, 21 min) passed every check but these:

.. code-block:: text

   OPEN  slack        setup/func/SS -0.52342 ns, 1442 of 22904 endpoints; setup/bist/SS -0.53729 ns;
                      hold/func/FF -0.000542 ns (one scan hop into u_response)
   OPEN  electrical   slew/func/SS: 768 pins over 0.32 ns; port_buffers: bist_mode
   OPEN  ir           drop/VDD 0.56929 % (at most 0.4), drop/VSS 0.523 %, at u_tile_buffer.u_stencil.u_ram
   OPEN  rtl          6695 registers of the RTL have no partner in the final netlist
   figures: synth_cells=49160 die_area_um2=21363 cell_area_um2=9215.7 wire_length_um=6.9338e+05
            power_mw=36.995 setup_slack_ns=-0.53729 hold_slack_ns=-0.000542

Gate-level simulation, equivalence with the synthesized netlist, structure, crossings,
placement, macros, grid, routing, antennas, power, DRC (beyond the classes that stock blocks
break too), LVS (a trace of metal to the cells' pins: the kit has no LVS deck), corners,
parasitics, clocks, SDC, constraints, exceptions, bench, coverage and mutants passed. The
other checks failed only because the open-items list still named them.

- rtl: Yosys gave the flops numbered names, so the comparison with the RTL rests on random
  runs. Synthesis now names flops after their registers (not yet run through the flow).
- bist_mode: the flow holds it by case analysis, and buffer_ports skips such inputs. It needs
  insert_buffer in placement.
- IR: the slice's share is 0.4%. The drop peaks at the stencil array's supply pins on the
  left edge; the cause was not analysed in this run.
- The own checks on the routed netlist: make slice-scan-check and make slice-clock-check-final
  (see below).

A second whole run on the same layout, after the open-items list was brought up to date, was
recorded with --record (runs/signoff.csv):

.. code-block:: text

   SIGNOFF OPEN dsu_slice (not signed off): 23 passed; open: rtl, ir, slack, electrical;
   not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Its lines are in runs/excerpts/slice_signoff.txt. The rtl check's differences all come through
the unpaired registers ("every difference comes through those registers"); equivalence with
the synthesized netlist and gate-level simulation of the bench on the final netlist pass.

Own checks on the routed slice:

.. code-block:: text

   make slice-scan-check         4 chains listed with 11105 flops; the netlist has 11105 scan flops; PASS
   make slice-clock-check-final  insertion 342.4 ps (target 350), skew 65.7 ps (target 80),
                                 SRAMs 263.4 to 304.5 ps; PASS

After this layout the tile buffer's select registers were rewritten bank by bank (4cfc8c2),
because Icarus could not elaborate the loop form and the reset X check failed; the registers and
their logic are the same, and the bench and the X check pass on the new form. The layout above
is of fa329c0.

Repair on the routed database, first try
----------------------------------------

flow/slice/eco.tcl ran once on a copy of route.odb, with the final SPEF as its parasitics
(4 threads). repair_design fixed 162 slew violations with 78 buffers and 13 resized cells;
setup repair took the worst slack on those parasitics from -515.5 ps (1,592 endpoints) to
-322.8 ps (287 endpoints left) with 2,242 resized cells, 49 clones and 621 pin swaps. The run
then ended with exit status 1 after 51 minutes at a peak of 22.2 GB, before writing eco.odb.
Its log was lost: a second copy started by mistake on the same log file truncated it, and that
copy was stopped. The stage where it failed (hold repair, legalization, the incremental global
route or detailed routing) is therefore not known, and the stage is not part of the chain.

Second pass: named flops, registered bist_mode, SRAM straps
-----------------------------------------------------------

The slice ran again from synthesis on the RTL of 95335b7 (bist_mode registered beside the
port ahead of the SRAM multiplexers) and the flow of aee3d70: flops named after their
registers in synthesis, a port buffer on bist_mode by insert_buffer, a hold margin of 10 ps
(was 5), M5 straps at half pitch over the SRAMs, and a second repair round in the global
route stage (8 threads up to global routing):

.. code-block:: text

   stage       run time   WNS (ps)   TNS (ps)   hold (ps)   cells    utilization
   synthesis       61 s                                      49,044 (11,101 of 11,105 flops named)
   place          518 s     -408.9   -139,555       8.4     53,512   59.8%
   resize         119 s      -23.9        -97       8.4     53,617   59.9%
   cts            638 s       -1.4         -1       9.7     57,683   63.3%
   grt          2,882 s     -571.6   -102,514       7.2     61,850   65.9%

Over the SRAMs the new straps raise the M5 straps from 7 to 12 over the stencil array and
from 14 to 24 over each depth bank, and the vias under them from 224 to 312 and from 980 to
1,620 (bank 0).

In the global route stage, the first round's repair reached -218.5 ps on its own estimates
(from -415.2 ps at 2,157 endpoints), and the second, after re-estimating on the incremental
routes, started at -404.3 ps and reached -284.4 ps. The stage report, on the global routes of
every net after the second incremental route, reads -571.6 ps. The second round did not pay
for its 25 minutes. Global routing left no overflow, with M2 at 57% and M3 at 65% of their
capacity, but M5 at 36% and M6 at 30%.

The worst path runs from bank 0's read data through the partial-store merge to bank 1's
write data (bit 56). Its cells are close, but their nets are not:

.. code-block:: text

   net                                  driver                 pins apart     wire cap
   u_tile_buffer.u_bank1.macro_wdata[56] AO21x1 (39, 112)      51 um           43.7 fF
   net7293 (read data, after a buffer)  BUFx2 (35, 60)         71 um (HPWL)    54.4 fF
   net10060 (a select, 49 loads)        BUFx12f (36, 47)       73 um span      59.4 fF, 1.14 ns slew at the far loads

At 0.15 to 0.18 fF/um on M2 and M3 (the flow's layer values), 43.7 fF is 240 to 280 um of
wire for pins 51 um apart, and at 36 to 46 ohm/um it is also some 10 kohm: the global routes
of the nets between the bank pins and the tile buffer run four to five times their length
on M2 and M3, where the pin edge of the SRAM column is crowded, while M5 and M6 are
two-thirds free. Repair on global-route parasitics sizes for routes that the next incremental
route lengthens again. The path itself (SRAM read, two gates, about 60 um to the other bank)
fits the period with room to spare on direct routes, so the remedy is in the routing layers of
those nets (per-layer adjustments that move long vertical runs to M5, or layer assignment of
the nets at the pin edge) rather than in the RTL.

Detailed routing of that global route (12 threads) took 2 h 30 min at a peak of 26.9 GB and
ended at its thirtieth iteration with one marker, a short on M2 between two nets at (35.74,
66.02) um:

.. code-block:: text

   iteration    0       1       2      3     4     5     6  ...  10   ...  18   21..25   26..30
   markers   49,889  16,071  15,355  2,844  978   572   454      175        9       2        1

A scripted stage (flow/slice/route_fix.tcl, make slice-route-fix) takes the nets of the
router's last markers off and routes them again on the routed database, before fill. Its
first run (4 threads) found the one marker on nets net10608 and net10462 and was still in the
router, at 22 GB, after 20 minutes, when it was stopped to keep memory for the top's detailed
route and a CI run beside it; it has not completed yet, so final.odb below is of route.odb.

Finish on the database before that repair (fill, extraction, 2 min) reads on extracted
parasitics WNS -821.4 ps, TNS -164.7 ns and hold -4.2 ps. Sign-off's checks that the first
pass had left open were run on it (signoff run ... --only rtl,ir,slack,electrical, 12 min):

.. code-block:: text

   rtl          passes: 34,684 of 34,696 compare points proved, 12 (decompressor
                depth words) on 20,000 random cycles; before, 6,695 registers had no partner
   ir           drop/VDD 0.45129 % and drop/VSS 0.44229 % (at most 0.4), at the stencil
                array's pins (9.44, 60.48); 0.57% and 0.52% before the SRAM straps
   slack        setup/func/SS -0.82135 ns, bank 0 rd_out[56] to bank 1 wd_in[56], 2,085 of
                22,934 endpoints; TT -0.568 ns; FF -0.415 ns;
                hold/func/FF -0.004187 ns on 10 endpoints (l2_response_data into the fill slots)
   electrical   port_buffers passes (bist_mode has its buffer); slew/func/SS 640 pins over
                0.32 ns (worst 1.212 ns), capacitance 3 pins over 46.08 fF

The RTL comparison now pairs the registers and passes, and the port buffer is in place. The
drop inside the slice fell by a fifth with the SRAM straps and is still over its share. Setup
is worse than in the first pass, on the same bank-to-bank merge nets, and hold at the fast
corner misses by 4.2 ps on ten response registers despite the 10 ps margin of repair.

runs/slice_routed_pass2.png is this layout after fill; the denser M5 straps stand over the
SRAM column on the left edge.

Whole sign-off of the second pass
---------------------------------

The whole run (signoff 1.6d, -j 4, 51 min beside the top's detailed route) on that layout
was recorded with --record (runs/signoff.csv); its lines are in
runs/excerpts/slice_signoff_pass2.txt:

.. code-block:: text

   SIGNOFF FAIL dsu_slice (not signed off): 21 passed; failed: routing, lvs, clocks;
   open: ir, slack, electrical

   FAIL  routing   rules/Short/M2 and shorts: net10462 to net10608 on M2 at 35.793 66.033 um
   FAIL  lvs       shorts: the same
   FAIL  clocks    port_skew/func/SS/clk 0.056203 ns (at most 0.04715), l2_response_data[107]
                   clocked at 0.3953 ns against the port registers' mean of 0.3391 ns,
                   193 of 4,154 port registers over
   OPEN  slack     setup -0.82135 ns (SS), hold -0.004187 ns (FF)
   OPEN  ir        drop/VDD 0.45129 %, drop/VSS 0.44229 % (at most 0.4)
   OPEN  electrical  slew/func/SS 640 pins over, capacitance 3 pins over
   figures: synth_cells=49044 cell_area_um2=9411.3 wire_length_um=7.2866e+05 power_mw=37.113
            setup_slack_ns=-0.82135 hold_slack_ns=-0.004187

The three failures were not on the open-items list when the run started and are there now.
The short is the router's last marker, which the route-fix stage was written for. The port
skew is new in this pass: the response data registers sit about 56 ps late on the tree, and
the ten hold misses at the fast corner start at the same registers. rtl, equiv, gatesim,
crossings, DRC (beyond the classes that stock blocks break too), coverage, mutants, power,
macros, bench, corners, parasitics, SDC, constraints and exceptions passed.

Third pass: merge from the written bank
---------------------------------------

A partial store reads and writes one entry, and the entry's bit 0 chooses the bank for both.
Each bank's merge still took the read select of both banks, so every bit of bank 0's read
data also ran to bank 1's write data, across the pin edge of the SRAM column (27 um for bank
0 to bank 1, 66 um for bank 1 to bank 0). From 838f0d4 each bank's merge takes its own read
data. The twelve bench runs and the reset X check pass; with the other bank's data taken
instead, nine runs fail. The flow of 818221a also drops the second repair round at global
routing and lowers the skew goal of the leaf balancing from 45 to 30 ps, for the port
registers' 47 ps allowance.

.. code-block:: text

   stage       run time   WNS (ps)   TNS (ps)   hold (ps)   cells    utilization
   synthesis       71 s                                      48,785
   place          439 s     -426.4   -162,632       9.5     53,133   59.6%
   resize         159 s      -23.0        -74       9.5     53,257   59.7%
   cts            660 s      -13.5        -25       9.7     57,167   63.2%
   grt          1,550 s      -96.7     -1,386       8.5     58,830   63.9%

Global routing took 2 minutes (9 min 46 s before) for 703k um of wire (843k um in the first
pass), with no overflow, M2 at 48%, M3 at 57%, M5 at 28% and M6 at 19%. Repair after it found
46 slew violations (452 in the first pass) and 1,042 setup endpoints, and the stage ends at
-96.7 ps against -571.6 ps in the second pass. The worst path now runs from a fill slot
register through the fill data select to bank 1's write data.

Detailed routing (12 threads) converged in eight iterations, in 75 minutes at a peak of
26.8 GB (second pass: 30 iterations, 2 h 30 min, one short left):

.. code-block:: text

   iteration    0       1       2      3    4    5    6    7    8
   markers   26,792   7,834   6,831   548   85   35   31   31    0

On the extracted parasitics of route.odb, as the repair stage reads them, the routed slice
reads WNS -104.1 ps at the slow corner and hold +2.9 ps at the fast one (-821.4 ps and
-4.2 ps in the second pass). Repair then found 27 slew violations, 581 setup endpoints and 30
hold endpoints, and held 56,149 cells in place while 1,478 nets lost their wires for routing
again. The first run of the repair stage stopped in its detailed route with DRT-1231 on the D
pin of a tile-buffer flop that repair had not touched (take_read_depth[4], pin D). From
c946b61 and 8fe78eb the stage allows congestion in its global route and is meant to route
again with that pin's net taken up, but its second run stopped the same way, after the same
repair (setup -52.1 ps and hold +10.1 ps on the extracted parasitics of the unchanged nets,
30 hold buffers): the router's message did not reach the stage, so the retry never ran. The
repair stage therefore has no database yet, and the third pass has no finish, GDS, views or
sign-off run.

From a55a81b the ECO's route is a stage of its own (flow/slice/eco_route.tcl), which make
runs again with the pin from the log on a list whose nets lose their wires. Its first try
stopped on the same pin; the second took that pin's net (_30631_) up, got through the first
iteration (12,546 markers) and stopped about 35 minutes in on the SE pin of
u_writeback.u_reducer.reduced_min[63]; the third, with both nets taken up, was still running
when this record was written. Since the pins come one at a time, from b128dbe the last try
routes every signal net again from the new global route, which the route stage does without
meeting DRT-1231.

The third try (recipe of a55a81b, both listed nets taken up) routed in eight iterations, 43
minutes at 25.8 GB, and wrote eco.odb with no marker:

.. code-block:: text

   iteration    0       1       2      3    4    5    6    7
   markers   12,458   1,843   1,437   71    7    6    6    0

Its session then exited with status 1 after writing the database, with no error in its log,
so make stopped; the database holds every net routed, and the chain went on from it with
make -o build/dsu_slice/eco.odb (route fix with no marker, finish, views, GDS). The final
database on extracted parasitics reads worse setup than the routed one it started from:

.. code-block:: text

   database              WNS (ps)   TNS (ps)   hold (ps)
   route.odb              -104.1                  +2.9     (repair stage's reading)
   eco.odb, final.rpt     -166.2    -19,553       +8.8

   make slice-clock-check-final: insertion 324.5 ps, skew 59.1 ps, SRAMs 239.8 to 254.8 ps

Repair sized for the nets it changed with no wire on them, and the incremental route, which
started at 12,458 markers among the kept wires, lengthened them again. The worst path now
runs from the decompressor's row_valid register through a select of 39 and 73 loads and the
fill data multiplexers to bank 1's write data (wd_in[94]); bank 1 is clocked 83 ps ahead of
that register. So the repair stage as it stands costs 62 ps of setup for 5.9 ps of hold, and
the next pass needs the fill select and the SRAMs' clock lead looked at, not more repair.

Sign-off's timing and electrical checks on that layout (signoff run ... --only
slack,clocks,electrical, -j 10; the whole run below repeats these lines):

.. code-block:: text

   slack        setup/func/SS -0.16622 ns, row_valid to bank 1 wd_in[94], 278 of 22,934
                endpoints; setup/func/TT -0.012218 ns on one endpoint; setup at FF and hold
                at every corner pass (50 of 54 items)
   electrical   slew/func/SS 254 pins over 0.32 ns (worst 0.667 ns, in the tile buffer), 640
                in the second pass; capacitance passes
   clocks       port_skew passes (56 ps against 47 ps in the second pass); clock slew at TT
                60.605 ps at one pin, u_response.fifo[683] (at most 60); 12 of 15 items pass

Hold, which the second pass missed by 4.2 ps at FF, now passes everywhere, and so does the port
skew of the response registers, with the leaves balanced to 30 ps.

Whole sign-off run of the third pass
------------------------------------

The whole run was made on a kept copy of the third pass's final database, GDS and
synthesized netlist (``signoff run signoff/dsu_slice.toml -D slice_build=build/slice_r3``,
signoff 1.6d, 15 minutes; lines in runs/excerpts/slice_signoff_pass3.txt). Its bench,
equivalence and coverage checks read the RTL of 838f0d4; its rtl and mutants checks started
after bf3c918 had changed the slice RTL in the working tree, so they ran on that RTL.

.. code-block:: text

   SIGNOFF FAIL dsu_slice: 21 passed; failed: routing, lvs, record;
                open: ir, slack, clocks, electrical
   routing, lvs   pass on the layout; they fail only because open-item rows for the second
                  pass's M2 short still stood ("nothing fails under the pending row")
   drc            pass (25,279 markers in 13 rules that stock blocks break too, not judged;
                  45 of 221 windows)
   slack          setup -166.2 ps (SS) on 278 endpoints, -12.2 ps (TT) on one; hold passes
   electrical     slew: 254 pins at SS, 210 at TT, 220 at FF
   clocks         clock slew 60.605 ps at TT at one flop (60 allowed)
   ir             VDD 0.567% at a metadata valid flop (20.7, 7.3), VSS 0.442% at the stencil
                  array, against 0.4%
   power          36.6 mW at the virus window
   record         the figures differ from the second pass's record in runs/signoff.csv
                  (this run was made without --record)

The worst VDD spot moved from the stencil array (0.45% in the second pass) to the band of
cells right of the metadata array's halo, where the core's M5 straps stop at the halo and
the rails are fed from one side only. The fourth pass (pdn.tcl after bf3c918) adds M5 pairs
in that band, one core pitch wide from the metadata array's halo up to the depth bank's, and
gives the stencil array a macro grid of its own with M5 pairs every 1.344 um.

Fourth pass: replicated write-data selects
------------------------------------------

The third pass's worst path began at the decompressor's row_valid register, which selected
between a decompressor row and fill data on all 512 write-data bits of both banks. From
bf3c918 sixteen replicated registers, one for each bank and pixel, take the next values of
the expand request and of the owner's entry, and the synthesis script keeps them from being
merged (16 kept, 48,622 cells). The flow now repairs setup on the routed database by sizing
only, adds the M5 pairs beside the metadata and stencil arrays, and gives the stencil array its
own macro grid.

In that first try the copies sat in the fill engine, outside the tile buffer's fence, and were
placed beside it, far from their loads:

.. code-block:: text

   stage    WNS (ps)   worst path
   cts        -40.4    fill slot select to bank 1 wd_in[88]
   grt       -220.4    select_replica (bank 0, pixel 4) to bank 0 wd_in[133], through a BUFx2
                       with 32 loads and 580 ps of slew; slews up to 748 ps on such nets

From 13dcf5f the fill engine gives the next bank select (expand_bank_next), the tile buffer
holds the copies inside its fence, and slew is repaired once more after hold repair at
global routing and in the repair stage. With one copy's bank ignored for one pixel, nine of
the twelve bench runs fail.

The pass on 13dcf5f, with the repair stage of 32432c4 (flavour swaps only, no reroute; see
Top routing, Repair on the routed top), and 12 threads for detailed routing:

.. code-block:: text

   stage        run time   WNS (ps)   TNS (ps)   hold (ps)   cells    utilization
   synthesis        56 s                                      48,850
   place           454 s     -412.2   -119,226      10.1     53,504   59.8%
   resize          113 s       -4.1         -4      10.1     53,622   59.8%
   cts             705 s       +1.3          0       9.6     57,846   63.4%
   grt           1,563 s      -56.5       -732       8.2     59,880   64.3%
   route         4,514 s      -97.2                  -0.1              (extracted, as the repair reads it)
   eco             115 s      -85.3       -595       0.2               519 cells to SL, 2 slower

   detailed route: 35,270, 9,609, 8,371, 817, 121, 29, 11, 11, 0 markers, peak 25.5 GB
   make slice-clock-check-final: insertion 328.4 ps, skew 61.8 ps; PASS
   make slice-scan-check: 4 chains, 11,121 flops, every chain shifts; PASS

Global routing gained 40 ps on the third pass, and the select registers now sit beside
their loads. The worst path of the routed slice runs from a take_read_depth select register
through the partial-store merge to bank 0's write data. The route's session again exited
with status 1 after writing route.odb, with no error in its log, as the ECO route of the
third pass did; the database loads, and 58,192 of its 58,194 nets have wires (the two others were not
looked at), and the chain went on with make -o. The stage's standard output now goes to
logs/STAGE.out instead of being dropped.

Whole sign-off run of the fourth pass
-------------------------------------

``signoff run signoff/dsu_slice.toml -j 6 --record`` on the fourth pass took 21 minutes
(lines in runs/excerpts/slice_signoff_pass4.txt, figures in runs/signoff.csv):

.. code-block:: text

   SIGNOFF OPEN dsu_slice: 23 passed; open: ir, slack, clocks, electrical
   slack        setup/func/SS and setup/bist/SS -85.263 ps, take_read_depth[4] to bank 0
                wd_in[158], 28 of 22,966 endpoints; TT and FF pass; hold passes (+0.2 ps)
   electrical   slew: 431 pins at SS, 142 at TT, 137 at FF, worst 405 ps (667 ps in the
                third pass)
   clocks       clock slew 85.953 ps at TT at u_fill.u_decompressor.row_index[0], 3 pins
   ir           VDD 0.392% (passes), VSS 0.525% at clkbuf_4_1__f_clk_regs (42.552, 11.88)
   drc, lvs, routing, equiv, rtl, gatesim, bench, coverage, mutants, power (36.7 mW): pass
   mutants      4 survivors (the third pass had 6)

The band straps took the worst VDD spot from 0.567% to under the share. The VSS spot sits at
one of the tree's BUFx24 buffers. The IR maps runs/dsu_slice_ir_vdd.png and
runs/dsu_slice_ir_vss.png are drawn from this run's tables by ``make ir-map-dsu_slice``
(scripts/ir_map.py), with the scale's top at the 0.4% share.

Findings on the fourth pass for the next slice pass
---------------------------------------------------

The slice's global routing stage (flow/slice/grt.tcl) repairs first and starts its
incremental route only afterwards, as the top's stage did (see Top routing, Second top pass).
A probe in a scratch copy ran the top's arrangement on the fourth pass's tree database:
repair inside the incremental route, two rounds. It read -69.4 ps after the first round and
-55.6 ps after the second, against -56.5 ps from the stage as committed, so the order does
not explain the slice's setup miss and the stage was left as it is.

The worst routed path (sign-off, func, SS) starts at take_read_depth[4], whose select fans
out to 33 and then 32 loads, and ends at bank 0's wd_in[158] through an AO221 that drives
29.5 fF (201 ps). Bank 0's clock pin is reached at 263 ps, 82 ps before the launching
register's 346 ps, where the tree's SRAM lead was set to 40 ps ahead of the registers'
median (flow/slice/clock_balance.tcl). The lead that the banks' read paths need and the write
data's loss to it are to be weighed in the next pass; this was read from the report only.

Merge select copies (0f69271), taken back
-----------------------------------------

We gave each bank, pixel and byte its own copy of both merge selects (take_read_depth and
take_execute_depth), so that each register drove the multiplexers of 8 write-data bits
instead of 32 (128 registers, 32 before). The bench passed all twelve runs, and with the
read copy of one byte held at 0, test=random and test=evict fail. Detailed placement with
the cell padding then crashed on every try (signal 11 in PlacementDRC::checkPadding), also
when it followed an unpadded pass on a saved database, so that run legalized without
padding.

.. code-block:: text

   stage    WNS (ps)   TNS (ps)   worst path
   resize      -23.7       -950   queue head_depth_mask to a take_read copy's D input
   cts         -26.0     -1,435   queue head_stencil_mask to the take_read copies of bank 1
   grt        -135.3     -8,693   fill writer_slot[0] to bank 1 wd_in[93]; a BUFx12f at
                                  (64.1, 61.8) um drives 33.8 fF to multiplexers beside
                                  bank 0 at y 143 um, 113 ps of wire and 340 ps of slew

The copies' next-value logic from the queue head now fanned out to four times as many
registers and took the worst paths before the tree, and at global routing the fill data into
bank 1 read 79 ps worse than the fourth pass, through bank 1 multiplexers placed beside bank
0. The take_read paths into the write data left the twenty worst. The run was stopped at
global routing, and the RTL and the place stage went back to 13dcf5f and 32432c4.

Fifth pass: slew margin at global routing
-----------------------------------------

The fourth pass left 431 pins over the 320 ps slew limit at SS after detailed routing,
although the global routing stage had repaired slew on its own estimate just before. From
1bccbe1 both slew repairs of that stage work to a 25% margin (240 ps), so that the routed
wires' extra load still leaves the pins under the limit. The RTL is 13dcf5f, and everything
up to the clock tree repeats the fourth pass exactly.

.. code-block:: text

   stage        run time   WNS (ps)   TNS (ps)   hold (ps)   cells    utilization
   synthesis        40 s                                      48,846
   place           341 s     -412.2   -119,226      10.1     53,504   59.8%
   resize          156 s       -4.1         -4      10.1     53,622   59.8%
   cts             540 s       +1.3          0       9.6     57,846   63.4%
   grt             970 s      -45.9       -801       8.2     60,109   64.5%
   route         3,967 s                                             (0 markers)
   eco             107 s     -88.7       -566       0.7               688 cells to SL
                                                                      (-100.9 ps before)

   detailed route: 36,323, 9,868, 8,538, 834, 174, 53, 40, 18, 17, 17, 8, 8, 0 markers,
                   peak 25.3 GB at 12 threads
   make slice-clock-check-final: insertion 325.4 ps, skew 59.1 ps; PASS
   make slice-scan-check: 4 chains, every chain shifts; PASS

``signoff run signoff/dsu_slice.toml -j 6 --record`` on this pass (lines in
runs/excerpts/slice_signoff_pass5.txt, figures in runs/signoff.csv):

.. code-block:: text

   SIGNOFF OPEN dsu_slice: 23 passed; open: ir, slack, clocks, electrical
   electrical   slew: 27 pins at SS, worst 333.6 ps; TT and FF pass (fourth pass: 431, 142
                and 137 pins, worst 405 ps)
   slack        setup/func/SS and setup/bist/SS -88.7 ps, take_read_depth[4] to bank 0
                wd_in[158], 30 of 22,966 endpoints (fourth pass: -85.3 ps on 28); hold passes
   clocks       clock slew 85.58 ps at TT at u_fill.u_decompressor.row_index[0], 3 pins
   ir           VDD 0.392% (passes), VSS 0.526% at clkbuf_4_1__f_clk_regs
   mutants, bench, gatesim, drc, lvs, routing, equiv, rtl, coverage, power (36.7 mW): pass

The margin took the slew misses from 431 pins to 27 and cleared them at TT and FF. Setup
did not move: global routing read 10.6 ps better, and the routed slice 3.4 ps worse on the
same path. That path leaves the take_read_depth register through three buffers with 100 to
186 ps of wire slew before its 32-load select buffer, and its AO221 then drives 28.4 fF
(98 ps) toward the bank's pin edge. Bank 0's clock pin is reached at 260.3 ps against the
launching register's 345.1 ps, so the write data loses about 85 ps to the SRAM clock lead.
Read from the final database, the banks' own read paths keep +172 ps (bank 0) and +289 ps
(bank 1) of setup slack at SS, so the lead buys them nothing that they need.

runs/slice_routed.png was this pass's layout (now the seventh pass's). The IR maps runs/dsu_slice_ir_vdd.png and
runs/dsu_slice_ir_vss.png are drawn from this run by ``make ir-map-dsu_slice``.

Findings on the fifth pass for the next slice pass
--------------------------------------------------

A probe in a scratch copy ran the fifth pass's flow from placement to global routing with
the SRAMs clocked with the registers' median instead of 40 ps ahead of it
(slice_sram_clock_lead 0), at the same thread counts:

.. code-block:: text

   stage   lead   WNS (ps)   TNS (ps)   hold (ps)   cells    hold buffers
   cts      40       +1.3          0        9.6     57,846
   cts       0       +2.5          0        9.5     57,798
   grt      40      -45.9       -801        8.2     60,109   1,767 (1,678 endpoints)
   grt       0      -23.6       -204        3.4     61,613   2,090 (3,241 endpoints)

With the lead gone the worst write into a depth bank reads -9.7 ps at global routing (fill
slot select into bank 1), and the worst path moves into the decompressor's plane lanes
(-23.6 ps) and the queue head's merge selects (-16.7 ps). Hold repair takes twice as many
endpoints and 323 more buffers. The flow from the commit after 9b09651 sets the lead to 0.
This was measured to global routing only: the routed slice, its hold at the fast corner and
its sign-off have not been run with it, and the fifth pass's figures above come from the
40 ps lead.

Sixth pass: lead 0, split leaves, straps at the upper tree
----------------------------------------------------------

This pass routes the slice with the SRAMs clocked with the registers (lead 0, f2fe9c7) and
with four changes of 2a83177 and b61e088 aimed at the fifth pass's other misses:

- Clock slew. The decompressor's output leaf drove 25 registers spread over 53 um from one
  BUFx24 and read 85.6 ps of clock slew at TT. After the tree is built, every leaf whose
  registers span more than 40 um now gets a twin buffer fed from the same net, and each
  buffer takes half of the registers and moves to their middle (27 leaves on this tree).
- VSS drop. The fifth pass's worst VSS point was an upper buffer of the register tree
  (clkbuf_4_1__f_clk_regs) next to a dummy clock load. Every ungated upper buffer of the
  tree now gets a short M5 pair midway between the core straps, 10.8 um long so that it
  meets two M6 pairs (52 strap shapes, vias added by pdngen on the existing grid).
- Slew. A placement repair buffer (BUFx2) drove 23 of the tile buffer's write-data
  multiplexers and read 298 ps at their pins on the global route's parasitics after the
  incremental route, above the 240 ps that the repair had left, and 334 ps routed. A last
  repair_design round now runs on the incremental route (7 nets on this pass).
- Hold in flat timing. The routed ECO keeps 8 ps of hold at the fast corner, the largest
  shift that flat timing found inside a slice copy (see Flat timing).

The chain order written at placement is now kept in scan_chains_place.txt, since the tree
stage rewrites scan_chains.txt and could not run a second time on it. The first try of this
pass stopped there.

.. code-block:: text

   stage        WNS (ps)   TNS (ps)   hold (ps)   cells    utilization
   place          -412.2   -119,226      10.1               (as the fifth pass)
   resize           -4.1         -4      10.1               (as the fifth pass)
   cts              +2.5          0       9.6     57,775   63.4%
   grt             -22.0       -133       8.0     61,493   65.0%
   route          30 iterations: 29,748, 9,756, 8,689, 920, 242, 131, 99, 82, 47, 43,
                  25, 24, 24, then 4 markers to the end; peak 26.5 GB at 12 threads
   route fix      stopped with DRT-1231 at u_queue.entry[612]/SE, route.odb goes on
                  with its 4 markers
   eco            -70.8 ps and -4.0 ps of hold before; 695 cells to SL, 274 slower
   final          -52.2      -88       -0.8     (extracted, slow and fast corners)

   make slice-clock-check (tree stage): insertion 312.9 ps, skew 48.9 ps; PASS
   make slice-clock-check-final: insertion 342.7 ps at bank 0's clock pin, skew 57.3 ps; PASS

Global routing read -22.0 ps (fifth pass -45.9 ps, lead-0 probe -23.6 ps), and the routed,
extracted slice -52.2 ps with TNS -88 ps, against -88.7 ps and -566 ps on the fifth pass.
The worst path has left the depth banks' write data. At global routing it runs from the
decompressor's slope register through the plane adder of lane 3 into its gated
plane_depth register, whose clock arrives 80 ps before the launching register's (5% OCV on
a 330 ps tree, part of it given back by pessimism removal).

The four markers are M2 and M3 spacings between two of the decompressor's gated clock nets
and the supply via stacks at x = 50.2 um, y = 92.9 to 96.6 um. The route fix reroutes the
nets of the markers, and its first try stopped with DRT-1231 on a scan enable pin that the
kept wires left without access. From f4e534c the stage destroys the wires of the net that
the router names and starts again, up to four times. A first trial of that on this pass's
database was lost, because it ran beside the top's detailed route and had to give way for
memory. A second trial destroyed the wires of net10633 (the scan enable net of
u_queue.entry[612]) and started the route again. It was still routing when this record was
written, so its outcome is not known, and this pass keeps its 4 markers.

Hold at the fast corner fell to -0.8 ps: flavour swaps alone do not reach the 8 ps target
with the SRAMs' 55 ps input hold now met at lead 0. The ECO's log also printed -1,096 ps of
setup after its hold swaps, while the extracted final database reads -52.2 ps. A rerun of
the stage in a scratch folder printed the same line, while report_checks in that session
read -52.2 ps, and a fresh session on eco.odb with route.spef reads -52.2 ps from
worst_slack too. The line comes from the timer's state in the stage's own session after the
swaps, not from the database; which path it counts was not traced.

Seventh pass: ground straps beside their power straps, and a rerouting repair tried
-----------------------------------------------------------------------------------

This pass takes the sixth pass's setup-repaired placement (resize.odb, whose inputs are
unchanged) and runs the tree, global routing, detailed routing and the later stages again
with the slice flow of ce077f9 (the tree and routing stages ran before its last commits,
whose changes they do not read):

- The short M5 pairs at the upper clock tree keep the core's order, VSS to the left of VDD,
  with the ground strap 2.7 um from the core's (88bb55c). On the sixth pass the ground strap
  landed 24 nm beside a core VSS strap, which made 2 'M5 may not bend' markers and left VSS
  at 0.512%.
- The route fix destroys the wires of the net that DRT-1231 names and routes again
  (f4e534c, and the pin now read from the router's ERROR line). It had nothing to do on
  this pass: detailed routing ended with no marker.

.. code-block:: text

   stage        WNS (ps)   TNS (ps)   hold (ps)   cells    utilization
   cts              +2.5          0       9.6     57,775   63.4%   (as the sixth pass)
   grt             -34.3       -142       8.5     61,401   65.0%
   route          12 iterations: 38,036, 10,442, 8,934, 797, 155, 67, 39, 30, 19, 12, 11,
                  11, 0 markers; 88 min, peak 25.7 GB at 12 threads
   route fix      no marker, route.odb goes on as it is
   eco            -93.5 ps and -3.6 ps of hold before; 823 cells to SL, 213 slower
   final          -35.0       -45       +3.9     (extracted, slow and fast corners)

   make slice-clock-check-final: insertion 333.3 ps at bank 0's clock pin, skew 67.7 ps; PASS
   make slice-scan-check: 4 chains, 11,121 flops, every bit through; PASS

The moved straps changed global routing (-34.3 ps against -22.0 ps), and the routed slice
read -93.5 ps before its flavour swaps, against -70.8 ps on the sixth pass. The swaps left
-35.0 ps on 4 endpoints (sixth pass: -52.2 ps on 17): the fill engine's writer_slot select
into bank 1's write data, and lane 3's plane registers. Hold ends at +3.9 ps at the fast
corner, positive but under the 8 ps that flat timing asks inside a slice.

Rerouting repair, tried and left out of the chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

flow/slice/eco_reroute.tcl (make slice-eco-reroute) repairs on the extracted layout, routes
the nets it changed again with the shared procedures of flow/reroute.tcl, and would hand its
database to the flavour swaps. Trials on the sixth pass's routed database, without the
detailed route:

.. code-block:: text

   parasitics source of the changed nets     result
   none (wire load, EST-0027)                 repair_design 115 buffers; setup +9.9 ps and
                                              hold +8.0 ps with the changed nets' wires left out
                                              (-19.9 / -10.8 ps with every net on global routes)
   global_routing or detailed_routing         RSZ-0074 in repair_design: no tree from the
                                              kept global route of a metadata net; stage stops
   global_routing, sizing and pin swaps only  setup +10.1 ps, hold +8.0 ps: 69 cells sized up,
   (no buffering, no slew repair)             177 flavour swaps, 85 pin swaps, 6 hold buffers

A new global route does not help: global_route skips nets that have wires. On this pass's
routed database the last form read +10.1 ps of setup and +8.1 ps of hold (90 cells sized
up, 202 flavour swaps, 81 pin swaps, 116 hold buffers, 554 nets to route again). Its
detailed route then worked like a full one, about ten minutes an iteration at 27 GB:

.. code-block:: text

   iteration    0      1       2      3      4 (at 90%)
   markers    9,408  2,062  11,178  3,842  3,546

Of the 3,842 markers after iteration 3, 547 were M1 spacings, which the signal route on M2
and above does not clear by itself; they point at the legalized new and sized cells. The
stage was stopped for time, and eco.odb is built from the flavour swaps on route_fixed.odb
as on the sixth pass (ce077f9). What the route would have converged to, and the routed
timing of the repair, are not known.

Whole sign-off of the seventh pass (``signoff run signoff/dsu_slice.toml -j 3 --record``,
runs/excerpts/slice_signoff_pass7.txt): routing, DRC, IR, hold, LVS, macros, gate-level
simulation, mutants and coverage pass. IR reads VDD 0.351% and VSS 0.316% (2.46 and
2.21 mV) on the power virus of badfe0c, at 42.2 mW; the ground straps beside their power
straps took VSS from 0.512%. Open: setup -35.0 ps at SS (24 endpoints, TNS -220 ps) and 3
pins over the slew limit at SS (349.7 ps worst). The run ended at SIGNOFF FAIL: the pending
rows for routing, IR and DRC still described the sixth pass, and 3 register clock pins read
60.5 ps of clock slew at TT against 60 ps (u_fill.u_decompressor.row_index[0] the worst),
where the sixth pass passed. The rows were then brought to this pass, with one for the
clock slew, and the run was not repeated. runs/slice_routed.png is this pass's layout.

Clock slew of the seventh pass, and its repair stage (not run to its end)
--------------------------------------------------------------------------

The three clock pins over the limit, u_fill.u_decompressor.row_index[0] to [2], hang on the
decompressor output clock's leaf 6 (BUFx24, 14 loads). Its driver stands at y = 102.9 um and
the three registers at y = 74.5 to 77.2 um, 26 to 29 um away, while its other loads lie
within a few um. The buffer's own output slew is 15.4 ps at TT; the wire takes it to 60.5 ps
at the far registers, so a flavour swap of the buffer cannot clear it.

flow/slice/clock_fix.tcl (make slice-clock-fix) reads the routed database with its
extracted parasitics at the typical corner, moves each register clock pin over 57 ps (the
60 ps limit less 3 ps) to the nearest leaf behind the same gate, and routes the two leaves
again. On the seventh pass it found the three pins (60.5 to 60.8 ps on the route's
parasitics) and chose leaf 7, whose driver lies 15 to 17 um from them. Its detailed route was
stopped twice: once by a memory guard while the top's ECO route ran beside it (18.7 GB at
four threads), and once for time. The stage stands outside the chain, and the seventh pass's
slice keeps its three pins at 60.5 ps.

Clock fix, run to its end
-------------------------

The first full run of make slice-clock-fix (eight threads, alone on the machine) moved the
three pins to leaf 7 and routed for 70 minutes. DRT-1231 restarted the route once (the router
then took the wires off net _35309_). The route then stayed at 588 markers from its fifth
iteration to its thirtieth, and the stage stopped on its own marker check. Every marker was
a metal spacing on M1, M2 or M3 with one of the 134 nets that carry the clock tree's
non-default rules (CTS_NDR_0 to 63, double spacing), beside rails, pins and other nets. The
slice's own route had ended with no marker, and sign-off's DRC had passed the same wires. So
reading the routed layout back, the router holds those wires to the rules' double spacing,
which it had not done when it routed them.

The stage now takes the non-default rules off every net before it routes. The wires stay where
they are, and sign-off's DRC judges them by the kit's rules. The second run (flow of 515cdc2,
eight threads) routed to no marker in 14 minutes: 26 markers after iteration 0, none after
iteration 1; peak 24.2 GB. The stage is back in the chain: eco.tcl reads clock_fixed.odb and
its extraction.

.. code-block:: text

   stage          run time   result
   clock fix        14 min   3 pins moved from leaf 6 to leaf 7; 26, 0 markers
   eco (swaps)     2.3 min   822 setup swaps, setup -35.0 ps; 211 hold swaps, hold +7.6 ps
   final                     WNS -35.0 ps, hold +7.6 ps
   make slice-clock-check-final: insertion 333.3 ps, skew 67.7 ps; PASS

Whole sign-off of the seventh pass with its clock fix (``signoff run signoff/dsu_slice.toml -j 10
--record``, 17 min, runs/excerpts/slice_signoff_pass7_clockfix.txt) ends at SIGNOFF OPEN, 27
checks passed, with slack the only open row. A first run on the same layout failed on two
rows, clocks and electrical: nothing now fails under them, and sign-off asks for such rows to
go. They were removed and the run was made again.

.. code-block:: text

   slack        setup -35.0 ps at SS on 23 endpoints (TNS -240.5 ps), writer_slot[0] into bank 1's
                wd_in[228]; hold +7.6 ps at FF, +16.1 ps at TT, +29.4 ps at SS
   clocks       clock slew 31.5 ps at TT (was 60.5 ps on 3 pins); port skew 22.7 ps at FF
   electrical   slew 311.9 ps worst at SS against 320 ps (was 349.7 ps on 3 pins)
   ir           VDD 0.351%, VSS 0.315% against 0.4% (power virus of badfe0c, 42.2 mW)
   routing, drc, lvs, gatesim, mutants, coverage, macros: pass

The three slew pins at SS (worst u_fill.u_decompressor.row_depth[57]/SI) cleared without a
repair aimed at them. Why was not traced: the flavour swaps ran on the clock-fixed layout's
parasitics (822 setup and 211 hold swaps), and no path was compared pin by pin with the
earlier run. Hold at FF went from +3.9 to +7.6 ps, which covers the 4 to 6 ps by
which flat timing reads hold inside a block worse than the block alone.
