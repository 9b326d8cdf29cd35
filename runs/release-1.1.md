# Release 1.1 run

`make release` ran on commit ed54671 in a fresh clone of the repository with
an empty build folder, on the 15-core machine of the other runs. It started
the rate run and synthesis together, then place and route, the netlist runs
and the simulation runs side by side (scripts/release.py):

```
make release
```

| Step | Result on commit ed54671 | Wall time | Record |
|---|---|---|---|
| synth | PASS, `ldi.json` hash 11d62f8d | 3.5 min | this record |
| pnr | PASS: all eight seeds routed, seeds 1, 2, 3, 4, 6 and 8 meet every clock with hold met, seeds 5 and 7 miss the core clock | 86.8 min | runs/pnr-34-release-1.1.md |
| bit | PASS, committed seed 2, `ldi.bit` 1,332,060 bytes | 0.1 min | runs/pnr-34-release-1.1.md |
| model | PASS, every one of the 25 cases gave the expected result | 3.0 min | this record |
| accept | PASS, 100.00 % of held-out points within 0.5 px in all four runs, worst seam step 0.0080 px | 14.3 min | this record |
| top-all | PASS, 55 passed, 0 failed | 48.9 min | this record |
| coverage | PASS, 95.72 % (3,686 of 3,851 lines), 55 cases passed | 38.9 min | this record |
| netlist-smoke | PASS, 4 checks | 75.7 min | this record |
| four-state | PASS, 21 outputs known from 14.142 us | 1.8 min | this record |
| rate | PASS, 240,000 lines, 0 differing from the model | 267.7 min | this record |

The release ends with `release: PASS` after 267.7 min, the rate run the longest step.

`make ci` is not a release step. It ran on the same commit in a second fresh
clone while the release ran: `627 passed, 0 failed`, the five planted faults
of tests/mutants.csv caught, 673 s of wall time. After it the link suite's
fault script ran whole in that clone:

```
sh tests/unit/eth/faults.sh
...
FAIL fault plain_cut_flop not caught by plain_* (exit 1, failing: netlist )
38 passed, 1 failed
```

It took 2,969 s and exits 1 on the one fault of known issue KI-22, whose
planted flop read_slang rejects, so that only the netlist build fails.

## Acceptance

Four acceptance runs, grids of 16 by 16 and 20 by 20 zones from 1,024
fiducials, on the PCB and fan-out panel profiles:

```
landed 100.00 % of 100000 held-out points (bar 95 %): PASS
worst seam step 0.0079 px (bar 0.25 px): PASS
landed 100.00 % of 100000 held-out points (bar 95 %): PASS
worst seam step 0.0079 px (bar 0.25 px): PASS
landed 100.00 % of 100000 held-out points (bar 95 %): PASS
worst seam step 0.0080 px (bar 0.25 px): PASS
landed 100.00 % of 100000 held-out points (bar 95 %): PASS
worst seam step 0.0080 px (bar 0.25 px): PASS
```

## Top-level cases

All 55 cases of tests/top passed in one build, among them the four PHY delay
cases (`phy_mdio_sequence`, `phy_strapped_wrong`, `phy_ignores_writes`,
`phy_power_cycle`), `all_locks_lost`, and `rx_window_early` and
`rx_window_late` with the 0.52 ns receive window. The longest were
`long_outage` (718 s), `grid20` (468 s) and `grid16` (364 s).

## Coverage

The 55 cases were run again with Verilator line coverage, three at a time,
and merged over the files of `rtl/`:

```
coverage:   blend       356 of    358 lines,  99.4 %
coverage:   clocks       44 of     44 lines, 100.0 %
coverage:   common      118 of    118 lines, 100.0 %
coverage:   ctl         559 of    573 lines,  97.6 %
coverage:   eth         931 of    946 lines,  98.4 %
coverage:   fit         490 of    608 lines,  80.6 %
coverage:   lane        199 of    199 lines, 100.0 %
coverage:   mod          49 of     49 lines, 100.0 %
coverage:   sdram       608 of    608 lines, 100.0 %
coverage:   seq         267 of    281 lines,  95.0 %
coverage:   top          65 of     67 lines,  97.0 %
coverage: RTL line coverage 3686 of 3851 lines, 95.72 %, target 90 %
```

The fitter stays the lowest unit, as in release 1.0 (runs/release-coverage.md).

## Netlist runs

The synthesized netlist passed its smoke case under Verilator
(`[300.000 us] PASS netlist_smoke (4 checks)`), and the four-state start-up
under Icarus gave `PASS four_state (21 outputs known from 14.142 us)`.

## Rate run

The rate bench received stripe 21 (its first 44,405 frames a link preloaded
into both SDRAM models, the last 64 sent on the wire), fitted, armed and
exposed its 240,000 lines while stripe 22 arrived in full on both links, and
compared every exposed line with a CRC that the reference model computed:

```
python3 tests/release/rate.py --lines 240000 --build build/release/rate
```

The case took 140 s to write, the build 142 s and the simulation 15,779 s
(554 ms of simulated time at 35.1 us/s), 16,062 s in all. Its checks,
excerpted:

```
rate:   ok   lines checked by CRC against the model: 240000.0000 lines (= 240000)
rate:   ok   lines that differ from the model: 0.0000 lines (= 0)
rate:   ok   pixel rate at the modulator pins: 1.9200 Gpix/s (>= 1.9199 Gpix/s)
rate:   ok   fill lead, channel A (least): 126.0000 lines (> 0 lines)
rate:   ok   fill request to last broadcast word, channel A (worst): 113.0000 cycles (< 256 cycles)
rate:   ok   fill lead, channel B (least): 126.0000 lines (> 0 lines)
rate:   ok   fill request to last broadcast word, channel B (worst): 112.0000 cycles (< 256 cycles)
rate:   ok   payload rate link A, during the exposure: 954.5439 Mb/s (>= 954.0 Mb/s)
rate:   ok   payload rate link B, during the exposure: 954.4197 Mb/s (>= 954.0 Mb/s)
rate:   ok   whole frame taken by SDRAM A (worst): 661.0000 cycles (< 1,476 cycles)
rate:   ok   SDRAM A written: 0.9545 Gb/s (>= 0.95 Gb/s)
rate:   ok   SDRAM A read: 1.0200 Gb/s (>= 1.019 Gb/s (68 words a line))
rate:   ok   SDRAM A cycles with a command: 53.0657 % (<= 70 %)
rate:   ok   SDRAM B written: 0.9544 Gb/s (>= 0.95 Gb/s)
rate:   ok   SDRAM B read: 1.0200 Gb/s (>= 1.019 Gb/s (68 words a line))
rate:   ok   exposure of 240,000 lines (240,000 line periods): 512.0000 ms (512.0 ms +- 0.1 %)
rate:   ok   turnaround of this run, next stripe's reception less the exposure: 35.1871 ms (35.2000 ms +- 0.1000 ms)
rate PASS
```

Both SDRAM models held the 240,000 lines of stripe 22 in buffer 1 at the
end. Every figure equals that of the release 1.0 run (runs/release-rate.md)
except channel B's worst fill request to last broadcast word, 112 cycles here
against 110 there, with the limit at 256.
