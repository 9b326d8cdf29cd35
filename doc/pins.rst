Pin and bank plan
=================

The engine uses 166 of the 205 user I/O balls of the LFE5U-85F in the CABGA381
package for 160 port bits, because each of the six LVDS pairs takes a second
ball. The board fixes the supply of every bank. The modulator cable leaves the
right edge, so its pairs take bank 2 at 2.5 V. The PHYs sit by the left edge
and take bank 7 at 1.8 V. The two SDRAM channels share the remaining banks at
3.3 V.

The plan is kept in ``constraints/pins.csv``, one row per port bit. Do not
edit ``constraints/ldi.lpf`` by hand. ``scripts/pinplan.py --write`` generates
it from the plan, and ``scripts/pinplan.py --check`` fails when the two differ.
Ball numbers, banks, PIO letters and ball functions come from the Trellis
database of the device (``iodb.json``), which the script finds at run time.


Banks
-----

=====  ============  =====  ======  ==================================================
Bank   Edge          VCCIO  Balls   Contents
=====  ============  =====  ======  ==================================================
0      top left      3.3 V  27/27   SDRAM A byte lanes 0 and 1, ``CLK[0]``, CKE, CS#,
                                    RAS#, CAS#, WE#, BA, Ethernet PLL reference
1      top right     3.3 V  33/33   SDRAM A address, ``CLK[1]``, byte lanes 2 and 3,
                                    core PLL reference
2      right upper   2.5 V  14/34   six LVDS pairs, shutter, modulator ready
3      right lower   3.3 V  31/33   SDRAM B byte lanes 2 and 3, ``CLK[1]``, A[12:7],
                                    control PLL reference, encoder trigger, LEDs
6      left lower    3.3 V  33/33   SDRAM B byte lanes 0 and 1, ``CLK[0]``, CKE, CS#,
                                    RAS#, CAS#, WE#, BA, A[6:0]
7      left upper    1.8 V  28/32   two RGMII ports, MDC, MDIO, two PHY resets
8      bottom        3.3 V  0/13    configuration only
=====  ============  =====  ======  ==================================================

Every byte lane keeps its eight DQ bits and its DQM in one bank. Bank 8 must be
powered at 3.3 V for the SPI flash even though it carries no user pin.

Bank 8 holds no SDRAM address bits, because every one of its 13 balls carries a
sysCONFIG function in the database: the SPI flash balls (CSSPIN, MOSI, MISO, IO2,
IO3) and the slave SPI and parallel port balls (SN, CS1N, D4 to D7, DOUT/CSON,
WRITEN). The address therefore moves to banks 3 and 6, which have room:

==============================================  ======
SDRAM B needs                                   Balls
==============================================  ======
four byte lanes (32 DQ, 4 DQM)                  36
two clocks                                      2
CKE, CS#, RAS#, CAS#, WE#, BA[1:0]              7
A[12:0]                                         13
total                                           58
bank 6                                          33
bank 3 less PLL reference, trigger, four LEDs   27
available                                       60
==============================================  ======

SDRAM A needs the same 58 balls. Banks 0 and 1 have 60, less the two PLL
references, which leaves exactly 58. Each x16 SDRAM gets its own clock pin
(``sdram_a_clk[1:0]``, ``sdram_b_clk[1:0]``), so every clock is a point-to-point
net that sits in the bank of its device's byte lanes. One clock for both devices
would free one ball in banks 0 and 1 and one in bank 6, and would put two loads
on the one net that the SDRAM timing budget depends on.


Ports
-----

========================  =====  =====  ========  =======================================
Port                      Dir    Width  Standard  Use
========================  =====  =====  ========  =======================================
``ref_clk_core``          in     1      LVCMOS33  25 MHz, core PLL
``ref_clk_eth``           in     1      LVCMOS33  25 MHz, Ethernet PLL
``ref_clk_ctrl``          in     1      LVCMOS33  25 MHz, control PLL
``mod_data_p``            out    4      LVDS      modulator data pairs
``mod_frame_p``           out    1      LVDS      frame pair
``mod_clk_p``             out    1      LVDS      forwarded clock pair
``mod_shutter``           out    1      LVCMOS25  shutter, high opens
``mod_ready``             in     1      LVCMOS25  modulator ready
``eth0_*``, ``eth1_*``    both   12     LVCMOS18  RGMII ports 0 (link A) and 1 (link B):
                                                  RXC, RX_CTL, RXD[3:0], TXC, TX_CTL,
                                                  TXD[3:0]
