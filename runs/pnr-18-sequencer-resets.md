# Full-size place and route 18: one seed routed at 114.63 MHz

The eighteenth run placed the netlist of commit 705efca (synthesis folder
`synth-100e82d19817`) with the floorplan of run 17. Since run 17 each of the
sequencer's channel blocks had gained a reset copy of its own.

```
make pnr
python3 scripts/pnr_run.py --json build/synth-100e82d19817/ldi.json --lpf constraints/ldi.lpf \
    --out build/pnr-83ffc7cd7a0c --seeds 1 2 3 4 --committed 1 --placer heap \
    --floorplan="--lane-multipliers --fitter-bottom"
```

## Result

| Seed | Router iterations | core | ctrl | rx0 | rx1 | tx | Failing core endpoints |
|---|---|---|---|---|---|---|---|
| 1 | stopped at 250 | | | | | | |
| 2 | stopped at 41 | | | | | | |
| 3 | stopped at 140 | | | | | | |
| 4 | 208 | 114.63 | 64.72 | 124.98 | 120.48 | 123.58 | 8 |

Frequencies are in MHz against 120, 60 and 125 MHz. Seed 4 routed with no
hold violation. Seeds 1 to 3 were stopped after 27 minutes with 258, 5,438
and 718 overused wires; their overuse had fallen to 60, 1,840 and 145 and
risen again. On all three the overused wires lay at columns 40 to 70, rows 20
to 60, and the control unit's nets carried most of the overuse (153, 2,996
and 619 of the overuse counts on the last iteration), followed by the links,
the register unit and the fitter.

Seed 4 used 41,854 LUT4 (upper half 21,750, lower 20,104) and 39,473
registers, 116 block RAMs and 52 multipliers.

![placement of seed 4](pictures/pnr-18-seed4.png)

## Worst paths of seed 4

| Clock | Start to end | Worst |
|---|---|---|
| core | SDRAM A's scheduler, six levels 1; the write queue's `fs_ready` register to the enables of link 0's stream register, 36 columns away, 7 | -0.391 |
| rx1 | the receiver's verdict to its match register, 5.60 ns of routing | -0.300 |
| tx | the transmit crossing's block RAM output (no output register) to the transmitter | -0.092 |
| rx0 | the data crossing's reset flag through four levels to the receiver's event register | -0.001 |

```
slack  -0.391   8.724 ns  levels  6  logic  1.08  route  7.25 (longest 3.18)
    from u_sdram_a.core.ctrl.pin_cs_n_TRELLIS_FF_Q_DI_LUT4_Z_C_TRELLIS_FF_DI.Q  (rtl/sdram/sdram_ctrl.sv:307.3)
    to   u_sdram_a.core.ctrl.pin_cs_n_..._TRELLIS_FF_Q.DI  (rtl/sdram/sdram_rdma.sv:81.3)
    tiles (56,3) (55,3) (55,4) (59,14) (56,5)
slack  -0.225   8.558 ns  levels  1  logic  0.18  route  7.98 (longest 5.37)
    from u_core_rst[24].copy.copy_hold_TRELLIS_FF_LSR_1_Q_TRELLIS_FF_Q.Q  (rtl/sdram/sdram_wdma.sv:67.3)
    to   u_stream[0].stage.out_data_TRELLIS_FF_Q_15.CE  (rtl/common/stream_register.sv:47.5)
    tiles (42,8) (11,21) (6,44)
```

The second start register is the write queue's `fs_ready` (sdram_wdma.sv
line 67); synthesis named it after a merged net.

## Fix that followed (run 19)

- the control unit's register access takes two cycles: the read multiplexer
  and a one-hot address decode end at registers, and every write enable
  starts from one

| Run | core, seeds 1 to 4 | Seeds routed | Failing core endpoints |
|---|---|---|---|
| 17 | 110.56, 104.03, 93.81, - | 3 | 14, 31, 52, - |
| 18 | -, -, -, 114.63 | 1 | -, -, -, 8 |
