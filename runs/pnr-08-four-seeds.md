# Full-size place and route 8: four heap seeds with fixed lane blocks

The eighth run placed the netlist of commit 47fec9d, which registers each
register slave's request in the top level, on seeds 1 to 4 with the heap
placer, router2 and the floorplan of run 7's variant B (every block RAM and
lane multiplier on a fixed site, no regions). The fitter's microcode register
was not yet in this netlist.

## Result

| Seed | Analytic / annealing / routing (s) | Router iterations | core | ctrl | rx0 | rx1 | tx |
|---|---|---|---|---|---|---|---|
| 1 | 476 / 570 / 289 | 51 | 107.03 | 62.88 | 122.32 | 114.82 | 130.38 |
| 2 | 425 / 508 / 344 | 69 | 98.10 | 66.39 | 126.61 | 129.95 | 125.23 |
| 3 | 479 / 643 / 647 | 227 | 88.46 | 56.08 | 121.02 | 111.21 | 135.06 |
| 4 | 451 / 464 / 302 | 60 | 108.24 | 66.71 | 124.18 | 111.21 | 142.78 |

Frequencies are in MHz. For the first time all four seeds routed, and none
reported a hold violation. The machine ran other jobs at the same time, so
the analytic placement took about three times as long as in run 7. Seed 3's
router kept 1 to 10 overused wires from iteration 120 to 220, all in the tiles
at columns 32 and 33, rows 44 and 45, between the register unit's and the
fitter's block RAMs on EBR row 46. The same spot held the last overuse of the
static seeds in run 5.

| Half (rows) | LUT4, seed 1 | LUT4, seed 3 |
|---|---|---|
| upper (0 to 46) | 23,357 | 27,121 |
| lower (47 to 95) | 16,773 | 13,009 |

![placement of seed 1](pictures/pnr-08-seed1.png)

## Worst paths

| Seed | Clock | Path | Logic / routing (ns) |
|---|---|---|---|
| 1 | core | link 0 crossing flush, SDRAM A write DMA push, back into the link's frame stream | 1.29 / 8.05 |
| 4 | core | SDRAM A write DMA FIFO pointer, its ready, link 0 crossing fetch, (12,5) to (4,66) | 1.48 / 7.76 |
| 2 | core | SDRAM B reset copy at (124,64) to a controller register's LSR at (37,74) | 0.68 / 9.51 |
| 1, 3 | ctrl | fitter pc through the microcode decode | 2.38 / 13.53 |
| 1, 3, 4 | rx1 | receiver destination check flags into the link's qualification | 1.48 / 7.23 |

```
Info:   clk-to-q  0.40  0.40 Source u_core_rst[6].copy.copy_hold_TRELLIS_FF_Q.Q
Info:    routing  9.51  9.91 Net core_unit_rst[6] (124,64) -> (37,74)
Info:                          Sink u_sdram_b.core.ctrl.state_..._TRELLIS_FF_Q_1.LSR
Info: 0.68 ns logic, 9.51 ns routing
```

## Fixes that followed

* The frame stream between each link and its SDRAM channel now passes a
  two-word stream register whose ready comes from registers (commit 48ff6b8).
  The link's crossing sits by the PHY pins in bank 7 and the write DMA by its
  SDRAM pins, 40 to 60 rows apart.
* The fitter's microcode word is registered (commit 8b1077c).
* SDRAM B's pins lie in banks 3 and 6, on both sides of the fabric, so its
  logic spans the full width and one reset register cannot be near all of
  it. This path is taken up in run 9.
* The rx paths are in the receiver's frame checks, which the port's own timing
  work addresses.
