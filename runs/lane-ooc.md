# Warp lane out-of-context timing

The warp lane (`warp_lane` with its `lane_cache`) was built alone for the
LFE5U-85F, speed grade 8, CABGA381, at a 160 MHz target. That is a third above
the 120 MHz core clock. You can repeat the single-lane runs with
`tests/unit/lane/ooc.sh [seed ...]`, which writes into `build/lane/ooc/`.

## Flow

| Stage | Command |
|---|---|
| Synthesis | yosys 0.69, `read_slang -D SYNTHESIS` with the installed `cells_bb_ecp5.v` as a library file, `synth_ecp5 -top warp_lane`, lane index 5 |
| Place and route | nextpnr-ecp5 0.11.1, `--85k --package CABGA381 --speed 8 --out-of-context --freq 160 --placer static --threads 1 --seed N` |
| Block RAM sites | `--pre-pack tests/unit/lane/ooc_ebr.py` (from run 3 on) |
| Sixteen lanes | `tests/unit/lane/lanes16.sv`, same synthesis, `--placer heap --threads 2 --seed 1` |

In the final netlist the lane takes 27 cycles from `line_go` to its first word
on the chain. The multiplier has a register on each side, and the cache uses
the block RAM output register (REGMODE OUTREG), so the 6:1 select starts from
a register.

## Resources

| Design | Netlist | LUT4 | CCU2C | TRELLIS_FF | PDPW16KD | MULT18X18D |
|---|---|---|---|---|---|---|
| One lane (`warp_lane`, LANE=5) | D | 475 | 217 | 1,357 | 6 | 2 |
| One lane (`warp_lane`, LANE=5) | F | 477 | 217 | 1,263 | 6 | 2 |
| Sixteen chained lanes (`lanes16`) | D | 7,431 | 3,286 | 20,720 | 96 | 32 |
| Sixteen chained lanes (`lanes16`) | F | 7,454 | 3,297 | 19,830 | 96 | 32 |

A CCU2C holds two LUT4, so one lane takes about 911 LUT4 and sixteen lanes
about 14,000. The flip-flop count fell from netlist D to F mostly because the
operand and product registers of the multiplier moved into the MULT18X18D. The script
fails unless the counts of PDPW16KD and MULT18X18D are exactly those in the
table and no other RAM was inferred.

## Runs

| Run | Netlist | Design | Placer | Block RAM sites | Seed 1 | Seed 2 | Seed 3 |
|---|---|---|---|---|---|---|---|
| 1 | A | one lane | static | free | no result, stopped after 30 min | no result, stopped after 6 min | |
| 2 | A | one lane | heap | free | 178.28 MHz | | |
| 3 | B | one lane | static | pinned to row Y22 | 182.78 MHz | 180.77 MHz | 186.36 MHz |
| 4 | B | sixteen lanes | heap | free | 138.05 MHz | | |
| 5 | C | sixteen lanes | heap | free | 138.18 MHz | | |
| 6 | D | sixteen lanes | heap | free | 144.03 MHz | | |
| 7 | D | one lane | static | pinned to row Y22 | 179.37 MHz | 174.67 MHz | 161.86 MHz |
| 8 | E | one lane | static | pinned to row Y22 | 230.26 MHz | 228.73 MHz | |
| 9 | F | one lane | static | pinned to row Y22 | 180.64 MHz | 183.02 MHz | |

| Netlist | Change |
|---|---|
| A | first complete lane, 25-cycle latency |
| B | ring base and line limits switch when pixel 0 reaches the cache address stage (a functional fix found by the lane testbench) |
| C | line limits worked out over three cycles after `line_go` instead of in the `line_go` cycle |
| D | operand and product registers around the multiplier, 27-cycle latency |
| E | multiplies in the DSP block's own registers, per-lane registers kept apart (the netlist before commit 45f8972) |
| F | chain insertion decided one stage early into a register (commit 45f8972) |

## Static placer and block RAMs

