# Fitter, coefficient store and seam blender out of context

The fitter (`fit_unit`, ctrl clock), the coefficient store (`coef_store`, both
clocks) and the seam blender (`blend_unit`, core clock) are placed and routed
on their own. Each is timed a third above its clock, so the ctrl logic aims at
80 MHz and the core logic at 160 MHz. The fitter and store figures below come
from the RTL of commit 5bb8450, which registers the microcode word, built with
the scripts of commit cc792b4. The blender was not rebuilt since its own
record, and its figures are repeated from that run.

## Flow

You can repeat the fitter and store runs with `tests/unit/fit/ooc.sh`. It
writes into `build/fit/ooc/`, runs the two seeds of a build side by side and
fails when a clock misses its target or a log or report lacks a figure. Each
seed is judged by `tests/unit/ctl/ooc_report.py`.

| Stage | Command |
|---|---|
| Synthesis | yosys 0.69, `read_slang` with the tops in `tests/unit/fit/ooc_top.sv`, `synth_ecp5`, `copy_hold` kept as in the full-size build |
| Place and route | nextpnr-ecp5 0.11.1, `--85k --package CABGA381 --speed 8 --out-of-context --placer static --threads 1 --seed 1` (and `--seed 2`), `--detailed-timing-report` |
| Clock targets | a pre-pack script with `ctx.addClock` for every clock net |

The tops give each unit what it sees in the full-size build. The fitter takes
its reset from a `reset_copy` register, so that the reset net is placed and
timed. Every port of the store is registered on its own clock, so that its
block RAM paths start and end at flip-flops, and its five block RAMs are given
the sites of the full-size floorplan (row 46, blocks 21 to 25).

The static placer did not converge on the store. Its density penalty grew by
one every iteration, to 986 after 1,300 iterations with free block RAMs and to
489 after 724 iterations with fixed sites, and both runs were stopped. The
store is therefore placed with `--placer heap`.

## Blender with job select copies (commit 98f4ed6)

The blender's job registers load from four copies of their three selects
(`fanout_copy` in the full-size build). `tests/unit/blend/ooc.sh` on commit
98f4ed6, whose synthesis merges the copies because it does not keep them:

```
ooc: blend_unit LUT4 1135 CCU2C 620 TRELLIS_FF 2967 EBR 0
ooc: blend_unit seed 1: 201.21 MHz, PASS at 160 MHz
ooc: blend_unit seed 2: 184.23 MHz, PASS at 160 MHz
ooc: PASS
```

## Results

| Unit | Seed | LUT4 | FF | EBR | MULT18X18D | Clock | Fmax (MHz) | Target (MHz) |
|---|---|---|---|---|---|---|---|---|
| `fit_unit` | 1 | 6,850 | 3,411 | 5 | 11 | ctrl | 98.35 | 80 |
| `fit_unit` | 2 | 6,850 | 3,411 | 5 | 11 | ctrl | 94.38 | 80 |
| `coef_store` | 1 | 0 | 261 | 5 | 0 | ctrl, core | 202.02, 192.60 | 80, 160 |
| `coef_store` | 2 | 0 | 261 | 5 | 0 | ctrl, core | 200.36, 191.28 | 80, 160 |
| `blend_unit` | 1 | 3,482 | 2,922 | 0 | 7 | core | 174.31 | 160 |
| `blend_unit` | 2 | 3,482 | 2,922 | 0 | 7 | core | 175.93 | 160 |

LUT4 is the placer's total, which counts the carry cells and the distributed
RAM. Before packing, yosys reported 3,854 LUT4, 1,210 CCU2C and 96
TRELLIS_DPR16X4 for the fitter. The fitter's five EBRs are the fiducial table
(four) and the member list (one). The store's five EBRs hold 1,024 words of 80
bits, and its 261 flip-flops are the port registers of the top.

The worst fitter path of both seeds now runs from `resid_bound` through the
residual comparison into the reject logic (10.17 ns into `fit_detail` on seed
1, 10.60 ns into `uop` on seed 2). The store is limited by the block RAM
clock-to-output time into the port register.

## Microcode register

In the full-size runs the ctrl clock reached only 54.46 to 68.89 MHz. In one of
them the worst path ran from the fitter's program counter through the
combinational microcode decode (`uop = microcode(pc)`) into the range flag of
the divider. The out-of-context build of the RTL before the change (commit
45f8972) showed the same kind of path, from `pc` through the decode into the
load select and the operand select:

