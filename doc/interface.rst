Raster engine interface
=======================

You control the engine through register frames on either link and see its
state in replies, status frames and the pins below. Formats, arithmetic and
timing are defined in the specification. This document lists what is seen at
every port and register, and what happens where requests meet.


Registers
---------

Registers are 32 bits wide at word addresses. Reserved bits read zero and
ignore writes. A read of a write-only register returns zero. An address outside
the table answers with status 1.
A register frame must keep its whole range inside one block of the map:
0x0000 to 0x001B, 0x0020 to 0x0028, 0x0030 to 0x004F, 0x0100 to 0x01FF,
0x1000 to 0x1FFF or 0x2000 to 0x2C7F. A frame that leaves its block is
answered with status 1 and changes nothing (Raster engine specification,
section Register frames).

Access timing
~~~~~~~~~~~~~

Every register request reaches the control unit from the register unit,
which takes it from a register frame. The table gives the ctrl cycles from the
cycle in which the control unit first sees a request. A value that a read
returns is the one of that first cycle. A request reaches the control unit
once the register unit has finished the frame before it on either port, a
status frame included.

==============================  ================================================  ===============
Access                          Answer and effect                                 Since release
                                                                                  1.0
==============================  ================================================  ===============
Read of 0x0000 to 0x0028        answered after 3 cycles                           +1
Write of 0x0000 to 0x0028       takes effect after 2 cycles, answered after 3     answer +1
Read of ``FAILURE``             clears the read bits with its answer, a peek      +1
                                clears nothing
``COMMAND`` with n bits set     lowest bit acts after 5 cycles, each further      none
                                bit one cycle later, answered after 6 + n
                                cycles (6 with no bit set)
Read or write of 0x0030 to      answered after 1 cycle                            none
0x004F
Read of 0x0100 to 0x01FF        answered after 2 cycles                           new in 1.2
Write of 0x0100 to 0x01FF       takes effect after 2 cycles, answered after 2     new in 1.2
==============================  ================================================  ===============

The ``COMMAND`` row holds for bits 7 to 10 as for the others. A board test
or pattern that a bit starts shows in ``SDRAM_TEST_STATUS`` (state 1) or in
``MOD_PATTERN`` bit 8 two cycles after the bit acts, so a read that you send
after the answer already sees it.

A configuration register written before a command is always seen by that
command's checks and by the ``ARM`` geometry.

Control and status
~~~~~~~~~~~~~~~~~~

=======  ===============  ====  ==========  =================================================
Address  Name             Mode  Reset       Content
=======  ===============  ====  ==========  =================================================
0x0000   ID               R     0x4C444931  "LDI1"
0x0001   BUILD            R     --          bits 7:0 GRID_MAX, bits 15:8 lanes (16)
0x0002   COMMAND          W     --          write 1 to act: bit 0 FIT_START, bit 1 OPEN,
                                            bit 2 ARM, bit 3 ABORT, bit 4 CLOSE,
                                            bit 5 CLEAR_COUNTERS, bit 6 CLEAR_EVENTS,
                                            bit 7 SDRAM_TEST_A, bit 8 SDRAM_TEST_B,
                                            bit 9 PATTERN_START, bit 10 PATTERN_STOP
0x0003   STATE            R     0           bits 2:0 buffer 0 state, bits 6:4 buffer 1
                                            state, bit 8 port A qualified, bit 9 port B
                                            qualified, bit 10 core running, bit 11 fit
                                            running, bit 12 fit accepted, bit 13 modulator
                                            ready, bit 14 shutter
0x0004   FAILURE          R     0           read clears: bit 0 core PLL lock lost, bit 1
                                            core clock stopped or control PLL lock
                                            lost, bit 2 Ethernet PLL lock
                                            lost, bit 3 outage over 30 ms, bit 4 underrun,
                                            bit 5 modulator not ready during a stripe
0x0005   EVENT            R     0           sticky until CLEAR_EVENTS: bit 0 stripe
                                            complete, bit 1 stripe bad, bit 2 fit done,
                                            bit 3 exposure done, bit 4 trigger before
                                            armed, bit 5 trigger while exposing, bit 6
                                            command refused, bit 7 port qualification
                                            changed, bit 8 failure
