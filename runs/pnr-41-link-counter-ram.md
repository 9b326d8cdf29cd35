# Full-size place and route 41: link counters in a distributed RAM

Run 41 placed the RTL of commit 487c048 (synthesis folder
`synth-b30b629cff62`), in which each link's seven count-by-one counters are
words of a distributed RAM, from a clean checkout of commit 3b5ef5c with that
commit's `rtl/eth/link_regs.sv`. The floorplan, stop rules and release bar
are those of run 40. The change took the link registers from 2,708 LUT4, 616
CCU2C and 1,404 registers to 2,015, 414 and 988 with 32 DPR16X4
(runs/eth-ooc.md), because they were the largest logic in the ctrl block
beside the RGMII pins where four seeds of run 40 diverged.

```
make synth && make pnr PNR_BAR=1
```

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Router iterations | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | | | | | | | | 20.4 min | diverged at 50 | FAIL (stopped) |
| 2 | | | | | | | | 19.3 min | diverged at 64 | FAIL (stopped) |
| 3 | 120.74 | 67.55 | 146.41 | 131.15 | 130.65 | +0.6 % | 0 | 18.8 min | 110 | PASS |
| 4 | 119.42 | 71.79 | 134.50 | 139.90 | 141.26 | -0.5 % | 0 | 21.2 min | 129 | FAIL (core) |
| 5 | | | | | | | | 20.8 min | diverged at 163 | FAIL (stopped) |
| 6 | | | | | | | | 24.0 min | diverged at 324 | FAIL (stopped) |
| 7 | 124.32 | 67.83 | 129.40 | 133.39 | 138.54 | +3.6 % | 0 | 19.7 min | 110 | PASS |
| 8 | | | | | | | | 18.8 min | diverged at 105 | FAIL (stopped) |

```
pnr_run: seed 1: router diverged at iteration 50: 2740 wires overused, against 666 at iteration 21, after 20.4 min
pnr_run: seed 6: router diverged at iteration 324: 227 wires overused, against 4 at iteration 149, after 24.0 min
pnr_run: release bar NOT MET: 3 of 8 seeds routed (all of at least 8), 2 meet every clock (at least 6), committed seed core margin +3.6 % (at least 3 %)
```

Seed 4 misses the core clock by 0.041 ns on link B's stripe crossing
(write pointer synchronizer into the read-side logic, 10 levels, 6.18 ns of
routing). The device holds 44,160 TRELLIS_COMB, 42,327 registers and 299
TRELLIS_RAMW, against 45,227, 42,755 and 267 in run 40.

![placement of seed 7](pictures/pnr-41-seed7.png)

## Routability

Five seeds diverged, against four in run 40, in the same tiles (columns 8 to
31, rows 32 to 55). The leading net groups are now the control unit's
command decode (`u_ctl.do_fit~`), the register unit's reply word
(`u_reg.send_word~`), the RAM's slot select and read outputs
(`u_link.per_link[].unit_slot~`, `unit_word..._DO~`) and the control unit's
stripe read-back. The RAM's address and output nets took the place of the
counters' nets in the overuse, and the block stayed where it was.

## Decision

The change did not make the ctrl block routable, and it lost one routed seed
and one passing seed against run 40. It was reverted, so the RTL is again
that of commit 3b5ef5c and run 40. The saturation bench written for it
(`link_count`) stays, with its presets on the counter registers, because no
earlier test reached a counter's limit.