In run 1 the static placer never finished. Its log repeated lines such as
`overlap: COMB=0.3%, FF=0.1%, RAM=50.0%, MUL=0.0%` for more than 25,000
iterations, and both runs were stopped. The same stall was reproduced with a
probe of six inferred 36-bit-write, 1-bit-read memories with common address
nets and no lane logic (`RAM=58.3%` after 120 s), while a probe with one such
memory placed at once. The heap placer placed the lane in run 2, so the stall
belongs to the static placer of this nextpnr build.

The fix is `ooc_ebr.py`, which gives the six cache blocks fixed sites in one
EBR row (X44, X46, X49, X51, X53 and X55 on Y22, the sites the heap placer had
chosen). The static placer then reached `RAM=0.0%` and finished in under two
minutes. Note that `ctx.cells` cannot be iterated in this build, so the script
names the six cells. The sixteen-lane runs used the heap placer because the
script covers one lane only.

## Sixteen lanes

Run 4 showed a path that the single-lane build cannot see, because there the
line index comes from a port. It ran from the previous lane's `line_y_out`
register through the two carry chains of `stripe_lines + 63 - y` and the clamp
into `line_high`, 7.24 ns with 4.36 ns of routing. Netlist C moves that work
into the three cycles after `line_go`, which is free because the limits are
needed only when pixel 0 reaches the cache address stage.

Runs 5 and 6 then report the multiplier. The heap placer put one lane's logic
about 20 rows from its DSP, so both routes to and from the MULT18X18D are long.
Run 6, with registers on both sides of the multiplier, still shows them away
from the DSP:

```
Info:   clk-to-q  0.40  0.40 Source gen_lane[6].warp.alpha3_TRELLIS_FF_Q_5.Q
Info:    routing  2.09  2.48 Net gen_lane[6].warp.alpha3[5] (54,31) -> (54,10)
Info:                          Sink gen_lane[6].warp.full_x_MULT18X18D_P9.B5
Info:      logic  3.07  5.55 Source gen_lane[6].warp.full_x_MULT18X18D_P9.P24
Info:    routing  1.40  6.94 Net gen_lane[6].warp.full_x[24] (54,10) -> (54,23)
Info: 3.46 ns logic, 3.48 ns routing
ERROR: Max frequency for clock 'clk': 144.03 MHz (FAIL at 160.00 MHz)
```

Sixteen lanes meet 120 MHz out of context but not 160 MHz. The remaining
cause is placement, not logic depth. The 3.07 ns of the MULT18X18D stays
because synth_ecp5 does not move registers into the multiplier.

## Single lane

Run 7 (netlist D, seed 1) reported the multiplier as the worst path:

```
Info:   clk-to-q  0.40  0.40 Source alpha3_TRELLIS_FF_Q_1.Q
Info:    routing  1.23  1.63 Net alpha3[1] (60,57) -> (73,58)
Info:                          Sink full_x_MULT18X18D_P9.B1
Info:      logic  3.07  4.69 Source full_x_MULT18X18D_P9.P22
Info:    routing  0.88  5.57 Net full_x[22] (73,58) -> (73,59)
Info:                          Sink product_x4_TRELLIS_FF_Q_21.M
Info: 3.46 ns logic, 2.11 ns routing
Info: Max frequency for clock 'clk': 179.37 MHz (PASS at 160.00 MHz)
```

Run 7 is below run 3 because the one `alpha3` register, which feeds both
multipliers, lands 13 columns from one of them. Seed 3 keeps only 0.07 ns of
slack at 160 MHz for this reason. A second weight register marked
`(* keep *)` was tried and merged by synthesis (the flip-flop count stayed at
1,357), so it was dropped.

## Registered chain insertion

Netlist F registers the decision to insert the lane's own word, so the chain
multiplexer between two lanes has a registered select. That path set the core
clock of full-size run 5. Out of context it never showed, because a single
lane has no neighbour, so the select does not have far to travel. Runs 8 and 9 time the
netlists on either side of the change. Run 9 is `tests/unit/lane/ooc.sh 1 2`
on commit 45f8972. For run 8 the lane sources of the parent commit were put
into a copy of the tree, seed 1 was built with `LANE_ROOT` pointing at it, and
seed 2 was placed by hand on the same netlist with the script's nextpnr
command.

