# Link units out of context

The link logic (`eth_link`, which holds every fabric register of a port), the
register unit (`reg_unit`) and the link registers (`link_regs`) were
synthesized, placed and routed on their own on the LFE5U-85F, speed grade 8,
CABGA381. `tests/unit/eth/ooc.sh` runs yosys 0.69 `synth_ecp5` and then
nextpnr-ecp5 0.11.1 with seeds 1 and 2 side by side:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 167 \
      --placer static --seed N --json eth_link.json --pre-pack eth_link.clocks.py

Each clock is timed at least a third above its own frequency: 167 MHz for rx
and tx (125 MHz), 160 MHz for the core side of the stripe FIFO (120 MHz) and
80 MHz for ctrl (60 MHz). Earlier runs used 165 MHz for rx and tx, which is
less than a third above 125 MHz. The IDDRX1F and ODDRX1F cells of `eth_port`
are left out, because nextpnr cannot place IOLOGIC without top-level pins.

## Result

Every figure is the router's final Fmax in MHz from `tests/unit/eth/ooc.sh`.
"Before" is the netlist of commit 45f8972, "after" that of commit 7d35f83.

| Design | Clock | Target | Before, seed 1 / 2 | After, seed 1 / 2 |
|---|---|---|---|---|
| eth_link | rx_clk | 167 | 158.60 / 163.35 (fail) | 182.52 / 200.84 |
| eth_link | tx_clk | 167 | 185.87 / 191.90 | 185.77 / 194.70 |
| eth_link | core_clk | 160 | 204.88 / 214.59 | 210.35 / 216.12 |
| eth_link | ctrl_clk | 80 | 188.11 / 181.23 | 197.67 / 200.16 |
| reg_unit | clk | 80 | 120.60 / 122.47 | 133.99 / 133.28 |
| link_regs | clk | 80 | 152.56 / 158.15 | 160.59 / 174.89 |

Every clock now passes its target on both seeds, and the script ends with
`ooc: PASS`.

| Design | LUT4 | CCU2C | FF | DP16KD | DPR16X4 | TRELLIS_COMB |
|---|---|---|---|---|---|---|
| eth_link (one link), before | 1,222 | 132 | 1,679 | 4 | 18 | 1,680 |
| eth_link (one link), after | 1,495 | 153 | 1,965 | 4 | 18 | 1,995 |
| reg_unit, before | 811 | 195 | 726 | 1 | 0 | 1,311 |
| reg_unit, after | 801 | 182 | 727 | 1 | 0 | 1,267 |
| link_regs (both links), before | 2,053 | 408 | 1,098 | 0 | 0 | 2,971 |
| link_regs (both links), after | 2,072 | 426 | 1,098 | 0 | 0 | 3,026 |

LUT4, CCU2C, FF, DP16KD and DPR16X4 come from the yosys statistics and
TRELLIS_COMB from the nextpnr utilization of seed 1. The link grows by 286
flops, mostly the one-hot byte position (50), the gap check of an rx reset
(three 32-bit registers) and the number that follows the last stripe data
frame judged (32).

## Timing closure

At 167 MHz the rx clock missed on both seeds. Its worst path ran from the
byte counter through the count decode into the crossing word registers, whose
enables and data selects were decoded from the 11-bit count in the same
cycle:

    clk-to-q  0.40  0.40 Source receiver.startup_LUT4_A_C_LUT4_C_Z_TRELLIS_FF_Q.Q
    ...
    setup     0.00  6.30 Source receiver.sd_data_TRELLIS_FF_Q_31.M
    1.49 ns logic, 4.82 ns routing

