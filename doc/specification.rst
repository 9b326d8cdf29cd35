Raster engine specification
===========================

The raster engine receives each exposure stripe from the host over two gigabit
RGMII links, stores it in two SDR SDRAM channels, and sends it to the modulator
board remapped through a piecewise-affine map that it fits from the panel's
fiducials. The device is an LFE5U-85F, speed grade 8, in the CABGA381 package.
This document is the authority for every format, arithmetic rule and timing
figure that the RTL, the reference model and the testbench share. The ports and
registers as the host sees them are tabled in the interface document, and the
pins in the pin and bank plan.

A stripe is 4,096 output columns wide and up to 240,000 lines long, at one bit
per pixel. It is split into two half-stripes of 2,048 columns. Each half-stripe
travels on its own link with 64 overlap columns on each side:

========  ===============  ======================  =====================
Link      SDRAM channel    Source columns          Lanes
========  ===============  ======================  =====================
A         A                -64 to 2,111            0 to 7
B         B                1,984 to 4,159          8 to 15
========  ===============  ======================  =====================

A half-stripe line is 2,176 bits, 272 bytes or 68 words of 32 bits.


Coordinates
-----------

Panel coordinates are whole pixels, unsigned, 20 bits wide (0 to 1,048,575)
in both axes. Column x and line y of a stripe sit at panel position
(``STRIPE_X0`` + x, ``STRIPE_Y0`` + y). The host sends source data in the same
frame, so a displacement found in panel coordinates applies to stripe columns
and lines unchanged.

The map runs from exposure coordinates to source coordinates. The output pixel
at panel position P shows the source pixel at P + D(P), where D is the fitted
displacement. A fiducial designed at Q and measured at M gives the sample
D(M) = Q - M.

Pixel order in a line is column order. Byte b of a half-stripe line holds its
columns 8b to 8b+7 with the first column in bit 7. A 32-bit word w holds bytes
4w to 4w+3 in network byte order, so bit 31 of word w is column 32w of that
half-stripe line and bit 0 is column 32w+31.


Link frames
-----------

Every frame is an Ethernet II frame on EtherType 0x88B5 with a payload of
exactly 1,500 bytes: a 32-byte fixed header and 1,468 data bytes, all in network
byte order, as in the raw recorder reference (section Raw Ethernet protocol).
The FCS is checked in hardware before anything in a frame takes effect. A frame
whose FCS fails, whose length is not exactly 1,518 bytes from destination
address to FCS, whose EtherType or magic differs, or whose type is unknown is
dropped and counted. The receiver takes a frame from its SFD after any number
of 0x55 preamble bytes, none included.

A port accepts frames addressed to its own MAC address or to the broadcast
address. Port A's address is the ``MAC_HI``/``MAC_LO`` value and port B's is
that value plus one. Replies go to the source address of the request. Status
frames go to the source address of the last register frame accepted on that
port, or to the broadcast address before any.

Header
~~~~~~

=======  ======  ==========================================================
Offset   Bytes   Field
=======  ======  ==========================================================
0        2       Magic 0x4C44
2        1       Version 0x01
3        1       Type (table below)
4        4       Stripe number (stripe data), zero otherwise
8        4       Sequence number (stripe data), tag (register, reply),
                 status frame count (status)
12       4       Line index of the first data byte (stripe data), first
                 register address (register, reply)
16       2       Byte offset of the first data byte within its line (stripe
                 data), word count (register, reply)
18       2       Number of valid data bytes (1 to 1,468)
20       1       Flags: bit 0 first frame of the half-stripe, bit 1 last frame
21       1       Link, 0 for A and 1 for B, as sent (informational)
22       1       Reply status: 0 done, 1 address error, 2 busy, 3 refused
23       9       Reserved, sent as zero and ignored
=======  ======  ==========================================================

=====  ================  =============================================
Type   Name              Direction
=====  ================  =============================================
0x01   Stripe data       host to engine
0x02   Register write    host to engine
0x03   Register read     host to engine
0x04   Reply             engine to host, on the port of the request
0x05   Status            engine to host, on each qualified port
=====  ================  =============================================

Stripe data
~~~~~~~~~~~

Data bytes run through the half-stripe line after line. Frame n of a
half-stripe (counted from zero) carries bytes 1,468n to 1,468n+1,467 of the
half-stripe, so its line index is floor(1,468n / 272) and its byte offset is
1,468n mod 272. Both 1,468 and 272 are multiples of four, so every frame starts
on a word and carries 367 whole words. Only the last frame may carry fewer valid
bytes. Its padding is zero and is not written. A half-stripe of L lines takes
ceil(272L / 1,468) frames. The last-frame flag alone ends a half-stripe. The
engine does not check it against ``STRIPE_LINES``, so the host sets it on the
last frame only.

The engine writes a data word to SDRAM word address
``buffer_base + 68 * line + offset / 4``, so the header decides the address and
not the frame count.

Frame checks
~~~~~~~~~~~~

A frame with a good FCS addressed to neither the port's MAC address nor the
broadcast address is ignored and not counted. Every other frame is counted once.
A bad FCS or RX_ER, a length other than 1,518 bytes, another EtherType or magic,
a version other than 0x01, a reply or status type arriving from the host, a
type that the type table does not list, and a
stripe data frame with a byte offset that is not a multiple of 4 or not below
272, a line index of 2^18 or more, or a valid byte count outside 1 to 1,468 all
count in ``DROP_FCS``. "Ahead" and "behind" use the 32-bit difference between
the sequence number and EXPECT taken as signed. A burst without a start-of-frame
delimiter, which is what a 100 Mb/s PHY produces, counts in ``DROP_UNQUAL`` on
an unqualified port and in ``DROP_FCS`` on a qualified one. A stripe data
frame that arrives before EXPECT has been reloaded after a crossing reset
counts in ``DROP_CUT``. ``STRIPE_LOST`` counts the stripe data frames of the
open or last stripe dropped as not qualified, no open stripe, ahead or cut,
and clears at ``OPEN`` and ``CLEAR_COUNTERS``. After an outage above 30 ms
cancels a pending ``OPEN``, the last stripe is the one that ``OPEN`` named.

RXC can stop for less than the supervisor's detection (Clock and reset plan,
Resets) without an rx reset. The receiver then takes the frames as they come,
and a burst may start one RXC cycle after the last one ended. A frame cut by
such a stop counts in ``DROP_FCS``. When the next frame follows it with RX_DV
held high, with no idle byte between them, the receiver sees one burst, and
the two frames count once.

A link counts each event from its event crossing two ctrl cycles after the
event leaves the crossing, and EXPECT, ``MAX_AHEAD`` and the last-frame flag
follow by the same two cycles. ``CLEAR_COUNTERS`` clears the counters, and
``OPEN`` clears ``STRIPE_LOST``, in the second ctrl cycle after the command, so
a clear takes every event that left the crossing before the command or in its
cycle and none after. An ``OPEN``, ``CLOSE`` or rewind still wins over an
event of its own cycle. A reload request takes RESUME as it stood when the
request left the crossing. When an ahead drop and a core outage above 100 µs
raise ``MAX_AHEAD`` in the same cycle, the higher number is kept.

Frames lost in an rx reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

The frames on the wire while a link's rx domain is held in reset are lost,
and the link often cannot see them, because the reset usually means that RXC
has stopped. They are counted by these rules:

* A burst that is running when rx leaves reset counts once in ``DROP_CUT``
  when it ends.
* If the line is idle when rx leaves reset, one frame counts in ``DROP_CUT``
  at once when a burst was under way as the reset began, or started during
  it while RXC ran.
* The first frame that the link judges after the reset is checked for a gap,
  if it is a stripe data frame of the open stripe with a good FCS and format
  on a qualified port. The gap G is its sequence number minus the number that
  follows the last such frame judged before the reset (``SEQ_START`` after an
  ``OPEN`` or ``CLOSE``). When G is positive, G frames count in
  ``STRIPE_LOST``, and G frames count in ``DROP_CUT`` less the frame already
  counted under the first two rules. That frame is not taken off when the
  link received its type byte (byte 17 of the frame, counting from 0 at the
  destination address) before the reset and the type was not stripe data.

Any other first frame, or an ``OPEN`` or ``CLOSE``, ends the check without a
count. The frame that is judged counts under its own reason as usual, so no
frame is counted twice. A register frame cut by the reset thus counts on top
of the stripe data frames in the gap. The counters add up to the frames on
the wire when the host sends its stripe data frames in sequence order and
keeps that order across the reset.

A ctrl reset clears the counters and holds both rx domains in reset until
RXC is seen again. Each link then forgets the burst that was under way as the
ctrl reset began, because it belongs to the counts that the reset cleared,
and the second rule does not apply. A frame that ends on the wire before the
ctrl reset is released is never counted, and every frame after the release
is counted once.

Some losses cannot be counted, because nothing on the wire shows them:

* A register frame cut before its type byte, or one running when rx leaves
  reset, is taken for a stripe data frame of the gap, and ``DROP_CUT`` is
  then one short.
