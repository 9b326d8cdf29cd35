Floorplan
=========

The engine is placed with fixed sites for its block RAMs and for the lanes'
multipliers, and with no region constraints. ``scripts/floorplan.py`` reads
the synthesized netlist and writes a nextpnr pre-place script that gives every
DP16KD, PDPW16KD and lane MULT18X18D its site. The heap placer places the rest
of the logic around these anchors and near the pins.

Fabric
------

The LFE5U-85F has 85 rows of logic tiles (rows 2 to 93) and 123 columns
(columns 2 to 124), with 984 LUT4 and 984 registers in every row. Seven rows
hold no logic: the DSP rows 10, 34 and 58, with 52 multipliers each, and the
EBR rows 22, 46, 70 and 82, with 52 block RAMs each. The figures come from the
device database, read through nextpnr's Python interface.

=========================  =========  =======  =========
Half                       Rows       LUT4     EBR rows
=========================  =========  =======  =========
Upper                      2 to 46    40,344   22, 46
Lower                      47 to 93   43,296   70, 82
=========================  =========  =======  =========

Every row from 83 to 93 is ordinary logic. The bottom band that the placer
leaves empty is usable fabric.

Placement of the units
----------------------

=====================  =====================================================
Unit                   Anchor
=====================  =====================================================
Lanes 0 to 7           caches in EBR row 22, from right to left, six blocks
                       each, multipliers in DSP row 34 in the lane's columns
Lanes 8 to 15          caches in EBR row 70, from left to right, multipliers
                       in DSP row 58 in the lane's columns
Links, register unit   EBR row 46, sites 0 to 15, next to the PHY pins in
                       bank 7
Fitter                 EBR row 82, sites 16 to 20, below the lower lanes
Coefficient store      EBR row 46, sites 28 to 32, under the blender
Line buffer            EBR row 22, site 51, next to bank 2
Blender, SDRAM,        no anchor, placed by connectivity and pins
control, sequencer
=====================  =====================================================

The output chain runs from lane 0 at the right end of row 22 to the left
edge, turns to lane 8 at the left end of row 70 and ends at lane 15 on the
right, next to the modulator pins in bank 2. Each hop of the chain is one
register between neighboring lanes.

The architecture plan put the fitter, the register unit and the blender
below the lower lanes. The register unit and the blender sit between the two
lane rows instead (EBR row 46), because the register unit and the links must
stay near bank 7 and the blender feeds every lane. The fitter sat there too
until run 16. In runs 14, 15 and 16, five of twelve seeds did not finish
routing, each with its overused wires in the control unit's logic next to
EBR row 46, where the fitter's table bus ran from its block RAMs at sites 16
to 20 to the fitter's logic 10 to 40 columns to the right, while rows 83 to 93
stayed empty. From run 17 the fitter's block RAMs take the same sites of EBR
row 82, so the fitter, which runs on the ctrl clock, fills the empty bottom
band, and the coefficient store sits at sites 28 to 32 of row 46, under the
blender that reads it on the core clock. The lower lanes moved from EBR row
82 (run 5) to row 70 so that both lane rows sit 24 rows from the middle row.

Lane area
---------

Each lane's columns are the columns of its six cache blocks. The
out-of-context build of sixteen lanes gives a lane 464 LUT4, 205 carry cells
and 1,295 registers (Warp lane out-of-context timing). A slice holds two LUT4
or one carry cell, and two registers, so a lane needs 437 slices of logic and
648 slices of registers, or 162 tiles. Between the DSP rows on either side
of its EBR row, a lane has 22 rows of 13 to 15 columns, which is 286 to 330
tiles. A lane therefore fills 49 % to 57 % of its band, which leaves the
placer room to keep each lane's registers next to their loads.

Region constraints
------------------

A region per lane was tried in runs 6 and 7 (runs/pnr-06-lane-regions-heap.md
and runs/pnr-07-lane-multipliers.md). Both placers stalled in strict
legalisation. With the legaliser capped at 10,000 attempts per cell, it named
the cells it could not place: carry inputs that the packer adds, LUTs named
after a neighboring lane's net, and LUTs packed with a constrained register.
The packer of nextpnr-ecp5 0.11.1 builds these clusters before the pre-place
script runs, and the script cannot read them. Regions are therefore not
applied, and the fixed block RAM and multiplier sites hold each lane to its
band instead.

Why the halves differ
---------------------

Nothing pulls logic into rows 83 to 93. Bank 8 at the bottom holds only
configuration balls, the side pins of banks 3 and 6 end at row 77, and the
lowest anchored blocks are the lower lane caches in row 70. The top banks 0
and 1 hold SDRAM A, bank 2 holds the modulator pins and bank 7 the PHYs, all
of them in the upper half or beside it. The heap placer fills each area up to
its target density of 0.9 before it spreads further, so the logic packs
towards the pins and anchors and the bottom band stays empty. The upper half
therefore holds more logic than the lower one.

Figures
-------

The figures below come from the thirteenth full-size run (Full-size place and
route 13, in runs/) on the netlist of commit 7cd2268, with the heap placer,
router2 and the floorplan above. All four seeds routed.

=====  ========  ========  ========  ========  ========  ======
Seed   core      ctrl      rx0       rx1       tx        hold
=====  ========  ========  ========  ========  ========  ======
1      109.89    70.67     140.88    126.92    159.26    met
2      115.10    68.18     121.73    143.29    162.89    met
3      94.54     67.50     144.91    140.55    148.79    met
4      103.94    68.18     151.35    144.15    153.35    met
=====  ========  ========  ========  ========  ========  ======

