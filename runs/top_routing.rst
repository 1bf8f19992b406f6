Top routing
===========

The top was taken from placement to global routing on early slice views, a timing model and
abstract written one corner a session from the slice's clock-tree database of Slice clock
tree (same outline and pins as the routed slice; the routed slice's 1,327 pins match them).

Congestion at the hier-Z SRAMs
------------------------------

The overflow of Top placement sat along the lower edge of the two hier-Z SRAMs, at y = 229 to
241 um. About 2,200 nets cross y = 232 um there: the upper slices' responses and L2 data, the
request bus, the response port and the SRAMs' own data. At that height only the two 11.3 um
lanes beside the SRAMs and M5/M7 over them carry those nets, since the SRAMs block M1 to M4;
the lanes also held cells, and the SRAMs' read pins were at their lower end.

.. code-block:: text

   change                                                  check after placement (5 iterations)
   56 um spine, SRAMs as before                            1,834 overflowed tiles, overflow 2,804
   56 um spine, SRAMs turned (MX, R180), no rows beside     1,019 tiles, overflow 1,417
     (full global route, 50 iterations: 598 left, M3 152, M5 252, M7 171, 59 min)
   68 um spine, SRAMs turned                               0, and 0 at the global route stage (30 s)

The die is now 324.9 x 343.4 um (was 312.9 x 343.4, 3.8% more area). The first detailed route
stopped with DRT-0255 on the way-0 SRAM's read pins: their guides ran on M4 in the thin strip
where the SRAM's upper edge cuts a routing cell. M2 to M4 routing blockages now cover the 2 um
keep-out strips above and below both SRAMs; global routing again had no overflow, and no M2 to
M4 guide lies in either strip.

runs/unit_placed.png, the picture in the README, is this placement of the top on the 68 um
spine, with the hier-Z SRAMs in their pocket at the upper end.

Scan and clock tree
-------------------

Flops become scan flops in the floorplan (13,208), and are stitched after global placement:
four clk chains on scan_in[19:16] by column, and the hclk flops on scan_in[20]. No chain ends
on a synchronizer's first stage. The clock stage takes the slice and SRAM clock pins off the
net, builds the register trees, feeds the slices from a buffered trunk (a head in the middle
of the die and a branch for each pair of slices), puts the top's registers at the slices' mean
register arrival with delay buffers, and hangs the SRAM clocks on the register tree about
40 ps early.

.. code-block:: text

   insertion_ps 558.6 (target 600)
   slice_skew_ps 26.5 (target 100)
   trunk_ps 221.6 to 248.0 at the slice clock pins
   top_registers_ps 440.6 to 531.2, mean 472.9
   slice_registers_mean_ps 508.5, top against slices -35.5

make top-clock-check passed on that database, and failed as it should with the targets
tightened to 500 and 20 ps. The two upper slices are clocked about 25 ps after the lower pair,
because legalization moved their branch buffer out of the SRAM pocket.

.. code-block:: text

   stage        WNS (ps)   TNS (ps)   hold (ps)   overflow   cells    spine use
   place          -194.1     -4,703                      0   45,311   50.5%  (ideal clocks)
   resize          +14.2          0                          45,545   50.8%
   cts            -132.5       -570        4.8               52,815   56.5%  (5,981 hold buffers)
   grt             -89.0       -715        4.7           0   53,340   56.7%  (global-route parasitics)

The worst paths at global routing end on scan_out[3] and scan_out[7], the slices' chain ends,
whose clock-to-output inside the slice is 628 ps against half a period in the functional
constraints, and in the L2 arbiter (-85 ps). The flow holds the slices' bist_mode pins at 0,
since the slice view gives that pin 350 ps of setup and the top drives it from a register;
flat timing shows that path at -955 ps (see flat timing below).

Detailed route
--------------

The detailed route on that global route (8 threads) stopped again after 11 minutes (17.2 GB), in its first iteration, with nine
DRT-0255 errors, all in the column of router workers at x = 143.64 to 147.63 um that holds the
left edge of the way-0 SRAM (x = 145.739 um), where its write data, address and read data pins
sit. The router names the entry of each net into the worker at x = 147.63 um, inside the SRAM,
so the guides still bring those nets down over the SRAM before they reach its pin edge. The
router also warned (DRT-0419) that no track passes through the centre of 534 SRAM pins: with
the SRAMs turned upside down, their M4 pin centres lie 6 nm off the M4 tracks (pin at
y = 312.294 to 312.318 um, tracks at 0.012 + 0.048 k um). The next run puts each SRAM edge on
the M4 track grid and keeps the guides of the pin nets off the SRAM; no GDS, final netlist or
sign-off of the top exists yet.

On the routed slice's views, SRAMs on track
-------------------------------------------

The hier-Z SRAMs now stand at y = 229.224 um, which is 0.024 modulo the 0.048 um M4 pitch, so
that their turned M4 pin centres lie on M4 tracks (the floorplan stops if they don't). The
chain ran again from synthesis (flops named after their registers) on the routed slice's
views (slice layout of RTL fa329c0, one corner a session), with the flow of aee3d70 and
6 threads:

.. code-block:: text

   stage        run time   WNS (ps)   TNS (ps)   hold (ps)   overflow   cells    spine use
   place           474 s     -151.6     -5,700                      0   44,947   50.5%  (ideal clocks)
   resize           49 s      +11.9          0                          45,296   50.9%
   cts             556 s     -129.1     -1,341        4.7               52,477   56.6%
   grt             801 s      -61.9       -403        3.0           0   53,284   57.0%  (global-route parasitics)

   make top-clock-check (cts.odb, routed slice views):
   insertion_ps 589.0 (target 600), slice_skew_ps 25.5 (target 100),
   trunk_ps 221.1 to 246.6 at the slice clock pins, SRAMs 446.6 and 467.7 ps; PASS

The worst setup path after the tree is again a slice's chain end, u_slice1/scan_out[3] to
scan_out[7], whose arrival of 1,100 ps holds the slice's 666 ps clock-to-output at the slow
corner against half a period.

Detailed routing (6 threads) got past pin access with no DRT-0419 warning and no DRT-0255
error, but did not converge:

.. code-block:: text

   iteration    run time   violations after it   peak memory
   0            34 min      83,798                22.2 GB
   1            50 min      45,006                23.0 GB
   2            (stopped at 30%: 44,447)

It was stopped after 1 h 40 min, since at this rate the thirty iterations would take most of a
day. Counting the global-route guides that cross horizontal lines in the spine (68 um, x =
128.4 to 196.5 um) shows where the router was pressed:

.. code-block:: text

   y (um)   M3 guides / tracks   M5 guides / tracks   M7 guides / tracks
    150        1,630 / 1,889           899 / 1,417           403 / 1,062
    172        1,782 / 1,889         1,071 / 1,417           460 / 1,062
    200        1,855 / 1,889         1,024 / 1,417           443 / 1,062
    232          761 / 1,889           884 / 1,417           486 / 1,062

The global route ran with no capacity held back (adjustment 0), so it filled M3 in the
middle of the spine to 94 to 98% of its tracks, which the detailed router cannot use in full
beside the cells' pins, while M5 was about three quarters used and M7 under half (of which
the grid's straps take 29%). With a uniform 20% held back, global routing still had overflow
after nine of its extra iterations and was stopped.

A global route held back by layer (M2 15%, M3 25%, M4 15%, M5 10%, M6 5%, M7 none) on the
same clock-tree database, outside the flow, had no overflow after six extra iterations
(2 min 38 s, 1.10 M um). It moves the middle of the spine from M3 onto M7:

.. code-block:: text

   y (um)   M3 guides / tracks   M5 guides / tracks   M7 guides / tracks
    172        1,555 / 1,889         1,034 / 1,417           724 / 1,062
    200        1,645 / 1,889         1,020 / 1,417           743 / 1,062

About 3,400 nets cross the spine's middle (the upper slices' L2 traffic down to the arbiter
and the shader requests up to the lower slices), against about 3,975 vertical tracks on M3, M5
and M7 once the straps are taken off, so the spine runs at some 86% there however the layers
share it. The top's signals may use M2 to M7 only. The next floorplan therefore needs a wider
spine, about 80 um, or thinner M7 straps over the spine, before a detailed route is worth
starting.

80 um spine
-----------

The spine is now 80.01 um and the die 336.906 x 343.440 um (3.7% more area); global routing
holds back M2 15%, M3 25%, M4 15%, M5 10%, M6 5% and M7 nothing. The chain ran from the
floorplan on the same synthesized netlist and slice views (flow of cc5fa8e, 3 threads):

.. code-block:: text

   stage        run time   WNS (ps)   TNS (ps)   hold (ps)   overflow   cells    spine use
   place           458 s     -151.4    -14,383                      0   45,209   42.7%  (ideal clocks)
   resize           83 s      +10.4          0                          46,015   43.8%
   cts             656 s     -103.7       -505        4.0               53,917   48.9%
   grt           1,278 s      -74.6       -435        4.0           0   54,430   49.1%  (global-route parasitics)

   make top-clock-check (cts.odb):
   insertion_ps 593.4 (target 600), slice_skew_ps 27.1 (target 100),
   trunk_ps 223.8 to 250.9 at the slice clock pins, SRAMs 460.5 and 467.8 ps; PASS

The worst endpoints at global routing are again the slices' chain ends (scan_out[3] -74.6 ps,
scan_out[7] -59.4 ps) and the L2 arbiter's address registers (-69.9 ps). The guides across
the spine's middle now leave room on every layer:

