# Full-size place and route 47: the receive guard netlist on the spread link floorplan

Run 47 placed the netlist of run 46 (commit 9f52c84, `ldi.json` hash
3aaa8646) with the floorplan option `--spread-links`, which moves link B's
four crossings to sites 8 to 11 of EBR row 46 and the reply buffer to site
14 (runs/pnr-43-spread-links.md). In run 46 two of the three diverging seeds
had their overuse in the ctrl block around the link block RAMs, as every
diverging seed of runs 36 to 42 had, and in run 43 the option had left no
overuse there. The run was made from a clean clone of commit 05f85e6, whose
RTL is that of 9f52c84.

```
make pnr PNR_BAR=1 FLOORPLAN="--lane-multipliers --fitter-bottom --spread-links"
```

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Router iterations | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 121.36 | 77.94 | 159.77 | 133.46 | 151.40 | +1.1 % | 0 | 15.0 min | 73 | PASS |
| 2 | 124.83 | 74.10 | 134.52 | 144.55 | 163.88 | +4.0 % | 0 | 16.7 min | 96 | PASS |
| 3 | 125.50 | 70.52 | 132.89 | 160.41 | 153.19 | +4.6 % | 0 | 18.6 min | 110 | PASS |
| 4 | 118.91 | 78.60 | 142.39 | 136.97 | 167.17 | -0.9 % | 0 | 15.2 min | 63 | FAIL (core) |
| 5 | 117.81 | 72.16 | 140.85 | 129.55 | 160.03 | -1.8 % | 0 | 15.4 min | 73 | FAIL (core) |
| 6 | 126.02 | 73.37 | 140.59 | 139.00 | 149.03 | +5.0 % | 0 | 14.2 min | 64 | PASS |
| 7 | 120.85 | 67.42 | 129.58 | 155.21 | 169.03 | +0.7 % | 0 | 14.8 min | 70 | PASS |
| 8 | 123.05 | 73.98 | 128.27 | 134.21 | 146.31 | +2.5 % | 0 | 17.3 min | 57 | PASS |

```
pnr_run: committed seed 6 (the most core margin among the passing seeds, core margin +5.0 %), written to .../committed.txt
pnr_run: release bar MET: 8 of 8 seeds routed (all of at least 8), 6 meet every clock (at least 6), committed seed core margin +5.0 % (at least 3 %)
```

This is the first run that meets the release bar. Every seed routed, in 14
to 19 minutes against 21 to 33 in run 46, and the ctrl clock has 12 to 30 %
in hand on every seed, against 7 to 25 % on the passing seeds of run 46. The
core clock lost margin against run 46 (committed seed +5.0 % against
+7.4 %), as it did in run 43 against run 40.

The two failing seeds miss the core clock in the SDRAM channels' heads, the
family that has failed most often since run 33:

```
seed 4  slack -0.077  levels 18  route 6.28  u_sdram_b.core.rdma.head_next1_... -> u_sdram_b.core.rdma.head_data[0]_..._43.DI
seed 5  slack -0.155  levels  6  route 7.01  u_sdram_b.core.ctrl.close_pre_... -> u_sdram_b.core.wdma.head[0]_..._93.DI
seed 5  slack -0.044  levels  3  route 7.44  u_core_rst[24].copy.copy_hold_... -> u_sdram_a.core.wdma.seq_q_..._13.CE
```

![placement of seed 6](pictures/pnr-47-seed6.png)

Seed 6's report, excerpted from its summary:

```
| core | clk_core | 120.00 | 126.02 | PASS |
| ctrl | clk_ctrl | 60.00 | 73.37 | PASS |
Hold violations reported after routing: 0
Configuration text: 10 IOLOGIC delay words set, values [39]
```

## Decision

`--spread-links` becomes part of the default floorplan. The result belongs
to this netlist: every change of the RTL places differently, so each later
netlist needs a run of its own, and no release run has been made on it.
