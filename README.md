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
| `make bit` | the bitstream of the committed seed |
| `make model` | the Murphi protocol models |
| `make accept` | the reference model's full-size acceptance runs |
| `make release` | every full-size run of a release from a clean checkout |

## Status

The figures below come from the commits and runs named with them. Each run
record in runs/ gives its commands and report excerpts.

| Target | State | Figure | Source |
|---|---|---|---|
| Datapath bit-exact to the reference model | met on the full-width case | 300 lines of 4,096 columns across column and row seams equal the model's bitmap, with the fit done by the RTL from the fiducial frames | top-level case `full_seams`, commit f099cf5 and later |
| Model: 95 % of held-out points within 0.5 px | met | 100 % at 16 by 16 and 20 by 20, worst 0.489 px | runs/model-acceptance.md |
| Model: no seam step above 0.25 px | met | worst 0.008 px | runs/model-acceptance.md |
| Rejected zone, link drop, 100 Mb/s, trigger jitter with drifting PHY clocks | met | cases pass, first bit 47.5 core cycles after the sampling edge of the trigger, spread within one core cycle | top-level `--all` run, commit 1fc48af |
| Stripe protocol and cache ring model-checked | met | both pass, 21 negative cases fail as they must | runs/model-check.md |
| Core clock 120 MHz | not met | best 105.45 MHz | runs/pnr-04-dsp-registers.md, commit fb98c2c |
| ctrl clock 60 MHz | not met | best 59.89 MHz | runs/pnr-02-router2.md |
| rx0, rx1, tx at 125 MHz | met in runs 3 and 4 | 132.86, 126.44, 152.11 MHz | runs/pnr-04-dsp-registers.md |
| Hold | met on every routed seed | no violation reported | runs/pnr-02 to pnr-04 |
| Utilization | inside the device | 40,120 LUT4 (48 %), 37,400 FF, 116 of 208 block RAMs, 52 of 156 multipliers | runs/pnr-04-dsp-registers.md |
| Every port with its pin and I/O standard | met | 160 port bits on 166 balls, checker self-test 9 of 9 | doc/pins.rst |
| Planted faults caught in CI | met | 4 of 4 | tests/mutants.csv |
| Unit and top-level tests | passing apart from the listed known failures | 484 passed, 5 listed failures (KI-1 to KI-4) | `make ci` on commit 1a6615f, tests/known_failures.txt |

## Known issues

| Id | Issue | Reason and state |
|---|---|---|
| KI-1 | A core stop in the middle of an SDRAM transfer holds a row open past the assumed 120 µs tRAS maximum. | No command reaches the SDRAM without the core clock. Restarts now close every row at once and idle rows close after 16 cycles, which shortens the exposure. Test `sdram_spec outage` fails and stays in. |
| KI-2 | The sequencer's tests do not catch a lane read stage set two cycles early. | The fault stays inside the exact bound that the testbench checks at the sequencer's ports. Planted fault `seq fault_read_stage_early` stays listed. |
| KI-3 | A frame that ends while its rx domain is held in reset is not counted in `DROP_CUT`. | The rx logic is in reset and cannot see it. The loss still shows as a gap, but the counters do not add up to the frames on the wire. Tests `eth_spec rx_reset_long`, `top reset_rx0` and `top reset_rx1` fail and stay in. |
| KI-4 | A write-side reset of the framed crossing does not raise the cut flag of a frame left open. | In the design the writer is reset with the write side, so the open frame is cleared with the pointers, but the documented flag is not raised. Test `eth_spec fifo` fails and stays in. |
| KI-5 | The core clock misses 120 MHz and the ctrl clock misses 60 MHz in the full-size runs. | Four runs, each with a fix for the cause that the previous one showed: router1 did not converge, then 77.12 MHz with merged lane registers, 95.39 MHz with each lane's multiplier 38 rows from its logic, and 105.45 MHz with the multiplies in the DSP registers. The core path now starts at the single core reset register, which the blender uses synchronously. The ctrl path (best 59.89 MHz) runs through the fitter's microcode decode into its divider's range flag. Both next fixes are stated in runs/pnr-04-dsp-registers.md and were not run. |
| KI-6 | Release runs not built: the full-length Verilator rate run, 90 % line coverage, the smoke test on the synthesized netlist and the four-state Icarus run of the whole top level. | `make release` fails on purpose until they exist. |
| KI-7 | Top-level case `underrun_exact` is not written. | The testbench cannot yet stall a fill by a set number of cycles. It fails in `--all` runs. |
| KI-8 | Several full-size seeds did not finish routing in 35 to 40 minutes. | router2 kept hundreds to thousands of overused wires on three of four seeds in runs 2 to 4, so the rule of the committed seed plus one other is not shown yet. |
| KI-9 | The upper half of the fabric holds more logic than the lower half. | 24,433 against 15,687 LUT4 in run 4. No region constraint is applied. |

## Pins and tools

The pin plan in constraints/pins.csv is checked against the Trellis database
by `scripts/pinplan.py --check`, which also writes the LPF. The PHYs are
qualified over MDIO as in the raw recorder reference (section Ethernet
hardware). Place and route uses the heap placer and router2, because the
static placer of nextpnr-ecp5 0.11.1 did not converge on the lane's six
block RAMs sharing address nets.
