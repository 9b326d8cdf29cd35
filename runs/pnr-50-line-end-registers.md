# Full-size place and route 50: the line-end timers on registers of their own

Run 50 placed the netlist of commit 8e790fc (`ldi.json` hash 9b4afcf9) with
the default floorplan (with `--spread-links`). The run was started from a
clone of commit 6db8c19 with the change of 8e790fc applied, the same RTL.
Against run 49 each channel's line-end timers take the line start and the
idle state through registers of their own, because in run 49 seed 3 missed
the core clock on the line start reaching them.

```
make pnr PNR_BAR=1
```

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Router iterations | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | | | | | | | | 65.3 min | diverged at 33 | FAIL (stopped) |
| 2 | 120.15 | 71.23 | 134.77 | 127.36 | 163.16 | +0.1 % | 0 | 12.8 min | 74 | PASS |
| 3 | 120.25 | 66.66 | 133.85 | 144.84 | 148.13 | +0.2 % | 0 | 16.3 min | 98 | PASS |
| 4 | 121.33 | 71.57 | 132.14 | 133.30 | 149.95 | +1.1 % | 0 | 15.1 min | 92 | PASS |
| 5 | 122.97 | 67.68 | 137.68 | 156.76 | 158.76 | +2.5 % | 0 | 13.8 min | 84 | PASS |
| 6 | 123.24 | 68.02 | 143.74 | 145.73 | 148.06 | +2.7 % | 0 | 15.4 min | 109 | PASS |
| 7 | 123.09 | 73.14 | 127.68 | 138.35 | 147.43 | +2.6 % | 0 | 15.0 min | 140 | PASS |
| 8 | 120.95 | 73.95 | 128.52 | 140.92 | 160.23 | +0.8 % | 0 | 16.2 min | 109 | PASS |

```
pnr_run: seed 1: router diverged at iteration 33: 26519 wires overused, against 6209 at iteration 13, after 65.3 min
pnr_run: committed seed 6 (the most core margin among the passing seeds, core margin +2.7 %), written to .../committed.txt
pnr_run: release bar NOT MET: 7 of 8 seeds routed (all of at least 8), 7 meet every clock (at least 6), committed seed core margin +2.7 % (at least 3 %)
```

Every routed seed meets every clock with hold met, seven in all, the most of
any run, and no line-end path is the worst core path of any seed. The bar
is missed on two counts: seed 1 diverged, and the best seed has 2.7 % on
the core clock. Seed 1's placement left 6,209 wires overused at its best
iteration, spread over the fitter's and the lanes' area (columns 64 to 87,
rows 48 to 71, led by the lanes' descriptor group and the register unit's
reply cone), and it took 65.3 min to cross the divergence rule, because each
of its late iterations took about 5 min.

The worst core paths of the passing seeds are the SDRAM channels' write head
and read decision (6 levels, 6.8 ns of routing, 0.010 to 0.201 ns in hand),
single nets of 7.5 to 7.7 ns from a lane's `insert` into its chain output,
and the sequencer's stripe grid into the blender's band (21 levels).

![placement of seed 6](pictures/pnr-50-seed6.png)

Seed 6's report, excerpted from its summary:

```
| core | clk_core | 120.00 | 123.24 | PASS |
| ctrl | clk_ctrl | 60.00 | 68.02 | PASS |
Hold violations reported after routing: 0
| TRELLIS_COMB | 45416 | 83640 |
| TRELLIS_FF | 42971 | 83640 |
```

## Decision

Main keeps this netlist, whose seeds all pass once routed. The bar is met
only by run 47's netlist, and what limits the later ones is in the known
issues (KI-25).
