# Release run 2: RTL line coverage

Every top-level case was built with Verilator line coverage and run on the RTL
of commit 45f8972, two cases at a time because the rate run was being built on
the third core. The data of the 39 cases that reach the RTL were merged with
`verilator_coverage`, and only the files of `rtl/` were counted.

```
python3 tests/release/coverage.py --jobs 2
python3 tests/release/coverage.py --merge-only
```

The first command used the runner of commit ce41ba8, which ran the cases and
merged them. The second merged the same data again with the runner of commit
761d539, which lists the files without coverage points with their reason
instead of failing on them. The build took 164 s and the 40 cases 2,492 s
(41.5 minutes). The longest case was `long_outage` at 1,001 s.

## Result

RTL line coverage is 94.23 % (3,023 of 3,208 lines with a coverage point),
against a target of 90 %. The run ends with `coverage PASS`.

| Unit | Lines covered | Lines with a point | Coverage |
|---|---|---|---|
| blend | 318 | 331 | 96.1 % |
| clocks | 44 | 44 | 100.0 % |
| common | 81 | 81 | 100.0 % |
| ctl | 471 | 496 | 95.0 % |
| eth | 718 | 733 | 98.0 % |
| fit | 480 | 598 | 80.3 % |
| lane | 159 | 159 | 100.0 % |
| mod | 43 | 43 | 100.0 % |
| sdram | 425 | 425 | 100.0 % |
| seq | 239 | 253 | 94.5 % |
| top (`ldi_top.sv`) | 45 | 45 | 100.0 % |
| **all** | **3,023** | **3,208** | **94.23 %** |

Of the 40 cases, 38 passed. `reset_rx0` and `reset_rx1` failed on the frame
count of known issue KI-3, as they do without coverage:

```
FAIL reset_rx0: link A counts 124 frames (accepted 56, fcs 0, unqual 1, nostripe 0, ahead 35, behind 0, cut 1, register 31), the PHY sent 125
FAIL reset_rx1: link B counts 93 frames (accepted 56, fcs 0, unqual 0, nostripe 0, ahead 35, behind 0, cut 1, register 1), the PHY sent 94
```

Both still ran to their end and wrote their data, so their lines are counted.

## Uncovered lines

The 185 uncovered lines fall into the groups below. `uncovered.txt` in the
build folder lists each of them with its text.

| Unit, file | Lines | Group and reason |
|---|---|---|
| fit, `fit_unit.sv` 361 to 485 | 109 | The microcode function that `assign uop = microcode(pc)` reads. Every accepted fit steps through all of its items except the default, because the coefficients equal `coef.hex`. Verilator 5.046 counts case items inside a function as never run (shown below), so these lines are a tool artefact. |
| fit, `fit_unit.sv` 164 to 200 | 6 | Register bus answers with status 1 for an address that is neither in the fiducial table nor a coefficient read, and with status 2 when a fit starts between taking a fiducial or coefficient request and its data cycle. The busy answers that `meet_read_in_fit` checks come from the request check before them. |
| fit, `fit_unit.sv` 811, 812, 874 | 3 | The default of the fit state machine, which no state reaches, and a rejection with code 3 because a quotient is too wide. `window_limit` rejects at the corner test instead. |
| ctl, `ctl_unit.sv` 332 to 341 | 5 | Refusals of `OPEN` with the core held in reset, of `OPEN` during a drain or pick, and of `ARM` with the core in reset, while sequencing, or outside the grid. No case sends these commands in those states. |
| ctl, `ctl_unit.sv` 507 to 510, 539 | 5 | Writes to `MAC_HI`, `MAC_LO` and `TEST`, and the default of the bus state. No case writes these registers. |
| ctl, `ctl_unit.sv` 605, 606 | 2 | The `CLEAR_COUNTERS` command, which no case sends. |
| ctl, `ctl_unit.sv` 618 to 624 | 7 | `ABORT` while an `ARM` is being sequenced. No case sends `ABORT`. |
| ctl, `ctl_unit.sv` 644 to 646, 656 | 4 | `CLOSE` with no stripe receiving, and a drain that waits for an rx domain held in reset longer than the drain limit. |
| ctl, `supervisor.sv` 301, 313 | 2 | The failure bits for a stopped core clock with its lock held, and for the modulator not ready. No case stops the core clock alone or lowers `ready`. |
| seq, `line_seq.sv` 371 to 375 | 5 | An underrun decided at line 1, when the trigger comes before the window of line 1 is filled. The trigger waits for ARMED, so this needs a slow fill in priming, which no case forces. |
| seq, `line_seq.sv` 434, 439 to 446 | 9 | The default state, and the stop by `ABORT` or by the modulator not ready during a stripe. No case sends `ABORT` or lowers `ready`. |
| blend, `blend_unit.sv` 426 to 436 | 11 | Stepping the zone row back up. Every case starts a stripe at or below the blender's current row. |
| blend, `blend_unit.sv` 522, 523 | 2 | The default of the line state machine. |
| eth, `eth_rx.sv` 124 to 130 | 5 | A preamble that ends without an SFD, or with RX_DV low, on a qualified port. `link_100m` sends such bursts only to the unqualified port. |
| eth, `eth_rx.sv` 331, 332, 338 and `link_regs.sv` 91 | 4 | Frames to another MAC address, a bad format, and a sequence number behind EXPECT (`DROP_BEHIND`). No case sends a duplicate or a foreign frame to the top level. |
| eth, `reg_unit.sv` 287 to 372 | 6 | A register frame whose range leaves a block, the drain of its remaining words, and a reply while the tx side is in reset. |

