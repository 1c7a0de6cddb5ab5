--- a/tb/fhs_model.sv
+++ b/tb/fhs_model.sv
@@ -890,4 +890,66 @@
 
   endclass
 
+  // STATUS.clamp as register reads see it. A clamped vector sets the bit at
+  // most set_ns after the port takes it, and a read's strobe falls between
+  // its request and its acknowledge. A clamp that may meet a read's strobe
+  // is seen by that read or by the next one, never by neither.
+  class fhs_clamp_status;
+    real set_ns;
+    real pending [$];     // clamped vectors not yet read, by acceptance time
+    bit  owed;            // the next read must see a clamp
+    bit  maybe;           // the next read may see a clamp
+    real last_request;
+
+    function new(real period_ns);
+      set_ns = 8 * period_ns;
+      reset();
+      last_request = -1.0;
+    endfunction
+
+    function void reset();
+      pending.delete();
+      owed = 1'b0;
+      maybe = 1'b0;
+    endfunction
+
+    function void clamp(real accepted);
+      pending.push_back(accepted);
+    endfunction
+
+    // Expected bit of a read, and what the read tells of the clamps after it
+    function void read(real request, real acknowledge, bit seen, output bit want, output bit care);
+      bit prior;
+      bit during;
+      real later [$];
+      prior = owed;
+      during = 1'b0;
+      foreach (pending[i]) begin
+        if (pending[i] + set_ns < request)
+          prior = 1'b1;
+        else if (pending[i] <= acknowledge)
+          during = 1'b1;
+        else
+          later.push_back(pending[i]);
+      end
+      pending = later;
+      want = prior;
+      care = prior || !(during || maybe);
+      owed = during && !seen;
+      maybe = during && seen;
+      last_request = request;
+    endfunction
+
+    // A STATUS read cut by the register-port reset may have cleared the bit
+    function void cut(real now);
+      real later [$];
+      foreach (pending[i])
+        if (pending[i] > now + set_ns)
+          later.push_back(pending[i]);
+      pending = later;
+      owed = 1'b0;
+      maybe = 1'b1;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/fhs_tb.sv
+++ b/tb/fhs_tb.sv
@@ -120,6 +120,8 @@
   int race_floor [int];            // earliest version each tile may still show, by port and tile
   int race_rows [3] = '{0, 0, 0};  // tile rows seen as first, between and last version
   string test = "workload";
+  // a run that follows this one in the same simulation
+  string then_test = "";
   int seed = 1;
   int cycle = 0;
   int reg_cycle = 0;
@@ -828,6 +830,7 @@
         int ready;
         ready = ready_expected();
         want = {28'b0, ready[0], 2'b00, rm_miss[0]};
+        clamp_status.read(access_req_time, access_ack_time, rdata[1], want[1], care[1]);
         if (ready == 2)
           care[3] = 1'b0;
         if (rm_miss == 2)
@@ -991,6 +994,12 @@
       fail("pairs still outstanding at the end");
     note($sformatf("%0d pairs checked (%0d met an absent tile, %0d matched both older-slot values, %0d taken while their tiles were replaced), %0d tile writes",
                    pairs_done, pairs_missing, pairs_either, pairs_racing, tw_accepted));
+    if (then_test != "") begin
+      test = then_test;
+      then_test = "";
+      note($sformatf("run %s follows", test));
+      run_named(test);
+    end
     $display("BENCH PASS");
     $finish;
   endtask
@@ -1070,9 +1079,7 @@
     if (expect_conflict) begin
       rm_conflicts_low = count_before + 1;
       rm_conflicts_high = count_before + 2 * beats_per_block;
-      if (last_rec.first_valid[0] >= last_rec.first_valid[1])
-        fail($sformatf("pair %0d: both references on one slice, but px0 first valid at cycle %0d is not ahead of px1 at %0d (A0 grants the forward reference)",
-                       last_rec.id, last_rec.first_valid[0], last_rec.first_valid[1]));
+      check_winner(count_before);
     end else begin
       rm_conflicts_low = count_before;
       rm_conflicts_high = count_before;
@@ -2210,6 +2217,184 @@
     finish_pass();
   endtask
 
