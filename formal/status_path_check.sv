module status_path_check (
  input logic clk,
  input logic core_reset,
  input logic reset_seen,
  input logic halt,
  input logic halt_reject,
  input logic halt_overflow,
  input logic status_halted,
  input logic status_halt_reject,
  input logic status_halt_overflow
);

  logic was_reset;
  logic [2:0] was_queue;

  // queue outputs at the last clk edge
  always_ff @(posedge clk) begin
    was_reset <= core_reset;
    was_queue <= {halt, halt_reject, halt_overflow};
  end

  always_comb begin
    if (reset_seen) begin
      status_follows_queue: assert ({status_halted, status_halt_reject, status_halt_overflow} == (was_reset ? 3'b000 : was_queue));
      status_has_cause: assert (status_halted == (status_halt_reject | status_halt_overflow));
    end
  end

endmodule

module ring_status_check (
  input logic        clk_ring,
  input logic        reset_seen,
  input logic        read_hit,
  input logic [7:0]  frame_index,
  input logic        halted,
  input logic        halt_reject,
  input logic        halt_overflow,
  input logic [2:0]  sync_first,
  input logic [2:0]  sync_last,
  input logic        ring_out_valid,
  input logic [47:0] ring_out_data
);

  logic [2:0] first;
  logic [2:0] last;
  logic [1:0] edges = 2'd0;
  logic asked;
  logic [2:0] expected;
  logic [2:0] after_reset = 3'b000;

  // core status as sampled at the last two clk_ring edges
  always_ff @(posedge clk_ring) begin
    first <= {halted, halt_reject, halt_overflow};
    last <= first;
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
    asked <= read_hit && frame_index == 8'h02;
    expected <= last;
    after_reset <= {after_reset[1:0], reset_seen};
  end

  always_comb begin
    if (edges >= 2'd1) begin
      sync_first_stage: assert (sync_first == first);
    end
    if (edges >= 2'd2) begin
      sync_last_stage: assert (sync_last == last);
    end
    if (edges == 2'd3 && asked) begin
      status_response: assert (ring_out_valid && ring_out_data[47:46] == 2'd3 && ring_out_data[39:32] == 8'h02
                               && {ring_out_data[3], ring_out_data[5], ring_out_data[6]} == expected);
    end
  end

  always_comb begin
    cover_response_both: cover (after_reset[2] && asked && expected == 3'b111);
  end

endmodule

// checks begin with the queue's own, at the first core reset
bind riobamba_ece status_path_check u_status_path_check (
  .reset_seen (u_desc_queue.u_halt_cause_check.reset_seen),
  .*
);

bind ring_node ring_status_check u_ring_status_check (
  .reset_seen (riobamba_ece.u_desc_queue.u_halt_cause_check.reset_seen),
  .sync_first ({u_halted_sync.first, u_halt_reject_sync.first, u_halt_overflow_sync.first}),
  .sync_last  ({halted_sync, halt_reject_sync, halt_overflow_sync}),
  .*
);
