Hand-off
========

The hand-off was built on the current final layouts: the tenth slice pass (RTL 87f4870,
slice flow of 71be5a4 with the eco stage of 820e883), its views written at the clock pin's
transition by the slice flow of 0a47e87, and the tenth top pass with its hold swaps (top RTL
ee21d8e, top flows of b369e75 and 043f367). It used the whole sign-off run of each level,
both SIGNOFF PASS, in the build folder of those layouts:

.. code-block:: text

   make -j4 handoff BUILD=... HANDOFF_THREADS=2 \
       HANDOFF_SLICE_RUN="tenth slice pass (RTL 87f4870, slice flow of 71be5a4 with the eco stage of 820e883; views of 0a47e87)" \
       HANDOFF_TOP_RUN="tenth top pass with its hold swaps (top RTL ee21d8e, top flow of b369e75, hold swaps of 0a47e87)"
   make handoff-docs BUILD=... (same run names)

The first run, on 043f367, wrote every view and passed all ten read-back parts, but the top's
``shift`` constraints timed no scan port (Faults found on the way). With the constraints
script of 3dd25fc the second run wrote the constraints of both levels again and repeated the
read-back and the model check. Their run times were not recorded.
``make handoff-docs`` then copied the maps and tables into ``runs/`` and ``doc/``. The hand-off's
slice models equal the slice flow's views line for line.

Read-back against sign-off
--------------------------

Each mode's stand-alone SDC was read on its level's netlist with the parasitics of all
three corners. The budgets' reference is the register nearest the mean arrival at all three
corners among those that no clock gate feeds (``u_queue.head[1]`` on the slice,
``u_return.port_kind[2]`` and ``u_registers.running_seen`` on the top). Sign-off takes the
nearest register at each corner among all of them.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup at SS, read-back
     - Setup at SS, sign-off
     - Hold at FF, read-back
     - Hold at FF, sign-off
   * - slice, func and bist
     - 10.2 ps
     - 10.2 ps
     - 8.2 ps
     - 8.2 ps
   * - slice, shift
     - 9067.2 ps
     - 9067.2 ps
     - 10.1 ps
     - 8.2 ps
   * - top, func and bist
     - 4.7 ps
     - 0.2 ps
     - 5.1 ps
     - 5.1 ps
   * - top, shift
     - 4407.9 ps
     - 4412.3 ps
     - 7.3 ps
     - 5.1 ps

The top's worst setup path starts at ``req_data[333]``, whose input delay counts from the
reference. Sign-off's register at SS, ``u_crossbar.skid_depth[258]``, is reached at 512.5 ps,
and the hand-off's at 508.1 ps (late), so the read-back reads 4.5 ps more setup. At TT the
slice reads 107.9 against 108.4 ps, and the top 109.6 against 107.1 ps. In ``shift`` the
read-back's hold is better than sign-off's, because OpenSTA passes no rising edge through a
clock gate whose test enable is held at 1 and leaves the registers behind it untimed. Both
levels' worst shift hold paths at sign-off end behind such gates. The integration notes warn
of it.

Faults found on the way
-----------------------

These faults were found while the hand-off was first built, on the fifth slice pass and the
fourth top pass, and the figures in this section are of those layouts. The fixes stay in the
hand-off scripts. The checks on bad inputs at the end of the section were not repeated on the
current passes.

The first slice model read 11.7 to 12.0 ps more clock-to-output than the flow's own views
(``bist_done`` 428.3 against 416.6 ps at the smallest load). The session had read the
parasitics before the constraints, and the constraints' ``set_load`` is timed wrongly until
the parasitics are read again. The views script now reads them before the constraints, so
that the reference is measured on the routed tree as in sign-off, and again after. The
models then equal the flow's views line for line.

The top's constraints session stopped with ``key "clk" not known in dictionary``. The port
delays read after the measurement had left the arrivals stale, so the script now updates
timing before it reads the reference register's own arrival.

The first read-back of the slice ran for over 30 minutes in its first Tcl regular
expression, which matched the port declarations over the whole 11 MB netlist. It now reads
the declarations line by line, in 0.4 s.

The model's port check first moved each delay by the reference register's mean arrival.
The timer takes its late arrival for the latest input and its early one for the earliest
output, and at SS on the top the late one was 33 ps after the mean (36.1 ps on the current
top, 550.0 against 513.9 ps). The check now does the same. With the mean the shader inputs
read 17.9 ps of setup on the model, and -15.0 ps with the late arrival.

Each of the hand-off's own checks was seen to fail once on a bad input. The read-back of the
slice's ``func`` constraints with the reference register renamed stopped with
``[WARNING STA-0363] pin 'u_queue.entry\[9999\]$_DFF_P_/CLK' not found`` and ``READBACK FAIL
dsu_slice func``. The table script, given 3 mW instead of 4 mW for each depth bank, stopped
with ``slice SRAMs: the run reports 23.956 mW, the SRAM and slice rows add up to 21.956``. The
chain tracer, given a slice chain list whose first chain lists fewer flops than its length,
stopped with ``chain scan_in[0] lists 2779 flops for a length of 2781``. The IR map script's
failures are in its tests.

