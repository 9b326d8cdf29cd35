Clock and reset plan
====================

One 25 MHz oscillator on the board feeds three dedicated PLL inputs. The core
PLL makes the 240 MHz edge clock for the modulator serializers, and a CLKDIVF
divides it by two into the 120 MHz core clock. The Ethernet PLL makes the
125 MHz transmit clock and its copy at +90 degrees. The control PLL makes the
60 MHz ctrl clock, which runs the supervisor, so the supervisor keeps running
and reports when the core PLL loses lock. The two receive clocks come from the
PHYs. The clock module ``ldi_clocks`` holds the PLLs, the edge clock buffer,
the divider and the gearbox start sequencer.


Clocks
------

=======  ==============  ================  ======================================  =========================================
Domain   Net             Frequency         Source                                  Drives
=======  ==============  ================  ======================================  =========================================
edge     ``clk_edge``    240 MHz           core PLL CLKOP through ECLKSYNCB,       ODDRX2F of the modulator pairs only
                                           bank 2
core     ``clk_core``    120 MHz           CLKDIVF, DIV 2.0, of ``clk_edge``       lanes, blender, SDRAM channels,
                                                                                   sequencer, SDRAM clock pins through
                                                                                   ODDRX1F
rx0      ``eth0_rxc``    125 MHz           PHY of port 0, ball F2 (PCLKT7_0)       RGMII receive, MAC, parser of link A
rx1      ``eth1_rxc``    125 MHz           PHY of port 1, ball G3 (PCLKT7_1)       RGMII receive, MAC, parser of link B
tx       ``clk_tx``      125 MHz           Ethernet PLL CLKOP                      MAC transmit of both ports
tx90     ``clk_tx90``    125 MHz, +90 deg  Ethernet PLL CLKOS                      ODDRX1F of the two TXC pins only
ctrl     ``clk_ctrl``    60 MHz            control PLL CLKOP                       register unit, MDIO, fitter,
                                                                                   supervisor, control unit, gearbox
                                                                                   sequencer
=======  ==============  ================  ======================================  =========================================

The receive clocks run at 25 MHz when a PHY links at 100 Mb/s. Such a port is
not qualified, and its logic still runs and counts frames. The LPF constrains
every clock of the table and the three references at 25 MHz.


PLL settings
------------

The dividers come from ``ecppll``. With the feedback taken from CLKOP, the
phase detector runs at f_PFD = 25 MHz / CLKI_DIV, the VCO at
f_VCO = f_PFD x CLKFB_DIV x CLKOP_DIV and each output at f_VCO / CLKOx_DIV.
``ecppll`` keeps f_PFD between 3.125 and 400 MHz, f_VCO between 400 and
800 MHz and every output between 10 and 400 MHz, and every setting below lies
inside those limits.

=========  =========  ========  =========  =========  =====  =====  ==================================
PLL        Placed at  CLKI_DIV  CLKFB_DIV  CLKOP_DIV  f_PFD  f_VCO  Outputs
=========  =========  ========  =========  =========  =====  =====  ==================================
core       UR, A19    5         48         2          5      480    CLKOP 240 MHz, CPHASE 0
Ethernet   UL, A6     1         5          5          25     625    CLKOP 125 MHz, CPHASE 2, FPHASE 0,
                                                                    and CLKOS 125 MHz, DIV 5,
                                                                    CPHASE 3, FPHASE 2
control    LR, U16    5         12         10         5      600    CLKOP 60 MHz, CPHASE 4
=========  =========  ========  =========  =========  =====  =====  ==================================

Frequencies are in MHz. A CPHASE step is one VCO period and an FPHASE step an
eighth of one, so CLKOS lags CLKOP by (3 + 2/8 - 2) x 1.6 ns = 2.0 ns, which
is 90 degrees of 8 ns.

The SDRAM clock pins are driven from the core clock by ODDRX1F with D0 low and
D1 high, inside the SDRAM channels. No PLL output is used for them, because
CLKDIVF may start on either edge of the 240 MHz clock and the phase of a
separate 120 MHz output against the core clock would change from one start to
the next.


