# Full-size place and route 23: three seeds of four meet every clock

The twenty-third run placed the netlist of commit bdb1d26 (synthesis folder
`synth-bdb42a450b9e`) with the floorplan of runs 20 to 22. Since run 22 the
lanes register their four window compares a cycle before the cache's zero
flag, and each receiver takes its header checks into the frame decision from
registers. This is the RTL of the landed tree.

```
make pnr
python3 scripts/pnr_run.py --json build/synth-bdb42a450b9e/ldi.json --lpf constraints/ldi.lpf \
    --out build/pnr-d3c3b1e0575a --seeds 1 2 3 4 --committed 1 --placer heap \
    --floorplan="--lane-multipliers --fitter-bottom"
```

## Result

| Seed | Router iterations | core | ctrl | rx0 | rx1 | tx | Hold | Verdict |
|---|---|---|---|---|---|---|---|---|
| 1 | 100 | 120.37 | 67.69 | 141.40 | 159.87 | 161.24 | met | PASS |
| 2 | 78 | 121.29 | 65.60 | 141.20 | 135.72 | 150.35 | met | PASS |
| 3 | 110 | 110.64 | 69.29 | 127.23 | 134.37 | 147.80 | met | FAIL (core, 4 endpoints) |
| 4 | 85 | 126.17 | 69.74 | 129.74 | 154.04 | 155.62 | met | PASS |

Frequencies are in MHz against 120, 60 and 125 MHz. All four seeds routed,
none with a hold violation, and seeds 1, 2 and 4 meet every clock, the
committed seed 1 among them:

```
pnr_run: seed 1: PASS
pnr_run: seed 2: PASS
pnr_run: seed 3: FAIL
pnr_run: seed 4: PASS
pnr_run: PASS
real	25m40.146s
```

The edge clock (240 MHz) and tx90 are reported as budget items, because
nextpnr times no register path in either (clock and reset plan, sections Edge
clock and Transmit clock). The cross-domain table of seed 1 lists every
crossing with its maximum delay, each matched to a crossing of the clock
plan, for example core to ctrl 3.88 ns (status, events and resume points
handshake) and ctrl to tx 5.81 ns (reply and status FIFO).

Seed 1 used 42,502 LUT4 (upper half 21,893, lower 20,609), 40,076 registers,
116 of 208 block RAMs, 52 of 156 multipliers and 160 I/O.

![placement of seed 1](pictures/pnr-23-seed1.png)

## Seed 3

```
slack  -0.705   9.038 ns  levels  5  logic  0.90  route  7.74 (longest 2.77)
    from u_sdram_a.core.fs_last_LUT4_A_Z_LUT4_Z_B_TRELLIS_FF_Q.Q  (rtl/sdram/sdram_wdma.sv:87.3)
    to   u_core_rst[24].copy.copy_hold_TRELLIS_FF_LSR_1_Q_TRELLIS_FF_Q_DI_LUT4_Z_D_LUT4_Z_C_TRELLIS_FF_Q_1.DI  (rtl/sdram/sdram_wdma.sv:270.3)
    tiles (35,3) (51,5) (23,21) (43,3)
```

Seed 3's four failing endpoints are SDRAM A's write queue (its flush
registers into the commit queue, two endpoints, -0.705 ns; synthesis named
the end register after a merged reset net), SDRAM A's scheduler state (nine
levels, -0.368 ns) and the sequencer's trigger count into its event flags
(nine levels, -0.203 ns). The write queue and scheduler of channel A sit
under the top pins among the upper lanes, and each of runs 20 to 23 had a
seed fail there.

## Runs 20 to 23

| Run | Commit | core, seeds 1 to 4 | Seeds routed | Seeds meeting every clock |
|---|---|---|---|---|
| 19 | d7bd65f | 110.35, 111.81, 105.27, - | 3 | 0 |
| 20 | 1a1ca2c | 115.33, 110.74, 120.18, 111.81 | 4 | 1 |
| 21 | 25261aa | 121.58, 106.47, 104.22, 119.82 | 4 | 1 |
| 22 | 1e1eb12 | 112.35, 113.65, 118.51, 121.97 | 4 | 1 |
| 23 | bdb1d26 | 120.37, 121.29, 110.64, 126.17 | 4 | 3 |

A change to SDRAM's read queue (commit bffa9a3, from run 22 seed 2) was
made after this netlist and taken back (commit 6389c2f), so that the landed
RTL is the one placed here.

## Checks

The receiver's header copies carry an assertion that compares them with the
header fields when the decision is taken. With the stripe check planted
wrong (`header_open || header_match` in a scratch copy of the tree), the
Ethernet unit suite failed on it:

```
[537524000] %Error: eth_rx.sv:450: Assertion failed in tb_eth.port[0].dut.link.receiver:
eth_rx: header copies differ from the header at the decision
32 passed, 1 failed
```

The lane's registered window compares have no assertion of their own; the
lane and lane specification suites compare every pixel with the lane's
reference (29 and 38 tests pass), and case `full_seams` of the all-cases run
on this RTL compares its exposed lines with the model's bitmap.
