// Sideband responder on auxclk. We check each received message as its bytes
// arrive (header CRC4, body CRC8, byte count and addressing) and keep only the
// fields that a reply needs. An accepted LINK_ADDRESS or ENUM_PATH_RESOURCES
// request is answered byte by byte from the topology table with fresh CRCs, or
// refused with a NAK when its body length is not that request's or its body
// CRC8 fails, and topology writes from the link domain are held off while a
// reply is due.
module mstg_sideband (
  input  logic        clk,
  input  logic        rst_a,
  input  logic        rst_l_a,

  input  logic [7:0]  aux_rx_data,
  input  logic        aux_rx_valid,
  input  logic        aux_rx_last,
  output logic [7:0]  aux_tx_data,
  output logic        aux_tx_valid,
  output logic        aux_tx_last,
  input  logic        aux_tx_ready,

  input  logic        topo_dvalid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [71:0] topo_ddata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        topo_hold,

  output logic        cnt_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        cnt_ready,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [39:0] cnt_data
);

  localparam logic [1:0] LAYOUT_LINK = 2'd0;
  localparam logic [1:0] LAYOUT_PORT = 2'd1;
  localparam logic [1:0] LAYOUT_ENUM = 2'd2;
  localparam logic [1:0] LAYOUT_NAK  = 2'd3;

  // CRC steps, most significant bit first
  function automatic logic [3:0] crc4_nibble(input logic [3:0] crc, input logic [3:0] nibble);
    logic [3:0] state;
    state = crc;
    for (int i = 3; i >= 0; i--) begin
      if (state[3] ^ nibble[i])
        state = {state[2:0], 1'b0} ^ 4'h3;
      else
        state = {state[2:0], 1'b0};
    end
    return state;
  endfunction

  function automatic logic [3:0] crc4_byte(input logic [3:0] crc, input logic [7:0] value);
    return crc4_nibble(crc4_nibble(crc, value[7:4]), value[3:0]);
  endfunction

  function automatic logic [7:0] crc8_byte(input logic [7:0] crc, input logic [7:0] value);
    logic [7:0] state;
    state = crc;
    for (int i = 7; i >= 0; i--) begin
      if (state[7] ^ value[i])
        state = {state[6:0], 1'b0} ^ 8'hD5;
      else
        state = {state[6:0], 1'b0};
    end
    return state;
  endfunction

  // Receive port registers
  logic [7:0] rx_data;
  logic       rx_valid;
  logic       rx_last;

  always_ff @(posedge clk) begin
    if (rst_a)
      rx_valid <= 1'b0;
    else
      rx_valid <= aux_rx_valid;
  end

  always_ff @(posedge clk) begin
    rx_data <= aux_rx_data;
    rx_last <= aux_rx_last;
  end

  // Byte position in the message
  logic [6:0] rx_index;

  always_ff @(posedge clk) begin
    if (rst_a)
      rx_index <= '0;
    else if (rx_valid && rx_last)
      rx_index <= '0;
    else if (rx_valid && rx_index != 7'h7F)
      rx_index <= rx_index + 7'd1;
  end

  // Header and body checks
  logic       lct_one;
  logic [3:0] crc4_index;
  logic [3:0] rx_crc4;
  logic       crc4_done;
  logic       crc4_good;
  logic       broadcast;
  logic       path;
  logic [5:0] body_length;
  logic       rx_somt;
  logic       rx_eomt;
  logic       rx_seqno;
  logic [6:0] crc8_index;
  logic [7:0] rx_crc8;
  logic       crc8_done;
  logic       crc8_good;
  logic       overrun;
  logic       request_link;
  logic       request_enum;
  logic [3:0] request_port;

  // The length byte is the last one before the CRC4 byte, so every header
  // byte is captured as a length byte and the last capture is the one kept.
  always_ff @(posedge clk) begin
    if (rx_valid) begin
      if (rx_index == 7'd0) begin
        lct_one <= rx_data[7:4] == 4'd1;
        crc4_index <= {1'b0, rx_data[7:5]} + 4'd2;
        rx_crc4 <= crc4_byte(4'h0, rx_data);
        crc4_done <= 1'b0;
        crc8_done <= 1'b0;
        overrun <= 1'b0;
      end
      else if (rx_index < {3'b000, crc4_index}) begin
        rx_crc4 <= crc4_byte(rx_crc4, rx_data);
        broadcast <= rx_data[7];
        path <= rx_data[6];
        body_length <= rx_data[5:0];
      end
      else if (rx_index == {3'b000, crc4_index}) begin
        crc4_done <= 1'b1;
        crc4_good <= crc4_nibble(rx_crc4, rx_data[7:4]) == rx_data[3:0];
        rx_somt <= rx_data[7];
        rx_eomt <= rx_data[6];
        rx_seqno <= rx_data[4];
        rx_crc8 <= 8'h00;
        crc8_index <= {3'b000, crc4_index} + {1'b0, body_length};
      end
      else if (crc8_done) begin
        overrun <= 1'b1;
      end
      else if (rx_index == crc8_index) begin
        crc8_done <= 1'b1;
        crc8_good <= rx_crc8 == rx_data;
      end
      else begin
        rx_crc8 <= crc8_byte(rx_crc8, rx_data);
      end

      if (rx_index == 7'd3) begin
        request_link <= rx_data == 8'h01;
        request_enum <= rx_data == 8'h10;
      end
      if (rx_index == 7'd4)
        request_port <= rx_data[7:4];
    end
  end

  // Message verdict, one cycle after the last byte
  logic message_end;

  always_ff @(posedge clk) begin
    if (rst_a)
      message_end <= 1'b0;
    else
      message_end <= rx_valid && rx_last;
  end

  logic reply_pending;
  logic reply_active;

  wire reply_busy = reply_pending || reply_active || aux_tx_valid;
  wire header_fault = crc4_done && !crc4_good;
  wire body_fault = crc4_done && crc4_good && crc8_done && !crc8_good;
  wire framed = crc4_done && crc4_good && crc8_done && !overrun
                && !crc8_index[6] && lct_one && !broadcast && !path && rx_somt && rx_eomt;
  wire known_request = request_link || request_enum;
  wire length_right = (request_link && body_length == 6'd2) || (request_enum && body_length == 6'd3);

  // A request whose body CRC8 fails is refused with reason 03, so that the
  // source can retry at once. A body of one byte is the CRC8 alone and holds
  // no request, so it is still only counted.
  wire crc_refused = framed && !crc8_good && body_length > 6'd1;
  wire accept = message_end && (framed && crc8_good || crc_refused) && known_request && !reply_busy;

  // Counters, modulo 256
  logic [7:0] crc4_errors;
  logic [7:0] crc8_errors;
  logic [7:0] dropped;
  logic [7:0] replies;
  logic [7:0] answered;

  always_ff @(posedge clk) begin
    if (rst_a) begin
      crc4_errors <= '0;
      crc8_errors <= '0;
      dropped <= '0;
      answered <= '0;
    end
    else if (message_end) begin
      if (header_fault)
        crc4_errors <= crc4_errors + 8'd1;
      else if (body_fault)
        crc8_errors <= crc8_errors + 8'd1;
      else if (accept)
        answered <= answered + 8'd1;
      else
        dropped <= dropped + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_a)
      replies <= '0;
    else if (aux_tx_valid && aux_tx_ready && aux_tx_last)
      replies <= replies + 8'd1;
  end

  // The counters are offered in every cycle, so the handshake takes a fresh
  // snapshot as soon as its previous transfer has completed.
  assign cnt_valid = 1'b1;
  assign cnt_data = {answered, replies, dropped, crc8_errors, crc4_errors};

  // Topology writes
  wire        topo_last = topo_ddata[70];
  wire [3:0]  topo_record = topo_ddata[69:66];
  wire [1:0]  topo_beat = topo_ddata[65:64];
  wire [63:0] topo_word = topo_ddata[63:0];

  logic           topo_packet;
  logic [2047:0]  port_table;
  logic [127:0]   guid;

  // Every write but a packet's last marks a packet in progress, rather than
  // only its first write, so the rest of a packet cut by an AUX reset still
  // keeps replies out.
  always_ff @(posedge clk) begin
    if (rst_a || rst_l_a)
      topo_packet <= 1'b0;
    else if (topo_dvalid)
      topo_packet <= !topo_last;
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < 8; r++) begin
      for (int b = 0; b < 4; b++) begin
        if (topo_dvalid && topo_record == 4'(r) && topo_beat == 2'(b))
          port_table[256*r + 64*b +: 64] <= topo_word;
      end
    end
    for (int b = 0; b < 2; b++) begin
      if (topo_dvalid && topo_record == 4'd8 && topo_beat == 2'(b))
        guid[64*b +: 64] <= topo_word;
    end
  end

  assign topo_hold = reply_busy && !topo_packet;

  // Port presence
  logic [7:0] present;
  logic [3:0] port_count;

  always_comb begin
    port_count = 4'd0;
    for (int r = 0; r < 8; r++) begin
      present[r] = port_table[256*r +: 8] != 8'h00;
      port_count = port_count + 4'(present[r]);
    end
  end

  // Accepted request
  // A request of the wrong length or with a bad CRC8 is refused like an
  // ENUM_PATH_RESOURCES for a port above 7, so the top port bit marks a NAK. A
  // LINK_ADDRESS reply does not use the port, so there the bit is cleared for
  // the right length and a good CRC8.
  logic       reply_link;
  logic [3:0] reply_port;
  logic       reply_seqno;
  logic       reply_crc;

  // A word that the handshake took just before the hold rose lands one cycle
  // later, so a reply must not start while topo_dvalid is high.
  wire reply_start = reply_pending && !topo_packet && !topo_dvalid;

  always_ff @(posedge clk) begin
    if (rst_a)
      reply_pending <= 1'b0;
    else if (accept)
      reply_pending <= 1'b1;
    else if (reply_start)
      reply_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      reply_link <= request_link;
      reply_port <= {request_port[3] && !request_link || !length_right || !crc8_good, request_port[2:0]};
      reply_seqno <= rx_seqno;
      reply_crc <= !crc8_good;
    end
  end

  // Reply message in progress
  logic [1:0] msg_layout;
  logic [2:0] msg_port;
  logic [5:0] msg_length;
  logic       msg_somt;
  logic       msg_eomt;
  logic [4:0] tx_index;
  logic [3:0] tx_crc4;
  logic [7:0] tx_crc8;

  // Next present port of a LINK_ADDRESS reply
  logic [7:0] candidates;
  logic [7:0] remaining;
  logic [2:0] next_port;
  logic [7:0] next_record_length;
  logic [5:0] next_length;

  always_comb begin
    if (msg_layout == LAYOUT_LINK)
      candidates = present;
    else
      candidates = present & (8'hFE << msg_port);
    remaining = candidates & (candidates - 8'd1);
    next_port = 3'd0;
    for (int r = 7; r >= 0; r--) begin
      if (candidates[r])
        next_port = 3'(r);
    end
    next_record_length = port_table[{next_port, 8'h00} +: 8];
  end

  // A record length above 27 would reach into the PBN bytes, so it is sent as 27.
  always_comb begin
    if (next_record_length > 8'd27)
      next_length = 6'd28;
    else
      next_length = next_record_length[5:0] + 6'd1;
  end

  // Reply byte
  wire [4:0] body_index = tx_index - 5'd3;
  wire [3:0] guid_index = 4'(tx_index - 5'd4);
  wire [4:0] record_index = (msg_layout == LAYOUT_ENUM) ? tx_index + 5'd23 : tx_index - 5'd2;
  wire [7:0] guid_byte = guid[{guid_index, 3'b000} +: 8];
  wire [7:0] record_byte = port_table[{msg_port, record_index, 3'b000} +: 8];
  wire [3:0] header_nibble = {msg_somt, msg_eomt, 1'b0, reply_seqno};
  wire       tx_final = {1'b0, tx_index} == msg_length + 6'd2;

  logic [7:0] body_byte;
  logic [7:0] tx_byte;

  always_comb begin
    case (msg_layout)
      LAYOUT_LINK: begin
        case (body_index)
          5'd0: body_byte = 8'h01;
          5'd17: body_byte = {4'h0, port_count};
          default: body_byte = guid_byte;
        endcase
      end
      LAYOUT_PORT: begin
        body_byte = record_byte;
      end
      LAYOUT_ENUM: begin
        case (body_index)
          5'd0: body_byte = 8'h10;
          5'd1: body_byte = {reply_port, 4'h0};
          default: body_byte = record_byte;
        endcase
      end
      default: begin
        case (body_index)
          5'd0: body_byte = {1'b1, 2'b00, !reply_link, 3'b000, reply_link};
          5'd17: body_byte = reply_crc ? 8'h03 : 8'h04;
          5'd18: body_byte = 8'h00;
          default: body_byte = guid_byte;
        endcase
      end
    endcase
  end

  always_comb begin
    if (tx_index == 5'd0)
      tx_byte = 8'h10;
    else if (tx_index == 5'd1)
      tx_byte = {2'b00, msg_length};
    else if (tx_index == 5'd2)
      tx_byte = {header_nibble, crc4_nibble(tx_crc4, header_nibble)};
    else if (tx_final)
      tx_byte = tx_crc8;
    else
      tx_byte = body_byte;
  end

  // Reply sequencer
  wire tx_load = reply_active && (!aux_tx_valid || aux_tx_ready);

  always_ff @(posedge clk) begin
    if (rst_a)
      reply_active <= 1'b0;
    else if (reply_start)
      reply_active <= 1'b1;
    else if (tx_load && tx_final && msg_eomt)
      reply_active <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (reply_start) begin
      tx_index <= 5'd0;
      tx_crc4 <= 4'h0;
      tx_crc8 <= 8'h00;
      msg_somt <= 1'b1;
      msg_port <= reply_port[2:0];
      if (reply_link && !reply_port[3]) begin
        msg_layout <= LAYOUT_LINK;
        msg_length <= 6'd19;
        msg_eomt <= present == 8'h00;
      end
      else if (!reply_port[3] && present[reply_port[2:0]]) begin
        msg_layout <= LAYOUT_ENUM;
        msg_length <= 6'd7;
        msg_eomt <= 1'b1;
      end
      else begin
        msg_layout <= LAYOUT_NAK;
        msg_length <= 6'd20;
        msg_eomt <= 1'b1;
      end
    end
    else if (tx_load && tx_final) begin
      tx_index <= 5'd0;
      tx_crc4 <= 4'h0;
      tx_crc8 <= 8'h00;
      msg_somt <= 1'b0;
      msg_port <= next_port;
      msg_layout <= LAYOUT_PORT;
      msg_length <= next_length;
      msg_eomt <= remaining == 8'h00;
    end
    else if (tx_load) begin
      tx_index <= tx_index + 5'd1;
      if (tx_index < 5'd2)
        tx_crc4 <= crc4_byte(tx_crc4, tx_byte);
      if (tx_index > 5'd2)
        tx_crc8 <= crc8_byte(tx_crc8, tx_byte);
    end
  end

  // Transmit port registers
  always_ff @(posedge clk) begin
    if (rst_a) begin
      aux_tx_valid <= 1'b0;
      aux_tx_data <= 8'h00;
      aux_tx_last <= 1'b0;
    end
    else if (tx_load) begin
      aux_tx_valid <= 1'b1;
      aux_tx_data <= tx_byte;
      aux_tx_last <= tx_final;
    end
    else if (aux_tx_ready) begin
      aux_tx_valid <= 1'b0;
    end
  end

endmodule