``eth0_reset_n``          out    1      LVCMOS18  PHY reset of port 0, low resets
``eth1_reset_n``          out    1      LVCMOS18  PHY reset of port 1, low resets
``eth_mdc``               out    1      LVCMOS18  management clock
``eth_mdio``              inout  1      LVCMOS18  management data, both PHYs
``sdram_a_*``             both   58     LVCMOS33  SDRAM channel A: ``clk[1:0]``, ``cke``,
                                                  ``cs_n``, ``ras_n``, ``cas_n``,
                                                  ``we_n``, ``ba[1:0]``, ``addr[12:0]``,
                                                  ``dq[31:0]``, ``dqm[3:0]``
``sdram_b_*``             both   58     LVCMOS33  SDRAM channel B, as channel A
``encoder_trigger``       in     1      LVCMOS33  exposure trigger
``led``                   out    4      LVCMOS33  status LEDs
========================  =====  =====  ========  =======================================

An LVDS port exists in the RTL only on its true side (suffix ``_p``). The LPF
places it on the A ball of a PIO pair and the complement ball follows from the
pair, so the plan lists it in the ``differential`` column as ``T:<ball>``.

``sdram_x_clk[0]`` clocks the device on ``dq[15:0]`` and ``sdram_x_clk[1]``
the device on ``dq[31:16]``.


Balls with a fixed function
---------------------------

======================  ======  =============================  ====================
Port                    Ball    Database function              Use
======================  ======  =============================  ====================
``ref_clk_core``        A19     URC_GPLL1T_IN                  upper-right PLL
``ref_clk_eth``         A6      ULC_GPLL1T_IN                  upper-left PLL
``ref_clk_ctrl``        U16     LRC_GPLL0T_IN                  lower-right PLL
``eth0_rxc``            F2      PCLKT7_0                       primary clock
``eth1_rxc``            G3      PCLKT7_1                       primary clock
``mod_data_p[0]``       D18     complement E17 (row 14)        true LVDS pair
``mod_data_p[1]``       F17     complement G18 (row 17)        true LVDS pair
``mod_clk_p``           H18     complement H17 (row 20)        true LVDS pair
``mod_frame_p``         K16     complement K17 (row 29)        true LVDS pair
``mod_data_p[2]``       C20     complement D19 (row 35)        true LVDS pair
``mod_data_p[3]``       E20     complement F19 (row 38)        true LVDS pair
======================  ======  =============================  ====================

All three PLL functions were read from the database, which records them. The
true LVDS driver of a PIC is connected only to its A/B pair (ECP5 and ECP5-5G
sysIO Usage Guide, section sysIO Buffer Overview), so each pair is placed on
an A ball with the B ball of the same PIC as complement. The checker also keeps
LVDS outputs in the left and right banks (2, 3, 6 and 7). That is a rule of
this plan, which needs nothing else for bank 2, and it was not confirmed
against the device data sheet. The forwarded clock sits among the data pairs
to keep the skew across the cable small.

There is no reset input, because the supervisor makes every reset from the
PLL locks.

The encoder trigger, the modulator ready input and the MDIO input are
asynchronous to every clock, so they need no clock-capable ball. The complement
balls of the PLL inputs (B6, B20, T17) are ordinary I/O and carry SDRAM signals
or stay spare.


Drive and slew
--------------

=================================  ========  =====  =====
Outputs                            Standard  Drive  Slew
=================================  ========  =====  =====
SDRAM clocks, command, DQ, DQM     LVCMOS33  8 mA   FAST
LEDs                               LVCMOS33  4 mA   SLOW
RGMII TXC, TX_CTL, TXD             LVCMOS18  --     FAST
MDC, MDIO, PHY resets              LVCMOS18  --     SLOW
Shutter                            LVCMOS25  --     SLOW
LVDS pairs                         LVDS      --     --
=================================  ========  =====  =====

The open toolchain sets DRIVE only on 3.3 V pins. nextpnr warns
``Trellis limitation: DRIVE can only be set on 3V3 IO pins`` and ignores the
value, so the plan leaves the drive of 1.8 V and 2.5 V outputs empty and they
keep the toolchain default. The board must size the series resistors of the
RGMII transmit lines for that default.


Checking the plan
-----------------

Run the checker after every change to the plan or to the port list of
``ldi_top``::

    python3 scripts/pinplan.py --check      # plan, port list and LPF agree
    python3 scripts/pinplan.py --write      # regenerate the LPF
    python3 scripts/pinplan.py --selftest   # broken plans must be caught

