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
