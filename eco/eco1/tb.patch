--- a/tb/seeder_tb.sv
+++ b/tb/seeder_tb.sv
@@ -43,7 +43,7 @@
     localparam logic [7:0] REG_SLICE_COUNT = 8'h0D;
     localparam logic [7:0] REG_LAST        = 8'h0D;
 
-    localparam logic [31:0] ID_VALUE = 32'h5EED_0100;
+    localparam logic [31:0] ID_VALUE = 32'h5EED_0101;
 
     // register transfer outcomes
     localparam int XFER_DONE      = 0;
@@ -55,6 +55,7 @@
     localparam int READY_RANDOM = 1;
     localparam int READY_STALLS = 2;
     localparam int READY_LOW    = 3;
+    localparam int READY_HAND   = 4;
 
     // hit feed gaps
     localparam int GAPS_NONE   = 0;
@@ -69,6 +70,11 @@
     localparam int OPT_BINS      = 32;
     localparam int OPT_BY_SLICE  = 64;
     localparam int OPT_LONG_STALL = 128;
+    localparam int OPT_DROPS     = 256;
+
+    // actions at each held slice of a case played by hand
+    localparam int HAND_TIMED      = 0;
+    localparam int HAND_SLOW_RESET = 1;
 
     // =======================================================================
     //  Device under test
@@ -139,7 +145,7 @@
     // =======================================================================
 
     string       test_name = "workload";
-    string       case_dir = "tests/cases/";
+    string       case_dir = "build/seeder-eco1/source/tests/cases/";
     real         clk_period = 7.30;
     real         timeout_us = 4000.0;
     int unsigned random_state = 32'h2545_F491;
@@ -242,6 +248,8 @@
     int          case_hits = '0;
     int          case_seeds = '0;
     int          case_slices = '0;
+    bit          slice_dropped [0:MAX_SLICES-1] = '{default: '0};
+    int          slice_drops [0:MAX_SLICES-1] = '{default: '0};
 
     task automatic load_case(input string name);
         int lasts;
@@ -286,9 +294,50 @@
             fail($sformatf("case %s: %0d last flags for %0d slices", name, lasts, case_slices));
             stop_request = 1'b1;
         end
+        find_drops();
         $display("case %s: %0d hits, %0d slices, %0d seeds", name, case_hits, case_slices, case_seeds);
     endtask
 
+    // Drops of each slice by the loader's order and bank rules. A hit dropped
+    // on a full bank still counts as in order.
+    task automatic find_drops();
+        int fill [0:3];
+        int row, pad, last_row, last_pad, slice, total;
+        bit in_order_seen;
+        slice = 0;
+        total = 0;
+        fill = '{0, 0, 0, 0};
+        in_order_seen = 1'b0;
+        last_row = 0;
+        last_pad = 0;
+        for (int s = 0; s < MAX_SLICES; s++) slice_drops[s] = 0;
+        for (int i = 0; i < case_hits; i++) begin
+            row = hit_mem[i][46:42];
+            pad = hit_mem[i][41:34];
+            if (in_order_seen && (row < last_row || (row == last_row && pad < last_pad))) begin
+                slice_drops[slice]++;
+            end else begin
+                in_order_seen = 1'b1;
+                last_row = row;
+                last_pad = pad;
+                if (fill[row % 4] == 256) slice_drops[slice]++;
+                else fill[row % 4]++;
+            end
+            if (hit_mem[i][47]) begin
+                slice_dropped[slice] = slice_drops[slice] != 0;
+                total += slice_drops[slice];
+                slice++;
+                fill = '{0, 0, 0, 0};
+                in_order_seen = 1'b0;
+            end
+        end
+        if (total != meta[8]) begin
+            fail($sformatf("case %s: %0d drops by the loader rules, DROP_COUNT in the meta file %0d",
+                           case_name, total, meta[8]));
+            stop_request = 1'b1;
+        end
+    endtask
+
     function automatic string seed_text(input logic [63:0] word);
         return $sformatf("%h (row %0d bank %0d addr %0d len %0d x %0d t %0d pad slope %0d time slope %0d)",
                          word, word[63:59], word[58:57], word[56:49], word[48:43],
@@ -312,10 +361,15 @@
     bit          seed_waiting = '0;
     logic [63:0] seed_waiting_data = '0;
     int          seeds_total = '0;
+    real         seed_taken_at = 0.0;
+    real         clk_edge_at = 0.0;
+    bit          shown_dropped = '0;
 
     always @(posedge clk) clk_cycle <= clk_cycle + 1;
+    always @(posedge clk) clk_edge_at = $realtime;
 
     always @(negedge rst_n) begin
+        shown_dropped = 1'b0;
         if (checks_on) begin
             core_resets++;
             seed_expecting = 1'b0;
@@ -336,6 +390,7 @@
                                seed_received, seed_text(seed_data), seed_text(seed_mem[seed_received])));
             if (seed_received == 0) seed_cycle_first = clk_cycle;
             seed_cycle_last = clk_cycle;
