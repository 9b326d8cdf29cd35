# Release run 1: rate run of 60,000 lines

The rate bench exposed stripe 21 while stripe 22 arrived on both links at the
full rate, on the RTL of commit 45f8972 with the bench files of commit ce41ba8. Both
stripes were 60,000 lines long, a quarter of the 240,000-line maximum. Every
exposed line was compared with a CRC that the reference model computed for
the same source and fit, and stripe 22 was compared word for word in both
SDRAM models after it completed. The run passed.

```
python3 tests/release/rate.py --lines 60000 --jobs 1 --build build/release/rate-long
```

| Step | Wall time |
|---|---|
| case written by the reference model (60,000 line CRCs) | 90 s |
| build with `-O2` on one core | 292 s |
| simulation of 279.3 ms | 7,606 s (2.11 h) |
| in all | 7,988 s (2.22 h) |

## Length of the run

A full stripe could not be run. The bench simulates about 4.56 µs for each
line of the stripe, because both stripes are received in full (2.28 µs a line
each) and the exposure lies inside the second reception. Bring-up and fit take
5.2 ms. A 240,000-line stripe is therefore about 1,100 ms of simulated time.
This run went at 38.7 µs of simulated time per wall second (Verilator's own
figure), so a full stripe would take 1,100 / 0.0387 = 28,400 s, about 8 hours.

The length was fixed before the run from the 600-line runs, which went at 28
to 41 µs/s while the load average of the shared machine stood between 12 and
27 on its 15 cores.
At 28 µs/s a run of 60,000 lines (280 ms) takes 10,000 s, or 2.8 hours, and
the run had to end with time left to judge and record it. At the 38.7 µs/s
that this run reached, three hours would have held (10,800 s x 38.7 µs/s -
5.2 ms) / 4.56 µs = 90,000 lines. 60,000 lines is also the length of a stripe
across a whole 60,000 px panel of the model's acceptance runs.

The turnaround of a 240,000-line stripe is built from the measured frame
period, commit latency and line period. These stay constant over a run, which
the 600, 10,000 and 60,000-line runs show (table below).

## Result

| Figure | Target | Measured |
|---|---|---|
| Pixel rate at the modulator pins | 1.92 Gpix/s | 1.9200 Gpix/s |
| Lines equal to the model (CRC) | every line | 60,000 of 60,000 |
| Payload, link A, stripe 21 alone | 954 Mb/s | 954.54 Mb/s |
| Payload, link B, stripe 21 alone | 954 Mb/s | 954.42 Mb/s |
| Payload, link A, during the exposure | 954 Mb/s | 954.54 Mb/s |
| Payload, link B, during the exposure | 954 Mb/s | 954.42 Mb/s |
| SDRAM A / B written during the exposure | 0.95 Gb/s | 0.9545 / 0.9544 Gb/s |
| SDRAM A / B read during the exposure | 1.019 Gb/s (see below) | 1.0200 / 1.0200 Gb/s |
| Words read per line, A / B | 68 | 67.9999 / 68.0000 |
| SDRAM cycles with a READ or WRITE, A / B | none | 51.4 / 51.4 % |
| SDRAM cycles with any command, A / B | at most 70 % | 52.7 / 52.6 % |
| Fill lead, least, A / B | above 0 lines | 126 / 126 lines |
| Fill request to last broadcast word, worst, A / B | below 256 cycles | 109 / 109 cycles |
| Whole frame taken by the write stream, worst, A / B | below 1,476 cycles | 632 / 632 cycles |
| Frame period, link A / B | 12,304 ns | 12303.3 / 12304.9 ns |
| Line period | 2,133.3 ns | 2133.333 ns |
| Reception of stripe 21 (first frame to last word in SDRAM) | none | 136.806 ms |
| Exposure of stripe 21 | 128.0 ms | 128.000 ms |
| Stripe 22 in SDRAM after the end of the exposure | above 0 ms | 8.756 ms |
| Reception of 240,000 lines, derived | 547.2 ms | 547.20 ms |
| Exposure of 240,000 lines, derived | 512.0 ms | 512.00 ms |
| Turnaround of 240,000 lines, derived | 35.2 ms | 35.20 ms |

The fill lead is the least number of lines by which the channel's fill was
ahead of the compute rule at any `line_go` while the fill ran. It never fell
below 126 lines, its value at line 2, which is where the sequencer's fill lead
limit holds it, so the SDRAM never held the lanes back. The read figure is 68 words a line, as the specification
derives it (SDRAM read time per channel, 26.6 %).

Lines from the log of the run:

