# Fitter, coefficient store and seam blender out of context

The fitter (`fit_unit`, ctrl clock), the seam blender (`blend_unit`, core clock)
and the coefficient store (`coef_store`, both clocks) were synthesized and placed
and routed on their own. The fitter is timed at 80 MHz and the blender at
160 MHz, so each keeps a third in hand over its 60 MHz or 120 MHz clock. Every
unit was run with two seeds.

## Flow

The commands below were run from `build/fit/`, with `TMPDIR=/tmp`.

```
yosys -p "read_slang fit_mac.sv fit_div.sv fit_unit.sv; synth_ecp5 -top fit_unit -json fit.json"
yosys -p "read_slang blend_unit.sv; synth_ecp5 -top blend_unit -json blend.json"
yosys -p "read_slang coef_store.sv; synth_ecp5 -top coef_store -json store.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 80 \
  --placer static --threads 1 --seed 1 --json fit.json --report fit_s1.rpt.json
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 160 \
  --placer static --threads 1 --seed 1 --json blend.json --report blend_s1.rpt.json
```

Seed 2 used the same commands with `--seed 2`. The unit tests were run with
`tests/unit/fit/run.py` and `tests/unit/blend/run.py`.

## Results

| Unit | Seed | LUT4 | FF | EBR | MULT18X18D | Fmax | Target |
|------|------|------|----|-----|------------|------|--------|
| fit_unit | 1 | 6,770 | 3,342 | 5 | 11 | 83.38 MHz | 80 MHz |
| fit_unit | 2 | 6,770 | 3,342 | 5 | 11 | 87.18 MHz | 80 MHz |
| blend_unit | 1 | 3,482 | 2,922 | 0 | 7 | 174.31 MHz | 160 MHz |
| blend_unit | 2 | 3,482 | 2,922 | 0 | 7 | 175.93 MHz | 160 MHz |
| coef_store | 1 | 0 | 0 | 5 | 0 | no register path | 160 MHz |

LUT4 is the placer's total, which counts the carry cells and the distributed RAM.
Before packing, yosys reported 3,772 LUT4, 1,211 CCU2C and 96 TRELLIS_DPR16X4 for
the fitter, and 1,584 LUT4, 682 CCU2C and 89 TRELLIS_DPR16X4 for the blender. The
fitter's five EBRs are the fiducial table (four) and the member list (one). The
store's five EBRs hold 1,024 words of 80 bits.

## Timing closure

The first fitter run reached 62.08 MHz. The worst path ran from the program
counter through the microcode decode and the register-file read into the
operand absolute value of the multiplier (16.11 ns). The register-file outputs
are now registered, and an operation that reads them waits one cycle after the
program counter moves. Two further paths then set the limit: the sign of the
divider's quotient on its way to the register file, and the divider's start,
which shifted and added the dividend in the same cycle as the operand select
(13.39 ns). The quotient is now registered, and the divider latches its inputs
one cycle before it forms the dividend. The final netlist, which differs only
by removed dead signals, reached 83.38 MHz and 87.18 MHz. Its worst path now
runs from the program counter through the load select into the register-file
write data (11.99 ns), so the margin over 80 MHz is small.

The first blender runs reached 93.26 MHz and 91.93 MHz. The setup step chained
an adder, a comparison and the lane table write (10.72 ns from `column_lo`).
The column walk, the row walk and the line preparation now compare registered
zone edges in one cycle and act in the next, the lane jobs read the lane table
a cycle before the column tables, and the final shift and add have a stage
each. The path was then the multiplier itself:

```
Info:      logic  3.07  4.73 Source job_d1_MULT18X18D_B9.P20
Info:    routing  1.18  5.91 Net job_d1_MULT18X18D_B9_P9[20] (62,58) -> (62,62)
```

Seed 2 missed 160 MHz (151.63 MHz, 6.60 ns from `job_d0` into a multiplier).
Each multiplier now gets its own copy of its operands, because yosys does not
use the multiplier's input registers.

| Unit | Step | Seed 1 | Seed 2 |
|------|------|--------|--------|
| fit_unit | first run | 62.08 MHz | not run |
| fit_unit | registered operands | 74.51 MHz | not run |
| fit_unit | registered quotient, latched divider inputs | 92.36 MHz | 86.72 MHz |
| fit_unit | final netlist, dead signals removed | 83.38 MHz | 87.18 MHz |
| blend_unit | first run | 93.26 MHz | 91.93 MHz |
| blend_unit | two-cycle setup steps | 134.86 MHz | not run |
| blend_unit | two-cycle row walk, pick stage, split shift | 169.18 MHz | 151.63 MHz |
| blend_unit | operand copy per multiplier | 174.31 MHz | 175.93 MHz |

## Fit time

| Grid | Fiducials | Cycles | Time at 60 MHz |
|------|-----------|--------|----------------|
| 16 x 16 | 1,024 | 509,807 | 8.50 ms |
| 20 x 20 | 1,024 | 736,287 | 12.27 ms |

Every zone scans the whole table at one fiducial a cycle, so 1,024 of the
1,841 cycles a zone on the 20 x 20 grid are the scan. The solve, the window
test and the residual pass over the zone's members take the rest.

## Blend time

Over the 17 blender cases the stripe setup took at most 55 core cycles after
`stripe_setup`, and a line took at most 137 cycles from `blend_start` to
`blend_done` against the 256 allowed. The longest line was one whose zone row
is several rows away from the previous line's.

## Tests

| Run | Result |
|-----|--------|
| `tests/unit/fit/run.py` | 26 passed, 0 failed |
| `tests/unit/blend/run.py` | 17 passed, 0 failed |
| `tests/unit/fit/run.py --quick --plant` | 0 passed, 24 failed, as intended |
| `tests/unit/blend/run.py --plant` | 0 passed, 17 failed, as intended |

The fitter was also run on copies of its RTL with one fault each (`--rtl`), and
the blender likewise. Every fault was caught, but two only after a case was
added for it.

| Fault | Caught by |
|-------|-----------|
| rdiv without the rounding term | 12 cases |
| degenerate test with 2^9 in place of 2^10 | degenerate threshold, accepted (case added) |
| residual test blind to negative residuals | panel 2x5 large pitch |
| corner test blind to negative values | corner below -64 px (case added) |
| blend weight shift b+2 in place of b+1 | 15 of 17 cases |
| lane end one column short | lane end on the right band edge |

## Not checked

The store was not timed, because out of context every path starts or ends at a
port. The static placer did not finish on the store alone within seven
minutes, so that run was stopped and the store was placed with `--placer heap`.
No test reads the store from the core side while ctrl writes it, because the
design never does. The fitter uses 6,770 LUT4 out of context, and no area reduction was
attempted.
On seed 1 the fitter meets 80 MHz with only 3.38 MHz to spare.
