# Release 1.2 run

`make release` ran on commit 9a56f0a in a fresh clone of the repository with
an empty build folder, on the 15-core machine of the other runs. It started
the rate run and synthesis together, then the place and route, netlist,
fault and simulation groups side by side (scripts/release.py):

```
make release
```

| Step | Result on commit 9a56f0a | Wall time | Record |
|---|---|---|---|
| synth | PASS, `ldi.json` hash adaf3033 (synthesis folder `synth-4c7c95eddb70`) | 2.6 min | this record |
| pnr | PASS by its rule (committed seed and one other); seeds 6 and 8 meet every clock, seeds 1, 4 and 5 miss the core clock, seed 3 stopped by the stall rule, seeds 2 and 7 at the 100-minute limit; release bar not met | 102.7 min | runs/pnr-38-release-1.2.md |
| bit | PASS, committed seed 8, `ldi.bit` 1,380,360 bytes, revision 0x9a56f0a2 in block RAM and USERCODE | 0.2 min | this record |
| flash | PASS, `ldi_flash.bit` 1,380,364 bytes, revision check PASS | 0.6 min | this record |
| model | PASS, 25 cases | 3.9 min | this record |
| accept | PASS, 100.00 % of held-out points in all four runs, worst seam step 0.0080 px | 8.6 min | this record |
| top-all | PASS, 65 passed, 0 failed | 47.3 min | this record |
| coverage | FAIL at start: `TypeError: unsupported operand type(s) for +: 'function' and 'list'` | 0.0 min | below |
| netlist-smoke | PASS, 4 checks | 57.8 min | this record |
| four-state | FAIL in compilation: 6 Icarus errors on two lines of `sdram_test.sv` | 0.0 min | below |
| link-faults | PASS, 39 passed, 0 failed | 27.5 min | this record |
| sdram-faults | PASS, 17 passed and 33 passed, 0 failed | 9.5 min | this record |
| sdram-full-array | PASS | 20.0 min | this record |
| rate | PASS, 240,000 lines, 0 differing from the model | 231.2 min | this record |

The release ended with `release: FAIL: four-state coverage` after 231.2 min,
the rate run the longest step. Neither
failure reached the RTL: both runners stopped before they ran a case.

## The two runner failures

The coverage run appends its data file argument to each top-level case's
plusargs, and the `revision` case added in this release gives its plusargs
as a function, evaluated when the case starts. Commit 65ec0bd keeps such
plusargs a function. `scripts/release.py --only coverage` then ran from a
fresh clone of 65ec0bd, whose RTL is that of 9a56f0a:

```
coverage:   ctl         706 of    721 lines,  97.9 %
coverage:   fit         490 of    608 lines,  80.6 %
coverage:   mod          95 of     95 lines, 100.0 %
coverage:   sdram       764 of    766 lines,  99.7 %
coverage:   seq         267 of    281 lines,  95.0 %
coverage: RTL line coverage 4106 of 4275 lines, 96.05 %, target 90 %
  coverage        PASS        41.3 min
```

The four-state run compiles the whole top level under Icarus 13 after
rewriting the lines that Icarus rejects (KI-14). The board test added a
packed word indexed by a loop variable and an enum conditional without a
cast, so compilation stopped. Commit 19a8106 rewrites both. The run then
compiled, but the SDRAM scheduler's check of one command per cycle failed in
every cycle after reset: Icarus 13 evaluates `$countones` of a concatenation
wrongly inside an assertion (9 for six zero bits in a three-line test).
Commit a3b9853 writes the check as a sum of one-bit casts for Icarus, and
the run passed on the RTL of 9a56f0a:

```
RTL_DIR=<clone of 9a56f0a>/rtl python3 tests/gate/four_state.py --build <folder>
    PASS four_state (21 outputs known from 14.142 us)
1 passed, 0 failed
```

## Bitstream, flash and revision