This is the pattern that limited rx0 in the fifth full-size run, where the
path ended at the register-frame crossing data (`rf_data`). Each crossing write is now decoded into a registered slot, and
the word is built from the slot in the next cycle with no enable. That moved
the miss to the word counters and the header captures, whose enables still
held the count decode (153.12 and 164.69 MHz). The receiver now keeps a
one-hot byte position over the 50 header bytes and registered decodes of the
data word phase and of the word counts, so every enable is one or two LUTs of
flops (165.54 and 161.81 MHz). The last miss ran from the crossing's cut flag
through the write, the pointer adder and the rewind multiplexer into the
compare for `full`:

    clk-to-q  0.40  0.40 Source stripe_crossing.cut_TRELLIS_FF_Q.Q
    logic     0.18  1.80 Source stripe_crossing.write_LUT4_Z.F
    logic     0.35  2.80 Source stripe_crossing.wr_pointer_next_CCU2C_S1$CCU2_COMB0.FCO
    ...
    setup     0.00  6.04 Source receiver.sd_take_TRELLIS_FF_DI_Q_TRELLIS_FF_Q.M
    2.34 ns logic, 3.70 ns routing

The write side of `cdc_fifo` now forms the incremented pointer and the three
candidate compares from registers, and the write and the rewind select among
them at the last level. The receiver's commit and discard come from
registered verdict flags. The read side was changed the same way: `empty` is
registered, so the fetch is one LUT of flops, and the transmitter's `rd_ready`
is a register. This removes the path of the full-size run from the
transmitter into the transmit crossing's fetch and read pointer.

| Step | rx_clk seed 1 / 2 | tx_clk seed 1 / 2 |
|---|---|---|
| Before, commit 45f8972 | 158.60 / 163.35 | 185.87 / 191.90 |
| Registered write slots, registered `empty` and `rd_ready`, commit 3f3ae8d | 153.12 / 164.69 | 172.27 / 169.38 |
| One-hot byte position and registered word decodes, not committed | 165.54 / 161.81 | 186.60 / 191.64 |
| FIFO write flags selected at the last level, registered verdict flags, commit 2500be1 | 180.44 / 184.47 | 176.21 / 184.33 |
| Last-word bit left out of the transmitter's `rd_ready`, commit 6434f5f | 180.64 / 194.55 | 184.47 / 194.55 |
| Open burst counted in the first cycle after an rx reset, commit e2f70f7 | 150.92 / 177.97 | 194.14 / 188.64 |
| Next address byte and stripe match registered, commit 7d35f83 | 182.52 / 200.84 | 185.77 / 194.70 |

In commit 2500be1 the worst tx path ran from the unregistered DP16KD output
of the transmit FIFO (4.26 ns clock to output) through the last-word bit into
the new `rd_ready` register. A word taken in that cycle already holds
`rd_ready` low through the staging flag, so the bit was left out. yosys
`equiv_induct` proves the transmitter equivalent to that of commit 2500be1,
and the same proof fails when `rd_ready` is made from the current staging
flag instead.

A small change to the reset logic in commit e2f70f7 moved the placement, and
seed 1 of rx then failed on the destination address check, whose expected
byte was still selected from the count in the same cycle:

    setup     0.00  6.63 Source receiver.dst_own_TRELLIS_FF_Q.CE

The byte due next is now held in a register, the destination range is a flag
of its own, and the stripe match of the verdict is registered at the frame end
with the other checks. The worst rx path now runs from the stripe crossing's
write pointer through the incremented pointer into the compare for `full`
(5.48 ns against 5.99 ns on seed 1), which starts and ends at registers. The
worst tx path runs from the DP16KD output into the transmitter's `fetch_done`
flag through one LUT (5.38 ns on seed 1).

## Crossings and routed delays

These are the largest routed delays between clock domains in the final
`eth_link` runs, from the nextpnr reports:

| From | To | Seed 1 (ns) | Seed 2 (ns) |
|---|---|---|---|
| rx_clk | core_clk | 1.93 | 2.58 |
| rx_clk | ctrl_clk | 3.00 | 2.39 |
| core_clk | rx_clk | 2.04 | 1.71 |
| ctrl_clk | rx_clk | 2.13 | 1.64 |
| core_clk | ctrl_clk | 1.14 | 1.13 |
| ctrl_clk | core_clk | 1.71 | 1.44 |
| ctrl_clk | tx_clk | 0.92 | 0.95 |
| tx_clk | ctrl_clk | 1.62 | 1.76 |