* The first two rules count one burst, so a register frame cut as the reset
  began goes uncounted when another burst is running as rx leaves reset.
* Stripe data frames lost at the end of what the host had queued are not
  counted when the host resends from RESUME first, because no later frame
  shows the gap.

No such loss lets a stripe complete with data missing. A stripe is COMPLETE
only when each link has accepted its last frame and RESUME has passed it, and
frames are accepted in sequence order only, so every frame of the half-stripe
was accepted and written. A stripe that lost its last frames stays RECEIVING
until the host resends them from RESUME, and a ``CLOSE`` makes it BAD.

Register frames
~~~~~~~~~~~~~~~

A register write carries a first address A and a count N (1 to 367). Data words
1 to N are written to A, A+1, ... in order. The valid byte count of a register
frame is four times the data words that it carries, so a read request and a
write reply carry zero. The range of 1 to 1,468 applies to stripe data frames. A register read carries A and N and
its reply carries the N words read. Every register write is answered with a
reply of zero words that carries the tag and the status. A frame with any
address outside every block of the register map, a word count of 0 or above
367, or a range that leaves a block of the register map is answered with
status 1 and changes nothing. An address inside a block that holds no register
answers status 1 as its own access, so a write stops there with the earlier
words written. A
write stops at the first access that answers a non-zero status and replies
with that status, and the earlier words stay written. A read reads every word
and replies with the first non-zero status. A reply carries the port in its
link byte, the request's first address and word count (zero for a write, and
for a request answered with status 1 as a whole or with status 2 busy), and
four times that count as its valid bytes. When both ports hold a register
frame, the order follows the time shared between the ports (below), which
for frames of equal work is the port served less recently first. Register
frames are not subject to the stripe sequence rule, so a command always gets
through on a qualified port.

Each port's register frames reach the register unit through a crossing of
4,096 words, in which a frame is a record of five header words and the data
words that its count gives, capped at 367, for a read as for a write (372 for
a full one). A read's words are skipped before it is served, so a record's
length follows its work. The register unit takes about seven ctrl cycles a
word for a bus access and two for a reply word, so a full write takes about
2,600 ctrl cycles (43 µs) and a full read about 3,700 (62 µs), against
12.3 µs for a frame on the wire, and no record takes more than about ten
cycles a crossing word.

A register frame is taken while it leaves 640 words of the crossing free.
One that finds too little room is answered with status 2 (busy) and changes
nothing, and from then on every register frame of that port is answered busy
until the register unit has taken every record of the port's crossing. The
host resends from the first frame answered busy once it has the reply to
every frame sent, so the frames take effect in the order sent. A busy frame
counts in ``DROP_CUT``. The receiver hands the source, tag and first address
of the first busy frame to the register unit on a path of its own, and
writes the five header words of every later one as a busy record into the
640 words kept back. Every busy reply carries the tag, the first address and
a word count of 0. The first one goes ahead of the records waiting in the
crossing, so replies do not always come in the order of their frames, and
the host matches them by their tags.

The first busy reply tells the host to stop long before the crossing
drains. The register unit takes the first busy record once it has finished
the record it is working on, at most about 3,700 ctrl cycles (62 µs), and
the reply then waits in the transmit crossing behind the replies already
there. The frame that found too little room leaves at least 3,084 words
ahead of it, which take at least 257 µs to drain at no less than five ctrl
cycles a word for a write or a read. While full records wait, the transmit
crossing holds at most two frames ahead of the reply, so the reply has left
the wire within about 100 µs. While short records wait, the transmit wire
paces the register unit, and the more than 500 records that fill the
crossing take over 6 ms to drain, against at most 46 replies (566 µs) ahead
of the busy reply. A host that sends no new register frame on that port
later than 100 µs after a busy reply has reached it therefore keeps the
order, with 12.3 µs for a frame that it started just before and 2 µs for the
PHYs and the cable. Records answered with status 1 as a whole are skipped at
one cycle a word, so a crossing filled with them drains sooner, and a host
that floods such frames must stop at once.

The register unit serves a busy record before anything else, because it
needs no bus access, then a status frame that is due, then the records. While
both ports hold records, it shares its time between them: it counts the
cycles spent on each port's records while the other port waits, up to
8,191 cycles either way, and the port that has had less goes first, the port
served less recently on a tie. A busy reply does not count as serving a port.
The busy records of a port therefore wait at most for the 3,456 words of
records ahead of them, at most 34,560 cycles of work, the same again for the
other port, one more record and the counting limit, 81,011 ctrl cycles
(1.35 ms) in all. At most 110 frames reach a port in that time, and the
reserve holds 128 busy records, so every register frame that passes the frame
checks on a qualified port is answered. Sent back to back, 12 full writes on
one port (the whole fiducial table) or 10 on each port at once are all
applied.

An rx reset of a port empties its register crossing, because both sides of a
crossing are reset together. A write that the register unit is applying stops
before its next word and is answered with status 2, and the words before it
stay written. A read whose header is whole is answered in full. A record cut
within its five header words, and the records behind it in the crossing, are
lost without a reply. No record ever continues with the words of another
frame.

The transmit crossing has a register on its block RAM's read data, so a reply
or status frame whose first word reaches an empty transmit FIFO starts one tx
cycle (8 ns) later than it would without. Frames that are already waiting go
out back to back with the 12-byte gap.

Status frames
~~~~~~~~~~~~~

A status frame carries the status block (registers 0x0003 to 0x000F and 0x0030
to 0x004F, 45 registers) in its data bytes, at 4 bytes a register in address
order, with a word count of 45 and 180 valid bytes. The six addresses of the
block that hold no register (0x003D to 0x003F and 0x004D to 0x004F) carry
zero. Its sequence field counts
the status frames of that port. It is sent on every qualified port when any bit
of ``EVENT`` newly sets, at most once every 65,536 ctrl cycles (1.09 ms) per
port, and an event during that hold-off is sent when it ends. Reading the block
for a status frame does not clear ``FAILURE``. The first status frame of a port
carries sequence 0, and its address field is 0. The block is read when the
frame is built, so a frame sent at the end of a hold-off shows the registers at
that moment. A status frame that is due waits only for a busy record and the
frame that the register unit is serving.

MDIO
~~~~

The PHY resets are held low for 11 ms after the ctrl reset, and the first poll
comes 31 ms after their release. Each PHY is then polled about every
millisecond: page 0xA43 is selected with register 0x1F, the PHY specific status
register 0x1A is read and page 0 is restored, as in the raw recorder reference
(section Ethernet hardware). MDC never exceeds 2.5 MHz, and the PHY addresses
are 1 for port A and 2 for port B.

The receive window of the FPGA needs the PHY's receive delay on and its
transmit delay off, whatever the PHY's straps say, because the FPGA makes the
transmit clock's quarter-cycle shift itself. Every poll of a PHY therefore
reads its delays back on page 0xD08 before its status. The writes, each a
read-modify-write that keeps the other bits of its register, are added at the
first poll after the ctrl reset and at every poll that follows a wrong
read-back, so a PHY that resets itself and returns to its straps is set again
at the next poll.

=====  =========  ========  ===============================================
Frame  Operation  Register  Data
=====  =========  ========  ===============================================
1      write      0x1F      0x0D08
2      read       0x11      transmit delay register, value T
3      write      0x11      T with bit 8 (transmit delay) cleared
4      read       0x15      receive delay register, value R
5      write      0x15      R with bit 3 (receive delay) set
6      read       0x11      read-back, bit 8 must be 0
7      read       0x15      read-back, bit 3 must be 1
8      write      0x1F      0x0000
=====  =========  ========  ===============================================

The status read follows as frames 9 to 11 (write 0x1F with 0x0A43, read 0x1A,
write 0x1F with 0x0000). A poll of a PHY whose delays were read back right at
its previous poll leaves out frames 2 to 5 and has seven frames. The
qualification, its reason, the PHY status and the two delay bits are updated
together when a poll ends, from that poll's reads only.

A port is qualified only when its last read-back showed the receive delay on
and the transmit delay off and its PHY specific status shows link up, 1000 Mb/s
and full duplex (bits 2, 3 and 5:4 = 2). ``PHY_STATUS`` gives the reason of an
unqualified port (Raster engine interface, section Links), and nothing from an
unqualified port is accepted, register frames included. The strap of a PHY
therefore never decides its timing. A PHY that ignores the writes stays
unqualified with reason 2, while the other port goes on. One frame takes
1,551 ctrl cycles (25.9 µs), so a poll of both PHYs takes 362 µs, or 569 µs
with both running the writes, within the 1 ms poll period.


Stripe reception
----------------

Each SDRAM channel holds two buffers. The host opens a stripe with the
``OPEN`` command after writing ``STRIPE_NUMBER``, ``STRIPE_LINES`` and each
link's first sequence number (``SEQ_START_A``, ``SEQ_START_B``). ``OPEN`` takes
only a FREE or BAD buffer and never one that is COMPLETE, PRIMING, ARMED or
EXPOSING. With none available it is refused with reason 1. ``OPEN`` loads each
link's EXPECT and RESUME from its ``SEQ_START`` and clears ``MAX_AHEAD``.
Opening a stripe while another stripe is still receiving closes that one first,
as ``CLOSE`` does.