```
[    3627 s] [142031.300 us] rate: link A sent 11118 frames, 12303.247 ns apart, 954.54 Mb/s of payload
[    3628 s] [142087.500 us] rate: stripe 21 COMPLETE in buffer 0
[    3635 s] [142336.900 us] rate: stripe 21 ARMED in buffer 0
[    7403 s] [270405.567 us] rate: fill lead at least 126 lines (line 2), fill at most 109 cycles, a frame taken in at most 632 cycles
[    7599 s] [279199.567 us] rate: stripe 22 COMPLETE in buffer 1
[    7603 s] [279278.767 us] rate: SDRAM B buffer 1 holds the 60000 lines of stripe 22
[    7605 s] sdram_a: 4080000 reads, 8160000 writes, 82249 refreshes, 0 unwritten words read, 0 errors
[    7605 s] modulator: 60000 lines in 1 stripes, 0 mismatched, 0 errors
[    7605 s] ring: 60000 and 60000 lines broadcast, 0 violations
[    7605 s] [279278.767 us] PASS rate (62219 checks)
```

## Runs of other lengths

The same figures from the runs used to measure the speed and to check the bench:

| Figure | 600 lines | 10,000 lines | 60,000 lines |
|---|---|---|---|
| Pixel rate at the modulator pins | 1.9200 Gpix/s | 1.9200 Gpix/s | 1.9200 Gpix/s |
| Lines equal to the model (CRC) | 600 of 600 | 10,000 of 10,000 | 60,000 of 60,000 |
| Payload, link A, stripe 21 alone | 954.59 Mb/s | 954.55 Mb/s | 954.54 Mb/s |
| Payload, link B, stripe 21 alone | 954.45 Mb/s | 954.42 Mb/s | 954.42 Mb/s |
| Payload, link A, during the exposure | 954.57 Mb/s | 954.55 Mb/s | 954.54 Mb/s |
| Payload, link B, during the exposure | 954.42 Mb/s | 954.42 Mb/s | 954.42 Mb/s |
| SDRAM A / B written during the exposure | 0.9557 / 0.9540 Gb/s | 0.9544 / 0.9544 Gb/s | 0.9545 / 0.9544 Gb/s |
| SDRAM A / B read during the exposure | 1.0200 / 1.0200 Gb/s | 1.0200 / 1.0200 Gb/s | 1.0200 / 1.0200 Gb/s |
| Words read per line, A / B | 68.0000 / 68.0000 | 68.0004 / 68.0004 | 67.9999 / 68.0000 |
| SDRAM cycles with a READ or WRITE, A / B | 51.4 / 51.4 % | 51.4 / 51.4 % | 51.4 / 51.4 % |
| SDRAM cycles with any command, A / B | 52.7 / 52.6 % | 52.6 / 52.6 % | 52.7 / 52.6 % |
| Fill lead, least, A / B | 126 / 126 lines | 126 / 126 lines | 126 / 126 lines |
| Fill request to last broadcast word, worst, A / B | 103 / 103 cycles | 109 / 107 cycles | 109 / 109 cycles |
| Whole frame taken by the write stream, worst, A / B | 626 / 632 cycles | 629 / 632 cycles | 632 / 632 cycles |
| Frame period, link A / B | 12302.7 / 12304.5 ns | 12303.2 / 12304.9 ns | 12303.3 / 12304.9 ns |
| Line period | 2133.333 ns | 2133.333 ns | 2133.333 ns |
| Reception of stripe 21 (first frame to last word in SDRAM) | 1.379 ms | 22.804 ms | 136.806 ms |
| Exposure of stripe 21 | 1.280 ms | 21.333 ms | 128.000 ms |
| Stripe 22 in SDRAM after the end of the exposure | 0.048 ms | 1.420 ms | 8.756 ms |
| Reception of 240,000 lines, derived | 547.17 ms | 547.19 ms | 547.20 ms |
| Exposure of 240,000 lines, derived | 512.00 ms | 512.00 ms | 512.00 ms |
| Turnaround of 240,000 lines, derived | 35.17 ms | 35.19 ms | 35.20 ms |

The 600-line run is `tests/release/rate.py --lines 600` on commit 084d9f1, and
the 10,000-line run is `tests/release/rate.py --lines 10000 --no-build` on the
same binary. Their steady SDRAM window is lines 75 to 300 and 256 to 9,744.

## Failed or unchecked

* A full 240,000-line stripe was not run, for the reason and arithmetic above.
  Its reception, exposure and turnaround are derived from the measured
  periods.
* The read target of 1.44 Gb/s a channel was not met and is not what the
  design does. 1.44 Gb/s is 96 words of 32 bits a line, the 12-word windows of
  the eight lanes of a channel taken together, which is what the lane caches
  are written with (by arithmetic, not measured). The channel reads each of the
  68 words of a source line once and broadcasts it to all eight lanes,
  so its read rate is 68 x 32 bits / 2.133 µs = 1.02 Gb/s, which the run
  measured. The bench checks 68 words a line and at least 1.019 Gb/s.
