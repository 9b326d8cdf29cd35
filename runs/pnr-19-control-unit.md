# Full-size place and route 19: the control unit's register access in two cycles

The nineteenth run placed the netlist of commit d7bd65f (synthesis folder
`synth-16379303e8ab`) with the floorplan of runs 17 and 18. Since run 18 the
control unit answers a register access in two cycles: the first registers
its read value and a one-hot decode of the address, the second answers and
writes from those registers. This is the last run of the session, and its
netlist is the RTL of the landed tree.

```
make pnr
python3 scripts/pnr_run.py --json build/synth-16379303e8ab/ldi.json --lpf constraints/ldi.lpf \
    --out build/pnr-ca60aba97791 --seeds 1 2 3 4 --committed 1 --placer heap \
    --floorplan="--lane-multipliers --fitter-bottom"
```

## Result

| Seed | Router iterations | core | ctrl | rx0 | rx1 | tx | Failing core endpoints |
|---|---|---|---|---|---|---|---|
| 1 | 87 | 110.35 | 75.89 | 123.96 | 143.74 | 155.38 | 11 |
| 2 | 126 | 111.81 | 73.56 | 128.35 | 150.04 | 145.18 | 17 |
| 3 | 148 | 105.27 | 67.39 | 130.79 | 125.16 | 159.01 | 35 |
| 4 | stopped at 46 | | | | | | |

Frequencies are in MHz against 120, 60 and 125 MHz. Seeds 1 to 3 routed, the
committed seed among them, with no hold violation; run 18 had routed only one
seed. ctrl keeps 12 % to 26 % in hand (64.72 MHz on run 18's seed). Seed 4
was stopped after 28 minutes with 2,607 overused wires, rising from 1,288;
2,132 of the 5,266 overuse counts of its last iteration were on the control
unit's nets, at columns 30 to 60, rows 20 to 50, with the register unit, the
links and their event and configuration buses.

Seed 1 used 41,877 LUT4 (upper half 22,210, lower 19,667), 39,533 registers,
116 of 208 block RAMs and 52 of 156 multipliers.

![placement of seed 1](pictures/pnr-19-seed1.png)

## Worst paths

| Seed | Start unit to end unit (core) | Worst |
|---|---|---|
| 1 | SDRAM A's scheduler 7, SDRAM B's scheduler 4, each from a command register through seven or eight levels into the pin registers | -0.729 |
| 2 | SDRAM A's scheduler 10, lane 8's chain registers 5, lane 10's 2 | -0.611 |
| 3 | lane 9's and lane 10's chain registers and lane 9's descriptor load 17, the blender's reset copy to its descriptor output registers 15, SDRAM A 2, blender 1 | -1.166 |

```
slack  -0.729   9.062 ns  levels  7  logic  1.26  route  7.41 (longest 1.77)
    from u_sdram_b.core.ctrl.pin_cs_n_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_DI.Q  (rtl/sdram/sdram_ctrl.sv:307.3)
    to   u_sdram_b.core.ctrl.pin_addr_TRELLIS_FF_Q_7.DI  (rtl/sdram/sdram_ctrl.sv:479.3)
    tiles (22,79) (22,80) (20,63) (19,78) (18,77) (31,77)
slack  -1.166   9.499 ns  levels  1  logic  0.18  route  8.92 (longest 8.81)
    from u_lane[10].lane_unit.insert_TRELLIS_FF_Q.Q  (rtl/lane/warp_lane.sv:327.5)
    to   u_lane[10].lane_unit.chain_out_data_TRELLIS_FF_Q.DI  (rtl/lane/warp_lane.sv:332.5)
    tiles (38,59) (66,9)
```

rx0 missed 125 MHz on seed 1 by 0.07 ns: the configuration crossing's reset
register to the receiver's flags, 7.38 ns of routing.

## What is left

The remaining core paths are the SDRAM schedulers' command decisions (seven
or eight levels into the pin registers), the lower lanes' chain registers,
which the placer draws towards the modulator's line buffer 48 rows away, and
the blender's descriptor output registers, whose enables still take the
reset. One seed of four still stalls on the control unit's nets. The changes
that would remove these causes, and their cost, are in the floorplan
document (What limits the core clock).

| Run | core, seeds 1 to 4 | Seeds routed | Failing core endpoints |
|---|---|---|---|
| 13 | 109.89, 115.10, 94.54, 103.94 | 4 | 48, 6, 75, 89 |
| 17 | 110.56, 104.03, 93.81, - | 3 | 14, 31, 52, - |
| 18 | -, -, -, 114.63 | 1 | -, -, -, 8 |
| 19 | 110.35, 111.81, 105.27, - | 3 | 11, 17, 35, - |