Clock module
------------

==================  =====  ====  ===============================================
Port                Dir    Dom   Meaning
==================  =====  ====  ===============================================
``ref_clk_core``    in     --    25 MHz reference of the core PLL
``ref_clk_eth``     in     --    25 MHz reference of the Ethernet PLL
``ref_clk_ctrl``    in     --    25 MHz reference of the control PLL
``clk_edge``        out    --    240 MHz, only to ODDRX2F ECLK
``clk_core``        out    --    120 MHz core clock, also ODDRX2F SCLK
``clk_tx``          out    --    125 MHz transmit clock
``clk_tx90``        out    --    125 MHz at +90 degrees, only to the TXC ODDRX1F
``clk_ctrl``        out    --    60 MHz ctrl clock
``core_locked``     out    --    core PLL lock, raw
``eth_locked``      out    --    Ethernet PLL lock, raw
``ctrl_locked``     out    --    control PLL lock, raw
``gearbox_reset``   out    ctrl  reset of CLKDIVF and of every ODDRX2F on the
                                 edge clock, high while the gearbox is stopped
``gearbox_ready``   out    ctrl  high once the start sequence has finished
==================  =====  ====  ===============================================

The lock outputs are asynchronous. Every user synchronizes them with two
registers in its own domain, except the shutter gate, which uses them raw.

Gearbox start
~~~~~~~~~~~~~

The edge clock and the core clock must start on the same edge in CLKDIVF and
in every ODDRX2F, or the four bits of a core cycle leave the pins in a rotated
order. The sequencer in ``ldi_clocks`` runs on the ctrl clock and drives the
ECLKSYNCB ``STOP`` input and ``gearbox_reset`` in this order:

=====================  ======  =================  ====================================
State                  STOP    ``gearbox_reset``  Leaves after
=====================  ======  =================  ====================================
``WAIT_LOCK``          low     high               both locks high, synchronized, then
                                                  1,024 ctrl cycles (17.1 µs)
``STOP_EDGE``          high    high               8 ctrl cycles
``RELEASE_DIVIDER``    high    low                8 ctrl cycles
``START_EDGE``         low     low                8 ctrl cycles
``RUNNING``            low     low                lock loss
=====================  ======  =================  ====================================

``gearbox_ready`` is high in ``RUNNING`` only. The divider and the serializers
leave reset while the edge clock is stopped, so both clocks start together at
the first edge after STOP falls. Eight ctrl cycles are 32 edge clock cycles.
The latency of STOP inside ECLKSYNCB was not found in the documents read for
this plan, so the 32 cycles are an assumed margin.

A fall of either the core or the control PLL lock clears the sequencer
asynchronously, which raises ``gearbox_reset`` at once and stops the core clock
until the sequence has run again. The supervisor must hold the core domain in
reset until ``gearbox_ready`` is high and its own settling count has expired,
because the core clock does not run before that.

No logic may count on core clock edges after a lock falls. The clock module
stops the core clock itself at that moment, and the documents read for this
plan give no frequency or duration for the PLL outputs of an unlocked PLL.
The simulation model stops every output when LOCK falls. When the reference
stops, LOCK can also stay high for a while, because the lock detector runs on
the reference (Lattice describes this for its earlier PLLs), so the clock can
stop with no lock fall at all. The activity monitor in ctrl catches that case
within 1 µs. A unit that must leave its outputs in a safe state does so through
an asynchronous preset on the core reset, as the SDRAM chip selects do. The
SDRAM channel bounds the rows that a stop can leave open instead of closing
them at the stop (Raster engine specification, section SDRAM rows at a core
stop).

``gearbox_reset`` crosses from ctrl into the IOLOGIC of the core and edge
domains. nextpnr times it as the ctrl to core path
``clocks.gearbox_reset_TRELLIS_FF_Q.Q`` to ``data0_buffer$IOL.LSR`` (2.04 ns in
the placement check). The path needs no timing, because its release happens
only while STOP holds the edge clock, and therefore the core clock, still. The
clock module testbench asserts that order on every start.


