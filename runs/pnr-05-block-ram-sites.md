# Full-size place and route 5: block RAM sites, two placers

The fifth run placed the netlist of commit 5eca556, in which every unit takes
its reset from a register of its own, with all 116 block RAMs on fixed sites
(scripts/floorplan.py). Lanes 0 to 7 had their caches in EBR row 22 and lanes
8 to 15 in EBR row 82, and the links, register unit, fitter and coefficient
store shared EBR row 46. Seeds 1 to 4 ran with the static placer and seeds 1
and 2 with the heap placer, side by side, with router2 and its congestion
maps.

## Why the earlier runs did not route

The heap placer fills every region up to its maximum density of 0.9 before it
spreads further. Nothing pulls logic towards the bottom of the fabric,
because bank 8 holds only configuration balls and the user pins on the side
banks end at row 77 in this plan, so the placer packed 48 % of the LUTs into
the upper four fifths at close to 90 % local density. That is why rows 78 to
93 stayed empty in every picture, why the upper half held 24,433 LUT4 against
15,687, and why router2 was left with 1,600 to 3,000 overused wires that rose
again after iteration 20 on three seeds of four. The congestion map of the
first iteration of this run puts the worst tiles next to the EBR and DSP rows,
where the lane caches and multipliers have most pins per tile.

Fixed block RAM sites spread the lanes along two EBR rows across the whole
width. They also let the static placer run at all: it had never removed the
overlap of a lane's six caches before (Warp lane out-of-context timing).

## Result

| Placer, seed | Placement | Routing | core (MHz) | ctrl (MHz) | rx0 / rx1 (MHz) | tx (MHz) |
|---|---|---|---|---|---|---|
| heap, 1 | 1,251 s | 373 s, 70 iterations | 101.54 | 64.45 | 119.40 / 122.10 | 136.48 |
| heap, 2 | 1,057 s | 408 s, 63 iterations | 105.55 | 68.89 | 127.50 / 130.43 | 124.94 |
| static, 1 to 4 | 350 to 630 s of annealing | stopped after 32 min | | | | |

Both heap seeds routed, against one seed of four in runs 2 to 4, and neither
reported a hold violation. The ctrl clock passes on both. The static seeds kept 70 to 100
overused wires for more than 150 iterations. Their last congestion maps put
all of it in about 15 tiles around columns 30 to 36, rows 37 to 46, inside the
control unit's arming and counter logic next to EBR row 46, so they were
stopped.

The split between the halves moved to 21,568 and 18,511 LUT4 (seed 2). The
lower lanes still sat in rows 47 to 82 on the right, not along their caches.

![placement of heap seed 1](pictures/pnr-05-seed1.png)

Upper lanes are red, lower lanes green, the blender yellow, the fitter and
coefficient store blue, SDRAM A orange, SDRAM B purple, the links and register
unit cyan, the control unit and supervisor magenta and the sequencer and
modulator link lime.

## Cause of what still fails

The worst core path of both heap seeds lies inside lane 10:

```
clk-to-q  0.40  0.40 Source u_lane[10].lane_unit.pixel_index[0]_TRELLIS_FF_Q_2.Q
routing   3.40  4.65 Net u_lane[10].lane_unit.insert_LUT4_Z_D[2] (69,80) -> (106,47)
routing   4.72  9.55 Net u_lane[10].lane_unit.insert (106,47) -> (107,7)
setup     0.00  9.85 Source u_lane[10].lane_unit.chain_out_data_TRELLIS_FF_Q_15.DI
0.94 ns logic, 8.91 ns routing
```

The placer spread one lane over 73 rows, although its caches were fixed. The
next run gives each lane a region around its own cache columns between the
two DSP rows next to its EBR row, and moves lanes 8 to 15 to EBR row 70 so
that both halves have the same shape. The rx and tx misses are paths inside
the link units, which the port's own timing work addresses.
