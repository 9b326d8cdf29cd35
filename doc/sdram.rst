SDRAM channel
=============

Each of the two SDRAM channels is one ``sdram_chan`` in the core domain at
120 MHz. It drives a 32-bit SDR SDRAM built from two x16 devices side by side
(4 banks of 8,192 rows by 1,024 columns, 128 MB), writes the stripe data that
its link delivers, and reads source lines for the eight lanes of its half of
the stripe. All SDRAM figures below are assumed for a 133 MHz-grade part at CAS
latency 3 and must be checked against the data sheet of the part that is
fitted.

==============  ==========================================================
Module          Function
==============  ==========================================================
``sdram_chan``  the channel: logic and pins
``sdram_core``  the logic without the I/O primitives, used for the
                out-of-context build
``sdram_wdma``  frame stream parser, 16-word write queue, commit queue
``sdram_rdma``  fill request queue, line address generator, broadcast
``sdram_ctrl``  initialization, refresh, bank state, command scheduler
``sdram_test``  board test engine, which loads its words into the DMA heads
``sdram_io``    ODDRX1F, OFS1P3BX, BB and IDDRX1F on every SDRAM pin
==============  ==========================================================


Ports
-----

All ports are in the core domain. ``rst`` is asserted asynchronously and
released on the clock.

================  =====  ===  ==================================================
Port              Width  Dir  Meaning
================  =====  ===  ==================================================
clk               1      in   core clock, 120 MHz
rst               1      in   core reset
keep_content      1      in   sampled in the first cycle after reset: 1 keeps
                              the SDRAM content, 0 runs the power-up sequence
                              (after a PRECHARGE ALL on every restart but the
                              first)
ready             1      out  initialization done, commands flow
fs_valid          1      in   frame stream word present
fs_ready          1      out  frame stream word taken
fs_data           32     in   frame stream word
fs_first          1      in   header word 0
fs_last           1      in   final data word of the frame
wr_buffer         1      in   buffer that receives, sampled at header word 2
commit_valid      1      out  one-cycle pulse, the frame's last word is in the
                              SDRAM and every row has been closed since
commit_seq        32     out  sequence number of the committed frame
commit_last       1      out  the committed frame is the last of its
                              half-stripe
fill_req          1      in   line request present
fill_ready        1      out  line request taken
fill_line         18     in   source line index
fill_buffer       1      in   buffer that is read
bc_valid          1      out  a word of a source line
bc_ring           8      out  source line modulo 256
bc_word           7      out  word index in the line, 0 to 67
bc_data           32     out  the word
bc_line_done      1      out  one cycle after word 67
test_start        1      in   one-cycle start of the board test, ignored while
                              a test runs
test_running      1      out  high from the cycle after ``test_start`` until
                              the test ends
test_result       2      out  0 none since reset, 1 running, 2 passed,
                              3 failed
test_phase        2      out  phase running, the failing phase after a
                              failure, 3 after a pass
test_address      25     out  word address of the first failing word
test_expected     32     out  word expected there
test_read         32     out  word read there
sd_clk            2      out  one SDRAM clock per device
sd_cke            1      out  clock enable, always high
sd_cs_n           1      out  chip select
sd_ras_n          1      out  command
sd_cas_n          1      out  command
sd_we_n           1      out  command
sd_ba             2      out  bank
sd_addr           13     out  row or column address
sd_dqm            4      out  byte mask per lane, high until ``ready``, then
                              low except for masked lanes of a WRITE
sd_dq             32     io   SDRAM data
stat_refresh      1      out  pulse per periodic REFRESH, for statistics
================  =====  ===  ==================================================


Operation
---------

Stripe write
~~~~~~~~~~~~

The write DMA takes the three header words of a frame and then its data words.
From header word 1 it forms the start address ``68 * line + offset`` and
places it in the buffer given by ``wr_buffer`` (address bit 24). Every data
word goes to the next word address. The address wraps inside the 2^24 words of
the buffer, so a bad header can never write the other buffer. The word count in
header word 2 is not used, because ``fs_last`` ends the frame.

Data words enter a 16-word queue. ``fs_ready`` comes from a register, which
is set while the word queue holds at most 14 words and the commit queue at
most 2 frames, in every phase of the frame. One word or header more can enter
in the cycle the register looks at, so ``fs_ready`` never admits a word
without room (an assertion checks this at every word taken). The queue
therefore stalls the link at 15 words, for example while a line is read.

The scheduler sees the queue's oldest word in one of two head registers and
pops it with ``wr_pop``, which it forms in the same cycle from its command
choice. The pop is registered (``pop_q``) and applied to the heads one cycle
later: in the cycle after a pop the scheduler sees head 1, otherwise head 0,
and the queue refills a free head from its RAM in every cycle. The scheduler
can therefore still write one word a cycle, and no path runs from its command
choice to the enables of the head registers. An assertion checks that the
scheduler pops only a word it sees. The sequence number and last-frame flag
of each frame wait in a four-entry commit queue. A frame is committed once the
WRITE of its last word has reached the SDRAM and a later cycle has found every
bank closed at the SDRAM (``rows_closed`` from ``sdram_ctrl``, the bank state
delayed by the three output registers). ``commit_valid`` then pulses, one frame
a cycle. Refresh closes every row at least every 452 cycles, so a commit waits
at most that long, and a frame whose stream goes quiet is committed at most 15
cycles after the scheduler issues its last WRITE. A header or word is not taken while three frames wait for
their commit.