Clock-domain crossings
----------------------

All domains are asynchronous to one another, except edge and core, which meet
only in the IOLOGIC gearbox, and tx and tx90, which meet only at the TXC pins.

===================  ==============================================  =========================================
From, to             Data                                            Kind and synchronizer
===================  ==============================================  =========================================
rx0, rx1 to core     accepted stripe data frames                     asynchronous FIFO, Gray-coded pointers,
                                                                     two registers on each pointer
rx0, rx1 to ctrl     register frames and per-frame drop reasons      asynchronous FIFO, Gray-coded pointers
rx0, rx1 to ctrl     first busy record of a busy state: source, tag  request and acknowledge handshake
                     and first address (112 bits)
ctrl to tx           reply and status frames                         asynchronous FIFO, Gray-coded pointers
ctrl to core         configuration, commands                         request and acknowledge handshake, two
                                                                     registers on each of the two levels
core to ctrl         status, events, resume points                   request and acknowledge handshake
core to rx0, rx1     resume point for the reload of the expected     request and acknowledge handshake
                     number
ctrl to core         coefficient store                               dual-clock EBR, ownership passed by
                                                                     handshake, written in ctrl, read in core
pin to core          encoder trigger                                 two registers
pins to ctrl         modulator ready                                 two registers
PLLs to ctrl, core   lock levels                                     two registers
core, rx0, rx1, tx   clock activity toggles                          two registers in ctrl, then an edge
to ctrl                                                              detector
ctrl to pin          MDC, MDIO                                       made in ctrl with a clock enable, no
                                                                     crossing
ctrl to IOLOGIC      ``gearbox_reset``, STOP                         sequenced, see Gearbox start
edge and core        serializer words                                ODDRX2F only
tx and tx90          TXC                                             ODDRX1F on tx90 only
core, ctrl, PLLs to  shutter                                         AND gate, no register
pin
ctrl to core         SDRAM board test start, per channel             toggle pulse (``cdc_pulse``) and one core
                                                                     register, a start waits in ctrl until
                                                                     the crossing is out of reset
core to ctrl         SDRAM board test snapshot, per channel: run     request and acknowledge handshake, a
                     toggle, running, result, phase, address,        new snapshot as soon as the last one is
                     expected and read word (95 bits)                taken
ctrl to core         pattern on and pattern select (3 bits)          request and acknowledge handshake, sent
                                                                     on a change and again after every reset
                                                                     of the crossing
core to ctrl         pattern active                                  two registers
pins to ctrl         DELAYF CFLAG of each port, the OR of its five   two registers in ``rx_delay_ctl``
                     cells
ctrl to IOLOGIC      DELAYF LOADN, MOVE and DIRECTION                made in ctrl registers, in whole ctrl
                                                                     cycles (Specification, Receive delay)
===================  ==============================================  =========================================

The test crossings carry a run toggle, because a snapshot can be taken before
a start has reached the channel. The channel side flips its toggle in the
core cycle in which the channel raises ``test_running``, so a snapshot
carries both or neither, and ctrl flips its own copy when it sends the start.
ctrl takes a snapshot as the end of a run only when the two toggles agree.
Both toggles return to zero with the core side of the crossing. The pattern
word is sent as a whole, so the select is settled in the core cycle in which
``pattern_on`` rises.

Every FIFO and handshake is reset as a unit. A reset on either side is passed
to the other side, both pointers clear, and the crossing accepts nothing until
both sides are out of reset. It reports that to its writer meanwhile, and a
frame that a reset cuts is counted as lost. A framed FIFO keeps a frame left
open by a reset of either side marked as cut until its writer commits or
discards it. Each writer in this design is reset with its write side, so it
discards once as it leaves reset.


Resets
------

