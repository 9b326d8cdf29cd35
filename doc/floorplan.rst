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
Links, register unit   stripe and transmit crossings in EBR row 46, link A
                       at sites 0 to 2 and link B at sites 8 to 10, reply
                       buffer at site 14, next to the PHY pins in bank 7.
                       Register crossings in EBR row 82, link A at sites 0
                       to 7 and link B at sites 8 to 15
Revision ROM           EBR row 82, site 21
Fitter                 EBR row 82, sites 16 to 20, below the lower lanes,
                       multipliers on the free sites of DSP row 58 nearest
                       them (columns 35 to 69)
Coefficient store      EBR row 46, sites 28 to 32, under the blender
Line buffer            EBR row 70, site 48, next to lane 15
Blender, SDRAM,        no anchor, placed by connectivity and pins
control, sequencer
=====================  =====================================================

The output chain runs from lane 0 at the right end of row 22 to the left
edge, turns to lane 8 at the left end of row 70 and ends at lane 15 on the
right, where the line buffer sits. Each hop of the chain is one register
between neighboring lanes. The line buffer's read word passes two registers
on its way up to the serializers in bank 2 (rows 14 to 38). Until run 19 the
line buffer sat in EBR row 22 next to bank 2, 48 rows above the end of the
chain, and the heap placer drew the lower lanes' chain registers towards it.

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
script runs, and its Python interface does not show them. Regions are
therefore not applied, and the fixed block RAM and multiplier sites hold each
lane to its band instead.

``scripts/floorplan.py --control-region`` rebuilds the clusters that matter
from the netlist instead: it joins the cells that a carry link or a
register's own LUT connects, and constrains a whole group when one member
belongs to the control unit. With it the control unit legalised in the bottom
band (columns 2 to 44, rows 83 to 93) in run 20, but its router overuse
stayed on its own nets, so the option is left off (What limits the core
clock).

Why the halves differ
---------------------

Nothing pulls logic into rows 83 to 93. Bank 8 at the bottom holds only
configuration balls, the side pins of banks 3 and 6 end at row 77, and the
lowest anchored blocks are the lower lane caches in row 70. The top banks 0
and 1 hold SDRAM A, bank 2 holds the modulator pins and bank 7 the PHYs, all
of them in the upper half or beside it. The heap placer fills each area up to
its target density of 0.9 before it spreads further, so the logic packs
towards the pins and anchors and the bottom band stays empty. The upper half
therefore held more logic than the lower one: 24,698 against 17,645 LUT4 in
run 15. With the fitter's block RAMs in EBR row 82 (from run 17), the fitter
fills part of the bottom band and the halves come closer: 22,210 against
19,667 LUT4 in run 19, seed 1, and 21,893 against 20,609 in run 23, seed 1.

Figures
-------

The figures below come from the thirty-fourth full-size run (Full-size place
and route 34, in runs/), the place and route of the release 1.1 run on commit
ed54671 (``ldi.json`` hash 11d62f8d), with the heap placer, router2 with
timing-driven rip-up and the floorplan above. All eight seeds routed, none with
a hold violation, and seeds 1, 2 (the committed seed), 3, 4, 6 and 8 meet
every clock.

=====  =====  ========  ========  ========  ========  ========  ======
Run    Seed   core      ctrl      rx0       rx1       tx        hold
=====  =====  ========  ========  ========  ========  ========  ======
34     1      122.23    75.46     144.13    136.76    150.35    met
34     2      120.28    73.80     131.53    142.96    142.51    met
34     3      125.85    71.87     134.95    142.41    141.84    met
34     4      123.59    70.57     143.93    125.87    141.16    met
34     5      118.57    63.28     125.55    137.65    137.76    met
34     6      121.51    71.20     141.36    129.45    149.14    met
34     7      117.87    76.07     143.86    137.80    133.40    met
34     8      122.77    78.70     144.09    133.99    141.40    met
=====  =====  ========  ========  ========  ========  ========  ======

Frequencies are in MHz against 120, 60 and 125 MHz; seeds 5 and 7 miss the
core clock. The edge clock (240 MHz) loads only CLKDIVF, ECLKSYNCB and the
ODDRX2F cells, and tx90 only the TXC output cell, so nextpnr times no register path in either. Both are covered by
the pin budgets of the clock and reset plan (sections Edge clock and Transmit
clock), and the report lists them as budget items.

