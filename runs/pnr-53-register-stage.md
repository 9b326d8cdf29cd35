# Full-size place and route 53: the register crossing behind a register stage

Run 53 placed the netlist of commit eea5959 (`ldi.json` hash 58d835c9) from
a clean clone, on the floorplan of run 52 (register crossings in EBR row 82).
Against run 52 the receiver's writes reach the register crossing through a
register, and the crossing's cut and drained flags come back through one.

```
make pnr PNR_BAR=1
```

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Router iterations | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 120.32 | 63.29 | 133.73 | 132.19 | 143.64 | +0.3 % | 0 | 27.5 min | 70 | PASS |
| 2 | 119.30 | 74.97 | 133.30 | 127.02 | 154.46 | -0.6 % | 0 | 31.1 min | 122 | FAIL (core) |
| 3 | 118.25 | 65.71 | 132.50 | 131.25 | 154.82 | -1.5 % | 0 | 27.8 min | 102 | FAIL (core) |
| 4 | | | | | | | | 32.6 min | diverged at 50 | FAIL (stopped) |
| 5 | 121.74 | 70.54 | 129.08 | 123.21 | 162.28 | +1.4 % | 0 | 27.2 min | 63 | FAIL (rx1) |
| 6 | | | | | | | | 33.7 min | diverged at 181 | FAIL (stopped) |
| 7 | | | | | | | | 33.3 min | diverged at 72 | FAIL (stopped) |
| 8 | 120.06 | 70.40 | 136.44 | 136.18 | 142.55 | +0.0 % | 0 | 25.0 min | 77 | PASS |

```
pnr_run: seed 4: router diverged at iteration 50: 2740 wires overused, against 563 at iteration 30, after 32.6 min
pnr_run: committed seed 1 (the most core margin among the passing seeds, core margin +0.3 %), written to .../committed.txt
pnr_run: release bar NOT MET: 5 of 8 seeds routed (all of at least 8), 2 meet every clock (at least 6), committed seed core margin +0.3 % (at least 3 %)
```

The register stage brought the rx clocks back: every routed seed has rx0 at
129.08 MHz or more, and only seed 5 misses rx1 (123.21 MHz). Its worst rx1
path starts at the write-side reset flop named after link B's event
crossing, which after synthesis also drives the register crossing's write
side, and runs over 4.38 ns of routing into that crossing's write select and
pointer (8.12 ns, 6.64 ns of routing).
Seeds 2 and 3 miss the core clock on paths that the register path does not
touch: SDRAM B's write head (`u_sdram_b.core.wdma`, from a core reset copy,
7.09 ns of routing) and the sequencer's end of exposure into the blender's
enable (8 levels, 6.80 ns of routing). Seeds 4, 6 and 7 diverge in the
fitter's area (columns 64 to 95, rows 56 to 71), led by `u_fit.div.magnitude`,
the check value and the multiply-accumulate parts, the limit of KI-25, in
three seeds where earlier runs had one.

![placement of seed 1](pictures/pnr-53-seed1.png)

Seed 1's report, excerpted from its summary:

```
| core | clk_core | 120.00 | 120.32 | PASS |
| rx0 | eth0_rxc | 125.00 | 133.73 | PASS |
| rx1 | eth1_rxc | 125.00 | 132.19 | PASS |
| ctrl | clk_ctrl | 60.00 | 63.29 | PASS |
Hold violations reported after routing: 0
| rx0 | ctrl | 2.54 | 8.00 | register frames and drop reasons FIFO, clock activity toggle |
| ctrl | tx | 7.68 | 16.00 | reply and status FIFO |
| DP16KD | 131 | 208 |
| TRELLIS_COMB | 46275 | 83640 |
| TRELLIS_FF | 43604 | 83640 |
```

## Decision

Main keeps this netlist, whose committed seed 1 meets every clock with hold
met and every clock crossing within its limit. The release bar is missed
(KI-25). The fitter's multipliers, placed freely, spread over DSP rows 34
and 58 from column 41 to 91, the multiply-accumulate parts in columns 70 to
91, inside the area where the three seeds diverged, so run 54 gives them the
free sites of DSP row 58 nearest the fitter's block RAMs
(`--fitter-multipliers`).
