# Full-size place and route 49: the netlist with the data line inverse write

Run 49 placed the netlist of commit 60eedd6 (`ldi.json` hash 5b8df9bb) from
a clean clone with the default floorplan of commit 681fe25 (with
`--spread-links`). Against run 48 the netlist adds the board test's third
WRITE in each data line item, 68 registers per SDRAM channel.

```
make pnr PNR_BAR=1
```

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Router iterations | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 123.35 | 72.41 | 147.60 | 136.33 | 147.69 | +2.8 % | 0 | 17.1 min | 102 | PASS |
| 2 | 121.64 | 74.36 | 146.82 | 140.98 | 141.66 | +1.4 % | 0 | 15.7 min | 53 | PASS |
| 3 | 117.74 | 77.65 | 139.20 | 141.64 | 147.32 | -1.9 % | 0 | 16.3 min | 72 | FAIL (core) |
| 4 | 122.97 | 71.74 | 133.03 | 137.85 | 158.58 | +2.5 % | 0 | 17.5 min | 119 | PASS |
| 5 | 119.40 | 70.34 | 147.36 | 138.48 | 160.08 | -0.5 % | 0 | 17.3 min | 106 | FAIL (core) |
| 6 | 121.74 | 74.59 | 135.46 | 146.09 | 166.36 | +1.4 % | 0 | 17.8 min | 155 | PASS |
| 7 | 120.88 | 70.49 | 134.03 | 149.14 | 157.85 | +0.7 % | 0 | 20.8 min | 240 | PASS |
| 8 | 120.39 | 60.87 | 138.83 | 147.78 | 151.70 | +0.3 % | 0 | 18.6 min | 131 | PASS |

```
pnr_run: committed seed 1 (the most core margin among the passing seeds, core margin +2.8 %), written to .../committed.txt
pnr_run: release bar NOT MET: 8 of 8 seeds routed (all of at least 8), 6 meet every clock (at least 6), committed seed core margin +2.8 % (at least 3 %)
```

Every seed routed and six meet every clock, but the best of them has 2.8 %
on the core clock, so the bar is missed by 0.2 % of margin on the committed
seed. Seed 3 misses on the sequencer's line-end timers, which commit
00e7d6a had moved next to the SDRAM channel: the line start reaches channel
1's timer logic through 7 levels with a 3.15 ns net. Seed 5 misses in SDRAM
B's write DMA (`rd_ptr` into `seen_mask`, 5 levels):

```
seed 3  slack -0.160  levels 7  route 6.84  u_seq (line_seq.sv:330) -> u_seq.channels[1].timer_next_...DI
seed 5  slack -0.042  levels 5  route 7.08  u_sdram_b.core.wdma.rd_ptr_... -> u_sdram_b.core.wdma.seen_mask_...DI
```

On the passing seeds the worst core paths are single nets of 7.4 to 7.6 ns
into the lanes (a lane's `insert` into its chain output, the line start into
the lane accumulators) and the SDRAM channels' decisions, with no logic left
to take out.

![placement of seed 1](pictures/pnr-49-seed1.png)

Seed 1's report, excerpted from its summary:

```
| core | clk_core | 120.00 | 123.35 | PASS |
| ctrl | clk_ctrl | 60.00 | 72.41 | PASS |
Hold violations reported after routing: 0
| TRELLIS_COMB | 45426 | 83640 |
| TRELLIS_FF | 42967 | 83640 |
```

## Decision

The line-end timers take the line start and the idle state through
registers of their own in each channel, so that nothing from the sequencer
reaches their logic without a register (run 50).
