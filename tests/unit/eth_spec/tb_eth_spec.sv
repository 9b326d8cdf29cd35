// Link unit tests from the specification
`timescale 1ns/1ps
`default_nettype none

module tb_eth_spec;
  import eth_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h4C444931;
  // PHY_STATUS with the delays set, qualified at 1000/full and reason 3 at 1000/half and 100/full
  localparam logic [31:0] QUALIFIED_GIGABIT = 32'h0009_002C;
  localparam logic [31:0] GIGABIT_HALF = 32'h000E_0024;
  localparam logic [31:0] FAST_FULL = 32'h000E_001C;

  // link register offsets
  localparam int RESUME = 0, EXPECT = 1, ACCEPTED = 2, DROP_FCS = 3, DROP_UNQUAL = 4;
  localparam int DROP_NOSTRIPE = 5, DROP_AHEAD = 6, DROP_BEHIND = 7, DROP_CUT = 8;
  localparam int STRIPE_LOST = 9, PHY_STATUS = 10, REGISTER_FRAMES = 11, MAX_AHEAD = 12;
  localparam int LINK_WORDS = 13;

  string link_names [LINK_WORDS] = '{"RESUME", "EXPECT", "ACCEPTED", "DROP_FCS", "DROP_UNQUAL",
    "DROP_NOSTRIPE", "DROP_AHEAD", "DROP_BEHIND", "DROP_CUT", "STRIPE_LOST", "PHY_STATUS",
    "REGISTER_FRAMES", "MAX_AHEAD"};

  // clocks
  logic ctrl_clk = 0, core_clk = 0, tx_clk = 0, tx90_clk = 0;
  always #8.333 ctrl_clk = ~ctrl_clk;
  always #4.167 core_clk = ~core_clk;
  always #4.0 tx_clk = ~tx_clk;
  always @(tx_clk) tx90_clk <= #2.0 tx_clk;

  // domain resets
  logic reset_request = 1;
  logic [1:0] rx_rst = 2'b11;
  logic ctrl_rst, core_rst, tx_rst;

  cdc_reset ctrl_reset (.clk(ctrl_clk), .arst(reset_request), .rst(ctrl_rst));
  cdc_reset core_reset (.clk(core_clk), .arst(reset_request), .rst(core_rst));
  cdc_reset tx_reset   (.clk(tx_clk),   .arst(reset_request), .rst(tx_rst));

  // PHYs
  wire [1:0] rxc, rx_ctl, txc, tx_ctl;
  wire [1:0][3:0] rxd, txd;
  wire mdc, mdio;
  logic mdio_out, mdio_oe;
  logic [1:0] phy_reset_n;

  pullup (mdio);
  assign mdio = mdio_oe ? mdio_out : 1'bz;

  rgmii_phy_model #(.NAME("phy_a"), .PHY_ADDRESS(1)) phy_a (
    .reset_n(phy_reset_n[0]), .rxc(rxc[0]), .rx_ctl(rx_ctl[0]), .rxd(rxd[0]),
    .txc(txc[0]), .tx_ctl(tx_ctl[0]), .txd(txd[0]), .mdc(mdc), .mdio(mdio));

  rgmii_phy_model #(.NAME("phy_b"), .PHY_ADDRESS(2)) phy_b (
    .reset_n(phy_reset_n[1]), .rxc(rxc[1]), .rx_ctl(rx_ctl[1]), .rxd(rxd[1]),
    .txc(txc[1]), .tx_ctl(tx_ctl[1]), .txd(txd[1]), .mdc(mdc), .mdio(mdio));

  // ports
  logic [1:0] fs_valid, fs_ready, fs_first, fs_last;
  logic [1:0][31:0] fs_data;
  logic [1:0] commit_valid;
  logic [1:0][31:0] commit_seq;
  logic [1:0] qualified;
  logic [1:0][15:0] phy_status;
  logic [1:0][3:0] phy_info;
  logic [1:0] cfg_valid, cfg_ready, cfg_in_reset;
  logic [1:0][CONFIG_WIDTH-1:0] cfg_data;
  logic [1:0] ev_valid, ev_ready;
  logic [1:0][EVENT_WIDTH-1:0] ev_data;
  logic [1:0] rf_valid, rf_ready, rf_in_reset;
  logic [1:0][32:0] rf_data;
  logic [1:0] early_valid;
  logic [1:0][111:0] early_data;
  logic [1:0] tf_valid, tf_ready, tf_commit, tf_discard, tf_cut, tf_in_reset;
  logic [32:0] tf_data;
  logic [1:0] resume_valid;
  logic [1:0][31:0] resume_seq;

  for (genvar port = 0; port < 2; port++) begin : ports
    eth_port dut (
      .delay_loadn(1'b1), .delay_move(1'b0), .delay_direction(1'b0), .delay_cflag(),
      .rgmii_rxc(rxc[port]), .rgmii_rxd(rxd[port]), .rgmii_rx_ctl(rx_ctl[port]),
      .rgmii_txc(txc[port]), .rgmii_txd(txd[port]), .rgmii_tx_ctl(tx_ctl[port]),
      .rx_rst(rx_rst[port]),
      .tx_clk(tx_clk), .tx90_clk(tx90_clk), .tx_rst(tx_rst),
      .core_clk(core_clk), .core_rst(core_rst),
      .fs_valid(fs_valid[port]), .fs_ready(fs_ready[port]), .fs_data(fs_data[port]),
      .fs_first(fs_first[port]), .fs_last(fs_last[port]),
      .commit_valid(commit_valid[port]), .commit_seq(commit_seq[port]),
      .ctrl_clk(ctrl_clk), .ctrl_rst(ctrl_rst), .qualified(qualified[port]),
      .cfg_valid(cfg_valid[port]), .cfg_ready(cfg_ready[port]), .cfg_data(cfg_data[port]),
      .cfg_in_reset(cfg_in_reset[port]),
      .ev_valid(ev_valid[port]), .ev_ready(ev_ready[port]), .ev_data(ev_data[port]),
      .rf_valid(rf_valid[port]), .rf_ready(rf_ready[port]), .rf_data(rf_data[port]), .rf_in_reset(rf_in_reset[port]),
      .early_valid(early_valid[port]), .early_data(early_data[port]),
      .tf_valid(tf_valid[port]), .tf_ready(tf_ready[port]), .tf_data(tf_data),
      .tf_commit(tf_commit[port]), .tf_discard(tf_discard[port]), .tf_cut(tf_cut[port]),
      .tf_in_reset(tf_in_reset[port]),
      .resume_valid(resume_valid[port]), .resume_seq(resume_seq[port]));
  end

  // register unit with short MDIO waits
  logic reg_req, reg_we, reg_peek, reg_ack;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata, reg_rdata;
  logic [1:0] reg_status;
  logic [47:0] mac_address;

  reg_unit #(.RESET_CYCLES(600), .SETTLE_CYCLES(1200), .POLL_CYCLES(6000)) registers (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .rf_valid(rf_valid), .rf_ready(rf_ready), .rf_data(rf_data), .rf_in_reset(rf_in_reset),
    .early_valid(early_valid), .early_data(early_data),
    .tf_valid(tf_valid), .tf_ready(tf_ready), .tf_data(tf_data), .tf_commit(tf_commit),
    .tf_discard(tf_discard), .tf_cut(tf_cut), .tf_in_reset(tf_in_reset),
    .reg_req(reg_req), .reg_we(reg_we), .reg_peek(reg_peek), .reg_addr(reg_addr),
    .reg_wdata(reg_wdata), .reg_ack(reg_ack), .reg_rdata(reg_rdata), .reg_status(reg_status),
    .mac_address(mac_address), .event_bits(9'd0),
    .mdc(mdc), .mdio_out(mdio_out), .mdio_oe(mdio_oe), .mdio_in(mdio),
    .phy_reset_n(phy_reset_n), .qualified(qualified), .phy_status(phy_status), .phy_info(phy_info));

  // link registers
  logic link_req, link_ack;
  logic [31:0] link_rdata;
  logic [1:0] link_status;
  logic open_stripe, close_stripe, clear_counters, stripe_open;
  logic [31:0] stripe_number;
  logic [1:0][31:0] seq_start;

  assign link_req = reg_req && reg_addr >= 16'h0030 && reg_addr <= 16'h004F;

  link_regs links (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .reg_req(link_req), .reg_we(reg_we), .reg_addr(reg_addr), .reg_wdata(reg_wdata),
    .reg_ack(link_ack), .reg_rdata(link_rdata), .reg_status(link_status),
    .open_stripe(open_stripe), .close_stripe(close_stripe), .resume_rewind(1'b0),
    .clear_counters(clear_counters), .stripe_open(stripe_open), .stripe_number(stripe_number),
    .seq_start(seq_start), .mac_address(mac_address),
    .qualified(qualified), .phy_status(phy_status), .phy_info(phy_info),
    .ev_valid(ev_valid), .ev_ready(ev_ready), .ev_data(ev_data),
    .cfg_valid(cfg_valid), .cfg_ready(cfg_ready), .cfg_data(cfg_data),
    .resume_valid(resume_valid), .resume_seq(resume_seq),
    .resume(), .expect_seq(), .max_ahead(), .ahead_seen(), .last_accepted(), .last_seq(),
    .frame_accepted(), .frame_lost(), .frame_passed(), .frame_failed());

  // Control unit stand-in: the interface document's registers 0x0000 to 0x0028,
  // a fiducial memory and a zero coefficient store, with one address that can
  // be made to answer busy.
  logic [31:0] config_regs [16'h0010:16'h0028];
  logic [31:0] fiducials [int];
  int busy_address = -1;
  int bus_accesses = 0;
  int bus_log_address [$];
  bit bus_log_write [$];
  logic stand_ack;
  logic [31:0] stand_rdata;
  logic [1:0] stand_status;

  assign mac_address = {config_regs[16'h0026][15:0], config_regs[16'h0027]};
  assign seq_start[0] = config_regs[16'h0024];
  assign seq_start[1] = config_regs[16'h0025];
  assign reg_ack = link_ack | stand_ack;
  assign reg_rdata = link_ack ? link_rdata : stand_rdata;
  assign reg_status = link_ack ? link_status : stand_status;

  task automatic reset_config();
    for (int address = 16'h0010; address <= 16'h0028; address++) config_regs[address] = 0;
    config_regs[16'h0010] = 1;
    config_regs[16'h0011] = 1;
    config_regs[16'h0014] = 4096;
    config_regs[16'h0015] = 4096;
    config_regs[16'h0016] = 6;
    config_regs[16'h0017] = 32'h8000_0000;
    config_regs[16'h0018] = 32'h8000_0000;
    config_regs[16'h0019] = 4;
    config_regs[16'h001A] = 256;
    config_regs[16'h0021] = 1;
    config_regs[16'h0026] = 32'h0000_024C;
    config_regs[16'h0027] = 32'h4449_0000;
  endtask

  initial reset_config();

  always_ff @(posedge ctrl_clk) begin
    stand_ack <= 0;
    open_stripe <= 0;
    close_stripe <= 0;
    clear_counters <= 0;
    if (ctrl_rst) begin
      stripe_open <= 0;
      stripe_number <= 0;
    end else if (reg_req && !link_req && !stand_ack) begin
      stand_ack <= 1;
      stand_rdata <= 0;
      stand_status <= 0;
      bus_accesses++;
      bus_log_address.push_back(int'(reg_addr));
      bus_log_write.push_back(reg_we);
      if (int'(reg_addr) == busy_address) stand_status <= 2;
      else if (reg_addr == 16'h0000) stand_rdata <= reg_we ? 0 : ID_VALUE;
      else if (reg_addr == 16'h0001) stand_rdata <= reg_we ? 0 : 32'h0000_1014;
      else if (reg_addr == 16'h0002) begin
        if (reg_we && reg_wdata[1]) begin
          open_stripe <= 1;
          stripe_open <= 1;
          stripe_number <= config_regs[16'h0020];
        end
        if (reg_we && reg_wdata[4]) begin
          close_stripe <= 1;
          stripe_open <= 0;
        end
        if (reg_we && reg_wdata[5]) clear_counters <= 1;
      end else if (reg_addr <= 16'h000F) begin
        if (!reg_we && reg_addr == 16'h0003) stand_rdata <= {22'd0, qualified, 8'd0};
      end else if (reg_addr <= 16'h0028) begin
        if (reg_we) config_regs[reg_addr] <= reg_wdata;
        else stand_rdata <= config_regs[reg_addr];
      end else if (reg_addr >= 16'h1000 && reg_addr <= 16'h1FFF) begin
        if (reg_we) fiducials[int'(reg_addr)] = reg_wdata;
        else stand_rdata <= fiducials.exists(int'(reg_addr)) ? fiducials[int'(reg_addr)] : 0;
      end else if (reg_addr >= 16'h2000 && reg_addr <= 16'h2C7F) begin
        if (reg_we) stand_status <= 1;
      end else stand_status <= 1;
    end
  end

  // checks and planted faults
  string test = "";
  bit plant = 0;
  int checks = 0;
  int failures = 0;
  int design_failures = 0;

  // With +plant every expectation is altered, so every check must fail except
  // one that already fails against the design.
  function automatic void check(input string label, input logic [63:0] got, input logic [63:0] want);
    checks++;
    if (got !== want) design_failures++;
    if (plant) want = want ^ 64'd1;
    if (got !== want) begin
      failures++;
      $display("[%0.3f ns] FAIL check %s: got 0x%0h, expected 0x%0h", $realtime, label, got, want);
    end
  endfunction

  task automatic say(input string message);
    $display("[%0.3f ns] %s: %s", $realtime, test, message);
  endtask

  function automatic void give_up(input string message);
    failures++;
    $display("[%0.3f ns] FAIL %s: %s", $realtime, test, message);
  endfunction

  // core side: take the frame stream, compare records, send commits
  logic [31:0] expect_words [2][$];
  int expect_lengths [2][$];
  logic [31:0] record [2][$];
  int records_seen [2] = '{0, 0};
  int first_errors [2] = '{0, 0};
  int stall_percent = 0;
  bit auto_commit = 0;
  int commit_spacing = 400;
  logic [31:0] commit_queue [2][$];
  int commit_wait [2] = '{0, 0};

  always_ff @(posedge core_clk) begin
    for (int port = 0; port < 2; port++) begin
      fs_ready[port] <= $urandom_range(99) >= stall_percent;
      if (fs_valid[port] && fs_ready[port]) begin
        if (fs_first[port] !== (record[port].size() == 0)) first_errors[port]++;
        record[port].push_back(fs_data[port]);
        if (fs_last[port]) begin
          compare_record(port);
          if (auto_commit) commit_queue[port].push_back(record[port][0]);
          record[port] = {};
        end
      end

      commit_valid[port] <= 0;
      if (commit_wait[port] > 0) commit_wait[port]--;
      else if (commit_queue[port].size() > 0) begin
        commit_valid[port] <= 1;
        commit_seq[port] <= commit_queue[port].pop_front();
        commit_wait[port] = commit_spacing;
      end
    end
  end

  task automatic compare_record(input int port);
    int length;
    int wrong;
    int first_wrong;
    records_seen[port]++;
    if (expect_lengths[port].size() == 0) begin
      check($sformatf("port %0d record %0d (sequence %0d) expected", port, records_seen[port], record[port][0]),
            0, 1);
      return;
    end
    length = expect_lengths[port].pop_front();
    wrong = 0;
    first_wrong = -1;
    for (int index = 0; index < length; index++) begin
      logic [31:0] want;
      want = expect_words[port].pop_front();
      if (index >= record[port].size() || record[port][index] !== want) begin
        if (first_wrong < 0) begin
          first_wrong = index;
          $display("[%0.3f ns] port %0d record %0d word %0d: got 0x%08h, expected 0x%08h", $realtime, port,
                   records_seen[port], index, index < record[port].size() ? record[port][index] : 32'hx, want);
        end
        wrong++;
      end
    end
    if (record[port].size() != length)
      $display("[%0.3f ns] port %0d record %0d: %0d words, expected %0d", $realtime, port, records_seen[port],
               record[port].size(), length);
    check($sformatf("port %0d record %0d (sequence %0d) words wrong", port, records_seen[port], record[port][0]),
          wrong + (record[port].size() != length), 0);
    check($sformatf("port %0d record %0d first flag errors", port, records_seen[port]), first_errors[port], 0);
    first_errors[port] = 0;
  endtask

  // frame files
  string frame_dir = "frames";

  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    return character - "A" + 10;
  endfunction

  task automatic read_wire(input string name, output byte unsigned frame []);
    int file;
    string line;
    int count;
    file = $fopen({frame_dir, "/", name, ".hex"}, "r");
    if (file == 0 || $fgets(line, file) == 0) begin
      give_up({"cannot read frame file ", name, ".hex"});
      frame = new [0];
      if (file != 0) $fclose(file);
      return;
    end
    $fclose(file);
    count = 0;
    while (count < line.len() && line[count] != "\n") count++;
    frame = new [count / 2 - 8];
    foreach (frame[index])
      frame[index] = 8'(hex_value(line[2 * index + 16]) * 16 + hex_value(line[2 * index + 17]));
  endtask

  task automatic load_record(input int port, input string name);
    int file;
    int length;
    logic [31:0] word;
    file = $fopen({frame_dir, "/", name, ".rec"}, "r");
    if (file == 0 || $fscanf(file, "%h", length) != 1) begin
      give_up({"cannot read record file ", name, ".rec"});
      if (file != 0) $fclose(file);
      return;
    end
    for (int index = 0; index < length; index++) begin
      if ($fscanf(file, "%h", word) != 1) give_up({"short record file ", name, ".rec"});
      expect_words[port].push_back(word);
    end
    expect_lengths[port].push_back(length);
    $fclose(file);
  endtask

  function automatic int frames_sent(input int port);
    return port == 0 ? phy_a.frames_sent : phy_b.frames_sent;
  endfunction

  function automatic int frames_received(input int port);
    return port == 0 ? phy_a.frames_received : phy_b.frames_received;
  endfunction

  // Queue a frame file on a PHY, with an optional FCS fault or RX_ER byte.
  // One process serves every request, because Verilator copies a task into
  // each place that calls it.
  string queue_names [$];
  int queue_ports [$];
  int queue_corrupt [$];
  int queue_error [$];
  bit queue_accepted [$];
  int queue_served = 0;
  int queue_requested = 0;

  task automatic queue_frame(input int port, input string name, input bit accepted = 0,
                             input int corrupt_at = -1, input int error_at = -1);
    queue_ports.push_back(port);
    queue_names.push_back(name);
    queue_accepted.push_back(accepted);
    queue_corrupt.push_back(corrupt_at);
    queue_error.push_back(error_at);
    queue_requested++;
    while (queue_served < queue_requested) #1;
  endtask

  initial forever begin
    #1;
    while (queue_names.size() > 0) begin
      int port, corrupt_at, error_at;
      string name;
      bit accepted;
      port = queue_ports.pop_front();
      name = queue_names.pop_front();
      accepted = queue_accepted.pop_front();
      corrupt_at = queue_corrupt.pop_front();
      error_at = queue_error.pop_front();
      if (port == 0) begin
        phy_a.load_hex({frame_dir, "/", name, ".hex"});
        if (corrupt_at >= 0) phy_a.corrupt_byte(phy_a.last_frame_id(), corrupt_at, 8'h40);
        if (error_at >= 0) phy_a.error_byte(phy_a.last_frame_id(), error_at);
      end else begin
        phy_b.load_hex({frame_dir, "/", name, ".hex"});
        if (corrupt_at >= 0) phy_b.corrupt_byte(phy_b.last_frame_id(), corrupt_at, 8'h40);
        if (error_at >= 0) phy_b.error_byte(phy_b.last_frame_id(), error_at);
      end
      if (accepted) load_record(port, name);
      queue_served++;
    end
  end

  // wait until a PHY has sent its queue, then let the decisions cross
  task automatic wait_sent(input int port, input int total);
    int waited;
    waited = 0;
    while (frames_sent(port) < total && waited < 2000) begin
      #1000;
      waited++;
    end
    if (frames_sent(port) < total)
      give_up($sformatf("phy %0d sent %0d of %0d frames", port, frames_sent(port), total));
    #8000;
  endtask

  task automatic send_frames(input int port, input string names [], input bit accepted = 0);
    int total;
    total = frames_sent(port) + names.size();
    foreach (names[index]) queue_frame(port, names[index], accepted);
    wait_sent(port, total);
  endtask

  // Send a register frame and check its reply: addresses, header, tag,
  // status, word count, data and FCS. A mask bit of 0 skips a data word.
  logic [31:0] no_words [$];
  string exchange_name;
  int exchange_port, exchange_status;
  logic [31:0] exchange_words [$];
  logic [511:0] exchange_mask;
  bit exchange_count, exchange_go = 0, exchange_done = 0;

  task automatic exchange(input int port, input string name, input int want_status,
                          input logic [31:0] want_words [$] = {}, input logic [511:0] mask = '1,
                          input bit check_count = 1);
    exchange_port = port;
    exchange_name = name;
    exchange_status = want_status;
    exchange_words = want_words;
    exchange_mask = mask;
    exchange_count = check_count;
    exchange_go = 1;
    wait (exchange_done);
    exchange_done = 0;
  endtask

  initial forever begin
    wait (exchange_go);
    exchange_go = 0;
    serve_exchange(exchange_port, exchange_name, exchange_status, exchange_words, exchange_mask, exchange_count);
    exchange_done = 1;
  end

  task automatic serve_exchange(input int port, input string name, input int want_status,
                                input logic [31:0] want_words [$], input logic [511:0] mask,
                                input bit check_count);
    byte unsigned request [];
    byte unsigned reply [];
    bit good;
    int waited;
    logic [31:0] tag, first;
    int kind, count, valid, errors;
    logic [31:0] crc;
    logic [47:0] engine;

    read_wire(name, request);
    if (request.size() < 60) return;
    tag = {request[22], request[23], request[24], request[25]};
    first = {request[26], request[27], request[28], request[29]};
    count = {request[30], request[31]};
    kind = request[17];
    queue_frame(port, name);

    waited = 0;
    while ((port == 0 ? phy_a.received_lengths.size() : phy_b.received_lengths.size()) == 0 && waited < 300) begin
      #500;
      waited++;
    end
    if (waited == 300) begin
      give_up($sformatf("no reply to %s on port %0d", name, port));
      return;
    end
    if (port == 0) phy_a.receive_frame(reply, good);
    else phy_b.receive_frame(reply, good);

    check({name, " reply length"}, reply.size(), 1518);
    if (reply.size() != 1518) return;
    crc = 32'hFFFF_FFFF;
    for (int index = 0; index < 1514; index++) crc = crc32_byte(crc, reply[index]);
    check({name, " reply FCS"}, {reply[1517], reply[1516], reply[1515], reply[1514]}, 32'(~crc));
    check({name, " reply good at the PHY"}, good, 1);
    engine = mac_address + 48'(port);
    check({name, " reply destination"}, {reply[0], reply[1], reply[2], reply[3], reply[4], reply[5]},
          {request[6], request[7], request[8], request[9], request[10], request[11]});
    check({name, " reply source"}, {reply[6], reply[7], reply[8], reply[9], reply[10], reply[11]}, engine);
    check({name, " reply EtherType"}, {reply[12], reply[13]}, 16'h88B5);
    check({name, " reply magic"}, {reply[14], reply[15]}, 16'h4C44);
    check({name, " reply version"}, reply[16], 8'h01);
    check({name, " reply type"}, reply[17], 8'h04);
    check({name, " reply tag"}, {reply[22], reply[23], reply[24], reply[25]}, tag);
    check({name, " reply first address"}, {reply[26], reply[27], reply[28], reply[29]}, first);
    check({name, " reply status"}, reply[36], want_status);
    errors = 0;
    for (int index = 37; index < 46; index++) errors += reply[index] != 0;
    check({name, " reply reserved bytes"}, errors, 0);
    if (!check_count) return;

    count = kind == 2 ? 0 : count;
    check({name, " reply word count"}, {reply[30], reply[31]}, count);
    check({name, " reply valid bytes"}, {reply[32], reply[33]}, 4 * count);
    errors = 0;
    foreach (want_words[index]) begin
      logic [31:0] word;
      word = {reply[46 + 4 * index], reply[47 + 4 * index], reply[48 + 4 * index], reply[49 + 4 * index]};
      if (mask[index] && word !== want_words[index]) begin
        if (errors < 4)
          $display("[%0.3f ns] %s reply word %0d%s: got 0x%08h, expected 0x%08h", $realtime, name, index,
                   name.substr(0, 5) == "r_link" && index < LINK_WORDS ? {" ", link_names[index]} : "", word,
                   want_words[index]);
        errors++;
      end
    end
    check({name, " reply data"}, errors, 0);
    errors = 0;
    for (int index = 46 + 4 * count; index < 1514; index++) errors += reply[index] != 0;
    check({name, " reply padding"}, errors, 0);
  endtask

  // expected link registers, with a mask for values the documents leave open
  logic [31:0] link_want [2][LINK_WORDS];
  logic [LINK_WORDS-1:0] link_mask [2];
  int register_frames [2] = '{0, 0};

  task automatic expect_open(input logic [31:0] start_a, input logic [31:0] start_b);
    link_want[0][RESUME] = start_a;
    link_want[0][EXPECT] = start_a;
    link_want[1][RESUME] = start_b;
    link_want[1][EXPECT] = start_b;
    for (int link = 0; link < 2; link++) begin
      link_want[link][MAX_AHEAD] = 0;
      link_mask[link][RESUME] = 1;
      link_mask[link][EXPECT] = 1;
      link_mask[link][MAX_AHEAD] = 1;
    end
  endtask

  // Read one link's registers through the other port, so that the read does
  // not count in them. Through the same port REGISTER_FRAMES is skipped,
  // because the documents leave open whether a read sees its own count.
  task automatic check_link(input int link, input string step, input int via = -1);
    logic [31:0] want [$];
    logic [LINK_WORDS-1:0] mask;
    int port;
    port = via < 0 ? 1 - link : via;
    say({"read link ", link == 0 ? "A" : "B", " registers, ", step});
    link_want[link][REGISTER_FRAMES] = register_frames[link];
    mask = link_mask[link];
    if (port == link) mask[REGISTER_FRAMES] = 0;
    for (int index = 0; index < LINK_WORDS; index++) want.push_back(link_want[link][index]);
    exchange(port, $sformatf("r_link%s_%s", link == 0 ? "a" : "b", port == 0 ? "a" : "b"), 0, want,
             512'(mask));
    register_frames[port]++;
  endtask

  task automatic check_links(input string step, input int via = -1);
    check_link(0, step, via);
    check_link(1, step, via);
  endtask

  // register write or read on a port, counting it as a register frame
  task automatic command(input int port, input string name, input logic [31:0] want_words [$] = {},
                         input int want_status = 0);
    say({"register frame ", name, " on port ", port == 0 ? "A" : "B"});
    exchange(port, name, want_status, want_words);
    register_frames[port]++;
  endtask

  task automatic open_stripe_5(input int port = 0);
    command(port, port == 0 ? "w_setup_a" : "w_setup_b");
    command(port, port == 0 ? "w_open_a" : "w_open_b");
    expect_open(1000, 2000);
    #2000;
  endtask

  // Commits are spaced by 400 core cycles, about the time that the SDRAM
  // channel needs to write a full frame.
  task automatic commit(input int port, input logic [31:0] sequence_number);
    commit_queue[port].push_back(sequence_number);
    #3500;
  endtask

  task automatic wait_qualified(input logic [1:0] want);
    int waited;
    waited = 0;
    while (qualified !== want && waited < 1000) begin
      #1000;
      waited++;
    end
    check($sformatf("qualified after %0d us", waited), qualified, want);
    #2000;
  endtask

  task automatic start_up(input logic [1:0] want_qualified = 2'b11);
    for (int link = 0; link < 2; link++) begin
      for (int index = 0; index < LINK_WORDS; index++) link_want[link][index] = 0;
      link_want[link][PHY_STATUS] = want_qualified[link] ? QUALIFIED_GIGABIT : 32'h0;
      link_mask[link] = '1;
      link_mask[link][RESUME] = 0;
      link_mask[link][EXPECT] = 0;
      link_mask[link][MAX_AHEAD] = 0;
      link_mask[link][STRIPE_LOST] = 0;
    end
    #100;
    reset_request = 0;
    rx_rst = 2'b00;
    say("out of reset, waiting for MDIO qualification");
    wait_qualified(want_qualified);
  endtask

  task automatic check_stream_done();
    for (int port = 0; port < 2; port++) begin
      check($sformatf("port %0d expected records left", port), expect_lengths[port].size(), 0);
      check($sformatf("port %0d partial record left", port), record[port].size(), 0);
    end
  endtask

  // MDC phases, the longest allowed rate being 2.5 MHz
  realtime mdc_edge = 0;
  realtime mdc_shortest = 1.0e9;

  always @(mdc) begin
    if ($realtime - mdc_edge < mdc_shortest && mdc_edge > 0) mdc_shortest = $realtime - mdc_edge;
    mdc_edge = $realtime;
  end

  // tests
  task automatic test_stripe_order();
    string names_a [] = '{"s5a_00", "s5a_01", "s5a_02", "s5a_03", "s5a_04", "s5a_05"};
    string names_b [] = '{"s5b_00", "s5b_01", "s5b_02", "s5b_03", "s5b_04", "s5b_05"};
    int total_a, total_b;
    start_up();
    open_stripe_5();
    check_links("after OPEN");

    say("send six stripe frames on each link");
    total_a = frames_sent(0) + 6;
    total_b = frames_sent(1) + 6;
    foreach (names_a[index]) queue_frame(0, names_a[index], 1);
    foreach (names_b[index]) queue_frame(1, names_b[index], 1);
    wait_sent(0, total_a);
    wait_sent(1, total_b);
    check_stream_done();
    link_want[0][ACCEPTED] = 6;
    link_want[1][ACCEPTED] = 6;
    link_want[0][EXPECT] = 1006;
    link_want[1][EXPECT] = 2006;
    check_links("accepted, nothing committed");

    say("commit 1000 and 1001 on A, and all of B");
    commit(0, 1000);
    commit(0, 1001);
    for (int number = 2000; number < 2006; number++) commit(1, number);
    #2000;
    link_want[0][RESUME] = 1002;
    link_want[1][RESUME] = 2006;
    check_links("after commits");

    say("commit 1000 again on A, behind RESUME");
    commit(0, 1000);
    #2000;
    check_link(0, "after a commit behind RESUME");

    say("commit the rest of A");
    for (int number = 1002; number < 1006; number++) commit(0, number);
    #2000;
    link_want[0][RESUME] = 1006;
    check_link(0, "all committed");
  endtask

  // Commits 8 core cycles apart, closer than an SDRAM channel writes frames
  task automatic test_commit_spacing();
    start_up();
    open_stripe_5();
    send_frames(0, '{"s5a_00", "s5a_01", "s5a_02"}, 1);
    commit_spacing = 8;

    say("commits 1000, 1001 and 1000 again, eight cycles apart");
    commit_queue[0].push_back(1000);
    commit_queue[0].push_back(1001);
    commit_queue[0].push_back(1000);
    #3000;
    link_want[0][ACCEPTED] = 3;
    link_want[0][EXPECT] = 1003;
    link_want[0][RESUME] = 1002;
    check_link(0, "after a close commit behind RESUME");

    say("commit 1002");
    commit_queue[0].push_back(1002);
    #3000;
    link_want[0][RESUME] = 1003;
    check_link(0, "after commit 1002");
    check_stream_done();
  endtask

  task automatic test_drop_format();
    int total;
    start_up();
    open_stripe_5();

    say("frame 0, then frame 1 with each format fault, then frame 1 good");
    total = frames_sent(0) + 10;
    queue_frame(0, "s5a_00", 1);
    queue_frame(0, "s5a_01", 0, 700);
    queue_frame(0, "s5a_01", 0, 1516);
    queue_frame(0, "s5a_01", 0, -1, 300);
    queue_frame(0, "bad_ethertype");
    queue_frame(0, "bad_magic");
    queue_frame(0, "bad_type");
    queue_frame(0, "bad_long");
    queue_frame(0, "bad_short");
    queue_frame(0, "s5a_01", 1);
    wait_sent(0, total);
    check_stream_done();
    link_want[0][ACCEPTED] = 2;
    link_want[0][EXPECT] = 1002;
    link_want[0][DROP_FCS] = 8;
    check_links("after the faulty frames");
  endtask

  task automatic test_drop_unqualified();
    phy_a.set_link(1, 2, 0);
    start_up(2'b10);
    link_want[0][PHY_STATUS] = GIGABIT_HALF;
    check_links("port A at 1000/half", 1);

    say("stripe frame without an open stripe, and a bad magic, on port A");
    send_frames(0, '{"s5a_00", "bad_magic"});
    link_want[0][DROP_UNQUAL] = 1;
    link_want[0][DROP_FCS] = 1;
    open_stripe_5(1);

    say("stripe frames and a register read on the unqualified port");
    send_frames(0, '{"s5a_00", "s5a_01", "r_id_a"});
    #20000;
    check("no reply on port A", frames_received(0), 0);
    link_want[0][DROP_UNQUAL] = 4;
    check_links("after frames on the unqualified port", 1);

    say("port A to 1000/full, then frame 0 again");
    phy_a.set_link(1, 2, 1);
    wait_qualified(2'b11);
    link_want[0][PHY_STATUS] = QUALIFIED_GIGABIT;
    send_frames(0, '{"s5a_00"}, 1);
    check_stream_done();
    link_want[0][ACCEPTED] = 1;
    link_want[0][EXPECT] = 1001;
    check_links("after qualification");
  endtask

  task automatic test_drop_nostripe();
    start_up();

    say("stripe frames before OPEN");
    send_frames(0, '{"s5a_00", "s5a_02"});
    send_frames(1, '{"s5b_00"});
    link_want[0][DROP_NOSTRIPE] = 2;
    link_want[1][DROP_NOSTRIPE] = 1;
    check_links("before OPEN");

    open_stripe_5();
    say("stripe 6 on A while stripe 5 is open");
    send_frames(0, '{"s6a_00"});
    link_want[0][DROP_NOSTRIPE] = 3;
    send_frames(0, '{"s5a_00"}, 1);
    link_want[0][ACCEPTED] = 1;
    link_want[0][EXPECT] = 1001;
    check_links("stripe 6 dropped, stripe 5 accepted");

    say("CLOSE, then frame 1 of stripe 5");
    commit(0, 1000);
    command(0, "w_close_a");
    #3000;
    send_frames(0, '{"s5a_01"});
    link_want[0][DROP_NOSTRIPE] = 4;
    link_want[0][RESUME] = 1000;
    link_want[0][EXPECT] = 1000;
    check_stream_done();
    check_links("after CLOSE");
  endtask

  task automatic test_drop_sequence();
    start_up();
    open_stripe_5();

    say("sequence 1000, 1002, 1004, 1001, 1000, 1003, 1002 on link A");
    send_frames(0, '{"s5a_00"}, 1);
    send_frames(0, '{"s5a_02", "s5a_04"});
    send_frames(0, '{"s5a_01"}, 1);
    send_frames(0, '{"s5a_00", "s5a_03"});
    send_frames(0, '{"s5a_02"}, 1);
    check_stream_done();
    link_want[0][ACCEPTED] = 3;
    link_want[0][EXPECT] = 1003;
    link_want[0][DROP_AHEAD] = 3;
    link_want[0][DROP_BEHIND] = 1;
    link_want[0][MAX_AHEAD] = 1004;
    check_links("after the sequence");

    say("sequence 2001 then 2000 on link B");
    send_frames(1, '{"s5b_01"});
    send_frames(1, '{"s5b_00"}, 1);
    link_want[1][ACCEPTED] = 1;
    link_want[1][EXPECT] = 2001;
    link_want[1][DROP_AHEAD] = 1;
    link_want[1][MAX_AHEAD] = 2001;
    check_links("link B");

    say("CLEAR_COUNTERS");
    command(0, "w_clear_a");
    #3000;
    for (int link = 0; link < 2; link++)
      for (int index = ACCEPTED; index <= REGISTER_FRAMES; index++)
        if (index != PHY_STATUS) link_want[link][index] = 0;
    register_frames = '{0, 0};
    check_links("after CLEAR_COUNTERS");
  endtask

  task automatic test_addressing();
    start_up();
    open_stripe_5();

    say("frame 0 to port B's address on port A, then by broadcast, then frame 1");
    send_frames(0, '{"s5a_00_other"});
    send_frames(0, '{"s5a_00_bcast", "s5a_01"}, 1);
    check_stream_done();
    link_want[0][ACCEPTED] = 2;
    link_want[0][EXPECT] = 1002;
    check_links("after the address cases");
  endtask

  task automatic test_register_frames();
    int earlier;
    logic [31:0] words [$];
    start_up();

    say("write STRIPE_NUMBER to SEQ_START_B on A, read them back on B");
    command(0, "w_setup_a");
    command(1, "r_config_b", '{5, 30, 32'h111, 32'h222, 1000, 2000});
    command(0, "r_id_a", '{ID_VALUE});
    command(1, "r_id_b", '{ID_VALUE});

    say("tags far from any sequence number while no stripe is open");
    command(0, "w_tag_far_a");
    command(0, "w_tag_expect_a");
    command(1, "r_config_b", '{5, 30, 32'h12345, 32'h6789A, 1000, 2000});

    say("broadcast, and port B's address on port A");
    command(0, "r_id_bcast_a", '{ID_VALUE});
    earlier = frames_received(0);
    send_frames(0, '{"r_id_other_a"});
    #20000;
    check("no reply to a frame for port B's address", frames_received(0) - earlier, 0);

    say("ranges that leave the register map");
    earlier = bus_accesses;
    say("register frame w_range_a on port A");
    exchange(0, "w_range_a", 1, no_words, '1, 0);
    say("register frame r_range_a on port A");
    exchange(0, "r_range_a", 1, no_words, '1, 0);
    say("register frame r_hole_a on port A");
    exchange(0, "r_hole_a", 1, no_words, '1, 0);
    register_frames[0] += 3;
    check("register bus accesses for out-of-range frames", bus_accesses - earlier, 0);

    say("a write that meets a busy answer at 0x1002");
    busy_address = 'h1002;
    earlier = bus_log_address.size();
    command(0, "w_fid_a", no_words, 2);
    check("accesses of the busy write", bus_log_address.size() - earlier, 3);
    check("last address of the busy write", bus_log_address[bus_log_address.size() - 1], 'h1002);
    busy_address = 'h1001;
    earlier = bus_log_address.size();
    say("register frame r_fid_a on port A");
    exchange(0, "r_fid_a", 2, '{32'hA1, 32'h0, 32'h0, 32'h0}, 512'b1101);
    register_frames[0]++;
    check("accesses of the busy read", bus_log_address.size() - earlier, 4);
    busy_address = -1;
    command(0, "r_fid_a", '{32'hA1, 32'hA2, 32'h0, 32'h0});

    say("367-word write and read");
    for (int index = 0; index < 367; index++) words.push_back(32'h0100_0000 + index);
    command(0, "w_long_a");
    command(0, "r_long_a", words);

    say("register frames with tags ahead of and far from EXPECT on an open stripe");
    open_stripe_5();
    command(0, "w_tag_expect_a");
    command(0, "w_tag_far_a");
    check_links("after register frames");
  endtask

  task automatic test_mdio_qualify();
    start_up();
    check_links("both at 1000/full");

    say("PHY B to 100/full");
    phy_b.set_link(1, 1, 1);
    wait_qualified(2'b01);
    link_want[1][PHY_STATUS] = FAST_FULL;
    check_link(1, "100/full");
    say("a stripe frame at 100 Mb/s");
    send_frames(1, '{"s5b_00"});
    link_want[1][DROP_UNQUAL] = 1;
    check_link(1, "100 Mb/s frame");

    say("PHY B to 1000/half");
    phy_b.set_link(1, 2, 0);

    // Wait two poll rounds, because a round of seven frames a PHY takes 362 us.
    #800000;
    check("qualified at 1000/half", qualified, 2'b01);
    link_want[1][PHY_STATUS] = GIGABIT_HALF;
    check_link(1, "1000/half");

    say("PHY B to 1000/full");
    phy_b.set_link(1, 2, 1);
    wait_qualified(2'b11);
    link_want[1][PHY_STATUS] = QUALIFIED_GIGABIT;
    check_links("1000/full again");
    check("PHY A MDIO reads seen", phy_a.mdio_reads > 0, 1);
    check("MDC phase of at least 200 ns", mdc_shortest >= 199.9, 1);
  endtask

  task automatic run_drift(input real ppm_a, input real drift_a, input real period_a,
                           input real ppm_b, input real drift_b, input real period_b);
    int total_a, total_b;
    phy_a.set_clock(ppm_a, drift_a, period_a);
    phy_b.set_clock(ppm_b, drift_b, period_b);
    start_up();
    open_stripe_5();
    auto_commit = 1;
    stall_percent = 30;

    say("eighteen frames back to back on each link at the minimum gap");
    phy_a.gap_bytes = 12;
    phy_b.gap_bytes = 12;
    total_a = frames_sent(0) + 18;
    total_b = frames_sent(1) + 18;
    for (int number = 0; number < 18; number++) begin
      queue_frame(0, $sformatf("d5a_%02d", number), 1);
      queue_frame(1, $sformatf("d5b_%02d", number), 1);
    end
    wait_sent(0, total_a);
    wait_sent(1, total_b);
    #5000;
    check_stream_done();
    link_want[0][ACCEPTED] = 18;
    link_want[1][ACCEPTED] = 18;
    link_want[0][EXPECT] = 1018;
    link_want[1][EXPECT] = 2018;
    link_want[0][RESUME] = 1018;
    link_want[1][RESUME] = 2018;
    check_links("after the burst");
  endtask

  task automatic test_rx_reset(input bit long_reset);
    int total;
    start_up();
    open_stripe_5();

    say("frames 1000 and 1001, commit 1000");
    send_frames(0, '{"s5a_00", "s5a_01"}, 1);
    commit(0, 1000);

    say(long_reset ? "frame 1002 with rx reset from mid-frame to past its end"
                   : "frame 1002 with a short rx reset in mid-frame");
    total = frames_sent(0) + 1;
    queue_frame(0, "s5a_02");
    wait (rx_ctl[0] === 1'b1);
    #6000;
    rx_rst[0] = 1;
    say("rx reset of port A asserted");
    while (long_reset && frames_sent(0) < total) #100;
    #200;
    rx_rst[0] = 0;
    say("rx reset of port A released");
    wait_sent(0, total);
    link_want[0][ACCEPTED] = 2;
    link_want[0][DROP_CUT] = 1;
    link_want[0][RESUME] = 1001;
    link_want[0][EXPECT] = 1001;
    check_links("after the cut frame");

    say("resend from RESUME with a duplicate and a gap first");
    send_frames(0, '{"s5a_00", "s5a_03"});
    send_frames(0, '{"s5a_01", "s5a_02"}, 1);
    check_stream_done();
    link_want[0][DROP_BEHIND] = 1;
    link_want[0][DROP_AHEAD] = 1;
    link_want[0][MAX_AHEAD] = 1003;
    link_want[0][ACCEPTED] = 4;
    link_want[0][EXPECT] = 1003;
    check_links("after the resend");
  endtask

  // run one test
  initial begin
    if (!$value$plusargs("test=%s", test)) test = "";
    if (!$value$plusargs("frames=%s", frame_dir)) frame_dir = "frames";
    plant = $test$plusargs("plant");
    say(plant ? "start with every expectation altered" : "start");
    case (test)
      "stripe_order": test_stripe_order();
      "commit_spacing": test_commit_spacing();
      "drop_format": test_drop_format();
      "drop_unqualified": test_drop_unqualified();
      "drop_nostripe": test_drop_nostripe();
      "drop_sequence": test_drop_sequence();
      "addressing": test_addressing();
      "register_frames": test_register_frames();
      "mdio_qualify": test_mdio_qualify();
      "drift_offset": run_drift(100.0, 0.0, 1.0e6, -100.0, 0.0, 1.0e6);
      "drift_triangle": run_drift(0.0, 100.0, 50.0e3, 0.0, 100.0, 37.0e3);
      "rx_reset_mid": test_rx_reset(0);
      "rx_reset_long": test_rx_reset(1);
      default: give_up({"unknown test '", test, "'"});
    endcase

    check("phy_a model errors", phy_a.error_count(), 0);
    check("phy_b model errors", phy_b.error_count(), 0);
    phy_a.report();
    phy_b.report();
    $display("%s: %0d checks, %0d failed, %0d against the design", test, checks, failures, design_failures);
    if (failures == 0 && checks > 0) $display("PASS %s", test);
    else $display("FAIL %s", test);
    $finish;
  end

  // time-out
  initial begin
    #20ms;
    give_up("time-out at 20 ms");
    $display("FAIL %s", test);
    $finish;
  end

endmodule

`default_nettype wire