The rx to ctrl figure is the asynchronous assertion of the configuration
crossing's unit reset, which needs no timing. Every figure is below one period
of the faster clock (5.99 ns), as the crossing library requires for the Gray
pointers, and below two destination periods for the handshake data.

## Not checked

The IOLOGIC registers and the RGMII pin timing are not part of these runs. The
RXC sampling window relies on the PHY's receive delay and the TXC quarter
cycle on the tx90 clock, and both need the board-level budget. nextpnr does
not report hold in these runs, so hold is unchecked. No full-size place and
route was run with this netlist, so the rx0, rx1 and tx figures of the fifth
full-size run (119.40, 122.10 and 124.94 MHz at worst) are not yet replaced.

## After the full-size runs 14 to 16

The link now registers the rx configuration once more after its crossing
(3a67e76), and the link registers keep the link's MAC address sum in a
register (202e0fc). `tests/unit/eth/ooc.sh` on the RTL of commit d3669d5:

| Design | Seed | Clock | Fmax (MHz) | Target (MHz) |
|---|---|---|---|---|
| eth_link | 1 / 2 | rx_clk | 192.60 / 198.53 | 167 |
| eth_link | 1 / 2 | tx_clk | 186.01 / 187.93 | 167 |
| eth_link | 1 / 2 | core_clk | 214.45 / 228.57 | 160 |
| eth_link | 1 / 2 | ctrl_clk | 212.99 / 217.72 | 80 |
| reg_unit | 1 / 2 | clk | 133.99 / 133.28 | 80 |
| link_regs | 1 / 2 | clk | 120.55 / 120.48 | 80 |

Every build passes. The link registers reached 160.59 and 174.89 MHz in the
earlier table. They have grown since (from 2,072 to 2,390 LUT4, 426 to 584
CCU2C and 1,098 to 1,194 registers) and keep half again their 80 MHz target.

## After the full-size runs 19 to 22

Each receiver now has a reset copy of its own (1a1ca2c), takes its
configuration through two registers (25261aa) and takes its header checks
into the frame decision from registers (bdb1d26). `tests/unit/eth/ooc.sh` on
the RTL of commit bdb1d26:

| Design | Seed | Clock | Fmax (MHz) | Target (MHz) |
|---|---|---|---|---|
| eth_link | 1 / 2 | rx_clk | 192.53 / 188.43 | 167 |
| eth_link | 1 / 2 | tx_clk | 186.92 / 181.72 | 167 |
| eth_link | 1 / 2 | core_clk | 214.45 / 230.73 | 160 |
| eth_link | 1 / 2 | ctrl_clk | 206.44 / 208.64 | 80 |
| reg_unit | 1 / 2 | clk | 133.99 / 133.28 | 80 |
| link_regs | 1 / 2 | clk | 120.55 / 120.48 | 80 |

Every build passes. The register unit and the link registers did not change.

## Registered event decode and transmit FIFO output

The link registers now register each event and the counter clears before the
decode, and the transmit FIFO registers its EBR read data in the fabric
(`OUTPUT_REGISTER`, because `synth_ecp5` leaves the DP16KD at `REGMODE`
`NOREG`). `tests/unit/eth/ooc.sh` was run on the netlists of commit c7d4e7d
(before) and of the RTL of this change (after):

| Design | Seed | Clock | Target | Before | After |
|---|---|---|---|---|---|
| eth_link | 1 / 2 | rx_clk | 167 | 181.46 / 184.77 | 197.55 / 178.99 |
| eth_link | 1 / 2 | tx_clk | 167 | 190.11 / 194.48 | 188.93 / 188.82 |
| eth_link | 1 / 2 | core_clk | 160 | 212.99 / 220.17 | 206.57 / 215.15 |
| eth_link | 1 / 2 | ctrl_clk | 80 | 202.84 / 205.25 | 201.01 / 204.75 |
| reg_unit | 1 / 2 | clk | 80 | 133.99 / 133.28 | 133.99 / 133.28 |
| link_regs | 1 / 2 | clk | 80 | 120.55 / 120.48 | 120.09 / 121.62 |

