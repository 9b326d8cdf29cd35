# Full-size place and route 12: the link timing fixes and the reset registers

The twelfth run placed the netlist of commit 35f39c0 on seeds 1 to 4 with the
heap placer and the lane block sites only. Since run 9 the netlist had gained
the link units' registered crossing enables and loss counting, a reset
register for each SDRAM block and each stream register, and the stream
register's own ready register.

## Result

| Seed | Analytic / annealing / routing (s) | Router iterations | core | ctrl | rx0 | rx1 | tx |
|---|---|---|---|---|---|---|---|
| 1 | 148 / 703 / 356 | 85 | 89.45 | 62.01 | 126.33 | 126.92 | 165.23 |
| 2 | 211 / 348 / 370 | 93 | 105.12 | 67.53 | 128.42 | 139.00 | 155.55 |
| 3 | 209 / not recorded / stopped | 2,265 overused wires at iteration 112, rising since iteration 78 | | | | | |
| 4 | 210 / 408 / 450 | 106 | 111.05 | 54.36 | 126.20 | 127.36 | 154.25 |

Frequencies are in MHz. For the first time rx0, rx1 and tx pass on every
routed seed, against 104.94 to 122.76 MHz for rx0 in runs 8 and 9. No routed
seed reported a hold violation. Seed 1 used 40,925 LUT4, 38,306 registers,
116 block RAMs and 52 multipliers.

| Half (rows) | LUT4, seed 1 | LUT4, seed 2 | LUT4, seed 4 |
|---|---|---|---|
| upper (0 to 46) | 25,604 | 24,070 | 25,270 |
| lower (47 to 95) | 15,321 | 16,855 | 15,655 |

![placement of seed 1](pictures/pnr-12-seed1.png)

## Worst paths

| Seed | Clock | Path | Logic / routing (ns) |
|---|---|---|---|
| 1 | core | a blender column compare through a carry chain, one net routed 4.96 ns | 2.61 / 8.57 |
| 2 | core | lane 4's group settings at (58,12) through its band compare to a register at (3,8), outside the lane's columns 44 to 57 | 1.12 / 8.40 |
| 4 | core | coefficient store block RAM output (4.26 ns clock to out, no output register) to the blender 41 columns away | 4.80 / 4.20 |
| 1, 4 | ctrl | STRIPE_NUMBER through the stripe compares and the ARM decision into the buffer state | 2.19 to 2.56 / 13.93 to 15.84 |

```
Info:   clk-to-q  0.40  0.40 Source u_ctl.stripe_number_reg_TRELLIS_FF_Q_26.Q
Info:    routing  7.27  7.67 Net u_ctl.stripe_number_reg[31] (37,32) -> (39,32)
Info:    routing  2.09  15.39 Net u_ctl.do_arm_LUT4_Z_D[1] (38,28) -> (66,33)
Info: 2.56 ns logic, 15.84 ns routing
```

The 7.27 ns for two columns is a detour around congestion. Seed 3's last
congestion map puts its overuse in columns 10 to 56, rows 6 to 67, worst at
columns 31 to 42 and rows 33 to 46, the spot where runs 5 and 8 also kept
their last overused wires. The nets with most overuse there are the register
read multiplexers of the control unit and the fitter, the register write
data and the LED logic.

## Fixes that followed

* The stripe compares of ARM are registers, checked by an assertion at every
  ARM (commit 86ec9b7).
* The congestion between the control unit and EBR row 46, and the lane and
  blender spread, are left as they are. The floorplan document gives the
  change that would remove them.
