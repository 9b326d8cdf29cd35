# Full-size place and route 29 to 31: read queue heads and job select copies

Run 29 placed the netlist of commit 9cfa018 (synthesis folder
`synth-0940dcc8d9c1`, the RTL of the release on commits cb7d630 and 7c0a6b2)
without the receiver regions, on seeds 2 to 9, to list what fails. Runs 30
and 31 placed the RTL with the two changes that the listing called for. Every
run used the floorplan of run 23:

```
make pnr FLOORPLAN="--lane-multipliers --fitter-bottom" SEEDS="1 2 3 4 5 6 7 8"
```

## Run 29: what failed

| Seed | core | ctrl | rx0 | rx1 | tx | Verdict |
|---|---|---|---|---|---|---|
| 2 | 116.74 | 68.63 | 144.07 | 139.55 | 150.60 | FAIL (core) |
| 3 | 104.52 | 74.11 | 153.96 | 136.00 | 141.58 | FAIL (core) |
| 4 | 111.09 | 65.01 | 140.10 | 128.40 | 137.55 | FAIL (core) |
| 5 | 104.43 | 56.50 | 142.59 | 136.74 | 157.60 | FAIL (core, ctrl) |
| 6 | 116.59 | 75.82 | 144.63 | 132.45 | 134.61 | FAIL (core) |
| 7 | 124.27 | 75.00 | 124.88 | 143.37 | 158.73 | FAIL (rx0) |
| 8 | 122.19 | 59.23 | 135.24 | 145.62 | 156.32 | FAIL (ctrl) |
| 9 | 108.12 after placement | 67.94 | 135.45 | 136.48 | 140.27 | stopped after 83 router iterations, 14,528 wires overused |

Frequencies are in MHz against 120, 60 and 125 MHz. Seed 9 was stopped by
hand at 86 minutes to free its cores for run 31.

The failing core endpoints (`scripts/sta_paths.py` on each routed seed):

| Seed | Failing endpoints | Paths |
|---|---|---|
| 2 | 7, SDRAM B | `rdma.rd_valid` through the READ decision (`rd_pop`) into the read queue's enables, 6 levels, 7.00 ns routing |
| 3 | 21 blender, 3 SDRAM A | `read_valid3` into the job registers (`job_base0`, `job_base1`, `job_tag`), 3 to 5 levels, 8.45 ns routing |
| 5 | 15 SDRAM A, 1 sequencer | the READ decision (`issue_read`, 4 levels) into the read queue's enables through `start` |
| 6 | 1, blender | `read_valid3` into `job_base0`, 5 levels, 7.28 ns routing |

## The changes (commit 98f4ed6)

* The read queue has two head registers and a registered pop, as the write
  queue has; `rd_pop` reaches three registers only (doc/sdram.rst, Line read
  and broadcast). This is the change that doc/floorplan.rst (Margin and what
  is left) listed and that had not been made.
* The blender's job registers load from four copies of their three selects,
  one copy for each group of job registers (`fanout_copy`, so 16 copies in
  the full-size build instead of 12).

Out of context on commit 98f4ed6: the SDRAM channel 180.67 / 182.72 MHz and
the blender 201.21 / 184.23 MHz on seeds 1 / 2 (runs/sdram-ooc.md,
runs/fit-ooc.md), both above the 160 MHz aim.

## Run 30: a working state

Run 30 placed a working state that was not committed. Its blender gave the
lane job the first place in the select order, which a top-level case
(`all_locks_lost`) showed to differ in reset; commit 98f4ed6 keeps the order
the flags had. Seeds 4, 6 and 8 met every clock (core 130.19, 130.94 and
121.11 MHz, hold clean), seed 7 failed rx1 (116.05 MHz), seeds 1 and 2 failed
core (114.93 and 100.02 MHz, SDRAM B's write queue and lane 0's feed), and
seeds 3 and 5 were stopped while routing to free their cores for run 31.

## Run 31: commit 98f4ed6