.. code-block:: text

   y (um)   M3 guides / tracks   M5 guides / tracks   M7 guides / tracks
    150        1,305 / 2,222         1,009 / 1,666           539 / 1,250
    172        1,675 / 2,222         1,106 / 1,666           644 / 1,250
    200        1,277 / 2,222         1,015 / 1,666           603 / 1,250

The bump plan (signoff/dsu_top.bumps.toml) was generated again for this die.

Detailed routing on the 80 um spine (8 threads, started beside the slice's route) converges
much further than on 68 um, then stalls:

.. code-block:: text

   iteration      0        1        2       3       4       5
   violations  43,892   19,095   18,172   8,445   7,581   7,282     (68 um: 83,798, 45,006)
   peak memory about 22 GB; iteration 1 took 41 min

The marker report after iteration 5 (reports/route.drc.rpt-5.rpt) puts 7,127 of its 7,285
markers on the spine-facing edges of the two upper slices (x = 115 to 145 um and 195 to 225
um, y above 171 um), 94 on the lower slices' edges and 64 in the spine. They are M6 and M7
shorts, rect-only and end-of-line keep-out markers and V6 cut markers, at the slices' M6
supply pins where the top's M7 straps come down. The upper slices stand at y = 177.12 um, a
multiple of the 2.16 um pin grid but 4.32 um off the 5.4 um pitch of the slices' and the
top's M5/M6 straps, so there the top's straps and vias fall between the slices' own. The next
floorplan puts the upper slices on a 10.8 um grid (a multiple of both pitches), which the
channel limit allows at y = 172.8 um (a 6.48 um channel).

That floorplan is now in the flow (flow/top/floorplan.tcl; die 336.906 x 339.120 um, channel
6.48 um, checked by running the floorplan stage alone), and the bump plan was generated again
for it. The top has not been placed or routed on it yet; the detailed route on the 177.12 um
floorplan was left running.

10.8 um grid for the upper slices
---------------------------------

The chain ran from the floorplan of 2a973b7 (die 336.906 x 339.120 um, channel 6.48 um) on the
same synthesized netlist, with the views of the slice's second pass (RTL 95335b7), flow of
2a973b7 (4 threads):

.. code-block:: text

   stage        WNS (ps)   TNS (ps)   hold (ps)   cells    spine use
   place          -68.0     -3,974     -11.6      45,037   43.3%
   resize         -14.5        -15                45,579   44.0%
   cts            -73.1       -557       3.8      52,983   49.0%
   grt            -87.3       -602       4.7      53,485   49.3%   (global-route parasitics)

   make top-clock-check (cts.odb): insertion_ps 630.5 (target 600), slice_skew_ps 27.7,
   trunk_ps 221.7 to 249.3 at the slice clock pins, slice latency 259.6 to 381.1 ps from its
   view; FAIL on insertion

The worst endpoints at global routing are the L2 arbiter's address registers
(l2_req_addr[38] -87.3 ps, through some 28 cells of carry logic) and the slices' chain ends
(scan_out[3] -35.8 ps). The tree misses its insertion target because the second pass's slice
view reads up to 381 ps inside the slice, against the 350 ps planned.

Detailed routing (8 threads) now converges past the upper slices' edges, and stalls lower:

.. code-block:: text

   iteration      0        1        2       3      4     5     6     7     8     9    10
   violations  36,993   11,941   10,264   1,797  1,095   875   819   770   751   675   459
   iteration     11       12       13      14     15
   violations    225      169      184     180    175
   iteration time 24 to 30 min for 0 to 2, then 3 to 8 min; peak 24.4 GB

The marker report after iteration 10 puts 330 of its 470 markers in one 10 x 10 um window at
the spine's upper left corner (x = 130 to 140 um, y = 330 to 339 um) and 93 in the same
window at its lower left corner, mostly end-of-line keep-out, shorts and metal spacing on M2
to M5. The two corners hold 451 port pins between them, placed one track apart next to the
cells they feed, and the upper one 814 cells at 75% density, 389 of them BUFx2. The run was
stopped in iteration 16, since the later iterations moved the count by a few markers in 5 to
8 minutes each, to give the slice's third pass the machine's memory.

For the next run the pins stand three tracks apart (664cd2b), so that 1,501 ports still fit
the 2,036 slots at the two ends of the spine but no corner can hold them all. The route
stage now writes its database with the markers it leaves, and a route fix stage reroutes
their nets before fill (61bddc1). The arbiter's address additions are compressed ahead of the
index registers (30d03b3), and ABC maps the top at 650 ps.

Pins three tracks apart, shallower address path
-----------------------------------------------

The chain ran again from synthesis on the RTL of 30d03b3 and the flow of 664cd2b (ABC at
650 ps, port pins three tracks apart), on the same slice views (3 threads). Synthesis gave
42,235 cells (42,446 before).

.. code-block:: text

   stage        run time   WNS (ps)   TNS (ps)   hold (ps)   cells    spine use
   place           761 s     -133.7     -9,952     -11.0     44,567   43.1%
   resize          116 s      -30.7        -31               44,963   43.7%
   cts             498 s     -157.9     -1,075       4.4     52,266   48.7%
   grt           1,121 s      -83.7       -215      -9.5     53,013   49.0%   (global-route parasitics)

   make top-clock-check (cts.odb): insertion_ps 627.5 (target 600), slice_skew_ps 27.4,
   trunk_ps 219.0 to 246.3 at the slice clock pins; FAIL on insertion

The L2 arbiter's address registers have left the worst endpoints. At global routing they are
the slices' chain ends (scan_out[7] -83.7 ps, scan_out[3] -53.1 ps, scan_out[15] -17.8 ps)
and the enable of the crossbar's payload clock gate (-58.3 ps); hold repair left -9.5 ps.
Global routing has no overflow. The spine's left corners, where the last detailed route
stalled, now hold 156 port pins instead of 451, and the cell density in the 14 x 11 um
window at the upper left corner fell from 75% to 40% (506 cells), at the lower left from 66%
to 18%. Detailed routing of this database has not run: the slice's third pass held the
machine's memory.

Third pass's slice views, scan_out budget
-----------------------------------------

The clock tree and global route ran again on the views of the slice's third pass (RTL
838f0d4), restarting from the placed database of the last section (make -o for floorplan,
pdn, place and resize), since the two slice abstracts have the same pins and the third
pass's obstructions lie inside the second's. The chip ignores scan_out in the functional
and BIST modes (the mode table of the integration notes), so from a179637 the core chains'
outputs keep 100 ps outside the unit there instead of half the period. Four threads.

