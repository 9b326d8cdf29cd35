# landshut-ldi raster engine

The raster engine is the FPGA image of a direct imager for PCBs and fan-out
panels. It runs on an LFE5U-85F, speed grade 8, in the CABGA381 package. The
host streams each exposure stripe, 4,096 pixels wide at one bit per pixel,
over two gigabit RGMII links. Two 32-bit SDR SDRAM channels double-buffer the
stripes. The engine fits a piecewise-affine map to up to 1,024 fiducials on a
grid of up to 20 by 20 zones, blends it across the zone seams, remaps every
output pixel through it in sixteen lanes at 120 MHz, and sends 1.92 Gpix/s to
the modulator board over an LVDS link.

## Documents

| Document | Content |
|---|---|
| doc/specification.rst | formats, arithmetic, timing and failure rules |
| doc/interface.rst | registers, ports and the outcome where requests meet |
| doc/design.rst | units and internal buses |
| doc/pins.rst | pin and bank plan |
| doc/clocks.rst | clock and reset plan |
| doc/floorplan.rst | floorplan and full-size place-and-route results |
| doc/sdram.rst | SDRAM channel and its interface timing budget |
| doc/model.rst | reference model, case files and acceptance metrics |
| doc/protocol_models.rst | Murphi models of the stripe protocol and the cache ring |
| doc/testbench.rst | board models and the top-level testbench |
| doc/design_review.rst | review findings and the tests that cover them |
| runs/ | run records |

## Building and testing

You need yosys with `read_slang`, nextpnr-ecp5 and the Trellis database,
ecppack, Verilator 5, Icarus Verilog, Python 3.11 with numpy, and for the
protocol models the rumur package. `.ci/run` installs whatever is missing and
then runs the test command:

    make ci

That lints the RTL, checks the pin plan against the device database, runs
every unit suite and the short top-level cases, synthesizes the whole design,
packs it for the device and runs the planted-fault table.

| Target | What it runs |
|---|---|
| `make ci` | the CI checks above |
| `make test` | every unit suite and the top-level CI cases |
| `make synth`, `make pack` | synthesis and packing of the whole design |
| `make pnr` | full-size place and route on seeds 1 to 4 side by side |
| `make bit` | the bitstream of the committed seed, after `make pnr` |
| `make model` | the Murphi protocol models |
| `make accept` | the reference model's full-size acceptance runs |
| `make top-all` | every top-level case |
| `make rate` | the full-length rate run (`RATE_LINES` sets a shorter stripe) |
| `make coverage` | RTL line coverage over every top-level case |
| `make netlist-smoke`, `make four-state` | the synthesized netlist on a short case, and the four-state start-up under Icarus |
| `make release` | every run above from a clean checkout, passing only when each one passes |

## Status

The figures below come from the commits and runs named with them. Each run
record in runs/ gives its commands and report excerpts. The RTL of the
landed tree is that of commit 7cd2268 (no RTL file changed after it).

