// Junglefowl-TE binner: the shared top around four binning slices.
// Records from the prim_ link are gathered into blocks of 16 and staged in two
// macros, while the coverage engine walks each record's tiles and the crossbar sends
// the hits to the slices. Closed blocks and the slices' queue words leave through
// the AXI4 write master; the registers sit on AXI4-Lite in the control domain.
module binner (
    input  wire         clk,
    input  wire         ctrl_clk,
    input  wire         rst_n,
    input  wire         ctrl_rst_n,

    // primitive link
    input  wire         prim_valid,
    output wire         prim_ready,
    input  wire         prim_end,
    input  wire [255:0] prim_data,

    // AXI4 write master
    output wire         m_axi_awvalid,
    input  wire         m_axi_awready,
    output wire [39:0]  m_axi_awaddr,
    output wire [7:0]   m_axi_awlen,
    output wire [2:0]   m_axi_awsize,
    output wire [1:0]   m_axi_awburst,
    output wire         m_axi_wvalid,
    input  wire         m_axi_wready,
    output wire [511:0] m_axi_wdata,
    output wire [63:0]  m_axi_wstrb,
    output wire         m_axi_wlast,
    input  wire         m_axi_bvalid,
    output wire         m_axi_bready,
    input  wire [1:0]   m_axi_bresp,

    // AXI4-Lite registers
    input  wire         s_axil_awvalid,
    output wire         s_axil_awready,
    input  wire [7:0]   s_axil_awaddr,
    input  wire         s_axil_wvalid,
    output wire         s_axil_wready,
    input  wire [31:0]  s_axil_wdata,
    input  wire [3:0]   s_axil_wstrb,
    output wire         s_axil_bvalid,
    input  wire         s_axil_bready,
    output wire [1:0]   s_axil_bresp,
    input  wire         s_axil_arvalid,
    output wire         s_axil_arready,
    input  wire [7:0]   s_axil_araddr,
    output wire         s_axil_rvalid,
    input  wire         s_axil_rready,
    output wire [31:0]  s_axil_rdata,
    output wire [1:0]   s_axil_rresp,
    output wire         irq,

    // test
    input  wire         scan_en,
    input  wire         test_mode,
    input  wire [15:0]  scan_in,
    output wire [15:0]  scan_out
);

    // Resets
    wire ctrl_domain_clk;
    wire core_rst_n;
    wire ctrl_rst_n_sync;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .rst_n_out (core_rst_n)
    );

    clock_mux u_ctrl_clock (
        .clk0    (ctrl_clk),
        .clk1    (clk),
        .select  (test_mode),
        .clk_out (ctrl_domain_clk)
    );

    reset_sync u_ctrl_reset (
        .clk       (ctrl_domain_clk),
        .rst_n_in  (ctrl_rst_n),
        .rst_n_out (ctrl_rst_n_sync)
    );

    // Valid outputs in reset
    // The AXI protocol wants every valid output low during reset, which can
    // be asserted at any time. The logic sees a reset only at the end of its
    // synchronizer, so these four valids are also gated by the reset pin.
    wire write_address_valid;
    wire write_data_valid;
    wire register_write_valid;
    wire register_read_valid;

    assign m_axi_awvalid = write_address_valid & rst_n;
    assign m_axi_wvalid = write_data_valid & rst_n;
    assign s_axil_bvalid = register_write_valid & ctrl_rst_n;
    assign s_axil_rvalid = register_read_valid & ctrl_rst_n;

    // one distribution register a slice
    reg [3:0] slice_rst_n;

    always @(posedge clk) begin
        slice_rst_n <= {4{core_rst_n}};
    end

    // Register block outputs
    wire         enable;
    wire [39:9]  config_block_base;
    wire [39:6]  config_chunk_base;
    wire [39:6]  config_head_base;
    wire [21:0]  config_pool_base;
    wire [21:0]  config_pool_limit;
    wire [3:0]   status_clear;
    wire         extend_valid;
    wire [21:0]  extend_value;

    // Core status
    wire         frame_done;
    wire         pool_empty;
    wire         write_error;
    wire         frame_active;
    wire         init_busy;
    wire         init_done;
    wire [21:0]  live_limit;
    wire [21:0]  pool_next;
    wire [31:0]  block_count;
    wire [39:6]  error_addr;
    wire [1:0]   error_resp;

    // Frame
    wire [39:9]  block_base;
    wire [39:6]  chunk_base;
    wire [39:6]  head_base;
    wire [21:0]  pool_base;
    wire [21:0]  pool_limit;
    wire         frame_running;
    wire         frame_startable;
    wire         frame_start;
    wire         frame_end;
    wire         flush_request;
    wire [1:0]   buffer_closed;
    wire [7:0]   slice_ok;
    wire [7:0]   slice_open;
    wire [1:0]   buffer_claim;
    wire         walk_done;
    wire [2:0]   walk_done_tag;
    wire         front_end_active;

    // Link and gatherer
    wire         accept;
    wire [3:0]   assign_slot;
    wire [2:0]   assign_tag;
    wire         assign_buffer;
    wire         assign_last;
    wire         gather_ready_none;
    wire         gather_ready_record;
    wire         pipe_ready_next;
    wire         link_take;
    wire         link_valid;
    wire         link_marker;
    wire         link_last;
    wire [3:0]   link_slot;
    wire [2:0]   link_tag;
    wire         link_buffer;
    wire [255:0] link_data;
    wire         pipe_active;

    // Coverage result
    wire         result_valid;
    wire         result_last;
    wire [5:0]   result_ty;
    wire [3:0]   result_q;
    wire [3:0]   result_hit;
    wire [3:0]   result_slot;
    wire [2:0]   result_tag;
    wire         result_buffer;

    // Close
    wire         close_next;
    wire [2:0]   close_next_tag;
    wire         close_next_buffer;
    wire         close;
    wire [2:0]   close_tag;
    wire [4:0]   close_records;

    // Tag table
    wire         tag_available;
    wire [2:0]   alloc_tag;
    wire         alloc;
    wire [39:9]  alloc_addr;
    wire         all_free;
    wire         block_ready;
    wire [2:0]   block_ready_tag;
    wire [4:0]   block_ready_records;
    wire [39:9]  block_ready_addr;
    wire [2:0]   lookup_tag;
    wire [39:9]  lookup_addr;
    wire         data_done;
    wire [2:0]   data_done_tag;
    wire         word_push;
    wire [2:0]   word_push_tag;
    wire         word_pop;
    wire [2:0]   word_pop_tag;
    wire [7:0]   held_tags;

    // Staging
    wire         stage_ce0;
    wire         stage_ce1;
    wire         stage_we;
    wire [5:0]   stage_addr;
    wire [255:0] stage_wdata0;
    wire [255:0] stage_wdata1;
    wire [511:0] stage_data;
    wire         stage_read;
    wire [5:0]   stage_read_addr;
    wire         stage_read_grant;

    // Queue and master
    wire         push_valid;
    wire [63:0]  push_data;
    wire         push_ready;
    wire         pop_valid;
    wire [63:0]  pop_data;
    wire         pop_ready;
    wire         queue_empty;
    wire         master_idle;
    wire         write_error_set;
    wire [39:6]  error_addr_set;
    wire [1:0]   error_resp_set;
    wire         pool_empty_set;

    // Slices, packed {s3, s2, s1, s0}
    wire [3:0]   upd_valid;
    wire [39:0]  upd_index;
    wire [15:0]  upd_slot;
    wire [3:0]   upd_buffer;
    wire [3:0]   cmd_valid;
    wire [7:0]   cmd_op;
    wire [3:0]   cmd_buffer;
    wire [11:0]  cmd_tag;
    wire [7:0]   slice_buffer_free;
    wire [7:0]   slice_buffer_open;
    wire [3:0]   slice_busy;
    wire [3:0]   chunk_req;
    wire [3:0]   chunk_gnt;
    wire [87:0]  chunk_gnt_index;
    wire [3:0]   word_valid;
    wire [255:0] word_data;
    wire [3:0]   word_ready;

    // Register block (control domain)
    reg_block u_reg_block (
        .clk            (ctrl_domain_clk),
        .rst_n          (ctrl_rst_n_sync),
        .s_axil_awvalid (s_axil_awvalid),
        .s_axil_awready (s_axil_awready),
        .s_axil_awaddr  (s_axil_awaddr),
        .s_axil_wvalid  (s_axil_wvalid),
        .s_axil_wready  (s_axil_wready),
        .s_axil_wdata   (s_axil_wdata),
        .s_axil_wstrb   (s_axil_wstrb),
        .s_axil_bvalid  (register_write_valid),
        .s_axil_bready  (s_axil_bready),
        .s_axil_bresp   (s_axil_bresp),
        .s_axil_arvalid (s_axil_arvalid),
        .s_axil_arready (s_axil_arready),
        .s_axil_araddr  (s_axil_araddr),
        .s_axil_rvalid  (register_read_valid),
        .s_axil_rready  (s_axil_rready),
        .s_axil_rdata   (s_axil_rdata),
        .s_axil_rresp   (s_axil_rresp),
        .irq            (irq),
        .frame_done     (frame_done),
        .pool_empty     (pool_empty),
        .write_error    (write_error),
        .frame_active   (frame_active),
        .init_busy      (init_busy),
        .init_done      (init_done),
        .live_limit     (live_limit),
        .pool_next      (pool_next),
        .block_count    (block_count),
        .error_addr     (error_addr),
        .error_resp     (error_resp),
        .enable         (enable),
        .block_base     (config_block_base),
        .chunk_base     (config_chunk_base),
        .head_base      (config_head_base),
        .pool_base      (config_pool_base),
        .pool_limit     (config_pool_limit),
        .status_clear   (status_clear),
        .extend_valid   (extend_valid),
        .extend_value   (extend_value)
    );

    // Frame control
    frame_control u_frame_control (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .enable            (enable),
        .config_block_base (config_block_base),
        .config_chunk_base (config_chunk_base),
        .config_head_base  (config_head_base),
        .config_pool_base  (config_pool_base),
        .config_pool_limit (config_pool_limit),
        .block_base        (block_base),
        .chunk_base        (chunk_base),
        .head_base         (head_base),
        .pool_base         (pool_base),
        .pool_limit        (pool_limit),
        .prim_valid        (prim_valid),
        .link_valid        (link_valid),
        .link_marker       (link_marker),
        .frame_running     (frame_running),
        .frame_startable   (frame_startable),
        .frame_start       (frame_start),
        .frame_end         (frame_end),
        .flush_request     (flush_request),
        .slice_buffer_free (slice_buffer_free),
        .slice_buffer_open (slice_buffer_open),
        .slice_busy        (slice_busy),
        .close_next        (close_next),
        .close_next_tag    (close_next_tag),
        .close_next_buffer (close_next_buffer),
        .buffer_closed     (buffer_closed),
        .slice_ok          (slice_ok),
        .slice_open        (slice_open),
        .buffer_claim      (buffer_claim),
        .walk_done         (walk_done),
        .walk_done_tag     (walk_done_tag),
        .all_free          (all_free),
        .front_end_active  (front_end_active),
        .queue_empty       (queue_empty),
        .master_idle       (master_idle),
        .pool_empty_set    (pool_empty_set),
        .write_error_set   (write_error_set),
        .error_addr_set    (error_addr_set),
        .error_resp_set    (error_resp_set),
        .status_clear      (status_clear),
        .frame_done        (frame_done),
        .pool_empty        (pool_empty),
        .write_error       (write_error),
        .frame_active      (frame_active),
        .init_busy         (init_busy),
        .init_done         (init_done),
        .error_addr        (error_addr),
        .error_resp        (error_resp),
        .block_count       (block_count)
    );

    assign front_end_active = link_valid | pipe_active | close_next;

    // Front end
    input_link u_input_link (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .prim_valid          (prim_valid),
        .prim_end            (prim_end),
        .prim_data           (prim_data),
        .prim_ready          (prim_ready),
        .accept              (accept),
        .assign_slot         (assign_slot),
        .assign_tag          (assign_tag),
        .assign_buffer       (assign_buffer),
        .assign_last         (assign_last),
        .frame_running       (frame_running),
        .frame_startable     (frame_startable),
        .gather_ready_none   (gather_ready_none),
        .gather_ready_record (gather_ready_record),
        .pipe_ready_next     (pipe_ready_next),
        .link_take           (link_take),
        .link_valid          (link_valid),
        .link_marker         (link_marker),
        .link_last           (link_last),
        .link_slot           (link_slot),
        .link_tag            (link_tag),
        .link_buffer         (link_buffer),
        .link_data           (link_data)
    );

    block_gatherer u_block_gatherer (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .frame_start         (frame_start),
        .block_base          (block_base),
        .accept              (accept),
        .prim_end            (prim_end),
        .link_marker         (link_marker),
        .link_slot           (link_slot),
        .link_tag            (link_tag),
        .link_buffer         (link_buffer),
        .link_data           (link_data),
        .assign_slot         (assign_slot),
        .assign_tag          (assign_tag),
        .assign_buffer       (assign_buffer),
        .assign_last         (assign_last),
        .gather_ready_none   (gather_ready_none),
        .gather_ready_record (gather_ready_record),
        .tag_available       (tag_available),
        .alloc_tag           (alloc_tag),
        .alloc               (alloc),
        .alloc_addr          (alloc_addr),
        .stage_ce0           (stage_ce0),
        .stage_ce1           (stage_ce1),
        .stage_we            (stage_we),
        .stage_addr          (stage_addr),
        .stage_wdata0        (stage_wdata0),
        .stage_wdata1        (stage_wdata1),
        .stage_read          (stage_read),
        .stage_read_addr     (stage_read_addr),
        .stage_read_grant    (stage_read_grant)
    );

    coverage_engine u_coverage_engine (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .test_mode       (test_mode),
        .link_valid      (link_valid),
        .link_marker     (link_marker),
        .link_last       (link_last),
        .link_slot       (link_slot),
        .link_tag        (link_tag),
        .link_buffer     (link_buffer),
        .link_box        (link_data[23:0]),
        .link_edges      (link_data[223:32]),
        .link_take       (link_take),
        .pipe_ready_next (pipe_ready_next),
        .pipe_active     (pipe_active),
        .buffer_closed   (buffer_closed),
        .slice_ok        (slice_ok),
        .slice_open      (slice_open),
        .buffer_claim    (buffer_claim),
        .result_valid    (result_valid),
        .result_last     (result_last),
        .result_ty       (result_ty),
        .result_q        (result_q),
        .result_hit      (result_hit),
        .result_slot     (result_slot),
        .result_tag      (result_tag),
        .result_buffer   (result_buffer)
    );

    crossbar u_crossbar (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .result_valid  (result_valid),
        .result_ty     (result_ty),
        .result_q      (result_q),
        .result_hit    (result_hit),
        .result_slot   (result_slot),
        .result_buffer (result_buffer),
        .upd_valid     (upd_valid),
        .upd_index     (upd_index),
        .upd_slot      (upd_slot),
        .upd_buffer    (upd_buffer)
    );

    close_sequencer u_close_sequencer (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .result_last       (result_last),
        .result_slot       (result_slot),
        .result_tag        (result_tag),
        .result_buffer     (result_buffer),
        .start_request     (frame_start),
        .flush_request     (flush_request),
        .close_next        (close_next),
        .close_next_tag    (close_next_tag),
        .close_next_buffer (close_next_buffer),
        .cmd_valid         (cmd_valid),
        .cmd_op            (cmd_op),
        .cmd_buffer        (cmd_buffer),
        .cmd_tag           (cmd_tag),
        .close             (close),
        .close_tag         (close_tag),
        .close_records     (close_records)
    );

    // Staging macros: record 2k in bank 0, record 2k+1 in bank 1
    staging_ram u_staging0 (
        .clk   (clk),
        .ce    (stage_ce0),
        .we    (stage_we),
        .addr  (stage_addr),
        .wdata (stage_wdata0),
        .rdata (stage_data[255:0])
    );

    staging_ram u_staging1 (
        .clk   (clk),
        .ce    (stage_ce1),
        .we    (stage_we),
        .addr  (stage_addr),
        .wdata (stage_wdata1),
        .rdata (stage_data[511:256])
    );

    // Back end
    tag_table u_tag_table (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .alloc               (alloc),
        .alloc_addr          (alloc_addr),
        .alloc_tag           (alloc_tag),
        .tag_available       (tag_available),
        .close               (close),
        .close_tag           (close_tag),
        .close_records       (close_records),
        .walk_done           (walk_done),
        .walk_done_tag       (walk_done_tag),
        .data_done           (data_done),
        .data_done_tag       (data_done_tag),
        .word_push           (word_push),
        .word_push_tag       (word_push_tag),
        .word_pop            (word_pop),
        .word_pop_tag        (word_pop_tag),
        .held_tags           (held_tags),
        .lookup_tag          (lookup_tag),
        .lookup_addr         (lookup_addr),
        .all_free            (all_free),
        .block_ready         (block_ready),
        .block_ready_tag     (block_ready_tag),
        .block_ready_records (block_ready_records),
        .block_ready_addr    (block_ready_addr)
    );

    chunk_allocator u_chunk_allocator (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .frame_start     (frame_start),
        .frame_end       (frame_end),
        .pool_base       (pool_base),
        .pool_limit      (pool_limit),
        .extend_valid    (extend_valid),
        .extend_value    (extend_value),
        .chunk_req       (chunk_req),
        .chunk_gnt       (chunk_gnt),
        .chunk_gnt_index (chunk_gnt_index),
        .pool_empty_set  (pool_empty_set),
        .pool_next       (pool_next),
        .live_limit      (live_limit)
    );

    entry_merge u_entry_merge (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .word_valid    (word_valid),
        .word_data     (word_data),
        .word_ready    (word_ready),
        .push_valid    (push_valid),
        .push_data     (push_data),
        .push_ready    (push_ready),
        .word_push     (word_push),
        .word_push_tag (word_push_tag),
        .held_tags     (held_tags)
    );

    entry_queue u_entry_queue (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .push_valid (push_valid),
        .push_data  (push_data),
        .push_ready (push_ready),
        .pop_valid  (pop_valid),
        .pop_data   (pop_data),
        .pop_ready  (pop_ready),
        .empty      (queue_empty),
        .count      ()
    );

    axi_write_master u_axi_write_master (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .test_mode           (test_mode),
        .m_axi_awvalid       (write_address_valid),
        .m_axi_awready       (m_axi_awready),
        .m_axi_awaddr        (m_axi_awaddr),
        .m_axi_awlen         (m_axi_awlen),
        .m_axi_awsize        (m_axi_awsize),
        .m_axi_awburst       (m_axi_awburst),
        .m_axi_wvalid        (write_data_valid),
        .m_axi_wready        (m_axi_wready),
        .m_axi_wdata         (m_axi_wdata),
        .m_axi_wstrb         (m_axi_wstrb),
        .m_axi_wlast         (m_axi_wlast),
        .m_axi_bvalid        (m_axi_bvalid),
        .m_axi_bready        (m_axi_bready),
        .m_axi_bresp         (m_axi_bresp),
        .block_ready         (block_ready),
        .block_ready_tag     (block_ready_tag),
        .block_ready_records (block_ready_records),
        .block_ready_addr    (block_ready_addr),
        .stage_read          (stage_read),
        .stage_read_addr     (stage_read_addr),
        .stage_read_grant    (stage_read_grant),
        .stage_data          (stage_data),
        .lookup_tag          (lookup_tag),
        .lookup_addr         (lookup_addr),
        .data_done           (data_done),
        .data_done_tag       (data_done_tag),
        .pop_valid           (pop_valid),
        .pop_data            (pop_data),
        .pop_ready           (pop_ready),
        .word_pop            (word_pop),
        .word_pop_tag        (word_pop_tag),
        .chunk_base          (chunk_base),
        .head_base           (head_base),
        .outstanding         (),
        .idle                (master_idle),
        .write_error_set     (write_error_set),
        .error_addr_set      (error_addr_set),
        .error_resp_set      (error_resp_set)
    );

    // Slices
    bin_slice u_slice0 (
        .clk             (clk),
        .rst_n           (slice_rst_n[0]),
        .upd_valid       (upd_valid[0]),
        .upd_buffer      (upd_buffer[0]),
        .upd_index       (upd_index[9:0]),
        .upd_slot        (upd_slot[3:0]),
        .cmd_valid       (cmd_valid[0]),
        .cmd_op          (cmd_op[1:0]),
        .cmd_buffer      (cmd_buffer[0]),
        .cmd_tag         (cmd_tag[2:0]),
        .buffer_free     ({slice_buffer_open[1:0], slice_buffer_free[1:0]}),
        .busy            (slice_busy[0]),
        .chunk_req       (chunk_req[0]),
        .chunk_gnt       (chunk_gnt[0]),
        .chunk_gnt_index (chunk_gnt_index[21:0]),
        .word_valid      (word_valid[0]),
        .word_data       (word_data[63:0]),
        .word_ready      (word_ready[0]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[2:0]),
        .scan_out        (scan_out[2:0])
    );

    bin_slice u_slice1 (
        .clk             (clk),
        .rst_n           (slice_rst_n[1]),
        .upd_valid       (upd_valid[1]),
        .upd_buffer      (upd_buffer[1]),
        .upd_index       (upd_index[19:10]),
        .upd_slot        (upd_slot[7:4]),
        .cmd_valid       (cmd_valid[1]),
        .cmd_op          (cmd_op[3:2]),
        .cmd_buffer      (cmd_buffer[1]),
        .cmd_tag         (cmd_tag[5:3]),
        .buffer_free     ({slice_buffer_open[3:2], slice_buffer_free[3:2]}),
        .busy            (slice_busy[1]),
        .chunk_req       (chunk_req[1]),
        .chunk_gnt       (chunk_gnt[1]),
        .chunk_gnt_index (chunk_gnt_index[43:22]),
        .word_valid      (word_valid[1]),
        .word_data       (word_data[127:64]),
        .word_ready      (word_ready[1]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[5:3]),
        .scan_out        (scan_out[5:3])
    );

    bin_slice u_slice2 (
        .clk             (clk),
        .rst_n           (slice_rst_n[2]),
        .upd_valid       (upd_valid[2]),
        .upd_buffer      (upd_buffer[2]),
        .upd_index       (upd_index[29:20]),
        .upd_slot        (upd_slot[11:8]),
        .cmd_valid       (cmd_valid[2]),
        .cmd_op          (cmd_op[5:4]),
        .cmd_buffer      (cmd_buffer[2]),
        .cmd_tag         (cmd_tag[8:6]),
        .buffer_free     ({slice_buffer_open[5:4], slice_buffer_free[5:4]}),
        .busy            (slice_busy[2]),
        .chunk_req       (chunk_req[2]),
        .chunk_gnt       (chunk_gnt[2]),
        .chunk_gnt_index (chunk_gnt_index[65:44]),
        .word_valid      (word_valid[2]),
        .word_data       (word_data[191:128]),
        .word_ready      (word_ready[2]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[8:6]),
        .scan_out        (scan_out[8:6])
    );

    bin_slice u_slice3 (
        .clk             (clk),
        .rst_n           (slice_rst_n[3]),
        .upd_valid       (upd_valid[3]),
        .upd_buffer      (upd_buffer[3]),
        .upd_index       (upd_index[39:30]),
        .upd_slot        (upd_slot[15:12]),
        .cmd_valid       (cmd_valid[3]),
        .cmd_op          (cmd_op[7:6]),
        .cmd_buffer      (cmd_buffer[3]),
        .cmd_tag         (cmd_tag[11:9]),
        .buffer_free     ({slice_buffer_open[7:6], slice_buffer_free[7:6]}),
        .busy            (slice_busy[3]),
        .chunk_req       (chunk_req[3]),
        .chunk_gnt       (chunk_gnt[3]),
        .chunk_gnt_index (chunk_gnt_index[87:66]),
        .word_valid      (word_valid[3]),
        .word_data       (word_data[255:192]),
        .word_ready      (word_ready[3]),
        .scan_en         (scan_en),
        .test_mode       (test_mode),
        .scan_in         (scan_in[11:9]),
        .scan_out        (scan_out[11:9])
    );

    // The top's own chains are stitched in the layout
    assign scan_out[15:12] = 4'b0;

endmodule