+            seed_taken_at = $realtime;
             seed_received++;
         end
     endtask
@@ -393,6 +448,7 @@
             case (ready_mode)
                 READY_HIGH:   seed_ready = 1'b1;
                 READY_LOW:    seed_ready = 1'b0;
+                READY_HAND:   ;
                 READY_RANDOM: seed_ready = pick(3) != 0;
                 default: begin
                     if (pick(2000) == 0) ready_hold = 200 + pick(3000);
@@ -444,6 +500,7 @@
     task automatic feed_hits(input int gap_mode, input int options);
         int index;
         int slice_start;
+        logic [31:0] count, status;
         index = 0;
         slice_start = 0;
         #(SKEW);
@@ -474,6 +531,8 @@
                 slice_seed_last[slice_now-1] = seed_cycle_last;
                 if ((options & OPT_BINS) != 0)
                     check_bins(slice_start, index, slice_seeds_before[slice_now-1], slice_seed_count[slice_now-1]);
+                check_flag($sformatf("case %s slice %0d finished", case_name, slice_now - 1), slice_base + slice_now,
+                           count, status);
                 @(posedge clk);
                 #(SKEW);
             end
@@ -861,6 +920,62 @@
         end
     endtask
 
+    // -----------------------------------------------------------------------
+    //  Drop flag
+    // -----------------------------------------------------------------------
+
+    bit drop_before = '0;
+    bit counts_seen [0:MAX_SLICES] = '{default: '0};
+
+    // STATUS[2] once SLICE_COUNT has reached count
+    function automatic bit flag_at(input int count);
+        if (count <= slice_base) return drop_before;
+        return slice_dropped[count - slice_base - 1];
+    endfunction
+
+    function automatic bit flag_possible(input bit value);
+        if (value == drop_before) return 1'b1;
+        for (int s = 0; s < case_slices; s++)
+            if (slice_dropped[s] == value) return 1'b1;
+        return 1'b0;
+    endfunction
+
+    // The read sequence software uses: SLICE_COUNT, STATUS, SLICE_COUNT,
+    // repeated until both counts agree
+    task automatic read_flag(output logic [31:0] count, output logic [31:0] status);
+        logic [31:0] again;
+        reg_read(REG_SLICE_COUNT, count);
+        for (int tries = 0; tries < 50; tries++) begin
+            reg_read(REG_STATUS, status);
+            reg_read(REG_SLICE_COUNT, again);
+            if (again == count) return;
+            count = again;
+        end
+        fail("SLICE_COUNT never reads the same on both sides of a STATUS read");
+    endtask
+
+    // An expected count below 0 accepts any count of the case
+    task automatic check_flag(input string what, input int expected, output logic [31:0] count,
+                              output logic [31:0] status);
+        read_flag(count, status);
+        if (expected >= 0 && count != expected) begin
+            fail($sformatf("%s: SLICE_COUNT reads %0d, expected %0d", what, count, expected));
+        end else if (count < slice_base || count > slice_base + case_slices) begin
+            fail($sformatf("%s: SLICE_COUNT reads %0d, outside %0d to %0d", what, count, slice_base,
+                           slice_base + case_slices));
+        end else begin
+            counts_seen[count - slice_base] = 1'b1;
+            if (status[2] != flag_at(count))
+                fail($sformatf("%s: STATUS %h with SLICE_COUNT %0d, DROPPED expected %0d", what, status, count,
+                               flag_at(count)));
+        end
+    endtask
+
+    task automatic poll_flags();
+        logic [31:0] count, status;
+        while (!case_done) check_flag({"case ", case_name, " polled"}, -1, count, status);
+    endtask
+
     // Phases seen while a slice runs must follow load, evolve, sweep, fit
     task automatic poll_status();
         logic [31:0] value;
