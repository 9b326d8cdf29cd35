# Release 1.2, second release run

The first release run on commit 9a56f0a (runs/release-1.2.md) had two steps
fail in their runners. `make release` ran again on commit 3b5ef5c, which
holds the fixed runners, the divergence stop rule, the release bar in the
place and route (`PNR_BAR=1`) and the SDRAM and sequencer loop changes of
commit a83b377. It ran in a fresh clone with an empty build folder, on the
15-core machine of the other runs, beside full-size runs 41 to 44:

```
make release
```

| Step | Result on commit 3b5ef5c | Wall time |
|---|---|---|
| synth | PASS, `ldi.json` hash a67ea567 (synthesis folder `synth-6c74a8063922`), the netlist of run 40 | 2.6 min |
| pnr | FAIL on the release bar: seeds 1, 4 and 8 meet every clock with hold met (core +6.1, +2.5 and +1.6 %), seed 6 misses ctrl, seeds 2, 3, 5 and 7 stopped by the divergence rule; committed seed 1 | 31.1 min |
| bit | PASS, committed seed 1, `ldi.bit` 1,378,649 bytes, revision 0x3b5ef5cf in block RAM and USERCODE | 0.2 min |
| flash | PASS, `ldi_flash.bit` 1,378,653 bytes, revision check PASS | 0.3 min |
| model | PASS, 25 cases | 2.6 min |
| accept | PASS, 100.00 % of held-out points in all four runs, worst seam step 0.0080 px | 9.7 min |
| top-all | PASS, 65 passed, 0 failed | 51.0 min |
| coverage | PASS, 96.19 % (4,140 of 4,304 lines) | 33.3 min |
| netlist-smoke | PASS, 522 checks on the short-timer netlist and 4 on the release netlist | 60.9 min |
| four-state | PASS, 21 outputs known from 14.142 us | 0.9 min |
| link-faults | PASS, 39 passed, 0 failed, `plain_cut_flop` caught | 33.4 min |
| sdram-faults | PASS, 17 passed and 33 passed, 0 failed | 8.9 min |
| sdram-full-array | PASS | 26.3 min |
| rate | PASS, 240,000 lines, 0 differing from the model | 223.9 min |

The run ended with `release: FAIL: pnr` after 223.9 min, the rate run the
longest step. Every other step passed, both that failed in the first run
among them.

## Place and route

The netlist is the one that run 40 placed (runs/pnr-40-loop-levels.md), and
every seed gave the same result as there, seed for seed:

```
pnr_run: seed 1: PASS, core margin +6.1 %
pnr_run: seed 5: FAIL (stopped: router diverged at iteration 205: 212 wires overused, against 28 at iteration 122, after 29.3 min), core margin no figure
pnr_run: seed 6: FAIL, core margin +3.0 %
pnr_run: committed seed 1 (the most core margin among the passing seeds, core margin +6.1 %), written to build/pnr-5d9537c41d58/committed.txt
pnr_run: release bar NOT MET: 4 of 8 seeds routed (all of at least 8), 3 meet every clock (at least 6), committed seed core margin +6.1 % (at least 3 %)
```

The committed seed's configuration text is byte for byte that of run 40's
seed 1 (the same SHA-256), and so is the placement picture:

![placement of committed seed 1](pictures/pnr-40-seed1.png)

The step fails only on the bar (KI-25). The committed seed meets every clock
with hold met, and `make bit` and `make flash` packed it.

## Bitstream, flash and revision

```
revision: commit 3b5ef5cfc06e, revision 0x3b5ef5cf, flags 0
revision: build/pnr-5d9537c41d58/ldi.bit: 1,378,649 bytes, USERCODE 0x3b5ef5cf
revision: block RAM at X22/Y82/EBR0 (init 119): revision 0x3b5ef5cf, flags 0
revision: PASS: build/pnr-5d9537c41d58/ldi_flash.bit carries commit 3b5ef5cfc06e
flash: build/pnr-5d9537c41d58/ldi_flash.bit is 1378653 bytes for slot 0 at 0x000000, slot 1 at 0x250000
```

At the 62 MHz quad read the image takes 0.20 ms and 44.47 ms, 44.7 ms to
DONE (doc/pins.rst, Configuration).

## Simulation steps

The coverage and four-state steps, which stopped in their runners in the
first run, passed:

```
coverage:   eth         994 of   1010 lines,  98.4 %
coverage:   sdram       794 of    796 lines,  99.7 %
coverage: RTL line coverage 4140 of 4304 lines, 96.19 %, target 90 %
    PASS four_state (21 outputs known from 14.142 us)
```

All 65 top-level cases passed in one build. The longest were `grid20`
(697 s), `long_outage` (554 s) and `grid16` (549 s), and the bring-up cases
took 14 s (`revision`) to 231 s (`rx_delay`). The full-array board test on the
SDRAM channel's bench gave the phases of the first run (2,115, 413,
69,862,255 and 69,862,260 cycles).

## Rate run

```
rate:   ok   pixel rate at the modulator pins: 1.9200 Gpix/s (>= 1.9199 Gpix/s)
rate:   ok   lines that differ from the model: 0.0000 lines (= 0)
rate:   ok   payload rate link A, during the exposure: 954.5439 Mb/s (>= 954.0 Mb/s)
rate:   ok   payload rate link B, during the exposure: 954.4197 Mb/s (>= 954.0 Mb/s)
rate:   ok   SDRAM A written: 0.9545 Gb/s (>= 0.95 Gb/s)
rate:   ok   SDRAM B read: 1.0200 Gb/s (>= 1.019 Gb/s (68 words a line))
rate:   ok   fill lead, channel A (least): 126.0000 lines (> 0 lines)
rate:   ok   turnaround of this run, next stripe's reception less the exposure: 35.1871 ms (35.2000 ms +- 0.1000 ms)
rate PASS
```

The build took 101 s and the simulation 13,229 s (554 ms of simulated time at
41.9 us/s). Every figure equals that of the first run, so the loop changes
of commit a83b377 moved no cycle of the stripe path.

## Unchecked

The commits after 3b5ef5c change no RTL and no test that the release runs,
apart from the floorplan option `--spread-links`, which is off by default.
`.ci/run` passed on commit 7755375 (726 passed, 0 failed, 6 min 27 s, in a
fresh clone owned by another user with an empty HOME).