0x0006   REFUSE           R     0           reason of the last refused command: 1 no free
                                            buffer, 2 no complete stripe of that number,
                                            3 fit not accepted, 4 stripe outside the grid,
                                            5 busy exposing, arming, opening or
                                            closing, 6 modulator not ready, 7 fit
                                            running, 8 core not running, 9 SDRAM
                                            board test running, 10 modulator link
                                            test pattern running
0x0007   UNDERRUN_LINE    R     0           line index of the last underrun
0x0008   BUFFER0_STRIPE   R     0           stripe number held in buffer 0
0x0009   BUFFER1_STRIPE   R     0           stripe number held in buffer 1
0x000A   EXPOSE_LINE      R     0           line being sent, or lines sent after a stripe
0x000B   OUTAGE_TIME      R     0           length of the last core outage in µs,
                                            saturating
0x000C   FIT_STATUS       R     0           bits 1:0 0 none, 1 running, 2 accepted,
                                            3 rejected; bits 6:4 reason code; bits 12:8
                                            zone column; bits 20:16 zone row
0x000D   FIT_DETAIL       R     0           N for reason 1, fiducial index for reason 4
0x000E   TRIGGER_COUNT    R     0           triggers seen
0x000F   FIT_CYCLES       R     0           ctrl cycles taken by the last fit
=======  ===============  ====  ==========  =================================================

Buffer states are coded 0 FREE, 1 RECEIVING, 2 GAP, 3 COMPLETE, 4 BAD,
5 ARMED, 6 EXPOSING, 7 PRIMING. Bits 7 to 10 of ``COMMAND`` were ignored in
release 1.1. The reasons of a refused bit and their order are given in the
specification (section Commands).

Configuration
~~~~~~~~~~~~~

Configuration registers take effect at the next ``FIT_START`` (grid and fit
settings) or ``ARM`` (stripe geometry). Writing a grid or fit setting clears the
accepted fit.

=======  ===============  ====  ==========  =================================================
Address  Name             Mode  Reset       Content
=======  ===============  ====  ==========  =================================================
0x0010   GRID_NX          RW    1           zone columns, 1 to GRID_MAX
0x0011   GRID_NY          RW    1           zone rows, 1 to GRID_MAX
0x0012   ORIGIN_X         RW    0           bits 19:0, panel column of the grid's left edge
0x0013   ORIGIN_Y         RW    0           bits 19:0, panel line of the grid's top edge
0x0014   PITCH_X          RW    4096        bits 14:0, even, 512 to 16,384
0x0015   PITCH_Y          RW    4096        bits 14:0, even, 512 to 16,384
0x0016   SEAM_LOG2        RW    6           bits 2:0, B = 2^value pixels
0x0017   MARGIN_X         RW    0x80000000  bit 31 set: half the pitch, else bits 14:0,
                                            at most the pitch
0x0018   MARGIN_Y         RW    0x80000000  as MARGIN_X
0x0019   FID_MIN          RW    4           bits 10:0, values below 4 act as 4
0x001A   RESID_LIMIT      RW    256         bits 15:0, residual limit in 2^-8 px
0x001B   FID_COUNT        RW    0           bits 10:0, 0 to 1,024
0x0020   STRIPE_NUMBER    RW    0           number of the stripe that OPEN and ARM name
0x0021   STRIPE_LINES     RW    1           bits 17:0, 1 to 240,000
0x0022   STRIPE_X0        RW    0           bits 19:0, panel column of output column 0
0x0023   STRIPE_Y0        RW    0           bits 19:0, panel line of line 0
0x0024   SEQ_START_A      RW    0           first sequence number of link A
0x0025   SEQ_START_B      RW    0           first sequence number of link B
0x0026   MAC_HI           RW    0x0000024C  bits 15:0, first two bytes of port A's address
0x0027   MAC_LO           RW    0x44490000  last four bytes; port B adds one
0x0028   TEST             RW    0           bit 0 force the shutter enable low, bit 1 LED
                                            test
=======  ===============  ====  ==========  =================================================

Writes to 0x0010 to 0x001B while a fit runs are refused (status 2).
Writes to 0x0020 to 0x0023 do not change an armed or exposing stripe.

Links
~~~~~

