module rdc_vst (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         virus,

  input  logic         pixel_valid,
  output logic         pixel_ready,
  input  logic [31:0]  pixel_data,
  input  logic [2:0]   pixel_row,
  input  logic         pixel_first,
  input  logic         pixel_last,
  input  logic [1:0]   pixel_tag,

  input  logic [255:0] channel_bank0,
  input  logic [255:0] channel_bank1,
  input  logic [255:0] channel_bank2,
  input  logic [1:0]   phase_bank0,
  input  logic [1:0]   phase_bank1,
  input  logic [1:0]   phase_bank2,
  input  logic         ceiling_bank0,
  input  logic         ceiling_bank1,
  input  logic         ceiling_bank2,

  output logic [31:0]  pix_out,
  output logic         pix_valid,
  input  logic         pix_ready,
  output logic         pix_frame_start,
  output logic         pix_stripe_end,
  output logic         stripe_close,
  output logic [1:0]   stripe_close_tag
);

  function automatic logic [63:0] compress(input logic [31:0] x, input logic [31:0] y, input logic [31:0] z);
    return {((x & y) | (x & z) | (y & z)) << 1, x ^ y ^ z};
  endfunction

  // sixteen partial-product rows to a carry row and a sum row, six 3:2 levels deep
  function automatic logic [63:0] reduce(input logic [511:0] rows);
    logic [31:0] level0 [16];
    logic [31:0] level1 [11];
    logic [31:0] level2 [8];
    logic [31:0] level3 [6];
    logic [31:0] level4 [4];
    logic [31:0] level5 [3];
    for (int i = 0; i < 16; i++)
      level0[i] = rows[32*i +: 32];
    for (int i = 0; i < 5; i++)
      {level1[2*i+1], level1[2*i]} = compress(level0[3*i], level0[3*i+1], level0[3*i+2]);
    level1[10] = level0[15];
    for (int i = 0; i < 3; i++)
      {level2[2*i+1], level2[2*i]} = compress(level1[3*i], level1[3*i+1], level1[3*i+2]);
    level2[6] = level1[9];
    level2[7] = level1[10];
    for (int i = 0; i < 2; i++)
      {level3[2*i+1], level3[2*i]} = compress(level2[3*i], level2[3*i+1], level2[3*i+2]);
    level3[4] = level2[6];
    level3[5] = level2[7];
    for (int i = 0; i < 2; i++)
      {level4[2*i+1], level4[2*i]} = compress(level3[3*i], level3[3*i+1], level3[3*i+2]);
    {level5[1], level5[0]} = compress(level4[0], level4[1], level4[2]);
    level5[2] = level4[3];
    return compress(level5[0], level5[1], level5[2]);
  endfunction

  // x * x with x folded to y = |x| - 1 when negative, x * x = y * y + 2y + 1
  function automatic logic [511:0] square_rows(input logic [15:0] x);
    logic [14:0]  y;
    logic [511:0] rows;
    y = x[14:0] ^ {15{x[15]}};
    rows = '0;
    for (int i = 0; i < 15; i++) begin
      rows[32*i + 2*i] = y[i];
      for (int j = i + 1; j < 15; j++)
        rows[32*i + i + j + 1] = y[i] & y[j];
    end
    rows[32*15] = x[15];
    for (int j = 0; j < 15; j++)
      rows[32*15 + j + 1] = y[j] & x[15];
    return rows;
  endfunction

  // signed b * x, Baugh-Wooley, with the correction 2^16 + 2^31 placed in free bits of rows 0 and 15
  function automatic logic [511:0] signed_rows(input logic [15:0] b, input logic [15:0] x);
    logic [511:0] rows;
    rows = '0;
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 16; j++) begin
        if ((i == 15) != (j == 15))
          rows[32*i + i + j] = ~(b[j] & x[i]);
        else
          rows[32*i + i + j] = b[j] & x[i];
      end
    end
    rows[16] = 1'b1;
    rows[32*15 + 31] = 1'b1;
    return rows;
  endfunction

  function automatic logic [511:0] unsigned_rows(input logic [15:0] a, input logic [15:0] t);
    logic [511:0] rows;
    rows = '0;
    for (int i = 0; i < 16; i++)
      rows[32*i +: 32] = 32'(a & {16{t[i]}}) << i;
    return rows;
  endfunction

  // terms of the channel of a row and column parity in the stripe's bank
  function automatic logic [63:0] channel_terms(input logic [2:0] tag, input logic row_odd, input logic column_odd,
                                                 input logic [255:0] bank0, input logic [255:0] bank1,
                                                 input logic [255:0] bank2);
    logic [1:0] channel;
    channel = {row_odd, column_odd};
    return ({64{tag[0]}} & bank0[64*channel +: 64])
         | ({64{tag[1]}} & bank1[64*channel +: 64])
         | ({64{tag[2]}} & bank2[64*channel +: 64]);
  endfunction

  logic gated_clk;
  logic busy;

  rdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy | virus),
    .test_enable(test_scan_en),
    .gated_clk(gated_clk)
  );

  // The whole pipeline advances together and stops only while the skid register is full.
  logic advance;
  logic take;
  logic skid_valid;

  assign advance = ~skid_valid;
  assign pixel_ready = rst_n & advance;
  assign take = pixel_valid & pixel_ready;

  // Bayer phase of the arriving beat's bank
  // With an odd column phase the two pixels of a beat enter the datapaths swapped and leave in
  // their own order, so datapath p always carries column parity p. A bank is not loaded while a
  // stripe with its tag is in the pipeline, so the phase read at input and at output agrees.
  logic [1:0] in_phase;
  logic       gain_column_phase;

  assign in_phase = ({2{pixel_tag == 2'd0}} & phase_bank0)
                  | ({2{pixel_tag == 2'd1}} & phase_bank1)
                  | ({2{pixel_tag == 2'd2}} & phase_bank2);

  // beat flags through input, tree, linear and gain stages
  // The bank tag goes one-hot at the input register, so that each bank select is a single
  // and-or gate behind a register, as the set select was.
  logic [2:0] pixel_bank;

  assign pixel_bank = {pixel_tag == 2'd2, pixel_tag == 2'd1, pixel_tag == 2'd0};

  logic in_valid;
  logic in_row_odd;
  logic in_first;
  logic in_last;
  logic [2:0] in_tag;
  logic tree_valid;
  logic tree_first;
  logic tree_last;
  logic [2:0] tree_tag;
  logic tree_row_odd;
  logic linear_valid;
  logic linear_row_odd;
  logic linear_first;
  logic linear_last;
  logic [2:0] linear_tag;
  logic gain_valid;
  logic gain_first;
  logic gain_last;
  logic [2:0] gain_tag;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
      tree_valid <= 1'b0;
      linear_valid <= 1'b0;
      gain_valid <= 1'b0;
    end
    else if (advance) begin
      in_valid <= take;
      tree_valid <= in_valid;
      linear_valid <= tree_valid;
      gain_valid <= linear_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (advance) begin
      in_row_odd <= pixel_row[0] ^ in_phase[1];
      in_first <= pixel_first;
      in_last <= pixel_last;
      in_tag <= pixel_bank;
      tree_row_odd <= in_row_odd;
      tree_first <= in_first;
      tree_last <= in_last;
      tree_tag <= in_tag;
      linear_row_odd <= tree_row_odd;
      linear_first <= tree_first;
      linear_last <= tree_last;
      linear_tag <= tree_tag;
      gain_first <= linear_first;
      gain_last <= linear_last;
      gain_tag <= linear_tag;
    end
  end

  // one datapath per pixel of the beat
  logic [31:0] result;
  logic [15:0] pixels [2];

  for (genvar p = 0; p < 2; p++) begin : g_pixel
    logic [15:0] in_x;
    logic [63:0] tree_terms;
    logic [63:0] tree_square;
    logic [63:0] tree_product;
    logic [17:0] tree_offset;
    logic [31:0] square;
    logic [8:0]  product_low;
    logic [63:0] linear_step;
    logic [31:0] linear_carry;
    logic [15:0] linear_t;
    logic [23:0] linear_w;
    logic [63:0] gain_terms;
    logic [63:0] gain_product;
    logic [23:0] gain_w;
    logic [16:0] gain_low;
    logic [63:0] gain_step;
    logic [31:0] gain_carry;
    logic [25:0] total;
    logic [15:0] pixel;

    // tree: x * x and b * x in carry-save form, and c + black so that the next stage has one
    // 3:2 step ahead of its adder
    assign tree_terms = channel_terms(in_tag, in_row_odd, 1'(p), channel_bank0, channel_bank1, channel_bank2);

    // linear: t = x * x / 2^15 and w = b * x / 2^8 + c + black, each in one adder
    assign square = tree_square[31:0] + tree_square[63:32];
    assign product_low = {1'b0, tree_product[7:0]} + {1'b0, tree_product[39:32]};
    assign linear_step = compress({8'd0, tree_product[31:8]}, {8'd0, tree_product[63:40]}, {{14{tree_offset[17]}}, tree_offset});
    assign linear_carry = linear_step[63:32] | 32'(product_low[8]);

    // gain: a * t in carry-save form
    assign gain_terms = channel_terms(linear_tag, linear_row_odd, 1'(p), channel_bank0, channel_bank1, channel_bank2);

    always_ff @(posedge gated_clk) begin
      if (advance) begin
        in_x <= in_phase[0] ? pixel_data[16*(1-p) +: 16] : pixel_data[16*p +: 16];
        tree_square <= reduce(square_rows(in_x));
        tree_product <= reduce(signed_rows(tree_terms[31:16], in_x));
        tree_offset <= {{2{tree_terms[47]}}, tree_terms[47:32]} + {2'b0, tree_terms[63:48]};
        linear_t <= square[30:15];
        linear_w <= linear_step[23:0] + linear_carry[23:0];
        gain_product <= reduce(unsigned_rows(gain_terms[15:0], linear_t));
        gain_w <= linear_w;
      end
    end

    // pixel = clip(a * t / 2^16 + w)
    // The low half of the a * t pair only contributes its carry, which enters the final adder.
    assign gain_low = {1'b0, gain_product[15:0]} + {1'b0, gain_product[47:32]};
    assign gain_step = compress({16'd0, gain_product[31:16]}, {16'd0, gain_product[63:48]}, {{8{gain_w[23]}}, gain_w});
    assign gain_carry = gain_step[63:32] | 32'(gain_low[16]);
    assign total = gain_step[25:0] + gain_carry[25:0];

    always_comb begin
      if (total[25])
        pixel = 16'd0;
      else if (total[24:16] != 9'd0)
        pixel = 16'hffff;
      else
        pixel = total[15:0];
    end

    assign pixels[p] = pixel;
  end

  assign gain_column_phase = (gain_tag[0] & phase_bank0[0])
                           | (gain_tag[1] & phase_bank1[0])
                           | (gain_tag[2] & phase_bank2[0]);
  assign result = gain_column_phase ? {pixels[0], pixels[1]} : {pixels[1], pixels[0]};

  // output register and skid register
  logic [31:0] pix_data;
  logic        out_valid;
  logic        out_first;
  logic        out_last;
  logic [2:0]  out_tag;
  logic        out_free;
  logic [31:0] skid_data;
  logic        skid_first;
  logic        skid_last;
  logic [2:0]  skid_tag;

  assign out_free = ~out_valid | pix_ready;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end
    else if (skid_valid) begin
      if (pix_ready) begin
        out_valid <= 1'b1;
        skid_valid <= 1'b0;
      end
    end
    else if (out_free) begin
      out_valid <= gain_valid;
    end
    else begin
      skid_valid <= gain_valid;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (skid_valid) begin
      if (pix_ready) begin
        pix_data <= skid_data;
        out_first <= skid_first;
        out_last <= skid_last;
        out_tag <= skid_tag;
      end
    end
    else if (out_free) begin
      if (gain_valid) begin
        pix_data <= result;
        out_first <= gain_first;
        out_last <= gain_last;
        out_tag <= gain_tag;
      end
    end
    else begin
      skid_data <= result;
      skid_first <= gain_first;
      skid_last <= gain_last;
      skid_tag <= gain_tag;
    end
  end

  // pixel ceiling
  // The ceiling is applied behind the output register, with the bank of the beat that it holds,
  // because the register's data pins have no slack left for a 16-bit compare.
  logic out_ceiling;

  assign out_ceiling = (out_tag[0] & ceiling_bank0)
                     | (out_tag[1] & ceiling_bank1)
                     | (out_tag[2] & ceiling_bank2);
  assign pix_out[15:0] = (out_ceiling && pix_data[15:0] == 16'hffff) ? 16'hfffe : pix_data[15:0];
  assign pix_out[31:16] = (out_ceiling && pix_data[31:16] == 16'hffff) ? 16'hfffe : pix_data[31:16];

  assign pix_valid = rst_n & out_valid;
  assign pix_frame_start = pix_valid & out_first;
  assign pix_stripe_end = pix_valid & out_last;

  // stripe close, one cycle after the last beat is taken
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      stripe_close <= 1'b0;
      stripe_close_tag <= 2'd0;
    end
    else begin
      stripe_close <= pix_valid & pix_ready & out_last;
      if (pix_valid && pix_ready && out_last)
        stripe_close_tag <= {out_tag[2], out_tag[1]};
    end
  end

  assign busy = ~rst_n | take | in_valid | tree_valid | linear_valid | gain_valid | out_valid | skid_valid | stripe_close;

endmodule
