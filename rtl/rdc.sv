module rdc #(
  parameter int LANES = 4
) (
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,

  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  output logic [31:0] pix_data,
  output logic        pix_valid,
  input  logic        pix_ready,
  output logic        pix_frame_start,
  output logic        pix_stripe_end,

  output logic        stat_error,

  input  logic        test_tck,
  input  logic        test_tms,
  input  logic        test_tdi,
  output logic        test_tdo,
  input  logic        test_trst_n,
  input  logic        test_mode,
  input  logic        test_scan_en,
  input  logic        test_mbist,
  input  logic [7:0]  test_si,
  output logic [7:0]  test_so
);

  // reset synchronizers
  logic core_reset_n;
  logic fabric_reset_n;

  rdc_sync u_core_reset_sync (
    .clk(clk_core),
    .d(rst_core_n),
    .q(core_reset_n)
  );

  rdc_sync u_fabric_reset_sync (
    .clk(clk_fabric),
    .d(rst_fabric_n),
    .q(fabric_reset_n)
  );

  // scan chains are stitched by the flow behind a test_mode gate
  assign test_so = 8'b0;

  // memory BIST bus
  logic        bist_enable;
  logic        bist_write;
  logic        bist_read;
  logic [6:0]  bist_address;
  logic [63:0] bist_data;
  logic [63:0] bist_expect;
  logic        bist_clear;
  logic [11:0] bist_fail;

  // ingress to parser
  logic        word_valid;
  logic        word_ready;
  logic [63:0] word_data;
  logic        word_last;
  logic        flush;

  // configuration
  logic         virus;
  logic         config_open;
  logic         config_write;
  logic [1:0]   config_section;
  logic [1:0]   config_index;
  logic [63:0]  config_data;
  logic         frame_accept;
  logic         config_flush;
  logic         config_lost;
  logic         config_current;
  logic         config_opened;
  logic         config_complete;
  logic [39:0]  shift_set0;
  logic [39:0]  shift_set1;
  logic [159:0] offset_set0;
  logic [159:0] offset_set1;
  logic [255:0] channel_bank0;
  logic [255:0] channel_bank1;
  logic [255:0] channel_bank2;
  logic [1:0]   phase_bank0;
  logic [1:0]   phase_bank1;
  logic [1:0]   phase_bank2;
  logic         ceiling_bank0;
  logic         ceiling_bank1;
  logic         ceiling_bank2;
  logic [1:0]   stripe_bank;
  logic         stripe_bank_free;
  logic         stripe_open;
  logic         stripe_open_tag;
  logic         stripe_close;
  logic [1:0]   stripe_close_tag;

  // parser to band buffer
  logic stripe_request;
  logic stripe_grant;
  logic stripe_page;
  logic stripe_first;

  // parser to lanes
  logic [LANES-1:0] lane_busy;
  logic [LANES-1:0] dispatch_valid;
  logic [3:0]       dispatch_band;
  logic [2:0]       dispatch_index;
  logic [3:0]       dispatch_planes;
  logic [3:0]       dispatch_length;
  logic [3:0]       dispatch_shift;
  logic [15:0]      dispatch_offset;
  logic             dispatch_page;
  logic [LANES-1:0] load_valid;
  logic [63:0]      load_data;

  // lanes to band buffer
  logic [LANES-1:0]    lane_wr_valid;
  logic [LANES-1:0]    lane_wr_ready;
  logic [LANES-1:0]    lane_wr_page;
  logic [2*LANES-1:0]  lane_wr_bank;
  logic [7*LANES-1:0]  lane_wr_address;
  logic [4*LANES-1:0]  lane_wr_band;
  logic [64*LANES-1:0] lane_wr_data;

  // band buffer to lifting levels
  logic [1:0]   l1_page_ready;
  logic [3:0]   l1_page_tag;
  logic [1:0]   l1_page_first;
  logic         l1_page_done;
  logic         l1_page_done_page;
  logic         l1_read_valid;
  logic         l1_read_ready;
  logic         l1_read_page;
  logic [1:0]   l1_read_row;
  logic [4:0]   l1_read_column;
  logic [255:0] l1_read_data;

  logic [1:0]   l2_page_ready;
  logic [3:0]   l2_page_tag;
  logic [1:0]   l2_page_first;
  logic         l2_page_done;
  logic         l2_page_done_page;
  logic         l2_read_valid;
  logic         l2_read_ready;
  logic         l2_read_page;
  logic [1:0]   l2_read_row;
  logic [4:0]   l2_read_column;
  logic [255:0] l2_read_data;

  logic [1:0]   l3_page_ready;
  logic [3:0]   l3_page_tag;
  logic [1:0]   l3_page_first;
  logic         l3_page_done;
  logic         l3_page_done_page;
  logic         l3_read_valid;
  logic         l3_read_ready;
  logic         l3_read_page;
  logic [1:0]   l3_read_row;
  logic [4:0]   l3_read_column;
  logic [255:0] l3_read_data;

  // LL rows between levels
  logic        ll2_valid;
  logic        ll2_ready;
  logic [63:0] ll2_data;
  logic        ll1_valid;
  logic        ll1_ready;
  logic [63:0] ll1_data;

  // level 1 to VST
  logic        pixel_valid;
  logic        pixel_ready;
  logic [63:0] pixel_data;
  logic [2:0]  pixel_row;
  logic        pixel_first;
  logic        pixel_last;
  logic [1:0]  pixel_tag;

  // TAP to BIST
  logic        mbist_run;
  logic        mbist_done;
  logic        mbist_busy;
  logic [11:0] mbist_fail;

  // stream ingress
  rdc_ingress u_ingress (
    .clk_fabric(clk_fabric),
    .rst_fabric_n(fabric_reset_n),
    .clk_core(clk_core),
    .rst_core_n(core_reset_n),
    .test_scan_en(test_scan_en),
    .test_mbist(test_mbist),
    .virus(virus),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tready(s_axis_tready),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_last(word_last),
    .flush(flush),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[11])
  );

  // parser and configuration sets
  rdc_parser #(
    .LANES(LANES)
  ) u_parser (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_scan_en(test_scan_en),
    .virus(virus),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .word_last(word_last),
    .flush(flush),
    .config_open(config_open),
    .config_write(config_write),
    .config_section(config_section),
    .config_index(config_index),
    .config_data(config_data),
    .frame_accept(frame_accept),
    .config_flush(config_flush),
    .config_lost(config_lost),
    .config_current(config_current),
    .config_opened(config_opened),
    .config_complete(config_complete),
    .shift_set0(shift_set0),
    .shift_set1(shift_set1),
    .offset_set0(offset_set0),
    .offset_set1(offset_set1),
    .stripe_request(stripe_request),
    .stripe_grant(stripe_grant),
    .stripe_page(stripe_page),
    .stripe_first(stripe_first),
    .stripe_open(stripe_open),
    .stripe_open_tag(stripe_open_tag),
    .lane_busy(lane_busy),
    .dispatch_valid(dispatch_valid),
    .dispatch_band(dispatch_band),
    .dispatch_index(dispatch_index),
    .dispatch_planes(dispatch_planes),
    .dispatch_length(dispatch_length),
    .dispatch_shift(dispatch_shift),
    .dispatch_offset(dispatch_offset),
    .dispatch_page(dispatch_page),
    .load_valid(load_valid),
    .load_data(load_data),
    .stat_error(stat_error)
  );

  rdc_config u_config (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_scan_en(test_scan_en),
    .config_open(config_open),
    .config_write(config_write),
    .config_section(config_section),
    .config_index(config_index),
    .config_data(config_data),
    .frame_accept(frame_accept),
    .config_flush(config_flush),
    .config_lost(config_lost),
    .stripe_open(stripe_open),
    .stripe_open_tag(stripe_open_tag),
    .stripe_close(stripe_close),
    .stripe_close_tag(stripe_close_tag),
    .config_current(config_current),
    .config_opened(config_opened),
    .config_complete(config_complete),
    .shift_set0(shift_set0),
    .shift_set1(shift_set1),
    .offset_set0(offset_set0),
    .offset_set1(offset_set1),
    .stripe_bank(stripe_bank),
    .stripe_bank_free(stripe_bank_free),
    .channel_bank0(channel_bank0),
    .channel_bank1(channel_bank1),
    .channel_bank2(channel_bank2),
    .phase_bank0(phase_bank0),
    .phase_bank1(phase_bank1),
    .phase_bank2(phase_bank2),
    .ceiling_bank0(ceiling_bank0),
    .ceiling_bank1(ceiling_bank1),
    .ceiling_bank2(ceiling_bank2),
    .virus(virus)
  );

  // bit-plane lanes
  for (genvar lane = 0; lane < LANES; lane++) begin : lane_gen
    rdc_lane u_lane (
      .clk(clk_core),
      .rst_n(core_reset_n),
      .test_scan_en(test_scan_en),
      .virus(virus),
      .busy(lane_busy[lane]),
      .dispatch_valid(dispatch_valid[lane]),
      .dispatch_band(dispatch_band),
      .dispatch_index(dispatch_index),
      .dispatch_planes(dispatch_planes),
      .dispatch_length(dispatch_length),
      .dispatch_shift(dispatch_shift),
      .dispatch_offset(dispatch_offset),
      .dispatch_page(dispatch_page),
      .load_valid(load_valid[lane]),
      .load_data(load_data),
      .wr_valid(lane_wr_valid[lane]),
      .wr_ready(lane_wr_ready[lane]),
      .wr_page(lane_wr_page[lane]),
      .wr_bank(lane_wr_bank[2*lane +: 2]),
      .wr_address(lane_wr_address[7*lane +: 7]),
      .wr_band(lane_wr_band[4*lane +: 4]),
      .wr_data(lane_wr_data[64*lane +: 64])
    );
  end

  // band buffer
  rdc_bandbuf #(
    .LANES(LANES)
  ) u_bandbuf (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_scan_en(test_scan_en),
    .virus(virus),
    .lane_wr_valid(lane_wr_valid),
    .lane_wr_ready(lane_wr_ready),
    .lane_wr_page(lane_wr_page),
    .lane_wr_bank(lane_wr_bank),
    .lane_wr_address(lane_wr_address),
    .lane_wr_band(lane_wr_band),
    .lane_wr_data(lane_wr_data),
    .stripe_request(stripe_request),
    .stripe_grant(stripe_grant),
    .stripe_page(stripe_page),
    .stripe_bank(stripe_bank),
    .stripe_bank_free(stripe_bank_free),
    .stripe_first(stripe_first),
    .l1_page_ready(l1_page_ready),
    .l1_page_tag(l1_page_tag),
    .l1_page_first(l1_page_first),
    .l1_page_done(l1_page_done),
    .l1_page_done_page(l1_page_done_page),
    .l1_read_valid(l1_read_valid),
    .l1_read_ready(l1_read_ready),
    .l1_read_page(l1_read_page),
    .l1_read_row(l1_read_row),
    .l1_read_column(l1_read_column),
    .l1_read_data(l1_read_data),
    .l2_page_ready(l2_page_ready),
    .l2_page_tag(l2_page_tag),
    .l2_page_first(l2_page_first),
    .l2_page_done(l2_page_done),
    .l2_page_done_page(l2_page_done_page),
    .l2_read_valid(l2_read_valid),
    .l2_read_ready(l2_read_ready),
    .l2_read_page(l2_read_page),
    .l2_read_row(l2_read_row),
    .l2_read_column(l2_read_column),
    .l2_read_data(l2_read_data),
    .l3_page_ready(l3_page_ready),
    .l3_page_tag(l3_page_tag),
    .l3_page_first(l3_page_first),
    .l3_page_done(l3_page_done),
    .l3_page_done_page(l3_page_done_page),
    .l3_read_valid(l3_read_valid),
    .l3_read_ready(l3_read_ready),
    .l3_read_page(l3_read_page),
    .l3_read_row(l3_read_row),
    .l3_read_column(l3_read_column),
    .l3_read_data(l3_read_data),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[7:0])
  );

  // inverse lifting, level 3 first
  rdc_lift_level #(
    .LEVEL(3)
  ) u_lift_l3 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_scan_en(test_scan_en),
    .virus(virus),
    .page_ready(l3_page_ready),
    .page_tag(l3_page_tag),
    .page_first(l3_page_first),
    .page_done(l3_page_done),
    .page_done_page(l3_page_done_page),
    .read_valid(l3_read_valid),
    .read_ready(l3_read_ready),
    .read_page(l3_read_page),
    .read_row(l3_read_row),
    .read_column(l3_read_column),
    .read_data(l3_read_data),
    .ll_in_valid(1'b0),
    .ll_in_ready(),
    .ll_in_data(64'b0),
    .out_valid(ll2_valid),
    .out_ready(ll2_ready),
    .out_data(ll2_data),
    .out_row(),
    .out_first(),
    .out_last(),
    .out_tag(),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[10])
  );

  rdc_lift_level #(
    .LEVEL(2)
  ) u_lift_l2 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_scan_en(test_scan_en),
    .virus(virus),
    .page_ready(l2_page_ready),
    .page_tag(l2_page_tag),
    .page_first(l2_page_first),
    .page_done(l2_page_done),
    .page_done_page(l2_page_done_page),
    .read_valid(l2_read_valid),
    .read_ready(l2_read_ready),
    .read_page(l2_read_page),
    .read_row(l2_read_row),
    .read_column(l2_read_column),
    .read_data(l2_read_data),
    .ll_in_valid(ll2_valid),
    .ll_in_ready(ll2_ready),
    .ll_in_data(ll2_data),
    .out_valid(ll1_valid),
    .out_ready(ll1_ready),
    .out_data(ll1_data),
    .out_row(),
    .out_first(),
    .out_last(),
    .out_tag(),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[9])
  );

  rdc_lift_level #(
    .LEVEL(1)
  ) u_lift_l1 (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_scan_en(test_scan_en),
    .virus(virus),
    .page_ready(l1_page_ready),
    .page_tag(l1_page_tag),
    .page_first(l1_page_first),
    .page_done(l1_page_done),
    .page_done_page(l1_page_done_page),
    .read_valid(l1_read_valid),
    .read_ready(l1_read_ready),
    .read_page(l1_read_page),
    .read_row(l1_read_row),
    .read_column(l1_read_column),
    .read_data(l1_read_data),
    .ll_in_valid(ll1_valid),
    .ll_in_ready(ll1_ready),
    .ll_in_data(ll1_data),
    .out_valid(pixel_valid),
    .out_ready(pixel_ready),
    .out_data(pixel_data),
    .out_row(pixel_row),
    .out_first(pixel_first),
    .out_last(pixel_last),
    .out_tag(pixel_tag),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[8])
  );

  // inverse VST and pixel port
  rdc_vst u_vst (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_scan_en(test_scan_en),
    .virus(virus),
    .pixel_valid(pixel_valid),
    .pixel_ready(pixel_ready),
    .pixel_data(pixel_data[31:0]),
    .pixel_row(pixel_row),
    .pixel_first(pixel_first),
    .pixel_last(pixel_last),
    .pixel_tag(pixel_tag),
    .channel_bank0(channel_bank0),
    .channel_bank1(channel_bank1),
    .channel_bank2(channel_bank2),
    .phase_bank0(phase_bank0),
    .phase_bank1(phase_bank1),
    .phase_bank2(phase_bank2),
    .ceiling_bank0(ceiling_bank0),
    .ceiling_bank1(ceiling_bank1),
    .ceiling_bank2(ceiling_bank2),
    .pix_out(pix_data),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_frame_start(pix_frame_start),
    .pix_stripe_end(pix_stripe_end),
    .stripe_close(stripe_close),
    .stripe_close_tag(stripe_close_tag)
  );

  // test access port and memory BIST
  rdc_tap u_tap (
    .test_tck(test_tck),
    .test_trst_n(test_trst_n),
    .test_tms(test_tms),
    .test_tdi(test_tdi),
    .test_tdo(test_tdo),
    .mbist_run(mbist_run),
    .mbist_done(mbist_done),
    .mbist_busy(mbist_busy),
    .mbist_fail(mbist_fail)
  );

  rdc_mbist u_mbist (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .test_mbist(test_mbist),
    .mbist_run(mbist_run),
    .mbist_done(mbist_done),
    .mbist_busy(mbist_busy),
    .mbist_fail(mbist_fail),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail_in(bist_fail)
  );

endmodule
