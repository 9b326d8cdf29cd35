# Release run 3: netlist smoke test

The netlist that yosys writes after `synth_ecp5` was simulated with Verilator
5.046 on the board of the top-level testbench. The engine came up, fitted the
`full_seams` fiducials, received stripe 7 cut to 32 lines on both links and
exposed it. All 32 lines equal the reference model's bitmap of the cut stripe,
and every other check of the case passes. The release netlist, whose timers
run at full length, initialized both SDRAMs in its first 300 µs.

```
make -f Makefile -f tests/gate/gate.mk netlist-smoke
  yosys ... read_slang ... -G SIM_SHORT=1 ... synth_ecp5 ... write_verilog -noattr ldi_short.v
  yosys -p "read_json ldi.json; delete t:$scopeinfo; write_verilog -noattr ldi.v"
  tests/gate/dp16kd_probe.py --build build/gate/probe
  tests/gate/netlist_smoke.py --netlist .../ldi_short.v --release .../ldi.v --build build/gate/smoke
  tests/gate/netlist_smoke.py --netlist .../ldi.v --startup-us 300 --build build/gate/release
```

The recorded run of the short stripe used commit 0abbd86, whose RTL is that
of commit 45f8972.
`make` took 36 min 52 s of wall time on two cores. The Verilator build took
2,023 s, the simulation of 1,233.8 µs took 162 s on one core (8.55 µs/s),
and the probe about 25 s. Both netlists were already written by the same
rules in an earlier run of the target, in which the synthesis took 284 s.
That earlier run, with the bench of commit 33db774, gave the same event
times and figures. A final run of the whole target at commit 0c197c0, with
the start-up step below, passed all three steps again with the same figures
in 81 min 48 s (builds of 2,120 s and 2,575 s).

## Netlist and models

The simulated netlist comes from the synthesis script of `make synth` with
`SIM_SHORT` set to 1, because the full board timers keep both links
unqualified for the first 42 ms (11 ms of PHY reset and 31 ms of settling),
which the gate-level run cannot reach in useful time. The runner
compared it with the release netlist, which was not simulated:

| Cell | Simulated (`SIM_SHORT` 1) | Release |
|---|---|---|
| TRELLIS_FF | 37,489 | 37,508 |
| LUT4 | 21,728 | 21,798 |
| CCU2C | 6,807 | 6,824 |
| TRELLIS_DPR16X4 | 267 | 267 |
| PDPW16KD | 96 | 96 |
| MULT18X18D | 52 | 52 |
| DP16KD | 20 | 20 |
| TRELLIS_IO | 71 | 71 |
| ODDRX1F, IDDRX1F, ODDRX2F | 126, 74, 6 | 126, 74, 6 |
| EHXPLLL, CLKDIVF, ECLKSYNCB | 3, 1, 1 | 3, 1, 1 |

Every hard cell count is equal. The difference in flip-flops, LUTs and carry
cells comes from the narrower timer counters.

The DP16KD of the installed `cells_sim.v` is an empty blackbox, so the run
brings its own model (`tests/gate/dp16kd.sv`). Before the netlist run,
`dp16kd_probe.py` synthesized an 18-bit and a 36-bit memory with byte
enables, as the design uses them, and compared the netlist with the model
against the RTL for 19,995 cycles of random traffic. No read differed. With
the two halves of a 36-bit read swapped in a copy of the model, 19,938 of the
cycles differed.

The runner removed these items that the models do not declare, all tied to
constants or zero:

```
netlist: parameter DP16KD.INITVAL_00 to INITVAL_3F not in the model, dropped (0)
netlist: parameter MULT18X18D.SOURCEB_MODE not in the model, dropped ("B_SHIFT")
netlist: 18 pins MULT18X18D.C* not in the model, dropped (tied to 1'h0)
netlist: 1 pins MULT18X18D.SOURCEA* not in the model, dropped (tied to 1'h0)
```

The full list is in the testbench document (section Netlist and four-state
runs).

## Result

```
[13.000 us] netlist_smoke: PHY resets released
[260.800 us] netlist_smoke: ports qualified and core running
[686.400 us] netlist_smoke: FIT_STATUS 00000002, expected 00000002
[857.400 us] netlist_smoke: stripe 7 opened with 32 lines, 6 + 6 frames
[990.600 us] netlist_smoke: stripe 7 COMPLETE in buffer 0
[1121.200 us] netlist_smoke: stripe 7 ARMED in buffer 0
[1208.372 us] netlist_smoke: 32 lines exposed, 0 differ from the model
sdram_a: 2176 reads, 2176 writes, 365 refreshes, 0 unwritten words read, 0 errors
modulator: 32 lines in 1 stripes, 0 mismatched, 0 errors
[1233.772 us] PASS netlist_smoke (498 checks)
```

| Check | Result |
|---|---|
| `FIT_STATUS`, `FIT_DETAIL`, readback and 18 zones of coefficients | equal to the case files |
| link counters after 6 + 6 frames | as expected, no drop |
| SDRAM content of both half-stripes, 32 lines | equal to `source_a.hex` and `source_b.hex` |
| 32 exposed lines | equal to the model's bitmap |
| shutter edges and `EXPOSE_LINE` | pass |
| PHY, SDRAM and modulator model checks | 0 violations |

