# Full-size place and route 20: output stages, one seed meets every clock

The twentieth run placed the netlist of commit 1a1ca2c (synthesis folder
`synth-372edd0588d0`) with the heap placer on seeds 1 to 4. Since run 19 the
design has:

- an output stage in front of every SDRAM pin (`READ_LATENCY` 9)
- the modulator line buffer by lane 15 (EBR row 70, site 48), with one more
  register on its read word (trigger to first bit 50 core cycles plus one edge
  period)
- the blender's descriptor outputs loaded without the reset in their enables
- a reset copy for each link's receiver

```
make pnr
python3 scripts/pnr_run.py --json build/synth-372edd0588d0/ldi.json --lpf constraints/ldi.lpf \
    --out build/pnr-0d29edb3bdf1 --seeds 1 2 3 4 --committed 1 --placer heap \
    --floorplan="--lane-multipliers --fitter-bottom"
```

Seeds 1 and 2 were also placed with the static placer (`make pnr PLACER=static
SEEDS="1 2"`, folder `pnr-ea966221c956`).

## Result

| Seed | Router iterations | core | ctrl | rx0 | rx1 | tx | Failing core endpoints |
|---|---|---|---|---|---|---|---|
| 1 | 120 | 115.33 | 70.04 | 111.78 | 143.06 | 142.41 | 1 |
| 2 | 116 | 110.74 | 66.37 | 140.67 | 123.05 | 155.23 | 15 |
| 3 | 179 | **120.18** | 69.34 | 138.60 | 131.67 | 154.04 | 0 |
| 4 | 55 | 111.81 | 76.98 | 147.62 | 124.12 | 171.23 | 4 |

Frequencies are in MHz against 120, 60 and 125 MHz. All four seeds routed,
for the first time since run 13, and none has a hold violation. Seed 3 meets
every clock (`pnr_report: PASS`), the first seed of any run to do so. The
edge clock and tx90 are reported as budget items, as in every run.

Seed 3 used 41,931 LUT4 (upper half 21,565, lower 20,366), 39,707 registers,
116 of 208 block RAMs and 52 of 156 multipliers.

![placement of seed 3](pictures/pnr-20-seed3.png)

The static placer placed both seeds with less wire than the heap placer
(337,824 against 398,317 at the end of refinement), but its router overuse
fell to about 750 wires by iteration 25 and then rose to 2,293 and 2,552 by
iteration 45, so both seeds were stopped. The nets with the most overuse were
again the control unit's (`arm_index` and `write_refused_q` cones, the write
data bus `ctl_wdata`), at columns 40 to 60, rows 40 to 80.

## Control unit in the bottom band

Seeds 1 and 2 were placed a third time with the control unit constrained to
columns 2 to 44, rows 83 to 93 (`make pnr FLOORPLAN="--lane-multipliers
--fitter-bottom --control-region" SEEDS="1 2"`, folder `pnr-73eda5ecdc3d`,
floorplan of commit 657ebb8). The first attempt (commit aaf1a9a's script)
stopped in legalisation on a carry chain whose root had no constraint; the
script now constrains whole packer clusters, and both seeds then legalised.

| Seed | Router iterations | core | ctrl | rx0 | rx1 | tx |
|---|---|---|---|---|---|---|
| 1 | stopped at 84 | | | | | |
| 2 | 98 | 101.58 | 67.82 | 130.34 | 141.56 | 138.26 |

Seed 1's overuse fell to 518 wires and rose to 1,125, again on the control
unit's own nets. Mapped back to the synthesized netlist, most of the overuse
on the last iteration lay on nets driven by the control unit's register file
(the configuration registers and their read multiplexer, ctl_unit.sv line
458) and by its buffer state block (line 588). The congestion is therefore
inside the control unit's logic and moves with it, and the region is left
off. Seed 2's core path ran from the blender's reset copy at (102,40) to its
row logic at (74,16), 5.51 ns of routing.

## Worst paths

| Seed | Clock | Start to end | Worst |
|---|---|---|---|
| 1 | core | SDRAM A's scheduler, wr_addr through nine levels to its page hit flags | -0.338 |
| 1 | rx0 | the configuration crossing's extra register `rx_cfg_valid_q`, placed 32 columns from the receiver, into the frame decision | -0.95 |
| 2 | core | the sequencer's `line_go` to lane 0's accumulators, 47 columns (15 endpoints) | -0.697 |
| 2 | rx1 | the receiver's frame type through its format check into the decision | -0.13 |
| 4 | core | the trigger rise, placed by the encoder pin (102,80), to the sequencer and blender at (57,42) | -0.611 |
| 4 | core | SDRAM A's `keep_content_q`, placed 59 rows from the scheduler | -0.107 |
| 4 | rx1 | the configuration crossing's reset flag into the event crossing's write | -0.06 |

```
slack  -0.697   9.030 ns  levels  1  logic  0.18  route  8.46 (longest 8.34)
    from u_seq.line_go_TRELLIS_FF_Q.Q  (rtl/seq/line_seq.sv:280.3)
    to   u_lane[0].lane_unit.acc_ly_TRELLIS_FF_Q_1.DI  (rtl/lane/warp_lane.sv:173.5)
    tiles (62,41) (109,29)
slack  -0.611   8.944 ns  levels  5  logic  0.90  route  7.65 (longest 4.78)
    from u_seq.trigger_rise_TRELLIS_FF_Q.Q  (rtl/seq/line_seq.sv:104.3)
    to   u_blend.blend_done_LUT4_B_Z_TRELLIS_FF_DI.DI  (rtl/seq/line_seq.sv:280.3)
    tiles (102,80) (57,42) (58,39) (58,38)
```

None of run 19's causes is left among the failing paths: no SDRAM command
decision into the pin registers, no lower-lane chain register, no blender
descriptor enable and no receiver reset.

## Fix that followed (run 21)

- lane 0's `line_go` and `line_y` through one register in the top level, and
  the sequencer told so (`LANE_LATENCY` 28, `LANE_READ_STAGE` 8)
- one more register between the trigger rise and the start decision
- a second register between the configuration crossing and each receiver
- a second register on each SDRAM channel's `keep_content`

Trigger to first bit becomes 52 core cycles plus one edge period.

| Run | core, seeds 1 to 4 | Seeds routed | Seeds meeting every clock |
|---|---|---|---|
| 19 | 110.35, 111.81, 105.27, - | 3 | 0 |
| 20 | 115.33, 110.74, 120.18, 111.81 | 4 | 1 |
