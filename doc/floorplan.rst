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
Fitter, coefficient    EBR row 46, sites 16 to 25
store
Line buffer            EBR row 22, site 51, next to bank 2
Blender, SDRAM,        no anchor, placed by connectivity and pins
control, sequencer
=====================  =====================================================

The output chain runs from lane 0 at the right end of row 22 to the left
edge, turns to lane 8 at the left end of row 70 and ends at lane 15 on the
right, next to the modulator pins in bank 2. Each hop of the chain is one
register between neighboring lanes.

The architecture plan put the fitter, the register unit and the blender
below the lower lanes. They sit between the two lane rows instead (EBR row
46), because the register unit and the links must stay near bank 7 and the
fitter reads the register unit's fiducial table. The lower lanes moved from
EBR row 82 (run 5) to row 70 so that both lane rows sit 24 rows from the
middle row.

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

FIGURES
