module rdc_parser
  import rdc_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_scan_en,
  input  logic               virus,

  input  logic               word_valid,
  output logic               word_ready,
  input  logic [63:0]        word_data,
  input  logic               word_last,
  input  logic               flush,

  output logic               config_open,
  output logic               config_write,
  output logic [1:0]         config_section,
  output logic [1:0]         config_index,
  output logic [63:0]        config_data,
  output logic               frame_accept,
  output logic               config_flush,
  output logic               config_lost,
  input  logic               config_current,
  input  logic               config_opened,
  input  logic               config_complete,
  input  logic [39:0]        shift_set0,
  input  logic [39:0]        shift_set1,
  input  logic [159:0]       offset_set0,
  input  logic [159:0]       offset_set1,

  output logic               stripe_request,
  input  logic               stripe_grant,
  input  logic               stripe_page,
  output logic               stripe_first,
  output logic               stripe_open,
  output logic               stripe_open_tag,

  input  logic [LANES-1:0]   lane_busy,
  output logic [LANES-1:0]   dispatch_valid,
  output logic [3:0]         dispatch_band,
  output logic [2:0]         dispatch_index,
  output logic [3:0]         dispatch_planes,
  output logic [3:0]         dispatch_length,
  output logic [3:0]         dispatch_shift,
  output logic [15:0]        dispatch_offset,
  output logic               dispatch_page,
  output logic [LANES-1:0]   load_valid,
  output logic [63:0]        load_data,

  output logic               stat_error
);

  localparam logic [1:0] CTRL_RUN = 2'd0;
  localparam logic [1:0] CTRL_PAD = 2'd1;
  localparam logic [1:0] CTRL_FILL = 2'd2;

  localparam logic [1:0] MODE_HEADER = 2'd0;
  localparam logic [1:0] MODE_PAYLOAD = 2'd1;
  localparam logic [1:0] MODE_SKIP = 2'd2;

  // decoded word: flags, tlast, data
  localparam int ENTRY_BITS = 72;

  logic gated_clk;
  logic clock_enable;
  logic activity;

  logic word_take;
  logic [3:0] word_type;
  logic [3:0] word_length;
  logic [3:0] word_section;
  logic [3:0] word_band;
  logic [2:0] word_index;
  logic [3:0] word_planes;
  logic word_sync;
  logic word_empty;
  logic section_length_ok;
  logic index_ok;
  logic good_frame;
  logic good_config;
  logic good_stripe;
  logic good_block;
  logic config_cut;
  logic skippable;

  logic [ENTRY_BITS-1:0] word_entry;
  logic [ENTRY_BITS-1:0] main_entry;
  logic [ENTRY_BITS-1:0] skid_entry;
  logic [ENTRY_BITS-1:0] refill_entry;
  logic [ENTRY_BITS-1:0] idle_entry;
  logic main_valid;
  logic skid_valid;
  logic take;

  logic [63:0] main_data;
  logic main_last;
  logic main_good_frame;
  logic main_good_config;
  logic main_good_stripe;
  logic main_good_block;
  logic main_skippable;
  logic main_single;
  logic main_config_cut;

  logic [1:0] ctrl;
  logic [1:0] ctrl_next;
  logic [1:0] mode;
  logic [1:0] mode_next;
  logic payload_block;
  logic payload_block_next;
  logic [3:0] words_left;
  logic [3:0] words_left_next;
  logic final_word;
  logic final_word_next;
  logic [1:0] config_word;
  logic [1:0] config_word_next;

  logic frame_open;
  logic frame_open_next;
  logic discard;
  logic discard_next;
  logic [15:0] stripes_left;
  logic [15:0] stripes_left_next;
  logic final_stripe;
  logic final_stripe_next;
  logic closing;
  logic closing_next;
  logic stripe_active;
  logic stripe_active_next;

  logic [3:0] expected_band;
  logic [3:0] expected_band_next;
  logic [2:0] expected_index;
  logic [2:0] expected_index_next;
  logic expected_last;
  logic expected_last_next;
  logic [3:0] following_band;
  logic [2:0] following_index;
  logic following_last;
  logic in_order;

  logic [LANES-1:0] lane_free;
  logic [LANES-1:0] lane_choice;
  logic lane_available;
  logic [LANES-1:0] loading_lane;
  logic [LANES-1:0] loading_lane_next;

  logic stripe_tag;
  logic [39:0] stripe_shifts;
  logic [159:0] stripe_offsets;
  logic [3:0] band_shift;
  logic [15:0] band_offset;

  logic settle;
  logic dispatch;
  logic zero_block;
  logic abandon;
  logic abandon_pad;

  logic error_next;
  logic frame_accept_next;
  logic config_open_next;
  logic config_write_next;
  logic config_flush_next;
  logic config_lost_next;
  logic [1:0] config_section_next;
  logic stripe_request_next;
  logic stripe_tag_next;
  logic stripe_first_next;
  logic stripe_open_next;
  logic dispatch_page_next;
  logic [LANES-1:0] dispatch_valid_next;
  logic [LANES-1:0] load_valid_next;

  rdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_scan_en),
    .gated_clk(gated_clk)
  );

  assign activity = main_valid
                  | (ctrl != CTRL_RUN)
                  | stripe_request
                  | stripe_open
                  | stat_error
                  | frame_accept
                  | config_open
                  | config_write
                  | config_flush
                  | config_lost
                  | (|dispatch_valid)
                  | (|load_valid);

  // the gated flops need clock edges during reset
  assign clock_enable = ~rst_n | virus | flush | word_valid | activity;

  // word_data comes straight from the ingress output register and is decoded before the queue
  assign word_ready = rst_n & ~skid_valid;
  assign word_take = word_valid & word_ready;

  // header decode
  assign word_type = word_data[55:52];
  assign word_length = word_data[51:48];
  assign word_section = word_data[3:0];
  assign word_band = word_data[3:0];
  assign word_index = word_data[6:4];
  assign word_planes = word_data[11:8];
  assign word_sync = word_data[63:56] == SYNC_BYTE;
  assign word_empty = word_length == 4'd0;

  always_comb begin
    case (word_section)
      SECTION_SHIFT: section_length_ok = word_length == 4'(SECTION_SHIFT_WORDS);
      SECTION_OFFSET: section_length_ok = word_length == 4'(SECTION_OFFSET_WORDS);
      SECTION_CHANNEL: section_length_ok = word_length == 4'(SECTION_CHANNEL_WORDS);
      SECTION_CONTROL: section_length_ok = word_length == 4'(SECTION_CONTROL_WORDS);
      default: section_length_ok = 1'b0;
    endcase
  end

  always_comb begin
    case (band_level(word_band))
      2'd3: index_ok = word_index == 3'd0;
      2'd2: index_ok = word_index <= 3'd1;
      default: index_ok = 1'b1;
    endcase
  end

  assign good_frame = word_sync
                    & (word_type == TYPE_FRAME)
                    & word_empty
                    & (word_data[15:0] != 16'd0)
                    & word_last;

  assign good_config = word_sync
                     & (word_type == TYPE_CONFIG)
                     & section_length_ok
                     & ~word_last;

  assign good_stripe = word_sync
                     & (word_type == TYPE_STRIPE)
                     & word_empty
                     & (word_data[7:0] == 8'(BLOCKS_PER_STRIPE))
                     & word_last;

  assign good_block = word_sync
                    & (word_type == TYPE_BLOCK)
                    & (word_length <= 4'(MAX_BLOCK_WORDS))
                    & (word_band < 4'(BANDS))
                    & index_ok
                    & (word_planes <= 4'(MAX_PLANES))
                    & (word_last == word_empty);

  assign config_cut = word_sync
                    & (word_type == TYPE_CONFIG)
                    & section_length_ok
                    & word_last;

  // while discarding, only frame and configuration headers are checked
  assign skippable = ~word_sync | ((word_type != TYPE_FRAME) & (word_type != TYPE_CONFIG));

  assign word_entry = {
    config_cut,
    word_length == 4'd1,
    skippable,
    good_block,
    good_stripe,
    good_config,
    good_frame,
    word_last,
    word_data
  };

  // two-entry queue keeps the packet state out of word_ready
  always_ff @(posedge gated_clk) begin
    if (!rst_n || flush) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (skid_valid) begin
      skid_valid <= ~take;
    end else begin
      main_valid <= word_take | (main_valid & ~take);
      skid_valid <= word_take & main_valid & ~take;
    end
  end

  // take arrives late and only selects between two early entries
  assign refill_entry = skid_valid ? skid_entry : word_entry;
  assign idle_entry = (word_take && !main_valid) ? word_entry : main_entry;

  always_ff @(posedge gated_clk) begin
    main_entry <= take ? refill_entry : idle_entry;
  end

  always_ff @(posedge gated_clk) begin
    if (word_take && main_valid)
      skid_entry <= word_entry;
  end

  assign main_data = main_entry[63:0];
  assign main_last = main_entry[64];
  assign main_good_frame = main_entry[65];
  assign main_good_config = main_entry[66];
  assign main_good_stripe = main_entry[67];
  assign main_good_block = main_entry[68];
  assign main_skippable = main_entry[69];
  assign main_single = main_entry[70];
  assign main_config_cut = main_entry[71];

  // lowest free lane
  assign lane_free = ~lane_busy & ~dispatch_valid;
  assign lane_available = |lane_free;

  always_comb begin
    lane_choice = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_free[lane])
        lane_choice = LANES'(1) << lane;
    end
  end

  // code-block after the expected one
  always_comb begin
    if ({1'b0, expected_index} + 4'd1 == band_blocks(expected_band)) begin
      following_band = expected_band + 4'd1;
      following_index = 3'd0;
    end else begin
      following_band = expected_band;
      following_index = expected_index + 3'd1;
    end
  end

  assign following_last = (following_band == 4'(BANDS - 1)) & (following_index == 3'd7);
  assign in_order = (main_data[3:0] == expected_band) & (main_data[6:4] == expected_index);

  // shift and offset of the expected band in the stripe's set
  assign stripe_shifts = stripe_tag ? shift_set1 : shift_set0;
  assign stripe_offsets = stripe_tag ? offset_set1 : offset_set0;

  always_comb begin
    band_shift = '0;
    band_offset = '0;
    for (int band = 0; band < BANDS; band++) begin
      if (expected_band == 4'(band)) begin
        band_shift = stripe_shifts[4*band +: 4];
        band_offset = stripe_offsets[16*band +: 16];
      end
    end
  end

  // rdc_config outputs follow these pulses one cycle later
  assign settle = config_open | config_write | config_lost | frame_accept | config_flush;

  // packet state
  always_comb begin
    take = 1'b0;
    dispatch = 1'b0;
    zero_block = 1'b0;
    abandon = 1'b0;
    abandon_pad = 1'b0;

    ctrl_next = ctrl;
    mode_next = mode;
    payload_block_next = payload_block;
    words_left_next = words_left;
    final_word_next = final_word;
    config_word_next = config_word;
    frame_open_next = frame_open;
    discard_next = discard;
    stripes_left_next = stripes_left;
    final_stripe_next = final_stripe;
    closing_next = closing;
    stripe_active_next = stripe_active;
    expected_band_next = expected_band;
    expected_index_next = expected_index;
    expected_last_next = expected_last;
    loading_lane_next = loading_lane;

    error_next = 1'b0;
    frame_accept_next = 1'b0;
    config_open_next = 1'b0;
    config_write_next = 1'b0;
    config_flush_next = 1'b0;
    config_lost_next = 1'b0;
    config_section_next = config_section;
    stripe_request_next = stripe_request;
    stripe_tag_next = stripe_tag;
    stripe_first_next = stripe_first;
    stripe_open_next = 1'b0;
    dispatch_page_next = dispatch_page;
    load_valid_next = '0;

    // page grant
    if (stripe_request && stripe_grant) begin
      stripe_request_next = 1'b0;
      stripe_open_next = 1'b1;
      stripe_first_next = 1'b0;
      dispatch_page_next = stripe_page;
    end

    if (flush) begin
      error_next = frame_open;
      frame_open_next = 1'b0;
      discard_next = 1'b1;
      config_flush_next = 1'b1;
      mode_next = MODE_HEADER;
      if (ctrl == CTRL_RUN) begin
        if (mode == MODE_PAYLOAD && payload_block)
          ctrl_next = CTRL_PAD;
        else if (stripe_active)
          ctrl_next = CTRL_FILL;
      end
    end else if (ctrl == CTRL_PAD) begin
      load_valid_next = loading_lane;
      words_left_next = words_left - 4'd1;
      final_word_next = words_left == 4'd2;
      if (final_word)
        ctrl_next = stripe_active ? CTRL_FILL : CTRL_RUN;
    end else if (ctrl == CTRL_FILL) begin
      if (!stripe_request && lane_available) begin
        dispatch = 1'b1;
        zero_block = 1'b1;
        if (expected_last)
          ctrl_next = CTRL_RUN;
      end
    end else if (main_valid) begin
      case (mode)
        MODE_PAYLOAD: begin
          take = 1'b1;
          words_left_next = words_left - 4'd1;
          final_word_next = words_left == 4'd2;
          if (payload_block) begin
            load_valid_next = loading_lane;
          end else begin
            config_write_next = 1'b1;
            config_lost_next = main_last != final_word;
            config_word_next = config_word + 2'd1;
          end

          if (main_last && !final_word) begin
            // truncated
            error_next = 1'b1;
            mode_next = MODE_HEADER;
            discard_next = 1'b1;
            abandon = frame_open;
            abandon_pad = payload_block;
          end else if (final_word && !main_last) begin
            // oversized
            error_next = 1'b1;
            mode_next = MODE_SKIP;
            discard_next = 1'b1;
            abandon = frame_open;
          end else if (final_word) begin
            mode_next = MODE_HEADER;
            if (payload_block && closing)
              frame_open_next = 1'b0;
          end
        end

        MODE_SKIP: begin
          take = 1'b1;
          if (main_last)
            mode_next = MODE_HEADER;
        end

        default: begin
          // no header is judged until rdc_config shows the last pulse
          if (!settle) begin
            if (main_good_frame) begin
              if (frame_open) begin
                // judged again as a new frame header once the stripe is complete
                error_next = 1'b1;
                abandon = 1'b1;
              end else if (config_complete) begin
                take = 1'b1;
                frame_accept_next = 1'b1;
                frame_open_next = 1'b1;
                discard_next = 1'b0;
                stripes_left_next = main_data[15:0];
                stripe_first_next = 1'b1;
              end else begin
                take = 1'b1;
                error_next = 1'b1;
                discard_next = 1'b1;
              end
            end else if (main_good_config) begin
              take = 1'b1;
              config_open_next = ~config_opened;
              config_section_next = main_data[1:0];
              config_word_next = 2'd0;
              mode_next = MODE_PAYLOAD;
              payload_block_next = 1'b0;
              words_left_next = main_data[51:48];
              final_word_next = main_single;
            end else if (discard && main_skippable) begin
              take = 1'b1;
              if (!main_last)
                mode_next = MODE_SKIP;
            end else if (main_good_stripe && frame_open && !stripe_active) begin
              take = 1'b1;
              stripe_active_next = 1'b1;
              stripe_request_next = 1'b1;
              stripe_tag_next = config_current;
              expected_band_next = 4'd0;
              expected_index_next = 3'd0;
              expected_last_next = 1'b0;
              stripes_left_next = stripes_left - 16'd1;
              final_stripe_next = stripes_left == 16'd1;
            end else if (main_good_block && stripe_active && in_order) begin
              if (!stripe_request && lane_available) begin
                take = 1'b1;
                dispatch = 1'b1;
                loading_lane_next = lane_choice;
                closing_next = expected_last & final_stripe;
                if (!main_last) begin
                  mode_next = MODE_PAYLOAD;
                  payload_block_next = 1'b1;
                  words_left_next = main_data[51:48];
                  final_word_next = main_single;
                end else if (expected_last && final_stripe) begin
                  frame_open_next = 1'b0;
                end
              end
            end else begin
              // malformed header
              take = 1'b1;
              error_next = 1'b1;
              config_lost_next = main_config_cut;
              config_section_next = main_data[1:0];
              if (!main_last)
                mode_next = MODE_SKIP;
              discard_next = 1'b1;
              abandon = frame_open;
            end
          end
        end
      endcase
    end

    if (dispatch) begin
      expected_band_next = following_band;
      expected_index_next = following_index;
      expected_last_next = following_last;
      if (expected_last)
        stripe_active_next = 1'b0;
    end

    if (abandon) begin
      frame_open_next = 1'b0;
      if (abandon_pad)
        ctrl_next = CTRL_PAD;
      else if (stripe_active)
        ctrl_next = CTRL_FILL;
    end
  end

  assign dispatch_valid_next = dispatch ? lane_choice : '0;

  // control registers
  // Those loaded before they are read are reset as well, because in a gate-level simulation
  // the synthesized header checks can pass their power-up value on to stat_error.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      ctrl <= CTRL_RUN;
      mode <= MODE_HEADER;
      config_word <= 2'd0;
      expected_band <= 4'd0;
      expected_index <= 3'd0;
      expected_last <= 1'b0;
      payload_block <= 1'b0;
      words_left <= 4'd0;
      final_word <= 1'b0;
      stripes_left <= 16'd0;
      final_stripe <= 1'b0;
      closing <= 1'b0;
      loading_lane <= '0;
      stripe_tag <= 1'b0;
      dispatch_page <= 1'b0;
      config_section <= 2'd0;
      frame_open <= 1'b0;
      discard <= 1'b0;
      stripe_active <= 1'b0;
      stripe_request <= 1'b0;
      stripe_first <= 1'b0;
      stripe_open <= 1'b0;
      frame_accept <= 1'b0;
      config_open <= 1'b0;
      config_write <= 1'b0;
      config_flush <= 1'b0;
      config_lost <= 1'b0;
      dispatch_valid <= '0;
      load_valid <= '0;
      stat_error <= 1'b0;
    end else begin
      ctrl <= ctrl_next;
      mode <= mode_next;
      config_word <= config_word_next;
      expected_band <= expected_band_next;
      expected_index <= expected_index_next;
      expected_last <= expected_last_next;
      payload_block <= payload_block_next;
      words_left <= words_left_next;
      final_word <= final_word_next;
      stripes_left <= stripes_left_next;
      final_stripe <= final_stripe_next;
      closing <= closing_next;
      loading_lane <= loading_lane_next;
      stripe_tag <= stripe_tag_next;
      dispatch_page <= dispatch_page_next;
      config_section <= config_section_next;
      frame_open <= frame_open_next;
      discard <= discard_next;
      stripe_active <= stripe_active_next;
      stripe_request <= stripe_request_next;
      stripe_first <= stripe_first_next;
      stripe_open <= stripe_open_next;
      frame_accept <= frame_accept_next;
      config_open <= config_open_next;
      config_write <= config_write_next;
      config_flush <= config_flush_next;
      config_lost <= config_lost_next;
      dispatch_valid <= dispatch_valid_next;
      load_valid <= load_valid_next;
      stat_error <= error_next;
    end
  end

  // outputs qualified by their valids
  always_ff @(posedge gated_clk) begin
    config_index <= config_word;
    load_data <= (ctrl == CTRL_PAD) ? 64'd0 : main_data;
    dispatch_band <= expected_band;
    dispatch_index <= expected_index;
    dispatch_planes <= zero_block ? 4'd0 : main_data[11:8];
    dispatch_length <= zero_block ? 4'd0 : main_data[51:48];
    dispatch_shift <= band_shift;
    dispatch_offset <= band_offset;
  end

  assign config_data = load_data;
  assign stripe_open_tag = stripe_tag;

endmodule
