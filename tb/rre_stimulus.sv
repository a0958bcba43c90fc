package rre_stimulus_pkg;

  import rre_pkg::*;

  typedef struct {
    bit         idle;
    bit [127:0] desc;
  } offer_t;

  typedef enum {IN_ORDER, REVERSED, SHUFFLED} order_t;

  typedef struct {
    int descriptors;
    int segment_percent;
    int max_segments;
    int gap_percent;
    int max_gap;
    int release_percent;
    int duplicate_percent;
    int malformed_percent;
    int poll_percent;
    int max_run;
    int shuffle_percent;
    int quiet_every;
    int far_percent;
    int late_percent;
    int rest_after_gap;
  } traffic_t;

  function automatic traffic_t plain_traffic(int descriptors);
    traffic_t t;
    t.descriptors = descriptors;
    t.segment_percent = 20;
    t.max_segments = 3;
    t.gap_percent = 4;
    t.max_gap = 1;
    t.release_percent = 100;
    t.duplicate_percent = 3;
    t.malformed_percent = 0;
    t.poll_percent = 2;
    t.max_run = 6;
    t.shuffle_percent = 30;
    t.quiet_every = 0;
    t.far_percent = 0;
    t.late_percent = 0;
    t.rest_after_gap = 0;
    return t;
  endfunction

  function automatic bit [31:0] cfg0_value(bit enable, bit am, int rlc_bits, int pdcp_bits);
    bit [1:0] rlc_code = rlc_bits == 6 ? 2'd0 : rlc_bits == 12 ? 2'd1 : 2'd2;
    return {27'd0, pdcp_bits == 18, rlc_code, am, enable};
  endfunction

  function automatic bit [31:0] cfg1_value(int reassembly_ticks, int reordering_ticks);
    return {4'd0, 12'(reordering_ticks), 4'd0, 12'(reassembly_ticks)};
  endfunction

  // descriptor streams per bearer, offered in order at mac_*
  class rre_stimulus;
    offer_t    offers [$];
    offer_t    held [$];
    bit [31:0] handle_serial;
    bit [31:0] cfg0 [32];
    int        tx_sn [32];
    int        tx_pdcp [32];

    function new();
      handle_serial = 32'h0001_0000;
    endfunction

    function void reset_streams();
      foreach (tx_sn[b]) begin
        tx_sn[b] = 0;
        tx_pdcp[b] = 0;
      end
    endfunction

    function void forget_config();
      foreach (cfg0[b])
        cfg0[b] = 0;
    endfunction

    function int rlc_modulus(int b);
      return cfg0[b][3:2] == 0 ? 64 : cfg0[b][3:2] == 1 ? 4096 : 262144;
    endfunction

    function int pdcp_modulus(int b);
      return cfg0[b][4] ? 262144 : 4096;
    endfunction

    function bit is_am(int b);
      return cfg0[b][1];
    endfunction

    // an odd factor spreads the serial over every bit and keeps handles unique
    function bit [31:0] new_handle();
      handle_serial++;
      return handle_serial * 32'h9E37_79B1;
    endfunction

    function bit [127:0] descriptor(int b, bit [1:0] si, int sn, int so, int length, int pdcp_sn,
                                    bit [31:0] handle, bit poll = 0);
      bit [127:0] desc = 0;
      desc[MAC_HANDLE_LSB +: HANDLE_BITS] = handle;
      desc[MAC_LENGTH_LSB +: LENGTH_BITS] = 14'(length);
      desc[MAC_PDCP_SN_LSB +: SN_BITS] = 18'(pdcp_sn);
      desc[MAC_SI_LSB +: 2] = si;
      desc[MAC_POLL_BIT] = poll;
      desc[MAC_BEARER_LSB +: BEARER_BITS] = 5'(b);
      desc[MAC_RLC_SN_LSB +: SN_BITS] = 18'(sn);
      desc[MAC_SO_LSB +: SO_BITS] = 16'(so);
      desc[21:0] = 22'($urandom());
      return desc;
    endfunction

    function void offer(bit [127:0] desc);
      offer_t item;
      item.idle = 0;
      item.desc = desc;
      offers.push_back(item);
    endfunction

    function void offer_idle(int n);
      offer_t item;
      item.idle = 1;
      item.desc = 0;
      repeat (n)
        offers.push_back(item);
    endfunction

    function bit [31:0] offer_full(int b, int sn, int pdcp_sn, int length = 100, bit poll = 0);
      bit [31:0] handle = new_handle();
      offer(descriptor(b, SI_FULL, sn, 0, length, pdcp_sn, handle, poll));
      return handle;
    endfunction

    // full sdus of one bearer with the given pdcp sns
    function void offer_counts(int b, int counts [$]);
      foreach (counts[i])
        void'(offer_full(b, 0, counts[i]));
    endfunction

    // the next sdu of a bearer's stream, cut into segments in the given order
    function bit [31:0] offer_sdu(int b, int segments = 1, order_t order = IN_ORDER, bit overlap = 0,
                                  bit poll = 0, bit hold = 0);
      bit [31:0] handle = new_handle();
      int pdcp_sn = tx_pdcp[b];
      int length = $urandom_range(9) == 0 ? $urandom_range(8000, 16383) : 20 * segments + $urandom_range(1200);
      int cuts [$];
      bit [127:0] pieces [$];
      int sn;

      tx_pdcp[b] = (tx_pdcp[b] + 1) % pdcp_modulus(b);
      if (segments == 1) begin
        if (is_am(b)) begin
          sn = tx_sn[b];
          tx_sn[b] = (tx_sn[b] + 1) % rlc_modulus(b);
        end else begin
          sn = $urandom_range(262143) % rlc_modulus(b);
        end
        pieces.push_back(descriptor(b, SI_FULL, sn, 0, length, pdcp_sn, handle, poll && is_am(b)));
      end else begin
        sn = tx_sn[b];
        tx_sn[b] = (tx_sn[b] + 1) % rlc_modulus(b);
        cuts.push_back(0);
        for (int i = 1; i < segments; i++)
          cuts.push_back(i * length / segments);
        cuts.push_back(length);
        for (int i = 0; i < segments; i++) begin
          bit [1:0] si = i == 0 ? SI_FIRST : i == segments - 1 ? SI_LAST : SI_MIDDLE;
          int so = cuts[i];
          if (overlap && i > 0 && so > 4)
            so = so - 3;
          pieces.push_back(descriptor(b, si, sn, so, cuts[i + 1] - so, pdcp_sn, handle,
                                      poll && is_am(b) && i == segments - 1));
        end
        if (order == REVERSED)
          pieces.reverse();
        else if (order == SHUFFLED)
          pieces.shuffle();
      end
      foreach (pieces[i]) begin
        offer_t item;
        item.idle = 0;
        item.desc = pieces[i];
        if (hold)
          held.push_back(item);
        else
          offers.push_back(item);
      end
      return handle;
    endfunction

    // held sdus go out after a later one of their bearer, which opens a short gap
    function void release_held();
      held.reverse();
      while (held.size() > 0)
        offers.push_back(held.pop_front());
    endfunction

    function void offer_malformed(int b);
      bit [31:0] handle = new_handle();
      int sn = tx_sn[b];
      case ($urandom_range(4))
        0: offer(descriptor(b, SI_FULL, sn, 0, 0, 0, handle));
        1: offer(descriptor(b, SI_FIRST, sn, 5, 100, 0, handle));
        2: offer(descriptor(b, SI_MIDDLE, sn, 0, 100, 0, handle));
        3: offer(descriptor(b, SI_LAST, sn, 0, 100, 0, handle));
        default: offer(descriptor(b, SI_LAST, sn, 16000, 400, 0, handle));
      endcase
    endfunction

    // a pdu beyond the store span. Am discards it and leaves its sn unmarked, so the stream's next sdu takes
    // the same sn. Um moves its window there, the pdu can land on a slot whose read still lags, and the
    // stream fills the window from its new edge.
    function void offer_far(int b);
      int pdcp_sn = (tx_pdcp[b] + 48 + $urandom_range(30)) % pdcp_modulus(b);
      int sn = tx_sn[b];
      if (!is_am(b))
        tx_pdcp[b] = (pdcp_sn + pdcp_modulus(b) - 47) % pdcp_modulus(b);
      void'(offer_full(b, sn, pdcp_sn));
    endfunction

    // a pdu below the pdcp window edge, or one still stored
    function void offer_late(int b);
      int pdcp_sn = (tx_pdcp[b] + pdcp_modulus(b) - 1 - $urandom_range(60)) % pdcp_modulus(b);
      int sn = tx_sn[b];
      if (is_am(b))
        tx_sn[b] = (tx_sn[b] + 1) % rlc_modulus(b);
      void'(offer_full(b, sn, pdcp_sn));
    endfunction

    // mixed traffic in runs of one bearer
    function void offer_traffic(traffic_t t, int bearers [$]);
      bit [127:0] last_full [32];
      bit has_last [32];
      int start = offers.size();
      int delivering = 0;
      int rest_until [32];

      while (offers.size() - start < t.descriptors) begin
        int b = bearers[$urandom_range(bearers.size() - 1)];
        int run = $urandom_range(t.max_run - 1) + 1;
        if (offers.size() < rest_until[b])
          continue;
        for (int r = 0; r < run; r++) begin
          int segments = 1;
          bit hold = 0;
          order_t order = IN_ORDER;
          bit poll = $urandom_range(99) < t.poll_percent;
          if ($urandom_range(99) < t.segment_percent)
            segments = $urandom_range(t.max_segments - 2) + 2;
          if (segments > 1 && $urandom_range(99) < t.shuffle_percent)
            order = $urandom_range(1) ? REVERSED : SHUFFLED;
          if (segments == 1 && r < run - 1 && held.size() < t.max_gap && $urandom_range(99) < t.gap_percent)
            hold = 1;
          void'(offer_sdu(b, segments, order, segments > 2 && $urandom_range(3) == 0, poll, hold));
          if (hold)
            continue;
          if (segments == 1) begin
            last_full[b] = offers[$].desc;
            has_last[b] = 1;
            delivering++;
          end else begin
            delivering = 0;
          end
          // a bearer whose gap closed rests while its drain runs
          if (held.size() > 0 && $urandom_range(99) < t.release_percent) begin
            release_held();
            if (t.rest_after_gap > 0) begin
              rest_until[b] = offers.size() + t.rest_after_gap;
              break;
            end
          end

          // a duplicate now and then leaves the egress write to a drain
          if (has_last[b] && ($urandom_range(99) < t.duplicate_percent
                              || (t.quiet_every > 0 && delivering >= t.quiet_every))) begin
            bit [127:0] copy = last_full[b];
            copy[MAC_HANDLE_LSB +: HANDLE_BITS] = new_handle();
            delivering = 0;
            offer(copy);
          end
          if ($urandom_range(99) < t.malformed_percent)
            offer_malformed(b);
          if (held.size() == 0 && $urandom_range(99) < t.far_percent)
            offer_far(b);
          if ($urandom_range(99) < t.late_percent)
            offer_late(b);
        end
        release_held();
      end
    endfunction

  endclass

endpackage
