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

``rgmii_phy_model`` acts as one PHY strapped as in the raw recorder reference,
section Ethernet hardware: receive delay enabled and transmit delay disabled.
It sends frames to the FPGA on RXC, RX_CTL and RXD, collects the frames that
the FPGA sends on TXC, TX_CTL and TXD, and answers clause 22 MDIO.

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
``TX_SETUP``      1.0      minimum TXD and TX_CTL setup to a TXC edge (assumed)
``TX_HOLD``       0.8      minimum TXD and TX_CTL hold after a TXC edge
                           (assumed)
``MDIO_DELAY``    20.0     delay from the MDC rising edge to the PHY's MDIO
                           output
``MAX_MESSAGES``  10       messages printed per check
================  =======  ====================================================

Receive
~~~~~~~

RXC runs at 125 MHz at 1000 Mb/s. The receive delay is modelled by changing
RXD and RX_CTL ``RX_SKEW`` before every RXC edge, so each edge sits in the
middle of a 4 ns data eye. Frames leave the queue in order with ``gap_bytes``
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
against both TXC edges at its pins while it is out of reset. It samples the low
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
the page to its default.

=======  ========  ========  ==================================================
Page     Register  Reset     Content
=======  ========  ========  ==================================================
any      0x1f      0x0000    page select
0        0x00      0x1140    control, bit 15 self-clearing reset
0        0x01      --        status: bit 2 link (latched low until read), bit 5
                             autonegotiation complete, abilities 0x7909
0xa43    0x1a      --        PHYSR: bit 2 link, bit 3 full duplex, bits 5:4
                             speed (2 is 1000, 1 is 100, 0 is 10 Mb/s)
others   others    0x0000    stored as written
=======  ========  ========  ==================================================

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
``send_frame(bytes)``                      queue a frame given from destination
                                           address to FCS as a byte array, the
                                           model adds the preamble and SFD
``load_hex(filename)``                     queue the frames of a wire-byte file
``last_frame_id()``                        id of the last frame queued, ids
                                           count from 0
``corrupt_byte(id, position, mask)``       XOR a byte of a queued frame
``error_byte(id, position)``               assert RX_ER during a byte
``drop_frame(id)``                         remove a queued frame from the wire
``receive_frame(bytes, good)``             wait for the next frame from the
                                           FPGA, from destination address to
                                           FCS
``phy_address``, ``gap_bytes``             MDIO address and idle bytes
``frames_sent``, ``frames_dropped``,       receive statistics
``frames_cut``
``frames_received``, ``frames_bad``        transmit statistics
``mdio_reads``, ``mdio_writes``            answered MDIO frames
=========================================  ====================================

Byte positions count from the first destination address byte. A wire-byte file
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
``tx preamble``   a frame does not start with exactly seven 0x55 and 0xD5
``tx fcs``        the FCS is wrong
``tx short``      a frame is shorter than 64 bytes
``tx gap``        fewer than 12 (or ``gap_bytes``) idle bytes precede a frame
``tx error``      TX_ER is asserted during a frame
``tx nibble``     a frame at 100 Mb/s ends on an odd nibble
``mdio frame``    a frame has bad start or operation bits, or a write has a bad
                  turnaround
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
``unwritten_reads`` count bus traffic.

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


Trigger source
--------------

``trigger_source`` drives the encoder trigger. ``fire(delay)`` gives a pulse of
``PULSE_WIDTH`` (100 ns by default) after a delay, and ``fire_random(earliest,
latest)`` places the pulse at a random 1 ps step in a window, so that over many
pulses the trigger falls everywhere within a core cycle. ``pulses`` and
``last_pulse`` record what was sent. Connect the trigger to the receiver's
``marker`` to measure the trigger-to-first-pixel latency.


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
