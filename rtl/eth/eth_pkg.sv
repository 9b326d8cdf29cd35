// Link frame definitions

`default_nettype none

package eth_pkg;

  localparam logic [15:0] ETHERTYPE   = 16'h88B5;
  localparam logic [15:0] MAGIC       = 16'h4C44;
  localparam logic [7:0]  VERSION     = 8'h01;
  localparam int          FRAME_BYTES = 1518;
  localparam int          DATA_BYTES  = 1468;
  localparam int          DATA_WORDS  = 367;
  localparam int          LINE_BYTES  = 272;

  // register crossing words kept for busy records, five words a frame
  localparam int REGISTER_RESERVE = 5 * 128;

  // busy flag in the type word of a register record
  localparam int BUSY_BIT = 16;

  localparam logic [7:0] TYPE_STRIPE = 8'h01;
  localparam logic [7:0] TYPE_WRITE  = 8'h02;
  localparam logic [7:0] TYPE_READ   = 8'h03;
  localparam logic [7:0] TYPE_REPLY  = 8'h04;
  localparam logic [7:0] TYPE_STATUS = 8'h05;

  // CRC-32 register value after a whole frame with its FCS
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // event codes from rx to ctrl
  typedef enum logic [3:0] {
    EV_NONE      = 4'd0,
    EV_ACCEPTED  = 4'd1,
    EV_FCS       = 4'd2,
    EV_UNQUAL    = 4'd3,
    EV_NOSTRIPE  = 4'd4,
    EV_AHEAD     = 4'd5,
    EV_BEHIND    = 4'd6,
    EV_CUT       = 4'd7,
    EV_REGISTER  = 4'd8,
    EV_RELOAD    = 4'd9,
    EV_LOADED    = 4'd10,
    EV_LOST      = 4'd11
  } event_code_t;

  // rx event word: code, last frame, stripe match, sequence, expect after.
  // EV_LOST carries the frames to add to DROP_CUT in place of the sequence
  // and those to add to STRIPE_LOST in place of the expected number.
  localparam int EVENT_WIDTH = 4 + 1 + 1 + 32 + 32;

  // ctrl to rx configuration: load, expect, open, stripe, MAC address
  localparam int CONFIG_WIDTH = 1 + 32 + 1 + 32 + 48;

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++)
      next = next[0] ? (next >> 1) ^ 32'hEDB88320 : next >> 1;
    return next;
  endfunction

endpackage

`default_nettype wire
