Pin table
---------

The pins follow the sides of the frozen board. The receive lanes and their
forwarded clock enter on the left (banks 6 and 7), the transmit lanes and
their forwarded clock leave on the right (banks 2 and 3), and both SDRAMs and
the USB bridge sit along the top (banks 0 and 1). Banks 2, 3, 6 and 7 run at
a VCCIO of 2.5 V and banks 0 and 1 at 3.3 V. Banks 4 and 8 are unused.

Every LVDS port is placed on the A pin of an A/B pair, and the B pin of the
same pair carries its complement. Only these pairs have true LVDS output
buffers, and the left and right sides have 28 each in this package (12 in
bank 7 and 16 in bank 6 on the left, 12 in bank 2 and 16 in bank 3 on the
right). Each direction uses 17 of them. The pairs whose B pin doubles as a
VREF pin (U4/V4 and U29/V29) and the PLL input pairs are left free. The
inbound forwarded clock ``rx_fclk`` is on PCLKT7_1 (N6), from which it can
reach the edge clock synchronizer (ECLKSYNCB) of the left side.
``usb_clkout`` is on the upper-left PLL input ULC_GPLL1T_IN (B3), so it
reaches PLL A without fabric routing. PLL B, in the upper-right corner, takes
the same clock through general routing.

The I/O standard LVDS25 is written ``IO_TYPE=LVDS`` in the constraint file,
which is the name that nextpnr uses for 2.5 V LVDS on this device.

Top-bank arithmetic
~~~~~~~~~~~~~~~~~~~

Banks 0 and 1 have 56 and 48 bonded pins in the CABGA756 package, 104 in
all. A 32-bit SDR SDRAM with a bus of its own needs 56 pins (32 DQ, four
byte masks, 12 address bits, two bank bits, and RAS#, CAS#, WE#, CS#, CKE
and the clock), so two of them need 112 before the USB bridge adds its 14.
The board therefore shares the address and command bus and ties the byte
masks of each device together, as stated in the board assumptions.

.. list-table:: Top-bank pins
   :header-rows: 1

   * - Group
     - Signals
     - Pins
   * - Shared SDRAM bus
     - ``sd_a[11:0]``, ``sd_ba[1:0]``, ``sd_ras_n``, ``sd_cas_n``,
       ``sd_we_n``, ``sd_cke``
     - 18
   * - Each SDRAM
     - 32 DQ, one DQM, CS# and the clock
     - 35, twice
   * - USB bridge
     - ``usb_d[7:0]``, ``usb_rxf_n``, ``usb_txe_n``, ``usb_rd_n``,
       ``usb_wr_n``, ``usb_oe_n``, ``usb_clkout``
     - 14
   * - Total
     -
     - 102 of 104

The two free pins are B29 and B30 (URC_GPLL1T_IN and its complement) at the
right end of bank 1. Bank 0 holds the USB bridge, SDRAM 0 and the first
seven bits of the address, and bank 1 holds the rest of the shared bus and
SDRAM 1, so the shared bus sits between the two devices.

.. list-table:: Pins used per bank
   :header-rows: 1

   * - Bank
     - Side
     - VCCIO
     - Used
     - Bonded
   * - 0
     - top
     - 3.3 V
     - 56
     - 56
   * - 1
     - top
     - 3.3 V
     - 46
     - 48
   * - 2
     - right
     - 2.5 V
     - 18
     - 48
   * - 3
     - right
     - 2.5 V
     - 16
     - 64
   * - 6
     - left
     - 2.5 V
     - 16
     - 64
   * - 7
     - left
     - 2.5 V
     - 18
     - 48

Every USB pin is registered in its I/O cell, so its timing does not depend
on placement. Each ``usb_d`` pin's I/O cell holds both its input and its
output register, and no input delay element is used on any USB pin. The run
summary of every full-size seed lists the register that each USB input pad
feeds and fails the run if one lies outside its I/O cell. The output enable
of ``usb_d`` is the exception: it is a fabric register next to the pins,
because the top-bank I/O cells have no tristate register. The SDRAM clocks leave through an output DDR cell (ODDRX1F), which
has the same clock-to-output delay as a registered pin. The SDRAM
controllers drive every SDRAM pin from registers in the I/O cells, and each
data pin has an input delay that the controllers train.

The table gives every pin. The complement column names the B pin of each
LVDS pair, and the pair side of a single-ended pin is that of its I/O cell.
The constraint file is generated from this table, and ``make
check-constraints`` compares the bank table above with it and with the
device database.