A crossing reset of the link pulses ``fs_flush``. The queue then drops the
frame being taken, its queued words and every commit not yet sent, and
ignores the scheduler's commits for 15 cycles more. It acts from a register
of ``fs_flush``, because the link's crossing sits far from the queue: in the
cycle of the pulse itself only ``commit_valid`` is held low, and what the
queue takes in that cycle is dropped with the rest in the next.

Line read and broadcast
~~~~~~~~~~~~~~~~~~~~~~~

A fill request is a valid/ready handshake that carries a line index and a
buffer. The channel holds two requests: the line being read and the next one,
so the sequencer can ask for the next line while the current one is read and
priming runs back to back. Lines are read in request order. The 68 words of a
line are read from word address ``68 * line`` and leave on the broadcast bus
in order, with ``bc_ring`` equal to the line index modulo 256 and
``bc_line_done`` in the cycle after word 67. A refresh can split a line, so
``bc_valid`` can have gaps inside a line.

The read stream reaches the scheduler as the write stream does: through two
head registers and a registered pop. Head 0 holds the word the scheduler saw
in the last cycle and head 1 the word after it, which is the next word of the
line or, after word 67, the first word of the next queued line. The scheduler
sees head 1 in the cycle after a pop and head 0 otherwise, and the valid and
new-page flags of that word come from registers of their own
(``seen_valid``, ``seen_newpage``). ``rd_pop`` reaches only these three
registers, so no path runs from the READ decision to the enables of the heads
or of the request queue. A queued line leaves the queue when the pop of its
first word is registered, or at once when it starts on an idle head. The
scheduler can still read one word a cycle and a line start costs no cycle
over a word. The word after each head, and the word after the front line's
first word, are formed from registers with their own address and word
increments and last-word compares, so ``pop_q`` only picks a finished word on
its way into the head registers and no carry chain follows it. Assertions
check the seen flags against the heads, the last-word flag against the word
count, and that the scheduler pops only a word it sees.

Arbitration
~~~~~~~~~~~

The scheduler serves one stream at a time. A pending line read goes first, so
writes stop as soon as a fill request is queued and wait in the write queue
and in the link's frame buffer. Writes resume when the line's last READ has
been issued. Refresh is due after 400 cycles and is then taken at the next
point where no line is being read. After 440 cycles it is taken at once, even
inside a line. From then on at most tRAS (6), tRP (3) and two command cycles
pass before the REFRESH, so REFRESH commands are at most 452 cycles apart,
below the 468 cycles that 8,192 rows in 32 ms allow.

Burst length and page policy
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The mode register sets burst length 1 and CAS latency 3, and the scheduler
issues a new READ or WRITE in every cycle of a transfer. Lines start at
multiples of four words and frames at any word, and both cross 1,024-word
pages at any column. With burst length 1 every word is addressed on its own, so there is no
burst alignment, no masking of partial bursts and no burst terminate, and a
read can stop a write after any word. Full-page bursts would need a BURST
TERMINATE at every line end and at every preemption, and burst length 8 would
need masked partial bursts at both ends of most lines. The cost of burst
length 1 is that a row command takes a slot in the column stream.

A stream's rows stay open while it has work queued, until a refresh or a
conflicting access closes them. Once a stream that has used a row since the
last PRECHARGE ALL has been empty for 2 cycles (``IDLE_CLOSE``), the scheduler
holds back every column and row command and issues PRECHARGE ALL as soon as
tRAS and tWR allow. It reaches the SDRAM at most 9 cycles after the stream's
last READ or WRITE. The close also takes the other stream's row, which then
opens again with an ACTIVE. The next line or frame starts with an ACTIVE.
Buffers sit in separate bank pairs, so writes to the receiving buffer and
reads from the exposing buffer do not close each other's rows. Consecutive pages of a
buffer alternate between the two banks of its pair. When a stream comes within
8 words of the end of its page, the scheduler opens the next page in the other
bank (PRECHARGE if needed, then ACTIVE), taking one column slot for each
command, so the stream goes on in the new page after a pause of about two
cycles instead of tRP plus tRCD.

Command decision
~~~~~~~~~~~~~~~~

The scheduler decides each cycle's command from registers that it prepares a
cycle ahead. One candidate register set holds the next row command, with its
kind (``candidate_q``, ``candidate_pre_q``, ``candidate_act_q``), bank
(``candidate_bank_q``), row (``candidate_row_q``) and whether it opens the
stream's next page (``candidate_next_q``). The next-page and own-page
candidates of release 1.1 are merged into it, because ``page_ok`` of the
active stream lets only one of them exist at a time. ``serving`` holds
``run && !hold``, ``close_ready`` and ``refresh_ready`` include the hold and
the refresh due in the next cycle, and ``init_cmd`` and ``init_cas`` decode
the start-up commands a cycle ahead.

From these registers each decision term (``row_go``, ``col_ok``,
``issue_read``, ``issue_write``, ``close_pre``, ``refresh_ref``, ``any_pre``,
``any_act``, ``bank_cmd``) is one or two LUT levels deep. The terms are kept
as LUT outputs of their own, and every command pin is decoded on its own from
the exclusive command flags, for example ``pin_ras_n`` from ``bank_cmd``. The
address and bank take the stream head's column whenever ``col_ok`` is high,
which it never is for a row command, so the column decision stays off the
address path. Assertions check that at most one command goes out per cycle
and that an own-page candidate never follows a column command.

