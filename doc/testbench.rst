Testbench
=========

The top-level testbench surrounds the FPGA with models of the parts on the
board: two RGMII PHYs, two SDR SDRAMs, the modulator receiver and an encoder
trigger source. The models live in ``sim/models`` and are written from the
specification alone, so they check the RTL rather than repeat it. They are
SystemVerilog for Verilator 5.046 with ``--timing`` and use ``timescale
1ns/1ps``, so every time below is in ns unless a unit is given.

Every model counts its own violations. Each violation prints one line with the
simulation time, the instance name and the check (for example ``[100237.185 ns]
ERROR sdram_a tRCD: READ bank 0 after ACTIVE 8.334 ns, minimum 20.000 ns``). A
check prints its first ``MAX_MESSAGES`` violations and then only counts. Every
model has the same three calls for the testbench:

=========================  ====================================================
Call                       Use
=========================  ====================================================
``error_count()``          total of all checks, which must be zero at the end
``violation_count(name)``  count of one check, by the name in its table
``report()``               prints the counts and the traffic statistics
=========================  ====================================================

A run passes only when every model's ``error_count()`` is zero. Note that a
model never stops the simulation by itself, so the testbench must read the
counts before ``$finish``.


RGMII PHY model
---------------

``rgmii_phy_model`` acts as one PHY of the RTL8211F family. It sends frames to
the FPGA on RXC, RX_CTL and RXD, collects the frames that the FPGA sends on
TXC, TX_CTL and TXD, and answers clause 22 MDIO. By default it is strapped as
in the raw recorder reference, section Ethernet hardware, with the receive
delay enabled and the transmit delay disabled. Both delays can be strapped
otherwise and changed over MDIO, and they act on the pins as described below.

=============  =========  =====================================================
Port           Direction  Function
=============  =========  =====================================================
``reset_n``    in         PHY reset, active low
``rxc``        out        receive clock
``rx_ctl``     out        RX_DV on the rising edge, RX_DV xor RX_ER on the
                          falling edge
``rxd``        out        receive data, bits 3:0 on the rising edge and 7:4 on
                          the falling edge at 1000 Mb/s
``txc``        in         transmit clock as it arrives at the PHY
``tx_ctl``     in         TX_EN on the rising edge, TX_EN xor TX_ER on the
                          falling edge
``txd``        in         transmit data
``mdc``        in         management clock
``mdio``       inout      management data, open drain with a pull-up in the
                          testbench
=============  =========  =====================================================

================  =======  ====================================================
Parameter         Default  Meaning
================  =======  ====================================================
``NAME``          phy      instance name in messages
``PHY_ADDRESS``   2        MDIO address at start
``RX_SKEW``       2.0      delay from an RXD or RX_CTL change to the RXC edge
``RX_SETUP``      0.52     minimum RXD and RX_CTL setup to an RXC edge that the
                           FPGA needs (Pin and bank plan, Interface timing)
``RX_HOLD``       0.52     minimum RXD and RX_CTL hold after an RXC edge that
                           the FPGA needs
``TX_SETUP``      1.0      minimum TXD and TX_CTL setup to a TXC edge (assumed)
``TX_HOLD``       1.0      minimum TXD and TX_CTL hold after a TXC edge
                           (assumed)
``TX_DELAY``      2.0      delay from a TXC edge to the sampling edge while the
                           transmit delay is on
``MDIO_DELAY``    20.0     delay from the MDC rising edge to the PHY's MDIO
                           output
``MAX_MESSAGES``  10       messages printed per check
================  =======  ====================================================

Receive
~~~~~~~

RXC runs at 125 MHz at 1000 Mb/s. The receive delay is modelled by changing
RXD and RX_CTL ``RX_SKEW`` before every RXC edge, so each edge sits in the
middle of a 4 ns data eye. While the receive delay bit is off, RXC moves
together with RXD and RX_CTL, so the ``rx setup`` check fires on every frame
that the model sends. Frames leave the queue in order with ``gap_bytes``
idle byte times between them, where values below 12 act as 12. Idle is RX_CTL low with
RXD zero. At 100 Mb/s RXC runs at 25 MHz and each byte takes two clocks, low
nibble first, with the nibble held across both edges and RX_CTL still carrying
RX_DV and RX_DV xor RX_ER. Speed code 0 runs RXC at 2.5 MHz with the same
rules, but it is not tested.

The clock frequency is the nominal one scaled by (1 + ppm / 10^6), where ppm is
``offset_ppm`` plus a triangle wave of amplitude ``drift_ppm`` and period
``drift_period``. Edge times are accumulated in real numbers, so an offset far
below the 1 ps time step still shows in the mean period.

No frame is sent while the link is down or ``reset_n`` is low. A frame on the
wire when the link drops or the reset is asserted is cut and counted as cut.
Frames queued meanwhile wait. RXC stops low while ``reset_n`` is low.

Transmit
~~~~~~~~

The FPGA makes the transmit clock shift, so TXC must arrive a quarter cycle
after the data changes. The model checks the setup and hold of TXD and TX_CTL
against both TXC edges at its pins while it is out of reset. While the
transmit delay bit is on, the model samples ``TX_DELAY`` after each TXC edge,
and the checks and the capture below use that sampling edge instead. An FPGA
that shifts TXC itself then violates both checks. It samples the low
nibble and TX_EN on the rising edge and the high nibble on the falling edge (at
100 Mb/s one nibble on each rising edge). A frame ends when TX_EN falls. The
model finds the SFD, checks the preamble, the length, the FCS, TX_ER and the gap
before the frame, and queues the bytes from destination address to FCS with a
good flag.

Management
~~~~~~~~~~

The model answers clause 22 frames addressed to ``phy_address`` after a
preamble of at least 32 ones. In a read it releases MDIO for the first
turnaround bit, drives 0 for the second and then 16 data bits, each
``MDIO_DELAY`` after the MDC rising edge. A write needs the turnaround 10. No
frame is answered while ``reset_n`` is low, and reset returns every register and
the page to its default. The two delay registers take their delay bits from the
straps at every edge of ``reset_n``, so a strap set during the reset applies at
its release. A soft reset through register 0 bit 15 keeps them.

=======  ========  ========  ==================================================
Page     Register  Reset     Content
=======  ========  ========  ==================================================
any      0x1f      0x0000    page select
0        0x00      0x1140    control, bit 15 self-clearing reset
0        0x01      --        status: bit 2 link (latched low until read), bit 5
                             autonegotiation complete, abilities 0x7909
0xa43    0x1a      --        PHYSR: bit 2 link, bit 3 full duplex, bits 5:4
                             speed (2 is 1000, 1 is 100, 0 is 10 Mb/s)
0xd08    0x11      0x5a25    transmit delay in bit 8, set by the strap, other
                             bits stored as written
0xd08    0x15      0xc3d4    receive delay in bit 3, set by the strap, other
                             bits stored as written
others   others    0x0000    stored as written
=======  ========  ========  ==================================================

The reset values of the two delay registers are given without their delay
bits. The other bits are set so that a read-modify-write that loses a bit
changes the register, and a write that changes any bit but the delay bit
fires the ``delay write`` check. While ``delay_writes`` is 0 the model
ignores writes to both registers but still checks and logs them.

Every complete frame on the bus is logged, including frames to another
address. An entry holds the time of the last data bit, the operation, the PHY
address, the page in force when the frame arrived (-1 for another address),
the register and the 16 data bits as they were on the bus. A read answers the
value of the moment at which the frame's header ends, which is 18 MDC periods
before the entry's time.

``power_cycle(down_time)`` makes the PHY reset itself while ``reset_n`` stays
high, as when the PHY loses its supply for a moment. Every register and the page return to
their reset values at once, the delay bits return to the straps, and a frame
on MDIO is dropped, so the model waits for the next preamble. The link goes
down for ``down_time`` and then returns to the state it had before. A frame on
the wire is cut, and queued frames wait for the link. The model counts the
power cycles and keeps the size of the MDIO log at each of them, so a
testbench can tell the frames before a power cycle from those after it.
``physr_at(time)`` gives PHYSR as it was at a past time, because the link can
change on its own during a power cycle.

The raw recorder reference, section Ethernet hardware, gives page 0xa43,
register 0x1a and the rule that only a 1000 Mb/s full-duplex link with link up
qualifies, but not the bit positions. The positions above are the ones used by
public PHY driver code for this PHY family. PHYSR answers only on page 0xa43,
so an MDIO sequence that forgets the page select reads zero.

Testbench interface
~~~~~~~~~~~~~~~~~~~

=========================================  ====================================
Task, function or variable                 Use
=========================================  ====================================
``set_link(up, speed_code, full_duplex)``  link state seen in PHYSR and on RXC
``set_clock(ppm, drift_ppm, period)``      RXC offset and triangle drift
``set_rx_skew(skew)``                      ``RX_SKEW`` for the rest of the run
``set_strap(rx_delay, tx_delay)``          delay straps for the next reset, 1
                                           and 0 by default
``set_delay_writes(accept)``               0 to ignore writes to the delay
                                           registers
``rx_delay()``, ``tx_delay()``             delay bits that the model holds now
``mdio_log_size()``,                       number of logged frames and one
``mdio_log_text(index)``                   entry as text
``mdio_log_time``, ``mdio_log_write``,     log entries, one queue per field
``mdio_log_address``, ``mdio_log_page``,
``mdio_log_register``, ``mdio_log_data``
``clear_mdio_log()``                       empty the log
``power_cycle(down_time)``                 reset the PHY without ``reset_n``
                                           and hold its link down for
                                           ``down_time``
``power_cycles``, ``power_cycle_entries``  power cycles so far, and the log
``power_cycle_times``                      size and time of each
``physr()``, ``physr_at(time)``            PHYSR now and at a past time
``send_frame(bytes)``                      queue a frame given from destination
                                           address to FCS as a byte array, the
                                           model adds the preamble and SFD
``load_hex(filename)``                     queue the frames of a wire-byte file
``last_frame_id()``                        id of the last frame queued, ids
                                           count from 0
``corrupt_byte(id, position, mask)``       XOR a byte of a queued frame
``error_byte(id, position)``               assert RX_ER during a byte
``stop_rxc(id, position, idle, time)``     send ``idle`` idle bytes and stop
                                           RXC low for ``time``, before
                                           byte ``position`` of a frame (which
                                           cuts it) or after the whole frame,
                                           and start the next frame at the
                                           first edge after the stop
``rxc_stops``, ``rxc_stop_times``          stops so far and their times
``drop_frame(id)``                         remove a queued frame from the wire
``receive_frame(bytes, good)``             wait for the next frame from the
                                           FPGA, from destination address to
                                           FCS
``phy_address``, ``gap_bytes``             MDIO address and idle bytes
``frames_sent``, ``frames_dropped``,       receive statistics
``frames_cut``
``last_started_id``, ``last_start_time``   id of the last frame started on the
                                           wire and the time of its first byte
``last_sent_id``, ``last_sent_time``       id of the last frame sent whole and
                                           the time at which its last byte
                                           ended
``frames_received``, ``frames_bad``        transmit statistics
``mdio_reads``, ``mdio_writes``            answered MDIO frames
=========================================  ====================================

Byte positions count from the first destination address byte, so positions -8
to -1 are the preamble and SFD. A wire-byte file
holds one frame a line as hex bytes, with spaces or colons allowed between
bytes and ``#`` starting a comment. Each line must begin with the preamble and
SFD (``55 55 55 55 55 55 55 d5``), and it is sent exactly as written. Two
models on one MDIO bus with different addresses (the RTL uses 1 and 2) answer
only their own frames.

================  =============================================================
Check             Fires when
================  =============================================================
``tx setup``      TXD or TX_CTL changes less than ``TX_SETUP`` before a TXC edge
``tx hold``       TXD or TX_CTL changes less than ``TX_HOLD`` after a TXC edge
``rx setup``      RXD or RX_CTL changes less than ``RX_SETUP`` before an RXC edge
``rx hold``       RXD or RX_CTL changes less than ``RX_HOLD`` after an RXC edge
``tx preamble``   a frame does not start with exactly seven 0x55 and 0xD5
``tx fcs``        the FCS is wrong
``tx short``      a frame is shorter than 64 bytes
``tx gap``        fewer than 12 (or ``gap_bytes``) idle bytes precede a frame
``tx error``      TX_ER is asserted during a frame
``tx nibble``     a frame at 100 Mb/s ends on an odd nibble
``mdio frame``    a frame has bad start or operation bits, or a write has a bad
                  turnaround
``delay write``   a write to page 0xd08 register 0x11 or 0x15 changes a bit
                  other than the delay bit
``hex file``      a wire-byte file is missing or a line is not valid
================  =============================================================


SDRAM model
-----------

``sdram_model`` is one 32-bit SDR SDRAM of 4 banks by 8,192 rows by 1,024
columns with sparse storage. It decodes a command on every rising clock edge
with CKE high and CS# low. Its timing figures are assumed for a 133 MHz-grade
CL3 SDR SDRAM and can each be overridden.

=================  =========  =================================================
Port               Direction  Function
=================  =========  =================================================
``clk``            in         clock at the SDRAM pin
``cke``, ``cs_n``  in         clock enable, chip select
``ras_n``,         in         command
``cas_n``,
``we_n``
``ba``, ``a``      in         bank and address, 2 and 13 bits
``dqm``            in         byte masks, latency 0 for writes and 2 for reads
``dq``             inout      data
``fpga_dq_oe``     in         the FPGA's DQ output enable for each byte lane,
                              used only by the contention check
=================  =========  =================================================

=====================  ==========  ============================================
Parameter              Default     Meaning (all figures assumed)
=====================  ==========  ============================================
``T_SETUP``            1.5         command, address, DQM and write data setup
``T_HOLD``             0.8         hold of the same signals
``T_AC_CL3``           5.4         read access time from the clock at CL3
``T_AC_CL2``           6.0         read access time at CL2
``T_OH``               2.7         read data hold after the next edge
``T_LZ``               1.0         output on after the edge of the first beat
``T_RCD``              20.0        ACTIVE to READ or WRITE
``T_RP``               20.0        PRECHARGE to ACTIVE, REFRESH or LOAD MODE
``T_RAS``              44.0        ACTIVE to PRECHARGE
``T_RAS_MAX``          120,000     longest time a row may stay open
``T_RC``               66.0        ACTIVE to ACTIVE in one bank
``T_WR``               15.0        last write data to PRECHARGE
``T_RRD``              15.0        ACTIVE to ACTIVE in another bank
``T_RFC``              66.0        REFRESH to any command
``T_MRD_CYCLES``       2           LOAD MODE to any command, in clocks
``T_POWERUP``          100,000     wait from the first clock edge
``INIT_REFRESHES``     2           REFRESH commands before LOAD MODE
``T_REFRESH_WINDOW``   64 ms       longest time between refreshes of a row
``FILL_WORD``          0x5A5AA5A5  value of a word never written
``MAX_MESSAGES``       10          messages printed per check
=====================  ==========  ============================================

Commands
~~~~~~~~

The model executes ACTIVE, READ and WRITE with or without auto precharge,
BURST TERMINATE, PRECHARGE of one bank or all, REFRESH and LOAD MODE. The mode
register sets burst lengths 1, 2, 4, 8 or full page with sequential order, CAS
latency 2 or 3, and single-location writes. A full-page burst wraps within its
row until it is terminated. CKE is taken at the same edge as the command, and a
command with CKE low is ignored, because power-down and self refresh are not
modelled. A READ, WRITE, BURST TERMINATE or PRECHARGE of the
bank in a burst cuts the burst as in a datasheet, and a WRITE cuts read beats
that have not yet started.

A read beat starts driving ``T_LZ`` after its launch edge (CL - 1 edges after
the READ) when the bus was idle, or ``T_OH`` after it when a beat was already
on the bus. It is unknown until ``T_AC`` and valid until ``T_OH`` after the
next edge. Verilator has no unknown value, so the model drives a random word
in that window, and a read captured too early or too late shows up as wrong
data.

Refresh
~~~~~~~

Each REFRESH refreshes the row named by an internal counter in all four banks,
and the counter then moves to the next of the 8,192 rows. The age of a row is
the time since its last REFRESH, or since power-up before the first. Only
REFRESH counts, not an ACTIVE, so a controller that relies on row activity to
keep data is caught.

When an ACTIVE finds its row older than ``T_REFRESH_WINDOW``, or a REFRESH
arrives for a row older than that, every stored word of the row in that bank
(or in all banks, for a REFRESH) is inverted and marked lost. Reading a lost
word fires ``unrefreshed read`` once for its row and returns the inverted
data, so a long outage shows up as a data error as well as a message. A full
write of the word makes it valid again.

Memory access
~~~~~~~~~~~~~

``peek(address)`` and ``poke(address, data)`` read and write one word by the
25-bit word address of the specification's SDRAM layout, with bank
{A[24], A[10]}, row A[23:11] and column A[9:0]. They take no time and run no
check. The counters ``reads``, ``writes``, ``refreshes`` and
``unwritten_reads`` count bus traffic. ``watch_read(address)`` names one word,
and ``watch_time`` then holds the time of its latest read at the pins (-1 until
it is read).

Checks
~~~~~~

====================  =========================================================
Check                 Fires when
====================  =========================================================
``setup``, ``hold``   command, address or DQM changes within ``T_SETUP`` before
                      or ``T_HOLD`` after a rising edge
``dq setup``,         write data changes within ``T_SETUP`` before or
``dq hold``           ``T_HOLD`` after an edge that captures it
``tRCD``, ``tRP``,    the interval of that name is shorter than its parameter
``tRAS``, ``tRC``,
``tWR``, ``tRRD``,
``tRFC``, ``tMRD``
``tRAS max``          a row stays open longer than ``T_RAS_MAX``
``init``              a command comes before the power-up wait, or the order
                      PRECHARGE ALL, ``INIT_REFRESHES`` REFRESH, LOAD MODE is
                      broken, or READ or WRITE comes before LOAD MODE
``bank state``        READ or WRITE to a bank without an open row, ACTIVE to
                      an open bank, REFRESH or LOAD MODE with a bank open, a
                      command to a bank in auto precharge, or CKE low during a
                      burst
``mode``              a reserved or unmodelled mode register value
``refresh late``      a REFRESH reaches a row older than ``T_REFRESH_WINDOW``
``unrefreshed read``  a READ returns a word lost for want of refresh
``dq contention``     the SDRAM and the FPGA drive a byte lane together
====================  =========================================================

Contention is found two ways. The model compares ``fpga_dq_oe`` with its own
enables, and at every falling clock edge it compares the bus with the value it
drives. Connect ``fpga_dq_oe`` to the FPGA's DQ output enable, because
Verilator resolves two drivers on one net without an unknown value and the
value compare then misses a clash in which the FPGA drives the same bits.


Board faults
~~~~~~~~~~~~

The model can carry one board fault, so that a testbench can show that the
SDRAM board test finds it. The parameters below choose the fault, and a
plusarg that starts with the instance's ``NAME`` overrides each of them at run
time, so one build serves every case (``+sdram_fault=dq_short
+sdram_fault_line=3`` for an instance named ``sdram``). Without a fault the
model behaves as before. A fault name or line outside the tables stops the
simulation with ``$fatal``, so a misspelt fault never runs as a clean board.