The ctrl domain is the reset master. Every other domain has a reset that is
asserted asynchronously and released through two registers in its own clock.

======  ==================================================  =====================================================
Domain  Asserted while                                      Released
======  ==================================================  =====================================================
ctrl    control PLL unlocked                                two ctrl cycles after lock
core    core or control PLL unlocked, gearbox not ready,    by the supervisor after ``gearbox_ready`` and its
        core clock stopped, ctrl in reset                   settling count, two core cycles later
edge    ``gearbox_reset``, raised by the gearbox sequencer  by the gearbox sequence while STOP holds the edge
        when the core or control PLL lock falls             clock, then the core reset as above
rx0,    RXC of that port absent, ctrl in reset              two RXC cycles after the supervisor sees RXC again,
rx1                                                         11 to 20 RXC cycles after the clock returns
tx,     Ethernet PLL unlocked, ctrl in reset                two tx cycles after lock
tx90
======  ==================================================  =====================================================

The supervisor watches each RXC through bit 3 of a counter in that clock,
which toggles every 8 RXC cycles and reaches ctrl through two registers. The rx
reset is therefore released 11 to 20 RXC cycles after the clock returns, and
the cases ``reset_rx0`` and ``reset_rx1`` measure 11 to 14.

What a reset of one domain alone does:

* ctrl: the register unit, control unit, fitter and supervisor restart with
  their reset values, and the supervisor holds the core, tx and rx domains in
  reset meanwhile. The host reloads the configuration after relock. Only a loss
  of the oscillator causes it, which unlocks every PLL. The length of such an
  outage is not known to ctrl, so both buffers are set to FREE and the resume
  points return to their ``SEQ_START`` values. The counters restart from zero,
  and each rx side forgets the frame it was receiving as the reset began, so
  only frames that end after the ctrl release are counted. The bring-up
  registers restart as well, and the receive delay of both ports returns to
  its default.
* core: the lanes, blender, sequencer and SDRAM channels restart. Both SDRAM
  chip selects are held inactive by the asynchronous reset of their output
  registers. The crossings on the core side refuse transfers, and each link
  reloads its expected number from its resume point. The ctrl domain times the
  outage. An outage above 100 µs moves each receiving link's resume point back
  3 frames and turns a PRIMING or ARMED buffer BAD, and one above 30 ms sets
  both buffers to FREE (Specification, SDRAM rows at a core stop). A running
  SDRAM board test ends as cut, and the link test pattern stops for good.
* rx0 or rx1: the receive logic of that port restarts, and the expected
  number returns to the resume point. The frames lost meanwhile are counted
  in ``DROP_CUT`` as the specification gives (section Frames lost in an rx
  reset). The link configuration and the number that follows the last stripe
  data frame judged are kept through the reset, so that the frames after it
  are judged as before. The rx logic runs whenever its RXC is present.
  Qualification gates only its writes into the crossings, so frames on an
  unqualified port are still seen and counted. Counters live in ctrl and
  survive the reset.
* edge: the edge domain has no reset of its own. Its only reset is
  ``gearbox_reset``, and it also holds CLKDIVF, so the core clock stops with
  it and ``gearbox_ready`` falls. The supervisor then holds the core domain in
  reset until the start sequence has run again and the settling count has
  expired. An edge reset is therefore always a core reset, with the outcome
  that the Raster engine specification gives for one (section Stripe
  reception).
* tx: the transmit MAC of both ports restarts, and a frame in progress is cut
  short, which the host drops by its FCS. Replies queued in the ctrl to tx FIFO
  are lost. The register unit answers the next request as usual.

Reset copies
~~~~~~~~~~~~

Every unit takes its domain reset from a copy of its own (``reset_copy``), a
register next to the unit that asserts with the domain reset at once and
releases one cycle after it. The core reset passes two levels of copies,
six region copies and then one copy per unit, because a single register did
not reach units 60 columns away within a core cycle, so every core unit
leaves reset in the same cycle. The synthesis script keeps every copy apart,
and ``make synth`` fails unless it finds exactly the 62 copies below.

