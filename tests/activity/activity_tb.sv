`timescale 1ns/1ps

// The sign-off bench may not look inside the design, so its workload run is wrapped here
// and the counts are taken from the macro pins, the clock-gate outputs and the lane flags.
module activity_tb;

  localparam int MACROS = 12;
  localparam int GATES = 10;
  localparam int LANES = 4;
  // Four lanes share the 4,096 column decodes of a stripe, at least 1,024 busy cycles each in a
  // period of at most 1,150 (89%). The last of 32 stripes leaves after decoding has ended, so 85%.
  localparam int LANE_BUSY_PERCENT = 85;
  localparam int IDLE_SETTLE = 200;
  localparam int IDLE_CYCLES = 1000;

  rdc_tb bench ();

  // probes
  logic [MACROS-1:0] macro_access;
  logic [GATES-1:0]  gate_clock;
  logic [LANES-1:0]  lane_busy;

`ifdef ACTIVITY_NETLIST
  assign macro_access[0] = bench.dut.\u_bandbuf.page0_bank0.u_macro .ce_in;
  assign macro_access[1] = bench.dut.\u_bandbuf.page0_bank1.u_macro .ce_in;
  assign macro_access[2] = bench.dut.\u_bandbuf.page0_bank2.u_macro .ce_in;
  assign macro_access[3] = bench.dut.\u_bandbuf.page0_bank3.u_macro .ce_in;
  assign macro_access[4] = bench.dut.\u_bandbuf.page1_bank0.u_macro .ce_in;
  assign macro_access[5] = bench.dut.\u_bandbuf.page1_bank1.u_macro .ce_in;
  assign macro_access[6] = bench.dut.\u_bandbuf.page1_bank2.u_macro .ce_in;
  assign macro_access[7] = bench.dut.\u_bandbuf.page1_bank3.u_macro .ce_in;
  assign macro_access[8] = bench.dut.\u_lift_l1.u_lines.u_macro .ren_in | bench.dut.\u_lift_l1.u_lines.u_macro .wen_in;
  assign macro_access[9] = bench.dut.\u_lift_l2.u_lines.u_macro .ren_in | bench.dut.\u_lift_l2.u_lines.u_macro .wen_in;
  assign macro_access[10] = bench.dut.\u_lift_l3.u_lines.u_macro .ren_in | bench.dut.\u_lift_l3.u_lines.u_macro .wen_in;
  assign macro_access[11] = bench.dut.\u_ingress.u_fifo_ram.u_macro .ren_in;

  assign gate_clock[0] = bench.dut.\lane_gen[0].u_lane.u_clock_gate.u_icg .GCLK;
  assign gate_clock[1] = bench.dut.\lane_gen[1].u_lane.u_clock_gate.u_icg .GCLK;
  assign gate_clock[2] = bench.dut.\lane_gen[2].u_lane.u_clock_gate.u_icg .GCLK;
  assign gate_clock[3] = bench.dut.\lane_gen[3].u_lane.u_clock_gate.u_icg .GCLK;
  assign gate_clock[4] = bench.dut.\u_lift_l1.u_clock_gate.u_icg .GCLK;
  assign gate_clock[5] = bench.dut.\u_lift_l2.u_clock_gate.u_icg .GCLK;
  assign gate_clock[6] = bench.dut.\u_lift_l3.u_clock_gate.u_icg .GCLK;
  assign gate_clock[7] = bench.dut.\u_vst.u_clock_gate.u_icg .GCLK;
  assign gate_clock[8] = bench.dut.\u_config.u_clock_gate.u_icg .GCLK;
  assign gate_clock[9] = bench.dut.\u_parser.u_clock_gate.u_icg .GCLK;

  // a netlist keeps the busy flag only as the name of its flop, which has an inverted output,
  // and a netlist that lost the flop names goes without the lane counts
`ifdef ACTIVITY_NO_LANE_FLOPS
  assign lane_busy = '0;
`else
  assign lane_busy[0] = ~bench.dut.\lane_gen[0].u_lane.busy$_SDFFE_PN0P_ .QN;
  assign lane_busy[1] = ~bench.dut.\lane_gen[1].u_lane.busy$_SDFFE_PN0P_ .QN;
  assign lane_busy[2] = ~bench.dut.\lane_gen[2].u_lane.busy$_SDFFE_PN0P_ .QN;
  assign lane_busy[3] = ~bench.dut.\lane_gen[3].u_lane.busy$_SDFFE_PN0P_ .QN;
