// ============================================================================
// lbs_tb_pkg.sv
// Switch reference model and stream drivers
// ============================================================================

`timescale 1ns/1ps

package lbs_tb_pkg;

  localparam bit [15:0] CELL_MAGIC    = 16'hCE11;
  localparam longint    NEVER         = 64'h3FFF_FFFF_FFFF_FFFF;

  // A cell's lookup reads the group table no later than this many cycles
  // after its first beat is accepted, so older table values are excluded.
  localparam longint    LOOKUP_WINDOW = 64;

  typedef bit [15:0] bitmap_list_t[$];

  // ==========================================================================
  // Run state
  // ==========================================================================

  longint      cycle       = 0;
  int unsigned error_count = 0;
  int unsigned next_serial = 1;

  function automatic void fail(string message);
    error_count++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endfunction

  function automatic string bitmap_text(bitmap_list_t list);
    string text;
    text = "";
    foreach (list[i]) text = {text, (i == 0) ? "" : " ", $sformatf("%04h", list[i])};
    return {"{", text, "}"};
  endfunction

  // ==========================================================================
  // Pseudo-random numbers
  // ==========================================================================

  // Own generator, so that a run repeats whatever seeds the simulator uses
  class lbs_random;
    bit [31:0] state;

    function new(int unsigned seed);
      state = seed ^ 32'h9E37_79B9;
      if (state == 0) state = 32'h1234_5678;
      repeat (4) void'(next());
    endfunction

    function bit [31:0] next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit == 0) return 0;
      return next() % limit;
    endfunction

    function bit chance(int unsigned percent);
      return (next() % 100) < percent;
    endfunction

    function bit [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // ==========================================================================
  // Cells
  // ==========================================================================

  // Bits 63:0 of a cell carry its identity: magic, group, source, serial
  function automatic bit [511:0] cell_data(int unsigned serial, int source,
                                           bit [7:0] group, lbs_random rng);
    bit [511:0] data;
    for (int i = 0; i < 4; i++) data[128*i +: 128] = rng.wide();
    data[31:0]  = serial;
    data[33:32] = source[1:0];
    data[39:34] = 6'd0;
    data[47:40] = group;
    data[63:48] = CELL_MAGIC;
    return data;
  endfunction

  class cell_job;
    int unsigned serial;
    int          source;
    bit [7:0]    group;
    bit [511:0]  data;
    longint      not_before;
    int          gap;
    bit [3:0]    tlast_flip;

    function void renumber();
      serial      = next_serial++;
      data[31:0]  = serial;
    endfunction
  endclass

  class cell_record;
    int unsigned  serial;
    int           source;
    bit [7:0]     group;
    bit [511:0]   data;
    longint       first_cycle;
    bitmap_list_t candidates;
    int           copies_open = 0;
  endclass

  class group_epoch;
    bit [15:0] value;
    longint    start;
    longint    settle;
  endclass

  // ==========================================================================
  // Reference model
  // ==========================================================================

  // Cells enter with the group bitmap of their lookup. While a group write
  // is in flight a cell may get the old or the new bitmap, so the record
  // keeps every bitmap still possible and each egress observation narrows it.
  class lbs_switch_model;
    group_epoch  epochs[256][$];
    cell_record  cells[int unsigned];
    int unsigned order[16][$];

    longint accepted[4]          = '{0, 0, 0, 0};
    longint drops[4]             = '{0, 0, 0, 0};
    longint drops_uncertain[4]   = '{0, 0, 0, 0};
    longint framing[4]           = '{0, 0, 0, 0};
    longint delivered[4]         = '{0, 0, 0, 0};
    longint delivered_from[4][4];
    longint flushes              = 0;

    function new();
      for (int p = 0; p < 4; p++)
        for (int e = 0; e < 4; e++) delivered_from[p][e] = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Group table
    // ------------------------------------------------------------------------

    function void group_write_begin(int group, bit [15:0] value, longint now);
      group_epoch epoch = new();
      epoch.value  = value;
      epoch.start  = now;
      epoch.settle = NEVER;
      epochs[group].push_back(epoch);
    endfunction

    // A refused write took no effect; an abandoned one keeps settle at NEVER
    function void group_write_end(int group, longint now, bit answered, bit refused);
      int last = epochs[group].size() - 1;
      if (last < 0) return;
      if (refused) begin
        epochs[group].delete(last);
        return;
      end
      if (answered) epochs[group][last].settle = now;
      prune(group, now);
    endfunction

    // Value read back in a quiet moment: the only one from now on
    function void group_known(int group, bit [15:0] value, longint now);
      group_epoch epoch = new();
      epoch.value  = value;
      epoch.start  = now;
      epoch.settle = now;
      epochs[group].delete();
      epochs[group].push_back(epoch);
    endfunction

    function void prune(int group, longint now);
      while (epochs[group].size() > 1 && superseded(group, 0) + 4 * LOOKUP_WINDOW < now)
        void'(epochs[group].pop_front());
    endfunction

    function longint superseded(int group, int index);
      longint at = NEVER;
      for (int j = index + 1; j < epochs[group].size(); j++)
        if (epochs[group][j].settle < at) at = epochs[group][j].settle;
      return at;
    endfunction

    function bitmap_list_t candidates(int group, longint first);
      bitmap_list_t list;
      for (int i = 0; i < epochs[group].size(); i++) begin
        bit seen = 0;
        if (epochs[group][i].start > first + LOOKUP_WINDOW) continue;
        if (superseded(group, i) <= first) continue;
        foreach (list[k]) if (list[k] == epochs[group][i].value) seen = 1;
        if (!seen) list.push_back(epochs[group][i].value);
      end
      return list;
    endfunction

    // ------------------------------------------------------------------------
    // Cell in
    // ------------------------------------------------------------------------

    function void cell_in(cell_job job, longint first);
      cell_record   record;
      bit           all_zero = 1;
      bit           any_zero = 0;

      record             = new();
      record.serial      = job.serial;
      record.source      = job.source;
      record.group       = job.group;
      record.data        = job.data;
      record.first_cycle = first;
      record.candidates  = candidates(job.group, first);
      accepted[job.source]++;

      if (record.candidates.size() == 0) begin
        fail($sformatf("bench: group %0d used before it was written", job.group));
        return;
      end
      foreach (record.candidates[i]) begin
        if (record.candidates[i] == 0) any_zero = 1;
        else all_zero = 0;
      end
      if (all_zero) begin
        drops[job.source]++;
        return;
      end
      if (any_zero) drops_uncertain[job.source]++;

      for (int e = 0; e < 4; e++) begin
        bit copy = 0;
        foreach (record.candidates[i]) if (record.candidates[i][4*e +: 4] != 0) copy = 1;
        if (copy) begin
          order[4*job.source + e].push_back(job.serial);
          record.copies_open++;
        end
      end
      cells[job.serial] = record;
    endfunction

    // ------------------------------------------------------------------------
    // Copy out
    // ------------------------------------------------------------------------

    function bit needs_copy(cell_record record, int egress);
      foreach (record.candidates[i]) if (record.candidates[i][4*egress +: 4] == 0) return 0;
      return 1;
    endfunction

    function void narrow(cell_record record, int egress, bit [3:0] mask, string seen);
      bitmap_list_t kept;
      foreach (record.candidates[i])
        if (record.candidates[i][4*egress +: 4] == mask) kept.push_back(record.candidates[i]);
      if (kept.size() == 0)
        fail($sformatf("cell %0d (source %0d, group %0d, in at cycle %0d) %s at egress %0d, which no bitmap of %s gives",
                       record.serial, record.source, record.group, record.first_cycle, seen, egress,
                       bitmap_text(record.candidates)));
      else
        record.candidates = kept;
    endfunction

    function void close_copy(cell_record record);
      record.copies_open--;
      if (record.copies_open <= 0) cells.delete(record.serial);
    endfunction

    function void cell_out(int egress, bit [511:0] data, bit [3:0] mask);
      int unsigned serial = data[31:0];
      int          source = data[33:32];
      int          lane  = 4 * source + egress;
      cell_record  record;

      if (data[63:48] != CELL_MAGIC || !cells.exists(serial)) begin
        fail($sformatf("egress %0d delivered a cell that is not expected (header %016h)", egress, data[63:0]));
        return;
      end
      record = cells[serial];
      if (record.source != source) begin
        fail($sformatf("egress %0d: header of cell %0d corrupted", egress, serial));
        return;
      end

      while (order[lane].size() > 0 && order[lane][0] != serial) begin
        cell_record head = cells[order[lane][0]];
        void'(order[lane].pop_front());
        if (needs_copy(head, egress))
          fail($sformatf("cell %0d (source %0d, group %0d, bitmap %s) missing at egress %0d: cell %0d came out before it",
                         head.serial, head.source, head.group, bitmap_text(head.candidates), egress, serial));
        else
          narrow(head, egress, 4'h0, "was skipped");
        close_copy(head);
      end

      if (order[lane].size() == 0) begin
        fail($sformatf("cell %0d (source %0d, group %0d) came out of egress %0d again or where its bitmap %s sends no copy",
                       serial, source, record.group, egress, bitmap_text(record.candidates)));
        return;
      end
      void'(order[lane].pop_front());

      if (data != record.data)
        fail($sformatf("cell %0d (source %0d) data corrupted at egress %0d: %0d bits differ",
                       serial, source, egress, $countones(data ^ record.data)));
      narrow(record, egress, mask, $sformatf("came out with channel mask %h", mask));
      delivered[egress]++;
      delivered_from[source][egress]++;
      close_copy(record);
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------

    function int open_copies();
      int total = 0;
      for (int q = 0; q < 16; q++) total += order[q].size();
      return total;
    endfunction

    function bit drained();
      for (int q = 0; q < 16; q++)
        foreach (order[q][i])
          if (needs_copy(cells[order[q][i]], q % 4)) return 0;
      return 1;
    endfunction

    function void final_check();
      int lost = 0;
      for (int q = 0; q < 16; q++) begin
        while (order[q].size() > 0) begin
          cell_record record = cells[order[q][0]];
          void'(order[q].pop_front());
          if (needs_copy(record, q % 4)) begin
            lost++;
            if (lost <= 8)
              fail($sformatf("cell %0d (source %0d, group %0d, bitmap %s, in at cycle %0d) never came out of egress %0d",
                             record.serial, record.source, record.group, bitmap_text(record.candidates),
                             record.first_cycle, q % 4));
          end else begin
            narrow(record, q % 4, 4'h0, "did not come out");
          end
          close_copy(record);
        end
      end
      if (lost > 8) fail($sformatf("%0d copies lost in all", lost));
    endfunction

    // Cells in flight are lost by a core reset and the counters restart
    function void flush();
      cells.delete();
      for (int q = 0; q < 16; q++) order[q].delete();
      for (int p = 0; p < 4; p++) begin
        accepted[p]        = 0;
        drops[p]           = 0;
        drops_uncertain[p] = 0;
        framing[p]         = 0;
        delivered[p]       = 0;
        for (int e = 0; e < 4; e++) delivered_from[p][e] = 0;
      end
      flushes++;
    endfunction
  endclass

  // ==========================================================================
  // Ingress stream driver
  // ==========================================================================

  class cell_source;
    int              port;
    lbs_random       rng;
    lbs_switch_model model;
    cell_job         jobs[$];
    cell_job         current        = null;
    int              beat           = 0;
    int              gap_left       = 0;
    longint          first_cycle    = 0;
    int              bubble_percent = 0;
    longint          cells_done     = 0;

    bit              valid          = 0;
    bit [127:0]      data           = 0;
    bit [7:0]        user           = 0;
    bit              last           = 0;

    function new(int port, lbs_random rng, lbs_switch_model model);
      this.port  = port;
      this.rng   = rng;
      this.model = model;
    endfunction

    function cell_job make_job(bit [7:0] group, int gap);
      cell_job job   = new();
      job.serial     = next_serial++;
      job.source     = port;
      job.group      = group;
      job.data       = cell_data(job.serial, port, group, rng);
      job.not_before = 0;
      job.gap        = gap;
      job.tlast_flip = 0;
      return job;
    endfunction

    function void add(cell_job job);
      jobs.push_back(job);
    endfunction

    function bit idle();
      return current == null && jobs.size() == 0;
    endfunction

    function int backlog();
      return jobs.size() + (current != null);
    endfunction

    // A reset takes the partial cell: send it again whole, under a new serial
    function void restart();
      if (current != null) current.renumber();
      beat = 0;
    endfunction

    function void drop_all();
      jobs.delete();
      current = null;
      beat    = 0;
    endfunction

    // Called once per cycle after the edge: transfer is the handshake at the
    // edge, void_transfer marks an edge at which the core is in reset
    function void step(bit transfer, bit void_transfer);
      bit held = valid && !transfer;
      if (transfer && !void_transfer && current != null) begin
        if (beat == 0) first_cycle = cycle;
        if (last != (beat == 3)) model.framing[port]++;
        beat++;
        if (beat == 4) begin
          model.cell_in(current, first_cycle);
          cells_done++;
          current = null;
          beat    = 0;
        end
      end
      if (held && !void_transfer) return;
      drive();
    endfunction

    function void drive();
      if (current == null && jobs.size() > 0 && jobs[0].not_before <= cycle + 1) begin
        current  = jobs.pop_front();
        beat     = 0;
        gap_left = current.gap;
      end
      valid = 0;
      data  = rng.wide();
      user  = rng.next();
      last  = rng.next();
      if (current == null) return;
      if (beat == 0 && gap_left > 0) begin
        gap_left--;
        return;
      end
      if (beat > 0 && rng.chance(bubble_percent)) return;
      valid = 1;
      data  = current.data[128*beat +: 128];
      user  = (beat == 0) ? current.group : user;
      last  = (beat == 3) ^ current.tlast_flip[beat];
    endfunction
  endclass

  // ==========================================================================
  // Egress stream monitor
  // ==========================================================================

  class cell_sink;
    int              port;
    lbs_random       rng;
    lbs_switch_model model;

    bit              ready         = 0;
    int              ready_percent = 100;
    int              hold_max      = 1;
    int              hold_left     = 0;
    int              force_ready   = -1;

    bit              scoring       = 1;
    bit              have_first    = 0;
    bit [255:0]      first_data    = 0;
    bit [3:0]        first_user    = 0;
    bit              stalled       = 0;
    bit [255:0]      stalled_data  = 0;
    bit [3:0]        stalled_user  = 0;
    bit              stalled_last  = 0;
    longint          cells         = 0;

    function new(int port, lbs_random rng, lbs_switch_model model);
      this.port  = port;
      this.rng   = rng;
      this.model = model;
    endfunction

    function void discard();
      have_first = 0;
      stalled    = 0;
    endfunction

    function void step(bit valid, bit [255:0] data, bit [3:0] user, bit last, bit void_window);
      bit transfer = valid && ready;

      if (stalled && !void_window) begin
        if (!valid)
          fail($sformatf("egr%0d_tvalid fell before the beat was accepted", port));
        else if (data != stalled_data || user != stalled_user || last != stalled_last)
          fail($sformatf("egr%0d beat changed while egr%0d_tready was low", port, port));
      end
      stalled      = valid && !ready && !void_window;
      stalled_data = data;
      stalled_user = user;
      stalled_last = last;

      if (transfer) begin
        if (void_window) begin
          have_first = 0;
        end else if (!have_first) begin
          if (last) fail($sformatf("egr%0d_tlast set on the first beat of a cell", port));
          have_first = 1;
          first_data = data;
          first_user = user;
        end else begin
          if (!last) fail($sformatf("egr%0d_tlast clear on the second beat of a cell", port));
          if (user != first_user)
            fail($sformatf("egr%0d_tuser %h on the second beat, %h on the first", port, user, first_user));
          have_first = 0;
          cells++;
          if (scoring) model.cell_out(port, {data, first_data}, first_user);
        end
      end

      if (force_ready >= 0) begin
        ready = force_ready[0];
      end else if (hold_left > 0) begin
        hold_left--;
      end else begin
        ready     = rng.chance(ready_percent);
        hold_left = rng.below(hold_max);
      end
    endfunction
  endclass

endpackage