| Netlist | Seed 1 | Seed 2 | Worst path |
|---|---|---|---|
| E, before | 230.26 MHz | 228.73 MHz | band weight shift into `scaled_y6`, 4.34 ns |
| F, after | 180.64 MHz | 183.02 MHz | window test into the cache's zero flag, 5.54 ns |

Both netlists meet 160 MHz on both seeds. From netlist E on the multiplier
no longer shows, because its operand and product registers are those of the
MULT18X18D. In netlist F the worst path of both
seeds runs from the window limits through the two carry-chain compares of the
window test into `zero_address` in the cache:

```
Info:   clk-to-q  0.40  0.40 Source low_y_TRELLIS_FF_Q.Q
Info:    routing  0.81  1.21 Net low_y[0] (53,42) -> (53,43)
Info:      logic  0.33  2.28 Source $nextpnr_CCU2C_17$CCU2_COMB0.F
Info:    routing  0.76  4.32 Net cache.read_zero_L6MUX21_Z_SD_PFUMX_Z_C0[2] (55,43) -> (53,45)
Info:    routing  0.21  5.54 Net cache.read_zero (53,44) -> (53,44)
Info: 2.65 ns logic, 2.88 ns routing
Info: Max frequency for clock 'clk': 180.64 MHz (PASS at 160.00 MHz)
```

The window test is the same RTL in E and F, and it was not critical in run 8.
The lane as a whole has six more CCU2C in F (217 against 211). The drop from
about 229 MHz to about 182 MHz therefore points to mapping and placement
rather than to the registered insertion, but the path delay of the window test
in run 8 was not extracted. Nothing misses the target, so no change was
made.

## Checks of the script

| Planted fault | Result |
|---|---|
| Copy of the tree with five cache blocks (`LANE_ROOT`) | `ooc: FAIL, lane needs 6 PDPW16KD and 2 MULT18X18D`, and the pre-pack script stops nextpnr, so `seed 1: FAIL, no timing result` |
| Target raised to 200 MHz (`LANE_FREQUENCY=200`, seed 3, netlist B) | `ooc: seed 3: 186.36 MHz, FAIL at 200 MHz` |

## Not checked

- Sixteen lanes do not reach 160 MHz (run 6, 144.03 MHz). They were placed
  without regions, and the static placer was not tried on them. Netlist F was
  synthesized as sixteen lanes for the counts above but not placed.
- Paths from the lane ports (descriptor bus, line broadcast) are not timed
  out of context. The descriptor compare feeds the next-line register enable
  without a register in between.
- The fixed block RAM sites lie about 35 rows from where the static placer put
  the multipliers. The block RAM output paths did not show as critical, but
  their slack was not extracted.

## After the full-size runs 14 to 16

The lane now copies the stripe settings with each descriptor and, with
`OWN_STROBE` set in the engine, takes the cache's own-word strobe from the
top level (commit d1d3ad6); its multiplier is the shared
`rtl/common/dsp_multiply.sv` (commit dd93824). The single-lane build
(`warp_lane`, LANE=5, own-word compare as in the lane's tests) was timed again
with `tests/unit/lane/ooc.sh` on the RTL of commit 8a75f01, which the lane
files have not changed since:

| Design | LUT4 | CCU2C | TRELLIS_FF | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| One lane | 482 | 211 | 1,284 | 222.82 MHz | 225.89 MHz |
| Sixteen lanes (synthesis only) | 7,591 | 3,429 | 20,451 | | |

Both seeds pass 160 MHz.

## After the full-size run 22

The lane registers its four window compares a cycle before the cache's zero
flag, and the cache takes the flag a cycle after the read address
(`ZERO_LATE`, commit d1a256f). `tests/unit/lane/ooc.sh 1 2` on that RTL:

| Design | LUT4 | CCU2C | TRELLIS_FF | Seed 1 | Seed 2 |
|---|---|---|---|---|---|
| One lane | 517 | 216 | 1,287 | 249.94 MHz | 236.35 MHz |
| Sixteen lanes (synthesis only) | 8,585 | 3,456 | 20,499 | | |

Both seeds pass 160 MHz.
