// RGMII receive pins

`default_nettype none

module eth_rgmii_rx (
  input  wire logic       rxc,
  input  wire logic [3:0] rxd,
  input  wire logic       rx_ctl,

  output logic            rx_dv,
  output logic            rx_er,
  output logic [7:0]      rx_byte
);

  logic [3:0] rise, fall;
  logic       ctl_rise, ctl_fall;

  for (genvar i = 0; i < 4; i++) begin : data_bit
    IDDRX1F capture (.D(rxd[i]), .SCLK(rxc), .RST(1'b0), .Q0(rise[i]), .Q1(fall[i]));
  end

  IDDRX1F capture_ctl (.D(rx_ctl), .SCLK(rxc), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  // low nibble on the rising edge, RX_DV xor RX_ER on the falling edge
  always_ff @(posedge rxc) begin
    rx_byte <= {fall, rise};
    rx_dv   <= ctl_rise;
    rx_er   <= ctl_rise ^ ctl_fall;
  end

endmodule

`default_nettype wire