The change adds no cycle, and the command stream is the same as in release
1.1 except for address bits that the SDRAM ignores: a REFRESH now carries A10
high, and the bank of a PRECHARGE ALL is not defined. The seven unit tests
gave the same commands and read returns cycle by cycle before and after the
change once those bits were masked. Out of context, on the commands of
``tests/unit/sdram/ooc.sh`` at 160 MHz with seeds 1 and 2, the paths into the
pin registers became shallower:

==================================  ===========  ===========  ===========  ===========
Figure                              1.1, seed 1  1.1, seed 2  1.2, seed 1  1.2, seed 2
==================================  ===========  ===========  ===========  ===========
Fmax (MHz)                          179.57       174.92       181.23       181.92
Worst path into a pin register      5.569 ns     5.297 ns     3.736 ns     3.710 ns
                                    (addr)       (addr)       (DQ enable)  (DQ release)
LUT levels of that path             6            6            3            4
Slack at 160 MHz (ns)               0.681        0.953        2.514        2.540
Most LUT levels into any pin        6            6            4            4
register
==================================  ===========  ===========  ===========  ===========

These builds have no board test engine. The worst path of the scheduler is
now an internal one into ``serving`` (6 levels). The board test keeps the
scheduler's stream inputs on the DMAs' own registers (section Board test
below). The change was made for the failure of seed 7 of
full-size run 34 on SDRAM B into ``pin_addr``, and only a full-size place and
route can show it fixed, which has not yet been run on these changes.

Byte mask
~~~~~~~~~

The write stream carries a byte mask, ``wr_mask`` (4 bits, bit n high keeps
byte lane n from being written). The write DMA holds it in its head registers
beside each word, 0 for stripe words, and keeps the mask of the word that the
scheduler sees in a register of its own (``seen_mask``), so DQM is decoded
from a register. The scheduler sends it to the pins with the WRITE, one DQM
per lane. DQM is high on all four lanes until the mode register is loaded,
low in every other cycle, and equal to the mask only in the cycle of a WRITE,
so reads see DQM low as before. Only the board test uses the mask.

The scheduler registers the idle state and the mask on their own and forms
DQM after its registers from them and the data release register, which
already holds the write decision. A DQM register that took the write
decision and the mask together missed the core clock by 0.98 ns in run 37,
with the write pop's route to the write DMA in front of it. DQM still
reaches the pins' stage register in the same cycle.

Board test
~~~~~~~~~~

The board test engine checks the SDRAM and its board connections through the
same scheduler as the stripe data. The phases, the words and the stop rule
are defined in the specification (section SDRAM board test). The scheduler's
stream inputs come from the DMAs' own registers in both modes, so the test
adds no logic in front of them. While ``test_running`` is high, each DMA
loads the engine's words into its two head registers and its seen flags
(``load``, ``load_valid``, ``load_newpage``, ``load_addr``, and for the write
DMA ``load_data`` and ``load_mask``), and the scheduler reads them through
the DMA's usual head multiplexer. Each DMA's pop register takes the
scheduler's pop directly, so it selects the same head as the engine. The
read returns go to the engine, ``wr_last`` stays low so that no commit can
fire, and each DMA's own queue waits. The DMAs are idle then anyway, because
the control unit starts a test only with no stripe received or exposed. With
``load`` low the DMAs work exactly as before, with a zero mask.

The engine computes its next two heads in every cycle, the kept word and the
word after it, with the next address held beside each word (``step``). The
word after each of its heads is formed from registers, and the registered
pops only pick among the finished words on their way into the DMA head
multiplexers. A read pop sees head 1 but keeps the phase 0 data of head 0, so
that case has a data word of its own. Each of these three word forms takes
the phase from a copy of its own, and each DMA's ``load`` is a copy of
``test_running``. Every copy is loaded with the same next value and reset as
its register, so it equals the register in every cycle, and an assertion of
the engine checks that. Each of its pops has a register of its
own (``wr_pop_q``, ``rd_pop_q``), because a shared register fed by the OR
of both pops was merged into the chip select decode. Read data is matched in
order: a checker steps through the same word sequence as the reads and
compares each return with the word expected. At the first mismatch the
engine stops presenting words, waits until every READ in flight has
returned, and only then lowers ``test_running``.

A word is new-page on the first word of a pass, on the first WRITE and the
READ of every item of phase 0 and
at every 1,024-word page start of the array phases, so these run as page
bursts that alternate banks as the DMAs' do. The parameter
``ARRAY_WORDS_LOG2`` (25 by default) sets the words of the array phases, from
word address 0. The top level passes 12 when it is built with
``SIM_SHORT``.

The result ports change only at a start (phase and failing word cleared), at
a phase step, at a mismatch and at the end, and hold while ``test_running``
is low. The engine takes the controller's reset copy, so a core reset ends a
test at once: ``test_running`` falls, ``test_result`` returns to 0, the DMAs
take their own words again, and the first cycle after the reset carries no
test command. A new test needs a new ``test_start``.

