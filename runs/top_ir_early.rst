Early IR drop at the top
========================

Before the RTL freeze we checked the 0.4% / 2.0% split of the IR budget on the placed top.
Each slice drew its area's share of 2.0 W/mm2 at its M6 pins, each hier-Z SRAM 4 mW, and the
top's own cells the rest by area, 163.8 mW in all at 0.70 V. Each bump fed its net across the
whole 16 um pad on the M9 straps.

.. list-table::
   :header-rows: 1

   * - M7 strap pitch
     - M8 pairs
     - VDD drop
     - VSS drop
   * - 10.8 um
     - every 50 um
     - 2.96%
     - 3.09%
   * - 5.4 um
     - every 50 um
     - 2.56%
     - 2.44%
   * - 5.4 um
     - every 25 um
     - 2.01%
     - 1.94%

.. code-block:: text

   load 2.00 W/mm2 over 0.0819 mm2: 163.8 mW, top cells 29.7 mW, supply 0.70 V
   VDD worst_drop_mv 14.10 worst_drop_pct 2.014 limit_pct 2.0
   VSS worst_drop_mv 13.60 worst_drop_pct 1.943 limit_pct 2.0

The worst point is at the slice pins. At the upper end of the plan's power density VDD is
just over the 2.0% share. The grid in the flow is the last row. The first run used the
provisional slice outline, and the power is an assumed density, not the power-virus figure,
which needs the final netlists.

Repeated on the real outline (312.9 x 343.4 um, 215 mW at the same density), the drop is
unchanged in percent:

.. code-block:: text

   load 2.00 W/mm2 over 0.1075 mm2: 214.9 mW, top cells 36.0 mW, supply 0.70 V
   VDD worst_drop_mv 14.20 worst_drop_pct 2.029 limit_pct 2.0
   VSS worst_drop_mv 14.00 worst_drop_pct 2.000 limit_pct 2.0

On the 68 um spine
------------------

The bump plan was generated again for the 324.918 x 343.440 um die (25 VDD and 24 VSS bumps on
a 50 um array, 10 feed points each on M9), and the early run repeated on the top's placement of
Top routing, with the same assumed 2.0 W/mm2 (223.2 mW over 0.1116 mm2, 44.3 mW in the top's
cells):

.. code-block:: text

   VDD worst_drop_mv 54.50 worst_drop_pct 7.786 limit_pct 2.0
   VSS worst_drop_mv 45.30 worst_drop_pct 6.471 limit_pct 2.0

Against 2.03% on the 312.9 um die, the drop rose almost fourfold for 3.8% more area. That run
also used slice views written from the slice's clock-tree database by a changed script, and a
power grid built on the new floorplan; which of these raised the drop was not analysed.

Where the 7.79% sits
~~~~~~~~~~~~~~~~~~~~

The voltage map of that run (ir_VDD.csv, the lowest M1 voltage in tiles of 10 x 20 um) shows
one hot spot, not a general rise. The slices' pins read 0.685 to 0.686 V (about 2.1%), the
spine from y = 60 um upward 0.684 to 0.695 V, and the spine's lower end, x = 160 to 190 um and
y = 20 to 60 um, 0.646 to 0.677 V, with the worst point in the L2 arbiter's cells at (182.0,
31.1) um:

.. code-block:: text

   tile x (um)     130    140    150    160    170    180    190
   y 20-40 (V)   0.682  0.680  0.676  0.669  0.651  0.645  0.667
   y 40-60 (V)   0.685  0.683  0.681  0.676  0.671  0.663  0.672
   y 60-80 (V)   0.690  0.690  0.689  0.686  0.684  0.684  0.686

The early run spreads the top's share of the assumed 2.0 W/mm2 over its cells by area, so the
L2 arbiter, the densest logic of the spine's lower end, draws the most there, and that corner
lies between a VSS bump at (162.5, 21.7) um and the nearest VDD bumps at (212.5, 21.7) and
(162.5, 71.7) um. The spine's grid itself is regular there (M5 and M7 straps every 5.4 um,
M6 every 5.4 um across it). The map of the earlier die was not kept, so how much of the rise
comes from the arbiter's placement and how much from the bumps' new positions is not
settled; sign-off's run with the power-virus power of the final netlist decides it.

The hot spot was in the load
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid solver adds each instance's own power from the timer to the power that the script
sets, and the script had read the stage's clocks. With the timer's default activity, the L2
arbiter's XOR trees toggled up to 100 times a cycle, and each of those cells drew about
110 uW against an area share near 1 uW. The grid in that corner matched the rest of the spine
(370 M2-M5 via stacks in the 28 x 40 um window, as in a window of the same size higher up),
and so did the cell density. Also, the 6,334 buffers that placement repair had added had no
supply connection before the finish stage, so the solver left their load out.

From b79020f the early run reads the placement without constraints, sets every activity to
zero, so the timer adds only leakage, and connects the supply pins first. On the placement
of the 10.8 um floorplan (336.9 x 339.1 um, 228.5 mW at 2.0 W/mm2, 49.6 mW in the top's
cells):

.. list-table::
   :header-rows: 1

   * - Load
     - VDD drop
     - VSS drop
   * - script before b79020f
     - 51.8 mV (7.40%)
     - 59.9 mV (8.56%)
   * - set power only (b79020f)
     - 15.3 mV (2.19%)
     - 12.5 mV (1.79%)

The arbiter's worst cells now read 11.0 mV on VDD and 8.8 mV on VSS. The worst VDD node is at
the upper right slice (u_slice1, at 272.7, 255.8 um), where the solver feeds the slice's
current into its M6 pins on one line of nodes at the macro's centre. VDD
is still over the 2.0% share at this assumed density. The routed top's sign-off run at the
power-virus power decides it.