Sequence rule
~~~~~~~~~~~~~

Each link accepts a stripe data frame only when all of these hold: its FCS is
good, its port is qualified, a stripe is open on it, the stripe number matches,
and its sequence number equals the link's expected number. Every other stripe
data frame is dropped and counted under one reason in this order: FCS or
format, not qualified, no open stripe, wrong stripe, sequence ahead (a gap),
sequence behind (a duplicate). An accepted frame advances the expected number
by one.

The engine reports each link's resume point, which is the sequence number after
the last frame whose final word has been written to SDRAM. It lags the expected
number by the frames still in flight. After a reset of the core domain or of a
link's rx domain, the expected number is reloaded from the resume point, so
frames that had been accepted but not written are taken again when the host
resends from the resume point.

A stripe has these states per buffer:

===========  ===============================================================
State        Meaning
===========  ===============================================================
FREE         holds nothing that will be exposed
RECEIVING    open, no gap seen on either link
GAP          open, at least one frame ahead of the expected number was dropped
             and the resend has not yet passed it
COMPLETE     both links accepted their last frame in order and its words are
             in SDRAM
BAD          closed without completing; permanent until the buffer is opened
             again
ARMED        primed and waiting for the trigger
EXPOSING     lines are being sent
===========  ===============================================================

A commit, which the SDRAM channel sends when the last word of a frame is in
the SDRAM, sets RESUME to its sequence number plus one. Commits leave the core
in order, and the crossing to ctrl may merge several into the latest, so a
commit at or past RESUME is taken, a commit behind RESUME changes nothing, and
no commit arrives while no stripe is receiving. GAP is a level: the receiving buffer is in GAP exactly while some
link's RESUME is at or below the highest sequence number that the link dropped
as ahead since the last ``OPEN`` or ``CLOSE`` (``MAX_AHEAD``). Only a COMPLETE stripe can be armed.

``CLOSE`` stops acceptance on both links at once. Because the frame stream
carries no stripe number, the close then waits until RESUME equals EXPECT on
each link, or until a reset has emptied the frame path. Only then does the
buffer become BAD, EXPECT and RESUME are loaded from ``SEQ_START``,
``MAX_AHEAD`` is cleared, and an
``OPEN`` that caused the close takes its buffer. An ``OPEN`` or ``CLOSE`` that
arrives during the wait is refused with reason 5, and a stripe whose last frame
commits during the wait still ends BAD. A link that lost the last frame of a
stripe is therefore not left waiting for it. The loss count of each link is
kept in the buffer's status in every state.

A reset of a link's rx domain or of the core domain does four things, in this
order: it empties that link's crossing, abandons the frame that the DMA is
writing (its words may be partial), discards the commits that ctrl has not yet
taken, and only then loads EXPECT from RESUME. The abandoned frames are taken
again when the host resends from RESUME. The link passes the flush to the
SDRAM channel (``fs_flush``) from a register of its own, which rises with the
crossing reset and falls one core cycle after the crossing's read side leaves
reset, a cycle later than in release 1.1. The crossing offers no word in that
cycle, because it stays empty for at least four core cycles after its reset,
so the later release loses nothing. A core reset, whatever its cause,
returns a PRIMING or ARMED buffer to COMPLETE, so that it can be armed again,
and ends an EXPOSING stripe with its buffer FREE. ``OPEN`` and ``ARM`` are
refused with reason 8 while the core is held in reset.

The edge domain has no reset of its own. Its only reset, the gearbox reset,
is raised by the gearbox sequencer when the core or the control PLL lock
falls, and it also holds CLKDIVF, which makes the core clock. The supervisor
holds the core domain in reset from the fall of ``gearbox_ready`` until the
start sequence has run again (Clock and reset plan, section Gearbox start)
and the settling count of 600 ctrl cycles has expired. An edge reset is
therefore a core reset, and it has exactly this outcome:

====================  =======================================================
Item                  After an edge reset
====================  =======================================================
Shutter               falls within 1 µs of the gearbox reset, as the core
                      reset clears the sequencer's shutter register
Buffers               EXPOSING becomes FREE, PRIMING or ARMED becomes
                      COMPLETE, every other state is kept
Links                 counters and RESUME kept, EXPECT reloaded from RESUME,
                      and an outage above 100 µs handled as below
``OUTAGE_TIME``       the whole core reset
``FAILURE``           set only by the lock fall that raised the gearbox
                      reset
``EVENT``             no bit set by the reset itself, so it sends no status
                      frame of its own
Trigger               from the first core cycle after the reset, counted in
                      ``TRIGGER_COUNT`` and, with nothing armed, reported in
                      ``EVENT`` bit 4
====================  =======================================================

A core outage of more than 100 µs can leave an SDRAM row open past the
SDRAM's tRAS maximum of 120 µs, and the content of such a row must be treated
as lost (see SDRAM rows at a core stop below). The outage then has two more
effects when the core restarts:

* Each link's RESUME of a receiving stripe moves back by 3 frames, but not
  below its ``SEQ_START``, and its ``MAX_AHEAD`` is raised to at least the
  old RESUME minus 1. The buffer is therefore in GAP until the resend has
  committed the frames from the new RESUME up to the old one.
* A PRIMING or ARMED buffer becomes BAD instead of COMPLETE.

The host sees a lower RESUME, the GAP or BAD state in ``STATE`` and the
outage in ``OUTAGE_TIME``, and resends from RESUME as after any core reset.

A core outage of more than 30 ms (see Failures) sets both buffers to FREE,
closes the open stripe on both links, so that its frames count as having no
open stripe, cancels a pending ``OPEN``, and moves each link's resume point
back to its ``SEQ_START`` value, because the SDRAM was not refreshed in time.
The host must open the stripe again.

These rules, except the one for an outage of more than 100 µs, were checked in
the stripe protocol model (Protocol models).


SDRAM layout
------------

Each channel has 128 MB as 4 banks of 8,192 rows by 1,024 columns of 32 bits
(2^25 words). A word address A (25 bits) maps as follows:

=========  =============
Field      Address bits
=========  =============
Bank       {A[24], A[10]}
Row        A[23:11]
Column     A[9:0]
=========  =============

Buffer b occupies A[24] = b, so buffer 0 is in banks 0 and 1 and buffer 1 in
banks 2 and 3, and consecutive 1,024-word pages alternate between the two banks
of a pair. Line y of a half-stripe starts at word 68y of its buffer. A
half-stripe of 240,000 lines takes 16,320,000 of the 16,777,216 words of a
buffer.

The controller runs at the core clock, 120 MHz, at CAS latency 3. It refreshes
every row within 32 ms, twice the rate that the SDRAM requires, so its content
survives a stop of up to 30 ms (32 + 30 < 64 ms).

In release 1.2 the scheduler decides from registers that it prepares a cycle
ahead, so that fewer logic levels lie in front of the pins. This adds no
cycle. A command still reaches the pins on the third core edge after the
decision, and a read word returns nine cycles after it.


Fiducial table
--------------

The host writes up to 1,024 fiducials to the table at register 0x1000 and the
count to ``FID_COUNT``. Entry f occupies four registers:

==========  =====  ========================================================
Register    Bits   Field
==========  =====  ========================================================
0x1000+4f   19:0   xm, measured panel column, whole pixels
0x1001+4f   19:0   ym, measured panel line, whole pixels
0x1002+4f   15:0   dx, displacement Q - M in x, signed, 2^-8 px
0x1002+4f   31:16  dy, displacement Q - M in y, signed, 2^-8 px
0x1003+4f   --     reserved, reads zero
==========  =====  ========================================================


Fit
---

The fit runs in the ctrl domain when the host writes ``FIT_START``. It visits
the zones in row-major order (row j from 0, column i from 0) and stops at the
first zone that it rejects. All arithmetic is exact integer arithmetic with
floor shifts, so the RTL, whose registers are wide enough for every value
below, matches the reference model bit for bit.

Zone geometry
~~~~~~~~~~~~~

========================  ====================================================
Quantity                  Definition
========================  ====================================================
Zone bounds               x_lo(i) = ORIGIN_X + i * PX, x_hi(i) = x_lo(i) + PX,
                          and likewise y_lo(j), y_hi(j) with ORIGIN_Y and PY
Zone centre               cx(i) = x_lo(i) + PX/2, cy(j) = y_lo(j) + PY/2
                          (PX and PY are even)
Seam half-width           B = 2^b with b = ``SEAM_LOG2`` from 0 to 7
Margin                    MX, MY from ``MARGIN_X``, ``MARGIN_Y``, each
                          half the pitch unless set
Members of zone (i, j)    fiducials f < FID_COUNT with
                          x_lo(i) - MX <= xm < x_hi(i) + MX and
                          y_lo(j) - MY <= ym < y_hi(j) + MY