===============  =========================  =======  =============================================
Parameter        Plusarg                    Default  Meaning
===============  =========================  =======  =============================================
``FAULT``        ``+NAME_fault=s``          none     fault name from the table below
``FAULT_LINE``   ``+NAME_fault_line=n``     0        DQ bit, address pin, bank pin or DQM lane
``FAULT_OTHER``  ``+NAME_fault_other=n``    0        second line of a short
``FAULT_LEVEL``  ``+NAME_fault_level=n``    0        level at which an open address pin is seen
``FULL_SIZE``    none                       0        flat store of all 2^25 words
===============  =========================  =======  =============================================

==================  ==========================  ==============================================
Fault               Lines                       Model
==================  ==========================  ==============================================
``dq_stuck_0``      DQ[LINE]                    the line reads 0 in both directions, in the
                                                stored write data and in the read data
``dq_stuck_1``      DQ[LINE]                    the line reads 1 in both directions
``dq_short``        DQ[LINE], DQ[OTHER]         both lines carry the AND of the two driven
                                                values, in both directions
``address_open``    A[LINE]                     the SDRAM sees A[LINE] at ``FAULT_LEVEL`` on
                                                every command, LOAD MODE and the A10 of
                                                PRECHARGE included
``bank_short``      BA[LINE], A[OTHER]          both lines carry the AND of the two driven
                                                values on every command
``dqm_ignored``     DQM[LINE]                   the SDRAM sees DQM[LINE] low when it takes
                                                write data, so a masked WRITE still writes
                                                that lane, and read enables are unchanged
``dq_open``         DQ[LINE]                    the SDRAM takes the line in at
                                                ``FAULT_LEVEL`` and never drives it
``dqm_stuck_high``  DQM[LINE]                   every WRITE to the lane is masked, and in a
                                                READ the lane is not driven, two cycles
                                                after the DQM as for a real mask
``a10_stuck_high``  A10                         A10 reads high on every command, so rows get
                                                bit 10 and every READ and WRITE has an
                                                auto-precharge, and an access to the closed
                                                bank that follows counts as a bank state error
==================  ==========================  ==============================================

A DQ line that neither the FPGA nor the SDRAM drives keeps the last level
driven on it. The model records that level at each clock edge and drives it
back while both sides release the line, because Verilator does not resolve
drive strengths across modules, so a weak keeper cannot be used.

The AND is the case in which the driver of the low level wins. The channel
drives A11 and A12 low in column commands, so a ``bank_short`` on one of them
sends every READ and WRITE of a bank with that bank bit set to the bank with
the bit clear. The model then reports bank state errors as well, as a board
would misbehave.

``FULL_SIZE`` keeps every word in a flat array with one written flag per
word, 160 MB in all, because the associative store needs several times more
memory per word and cannot hold a whole channel. The full-size run of the
board test allocated 168 MB.


Modulator receiver model
------------------------

``modulator_rx`` receives the modulator link as the specification's Modulator
link section defines it. It samples the four data pairs and the frame pair
``SAMPLE_DELAY`` after each edge of the forwarded 240 MHz clock, so a bit is
taken in the middle of its 2.08 ns. The frame pair rising gives both the word
boundary and the line start. From there, the bit at time t of core cycle c on
data pair p is column 16c + 4t + p, and 1,024 bits make a line of 4,096
pixels.

=================================  =========  =================================
Port                               Direction  Function
=================================  =========  =================================
``clock_p``, ``clock_n``           in         forwarded clock pair
``data_p``, ``data_n``             in         data pairs 0 to 3
``frame_p``, ``frame_n``           in         frame pair
``shutter``                        in         shutter pin
``marker``                         in         event that starts a latency
                                              measurement, usually the trigger
``ready``                          out        modulator ready
=================================  =========  =================================

The negative sides are read only when ``check_pairs`` is set, so you can leave
them tied off.

=====================  =======  ===============================================
Parameter              Default  Meaning
=====================  =======  ===============================================
``SAMPLE_DELAY``       1.0      sampling point after each clock edge, below one
                                bit time
``MAX_SKEW``           0.4      largest offset of a data edge from a clock edge
``STRIPE_GAP_CYCLES``  512      a line start later than this many core cycles
                                after the last, with the shutter low in
                                between, opens a new stripe
``CHECK_PAIRS``        0        start value of ``check_pairs``
``READY_AT_START``     1        start value of ``ready``
``MAX_MESSAGES``       10       messages printed per check
=====================  =======  ===============================================

A line start within a stripe must come exactly 256 core cycles (1,024 bits)
after the previous one. A start counts as within the stripe when it comes less
than ``STRIPE_GAP_CYCLES`` after the previous start, or when the shutter stayed
high since it. Otherwise it opens a new stripe. An early start cuts the line
before it, which is then compared as received.

Each line is compared with the next expected line. You load expected lines with
``load_expected(filename)`` as hex text, one line of 1,024 digits per output
line with column 0 in the most significant bit of the first digit, which is
the format that the reference model writes. Files loaded one after another are
consumed in order across stripes. Call ``finish()`` at the end to flag expected
lines that never arrived.

=================================  ============================================
Task, function or variable         Use
=================================  ============================================
``load_expected(filename)``        append expected lines
``finish()``                       flag unconsumed expected lines
``set_ready(value)``               drive ``ready``
``compare_enable``                 compare lines (1 at start)
``check_pairs``                    check that each negative side mirrors its
                                   positive side
``lines``, ``stripes``,            lines and stripes received, line index in
``line_in_stripe``                 the current stripe
``mismatched_lines``,              lines that differed, and the line, first
``last_mismatch_line``,            column and pixel count of the last one
``last_mismatch_column``,
``last_mismatch_count``
``shutter_levels``                 per line: 1 shutter high throughout, 0 low
                                   throughout, 2 changed during the line
``line_start_times``               time of every line start
``latencies``                      time from each ``marker`` rising edge to the
                                   next frame pair rising edge
``last_line``                      pixels of the last line
=================================  ============================================

The trigger-to-first-pixel jitter is the spread of ``latencies``, which
``report()`` prints.

=====================  ========================================================
Check                  Fires when
=====================  ========================================================
``line mismatch``      a line differs from its expected line, with the line,
                       first differing column and count in the message
``unexpected line``    a line arrives with no expected line loaded
``missing line``       ``finish()`` finds expected lines left
``line spacing``       a line start within a stripe is not 256 core cycles after
                       the previous one
``word alignment``     the frame pair rises on a bit that follows a falling
                       clock edge
``frame pattern``      the frame pair is not 1111 in cycle 0 and 0 in the other
                       255 cycles of a line
``idle data``          a data pair is not zero between lines
``skew``               a data or frame edge lies more than ``MAX_SKEW`` from a
                       clock edge
``pair``               a negative side does not mirror its positive side
``bitmap file``        an expected-line file is missing or a line is not 1,024
                       hex digits
=====================  ========================================================


Link test patterns
~~~~~~~~~~~~~~~~~~

The receiver can check the link test patterns of the specification (section
Link test pattern) in place of lines. You call ``check_pattern(mode)`` while
the link is idle, with mode ``PATTERN_PRBS7`` (1), ``PATTERN_PRBS31`` (2) or
``PATTERN_ALIGNMENT`` (3). The first bit that rises from zero on any pair is
taken as bit 0 of the first pattern cycle, and it must follow a rising clock
edge. Every pair is then checked on its own, the frame pair as pair 4.

For a PRBS each pair loads its first 7 or 31 bits into its own generator and
compares them with the seed of that pair. The generator then runs free and
every later bit is compared with it, so one flipped bit counts as exactly one
error. A pair that sees ``RELOCK_ERRORS`` or more errors within 64 bits drops
its lock and loads its generator again from the bits that follow. A load of
all zeros is no PRBS state, so the pair keeps loading until it sees a one. A
relock does not repeat the seed check.

For the alignment pattern every data pair must send 1100 in every cycle, and
the frame pair 1111 in one cycle of 16 and 0000 in the others. The first 1111
cycle sets the phase, and frame pair bits before it are not counted.

``check_pattern(0)`` (``PATTERN_OFF``) returns to lines. The receiver first
drops bits until all five pairs have been zero for two core cycles, so the
end of a pattern never reaches the line checks. Line reception is the
default, and benches that never call ``check_pattern`` see no change.

=================  =======  ===================================================
Parameter          Default  Meaning
=================  =======  ===================================================
``RELOCK_ERRORS``  8        errors within 64 bits of one pair that make the
                            pair load its generator again
=================  =======  ===================================================

===========================  ==================================================
Task, function or variable   Use
===========================  ==================================================
``check_pattern(mode)``      check a pattern from the next first bit, or return
                             to lines (0), and clear the counters below
``flip_next_bit(pair)``      invert the next bit received on one pair (0 to 3,
                             4 the frame pair) before it is checked
``pattern_bits[pair]``       bits compared since the pair locked
``pattern_errors[pair]``     bits that differed
``seed_errors[pair]``        bits of the first load that differed from the
                             pair's seed
``relocks[pair]``            loads after too many errors
``pattern_error_total()``    sum of ``pattern_errors``
``pattern_report()``         one line per pair with the four counters
===========================  ==================================================

The check ``pattern`` fires when the first pattern bit follows a falling
clock edge or a pair starts off its seed. Bit errors are counted and not
flagged as violations, so a bench that plants them decides what to expect.
The first ``MAX_MESSAGES`` errors of each pair are printed.


Trigger source
--------------

``trigger_source`` drives the encoder trigger. ``fire(delay)`` gives a pulse of
``PULSE_WIDTH`` (100 ns by default) after a delay, and ``fire_random(earliest,
latest)`` places the pulse at a random 1 ps step in a window, so that over many
pulses the trigger falls everywhere within a core cycle. ``pulses`` and
``last_pulse`` record what was sent. Connect the trigger to the receiver's
``marker`` to measure the trigger-to-first-pixel latency.


DELAYF model
------------

The DELAYF model in ``sim/prim`` counts taps. LOADN low sets the default and
clears CFLAG, and MOVE is ignored while LOADN is low. Each MOVE pulse steps
one tap as MOVE falls, in the direction that DIRECTION has at that moment (0
adds delay, 1 removes it). The count holds at 0 and at 127. A step that ends
on the last tap in its direction (127 going up, 0 going down) sets CFLAG,
which stays set while further steps that way hold the count and clears on a
step the other way or on LOADN. Z follows A after the taps times 25 ps, so
the ``SCLK_CENTERED`` default of 39 taps gives 0.975 ns, where the DELAYG
model adds nothing.

=====================================  ================  =====================================
Parameter                              Default           Meaning
=====================================  ================  =====================================
``DEL_MODE``                           ``USER_DEFINED``  ``USER_DEFINED`` (default from
                                                         ``DEL_VALUE``) or ``SCLK_CENTERED``
                                                         (39 taps), any other mode stops the
                                                         simulation
``DEL_VALUE``                          0                 default taps for ``USER_DEFINED``,
                                                         0 to 127
``TAPS``                               128               taps in the line
``STEP``                               0.025             ns per tap
``MOVE_MIN_HIGH``, ``MOVE_MIN_LOW``    10.0              shortest MOVE high and low time,
                                                         assumed
``DIRECTION_SETUP``                    10.0              DIRECTION stable before MOVE rises,
                                                         assumed
``DIRECTION_HOLD``                     10.0              DIRECTION stable after MOVE falls,
                                                         assumed
``MAX_MESSAGES``                       10                violation messages printed
=====================================  ================  =====================================

A violation prints ``ERROR DELAYF <instance>: ...`` and counts in
``violations``. It fires on a MOVE high or low time below the minimum, on
DIRECTION changing within ``DIRECTION_SETUP`` before MOVE rises, while MOVE
is high or within ``DIRECTION_HOLD`` after it falls, and on MOVE or DIRECTION
unknown at a step. Benches can read ``taps``, ``default_taps``, ``moves``
(steps taken, held ones included), ``loads`` (falling edges of LOADN),
``violations`` and ``end_flag``.

The ports and parameters, the direction sense, the falling-edge step and
CFLAG at the ends follow the ECP5 and ECP5-5G High-Speed I/O Interface
technical note and the DELAYF cell of the Lattice ECP5 simulation library,
which also gives the 7-bit count and 25 ps a tap. The note's figures for the
MOVE pulse width and the DIRECTION setup and hold were not found, so the
model assumes 10 ns for each, which one ctrl cycle (16.7 ns) per phase meets.
They must be confirmed from the note or the data sheet before they count as
device figures.


Self-tests
----------

Run the self-tests from the repository root:

.. code-block:: sh

   tests/unit/models/run.sh

The script builds one Verilator testbench per model under ``build/models`` and
runs each test in its own process with ``+test=<name>``. It prints one line
per build and test and ends with ``N passed, N failed``. A test passes only
when its process exits cleanly and prints ``PASS <name>`` and no ``FAIL``
line, so a crash, a time-out or a missing tool counts as a failure. The script
finally compiles the PHY model, the receiver and the trigger source with
``iverilog -g2012`` and runs ``tb_icarus_smoke``, which passes one frame each
way through the PHY model and one line through the receiver. The SDRAM model
needs associative arrays, which Icarus does not support. You can name
testbenches on the command line (``tb_sdram``, ``tb_rgmii_phy``,
``tb_modulator_rx``, ``iverilog``) to run only those, and set ``MODELS_DIR`` to
run the tests against a modified copy of the models.

Each negative test provokes exactly one fault and expects exactly the listed
checks to fire and every other check to stay at zero.

===================  ==========================================================
Testbench            Tests
===================  ==========================================================
``tb_sdram``         bursts with write masks and wrap, read timing at tAC and
                     tOH, CL2 full page with burst terminate, peek and poke,
                     auto precharge, read masks, and one fault each for tRAS
                     max, tRCD, tRP, tRAS, tRC (with tRP, because tRC equals
                     tRAS plus tRP at legal values), tWR, tRRD, tRFC, tMRD,
                     power-up wait, init order, bank state, mode, setup, hold,
                     DQ setup, DQ hold and contention (by enable and by value),
                     and refresh kept within 64 ms, missed for 65 ms (data read
                     back inverted) and late
``tb_rgmii_phy``     frames and gap at 1000 Mb/s with the RXC skew measured,
                     +100 and -100 ppm, triangle drift, corrupt, drop and
                     RX_ER, link drop, 100 Mb/s, wire-byte file, transmit of
                     good frames at 1000 and 100 Mb/s, and one fault each for
                     FCS, TX_ER, odd nibble, preamble, length, gap, setup and
                     hold, then PHYSR at each speed, page select, BMSR latch,
                     PHY address, bad turnaround and reset
``tb_modulator_rx``  two stripes against an expected file, one wrong pixel, a
                     line start one cycle late and one early, misaligned frame,
                     frame pattern, trigger latency, shutter levels, missing
                     and unexpected lines, bad files, idle data, skew, pairs
                     and ready
===================  ==========================================================


SDRAM channel under load
------------------------

``tests/unit/sdram_load`` loads one SDRAM channel with the full write rate of a
link and the read rate of the requirements at the same time. It runs the
channel RTL against the stand-in SDRAM of the SDRAM unit tests, with every
timing check of the stand-in in force. Frames of 367 words arrive every 1,538
byte times (12.304 µs, 0.9545 Gb/s). Their words enter a model of the link's
1,024-word stripe crossing at the wire rate, and each frame is passed to the
channel once the link would have decided it. Meanwhile lines of the other
buffer are requested every 181.33 cycles, which is 96 words every 256 cycles
(1.44 Gb/s), the eight lanes' 12-word windows counted separately. You run it
with ``tests/unit/sdram_load/run.sh`` and its planted faults with
``tests/unit/sdram_load/run.sh faults``.

The run lasts 16,384 line periods (35 ms). That is longer than the 32 ms in
which the channel refreshes every row, and the line period of 181.33 cycles,
the frame period of 1,476.5 cycles and the refresh interval of about 450
cycles are not multiples of each other, so they meet in many relative phases.
The first 64 periods are not measured. The test fails when:

* a line ends after the next line is due,
* the crossing model reaches 1,024 words, where the link would cut a frame,
* either rate falls more than 0.5 % below its demand,
* a broadcast word, a commit or a line read back from the written buffer is
  wrong, or the stand-in flags a timing or protocol error.

The figures below come from ``run.sh`` on the RTL of commit bdb1d26.

==========================================  ==========================
Result                                      Value
==========================================  ==========================
Measured                                    4,177,920 cycles, 23,130
                                            lines, 2,840 frames
Read rate                                   1.4400 Gb/s
Write rate                                  0.9546 Gb/s
Busy, READ and WRITE commands               72.2 %, 37.5 %, 24.9 %
Latest line end after its due time          111 cycles (next line due
                                            after 181.33)
Crossing peak                               370 of 1,024 words
Longest write stall, longest frame          110 cycles, 830 cycles
Widest REFRESH gap                          450 cycles
Written lines read back                     1,916, every eighth line
==========================================  ==========================

The crossing never holds more than the frame that has just been decided, so
the link never waits. With ``+periods=4096 +line_thirds=360`` (2.18 Gb/s of
reads) the channel still keeps up with both streams, and with
``+line_thirds=330`` (2.37 Gb/s) the writes fall behind and the crossing
fills.

The planted faults of ``run.sh faults`` are listed in the SDRAM channel
document (SDRAM channel, section Load test).


MDIO poller bench
-----------------

``tb_mdio_spec`` in ``tests/unit/eth_spec`` places ``eth_mdio`` alone on an MDIO
bus with a pull-up and two PHY models at addresses 1 and 2, whose resets come
from the poller. The expectations come from the specification, section MDIO,
and the interface document, section Links, never from the RTL. The poller runs
at 60 MHz with its default MDC divider and these shortened waits:

=================  ============  ============================================
Parameter          Value         Time
=================  ============  ============================================
``RESET_CYCLES``   600           10 µs of PHY reset
``SETTLE_CYCLES``  1,200         20 µs from the PHY reset to the first poll
``POLL_CYCLES``    60,000        1 ms poll period
=================  ============  ============================================

A poll round is a burst of MDC edges after at least 100 µs without one. After
each round the bench walks the new entries of each model's MDIO log and splits
that PHY's own frames into polls. Every poll must begin with the select of page
0x0D08. A poll whose third frame is a write must hold the eleven frames of the
specification, and any other poll the seven frames without the writes (frames
1 and 6 to 11). Each frame is compared for its operation, page, register and
data. The data expected in reads and writes come from what the bench knows the
model holds: the straps, the writes that it takes, a power cycle that returns
it to the straps, and PHYSR as the model held it when the read's header ended.
The writes are expected at the first poll after every poller reset and at
every poll that follows a wrong read-back, and nowhere else.

After each round the bench checks ``qualified``, ``phy_status`` and
``phy_info`` of both ports against the values that the PHY answered in its last
poll. The reason is 1 until the first poll ends, then 2 when the read-back
showed the transmit delay on or the receive delay off, then 3 without link up
at 1000 Mb/s full duplex, and 0 otherwise. The delay bits must equal bit 8 of
the read-back of register 0x11 and bit 3 of register 0x15. Every test also
checks that the PHY resets are held for ``RESET_CYCLES``, that the first round
starts after the settling time and each later round one poll period after the
one before (within 10 %), that no MDC phase is shorter than 200 ns, that the
poller and a PHY never drive MDIO together, and that neither model counts a
violation.

A monitor checks the ``PHY_STATUS`` fields of both ports (``phy_status``,
``qualified`` and ``phy_info``) in every ctrl cycle out of reset. Each rule
counts the cycles that break it, prints the first five and must end at zero:

=============  ================================================================
Rule           Broken when
=============  ================================================================
qualified      ``qualified`` differs from "reason is 0"
delays         the reason is 2 with both delay bits right, or it is 0 or 3
               with a delay bit wrong
status         the reason is 0 without link up at 1000 Mb/s full duplex, or 3
               with it
together       the fields change less than one MDIO frame (1,551 cycles) after
               their last change, or more than 1 µs after the last data bit of
               that PHY's status restore, the last frame of a poll
strap          the port is qualified while the model holds a wrong delay bit
               and its link is up
link down      the port is qualified with the link down, while a test watches
               for it
=============  ================================================================

The strap rule leaves out cycles with the link down, because a port stays
qualified from a power cycle of its PHY to the end of the next poll, the first
at which the poller can see it. The tests keep the link down over that time,
so the PHY sends nothing with its straps while the port is qualified.

========================  =======================================================
Test                      Content
========================  =======================================================
``delay_first_poll``      both PHYs strapped as on the board: reason 1 after the
                          PHY reset, the eleven frames at the first poll, both
                          ports qualified with delay bits 0 and 1, then three
                          polls of seven frames each
``delay_strap``           PHY 1 strapped with the receive delay off and the
                          transmit delay on, PHY 2 with both on: the straps taken
                          at the reset, writes that change only the delay bits,
                          both ports qualified after the first poll and the
                          models holding the right delays
``delay_ignored``         both PHYs ignore the writes, PHY 1 with both delays on
                          and PHY 2 with both off: reason 2 and the writes at
                          every poll, reason 2 ahead of a lost link, then PHY 1
                          takes the writes and qualifies with polls of seven
                          frames after it, and PHY 2 takes them with the link
                          down (reason 3) and qualifies once the link is up
``delay_link``            with the delays set, reason 3 with the link down, at
                          100 Mb/s, at 1000 Mb/s half duplex and at 10 Mb/s, and
                          reason 0 again at 1000 Mb/s full duplex, all in polls
                          of seven frames
``delay_reset``           a poller reset after two polls resets both PHYs, which
                          take new straps: reason 1 and not qualified after the
                          release, the writes once more with the new register
                          values, then qualified
``phy_power_cycle``       PHY 2 strapped with the receive delay off and the
                          transmit delay on, set and qualified, is power cycled
                          in a gap with its link down for 1.3 poll periods: the
                          next poll reads the straps back in seven frames
                          (``phy_info`` 0b1010, PHYSR 0x0028), the link returns
                          in the following gap while the model holds the straps
                          and the port stays unqualified, the poll after that
                          writes the delays again and qualifies the port, and the
                          strap rule counts no cycle
``phy_writes_link_drop``  PHY 2 strapped with both delays on ignores the writes
                          (reason 2), then in one gap it begins to take them and
                          its link drops: the next poll writes and reads back
                          right with the link down (``phy_info`` 0b0111), the
                          link-down rule counts no cycle, and the port qualifies
                          once the link is up
========================  =======================================================

``tests/unit/eth_spec/run.sh`` builds the bench beside the link benches and
runs its tests with the others, and you can name them alone
(``run.sh delay_ignored``). With ``+plant`` the bench alters every expected
value, as the link benches do.


Crossing FIFO random bench
--------------------------

``tb_fifo_random`` in ``tests/unit/common`` sends random traffic through a
plain ``cdc_fifo`` of 16 words, a framed one of 32 words and a framed one of
32 words with ``RESERVE`` = 10, and compares every word that is read with a
reference queue. Its expectations come from the README of ``rtl/common``. The
FIFOs share a write clock and a read clock whose half periods drift on their
own between 3.0 and 6.5 ns and between 2.9 and 7.1 ns, with up to 40 and 60 ps
of jitter on every edge. The clocks are
therefore unrelated, and either one can be the faster. You run the bench with
``tests/unit/common/run.sh random``, which builds it with ``OUTPUT_REGISTER``
0 and 1 and runs each build with seeds 1 and 2. The plain run of
``run.sh`` includes it.

A run has 24 phases of 20,000 read cycles. Each phase draws its own write rate,
read rates and share of frames from a writer that does not wait, and in every
fourth phase both readers are always ready. The framed writer either waits for
``wr_ready`` and writes frames of 1 to 32 words, or writes frames of 1 to 40
words without waiting, as the receive MAC does. A waiting writer commits or
discards with its last word or up to three cycles later. A writer that does not
wait does so one to four cycles after its last word, and one frame in ten is
discarded. At the start of phase 12 the write side is reset while a waiting
writer holds a frame open. The writer then ends that frame with its commit or
discard as soon as it sees ``wr_cut``.

The writer of the FIFO with the reserve gives each frame no ``wr_reserve``,
``wr_reserve`` on every word or ``wr_reserve`` on random words. It waits or not
in the same shares and with the same commit delays as the framed writer. A
waiting writer writes frames of 1 to 19 words (``DEPTH - RESERVE - 3``),
because a longer open frame could wait for room that never comes, and a writer
that does not wait writes frames of 1 to 36 words. Its reader follows the
framed read rate. At every write the reference counts the memory words in use,
which are the committed words not yet read and the words of the open frame. The
word on ``rd_data`` and the word in the output register are not counted,
because they have already left the memory.

A framed word enters the reference queue when its frame is committed. The
reference cuts a frame when a write was attempted while ``wr_ready`` was low,
or when the crossing was in reset with words of the frame written. A reset of
either side empties every queue.

==============================================  =========================================
Check                                           Fails when
==============================================  =========================================
``plain_words_in_order``,                       a word read differs from the oldest word
``framed_words_in_order``                       of the reference queue
``plain_no_word_lost_or_added``,                a word is left in the queue after the
``framed_no_word_lost_or_added``                final drain, or a word is read while the
                                                queue is empty
``plain_no_stall``, ``framed_no_stall``         the reader is ready and gets no word,
                                                while the oldest word has been visible and
                                                first in line for more than 12 read cycles
``plain_word_every_cycle_when_always_ready``,   in a phase with an always ready reader, a
``framed_word_every_cycle_when_always_ready``   cycle has no word while the oldest word
                                                has been visible for more than 12 read
                                                cycles
``framed_cut_flag_at_commit``                   ``wr_cut`` in a commit cycle differs from
                                                the reference
``framed_traffic_covered``                      the run published 500 frames or fewer, or
                                                had 20 or fewer discards, cuts or writes
                                                refused on a full FIFO
``reserved_words_in_order``,                    as the framed checks, for the FIFO with
``reserved_no_word_lost_or_added``,             the reserve
``reserved_cut_flag_at_commit``
``reserved_normal_words_outside_reserve``       a word without ``wr_reserve`` is taken
                                                while ``DEPTH - RESERVE`` or more memory
                                                words are in use
``reserved_traffic_covered``                    the run published 500 frames or fewer, or
                                                had 20 or fewer cuts or frames refused a
                                                word without ``wr_reserve``, or 100 or
                                                fewer reserved words taken with
                                                ``DEPTH - RESERVE`` or more words in use
``reset_cuts_the_open_frame``                   ``wr_cut`` is low 0.5 ns after the reset
                                                is asserted, or the reference saw no frame
                                                cut by the reset
``not_ready_in_reset``                          ``wr_ready`` is high in a write cycle
                                                while either side is in reset
``no_word_offered_in_reset``                    ``rd_valid`` is high in a read cycle while
                                                the read side is in reset
==============================================  =========================================

The bound of 12 read cycles covers one write cycle, the pointer synchronizer,
the registered empty flag, the fetch and the output register, with margin. A
word counts as visible from the write that publishes it. With the output
register, a reader that has stalled can meet one empty cycle as it takes the
word held in the register, because both stages wait for the reader. The stall
check therefore counts from the later of the word becoming visible and the
last word taken.


Link register order bench
-------------------------

``tb_link_order`` in ``tests/unit/eth_spec`` drives ``link_regs`` alone and
checks that every event keeps its order against ``open_stripe``,
``close_stripe``, ``resume_rewind`` and ``clear_counters``. Its expectations
come from the specification (sections Frame checks and Stripe reception), the
interface document (section Links) and the README of ``rtl/eth``. Events,
commits and commands are planned for a cycle, so that an event and a command
of the same cycle reach ``link_regs`` at the same clock edge. An event in the
command's own cycle or earlier counts as before the command. A stand-in of the
receive side takes every configuration word, is busy for three cycles after
each, and answers each load of EXPECT with ``EV_LOADED`` 40 cycles later.
Registers are read over the register bus, one request at a time.

A burst puts one event on each link in each of the seven cycles from three
before a command to three after it. Every test below runs on both links at
once. In the tests of frames before ``OPEN`` and ``CLOSE``, link A gets a stale
load answer in the command's cycle and link B a last frame.

=============================  ===================================================
Test                           Expected outcome
=============================  ===================================================
bursts around                  format, register, accepted, behind, unqualified,
``CLEAR_COUNTERS``             ahead, cut and ``EV_LOST`` events each count only
                               the three after the clear in their counter, and
                               in ``STRIPE_LOST`` where they belong there, while
                               ``MAX_AHEAD`` and EXPECT keep their values
bursts around ``OPEN``         unqualified, no-stripe, ahead, cut and ``EV_LOST``
                               events count all seven in their counter and the
                               three after ``OPEN`` in ``STRIPE_LOST``, and ahead
                               drops of another stripe none
burst around ``CLOSE``         ahead drops count all seven in ``STRIPE_LOST``
frames before ``OPEN`` and     frames accepted up to the command's cycle, two
``CLOSE``                      stale ``EV_LOADED`` and commits of the old stripe
                               leave EXPECT at the new ``SEQ_START`` from the
                               fourth cycle after the command on, and RESUME and
                               the load sent to rx at it, with ``last_accepted``
                               and ``ahead_seen`` low after ``OPEN``
ahead drops around ``OPEN``    drops of the old stripe with higher numbers up to
                               the cycle of ``OPEN`` leave ``MAX_AHEAD`` at 0 and
                               ``ahead_seen`` low, and with drops after it
                               ``MAX_AHEAD`` is the highest of those
frames after ``OPEN``          three frames accepted after ``OPEN`` set EXPECT,
                               ``last_accepted`` and ``last_seq``
reload around the rewind       an ``EV_RELOAD`` from two cycles before to two
                               cycles after the rewind, with commits up to it,
                               leaves RESUME, the load sent to rx and EXPECT at
                               ``SEQ_START``
strobes                        ``frame_accepted`` once for every accepted frame,
                               and ``frame_lost`` at least once for every event
                               after the clear that adds to ``STRIPE_LOST`` and
                               at most once for every such event of the burst
events taken                   ``ev_ready`` is high in every cycle with an event
=============================  ===================================================

The documents do not say whether ``frame_lost`` strobes for an event that the
clear of the same cycle takes, so that strobe is only bounded. You run the
bench with ``tests/unit/eth_spec/run.sh link_order``, and with ``+plant`` it
alters every expected value, as the link benches do.


Control unit order bench
------------------------

``tb_ctl_order`` in ``tests/unit/ctl`` runs ``ctl_unit`` with ``link_regs`` and
checks the order rules of the specification (sections Stripe reception and
Commands) and the interface document (sections Configuration and Where
requests meet) for a register write followed by a command, a command followed
by a status read, and the refusal reasons. The bus master drops its request in
the cycle after the answer and raises the next one a cycle later, as the
register unit does, and every command or read follows the access before it
with that gap. Where the documents give no cycle, the bench polls ``STATE``,
``FIT_STATUS`` or a link register as a host would, up to 60 reads (2,000 for
``FIT_STATUS``).

==============  ==============================================================
Stand-in        Behaviour
==============  ==============================================================
fitter          busy from the cycle after ``fit_start``, as ``fit_unit`` is,
                accepted or rejected 60 cycles later (3,000 in the ARM reason
                tests), the accepted fit dropped a cycle after ``fit_clear``,
                every setting recorded at ``fit_start``
supervisor      a failure latch that clears the bits given with
                ``failure_clear``
sequencer       reports priming 40 core cycles after an ARM and the end
                without exposure after an ABORT, and the bench reports one
                whole exposure where it must free a buffer
receive side    the events and commits of two frames per link, the last
                flagged
==============  ==============================================================

=============================  ===================================================
Group                          Expected outcome
=============================  ===================================================
write, then ``OPEN``           ``STRIPE_NUMBER``, ``SEQ_START_A`` and
                               ``SEQ_START_B`` written just before it give
                               ``BUFFER0_STRIPE``, the stripe number sent to both
                               links, EXPECT and RESUME, and ``MAX_AHEAD`` reads 0
write, then ``ARM``            a ``STRIPE_NUMBER`` with no complete stripe is
                               refused with 2 and the complete one taken,
                               ``STRIPE_X0`` or ``STRIPE_Y0`` outside the grid
                               and ``STRIPE_LINES`` of 0 or 240,001 are refused
                               with 4, and the ARM command carries the geometry
                               written before it
write while armed              ``STRIPE_LINES`` and ``STRIPE_X0`` send nothing to
                               the core
grid or fit write, then        refused with 3
``ARM``
settings, then ``FIT_START``   the fitter gets every grid and fit setting
                               written before it
``SEQ_START``, then ``CLOSE``  with no receiving stripe, EXPECT and RESUME read
                               the new ``SEQ_START``
reply, then read               ``EVENT`` is 0 after ``CLEAR_EVENTS``, ``REFUSE``
                               and ``EVENT`` bit 6 show a refusal at once, an
                               ABORT with nothing armed changes neither, a link
                               counter and ``TRIGGER_COUNT`` read 0 right after
                               ``CLEAR_COUNTERS``, and ``FAILURE`` clears on a
                               read but not on a peek
``ARM`` reasons                8, 5, 2, 7, 3, 4 and 6, each with every later
                               reason that can hold at the same time
``FIT_START`` and ``OPEN``     ``FIT_START`` 5 while armed and 7 while a fit
reasons                        runs, ``OPEN`` 1 with both buffers complete or
                               one armed and 8 with the core down, ``OPEN`` and
                               ``CLOSE`` 5 during the close drain, and ``OPEN``
                               then takes the BAD buffer
several bits in one write      ``OPEN`` and ``ARM`` both refused leave ``REFUSE``
                               at 2, a refusal followed by ``CLEAR_EVENTS``
                               leaves ``EVENT`` bit 6 clear, ARM then ABORT
                               leaves the stripe COMPLETE, and ``FIT_START`` then
                               ``ARM`` starts the fit and refuses the ARM with 7
=============================  ===================================================

``tests/unit/ctl/run.sh`` builds the bench at -O0 with the other control unit
benches and requires its ``PASS`` line.


SDRAM board test bench
----------------------

``tests/unit/sdram_test`` checks the board test engine of the SDRAM channel
against the SDRAM model with planted board faults. Its expectations come
from the specification (section SDRAM board test) and the ports of the
channel (SDRAM channel, section Ports), never from the RTL. Two benches make
up the suite. ``tb_board_faults`` drives the model alone through writes,
reads, masks and the address sequence, and checks every fault of the model
on stored and read words. ``tb_sdram_test`` connects ``sdram_chan`` to the
model through 2 ns board traces each way, with the DQ drive and enable taken
from the channel's I/O cells, at 120 MHz with ``INIT_WAIT`` 2,400 and the
model's power-up wait set to match. A second, fault-free model (the shadow)
sits on the same pins and sees only the FPGA's drive, so it holds the word
that the FPGA meant to write at each address.

=========  ========================================================================
Check      Fails when
=========  ========================================================================
start      ``test_running`` is low in the cycle after the ``test_start`` pulse
running    ``test_result`` is not 1 in a cycle with ``test_running`` high
end        ``test_result`` is not 2 or 3 in the cycle in which ``test_running``
           falls
hold       one of the five result outputs changes in a cycle with
           ``test_running`` low, outside reset
reset      ``test_running`` or ``test_result`` is not 0 within 2 cycles of a core
           reset, or either leaves 0 before the next start
quiet      the SDRAM sees a READ or WRITE within 1,000 cycles after the test ends
model      the SDRAM model flags an error (fault cases count them and go on), or
           the shadow flags one
=========  ========================================================================

A clean run must also pass (result 2), show the phases in the order 0, 1, 2,
3, give exactly 2 x 2^ARRAY_WORDS_LOG2 + 230 writes and 2 x
2^ARRAY_WORDS_LOG2 + 94 reads at the SDRAM, put out the 272 column commands
of phase 0 as the items table gives them (WRITE 0, WRITE 0 with its mask,
WRITE 1 with the inverse, READ 0), and see at least one REFRESH during the
test. A planted fault must give result 3 in the phase that covers its lines
(phase 0 for DQ, DQM and A10 faults, phase 1 for address and bank faults)
with a nonzero difference, every phase 0 failure at word address 0, and the
failing line is then named by these rules:

==================================  ==========================================================
Fault                               Rule
==================================  ==========================================================
``dq_stuck_0``, ``dq_stuck_1``,     every set bit of the difference is a faulty DQ bit
``dq_short``
``dqm_ignored``                     every set bit of the difference lies in the ignored lane
``dq_open``                         the difference is exactly the open line, in the first item
``dqm_stuck_high``                  the difference is exactly the lane, in the first item
``a10_stuck_high``                  the difference is 0xFFFFFFFF, in the first item
``address_open``, ``bank_short``    the expected word is the word that the shadow holds at the
                                    failing address, the word read is the word written at
                                    exactly one other address of phase 1, the two addresses
                                    differ in one bit, and a faulty pin carries that bit
==================================  ==========================================================

``tests/unit/sdram_test/run.sh`` builds both benches and runs 60 cases with
``ARRAY_WORDS_LOG2`` of 13. The environment variables ``ARRAY_WORDS_LOG2``,
``SDRAM_RTL`` (another copy of ``rtl/sdram``) and ``BUILD`` change the size,
the RTL and the build folder. A missing tool or a failed build fails every
case that needs it. A case that is wanted to fail passes only when the bench
reports ``FAIL`` with the message of its own check.

==============================================  =====  =======  =========================================
Case                                            Bench  Wanted   Content
==============================================  =====  =======  =========================================
``model-none``                                  board  PASS     clean model through writes, reads, masks
                                                                and the address sequence
``model-dq-stuck-0``, ``model-dq-stuck-1``,     board  PASS     DQ5 at 0, DQ30 at 1, DQ3 with DQ17, on
``model-dq-short``                                              stored and read words
``model-dqm-ignored``                           board  PASS     lane 2 written through its mask
``model-address-open``,                         board  PASS     A12 open at 0 and at 1 moves the row
``model-address-open-high``
``model-bank-short``                            board  PASS     BA1 with A12 moves bank 2 to bank 0 and
                                                                row 0x1009 to 0x0009
``model-missing-fault``,                        board  FAIL     the bench rejects a fault that is absent
``model-unplanned-fault``                                       or not expected
``clean``                                       chan   PASS     all phases, counts, refresh, quiet, hold
``reset-phase-0`` to ``reset-phase-3``          chan   PASS     core reset 20 cycles into each phase,
                                                                then a line written and read in each
                                                                buffer, then a passing test