.. csv-table:: Pins
   :header: "Port", "Bit", "Pin", "Bank", "I/O standard", "Pair side", "Complement"
   :widths: 14, 6, 8, 6, 12, 8, 10

   rx_lane, 0, F3, 7, LVDS25, A, E3
   rx_lane, 1, F2, 7, LVDS25, A, E1
   rx_lane, 2, H2, 7, LVDS25, A, H3
   rx_lane, 3, K2, 7, LVDS25, A, J1
   rx_lane, 4, L2, 7, LVDS25, A, L3
   rx_lane, 5, H6, 7, LVDS25, A, H5
   rx_lane, 6, K6, 7, LVDS25, A, K7
   rx_lane, 7, N3, 7, LVDS25, A, N4
   rx_lane, 8, P5, 6, LVDS25, A, P4
   rx_lane, 9, R6, 6, LVDS25, A, T6
   rx_lane, 10, R4, 6, LVDS25, A, T5
   rx_lane, 11, P2, 6, LVDS25, A, P3
   rx_lane, 12, N1, 6, LVDS25, A, P1
   rx_lane, 13, R1, 6, LVDS25, A, T2
   rx_lane, 14, T1, 6, LVDS25, A, U1
   rx_lane, 15, Y7, 6, LVDS25, A, Y6
   rx_fclk, , N6, 7, LVDS25, A, N7
   tx_lane, 0, F30, 2, LVDS25, A, E30
   tx_lane, 1, F31, 2, LVDS25, A, E32
   tx_lane, 2, H31, 2, LVDS25, A, H30
   tx_lane, 3, K31, 2, LVDS25, A, J32
   tx_lane, 4, L31, 2, LVDS25, A, L30
   tx_lane, 5, H27, 2, LVDS25, A, H28
   tx_lane, 6, K27, 2, LVDS25, A, K26
   tx_lane, 7, N30, 2, LVDS25, A, N29
   tx_lane, 8, P28, 3, LVDS25, A, P29
   tx_lane, 9, R27, 3, LVDS25, A, T27
   tx_lane, 10, R29, 3, LVDS25, A, T28
   tx_lane, 11, P31, 3, LVDS25, A, P30
   tx_lane, 12, N32, 3, LVDS25, A, P32
   tx_lane, 13, R32, 3, LVDS25, A, T31
   tx_lane, 14, T32, 3, LVDS25, A, U32
   tx_lane, 15, Y26, 3, LVDS25, A, Y27
   tx_fclk, , N27, 2, LVDS25, A, N26
   usb_clkout, , B3, 0, LVCMOS33, A, ""
   usb_rxf_n, , B4, 0, LVCMOS33, B, ""
   usb_txe_n, , A2, 0, LVCMOS33, A, ""
   usb_rd_n, , A3, 0, LVCMOS33, B, ""
   usb_wr_n, , A4, 0, LVCMOS33, A, ""
   usb_oe_n, , A5, 0, LVCMOS33, B, ""
   usb_d, 0, D7, 0, LVCMOS33, A, ""
   usb_d, 1, C7, 0, LVCMOS33, B, ""
   usb_d, 2, B7, 0, LVCMOS33, A, ""
   usb_d, 3, A7, 0, LVCMOS33, B, ""
   usb_d, 4, F8, 0, LVCMOS33, A, ""
   usb_d, 5, E8, 0, LVCMOS33, B, ""
   usb_d, 6, D8, 0, LVCMOS33, A, ""
   usb_d, 7, C8, 0, LVCMOS33, B, ""
   sd0_dq, 0, B8, 0, LVCMOS33, A, ""
   sd0_dq, 1, A8, 0, LVCMOS33, B, ""
   sd0_dq, 2, F9, 0, LVCMOS33, A, ""
   sd0_dq, 3, D9, 0, LVCMOS33, B, ""
   sd0_dq, 4, C9, 0, LVCMOS33, A, ""
   sd0_dq, 5, A9, 0, LVCMOS33, B, ""
   sd0_dq, 6, F10, 0, LVCMOS33, A, ""
   sd0_dq, 7, E10, 0, LVCMOS33, B, ""
   sd0_dq, 8, D10, 0, LVCMOS33, A, ""
   sd0_dq, 9, C10, 0, LVCMOS33, B, ""
   sd0_dq, 10, B10, 0, LVCMOS33, A, ""
   sd0_dq, 11, A10, 0, LVCMOS33, B, ""
   sd0_dq, 12, F11, 0, LVCMOS33, A, ""
   sd0_dq, 13, E11, 0, LVCMOS33, B, ""
   sd0_dq, 14, D11, 0, LVCMOS33, A, ""
   sd0_dq, 15, C11, 0, LVCMOS33, B, ""
   sd0_clk, , B11, 0, LVCMOS33, A, ""
   sd0_cs_n, , A11, 0, LVCMOS33, B, ""
   sd0_dqm, , F13, 0, LVCMOS33, A, ""
   sd0_dq, 16, D13, 0, LVCMOS33, B, ""
   sd0_dq, 17, C13, 0, LVCMOS33, A, ""
   sd0_dq, 18, A13, 0, LVCMOS33, B, ""
   sd0_dq, 19, F14, 0, LVCMOS33, A, ""
   sd0_dq, 20, E14, 0, LVCMOS33, B, ""
   sd0_dq, 21, D14, 0, LVCMOS33, A, ""
   sd0_dq, 22, C14, 0, LVCMOS33, B, ""
   sd0_dq, 23, B14, 0, LVCMOS33, A, ""
   sd0_dq, 24, A14, 0, LVCMOS33, B, ""
   sd0_dq, 25, F15, 0, LVCMOS33, A, ""
   sd0_dq, 26, D15, 0, LVCMOS33, B, ""
   sd0_dq, 27, C15, 0, LVCMOS33, A, ""
   sd0_dq, 28, A15, 0, LVCMOS33, B, ""
   sd0_dq, 29, F16, 0, LVCMOS33, A, ""
   sd0_dq, 30, E16, 0, LVCMOS33, B, ""
   sd0_dq, 31, D16, 0, LVCMOS33, A, ""
   sd_a, 0, C16, 0, LVCMOS33, B, ""
   sd_a, 1, B16, 0, LVCMOS33, A, ""
   sd_a, 2, A16, 0, LVCMOS33, B, ""
   sd_a, 3, A17, 0, LVCMOS33, A, ""
   sd_a, 4, B17, 0, LVCMOS33, B, ""
   sd_a, 5, C17, 0, LVCMOS33, A, ""
   sd_a, 6, D17, 0, LVCMOS33, B, ""
   sd_a, 7, E17, 1, LVCMOS33, A, ""
   sd_a, 8, F17, 1, LVCMOS33, B, ""
   sd_a, 9, A18, 1, LVCMOS33, A, ""
   sd_a, 10, C18, 1, LVCMOS33, B, ""
   sd_a, 11, D18, 1, LVCMOS33, A, ""
   sd_ba, 0, F18, 1, LVCMOS33, B, ""
   sd_ba, 1, A19, 1, LVCMOS33, A, ""
   sd_ras_n, , B19, 1, LVCMOS33, B, ""
   sd_cas_n, , C19, 1, LVCMOS33, A, ""
   sd_we_n, , D19, 1, LVCMOS33, B, ""
   sd_cke, , E19, 1, LVCMOS33, A, ""
   sd1_dq, 0, F19, 1, LVCMOS33, B, ""
   sd1_dq, 1, A20, 1, LVCMOS33, A, ""
   sd1_dq, 2, C20, 1, LVCMOS33, B, ""
   sd1_dq, 3, D20, 1, LVCMOS33, A, ""
   sd1_dq, 4, F20, 1, LVCMOS33, B, ""
   sd1_dq, 5, A22, 1, LVCMOS33, A, ""
   sd1_dq, 6, B22, 1, LVCMOS33, B, ""
   sd1_dq, 7, C22, 1, LVCMOS33, A, ""
   sd1_dq, 8, D22, 1, LVCMOS33, B, ""
   sd1_dq, 9, E22, 1, LVCMOS33, A, ""
   sd1_dq, 10, F22, 1, LVCMOS33, B, ""
   sd1_dq, 11, A23, 1, LVCMOS33, A, ""
   sd1_dq, 12, B23, 1, LVCMOS33, B, ""
   sd1_dq, 13, C23, 1, LVCMOS33, A, ""
   sd1_dq, 14, D23, 1, LVCMOS33, B, ""
   sd1_dq, 15, E23, 1, LVCMOS33, A, ""
   sd1_clk, , F23, 1, LVCMOS33, B, ""
   sd1_cs_n, , A24, 1, LVCMOS33, A, ""
   sd1_dqm, , C24, 1, LVCMOS33, B, ""
   sd1_dq, 16, D24, 1, LVCMOS33, A, ""
   sd1_dq, 17, F24, 1, LVCMOS33, B, ""
   sd1_dq, 18, A25, 1, LVCMOS33, A, ""
   sd1_dq, 19, B25, 1, LVCMOS33, B, ""
   sd1_dq, 20, C25, 1, LVCMOS33, A, ""
   sd1_dq, 21, D25, 1, LVCMOS33, B, ""
   sd1_dq, 22, E25, 1, LVCMOS33, A, ""
   sd1_dq, 23, F25, 1, LVCMOS33, B, ""
   sd1_dq, 24, A26, 1, LVCMOS33, A, ""
   sd1_dq, 25, B26, 1, LVCMOS33, B, ""
   sd1_dq, 26, C26, 1, LVCMOS33, A, ""
   sd1_dq, 27, D26, 1, LVCMOS33, B, ""
   sd1_dq, 28, A28, 1, LVCMOS33, A, ""
   sd1_dq, 29, A29, 1, LVCMOS33, B, ""
   sd1_dq, 30, A30, 1, LVCMOS33, A, ""
   sd1_dq, 31, A31, 1, LVCMOS33, B, ""

