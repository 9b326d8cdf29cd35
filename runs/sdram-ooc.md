# SDRAM channel, out-of-context build

The channel logic (`sdram_core`, everything but the I/O primitives) was built
out of context for the LFE5U-85F, speed grade 8, CABGA381, at a 160 MHz target,
which leaves about a third in hand over the 120 MHz core clock. Two seeds ran
side by side with the static placer.

```
tests/unit/sdram/ooc.sh
  yosys: read_slang sdram_ctrl.sv sdram_wdma.sv sdram_rdma.sv sdram_core.sv --top sdram_core
         synth_ecp5 -top sdram_core
  nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 160 --placer static
               --timing-allow-fail --seed 1 (and --seed 2)
```

## Read queue with a registered pop (commit 98f4ed6)

The read queue now has two head registers and a registered pop, as the write
queue has (doc/sdram.rst, Line read and broadcast). `tests/unit/sdram/ooc.sh`
on commit 98f4ed6:

```
ooc: seed 1 Max frequency for clock 'clk': 180.67 MHz (PASS at 160.00 MHz)
ooc: seed 2 Max frequency for clock 'clk': 182.72 MHz (PASS at 160.00 MHz)
ooc: PASS
```

Yosys counts 1,171 LUT4, 1,028 TRELLIS_FF, 89 CCU2C and 23 TRELLIS_DPR16X4.
The seed 1 critical path has 1.98 ns of logic and 3.56 ns of routing. Both
seeds stay above 160 MHz, a little below the 188.96 / 191.79 MHz of the
registered decisions (doc/floorplan.rst, Margin and what is left); the change
is made for the full-size runs, where the READ decision reached the queue's
enables over 7 ns of routing (runs/pnr-29-read-heads.md).

## Result

The figures below are those of commit a6f6da6, which closes a stream's rows
once it goes quiet and commits a frame only after its rows are closed (section
Quiet close and commit after close). Both seeds meet 160 MHz.

| Item | Seed 1 | Seed 2 |
|---|---|---|
| Fmax after routing | 184.71 MHz | 174.03 MHz |
| Critical path | 5.41 ns (2.00 ns logic, 3.41 ns routing) | 5.75 ns (1.42 ns logic, 4.32 ns routing) |
| TRELLIS_COMB | 1,517 | 1,517 |
| TRELLIS_FF | 885 | 885 |
| TRELLIS_RAMW | 23 | 23 |
| DP16KD | 0 | 0 |

Yosys counts 1,151 LUT4, 885 TRELLIS_FF, 87 CCU2C and 23 TRELLIS_DPR16X4 (the
16-word write queue). No EBR is used. The seed 2 path runs from the fill
request queue through the line start of the read DMA and the READ decision
into the clock enable of the read DMA's word counter. The seed 1 path starts
at the scheduler's page-load register and ends in the write queue's head
logic.

```
ooc: seed 1 Max frequency for clock 'clk': 184.71 MHz (PASS at 160.00 MHz)
ooc: seed 2 Max frequency for clock 'clk': 174.03 MHz (PASS at 160.00 MHz)
ooc: PASS
```

The earlier sections below record how the channel first reached 160 MHz.

## Cause and fix

The first build reached 111.92 MHz on seed 1. Its critical path (8.94 ns, two
thirds routing) ran from the write queue's read pointer through the LUT RAM,
a carry-chain compare that tested whether the head word was near the end of
its page, the column decision and on into the bank timers, whose ok flags were
compared after the update. The queue head was moved into a register, the
near-end test became an AND of column bits (the window is a power of two), and
each timer's ok flag is now formed from the count before the update and
cleared by the command that reloads it.

At 139 MHz the path went from the column decision into the queue's occupancy
adder. The count now steps to a precomputed neighbour. The next-page PRECHARGE
and ACTIVE moved out of the decision into a candidate registered a cycle
earlier. That is legal because a bank command in the cycle between blocks the
candidate, and the timers that it checked can only have relaxed since. The
start-up state compare became a registered run flag, and the address mux now
takes the row command first and lets a column command override it.

A later change, the 8-cycle wait before PRECHARGE ALL on a restart that keeps
the content, moved placement enough to drop seed 1 to 162.02 MHz. The
ACTIVE and PRECHARGE that open the active stream's row then went into a
registered candidate as well, under the same rule plus a block after any
column command, because a WRITE reloads tWR. The unit tests ran after each of
the last four steps and passed, and the stand-in SDRAM checks every interval on
every command.

