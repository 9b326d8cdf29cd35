# Full-size place and route 4: DSP registers and a registered bus answer

The fourth run placed the netlist of commit fb98c2c, in which each lane
multiply uses the input and output registers of its MULT18X18D and the
register-bus answer is registered in the top level, with the heap placer and
router2 on two threads per seed. Seed 4 routed in 348 s after 1,180 s of
placement. Seeds 1 to 3 still had 2,000 to 3,000 overused wires after about
45 minutes, no longer falling, and were stopped.

## Seed 4

| Clock | Target (MHz) | Run 2 (MHz) | Run 3 (MHz) | Run 4 (MHz) |
|---|---|---|---|---|
| core | 120 | 77.12 | 95.39 | 105.45 |
| ctrl | 60 | 59.89 | 58.11 | 54.46 |
| rx0 | 125 | 116.92 | 126.31 | 132.86 |
| rx1 | 125 | 134.73 | 142.17 | 126.44 |
| tx | 125 | 157.08 | 151.72 | 152.11 |

nextpnr reported no hold violation. The netlist took 40,120 LUT4, 37,400 FF
(the multiplier registers moved into the DSP blocks), 116 block RAMs and 52
multipliers. The upper half held 24,433 LUT4 and the lower half 15,687.

![placement of seed 4](pictures/pnr-04-seed4.png)

Lanes are red, the fitter yellow, the blender green, the links and register
unit purple, the control unit cyan and the SDRAM channels blue and orange.

## Cause of what still fails

The core's critical path now starts at the core reset register, which the
blender uses as a synchronous input of its setup logic:

```
Info:   clk-to-q  0.40  0.40 Source core_rst_TRELLIS_FF_Q.Q
Info:    routing  3.89  4.28 Net core_rst (68,65) -> (45,31)
Info:      logic  0.18  4.46 Source u_blend.setup_phase_LUT4_D_Z_LUT4_C_1_Z_LUT4_Z.F
Info:    routing  2.10  7.53 Net u_blend.step_on_LUT4_B_D[2] (36,31) -> (26,28)
Info:      setup  0.00  9.48 Source u_blend.right_band_TRELLIS_FF_Q_4.CE
Info: 0.94 ns logic, 8.55 ns routing
```

One reset register drives every unit of the core domain, and the units that
reset synchronously take it into their enable logic. The next fix is a
registered copy of the core reset in each unit. The ctrl path runs from the
fitter's microcode counter through its operation decode, the multiplier's
sign logic and the register file into the divider's range flag (pc to
quotient_over_23), which needs a register after the microcode read. Neither fix
was run.
