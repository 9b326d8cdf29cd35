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
| `make pnr` | full-size place and route on seeds 1 to 8 side by side; a seed whose router diverges or whose rip-up stalls is stopped and counted as failing, and the seed that meets every clock with the most core margin becomes the committed seed (`SEED=<n>` forces one, `PNR_BAR=1` fails a run that misses the release bar) |
| `make bit` | the bitstream of the committed seed, after `make pnr`, with the revision stamped in |
| `make bit-check BIT=<file> REV=<commit>` | unpacks a bitstream and compares its revision block RAM and USERCODE with a commit |
| `make flash` | the image for the master SPI flash on bank 8, after `make pnr` |
| `make model` | the Murphi protocol models |
| `make accept` | the reference model's full-size acceptance runs |
| `make top-all` | every top-level case |
| `make rate` | the full-length rate run (`RATE_LINES` sets a shorter stripe) |
| `make coverage` | RTL line coverage over every top-level case |
| `make netlist-smoke`, `make four-state` | the synthesized netlist on a short case, and the four-state start-up under Icarus |
| `make release` | every run above from a clean checkout, passing only when each one passes |

## Status

The figures below come from the commits and runs named with them. Each run
record in runs/ gives its commands and report excerpts. Release 1.2 is commit
3b5ef5c (section Release 1.2). The rows that name release 1.2 come from its
second release run (runs/release-1.2-second-run.md), whose place and route
gave the results of run 40 seed for seed on the same netlist (`ldi.json` hash
a67ea567, runs/pnr-40-loop-levels.md). Rows that name run 38 or commit
9a56f0a come from the first release run of release 1.2 (runs/release-1.2.md).
The figures of this page come from commit 3b5ef5c unless a row names
another. From commit 363df59 the RTL of main differs from the release: the
PRBS seeds, the receive delay range and return guard, the board test's
data line inverse, the sequencer's line-end timers, from commit 25da25f
the register path and the receiver, and from commit c3e5702 the SDRAM
channels' head logic (section After release 1.2). Main has
had full-size runs 46 to 59, and every step of `make release` ran on its
RTL of commit 3e80c99 (commits 6db4974 and 9029f9d). Each passed but two:
the place and route misses the release bar as run 57 did, and the
full-length rate run on commit 9029f9d failed in its bench. After the bench
fix of commit d04f752 runs of 6,000 and 30,000 lines pass, and the full
length was not repeated (KI-30, runs/main-release-steps-6db4974.md). Main's figures for its register path come from the
netlist of commit 3e80c99 (run 57, committed seed 7).
Rows that name release 1.1 or run 34 come from the release 1.1 run on commit
ed54671 (runs/release-1.1.md). Release 1.0 is commit c448786.

