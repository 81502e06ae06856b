`timescale 1ns/1ps

package wae_ref_model;

  typedef logic [639:0] record_t;
  typedef logic [63:0]  ack_t;
  typedef logic [39:0]  page_t;
  typedef logic [15:0]  version_t;

  localparam logic [1:0] KIND_LINE   = 2'd0;
  localparam logic [1:0] KIND_CONFIG = 2'd1;

  localparam logic [1:0] CODE_COMMIT = 2'd0;
  localparam logic [1:0] CODE_REJECT = 2'd1;
  localparam logic [1:0] CODE_STALE  = 2'd2;
  localparam logic [1:0] CODE_CONFIG = 2'd3;

  // read-check latency from the request transfer without contention, and the
  // number of completions that may pass a waiting lookup
  localparam int CHECK_CYCLES = 6;
  localparam int AGE_LIMIT = 4;

  // acknowledgements a slice holds until the top takes them, four queued and one at its pins
  localparam int SLICE_ACKS = 5;

  typedef enum int {
    OUTCOME_WRITE,
    OUTCOME_DUPLICATE,
    OUTCOME_STALE,
    OUTCOME_REJECT,
    OUTCOME_CONFIG
  } outcome_t;

  // page distribution and version order

  function automatic int slice_of(page_t page);
    logic [2:0] slice;
    slice = page[2:0] ^ page[5:3] ^ page[8:6];
    return int'(slice);
  endfunction

  function automatic int set_of(page_t page);
    return int'(page[8:3]);
  endfunction

  function automatic int channel_of(int slice);
    return (slice % 4) / 2;
  endfunction

  function automatic page_t page_at(int slice, int set, logic [30:0] upper);
    logic [5:0] set_bits;
    set_bits = 6'(set);
    return {upper, set_bits, 3'(slice) ^ set_bits[2:0] ^ set_bits[5:3]};
  endfunction

  function automatic bit is_newer(version_t version, version_t open);
    version_t distance;
    distance = version - open;
    return distance != 16'd0 && distance < 16'h8000;
  endfunction

  function automatic bit is_older(version_t version, version_t open);
    version_t distance;
    distance = version - open;
    return distance >= 16'h8000;
  endfunction

  // record and acknowledgement fields

  function automatic logic [1:0] record_kind(record_t record);
    return record[639:638];
  endfunction

  function automatic version_t record_version(record_t record);
    return record[637:622];
  endfunction

  function automatic logic [5:0] record_line(record_t record);
    return record[621:616];
  endfunction

  function automatic page_t record_page(record_t record);
    return record[615:576];
  endfunction

  function automatic ack_t make_ack(logic [1:0] code, page_t page, version_t version, logic [5:0] line);
    return {code, line, version, page};
  endfunction

  function automatic string ack_text(ack_t ack);
    string names [4] = '{"commit", "reject", "stale", "config"};
    return $sformatf("%s page %010h version %04h line %0d", names[ack[63:62]], ack[39:0], ack[55:40], ack[61:56]);
  endfunction

  function automatic logic [63:0] mix(logic [63:0] value);
    value = value + 64'h9e3779b97f4a7c15;
    value = (value ^ (value >> 30)) * 64'hbf58476d1ce4e5b9;
    value = (value ^ (value >> 27)) * 64'h94d049bb133111eb;
    return value ^ (value >> 31);
  endfunction

  // Every copy of one line of one version carries the same data and mask, so
  // duplicates and resent lines are indistinguishable from the original.
  function automatic logic [511:0] line_data(page_t page, version_t version, logic [5:0] line);
    logic [511:0] data;
    for (int i = 0; i < 8; i++)
      data[64*i +: 64] = mix({page, version, line, 2'b00} ^ (64'h5bd1e995 * 64'(i + 1)));
    return data;
  endfunction

  function automatic logic [63:0] line_mask(page_t page, version_t version, logic [5:0] line);
    logic [63:0] value;
    value = mix({page, version, line, 2'b11});
    if (value[63:62] == 2'b00)
      return '1;
    return value;
  endfunction

  function automatic record_t line_record(page_t page, version_t version, logic [5:0] line);
    return {KIND_LINE, version, line, page, line_mask(page, version, line), line_data(page, version, line)};
  endfunction

  function automatic record_t config_record(int index, bit enable, page_t base, page_t last,
                                            page_t page, version_t version, logic [5:0] line);
    logic [511:0] data;
    // bits outside the entry fields carry noise, which the engine must ignore
    data        = line_data(page, version, line);
    data[2:0]   = 3'(index);
    data[3]     = enable;
    data[47:8]  = base;
    data[87:48] = last;
    return {KIND_CONFIG, version, line, page, line_mask(page, version, line), data};
  endfunction

  function automatic record_t other_record(logic [1:0] kind, page_t page, version_t version, logic [5:0] line);
    return {kind, version, line, page, line_mask(page, version, line), line_data(page, version, line)};
  endfunction

  class line_write;
    int           id;
    page_t        page;
    version_t     version;
    logic [5:0]   line;
    logic [511:0] data;
    logic [63:0]  mask;
    longint       accepted;
    longint       written = -1;
    longint       done = -1;
    int           channel = -1;
    logic [7:0]   tag = '0;
  endclass

  class write_list;
    line_write items [$];
  endclass

  class version_state;
    page_t     page;
    version_t  version;
    int        order;
    line_write lines [$];
    bit        seen [64] = '{default: 1'b0};
    int        acks = 0;
    int        last_count = -1;
    int        duplicates = 0;
  endclass

  class page_state;
    page_t        page;
    bit           open = 0;
    version_t     version;
    version_state current;
    int           versions_opened = 0;
    int           last_ack_order = -1;
    bit           may_be_replaced = 0;
    bit           replaced = 0;
    line_write    writes [$];
    ack_t         stale_acks [$];
  endclass

  class config_wait;
    ack_t   ack;
    int     boundary;
  endclass

  class read_check;
    page_t  page;
    int     boundary;
    longint accepted;
  endclass

  class ref_model;
    int errors = 0;
    int next_id = 0;

    bit    region_enable [8] = '{default: 1'b0};
    page_t region_base [8] = '{default: '0};
    page_t region_last [8] = '{default: '0};

    page_state    pages [page_t];
    version_state versions [logic [55:0]];
    version_state closed [$];
    int           set_pages [int];
    write_list    expected [logic [45:0]];
    line_write    in_flight [2][logic [7:0]];
    line_write    incomplete [int];
    int           top_acks [ack_t];
    config_wait   configs [$];
    read_check    read_checks [logic [15:0]];

    // every written line of every epoch, for the final host memory image
    write_list    image_log [logic [45:0]];

    // counts
    int records = 0;
    int written_lines = 0;
    int duplicates = 0;
    int stales = 0;
    int rejects = 0;
    int config_packets = 0;
    int commit_acks = 0;
    int grants = 0;
    int host_writes = 0;

    function void fail(string text);
      errors++;
      if (errors <= 40)
        $display("ERROR model: %s", text);
    endfunction

    function bit in_region(page_t page);
      for (int i = 0; i < 8; i++)
        if (region_enable[i] && page >= region_base[i] && page <= region_last[i])
          return 1;
      return 0;
    endfunction

    function page_state page_of(page_t page);
      if (!pages.exists(page)) begin
        pages[page] = new();
        pages[page].page = page;
      end
      return pages[page];
    endfunction

    function void open_version(page_state state, version_t version);
      version_state opened;
      int           key;
      if (!state.open) begin
        key = slice_of(state.page) * 64 + set_of(state.page);
        if (!set_pages.exists(key))
          set_pages[key] = 0;
        set_pages[key]++;
        // a fifth page in one set may take the way of a committed page there
        if (set_pages[key] > 4)
          foreach (pages[p])
            if (slice_of(p) * 64 + set_of(p) == key && p != state.page)
              pages[p].may_be_replaced = 1;
      end
      // a version whose entry was replaced opens a new entry with its own count
      if (versions.exists({version, state.page}) && state.replaced) begin
        closed.push_back(versions[{version, state.page}]);
        versions.delete({version, state.page});
      end
      if (versions.exists({version, state.page}))
        fail($sformatf("bench reopened page %010h version %04h", state.page, version));
      state.replaced = 0;
      opened         = new();
      opened.page    = state.page;
      opened.version = version;
      opened.order   = state.versions_opened++;
      state.open     = 1;
      state.version  = version;
      state.current  = opened;
      versions[{version, state.page}] = opened;
    endfunction

    function void add_write(page_state state, record_t record, longint cycle);
      line_write entry;
      logic [45:0] address;
      entry          = new();
      entry.id       = next_id - 1;
      entry.page     = state.page;
      entry.version  = state.version;
      entry.line     = record_line(record);
      entry.data     = record[511:0];
      entry.mask     = record[575:512];
      entry.accepted = cycle;
      address        = {entry.page, entry.line};
      state.current.seen[entry.line] = 1;
      state.current.lines.push_back(entry);
      state.writes.push_back(entry);
      if (!expected.exists(address))
        expected[address] = new();
      expected[address].items.push_back(entry);
      if (!image_log.exists(address))
        image_log[address] = new();
      image_log[address].items.push_back(entry);
      incomplete[entry.id] = entry;
      written_lines++;
    endfunction

    // The bench tells when a directed case has made another page take the
    // entry of a page, so that later lines of its version count afresh.
    function void entry_replaced(page_t page);
      page_state state;
      state = page_of(page);
      state.open     = 0;
      state.replaced = 1;
    endfunction

    function void expect_top_ack(ack_t ack);
      if (!top_acks.exists(ack))
        top_acks[ack] = 0;
      top_acks[ack]++;
    endfunction

    // Records are given in the order of acceptance: rec0 before rec1 in one cycle.
    function outcome_t record_accepted(record_t record, longint cycle);
      logic [1:0]  kind;
      page_t       page;
      version_t    version;
      logic [5:0]  line;
      page_state   state;
      config_wait  waiting;
      logic [511:0] data;

      kind    = record_kind(record);
      page    = record_page(record);
      version = record_version(record);
      line    = record_line(record);
      next_id++;
      records++;

      if (kind == KIND_CONFIG) begin
        data = record[511:0];
        region_enable[data[2:0]] = data[3];
        region_base[data[2:0]]   = data[47:8];
        region_last[data[2:0]]   = data[87:48];
        waiting          = new();
        waiting.ack      = make_ack(CODE_CONFIG, page, version, line);
        waiting.boundary = next_id - 1;
        configs.push_back(waiting);
        expect_top_ack(waiting.ack);
        config_packets++;
        return OUTCOME_CONFIG;
      end

      if (kind != KIND_LINE || !in_region(page)) begin
        expect_top_ack(make_ack(CODE_REJECT, page, version, line));
        rejects++;
        return OUTCOME_REJECT;
      end

      state = page_of(page);
      if (state.open && state.may_be_replaced && !is_newer(version, state.version)
          && !(version == state.version && !state.current.seen[line]))
        fail($sformatf("bench sent page %010h version %04h line %0d after its entry may have been replaced",
                       page, version, line));

      if (!state.open || is_newer(version, state.version)) begin
        open_version(state, version);
        add_write(state, record, cycle);
        return OUTCOME_WRITE;
      end

      if (version == state.version) begin
        if (state.current.seen[line]) begin
          state.current.duplicates++;
          duplicates++;
          return OUTCOME_DUPLICATE;
        end
        add_write(state, record, cycle);
        return OUTCOME_WRITE;
      end

      state.stale_acks.push_back(make_ack(CODE_STALE, page, version, line));
      stales++;
      return OUTCOME_STALE;
    endfunction

    function void read_check_accepted(page_t page, logic [15:0] tag, longint cycle);
      read_check entry;
      if (read_checks.exists(tag))
        fail($sformatf("bench reused read-check tag %04h while outstanding", tag));
      entry          = new();
      entry.page     = page;
      entry.boundary = next_id;
      entry.accepted = cycle;
      read_checks[tag] = entry;
    endfunction

    function void host_write_seen(int channel, logic [51:0] address, logic [511:0] data,
                                  logic [63:0] mask, logic [7:0] tag, longint cycle);
      page_t      page;
      logic [5:0] line;
      int         slice;
      int         match;
      line_write  entry;
      write_list  waiting;

      page  = address[51:12];
      line  = address[11:6];
      slice = slice_of(page);
      host_writes++;
      if (address[5:0] != 6'd0)
        fail($sformatf("host write address %013h is not line aligned", address));
      if (int'(tag[7:5]) != slice)
        fail($sformatf("host write of page %010h carries tag %02h, page belongs to slice %0d", page, tag, slice));
      if (channel != channel_of(slice))
        fail($sformatf("host write of slice %0d on channel hb%0d", slice, channel));
      if (in_flight[channel].exists(tag))
        fail($sformatf("tag %02h reused on hb%0d at cycle %0d before its completion (page %010h line %0d)",
                       tag, channel, cycle, in_flight[channel][tag].page, in_flight[channel][tag].line));

      match = -1;
      waiting = expected.exists({page, line}) ? expected[{page, line}] : null;
      if (waiting != null)
        foreach (waiting.items[i])
          if (match < 0 && waiting.items[i].data == data && waiting.items[i].mask == mask)
            match = i;
      if (match < 0) begin
        fail($sformatf("unexpected host write of page %010h line %0d at cycle %0d", page, line, cycle));
        return;
      end
      if (match > 0)
        fail($sformatf("host write of page %010h line %0d version %04h overtakes version %04h",
                       page, line, waiting.items[match].version, waiting.items[0].version));
      entry = waiting.items[match];
      waiting.items.delete(match);
      entry.written = cycle;
      entry.channel = channel;
      entry.tag     = tag;
      in_flight[channel][tag] = entry;
    endfunction

    function void completion_sent(int channel, logic [7:0] tag, longint cycle);
      line_write entry;
      if (!in_flight[channel].exists(tag))
        return;
      entry = in_flight[channel][tag];
      entry.done = cycle;
      in_flight[channel].delete(tag);
      incomplete.delete(entry.id);
    endfunction

    function void check_commit(ack_t ack, longint cycle);
      version_state state;
      page_state    owner;
      int           count;
      state = versions.exists(ack[55:0]) ? versions[ack[55:0]] : null;
      if (state == null) begin
        fail($sformatf("commit for a version with no accepted line: %s", ack_text(ack)));
        return;
      end
      count = int'(ack[61:56]) + 1;
      if (count > state.lines.size()) begin
        fail($sformatf("%s reports %0d lines, %0d accepted", ack_text(ack), count, state.lines.size()));
        return;
      end
      for (int i = 0; i < count; i++)
        if (state.lines[i].done < 0 || state.lines[i].done >= cycle)
          fail($sformatf("%s at cycle %0d before line %0d completed", ack_text(ack), cycle, state.lines[i].line));
      if (count - 1 < state.last_count)
        fail($sformatf("%s lowers the count from %0d", ack_text(ack), state.last_count));
      owner = pages[state.page];
      if (state.order < owner.last_ack_order)
        fail($sformatf("%s after a commit of a newer version", ack_text(ack)));
      owner.last_ack_order = state.order;
      state.last_count = count - 1;
      state.acks++;
      commit_acks++;
    endfunction

    function void ack_seen(ack_t ack, longint cycle);
      page_state state;
      int        position;
      case (ack[63:62])
        CODE_COMMIT: check_commit(ack, cycle);
        CODE_STALE: begin
          state = pages.exists(ack[39:0]) ? pages[ack[39:0]] : null;
          if (state == null || state.stale_acks.size() == 0)
            fail($sformatf("unexpected %s at cycle %0d", ack_text(ack), cycle));
          else if (state.stale_acks[0] != ack)
            fail($sformatf("%s at cycle %0d, expected %s first", ack_text(ack), cycle, ack_text(state.stale_acks[0])));
          else
            void'(state.stale_acks.pop_front());
        end
        default: begin
          if (!top_acks.exists(ack) || top_acks[ack] == 0) begin
            fail($sformatf("unexpected %s at cycle %0d", ack_text(ack), cycle));
          end else begin
            top_acks[ack]--;
            if (top_acks[ack] == 0)
              top_acks.delete(ack);
          end
          if (ack[63:62] == CODE_CONFIG) begin
            position = -1;
            foreach (configs[i])
              if (position < 0 && configs[i].ack == ack)
                position = i;
            if (position >= 0) begin
              foreach (incomplete[id])
                if (id < configs[position].boundary)
                  fail($sformatf("%s at cycle %0d while page %010h line %0d accepted before it is not complete",
                                 ack_text(ack), cycle, incomplete[id].page, incomplete[id].line));
              configs.delete(position);
            end
          end
        end
      endcase
    endfunction

    // returns the latency in cycles counted from the request transfer
    function int grant_seen(logic [15:0] tag, longint cycle);
      read_check entry;
      page_state state;
      if (!read_checks.exists(tag)) begin
        fail($sformatf("grant of tag %04h at cycle %0d with no read check outstanding", tag, cycle));
        return -1;
      end
      entry = read_checks[tag];
      read_checks.delete(tag);
      if (pages.exists(entry.page)) begin
        state = pages[entry.page];
        foreach (state.writes[i])
          if (state.writes[i].id < entry.boundary && (state.writes[i].done < 0 || state.writes[i].done >= cycle))
            fail($sformatf("read check %04h of page %010h granted at cycle %0d before line %0d version %04h completed",
                           tag, entry.page, cycle, state.writes[i].line, state.writes[i].version));
      end
      grants++;
      return int'(cycle - entry.accepted) - 1;
    endfunction

    // A read check that meets a run of completions in its slice waits for
    // exactly AGE_LIMIT of them.
    function int contended_grant_cycles();
      return CHECK_CYCLES + AGE_LIMIT;
    endfunction

    // Ready read checks of a slice leave in the order of their places, from
    // the place after the last grant, wrapping at the last place.
    function int next_grant_place(bit ready [], int last);
      int place;
      for (int k = 1; k <= ready.size(); k++) begin
        place = (last + k) % ready.size();
        if (ready[place])
          return place;
      end
      return -1;
    endfunction

    // lines the transport must send again after a core reset, in acceptance order
    function void uncovered(ref line_write lines [$]);
      line_write found [$];
      lines.delete();
      foreach (versions[key])
        for (int i = versions[key].last_count + 1; i < versions[key].lines.size(); i++)
          found.push_back(versions[key].lines[i]);
      found.sort() with (item.id);
      lines = found;
    endfunction

    function void core_reset();
      pages.delete();
      versions.delete();
      set_pages.delete();
      expected.delete();
      in_flight[0].delete();
      in_flight[1].delete();
      incomplete.delete();
      top_acks.delete();
      configs.delete();
      read_checks.delete();
      for (int i = 0; i < 8; i++)
        region_enable[i] = 0;
    endfunction

    function int outstanding();
      int count;
      count = incomplete.size() + read_checks.size();
      foreach (top_acks[ack])
        count += top_acks[ack];
      foreach (pages[p])
        count += pages[p].stale_acks.size();
      foreach (versions[key])
        if (versions[key].last_count != versions[key].lines.size() - 1)
          count++;
      return count;
    endfunction

    function void final_check();
      foreach (incomplete[id])
        fail($sformatf("page %010h line %0d version %04h accepted at cycle %0d was %s",
                       incomplete[id].page, incomplete[id].line, incomplete[id].version, incomplete[id].accepted,
                       incomplete[id].written < 0 ? "never written" : "never completed"));
      foreach (top_acks[ack])
        fail($sformatf("%0d x %s never seen", top_acks[ack], ack_text(ack)));
      foreach (pages[p]) begin
        page_state state;
        state = pages[p];
        foreach (state.stale_acks[i])
          fail($sformatf("%s never seen", ack_text(state.stale_acks[i])));
      end
      foreach (closed[i])
        if (closed[i].last_count != closed[i].lines.size() - 1)
          fail($sformatf("page %010h version %04h: %0d lines accepted before its entry was replaced, last commit reports %0d",
                         closed[i].page, closed[i].version, closed[i].lines.size(), closed[i].last_count + 1));
      foreach (versions[key]) begin
        if (versions[key].last_count != versions[key].lines.size() - 1)
          fail($sformatf("page %010h version %04h: %0d lines accepted, last commit reports %0d",
                         versions[key].page, versions[key].version, versions[key].lines.size(),
                         versions[key].last_count + 1));
        if (versions[key].acks > versions[key].lines.size() + versions[key].duplicates)
          fail($sformatf("page %010h version %04h: %0d commits for %0d lines and %0d duplicates",
                         versions[key].page, versions[key].version, versions[key].acks,
                         versions[key].lines.size(), versions[key].duplicates));
      end
      foreach (read_checks[tag])
        fail($sformatf("read check %04h of page %010h accepted at cycle %0d never granted",
                       tag, read_checks[tag].page, read_checks[tag].accepted));
    endfunction

    // Expected host memory: every written line of every epoch, applied in the
    // order of acceptance.
    function logic [511:0] expected_line(logic [45:0] address, logic [511:0] initial_value);
      logic [511:0] value;
      write_list    log;
      value = initial_value;
      log   = image_log[address];
      foreach (log.items[i])
        for (int b = 0; b < 64; b++)
          if (log.items[i].mask[b])
            value[8*b +: 8] = log.items[i].data[8*b +: 8];
      return value;
    endfunction

    // queries for directed cases
    function int written_count(page_t page);
      page_state state;
      int        count;
      count = 0;
      state = pages.exists(page) ? pages[page] : null;
      if (state != null)
        foreach (state.writes[i])
          if (state.writes[i].written >= 0)
            count++;
      return count;
    endfunction

    function longint first_written(page_t page);
      page_state state;
      longint    cycle;
      cycle = -1;
      state = pages.exists(page) ? pages[page] : null;
      if (state != null)
        foreach (state.writes[i])
          if (state.writes[i].written >= 0 && (cycle < 0 || state.writes[i].written < cycle))
            cycle = state.writes[i].written;
      return cycle;
    endfunction

    function longint last_done(page_t page);
      page_state state;
      longint    cycle;
      cycle = -1;
      state = pages.exists(page) ? pages[page] : null;
      if (state != null)
        foreach (state.writes[i])
          if (state.writes[i].done > cycle)
            cycle = state.writes[i].done;
      return cycle;
    endfunction

    function int commit_count(page_t page, version_t version);
      if (!versions.exists({version, page}))
        return -1;
      return versions[{version, page}].last_count;
    endfunction

    function int commit_acks_of(page_t page, version_t version);
      if (!versions.exists({version, page}))
        return 0;
      return versions[{version, page}].acks;
    endfunction

    function int done_count(page_t page);
      page_state state;
      int        count;
      count = 0;
      state = pages.exists(page) ? pages[page] : null;
      if (state != null)
        foreach (state.writes[i])
          if (state.writes[i].done >= 0)
            count++;
      return count;
    endfunction
  endclass

endpackage
