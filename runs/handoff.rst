Hand-off
========

We built the hand-off on the current final layouts, the fifth slice pass (RTL 13dcf5f, slice
flow of 1bccbe1) and the fourth top pass (top flow of 43eef16), with the whole sign-off run
of each level, in a build folder of our own:

.. code-block:: text

   make handoff BUILD=... HANDOFF_THREADS=1 \
       HANDOFF_SLICE_RUN="slice pass 5 (RTL 13dcf5f, slice flow 1bccbe1)" \
       HANDOFF_TOP_RUN="top pass 4 (top flow 43eef16)"
   make handoff-docs BUILD=... (same names)

Every view was written and read back, with all ten read-back parts passing and no warning
beyond those that the make file allows with its reason. A whole ``make handoff`` from an
empty hand-off folder took 1,551 s on one thread on a busy machine. Its tables and maps
equal the ones committed here.

Read-back against sign-off
--------------------------

Each mode's stand-alone SDC was read on its level's netlist with the parasitics of all
three corners. The slice matches its sign-off run. The top differs at SS by the arrival of
its reference register: the hand-off takes the register nearest the mean at all three corners
(``u_l2_arbiter.port_data[465]``, 518.3 ps late at SS) and sign-off the one nearest at SS alone
(``u_table.bound_width[30]``, 524.0 ps), and the worst path starts at ``rsp_ready``.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup at SS, read-back
     - Setup at SS, sign-off
     - Hold at FF, read-back
     - Hold at FF, sign-off
   * - slice, func and bist
     - -88.7 ps
     - -88.7 ps
     - 0.7 ps
     - 0.7 ps
   * - slice, shift
     - 8968.3 ps
     - 8968.3 ps
     - 6.3 ps
     - 0.7 ps
   * - top, func and bist
     - -47.7 ps
     - -53.5 ps
     - 0.1 ps
     - 0.1 ps
   * - top, shift
     - 4351.8 ps
     - 4357.5 ps
     - 0.5 ps
     - 0.1 ps

In ``shift`` the read-back's hold is better than sign-off's, because OpenSTA passes no rising
edge through a clock gate whose test enable is held at 1 and leaves the registers behind it
untimed. Sign-off's worst shift hold path (``u_response.push_tag[4]`` to
``u_response.fifo[996]``, 0.7 ps) is such a register. The integration notes warn of it.

Faults found on the way
-----------------------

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
output, and at SS on the top the late one is 33 ps after the mean. The check now does the
same. With the mean the
shader inputs read 17.9 ps of setup on the model, and -15.0 ps with the late arrival.

Each of the hand-off's own checks was seen to fail once on a bad input. The read-back of the
slice's ``func`` constraints with the reference register renamed stopped with
``[WARNING STA-0363] pin 'u_queue.entry\[9999\]$_DFF_P_/CLK' not found`` and ``READBACK FAIL
dsu_slice func``. The table script, given 3 mW instead of 4 mW for each depth bank, stopped
with ``slice SRAMs: the run reports 23.956 mW, the SRAM and slice rows add up to 21.956``. The
chain tracer, given a slice chain list whose first chain lists fewer flops than its length,
stopped with ``chain scan_in[0] lists 2779 flops for a length of 2781``. The IR map script's failures are in its tests.

The unit's model against flat timing
------------------------------------

.. code-block:: text

   group                    setup at SS, ps                 hold at FF, ps
                  model     flat model-flat      model     flat model-flat
   shader_in      -15.0    -47.7      +32.7       47.7     26.2      +21.5
   shader_out     163.8    173.4       -9.6       28.4     41.7      -13.3
   l2_in           42.7      3.2      +39.5       52.3     30.3      +22.0
   l2_out          93.0    111.2      -18.2       36.5     45.1       -8.6
   ahb_in         440.1    411.1      +29.0       31.2     21.4       +9.8
   ahb_out        362.1    343.1      +19.0       59.5     65.1       -5.6
   bist_in        171.6    135.8      +35.8       84.7     62.7      +22.0
   test_out        74.7     93.0      -18.3       42.0     50.9       -8.9

The model is optimistic at every input and pessimistic at most outputs. We have not traced
the cause. The integration notes give the margins that an integrator must keep.

IR drop
-------

.. code-block:: text

   unit VDD: worst drop 13.042 mV, 1.863% at u_slice3/clkbuf_4_2__f_clk_regs (301.752, 36.450);
       at 1.25 times the load 2.329% against 3.0%
   unit VSS: worst drop 14.416 mV, 2.059% at u_slice2/clkbuf_4_1__f_clk_regs (42.552, 11.880);
       at 1.25 times the load 2.574% against 3.0%

What failed or went unchecked
-----------------------------

- The top's stand-alone constraints read its worst setup 5.8 ps better than sign-off at SS.
- The model's port check covers mode ``func`` at SS and FF only.
- The SPEF of each corner is one extraction, since ASAP7 has one set of rules.
- The unit's GDS is 18 nm taller than its outline, because the M9 supply straps reach 9 nm
  past its lower and upper edges. Sign-off's DRC passed with them. We have not asked whether
  the chip's floorplan allows the overhang.
- No chip-level tool has read the views. The read-back used OpenROAD, OpenSTA and KLayout
  alone.
- The power-virus figures of the workload run were not in its log, so the power table
  leaves their places marked.
