Raster engine design
====================

The RTL is SystemVerilog in ``rtl/``. The top level ``ldi_top`` holds the
clock, reset and I/O primitives and connects the units below. Every unit has one
clock domain except the crossings, which sit in ``rtl/common``.

==================  =================  ==========  ========================================
Unit                Module             Clock       Function
==================  =================  ==========  ========================================
RGMII port (x2)     ``eth_port``       rx, tx      DELAYF, IDDRX1F/ODDRX1F, MAC, FCS, frame
                                                   buffer, parser, sequence check, replies
Register unit       ``reg_unit``       ctrl        register frames, reply and status frames,
                                                   MDIO, the register bus
Control unit        ``ctl_unit``       ctrl        registers 0x0000 to 0x004F, stripe buffer
                                                   states, commands, counters
Supervisor          ``supervisor``     ctrl        locks, clock activity, resets, failure
                                                   latch, outage timer, shutter enable
Bring-up registers  ``bringup_regs``   ctrl, core  registers 0x0100 to 0x01FF, revision
                                                   ROM, receive delay control (x2), board
                                                   test and pattern crossings
Fitter              ``fit_unit``       ctrl        fiducial table, least-squares fit,
                                                   rejection, coefficient store writes
Coefficient store   ``coef_store``     ctrl, core  dual-clock EBR, 400 zones
Seam blender        ``blend_unit``     core        per-line descriptors for the lanes
SDRAM channel (x2)  ``sdram_chan``     core        controller, stripe DMA write, line
                                                   broadcast read, board test engine
Warp lane (x16)     ``warp_lane``      core        displacement, source address, tile
                                                   cache, output chain stage
Line sequencer      ``line_seq``       core        arming, priming, trigger, line timing,
                                                   fill control, underrun, shutter register
Modulator link      ``mod_link``       core, edge  line double buffer, test pattern
                                                   generator, ODDRX2F serializer
==================  =================  ==========  ========================================


Internal buses
--------------

Signals are active high. A stream moves a word in every cycle in which both
``valid`` and ``ready`` are high.

Register bus (ctrl)
~~~~~~~~~~~~~~~~~~~

The register unit is the only master and runs one request at a time. A slave
answers each request exactly once with ``ack`` in a later cycle, with
``rdata`` and ``status`` valid in that cycle (status 0 done, 1 address error,
2 busy).

==============  =====  ==============================================
Signal          Width  Meaning
==============  =====  ==============================================
reg_req         1      request, held until ack
reg_we          1      write
reg_addr        16     word address
reg_wdata       32     write data
reg_ack         1      one-cycle answer
reg_rdata       32     read data
reg_status      2      0 done, 1 address error, 2 busy
reg_peek        1      read without side effects, for status frames
==============  =====  ==============================================

Addresses 0x0000 to 0x00FF go to the control unit, 0x0100 to 0x01FF to the
bring-up registers, 0x1000 to 0x1FFF and 0x2000 to 0x2FFF to the fitter. Each
slave takes the request through a registered copy of its own
(``fanout_register``), and every answer passes one answer register in the top
level. Anything else answers status 1 in the register
unit.

Frame stream (core, one per link)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Only accepted stripe data frames reach the core. Each frame is a record of
three header words and its data words, with ``first`` on word 0 and ``last`` on
the final data word:

====  ===================================================================
Word  Content
====  ===================================================================
0     sequence number
1     bits 31:14 line index, bits 13:7 word offset in the line (0 to 67)
2     bit 31 last frame of the half-stripe, bits 8:0 data words (1 to 367)
3..   data words in network byte order
====  ===================================================================

The SDRAM channel writes each data word to its buffer at
``68 * line + offset`` and counting on, and raises ``commit_valid`` with the
sequence number once the last word of the frame is written. The link keeps
the frame whole in its own buffer until ``ready`` takes it, so a stalled
SDRAM never splits a frame.

Line broadcast (core, one per channel)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

==============  =====  ==============================================
Signal          Width  Meaning
==============  =====  ==============================================
bc_valid        1      a word of a source line
bc_ring         8      source line modulo 256
bc_word         7      word index in the half-stripe line (0 to 67)
bc_data         32     the word
bc_line_done    1      one cycle after the last word of a line
==============  =====  ==============================================

The sequencer asks for source lines in order with a valid/ready handshake
(``fill_req``, ``fill_ready``) carrying ``fill_line`` and ``fill_buffer``, and
the channel holds two requests and serves them in order. The channel broadcasts all 68 words of each requested line and marks
the end with ``bc_line_done``. Lane k' of the channel writes words 8k' to
8k'+11 into its cache.

Descriptor bus (core)
~~~~~~~~~~~~~~~~~~~~~

The blender sends one descriptor per lane per line, tagged with the lane index,
before that lane starts the line. A lane loads it into its next-line register
and moves it to the working register when its line starts.

==============  =====  ==============================================
Field           Width  Meaning
==============  =====  ==============================================
desc_valid      1      descriptor present
desc_lane       4      lane index
v_lx, v_rx      32     start values, x axis, left and right side
g_lx, g_rx      24     slopes, x axis
v_ly, v_ry      32     start values, y axis
g_ly, g_ry      24     slopes, y axis
n0              10     signed band start, -255 to 256
==============  =====  ==============================================

