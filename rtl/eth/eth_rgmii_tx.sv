// RGMII transmit pins

`default_nettype none

module eth_rgmii_tx (
  input  wire logic       tx_clk,
  input  wire logic       tx90_clk,
  input  wire logic       tx_en,
  input  wire logic [7:0] tx_byte,

  output logic            txc,
  output logic [3:0]      txd,
  output logic            tx_ctl
);

  for (genvar i = 0; i < 4; i++) begin : data_bit
    ODDRX1F drive (.D0(tx_byte[i]), .D1(tx_byte[i + 4]), .SCLK(tx_clk), .RST(1'b0), .Q(txd[i]));
  end

  // TX_ER is never sent, so the falling half of TX_CTL repeats TX_EN
  ODDRX1F drive_ctl (.D0(tx_en), .D1(tx_en), .SCLK(tx_clk), .RST(1'b0), .Q(tx_ctl));

  // Forward the clock from the +90 degree copy, because the PHY adds no
  // transmit delay.
  ODDRX1F drive_clock (.D0(1'b1), .D1(1'b0), .SCLK(tx90_clk), .RST(1'b0), .Q(txc));

endmodule

`default_nettype wire
