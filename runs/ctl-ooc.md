# Control unit, supervisor, sequencer and link, out-of-context timing

The four units were built alone for the LFE5U-85F, speed grade 8, CABGA381.
The ctrl units aim at 80 MHz against their 60 MHz clock. The core logic aims at
160 MHz, a third above the 120 MHz core clock, and the 125 MHz receive and
transmit clocks of the supervisor at 167 MHz. You can repeat the runs with
`tests/unit/ctl/ooc.sh`, which writes into `build/ctl/ooc/`, builds two units
at a time and fails when any clock misses its target or a log has no Fmax line.

## Flow

| Stage | Command |
|---|---|
| Synthesis | yosys 0.69, `read_verilog -lib +/ecp5/cells_bb.v`, `read_slang` with the crossing library, `synth_ecp5 -top <unit>` |
| Place and route | nextpnr-ecp5 0.11.1, `--85k --package CABGA381 --speed 8 --out-of-context --freq F --placer static --seed 1` |

The ODDRX2F of the modulator link must drive a top-level pad, so nextpnr
refuses `mod_link` out of context (`ODDRX2F 'frame_serializer' Q output must be
connected only to a top level output`). The line buffer and the serializer
words are therefore built as `mod_line_buffer`, and the six ODDRX2F are left
to the top-level build.

## Resources and Fmax

| Unit | LUT4 | CCU2C | TRELLIS_FF | DP16KD | Clock | Fmax (MHz) | Target |
|---|---|---|---|---|---|---|---|
| `ctl_unit` | 1,584 | 209 | 1,436 | 0 | ctrl | 110.19 | 80 |
| | | | | | core | 357.53 | 160 |
| `supervisor` | 180 | 43 | 143 | 0 | ctrl | 276.85 | 80 |
| | | | | | core | 741.84 | 160 |
| | | | | | rx0, rx1, tx | 736.38, 737.46, 1,406.47 | 167 |
| `line_seq` | 639 | 263 | 706 | 0 | core | 185.22 | 160 |
| `mod_line_buffer` | 55 | 4 | 98 | 1 | core | 185.80 | 160 |

The counts are those of yosys `stat`. About 600 flip-flops of `ctl_unit` hold
the 144-bit ARM command and the 81-bit status word on both sides of their
handshakes. Its core-clock logic is only the core side of its three crossings.

## Sequencer timing closure

The first build of `line_seq` reached 114.88 MHz. The critical path ran from
`go_next` through the adder and minimum of the compute rule
(`min(y + 65, lines)`), the 18-bit compare with each fill count and the line
decision into the clock enables of `line_y`, `blend_line` and the state.

```
Info: Max frequency for clock 'clk': 114.88 MHz (FAIL at 160.00 MHz)
Info:      logic  0.35  1.60 Source blend_done_LUT4_C_Z_PFUMX_BLUT_Z_LUT4_Z_B_CCU2C_COUT_CIN...
Info:                               rtl/seq/line_seq.sv:129.75-129.105
```

The fix registers every comparison that a line decision uses. Their operands
change only at the last cycle of a line, at the trigger and at ARM, so a
registered value is current by the time the line start, shutter and next-line
decisions read it. The compute rule is
then checked on fill counts two cycles before `line_go` rises. Because the
counts only grow, that can bring an underrun forward by at most the lines that
finish in those two cycles, and it never lets a line through early. The change
test of the status word was registered last, which can send one unchanged word
after a change. Events are cleared by the mask of the word taken, so none is
counted twice.

| Step | Seed 1 | Seed 2 |
|---|---|---|
| first build | 114.88 | |
| compute rule registered | 136.00 | |
| line decision comparisons registered | 153.54 | |
| priming and drain comparisons registered | 175.16 | 151.45 |
| status change test registered | 167.42 | 182.05 |
| lane latency 27 and read stage 7 (final) | 185.22 | |

The last row only changes constants. The lanes gained two pipeline stages
while this unit was built, so the sequencer now derives its chain latency and
its finished-line delays from the lane latency and the lane's cache read
stage, and the real-lane test found the old constants wrong before the change
(79 of 80 lines with wrong pixels).

## Not checked

Only seed 1 is in the script. Seed 2 was run by hand for the sequencer alone.
The ODDRX2F, the edge clock and the shutter gate are timed only in the
top-level build. The core-side registers of the ctrl units were placed with an
80 MHz constraint on the core clock as well, because the out-of-context build
takes one `--freq` for every clock, and their Fmax is compared with 160 MHz
afterwards.