@@ -874,6 +989,8 @@
             if (case_done) break;
             if (value[1:0] != 0 && !value[3])
                 fail($sformatf("STATUS %h: phase %0d without slice in progress", value, value[1:0]));
+            if (!flag_possible(value[2]))
+                fail($sformatf("STATUS %h: DROPPED %0d belongs to no slice of the case", value, value[2]));
             if (value[1:0] < last_phase && value[1:0] != 0)
                 fail($sformatf("STATUS phase went from %0d back to %0d", last_phase, value[1:0]));
             if (last_phase == 0 && value[1:0] > 1)
@@ -926,7 +1043,9 @@
                            seed_mem[first_seed + s][56:49]};
 
         reg_read(REG_STATUS, value);
-        if (value[3:0] != 0) fail($sformatf("STATUS %h after the slice", value));
+        if (value[3] || value[1:0] != 0 || value[2] != slice_dropped[slice_now - 1])
+            fail($sformatf("STATUS %h after slice %0d, DROPPED expected %0d", value, slice_now - 1,
+                           slice_dropped[slice_now - 1]));
         for (int a = 0; a < 256; a++) begin
             reg_write(REG_BIN_ADDR, a);
             if (a % 64 == 0) begin
@@ -969,6 +1088,7 @@
         int unsigned tail;
         int unsigned load;
         logic [31:0] value;
+        logic [31:0] count, status;
 
         load_case(name);
         if ((options & OPT_QUICK) != 0) begin
@@ -990,6 +1110,8 @@
             end
         end
         slice_base = counters_expected[5] - meta[12];
+        drop_before = shown_dropped;
+        for (int c = 0; c <= MAX_SLICES; c++) counts_seen[c] = 1'b0;
         seed_expected = case_seeds;
         seed_received = 0;
         seed_cycle_last = 0;
@@ -1022,6 +1144,7 @@
                 hold_last = 1'b0;
             end
             if ((options & OPT_STATUS) != 0) poll_status();
+            if ((options & OPT_DROPS) != 0) poll_flags();
             begin
                 while (seed_received < seed_expected || slice_now < case_slices) @(posedge clk);
                 wait_slices(slice_base + case_slices);
@@ -1040,6 +1163,9 @@
         end
         seed_expecting = 1'b0;
         check_counters();
+        check_flag({"case ", name, " finished"}, slice_base + case_slices, count, status);
+        if (status[3] || status[1:0] != 0) fail($sformatf("case %s: STATUS %h after the case", name, status));
+        shown_dropped = slice_dropped[case_slices - 1];
         reg_expect(REG_PASS_COUNT, meta[14], "PASS_COUNT after the case");
         reg_expect(REG_MIN_LENGTH, meta[15], "MIN_LENGTH after the case");
 
@@ -1115,6 +1241,14 @@
         run_case("back_to_back", GAPS_NONE, READY_HIGH, OPT_BOUND);
         reset_all();
         run_case("back_to_back", GAPS_NONE, READY_HIGH, OPT_BOUND | OPT_BY_SLICE);
+
+        // drop flag read at each finish, seeds held and then flowing
+        play_by_hand("drop_flags", HAND_TIMED);
+        reset_all();
+        run_case("drop_flags", GAPS_NONE, READY_HIGH, OPT_BOUND | OPT_DROPS);
+        for (int c = 0; c <= case_slices; c++)
+            if (!counts_seen[c]) fail($sformatf("case drop_flags: SLICE_COUNT %0d never read with its flag", c));
+        run_case("back_to_back", GAPS_RANDOM, READY_STALLS, OPT_LONG_STALL | OPT_DROPS);
     endtask
 
     // Normal reset, then test mode with scan_en low
