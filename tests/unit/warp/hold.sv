// Planner monitor for mutant 106, which counts the cycles in which the commit stage holds with the first stage empty
module warp_hold (
  input logic clk,
  input logic rst_n,
  input logic start,
  input logic advance,
  input logic emit,
  input logic p0_valid,
  input logic p2_valid,
  input logic commit,
  input logic groups_done
);

  // phase 0 before the first group of a job, 1 between groups, 2 after the last group
  int     phase = 0;
  int     jobs = 0;
  longint bubbles [3] = '{0, 0, 0};
  longint held [3] = '{0, 0, 0};
  longint held_empty [3] = '{0, 0, 0};

  always @(posedge clk) begin
    if (start) begin
      jobs++;
      phase = 0;
    end else if (rst_n && jobs != 0) begin
      if (advance && !emit)
        bubbles[phase]++;
      if (p2_valid && !commit) begin
        held[phase]++;
        if (!p0_valid)
          held_empty[phase]++;
      end
      if (emit && phase == 0)
        phase = 1;
      if (groups_done && phase == 1)
        phase = 2;
    end
  end

  final begin
    $display("HOLD jobs %0d, bubbles into the first stage %0d before the first group, %0d between groups, %0d after the last",
             jobs, bubbles[0], bubbles[1], bubbles[2]);
    $display("HOLD commit stage held %0d cycles, with the first stage empty %0d (before the first group %0d, between groups %0d, after the last %0d)",
             held[0] + held[1] + held[2], held_empty[0] + held_empty[1] + held_empty[2], held_empty[0], held_empty[1],
             held_empty[2]);
  end

endmodule

bind fba_warp_plan warp_hold hold (.clk, .rst_n, .start, .advance, .emit, .p0_valid, .p2_valid, .commit, .groups_done);
