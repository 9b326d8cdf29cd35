# Full-size place and route 42: synthesis with wide LUTs

Every seed that fails to route diverges on the ctrl block beside the RGMII
pins, on net groups that are read multiplexers (the control unit's
read-back, the register unit's reply word and the link registers' read).
With `-nowidelut` each level of such a multiplexer is a LUT4 on general
routing. Run 42 synthesized the RTL of commit 3b5ef5c without `-nowidelut`,
so that ABC could build 5- and 6-input functions from PFUMX and L6MUX21,
whose inner connections stay inside the slice. The change was made in a
clean checkout's Makefile only. The floorplan, stop rules and release bar are
those of run 40.

```
make synth && make pnr PNR_BAR=1     # synth line without -nowidelut
```

| Netlist | LUT4 | PFUMX | L6MUX21 | CCU2C | FF |
|---|---|---|---|---|---|
| `-nowidelut` (commit 3b5ef5c) | 26,053 | 0 | 0 | 7,195 | 42,821 |
| wide LUTs | 26,021 | 2,732 | 30 | 7,182 | 42,821 |

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Router iterations | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | | | | | | | | 14.7 min | diverged at 58 | FAIL (stopped) |
| 2 | 122.96 | 68.08 | 142.73 | 142.35 | 139.31 | +2.5 % | 0 | 15.1 min | 150 | PASS |
| 3 | 125.66 | 61.37 | 124.98 | 128.78 | 125.11 | +4.7 % | 0 | 16.3 min | 203 | FAIL (rx0) |
| 4 | 124.53 | 73.72 | 127.13 | 124.72 | 146.33 | +3.8 % | 0 | 13.6 min | 82 | FAIL (rx1) |
| 5 | | | | | | | | 15.1 min | diverged at 68 | FAIL (stopped) |
| 6 | 118.89 | 71.08 | 140.79 | 135.15 | 139.72 | -0.9 % | 0 | 14.5 min | 144 | FAIL (core) |
| 7 | | | | | | | | 15.3 min | diverged at 120 | FAIL (stopped) |
| 8 | | | | | | | | 16.8 min | diverged at 192 | FAIL (stopped) |

```
pnr_run: seed 1: router diverged at iteration 58: 1957 wires overused, against 463 at iteration 36, after 14.7 min
pnr_run: seed 8: router diverged at iteration 192: 208 wires overused, against 9 at iteration 126, after 16.8 min
```

Seed 3 misses rx0 by 0.02 MHz on the receiver's configuration valid flag,
which crosses 3.41 ns of routing from (46,52) to the receiver at (15,29):

    clk-to-q  0.40  0.40 Source u_eth[0].port.link.rx_cfg_valid_q_TRELLIS_FF_Q.Q
    routing   3.41  3.81 Net u_eth[0].port.link.rx_cfg_valid_q (46,52) -> (15,29)

![placement of seed 2](pictures/pnr-42-seed2.png)

## Routability

Four seeds diverged, as in run 40, in the same tiles (columns 8 to 31, rows
32 to 55). The leading net groups are the control unit's grid check cone
(`u_ctl.inside_grid~`, 17.1 % on seed 1 and 77.8 % on seed 8), the link
register cones named after the MDIO unit's `transmit_seen` and
`receive_seen`, and the register unit's reply word. In seed 1 of run 40
(routed), the 8-by-8 tile blocks of that area hold 253 to 500 of 512 LUT
slots, and the most congested block (columns 16 to 23, rows 40 to 47) holds
265, so the block is short of wires, not of cells.

## Decision

Wide LUTs route no more seeds than run 40 and meet every clock on one seed,
so the flow keeps `-nowidelut`. Nothing of this run is committed beyond this
record.