Link A's registers start at 0x0030 and link B's at 0x0040. Counters count
frames, saturate at 2^32 - 1 and clear with ``CLEAR_COUNTERS``. The counters,
``EXPECT``, ``MAX_AHEAD`` and the last-frame flag show a frame's event two ctrl
cycles after the event reaches ctrl, one cycle later than in release 1.0.
``CLEAR_COUNTERS`` clears every count of a frame whose event reached ctrl
before the command or in its cycle, and none that came after.

======  ===============  ====  ==================================================
Offset  Name             Mode  Content
======  ===============  ====  ==================================================
0x0     RESUME           R     sequence number after the last frame written to
                               SDRAM
0x1     EXPECT           R     next sequence number the link accepts
0x2     ACCEPTED         R     stripe data frames accepted
0x3     DROP_FCS         R     frames that fail the frame checks
                               (Specification, Frame checks)
0x4     DROP_UNQUAL      R     frames received while the port is not qualified
0x5     DROP_NOSTRIPE    R     stripe data frames with no open stripe or another
                               stripe number
0x6     DROP_AHEAD       R     stripe data frames ahead of EXPECT
0x7     DROP_BEHIND      R     stripe data frames behind EXPECT
0x8     DROP_CUT         R     frames cut or lost by a reset, or cut by a full
                               crossing (a register frame then gets a busy
                               reply)
0x9     STRIPE_LOST      R     frames dropped from the open or last stripe
0xA     PHY_STATUS       R     bits 15:0 last PHY specific status value read
                               over MDIO, bit 16 qualified, bits 18:17 reason
                               (table below), bit 19 receive delay and bit 20
                               transmit delay as last read back from page
                               0xD08
0xB     REGISTER_FRAMES  R     register frames accepted
0xC     MAX_AHEAD        R     highest sequence number dropped as ahead
======  ===============  ====  ==================================================

Bits 20:17 of ``PHY_STATUS`` are new since release 1.0, where they read zero.
A qualified port with its delays set reads 0x0009002C. Every field of the
register changes in the same ctrl cycle, at the end of a poll of its PHY
(Raster engine specification, section MDIO). The reason is 0 on a qualified
port. Otherwise it is the first of these that applies:

======  ==========================================================
Reason  Port not qualified because
======  ==========================================================
1       the PHY's delays have not been set since the reset
2       the delay read-back was wrong (receive delay off or
        transmit delay on)
3       the PHY specific status shows no link, or not 1000 Mb/s
        full duplex
======  ==========================================================

Bring-up registers
~~~~~~~~~~~~~~~~~~

The page from 0x0100 to 0x01FF belongs to the bring-up registers. An address
of the page that is not in the table answers with status 1, and a write to a
read-only register changes nothing and answers status 0. The specification
describes what the registers control (section Board bring-up).

=================  =======================  ====  =====  ==============================================
Address            Name                     Mode  Reset  Content
=================  =======================  ====  =====  ==============================================
0x0100             REVISION                 R     image  first 32 bits of the source commit, its first
                                                         eight hex digits as a number
0x0101             REVISION_FLAGS           R     image  bit 0 the tree held uncommitted changes when
                                                         the image was built
0x0110             SDRAM_TEST_STATUS_A      R     0      bits 2:0 state: 0 not run, 1 running,
                                                         2 passed, 3 failed, 4 cut by a core reset;
                                                         bits 5:4 phase: 0 data lines, 1 address and
                                                         bank lines, 2 array with pattern, 3 array
                                                         with inverse
0x0111             SDRAM_TEST_ADDRESS_A     R     0      first failing word: bits 9:0 column, bits
                                                         24:12 row, bits 29:28 bank
0x0112             SDRAM_TEST_EXPECTED_A    R     0      word expected there
0x0113             SDRAM_TEST_READ_A        R     0      word read there
0x0114             SDRAM_TEST_DIFFER_A      R     0      expected xor read
0x0118 to 0x011C   as 0x0110 to 0x0114      R     0      the same for channel B
0x0120             MOD_PATTERN              RW    0      bits 1:0 pattern that PATTERN_START sends:
                                                         0 PRBS-7, 1 PRBS-31, 2 alignment (3 acts as
                                                         2); bit 8 (R) pattern running