Loading the heads adds no cycle, on the stripe path or in the test. A tracer
bound into ``sdram_core`` recorded every cycle of the scheduler's stream
inputs, the pops, the pin registers, the broadcasts, the commits and the test
results in the seven tests of ``tests/unit/sdram/run.sh`` and in eleven cases
of the board test bench, once with a multiplexer in front of the scheduler
and once with the head load. All 17 traces were identical, and a planted
``seen_mask`` that ignores the pop changed nine of them.

Out of context, on ``tests/unit/sdram/ooc.sh`` at 160 MHz (seeds 3 and 4 from
the same script with the seed list changed), the three forms of the channel
give:

==================================  ==================  ==================  ==================
Figure                              Engine removed      Multiplexer in      Head load
                                                        front of the        (release 1.2)
                                                        scheduler
==================================  ==================  ==================  ==================
Fmax, seeds 1 to 4 (MHz)            176.18, 183.96,     158.96, 155.18,     165.51, 148.41,
                                    188.96, 181.03      167.62, 176.90      158.28, 157.63
Worst path into a pin register,     3.651, 3.816        5.288, 5.312,       3.960, 3.910,
seeds 1 to 4 (ns)                                       4.654, 4.978        4.166, 4.454
Most LUT levels into a pin          3, 3                5, 5, 5, 5          3, 3, 3, 3
register
LUT4, CCU2C, TRELLIS_FF             1,124, 89, 1,013    1,901, 122, 1,448   2,089, 122, 1,532
==================================  ==================  ==================  ==================

In the engine-removed build a module that drives zeros takes the place of
the engine, so synthesis removes it, and its pin paths were read on seeds 1
and 2 only. The head load brings the paths into the pin registers back to three
levels on every seed, but the channel still misses 160 MHz on seeds 2, 3 and
4. The limiting paths now lie inside the DMAs, on the D side of the head
registers, where the load select adds a LUT level: the read DMA's pop
register through its head selection into ``seen_valid`` (seed 2, 6.738 ns,
6 levels), the engine's pop register through the next address into the read
DMA's head data (seed 3, 6.318 ns) and the read DMA's address increment
through the load select (seed 4, 6.344 ns). The spread between seeds, up to
17 MHz for one netlist, is as large as the differences between the forms.
Full-size run 37 then failed on two channel paths that the out-of-context
build does not show as limiting: synthesis merged the two channels'
``keep_content_q`` registers, and channel A's DQM register took the write
decision and the byte mask in one cone behind the write pop. Commit a4f2874
keeps one ``keep_content_q`` per channel and forms DQM from the registered idle
state, the registered byte mask and the data release register. The same
script on that RTL (seeds 3 and 4 placed from the same netlist with the seed
changed, without their SDF path listing):

==================================  ==========================================
Figure                              Commit a4f2874
==================================  ==========================================
Fmax, seeds 1 to 4 (MHz)            170.04, 165.76, 171.09, 164.66
Worst path into a pin register,     4.604 (``pin_dq_release``), 4.243
seeds 1 and 2 (ns)                  (``pin_cas_n``)
Most LUT levels into a pin          4, 4
register, seeds 1 and 2
LUT4, CCU2C, TRELLIS_FF             2,128, 122, 1,533
==================================  ==========================================

Every seed passes 160 MHz. The fourth level into the pin registers is the
DQM term that now follows the registers, which is inside the bound of about
four levels. Seed 3's worst path runs from the read DMA's pop register
through the close decision into the board test's result enable (5.84 ns,
6 levels).

Full-size run 38 then missed the core clock by up to 0.11 ns on the
channel's single-cycle loops, with 6 to 9 levels and 6 to 7 ns of routing.
Commit a83b377 takes a level out of them without moving any port by a cycle:

- each read head keeps the new-page flag of the word after it in a register,
  so no address compare follows the pop,
- the write DMA keeps in a register whether its queue holds a word behind
  the heads, instead of comparing the count, and splits its two fill selects,
- the page flags compare every bank's row with each stream's row ahead of
  the bank select and take a registered tRCD flag,
- the board test keeps the next word's address, new-page flag and validity
  in registers, and its load select no longer enters the DMAs' head selects.

Assertions in the simulation build state what each new register stands for,
among them that the board test hands back empty heads. Out of context the
channel gives 175.10, 164.23, 169.15 and 166.92 MHz on seeds 1 to 4 (2,020
LUT4, 1,542 TRELLIS_FF), the same spread as before, with the rdma seen flags
at 4 and 5 levels and the write DMA's head flags more than 1 ns inside the
period on seeds 1 and 2.

SDRAM timing in cycles
~~~~~~~~~~~~~~~~~~~~~~

The clock period is 8.333 ns. Each interval is the assumed figure rounded up to
whole cycles.

==========  ================  ======  ===========================================
Figure      Assumed value     Cycles  Use
==========  ================  ======  ===========================================
tRCD        20 ns             3       ACTIVE to READ or WRITE
tRP         20 ns             3       PRECHARGE to ACTIVE or REFRESH
tRAS        44 ns             6       ACTIVE to PRECHARGE
tRAS max    120 µs            14,400  ACTIVE to PRECHARGE, longest
tRC         66 ns             8       ACTIVE to ACTIVE, same bank
tWR         15 ns             2       last WRITE to PRECHARGE
tRRD        15 ns             2       ACTIVE to ACTIVE, other bank
tRFC        66 ns             8       REFRESH to any command
tMRD        2 clocks          2       MODE REGISTER SET to any command
READ to     bus turnaround    5       last READ to first WRITE (see the
WRITE                                 input budget below)
==========  ================  ======  ===========================================