A gated reference fault was found on the current passes. The helper's register for the top's
``clk``, ``u_l2_arbiter.slice_rsp_data[81]``, sits behind a queue entry's clock gate. In
``shift`` the read-back, which uses the kit's Liberty, saw no clock there, so every port delay
lost its clock and no scan port path was timed: its worst setup at SS read 9076.3 ps, a path
between registers, where sign-off reads 4412.3 ps at ``scan_out[3]``. The slice's shift
read-back was off at TT and FF in the same way (9273.8 against 9165.4 ps at TT), which the
earlier passes' record had left untraced. The constraints script now ranks only registers that
no clock gate feeds (3dd25fc), and both read-backs then agree with sign-off as in the table
above.

The unit's model against flat timing
------------------------------------

The model check of ``make handoff`` on these passes, mode ``func``, with the constraints of
3dd25fc:

.. code-block:: text

   group                    setup at SS, ps                 hold at FF, ps
                  model     flat model-flat      model     flat model-flat
   shader_in       48.4      4.7      +43.7       50.4     28.7      +21.7
   shader_out     154.0    170.1      -16.1       29.2     40.8      -11.6
   l2_in           55.1     20.8      +34.3       39.7     19.1      +20.6
   l2_out          81.6     99.4      -17.8       29.4     38.6       -9.2
   ahb_in         467.6    450.7      +16.9       39.5     28.4      +11.1
   ahb_out        371.0    345.2      +25.8       48.3     50.2       -1.9
   bist_in        198.2    163.3      +34.9       43.6     23.3      +20.3
   test_out        81.6     99.4      -17.8       37.2     45.4       -8.2

   group                     hold at SS, ps                setup at FF, ps
   shader_in       93.1     61.6      +31.5      199.3    170.0      +29.3
   shader_out      69.4     84.2      -14.8      307.2    318.1      -10.9
   l2_in          101.0     67.9      +33.1      201.1    177.8      +23.3
   l2_out          69.5     80.5      -11.0      212.0    224.4      -12.4
   ahb_in         102.0     78.1      +23.9      705.4    688.4      +17.0
   ahb_out         97.6    102.4       -4.8      666.8    656.8      +10.0
   bist_in        104.3     71.1      +33.2      317.7    296.8      +20.9
   test_out        82.1     92.7      -10.6      246.3    259.9      -13.6

The model is optimistic at every input and in setup at the AHB outputs, and pessimistic at
the other outputs. The worst optimism is 43.7 ps of setup at SS (shader inputs) and 33.2 ps
of hold at SS (``bist_start``); on the earlier passes it was 35.1 and 35.5 ps. The unit's
model is written with an ideal edge at its clock pin, as the slice's views were before
0a47e87, but the cause has not been traced. The integration notes give the margins that an
integrator must keep.

IR drop
-------

.. code-block:: text

   unit VDD: worst drop 14.320 mV, 2.046% at u_slice3/FILLER_257_1245 (268.542, 70.470);
       at 1.25 times the load 2.557% against 3.0%
       top's drop at the pins of u_slice0 to 3: 9.854, 11.312, 10.376, 11.874 mV
   unit VSS: worst drop 14.776 mV, 2.111% at u_slice2/clkbuf_leaf_14_clk_regs (35.154, 45.360);
       at 1.25 times the load 2.639% against 3.0%
       top's drop at the pins of u_slice0 to 3: 11.835, 7.810, 12.408, 8.185 mV

Each level stays within its share. The slice reads 0.349% on VDD and 0.338% on VSS against
0.4%, and the top 1.696% and 1.773% against 2.0%.

What failed or went unchecked
-----------------------------

- The top's stand-alone constraints read its worst setup 4.5 ps better than sign-off at SS
  (+4.7 against +0.2 ps), by the arrival of the reference register.
- The model's port check covers mode ``func`` only, at SS and FF.
- The SPEF of each corner is one extraction, since ASAP7 has one set of rules.
- The unit's GDS is 18 nm taller than its outline (336.906 x 339.138 um in the read-back),
  because the M9 supply straps reach 9 nm past its lower and upper edges. Sign-off's DRC
  passed with them. Whether the chip's floorplan allows the overhang has not been checked.
- No chip-level tool has read the views. The read-back used OpenROAD, OpenSTA and KLayout
  alone.
- The power table carries the workload run's figures (expansion 93.0%, L2 port 29.0%,
  responses 46.0%). The L2 figure is far below the 90% of the specification, so the virus
  power and the IR figures may be low (``virus_check`` in ``signoff/pending``).
