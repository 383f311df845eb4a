module rdc_lift_level #(
  parameter int LEVEL = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_scan_en,
  input  logic         virus,

  input  logic [1:0]   page_ready,
  input  logic [3:0]   page_tag,
  input  logic [1:0]   page_first,
  output logic         page_done,
  output logic         page_done_page,
  output logic         read_valid,
  input  logic         read_ready,
  output logic         read_page,
  output logic [1:0]   read_row,
  output logic [4:0]   read_column,
  input  logic [255:0] read_data,

  input  logic         ll_in_valid,
  output logic         ll_in_ready,
  input  logic [63:0]  ll_in_data,

  output logic         out_valid,
  input  logic         out_ready,
  output logic [63:0]  out_data,
  output logic [2:0]   out_row,
  output logic         out_first,
  output logic         out_last,
  output logic [1:0]   out_tag,

  input  logic         bist_enable,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [6:0]   bist_address,
  input  logic [63:0]  bist_data,
  input  logic [63:0]  bist_expect,
  input  logic         bist_clear,
  output logic         bist_fail
);

  // level geometry
  localparam int HALF_COLUMNS = 256 >> LEVEL;
  localparam int COLUMN_BITS = 8 - LEVEL;
  localparam int WORD_BITS = COLUMN_BITS - 2;
  localparam int BAND_ROWS = 8 >> LEVEL;
  localparam int BAND_ROW_BITS = (LEVEL == 1) ? 2 : 1;
  localparam int OUT_ROWS = 2 * BAND_ROWS;
  localparam int ROW_BITS = 4 - LEVEL;
  localparam bit FULL_RATE = (LEVEL == 1);
  localparam bit LL_FROM_BAND = (LEVEL == 3);

  // beat FIFO at level 1, LL queue in the upper half of the line macro at levels 2 and 3
  localparam int FIFO_DEPTH = 8;
  localparam int QUEUE_WORDS = 64;
  localparam int CREDIT_BITS = 7;
  localparam int CREDITS = FULL_RATE ? FIFO_DEPTH : QUEUE_WORDS;

  // 3:2 compression ahead of one carry-propagate adder
  function automatic logic [18:0] add3(input logic [18:0] x, input logic [18:0] y, input logic [18:0] z);
    logic [18:0] sum;
    logic [18:0] carry;
    sum = x ^ y ^ z;
    carry = {(x[17:0] & y[17:0]) | (x[17:0] & z[17:0]) | (y[17:0] & z[17:0]), 1'b0};
    return sum + carry;
  endfunction

  function automatic logic [15:0] clamp(input logic [18:0] value);
    if (value[18:15] == 4'b0000 || value[18:15] == 4'b1111)
      return value[15:0];
    else
      return value[18] ? 16'h8000 : 16'h7fff;
  endfunction

  // s - floor((a + b + 2) / 4), computed as (4s - a - b + 1) >> 2
  function automatic logic [15:0] even_sample(input logic [15:0] s, input logic [15:0] a, input logic [15:0] b);
    logic [18:0] total;
    total = add3({s[15], s, 2'b11}, ~{{3{a[15]}}, a}, ~{{3{b[15]}}, b});
    return clamp({{2{total[18]}}, total[18:2]});
  endfunction

  // d + floor((e0 + e1) / 2), computed as (2d + e0 + e1) >> 1
  function automatic logic [15:0] odd_sample(input logic [15:0] d, input logic [15:0] e0, input logic [15:0] e1);
    logic [18:0] total;
    total = add3({{2{d[15]}}, d, 1'b0}, {{3{e0[15]}}, e0}, {{3{e1[15]}}, e1});
    return clamp({total[18], total[18:1]});
  endfunction

  logic gated_clk;
  logic busy;

  rdc_clock_gate u_clock_gate (
    .clk(clk),
    .enable(busy | virus),
    .test_enable(test_scan_en),
    .gated_clk(gated_clk)
  );

  // Levels 2 and 3 issue a column only when slot is low. Their line reads and line writes then
  // fall in the low slot and the queue reads and writes in the high slot, so the two macro
  // ports never need an arbiter.
  logic slot;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      slot <= 1'b0;
    else
      slot <= ~slot;
  end

  // issue position
  logic [ROW_BITS-1:0]    issue_row;
  logic [COLUMN_BITS-1:0] issue_column;
  logic                   issue_page;
  logic [1:0]             phase;
  logic                   row_first;
  logic                   row_last;
  logic                   row_odd;
  logic                   needs_band;
  logic                   column_last;
  logic                   issue_ready;
  logic                   issue;
  logic                   word_end;
  logic [CREDIT_BITS-1:0] credit;
  logic                   credit_needed;
  logic                   credit_return;
  logic                   credit_ok;
  logic                   credit_two;
  logic                   band_full;
  logic                   ll_full;
  logic                   ll_take;
  logic                   read_landing;

  assign phase = issue_column[1:0];
  assign row_first = issue_row == '0;
  assign row_last = issue_row == ROW_BITS'(OUT_ROWS - 1);
  assign row_odd = issue_row[0];
  assign needs_band = row_first | (row_odd & ~row_last);
  assign column_last = issue_column == COLUMN_BITS'(HALF_COLUMNS - 1);
  assign credit_needed = FULL_RATE | ~issue_column[0];
  assign credit_ok = (credit != '0) | credit_return;
  assign credit_two = (credit >= CREDIT_BITS'(2)) | ((credit != '0) & credit_return);

  // A column's band and LL samples are picked a cycle after its issue, so a word landing or
  // being taken in the issue cycle is already good enough for it.
  assign issue_ready = (~credit_needed | credit_ok)
                     & (~needs_band | ((band_full | read_landing) & (LL_FROM_BAND | ll_full | ll_take)));
  assign issue = issue_ready & (FULL_RATE | ~slot);
  assign word_end = issue & needs_band & (phase == 2'd3);

  // band-buffer reads
  // A word lands two cycles after its request is raised and must not land before the current
  // word's last column has been picked. Level 1 raises the request with the third column when
  // the credit guarantees the fourth in the next cycle, which keeps it free of bubbles.
  logic                     request;
  logic                     band_free_soon;
  logic [BAND_ROW_BITS-1:0] read_band_row;
  logic [WORD_BITS-1:0]     read_word;
  logic                     read_page_last;

  assign band_free_soon = ~band_full | word_end | (FULL_RATE & issue & needs_band & (phase == 2'd2) & credit_two);
  assign request = ~read_valid & ~read_landing & page_ready[read_page] & band_free_soon;
  assign read_page_last = (read_word == '1) & (BAND_ROWS == 1 || read_band_row == BAND_ROW_BITS'(BAND_ROWS - 1));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_landing <= 1'b0;
      read_page <= 1'b0;
      read_band_row <= '0;
      read_word <= '0;
      page_done <= 1'b0;
      page_done_page <= 1'b0;
    end
    else begin
      read_landing <= read_valid & read_ready;
      page_done <= read_valid & read_ready & read_page_last;
      if (read_valid && read_ready) begin
        read_valid <= 1'b0;
        read_word <= read_word + 1'b1;
        if (read_word == '1) begin
          if (BAND_ROWS == 1 || read_page_last)
            read_band_row <= '0;
          else
            read_band_row <= read_band_row + 1'b1;
        end
        if (read_page_last) begin
          page_done_page <= read_page;
          read_page <= ~read_page;
        end
      end
      else if (request) begin
        read_valid <= 1'b1;
      end
    end
  end

  assign read_row = 2'(read_band_row);
  assign read_column = 5'(read_word);

  // input words
  logic [63:0] band_hl;
  logic [63:0] band_lh;
  logic [63:0] band_hh;
  logic [63:0] ll_word;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      band_full <= 1'b0;
    else if (read_landing)
      band_full <= 1'b1;
    else if (word_end)
      band_full <= 1'b0;
  end

  always_ff @(posedge gated_clk) begin
    if (read_landing) begin
      band_hl <= read_data[127:64];
      band_lh <= read_data[191:128];
      band_hh <= read_data[255:192];
    end
  end

  generate
    if (LL_FROM_BAND) begin : g_ll_band
      logic [63:0] band_ll;

      always_ff @(posedge gated_clk) begin
        if (read_landing)
          band_ll <= read_data[63:0];
      end

      assign ll_word = band_ll;
      assign ll_full = 1'b1;
      assign ll_take = 1'b0;
      assign ll_in_ready = 1'b0;
    end
    else begin : g_ll_input
      assign ll_in_ready = rst_n & ~ll_full;
      assign ll_take = ll_in_valid & ll_in_ready;

      always_ff @(posedge gated_clk) begin
        if (!rst_n)
          ll_full <= 1'b0;
        else if (ll_take)
          ll_full <= 1'b1;
        else if (word_end)
          ll_full <= 1'b0;
      end

      always_ff @(posedge gated_clk) begin
        if (ll_take)
          ll_word <= ll_in_data;
      end
    end
  endgenerate

  // issue counters and stripe flags
  logic [1:0] stripe_tag;
  logic stripe_first;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      issue_row <= '0;
      issue_column <= '0;
      issue_page <= 1'b0;
      stripe_tag <= 2'd0;
      stripe_first <= 1'b0;
    end
    else if (issue) begin
      issue_column <= issue_column + 1'b1;
      if (column_last) begin
        issue_row <= issue_row + 1'b1;
        if (row_last)
          issue_page <= ~issue_page;
      end
      if (row_first && issue_column == '0) begin
        stripe_tag <= issue_page ? page_tag[3:2] : page_tag[1:0];
        stripe_first <= page_first[issue_page];
      end
    end
  end

  // pick: position of the column whose line word is being read
  logic                   pick_valid;
  logic [COLUMN_BITS-1:0] pick_column;
  logic [ROW_BITS-1:0]    pick_row;
  logic                   pick_first;
  logic                   pick_last;
  logic                   pick_odd;
  logic                   pick_write;
  logic [1:0]             pick_tag;
  logic                   pick_stripe_first;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      pick_valid <= 1'b0;
    else
      pick_valid <= issue;
  end

  always_ff @(posedge gated_clk) begin
    pick_column <= issue_column;
    pick_row <= issue_row;
    pick_first <= row_first;
    pick_last <= row_last;
    pick_odd <= row_odd;
    pick_write <= needs_band;
    pick_tag <= (row_first && issue_column == '0) ? (issue_page ? page_tag[3:2] : page_tag[1:0]) : stripe_tag;
    pick_stripe_first <= (row_first && issue_column == '0) ? page_first[issue_page] : stripe_first;
  end

  // line macro
  logic        line_read;
  logic        queue_read;
  logic [5:0]  queue_read_pointer;
  logic        line_write;
  logic        queue_write;
  logic [5:0]  queue_write_pointer;
  logic [6:0]  line_write_address;
  logic [63:0] line_write_data;
  logic [63:0] queue_write_data;
  logic [63:0] line_data;

  assign line_read = issue & ~row_first;

  rdc_sram_1r1w u_lines (
    .clk(clk),
    .write_enable(line_write | queue_write),
    .write_address(line_write ? line_write_address : {1'b1, queue_write_pointer}),
    .write_data(line_write ? line_write_data : queue_write_data),
    .read_enable(line_read | queue_read | virus),
    .read_address(queue_read ? {1'b1, queue_read_pointer} : 7'(issue_column)),
    .read_data(line_data),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail)
  );

  // fetch: line word {E_L, E_H, d_L, d_H} of the previous band row and the four band samples
  logic                   fetch_valid;
  logic [63:0]            fetch_line;
  logic [15:0]            fetch_low_s;
  logic [15:0]            fetch_low_d;
  logic [15:0]            fetch_high_s;
  logic [15:0]            fetch_high_d;
  logic [COLUMN_BITS-1:0] fetch_column;
  logic [ROW_BITS-1:0]    fetch_row;
  logic                   fetch_first;
  logic                   fetch_last;
  logic                   fetch_odd;
  logic                   fetch_write;
  logic [1:0]             fetch_tag;
  logic                   fetch_stripe_first;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      fetch_valid <= 1'b0;
    else
      fetch_valid <= pick_valid;
  end

  always_ff @(posedge gated_clk) begin
    fetch_line <= line_data;
    fetch_low_s <= ll_word[16*pick_column[1:0] +: 16];
    fetch_low_d <= band_lh[16*pick_column[1:0] +: 16];
    fetch_high_s <= band_hl[16*pick_column[1:0] +: 16];
    fetch_high_d <= band_hh[16*pick_column[1:0] +: 16];
    fetch_column <= pick_column;
    fetch_row <= pick_row;
    fetch_first <= pick_first;
    fetch_last <= pick_last;
    fetch_odd <= pick_odd;
    fetch_write <= pick_write;
    fetch_tag <= pick_tag;
    fetch_stripe_first <= pick_stripe_first;
  end

  // even: E of the new band row, or the stored E on the last row where E[H/2] = E[H/2-1]
  logic [15:0] previous_low_e;
  logic [15:0] previous_high_e;
  logic [15:0] previous_low_d;
  logic [15:0] previous_high_d;
  logic [15:0] new_low_e;
  logic [15:0] new_high_e;

  assign previous_low_e = fetch_line[63:48];
  assign previous_high_e = fetch_line[47:32];
  assign previous_low_d = fetch_line[31:16];
  assign previous_high_d = fetch_line[15:0];

  assign line_write = fetch_valid & fetch_write;
  assign line_write_address = 7'(fetch_column);
  assign line_write_data = {new_low_e, new_high_e, fetch_low_d, fetch_high_d};

  always_comb begin
    if (fetch_last) begin
      new_low_e = previous_low_e;
      new_high_e = previous_high_e;
    end
    else if (fetch_first) begin
      new_low_e = even_sample(fetch_low_s, fetch_low_d, fetch_low_d);
      new_high_e = even_sample(fetch_high_s, fetch_high_d, fetch_high_d);
    end
    else begin
      new_low_e = even_sample(fetch_low_s, previous_low_d, fetch_low_d);
      new_high_e = even_sample(fetch_high_s, previous_high_d, fetch_high_d);
    end
  end

  logic                   even_valid;
  logic [15:0]            even_low_e;
  logic [15:0]            even_high_e;
  logic [15:0]            even_previous_low_e;
  logic [15:0]            even_previous_high_e;
  logic [15:0]            even_previous_low_d;
  logic [15:0]            even_previous_high_d;
  logic [COLUMN_BITS-1:0] even_column;
  logic [ROW_BITS-1:0]    even_row;
  logic                   even_first;
  logic                   even_odd;
  logic [1:0]             even_tag;
  logic                   even_stripe_first;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      even_valid <= 1'b0;
    else
      even_valid <= fetch_valid;
  end

  always_ff @(posedge gated_clk) begin
    even_low_e <= new_low_e;
    even_high_e <= new_high_e;
    even_previous_low_e <= previous_low_e;
    even_previous_high_e <= previous_high_e;
    even_previous_low_d <= previous_low_d;
    even_previous_high_d <= previous_high_d;
    even_column <= fetch_column;
    even_row <= fetch_row;
    even_first <= fetch_first;
    even_odd <= fetch_odd;
    even_tag <= fetch_tag;
    even_stripe_first <= fetch_stripe_first;
  end

  // column: vertical output of the row, E on even rows and O on odd rows
  logic [15:0] vertical_low;
  logic [15:0] vertical_high;

  always_comb begin
    if (even_first) begin
      vertical_low = even_low_e;
      vertical_high = even_high_e;
    end
    else if (even_odd) begin
      vertical_low = odd_sample(even_previous_low_d, even_previous_low_e, even_low_e);
      vertical_high = odd_sample(even_previous_high_d, even_previous_high_e, even_high_e);
    end
    else begin
      vertical_low = even_previous_low_e;
      vertical_high = even_previous_high_e;
    end
  end

  logic                   column_valid;
  logic [15:0]            column_low;
  logic [15:0]            column_high;
  logic                   column_zero;
  logic                   column_one;
  logic                   column_end;
  logic                   column_even;
  logic [ROW_BITS-1:0]    column_row;
  logic [1:0]             column_tag;
  logic                   column_stripe_first;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      column_valid <= 1'b0;
    else
      column_valid <= even_valid;
  end

  always_ff @(posedge gated_clk) begin
    column_low <= vertical_low;
    column_high <= vertical_high;
    column_zero <= even_column == '0;
    column_one <= even_column == COLUMN_BITS'(1);
    column_end <= even_column == COLUMN_BITS'(HALF_COLUMNS - 1);
    column_even <= ~even_column[0];
    column_row <= even_row;
    column_tag <= even_tag;
    column_stripe_first <= even_stripe_first;
  end

  // pair: operands of beat c-1, sent when column c arrives, or of the row's last beat after its
  // last column, with x[W] = x[W-2]
  logic [15:0]         even_x;
  logic [15:0]         hold_high;
  logic [15:0]         hold_x;
  logic                tail_wait;
  logic                tail_pending;
  logic [ROW_BITS-1:0] tail_row;
  logic [1:0]          tail_tag;

  assign even_x = even_sample(column_low, column_zero ? column_high : hold_high, column_high);

  // Levels 2 and 3 send the last beat a cycle later, so every beat leaves in the high slot
  // and a finished word can go straight into the queue. The next column cannot overwrite the
  // hold registers before then because columns come at most every other cycle.
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      tail_wait <= 1'b0;
      tail_pending <= 1'b0;
    end
    else begin
      tail_wait <= column_valid & column_end;
      tail_pending <= FULL_RATE ? column_valid & column_end : tail_wait;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (column_valid) begin
      hold_high <= column_high;
      hold_x <= even_x;
      tail_row <= column_row;
      tail_tag <= column_tag;
    end
  end

  logic                pair_valid;
  logic [15:0]         pair_high;
  logic [15:0]         pair_x0;
  logic [15:0]         pair_x2;
  logic                pair_odd;
  logic [ROW_BITS-1:0] pair_row;
  logic                pair_first;
  logic                pair_last;
  logic [1:0]          pair_tag;

  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      pair_valid <= 1'b0;
    else
      pair_valid <= tail_pending | (column_valid & ~column_zero);
  end

  always_ff @(posedge gated_clk) begin
    pair_high <= hold_high;
    pair_x0 <= hold_x;
    if (tail_pending) begin
      pair_x2 <= hold_x;
      pair_odd <= 1'b1;
      pair_row <= tail_row;
      pair_first <= 1'b0;
      pair_last <= tail_row == ROW_BITS'(OUT_ROWS - 1);
      pair_tag <= tail_tag;
    end
    else begin
      pair_x2 <= even_x;
      pair_odd <= column_even;
      pair_row <= column_row;
      pair_first <= column_one & (column_row == '0) & column_stripe_first;
      pair_last <= 1'b0;
      pair_tag <= column_tag;
    end
  end

  // beat: x[2k] in the low half, x[2k+1] in the high half
  logic [31:0] beat;

  assign beat = {odd_sample(pair_high, pair_x0, pair_x2), pair_x0};

  // output
  logic output_busy;

  generate
    if (FULL_RATE) begin : g_fifo
      logic [38:0] fifo_entry [FIFO_DEPTH];
      logic [2:0]  fifo_write;
      logic [2:0]  fifo_read;
      logic [3:0]  fifo_count;
      logic [38:0] head;
      logic        pop;

      assign pop = out_valid & out_ready;

      always_ff @(posedge gated_clk) begin
        if (pair_valid)
          fifo_entry[fifo_write] <= {pair_tag, pair_last, pair_first, 3'(pair_row), beat};
      end

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          fifo_write <= '0;
          fifo_read <= '0;
          fifo_count <= '0;
        end
        else begin
          if (pair_valid)
            fifo_write <= fifo_write + 3'd1;
          if (pop)
            fifo_read <= fifo_read + 3'd1;
          fifo_count <= fifo_count + 4'(pair_valid) - 4'(pop);
        end
      end

      assign head = fifo_entry[fifo_read];
      assign out_valid = fifo_count != 4'd0;
      assign out_data = {32'd0, head[31:0]};
      assign out_row = head[34:32];
      assign out_first = head[35];
      assign out_last = head[36];
      assign out_tag = head[38:37];
      assign credit_return = pop;
      assign output_busy = pop;

      assign queue_read = 1'b0;
      assign queue_write = 1'b0;
      assign queue_read_pointer = '0;
      assign queue_write_pointer = '0;
      assign queue_write_data = '0;
    end
    else begin : g_queue
      logic [31:0] word_low;
      logic [6:0]  queue_count;
      logic        queue_landing;
      logic [63:0] ll_out;
      logic        ll_out_valid;

      always_ff @(posedge gated_clk) begin
        if (pair_valid && !pair_odd)
          word_low <= beat;
      end

      assign queue_write = pair_valid & pair_odd;
      assign queue_write_data = {beat, word_low};
      assign queue_read = slot & (queue_count != 7'd0) & ~ll_out_valid & ~queue_landing;

      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          queue_write_pointer <= '0;
          queue_read_pointer <= '0;
          queue_count <= '0;
          queue_landing <= 1'b0;
          ll_out_valid <= 1'b0;
        end
        else begin
          if (queue_write)
            queue_write_pointer <= queue_write_pointer + 6'd1;
          if (queue_read)
            queue_read_pointer <= queue_read_pointer + 6'd1;
          queue_count <= queue_count + 7'(queue_write) - 7'(queue_read);
          queue_landing <= queue_read;
          if (queue_landing)
            ll_out_valid <= 1'b1;
          else if (out_ready)
            ll_out_valid <= 1'b0;
        end
      end

      always_ff @(posedge gated_clk) begin
        if (queue_landing)
          ll_out <= line_data;
      end

      assign out_valid = ll_out_valid;
      assign out_data = ll_out;
      assign out_row = '0;
      assign out_first = 1'b0;
      assign out_last = 1'b0;
      assign out_tag = 2'd0;
      assign credit_return = queue_read;
      assign output_busy = queue_landing | ((queue_count != 7'd0) & ~ll_out_valid) | (ll_out_valid & out_ready);
    end
  endgenerate

  // Credits count the FIFO entries or queue words not yet spoken for by an issued column, so
  // nothing downstream of the line macro ever has to stall. A credit returned in the current
  // cycle can be spent in it.
  always_ff @(posedge gated_clk) begin
    if (!rst_n)
      credit <= CREDIT_BITS'(CREDITS);
    else
      credit <= credit - CREDIT_BITS'(issue & credit_needed) + CREDIT_BITS'(credit_return);
  end

  assign busy = ~rst_n | request | read_valid | read_landing | page_done | issue_ready | ll_take
              | pick_valid | fetch_valid | even_valid | column_valid | (~FULL_RATE & tail_wait) | tail_pending | pair_valid | output_busy;

endmodule