| Step | Seed 1 | Seed 2 |
|---|---|---|
| First build | 111.92 MHz | not recorded (the script stopped on the failing seed) |
| Head register, timer flags | 139.16 MHz | not recorded |
| Occupancy mux, next-page candidate | 155.69 MHz | 156.47 MHz |
| Run flag, address mux | 175.19 MHz | 172.98 MHz |
| Restart wait added | 162.02 MHz | 168.15 MHz |
| Row-open candidate | 186.78 MHz | 175.44 MHz |

## Pin-placed check

`tests/unit/sdram/io.sh` builds the whole channel with channel A's 58 pins from
the pin plan, the clock on L19 and the remaining ports behind a scan chain.
nextpnr placed all 58 registers in the IOLOGIC: 57 pins in IDDRX1_ODDRX1 mode
(2 clocks, 23 command, address and mask pins, 32 DQ), chip select as an output
register with an asynchronous SET, and 32 DQ tristate registers with SET.

```
io:   MODE IDDRX1_ODDRX1: 57
io:   OUTREG.REGSET SET: 1
io:   TSREG.REGSET SET: 32
io: Max frequency for clock '$glbnet$clk$TRELLIS_IO_IN': 176.24 MHz (PASS at 160.00 MHz)
```

## Checks seen to fail

Each script was run once on a bad input. `FREQ=200 tests/unit/sdram/ooc.sh`
ended with `ooc: seed 1 FAIL, 162.02 MHz below 200 MHz` and exit status 1.
`io.sh` on a copy of the RTL whose DQ output register had a constant reset
ended with `IOLOGIC ... has conflicting LSR signals` and `io: FAIL, place and
route stopped`.

## Not checked

nextpnr does not time the paths from the I/O registers to the pins, so the
SDRAM interface margins rest on the budget in the SDRAM channel document, whose
ECP5 and SDRAM figures are assumed. The pin-placed build ran with one seed and
with the clock from a pin rather than from CLKDIVF. The out-of-context figures
leave out routing to the I/O registers at the die edge.

## Restart close and idle close

The SDRAM model tests showed rows held open far past the assumed tRAS maximum
of 120 µs. A restart with `keep_content` low waited the whole 24,000-cycle
power-up time before its PRECHARGE ALL (about 201 µs with a row open), and a
1 ms core reset left the row of the last line read open for 1 ms. Both were
reproduced on the committed controller.

```
run:   ERROR sdram tRAS max: bank 1 open for 201124.422 ns, maximum 120000.000 ns
run:   ERROR sdram tRAS max: bank 1 open for 1000888.398 ns, maximum 120000.000 ns
```

`sdram_ctrl` now keeps a `started` flag outside the core reset, set by the
first PRECHARGE ALL after configuration. Any later restart without
`keep_content` waits tRC, issues PRECHARGE ALL and only then takes the 200 µs
wait. The scheduler also issues PRECHARGE ALL once both streams have been
empty for 16 cycles. Together the two changes add 7 flip-flops. In the netlist the flag is a
TRELLIS_FF with `REGSET RESET` and no LSR from the core reset.

```
run:   tb: ready 24076 cycles after reset, PRECHARGE ALL after 12, first REFRESH after 24012
run:   tb: rows open 58.5 % of the cycles, longest open row without a column command 17 cycles
ooc: seed 1 Max frequency for clock 'clk': 181.49 MHz (PASS at 160.00 MHz)
ooc: seed 2 Max frequency for clock 'clk': 175.81 MHz (PASS at 160.00 MHz)
```

The critical path on seed 1 now runs from a scheduler register to the clock
enable of the fill request queue (5.51 ns, 1.42 ns logic, 4.09 ns routing).

| Item | Before | After |
|---|---|---|
| Fmax, seed 1 | 186.78 MHz | 181.49 MHz |
| Fmax, seed 2 | 175.44 MHz | 175.81 MHz |
| TRELLIS_FF | 862 | 869 |
| TRELLIS_COMB | 1,473 | 1,427 |
| Unit test bandwidth, busy | 56.7 % | 57.2 % |
| Worst `fill_req` to last word | 98 cycles | 102 cycles |
| Cycles with a row open at full rate | 86.9 % | 58.5 % |
| Longest open row after the last column command | 169 cycles | 17 cycles |
| Restart without `keep_content`, PRECHARGE ALL after | 24,004 cycles | 12 cycles |
| Pin-placed build (`io.sh`) | 176.24 MHz | 175.78 MHz |

