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
| `make pnr` | full-size place and route on seeds 1 to 8 side by side |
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
record in runs/ gives its commands and report excerpts. Release 1.1 is commit
ed54671 (section Release 1.1). The rows that name release 1.1 or run 34 come
from its release run (runs/release-1.1.md), of which run 34 is the place and
route (runs/pnr-34-release-1.1.md, `ldi.json` hash 11d62f8d). The commits after
ed54671 add only run records and documents. Release 1.0 is commit c448786
(section Release 1.0).

| Target | State | Figure | Source |
|---|---|---|---|
| Datapath bit-exact to the reference model | met | every exposing case equals the model's bitmap with the fit done by the RTL, among them 16 by 16 and 20 by 20 zones from 1,024 fiducials sent as register frames; all 240,000 lines of the full-length rate run equal the model's line CRCs | top-all and rate of release 1.1 on commit ed54671, runs/release-1.1.md |
| Model: 95 % of held-out points within 0.5 px | met | 100.00 % at 16 by 16 and 20 by 20, PCB and fan-out profiles | `make accept` of release 1.1 on commit ed54671, runs/release-1.1.md |
| Model: no seam step above 0.25 px | met | worst 0.0080 px | `make accept` of release 1.1 on commit ed54671 |
| Rejected zone, link drop, 100 Mb/s, trigger jitter with drifting PHY clocks | met | cases pass, a rejected zone in each full-grid case among them | top-all of release 1.1 on commit ed54671 |
| Each reset domain alone, in traffic and with an access in the first cycle after it | met | `reset_core`, `reset_rx0`, `reset_rx1`, `reset_tx`, `reset_ctrl` and `reset_edge` pass; an edge reset is a core reset (Specification, Sequence rule) | top-all of release 1.1 on commit ed54671 |
| Fixed trigger-to-first-pixel delay, at most two core cycles of jitter | met | every exposing case checks the latency spread (two core cycles at most) and the edge-to-pixel delay (under 0.1 ns of variation) | top-all of release 1.1 on commit ed54671, doc/testbench.rst (Checks) |
| Underrun or core lock loss drops the shutter within one line time, reports it and recovers on the next stripe | met | `underrun_exact`: shutter falls within two core cycles after the last line, `FAILURE` bit 4, next stripe whole; `core_lock_loss`: shutter low 0.5 ns after the lock falls, next stripe whole; `all_locks_lost` and `long_outage` pass | top-all of release 1.1 on commit ed54671 |
| 20 by 20 zones on the same pins and clocks | met | `grid20` exposes against the model; one pin plan and one netlist serve both grids | top-all of release 1.1 on commit ed54671 |
| Stripe protocol and cache ring model-checked | met | every case gives the expected result (`make model`, 25 cases) | `make model` of release 1.1 on commit ed54671, runs/model-check.md |
| Core clock 120 MHz | met on seeds 1, 2, 3, 4, 6 and 8 | 122.23, 120.28, 125.85, 123.59, 121.51 and 122.77 MHz (+1.9, +0.2, +4.9, +3.0, +1.3 and +2.3 %); seeds 5 and 7 miss by 1.2 and 1.8 % on one endpoint each (KI-5) | run 34 of release 1.1, runs/pnr-34-release-1.1.md |
| ctrl clock 60 MHz | met on all eight seeds | 63.28 to 78.70 MHz | run 34 |
| rx0, rx1, tx at 125 MHz | met on all eight seeds | rx0 125.55 to 144.13, rx1 125.87 to 142.96, tx 133.40 to 150.35 MHz | run 34 |
| edge 240 MHz, tx90 | covered by pin budgets | nextpnr times no register path in either; ODDRX2F gearing and TXC shift budgets in the clock and reset plan | doc/clocks.rst |
| Hold | met on all eight seeds | no violation reported | run 34 |
| Committed seed and one other meet every clock | met | committed seed 2 and seeds 1, 3, 4, 6 and 8 (`pnr_run: PASS`); seven seeds route in 16.5 to 24.2 min, seed 5 in 81.6 min (KI-23), all inside the 100-minute limit | run 34 |
| Interface timing budgets | every budget written; none rests only on published device figures read here | Resting on routed figures (nextpnr SDF and the Trellis speed grade 8 timing): the FPGA side of the SDRAM budget, the modulator link's pair-to-pair skew and the MDIO paths. Resting on assumed figures: the FPGA's centered DDRX1 setup and hold (0.52 ns) and data valid (-0.67 ns + 0.5 UI) in both RGMII budgets (KI-18), the RTL8211F's RGMII figures, for which RGMII 2.0's are used, every SDRAM device figure (a 133 MHz-grade part at CAS latency 3), the modulator link's output skew, duty cycle, cable and receiver figures, and the PHY's MDIO figures from IEEE 802.3 clause 22. Margins: RGMII receive 0.480 ns setup and hold at 1000 and 100 Mb/s, RGMII transmit 0.130 ns each side, modulator link 0.382 ns each side | doc/pins.rst (Interface timing), doc/clocks.rst, doc/sdram.rst; `rx_window_early` and `rx_window_late` pass with the 0.52 ns window (release 1.1) and fail on it with the data edge at 0.1 and 3.6 ns (commit 960e1d1) |
| Utilization | inside the device | 42,277 LUT4 (51 %), 40,701 FF, 116 of 208 block RAMs, 52 of 156 multipliers, 160 I/O, 10 DELAYG | run 34, seed 2 |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on the six passing seeds | `pnr_report.py` fails a seed on a crossing that the plan does not list or that exceeds its limit | run 34, doc/clocks.rst (Clock-domain crossings) |
| PHY RGMII delays set and read back before a port is qualified | met | receive delay on and transmit delay off written on page 0xD08 and read back at every poll; cases `phy_strapped_wrong`, `phy_ignores_writes`, `phy_mdio_sequence` and `phy_power_cycle` pass | top-all of release 1.1 on commit ed54671 (55 of 55) |
| Receive inputs through centered input delays | met in the routed design | ten DELAYG in SCLK_CENTERED mode, delay value 39 in the IOLOGIC of every RXD and RX_CTL and in the configuration text, checked by `pnr_report.py` | run 34, seed 2 summary |
| Every port with its pin and I/O standard | met | 160 port bits on 166 balls, checker self-test 9 of 9 | doc/pins.rst |
| Planted faults caught in CI | met | 5 of 5 in `make ci` on commit ed54671; the link suite's own fault script, outside CI, caught 38 of 39 on the same commit (KI-22) | tests/mutants.csv, tests/unit/eth/faults.sh, runs/release-1.1.md |
| Unit and top-level tests | met | `make ci` 627 passed, 0 failed, planted faults caught, on commit ed54671 in 673 s; top-all 55 of 55 | `make ci` on commit ed54671, top-all of release 1.1 |
| CI within twenty minutes | met | 11 min 13 s for `make ci` on commit ed54671 in a fresh clone with an empty build folder, beside the release run; 3 min 30 s on an idle machine on commit a252437 | runs/release-1.1.md; runs/ci-time.md |
| SDRAM traffic per channel during exposure: 0.95 Gb/s written, 1.44 Gb/s read | writes met; reads shown as capacity (KI-12) | 0.9545 and 0.9544 Gb/s written and 1.0200 Gb/s read in the rate run, since a line's 68 source words are read once for its eight lanes; one channel keeps 1.44 Gb/s of reads beside 0.95 Gb/s of writes for 16,384 line periods with no late line | `make rate` of release 1.1 on commit ed54671; SDRAM load unit case (doc/sdram.rst) |
| Full-length rate run | met | 240,000 lines in one run: 1.9200 Gpix/s, 0 lines differing from the model, 954.54 and 954.42 Mb/s per link during the exposure, 0.9545 and 0.9544 Gb/s written and 1.0200 Gb/s read per channel, least fill lead 126 lines, turnaround 35.1871 ms measured | `make rate` of release 1.1 on commit ed54671, runs/release-1.1.md |
| RTL line coverage of 90 % | met | 95.72 % (3,686 of 3,851 lines) over all 55 top-level cases | `make coverage` of release 1.1 on commit ed54671, runs/release-1.1.md |
| Netlist smoke test | met | synthesized netlist under Verilator passes its case (4 checks) | `make netlist-smoke` of release 1.1 on commit ed54671 |
| Four-state run | met | every control output known at the end of reset under Icarus (21 outputs from 14.142 us) | `make four-state` of release 1.1 on commit ed54671 |