Frequencies are in MHz against 120, 60 and 125 MHz. The edge clock (240 MHz)
loads only CLKDIVF, ECLKSYNCB and the ODDRX2F cells, and tx90 only the TXC
output cell, so nextpnr times no register path in either. Both are covered by
the pin budgets of the clock and reset plan (sections Edge clock and Transmit
clock), and the report lists them as budget items.

=========================  =========  ===========
Resource (seed 1)          Used       Available
=========================  =========  ===========
LUT4 (TRELLIS_COMB)        41,660     83,640
Registers                  38,312     83,640
Block RAM (DP16KD)         116        208
Multipliers (MULT18X18D)   52         156
I/O                        160        365 sites
=========================  =========  ===========

=====  ==========  ==========
Half   LUT4        Registers
=====  ==========  ==========
Upper  24,657      23,122
Lower  17,003      15,190
=====  ==========  ==========

The unit estimates of the requirements add up to 52,000 LUTs and 104
multipliers. The design takes fewer of both: each lane uses two multipliers
(one per axis in the seam band) instead of five, and the per-line work that
the estimate gave the lanes sits once in the blender.

Units out of context
--------------------

Every unit was placed and routed alone with ``--out-of-context`` on two seeds,
at a third above its clock: 160 MHz for the core clock, 80 MHz for ctrl and
167 MHz for rx and tx. Each row names the run record that gives its commands.
The lane, blender, SDRAM, Ethernet link, link register and sequencer rows were
timed again on the RTL of the full-size runs 16 and 17 (the records give the
commit of each); the other rows are from their units' last change.

========================  =======  ================  ==========  =================================
Unit                      Clock    Seed 1 / 2 (MHz)  Target      Record
========================  =======  ================  ==========  =================================
Warp lane                 core     222.82 / 225.89   160         runs/lane-ooc.md
Seam blender              core     191.20 / 192.34   160         runs/fit-ooc.md
Fitter                    ctrl     98.35 / 94.38     80          runs/fit-ooc.md
Coefficient store         ctrl     202.02 / 200.36   80          runs/fit-ooc.md
                          core     192.60 / 191.28   160
SDRAM channel logic       core     167.17 / 189.68   160         runs/sdram-ooc.md
Ethernet link             rx       192.60 / 198.53   167         runs/eth-ooc.md
                          tx       186.01 / 187.93   167
                          core     214.45 / 228.57   160
                          ctrl     212.99 / 217.72   80
Register unit             ctrl     133.99 / 133.28   80          runs/eth-ooc.md
Link registers            ctrl     120.55 / 120.48   80          runs/eth-ooc.md
Control unit              ctrl     137.72 / 139.08   80          runs/ctl-ooc.md
                          core     320.62 / 333.89   160
Supervisor                ctrl     276.85 / 254.65   80          runs/ctl-ooc.md
                          core     741.84 / 742.94   160
Line sequencer            core     188.50 / 185.80   160         runs/ctl-ooc.md
Modulator line buffer     core     185.80 / 185.39   160         runs/ctl-ooc.md
========================  =======  ================  ==========  =================================

Every unit keeps its third in hand alone. The full device takes it back and
more, because the paths that set the core clock at full size are routes of 7
to 10 ns between registers that the placer puts 30 to 90 columns apart.

What limits the core clock
--------------------------

Thirteen full-size runs have each removed the path that the one before
showed: router convergence, merged lane registers, the lane multipliers, the
shared core reset, the chain insertion, the register request, the frame stream
between the links and the SDRAM channels, the SDRAM reset, the rx and tx
crossing enables and the ARM decision. The best core figure is 115.10 MHz
(run 13, seed 2), against 120 MHz. The worst paths that remain have one to
three LUT levels and 7 to 10 ns of routing:

* inside a lane, from the group's stripe settings or descriptor through the
  band compare or the descriptor load to a register that the placer put
  outside the lane's columns
* inside the blender, which has no anchor and spreads over 30 to 40 rows, for
  example from its lane table in distributed RAM
* from the coefficient store's block RAM, which has no output register
  (4.26 ns clock to out), to the blender 41 columns away (run 12)

The ctrl clock passes on every seed of run 13. In runs 5, 8 and 12 the last
overused wires of the seeds that routed slowly sat between the control unit
and EBR row 46, where the register read multiplexers of the control unit and
the fitter meet.

The changes below would remove these paths. None of them changes a rate,
a clock or a pin.

=====================================  ================================================  ==========================================
Change                                 Effect                                            Cost
=====================================  ================================================  ==========================================
Lane, blender and control unit         keeps each lane's logic in its 286 to 330 tiles   a pre-place step that sees the packer's
regions applied to packed clusters     and the blender and control unit in their own     clusters (not in the Python interface of
                                       area                                              nextpnr-ecp5 0.11.1), no logic
Output register of the coefficient     removes 4.26 ns of block RAM clock to out from    one cycle more per store read in the
store's block RAMs                     the blender's store read                          blender's line setup, which has 119 of
                                                                                         256 cycles spare
One more register stage for each       lets the band compare start next to the lane      about 60 registers per lane, 1,000 in all
lane's stripe settings
Two-stage register read multiplexer    spreads the read logic of the control unit and    one more ctrl cycle per register access,
in the control unit and the fitter     the fitter out of the congested tiles             about 100 registers
=====================================  ================================================  ==========================================

The blender figure of 119 spare cycles comes from its cases, in which a line
took at most 137 of its 256 cycles (Fitter, coefficient store and seam blender
out of context).