``dq-stuck-0``, ``dq-stuck-0-top``,             chan   PASS     DQ5 and DQ31 at 0, DQ30 at 1, found in
``dq-stuck-1``                                                  phase 0 on the line
``dq-short``, ``dq-short-lanes``                chan   PASS     DQ3 with DQ17, DQ8 with DQ31
``address-open``, ``address-open-column``,      chan   PASS     A11 at 0, A3 at 0, A12 at 1, found in
``address-open-high``                                           phase 1 and named
``bank-short``, ``bank-short-low``              chan   PASS     BA1 with A12, BA0 with A11
``dqm-ignored``, ``dqm-ignored-lane-0``,        chan   PASS     the byte mask items of phase 0 find
``dqm-ignored-lane-3``                                          each lane
``bad-start``                                   chan   FAIL     ``test_start`` left out
``bad-running-result``                          chan   FAIL     ``test_result`` forced to 2 for a cycle
                                                                in phase 1
``bad-end-result``                              chan   FAIL     ``test_result`` forced to 1 from phase 3
                                                                until after the end
``bad-order``, ``bad-count``                    chan   FAIL     a wrong phase order, an array of 2^14
                                                                words expected from a 2^13 run
``bad-glitch``                                  chan   FAIL     ``test_address`` forced for one cycle
                                                                after the end
``bad-no-fault``, ``bad-dq-line``,              chan   FAIL     a DQ fault expected on a clean board,
``bad-dqm-lane``, ``bad-phase``,                                DQ6 expected with DQ5 planted, lane 1
``bad-address-line``                                            with lane 2, phase 1 for a DQ fault,
                                                                A12 with A11
``bad-reset``, ``bad-stuck-result``             chan   FAIL     the reset left out, ``test_result``
                                                                forced to 1 during the reset
``bad-access``                                  chan   FAIL     a word of the line changed in the SDRAM
                                                                after its commit
``bad-quiet``                                   chan   FAIL     a line read after the end
``bad-model``                                   chan   FAIL     a clean run expected on a board with BA1
                                                                shorted to A12
==============================================  =====  =======  =========================================

``python3 scripts/run_tests.py --build build --only sdram_test`` runs the 44
cases in 44 to 58 s, 36 s of them for the builds. After the engine moved into
the DMA heads, ``BUILD=<folder> tests/unit/sdram_test/run.sh`` passed 44 of 44
in 77 s.

``tests/unit/sdram_test/full_array.sh`` is a release run outside CI. It
builds the channel bench with ``ARRAY_WORDS_LOG2`` of 25, the flat store and
no shadow, prints the wall time in front of every line, a progress line
every 2,000,000 cycles, the cycle count of each phase and ``PASS`` or
``FAIL``. ``FULL_TIMEOUT`` (seconds, 21,600 by default) limits the
simulation. It is not part of CI, and ``make release`` runs it as the step
``sdram-full-array``. It was run twice, on the board test RTL at
two points of its development, and passed both times with the same cycle
counts, in 50 to 64 s of build and 1,941 and 2,098 s of simulation (67,000
to 72,000 cycles a second on a shared machine). Both runs predate the move
of the engine into the DMA heads, which gave identical cycles in the short
cases, and the full-size run has not been repeated since:

=======================  =====================  =====================
Phase                    Cycles, 2^25 words     Cycles, 2^13 words
=======================  =====================  =====================
Data lines               2,115                  2,115
Address and bank lines   413                    413
Array with pattern       69,862,255             17,076
Array with inverse       69,862,260             17,076
=======================  =====================  =====================

The whole test took 139,727,044 cycles, 1.164 s at 120 MHz. The SDRAM saw
67,109,026 writes, 67,108,958 reads and 329,112 REFRESH commands, and the
model flagged no error.


Modulator link pattern bench
----------------------------

``tb_mod_link`` in ``tests/unit/mod`` connects ``modulator_rx`` to the pins of
``mod_link`` and reads the serializer inputs (D0 to D3 of every ODDRX2F) in
the middle of each core cycle. The pattern cases run before the line case.
Each run lasts ``PATTERN_CYCLES`` of 6,000 core cycles, and
``ACTIVE_LIMIT`` bounds the start and the stop at 8 core cycles.

====================================  ===================================================
Case                                  Expected
====================================  ===================================================
selects 0 (PRBS-7), 1 (PRBS-31),      ``pattern_active`` rises within 8 cycles of
2 and 3 (alignment)                   ``pattern_on`` (1 measured), in that cycle every
                                      serializer input holds the pair's first nibble
                                      and in the cycle before 0000, at least 23,840 bits
                                      checked per pair with no error, seed error or
                                      relock
planted bit error                     one bit flipped with ``flip_next_bit`` on pair 2
                                      during PRBS-31 and one on the frame pair during
                                      alignment gives exactly one error on that pair and
                                      none on the others
pattern end                           ``pattern_active`` falls within 8 cycles of
                                      ``pattern_on`` falling, once per run, the inputs
                                      read 0000 from that cycle, the pins stay idle for
                                      100 core cycles
gearbox reset during PRBS-7           8 core cycles of gearbox reset stop the
                                      serializers and the forwarded clock: every pair
                                      sees errors and relocks at least once (12 to 14
                                      errors and one relock measured), then no error for
                                      6,000 core cycles
core reset during PRBS-31             ``pattern_active`` low after the reset while
                                      ``pattern_on`` stays high, pins idle for 200 core
                                      cycles, no restart without a new rise of
                                      ``pattern_on``, then a PRBS-31 run passes
receiver                              ``error_count()`` is 0 at the end
lines                                 four lines back to back after the patterns, bit
                                      order, frame, latency of 5 cycles, idle before
                                      and after, as before
====================================  ===================================================

The suite plants faults in copies of ``mod_link`` and of the receiver, and each
must fail: a PRBS-7 seed of 0x56 on pair 1, PRBS-7 taps n-5 and n-7, a
``pattern_active`` that never falls and a pattern that restarts after a core
reset in ``mod_link``, and in the receiver the wrong taps, ``flip_next_bit``
disabled, a pair 1 seed of 0x54 and no relock. The faults in ``mod_link`` are
edits of its present text, and the runner fails with ``fault ... was not
planted`` when the text has changed. ``MOD_BUILD=<folder>
tests/unit/mod/run.sh`` passed 14 of 14 in 5 min 54 s. One bench run
simulates in 0.44 s, and the 14 Verilator builds take most of the time. The
bench does not compile with Icarus, so the suite uses Verilator only.


Receive delay bench
-------------------

``tb_rx_delay`` in ``tests/unit/rx_delay`` runs ``rx_delay_ctl`` against one
DELAYF model in ``SCLK_CENTERED`` mode, on the 60 MHz ctrl clock. Inputs
change 1 ns after a clock edge and outputs are read there. After each request
the bench waits for busy to fall, at most ``BUSY_LIMIT`` of 64 cycles, and
compares the controller's position and end flag with the model.

===================================  ====================================================
Case                                 Expected
===================================  ====================================================
reset                                no MOVE and no busy during the reset, then busy and
                                     MOVE low, LOADN high, the default taps, position 0
                                     and end flag 0
single steps                         busy high in the cycle after each request, one tap
                                     more for each step later and one less for each step
                                     earlier, position equal to taps less the default
later to the end                     88 steps reach 127 with the end flag set at the
                                     88th, two more leave 127 and +88, one step earlier
                                     gives 126, +87 and the flag clear
earlier to the end                   39 steps reach 0 taps, position -39 (0xD9) and the
                                     flag set, one more holds, one step later gives 1 tap
                                     and the flag clear
reload                               after steps, from the top and from the bottom: the
                                     default taps, position 0, flag 0
requests while busy                  every request held high while busy is high is
                                     dropped, one move and one tap for the request taken
reset during a request, after        the default taps and position 0, the model's
two steps                            violations in the cut step only reported
model timing                         no DELAYF violation outside the reset case
===================================  ====================================================

The primitive suite (``tests/unit/prim/run.sh``) checks the DELAYF model
itself in ``tb_delay``: the default after LOADN (39 taps and 0.975 ns for
``SCLK_CENTERED``, 5 taps for ``USER_DEFINED`` 5), single steps within
12.5 ps, 86 steps up to 127 with CFLAG, the hold at both ends, a reload and
39 steps down to 0, no violation with 20 ns margins, and exactly one
violation each for MOVE high 5 ns, DIRECTION 3 ns before MOVE, DIRECTION
changing with MOVE high, DIRECTION 3 ns after MOVE and MOVE low 5 ns.

Planted faults in copies of the model must fail these benches: the opposite
DIRECTION sense, a CFLAG that never rises, a model that ignores LOADN, a count
that wraps at 127, a 1,000 ns minimum MOVE pulse and a model without its
timing checks. The wrap fault fails only the model's own cases, because the
controller never sends MOVE towards an end that it has reached. The checks of
the controller were shown to fail on three altered stand-in controllers, with
no LOADN during reset, a position counted past an end and a request taken
while busy. ``RX_DELAY_BUILD=<folder> tests/unit/rx_delay/run.sh`` passed 12 of
12 in 26 s, in Icarus and in Verilator.

The controller's 10 ns model limits were met, and with a 1,000 ns limit the
model reports its MOVE pulses, so no margin figure is derived. The loads that
the model counts differ between Icarus (15) and Verilator (8), probably from
unknown-to-zero edges of LOADN at time 0 and at resets. No check depends on
that count.


Bring-up cases of the control unit bench
----------------------------------------

``tb_ctl_unit`` in ``tests/unit/ctl`` runs the control unit with the bring-up
registers and stand-ins of the channels and the link, and a model of the
revision ROM (``revision_rom_model.sv``) in place of its DP16KD. After the release 1.1 cases both buffers
are first freed by an outage over 30 ms, and then:

==================  ===================================================================
Group               Expected
==================  ===================================================================
page after reset    ``REVISION`` and ``REVISION_FLAGS`` equal a second ROM instance
                    (flag bits 31:1 masked), every test register, ``MOD_PATTERN`` and
                    ``RX_DELAY`` 0, nine unlisted addresses (0x0102, 0x010F, 0x0115,
                    0x0117, 0x011D, 0x0121, 0x012F, 0x0132, 0x01FF) answer status 1 to
                    reads and writes, a write to a read-only register answers 0 and
                    changes nothing, reserved bits of ``MOD_PATTERN`` read 0
access timing       a page read and write answer one cycle before a control unit
                    read, ``PATTERN_STOP`` answers with the timing of
                    ``CLEAR_EVENTS``, two bits one cycle later
core down           ``SDRAM_TEST_A``, ``SDRAM_TEST_B`` and ``PATTERN_START`` refused
                    with 8, ``PATTERN_STOP`` answered 0
tests               A running right after its start, A again refused with 9, B
                    accepted while A runs, ``OPEN`` and ``ARM`` refused with 9, A
                    passes (0x32), B fails with address, expected, read and
                    difference checked, a second run shows running and not the
                    first run's result
core reset          a running test cut (state 4, ``test_running`` low), and a start
                    right after the restart waits for the crossing and passes
pattern             ``MOD_PATTERN`` 1, start, bit 8 set, shutter enable forced low,
                    ``pattern_on`` and the select in the core, ``PATTERN_START`` and
                    ``ARM`` refused with 10, a ``MOD_PATTERN`` write leaves the
                    running select, the stop clears ``pattern_on``, bit 8 and the
                    forced shutter, a stop without a pattern answers 0, start and
                    stop in one write leave nothing running, a core reset ends the
                    pattern for good
buffers             a test refused with 5 while a stripe is received, complete,
                    priming or armed, a pattern accepted while a stripe is received,
                    ``PATTERN_START`` refused with 5 while priming, armed and
                    exposing, a test with the core down and a stripe received
                    refused with 8, a test accepted again once both buffers are free,
                    and a test accepted with a BAD and with a COMPLETE buffer, each
                    of which it sets FREE
RX_DELAY            later, earlier, three bits acting on the lowest (port B), reload,
                    port A's writes leave port B alone, and with busy forced the read
                    shows bit 9 and a write answers 2 and sends no pulse
==================  ===================================================================

An assertion checks that the shutter enable is low whenever the link
stand-in shows the pattern. Ten faults planted in copies of ``ctl_unit`` and
``bringup_regs`` fail the bench: a test that ignores the buffers, a test on
the wrong channel, ``ARM`` during a test, a pattern that keeps the shutter
enabled, a lost cut, a stale result, a write that acts while busy, an
unlisted address answered, a stop taken before the link is idle and a
pattern that survives a core reset. ``OUT=<folder> TEST_JOBS=2
tests/unit/ctl/run.sh`` on the release 1.2 RTL, with the BAD and COMPLETE
buffer cases, passed 48 of 48: six lint reads, the four benches (``tb_ctl_unit``,
``tb_ctl_order`` with 157 checks, ``tb_ctl_seq`` with 7 and ``tb_supervisor``
with 1,105) and 38 planted faults.


Crossing netlist check
----------------------

``scripts/cdc_check.py`` reads the flattened generic netlist of the crossing
library's bench (``cdc_bench``) and walks back from the data inputs of every
flop through the logic to flops of other clocks. A flop that takes a bit of
another clock passes only when it is the first stage of a synchronizer
(``async_reg``) with no logic in front of it, or when it takes a word behind a
synchronized qualifier: the FIFO's memory read (``fetched``) behind the
synchronized write pointer, and the handshake's word (``dst_data``) behind the
synchronized request. The netlist variant of ``tests/unit/common/run.sh``
runs it and reports one check per crossing instance
(``plain_crossings_synchronized``, ``framed_...``, ``handshake_...`` and
``pulse_...``). A check fails when its instance has an unsynchronized
crossing flop or no crossing at all. The run also fails on a crossing flop
outside the listed instances, on a flop whose clock does not come from an
input port, and on a netlist that it cannot parse.

The link suite's fault ``plain_cut_flop`` drives the plain FIFO's cut flag
from the read side's unit reset through one write-domain flop.
``plain_crossings_synchronized`` catches it (``ONLY=plain_cut_flop
tests/unit/eth/faults.sh``: 1 passed, 0 failed), and the netlist variant of
the common suite passes 25 of 25 on commit 238573e. ``make release`` runs
``faults.sh`` in full as the step ``link-faults``. The check covers the
crossing library's bench only, not the crossings of the whole design.


Top-level testbench
-------------------

``tb_top`` in ``tests/top`` places ``ldi_top`` on a model board and runs one
case per simulation. The board has one 25 MHz oscillator on all three PLL
references (or one of its own at an offset for each, see Reference clocks
below), PHY A and PHY B on one MDIO bus with a pull-up, an SDRAM model on
each channel behind a trace of 2.0 ns transport delay each way, the modulator
receiver on the link pins and the trigger source on ``encoder_trigger``, which
also drives the receiver's ``marker``. ``ldi_top`` is built with
``SIM_SHORT`` set to 1, so it takes its timers from ``sim_short_pkg``.
The SDRAM models' ``T_POWERUP`` is then set to the channels' shortened wait
(``SDRAM_INIT_WAIT``, 2,400 core cycles or 20 µs), because the model would
otherwise flag their first command.

=========================  ===================================================
Connection                 Testbench side
=========================  ===================================================
``ref_clk_*``              one oscillator, which a case can stop, or an
                           oscillator per reference given an offset
``eth0_*``, ``eth1_*``     PHY models at MDIO addresses 1 and 2, each RXC
                           gated low by the testbench to stop it cleanly
``eth_mdio``               both PHY models and a pull-up
``sdram_a_*``,             ``sdram_trace``, then one ``sdram_model`` per
``sdram_b_*``              channel, with ``sd_clk[0]`` as the model clock
``fpga_dq_oe``             the inverted ``dq_t`` of each DQ tristate register
                           in the channel, carried through the trace
``mod_*``                  ``modulator_rx``, negative sides tied off
``encoder_trigger``        ``trigger_source``
=========================  ===================================================

The trace carries each side's own drive across, the FPGA's while its output
enable is set and the SDRAM model's while its ``drive_enable`` is set, so a
read sees a round trip of 4 ns. The trace
also counts edges at which the two SDRAM clock pins differ.

Two hooks reach into the SDRAM channels. The fill stall holds ``fill_ready`` of
channel A low for ``stall_cycles`` core cycles once the sequencer presents the
request of line ``stall_line``. The force is applied just after the edge that
accepts the line before, so the held line is never taken early, and it is
released after exactly that many cycles with the request up. ``stall_begin``
and ``stall_release`` record the two times, and ``stall_line`` returns to -1.
The meet counter counts, per channel, the core cycles in which the controller
has both a read and a write at the head of its streams (``heads_met``) and
those of them in which it issued the write (``writes_before_reads``).

Host driver
~~~~~~~~~~~

``host_pkg`` builds register frames, checks the frames that the engine sends
(length, FCS, EtherType, magic, version, reserved bytes and zero padding),
reads the wire files and word files of a case folder, and cuts a stripe to its
first lines with the last flag, valid count and FCS set again. The class
``host_driver`` in ``host_driver.svh`` drives the PHY models with it. A
background process per port takes every frame from the PHY model's transmit
queue, checks its source address and link byte, and files replies and status
frames apart.

==============================  ===============================================
Task                            Use
==============================  ===============================================
``transact``                    send a register frame and wait for the reply
                                with its tag, other tags fail the case
``read_registers``,             register access on either port, with a time-out
``write_registers``,            that ends the case
``command``
``send_phase``                  send the frames of a ``reg_*.hex`` file in
                                order and collect the replies
``bring_up``                    wait for the PHY resets, retry a read of ``ID``
                                until port A answers, then wait for both ports
                                qualified and the core running
``configure_and_fit``           configuration, ``FIT_START``, poll
                                ``FIT_STATUS``, compare the readback with
                                ``readback.hex`` and ``coef.hex``
``wait_stripe``                 poll ``STATE`` until a buffer holds the stripe
                                in the named state
``check_buffer``                compare a buffer in the SDRAM model with
                                ``source_*.hex`` through ``peek``
``check_conservation``          the link's counters add up to the frames that
                                its PHY model put on the wire
``expose``, ``check_shutter``   trigger, count the lines, check the shutter
                                edges against the first and last line
==============================  ===============================================

Register frames of the case files carry tags 1 and up, and frames that the
driver builds carry tags from 0x100. The driver polls every 20 µs, and every
wait has a time-out that fails the case with the state that it last read.

Checks
~~~~~~

Besides the checks of every model, the testbench fails a case on these:

* the shutter rises at most two core cycles before the first line starts and
  falls at most two core cycles after the last line ends, exactly once per
  stripe, and every line has the shutter high throughout
* the trigger latency spreads by at most two core cycles over the triggers of
  a case, the delay from the core edge that samples the trigger to the first
  pixel varies by less than 0.1 ns, and it equals the number of cycles given
  with ``+trigger_latency_cycles`` (without that number the check fails,
  because the design does not yet state the latency)
* a ``$error`` of a warp lane (output chain collision, a line without a
  descriptor or a line started early), which stops the simulation
* the cache ring rules, checked by ``ring_check.sv``, which is bound into every
  ``warp_lane``: the broadcast of line F starts only when F < y + 192, where y
  is the number of lines that the channel's last lane has finished, lines are
  broadcast in order, and no broadcast word is written while the line that it
  replaces is in the window of a lane of the channel

A case that provokes a model check on purpose declares it with an ``ALLOW``
line (one command setup or hold per core reset, because a core clock that
stops in the middle of a cycle can cut the last command at the pins and the
SDRAM channel's restart treats such a command as cut, and ``refresh late``
after the long outage). The runner then passes
the ``ERROR`` lines of that check only, and every other model count must
still be zero.