* A 240,000-line half-stripe takes 44,469 frames, which at the nominal
  12.304 µs a frame take 547.15 ms, so the turnaround is 35.15 ms. The
  specification rounds these to 547.1 and 35.1 ms, and review finding R11 to
  547.2 and 35.2 ms. The run's derived turnaround is slightly longer than
  35.15 ms because link B runs 70 ppm slow and the commit follows the last
  frame. The bench judges it against 35.2 +- 0.1 ms.
* The time at which the status frame reports stripe 22 COMPLETE is recorded
  but not judged. On short runs it is held off by the 1.09 ms rule after the
  status frame of the exposure end.
* The trigger-to-first-pixel latency was measured on one trigger only and is
  not judged here. The cases `full_seams` and `trigger_in_priming` check it.
* The run used the PHY clock offsets of every case (+60 and -70 ppm with
  drift). Other offsets were not run.

## Checks seen to fail

`tests/release/rate.py --lines 600 --plant` plants a wrong CRC for line 100
and a 13-byte gap on link B. On commit ce41ba8 it failed, as it must:

```
FAIL rate: stripe line 100 CRC b226d7ec, the model gives e5c69159
FAIL payload rate link B, first stripe alone: 953.888482 Mb/s, target >= 954.0 Mb/s
FAIL payload rate link B, during the exposure: 953.81801 Mb/s, target >= 954.0 Mb/s
FAIL turnaround of 240,000 lines, reception less exposure: 35.4911746279281 ms, target 35.2 ms +- 0.1 ms
rate FAIL
```

Each other target was shown to fail by judging a copy of the passing 600-line
log with one figure changed (`rate.py --judge`):

| Figure changed to | Output |
|---|---|
| pixel rate 1.91 Gpix/s | `FAIL pixel rate at the modulator pins` |
| lines checked 599 | `FAIL lines checked by CRC against the model` |
| fill lead 0 lines | `FAIL fill lead, channel A (least)` |
| fill time 260 cycles | `FAIL fill request to last broadcast word, channel B (worst)` |
| frame take 1,500 cycles | `FAIL whole frame taken by SDRAM A (worst)` |
| link A payload 953.9 Mb/s | `FAIL payload rate link A, during the exposure` |
| SDRAM B written 0.94 Gb/s | `FAIL SDRAM B written` |
| SDRAM A read 1.01 Gb/s | `FAIL SDRAM A read` |
| 69 words a line | `FAIL SDRAM B words read per line` |
| 71 % command cycles | `FAIL SDRAM A cycles with a command` |
| line period 2,140 ns | `FAIL exposure of 240,000 lines (240,000 line periods)` |
| next stripe -0.01 ms after the exposure | `FAIL next stripe complete after this run's exposure` |
| `fill_latency_max_a` line removed | `FAIL figure fill_latency_max_a missing` |

The unchanged log judged `rate PASS`. The first 600-line log, made before the
commit latency was reported, fails the judge with `FAIL figure
next_commit_latency_a missing`.

## Run on the RTL of commit 705efca

The rate run was repeated with 60,000 lines on the RTL of commit 705efca,
beside full-size runs and the other release runs. Commit d7bd65f, the landed
RTL, changed only the control unit after it (the two-cycle register access);
this run does not cover that change.

```
make rate RATE_LINES=60000
```

It passed in 7,782 s (2 h 10 min) of wall time. Every figure of the table
above was met again:

| Check | Figure |
|---|---|
| pixel rate at the modulator pins | 1.9200 Gpix/s |
| lines checked by CRC against the model, lines that differ | 60,000, 0 |
| payload rate, link A / link B, during the exposure | 954.5431 / 954.4200 Mb/s |
| whole frame taken by SDRAM A / B, worst | 660 / 657 cycles (< 1,476) |
| SDRAM A / B written | 0.9545 / 0.9544 Gb/s |
| SDRAM A / B read | 1.0200 / 1.0200 Gb/s, 68 words a line |
| SDRAM A / B cycles with a command | 53.07 / 53.06 % |
| fill lead, least, A / B | 126 / 126 lines |
| fill request to last broadcast word, worst, A / B | 109 / 110 cycles (< 256) |
| reception / exposure / turnaround of 240,000 lines, derived | 547.2037 / 512.0000 / 35.2037 ms |
| next stripe complete after this run's exposure | 8.7557 ms |

## Run on the RTL of commit 1e1eb12

