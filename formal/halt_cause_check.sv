module halt_cause_check (
  input logic clk,
  input logic core_reset,
  input logic scan_en,
  input logic refuse,
  input logic overflow,
  input logic piece_behind,
  input logic copy_done,
  input logic halt,
  input logic halt_reject,
  input logic halt_overflow,
  input logic reject
);

  logic reset_seen = 1'b0;
  logic was_reset;
  logic was_halted;
  logic was_apply;
  logic was_reject;
  logic was_overflow;
  logic was_reject_bit;
  logic was_overflow_bit;
  logic running;

  // functional mode
  always_comb begin
    assume (!scan_en);
  end

  // queue state and causes at the last clk edge
  always_ff @(posedge clk) begin
    reset_seen <= reset_seen | core_reset;
    was_reset <= core_reset;
    was_halted <= halt;
    was_apply <= copy_done;
    was_reject <= refuse;
    was_overflow <= overflow | piece_behind;
    was_reject_bit <= halt_reject;
    was_overflow_bit <= halt_overflow;
  end

  assign running = reset_seen & ~was_reset & ~was_halted & ~was_apply;

  // halt cause rules
  always_comb begin
    if (running && !(was_reject && was_overflow)) begin
      taken_with_halt: assert (halt == (was_reject | was_overflow) && halt_reject == was_reject && halt_overflow == was_overflow);
    end
    if (running && was_reject && was_overflow) begin
      two_causes: assert (halt && halt_reject && halt_overflow);
    end
    if (reset_seen && !was_reset && was_halted && !was_apply) begin
      held_while_halted: assert (halt && halt_reject == was_reject_bit && halt_overflow == was_overflow_bit);
    end
    if (reset_seen && !was_reset && was_halted && was_apply) begin
      cleared_by_apply: assert (!halt && !halt_reject && !halt_overflow);
    end
    if (reset_seen && !was_reset && !was_halted && was_apply) begin
      apply_cycle_cause: assert (!halt && !halt_reject && !halt_overflow && reject == was_reject);
    end
    if (reset_seen && was_reset) begin
      cleared_by_reset: assert (!halt && !halt_reject && !halt_overflow);
    end
    if (reset_seen) begin
      halt_has_cause: assert (halt == (halt_reject | halt_overflow));
    end
  end

  // the cases above are reached
  always_comb begin
    cover_two_causes: cover (running && was_reject && was_overflow);
    cover_apply_reject: cover (reset_seen && !was_reset && !was_halted && was_apply && was_reject);
    cover_apply_overflow: cover (reset_seen && !was_reset && !was_halted && was_apply && was_overflow);
    cover_cause_while_halted: cover (reset_seen && !was_reset && was_halted && !was_apply && was_reject_bit && !was_overflow_bit && was_overflow);
    cover_apply_ends_halt: cover (reset_seen && !was_reset && was_halted && was_apply && was_reject_bit && was_overflow_bit);
  end

endmodule

bind desc_queue halt_cause_check u_halt_cause_check (.*);