=========================  =========  ===========
Resource (run 34, seed 2)  Used       Available
=========================  =========  ===========
LUT4 (TRELLIS_COMB)        42,277     83,640
Registers                  40,701     83,640
Block RAM (DP16KD)         116        208
Multipliers (MULT18X18D)   52         156
I/O                        160        365 sites
=========================  =========  ===========

=====  ==========  ==========
Half   LUT4        Registers
=====  ==========  ==========
Upper  21,960      24,114
Lower  20,317      16,587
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
The lane, blender, SDRAM, Ethernet link, sequencer and line buffer rows were
timed again on the RTL of full-size runs 20 to 23 (the records give the
commit of each); the other rows are from their units' last change.

========================  =======  ================  ==========  =================================
Unit                      Clock    Seed 1 / 2 (MHz)  Target      Record
========================  =======  ================  ==========  =================================
Warp lane                 core     249.94 / 236.35   160         runs/lane-ooc.md
Seam blender              core     195.12 / 200.32   160         runs/fit-ooc.md
Fitter                    ctrl     98.35 / 94.38     80          runs/fit-ooc.md
Coefficient store         ctrl     202.02 / 200.36   80          runs/fit-ooc.md
                          core     192.60 / 191.28   160
SDRAM channel logic       core     178.48 / 180.86   160         runs/sdram-ooc.md
Ethernet link             rx       192.53 / 188.43   167         runs/eth-ooc.md
                          tx       186.92 / 181.72   167
                          core     214.45 / 230.73   160
                          ctrl     206.44 / 208.64   80
Register unit             ctrl     133.99 / 133.28   80          runs/eth-ooc.md
Link registers            ctrl     120.55 / 120.48   80          runs/eth-ooc.md
Control unit              ctrl     136.61 / 126.57   80          runs/ctl-ooc.md
                          core     342.23 / 374.39   160
Supervisor                ctrl     276.85 / 254.65   80          runs/ctl-ooc.md
                          core     741.84 / 742.94   160
Line sequencer            core     185.60 / 190.15   160         runs/ctl-ooc.md
Modulator line buffer     core     185.98 / 185.80   160         runs/ctl-ooc.md
========================  =======  ================  ==========  =================================

Every unit keeps its third in hand alone. The full device takes nearly all of
it back, because at full size the paths that set the core clock spend most of
their 8.33 ns in routing (6.5 to 7.7 ns on the failing paths of run 23, seed
3).

How the core clock was closed
-----------------------------

From run 14 on, every routed seed's core paths were listed from the SDF file
that nextpnr writes (``scripts/sta_paths.py``, ``paths_core.txt`` of each
seed), which times every endpoint and not only the worst one, and its worst
path agrees with nextpnr's. Each run then removed what the listing showed:

* lane feeds: per-lane descriptor and cache enables from registers, and the
  stripe settings copied into each lane (run 14, 146 of run 13's 218 failing
  endpoints)
* blender: registered coefficient store and lane table reads, one adder per
  setup edge, a registered zone row step, the multiplier registers in the DSP
  blocks, and neither the reset nor ``stripe_setup`` in the enables of its
  data, descriptor and job registers (runs 14, 15, 17, 20 and 22)
* SDRAM channels: a registered ``fs_ready``, a registered pop in front of two
  head registers with registered flags of the seen word, a registered
  ``fs_flush`` and ``flushing``, reset copies by the pins, an inverted output
  enable, and an output stage in front of every pin (runs 15 to 17, 20 and
  22)
* sequencer and chain: registered trigger rise and window end, a reset copy
  per channel block, one more register after the rise, a register on lane 0's
  start and one where the chain turns from lane 7 to lane 8 (runs 15, 16, 18,
  21 and 22)
* modulator link: the line buffer by lane 15 with one more register on its
  read word (run 20)
* lanes: the four window compares registered a cycle before the cache's zero
  flag (run 23)
* resets: the core reset copied per region and then per unit (run 15), and a
  reset copy for each link's receiver (run 20)
* rx: the configuration crossing's output through two registers (runs 17 and
  21), and the receiver's header checks into its decision from registers (run
  23)
* ctrl: the MAC sum registered and the two register request copies kept
  apart (run 17), and the control unit's register access in two cycles (run
  19)