The rate run was repeated with 60,000 lines on the RTL of commit 1e1eb12,
which has the SDRAM output stage (`READ_LATENCY` 9), the line buffer's read
register, lane 0's start register and the chain's turn register, beside
full-size runs and the other release runs. Commit bdb1d26, the landed RTL,
changed only the lanes' window compares and the receivers' header checks
after it.

```
make rate RATE_LINES=60000 RATE_BUILD=build/release/rate-1e1eb12
```

It passed (`rate PASS`) in 7,479 s of wall time. Every figure of the table
above was met again:

| Check | Figure |
|---|---|
| pixel rate at the modulator pins | 1.9200 Gpix/s |
| lines checked by CRC against the model, lines that differ | 60,000, 0 |
| payload rate, link A / link B, during the exposure | 954.5446 / 954.4200 Mb/s |
| whole frame taken by SDRAM A / B, worst | 658 / 657 cycles (< 1,476) |
| SDRAM A / B written | 0.9545 / 0.9544 Gb/s |
| SDRAM A / B read | 1.0200 / 1.0200 Gb/s, 68 words a line |
| SDRAM A / B cycles with a command | 53.07 / 53.06 % |
| fill lead, least, A / B | 126 / 126 lines |
| fill request to last broadcast word, worst, A / B | 110 / 113 cycles (< 256) |
| reception / exposure / turnaround of 240,000 lines, derived | 547.2030 / 512.0000 / 35.2030 ms |
| next stripe complete after this run's exposure | 8.7557 ms |

The fill request to the last broadcast word grew by one to three cycles
against the run on commit 705efca, from the SDRAM output stage.

## Run on the RTL of commit bdb1d26

The rate run was repeated with 60,000 lines on the RTL of commit bdb1d26,
the RTL that full-size run 23 placed and the landed tree holds, beside the
other release runs.

```
make rate RATE_LINES=60000 RATE_BUILD=build/release/rate-bdb1d26
```

It passed (`rate PASS`) in 7,831 s of wall time, with every figure equal to
that of the run on commit 1e1eb12 above: 1.9200 Gpix/s at the modulator pins,
60,000 lines checked by CRC and none differing from the model, 954.5446 and
954.4200 Mb/s on the links during the exposure, 658 and 657 cycles for a
whole frame in SDRAM A and B, 1.0200 Gb/s read and 53.07 and 53.06 % of the
cycles with a command in each channel, and a derived turnaround of 35.2030 ms
for 240,000 lines.

# Release run 2: rate bench for a full stripe

The bench of release run 1 could not run a 240,000-line stripe in a working
day. It received the exposed stripe in full before the exposure, so it
simulated 4.56 µs a line, and it ran at 35 to 39 µs of simulated time per wall
second. This run record gives the profile, the changes that were made to the
bench and its models, and the speed that each one gained. The RTL is that of
commit bdb1d26, unchanged. The bench files are those of commit 755486b.

## Where the time went

`perf record -F 499 -g` on the simulation of a 600-line run, 20 to 30 s in
the fit and in the exposure. Verilator places most of the RTL into its active
region, because the PLL models and the board models drive the clocks from
timed processes, and it evaluates every trigger of that region at each time
step. The cost therefore follows the number of time steps more than the work
done in them.

| Share of the samples | Fit, bench before the changes | Exposure, after the changes |
|---|---|---|
| active region, inlined into `eval_act` | 21.1 % | 28.2 % |
| trigger evaluation (`eval_triggers_vec__act`) | 20.2 % | 19.4 % |
| Verilator scheduler (resume queues, delays, coroutines) | 13.3 % | 12.8 % |
| top scope, NBA and active functions | 14.7 % | 14.3 % |
| block RAM models of the lane caches (`PDPW16KD`) | 4.9 % | 3.0 % |
| `eval_nba` | 4.9 % | 5.7 % |
| memory allocation and containers | 4.9 % | 4.4 % |
| `sdram_chan` | 3.1 % | 3.0 % |
| host driver, frame collection | 2.1 % | 2.0 % |
| PHY models | 2.0 % | 1.6 % |

The time steps of a simulated microsecond come from the clocks and from the
board models. The core PLL gives 480 edges of the 240 MHz edge clock, the
Ethernet PLL 500 edges of the 125 MHz transmit clock and its 90 degree copy,
and each PHY model 500 (a data change and a clock edge 2 ns later, every 4 ns,
on its own drifting clock). The SDRAM traces add 240 steps 2 ns after the
core edges and more after the read data. These are the board and the design,
and they stay. Four sources were only the testbench's own:

| Source | Time steps a microsecond |
|---|---|
| modulator model, sample 1 ns after every clock edge | 480 |
| SDRAM trace, clock pin check 0.01 ns after every edge | 240 |
| stall monitor, 0.1 ns after every core edge | 120 |
| select monitor, 0.5 ns after every chip select change | about 100 |