`endif
`else
  assign macro_access[0] = bench.dut.u_bandbuf.page0_bank0.u_macro.ce_in;
  assign macro_access[1] = bench.dut.u_bandbuf.page0_bank1.u_macro.ce_in;
  assign macro_access[2] = bench.dut.u_bandbuf.page0_bank2.u_macro.ce_in;
  assign macro_access[3] = bench.dut.u_bandbuf.page0_bank3.u_macro.ce_in;
  assign macro_access[4] = bench.dut.u_bandbuf.page1_bank0.u_macro.ce_in;
  assign macro_access[5] = bench.dut.u_bandbuf.page1_bank1.u_macro.ce_in;
  assign macro_access[6] = bench.dut.u_bandbuf.page1_bank2.u_macro.ce_in;
  assign macro_access[7] = bench.dut.u_bandbuf.page1_bank3.u_macro.ce_in;
  assign macro_access[8] = bench.dut.u_lift_l1.u_lines.u_macro.ren_in | bench.dut.u_lift_l1.u_lines.u_macro.wen_in;
  assign macro_access[9] = bench.dut.u_lift_l2.u_lines.u_macro.ren_in | bench.dut.u_lift_l2.u_lines.u_macro.wen_in;
  assign macro_access[10] = bench.dut.u_lift_l3.u_lines.u_macro.ren_in | bench.dut.u_lift_l3.u_lines.u_macro.wen_in;
  assign macro_access[11] = bench.dut.u_ingress.u_fifo_ram.u_macro.ren_in;

  assign gate_clock[0] = bench.dut.lane_gen[0].u_lane.u_clock_gate.u_icg.GCLK;
  assign gate_clock[1] = bench.dut.lane_gen[1].u_lane.u_clock_gate.u_icg.GCLK;
  assign gate_clock[2] = bench.dut.lane_gen[2].u_lane.u_clock_gate.u_icg.GCLK;
  assign gate_clock[3] = bench.dut.lane_gen[3].u_lane.u_clock_gate.u_icg.GCLK;
  assign gate_clock[4] = bench.dut.u_lift_l1.u_clock_gate.u_icg.GCLK;
  assign gate_clock[5] = bench.dut.u_lift_l2.u_clock_gate.u_icg.GCLK;
  assign gate_clock[6] = bench.dut.u_lift_l3.u_clock_gate.u_icg.GCLK;
  assign gate_clock[7] = bench.dut.u_vst.u_clock_gate.u_icg.GCLK;
  assign gate_clock[8] = bench.dut.u_config.u_clock_gate.u_icg.GCLK;
  assign gate_clock[9] = bench.dut.u_parser.u_clock_gate.u_icg.GCLK;

  assign lane_busy[0] = bench.dut.lane_gen[0].u_lane.busy;
  assign lane_busy[1] = bench.dut.lane_gen[1].u_lane.busy;
  assign lane_busy[2] = bench.dut.lane_gen[2].u_lane.busy;
  assign lane_busy[3] = bench.dut.lane_gen[3].u_lane.busy;
