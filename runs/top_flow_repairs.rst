Top flow repairs after the fourth pass
======================================

The fourth top pass (flow of 43eef16) ended sign-off open on routing, slack and slew. Each
cause was taken up in the flow and judged on the fourth pass's own databases or at global
routing, rebuilt from its floorplan with the same netlist and slice views (4 threads). No
detailed route of the top has run on these changes.

Read pins of the hier-Z SRAMs
-----------------------------

Both markers sat in the same place in every pass, between a read pin and the SRAM's upper
edge:

.. code-block:: text

   Metal Spacing  srcs: obstruction: obstruction: obstruction: net:mem_rdata\[0\]
                  bbox = (151.7330, 308.8560) - (151.7570, 308.9040) on Layer M4

The SRAMs stand on the M4 track grid, no cell, fill or strap lies in their 2 um keep-out, and
the router reached the pin along its track. The shape it measured against is the M2 to M4
routing blockage that global routing puts over the keep-out strip, flush with the SRAMs'
edge. The router takes a blockage for wide metal, and the technology keeps wide M4 0.072 um
from any shape, while rd_out[0] lies 0.048 um from the corner of each turned SRAM. The M4
strip now ends 0.072 um short of any pin on its layer that near the edge (0.096 um in from
each corner). The router's own check (drt::check_drc) on the fourth pass's routed top, over
the SRAM pocket (x 150 to 187 um, y 220 um to the die's top), with the strips as built and as
they are now:

.. code-block:: text

   strips flush       52 markers, the two above among them
   strips cut back    50 markers, the same 50 less those two

The other 50 appear in both runs and in no sign-off run. That check reads the router's
patches from the database, while sign-off reads its wires back from a DEF of its own. The
fix stands on this check alone until the next detailed route.

Slew through routing
--------------------

Global routing's repair reported no slew miss on the fourth pass, and sign-off found 365
pins over 320 ps at SS. Two causes were found on its global-route database.

First, repair_design found 251 nets over its 256 ps target (20% margin) and changed none of
them. The kit gives its 320 ps limit as a Liberty default and as a limit on input pins only,
so repair sized no driver for slew, and it buffers a net against its loads' limits, which
the slices' pins do not have. A BUFx2 (place12233) drove 245 um to two slices at 278.8 ps.
With set_max_transition 320 on the design in the flow's constraints, the same repair put
1,124 buffers into 572 nets.

Second, the global-route parasitics were low on the spine's long nets. Against the fourth
pass's extraction (route.spef), by estimated net capacitance:

.. code-block:: text

   estimated    nets     extracted / estimated    after M5 and M7 calibration
   < 2 fF      40,399    0.87                      0.87
   10-20 fF     3,719    1.09                      1.02
   20-40 fF     1,367    1.24                      1.05
   >= 40 fF       461    1.19                      0.99
   net12233               39.1 fF -> 64.6 fF        50.9 fF

A least-squares fit of each net's extracted capacitance to its routed length by layer, over
the 23,410 nets of 5 um and more, gave M5 0.199 and M7 0.218 fF/um against the platform's
0.172 and 0.147, and the other layers within 5% of the platform or below it. The flow now
uses the fitted M5 and M7 figures. The clock estimate is unchanged, since the clock nets'
extraction agreed with it (7,390 fF against 7,612). Per net, the fitted estimate still
leaves 15% at the 90th percentile of nets over 100 um, which the 20% margin covers.

Repair inside the incremental global route reroutes the dirty nets for every buffer it
inserts, and with the design's limit the first try did not finish its first repair_design
in 80 minutes and was stopped. The setup repair stage now repairs slew with the same margin
on placement parasitics (1,147 nets, 2,370 buffers), and global routing is left with 63
nets (105 buffers). The stage took 838 s, against 1,163 s on the fourth pass.

Clock gate enables
------------------

On the fourth pass the return window's output gate sat at the registers' upper end
(162, 325 um) beside rsp_ready's pin (172, 339 um), but its enable logic (OR of rsp_ready
and rsp_valid, then load_output) sat at (175, 145 um) beside the window's state, rsp_valid
included. rsp_ready ran 190 um down and load_output 180 um back, and the gate's clock pin,
with three buffer levels below it, came 194 ps before the registers' mean. The crossbar's
skid gate clones from req_valid had the same shape. Placement and the setup repair stage
timed the enables with ideal clocks, so these paths had about 150 ps more than after the
tree, and nothing pulled the logic toward the port and the gate.

