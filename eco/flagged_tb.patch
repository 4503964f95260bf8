Testbench for STATUS bit 7 FLAGGED and ID 0x0ECE0003 of release 1.8: the ring check expects both, and +test=flagged
reads them over the ring through the error responses, halts, resets and APPLYs. Apply after eco/flagged_rtl.patch.

--- a/tb/flagged_test.sv
+++ b/tb/flagged_test.sv
@@ -0,0 +1,392 @@
+  // FLAGGED in STATUS, read over the ring as software reads it
+
+  // ring cycles by which FLAGGED read clear ahead of PENDING falling, over the copies that cleared it
+  int clear_lead_min = 0;
+  int clear_lead_max = 0;
+  int clear_watches = 0;
+
+  function automatic void note_clear_lead(int lead);
+    if (clear_watches == 0 || lead < clear_lead_min)
+      clear_lead_min = lead;
+    if (clear_watches == 0 || lead > clear_lead_max)
+      clear_lead_max = lead;
+    clear_watches++;
+  endfunction
+
+  function automatic string flag_name(int flag);
+    case (flag)
+      0: return "read SLVERR";
+      1: return "read DECERR";
+      2: return "data write SLVERR";
+      3: return "data write DECERR";
+      4: return "parity write SLVERR";
+      5: return "parity write DECERR";
+      default: return "member overflow";
+    endcase
+  endfunction
+
+  task automatic read_flagged(bit value, string when);
+    bit [31:0] status;
+    ring_cycles(FLAGGED_LAG);
+    read_status(status);
+    check(status[7] == value, $sformatf("STATUS %h %s, expected FLAGGED %b", status, when, value));
+  endtask
+
+  // STATUS in every ring cycle until the response after the one where PENDING has fallen, which must
+  // show FLAGGED clear, and with ends_halt HALTED and both cause bits clear too. Eight frames stay
+  // queued so that the reads leave back to back.
+  task automatic watch_copy(bit send_apply, bit ends_halt, string when);
+    bit [47:0] response;
+    bit lost;
+    int frames [$];
+    bit [31:0] status;
+    bit fallen = 0;
+    bit done = 0;
+    bit was_set = 0;
+    int reads = 0;
+    int cleared_at = -1;
+
+    if (send_apply)
+      frames.push_back(ring_send(ring_frame(2'd1, ring_node_id, REG_CONTROL, 32'h1)));
+    for (int i = 0; i < 8; i++)
+      frames.push_back(ring_send(ring_frame(2'd2, ring_node_id, REG_STATUS, 32'h0)));
+    if (send_apply) begin
+      ring_wait(frames.pop_front(), response, lost);
+      check(!lost, $sformatf("APPLY %s lost", when));
+    end
+
+    while (frames.size() > 0) begin
+      ring_wait(frames.pop_front(), response, lost);
+      check(!lost, $sformatf("STATUS read %s lost", when));
+      status = response[31:0];
+      reads++;
+      if (send_apply && reads == 1)
+        check(status[0], $sformatf("STATUS %h right after the APPLY %s, expected PENDING", status, when));
+      if (fallen && !done) begin
+        check(!status[7], $sformatf("STATUS %h one ring cycle after PENDING fell %s, expected FLAGGED clear", status, when));
+        if (ends_halt)
+          check(!status[3] && status[6:5] == 2'b00,
+                $sformatf("STATUS %h one ring cycle after PENDING fell %s, expected HALTED and both cause bits clear", status, when));
+        done = 1;
+      end
+      if (status[7])
+        was_set = 1;
+      else if (was_set && cleared_at < 0)
+        cleared_at = reads;
+      if (!status[0] && !fallen) begin
+        fallen = 1;
+        if (was_set)
+          note_clear_lead(cleared_at < 0 ? -1 : reads - cleared_at);
+      end
+      if (!done && reads < 4000)
+        frames.push_back(ring_send(ring_frame(2'd2, ring_node_id, REG_STATUS, 32'h0)));
+    end
+    check(done, $sformatf("PENDING never fell %s", when));
+    wait_status(STATUS_PENDING | STATUS_CONFIGURED, STATUS_CONFIGURED, "the copy landing");
+  endtask
+
+  task automatic apply_watched(code_t code, bit ends_halt, string when);
+    load_registers(code);
+    model.apply(code);
+    apply_sent = 1;
+    watch_copy(1, ends_halt, when);
+  endtask
+
+  function automatic int flagged_since_mark(int mark);
+    int count = 0;
+    for (int i = mark; i < record_log.size(); i++)
+      if (record_log[i][55:48] != 8'h00)
+        count++;
+    return count;
+  endfunction
+
+  task automatic read_back_to_back(int count);
+    bit [47:0] response;
+    bit lost;
+    int frames [$];
+    for (int i = 0; i < count; i++)
+      frames.push_back(ring_send(ring_frame(2'd2, ring_node_id, REG_STATUS, 32'h0)));
+    foreach (frames[i]) begin
+      ring_wait(frames[i], response, lost);
+      check(!lost, "STATUS read lost");
+    end
+    check(response[7], $sformatf("STATUS %h %0d ring cycles after a flagged record was taken, expected FLAGGED", response[31:0], count));
+  endtask
+
+  // two rows with one error response of the kind of the given flag bit
+  task automatic flagged_rows(int flag, int k);
+    int mark = record_log.size();
+    bit [1:0] resp = flag % 2 == 0 ? SLVERR : DECERR;
+
+    case (flag / 2)
+      0: next_read_resp = resp;
+      1: next_write_resp[0] = resp;
+      default: next_write_resp[1] = resp;
+    endcase
+    push_rows(next_segment, 2, k, 0);
+    next_segment += 2;
+
+    // STATUS from the moment the flagged record is taken, so that the ring check sees the lag
+    for (int i = 0; i < 20000 && flagged_since_mark(mark) == 0; i++)
+      clk_cycles(1);
+    read_back_to_back(2 * FLAGGED_LAG);
+
+    wait_drained(20000, $sformatf("rows with a %s", flag_name(flag)));
+    check(next_read_resp == OKAY && next_write_resp[0] == OKAY && next_write_resp[1] == OKAY,
+          $sformatf("no burst took the %s", flag_name(flag)));
+    for (int i = mark; i < record_log.size(); i++)
+      if (record_log[i][55:48] != 8'h00)
+        check(record_log[i][55:48] == 8'h01 << flag, {$sformatf("record after a %s: ", flag_name(flag)), record_text(record_log[i])});
+    check(flagged_since_mark(mark) == 1, {$sformatf("%0d records flagged after a %s", flagged_since_mark(mark), flag_name(flag)), records_since(mark)});
+  endtask
+
+  // a partly described segment discarded on a rejected descriptor
+  task automatic discard_on_reject(code_t code, bit [1:0] read_resp, string when);
+    int a = next_segment;
+    int mark = record_log.size();
+    bit [7:0] flags = read_resp == OKAY ? 8'h00 : (read_resp == SLVERR ? FLAG_READ_SLVERR : FLAG_READ_DECERR);
+
+    next_read_resp = read_resp;
+    void'(post(0, a, 0, 256));
+    void'(post(1, a, 0, 256));
+    wait_quiet(20000, $sformatf("partial segment %s", when));
+    desc_queue.push_back(make_descriptor(source_cursor, 64, code.k, a, 0));
+    source_cursor += 40'h2000;
+    expect_halt(CAUSE_REJECT, when);
+    wait_records(0, 20000, $sformatf("records %s", when));
+    check(record_log.size() == mark + 2 && record_kind(mark) == KIND_REJECTED && record_kind(mark + 1) == KIND_DISCARDED
+          && record_log[mark + 1][55:48] == flags, {$sformatf("records %s are not a rejected and a discarded one with flags %h", when, flags), records_since(mark)});
+    next_segment += 1;
+  endtask
+
+  task automatic ring_reset_flagged();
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
+      check(response[7], $sformatf("STATUS %h in read %0d after a ring reset, expected FLAGGED", response[31:0], i));
+      check(response[2:0] == 3'b100, $sformatf("STATUS %h in read %0d after a ring reset, expected CONFIGURED alone of bits 2:0", response[31:0], i));
+    end
+    check(answered > 0, "no STATUS read answered after the ring reset");
+    expect_id("after a ring reset with FLAGGED set");
+  endtask
+
+  task automatic core_reset_flagged();
+    #(period_ns * 0.2);
+    rst_n = 1'b0;
+    desc_enable = 0;
+    desc_flush = 1;
+    clk_cycles(6);
+    read_flagged(0, "during a core reset");
+    while (core_low < 8)
+      clk_cycles(1);
+    #(period_ns * 0.2);
+    rst_n = 1'b1;
+    ready_watch = 1;
+    desc_enable = 1;
+    read_flagged(0, "after a core reset");
+    expect_id("after a core reset with FLAGGED set");
+    wait_status(STATUS_PENDING | STATUS_CONFIGURED | STATUS_HALTED, STATUS_CONFIGURED, "the copy after the core reset");
+  endtask
+
+  // APPLY while a flagged row has retired and the next is half described, so the copy must wait
+  task automatic apply_in_partial_row(code_t code);
+    int a = next_segment;
+    bit [31:0] status;
+
+    next_read_resp = SLVERR;
+    push_rows(a, 1, code.k, 0);
+    for (int m = 0; m < 2; m++)
+      desc_queue.push_back(make_descriptor(source_cursor + m * SEGMENT_BYTES, SEGMENT_BYTES, m, a + 1, 0));
+    wait_offered();
+    wait_records(1, 20000, "the flagged row ahead of the half row");
+    read_flagged(1, "after the flagged row ahead of the half row");
+
+    load_registers(code);
+    ring_write(REG_CONTROL, 32'h1);
+    apply_sent = 1;
+    read_status(status);
+    check(status[0] && status[7], $sformatf("STATUS %h right after the APPLY with a segment open, expected PENDING and FLAGGED", status));
+    clk_cycles(200);
+    read_status(status);
+    check(status[0] && status[7], $sformatf("STATUS %h with the APPLY waiting for a segment, expected PENDING and FLAGGED", status));
+
+    // the rest of the half row, with a data write error, posts its record before the copy
+    next_write_resp[0] = DECERR;
+    for (int m = 2; m < code.k; m++)
+      desc_queue.push_back(make_descriptor(source_cursor + m * SEGMENT_BYTES, SEGMENT_BYTES, m, a + 1, 0));
+    source_cursor += 40'h1000;
+    wait_offered();
+    model.apply(code);
+    expect_fresh_window = 1;
+    watch_copy(0, 0, "after an APPLY that waited for a flagged segment");
+    next_segment = a + 2;
+  endtask
+
+  // the last record of a flagged row posted at every phase of the ring clock against a pending APPLY,
+  // with a rejected descriptor waiting to be taken right after the copy
+  task automatic copy_behind_record(code_t code, int delay);
+    int a = next_segment;
+    string when = $sformatf("with the parity responses let go %0d cycles after the APPLY", delay);
+
+    next_read_resp = SLVERR;
+    b_hold[1] = 1;
+    push_rows(a, 1, code.k, 0);
+    for (int i = 0; i < 20000 && !parity_aw_at.exists(current_key(a)); i++)
+      clk_cycles(1);
+    check(parity_aw_at.exists(current_key(a)), "flagged row never wrote its parity");
+    model.apply(code);
+    ring_write(REG_CONTROL, 32'h1);
+    expect_fresh_window = 1;
+    desc_queue.push_back(make_descriptor(source_cursor, 64, code.k, a + 1, 0));
+    source_cursor += 40'h2000;
+    clk_cycles(delay);
+    b_hold[1] = 0;
+    watch_copy(0, 0, when);
+    expect_halt(CAUSE_REJECT, $sformatf("on the descriptor taken after the copy %s", when));
+    wait_records(0, 20000, $sformatf("records %s", when));
+    apply_watched(code, 1, $sformatf("ending the halt %s", when));
+    next_segment = a + 1;
+  endtask
+
+  // an APPLY pending when a reject halts the engine ends the halt at once, right behind a flagged discard
+  task automatic copy_behind_discard(code_t code, int delay);
+    int a = next_segment;
+    int mark = record_log.size();
+    string when = $sformatf("with the reject %0d cycles after the APPLY", delay);
+
+    next_read_resp = DECERR;
+    void'(post(0, a, 0, 256));
+    void'(post(1, a, 0, 256));
+    wait_quiet(20000, $sformatf("partial segment %s", when));
+    load_registers(code);
+    ring_write(REG_CONTROL, 32'h1);
+    clk_cycles(delay);
+    desc_queue.push_back(make_descriptor(source_cursor, 64, code.k, a, 0));
+    source_cursor += 40'h2000;
+    watch_copy(0, 1, when);
+    wait_records(0, 20000, $sformatf("records %s", when));
+    check(record_log.size() == mark + 2 && record_kind(mark) == KIND_REJECTED && record_kind(mark + 1) == KIND_DISCARDED
+          && record_log[mark + 1][55:48] == FLAG_READ_DECERR, {$sformatf("records %s", when), records_since(mark)});
+    model.apply(code);
+    next_segment = a + 1;
+  endtask
+
+  task automatic test_flagged();
+    code_t code = make_code(4, 1);
+    int a;
+    int mark;
+    longint start = cycle;
+
+    configure(code);
+    expect_id("before the flagged records");
+    read_flagged(0, "after the first configuration");
+
+    // no error response
+    push_rows(next_segment, 4, code.k, 0);
+    next_segment += 4;
+    wait_drained(20000, "rows without error responses");
+    read_flagged(0, "after rows without error responses");
+
+    // each error response alone, then a clean row, then the APPLY that clears it
+    for (int flag = 0; flag < 6; flag++) begin
+      flagged_rows(flag, code.k);
+      read_flagged(1, $sformatf("after a %s", flag_name(flag)));
+      push_rows(next_segment, 1, code.k, 0);
+      next_segment += 1;
+      wait_drained(20000, "a row without flags");
+      read_flagged(1, $sformatf("after a row without flags behind a %s", flag_name(flag)));
+      apply_watched(code, 0, $sformatf("after a %s", flag_name(flag)));
+      read_flagged(0, $sformatf("after the APPLY behind a %s", flag_name(flag)));
+    end
+
+    // member overflow, whose discarded record carries flag bit 6
+    a = next_segment;
+    mark = record_log.size();
+    void'(post(0, a, 0, 256));
+    void'(post(0, a, 0, 64));
+    expect_halt(CAUSE_OVERFLOW, "after a member overflow");
+    wait_records(0, 20000, "records after the member overflow");
+    check(record_log.size() == mark + 1 && record_kind(mark) == KIND_DISCARDED && record_log[mark][55:48] == FLAG_OVERFLOW,
+          {"the member overflow did not discard its segment with flag bit 6 alone", records_since(mark)});
+    read_flagged(1, "after a member overflow");
+    apply_watched(code, 1, "ending the overflow halt");
+    next_segment += 2;
+
+    // a rejected record alone, the first descriptor after the copy
+    mark = record_log.size();
+    desc_queue.push_back(make_descriptor(source_cursor, 64, code.k, next_segment, 0));
+    source_cursor += 40'h2000;
+    expect_halt(CAUSE_REJECT, "after a rejected descriptor alone");
+    wait_records(0, 20000, "the rejected record alone");
+    check(record_log.size() == mark + 1 && record_kind(mark) == KIND_REJECTED, {"a rejected descriptor alone did not post one rejected record", records_since(mark)});
+    read_flagged(0, "after a rejected record alone");
+    apply_watched(code, 1, "ending the halt of a rejected record alone");
+
+    // discarded records during a halt, with FLAGGED clear and set before
+    discard_on_reject(code, OKAY, "of a discard without flags");
+    read_flagged(0, "after a discarded record without flags");
+    apply_watched(code, 1, "ending a halt with a discarded record without flags");
+    discard_on_reject(code, DECERR, "of a discard with a read flag");
+    read_flagged(1, "after a discarded record with flags");
+    apply_watched(code, 1, "ending a halt with a flagged discarded record");
+    flagged_rows(4, code.k);
+    discard_on_reject(code, OKAY, "of a discard without flags, FLAGGED set before");
+    read_flagged(1, "after a halt with a discarded record without flags, FLAGGED set before");
+    apply_watched(code, 1, "ending a halt with FLAGGED set before it");
+
+    // ring reset alone, then traffic on the copy that the core kept
+    flagged_rows(1, code.k);
+    ring_reset_flagged();
+    push_rows(next_segment, 2, code.k, 0);
+    next_segment += 2;
+    wait_drained(20000, "rows after the ring reset");
+    read_flagged(1, "after rows behind the ring reset");
+    apply_watched(code, 0, "after the ring reset");
+
+    // core reset alone
+    flagged_rows(2, code.k);
+    read_flagged(1, "before the core reset");
+    core_reset_flagged();
+    push_rows(next_segment, 2, code.k, 0);
+    next_segment += 2;
+    wait_drained(20000, "rows after the core reset");
+    read_flagged(0, "after rows behind the core reset");
+
+    // APPLY with a flagged segment still open
+    apply_in_partial_row(code);
+    read_flagged(0, "after the copy behind the half row");
+
+    // a copy and a record post in one cycle, sought at every offset in two ring periods; the
+    // bench cannot see inside the design, so the scoreboard's own assertion holds FLAGGED there
+    for (int delay = 0; delay < 10; delay++)
+      copy_behind_record(code, delay);
+    for (int delay = 0; delay < 5; delay++)
+      copy_behind_discard(code, delay);
+    $display("flagged run: FLAGGED read clear %0d to %0d ring cycles before PENDING fell, over %0d copies that cleared it",
+             clear_lead_min, clear_lead_max, clear_watches);
+
+    // traffic after the last copy
+    push_rows(next_segment, 2, code.k, 0);
+    next_segment += 2;
+    wait_drained(20000, "rows at the end");
+    read_flagged(0, "at the end");
+    expect_id("at the end");
+    $display("flagged run: %0d clk cycles from the first configuration", cycle - start);
+  endtask
--- a/tb/riobamba_ece_tb.sv
+++ b/tb/riobamba_ece_tb.sv
@@ -9,7 +9,7 @@
   localparam bit [7:0] REG_K = 8'h03;
   localparam bit [7:0] REG_COEF = 8'h04;
   localparam bit [7:0] REG_BASE = 8'h10;
-  localparam bit [31:0] ID_VALUE = 32'h0ece0002;
+  localparam bit [31:0] ID_VALUE = 32'h0ece0003;
 
   localparam bit [4:0] STATUS_PENDING = 5'h01;
   localparam bit [4:0] STATUS_SHADOW_VALID = 5'h02;
@@ -278,6 +278,7 @@
     // a core reset loses the open window once it has surely reached the core
     if (!rst_n && core_low == 5) begin
       model.core_reset();
+      flagged_core_reset();
       quiesce <= !fabric_reset && fabric_hold == 0;
     end
     if (fabric_reset)
@@ -481,6 +482,8 @@
       if (data_b_at.exists(key) && parity_b_at.exists(key) && data_b_at[key] > parity_b_at[key] + 1000)
         delayed_records++;
     end
+    if (message == "" && record[63:62] != KIND_REJECTED && record[55:48] != 8'h00)
+      flagged_record_taken(int'(key[63:32]));
     record_log.push_back(record);
     records++;
     last_record_cycle = cycle;
@@ -535,6 +538,7 @@
   bit r_interleave = 0;
   int read_error_pct = 0;
   int read_errors = 0;
+  bit [1:0] next_read_resp = OKAY;
   longint rate_first = -1;
   longint rate_last = 0;
   int rate_beats = 0;
@@ -638,6 +642,11 @@
       burst.error_beat = random_below(burst.length + 1);
       model.add_flags(key, burst.resp == SLVERR ? FLAG_READ_SLVERR : FLAG_READ_DECERR);
       read_errors++;
+    end else if (burst.keyed && certain && next_read_resp != OKAY) begin
+      burst.resp = next_read_resp;
+      model.add_flags(key, burst.resp == SLVERR ? FLAG_READ_SLVERR : FLAG_READ_DECERR);
+      next_read_resp = OKAY;
+      read_errors++;
     end
     read_id_busy[m0_arid] = 1'b1;
     read_bursts.push_back(burst);
@@ -764,6 +773,7 @@
   int b_latency [16];
   int write_error_pct [2] = '{0, 0};
   int write_errors = 0;
+  bit [1:0] next_write_resp [2] = '{OKAY, OKAY};
   int parity_bursts = 0;
   bit write_swept [2][bit [63:0]];
 
@@ -819,6 +829,14 @@
       else
         model.add_flags(key, burst.resp == SLVERR ? FLAG_PARITY_SLVERR : FLAG_PARITY_DECERR);
       write_errors++;
+    end else if (found && next_write_resp[m] != OKAY) begin
+      burst.resp = next_write_resp[m];
+      if (m == 0)
+        model.add_flags(key, burst.resp == SLVERR ? FLAG_DATA_SLVERR : FLAG_DATA_DECERR);
+      else
+        model.add_flags(key, burst.resp == SLVERR ? FLAG_PARITY_SLVERR : FLAG_PARITY_DECERR);
+      next_write_resp[m] = OKAY;
+      write_errors++;
     end
     writes[m].push_back(burst);
   endfunction
@@ -1060,6 +1078,103 @@
     end
   endfunction
 
+  // FLAGGED as the bench expects it over the ring. A change is checked only from flagged_window ring
+  // cycles after flagged_since: FLAGGED_LAG allows three cycles for the synchronizer and one for the
+  // response. The copy clears it, and the records of epochs up to apply_epoch are all posted before
+  // that copy, since the core takes a copy only when no segment is open.
+  localparam int FLAGGED_CLEAR = 0;
+  localparam int FLAGGED_SET = 1;
+  localparam int FLAGGED_EITHER = 2;
+  localparam int FLAGGED_LAG = 4;
+
+  longint ring_cycle = 0;
+  int flagged_expect = FLAGGED_CLEAR;
+  longint flagged_since = 0;
+  int flagged_window = FLAGGED_LAG;
+  int apply_epoch = 0;
+  bit copy_seen = 1;
+  bit copy_unknown = 0;
+  bit flagged_new = 0;
+
+  function automatic void expect_flagged(int value, int window);
+    if (value == flagged_expect)
+      return;
+    flagged_expect = value;
+    flagged_since = ring_cycle;
+    flagged_window = window;
+  endfunction
+
+  // open segments with flags that may still post a record, of epochs after the given one
+  function automatic bit flagged_open(int after_epoch);
+    bit [63:0] key;
+    for (int e = after_epoch + 1; e <= model.epoch; e++) begin
+      if (!model.epoch_next.exists(e) || model.epoch_aborted[e])
+        continue;
+      for (int s = model.epoch_next[e]; s <= model.epoch_last[e]; s++) begin
+        key = segment_key(e, s);
+        if (model.segments.exists(key) && model.segments[key].flags != 0)
+          return 1;
+      end
+    end
+    return 0;
+  endfunction
+
+  function automatic int flagged_after_epoch();
+    return copy_seen && !copy_unknown ? apply_epoch : 0;
+  endfunction
+
+  function automatic void flagged_record_taken(int epoch);
+    if (copy_unknown)
+      expect_flagged(FLAGGED_EITHER, 0);
+    else if (epoch > apply_epoch) begin
+      flagged_new = 1;
+      expect_flagged(FLAGGED_SET, FLAGGED_LAG);
+    end else if (!copy_seen)
+      expect_flagged(FLAGGED_EITHER, 0);
+  endfunction
+
+  function automatic void flagged_apply_written();
+    apply_epoch = model.epoch;
+    copy_seen = 0;
+    flagged_new = 0;
+    if (flagged_expect == FLAGGED_SET)
+      expect_flagged(FLAGGED_EITHER, 0);
+  endfunction
+
+  // a ring reset drops a copy in progress or lets it finish, and the bench cannot tell which
+  function automatic void flagged_ring_reset();
+    if (copy_seen)
+      return;
+    copy_seen = 1;
+    copy_unknown = 1;
+    if (flagged_expect == FLAGGED_SET)
+      expect_flagged(FLAGGED_EITHER, 0);
+  endfunction
+
+  function automatic void flagged_core_reset();
+    flagged_new = 0;
+    copy_unknown = 0;
+    expect_flagged(FLAGGED_CLEAR, FLAGGED_LAG);
+  endfunction
+
+  // the first response without PENDING after an APPLY shows that the copy has cleared FLAGGED, which
+  // must then read clear from the next ring cycle on, unless a record of a later epoch may have set it
+  function automatic void check_flagged(logic flagged, logic pending);
+    if (flagged_expect != FLAGGED_EITHER && ring_cycle >= flagged_since + flagged_window)
+      check(flagged === (flagged_expect == FLAGGED_SET), $sformatf("STATUS FLAGGED %b, expected %b", flagged, flagged_expect == FLAGGED_SET));
+    if (!copy_seen && pending === 1'b0) begin
+      copy_seen = 1;
+      copy_unknown = 0;
+      if (!flagged_new)
+        expect_flagged(flagged_open(apply_epoch) ? FLAGGED_EITHER : FLAGGED_CLEAR, 1);
+    end
+  endfunction
+
+  // a flagged segment may post its record at any time
+  always @(posedge clk)
+    if (flagged_expect == FLAGGED_CLEAR && flagged_open(flagged_after_epoch()))
+      expect_flagged(FLAGGED_EITHER, 0);
+
   // HALTED and the cause bits have a synchronizer each, so a response formed in the cycle in which
   // they change may show them apart. Such a response is let pass once, and the cause is checked only
   // in responses where HALTED and the cause bits agree, against the model's while it is halted.
@@ -1083,8 +1198,9 @@
       expected = {2'd3, prev_in_data[45:32], register_value(prev_in_data[39:32])};
 
     if (ours && prev_in_data[47:46] == 2'd2 && prev_in_data[39:32] == REG_STATUS) begin
-      check(ring_out_data[47:7] === expected[47:7], $sformatf("ring STATUS response %h", ring_out_data));
+      check(ring_out_data[47:8] === expected[47:8], $sformatf("ring STATUS response %h", ring_out_data));
       check_halt_cause(ring_out_data[6:0]);
+      check_flagged(ring_out_data[7], ring_out_data[0]);
     end else if (ours && prev_in_data[47:46] == 2'd2 && !strict && prev_in_data[39:32] != REG_ID) begin
       check(ring_out_data[47:32] === expected[47:32], $sformatf("ring response %h to %h near a ring reset", ring_out_data, prev_in_data));
     end else begin
@@ -1092,17 +1208,22 @@
     end
     if (ours && prev_in_data[47:46] == 2'd1)
       write_register(prev_in_data[39:32], prev_in_data[31:0]);
+    if (ours && prev_in_data[47:46] == 2'd1 && prev_in_data[39:32] == REG_CONTROL && prev_in_data[0])
+      flagged_apply_written();
   endfunction
 
   always @(posedge clk_ring) begin
     bit strict;
     bit held;
     ring_item_t item;
+    ring_cycle++;
     ring_history = {ring_history[4:0], rst_ring_n === 1'b1};
     strict = ring_history == 6'b111111;
     held = ring_history == 6'b000000;
-    if (held && !ring_model_reset)
+    if (held && !ring_model_reset) begin
       reset_registers();
+      flagged_ring_reset();
+    end
     ring_model_reset = held;
     if (strict)
       ring_checks_on = 1;
@@ -1118,6 +1239,9 @@
             fail("ring frame passed during a ring reset");
           else if (strict)
             fail($sformatf("ring frame %h lost", prev_in_data));
+          // an APPLY lost to a ring reset may have been performed before it
+          if (prev_in_data[47:32] == {2'd1, ring_node_id, REG_CONTROL} && prev_in_data[0])
+            flagged_apply_written();
           if (prev_in_seq >= 0) begin
             ring_result[prev_in_seq] = '0;
             ring_lost[prev_in_seq] = 1;
@@ -2387,6 +2511,7 @@
   endtask
 
 `include "tb/halt_cause_test.sv"
+`include "tb/flagged_test.sv"
 
   // end of run
   function automatic void final_check();
@@ -2439,6 +2564,7 @@
       "both_resets": test_both_resets();
       "cases": test_cases();
       "halt_cause": test_halt_cause();
+      "flagged": test_flagged();
       default: fail($sformatf("unknown test %s", name));
     endcase
   endtask
