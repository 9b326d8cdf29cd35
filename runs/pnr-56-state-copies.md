# Full-size place and route 56: board test copies and a separate handshake reset

Run 56 placed the netlist of commit 595d801 (`ldi.json` hash 329a4c7d) from
a clean clone with the default floorplan. Against run 55 the board test has
three copies of its phase and two of its running flag (commit 595d801), and
the first busy record's handshake takes the receiver's reset copy on its
source side (commit cb1d36f), so that its unit reset registers no longer
merge with the register crossing's.

```
make pnr PNR_BAR=1
```

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Router | Time | Verdict |
|---|---|---|---|---|---|---|---|---|
| 1 | | | | | | diverged at iteration 284, least 16 overused at iteration 125 | 36.2 min | FAIL (stopped) |
| 2 | | | | | | diverged at iteration 113, least 56 at iteration 71 | 28.1 min | FAIL (stopped) |
| 3 | | | | | | diverged at iteration 63, least 203 at iteration 37 | 21.7 min | FAIL (stopped) |
| 4 | | | | | | rip-up stopped at iteration 182, 4 arcs under their slack | 34.0 min | FAIL (stopped) |
| 5 | 120.42 | 60.88 | 127.57 | 126.42 | 159.49 | routed, core +0.4 %, hold met | 33.9 min | PASS |
| 6 | | | | | | diverged at iteration 69, least 217 at iteration 33 | 25.4 min | FAIL (stopped) |
| 7 | | | | | | diverged at iteration 94, least 261 at iteration 39 | 38.6 min | FAIL (stopped) |
| 8 | | | | | | rip-up stopped at iteration 221, 15 arcs under their slack | 30.1 min | FAIL (stopped) |

```
pnr_run: committed seed 5 (the most core margin among the passing seeds, core margin +0.4 %)
```

One seed routed, against six in run 55. At their least overuse
(`scripts/route_heat.py`), seeds 1, 2, 3 and 6 overused wires in the ctrl
block beside the register unit, columns 32 to 55 and rows 16 to 31, led by
the net group `u_reg.mdio.receive_seen~` (45 % of seed
3's overuse), and seed 7 in the fitter's area (columns 80 to 87, rows 64 to
71). The board test copies sit in the SDRAM channels, far from that block.
The separate handshake reset adds ctrl registers inside it.

![placement of seed 5](pictures/pnr-56-seed5.png)

## Decision

Commit 3e80c99 reverts cb1d36f, so the netlist keeps the merged reset
registers with which every routed seed of run 55 met the rx clocks. The
board test copies stay (run 57).

The net group `u_reg.mdio.receive_seen~` was first read here as the register
unit's reply cone. Mapped back to the netlist after run 58, its nets are
driven by the link registers' saturating counters (`link_regs.sv`), whose
cells synthesis names after the MDIO unit (runs/pnr-59-fitter-region.md).
