package rre_model_pkg;

  import rre_pkg::*;

  typedef struct {
    bit [31:0] handle;
    bit [31:0] count;
    bit [13:0] length;
    bit [4:0]  bearer;
  } delivery_t;

  typedef struct {
    bit [31:0] handle;
    bit [13:0] length;
  } stored_t;

  class rre_slot;
    int        sn;
    bit [31:0] handle;
    int        ranges;
    int        range_start [2];
    int        range_end [2];
    bit        last_seen;
    int        last_end;
    bit        has_pdcp_sn;
    int        pdcp_sn;
    // the sn left the window, and the slot keeps its reference until a segment opens the slot, a um
    // t-Reassembly expiry or the release gives it back
    bit        stale;
  endclass

  class rre_bearer;
    bit        enable;
    bit        am;
    int        rlc_bits;
    int        pdcp_bits;
    int        reassembly_ticks;
    int        reordering_ticks;

    // rlc receive state
    int        rx_next;
    int        rx_next_highest;
    bit        received [int];
    rre_slot   slots [8];
    bit        reassembly_running;
    int        reassembly_start;
    int        reassembly_duration;

    // pdcp receive state
    bit [31:0] pdcp_next;
    bit [31:0] deliv;
    bit [31:0] reord;
    stored_t   store [bit [31:0]];
    bit        reordering_running;
    int        reordering_start;
    int        reordering_duration;

    // predicted hand-overs in count order
    delivery_t deliveries [$];

    // causes raised since reset
    int unsigned raised [2];

    function new();
      rlc_bits = 6;
      pdcp_bits = 12;
    endfunction
  endclass

  class rre_model;
    rre_bearer bearers [32];
    int        time_now;

    // predicted handles at buf_*, as a multiset
    int unsigned returns [bit [31:0]];

    // counter values since the last clear
    int unsigned accepted;
    int unsigned delivered;
    int unsigned returned;
    int unsigned window_discards;
    int unsigned duplicate_discards;
    int unsigned span_discards;

    function new();
      reset();
    endfunction

    function void clear_counters();
      accepted = 0;
      delivered = 0;
      returned = 0;
      window_discards = 0;
      duplicate_discards = 0;
      span_discards = 0;
    endfunction

    function void reset();
      foreach (bearers[b])
        bearers[b] = new();
      returns.delete();
      clear_counters();
    endfunction

    function void set_config(int b, bit [31:0] cfg0, bit [31:0] cfg1);
      rre_bearer br = bearers[b];
      if (br.enable && !cfg0[0])
        release_bearer(b);
      br.enable = cfg0[0];
      br.am = cfg0[1];
      br.rlc_bits = (cfg0[3:2] == 0) ? 6 : (cfg0[3:2] == 1) ? 12 : 18;
      br.pdcp_bits = cfg0[4] ? 18 : 12;
      br.reassembly_ticks = int'(cfg1[11:0]);
      br.reordering_ticks = int'(cfg1[27:16]);
    endfunction

    // a disabled bearer gives back the references of its open slots and of its stored pdus that are not yet
    // delivered, and starts again from every edge at 0. Pdus delivered in count order still leave at dec_*.
    function void release_bearer(int b);
      rre_bearer br = bearers[b];
      foreach (br.slots[i])
        if (br.slots[i] != null) begin
          give_back(br.slots[i].handle);
          br.slots[i] = null;
        end
      foreach (br.store[count])
        give_back(br.store[count].handle);
      br.store.delete();
      br.received.delete();
      br.rx_next = 0;
      br.rx_next_highest = 0;
      br.reassembly_running = 0;
      br.pdcp_next = 0;
      br.deliv = 0;
      br.reord = 0;
      br.reordering_running = 0;
    endfunction

    // buffer return
    function void give_back(bit [31:0] handle);
      if (returns.exists(handle))
        returns[handle]++;
      else
        returns[handle] = 1;
      returned++;
    endfunction

    function void window_discard(bit [31:0] handle);
      window_discards++;
      give_back(handle);
    endfunction

    function void raise(int b, int cause);
      bearers[b].raised[cause]++;
    endfunction

    // signed compare of 32-bit counts
    function bit count_below(bit [31:0] a, bit [31:0] b);
      bit [31:0] difference = a - b;
      return difference[31];
    endfunction

    function void hand_over(int b, bit [31:0] count, stored_t entry);
      delivery_t item;
      item.handle = entry.handle;
      item.count = count;
      item.length = entry.length;
      item.bearer = 5'(b);
      bearers[b].deliveries.push_back(item);
      delivered++;
    endfunction

    // deliver every stored pdu below limit, in count order
    function void deliver_below(int b, bit [31:0] limit);
      rre_bearer br = bearers[b];
      bit [31:0] span = limit - br.deliv;
      for (int i = 0; i < STORE_SLOTS; i++) begin
        bit [31:0] count = br.deliv + 32'(i);
        if (32'(i) >= span)
          break;
        if (br.store.exists(count)) begin
          hand_over(b, count, br.store[count]);
          br.store.delete(count);
        end
      end
    endfunction

    // deliver consecutive stored pdus from the edge and move it past them
    function void deliver_consecutive(int b);
      rre_bearer br = bearers[b];
      while (br.store.exists(br.deliv)) begin
        hand_over(b, br.deliv, br.store[br.deliv]);
        br.store.delete(br.deliv);
        br.deliv++;
      end
    endfunction

    function void reordering_rule(int b);
      rre_bearer br = bearers[b];
      if (br.reordering_running && !count_below(br.deliv, br.reord))
        br.reordering_running = 0;
      if (!br.reordering_running && count_below(br.deliv, br.pdcp_next)) begin
        br.reord = br.pdcp_next;
        br.reordering_running = 1;
        br.reordering_start = time_now;
        br.reordering_duration = br.reordering_ticks;
      end
    endfunction

    function void reassembly_rule(int b);
      rre_bearer br = bearers[b];
      if (br.reassembly_running && br.rx_next == br.rx_next_highest)
        br.reassembly_running = 0;
      if (!br.reassembly_running && br.rx_next != br.rx_next_highest) begin
        br.reassembly_running = 1;
        br.reassembly_start = time_now;
        br.reassembly_duration = br.reassembly_ticks;
      end
    endfunction

    // count of a pdcp sn, from the bearer's RX_DELIV
    function bit [31:0] derive_count(int b, int sn_field);
      rre_bearer br = bearers[b];
      int bits = br.pdcp_bits;
      int window = 1 << (bits - 1);
      bit [31:0] sn_mask = (32'd1 << bits) - 1;
      int sn = sn_field & int'(sn_mask);
      int deliv_sn = int'(br.deliv & sn_mask);
      bit [31:0] hfn = br.deliv >> bits;
      if (sn < deliv_sn - window)
        hfn = hfn + 1;
      else if (sn >= deliv_sn + window)
        hfn = hfn - 1;
      return (hfn << bits) | 32'(sn);
    endfunction

    // an am sdu beyond the store span is discarded before rlc marks its sn received
    function bit beyond_span(int b, int sn_field);
      bit [31:0] distance = derive_count(b, sn_field) - bearers[b].deliv;
      return bearers[b].am && !distance[31] && distance >= 32'(STORE_SPAN);
    endfunction

    // RX_NEXT moves up to the discarded pdu but not past it, so a t-Reordering expiry stops at its count
    function void raise_to_discarded(int b, bit [31:0] count);
      if (count_below(bearers[b].pdcp_next, count))
        bearers[b].pdcp_next = count;
    endfunction

    function void span_discard(int b, bit [31:0] handle, int sn_field);
      raise_to_discarded(b, derive_count(b, sn_field));
      span_discards++;
      give_back(handle);
      reordering_rule(b);
    endfunction

    // pdcp stage for a full or completed sdu
    function void pdcp(int b, bit [31:0] handle, bit [13:0] length, int sn_field);
      rre_bearer br = bearers[b];
      bit [31:0] count = derive_count(b, sn_field);
      bit [31:0] distance = count - br.deliv;
      stored_t entry;

      entry.handle = handle;
      entry.length = length;

      if (distance[31]) begin
        duplicate_discards++;
        give_back(handle);
      end else if (distance >= 32'(STORE_SPAN) && br.am) begin
        raise_to_discarded(b, count);
        span_discards++;
        give_back(handle);
      end else if (distance < 32'(STORE_SPAN) && br.store.exists(count)) begin
        duplicate_discards++;
        give_back(handle);
      end else begin
        if (distance >= 32'(STORE_SPAN)) begin
          bit [31:0] low = count - 32'(STORE_SPAN - 1);
          deliver_below(b, low);
          br.deliv = low;
          deliver_consecutive(b);
        end
        if (count_below(br.pdcp_next, count + 1))
          br.pdcp_next = count + 1;
        if (count == br.deliv) begin
          hand_over(b, count, entry);
          br.deliv++;
          deliver_consecutive(b);
        end else begin
          br.store[count] = entry;
        end
      end
      reordering_rule(b);
    endfunction

    function void mark_received(int b, int sn);
      rre_bearer br = bearers[b];
      int modulus = 1 << br.rlc_bits;
      br.received[sn] = 1;
      if (sn == br.rx_next) begin
        while (br.received.exists(br.rx_next)) begin
          br.received.delete(br.rx_next);
          br.rx_next = (br.rx_next + 1) % modulus;
        end
      end
    endfunction

    // merge a segment into its slot, 0 when it needs a third range
    function bit merge(rre_slot slot, int start, int stop);
      int new_start = start;
      int new_stop = stop;
      int kept_start [2];
      int kept_stop [2];
      int kept = 0;
      for (int i = 0; i < slot.ranges; i++) begin
        if (start <= slot.range_end[i] && stop >= slot.range_start[i]) begin
          if (slot.range_start[i] < new_start)
            new_start = slot.range_start[i];
          if (slot.range_end[i] > new_stop)
            new_stop = slot.range_end[i];
        end else begin
          kept_start[kept] = slot.range_start[i];
          kept_stop[kept] = slot.range_end[i];
          kept++;
        end
      end
      if (kept == 2)
        return 0;
      kept_start[kept] = new_start;
      kept_stop[kept] = new_stop;
      kept++;
      slot.ranges = kept;
      for (int i = 0; i < kept; i++) begin
        slot.range_start[i] = kept_start[i];
        slot.range_end[i] = kept_stop[i];
      end
      return 1;
    endfunction

    // a um segment beyond the slots and less than half the sn space above RX_Next_Highest moves the window
    // up to it, leaves the slots of the sns below sn - 7 stale and moves RX_Next to the first sn from sn - 7
    // up that is not received
    function void move_window(int b, int sn);
      rre_bearer br = bearers[b];
      int modulus = 1 << br.rlc_bits;
      int lower = (sn - (REASM_SLOTS - 1) + modulus) % modulus;
      int kept [$];
      foreach (br.slots[i])
        if (br.slots[i] != null && (br.slots[i].sn - lower + modulus) % modulus >= REASM_SLOTS)
          br.slots[i].stale = 1;
      foreach (br.received[x])
        if ((x - lower + modulus) % modulus < REASM_SLOTS)
          kept.push_back(x);
      br.received.delete();
      foreach (kept[i])
        br.received[kept[i]] = 1;
      br.rx_next = lower;
      while (br.received.exists(br.rx_next)) begin
        br.received.delete(br.rx_next);
        br.rx_next = (br.rx_next + 1) % modulus;
      end
      br.rx_next_highest = (sn + 1) % modulus;
    endfunction

    function bit complete(rre_slot slot);
      if (!slot.last_seen)
        return 0;
      for (int i = 0; i < slot.ranges; i++)
        if (slot.range_start[i] == 0 && slot.range_end[i] >= slot.last_end)
          return 1;
      return 0;
    endfunction

    function void accept(bit [127:0] desc);
      bit [31:0] handle = desc[MAC_HANDLE_LSB +: HANDLE_BITS];
      bit [13:0] length = desc[MAC_LENGTH_LSB +: LENGTH_BITS];
      int pdcp_sn = int'(desc[MAC_PDCP_SN_LSB +: SN_BITS]);
      bit [1:0] si = desc[MAC_SI_LSB +: 2];
      bit poll = desc[MAC_POLL_BIT];
      int b = int'(desc[MAC_BEARER_LSB +: BEARER_BITS]);
      int so = int'(desc[MAC_SO_LSB +: SO_BITS]);
      int sn_field = int'(desc[MAC_RLC_SN_LSB +: SN_BITS]);
      rre_bearer br;
      int modulus;
      int sn;
      int distance;
      bit malformed;
      int slot_index;
      rre_slot slot;

      accepted++;
      if (b >= NUM_BEARERS || !bearers[b].enable) begin
        window_discard(handle);
        return;
      end
      br = bearers[b];
      modulus = 1 << br.rlc_bits;

      if (br.am && poll)
        raise(b, CAUSE_POLL);

      malformed = (length == 0);
      if (si == SI_FIRST && so != 0)
        malformed = 1;
      if ((si == SI_MIDDLE || si == SI_LAST) && so == 0)
        malformed = 1;
      if (so + int'(length) > 16383)
        malformed = 1;
      if (malformed) begin
        window_discard(handle);
        reassembly_rule(b);
        return;
      end

      // um full sdu carries no rlc sn
      if (!br.am && si == SI_FULL) begin
        pdcp(b, handle, length, pdcp_sn);
        reassembly_rule(b);
        return;
      end

      sn = sn_field % modulus;
      distance = (sn - br.rx_next + modulus) % modulus;
      if (!br.am && si != SI_FULL && distance >= REASM_SLOTS
          && (sn - br.rx_next_highest + modulus) % modulus < modulus / 2) begin
        move_window(b, sn);
        distance = (sn - br.rx_next + modulus) % modulus;
      end
      if ((br.am && (distance >= AM_RX_SPAN || br.received.exists(sn)))
          || (si != SI_FULL && distance >= REASM_SLOTS)
          || (!br.am && br.received.exists(sn))) begin
        window_discard(handle);
        reassembly_rule(b);
        return;
      end

      // beyond the store span the sn stays unmarked and an open slot stays open
      if (si == SI_FULL && beyond_span(b, pdcp_sn)) begin
        span_discard(b, handle, pdcp_sn);
        reassembly_rule(b);
        return;
      end

      // an am full sdu closes an open slot of its sn
      if (si == SI_FULL) begin
        slot_index = sn % REASM_SLOTS;
        if (br.slots[slot_index] != null && br.slots[slot_index].sn == sn) begin
          give_back(br.slots[slot_index].handle);
          br.slots[slot_index] = null;
        end
        if (distance + 1 > (br.rx_next_highest - br.rx_next + modulus) % modulus)
          br.rx_next_highest = (sn + 1) % modulus;
        mark_received(b, sn);
        pdcp(b, handle, length, pdcp_sn);
        reassembly_rule(b);
        return;
      end

      // segment, which opens a stale slot afresh
      slot_index = sn % REASM_SLOTS;
      slot = br.slots[slot_index];
      if (slot != null && slot.stale) begin
        give_back(slot.handle);
        slot = null;
      end
      if (slot != null && slot.sn != sn)
        $fatal(1, "model: segment of sn %0d meets the open slot of sn %0d on bearer %0d", sn, slot.sn, b);
      if (slot == null) begin
        slot = new();
        slot.sn = sn;
        slot.handle = handle;
        slot.ranges = 1;
        slot.range_start[0] = so;
        slot.range_end[0] = so + int'(length);
        br.slots[slot_index] = slot;
      end else if (!merge(slot, so, so + int'(length))) begin
        window_discard(handle);
        reassembly_rule(b);
        return;
      end else begin
        give_back(handle);
      end
      if (si == SI_LAST) begin
        slot.last_seen = 1;
        slot.last_end = so + int'(length);
      end
      if (so == 0) begin
        slot.has_pdcp_sn = 1;
        slot.pdcp_sn = pdcp_sn;
      end
      if (distance + 1 > (br.rx_next_highest - br.rx_next + modulus) % modulus)
        br.rx_next_highest = (sn + 1) % modulus;
      if (complete(slot) && br.am && beyond_span(b, slot.pdcp_sn)) begin
        br.slots[slot_index] = null;
        span_discard(b, slot.handle, slot.pdcp_sn);
      end else if (complete(slot)) begin
        br.slots[slot_index] = null;
        mark_received(b, sn);
        pdcp(b, slot.handle, 14'(slot.last_end), slot.pdcp_sn);
      end
      reassembly_rule(b);
    endfunction

    function void expire_reassembly(int b);
      rre_bearer br = bearers[b];
      br.reassembly_running = 0;
      if (br.am) begin
        raise(b, CAUSE_REASSEMBLY);
      end else begin
        foreach (br.slots[i]) begin
          if (br.slots[i] != null) begin
            give_back(br.slots[i].handle);
            br.slots[i] = null;
          end
        end
        br.received.delete();
        br.rx_next = br.rx_next_highest;
      end
      reassembly_rule(b);
    endfunction

    function void expire_reordering(int b);
      rre_bearer br = bearers[b];
      br.reordering_running = 0;
      deliver_below(b, br.reord);
      br.deliv = br.reord;
      deliver_consecutive(b);
      reordering_rule(b);
    endfunction

    function bit elapsed(int start, int ticks, int now);
      int passed = (now - start) & 16'hFFFF;
      return passed >= ticks && passed < 32768;
    endfunction

    // time base moved, carry out every expiry that is due
    function void set_time(int now);
      time_now = now & 16'hFFFF;
      for (int b = 0; b < NUM_BEARERS; b++) begin
        rre_bearer br = bearers[b];
        if (br.reassembly_running && elapsed(br.reassembly_start, br.reassembly_duration, time_now))
          expire_reassembly(b);
        if (br.reordering_running && elapsed(br.reordering_start, br.reordering_duration, time_now))
          expire_reordering(b);
      end
    endfunction

    // references the block still holds
    function void held(ref int unsigned handles [bit [31:0]]);
      handles.delete();
      foreach (bearers[b]) begin
        foreach (bearers[b].slots[i])
          if (bearers[b].slots[i] != null) begin
            bit [31:0] handle = bearers[b].slots[i].handle;
            handles[handle] = handles.exists(handle) ? handles[handle] + 1 : 1;
          end
        foreach (bearers[b].store[count]) begin
          bit [31:0] handle = bearers[b].store[count].handle;
          handles[handle] = handles.exists(handle) ? handles[handle] + 1 : 1;
        end
      end
    endfunction

  endclass

endpackage