```
Info:   clk-to-q  0.40  0.40 Source fit.pc_TRELLIS_FF_Q_1.Q
Info:    routing  1.12  6.65 Net fit.uop[3] (72,62) -> (80,63)
Info:      setup  0.00 11.52 Source fit.reg_write_data_TRELLIS_FF_Q_43.M
Info: Max frequency for clock 'clk': 86.78 MHz (PASS at 80.00 MHz)
```

The word of the current `pc` is now held in the register `uop`. A second
counter `next_pc` holds `pc + 1`, and the word for it is looked up one cycle
ahead into `next_uop`. A step takes `next_uop`, and a jump to the INIT, SOLVE
or RESIDUAL program takes the constant word of its target. Because every
operation takes at least two cycles, `pc` never moves on two cycles in a row,
so `next_uop` is always current when it is taken. No path now starts at `pc`
and passes through the decode.

The fit testbench compares `uop` with the decode of `pc` on every cycle that
the sequencer executes microcode. A copy of the RTL in which a jump takes
`next_uop` instead of its target's word failed all 24 quick cases, and on the
case `panel 2x5 large pitch` only this comparison caught it.

| Netlist | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| 45f8972, decode from `pc` | 86.78 MHz | 86.10 MHz | `pc` through the decode into `reg_write_data` and `operand_b` |
| 5bb8450, registered microcode word | 98.35 MHz | 94.38 MHz | `resid_bound` through the residual test into the reject logic |

The first row was run by hand with the same commands on the RTL of commit
45f8972. The register adds 68 flip-flops and changes no result and no
cycle. The fit suite and the fitter and blender suite give the same cycle
counts before and after:

| Case | Zones | Fiducials | Cycles | Time at 60 MHz |
|---|---|---|---|---|
| fit suite, panel 16x16 | 16 x 16 | 1,024 | 509,807 | 8.50 ms |
| fit suite, panel 20x20 | 20 x 20 | 1,024 | 736,287 | 12.27 ms |
| fitter and blender suite, `panel16` | 16 x 16 | 1,024 | 509,863 | 8.50 ms |
| fitter and blender suite, `panel20` | 20 x 20 | 1,024 | 736,377 | 12.27 ms |

The fit time in the Raster engine specification (section Derivations) comes
from `panel16` and `panel20`, so it stands. Every zone scans the whole table at
one fiducial a cycle, so 1,024 of the 1,841 cycles of a zone on the 20 x 20
grid are the scan.

## Reset fan-out

Out of context the fitter takes its reset from its own `reset_copy` register,
as in the top level. That net reaches 67 set/reset pins, and its slowest
routed branch is 1.99 ns on seed 1 and 2.17 ns on seed 2, against a period of
12.5 ns. To see the worst path that starts at the reset, the build
`fit_unit_reset` clocks the reset copy from a clock net of its own, so that
nextpnr reports its paths apart:

| Build | Seed | Worst path from the reset copy | Period | Fitter Fmax |
|---|---|---|---|---|
| `fit_unit_reset` | 1 | 4.94 ns, into a `coef_x` enable | 12.50 ns | 92.00 MHz |
| `fit_unit_reset` | 2 | 5.05 ns, into a `uop` reset pin | 12.50 ns | 96.09 MHz |

The worst path from the reset uses less than half the period, so the reset does
not set a path in the fitter. The store has no reset. The other set/reset nets
that the report lists for the fitter are not resets. A `uop` select bit zeroes
the upper bits of the second operand (85 pins), and a digit select of the
multiplier zeroes the low bits of its shifted sum (36 pins). Neither starts a
critical path.

## Earlier timing closure

The first fitter run reached 62.08 MHz, with the worst path from the program
counter through the decode and the register-file read into the operand
absolute value of the multiplier (16.11 ns). The register-file outputs were
then registered, and an operation that reads them waits one cycle after the
program counter moves. The quotient sign and the divider start came next, so
the quotient was registered, and the divider latches its inputs one cycle
before it forms the dividend.

The first blender runs reached 93.26 MHz and 91.93 MHz. The setup step chained
an adder, a comparison and the lane table write (10.72 ns from `column_lo`).
The column walk, the row walk and the line preparation now compare registered
zone edges in one cycle and act in the next. The lane jobs read the lane table
a cycle before the column tables, and the final shift and add have a stage
each. Each multiplier then got its own copy of its operands, because yosys does
not use the multiplier's input registers.