Cases
~~~~~

Each case prints its steps with the simulation time and ends with ``PASS
<case>`` or ``FAIL <case>``. CI runs the cases marked CI, and ``--all`` runs
every case. Each case also has a limit of simulated time, which Running
lists.

=====================================  ===  ==================================
Case                                   CI   Checks
=====================================  ===  ==================================
``selftest``                           yes  built frames equal the case files,
                                            the reply parser, the cut stripe,
                                            an idle link
``ring_selftest``                      yes  ``ring_check.sv`` on lane
                                            stand-ins: a legal fill passes, a
                                            fill one line past the lead is
                                            flagged
``full_seams``                         yes  fit and coefficients, counters,
                                            SDRAM content, 300 lines against
                                            ``bitmap.hex``, shutter, then four
                                            stripes of 20 lines for the
                                            latency
``reject_residual``,                   yes  ``FIT_STATUS`` and ``FIT_DETAIL``,
``window_limit``                            ``ARM`` refused with ``REFUSE`` 3
``reject_few``, ``degenerate``         no   as above
``grid16``, ``grid20``                 no   the full grid with 1,024
                                            fiducials, every zone read back,
                                            32 lines across column and row
                                            seams, then a second fit with a
                                            rejected zone (Full grid below)
``trigger_in_priming``                 yes  trigger during priming reported
                                            and nothing sent, the next trigger
                                            sends the stripe whole
``trigger_at_armed``                   no   a trigger 200 to 320 core cycles
                                            after the last of the 65 priming
                                            line reads, near ARMED: either the
                                            stripe is sent whole at once, or
                                            the trigger is reported early,
                                            nothing is sent and the next
                                            trigger sends it, against
                                            ``bitmap.hex``
``priming_short_stripes``              no   stripes of 1, 20 and 64 lines,
                                            shorter than the priming window,
                                            each received, checked in SDRAM A,
                                            armed and exposed with its line
                                            count
``core_lock_loss``                     no   shutter low 0.5 ns after the lock
                                            falls, ``FAILURE``, the
                                            interrupted stripe released, the
                                            next stripe whole
``all_locks_lost``                     no   oscillator stopped during
                                            exposure, shutter low, ``FAILURE``
                                            after relock
``long_outage``                        no   66 ms core lock loss after a
                                            stripe is received: both buffers
                                            FREE, ``FAILURE`` bit 3,
                                            ``OUTAGE_TIME``, RESUME and EXPECT
                                            at ``SEQ_START``, the next frames
                                            in ``DROP_NOSTRIPE``, decayed rows
                                            in the SDRAM model, then the
                                            stripe opened, received and
                                            exposed again
``late_commit_after_long_outage``,     no   the same with an outage of 1 ms
``frames_after_long_outage``                (``+long_outage_us=1000``, above
                                            the 300 µs limit of
                                            ``SIM_SHORT``) that begins 20
                                            frames into a transfer on both
                                            links, without the decay check
``gap_resend``,                        no   frame 10 of link A left out: GAP,
``gap_clears_after_resend``                 RESUME at frame 10, the later
                                            frames in ``DROP_AHEAD`` and
                                            ``MAX_AHEAD`` at the last, GAP
                                            kept by a resend that stops two
                                            frames short, then resend from
                                            RESUME, conservation, content,
                                            bitmap
``lost_last_frame``,                   no   the last frame of link A never
``close_after_lost_last_frame``             sent: the stripe stays RECEIVING,
                                            ``CLOSE`` makes it BAD with RESUME
                                            and EXPECT at ``SEQ_START``, then
                                            the next stripe number runs whole
                                            against ``bitmap.hex``
``open_during_priming``                no   ``ARM``, the next
                                            ``STRIPE_NUMBER`` and ``OPEN``
                                            sent back to back: ``OPEN`` takes
                                            the other buffer while the armed
                                            one stays PRIMING or ARMED, the
                                            next stripe is received into it
                                            and the armed one is exposed
``close_with_frames_in_flight``        no   ``CLOSE`` on port B after 10
                                            frames of link A: BAD, no SDRAM
                                            write after it, RESUME and EXPECT
                                            at ``SEQ_START`` on both links,
                                            conservation, then the stripe
                                            received and exposed again
``reopen_resets_resume``               no   frames 0 to 9 and 12 on link A,
                                            then ``OPEN`` again: RESUME and
                                            EXPECT at ``SEQ_START`` and
                                            ``MAX_AHEAD`` 0 on both links,
                                            then the stripe whole and exposed
``resume_only_on_commit``              no   link B's registers read
                                            throughout the transfer: RESUME
                                            never passes EXPECT or moves back,
                                            and SDRAM B holds 367 words for
                                            every frame that RESUME has
                                            passed, then COMPLETE with clean
                                            counters
``rx_reset_with_frames_in_crossing``   no   RXC of port 0 stopped for 2 µs,
                                            300 ns after PHY A has sent its
                                            eighth frame: RESUME not past
                                            EXPECT, resend, conservation,
                                            content, bitmap
=====================================  ===  ==================================

The two names of each of the last three pairs run the same sequence on the
``full_seams`` folder.

Full grid
~~~~~~~~~

``grid16`` and ``grid20`` fit the two acceptance grids in the RTL: 16 by 16
zones of 3,750 px and 20 by 20 zones of 3,000 px, both from panel position
(1,000, 1,000), with half-pitch margins and B = 64. The host sends all 1,024
fiducials as register frames on port A, starts the fit and reads back every
zone of the coefficient store, which must equal ``coef.hex``. A stripe of 32
lines is then received, checked in the SDRAM models and exposed against
``bitmap.hex``. It starts 16 lines above the row seam at the top of zone row 8
(``grid16``) or 10 (``grid20``), so that it covers both halves of the seam
band, and it crosses the column seam at stripe column 1,536 (``grid16``) or the
two at 700 and 3,700 (``grid20``).

The host then writes a second measurement of the same panel and fits again.
In ``grid16`` the camera has lost 13 of the 16 fiducials of zone (2, 1), so
the zone is rejected as too few (reason 1, ``FIT_DETAIL`` 3). In ``grid20``
fiducial 71, in the lower right quarter of zone (4, 1), is off by 6 px, and
the zone is rejected on its residual (reason 4, ``FIT_DETAIL`` 71). The
rejected zones lie early in the fit order, because the second fit then ends
sooner. The case compares ``FIT_STATUS``, ``FIT_DETAIL`` and the whole store
with ``refit_readback.hex``. The zones visited before the rejected one must
hold the second fit's coefficients and every other zone the first fit's. Because the second measurement has fresh
noise, every rewritten zone differs from its first value, so the read-back
tells the two apart. Finally a COMPLETE stripe must be refused by ``ARM`` with
``REFUSE`` 3.

The bench panel bends more than a real one, with two modes of 6 to 10 px per
axis, so that the maps of neighbouring zones differ by several pixels.
``RESID_LIMIT`` is therefore 512 (2 px). The generator checks that the bitmap
would change if every zone took the map of its left or upper neighbour (28,575
to 43,033 pixels), and that the exact path of the model gives the same bitmap
on every line. You write both folders with::

    PYTHONPATH=model python3 -m ldimodel.gridcase --out tests/cases

Besides the usual files, each folder holds ``reg_refit.hex`` (the second
table and ``FID_COUNT``), ``reg_refit_start.hex``, ``reg_refit_readback.hex``,
the words of its replies in ``refit_readback.hex`` and the zones that the
second fit visited in ``refit.json``. Their tags follow those of
``reg_arm.hex``.

Both cases take far longer than CI allows, because the fit alone scans the
table once per zone. The figures below come from ``tests/top/run.py grid16
grid20 --jobs 2`` on the RTL of commit bdb1d26, beside other simulations.

==========  =========  ==========  ===========  ======
Case        Simulated  Wall time   FIT_CYCLES   Checks
==========  =========  ==========  ===========  ======
``grid16``  13.27 ms   414 s       510,086      5,510
``grid20``  17.75 ms   569 s       736,384      8,268
==========  =========  ==========  ===========  ======

A copy of the ``grid16`` folder with seven planted faults failed exactly those
seven checks: one coefficient bit in ``coef.hex``, one pixel of line 20 in
``bitmap.hex``, one word each of a rewritten and a kept zone in
``refit_readback.hex``, and the expected second ``FIT_STATUS``, ``FIT_DETAIL``
and ``REFUSE`` in ``case.json``.

The cases below cover each place where requests meet, as the interface tables
them, register traffic during stripe data at the full rate, and the underrun.
Only ``meet_both_links_write`` is short enough for CI.

==========================  ===  ==============================================
Case                        CI   Checks
==========================  ===  ==============================================
``meet_both_links_write``   yes  both ports write ``STRIPE_NUMBER`` to
                                 ``STRIPE_Y0`` in one window, four rounds: the
                                 four words always come from one frame, with
                                 the register unit busy the port served less
                                 recently goes first, and when idle the port
                                 answered last keeps its values
``meet_read_in_fit``        no   while the fit runs, reads of the fiducial
                                 table, configuration and link registers are
                                 served with the written values, a coefficient
                                 read answers status 2 with zero data, a
                                 configuration or fiducial write answers
                                 status 2 and changes nothing, and the fit
                                 still ends as ``coef.hex`` gives
``meet_fit_in_exposure``    no   ``FIT_START`` in PRIMING, ARMED and EXPOSING
                                 answers status 3 with ``REFUSE`` 5 and leaves
                                 the fit accepted, the store reads as before,
                                 the stripe matches ``bitmap.hex``, and the
                                 same fit runs after the stripe
``meet_coef_fit``           no   ``ARM`` on port A and ``FIT_START`` on port B
                                 in one window: exactly one is refused, with
                                 reason 7 or 5, then store reads on port A and
                                 refused fits on port B during the whole
                                 exposure, with the bitmap checked
``meet_trigger_in_arming``  no   a trigger while lines 0 to 64 are read and one
                                 just after the last of them are reported in
                                 ``EVENT`` bit 4 and counted, nothing is sent,
                                 the next trigger sends the stripe whole, and a
                                 trigger during it only sets ``EVENT`` bit 5
``meet_sdram_read_write``   no   the next stripe arrives on both links while
                                 the lanes read this one: no write is issued
                                 in a cycle with a read due, the bitmap and
                                 shutter hold, no frame is dropped, and the
                                 next stripe's SDRAM content is checked
``meet_reset_in_frame``     no   RXC of port 0 stops for 3 µs inside a stripe
                                 frame: one ``DROP_CUT``, EXPECT equal to
                                 RESUME, every frame counted, then a resend
                                 from RESUME completes the stripe
``registers_at_full_rate``  no   reads of every register block on both ports
                                 while both links carry two stripes, each word
                                 checked against what it must be at that
                                 moment, and every status frame checked for
                                 its sequence, length, destination and content
``underrun_exact``          no   the fill of line 250 held 48,000 cycles: the
                                 stripe stops at line 186, ``UNDERRUN_LINE``,
                                 ``FAILURE`` bit 4 and ``EVENT`` bit 8, the
                                 shutter falls after line 185 within two core
                                 cycles, then stripe 8 with a 16,000-cycle
                                 hold runs whole against ``bitmap.hex``
==========================  ===  ==============================================

A value that changes during ``registers_at_full_rate`` is checked against the
window from sending its request to receiving its reply. A register that nothing
in the flow touches must equal its value before the flow. ``EVENT`` bit 6 and
``REFUSE`` must show the refused ``ARM`` exactly when the sample lies after it,
and ``STRIPE_NUMBER``, ``BUFFER1_STRIPE`` and buffer 1's state follow the
``OPEN`` of the second stripe the same way. ``ACCEPTED`` and ``REGISTER_FRAMES``
never fall on one port, RESUME never passes EXPECT, and EXPECT minus
``SEQ_START`` trails ``ACCEPTED`` by at most one frame, because EXPECT is read
first.

In ``underrun_exact`` line 250 is requested when lane 7 has finished line 59,
and it is needed when line 186 is due, 300 core cycles before line 186 would
leave the pins. The SDRAM model's ``watch_read`` gives the time at which the
last word of line 250 was read, so the case shows that the underrun was owed
(the word came after line 186 was due) and that the short hold left at least
64 cycles of margin.

Resets and PHY qualification
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each reset case resets one clock domain while stripe frames arrive on both
links, checks what the clock and reset plan says that reset does, and places an
access of the kind that the domain serves against the end of the reset. The
testbench drives every reset at its source in the plan and watches the domain
resets at the supervisor outputs (``core_rst``, ``tx_rst``, ``ctrl_rst`` and
``rx_rst`` in ``ldi_top``). A case fails when any other domain reset pulses
meanwhile, except in ``reset_ctrl``, where the supervisor must hold the others.

======  =================================  =============================================
Domain  Driven by                          Access placed against the release
======  =================================  =============================================
core    core PLL lock lost for 60 µs       trigger rising 1 ns after the core reset
                                           falls
rx0,    RXC of that port gated low until   a frame already running when the rx logic
rx1     its rx reset asserts               leaves reset, a stripe frame and a register
                                           read whose first nibble is taken at the
                                           first RXC edge out of reset
tx,     Ethernet PLL lock lost for 5 µs    a read timed so that its reply would start
tx90                                       a set number of tx cycles after the release
ctrl    control PLL lock lost for 5 µs     an ID read queued on each port in the first
                                           ctrl cycle after the reset
edge    gearbox sequencer cleared for      a trigger, a STATE read and ``ARM`` 1 ns
        100 ns with every lock held        after the core reset falls
======  =================================  =============================================

The plan releases each reset through two registers in its own clock, so the
rx logic first runs at the third RXC edge after ``rx_rst`` falls. The PHY model
puts the first preamble nibble on the pins 2 ns before that edge.

The tx placement is measured in the case. A read without a reset gives the
time from the end of a request to the start of its reply at the PHY pins, and
a lock loss called on an oscillator edge gives the time to the tx release. The
case then times each read so that, without the reset, its reply would start
from 8 tx cycles before the release to 16 cycles beyond a request that ends
after it. It places one read every 8 cycles and then one every cycle where the
outcome changes. The measured placement of every read is printed.

The edge domain cannot be reset alone. Its only reset is ``gearbox_reset``,
which the gearbox sequencer raises when the core or control PLL lock falls,
and the same signal holds CLKDIVF, whose output is the core clock. Every edge
reset is therefore a core reset as well. ``reset_edge`` raises it without a
lock loss. It forces the sequencer's clear (``sequencer_clear_n`` in
``u_clocks``) low for 100 ns during an exposure, so the gearbox runs its start
sequence again while both locks stay high. A reset
of the serializers alone would need a reset of the ODDRX2F cells of its own,
sequenced under STOP like the gearbox start, and the core clock would still
stop while STOP is high. The nearest case is ``edge_clock_stop``, in which the
core PLL hook ``stop_outputs`` stops the edge clock for 20 µs with the lock
held. The specification treats that as a stopped core clock, and the gearbox
does not run its start sequence again, so the next stripe shows whether the
divider and the serializers come back in step.

=========================  ===  =======================================================
Case                       CI   Checks
=========================  ===  =======================================================
``reset_core``             no   core reset asserted with the lock, OPEN and ARM during
                                the reset refused with ``REFUSE`` 8, STATE read during
                                the reset without core running, chip selects high
                                throughout the reset, the trigger counted in
                                ``TRIGGER_COUNT`` and ``EVENT`` bit 4 with no line and no
                                shutter, ``FAILURE`` bit 0 alone, ``OUTAGE_TIME`` within
                                2 µs of the reset, counters and RESUME kept, EXPECT at
                                RESUME, the stripe in GAP, then resend, content, bitmap
``reset_rx0``              yes  the other link untouched without a resend, counters and
``reset_rx1``              no   RESUME kept, EXPECT at RESUME, the stripe in GAP, the
                                running frame counted in ``DROP_CUT``, the stripe frame
                                at the first rx cycle accepted or counted in ``DROP_CUT``
                                and ``STRIPE_LOST``, the read at that cycle answered or
                                counted in ``DROP_CUT``, every other counter unchanged,
                                then resend, conservation, content and bitmap
``rx_reset_register_cut``  no   an ID read on port A cut 2 µs into it by an rx reset
                                that also loses frames 10 to 12 behind it, with RXC
                                back once the line is idle: ``DROP_CUT`` up by one and
                                every other link register unchanged, then the next
                                frame shows the gap of three in ``DROP_CUT`` and
                                ``STRIPE_LOST`` and the later frames go to
                                ``DROP_AHEAD``, conservation, the stripe in GAP, then
                                resend and content
``rx_reset_tail_lost``     no   the last four frames of link A's half-stripe lost in
                                one rx reset: ``DROP_CUT`` up by one and every other
                                link register unchanged, the stripe RECEIVING over five
                                polls until ``CLOSE`` makes it BAD, then the next
                                stripe loses its tail the same way and a resend from
                                RESUME completes it, with RESUME, EXPECT and
                                ``ACCEPTED`` up by four and every frame on the wire
                                counted except the three lost, content
``reset_tx``               no   a read kept in flight, the stripe complete without a
                                resend and nothing dropped, ``FAILURE`` bit 2 alone,
                                both ports still qualified, every placed reply either
                                sent whole after the release or lost, sent from one
                                placement on and always when its request ends after the
                                release, and the next read answered every time
``reset_ctrl``             no   core, tx, rx and PHY resets asserted during the ctrl
                                reset and still at its release, the PHY resets held for
                                at least the ``SIM_SHORT`` hold of 10 µs, the early
                                reads unanswered and counted once, ``FAILURE`` bit 1,
                                the control, configuration and link registers at their
                                reset values, then the whole set-up and the stripe
``edge_clock_stop``        no   during an exposure: the shutter low within 1 µs, the
                                core reset asserted with the lock still high,
                                ``FAILURE`` bit 1 without bit 0, chip selects high, then
                                the next stripe whole against ``bitmap.hex`` with its
                                shutter
``reset_edge``             no   during an exposure: the gearbox and core resets
                                asserted with both locks high, the shutter low within
                                1 µs, no status frame for the reset, chip selects high,
                                no other domain reset, then STATE with core running,
                                the exposed buffer FREE and the next COMPLETE, ``ARM``
                                done and the next stripe ARMED, ``TRIGGER_COUNT`` up by
                                two, ``FAILURE`` 0, ``OUTAGE_TIME`` within 2 µs of the
                                core reset, link registers unchanged, a status frame on
                                port A with ``EVENT`` bit 4, then the next stripe
                                against ``bitmap.hex`` with its shutter and
                                ``EXPOSE_LINE``
``link_100m``              yes  port B at 100 Mb/s not qualified, ``PHY_STATUS``
                                0xE001C (reason 3), its frames in ``DROP_UNQUAL``, no
                                write to SDRAM B, status frames on port A only and
                                reporting port B
``link_1000_half``         no   the same at 1 Gb/s half duplex (``PHY_STATUS``
                                0xE0024),
                                then the PHY links at full duplex, port B qualifies with
                                ``EVENT`` bit 7 and its half-stripe is accepted whole
                                with ``STRIPE_LOST`` 8
