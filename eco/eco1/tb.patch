diff -ruN a/tb/blackthorn_tb.sv b/tb/blackthorn_tb.sv
--- a/tb/blackthorn_tb.sv
+++ b/tb/blackthorn_tb.sv
@@ -465,7 +465,7 @@
     $readmemh("tests/cases/sat_state.hex", row_memory, 0, CASE_SAT_ROWS - 1);
     for (int n = 0; n < CASE_SAT_ROWS; n++) chk.case_rows[1][n] = row_memory[n];
     chk.case_row_count[1] = CASE_SAT_ROWS;
-    $readmemh("tests/cases/regs.hex", register_ops, 0, CASE_REG_OPS - 1);
+    $readmemh("tests/cases/eco1/regs.hex", register_ops, 0, CASE_REG_OPS - 1);
   endtask
 
   // ------------------------------------------------------------------ tests
@@ -583,6 +583,7 @@
     if (chk.engine_gap_least != RLS_SLOT || chk.engine_gap_most != RLS_SLOT)
       chk.fail($sformatf("engine captures %0d to %0d edges apart, not every slot", chk.engine_gap_least, chk.engine_gap_most));
     if (discarded != 0) chk.fail($sformatf("%0d engine updates were discarded", discarded));
+    snapshot_read(ADDR_ENGINE);
     report_engine();
   endtask
 
@@ -812,6 +813,7 @@
     if (bus_data != updates) chk.fail("UPDATE_COUNT moved while the engine state was read");
     snapshot_read(ADDR_SKIPS);
     if (bus_data != skips) chk.fail("SKIP_COUNT moved while the engine state was read");
+    snapshot_read(ADDR_ENGINE);
     snapshot_settle();
     settle();
     if (chk.agreed()) chk.account_against_row(rows, row);
@@ -932,6 +934,7 @@
     settle(RLS_SLOT);
     read_core_state();
     engine_limits();
+    clip_review();
     report_engine();
   endtask
 
@@ -982,6 +985,295 @@
     settle(RLS_SLOT);
   endtask
 
