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

## Result

| Item | Seed 1 | Seed 2 |
|---|---|---|
| Fmax after routing | 186.78 MHz | 175.44 MHz |
| Critical path | 5.35 ns (2.00 ns logic, 3.36 ns routing) | 5.70 ns (2.00 ns logic, 3.70 ns routing) |
| TRELLIS_COMB | 1,473 | 1,473 |
| TRELLIS_FF | 862 | 862 |
| TRELLIS_RAMW | 23 | 23 |
| DP16KD | 0 | 0 |

Yosys counts 1,107 LUT4, 862 TRELLIS_FF, 87 CCU2C and 23 TRELLIS_DPR16X4 (the
16-word write queue). No EBR is used.

```
Info: Max frequency for clock 'clk': 186.78 MHz (PASS at 160.00 MHz)
Info: Max frequency for clock 'clk': 175.44 MHz (PASS at 160.00 MHz)
```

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
