diff -ruN a/tb/halt_cause_test.sv b/tb/halt_cause_test.sv
--- a/tb/halt_cause_test.sv
+++ b/tb/halt_cause_test.sv
@@ -0,0 +1,193 @@
+  // halt cause in STATUS, read over the ring as software reads it
+
+  function automatic string cause_text(bit [1:0] cause);
+    return $sformatf("HALT_REJECT %b and HALT_OVERFLOW %b", cause[0], cause[1]);
+  endfunction
+
+  // a read that sees HALTED first may show the cause bits still clear, so the check takes the next one
+  task automatic expect_halt(bit [1:0] cause, string when);
+    bit [31:0] status;
+    wait_status(STATUS_HALTED, STATUS_HALTED, when);
+    read_status(status);
+    check(status[3] && status[6:5] == cause,
+          $sformatf("STATUS %h %s, expected HALTED with %s", status, when, cause_text(cause)));
+  endtask
+
+  task automatic expect_clear(string when);
+    bit [31:0] status;
+    read_status(status);
+    check(!status[3] && status[6:5] == 2'b00, $sformatf("STATUS %h %s, expected HALTED and both cause bits clear", status, when));
+  endtask
+
+  task automatic expect_id(string when);
+    bit [31:0] value;
+    ring_read(REG_ID, value);
+    check(value == ID_VALUE, $sformatf("ID %h %s", value, when));
+  endtask
+
+  // reads STATUS back to back from the APPLY on. One response may show HALTED and the cause apart.
+  task automatic end_halt(code_t code, bit [1:0] cause, string when);
+    bit [31:0] status;
+    int apart = 0;
+    int reads = 0;
+    load_registers(code);
+    model.apply(code);
+    ring_write(REG_CONTROL, 32'h1);
+    apply_sent = 1;
+    do begin
+      read_status(status);
+      reads++;
+      if (status[3] != (status[6:5] != 2'b00)) begin
+        apart++;
+        check(apart == 1 && status[6:5] inside {2'b00, cause},
+              $sformatf("STATUS %h while the halt %s ends, expected HALTED with %s or all clear", status, when, cause_text(cause)));
+      end else if (status[3]) begin
+        check(status[6:5] == cause, $sformatf("STATUS %h before the halt %s ended, expected %s", status, when, cause_text(cause)));
+      end
+    end while ((status[3] || status[6:5] != 2'b00) && reads < 400);
+    check(reads < 400, $sformatf("the halt %s never ended", when));
+    expect_clear($sformatf("after the APPLY that ended the halt %s", when));
+    wait_status(STATUS_PENDING | STATUS_CONFIGURED | STATUS_HALTED, STATUS_CONFIGURED, "the copy landing");
+  endtask
+
+  task automatic ring_reset_in_halt(bit [1:0] cause);
+    bit [47:0] response;
+    bit lost;
+    int frames [$];
+    int answered = 0;
+
+    @(posedge clk_ring);
+    #0.7;
+    rst_ring_n = 1'b0;
+    repeat (8) @(posedge clk_ring);
+    #0.7;
+    rst_ring_n = 1'b1;
+
+    // reads from the first cycle on, some of which the node drops while its reset releases
+    for (int i = 0; i < 8; i++)
+      frames.push_back(ring_send(ring_frame(2'd2, ring_node_id, REG_STATUS, 32'h0)));
+    foreach (frames[i]) begin
+      ring_wait(frames[i], response, lost);
+      if (lost)
+        continue;
+      answered++;
+      check(response[3] && response[6:5] == cause,
+            $sformatf("STATUS %h in read %0d after a ring reset during the halt, expected HALTED with %s", response[31:0], i, cause_text(cause)));
+      check(response[2:0] == 3'b100, $sformatf("STATUS %h in read %0d after a ring reset, expected CONFIGURED alone of bits 2:0", response[31:0], i));
+    end
+    check(answered > 0, "no STATUS read answered after the ring reset");
+    expect_halt(cause, "after a ring reset during the halt");
+    expect_id("after a ring reset during the halt");
+  endtask
+
+  // the lag allows four clk cycles for the reset synchronizer and three clk_ring cycles for the status ones
+  task automatic core_reset_in_halt();
+    #(period_ns * 0.2);
+    rst_n = 1'b0;
+    desc_enable = 0;
+    desc_flush = 1;
+    clk_cycles(6);
+    ring_cycles(4);
+    expect_clear("during a core reset in the halt");
+    expect_id("during a core reset");
+    while (core_low < 8)
+      clk_cycles(1);
+    #(period_ns * 0.2);
+    rst_n = 1'b1;
+    ready_watch = 1;
+    desc_enable = 1;
+    expect_clear("after a core reset in the halt");
+    expect_id("after a core reset");
+    wait_status(STATUS_PENDING | STATUS_CONFIGURED | STATUS_HALTED, STATUS_CONFIGURED, "the copy after the core reset");
+  endtask
+
+  task automatic test_halt_cause();
+    code_t code = make_code(2, 1);
+    int a;
+    int mark;
+    descriptor_t overlap;
+    longint start = cycle;
+
+    configure(code);
+    expect_id("before the halts");
+    expect_clear("before the halts");
+
+    // rejected descriptor, with an overflowing piece in flight that lands during the halt
+    a = next_segment;
+    mark = record_log.size();
+    model.hold_halt = 1;
+    read_hold_new = 1;
+    void'(post(0, a, 0, 256));
+    overlap = post(0, a, 0, 32);
+    wait_issued(overlap, 1);
+    desc_queue.push_back(make_descriptor(source_cursor, 64, 2, a, 64));
+    source_cursor += 40'h2000;
+    expect_halt(CAUSE_REJECT, "after a rejected descriptor");
+    read_hold_new = 0;
+    release_reads(0, '0);
+    wait_records(0, 20000, "records after the rejected descriptor");
+    model.hold_halt = 0;
+    check(record_log.size() == mark + 2 && record_kind(mark) == KIND_REJECTED && record_kind(mark + 1) == KIND_DISCARDED
+          && record_log[mark + 1][54], {"the overflow during the halt did not discard its segment with the overflow flag", records_since(mark)});
+    expect_halt(CAUSE_REJECT, "after an overflow during the reject halt");
+    ring_reset_in_halt(CAUSE_REJECT);
+    end_halt(code, CAUSE_REJECT, "on the rejected descriptor");
+    next_segment += 2;
+
+    // member overflow, then a descriptor that would be rejected, taken and dropped during the halt
+    a = next_segment;
+    mark = record_log.size();
+    void'(post(0, a, 0, 256));
+    void'(post(0, a, 0, 64));
+    expect_halt(CAUSE_OVERFLOW, "after a member overflow");
+    wait_records(0, 20000, "records after the member overflow");
+    check(record_log.size() == mark + 1 && record_kind(mark) == KIND_DISCARDED && record_log[mark][54],
+          {"the member overflow did not discard its segment with the overflow flag", records_since(mark)});
+    desc_queue.push_back(make_descriptor(source_cursor, 0, 1, a + 1, 0));
+    desc_queue.push_back(make_descriptor(source_cursor, 64, 3, a + 1, 0));
+    source_cursor += 40'h2000;
+    wait_offered();
+    clk_cycles(50);
+    check(record_log.size() == mark + 1, {"records for descriptors dropped during the halt", records_since(mark)});
+    expect_halt(CAUSE_OVERFLOW, "after bad descriptors during the overflow halt");
+    core_reset_in_halt();
+    next_segment += 2;
+
+    // piece for a retired segment, held back until its segment retires by every read ID taken
+    a = next_segment;
+    mark = record_log.size();
+    void'(post(0, a, 0, 256));
+    void'(post(1, a, 0, 256));
+    b_hold[1] = 1;
+    for (int i = 0; i < 20000 && !parity_aw_at.exists(current_key(a)); i++)
+      clk_cycles(1);
+    check(parity_aw_at.exists(current_key(a)), "segment never closed");
+    read_hold_new = 1;
+    for (int i = 0; i < 32; i++)
+      void'(post(0, a + 1, 8 * i, 8));
+    for (int i = 0; i < 20000 && reads_in_flight(1) < 32; i++)
+      clk_cycles(1);
+    check(reads_in_flight(1) == 32, "the next segment never held every read ID");
+    model.drop_next = 1;
+    void'(post(0, a, 0, 32));
+    wait_offered();
+    clk_cycles(200);
+    b_hold[1] = 0;
+    expect_halt(CAUSE_OVERFLOW, "after a piece for a retired segment");
+    read_hold_new = 0;
+    release_reads(0, '0);
+    wait_records(0, 20000, "records after the dropped piece");
+    check(record_log.size() == mark + 2 && record_kind(mark) == KIND_RETIRED && record_kind(mark + 1) == KIND_DISCARDED,
+          {"segments around the dropped piece did not retire and discard", records_since(mark)});
+    expect_halt(CAUSE_OVERFLOW, "after the records of the dropped piece");
+    end_halt(code, CAUSE_OVERFLOW, "on the dropped piece");
+    next_segment += 2;
+
+    // traffic after the last halt
+    push_rows(next_segment, 2, 2, 0);
+    next_segment += 2;
+    wait_drained(20000, "traffic after the halts");
+    expect_clear("at the end");
+    expect_id("at the end");
+    $display("halt cause run: %0d clk cycles from the first configuration", cycle - start);
+  endtask
diff -ruN a/tb/riobamba_ece_tb.sv b/tb/riobamba_ece_tb.sv
--- a/tb/riobamba_ece_tb.sv
+++ b/tb/riobamba_ece_tb.sv
@@ -9,7 +9,7 @@
   localparam bit [7:0] REG_K = 8'h03;
   localparam bit [7:0] REG_COEF = 8'h04;
   localparam bit [7:0] REG_BASE = 8'h10;
-  localparam bit [31:0] ID_VALUE = 32'h0ece0001;
+  localparam bit [31:0] ID_VALUE = 32'h0ece0002;
 
   localparam bit [4:0] STATUS_PENDING = 5'h01;
   localparam bit [4:0] STATUS_SHADOW_VALID = 5'h02;
@@ -17,6 +17,10 @@
   localparam bit [4:0] STATUS_HALTED = 5'h08;
   localparam bit [4:0] STATUS_IDLE = 5'h10;
 
+  // halt cause, STATUS bits 6:5
+  localparam bit [1:0] CAUSE_REJECT = 2'b01;
+  localparam bit [1:0] CAUSE_OVERFLOW = 2'b10;
+
   localparam bit [1:0] OKAY = 2'b00;
   localparam bit [1:0] SLVERR = 2'b10;
   localparam bit [1:0] DECERR = 2'b11;
@@ -339,6 +343,8 @@
   int rejected_sent = 0;
   longint first_offer_cycle = -1;
   bit [15:0] next_tag = 16'h0001;
+  bit [1:0] halt_cause = '0;
+  bit halt_seen = 0;
 
   always @(posedge clk) begin
     int status;
@@ -358,6 +364,9 @@
           rejected_sent++;
         if (status == 2)
           dropped++;
+        if (model.halted && !halt_seen)
+          halt_cause = status == 1 ? CAUSE_REJECT : CAUSE_OVERFLOW;
+        halt_seen = model.halted;
       end
       desc_valid <= 1'b0;
       offer_wait = 0;
@@ -384,6 +393,11 @@
           first_offer_cycle = cycle;
       end
     end
+
+    // a halt that the model took outside accept, through halt_now, is an overflow
+    if (model.halted && !halt_seen)
+      halt_cause = CAUSE_OVERFLOW;
+    halt_seen = model.halted;
   end
 
   // record monitor
@@ -1046,6 +1060,20 @@
     end
   endfunction
 
+  // HALTED and the cause bits have a synchronizer each, so a response formed in the cycle in which
+  // they change may show them apart. Such a response is let pass once, and the cause is checked only
+  // in responses where HALTED and the cause bits agree, against the model's while it is halted.
+  bit status_apart = 0;
+
+  function automatic void check_halt_cause(bit [6:0] status);
+    bit apart = status[3] != (status[6:5] != 2'b00);
+    if (apart)
+      check(!status_apart, $sformatf("STATUS %h shows HALTED and the halt cause apart in two responses running", status));
+    else if (status[3] && model.halted && halt_seen)
+      check(status[6:5] == halt_cause, $sformatf("STATUS %h, expected halt cause %b", status, halt_cause));
+    status_apart = apart;
+  endfunction
+
   function automatic void check_ring_output(bit strict);
     bit [47:0] expected;
     bit ours;
@@ -1055,7 +1083,8 @@
       expected = {2'd3, prev_in_data[45:32], register_value(prev_in_data[39:32])};
 
     if (ours && prev_in_data[47:46] == 2'd2 && prev_in_data[39:32] == REG_STATUS) begin
-      check(ring_out_data[47:5] === expected[47:5], $sformatf("ring STATUS response %h", ring_out_data));
+      check(ring_out_data[47:7] === expected[47:7], $sformatf("ring STATUS response %h", ring_out_data));
+      check_halt_cause(ring_out_data[6:0]);
     end else if (ours && prev_in_data[47:46] == 2'd2 && !strict && prev_in_data[39:32] != REG_ID) begin
       check(ring_out_data[47:32] === expected[47:32], $sformatf("ring response %h to %h near a ring reset", ring_out_data, prev_in_data));
     end else begin
@@ -2357,6 +2386,8 @@
     case_apply_at_retire();
   endtask
 
+`include "tb/halt_cause_test.sv"
+
   // end of run
   function automatic void final_check();
     int bad = 0;
@@ -2391,8 +2422,30 @@
              mem.size(), accepted, records, parity_bursts, rready_lows);
   endfunction
 
+  task automatic run_test(string name);
+    case (name)
+      "workload_aligned": test_workload_aligned();
+      "shifted": test_shifted();
+      "coarse": test_coarse();
+      "k2": test_k2();
+      "reorder": test_reorder();
+      "backpressure": test_backpressure();
+      "errors": test_errors();
+      "ring": test_ring();
+      "apply_at_retire": case_apply_at_retire();
+      "closed_at_issue": test_closed_at_issue();
+      "core_reset": test_core_reset();
+      "ring_reset": test_ring_reset();
+      "both_resets": test_both_resets();
+      "cases": test_cases();
+      "halt_cause": test_halt_cause();
+      default: fail($sformatf("unknown test %s", name));
+    endcase
+  endtask
+
   initial begin
     int model_errors;
+    string then_name;
     if (!$value$plusargs("test=%s", test_name))
       test_name = "workload_aligned";
     if (!$value$plusargs("seed=%d", seed))
@@ -2431,23 +2484,14 @@
       next_segment = 24'h0f0000 + 2 + random_below(1000);
     end
 
-    case (test_name)
-      "workload_aligned": test_workload_aligned();
-      "shifted": test_shifted();
-      "coarse": test_coarse();
-      "k2": test_k2();
-      "reorder": test_reorder();
-      "backpressure": test_backpressure();
-      "errors": test_errors();
-      "ring": test_ring();
-      "apply_at_retire": case_apply_at_retire();
-      "closed_at_issue": test_closed_at_issue();
-      "core_reset": test_core_reset();
-      "ring_reset": test_ring_reset();
-      "both_resets": test_both_resets();
-      "cases": test_cases();
-      default: fail($sformatf("unknown test %s", test_name));
-    endcase
+    run_test(test_name);
+
+    // a second test may follow in the same run, from the state that the first leaves
+    if ($value$plusargs("then=%s", then_name)) begin
+      wait_drained(50000, $sformatf("end of %s", test_name));
+      test_name = then_name;
+      run_test(then_name);
+    end
 
     wait_drained(50000, "end of run");
     final_check();
