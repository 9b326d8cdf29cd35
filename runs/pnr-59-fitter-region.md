# Full-size place and route 59: the fitter in a region over the bottom band

Run 59 placed main's netlist (`ldi.json` hash 666d5fb5, as runs 57 and 58)
with the heap placer and the default floorplan plus `--fitter-region`
(commit 95fd922), which keeps the fitter's logic in columns 24 to 104, rows
59 to 93: the lower lanes' rows and the empty bottom band under the
fitter's block RAMs in EBR row 82.

```
make pnr PNR_BAR=1 FLOORPLAN="--lane-multipliers --fitter-bottom --spread-links --fitter-multipliers --fitter-region"
```

```
floorplan: 10519 cells in 5671 groups in region fitter
```

Why: the heap placer leaves the bottom band empty (run 58), and the fitter
is the largest unit (6,644 LUT4 and 3,422 registers on seed 7 of run 57)
whose block RAMs already sit in the EBR row above the band. Its logic spread
over rows 36 to 83, into the middle rows that the ctrl block and SDRAM B
share.

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Verdict |
|---|---|---|---|---|---|---|---|---|---|
| 1 | | | | | | | | 33.3 min | FAIL (diverged at iteration 65, least 428 overused at iteration 36) |
| 2 | | | | | | | | 30.3 min | FAIL (diverged at iteration 66, least 273 at iteration 39) |
| 3 | | | | | | | | 43.5 min | FAIL (diverged at iteration 273, least 13 at iteration 171) |
| 4 | 123.44 | 72.08 | 128.58 | 139.98 | 160.13 | +2.9 % | 0 | 29.9 min | PASS |
| 5 | | | | | | | | 32.5 min | FAIL (diverged at iteration 52, least 301 at iteration 32) |
| 6 | | | | | | | | 41.5 min | FAIL (diverged at iteration 48, least 720 at iteration 28) |
| 7 | | | | | | | | 35.4 min | FAIL (diverged at iteration 80, least 189 at iteration 49) |
| 8 | | | | | | | | 37.1 min | FAIL (diverged at iteration 56, least 463 at iteration 28) |

```
pnr_run: committed seed 4 (the most core margin among the passing seeds, core margin +2.9 %)
pnr_run: FAIL: the committed seed and at least one other must meet every clock
```

The region did not move the fitter into the band. Read from each seed's
`placed.tsv` with `scripts/placement_map.py`, the rows 83 and below hold 12
to 455 LUT4: the heap placer pulls the region's cells to its edge nearest
their connections, so the fitter packed into rows 59 to 82 beside the lower
lanes. Seven seeds diverged. At their least overuse seeds 1, 2, 5, 6, 7 and
8 led with the ctrl block's nets as before (`u_reg.mdio.receive_seen~`, the
link registers' counters, 8.8 to 14.8 %, and on five of them the control
unit's stripe read-back `u_ctl.stripe_value_q~`, 7.1 to 20.7 %, in columns
16 to 47, rows 24 to 47), and seeds 3 and 7 overused wires in the fitter's
divider (`u_fit.div.magnitude~`, columns 80 to 87, rows 64 to 71), now
squeezed into the lanes' rows. Seeds 1, 2, 6, 7 and 8 reached 486 to 998
arcs under their slack while diverging (run 57's seeds reached 7 to 761).

The net group `u_reg.mdio.receive_seen~` belongs to the link registers, not
to the register unit. Mapped back through the driver cells' source lines in
the routed design of run 58's seed 4, its 3,498 nets are driven by
`link_regs.sv` lines 181 and 183 (the saturating counters' sum and register,
1,331 bits), the LUT4 and carry cells that synthesis mapped them to, and a
few other lines of the same file; synthesis named these cells after the MDIO
unit. The first busy record's 483 cells (eth_rx, its handshake and the
register unit's early record) sit by the receivers, around column 10, row 41
on seed 1, away from the congested block.

![placement of seed 4](pictures/pnr-59-seed4.png)

Seed 4's report, excerpted from its summary:

```
| core | clk_core | 120.00 | 123.44 | PASS |
| rx0 | eth0_rxc | 125.00 | 128.58 | PASS |
| rx1 | eth1_rxc | 125.00 | 139.98 | PASS |
| tx | clk_tx | 125.00 | 160.13 | PASS |
| ctrl | clk_ctrl | 60.00 | 72.08 | PASS |
Hold violations reported after routing: 0
pnr_report: PASS
```

## Decision

`--fitter-region` stays in `floorplan.py`, off by default. Main keeps run
57's layout.
