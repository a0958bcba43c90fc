--- a/tb/rre_tb.sv
+++ b/tb/rre_tb.sv
@@ -1225,6 +1225,7 @@
     bearer_set_up_again();
     release_beside_drains();
     disable_during_release();
+    readback_under_copies();
   endtask
 
   // a release ends when CFG0 bit 5 reads 0, and CFG0 keeps the value last written
@@ -1327,6 +1328,131 @@
     finish_test();
   endtask
 
+  // copies of delivered pdus of bearer b, kept two deep in front of mac_*, so that one is offered in every cycle
+  bit copies_on = 0;
+
+  task automatic offer_copies(int b, int delivered);
+    int copy = 0;
+    while (copies_on) begin
+      while (stimulus.offers.size() < 2) begin
+        void'(stimulus.offer_full(b, 0, copy % delivered));
+        copy++;
+      end
+      @(negedge clk);
+    end
+  endtask
+
+  // a slot left idle at mac_* reaches the return port of P3 this many cycles later
+  localparam int IDLE_TO_RETURN = 9;
+
+  // bearer 0 holds counts 1 to 4 behind a gap when it is disabled, and bearer 1 sends copies of delivered pdus at one
+  // a cycle, so P3 gives back a handle in every cycle and a read-back of the release finds the return port taken.
+  // Bearer 2 closes a gap in front of counts 1 to 5 right after the release's slots, so that its drain reads queue
+  // behind the read-backs. An attempt of the release or a read-back that has waited 16 cycles makes mac_ready low for
+  // one cycle, and the idle slot frees the return port 9 cycles later. With one more cycle for the next read-back to
+  // reach the port, the read-backs leave at buf_* at most 27 cycles apart, and the release ends within one more turn.
+  // Both must hold, and bearer 2 must drain behind them, while the copies keep coming.
+  task automatic readback_under_copies();
+    bit [31:0] enabled = cfg0_value(1, 0, 6, 12);
+    int        turn = OP_WAIT_LIMIT + 1 + IDLE_TO_RETURN + 1;
+    bit [31:0] stored [$];
+    bit [31:0] drained [$];
+    bit [31:0] closing;
+    bit [31:0] data;
+    bit [1:0]  response;
+    longint    slots_end;
+    longint    closed = 0;
+    longint    previous;
+    longint    last_drained = 0;
+    longint    accepts;
+    int        gap = 0;
+    int        low = 0;
+    int        waited = 0;
+    bit        slots_seen = 0;
+    case_start(16'd3000);
+    for (int b = 0; b < 3; b++)
+      configure(b, enabled, cfg1_value(4000, 4000));
+    for (int count = 0; count < 10; count++)
+      void'(stimulus.offer_full(1, 0, count));
+    for (int count = 1; count <= 4; count++)
+      stored.push_back(stimulus.offer_full(0, 0, count));
+    for (int count = 1; count <= 5; count++)
+      drained.push_back(stimulus.offer_full(2, 0, count));
+    settle(64);
+    board.check_point();
+
+    copies_on = 1;
+    fork
+      offer_copies(1, 10);
+    join_none
+    wait_cycles(40);
+    disable_bearer(0);
+
+    // the release takes 8 slots after waiting for the first, then bearer 2 closes its gap
+    while (!slots_seen && waited < 200) begin
+      wait_cycles(1);
+      waited++;
+      slots_seen = mac_ready_seen && low >= 6;
+      low = mac_ready_seen ? 0 : low + 1;
+    end
+    if (!slots_seen)
+      fail("read-back under copies not reached: the release's slots were not seen at mac_ready");
+    slots_end = cycle;
+    closing = stimulus.new_handle();
+    begin
+      offer_t item;
+      item.idle = 0;
+      item.desc = stimulus.descriptor(2, SI_FULL, 0, 0, 100, 0, closing);
+      stimulus.offers.push_front(item);
+    end
+    accepts = mac_accepts;
+
+    // bit 5 is read once, since every read takes an idle slot of its own
+    wait_cycles(14 + turn * (stored.size() + 1));
+    axi_read(cfg0_address(0), data, response);
+    if (response != OKAY || data[5])
+      fail($sformatf("release of bearer 0 not ended %0d cycles after its slots under copies: CFG0 reads %h response %0d",
+                     14 + turn * (stored.size() + 1), data, response));
+    if (mac_accepts - accepts < 3 * (cycle - slots_end) / 4)
+      fail($sformatf("read-back under copies not reached: %0d descriptors taken in %0d cycles", mac_accepts - accepts,
+                     cycle - slots_end));
+    copies_on = 0;
+    wait_cycles(2);
+
+    // each read-back once and in turns, and bearer 2 drained behind them. The release's last slot reaches P3 7 cycles
+    // after mac_ready rises, and its first read-back reaches buf_* 7 cycles later at the earliest.
+    previous = slots_end + 14;
+    foreach (stored[i])
+      if (!board.returned_at.exists(stored[i])) begin
+        fail($sformatf("count %0d of bearer 0 not read back", i + 1));
+      end else begin
+        if (board.returned_at[stored[i]] > previous + turn)
+          fail($sformatf("count %0d of bearer 0 read back %0d cycles after the one before, more than %0d", i + 1,
+                         board.returned_at[stored[i]] - previous, turn));
+        if (board.returned_at[stored[i]] - previous > gap)
+          gap = int'(board.returned_at[stored[i]] - previous);
+        if (board.returned_at[stored[i]] > previous)
+          previous = board.returned_at[stored[i]];
+      end
+    foreach (drained[i])
+      if (!board.delivered_at.exists(drained[i]))
+        fail($sformatf("count %0d of bearer 2 not delivered", i + 1));
+      else if (board.delivered_at[drained[i]] > last_drained)
+        last_drained = board.delivered_at[drained[i]];
+    if (!board.accepted_at.exists(closing)) begin
+      fail("closing pdu of bearer 2 not taken");
+    end else begin
+      closed = board.accepted_at[closing];
+      if (last_drained - closed > 14 + turn * stored.size() + drained.size())
+        fail($sformatf("bearer 2 drained %0d cycles after its gap closed under copies, more than %0d", last_drained - closed,
+                       14 + turn * stored.size() + drained.size()));
+    end
+    $display("read-back under copies: %0d read-backs, the longest turn %0d cycles, the last %0d cycles after the slots, bearer 2 drained %0d cycles after its gap closed, %0d of %0d cycles took a copy",
+             stored.size(), gap, previous - slots_end, last_drained > closed ? last_drained - closed : -1,
+             mac_accepts - accepts, cycle - slots_end);
+    finish_test();
+  endtask
+
   // bearer 0 has pdus stored behind a gap when CFG0 is written 0, 1 and 0 back to back, with buf_ready low so that
   // the read-back of its release stalls and bit 5 reads 1 across all three writes. The release under way covers the
   // third write, so nothing else holds mac_ready low and bearer 1 carries on. Once bit 5 reads 0 and the bearer is
@@ -3359,10 +3485,48 @@
       settle();
       board.check_point();
     end
+    release_in_mix(bearers, t);
     mac_bubble_percent = 0;
     finish_test();
   endtask
 
+  // one bearer holds pdus behind a gap when it is disabled under the mix of the others, which then carries copies in
+  // 40 of 100 descriptors, and it is set up again once its release has ended
+  task automatic release_in_mix(int bearers [$], traffic_t t);
+    int        released = $urandom_range(NUM_BEARERS - 1);
+    int        stored = $urandom_range(3, 15);
+    int        others [$];
+    bit [31:0] fresh;
+    foreach (bearers[i])
+      if (bearers[i] != released)
+        others.push_back(bearers[i]);
+    void'(stimulus.offer_sdu(released, 1, IN_ORDER, 0, 0, 1));
+    stimulus.held.delete();
+    for (int i = 0; i < stored; i++)
+      void'(stimulus.offer_sdu(released));
+    settle(64);
+    board.check_point();
+
+    t.descriptors = 800;
+    t.duplicate_percent = 40;
+    stimulus.offer_traffic(t, others);
+    wait_cycles($urandom_range(20, 200));
+    disable_bearer(released);
+    wait_release(released, "under the random mix");
+    settle();
+    board.check_point();
+
+    fresh = cfg0_shadow[released] | 32'h1;
+    configure(released, fresh, cfg1_shadow[released]);
+    stimulus.tx_sn[released] = 0;
+    stimulus.tx_pdcp[released] = 0;
+    t.descriptors = 400;
+    t.duplicate_percent = 5;
+    stimulus.offer_traffic(t, bearers);
+    settle();
+    board.check_point();
+  endtask
+
   // a fixed list of seeds, each from both resets and checked in full
   task automatic random_seeds();
     string list;
