# Full-size place and route 16: SDRAM and sequencer paths registered

The sixteenth run placed the netlist of commit 8a75f01 (synthesis folder
`synth-dffc4a10a31f`). Since run 15 it had gained registered flags of the
word the SDRAM scheduler sees, a register of `fs_flush` in the write queue,
one reset copy per byte lane by the SDRAM pins, a registered trigger rise and
a registered window end in the sequencer.

```
make pnr
python3 scripts/pnr_run.py --json build/synth-dffc4a10a31f/ldi.json --lpf constraints/ldi.lpf \
    --out build/pnr-b359ae5503a2 --seeds 1 2 3 4 --committed 1 --placer heap --floorplan="--lane-multipliers"
```

## Result

| Seed | Router iterations | core | ctrl | rx0 | rx1 | tx | Failing core endpoints |
|---|---|---|---|---|---|---|---|
| 1 | stopped at 344 | | | | | | |
| 2 | 107 | 103.37 | 59.35 | 126.09 | 130.82 | 160.69 | 55 |
| 3 | stopped at 339 | | | | | | |
| 4 | 84 | 109.40 | 72.87 | 144.91 | 131.77 | 149.48 | 20 |

Frequencies are in MHz against 120, 60 and 125 MHz. Seeds 2 and 4 routed with
no hold violation. Seeds 1 and 3 were stopped with 100 and 72 overused wires;
their overuse had fallen to 10 and 3 and risen again. Seed 1's lay at columns
35 to 59, rows 36 to 53, and seed 3's at columns 34 to 53, rows 43 to 63: the
control unit's logic next to the fitter's and the coefficient store's block
RAMs in EBR row 46, as in runs 14 and 15. Seed 2 used 41,907 LUT4 (upper half
25,517, lower 16,390) and 39,327 registers.

The SDRAM head, `fs_flush`, trigger and window paths of run 15 are gone.

![placement of seed 2](pictures/pnr-16-seed2.png)

## Worst paths

| Seed | Clock | Start unit to end unit | Worst |
|---|---|---|---|
| 2 | core | blender's reset copy to the blender's setup registers 41, sequencer's `stripe_setup` to the blender 11, SDRAM A 2, sequencer 1 | -1.341 |
| 2 | ctrl | control unit's MAC registers through the link's 48-bit MAC sum and change compare into the rx configuration crossing, 5 | -0.182 |
| 4 | core | blender's reset copy to its setup registers 10, channel B's output enable register to the DQ enables in bank 3, 86 columns away, 5 (one LUT, the enable's inversion), channel B's scheduler 2, lane 10's chain register 3 | -0.808 |

```
slack  -1.341   9.674 ns  levels  5  logic  0.90  route  8.09 (longest 3.46)
    from u_core_rst[4].copy.copy_hold_TRELLIS_FF_Q.Q  (rtl/common/reset_copy.sv:15.3)
    to   u_blend.column_hi_TRELLIS_FF_Q_22.LSR  (rtl/blend/blend_unit.sv:89.3)
    tiles (107,36) (81,8) (75,13) (74,16) (75,9)
slack  -0.182  16.849 ns  levels 42  logic  3.14  route 13.31 (longest 4.64)   (ctrl)
    from u_ctl.mac_lo_TRELLIS_FF_Q_5.Q  (rtl/ctl/ctl_unit.sv:431.3)
    to   u_eth[1].port.link.config_crossing.request_..._TRELLIS_FF_Q_1.CE  (rtl/ctl/ctl_unit.sv:560.3)
slack  -0.808   9.141 ns  levels  1  logic  0.18  route  8.47 (longest 6.99)
    from u_sdram_b.io.g_dq[7].data_enable_DI_LUT4_Z_D_TRELLIS_FF_Q.Q  (rtl/sdram/sdram_ctrl.sv:479.3)
    to   u_sdram_b.io.g_dq[26].data_pad$IOL.TSDATA0
    tiles (40,59) (61,53) (126,53)
```

The blender's setup registers took the reset and the sequencer's pulse in
their enables, because they shared one `if (rst) ... else if (stripe_setup)`
chain with the setup flags.

The ctrl listing of seed 2 also showed that synthesis had merged the two
registered copies of the register request, the control unit's and the
fitter's, into one: the netlist of commit 0386989 holds `fit_addr` and
`fit_wdata` registers and no `ctl_addr` or `ctl_wdata`, so the control unit's
address decode started at registers placed for the fitter.

## Fixes that followed (run 17)

- the blender's edge, lane and row registers load on registered flags alone,
  without the reset or `stripe_setup`
- the link's MAC address sum is a register
- the register request copies of the control unit and the fitter are kept
  apart (`fanout_register`)
- channel B's output enable is kept inverted, so the pin enables take it
  without a LUT
- the fitter's block RAMs move to EBR row 82, below the lower lanes, and the
  coefficient store under the blender (sites 28 to 32 of EBR row 46), so
  that the control unit has room next to EBR row 46

| Run | core, seeds 1 to 4 | Seeds routed | Failing core endpoints |
|---|---|---|---|
| 13 | 109.89, 115.10, 94.54, 103.94 | 4 | 48, 6, 75, 89 |
| 14 | 104.58, 104.43, -, - | 2 | 117, 100, -, - |
| 15 | -, 107.25, 107.64, 98.77 | 3 | -, 20, 13, 52 |
| 16 | -, 103.37, -, 109.40 | 2 | -, 55, -, 20 |