| Target | State | Figure | Source |
|---|---|---|---|
| Datapath bit-exact to the reference model | met | every exposing case equals the model's bitmap with the fit done by the RTL, among them 16 by 16 and 20 by 20 zones from 1,024 fiducials sent as register frames; all 240,000 lines of the full-length rate run equal the model's line CRCs | top-all and rate of release 1.2 on commit 3b5ef5c, runs/release-1.2-second-run.md |
| Model: 95 % of held-out points within 0.5 px | met | 100.00 % at 16 by 16 and 20 by 20, PCB and fan-out profiles | `make accept` of release 1.2 on commit 3b5ef5c, runs/release-1.2-second-run.md |
| Model: no seam step above 0.25 px | met | worst 0.0080 px | `make accept` of release 1.2 on commit 3b5ef5c |
| Rejected zone, link drop, 100 Mb/s, trigger jitter with drifting PHY clocks | met | cases pass, a rejected zone in each full-grid case among them | top-all of release 1.2 on commit 3b5ef5c (65 of 65) |
| Each reset domain alone, in traffic and with an access in the first cycle after it | met | `reset_core`, `reset_rx0`, `reset_rx1`, `reset_tx`, `reset_ctrl` and `reset_edge` pass; an edge reset is a core reset (Specification, Sequence rule) | top-all of release 1.2 on commit 3b5ef5c |
| Fixed trigger-to-first-pixel delay, at most two core cycles of jitter | met | every exposing case checks the latency spread (two core cycles at most) and the edge-to-pixel delay (under 0.1 ns of variation) | top-all of release 1.2 on commit 3b5ef5c, doc/testbench.rst (Checks) |
| Underrun or core lock loss drops the shutter within one line time, reports it and recovers on the next stripe | met | `underrun_exact`: shutter falls within two core cycles after the last line, `FAILURE` bit 4, next stripe whole; `core_lock_loss`: shutter low 0.5 ns after the lock falls, next stripe whole; `all_locks_lost` and `long_outage` pass | top-all of release 1.2 on commit 3b5ef5c |
| 20 by 20 zones on the same pins and clocks | met | `grid20` exposes against the model; one pin plan and one netlist serve both grids | top-all of release 1.2 on commit 3b5ef5c |
| Stripe protocol and cache ring model-checked | met | every case gives the expected result (`make model`, 25 cases) | `make model` of release 1.2 on commit 3b5ef5c, runs/model-check.md |
| Core clock 120 MHz | met on every routed seed of release 1.2 (four of eight) | release 1.2 (run 40's results): 127.34, 122.99, 123.56 and 121.89 MHz on seeds 1, 4, 6 and 8 (+6.1, +2.5, +3.0 and +1.6 %), seeds 2, 3, 5 and 7 stopped by the divergence rule (KI-25). First run (run 38, commit 9a56f0a): seeds 6 and 8 at +1.5 and +3.4 %, seeds 1, 4 and 5 missed on the SDRAM loops that commit a83b377 shortened. With the floorplan option `--spread-links` (run 43) seven seeds route and three pass, best +2.4 %. On main: run 47 121.36 to 126.02 MHz on the six passing seeds; on main's register path, run 57 120.35 to 123.73 MHz on four routed seeds, committed seed 7 at 123.73 MHz (+3.1 %), four seeds diverged; runs 58 and 59 on the same netlist 123.95 and 123.44 MHz on their one routed seed each; run 54 (before the first busy record's path) 117.29 to 123.08 MHz on eight routed seeds, every miss in the SDRAM channels; runs 46 to 59 in section After release 1.2 | runs/release-1.2-second-run.md, runs/pnr-40-loop-levels.md, runs/pnr-38-release-1.2.md, runs/pnr-43-spread-links.md, runs/pnr-54-fitter-multipliers.md, runs/pnr-57-state-copies-merged-reset.md |
| ctrl clock 60 MHz | met on three of the four routed seeds of release 1.2 | 66.94 to 69.24 MHz on seeds 1, 4 and 8, 59.43 MHz on seed 6 on one path of the link registers (KI-25); 63.61 to 67.12 MHz on the five routed seeds of run 38. On main with `--spread-links`: 67.42 to 78.60 MHz on all eight seeds of run 47 | runs 40, 38 and 47 |
| rx0, rx1, tx at 125 MHz | met on every routed seed of release 1.2 | rx0 130.53 to 137.99, rx1 131.27 to 148.96, tx 142.98 to 154.56 MHz (run 40); run 38: rx0 126.47 to 137.04, rx1 131.96 to 148.85, tx 140.65 to 156.10 MHz. On main's register path (run 57): rx0 124.32 to 128.09 (seeds 2 and 6 miss on link A's configuration and stripe cut path), rx1 125.91 to 143.84, tx 140.29 to 161.97 MHz on the four routed seeds; committed seed 7 128.09, 125.91 and 160.54 MHz | runs 40, 38 and 57 |
| edge 240 MHz, tx90 | covered by pin budgets | nextpnr times no register path in either; ODDRX2F gearing and TXC shift budgets in the clock and reset plan | doc/clocks.rst |
| Hold | met on every routed seed | no violation reported on the four routed seeds of release 1.2 (run 40), the five of run 38, the seven of run 43, the eight of run 54 and the four of run 57 | runs 40, 38, 43, 54 and 57 |
| Release bar: every seed routed within the limit, six of eight meet every clock, 3 % core margin on the committed seed | not met by release 1.2 after eight attempts; met on main by run 47 on the netlist of commit 9f52c84, missed by the later netlists (KI-25) | release 1.2 on commit 3b5ef5c: four seeds routed, three meet every clock, committed seed 1 at +6.1 %, every seed ended within 29.3 min. Run 47 (`--spread-links`, now the default): eight seeds routed in 14 to 19 min, six meet every clock, committed seed 6 at +5.0 %. Runs 48 to 59 on the later netlists: see section After release 1.2. On main's register path, run 54 routed eight seeds with four meeting every clock (committed +2.6 %), and with the first busy record's path run 55 routed six with four (+2.3 %) and run 57, main's netlist, four with two (committed seed 7 at +3.1 %); runs 58 (static placer) and 59 (`--fitter-region`) on that netlist routed one seed each. With the stop rules no seed reaches the 100-minute limit (KI-23) | runs/release-1.2-second-run.md, runs/pnr-47-spread-links.md, runs/pnr-48-line-end-flag.md, runs/pnr-49-data-line-inverse.md, runs/pnr-50-line-end-registers.md, runs/pnr-54-fitter-multipliers.md, runs/pnr-55-pop-selects.md, runs/pnr-57-state-copies-merged-reset.md, runs/pnr-58-static-placer.md, runs/pnr-59-fitter-region.md |
| Interface timing budgets | every budget written; none rests only on published device figures read here | Resting on routed figures (nextpnr SDF and the Trellis speed grade 8 timing): the FPGA side of the SDRAM budget, the modulator link's pair-to-pair skew and the MDIO paths. Resting on assumed figures: the FPGA's centered DDRX1 setup and hold (0.52 ns) and data valid (-0.67 ns + 0.5 UI) in both RGMII budgets (KI-18), the RTL8211F's RGMII figures, for which RGMII 2.0's are used, every SDRAM device figure (a 133 MHz-grade part at CAS latency 3), the modulator link's output skew, duty cycle, cable and receiver figures, and the PHY's MDIO figures from IEEE 802.3 clause 22. Margins: RGMII receive 0.480 ns setup and hold at 1000 and 100 Mb/s, RGMII transmit 0.130 ns each side, modulator link 0.382 ns each side | doc/pins.rst (Interface timing), doc/clocks.rst, doc/sdram.rst; `rx_window_early` and `rx_window_late` pass with the 0.52 ns window (release 1.1) and fail on it with the data edge at 0.1 and 3.6 ns (commit 960e1d1) |
| Utilization | inside the device | 45,227 LUT4 (54 %), 42,755 FF, 117 of 208 block RAMs, 52 of 156 multipliers, 160 I/O, 10 DELAYF; on main's register path 47,283 LUT4 (57 %), 44,310 FF, 131 of 208 block RAMs | release 1.2, committed seed 1 (run 40); run 57 seed 7 |
| Every clock crossing listed, synchronized and bounded in the routed delays | met on every routed seed | `pnr_report.py` fails a seed on a crossing that the plan does not list or that exceeds its limit; the netlist crossing check of the common suite fails a bit that crosses through one plain flop | release 1.2 (run 40) and run 38, doc/clocks.rst (Clock-domain crossings) |
| PHY RGMII delays set and read back before a port is qualified | met | receive delay on and transmit delay off written on page 0xD08 and read back at every poll; cases `phy_strapped_wrong`, `phy_ignores_writes`, `phy_mdio_sequence` and `phy_power_cycle` pass | top-all of release 1.2 on commit 3b5ef5c |
| Receive inputs through centered input delays, moved at run time | met in the routed design | ten DELAYF in SCLK_CENTERED mode with LOADN, MOVE and DIRECTION driven and CFLAG read, delay value 39 in the IOLOGIC of every RXD and RX_CTL and in the configuration text, checked by `pnr_report.py`; the delay figures are assumed (KI-21) | release 1.2, committed seed 1 summary (run 40); run 38 seed 8 |
| Every port with its pin and I/O standard | met | 160 port bits on 166 balls, checker self-test 9 of 9 | doc/pins.rst |
| Planted faults caught | met | 5 of 5 in `make ci`; in release 1.2 the link suite's fault script 39 of 39 (`plain_cut_flop` caught by `plain_crossings_synchronized`), the SDRAM channel's 17 of 17 and 33 of 33; the link specification suite's 34 of 34 with the new counter saturation fault; on main the receive delay guard's nine faults and the modulator suite's seed table check, in `make ci` | `make ci` on commits 7755375 and 15c216c, release 1.2 on commit 3b5ef5c, `tests/unit/eth_spec/run.sh faults` on the tests and RTL of commit bc44e60 |
| Unit and top-level tests | met, with one case that failed once on main (KI-29) | `make ci` 784 passed, 0 failed on commits 3e80c99, 595d801 and c4beba9 (754 on 15c216c and 2192088), planted faults caught; top-all 65 of 65 in release 1.2, and on main 79 of 80 on commit 212313e (`reset_tx` failed, KI-29), which passes on the RTL of commit eea5959; all 81 cases pass under coverage on the RTL of commit 3e80c99, and `make top-all` passes all 81 on commit 6db4974 (RTL of 3e80c99); `make ci` 784 passed on d04f752 | `.ci/run` in a clean clone owned by another user with an empty HOME, top-all of release 1.2 on commit 3b5ef5c, `make coverage` on the RTL of 3e80c99, release steps on commit 6db4974 (runs/main-release-steps-6db4974.md) |
| CI within twenty minutes | met | 13 min 4 s for `.ci/run` on commit d04f752 beside the coverage run and a rate run, 17 min 49 s on commit 3e80c99 beside a full-size run, the coverage run and the netlist smoke build, 16 min 10 s on 595d801 and 13 min 44 s on c4beba9 beside full-size runs, 15 min 46 s on commit 14c7893 beside the netlist smoke build, 7 min 38 s on commit 15c216c beside a full-size run and 8 min 25 s on commit 2192088, each in a fresh clone with an empty build folder | `.ci/run` on commits d04f752, 3e80c99, 595d801, c4beba9, 14c7893, 15c216c and 2192088 |
| SDRAM traffic per channel during exposure: 0.95 Gb/s written, 1.44 Gb/s read | writes met; reads shown as capacity (KI-12) | 0.9545 and 0.9544 Gb/s written and 1.0200 Gb/s read in the rate run, since a line's 68 source words are read once for its eight lanes; one channel keeps 1.44 Gb/s of reads beside 0.95 Gb/s of writes for 16,384 line periods with no late line | `make rate` of release 1.2 on commit 3b5ef5c; SDRAM load unit case (doc/sdram.rst) |
| Full-length rate run | met by release 1.2; on main 30,000 lines | 240,000 lines in one run: 1.9200 Gpix/s, 0 lines differing from the model, 954.54 and 954.42 Mb/s per link during the exposure, 0.9545 and 0.9544 Gb/s written and 1.0200 Gb/s read per channel, least fill lead 126 lines, turnaround 35.1871 ms measured. On main's RTL the full length was not repeated: its run on commit 9029f9d failed in the bench (the case runner's `frame_ends` hid the bench's own queue, fixed in commit d04f752), and runs of 6,000 and 30,000 lines pass after the fix (30,000 lines: 1.9200 Gpix/s, 0 lines differing, 954.54 and 954.42 Mb/s, turnaround 35.1955 ms computed for 240,000 lines); at the 25 us per second of that run the full length takes about 12 hours | `make rate` of release 1.2 on commit 3b5ef5c, runs/release-1.2-second-run.md; on main runs/main-release-steps-6db4974.md |
| RTL line coverage of 90 % | met | 96.19 % (4,140 of 4,304 lines) over all 65 top-level cases; on main 96.36 % (4,340 of 4,504 lines) over 81 cases, again in the release steps on commit 6db4974 | `make coverage` of release 1.2 on commit 3b5ef5c; on the RTL of commit 3e80c99 and on commit 6db4974 |
| Netlist smoke test | met | the short-timer netlist passes its case (522 checks) and the release netlist its start-up case (4 checks) under Verilator; on main's register path the same, 522 and 4 checks, with the DP16KD model's 9-bit configuration (92 min 47 s on the RTL of commit eea5959, 112 min 21 s on that of 3e80c99, 98.1 min on commit 6db4974) | `make netlist-smoke` of release 1.2 on commit 3b5ef5c; on the RTL of commits eea5959 and 3e80c99, and on commit 6db4974 |
| Board bring-up functions | met in simulation and in the built image; not run on a board (KI-27) | revision 0x3b5ef5cf in the block RAM and the USERCODE of the release bitstream, checked by `revision.py check`; flash image 1,378,653 bytes (44.7 ms to DONE at 62 MHz quad read); full-array SDRAM board test over 2^25 words PASS (139.7 M core cycles, 1.164 s at 120 MHz); the ten bring-up top-level cases pass. On main: revision 0x6db4974a in run 57's committed seed, flash image 1,443,932 bytes, full-array test PASS on commit 9029f9d | release 1.2 on commit 3b5ef5c (bit, flash, sdram-full-array, top-all); release steps on commits 6db4974 and 9029f9d |
| Four-state run | met | every control output known at the end of reset under Icarus (21 outputs from 14.142 us), the same on main | `make four-state` of release 1.2 on commit 3b5ef5c; on commits d6c5513 and b7050bf (RTL of 3e80c99) |

## Release 1.2

The release commit is 3b5ef5c. `make release` ran on it from a clean
checkout with an empty build folder and ended after 223.9 min, the rate run
the longest step (runs/release-1.2-second-run.md). Every step passed except
the place and route, which fails the release bar (KI-25). Its committed seed
1 meets every clock with hold met and 6.1 % in hand on the core clock, and
`make bit` and `make flash` packed it. The bar was missed after eight
full-size attempts, and KI-25 keeps the best result and what limits it.

| Step | Result on commit 3b5ef5c |
|---|---|
| synth | PASS, 2.6 min, `ldi.json` hash a67ea567 |
| pnr | FAIL on the release bar, 31.1 min, the results of run 40: seeds 1, 4 and 8 meet every clock with hold met (core +6.1, +2.5 and +1.6 %), seed 6 misses ctrl (59.43 MHz), seeds 2, 3, 5 and 7 stopped by the divergence rule |
| bit | PASS, committed seed 1, revision 0x3b5ef5cf in the block RAM and the USERCODE, `revision.py check` PASS |
| flash | PASS, `ldi_flash.bit` 1,378,653 bytes, quad read at 62 MHz, slot 1 at 0x250000 |
| model | PASS, 25 cases |
| accept | PASS, 100.00 % of held-out points, worst seam step 0.0080 px |
| top-all | PASS, 65 of 65 in 51.0 min |
| coverage | PASS, 96.19 % over 65 cases, 33.3 min |
| netlist-smoke | PASS, 60.9 min |
| four-state | PASS, 21 outputs known from 14.142 us |
| link-faults | PASS, 39 of 39, `plain_cut_flop` caught, 33.4 min |
| sdram-faults | PASS, 17 of 17 and 33 of 33, 8.9 min |
| sdram-full-array | PASS on the channel's own bench over 2^25 words, 26.3 min |
| rate | PASS, 240,000 lines, 0 differing from the model, 1.9200 Gpix/s, turnaround 35.1871 ms, 223.9 min |

The first release run, on commit 9a56f0a (runs/release-1.2.md), failed in
the coverage and four-state runners before they ran a case, and its place
and route passed two seeds with the committed one at +3.4 % (run 38).
Commits 65ec0bd, 19a8106 and a3b9853 fixed the runners, c0e5d55 added the
divergence stop and the bar check to the release, and a83b377 took a LUT
level out of the SDRAM channel's head and decision loops and the sequencer's
line start, with no port moved by a cycle.

Against release 1.1 (commit ed54671) this release adds the board bring-up
functions and changes:

- Revision: `REVISION` and `REVISION_FLAGS` (0x0100, 0x0101) give the first
  32 bits of the commit and the modified flag. `make bit` writes them into a
  block RAM of the routed configuration with ecpbram and into the USERCODE,
  so the netlist and the routing do not depend on the commit, and
  `make bit-check` compares a bitstream with a commit.
- Boot flash: `make flash` packs the image for the master SPI flash on bank
  8, compressed, in quad read at 62 MHz, and reserves a second slot at
  0x250000 in a flash of at least 64 Mbit (doc/pins.rst, Configuration).
- SDRAM board test per channel (`COMMAND` bits 7 and 8): data lines with the
  DQM byte masks, address and bank lines, and the whole 128 MB with a pattern
  and its inverse, with the first failing word given as bank, row and column,
  expected and read word and differing bits. OPEN and ARM are refused while
  it runs (reasons 9 and 10 of `REFUSE`).
- Modulator link test pattern (`COMMAND` bits 9 and 10, `MOD_PATTERN`):
  PRBS-7, PRBS-31 or an alignment pattern on every pair, with the shutter held
  low.
- Receive delay moved at run time: DELAYF on every RXD and RX_CTL input,
  stepped and reloaded through `RX_DELAY_A` and `RX_DELAY_B`.
- Timing: the SDRAM scheduler feeds its pins from lookahead registers, DQM
  is formed after the scheduler's registers, each channel keeps its own
  `keep_content` copy, the channel's head and decision loops and the
  sequencer's line start are a LUT level shorter, and each link's flush comes
  from a register of its own (one more core cycle in the flush release, in
  the specification).
- Flow: `make pnr` commits the passing seed with the most core margin and
  stops a seed whose rip-up stalls or whose overuse diverges, and
  `make release` fails a place and route that misses the bar. The release also runs the link suite's
  whole fault script, the SDRAM channel's planted faults, the flash image, the
  revision check and the full-array board test.

The board bring-up procedure is in section Board bring-up. To build the
image from a checkout, run `make pnr bit flash` with the tools of Building and
testing; it synthesizes the design, places and routes seeds 1 to 8, commits
the passing seed with the most core margin and packs it with the revision of
the checkout.

## After release 1.2

These commits follow the release commit 3b5ef5c. Up to 812e487 none changes
the RTL or a test that the release runs. From 363df59 the RTL changes, and
no release run has been made on it.

- 487c048 and bc44e60: the link registers' count-by-one counters in a
  distributed RAM, placed in run 41 and reverted, because five of eight seeds
  diverged (runs/pnr-41-link-counter-ram.md). The new bench `link_count`
  stays: it checks saturation at 2^32 - 1 for every counter of both links,
  the clear of a saturated counter and its cycle edges, and `OPEN`, with the
  planted fault `saturation`.
- 7755375: run 42, synthesis with wide LUTs, not adopted
  (runs/pnr-42-wide-luts.md).
- 8305d81 and 9003a62: the floorplan option `--spread-links` and runs 43 and
  44 (runs/pnr-43-spread-links.md). The option moves link B's crossings and
  the reply buffer along EBR row 46.
- 749ce38: the unit suites delete Verilator's precompiled headers once a
  bench is built, about 147 MB per bench, which kept `make ci`'s build
  folder near 4 GB instead of 11 GB.
- 6d73e50 and de53bc0: a tighter core target for the placement alone, which
  left the placement unchanged and was removed again (run 45,
  runs/pnr-45-place-core-target.md).
- 363df59: the modulator link's PRBS seeds lie a fifth of a period apart in
  the sequence (design review B10), checked against their generator
  `scripts/prbs_seeds.py` by the modulator suite.
- 9f52c84: the receive delay controller keeps its position within +88 and
  -39 taps by itself and shows the CFLAG of the last step (B12), and a return
  guard reloads the default when a sweep has lost its own port (B7).
- 60eedd6: each data line item of the SDRAM board test writes the inverse of
  its expected word before its READ, so that an open DQ line, a DQM stuck
  high or A10 stuck high fails the first item (B4), with a bus-hold model of
  undriven lines and three new board faults.
- 00e7d6a and 8e790fc: the sequencer's line-end timers flag a timer
  reaching 1 a cycle ahead and take the line start and the idle state from
  registers of their own in each channel.
- 681fe25: `--spread-links` is part of the default floorplan, after run 47
  met the release bar (runs/pnr-47-spread-links.md).
- e0d089b: the specification and the interface correct four statements
  (the shutter's fall, `MAX_AHEAD` at a close, the board test's phase times
  and the A0 difference word) and close ten gaps, documents only.
- 25da25f, 7a51f3c, fe5ba29 and eea5959: the register path answers every
  register frame. Each register crossing holds 4,096 words with 640 kept for
  busy records, a frame that finds too little room is answered with status 2
  and every later one of its port until the crossing has drained, a read
  carries its count of words through the crossing, the register unit shares
  its time between the ports and serves a due status frame before waiting
  records, and a record cut by a crossing reset stops with status 2 or is
  dropped whole (Specification, Register frames). The receiver takes the
  inputs of its decision that the next burst can change from copies made at
  the frame's end and flags RX_ER on any preamble byte and the SFD. The
  crossing FIFO cuts a frame whose last word is refused in the commit cycle.
  Synthesis: 131 block RAMs, 14 more.
- b68a3ee, d4aa0fa and 927695d: the EHXPLLL model times every output from
  one VCO phase and moves the feedback rises at the phase detector onto CLKI,
  so TXC trails TXD by 2.0 ns with the reference off 25 MHz. The model's
  test runs the reference at offsets from -41 to +50 ppm, and the top-level
  testbench gives each reference an offset of its own (case
  `reference_offset_txc`).
- 41be39f and a1f6b03: the register crossings sit in EBR row 82 and the
  revision ROM at site 21 of that row, after run 51 diverged on every seed
  with them in EBR row 46 (runs/pnr-51-register-crossings-row46.md).
  eea5959 carries the writes to them and their flags back through a
  register, after the rx clocks failed in run 52
  (runs/pnr-52-register-crossings-row82.md), and 7772442 and ed41607 give
  the fitter's multipliers fixed sites (`--fitter-multipliers`, now a
  default option), after three seeds of run 53 diverged in the fitter's area
  (runs/pnr-53-register-stage.md, runs/pnr-54-fitter-multipliers.md).
