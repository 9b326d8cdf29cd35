# Full-size place and route 17: the fitter below the lower lanes

The seventeenth run placed the netlist of commit d3669d5 (synthesis folder
`synth-8b4b9aede7e7`) with the new floorplan option `--fitter-bottom`: the
fitter's block RAMs at sites 16 to 20 of EBR row 82 and the coefficient
store's at sites 28 to 32 of EBR row 46. Since run 16 the netlist had gained
the blender's setup and row registers without the reset and `stripe_setup`
in their enables, the registered MAC sum, separate register request copies
for the control unit and the fitter, and the inverted SDRAM output enable.

```
make pnr
python3 scripts/pnr_run.py --json build/synth-8b4b9aede7e7/ldi.json --lpf constraints/ldi.lpf \
    --out build/pnr-89aba4341b5c --seeds 1 2 3 4 --committed 1 --placer heap \
    --floorplan="--lane-multipliers --fitter-bottom"
```

## Result

| Seed | Router iterations | core | ctrl | rx0 | rx1 | tx | Failing core endpoints |
|---|---|---|---|---|---|---|---|
| 1 | 96 | 110.56 | 69.44 | 135.61 | 132.86 | 149.61 | 14 |
| 2 | 98 | 104.03 | 69.10 | 133.89 | 136.61 | 157.85 | 31 |
| 3 | 118 | 93.81 | 70.62 | 122.49 | 123.84 | 147.34 | 52 |
| 4 | stopped at 51 | | | | | | |

Frequencies are in MHz against 120, 60 and 125 MHz. Seeds 1 to 3 routed in
96 to 118 iterations, with no hold violation; in runs 14 to 16 the seeds that
routed took 58 to 171. Seed 4 was stopped after 50 minutes at iteration 51
with 9,765 overused wires, most of them at columns 30 to 60, rows 10 to 40,
on nets of the control unit, the links' event and configuration buses and
the register unit. The control unit's logic, no longer next to the fitter,
had moved up with the links, and the congestion with it.

The halves are more even: seed 1 holds 22,124 LUT4 in the upper half and
19,772 in the lower (24,698 and 17,645 in run 15), because the fitter now
fills the bottom band. Seed 1 used 41,896 LUT4 and 39,471 registers.

![placement of seed 1](pictures/pnr-17-seed1.png)

## Worst paths

| Seed | Start unit to end unit (core) | Worst |
|---|---|---|
| 1 | channel B's scheduler 11, lane 9's chain register 1, SDRAM A 2 | -0.712 |
| 2 | the sequencer's channel timers 18, lane 8's chain registers 10, link 0's `fs_flush` to a block RAM 2, SDRAM A 1 | -1.280 |
| 3 | the sequencer's reset copy to its channel B registers 43, lane 9's chain registers 5, sequencer to blender 3, channel B 1 | -2.327 |

```
slack  -2.327  10.660 ns  levels  0  logic  0.00  route  9.98 (longest 9.98)
    from u_core_rst[3].copy.copy_hold_TRELLIS_FF_Q.Q  (rtl/common/reset_copy.sv:15.3)
    to   u_seq.ev_ended_..._TRELLIS_FF_Q_1.LSR  (rtl/seq/line_seq.sv:185.5)
    tiles (113,38) (58,63)
slack  -1.142  ...  levels  1
    from u_lane[9].lane_unit.insert_TRELLIS_FF_Q.Q  (rtl/lane/warp_lane.sv:327.5)
    to   u_lane[9].lane_unit.chain_out_data_TRELLIS_FF_Q_12.DI  (rtl/lane/warp_lane.sv:332.5)
    tiles (43,59) (103,19)
```

Lane 9 sits in the lower row at column 43, but the placer put its output
chain registers at column 103, row 19, by the modulator's line buffer: the
chain runs from lane 15 at the lower right up 48 rows to the line buffer in
EBR row 22, and the registers of the lower lanes' chain are drawn along it.
rx0 and rx1 failed on seed 3 by 0.16 and 0.08 ns in the receivers' verdict
logic.

## Fixes that followed (run 18)

- each of the sequencer's channel blocks takes its reset from a copy of its
  own (705efca)

| Run | core, seeds 1 to 4 | Seeds routed | Failing core endpoints |
|---|---|---|---|
| 15 | -, 107.25, 107.64, 98.77 | 3 | -, 20, 13, 52 |
| 16 | -, 103.37, -, 109.40 | 2 | -, 55, -, 20 |
| 17 | 110.56, 104.03, 93.81, - | 3 | 14, 31, 52, - |
