Design review
=============

The architecture was reviewed against the requirements before design work, by
working concrete cases through it and recomputing its budgets. A second reading
of the plan added the cases S1 to S5. The receive input on delay cells and the
PHY delay setup over MDIO were reviewed again on their own, from the
requirements and the changed plan, which added I4 to I9. The board bring-up
functions of release 1.2 and its two timing fixes were reviewed from the
requirements and their plan by a reviewer who had no part in them, which
added B1 to B13 (section Bring-up review). The register path after release
1.2 was reviewed the same way, which added P1 to P6 (section Register path
review). Each row gives the failing case, its
severity, the fix now in the specification, and the test or run that covers it.
The last column names the covering test or run and gives its state in the
committed tree. Top-level states come from the run of every case named in the
project overview (landshut-ldi raster engine, section Status).

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Lanes one cycle apart with one register per hop deliver all 16 words to
       the chain end in the same cycle.
     - high
     - Two-cycle stagger and one register per hop, so word m of lane k
       arrives at cycle T + k + 16m (specification, Output chain).
     - Top-level case ``full_seams`` (bitmap equality) and the chain
       assertion in every lane, both passing, and the independent lane
       tests, which check one word a cycle with every address once.
   * - R2
     - 400 zones at three fiducials each need 1,200 fiducials, and a zone
       with three always has zero residual.
     - medium
     - Each zone fits the fiducials of the zone grown by a margin, half a
       pitch by default, and the minimum count is four.
     - Model acceptance at 16 by 16 and 20 by 20 with 1,024 fiducials (met, run
       record "Reference model acceptance"), case ``reject_residual`` in the
       model and the top-level testbench (passing), and top-level cases
       ``grid16`` and ``grid20``, in which the RTL fits 1,024 fiducials on both
       grids, exposes a stripe across the seams and rejects a zone in a second
       fit (passing).
   * - R3
     - A link reset clears the write pointer while the core holds its read
       pointer, and 212 stale words reach SDRAM.
     - high
     - Every crossing resets as a unit, releases only when both sides are out
       of reset, and counts a cut frame as lost.
     - Crossing unit tests with a reset of either side in mid-traffic
       (passing), top-level cases ``reset_core``, ``reset_tx``,
       ``reset_ctrl``, ``reset_rx0`` and ``reset_rx1`` (passing).
   * - R4
     - Invalidating both buffers on a core reset loses the stripe being
       received, which takes 547 ms to resend against a 35 ms turnaround.
     - high
     - Chip selects inactive during the outage, refresh at twice the rate,
       in-order acceptance and resend from the resume point.
     - Top-level case ``core_lock_loss`` (passing).
   * - R5
     - An oscillator dropout unlocks every PLL, so the control PLL cannot keep
       the supervisor running.
     - medium
     - Shutter is the AND of its register, the ctrl enable and both locks.
       The failure latch is set asynchronously and survives every reset but
       power-up.
     - Top-level case ``all_locks_lost`` (passing).
   * - R6
     - A trigger 20 µs after arming arrives before priming and line 0 are
       done.
     - medium
     - The stripe is armed only after priming and line 0, and an earlier
       trigger is reported.
     - Top-level case ``trigger_in_priming`` (passing).
   * - R7
     - Holding rx in reset while the port is unqualified stops the counting of
       its frames.
     - low
     - rx logic runs whenever RXC is present, and qualification gates only
       the crossing writes.
     - Top-level case ``link_100m`` (passing).
   * - R8
     - An in-phase SDRAM clock leaves 0.3 ns hold, and a separate PLL output
       lands at 0 or 180 degrees against CLKDIVF.
     - high
     - SDRAM clock from ODDRX1F on the core clock with D0 low and D1 high,
       capture on a fixed later edge.
     - SDRAM interface timing budget (SDRAM channel), and the SDRAM model's
       setup, hold and latency checks in every top-level case and in the
       independent SDRAM tests (passing).
   * - R9
     - Lanes 0 to 7, SDRAM A, MACs, register unit, fitter and sequencer put
       78 % of the upper half's LUTs there.
     - high
     - Fitter, register unit and blender go in the lower half.
     - Full place and route with utilization by half (run records "Full-size
       place and route 2" to "Full-size place and route 12"). The fitter,
       register unit and blender sit between the lane rows instead, and the
       upper half holds 24,070 to 25,604 LUT4 against 15,321 to 16,855 in run
       12, because the pins pull logic upwards (Floorplan, Why the halves
       differ).
   * - R10
     - With B = 128 a blend of 38.4 and 64 pixels at weight 0.75 gives 64.8,
       which leaves the cache.
     - medium
     - Each map is checked at the corners of its zone grown by B.
     - Case ``window_limit`` in the model and the top-level testbench
       (passing).
   * - R11
     - A 240,000-line stripe takes 547.2 ms to receive and 512.0 ms to
       expose.
     - medium
     - The 35.2 ms gap is an assumed external figure.
     - Rate run of 60,000 lines (run record "Release run 1: rate run of 60,000
       lines"): reception 547.20 ms, exposure 512.00 ms and turnaround 35.20 ms
       derived for 240,000 lines from the measured frame and line periods
       (passing).
   * - R12
     - A 1-bit read of a PDPW16KD reaches only 16,384 of its 18,432 bits.
     - low
     - Pixels on DI[7:0], DI[16:9], DI[25:18] and DI[34:27].
     - Lane test that writes and reads every cache address (passing), and the
       smoke test on the synthesized netlist, whose 32 exposed lines equal the
       model's (run record "Release run 3: netlist smoke test", passing).
   * - S1
     - A frame accepted by rx and still in the crossing when the core resets
       is lost, while the resume point already passed it.
     - high
     - The resume point advances only when the core reports the frame's
       last word written, and EXPECT reloads from it after a core or rx
       reset.
     - Stripe protocol model (passing), top-level cases ``core_lock_loss``
       and ``resume_only_on_commit`` (passing).
   * - S2
     - After the last frame of a stripe is lost, the link keeps waiting for
       it and drops every frame of the next stripe.
     - high
     - ``CLOSE`` closes the stripe as bad and loads EXPECT from
       ``SEQ_START``. Register frames are exempt from the sequence rule.
     - Stripe protocol model (passing), top-level cases ``lost_last_frame``
       and ``close_after_lost_last_frame`` (passing).
   * - S3
     - Four nearly collinear fiducials in a tall zone pass a fixed
       determinant threshold, and the fit exposes a guess.
     - high
     - The threshold scales with N^3 and the squared zone area, and the
       minimum count is four.
     - Model case ``degenerate``, the fitter's own and independent unit
       tests, and the top-level case ``degenerate`` (all passing).
   * - S4
     - A gap both marks a stripe as never exposed and lets a resend repair
       it.
     - medium
     - Two states: GAP blocks arming and clears when the resend passes it,
       BAD is permanent.
     - Stripe protocol model (passing), top-level cases ``gap_resend`` and
       ``gap_clears_after_resend`` (passing).
   * - S5
     - A core outage longer than 30 ms lets SDRAM rows decay, while the
       stripe is still marked good.
     - high
     - ctrl times every outage, and beyond 30 ms frees both buffers and moves
       the resume points back to ``SEQ_START``.
     - Stripe protocol model (passing), top-level cases ``long_outage`` with
       the SDRAM model's decay, ``late_commit_after_long_outage`` and
       ``frames_after_long_outage`` (passing).
   * - S6
     - A core stop longer than tRAS max (120 µs) in the middle of a transfer
       leaves an SDRAM row open, while the host is told that a frame sharing
       that row is committed, or a PRIMING or ARMED stripe is armed again.
     - high
     - The channel closes a stream's rows within 9 cycles of its last access
       and commits a frame only after its rows are closed. After an outage
       above 100 µs, ctrl moves RESUME back 3 frames under GAP and turns a
       PRIMING or ARMED buffer BAD (Specification, SDRAM rows at a core stop).
     - SDRAM unit test ``stop`` and test ``outage`` of the SDRAM channel tests
       against the SDRAM model (passing), cases ``outage_in_priming`` and
       ``outage_mid_transfer`` (passing).
   * - S7
     - The clock plan released an rx reset two RXC cycles after the clock
       returns, while the supervisor's clock monitor takes 11 to 20.
     - low
     - The clock plan states the release as the monitor gives it.
     - Cases ``reset_rx0`` and ``reset_rx1``, which print the release delay
       (11 to 14 RXC cycles, passing).
   * - S8
     - The requirements give 1.44 Gb/s of SDRAM reads per channel during
       exposure, which counts the overlapping 12-word windows of the eight
       lanes of a channel separately.
     - low
     - The channel reads each of the 68 source words of a line once and
       broadcasts it, which is 1.02 Gb/s (Specification, Derivations).
     - Rate run, 68.0 words a line and 1.020 Gb/s read per channel (passing
       against 1.02 Gb/s, known issue KI-12), and the SDRAM load bench, in
       which one channel keeps 1.44 Gb/s of reads beside 0.95 Gb/s of writes
       for 16,384 line periods (passing).
   * - I1
     - RXD and RX_CTL were captured by IDDRX1F on the raw RXC with no input
       delay, so the receive window rested on the PHY's receive delay, which
       the MDIO poller neither set nor read, and on a clock path that nextpnr
       gives with no delay in the primary network.
     - high
     - Each RXD and RX_CTL passes a DELAYG in ``SCLK_CENTERED`` mode
       (``GDDRX1_RX.SCLK.Centered``), and the poller sets the receive delay
       on and the transmit delay off and qualifies a port only on a right
       read-back (Specification, MDIO). The budget takes the data sheet's
       setup and hold for the interface, 0.52 ns each (assumed until read
       from the data sheet), and leaves 0.480 ns on each side at 1000 and
       100 Mb/s (Pin and bank plan, Interface timing).
     - Cases ``rx_window_early`` and ``rx_window_late`` with the model's
       window at 0.52 ns (passing), and the same cases with the data edge
       0.1 or 3.6 ns before RXC, which fail on ``rx setup`` or ``rx hold``.
       The place-and-route report checks the ten delay cells and their
       value in the routed netlist and the configuration text. Cases
       ``phy_strapped_wrong``, ``phy_ignores_writes`` and
       ``phy_mdio_sequence`` and the MDIO poller bench cover the delay
       setup.
   * - I2
     - The skew between the ``clk_tx`` and ``clk_tx90`` networks and the
       phase error of CLKOS at the TXC pins were not timed, and the budget
       left 0.503 ns for them.
     - medium
     - The transmit side is the centered DDRX1 transmit interface
       (``GDDRX1_TX.SCLK.Centered``), whose data sheet figure of
       -0.67 ns plus half a unit interval (assumed until read from the data
       sheet) covers both. Against 1.2 ns of TsetupT and TholdT it leaves
       0.130 ns on each side.
     - Budget in the Pin and bank plan, Interface timing. The PHY model's
       ``tx setup`` and ``tx hold`` checks of 1.0 ns in every top-level case
       cover the 2.0 ns lag with delay-free primitives only (passing).
   * - I3
     - The forwarded modulator clock carries 1010 and so is edge aligned
       with the data, and neither the pair skew nor the sampling point was
       budgeted.
     - medium
     - The receiver samples 1.042 ns after each clock edge. The routed
       pair-to-pair skew is 0.006 ns, and with assumed figures for the
       output skew, duty cycle, cable and receiver 0.382 ns is left on each
       side (Pin and bank plan, Interface timing).
     - Budget on the routed committed seed of run 23, and the modulator
       receiver model, which samples 1.0 ns after each clock edge and checks
       that no data edge lies more than 0.4 ns from a clock edge, in every
       exposing case such as ``full_seams`` (passing).
   * - S9
     - A ctrl reset that begins between a frame's last byte on the pins and
       its verdict leaves the burst marked as open, and the rx release counts
       it in ``DROP_CUT`` after the ctrl reset has cleared the counters. A
       link then counts one frame more than the wire carried since the
       release.
     - low
     - Each rx side forgets the burst that was under way as a ctrl reset
       began (Specification, Frames lost in an rx reset).
     - Case ``reset_ctrl`` and the link unit test
       ``ctrl_reset_forgets_frame`` (passing).
   * - S10
     - A register frame cut in an rx reset was taken off the gap shown by the
       next stripe data frame, so ``DROP_CUT`` was one short.
     - low
     - A cut burst whose type byte arrived before the reset and was not
       stripe data is counted on top of the gap. The losses that nothing on
       the wire shows are listed, and a stripe that lost its last frames
       stays RECEIVING until the resend.
     - Cases ``rx_reset_register_cut`` and ``rx_reset_tail_lost``, link unit
       test ``rx_reset_register_cut_and_gap`` (passing).
   * - I4
     - A qualified port whose PHY resets itself or is power-cycled returns to
       its straps (receive delay off, transmit delay on) and links again, and
       the poller, which read the delays only until they were right once,
       qualified it again on the status alone.
     - high
     - Every poll reads both delay bits back, and the writes run again at
       the poll after a wrong read-back (Specification, MDIO).
     - MDIO poller bench test ``phy_power_cycle`` and top-level case
       ``phy_power_cycle``, in which PHY B is power-cycled mid-stripe
       (passing; both fail on the poller of commit 960e1d1).
   * - I5
     - The bitstream holds only a delay value for the DELAYG, 39 taps that
       nextpnr chooses for ``SCLK_CENTERED``. Nothing here shows that this
       value is the one for which the data sheet gives its setup and hold,
       and neither the SDF nor the simulation model has the delay.
     - medium
     - The budget and the clock plan state the value and mark its match
       with the data sheet as assumed. A board must sweep the delay around
       39 taps to confirm the window (Known issues).
     - The place-and-route report checks that the ten receive inputs carry
       the value 39 in the routed netlist and the configuration text (run 32
       and later). The window itself is unchecked before a board exists.
   * - I6
     - A PHY that starts taking the writes in the same gap in which its link
       drops was qualified from the read-back on the previous poll's status
       for 77.5 µs with its link down.
     - low
     - The qualification, its reason, the status and the delay bits are
       published together at the end of each poll, from that poll's reads.
     - MDIO poller bench test ``phy_writes_link_drop`` (passing).
   * - I7
     - ``PHY_STATUS`` was not one snapshot: the status and delay bits changed
       a cycle before the qualification and the reason, and after a late
       right read-back it showed reason 2 beside right delay bits for 1,552
       cycles.
     - low
     - As I6, every field changes in the same cycle.
     - The MDIO poller bench checks in every cycle of every test that bit 16
       equals a reason of 0, that reason 2 goes with a wrong delay bit, and
       that every field changes in one cycle (passing).
   * - I8
     - A host that compares ``PHY_STATUS`` with its release 1.0 value of
       0x0001002C on a healthy port now reads 0x0009002C.
     - low
     - The interface states that bits 20:17 are new since release 1.0,
       gives the value of a qualified port and when the fields change
       (Interface, Links).
     - Top-level cases ``phy_strapped_wrong`` and ``phy_power_cycle`` and
       the link unit test ``mdio_qualify`` read 0x0009002C on a qualified
       port (passing).
   * - I9
     - Rows I1 and I2 still gave the margins of the design before the delay
       cells.
     - low
     - Both rows are rewritten for the present design.
     - This table.


Bring-up review
---------------

The reviewer worked concrete cases through the plan of the bring-up
functions (revision, boot flash, SDRAM board test, link test pattern,
receive delay) and of the SDRAM command lookahead and the link's flush copy,
as a board team and a host would use them. No finding was raised on the
crossings of the new status words, on refresh and row limits during the
board test, on address aliasing, on the reset of each domain, on the PRBS
check values or on the revision's effect on the build hashes. The states in
the last column are those of the working tree of this change, before its
release run.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - The board test's stream multiplexer put one LUT level in front of
       every stream input of the SDRAM scheduler, so the paths into the pin
       registers grew from 3 to 5 levels and the channel missed 160 MHz out
       of context (158.96 and 155.18 MHz on seeds 1 and 2).
     - high
     - The test loads its words into the DMAs' own head registers, and the
       scheduler sees registers only (SDRAM channel, Board test).
     - Out of context: 3 levels into every pin register on seeds 1 to 4, but
       165.51, 148.41, 158.28 and 157.63 MHz, so the 160 MHz target was
       missed on three seeds. With the DQM change of commit a4f2874 every
       seed passes (164.66 to 171.09 MHz). Full size: runs 38 and 40.
   * - B2
     - The register unit's own address map ended at 0x004F before the
       fiducial table, so every access to the bring-up page answered status
       1 and never reached the page.
     - high
     - The map passes 0x0100 to 0x01FF (Interface, Registers).
     - Top-level case ``revision`` in CI reads the page over both ports and
       checks the unlisted addresses, and the ten bring-up cases run on the
       tree with the fix.
   * - B3
     - Choosing the committed seed after the run makes the committed seed
       pass whenever any seed passes, and moves it without a commit.
     - high
     - Kept as planned, because the release plan allows the flow to pick
       the seed. The release bar asks for six of eight seeds meeting every
       clock and 3 % core margin on the picked seed, which is stricter than
       the committed seed and one of three others. The pick is written to
       ``committed.txt`` and into the run record and the project overview.
     - ``pnr_run.py --report-only`` on run 34 picks seed 3 (+4.9 %).
   * - B4
     - The data line phase reads a word that the FPGA drove itself a few
       cycles before, so an open DQ line, a DQM stuck high or A10 stuck high
       pass it and show up later as an array or address fault.
     - medium
     - Each data line item writes the inverse of its expected word to word
       address 1 before its READ, so a line that the SDRAM does not drive
       holds the inverse and fails the first item.
     - Board test suite (60 passed) with a bus-hold model of undriven lines
       and the faults ``dq_open``, ``dqm_stuck_high`` and
       ``a10_stuck_high``; 12 of its cases fail on the old item.
   * - B5
     - Consecutive words of the array passes differed in 4.0 of 32 bits on
       average, far less switching than stripe data.
     - medium
     - Every odd word of the array passes is inverted, so consecutive words
       differ in 28.0 bits on average.
     - Board test suite (44 passed, 0 failed) after the change; the count
       comes from the pattern over the first 2^20 addresses.
   * - B6
     - One COMPLETE stripe on a bench without a modulator, or one BAD
       buffer, kept the board test out until a reconfiguration.
     - medium
     - A test starts while no buffer is receiving, armed or exposing, and
       frees every BAD or COMPLETE buffer (Specification, Commands).
     - Control unit bench cases with a BAD and with a COMPLETE buffer
       (control suite 48 passed, 0 failed).
   * - B7
     - A receive delay sweep over the swept port itself can move the delay
       out of the window and lose the write that would step back.
     - medium
     - The sweep procedure sends its register frames over the other port
       (Board bring-up, Receive delay). A return guard per port reloads the
       default 2^26 ctrl cycles after a step once a frame has failed its
       FCS on the port and none has passed (Specification, Return guard).
     - Top-level cases ``rx_delay`` (sweeps over the other port) and
       ``rx_delay_return`` (both ports), and the receive delay suite's
       bench ``tb_rx_guard`` with nine planted faults.
   * - B8
     - The flash image named slot 1 as its next boot address, so a
       reconfiguration while slot 1 was blank left the FPGA unconfigured.
     - medium
     - The image sets no next boot address, and slot 1 is only reserved.
     - ``make flash`` in the release run.
   * - B9
     - The master SPI read had no timing budget, and the flash's quad enable
       bit was checked by nothing.
     - medium
     - A budget with every figure marked assumed, and the quad enable bit
       stated as a programming step (Pins, Configuration).
     - Open as assumed figures (known issues).
   * - B10
     - The specification's receiver rule had no seed compare and no
       relock, and the PRBS seeds of data pairs 1 and 2 are one bit apart
       in the sequence.
     - low
     - The rule now compares the first load with the pair's seed and
       relocks after 8 errors in 64 bits. Pair k starts k fifths of a
       period along the all-ones sequence, so any two pairs are 25 bits
       (PRBS-7) or 429,496,729 bits (PRBS-31) apart.
     - Modulator suite (15 passed), whose ``seed_table`` check compares
       the link and the specification with ``scripts/prbs_seeds.py``, and
       top-level case ``mod_pattern``.
   * - B11
     - An image packed without the stamp reads the placeholder, which looks
       like a clean build.
     - low
     - The placeholder value is given as the mark of an unstamped image
       (Board bring-up, Revision).
     - ``revision.py check`` fails on a configuration packed without the
       stamp (shown on the block RAM test design, placeholder 0x46AB8313
       and USERCODE 0 against the commit).
   * - B12
     - If CFLAG rises only on a move past the end, the position can read one
       step beyond the range.
     - low
     - The controller keeps the position within +88 and -39 by itself and
       never pulses MOVE past them, so the position and the delay agree
       whichever step CFLAG rises on. ``RX_DELAY`` bit 12 shows the CFLAG
       of the last step, for a board sweep to read.
     - Bench ``tb_rx_guard`` with CFLAG rising at the end and only past it
       (receive delay suite, 23 passed). The 128-tap range itself is still
       an assumption (known issues).
   * - B13
     - A flash slot sized from the present image leaves room for only about
       12 more initialized block RAMs.
     - low
     - Each slot holds the uncompressed image with all 208 block RAMs
       initialized, so slot 1 starts at 0x250000.
     - The size check of ``make flash``.

Register path review
--------------------

The register path after release 1.2, with its 4,096-word register crossings,
busy replies and the register unit's handling of an rx reset, was reviewed
from the requirements and its specification by a reviewer who had no part in
it, working floods, resets and mixed traffic through it with a model of the
crossings and of the register unit's state costs. The reviewer found the
crossing figures, the kept-back level, floods of full writes alone, the busy
record's rewind and the rx reset rules sound. The fixes below are in the
specification (Register frames, Status frames and Frame checks), and the
states in the last column are those of the working tree of this change.

.. list-table::
   :header-rows: 1
   :widths: 5 30 7 30 28

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - Back-to-back full reads on one port, or one-word frames on one port
       while the other floods full writes. A read took five crossing words
       but about 3,700 ctrl cycles, and the ports were served a record each
       in turn, so hundreds of records could wait ahead of a busy record and
       the reserve ran out, leaving frames without a reply.
     - medium
     - A read carries its count of words through the crossing, and the
       register unit skips them, so a record's length follows its work.
       While both ports hold records, the port that has had less of the
       register unit's time goes first. The reserve holds 128 busy records,
       against at most 110 frames in the longest wait of 81,011 ctrl cycles.
     - Top-level cases ``register_read_flood`` and ``register_mixed_flood``,
       both passing.
   * - P2
     - Fourteen full writes back to back, then a configuration write and a
       command. Between busy replies a later frame fitted and was applied,
       so the command acted before the resent data landed.
     - medium
     - Once a frame is answered busy, every later register frame of that
       port is answered busy until the register unit has taken every record
       of its crossing, the first busy reply goes ahead of the waiting
       records, and the host resends from the first busy frame.
     - Top-level cases ``register_busy_order`` and ``register_busy_resend``,
       both passing.
   * - P3
     - An ``EVENT`` bit sets during a flood of register frames. The status
       frame waited until both crossings were empty.
     - medium
     - A status frame that is due goes after any busy record and before the
       waiting records.
     - Top-level case ``status_during_register_flood``, passing.
   * - P4
     - A port qualifies between bytes 18 and 35 of a register frame. The
       frame was counted as a register frame with no record and got no
       reply.
     - low
     - Such a frame counts as not qualified.
     - No test produces that timing (known issues).
   * - P5
     - A runt burst ends while the busy record of the frame before it is
       written. Its header reloaded the busy words, and the register unit
       took the next record's words as the count.
     - low
     - The busy words hold from the decision to the last word.
     - Top-level case ``register_busy_then_runt``, passing.
   * - P6
     - Port B was served last and port A's head is a busy record. Whether
       the busy reply counts as serving port A decides which of two later
       writes to one register stays.
     - low
     - The specification states that a busy reply does not count as serving
       a port and that busy records go first.
     - Document only.