| Design | LUT4 before | LUT4 after | FF before | FF after | CCU2C before | CCU2C after |
|---|---|---|---|---|---|---|
| eth_link | 1,467 | 1,519 | 2,202 | 2,236 | 153 | 153 |
| reg_unit | 801 | 801 | 727 | 727 | 182 | 182 |
| link_regs | 2,390 | 2,644 | 1,194 | 1,404 | 584 | 616 |

Every clock passes on both seeds and the script ends with `ooc: PASS`. The
register unit did not change, and its netlist is identical. The link adds 34
flops (33 data bits and a valid flag). The link registers add 210 flops, which
are the two registered events, the RESUME that a reload takes and the
registered clears. The 32 CCU2C are the compare that keeps the higher
MAX_AHEAD when an ahead drop and a long outage meet in one cycle.

Before, the worst tx path ran from the DP16KD output through the transmitter's
staging logic. It now ends at the output register next to the EBR and is the
EBR's own clock-to-output:

    clk-to-q  4.26  4.26 Source transmit_crossing.memory.0.0.DOB13
    setup     0.00  5.29 Source transmit_crossing.registered_output.held_TRELLIS_FF_Q_31.M
    4.26 ns logic, 1.03 ns routing

The worst link register path is the same before and after. It runs from RESUME
through the step-back of a long outage into MAX_AHEAD (8.33 ns on seed 1), not
through the event decode.

The out-of-context runs cannot show the routing congestion of the full-size
design, which is what the registered decode and clears address. The full-size
place and route with this RTL has not been run yet.

## Count-by-one counters in a distributed RAM

Commit 487c048 keeps each link's seven count-by-one counters in a RAM of 16
words with a written flag (Raster engine design, section Link counters).
`DESIGNS=link_regs tests/unit/eth/ooc.sh` on a clean checkout of commit
3b5ef5c (before) and on the RTL of 487c048 (after):

| Design | Seed | Clock | Target | Before | After |
|---|---|---|---|---|---|
| link_regs | 1 / 2 | clk | 80 | 120.09 / 121.62 | 110.24 / 115.69 |

| Netlist | LUT4 | PFUMX | L6MUX21 | CCU2C | FF | DPR16X4 |
|---|---|---|---|---|---|---|
| `ooc.sh` (wide muxes allowed), before | 2,644 | 292 | 4 | 616 | 1,404 | 0 |
| `ooc.sh` (wide muxes allowed), after | 2,252 | 425 | 197 | 412 | 976 | 32 |
| `synth_ecp5 -nowidelut`, before | 2,708 | | | 616 | 1,404 | 0 |
| `synth_ecp5 -nowidelut`, after | 2,015 | | | 414 | 988 | 32 |

Both seeds pass and the script ends with `ooc: PASS`. The worst path after
the change is still the one from RESUME into the MAX_AHEAD compare:

    clk-to-q  0.40  0.40 Source resume_TRELLIS_FF_Q_4.Q
    routing   1.34  1.73 Net ahead_seen_LUT4_B_1_Z_PFUMX_ALUT_Z_L6MUX21_D0_Z[2] (64,52) -> (55,55)

The full design is synthesized with `-nowidelut`, so the last two rows are the
ones that count there. The 32 DPR16X4 are two copies of 8 per link, because
the register read is a second read port.

Full-size run 41 placed this RTL, and five of eight seeds diverged in the
ctrl block beside the RGMII pins, against four in run 40
(runs/pnr-41-link-counter-ram.md). The change was reverted, and the link
registers are again those of the before column.