Coordinate shift          Sx = max(0, clog2(PX) - 10), Sy likewise
Fit coordinates           u = (xm - cx) >>> Sx, v = (ym - cy) >>> Sy
Pitch in fit units        Qx = PX >> Sx, Qy = PY >> Sy (at most 1,024)
========================  ====================================================

``>>>`` is an arithmetic shift right (floor division by a power of two) and
clog2(P) is the smallest k with 2^k >= P. The pitch lies between 512 and 16,384
and the margin between 0 and the pitch, so ``|u|`` and ``|v|`` stay below
1,536.

Sums
~~~~

Over the members of the zone:

=========  ===============  =========  =====================
Sum        Term             Sum        Term
=========  ===============  =========  =====================
N          1                Sx         dx
Su         u                Sux        u * dx
Sv         v                Svx        v * dx
Suu        u * u            Sy         dy
Suv        u * v            Suy        u * dy
Svv        v * v            Svy        v * dy
=========  ===============  =========  =====================

Solve
~~~~~

The normal matrix is M = [[N, Su, Sv], [Su, Suu, Suv], [Sv, Suv, Svv]]. Its
cofactors and determinant are::

    A00 = Suu*Svv - Suv*Suv      A01 = Sv*Suv - Su*Svv      A02 = Su*Suv - Suu*Sv
    A11 = N*Svv - Sv*Sv          A12 = Su*Sv - N*Suv        A22 = N*Suu - Su*Su
    det = N*A00 + Su*A01 + Sv*A02

For each axis, with (S0, S1, S2) = (Sx, Sux, Svx) or (Sy, Suy, Svy)::

    n0 = A00*S0 + A01*S1 + A02*S2
    n1 = A01*S0 + A11*S1 + A12*S2
    n2 = A02*S0 + A12*S1 + A22*S2

    c0 = rdiv(n0 * 2^16, det)
    c1 = rdiv(n1 * 2^(16 - Sx), det)
    c2 = rdiv(n2 * 2^(16 - Sy), det)

where rdiv(n, d) = sign(n) * floor((2|n| + d) / (2d)) for d > 0, which rounds
half away from zero. The zone's map for that axis is then::

    E(x, y) = c0 + c1*(x - cx) + c2*(y - cy)

in units of 2^-24 pixel, with c1 and c2 in 2^-24 pixel per pixel. Sizes: N
below 2^11, the u sums below 2^21, the uu sums below 2^32, the d sums below
2^26, the ud sums below 2^37, cofactors below 2^65, det below 2^77 and the
numerators below 2^92, so signed 112-bit registers hold every dividend.

Rejection
~~~~~~~~~

The checks run in this order, and the first that fails rejects the panel with
its reason code, zone column and zone row:

====  ============  =======================================================
Code  Reason        Condition
====  ============  =======================================================
1     Too few       N < max(4, FID_MIN)
2     Degenerate    det * 2^10 < N^3 * (Qx * Qy)^2
3     Window        \|c0\| >= 2^31, or \|c1\| or \|c2\| >= 2^23, or
                    \|E\| > 64 * 2^24 at any corner (x, y) with
                    x in {x_lo - B, x_hi + B - 1} and
                    y in {y_lo - B, y_hi + B - 1}, for either axis
4     Residual      any member with \|dx * 2^16 - Ex(xm, ym)\| or
                    \|dy * 2^16 - Ey(xm, ym)\| above RESID_LIMIT * 2^16
====  ============  =======================================================

The degenerate test compares the determinant with N^3 times the squared area
of a zone. det equals N^3 times the determinant of the fiducials' covariance,
so the test rejects a zone whose fiducials spread over less than about a
sixth of the pitch in either direction, whatever the zone size. Four is the
smallest count that leaves the residual test something to measure, because
three fiducials always fit with zero residual.

The window test bounds every source address, because the blend below is a
convex combination of maps evaluated inside the zone grown by B, and its
floors move a value by less than 2^16 units. A ``FID_COUNT`` above 1,024 acts as 1,024. After an accepted fit
``FIT_STATUS`` reads 2 with the reason and zone fields zero. ``FIT_DETAIL`` reads N for code 1, the lowest table index among
the failing members (either axis) for code 4, and zero otherwise.

Coefficient store
~~~~~~~~~~~~~~~~~

An accepted fit leaves six coefficients per zone: c0x (32 bits), c1x and c2x
(24 bits each), c0y, c1y and c2y, all signed. The store is sized for
GRID_MAX by GRID_MAX zones, with GRID_MAX = 20, and zone (i, j) is entry
j * GRID_MAX + i. A new ``FIT_START`` clears the accepted state before the
store is written, so a stripe can never be armed on a partly written store.
After a rejection the store holds the zones accepted before the rejected one
and keeps older values elsewhere, which no stripe can use. Register reads
return c1 and c2 sign-extended to 32 bits.


Seam blend and remap
--------------------

The displacement of every output pixel follows from the coefficient store by
the steps below, which the blender and the lanes perform in the core domain.

Per line
~~~~~~~~

For output line y at panel line Y = STRIPE_Y0 + y, let j be the zone row with
y_lo(j) <= Y < y_hi(j). The line blends zone rows j0 and j1 with weight wy:

==========================================  ==========  ==========  =================
Case                                        j0          j1          wy
==========================================  ==========  ==========  =================
j > 0 and Y < y_lo(j) + B                   j - 1       j           Y - y_lo(j) + B
j < NY - 1 and Y >= y_hi(j) - B             j           j + 1       Y - y_hi(j) + B
otherwise                                   j           j           0
==========================================  ==========  ==========  =================

For lane k, with X_k = STRIPE_X0 + 256k and i its zone column, the lane blends
zone columns L and R across the seam at X_s:

============================================  ========  ========  ===========
Case                                          L         R         n0
============================================  ========  ========  ===========
i > 0 and X_k < x_lo(i) + B                   i - 1     i         x_lo(i) - B - X_k
i < NX - 1 and X_k + 255 >= x_hi(i) - B       i         i + 1     x_hi(i) - B - X_k
otherwise                                     i         i         256
============================================  ========  ========  ===========

A pitch of at least 512 and B of at most 128 leave at least 256 columns between
seam bands, so a lane meets at most one column seam and the first matching
case applies.

For each side s in {L, R} and each axis, the blender forms a start value and a
slope, where E and c1 are that zone's map and x-slope for the axis::

    e0 = E_(s,j0)(X_k, Y)        e1 = E_(s,j1)(X_k, Y)
    v  = e0 + ((e1 - e0) * wy) >>> (b + 1)
    g  = c1_(s,j0) + ((c1_(s,j1) - c1_(s,j0)) * wy) >>> (b + 1)

v is computed exactly and delivered modulo 2^32. g fits 24 bits.

Per pixel
~~~~~~~~~

Pixel n (0 to 255) of lane k is output column 256k + n. For each side and
axis, ``D = v + n*g`` modulo 2^32, which the lane forms by adding g once per
pixel, and ``t = D >>> 16`` in 2^-8 pixel. Then, per axis::

    d = t_L                                          if n < n0
    d = t_R                                          if n >= n0 + 2B
    d = t_L + ((t_R - t_L) * (n - n0)) >>> (b + 1)   otherwise

    r = (d + 128) >>> 8

which rounds to the nearest pixel with halves upward. A value of D is used only
where its zone's map is inside the grown zone, where the window test keeps it
within 64 pixels, so the wrap modulo 2^32 never shows and r lies between -64
and 64.

The pixel is then the source pixel at column 256k + n + r_x and line y + r_y of
the stripe, or zero when that line is outside 0 to ``STRIPE_LINES`` - 1. Lanes
0 to 7 read channel A, whose source columns run from -64 to 2,111, and lanes 8
to 15 read channel B, whose columns run from 1,984 to 4,159. The source column
of lane k lies within 64 pixels of its span, so no column test is needed.

A stripe can be armed only when it lies inside the grid, that is
``STRIPE_X0 >= ORIGIN_X``, ``STRIPE_X0 + 4096 <= ORIGIN_X + NX*PX``,
``STRIPE_Y0 >= ORIGIN_Y`` and ``STRIPE_Y0 + STRIPE_LINES <= ORIGIN_Y + NY*PY``.


Lanes and caches
----------------

Lane k produces output columns 256k to 256k+255, one pixel per core cycle, so a
line takes 256 cycles (2.133 µs). Lane k' of a channel (k' = k mod 8) caches
words 8k' to 8k'+11 of that channel's line, which are source columns 256k-64 to
256k+319, for a ring of 256 lines. The cache is six PDPW16KD, each holding 64
columns of every ring line as two 36-bit words at write address 2*(y mod 256)
+ h. Its 32 pixels sit on DI[7:0], DI[16:9], DI[25:18] and DI[34:27], because
a 1-bit read reaches only those bits. Lines are written once, in order, by the
channel's broadcast of each source line.

The fill pointer F of a channel is the number of lines written. Line y may be
computed when F >= min(y + 65, STRIPE_LINES), checked at lane 0's start of the
line. Line F may be written only when F < y + 192, where y is the number of
lines finished by the channel's last lane (lane 7 or 15), checked when the
broadcast of line F starts. The ring slot belongs to the fill from then until
its last word. A lane reads its cache only during the 256 cycles of its own
line. The fill thus runs up to 127 lines ahead of the 129-line window that a
line needs, and no underrun occurs while each line's broadcast, SDRAM stalls
included, finishes within one line time. These rules were checked in the cache
ring model (Protocol models).

