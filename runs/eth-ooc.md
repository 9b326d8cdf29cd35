# Link units out of context

This record covers out-of-context synthesis, placement and routing of the link
logic (`eth_link`, the fabric part of `eth_port`), the register unit
(`reg_unit`) and the link registers (`link_regs`) on the LFE5U-85F, speed grade
8, CABGA381. The flow is `tests/unit/eth/ooc.sh`, which runs yosys 0.69
`synth_ecp5` and then nextpnr-ecp5 0.11.1 with seeds 1 and 2 side by side:

    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --out-of-context --freq 165 \
      --placer static --seed N --json eth_link.json --pre-pack eth_link.clocks.py

The targets are a third above the operating clocks: 165 MHz for rx and tx
(125 MHz), 160 MHz for the core side of the stripe FIFO (120 MHz) and 80 MHz
for ctrl (60 MHz). The IDDRX1F and ODDRX1F cells of `eth_port` are left out,
because nextpnr cannot place IOLOGIC without top-level pins.

## Result

| Design | Seed | rx_clk | tx_clk | core_clk | ctrl_clk |
|---|---|---|---|---|---|
| eth_link | 1 | 170.10 | 185.15 | 212.40 | 182.95 |
| eth_link | 2 | 171.97 | 175.25 | 206.70 | 196.00 |
| reg_unit | 1 | | | | 120.60 |
| reg_unit | 2 | | | | 122.47 |
| link_regs | 1 | | | | 152.98 |
| link_regs | 2 | | | | 162.42 |

Every figure is the router's final Fmax in MHz, and every clock passes its
target on both seeds.

| Design | LUT4 | CCU2C | FF | DP16KD | DPR16X4 | TRELLIS_COMB |
|---|---|---|---|---|---|---|
| eth_link (one link) | 1,235 | 132 | 1,679 | 4 | 18 | 1,693 |
| reg_unit | 811 | 195 | 726 | 1 | 0 | 1,311 |
| link_regs (both links) | 2,070 | 376 | 1,098 | 0 | 0 | 2,916 |

LUT4, CCU2C, FF, DP16KD and DPR16X4 come from the yosys statistics and
TRELLIS_COMB from the nextpnr utilization of seed 1. Two links therefore take
about 4,540 LUT4 with their counters and 8 EBR, and the register unit 811 LUT4
and 1 EBR.

## Timing closure

The first routed run missed three of the four link clocks:

    ERROR: Max frequency for clock   'tx_clk': 112.55 MHz (FAIL at 165.02 MHz)
    ERROR: Max frequency for clock 'core_clk': 150.63 MHz (FAIL at 160.00 MHz)
    ERROR: Max frequency for clock   'rx_clk': 105.10 MHz (FAIL at 165.02 MHz)

On tx the path started at the unregistered DP16KD output of the transmit FIFO
(4.26 ns clock to output) and ran through the byte multiplexer into the CRC
register. The transmit MAC now stages the next record word in a register
before it is needed, and computes the CRC one stage behind the byte stream, so
that the FCS bytes come from a settled register.

On core and on rx the paths ran through the FIFO pointer logic: the Gray
decode, a subtraction and a compare fed `full` and `empty` in the same cycle as
the pointer update. Both flags are now registered from the converted pointer
of the previous cycle, which can only make them err towards full and empty.

On rx the byte counter decode drove the FIFO writes directly, and the frame
verdict (CRC compare, address, format, sequence) drove the commit, the event
FIFO write and the expected number in one cycle. The crossing writes are now
registered, the checks are registered when the frame ends, the verdict is taken
in the next cycle and applied in the one after, and the data word counts run
down instead of being compared.

| Step | rx_clk seed 1 / 2 | tx_clk seed 1 / 2 | core_clk seed 1 / 2 |
|---|---|---|---|
| First RTL | 105.10 / not kept | 112.55 / not kept | 150.63 / not kept |
| Registered flags, tx staging, registered writes | 106.53 / 110.88 | 167.81 / 172.86 | 167.36 / 183.72 |
| Verdict one cycle after the frame end | 149.90 / 157.83 | 188.64 / 181.79 | 206.02 / 199.88 |
| Registered verdict, word counts run down | 170.10 / 171.97 | 185.15 / 175.25 | 212.40 / 206.70 |

The remaining rx path (5.88 ns against 6.06 ns) runs from the decision logic to
the register-frame write data, with 1.60 ns of logic and 4.28 ns of routing.

## Synthesis fault in the plain FIFO

The first synthesis of `eth_port` also showed this in the yosys log:

    Handling D = Q on $driver$event_crossing.wr_published ($adff) from module eth_port (removing D path).
    Setting constant 0-bit at position 0 on $driver$event_crossing.wr_published ($dlatch) from module eth_port.

In the unframed FIFO the `cut` flag had an asynchronous reset and no other
assignment. yosys gave it an undefined value before reset and folded
`wr_ready` to zero, so the event FIFO never accepted a word, while the RTL
simulation passed. The framed-only logic now sits in generate branches, and
the crossing testbench runs on the synthesized gate netlist as well as on the
RTL. Planting the old flop back makes only the netlist run fail.

## Crossings and routed delays

These are the largest routed delays between clock domains in the final
`eth_link` runs, from the nextpnr reports:

| From | To | Seed 1 (ns) | Seed 2 (ns) | Crossings |
|---|---|---|---|---|
| rx_clk | core_clk | 2.44 | 2.88 | stripe FIFO write pointer, reset |
| rx_clk | ctrl_clk | 2.33 | 2.00 | register and event FIFO write pointers, configuration acknowledge, reset |
| core_clk | rx_clk | 1.47 | 1.49 | stripe FIFO read pointer |
| ctrl_clk | rx_clk | 2.21 | 1.96 | configuration word and request, qualification level, FIFO read pointers |
| core_clk | ctrl_clk | 1.13 | 0.96 | commit word and request |
| ctrl_clk | core_clk | 1.69 | 1.44 | commit acknowledge |
| ctrl_clk | tx_clk | 0.94 | 1.12 | transmit FIFO write pointer |
| tx_clk | ctrl_clk | 1.69 | 1.71 | transmit FIFO read pointer |

Every Gray pointer path is shorter than one period of the faster clock (6.06
ns), and the handshake data paths are shorter than two destination periods,
as the crossing library requires.

## Not checked

The IOLOGIC registers and the RGMII pin timing are not part of these runs. The
RXC sampling window relies on the PHY's receive delay and the TXC quarter
cycle on the tx90 clock, and both need the board-level budget. nextpnr does not
report hold in these runs, so hold is unchecked. No full-chip run with the
other units was made.
