# Full-size place and route 21: the committed seed meets every clock

The twenty-first run placed the netlist of commit 25261aa with the floorplan
of run 20. Since run 20, lane 0 takes `line_go` and `line_y` through a
register in the top level, the trigger rise passes one more register before
the start decision, and each receiver takes its configuration through two
registers.

```
make pnr
python3 scripts/pnr_run.py --json build/synth-01731f4b1501/ldi.json --lpf constraints/ldi.lpf \
    --out build/pnr-88f99c5bd0a8 --seeds 1 2 3 4 --committed 1 --placer heap \
    --floorplan="--lane-multipliers --fitter-bottom"
```

## Result

| Seed | Router iterations | core | ctrl | rx0 | rx1 | tx | Failing core endpoints |
|---|---|---|---|---|---|---|---|
| 1 | 60 | **121.58** | 71.63 | 137.67 | 127.23 | 137.51 | 0 |
| 2 | 62 | 106.47 | 80.26 | 131.82 | 123.58 | 171.41 | 11 |
| 3 | 74 | 104.22 | 73.71 | 127.31 | 147.71 | 150.47 | 71 |
| 4 | 104 | 119.82 | 80.68 | 130.63 | 128.53 | 162.63 | 1 |

Frequencies are in MHz against 120, 60 and 125 MHz. All four seeds routed
again, in 60 to 104 router iterations, and none has a hold violation. Seed 1,
the committed seed, meets every clock (`pnr_report: PASS`). Seed 4 missed the
core clock by one endpoint at -0.013 ns.

Seed 1 used 42,018 LUT4 (upper half 21,836, lower 20,182), 39,957 registers,
116 of 208 block RAMs and 52 of 156 multipliers.

![placement of seed 1](pictures/pnr-21-seed1.png)

## Worst paths

| Seed | Clock | Start to end | Worst |
|---|---|---|---|
| 2 | core | SDRAM A's write queue, `flush_count` through `flushing` and `take` into the commit queue (8 endpoints), and its scheduler state | -1.059 |
| 2 | rx1 | the event crossing's reset flag into the receiver's crossing reset logic | -0.09 |
| 3 | core | the blender's reset copy at (106,36) to the synchronous resets of its job registers, 6.62 ns of routing (70 endpoints) | -1.262 |
| 4 | core | lane 7's chain register, placed at (99,63), 70 columns from the lane; lane 7's `line_go_out` to lane 8 across the turn of the chain (+0.001) | -0.013 |

```
slack  -0.013   8.346 ns  levels  1  logic  0.18  route  7.77 (longest 7.65)
    from u_lane[7].lane_unit.insert_TRELLIS_FF_Q.Q  (rtl/lane/warp_lane.sv:327.5)
    to   u_lane[7].lane_unit.chain_out_data_TRELLIS_FF_Q_15.DI  (rtl/lane/warp_lane.sv:332.5)
    tiles (29,9) (99,63)
slack  -1.262   9.595 ns  levels  1  logic  0.18  route  8.73 (longest 6.62)
    from u_core_rst[4].copy.copy_hold_TRELLIS_FF_Q.Q  (rtl/common/reset_copy.sv:15.3)
    to   u_blend.job_coef0_TRELLIS_FF_Q_9.LSR  (rtl/blend/blend_unit.sv:443.3)
    tiles (106,36) (83,29) (89,31)
```

The paths that run 21's fixes aimed at (lane 0's start, the trigger rise and
the receivers' configuration) are gone from every seed.

## Fix that followed (run 22)

- one register on the chain and on the start where they turn from lane 7 to
  lane 8 (`TURN_STAGES` 1 in the sequencer); trigger to first bit becomes 53
  core cycles plus one edge period
- the blender's job data loaded in a block of its own, without the reset
- the SDRAM write queue's `flushing` flag registered from its next state

| Run | core, seeds 1 to 4 | Seeds routed | Seeds meeting every clock |
|---|---|---|---|
| 19 | 110.35, 111.81, 105.27, - | 3 | 0 |
| 20 | 115.33, 110.74, 120.18, 111.81 | 4 | 1 (seed 3) |
| 21 | 121.58, 106.47, 104.22, 119.82 | 4 | 1 (seed 1) |