Lane k puts word m of a line on its chain output 27 + 16m core cycles after
it sees ``line_go``, so the line buffer receives word m of lane k at cycle
L0 + 43 + k + 16m, where L0 is the cycle in which lane 0 sees ``line_go``, one
cycle after the sequencer issues it. The
descriptor of line y must reach lane k after it sees ``line_go`` of line y-1
and before it sees that of line y. A pixel whose r_x or r_y lies outside -64
to 64 is sent as zero, which an accepted fit never produces. Column 32w+p of a
broadcast word (bit 31-p) is written to DI[9(p div 8) + p mod 8], and cache
column c (0 to 383) is read from block c div 64 at 1-bit address
64 (y mod 256) + c mod 64.

Output chain
~~~~~~~~~~~~

Each lane packs its pixels into 16-bit words (word m holds pixels 16m to 16m+15
with pixel 16m in bit 15) and puts each word on a chain that runs from lane 0
to lane 15 and ends at the line buffer, with one register per lane and one
more where the chain turns from lane 7 to lane 8, because the two lane rows lie
48 rows apart. Lane k starts each line 2k cycles after lane 0, and lanes 8 to
15 one cycle later still, because their start passes the same turn register.
Its word m therefore reaches the end of the chain at cycle T + k + 16m for a
fixed T, so the 256 words of a line arrive on 256 consecutive cycles, one per
cycle. Because the stagger (2) minus the
registers per hop (1) is odd, no two words arrive together. The word from lane
k with index m is written to line buffer address 16k + m, which is output
columns 256k + 16m to 256k + 16m + 15.

The line buffer holds two lines. The lanes write line y+1 while the serializer
sends line y.


Modulator link
--------------

The link has four data pairs, a frame pair and a forwarded clock pair, all
LVDS25 on bank 2, each driven by an ODDRX2F from the 240 MHz edge clock and the
120 MHz core clock. A pair sends four bits per core cycle at 480 Mb/s, first
bit first, and the forwarded clock is the pattern 1010, so the receiver samples
on both edges of a 240 MHz clock.

In core cycle c of a line (0 to 255) the link sends line buffer word c, that is
columns 16c to 16c+15. Data pair p carries columns 16c + 4t + p at bit time t
(0 to 3). The frame pair sends 1111 in cycle 0 of every line and 0000 in every
other cycle, and it idles at 0000 with the data pairs at zero between stripes,
so the receiver finds both the word boundary and the line start at each rising
edge of the frame pair. Lines of a stripe follow back to back.


Exposure
--------

The host arms a COMPLETE stripe with the ``ARM`` command once a fit is
accepted. The engine checks the stripe against the grid, primes every cache
with lines 0 to 64 and lets the lanes compute line 0 into the line buffer, and
only then reports ARMED. A trigger that arrives before ARMED, priming included,
is reported in ``EVENT`` and starts nothing.

The compute rule is first checked for line 1, whose computation the trigger
starts while line 0 is sent. An underrun at line y means that a line of y-64 to
y+64 inside the stripe is not fully in the ring when line y is due. Line y and
every later line are then neither computed nor sent, the fill stops, and
``UNDERRUN_LINE`` holds y.

The underrun at line y is decided at the ``line_go`` of line y, 300 core
cycles before line y would leave the pins. Lines y-2 and y-1 are already
computed and are still sent. The shutter register falls two core cycles after
the edge that loads the last word of line y-1, half a core cycle after its last
bit has left the pins, which is within one line time of the underrun. The buffer then becomes FREE, ``FAILURE`` bit 4 and
``EVENT`` bits 3 and 8 are set, and ``EXPOSE_LINE`` reads y. A fill request
that the channel has already taken is still served, and no other line is read.
The next stripe is armed and exposed as usual.

The encoder trigger is synchronized into the core domain by two registers,
passes one more register on its way to the sequencer, and its rise is a
register of its own, followed by one more. The first bit of line 0 leaves the
pins 53 core cycles plus one edge-clock period (445.8 ns) after the core edge
that first samples the trigger high: five cycles for the synchronizer, the
three registers and the start decision, 44 for lane 0's start register, the
lanes, the turn register and the output chain, so that line 1 reaches the line buffer while line
0 is sent, and four for the line buffer read, its output register and the
serializer word register. The registers after the rise and in front of lane
0 are there because the trigger pin, the sequencer and lane 0 sit far apart,
and the output register because the line buffer sits by the last lane and the
serializers by the modulator pins, 30 to 50 rows apart. The delay from the
trigger to the first pixel therefore varies only by where the trigger falls
within a core cycle, which is one core cycle of jitter. Lines then follow back
to back without a gap, and ``line_go`` of line y+1 is issued 300 cycles
before line y+1 is sent.

The shutter output is the AND of the sequencer's shutter register, the ctrl
domain's enable, and the lock outputs of the core and control PLLs. The register
rises at the core edge that loads word 0 of line 0 into the serializers and
falls two core cycles after the edge that loads the last word of the last line,
half a core cycle after its last bit has left the pins.

A trigger while the sequencer is idle, priming or arming sets ``EVENT`` bit 4,
and every trigger counts in ``TRIGGER_COUNT``. ``ABORT`` returns a PRIMING or
ARMED buffer to COMPLETE and ends an EXPOSING stripe with its buffer FREE and
the shutter cleared as the command acts (Raster engine interface, Access
timing). It does nothing without a stripe and is never
refused. Modulator not ready in PRIMING, ARMED or EXPOSING ends the stripe the
same way and sets ``FAILURE`` bit 5.

Commands
~~~~~~~~

The bits of a ``COMMAND`` write act from bit 0 upwards. The write answers
status 3 if any bit was refused, and ``REFUSE`` keeps the last reason. Each
command checks its reasons in the order below and is refused with the first
that applies. A ``STRIPE_LINES`` of 0 or above 240,000 counts as reason 4.

====================================  ======================================
Command                               Reasons, in order
====================================  ======================================
``FIT_START``                         5, 7
``OPEN``                              8, 9, 5, 1
``ARM``                               8, 9, 10, 5, 2, 7, 3, 4, 6
``CLOSE``                             5
``SDRAM_TEST_A``, ``SDRAM_TEST_B``    8, 9, 5
``PATTERN_START``                     8, 10, 5
``ABORT``, ``CLEAR_COUNTERS``,        never refused
``CLEAR_EVENTS``, ``PATTERN_STOP``
====================================  ======================================

``OPEN`` and ``ARM`` are refused with reason 9 while a board test runs on
either channel, and ``ARM`` with reason 10 while the link test pattern runs.
A board test is refused with reason 9 while a test already runs on its own
channel, and with reason 5 while a buffer is RECEIVING, GAP, PRIMING, ARMED
or EXPOSING or an ``OPEN`` or a close drain is under way. ``PATTERN_START`` is refused with
reason 5 while a buffer is PRIMING, ARMED or EXPOSING, or while the
sequencer has not yet reported the end of the last armed stripe. Section Board bring-up describes
what these commands start.

``OPEN`` and ``CLOSE`` are refused with reason 5 while an ``OPEN`` is taking
its buffer or a close drain runs, so a ``CLOSE`` in the same write as an
``OPEN`` is refused. ``OPEN`` takes the lowest FREE buffer, or else the lowest
BAD one. ``CLOSE``
with no receiving stripe only reloads EXPECT and RESUME from ``SEQ_START`` and
clears ``MAX_AHEAD``.
The close drain ends when each link's rx side has acknowledged its new
configuration, or is in reset, and RESUME equals EXPECT 64 ctrl cycles later.
A core reset during the wait also ends it, and so do 4,096 ctrl cycles with
that link's rx held in reset.

The control unit keeps its register file apart from its buffer and command
state, with a register between them, and reads back through two registered
levels. A read of 0x0000 to 0x0028 is therefore answered three ctrl cycles
after the unit first sees it, and a write takes effect after two cycles and is
answered after three. The clear that a read of ``FAILURE`` sends to the
supervisor goes with that answer. A ``COMMAND`` write keeps its timing: its
lowest bit acts five ctrl cycles after the request and each further bit one
cycle later, and it is answered after 6 + n cycles for n bits. The cycles are
tabulated in the Raster engine interface, section Access timing.


Failures
--------

===============================  ============================================
Event                            Action
===============================  ============================================
Lost or corrupt frame            dropped and counted by reason, stripe in
                                 GAP until the resend passes it
Port not gigabit full duplex     port not qualified, its frames are counted
                                 and dropped, the status frame on the other
                                 port reports it
Rejected zone                    ``FIT_STATUS`` gives the zone and reason,
                                 ``ARM`` is refused
Cache not filled for a line      shutter register cleared before that line,
                                 rest of the stripe discarded, underrun and
                                 line index reported, the next stripe runs