.. code-block:: text

   stage                 run time   WNS (ps)   TNS (ps)   hold (ps)   cells    spine use
   cts                      680 s      -77.9       -632       2.9     51,989   48.6%
   grt, before repair                  -76.1       -356     -16.5
   grt                    1,013 s      -17.9        -18       3.1     52,749   48.9%

   make top-clock-check (cts.odb): insertion_ps 566.9 (target 600), slice_skew_ps 24.9
   (target 100), trunk_ps 217.4 to 242.4 at the slice clock pins, top registers 439.2 to
   526.2 ps; PASS

The tree now passes its targets: the third pass's slice view reads about 325 ps inside the
slice, against 381 ps in the second pass's. After repair one endpoint misses at global
routing, the enable of the crossbar's payload clock gate (-17.9 ps), whose gate is clocked
ahead of the registers it feeds. Global routing has no overflow.

Detailed route on those views
-----------------------------

Detailed routing of that global route (ten threads, alone on the machine) took 1 h 46 min
at a peak of 24.9 GB, for 1,003,513 um of wire and 745,280 vias. The spread pins cleared the
spine's left corners that stalled the last route:

.. code-block:: text

   iteration   0        1       2      3     4    5    6    7    8    9   10   11 .. 29
   markers     37,216   8,405   7,247  610   123  28   17   12   25   9   9    4

Four markers stayed from iteration 11 to the end:

