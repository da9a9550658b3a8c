// Bingley-MSTG multi-stream source engine, top level

module mstg #(
    parameter int         STREAMS        = 4,
    parameter logic [7:0] METAL_REVISION = 8'h00
) (
    // clocks and resets
    input  logic        lclk,
    input  logic        lclk_rst_n,
    input  logic        hclk,
    input  logic        hclk_rst_n,
    input  logic        auxclk,
    input  logic        auxclk_rst_n,

    // PHY interface
    output logic [63:0] phy_tx_data,
    output logic        phy_tx_valid,
    output logic        phy_tx_first,
    output logic [3:0]  phy_lane_en,
    input  logic        phy_blk_start,

    // host port
    input  logic [63:0] host_tdata,
    input  logic [7:0]  host_tkeep,
    input  logic        host_tlast,
    input  logic        host_tvalid,
    output logic        host_tready,
    output logic [63:0] host_rsp_tdata,
    output logic        host_rsp_tlast,
    output logic        host_rsp_tvalid,
    input  logic        host_rsp_tready,

    // AUX port
    input  logic [7:0]  aux_rx_data,
    input  logic        aux_rx_valid,
    input  logic        aux_rx_last,
    output logic [7:0]  aux_tx_data,
    output logic        aux_tx_valid,
    output logic        aux_tx_last,
    input  logic        aux_tx_ready,

    // scan
    input  logic        scan_en,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // Chains are stitched after placement, so the RTL only reserves the pins.
    assign scan_out = 8'h00;

    // reset synchronizers
    logic rst_l;
    logic rst_l_h;
    logic rst_l_a;
    logic rst_h;
    logic rst_h_l;
    logic rst_a;
    logic rst_a_l;

    mstg_reset_sync u_lrst_lclk (.clk(lclk),   .rst_n_in(lclk_rst_n),   .rst_out(rst_l));
    mstg_reset_sync u_lrst_hclk (.clk(hclk),   .rst_n_in(lclk_rst_n),   .rst_out(rst_l_h));
    mstg_reset_sync u_lrst_aux  (.clk(auxclk), .rst_n_in(lclk_rst_n),   .rst_out(rst_l_a));
    mstg_reset_sync u_hrst_hclk (.clk(hclk),   .rst_n_in(hclk_rst_n),   .rst_out(rst_h));
    mstg_reset_sync u_hrst_lclk (.clk(lclk),   .rst_n_in(hclk_rst_n),   .rst_out(rst_h_l));
    mstg_reset_sync u_arst_aux  (.clk(auxclk), .rst_n_in(auxclk_rst_n), .rst_out(rst_a));
    mstg_reset_sync u_arst_lclk (.clk(lclk),   .rst_n_in(auxclk_rst_n), .rst_out(rst_a_l));

    // crossing half resets
    logic fifo_rst_h;
    logic fifo_rst_l;
    logic shake_rst_l;
    logic shake_rst_a;

    assign fifo_rst_h  = rst_h | rst_l_h;
    assign fifo_rst_l  = rst_l | rst_h_l;
    assign shake_rst_l = rst_l | rst_a_l;
    assign shake_rst_a = rst_a | rst_l_a;

    // gated clocks
    logic               clk_load;
    logic               clk_sdp;
    logic [STREAMS-1:0] clk_stream;

    // register bus
    logic        reg_wr;
    logic [11:0] reg_addr;
    logic [31:0] reg_wdata;
    logic [31:0] reg_rdata;

    logic [31:0]              cfg_rdata;
    logic [31:0]              gate_rdata;
    logic [31:0]              mux_rdata;
    logic [31:0]              sdp_rdata;
    logic [STREAMS-1:0][31:0] stream_rdata;

    // host ingress
    logic        in_wvalid;
    logic [72:0] in_wdata;
    logic        in_wfull;
    logic        in_valid;
    logic [72:0] in_data;
    logic        in_pop;

    // host responses
    logic        rsp_valid;
    logic [63:0] rsp_data;
    logic        rsp_full;
    logic        rsp_rvalid;
    logic [63:0] rsp_rdata;
    logic        rsp_rpop;

    // topology writes
    logic        topo_valid;
    logic        topo_ready;
    logic [71:0] topo_word;
    logic        topo_hold;
    logic        topo_dvalid;
    logic [71:0] topo_ddata;

    // sideband counters
    logic        cnt_valid;
    logic        cnt_ready;
    logic [39:0] cnt_data;
    logic [39:0] sb_count;

    // configuration outputs
    logic                 cfg_busy;
    logic [STREAMS-1:0]   tile_load_active;
    logic                 tile_we;
    logic [7:0]           tile_addr;
    logic [63:0]          tile_wdata;
    logic                 table_we;
    logic [191:0]         table_data;
    logic                 sdp_load_we;
    logic [4:0]           sdp_load_index;
    logic [8:0]           sdp_load_desc;
    logic [31:0]          sdp_load_header;
    logic [255:0]         sdp_load_data;
    logic                 sdp_load_done;
    logic                 sdp_load_pending;

    // gate control outputs
    logic [STREAMS-1:0] run_next;
    logic [STREAMS-1:0] wr_take;
    logic               wr_take_sdp;
    logic [STREAMS-1:0] stream_on;

    // queues
    logic [STREAMS-1:0][7:0]  q_wptr;
    logic [STREAMS-1:0][7:0]  q_rptr;
    logic [STREAMS-1:0]       q_we;
    logic [STREAMS-1:0]       q_issue;
    logic [STREAMS-1:0][6:0]  q_raddr;
    logic [STREAMS-1:0]       q_ren;
    logic [STREAMS-1:0][63:0] q_rdata;
    logic [STREAMS-1:0][1:0]  q_tag;

    // link output
    logic        blk_start;
    logic [63:0] beat_data;
    logic        beat_valid;
    logic        beat_first;
    logic [3:0]  lanes;
    logic        sdp_gate_req;

    // SDP beats
    logic [STREAMS-1:0] sdp_vmark;
    logic               sdp_done;
    logic [2:0]         sdp_beat_index;
    logic               sdp_ready;
    logic [2:0]         sdp_stream;
    logic [63:0]        sdp_beat;
    logic [STREAMS-1:0] sdp_busy;
    logic [STREAMS-1:0] sdp_more;
    logic [STREAMS-1:0] sdp_armed;

    // host interface
    mstg_host_if u_host_if (
        .clk             (hclk),
        .rst_h           (rst_h),
        .rst_l_h         (rst_l_h),
        .host_tdata      (host_tdata),
        .host_tkeep      (host_tkeep),
        .host_tlast      (host_tlast),
        .host_tvalid     (host_tvalid),
        .host_tready     (host_tready),
        .host_rsp_tdata  (host_rsp_tdata),
        .host_rsp_tlast  (host_rsp_tlast),
        .host_rsp_tvalid (host_rsp_tvalid),
        .host_rsp_tready (host_rsp_tready),
        .in_wvalid       (in_wvalid),
        .in_wdata        (in_wdata),
        .in_wfull        (in_wfull),
        .rsp_rvalid      (rsp_rvalid),
        .rsp_rdata       (rsp_rdata),
        .rsp_rpop        (rsp_rpop)
    );

    mstg_async_fifo #(.WIDTH(73), .DEPTH(16)) u_ingress_fifo (
        .wclk   (hclk),
        .wrst   (fifo_rst_h),
        .wvalid (in_wvalid),
        .wdata  (in_wdata),
        .wfull  (in_wfull),
        .rclk   (lclk),
        .rrst   (fifo_rst_l),
        .rvalid (in_valid),
        .rdata  (in_data),
        .rpop   (in_pop)
    );

    // The write half sits behind the tile-load gate with u_cfg, which writes
    // it only while busy, so its 512 storage flops count as gated.
    mstg_async_fifo #(.WIDTH(64), .DEPTH(8)) u_response_fifo (
        .wclk   (clk_load),
        .wrst   (fifo_rst_l),
        .wvalid (rsp_valid),
        .wdata  (rsp_data),
        .wfull  (rsp_full),
        .rclk   (hclk),
        .rrst   (fifo_rst_h),
        .rvalid (rsp_rvalid),
        .rdata  (rsp_rdata),
        .rpop   (rsp_rpop)
    );

    // topology and counter handshakes
    mstg_handshake #(.WIDTH(72)) u_topo_handshake (
        .sclk   (lclk),
        .srst   (shake_rst_l),
        .svalid (topo_valid),
        .sready (topo_ready),
        .sdata  (topo_word),
        .dclk   (auxclk),
        .drst   (shake_rst_a),
        .dhold  (topo_hold),
        .dvalid (topo_dvalid),
        .ddata  (topo_ddata)
    );

    mstg_handshake #(.WIDTH(40)) u_count_handshake (
        .sclk   (auxclk),
        .srst   (shake_rst_a),
        .svalid (cnt_valid),
        .sready (cnt_ready),
        .sdata  (cnt_data),
        .dclk   (lclk),
        .drst   (shake_rst_l),
        .dhold  (1'b0),
        /* verilator lint_off PINCONNECTEMPTY */
        .dvalid (),
        /* verilator lint_on PINCONNECTEMPTY */
        .ddata  (sb_count)
    );

    // configuration parser
    mstg_cfg #(.STREAMS(STREAMS), .METAL_REVISION(METAL_REVISION)) u_cfg (
        .clk              (clk_load),
        .rst_l            (rst_l),
        .rst_h_l          (rst_h_l),
        .in_valid         (in_valid),
        .in_data          (in_data),
        .in_pop           (in_pop),
        .rsp_valid        (rsp_valid),
        .rsp_data         (rsp_data),
        .rsp_full         (rsp_full),
        .busy             (cfg_busy),
        .reg_wr           (reg_wr),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .reg_rdata        (reg_rdata),
        .cfg_rdata        (cfg_rdata),
        .sb_count         (sb_count),
        .stream_on        (stream_on),
        .tile_load_active (tile_load_active),
        .tile_we          (tile_we),
        .tile_addr        (tile_addr),
        .tile_wdata       (tile_wdata),
        .table_we         (table_we),
        .table_data       (table_data),
        .sdp_load_we      (sdp_load_we),
        .sdp_load_index   (sdp_load_index),
        .sdp_load_desc    (sdp_load_desc),
        .sdp_load_header  (sdp_load_header),
        .sdp_load_data    (sdp_load_data),
        .sdp_load_done    (sdp_load_done),
        .sdp_load_pending (sdp_load_pending),
        .topo_valid       (topo_valid),
        .topo_ready       (topo_ready),
        .topo_word        (topo_word)
    );

    // gate control and regional clock gates
    mstg_gate_ctl #(.STREAMS(STREAMS)) u_gate_ctl (
        .clk              (lclk),
        .rst_l            (rst_l),
        .rst_h_l          (rst_h_l),
        .scan_en          (scan_en),
        .reg_wr           (reg_wr),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .q_wptr           (q_wptr),
        .q_rptr           (q_rptr),
        .q_we             (q_we),
        .q_issue          (q_issue),
        .tile_load_active (tile_load_active),
        .in_valid         (in_valid),
        .cfg_busy         (cfg_busy),
        .sdp_gate_req     (sdp_gate_req),
        .sdp_load_pending (sdp_load_pending),
        .clk_stream       (clk_stream),
        .clk_sdp          (clk_sdp),
        .clk_load         (clk_load),
        .run_next         (run_next),
        .wr_take          (wr_take),
        .wr_take_sdp      (wr_take_sdp),
        .stream_on        (stream_on),
        .reg_rdata        (gate_rdata)
    );

    // stream generators
    for (genvar s = 0; s < STREAMS; s++) begin : g_stream
        mstg_stream #(.INDEX(s)) u_stream (
            .clk        (clk_stream[s]),
            .rclk       (lclk),
            .rst_l      (rst_l),
            .scan_en    (scan_en),
            .run_next   (run_next[s]),
            .wr_take    (wr_take[s]),
            .reg_addr   (reg_addr),
            .reg_wdata  (reg_wdata),
            .tile_we    (tile_we),
            .tile_addr  (tile_addr),
            .tile_wdata (tile_wdata),
            .tile_sel   (tile_load_active[s]),
            .q_raddr    (q_raddr[s]),
            .q_ren      (q_ren[s]),
            .q_wptr     (q_wptr[s]),
            .q_we       (q_we[s]),
            .q_rdata    (q_rdata[s]),
            .q_tag      (q_tag[s]),
            .reg_rdata  (stream_rdata[s])
        );
    end

    // slot multiplexer and SDP inserter
    mstg_slot_mux #(.STREAMS(STREAMS)) u_slot_mux (
        .clk            (lclk),
        .rst_l          (rst_l),
        .blk_start      (blk_start),
        .q_wptr         (q_wptr),
        .q_rdata        (q_rdata),
        .q_tag          (q_tag),
        .q_raddr        (q_raddr),
        .q_ren          (q_ren),
        .q_rptr         (q_rptr),
        .q_issue        (q_issue),
        .reg_wr         (reg_wr),
        .reg_addr       (reg_addr),
        .reg_wdata      (reg_wdata),
        .table_we       (table_we),
        .table_data     (table_data),
        .sdp_gate_req   (sdp_gate_req),
        .sdp_vmark      (sdp_vmark),
        .sdp_done       (sdp_done),
        .sdp_beat_index (sdp_beat_index),
        .sdp_ready      (sdp_ready),
        .sdp_stream     (sdp_stream),
        .sdp_beat       (sdp_beat),
        .sdp_busy       (sdp_busy),
        .sdp_more       (sdp_more),
        .sdp_armed      (sdp_armed),
        .beat_data      (beat_data),
        .beat_valid     (beat_valid),
        .beat_first     (beat_first),
        .lanes          (lanes),
        .reg_rdata      (mux_rdata)
    );

    mstg_sdp #(.STREAMS(STREAMS)) u_sdp (
        .clk              (clk_sdp),
        .rst_l            (rst_l),
        .scan_en          (scan_en),
        .wr_take_sdp      (wr_take_sdp),
        .reg_addr         (reg_addr),
        .reg_wdata        (reg_wdata),
        .sdp_load_we      (sdp_load_we),
        .sdp_load_index   (sdp_load_index),
        .sdp_load_desc    (sdp_load_desc),
        .sdp_load_header  (sdp_load_header),
        .sdp_load_data    (sdp_load_data),
        .sdp_load_done    (sdp_load_done),
        .sdp_load_pending (sdp_load_pending),
        .sdp_vmark        (sdp_vmark),
        .sdp_done         (sdp_done),
        .sdp_beat_index   (sdp_beat_index),
        .sdp_ready        (sdp_ready),
        .sdp_stream       (sdp_stream),
        .sdp_beat         (sdp_beat),
        .sdp_busy         (sdp_busy),
        .sdp_more         (sdp_more),
        .sdp_armed        (sdp_armed),
        .reg_rdata        (sdp_rdata)
    );

    // PHY port register row
    mstg_phy_port u_phy_port (
        .clk           (lclk),
        .rst_l         (rst_l),
        .scan_en       (scan_en),
        .phy_blk_start (phy_blk_start),
        .blk_start     (blk_start),
        .beat_data     (beat_data),
        .beat_valid    (beat_valid),
        .beat_first    (beat_first),
        .lanes         (lanes),
        .phy_tx_data   (phy_tx_data),
        .phy_tx_valid  (phy_tx_valid),
        .phy_tx_first  (phy_tx_first),
        .phy_lane_en   (phy_lane_en)
    );

    // sideband responder
    mstg_sideband u_sideband (
        .clk          (auxclk),
        .rst_a        (rst_a),
        .rst_l_a      (rst_l_a),
        .aux_rx_data  (aux_rx_data),
        .aux_rx_valid (aux_rx_valid),
        .aux_rx_last  (aux_rx_last),
        .aux_tx_data  (aux_tx_data),
        .aux_tx_valid (aux_tx_valid),
        .aux_tx_last  (aux_tx_last),
        .aux_tx_ready (aux_tx_ready),
        .topo_dvalid  (topo_dvalid),
        .topo_ddata   (topo_ddata),
        .topo_hold    (topo_hold),
        .cnt_valid    (cnt_valid),
        .cnt_ready    (cnt_ready),
        .cnt_data     (cnt_data)
    );

    // register read data
    always_comb begin
        reg_rdata = cfg_rdata | gate_rdata | mux_rdata | sdp_rdata;
        for (int s = 0; s < STREAMS; s++) begin
            reg_rdata = reg_rdata | stream_rdata[s];
        end
    end

endmodule