- Tests: thirteen top-level cases for the register path and the receiver
  (doc/testbench.rst, Register path and receiver cases), FIFO reserve tests
  in the link specification and crossing suites, and the register path
  review P1 to P6 (doc/design_review.rst).
- f63daf8: the first busy reply of a busy state goes ahead of the records
  waiting in the register crossing, so the host stops long before the
  crossing drains and the busy state ends (Specification, Register frames).
  Case `register_busy_resend`: a host that stops at the first busy reply
  and resends from the first busy frame, 52 overlapping full writes, every
  write applied once and in order.
- c3e5702 and adca106: the SDRAM channels form the next head words before
  the registered pops pick them, so the pops reach the DMA heads through
  fewer LUT levels, proven equal to the channel logic of commit 3f8c7b5 by
  `tests/unit/sdram/equiv.sh` (doc/sdram.rst, Verification), 530 LUT4 more
  (run 55, runs/pnr-55-pop-selects.md).
- 595d801: the board test keeps three copies of its phase and one copy of
  its running flag per DMA, each equal to its register in every cycle
  (doc/sdram.rst, Board test). Commit cb1d36f gave the first busy record's
  handshake a reset of its own and 3e80c99 reverted it, after five seeds of
  run 56 failed (runs/pnr-56-state-copies.md, runs/pnr-57-state-copies-merged-reset.md).
