Hand-off
========

The hand-off was built on the current final layouts, the seventh slice pass with its clock
fix (RTL 13dcf5f, slice flow of 515cdc2) and the sixth top pass, repaired after routing, with
the slice pin-edge keep-outs and clock slew stage (top flow of 515cdc2), on the seventh slice
pass with its clock fix. It used the whole sign-off run of each level, in a build folder of
its own:

.. code-block:: text

   make handoff BUILD=... HANDOFF_THREADS=4 \
       HANDOFF_SLICE_RUN="slice pass 7 with its clock fix (RTL 13dcf5f, slice flow 515cdc2)" \
       HANDOFF_TOP_RUN="top pass 6 repaired after routing, with the pin-edge keep-outs (top flow 515cdc2)"
   make handoff-docs BUILD=... HANDOFF_THREADS=4 \
       HANDOFF_SLICE_RUN="slice pass 7 with clock fix (RTL 13dcf5f, flow 515cdc2)" \
       HANDOFF_TOP_RUN="top pass 6 with edge fix (flow 515cdc2)"

Every view was written and read back, with all ten read-back parts passing and no warning
beyond those that the make file allows with its reason. The copies, timing models, abstracts,
constraints and chain lists had already been written in the same folder by an earlier make
run on two threads, and ``make handoff`` found them current. It then drew the IR maps, wrote
the power tables, read every view back and ran the model check. The run time of the whole
build was not recorded. ``make handoff-docs`` drew the maps and wrote the tables again, ran
the model check again with the same figures, and copied maps and tables into ``runs/`` and
``doc/``. Its last run used the shorter run names above, which the copied tables and maps
carry. The copies equal the hand-off's own files.

Read-back against sign-off
--------------------------

Each mode's stand-alone SDC was read on its level's netlist with the parasitics of all
three corners. In ``func`` and ``bist`` the slice matches its sign-off run to 0.7 ps at every
corner. The top differs at SS by the arrival of its reference register. The hand-off takes
the register nearest the mean at all three corners (``u_return.update_range[152]``, 550.0 ps
late at SS) and sign-off the one nearest at SS alone (``u_crossbar.skid_depth[443]``,
552.5 ps). The worst path starts at ``req_valid``, so it reads 2.6 ps better on the hand-off's
reference, and the worst ``shift`` path ends at an output (``scan_out[7]``), so it reads
2.6 ps worse.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup at SS, read-back
     - Setup at SS, sign-off
     - Hold at FF, read-back
     - Hold at FF, sign-off
   * - slice, func and bist
     - -35.0 ps
     - -35.0 ps
     - 7.6 ps
     - 7.6 ps
   * - slice, shift
     - 9022.0 ps
     - 9022.0 ps
     - 8.4 ps
     - 7.6 ps
   * - top, func and bist
     - -18.4 ps
     - -21.0 ps
     - 4.9 ps
     - 4.9 ps
   * - top, shift
     - 4410.6 ps
     - 4413.2 ps
     - 5.1 ps
     - 4.9 ps

In ``shift`` the read-back's hold is better than sign-off's, because OpenSTA passes no rising
edge through a clock gate whose test enable is held at 1 and leaves the registers behind it
untimed. Sign-off's worst shift hold paths end at such registers, on the slice
``l2_response_data[9]`` to ``u_fill.g_slot[0].stored[9]`` (7.6 ps, behind the fill slot's
clock gate) and on the top ``u_l2_arbiter.port_data[109]`` to ``u_l2_arbiter.queue_data[109]``
(4.9 ps, behind a queue entry's clock gate). The integration notes warn of it.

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

The unit's model against flat timing
------------------------------------

The model check of ``make handoff`` on these passes, mode ``func``:

.. code-block:: text

   group                    setup at SS, ps                 hold at FF, ps
                  model     flat model-flat      model     flat model-flat
   shader_in       13.7    -18.4      +32.1       41.8     17.7      +24.1
   shader_out     141.5    161.0      -19.5       31.0     43.5      -12.5
   l2_in           56.1     22.8      +33.3       33.5     10.5      +23.0
   l2_out          81.9    103.4      -21.5       35.2     44.9       -9.7
   ahb_in         461.2    443.4      +17.8       31.0     20.1      +10.9
   ahb_out        366.0    347.6      +18.4       65.5     61.2       +4.3
   bist_in        207.7    172.6      +35.1       50.4     28.1      +22.3
   test_out        89.2    107.4      -18.2       58.0     71.1      -13.1

   group                     hold at SS, ps                setup at FF, ps
   shader_in       90.2     55.3      +34.9      190.3    167.3      +23.0
   shader_out      66.4     82.7      -16.3      305.0    318.9      -13.9
   l2_in          100.3     64.8      +35.5      218.4    201.6      +16.8
   l2_out          69.7     82.4      -12.7      214.2    229.0      -14.8
   ahb_in          93.2     69.7      +23.5      729.8    715.8      +14.0
   ahb_out        125.6    120.4       +5.2      664.0    657.1       +6.9
   bist_in         96.8     63.9      +32.9      311.0    291.4      +19.6
   test_out       123.2    137.3      -14.1      249.6    261.3      -11.7

The model is optimistic at every input and at the AHB outputs, and pessimistic at the other
outputs. The worst optimism is 35.1 ps of setup at SS and 35.5 ps of hold at SS, both at the
inputs. On the fifth slice pass and the fourth top pass it was 39.5 ps of setup at SS, and
the AHB outputs were then pessimistic in hold (-5.6 ps). The cause has not been traced. The
integration notes give the margins that an integrator must keep.

IR drop
-------

.. code-block:: text

   unit VDD: worst drop 14.326 mV, 2.047% at u_slice3/clkbuf_leaf_133_clk_regs (301.752, 25.110);
       at 1.25 times the load 2.558% against 3.0%
       top's drop at the pins of u_slice0 to 3: 9.827, 11.288, 10.347, 11.869 mV
   unit VSS: worst drop 14.571 mV, 2.082% at u_slice2/clkbuf_leaf_138_clk_regs (31.806, 7.560);
       at 1.25 times the load 2.602% against 3.0%
       top's drop at the pins of u_slice0 to 3: 11.801, 7.796, 12.365, 8.186 mV

Each level stays within its share. The slice reads 0.351% on VDD and 0.315% on VSS against
0.4%, and the top 1.696% and 1.766% against 2.0%.

What failed or went unchecked
-----------------------------

- The top's stand-alone constraints read its worst setup 2.6 ps better than sign-off at SS
  (-18.4 against -21.0 ps), by the arrival of the reference register.
- In ``shift`` the slice's read-back agrees with sign-off at SS, but reads setup 54.9 ps better
  at TT (9194.7 against 9139.8 ps) and 94.8 ps better at FF (9288.3 against 9193.5 ps). The
  cause was not traced.
- The model's port check covers mode ``func`` only, at SS and FF.
- The SPEF of each corner is one extraction, since ASAP7 has one set of rules.
- The unit's GDS is 18 nm taller than its outline (336.906 x 339.138 um in the read-back),
  because the M9 supply straps reach 9 nm past its lower and upper edges. Sign-off's DRC
  passed with them. Whether the chip's floorplan allows the overhang has not been checked.
- No chip-level tool has read the views. The read-back used OpenROAD, OpenSTA and KLayout
  alone.
- The power-virus figures of the workload run now stand in the power table (expansion 92.0%,
  L2 port 28.0%, responses 46.0%). The L2 figure is far below the 90% of the specification,
  so the virus power and the IR figures may be low (``virus_check`` in ``signoff/pending``).
