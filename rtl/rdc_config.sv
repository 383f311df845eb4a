module rdc_config
  import rdc_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,

  input  logic         config_open,
  input  logic         config_write,
  input  logic [1:0]   config_section,
  input  logic [1:0]   config_index,
  input  logic [63:0]  config_data,
  input  logic         frame_accept,
  input  logic         config_flush,
  input  logic         config_lost,
  input  logic         stripe_open,
  input  logic         stripe_open_tag,
  input  logic         stripe_close,
  input  logic [1:0]   stripe_close_tag,

  output logic         config_current,
  output logic         config_opened,
  output logic         config_complete,
  output logic [39:0]  shift_set0,
  output logic [39:0]  shift_set1,
  output logic [159:0] offset_set0,
  output logic [159:0] offset_set1,
  output logic [1:0]   stripe_bank,
  output logic         stripe_bank_free,
  output logic [255:0] channel_bank0,
  output logic [255:0] channel_bank1,
  output logic [255:0] channel_bank2,
  output logic [1:0]   phase_bank0,
  output logic [1:0]   phase_bank1,
  output logic [1:0]   phase_bank2,
  output logic         ceiling_bank0,
  output logic         ceiling_bank1,
  output logic         ceiling_bank2,
  output logic         virus
);

  logic gated_clk;
  logic clock_enable;

  logic [39:0] shifts [2];
  logic [159:0] offsets [2];
  logic [255:0] channels [2];
  logic [1:0] virus_set;
  logic [1:0] phases [2];
  logic       ceilings [2];
  logic [3:0] received;

  logic [255:0] bank_channels [3];
  logic [1:0]   bank_phases [3];
  logic         bank_ceilings [3];
  logic [255:0] open_channels;
  logic [1:0]   open_phase;
  logic         open_ceiling;
  logic [2:0]   next_bank;
  logic [2:0]   in_flight;

  logic write_shift;
  logic write_control;
  logic [2:0] write_offset;
  logic [3:0] write_channel;
  logic section_done;

  rdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(clock_enable),
    .test_enable(test_scan_en),
    .gated_clk(gated_clk)
  );

  // the gated flops need clock edges during reset
  assign clock_enable = ~rst_n
                      | virus
                      | config_open
                      | config_write
                      | frame_accept
                      | config_flush
                      | config_lost
                      | stripe_open
                      | stripe_close;

  // word select
  assign write_shift = config_write & (config_section == SECTION_SHIFT[1:0]);
  assign write_control = config_write & (config_section == SECTION_CONTROL[1:0]);

  always_comb begin
    for (int word = 0; word < SECTION_OFFSET_WORDS; word++)
      write_offset[word] = config_write & (config_section == SECTION_OFFSET[1:0]) & (config_index == 2'(word));
    for (int word = 0; word < SECTION_CHANNEL_WORDS; word++)
      write_channel[word] = config_write & (config_section == SECTION_CHANNEL[1:0]) & (config_index == 2'(word));
  end

  // writes and the copy go to the set that is not current
  for (genvar set = 0; set < 2; set++) begin : set_gen
    logic target;

    assign target = config_current != 1'(set);

    logic copy;
    logic load_shift;
    logic copy_shift;

    assign copy = target & config_open;
    assign load_shift = target & write_shift;
    assign copy_shift = copy & ~load_shift;

    // one-hot selects map each bit to a single and-or gate instead of two muxes
    always_ff @(posedge gated_clk) begin
      shifts[set] <= ({40{load_shift}} & config_data[39:0])
                   | ({40{copy_shift}} & shifts[1-set])
                   | ({40{~load_shift & ~copy}} & shifts[set]);
    end

    for (genvar word = 0; word < 3; word++) begin : offset_gen
      localparam int WIDTH = (word == 2) ? 32 : 64;
      logic load;
      logic copy_word;

      assign load = target & write_offset[word];
      assign copy_word = copy & ~load;

      always_ff @(posedge gated_clk) begin
        offsets[set][64*word +: WIDTH] <= ({WIDTH{load}} & config_data[WIDTH-1:0])
                                        | ({WIDTH{copy_word}} & offsets[1-set][64*word +: WIDTH])
                                        | ({WIDTH{~load & ~copy}} & offsets[set][64*word +: WIDTH]);
      end
    end

    for (genvar word = 0; word < 4; word++) begin : channel_gen
      logic load;
      logic copy_word;

      assign load = target & write_channel[word];
      assign copy_word = copy & ~load;

      always_ff @(posedge gated_clk) begin
        channels[set][64*word +: 64] <= ({64{load}} & config_data)
                                      | ({64{copy_word}} & channels[1-set][64*word +: 64])
                                      | ({64{~load & ~copy}} & channels[set][64*word +: 64]);
      end
    end

    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        virus_set[set] <= 1'b0;
      else if (target && write_control)
        virus_set[set] <= config_data[0];
      else if (target && config_open)
        virus_set[set] <= virus_set[1-set];
    end

    // Bayer phase, bit 1 of the control word the column and bit 2 the row
    always_ff @(posedge gated_clk) begin
      if (target && write_control)
        phases[set] <= config_data[2:1];
      else if (target && config_open)
        phases[set] <= phases[1-set];
    end

    // pixel ceiling, bit 3 of the control word
    always_ff @(posedge gated_clk) begin
      if (target && write_control)
        ceilings[set] <= config_data[3];
      else if (target && config_open)
        ceilings[set] <= ceilings[1-set];
    end
  end

  // output settings of the opening stripe's set
  assign open_channels = ({256{~stripe_open_tag}} & channels[0]) | ({256{stripe_open_tag}} & channels[1]);
  assign open_phase = ({2{~stripe_open_tag}} & phases[0]) | ({2{stripe_open_tag}} & phases[1]);
  assign open_ceiling = (~stripe_open_tag & ceilings[0]) | (stripe_open_tag & ceilings[1]);

  // output banks
  // Each stripe takes the next bank in turn at its page grant and holds it until stripe close, so
  // either set can be rewritten while stripes of that set are still leaving. Two pages and one
  // leaving stripe make at most three stripes, so the grant's wait for a free bank is a safeguard
  // that normal operation never meets.
  for (genvar bank = 0; bank < 3; bank++) begin : bank_gen
    logic load;

    assign load = stripe_open & next_bank[bank];

    always_ff @(posedge gated_clk) begin
      bank_channels[bank] <= ({256{load}} & open_channels)
                           | ({256{~load}} & bank_channels[bank]);
    end

    always_ff @(posedge gated_clk) begin
      if (load) begin
        bank_phases[bank] <= open_phase;
        bank_ceilings[bank] <= open_ceiling;
      end
    end

    // one stripe at most, since the grant waits while the bank is taken
    always_ff @(posedge gated_clk) begin
      if (!rst_n)
        in_flight[bank] <= 1'b0;
      else if (load)
        in_flight[bank] <= 1'b1;
      else if (stripe_close && stripe_close_tag == 2'(bank))
        in_flight[bank] <= 1'b0;
    end
  end

  // one-hot bank order 0, 1, 2
  // The ring moves with stripe_open, a cycle after the grant that read it. That is safe because
  // a stripe header always lies between two grants.
  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      next_bank <= 3'b001;
    else if (stripe_open)
      next_bank <= {next_bank[1:0], next_bank[2]};
  end

  assign stripe_bank = {next_bank[2], next_bank[1]};
  assign stripe_bank_free = ~|(next_bank & in_flight);

  // a section counts once its last word is written by a packet that ends correctly
  always_comb begin
    case (config_section)
      SECTION_OFFSET[1:0]: section_done = config_index == 2'(SECTION_OFFSET_WORDS - 1);
      SECTION_CHANNEL[1:0]: section_done = config_index == 2'(SECTION_CHANNEL_WORDS - 1);
      default: section_done = 1'b1;
    endcase
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || config_flush)
      received <= 4'd0;
    else if (config_lost)
      received[config_section] <= 1'b0;
    else if (config_write && section_done)
      received[config_section] <= 1'b1;
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      config_current <= 1'b0;
      config_opened <= 1'b0;
    end else if (config_open) begin
      config_opened <= 1'b1;
    end else if (frame_accept && config_opened) begin
      config_current <= ~config_current;
      config_opened <= 1'b0;
    end
  end

  assign config_complete = &received;
  assign virus = virus_set[config_current];

  assign shift_set0 = shifts[0];
  assign shift_set1 = shifts[1];
  assign offset_set0 = offsets[0];
  assign offset_set1 = offsets[1];
  assign channel_bank0 = bank_channels[0];
  assign channel_bank1 = bank_channels[1];
  assign channel_bank2 = bank_channels[2];
  assign phase_bank0 = bank_phases[0];
  assign phase_bank1 = bank_phases[1];
  assign phase_bank2 = bank_phases[2];
  assign ceiling_bank0 = bank_ceilings[0];
  assign ceiling_bank1 = bank_ceilings[1];
  assign ceiling_bank2 = bank_ceilings[2];

endmodule