Core PLL lock lost               shutter falls through the AND, core held in
                                 reset until relock plus settling, outage
                                 timed by ctrl and reported
Core clock stopped, lock held    ctrl's activity monitor clears the enable
                                 within 1 µs
Core outage longer than 100 µs   receiving stripe in GAP with each RESUME
                                 3 frames back, PRIMING or ARMED buffer BAD
Core outage longer than 30 ms    both buffers FREE, resume points moved back
                                 to ``SEQ_START``
Oscillator lost                  every PLL unlocks, shutter falls at once,
                                 failure latch survives, host reloads the
                                 configuration after relock
Trigger before ARMED             reported, no exposure
Modulator not ready              ``ARM`` refused, and during a stripe the
                                 shutter register clears and the stripe ends
===============================  ============================================

The failure latch (``FAILURE``) is set by any lock loss, survives every reset
but configuration, and clears when the host reads it. It arms once all three
locks have been high together after configuration. A control PLL lock loss
sets bit 1 with a stopped core clock. ``OUTAGE_TIME`` covers the whole core
reset, relock and settling included. The core reset is released 600 ctrl
cycles (10 µs) after the gearbox start, and the SDRAM channels keep their
content on a restart once the core has run for 1 ms since configuration and
no outage has exceeded 30 ms.

SDRAM rows at a core stop
~~~~~~~~~~~~~~~~~~~~~~~~~

No command reaches the SDRAM while the core clock is stopped, so a row that is
open at a core stop stays open until the restart closes it, about 12 cycles
after the core reset is released. The design cannot close rows when a lock
falls, because the core clock stops at that moment and may stop earlier with
the lock still high (Clock and reset plan, section Gearbox start). The SDRAM
channel therefore bounds which rows can be open, and ctrl marks the data that
such a row can hold:

* A stream's rows are closed by a PRECHARGE ALL that reaches the SDRAM at most
  9 cycles after the stream's last READ or WRITE, once nothing more of that
  stream is queued. Refresh closes every row at least every 452 cycles. A stop
  between transfers therefore finds no row open.
* A frame is committed only after every row has been closed at the SDRAM since
  its last WRITE. A row that a core stop finds open in a receiving buffer was
  therefore opened for frame RESUME or a later one. It lies in the 1,024-word
  page that holds word 367 x (RESUME - ``SEQ_START``) of the half-stripe or in
  a later page, so besides uncommitted frames it can hold only words of the 3
  frames before RESUME.
* A row of a PRIMING or ARMED buffer is open only during a line read and the
  9 cycles after it.
* A COMPLETE buffer has no open row, because its last frames were committed
  after every row was closed and nothing reads it.

The row is open for the outage plus at most 452 cycles before the stop, 1 µs
for ctrl to notice a stopped clock and the 12 restart cycles, about 5 µs in
all. An outage of 100 µs or less therefore stays inside the tRAS maximum and
changes nothing.


Board bring-up
--------------

The bring-up registers (``bringup_regs``) are a register bus slave of their
own in the ctrl domain. They give you four aids for a new board: the revision
of the image, a board test of each SDRAM channel, a test pattern on the
modulator link and a movable receive delay on each RGMII port. Their
registers fill the page from 0x0100 to 0x01FF (Raster engine interface,
section Bring-up registers). A board test and the pattern start and stop
through ``COMMAND`` bits 7 to 10, so the control unit keeps them apart from
stripes (section Commands).

Revision
~~~~~~~~

``REVISION`` holds the first 32 bits of the commit from which the image was
built, that is its first eight hex digits read as a number. Bit 0 of
``REVISION_FLAGS`` is set when the working tree held uncommitted changes at
that moment. Both words come from one block RAM in the ctrl domain, which
gives its word one ctrl cycle after the address.

The revision enters the image at bitstream time and is not an input of
synthesis or of place and route. The netlist and every routed configuration
hold a fixed placeholder in that block RAM, which the floorplan places at
X51/Y82/EBR1. ``make bit`` then works on a copy of the committed seed's
configuration:

1. ``scripts/revision.py stamp`` reads the commit and the tree status, checks
   that the block RAM holds the placeholder, replaces it with the revision
   through ``ecpbram``, checks that the block now holds the revision, and
   packs the bitstream with ``ecppack``, which also writes the revision as
   the USERCODE.
2. ``scripts/revision.py check`` unpacks the bitstream and fails unless the
   block RAM and the USERCODE both hold the revision of the commit and the
   flag word holds 0 or 1.

A commit that changes no RTL, constraint or flow setting therefore keeps the
synthesis and place-and-route hashes of the commit before it, so ``make``
reuses their netlist and routing and only the bitstream is made again. You can check any bitstream against a commit with
``make bit-check BIT=<file> REV=<commit>``. An image that was never stamped,
and every simulation, reads the placeholder, ``REVISION`` 0x46AB8313 and
``REVISION_FLAGS`` 0, so a host must take that value as "not stamped".

SDRAM board test
~~~~~~~~~~~~~~~~

``SDRAM_TEST_A`` and ``SDRAM_TEST_B`` start a test of one channel's SDRAM and
its board connections. The test engine (``sdram_test``) sits in the channel
in the core domain. While it runs, its words pass through the head registers
of the stripe DMAs into the controller's write and read streams, so the
scheduler, refresh and the idle close work exactly as for stripe data. A test on one channel does not block a
test on the other, and the link test pattern can run at the same time.

The test overwrites the whole channel, so it is accepted only when each
buffer is FREE, BAD or COMPLETE and no ``OPEN`` or close drain is under way.
At the start the control unit sets every BAD or COMPLETE buffer to FREE,
because the test destroys its content and neither state otherwise ends
without an ``OPEN`` or an exposure. While a test runs, ``OPEN`` and ``ARM``
are refused with reason 9.

The four phases run in order, and each writes its words in the order given
and then reads them back in the same order:

=======================  =====  ================================================
Phase                    Code   Words
=======================  =====  ================================================
Data lines               0      68 items at word address 0, each three WRITEs
                                and one READ (table below)
Address and bank lines   1      not P(a) at a = 0 and at a = 2^i for i = 0 to
                                24, 26 words
Array with pattern       2      P(a) at every even word address a of the
                                channel and not P(a) at every odd one, 0 to
                                2^25 - 1
Array with inverse       3      the inverse of phase 2 at the same addresses
=======================  =====  ================================================

The code is the phase field of ``SDRAM_TEST_STATUS``. The word derived from
the address is

::

    P(a) = {a[6:0], a[24:0]} xor 0xA5C396E1

It carries the address in bits 24:0 and its low seven bits again in bits
31:25, so no two addresses give the same word and every data line carries
both levels. The array phases invert the word at every odd address, so that
consecutive words differ in 28 of the 32 lines on average (4 without the
inversion, counted over the first 2^20 addresses) and the data lines switch
about as often as with stripe data.

===========================  ===========  ============  ==============  ======================
Items of phase 0             First WRITE  Second WRITE  Masked in the   Word expected
                                                        second WRITE
===========================  ===========  ============  ==============  ======================
walking one, k = 0 to 31     not 2^k      2^k           no lane         2^k
walking zero, k = 0 to 31    2^k          not 2^k       no lane         not 2^k
byte mask, lane j = 0 to 3   0x3CA55AC3   0xC35AA53C    every lane      lane j of the second
                                                        but j           word, the other lanes
                                                                        of the first
===========================  ===========  ============  ==============  ======================

For example the item of lane 0 expects 0x3CA55A3C. Byte lane n is DQ 8n+7 to
8n with its DQM n, and a masked lane must keep its old value.

After its two WRITEs to word address 0, each item writes the inverse of its
expected word to word address 1, with no lane masked, and then reads word
address 0. The third WRITE leaves the inverse of the expected word on the DQ
lines just before the READ. A line that the SDRAM does not drive in the READ
therefore holds the inverse and fails in the first item, which covers an
open DQ line and a lane whose DQM is stuck high. A10 stuck high gives every
WRITE an auto-precharge, so the second and third WRITEs find the row closed
and the READ returns the first word, the inverse of the expected one, which
also fails in the first item.

The test stops at the first word that reads back wrong. The engine then
presents no more words, waits until every READ in flight has returned and
hands the streams back. ``SDRAM_TEST_STATUS`` shows the state and the phase
that failed, and the failing word's address, the word expected, the word
read and their difference stay in the bring-up registers until the next
start. A start clears them, and they stay zero after a pass, after which the
status reads 0x32 (phase 3, passed).

The difference word names the faulty line. In phase 0 every set bit is a DQ
line that is stuck, shorted or open, or lies in the lane of a DQM that does
not mask or never lets the lane through. A difference of 0xFFFFFFFF in
every item points to A0 stuck at either level, A10 stuck high or the CAS
latency. With A0 stuck, word addresses 0 and 1 share a location, so the third
WRITE of each item overwrites word 0 and phase 1 is never reached. In phase 1
a faulty address or bank line other than A0 makes two of the 26 words
share a location, and bits 24:0 of the difference are the address bits in
which the two words' addresses differ. A[p] carries word address bit p
(column, p up to 9) and bit 11 + p (row), BA0 carries bit 10 and BA1 bit 24.