## Changes

* The exposed stripe is no longer received in full. The bench writes the
  words of its first frames into the opened buffer of both SDRAM models with
  their `poke` hook, from the same `link_word` function that builds the
  frames, and sends its last 64 frames on each link with `SEQ_START` moved to
  the first of them. The design completes the stripe as it completes any
  other, from the in-order acceptance and the commit of each link's last
  frame. This halves the simulated time, to 547.3 ms after the `ARM` for a
  full stripe. The words of the frames sent are compared in both SDRAM models
  after COMPLETE.
* The modulator model takes each bit at the next clock edge from a history of
  its inputs, as they stood 1 ns after the bit's own edge. Only the pair check,
  which only a unit test enables, keeps the delay.
* The PHY model moves its receive clock in line within the half period instead
  of starting a process for it at every half bit.
* The rate copy of the testbench checks the SDRAM clock pins when they next
  change, and enters the stall and select monitors only when a case arms them.
* The build uses `-O3`.

The speeds are those that `rate.py` prints, from the log stamps after the
`ARM` to the end of the 600-line run. Runs started together share the load of
the machine (15 cores), which other jobs kept between 10 and 28.

| Bench | From the ARM on | Whole run | Load average | Run beside it |
|---|---|---|---|---|
| before the changes (commit 120f3ab) | 37.3 µs/s | 38.1 µs/s | 4 to 12 | none |
| before the changes | 29.1 µs/s | 31.9 µs/s | 17 | the next row |
| preload, modulator and PHY changes, `-O2` (commit 32e5c6f) | 33.3 µs/s | 34.3 µs/s | 17.6 | the row above |
| and the rewritten monitors, `-O2` | 41.0 µs/s | 39.3 µs/s | 16.7 | `--threads 2` |
| the same with `--threads 2` | 22.9 µs/s | 26.2 µs/s | 16.9 | the row above |
| before the changes | 35.2 µs/s | 41.2 µs/s | 11.7 | the next two rows |
| all changes, `-O2` | 39.7 µs/s | 43.7 µs/s | 12.3 | |
| all changes, `-O3` (commit 3856ca3) | 42.4 µs/s | 45.9 µs/s | 14.4 | |

Against the bench before the changes in the same window, the exposure ran
14 % faster with the preload and the model changes at a load of 17, and 13 %
faster with all changes at `-O2` and 20 % at `-O3` at a load of 12 to 14. The
load of the machine moves the speed by as much, so these gains are known only
to a few percent. A copy that left the stall and select monitors out, so that
the fill handshake was no longer forced, ran at 43.9 µs/s after the `ARM` at
a load of 14.5, but in the same window as the bench of commit 3856ca3 it went
at 35.0 against 35.6 µs/s, so it was not kept. Two threads were 44 % slower on the loaded machine, because most of
the work is the single-threaded active region, so the bench keeps one thread.
The wait of the host driver for a transmitted frame was moved to an event in
the PHY model, which gained nothing measurable, and it was taken back.

## Results

```
python3 tests/release/rate.py --lines 600 --opt 3 --jobs 2 --build build/release/rate-o3
python3 tests/release/rate.py --lines 10000 --no-build --build build/release/rate-o3
```

Both runs passed (`rate PASS`), every figure judged, on the bench of commit
3856ca3. Both were run again on commit 755486b, which only names two values
of the bench, with `--lines 600 --jobs 2` and `--lines 10000 --no-build` in
the default build folder. They passed with every `RESULT` line equal, at
41.0 µs/s (load 12.4) and 33.4 µs/s (load 6.6) after the `ARM`.

| Figure | 600 lines | 10,000 lines |
|---|---|---|
| Pixel rate at the modulator pins | 1.9200 Gpix/s | 1.9200 Gpix/s |
| Lines equal to the model (CRC) | 600 of 600 | 10,000 of 10,000 |
| Payload, link A / B, last 64 frames of stripe 21 alone | 954.67 / 954.43 Mb/s | 954.67 / 954.43 Mb/s |
| Payload, link A / B, during the exposure | 954.57 / 954.42 Mb/s | 954.54 / 954.42 Mb/s |
| SDRAM A / B written during the exposure | 0.9545 / 0.9541 Gb/s | 0.9544 / 0.9544 Gb/s |
| SDRAM A / B read during the exposure | 1.0200 / 1.0200 Gb/s | 1.0200 / 1.0200 Gb/s |
| Words read per line, A / B | 68.0000 / 68.0000 | 68.0004 / 68.0001 |
| SDRAM cycles with any command, A / B | 53.05 / 53.03 % | 53.06 / 53.06 % |
| Fill lead, least, A / B | 126 / 126 lines | 126 / 126 lines |
| Fill request to last broadcast word, worst, A / B | 104 / 104 cycles | 110 / 110 cycles |
| Whole frame taken by the write stream, worst, A / B | 650 / 653 cycles | 657 / 657 cycles |
| Reception of stripe 22, measured | 1.3788 ms | 22.8039 ms |
| Exposure of stripe 21, measured | 1.2800 ms | 21.3333 ms |
| Turnaround, measured (target) | 0.0988 ms (0.0980 +- 0.0203) | 1.4705 ms (1.4660 +- 0.0242) |
| Turnaround of 240,000 lines from the periods | 35.170 ms | 35.191 ms |
| Wall time of the simulation | 196 s | 742 s |
| Speed from the ARM on, load average | 42.4 µs/s, 14.4 | 39.0 µs/s, 14.9 |