## Release 1.1

The release commit is ed54671. `make release` ran on it from a clean
checkout with an empty build folder and passed every step (`release: PASS`,
267.7 min of wall time, the rate run the longest step, runs/release-1.1.md):

| Step | Result on commit ed54671 |
|---|---|
| synth | PASS, 3.5 min, `ldi.json` hash 11d62f8d |
| pnr | PASS, 86.8 min (run 34); all eight seeds routed inside the 100-minute limit; seeds 1, 2, 3, 4, 6 and 8 meet every clock with hold met; seeds 5 and 7 miss the core clock by 1.2 and 1.8 % |
| bit | PASS, committed seed 2 |
| model | PASS, 25 cases |
| accept | PASS, 100.00 % of held-out points, worst seam step 0.0080 px |
| top-all | PASS, 55 of 55 in 48.9 min |
| coverage | PASS, 95.72 % |
| netlist-smoke | PASS |
| four-state | PASS, 21 outputs known from 14.142 us |
| rate | PASS, 240,000 lines, 0 differing from the model, turnaround 35.1871 ms, 267.7 min |

Status gives every target of the requirements beside its figure and the run
that gave it. Against release 1.0 (commit c448786) this release changes:

- RGMII receive: each RXD and RX_CTL input passes a DELAYG in SCLK_CENTERED
  mode before its IDDRX1F, so the receive interface is the centered DDRX1
  interface, and both RGMII budgets are written on its figures without
  nextpnr's zero clock network delay (doc/pins.rst, Interface timing).