The "before" row figures came from the committed controller built against
the new testbench, where the bandwidth and reset tests failed on the new
checks as expected.

`tests/unit/sdram/run.sh` passed all 6 tests and `run.sh faults` all 14
planted faults, four of them new (idle, restart, close-one, started). The
new check that a row is open at the reset was seen to fail once on a copy of
the testbench that waited 300 cycles before the reset. The SDRAM model suite's
26 planted faults were all still caught.

## Quiet close and commit after close

The SDRAM model suite's `outage` test held a core reset for 1 ms right after
the last word of a line had been broadcast. The 16-cycle idle close had not
yet fired, so the row of that line stayed open through the reset and the
restart's PRECHARGE ALL found it open for 1 ms. The core clock cannot be used
to close rows once a lock falls, so the channel now bounds what a stop can
leave open instead. Each stream that has used a row since the last PRECHARGE
ALL and has been empty for 2 cycles raises a close request. The request holds
back every other command, like a refresh, until PRECHARGE ALL goes out. The
write DMA commits a frame only after a cycle in which every bank is closed at
the SDRAM (`rows_closed`, the bank state two cycles late). The change adds 12
flip-flops. Yosys gave 80 more LUT4 on commit 8697dae and 176 more on
a6f6da6, whose only further change is one counter update in the write DMA.

```
run:   tb: banks open 9 cycles after the last READ 0000
run:   tb: utilization 58.7 % busy, 51.3 % data (read 26.6 %, write 24.7 %)
run:   tb: rows open 55.6 % of the cycles, longest open row without a column command 8 cycles
run:   tb: longest open row after the last work for its buffer 9 cycles
run:   [237082.465 ns] tb: core reset for 1 ms with banks 0000 open at the SDRAM
run: PASS outage
```

| Item | Before (45f8972) | After (a6f6da6) |
|---|---|---|
| Fmax, seed 1 | 177.46 MHz | 184.71 MHz |
| Fmax, seed 2 | 176.80 MHz | 174.03 MHz |
| TRELLIS_FF | 873 | 885 |
| TRELLIS_COMB | 1,341 | 1,517 |
| LUT4 (yosys) | 975 | 1,151 |
| Pin-placed build (`io.sh`) | 175.78 MHz (earlier record) | 180.57 MHz |
| Unit test bandwidth, busy | 57.2 % | 58.7 % |
| Longest write stall | 89 cycles | 103 cycles |
| Longest time to take a frame | 627 cycles | 646 cycles |
| Cycles with a row open at full rate | 58.5 % | 55.6 % |
| Longest open row after the last column command | 17 cycles | 8 cycles |
| Banks open at the `outage` reset | 0010 | 0000 |
| SDRAM model suite `outage` | fails, tRAS max | passes |

The "before" Fmax figures come from `OUT=build/ooc-before tests/unit/sdram/ooc.sh`
on commit 45f8972 and the "after" figures from the same script on a6f6da6.
On 8697dae the same script gave 174.61 and 189.72 MHz. The test figures in
the table come from `tests/unit/sdram/run.sh` on both commits.

`tests/unit/sdram/run.sh` passes all 7 tests. Its `bandwidth` test now checks
the close against the last cycle with work for each buffer (limit 12 cycles),
its `reset` test checks that no row is open 9 cycles after a line's last READ,
and its `data` test checks that every bank was closed between a frame's last
WRITE and its commit. The new `stop` test cuts a stripe write and line reads
at 40 points and checks the rows left open against the resume point.

```
run:   tb: 40 stops, 24 rows open in the receiving buffer, 24 stops with a read row open, 0 outside the bound
```

Two planted faults were added, `stream-close` and `commit-open`, and the
`idle` fault now also runs the `reset` test. `run.sh faults` catches all 17
on commit 6734662. The bound check of `stop` was
shown to fail on a copy of the RTL whose commits neither wait for the close
nor see a quiet close (`1 outside the bound`). It is not a planted fault in
`run.sh`, because the commit check of the same run fails first.

The SDRAM model suite passes `outage`, and its `reset` test still passes, but
the restart without `keep_content` in that test now finds no row open (`banks
open at the SDRAM at reset: 0000`), so it no longer covers a restart with an
open row. Two of its 26 planted faults are no longer caught, `address` and
`commit`, because both rely on the commit arriving before the next frame's
first word is written. The top-level cases `full_seams`,
`meet_sdram_read_write`, `core_lock_loss`, `resume_only_on_commit`,
`reset_core`, `long_outage`, `late_commit_after_long_outage`,
`frames_after_long_outage`, `close_with_frames_in_flight`,
`rx_reset_with_frames_in_crossing`, `lost_last_frame`, `gap_resend` and
`meet_reset_in_frame` pass on the RTL of commit 8697dae (the top-level
build predates the one-line write DMA change of a6f6da6).

