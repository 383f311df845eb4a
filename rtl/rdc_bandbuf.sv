module rdc_bandbuf
  import rdc_pkg::*;
#(
  parameter int LANES = 5
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_scan_en,
  input  logic                virus,

  input  logic [LANES-1:0]    lane_wr_valid,
  output logic [LANES-1:0]    lane_wr_ready,
  input  logic [LANES-1:0]    lane_wr_page,
  input  logic [2*LANES-1:0]  lane_wr_bank,
  input  logic [7*LANES-1:0]  lane_wr_address,
  input  logic [4*LANES-1:0]  lane_wr_band,
  input  logic [64*LANES-1:0] lane_wr_data,

  input  logic                stripe_request,
  output logic                stripe_grant,
  output logic                stripe_page,
  input  logic [1:0]          stripe_bank,
  input  logic                stripe_bank_free,
  input  logic                stripe_first,

  output logic [1:0]          l1_page_ready,
  output logic [3:0]          l1_page_tag,
  output logic [1:0]          l1_page_first,
  input  logic                l1_page_done,
  input  logic                l1_page_done_page,
  input  logic                l1_read_valid,
  output logic                l1_read_ready,
  input  logic                l1_read_page,
  input  logic [1:0]          l1_read_row,
  input  logic [4:0]          l1_read_column,
  output logic [255:0]        l1_read_data,

  output logic [1:0]          l2_page_ready,
  output logic [3:0]          l2_page_tag,
  output logic [1:0]          l2_page_first,
  input  logic                l2_page_done,
  input  logic                l2_page_done_page,
  input  logic                l2_read_valid,
  output logic                l2_read_ready,
  input  logic                l2_read_page,
  input  logic [1:0]          l2_read_row,
  input  logic [4:0]          l2_read_column,
  output logic [255:0]        l2_read_data,

  output logic [1:0]          l3_page_ready,
  output logic [3:0]          l3_page_tag,
  output logic [1:0]          l3_page_first,
  input  logic                l3_page_done,
  input  logic                l3_page_done_page,
  input  logic                l3_read_valid,
  output logic                l3_read_ready,
  input  logic                l3_read_page,
  input  logic [1:0]          l3_read_row,
  input  logic [4:0]          l3_read_column,
  output logic [255:0]        l3_read_data,

  input  logic                bist_enable,
  input  logic                bist_write,
  input  logic                bist_read,
  input  logic [6:0]          bist_address,
  input  logic [63:0]         bist_data,
  input  logic [63:0]         bist_expect,
  input  logic                bist_clear,
  output logic [7:0]          bist_fail
);

  // macro k is bank k % 4 of page k / 4
  localparam int BANKS = 8;

  // words of a level's bands in one page
  localparam int LEVEL1_WORDS = 384;
  localparam int LEVEL2_WORDS = 96;
  localparam int LEVEL3_WORDS = 32;

  // band carried in each 64-bit slot of read_data
  function automatic logic [3:0] slot_band(input int level, input int slot);
    case (level)
      3: return 4'(slot);
      2: return 4'(slot + 3);
      default: return 4'(slot + 6);
    endcase
  endfunction

  // slot 0 is LL3 and exists at level 3 only
  function automatic logic slot_used(input int level, input int slot);
    return (level == 3) || (slot != 0);
  endfunction

  // lowest set bit
  function automatic logic [LANES-1:0] first_one(input logic [LANES-1:0] bits);
    logic [LANES-1:0] found;
    found = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (bits[lane] && found == '0)
        found[lane] = 1'b1;
    end
    return found;
  endfunction

  logic             read_valid [1:3];
  logic             read_page [1:3];
  logic [1:0]       read_row [1:3];
  logic [4:0]       read_column [1:3];
  logic             page_done [1:3];
  logic             page_done_page [1:3];

  logic [1:0]       slot_bank [1:3][0:3];
  logic [6:0]       slot_address [1:3][0:3];
  logic [3:0]       level_banks [1:3];
  logic             write_conflict [1:3];
  logic             higher_conflict [1:3];
  logic             read_grant [1:3];
  logic [BANKS-1:0] read_wanted;
  logic [BANKS-1:0] read_hit;
  logic [6:0]       read_address [BANKS];

  logic [1:0]       page_slot_bank_next [2][0:3];
  logic [1:0]       page_slot_bank [2][0:3];
  logic [63:0]      page_word [2][0:3];
  logic             select_page [1:3];
  logic [255:0]     read_data [1:3];

  logic [LANES-1:0] priority_mask;
  logic [1:0]       lane_level [LANES];
  logic [LANES-1:0] write_request [4];
  logic [LANES-1:0] write_winner [4];
  logic [3:0]       winner_page;
  logic [3:0]       write_take;
  logic [6:0]       selected_address [4];
  logic [63:0]      selected_data [4];
  logic [1:0]       selected_level [4];

  logic [BANKS-1:0] write_enable;
  logic [6:0]       write_address [4];
  logic [63:0]      write_data [4];
  logic [1:0]       write_level [4];

  logic [BANKS-1:0] bank_ce;
  logic [6:0]       bank_address [BANKS];
  logic [63:0]      bank_rdata [BANKS];

  logic [2:0]       written_count [2][1:3];
  logic [8:0]       level1_words [2];
  logic [6:0]       level2_words [2];
  logic [5:0]       level3_words [2];
  logic [1:0]       level_complete [1:3];
  logic [1:0]       page_ready [1:3];

  logic             claim_page;
  logic [1:0]       level_done [1:3];
  logic [1:0]       page_free;
  logic [3:0]       page_tag;
  logic [1:0]       page_first;

  // level requests
  assign read_valid[1] = l1_read_valid;
  assign read_valid[2] = l2_read_valid;
  assign read_valid[3] = l3_read_valid;
  assign read_page[1] = l1_read_page;
  assign read_page[2] = l2_read_page;
  assign read_page[3] = l3_read_page;
  assign page_done[1] = l1_page_done;
  assign page_done[2] = l2_page_done;
  assign page_done[3] = l3_page_done;
  assign page_done_page[1] = l1_page_done_page;
  assign page_done_page[2] = l2_page_done_page;
  assign page_done_page[3] = l3_page_done_page;

  // level 2 has two rows of 16 words, level 3 one row of 8
  assign read_row[1] = l1_read_row;
  assign read_row[2] = {1'b0, l2_read_row[0]};
  assign read_row[3] = 2'd0;
  assign read_column[1] = l1_read_column;
  assign read_column[2] = {1'b0, l2_read_column[3:0]};
  assign read_column[3] = {2'b0, l3_read_column[2:0]};

  // bank and address of each band at the requested position
  for (genvar level = 1; level <= 3; level++) begin : g_level
    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      assign slot_bank[level][slot] = word_bank(slot_band(level, slot), read_row[level], read_column[level]);
      assign slot_address[level][slot] = word_address(slot_band(level, slot), read_row[level], read_column[level]);
    end
  end

  always_comb begin
    for (int level = 1; level <= 3; level++) begin
      level_banks[level] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_used(level, slot))
          level_banks[level][slot_bank[level][slot]] = 1'b1;
      end
    end
  end

  // read arbitration
  // a write granted in the previous cycle owns its bank in this one, and a read of that bank waits for it
  // any two levels on one page meet on a bank (level 3 reads all four, the others three), which makes the page compare exact
  always_comb begin
    for (int level = 1; level <= 3; level++) begin
      write_conflict[level] = (level_banks[level] & (read_page[level] ? write_enable[7:4] : write_enable[3:0])) != '0;
      higher_conflict[level] = 1'b0;
      for (int higher = 1; higher <= 2; higher++) begin
        if (higher < level)
          higher_conflict[level] = higher_conflict[level] | (read_valid[higher] & (read_page[higher] == read_page[level]));
      end
      read_grant[level] = read_valid[level] & ~write_conflict[level] & ~higher_conflict[level];
    end
  end

  assign l1_read_ready = read_grant[1];
  assign l2_read_ready = read_grant[2];
  assign l3_read_ready = read_grant[3];

  // banks wanted and taken by reads
  always_comb begin
    logic [BANKS-1:0] banks;
    read_wanted = '0;
    read_hit = '0;
    for (int level = 1; level <= 3; level++) begin
      banks = read_page[level] ? {level_banks[level], 4'b0} : {4'b0, level_banks[level]};
      read_wanted = read_wanted | (read_valid[level] ? banks : '0);
      read_hit = read_hit | (read_grant[level] ? banks : '0);
    end
  end

  always_comb begin
    logic match;
    for (int bank = 0; bank < BANKS; bank++) begin
      read_address[bank] = '0;
      for (int level = 1; level <= 3; level++) begin
        for (int slot = 0; slot < 4; slot++) begin
          match = slot_used(level, slot) & read_grant[level] & (read_page[level] == 1'(bank / 4)) & (slot_bank[level][slot] == 2'(bank % 4));
          read_address[bank] = read_address[bank] | ({7{match}} & slot_address[level][slot]);
        end
      end
    end
  end

  // read data path
  // slot banks are registered at the grant, leaving two plain muxes between rd_out and the level's input register
  always_comb begin
    for (int page = 0; page < 2; page++) begin
      for (int slot = 0; slot < 4; slot++) begin
        page_slot_bank_next[page][slot] = '0;
        for (int level = 1; level <= 3; level++) begin
          if (slot_used(level, slot) && read_grant[level] && read_page[level] == 1'(page))
            page_slot_bank_next[page][slot] = page_slot_bank_next[page][slot] | slot_bank[level][slot];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int page = 0; page < 2; page++) begin
      for (int slot = 0; slot < 4; slot++)
        page_slot_bank[page][slot] <= page_slot_bank_next[page][slot];
    end
    for (int level = 1; level <= 3; level++)
      select_page[level] <= read_page[level];
  end

  always_comb begin
    for (int page = 0; page < 2; page++) begin
      for (int slot = 0; slot < 4; slot++)
        page_word[page][slot] = bank_rdata[{page[0], page_slot_bank[page][slot]}];
    end
    for (int level = 1; level <= 3; level++) begin
      read_data[level] = '0;
      for (int slot = 0; slot < 4; slot++) begin
        if (slot_used(level, slot))
          read_data[level][64*slot +: 64] = page_word[select_page[level]][slot];
      end
    end
  end

  assign l1_read_data = read_data[1];
  assign l2_read_data = read_data[2];
  assign l3_read_data = read_data[3];

  // write arbitration
  // bank j of both pages shares one write register and takes one lane write per cycle
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      lane_level[lane] = band_level(lane_wr_band[4*lane +: 4]);

    for (int bank = 0; bank < 4; bank++) begin
      for (int lane = 0; lane < LANES; lane++)
        write_request[bank][lane] = lane_wr_valid[lane] & (lane_wr_bank[2*lane +: 2] == 2'(bank));
      if ((write_request[bank] & priority_mask) != '0)
        write_winner[bank] = first_one(write_request[bank] & priority_mask);
      else
        write_winner[bank] = first_one(write_request[bank]);
      winner_page[bank] = (write_winner[bank] & lane_wr_page) != '0;
      write_take[bank] = (write_request[bank] != '0) & ~read_wanted[{winner_page[bank], 2'(bank)}];
    end

    for (int lane = 0; lane < LANES; lane++) begin
      lane_wr_ready[lane] = 1'b0;
      for (int bank = 0; bank < 4; bank++)
        lane_wr_ready[lane] = lane_wr_ready[lane] | (write_winner[bank][lane] & write_take[bank]);
    end
  end

  // lane priority moves one step a cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      priority_mask <= '1;
    else if (priority_mask == {1'b1, {(LANES-1){1'b0}}})
      priority_mask <= '1;
    else
      priority_mask <= priority_mask << 1;
  end

  // crossbar
  always_comb begin
    for (int bank = 0; bank < 4; bank++) begin
      selected_address[bank] = '0;
      selected_data[bank] = '0;
      selected_level[bank] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        selected_address[bank] = selected_address[bank] | ({7{write_winner[bank][lane]}} & lane_wr_address[7*lane +: 7]);
        selected_data[bank] = selected_data[bank] | ({64{write_winner[bank][lane]}} & lane_wr_data[64*lane +: 64]);
        selected_level[bank] = selected_level[bank] | ({2{write_winner[bank][lane]}} & lane_level[lane]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_enable <= '0;
    else begin
      for (int bank = 0; bank < 4; bank++) begin
        write_enable[bank] <= write_take[bank] & ~winner_page[bank];
        write_enable[bank + 4] <= write_take[bank] & winner_page[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      write_address[bank] <= selected_address[bank];
      write_data[bank] <= selected_data[bank];
      write_level[bank] <= selected_level[bank];
    end
  end

  // macro inputs
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      bank_ce[bank] = read_hit[bank] | write_enable[bank] | virus;
      bank_address[bank] = read_hit[bank] ? read_address[bank] : write_address[bank % 4];
    end
  end

  // completion counts
  // counts are cleared when the page is claimed rather than at reset, because page_ready stays low until then
  always_comb begin
    for (int page = 0; page < 2; page++) begin
      for (int level = 1; level <= 3; level++) begin
        written_count[page][level] = '0;
        for (int bank = 0; bank < 4; bank++)
          written_count[page][level] = written_count[page][level] + 3'(write_enable[4*page + bank] && write_level[bank] == 2'(level));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int page = 0; page < 2; page++) begin
      if (stripe_grant && claim_page == 1'(page)) begin
        level1_words[page] <= '0;
        level2_words[page] <= '0;
        level3_words[page] <= '0;
      end
      else begin
        level1_words[page] <= level1_words[page] + 9'(written_count[page][1]);
        level2_words[page] <= level2_words[page] + 7'(written_count[page][2]);
        level3_words[page] <= level3_words[page] + 6'(written_count[page][3]);
      end
    end
  end

  always_comb begin
    for (int page = 0; page < 2; page++) begin
      level_complete[1][page] = level1_words[page] == 9'(LEVEL1_WORDS);
      level_complete[2][page] = level2_words[page] == 7'(LEVEL2_WORDS);
      level_complete[3][page] = level3_words[page] == 6'(LEVEL3_WORDS);
    end
  end

  // page_ready falls with the level's own page_done, because the other levels may still hold the page
  always_comb begin
    for (int level = 1; level <= 3; level++)
      page_ready[level] = level_complete[level] & ~level_done[level];
  end

  assign l1_page_ready = page_ready[1];
  assign l2_page_ready = page_ready[2];
  assign l3_page_ready = page_ready[3];

  // page claim and release
  assign page_free = level_done[1] & level_done[2] & level_done[3];
  assign stripe_grant = stripe_request & page_free[claim_page] & stripe_bank_free;
  assign stripe_page = claim_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      claim_page <= 1'b0;
      for (int level = 1; level <= 3; level++)
        level_done[level] <= 2'b11;
    end
    else begin
      if (stripe_grant)
        claim_page <= ~claim_page;
      for (int level = 1; level <= 3; level++) begin
        for (int page = 0; page < 2; page++) begin
          if (stripe_grant && claim_page == 1'(page))
            level_done[level][page] <= 1'b0;
          else if (page_done[level] && page_done_page[level] == 1'(page))
            level_done[level][page] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      page_tag <= '0;
      page_first <= '0;
    end
    else if (stripe_grant) begin
      for (int page = 0; page < 2; page++) begin
        if (claim_page == 1'(page))
          page_tag[2*page +: 2] <= stripe_bank;
      end
      page_first[claim_page] <= stripe_first;
    end
  end

  assign l1_page_tag = page_tag;
  assign l2_page_tag = page_tag;
  assign l3_page_tag = page_tag;
  assign l1_page_first = page_first;
  assign l2_page_first = page_first;
  assign l3_page_first = page_first;

  // banks
  rdc_sram_sp page0_bank0 (
    .clk(clk),
    .ce(bank_ce[0]),
    .we(write_enable[0]),
    .address(bank_address[0]),
    .wdata(write_data[0]),
    .rdata(bank_rdata[0]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[0])
  );

  rdc_sram_sp page0_bank1 (
    .clk(clk),
    .ce(bank_ce[1]),
    .we(write_enable[1]),
    .address(bank_address[1]),
    .wdata(write_data[1]),
    .rdata(bank_rdata[1]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[1])
  );

  rdc_sram_sp page0_bank2 (
    .clk(clk),
    .ce(bank_ce[2]),
    .we(write_enable[2]),
    .address(bank_address[2]),
    .wdata(write_data[2]),
    .rdata(bank_rdata[2]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[2])
  );

  rdc_sram_sp page0_bank3 (
    .clk(clk),
    .ce(bank_ce[3]),
    .we(write_enable[3]),
    .address(bank_address[3]),
    .wdata(write_data[3]),
    .rdata(bank_rdata[3]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[3])
  );

  rdc_sram_sp page1_bank0 (
    .clk(clk),
    .ce(bank_ce[4]),
    .we(write_enable[4]),
    .address(bank_address[4]),
    .wdata(write_data[0]),
    .rdata(bank_rdata[4]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[4])
  );

  rdc_sram_sp page1_bank1 (
    .clk(clk),
    .ce(bank_ce[5]),
    .we(write_enable[5]),
    .address(bank_address[5]),
    .wdata(write_data[1]),
    .rdata(bank_rdata[5]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[5])
  );

  rdc_sram_sp page1_bank2 (
    .clk(clk),
    .ce(bank_ce[6]),
    .we(write_enable[6]),
    .address(bank_address[6]),
    .wdata(write_data[2]),
    .rdata(bank_rdata[6]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[6])
  );

  rdc_sram_sp page1_bank3 (
    .clk(clk),
    .ce(bank_ce[7]),
    .we(write_enable[7]),
    .address(bank_address[7]),
    .wdata(write_data[3]),
    .rdata(bank_rdata[7]),
    .bist_enable(bist_enable),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_address(bist_address),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_clear(bist_clear),
    .bist_fail(bist_fail[7])
  );

endmodule
