# Full-size place and route 58: main's netlist with the static placer

Run 58 placed main's netlist (commit 3e80c99's RTL, `ldi.json` hash
666d5fb5, the netlist of run 57) from a clean clone with the default
floorplan and the static placer in place of the heap placer:

```
make pnr PNR_BAR=1 PLACER=static
```

Why: on seed 7 of run 57, `scripts/placement_map.py` finds 14 LUT4 in rows
83 to 93 below EBR row 82 (10,824 LUT4 sites, 13 % of the device), while the
ctrl block in columns 24 to 55, rows 24 to 31 holds 482 to 498 LUT4 of 512 per
8-by-8 block. The heap placer spreads a region only above its fixed density
target, which the ECP5 architecture sets itself, and nothing pulls logic into
the bottom band, whose balls are configuration pins. The static placer
spreads every cell type to an even density over the whole fabric.

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Verdict |
|---|---|---|---|---|---|---|---|---|---|
| 1 | | | | | | | | 34.9 min | FAIL (diverged at iteration 255, least 6 overused at iteration 141) |
| 2 | | | | | | | | 28.2 min | FAIL (diverged at iteration 73, least 149 at iteration 33) |
| 3 | | | | | | | | 27.6 min | FAIL (diverged at iteration 59, least 417 at iteration 25) |
| 4 | 123.95 | 74.21 | 127.16 | 147.75 | 140.21 | +3.3 % | 0 | 27.3 min | PASS |
| 5 | | | | | | | | 42.6 min | FAIL (rip-up stopped at iteration 445, 47 arcs under their slack) |
| 6 | | | | | | | | 33.9 min | FAIL (diverged at iteration 199, least 22 at iteration 102) |
| 7 | | | | | | | | 28.8 min | FAIL (diverged at iteration 109, least 71 at iteration 86) |
| 8 | | | | | | | | 26.6 min | FAIL (diverged at iteration 85, least 113 at iteration 47) |

```
pnr_run: committed seed 4 (the most core margin among the passing seeds, core margin +3.3 %)
pnr_run: FAIL: the committed seed and at least one other must meet every clock
```

The static placer did fill the bottom band: seed 4 holds 6,021 LUT4 in
rows 83 and below, and no 8-by-8 block holds more than 411 LUT4. But seven
of the eight seeds failed, six of them by divergence. At their least
overuse (`scripts/route_heat.py`) every diverging seed overused wires in the
same tiles, columns 40 to 55, rows 48 to 63, where the static placer put
the control unit (943 LUT4 and 552 registers of `u_ctl` in that box on seed
4), and the control unit's status read-back multiplexer
(`u_ctl.status_value~`) led on seeds 2, 3, 6, 7 and 8 (9.9 to 27.3 % of the
overuse), with the fitter's multiply-accumulate parts (`u_fit.mac.part[]~`)
next. The lower density did not help: the congestion moved with the
control unit to the middle of the fabric, where the nets of its read-back
cross those of the fitter and the lanes.

![placement of seed 4](pictures/pnr-58-seed4.png)

Seed 4's report, excerpted from its summary:

```
| core | clk_core | 120.00 | 123.95 | PASS |
| rx0 | eth0_rxc | 125.00 | 127.16 | PASS |
| rx1 | eth1_rxc | 125.00 | 147.75 | PASS |
| tx | clk_tx | 125.00 | 140.21 | PASS |
| ctrl | clk_ctrl | 60.00 | 74.21 | PASS |
Hold violations reported after routing: 0
pnr_report: PASS
```

## Decision

The heap placer stays the default. Main keeps run 57's layout. Run 59
tries the bottom band with the heap placer, by a region for the fitter.

`scripts/route_heat.py` stopped on the static placer's own `iter=` lines
in the log; it now skips them (commit 9029f9d) and still fails on any other
line that does not parse.
