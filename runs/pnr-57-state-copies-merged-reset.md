# Full-size place and route 57: board test copies with the merged handshake reset

Run 57 placed the netlist of commit 3e80c99 (`ldi.json` hash 666d5fb5) from
a clean clone with the default floorplan. It is the netlist of run 56
without commit cb1d36f: the board test keeps its phase and running copies
(commit 595d801), and the first busy record's handshake takes rx_reset on
its source side again, as in run 55.

```
make pnr PNR_BAR=1
```

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Verdict |
|---|---|---|---|---|---|---|---|---|---|
| 1 | | | | | | | | 52.9 min | FAIL (diverged at iteration 382, least 3 overused at iteration 241) |
| 2 | 120.35 | 73.87 | 124.32 | 134.83 | 159.01 | +0.3 % | 0 | 36.2 min | FAIL (rx0) |
| 3 | | | | | | | | 37.3 min | FAIL (diverged at iteration 54, least 544 at iteration 27) |
| 4 | | | | | | | | 33.8 min | FAIL (diverged at iteration 67, least 156 at iteration 47) |
| 5 | | | | | | | | 36.3 min | FAIL (diverged at iteration 56, least 257 at iteration 29) |
| 6 | 122.91 | 70.03 | 124.70 | 127.23 | 140.29 | +2.4 % | 0 | 36.7 min | FAIL (rx0) |
| 7 | 123.73 | 70.15 | 128.09 | 125.91 | 160.54 | +3.1 % | 0 | 37.4 min | PASS |
| 8 | 120.48 | 62.35 | 127.28 | 143.84 | 161.97 | +0.4 % | 0 | 32.4 min | PASS |

```
pnr_run: committed seed 7 (the most core margin among the passing seeds, core margin +3.1 %)
pnr_run: release bar NOT MET: 4 of 8 seeds routed (all of at least 8), 2 meet every clock (at least 6), committed seed core margin +3.1 % (at least 3 %)
```

The four diverging seeds overused wires in the ctrl block beside the
register unit at their least overuse (columns 24 to 47, rows 24 to 39), led
by the net group `u_reg.mdio.receive_seen~` (18 to 21 %
of the overuse on seeds 3, 4 and 5), as in run 56. Seeds 2 and 6 miss rx0
by 0.7 and 0.3 MHz on link A's path from its configuration register through
the receiver's crossing reset and the stripe crossing's cut flag into the
receiver's word take. The worst core path of the committed seed is a single
7.69 ns net from lane 8's descriptor valid flag, and no phase or running
path of the board test is the worst of any routed seed.

![placement of seed 7](pictures/pnr-57-seed7.png)

Seed 7's report, excerpted from its summary:

```
| core | clk_core | 120.00 | 123.73 | PASS |
| rx0 | eth0_rxc | 125.00 | 128.09 | PASS |
| rx1 | eth1_rxc | 125.00 | 125.91 | PASS |
| tx | clk_tx | 125.00 | 160.54 | PASS |
| ctrl | clk_ctrl | 60.00 | 70.15 | PASS |
| DP16KD | 131 | 208 |
| TRELLIS_COMB | 47283 | 83640 |
| TRELLIS_FF | 44310 | 83640 |
pnr_report: PASS
```

Every cross-domain path of seed 7 is a crossing of the plan within its
limit, the first busy record's handshake among them (rx0 to ctrl 3.08 ns
against 8.00 ns).

`make bit flash` packed seed 7: `ldi.bit` 1,443,928 bytes with revision
0x3e80c995 in the block RAM at X51/Y82/EBR1 and in the USERCODE (flags 0),
`ldi_flash.bit` 1,443,932 bytes, `revision.py check` PASS on both.

## Decision

Main keeps this netlist with seed 7 committed. The release bar stays missed
(KI-25). Against run 54 the committed seed has more core margin (+3.1
against +2.6 %), but fewer seeds route (four against eight) and pass (two
against four). What limits it is the routing of the ctrl block beside the
register unit, whose input cone grew with the first busy record's path, and
the rx0 paths of link A's receiver.

The net group `u_reg.mdio.receive_seen~` was first read here as the register
unit's reply cone. Mapped back to the netlist after run 58, its nets are
driven by the link registers' saturating counters (`link_regs.sv`), whose
cells synthesis names after the MDIO unit (runs/pnr-59-fitter-region.md).