The time of each phase comes from a simulation of the whole array at the
120 MHz core clock, the channel against the SDRAM model
(``tests/unit/sdram_test/full_array.sh``), counted from the start:

=======================  ============  =========
Phase                    Core cycles   Time
=======================  ============  =========
Data lines               2,112         17.6 µs
Address and bank lines   410           3.4 µs
Array with pattern       69,862,255    0.582 s
Array with inverse       69,862,260    0.582 s
Whole test               139,727,038   1.164 s
=======================  ============  =========

Each array phase moves 2 x 2^25 words at 1.041 cycles a word. The 4.1 % above
one word per cycle is refresh, one REFRESH about every 425 cycles at about
17 cycles each for the close, tRP, tRFC and the new ACTIVE. Page changes cost
nothing, because the next bank is opened ahead of the stream. The commands
of the controller do not depend on the SDRAM, so a clean board should take
the same number of cycles to within one refresh. A refresh falls inside the
data line or address line phase or not, depending on the refresh timer when
the test starts, so those phase times vary by up to about 25 cycles (2,136
and 404 cycles were also seen). The test has not yet run on a board.

A phase 0 failure with the word of another item points to the CAS latency
in the mode register (A4 to A6) rather than to the DQ lines.

Link test pattern
~~~~~~~~~~~~~~~~~

The modulator link can send a test pattern in place of lines, so that you can
check the modulator receiver's bit alignment, word alignment and bit error
rate without a stripe. ``PATTERN_START`` starts the pattern that
``MOD_PATTERN`` bits 1:0 select, and ``PATTERN_STOP`` returns the pairs to
idle. ``mod_link`` makes the pattern in the core domain and writes it into the
serializer word register that otherwise holds the line words, so the line
path and its latency are unchanged while no pattern runs.

Every pair sends four bits per core cycle. Bit b[4c + t] of a pair leaves at
bit time t of pattern cycle c, on D\ *t* of its ODDRX2F, so b[0] leaves first.
Pairs 0 to 3 are the data pairs and pair 4 is the frame pair.

======  =========  ==========================================  ======================
Select  Pattern    Rule                                        First bits
======  =========  ==========================================  ======================
0       PRBS-7     b[n] = b[n-6] xor b[n-7] for n >= 7         seed bits 0 to 6
                   (x^7 + x^6 + 1)
1       PRBS-31    b[n] = b[n-28] xor b[n-31] for n >= 31      seed bits 0 to 30
                   (x^31 + x^28 + 1)
2, 3    alignment  data pairs 1100 in every cycle, frame pair  1100, and 1111 on the
                   1111 in one cycle of 16 and 0000 in the     frame pair
                   others
======  =========  ==========================================  ======================

Pair 0 starts from all ones, and pair k starts k fifths of a period further
along the same sequence, 25k bits for PRBS-7 and 429,496,729k bits for
PRBS-31, so any two pairs are at least 25 bits (PRBS-7) or 429,496,729 bits
(PRBS-31) apart in it. ``scripts/prbs_seeds.py`` computes the seeds and the
check values below, and with ``--check`` compares them with ``mod_link`` and
with these tables.

==========  ===========  ============
Pair        PRBS-7 seed  PRBS-31 seed
==========  ===========  ============
data 0      0x7F         0x7FFFFFFF
data 1      0x45         0x1FCD80A0
data 2      0x4A         0x3FFF3467
data 3      0x32         0x7C0C0BEF
frame (4)   0x4B         0x7129C446
==========  ===========  ============

The bits below are given in send order, b[0] first, and serve as check
values for the receiver. Because b[0] to b[30] of PRBS-31 are the seed
itself, the last column gives the first bits that the generator computes.

==========  ================  ================  =================
Pair        PRBS-7 b[0..15]   PRBS-31 b[0..15]  PRBS-31 b[31..46]
==========  ================  ================  =================
data 0      1111111000000100  1111111111111111  0000000000000000
data 1      1010001111001000  0000010100000001  0010110100001100
data 2      0101001111101000  1110011000101100  1101011101001011
data 3      0100110110101101  1111011111010000  0100100101010001
frame (4)   1101001011101110  0110001000100011  0111001100111111
==========  ================  ================  =================

A receiver checks a PRBS by loading the first 7 or 31 bits of a pair into its
own generator, running it free and comparing every later bit, so one flipped
bit counts as one error. It should compare that first load with the pair's
seed and count a mismatch as a seed error, which also finds swapped pairs,
and load again after 8 errors within 64 bits and count the relock, because a
gearbox reset stops the serializers while the generator goes on and the bits
of that time are lost. The receiver model of the
testbench works this way. Because the pairs lie far apart in the sequence,
a pair that arrives on another pair's receiver fails the seed compare even
with a slip of a few bits. In the alignment pattern the first cycle is the
frame pair's 1111 cycle, so the receiver sees a rising frame edge at the
start and then every 16 core cycles. The data pairs give the bit alignment
from their transitions and the nibble boundary from their shape.

The control path passes the start and the select to the core as one word,
and the select is taken only at the start. A ``MOD_PATTERN`` write while the
pattern runs changes the register but not the running pattern. In the core
the link answers the new level of the start within one cycle:

==============================================  ==========================================
Event                                           After the core edge that first samples
                                                the start or the stop
==============================================  ==========================================
first pattern nibble at the serializer inputs   1 core cycle
first pattern bit leaves the pins               20.8 ns, 2 core cycles and 1 edge-clock
                                                period
idle (0000 on every pair) at the serializer     1 core cycle
inputs after a stop
pins idle after a stop                          20.8 ns, 2 core cycles and 1 edge-clock
                                                period
==============================================  ==========================================

``MOD_PATTERN`` bit 8 is set from the start until the stop has taken effect,
that is until the core holds the word without the pattern and the link no
longer shows it active. The shutter enable is held low while the bit is set,
through the same path as ``TEST`` bit 0. The pattern takes the serializer
inputs ahead of the line words. No line can be lost to it, because
``PATTERN_START`` is refused while a stripe is armed or exposed and ``ARM``
is refused while a pattern runs.

Receive delay
~~~~~~~~~~~~~

Every RXD and RX_CTL input passes a DELAYF on its way to its IDDRX1F. The
delay starts at the ``SCLK_CENTERED`` setting, for which nextpnr writes 39
taps, and you can move it one tap at a time while the port runs. The five
cells of a port share one LOADN, one MOVE and one DIRECTION, so they always
hold the same setting, and the port reports the OR of their five CFLAG
outputs. A controller per port (``rx_delay_ctl``) drives these inputs from
registers in the ctrl domain, in whole ctrl cycles:

=============  ===============================================  =============
Phase          Action                                           Length
=============  ===============================================  =============
setup          DIRECTION set (0 adds delay, 1 removes it),      2 cycles
               MOVE low                                         (33.3 ns)
pulse          MOVE high, the delay steps as MOVE falls         2 cycles
                                                                (33.3 ns)
settle         MOVE low, DIRECTION held, CFLAG passes a         4 cycles
               two-register synchronizer                        (66.7 ns)
reload         LOADN low, the cells return to 39 taps           2 cycles
                                                                (33.3 ns)
reload settle  LOADN high, CFLAG clears                         4 cycles
                                                                (66.7 ns)
=============  ===============================================  =============

A step runs setup, pulse and settle, and a reload runs reload and reload
settle. ``RX_DELAY_A`` and ``RX_DELAY_B`` show the port busy for 8 ctrl
cycles after a step and 6 after a reload, from the cycle after the write
acts, and the position and the end flag change as busy falls. DIRECTION
therefore changes only after MOVE has been low for 4 cycles, MOVE stays low
for at least 6 cycles between two pulses, and CFLAG must settle within
2 cycles of the fall of MOVE to be seen at the step that caused it.

The order of these signals follows the ECP5 and ECP5-5G High-Speed I/O
Interface technical note (section Input/Output DELAY). Its figures for the
DIRECTION setup, the MOVE pulse width and the LOADN pulse were not found,
so every phase is made a whole ctrl cycle or more, and the testbench model
assumes 10 ns for each. The tap size is not given here either.

The DELAYF setting is taken as a 7-bit count from 0 to 127 taps, so from the
default you can step 88 times later and 39 times earlier. The controller
keeps the position within +88 and -39 by itself. A step that reaches either
of them sets the end flag, and so does a step after which CFLAG is seen. A
step towards an end already reached, or one from +88 later or from -39
earlier, runs the same phases without a MOVE pulse, so the position does not
change and the end flag is set. The flag stays set until a step the other
way or a reload. No MOVE pulse is ever given past the range, so the position
and the delay agree whichever step CFLAG rises on. ``RX_DELAY`` bit 12 shows
the CFLAG that the last step saw, so that a board sweep can tell whether
CFLAG rises on the step that reaches an end or only on one that tries to
pass it.

Return guard
''''''''''''