Clock table
-----------

The bridge's 60 MHz CLKOUT is the only free-running clock into the FPGA, and
both PLLs lock to it. PLL A runs its VCO at 720 MHz and feeds back from its
60 MHz output, so ``usb_clk`` follows the phase of CLKOUT, offset only by
the input buffer and the clock tree. That phase suits the bridge, which changes its outputs at most 7.15 ns after
CLKOUT and wants its inputs 8 ns before the next edge (assumed figures of the
bridge): the I/O registers launch well inside 8.67 ns and capture a full
cycle after launch. PLL B runs its VCO at 600 MHz and gives only the
transmit edge clock. The forwarded transmit clock is an output lane that
carries 1010 through an output delay of 33 steps (825 ps at the nominal 25 ps
step), a quarter period after the data lanes, which pass through the same
delay set to zero, so it needs no shifted clock of its own. The receive clocks
come from the bridge's forwarded clock and are unrelated to both PLLs.

The SDRAM clock pins carry ``sdram_clk_shift``, which lags ``sdram_clk`` by
3.472 ns (150 degrees, two and a half periods of the 720 MHz VCO). Commands
and write data leave at an edge of ``sdram_clk`` and are taken by the
devices at the shifted edge that follows. Read data is captured at the
second edge of ``sdram_clk`` after the edge whose shifted copy clocked the
device, through the data-input delay that the controllers train. The
budgets document, section SDRAM, derives the setup, hold and read margins
from the assumed device and board figures.

