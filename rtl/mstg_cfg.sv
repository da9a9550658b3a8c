// Configuration packet parser and load engines
//
// Each beat popped from the ingress FIFO is registered and then handled by
// the parser, one beat a cycle. Short packets are staged and carried out only
// at a correct tlast, so a malformed one leaves nothing behind, while a tile
// load writes its stream's tile SRAM as the beats arrive. Register accesses,
// SDP loads and topology writes run in small engines beside the parser, which
// waits for them where they share the bus or the staging words.

module mstg_cfg #(
    parameter int         STREAMS        = 4,
    parameter logic [7:0] METAL_REVISION = 8'h00
) (
    input  logic                clk,
    input  logic                rst_l,
    input  logic                rst_h_l,

    // ingress FIFO
    input  logic                in_valid,
    input  logic [72:0]         in_data,
    output logic                in_pop,

    // response FIFO
    output logic                rsp_valid,
    output logic [63:0]         rsp_data,
    input  logic                rsp_full,

    output logic                busy,

    // register bus
    output logic                reg_wr,
    output logic [11:0]         reg_addr,
    output logic [31:0]         reg_wdata,
    input  logic [31:0]         reg_rdata,
    output logic [31:0]         cfg_rdata,
    input  logic [39:0]         sb_count,
    input  logic [STREAMS-1:0]  stream_on,

    // tile loads
    output logic [STREAMS-1:0]  tile_load_active,
    output logic                tile_we,
    output logic [7:0]          tile_addr,
    output logic [63:0]         tile_wdata,

    // payload table
    output logic                table_we,
    output logic [191:0]        table_data,

    // SDP loads
    output logic                sdp_load_we,
    output logic [4:0]          sdp_load_index,
    output logic [8:0]          sdp_load_desc,
    output logic [31:0]         sdp_load_header,
    output logic [255:0]        sdp_load_data,
    input  logic                sdp_load_done,
    output logic                sdp_load_pending,

    // topology writes
    output logic                topo_valid,
    input  logic                topo_ready,
    output logic [71:0]         topo_word
);

    localparam logic [3:0] OP_WRITE = 4'd1;
    localparam logic [3:0] OP_READ  = 4'd2;
    localparam logic [3:0] OP_TABLE = 4'd3;
    localparam logic [3:0] OP_TILE  = 4'd4;
    localparam logic [3:0] OP_SDP   = 4'd5;
    localparam logic [3:0] OP_TOPO  = 4'd6;

    localparam logic [11:0] ADDR_ID               = 12'h000;
    localparam logic [11:0] ADDR_ERRORS           = 12'h004;
    localparam logic [11:0] ADDR_MALFORMED_COUNT  = 12'h005;
    localparam logic [11:0] ADDR_LENGTH_ERR_COUNT = 12'h006;
    localparam logic [11:0] ADDR_LOAD_REFUSED     = 12'h008;
    localparam logic [11:0] ADDR_REVISION         = 12'h009;
    localparam logic [11:0] ADDR_SB_COUNT0        = 12'h700;
    localparam logic [11:0] ADDR_SB_COUNT1        = 12'h701;
    localparam logic [31:0] ID_VALUE              = 32'h4D535447;
    localparam logic [7:0]  BASE_REVISION         = 8'h40;

    typedef enum logic [2:0] {
        S_HEAD,
        S_DATA,
        S_TILE_LEAD,
        S_TILE,
        S_DISCARD
    } parse_state_t;

    logic parse_rst;

    assign parse_rst = rst_l | rst_h_l;

    // input register
    logic        beat_valid;
    logic [63:0] beat_data;
    logic        beat_last;
    logic        beat_keep_ok;
    logic        consume;

    assign in_pop = in_valid & (~beat_valid | consume);

    always_ff @(posedge clk) begin
        if (parse_rst) begin
            beat_valid <= 1'b0;
        end else if (in_pop) begin
            beat_valid <= 1'b1;
        end else if (consume) begin
            beat_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (in_pop) begin
            beat_data    <= in_data[63:0];
            beat_keep_ok <= &in_data[71:64];
            beat_last    <= in_data[72];
        end
    end

    // parser registers
    parse_state_t state;
    logic [2:0]   head_op;
    logic [13:0]  head_field;
    logic [2:0]   final_index;
    logic [7:0]   beat_count;
    logic [3:0]   stage_we;
    logic         header_we;
    logic [63:0]  stage [4];
    logic [31:0]  sdp_header;

    logic [1:0]   bus_hold;
    logic         read_active;
    logic         read_unmapped;
    logic [7:0]   read_tag;
    logic [31:0]  rsp_value;

    logic         sdp_fire;
    logic         topo_active;
    logic [1:0]   topo_index;
    logic [2:0]   tile_tail;

    logic         error_malformed;
    logic         error_length;
    logic         error_load_refused;
    logic [15:0]  malformed_count;
    logic [15:0]  length_count;
    logic [15:0]  load_refused_count;

    // header fields of the beat in the input register
    logic [3:0] beat_op;
    logic [3:0] beat_record;
    logic [2:0] beat_stream;
    logic       beat_stream_free;

    assign beat_op     = beat_data[63:60];
    assign beat_record = beat_data[3:0];
    assign beat_stream = beat_data[2:0];

    always_comb begin
        beat_stream_free = 1'b0;
        for (int s = 0; s < STREAMS; s++) begin
            if (beat_stream == 3'(s)) begin
                beat_stream_free = ~stream_on[s];
            end
        end
    end

    // mapped addresses
    logic [11:0] read_addr;
    logic [3:0]  read_group;
    logic [7:0]  read_offset;
    logic        read_mapped;

    assign read_addr   = beat_data[11:0];
    assign read_group  = read_addr[11:8];
    assign read_offset = read_addr[7:0];

    always_comb begin
        read_mapped = 1'b0;
        if (read_group == 4'h0) begin
            read_mapped = read_offset <= 8'h09 || (read_offset >= 8'h10 && read_offset < 8'(16 + STREAMS));
        end else if (read_group <= 4'(STREAMS)) begin
            read_mapped = read_offset < 8'h08;
        end else if (read_group == 4'h6) begin
            read_mapped = read_offset < 8'h20;
        end else if (read_group == 4'h7) begin
            read_mapped = read_offset < 8'h02;
        end
    end

    // parser decisions
    logic         engine_busy;
    logic         bus_free;
    logic         is_final;
    logic         data_ok;
    logic         load_header;
    logic         commit_write;
    logic         commit_read;
    logic         commit_table;
    logic         commit_sdp;
    logic         commit_topo;
    logic         tile_start;
    logic         tile_write;
    logic         tile_end;
    logic         event_malformed;
    logic         event_length;
    logic         event_refused;
    logic [2:0]   next_final;
    parse_state_t next_state;

    // The staging words and the header fields feed the SDP and topology
    // engines, so the parser takes no beat while either of them is working.
    assign engine_busy = sdp_load_pending | topo_active;
    assign bus_free    = bus_hold == 2'd0 && !rsp_valid;
    assign is_final    = beat_count[2:0] == final_index;
    assign data_ok     = beat_keep_ok & (beat_last == is_final);

    // Where a dropped packet goes next
    parse_state_t drop_state;

    assign drop_state = parse_state_t'(beat_last ? S_HEAD : S_DISCARD);

    always_comb begin
        consume         = 1'b0;
        next_state      = state;
        next_final      = 3'd0;
        load_header     = 1'b0;
        stage_we        = 4'b0000;
        header_we       = 1'b0;
        commit_write    = 1'b0;
        commit_read     = 1'b0;
        commit_table    = 1'b0;
        commit_sdp      = 1'b0;
        commit_topo     = 1'b0;
        tile_start      = 1'b0;
        tile_write      = 1'b0;
        tile_end        = 1'b0;
        event_malformed = 1'b0;
        event_length    = 1'b0;
        event_refused   = 1'b0;

        case (state)
            // A header waits while a read is under way, so that no count or
            // error flag moves before the read samples it.
            S_HEAD: begin
                if (beat_valid && !engine_busy && !read_active) begin
                    case (beat_op)
                        OP_WRITE, OP_TABLE, OP_SDP, OP_TOPO: begin
                            consume = 1'b1;
                            if (!beat_keep_ok || beat_last || (beat_op == OP_TOPO && beat_record > 4'd8)) begin
                                event_malformed = 1'b1;
                                next_state      = drop_state;
                            end else begin
                                load_header = 1'b1;
                                next_state  = S_DATA;
                            end
                        end

                        OP_READ: begin
                            if (!beat_keep_ok || !beat_last) begin
                                consume         = 1'b1;
                                event_malformed = 1'b1;
                                next_state      = drop_state;
                            end else if (bus_free) begin
                                consume     = 1'b1;
                                commit_read = 1'b1;
                            end
                        end

                        // Tile loads wait for the bus to go quiet, so a CTRL
                        // write just before is seen in stream_on.
                        OP_TILE: begin
                            if (bus_hold == 2'd0 && tile_load_active == '0) begin
                                consume = 1'b1;
                                if (beat_stream >= 3'(STREAMS) || !beat_stream_free) begin
                                    event_refused = 1'b1;
                                    next_state    = drop_state;
                                end else if (beat_last) begin
                                    event_length = 1'b1;
                                end else begin
                                    load_header = 1'b1;
                                    tile_start  = 1'b1;
                                    next_state  = S_TILE_LEAD;
                                end
                            end
                        end

                        default: begin
                            consume         = 1'b1;
                            event_malformed = 1'b1;
                            next_state      = drop_state;
                        end
                    endcase
                end

                case (beat_op)
                    OP_TABLE: next_final = 3'd3;
                    OP_SDP:   next_final = 3'd4;
                    OP_TOPO:  next_final = beat_record[3] ? 3'd1 : 3'd3;
                    default:  next_final = 3'd0;
                endcase
            end

            S_DATA: begin
                if (beat_valid) begin
                    if (!data_ok) begin
                        consume         = 1'b1;
                        event_malformed = 1'b1;
                        next_state      = drop_state;
                    end else begin
                        case (head_op)
                            OP_WRITE[2:0]: begin
                                if (bus_free) begin
                                    consume      = 1'b1;
                                    commit_write = 1'b1;
                                    next_state   = S_HEAD;
                                end
                            end

                            OP_SDP[2:0]: begin
                                consume = 1'b1;
                                if (beat_count[2:0] == 3'd0) begin
                                    header_we = 1'b1;
                                end else begin
                                    stage_we[beat_count[1:0] - 2'd1] = 1'b1;
                                end
                                if (is_final) begin
                                    commit_sdp = 1'b1;
                                    next_state = S_HEAD;
                                end
                            end

                            default: begin
                                consume                   = 1'b1;
                                stage_we[beat_count[1:0]] = 1'b1;
                                if (is_final) begin
                                    commit_table = head_op == OP_TABLE[2:0];
                                    commit_topo  = head_op == OP_TOPO[2:0];
                                    next_state   = S_HEAD;
                                end
                            end
                        endcase
                    end
                end
            end

            // one spare cycle, so the stream's gate is open before the first word
            S_TILE_LEAD: begin
                next_state = S_TILE;
            end

            S_TILE: begin
                if (beat_valid) begin
                    consume     = 1'b1;
                    tile_write  = 1'b1;
                    stage_we[0] = 1'b1;
                    if (beat_last) begin
                        tile_end     = 1'b1;
                        event_length = beat_count != 8'd255;
                        next_state   = S_HEAD;
                    end else if (beat_count == 8'd255) begin
                        tile_end     = 1'b1;
                        event_length = 1'b1;
                        next_state   = S_DISCARD;
                    end
                end
            end

            default: begin
                if (beat_valid) begin
                    consume = 1'b1;
                    if (beat_last) begin
                        next_state = S_HEAD;
                    end
                end
            end
        endcase
    end

    // parser state
    always_ff @(posedge clk) begin
        if (parse_rst) begin
            state <= S_HEAD;
        end else begin
            state <= next_state;
        end
    end

    always_ff @(posedge clk) begin
        if (load_header) begin
            head_op     <= beat_op[2:0];
            head_field  <= beat_data[13:0];
            final_index <= next_final;
            beat_count  <= 8'd0;
        end else if (consume) begin
            beat_count <= beat_count + 8'd1;
        end
    end

    // staging words
    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            if (stage_we[k]) begin
                stage[k] <= beat_data;
            end
        end
        if (header_we) begin
            sdp_header <= beat_data[31:0];
        end
    end

    // register bus
    // A write holds the bus through three more edges, so gated units can
    // take it at the second. A read samples the OR of the units' read data
    // two edges after the address.
    always_ff @(posedge clk) begin
        if (rst_l) begin
            reg_wr   <= 1'b0;
            bus_hold <= 2'd0;
        end else begin
            reg_wr <= commit_write;
            if (commit_write) begin
                bus_hold <= 2'd3;
            end else if (commit_read) begin
                bus_hold <= 2'd2;
            end else if (bus_hold != 2'd0) begin
                bus_hold <= bus_hold - 2'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (commit_write) begin
            reg_addr  <= head_field[11:0];
            reg_wdata <= beat_data[31:0];
        end else if (commit_read) begin
            reg_addr <= read_addr;
        end
    end

    // read responses
    always_ff @(posedge clk) begin
        if (parse_rst) begin
            read_active <= 1'b0;
            rsp_valid   <= 1'b0;
        end else begin
            if (commit_read) begin
                read_active <= 1'b1;
            end else if (bus_hold == 2'd1) begin
                read_active <= 1'b0;
            end
            if (read_active && bus_hold == 2'd1) begin
                rsp_valid <= 1'b1;
            end else if (!rsp_full) begin
                rsp_valid <= 1'b0;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (commit_read) begin
            read_tag      <= beat_data[23:16];
            read_unmapped <= ~read_mapped;
        end
        if (read_active && bus_hold == 2'd1) begin
            rsp_value <= read_unmapped ? 32'd0 : reg_rdata;
        end
    end

    assign rsp_data = {4'h2, 3'b000, read_unmapped, read_tag, 4'h0, reg_addr, rsp_value};

    // tile loads
    // The stream's gate is held open for four cycles after the last word so
    // that its own input register and SRAM write both see an edge. An hclk
    // reset in mid-load starts the same tail.
    always_ff @(posedge clk) begin
        if (rst_l) begin
            tile_load_active <= '0;
            tile_tail        <= 3'd0;
        end else begin
            if (tile_start) begin
                for (int s = 0; s < STREAMS; s++) begin
                    tile_load_active[s] <= beat_stream == 3'(s);
                end
            end else if (tile_tail == 3'd1) begin
                tile_load_active <= '0;
            end
            if (tile_end || (rst_h_l && tile_load_active != '0 && tile_tail == 3'd0)) begin
                tile_tail <= 3'd4;
            end else if (tile_tail != 3'd0) begin
                tile_tail <= tile_tail - 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (parse_rst) begin
            tile_we <= 1'b0;
        end else begin
            tile_we <= tile_write;
        end
    end

    always_ff @(posedge clk) begin
        if (tile_write) begin
            tile_addr <= beat_count;
        end
    end

    assign tile_wdata = stage[0];

    // payload table, slot 16k+i of beat k in bits 4i+2:4i
    always_ff @(posedge clk) begin
        if (parse_rst) begin
            table_we <= 1'b0;
        end else begin
            table_we <= commit_table;
        end
    end

    for (genvar slot = 0; slot < 64; slot++) begin : g_table
        assign table_data[3*slot +: 3] = stage[slot / 16][4*(slot % 16) +: 3];
    end

    // SDP loads
    // The write strobe follows the pending flag by one edge, because the
    // SDP gate opens from an ungated copy of that flag.
    always_ff @(posedge clk) begin
        if (rst_l) begin
            sdp_load_pending <= 1'b0;
            sdp_fire         <= 1'b0;
            sdp_load_we      <= 1'b0;
        end else begin
            if (commit_sdp) begin
                sdp_load_pending <= 1'b1;
            end else if (sdp_load_done) begin
                sdp_load_pending <= 1'b0;
            end
            sdp_fire    <= commit_sdp;
            sdp_load_we <= sdp_fire;
        end
    end

    assign sdp_load_index  = head_field[4:0];
    assign sdp_load_desc   = {head_field[13], 3'b000, head_field[12], 1'b0, head_field[10:8]};
    assign sdp_load_header = sdp_header;
    assign sdp_load_data   = {stage[3], stage[2], stage[1], stage[0]};

    // topology writes, two words for the GUID and four for a port record
    logic topo_last;

    assign topo_last  = topo_index == final_index[1:0];
    assign topo_valid = topo_active;
    assign topo_word  = {topo_index == 2'd0, topo_last, head_field[3:0], topo_index, stage[topo_index]};

    always_ff @(posedge clk) begin
        if (rst_l) begin
            topo_active <= 1'b0;
        end else if (commit_topo) begin
            topo_active <= 1'b1;
        end else if (topo_ready && topo_last) begin
            topo_active <= 1'b0;
        end
    end

    always_ff @(posedge clk) begin
        if (commit_topo) begin
            topo_index <= 2'd0;
        end else if (topo_active && topo_ready) begin
            topo_index <= topo_index + 2'd1;
        end
    end

    // error flags and counts
    logic clear_errors;

    assign clear_errors = commit_write && head_field[11:0] == ADDR_ERRORS;

    always_ff @(posedge clk) begin
        if (rst_l) begin
            error_malformed    <= 1'b0;
            error_length       <= 1'b0;
            error_load_refused <= 1'b0;
        end else begin
            error_malformed    <= event_malformed | (error_malformed & ~(clear_errors & beat_data[0]));
            error_length       <= event_length | (error_length & ~(clear_errors & beat_data[1]));
            error_load_refused <= event_refused | (error_load_refused & ~(clear_errors & beat_data[3]));
        end
    end

    always_ff @(posedge clk) begin
        if (rst_l) begin
            malformed_count    <= 16'd0;
            length_count       <= 16'd0;
            load_refused_count <= 16'd0;
        end else begin
            if (event_malformed && malformed_count != 16'hFFFF) begin
                malformed_count <= malformed_count + 16'd1;
            end
            if (event_length && length_count != 16'hFFFF) begin
                length_count <= length_count + 16'd1;
            end
            if (event_refused && load_refused_count != 16'hFFFF) begin
                load_refused_count <= load_refused_count + 16'd1;
            end
        end
    end

    // activity
    // Nothing changes here without a popped beat, so busy is the OR of
    // every pending flag and the pop itself.
    always_ff @(posedge clk) begin
        if (rst_l) begin
            busy <= 1'b0;
        end else begin
            busy <= in_pop | beat_valid | state != S_HEAD | reg_wr | bus_hold != 2'd0 | rsp_valid
                  | tile_load_active != '0 | tile_we | table_we | sdp_load_pending | sdp_load_we
                  | topo_active;
        end
    end

    // metal revision, one tie pair a bit
    logic [7:0] metal_revision;

    for (genvar b = 0; b < 8; b++) begin : g_revision
        mstg_revision_bit #(.VALUE(METAL_REVISION[b])) u_bit (
            .level (metal_revision[b])
        );
    end

    // own read data
    always_comb begin
        case (reg_addr)
            ADDR_ID:               cfg_rdata = ID_VALUE;
            ADDR_ERRORS:           cfg_rdata = {28'd0, error_load_refused, 1'b0, error_length, error_malformed};
            ADDR_MALFORMED_COUNT:  cfg_rdata = {16'd0, malformed_count};
            ADDR_LENGTH_ERR_COUNT: cfg_rdata = {16'd0, length_count};
            ADDR_LOAD_REFUSED:     cfg_rdata = {16'd0, load_refused_count};
            ADDR_REVISION:         cfg_rdata = {16'd0, BASE_REVISION, metal_revision};
            ADDR_SB_COUNT0:        cfg_rdata = sb_count[31:0];
            ADDR_SB_COUNT1:        cfg_rdata = {24'd0, sb_count[39:32]};
            default:               cfg_rdata = 32'd0;
        endcase
    end

endmodule