- b7050bf: the four-state runner rewrites the channel's new head arrays for
  Icarus (KI-14).
- d04f752: the rate bench's queue of frame end times is `phy_frame_ends`,
  because the case runner's member `frame_ends` (commit da9085c) hid it
  inside the rate runner, and the rate run failed with its frames sent
  (runs/main-release-steps-6db4974.md).
- 95fd922 and 9029f9d: `pnr_run.py` writes each seed's placement before
  routing (`placed.tsv`), so that a stopped seed leaves it too, and
  `scripts/placement_map.py` counts the LUT4 per 8-by-8 block of tiles and
  lists the units in a rectangle. The floorplan option `--fitter-region`
  (off) keeps the fitter in rows 59 to 93. Runs 58 (static placer) and 59
  (`--fitter-region`) tried the empty bottom band below EBR row 82 on main's
  netlist; each routed one seed (doc/floorplan.rst).

Full-size runs of main, each on the default floorplan of its time:

| Run | Commit (netlist) | Floorplan | Routed | Meet every clock | Committed seed | Bar |
|---|---|---|---|---|---|---|
| 46 | 9f52c84 (3aaa8646) | release 1.2 | 5 of 8 | 4 (1, 4, 6, 8) | 6, +7.4 % | not met |
| 47 | 9f52c84 (3aaa8646) | `--spread-links` | 8 of 8 | 6 (1, 2, 3, 6, 7, 8) | 6, +5.0 % | met |
| 48 | 681fe25 (7aea7c45) | `--spread-links` | 7 of 8 | 6 (1, 2, 3, 5, 6, 7) | 3, +8.4 % | not met, seed 4 diverged in the fitter's area |
| 49 | 60eedd6 (5b8df9bb) | `--spread-links` | 8 of 8 | 6 (1, 2, 4, 6, 7, 8) | 1, +2.8 % | not met, 0.2 % short on the committed seed |
| 50 | 8e790fc (9b4afcf9) | `--spread-links` | 7 of 8 | 7 (2 to 8) | 6, +2.7 % | not met, seed 1 diverged after 65.3 min and the committed seed is 0.3 % short |
| 51 | 7b48b6d (d1c607e7) | register crossings in EBR row 46 | 0 of 8 | none | none | not met, every seed diverged or was stopped (runs/pnr-51-register-crossings-row46.md) |
| 52 | a1f6b03 (2e043abd) | register crossings in EBR row 82 | 0 of 8 | none | none | not met, five seeds stopped with 23 to 53 arcs under their slack, three diverged (runs/pnr-52-register-crossings-row82.md) |
| 53 | eea5959 (58d835c9) | as run 52 | 5 of 8 | 2 (1, 8) | 1, +0.3 % | not met, three seeds diverged in the fitter's area (runs/pnr-53-register-stage.md) |
| 54 | eea5959 (58d835c9) | as run 52 with `--fitter-multipliers`, now the default | 8 of 8 | 4 (4, 6, 7, 8) | 4, +2.6 % | not met, two seeds and 0.4 % short, every core miss in the SDRAM channels (runs/pnr-54-fitter-multipliers.md) |
| 55 | c4beba9 (f294c7db) | as run 54 | 6 of 8 | 4 (4, 5, 6, 7) | 4, +2.3 % | not met, one seed diverged and one stalled, the misses in SDRAM B (runs/pnr-55-pop-selects.md) |
| 56 | 595d801 (329a4c7d) | as run 54 | 1 of 8 | 1 (5) | 5, +0.4 % | not met, five seeds diverged, four of them in the ctrl block beside the register unit (runs/pnr-56-state-copies.md) |
| 57 | 3e80c99 (666d5fb5) | as run 54 | 4 of 8 | 2 (7, 8) | 7, +3.1 % | not met, four seeds diverged in the ctrl block, seeds 2 and 6 miss rx0 (runs/pnr-57-state-copies-merged-reset.md) |
| 58 | 3e80c99 (666d5fb5) | as run 54, static placer | 1 of 8 | 1 (4) | 4, +3.3 % | not met, six seeds diverged on the control unit's status read-back in the middle of the fabric, one stalled (runs/pnr-58-static-placer.md) |
| 59 | 3e80c99 (666d5fb5) | as run 54 with `--fitter-region` | 1 of 8 | 1 (4) | 4, +2.9 % | not met, seven seeds diverged in the ctrl block and the fitter's divider (runs/pnr-59-fitter-region.md) |

