// SDRAM test stand-in

`timescale 1ns/1ps
`default_nettype none

// Behavioural SDR SDRAM for the channel's unit tests only. It works on the undelayed pin values
// and adds the whole round trip (clock out, board both ways, FPGA input) to the read data.
module sdram_standin #(
  parameter real T_CK         = 8.333,
  parameter real T_AC         = 5.4,
  parameter real T_OH         = 2.7,
  parameter real T_LZ         = 1.0,
  parameter real T_IS         = 1.5,
  parameter real T_IH         = 0.8,
  parameter real ROUND_TRIP   = 4.5,
  parameter int  C_RCD        = 3,
  parameter int  C_RP         = 3,
  parameter int  C_RAS        = 6,
  parameter int  C_RC         = 8,
  parameter int  C_WR         = 2,
  parameter int  C_RRD        = 2,
  parameter int  C_RFC        = 8,
  parameter int  C_MRD        = 2,
  parameter int  REFRESH_MAX  = 468,
  parameter int  INIT_REFRESHES = 8
) (
  input  wire logic        clk,
  input  wire logic        cke,
  input  wire logic        cs_n,
  input  wire logic        ras_n,
  input  wire logic        cas_n,
  input  wire logic        we_n,
  input  wire logic [1:0]  ba,
  input  wire logic [12:0] a,
  input  wire logic [3:0]  dqm,
  inout  wire logic [31:0] dq,
  input  wire logic        fpga_drive
);

  int          errors = 0;
  longint      cycle = 0;
  logic [31:0] mem [longint];

  logic [3:0]  open;
  logic [12:0] row [4];
  longint      last_act [4];
  longint      last_pre [4];
  longint      last_write [4];
  longint      last_act_any = -100;
  longint      last_ref = -1;
  longint      last_mrd = -100;
  int          refreshes = 0;
  int          init_refreshes = 0;
  int          worst_refresh_gap = 0;
  int          commands = 0;
  int          reads = 0;
  int          writes = 0;
  bit          mode_set = 0;
  bit          corrupt_next_write = 0;

  // row and start-up records
  longint      last_column = -100;
  int          worst_idle_open = 0;
  longint      written_at [longint];
  longint      all_closed_at = -1;
  longint      open_cycles = 0;
  longint      first_command_cycle = -1;
  logic [2:0]  first_command = 3'b111;
  bit          first_all = 0;
  longint      first_refresh_cycle = -1;

  logic [31:0] out_value;
  bit          out_drive = 0;
  bit          bus_busy = 0;
  realtime     last_change = 0;
  realtime     last_edge = 0;

  assign dq = out_drive ? out_value : 32'bz;

  function automatic longint word_address(input logic [1:0] bank, input logic [12:0] r,
                                          input logic [9:0] c);
    return longint'({bank[1], r, bank[0], c});
  endfunction

  // unwritten words read as a hash of the address
  function automatic logic [31:0] fill_word(input longint address);
    return 32'(address) * 32'h9E37_79B1 ^ 32'h5A5A_0000;
  endfunction

  function automatic logic [31:0] peek(input longint address);
    return mem.exists(address) ? mem[address] : fill_word(address);
  endfunction

  // the content is given up, so a full initialization must follow
  task automatic forget();
    mode_set = 0;
    last_ref = -1;
    init_refreshes = 0;
  endtask

  // start recording the first commands after a reset
  task automatic mark();
    first_command_cycle = -1;
    first_command = 3'b111;
    first_all = 0;
    first_refresh_cycle = -1;
  endtask

  task automatic flag(input string message);
    errors++;
    if (errors <= 10)
      $display("%t sdram_standin: %s", $realtime, message);
  endtask

  initial
    for (int b = 0; b < 4; b++) begin
      open[b] = 1'b0;
      last_act[b] = -100;
      last_pre[b] = -100;
      last_write[b] = -100;
    end

  // input setup and hold at the pins; a bench that asserts the core reset at
  // a clock edge may allow the one command that the chip select's
  // asynchronous preset cuts there (SDRAM channel, restart after a reset)
  bit hold_allowed = 0;

  always @(cs_n, ras_n, cas_n, we_n, ba, a) begin
    last_change = $realtime;
    if (cycle > 2 && $realtime - last_edge < T_IH) begin
      if (hold_allowed) begin
        hold_allowed = 0;
        $display("sdram_standin: command hold %0.2f ns where the reset cuts a command, allowed once",
                 $realtime - last_edge);
      end else
        flag($sformatf("command hold %0.2f ns", $realtime - last_edge));
    end
  end

  // read data, CAS latency 3
  logic [31:0] read_pipe [3];
  bit          read_due [3];

  always @(posedge clk) begin
    last_edge = $realtime;
    if (cycle > 2 && !cs_n && $realtime - last_change < T_IS)
      flag($sformatf("command setup %0.2f ns", $realtime - last_change));
    cycle++;

    // Drive the word of a READ two edges back. One process per edge keeps the events in order.
    begin
      automatic bit          starts = read_due[1];
      automatic bit          ending = read_due[2];
      automatic logic [31:0] value  = read_pipe[1];
      fork
        begin
          #(ROUND_TRIP + T_LZ) if (starts) bus_busy = 1;
          #(T_OH - T_LZ) if (ending) out_value = 'x;
          #(T_AC - T_OH)
            if (starts) begin
              out_value = value;
              out_drive = 1;
            end else if (ending) begin
              out_drive = 0;
              bus_busy  = 0;
            end
        end
      join_none
    end
    read_due[2]  = read_due[1];
    read_pipe[2] = read_pipe[1];
    read_due[1]  = read_due[0];
    read_pipe[1] = read_pipe[0];
    read_due[0]  = 0;
    if (open != 0)
      open_cycles++;

    if (!cs_n && cke) begin
      automatic logic [2:0] command = {ras_n, cas_n, we_n};
      commands++;
      if (first_command_cycle < 0) begin
        first_command_cycle = cycle;
        first_command = command;
        first_all = a[10];
      end
      case (command)
        3'b011: begin
          if (!mode_set) flag("ACTIVE before mode register");
          if (open[ba]) flag($sformatf("ACTIVE to open bank %0d", ba));
          if (cycle - last_pre[ba] < C_RP) flag("tRP");
          if (cycle - last_act[ba] < C_RC) flag("tRC");
          if (cycle - last_act_any < C_RRD) flag("tRRD");
          if (cycle - last_ref < C_RFC) flag("tRFC");
          if (cycle - last_mrd < C_MRD) flag("tMRD");
          open[ba] = 1;
          row[ba] = a;
          last_act[ba] = cycle;
          last_act_any = cycle;
        end
        3'b101, 3'b100: begin
          if (!open[ba]) flag($sformatf("column command to idle bank %0d", ba));
          if (cycle - last_act[ba] < C_RCD) flag("tRCD");
          if (a[10]) flag("auto precharge not expected");
          last_column = cycle;
          if (command == 3'b101) begin
            reads++;
            read_due[0]  = 1;
            read_pipe[0] = peek(word_address(ba, row[ba], a[9:0]));
          end else begin
            automatic logic [31:0] value = dq;
            writes++;
            if (bus_busy) flag("WRITE while the SDRAM drives the bus");
            if (!fpga_drive) flag("WRITE without the FPGA driving DQ");
            if ($isunknown(value)) flag("WRITE data unknown");
            if (dqm != 0) flag("DQM set on a WRITE");
            if (corrupt_next_write) begin
              value[7] = !value[7];
              corrupt_next_write = 0;
            end
            mem[word_address(ba, row[ba], a[9:0])] = value;
            written_at[word_address(ba, row[ba], a[9:0])] = cycle;
            last_write[ba] = cycle;
          end
        end
        3'b010: begin
          for (int b = 0; b < 4; b++)
            if (a[10] || ba == 2'(b)) begin
              if (open[b] && cycle - last_act[b] < C_RAS) flag("tRAS");
              if (open[b] && cycle - last_write[b] < C_WR) flag("tWR");
              if (open[b] && cycle - (last_column > last_act[b] ? last_column : last_act[b]) > worst_idle_open)
                worst_idle_open = int'(cycle - (last_column > last_act[b] ? last_column : last_act[b]));
              if (open[b]) last_pre[b] = cycle;
              open[b] = 0;
            end
          if (open == 0) all_closed_at = cycle;
        end
        3'b001: begin
          if (open != 0) flag("REFRESH with a bank open");
          for (int b = 0; b < 4; b++)
            if (cycle - last_pre[b] < C_RP) flag("tRP before REFRESH");
          if (cycle - last_ref < C_RFC) flag("tRFC");
          if (last_ref >= 0 && mode_set) begin
            if (int'(cycle - last_ref) > worst_refresh_gap)
              worst_refresh_gap = int'(cycle - last_ref);
            if (cycle - last_ref > REFRESH_MAX)
              flag($sformatf("REFRESH gap %0d cycles", cycle - last_ref));
          end
          if (first_refresh_cycle < 0) first_refresh_cycle = cycle;
          refreshes++;
          init_refreshes++;
          last_ref = cycle;
        end
        3'b000: begin
          if (open != 0) flag("MODE with a bank open");
          if (a != 13'h030) flag($sformatf("mode word %h", a));
          if (!mode_set && init_refreshes < INIT_REFRESHES) flag("mode before the initial refreshes");
          mode_set = 1;
          last_mrd = cycle;
        end
        3'b110: flag("BURST TERMINATE not expected");
        default: ;
      endcase
    end
  end

  // both ends driving DQ
  always @(bus_busy, fpga_drive)
    if (bus_busy && fpga_drive)
      flag("DQ driven from both ends");

endmodule

`default_nettype wire
