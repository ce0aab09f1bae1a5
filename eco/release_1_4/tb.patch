# ----------------------------------------------------------------------------
# tb.patch  Release 1.4 bench: CTRL writes against a symbol strobe
# ----------------------------------------------------------------------------
--- a/tb/melfi_sic_tb.sv
+++ b/tb/melfi_sic_tb.sv
@@ -37,9 +37,9 @@
   localparam logic [31:0] CLIPPED  = 32'h0000_0400;
   localparam logic [31:0] FLAGS    = OVERFLOW | CLIPPED;
 
-  // Release 1.3 vectors, with both flags in every STATUS read, REVISION and
+  // Release 1.4 vectors, with both flags in every STATUS read, REVISION and
   // BIST_STATUS.passed
-  localparam string CASES = "tests/cases/release_1_3/";
+  localparam string CASES = "tests/cases/release_1_4/";
 
   // Chain registers
   localparam logic [7:0] CTRL      = 8'h00;
@@ -62,8 +62,8 @@
   localparam logic [7:0] SEQ_STATUS  = 8'h03;
   localparam logic [7:0] REVISION    = 8'h04;
 
-  // Block code 051Ch, release 1.3
-  localparam logic [31:0] REVISION_VALUE = 32'h051c_0103;
+  // Block code 051Ch, release 1.4
+  localparam logic [31:0] REVISION_VALUE = 32'h051c_0104;
 
   // BIST_STATUS after a BIST that found no fault: done and passed
   localparam logic [31:0] PASSED      = 32'h0000_0004;
@@ -244,6 +244,10 @@
   int           zero_from;
   logic [127:0] last_residual;
 
+  // Residuals of unchecked strobes by strobe index, for the CTRL sweep
+  bit           keep_unchecked;
+  logic [127:0] unchecked_residual [64];
+
   // Throughput window of the workload
   bit       measure;
   int       measure_first;
@@ -267,6 +271,7 @@
     hold_kind             = HOLD_NONE;
     zero_from             = -1;
     last_residual         = '0;
+    keep_unchecked        = 1'b0;
     measure               = 1'b0;
     measure_first         = -1;
     measure_last          = -1;
@@ -336,6 +341,8 @@
             end
             residuals_checked++;
             if (head.symbol) symbol_starts_checked++;