The measured turnaround lies 0.8 and 4.5 µs above the nominal one, from
link B running 70 ppm slow and the commit of the last frame. For 240,000
lines the nominal turnaround is 35.15 ms and the slow link adds 0.04 ms, so
the run is expected to measure about 35.2 ms, inside the 35.2 +- 0.1 ms of
review finding R11.

Lines from the 10,000-line log:

```
[     131 s] [5374.600 us] rate: SDRAM A and B buffer 0 preloaded with frames 0 to 1788 of stripe 21 (656563 words a channel)
[     149 s] [6223.100 us] rate: stripe 21 COMPLETE in buffer 0
[     154 s] [6497.900 us] rate: stripe 21 ARMED in buffer 0
[     740 s] [29359.767 us] rate: stripe 22 COMPLETE in buffer 1
[     742 s] sdram_a: 680000 reads, 703437 writes, 8615 refreshes, 0 unwritten words read, 0 errors
[     742 s] modulator: 10000 lines in 1 stripes, 0 mismatched, 0 errors
[     742 s] [29439.967 us] PASS rate (12241 checks)
[     742 s] - Verilator: $finish at 29ms; walltime 741.957 s; speed 39.809 us/s
```

## Wall time of a full stripe

A 240,000-line run simulates about 6.5 ms up to the `ARM` and then 547.3 ms,
the 547.19 ms reception of stripe 22 and the 0.14 ms that the 10,000-line run
spent after it. At the 39.0 µs/s of the first 10,000-line run:

| Step | Wall time |
|---|---|
| case written by the reference model (9 s for 10,000 lines) | 220 s |
| build with `-O3` on two cores | 134 s |
| bring-up, fit, preload of 16.3 million words a channel, tail frames and `ARM` | 180 s |
| 547.3 ms / 39.0 µs/s | 14,030 s |
| SDRAM comparison of stripe 22 and the end of the run | 50 s |
| in all | 14,610 s (4.1 h) |

The speed after the `ARM` ranged from 33.4 to 42.4 µs/s over the runs of the
changed bench, and it did not follow the load average. At 42.4 µs/s the run
takes 13,490 s (3.7 h), and at 33.4 µs/s 16,970 s (4.7 h). The old bench
needed about 28,400 s (8 h). The run stays inside six hours while the speed
after the `ARM` stays above 26 µs/s, which every single-threaded run of the
changed bench kept, but it does not reach three hours, which would need
54 µs/s.
The two SDRAM models then hold about 65 million words (Verilator reported
138 MB for the 2.7 million of the 10,000-line run), about 3.3 GB.

## Checks seen to fail

`tests/release/rate.py --lines 600 --plant --no-build --build build/release/rate-o3`
failed as it must:

```
FAIL rate: stripe line 100 CRC b226d7ec, the model gives e5c69159
FAIL payload rate link B, first stripe's last frames alone: 953.935018 Mb/s, target >= 954.0 Mb/s
FAIL payload rate link B, during the exposure: 953.81801 Mb/s, target >= 954.0 Mb/s
FAIL turnaround of 240,000 lines, reception less exposure: 35.49127462792808 ms, target 35.2 ms +- 0.1 ms
rate FAIL
```

The measured turnaround of that run (0.0997 ms) passed, because the 13-byte
gap adds only 0.9 µs over 112 frames. Judging copies of the passing 600-line
log gave:

| Change | Output |
|---|---|
| none | `rate PASS` |
| `turnaround` line removed | `FAIL figure turnaround missing` |
| `receive_first_tail` line removed | `FAIL figure receive_first_tail missing` |
| turnaround 0.130 ms | `FAIL turnaround of this run, next stripe's reception less the exposure` |
| turnaround 35.40 ms, judged as 240,000 lines | `FAIL turnaround of this run` (35.18 ms passes) |