+  // REVISION A1
+  // The priority passes to the loser of every conflict, so the first
+  // conflict of a pair goes to path 1 after an odd number of conflicts since
+  // the core reset. In a pair whose references read one column of one slice
+  // the winner then alternates beat by beat, so the loser's first beat
+  // trails by one cycle.
+  bit conflicts_cleared = 1'b0;
+  fhs_clamp_status clamp_status = new(0.7407);
+
+  always @(posedge reg_ack)
+    if (access_we && access_addr == A_CONFLICTS)
+      conflicts_cleared = 1'b1;
+
+  always @(negedge rst_n) begin
+    conflicts_cleared = 1'b0;
+    clamp_status.reset();
+  end
+
+  always @(negedge reg_rst_n)
+    if (!access_we && access_addr == A_STATUS && access_req_time != clamp_status.last_request)
+      clamp_status.cut($realtime);
+
+  always @(posedge clk) begin
+    block_t reference;
+    if (vec_valid === 1'b1 && vec_ready === 1'b1) begin
+      reference = model.reference(vec_data, 0);
+      if (reference.clamped)
+        clamp_status.clamp($realtime);
+    end
+  end
+
+  function automatic void check_winner(int conflicts_before);
+    int winner;
+    int loser;
+    bit one_column;
+    if (conflicts_cleared)
+      fail("bench error: CONFLICTS was cleared since the core reset, so the priority is not known");
+    winner = conflicts_before % 2;
+    loser = 1 - winner;
+    one_column = last_rec.block[0][0].slices == last_rec.block[0][1].slices && $countones(last_rec.block[0][0].slices) == 1;
+    if (last_rec.first_valid[winner] >= last_rec.first_valid[loser])
+      fail($sformatf("pair %0d: both references on one slice after %0d conflicts, but px%0d first valid at cycle %0d is not ahead of px%0d at %0d",
+                     last_rec.id, conflicts_before, winner, last_rec.first_valid[winner], loser, last_rec.first_valid[loser]));
+    if (one_column && last_rec.first_valid[loser] != last_rec.first_valid[winner] + 1)
+      fail($sformatf("pair %0d on one column of one slice: px%0d first valid at cycle %0d, px%0d at %0d, the winner does not alternate",
+                     last_rec.id, winner, last_rec.first_valid[winner], loser, last_rec.first_valid[loser]));
+  endfunction
+
+  function automatic pairvec_t one_column_conflict();
+    return stim.make_pair(pick(0, 13), pick(0, 7), 0, pick(-8, 8), 16, pick(-8, 8));
+  endfunction
+
+  task automatic odd_conflicts();
+    logic [31:0] count;
+    reg_read(A_CONFLICTS, count);
+    if (count[0] == 1'b0)
+      isolated_pair(one_column_conflict(), 1'b1);
+    reg_read(A_CONFLICTS, count);
+    if (count[0] == 1'b0)
+      fail("bench error: no odd count of conflicts set up");
+  endtask
+
+  task automatic read_clamp(bit expected);
+    logic [31:0] value;
+    reg_read(A_STATUS, value);
+    if (value[1] !== expected)
+      fail($sformatf("STATUS.clamp reads %b, expected %b", value[1], expected));
+  endtask
+
+  task automatic clamped_pair(bit forward);
+    // forward: y + 30 below the frame; backward: x + 40 right of it
+    stim.batch_pairs.push_back(forward ? stim.make_pair(pick(0, 15), 7, 0, 30, 0, 0) : stim.make_pair(14, pick(0, 7), 0, 0, 40, 0));
+    stim.add_batch(1);
+    stim.link_batches(BATCH_ORDER);
+  endtask
+
+  task automatic unclamped_pairs(int count);
+    for (int i = 0; i < count; i++)
+      stim.batch_pairs.push_back(stim.make_pair(pick(0, 15), pick(0, 7), 0, 0, 0, 0));
+    stim.add_batch(count);
+    stim.link_batches(BATCH_ORDER);
+  endtask
+
+  task automatic run_respin();
+    start_up();
+    set_frame(16, 8);
+    stim.populate(0, 0, 0, 16, 8);
+    stim.populate(1, 0, 0, 16, 8);
+    drain();
+    // PRIORITY
+    // the forward reference wins the first conflict after the reset
+    isolated_pair(one_column_conflict(), 1'b1);
+    for (int i = 0; i < 5; i++)
+      isolated_pair(one_column_conflict(), 1'b1);
+    for (int i = 0; i < 3; i++)
+      isolated_pair(stim.make_pair(pick(1, 13), pick(0, 7), -3, 0, 13, 5), 1'b1);
+    // a register-port reset leaves the priority alone
+    odd_conflicts();
+    @(negedge reg_clk);
+    reg_reset_pulse(4);
+    first_access_after(A_CONFLICTS);
+    isolated_pair(one_column_conflict(), 1'b1);
+    // a core reset gives it back to the forward reference
+    odd_conflicts();
+    core_reset(4);
+    wait_ports_open();
+    set_frame(16, 8);
+    foreach (stim.written[i])
+      stim.queue_tag(stim.written[i].slot, stim.written[i].tx, stim.written[i].ty, 1'b1, stim.written[i].count, stim.written[i].codes, stim.written[i].pointer);
+    drain();
+    isolated_pair(one_column_conflict(), 1'b1);
+    // CLAMP STATUS
+    // The conflict pair above may clamp, so the model judges a first read,
+    // which clears the bit.
+    reg_check(A_STATUS);
+    // no clamp, no bit
+    unclamped_pairs(8);
+    drain();
+    read_clamp(1'b0);
+    // set by either reference, kept through later pairs, seen once
+    for (int forward = 0; forward < 2; forward++) begin
+      clamped_pair(forward);
+      drain();
+      unclamped_pairs(8);
+      drain();
+      read_clamp(1'b1);
+      read_clamp(1'b0);
+    end
+    // a clamp at each cycle around the strobe of a read: that read or the next sees it
+    for (int delay = 0; delay < 36; delay++) begin
+      fork
+        begin
+          @(negedge reg_clk);
+          wait_cycles(delay);
+          clamped_pair(1'b1);
+        end
+        begin
+          @(negedge reg_clk);
+          reg_check(A_STATUS);
+        end
+      join
+      drain();
+      reg_check(A_STATUS);
+    end
+    // a register-port reset alone leaves the bit set, with a read in the first cycle after it
+    clamped_pair(1'b0);
+    drain();
+    @(negedge reg_clk);
+    reg_reset_pulse(4);
+    first_access_after(A_STATUS);
+    read_clamp(1'b0);
+    // and in mid-traffic
+    for (int i = 0; i < 24; i++)
+      stim.batch_pairs.push_back(stim.make_pair(pick(0, 15), pick(0, 7), pick(-40, 40), pick(-40, 40), pick(-40, 40), pick(-40, 40)));
+    stim.add_batch(24);
+    stim.link_batches(ALTERNATE);
+    wait_cycles(60);
+    @(negedge reg_clk);
+    reg_reset_pulse(3);
+    first_access_after(A_STATUS);
+    drain();
+    reg_check(A_STATUS);
+    read_clamp(1'b0);
+    // a core reset alone clears it, in mid-traffic
+    clamped_pair(1'b1);
+    drain();
+    for (int i = 0; i < 24; i++)
+      stim.batch_pairs.push_back(stim.make_pair(pick(0, 15), pick(0, 7), pick(-40, 40), pick(-40, 40), pick(-40, 40), pick(-40, 40)));
+    stim.add_batch(24);
+    stim.link_batches(ALTERNATE);
+    wait_cycles(60);
+    core_reset(4);
+    read_clamp(1'b0);
+    wait_ports_open();
+    check_status_and_clamps();
+    finish_pass();
+  endtask
+
   // MAIN
   initial begin
     void'($value$plusargs("test=%s", test));
@@ -2222,7 +2407,12 @@
         sector_write_cycle[s][p] = -100000;
     held_data[0] = '0;
     held_data[1] = '0;
-    case (test)
+    void'($value$plusargs("then=%s", then_test));
+    run_named(test);
+  end
+
+  task automatic run_named(string name);
+    case (name)
       "workload": run_workload();
       "conflicts": run_conflicts();
       "vectors": run_vectors();
@@ -2235,9 +2425,10 @@
       "race": run_race();
       "core_reset": run_core_reset();
       "reg_reset": run_reg_reset();
-      default: fail($sformatf("unknown test %s", test));
+      "respin": run_respin();
+      default: fail($sformatf("unknown test %s", name));
     endcase
-  end
+  endtask
 
   // WATCHDOG
   initial begin