``link_drop``              no   link A down for 3 ms mid-stripe: port A unqualified with
                                ``EVENT`` bit 7 and a status frame on port B reporting
                                it, no status frame on port A meanwhile, the link back
                                just after a poll, frames until the next poll counted in
                                ``DROP_UNQUAL``, the cut frame in ``DROP_FCS``, the rest
                                ahead, ``STRIPE_LOST`` equal to the frames dropped as
                                unqualified, no stripe, ahead or cut, the stripe in GAP,
                                ``EVENT`` bit 7 and a status frame on port A once it is
                                qualified again, then resend, bitmap
``rx_window_early``        no   RXD and RX_CTL of both PHY models change 3.0 ns (early)
``rx_window_late``              or 1.0 ns (late) before each RXC edge, the two ends of
                                the receive budget (Pin and bank plan,
                                Interface timing), while the PHY models' ``rx setup``
                                and ``rx hold`` checks judge the FPGA's window:
                                configuration and a stripe received whole on both ports
                                with clean counters and SDRAM content, then port B
                                linked at 100 Mb/s, unqualified, and its eight frames
                                counted in ``DROP_UNQUAL`` with conservation
=========================  ===  =======================================================

The rx logic joins a burst that is running at its release after the header, so
it cannot tell a stripe frame from another. ``reset_rx0`` and ``reset_rx1``
therefore accept ``STRIPE_LOST`` rising by one or not at all for that frame.
A frame that a tx reset cuts short reaches the host with a bad FCS or length.
The host driver notes such a frame instead of failing when it ends during a tx
reset or within 3 µs of its release, and ``reset_tx`` and ``reset_ctrl`` then
allow the PHY model's ``tx fcs``, ``tx short`` and ``tx preamble`` checks up to
the number of frames noted.

PHY delays
~~~~~~~~~~

The cases below strap a PHY model against the board and check that the MDIO
poller sets its delays as the specification's MDIO section lists the frames.
Each PHY model's log is compared word by word with the eleven frames of a poll
with the writes and the seven of a poll without them, where the writes are
expected at the first poll and after every wrong read-back. A qualified port
at 1000 Mb/s full duplex with its delays set reads ``PHY_STATUS`` 0x9002C,
which every case that checks a qualified port expects.

=======================  ===  =========================================================
Case                     CI   Checks
=======================  ===  =========================================================
``phy_mdio_sequence``    yes  PHY A strapped with the receive delay off and the
                              transmit delay on, PHY B with both on: the straps taken at
                              the PHY reset, no frame before the settling time, then
                              the log of each PHY model from the reset compared word by
                              word with the eleven frames of the first poll and the
                              seven of every later poll (at least four polls, exactly
                              one with the writes), both ports qualified with
                              ``PHY_STATUS`` 0x9002C and both models holding the
                              receive delay on and the transmit delay off
``phy_strapped_wrong``   no   PHY B strapped with the receive delay off and the
                              transmit delay on takes the writes and qualifies with
                              ``PHY_STATUS`` 0x9002C on both ports, then a stripe
                              received whole on both links with clean counters and
                              SDRAM content, register reads and their replies on port
                              B, conservation on link B, one poll with the writes in
                              PHY B's log and no ``rx setup``, ``rx hold``,
                              ``tx setup`` or ``tx hold`` violation
``phy_ignores_writes``   no   PHY A strapped with both delays on ignores the writes:
                              bring-up through port B, port A not qualified with
                              ``PHY_STATUS`` 0x1C002C (reason 2, both delays read back
                              on), the stripe opened through port B, eight stripe
                              frames and an ID read to port A all in ``DROP_UNQUAL``
                              with nothing accepted, no frame from the engine on port A
                              and no write to SDRAM A, EXPECT and RESUME at
                              ``SEQ_START_A``, an ID read answered on port B, the
                              writes in every whole poll of PHY A (at least three) and
                              once for PHY B
``phy_power_cycle``      no   PHY B strapped with the receive delay off and the
                              transmit delay on, qualified with ``PHY_STATUS``
                              0x9002C on both ports and half of its stripe accepted,
                              is power cycled just after one of its polls with the
                              link down for 450 µs: port B read over port A with
                              ``PHY_STATUS`` 0x140028 (reason 2, straps read back, no
                              link), the rest of stripe B sent from 160 µs after the
                              link returns with at least one frame while PHY B holds
                              its straps, port B qualified again with 0x9002C and
                              ``ACCEPTED`` and ``EXPECT`` as before the power cycle,
                              the frames since then in ``DROP_UNQUAL`` or
                              ``DROP_FCS``, stripe B resent from ``RESUME`` and
                              accepted whole, conservation on link B, both
                              half-stripes in SDRAM, window violations on PHY B only
                              between the return of its link and its delay writes
                              (declared with ``ALLOW``) and none on PHY A, and two
                              polls with the writes in PHY B's log
=======================  ===  =========================================================

A case that starts with a PHY strapped without the receive delay must not let
that PHY send before its first poll, because its frames would then break the
receive window. ``phy_strapped_wrong`` therefore straps PHY B, to which the
host sends nothing until the bring-up has seen both ports qualified, and
``phy_mdio_sequence`` waits for four polls before its first register frame.

``phy_power_cycle`` relies on the shortened poll period of 3,000 cycles, which
is shorter than a poll of both PHYs, so the polls run back to back. PHY B's
next poll after the power cycle ends 14 frames (362 µs) later and reads the
straps back, and the poll after it writes the delays at 621 and 672 µs. A
link down for 450 µs therefore returns between the two. The rest of stripe B
follows 160 µs after the return, when a poller that read the status alone (a
round of 155 µs) would have qualified port B again, so about five frames reach
the port while PHY B holds its straps. The first of them carries the sequence
number that the link expects, so it would be accepted if port B were
qualified. The simulation models of the input primitives have no setup or hold
checks and still decode these frames, so the PHY model's ``rx setup`` check is
what shows the broken window.

Bring-up cases
~~~~~~~~~~~~~~

These cases cover the bring-up page, the SDRAM board test, the link test
pattern and the receive delay. Only ``revision`` is short enough for CI.

=============================  ===  ==================================================================
Case                           CI   Checks
=============================  ===  ==================================================================
``revision``                   yes  ``REVISION`` and ``REVISION_FLAGS`` read over both ports, as one
                                    two-word read and one at a time, equal the placeholder of the
                                    revision ROM, and two unlisted addresses of the page (0x0102,
                                    0x01FF) answer status 1
``sdram_test``                 no   both result blocks zero before any start, then on each channel a
                                    clean test sampled about every 6 µs over both ports, with the
                                    phases 0 to 3 seen in order and a pass (0x32, failing word
                                    registers zero) that leaves the other channel unchanged, then
                                    ``OPEN``, ``ARM`` and a second start sent back to back during a
                                    test, each refused with ``REFUSE`` 9 while the test runs on to a
                                    pass, both buffers FREE at the end, and both starts refused with
                                    ``REFUSE`` 5 while a stripe is RECEIVING
``sdram_fault_dq_stuck_0``     no   DQ5 of SDRAM A stuck at 0
``sdram_fault_dq_stuck_1``     no   DQ30 of SDRAM B stuck at 1
``sdram_fault_dq_short``       no   DQ17 and DQ22 of SDRAM A shorted
``sdram_fault_address_open``   no   A12 of SDRAM B open and seen high
``sdram_fault_bank_short``     no   BA1 of SDRAM A shorted to A11
``sdram_test_cut``             no   test A in an array phase when the core lock is lost for 60 µs:
                                    state 4 read during the reset with the phase kept and channel B
                                    not run, a start pulsed into channel A in the first core cycle
                                    after its reset runs a whole test to a pass with no SDRAM model
                                    error, ``FAILURE`` bit 0, a test started by the host then
                                    passes, no chip select during the reset and no other domain
                                    reset, then a stripe received with clean counters and SDRAM
                                    content and exposed against ``bitmap.hex``
``mod_pattern``                no   ``PATTERN_START`` refused with ``REFUSE`` 5 while a 20-line
                                    stripe is ARMED, then with the stripe COMPLETE each of PRBS-7,
                                    PRBS-31 and alignment started, shown in ``MOD_PATTERN`` bit 8
                                    and checked by the receiver on all five pairs over at least
                                    20,000 bits with no bit error, seed error or relock, ``ARM`` and
                                    a second ``PATTERN_START`` refused with ``REFUSE`` 10, a trigger
                                    ignored, no shutter edge and no line during the patterns, bit 8
                                    clear after ``PATTERN_STOP``, then the stripe armed and exposed
                                    against ``bitmap.hex``
``rx_delay``                   no   for each port, over the other link: position 0 after reset, steps
                                    later and earlier, reload, writes of 6 and 7 acting on their
                                    lowest bit, the end flag at the 88th step later and the 39th
                                    earlier and not before, a further step held at the end, a step
                                    back clearing the flag, and after every step the five DELAYF
                                    cells at 39 taps plus the position, a write while the
                                    controller is held busy answered status 2 without a step, then
                                    each port swept from end to end while its link carries its
                                    half-stripe, the stripe resent from RESUME until COMPLETE,
                                    conservation on both links, SDRAM content, the stripe exposed
                                    against ``bitmap.hex`` and no DELAYF control timing violation
=============================  ===  ==================================================================

The fault cases test the faulty channel first and the clean one second. The
faulty channel must end failed in the phase and with the failing word that
the table below gives, and the clean channel must pass, with both buffers
FREE at the end. Every fault is found at word address 0, so
``SDRAM_TEST_ADDRESS`` reads 0, and ``SDRAM_TEST_READ`` must equal
``SDRAM_TEST_EXPECTED`` xor ``SDRAM_TEST_DIFFER``.

==============================  =====  =======================  ============================
Fault                           Phase  ``SDRAM_TEST_EXPECTED``  ``SDRAM_TEST_DIFFER``
==============================  =====  =======================  ============================
DQn stuck at 0                  0      2^n                      2^n
DQn stuck at 1                  0      1 (2 for DQ0)            2^n
DQm and DQn shorted             0      2^min(m, n)              2^min(m, n)
A11 or A12 open                 1      0x5A3C691E               2^(11 + n) for An
BAk shorted to A11 or A12       1      0x5A3C691E               the higher of the two word
                                                                address bits of the lines
==============================  =====  =======================  ============================

A data line fails on the walking-one item of the lowest bad line. In phase 1
the words at powers of two are written in rising order, so the last word that
a bad line folds onto word 0 names the line. 0x5A3C691E is the inverse of
P(0), the word written at address 0 in phase 1. The table covers A11 and A12 only, because A0 to A10 also carry column or
precharge bits. An open or shorted address or bank line also breaks the
command protocol, so those two cases declare the checks of the faulty SDRAM
model with ``ALLOW`` (``sdram_fault_bank_short`` sees one ``bank state`` and
one ``tRC``).

The runner gives each fault case the model's fault plusargs
(``+sdram_a_fault=dq_short``, ``+sdram_a_fault_line=17`` and so on) and the
same fault as ``+planted_fault``, ``+planted_channel``, ``+planted_line`` and
``+planted_other``, from which the case derives what it expects. It takes the
values that ``revision`` expects from ``scripts/revision.py placeholder
--check``, so the case follows a new placeholder.

=======================================  ==============================================================
Hook                                     Use
=======================================  ==============================================================
``start_after_reset``                    set by a case, pulses ``test_start`` of channel A for one
                                         core cycle at the first edge after the channel's reset falls,
                                         then clears itself (``start_after_reset_time`` gives the edge)
``hold_delay_busy[port]``                forces ``busy`` of the port's delay controller high
``delay_taps[port][pin]``,               taps and violations of the five DELAYF models of a port
``delay_violations[port][pin]``          (RXD 0 to 3, RX_CTL)
=======================================  ==============================================================

No host command can reach a channel in a chosen core cycle, so
``sdram_test_cut`` drives the first-cycle start into the channel port itself.
``SDRAM_TEST_STATUS_A`` then stays at 4, because the bring-up registers did
not send that start. A register frame is served only after the reply to the
one before has left (12.3 µs), while a step keeps the controller busy for
about nine ctrl cycles, so two host writes can never meet a running step and
``rx_delay`` holds the controller busy to see status 2. The phase 1 sample of
``sdram_test`` rests on a sample spacing of 6.2 µs, and phase 1 lasts about
3.5 µs, so a change of the phase lengths or of the command timing can make it
miss phase 1. The tap size and range are those of the DELAYF model and are not
confirmed for the device.

The host driver gained ``verify``, ``expect_refused``, ``read_sdram_test`` (the
five registers of a channel as one read, decoded), ``decode_sdram_test``,
``describe_sdram_test``, ``sdram_test_base``, ``read_rx_delay``,
``rx_delay_register`` and ``delay_position``.

Register path and receiver cases
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

These cases hold the register path and the receiver to the rules of the
specification (sections Register frames, Frame checks and Sequence rule) with
frames sent back to back, RXC stopped between or inside frames for less than
the supervisor's detection or longer, and RX_ER on the preamble.

=================================  ===  ==============================================================
Case                               CI   Checks
=================================  ===  ==============================================================
``register_write_burst``           no   2, 4, 6 and 12 full writes back to back on port A to
                                        consecutive parts of the fiducial table, then ``OPEN``: every
                                        write answered 0, the table read back equal, ``DROP_CUT`` and
                                        ``REGISTER_FRAMES`` as counted
``register_write_burst_both``      no   six full writes back to back on each port at once, every one
                                        answered 0 and applied, the ports served in turn
``register_write_flood``           yes  30 full writes back to back on port A: every frame answered, 0
                                        and applied or 2 (busy) with its tag, address and a count of 0
                                        and nothing written, ``DROP_CUT`` grows by the busy replies
``register_rx_reset_in_write``     yes  RXC of port A stopped for about 4 µs while a full write from it
                                        is applied: ID reads on port B answered during and after the
                                        reset, the cut write answered 2 or not at all, no word of
                                        another frame in the table, the next requests on port A served
                                        as frames of their own
``register_rx_reset_in_header``    no   the rx reset placed in steps around the start of a short write
                                        queued behind a full one, until one placement leaves it
                                        unapplied and the next applies it: no reply or table word ever
                                        mixes two frames
``rxc_pause_after_frame``          yes  a 64-line stripe with RXC stopped for 0.2 to 0.6 µs after every
                                        frame on link A, after 3, 2 and 1 idle bytes in turn: every
                                        frame accepted, no domain reset, the stripe COMPLETE with its
                                        SDRAM content
``rxc_stop_mid_frame``             no   frame 4 cut before byte 700 by a 0.95 µs stop after one idle
                                        byte, the next frame at once after it: ``DROP_FCS`` +1, no rx
                                        reset, frames 5 to 11 ahead, then the resend from RESUME
                                        completes the stripe
``rx_error_in_preamble``           yes  ID reads with RX_ER on preamble byte 0, 1, 3 or 6 or on the
                                        SFD, each dropped into ``DROP_FCS`` without a reply, and a read
                                        without RX_ER answered
``register_read_flood``            no   96 full reads of known table words back to back on port A:
                                        every read answered 0 with the table words or busy, the flood
                                        rules below, ``DROP_CUT`` grows by the busy replies, a read
                                        after the flood answered 0
``register_mixed_flood``           no   2 ms of full writes back to back on port B and one-word writes
                                        back to back on port A: every frame answered, the flood rules
                                        on both ports, each port A reply within 89.0 µs of its frame,
                                        ``DROP_CUT`` per port and the table as applied
``register_busy_order``            no   16 full writes, a write of 0x0010 to 0x001B and
                                        ``CLEAR_EVENTS`` back to back on port A, resent from the first
                                        busy frame until all are applied: once a frame is busy every
                                        later one is, the table and configuration as sent
``register_busy_resend``           no   52 overlapping full writes sent one at a time and back to back
                                        on port A, each round stopped at the first busy reply and
                                        resent from the first busy frame: every frame sent answered
                                        once, 0 or 2 with its tag and address, none answered 0 after
                                        a busy frame of its round, each write answered 0 once in all,
                                        ``REGISTER_FRAMES`` +52, ``DROP_CUT`` by the busy replies, the
                                        table as the writes in order
``status_during_register_flood``   no   an ``ARM`` refused on port B while 30 full writes flood port
                                        A: a status frame with ``EVENT`` bit 6 on each port within the
                                        bound below, long before the flood's last reply
``register_busy_then_runt``        no   24 full writes back to back on port A with a runt (SFD and 0 to
                                        4 bytes, 1 to 5 cycles after the frame) after frames 9 to 22:
                                        each busy frame answered with its own tag and address, the
                                        frames after a runt answered as frames of their own, the runts
                                        in ``DROP_FCS``, conservation and the table
=================================  ===  ==============================================================

A stop inside a frame of 0.95 µs stays below the detection of 64 ctrl cycles
(1.067 µs), because the activity bit that the supervisor watches toggles every
eight RXC cycles. The host driver gained ``fiducial_readback``,
``pattern_word``, ``gather_replies``, ``check_write_reply`` and
``read_table``, and the PHY model ``stop_rxc``.

The flood cases judge every run of replies to frames sent back to back on one
port with two rules that follow from the specification (section Register
frames). A full record of 372 words is answered busy only when more than
3,084 words are queued, that is at least eight whole records, and the
crossing takes a frame again only after all of them have been served. A busy
run that starts at frame b may therefore end with an applied frame f only if
f leaves the PHY at least seven record times after frame b started on the
wire. The record time is the least spacing of the replies to the full records
applied before the first busy one (43.3 µs for writes and 61.7 µs for reads in
the runs so far). After the crossing has drained, at least 9 full records fit
in the 3,456 words that it takes, so a run of applied frames that follows a
busy run holds at least 9 frames unless the flood ends first. In
``register_mixed_flood`` the busy runs of port B ended after 34 frames and
were followed by 12 applied frames. In ``register_read_flood`` every read
after the first 12 was busy to the end of the flood, because each busy reply
also needs a frame slot on the transmit wire and the replies of the applied
reads had already filled it, so the crossing drained only once the flood
stopped. The read after the flood shows that the port takes frames again.

In ``register_busy_resend`` the host looks at the replies before it starts
each frame. Once a busy reply has come it sends nothing new, waits for every
reply and resends from the first frame answered busy, and the next round goes
on in the same way. It stops within one frame slot (12.3 µs) of the busy
reply, well inside the 100 µs that a host may take. A frame of a round that
is answered 0 after a busy one has taken effect before the busy frame was
resent, and would take effect again when resent, so the case fails it. The
table check alone cannot show a wrong order here, because the resent writes
overwrite the early ones, so the reply pattern and the counters decide. The
host driver's ``take_replies`` sorts the replies that have arrived without
waiting, and ``wait_phy_idle`` returns within a byte time of the PHY model's
last frame, so a frame queued then still follows with the 12-byte gap.

The bounds of two cases are derived from the specification, with every
record taken at its limit of ten ctrl cycles a crossing word (16.67 ns a
cycle):

=================================  ====  ======================================  =========
Case                               Port  Bound                                   Value
=================================  ====  ======================================  =========
``register_mixed_flood``           A     one full record of port B (3,720        89.0 µs
                                         cycles), seven busy records of port B
                                         (50 cycles each), eight one-word
                                         records of port A (60 cycles each),
                                         one reply frame on the wire (12.2 µs)
                                         and 1 µs
``status_during_register_flood``   B     the rest of the hold-off (none,         102.2 µs
                                         because the case waits 1.2 ms after
                                         the last status frame), one record,
                                         seven busy records, the status block
                                         build (539 cycles), the ``ARM`` reply
                                         and the status frame on the wire and
                                         1 µs