| Target | State | Figure | Source |
|---|---|---|---|
| Datapath bit-exact to the reference model | met | 300 lines of 4,096 columns across column and row seams equal the model's bitmap, with the fit done by the RTL; 60,000 lines of the rate run equal the model's line CRCs | case `full_seams` in `make ci` on commit cd51df9, runs/release-rate.md (RTL of commit 45f8972) |
| Model: 95 % of held-out points within 0.5 px | met | 100 % at 16 by 16 and 20 by 20, worst 0.489 px | runs/model-acceptance.md |
| Model: no seam step above 0.25 px | met | worst 0.008 px | runs/model-acceptance.md |
| Rejected zone, link drop, 100 Mb/s, trigger jitter with drifting PHY clocks | met | cases pass, first bit 47.5 core cycles after the sampling edge of the trigger, spread within one core cycle | all-cases run on commit dea374a |
| Each reset domain alone, PHY qualification | met but ctrl and edge | cases `reset_core`, `reset_rx0`, `reset_rx1`, `reset_tx`, `link_1000_half`, `link_drop` and `edge_clock_stop` pass; `reset_ctrl` fails one check (KI-16); the edge domain has no reset of its own (KI-10) | all-cases run on commit dea374a |
| Stripe protocol and cache ring model-checked | met | both pass, every negative case fails as it must (`make model`, 25 cases) | runs/model-check.md, and `make model` run again on the models of commit caf7a75, which no later commit changed |
| Core clock 120 MHz | not met (KI-5) | best 115.10 MHz; 109.89, 115.10, 94.54 and 103.94 MHz on seeds 1 to 4 | runs/pnr-13-final.md, commit 7cd2268 |
| ctrl clock 60 MHz | met on every seed | 70.67, 68.18, 67.50 and 68.18 MHz on seeds 1 to 4 | runs/pnr-13-final.md, commit 7cd2268 |
| rx0, rx1, tx at 125 MHz | met on seeds 1, 3 and 4 | rx0 140.88 to 151.35, rx1 126.92 to 144.15, tx 148.79 to 159.26 MHz on those seeds; seed 2 reached 121.73 MHz on rx0 | runs/pnr-13-final.md, commit 7cd2268 |
| edge 240 MHz, tx90 | covered by pin budgets | nextpnr times no register path in either; ODDRX2F gearing and TXC shift budgets in the clock and reset plan | doc/clocks.rst |
| Hold | met on every routed seed | no violation reported | runs/pnr-05-block-ram-sites.md to runs/pnr-13-final.md |
| Every seed routes | met in runs 8 and 13 | all four seeds in 82 to 190 router iterations in run 13; one seed of four did not finish in runs 10 and 12 (KI-9) | runs/pnr-13-final.md |
| Units out of context, a third above their clock | met | every unit on both seeds (table in doc/floorplan.rst) | runs/*-ooc.md |
| Utilization | inside the device | 41,660 LUT4 (50 %), 38,312 FF, 116 of 208 block RAMs, 52 of 156 multipliers; upper half 24,657 LUT4, lower half 17,003 | runs/pnr-13-final.md, seed 1 |
| Every port with its pin and I/O standard | met | 160 port bits on 166 balls, checker self-test 9 of 9 | doc/pins.rst |
| Planted faults caught in CI | met | 5 of 5 | tests/mutants.csv |
| Unit and top-level tests | passing in CI; one all-cases failure listed | 533 passed, 0 failed in the unit suites and the CI cases, 5 of 5 planted faults caught, 28 min 20 s of wall time beside other runs; `reset_ctrl` listed (KI-16) | `make ci` on commit cd51df9, tests/known_failures.txt |
| Full-length rate run | partly met | 60,000 of 240,000 lines in 2.22 h: 1.9200 Gpix/s, 954.54 and 954.42 Mb/s per link, 0.954 Gb/s written and 1.020 Gb/s read per channel, turnaround 35.20 ms derived for 240,000 lines (KI-11, KI-12) | runs/release-rate.md (RTL of commit 45f8972) |
| RTL line coverage of 90 % | met | 94.23 % over 40 top-level cases | runs/release-coverage.md (RTL of commit 45f8972) |
| Netlist smoke test | met | synthesized netlist under Verilator: 32 exposed lines equal the model's bitmap | runs/release-netlist.md (RTL of commit 45f8972) |
| Four-state run | met | every control output known at the end of reset under Icarus | runs/release-four-state.md (RTL of commit 45f8972) |

The all-cases run (`make top-all`) on commit dea374a passed 42 of its 44
cases, three at a time in 42 minutes of wall time. `reset_ctrl` failed one
check (KI-16). `outage_mid_transfer` failed only on one SDRAM hold violation
at its clock stop, which the testbench accepts from commit 08880ac on, where
the case passes. The release runs of rate, coverage, netlist and four-state
were run on the RTL of commit 45f8972 (KI-15).

## Known issues

| Id | Issue | Reason and state |
|---|---|---|
| KI-5 | The core clock misses 120 MHz. | Thirteen full-size runs, each with a fix for the cause that the previous one showed (runs/). The best figure is 115.10 MHz (run 13, seed 2). The remaining paths are 7 to 10 ns routes with one or two LUT levels between registers that the heap placer puts 20 to 40 columns apart, inside or next to a lane or the blender. Region constraints could not be used, because nextpnr-ecp5 0.11.1 packs clusters that its pre-place script cannot see (runs/pnr-07-lane-multipliers.md). doc/floorplan.rst (What limits the core clock) gives the changes that would remove these paths and their cost. |
| KI-9 | One of four seeds did not finish routing in runs 10 and 12, and rx0 reached 121.73 MHz on seed 2 of run 13. | The stalled seeds kept their overuse in the tiles between the control unit and EBR row 46, where the register read multiplexers of the control unit and the fitter meet (runs/pnr-12-link-timing.md). All four seeds routed in runs 8 and 13. |
| KI-10 | The edge domain cannot be reset alone. | Its only reset, the gearbox reset, also holds CLKDIVF, which makes the core clock, so every edge reset is a core reset. Case `edge_clock_stop` stops the edge clock with the lock held instead. |
| KI-11 | The rate run covers 60,000 of the 240,000 lines of a stripe. | A full stripe is about 1.1 s of simulated time, about 8 hours at the 38.7 µs/s that Verilator reached. `make rate` runs the full length. |
| KI-12 | Each SDRAM channel reads 1.02 Gb/s during exposure, not the 1.44 Gb/s of the requirements. | The channel reads each of the 68 source words of a line once and broadcasts it to its eight lanes. 1.44 Gb/s counts the lanes' overlapping 12-word windows separately. The channel offers 2.69 Gb/s, so the read load is lower than planned and the margin larger. |
| KI-13 | Two losses in an rx reset are not counted in full. | A register frame cut in the same reset leaves `DROP_CUT` one short, and frames lost at the end of the host's queue are missed when the host resends from RESUME first. The specification states both (Frames lost in an rx reset). |
| KI-14 | The four-state run needs 16 rewrites of the RTL for Icarus 13. | Icarus rejects the enum patterns of two units, aborts on the PDPW16KD model and needs casts in enum conditionals. The runner rewrites them in a copy and fails when a rewrite no longer matches. |
| KI-15 | The release runs of rate, coverage, netlist and four-state were recorded on the RTL of commit 45f8972. | The RTL changed after them (link timing, loss counting, SDRAM reset registers, the 100 µs outage rule, the registered ARM compare). `make release` runs them again on the current RTL. |
| KI-16 | After a ctrl reset, link A counts one frame more than the PHY put on the wire since the release. | Case `reset_ctrl` fails on this one check of 1,250. The extra frame is in `DROP_CUT`. The loss counting of an rx reset counts a burst under way at the reset once, and a ctrl reset also resets rx and clears the counters. Counting the wire from the start of the ctrl reset instead left link A one frame over and put link B one frame under, so which frame is counted twice is not yet known. The case stays listed. |

## Pins and tools

The pin plan in constraints/pins.csv is checked against the Trellis database
by `scripts/pinplan.py --check`, which also writes the LPF. The PHYs are
qualified over MDIO as in the raw recorder reference (section Ethernet
hardware). Place and route uses the heap placer and router2, with every block
RAM and every lane multiplier on a fixed site (doc/floorplan.rst).
