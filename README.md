# Heather-DSU

Heather-DSU is the depth-stencil storage access unit of a GPU shader core. It serves shader
storage-image loads and stores to a compressed depth-stencil surface (D32F depth, 8-bit
stencil, 8x8-pixel tiles), one 8-pixel tile row per cycle, and returns responses in request
order. It is built in ASAP7 for a 1.06 GHz core clock as one top level, `dsu_top`, around four
copies of one hardened slice, `dsu_slice`, with 18 SRAMs in all.

![Placed unit: four slices around the 80 um spine, the two hier-Z SRAMs at its upper end](runs/unit_placed.png)

The design is **not signed off**. The RTL, bench and Murphi models are complete. The slice was
routed to GDS and had a whole sign-off run on the RTL of fa329c0, which left setup (-537 ps at
the slow corner), slew, IR drop inside the slice and the RTL comparison open. A second pass on
the RTL of 95335b7 (flops named after their registers, bist_mode registered in the slice, M5
straps over the SRAMs) is routed and had a whole sign-off run (SIGNOFF FAIL, 21 passed; failed: routing and lvs on
one M2 short, clocks on the port registers' skew; open: ir, slack, electrical). The RTL
comparison and the port buffers now pass, the drop inside the slice is 0.45% (0.4% allowed),
and setup reads -821 ps on the bank-to-bank merge nets, whose routes run four to five times
their length at the SRAM pin edge. The top's detailed route on the 68 um spine did not converge (45,006 violations after two
iterations); on the 80 um spine it fell to about 7,100 markers and stalled, nearly all of them on the
upper slices' spine-facing edges, which stood 4.32 um off the 5.4 um strap pitch. The
floorplan now puts the upper slices on a 10.8 um grid; the top has not been placed on it yet.
No top GDS or sign-off exists yet. The RTL is not frozen. Every open item is listed in
`signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Load latency, resident tile | at most 11 cycles | 9 cycles | bench, test=resident |
| Resident loads and full-row stores | one per cycle per slice | 100% | bench, test=resident |
| Partial-mask stores | one every second cycle | met (the run fails on a slower rate) | bench, test=resident |
| Slice cells | about 27,000 (estimate) | 48,997 synthesized at LANES = 4 | Sizing of the slice, Slice placement |
| Top cells of its own | about 16,000 (estimate) | 42,678 synthesized | Top placement |
| Slice placed WNS, slow corner, after setup repair | no worse than -47 ps (5% of 943 ps) | +9.5 ps (fa329c0); -23.9 ps (95335b7) | Slice routing |
| Top placed WNS, slow corner, own logic | no worse than -47 ps | +10.4 ps after setup repair, on the routed slice's views (80 um spine) | Top routing |
| Slice routed timing, every mode and corner | setup and hold slack at least 0 | fa329c0: setup -537 ps (bist, SS), hold -0.5 ps (FF); 95335b7: setup -821 ps (SS), hold -4.2 ps (FF) | Slice routing, sign-off |
| Slice clock insertion / skew | at most 350 ps / 80 ps | 342.4 / 65.7 ps routed (`make slice-clock-check-final`) | Slice routing |
| Top clock insertion / skew across slices | at most 600 ps / 100 ps | 593.4 / 27.1 ps before routing (`make top-clock-check`) | Top routing |
| Slice static IR drop | at most 0.4% at virus power | fa329c0: 0.57% (VDD), 0.52% (VSS); 95335b7: 0.45%, 0.44% | Slice routing, sign-off |
| Slice power at the virus workload | | 37.0 mW (SRAMs from Liberty only) | Slice routing, sign-off |
| SLVT share | at most 32% a level | slice 3.9%, top 2.3% (placed) | `scripts/vt_share.py` |
| Static IR drop, top share | at most 2.0% at virus power | 7.79% (VDD) at an assumed 2.0 W/mm2 on the 324.9 um die, at one hot spot in the L2 arbiter; not the virus figure | Early IR drop at the top |
| Slice outline | 1.3:1 at 54% starting utilization | 128.4 x 166.3 um, 1.295:1, 54.2% | Slice placement |
| Unit outline, channels | channels at most 12 um | 336.9 x 339.1 um, channel 6.5 um, spine 80 um (floorplan only; the placed and routed top of this record is 336.9 x 343.4 um, channel 10.8 um) | Top routing |
| Mutants caught | 26 of 30, and 14 of 20 in control | pass at both levels | `make ci` |
| Coverage | 90% of lines and branches | top 99.6% / 99.2%, slice 99.3% / 99.0% | signoff coverage |

Figures come from the runs recorded in `runs/`, whose table names the stage and reports
behind each. The slice's first routed and sign-off figures come from RTL fa329c0 and the slice
flow of d45f9d0; its second pass from RTL 95335b7 and the flow of aee3d70, with the whole
sign-off run recorded in runs/signoff.csv (`signoff run signoff/dsu_slice.toml`). Placed slack is on placement parasitics. The top's figures
come from the flow of cc5fa8e on the routed slice's views of fa329c0, and are estimates until
the top is routed.

## Open items and known weaknesses

- Slice timing: the routed slice of 95335b7 misses setup by up to 821 ps at the slow corner
  (523 ps in the first pass), on the depth banks' write data (the partial-store merge and the
  fill data), the response FIFO and the decompressor lanes, and 640 pins exceed the 320 ps
  slew limit. The nets between the bank pins and the tile buffer route four to five times
  their length on M2 and M3 at the SRAM column's pin edge, while M5 and M6 are two-thirds
  free, and repair on global-route parasitics sizes for routes that the next incremental
  route lengthens again. A second repair round in the global route stage did not help. The
  remedy lies in the routing layers of those nets; it is not done. A repair stage on the
  routed database (`make slice-eco`, flow/slice/eco.tcl) is written and was tried once on the
  first pass (see Slice routing); it is not part of the chain yet.
- Slice hold misses by 4.2 ps at the fast corner on ten response registers, despite a 10 ps
  margin in repair.
- Slice IR drop reads 0.45% on VDD against the slice's 0.4% share at the stencil array (0.57%
  before the M5 straps over the SRAMs).
- The routed slice of 95335b7 keeps one M2 short that detailed routing left; the route-fix
  stage (flow/slice/route_fix.tcl) written for it has not completed a run yet, so routing and
  lvs fail on it.
- The slice's response data port registers are clocked up to 56 ps from the port registers'
  mean (47 ps allowed), and the ten hold misses start at them.
- The top is not routed: the detailed route on the 68 um spine did not converge, and the one
  on the 80 um spine stalled at the upper slices' edges (see Top routing); the floorplan that
  lines those slices up with the strap pitch has not been placed and routed yet. No GDS, final netlist or sign-off run exists for it, and
  flat timing (`make flat-timing`) has run only against the top's clock-tree netlist of an
  earlier floorplan.
- The top's bist_mode now ends at a register beside each slice's port (RTL 95335b7), which
  removes the untimed path of -955 ps that flat timing found into the slices' BIST
  multiplexers. The top flow no longer holds the slices' bist_mode pins (from d144777 on);
  the top run on the 80 um spine was started before that, on the slice views of fa329c0,
  which give that pin 350 ps of setup, and still held them.
- The slices' scan outputs cannot meet the functional half-period budget at the top: the
  slice's 666 ps clock-to-output at the slow corner leaves the top's scan_out[7] at -129 ps
  after the tree.
- The early IR run on the 324.9 um die read 7.79% on VDD and 6.47% on VSS against the top's
  2.0% share, at an assumed 2.0 W/mm2, at one hot spot at the spine's lower end (the L2
  arbiter, between bumps of the net); the rest of the spine read under 2.3%.
- Both levels are far above the cell estimates (see Sizing of the slice and Top placement).
- The power-virus run reaches about 27% of the L2 port and 0.16 responses a cycle: the slices
  fill plane tiles about one every 12 cycles across the unit, below the full rate that the
  requirements describe.
- Range queries hit rarely in random traffic, so range checks rest mostly on the directed
  sweep of the range run.
- The Murphi models are cut to the smallest colliding size (see the specification's
  verification section for what they leave out); the pipeline model checked 3 tracker entries
  with a queue of 2, not the full 16 and 8.
- The constraints source sign-off's own `sdc.tcl`, which an integrator without that tool lacks.
- The RTL is not frozen: the top has not been routed, and the slice's remaining misses are to
  be closed in the layout first (see above).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog: `common/` wrappers and BIST, `slice/`, `top/`, `models/` SRAM models |
| `tb/` | self-checking top-level testbench and the four-state reset check |
| `model/` | Python reference model and the generator of `tests/cases/plane_vectors.hex` |
| `murphi/` | message and pipeline models of the tile protocol |
| `constraints/` | SDC by level and mode (`func`, `shift`, `bist`) |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `signoff/` | sign-off configurations, locked limits and open items |
| `scripts/` | the project's own checks (floorplan, SLVT share, scan shift, clock tree, reset X check) |
| `runs/` | run table, run records, report excerpts and the layout picture |

## Tools

The build runs on the installed tools: Yosys (with `read_slang`), OpenROAD and OpenSTA,
Verilator, Icarus Verilog 13, KLayout, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the `signoff` command, which is the project's sign-off.
`make model` also needs `rumur` (`apt-get install rumur`). Python tests use pytest, which
`scripts/install_tools.sh` installs.

## Use

| Command | What it does |
|---|---|
| `make ci` | the landing check: function sign-off (lock, design, bench, mutants) at both levels, the slice flow through placement, early sign-off of both levels, the floorplan check and the reset X check |
| `make bench` | the bench's twelve runs on the RTL in Verilator |
| `make model` | both Murphi models (outside CI) |
| `make xcheck` | four-state reset check in Icarus |
| `make slice-gds slice-views`, `make top-grt` | a level's flow up to that stage, under `build/` |
| `make signoff` | both levels to GDS, sign-off of each, flat timing, scan shift and clock checks |
| `make flat-timing` | the top with the four slices as netlists in OpenSTA, each mode and corner |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level under `build/handoff/` |

`.ci/run` installs what is missing and calls `make ci`.
