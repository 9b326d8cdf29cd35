# Full-size place and route 15: every feed of run 14 registered

The fifteenth run placed the netlist of commit 0386989 (synthesis folder
`synth-5c8c63b8c527`), which carries every fix that run 14's failing
endpoints called for: registered descriptor and broadcast copies with
per-lane strobes, the blender's registered setup, row steps and DSP
multipliers, the SDRAM write queue's registered ready and pop, the rx
configuration register, the trigger register and the two-level core reset.
From this run on, `scripts/pnr_run.py` has nextpnr write an SDF file and lists
the worst core and ctrl paths of every routed seed from it
(`paths_core.txt`, `paths_ctrl.txt`).

```
make pnr
python3 scripts/pnr_run.py --json build/synth-5c8c63b8c527/ldi.json --lpf constraints/ldi.lpf \
    --out build/pnr-01ed5c6cc37b --seeds 1 2 3 4 --committed 1 --placer heap --floorplan="--lane-multipliers"
```

## Result

| Seed | Router iterations | core | ctrl | rx0 | rx1 | tx | Failing core endpoints |
|---|---|---|---|---|---|---|---|
| 1 | stopped at 354 | | | | | | |
| 2 | 79 | 107.25 | 64.34 | 139.53 | 103.31 | 170.74 | 20 |
| 3 | 142 | 107.64 | 67.94 | 135.81 | 127.93 | 157.04 | 13 |
| 4 | 105 | 98.77 | 73.30 | 148.59 | 116.08 | 156.76 | 52 |

Frequencies are in MHz against 120, 60 and 125 MHz. Seeds 2 to 4 routed with
no hold violation. Seed 1 was stopped after 35 minutes with 297 overused
wires, which had fallen to 23 at iteration 129 and then risen; they lay at
columns 36 to 47,
rows 40 to 51, next to EBR row 46, on nets of the control unit and the
fitter's table bus. Seed 2 used 42,343 LUT4 (upper half 24,698, lower 17,645)
and 39,306 registers.

The failing core endpoints fell from 117 and 100 (run 14) to 13 to 52. rx1
failed on seeds 2 and 4: in the receiver's frame verdict, the first net of the
path took 3.77 ns between cells in the same tile, a detour of the router in a
crowded area, not a long placement.

The picture is of seed 2, because the committed seed did not route.

![placement of seed 2](pictures/pnr-15-seed2.png)

## Worst core paths

| Seed | Start unit to end unit | Worst |
|---|---|---|
| 2 | trigger register to the start decision 11, channel B's reset copy to its DQ registers in bank 6 4, link 0's `fs_flush` to the write queue 4, channel B 1 | -0.991 |
| 3 | channel B's reset copy to its DQ registers 6, `fs_flush` 4, channel B's scheduler 2, blender 1 | -0.957 |
| 4 | channel A's write queue heads through the head multiplexer into the scheduler's page state 30, sequencer window end 7, channel B's scheduler 7, reset copy to DQ 4, `fs_flush` 2, blender 2 | -1.792 |

```
slack  -1.792  10.125 ns  levels  9  logic  1.62  route  8.11 (longest 2.44)
    from u_sdram_a.core.fs_last_LUT4_A_Z_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI.Q  (rtl/sdram/sdram_wdma.sv:182.3)
    to   u_sdram_a.core.ctrl.load_LUT4_Z_1_C_LUT4_C_Z_TRELLIS_FF_Q.DI  (rtl/sdram/sdram_ctrl.sv:395.3)
    tiles (42,3) (42,2) (57,3) (57,4) (55,4) (54,5) (58,5) (58,4)
slack  -0.991   9.324 ns  levels  6  logic  1.08  route  7.85 (longest 3.05)
    from u_eth[0].port.fs_flush_TRELLIS_FF_Q.Q  (rtl/common/cdc_reset.sv:16.3)
    to   u_core_rst[24].copy.copy_hold_TRELLIS_FF_LSR_1_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q.DI  (rtl/sdram/sdram_wdma.sv:235.3)
    tiles (11,30) (43,8) (40,7) (18,11) (33,8)
slack  -0.197   8.530 ns  levels  4  logic  0.72  route  7.42 (longest 3.05)
    from u_core_rst[6].copy.copy_hold_TRELLIS_FF_Q.Q  (rtl/common/reset_copy.sv:15.3)
    to   u_sdram_b.io.g_dq[6].data_pad$IOL.LSR
    tiles (121,53) (0,50)
```

Channel B's pins are split between bank 6 on the left edge and bank 3 on the
right (byte lanes 0 and 1, and 2 and 3), so one reset register cannot sit
next to all of them.

## Fixes that followed (run 16)

- registered valid and new-page flags of the word the SDRAM scheduler sees,
  a register of `fs_flush` in the write queue, and one reset copy per byte
  lane and for the chip select by the pins (9026e5d)
- the trigger's rise as a register of its own, and a registered window end
  in the sequencer (8a75f01)

| Run | core, seeds 1 to 4 | Seeds routed | Failing core endpoints |
|---|---|---|---|
| 13 | 109.89, 115.10, 94.54, 103.94 | 4 | 48, 6, 75, 89 |
| 14 | 104.58, 104.43, -, - | 2 | 117, 100, -, - |
| 15 | -, 107.25, 107.64, 98.77 | 3 | -, 20, 13, 52 |