| Seed | core | ctrl | rx0 | rx1 | tx | Verdict |
|---|---|---|---|---|---|---|
| 1 | 121.48 | 73.28 | 144.34 | 146.46 | 152.93 | PASS, hold clean |
| 2 | 124.61 | 79.61 | 141.14 | 123.79 | 154.56 | FAIL (rx1) |
| 3 | 117.43 | 73.15 | 142.67 | 152.91 | 136.13 | FAIL (core, 1 endpoint) |
| 4 | 113.12 | 72.86 | 153.19 | 136.48 | 141.24 | FAIL (core, 3 endpoints) |
| 5 | 121.43 | 68.69 | 145.35 | 159.36 | 166.03 | PASS, hold clean |
| 7 | 119.93 | 64.98 | 151.70 | 134.77 | 151.91 | FAIL (core, 1 endpoint, -0.01 ns) |

Seeds 6 and 8 were stopped while routing to free their cores for the
release run below, which repeats them.

```
pnr_report: seed 1
| core | clk_core | 120.00 | 121.48 | PASS |
| rx0 | eth0_rxc | 125.00 | 144.34 | PASS |
| rx1 | eth1_rxc | 125.00 | 146.46 | PASS |
| tx | clk_tx | 125.00 | 152.93 | PASS |
| ctrl | clk_ctrl | 60.00 | 73.28 | PASS |
Hold violations reported after routing: 0
pnr_report: PASS
```

Seed 5 passes in the same way (core 121.43 MHz, no hold violation). Seed 1
uses 41,842 LUT4 and 40,194 registers, 116 block RAMs and 52 multipliers.

![placement of seed 1](pictures/pnr-31-seed1.png)

No seed fails on the READ decision or on the job registers any more. The
failing seeds now fail on one to three endpoints: SDRAM A and B's start-up
sequencer, from `keep_content_q` into the wait count and state (seed 4, 26
of the 30 worst endpoints), the scheduler's state into the command register
(seed 3), and the read queue's heads (seed 7, 0.01 ns).

## Release on commit 7288beb

`make release` from a clean checkout placed the same netlist (the same
`ldi.json` hash as run 31) on seeds 1 to 8, with the defaults of commit
7288beb. Seeds 1 to 5 and 7 gave exactly the figures of run 31.

```
pnr_run: seed 1: PASS
pnr_run: seed 2: FAIL
pnr_run: seed 3: FAIL
pnr_run: seed 4: FAIL
pnr_run: seed 5: PASS
pnr_run: seed 6: no routed result
pnr_run: seed 7: FAIL
pnr_run: seed 8: FAIL
pnr_run: PASS
```

Seed 8 fails core (116.82 MHz, a fill request from the sequencer into SDRAM
B's line queue over 4.65 ns of routing) and ctrl (50.62 MHz). Seed 6 was
stopped at the 100-minute limit with 13,703 wires still overused at router
iteration 43. The step took 105.0 min and `make bit` packed seed 1.

## Release on commit c448786

`make release` from a clean checkout placed the same netlist (`ldi.json`
hash 755fd46f, place-and-route folder `pnr-d5e1341258a9`) on seeds 1 to 8
with the committed defaults. Every seed gave exactly the figures of the
release on commit 7288beb, seeds 1 and 5 meet every clock with hold met, and
the placement picture equals runs/pictures/pnr-31-seed1.png byte for byte.
The step took 104.5 min.

```
pnr_run: seed 1 exited 0 after 25.0 min
pnr_run: seed 5 exited 0 after 27.3 min
pnr_run: seed 6 stopped at the 100 min limit
| core | clk_core | 120.00 | 121.48 | PASS |
| rx0 | eth0_rxc | 125.00 | 144.34 | PASS |
| rx1 | eth1_rxc | 125.00 | 146.46 | PASS |
| tx | clk_tx | 125.00 | 152.93 | PASS |
| ctrl | clk_ctrl | 60.00 | 73.28 | PASS |
Hold violations reported after routing: 0
pnr_run: seed 1: PASS
pnr_run: seed 5: PASS
pnr_run: PASS
```

The router overuse of all eight seeds, seed 6's divergence among it, is
mapped in runs/route-congestion.md.

## Fix that followed

The committed floorplan drops the receiver regions, which legalised on 2 of
12 seeds (runs/pnr-25-receiver-regions.md), and `make pnr` places seeds 1 to
8 side by side, so that every release run gives the figure of eight seeds.
The committed seed stays seed 1.

## Failed or unchecked

* The core clock passes with 1.2 % in hand on seeds 1 and 5. Five of the
  seven routed seeds of the release miss a clock, four of them by one to
  three core endpoints, and seed 6 does not finish routing.
* The start-up sequencer's `keep_content_q` paths (seed 4) were not changed.