=====================================  ======  =============================================
Copies                                 Count   Units
=====================================  ======  =============================================
core, per region                       6       lane groups 0 to 3, and two for the other
                                               core units
core, per unit                         26      two links, control unit, sequencer,
                                               blender, two SDRAM channels, modulator link,
                                               16 lanes, two frame streams
core, inside each SDRAM channel        6       controller and two DMAs, per channel
core, SDRAM pins                       10      chip select and four byte lanes, per
                                               channel
core, sequencer                        2       the registers of each channel
ctrl                                   8       two links, register unit, link registers,
                                               fitter, control unit, top level, bring-up
                                               registers (``CTRL_BRINGUP``, new in 1.2)
tx                                     2       one per port
rx0, rx1                               2       each link's receiver
**Total**                              **62**
=====================================  ======  =============================================

The bring-up registers take ``CTRL_BRINGUP`` for their ctrl side. The core
side of each channel's test crossings and the channel's test engine run on
that channel's unit copy, and the pattern crossing on the modulator link's
copy, so each side of a crossing is reset with the unit that it serves. What
each reset does to the bring-up registers is tabled in the specification
(section Resets of the bring-up logic).

The case ``reset_edge`` (``python3 tests/top/run.py reset_edge``) clears the
gearbox sequencer for 100 ns in the middle of an exposure with every lock
held, which raises the gearbox reset alone. Like every top-level case it runs
the start sequence with 64 settling cycles instead of 1,024. It measured:

==================================  ===============================
Event                               Time after the gearbox reset
==================================  ===============================
shutter falls                       0.050 µs
core reset asserted                 0.050 µs
core reset released                 11.642 µs (held 11.592 µs)
==================================  ===============================

The core clock stops with the gearbox reset, so the core logic holds its
state until the core reset clears it. The core reset follows the fall of
``gearbox_ready`` through its two synchronizer registers and the
supervisor's hold register, and the shutter falls with it, because the
sequencer's shutter register is cleared by the asynchronous core reset.

Shutter and failure latch
~~~~~~~~~~~~~~~~~~~~~~~~~

The shutter pin is the AND of the sequencer's shutter register, the ctrl
domain's enable, ``core_locked`` and ``ctrl_locked``. The gate has no register
after it, so the shutter falls when any input falls, even with every clock
stopped. The gate sits in ``ldi_top`` next to the output buffer. Every path
into it is asynchronous to the pin, so no timing applies to it beyond the
delay to the pin.

The failure latch arms once the three locks have been high together since
power-up. From then on a low level on any lock output sets it asynchronously.
It is outside every reset but power-up and is cleared by a host read of
``FAILURE``. A clear is ignored while the lock that set it is still low.


Clocks at the pins
------------------

Two clocks of the plan have no fabric register, so nextpnr reports no
frequency for them. The place-and-route report checks that each one still
drives only the cells listed below and covers it with the budget of this
section instead. A fabric load on either clock fails the report.

=========  ============================================  ==========================================
Clock      Loads                                         Covered by
=========  ============================================  ==========================================
edge       ECLKSYNCB, CLKDIVF and the ECLK of the six    the gearbox below
           ODDRX2F of the modulator pairs
tx90       CLK of the two TXC ODDRX1F, through its       the transmit clock below
           global buffer
=========  ============================================  ==========================================

Edge clock
~~~~~~~~~~

The serializer words come from core registers, so the path into each ODDRX2F
is timed as a core path to its SCLK input. The move from SCLK to ECLK happens
inside the IOLOGIC, which CLKDIVF keeps in step with the edge clock, and needs
no fabric timing. Data, frame and forwarded clock leave through the same cell
type in bank 2, so the receiver sees only the output skew between the pairs of
one bank, at 480 Mb/s a bit time of 2.083 ns. In the routed committed seed of
run 23 every pair has the same path from the ECLK edge to its ball (2.030 to
2.036 ns), and the budget in the Pin and bank plan (section Interface timing)
leaves 0.382 ns on each side of the receiver's sampling point.