Every register added on the trigger path (the rise, lane 0's start, the turn
and the line buffer's read word) adds one core cycle to the fixed delay from
trigger to first bit, which went from 49 to 53 core cycles plus one edge
period (Raster engine specification, section Exposure). The jitter stays one
core cycle. The SDRAM output stage adds one cycle to the read round trip
(``READ_LATENCY`` 9).

===  =======  ==============================  ============  ======================  =========================
Run  Commit   core, seeds 1 to 4 (MHz)        Seeds routed  Failing core endpoints  Seeds meeting every clock
===  =======  ==============================  ============  ======================  =========================
13   7cd2268  109.89, 115.10, 94.54, 103.94   4             48, 6, 75, 89           0
14   (note)   104.58, 104.43, -, -            2             117, 100, -, -          0
15   0386989  -, 107.25, 107.64, 98.77        3             -, 20, 13, 52           0
16   8a75f01  -, 103.37, -, 109.40            2             -, 55, -, 20            0
17   d3669d5  110.56, 104.03, 93.81, -        3             14, 31, 52, -           0
18   705efca  -, -, -, 114.63                 1             -, -, -, 8              0
19   d7bd65f  110.35, 111.81, 105.27, -       3             11, 17, 35, -           0
20   1a1ca2c  115.33, 110.74, 120.18, 111.81  4             1, 15, 0, 4             1
21   25261aa  121.58, 106.47, 104.22, 119.82  4             0, 11, 71, 1            1
22   1e1eb12  112.35, 113.65, 118.51, 121.97  4             1, 5, 2, 0              1
23   bdb1d26  120.37, 121.29, 110.64, 126.17  4             0, 0, 4, 0              3
===  =======  ==============================  ============  ======================  =========================

Run 14 placed a working state that was not committed (its record gives the
commits that hold its changes). Run 23 is the first in which the committed
seed and at least one other meet every clock (``pnr_run: PASS``).

Runs 24 to 28 (runs/pnr-24-margin-changes.md, runs/pnr-25-receiver-regions.md)
tried registered decisions and regions for the receivers. Run 29 listed the
release RTL without the regions on seeds 2 to 9: the READ decision reached the
read queue's enables, and ``read_valid3`` reached the blender's job registers,
over 7 to 8.5 ns of routing. Commit 98f4ed6 gives the read queue two head
registers and a registered pop, and the job registers four copies of their
selects. In run 31 on that commit seeds 1 and 5 meet every clock (core 121.48
and 121.43 MHz, no hold violation), and the other routed seeds miss by one to
three endpoints or on rx1 (runs/pnr-29-read-heads.md). The floorplan since
then is that of run 23, without the receiver regions, and ``make pnr`` places
seeds 1 to 8.

Margin and what is left
-----------------------

The core clock passes with 0.3 % to 5 % in hand on the three passing seeds of
run 23, so the design closes on most seeds but not on every one. The fourth
seed failed on four endpoints, in SDRAM A's write queue and scheduler and in
the sequencer's event flags, each seven to nine levels with 6.5 to 7.7 ns of
routing. SDRAM A's logic sits under the top pins among the upper lanes, and
each of runs 20 to 23 had one seed fail there. The ctrl clock passes on every
routed seed from run 17 on (64.72 to 80.68 MHz).

Every seed routed in runs 20 to 23 (16 of 16). Until run 19, 10 of 24 seeds
did not finish routing, each time with the overused wires on the control
unit's nets, and the static placer's two seeds in run 20 still diverged there.
Mapped back to the synthesized netlist, that overuse lies on the nets that
the control unit's register file and its buffer state block drive. Moving the
whole unit into the empty bottom band (``--control-region``, run 20) did not
clear it, so the congestion is inside the unit's own logic.

The router's heat maps of the release's eight seeds (runs/route-congestion.md)
place the overuse in tile columns 8 to 47 and rows 40 to 63, on the ctrl
domain's logic: the link counters' event decode (``link_regs``, fed by
``ev_data``), the control unit's command and buffer state cone, its counter
clear and read-back multiplexer, and the register unit's reply words. The
same net groups lead on every seed. Seed 6 starts with about ten times the
overuse of the others and diverges from router iteration 16 on; seeds 7 and
8 route after 192 and 343 iterations.

Runs 32 and 33 (runs/pnr-32-ctrl-split.md, runs/pnr-33-timing-ripup.md)
placed the RTL with the control unit's register file split from its command
and buffer state, the link counters' events and clear registered and the
transmit crossing's output register (commit 960e1d1). Every seed routed in
under 31 minutes, and with nextpnr's timing-driven rip-up (run 33) seeds 2, 3,
5 and 6 meet every clock. The four other seeds miss the core clock by 0.2 to
1.4 % on SDRAM channel paths.

Run 34 (runs/pnr-34-release-1.1.md) is the place and route of the release 1.1
run on commit ed54671, whose netlist differs from run 33's by one MDIO poller
statement. Seeds 1, 2, 3, 4, 6 and 8 meet every clock with hold met (core
+0.2 to +4.9 %). Seed 7 misses the core clock by 1.8 % on one SDRAM B command
path, and seed 5 by 1.2 % on one path from link B's flush reset into its
stripe crossing. Seven seeds routed in 16.5 to 24.2 minutes; seed 5 took
81.6 minutes, because the timing-driven rip-up kept rerouting five arcs that
it could not bring under their slack until its 1,500th iteration.

The bring-up netlist of release 1.2 (runs 35 to 38) showed three ways in
which a seed fails to finish: its overused wires fall to about 130 and then
climb again without end, its rip-up keeps a fixed set of arcs under their
slack, or it keeps one or two overused wires for hundreds of iterations.
``pnr_run.py`` stops a seed in the first two cases and judges it failing:

=========================  ==================================================  ==================================
Rule                       Condition                                           Release 1.2 netlist (run 38)
=========================  ==================================================  ==================================
Divergence                 overused wires at least four times their least      seeds 2 and 7 stop at iterations
                           (taken as at least 50), 20 iterations or more       68 and 73; the converging seeds
                           after that least                                    reach at most 0.40 times
Stalled rip-up             no overused wire and no fall in the arcs under      seed 3 stops at iteration 511
                           their slack for 50 iterations, or 100 iterations
                           after the first iteration without overuse
=========================  ==================================================  ==================================

The third case ends by itself, because router2 gives up at iteration 1,500.
Seed 3 of run 38 made 512 iterations in about 15 minutes of routing, so a
seed of that kind reaches the end in about 57 minutes with its placement.
``pnr_run.py --replay`` applies the rules to finished logs, and the pnr suite
checks them on 16 made-up router logs. Routing a stopped seed again from its
placement, without the rip-up or with router1, was tried and does not work
with this nextpnr: a design that was written after placement and read back
fails in packing, because the PLLs are placed again in another order.

Run 38 (runs/pnr-38-release-1.2.md) is the place and route of the first
release 1.2 run, on commit 9a56f0a. Seeds 6 and 8 meet every clock (core +1.5 and
+3.4 %), seeds 1, 4 and 5 miss the core clock by 0.2 to 1.3 % on the SDRAM
channel's head and decision loops and on the sequencer's line enable, seed 3
was stopped by the stall rule, and seeds 2 and 7 diverged. Commit a83b377
takes a level out of those loops, and in run 40 (runs/pnr-40-loop-levels.md)
every routed seed meets the core clock (+1.6 to +6.1 %), while four seeds
diverge on the ctrl logic beside the RGMII pins, the control unit's status
read-back and the link registers leading. The second release run, on commit
3b5ef5c, placed the same netlist and repeated run 40 seed for seed. Run 41 (runs/pnr-41-link-counter-ram.md)
placed the link registers with their count-by-one counters in a distributed
RAM, 693 LUT4, 202 CCU2C and 416 registers fewer. Five seeds diverged in the
same tiles, now on the RAM's select and output nets, the control unit's
command decode and the register unit's reply word, so the change was
reverted. Run 42 (runs/pnr-42-wide-luts.md) synthesized the
design without ``-nowidelut``, so that the read multiplexers could use PFUMX
and L6MUX21. Four seeds diverged and one met every clock, so the flow keeps
``-nowidelut``.

The cause lay in the floorplan. Both links' register, stripe and transmit
crossings and the register unit's reply buffer had fixed sites 0 to 8 of EBR
row 46 (columns 4 to 22), inside the congested block. In run 43
(runs/pnr-43-spread-links.md) the option ``--spread-links`` moves link B's
crossings to sites 8 to 11 and the reply buffer to site 14. Seven of eight
seeds route, in 12 to 14 minutes, with no overuse left in the ctrl block,
but only three meet every clock and the best of them has 2.4 % on the core
clock. Run 46 (runs/pnr-46-receive-guard.md) placed the netlist of commit
9f52c84, with the receive delay guard, on the floorplan of run 40: five
seeds routed and four met every clock, and the three others diverged again,
two of them in the ctrl block. Run 47 (runs/pnr-47-spread-links.md) placed
the same netlist with ``--spread-links``. Every seed routed in 14 to 19
minutes, six met every clock with hold met, and the committed seed had
5.0 % on the core clock, which meets the release bar. The two failing seeds
miss the core clock by 0.08 and 0.16 ns in the SDRAM channels' read and
write heads. ``--spread-links`` is now part of the default
floorplan. Each register crossing takes eight blocks, which sit in EBR
row 82 above the control unit region, where the register bus runs, so EBR
row 46 keeps the stripe and transmit crossings and the reply buffer at the
sites of run 47. The revision ROM sits at site 21 of EBR row 82, right of the
fitter's blocks.
Placed freely, the fitter's eleven multipliers spread over DSP rows 34 and
58 from column 41 to 91, into the area where three seeds of run 53 diverged
(runs/pnr-53-register-stage.md). With ``--fitter-multipliers``, now part of
the default floorplan, they take the free sites of DSP row 58 nearest the
fitter's block RAMs, and every seed of run 54 routed, four meeting every
clock (runs/pnr-54-fitter-multipliers.md).

With the first busy record's path (runs 55 to 57) four to seven of the eight
seeds diverged again, in the ctrl block beside the register unit, the link
registers' counters leading. ``pnr_run.py`` writes each seed's placement
before routing (``placed.tsv``), and ``scripts/placement_map.py`` counts
the LUT4 per 8-by-8 block of tiles from it or from a routed design. On run
57 it finds the heap placer leaving rows 83 to 93 below EBR row 82 empty (14
LUT4 on 10,824 sites) while the ctrl block holds up to 498 LUT4 of 512 a
block. Two runs on main's netlist used that band. The static placer (run 58,
runs/pnr-58-static-placer.md) spread the logic evenly, 6,021 LUT4 in the band
and at most 411 a block, but placed the control unit in the middle of the
fabric, where six seeds diverged on its status read-back. A region that keeps
the fitter in rows 59 to 93 (``--fitter-region``, run 59,
runs/pnr-59-fitter-region.md) did not move it into the band, because the heap
placer keeps a region's cells at the edge nearest their connections, and
seven seeds diverged. Each run routed one seed. Neither option is the
default, and main keeps run 57's layout.