The rewritten clock pin check was run alone on the `sdram_trace` module of
the rate copy: equal pins gave 0 mismatches, a pin 0.5 ns late gave 99 in 100
edges and a stuck pin 149 more.

## Models

The model suite passed (`python3 scripts/run_tests.py --build build/test
--only models`, 70 passed, 0 failed), with the modulator model's 16 tests of
skew, alignment, spacing, shutter, latency and pairs. The top-level cases
`full_seams`, `trigger_in_priming` and `edge_clock_stop` passed with the
changed models, and `full_seams` gave the same trigger latency as before,
446.553 to 449.935 ns.

## Failed or unchecked

* A full 240,000-line stripe was not run. Its wall time is computed above.
* Verilator cannot save and restore a simulation built with `--timing`
  (`%Error: Unsupported: --timing and --savable not supported together`), and
  the testbench needs timing, so no checkpoint was added. A run that stops
  must start again.
* The reception of the exposed stripe is simulated for its last 64 frames
  only. Reception at the full rate over whole stripes is shown by the
  60,000-line runs of release run 1 and by stripe 22 in every run.
* The other top-level cases were not run with the changed models.
* `--threads 3` and `--threads 4` were not tried after two threads were
  slower.

# Release run 3: a full stripe of 240,000 lines

The bench of release run 2 exposed one 240,000-line stripe while the next
240,000-line stripe arrived on both links, on the RTL and bench of commit
5c1010e, from a clean checkout with an empty build folder.

```
make rate
python3 tests/release/rate.py --lines 240000 --build build/release/rate
```

The run passed (`rate PASS`), every figure judged, in 8,633 s of wall time
(2.40 h). The simulation took 8,463 s at 65.4 µs/s, against the 33 to 42 µs/s
of the 600- and 10,000-line runs of release run 2. Synthesis, place and
route and test suites shared the machine during most of the run, at load
averages of up to 48, and the cause of the higher speed was not traced.

| Figure | Channel or link A | Channel or link B |
|---|---|---|
| Pixel rate at the modulator pins | 1.9200 Gpix/s | |
| Lines equal to the model (CRC) | 240,000 of 240,000 | |
| Payload of stripe 21's last 64 frames alone | 954.67 Mb/s | 954.43 Mb/s |
| Payload during the exposure (stripe 22) | 954.54 Mb/s | 954.42 Mb/s |
| SDRAM written during the exposure | 0.9545 Gb/s | 0.9544 Gb/s |
| SDRAM read during the exposure | 1.0200 Gb/s | 1.0200 Gb/s |
| Words read per line | 68.0000 | 68.0000 |
| SDRAM cycles with any command | 53.07 % | 53.06 % |
| Fill lead, least | 126 lines | 126 lines |
| Fill request to last broadcast word, worst | 113 cycles | 110 cycles |
| Whole frame taken by the write stream, worst | 661 cycles | 661 cycles |
| Exposure of stripe 21, measured | 512.0000 ms | |
| Stripe 22 complete after the exposure | 35.1366 ms | |
| Turnaround, measured (review finding R11: 35.2 +- 0.1 ms) | 35.1871 ms | |
| Turnaround of 240,000 lines from the periods | 35.2581 ms | |

Lines from the log:

```
[      80 s] [5374.600 us] rate: SDRAM A and B buffer 0 preloaded with frames 0 to 44404 of stripe 21 (16296635 words a channel)
[      95 s] [6498.000 us] rate: stripe 21 ARMED in buffer 0
[    8452 s] [553743.367 us] rate: stripe 22 COMPLETE in buffer 1
[    8455 s] [553796.167 us] rate: SDRAM A buffer 1 holds the 240000 lines of stripe 22 from word 0
[    8458 s] [553823.567 us] rate: SDRAM B buffer 1 holds the 240000 lines of stripe 22 from word 0
rate: simulation ended with status 0 after 8463 s (2.35 h)
rate PASS
```

The run finished in one segment, so no checkpoint was needed.

## Failed or unchecked

* Commit 5c1010e predates the rx reset counting fix in the receiver and the
  fixed timer names of the testbench. The release run on the release commit
  repeats this run.
* The exposed stripe's reception is simulated for its last 64 frames, as in
  release run 2.

## Release on commit cb7d630

`make release` from a clean checkout ran the same 240,000-line run on commit
cb7d630, which adds the receiver's rx reset fix. It passed (`rate PASS`) with
0 lines differing from the model and a measured turnaround of 35.1871 ms.

## Release on commit 7288beb