Transmit clock
~~~~~~~~~~~~~~

TXD and TX_CTL of a port leave from ODDRX1F on ``clk_tx`` and TXC from an
ODDRX1F on ``clk_tx90``, all in one bank. TXC therefore trails every data edge
by 2.0 ns, the 90 degrees of the PLL setting, and sits in the middle of each
4 ns bit. This is the generic DDRX1 transmit interface with the clock centered
in the data (``GDDRX1_TX.SCLK.Centered``) of the ECP5 and ECP5-5G High-Speed
I/O Interface technical note. Its data sheet figure is given for the interface
as a whole, so it covers the skew between the ``clk_tx`` and ``clk_tx90``
networks and the phase error of CLKOS, which nextpnr does not time. Against
the 1.2 ns of setup and of hold that RGMII version 2.0 asks of a transmitter
with the delay built in, it leaves 0.130 ns on each side. The arithmetic is in
the Pin and bank plan, section Interface timing, where the data sheet figure
is still marked as assumed.

Receive clocks
~~~~~~~~~~~~~~

Each RXC enters on its PCLK ball and drives, through the primary clock
network, the IDDRX1F of its port's RXD and RX_CTL and the fabric logic of the
port. Every RXD and RX_CTL passes a DELAYF that starts at the ``SCLK_CENTERED``
setting, meant to match the insertion delay of that network, and that the
ctrl domain can move for a sweep, as in the generic DDRX1 receive
interface with the clock centered in the data (``GDDRX1_RX.SCLK.Centered``) of
the same technical note. nextpnr times the fabric paths at 125 MHz but not the
capture at the balls. That window is budgeted in the Pin and bank plan,
section Interface timing, on the data sheet's setup and hold for the
interface, so no term depends on a delay of the clock network. It needs the
PHY's receive delay, which the MDIO poller sets and reads back before a port
is qualified, and it leaves 0.480 ns of setup and of hold at 1000 and at
100 Mb/s.


Simulation models
-----------------

The behavioural models of the primitives are in ``sim/prim``, one per file:
EHXPLLL, ECLKSYNCB, CLKDIVF, ODDRX2F, ODDRX1F, IDDRX1F, DELAYF, OB, IB and BB,
with others for the fabric cells. They
compile with Verilator (``--timing``) and with Icarus Verilog (``-g2012``) and
use ``timescale 1ns / 1ps``.

=============  ===============================================================
Model          Behaviour
=============  ===============================================================
EHXPLLL        Measures the CLKI period and produces every enabled output at
               f_VCO / CLKOx_DIV with a 50 % duty cycle. The feedback output
               rises with CLKI, and every other output is delayed by its
               CPHASE and FPHASE difference to the feedback output. Every
               output is counted from one VCO phase, and a new CLKI period
               takes effect only at the next rising edge of the feedback
               output. Each delay therefore stays at its number of VCO periods
               for any reference frequency and across a change of it. Every
               CLKFB_DIV-th feedback rise meets the phase detector. It is
               placed on the CLKI rise that comes within 1/16 of a VCO period
               of its due time, held for it or released early, and the other
               outputs follow. Without such a CLKI rise, as with a stopped
               reference, it keeps its due time, so after a larger jump of the
               reference the feedback output stays off CLKI until the outputs
               stop and start again. Edges are rounded to the 1 ps time step,
               which can put a measured delay up to 1 ps off its exact value.
               LOCK rises after ``lock_delay_cycles`` stable reference cycles
               (64) and falls, with every output stopped, when CLKI stops for
               2.5 periods, when RST or STDBY is high, or through the test
               hooks. Dynamic phase shift and ``USERCLOCK`` feedback stop the
               simulation with an error.
ECLKSYNCB      STOP is taken on two falling edges of ECLKI and gates ECLKO
               while ECLKI is low, so ECLKO carries no runt pulse.
