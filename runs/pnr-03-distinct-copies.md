# Full-size place and route 3: register copies kept apart

The third run placed the netlist of commit db284d7, in which every lane loads
its cache write registers only for its own words and every pipeline copy
loads only what its group of lanes uses, with the heap placer and router2.
Seed 3 routed after about 35 minutes. Seeds 1, 2 and 4 still had 3,000 to
4,500 overused wires after 38 minutes and were stopped once seed 3 had shown
the next cause.

## Seed 3

| Clock | Target (MHz) | Run 2, seed 2 (MHz) | Run 3, seed 3 (MHz) |
|---|---|---|---|
| core | 120 | 77.12 | 95.39 |
| ctrl | 60 | 59.89 | 58.11 |
| rx0 | 125 | 116.92 | 126.31 |
| rx1 | 125 | 134.73 | 142.17 |
| tx | 125 | 157.08 | 151.72 |

nextpnr reported no hold violation. The netlist took 40,114 LUT4, 38,804 FF,
116 block RAMs and 52 multipliers. The upper half held 22,959 LUT4 and the
lower half 17,155.

![placement of seed 3](pictures/pnr-03-seed3.png)

## Cause

The core's critical path now ran from a lane's logic to its multiplier and
back, 38 rows apart:

```
Info:   clk-to-q  0.40  0.40 Source u_lane[10].lane_unit.diff_y3_TRELLIS_FF_Q_8.Q
Info:    routing  3.39  3.78 Net u_lane[10].lane_unit.diff_y3[9] (70,72) -> (70,34)
Info:      logic  3.07  6.85 Source u_lane[10].lane_unit.full_y_MULT18X18D_P9.P4
Info:    routing  3.63  10.48 Net u_lane[10].lane_unit.full_y[4] (70,72) -> (70,72)
Info: 3.46 ns logic, 7.02 ns routing
```

The fabric registers on both sides of the multiplier were placed with the
lane, so one cycle held both long routes and the multiplier itself. The ctrl
path ran from the register unit's address register through the fitter's and
the control unit's read multiplexers back into the register unit's read-data
register (1.84 ns logic, 15.38 ns routing).

## Fix

Each lane multiply is now a MULT18X18D instance with its own input and output
registers in place of the fabric ones, so that each long route has a cycle of
its own at the same latency. The answer of the register bus is registered in
the top level on its way back to the register unit, and the request is held
from the slaves until the registered answer has been taken, so that no slave
sees one request twice.
