# Full-size place and route 14: lane feeds registered, two seeds unroutable

The fourteenth run placed a netlist that carried the first forms of three
fixes for the worst core paths of run 13: a copy of the stripe settings in
each lane, one descriptor load strobe per lane, and registers after the
blender's coefficient store read and lane table reads. The netlist (synthesis
folder `synth-425a9b4afe43`) was built from a working state that was not
committed: commit 1479726 with these changes in their first form. Commits
d1d3ad6 and 98bf320 hold them in the form that run 15 placed.

```
make pnr
python3 scripts/pnr_run.py --json build/synth-425a9b4afe43/ldi.json --lpf constraints/ldi.lpf \
    --out build/pnr-57ef94ac1c83 --seeds 1 2 3 4 --committed 1 --placer heap --floorplan="--lane-multipliers"
```

## Result

| Seed | Router iterations | core | ctrl | rx0 | rx1 | tx |
|---|---|---|---|---|---|---|
| 1 | 171 | 104.58 | 71.00 | 128.85 | 126.55 | 163.43 |
| 2 | 58 | 104.43 | 64.78 | 127.05 | 134.90 | 156.20 |
| 3 | stopped at 128 | | | | | |
| 4 | stopped at 236 | | | | | |

Frequencies are in MHz against 120, 60 and 125 MHz. Seeds 1 and 2 routed
with no hold violation. Seeds 3 and 4 were stopped after 41 minutes with 2,464
and 2,856 overused wires, and the overuse had risen over the last 100
iterations. On seed 4 the overused tiles lay at columns 22 to 49, rows 27 to
52. In seed 1's placement that box holds 1,284 LUT4 of the link registers, 989
of the control unit and 211 of the fitter: the ctrl domain's register logic,
the same hot spot as in runs 5, 8 and 12.

Seed 1 used 42,087 LUT4 (upper half 24,543, lower 17,544) and 39,133
registers.

![placement of seed 1](pictures/pnr-14-seed1.png)

## Worst core paths

nextpnr reports one path per clock. The paths below come from
`scripts/sta_paths.py`, run on an SDF file that nextpnr wrote from each routed
netlist (`nextpnr-ecp5 ... --json routed.json --no-pack --no-place --no-route
--sdf`). Its worst path equals nextpnr's on both seeds.

| Seed | Failing endpoints | Start unit to end unit | Worst |
|---|---|---|---|
| 1 | 117 | trigger synchronizer to sequencer 57, blender 37 (coefficient multipliers 18, setup 15), SDRAM A 9, sequencer to blender 1, core reset to unit copies 2 | -1.229 |
| 2 | 100 | SDRAM A 65 (scheduler through `wr_pop` to the write queue's head enables), sequencer's `stripe_setup` to the blender's setup registers 26, blender 7, core reset 1, lane 8 1 | -1.243 |

```
slack  -1.243   9.576 ns  levels  5  logic  0.90  route  8.28 (longest 3.45)
    from u_sdram_a.core.ctrl.pin_cs_n_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_DI.Q  (rtl/sdram/sdram_ctrl.sv:307.3)
    to   u_sdram_a.core.wdma.wr_addr_TRELLIS_FF_Q_10.CE
    tiles (60,2) (58,3) (56,3) (28,5) (44,5)
slack  -1.229   9.562 ns  levels  5  logic  0.90  route  8.27 (longest 4.56)
    from u_seq.trigger_synchronizer.q_TRELLIS_FF_Q.Q  (rtl/common/cdc_sync.sv:17.3)
    to   u_blend.blend_done_LUT4_B_Z_TRELLIS_FF_DI.DI  (rtl/seq/line_seq.sv:249.3)
    tiles (81,73) (60,33) (58,35) (65,33)
slack  -1.104   9.437 ns  levels  0  logic  0.00  route  8.76 (longest 8.76)
    from core_rst_TRELLIS_FF_Q.Q  (rtl/common/cdc_reset.sv:16.3)
    to   u_core_rst[20].copy.copy_hold_TRELLIS_FF_Q.LSR  (rtl/common/reset_copy.sv:15.3)
slack  -0.841   9.174 ns  levels  1  logic  3.07  route  5.71 (longest 3.20)
    from u_blend.coef_low1_TRELLIS_FF_Q_6.Q  (rtl/blend/blend_unit.sv:195.3)
    to   u_blend.low1_TRELLIS_FF_Q_10.M  (rtl/blend/blend_unit.sv:212.3)
    tiles (72,36) (41,34) (73,33)
```

The paths that run 13 failed on most, from the group copies of the stripe
settings and the descriptor into the lanes (146 of its 218 failing
endpoints), are gone: one lane endpoint fails on each seed. The core figure
fell all the same, because other paths now set it: each is a register whose
loads the placer put 30 to 60 columns away.

## Fixes that followed (run 15)

- the descriptor and broadcast copies load without an enable and feed
  registered per-lane strobes (d1d3ad6)
- the blender's setup starts from a registered `stripe_setup` and forms
  every edge with one adder, its zone row step takes a registered step, and
  its multipliers keep their registers in the DSP blocks (98bf320)
- the SDRAM write queue's `fs_ready` is a register and the scheduler's pop
  is registered in front of two head registers (86b8cd6)
- the rx configuration passes one more register (3a67e76)
- the synchronized trigger passes one more register next to the sequencer
  (1684750)
- the core reset is copied per region and then per unit (0386989)

| Run | core, seeds 1 to 4 | Seeds routed | Failing core endpoints |
|---|---|---|---|
| 13 | 109.89, 115.10, 94.54, 103.94 | 4 | 48, 6, 75, 89 |
| 14 | 104.58, 104.43, -, - | 2 | 117, 100, -, - |