`make release` from a clean checkout started the same 240,000-line run on
commit 7288beb, which adds the read queue's heads and the blender's job
select copies. The run was stopped before its end, because it ran at 33 to
41 µs of simulated time a second, against the 65.4 µs/s of release run 3,
and would have needed about 4.3 hours for its 553.8 ms. Load averages stayed
at 5 to 7 during the run. A 2,000-line run of each RTL side by side on the
same machine (`tests/release/rate.py --lines 2000`, both PASS) gave 43.2 µs/s
for commit 9cfa018 and 40.4 µs/s for commit b13c288, so the new RTL costs
about 7 % and the rest of the difference to release run 3 lies with the
machine. Lines from the log:

```
[     199 s] [5374.600 us] rate: SDRAM A and B buffer 0 preloaded with frames 0 to 44404 of stripe 21 (16296635 words a channel)
[     224 s] [6164.400 us] rate: link A sent 64 frames, 12301.587 ns apart, 954.67 Mb/s of payload
[     235 s] [6498.000 us] rate: stripe 21 ARMED in buffer 0
[   11714 s] [411882.000 us] rate: line 190000 of 240000 exposed, 0 CRC mismatches
```

Every line exposed up to then equalled the model's CRC. No figure of the
whole stripe (pixel rate, link payloads, SDRAM traffic, fill lead,
turnaround) was reached, so the run does not count as passed. The bench has
no checkpoint, so the next run must start from the beginning and needs a
window of about 4.5 hours on this machine.

## Release on commit c448786

`make release` from a clean checkout with an empty build folder ran the same
240,000-line run on commit c448786, whose RTL is that of commit b13c288 (the
read queue's heads and the blender's job select copies, with the netlist of
run 31). It passed (`rate PASS`) in one segment. The simulation took
15,270 s (4.24 h) at 36.3 µs/s, and the step 260.6 min with the build and the
case. The other steps of the release shared the machine for its first
1.8 hours, at load averages of up to 20.

```
rate: build with -O3 and 1 simulation thread(s) into build/release/rate/obj
    [     206 s] [5374.600 us] rate: SDRAM A and B buffer 0 preloaded with frames 0 to 44404 of stripe 21 (16296635 words a channel)
    [     236 s] [6164.400 us] rate: link A sent 64 frames, 12301.587 ns apart, 954.67 Mb/s of payload
    [     236 s] [6164.400 us] rate: link B sent 64 frames, 12304.762 ns apart, 954.43 Mb/s of payload
    [     248 s] [6498.000 us] rate: stripe 21 ARMED in buffer 0
    [   14340 s] [518549.000 us] rate: line 240000 of 240000 exposed, 0 CRC mismatches
    [   15251 s] [553743.367 us] rate: stripe 22 COMPLETE in buffer 1
    [   15256 s] [553796.167 us] rate: SDRAM A buffer 1 holds the 240000 lines of stripe 22 from word 0
    [   15260 s] [553823.567 us] rate: SDRAM B buffer 1 holds the 240000 lines of stripe 22 from word 0
rate: simulation ended with status 0 after 15270 s (4.24 h)
rate: speed 36.3 us/s over the run (553824 us in 15269 s), 36.4 us/s from the ARM on (547326 us in 15021 s), load average 1.0
rate:   ok   pixel rate at the modulator pins: 1.9200 Gpix/s (>= 1.9199 Gpix/s)
rate:   ok   lines that differ from the model: 0.0000 lines (= 0)
rate:   ok   turnaround of this run, next stripe's reception less the exposure: 35.1871 ms (35.2000 ms +- 0.1000 ms)
rate PASS
```

| Figure | Channel or link A | Channel or link B |
|---|---|---|
| Pixel rate at the modulator pins | 1.9200 Gpix/s | |
| Lines equal to the model (CRC) | 240,000 of 240,000 | |
| Payload of stripe 21's last 64 frames alone | 954.67 Mb/s | 954.43 Mb/s |
| Payload during the exposure (stripe 22) | 954.54 Mb/s | 954.42 Mb/s |
| SDRAM written during the exposure | 0.9545 Gb/s | 0.9544 Gb/s |
| SDRAM read during the exposure | 1.0200 Gb/s | 1.0200 Gb/s |
| Words read per line | 68.0000 | 68.0000 |
| SDRAM cycles with any command | 53.07 % | 53.06 % |
| Fill lead, least | 126 lines | 126 lines |
| Fill request to last broadcast word, worst | 113 cycles | 110 cycles |
| Whole frame taken by the write stream, worst | 661 cycles | 661 cycles |
| Exposure of stripe 21, measured | 512.0000 ms | |
| Stripe 22 complete after the exposure | 35.1366 ms | |
| Turnaround, measured | 35.1871 ms | |
| Turnaround of 240,000 lines from the periods | 35.2581 ms | |

Every figure equals that of release run 3 and of the release on commit
cb7d630, so the read queue's heads and the job select copies moved no cycle
of the stream that the rate bench sees. The run needed no checkpoint.
