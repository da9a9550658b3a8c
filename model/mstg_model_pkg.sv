// Reference model of mstg as seen at its ports, used by the testbench scoreboards

package mstg_model_pkg;

  localparam int STREAMS = 4;
  localparam int QUEUE_DEPTH = 128;
  localparam int HIGH_WATER = 120;
  localparam int SDP_COUNT = 32;
  localparam int SLOTS = 64;
  localparam logic [63:0] STUFFING = 64'hF7F7_F7F7_F7F7_F7F7;
  localparam logic [31:0] ID_VALUE = 32'h4D53_5447;
  localparam logic [31:0] REVISION_VALUE = 32'h0000_4000;
  localparam logic [2:0] FREE_ENTRY = 3'd7;

  // Queue word kinds
  localparam int WORD_DATA = 0;
  localparam int WORD_HMARK = 1;
  localparam int WORD_VMARK = 2;

  // Register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h001;
  localparam logic [11:0] REG_ALLOC = 12'h002;
  localparam logic [11:0] REG_LANES = 12'h003;
  localparam logic [11:0] REG_ERRORS = 12'h004;
  localparam logic [11:0] REG_MALFORMED_COUNT = 12'h005;
  localparam logic [11:0] REG_LENGTH_ERR_COUNT = 12'h006;
  localparam logic [11:0] REG_REFUSED_COUNT = 12'h007;
  localparam logic [11:0] REG_LOAD_REFUSED_COUNT = 12'h008;
  localparam logic [11:0] REG_REVISION = 12'h009;
  localparam logic [11:0] REG_SHARE = 12'h010;
  localparam logic [11:0] REG_SDP_DESC = 12'h600;
  localparam logic [11:0] REG_SB_COUNT0 = 12'h700;
  localparam logic [11:0] REG_SB_COUNT1 = 12'h701;

  // Stream register offsets
  localparam int OFS_CTRL = 0;
  localparam int OFS_M = 1;
  localparam int OFS_N = 2;
  localparam int OFS_HTOTAL = 3;
  localparam int OFS_HACTIVE = 4;
  localparam int OFS_VTOTAL = 5;
  localparam int OFS_VACTIVE = 6;
  localparam int OFS_QSTATUS = 7;

  // ERRORS bits
  localparam int ERR_MALFORMED = 0;
  localparam int ERR_LENGTH = 1;
  localparam int ERR_REFUSED = 2;
  localparam int ERR_LOAD_REFUSED = 3;

  // Host opcodes
  localparam logic [3:0] OP_REG_WRITE = 4'd1;
  localparam logic [3:0] OP_REG_READ = 4'd2;
  localparam logic [3:0] OP_TABLE_WRITE = 4'd3;
  localparam logic [3:0] OP_TILE_LOAD = 4'd4;
  localparam logic [3:0] OP_SDP_LOAD = 4'd5;
  localparam logic [3:0] OP_TOPOLOGY = 4'd6;

  // Sideband message classes
  localparam int SB_CRC4_ERROR = 0;
  localparam int SB_CRC8_ERROR = 1;
  localparam int SB_DROPPED = 2;
  localparam int SB_LINK_ADDRESS = 3;
  localparam int SB_ENUM_PATH = 4;
  localparam int SB_LINK_ADDRESS_NAK = 5;
  localparam int SB_ENUM_PATH_NAK = 6;
  localparam int SB_LINK_ADDRESS_CRC_NAK = 7;
  localparam int SB_ENUM_PATH_CRC_NAK = 8;

  // A request refused for its CRC8 counts as a CRC8 error and not as a request
  function automatic bit sb_crc8_nak(input int kind);
    return kind == SB_LINK_ADDRESS_CRC_NAK || kind == SB_ENUM_PATH_CRC_NAK;
  endfunction

  function automatic logic [11:0] stream_reg(input int stream, input int offset);
    return 12'((stream + 1) * 256 + offset);
  endfunction

  function automatic int clamp_bpc(input int bpc);
    if (bpc < 6) return 6;
    if (bpc > 16) return 16;
    return bpc;
  endfunction

  function automatic logic [63:0] mtp_header(input int count, input bit act, input bit table_index);
    /*verilator no_inline_task*/
    logic [15:0] count16 = 16'(count);
    return {16'h4D54, count16, act, 6'b0, table_index, 24'h0};
  endfunction

  function automatic logic [63:0] read_response(input logic [3:0] status, input logic [7:0] tag,
                                                input logic [11:0] address, input logic [31:0] data);
    /*verilator no_inline_task*/
    return {4'h2, status, tag, 4'h0, address, data};
  endfunction

  function automatic logic [63:0] hmarker(input int line);
    logic [11:0] line12 = 12'(line);
    return {32'hB5B5_B5B5, 20'h0, line12};
  endfunction

  function automatic logic [63:0] vmarker(input int frame);
    logic [15:0] frame16 = 16'(frame);
    return {32'hB6B6_B6B6, 16'h0, frame16};
  endfunction

  function automatic bit register_mapped(input logic [11:0] address);
    /*verilator no_inline_task*/
    int group = address[11:8];
    int offset = address[7:0];
    if (group == 0) return (offset <= 9) || (offset >= 16 && offset < 16 + STREAMS);
    if (group >= 1 && group <= STREAMS) return offset <= 7;
    if (group == 6) return offset < SDP_COUNT;
    if (group == 7) return offset <= 1;
    return 0;
  endfunction

  // SDP header parity, CRC-8 x^8 + x^2 + x + 1 of one byte
  function automatic logic [7:0] sdp_parity(input logic [7:0] value);
    /*verilator no_inline_task*/
    logic [7:0] crc = value;
    for (int i = 0; i < 8; i++) begin
      crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    end
    return crc;
  endfunction

  function automatic logic [63:0] sdp_beat(input logic [31:0] header, input logic [255:0] data, input int beat);
    /*verilator no_inline_task*/
    case (beat)
      0: return {32'h0, header};
      1: return {32'h0, sdp_parity(header[31:24]), sdp_parity(header[23:16]),
                 sdp_parity(header[15:8]), sdp_parity(header[7:0])};
      default: return data[64*(beat-2) +: 64];
    endcase
  endfunction

  // Sideband CRC4, x^4 + x + 1, over the first nibbles of a byte list
  function automatic logic [3:0] sb_crc4(input logic [7:0] bytes_in[$], input int nibbles);
    /*verilator no_inline_task*/
    logic [3:0] crc = 4'h0;
    for (int n = 0; n < nibbles; n++) begin
      logic [7:0] current = bytes_in[n / 2];
      logic [3:0] nibble = n[0] ? current[3:0] : current[7:4];
      for (int i = 3; i >= 0; i--) begin
        logic feedback = crc[3] ^ nibble[i];
        crc = {crc[2:0], 1'b0};
        if (feedback) crc = crc ^ 4'h3;
      end
    end
    return crc;
  endfunction

  // Sideband CRC8, x^8 + x^7 + x^6 + x^4 + x^2 + 1, over count bytes from first
  function automatic logic [7:0] sb_crc8(input logic [7:0] bytes_in[$], input int first, input int count);
    /*verilator no_inline_task*/
    logic [7:0] crc = 8'h0;
    for (int n = first; n < first + count; n++) begin
      logic [7:0] current = bytes_in[n];
      for (int i = 7; i >= 0; i--) begin
        logic feedback = crc[7] ^ current[i];
        crc = {crc[6:0], 1'b0};
        if (feedback) crc = crc ^ 8'hD5;
      end
    end
    return crc;
  endfunction

  // A sideband message with its header and CRCs; error bits corrupt one CRC
  function automatic void sb_message(output logic [7:0] message[$], input logic [7:0] body[$],
                                     input int lct, input bit broadcast, input bit path,
                                     input bit somt, input bit eomt, input bit seqno,
                                     input bit bad_crc4, input bit bad_crc8);
    /*verilator no_inline_task*/
    int relative = lct / 2;
    int header_length = relative + 3;
    logic [5:0] body_length = 6'(body.size() + 1);
    message = {};
    message.push_back({4'(lct), 4'h0});
    for (int i = 0; i < relative; i++) message.push_back(8'h10 + 8'(i));
    message.push_back({broadcast, path, body_length});
    message.push_back({somt, eomt, 1'b0, seqno, 4'h0});
    message[header_length-1][3:0] = sb_crc4(message, 2 * header_length - 1) ^ {3'b0, bad_crc4};
    foreach (body[i]) message.push_back(body[i]);
    message.push_back(sb_crc8(body, 0, body.size()) ^ {7'b0, bad_crc8});
  endfunction

  // Classification of a received sideband message, by the interface's rules
  function automatic int sb_classify(input logic [7:0] message[$], output int port, output bit seqno);
    /*verilator no_inline_task*/
    int lct;
    int header_length;
    int body_length;
    bit framed;
    bit request;
    int count = message.size();
    port = 0;
    seqno = 0;
    if (count < 3) return SB_DROPPED;
    lct = message[0][7:4];
    header_length = lct / 2 + 3;
    if (count < header_length) return SB_DROPPED;
    if (sb_crc4(message, 2 * header_length - 1) != message[header_length-1][3:0]) return SB_CRC4_ERROR;
    body_length = message[header_length-2][5:0];
    seqno = message[header_length-1][4];
    if (body_length < 1 || count < header_length + body_length) return SB_DROPPED;
    framed = count == header_length + body_length && count <= 64 && lct == 1 && !message[header_length-2][7] &&
             !message[header_length-2][6] && message[header_length-1][7] && message[header_length-1][6];
    // A body of one byte is the CRC8 alone and holds no request
    request = body_length >= 2 && (message[header_length] == 8'h01 || message[header_length] == 8'h10);

    // A bad CRC8 on a request that is otherwise well formed is refused, whatever its length
    if (sb_crc8(message, header_length, body_length - 1) != message[header_length+body_length-1]) begin
      if (!framed || !request) return SB_CRC8_ERROR;
      return message[header_length] == 8'h01 ? SB_LINK_ADDRESS_CRC_NAK : SB_ENUM_PATH_CRC_NAK;
    end

    if (!framed || body_length < 2) return SB_DROPPED;
    if (message[header_length] == 8'h01) return body_length == 2 ? SB_LINK_ADDRESS : SB_LINK_ADDRESS_NAK;
    if (message[header_length] == 8'h10) begin
      if (body_length != 3) return SB_ENUM_PATH_NAK;
      port = message[header_length+1][7:4];
      return SB_ENUM_PATH;
    end
    return SB_DROPPED;
  endfunction

  // Topology table and the replies built from it
  class topology;
    logic [7:0] guid[16];
    logic [7:0] record[8][32];

    function topology copy();
      topology other = new();
      other.guid = guid;
      other.record = record;
      return other;
    endfunction

    function bit same(topology other);
      foreach (guid[i]) if (guid[i] !== other.guid[i]) return 0;
      foreach (record[p, i]) if (record[p][i] !== other.record[p][i]) return 0;
      return 1;
    endfunction

    // Reply messages of one request, as bytes with their last flags
    function void reply(input int kind, input int port, input bit seqno,
                        output logic [7:0] bytes_out[$], output bit last_out[$]);
      logic [7:0] body[$];
      logic [7:0] message[$];
      int present[$];
      bytes_out = {};
      last_out = {};
      if (kind == SB_LINK_ADDRESS) begin
        for (int p = 0; p < 8; p++) if (record[p][0] != 0) present.push_back(p);
        body = {8'h01};
        foreach (guid[i]) body.push_back(guid[i]);
        body.push_back(8'(present.size()));
        sb_message(message, body, 1, 0, 0, 1, present.size() == 0, seqno, 0, 0);
        append(message, bytes_out, last_out);
        foreach (present[n]) begin
          // A length above 27 is sent as 27 bytes
          int length = record[present[n]][0] > 27 ? 27 : record[present[n]][0];
          body = {};
          for (int i = 1; i <= length; i++) body.push_back(record[present[n]][i]);
          sb_message(message, body, 1, 0, 0, 0, n == present.size() - 1, seqno, 0, 0);
          append(message, bytes_out, last_out);
        end
      end else if (kind == SB_ENUM_PATH && port <= 7 && record[port][0] != 0) begin
        logic [7:0] port_byte = {4'(port), 4'h0};
        body = {8'h10, port_byte, record[port][28], record[port][29], record[port][30], record[port][31]};
        sb_message(message, body, 1, 0, 0, 1, 1, seqno, 0, 0);
        append(message, bytes_out, last_out);
      end else begin
        // NAK, 8'h80 | request, with reason 03 for a bad CRC8 and 04 for an absent port or a wrong body length
        bit link = kind == SB_LINK_ADDRESS_NAK || kind == SB_LINK_ADDRESS_CRC_NAK;
        body = {link ? 8'h81 : 8'h90};
        foreach (guid[i]) body.push_back(guid[i]);
        body.push_back(sb_crc8_nak(kind) ? 8'h03 : 8'h04);
        body.push_back(8'h00);
        sb_message(message, body, 1, 0, 0, 1, 1, seqno, 0, 0);
        append(message, bytes_out, last_out);
      end
    endfunction

    function void append(input logic [7:0] message[$], ref logic [7:0] bytes_out[$], ref bit last_out[$]);
      foreach (message[i]) begin
        bytes_out.push_back(message[i]);
        last_out.push_back(i == message.size() - 1);
      end
    endfunction
  endclass

  // One possible reply, byte by byte
  class sb_expect;
    logic [7:0] bytes[$];
    bit last[$];
    int state_id;
  endclass

  // Queue word sequence of one stream, generated a line at a time
  class stream_gen;
    logic [47:0] tile[256];
    int bpc;
    int hactive;
    int vactive;
    int line;
    int frame;
    int bpc_epoch;
    int epoch;
    logic [63:0] words[$];
    int kinds[$];

    function new();
      foreach (tile[i]) tile[i] = '0;
      bpc = 8;
      hactive = 1;
      vactive = 1;
      line = 0;
      frame = 0;
      bpc_epoch = 0;
      epoch = 0;
      words = {};
      kinds = {};
    endfunction

    function stream_gen clone();
      stream_gen other = new();
      other.tile = tile;
      other.bpc = bpc;
      other.hactive = hactive;
      other.vactive = vactive;
      other.line = line;
      other.frame = frame;
      other.bpc_epoch = bpc_epoch;
      other.epoch = epoch;
      other.words = words;
      other.kinds = kinds;
      return other;
    endfunction

    function bit at_line_start();
      return words.size() == 0;
    endfunction

    function void build_line();
      int depth = clamp_bpc(bpc);
      int pixel_bits = 3 * depth;
      logic [63:0] packed_word = '0;
      int position = 0;
      for (int h = 0; h < hactive; h++) begin
        logic [47:0] pixel = tile[{line[3:0], h[3:0]}];
        logic [63:0] red = 64'(pixel[47:32]) >> (16 - depth);
        logic [63:0] green = 64'(pixel[31:16]) >> (16 - depth);
        logic [63:0] blue = 64'(pixel[15:0]) >> (16 - depth);
        logic [63:0] value = (red << (2 * depth)) | (green << depth) | blue;
        logic [127:0] shifted = {64'h0, value} << position;
        packed_word = packed_word | shifted[63:0];
        position += pixel_bits;
        if (position >= 64) begin
          words.push_back(packed_word);
          kinds.push_back(WORD_DATA);
          packed_word = shifted[127:64];
          position -= 64;
        end
      end
      if (position > 0) begin
        words.push_back(packed_word);
        kinds.push_back(WORD_DATA);
      end
      words.push_back(hmarker(line));
      kinds.push_back(WORD_HMARK);
      if (line == vactive - 1) begin
        words.push_back(vmarker(frame));
        kinds.push_back(WORD_VMARK);
        frame = (frame + 1) % 65536;
        line = 0;
      end else begin
        line++;
      end
    endfunction

    function logic [63:0] peek();
      if (words.size() == 0) build_line();
      return words[0];
    endfunction

    function int peek_kind();
      if (words.size() == 0) build_line();
      return kinds[0];
    endfunction

    function void pop();
      if (words.size() == 0) build_line();
      void'(words.pop_front());
      void'(kinds.pop_front());
    endfunction
  endclass

endpackage

