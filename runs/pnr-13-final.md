# Full-size place and route 13: every clock but core on three seeds

The thirteenth run placed the netlist of commit 7cd2268 on seeds 1 to 4 with
the heap placer, router2 and the lane block sites. Since run 12 the netlist
had gained the registered stripe compare of ARM and the control side of the
100 µs outage rule.

```
make pnr
python3 scripts/pnr_run.py --json build/synth-bb62f725e39f/ldi.json --lpf constraints/ldi.lpf \
    --out build/pnr-b595d0adc697 --seeds 1 2 3 4 --committed 1 --placer heap --floorplan="--lane-multipliers"
```

## Result

| Seed | Analytic / annealing / routing (s) | Router iterations | core | ctrl | rx0 | rx1 | tx |
|---|---|---|---|---|---|---|---|
| 1 | 330 / 435 / 881 | 190 | 109.89 | 70.67 | 140.88 | 126.92 | 159.26 |
| 2 | 265 / 715 / 738 | 153 | 115.10 | 68.18 | 121.73 | 143.29 | 162.89 |
| 3 | 338 / 639 / 631 | 109 | 94.54 | 67.50 | 144.91 | 140.55 | 148.79 |
| 4 | 306 / 766 / 560 | 82 | 103.94 | 68.18 | 151.35 | 144.15 | 153.35 |

Frequencies are in MHz against 120, 60 and 125 MHz. All four seeds routed
and none reported a hold violation. The ctrl clock passes on every seed, with
12 % to 18 % in hand, where run 12 missed it on seed 4. On seeds 1, 3 and 4
every clock but core passes, and on seed 2 every clock but core and rx0. Seed
2 gives the best core figure of all runs, 115.10 MHz. The edge clock and tx90
are covered by their pin budgets, as the report states for each seed.

| Half (rows) | LUT4, seed 1 | Registers, seed 1 |
|---|---|---|
| upper (0 to 46) | 24,657 | 23,122 |
| lower (47 to 95) | 17,003 | 15,190 |

Seed 1 used 41,660 LUT4, 38,312 registers, 116 of 208 block RAMs, 52 of 156
multipliers and 160 I/O. Every cross-domain path that nextpnr timed matched a
crossing of the clock plan and stayed inside its limit, the longest being
rx1 to ctrl at 5.86 ns against 8.00 ns.

![placement of seed 1](pictures/pnr-13-seed1.png)

## Worst core paths

| Seed | Path | Logic / routing (ns) |
|---|---|---|
| 1 | lane group 3's stripe settings through lane 13's band compare | 1.12 / 7.99 |
| 2 | blender lane table in distributed RAM, read at (78,35), to (94,23) | 1.29 / 7.39 |
| 3 | descriptor group 1 through lane 10's descriptor load, (61,64) to (23,66) | 0.75 / 9.82 |
| 4 | lane group 2's stripe settings through lane 9's band compare | 1.29 / 8.33 |

```
Info:   clk-to-q  0.40  0.40 Source desc_group[1]_TRELLIS_FF_Q_20.Q
Info:    routing  6.77  10.58 Net u_lane[10].lane_unit.desc_valid_LUT4_C_D_LUT4_D_Z (61,64) -> (23,66)
Info: 0.75 ns logic, 9.82 ns routing
```

Every one is a route of 7 to 10 ns with one or two LUT levels, between a
register and logic that the heap placer put 20 to 40 columns apart inside or
next to a lane or the blender. The changes that would remove them are given in
the floorplan document (What limits the core clock). This is the last run of
this round, and the core clock stays at known issue KI-5.