Tried and not taken: copies of a gate at its leaves. On the fourth pass's tree database each
late gate gave way to an ICGx1 in front of each leaf buffer (18 or 19 a gate), which moved
their clock pins from 376 ps to 425 to 433 ps. After setup repair the enables, now fanned
out over the copies, read no better:

.. code-block:: text

   enable slack (ps)               as built    copies at leaves, repaired
   u_return output gate              -57.5      -55.6
   crossbar skid gate clones    -51.7, -52.9    -60.2, -60.3
   crossbar payload gate clone       -12.2      -10.8

Taken: each gate's clock pin is planned ahead of its registers before the tree, 120 ps up to
64 registers and 160 ps above, from the gate and two or three levels of buffers that the
fourth pass's tree put below gates of those sizes (97 to 117 ps and 148 to 178 ps). The
gated registers keep their own arrival (a latency of 0 on the gate's output pin, since the
timer carries a pin's latency forward). At placement the planned enables read -146.3 ps,
setup repair brought them to +16.0 ps, and the load_output logic came up to y = 168 um. At
global routing the output gate enable reads +18.6 ps and the worst is a skid gate clone at
-1.7 ps.

rsp_ready still runs 170 um to the window's state and back, because load_output also feeds
the window's pop. The planned lead is a fit to one tree, and routing may take more than the
calibrated estimate from these long wires, so the miss may come back in part once routed.
Taking rsp_ready off the gate's enable would remove the path. That is an RTL change, and it
was not made.

Repair on the routed top
------------------------

The repair stage now runs rounds of repair_design, repair_timing for setup and for hold on
the extracted layout, legalizes only new and resized cells, and routes the changed nets
again (global_route -start_incremental and -end_incremental, then detailed_route). A pin
that the router names in DRT-1231 loses its net's wires and the route starts again, up to
four times, and the route fix stage does the same. make runs up to three rounds and extracts
between them. Round 1 on a copy of the fourth pass's route_fixed.odb and route.spef:

.. code-block:: text

   eco round 1 before: setup_wns_ps -76.4 hold_wns_ps -3.8 electrical_pins 1514
   [INFO RSZ-0038] Inserted 2012 buffers in 1088 nets.
   [INFO RSZ-0051] Resized 474 instances: 53 up, 0 up match, 0 down, 421 VT
   [INFO RSZ-0032] Inserted 57 hold buffers.
   max displacement           53.4 u
   eco round 1: 4114 nets changed
   nets 57466, without wires 4512, of which without guides 0

The setup repair did not move the output gate enable (-77.4 ps). With the changed nets'
wires destroyed before -end_incremental, the global router's maze stage had not finished on
3,452 nets after 40 minutes and was stopped. With them destroyed after it, it took 3 s. The
round's detailed route has not run: free memory stayed under the 30 GB that the rule for
the shared machine asks, beside the slice's detailed route. The DRT-1231 handling and the
rounds after the first are therefore untested.

Clock insertion
---------------

make top-clock-check's script on the tree databases (placement parasitics):

.. code-block:: text

   fourth pass         insertion_ps 571.6, slice skew 25.3 ps  (577.3 routed)
   slew repair         insertion_ps 566.5, slice skew 25.3 ps
   gates planned       insertion_ps 560.7, slice skew 25.6 ps, top registers 444.9 to 525.4

Stage figures
-------------

Slow corner, setup and hold WNS in ps, cells and area of the top's own logic:

.. code-block:: text

   stage               fourth pass (43eef16)       slew repair (6774d5c)       gates planned (3c1d4f7)
   place               -102.3   -3.3  45,956       -116.8   -3.9  46,747       -146.3   -3.3  46,473 (planned gates)
   resize              +17.0         46,360        -2.8          49,128        +16.0         49,034
   cts                 -58.8    +0.8  50,950       -82.8    +4.7  53,850       -28.8    +0.4  53,899
   grt before repair   -42.4   -18.2  50,950       -85.8   -37.5               -52.2   -31.1
   grt                 +10.7    +5.0  51,792       -107.7   +5.0  54,482       -1.7     +5.0  54,391
   grt TNS, area       0, 9,346.2 um2              -366.1, 9,911.5 um2         -1.7, 9,890.6 um2
   grt slew misses     0 (365 at sign-off)          0                           0
   overflow            0                            0                           0

The fourth pass's +10.7 ps at global routing became -53.5 ps at sign-off. The later columns
are on the calibrated estimate, so they are not comparable with it one to one. The repair
buffers add 5% to the cells and 6% to the area, and the spine's rows are 52.0% used
(49.1%).

Not run
-------

No detailed route, extraction or sign-off of a top built with these changes has run, and
the slice's fifth-pass views were used throughout.
