# Full-size place and route 34: release 1.1, six seeds meet every clock

Run 34 is the place and route of the release 1.1 run. `make release` ran on
commit ed54671 from a clean checkout with an empty build folder (section
Release 1.1 of the README). Its synthesis wrote `ldi.json` hash 11d62f8d
(synthesis folder `synth-b96072953a6e`), the netlist of commit 1021813 that
run 33 had not placed. The floorplan and options are those of run 33:

```
make release        # runs make pnr and make bit among its steps
```

```
pnr_run.py ... --seeds 1 2 3 4 5 6 7 8 --committed 2 --placer heap \
    --floorplan="--lane-multipliers --fitter-bottom" --router-options="--tmg-ripup"
```

## Result

| Seed | core | ctrl | rx0 | rx1 | tx | Core margin | Hold violations | Route time | Router iterations | Verdict |
|---|---|---|---|---|---|---|---|---|---|---|
| 1 | 122.23 | 75.46 | 144.13 | 136.76 | 150.35 | +1.9 % | 0 | 19.3 min | 100 | PASS |
| 2 | 120.28 | 73.80 | 131.53 | 142.96 | 142.51 | +0.2 % | 0 | 17.5 min | 47 | PASS |
| 3 | 125.85 | 71.87 | 134.95 | 142.41 | 141.84 | +4.9 % | 0 | 18.8 min | 74 | PASS |
| 4 | 123.59 | 70.57 | 143.93 | 125.87 | 141.16 | +3.0 % | 0 | 24.2 min | 131 | PASS |
| 5 | 118.57 | 63.28 | 125.55 | 137.65 | 137.76 | -1.2 % | 0 | 81.6 min | 1,500 | FAIL (core) |
| 6 | 121.51 | 71.20 | 141.36 | 129.45 | 149.14 | +1.3 % | 0 | 16.5 min | 71 | PASS |
| 7 | 117.87 | 76.07 | 143.86 | 137.80 | 133.40 | -1.8 % | 0 | 18.9 min | 46 | FAIL (core) |
| 8 | 122.77 | 78.70 | 144.09 | 133.99 | 141.40 | +2.3 % | 0 | 19.2 min | 63 | PASS |

Frequencies are in MHz against 120, 60, 125, 125 and 125 MHz. Route time runs
from the seed's start to the last write of its log; the 100-minute limit held
for every seed. `pnr_run.py` gave `pnr_run: PASS` for the committed seed 2,
and `make bit` packed its configuration (`ldi.bit`, 1,332,060 bytes).

Against the release bar (every seed routed within the limit, at least four of
eight meeting every clock with hold met, the committed seed among them) the
run has eight routed seeds, six passing seeds and the committed seed passing.
Seed 2's core margin is the smallest of the six (+0.2 %); the committed seed
was chosen on run 33, where it had the most (+6.2 %), before this netlist was
placed.

Seed 2's report, excerpted from its summary:

```
| core | clk_core | 120.00 | 120.28 | PASS |
| rx0 | eth0_rxc | 125.00 | 131.53 | PASS |
| rx1 | eth1_rxc | 125.00 | 142.96 | PASS |
| tx | clk_tx | 125.00 | 142.51 | PASS |
| ctrl | clk_ctrl | 60.00 | 73.80 | PASS |
Hold violations reported after routing: 0
| rx0 | core | 2.27 | 8.00 | accepted stripe data frames, asynchronous FIFO |
| eth0_rx_ctl | X0/Y44/IOLOGICD | IDDRX1_ODDRX1 | 39 |
| eth1_rxd[0] | X0/Y38/IOLOGICA | IDDRX1_ODDRX1 | 39 |
Configuration text: 10 IOLOGIC delay words set, values [39]
| TRELLIS_COMB | 42277 | 83640 |
| TRELLIS_FF | 40701 | 83640 |
| DP16KD | 116 | 208 |
| MULT18X18D | 52 | 156 |
```

![placement of seed 2](pictures/pnr-34-seed2.png)

## What fails

`scripts/sta_paths.py` on the two failing seeds' routed results (core clock,
8.333 ns):

| Seed | Failing endpoints | Path |
|---|---|---|
| 5 | 1, -0.101 ns | link B's flush reset (`fs_flush`, a reset synchronizer in the core domain) into the fetch of its stripe crossing's read side, 4 levels, 7.32 ns of routing with one route of 4.16 ns |
| 7 | 1, -0.151 ns | SDRAM B's command state into its address output register (`pin_addr`), 9 levels, 6.47 ns of routing |

Seed 7's path is of the SDRAM command family of known issue KI-5. Seed 5's is
new: the flush reset is one register driving the crossing's read side from
far away.

## Seed 5 and the timing-driven rip-up

Seed 5 had no overused wire from router iteration 301 on, but nextpnr's
timing-driven rip-up still counted 5 arcs failing their slack
(`tmgfail=5`) and rerouted them at every iteration until iteration 1,500,
where the count dropped to 0 and routing ended (log lines
`iter=1499 ... tmgfail=5` and `iter=1500 ... tmgfail=0 archfail=0`). The
1,200 iterations that changed nothing took about 60 minutes, so the seed
finished after 81.6 minutes against the limit of 100. Run 33 did not show
this: its seeds took 50 to 123 iterations. A seed that keeps a few arcs that
the router cannot bring under their slack therefore costs about an hour and
comes near the limit. This is listed in the known issues (KI-23).