| Unit | Step | Seed 1 | Seed 2 |
|------|------|--------|--------|
| `fit_unit` | first run | 62.08 MHz | not run |
| `fit_unit` | registered operands | 74.51 MHz | not run |
| `fit_unit` | registered quotient, latched divider inputs | 92.36 MHz | 86.72 MHz |
| `fit_unit` | dead signals removed | 83.38 MHz | 87.18 MHz |
| `blend_unit` | first run | 93.26 MHz | 91.93 MHz |
| `blend_unit` | two-cycle setup steps | 134.86 MHz | not run |
| `blend_unit` | two-cycle row walk, pick stage, split shift | 169.18 MHz | 151.63 MHz |
| `blend_unit` | operand copy per multiplier | 174.31 MHz | 175.93 MHz |
| `blend_unit` | start held during the lane setup (commit f099cf5) | 164.31 MHz | 172.24 MHz |

These fitter runs had no reset copy in front of the unit, so they differ
slightly from the runs above.

The last row was run with `tests/unit/blend/ooc.sh 1 2`, which builds the
blender with the flow above and places both seeds side by side with
`--threads 1`. Yosys reported 1,665 LUT4, 682 CCU2C and 2,923 TRELLIS_FF
before packing. Seed 1 now ends in the row walk (6.09 ns from `row` through
the compare `row + 1 < ny` into `row_lower`, 3.96 ns of it routing), and seed 2 in a
multiplier of the job pipeline (5.81 ns). Both still meet 160 MHz, seed 1 by
0.16 ns. The script was seen to fail on a copy of the blender with a syntax
error (`BLEND_ROOT`), where it stopped with `ooc: blend_unit FAIL, synthesis`.

Over the 17 blender cases the stripe setup took at most 55 core cycles after
`stripe_setup`, and a line took at most 137 cycles from `blend_start` to
`blend_done` against the 256 allowed.

## Tests

| Command | Result |
|---|---|
| `python3 scripts/run_tests.py --build build/test --only fit fit_spec --jobs 1` | fit 26 passed, fit_spec 18 passed, 0 failed |
| `python3 tests/top/run.py full_seams --jobs 1` | 1 passed, 0 failed |
| `make lint` | clean |
| `python3 tests/unit/fit/run.py --quick --rtl <copy with a jump that takes next_uop>` | 0 passed, 24 failed, as intended |
| `tests/unit/fit/ooc.sh` | 6 passed, 0 failed |

The report script was seen to fail on a target above the achieved Fmax
(`--target clk=100`), on a log cut short before the end of nextpnr, on a clock
without a target and on a report without net timings.

The blender tests and the fault table of the first record were not rerun.

## Not checked

The blender was not rebuilt. The store was placed with the heap placer, not
the static one. The ctrl clock of the full-size build was not rerun with the
registered microcode word, so its gain there is not shown. Out of context,
port-to-register paths are not timed, which leaves the bus inputs of the
fitter and the store's address inputs to the full-size build.

## Seam blender after the full-size runs 14 to 16

The blender now registers the coefficient store's word and its lane table
reads before the job multiplexer, starts its setup from a registered
`stripe_setup` with one adder per edge, steps a zone row from a registered
step, keeps its multiplier registers in the DSP blocks (98bf320, dd93824) and
keeps the reset and `stripe_setup` out of its data register enables
(d7a1671). `tests/unit/blend/ooc.sh` on the RTL of commit d3669d5:

| Design | LUT4 | CCU2C | TRELLIS_FF | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| `blend_unit` | 1,296 | 620 | 2,965 | 7 | 191.20 MHz | 192.34 MHz |

Both seeds pass 160 MHz (164.31 and 172.24 MHz before these changes).

## Seam blender after the full-size runs 19 to 21

The blender now loads its descriptor outputs (22a6785) and its job data
(5516a6a) without the reset in their enables. `tests/unit/blend/ooc.sh 1 2`
on the RTL of commit 5516a6a, which the blender has not changed since:

| Design | LUT4 | CCU2C | TRELLIS_FF | MULT18X18D | Seed 1 | Seed 2 |
|---|---|---|---|---|---|---|
| `blend_unit` | 1,301 | 620 | 2,965 | 7 | 195.12 MHz | 200.32 MHz |

Both seeds pass 160 MHz.
