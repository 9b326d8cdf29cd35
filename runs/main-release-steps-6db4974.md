# Release steps on main's register path (commit 6db4974, RTL of 3e80c99)

Every step of `make release` ran on main, whose RTL is that of commit
3e80c99 (netlist `ldi.json` hash 666d5fb5), in fresh clones with empty build
folders on the 15-core machine. The release script ran the netlist steps
and the test steps side by side on commit 6db4974:

```
python3 scripts/release.py --only pnr bit flash netlist-smoke four-state top-all coverage link-faults sdram-faults
```

`make model`, `make accept` and `make sdram-full-array` ran one after the
other in a second clone on commit 9029f9d, and the rate runs in a third.
Between those commits only scripts, run records and documents changed.

| Step | Result | Wall time |
|---|---|---|
| synth | PASS, `ldi.json` hash 666d5fb5, the netlist of runs 57 to 59 | 4.8 min |
| pnr | FAIL on the release bar, the result of run 57 seed for seed: seeds 2, 6, 7 and 8 routed with the same figures, seeds 1, 3, 4 and 5 diverged at the same iterations; committed seed 7 at +3.1 % | 47.3 min |
| bit | PASS, `ldi.bit` 1,443,928 bytes, revision 0x6db4974a in the block RAM at X51/Y82/EBR1 and the USERCODE, flags 0, `revision.py check` PASS | 0.5 min |
| flash | PASS, `ldi_flash.bit` 1,443,932 bytes, revision check PASS, slot 1 at 0x250000 | 1.0 min |
| netlist-smoke | PASS: the DP16KD probe (19,995 cycles, 15,378 deep reads), the short-timer netlist's case (522 checks), the release netlist's start-up (4 checks) | 98.1 min |
| four-state | PASS, 21 outputs known from 14.142 us | 2.3 min |
| top-all | PASS, 81 passed, 0 failed, `reset_tx` and `register_busy_resend` among them | 117.2 min |
| coverage | PASS, 96.36 % (4,340 of 4,504 lines) over the 81 cases, fitter 80.6 % the lowest unit | 71.9 min |
| link-faults | PASS, 39 passed, 0 failed, `plain_cut_flop` caught | 46.2 min |
| sdram-faults | PASS, 17 passed and 33 passed, 0 failed | 20.3 min |
| model (9029f9d) | PASS, 25 cases, every case gave the expected result | 3.2 min |
| accept (9029f9d) | PASS, 100.00 % of 100,000 held-out points, worst seam step 0.0080 px (0.2967 px without blending) | 18.2 min |
| sdram-full-array (9029f9d) | PASS, phases of 2,112, 410, 69,862,255 and 69,862,260 cycles | 51.9 min |
| rate, 240,000 lines (9029f9d) | FAIL in the bench, see below | 11.8 min |
| rate, 6,000 lines (d04f752) | PASS | 16.7 min |
| rate, 30,000 lines (d04f752) | PASS | 53.5 min |

```
release: [03:53:49] all runs ended after 193.9 min
release: [03:53:49] FAIL: pnr
```

## The rate bench

The full-length rate run on commit 9029f9d stopped at 7,354.2 us with
`stripe frames not sent within 1550.3 us`, after both PHYs had sent the 64
tail frames and both channels had written them (23,365 writes each). A run
of 6,000 lines stopped the same way. A print in the wait showed the bench's
queue of frame end times empty: the rate runner extends the case runner,
which gained a member `frame_ends` for the register load cases in commit
da9085c, and inside the runner's methods that member hid the bench's own
queue. The bench was last run in release 1.2, before that commit. Commit
d04f752 renames the bench's queue `phy_frame_ends`, and the 6,000-line and
30,000-line runs then pass on main's RTL. The 30,000-line run:

```
rate:   ok   pixel rate at the modulator pins: 1.9200 Gpix/s (>= 1.9199 Gpix/s)
rate:   ok   lines checked by CRC against the model: 30000.0000 lines (= 30000)
rate:   ok   lines that differ from the model: 0.0000 lines (= 0)
rate:   ok   fill lead, channel A (least): 126.0000 lines (> 0 lines)
rate:   ok   payload rate link A, during the exposure: 954.5430 Mb/s (>= 954.0 Mb/s)
rate:   ok   payload rate link B, during the exposure: 954.4177 Mb/s (>= 954.0 Mb/s)
rate:   ok   SDRAM A written: 0.9545 Gb/s (>= 0.95 Gb/s)
rate:   ok   SDRAM A read: 1.0200 Gb/s (>= 1.019 Gb/s (68 words a line))
rate:   ok   SDRAM B written: 0.9543 Gb/s (>= 0.95 Gb/s)
rate:   ok   SDRAM B read: 1.0200 Gb/s (>= 1.019 Gb/s (68 words a line))
rate:   ok   turnaround of 240,000 lines, reception less exposure: 35.1955 ms (35.2 ms +- 0.1 ms)
rate:   ok   exposure of this run: 64.0000 ms (64.0000 ms +- 0.1 %)
rate:   ok   turnaround of this run, next stripe's reception less the exposure: 4.4047 ms (4.3979 ms +- 0.0325 ms)
rate: this run has 30000 of the 240000 lines of a full stripe
rate PASS
```

The simulation ran at 25.1 us of simulated time per second beside the other
steps, so the 240,000-line run would take about 12 hours at that pace
(223.9 min in release 1.2 on a quieter machine), and it was not repeated. A
60,000-line run was started and stopped at line 14,000 for the same reason.

## CI

`.ci/run` on commit d04f752 in a fresh clone owned by another user with an
empty HOME, beside the coverage run and the 30,000-line rate run:

```
run_tests: 21 suites in 774 s of wall time
784 passed, 0 failed
```

with the five planted faults of the table caught, 784 s in all.