| Check | Result | Source |
|---|---|---|
| `make ci` | 784 passed, 0 failed, the five planted faults caught, 17 min 49 s on commit 3e80c99, 16 min 10 s on 595d801 and 13 min 44 s on c4beba9, each beside full-size runs, 15 min 46 s on commit 14c7893 and 15 min 1 s on 497c9b7, each beside the netlist smoke build; 754 passed, 7 min 38 s on commit 15c216c and 8 min 25 s on 2192088; 738 passed on 9f52c84 | `.ci/run` in fresh clones owned by another user, empty HOME |
| Receive delay suite | 23 passed, 0 failed, with the guard bench `tb_rx_guard` and its nine planted faults caught | `make ci` on commit 15c216c |
| Link, link specification and crossing suites | 103, 26 and 118 passed, 0 failed, with the FIFO reserve tests `fifo_reserve`, `fifo_reserve_link` and `fifo_commit_refused`, the last of which failed before commit 7a51f3c | `tests/unit/eth/run.sh`, `tests/unit/eth_spec/run.sh` and `tests/unit/common/run.sh` on commits eea5959, fe5ba29 and 7a51f3c; the link and link specification suites again on the register path of commit 3e80c99 (103 and 26 passed) |
| Primitive model suite | 14 passed, 0 failed, `tb_pll` with the reference at +28 to -41 ppm and steps while locked, which gave 14 errors on each simulator with the model of commit e724f12 and 4 (its CLKI checks) with that of commit b68a3ee | `tests/unit/prim/run.sh` on commit 927695d |
| SDRAM board test suite | 60 passed, 0 failed; 12 of its cases fail on the old two-WRITE item | `tests/unit/sdram_test/run.sh` on commit 60eedd6 and on its predecessor with the new cases, and on commit 595d801 with the phase and running copies |
| SDRAM channel suites | channel 7 and 17 planted faults, specification 8 and 33 planted faults, load 1, all passed or caught; `equiv.sh 3f8c7b5` proves the pop select change (165 register signals alike, 5,179 of 5,179 cells) and fails on two planted wrong selects | `tests/unit/sdram/run.sh`, `tests/unit/sdram_spec/run.sh`, `tests/unit/sdram_load/run.sh` on commit 595d801, whose SDRAM RTL main keeps, and the planted faults of both on the same RTL; `tests/unit/sdram/equiv.sh` on commit 2d33036 |
| Modulator suite | 15 passed, 0 failed, `seed_table` among them, which gave 12 errors on the old seeds | `make ci` on commit 15c216c |
| Top-level cases | `rx_delay` and `rx_delay_return` pass, and the seven bring-up SDRAM cases and `mod_pattern` pass | top-level runner on commits 9f52c84, 60eedd6 and 363df59 |
| `make top-all` | 81 passed, 0 failed on commit 6db4974 (RTL of 3e80c99), 117.2 min beside the other release steps; 79 passed, 1 failed (`reset_tx`, KI-29) on commit 212313e, 40 min with six at a time; the 81 cases under coverage on the RTL of commit 3e80c99: 81 passed, `reset_tx` and `register_busy_resend` among them | release steps (runs/main-release-steps-6db4974.md); `python3 tests/top/run.py --all` in a fresh clone; `make coverage` |
| Register path and receiver cases | the thirteen cases of doc/testbench.rst (Register path and receiver cases) and `reference_offset_txc` pass on the RTL of commit eea5959 with the EHXPLLL model of commit 927695d; eight of them failed on the RTL of commit e724f12, the five flood cases on that of commit 25da25f, and `reference_offset_txc` on the model of commit e724f12. `register_busy_resend` (52 overlapping full writes from a host that stops at the first busy reply) fails on commit 3f8c7b5 (5 of 901 checks) and on the hold of commit 95aff02 (3 of 917), and passes with the ten other register flood, burst and rx reset cases on the RTL of commit f63daf8 (five rounds, 74 frames sent, 22 busy replies) and under coverage on that of 3e80c99 | top-level runner and coverage run; the runs that the cases were written against |
| RTL line coverage | 96.36 % (4,340 of 4,504 lines) over the 81 top-level cases, the link units 98.6 %, the SDRAM channels 99.8 %, the fitter 80.6 % | `make coverage` on the RTL of commit 3e80c99 (`COVERAGE_JOBS=10`, 31 min 38 s) |
| Netlist smoke | PASS on the RTL of commit 3e80c99: the DP16KD probe (19,995 cycles), the short-timer netlist's case (522 checks) and the release netlist's start-up (4 checks), 112 min 21 s beside the coverage run and the link faults, and again on commit 6db4974 (98.1 min) | `make netlist-smoke` |
| Four-state run | PASS, 21 outputs known from 14.142 us | `tests/gate/four_state.py` on commits d6c5513 and b7050bf (RTL of 3e80c99), `make four-state` on commit 6db4974 |
| Link suite planted faults | 39 of 39 caught on the link RTL of commit 3e80c99 (47 min 45 s), and on commit 6db4974 (46.2 min); the SDRAM channel's 17 of 17 and 33 of 33 on commit 6db4974; on commit eea5959 38 of 39, the 39th (`commit_ignores_cut`) no longer applied to its rewritten line, and following the line (commit 82b65b3) it is caught by `framed_overflow_frame_whole` | `make link-faults`; `ONLY=commit_ignores_cut tests/unit/eth/faults.sh` |
| Units out of context | `eth_link` rx 186.15 / 201.98, tx 191.20 / 188.82, ctrl 217.20 / 215.66, core 221.04 / 202.31 MHz on seeds 1 and 2 (targets 167, 80 and 160); `reg_unit` 117.65 / 119.30 MHz (target 80) | `tests/unit/eth/ooc.sh` on the link RTL of commit 3e80c99 |
| Models, acceptance and full-array test | `make model` 25 cases PASS, `make accept` PASS (100.00 % of held-out points, worst seam step 0.0080 px), `make sdram-full-array` PASS (51.9 min) | commit 9029f9d |
| Bitstream of run 57 | `ldi.bit` 1,443,928 bytes, revision 0x3e80c995 in the block RAM at X51/Y82/EBR1 and the USERCODE, flags 0; `ldi_flash.bit` 1,443,932 bytes; `revision.py check` PASS. Placed again from a fresh clone in the release steps on commit 6db4974, with the same result seed for seed: `ldi.bit` 1,443,928 bytes with revision 0x6db4974a, `ldi_flash.bit` 1,443,932 bytes, both checks PASS | `make bit flash` on run 57 (commit 3e80c99); release steps on commit 6db4974 |