- PHY delays: the MDIO poller writes the RTL8211F's receive delay on and
  transmit delay off on page 0xD08 at its first poll, reads both back at every
  poll, sets them again after a wrong read-back, and qualifies a port only
  when they read right. `PHY_STATUS` bits 20:17 report them (Interface).
- ARM in the same COMMAND write as FIT_START is refused with reason 7, as the
  interface states; release 1.0 did not refuse it.
- Timing: the control unit's register file is split from its command and
  buffer state with a two-level registered read-back, the link counters take
  registered events and clear, the transmit crossing has an output register
  and the receiver's slot select one more register. The cycles that these add
  are in the specification (Commands, Stripe reception) and the interface
  (Access timing).
- Place and route uses nextpnr's timing-driven rip-up, and the committed seed
  is 2. Six seeds of eight meet every clock and every seed routes, where
  release 1.0 had two passing seeds and one that did not route.
- Tests: the PHY model holds the delay registers and straps, four top-level
  cases check the delay setup (55 cases in all, 51 in release 1.0), and new
  unit benches cover the poller, random FIFO traffic, link event order and
  control unit order. `pnr_report.py` checks the delay value of every receive
  IOLOGIC.

The known issues as they stand after this release are KI-5, KI-10, KI-12,
KI-13, KI-14, KI-18, KI-21, KI-22 and KI-23 (Known issues). KI-9, seeds that
did not route, is closed.

To build the bitstream from a checkout, run `make pnr bit` with the tools
of Building and testing. It synthesizes the design, places and routes seeds
1 to 8, and packs the committed seed 2 into `ldi.bit` in the place-and-route
folder. `make release` repeats every step above.

### Hand-off documents

| Document | Content |
|---|---|
| doc/pins.rst | pin and bank plan, and the interface timing budgets of RGMII, the modulator link and the slow pins |
| doc/clocks.rst | clock and reset plan, with the edge clock and transmit clock budgets |
| doc/floorplan.rst | floorplan and the place-and-route results |
| doc/interface.rst | registers and ports |
| doc/sdram.rst | SDRAM channel and its interface timing budget |
| doc/specification.rst | formats, arithmetic, timing and failure rules |

## Release 1.0

The release commit is c448786. `make release` ran on it from a clean
checkout with an empty build folder and passed every step (`release: PASS`,
260.6 min of wall time, the rate run the longest step):

| Step | Result on commit c448786 |
|---|---|
| synth | PASS, 6.1 min, `ldi.json` hash 755fd46f |
| pnr | PASS, 104.5 min; seeds 1 and 5 meet every clock with hold met; seeds 2, 3, 4, 7 and 8 miss a clock; seed 6 stopped at the 100-minute limit |
| bit | PASS, seed 1 |
| model | PASS, 25 cases |
| accept | PASS, 100 % of held-out points, worst seam step 0.0080 px |
| top-all | PASS, 51 of 51 in 41.7 min |
| coverage | PASS, 95.55 % |
| netlist-smoke | PASS |
| four-state | PASS, 21 outputs known from 14.142 us |
| rate | PASS, 240,000 lines, 0 differing from the model, turnaround 35.1871 ms, 4.24 h of simulation |

Status gives every target of the requirements beside its measured figure
and the run that gave it. Each is met, with one difference in form: each
SDRAM channel reads 1.02 Gb/s during exposure rather than the 1.44 Gb/s that
the requirements work out, and the 1.44 Gb/s is shown as capacity in a unit
case (KI-12). What is open is in Known issues: the core clock's margin of
1.2 % on the two passing seeds (KI-5), seeds that do not route (KI-9), and
the receive window's dependence on the clock network delay and the PHY strap
(KI-18).

## Known issues