In the top level the descriptor bus and each line broadcast pass through two
register stages, one copy for each half and one for each group of four lanes,
because the lanes spread over the whole fabric. The copies load on every cycle
and have no clock enable. The synthesis script marks them to be kept
(``fanout_copy`` registers), since copies that load the same word would
otherwise be merged into one register again. ``make synth`` fails unless it
finds exactly 19 of them: the descriptor copies per half and per lane group,
the broadcast copies per lane group, the register request copies of the
control unit, the fitter and the bring-up registers, the blender's job
select copies, and each SDRAM channel's copy of ``keep_content``, which
synthesis had merged into one register for both channels. The second stage also decodes
one strobe per lane from the first stage's copy: ``desc_load`` for the lane
whose descriptor it holds, and ``bc_own`` for the lanes whose cache words
8k' to 8k'+11 it holds. A lane's descriptor registers and cache write
registers take their clock enable straight from these registers, and the
lanes are built with ``OWN_STROBE`` set, so that the cache takes the strobe
in place of its own word compare. The sequencer counts the delayed line ends.

The stripe's static settings (``seam_log2`` and the stripe's line count) pass
through the same two stages, each copy loading a cycle after the last, and
each lane copies them again with every descriptor it loads. The settings
change only at a stripe setup, 5 cycles before the setup's first descriptor
can reach a lane at the earliest, so every copy holds the stripe's values from
its first line on. A lane assertion checks at every line start that the
settings have not changed since the descriptor.

Line timing (core)
~~~~~~~~~~~~~~~~~~

The sequencer raises ``line_go`` with the line index for lane 0, which takes
it through one register in the top level. The pulse travels the lanes through
two registers per lane, so lane k sees it 2k cycles after lane 0, and through
one more where the chain turns from lane 7 to lane 8, so lanes 8 to 15 see it
one cycle later still. Lanes compute a line in 256 cycles and put 16 words on
the output chain, which the line buffer receives on 256 consecutive cycles as
stated in the specification.


Decisions taken from registers
------------------------------

Five decisions in the SDRAM channel and the sequencer start from registers
of their own. Seed 3 of full-size run 23 missed the core clock on four of
them with seven to nine levels each, and passed the fifth, the sequencer's
line decision, with 0.081 ns in hand. No port moves by a cycle.

==========================================  ==============  ===============================  =====================
Registers                                   Module          Hold                             Cycle
==========================================  ==============  ===============================  =====================
``header_done``, ``header_last``            ``sdram_wdma``  header word 2 taken, and its     the commit queue
                                                            last-frame flag                  entry lands a cycle
                                                                                             later
``init_pre``, ``init_ref``, ``init_mode``   ``sdram_ctrl``  the start-up command of this     none, decoded from
                                                            cycle (``wait_zero`` holds the   the next state
                                                            wait count at zero)
``close_ready``, ``refresh_ready``,         ``sdram_ctrl``  the close and refresh            none, blocked after
``write_q``                                                 conditions of the next cycle,    a bank command or a
                                                            and a WRITE in this one          WRITE
``group_changed``                           ``line_seq``    one flag per nine bits of the    none, ORed in the
                                                            status word against the last     send decision
                                                            word sent
``phase_end``                               ``line_seq``    the last phase of a line         none, set a cycle
                                                                                             ahead from the phase
==========================================  ==============  ===============================  =====================

The write DMA's commit queue counts, writes and releases its entries from
``header_done`` and no longer from the stream handshake and the flush. Because
the entry lands a cycle late, ``fs_ready`` adds ``header_done`` to the commit
count, so it admits exactly the words it admitted before. A frame cannot be
released before its last WRITE has reached the SDRAM, many cycles after its
header, so ``commit_valid`` keeps its timing. Assertions check that no word
is taken without room and that a commit never releases an entry that has not
landed.

The scheduler's start-up commands (PRECHARGE ALL, REFRESH and MODE REGISTER
SET) reach the bank timers and the command register as single flags. The
flags are decoded from the next state and the next wait count in the cycle
before, and an assertion compares them with the state decode in every cycle.
If you change the start-up sequence, change it in the next-state logic, which
sets the state, the count and the flags together.

The close (PRECHARGE ALL for a due refresh or a quiet stream) and the REFRESH
no longer check the four bank flags and four timer flags in the decision.
Both conditions are formed a cycle ahead from the bank timers' counts, as the
flags will be unless a bank command or a WRITE goes out in between. A bank
command blocks both through ``bank_cmd_q``, and a WRITE blocks the close
through ``write_q``, because a WRITE reloads tWR. The bank and row of a row
command come from the candidate registers alone. Since release 1.2 a single
candidate set holds the next row command a cycle ahead, and the command pins
are decoded from registered flags one or two LUT levels deep (SDRAM channel,
section Command decision). Assertions compare all of these with their full
forms in every cycle.

The sequencer's change test compares the status word in nine groups of nine
bits, each into a register, where a single 81-bit compare had mapped to nine
LUT levels. The send decision ORs the group flags in the next cycle, exactly
where it took the single registered flag before, and a check compares the
result with the whole-word compare of the cycle before.

The sequencer's line decisions and its period count take ``phase_end``, which
is set when the phase counter steps to the last phase of a line, in place of
an 8-bit compare of the phase. A check compares the flag with the phase in
every cycle.

The link's stripe crossing flushes the frame path of its SDRAM channel after
a crossing reset (``fs_flush``). The crossing's read-side unit reset used to
drive that flush to the far consumers directly, and in seed 5 of full-size
run 34 its route into the crossing's fetch took 4.16 ns. The flush now comes
from a register of its own in ``eth_link`` (``flush_hold``), set
asynchronously by the unit reset and cleared on the next core edge, so the
unit reset drives only the crossing and that register. The flush releases one
core cycle later, which the specification states (section Stripe
reception). A simulation assertion in ``eth_link`` checks that no stripe word
is offered while the flush is high. Out of context ``fs_flush`` is an output
port, so the figures there cannot show the fix, and only a full-size place
and route on the seed that failed can, which has not yet been run.