The checker exits with 0 when the plan is clean, 1 on any violation and 2 when
it cannot run (database not found, unreadable plan, a port declaration that it
cannot parse). It applies these rules:

==============================================  ===========================================
Rule                                            Failure message contains
==============================================  ===========================================
ball is a user I/O of the CABGA381              ``not a user I/O``
bank column equals the database bank            ``database has ball``
ball carries no configuration function          ``configuration function``
io_type matches the row's VCCIO                 ``needs VCCIO``
row's VCCIO matches the board supply            ``clashes with bank``
one VCCIO per bank                              ``more than one VCCIO``
LVCMOS33 outputs have DRIVE 4, 8, 12 or 16      ``drive``
outputs have SLEW FAST or SLOW                  ``slew``
LVDS only on outputs                            ``LVDS is planned for outputs only``
LVDS in banks 2, 3, 6 or 7                      ``no true LVDS drivers``
LVDS on an A ball, complement is its B ball     ``A/B pair``, ``is not the B ball``
``eth0_rxc`` on PCLKT7_0, ``eth1_rxc`` on       ``must sit on PCLKT7``
PCLKT7_1
each PLL reference on the GPLL input of its     ``dedicated ... PLL input``
PLL (URC core, ULC Ethernet, LRC control)
no ball used twice, complements included        ``already used``
every port bit of ``ldi_top`` has one row       ``has no pin``, ``has 2 pin rows``
every row names a port of ``ldi_top``           ``not a port of ldi_top``
every clock of the LPF exists in ``ldi_top``    ``clock port``, ``clock net``
LPF equals the generated text (``--check``)     ``differs from the plan``
==============================================  ===========================================

The self-test copies the plan in memory, applies each of nine faults (RXC off
its PCLK ball, an LVDS pair moved to a C ball, a ball used twice, a VCCIO clash
in bank 0, a missing port, a PLL reference on the complement ball, a LED on a
configuration ball, a wrong bank number, a LED on ball A1, which is no user
I/O) and passes only when the unchanged plan is clean and every fault is
reported.

Note that nextpnr does not catch every one of these faults. With the modulator
data pair moved to C ball E16 it placed, routed and wrote a configuration
without an error or a warning, while a VCCIO clash in bank 0 stopped it with
``incompatible IO voltages 3V3 and 2V5 on bank 0``.


Placement check
---------------

The committed top level holds the clock module, idle ODDRX2F serializers on
the six pairs and safe values on every other output. It was synthesized and
placed with these commands (seed 1)::

    yosys -p "read_verilog -lib -specify +/ecp5/cells_sim.v; \
              read_slang -v $(yosys-config --datdir)/ecp5/cells_bb.v --empty-blackboxes \
                  rtl/clocks/ldi_clocks.sv rtl/ldi_top.sv --top ldi_top; \
              synth_ecp5 -top ldi_top -json ldi_top.json"
    nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json ldi_top.json \
        --lpf constraints/ldi.lpf --textcfg ldi_top.config --seed 1
    ecppack --compress ldi_top.config ldi_top.bit

``read_slang`` must see the primitives before the RTL. The library cells of
``cells_sim.v`` give it OB and BB, and ``cells_bb.v`` read through
``--empty-blackboxes`` gives it EHXPLLL and the other blackboxes together with
their parameters, which ``read_verilog -lib`` alone does not pass on. nextpnr
reported no warning and no error, and ``ecppack`` packed the result.

========================  =====================================================
Item                      nextpnr report
========================  =====================================================
Core PLL                  ``placed PLL 'clocks.core_pll' at bel 'X125/Y4/EHXPLL_UR'``
Ethernet PLL              ``placed PLL 'clocks.eth_pll' at bel 'X1/Y4/EHXPLL_UL'``
Control PLL               ``placed PLL 'clocks.ctrl_pll' at bel 'X124/Y94/EHXPLL_LR'``
Edge clock                ``Promoted 'clk_edge' to bank 2 ECLK0``
Serializers               six IOLOGIC on PIOA of rows 14, 17, 20, 29, 35, 38 of
                          column 126 (bank 2)
I/O                       ``TRELLIS_IO: 160/365``
Core and ctrl clocks      promoted to global networks
========================  =====================================================

The routed netlist shows each reference reaching its PLL over dedicated wires
only, for example ``X121/Y0/JPADDIA_PIO``, ``X125/Y4/JREFCLK0_4``,
``X125/Y4/CLKI_PLL`` for ``ref_clk_core``. The receive clocks were not
checked, because the top level does not use them yet.