The internal oscillator (OSCG, 310 MHz divided by 8, 38.75 MHz nominal)
clocks the reference monitor. It is constrained at 50 MHz to cover its
spread.

.. csv-table:: Clocks
   :header: "Clock", "Frequency", "Source", "Constraint"
   :widths: 16, 10, 30, 40

   usb_clkout, 60 MHz, bridge CLKOUT on pin B3, FREQUENCY PORT "usb_clkout" 60 MHZ
   usb_clk, 60 MHz, PLL A CLKOP (feedback), FREQUENCY NET "usb_clk" 60 MHZ
   eng_clk, 90 MHz, PLL A CLKOS, FREQUENCY NET "eng_clk" 90 MHZ
   sdram_clk, 120 MHz, PLL A CLKOS2, FREQUENCY NET "sdram_clk" 120 MHZ
   sdram_clk_shift, 120 MHz, "PLL A CLKOS3, 150 degrees (3.472 ns) after sdram_clk", FREQUENCY NET "sdram_clk_shift" 120 MHZ
   tx_pll_clk, 300 MHz, PLL B CLKOP (feedback), FREQUENCY NET "tx_pll_clk" 300 MHZ
   tx_eclk, 300 MHz, ECLKSYNCB of tx_pll_clk, FREQUENCY NET "tx_eclk" 300 MHZ
   tx_clk, 150 MHz, CLKDIVF of tx_eclk, FREQUENCY NET "tx_clk" 150 MHZ
   rx_fclk, 300 MHz, forwarded clock on pin N6, FREQUENCY PORT "rx_fclk" 300 MHZ
   rx_eclk, 300 MHz, ECLKSYNCB of rx_fclk, FREQUENCY NET "rx_eclk" 300 MHZ
   rx_clk, 150 MHz, CLKDIVF of rx_eclk, FREQUENCY NET "rx_clk" 150 MHZ
   osc_clk, 38.75 MHz, OSCG divided by 8, FREQUENCY NET "osc_clk" 50 MHZ

.. list-table:: PLL settings
   :header-rows: 1

   * - PLL
     - Site
     - Input divider
     - Feedback divider
     - Output dividers
   * - A
     - EHXPLL_UL
     - 1
     - 1 (from CLKOP)
     - CLKOP 12, CLKOS 8, CLKOS2 6, CLKOS3 6 (two and a half VCO cycles
       after CLKOS2)
   * - B
     - EHXPLL_UR
     - 1
     - 5 (from CLKOP)
     - CLKOP 2, the other outputs unused

Both PLLs are held in reset while the reference is missing and for 64
oscillator cycles after it returns.
