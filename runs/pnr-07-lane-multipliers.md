# Full-size place and route 7: lane multiplier sites, and why lane regions do not legalise

The seventh run placed the netlist of commit 45f8972, in which each lane
registers its chain insertion one stage early, in two ways side by side:

| Variant | Placer | Floorplan | Seeds |
|---|---|---|---|
| A | static | block RAM sites, both multipliers of each lane in its own columns (rows 34 and 58), a region per lane | 1, 2 |
| B | heap | block RAM sites, lane multiplier sites, no regions | 1, 2 |

## Result

| Variant, seed | Placement | Routing | core | ctrl | rx0 / rx1 | tx |
|---|---|---|---|---|---|---|
| A, 1 and 2 | annealing done after 526 iterations, then still in strict legalisation after 22 min | stopped | | | | |
| B, 1 | 136 s analytic, 594 s annealing | 371 s, 75 iterations | 94.55 | 67.00 | 117.58 / 116.62 | 132.75 |
| B, 2 | 149 s analytic, 464 s annealing | 397 s, 104 iterations | 111.07 | 58.82 | 114.29 / 119.46 | 139.04 |

Frequencies are in MHz. Both seeds of B routed without overuse in under 21
minutes in all, and neither reported a hold violation. Seed 2 gave the best
core figure so far (111.07 MHz against 105.55 in run 5). The chain insertion
no longer appears in any critical path, and no lane path is the worst of
either seed.

![placement of variant B, seed 1](pictures/pnr-07-seed1.png)

## Worst paths of variant B

| Seed | Clock | Path | Logic / routing (ns) |
|---|---|---|---|
| 1 | core | blender lane table register to its distributed RAM read, (83,24) to (87,62) | 1.12 / 9.46 |
| 2 | core | SDRAM A command decode, seven LUT levels along row 3 | 1.65 / 7.35 |
| 2 | ctrl | register unit address through the control unit's decode and write refusal to a register enable | 2.19 / 14.81 |
| 1 | rx0 | receiver frame check flags to the register-frame crossing | 1.65 / 6.85 |

```
Info:   clk-to-q  0.40  0.40 Source u_reg.reg_addr_TRELLIS_FF_Q_15.Q
Info:    routing  5.26  10.06 Net u_ctl.arm_index_LUT4_C_Z_..._LUT4_Z_D[2] (41,40) -> (43,37)
Info:      setup  0.00  17.00 Source u_ctl.resid_limit_TRELLIS_FF_Q_5.CE
Info: 2.19 ns logic, 14.81 ns routing
```

The ctrl path is fixed in commit 47fec9d, which gives the control unit and the
fitter registered copies of the register request. The rx paths are in the
receiver's frame checks, which the port's own timing work addresses.

## Why the lane regions stall

The regions of variant A stalled both placers in the same way as run 6. To
find the cause, one heap seed was rerun with
`--placer-heap-cell-placement-timeout 1000000`, which caps the legaliser at
10,000 attempts per cell, so that it names the cell it cannot place instead
of searching for hours. Four region rules were tried in turn:

| Cells given a lane region | First cell the legaliser could not place |
|---|---|
| every cell whose name starts with the lane | `$nextpnr_CCU2C_1411$CCU2_COMB0`, a carry chain input cell that the packer adds without a name of the lane |
| the same, without carry cells | `u_lane[9].lane_unit.chain_out_valid_LUT4_C`, a LUT named after lane 9's output that feeds lane 10's chain register |
| registers only | `u_lane[9].lane_unit.cache.pixel_LUT4_D_Z_LUT4_Z_9`, a LUT packed with a constrained register |
| registers, the LUTs that drive them and whole carry chains | `u_lane[4].lane_unit.desc_valid_TRELLIS_FF_Q` after the first analytic iteration |

The packer of nextpnr-ecp5 0.11.1 joins LUTs, registers and carry cells into
clusters before the pre-place script runs, and the script cannot read those
clusters. A cluster whose root has no region, or a region other than that of
one of its members, has no legal site near the analytic solution, and the
legaliser's default limit of (cells squared / 8) attempts per cell is what
appears as a stall. Lane regions are therefore left out, and the lanes are
held by their fixed block RAM and multiplier sites instead.

## Next

Run 8 places the netlist with the registered register request on four heap
seeds with variant B's floorplan, to show which paths remain on every seed.