The changes below were listed to add margin. None of them changes a rate or a
pin, and the last two are now made.

=========================================  ================================================  ==========================================
Change                                     Effect                                            Cost
=========================================  ================================================  ==========================================
The read queue's head registers chosen     the READ decision only enables the head           none; the logic is the same in every case
from registers, with the pop only as       registers (-0.47 ns, run 22 seed 2); in the RTL   (sdram 7/7, sdram_spec 8/8), but a full-size
their enable (commit bffa9a3)              again from commit d4a2be2                         run is still needed
The write DMA's commit queue, the          the logic of run 23 seed 3's four failing         10 registers in each SDRAM channel and 9 in
scheduler's start-up, close and refresh    endpoints and of the sequencer's line index       the sequencer, no port moves by a cycle;
commands, the sequencer's status change    enables starts from registers (Raster engine      a full-size run is still needed
test and its line end taken from           design, section Decisions taken from
registers (commits 5c24235, 8a40a9c,       registers); ``tests/unit/sdram/ooc.sh`` gives
d219aee, 9988a16 and f26c102)              188.96 / 191.79 MHz, ``tests/unit/seq/ooc.sh``
                                           200.80 / 198.33 MHz for ``line_seq`` on seeds
                                           1 / 2 (178.48 / 180.86 and 180.12 / 185.63 MHz
                                           before)
A registered pop in front of two head      removes the scheduler's decision from the read    two head registers and a pop register;
registers in the read queue, as in the     queue's enables altogether (made in commit        no port moves by a cycle
write queue                                98f4ed6, run 31)
The control unit's register file split     spreads the control unit's logic, where the       about 300 registers and one more ctrl cycle
from its buffer and command state, with    router overuse of runs 14 to 20 sat               from a command to its effect
a register between them, and a read
multiplexer in two registered levels
Output register on the transmit            removes the block RAM's clock to out from the     one tx cycle more per word in the
crossing's block RAM                       transmitter's fetch (tx 123.58 MHz, run 18)       crossing's read
=========================================  ================================================  ==========================================