| Id | Issue | Reason and state |
|---|---|---|
| KI-5 | The core clock closes on six seeds of eight, the committed seed with 0.2 % in hand. | Run 34 (release 1.1) meets every clock on seeds 1, 2, 3, 4, 6 and 8 (core +0.2 to +4.9 %). Seed 7 misses by 1.8 % on SDRAM B's command state into its address output register (9 levels), and seed 5 by 1.2 % on link B's flush reset into the fetch of its stripe crossing, with one route of 4.16 ns (runs/pnr-34-release-1.1.md). The committed seed 2 was chosen on run 33, where it had 6.2 % in hand, and has 0.2 % on the release netlist. Run 33's failing seeds missed on the same SDRAM command family. Attempts so far: the registered decisions of run 24, the receiver regions of runs 25 to 28, the read queue heads of run 31, the ctrl cone registers of run 32 and the timing-driven rip-up of run 33. |
| KI-10 | The edge domain cannot be reset alone. | Its only reset, the gearbox reset, also holds CLKDIVF, which makes the core clock, so every edge reset is a core reset. The specification states this, and case `reset_edge` asserts the gearbox reset mid-stripe, checks the outcome and makes an access in the first cycle after it. |
| KI-12 | Each SDRAM channel reads 1.02 Gb/s during exposure, not the 1.44 Gb/s of the requirements. | The channel reads each of the 68 source words of a line once and broadcasts it to its eight lanes. The SDRAM load unit case keeps 1.44 Gb/s of reads beside 0.95 Gb/s of writes on one channel for 16,384 line periods with no late line, so the stated figure is shown as capacity. |
| KI-13 | Frames lost at the end of the host's queue in an rx reset cannot be counted. | Nothing on the wire shows them. Case `rx_reset_tail_lost` shows that the stripe stays RECEIVING and can never complete with the gap, and the specification states the rule (Frames lost in an rx reset). A register frame cut in an rx reset is now counted (`rx_reset_register_cut`). |
| KI-14 | The four-state run needs 21 rewrites of the RTL for Icarus 13. | Icarus rejects assignment patterns, array parameters, a string localparam chosen by a conditional and packed arrays indexed by a loop variable, aborts on the PDPW16KD model and needs casts in enum conditionals. The runner rewrites them in a copy and fails when a rewrite no longer matches. |
| KI-18 | The RGMII budgets rest on data sheet figures that were not read from the data sheet. | The receive input is built as the centered DDRX1 receive interface, and both budgets take the data sheet's figures for the centered DDRX1 interfaces, so no term rests on nextpnr's zero clock network delay and the PHY strap no longer matters. The figures themselves (setup and hold 0.52 ns, data valid -0.67 ns plus half a unit interval) were not found in a published document here and are marked assumed, as are the RTL8211F's own RGMII figures, for which RGMII 2.0's are used (doc/pins.rst, Interface timing). |
| KI-21 | The DELAYG setting is not confirmed. | nextpnr writes 39 taps for SCLK_CENTERED, and neither the SDF nor the simulation has the delay. Whether that is the setting for which the data sheet gives its window is assumed; a board must sweep the delay around 39 taps (design review I5). |
| KI-22 | One planted fault of the link suite is not caught. | In `tests/unit/eth/faults.sh` the crossing fault `plain_cut_flop` fails only in read_slang, which rejects the planted flop; a form of it that synthesizes passes every netlist check of the common suite. A fault counts as caught only when its named check fails, so the script exits 1 on this fault. Its whole run on commit ed54671 caught 38 of 39 faults, this one missed (`38 passed, 1 failed`, 2,969 s, runs/release-1.1.md). The script is not part of `make ci`. |
| KI-23 | A seed that keeps a few arcs under their slack routes for about an hour longer. | With the timing-driven rip-up, nextpnr 0.11.1 goes on rerouting the arcs that fail their slack after the congestion is gone. In seed 5 of run 34 no wire was overused from iteration 301 on, the router's count of failing arcs stayed at five until it read zero at iteration 1,500, and routing ended there, after 81.6 minutes, where the other seeds took 16.5 to 24.2 and the limit is 100 (runs/pnr-34-release-1.1.md). A slower machine could stop such a seed at the limit. No change is made in release 1.1. |

## Pins and tools

The pin plan in constraints/pins.csv is checked against the Trellis database
by `scripts/pinplan.py --check`, which also writes the LPF. The PHYs are
qualified over MDIO as in the raw recorder reference (section Ethernet
hardware). Place and route uses the heap placer and router2, with every block
RAM and every lane multiplier on a fixed site (doc/floorplan.rst).