+          end else if (keep_unchecked && int'(head.index) < 64) begin
+            unchecked_residual[head.index] = out_residual;
           end
         end
         last_residual = out_residual;
@@ -1035,6 +1042,433 @@
   endtask
 
   // ----------------------------------------------------------------------------
+  // CTRL writes against a symbol strobe
+  // ----------------------------------------------------------------------------
+
+  // Chain 0 runs at loop delay 0 with CTRL.adapt clear, so that each of its
+  // residuals follows from the taps in force. A try plays a train of strobes
+  // on one beam, of which strobe s carries in_symbol, and a ring write of
+  // CTRL meets it. The cycle in which the write takes effect is not seen at
+  // the ports, so each try is placed by the time from the ring edge that
+  // samples byte 6 of the write to the clk edge that samples s, and moves it
+  // on by less than one clk period. No cycle of the write against s is then
+  // skipped. The residuals give the first strobe that the write affects,
+  // which is one boundary for the whole chain (Interface 7.2), and from it
+  // the judge derives the swap, the taps and STATUS that Interface 7.3 and
+  // 7.4 allow.
+  localparam int SWEEP_SYMBOL        = TAPS + 2;
+  localparam int SWEEP_TRAIN         = SWEEP_SYMBOL + 3;
+  localparam int SWEEP_SPAN          = 48;
+  localparam int SWEEP_DISABLE_FIRST = -4;
+  localparam int SWEEP_ENABLE_FIRST  = 14;
+
+  // Tap set 0 is written over the ring and sets 1 and 2 sit in banks 5 and 6
+  localparam int SWEEP_BANKS [3] = '{0, 5, 6};
+
+  localparam int SEEN_RECEIVED = 0;
+  localparam int SEEN_OLD      = 1;
+  localparam int SEEN_NEW      = 2;
+  localparam int SEEN_NEITHER  = 3;
+
+  logic [31:0] sweep_taps [3][2 * TAPS];
+  logic [31:0] train_rx [SWEEP_TRAIN][4];
+  logic [63:0] train_tx [SWEEP_TRAIN];
+  int          active_set;
+  realtime     clk_edge_ns;
+  realtime     clk_period_ns;
+  realtime     symbol_edge_ns;
+
+  always @(posedge clk) begin
+    clk_period_ns = $realtime - clk_edge_ns;
+    clk_edge_ns   = $realtime;
+    if (in_strobe === 1'b1 && in_symbol === 1'b1) symbol_edge_ns = $realtime;
+  end
+
+  function automatic logic [31:0] sweep_sample(input int bits);
+    logic [15:0] part [2];
+    for (int i = 0; i < 2; i++)
+      part[i] = 16'(int'(random32() % (32'd1 << bits)) - (1 << (bits - 1)));
+    return {part[0], part[1]};
+  endfunction
+
+  // e(n) of chain 0 at train strobe n with the given tap set (Specification 2.2)
+  function automatic logic [31:0] train_residual(input int set, input int n);
+    longint acc_re;
+    longint acc_im;
+    longint w_re;
+    longint w_im;
+    longint x_re;
+    longint x_im;
+    acc_re = longint'($signed(train_rx[n][0][31:16])) * 32768;
+    acc_im = longint'($signed(train_rx[n][0][15:0])) * 32768;
+    for (int p = 0; p < 2; p++) begin
+      for (int k = 0; k < TAPS; k++) begin
+        w_re = longint'($signed(sweep_taps[set][TAPS * p + k][31:16]));
+        w_im = longint'($signed(sweep_taps[set][TAPS * p + k][15:0]));
+        x_re = longint'($signed(train_tx[n - k][32 * p + 16 +: 16]));
+        x_im = longint'($signed(train_tx[n - k][32 * p +: 16]));
+        acc_re -= w_re * x_re - w_im * x_im;
+        acc_im -= w_re * x_im + w_im * x_re;
+      end
+    end
+    return {sat16(int'((acc_re + 16384) >>> 15)), sat16(int'((acc_im + 16384) >>> 15))};
+  endfunction
+
+  function automatic string strobe_name(input int n);
+    if (n >= SWEEP_TRAIN) return "none of them";
+    if (n < SWEEP_SYMBOL) return $sformatf("s-%0d", SWEEP_SYMBOL - n);
+    if (n > SWEEP_SYMBOL) return $sformatf("s+%0d", n - SWEEP_SYMBOL);
+    return "s";
+  endfunction
+
+  function automatic string set_name(input int set);
+    if (set == 0) return "the taps written over the ring";
+    if (set > 0) return $sformatf("the taps of bank %0d", SWEEP_BANKS[set]);
+    return "taps of no set";
+  endfunction
+
+  function automatic int set_of(input logic [31:0] first_tap, input logic [31:0] last_tap);
+    for (int set = 0; set < 3; set++)
+      if (first_tap === sweep_taps[set][0] && last_tap === sweep_taps[set][2 * TAPS - 1]) return set;
+    return -1;
+  endfunction
+
+  // A train on which chain 0's received sample, its residual with the old
+  // taps and, from s on, its residual with the announced taps differ at
+  // every strobe that is judged
+  function automatic void draw_train(input int announced);
+    bit distinct;
+    do begin
+      for (int n = 0; n < SWEEP_TRAIN; n++) begin
+        train_tx[n] = {sweep_sample(13), sweep_sample(13)};
+        for (int c = 0; c < 4; c++) train_rx[n][c] = sweep_sample(14);
+      end
+      distinct = 1'b1;
+      for (int n = SWEEP_SYMBOL - 3; n < SWEEP_TRAIN; n++) begin
+        if (train_residual(active_set, n) == train_rx[n][0]) distinct = 1'b0;
+        if (n >= SWEEP_SYMBOL && (train_residual(announced, n) == train_rx[n][0] ||
+                                  train_residual(announced, n) == train_residual(active_set, n)))
+          distinct = 1'b0;
+      end
+    end while (!distinct);
+  endfunction
+
+  // Three tap sets with distinct first and last taps, chain 0 at loop delay
+  // 0 with set 0 active, sets 1 and 2 in their banks, every chain disabled
+  task automatic sweep_setup();
+    logic [7:0]  addresses [$];
+    logic [31:0] values [$];
+    bit          distinct;
+    do begin
+      foreach (sweep_taps[set, i]) sweep_taps[set][i] = sweep_sample(13);
+      distinct = 1'b1;
+      for (int a = 0; a < 3; a++)
+        for (int b = a + 1; b < 3; b++)
+          if (sweep_taps[a][0] == sweep_taps[b][0] || sweep_taps[a][2 * TAPS - 1] == sweep_taps[b][2 * TAPS - 1])
+            distinct = 1'b0;
+    end while (!distinct);
+
+    for (int c = 1; c < 4; c++)
+      write_frames(c, '{CTRL}, '{32'h0}, "chains 1 to 3 disabled for the CTRL sweep");
+    addresses = '{CTRL, STATUS, DELAY};
+    values    = '{32'h0, 32'h100, 32'h0};
+    for (int i = 0; i < 2 * TAPS; i++) begin
+      addresses.push_back(TAP_INDEX);
+      values.push_back(32'(i));
+      addresses.push_back(TAP_DATA);
+      values.push_back(sweep_taps[0][i]);
+    end
+    for (int set = 1; set < 3; set++) begin
+      for (int j = 0; j < TAPS; j++) begin
+        addresses.push_back(BANK_ADDR);
+        values.push_back(32'(16 * SWEEP_BANKS[set] + j));
+        addresses.push_back(BANK_LO);
+        values.push_back(sweep_taps[set][2 * j]);
+        addresses.push_back(BANK_HI);
+        values.push_back(sweep_taps[set][2 * j + 1]);
+        addresses.push_back(BANK_CMD);
+        values.push_back(32'h1);
+      end
+    end
+    write_frames(0, addresses, values, "setup of the CTRL sweep");
+    active_set = 0;
+  endtask
+
+  // Picks the ring cycle in which the write starts and the cycle of strobe
+  // s, so that s is sampled later after byte 6 than previous, by at most
+  // limit. Of the next eight ring cycles that leave time for the train, the
+  // one with the largest step is taken.
+  task automatic place_write(input realtime previous, input realtime limit, output int unsigned start,
+                             output int symbol_cycle, output realtime planned);
+    realtime     now;
+    realtime     period;
+    realtime     ring_period;
+    realtime     reference_ns;
+    realtime     byte6;
+    realtime     base;
+    realtime     step;
+    realtime     best;
+    int unsigned reference;
+    int          cycle_now;
+    int          cycle;
+    int          candidates;
+
+    now          = $realtime;
+    cycle_now    = cyc;
+    period       = clk_period_ns;
+    reference    = host.cycle - 2;
+    reference_ns = ring_edge_ns[reference % 4096];
+    ring_period  = reference_ns - ring_edge_ns[(reference - 1) % 4096];
+    best         = -1.0;
+    candidates   = 0;
+    for (int unsigned ring = host.cycle + 1; candidates < 8 || best < 0.0; ring++) begin
+      byte6 = reference_ns + real'(ring + 6 - reference) * ring_period;
+      base  = now + (0.5 - real'(cycle_now)) * period - byte6 - previous;
+      cycle = int'($floor(-base / period)) + 1;
+      step  = base + real'(cycle) * period;
+      if (cycle - 10 * SWEEP_SYMBOL < cycle_now + 4) continue;
+      candidates++;
+      if (step > 0.0 && step <= limit && step > best) begin
+        best         = step;
+        start        = ring;
+        symbol_cycle = cycle;
+        planned      = previous + step;
+      end
+    end
+  endtask
+
+  // TAP_DATA of the first and the last tap and STATUS of chain 0, in
+  // back-to-back frames
+  task automatic sweep_readback(output logic [31:0] words [3]);
+    logic [63:0] frames [5];
+    logic [15:0] tags [5];
+    logic [63:0] answer;
+    frames[0] = host.frame_bytes(8'h00, 8'h80, TAP_INDEX, 32'h0);
+    frames[1] = host.frame_bytes(8'h00, 8'h00, TAP_DATA, READ_PATTERN);
+    frames[2] = host.frame_bytes(8'h00, 8'h80, TAP_INDEX, 32'(2 * TAPS - 1));
+    frames[3] = host.frame_bytes(8'h00, 8'h00, TAP_DATA, READ_PATTERN);
+    frames[4] = host.frame_bytes(8'h00, 8'h00, STATUS, READ_PATTERN);
+    host.lock_ring();
+    foreach (frames[i]) host.issue(frames[i], 8, tags[i]);
+    foreach (tags[i]) begin
+      host.collect(tags[i], answer);
+      if (answer[7:0] !== DONE)
+        fail($sformatf("CTRL sweep readback frame %0d answered %s, expected done (Interface 7.2)", i,
+                       status_name(answer[7:0])));
+      if (i == 1) words[0] = answer[39:8];
+      if (i == 3) words[1] = answer[39:8];
+      if (i == 4) words[2] = answer[39:8];
+    end
+    host.unlock_ring();
+  endtask
+
+  // Banks 5 and 6 after the sweeps. No try starts a symbol while a bank is
+  // current, so nothing may have been written back to them.
+  task automatic sweep_banks_kept();
+    logic [15:0] tags [$];
+    logic [15:0] tag;
+    logic [63:0] answer;
+    logic [63:0] word;
+    int          next;
+    host.lock_ring();
+    for (int set = 1; set < 3; set++) begin
+      for (int j = 0; j < TAPS; j++) begin
+        host.issue(host.frame_bytes(8'h00, 8'h80, BANK_ADDR, 32'(16 * SWEEP_BANKS[set] + j)), 8, tag);
+        tags.push_back(tag);
+        host.issue(host.frame_bytes(8'h00, 8'h80, BANK_CMD, 32'h0), 8, tag);
+        tags.push_back(tag);
+        host.issue(host.frame_bytes(8'h00, 8'h00, BANK_LO, READ_PATTERN), 8, tag);
+        tags.push_back(tag);
+        host.issue(host.frame_bytes(8'h00, 8'h00, BANK_HI, READ_PATTERN), 8, tag);
+        tags.push_back(tag);
+      end
+    end
+
+    next = 0;
+    for (int set = 1; set < 3; set++) begin
+      for (int j = 0; j < TAPS; j++) begin
+        for (int frame = 0; frame < 4; frame++) begin
+          host.collect(tags[next], answer);
+          next++;
+          if (answer[7:0] !== DONE)
+            fail($sformatf("access to bank %0d word %0d after the CTRL sweep answered %s, expected done",
+                           SWEEP_BANKS[set], j, status_name(answer[7:0])));
+          if (frame == 2) word[31:0] = answer[39:8];
+          if (frame == 3) word[63:32] = answer[39:8];
+        end
+        if (word !== {sweep_taps[set][2 * j + 1], sweep_taps[set][2 * j]})
+          fail($sformatf("bank %0d word %0d reads %016h after the CTRL sweep, expected %016h, so a try wrote taps back (Interface 7.3, 7.4)",
+                         SWEEP_BANKS[set], j, word, {sweep_taps[set][2 * j + 1], sweep_taps[set][2 * j]}));
+      end
+    end
+    host.unlock_ring();
+  endtask
+
+  // One sweep. With enable 0 the write disables chain 0 near s, and with
+  // enable 1 it enables the chain near s-3. The tries place s between first
+  // and first + span clk periods after byte 6 of the write.
+  task automatic ctrl_sweep(input bit enable, input int first, input int span);
+    string       name;
+    string       outcome;
+    string       problem;
+    realtime     period;
+    realtime     limit;
+    realtime     previous;
+    realtime     planned;
+    realtime     offset;
+    realtime     lowest;
+    int unsigned start;
+    int          symbol_cycle;
+    int          announced;
+    int          bank;
+    int          tries;
+    int          sides [2];
+    int          kind [SWEEP_TRAIN];
+    int          boundary;
+    int          seen_set;
+    int          expect_set;
+    int          expect_kind;
+    bit          symbol_enabled;
+    bit          swap;
+    bit          changed;
+    logic [31:0] seen;
+    logic [31:0] words [3];
+    logic [31:0] expect_status;
+    logic [31:0] status_mask;
+    logic [15:0] tag;
+    logic [63:0] answer;
+    strobe_t     item;
+
+    name     = enable ? "enable" : "disable";
+    period   = clk_period_ns;
+    limit    = 0.97 * period;
+    previous = real'(first) * period - limit;
+    lowest   = 0.0;
+    tries    = 0;
+    sides    = '{0, 0};
+    while (previous < real'(first + span) * period && tries < 3 * span) begin
+      announced = active_set == 1 ? 2 : 1;
+      bank      = SWEEP_BANKS[announced];
+      write_frames(0, '{CTRL, STATUS}, '{32'(!enable), 32'h100}, $sformatf("CTRL before the %s try", name));
+      draw_train(announced);
+
+      // the write and the train
+      host.lock_ring();
+      @(negedge clk);
+      place_write(previous, limit, start, symbol_cycle, planned);
+      host.issue_at(host.frame_bytes(8'h00, 8'h80, CTRL, 32'(enable)), 8, start, tag);
+      keep_unchecked = 1'b1;
+      for (int n = 0; n < SWEEP_TRAIN; n++) begin
+        for (int c = 0; c < 4; c++) item.rx[c] = train_rx[n][c];
+        item.tx       = train_tx[n];
+        item.symbol   = n == SWEEP_SYMBOL;
+        item.beam     = 4'(bank);
+        item.residual = '0;
+        item.check    = 1'b0;
+        item.index    = 16'(n);
+        plan_strobe(item, 1'b1, symbol_cycle + 10 * (n - SWEEP_SYMBOL));
+      end
+      host.collect(tag, answer);
+      host.unlock_ring();
+      wait_drained();
+      keep_unchecked = 1'b0;
+      tries++;
+      if (answer[7:0] !== DONE)
+        fail($sformatf("CTRL sweep write answered %s, expected done (Interface 7.2)", status_name(answer[7:0])));
+      if (host.frame_start[tag] != start)
+        fail($sformatf("testbench started the CTRL sweep write in ring cycle %0d, not %0d", host.frame_start[tag], start));
+      offset = symbol_edge_ns - ring_edge_ns[(start + 6) % 4096];
+      if (offset - planned > 0.001 || planned - offset > 0.001)
+        fail($sformatf("testbench placed strobe s %0.3f ns after byte 6, planned %0.3f ns", offset, planned));
+      if (offset <= previous || offset - previous > period)
+        fail($sformatf("CTRL sweep moved the write by %0.3f ns, more than one clk period or backwards", offset - previous));
+      if (tries == 1) lowest = offset;
+      previous = offset;
+      sweep_readback(words);
+      seen_set = set_of(words[0], words[1]);
+
+      // residual kinds and the boundary
+      problem  = "";
+      boundary = SWEEP_TRAIN;
+      for (int n = SWEEP_SYMBOL - 3; n < SWEEP_TRAIN; n++) begin
+        for (int c = 1; c < 4; c++)
+          if (unchecked_residual[n][32 * c +: 32] !== train_rx[n][c])
+            fail($sformatf("disabled chain %0d residual %08h at %s of the CTRL sweep, expected its received sample %08h (Interface 7.4)",
+                           c, unchecked_residual[n][32 * c +: 32], strobe_name(n), train_rx[n][c]));
+        seen = unchecked_residual[n][31:0];
+        if (seen === train_rx[n][0])
+          kind[n] = SEEN_RECEIVED;
+        else if (seen === train_residual(active_set, n))
+          kind[n] = SEEN_OLD;
+        else if (n >= SWEEP_SYMBOL && seen === train_residual(announced, n))
+          kind[n] = SEEN_NEW;
+        else
+          kind[n] = SEEN_NEITHER;
+        if (kind[n] == SEEN_NEITHER && problem == "")
+          problem = $sformatf("residual %08h of %s is neither its received sample nor formed with the old or the announced taps",
+                              seen, strobe_name(n));
+        changed = enable ? kind[n] != SEEN_RECEIVED : kind[n] == SEEN_RECEIVED;
+        if (changed && boundary == SWEEP_TRAIN)
+          boundary = n;
+        else if (!changed && boundary < n && problem == "")
+          problem = "the residuals change between enabled and disabled more than once";
+      end
+
+      // allowed outcome
+      symbol_enabled = enable ? boundary <= SWEEP_SYMBOL : boundary > SWEEP_SYMBOL;
+      swap           = symbol_enabled && (!enable || boundary <= SWEEP_SYMBOL - 3);
+      expect_set     = swap ? announced : active_set;
+      expect_kind    = swap ? SEEN_NEW : SEEN_OLD;
+      expect_status  = 32'h1 | 32'(enable) << 1 | 32'(enable && swap) << 2 | (enable && swap ? 32'(bank) << 4 : 32'h0)
+                     | 32'(enable && symbol_enabled && !swap) << 8;
+      status_mask    = 32'h107 | (enable && swap ? 32'hf0 : 32'h0);
+      if (!enable)
+        outcome = symbol_enabled ? $sformatf("so s is enabled and swaps to bank %0d", bank)
+                                 : "so s is disabled, with no swap and the old taps kept";
+      else if (swap)
+        outcome = $sformatf("so s-3 to s are enabled and s swaps to bank %0d without late", bank);
+      else if (symbol_enabled)
+        outcome = "so s-3 is disabled and s sets late with no swap";
+      else
+        outcome = "so s is disabled, with no swap and no late";
+      if (problem == "")
+        for (int n = SWEEP_SYMBOL; n < SWEEP_TRAIN; n++)
+          if (kind[n] != SEEN_RECEIVED && kind[n] != expect_kind && problem == "")
+            problem = $sformatf("the first strobe with the new CTRL is %s, %s, but the residual of %s is formed with %s",
+                                strobe_name(boundary), outcome, strobe_name(n),
+                                kind[n] == SEEN_NEW ? set_name(announced) : set_name(active_set));
+      if (problem == "" && (seen_set != expect_set || (words[2] & status_mask) !== expect_status))
+        problem = $sformatf("the first strobe with the new CTRL is %s, %s, but TAP_DATA reads %s and STATUS %08h, expected %08h under %08h",
+                            strobe_name(boundary), outcome, set_name(seen_set), words[2], expect_status, status_mask);
+      if ($test$plusargs("trace_sweep"))
+        $display("CTRL sweep %s: s %0.3f ns after byte 6, first strobe with the new CTRL %s, TAP_DATA %s, STATUS %08h",
+                 name, offset, strobe_name(boundary), set_name(seen_set), words[2]);
+      if (problem != "")
+        fail($sformatf("CTRL sweep %s with s %0.3f ns after byte 6 of the write: %s (Interface 7.2 to 7.4)",
+                       name, offset, problem));
+      else if (enable ? swap : symbol_enabled)
+        sides[0]++;
+      else if (enable ? symbol_enabled : 1'b1)
+        sides[1]++;
+
+      if (seen_set < 0) begin
+        fail("CTRL sweep stopped, because the active taps are of no known set");
+        break;
+      end
+      active_set = seen_set;
+    end
+
+    if (enable)
+      outcome = $sformatf("%0d swapped at s, %0d late at s", sides[0], sides[1]);
+    else
+      outcome = $sformatf("%0d with s enabled, %0d with s disabled", sides[0], sides[1]);
+    $display("CTRL sweep %s: %0d tries with s from %0.3f to %0.3f ns after byte 6, %s", name, tries, lowest,
+             previous, outcome);
+    if (sides[0] < 3 || sides[1] < 3)
+      fail($sformatf("CTRL sweep %s did not reach both sides of %s", name, enable ? "s-3" : "s"));
+  endtask
+
+  // ----------------------------------------------------------------------------
   // Runs
   // ----------------------------------------------------------------------------
 
@@ -1111,13 +1545,19 @@
       expect_read(c, TAP_DATA, written[c], '1, DONE, "TAP_DATA kept while disabled (Interface 7.4)");
   endtask
 
-  // Held beam, beam changes, symbol starts and the announcement rule
+  // Held beam, beam changes, symbol starts and the announcement rule, then
+  // CTRL writes against a symbol strobe
   task automatic run_beams();
     bring_up();
     load_script({CASES, "beams.vec"});
     play_section("held_beam", 0);
     play_section("announcement", 0);
     play_section("banks", 0);
+    sweep_setup();
+    ctrl_sweep(1'b0, SWEEP_DISABLE_FIRST, SWEEP_SPAN);
+    ctrl_sweep(1'b1, SWEEP_ENABLE_FIRST, SWEEP_SPAN);
+    write_frames(0, '{CTRL, STATUS}, '{32'h0, 32'h100}, "chain 0 disabled after the CTRL sweep");
+    sweep_banks_kept();
   endtask
 
   // Convergence from zero-mean noise