Not checked: a stop in the middle of a transfer still leaves a row open, and
the marking of its data after an outage of more than 100 µs belongs to ctrl,
which does not implement it yet. No test holds a stop of more than 120 µs in
the middle of a transfer at the top level.

## Model suite at the restart close change

At that change, of the SDRAM model tests, `fullrate` and `init` pass, `reset` and `outage`
fail. `reset` now reports `PRECHARGE ALL 11 cycles after reset, minimum
24000` for the restart without `keep_content`, because that test still expects
the power-up order on every restart. Its tRAS maximum error is gone. `outage` still reports `tRAS max: bank 1 open for
1000888.398 ns`, because the test asserts the reset as soon as the line's
last word has been broadcast, which is sooner than the 16-cycle idle close, and
no command reaches the SDRAM while the core is held in reset.

## Reset registers of the controller and the DMAs

Commit fe08e3c gives the controller and both DMAs a reset register each,
because the channel's single reset register set a 9.51 ns core path in
full-size run 8. The channel logic was timed again with
`OUT=build/sdram-ooc-fe08 bash tests/unit/sdram/ooc.sh`:

| Item | a6f6da6 | fe08e3c |
|---|---|---|
| Fmax, seed 1 | 184.71 MHz | 182.45 MHz |
| Fmax, seed 2 | 174.03 MHz | 180.93 MHz |
| TRELLIS_FF | 885 | 887 |

Both seeds pass 160 MHz. The sdram and sdram_spec suites pass (15 of 15),
with the model suite's ready time after a restart with `keep_content` at 25
cycles.

## After the full-size runs 14 to 16

The write queue now has a registered `fs_ready`, two head registers behind a
registered pop with registered flags of the word the scheduler sees, and a
register of `fs_flush`; the line read keeps its last-word compare in a
register; the scheduler keeps the data output enable inverted (86b8cd6,
9026e5d, be8f317). `tests/unit/sdram/ooc.sh` (`sdram_core`) on the RTL of
commit d3669d5:

| Item | Seed 1 | Seed 2 |
|---|---|---|
| Fmax after routing | 167.17 MHz | 189.68 MHz |
| LUT4 / CCU2C / TRELLIS_FF / TRELLIS_DPR16X4 | 1,228 / 89 / 953 / 23 | same netlist |

Both seeds pass 160 MHz.

## After the full-size runs 19 to 21

The scheduler's ready and restart wait follow the output stage of `sdram_io`
(28db3d7), and the write queue keeps `flushing` in a register (1e1eb12).
`tests/unit/sdram/ooc.sh` (`sdram_core`, which leaves `sdram_io` and so the
output stage out) on the RTL of commit 1e1eb12, which the channel has not
changed since:

| Item | Seed 1 | Seed 2 |
|---|---|---|
| Fmax after routing | 178.48 MHz | 180.86 MHz |
| LUT4 / CCU2C / TRELLIS_FF / TRELLIS_DPR16X4 | 1,148 / 89 / 972 / 23 | same netlist |

Both seeds pass 160 MHz.

## After full-size run 37

Commit a4f2874 keeps one `keep_content_q` register per channel and forms DQM
after the scheduler's registers. `tests/unit/sdram/ooc.sh` (`sdram_core` with
the board test) on that RTL, the channel's RTL of commit 9a56f0a, with seeds 3
and 4 placed by the same nextpnr command from the script's netlist:

```
OUT=build/ooc-sdram-ki24 bash tests/unit/sdram/ooc.sh
ooc: seed 1 Max frequency for clock 'clk': 170.04 MHz (PASS at 160.00 MHz)
ooc: seed 1 worst path into the pin registers: pin_dq_release, slack 1.646 ns, 4.604 ns, 4 levels
ooc: seed 2 Max frequency for clock 'clk': 165.76 MHz (PASS at 160.00 MHz)
ooc: seed 2 worst path into the pin registers: pin_cas_n, slack 2.007 ns, 4.243 ns, 4 levels
ooc: stat 2128   LUT4
ooc: stat 1533   TRELLIS_FF
seed 3: Info: Max frequency for clock 'clk': 171.09 MHz (PASS at 160.00 MHz)
seed 4: Info: Max frequency for clock 'clk': 164.66 MHz (PASS at 160.00 MHz)
```