CLKDIVF        DIV 2.0, 3.5 and 4.0, of which the test covers 2.0. RST holds
               CDIVX low, and CDIVX rises on the first CLKI rising edge after
               RST falls. Each rising edge of ALIGNWD holds the count for one
               CLKI cycle.
ODDRX2F        Takes D0 to D3 on the SCLK rising edge and sends D0 first, on
               the next ECLK rising edge, then D1, D2 and D3 on the following
               ECLK edges, so a word leaves one ECLK period after its SCLK
               edge. RST clears Q.
ODDRX1F        Q shows D0 while SCLK is high and D1 while SCLK is low, both
               taken on the rising edge, with no added latency.
IDDRX1F        Q0 is D at a rising edge and Q1 is D at the following falling
               edge, both presented on the next rising edge.
OB, IB, BB     Wires. BB releases its pad while T is high.
DELAYF         Counts taps of 25 ps, moved by LOADN, MOVE and DIRECTION, and
               checks their timing (Testbench, section DELAYF model).
=============  ===============================================================

The latencies of ODDRX2F, ODDRX1F and IDDRX1F are those of the models. The
specification asks only for a fixed latency, so no unit may depend on the
exact number of cycles.

A testbench changes the PLL through the hierarchy, because the primitive has no
spare port:

============================================  =====================================
Hook                                          Effect
============================================  =====================================
``pll.lock_delay_cycles = n``                 lock delay in reference cycles, set
                                              before the reference starts
``pll.lose_lock(t)``                          LOCK low and outputs stopped for
                                              ``t`` ns, then relock after the
                                              lock delay (call in a ``fork``)
``force pll.hold_unlocked = 1'b1``            as ``lose_lock`` until ``release``
``pll.stop_outputs(t)``                       outputs stopped for ``t`` ns with
                                              LOCK held high
``force pll.hold_stopped = 1'b1``             as ``stop_outputs`` until ``release``
stop the reference                            LOCK falls within 2.5 reference
                                              periods, outputs stop
============================================  =====================================

For example, ``fork dut.clocks.core_pll.lose_lock(5000.0); join_none`` drops the
core PLL lock for 5 µs in the top-level testbench.

Run the model tests with ``tests/unit/prim/run.sh``. It builds every testbench
with both simulators under ``build/pins/prim``, prints each step and ends with
a line such as ``10 passed, 0 failed``. A missing simulator counts as a failed
test.

=================  ============================================================
Testbench          Checks
=================  ============================================================
``tb_pll``         lock delay, output periods of the three PLL settings, CLKOS
                   lag of 2.0 ns, CLKOP rising with CLKI, ``lose_lock``,
                   forced ``hold_unlocked``, ``stop_outputs`` with LOCK held,
                   loss and return of the reference, then the Ethernet
                   setting and a PLL with dividers 6 (feedback), 3, 12 and 8
                   on a reference at +28, -41, +50, -28 and -37 ppm for
                   200 µs each, entered by relocks and by steps while
                   locked: every edge of every output at its programmed
                   phase to the last feedback rise and every CLKI rise on a
                   feedback rise, within 2 ps
``tb_gearbox``     ECLKSYNCB stop without runt pulses, CDIVX held in reset and
                   rising with the first ECLKO edge, period of two ECLK cycles,
                   800 ODDRX2F bits in the order D0 to D3, pattern 1010 as a
                   clock, ALIGNWD slip, reset
``tb_ddr``         ODDRX1F phases, D0 low and D1 high as the inverted SCLK,
                   IDDRX1F pairing, reset
``tb_buffers``     OB, IB, BB in both directions
``tb_delay``       DELAYG, and the DELAYF default, steps, ends of the range,
                   reload and control timing (Testbench, section Receive
                   delay bench)
``tb_clocks``      ``ldi_clocks`` with the models: gearbox held before lock,
                   STOP and reset order, core clock of 120 MHz on edge clock
                   edges, tx90 lag, ctrl period, restart after a core or a
                   control lock loss
=================  ============================================================