Every line of a cut stripe reads source lines past the cut, where the lanes
insert zeros, so the expected lines come from the reference model run on the
case files. The runner first ran the model on the whole stripe and got
`bitmap.hex` exactly, and then computed the 32 lines of the cut stripe.

## Release netlist start-up

The release netlist itself was run for its first 300 µs, with the SDRAM
models at their own 100 µs power-up wait. The run used commit 0e7e0d7 and
the last command of the target above, called directly, because the short
stripe binary was already built. It took 41 min 3 s, of which 2,429 s were
the Verilator build and 25 s the simulation.

```
[300.000 us] netlist_smoke: SDRAM initialized, 28 and 28 refreshes, PHY resets low, shutter low
sdram_a: 0 reads, 0 writes, 28 refreshes, 0 unwritten words read, 0 errors
sdram_b: 0 reads, 0 writes, 28 refreshes, 0 unwritten words read, 0 errors
[300.000 us] PASS netlist_smoke (4 checks)
```

Both SDRAM models saw the initialization in the required order after their
power-up wait and then periodic refresh, with no timing violation. The PHY
resets and the shutter were still low, as the 11 ms PHY reset requires. The
same run cut to 150 µs, before the channels' 200 µs wait ends, failed on the
initialization stage and the refresh count.

## Failing on bad input

| Bad input | Outcome |
|---|---|
| one expected pixel inverted (`--plant`) | `line 16 ... 1 pixels differ, first at column 2001`, planted fault caught |
| `--release` given the probe netlist | `FAIL 1 CLKDIVF in the simulated netlist, 0 in the release netlist` |
| netlist path that does not exist | `FAIL netlist build/gate/none.v not found` |
| `--limit-us 100`, so the run stops during bring-up | `no line count of the exposed stripe in the log` |
| release netlist with `--startup-us 150` | `SDRAM initialization stages 0 and 0, both must be complete (2)` |
| case copy with bit 16 of one c0x word changed | `FAIL the model run on the case files does not give the case's bitmap.hex` |
| DP16KD model with the 36-bit read halves swapped | probe fails on 19,938 of 19,995 cycles |

## Not checked

* The release netlist (`SIM_SHORT` 0) ran only for its first 300 µs. No
  frame, fit or stripe reached it, because its links stay unqualified for
  42 ms.
* The netlist has no `warp_lane`, so the cache ring checker was not bound. The
  trigger latency, the fill stall and the read and write meet counter of the
  top-level testbench were not used.
* One stripe of 32 lines was exposed. It crosses the four column seams, but
  the row seam at line 150 was not reached and the cache ring did not wrap.
* The simulation has no delays. Timing of the netlist is the subject of the
  place-and-route runs.

## Run on the RTL of commit d7bd65f

The whole target was run again on the RTL of commit d7bd65f, beside other
runs, after two fixes to the bench: the top-level host driver now asks for
the domain resets and the PHY reset hold, which the netlist bench did not
give it, so its build failed (commit 8c36cca gives the hold from ldi_top's
SIM_SHORT constant and declares the tx reset as never cut after start-up).

```
make netlist-smoke
```

It passed all three steps in 90 min 36 s of wall time:

| Step | Result |
|---|---|
| DP16KD probe | 20,000 cycles of random writes and reads, 0 mismatches |
| Short stripe on the `SIM_SHORT` netlist | stripe 7 with 32 lines exposed, 0 differ from the model; 498 checks pass; marker to line start 415.288 ns |
| First 300 µs of the release netlist | 4 checks pass |

The simulations took 137 s and 35 s of wall time; the rest were the two
syntheses and the Verilator builds.

## Run on the RTL of commit bdb1d26

The whole target was run again on the RTL of commit bdb1d26, the RTL that
full-size run 23 placed, beside the other release runs.

```
make netlist-smoke
```

It passed all three steps in 89 min 38 s of wall time:

| Step | Result |
|---|---|
| DP16KD probe | `PASS probe (19995 cycles compared)` |
| Short stripe on the `SIM_SHORT` netlist | stripe 7 with 32 lines exposed, 0 differ from the model; 498 checks pass; marker to line start 448.622 ns |
| First 300 µs of the release netlist | 4 checks pass |

The marker to line start grew by 33.33 ns against the run on commit d7bd65f
(415.288 ns), the four core cycles that the trigger path gained (53 instead
of 49 core cycles plus one edge period).

## Release on commit 7288beb

`make release` from a clean checkout ran the netlist smoke test on the
synthesized netlist of commit 7288beb. It passed (`1 passed, 0 failed`), with
both SDRAM models initialized and 28 refreshes each, in 2,455 s of wall time.

## Release on commit c448786

`make release` from a clean checkout ran the netlist smoke test on the
synthesized netlist of commit c448786 (`ldi.json` hash 755fd46f, that of run
31). It passed (`1 passed, 0 failed`) in 85.0 min of wall time, with both
SDRAM models initialized and 28 refreshes each in the release netlist's
first 300 µs.