Initialization and reset
------------------------

After a power-up reset (``keep_content`` low) the channel waits 24,000 cycles
(200 µs) with the SDRAM deselected, issues PRECHARGE ALL, eight AUTO REFRESH
commands tRFC apart and MODE REGISTER SET (``0x030``: burst length 1,
sequential, CAS latency 3), and raises ``ready`` tMRD later. DQM is held high
until then.

A later restart with ``keep_content`` low (after an outage of more than
30 ms, for example) must not hold the rows that the reset left open through
the 200 µs wait, because that would exceed tRAS max. The channel therefore
waits 8 cycles for tRC and tWR of a command cut by the reset, issues PRECHARGE
ALL, and only then waits 24,000 cycles before the eight AUTO REFRESH commands
and MODE REGISTER SET. The PRECHARGE ALL reaches the SDRAM about 13 clock
cycles after the reset is released.

The channel tells the two cases apart with a flag in ``sdram_ctrl``
(``started``) that is set by the first PRECHARGE ALL after configuration and is
left out of the core reset. Only configuration clears it, because the flop
takes its reset value (REGSET RESET) when the device is configured. The core
reset is the only reset that the flag has to survive, so a new input from the
supervisor would carry nothing more and would change the channel's ports and
the top level.

When ``keep_content`` is high in the first cycle after reset, the channel
waits 7 cycles, which with the output stage's cycle is the 8 cycles of tRC and
tWR of a command cut by the reset,
issues PRECHARGE ALL to close the rows that the reset left open, one AUTO
REFRESH at once and MODE REGISTER SET, and raises ``ready`` 25 cycles after
reset. One of these cycles is taken by the reset registers of the controller
and the two DMAs, which the channel keeps apart from its own so that each sits
near its logic. The refresh timer restarts from that REFRESH. The content is not
touched. The mode register is written again because it costs two cycles and
leaves the SDRAM in a known mode whatever the reset cut on the bus. You must hold ``keep_content`` low for the first reset after power-up
and after an outage of more than 30 ms.

