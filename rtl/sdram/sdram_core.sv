// SDRAM channel logic

`default_nettype none

module sdram_core #(
  parameter int INIT_WAIT    = 24_000,
  parameter int REFRESH_SOFT = 400,
  parameter int REFRESH_HARD = 440,
  parameter int READ_LATENCY = 9,
  parameter int ARRAY_WORDS_LOG2 = 25
) (
  input  wire logic        clk,
  input  wire logic        rst,
  input  wire logic        keep_content,
  output logic             ready,

  // frame stream
  input  wire logic        fs_valid,
  output logic             fs_ready,
  input  wire logic [31:0] fs_data,
  input  wire logic        fs_first,
  input  wire logic        fs_last,
  input  wire logic        fs_flush,
  input  wire logic        wr_buffer,
  output logic             commit_valid,
  output logic [31:0]      commit_seq,
  output logic             commit_last,

  // fill requests
  input  wire logic        fill_req,
  output logic             fill_ready,
  input  wire logic [17:0] fill_line,
  input  wire logic        fill_buffer,

  // line broadcast
  output logic             bc_valid,
  output logic [7:0]       bc_ring,
  output logic [6:0]       bc_word,
  output logic [31:0]      bc_data,
  output logic             bc_line_done,

  // board test
  input  wire logic        test_start,
  output logic             test_running,
  output logic [1:0]       test_result,
  output logic [1:0]       test_phase,
  output logic [24:0]      test_address,
  output logic [31:0]      test_expected,
  output logic [31:0]      test_read,

  // registered pin values
  output logic             pin_cs_n,
  output logic             pin_ras_n,
  output logic             pin_cas_n,
  output logic             pin_we_n,
  output logic [1:0]       pin_ba,
  output logic [12:0]      pin_addr,
  output logic [3:0]       pin_dqm,
  output logic [31:0]      pin_dq_out,
  output logic             pin_dq_release,
  input  wire logic [31:0] pin_dq_in,

  output logic             stat_refresh
);

  logic        wr_valid, wr_newpage, wr_last, wr_pop, wr_commit, rows_closed;
  logic [24:0] wr_addr;
  logic [31:0] wr_data;
  logic [3:0]  wr_mask;
  logic        rd_valid, rd_newpage, rd_pop, rd_return;
  logic [24:0] rd_addr;
  logic [14:0] rd_tag, rd_return_tag;
  logic [31:0] capture;

  // board test words for the DMA heads
  logic             load_wr, load_rd;
  logic [1:0]       load_wr_valid, load_rd_valid, load_newpage;
  logic [1:0][24:0] load_addr;
  logic [1:0][31:0] load_data;
  logic [1:0][3:0]  load_mask;

  // Give the DMAs and the controller a reset register each, because the
  // channel's pins lie on two sides of the fabric on one of the channels.
  // The synthesis script keeps every copy_hold register.
  logic [2:0] block_rst;
  logic       wdma_rst, rdma_rst, ctrl_rst;

  for (genvar block = 0; block < 3; block++) begin : u_block_rst
    logic copy_hold;

    always_ff @(posedge clk or posedge rst)
      if (rst) copy_hold <= 1'b1;
      else     copy_hold <= 1'b0;

    assign block_rst[block] = copy_hold;
  end

  assign {ctrl_rst, rdma_rst, wdma_rst} = block_rst;

  // Delay keep_content with the controller's reset, which samples it. The
  // register is a kept copy, because the two channels' copies load the same
  // value, and one merged register drove channel B's start-up logic over a
  // 3.44 ns route in run 37.
  logic keep_content_q;

  fanout_register keep_content_copy (.clk, .d(keep_content), .q(keep_content_q));

  // The board test runs only while both DMAs are idle. Its words go into
  // the DMAs' head registers, so the scheduler's stream inputs come from
  // those registers alone and carry no test multiplexer.
  sdram_wdma wdma (
    .clk, .rst(wdma_rst),
    .fs_valid, .fs_ready, .fs_data, .fs_first, .fs_last, .fs_flush, .wr_buffer,
    .wr_valid, .wr_addr, .wr_newpage, .wr_last, .wr_data, .wr_mask, .wr_pop, .wr_commit, .rows_closed,
    .load(load_wr), .load_valid(load_wr_valid), .load_newpage, .load_addr, .load_data, .load_mask,
    .commit_valid, .commit_seq, .commit_last
  );

  sdram_rdma rdma (
    .clk, .rst(rdma_rst),
    .fill_req, .fill_ready, .fill_line, .fill_buffer,
    .rd_valid, .rd_addr, .rd_newpage, .rd_tag, .rd_pop,
    .rd_return(rd_return && !test_running), .rd_return_tag, .rd_return_data(capture),
    .load(load_rd), .load_valid(load_rd_valid), .load_newpage, .load_addr,
    .bc_valid, .bc_ring, .bc_word, .bc_data, .bc_line_done
  );

  sdram_test #(.ARRAY_WORDS_LOG2(ARRAY_WORDS_LOG2)) test (
    .clk, .rst(ctrl_rst),
    .test_start, .test_running, .test_result, .test_phase, .test_address, .test_expected, .test_read,
    .load_wr, .load_rd, .load_wr_valid, .load_rd_valid, .load_newpage, .load_addr, .load_data, .load_mask,
    .wr_pop, .rd_pop, .rd_return(rd_return && test_running), .rd_return_data(capture)
  );

  sdram_ctrl #(
    .INIT_WAIT(INIT_WAIT), .REFRESH_SOFT(REFRESH_SOFT), .REFRESH_HARD(REFRESH_HARD),
    .READ_LATENCY(READ_LATENCY)
  ) ctrl (
    .clk, .rst(ctrl_rst), .keep_content(keep_content_q), .ready,
    .wr_valid, .wr_addr, .wr_newpage, .wr_last, .wr_data, .wr_mask, .wr_pop, .wr_commit, .rows_closed,
    .rd_valid, .rd_addr, .rd_newpage, .rd_tag, .rd_pop, .rd_return, .rd_return_tag,
    .pin_cs_n, .pin_ras_n, .pin_cas_n, .pin_we_n, .pin_ba, .pin_addr, .pin_dqm,
    .pin_dq_out, .pin_dq_release, .stat_refresh
  );

  // register the IDDRX1F output
  always_ff @(posedge clk)
    capture <= pin_dq_in;

endmodule

`default_nettype wire
