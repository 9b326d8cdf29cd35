# Full-size place and route 48: the line-end flag on the spread floorplan

Run 48 placed the netlist of commit 681fe25 (`ldi.json` hash 7aea7c45) from
a clean clone with the new default floorplan, which includes
`--spread-links`. Against run 47 the netlist differs only in the sequencer,
where commit 00e7d6a flags the end of a line a cycle ahead, so that no
compare lies on the long route into each channel's finished count (the
worst core path of run 46 seed 8).

```
make pnr PNR_BAR=1
```

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Router iterations | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 121.54 | 67.23 | 132.31 | 131.98 | 151.91 | +1.3 % | 0 | 14.3 min | 101 | PASS |
| 2 | 123.85 | 68.42 | 142.21 | 159.77 | 169.43 | +3.2 % | 0 | 13.7 min | 67 | PASS |
| 3 | 130.02 | 71.70 | 135.96 | 140.13 | 146.46 | +8.4 % | 0 | 16.0 min | 123 | PASS |
| 4 | | | | | | | | 26.0 min | diverged at 52 | FAIL (stopped) |
| 5 | 122.31 | 68.94 | 140.79 | 142.05 | 156.45 | +1.9 % | 0 | 13.5 min | 78 | PASS |
| 6 | 120.61 | 72.57 | 138.77 | 135.21 | 156.45 | +0.5 % | 0 | 13.5 min | 98 | PASS |
| 7 | 123.40 | 73.35 | 130.55 | 140.17 | 140.04 | +2.8 % | 0 | 14.5 min | 85 | PASS |
| 8 | 119.49 | 68.70 | 143.31 | 131.04 | 142.90 | -0.4 % | 0 | 14.0 min | 82 | FAIL (core) |

```
pnr_run: seed 4: router diverged at iteration 52: 3717 wires overused, against 908 at iteration 19, after 26.0 min
pnr_run: committed seed 3 (the most core margin among the passing seeds, core margin +8.4 %), written to .../committed.txt
pnr_run: release bar NOT MET: 7 of 8 seeds routed (all of at least 8), 6 meet every clock (at least 6), committed seed core margin +8.4 % (at least 3 %)
```

Six seeds meet every clock and the committed seed has 8.4 % in hand, the
most so far, but seed 4 diverges, so the bar is missed by that seed alone.
Its overuse is not in the ctrl block but in the fitter's area (columns 80 to
95, rows 56 to 71), led by the divider's `u_fit.div.magnitude` (12.4 % of
the overused wires), the operand and check registers and the multiply
accumulator's sign, the same area in which seed 5 of run 43 and seed 7 of
run 46 diverged. Seed 8 misses the core clock by 0.036 ns in SDRAM A's
read decision (`row_pair` into `read_ready`, 7 levels).

The line-end paths moved rather than went away. The timers now follow
their flag to the SDRAM side, and on seed 6 (+0.5 %) the worst core path
runs from the sequencer's line start (`rtl/seq/line_seq.sv` line 330, tile
53,47) into channel 0's timer logic by SDRAM A (tiles 68,16 to 68,17),
7 levels with 6.64 ns of routing and 0.042 ns in hand. On the other routed
seeds no line-end path is among the worst 60 core endpoints but on seed 7
(0.565 ns in hand).

![placement of seed 3](pictures/pnr-48-seed3.png)

Seed 3's report, excerpted from its summary:

```
| core | clk_core | 120.00 | 130.02 | PASS |
| ctrl | clk_ctrl | 60.00 | 71.70 | PASS |
Hold violations reported after routing: 0
| TRELLIS_COMB | 45227 | 83640 |
| TRELLIS_FF | 42827 | 83640 |
```
