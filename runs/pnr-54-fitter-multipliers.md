# Full-size place and route 54: the fitter's multipliers by its block RAMs

Run 54 placed the netlist of run 53 (commit eea5959, `ldi.json` hash
58d835c9) from a clean clone of commit 7772442, with the floorplan option
`--fitter-multipliers` added to the default ones. It gives the fitter's
eleven multipliers the free sites of DSP row 58 nearest its block RAMs
(columns 35 to 69), where in run 53 they spread over DSP rows 34 and 58
from column 41 to 91.

```
make pnr PNR_BAR=1 FLOORPLAN="--lane-multipliers --fitter-bottom --spread-links --fitter-multipliers"
```

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Router iterations | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 117.29 | 62.12 | 124.15 | 135.30 | 159.16 | -2.3 % | 0 | 23.7 min | 106 | FAIL (core, rx0) |
| 2 | 117.54 | 69.89 | 135.32 | 138.08 | 165.21 | -2.0 % | 0 | 24.4 min | 94 | FAIL (core) |
| 3 | 119.63 | 72.76 | 129.75 | 132.68 | 156.89 | -0.3 % | 0 | 22.8 min | 80 | FAIL (core) |
| 4 | 123.08 | 71.26 | 129.68 | 149.19 | 154.54 | +2.6 % | 0 | 23.3 min | 72 | PASS |
| 5 | 119.85 | 73.62 | 145.60 | 137.82 | 152.32 | -0.1 % | 0 | 24.9 min | 99 | FAIL (core) |
| 6 | 120.18 | 65.51 | 135.96 | 134.79 | 161.32 | +0.2 % | 0 | 24.1 min | 79 | PASS |
| 7 | 121.58 | 72.82 | 131.75 | 143.74 | 153.49 | +1.3 % | 0 | 24.3 min | 72 | PASS |
| 8 | 120.92 | 71.49 | 138.62 | 146.52 | 159.97 | +0.8 % | 0 | 21.7 min | 77 | PASS |

```
pnr_run: committed seed 4 (the most core margin among the passing seeds, core margin +2.6 %), written to .../committed.txt
pnr_run: release bar NOT MET: 8 of 8 seeds routed (all of at least 8), 4 meet every clock (at least 6), committed seed core margin +2.6 % (at least 3 %)
```

Every seed routes, in 21.7 to 24.9 min, against five in run 53, and no
seed diverges. Four seeds meet every clock with
hold met, and the committed seed 4 has 2.6 % in hand on the core clock. The
bar is missed by two passing seeds and 0.4 % of margin. Every core miss lies
in the SDRAM channels (6-level decisions such as `issue_write` and
`issue_read` into the write and read heads, 7.05 ns of routing on seed 1),
and seed 1 also misses rx0 (124.15 MHz). The committed seed's worst core
path runs from the blender's `right_band` (16 levels, 5.72 ns of routing,
0.208 ns in hand).

![placement of seed 4](pictures/pnr-54-seed4.png)

Seed 4's report, excerpted from its summary:

```
| core | clk_core | 120.00 | 123.08 | PASS |
| rx0 | eth0_rxc | 125.00 | 129.68 | PASS |
| rx1 | eth1_rxc | 125.00 | 149.19 | PASS |
| tx | clk_tx | 125.00 | 154.54 | PASS |
| ctrl | clk_ctrl | 60.00 | 71.26 | PASS |
Hold violations reported after routing: 0
| DP16KD | 131 | 208 |
| TRELLIS_COMB | 46275 | 83640 |
| TRELLIS_FF | 43604 | 83640 |
pnr_report: PASS
```

`make bit flash` packed seed 4: `ldi.bit` 1,428,834 bytes with revision
0x7772442e in the block RAM at X51/Y82/EBR1 and in the USERCODE (flags 0),
`ldi_flash.bit` 1,428,838 bytes, `revision.py check` PASS on both.

## Decision

`--fitter-multipliers` joins the default floorplan. Main keeps this netlist
with seed 4 committed. The release bar stays missed (KI-25), limited now by
the SDRAM channels' decisions on the core clock.