``status_during_register_flood``   A     as port B without the ``ARM`` reply,    176.2 µs
                                         plus seven frame slots of 12.3 µs for
                                         busy replies that may wait ahead of it
                                         in the transmit FIFO
=================================  ====  ======================================  =========

The event time is taken as 2 µs before the ``ARM`` reply starts on the wire,
which is no later than the command acts, so the measured delay is never short.
The runts of ``register_busy_then_runt`` are sent with a stop of no length
after 1 to 5 idle bytes, which starts the next queued frame at once without
the usual gap.

Reference clocks
~~~~~~~~~~~~~~~~

By default the three references run from the one oscillator of exactly
25 MHz. Give ``+ref_clk_core_ppm``, ``+ref_clk_eth_ppm`` or
``+ref_clk_ctrl_ppm`` to run that reference from an oscillator of its own,
whose frequency is 25 MHz scaled by (1 + ppm / 10^6), as for the PHY model's
RXC. Its edge times are accumulated in real numbers and rounded to the 1 ps
step, so the period that a PLL measures moves by 1 ps between some edges.
Stopping the oscillator (``oscillator_on``) stops every reference.

=========================  ===  =================================================================
Case                       CI   Checks
=========================  ===  =================================================================
``reference_offset_txc``   yes  with ``ref_clk_eth`` at +28 ppm, ``ref_clk_core`` at +37 ppm and
                                ``ref_clk_ctrl`` at -45 ppm: bring-up, configuration and 1 ms of
                                register reads and writes on port A, while every TXD and TX_CTL
                                change at port A's pins is followed by a TXC edge 2.000 ns later
                                and follows the TXC edge before it by 2.000 ns, each within
                                3 ps, and the mean TXC frequency matches ``ref_clk_eth`` within
                                0.05 ppm
=========================  ===  =================================================================

The 3 ps allow for the 1 ps time step at both edges. A phase that walks by
0.3 ps per µs leaves them within 10 µs of the first frame, which port A sends
at about 315 µs. The case prints the range of both delays after the bring-up
and after every round of traffic that ends past a further 100 µs, so a walk
shows in the log. A model whose outputs each follow the reference period at
their own edges walks at some offsets only, +28 ppm among them and -28 ppm
not, which is why the case runs ``ref_clk_eth`` at +28 ppm.


Running
~~~~~~~

Run the CI cases from the repository root:

.. code-block:: sh

   tests/top/run.py

The runner builds one Verilator binary under ``build/top`` (or ``$BUILD``),
runs two cases at a time, prints a line per case with its wall time and ends
with ``N passed, N failed``. A case passes only when its process exits
cleanly, prints its ``PASS`` line and prints no ``FAIL``, ``ERROR`` or
``%Error`` line, so a crash, a time-out or a missing tool is a failure. The
RTL comes from ``rtl/files.f`` and the primitives from ``sim/prim``.

