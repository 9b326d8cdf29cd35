# Full-size place and route 43: link block RAMs spread along EBR row 46

The floorplan gives every block RAM a fixed site. Both links' register,
stripe and transmit crossings and the register unit's reply buffer, nine
blocks, sat side by side at sites 0 to 8 of EBR row 46 (columns 4 to 22),
inside the ctrl block where every diverging seed since run 36 has its
overuse. In the routed seed 1 of run 40 the most congested 8-by-8 tile block
(columns 16 to 23, rows 40 to 47) holds 265 of 512 LUT slots, and 52 % of the
wire segments in it belong to nets that enter it to reach its cells, mostly
link B's crossing logic, its stream register and the link registers, against
6 % that only pass through. Run 42 had shown that fewer LUTs in the block's
logic did not help.

Run 43 placed the netlist of commit 3b5ef5c (`ldi.json` hash a67ea567, the
netlist of runs 40 and the second release run) with link B's four crossings
moved to sites 8 to 11 (columns 22 to 28) and the reply buffer to site 14
(column 35). Everything else is as in run 40. The change is the floorplan
option `--spread-links`, added with this record, which gives exactly this
placement script. Without it the script is that of run 40.

```
make pnr PNR_BAR=1 FLOORPLAN="--lane-multipliers --fitter-bottom --spread-links"
```

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Router iterations | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 123.69 | 63.36 | 124.55 | 138.18 | 154.61 | +3.1 % | 0 | 13.8 min | 141 | FAIL (rx0) |
| 2 | 122.91 | 71.09 | 147.04 | 142.80 | 161.21 | +2.4 % | 0 | 12.5 min | 54 | PASS |
| 3 | 119.09 | 70.42 | 133.83 | 145.86 | 159.82 | -0.8 % | 0 | 12.4 min | 50 | FAIL (core) |
| 4 | 121.79 | 71.15 | 138.89 | 135.12 | 164.74 | +1.5 % | 0 | 12.4 min | 68 | PASS |
| 5 | | | | | | | | 23.3 min | diverged at 55 | FAIL (stopped) |
| 6 | 117.48 | 67.53 | 139.63 | 141.40 | 153.52 | -2.1 % | 0 | 13.4 min | 92 | FAIL (core) |
| 7 | 121.95 | 71.25 | 141.54 | 160.10 | 147.75 | +1.6 % | 0 | 11.8 min | 81 | PASS |
| 8 | 118.32 | 71.69 | 139.61 | 125.27 | 149.34 | -1.4 % | 0 | 12.5 min | 64 | FAIL (core) |

```
pnr_run: seed 5: router diverged at iteration 55: 3047 wires overused, against 761 at iteration 22, after 23.3 min
pnr_run: committed seed 2 (the most core margin among the passing seeds, core margin +2.4 %), written to .../committed.txt
pnr_run: release bar NOT MET: 7 of 8 seeds routed (all of at least 8), 3 meet every clock (at least 6), committed seed core margin +2.4 % (at least 3 %)
```

Seven seeds routed, against four in run 40, each in 12 to 14 minutes
against 17 to 20. No routed seed has overuse left in the ctrl block. Seed 5
diverged in the fitter's area (columns 72 to 95, rows 56 to 71, led by
`u_fit.div.magnitude~` with 14.7 %), the second area in which seeds of runs
38 and 40 had overuse.

![placement of seed 2](pictures/pnr-43-seed2.png)

## Failing endpoints

The core misses are few and in different units on each seed:

| Seed | Failing core endpoints | Worst path |
|---|---|---|
| 3 | 4, sequencer | `line_go` into the shutter enable, 5 levels, 7.10 ns of routing, -0.064 ns |
| 6 | 1, SDRAM B | close precharge flag into the write DMA head, 6 levels, 7.04 ns of routing, -0.179 ns |
| 8 | 1, link B | stripe crossing's write pointer synchronizer into its read-side compare, 10 levels, 6.26 ns of routing, -0.119 ns |

Seed 1 misses rx0 by 0.45 MHz because link A's receiver logic was placed
around column 52, far from its pins (`stripe_number` to `stripe_open`).

## Decision

Spreading the link block RAMs makes the ctrl block routable, which none of
runs 36 to 42 did, but the core clock loses margin: three seeds pass and the
best passing seed has 2.4 %, where run 40 committed seed 1 at 6.1 %. The
release keeps the floorplan of run 40, and `--spread-links` stays an option
of the script for the next attempt, which must also take the failing core
paths above and the rx placement in hand.

## Run 44: with the receiver regions

To keep link A's receiver by its pins, run 44 placed the same netlist with
`--spread-links --receiver-regions`. Every seed stopped in the heap placer's
legalisation after 4.7 to 6.3 minutes, as every seed of run 25 did:

```
ERROR: Unable to find legal placement for cell 'u_eth[1].port.link.receiver.magic_TRELLIS_FF_Q_15' of type 'TRELLIS_FF' after 10001 attempts, check constraints and utilisation.
```

The receiver regions are therefore no way to hold the receivers by their
pins with this placer, and the rx0 miss of seed 1 stays open.
