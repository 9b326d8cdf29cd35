# Full-size place and route 22: a register at the chain's turn

The twenty-second run placed the netlist of commit 1e1eb12 (synthesis folder
`synth-89455017ccba`) with the floorplan of runs 20 and 21. Since run 21:

- the output chain and the lanes' start pass one register where they turn
  from lane 7 to lane 8 (`TURN_STAGES` 1), and trigger to first bit is 53
  core cycles plus one edge period
- the blender loads its job data in a block of its own, without the reset
- the SDRAM write queue's `flushing` flag is a register

```
make pnr
python3 scripts/pnr_run.py --json build/synth-89455017ccba/ldi.json --lpf constraints/ldi.lpf \
    --out build/pnr-b2bd3399e648 --seeds 1 2 3 4 --committed 1 --placer heap \
    --floorplan="--lane-multipliers --fitter-bottom"
```

## Result

| Seed | Router iterations | core | ctrl | rx0 | rx1 | tx | Failing core endpoints |
|---|---|---|---|---|---|---|---|
| 1 | 58 | 112.35 | 76.49 | 123.70 | 146.86 | 132.35 | 1 |
| 2 | 96 | 113.65 | 74.40 | 137.63 | 128.57 | 143.97 | 5 |
| 3 | 82 | 118.51 | 74.83 | 127.28 | 137.61 | 152.21 | 2 |
| 4 | 85 | **121.97** | 75.32 | 132.77 | 132.63 | 136.59 | 0 |

Frequencies are in MHz against 120, 60 and 125 MHz. All four seeds routed
for the third run in a row, none with a hold violation. Seed 4 meets every
clock. The three other seeds fail on 1, 5 and 2 core endpoints, none of them
on a path that run 22's fixes addressed.

Seed 4 used 41,904 LUT4 (upper half 21,907, lower 19,997), 40,002 registers,
116 of 208 block RAMs and 52 of 156 multipliers.

![placement of seed 4](pictures/pnr-22-seed4.png)

## Worst paths

| Seed | Clock | Start to end | Worst |
|---|---|---|---|
| 1 | core | lane 6's blend register through the window compares (19 levels, 6.26 ns of routing) into the cache's zero address register | -0.568 |
| 1 | rx0 | the receiver's frame type through the qualification into the frame decision | -0.08 |
| 2 | core | SDRAM A's READ decision into the enables of the read queue's head registers (5 endpoints) | -0.466 |
| 3 | core | the sequencer's event flags, seven levels (2 endpoints) | -0.105 |

```
slack  -0.568   8.901 ns  levels 19  logic  2.24  route  6.26 (longest 3.21)
    from u_lane[6].lane_unit.blend_y7_TRELLIS_FF_Q_3.Q  (rtl/lane/warp_lane.sv:280.5)
    to   u_lane[6].lane_unit.cache.zero_address_TRELLIS_FF_Q.DI  (rtl/lane/lane_cache.sv:85.5)
    tiles (44,21) (44,19) (45,19) (46,19) (43,19) (40,25)
slack  -0.466   8.799 ns  levels  7  logic  1.26  route  7.14 (longest 1.97)
    from u_sdram_a.core.ctrl.pin_cs_n_TRELLIS_FF_Q_DI_LUT4_Z_D_TRELLIS_FF_DI.Q  (rtl/sdram/sdram_ctrl.sv:309.3)
    to   u_sdram_a.core.rdma.rd_valid_TRELLIS_FF_Q.CE  (rtl/sdram/sdram_rdma.sv:81.3)
    tiles (59,3) (52,3) (52,4) (53,8) (54,11) (55,8) (61,7)
```

## Checks

The registered `flushing` flag of the write queue carries an assertion that
compares it with its definition. With the flag planted wrong (`flush_count >
4'd2` in a scratch copy of the tree), the SDRAM unit and specification suites
still passed, because neither pulses `fs_flush`, and the top-level case
`reset_rx0` stopped on the assertion at 14.292 µs:

```
[14292000] %Error: sdram_wdma.sv:100: Assertion failed in tb_top.dut.u_sdram_a.core.wdma:
sdram_wdma: registered flushing flag differs from its definition
```

## Fix that followed (run 23)

- the lane's four window compares end at registers, and the cache takes the
  zero flag a cycle after the read address (`ZERO_LATE`)
- the receiver takes the frame type, the qualification and the stripe check
  into its decision from registers loaded at the frame end

| Run | core, seeds 1 to 4 | Seeds routed | Seeds meeting every clock |
|---|---|---|---|
| 20 | 115.33, 110.74, 120.18, 111.81 | 4 | 1 (seed 3) |
| 21 | 121.58, 106.47, 104.22, 119.82 | 4 | 1 (seed 1) |
| 22 | 112.35, 113.65, 118.51, 121.97 | 4 | 1 (seed 4) |