0x0130             RX_DELAY_A               RW    0      write 1 to act: bit 0 one step later, bit 1
                                                         one step earlier, bit 2 reload the default;
                                                         read: bits 7:0 position in steps from the
                                                         default (two's complement, +88 to -39),
                                                         bit 8 end of range reached, bit 9 busy,
                                                         bit 10 the return guard reloaded the
                                                         default since the last write, bit 11 the
                                                         return guard is armed, bit 12 CFLAG seen
                                                         after the last step
0x0131             RX_DELAY_B               RW    0      as RX_DELAY_A, for port B
=================  =======================  ====  =====  ==============================================

The phase is the one that runs, or after the test the last one run, which for
a failed test is the phase that failed. A passed test reads 0x32. The failing
word registers hold the first failing word of the last run of that channel.
A start clears them, and they stay zero after a pass. The bank in bits 29:28
of the address is {A[24], A[10]} of the word address, as the specification
gives the SDRAM layout.

A write to ``RX_DELAY_A`` or ``RX_DELAY_B`` with more than one action bit set
acts on the lowest. A write while that port is busy changes nothing and
answers status 2. Only bit 0 of ``REVISION_FLAGS`` comes from the image, so
its other bits read zero.

Fiducials and coefficients
~~~~~~~~~~~~~~~~~~~~~~~~~~

=================  ====  ===============================================
Address            Mode  Content
=================  ====  ===============================================
0x1000 to 0x1FFF   RW    fiducial table, four registers an entry
0x2000 to 0x2C7F   R     coefficient store, eight registers a zone:
                         c0x, c1x, c2x, c0y, c1y, c2y, 0, 0 for zone
                         (i, j) at 0x2000 + 8 * (j * GRID_MAX + i)
=================  ====  ===============================================

Fiducial writes while a fit runs are refused (status 2). A coefficient read
while a fit runs answers with status 2 and zero data, because the store then
belongs to the fitter.


Where requests meet
-------------------

=============================================  ==============================================
Case                                           Outcome
=============================================  ==============================================
Both links write one register                  Register frames are applied whole, one at a
                                               time. When frames of both links wait, the
                                               port that has had less of the register
                                               unit's time goes first, the port served less
                                               recently on a tie (Specification, Register
                                               frames), and the later frame's value stays.
FIT_START during exposure                      Refused with reason 5 while a stripe is
                                               PRIMING, ARMED or EXPOSING, so the store
                                               never changes under the lanes.
Register read during a fit                     Served, except the coefficient store, which
                                               answers status 2.
Trigger during arming                          A trigger before ARMED (setup, priming and
                                               the computation of line 0) sets ``EVENT``
                                               bit 4 and counts in ``TRIGGER_COUNT``, no
                                               exposure starts and priming goes on. A
                                               trigger while exposing sets bit 5 only.
ARM and FIT_START together                     The command served first is taken, and the
                                               other is refused with reason 7 or 5.
SDRAM read and write due in one cycle          The read for the lanes goes first. The write
                                               waits in its frame buffer.
Coefficient reads while a fit writes           Cannot happen in the core domain, because a
                                               fit is refused while a stripe is armed.
OPEN or ARM during a board test                Refused with reason 9 while a test runs on
                                               either channel, before any other reason but
                                               8, so no stripe shares a channel with a test.
ARM during the link test pattern               Refused with reason 10, so no line is sent
                                               while the pattern holds the serializers.
PATTERN_START while a stripe is armed          Refused with reason 5 while a buffer is
                                               PRIMING, ARMED or EXPOSING. A pattern may
                                               start while a stripe is received or a board
                                               test runs.
Board test while a stripe is received          Refused with reason 5 unless each buffer is
                                               FREE, BAD or COMPLETE and no OPEN or close
                                               drain is under way. A BAD or COMPLETE buffer
                                               becomes FREE when a test starts.
Board tests on both channels                   Run side by side. A second start on a channel
                                               that is testing is refused with reason 9.
PATTERN_START and PATTERN_STOP in one write    The start acts first and the stop a cycle
                                               later, so nothing is left running.
MOD_PATTERN written while a pattern runs       The register changes, the running pattern
                                               does not.
RX_DELAY write while the port is busy          Answered with status 2 and ignored.
Reset during a transfer                        The crossing accepts nothing until both sides
                                               are out of reset. A frame cut by it counts in
                                               DROP_CUT, and EXPECT returns to RESUME. Frames
                                               lost while rx is held in reset count as the
                                               specification gives (section Frames lost in
                                               an rx reset).
=============================================  ==============================================
