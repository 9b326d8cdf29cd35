// Link ports, register unit and link registers testbench

`timescale 1ns/1ps
`default_nettype none

module tb_eth;

  import eth_pkg::*;

  int passed = 0, failed = 0;

  task automatic check(input string name, input bit ok, input string detail = "");
    if (ok) begin
      passed++;
      $display("PASS %s", name);
    end else begin
      failed++;
      $display("FAIL %s %s", name, detail);
    end
  endtask

  // clocks, the two RXC drifting against the local ones
  logic rxc_a = 0, rxc_b = 0, tx_clk = 0, tx90_clk = 0, core_clk = 0, ctrl_clk = 0;
  real  rx_half_a = 4.0, rx_half_b = 4.0, rx_step_a = 0.0004, rx_step_b = -0.0003;
  bit   slow_b = 0;

  initial forever #(rx_half_a) rxc_a = ~rxc_a;
  initial forever #(slow_b ? 20.0 : rx_half_b) rxc_b = ~rxc_b;
  initial forever #4.0 tx_clk = ~tx_clk;
  initial begin #2.0; forever #4.0 tx90_clk = ~tx90_clk; end
  initial forever #4.1667 core_clk = ~core_clk;
  initial forever #8.3333 ctrl_clk = ~ctrl_clk;

  initial forever begin
    #1013.7;
    rx_half_a += rx_step_a;
    rx_half_b += rx_step_b;
    if (rx_half_a > 4.0004 || rx_half_a < 3.9996) rx_step_a = -rx_step_a;
    if (rx_half_b > 4.0004 || rx_half_b < 3.9996) rx_step_b = -rx_step_b;
  end

  logic rx_rst_a = 0, rx_rst_b = 0, tx_rst = 0, core_rst = 0, ctrl_rst = 0;

  // RXC of port A as the port sees it, stopped while the gate is low
  logic rxc_gate_a = 1;

  task automatic stop_rxc_a(input bit stop);
    @(negedge rxc_a) rxc_gate_a = !stop;
  endtask

  // RGMII wires
  logic [1:0][3:0] rxd, txd;
  logic [1:0]      rx_ctl, txc, tx_ctl;

  // core side
  logic [1:0]       fs_valid, fs_ready, fs_first, fs_last, commit_valid;
  logic [1:0][31:0] fs_data, commit_seq;

  // ctrl side
  logic [1:0]       cfg_valid, cfg_ready, cfg_in_reset;
  logic [1:0][CONFIG_WIDTH-1:0] cfg_data;
  logic [1:0]       ev_valid, ev_ready;
  logic [1:0][EVENT_WIDTH-1:0] ev_data;
  logic [1:0]       rf_valid, rf_ready, rf_in_reset;
  logic [1:0][32:0] rf_data;
  logic [1:0]       early_valid;
  logic [1:0][111:0] early_data;
  logic [1:0]       tf_valid, tf_ready, tf_commit, tf_discard, tf_cut, tf_in_reset;
  logic [32:0]      tf_data;
  logic [1:0]       resume_valid;
  logic [1:0][31:0] resume_seq;
  logic [1:0]       qualified;
  logic [1:0][15:0] phy_status;
  logic [1:0][3:0]  phy_info;

  for (genvar p = 0; p < 2; p++) begin : port
    eth_port dut (
      .delay_loadn(1'b1), .delay_move(1'b0), .delay_direction(1'b0), .delay_cflag(),
      .rgmii_rxc    (p == 0 ? rxc_a & rxc_gate_a : rxc_b),
      .rgmii_rxd    (rxd[p]),
      .rgmii_rx_ctl (rx_ctl[p]),
      .rgmii_txc    (txc[p]),
      .rgmii_txd    (txd[p]),
      .rgmii_tx_ctl (tx_ctl[p]),
      .rx_rst       (p == 0 ? rx_rst_a : rx_rst_b),
      .tx_clk       (tx_clk),
      .tx90_clk     (tx90_clk),
      .tx_rst       (tx_rst),
      .core_clk     (core_clk),
      .core_rst     (core_rst),
      .fs_valid     (fs_valid[p]),
      .fs_ready     (fs_ready[p]),
      .fs_data      (fs_data[p]),
      .fs_first     (fs_first[p]),
      .fs_last      (fs_last[p]),
      .commit_valid (commit_valid[p]),
      .commit_seq   (commit_seq[p]),
      .ctrl_clk     (ctrl_clk),
      .ctrl_rst     (ctrl_rst),
      .qualified    (qualified[p]),
      .cfg_valid    (cfg_valid[p]),
      .cfg_ready    (cfg_ready[p]),
      .cfg_data     (cfg_data[p]),
      .cfg_in_reset (cfg_in_reset[p]),
      .ev_valid     (ev_valid[p]),
      .ev_ready     (ev_ready[p]),
      .ev_data      (ev_data[p]),
      .rf_valid     (rf_valid[p]),
      .rf_ready     (rf_ready[p]),
      .rf_data      (rf_data[p]),
      .rf_in_reset  (rf_in_reset[p]),
      .early_valid  (early_valid[p]),
      .early_data   (early_data[p]),
      .tf_valid     (tf_valid[p]),
      .tf_ready     (tf_ready[p]),
      .tf_data      (tf_data),
      .tf_commit    (tf_commit[p]),
      .tf_discard   (tf_discard[p]),
      .tf_cut       (tf_cut[p]),
      .tf_in_reset  (tf_in_reset[p]),
      .resume_valid (resume_valid[p]),
      .resume_seq   (resume_seq[p])
    );
  end

  // register bus
  logic        reg_req, reg_we, reg_peek, reg_ack;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [1:0]  reg_status;
  logic [47:0] mac_address = 48'h024C_4449_0000;
  logic [8:0]  event_bits = '0;
  logic        mdc, mdio_out, mdio_oe;
  wire         mdio_line;
  logic [1:0]  phy_reset_n;

  localparam int HOLD_CYCLES   = 600;
  localparam int SETTLE_CYCLES = 1800;
  localparam int POLL_CYCLES   = 3000;

  reg_unit #(
    .CTRL_HZ       (60_000_000),
    .MDC_HALF      (2),
    .RESET_CYCLES  (HOLD_CYCLES),
    .SETTLE_CYCLES (SETTLE_CYCLES),
    .POLL_CYCLES   (POLL_CYCLES)
  ) registers (
    .clk         (ctrl_clk),
    .rst         (ctrl_rst),
    .rf_valid    (rf_valid),
    .rf_ready    (rf_ready),
    .rf_data     (rf_data),
    .rf_in_reset (rf_in_reset),
    .early_valid (early_valid),
    .early_data  (early_data),
    .tf_valid    (tf_valid),
    .tf_ready    (tf_ready),
    .tf_data     (tf_data),
    .tf_commit   (tf_commit),
    .tf_discard  (tf_discard),
    .tf_cut      (tf_cut),
    .tf_in_reset (tf_in_reset),
    .reg_req     (reg_req),
    .reg_we      (reg_we),
    .reg_peek    (reg_peek),
    .reg_addr    (reg_addr),
    .reg_wdata   (reg_wdata),
    .reg_ack     (reg_ack),
    .reg_rdata   (reg_rdata),
    .reg_status  (reg_status),
    .mac_address (mac_address),
    .event_bits  (event_bits),
    .mdc         (mdc),
    .mdio_out    (mdio_out),
    .mdio_oe     (mdio_oe),
    .mdio_in     (mdio_line),
    .phy_reset_n (phy_reset_n),
    .qualified   (qualified),
    .phy_status  (phy_status),
    .phy_info    (phy_info)
  );

  // control unit stand-in
  logic             open_stripe = 0, close_stripe = 0, resume_rewind = 0, clear_counters = 0;
  logic             stripe_open = 0;
  logic [31:0]      stripe_number = 0;
  logic [1:0][31:0] seq_start = '0;
  logic [1:0][31:0] resume, expect_seq, max_ahead, last_seq;
  logic [1:0]       ahead_seen, last_accepted, frame_accepted, frame_lost;
  logic             link_req, link_ack;
  logic [31:0]      link_rdata;
  logic [1:0]       link_status;

  link_regs links (
    .clk            (ctrl_clk),
    .rst            (ctrl_rst),
    .reg_req        (link_req),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (link_ack),
    .reg_rdata      (link_rdata),
    .reg_status     (link_status),
    .open_stripe    (open_stripe),
    .close_stripe   (close_stripe),
    .resume_rewind  (resume_rewind),
    .clear_counters (clear_counters),
    .stripe_open    (stripe_open),
    .stripe_number  (stripe_number),
    .seq_start      (seq_start),
    .mac_address    (mac_address),
    .qualified      (qualified),
    .phy_status     (phy_status),
    .phy_info       (phy_info),
    .ev_valid       (ev_valid),
    .ev_ready       (ev_ready),
    .ev_data        (ev_data),
    .cfg_valid      (cfg_valid),
    .cfg_ready      (cfg_ready),
    .cfg_data       (cfg_data),
    .resume_valid   (resume_valid),
    .resume_seq     (resume_seq),
    .resume         (resume),
    .expect_seq     (expect_seq),
    .max_ahead      (max_ahead),
    .ahead_seen     (ahead_seen),
    .last_accepted  (last_accepted),
    .last_seq       (last_seq),
    .frame_accepted (frame_accepted),
    .frame_lost     (frame_lost),
    .frame_passed   (),
    .frame_failed   ()
  );

  // bus slave stand-in: links forwarded, a memory elsewhere
  logic [31:0] memory [int];
  bit          fit_busy = 0;
  int          bus_writes = 0, peek_reads = 0;
  logic        local_ack;
  logic [31:0] local_rdata;
  logic [1:0]  local_status;
  logic        is_link;

  assign is_link    = reg_addr >= 16'h0030 && reg_addr <= 16'h004F;
  assign link_req   = reg_req && is_link;
  assign reg_ack    = link_ack | local_ack;
  assign reg_rdata  = link_ack ? link_rdata : local_rdata;
  assign reg_status = link_ack ? link_status : local_status;

  always_ff @(posedge ctrl_clk) begin
    local_ack <= 1'b0;
    if (reg_req && !is_link && !local_ack) begin
      local_ack    <= 1'b1;
      local_status <= 2'd0;
      local_rdata  <= 32'd0;
      if (reg_we) begin
        if (fit_busy && reg_addr >= 16'h0010 && reg_addr <= 16'h001B) local_status <= 2'd2;
        else begin
          memory[reg_addr] = reg_wdata;
          bus_writes++;
        end
      end else begin
        if (reg_peek) peek_reads++;
        if (fit_busy && reg_addr >= 16'h2000) local_status <= 2'd2;
        else local_rdata <= memory.exists(reg_addr) ? memory[reg_addr] : {16'hA5A5, reg_addr};
      end
    end
  end

  // PHY management model, page 0xA43 holds the status at register 0x1A
  logic [1:0][15:0] physr = '0;
  logic [1:0][15:0] page = '0;
  logic             phy_drive = 0, phy_value = 1;
  int               mdio_frames = 0;
  int               page_selects [2] = '{0, 0};
  int               delay_selects [2] = '{0, 0};
  int               page_restores [2] = '{0, 0};
  int               status_reads_off_page = 0;
  int               delay_accesses_off_page = 0;
  int               polls [2] = '{0, 0};

  // Delay registers of page 0xD08 as on an RTL8211F, the delay bits taken
  // from the straps at the PHY reset. The other bits are nonzero, so that a
  // write that loses them shows.
  localparam logic [15:0] TRANSMIT_DELAY_BIT   = 16'h0100;
  localparam logic [15:0] RECEIVE_DELAY_BIT    = 16'h0008;
  localparam logic [15:0] TRANSMIT_OTHER_BITS  = 16'h3A65;
  localparam logic [15:0] RECEIVE_OTHER_BITS   = 16'h91B2;

  bit               strap_receive_delay [2] = '{1, 1};
  bit               strap_transmit_delay [2] = '{0, 0};
  bit               takes_delay_writes [2] = '{1, 1};
  logic [1:0][15:0] transmit_register, receive_register;
  int               delay_write_faults = 0;

  // frames of each PHY since its reset
  typedef struct {
    bit          write;
    logic [4:0]  register;
    logic [15:0] data;
  } mdio_frame_t;

  mdio_frame_t      phy_frames [2][$];

  for (genvar p = 0; p < 2; p++) begin : phy_strap
    always @(phy_reset_n[p])
      if (phy_reset_n[p] !== 1'b1) begin
        reset_to_straps(p);
        page[p] = '0;
        phy_frames[p].delete();
      end
  end

  function automatic logic [15:0] phy_read(input int phy, input logic [4:0] register);
    if (register == 5'h1F) return page[phy];
    if (register == 5'h1A && page[phy] == 16'h0A43) return physr[phy];
    if (register == 5'h11 && page[phy] == 16'h0D08) return transmit_register[phy];
    if (register == 5'h15 && page[phy] == 16'h0D08) return receive_register[phy];
    return 16'h0000;
  endfunction

  // take a write, and count one that changes more than a delay bit
  task automatic phy_write(input int phy, input logic [4:0] register, input logic [15:0] value);
    if (register == 5'h1F) begin
      page[phy] = value;
      if (value == 16'h0A43) page_selects[phy]++;
      if (value == 16'h0D08) delay_selects[phy]++;
      if (value == 16'h0000) page_restores[phy]++;
      if (value == 16'h0000 && phy_frames[phy].size() != 0 && !phy_frames[phy][$].write &&
          phy_frames[phy][$].register == 5'h1A)
        polls[phy]++;
    end else if (register == 5'h11 || register == 5'h15) begin
      if (page[phy] != 16'h0D08) delay_accesses_off_page++;
      else if (register == 5'h11) begin
        if (((value ^ transmit_register[phy]) & ~TRANSMIT_DELAY_BIT) != 16'h0) delay_write_faults++;
        if (takes_delay_writes[phy]) transmit_register[phy] = value;
      end else begin
        if (((value ^ receive_register[phy]) & ~RECEIVE_DELAY_BIT) != 16'h0) delay_write_faults++;
        if (takes_delay_writes[phy]) receive_register[phy] = value;
      end
    end
  endtask

  assign mdio_line = mdio_oe ? mdio_out : phy_drive ? phy_value : 1'b1;

  initial begin
    int ones, index;
    logic [31:0] bits;
    logic [4:0]  address, register;
    logic        read_op;
    int          phy;
    logic [15:0] value;
    forever begin
      ones = 0;
      while (ones < 32) begin
        @(posedge mdc);
        ones = mdio_line ? ones + 1 : 0;
      end
      // wait for the start bits 0 1
      do @(posedge mdc); while (mdio_line);
      @(posedge mdc);
      bits = {30'd0, 2'b01};
      for (index = 2; index < 14; index++) begin
        @(posedge mdc);
        bits = {bits[30:0], mdio_line};
      end
      read_op  = bits[11:10] == 2'b10;
      address  = bits[9:5];
      register = bits[4:0];
      phy      = address == 5'd1 ? 0 : address == 5'd2 ? 1 : -1;
      if (read_op && phy >= 0) begin
        if (register == 5'h1A && page[phy] != 16'h0A43) status_reads_off_page++;
        if ((register == 5'h11 || register == 5'h15) && page[phy] != 16'h0D08) delay_accesses_off_page++;
        value = phy_read(phy, register);
        @(posedge mdc);
        #20 phy_drive = 1; phy_value = 0;
        for (index = 15; index >= 0; index--) begin
          @(posedge mdc);
          #20 phy_value = value[index];
        end
        @(posedge mdc);
        #20 phy_drive = 0;
        phy_frames[phy].push_back('{write: 0, register: register, data: value});
      end else begin
        for (index = 14; index < 32; index++) begin
          @(posedge mdc);
          bits = {bits[30:0], mdio_line};
        end
        if (phy >= 0) begin
          phy_write(phy, register, bits[15:0]);
          phy_frames[phy].push_back('{write: 1, register: register, data: bits[15:0]});
        end
      end
      mdio_frames++;
    end
  end

  // Walk the frames of one PHY poll by poll. Every poll reads the delays
  // back before the status, and the writes come at the first poll and after
  // every wrong read-back. A poll still under way at the end is left out.
  function automatic string walk_polls(input int phy, output int write_polls, output int readback_polls);
    mdio_frame_t frames [$];
    bit          writes_due, writing, right;
    int          index, length, back;
    frames = phy_frames[phy];
    write_polls = 0;
    readback_polls = 0;
    writes_due = 1;
    index = 0;
    while (index < frames.size()) begin
      if (!frames[index].write || frames[index].register != 5'h1F || frames[index].data != 16'h0D08)
        return $sformatf("poll at frame %0d does not start with page 0xD08", index);
      writing = index + 2 < frames.size() && frames[index + 2].write;
      length = writing ? 11 : 7;
      if (index + length > frames.size()) break;
      if (writing != writes_due)
        return $sformatf("poll at frame %0d %s the writes", index, writing ? "has" : "lacks");

      // check the writes against what was read
      if (writing) begin
        if (frames[index + 1].write || frames[index + 1].register != 5'h11)
          return $sformatf("poll at frame %0d: frame 2 is not a read of 0x11", index);
        if (frames[index + 2].register != 5'h11 ||
            frames[index + 2].data != (frames[index + 1].data & ~TRANSMIT_DELAY_BIT))
          return $sformatf("poll at frame %0d: frame 3 wrote 0x11 with %h after reading %h", index,
                           frames[index + 2].data, frames[index + 1].data);
        if (frames[index + 3].write || frames[index + 3].register != 5'h15)
          return $sformatf("poll at frame %0d: frame 4 is not a read of 0x15", index);
        if (!frames[index + 4].write || frames[index + 4].register != 5'h15 ||
            frames[index + 4].data != (frames[index + 3].data | RECEIVE_DELAY_BIT))
          return $sformatf("poll at frame %0d: frame 5 wrote 0x15 with %h after reading %h", index,
                           frames[index + 4].data, frames[index + 3].data);
        write_polls++;
      end else begin
        readback_polls++;
      end

      // read-back, page 0, then the status read
      back = index + length - 6;
      if (frames[back].write || frames[back].register != 5'h11 ||
          frames[back + 1].write || frames[back + 1].register != 5'h15)
        return $sformatf("poll at frame %0d: no read-back of 0x11 and 0x15", index);
      if (!frames[back + 2].write || frames[back + 2].register != 5'h1F || frames[back + 2].data != 16'h0)
        return $sformatf("poll at frame %0d: page 0 not restored after page 0xD08", index);
      if (!frames[back + 3].write || frames[back + 3].register != 5'h1F || frames[back + 3].data != 16'h0A43 ||
          frames[back + 4].write || frames[back + 4].register != 5'h1A ||
          !frames[back + 5].write || frames[back + 5].register != 5'h1F || frames[back + 5].data != 16'h0)
        return $sformatf("poll at frame %0d: not the status read", index);
      right = !(frames[back].data & TRANSMIT_DELAY_BIT) && (frames[back + 1].data & RECEIVE_DELAY_BIT);
      writes_due = !right;
      index += length;
    end
    return "";
  endfunction

  // Wait until each PHY has finished more polls, then a little longer,
  // because the poller publishes a poll after its last frame.
  task automatic wait_polls(input string name, input int count);
    int target [2];
    int waited = 0;
    target = '{polls[0] + count, polls[1] + count};
    while ((polls[0] < target[0] || polls[1] < target[1]) && waited < 40 * count) begin
      #(POLL_CYCLES * 17ns / 10);
      waited++;
    end
    #1us;
    if (polls[0] < target[0] || polls[1] < target[1])
      check(name, 0, $sformatf("polls %0d %0d, waiting for %0d %0d", polls[0], polls[1], target[0], target[1]));
  endtask

  // a PHY that resets itself returns to its straps
  task automatic reset_to_straps(input int phy);
    transmit_register[phy] = TRANSMIT_OTHER_BITS | (strap_transmit_delay[phy] ? TRANSMIT_DELAY_BIT : 16'h0);
    receive_register[phy]  = RECEIVE_OTHER_BITS | (strap_receive_delay[phy] ? RECEIVE_DELAY_BIT : 16'h0);
  endtask

  // event trace with +trace
  bit trace = 0;
  initial trace = $test$plusargs("trace");

  always @(posedge ctrl_clk)
    for (int p = 0; p < 2; p++)
      if (trace && ev_valid[p] && ev_ready[p])
        $display("%t link %0d event %0d seq %0d expect %0d", $time, p,
                 ev_data[p][EVENT_WIDTH-1 -: 4], ev_data[p][63:32], ev_data[p][31:0]);

  // CRC-32 for the testbench, table driven
  logic [31:0] crc_table [256];

  initial
    for (int i = 0; i < 256; i++) begin
      logic [31:0] c;
      c = i;
      for (int k = 0; k < 8; k++) c = c[0] ? (c >> 1) ^ 32'hEDB88320 : (c >> 1);
      crc_table[i] = c;
    end

  function automatic logic [31:0] fcs_of(input byte unsigned bytes[$]);
    logic [31:0] c = '1;
    foreach (bytes[i]) c = crc_table[(c ^ bytes[i]) & 8'hFF] ^ (c >> 8);
    return ~c;
  endfunction

  // frame builder
  typedef byte unsigned bytes_t[$];

  function automatic void put(ref bytes_t b, input logic [31:0] value, input int count);
    for (int i = count - 1; i >= 0; i--) b.push_back(value[8*i +: 8]);
  endfunction

  function automatic logic [31:0] pattern(input logic [31:0] seq, input int index);
    return {seq[15:0], 16'(index)} ^ 32'h5A0F_C3E1;
  endfunction

  logic [47:0] host_mac = 48'h0211_2233_4455;

  function automatic bytes_t link_frame(
      input logic [47:0] dst, input logic [7:0] frame_type, input logic [31:0] stripe,
      input logic [31:0] seq, input logic [31:0] address, input logic [15:0] offset,
      input logic [15:0] valid, input logic [7:0] flags, input logic [31:0] words[$],
      input int length = 1518, input bit bad_fcs = 0, input logic [15:0] ethertype = 16'h88B5,
      input logic [15:0] magic = 16'h4C44);
    bytes_t b;
    logic [31:0] fcs;
    put(b, dst[47:16], 4); put(b, dst[15:0], 2);
    put(b, host_mac[47:16], 4); put(b, host_mac[15:0], 2);
    put(b, ethertype, 2);
    put(b, magic, 2); put(b, 8'h01, 1); put(b, frame_type, 1);
    put(b, stripe, 4); put(b, seq, 4); put(b, address, 4);
    put(b, offset, 2); put(b, valid, 2); put(b, flags, 1); put(b, 0, 1); put(b, 0, 1);
    for (int i = 0; i < 9; i++) put(b, 0, 1);
    foreach (words[i]) put(b, words[i], 4);
    while (b.size() < length - 4) b.push_back(0);
    while (b.size() > length - 4) void'(b.pop_back());
    fcs = fcs_of(b) ^ (bad_fcs ? 32'h1 : 32'h0);
    for (int i = 0; i < 4; i++) b.push_back(fcs[8*i +: 8]);
    return b;
  endfunction

  function automatic bytes_t stripe_frame(input int p, input logic [31:0] stripe,
      input logic [31:0] seq, input int length = 1518, input bit bad_fcs = 0,
      input logic [47:0] dst = 48'h0, input logic [15:0] ethertype = 16'h88B5,
      input logic [15:0] magic = 16'h4C44, input logic [7:0] frame_type = 8'h01,
      input int valid = 1468);
    logic [31:0] words[$];
    logic [31:0] byte_index;
    for (int i = 0; i < (valid + 3) / 4; i++) words.push_back(pattern(seq, i));
    byte_index = 1468 * seq[7:0];
    if (dst == 0) dst = mac_address + 48'(p);
    return link_frame(dst, frame_type, stripe, seq, byte_index / 272, 16'(byte_index % 272),
                      16'(valid), seq == 3 ? 8'h02 : 8'h00, words, length, bad_fcs,
                      ethertype, magic);
  endfunction

  // RGMII drivers, the PHY centres data on both RXC edges
  task automatic rgmii_send(input int p, input bytes_t frame, input bit nibble_mode = 0,
                            input int cut_after = -1);
    bytes_t wire_bytes;
    for (int i = 0; i < 7; i++) wire_bytes.push_back(8'h55);
    wire_bytes.push_back(8'hD5);
    foreach (frame[i]) wire_bytes.push_back(frame[i]);
    foreach (wire_bytes[i]) begin
      if (cut_after >= 0 && i == cut_after) break;
      if (!nibble_mode) begin
        if (p == 0) begin
          @(negedge rxc_a); #1 rxd[0] = wire_bytes[i][3:0]; rx_ctl[0] = 1;
          @(posedge rxc_a); #1 rxd[0] = wire_bytes[i][7:4]; rx_ctl[0] = 1;
        end else begin
          @(negedge rxc_b); #1 rxd[1] = wire_bytes[i][3:0]; rx_ctl[1] = 1;
          @(posedge rxc_b); #1 rxd[1] = wire_bytes[i][7:4]; rx_ctl[1] = 1;
        end
      end else begin
        // 100 Mb/s: one nibble per RXC cycle, the same on both edges
        @(negedge rxc_b); #1 rxd[1] = wire_bytes[i][3:0]; rx_ctl[1] = 1;
        @(negedge rxc_b); #1 rxd[1] = wire_bytes[i][7:4]; rx_ctl[1] = 1;
      end
    end
    if (p == 0) begin
      @(negedge rxc_a); #1 rx_ctl[0] = 0; rxd[0] = 0;
      repeat (12) @(negedge rxc_a);
    end else begin
      @(negedge rxc_b); #1 rx_ctl[1] = 0; rxd[1] = 0;
      repeat (12) @(negedge rxc_b);
    end
  endtask

  // transmit decoders, with the shortest gap between two frames
  bytes_t sent [2][$];
  realtime frame_end [2] = '{0.0, 0.0};
  realtime shortest_gap [2] = '{1.0e9, 1.0e9};

  for (genvar p = 0; p < 2; p++) begin : decode
    initial begin
      bytes_t frame;
      logic [3:0] low;
      forever begin
        @(posedge txc[p]);
        if (tx_ctl[p]) begin
          if (frame.size() == 0 && frame_end[p] > 0 && $realtime - frame_end[p] < shortest_gap[p])
            shortest_gap[p] = $realtime - frame_end[p];
          low = txd[p];
          @(negedge txc[p]);
          frame.push_back({txd[p], low});
        end else if (frame.size() != 0) begin
          sent[p].push_back(frame);
          frame.delete();
          frame_end[p] = $realtime;
        end
      end
    end
  end

  // core stand-in: takes frames, commits each one a little later
  bit               core_stall [2] = '{0, 0};
  logic [31:0]      core_words [2][$];
  int               core_frames [2] = '{0, 0};
  logic [31:0]      frame_seq [2];

  for (genvar p = 0; p < 2; p++) begin : core_side
    assign fs_ready[p] = !core_stall[p];
    always_ff @(posedge core_clk) begin
      commit_valid[p] <= 1'b0;
      if (fs_valid[p] && fs_ready[p]) begin
        core_words[p].push_back(fs_data[p]);
        if (fs_first[p]) frame_seq[p] = fs_data[p];
        if (fs_last[p]) begin
          core_frames[p]++;
          commit_valid[p] <= 1'b1;
          commit_seq[p]   <= frame_seq[p];
        end
      end
    end
  end

  // checks on what the core received
  function automatic bit core_frame_ok(input int p, input logic [31:0] seq, input int valid = 1468);
    logic [31:0] byte_index;
    int          words;
    words = (valid + 3) / 4;
    byte_index = 1468 * seq[7:0];
    if (core_words[p].size() < 3 + words) return 0;
    if (core_words[p][0] != seq) return 0;
    if (core_words[p][1] != {18'(byte_index / 272), 7'((byte_index % 272) / 4), 7'd0}) return 0;
    if (core_words[p][2] != {seq == 3, 22'd0, 9'(words)}) return 0;
    for (int i = 0; i < words; i++)
      if (core_words[p][3 + i] != pattern(seq, i)) return 0;
    for (int i = 0; i < 3 + words; i++) void'(core_words[p].pop_front());
    return 1;
  endfunction

  function automatic logic [31:0] count_of(input int p, input int slot);
    return links.counter[p][slot];
  endfunction

  task automatic ctrl_pulse(ref logic signal);
    @(negedge ctrl_clk) signal = 1;
    @(negedge ctrl_clk) signal = 0;
  endtask

  task automatic settle(input int microseconds = 8);
    #(microseconds * 1us);
  endtask

  // reply frames
  function automatic bit reply_ok(input bytes_t frame, input logic [7:0] frame_type,
                                  input logic [47:0] dst, input logic [47:0] src);
    bytes_t body;
    logic [31:0] c;
    if (frame.size() != 8 + 1518) return 0;
    for (int i = 0; i < 7; i++) if (frame[i] != 8'h55) return 0;
    if (frame[7] != 8'hD5) return 0;
    for (int i = 8; i < frame.size(); i++) body.push_back(frame[i]);
    c = '1;
    foreach (body[i]) c = crc_table[(c ^ body[i]) & 8'hFF] ^ (c >> 8);
    if (c != 32'hDEBB20E3) return 0;
    if ({body[0], body[1], body[2], body[3], body[4], body[5]} != dst) return 0;
    if ({body[6], body[7], body[8], body[9], body[10], body[11]} != src) return 0;
    if ({body[12], body[13]} != 16'h88B5) return 0;
    if ({body[14], body[15], body[16], body[17]} != {16'h4C44, 8'h01, frame_type}) return 0;
    return 1;
  endfunction

  function automatic logic [31:0] field(input bytes_t frame, input int offset);
    // offset into the payload, after preamble, SFD and 14 header bytes
    int base;
    base = 8 + 14 + offset;
    return {frame[base], frame[base + 1], frame[base + 2], frame[base + 3]};
  endfunction

  function automatic bytes_t register_frame(input int p, input logic [7:0] frame_type,
      input logic [31:0] tag, input logic [31:0] address, input int count,
      input logic [31:0] words[$]);
    return link_frame(mac_address + 48'(p), frame_type, 0, tag, address, 16'(count),
                      16'(4 * words.size()), 0, words);
  endfunction

  task automatic wait_reply(input int p, input int count = 1);
    int waited = 0;
    while (sent[p].size() < count && waited < 400) begin
      #1us;
      waited++;
    end
  endtask

  // resets and a second sender run beside the main sequence
  realtime reset_delay, reset_width;
  int      reset_target = -1;
  bytes_t  background_frame;
  bit      background_send = 0;

  task automatic pulse_after(input int target, input realtime delay, input realtime width);
    reset_delay  = delay;
    reset_width  = width;
    reset_target = target;
  endtask

  initial forever begin
    wait (reset_target >= 0);
    #(reset_delay);
    if (reset_target == 0) core_rst = 1; else rx_rst_a = 1;
    #(reset_width);
    if (reset_target == 0) core_rst = 0; else rx_rst_a = 0;
    reset_target = -1;
  end

  initial forever begin
    wait (background_send);
    rgmii_send(1, background_frame);
    background_send = 0;
  end

  initial begin
    bytes_t frame;
    logic [31:0] words[$];
    logic [31:0] previous [2][9];
    int  mark, events_before, ignored_polls;
    time reset_low, first_mdc;

    rxd = '0; rx_ctl = '0;
    $display("link port testbench");

    // CRC of the testbench itself
    begin
      bytes_t text;
      string digits = "123456789";
      for (int i = 0; i < digits.len(); i++) text.push_back(digits[i]);
      check("testbench_crc_check_value", fcs_of(text) == 32'hCBF43926);
    end

    // PHY B strapped with both delays wrong, ignoring the delay writes at first
    strap_receive_delay[1]  = 0;
    strap_transmit_delay[1] = 1;
    takes_delay_writes[1]   = 0;

    // resets
    #1 rx_rst_a = 1; rx_rst_b = 1; tx_rst = 1; core_rst = 1; ctrl_rst = 1;
    #100 ctrl_rst = 0;
    #50 tx_rst = 0; core_rst = 0; rx_rst_a = 0; rx_rst_b = 0;

    // PHY reset hold and settle
    physr[0] = 16'h002C;  // link, full duplex, 1000 Mb/s
    physr[1] = 16'h001C;  // link, full duplex, 100 Mb/s
    wait (phy_reset_n == 2'b11);
    reset_low = $time;
    @(posedge mdc);
    first_mdc = $time;
    check("phy_reset_hold", reset_low >= HOLD_CYCLES * 16.6,
          $sformatf("released at %0t", reset_low));
    check("phy_settle_before_poll", first_mdc - reset_low >= SETTLE_CYCLES * 16.6,
          $sformatf("first MDC %0t after release", first_mdc - reset_low));

    check("mdio_reason_before_delays", qualified == 2'b00 && phy_info[0][1:0] == 2'd1 &&
          phy_info[1][1:0] == 2'd1, $sformatf("phy_info %b %b", phy_info[0], phy_info[1]));

    // MDIO qualification, PHY B reading back the wrong delays
    $display("polling the PHYs");
    wait_polls("mdio_polls_with_delays_wrong", 2);
    check("mdio_qualify_1000_full", qualified[0] === 1'b1 && phy_status[0] == 16'h002C);
    check("mdio_delay_bits_qualified", phy_info[0] == 4'b0100, $sformatf("phy_info %b", phy_info[0]));
    check("mdio_reason_delays_wrong", qualified[1] === 1'b0 && phy_info[1] == 4'b1010,
          $sformatf("phy_info %b", phy_info[1]));

    $display("PHY B takes the delay writes");
    ignored_polls = polls[1];
    takes_delay_writes[1] = 1;
    wait_polls("mdio_polls_after_delay_writes", 2);
    check("mdio_reject_100_full", qualified[1] === 1'b0 && phy_status[1] == 16'h001C);
    check("mdio_reason_status", phy_info[1] == 4'b0111, $sformatf("phy_info %b", phy_info[1]));
    check("mdio_delays_written", delay_write_faults == 0 &&
          transmit_register[0] == TRANSMIT_OTHER_BITS && transmit_register[1] == TRANSMIT_OTHER_BITS &&
          receive_register[0] == (RECEIVE_OTHER_BITS | RECEIVE_DELAY_BIT) &&
          receive_register[1] == (RECEIVE_OTHER_BITS | RECEIVE_DELAY_BIT),
          $sformatf("faults %0d, transmit %h %h, receive %h %h", delay_write_faults, transmit_register[0],
                    transmit_register[1], receive_register[0], receive_register[1]));
    physr[1] = 16'h0024;  // link, half duplex, 1000 Mb/s
    #(POLL_CYCLES * 17ns * 2);
    check("mdio_reject_1000_half", qualified[1] === 1'b0 && phy_status[1] == 16'h0024);
    physr[1] = 16'h0028;  // no link
    #(POLL_CYCLES * 17ns * 2);
    check("mdio_reject_link_down", qualified[1] === 1'b0);
    check("mdio_page_select_and_restore",
          page_restores[0] > 6 && page_restores[1] > 6 && status_reads_off_page == 0 &&
          delay_accesses_off_page == 0 &&
          delay_selects[0] - page_selects[0] inside {0, 1} && delay_selects[1] - page_selects[1] inside {0, 1} &&
          page_selects[0] + delay_selects[0] - page_restores[0] inside {0, 1} &&
          page_selects[1] + delay_selects[1] - page_restores[1] inside {0, 1},
          $sformatf("selects 0xA43 %0d %0d, 0xD08 %0d %0d, restores %0d %0d, off page %0d %0d",
                    page_selects[0], page_selects[1], delay_selects[0], delay_selects[1],
                    page_restores[0], page_restores[1], status_reads_off_page, delay_accesses_off_page));
    begin
      string problem [2];
      int    write_polls [2], readback_polls [2];
      for (int p = 0; p < 2; p++) problem[p] = walk_polls(p, write_polls[p], readback_polls[p]);
      check("mdio_delay_sequence", problem[0] == "" && problem[1] == "" && write_polls[0] == 1 &&
            readback_polls[0] > 3 && write_polls[1] == ignored_polls + 1 && readback_polls[1] > 1,
            $sformatf("PHY A %0d polls with writes, %0d without %s; PHY B %0d with writes after %0d ignored, %0d without %s",
                      write_polls[0], readback_polls[0], problem[0], write_polls[1], ignored_polls,
                      readback_polls[1], problem[1]));
    end

    // open stripe 7 with link A from 0
    stripe_number = 7;
    seq_start = '{32'd0, 32'd0};
    stripe_open = 1;
    ctrl_pulse(open_stripe);
    settle();
    check("expect_loaded_from_seq_start", expect_seq[0] == 0 && resume[0] == 0);

    $display("stripe frames on link A");
    rgmii_send(0, stripe_frame(0, 7, 0));
    settle();
    check("stripe_frame_accepted", count_of(0, 0) == 1 && core_frame_ok(0, 0) &&
          expect_seq[0] == 1, $sformatf("accepted %0d expect %0d", count_of(0, 0), expect_seq[0]));
    check("resume_after_commit", resume[0] == 1, $sformatf("resume %0d", resume[0]));

    rgmii_send(0, stripe_frame(0, 7, 1, 1518, 1));
    settle();
    check("drop_bad_fcs", count_of(0, 1) == 1 && core_words[0].size() == 0);

    rgmii_send(0, stripe_frame(0, 7, 1, 1517));
    rgmii_send(0, stripe_frame(0, 7, 1, 1519));
    settle();
    check("drop_wrong_length", count_of(0, 1) == 3 && core_words[0].size() == 0,
          $sformatf("fcs count %0d", count_of(0, 1)));

    for (int i = 0; i < 9; i++) previous[0][i] = count_of(0, i);
    rgmii_send(0, stripe_frame(0, 7, 1, 1518, 0, 48'h0211_2233_4466));
    rgmii_send(0, stripe_frame(0, 7, 1, 1518, 0, mac_address + 1));
    settle();
    begin
      bit same = 1;
      for (int i = 0; i < 9; i++) if (count_of(0, i) != previous[0][i]) same = 0;
      check("ignore_other_address", same && core_words[0].size() == 0);
    end

    rgmii_send(0, stripe_frame(0, 7, 1, 1518, 0, 48'hFFFF_FFFF_FFFF));
    settle();
    check("accept_broadcast", count_of(0, 0) == 2 && core_frame_ok(0, 1));

    rgmii_send(0, stripe_frame(0, 7, 2, 1518, 0, 0, 16'h0800));
    rgmii_send(0, stripe_frame(0, 7, 2, 1518, 0, 0, 16'h88B5, 16'h4C45));
    rgmii_send(0, stripe_frame(0, 7, 2, 1518, 0, 0, 16'h88B5, 16'h4C44, 8'h07));
    settle();
    check("drop_format", count_of(0, 1) == 6 && core_words[0].size() == 0,
          $sformatf("fcs count %0d", count_of(0, 1)));

    rgmii_send(0, stripe_frame(0, 8, 2));
    settle();
    check("drop_wrong_stripe", count_of(0, 3) == 1 && core_words[0].size() == 0);

    rgmii_send(0, stripe_frame(0, 7, 4));
    settle();
    check("drop_ahead", count_of(0, 4) == 1 && max_ahead[0] == 4 && ahead_seen[0] &&
          count_of(0, 7) >= 1, $sformatf("max ahead %0d", max_ahead[0]));

    rgmii_send(0, stripe_frame(0, 7, 1));
    settle();
    check("drop_behind", count_of(0, 5) == 1 && core_words[0].size() == 0);

    rgmii_send(0, stripe_frame(0, 7, 2));
    rgmii_send(0, stripe_frame(0, 7, 3, 1518, 0, 0, 16'h88B5, 16'h4C44, 8'h01, 1000));
    settle();
    check("short_last_frame", count_of(0, 0) == 4 && core_frame_ok(0, 2) &&
          core_frame_ok(0, 3, 1000) && last_accepted[0] && last_seq[0] == 3);

    // crossing full: two whole frames fit, the third is cut
    $display("filling the stripe crossing");
    core_stall[0] = 1;
    rgmii_send(0, stripe_frame(0, 7, 4));
    rgmii_send(0, stripe_frame(0, 7, 5));
    rgmii_send(0, stripe_frame(0, 7, 6));
    settle();
    check("drop_cut_full_crossing", count_of(0, 6) == 1 && count_of(0, 0) == 6 &&
          expect_seq[0] == 6, $sformatf("cut %0d accepted %0d", count_of(0, 6), count_of(0, 0)));
    core_stall[0] = 0;
    settle();
    check("whole_frames_after_stall", core_frame_ok(0, 4) && core_frame_ok(0, 5) &&
          core_words[0].size() == 0 && resume[0] == 6,
          $sformatf("frames %0d words %0d resume %0d", core_frames[0], core_words[0].size(), resume[0]));

    // core reset with two frames accepted but not written
    $display("core reset with frames in flight");
    core_stall[0] = 1;
    rgmii_send(0, stripe_frame(0, 7, 6));
    rgmii_send(0, stripe_frame(0, 7, 7));
    settle();
    check("frames_in_flight", expect_seq[0] == 8 && resume[0] == 6);
    #0.3 core_rst = 1;
    repeat (5) @(posedge core_clk);
    #0.3 core_rst = 0;
    core_stall[0] = 0;
    settle();
    check("expect_back_to_resume", expect_seq[0] == 6 && port[0].dut.link.receiver.expect_seq == 6,
          $sformatf("expect %0d", expect_seq[0]));
    rgmii_send(0, stripe_frame(0, 7, 6));
    rgmii_send(0, stripe_frame(0, 7, 7));
    settle();
    check("resend_from_resume", core_frame_ok(0, 6) && core_frame_ok(0, 7) && resume[0] == 8);

    // core reset in mid-frame, then a frame in the first gap after it
    mark = count_of(0, 6);
    pulse_after(0, 5us, 0.2us);
    rgmii_send(0, stripe_frame(0, 7, 8));
    settle();
    check("core_reset_cuts_frame", count_of(0, 6) == mark + 1 && expect_seq[0] == 8);
    rgmii_send(0, stripe_frame(0, 7, 8));
    settle();
    check("frame_after_core_reset", core_frame_ok(0, 8) && resume[0] == 9);

    // rx reset in mid-frame
    $display("rx reset in mid-frame");
    mark = count_of(0, 6);
    pulse_after(1, 4us, 0.1us);
    rgmii_send(0, stripe_frame(0, 7, 9));
    settle();
    check("rx_reset_counts_cut", count_of(0, 6) == mark + 1 && expect_seq[0] == 9,
          $sformatf("cut %0d expect %0d", count_of(0, 6), expect_seq[0]));
    rgmii_send(0, stripe_frame(0, 7, 9));
    settle();
    check("frame_after_rx_reset", core_frame_ok(0, 9) && resume[0] == 10);

    // rx reset held past the end of a frame, line idle at the release
    $display("rx reset from mid-frame to past its end");
    for (int slot = 0; slot < 9; slot++) previous[0][slot] = count_of(0, slot);
    pulse_after(1, 4us, 9us);
    rgmii_send(0, stripe_frame(0, 7, 10));
    #3us;
    check("rx_reset_frame_ended_in_reset_counted", count_of(0, 6) == previous[0][6] + 1 &&
          count_of(0, 0) == previous[0][0] && expect_seq[0] == 10,
          $sformatf("cut %0d expect %0d", count_of(0, 6) - previous[0][6], expect_seq[0]));
    rgmii_send(0, stripe_frame(0, 7, 11));
    settle();
    check("rx_reset_gap_not_counted_twice", count_of(0, 6) == previous[0][6] + 1 &&
          count_of(0, 4) == previous[0][4] + 1 && count_of(0, 7) == previous[0][7] + 2,
          $sformatf("cut %0d ahead %0d lost %0d", count_of(0, 6) - previous[0][6],
                    count_of(0, 4) - previous[0][4], count_of(0, 7) - previous[0][7]));
    rgmii_send(0, stripe_frame(0, 7, 10));
    rgmii_send(0, stripe_frame(0, 7, 11));
    settle();
    check("rx_reset_resend_after_gap", core_frame_ok(0, 10) && core_frame_ok(0, 11) &&
          resume[0] == 12 && expect_seq[0] == 12);

    // RXC stopped across a frame boundary, as a PHY that loses its clock
    $display("RXC of port A stopped across a frame boundary");
    for (int slot = 0; slot < 9; slot++) previous[0][slot] = count_of(0, slot);
    fork
      begin
        rgmii_send(0, stripe_frame(0, 7, 12));
        rgmii_send(0, stripe_frame(0, 7, 13));
        rgmii_send(0, stripe_frame(0, 7, 14));
        rgmii_send(0, stripe_frame(0, 7, 15));
      end
      begin
        #21us;
        stop_rxc_a(1);
        #0.5us rx_rst_a = 1;
        #7us;
        stop_rxc_a(0);
        #0.3us rx_rst_a = 0;
      end
    join
    settle();
    check("rxc_stop_every_frame_counted", count_of(0, 0) == previous[0][0] + 1 &&
          count_of(0, 6) == previous[0][6] + 2 && count_of(0, 4) == previous[0][4] + 1 &&
          count_of(0, 7) == previous[0][7] + 3 && expect_seq[0] == 13 && core_frame_ok(0, 12),
          $sformatf("accepted %0d cut %0d ahead %0d lost %0d expect %0d",
                    count_of(0, 0) - previous[0][0], count_of(0, 6) - previous[0][6],
                    count_of(0, 4) - previous[0][4], count_of(0, 7) - previous[0][7], expect_seq[0]));
    rgmii_send(0, stripe_frame(0, 7, 13));
    rgmii_send(0, stripe_frame(0, 7, 14));
    rgmii_send(0, stripe_frame(0, 7, 15));
    settle();
    check("rxc_stop_resend", core_frame_ok(0, 13) && core_frame_ok(0, 14) && core_frame_ok(0, 15) &&
          resume[0] == 16 && count_of(0, 6) == previous[0][6] + 2);

    // rx reset released around the start of the next frame, at six offsets
    for (int offset = 0; offset < 6; offset++) begin
      int first;
      first = 16 + 3 * offset;
      $display("rx reset released %0d RXC cycles into the preamble of the next frame", offset);
      for (int slot = 0; slot < 9; slot++) previous[0][slot] = count_of(0, slot);
      fork
        rgmii_send(0, stripe_frame(0, 7, first));
        begin
          #4us rx_rst_a = 1;
        end
      join
      fork
        begin
          repeat (offset) @(posedge rxc_a);
          #1 rx_rst_a = 0;
        end
        begin
          rgmii_send(0, stripe_frame(0, 7, first + 1));
          rgmii_send(0, stripe_frame(0, 7, first + 2));
        end
      join
      settle();
      check($sformatf("rx_reset_release_offset_%0d_counted_once", offset),
            count_of(0, 6) == previous[0][6] + 2 && count_of(0, 4) == previous[0][4] + 1 &&
            count_of(0, 0) == previous[0][0] && expect_seq[0] == first,
            $sformatf("cut %0d ahead %0d accepted %0d expect %0d", count_of(0, 6) - previous[0][6],
                      count_of(0, 4) - previous[0][4], count_of(0, 0) - previous[0][0], expect_seq[0]));
      rgmii_send(0, stripe_frame(0, 7, first));
      rgmii_send(0, stripe_frame(0, 7, first + 1));
      rgmii_send(0, stripe_frame(0, 7, first + 2));
      settle();
      check($sformatf("rx_reset_release_offset_%0d_resend", offset),
            core_frame_ok(0, first) && core_frame_ok(0, first + 1) && core_frame_ok(0, first + 2) &&
            resume[0] == first + 3);
    end

    // register read cut by an rx reset, with the stripe frame behind it lost whole
    $display("register read and a stripe frame lost in one rx reset");
    for (int slot = 0; slot < 9; slot++) previous[0][slot] = count_of(0, slot);
    fork
      begin
        rgmii_send(0, register_frame(0, 8'h03, 32'hCAFE_0010, 32'h0021, 1, '{}));
        rgmii_send(0, stripe_frame(0, 7, 34));
      end
      begin
        #2us;
        stop_rxc_a(1);
        #0.5us rx_rst_a = 1;
      end
    join
    #1us;
    stop_rxc_a(0);
    #0.3us rx_rst_a = 0;
    settle();
    check("rx_reset_register_cut_counted", count_of(0, 6) == previous[0][6] + 1 &&
          count_of(0, 8) == previous[0][8] && count_of(0, 7) == previous[0][7],
          $sformatf("cut %0d register %0d lost %0d", count_of(0, 6) - previous[0][6],
                    count_of(0, 8) - previous[0][8], count_of(0, 7) - previous[0][7]));
    rgmii_send(0, stripe_frame(0, 7, 35));
    settle();
    check("rx_reset_register_cut_and_gap", count_of(0, 6) == previous[0][6] + 2 &&
          count_of(0, 4) == previous[0][4] + 1 && count_of(0, 7) == previous[0][7] + 2,
          $sformatf("cut %0d ahead %0d lost %0d", count_of(0, 6) - previous[0][6],
                    count_of(0, 4) - previous[0][4], count_of(0, 7) - previous[0][7]));
    rgmii_send(0, stripe_frame(0, 7, 34));
    rgmii_send(0, stripe_frame(0, 7, 35));
    settle();
    check("rx_reset_register_cut_resend", core_frame_ok(0, 34) && core_frame_ok(0, 35) && resume[0] == 36);

    // CLOSE loads SEQ_START
    seq_start[0] = 32'd100;
    ctrl_pulse(close_stripe);
    stripe_open = 0;
    settle();
    rgmii_send(0, stripe_frame(0, 7, 100));
    settle();
    check("drop_no_open_stripe", count_of(0, 3) == 2 && expect_seq[0] == 100);

    // unqualified port B: gigabit frame, then 100 Mb/s nibbles
    $display("unqualified port B");
    stripe_open = 1;
    seq_start[0] = 32'd100;
    seq_start[1] = 32'd0;
    ctrl_pulse(open_stripe);
    settle();
    rgmii_send(1, stripe_frame(1, 7, 0));
    settle();
    check("drop_unqualified", count_of(1, 2) == 1 && core_words[1].size() == 0);
    slow_b = 1;
    #100;
    rgmii_send(1, stripe_frame(1, 7, 0), 1);
    rgmii_send(1, stripe_frame(1, 7, 0), 1);
    settle(5);
    check("nibble_frames_unqualified", count_of(1, 2) == 3 && core_words[1].size() == 0,
          $sformatf("unqualified %0d", count_of(1, 2)));
    slow_b = 0;
    physr[1] = 16'h002C;
    #(POLL_CYCLES * 17ns * 2);
    check("port_b_qualifies", qualified[1] === 1'b1);
    rgmii_send(1, stripe_frame(1, 7, 0));
    settle();
    check("port_b_accepts_after_100m", core_frame_ok(1, 0) && count_of(1, 0) == 1);
    rgmii_send(1, register_frame(1, 8'h03, 32'hBBBB_0002, 32'h004A, 1, '{}));
    wait_reply(1);
    frame.delete();
    if (sent[1].size() != 0) frame = sent[1].pop_front();
    check("phy_status_register_port_b", reply_ok(frame, 8'h04, host_mac, mac_address + 1) &&
          field(frame, 32) == {11'd0, 4'b0100, 1'b1, 16'h002C},
          $sformatf("%0d bytes, PHY_STATUS %h", frame.size(), frame.size() >= 58 ? field(frame, 32) : 0));

    // register frames
    $display("register frames");
    rgmii_send(0, register_frame(0, 8'h02, 32'hCAFE_0001, 32'h0020, 3,
                                 '{32'h1111_0001, 32'h2222_0002, 32'h3333_0003}));
    wait_reply(0);
    check("register_write_applied", memory[16'h0020] == 32'h1111_0001 &&
          memory[16'h0021] == 32'h2222_0002 && memory[16'h0022] == 32'h3333_0003);
    frame = sent[0].pop_front();
    check("register_write_reply", reply_ok(frame, 8'h04, host_mac, mac_address) &&
          field(frame, 8) == 32'hCAFE_0001 && field(frame, 16) == 32'h0 &&
          frame[8 + 14 + 22] == 8'd0 && frame[8 + 14 + 21] == 8'd0,
          $sformatf("%0d bytes", frame.size()));

    rgmii_send(0, register_frame(0, 8'h03, 32'hCAFE_0002, 32'h0020, 3, '{}));
    wait_reply(0);
    frame = sent[0].pop_front();
    check("register_read_reply", reply_ok(frame, 8'h04, host_mac, mac_address) &&
          field(frame, 8) == 32'hCAFE_0002 && field(frame, 16) == {16'd3, 16'd12} &&
          field(frame, 32) == 32'h1111_0001 && field(frame, 36) == 32'h2222_0002 &&
          field(frame, 40) == 32'h3333_0003 && field(frame, 44) == 32'h0);

    mark = bus_writes;
    rgmii_send(0, register_frame(0, 8'h02, 32'hCAFE_0003, 32'h0027, 3,
                                 '{32'h1, 32'h2, 32'h3}));
    wait_reply(0);
    frame = sent[0].pop_front();
    check("register_address_error", reply_ok(frame, 8'h04, host_mac, mac_address) &&
          frame[8 + 14 + 22] == 8'd1 && bus_writes == mark);

    fit_busy = 1;
    rgmii_send(0, register_frame(0, 8'h02, 32'hCAFE_0004, 32'h0010, 1, '{32'h7}));
    wait_reply(0);
    frame = sent[0].pop_front();
    check("register_busy_write", frame[8 + 14 + 22] == 8'd2);
    rgmii_send(0, register_frame(0, 8'h03, 32'hCAFE_0005, 32'h2000, 2, '{}));
    wait_reply(0);
    frame = sent[0].pop_front();
    check("register_busy_read", frame[8 + 14 + 22] == 8'd2 && field(frame, 32) == 0 &&
          field(frame, 16) == {16'd2, 16'd8});
    fit_busy = 0;

    rgmii_send(0, register_frame(0, 8'h03, 32'hCAFE_0006, 32'h0030, 13, '{}));
    wait_reply(0);
    frame = sent[0].pop_front();
    check("link_registers_read", field(frame, 32) == resume[0] && field(frame, 36) == expect_seq[0] &&
          field(frame, 40) == count_of(0, 0) && field(frame, 44) == count_of(0, 1) &&
          field(frame, 32 + 40) == {11'd0, 4'b0100, 1'b1, 16'h002C} &&
          field(frame, 32 + 44) == count_of(0, 8) && field(frame, 32 + 48) == max_ahead[0],
          $sformatf("read %h %h %h %h %h %h %h", field(frame, 32), field(frame, 36), field(frame, 40),
                    field(frame, 44), field(frame, 72), field(frame, 76), field(frame, 80)));
    check("register_frames_counted", count_of(0, 8) == 6, $sformatf("%0d", count_of(0, 8)));

    // both ports at once
    background_frame = register_frame(1, 8'h03, 32'hBBBB_0001, 32'h0021, 1, '{});
    background_send = 1;
    rgmii_send(0, register_frame(0, 8'h03, 32'hAAAA_0001, 32'h0020, 1, '{}));
    wait (!background_send);
    wait_reply(0);
    wait_reply(1);
    begin
      bytes_t a, b;
      a = sent[0].pop_front();
      b = sent[1].pop_front();
      check("both_ports_answered", reply_ok(a, 8'h04, host_mac, mac_address) &&
            reply_ok(b, 8'h04, host_mac, mac_address + 1) &&
            field(a, 8) == 32'hAAAA_0001 && field(b, 8) == 32'hBBBB_0001 &&
            field(a, 32) == 32'h1111_0001 && field(b, 32) == 32'h2222_0002);
    end

    // status frames on events, rate limited
    $display("status frames");
    mark = peek_reads;
    event_bits[2] = 1;
    wait_reply(0);
    wait_reply(1);
    frame = sent[0].pop_front();
    check("status_frame_port_a", reply_ok(frame, 8'h05, host_mac, mac_address) &&
          field(frame, 16) == {16'd45, 16'd180} && field(frame, 32 + 4 * 13) == resume[0],
          $sformatf("%0d bytes, count %h, resume %h", frame.size(), field(frame, 16),
                    field(frame, 32 + 4 * 13)));
    frame = sent[1].pop_front();
    check("status_frame_port_b", reply_ok(frame, 8'h05, host_mac, mac_address + 1));
    check("status_reads_peek", peek_reads == mark + 13);
    event_bits[3] = 1;
    #300us;
    check("status_rate_limited", sent[0].size() == 0);
    #900us;
    check("status_after_holdoff", sent[0].size() == 1 && sent[1].size() == 1);
    void'(sent[0].pop_front());
    void'(sent[1].pop_front());

    // a reply and a status frame back to back keep the 12-byte gap
    $display("back-to-back frames");
    #1.2ms;
    shortest_gap[0] = 1.0e9;
    rgmii_send(0, register_frame(0, 8'h03, 32'hCAFE_0007, 32'h0020, 1, '{}));
    event_bits[4] = 1;
    wait_reply(0, 2);
    check("back_to_back_gap", sent[0].size() == 2 && shortest_gap[0] >= 96.0 &&
          shortest_gap[0] < 200.0, $sformatf("shortest gap %0.1f ns", shortest_gap[0]));
    sent[0].delete();
    sent[1].delete();

    // tx reset while a reply is on the wire, then a clean reply
    $display("tx reset during a reply");
    rgmii_send(0, register_frame(0, 8'h03, 32'hCAFE_0008, 32'h1000, 200, '{}));
    wait (tx_ctl[0] === 1'b1);
    #2us;
    #0.3 tx_rst = 1;
    #100;
    #0.3 tx_rst = 0;
    #20us;
    check("tx_reset_cuts_one_frame", sent[0].size() == 1 && sent[0][0].size() < 1526,
          $sformatf("%0d frames after the reset", sent[0].size()));
    sent[0].delete();
    rgmii_send(0, register_frame(0, 8'h03, 32'hCAFE_0009, 32'h0021, 1, '{}));
    wait_reply(0);
    frame = sent[0].size() != 0 ? sent[0].pop_front() : frame;
    check("reply_after_tx_reset", reply_ok(frame, 8'h04, host_mac, mac_address) &&
          field(frame, 8) == 32'hCAFE_0009 && field(frame, 32) == 32'h2222_0002 &&
          sent[0].size() == 0);

    // PHY_STATUS of port B at 100 Mb/s, read over port A
    $display("PHY_STATUS of an unqualified port");
    physr[1] = 16'h001C;
    wait_polls("mdio_polls_port_b_100m", 2);
    rgmii_send(0, register_frame(0, 8'h03, 32'hCAFE_000A, 32'h004A, 1, '{}));
    wait_reply(0);
    frame.delete();
    if (sent[0].size() != 0) frame = sent[0].pop_front();
    check("phy_status_register_unqualified", reply_ok(frame, 8'h04, host_mac, mac_address) &&
          field(frame, 32) == {11'd0, 4'b0111, 1'b0, 16'h001C},
          $sformatf("%0d bytes, PHY_STATUS %h", frame.size(), frame.size() >= 58 ? field(frame, 32) : 0));
    physr[1] = 16'h002C;
    wait_polls("mdio_polls_port_b_1000m", 2);
    check("port_b_qualifies_again", qualified[1] === 1'b1 && phy_info[1] == 4'b0100);
    reset_to_straps(1);
    wait_polls("mdio_polls_port_b_straps", 1);
    check("mdio_straps_read_back", qualified[1] === 1'b0 && phy_info[1] == 4'b1010,
          $sformatf("phy_info %b", phy_info[1]));
    wait_polls("mdio_polls_port_b_set_again", 1);
    begin
      string problem;
      int    write_polls, readback_polls;
      problem = walk_polls(1, write_polls, readback_polls);
      check("mdio_delays_set_again", qualified[1] === 1'b1 && phy_info[1] == 4'b0100 && problem == "" &&
            write_polls == ignored_polls + 2,
            $sformatf("phy_info %b, %0d polls with writes %s", phy_info[1], write_polls, problem));
    end

    // counters clear on CLEAR_COUNTERS, the resume point rewinds on request
    ctrl_pulse(clear_counters);
    @(negedge ctrl_clk);
    check("clear_counters", count_of(0, 0) == 0 && count_of(0, 1) == 0 && count_of(0, 8) == 0 &&
          count_of(1, 2) == 0);
    seq_start[0] = 32'd40;
    ctrl_pulse(resume_rewind);
    settle();
    check("resume_rewind", resume[0] == 40 && expect_seq[0] == 40 &&
          port[0].dut.link.receiver.expect_seq == 40);

    // ctrl reset after a frame's last byte on the pins and before its verdict
    $display("ctrl reset as a frame ends");
    fork
      rgmii_send(0, stripe_frame(0, 7, 40));
      begin
        wait (rx_ctl[0] === 1'b1);
        wait (rx_ctl[0] === 1'b0);
        #1 ctrl_rst = 1;
        rx_rst_a = 1;
        stop_rxc_a(1);
      end
    join
    #2us ctrl_rst = 0;
    #0.5us stop_rxc_a(0);
    #0.3us rx_rst_a = 0;
    settle();
    check("ctrl_reset_forgets_frame", count_of(0, 6) == 0 && count_of(0, 0) == 0,
          $sformatf("cut %0d accepted %0d after the ctrl reset", count_of(0, 6), count_of(0, 0)));

    $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL timeout");
    $display("%0d passed, %0d failed", passed, failed + 1);
    $finish;
  end

endmodule

`default_nettype wire
