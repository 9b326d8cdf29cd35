// Fitter, coefficient store and blender testbench

`timescale 1ps / 1ps
`default_nettype none

module tb_fit_spec;

  localparam int GRID_MAX = 20;
  localparam int STORE_BITS = $clog2(GRID_MAX * GRID_MAX) + 1;
  localparam int BUS_TIMEOUT = 100000;
  localparam int FIT_TIMEOUT = 2000000;
  localparam int SETUP_TIMEOUT = 100000;
  localparam int LINE_TIMEOUT = 4096;
  localparam int LINE_CYCLES = 256;
  localparam int ERROR_PRINTS = 20;

  // clocks at 60 and 120 MHz
  logic ctrl_clk = 1'b0;
  logic core_clk = 1'b0;
  always #8333 ctrl_clk = ~ctrl_clk;
  always #4167 core_clk = ~core_clk;

  logic ctrl_rst = 1'b1;
  logic core_rst = 1'b1;

  // register bus
  logic        reg_req = 1'b0;
  logic        reg_we = 1'b0;
  logic [15:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic [1:0]  reg_status;

  // grid and fit settings
  logic [4:0]  nx = 5'd1;
  logic [4:0]  ny = 5'd1;
  logic [19:0] origin_x = '0;
  logic [19:0] origin_y = '0;
  logic [14:0] pitch_x = 15'd4096;
  logic [14:0] pitch_y = 15'd4096;
  logic [2:0]  seam_log2 = 3'd6;
  logic [31:0] margin_x = 32'h8000_0000;
  logic [31:0] margin_y = 32'h8000_0000;
  logic [10:0] fid_min = 11'd4;
  logic [15:0] resid_limit = 16'd256;
  logic [10:0] fid_count = '0;
  logic [19:0] stripe_x0 = '0;
  logic [19:0] stripe_y0 = '0;

  logic        fit_start = 1'b0;
  logic        fit_clear = 1'b0;
  logic        fit_busy;
  logic        fit_done;
  logic [1:0]  fit_status;
  logic [2:0]  fit_reason;
  logic [4:0]  fit_column;
  logic [4:0]  fit_row;
  logic [31:0] fit_detail;
  logic [31:0] fit_cycles;

  logic                  store_we;
  logic [STORE_BITS-1:0] store_addr;
  logic [79:0]           store_wdata;
  logic [79:0]           store_rdata;
  logic [STORE_BITS-1:0] blend_addr;
  logic [79:0]           blend_rdata;

  logic        stripe_setup = 1'b0;
  logic        setup_done;
  logic        blend_start = 1'b0;
  logic [17:0] line = '0;
  logic        blend_busy;
  logic        blend_done;
  logic        desc_valid;
  logic [3:0]  desc_lane;
  logic [31:0] v_lx, v_rx, v_ly, v_ry;
  logic [23:0] g_lx, g_rx, g_ly, g_ry;
  logic [9:0]  n0;

  fit_unit #(.GRID_MAX(GRID_MAX)) fitter (
    .clk(ctrl_clk), .rst(ctrl_rst),
    .reg_req, .reg_we, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata, .reg_status,
    .nx, .ny, .origin_x, .origin_y, .pitch_x, .pitch_y, .seam_log2, .margin_x, .margin_y,
    .fid_min, .resid_limit, .fid_count,
    .fit_start, .fit_clear, .fit_busy, .fit_done, .fit_status, .fit_reason, .fit_column,
    .fit_row, .fit_detail, .fit_cycles,
    .store_we, .store_addr, .store_wdata, .store_rdata
  );

  coef_store #(.GRID_MAX(GRID_MAX)) store (
    .ctrl_clk, .ctrl_we(store_we), .ctrl_addr(store_addr), .ctrl_wdata(store_wdata),
    .ctrl_rdata(store_rdata),
    .core_clk, .core_addr(blend_addr), .core_rdata(blend_rdata)
  );

  blend_unit #(.GRID_MAX(GRID_MAX)) blender (
    .clk(core_clk), .rst(core_rst),
    .nx, .ny, .origin_x, .origin_y, .pitch_x, .pitch_y, .seam_log2, .stripe_x0, .stripe_y0,
    .stripe_setup, .setup_done, .blend_start, .line, .blend_busy, .blend_done,
    .store_addr(blend_addr), .store_rdata(blend_rdata),
    .desc_valid, .desc_lane, .v_lx, .v_rx, .g_lx, .g_rx, .v_ly, .v_ry, .g_ly, .g_ry, .n0
  );

  // planted faults between the units and the checks
  bit fault_ack_long, fault_ack_early, fault_no_ack, fault_no_busy, fault_busy_stuck;
  bit fault_no_fit_done, fault_reset_status, fault_no_setup_done, fault_no_blend_done;
  bit fault_stray_desc, fault_lane_alias, fault_blend_busy;
  int line_budget = LINE_CYCLES;

  logic ack_last = 1'b0;
  always @(posedge ctrl_clk) ack_last <= reg_ack;

  wire       ack_seen = !fault_no_ack && (reg_ack || (fault_ack_long && ack_last)
                                           || (fault_ack_early && reg_req));
  wire       busy_seen = (fit_busy && !fault_no_busy) || fault_busy_stuck;
  wire       done_seen = fit_done && !fault_no_fit_done;
  wire [1:0] status_seen = fault_reset_status ? 2'd1 : fit_status;
  wire       setup_seen = setup_done && !fault_no_setup_done;
  wire       blend_done_seen = blend_done && !fault_no_blend_done;
  wire       blend_busy_seen = blend_busy || fault_blend_busy;
  wire       desc_seen = desc_valid || (fault_stray_desc && stripe_setup);
  wire [3:0] lane_seen = fault_lane_alias ? desc_lane & 4'hE : desc_lane;

  string test_name = "unnamed";
  int    errors = 0;
  int    script_line = 0;
  longint ctrl_cycle = 0;

  always @(posedge ctrl_clk) ctrl_cycle <= ctrl_cycle + 1;

  task automatic fail(input string message);
    errors++;
    if (errors <= ERROR_PRINTS)
      $display("fit_spec: %s: ERROR at script line %0d, %0t ps: %s", test_name, script_line,
               $time, message);
  endtask

  // Print every script error, because the cap on printed errors would hide them.
  task automatic bad_script(input string message);
    errors++;
    $display("fit_spec: %s: ERROR at script line %0d: %s", test_name, script_line, message);
  endtask

  // count every ack and every descriptor, to catch stray ones
  int ack_cycles = 0;
  int bus_requests = 0;
  int desc_cycles = 0;
  int desc_taken = 0;

  always @(negedge ctrl_clk) if (!ctrl_rst && ack_seen) ack_cycles++;
  always @(negedge core_clk) if (!core_rst && desc_seen) desc_cycles++;

  // register bus master

  int bus_latency_max = 0;

  task automatic bus_access(input logic write, input logic [15:0] address,
                            input logic [31:0] data, output logic [31:0] read_data,
                            output logic [1:0] status);
    int waited;
    @(negedge ctrl_clk);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    bus_requests++;

    // A combinational ack would already show one step after the request.
    #1;
    if (ack_seen) fail($sformatf("ack in the cycle of the request to %h", address));
    waited = 0;
    do begin
      @(negedge ctrl_clk);
      waited++;
    end while (!ack_seen && waited < BUS_TIMEOUT);
    if (!ack_seen) fail($sformatf("no ack to the request to %h", address));
    if (waited > bus_latency_max) bus_latency_max = waited;
    read_data = reg_rdata;
    status = reg_status;
    reg_req = 1'b0;
    reg_we = 1'b0;
    @(negedge ctrl_clk);
    if (ack_seen) fail($sformatf("ack longer than one cycle for %h", address));
  endtask

  // fit control

  longint fit_begin = 0;

  task automatic pulse_fit(input bit clear);
    @(negedge ctrl_clk);
    if (clear) fit_clear = 1'b1;
    else fit_start = 1'b1;
    @(negedge ctrl_clk);
    fit_start = 1'b0;
    fit_clear = 1'b0;
  endtask

  task automatic start_fit();
    int waited;
    pulse_fit(1'b0);
    fit_begin = ctrl_cycle - 1;
    waited = 0;
    while (!busy_seen && !done_seen && waited < 8) begin
      @(negedge ctrl_clk);
      waited++;
    end
    if (!busy_seen && !done_seen) fail("fit_busy not raised after fit_start");
  endtask

  task automatic wait_fit();
    int waited = 0;
    while (!done_seen && waited < FIT_TIMEOUT) begin
      @(negedge ctrl_clk);
      waited++;
    end
    if (!done_seen) begin
      fail("fit_done not seen");
      return;
    end
    $display("fit_spec: %s: fit done after %0d ctrl cycles, FIT_CYCLES %0d", test_name,
             ctrl_cycle - fit_begin, fit_cycles);
    @(negedge ctrl_clk);
    if (busy_seen) fail("fit_busy still high after fit_done");
  endtask

  // blender control

  logic [31:0] got [16][9];
  int          got_count [16];
  int          blend_cycles_max = 0;

  task automatic take_descriptor();
    if (!desc_seen) return;
    desc_taken++;
    got_count[lane_seen]++;
    got[lane_seen][0] = v_lx;
    got[lane_seen][1] = {8'h0, g_lx};
    got[lane_seen][2] = v_rx;
    got[lane_seen][3] = {8'h0, g_rx};
    got[lane_seen][4] = v_ly;
    got[lane_seen][5] = {8'h0, g_ly};
    got[lane_seen][6] = v_ry;
    got[lane_seen][7] = {8'h0, g_ry};
    got[lane_seen][8] = {22'h0, n0};
  endtask

  task automatic setup_stripe();
    int waited = 0;
    @(negedge core_clk);
    stripe_setup = 1'b1;
    @(negedge core_clk);
    stripe_setup = 1'b0;
    while (!setup_seen && waited < SETUP_TIMEOUT) begin
      @(negedge core_clk);
      waited++;
    end
    if (!setup_seen) fail("setup_done not seen after stripe_setup");
  endtask

  task automatic blend_line(input logic [17:0] index);
    int waited = 0;
    for (int lane = 0; lane < 16; lane++) got_count[lane] = 0;
    @(negedge core_clk);
    line = index;
    blend_start = 1'b1;
    @(negedge core_clk);
    blend_start = 1'b0;
    take_descriptor();
    waited = 1;
    while (!blend_done_seen && waited < LINE_TIMEOUT) begin
      @(negedge core_clk);
      take_descriptor();
      waited++;
    end
    if (!blend_done_seen) fail($sformatf("blend_done not seen for line %0d", index));
    if (waited > blend_cycles_max) blend_cycles_max = waited;
    if (waited > line_budget)
      fail($sformatf("line %0d took %0d core cycles, more than a line time", index, waited));
    repeat (2) begin
      @(negedge core_clk);
      take_descriptor();
    end
    if (blend_busy_seen) fail($sformatf("blend_busy high after blend_done of line %0d",
                                         index));
  endtask

  // script interpreter

  int fd;
  string text;
  string command;
  string name;
  logic [31:0] a, b, c, d, e;
  logic [31:0] read_data;
  logic [1:0]  status;
  logic [31:0] want [9];
  int lines_done;
  int stripe_lines;
  int expect_lanes;
  string fields [9] = '{"v_lx", "g_lx", "v_rx", "g_rx", "v_ly", "g_ly", "v_ry", "g_ry", "n0"};

  initial begin
    string path;
    if (!$value$plusargs("script=%s", path)) begin
      $display("fit_spec: FAIL no +script=");
      $finish;
    end
    if (!$value$plusargs("name=%s", test_name)) test_name = path;
    if ($value$plusargs("fault=%s", name)) begin
      case (name)
        "ack_long": fault_ack_long = 1'b1;
        "ack_early": fault_ack_early = 1'b1;
        "no_ack": fault_no_ack = 1'b1;
        "no_busy": fault_no_busy = 1'b1;
        "busy_stuck": fault_busy_stuck = 1'b1;
        "no_fit_done": fault_no_fit_done = 1'b1;
        "reset_status": fault_reset_status = 1'b1;
        "no_setup_done": fault_no_setup_done = 1'b1;
        "no_blend_done": fault_no_blend_done = 1'b1;
        "stray_desc": fault_stray_desc = 1'b1;
        "lane_alias": fault_lane_alias = 1'b1;
        "blend_busy": fault_blend_busy = 1'b1;
        default: begin
          $display("fit_spec: FAIL %s: unknown fault %s", test_name, name);
          $finish;
        end
      endcase
      $display("fit_spec: %s: planted fault %s", test_name, name);
    end
    if ($value$plusargs("line_cycles=%d", line_budget))
      $display("fit_spec: %s: line budget %0d core cycles", test_name, line_budget);
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $display("fit_spec: FAIL %s: cannot open the script", test_name);
      $finish;
    end

    // reset both domains
    repeat (8) @(negedge ctrl_clk);
    ctrl_rst = 1'b0;
    @(negedge core_clk);
    core_rst = 1'b0;
    repeat (4) @(negedge ctrl_clk);
    if (status_seen != 2'd0) fail($sformatf("fit_status %0d after reset", status_seen));

    command = "";
    while (command != "end") begin
      if ($fgets(text, fd) == 0) begin
        bad_script("script ends without end");
        break;
      end
      script_line++;
      void'($sscanf(text, "%s", command));
      case (command)
        "end": ;
        "note": begin
          void'($sscanf(text, "%s %s", command, name));
          $display("fit_spec: %s: %s", test_name, name);
        end
        "set": begin
          if ($sscanf(text, "%s %s %h", command, name, a) != 3) bad_script("unparsed set");
          case (name)
            "nx": nx = a[4:0];
            "ny": ny = a[4:0];
            "origin_x": origin_x = a[19:0];
            "origin_y": origin_y = a[19:0];
            "pitch_x": pitch_x = a[14:0];
            "pitch_y": pitch_y = a[14:0];
            "seam_log2": seam_log2 = a[2:0];
            "margin_x": margin_x = a;
            "margin_y": margin_y = a;
            "fid_min": fid_min = a[10:0];
            "resid_limit": resid_limit = a[15:0];
            "fid_count": fid_count = a[10:0];
            "stripe_x0": stripe_x0 = a[19:0];
            "stripe_y0": stripe_y0 = a[19:0];
            default: bad_script({"unknown setting ", name});
          endcase
        end
        "write": begin
          if ($sscanf(text, "%s %h %h %h", command, a, b, c) != 4) bad_script("unparsed write");
          bus_access(1'b1, a[15:0], b, read_data, status);
          if (status != c[1:0])
            fail($sformatf("write %h: status %0d, expected %0d", a[15:0], status, c[1:0]));
        end
        "read": begin
          if ($sscanf(text, "%s %h %h %h", command, a, b, c) != 4) bad_script("unparsed read");
          bus_access(1'b0, a[15:0], 32'h0, read_data, status);
          if (status != c[1:0] || read_data !== b)
            fail($sformatf("read %h: %h status %0d, expected %h status %0d", a[15:0],
                           read_data, status, b, c[1:0]));
        end
        "probe": begin
          if ($sscanf(text, "%s %h %h", command, a, c) != 3) bad_script("unparsed probe");
          bus_access(1'b0, a[15:0], 32'h0, read_data, status);
          if (status != c[1:0])
            fail($sformatf("read %h: status %0d, expected %0d", a[15:0], status, c[1:0]));
        end
        "start": start_fit();
        "clear": pulse_fit(1'b1);
        "wait": wait_fit();
        "busy": begin
          if ($sscanf(text, "%s %h", command, a) != 2) bad_script("unparsed busy");
          if (busy_seen !== a[0]) fail($sformatf("fit_busy %b, expected %b", busy_seen, a[0]));
        end
        "status": begin
          if ($sscanf(text, "%s %h", command, a) != 2) bad_script("unparsed status");
          if (status_seen !== a[1:0])
            fail($sformatf("fit_status %0d, expected %0d", status_seen, a[1:0]));
        end
        "result": begin
          if ($sscanf(text, "%s %h %h %h %h %h", command, a, b, c, d, e) != 6)
            bad_script("unparsed result");
          if (status_seen !== a[1:0] || fit_reason !== b[2:0] || fit_column !== c[4:0]
              || fit_row !== d[4:0] || fit_detail !== e)
            fail($sformatf("fit status %0d reason %0d zone (%0d, %0d) detail %0d, expected %0d %0d (%0d, %0d) %0d",
                           status_seen, fit_reason, fit_column, fit_row, fit_detail,
                           a[1:0], b[2:0], c[4:0], d[4:0], e));
          else
            $display("fit_spec: %s: fit status %0d reason %0d zone (%0d, %0d) detail %0d",
                     test_name, status_seen, fit_reason, fit_column, fit_row, fit_detail);
        end
        "setup": begin
          setup_stripe();
          lines_done = 0;
          $display("fit_spec: %s: stripe set up, x0 %0d y0 %0d", test_name, stripe_x0,
                   stripe_y0);
        end
        "line": begin
          if ($sscanf(text, "%s %h %d", command, a, expect_lanes) != 3) bad_script("unparsed line");
          blend_line(a[17:0]);
          for (int lane = 0; lane < 16; lane++)
            if (got_count[lane] != (lane < expect_lanes ? 1 : 0))
              fail($sformatf("line %0d lane %0d: %0d descriptors", a[17:0], lane,
                             got_count[lane]));
          for (int n = 0; n < expect_lanes; n++) begin
            int lane;
            void'($fgets(text, fd));
            script_line++;
            if ($sscanf(text, "%s %d %h %h %h %h %h %h %h %h %h", command, lane, want[0],
                        want[1], want[2], want[3], want[4], want[5], want[6], want[7],
                        want[8]) != 11 || command != "desc") begin
              bad_script("unparsed desc");
              continue;
            end
            for (int f = 0; f < 9; f++)
              if (got[lane][f] !== want[f])
                fail($sformatf("line %0d lane %0d %s: %h, expected %h", a[17:0], lane,
                               fields[f], got[lane][f], want[f]));
          end
          lines_done++;
          if (lines_done % 100 == 0)
            $display("fit_spec: %s: %0d lines blended", test_name, lines_done);
        end
        default: bad_script({"unknown command ", command});
      endcase
    end
    $fclose(fd);

    // stray acks and descriptors
    repeat (4) @(negedge ctrl_clk);
    if (ack_cycles != bus_requests)
      fail($sformatf("%0d ack cycles for %0d requests", ack_cycles, bus_requests));
    if (desc_cycles != desc_taken)
      fail($sformatf("%0d descriptor cycles, %0d inside line windows", desc_cycles,
                     desc_taken));
    $display("fit_spec: %s: %0d requests, longest answer %0d ctrl cycles, longest line %0d core cycles",
             test_name, bus_requests, bus_latency_max, blend_cycles_max);
    if (errors == 0) $display("fit_spec: PASS %s", test_name);
    else $display("fit_spec: FAIL %s, %0d errors", test_name, errors);
    $finish;
  end

endmodule

`default_nettype wire