A step that leaves the delay outside the receive window would also cut off
the register write that steps it back, when the sweep runs over the port
itself. Each port therefore has a return guard. A step arms it and starts
its timer, and a frame that passes its FCS on the port disarms it. Once the
timer has run 2^26 ctrl cycles (1.118 s) with the guard armed and at least
one frame on the port has failed its FCS since the step, the controller
reloads the default as a reload command does. It then sets the return flag
(``RX_DELAY`` bit 10), which stays set until the next write to that
register. A port that receives no frames at all is never returned, and a
sweep that steps at least once every 1.118 s is never cut short, because
every step starts the timer again. A frame that fails its FCS after the
timer has run out, while the guard is still armed, returns the port at
once. A reload disarms the guard, and a ctrl
reset clears the guard and the flag. A step or reload command that arrives
in the cycle in which the timer ends is carried out instead of the return.

==============================  ==============================================
Event on the port               Effect on the guard
==============================  ==============================================
step (moved or at an end)       armed, timer from 0, no failed frame seen
frame passes its FCS            disarmed
frame fails its FCS             failed frame seen, while armed
timer at 2^26 cycles, armed,    reload of the default, return flag set,
failed frame seen               disarmed
reload command                  disarmed
==============================  ==============================================

A frame passes its FCS when the link's receiver reports it accepted or
dropped for any reason but ``DROP_FCS``, so register frames and stripe
frames dropped as unqualified, without a stripe, ahead or behind all count.
The events reach the guard two ctrl cycles after they leave the link's event
crossing, the cycle in which the link's counters take them.

A move shifts the sampling point of RXD and RX_CTL by one tap at any moment
of a frame, so a byte or the end of a frame can be taken wrongly. The
receiver checks the FCS over the whole frame before any of it takes effect.
A frame with a corrupted byte fails the CRC-32, and one that RX_CTL cuts
short fails the length or FCS check. Either is dropped and counted in
``DROP_FCS``, and a tail left without a start-of-frame delimiter counts in
``DROP_FCS`` on a qualified port and in ``DROP_UNQUAL`` on an unqualified
one. A lost stripe data frame is then a gap for the sequence rule, and the
host resends it from RESUME as after any other drop. A sweep therefore costs
frames but never writes a wrong word.

To find the receive window of a port, reload the delay, step 39 times
earlier, then step later through the whole range while the host sends known
frames, and read ``DROP_FCS`` after each step. Send the register writes of
the sweep over the other port's link, and make at least one step every
1.118 s, or the return guard reloads the default at a setting outside the
window. Once a port's delay leaves its window, register frames on that port
fail their FCS, the write that would step back included. With only one port
qualified, the return guard brings the port back to its default 1.118 s
after the last step, and the return flag then tells the host why the
position reads 0. Leave the port in the middle of the range of clean
settings and send one frame over it within 1.118 s of the last step. If
that range does not include position 0, the ``SCLK_CENTERED`` default does
not fit the board. Note at which step bit 12 of ``RX_DELAY`` first reads 1
in each direction, which confirms the range of 39 and 88 steps and the
meaning of CFLAG. The sweep has not yet been run on a board.

Resets of the bring-up logic
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ctrl side of the bring-up registers runs on a ctrl reset copy of its own
(``CTRL_BRINGUP``). The core side of each channel's crossings and the
channel's test engine run on that channel's core reset copy, and the pattern
crossing and generator on the modulator link's copy. The supervisor holds
the core in reset during a ctrl reset, so a ctrl reset also applies the core
column below.

==================================  ===============================  ====================================
Item                                ctrl reset                       Core reset
==================================  ===============================  ====================================
``SDRAM_TEST_STATUS``               0                                a running test ends in state 4
                                                                     (cut) with its phase kept,
                                                                     otherwise kept
``SDRAM_TEST_ADDRESS``,             0                                kept
``EXPECTED``, ``READ``, ``DIFFER``
test engine in the channel          as a core reset                  the test ends at once, the result
                                                                     returns to none and the streams go
                                                                     back to the DMAs
``MOD_PATTERN`` bits 1:0            0                                kept
``MOD_PATTERN`` bit 8               0                                0, the pattern stops and does not
                                                                     come back when the core restarts
pattern generator and serializer    as a core reset                  pairs idle at once, a new
word                                                                 ``PATTERN_START`` is needed
``RX_DELAY_A``, ``RX_DELAY_B``      position 0, not busy, end flag,  not affected
                                    CFLAG bit and return flag
                                    clear, guard disarmed, LOADN
                                    low for the whole reset
                                    (39 taps)
``REVISION``, ``REVISION_FLAGS``    from the image                   not affected
==================================  ===============================  ====================================

A core reset that the supervisor does not see, because it is too short, is
seen through the ctrl side of the channel's snapshot crossing, which is reset
with the core side. A run that the channel ends without a result also counts
as cut. The rx resets do not touch the receive delay. LOADN rises at the
first ctrl edge after the ctrl reset, which lasts at least two ctrl cycles,
so the cells always take their default, and a step cut by the reset is
overridden by the reload. The gearbox reset alone stops only the
serializers: the pins are low while it lasts, and the pattern goes on from
where the generator has got to once the serializers leave reset, so the bits
of that time are lost. A lock loss raises the core reset as well, and the
core column then applies.


Pins
----

Bank 8 carries no user signal, because every one of its balls has a
configuration function, so SDRAM B's address sits in banks 6 (A[6:0]) and 3
(A[12:7]). Each x16 SDRAM device has its own clock pin, both driven alike. The
engine uses 166 of the 205 user I/O balls for 160 port bits, because each of
the six LVDS pairs takes a second ball (Pin and bank plan).

Derivations
-----------

================================  ============================================
Figure                            Derivation
================================  ============================================
Line time                         256 core cycles at 120 MHz = 2.133 µs
Output rate                       16 lanes x 120 MHz = 1.92 Gpix/s
Link payload                      1,468 of 1,538 byte times of 8 ns =
                                  954.5 Mb/s
Lines received per link           954.5 Mb/s / 2,176 bits = 438,650 lines/s
Stripe of 240,000 lines           received in 547.1 ms, exposed in 512.0 ms,
                                  so stripes back to back need at least 35.1 ms
                                  between exposures (an assumed stage
                                  turnaround)
SDRAM write time per channel      954.5 Mb/s / 32 bits / 120 MHz = 24.9 %
SDRAM read time per channel       68 words per 256 cycles = 26.6 %
SDRAM read rate per channel       68 x 32 bits per 2.133 µs = 1.02 Gb/s,
                                  against the 1.44 Gb/s of the requirements,
                                  which count the eight lanes' 12-word
                                  windows (8 x 12 = 96 words a line)
Refresh                           8,192 rows per 32 ms = one per 468 cycles
Buffer capacity                   240,000 x 68 = 16,320,000 of 16,777,216
                                  words
Fit time                          each zone scans the whole table, 16 x 16
                                  zones of 1,024 fiducials take 509,863 ctrl
                                  cycles (8.5 ms) and 20 x 20 take 736,377
                                  (12.3 ms), between panels
================================  ============================================

An accepted fit of Z zones over F fiducials takes 21 + Z (F + 542) + 28 M + E
ctrl cycles at these grid sizes (20 in place of 21 for a small pitch product),
where M is the sum of every zone's members and E counts the multiplies whose B
operand has 18 bits or more. The 542 cycles of a zone contain the solve (532,
with six divides of a fixed 40 cycles), and each member adds 28 for its two
residual groups. E depends on the data, because a multiply whose B operand
(Suv, Su, Sv, Svx or Svy of the zone) needs a second 18-bit digit takes one
cycle more, so panels of the same size differ by a few hundred cycles. The
panels above have M = 3,844 and give E = 1,314 and 2,324. The fit unit suite's
panels (509,807 and 736,287 cycles) and the top-level ``grid16`` and
``grid20`` cases (510,086 and 736,384) differ only in E.


Verification
------------

The reference model (Reference model) performs the fit, the blend and the
remap in the arithmetic above. Its own acceptance is measured on generated
panels with held-out check points that the fit never sees.

The engine displacement at panel position P is the per-pixel d (2^-8 px,
before rounding) computed for the stripe, lane and pixel covering P. The error
per axis is d/256 minus the true displacement D(P) = W^-1(P) - P of the
generated warp W. A check point lands when both axes are within 0.5 px, and at
least 95 % of a run's held-out points must land. Points of a rejected panel
count as not landed. The seam step of two neighbouring pixels (in x or y) that
straddle a zone boundary or lie in a seam band is the change in d/256 minus the
change in D, per axis, and no seam step may exceed 0.25 px.

Acceptance runs use 20 seeded panels of 60,000 px square per grid (16 by 16
and 20 by 20), 1,024 fiducials, 0.1 px rms noise, half-pitch margins, B = 64
and ``RESID_LIMIT`` of 256 (1.0 px). The residual limit allows 0.5 px for noise
(five standard deviations) and 0.5 px for the affine misfit inside a grown
zone. At 0.5 px, half of the fan-out panels of the 16 by 16 run would be
rejected although every one of them lands, so 256 is also the reset value.