.. code-block:: text

   Short          u_slice2 and net11700 (l2_rsp_data[100] of slices 0, 1 and 2) on M6 at
                  x 128.245 to 128.248 um, at the left slices' port edge; the same at u_slice0
   Metal Spacing  mem_rdata[0] and mem_rdata[128] on M4 against the hier-Z SRAMs'
                  obstructions at y 308.86 um

The route fix (flow/top/route_fix.tcl) took up the three nets' wires and stopped in its
first iteration with DRT-1231 on a pin far from them (staging_pitch[5], pin SE). From
d4fd800 such a stop leaves the routed database unchanged, and that is what the finish stage
read here (route_fixed.odb is a copy of route.odb). The four markers are open.

On extracted parasitics the finish stage reads setup -110.0 ps at the slow corner, on the
return window's entry and response registers (u_return.rsp_data[14], entry_depth[1059]),
and hold -8.0 ps there and -24.1 ps at the fast corner, on the scan inputs of the return
window's port registers and on crossbar output registers. Global routing had read -17.9 ps
and +3.1 ps, so the routed wires of the return window's paths are longer than their global
estimate. The top has no repair stage on its routed database yet.

Repair on the routed top, GDS
-----------------------------

A repair stage that buffers or resizes needs the changed nets routed again, and the route
fix had just stopped on DRT-1231. From 62f082b the top's repair (flow/top/eco.tcl) swaps
cells only between the kit's L, R and SL flavours, which share their LEF size and pins, so
every wire stays. Each swap is undone if the cell's pins fall under the other check's margin
or the check's own worst slack gets worse: in the first trial one round of swaps took the
worst setup to -630 ps, which that last rule now prevents. Extraction runs in a session of
its own (flow/extract.tcl), since it drops the router's patches from the database it reads.

.. code-block:: text

   eco before: setup_wns_ps -110.0 hold_wns_ps -15.2
   eco vt max round 0: 775 swaps, worst max slack -91.7 ps
   eco vt min round 0: 24 swaps, worst min slack -7.9 ps
   eco: 794 cells to a faster flavour, 24 to a slower one

   finish (fill, extraction)   slow: setup -65.5 ps, hold -8.0 ps;  fast: hold -24.1 ps
   make top-clock-check-final  insertion_ps 554.3 (target 600), slice_skew_ps 16.3 (target
                               100), trunk 213.5 to 229.8 ps at the slice pins; PASS