Chip select leaves the FPGA through an output register with an asynchronous
preset on the core reset, so the SDRAM is deselected as soon as the reset is
asserted and stays so while the core clock is missing. The DQ output enables
are preset the same way, so the FPGA releases the data bus. CKE stays high.
The preset comes from reset copies next to the pins, one for the chip select
and one per byte lane, because a channel's pins can sit on opposite sides of
the device (channel B's byte lanes 0 and 1 in bank 6, 2 and 3 in bank 3).
Each copy asserts with the channel's reset at once and releases one cycle
after it, long before the first command.
A reset that lands close to an SDRAM clock edge can violate the chip select
setup time at that edge. The other command pins are stable at that moment, so
the SDRAM sees either a deselect or the complete command, and PRECHARGE ALL on
restart closes any row that such a command opened.

Rows left open by a stop
~~~~~~~~~~~~~~~~~~~~~~~~

No command can reach the SDRAM without the core clock, so a core stop or core
reset that lands while a row is open leaves that row open for the whole stop.
The restart closes it at once, but a stop of more than tRAS max (120 µs)
leaves the row's content suspect. Rows cannot be closed at the stop, because
the core clock may already be gone when the lock falls (Clock and reset plan,
section Gearbox start). The channel instead keeps rows open only while they
are used and commits a frame only once its rows are closed, which bounds the
data that an open row can hold. ctrl then marks that data after an outage of
more than 100 µs (Raster engine specification, section SDRAM rows at a core
stop). The bound rests on these properties of the channel:

* The quiet close of the scheduler, at most 9 cycles after a stream's last
  READ or WRITE at the SDRAM.
* The commit rule of the write DMA, which waits for a cycle with every bank
  closed at the SDRAM after the frame's last WRITE.
* Refresh, which closes every row at least every 452 cycles.

Note that a core stop between transfers finds no row open, so the SDRAM
model's tRAS maximum check stays silent for it.

A reconfiguration of the FPGA clears the ``started`` flag, so a row that was
open when configuration began stays open through configuration and the 200 µs
power-up wait. The first start after configuration runs the power-up sequence
and the content is not used, so nothing is lost that would have been kept.


Pins and I/O registers
----------------------

===============================  ===================================================
Pin                              Register
===============================  ===================================================
sd_clk (2)                       ODDRX1F, D0 = 0, D1 = 1, never reset
sd_cke, sd_ras_n, sd_cas_n,      ODDRX1F, D0 = D1
sd_we_n, sd_ba, sd_addr and
sd_dqm, 23 pins in all
sd_cs_n                          OFS1P3BX, asynchronous preset from ``rst``
sd_dq (32)                       ODDRX1F (D0 = D1) for write data, OFS1P3BX for the
                                 output enable (tristate register, preset from
                                 ``rst``), IDDRX1F for capture, BB
===============================  ===================================================

nextpnr places all of these in the IOLOGIC. The four registers of a DQ pin
share one reset, because the IOLOGIC has a single LSR. The scheduler's
command, address, data and enable registers sit in the fabric by its logic,
and a second fabric stage (the output stage of ``sdram_io``) follows them, so
that the route to the pins starts from a register of its own. Every output
therefore reaches its pin on the third core edge after the decision. The
output stage's chip select, DQM and output enable registers are preset by the
pin reset copies, one DQM and one enable register per byte lane. Each lane's
DQM register takes its own bit of the scheduler's byte mask.

The SDRAM clock is low in the first half of each core cycle and high in the
second, so the SDRAM samples commands and write data on the falling core edge,
half a cycle after they leave the FPGA. Read data is captured by the IDDRX1F on
the rising core edge four cycles after the edge that launches the READ, and
Q0 is used. The IDDRX1F simulation model presents Q0 on the following rising
edge, and one fabric register follows, so the word reaches the broadcast
stage nine cycles after the scheduler's decision (``READ_LATENCY`` = 9).
This number follows the primitive's latency and must be changed with it.


Interface timing budget
-----------------------

The budget refers every time to the core clock edge at the I/O registers
that launches a command (0 ns), so the clock insertion delay from the PLL
drops out. Commands and the SDRAM clock leave through the same kind of
register, and only their skew counts on the output side. On the input side the
whole round trip counts.

The output stage of ``sdram_io`` sits in front of these registers, so it adds
one core cycle to every command and to the read round trip (``READ_LATENCY``)
but changes nothing at the pins. Its paths into the I/O registers are core
paths, which nextpnr times with the rest of the core clock. The longest of them
in the routed committed seed of run 23 is the 4.475 ns route to DQ 30 of
channel B, inside the core clock that the seed met at 120.37 MHz.

Figures
~~~~~~~

The device figures come from the routed committed seed of run 23 and the
Trellis timing files, as the Pin and bank plan (section Interface timing)
lists them. The SDRAM and board figures are assumed.

==================================  ===============  =========================================
Figure                              Value            Source
==================================  ===============  =========================================
SDRAM input setup tIS               1.5 ns           assumed
SDRAM input hold tIH                0.8 ns           assumed
SDRAM access time from clock tAC    5.4 ns max       assumed, CAS latency 3
SDRAM output hold tOH               2.7 ns min       assumed
SDRAM output low-Z tLZ              1.0 ns min       assumed
SDRAM output high-Z tHZ             5.4 ns max       assumed
ODDRX1F register to pin             2.658 to         Trellis ODDRX1F 0.739 to 0.743, SDF
                                    3.036 ns         0.100, Trellis LVCMOS33 1.819 to 2.193
Chip select register to pin         2.937 to         Trellis OREG 1.018, SDF 0.100, Trellis
(OFS1P3BX)                          3.311 ns         LVCMOS33
DQ enable register to pin           2.926 to         Trellis TSREG 0.763, SDF 0.050, Trellis
                                    3.355 ns         LVCMOS33 enable 2.113 to 2.542
Pin setup at the IDDRX1F, referred  1.325 ns         Trellis LVCMOS33 input 0.970, SDF
to the core clock at the register                    0.050, Trellis IDDRX1F setup 0.305
Pin hold at the IDDRX1F             -0.774 ns        Trellis IDDRX1F hold 0.197, less the
                                                     fastest input path 0.971
Skew between ODDRX1F outputs        ±0.5 ns          assumed, of which 0.378 ns is the
                                                     routed spread of the output cells
                                                     and the rest covers the core clock
                                                     network across two banks, which
                                                     nextpnr gives as zero
Core clock duty-cycle error         ±0.2 ns          assumed
Board delay, clock and signals      0.3 to 0.6 ns    assumed, traces under 90 mm
==================================  ===============  =========================================

The Trellis output figures do not depend on the drive or slew setting. Every
SDRAM pin has the same routed path between its I/O cell and its pad, so the
spread of the cells is the only routed skew. The skew between output registers
was assumed at ±0.5 ns before the routed figures were known, three times the
0.16 ns that the ECP5 and ECP5-5G High-Speed I/O Interface technical note gives
as its example for an aligned GDDRX2 transmit interface (section Timing
Analysis for High-Speed GDDR Interfaces), and it is kept because the clock
network is not in the routed figures.

Output budget
~~~~~~~~~~~~~

A command leaves on core edge 0 and the SDRAM samples it on the rising SDRAM
clock edge at T/2 = 4.167 ns. The next command leaves on edge T, so the setup
and hold windows are both T/2 wide before the losses. The chip select leaves
its output register 0.275 to 0.279 ns later than an ODDRX1F output, which
takes from its setup margin and adds to its hold margin.

==================================  =========  =========
Item                                Setup      Hold
==================================  =========  =========
Half clock period                   4.167      4.167
ODDRX1F output skew                 -0.500     -0.500
Duty-cycle error (the SDRAM clock   -0.200     -0.200
edge comes from the D1 half)
Board delay difference              -0.300     -0.300
SDRAM tIS, tIH                      -1.500     -0.800
**Margin, address, command, DQ**    **1.667**  **2.367**
Chip select register, later         -0.279     +0.275
**Margin, chip select**             **1.388**  **2.642**
==================================  =========  =========

Input budget
~~~~~~~~~~~~

A READ leaves on core edge 0. The SDRAM takes it on its clock edge at
T/2 + tOUT + board, drives the word from tAC after the second following edge,
and holds it until tOH after the third. The word is captured on core edge 4T
(33.333 ns). The slow corner sets the setup margin and the fast corner the
hold margin.

==================================  ===========  ===========
Item                                Slow (ns)    Fast (ns)
==================================  ===========  ===========
Half clock period                   4.167        4.167
Duty-cycle error                    0.200        -0.200
Output register to pin              3.036        2.658
Board, clock                        0.600        0.300
Two (slow) or three (fast) periods  16.667       25.000
tAC (slow) or tOH (fast)            5.400        2.700
Board, DQ                           0.600        0.300
**Word valid from / until**         **30.670**   **34.925**
Capture edge 4T                     33.333       33.333
Pin setup, hold                     1.325        -0.774
**Margin**                          **1.338**    **2.366**
==================================  ===========  ===========

The window at the pins runs from 30.7 to 34.9 ns. The rising edge at 4T lies
inside it with margin on both sides, and the falling edges at 3.5T
(29.2 ns) and 4.5T (37.5 ns) lie outside, so Q0 of the IDDRX1F is used and
Q1 is not. In general the edge at 4T holds for any board on which the slow
round trip (duty-cycle error, output register, both board delays and pin
setup) stays below 1.5T - tAC = 7.1 ns and the fast round trip (output
register and both board delays, less duty-cycle error and pin hold) stays
above T/2 - tOH = 1.47 ns. With the figures above they are 5.8 and 3.8 ns.

Compared with the budget on assumed device figures, the slow margin falls from
1.499 to 1.338 ns, because the routed pin setup (1.325 ns) is longer than the
1.0 ns assumed, and the fast margin grows from 0.934 to 2.366 ns, because the
fastest output register to pin (2.658 ns) is slower than the 2.0 ns assumed
and the pin hold is negative.

Bus turnaround
~~~~~~~~~~~~~~

After the last READ on edge 0 the SDRAM releases DQ by T/2 + 3.036 + 0.6 + 3T +
tHZ = 38.2 ns at its pins, 38.8 ns at the FPGA. The first WRITE and its output
enable leave on edge 5T (41.7 ns) and drive the pins from 41.7 + 2.926 =
44.6 ns, which leaves 5.8 ns without contention. After the last WRITE on edge 0
the enable falls on edge T and the pins are released by T + 3.355 = 11.7 ns.
A READ issued on that same edge makes the SDRAM drive from T + T/2 + 2.658 +
0.3 + 2T + tLZ = 33.1 ns at the earliest, so a READ can follow a WRITE
directly.


Bandwidth
---------

At full rate a link brings a frame of 367 words every 1,476 cycles (12.3 µs),
which is 24.9 % of the cycles, and the sequencer asks for a line of 68 words
every 256 cycles, which is 26.6 %. The overhead per 1,476 cycles is estimated
as follows.

==========================================  =======  =============================
Item                                        Cycles   Basis
==========================================  =======  =============================
WRITE commands                              367      one per word
READ commands                               392      5.77 lines of 68 words
Refresh                                     40       3.4 refreshes of PRECHARGE
                                                     ALL, tRP and tRFC
Rows opened again after each refresh        34       two streams, tRP plus tRCD
Rows opened again after a quiet close       54       6.8 lines and frames, ACTIVE
                                                     and tRCD, then the other
                                                     stream's row, PRECHARGE ALL
                                                     and tRP
READ to WRITE turnaround                    29       5 cycles per line
Start of each line                          12       2 cycles per line
Page changes                                3        0.74 a frame time, 4 cycles
**Total**                                   **931**  **63 % of 1,476**
==========================================  =======  =============================

The estimate stays inside the 70 % budget. The unit simulation below runs
the same load and measures it.


Verification
------------

The unit tests run under Verilator with timing, against a behavioural SDRAM
written for them. The stand-in checks every interval of the table above, the
refresh spacing, the mode word, the initialization order, commands to idle
banks, bus contention, and the setup and hold of the commands at its pins. It
adds the whole round trip of 4.5 ns to the read data and drives unknown values
outside the tAC to tOH window, so a wrong capture edge reads back wrong data.
Where the project's primitive models exist they are used, and simple test
stand-ins take the place of the others.

You run the tests with ``tests/unit/sdram/run.sh``, the planted faults with
``tests/unit/sdram/run.sh faults``, the out-of-context build with
``tests/unit/sdram/ooc.sh`` and the pin-placed build with
``tests/unit/sdram/io.sh``. Each prints its progress and ends with a pass or
fail line. ``ooc.sh`` synthesizes with ``-nowidelut`` as the full flow does,
writes the routed netlist and SDF, and reports the worst path into the
registers that drive the pins with ``scripts/sta_paths.py``. It fails when
the log of nextpnr has no critical path report or when no path into the pin
registers is found. The board test has a suite of its own against the SDRAM
model (Testbench, section SDRAM board test bench).

A change that only restructures the channel logic must keep its registers
and their next-state functions. ``tests/unit/sdram/equiv.sh COMMIT`` reads
the channel logic of ``COMMIT`` and of the working tree into yosys, checks
that both have the same registers by name, and proves every register input
and output of the two equal (``equiv_make``, ``equiv_simple``,
``equiv_induct``). It fails on any unproven signal.

==========  ===============================================================
Test        Check
==========  ===============================================================
data        60 lines written to each buffer through frames, read back bit
            for bit, commit order and flags, each committed word present at
            its layout address in the SDRAM, and every bank closed at the
            SDRAM between the frame's last WRITE and its commit
straddle    50 lines around page and row boundaries at three places,
            including the end of buffer 1
crossing    2,400 straddling lines read back to back, so that the forced
            refreshes cut page changes at every point
refresh     65 lines read back to back during writes, then idle and 200
            lines, with no REFRESH gap above 468 cycles
reset       chip select high at all times in reset, clock stopped for 3 µs,
            restart with ``keep_content`` within 40 cycles and the data kept,
            no row open 9 cycles after the last READ of a line, then a
            reset in a line read and a restart without
            ``keep_content`` whose first command is PRECHARGE ALL within 40
            cycles, followed by the 200 µs wait before the first REFRESH
stop        40 core stops in the middle of a stripe write and of line
            reads, each checking that a row open in the receiving buffer
            lies in the page of word 367 r or later when r frames are
            committed, and that a row of the read buffer is open only
            during a line read
bandwidth   full rate for 20 frames, utilization at most 70 %, every line
            within 256 cycles of its request, no frame falling behind, no row
            open for more than 9 cycles after the last READ or WRITE, and no
            row of a buffer open more than 12 cycles after the last cycle with
            work queued for that buffer (9 cycles plus the output registers)
==========  ===============================================================

Every test also checks that the first start after configuration issues no
command for 24,000 cycles.

Full-rate results
~~~~~~~~~~~~~~~~~

The figures come from the ``bandwidth`` test of ``tests/unit/sdram/run.sh``
on the channel of release 1.2, run before the board test moved into the DMA
heads, which leaves every cycle of the test unchanged (section Board test).

==========================================  ============
Result                                      Value
==========================================  ============
Cycles measured                             29,696
Busy (any request, refresh or row command   58.7 %
outstanding)
Data cycles (READ and WRITE commands)       51.3 %
Reads, writes                               26.6 %, 24.7 %
REFRESH commands                            72
Longest write stall (``fs_valid`` without   103 cycles
``fs_ready``)
Longest time to take a whole frame          651 cycles
Worst ``fill_req`` to last broadcast word   103 cycles
Cycles with a row open                      55.6 %
Longest time a row stays open after the     8 cycles
last READ or WRITE
Longest time a buffer's row stays open      10 cycles
after the last work for that buffer
==========================================  ============

Three figures are a cycle above those that this table gave before (646, 102
and 9 cycles). The channel of release 1.1 gives the same figures as that of
release 1.2, so the table was already behind the channel before the changes
of release 1.2. The bound of the test (12 cycles of open row after the last
work) still holds.

The measured busy fraction is close to the estimate and inside the budget.
Every line arrives well within one line period, and each frame is taken in
well under its 1,476-cycle interval, so neither stream falls behind.

Planted faults
~~~~~~~~~~~~~~

``run.sh faults`` shows each check failing once. A fault passes when its test
fails. A planted change whose text is not found, or whose build fails, counts
as a failure, and ``make release`` runs the faults as the step
``sdram-faults``.

====================  =================================================  ==========
Fault                 Change                                             Caught by
====================  =================================================  ==========
corrupt-word          the stand-in flips one bit of one stored word      data
overload              a frame every 850 cycles instead of 1,476          bandwidth
buffer                the buffer input is ignored                        data
wrap                  the read address wraps inside its page             straddle
page                  the read stream never starts a new page            crossing
select                chip select register without its preset            reset
collide               a READ may go out with a next-page row command     crossing
refresh               refresh limits raised to 470 and 476 cycles        refresh
capture               read tags one cycle late                           data
window                round trip of 8.0 ns instead of 4.5 ns             data
idle                  quiet close after 4,096 cycles instead of 2        bandwidth,
                                                                         reset
stream-close          rows close only when both streams are quiet        bandwidth
commit-open           a commit does not wait for the rows to close       data
restart               a restart without ``keep_content`` takes the       reset
                      power-up sequence
close-one             start-up and refresh precharges close one bank     reset
started               the started flag is set at configuration           data
====================  =================================================  ==========

Load test
~~~~~~~~~

The load test runs one channel against the same stand-in with both streams
at their full demand at once: a frame of 367 words every 12.304 µs (0.95 Gb/s
of writes) and a line of 68 words every 181.33 cycles (1.44 Gb/s of reads),
for 16,384 line periods (35 ms). It fails when a line ends after the next one
is due, which would underrun the lanes, when the stripe crossing of the link
fills its 1,024 words, when either rate falls more than 0.5 % below its
demand, on a wrong word or commit, or on any error of the stand-in. You run
it with ``tests/unit/sdram_load/run.sh`` and its planted faults with
``tests/unit/sdram_load/run.sh faults``.

==============  ===========================================  =================
Fault           Change                                       Caught by
==============  ===========================================  =================
read-rate       a line every 60 cycles (4.35 Gb/s)           line due, rates,
                                                             crossing
write-rate      a frame every 5 µs (2.35 Gb/s)               crossing, write
                                                             rate
trcd            ``T_RCD`` of 2 in the controller             stand-in tRCD
write-first     writes go ahead of a pending line read       line due
==============  ===========================================  =================

The test shows the 1.44 Gb/s of the requirements as capacity of the channel.
In operation the channel reads each of the 68 source words of a line once and
broadcasts it to the eight lanes, which is about 1.02 Gb/s (Specification,
section Derivations). The figures of the run are given in the testbench
document (Testbench, section SDRAM channel under load).
