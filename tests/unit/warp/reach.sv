// Reach of the planner conditions that the surviving mutants of the warp alone change
module warp_reach;
  import fba_pkg::*;

  // Presence with ring 2 (even chroma rows) taken as present, as rows_present forms it
  function automatic logic [3:0] present_without_ring2(input logic [3:0][7:0] seq, input logic [3:0] step,
                                                       input logic [3:0][1:0] used, input logic even_row,
                                                       input logic [3:0][7:0] written);
    logic [3:0] ready;
    for (int r = 0; r < 4; r++) begin
      logic [7:0] ahead;
      logic       first;
      logic       second;
      ahead = written[r] - seq[r];
      first = ahead != 8'd0 && !ahead[7];
      second = step[r] ? ahead == 8'd128 || (!ahead[7] && ahead > 8'd1) : first;
      ready[r] = r == 2 || !(r < 2 || even_row) || ((first || !used[r][0]) && (second || !used[r][1]));
    end
    return {ready[1] && ready[3], ready[1] && ready[3], ready[0] && ready[2], ready[0] && ready[2]};
  endfunction

  logic [3:0] next_without;
  logic [3:0] here_without;

  always @(posedge tb_warp.clk) begin
    next_without <= present_without_ring2(tb_warp.dut.u_plan.q_ring_seq, tb_warp.dut.u_plan.q_ring_step,
                                          tb_warp.dut.u_plan.q_used, tb_warp.dut.u_plan.q_flags.even_row,
                                          tb_warp.dut.done_seq);
    here_without <= present_without_ring2(tb_warp.dut.u_plan.p2_ring_seq, tb_warp.dut.u_plan.p2_ring_step,
                                          tb_warp.dut.u_plan.p2_used, tb_warp.dut.u_plan.p2_flags.even_row,
                                          tb_warp.dut.done_seq);
  end

  // groups held back by ring 2 alone
  int ring2_cycles = 0;
  int ring2_high = 0;
  int ring2_run = 0;
  int ring2_longest = 0;

  always @(posedge tb_warp.clk) begin
    logic [3:0] without;
    logic       alone;
    without = tb_warp.dut.u_plan.advanced ? next_without : here_without;
    alone = tb_warp.rst_n && tb_warp.dut.u_plan.p3_valid && (&without) && !(&tb_warp.dut.u_plan.bank_present)
            && tb_warp.dut.u_plan.space && (tb_warp.dut.u_plan.started || tb_warp.dut.u_plan.primed);
    if (alone) begin
      ring2_cycles++;
      if (tb_warp.dut.u_plan.p2_ring_seq[2][5])
        ring2_high++;
      ring2_run++;
      if (ring2_run > ring2_longest)
        ring2_longest = ring2_run;
    end else begin
      ring2_run = 0;
    end
  end

  // Fit test for slot c + 3
  // Only the misses that may not go before slot c + 3, against the free slots from there on.
  int most_late = 0;
  int one_over = 0;

  always @(posedge tb_warp.clk) begin
    if (tb_warp.rst_n && tb_warp.dut.u_plan.go)
      for (int b = 0; b < 4; b++) begin
        int late;
        int room;
        int failing;
        late = $countones(tb_warp.dut.u_plan.late[b][2]);
        room = int'(tb_warp.dut.u_plan.slot_free[b][2]) + 1;
        failing = 0;
        for (int k = 0; k < 4; k++) begin
          int free_slots;
          free_slots = 0;
          for (int t = k; t < 4; t++)
            free_slots += int'(tb_warp.dut.u_plan.slot_free[b][t]);
          if ($countones(tb_warp.dut.u_plan.late[b][k]) > free_slots)
            failing++;
        end
        if (late > most_late)
          most_late = late;
        if (late == room + 1 && failing == 1)
          one_over++;
      end
  end

  // Commits that one entry's count for slot c + 3 decides
  // Bank 1 entry 0 (mutant 9) and bank 0 entry 1 (mutant 8): the bank is not ready, it is
  // ready without that entry's count, and every other bank is ready. For bank 0 entries 2
  // and 3 (mutant 27) both must be late, so that counting the pair once decides it.
  function automatic logic fits(input logic [3:0][7:0] late, input logic [3:0] free);
    int room;
    room = 0;
    for (int k = 3; k >= 0; k--) begin
      room += int'(free[k]);
      if ($countones(late[k]) > room)
        return 1'b0;
    end
    return 1'b1;
  endfunction

  function automatic logic flips(input int bank, input int entry);
    logic [3:0][7:0] late;
    logic [3:0]      others;
    late = tb_warp.dut.u_plan.late[bank];
    late[2][entry] = 1'b0;
    others = tb_warp.dut.u_plan.bank_ready;
    others[bank] = 1'b1;
    return !tb_warp.dut.u_plan.bank_ready[bank] && (&others) && fits(late, tb_warp.dut.u_plan.slot_free[bank]);
  endfunction

  int hidden_bank1_entry0 = 0;
  int hidden_bank0_entry1 = 0;
  int hidden_bank0_pair = 0;

  always @(posedge tb_warp.clk) begin
    if (tb_warp.rst_n && tb_warp.dut.u_plan.go) begin
      if (flips(1, 0)) begin
        hidden_bank1_entry0++;
        $display("REACH cycle %0d: bank 1 ready without entry 0, group %0d of a row", tb_warp.cycle,
                 tb_warp.dut.u_plan.p2_flags.index);
      end
      if (flips(0, 1)) begin
        hidden_bank0_entry1++;
        $display("REACH cycle %0d: bank 0 ready without entry 1, group %0d of a row", tb_warp.cycle,
                 tb_warp.dut.u_plan.p2_flags.index);
      end
      if (flips(0, 3) && tb_warp.dut.u_plan.late[0][2][2]) begin
        hidden_bank0_pair++;
        $display("REACH cycle %0d: bank 0 ready with entries 2 and 3 counted once, group %0d of a row",
                 tb_warp.cycle, tb_warp.dut.u_plan.p2_flags.index);
      end
    end
  end

  final begin
    $display("REACH ring 2 alone %0d cycles (longest %0d, %0d with bit 5 of its number set)", ring2_cycles,
             ring2_longest, ring2_high);
    $display("REACH slot c+3: at most %0d late misses in one bank, one over its free slots alone %0d times", most_late,
             one_over);
    $display("REACH commit decided by one entry: bank 1 entry 0 %0d times, bank 0 entry 1 %0d times, ",
             hidden_bank1_entry0, hidden_bank0_entry1, "bank 0 entries 2 and 3 %0d times", hidden_bank0_pair);
  end
endmodule

bind tb_warp warp_reach reach();
