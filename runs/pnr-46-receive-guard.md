# Full-size place and route 46: the netlist with the receive delay guard

Run 46 placed the netlist of commit 9f52c84 (synthesis folder
`synth-ef03313a8c66`, `ldi.json` hash 3aaa8646) with the floorplan, the stop
rules and the release bar of release 1.2. Against the release netlist the
commit adds the receive delay controllers' range limit and return guard
(two 27-bit timers, the frame pulses out of the link registers) and the new
PRBS seeds of the modulator link: 54 LUT4, 70 registers and 25 CCU2C more
after synthesis.

```
make pnr PNR_BAR=1
```

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Router iterations | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 128.29 | 68.03 | 133.90 | 152.58 | 153.68 | +6.9 % | 0 | 22.1 min | 84 | PASS |
| 2 | | | | | | | | 27.9 min | diverged at 228 | FAIL (stopped) |
| 3 | 119.22 | 59.78 | 127.16 | 122.76 | 131.58 | -0.7 % | 0 | 24.1 min | 154 | FAIL (core, ctrl, rx1) |
| 4 | 126.82 | 74.73 | 125.98 | 148.43 | 143.02 | +5.7 % | 0 | 21.5 min | 78 | PASS |
| 5 | | | | | | | | 32.8 min | diverged at 41 | FAIL (stopped) |
| 6 | 128.90 | 64.35 | 125.60 | 127.39 | 150.83 | +7.4 % | 0 | 21.5 min | 87 | PASS |
| 7 | | | | | | | | 24.9 min | diverged at 114 | FAIL (stopped) |
| 8 | 122.01 | 64.05 | 129.37 | 129.65 | 164.34 | +1.7 % | 0 | 24.6 min | 159 | PASS |

```
pnr_run: seed 7: router diverged at iteration 114: 203 wires overused, against 44 at iteration 81, after 24.9 min
pnr_run: seed 2: router diverged at iteration 228: 232 wires overused, against 20 at iteration 126, after 27.9 min
pnr_run: seed 5: router diverged at iteration 41: 7453 wires overused, against 1743 at iteration 21, after 32.8 min
pnr_run: committed seed 6 (the most core margin among the passing seeds, core margin +7.4 %), written to .../committed.txt
pnr_run: release bar NOT MET: 5 of 8 seeds routed (all of at least 8), 4 meet every clock (at least 6), committed seed core margin +7.4 % (at least 3 %)
```

Four seeds meet every clock with hold met, one more than in release 1.2
(run 40), and the committed seed has 7.4 % in hand on the core clock, the
most of any run so far. The bar is still missed on the same two causes as
before. Seeds 2 and 5 diverge in the ctrl block beside the RGMII pins
(columns 8 to 31, rows 40 to 55), led by the cones that synthesis names after
`u_reg.mdio.receive_seen` (32.5 and 22.9 % of the overused wires) and the
control unit's `stripe_value_q`, and seed 7 diverges in the fitter's area
(columns 80 to 95, rows 56 to 71, led by `u_fit.div.magnitude`). Seed 3
routes but misses three clocks by 0.06 ns each on paths that earlier runs
also had near their limit:

```
core  slack -0.055  levels  6  route 6.91  u_sdram_a.core.ctrl.close_next_... -> u_sdram_a.core.wdma.head[0]_..._88.DI
ctrl  slack -0.061  levels 25  route 13.82  (rtl/ctl/ctl_unit.sv:566.3) -> (rtl/eth/link_regs.sv:209.5)
```

The worst core path of seed 8 (+1.7 %, slack 0.137 ns) is the clock enable
of one channel's line-end timers in the sequencer (`rtl/seq/line_seq.sv`
line 214), whose last net runs 3.91 ns from row 44 to a timer register at
row 73. The same family failed seed 3 of run 43.

![placement of seed 6](pictures/pnr-46-seed6.png)

Seed 6's report, excerpted from its summary:

```
| core | clk_core | 120.00 | 128.90 | PASS |
| ctrl | clk_ctrl | 60.00 | 64.35 | PASS |
Hold violations reported after routing: 0
Configuration text: 10 IOLOGIC delay words set, values [39]
| TRELLIS_COMB | 45343 | 83640 |
| TRELLIS_FF | 42825 | 83640 |
| DP16KD | 117 | 208 |
```

## Decision

The netlist of commit 9f52c84 keeps every clock on four seeds, so the guard
costs no timing. Run 47 places the same netlist with the floorplan option
`--spread-links`, which routed seven seeds of run 43.
