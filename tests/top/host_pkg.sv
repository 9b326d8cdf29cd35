// Host link frames

`timescale 1ns/1ps

package host_pkg;

  typedef byte unsigned bytes_t [];
  typedef logic [31:0] words_t [];

  // registers
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_BUILD = 16'h0001;
  localparam logic [15:0] REG_COMMAND = 16'h0002;
  localparam logic [15:0] REG_STATE = 16'h0003;
  localparam logic [15:0] REG_FAILURE = 16'h0004;
  localparam logic [15:0] REG_EVENT = 16'h0005;
  localparam logic [15:0] REG_REFUSE = 16'h0006;
  localparam logic [15:0] REG_UNDERRUN_LINE = 16'h0007;
  localparam logic [15:0] REG_BUFFER0_STRIPE = 16'h0008;
  localparam logic [15:0] REG_EXPOSE_LINE = 16'h000A;
  localparam logic [15:0] REG_OUTAGE_TIME = 16'h000B;
  localparam logic [15:0] REG_FIT_STATUS = 16'h000C;
  localparam logic [15:0] REG_FIT_DETAIL = 16'h000D;
  localparam logic [15:0] REG_TRIGGER_COUNT = 16'h000E;
  localparam logic [15:0] REG_STRIPE_NUMBER = 16'h0020;
  localparam logic [15:0] REG_STRIPE_LINES = 16'h0021;
  localparam logic [15:0] REG_SEQ_START_A = 16'h0024;
  localparam logic [15:0] REG_TEST = 16'h0028;
  localparam logic [15:0] REG_LINK_A = 16'h0030;
  localparam logic [15:0] REG_LINK_B = 16'h0040;

  // bring-up page
  localparam logic [15:0] REG_REVISION = 16'h0100;
  localparam logic [15:0] REG_REVISION_FLAGS = 16'h0101;
  localparam logic [15:0] REG_SDRAM_TEST_A = 16'h0110;
  localparam logic [15:0] REG_SDRAM_TEST_B = 16'h0118;
  localparam logic [15:0] REG_MOD_PATTERN = 16'h0120;
  localparam logic [15:0] REG_RX_DELAY_A = 16'h0130;
  localparam logic [15:0] REG_RX_DELAY_B = 16'h0131;

  // SDRAM test word offsets from REG_SDRAM_TEST_A or _B
  localparam int SDRAM_TEST_STATUS = 0;
  localparam int SDRAM_TEST_ADDRESS = 1;
  localparam int SDRAM_TEST_EXPECTED = 2;
  localparam int SDRAM_TEST_READ = 3;
  localparam int SDRAM_TEST_DIFFER = 4;
  localparam int SDRAM_TEST_WORDS = 5;

  // SDRAM test states
  localparam int TEST_NOT_RUN = 0;
  localparam int TEST_RUNNING = 1;
  localparam int TEST_PASSED = 2;
  localparam int TEST_FAILED = 3;
  localparam int TEST_CUT = 4;

  // RX_DELAY actions and read-back bits
  localparam logic [31:0] DELAY_LATER = 32'h1;
  localparam logic [31:0] DELAY_EARLIER = 32'h2;
  localparam logic [31:0] DELAY_RELOAD = 32'h4;
  localparam int DELAY_AT_END = 8;
  localparam int DELAY_BUSY = 9;
  localparam int DELAY_RETURNED = 10;
  localparam int DELAY_ARMED = 11;
  localparam int DELAY_CFLAG = 12;

  // link register offsets
  localparam int LINK_RESUME = 0;
  localparam int LINK_EXPECT = 1;
  localparam int LINK_ACCEPTED = 2;
  localparam int LINK_DROP_FCS = 3;
  localparam int LINK_DROP_UNQUAL = 4;
  localparam int LINK_DROP_NOSTRIPE = 5;
  localparam int LINK_DROP_AHEAD = 6;
  localparam int LINK_DROP_BEHIND = 7;
  localparam int LINK_DROP_CUT = 8;
  localparam int LINK_STRIPE_LOST = 9;
  localparam int LINK_PHY_STATUS = 10;
  localparam int LINK_REGISTER_FRAMES = 11;
  localparam int LINK_MAX_AHEAD = 12;
  localparam int LINK_WORDS = 13;

  // PHY_STATUS of a port at 1000 Mb/s full duplex with its delays set
  localparam logic [15:0] PHYSR_GIGABIT_FULL = 16'h002C;
  localparam logic [31:0] PHY_STATUS_QUALIFIED = 32'h0009_002C;

  function automatic logic [31:0] phy_status_word(input logic [15:0] physr, input int reason, input bit rx_delay,
                                                  input bit tx_delay);
    return {11'd0, tx_delay, rx_delay, 2'(reason), reason == 0, physr};
  endfunction

  // commands
  localparam logic [31:0] CMD_FIT_START = 32'h01;
  localparam logic [31:0] CMD_OPEN = 32'h02;
  localparam logic [31:0] CMD_ARM = 32'h04;
  localparam logic [31:0] CMD_ABORT = 32'h08;
  localparam logic [31:0] CMD_CLOSE = 32'h10;
  localparam logic [31:0] CMD_CLEAR_COUNTERS = 32'h20;
  localparam logic [31:0] CMD_CLEAR_EVENTS = 32'h40;
  localparam logic [31:0] CMD_SDRAM_TEST_A = 32'h80;
  localparam logic [31:0] CMD_SDRAM_TEST_B = 32'h100;
  localparam logic [31:0] CMD_PATTERN_START = 32'h200;
  localparam logic [31:0] CMD_PATTERN_STOP = 32'h400;

  // refusal reasons
  localparam int REFUSE_BUSY = 5;
  localparam int REFUSE_CORE_DOWN = 8;
  localparam int REFUSE_SDRAM_TEST = 9;
  localparam int REFUSE_PATTERN = 10;

  // buffer states
  localparam int ST_FREE = 0;
  localparam int ST_RECEIVING = 1;
  localparam int ST_GAP = 2;
  localparam int ST_COMPLETE = 3;
  localparam int ST_BAD = 4;
  localparam int ST_ARMED = 5;
  localparam int ST_EXPOSING = 6;
  localparam int ST_PRIMING = 7;

  // STATE bits
  localparam int STATE_QUALIFIED_A = 8;
  localparam int STATE_QUALIFIED_B = 9;
  localparam int STATE_CORE_RUNNING = 10;
  localparam int STATE_FIT_RUNNING = 11;
  localparam int STATE_FIT_ACCEPTED = 12;
  localparam int STATE_SHUTTER = 14;

  // EVENT bits
  localparam int EVENT_COMPLETE = 0;
  localparam int EVENT_BAD = 1;
  localparam int EVENT_FIT_DONE = 2;
  localparam int EVENT_EXPOSED = 3;
  localparam int EVENT_EARLY_TRIGGER = 4;
  localparam int EVENT_REFUSED = 6;
  localparam int EVENT_QUALIFICATION = 7;
  localparam int EVENT_FAILURE = 8;

  // frame types and reply status
  localparam byte unsigned TYPE_DATA = 8'h01;
  localparam byte unsigned TYPE_WRITE = 8'h02;
  localparam byte unsigned TYPE_READ = 8'h03;
  localparam byte unsigned TYPE_REPLY = 8'h04;
  localparam byte unsigned TYPE_STATUS = 8'h05;
  localparam int STATUS_DONE = 0;
  localparam int STATUS_ADDRESS = 1;
  localparam int STATUS_BUSY = 2;
  localparam int STATUS_REFUSED = 3;

  // frame layout, byte positions from the destination address
  localparam int FRAME_BYTES = 1518;
  localparam int PAYLOAD = 14;
  localparam int DATA_START = PAYLOAD + 32;
  localparam int DATA_BYTES = 1468;
  localparam int LINE_BYTES = 272;
  localparam int STATUS_WORDS = 45;

  localparam logic [47:0] ENGINE_MAC_A = 48'h024C_4449_0000;
  localparam logic [47:0] ENGINE_MAC_B = 48'h024C_4449_0001;
  localparam logic [47:0] HOST_MAC_A = 48'h0200_0000_0001;
  localparam logic [47:0] HOST_MAC_B = 48'h0200_0000_0002;

  typedef struct {
    logic [47:0] destination;
    logic [47:0] source;
    int frame_type;
    logic [31:0] stripe;
    logic [31:0] tag;
    logic [31:0] address;
    int count;
    int valid_bytes;
    int flags;
    int link;
    int status;
    logic [31:0] words [$];
    realtime received;
  } frame_t;

  function automatic logic [31:0] crc32(input bytes_t data, input int first, input int last);
    logic [31:0] crc;
    crc = 32'hFFFF_FFFF;
    for (int index = first; index <= last; index++) begin
      crc = crc ^ {24'h0, data[index]};
      repeat (8) crc = crc[0] ? (crc >> 1) ^ 32'hEDB8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  function automatic void put32(ref bytes_t frame, input int position, input logic [31:0] value);
    for (int index = 0; index < 4; index++) frame[position + index] = value[31 - 8 * index -: 8];
  endfunction

  function automatic logic [31:0] get32(input bytes_t frame, input int position);
    return {frame[position], frame[position + 1], frame[position + 2], frame[position + 3]};
  endfunction

  // Append the FCS, least significant byte first
  function automatic void seal(ref bytes_t frame);
    logic [31:0] fcs;
    fcs = crc32(frame, 0, FRAME_BYTES - 5);
    for (int index = 0; index < 4; index++) frame[FRAME_BYTES - 4 + index] = fcs[8 * index +: 8];
  endfunction

  // Build a register frame from the host on one link
  function automatic bytes_t register_frame(input int link, input byte unsigned frame_type, input logic [31:0] tag,
                                            input logic [15:0] address, input int count, input words_t data);
    bytes_t frame;
    logic [47:0] destination;
    logic [47:0] source;
    frame = new [FRAME_BYTES];
    foreach (frame[index]) frame[index] = 8'h00;
    destination = link == 0 ? ENGINE_MAC_A : ENGINE_MAC_B;
    source = link == 0 ? HOST_MAC_A : HOST_MAC_B;
    for (int index = 0; index < 6; index++) begin
      frame[index] = destination[47 - 8 * index -: 8];
      frame[6 + index] = source[47 - 8 * index -: 8];
    end
    frame[12] = 8'h88;
    frame[13] = 8'hB5;
    frame[PAYLOAD + 0] = 8'h4C;
    frame[PAYLOAD + 1] = 8'h44;
    frame[PAYLOAD + 2] = 8'h01;
    frame[PAYLOAD + 3] = frame_type;
    put32(frame, PAYLOAD + 8, tag);
    put32(frame, PAYLOAD + 12, {16'h0, address});
    frame[PAYLOAD + 16] = 8'(count >> 8);
    frame[PAYLOAD + 17] = 8'(count);
    frame[PAYLOAD + 18] = 8'(4 * data.size() >> 8);
    frame[PAYLOAD + 19] = 8'(4 * data.size());
    frame[PAYLOAD + 21] = 8'(link);
    foreach (data[index]) put32(frame, DATA_START + 4 * index, data[index]);
    seal(frame);
    return frame;
  endfunction

  // Decode a frame from the engine, returning an empty string when it is well formed
  function automatic string parse_frame(input bytes_t bytes, output frame_t frame);
    int words;
    frame.words = {};
    if (bytes.size() != FRAME_BYTES) return $sformatf("length %0d, expected %0d", bytes.size(), FRAME_BYTES);
    if (crc32(bytes, 0, FRAME_BYTES - 5) != {bytes[FRAME_BYTES - 1], bytes[FRAME_BYTES - 2], bytes[FRAME_BYTES - 3],
                                            bytes[FRAME_BYTES - 4]})
      return "bad FCS";
    for (int index = 0; index < 6; index++) begin
      frame.destination[47 - 8 * index -: 8] = bytes[index];
      frame.source[47 - 8 * index -: 8] = bytes[6 + index];
    end
    if (bytes[12] != 8'h88 || bytes[13] != 8'hB5) return $sformatf("EtherType %02h%02h", bytes[12], bytes[13]);
    if (bytes[PAYLOAD] != 8'h4C || bytes[PAYLOAD + 1] != 8'h44 || bytes[PAYLOAD + 2] != 8'h01)
      return $sformatf("magic %02h%02h version %02h", bytes[PAYLOAD], bytes[PAYLOAD + 1], bytes[PAYLOAD + 2]);
    frame.frame_type = bytes[PAYLOAD + 3];
    frame.stripe = get32(bytes, PAYLOAD + 4);
    frame.tag = get32(bytes, PAYLOAD + 8);
    frame.address = get32(bytes, PAYLOAD + 12);
    frame.count = {bytes[PAYLOAD + 16], bytes[PAYLOAD + 17]};
    frame.valid_bytes = {bytes[PAYLOAD + 18], bytes[PAYLOAD + 19]};
    frame.flags = bytes[PAYLOAD + 20];
    frame.link = bytes[PAYLOAD + 21];
    frame.status = bytes[PAYLOAD + 22];
    for (int index = PAYLOAD + 23; index < DATA_START; index++)
      if (bytes[index] != 0) return $sformatf("reserved byte %0d is %02h", index - PAYLOAD, bytes[index]);
    if (frame.frame_type != TYPE_REPLY && frame.frame_type != TYPE_STATUS)
      return $sformatf("type %02h from the engine", frame.frame_type);
    words = frame.valid_bytes / 4;
    if (frame.valid_bytes % 4 != 0 || words > DATA_BYTES / 4) return $sformatf("%0d valid bytes", frame.valid_bytes);
    for (int index = 0; index < words; index++) frame.words.push_back(get32(bytes, DATA_START + 4 * index));
    for (int index = DATA_START + 4 * words; index < FRAME_BYTES - 4; index++)
      if (bytes[index] != 0) return $sformatf("padding byte %0d is %02h", index, bytes[index]);
    return "";
  endfunction

  function automatic int hex_value(input byte character);
    if (character >= "0" && character <= "9") return character - "0";
    if (character >= "a" && character <= "f") return character - "a" + 10;
    if (character >= "A" && character <= "F") return character - "A" + 10;
    return -1;
  endfunction

  // Read a wire file into frames from destination address to FCS
  // A frame is returned whole or not at all, and a bad line sets the error string.
  function automatic int read_wire_file(input string filename, ref bytes_t frames [$], output string error);
    int file;
    int line_number;
    string line;
    bytes_t frame;
    int digits;
    error = "";
    frames = {};
    file = $fopen(filename, "r");
    if (file == 0) begin
      error = $sformatf("cannot open %s", filename);
      return 0;
    end
    line_number = 0;
    while ($fgets(line, file) > 0) begin
      line_number++;
      digits = 0;
      while (line.len() > 0 && (line[line.len() - 1] == "\n" || line[line.len() - 1] == "\r"))
        line = line.substr(0, line.len() - 2);
      if (line.len() == 0) continue;
      if (line.len() != 2 * (FRAME_BYTES + 8) || line.substr(0, 15) != "55555555555555d5") begin
        error = $sformatf("%s line %0d is not a wire frame of %0d bytes", filename, line_number, FRAME_BYTES + 8);
        break;
      end
      frame = new [FRAME_BYTES];
      for (int index = 0; index < FRAME_BYTES; index++) begin
        int high;
        int low;
        high = hex_value(line[16 + 2 * index]);
        low = hex_value(line[17 + 2 * index]);
        if (high < 0 || low < 0) error = $sformatf("%s line %0d has a bad digit", filename, line_number);
        frame[index] = 8'(16 * high + low);
      end
      if (error != "") break;
      frames.push_back(frame);
    end
    $fclose(file);
    return frames.size();
  endfunction

  // Read whitespace-separated 32-bit hex words
  function automatic int read_words(input string filename, ref logic [31:0] words [$], output string error);
    int file;
    int count;
    logic [31:0] value;
    error = "";
    words = {};
    file = $fopen(filename, "r");
    if (file == 0) begin
      error = $sformatf("cannot open %s", filename);
      return 0;
    end
    forever begin
      count = $fscanf(file, "%h", value);
      if (count != 1) break;
      words.push_back(value);
    end
    if (!$feof(file)) error = $sformatf("%s has a word that is not hex after %0d words", filename, words.size());
    $fclose(file);
    return words.size();
  endfunction

  // Cut a half-stripe to its first lines
  // The last kept frame gets the last flag, its valid count, zero padding and a new FCS.
  function automatic void cut_stripe(ref bytes_t frames [$], input int lines);
    int total;
    int keep;
    int valid;
    total = LINE_BYTES * lines;
    keep = (total + DATA_BYTES - 1) / DATA_BYTES;
    while (frames.size() > keep) void'(frames.pop_back());
    valid = total - DATA_BYTES * (keep - 1);
    frames[keep - 1][PAYLOAD + 18] = 8'(valid >> 8);
    frames[keep - 1][PAYLOAD + 19] = 8'(valid);
    frames[keep - 1][PAYLOAD + 20] = frames[keep - 1][PAYLOAD + 20] | 8'h02;
    for (int index = DATA_START + valid; index < FRAME_BYTES - 4; index++) frames[keep - 1][index] = 8'h00;
    seal(frames[keep - 1]);
  endfunction

  // Change the stripe number of every frame
  function automatic void renumber_stripe(ref bytes_t frames [$], input logic [31:0] stripe);
    foreach (frames[index]) begin
      put32(frames[index], PAYLOAD + 4, stripe);
      seal(frames[index]);
    end
  endfunction

  function automatic logic [31:0] frame_sequence(input bytes_t frame);
    return get32(frame, PAYLOAD + 8);
  endfunction

  function automatic int buffer_state(input logic [31:0] state, input int buffer);
    return buffer == 0 ? int'(state[2:0]) : int'(state[6:4]);
  endfunction

  function automatic string state_name(input int code);
    case (code)
      ST_FREE: return "FREE";
      ST_RECEIVING: return "RECEIVING";
      ST_GAP: return "GAP";
      ST_COMPLETE: return "COMPLETE";
      ST_BAD: return "BAD";
      ST_ARMED: return "ARMED";
      ST_EXPOSING: return "EXPOSING";
      default: return "PRIMING";
    endcase
  endfunction

endpackage