``tb_top`` names every instance and signal of ``ldi_top`` that it reaches in
its own source, and the runner neither reads nor matches the RTL text. It
reaches the SDRAM channels ``u_sdram_a`` and ``u_sdram_b`` (DQ output
enables, fill handshake and the controller's stream heads), the clock module
``u_clocks`` (the PLL hooks, ``sequencer_clear_n`` and ``gearbox_reset``),
the core clock, the core and control locks, the domain resets and the ring
monitor bound into lane 0. For the bring-up cases it also reaches
``test_start`` of channel A, the busy flag of each receive delay controller
and the DELAYF models of both ports. The SDRAM models' ``T_POWERUP`` and the PHY reset
hold are derived from ``SDRAM_INIT_WAIT`` and ``PHY_RESET_CYCLES`` in
``sim_short_pkg``, the package from which ``ldi_top`` takes its shortened
timers under ``SIM_SHORT``. When one of these items is renamed, Verilator
stops the build with an error that names it, so no case runs without its
checks.

=====================  ======================================================
Option                 Use
=====================  ======================================================
case names             run only those
``--all``              every case
``--no-build``         reuse the last binary
``--plant``            run ``selftest`` and ``full_seams`` on copies of the
                       case folder with one planted fault each, which must be
                       caught
``--jobs``             simulations at a time (2)
``--timeout``          wall time allowed to each case (1,800 s)
=====================  ======================================================

Set ``RTL_DIR`` to run the cases against a modified copy of ``rtl``, and
``BUILD`` to keep its binary apart.

The runner passes every case a limit of simulated time as ``+limit_us``. A
case that reaches it fails with the step that it was in. ``ring_selftest``
runs in its own binary and has only the wall-time limit.

==========  ==================================================================
Limit (µs)  Cases
==========  ==================================================================
1,000       ``selftest``
2,000       ``revision``
3,000       ``meet_both_links_write``, ``phy_mdio_sequence``,
            ``reference_offset_txc``, ``rxc_pause_after_frame``,
            ``rxc_stop_mid_frame``, ``rx_error_in_preamble``,
            ``register_rx_reset_in_write`` and the five ``sdram_fault_*``
            cases
4,000       ``sdram_test``, ``register_write_burst_both``,
            ``register_write_flood``, ``register_read_flood``,
            ``register_busy_order``, ``status_during_register_flood`` and
            ``register_busy_then_runt``
6,000       ``reject_residual``, ``window_limit``, ``reject_few``,
            ``degenerate``, ``meet_read_in_fit``, ``register_write_burst``,
            ``register_rx_reset_in_header`` and ``register_mixed_flood``
8,000       ``link_100m``, ``link_1000_half``, ``rx_window_early``,
            ``rx_window_late``, ``phy_strapped_wrong``,
            ``phy_ignores_writes`` and ``register_busy_resend``
12,000      the remaining cases except ``ring_selftest``
15,000      ``reset_edge``, ``rx_reset_tail_lost``, ``core_lock_loss`` and
            ``edge_clock_stop``
20,000      ``grid16``, ``late_commit_after_long_outage``,
            ``frames_after_long_outage``, ``registers_at_full_rate``,
            ``outage_mid_transfer``, ``outage_in_priming`` and ``rx_delay``
25,000      ``grid20``
30,000      ``reset_ctrl`` and ``all_locks_lost``
90,000      ``long_outage``
==========  ==================================================================

The case parameters come from ``case.json`` as plusargs. The runner adds
``+short_outage_us=60`` to ``reset_core`` and ``sdram_test_cut``, the fault
and revision plusargs of section Bring-up cases to those cases,
``+long_outage_us=1000`` to
``late_commit_after_long_outage`` and ``frames_after_long_outage``, the three
reference offsets to ``reference_offset_txc``, and
``+stall_line=250``, ``+stall_long=48000`` and ``+stall_short=16000`` to
``underrun_exact``. A case also takes ``+short_outage_us``,
``+long_outage_us``, ``+outage_us``, ``+link_down_us``, ``+rx_skew_ns``,
``+reply_timeout_us``, ``+bringup_us`` and ``+trigger_latency_cycles``.

Results
~~~~~~~

The cases below were run on the first connected top level, with every unit as
committed. Wall times are for one core each, two cases at a time. The CI set
took 5 minutes 46 seconds, of which 80 s were the build.

====================================  ======  ========  =============================
Case                                  Result  Wall (s)  First failure
====================================  ======  ========  =============================
``selftest``                          pass    5
``ring_selftest``                     pass    1
``full_seams``                        fail    110       stripe 7 stays PRIMING, so
                                                        ARMED never comes (fit,
                                                        coefficients, counters and
                                                        SDRAM content pass)
``reject_residual``                   pass    26
``window_limit``                      pass    26
``link_100m``                         pass    58
``reset_rx0``                         fail    154       link A counts 124 frames
                                                        where PHY A sent 125, then
                                                        PRIMING as above
``trigger_in_priming``                fail    130       PRIMING as above
``reject_few``                        pass    35
``degenerate``                        pass    31
``resume_only_on_commit``             pass    62
``rx_reset_with_frames_in_crossing``  fail    52        ``sdram_wdma`` assertion
                                                        "first flag out of place" at
                                                        1,637.4 µs, on the resend
                                                        after the rx reset
====================================  ======  ========  =============================

The other cases were not run on this top level, because each of them exposes
a stripe and would stop in PRIMING first.

The sequencer pulses ``blend_start`` for line 0 in the cycle after
``stripe_setup``, and ``blend_unit`` takes a start only once ``setup_done`` is
high, which it raises 39 cycles later. ``blend_done`` therefore never comes
and ``line_seq`` waits in PRIMING with its blend request pending.

In ``reset_rx0`` RXC of port 0 stops for 5 µs at 1,069 µs. Afterwards RESUME
is at frame 19, ``DROP_AHEAD`` counts frames 21 to 55 and ``DROP_CUT`` counts
one frame, so one of frames 19 and 20 is in no counter although PHY A sent
both.

In ``rx_reset_with_frames_in_crossing`` RXC stops 300 ns after frame 7 has
been accepted, while the core is taking it from the crossing. Frame 7 is not
committed and RESUME stays at 4,103, as it should. The first resent frame then
reaches ``sdram_wdma`` while the write DMA still waits for the rest of the
abandoned frame, so the DMA is not told to abandon it.

``--plant`` was seen to catch both planted faults: the changed FIT_START
frame in ``selftest`` and the changed coefficient of zone 4 in ``full_seams``
(``zone 4 coefficient 1 reads 0000389f, coef.hex gives 0000389e``). The
changed line of ``bitmap.hex`` cannot be reached while no stripe is exposed.

Meeting requests and underrun
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases of the interface's meeting table, ``registers_at_full_rate`` and
``underrun_exact`` were run on the committed RTL with ``--jobs 2``. Every one
of them passes.

==========================  ======  ========
Case                        Result  Wall (s)
==========================  ======  ========
``meet_both_links_write``   pass    46
``meet_read_in_fit``        pass    25
``meet_fit_in_exposure``    pass    97
``meet_coef_fit``           pass    97
``meet_trigger_in_arming``  pass    79
``meet_sdram_read_write``   pass    81
``meet_reset_in_frame``     pass    47
``registers_at_full_rate``  pass    144
``underrun_exact``          pass    114
==========================  ======  ========

In ``underrun_exact`` on the RTL of commit bdb1d26 (``tests/top/run.py
underrun_exact``) the fill of line 250 was held from 2,711.4 µs to 3,111.4 µs.
Line 186 was due at 2,982.1 µs and the last word of line 250 was read at
3,112.0 µs, so 186 lines were sent and ``UNDERRUN_LINE`` read 186. The shutter
fell 3.2 ns after the end of line 185, which is 300.4 core cycles after line
186 was due, because
lines 184 and 185 were already computed. Buffer 0 was then FREE and
``EVENT`` read 0x108. Stripe 8, held for 16,000 cycles, read line 250
16,414.9 cycles before it was due and ran whole.

In ``registers_at_full_rate`` 63 register reads were checked while both links
carried 112 stripe frames each, which took 2,085.6 µs because the register
frames share the links. Each port sent two status frames in the flow. The
first of them read ``EVENT`` 0, because it was sent for an event that the case
had cleared with ``CLEAR_EVENTS`` while the hold-off ran. The second reported
the refused ``ARM`` (``REFUSE`` 2) and stripe 7 COMPLETE together.

Each new check was seen to fail on a bad input. The runner of that time,
which still read the RTL for the items that the testbench reaches, was given
copies of ``rtl`` with ``SIM_SHORT`` renamed, one ``sdram_chan`` and
``warp_lane`` renamed, ``ldi_clocks`` renamed and ``issue_write`` renamed,
and printed a ``FAIL`` line for each. The testbench now names these items
itself (Running above). The cases ran against copies of ``rtl`` with one
planted fault each, and all of them failed:

==============================================  ==========================
Planted fault                                   Case that failed
==============================================  ==========================
register unit serves the recent port first      ``meet_both_links_write``
``UNDERRUN_LINE`` one line late                 ``underrun_exact``
coefficient reads served during a fit           ``meet_read_in_fit``
writes issued while a read waits for its page   ``meet_sdram_read_write``
status frame sequence counts in steps of two    ``registers_at_full_rate``
``FIT_START`` not refused while sequencing      ``meet_fit_in_exposure``,
                                                ``meet_coef_fit``
early trigger not reported in PRIMING or after  ``meet_trigger_in_arming``
the priming reads
cut burst not flagged when rx leaves reset      ``meet_reset_in_frame``
==============================================  ==========================

``underrun_exact`` with the two holds swapped (16,000 cycles on stripe 7 and
48,000 on stripe 8) failed on the line count, the owed-underrun check, the
shutter, ``UNDERRUN_LINE``, ``FAILURE`` and ``EVENT``, and on stripe 8 on the
margin check.

Reset and qualification runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The cases of Resets and PHY qualification ran with ``tests/top/run.py --all
--jobs 2`` on commit 97e952d, where 40 of the 42 cases passed and
``reset_rx0`` and ``reset_rx1`` failed. On commit e9e49cc, which shares one clean-link check between the
cases, ``full_seams``, ``reset_tx`` and ``reset_ctrl`` ran again and passed.

====================  ======  ========  =============================================
Case                  Result  Wall (s)  First failure
====================  ======  ========  =============================================
``reset_core``        pass    127
``reset_rx0``         fail    123       the stripe frame at the first rx cycle is
                                        neither accepted nor counted
``reset_rx1``         fail    127       as ``reset_rx0``
``reset_tx``          pass    165
``reset_ctrl``        pass    132
``edge_clock_stop``   pass    102
``link_100m``         pass    65
``link_1000_half``    pass    96
``link_drop``         pass    220
====================  ======  ========  =============================================

In ``reset_rx0`` and ``reset_rx1`` the frame running into the release is
counted in ``DROP_CUT``, without ``STRIPE_LOST``. The stripe frame and the
register read whose preamble meets the first rx cycle are lost without a
trace: no counter moves, the read gets no reply, and conservation then finds
two frames fewer than the PHY sent. A build of the case that held the
placement back by a further number of RXC edges, which was not committed, lost
the frames 1 and 8 edges later as well, and both frames were taken 16 and 40
edges later. The same cases print that the rx logic leaves reset 11 to 14 RXC
cycles after the clock returns, where the clock and reset plan states two.

In ``reset_tx`` a reply reaches the pins 781 ns after the end of its request,
and the tx reset is released 7.575 µs after a 5 µs lock loss. Of 23 placed
replies, every one timed to start 63 or fewer tx cycles after the release was
lost, and every one from 64 cycles on was sent whole. The read after each
placement was answered, and no stripe frame was lost to the resets.

In ``reset_core`` the core reset lasted 74.099 µs and ``OUTAGE_TIME`` read 74.
``OPEN`` and ``ARM`` during the reset were refused with ``REFUSE`` 8, and the
trigger 1 ns after the release was counted and reported with nothing sent. In
``edge_clock_stop`` the shutter fell 0.300 µs after the edge clock stopped. In
``link_drop`` port A was unqualified 119.2 µs after the link dropped and
qualified again 221 µs after the link came back, with 14 frames counted in
``DROP_UNQUAL``, 19 ahead and ``STRIPE_LOST`` 33.

Each new check was seen to fail. The checks were given wrong expected values
in a copy of the cases, 80 in all, one change per check, and the copy was
built apart and run once per case. Every changed check printed its ``FAIL``
line. The waits and guards that end a case were made to fire once each:
``link_drop`` without its link drop, a wait in ``reset_core`` for a frame that
is never sent, a wait in ``reset_tx`` for a core reset, and the ctrl release
and placed-frame guards of ``reset_ctrl`` and ``reset_rx1`` with their
conditions inverted. Each ended its case with a ``FAIL`` line. The checks of
``reset_rx0`` and ``reset_rx1`` at the first rx cycle failed on the RTL of
commit 97e952d. On commit 35f39c0, which counts the frames lost in an rx
reset, ``reset_rx0``, ``reset_rx1``, ``link_drop``, ``link_1000_half``,
``full_seams`` and ``registers_at_full_rate`` pass.

Core outage cases
~~~~~~~~~~~~~~~~~

Two cases stop the core PLL for 150 µs, longer than the 100 µs of the SDRAM
rule (Specification, SDRAM rows at a core stop). At each stop they invert in
the SDRAM models the content of every row that is open, as a row held open
past tRAS max would lose it, and they expect the model's tRAS max error for
exactly those rows.

========================  ===  ======================================================
Case                      CI   Checks
========================  ===  ======================================================
``outage_mid_transfer``   no   stops after 2 frames, with both links idle at frame
                               20, and with frames flowing: RESUME moved back 3
                               frames but not below ``SEQ_START``, ``MAX_AHEAD`` at
                               least the old RESUME minus 1, GAP until the resend
                               passes the old RESUME, no row open at the idle stop,
                               then COMPLETE, SDRAM content and bitmap
``outage_in_priming``     no   one stop while ARMED and one right after ``ARM``:
                               the buffer BAD both times, then a third reception
                               exposed whole
========================  ===  ======================================================

On commit 7cd2268 ``outage_in_priming`` passes, and every one of the 988
checks of ``outage_mid_transfer`` passes. The SDRAM models each report one
hold violation at the instant that case stops the core clock while commands
are in flight, which the case accepts as one command cut per core reset, so
it passes from commit 08880ac on.

Bring-up runs
~~~~~~~~~~~~~

The register unit checks each register frame against its own map of
address blocks (``block_of`` in ``reg_unit``). When these cases were written
that map lacked the page 0x0100 to 0x01FF, so every read and write of the
page answered status 1 with no data, although the top level decodes the page
and the bring-up registers answer it. The control unit bench drives the
bring-up registers directly and could not see this. The runs below were made
on a copy of the RTL (given with ``RTL_DIR``) with the page added to the map
by this line, which the release 1.2 RTL now holds::

    (first >= 16'h0100 && last <= 16'h01FF) ||

========================================  =========  ========  ======  ======
Case                                      Simulated  Wall (s)  Result  Checks
========================================  =========  ========  ======  ======
``revision``                              0.88 ms    22        pass    98
``sdram_test``                            2.01 ms    58        pass    589
``sdram_fault_dq_stuck_0``, ``_1``,       0.99 ms    30, 31    pass    120
``_dq_short``, ``_address_open``,                                      each
``_bank_short``
``sdram_test_cut``                        3.46 ms    126       pass    888
``mod_pattern``                           3.90 ms    143       pass    976
``rx_delay``                              10.77 ms   377       pass    3,273
========================================  =========  ========  ======  ======

Wall times are from three runs at a time beside other work. In
``sdram_test`` each channel gave 32 samples with all four phases seen. In
``rx_delay`` each sweep dropped 15 of the 56 frames of its link with a bad
FCS, link A also counted 3 in ``DROP_UNQUAL``, and after the resend both
links accepted 56 and the SDRAM content matched. Without the added line
every new case failed, and the CI set (``python3 tests/top/run.py``) passed
10 of 11 with ``revision`` failing for that reason. The cases have not yet
been run on the release 1.2 RTL as it now stands. At that time the board
test was refused with a COMPLETE buffer, which none of these cases
exercises.

Each check was seen to fail on a bad input, and three faults planted in a
copy of the RTL were each caught by their own case:

===============================================  ============================  ==========================================
Bad input                                        Case                          Result
===============================================  ============================  ==========================================
``+revision`` one above the placeholder          ``revision``                  FAIL on ``REVISION``, both ports, both
                                                                               read forms
DQ5 of SDRAM A stuck at 0 in the clean case      ``sdram_test``                FAIL, no phase seen, state 3, the
                                                                               refusals answered after the test
fault not planted                                ``sdram_fault_dq_stuck_0``    FAIL, passed with zero words
DQ29 expected, DQ30 planted                      ``sdram_fault_dq_stuck_1``    FAIL on READ and DIFFER
DQ16 with DQ22 expected, DQ17 planted            ``sdram_fault_dq_short``      FAIL on EXPECTED and DIFFER
A11 expected, A12 planted                        ``sdram_fault_address_open``  FAIL on READ and DIFFER
BA0 expected, BA1 planted                        ``sdram_fault_bank_short``    FAIL on READ and DIFFER
``bringup_regs`` writes state 0 in place of      ``sdram_test_cut``            FAIL, state 0 during the reset
the cut state
pair 1 seeds 0x54 and 0x55555554 in              ``mod_pattern``               FAIL, one seed error on pair 1 in PRBS-7
``mod_link``                                                                   and in PRBS-31
``rx_delay_ctl`` with DIRECTION inverted         ``rx_delay``                  FAIL, position -1 and 38 taps after one
                                                                               step later
===============================================  ============================  ==========================================

The check that the first-cycle start in ``sdram_test_cut`` leaves the SDRAM
model clean was not seen to fail, because it would need a channel that
issues a command before its restart is done, and no such input was built.


Release runs
------------

Two release runs use the top-level testbench beyond its cases: the rate run,
which exposes one long stripe while the next arrives on both links at the full
rate, and the line coverage of the RTL over every top-level case. Their files
are in ``tests/release``, and ``tests/release/release.mk`` gives the make
targets:

.. code-block:: sh

   make rate RATE_LINES=60000
   make coverage

``make rate`` runs a stripe of 240,000 lines unless you set ``RATE_LINES``.
Both targets print their progress and end with ``rate PASS`` or ``coverage
PASS``. A missing tool, a failed build, a crash, a missing figure or an
unparsed result line makes them fail.

Rate bench
~~~~~~~~~~

``tests/release/rate.py`` writes a copy of ``tb_top.sv`` into its build folder
with the case runner replaced by ``rate_runner`` from
``tests/release/rate_bench.svh``, so the board, the models and the host driver
are those of the top-level testbench. The copy changes three lines (the module
name, the runner class and one include), and the script stops with a
``FAIL`` line when ``tb_top.sv`` no longer holds exactly one of each. It reads
``ldi_top`` through the top-level runner, so it needs the same items listed
under Running. It builds with ``-O3`` and runs one simulation on one core
unless you give ``--threads``.

The copy also rewrites three monitors that wait after every event, because
each such wait costs the simulator a time step of its own. The check that
both SDRAM clock pins match is made when the pins next change instead of
0.01 ns after each edge, and it still counts every mismatch of 0.01 ns or
more. The stall and select monitors wait only when a case has armed them,
which the rate case never does. A monitor that is not found in its expected
form is kept as it is, which only slows the run.

The case is written by ``tests/release/rate_case.py`` with the reference model
into the build folder:

===========================  ================================================
Item                         Value
===========================  ================================================
Grid                         6 by 16 zones of 1,000 by 16,000 px from
                             (2,000, 3,000), B = 64, ``RESID_LIMIT`` 512
Fiducials                    864, nine a zone, on a smooth warp of up to
                             about 35 px with 0.1 px rms noise
Stripe                       at (2,700, 3,500), 240,000 lines or fewer, first
                             stripe 21 and then stripe 22
Source                       each 32-bit word a hash of the stripe number,
                             the line and the word (``source_word`` in the
                             bench, ``source_words`` in the script)
Expected lines               one CRC-32 per exposed line (``crc.hex``),
                             computed from the model's blend and remap
===========================  ================================================

The grid covers a 240,000-line stripe whatever length you run. Because the
source is a hash, the bench builds every stripe frame as it sends it and no
stripe file is written. The script checks its chunked expected lines against
``blend.exposed_bitmap`` on 400 lines across a row seam and against the exact
path on three of them. Before the bring-up the bench compares frames 0, 1 and
the last of each link, and frame 0 of the next stripe, with the model's frames
byte for byte.

The exposed stripe is not received in full. Only its last 64 frames on each
link (``--tail-frames``) go over the links, and the words of the frames before
them are written into the opened buffer of both SDRAM models through their
``poke`` hook, from the same ``link_word`` function that fills the frames. The
bench writes ``SEQ_START_A`` and ``SEQ_START_B`` to the sequence numbers of the
first frame sent, so the frames carry the sequence numbers, places and flags
that they have in a whole stripe. The design completes the stripe as it does
any other: both links accept their last frame in order, and the commit of its
last word moves RESUME past it. Reception at the full rate over a whole stripe
is shown by the 60,000-line runs in the rate run record. The preload halves
the simulated time, because only the exposure and the next stripe's reception
remain.

The sequence is:

#. bring-up, configuration and fit, with the readback compared with
   ``coef.hex``
#. ``SEQ_START`` moved to the first frame sent, ``OPEN`` of stripe 21, the
   preload of its buffer, and its last frames streamed on both links, then
   COMPLETE and the words of those frames compared in both SDRAM models
#. ``SEQ_START`` set back, ``OPEN`` of stripe 22, ``ARM`` of stripe 21
#. stripe 22 streamed on both links, with the trigger after its fourth frame,
   so that reception covers the whole exposure
#. the CRC of every exposed line compared with ``crc.hex`` as it arrives, and
   the shutter checked as in the cases
#. stripe 22 COMPLETE in the other buffer, the link counters, and every word
   of stripe 22 in both SDRAM models compared with the source

No register frame is sent while a stripe is streamed, because a register
frame on port A takes one frame time from the stripe. The feeder keeps two
frames queued at the PHY model, so frames leave with the 12-byte gap. The PHY
clocks run 60 ppm fast and 70 ppm slow with a slow drift, as in every case.

Figures
~~~~~~~

The bench prints each figure as a ``RESULT`` line, and ``rate.py`` judges them.
A figure that is missing fails the run. The SDRAM figures are taken between
lines 256 and L - 256 of the exposure, because the fill ends about 200 lines
before the last line.

==============================  ============================================  ==================
Figure                          Measured as                                   Target
==============================  ============================================  ==================
Pixel rate                      4,096 / line period from the receiver's       at least 1.9199
                                line start times                              Gpix/s
Line CRC                        lines whose CRC equals the model's            every line
Fill lead                       least ``filled - (y + 65)`` at each           above 0 lines
                                ``line_go`` while the fill is running
Fill time                       longest time from an accepted fill request    below 256 cycles
                                to the last broadcast word
Link payload                    1,468 bytes per frame over the spacing of     at least
                                frame ends at the PHY model, per link, for    954.0 Mb/s
                                the last frames of stripe 21 alone and
                                during the exposure
Frame take                      longest time from the first to the last word  below 1,476
                                of a frame at the SDRAM write stream          cycles
SDRAM written, read             words at the SDRAM model times 32 bits over   0.95 and
                                the steady part of the exposure               1.019 Gb/s
Words read per line             SDRAM reads over lines exposed                68 +- 0.5 %
Command cycles                  SDRAM clocks with a command                   at most 70 %
Turnaround, measured            stripe 22 from the start of its first frame   35.2 +- 0.1 ms
                                to its last word in both SDRAM models, less
                                the exposure of stripe 21
Turnaround, from the periods    44,469 frame periods and the commit latency,  35.2 +- 0.1 ms
                                less 240,000 line periods
==============================  ============================================  ==================

The targets hold for 240,000 lines. A shorter run of L lines with F frames a
link is judged on its measured turnaround against F x 12,304 ns less L x
2,133.3 ns, within 0.1 ms x L / 240,000 + 0.02 ms, and on the turnaround
that its own frame and line periods give for 240,000 lines.

``rate.py`` prints the speed of the simulation from the time stamps of the
log, over the whole run and from the ``ARM`` on, with the load average of the
machine.

==================  ==========================================================
Option              Use
==================  ==========================================================
``--lines``         stripe length, 240,000 by default
``--build``         build folder (``build/release/rate``)
``--no-build``      reuse the last binary
``--threads``       Verilator simulation threads, 1 by default
``--opt``           C++ optimization level, 3 (the default) or 2
``--tail-frames``   frames of stripe 21 sent on each link, 64 by default
``--plant``         a wrong CRC for line 100 and a 13-byte gap on link B,
                    which must fail the CRC check and both link B payload
                    figures
``--judge LOG``     judge the ``RESULT`` lines of a log again (give
                    ``--lines`` with it)
==================  ==========================================================

Line coverage
~~~~~~~~~~~~~

``tests/release/coverage.py`` loads the top-level runner, adds
``--coverage-line`` and ``-O2`` to its build, gives every case its own data
file and runs every case, three at a time by default. It then merges the data
with ``verilator_coverage``, writes ``merged.info`` and an annotated copy of
the sources, and counts the lines of ``rtl`` only. ``uncovered.txt`` in the
build folder lists the figure of every file and each uncovered line.

The target is 90 % of the RTL lines that carry a coverage point. The run fails
when a case leaves no data file, when a file of ``rtl/files.f`` with an
``always`` or ``initial`` block in an instantiated module carries no point, or
when the figure is below the target. A file without such a block (a package or
a module of instances and assignments) and a file that no other RTL file
instantiates are listed with that reason. Note that Verilator 5.046 counts the
items of a ``case`` inside a function as never run, even when they are.
``--merge-only`` merges the data files of the last run again, and ``--target``
sets another figure.


Netlist and four-state runs
---------------------------

Two release runs check what the Verilator testbench cannot see. The netlist
smoke test simulates the netlist that yosys writes after ``synth_ecp5``, so a
synthesis step that changes behaviour shows up as a wrong bitmap. The
four-state run simulates the RTL of the whole top level under Icarus Verilog,
which keeps X and Z, so a control output that depends on an unreset register
shows up as unknown after the reset.

Netlist smoke test
~~~~~~~~~~~~~~~~~~

The netlist comes from the synthesis script of ``make synth`` with
``SIM_SHORT`` set to 1 and ``write_verilog -noattr`` added, because the full
board timers keep both links unqualified for the first 42 ms (11 ms of PHY
reset and 31 ms of settling). ``SIM_SHORT`` only shortens
six timer constants, so the runner compares the netlist with the release
netlist (the ``synth`` JSON written out as Verilog) and fails when a count of
any hard cell differs. Counts of LUT4, TRELLIS_FF, CCU2C and TRELLIS_DPR16X4
may differ slightly because the counters are narrower, and the runner prints
them.

The cells are simulated with these models:

=======================================  ======================================
Cells                                    Model
=======================================  ======================================
LUT4, TRELLIS_FF, CCU2C,                 ``common_sim.vh`` and ``ccu2c_sim.vh``
TRELLIS_DPR16X4                          of the installed yosys
                                         (``share/ecp5``), read where they lie
DP16KD, PDPW16KD, MULT18X18D, EHXPLLL,   ``sim/prim``
ECLKSYNCB, CLKDIVF, ODDRX1F, ODDRX2F,
IDDRX1F
TRELLIS_IO                               BB or OB of ``sim/prim``
=======================================  ======================================

Note that the DP16KD in the ``cells_sim.v`` of yosys 0.69 is an empty
blackbox, so the bench takes the two files that ``cells_sim.v`` includes and
the DP16KD model of ``sim/prim``. That model covers the 9/9, 18/18 and 36/36
bit configurations that the netlist uses (the register crossings take 9/9), with the pin mapping of the yosys ECP5
memory library, and stops at any other. Since release 1.2 it also loads
``INITVAL_00`` to ``INITVAL_3F`` at time 0, because the revision ROM is a
DP16KD with contents, and the RTL benches that take every file of
``sim/prim`` use it as well. Each TRELLIS_IO is simulated as the
BB or OB that synthesis mapped it from, because Verilator rejects the
``T === 1'bz`` test of the yosys model.

Before the netlist run, ``tests/gate/dp16kd_probe.py`` checks the DP16KD
model. It synthesizes an 18-bit and a 36-bit memory with byte enables
(``tests/gate/dp16kd_probe.sv``) with ``synth_ecp5``, simulates the netlist
beside the RTL under random writes and reads on a few addresses and compares
every read. A third memory of 4,096 words by 33 bits is written on one clock
and read on another, like the memory of ``cdc_fifo``, and the probe fails
unless it becomes eight blocks with both ports at 9 bits. With ``--plant``
the probe swaps the two halves of a 36-bit read and the two 9-bit halves of
a word read in 9-bit mode in a copy of the model, and each fault must show on
its own memory.

Before the build the runner copies the netlist and removes every parameter
and pin that a model does not declare, and it prints each one. A removed pin
must be tied to a constant and a removed ``INITVAL`` must be zero, or the run
fails. In the netlist of commit 45f8972 these were the C, SOURCEA and SOURCEB
inputs of MULT18X18D, all tied to 0, the MULT18X18D settings that the model
leaves out (``CAS_MATCH_REG``, ``CLK0_DIV`` to ``CLK3_DIV``,
``HIGHSPEED_CLK``, ``MULT_BYPASS``, ``REG_INPUTC_*``, ``REG_PIPELINE_CE``,
``REG_PIPELINE_RST`` and ``SOURCEB_MODE``), the ``GSR`` of the DDR registers
and the zero ``INITVAL`` of the block RAMs.

The bench ``tb_netlist`` places the netlist on the board of ``tb_top``, with
``sdram_trace`` taken from ``tb_top.sv`` and the host driver included. The
DQ output enables for the SDRAM models come from the ``dq_t`` nets that the
netlist keeps, and the runner writes one assignment per pad. The case uses
the ``full_seams`` folder: bring-up, configuration and fit with the readback
and coefficients checked, then stripe 7 cut to its first 32 lines, the link
counters, the SDRAM content, the 32 exposed lines, the shutter and
``EXPOSE_LINE``. Every line of a cut stripe reads source lines past the cut,
where the lanes insert zeros, so the runner computes the expected bitmap
with the reference model from the case files. It first runs the model on the
whole stripe and fails unless the result equals ``bitmap.hex``.

The release netlist itself runs only through its start-up, because its
timers keep the links unqualified. With ``--startup-us`` the same bench
watches the first microseconds without a case. Both SDRAM models must see a
complete initialization and periodic refresh after it, with no violation,
while the PHY resets and the shutter stay low. The SDRAM models keep their
own 100 µs power-up wait, which the channel's full 200 µs wait meets.

The netlist has no ``warp_lane``, so the cache ring checker is not bound,
and the trigger latency, fill stall and meet counter hooks are not used.

The run uses Verilator. Icarus cannot run the SDRAM model, which needs
associative arrays, and the case needs both SDRAM channels.

Four-state start-up run
~~~~~~~~~~~~~~~~~~~~~~~

The bench ``tb_four_state`` places ``ldi_top`` with ``SIM_SHORT`` set to 1 on
one 25 MHz oscillator, with both PHY models on the MDIO bus and its pull-up,
the modulator receiver and the trigger source. Icarus cannot run the SDRAM
model, so the SDRAM pins are left open and DQ floats. No pull is fitted, so a
pad that the design leaves floating would still show as Z.

The watched control outputs are ``mod_shutter``, ``mod_frame_p``, CS#, CKE,
RAS#, CAS# and WE# of both SDRAM channels, both PHY resets, both TX_CTL,
``eth_mdc`` and the four LEDs, 21 pins in all.

The reset ends when every unit copy of the ctrl, core and tx resets and both
rx resets are known low. From then on every watched output must stay 0 or 1
until the end of the run (150 µs by default). The bench prints
one row per output with the time at which it last became known, that value,
its value at the end of the reset and at the end of the run, and the number
of unknown values after the reset. A run fails when the reset never ends,
when a row is missing or when any output is X or Z after the reset.

Icarus 13 rejects nineteen constructs in eight RTL files and aborts on the
chip select decode of the PDPW16KD model. The runner copies ``rtl`` and
``sim/prim`` into the build folder and rewrites those lines without changing
their meaning. Each rewrite must match exactly as often as listed, so a changed
line stops the run instead of passing unseen.

================================  ===  ========================================
File                              N    Rewrite
================================  ===  ========================================
``rtl/ctl/ctl_unit.sv``           2    ``'{default: FREE}`` as a replication
``rtl/fit/fit_unit.sv``           3    named ``uop_t`` patterns as
                                       concatenations in field order
``rtl/fit/fit_unit.sv``,          7    enum conditionals with a cast to their
``rtl/eth/eth_rx.sv``,                 type
``rtl/eth/reg_unit.sv``
``rtl/eth/link_regs.sv``          2    read of ``counter[link]`` by a variable
                                       as a choice of two constant selects
``rtl/ldi_top.sv``                2    loops over the lanes that index packed
                                       arrays by the lane as sixteen constant
                                       indices
``rtl/ctl/ctl_unit.sv``           1    the localparam array of write
                                       addresses as constants in the write
                                       select compares
``rtl/common/dsp_multiply.sv``    1    the string localparam chosen by a
                                       conditional as an untyped localparam
``rtl/sdram/sdram_ctrl.sv``       1    ``'{default: '0}`` of the two idle
                                       counters as two assignments
``sim/prim/pdpw16kd.sv``          2    chip select decode by shifts instead of
                                       bit selects of a string parameter
================================  ===  ========================================

Icarus prints ``internal error: 18vvp_fun_anyedge_aa: recv_object(...) not
implemented`` once at the start. The same line appears in
``tb_icarus_smoke``, which contains only the board models, so the runner
notes it once and fails if it appears more often.

Running
~~~~~~~

``tests/gate/gate.mk`` defines two targets for the main ``Makefile``, which
includes it. You can also run the two scripts directly with the options
below.

========================  =====================================================
Command or option         Use
========================  =====================================================
``make netlist-smoke``    synthesizes the ``SIM_SHORT`` netlist, writes the
                          release netlist as Verilog, runs the DP16KD probe,
                          the short stripe on the ``SIM_SHORT`` netlist and
                          300 µs of the release netlist
``make four-state``       runs ``tests/gate/four_state.py``
``--lines``               lines of the cut stripe (32)
``--no-build``            reuse the netlist binary
``--plant``               netlist: one pixel of the expected bitmap inverted.
                          Four-state: the test register left unknown at reset.
                          The run passes only when the fault is caught.
``--startup-us``          netlist: start-up only, for full-length timers
``--run-us``              four-state run length (150)
``RTL_DIR``               four-state: run against a modified copy of ``rtl``
========================  =====================================================

Each script prints its steps and ends with ``N passed, N failed``. A missing
tool, netlist or case file, a failed build, a crash, a time-out or a missing
``PASS`` line is a failure.

Results
~~~~~~~

Every run passes on the RTL of commit 45f8972. Each run record gives its
commands, report lines and what was left unchecked.

==========================  ======  ===========================================
Run                         Result  Figures
==========================  ======  ===========================================
DP16KD probe                pass    19,995 cycles, no read differs
netlist smoke test          pass    32 of 32 lines equal to the model, 498
                                    checks, 1,233.8 µs simulated in 162 s
release netlist start-up    pass    both SDRAMs initialized, 28 refreshes each
                                    in 300 µs, PHY resets and shutter low
four-state start-up         pass    21 outputs known from the end of the reset
                                    at 14.133 µs to 150 µs
==========================  ======  ===========================================

The figures come from the run records "Release run 3: netlist smoke test"
and "Release run 4: four-state start-up under Icarus".