The stage's own figures and the finish stage's differ on hold at the fast corner (-7.9 and
-24.1 ps at the same scan inputs of the return window's port registers), and the
reason was not found; sign-off's extraction decides. After repair the worst setup
endpoints are the enables of the crossbar's skid buffer clock gates (-65.5 ps).

Sign-off's first run on this layout found the two flipped slices (FN) placed over the spine
in the top's GDS. KLayout's DEF reader had mirrored them about their placement point as if
they had no width. From 62f082b gds.py places each block instance from the DEF's
components, with its oriented LEF outline starting at the DEF point:

.. code-block:: text

   block instance u_slice1: FN at (208.458, 172.800), outline (208.458,172.8;336.906,339.12)
   block instance u_slice3: FN at (208.458, 0.000), outline (208.458,0;336.906,166.32)

Sign-off of the routed top
--------------------------

The whole run (``signoff run signoff/dsu_top.toml -j 4 --record``; its lines so far in
runs/excerpts/top_signoff_whole_partial.txt) read the fourth slice pass's views and GDS. It was
stopped after 57 minutes, before its DRC and mutants checks reported, to leave the machine to
the landing check, so it has left no figures in runs/signoff.csv. Its first try found that the top's GDS still held the third pass's
slice, so the GDS was streamed again with the fourth pass's (the pins are the same). It
then showed, among others:

.. code-block:: text

   lvs, equiv, rtl, grid, placement, design, bench, coverage, size, gatesim, sdc,
   constrained, exceptions, clocks: pass
   structure, crossings: pass once the constant address bits, the unread AHB bits and the
                the hclk to clk crossings were listed
   routing      the detailed router's four markers (two M6 shorts, two M4 spacings)
   macros       lef/dsu_slice: the obstructions differ from the third pass's abstract
   parasitics   1,349 of 56,335 loaded nets with no or partial parasitics, nearly all
                clock nets (clknet_3_5__leaf_u_crossbar.g_skid\[0\]...)
   power, ir    stopped: the parasitics do not fit the layout (net
                clkbuf_2_0_0_u_table.g_slot\[5\].slot_clk not found)

The clock tree's buffers and nets take their names from the gated clocks that they drive,
with escaped brackets and dots. The finish stage now gives them letters, digits and
underscores only, and the parasitics, slack, clocks, electrical, power and IR checks ran
again on that database (runs/excerpts/top_signoff_timing_ir.txt):

.. code-block:: text

   parasitics   every loaded net annotated (fails only on the open-item row it no longer needs)
   clocks       pass (fails only on its old open-item row): insertion, slew and port skew
   slack        setup -71.5 ps at SS on 25 endpoints (req_valid to the crossbar's skid buffer
                clock gate enable); hold -14.1 ps at FF on 248 endpoints (req_data into the
                crossbar's skid registers) and -15.1 ps at FF in shift (scan_in[11] to
                u_slice2/scan_in[3])
   electrical   slew: 601 pins at SS, worst 506 ps at repair buffers; 100 ports meet logic
                with no buffer between
   power        176.1 mW at the virus window, each slice counted with its own run's 36.65 mW
   ir           stopped: the bump feed points of signoff/dsu_top.bumps.toml (M9 16.453,
                13.56 um for VDD) lie on no wire of their net; not looked into further

   make flat-timing (before the renaming; runs/excerpts/flat_timing.txt): setup -121.0 ps at
   the slow corner in func and bist, hold -14.3 ps at the fast corner (across the slice
   boundary), -3.4 ps inside a slice; shift setup passes
   make top-scan-check: 5 chains, 13,117 flops, every chain shifts; PASS

The clock-net names also may have left the flat run's clock nets without parasitics, since
it read the netlist and SPEF of the same database; it was not run again.

Second top pass
---------------

The second pass builds the top again from its floorplan on the fourth slice pass's abstract
and views, with the flow of 05a7072. It answers the first pass's sign-off as follows.

Bump feed points. pdngen places a stripe's centre line at the ``-offset`` it is given, and
pdn.tcl had given it the strap's lower edge, so every M9 strap stood 3.0 um left of the bump
plan and every M8 strap 1.0 um low. Sign-off's IR check then found the plan's feed points on
no wire of their net. A probe in a scratch copy with the feed points moved onto the straps as
built (runs/excerpts/top_ir_probe.txt) read:

.. code-block:: text

   drop/VDD  1.9937 % (at most 2), 14 mV at u_slice1 (272.7, 255.777)
   drop/VSS  1.5869 % (at most 2), 11.1 mV at u_slice0 (64.206, 255.393)
   power     176.14 mW at the virus window

VDD passed the top's 2.0% share by 0.006 percentage points. pdn.tcl now gives the centre
line, and since M8 and M9 carry only the grid, M9 pairs also stand halfway between the bump
columns (25 um pitch) and M8 pairs at each quarter of the bump pitch (12.5 um). The bump plan
(signoff/dsu_top.bumps.toml) is unchanged; the feed points now lie on their straps
(VDD M9 11.953 to 17.953 um under the first column's feed points at 13.453 and 16.453 um).

Port buffers. Every port gets a buffer (buffer_ports, 717 inputs and 727 outputs) once the
top's chains are stitched; bist_mode is let free of its case analysis for that call. Setup
repair ran with buffer removal, which took port buffers out again (35 buffers at the resize
stage of a first try), so every top repair now keeps its buffers (-skip_buffer_removal).

Hold at the ports. The first pass's routed hold misses were all on port paths, so port
inputs are repaired with 10 ps more hold than the rest, as a minimum input delay of -10 ps in
the flow's constraints only. A 15 ps margin on every path instead put 10,969 hold buffers in
at the tree stage, and two cells then found no legal place (DPL-0036). The slices' chain
inputs (scan_in[15:0]) are now timed in the flow for hold; for setup they are a false path
there, like scan_en and test_mode, because sign-off times them only in the shift mode at
10 ns (at the functional period they read up to -240 ps at the slices' pins).

Repair at global routing. The incremental global route started only after repair, so the
nets that repair changed were not routed again before the stage's figures. Repair now runs
inside the incremental route, in two rounds; the first round alone ended at -43.6 ps on
req_data into the crossbar's skid registers, where hold buffers beside the pin drove the long
wire to the port buffer.

Clock gate clones. The tree builder (not repair) clones a clock gate whose loads fall into
clusters far apart (clonenet_1_...), and places each clone at its cluster. The crossbar's
skid gates get a clone beside the request pins and keep the original 213 um away, with one
enable net to both. That is unchanged in this pass.

Stage figures at the slow corner (setup and hold WNS in ps, cells of the top's own logic):

.. code-block:: text

   stage               first pass                second pass (05a7072)
   place               -133.7  -11.0  44,567     -136.7   -2.2  45,867
   resize              -30.7  -191.6  44,963     +17.5  -178.1  46,268
   cts                 -77.9    +2.9  51,989     -56.1    +3.2  53,696   (5,182 hold buffers)
   grt before repair   -76.1   -16.5  51,989     -18.3    -8.5  53,696
   grt                 -17.9    +3.1  52,749     +13.0    +5.0  54,748   (0 overflow)

Detailed routing of the second pass (14 threads) went 44,196, 12,313, 10,966, 2,562, 1,578,
1,144, 943, 746, 583, 524, 354, 317, 163, 161, 152, 152, 149, 151 markers in its first 18
iterations and then stalled near 150. Of the 354 markers after iteration 10, 343 sat in the
spine's upper end right of x 180 um and above y 300 um (end-of-line keep-out, shorts, metal
and cut spacing), where the rows above and beside the hier-Z SRAMs (their upper edge at
308.9 um) hold the upper edge's port buffers and the hold buffers of the request ports. Of
the 9,238 cells placed there (x 128 to 210 um, y above 300 um) 2,562 are hold buffers, 722
port buffers and 1,404 repair buffers. The first pass, with no port buffers and no extra
hold margin at the ports, had left only its two markers at the SRAMs' read data pins there.
From iteration 19 the router cleared them: 130, 104, 83, 52, 30, 30, 20, 20, 19, 19, then 7
after the 30th (2 h 28 min, peak 27.6 GB):

.. code-block:: text

   Metal Spacing  M3, four beside the M2 to M5 via stacks of VSS and VDD at x 200.15 um
                  (y 314.3, 327.5, 328.8 and 335.3 um), with net18294, _01331_, net12007
                  and a leaf net of the crossbar's cloned skid clock gate
   Short          M3, _04032_ and VDD at (200.25, 328.05)
   Metal Spacing  M4, mem_rdata[0] and mem_rdata[128] against the hier-Z SRAMs' obstructions
                  at y 308.86 um, as in the first pass

The route fix (flow/top/route_fix.tcl, 7 markers on 9 nets) began again from a whole first
iteration, 591 markers after 7 minutes, and was stopped in its second iteration after 12
minutes to leave time for sign-off. route_fixed.odb was then written as a copy of route.odb,
which is what the stage itself does when the router stops (DRT-1231), so this layout's seven
markers are the detailed route's. A rebuild from the committed flow runs the route fix to its
end instead.

Repair by flavour swaps, finish and GDS (slow corner for setup, fast for hold):

.. code-block:: text

   eco before: setup_wns_ps -64.9 hold_wns_ps -13.9
   eco vt max round 0 to 3: 434, 30, 3, 0 swaps, worst max slack -65.0 ps
   eco vt min round 0 to 2: 178, 4, 0 swaps, worst min slack -5.5 ps
   eco: 467 cells to a faster flavour, 182 to a slower one
   finish   slow: setup -65.0 ps, hold +12.4 ps;  fast: setup +140.2 ps, hold -5.5 ps
   gds      streamed build/dsu_top/final.gds, 223 cells

The first pass read -110.0 ps and -15.2 ps at the same point (before its swaps).

.. code-block:: text

   make top-clock-check-final  insertion_ps 577.0 (target 600), slice_skew_ps 10.2 (target
                               100), trunk 238.4 to 248.6 ps at the slice pins, on the fourth
                               pass's view; PASS
   make top-scan-check         5 chains, 13,117 flops, every chain shifts; PASS

Sign-off of the second pass ran every check except DRC, the bench, coverage and mutants
(``signoff run signoff/dsu_top.toml -j 3 --only ... --out build/signoff_top_r2``, 35
minutes; lines in runs/excerpts/top_signoff_pass2.txt):

.. code-block:: text

   slack        setup -47.0 ps at SS on 4 endpoints (rsp_ready to the return window's
                output clock gate enable); hold -7.3 ps at FF on 27 (req_data[244] into
                u_crossbar.skid_depth[500]) in func, bist and shift; the first pass read
                -71.5 ps on 25 and -14.1 ps on 248, and -15.1 ps at the slices' scan inputs
   electrical   slew: 365 pins at SS, 36 at TT, 22 at FF, worst 463 ps (601, 65 and 33
                before); port buffers pass
   ir           VDD 1.28% at u_slice3 (272.7, 82.977), VSS 1.38% at u_slice2 (64.206,
                82.593), against 2.0%: pass
   power        176.06 mW at the virus window, each slice counted with its own 36.65 mW
   clocks       port skew 62.9 ps at SS at skid_depth[264] (47.15 ps allowed, 24 of 1,826
                port registers), behind the skid gate's clone; clock slew 85.3 ps at TT at
                four hier-Z write data registers (60 ps allowed); the first pass passed both
   routing, lvs the seven markers; LVS finds the short VDD to _04032_
   macros       pass: the layout was made with the abstract it is signed off with
   placement, size, grid, structure, design, crossings, equiv, rtl, parasitics, corners,
   sdc, constrained, exceptions, gatesim: pass

   make flat-timing (runs/excerpts/flat_timing.txt): setup -89.5 ps at the slow corner in
   func and bist, on the slice's take_read_depth path into bank 0; hold -5.5 ps at the fast
   corner (-4.8 ps across the slice boundary, -3.5 ps inside a slice); shift passes

The IR maps runs/dsu_top_ir_vdd.png and runs/dsu_top_ir_vss.png are drawn from this run by
``make ir-map-dsu_top IR_RUN=build/signoff_top_r2``; they show the spine's cells, with the
scale's top at the 2.0% share. DRC was not run on the second pass for time; its M9 straps are
as wide as the first pass's, which break M9.W.5 (below).

Whole sign-off of the first routed top
--------------------------------------

The whole run on the first routed top (the layout of Sign-off of the routed top, above) was
made again to its end, from a checkout of bae7d64 so that its configuration and open-item
rows were those of that layout, with ``-j 2 --record`` beside the second pass's detailed
route; it took 1 h 50 min, 54 min of it in DRC (runs/excerpts/top_signoff_whole_pass1.txt,
figures in runs/signoff.csv):

.. code-block:: text

   SIGNOFF FAIL dsu_top: 22 passed; failed: drc; open: macros, routing, ir, slack,
                electrical, levels
   drc          M9.W.5, maximum M9 width 2 um: 14 markers in the 232 of 1,156 windows drawn,
                on the 6 um M9 straps of the bump mesh (at y 169.56 um, x 118.95 to 168.95 um
                and more); 212,085 markers in 18 rules that stock blocks break too, not judged
   mutants      pass; survivors 6 (hierz_cache victim), 12 (a descriptor table
                slot_meta_base bit) and 21 (top_bist fail_seen[0] stuck at 0)
   goals        pass (2 of 2)
   lock, size, structure, design, grid, crossings, lvs, equiv, placement, power
   (176.14 mW), rtl, parasitics, corners, bench, coverage, gatesim, sdc, constrained,
   exceptions, clocks: pass
   macros, routing, ir, slack, electrical, levels: open, on the first pass's rows

bump_plan.tcl held M8 to 2 um and gave M9 6 um straps; the deck holds M9 to 2 um as well.
The straps under each pad need to become several wires of at most 2 um each, with the feed
points on them, in the next top pass.

Third top pass
--------------

The third pass (top flow of 43eef16, on the fourth slice pass's views) takes up the second
pass's misses one cause at a time:

- The bump mesh's M9 straps are now three 1.6 um wires per net under each pad, 1.2 um apart,
  with five feed points on each strap's centre line (15 a bump). pdngen kept only every
  second strap when each was its own stripe, so each layer is now one stripe pattern of
  three VDD and three VSS straps. The grid has 39 VDD and 39 VSS straps on M9, all connected.
- The skid registers' port skew and the request ports' hold came from leaves left up to
  45 ps early. The leaf balancing's skew goal is now 30 ps, and when every leaf behind a clock
  gate has room the delay buffers go in front of the gate's clock pin, so that the gate's
  enable keeps its time (33 gates padded so). This is also the cause of the setup miss into
  the return window's output clock gate, whose gate stood about 170 ps ahead of its registers.
- Registers more than 40 um from their leaf's driver move to the nearest leaf behind the
  same clock gates (seven moved, among them the four hier-Z write data registers that saw
  85.3 ps of clock slew).
- Hold repair may use the kit's delay cell HB4xp67, which the platform's list of cells not
  to use leaves out. The tree database holds 2,794 of them; a probe of the second pass's
  tree with BUFx2 alone had needed 5,635 buffers, most of them in the crowded upper end
  where the second pass kept its markers.
- Inputs whose first cell is more than 10 um from the pin get a BUFx4 at the pin (39 inputs,
  among them rsp_ready, req_valid and req_data[329] to [358], whose long-wire buffers sat 140
  to 175 um away).

Stage figures at the slow corner (setup and hold WNS in ps, cells of the top's own logic),
from a rebuild of the whole chain on a clean build folder, slice first:

.. code-block:: text

   stage               second pass (05a7072)     third pass (43eef16)
   place               -136.7   -2.2  45,867     -149.3   -2.4  45,906
   resize              +17.5  -178.1  46,268     +18.8  -177.2  46,313
   cts                 -56.1    +3.2  53,696     -33.7    +4.6  50,627
   grt before repair   -18.3    -8.5  53,696     -48.1   -28.7  50,627
   grt                 +13.0    +5.0  54,748     +9.2     +5.0  51,559   (0 overflow)

   clock clk balanced: registers 424.8 to 481.6 ps, skew 56.8, 311 delay buffers
   clock clk repaired: registers 490.2 to 553.4 ps, skew 63.1 (99.7 in the second pass)
   make top-clock-check (cts.odb): insertion_ps 574.3 (target 600), slice_skew_ps 25.3
   (target 100), top registers 466.9 to 527.0 ps; PASS

Global routing has no overflow, with M3 at 53% and M5 at 45% of their resources. The slice was
rebuilt in the same chain, and its stage figures match the fourth pass's record (global
route -56.5 ps, repair stage -85.3 ps and hold +0.2 ps; the old views were not kept to
compare file by file).

Detailed routing (14 threads) took 53 minutes at a peak of 27.0 GB (second pass: 2 h 28 min)
and stalled at three markers from the eighth iteration to the thirtieth:

.. code-block:: text

   iteration    0       1       2      3    4    5    6    7    8 to 30
   markers   38,893   8,722   7,502   655   51   16   16    5    3

   Short          M6, slice_l2_data[169] against u_slice0 at (128.245, 222.784), the slice's
                  left pin edge
   Metal Spacing  M4, mem_rdata[0] and mem_rdata[128] against the hier-Z SRAMs' obstructions
                  at y 308.86 um, as in both earlier passes

The crowded upper end of the spine, where the second pass kept its M3 markers, routed clean.
The route fix was not run for time: route_fixed.odb was written as a copy of route.odb, so
the layout's three markers are the detailed route's (the second pass was handled the same
way). Antenna checking found no violation.

Repair by flavour swaps, finish and GDS:

.. code-block:: text

   eco before: setup_wns_ps -28.2 hold_wns_ps -10.5        (second pass: -64.9, -13.9)
   eco: 116 cells to a faster flavour, 21 to a slower one
   finish   slow: setup -13.7 ps, hold +2.5 ps;  fast: setup +162.9 ps, hold -1.3 ps
            (second pass: -65.0 ps and -5.5 ps)
   gds      streamed build/dsu_top/final.gds, 223 cells

   make top-clock-check-final  insertion_ps 581.5 (target 600), slice_skew_ps 14.3 (target
                               100), trunk 238.8 to 253.1 ps at the slice pins; PASS
   make top-scan-check         5 chains, 13,117 flops, every chain shifts; PASS

Two endpoints still miss setup at the slow corner, both clock gate enables: the crossbar's
payload gate clone (clone_1_u_crossbar.u_payload_clock_gate, -13.7 ps) and the return
window's output gate (-7.7 ps). The layout picture runs/unit_routed.png is drawn from this
pass's final DEF by ``make top-image``.

Fourth top pass
---------------

The fourth pass runs the top flow of 43eef16 unchanged on the fifth slice pass's views and
GDS (slice flow of 1bccbe1), from a clean build folder.

.. code-block:: text

   stage               third pass               fourth pass
   place               -149.3   -2.4  45,906    -102.3   -3.3  45,956
   resize              +18.8  -177.2  46,313    +17.0  -179.0  46,360
   cts                 -33.7    +4.6  50,627    -58.8    +0.8  50,950
   grt before repair   -48.1   -28.7  50,627    -42.4   -18.2  50,950
   grt                 +9.2     +5.0  51,559    +10.7    +5.0  51,792   (0 overflow)

   clock clk balanced: registers 431.3 to 486.2 ps, skew 54.9, 371 delay buffers
                       (31 gates padded at their clock pin), 2 far sinks moved
   clock clk repaired: registers 470.2 to 540.7 ps, skew 70.5
   make top-clock-check (cts.odb): insertion_ps 571.6 (target 600), slice_skew_ps 25.3
   (target 100); PASS

Detailed routing (14 threads) took 55 minutes at a peak of 27.2 GB, beside other runs:

.. code-block:: text

   iteration    0       1       2      3    4    5   6   7   8   9 to the last
   markers   36,006   7,890   6,645   448   73   13   9   9   8   2

   Metal Spacing  M4, mem_rdata[0] and mem_rdata[128] against the hier-Z SRAMs' obstructions
                  at y 308.86 um, as in every pass

The third pass's M6 short at the slice's left pin edge did not come back. The route fix
(flow/top/route_fix.tcl) began again from a whole first iteration and was stopped after two
minutes (184 markers at 30% of that iteration) to leave time for sign-off. route_fixed.odb
was then written as a copy of route.odb, so the layout's two markers are the detailed
route's.

Repair by flavour swaps, finish and GDS:

.. code-block:: text

   eco before: setup_wns_ps -69.1 hold_wns_ps -3.8        (third pass: -28.2, -10.5)
   eco: 340 cells to a faster flavour, 12 to a slower one
   final    setup -50.6 ps at SS, hold +0.1 ps              (third pass: -13.7, -1.3)

   make top-clock-check-final  insertion_ps 577.3 (target 600), slice_skew_ps 8.4 (target
                               100), trunk 243.5 to 251.9 ps at the slice pins; PASS
   make top-scan-check         5 chains, 13,117 flops, every chain shifts; PASS

The worst path runs from rsp_ready to the return window's output clock gate enable. Its
input delay counts from the registers' mean clock arrival (521.2 ps), while the gate's clock
pin is reached at 327.0 ps, so the enable loses about 194 ps to the gate's place in the
tree. The padding of gates at their clock pin (see Third top pass) did not reach this gate,
and the port buffer's net runs 62 ps of wire to the gate's logic. The crossbar's cloned
gates follow at -25.6 ps to -7.7 ps. The layout picture runs/unit_routed.png is drawn from
this pass's final DEF by ``make top-image``.

Whole sign-off of the fourth top pass
-------------------------------------

``signoff run signoff/dsu_top.toml -j 12 --record`` took 24 minutes (lines in
runs/excerpts/top_signoff_pass4.txt, figures in runs/signoff.csv):

.. code-block:: text

   SIGNOFF OPEN dsu_top: 25 passed; open: routing, slack, electrical, levels
   routing      2 markers, M4 spacing at mem_rdata[0] and mem_rdata[128]
   slack        setup/func/SS and setup/bist/SS -53.5 ps on 6 endpoints; TT and FF pass;
                hold passes at every corner
   electrical   slew: 365 pins at SS, 54 at TT, 52 at FF, worst 454 ps
   levels       the slice's own run ends OPEN
   clocks, drc, lvs, ir (VDD 1.47%, VSS 1.53%), power (176.3 mW), gatesim, equiv, rtl,
   bench, coverage, mutants (2 survivors): pass

This is the first whole run of the top that ends OPEN rather than FAIL: every miss stands
under an open-item row. The IR maps runs/dsu_top_ir_vdd.png and runs/dsu_top_ir_vss.png are
drawn from this run by ``make ir-map-dsu_top``.

Fifth top pass
--------------

This pass runs the top flow of 3202374. Against the fourth pass it adds two changes from the
findings recorded in Top flow repairs after the fourth pass: the 320 ps slew limit set on the
whole design for repair, and the routing blockages along the hier-Z SRAMs' edges cut back
0.072 um short of the corner read pins. Placement, the tree and global routing ran on the
fifth slice pass's views, since the sixth slice pass was still routing. The ECO, the final
stage, the GDS and the sign-off run use the sixth slice pass's views and GDS. The gate
planning, the calibrated M5 and M7 capacitance and the rerouting ECO of that record joined
the flow after this pass (abe6dca) and have not run through detailed routing.

.. code-block:: text

   stage        run time   WNS (ps)   TNS (ps)   hold (ps)   notes
   place           424 s     -116.8     -6,178
   resize           39 s       -2.8               -178.0     603 slew violations found
                                                             (fourth pass: 266)
   cts             455 s      -59.2                  3.2
   grt           1,512 s      -47.8                  5.0     0 overflow; 128 and 14
                                                             slew repairs
   route         3,687 s                                     29,507, 7,449, 6,046, 392,
                                                             51, 11, 10, 10, 0 markers;
                                                             27.3 GB at 14 threads
   route fix                                                 no marker, nothing to do
   eco             115 s      -82.8                 -1.7     180 cells to a faster
                                                             flavour, 2 slower
   final           124 s      -82.7       -374       0.4     53,143 cells

   make top-clock-check-final: insertion 566.2 ps, skew across slices 18.5 ps; PASS

The two M4 spacing markers at mem_rdata[0] and [128], left by every earlier pass, are gone:
detailed routing converged to no marker and the route fix had nothing to do. The slew limit
on the design made placement repair find 603 nets over it instead of 266.

Setup got worse. The worst endpoints are again clock gate enables: the crossbar clone's skid
gates from req_valid (-82.8 and -70.7 ps), the return window's output gate from rsp_ready
(-54.3 ps) and the crossbar's own skid gates (-42.2 and -27.5 ps). The gates' clock pins are
reached about 225 ps before the registers' mean that the port budgets count from, and the
flavour swaps of the ECO cannot move that. Global routing of the same flow with the gates
planned ahead of their registers read -1.7 ps (Top flow repairs after the fourth pass), and
that planning is in the flow from abe6dca; it has not been routed.

Whole sign-off of the fifth top pass
------------------------------------

``signoff run signoff/dsu_top.toml -j 8 --record`` (lines in
runs/excerpts/top_signoff_pass5.txt, figures in runs/signoff.csv):

.. code-block:: text

   SIGNOFF FAIL dsu_top: 23 passed; failed: macros, routing, drc; open: slack, electrical, levels
   routing      no marker; it fails only because the open-item row of the fourth pass still
                stood (removed after the run)
   macros       the layout carries the fifth slice pass's LEF, which differs from the sixth
                pass's in 12 obstruction layers (the threshold-voltage implants among them)
   drc          2 'M5 may not bend' inside slice copies, the sixth slice pass's ground straps
   slack        setup -81.1 ps at SS on 14 endpoints, all clock gate enables and the skid
                registers behind them; hold passes at every corner
   electrical   slew: 180 pins at SS, 24 at TT, 8 at FF, worst 448 ps at place14738/A
                (fourth pass: 365, 54, 52)
   ir           VDD 1.697%, VSS 1.769% on the power virus of badfe0c (fourth pass on the
                former workload: 1.47%, 1.53%); passes against the 2.0% share
   power        203.7 mW on the power virus of badfe0c, each slice at 42.3 mW
   clocks, lvs, gatesim, equiv, rtl, bench, coverage, mutants (no survivor): pass

   make top-scan-check: 5 chains, 13,117 flops, every chain shifts; PASS

Added to the slice's own figures (VDD 0.350%, VSS 0.512%), the worst drops sum to 2.05% on
VDD and 2.28% on VSS, and to 2.56% and 2.85% at 1.25 times the virus power, against the
specification's 3%. This adds the two worst points; the hand-off's whole-unit map, which adds
the drops pin by pin, has not been rebuilt on these passes.
