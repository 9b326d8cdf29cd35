Floorplan
=========

The engine is placed without region constraints. The heap placer of
nextpnr-ecp5 places the sixteen lanes, which hold 35 % of the LUTs and all 96
cache block RAMs, across the full width of the fabric, and the other units
around them near their pins: the links and the register unit by bank 7 on
the left, SDRAM A under the top banks, SDRAM B by banks 6 and 3 in the lower
half, and the line buffer and serializers by bank 2 on the right. The picture
of every run shows the bottom rows of the fabric nearly empty, so the lower
half holds less logic than the upper one.

Figures
-------

The figures below come from seed 4 of the fourth full-size run (Full-size
place and route 4, in runs/), on the netlist of commit fb98c2c.

=========================  =========  ===========
Resource                   Used       Available
=========================  =========  ===========
LUT4 (TRELLIS_COMB)        40,120     83,640
Registers                  37,400     83,640
Block RAM (DP16KD)         116        208
Multipliers (MULT18X18D)   52         156
I/O                        160        365 sites
=========================  =========  ===========

=========  =========  =========
Half       LUT4       Registers
=========  =========  =========
Upper      24,433     22,590
Lower      15,687     14,810
=========  =========  =========

=============  ========  =========  ==========  ===========
Unit           LUT4      Registers  Block RAM   Multipliers
=============  ========  =========  ==========  ===========
Lanes          14,226    19,959     96          32
Fitter         6,629     3,404      10          11
Blender        3,687     3,092      0           7
=============  ========  =========  ==========  ===========

The links, control unit, SDRAM channels and sequencer take the rest, in the
proportions of the third run's table in its run record.

The unit estimates of the requirements add up to 52,000 LUTs and 104
multipliers. The design takes fewer of both: each lane uses two multipliers
(one per axis in the seam band) instead of five, and the per-line work that
the estimate gave the lanes sits once in the blender.

Long routes
-----------

Three kinds of net have crossed the fabric in the runs so far, and each has
been given registers of its own:

* the descriptor bus, the line broadcasts and the stripe's static settings
  reach each group of four lanes through two register stages, and every copy
  loads only what its lanes use, so that synthesis cannot merge the copies
  back into one register
* each lane's cache write registers load only the lane's own words, for the
  same reason
* each lane multiply uses the input and output registers of its MULT18X18D,
  because the placer puts the DSP up to 38 rows from the lane's logic

The answer of the register bus is registered in the top level, because the
read multiplexers of the register slaves span the lower left of the fabric.
Region constraints have not been needed to reach these figures, and none are
applied.

The core reset is still one register for the whole core domain, and the
blender uses it synchronously, which is the core's critical path in the fourth
run. A registered copy of the reset in each unit is the next step.