`endif

  string macro_names [MACROS] = '{
    "u_bandbuf.page0_bank0", "u_bandbuf.page0_bank1", "u_bandbuf.page0_bank2", "u_bandbuf.page0_bank3",
    "u_bandbuf.page1_bank0", "u_bandbuf.page1_bank1", "u_bandbuf.page1_bank2", "u_bandbuf.page1_bank3",
    "u_lift_l1.u_lines", "u_lift_l2.u_lines", "u_lift_l3.u_lines", "u_ingress.u_fifo_ram"};
  string gate_names [GATES] = '{
    "lane_gen[0].u_lane", "lane_gen[1].u_lane", "lane_gen[2].u_lane", "lane_gen[3].u_lane",
    "u_lift_l1", "u_lift_l2", "u_lift_l3", "u_vst", "u_config", "u_parser"};

  // +activity=virus holds the workload to the power-virus definition over the output window,
  // +activity=idle requires every clock gate to close once the output has left
  string mode = "virus";
  logic judged = 1'b0;

  initial begin
    void'($value$plusargs("activity=%s", mode));
    if (mode != "virus" && mode != "idle")
      bench.fail($sformatf("unknown +activity=%s", mode));
  end

  // output window, first beat to last beat
  logic window = 1'b0;
  int cycles = 0;
  int macro_count [MACROS] = '{default: 0};
  int gate_count [GATES] = '{default: 0};
  int lane_count [LANES] = '{default: 0};

  always @(negedge bench.clk_core) begin
    window <= bench.received_beats > 0 && bench.received_beats < bench.expected_beats;
    if (window) begin
      cycles++;
      for (int index = 0; index < MACROS; index++)
        macro_count[index] += int'(macro_access[index] === 1'b1);
      for (int index = 0; index < LANES; index++)
        lane_count[index] += int'(lane_busy[index] === 1'b1);
    end
  end

  // quiet window after the last beat
  logic quiet = 1'b0;
  int quiet_cycles = 0;
  int quiet_count [GATES] = '{default: 0};
  int after_last = 0;

  always @(negedge bench.clk_core) begin
    if (bench.expected_beats > 0 && bench.received_beats == bench.expected_beats)
      after_last++;
    quiet <= after_last > IDLE_SETTLE && after_last <= IDLE_SETTLE + IDLE_CYCLES;
    if (quiet)
      quiet_cycles++;
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : gate_gen
    always @(posedge gate_clock[gate]) begin
      if (window)
        gate_count[gate]++;
      if (quiet)
        quiet_count[gate]++;
    end
  end

  // code-blocks of the sent stream
  function automatic int count_blocks(input logic eight_only);
    int blocks;
    blocks = 0;
    for (int index = 0; index < bench.stream_beats; index++)
      if (bench.packet_start[index] == index && bench.packet_type[index] == 4'd4
          && (!eight_only || bench.stream_words[index][11:8] == 4'd8))
        blocks++;
    return blocks;
  endfunction

  int misses = 0;

  task automatic note_miss(inout string miss, input string text);
    misses++;
    if (miss == "")
      miss = text;
  endtask

  task automatic report_window(output string miss);
    int blocks;
    int eight;
    blocks = count_blocks(1'b0);
    eight = count_blocks(1'b1);
    miss = "";
    $display("ACTIVITY window cycles %0d", cycles);
    $display("ACTIVITY blocks eight_planes %0d %0d", eight, blocks);
    for (int index = 0; index < MACROS; index++)
      $display("ACTIVITY macro %s %0d %0d", macro_names[index], macro_count[index], cycles);
    for (int index = 0; index < GATES; index++)
      $display("ACTIVITY gate %s %0d %0d", gate_names[index], gate_count[index], cycles);
    for (int index = 0; index < LANES; index++)
      $display("ACTIVITY lane %0d busy %0d %0d", index, lane_count[index], cycles);
    if (mode != "virus")
      return;

    // the first miss is reported, macros before gates before lanes
    if (cycles == 0 || blocks == 0)
      note_miss(miss, "no output window or no code-block");
    if (eight != blocks)
      note_miss(miss, $sformatf("%0d of %0d code-blocks have eight planes", eight, blocks));
    for (int index = 0; index < MACROS; index++)
      if (macro_count[index] < cycles)
        note_miss(miss, $sformatf("macro %s accessed in %0d of %0d cycles", macro_names[index], macro_count[index], cycles));
    for (int index = 0; index < GATES; index++)
      if (gate_count[index] < cycles)
        note_miss(miss, $sformatf("gate %s open in %0d of %0d cycles", gate_names[index], gate_count[index], cycles));
`ifndef ACTIVITY_NO_LANE_FLOPS
    for (int index = 0; index < LANES; index++)
      if (lane_count[index] * 100 < LANE_BUSY_PERCENT * cycles)
        note_miss(miss, $sformatf("lane %0d busy in %0d of %0d cycles, under %0d%%", index, lane_count[index], cycles,
                                  LANE_BUSY_PERCENT));
`endif
  endtask

  task automatic report_quiet(output string miss);
    miss = "";
    $display("ACTIVITY quiet cycles %0d", quiet_cycles);
    for (int index = 0; index < GATES; index++)
      $display("ACTIVITY quiet_gate %s %0d %0d", gate_names[index], quiet_count[index], quiet_cycles);
    for (int index = 0; index < GATES; index++)
      if (quiet_count[index] != 0)
        note_miss(miss, $sformatf("gate %s open in %0d of %0d cycles after the last beat", gate_names[index],
                                  quiet_count[index], quiet_cycles));
  endtask

  // judged before the bench's own verdict, which waits longer than both windows
  always @(negedge bench.clk_core) begin
    string miss;
    miss = "";
    if (!judged && mode == "virus" && after_last > 1) begin
      judged = 1'b1;
      report_window(miss);
      if (miss != "")
        bench.fail($sformatf("activity: %0d counts under the definition, first %s", misses, miss));
    end
    if (!judged && mode == "idle" && after_last > IDLE_SETTLE + IDLE_CYCLES + 1) begin
      judged = 1'b1;
      report_window(miss);
      report_quiet(miss);
      if (miss != "")
        bench.fail($sformatf("activity: %0d gates open after the last beat, first %s", misses, miss));
    end
  end

  final begin
    if (!judged && !bench.failed)
      $display("BENCH FAIL activity: the run ended before its counts were judged");
  end

endmodule
