# Full-size place and route 2: pipelined buses and router2

The second run placed the netlist of commit e569012, in which the descriptor
bus and both line broadcasts pass through two register stages, with the heap
placer and router2 on two threads per seed. Router2 routed seed 2 in 390 s
after 1,203 s of placement. Seeds 1, 3 and 4 were still routing after 36
minutes with 2,000 to 6,000 overused wires that no longer fell, and were
stopped once seed 2 had shown the cause below.

## Seed 2

| Clock | Target (MHz) | Achieved (MHz) | Result |
|---|---|---|---|
| core | 120 | 77.12 | FAIL |
| ctrl | 60 | 59.89 | FAIL |
| rx0 | 125 | 116.92 | FAIL |
| rx1 | 125 | 134.73 | PASS |
| tx | 125 | 157.08 | PASS |

nextpnr reported no hold violation. Utilization was 39,984 LUT4 (48 %),
36,941 FF, 116 of 208 block RAMs and 52 of 156 multipliers. The upper half of
the fabric (rows 0 to 46) held 26,756 LUT4 and the lower half 13,228.

![placement of seed 2](pictures/pnr-02-seed2.png)

Lanes are red, the fitter yellow, the blender green, the links and register
unit purple, the control unit cyan and the SDRAM channels blue and orange.

## Cause

The core's critical path was a single net:

```
Info:   clk-to-q  0.40  0.40 Source u_lane[7].lane_unit.cache.write_data_TRELLIS_FF_Q_26.Q
Info:    routing  12.44  12.84 Net u_lane[0].lane_unit.cache.write_data[29] (27,7) -> (105,22)
Info:      setup  0.13  12.97 Source u_lane[3].lane_unit.cache.gen_block[1].ebr.DIB11
```

Every lane of a channel registered every broadcast word, whether or not the
word was its own, so the eight lanes' write registers held the same values and
synthesis merged them into one register that drove block RAMs across the
whole fabric. The register copies of the descriptor and broadcast pipelines
had been merged the same way, which undid the pipelining of run 1's fix.

The ctrl path ran from the fitter's microcode counter through its decode and
the divider's range check into the enable of the fit status registers (2.38 ns
logic, 14.32 ns routing). The rx0 path ran from the port's qualification
synchronizer through six LUTs into the enable of the register-frame crossing
(1.48 ns logic, 7.08 ns routing), in the crowded upper left of the fabric.

## Fix

Each lane now loads its cache write registers only for its own words, each
descriptor and broadcast copy loads only the part that its group of four lanes
uses, and each copy of the static stripe settings loads on its own cycle after
the stripe setup. The copies therefore differ, and the netlist keeps 38,870
registers instead of 37,007 (commit db284d7). The ctrl and rx0 paths were left
for the next run to show whether they fail on every seed.