@@ -1253,7 +1387,7 @@
         reg_expect(REG_MIN_LENGTH, 32'd9, "MIN_LENGTH after other writes");
         reg_expect(REG_BIN_ADDR, 32'h3C, "BIN_ADDR after other writes");
         reg_read(REG_STATUS, value);
-        if (value[3:0] != 0) fail($sformatf("STATUS %h while idle", value));
+        if (value[3:0] != 0) fail($sformatf("STATUS %h while idle, DROPPED expected 0 before any slice", value));
         for (int i = REG_HIT_COUNT; i < 256; i++) reg_expect(i, 32'h0, "after writes");
 
         // status phases, counters and the bin index of a workload slice
@@ -1267,6 +1401,259 @@
     endtask
 
     // -----------------------------------------------------------------------
+    //  Drop flag tests
+    // -----------------------------------------------------------------------
+
+    int hand_seeds [0:MAX_SLICES-1] = '{default: '0};
+
+    task automatic take_seeds_to(input int count);
+        for (int cycles = 0; seed_received < count; cycles++) begin
+            if (cycles == STUCK_LIMIT) begin
+                fail($sformatf("case %s: seed %0d never came", case_name, seed_received));
+                stop_request = 1'b1;
+                return;
+            end
+            @(posedge clk);
+            #(SKEW);
+            seed_ready = seed_received < count;
+        end
+    endtask
+
+    // With the last seed of a slice waiting at the output, the read's access
+    // cycle is made to begin delta edges after K = T + 4, T being the edge at
+    // which the seed is then taken (Seeder interface, sections 5 and 11.2).
+    // In simulation the request synchronizer never misses an edge.
+    task automatic timed_read(input logic [7:0] index, input int delta, output logic [31:0] value);
+        real taken, access, first, raised;
+        bit placed;
+
+        placed = 1'b0;
+        for (int tries = 0; tries < 20 && !placed; tries++) begin
+            @(posedge sc_clk);
+            #(SKEW);
+            // The master raises sc_req after the next sc_clk edge, and the
+            // block takes it at the one after.
+            taken = $realtime - SKEW + 2.0 * SC_PERIOD;
+            first = clk_edge_at + clk_period * ($floor((taken - clk_edge_at) / clk_period) + 1.0);
+            access = first + clk_period;
+            placed = first - taken > 0.05 && taken - (first - clk_period) > 0.05
+                     && access - (delta + 5) * clk_period > $realtime + SKEW;
+        end
+        if (!placed) begin
+            fail("timed read: no sc_clk edge clear of the clk edges");
+            return;
+        end
+        if (!seed_valid || seed_ready) fail("timed read: no seed waiting at the output");
+
+        raised = 0.0;
+        fork
+            reg_read(index, value);
+            begin
+                while ($realtime < access - (delta + 5) * clk_period - 0.05) @(posedge clk);
+                #(SKEW);
+                seed_ready = 1'b1;
+                @(posedge clk);
+                #(SKEW);
+                seed_ready = 1'b0;
+            end
+            begin
+                @(reg_request_raised);
+                raised = $realtime;
+            end
+        join
+
+        if (raised - (taken - SC_PERIOD + SKEW) > 0.05 || raised - (taken - SC_PERIOD + SKEW) < -0.05)
+            fail($sformatf("timed read: sc_req raised at %0.3f ns, expected %0.3f ns", raised,
+                           taken - SC_PERIOD + SKEW));
+        if (seed_taken_at - (access - (delta + 4) * clk_period) > 0.05
+                || seed_taken_at - (access - (delta + 4) * clk_period) < -0.05)
+            fail($sformatf("timed read: last seed taken at %0.3f ns, expected %0.3f ns", seed_taken_at,
+                           access - (delta + 4) * clk_period));
+    endtask
+
+    // Each slice's last seed is held at the output for a long time, so the
+    // next slice loads, drops included, before the slice is counted
+    task automatic play_by_hand(input string name, input int action);
+        localparam int HOLD = 2500;
+        logic [7:0]  timed_index [0:8];
+        int          timed_delta [0:8];
+        logic [31:0] value, count, status;
+        int taken, dropped, slot;
+        bit feed_finished;
+        bit fresh;
+        string what;
+
+        timed_index = '{REG_SLICE_COUNT, REG_STATUS, REG_STATUS, REG_STATUS, REG_SLICE_COUNT,
+                        REG_STATUS, REG_SLICE_COUNT, REG_STATUS, REG_STATUS};
+        timed_delta = '{0, 0, -1, -1, -1, 0, 1, 1, -2};
+
+        // seeds of each slice, from a play one slice at a time
+        reset_all();
+        run_case(name, GAPS_NONE, READY_HIGH, OPT_BOUND | OPT_BY_SLICE);
+        for (int s = 0; s < case_slices; s++) begin
+            hand_seeds[s] = slice_seed_count[s];
+            if (hand_seeds[s] == 0) fail($sformatf("case %s slice %0d: no seed to hold", name, s));
+        end
+
+        reset_all();
+        load_case(name);
+        if (action == HAND_SLOW_RESET && (case_slices < 9 || !slice_dropped[3] || !slice_dropped[4]
+                || slice_dropped[5] || slice_dropped[6] || !slice_dropped[7] || !slice_dropped[8]))
+            fail({"case ", name, ": slices 3 to 8 do not drop as the sc_rst_n test needs"});
+        configure_case();
+        for (int i = 0; i < 6; i++) counters_expected[i] = meta[7 + i];
+        slice_base = 0;
+        drop_before = 1'b0;
+        seed_expected = case_seeds;
+        seed_received = 0;
+        seed_expecting = 1'b1;
+        hits_accepted = 0;
+        slice_now = 0;
+        slice_hits = 0;
+        feed_abort = 1'b0;
+        hold_last = 1'b0;
+        work_pending = 1'b1;
+        feed_finished = 1'b0;
+        ready_mode = READY_LOW;
+        settle(2);
+        ready_mode = READY_HAND;
+        for (int c = 0; c <= MAX_SLICES; c++) counts_seen[c] = 1'b0;
+
+        fork
+            begin
+                @(posedge clk);
+                feed_hits(GAPS_NONE, 0);
+                feed_finished = 1'b1;
+            end
+            begin
+                taken = 0;
+                dropped = 0;
+                for (int s = 0; s < case_slices; s++) begin
+                    what = $sformatf("case %s slice %0d", name, s);
+                    taken += hand_seeds[s];
+                    dropped += slice_drops[s];
+                    take_seeds_to(taken - 1);
+                    settle(HOLD);
+                    if (!seed_valid) fail({what, ": last seed not at the output"});
+
+                    // the next slice is loaded and its drops counted
+                    if (s + 1 < case_slices) begin
+                        if (slice_now < s + 2)
+                            fail($sformatf("%s: slice %0d not loaded during the hold", what, s + 1));
+                        reg_expect(REG_DROP_COUNT, dropped + slice_drops[s + 1], {what, ": drops of the next slice"});
+                    end
+                    check_flag({what, ": last seed held"}, s, count, status);
+
+                    // bit 2 is read-only
+                    reg_write(REG_STATUS, status[2] ? 32'h0 : 32'hFFFFFFFF);
+                    check_flag({what, ": after a STATUS write"}, s, count, status);
+
+                    // Slice 4 holds with slices 3 and 4 dropping and 5 clean, slice 7
+                    // with 6 clean and 7 and 8 dropping.
+                    if (action == HAND_SLOW_RESET && (s == 4 || s == 7)) begin
+                        settle(3);
+                        #(0.1 + 0.01 * pick(700));
+                        pulse_reset(1'b0, 1'b1, 1'b0);
+                        check_flag({what, ": after sc_rst_n"}, s, count, status);
+                        $display("%s: sc_rst_n with the last seed held, STATUS %h", what, status);
+                    end
+
+                    if (action == HAND_TIMED) begin
+                        slot = s % 9;
+                        timed_read(timed_index[slot], timed_delta[slot], value);
+                        fresh = timed_delta[slot] >= 0;
+                        $display("%s: %s read with its access cycle %0d edges after K gives %h", what,
+                                 timed_index[slot] == REG_STATUS ? "STATUS" : "SLICE_COUNT", timed_delta[slot],
+                                 value);
+                        if (timed_index[slot] == REG_SLICE_COUNT && value != (fresh ? s + 1 : s))
+                            fail($sformatf("%s: SLICE_COUNT reads %0d with the access cycle %0d edges after K",
+                                           what, value, timed_delta[slot]));
+                        if (timed_index[slot] == REG_STATUS && value[2] != (fresh ? flag_at(s + 1) : flag_at(s)))
+                            fail($sformatf("%s: STATUS reads %h with the access cycle %0d edges after K",
+                                           what, value, timed_delta[slot]));
+                    end
+
+                    take_seeds_to(taken);
+                    check_flag({what, ": counted"}, s + 1, count, status);
+                end
+            end
+        join
+
+        wait_slices(case_slices);
+        work_pending = 1'b0;
+        seed_expecting = 1'b0;
+        check_counters();
+        shown_dropped = slice_dropped[case_slices - 1];
+        ready_mode = READY_HIGH;
+        for (int c = 0; c <= case_slices; c++)
+            if (!counts_seen[c]) fail($sformatf("case %s: SLICE_COUNT %0d never read with its flag", name, c));
+    endtask
+
+    // rst_n alone while a slice that dropped a hit is loaded behind one that
+    // set the flag
+    task automatic drop_core_reset();
+        logic [31:0] value, count, status;
+        bit feed_finished;
+        int taken;
+
+        $display("reset test: rst_n alone with the drop flag set");
+        reset_all();
+        load_case("drop_flags");
+        configure_case();
+        for (int i = 0; i < 6; i++) counters_expected[i] = meta[7 + i];
+        slice_base = 0;
+        drop_before = 1'b0;
+        seed_expected = case_seeds;
+        seed_received = 0;
+        seed_expecting = 1'b1;
+        hits_accepted = 0;
+        slice_now = 0;
+        slice_hits = 0;
+        feed_abort = 1'b0;
+        hold_last = 1'b0;
+        work_pending = 1'b0;
+        feed_finished = 1'b0;
+        ready_mode = READY_LOW;
+        settle(2);
+        ready_mode = READY_HAND;
+        if (case_slices < 5 || !slice_dropped[3] || !slice_dropped[4]) begin
+            fail("case drop_flags: slices 3 and 4 must drop hits");
+            return;
+        end
+
+        fork
+            begin
+                @(posedge clk);
+                feed_hits(GAPS_NONE, 0);
+                feed_finished = 1'b1;
+            end
+        join_none
+
+        // slice 3 counted with its flag, slice 4's drops counted
+        taken = 0;
+        for (int s = 0; s < 4; s++) taken += hand_seeds[s];
+        take_seeds_to(taken);
+        while (slice_now < 4 || (slice_now == 4 && slice_hits < 2)) @(posedge clk);
+        settle(6);
+        check_flag("before rst_n", 4, count, status);
+        reg_expect(REG_DROP_COUNT, slice_drops[1] + slice_drops[3] + slice_drops[4], "before rst_n");
+        if (!status[2]) fail("before rst_n: flag not set");
+
+        settle(3);
+        #(0.1 + 0.01 * pick(700));
+        $display("rst_n with slice 3 counted and %0d words of slice %0d accepted", slice_hits, slice_now);
+        feed_abort = 1'b1;
+        pulse_reset(1'b1, 1'b0, 1'b0);
+        reg_read(REG_STATUS, value);
+        if (value != 32'h0) fail($sformatf("first read after rst_n: STATUS %h, expected 0", value));
+        while (!feed_finished) @(posedge clk);
+        check_flag("after rst_n", 0, count, status);
+
+        ready_mode = READY_HIGH;
+        run_case("tiny", GAPS_NONE, READY_HIGH, OPT_DROPS);
+    endtask
+
+    // -----------------------------------------------------------------------
     //  Reset tests
     // -----------------------------------------------------------------------
 
@@ -1328,6 +1715,7 @@
     // transfer open when the reset is asserted
     task automatic reset_in_traffic(input bit core, input bit slow, input bit link, input string what);
         logic [31:0] value;
+        logic [31:0] status;
         int outcome;
         bit feed_finished;
         real acked_at;
@@ -1349,6 +1737,8 @@
         work_pending = 1'b0;
         feed_finished = 1'b0;
         for (int i = 0; i < 6; i++) counters_expected[i] = meta[7 + i];
+        slice_base = 0;
+        drop_before = 1'b0;
 
         fork
             begin
@@ -1410,6 +1800,8 @@
             work_pending = 1'b0;
             seed_expecting = 1'b0;
             check_counters();
+            check_flag({what, ": case finished"}, case_slices, value, status);
+            shown_dropped = slice_dropped[case_slices - 1];
         end
         ready_mode = READY_HIGH;
     endtask
@@ -1468,6 +1860,9 @@
         reset_in_traffic(1'b1, 1'b1, 1'b1, "all resets");
 
         counter_reset();
+
+        play_by_hand("drop_flags", HAND_SLOW_RESET);
+        drop_core_reset();
     endtask
 
     // Reset asserted in every sc_clk cycle of a write and of a read
