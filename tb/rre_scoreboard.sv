package rre_scoreboard_pkg;

  import rre_pkg::*;
  import rre_model_pkg::*;

  // compares what the ports give back with the model, per bearer in order
  class rre_scoreboard;
    rre_model    model;
    int          errors;
    int          shown_from;
    longint      cycle;
    int          count_mismatches;
    int          order_mismatches;

    // references the block holds, and those a core reset dropped
    int unsigned outstanding [bit [31:0]];
    int unsigned dropped [bit [31:0]];

    // outputs seen ahead of the model
    delivery_t   observed [32][$];
    int unsigned observed_returns [bit [31:0]];

    // status causes, with marks at the last check point
    int unsigned triggers [32][2];
    int unsigned raised_mark [32][2];
    int unsigned triggers_mark [32][2];

    // transfers since the last counter clear
    int unsigned delivered_count;
    int unsigned returned_count;
    int unsigned trigger_count;

    // figures
    longint      first_accept;
    longint      last_accept;
    longint      accept_count;
    longint      accepted_at [bit [31:0]];
    longint      delivered_at [bit [31:0]];
    delivery_t   delivered_item [bit [31:0]];
    longint      returned_at [bit [31:0]];
    longint      latency_from [bit [31:0]];
    longint      last_irregular [32];
    int          latency_max;
    int          latency_samples;

    function new(rre_model model);
      this.model = model;
      first_accept = -1;
    endfunction

    function void fail(string message);
      errors++;
      if (errors - shown_from <= 40)
        $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    function string text(delivery_t item);
      return $sformatf("bearer %0d count %h handle %h length %0d", item.bearer, item.count, item.handle, item.length);
    endfunction

    function void clear_counts();
      delivered_count = 0;
      returned_count = 0;
      trigger_count = 0;
    endfunction

    function void start_figures();
      first_accept = -1;
      accept_count = 0;
      latency_max = 0;
      latency_samples = 0;
      latency_from.delete();
    endfunction

    // references held at a core reset are dropped with the state
    function void core_reset();
      dropped = outstanding;
      outstanding.delete();
      foreach (observed[b])
        observed[b].delete();
      observed_returns.delete();
      model.reset();
      foreach (triggers[b])
        for (int c = 0; c < 2; c++) begin
          triggers[b][c] = 0;
          raised_mark[b][c] = 0;
          triggers_mark[b][c] = 0;
        end
      clear_counts();
      latency_from.delete();
    endfunction

    function void take(bit [31:0] handle, string port, bit in_reset);
      if (!in_reset && outstanding.exists(handle)) begin
        outstanding[handle]--;
        if (outstanding[handle] == 0)
          outstanding.delete(handle);
      end else if (in_reset && dropped.exists(handle)) begin
        dropped[handle]--;
        if (dropped[handle] == 0)
          dropped.delete(handle);
      end else begin
        fail($sformatf("%s gave back handle %h, which the block does not hold", port, handle));
      end
    endfunction

    function void accept(bit [127:0] desc);
      bit [31:0] handle = desc[MAC_HANDLE_LSB +: HANDLE_BITS];
      int b = int'(desc[MAC_BEARER_LSB +: BEARER_BITS]);
      bit full = desc[MAC_SI_LSB +: 2] == SI_FULL;
      int queued = model.bearers[b].deliveries.size();
      bit store_empty = model.bearers[b].store.size() == 0;
      int grown;

      outstanding[handle] = outstanding.exists(handle) ? outstanding[handle] + 1 : 1;
      model.accept(desc);
      accept_count++;
      accepted_at[handle] = cycle;
      if (first_accept < 0)
        first_accept = cycle;
      last_accept = cycle;

      // in-order unsegmented pdus of a bearer without a recent drain
      grown = model.bearers[b].deliveries.size();
      if (!store_empty || model.bearers[b].store.size() != 0 || grown > queued + 1)
        last_irregular[b] = cycle;
      else if (full && grown == queued + 1 && model.bearers[b].deliveries[queued].handle == handle
               && cycle - last_irregular[b] > 64)
        latency_from[handle] = cycle;
    endfunction

    function void delivery(bit [127:0] desc, bit in_reset);
      delivery_t item;
      item.handle = desc[DEC_HANDLE_LSB +: HANDLE_BITS];
      item.count = desc[DEC_COUNT_LSB +: COUNT_BITS];
      item.length = desc[DEC_LENGTH_LSB +: LENGTH_BITS];
      item.bearer = desc[DEC_BEARER_LSB +: BEARER_BITS];
      take(item.handle, "dec_*", in_reset);
      if (in_reset)
        return;
      if (desc[44:0] != 0)
        fail($sformatf("dec_desc reserved bits not zero: %h", desc));
      delivered_count++;
      delivered_at[item.handle] = cycle;
      delivered_item[item.handle] = item;
      if (latency_from.exists(item.handle)) begin
        int latency = int'(cycle - latency_from[item.handle]);
        if (latency > latency_max)
          latency_max = latency;
        latency_samples++;
        latency_from.delete(item.handle);
      end
      observed[item.bearer].push_back(item);
    endfunction

    function void give_back(bit [31:0] handle, bit in_reset);
      take(handle, "buf_*", in_reset);
      if (in_reset)
        return;
      returned_count++;
      returned_at[handle] = cycle;
      observed_returns[handle] = observed_returns.exists(handle) ? observed_returns[handle] + 1 : 1;
    endfunction

    function void trigger(bit [63:0] data);
      int b = int'(data[STS_BEARER_LSB +: BEARER_BITS]);
      bit [1:0] causes = data[STS_CAUSE_LSB +: 2];
      trigger_count++;
      if ((data & ~64'h31F) != 0)
        fail($sformatf("sts_data reserved bits not zero: %h", data));
      if (causes == 0)
        fail($sformatf("status trigger of bearer %0d carries no cause", b));
      if (b >= NUM_BEARERS)
        fail($sformatf("status trigger of bearer %0d, above the bearer count", b));
      for (int c = 0; c < 2; c++)
        if (causes[c])
          triggers[b][c]++;
      if (triggers[b][CAUSE_POLL] > model.bearers[b].raised[CAUSE_POLL])
        fail($sformatf("poll trigger of bearer %0d without a poll since its last trigger", b));
    endfunction

    // match outputs with the model's predictions as both arrive
    function void reconcile();
      bit [31:0] handles [$];
      for (int b = 0; b < 32; b++) begin
        while (observed[b].size() > 0 && model.bearers[b].deliveries.size() > 0) begin
          delivery_t seen = observed[b].pop_front();
          delivery_t expected = model.bearers[b].deliveries.pop_front();
          if (seen.handle != expected.handle || seen.length != expected.length || seen.bearer != expected.bearer) begin
            order_mismatches++;
            fail($sformatf("dec_* gave %s, expected %s", text(seen), text(expected)));
          end else if (seen.count != expected.count) begin
            count_mismatches++;
            fail($sformatf("dec_* gave %s, expected %s", text(seen), text(expected)));
          end
        end
      end
      if (observed_returns.size() == 0)
        return;
      foreach (observed_returns[handle])
        handles.push_back(handle);
      foreach (handles[i]) begin
        bit [31:0] handle = handles[i];
        if (model.returns.exists(handle)) begin
          int unsigned matched = observed_returns[handle] < model.returns[handle]
                                 ? observed_returns[handle] : model.returns[handle];
          observed_returns[handle] -= matched;
          model.returns[handle] -= matched;
          if (observed_returns[handle] == 0)
            observed_returns.delete(handle);
          if (model.returns[handle] == 0)
            model.returns.delete(handle);
        end
      end
    endfunction

    // at rest: every prediction met, every cause reported, the same references held
    function void check_point();
      int unsigned held [bit [31:0]];
      reconcile();
      for (int b = 0; b < 32; b++) begin
        if (observed[b].size() > 0)
          fail($sformatf("dec_* gave %s, which the model does not deliver (%0d such)",
                         text(observed[b][0]), observed[b].size()));
        if (model.bearers[b].deliveries.size() > 0)
          fail($sformatf("expected %s at dec_*, not delivered (%0d such)",
                         text(model.bearers[b].deliveries[0]), model.bearers[b].deliveries.size()));
        observed[b].delete();
        model.bearers[b].deliveries.delete();
        for (int c = 0; c < 2; c++) begin
          int unsigned raises = model.bearers[b].raised[c] - raised_mark[b][c];
          int unsigned reports = triggers[b][c] - triggers_mark[b][c];
          if (reports > raises)
            fail($sformatf("bearer %0d cause %0d reported %0d times for %0d raises", b, c, reports, raises));
          if (raises > 0 && reports == 0)
            fail($sformatf("bearer %0d cause %0d raised %0d times, never reported", b, c, raises));
          raised_mark[b][c] = model.bearers[b].raised[c];
          triggers_mark[b][c] = triggers[b][c];
        end
      end
      foreach (observed_returns[handle])
        fail($sformatf("buf_* gave handle %h, %0d times more than predicted", handle, observed_returns[handle]));
      foreach (model.returns[handle])
        fail($sformatf("handle %h not given back at buf_* (%0d missing)", handle, model.returns[handle]));
      observed_returns.delete();
      model.returns.delete();
      model.held(held);
      foreach (outstanding[handle])
        if (!held.exists(handle) || held[handle] != outstanding[handle])
          fail($sformatf("the block holds handle %h %0d times, the model %0d", handle, outstanding[handle],
                         held.exists(handle) ? held[handle] : 0));
      foreach (held[handle])
        if (!outstanding.exists(handle))
          fail($sformatf("the model holds handle %h, the block gave it back", handle));
    endfunction

  endclass

endpackage