## Board bring-up

Bring up a new board in this order. Every register is in doc/interface.rst
(Bring-up registers) and every rule in doc/specification.rst (Board bring-up).

1. Flash: program the image of `make flash` at address 0 of a flash of at
   least 64 Mbit with its quad-enable bit set, set CFG[2:0] to 010 for master
   SPI, and check that DONE rises about 45 ms after power-up (doc/pins.rst,
   Configuration).
2. Revision: read `REVISION` and `REVISION_FLAGS` over each link, or the
   USERCODE over JTAG, and compare them with the commit you built; 0x46AB8313
   means an image that was never stamped.
3. SDRAM: with both buffers free, write `COMMAND` bit 7, then bit 8, and poll
   `SDRAM_TEST_STATUS` of each channel until it reads passed (2) or failed (3);
   a failure gives the phase, the address and the differing bits, which name
   the faulty line. A test takes about 1.16 s and leaves both buffers free.
4. Modulator link: with no stripe armed, select a pattern in `MOD_PATTERN`,
   write `COMMAND` bit 9, check it on the modulator board, and stop it with
   bit 10 before the first stripe.
5. Receive delay: sweep each port through `RX_DELAY_A` or `RX_DELAY_B` with
   the register frames on the other port, counting `DROP_FCS` at each step,
   and leave the port in the middle of its clean settings (KI-21). From
   commit 9f52c84 make a step at least every 1.118 s, or the return guard
   reloads the default (bit 10), and note where bit 12 (CFLAG) first reads 1
   at each end.
