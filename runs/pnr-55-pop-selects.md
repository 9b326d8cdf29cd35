# Full-size place and route 55: the SDRAM pops after the formed head words

Run 55 placed the netlist of commit c4beba9 (`ldi.json` hash f294c7db) from
a clean clone with the default floorplan. Against run 54 the netlist has the
first busy record's own path to the register unit (commit f63daf8) and the
SDRAM channels' next head words formed before the registered pops pick them
(commits c3e5702 and adca106), which cost 530 LUT4 for both channels. Every
core miss of run 54 ran from a pop register through the board test's
`follow()` or the read DMA's increment into the DMA heads.

```
make pnr PNR_BAR=1
```

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Time | Verdict |
|---|---|---|---|---|---|---|---|---|---|
| 1 | | | | | | | | 27.6 min | FAIL (rip-up stopped at iteration 190, 5 arcs under their slack) |
| 2 | 118.22 | 69.65 | 133.07 | 133.23 | 153.26 | -1.5 % | 0 | 25.2 min | FAIL (core) |
| 3 | 118.89 | 68.39 | 125.36 | 135.56 | 157.23 | -0.9 % | 0 | 28.4 min | FAIL (core) |
| 4 | 122.71 | 63.86 | 126.53 | 127.26 | 137.74 | +2.3 % | 0 | 25.3 min | PASS |
| 5 | 121.65 | 60.10 | 125.22 | 140.67 | 133.71 | +1.4 % | 0 | 25.0 min | PASS |
| 6 | 122.79 | 65.95 | 131.77 | 125.36 | 149.97 | +2.3 % | 0 | 25.1 min | PASS |
| 7 | 120.45 | 66.99 | 126.01 | 136.99 | 159.18 | +0.4 % | 0 | 28.1 min | PASS |
| 8 | | | | | | | | 25.8 min | FAIL (diverged at iteration 78, 438 wires overused) |

```
pnr_run: committed seed 4 (the most core margin among the passing seeds, core margin +2.3 %)
pnr_run: release bar NOT MET: 6 of 8 seeds routed (all of at least 8), 4 meet every clock (at least 6), committed seed core margin +2.3 % (at least 3 %)
```

No path from a pop register is the worst of any seed. The misses moved to
other registers of the board test and of SDRAM B, read with
`scripts/sta_paths.py`:

| Seed | Worst core path | Levels | Routing (longest net) |
|---|---|---|---|
| 2 | board test `test_phase` to write DMA head 0 | 6 | 6.98 ns (2.77 ns) |
| 3 | read DMA `seen_valid` to the controller's run flag | 7 | 6.76 ns (2.56 ns) |
| 3 | `keep_content` copy to the bank command register | 9 | 6.36 ns |
| 7 | board test `test_running` (the DMAs' load select) to write DMA head 0 | 2 | 7.42 ns (6.69 ns) |

The phase register also started the worst SDRAM path of seeds 5 and 6. SDRAM
B's logic spreads over rows 38 to 80 (its controller at rows 72 to 80 by
the pins, its write DMA and board test up to row 38), against rows 3 to 19
for SDRAM A. The rx clocks lost margin: rx0 reached 125.22 MHz on seed 5,
on a path from the new handshake's unit reset register, which synthesis had
merged with the register crossing's, through that crossing's write pointer.

![placement of seed 4](pictures/pnr-55-seed4.png)

Seed 4's report, excerpted from its summary:

```
| core | clk_core | 120.00 | 122.71 | PASS |
| ctrl | clk_ctrl | 60.00 | 63.86 | PASS |
| DP16KD | 131 | 208 |
| TRELLIS_COMB | 47243 | 83640 |
| TRELLIS_FF | 44300 | 83640 |
```

## Fix

Commit cb1d36f resets the handshake's source side from the receiver's own
reset copy, so its registers stay apart from the register crossing's.
Commit 595d801 gives the board test three copies of its phase, one per
next-word form, and one copy of its running flag per DMA, each loaded with
the same next value and reset as its register (run 56).