All four seeds pass 160 MHz, against 165.51, 148.41, 158.28 and 157.63 MHz on
commit af78a6e. Seed 3's worst path runs from the read DMA's pop register
through the close decision into the board test's result enable (5.84 ns,
6 levels, 4.37 ns of it routing).

## Pop select after the next heads

The full-size runs missed the core clock on paths from the channels'
registered pops into the DMA head registers. In the board test the pop
select formed the seen head in front of `follow()`, so the address step
adder, the address pattern and the flags of the next word all waited for the
pop before the DMA head multiplexers. In the read DMA the pop and
`idle_take` selected the kept head in front of the address increment and
the last-word compare. Both now form the word after each head (and in the
read DMA after the front line's first word) from registers, and the pop only
picks among the finished words. A read pop in the board test keeps head 0's
phase 0 data word, so that case has a data word of its own. `(* keep *)` on
the formed words stops synthesis from moving the select back. Every register
and every cycle stays as it was.

`tests/unit/sdram/equiv.sh 3f8c7b5` proves the channel logic of commit
b756a0a equal to that of 3f8c7b5 with yosys:

```
equiv:   165 register signals alike
equiv:   Found 5179 $equiv cells in equiv:
equiv:   Of those cells 5179 are proven and 0 are unproven.
equiv: PASS
```

It was shown to fail twice on uncommitted copies: with the read pop's data
word replaced by head 0's (160 of 5179 cells unproven, on `load_data[63:32]`
among others) and with the read DMA's pop select swapped (39 unproven, on
`rdma.head_next1`).

`tests/unit/sdram/ooc.sh` at 160 MHz on 3f8c7b5 (before) and on the RTL of
b756a0a (after, later commits change only a comment). A pop register path
is counted where it is the worst path of its endpoint in the
`scripts/sta_paths.py` listing.

| Item | Before, seed 1 | Before, seed 2 | After, seed 1 | After, seed 2 |
|---|---|---|---|---|
| Fmax after routing | 171.38 MHz | 163.77 MHz | 179.95 MHz | 175.28 MHz |
| Critical path | 5.84 ns, 5 levels | 6.11 ns, 15 steps (carry chain) | 5.56 ns, 6 levels | 5.71 ns, 6 levels |
| Worst slack of a path from a pop register | 0.415 ns | 0.491 ns | 1.049 ns | 0.822 ns |
| Most levels from a pop register into `wdma.head` | 6 | 6 | no endpoint's worst path | 4 |
| LUT4 / CCU2C / TRELLIS_FF (yosys) | 2,071 / 122 / 1,612 | same netlist | 2,335 / 151 / 1,614 | same netlist |

Before, seed 1's critical path ran from the read pop register through the
board test's seen head and the read DMA's load address into the test's head
registers, and seed 2's from the fill request queue through the read DMA's
head select into the carry chain of `head_next1`. After, both critical paths
lie in the scheduler's page logic (`row_pair`, `row_hit` into `run_next`).

```
ooc: seed 1 Max frequency for clock 'clk': 179.95 MHz (PASS at 160.00 MHz)
ooc: seed 1 critical path 6 logic steps
ooc: seed 2 Max frequency for clock 'clk': 175.28 MHz (PASS at 160.00 MHz)
ooc: seed 2 critical path 6 logic steps
ooc: PASS
```

The formed words cost 264 LUT4 and 29 CCU2C in the channel, far more than
the duplicated adders alone, because the keep attribute makes every field of
each formed word a LUT output. Without any keep the channel took 2,242 LUT4
but still had 6 levels from a pop register into `wdma.head`. Without the keep
on the read DMA's formed words the pop reached `rdma.head_data` over 5
levels instead of 3. Yosys also gives 2 TRELLIS_FF more, although the RTL
registers are the same by name and function; the cause was not looked into.
`make synth` of the whole design gives 27,523 LUT4, 7,309 CCU2C and 43,674
TRELLIS_FF, against 26,993, 7,242 and 43,670 on 3f8c7b5 (530 LUT4 more for
the two channels).

Not changed: the board test's state enables still take the pops 5 levels
deep (`test_running`, `test_result`, slack 1.31 ns on seed 2), and a keep
on the register part of the drain condition did not shorten them. The
scheduler's `target_bank` to `write_ready` path was not worked on. No
full-size place and route was run on the change.