6. First stripe: fit, open, send and arm a stripe as in normal operation.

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
| KI-5 | The committed seed of release 1.1 had 0.2 % in hand on the core clock. | Closed by the flow: from commit af78a6e `pnr_run.py` commits the passing seed with the most core margin on the run's own netlist, which gave seed 8 at +3.4 % in release 1.2 (run 38) and seed 1 at +6.1 % on run 40. How many seeds pass is KI-25. |
| KI-10 | The edge domain cannot be reset alone. | Its only reset, the gearbox reset, also holds CLKDIVF, which makes the core clock, so every edge reset is a core reset. The specification states this, and case `reset_edge` asserts the gearbox reset mid-stripe, checks the outcome and makes an access in the first cycle after it. |
| KI-12 | Each SDRAM channel reads 1.02 Gb/s during exposure, not the 1.44 Gb/s of the requirements. | The channel reads each of the 68 source words of a line once and broadcasts it to its eight lanes. The SDRAM load unit case keeps 1.44 Gb/s of reads beside 0.95 Gb/s of writes on one channel for 16,384 line periods with no late line, so the stated figure is shown as capacity. |
| KI-13 | Frames lost at the end of the host's queue in an rx reset cannot be counted. | Nothing on the wire shows them. Case `rx_reset_tail_lost` shows that the stripe stays RECEIVING and can never complete with the gap, and the specification states the rule (Frames lost in an rx reset). A register frame cut in an rx reset is now counted (`rx_reset_register_cut`). |
| KI-14 | The four-state run needs 44 rewrites of the RTL for Icarus 13. | Icarus rejects assignment patterns, array parameters, a string localparam chosen by a conditional, packed arrays and arrays of structures indexed by a loop variable and `inside`, aborts on the PDPW16KD model, needs casts in enum conditionals and gives a wrong `$countones` of a concatenation inside an assertion (9 for six zero bits). The runner rewrites them in a copy and fails when a rewrite no longer matches. In the release 1.2 run it stopped on two new lines of the SDRAM board test and on the one-command check, so the step failed, and it passed once the runner was fixed (commits 19a8106 and a3b9853). On commit 3e80c99 Icarus failed on the SDRAM channel's new head arrays until the runner rewrote them (commit b7050bf). |
| KI-18 | The RGMII budgets rest on data sheet figures that were not read from the data sheet. | The receive input is built as the centered DDRX1 receive interface, and both budgets take the data sheet's figures for the centered DDRX1 interfaces, so no term rests on nextpnr's zero clock network delay and the PHY strap no longer matters. The figures themselves (setup and hold 0.52 ns, data valid -0.67 ns plus half a unit interval) were not found in a published document here and are marked assumed, as are the RTL8211F's own RGMII figures, for which RGMII 2.0's are used (doc/pins.rst, Interface timing). |
| KI-21 | The receive delay default and the DELAYF control figures are not confirmed. | nextpnr writes 39 taps for SCLK_CENTERED, and neither the SDF nor the simulation has the delay. From commit 8a7591a the delay is a DELAYF that you can step and reload at run time (`RX_DELAY_A`, `RX_DELAY_B`), so a board can sweep it without a new build: reload, step 39 times earlier, then step later through the range while the host sends known frames over the other port's link, read `DROP_FCS` after each step, and leave the port in the middle of the clean settings (Specification, Board bring-up). The technical note's figures for the MOVE pulse, the DIRECTION setup and the LOADN pulse were not found, so every phase lasts whole ctrl cycles and the model assumes 10 ns; the tap size and the range of 128 taps come from a simulation model, not from the device. From commit 9f52c84 the controller keeps the position within that range by itself, so the position no longer rests on the meaning of CFLAG (design review B12), and `RX_DELAY` bit 12 shows the CFLAG of the last step for a sweep to read. No sweep has run on a board. |
| KI-22 | The link suite's fault `plain_cut_flop` was not caught (release 1.1). | Closed in release 1.2: the netlist crossing check (`scripts/cdc_check.py`, commit 238573e) catches it with `plain_crossings_synchronized`, and the link suite's whole fault script passed 39 of 39 in the release run on commit 9a56f0a. |
| KI-23 | A seed that keeps a few arcs under their slack routed for about an hour longer, and a diverging seed ran to the 100-minute limit. | Bounded from commit c0e5d55. `pnr_run.py` stops a seed whose rip-up has had no overused wire and no fall in failing arcs for 50 iterations, or that is 100 iterations past its first iteration without overuse, and a seed whose overused wires climb back to four times their least (at least 50) 20 iterations after it. Replayed on run 38 the rules stop seeds 2, 3 and 7 at iterations 68, 511 and 73, and run 39 stops seeds 2 and 7 live after 15.6 min; on run 40 the longest seed took 24.0 min. A seed that keeps one or two overused wires is left to router2's own end at iteration 1,500, about 57 min at run 38's pace. A stopped seed is judged failing and has no routed result, because a design written after placement cannot be read back for routing by this nextpnr (runs/pnr-39-divergence-stop.md). The divergence rule rests on runs 38 to 40 only. On run 40 it stopped seeds 5 and 7 at 212 and 225 overused wires against a least of 28 and 20; routed again without the rule, both climbed on to 950 and 3,076 (runs/pnr-40-loop-levels.md). On main, seed 1 of run 50 took 65.3 min to cross the divergence rule, because its late iterations took about 5 min each at more than 20,000 overused wires, so the rule bounds the iterations but leaves such a seed 35 min short of the limit. |
| KI-24 | The SDRAM channel with its board test missed its out-of-context target. | Closed: with one `keep_content_q` per channel and DQM formed after the registers (commit a4f2874) `sdram_core` reaches 170.04, 165.76, 171.09 and 164.66 MHz on seeds 1 to 4 against 160 MHz, and with the loop changes of commit a83b377 175.10, 164.23, 169.15 and 166.92 MHz (runs/sdram-ooc.md). |
| KI-25 | The bring-up netlist does not meet the release bar (every seed routed within the limit, six of eight meeting every clock, 3 % on the committed seed). | Best result, release 1.2 (run 38, commit 9a56f0a): five seeds routed, two meet every clock, committed seed 8 at +3.4 %. Commit a83b377 (run 40): four seeds routed, three meet every clock, committed seed 1 at +6.1 %. Attempts: the first bring-up netlist (run 35, five of six seeds diverged), the board test loading the DMA heads with and without a bottom-band region for the bring-up page (run 36), routing without the rip-up (run 37), the per-channel `keep_content` copy and DQM after the registers (run 38), a LUT level less in the SDRAM loops and the sequencer line start (run 40), and the link registers' count-by-one counters in a distributed RAM, 693 LUT4, 202 CCU2C and 416 registers fewer (run 41: three seeds routed, two pass, reverted), and synthesis with wide LUTs so that the read multiplexers use PFUMX and L6MUX21 (run 42: four seeds routed, one passes, not adopted), and link B's crossings and the reply buffer moved along EBR row 46 away from link A's (run 43, floorplan option `--spread-links`: seven seeds routed in 12 to 14 min, three pass, best passing seed +2.4 %, not the default). What limits it: the core clock misses of run 38 sit in the SDRAM channel's single-cycle head and decision loops (6 to 9 levels, 6 to 7 ns of routing) with the board test's load select in them, and every routed seed of run 40 meets the core clock; the seeds that do not route diverge on the ctrl domain's logic beside the RGMII pins, the control unit's status read-back multiplexer (`status_value`), the register unit's reply word and the link registers' logic (the cones that synthesis names after the MDIO unit's `receive_seen` and `transmit_seen`), whose overuse leads in every diverging seed of runs 36 to 40, and seed 6 of run 40 misses the ctrl clock by 0.16 ns on a 33-level path of the link registers. The cause of the divergence was the floorplan: the nine Ethernet and reply block RAMs had fixed sites side by side in columns 4 to 22 of EBR row 46, inside that block, whose most congested 8-by-8 tiles hold 265 of 512 LUT slots and give 52 % of their wire segments to nets entering them (run 40 seed 1). Spreading them (run 43) leaves no overuse in the ctrl block on any routed seed, but its core misses (the sequencer's shutter enable, SDRAM B's write head, link B's crossing compare, 1 to 4 endpoints per seed, 0.06 to 0.18 ns) and link A's receiver placed near column 52 keep it at three passing seeds. The receiver regions leave no legal placement (run 44). On main, a tighter core target for the placement alone changed nothing (run 45). With the receive delay guard netlist of commit 9f52c84 the floorplan of run 40 routed five seeds and passed four (run 46), and `--spread-links` met the bar: every seed routed, six met every clock, committed seed 6 at +5.0 % (run 47), so that floorplan is now the default. The result belongs to that netlist. The later netlists of main missed it narrowly: commit 681fe25 by one seed diverging in the fitter's area (run 48: seven routed, six pass, +8.4 %), commit 60eedd6 by 0.2 % of margin on the committed seed (run 49: eight routed, six pass, +2.8 %), and commit 8e790fc by seed 1 diverging and 0.3 % of margin (run 50: seven routed, all seven pass, +2.7 %). What limits it now: the fitter's divider area (columns 72 to 95, rows 48 to 71), where one seed in most runs diverges, and core paths that are single nets of 7.4 to 7.7 ns into the lanes or 5 to 7 level decisions of the SDRAM channels, which leave the passing seeds 0.3 to 3 % in hand. Release 1.2 itself keeps its result above, and no release run has been made on a netlist that met the bar. On main's register path (4,096-word register crossings, 131 block RAMs), with the crossings in EBR row 46 no seed routed (run 51), in EBR row 82 the rx paths failed until the writes passed a register stage (runs 52 and 53), and with the fitter's multipliers on fixed sites every seed routes and four meet every clock, committed seed 4 at +2.6 % (run 54, commit eea5959's netlist), every core miss on a path from the SDRAM pops into the DMA heads. With the first busy record's own path to the register unit, three attempts followed: the pops moved behind the formed head words (run 55: six seeds routed, four meet every clock, +2.3 %, the misses moved to SDRAM B's board test phase and read DMA flags), copies of the board test's phase and running flag together with a separate handshake reset (run 56: one seed routed), and the copies alone (run 57, main's netlist of commit 3e80c99: four seeds routed, two meet every clock, committed seed 7 at +3.1 %). Two more runs on that netlist used the bottom band below EBR row 82, which the heap placer leaves empty (14 LUT4 on 10,824 sites on run 57's seed 7) while the ctrl block holds up to 498 LUT4 of 512 per 8-by-8 block: the static placer (run 58) filled the band and kept every block at or below 411 LUT4, but placed the control unit in the middle of the fabric, where six seeds diverged on its status read-back, and a region for the fitter over the band (run 59) left the fitter at the region's upper edge, and seven seeds diverged; each routed one seed (+3.3 and +2.9 %). The earlier figures of main (run 50: seven seeds meeting every clock, +2.7 %) are not reached. What limits it now: the ctrl domain's read-back and counter logic, which diverges wherever a placer puts it: the ctrl block beside the register unit (columns 24 to 55, rows 16 to 39), where four of the eight seeds of runs 56 and 57 and six of run 59 diverged on the link registers' counters (the nets that synthesis names `u_reg.mdio.receive_seen~`, driven from the saturating counters of `link_regs.sv`; the first busy record's 483 cells sit by the receivers, around column 10, row 41 on seed 1 of run 59) and the control unit's stripe read-back, and under the static placer the control unit's status read-back in columns 40 to 55, rows 48 to 63 (run 58); link A's rx0 paths from its configuration register through the stripe crossing's cut flag (124.32 and 124.70 MHz on two seeds of run 57); and SDRAM B, whose pins sit on both side edges, so that its logic spreads over rows 38 to 80. |
| KI-26 | Review findings left open. | From the review of the bring-up plan (design review B9): the master SPI read budget rests only on assumed figures, and the flash's quad-enable bit is a programming step that nothing checks. B4, B7, B10 and B12 are closed on main after release 1.2: each data line item of the SDRAM board test writes the inverse of its expected word before its READ, so an open DQ line, a DQM stuck high or A10 stuck high fails the first item (commit 60eedd6); a return guard reloads a receive delay that a sweep has moved out of its own port's window (commit 9f52c84); the PRBS seeds lie a fifth of a period apart (commit 363df59); and the receive delay's position no longer depends on which step CFLAG rises on (commit 9f52c84). Release 1.2 itself still has all five. In the board test suite's bus-hold model the old two-WRITE item already caught an open line or a stuck DQM within phase 0, at the first byte mask item, so the model does not reproduce the later phase that the review expected. |
| KI-27 | The bring-up functions have not run on a board. | The SDRAM board test, the link test pattern, the receive delay sweep, the flash image and the revision have run only in simulation and, for the flash and the revision, on a block RAM test design packed and unpacked with the Trellis tools. |
| KI-28 | Register frames that the design loses without a reply, and the limits of the register path. | An rx reset empties the port's register crossing. The record being applied is answered (a write with status 2, a read in full), but a record cut within its header and the whole records behind it, up to about ten, are lost without a reply, after they counted in `REGISTER_FRAMES` (Specification, Register frames). A frame cut by an RXC stop below the supervisor's detection that runs into the next frame with RX_DV held high counts once with it (Specification, Frame checks). A register frame whose port qualifies between its bytes 18 and 35 counts as unqualified without a reply, and no test produces that timing. The bound of 110 busy frames per wait counts the register unit's work but not the transmit wire, which carries one reply for every request and the status frames, so a long flood at a host clock faster than the engine's could fill the transmit crossing and stall the register unit. Busy records of port A go before those of port B, so while port A's transmit crossing is full port B's busy records wait. No case has run either. The order around a busy state holds for a host that stops within 100 µs of a busy reply, because the first busy reply leaves within about 100 µs while the crossing takes at least 257 µs to drain. A crossing filled with frames answered status 1 as a whole drains sooner, so a host that floods them must stop at once, and no case runs that mix (Specification, Register frames). Case `register_busy_resend` checks the order for a host that stops within one frame slot, not the 100 µs limit itself. Back-to-back full writes beyond 12 on one port or 10 on each port at once get busy replies, and the host resends from the first busy frame: 30 on port A gave 12 applied and 18 busy (case `register_write_flood`), 96 full reads gave 12 applied and 84 busy (`register_read_flood`), and 52 overlapping full writes from a host that stops at the first busy reply took five rounds, 74 frames sent and 22 busy replies (`register_busy_resend`). |
| KI-29 | Case `reset_tx` failed once on the register path before its register stage, with the EHXPLLL model's phase detector. | `make top-all` on commit 212313e: of the replies that the case places around the tx reset release, one placed 65.3 tx cycles after the release was lost after one placed 64.6 cycles after it had been sent. On that RTL the case passes with the models of commits e724f12 and 7b48b6d. On the RTL of commit eea5959, which adds the register stage, it passes with the phase detector (coverage run, and `reset_tx` alone on commit 0a8f8cd: lost up to 63.5 cycles, sent from 64.6 cycles on), and it passes in the coverage run on the RTL of commit 3e80c99 and in `make top-all` on commit 6db4974. The cause of the lost placement has not been found, so it may return when the tx reset's timing to the ctrl clock shifts. |
| KI-30 | The full-length rate run has not run on main's RTL. | Its run on commit 9029f9d failed in the bench after both links had sent every tail frame: the case runner's member `frame_ends`, added for the register load cases, hid the rate bench's own queue of frame end times. Commit d04f752 renames the queue, and runs of 6,000 and 30,000 lines pass on main's RTL (30,000 lines: 1.9200 Gpix/s, no line differing from the model, every rate and turnaround figure in its bound). At the 25 us of simulated time per second of those runs the 240,000 lines take about 12 hours, so the full length was not repeated. No CI case runs the rate bench, which is how the break stayed unseen from commit da9085c on (runs/main-release-steps-6db4974.md). |

## Pins and tools

The pin plan in constraints/pins.csv is checked against the Trellis database
by `scripts/pinplan.py --check`, which also writes the LPF. The PHYs are
qualified over MDIO as in the raw recorder reference (section Ethernet
hardware). Place and route uses the heap placer and router2, with every block
RAM and every lane multiplier on a fixed site (doc/floorplan.rst).