+  // --- CLIPPED
+  localparam int SET_CLIP = 13;
+  localparam int SET_CLIP_LOW = 14;
+  localparam logic [31:0] TARGET_UP = 32'h6020_E0A0;
+  localparam logic [31:0] TARGET_DOWN = 32'hA020_E0A0;
+
+  // With the regressor (8, 0, 0) towards level 3 at 96, one update from
+  // w[0][0] = 32752 lands on 32760 with this RLS_INIT and on 32759 with the
+  // next, so on either side of the clipping point (found with the reference
+  // model, whose unit tests hold the same constants).
+  localparam int INIT_CLIPS = 'h384;
+  localparam int INIT_JUST_BELOW = 'h380;
+
+  // centre tap 1.0, level 3 everywhere, the identity inverse but m[0][0]
+  function automatic void make_clip_set(int number, int corner);
+    for (int c = 0; c < 3; c++)
+      for (int i = 0; i < TAPS; i++) chk.set_ffe[number][c][i] = (i == CENTER_TAP) ? 64 : 0;
+    for (int n = 0; n < 9; n++) chk.set_inv[number][n] = (n % 4 == 0) ? 1024 : 0;
+    chk.set_inv[number][0] = corner;
+    for (int n = 0; n < 9; n++) chk.set_thr[number][n] = -128;
+  endfunction
+
+  // every account has an engine write pending, and its own arithmetic says
+  // whether that write clips
+  function automatic bit pending_write_clips(bit clips);
+    if (chk.hypotheses.size() == 0) return 0;
+    foreach (chk.hypotheses[n])
+      if (!chk.hypotheses[n].pending || chk.hypotheses[n].pending_skip || chk.hypotheses[n].pending_clip != clips) return 0;
+    return 1;
+  endfunction
+
+  int clip_count;
+  bit clip_flag;
+
+  task automatic read_clip();
+    snapshot_read(ADDR_UPDATES);
+    clip_count = bus_data;
+    snapshot_read(ADDR_ENGINE);
+    clip_flag = bus_data[4];
+  endtask
+
+  task automatic expect_clip(string step, int updates, bit flag);
+    read_clip();
+    if (clip_count != updates || clip_flag != flag)
+      chk.fail($sformatf("CLIPPED, %s: UPDATE_COUNT %0d and CLIPPED %0d, expected %0d and %0d",
+                         step, clip_count, clip_flag, updates, flag));
+  endtask
+
+  task automatic expect_core_word(string step, int addr, int value);
+    snapshot_read(addr);
+    if (int'(bus_data) != value) chk.fail($sformatf("CLIPPED, %s: 0x%03h reads %0d, expected %0d", step, addr, int'(bus_data), value));
+  endtask
+
+  task automatic expect_pending_write(string step, bit clips);
+    if (!pending_write_clips(clips))
+      chk.fail($sformatf("testbench: the update of %s is not one that %s", step, clips ? "clips" : "stays below the limit"));
+  endtask
+
+  // Commits start 20 to 40 edges into a slot, so that no capture, skip or
+  // write is near them and the hold after an inverse commit ends before the
+  // next slot.
+  task automatic quiet_commit(int mask);
+    wait_slot_window(20, 40);
+    commit(mask);
+  endtask
+
+  task automatic stop_engine();
+    write_register(ADDR_CTRL, 0);
+    commit(GROUP_CFG);
+    settle(RLS_SLOT);
+  endtask
+
+  int captured;
+
+  function automatic int landing_edge();
+    return chk.ev_first[chk.last_event % EVENTS] + 2;
+  endfunction
+
+  // the latest capture once the accounts hold one after edge from
+  task automatic capture_after(int from);
+    int waited = 0;
+    while (chk.hypotheses[0].last_capture <= from && waited <= 4 * RLS_SLOT) begin
+      wait_core(4);
+      waited += 4;
+    end
+    captured = chk.hypotheses[0].last_capture;
+    if (captured <= from) chk.fail($sformatf("CLIPPED: no capture after edge %0d", from));
+  endtask
+
+  // the next updates after the last commit, each checked for whether it will clip
+  task automatic captures_after_commit(int count, string step, bit clips);
+    int from = landing_edge();
+    for (int n = 0; n < count; n++) begin
+      capture_after(from);
+      expect_pending_write(step, clips);
+      from = captured;
+    end
+  endtask
+
+  // COMMIT timed to land near edge offset of the first update captured
+  // after edge from. UPDATE_COUNT and CLIPPED are read before the write of
+  // that update and again after the commit, which tells whether the write
+  // was lost.
+  task automatic commit_across_write(int mask, int offset, inout int from, output bit lost);
+    int count = clip_count;
+    capture_after(from);
+    hclk_toward_edge(captured + offset - 2);
+    bus_write(ADDR_COMMIT, mask, 2, 1);
+    if (bus_error) chk.fail("COMMIT got ERROR");
+    wait_commit();
+    from = landing_edge();
+    read_clip();
+    lost = clip_count == count;
+    chk.note($sformatf("commit 0x%h seen %0d edges after the capture on edge %0d: UPDATE_COUNT %0d to %0d, CLIPPED %0d",
+                       mask, from - captured, captured, count, clip_count, clip_flag));
+  endtask
+
+  task automatic clip_review();
+    int base, skips, polls, from;
+    int kept_set = 0;
+    int kept_clear = 0;
+    int inverse_lost = 0;
+    bit lost;
+    make_clip_set(SET_CLIP, 2047);
+    make_clip_set(SET_CLIP_LOW, -2048);
+    chk.constant_sample = '{1, 0, 0};
+    chk.data_mode = DATA_CONSTANT;
+
+    // skipped updates, under a floor just above the regressor's energy of 64
+    write_set(SET_CLIP);
+    write_config(rls_period, 1, INIT_CLIPS, 65, TARGET_UP);
+    quiet_commit(ALL_GROUPS);
+    read_clip();
+    base = clip_count;
+    snapshot_read(ADDR_SKIPS);
+    skips = bus_data;
+    wait_captures(2);
+    settle(8);
+    snapshot_read(ADDR_SKIPS);
+    if (int'(bus_data) - skips < 2) chk.fail("CLIPPED: the updates under the floor were not skipped");
+    expect_clip("after skipped updates", base, 0);
+
+    // the limit: w[0][0] lands on 32760 and sat12 takes m[0][0] from 2048 to 2047
+    write_register(ADDR_FLOOR, 0);
+    quiet_commit(GROUP_CFG);
+    captures_after_commit(1, "the limit", 1);
+    stop_engine();
+    expect_clip("write at 32760", base + 1, 1);
+    expect_core_word("write at 32760", ADDR_WEIGHT, 32760);
+    expect_core_word("write at 32760", ADDR_SHADOW_INV, 2047);
+
+    // held through landed writes that don't clip
+    write_register(ADDR_TARGET, TARGET_DOWN);
+    write_register(ADDR_CTRL, 1);
+    quiet_commit(GROUP_CFG);
+    captures_after_commit(2, "a lower target", 0);
+    stop_engine();
+    expect_clip("writes below the limit", base + 3, 1);
+    for (int n = 0; n < 9; n++) begin
+      snapshot_read(ADDR_WEIGHT + 4 * n);
+      if (int'(bus_data) > 32759) chk.fail($sformatf("CLIPPED: WEIGHT %0d is %0d after the target went down", n, int'(bus_data)));
+    end
+
+    // an inverse commit clears it, and a write at 32759 leaves it clear
+    write_register(ADDR_TARGET, TARGET_UP);
+    write_register(ADDR_INIT, INIT_JUST_BELOW);
+    write_register(ADDR_CTRL, 1);
+    quiet_commit(GROUP_INV | GROUP_CFG);
+    expect_clip("inverse commit", base + 3, 0);
+    captures_after_commit(1, "the point below the limit", 0);
+    stop_engine();
+    expect_clip("write at 32759", base + 4, 0);
+    expect_core_word("write at 32759", ADDR_WEIGHT, 32759);
+
+    // set again only with a later write that clips
+    write_register(ADDR_CTRL, 1);
+    quiet_commit(GROUP_CFG);
+    polls = 0;
+    do begin
+      snapshot_read(ADDR_ENGINE);
+      clip_flag = bus_data[4];
+      snapshot_read(ADDR_UPDATES);
+      if (clip_flag && bus_data == base + 4) chk.fail("CLIPPED set again while UPDATE_COUNT stood still");
+      polls++;
+    end while (!clip_flag && polls < 40);
+    if (!clip_flag) chk.fail("CLIPPED: the next clipping write did not set it again");
+
+    // Swaps stopped: an inverse commit clears it and the hold stays. The
+    // period goes to 0 first, so that no strobe raised before the inverse
+    // commit can end the hold.
+    write_register(ADDR_PERIOD, 0);
+    write_register(ADDR_INIT, 'h1000);
+    quiet_commit(GROUP_CFG);
+    quiet_commit(GROUP_INV);
+    read_clip();
+    base = clip_count;
+    if (clip_flag) chk.fail("CLIPPED: still set after an inverse commit with swaps stopped");
+    wait_core(3 * RLS_SLOT);
+    snapshot_read(ADDR_ENGINE);
+    if (bus_data[4] !== 1'b0 || bus_data[1] !== 1'b1) chk.fail($sformatf("CLIPPED: ENGINE_STATUS reads 0x%h with swaps stopped", bus_data));
+    expect_clip("hold with swaps stopped", base, 0);
+    write_register(ADDR_PERIOD, rls_period);
+    quiet_commit(GROUP_CFG);
+    captures_after_commit(1, "the first capture after the hold", 1);
+    stop_engine();
+    expect_clip("first write after the hold", base + 1, 1);
+
+    // The negative end never clips: w[0][0] held at -32768 gives m = -2048
+    // unchanged by sat12. Its mirror at +2047 saturates at 32767 and clips.
+    write_set(SET_CLIP_LOW);
+    write_register(ADDR_TARGET, TARGET_DOWN);
+    write_register(ADDR_CTRL, 1);
+    quiet_commit(ALL_GROUPS);
+    expect_clip("inverse commit at -2048", base + 1, 0);
+    captures_after_commit(3, "the negative end", 0);
+    stop_engine();
+    expect_clip("w[0][0] held at -32768", base + 4, 0);
+    expect_core_word("w[0][0] held at -32768", ADDR_WEIGHT, -32768);
+    expect_core_word("w[0][0] held at -32768", ADDR_SHADOW_INV, -2048);
+    write_set(SET_CLIP);
+    write_register(ADDR_TARGET, TARGET_UP);
+    write_register(ADDR_CTRL, 1);
+    quiet_commit(ALL_GROUPS);
+    captures_after_commit(1, "the positive end", 1);
+    stop_engine();
+    expect_clip("w[0][0] at 32767", base + 5, 1);
+    expect_core_word("w[0][0] at 32767", ADDR_WEIGHT, 32767);
+
+    // Commits swept across clipping writes: a taps-only commit with the flag
+    // set, an inverse commit, then a taps-only commit with the flag clear.
+    write_register(ADDR_CTRL, 1);
+    quiet_commit(GROUP_CFG);
+    from = landing_edge();
+    read_clip();
+    for (int round = 0; round < 12; round++) begin
+      int offset = 56 + round % 5;
+      if (round >= 5 && kept_set > 0 && kept_clear > 0) break;
+      // a write lost with the flag clear: the next one sets it again
+      if (!clip_flag) begin
+        capture_after(from);
+        from = captured;
+        wait_edge(from + 62);
+        read_clip();
+      end
+      commit_across_write(GROUP_FFE, offset, from, lost);
+      if (lost) kept_set++;
+      if (!clip_flag) chk.fail("CLIPPED cleared by a taps-only commit");
+      commit_across_write(GROUP_INV, offset, from, lost);
+      if (lost) inverse_lost++;
+      if (clip_flag) chk.fail("CLIPPED still set after an inverse commit");
+      commit_across_write(GROUP_FFE, offset, from, lost);
+      if (lost) kept_clear++;
+      if (clip_flag == lost) chk.fail($sformatf("CLIPPED is %0d after a clipping write was %s", clip_flag, lost ? "discarded" : "written"));
+    end
+    $display("clipping writes discarded by a taps-only commit: %0d with CLIPPED set, %0d with it clear; updates lost to an inverse commit %0d",
+             kept_set, kept_clear, inverse_lost);
+    if (kept_set == 0 || kept_clear == 0) chk.fail("CLIPPED: no taps-only commit met a clipping write both with the flag set and clear");
+
+    // The fabric reset alone keeps it, and ID reads the release's value in
+    // the first cycle after hresetn.
+    stop_engine();
+    read_clip();
+    if (!clip_flag) chk.fail("CLIPPED: not set before the resets");
+    fabric_reset(6);
+    bus_read(ADDR_ID, 2, 1);
+    chk.judge_read(ADDR_ID, 2, bus_data, bus_error, bus_waits);
+    if (bus_error || bus_data !== 32'h4254_0002) chk.fail($sformatf("ID reads 0x%h in the first cycle after hresetn", bus_data));
+    fabric_reset(6);
+    snapshot_read(ADDR_ENGINE, 0, 1);
+    if (bus_error || bus_data[4] !== 1'b1) chk.fail("CLIPPED lost by a fabric reset alone");
+
+    // core reset clears it: the first snapshot the fabric takes after it
+    @(posedge core_clk);
+    #(0.2);
+    core_rst_n = 1'b0;
+    wait_core(12);
+    @(posedge hclk);
+    #(0.012);
+    core_rst_n = 1'b1;
+    polls = 0;
+    do begin
+      bus_read(ADDR_STATUS);
+      polls++;
+    end while (bus_data[1] === 1'b1 && polls < 8);
+    snapshot_read(ADDR_ENGINE, 0, 1);
+    if (bus_error || bus_data[4] !== 1'b0) chk.fail("CLIPPED set in the first snapshot after core reset");
+    settle();
+  endtask
+
   // --- core reset
   task automatic check_fabric_registers();
     check_register(ADDR_ID);
@@ -1485,7 +1777,7 @@
       if (chk.xfer_waits[n] != 0) chk.fail($sformatf("transfer %0d of the IDLE and BUSY list waited", n));
     end
     if (chk.xfer_rdata[2] !== {16'b0, chk.reg_init}) chk.fail("read among IDLE and BUSY transfers returned a wrong value");
-    if (chk.xfer_rdata[6] !== 32'h4254_0001) chk.fail("SEQ read of ID returned a wrong value");
+    if (chk.xfer_rdata[6] !== 32'h4254_0002) chk.fail("SEQ read of ID returned a wrong value");
     check_register(ADDR_CTRL);
     check_register(ADDR_TARGET);
     check_register(ADDR_PERIOD);
@@ -1507,7 +1799,7 @@
     if (chk.xfer_rdata[3] !== 32'h0000_0A00) chk.fail("read after halfword write of RLS_INIT in one pipeline");
     if (!chk.xfer_error[4]) chk.fail("SWAP_PERIOD write of 4 in a pipeline got OKAY");
     if (chk.xfer_rdata[5] !== {16'b0, chk.reg_period}) chk.fail("SWAP_PERIOD changed by a refused write in a pipeline");
-    if (chk.xfer_rdata[6] !== 32'h4254_0001) chk.fail("ID read in a pipeline");
+    if (chk.xfer_rdata[6] !== 32'h4254_0002) chk.fail("ID read in a pipeline");
 
     // every core register
     write_register(ADDR_TARGET, 32'h6020_E0A0);
diff -ruN a/tb/bt_checker_pkg.sv b/tb/bt_checker_pkg.sv
--- a/tb/bt_checker_pkg.sv
+++ b/tb/bt_checker_pkg.sv
@@ -786,6 +786,7 @@
       for (int n = 0; n < 6; n++) h.factor[n] = (n == 0 || n == 2 || n == 5) ? 4096 : 0;
       h.update_count = 0;
       h.skip_count = 0;
+      h.clipped = 0;
       h.request = 0;
       h.hold = 0;
       h.hold_armed = 0;
@@ -793,6 +794,7 @@
       h.last_capture = -1000;
       h.pending = 0;
       h.pending_skip = 0;
+      h.pending_clip = 0;
     endfunction
 
     function void drop_commit(Hypothesis h);
@@ -827,6 +829,7 @@
         h.factor = h.pending_factor;
         h.shadow_inv = h.pending_inv;
         h.update_count++;
+        if (h.pending_clip) h.clipped = 1;
       end
       h.pending = 0;
       h.pending_skip = 0;
@@ -853,6 +856,7 @@
         for (int n = 0; n < 6; n++) h.factor[n] = (n == 0 || n == 2 || n == 5) ? diagonal : 0;
         h.pending = 0;
         h.pending_skip = 0;
+        h.clipped = 0;
         h.hold = 1;
         h.hold_armed = 1;
         h.hold_end = -1;
@@ -911,11 +915,13 @@
       int factor_next [6];
       int inverse [9];
       bit skip;
+      bit clip;
       tile_ffe(window_ring[word % RING], ffe_table[h.ffe_at[word % 8]], RLS_TILE, y);
       for (int t = 0; t < 3; t++) level[t] = level_of(observed[word % RING][32 * t + 2 * RLS_TILE +: 2]);
-      rls_update(h.w, h.factor, y, level, h.target, h.floor, skip, w_next, factor_next, inverse);
+      rls_update(h.w, h.factor, y, level, h.target, h.floor, skip, w_next, factor_next, inverse, clip);
       h.pending = 1;
       h.pending_skip = skip;
+      h.pending_clip = clip;
       h.pending_lo = c + (skip ? 1 : 58);
       h.pending_hi = c + (skip ? 3 : 61);
       if (!skip) begin
@@ -1320,7 +1326,7 @@
     endfunction
 
     // core register values under one account after edge c
-    function void register_values(Hypothesis account, int addr, int c, output int values[4], output int count);
+    function void register_values(Hypothesis account, int addr, int c, output int values[8], output int count);
       Hypothesis h = account;
       bit landing;
       int n;
@@ -1345,14 +1351,17 @@
         bit busy_may = h.pending || (c - h.last_capture < BUSY_SPAN + 1);
         bit hold_now = h.held(c + 1);
         bit hold_before = h.held(c);
+        bit clip_may = landing && !h.pending_skip && h.pending_clip;
         count = 0;
-        for (int b = 0; b < 2; b++)
-          for (int hold = 0; hold < 2; hold++) begin
-            if (b == 1 && !busy_may) continue;
-            if (hold != hold_now && hold != hold_before && !(h.hold_armed && hold == 1)) continue;
-            values[count] = fixed | (hold << 1) | b;
-            count++;
-          end
+        for (int clip = 0; clip < 2; clip++)
+          for (int b = 0; b < 2; b++)
+            for (int hold = 0; hold < 2; hold++) begin
+              if (clip != h.clipped && !(clip == 1 && clip_may)) continue;
+              if (b == 1 && !busy_may) continue;
+              if (hold != hold_now && hold != hold_before && !(h.hold_armed && hold == 1)) continue;
+              values[count] = (clip << 4) | fixed | (hold << 1) | b;
+              count++;
+            end
       end else if (addr == ADDR_CORE_PERIOD) begin
         values[0] = h.period & 'hFFFF;
       end else if (addr >= ADDR_WEIGHT && addr <= ADDR_WEIGHT + 32) begin
@@ -1384,7 +1393,7 @@
         if (check_state[s] == 0 || c < check_lo[s] - 1) continue;
         if (check_state[s] == 1 || c <= check_hi[s] - 1)
           foreach (hypotheses[n]) begin
-            int values [4];
+            int values [8];
             int count;
             register_values(hypotheses[n], check_addr[s], c, values, count);
             for (int i = 0; i < count; i++) add_seen(hypotheses[n], s, values[i]);
@@ -1574,7 +1583,7 @@
       int word = addr & ~3;
       logic [31:0] value = '0;
       known = 1;
-      if (word == ADDR_ID) value = 32'h4254_0001;
+      if (word == ADDR_ID) value = 32'h4254_0002;
       else if (word == ADDR_CTRL) value = {31'b0, reg_en};
       else if (word == ADDR_STATUS) known = 0;
       else if (word == ADDR_PERIOD) value = {16'b0, reg_period};
diff -ruN a/tb/bt_reference_pkg.sv b/tb/bt_reference_pkg.sv
--- a/tb/bt_reference_pkg.sv
+++ b/tb/bt_reference_pkg.sv
@@ -86,7 +86,7 @@
   function automatic void rls_update(input int w[9], input int factor[6], input int y[3], input int level[3],
                                      input int target[4], input int floor,
                                      output bit skip, output int w_next[9], output int factor_next[6],
-                                     output int inverse[9]);
+                                     output int inverse[9], output bit clip);
     longint energy;
     longint x[3], d[3], a[3], e[3], k[3], sf[3][3];
     longint g0, r, q;
@@ -95,6 +95,7 @@
     w_next = w;
     factor_next = factor;
     inverse = '{default: 0};
+    clip = 0;
     skip = energy < floor;
     if (skip) return;
 
@@ -155,8 +156,11 @@
     for (int t = 0; t < 3; t++) begin
       q = saturate(rne(e[t] * r, 16), 16);
       for (int c = 0; c < 3; c++) begin
+        longint rounded;
         w_next[3 * t + c] = int'(saturate(longint'(w[3 * t + c]) + rne(q * k[c], 13), 16));
-        inverse[3 * t + c] = int'(saturate(rne(w_next[3 * t + c], 4), MIX_COEF_BITS));
+        rounded = rne(w_next[3 * t + c], 4);
+        inverse[3 * t + c] = int'(saturate(rounded, MIX_COEF_BITS));
+        if (inverse[3 * t + c] != rounded) clip = 1;
       end
     end
     for (int i = 0; i < 3; i++)
@@ -188,10 +192,11 @@
     int w[9];
     int factor[6];
     int update_count, skip_count;
+    bit clipped;
     bit request, hold, hold_armed;
     int hold_end;
     int last_capture;
-    bit pending, pending_skip;
+    bit pending, pending_skip, pending_clip;
     int pending_lo, pending_hi;
     int pending_w[9];
     int pending_factor[6];
@@ -217,13 +222,13 @@
         if (commit_event[i] != other.commit_event[i] || commit_lo[i] != other.commit_lo[i] ||
             commit_hi[i] != other.commit_hi[i] || commit_may_lose[i] != other.commit_may_lose[i]) return 0;
       if (k0 != other.k0 || w != other.w || factor != other.factor) return 0;
-      if (update_count != other.update_count || skip_count != other.skip_count) return 0;
+      if (update_count != other.update_count || skip_count != other.skip_count || clipped != other.clipped) return 0;
       if (request != other.request || hold != other.hold || hold_armed != other.hold_armed) return 0;
       if (hold_end != other.hold_end || last_capture != other.last_capture) return 0;
       if (pending != other.pending || pending_skip != other.pending_skip) return 0;
       if (pending && (pending_lo != other.pending_lo || pending_hi != other.pending_hi ||
                       pending_w != other.pending_w || pending_factor != other.pending_factor ||
-                      pending_inv != other.pending_inv)) return 0;
+                      pending_inv != other.pending_inv || pending_clip != other.pending_clip)) return 0;
       return 1;
     endfunction
 