```
revision: commit 9a56f0a20132, revision 0x9a56f0a2, flags 0
revision: build/pnr-0ce5b1865327/ldi.bit: 1,380,360 bytes, USERCODE 0x9a56f0a2
revision: block RAM at X22/Y82/EBR0 (init 119): revision 0x9a56f0a2, flags 0
revision: PASS: build/pnr-0ce5b1865327/ldi.bit carries commit 9a56f0a20132
revision: PASS: build/pnr-0ce5b1865327/ldi_flash.bit carries commit 9a56f0a20132
flash: build/pnr-0ce5b1865327/ldi_flash.bit is 1380364 bytes for slot 0 at 0x000000, slot 1 at 0x250000
```

At the 62 MHz quad read the flash image takes 44.7 ms to DONE (doc/pins.rst,
Configuration).

## Board test over the full array

The full-array run is on the SDRAM channel's own bench, because the whole
design simulates too slowly for 2^25 words per pass:

```
full: simulation took 1122 s, exit 0
full: phase 0 (data lines) 2115 cycles
full: phase 1 (address and bank lines) 413 cycles
full: phase 2 (array with pattern) 69862255 cycles
full: phase 3 (array with inverse) 69862260 cycles
full: PASS
```

## Fault scripts

The link suite's whole fault script ran for the first time with the netlist
crossing check, which catches the fault that release 1.1 missed (KI-22):

```
planting plain_cut_flop
PASS fault plain_cut_flop caught by: plain_crossings_synchronized
39 passed, 0 failed
```

## Top-level cases

All 65 cases of tests/top passed in one build, the ten bring-up cases among
them (`revision` 16 s, `sdram_test` 41 s, `sdram_test_cut` 71 s,
`mod_pattern` 81 s, `rx_delay` 223 s). The longest were `long_outage`
(598 s), `grid20` (391 s) and `grid16` (294 s).

## Rate run

The rate bench received stripe 21, fitted, armed and exposed its 240,000
lines while stripe 22 arrived in full on both links, and compared every
exposed line with a CRC that the reference model computed:

```
python3 tests/release/rate.py --lines 240000 --build build/release/rate
```

The build took 172 s and the simulation 13,600 s (554 ms of simulated time
at 40.8 us/s), 13,871 s in all. Its checks, excerpted:

```
rate:   ok   pixel rate at the modulator pins: 1.9200 Gpix/s (>= 1.9199 Gpix/s)
rate:   ok   lines checked by CRC against the model: 240000.0000 lines (= 240000)
rate:   ok   lines that differ from the model: 0.0000 lines (= 0)
rate:   ok   fill lead, channel A (least): 126.0000 lines (> 0 lines)
rate:   ok   fill request to last broadcast word, channel B (worst): 112.0000 cycles (< 256 cycles)
rate:   ok   payload rate link A, during the exposure: 954.5439 Mb/s (>= 954.0 Mb/s)
rate:   ok   payload rate link B, during the exposure: 954.4197 Mb/s (>= 954.0 Mb/s)
rate:   ok   SDRAM A written: 0.9545 Gb/s (>= 0.95 Gb/s)
rate:   ok   SDRAM A read: 1.0200 Gb/s (>= 1.019 Gb/s (68 words a line))
rate:   ok   SDRAM A cycles with a command: 53.0657 % (<= 70 %)
rate:   ok   exposure of 240,000 lines (240,000 line periods): 512.0000 ms (512.0 ms +- 0.1 %)
rate:   ok   turnaround of this run, next stripe's reception less the exposure: 35.1871 ms (35.2000 ms +- 0.1000 ms)
rate PASS
```

Every figure equals that of the release 1.1 run (runs/release-1.1.md), so
the board test, the pattern generator and the lookahead registers left the
stripe path's rate and timing as they were.

## CI

The CI run of commit bfac1e5 had failed after 461 s with a Python traceback
whose text was cut off, so its cause was not seen. One checkout that breaks
the suites of that commit is one owned by another user, where git refuses
to work and the suites that asked git for the repository root found no
sources. From commit 9a56f0a the suites take the root from their own path,
and the runners decode output with replacement. `.ci/run` then ran in fresh
clones owned by another user with an empty HOME: on commit 9a56f0a 709
passed, 0 failed, and on commit a83b377 725 passed, 0 failed in 7 min 42 s,
beside the release run and a full-size run.

## Second release run

Release 1.2 ran again on commit 3b5ef5c, with the fixed runners, and every
step passed there except the place and route on the release bar
(runs/release-1.2-second-run.md).