Without the microcode artefact the figure would be 97.6 % (3,132 of 3,208).
The figure above is the one that `verilator_coverage` gives, and it is the one
judged against the target.

The tool artefact was shown on `tests/release/function_case.sv`, whose
function decodes each of the four values of its input once, read by a
continuous assignment and by an `always_comb` block. Both print the right
value for every input, and the lcov data gives the function's first lines a
count of 2 and each of its four case items a count of 0:

```
verilator --binary --coverage-line -Mdir build/release/function_case/obj tests/release/function_case.sv
build/release/function_case/obj/Vfunction_case +verilator+coverage+file+build/release/function_case/run.dat
verilator_coverage --write-info build/release/function_case/run.info build/release/function_case/run.dat
DA:9,2 DA:10,2 DA:11,0 DA:12,0 DA:13,0 DA:14,0
```

## Files without coverage points

Line coverage counts blocks of procedural code, so these files of
`rtl/files.f` carry no point and are not part of the figure:

| File | Reason |
|---|---|
| `rtl/common/cdc_pulse.sv` | no other RTL file instantiates `cdc_pulse`, so it is not part of `ldi_top` |
| `rtl/common/cdc_unit_reset.sv`, `rtl/eth/eth_port.sv`, `rtl/eth/eth_rgmii_tx.sv`, `rtl/sdram/sdram_chan.sv`, `rtl/sdram/sdram_io.sv`, `rtl/lane/lane_multiply.sv` | instances and assignments only |
| `rtl/eth/eth_pkg.sv` | a package, whose function is counted where it is called |

Continuous assignments are not measured by line coverage. Toggle coverage was
not run.

## Checks seen to fail

| Bad input | Output |
|---|---|
| `--merge-only --target 99` on the same data | `FAIL coverage 94.23 % is below 99 %`, `coverage FAIL` |
| `link_drop.dat` moved out of the data folder, `--merge-only` | `FAIL case link_drop wrote no coverage data`, `coverage FAIL` (94.17 % without it) |

The rule that fails a file with procedural code in an instantiated module and
no point was not seen to fail, because no such file was at hand to plant.

## Run on the RTL of commit d7bd65f

The run was repeated on the RTL of commit d7bd65f, two cases at a time beside
other runs:

```
make coverage COVERAGE_JOBS=2
```

All 44 cases ran in 2,458 s (40 min 59 s with the build); 43 passed and
`reset_ctrl` failed two checks, as in the all-cases run (known issue KI-16).
The runner merged 43 data files and counted only the files of `rtl/`:

| Unit | Lines covered | Lines with a point | Coverage |
|---|---|---|---|
| blend | 334 | 336 | 99.4 % |
| clocks | 44 | 44 | 100.0 % |
| common | 108 | 108 | 100.0 % |
| ctl | 517 | 533 | 97.0 % |
| eth | 839 | 853 | 98.4 % |
| fit | 490 | 608 | 80.6 % |
| lane | 197 | 197 | 100.0 % |
| mod | 43 | 43 | 100.0 % |
| sdram | 501 | 501 | 100.0 % |
| seq | 249 | 263 | 94.7 % |
| top | 47 | 49 | 95.9 % |

RTL line coverage is 95.30 % (3,369 of 3,535 lines with a coverage point),
against a target of 90 %, and the run ends with `coverage PASS`. Eight files
have no coverage point (only assignments, instances or declarations, or, for
`cdc_pulse.sv`, no instance), and the runner lists each with its reason.

## Run on the RTL of commit bdb1d26

The run was repeated on the RTL of commit bdb1d26, the RTL that full-size run
23 placed, beside the other release runs.

```
make coverage COVERAGE_BUILD=build/release/coverage-bdb1d26
```

It took 1,654 s for the cases (27 min 34 s in all). 43 of the 44 cases
passed; `reset_ctrl` failed 2 of its 1,250 checks as listed in the known
issues. The runner merged 43 data files.

| Unit | Lines covered | Lines with a point | Coverage |
|---|---|---|---|
| blend | 336 | 338 | 99.4 % |
| clocks | 44 | 44 | 100.0 % |
| common | 108 | 108 | 100.0 % |
| ctl | 517 | 533 | 97.0 % |
| eth | 852 | 866 | 98.4 % |
| fit | 490 | 608 | 80.6 % |
| lane | 199 | 199 | 100.0 % |
| mod | 49 | 49 | 100.0 % |
| sdram | 530 | 530 | 100.0 % |
| seq | 251 | 265 | 94.7 % |
| top | 65 | 67 | 97.0 % |

RTL line coverage is 95.40 % (3,441 of 3,607 lines), and the run ends with
`coverage PASS`.

## Release on commit 7288beb

`make release` from a clean checkout ran the coverage step on commit 7288beb,
which adds the read queue's heads and the blender's job select copies:

```
coverage: RTL line coverage 3565 of 3731 lines, 95.55 %, target 90 %
coverage: wall time 2115 s
coverage PASS
```

## Release on commit c448786

`make release` from a clean checkout ran the coverage step on commit c448786,
whose RTL is that of commit b13c288:

```
coverage: RTL line coverage 3565 of 3731 lines, 95.55 %, target 90 %
coverage: wall time 1927 s
coverage PASS
```
