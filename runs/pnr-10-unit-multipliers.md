# Full-size place and route 10: blender and fitter multipliers on fixed sites

The tenth run placed the netlist of commit caf7a12 on seeds 1 to 4. Besides
the lane blocks, the floorplan gave the blender's seven multipliers sites in
DSP row 58 nearest column 62 and the fitter's eleven in DSP row 34 nearest
column 45, and each SDRAM block and stream register had its own reset
register.

## Result

| Seed | Analytic / annealing / routing (s) | Router | core | ctrl | rx0 | rx1 | tx |
|---|---|---|---|---|---|---|---|
| 1 | 229 / 472 / stopped | 746 overused wires at iteration 242 | | | | | |
| 2 | 250 / 528 / stopped | 2,519 overused wires at iteration 86 | | | | | |
| 3 | 191 / 336 / 841 | routed in 230 iterations | 89.90 | 58.50 | 123.67 | 123.49 | 131.82 |
| 4 | 191 / 663 / stopped | 256 overused wires at iteration 225 | | | | | |

Frequencies are in MHz. Seeds 1, 2 and 4 were stopped after 31 minutes. The
last congestion maps of all three put the overuse in columns 10 to 59 and rows
4 to 62, worst at columns 29 to 41 and rows 19 to 34, which is the band of
lanes 4 to 6 above DSP row 34.

![placement of seed 3](pictures/pnr-10-seed3.png)

The fitter (blue) followed its multipliers into the upper lanes' band, rows
10 to 40, where it competes with lanes 4 to 6 for the same tiles. The worst
core path of seed 3 then ran inside lane 11, whose logic the blender's
multipliers in row 58 had pushed out of its columns:

```
Info:   clk-to-q  0.40  0.40 Source static_group[2]_TRELLIS_FF_Q_18.Q
Info:    routing  4.64  10.32 Net u_lane[11].lane_unit.scaled_x6_..._LUT4_Z_B[3] (39,71) -> (3,73)
Info: 1.12 ns logic, 10.01 ns routing
```

## Fix that followed

The DSP rows are the lanes' own. The blender's and the fitter's multipliers
have no sites again, and the option is removed from the floorplan script. The
reset registers of the SDRAM blocks and the stream registers stay, because
their paths did not appear in seed 3.
