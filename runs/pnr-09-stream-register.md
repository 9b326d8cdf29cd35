# Full-size place and route 9: stream registers and the fitter's microcode register

The ninth run placed the netlist of commit 48ff6b8 with the fitter's
registered microcode word (commit 8b1077c), on seeds 1 and 2 with the heap
placer and run 8's floorplan. Seeds 1 and 2 were also started with
`--placer-heap-beta 0.75`, to spread the logic below the default target
density of 0.9 that run 8's congested tiles pointed to.

## Result

| Seed | Analytic / annealing / routing (s) | Router iterations | core | ctrl | rx0 | rx1 | tx |
|---|---|---|---|---|---|---|---|
| 1 | 222 / 609 / 487 | 86 | 75.13 | 73.40 | 122.76 | 137.31 | 152.98 |
| 2 | 236 / 621 / 659 | 140 | 102.43 | 70.31 | 104.94 | 136.56 | 140.43 |

Frequencies are in MHz. Both seeds routed without a hold violation. The ctrl
clock passes on both seeds with 17 % and 22 % in hand, where run 8 missed it
on seed 3. The beta of 0.75 gave a placement identical to the default, line
for line in the analytic placer's log, so this build of nextpnr-ecp5 does not
use the option, and those two seeds were stopped.

| Half (rows) | LUT4, seed 1 | LUT4, seed 2 |
|---|---|---|
| upper (0 to 46) | 23,717 | 24,758 |
| lower (47 to 95) | 16,575 | 15,534 |

![placement of seed 1](pictures/pnr-09-seed1.png)

## Worst paths

```
Info:   clk-to-q  0.40  0.40 Source u_core_rst[5].copy.copy_hold_TRELLIS_FF_Q.Q
Info:    routing  10.78  11.18 Net core_unit_rst[5] (118,37) -> (6,59)
Info:                          Sink u_eth[0].port.link.stripe_crossing.fetch_LUT4_Z.B
```

| Seed | Clock | Path | Logic / routing (ns) |
|---|---|---|---|
| 1 | core | SDRAM A reset register through the stream register's ready (held low in reset) into link 0's crossing fetch | 0.94 / 12.38 |
| 2 | core | blender coefficient register at (74,33) through its multiplier at (41,34) and back to (77,35) | 3.46 / 6.30 |
| 1 | ctrl | fitter MAC digit register through a multiplier 30 rows away | 3.82 / 9.80 |
| 2 | rx0 | receiver's stripe-data reset flag at (14,25) to the crossing at (4,55) | 2.33 / 7.20 |

The stream register of commit 48ff6b8 took the SDRAM channel's reset, so the
channel's reset net reached from its own pins to the link's crossing, and the
register's ready included the reset. The blender's and the fitter's
multipliers had no sites and were placed far from their logic.

## Fixes that followed

* Each stream register has a reset register of its own, and its ready is held
  low in reset by a register of its own, so no reset net reaches the link's
  crossing logic (commit caf7a12).
* The SDRAM controller and both DMAs have their own reset registers (commit
  fe08e3c).
* The floorplan gives the blender's seven multipliers sites in DSP row 58 and
  the fitter's eleven in DSP row 34, nearest to columns 62 and 45, next to the
  coefficient store and the fitter's tables in EBR row 46 (commit caf7a12).
