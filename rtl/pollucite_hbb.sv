// Pollucite-HBB: HyperBus to DDR3 translating buffer
module pollucite_hbb
  import phb_pkg::*;
#(
  parameter int PREFETCH_LINES = 48
) (
  input  logic        hb_ck,
  input  logic        hb_rst_n,
  input  logic        hb_cs_n,
  input  logic [15:0] hb_dq_in,
  input  logic [1:0]  hb_rwds_in,
  output logic [15:0] hb_dq_out,
  output logic        hb_dq_oe,
  output logic [1:0]  hb_rwds_out,
  output logic        hb_rwds_oe,
  input  logic        dfi_fast,
  input  logic        dfi_slow,
  input  logic        dfi_rst_n,
  output logic [12:0] dfi_address_p0,
  output logic [12:0] dfi_address_p1,
  output logic [2:0]  dfi_bank_p0,
  output logic [2:0]  dfi_bank_p1,
  output logic        dfi_ras_n_p0,
  output logic        dfi_ras_n_p1,
  output logic        dfi_cas_n_p0,
  output logic        dfi_cas_n_p1,
  output logic        dfi_we_n_p0,
  output logic        dfi_we_n_p1,
  output logic        dfi_cs_n_p0,
  output logic        dfi_cs_n_p1,
  output logic        dfi_cke_p0,
  output logic        dfi_cke_p1,
  output logic        dfi_odt_p0,
  output logic        dfi_odt_p1,
  output logic        dfi_reset_n_p0,
  output logic        dfi_reset_n_p1,
  output logic        dfi_wrdata_en_p0,
  output logic        dfi_wrdata_en_p1,
  output logic [31:0] dfi_wrdata_p0,
  output logic [31:0] dfi_wrdata_p1,
  output logic [3:0]  dfi_wrdata_mask_p0,
  output logic [3:0]  dfi_wrdata_mask_p1,
  output logic        dfi_rddata_en_p0,
  output logic        dfi_rddata_en_p1,
  input  logic [31:0] dfi_rddata_p0,
  input  logic [31:0] dfi_rddata_p1,
  input  logic        dfi_rddata_valid_p0,
  input  logic        dfi_rddata_valid_p1,
  output logic        dfi_init_start,
  input  logic        dfi_init_complete,
  output logic [4:0]  dfi_frequency,
  input  logic        ring_ck,
  input  logic        ring_rst_n,
  input  logic        ring_in,
  input  logic        ring_shift,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        scan_ck,
  input  logic        scan_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // clocks and resets
  logic hb_clk_free;
  logic hb_clk_fe;
  logic core_clk;
  logic core_clk_fifo;
  logic core_clk_pb;
  logic core_clk_wcb;
  logic core_clk_sched;
  logic ring_clk;
  logic hb_rst_sync_n;
  logic hb_link_rst_n;
  logic core_rst_n;
  logic core_link_rst_n;
  logic ring_rst_sync_n;
  logic mux_fast_active;
  logic mux_slow_active;
  logic core_work;

  // front end
  logic hb_gate_enable;
  logic host_active;
  logic host_active_sync;
  logic write_overflow;

  // crossing FIFOs
  logic              cmd_push;
  logic [CMD_W-1:0]  cmd_push_data;
  logic              cmd_full;
  logic              cmd_pop;
  logic [CMD_W-1:0]  cmd_head;
  logic              cmd_empty;
  logic              wdata_push;
  logic [WDAT_W-1:0] wdata_push_data;
  logic              wdata_full;
  logic              wdata_pop;
  logic [WDAT_W-1:0] wdata_head;
  logic              wdata_empty;
  logic              rret_push;
  logic [RRET_W-1:0] rret_data;
  logic              rret_full;
  logic [3:0]        rret_count;
  logic              rret_pop;
  logic [RRET_W-1:0] rret_head;
  logic              rret_empty;

  // dispatch to the buffers
  logic                   rd_start;
  logic [HA_W-1:0]        rd_addr;
  logic                   rd_linear;
  logic [1:0]             rd_burst_len;
  logic [TAG_W-1:0]       rd_tag;
  logic                   rd_stop;
  logic                   rd_busy;
  logic                   inv_valid;
  logic [LINE_W-1:0]      inv_line;
  logic                   wr_valid;
  logic [WORD_ADDR_W-1:0] wr_addr;
  logic [7:0]             wr_be;
  logic [63:0]            wr_data;
  logic                   wr_ready;
  logic                   dispatch_busy;
  logic                   host_abort;

  // buffers to the scheduler
  logic                     flush_req;
  logic [LINE_W-1:0]        flush_line;
  logic                     flush_done;
  logic                     fill_req_valid;
  logic [LINE_W-1:0]        fill_req_line;
  logic [2:0]               fill_req_sector;
  logic                     fill_req_ready;
  logic                     fill_wvalid;
  logic [3:0]               fill_wword;
  logic [63:0]              fill_wdata;
  logic                     fill_wlast;
  logic                     drain_valid;
  logic [SECTOR_ADDR_W-1:0] drain_addr;
  logic [127:0]             drain_data;
  logic [15:0]              drain_be;
  logic                     drain_ready;
  logic                     pb_busy;
  logic                     wcb_busy;

  // scheduler to the DFI datapath
  logic              dfi_cmd_valid;
  logic              dfi_cmd_ras_n;
  logic              dfi_cmd_cas_n;
  logic              dfi_cmd_we_n;
  logic [BANK_W-1:0] dfi_cmd_bank;
  logic [ROW_W-1:0]  dfi_cmd_address;
  logic              dfi_cmd_cke;
  logic              dfi_cmd_read;
  logic              dfi_cmd_write;
  logic [2:0]        dfi_cmd_sector;
  logic              dfi_cmd_last;
  logic [127:0]      dfi_cmd_wrdata;
  logic [15:0]       dfi_cmd_wrbe;
  logic              datapath_busy;

  // DRAM control
  logic       sched_hold;
  logic       sched_busy;
  logic       maint_req;
  logic [2:0] maint_op;
  logic       maint_ack;
  logic       wcb_drain_all;
  logic       wcb_drain_all_done;
  logic       sel_slow;
  logic       rate_slow;
  logic       rate_busy;
  logic       dram_ready;

  // configuration
  logic       ring_rate_slow;
  logic       boot_rate_slow;
  logic       clear_overflow;
  logic       config_get;
  logic       config_put;
  logic       config_pending;
  logic [2:0] config_hold;
  logic       config_valid;
  logic       config_rate_slow;
  logic       pd_enable;
  logic       prefetch_enable;

  phb_clocks u_clocks (
    .hb_ck(hb_ck),
    .hb_rst_n(hb_rst_n),
    .dfi_fast(dfi_fast),
    .dfi_slow(dfi_slow),
    .dfi_rst_n(dfi_rst_n),
    .ring_ck(ring_ck),
    .ring_rst_n(ring_rst_n),
    .scan_ck(scan_ck),
    .scan_mode(scan_mode),
    .scan_en(scan_en),
    .hb_gate_enable(hb_gate_enable),
    .host_active(host_active),
    .dispatch_busy(dispatch_busy),
    .pb_busy(pb_busy),
    .wcb_busy(wcb_busy),
    .sched_busy(sched_busy),
    .maint_req(maint_req),
    .ring_rate_slow(ring_rate_slow),
    .sel_slow(sel_slow),
    .boot_rate_slow(boot_rate_slow),
    .hb_clk_free(hb_clk_free),
    .hb_clk_fe(hb_clk_fe),
    .core_clk(core_clk),
    .core_clk_fifo(core_clk_fifo),
    .core_clk_pb(core_clk_pb),
    .core_clk_wcb(core_clk_wcb),
    .core_clk_sched(core_clk_sched),
    .ring_clk(ring_clk),
    .hb_rst_sync_n(hb_rst_sync_n),
    .hb_link_rst_n(hb_link_rst_n),
    .core_rst_n(core_rst_n),
    .core_link_rst_n(core_link_rst_n),
    .ring_rst_sync_n(ring_rst_sync_n),
    .mux_fast_active(mux_fast_active),
    .mux_slow_active(mux_slow_active),
    .core_work(core_work),
    .host_active_sync(host_active_sync)
  );

  // hb_ck domain
  phb_hyperbus_fe u_fe (
    .hb_clk_fe(hb_clk_fe),
    .hb_clk_free(hb_clk_free),
    .hb_rst_sync_n(hb_rst_sync_n),
    .hb_link_rst_n(hb_link_rst_n),
    .hb_cs_n(hb_cs_n),
    .hb_dq_in(hb_dq_in),
    .hb_rwds_in(hb_rwds_in),
    .hb_dq_out(hb_dq_out),
    .hb_dq_oe(hb_dq_oe),
    .hb_rwds_out(hb_rwds_out),
    .hb_rwds_oe(hb_rwds_oe),
    .hb_gate_enable(hb_gate_enable),
    .host_active(host_active),
    .cmd_push(cmd_push),
    .cmd_data(cmd_push_data),
    .cmd_full(cmd_full),
    .wdata_push(wdata_push),
    .wdata_data(wdata_push_data),
    .wdata_full(wdata_full),
    .rret_pop(rret_pop),
    .rret_data(rret_head),
    .rret_empty(rret_empty),
    .rate_slow(rate_slow),
    .rate_busy(rate_busy),
    .dram_ready(dram_ready),
    .clear_overflow(clear_overflow),
    .write_overflow(write_overflow)
  );

  // crossing FIFOs
  phb_async_fifo #(
    .WIDTH(CMD_W),
    .DEPTH(4),
    .REGISTERED_HEAD(1'b1)
  ) u_cmd_fifo (
    .wclk(hb_clk_fe),
    .wsync_clk(hb_clk_free),
    .wrst_n(hb_link_rst_n),
    .w_push(cmd_push),
    .w_data(cmd_push_data),
    .w_full(cmd_full),
    .w_count(),
    .rclk(core_clk_fifo),
    .rsync_clk(core_clk_fifo),
    .rrst_n(core_link_rst_n),
    .r_pop(cmd_pop),
    .r_data(cmd_head),
    .r_empty(cmd_empty)
  );

  phb_async_fifo #(
    .WIDTH(WDAT_W),
    .DEPTH(16),
    .REGISTERED_HEAD(1'b1)
  ) u_wdat_fifo (
    .wclk(hb_clk_fe),
    .wsync_clk(hb_clk_free),
    .wrst_n(hb_link_rst_n),
    .w_push(wdata_push),
    .w_data(wdata_push_data),
    .w_full(wdata_full),
    .w_count(),
    .rclk(core_clk_fifo),
    .rsync_clk(core_clk_fifo),
    .rrst_n(core_link_rst_n),
    .r_pop(wdata_pop),
    .r_data(wdata_head),
    .r_empty(wdata_empty)
  );

  phb_async_fifo #(
    .WIDTH(RRET_W),
    .DEPTH(8)
  ) u_rret_fifo (
    .wclk(core_clk_fifo),
    .wsync_clk(core_clk_fifo),
    .wrst_n(core_link_rst_n),
    .w_push(rret_push),
    .w_data(rret_data),
    .w_full(rret_full),
    .w_count(rret_count),
    .rclk(hb_clk_fe),
    .rsync_clk(hb_clk_free),
    .rrst_n(hb_link_rst_n),
    .r_pop(rret_pop),
    .r_data(rret_head),
    .r_empty(rret_empty)
  );

  // core units
  phb_dispatch u_dispatch (
    .clk(core_clk_fifo),
    .rst_n(core_link_rst_n),
    .cmd_empty(cmd_empty),
    .cmd_data(cmd_head),
    .cmd_pop(cmd_pop),
    .wdata_empty(wdata_empty),
    .wdata_data(wdata_head),
    .wdata_pop(wdata_pop),
    .rd_start(rd_start),
    .rd_addr(rd_addr),
    .rd_linear(rd_linear),
    .rd_burst_len(rd_burst_len),
    .rd_tag(rd_tag),
    .rd_stop(rd_stop),
    .rd_busy(rd_busy),
    .inv_valid(inv_valid),
    .inv_line(inv_line),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_be(wr_be),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .host_active(host_active_sync),
    .dispatch_busy(dispatch_busy)
  );

  // The prefetch buffer stops streaming while the host side is in reset.
  assign host_abort = !core_link_rst_n;

  phb_prefetch_buffer #(
    .PREFETCH_LINES(PREFETCH_LINES)
  ) u_pb (
    .clk(core_clk_pb),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .prefetch_enable(prefetch_enable),
    .host_abort(host_abort),
    .rd_start(rd_start),
    .rd_addr(rd_addr),
    .rd_linear(rd_linear),
    .rd_burst_len(rd_burst_len),
    .rd_tag(rd_tag),
    .rd_stop(rd_stop),
    .rd_busy(rd_busy),
    .inv_valid(inv_valid),
    .inv_line(inv_line),
    .flush_req(flush_req),
    .flush_line(flush_line),
    .flush_done(flush_done),
    .fill_req_valid(fill_req_valid),
    .fill_req_line(fill_req_line),
    .fill_req_sector(fill_req_sector),
    .fill_req_ready(fill_req_ready),
    .fill_wvalid(fill_wvalid),
    .fill_wword(fill_wword),
    .fill_wdata(fill_wdata),
    .fill_wlast(fill_wlast),
    .rret_push(rret_push),
    .rret_data(rret_data),
    .rret_full(rret_full),
    .rret_count(rret_count),
    .pb_busy(pb_busy)
  );

  phb_write_buffer u_wcb (
    .clk(core_clk_wcb),
    .rst_n(core_rst_n),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_addr(wr_addr),
    .wr_be(wr_be),
    .wr_data(wr_data),
    .wr_ready(wr_ready),
    .flush_req(flush_req),
    .flush_line(flush_line),
    .flush_done(flush_done),
    .drain_valid(drain_valid),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .drain_be(drain_be),
    .drain_ready(drain_ready),
    .wcb_drain_all(wcb_drain_all),
    .wcb_drain_all_done(wcb_drain_all_done),
    .wcb_busy(wcb_busy)
  );

  phb_scheduler u_sched (
    .clk(core_clk_sched),
    .rst_n(core_rst_n),
    .fill_req_valid(fill_req_valid),
    .fill_req_line(fill_req_line),
    .fill_req_sector(fill_req_sector),
    .fill_req_ready(fill_req_ready),
    .drain_valid(drain_valid),
    .drain_addr(drain_addr),
    .drain_data(drain_data),
    .drain_be(drain_be),
    .drain_ready(drain_ready),
    .maint_req(maint_req),
    .maint_op(maint_op),
    .maint_ack(maint_ack),
    .sched_hold(sched_hold),
    .sched_busy(sched_busy),
    .cmd_valid(dfi_cmd_valid),
    .cmd_ras_n(dfi_cmd_ras_n),
    .cmd_cas_n(dfi_cmd_cas_n),
    .cmd_we_n(dfi_cmd_we_n),
    .cmd_bank(dfi_cmd_bank),
    .cmd_address(dfi_cmd_address),
    .cmd_cke(dfi_cmd_cke),
    .cmd_read(dfi_cmd_read),
    .cmd_write(dfi_cmd_write),
    .cmd_sector(dfi_cmd_sector),
    .cmd_last(dfi_cmd_last),
    .cmd_wrdata(dfi_cmd_wrdata),
    .cmd_wrbe(dfi_cmd_wrbe),
    .datapath_busy(datapath_busy)
  );

  phb_dfi_datapath u_dfi (
    .clk(core_clk_sched),
    .rst_n(core_rst_n),
    .cmd_valid(dfi_cmd_valid),
    .cmd_ras_n(dfi_cmd_ras_n),
    .cmd_cas_n(dfi_cmd_cas_n),
    .cmd_we_n(dfi_cmd_we_n),
    .cmd_bank(dfi_cmd_bank),
    .cmd_address(dfi_cmd_address),
    .cmd_cke(dfi_cmd_cke),
    .cmd_read(dfi_cmd_read),
    .cmd_write(dfi_cmd_write),
    .cmd_sector(dfi_cmd_sector),
    .cmd_last(dfi_cmd_last),
    .cmd_wrdata(dfi_cmd_wrdata),
    .cmd_wrbe(dfi_cmd_wrbe),
    .datapath_busy(datapath_busy),
    .fill_wvalid(fill_wvalid),
    .fill_wword(fill_wword),
    .fill_wdata(fill_wdata),
    .fill_wlast(fill_wlast),
    .dfi_address_p0(dfi_address_p0),
    .dfi_address_p1(dfi_address_p1),
    .dfi_bank_p0(dfi_bank_p0),
    .dfi_bank_p1(dfi_bank_p1),
    .dfi_ras_n_p0(dfi_ras_n_p0),
    .dfi_ras_n_p1(dfi_ras_n_p1),
    .dfi_cas_n_p0(dfi_cas_n_p0),
    .dfi_cas_n_p1(dfi_cas_n_p1),
    .dfi_we_n_p0(dfi_we_n_p0),
    .dfi_we_n_p1(dfi_we_n_p1),
    .dfi_cs_n_p0(dfi_cs_n_p0),
    .dfi_cs_n_p1(dfi_cs_n_p1),
    .dfi_cke_p0(dfi_cke_p0),
    .dfi_cke_p1(dfi_cke_p1),
    .dfi_odt_p0(dfi_odt_p0),
    .dfi_odt_p1(dfi_odt_p1),
    .dfi_reset_n_p0(dfi_reset_n_p0),
    .dfi_reset_n_p1(dfi_reset_n_p1),
    .dfi_wrdata_en_p0(dfi_wrdata_en_p0),
    .dfi_wrdata_en_p1(dfi_wrdata_en_p1),
    .dfi_wrdata_p0(dfi_wrdata_p0),
    .dfi_wrdata_p1(dfi_wrdata_p1),
    .dfi_wrdata_mask_p0(dfi_wrdata_mask_p0),
    .dfi_wrdata_mask_p1(dfi_wrdata_mask_p1),
    .dfi_rddata_en_p0(dfi_rddata_en_p0),
    .dfi_rddata_en_p1(dfi_rddata_en_p1),
    .dfi_rddata_p0(dfi_rddata_p0),
    .dfi_rddata_p1(dfi_rddata_p1),
    .dfi_rddata_valid_p0(dfi_rddata_valid_p0),
    .dfi_rddata_valid_p1(dfi_rddata_valid_p1)
  );

  // always-on core branch
  // The rate register follows the ring's rate bit during core reset, as the mux select does.
  phb_dram_control u_dram_ctl (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .boot_rate_slow(boot_rate_slow),
    .config_valid(config_valid),
    .config_rate_slow(config_rate_slow),
    .config_pd_enable(pd_enable),
    .core_work(core_work),
    .sched_busy(sched_busy),
    .sched_hold(sched_hold),
    .maint_req(maint_req),
    .maint_op(maint_op),
    .maint_ack(maint_ack),
    .wcb_drain_all(wcb_drain_all),
    .wcb_drain_all_done(wcb_drain_all_done),
    .dfi_init_start(dfi_init_start),
    .dfi_init_complete(dfi_init_complete),
    .dfi_frequency(dfi_frequency),
    .sel_slow(sel_slow),
    .mux_fast_active(mux_fast_active),
    .mux_slow_active(mux_slow_active),
    .rate_slow(rate_slow),
    .rate_busy(rate_busy),
    .dram_ready(dram_ready)
  );

  phb_config_shadow u_cfg (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .config_put(config_put),
    .config_pending(config_pending),
    .config_hold(config_hold),
    .config_get(config_get),
    .config_valid(config_valid),
    .config_rate_slow(config_rate_slow),
    .pd_enable(pd_enable),
    .prefetch_enable(prefetch_enable)
  );

  // ring_ck domain
  phb_register_ring u_ring (
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_sync_n),
    .ring_in(ring_in),
    .ring_shift(ring_shift),
    .ring_update(ring_update),
    .ring_out(ring_out),
    .status_rate_slow(rate_slow),
    .status_rate_busy(rate_busy),
    .status_write_overflow(write_overflow),
    .status_dram_ready(dram_ready),
    .ring_rate_slow(ring_rate_slow),
    .clear_overflow(clear_overflow),
    .config_get(config_get),
    .config_put(config_put),
    .config_pending(config_pending),
    .config_hold(config_hold)
  );

  // scan chains are stitched in the flow
  logic [7:0] unused_scan_in;

  assign unused_scan_in = scan_in;
  assign scan_out = 8'h00;

endmodule
