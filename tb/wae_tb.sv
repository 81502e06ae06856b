`timescale 1ns/1ps

module wae_tb;

  import wae_bridge_model::*;
  import wae_ref_model::*;

  localparam logic [7:0] POOL_PREFIX    = 8'h01;
  localparam logic [7:0] TOGGLE_PREFIX  = 8'h02;
  localparam logic [7:0] CONFIG_PREFIX  = 8'h03;
  localparam logic [7:0] SPARE_PREFIX   = 8'h7e;
  localparam logic [7:0] OUTSIDE_PREFIX = 8'h7f;
  localparam logic [7:0] HIGH_PREFIX    = 8'hfe;

  // the package's sizing define when one is given, else its default
`ifndef STALL_DEPTH
`define STALL_DEPTH 24
`endif
  localparam int STALL_DEPTH = `STALL_DEPTH;
  localparam int COMPLETION_RUN = 20;

  string test_name = "workload";
  int    seed = 1;
  bit    trace = 0;
  real   period_ns = 10.0;
  real   watchdog_ns = 100000.0;

  // clocks, resets and test
  logic        ref_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        ref_rst_n = 1'b1;
  logic        rst_n = 1'b1;
  logic        pll_en = 1'b1;
  logic [5:0]  pll_fbdiv = 6'd10;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [47:0] scan_in = '0;
  wire  [47:0] scan_out;

  // transport
  logic         rec0_valid = 1'b0;
  logic [639:0] rec0_data = '0;
  wire          rec0_ready;
  logic         rec1_valid = 1'b0;
  logic [639:0] rec1_data = '0;
  wire          rec1_ready;
  wire          ack_valid;
  logic         ack_ready = 1'b0;
  wire  [63:0]  ack_data;
  logic         rck_req_valid = 1'b0;
  wire          rck_req_ready;
  logic [63:0]  rck_req_data = '0;
  wire          rck_gnt_valid;
  wire  [15:0]  rck_gnt_tag;
  wire          tp_clk;
  wire          tp_rst_n;

  // host bridge
  wire          hb0_wr_valid;
  wire  [51:0]  hb0_wr_addr;
  wire  [511:0] hb0_wr_data;
  wire  [63:0]  hb0_wr_mask;
  wire  [7:0]   hb0_wr_tag;
  logic         hb0_wr_credit = 1'b0;
  logic         hb0_cpl_valid = 1'b0;
  logic [7:0]   hb0_cpl_tag = '0;
  wire          hb1_wr_valid;
  wire  [51:0]  hb1_wr_addr;
  wire  [511:0] hb1_wr_data;
  wire  [63:0]  hb1_wr_mask;
  wire  [7:0]   hb1_wr_tag;
  logic         hb1_wr_credit = 1'b0;
  logic         hb1_cpl_valid = 1'b0;
  logic [7:0]   hb1_cpl_tag = '0;
  wire          hb_clk;
  wire          hb_rst_n;

  wae_top dut (
    .rec0_valid    (rec0_valid),
    .rec0_ready    (rec0_ready),
    .rec0_data     (rec0_data),
    .rec1_valid    (rec1_valid),
    .rec1_ready    (rec1_ready),
    .rec1_data     (rec1_data),
    .ack_valid     (ack_valid),
    .ack_ready     (ack_ready),
    .ack_data      (ack_data),
    .rck_req_valid (rck_req_valid),
    .rck_req_ready (rck_req_ready),
    .rck_req_data  (rck_req_data),
    .rck_gnt_valid (rck_gnt_valid),
    .rck_gnt_tag   (rck_gnt_tag),
    .tp_clk        (tp_clk),
    .tp_rst_n      (tp_rst_n),
    .hb0_wr_valid  (hb0_wr_valid),
    .hb0_wr_addr   (hb0_wr_addr),
    .hb0_wr_data   (hb0_wr_data),
    .hb0_wr_mask   (hb0_wr_mask),
    .hb0_wr_tag    (hb0_wr_tag),
    .hb0_wr_credit (hb0_wr_credit),
    .hb0_cpl_valid (hb0_cpl_valid),
    .hb0_cpl_tag   (hb0_cpl_tag),
    .hb1_wr_valid  (hb1_wr_valid),
    .hb1_wr_addr   (hb1_wr_addr),
    .hb1_wr_data   (hb1_wr_data),
    .hb1_wr_mask   (hb1_wr_mask),
    .hb1_wr_tag    (hb1_wr_tag),
    .hb1_wr_credit (hb1_wr_credit),
    .hb1_cpl_valid (hb1_cpl_valid),
    .hb1_cpl_tag   (hb1_cpl_tag),
    .hb_clk        (hb_clk),
    .hb_rst_n      (hb_rst_n),
    .ref_clk       (ref_clk),
    .ref_rst_n     (ref_rst_n),
    .pll_en        (pll_en),
    .pll_fbdiv     (pll_fbdiv),
    .rst_n         (rst_n),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  ref_model     model;
  host_memory   memory;
  host_channel  host [2];
  random_stream rng;

  bit     started = 0;
  bit     finished = 0;
  int     errors = 0;
  longint cycle = 0;
  event   cycle_done;

  // reset state seen by the bench
  bit        core_in_reset = 1;
  longint    release_cycle = 0;
  bit        credit_seen [2] = '{1'b0, 1'b0};
  int        resets_seen = 0;
  line_write resend_lines [$];
  line_write lost_lines [$];

  // cycles with nothing held or moving
  int        quiet_cycles = 0;

  // transport offers
  record_t     stream_queue [2][$];
  bit          offer_valid [2] = '{1'b0, 1'b0};
  record_t     offer_record [2] = '{default: '0};
  bit          offer_taken [2] = '{1'b0, 1'b0};
  logic [55:0] rck_queue [$];
  bit          rck_offer_valid = 0;
  logic [55:0] rck_offer = '0;
  bit          rck_taken = 0;
  longint      last_rck_accept = -1;

  // acknowledgement policy
  int     ack_percent = 100;
  int     ack_window_permille = 0;
  int     ack_window_min = 20;
  int     ack_window_max = 200;
  longint ack_low_until = 0;
  bit     ack_forced_low = 0;
  bit     ack_held = 0;
  ack_t   ack_held_data = '0;

  // logs for directed cases
  typedef struct {
    ack_t   ack;
    longint cycle;
  } ack_event_t;

  typedef struct {
    int         channel;
    logic [7:0] tag;
    page_t      page;
    logic [5:0] line;
    longint     cycle;
  } write_event_t;

  ack_event_t   ack_log [$];
  write_event_t write_log [$];
  int           grant_latency [logic [15:0]];
  longint       grant_cycle [logic [15:0]];
  longint       host_write_total = 0;

  // traffic pool
  int          pool_size = 0;
  page_t       pool_page [64] = '{default: '0};
  bit          pool_toggle [64] = '{default: 1'b0};
  version_t    pool_version [64] = '{default: '0};
  bit          pool_open [64] = '{default: 1'b0};
  bit          pool_big_step [64] = '{default: 1'b0};
  logic [63:0] pool_lines [64] = '{default: '0};
  int          pool_in_flight [64] = '{default: 0};
  bit          pool_locked [64] = '{default: 1'b0};
  bit          toggle_enabled = 1;
  bit          allow_config = 1;
  bit          traffic_paused = 0;
  int          config_serial = 0;
  bit          tag_used [logic [15:0]];
  bit          page_used [page_t];
  int          wake_latency = -1;
  int          credit_serial = 0;

  function automatic void fail(string text);
    errors++;
    if (errors <= 40)
      $display("ERROR bench at cycle %0d: %s", cycle, text);
  endfunction

  function automatic int error_total();
    return errors + model.errors + host[0].errors + host[1].errors;
  endfunction

  // run end

  task automatic finish_run();
    if (finished)
      return;
    finished = 1;
    $display("records %0d accepted, %0d lines written, %0d duplicates, %0d stale, %0d rejected, %0d configuration",
             model.records, model.written_lines, model.duplicates, model.stales, model.rejects, model.config_packets);
    $display("host writes %0d, commit acks %0d, grants %0d, core resets %0d",
             model.host_writes, model.commit_acks, model.grants, resets_seen);
    $display("FIGURE cycles %0d", cycle);
    if (error_total() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_total());
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // port rules

  function automatic void check_port_rules();
    if (!started)
      return;
    if (tp_rst_n !== hb_rst_n)
      fail("tp_rst_n and hb_rst_n differ");
    if (tp_clk !== hb_clk)
      fail("tp_clk and hb_clk differ");
    if (rst_n === 1'b0 && tp_rst_n !== 1'b0)
      fail("tp_rst_n is not low while rst_n is low");
    if (tp_rst_n === 1'b0) begin
      if (rec0_ready === 1'b1 || rec1_ready === 1'b1 || rck_req_ready === 1'b1)
        fail("a ready output is high while the core reset is asserted");
      if (ack_valid === 1'b1 || rck_gnt_valid === 1'b1 || hb0_wr_valid === 1'b1 || hb1_wr_valid === 1'b1)
        fail("a valid output is high while the core reset is asserted");
    end
  endfunction

  always @(negedge ref_clk)
    check_port_rules();

  // A reset drops everything the engine holds. The lines that no commit
  // reported are kept aside to be sent again.
  always @(negedge tp_rst_n) begin
    if (started) begin
      if (trace)
        $display("%0d core reset", cycle);
      resets_seen++;
      model.uncovered(resend_lines);
      model.core_reset();
      stream_queue[0].delete();
      stream_queue[1].delete();
      rck_queue.delete();
      if (offer_taken[0])
        offer_valid[0] = 0;
      offer_valid[1]  = 0;
      offer_taken     = '{1'b0, 1'b0};
      rck_offer_valid = 0;
      rck_taken       = 0;
      for (int i = 0; i < pool_size; i++) begin
        pool_in_flight[i] = 0;
        pool_locked[i]    = 0;
      end
      if (offer_valid[0] && pool_index(record_page(offer_record[0])) >= 0) begin
        pool_in_flight[pool_index(record_page(offer_record[0]))] = 1;
        pool_locked[pool_index(record_page(offer_record[0]))]    = 1;
      end
    end
  end

  // transport and host bridge, on the falling edge of the forwarded clock

  function automatic logic next_ack_ready();
    if (ack_forced_low || cycle < ack_low_until)
      return 1'b0;
    if (ack_window_permille > 0 && rng.range(0, 999) < ack_window_permille) begin
      ack_low_until = cycle + longint'(rng.range(ack_window_min, ack_window_max));
      return 1'b0;
    end
    return rng.chance(ack_percent);
  endfunction

  function automatic void drive_offers();
    rec0_valid    = offer_valid[0];
    rec0_data     = offer_valid[0] ? offer_record[0] : '0;
    rec1_valid    = offer_valid[1];
    rec1_data     = offer_valid[1] ? offer_record[1] : '0;
    rck_req_valid = rck_offer_valid;
    rck_req_data  = rck_offer_valid ? {8'd0, rck_offer} : '0;
  endfunction

  function automatic void note_write(int channel, logic [51:0] address, logic [511:0] data,
                                     logic [63:0] mask, logic [7:0] tag);
    write_event_t entry;
    if (trace)
      $display("%0d hb%0d write page %010h line %0d tag %02h", cycle, channel, address[51:12], address[11:6], tag);
    model.host_write_seen(channel, address, data, mask, tag, cycle);
    entry.channel = channel;
    entry.tag     = tag;
    entry.page    = address[51:12];
    entry.line    = address[11:6];
    entry.cycle   = cycle;
    write_log.push_back(entry);
    host_write_total++;
  endfunction

  function automatic void step_host(int channel, logic wr_valid, logic [51:0] address,
                                    logic [511:0] data, logic [63:0] mask, logic [7:0] tag);
    logic       credit;
    logic       cpl_valid;
    logic [7:0] cpl_tag;
    host[channel].step(cycle, hb_rst_n, wr_valid, address, data, mask, tag, credit, cpl_valid, cpl_tag);
    if (channel == 0) begin
      hb0_wr_credit = credit;
      hb0_cpl_valid = cpl_valid;
      hb0_cpl_tag   = cpl_tag;
    end else begin
      hb1_wr_credit = credit;
      hb1_cpl_valid = cpl_valid;
      hb1_cpl_tag   = cpl_tag;
    end
    if (cpl_valid) begin
      if (trace)
        $display("%0d hb%0d completion tag %02h", cycle, channel, cpl_tag);
      model.completion_sent(channel, cpl_tag, cycle);
    end
    if (credit && !core_in_reset)
      credit_seen[channel] = 1;
  endfunction

  function automatic void accept_record(int stream);
    outcome_t outcome;
    int       index;
    outcome = model.record_accepted(offer_record[stream], cycle);
    if (trace)
      $display("%0d rec%0d kind %0d page %010h version %04h line %0d: %s", cycle, stream,
               record_kind(offer_record[stream]), record_page(offer_record[stream]),
               record_version(offer_record[stream]), record_line(offer_record[stream]), outcome.name());
    offer_taken[stream] = 1;
    index = pool_index(record_page(offer_record[stream]));
    if (index >= 0 && pool_in_flight[index] > 0) begin
      pool_in_flight[index]--;
      if (pool_in_flight[index] == 0)
        pool_locked[index] = 0;
    end
  endfunction

  function automatic void accept_read_check();
    if (!(credit_seen[0] && credit_seen[1]))
      fail("read check accepted before both host channels returned a credit after reset");
    model.read_check_accepted(rck_offer[39:0], rck_offer[55:40], cycle);
    rck_taken = 1;
    last_rck_accept = cycle;
  endfunction

  task automatic bus_step();
    ack_event_t entry;
    int         latency;

    cycle++;
    check_port_rules();

    if (tp_rst_n !== 1'b1) begin
      core_in_reset = 1;
      if (offer_taken[0])
        offer_valid[0] = 0;
      offer_taken = '{1'b0, 1'b0};
      if (!offer_valid[0] && stream_queue[0].size() > 0) begin
        offer_record[0] = stream_queue[0].pop_front();
        offer_valid[0]  = 1;
      end
      offer_valid[1]  = 0;
      rck_offer_valid = 0;
      rck_taken       = 0;
      ack_held        = 0;
      quiet_cycles    = 0;
      drive_offers();
      ack_ready = next_ack_ready();
      step_host(0, 1'b0, '0, '0, '0, '0);
      step_host(1, 1'b0, '0, '0, '0, '0);
      -> cycle_done;
      return;
    end

    if (core_in_reset) begin
      core_in_reset  = 0;
      release_cycle  = cycle;
      credit_seen[0] = 0;
      credit_seen[1] = 0;
    end

    // engine outputs
    if (ack_held && (ack_valid !== 1'b1 || ack_data !== ack_held_data))
      fail($sformatf("acknowledgement %s withdrawn or changed before it was taken", ack_text(ack_held_data)));
    ack_ready     = next_ack_ready();
    ack_held      = ack_valid === 1'b1 && !ack_ready;
    ack_held_data = ack_data;
    if (ack_valid === 1'b1 && ack_ready) begin
      if (trace)
        $display("%0d ack %s", cycle, ack_text(ack_data));
      model.ack_seen(ack_data, cycle);
      entry.ack   = ack_data;
      entry.cycle = cycle;
      ack_log.push_back(entry);
    end
    if (rck_gnt_valid === 1'b1) begin
      latency = model.grant_seen(rck_gnt_tag, cycle);
      grant_latency[rck_gnt_tag] = latency;
      grant_cycle[rck_gnt_tag]   = cycle;
    end
    if (hb0_wr_valid === 1'b1)
      note_write(0, hb0_wr_addr, hb0_wr_data, hb0_wr_mask, hb0_wr_tag);
    if (hb1_wr_valid === 1'b1)
      note_write(1, hb1_wr_addr, hb1_wr_data, hb1_wr_mask, hb1_wr_tag);

    if (idle() && ack_valid !== 1'b1 && rck_gnt_valid !== 1'b1 && hb0_wr_valid !== 1'b1
        && hb1_wr_valid !== 1'b1 && !hb0_cpl_valid && !hb1_cpl_valid)
      quiet_cycles++;
    else
      quiet_cycles = 0;

    // offers for the next rising edge
    for (int s = 0; s < 2; s++) begin
      if (offer_taken[s]) begin
        offer_valid[s] = 0;
        offer_taken[s] = 0;
      end
      if (!offer_valid[s] && stream_queue[s].size() > 0) begin
        offer_record[s] = stream_queue[s].pop_front();
        offer_valid[s]  = 1;
      end
    end
    if (rck_taken) begin
      rck_offer_valid = 0;
      rck_taken       = 0;
    end
    if (!rck_offer_valid && rck_queue.size() > 0) begin
      rck_offer       = rck_queue.pop_front();
      rck_offer_valid = 1;
    end
    drive_offers();

    // transfers at the next rising edge, rec0 before rec1 before the read check
    if (rec0_valid && rec0_ready === 1'b1)
      accept_record(0);
    if (rec1_valid && rec1_ready === 1'b1)
      accept_record(1);
    if (rck_req_valid && rck_req_ready === 1'b1)
      accept_read_check();

    step_host(0, hb0_wr_valid === 1'b1, hb0_wr_addr, hb0_wr_data, hb0_wr_mask, hb0_wr_tag);
    step_host(1, hb1_wr_valid === 1'b1, hb1_wr_addr, hb1_wr_data, hb1_wr_mask, hb1_wr_tag);
    -> cycle_done;
  endtask

  always @(negedge tp_clk)
    if (started)
      bus_step();

  // helpers for the runs

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  function automatic page_t page_in(logic [7:0] prefix, int slice, int set, int serial);
    return page_at(slice, set, {prefix, 23'(serial)});
  endfunction

  function automatic void send(int stream, record_t record);
    stream_queue[stream].push_back(record);
  endfunction

  function automatic void send_line(int stream, page_t page, version_t version, int line);
    send(stream, line_record(page, version, 6'(line)));
  endfunction

  // Tags are drawn at random and never reused in a run, so that every tag
  // bit of every read-check place is exercised and a late grant cannot
  // match a later read check.
  function automatic logic [15:0] fresh_tag();
    logic [15:0] tag;
    do
      tag = 16'(rng.next());
    while (tag_used.exists(tag));
    tag_used[tag] = 1;
    return tag;
  endfunction

  // tag pairs whose complements are also free
  function automatic void fresh_tag_pairs(int count, ref logic [15:0] tags [$]);
    logic [15:0] tag;
    tags.delete();
    while (tags.size() < count) begin
      tag = 16'(rng.next());
      if (!tag_used.exists(tag) && !tag_used.exists(~tag)) begin
        tag_used[tag]  = 1;
        tag_used[~tag] = 1;
        tags.push_back(tag);
      end
    end
  endfunction

  function automatic void send_tagged_check(page_t page, logic [15:0] tag);
    rck_queue.push_back({tag, page});
  endfunction

  function automatic logic [15:0] send_read_check(page_t page);
    logic [15:0] tag;
    tag = fresh_tag();
    send_tagged_check(page, tag);
    return tag;
  endfunction

  // a page of the two pool regions, with random upper bits
  function automatic page_t fresh_page(int slice, int set);
    page_t page;
    do
      page = page_in(rng.chance(50) ? POOL_PREFIX : HIGH_PREFIX, slice, set, rng.range(4096, 8388607));
    while (page_used.exists(page));
    page_used[page] = 1;
    return page;
  endfunction

  function automatic int other_set(int set);
    return (set + rng.range(1, 63)) % 64;
  endfunction

  // a set of the slice that no page has used since reset, so its ways fill from way 0
  function automatic int fresh_set(int slice, int low, int high);
    int set;
    set = rng.range(low, high);
    for (int tries = low; tries <= high && model.set_pages.exists(slice * 64 + set); tries++)
      set = set == high ? low : set + 1;
    if (model.set_pages.exists(slice * 64 + set))
      fail($sformatf("slice %0d has no unused set left", slice));
    return set;
  endfunction

  // a line write outside every region, answered with a reject
  function automatic record_t outside_record();
    return line_record(page_in(OUTSIDE_PREFIX, rng.range(0, 7), rng.range(0, 63), rng.range(0, 999)),
                       16'(rng.range(0, 65535)), 6'(rng.range(0, 63)));
  endfunction

  function automatic void shuffle(ref int items [$]);
    int pick;
    int swap;
    for (int i = items.size() - 1; i > 0; i--) begin
      pick        = rng.range(0, i);
      swap        = items[i];
      items[i]    = items[pick];
      items[pick] = swap;
    end
  endfunction

  function automatic record_t region_record(int index, bit enable, logic [7:0] prefix);
    config_serial++;
    return config_record(index, enable, {prefix, 32'h0000_0000}, {prefix, 32'hffff_ffff},
                         {8'hc0, 32'(config_serial)}, 16'(config_serial), 6'(index));
  endfunction

  function automatic void configure(int stream, int index, bit enable, logic [7:0] prefix);
    send(stream, region_record(index, enable, prefix));
  endfunction

  function automatic void configure_pools(int stream);
    configure(stream, 0, 1, POOL_PREFIX);
    configure(stream, 2, 1, HIGH_PREFIX);
  endfunction

  function automatic void hold(page_t page);
    host[channel_of(slice_of(page))].hold_page(page);
  endfunction

  function automatic void release_hold(page_t page);
    host[channel_of(slice_of(page))].release_page(page);
  endfunction

  function automatic bit drained();
    return stream_queue[0].size() == 0 && stream_queue[1].size() == 0 && rck_queue.size() == 0
           && !offer_valid[0] && !offer_valid[1] && !rck_offer_valid;
  endfunction

  function automatic bit idle();
    return drained() && model.outstanding() == 0
           && host[0].outstanding_count() == 0 && host[1].outstanding_count() == 0;
  endfunction

  task automatic wait_drained(int limit, string what);
    int waited;
    waited = 0;
    while (!drained()) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: records still offered after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_idle(int limit, string what);
    int quiet;
    int waited;
    quiet  = 0;
    waited = 0;
    while (quiet < 16) begin
      wait_cycles(1);
      waited++;
      quiet = idle() ? quiet + 1 : 0;
      if (waited > limit) begin
        fail($sformatf("%s: not idle after %0d cycles, %0d expected events outstanding, %0d host writes open",
                       what, limit, model.outstanding(),
                       host[0].outstanding_count() + host[1].outstanding_count()));
        return;
      end
    end
  endtask

  task automatic wait_written(page_t page, int count, int limit, string what);
    int waited;
    waited = 0;
    while (model.written_count(page) < count) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d lines of page %010h written after %0d cycles",
                       what, model.written_count(page), count, page, limit));
        return;
      end
    end
  endtask

  task automatic wait_granted(logic [15:0] tag, int limit, string what);
    int waited;
    waited = 0;
    while (!grant_latency.exists(tag)) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: read check %04h not granted after %0d cycles", what, tag, limit));
        return;
      end
    end
  endtask

  task automatic wait_done(page_t page, int count, int limit, string what);
    int waited;
    waited = 0;
    while (model.done_count(page) < count) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: %0d of %0d lines of page %010h completed after %0d cycles",
                       what, model.done_count(page), count, page, limit));
        return;
      end
    end
  endtask

  // Commits that answer duplicates are not counted as expected events, so
  // idle() can hold while they still leave. This waits for the link to rest.
  task automatic wait_acks_quiet(int limit, string what);
    int waited;
    waited = 0;
    while (ack_log.size() > 0 && cycle - ack_log[$].cycle < 40) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: acknowledgements still leaving after %0d cycles", what, limit));
        return;
      end
    end
  endtask

  task automatic wait_commit(page_t page, version_t version, int lines, int limit, string what);
    int waited;
    waited = 0;
    while (model.commit_count(page, version) != lines - 1) begin
      wait_cycles(1);
      waited++;
      if (waited > limit) begin
        fail($sformatf("%s: page %010h version %04h reports %0d of %0d lines after %0d cycles",
                       what, page, version, model.commit_count(page, version) + 1, lines, limit));
        return;
      end
    end
  endtask

  function automatic void expect_pending(logic [15:0] tag, string what);
    if (grant_latency.exists(tag))
      fail($sformatf("%s: read check %04h granted too early", what, tag));
  endfunction

  // A read check that waited for a commit is granted a fixed time after the
  // completion that committed its page, in every slice.
  function automatic void report_grant(string what, page_t page, logic [15:0] tag);
    int latency;
    if (!grant_cycle.exists(tag))
      return;
    latency = int'(grant_cycle[tag] - model.last_done(page));
    $display("%s: last line of page %010h completed at cycle %0d, read check granted at cycle %0d",
             what, page, model.last_done(page), grant_cycle[tag]);
    if (wake_latency < 0)
      wake_latency = latency;
    else if (latency != wake_latency)
      fail($sformatf("%s: read check granted %0d cycles after the committing completion, %0d elsewhere",
                     what, latency, wake_latency));
  endfunction

  function automatic int acks_of(page_t page, logic [1:0] code, longint since);
    int count;
    count = 0;
    foreach (ack_log[i])
      if (ack_log[i].cycle >= since && ack_log[i].ack[39:0] == page && ack_log[i].ack[63:62] == code)
        count++;
    return count;
  endfunction

  function automatic logic [7:0] last_tag_of(page_t page);
    logic [7:0] tag;
    tag = '0;
    foreach (write_log[i])
      if (write_log[i].page == page)
        tag = write_log[i].tag;
    return tag;
  endfunction

  // start-up and reset sequences

  task automatic measure_release(string what, int expected_low, int expected_high);
    int edges;
    edges = 0;
    forever begin
      @(posedge tp_clk);
      edges++;
      @(negedge tp_clk);
      if (tp_rst_n === 1'b1)
        break;
      if (edges > 64) begin
        fail($sformatf("%s: core reset still asserted after 64 clock cycles", what));
        return;
      end
    end
    $display("%s: core reset released %0d clock cycles after its cause", what, edges);
    if (edges < expected_low || edges > expected_high)
      fail($sformatf("%s: core reset released after %0d cycles, expected %0d", what, edges, expected_low));
  endtask

  task automatic check_clock(string what);
    realtime first;
    real     period;
    real     expected;
    @(posedge tp_clk);
    first = $realtime;
    @(posedge tp_clk);
    period   = $realtime - first;
    expected = test_mode ? 10.0 : period_ns / 10.0;
    $display("%s: core clock period %0.3f ns", what, period);
    if (period < 0.99 * expected || period > 1.01 * expected)
      fail($sformatf("%s: core clock period %0.3f ns, expected %0.3f ns", what, period, expected));
  endtask

  // The resets start high and fall once the core clock runs, so that every
  // asynchronous clear sees an edge whatever state the flip-flops start in.
  // Nothing is judged before that.
  task automatic boot();
    #1;
    ref_rst_n = 1'b0;
    if (test_mode)
      rst_n = 1'b0;
    repeat (4) @(negedge ref_clk);
    ref_rst_n = 1'b1;
    if (!test_mode) begin
      repeat (8) @(posedge tp_clk);
      #0.1;
      rst_n = 1'b0;
    end
    started = 1;
    repeat (6) @(negedge tp_clk);
    rst_n = 1'b1;
    measure_release("start", 2, 2);
    resets_seen = 0;
    check_clock("start");
  endtask

  // reference reset or core reset in the middle of traffic
  task automatic reset_in_traffic(bit reference, page_t pending_page);
    logic [15:0] tag;
    page_t       fresh;
    realtime     asserted;
    string       which;

    traffic_paused = 1;
    wait_cycles(2);
    @(posedge tp_clk);
    #0.1;
    asserted = $realtime;
    which    = reference ? "reference" : "core";
    if (reference) begin
      ref_rst_n = 1'b0;
      repeat (2) @(posedge ref_clk);
      #1;
      if (tp_rst_n !== 1'b0 || hb_rst_n !== 1'b0)
        fail("tp_rst_n and hb_rst_n did not follow the reference reset within two reference cycles");
    end else begin
      rst_n = 1'b0;
      #0.1;
      if (tp_rst_n !== 1'b0 || hb_rst_n !== 1'b0)
        fail("tp_rst_n and hb_rst_n did not follow rst_n at once");
    end
    wait (tp_rst_n === 1'b0);
    $display("%s reset asserted at %0.1f ns with %0d lines to send again", which, asserted, resend_lines.size());

    // offered through the reset on rec0, and from the first cycle after it on rec1 and the read check
    configure_pools(0);
    configure(0, 1, 1, TOGGLE_PREFIX);
    toggle_enabled = 1;
    fresh = page_in(POOL_PREFIX, rng.range(0, 7), rng.range(0, 63), 200 + resets_seen);
    send_line(1, fresh, 16'h0100, 0);
    tag = send_read_check(pending_page);

    if (reference) begin
      repeat (12) @(negedge ref_clk);
      ref_rst_n = 1'b1;
      measure_release("reference reset", 2, 2);
      check_clock("reference reset");
    end else begin
      wait_cycles(16);
      rst_n = 1'b1;
      measure_release("core reset", 2, 2);
    end

    // lines that no commit reported go again, in their order, on one stream
    foreach (resend_lines[i])
      send(0, {KIND_LINE, resend_lines[i].version, resend_lines[i].line, resend_lines[i].page,
               resend_lines[i].mask, resend_lines[i].data});
    for (int i = 0; i < pool_size; i++) begin
      pool_open[i] = 0;
      foreach (resend_lines[j])
        if (resend_lines[j].page == pool_page[i] && resend_lines[j].version == pool_version[i])
          pool_open[i] = 1;
    end
    release_hold(pending_page);
    wait_drained(4000, "lines sent again after reset");
    wait_granted(tag, 2000, "read check offered in the first cycle after reset");
    $display("after release: hb0 first credit at +%0d, hb1 at +%0d, first read check taken at +%0d cycles",
             host[0].first_credit_cycle - release_cycle, host[1].first_credit_cycle - release_cycle,
             last_rck_accept - release_cycle);
    traffic_paused = 0;
  endtask

  // a core reset, or a reference reset that also takes the PLL out of lock, between cases
  task automatic reset_between_cases(string what, bit reference);
    if (reference) begin
      @(negedge ref_clk);
      #1;
      ref_rst_n = 1'b0;
      wait (tp_rst_n === 1'b0);
      repeat (4) @(negedge ref_clk);
      #1;
      ref_rst_n = 1'b1;
    end else begin
      @(posedge tp_clk);
      #0.1;
      rst_n = 1'b0;
      wait (tp_rst_n === 1'b0);
      wait_cycles(8);
      rst_n = 1'b1;
    end
    measure_release(what, 2, 2);
  endtask

  function automatic void send_again(line_write lines [$]);
    foreach (lines[i])
      send(0, {KIND_LINE, lines[i].version, lines[i].line, lines[i].page, lines[i].mask, lines[i].data});
  endfunction

  // random traffic over a pool of pages, at most four pages in any set

  function automatic void pool_add(page_t page, bit toggle);
    pool_page[pool_size]     = page;
    pool_toggle[pool_size]   = toggle;
    pool_version[pool_size]  = rng.chance(50) ? 16'(16'hfff0 + rng.range(0, 14)) : 16'(rng.range(0, 65535));
    pool_open[pool_size]     = 0;
    pool_big_step[pool_size] = 0;
    pool_lines[pool_size]    = '0;
    pool_in_flight[pool_size] = 0;
    pool_locked[pool_size]   = 0;
    pool_size++;
  endfunction

  function automatic void pool_setup(int first_set);
    int set_a;
    int set_b;
    int set_c;
    int span;
    pool_size = 0;
    span = 64 - first_set;
    for (int s = 0; s < 8; s++) begin
      set_a = rng.range(0, span - 1);
      set_b = first_set + (set_a + rng.range(1, span / 3)) % span;
      set_c = first_set + (set_a + rng.range(span / 3 + 1, 2 * span / 3)) % span;
      set_a = first_set + set_a;
      for (int w = 0; w < 4; w++)
        pool_add(fresh_page(s, set_a), 0);
      pool_add(fresh_page(s, set_b), 0);
      pool_add(page_in(TOGGLE_PREFIX, s, set_c, 4), 1);
    end
  endfunction

  function automatic int pick_line(logic [63:0] lines, bit want_sent);
    int line;
    line = rng.range(0, 63);
    while (lines[line] != want_sent)
      line = (line + 1) % 64;
    return line;
  endfunction

  function automatic int pool_index(page_t page);
    for (int i = 0; i < pool_size; i++)
      if (pool_page[i] == page)
        return i;
    return -1;
  endfunction

  // A record that changes the version, or lies behind it, is sent only while
  // no other record of its page is in flight, and holds the page until it is
  // accepted. The two streams then cannot reorder it around a version change,
  // which could reopen a version already used.
  function automatic record_t pool_record(int index);
    int       choice;
    int       line;
    int       step;
    bit       alone;
    version_t version;

    pool_in_flight[index]++;
    if (pool_toggle[index]) begin
      pool_version[index]++;
      return line_record(pool_page[index], pool_version[index], 6'(rng.range(0, 63)));
    end

    alone  = pool_in_flight[index] == 1;
    choice = rng.range(0, 99);
    if (!alone)
      choice = rng.range(0, 76);
    if (!pool_open[index] || (alone && pool_lines[index] == '1) || (choice >= 77 && choice < 90)) begin
      if (!pool_big_step[index] && rng.chance(4)) begin
        step = 32767;
        pool_big_step[index] = 1;
      end else begin
        step = rng.range(1, 40);
      end
      pool_version[index] += 16'(step);
      pool_open[index]   = 1;
      pool_lines[index]  = '0;
      pool_locked[index] = 1;
      line = rng.range(0, 63);
      pool_lines[index][line] = 1'b1;
      return line_record(pool_page[index], pool_version[index], 6'(line));
    end
    if (choice < 65 && pool_lines[index] != '1) begin
      line = pick_line(pool_lines[index], 0);
      pool_lines[index][line] = 1'b1;
      return line_record(pool_page[index], pool_version[index], 6'(line));
    end
    if (choice < 90) begin
      line = pick_line(pool_lines[index], 1);
      return line_record(pool_page[index], pool_version[index], 6'(line));
    end
    pool_locked[index] = 1;
    case (rng.range(0, 2))
      0:       version = pool_version[index] - 16'd1;
      1:       version = pool_version[index] - 16'h8000;
      default: version = pool_version[index] - 16'(rng.range(1, 32768));
    endcase
    return line_record(pool_page[index], version, 6'(rng.range(0, 63)));
  endfunction

  function automatic record_t random_record();
    int choice;
    int index;
    choice = rng.range(0, 99);
    if (choice < 3)
      return other_record(2'(2 + rng.range(0, 1)), page_in(POOL_PREFIX, rng.range(0, 7), rng.range(0, 63), 1),
                          16'(rng.range(0, 65535)), 6'(rng.range(0, 63)));
    if (choice < 6)
      return line_record(page_in(OUTSIDE_PREFIX, rng.range(0, 7), rng.range(0, 63), rng.range(0, 999)),
                         16'(rng.range(0, 65535)), 6'(rng.range(0, 63)));
    if (choice < 8 && allow_config) begin
      case (rng.range(0, 3))
        0, 1: begin
          toggle_enabled = !toggle_enabled;
          return region_record(1, toggle_enabled, TOGGLE_PREFIX);
        end
        2:       return region_record(0, 1, POOL_PREFIX);
        default: return region_record(6, rng.chance(50), SPARE_PREFIX);
      endcase
    end
    index = rng.range(0, pool_size - 1);
    for (int tries = 0; tries < pool_size && pool_locked[index]; tries++)
      index = (index + 1) % pool_size;
    if (pool_locked[index])
      return line_record(page_in(OUTSIDE_PREFIX, 0, 0, 1), 16'd0, 6'd0);
    return pool_record(index);
  endfunction

  function automatic page_t random_read_check_page();
    if (rng.chance(75))
      return pool_page[rng.range(0, pool_size - 1)];
    return page_in(POOL_PREFIX, rng.range(0, 7), rng.range(0, 63), 100 + rng.range(0, 999));
  endfunction

  task automatic random_traffic(int count, int read_check_percent);
    int sent;
    sent = 0;
    while (sent < count) begin
      if (!traffic_paused) begin
        for (int s = 0; s < 2; s++)
          if (stream_queue[s].size() < 2 && rng.chance(85)) begin
            send(s, random_record());
            sent++;
          end
        if (rck_queue.size() == 0 && rng.chance(read_check_percent))
          void'(send_read_check(random_read_check_page()));
      end
      wait_cycles(1);
    end
  endtask

  // runs

  task automatic test_workload();
    page_t       page [8];
    version_t    version [8];
    int          lines_left [8][$];
    int          used [int];
    int          order [8];
    int          swap;
    int          pick;
    int          line_count;
    longint      start_count;
    longint      start_cycle;
    realtime     start_time;
    int          figure;
    bit          stop;

    for (int c = 0; c < 2; c++) begin
      host[c].credit_count     = 32;
      host[c].credit_delay_min = 1;
      host[c].credit_delay_max = 8;
      host[c].latency_min      = 16;
      host[c].latency_max      = 64;
    end
    ack_percent = 100;
    boot();
    configure_pools(0);
    wait_idle(1000, "workload configuration");

    stop = 0;
    fork
      begin
        while (!stop) begin
          if (stream_queue[0].size() < 4 && stream_queue[1].size() < 4) begin
            for (int i = 0; i < 8; i++)
              order[i] = i;
            for (int i = 7; i > 0; i--) begin
              pick = rng.range(0, i);
              swap = order[i];
              order[i] = order[pick];
              order[pick] = swap;
            end
            for (int i = 0; i < 8; i++) begin
              int s;
              s = order[i];
              if (lines_left[s].size() == 0) begin
                int set;
                do
                  set = rng.range(0, 63);
                while (used.exists(s * 64 + set) && used[s * 64 + set] >= 4);
                if (!used.exists(s * 64 + set))
                  used[s * 64 + set] = 0;
                used[s * 64 + set]++;
                page[s]    = fresh_page(s, set);
                version[s] = 16'(rng.range(0, 65535));
                line_count = rng.range(4, 16);
                for (int l = 0; l < 64; l++)
                  lines_left[s].push_back(l);
                lines_left[s].shuffle();
                while (lines_left[s].size() > line_count)
                  void'(lines_left[s].pop_back());
              end
              send(i % 2, line_record(page[s], version[s], 6'(lines_left[s].pop_front())));
            end
          end
          wait_cycles(1);
        end
      end
      begin
        while (host_write_total == 0)
          wait_cycles(1);
        wait_cycles(500);
        start_count = host_write_total;
        start_cycle = cycle;
        start_time  = $realtime;
        wait_cycles(4000);
        figure = int'((host_write_total - start_count) * 1000 / (cycle - start_cycle));
        $display("FIGURE window_start_ns %0d", longint'(start_time));
        $display("FIGURE window_end_ns %0d", longint'($realtime));
        $display("FIGURE lines_per_kcycle %0d", figure);
        $display("host writes %0d in %0d cycles, worst completion latency hb0 %0d hb1 %0d",
                 host_write_total - start_count, cycle - start_cycle, host[0].worst_latency, host[1].worst_latency);
        if (figure < 1990)
          fail($sformatf("sustained rate %0d lines per 1,000 cycles is below 1990", figure));
        if (host[0].worst_latency > 96 || host[1].worst_latency > 96)
          fail("the host model took longer than 96 cycles to complete a write");
        stop = 1;
      end
    join
    wait_idle(3000, "workload end");
  endtask

  task automatic test_random();
    for (int c = 0; c < 2; c++) begin
      host[c].credit_count     = rng.range(6, 40);
      host[c].credit_delay_min = 1;
      host[c].credit_delay_max = rng.range(2, 30);
      host[c].latency_min      = 2;
      host[c].latency_max      = rng.range(20, 160);
    end
    ack_percent         = rng.range(60, 100);
    ack_window_permille = rng.range(2, 8);
    ack_window_max      = rng.range(30, 300);
    boot();
    configure_pools(0);
    configure(1, 1, 1, TOGGLE_PREFIX);
    pool_setup(16);
    bitmap_case();
    random_traffic(seed == 1 ? 2400 : 1800, 12);
    wait_idle(5000, "random traffic end");
  endtask

  // DR-5: lookups of different sets and the same set back to back in one slice
  task automatic bitmap_case();
    page_t first;
    page_t second;
    page_t third;
    first  = page_in(POOL_PREFIX, 5, 3, 30);
    second = page_in(POOL_PREFIX, 5, 9, 31);
    third  = page_in(POOL_PREFIX, 5, 9, 32);
    for (int l = 0; l < 12; l++) begin
      send_line(0, first, 16'h0010, l);
      send_line(1, second, 16'h0020, l);
      send_line(0, third, 16'h0030, l);
      send_line(1, first, 16'h0010, l);
    end
    for (int l = 0; l < 12; l++) begin
      send_line(l % 2, second, 16'h0020, l);
      send_line(1 - l % 2, third, 16'h0030, l);
    end
    wait_idle(3000, "bitmap case");
    if (model.commit_count(first, 16'h0010) != 11 || model.commit_count(second, 16'h0020) != 11
        || model.commit_count(third, 16'h0030) != 11)
      fail("bitmap case: a version does not report its twelve lines");
  endtask

  task automatic test_order();
    page_t       page;
    logic [15:0] tag;
    int          worst;
    int          best;

    boot();
    configure_pools(0);
    wait_idle(1000, "configuration");

    // latency without contention, on a page never seen and on a committed one
    worst = 0;
    best  = 1000;
    for (int s = 0; s < 8; s++) begin
      for (int k = 0; k < 2; k++) begin
        page = fresh_page(s, 7 * s + k);
        if (k == 1) begin
          send_line(s % 2, page, 16'h0003, s);
          wait_idle(500, "latency setup");
        end
        wait_cycles(4);
        tag = send_read_check(page);
        wait_granted(tag, 100, "latency");
        wait_cycles(2);
        if (grant_latency[tag] > worst)
          worst = grant_latency[tag];
        if (grant_latency[tag] < best)
          best = grant_latency[tag];
        if (grant_latency[tag] > 7)
          fail($sformatf("read check of slice %0d granted after %0d cycles, the limit is seven", s, grant_latency[tag]));
      end
    end
    $display("read check latency without contention: %0d to %0d cycles", best, worst);
    $display("FIGURE read_check_cycles %0d", worst);

    for (int s = 0; s < 8; s++)
      for (int offset = 0; offset < 4; offset++)
        completion_run_case(s, offset);

    for (int s = 0; s < 8; s++)
      order_case(s);
    for (int s = 0; s < 8; s++)
      for (int offset = 0; offset < 7; offset++) begin
        link_case(s, offset, 0);
        link_case(s, offset, 1);
      end
    for (int s = 0; s < 8; s++)
      for (int round = 0; round < 3; round++)
        queue_case(s, round);
  endtask

  // DR-1 on one slice: a read check always follows the records accepted before it
  task automatic order_case(int slice);
    page_t       page;
    page_t       other;
    version_t    version;
    int          lines [$];
    logic [15:0] tag;
    logic [15:0] second_tag;

    page    = fresh_page(slice, rng.range(0, 63));
    other   = fresh_page(slice, other_set(set_of(page)));
    version = 16'(rng.range(0, 65534));
    for (int l = 0; l < 64; l++)
      lines.push_back(l);
    shuffle(lines);

    // record of a committed page, read check two cycles later
    for (int l = 0; l < 4; l++)
      send_line(l % 2, page, version, lines[l]);
    wait_idle(500, "DR-1 setup");
    hold(page);
    send_line(slice % 2, page, version, lines[4]);
    wait_drained(100, "DR-1 record");
    wait_cycles(1);
    tag = send_read_check(page);
    wait_cycles(40);
    expect_pending(tag, "DR-1 read check two cycles after the record");
    release_hold(page);
    wait_granted(tag, 300, "DR-1");
    report_grant("DR-1 two cycles later", page, tag);

    // record on rec1 and read check offered together
    hold(page);
    send_line(1, page, version, lines[5]);
    tag = send_read_check(page);
    wait_cycles(40);
    expect_pending(tag, "DR-1 record and read check in one cycle");
    release_hold(page);
    wait_granted(tag, 300, "DR-1 same cycle");
    report_grant("DR-1 same cycle", page, tag);

    // read check behind a busy link of the same slice
    hold(page);
    for (int l = 0; l < 8; l++)
      send_line(l % 2, other, version, lines[l]);
    send_line(0, page, version, lines[6]);
    wait_drained(200, "DR-1 busy slice");
    tag = send_read_check(page);
    second_tag = send_read_check(other);
    wait_cycles(40);
    expect_pending(tag, "DR-1 behind other records of its slice");

    // the other page commits first, so that no completion meets the one that commits the page
    wait_commit(other, version, 8, 400, "DR-1 busy slice, other page");
    release_hold(page);
    wait_granted(tag, 300, "DR-1 busy slice");
    report_grant("DR-1 busy slice", page, tag);
    wait_granted(second_tag, 300, "DR-1 other page");

    // read check behind a parked newer version
    hold(page);
    send_line(0, page, version, lines[7]);
    send_line(0, page, version + 16'd1, lines[8]);
    tag = send_read_check(page);
    wait_cycles(40);
    expect_pending(tag, "DR-1 behind a parked record");
    if (model.written_count(page) != 8)
      fail($sformatf("DR-1: slice %0d wrote the newer version while the open one had pending lines", slice));
    release_hold(page);
    wait_granted(tag, 400, "DR-1 parked");
    report_grant("DR-1 parked", page, tag);
    wait_idle(1000, "DR-1 end");
  endtask

  // Completions of one slice stream in, one a cycle, while read checks of
  // pages without an entry reach the slice. The first read check is swept
  // around the start of the stream and the second comes well inside it, so
  // that it waits for exactly the completions that the age bound lets pass.
  task automatic completion_run_case(int slice, int offset);
    page_t       held;
    version_t    version;
    logic [15:0] first;
    logic [15:0] second;
    longint      release_at;
    string       what;

    held    = fresh_page(slice, rng.range(0, 63));
    version = 16'(rng.range(0, 65535));
    what    = $sformatf("read checks in a run of completions on slice %0d, offset %0d", slice, offset);
    hold(held);
    for (int l = 0; l < COMPLETION_RUN; l++)
      send_line(l % 2, held, version, l);
    wait_written(held, COMPLETION_RUN, 600, what);
    wait_cycles(100);
    release_hold(held);
    release_at = cycle;
    wait_cycles(offset);
    first = send_read_check(fresh_page(slice, other_set(set_of(held))));
    wait_cycles(12 - offset);
    second = send_read_check(fresh_page(slice, other_set(set_of(held))));
    wait_granted(first, 100, what);
    wait_granted(second, 100, what);
    if (model.done_count(held) != COMPLETION_RUN || model.last_done(held) - release_at > COMPLETION_RUN + 2)
      fail($sformatf("%s: the completions did not come in one run", what));
    if (grant_latency[first] > model.contended_grant_cycles())
      fail($sformatf("%s: first read check granted after %0d cycles, at most %0d allowed", what,
                     grant_latency[first], model.contended_grant_cycles()));
    if (grant_latency[second] != model.contended_grant_cycles())
      fail($sformatf("%s: second read check granted after %0d cycles, expected %0d", what,
                     grant_latency[second], model.contended_grant_cycles()));
    if (trace)
      $display("%s: latencies %0d and %0d", what, grant_latency[first], grant_latency[second]);
    wait_idle(500, what);
  endtask

  // A read check follows a record of its page by a swept number of cycles,
  // so that it reaches the top while the record's beats cross the slice
  // link, with or without a record of another page of the slice ahead.
  task automatic link_case(int slice, int offset, bit busy);
    page_t       page;
    page_t       other;
    version_t    version;
    logic [15:0] tag;
    string       what;

    page    = fresh_page(slice, rng.range(0, 63));
    other   = fresh_page(slice, other_set(set_of(page)));
    version = 16'(rng.range(0, 65535));
    what    = $sformatf("read check %0d cycles after a record of its page on slice %0d%s", offset, slice,
                        busy ? " behind another record" : "");
    send_line(0, page, version, 0);
    wait_idle(500, "link case setup");
    hold(page);
    if (busy) begin
      send_line(0, other, version, 0);
      send_line(1, page, version, 1);
    end else begin
      send_line(offset % 2, page, version, 1);
    end
    wait_cycles(offset);
    tag = send_read_check(page);
    wait_cycles(30);
    expect_pending(tag, what);
    release_hold(page);
    wait_granted(tag, 300, what);
    wait_idle(500, "link case end");
  endtask

  // A read check of a parked page holds the head of its slice's queue while
  // every slot and read-check credit of the slice fills up behind it. Each
  // round puts the run of read checks at another depth of the queue.
  task automatic queue_case(int slice, int round);
    page_t       parked;
    page_t       targets [3];
    version_t    version;
    int          lines [3][$];
    int          order [$];
    int          records;
    int          checks;
    int          first_check;
    logic [15:0] tags [$];
    page_t       page;
    int          pick;

    parked = fresh_page(slice, rng.range(0, 63));
    targets[0] = fresh_page(slice, other_set(set_of(parked)));
    for (int k = 1; k < 3; k++)
      do
        targets[k] = fresh_page(slice, other_set(set_of(parked)));
      while (set_of(targets[k]) == set_of(targets[k - 1]) || set_of(targets[k]) == set_of(targets[0]));
    for (int k = 0; k < 3; k++) begin
      order.delete();
      for (int l = 0; l < 64; l++)
        order.push_back(l);
      shuffle(order);
      lines[k] = order;
    end
    version = 16'(rng.range(0, 65534));

    // one slot holds the pending line, one the parked record
    hold(parked);
    send_line(0, parked, version, 0);
    wait_written(parked, 1, 200, "queue case setup");
    send_line(0, parked, version + 16'd1, 1);
    wait_drained(100, "queue case parked record");
    tags.push_back(send_read_check(parked));
    wait_drained(100, "queue case first read check");

    records     = 30;
    checks      = STALL_DEPTH - 1;
    first_check = round * records / 2;
    for (int i = 0; i < records + checks; i++) begin
      if (i >= first_check && i < first_check + checks) begin
        pick = rng.range(0, 3);
        page = pick < 3 ? targets[pick] : fresh_page(slice, set_of(targets[rng.range(0, 2)]));
        tags.push_back(send_read_check(page));
      end else begin
        pick = rng.range(0, 2);
        send_line(rng.range(0, 1), targets[pick], version, lines[pick].pop_front());
      end
      wait_drained(200, "queue case fill");
    end
    wait_cycles(20);
    for (int k = 0; k < 3; k++)
      if (model.written_count(targets[k]) != 0)
        fail($sformatf("queue case: slice %0d wrote a record queued behind a waiting read check", slice));
    foreach (tags[i])
      expect_pending(tags[i], "queue case behind a parked page");

    release_hold(parked);
    foreach (tags[i])
      wait_granted(tags[i], 1000, "queue case");
    wait_idle(1000, "queue case end");
  endtask

  task automatic test_ack_backpressure();
    page_t       page;
    page_t       pages [16];
    longint      start;
    longint      writes_before;
    int          commits;
    int          stage;
    longint      older_done;
    version_t    version;

    for (int c = 0; c < 2; c++) begin
      host[c].latency_min = 10;
      host[c].latency_max = 60;
    end
    boot();
    configure_pools(0);
    wait_idle(1000, "configuration");

    // DR-2: completions are taken while no acknowledgement can leave
    ack_forced_low = 1;
    start = cycle;
    writes_before = host_write_total;
    for (int s = 0; s < 8; s++) begin
      pages[2 * s]     = page_in(POOL_PREFIX, s, 4 * s, 40);
      pages[2 * s + 1] = page_in(POOL_PREFIX, s, 4 * s + 1, 41);
    end
    for (int l = 0; l < 40; l++)
      for (int p = 0; p < 16; p++)
        send_line(p % 2, pages[p], 16'h0040, l);
    wait_drained(3000, "DR-2 records while acks are held");
    wait_cycles(200);
    if (host_write_total - writes_before != 640)
      fail($sformatf("DR-2: %0d of 640 lines written while acknowledgements were held", host_write_total - writes_before));
    if (host[0].outstanding_count() + host[1].outstanding_count() != 0)
      fail("DR-2: host writes still open");
    $display("DR-2: 640 lines written and completed in %0d cycles with ack_ready low", cycle - start);
    wait_cycles(200);
    ack_forced_low = 0;
    wait_idle(2000, "DR-2 release");
    commits = 0;
    foreach (pages[p]) begin
      commits += model.commit_acks_of(pages[p], 16'h0040);
      if (model.commit_count(pages[p], 16'h0040) != 39)
        fail($sformatf("DR-2: page %010h reports %0d lines", pages[p], model.commit_count(pages[p], 16'h0040) + 1));
    end
    $display("DR-2: %0d commit acknowledgements for 16 versions after merging", commits);

    // one-line versions at full rate
    for (int k = 0; k < 32; k++)
      for (int s = 0; s < 8; s++)
        send_line(s % 2, page_in(POOL_PREFIX, s, k, 50 + k), 16'(k), k % 64);
    wait_idle(3000, "one-line versions");

    // R2-2: two versions of one page commit while ack_ready is low
    page = page_in(POOL_PREFIX, 3, 17, 60);
    ack_forced_low = 1;
    start = cycle;
    for (int l = 0; l < 3; l++)
      send_line(0, page, 16'h0005, l);
    wait_cycles(150);
    older_done = model.last_done(page);
    send_line(1, page, 16'h0006, 7);
    wait_cycles(300);
    ack_forced_low = 0;
    wait_idle(1000, "R2-2");
    foreach (write_log[i])
      if (write_log[i].page == page && write_log[i].line == 6'd7 && write_log[i].cycle <= older_done)
        fail("R2-2: version 6 written before the lines of version 5 completed");
    if (model.commit_acks_of(page, 16'h0005) == 0 || model.commit_acks_of(page, 16'h0006) == 0)
      fail("R2-2: a version was not acknowledged");
    if (model.commit_count(page, 16'h0005) != 2 || model.commit_count(page, 16'h0006) != 0)
      fail("R2-2: versions 5 and 6 do not report their own lines");
    $display("R2-2: %0d commit acknowledgements for versions 5 and 6", acks_of(page, CODE_COMMIT, start));

    // R2-4: counts tell the transport which lines a commit covers
    page = page_in(POOL_PREFIX, 6, 33, 61);
    version = 16'h0a00;
    start = cycle;
    for (int l = 0; l < 3; l++)
      send_line(l % 2, page, version, l);
    wait_commit(page, version, 3, 500, "R2-4 first stage");
    send_line(0, page, version, 3);
    send_line(1, page, version, 1);
    send_line(0, page, version, 4);
    send_line(1, page, version, 5);
    wait_commit(page, version, 6, 500, "R2-4 second stage");
    hold(page);
    send_line(0, page, version, 6);
    wait_written(page, 7, 300, "R2-4 third stage");
    release_hold(page);
    hold(page);
    send_line(0, page, version, 7);
    wait_written(page, 8, 300, "R2-4 fourth stage");
    wait_cycles(100);
    stage = model.commit_count(page, version);
    if (stage > 6)
      fail($sformatf("R2-4: commit reports %0d lines while line 7 is pending", stage + 1));
    release_hold(page);
    wait_commit(page, version, 8, 500, "R2-4 last stage");
    foreach (ack_log[i])
      if (ack_log[i].cycle >= start && ack_log[i].ack[39:0] == page && ack_log[i].ack[63:62] == CODE_COMMIT)
        $display("R2-4: commit of %0d lines at cycle %0d", ack_log[i].ack[61:56] + 1, ack_log[i].cycle);

    // commits that meet the acknowledgement output, at fixed host latency
    for (int c = 0; c < 2; c++) begin
      host[c].latency_min = 6;
      host[c].latency_max = 6;
    end
    for (int s = 0; s < 8; s++)
      for (int offset = 0; offset < 16; offset++) begin
        park_wake_case(s, offset);
        merge_case(s, offset);
      end
    for (int s = 0; s < 8; s++)
      full_queue_case(s);
    for (int c = 0; c < 2; c++) begin
      host[c].latency_min = 2;
      host[c].latency_max = 12;
    end
    merge_traffic();
    for (int c = 0; c < 2; c++) begin
      host[c].latency_min = 10;
      host[c].latency_max = 60;
    end

    // host credit backpressure
    for (int c = 0; c < 2; c++) begin
      host[c].credit_delay_min = 60;
      host[c].credit_delay_max = 160;
    end
    pool_setup(40);
    allow_config = 0;
    writes_before = host_write_total;
    start = cycle;
    random_traffic(300, 10);
    wait_idle(6000, "credit backpressure");
    $display("credit backpressure: %0d writes in %0d cycles", host_write_total - writes_before, cycle - start);
    for (int c = 0; c < 2; c++) begin
      host[c].credit_delay_min = 1;
      host[c].credit_delay_max = 8;
    end
  endtask

  // Rejects fill the top's acknowledgement output, so the commit of page P
  // stays in its slice and P's newer version parks behind it. The output
  // opens at a swept offset from the newer record, so that the commit leaves
  // the slice before, in and after the cycle in which the record parks.
  task automatic park_wake_case(int slice, int offset);
    page_t    page;
    version_t version;

    page    = fresh_page(slice, rng.range(0, 39));
    version = 16'(rng.range(0, 65534));
    ack_forced_low = 1;
    for (int i = 0; i < 3; i++)
      send(i % 2, outside_record());
    send_line(0, page, version, rng.range(0, 63));
    wait_done(page, 1, 300, "park wake setup");
    wait_cycles(4);
    send_line(1, page, version + 16'd1, rng.range(0, 63));
    wait_cycles(offset);
    ack_forced_low = 0;
    wait_written(page, 2, 300, $sformatf("park wake, slice %0d, output opened %0d cycles after the newer record",
                                         slice, offset));
    wait_idle(600, "park wake end");
  endtask

  // Page P commits one line, which is offered at the slice's pins behind the
  // held output, and a second, which waits in the queue. A third commit comes
  // while the output opens at a swept offset, so that it meets the queued one
  // as that moves to the pins, or after it is shown there. No count may be lost.
  task automatic merge_case(int slice, int offset);
    page_t    page;
    version_t version;
    int       lines [$];

    page    = fresh_page(slice, rng.range(0, 39));
    version = 16'(rng.range(0, 65535));
    for (int l = 0; l < 64; l++)
      lines.push_back(l);
    shuffle(lines);
    ack_forced_low = 1;
    for (int i = 0; i < 3; i++)
      send(i % 2, outside_record());
    for (int l = 0; l < 2; l++) begin
      send_line(l, page, version, lines[l]);
      wait_done(page, l + 1, 300, "merge case setup");
      wait_cycles(3);
    end
    send_line(0, page, version, lines[2]);
    send_line(1, page, version, lines[3]);
    wait_cycles(offset);
    ack_forced_low = 0;
    wait_idle(600, "merge case end");
    if (model.commit_count(page, version) != 3)
      fail($sformatf("merge case, slice %0d, offset %0d: last commit reports %0d of 4 lines",
                     slice, offset, model.commit_count(page, version) + 1));
  endtask

  // Stale lines fill the slice's acknowledgement queue behind the held
  // output. A commit, a duplicate of a committed line and a read check then
  // meet the full queue, and every acknowledgement must arrive once the
  // output opens.
  task automatic full_queue_case(int slice);
    page_t       stale_page;
    page_t       page;
    version_t    version;
    logic [15:0] tag;
    longint      start;

    stale_page = fresh_page(slice, fresh_set(slice, 0, 39));
    page       = fresh_page(slice, rng.range(0, 39));
    if (set_of(page) == set_of(stale_page))
      page = fresh_page(slice, (set_of(page) + 1) % 40);
    version    = 16'(rng.range(0, 65535));
    send_line(0, stale_page, version, 0);
    wait_idle(500, "full queue setup");
    start = cycle;
    ack_forced_low = 1;
    for (int i = 0; i < 3; i++)
      send(i % 2, outside_record());
    for (int i = 0; i < 10; i++)
      send_line(i % 2, stale_page, version - 16'(1 + i % 3), i);
    send_line(0, page, version, 0);
    send_line(1, page, version, 1);
    send_line(0, stale_page, version, 0);
    tag = send_read_check(page);
    wait_cycles(150);
    if (acks_of(stale_page, CODE_STALE, start) != 0)
      fail("full queue case: an acknowledgement left while the output was held");
    ack_forced_low = 0;
    wait_granted(tag, 400, "full queue case");
    wait_idle(1000, "full queue case end");
    if (acks_of(stale_page, CODE_STALE, start) != 10)
      fail($sformatf("full queue case, slice %0d: %0d of 10 stale acknowledgements", slice,
                     acks_of(stale_page, CODE_STALE, start)));
    if (model.commit_count(page, version) != 1)
      fail($sformatf("full queue case, slice %0d: commit reports %0d of 2 lines", slice,
                     model.commit_count(page, version) + 1));
    if (acks_of(stale_page, CODE_COMMIT, start) != 1)
      fail($sformatf("full queue case, slice %0d: duplicate of a committed line answered by %0d commits",
                     slice, acks_of(stale_page, CODE_COMMIT, start)));
  endtask

  // Every slice commits the lines of one version one at a time while the
  // transport takes acknowledgements at random, so that commits meet queued,
  // moving and offered ones at every phase.
  task automatic merge_traffic();
    page_t    pages [8];
    version_t versions [8];
    int       lines [8][$];
    int       order [$];

    for (int s = 0; s < 8; s++) begin
      pages[s]    = fresh_page(s, rng.range(0, 39));
      versions[s] = 16'(rng.range(0, 65535));
      order.delete();
      for (int l = 0; l < 64; l++)
        order.push_back(l);
      shuffle(order);
      lines[s] = order;
    end
    ack_percent = 40;
    for (int l = 0; l < 64; l++) begin
      for (int s = 0; s < 8; s++)
        if (rng.chance(70) || l == 63)
          send_line((s + l) % 2, pages[s], versions[s], lines[s][l]);
      wait_cycles(rng.range(2, 12));
    end
    wait_idle(3000, "merge traffic");
    ack_percent = 100;
  endtask

  // R2-1 and DR-3: every slot of a slice waits, one completes out of order and
  // the rest follow in falling slot order or at random
  task automatic slot_case(int slice, bit last_first, bit falling);
    page_t       first;
    page_t       second;
    version_t    version;
    int          lines [$];
    int          order [$];
    logic [7:0]  tags [$];
    logic [7:0]  rest [$];
    logic [7:0]  freed;
    logic [15:0] first_tag;
    logic [15:0] second_tag;
    int          channel;
    longint      start;

    channel = channel_of(slice);
    first   = fresh_page(slice, rng.range(0, 63));
    second  = fresh_page(slice, other_set(set_of(first)));
    version = 16'(rng.range(0, 65535));
    for (int l = 0; l < 64; l++)
      lines.push_back(l);
    shuffle(lines);
    host[channel].manual = 1;
    start = cycle;
    for (int l = 0; l < 32; l++)
      send_line(l % 2, first, version, lines[l]);
    wait_written(first, 32, 500, "slot case");
    foreach (write_log[i])
      if (write_log[i].page == first && write_log[i].cycle >= start)
        tags.push_back(write_log[i].tag);

    send_line(0, second, version, 0);
    first_tag  = send_read_check(first);
    second_tag = send_read_check(second);
    wait_cycles(60);
    if (model.written_count(second) != 0)
      fail("slot case: a record was written while every slot waited for its completion");
    expect_pending(first_tag, "slot case before completions");

    freed = last_first ? tags[31] : tags[0];
    host[channel].manual_tags.push_back(freed);
    wait_written(second, 1, 200, "slot case new page");
    if (last_tag_of(second) != freed)
      fail($sformatf("slot case: new page took tag %02h, the only free slot is %02h", last_tag_of(second), freed));
    wait_cycles(20);
    expect_pending(first_tag, "slot case after one completion");
    expect_pending(second_tag, "slot case new page before its completion");
    if (acks_of(first, CODE_COMMIT, start) != 0)
      fail("slot case: commit before every line completed");

    foreach (tags[i])
      if (tags[i] != freed)
        rest.push_back(tags[i]);
    if (falling) begin
      rest.rsort() with (item[4:0]);
    end else begin
      for (int i = 0; i < rest.size(); i++)
        order.push_back(i);
      shuffle(order);
    end
    foreach (rest[i])
      host[channel].manual_tags.push_back(falling ? rest[i] : rest[order[i]]);
    wait_granted(first_tag, 300, "slot case first page");
    wait_cycles(30);
    expect_pending(second_tag, "slot case new page after the others completed");
    if (acks_of(second, CODE_COMMIT, start) != 0)
      fail("slot case: new page committed before its completion");
    host[channel].manual_tags.push_back(last_tag_of(second));
    wait_granted(second_tag, 300, "slot case new page");
    wait_idle(1000, "slot case end");
    host[channel].manual = 0;
    $display("slot case slice %0d: tag %02h completed first and was taken by a new page at cycle %0d",
             slice, freed, model.first_written(second));
    report_grant("slot case first page", first, first_tag);
    report_grant("slot case new page", second, second_tag);
  endtask

  task automatic test_slot_reuse();
    boot();
    configure_pools(0);
    wait_idle(1000, "configuration");
    for (int s = 0; s < 8; s++)
      slot_case(s, 1'(s % 2), 1);
    for (int s = 0; s < 8; s++)
      slot_case(s, 1'(1 - s % 2), 0);
  endtask

  task automatic test_full_set();
    int          owner [$];
    int          release_order [$];
    logic [15:0] tags [$];
    logic [15:0] inverse [$];
    int          cases;

    boot();
    configure_pools(0);
    wait_idle(1000, "configuration");

    for (int s = 0; s < 8; s++) begin
      full_set_case(s);
      parked_case(s);
      burst_case(s);
      place_reuse_case(s);
      for (int waiting = 1; waiting < 3; waiting++)
        deep_queue_case(s, waiting);
    end

    // The read checks of the two fills meet the same places in the same
    // order, and the second carries the complement of every tag. The first
    // spreads the four pages over the places at random, the second gives
    // each page a run of places and releases the highest run first.
    for (int s = 0; s < 8; s++) begin
      fresh_tag_pairs(STALL_DEPTH + 2, tags);
      inverse.delete();
      foreach (tags[i])
        inverse.push_back(~tags[i]);
      owner.delete();
      for (int i = 0; i < STALL_DEPTH + 2; i++)
        owner.push_back(rng.range(0, 3));
      release_order = '{0, 1, 2, 3};
      shuffle(release_order);
      stalled_case(s, owner, tags, release_order);
      owner.delete();
      for (int i = 0; i < STALL_DEPTH + 2; i++)
        owner.push_back(i * 4 / (STALL_DEPTH + 2));
      release_order = '{3, 2, 1, 0};
      stalled_case(s, owner, inverse, release_order);
    end

    // every low place whose choice after a wrap differs from the place two above it
    cases = 0;
    for (int low = 0; low < STALL_DEPTH - 2; low++)
      if (low % 4 < 2)
        grant_order_case(cases++ % 8, low);

    for (int records = 1; records <= 4; records++) begin
      waiting_check_case(2 * records - 2, records, 0);
      waiting_check_case(2 * records - 1, records, 1);
    end
  endtask

  // Every place of a slice waits on page A, and one more read check X of A
  // waits in the top's request register. Later records of the slice, of
  // another page or further lines of A, then cross the record link ahead of
  // X. Once A commits, X must still reach the slice and be granted exactly
  // once, and rck_req_ready must rise again (interface, Read checks). The
  // bound of 400 cycles from A's release covers the STALL_DEPTH + 1 grants
  // at one every three cycles on the slice's grant link with ample margin.
  task automatic waiting_check_case(int slice, int records, bit same_page);
    page_t       page;
    page_t       other;
    version_t    version;
    version_t    other_version;
    logic [15:0] tags [$];
    logic [15:0] last;
    longint      accepted;
    longint      released;
    longint      ready_again;
    int          line;
    int          stream;
    int          quiet;
    int          granted;
    string       state;
    string       what;

    what = $sformatf("read check waiting in the top for slice %0d behind %0d later records of %s",
                     slice, records, same_page ? "its own page" : "another page");
    page          = fresh_page(slice, rng.range(0, 63));
    other         = fresh_page(slice, other_set(set_of(page)));
    version       = 16'(rng.range(0, 65535));
    other_version = 16'(rng.range(0, 65535));
    line          = rng.range(0, 59);
    hold(page);
    send_line(0, page, version, line);
    wait_written(page, 1, 200, what);

    // every place of the slice
    for (int i = 0; i < STALL_DEPTH; i++)
      tags.push_back(send_read_check(page));
    quiet = 0;
    while (rck_queue.size() > 0 || rck_offer_valid) begin
      wait_cycles(1);
      if (++quiet > 200) begin
        fail($sformatf("%s: the slice did not take %0d read checks", what, STALL_DEPTH));
        break;
      end
    end
    wait_cycles(20);
    foreach (tags[i])
      expect_pending(tags[i], what);

    // X, then the records from the cycle after its transfer or a little later
    last = send_read_check(page);
    quiet = 0;
    while (!(rck_taken && rck_offer[55:40] == last)) begin
      wait_cycles(1);
      if (++quiet > 100) begin
        fail($sformatf("%s: read check %04h not taken into the request register", what, last));
        break;
      end
    end
    accepted = cycle;
    wait_cycles(rng.range(0, 3));
    stream = rng.range(0, 1);
    for (int r = 0; r < records; r++)
      if (same_page)
        send_line((stream + r) % 2, page, version, line + 1 + r);
      else
        send_line((stream + r) % 2, other, other_version, r);
    if (same_page)
      wait_written(page, 1 + records, 200, what);
    else
      wait_written(other, records, 200, what);

    // no grant of the slice can leave while A is held, so the port stays closed
    repeat (60) begin
      wait_cycles(1);
      if (rck_req_ready === 1'b1) begin
        fail($sformatf("%s: rck_req_ready high while every place of the slice waits", what));
        break;
      end
    end
    foreach (tags[i])
      expect_pending(tags[i], what);
    expect_pending(last, what);

    release_hold(page);
    released    = cycle;
    ready_again = -1;
    do begin
      wait_cycles(1);
      if (ready_again < 0 && rck_req_ready === 1'b1)
        ready_again = cycle;
      granted = grant_cycle.exists(last);
      foreach (tags[i])
        granted += grant_cycle.exists(tags[i]);
    end while ((granted < STALL_DEPTH + 1 || ready_again < 0) && cycle - released < 400);
    if (!grant_cycle.exists(last) || ready_again < 0) begin
      state = grant_cycle.exists(last) ? "is granted" : "is not granted";
      state = {state, ready_again < 0 ? " and rck_req_ready is low" : " and rck_req_ready is high"};
      fail($sformatf("%s: read check %04h taken at cycle %0d %s 400 cycles after page %010h was released, %0d of %0d earlier read checks granted",
                     what, last, accepted, state, page, granted - grant_cycle.exists(last), STALL_DEPTH));

      // The lost read check keeps the port closed for good, so the engine is
      // reset for the next case and its uncommitted lines are sent again.
      reset_between_cases(what, 0);
      configure_pools(0);
      send_again(resend_lines);
      wait_idle(2000, what);
      return;
    end
    if (granted < STALL_DEPTH + 1)
      fail($sformatf("%s: %0d of %0d read checks granted 400 cycles after page %010h was released",
                     what, granted, STALL_DEPTH + 1, page));
    $display("%s: read check %04h granted %0d cycles and rck_req_ready high %0d cycles after the release",
             what, last, grant_cycle[last] - released, ready_again - released);
    wait_idle(1000, what);
  endtask

  // Read checks in every place of a slice wait on three pages: one on the
  // place above low, one on low, and the rest on the third page. They are
  // released in that order, each once the grants before it have left, so the
  // second grant wraps to low alone while the places above it still wait.
  task automatic grant_order_case(int slice, int low);
    page_t       pages [3];
    int          owner [STALL_DEPTH];
    logic [15:0] tags [STALL_DEPTH];
    bit          ready [];
    int          places [$];
    int          last;
    int          expected;
    int          quiet;
    string       what;

    what = $sformatf("grant order on slice %0d around place %0d", slice, low);
    pages[0] = fresh_page(slice, rng.range(0, 63));
    for (int p = 1; p < 3; p++)
      pages[p] = fresh_page(slice, other_set(set_of(pages[p - 1])));
    for (int p = 0; p < 3; p++) begin
      hold(pages[p]);
      send_line(p % 2, pages[p], 16'(rng.range(0, 65535)), rng.range(0, 63));
    end
    for (int p = 0; p < 3; p++)
      wait_written(pages[p], 1, 200, what);

    // every place is free, so the read checks take the places in their order
    for (int i = 0; i < STALL_DEPTH; i++) begin
      owner[i] = i == low + 1 ? 2 : i == low ? 1 : 0;
      tags[i]  = fresh_tag();
      send_tagged_check(pages[owner[i]], tags[i]);
    end
    quiet = 0;
    while (rck_queue.size() > 0 || rck_offer_valid) begin
      wait_cycles(1);
      if (++quiet > 200) begin
        fail($sformatf("%s: the slice did not take %0d read checks", what, STALL_DEPTH));
        return;
      end
    end
    wait_cycles(20);
    foreach (tags[i])
      expect_pending(tags[i], what);

    last = -1;
    for (int p = 2; p >= 0; p--) begin
      release_hold(pages[p]);
      for (int i = 0; i < STALL_DEPTH; i++)
        if (owner[i] == p)
          wait_granted(tags[i], 400, what);
      for (int i = 0; i < STALL_DEPTH; i++)
        if (owner[i] < p)
          expect_pending(tags[i], what);

      // places of the page in the order of their grants
      places.delete();
      for (int i = 0; i < STALL_DEPTH; i++)
        if (owner[i] == p)
          places.push_back(i);
      places.sort() with (grant_cycle[tags[item]]);
      ready = new[STALL_DEPTH];
      foreach (places[k])
        ready[places[k]] = 1;
      foreach (places[k]) begin
        if (last >= 0) begin
          expected = model.next_grant_place(ready, last);
          if (places[k] != expected)
            fail($sformatf("%s: read check of place %0d granted after place %0d, expected place %0d", what,
                           places[k], last, expected));
        end
        ready[places[k]] = 0;
        last = places[k];
      end
    end
    wait_idle(1000, what);
  endtask

  // Rejects hold the top's acknowledgement output and stale lines fill the
  // slice's acknowledgements, so the next stale lines wait at the head of the
  // slice's queue. Records take every other slot behind them and read checks
  // every read-check place, which fills the slice's queue to its last entry
  // with read checks last.
  task automatic deep_queue_case(int slice, int waiting);
    page_t       stale_page;
    page_t       pages [4];
    version_t    version;
    logic [15:0] tags [$];
    longint      start;
    int          quiet;

    stale_page = fresh_page(slice, fresh_set(slice, 0, 63));
    version    = 16'(rng.range(0, 65535));
    send_line(0, stale_page, version, 0);
    wait_idle(500, "deep queue setup");
    for (int p = 0; p < 4; p++)
      pages[p] = fresh_page(slice, rng.range(0, 63));
    start = cycle;
    ack_forced_low = 1;
    for (int i = 0; i < 3; i++)
      send(i % 2, outside_record());
    for (int i = 0; i < SLICE_ACKS + waiting; i++)
      send_line(i % 2, stale_page, version - 16'd1, i);
    wait_drained(200, "deep queue stale lines");
    for (int i = 0; i < 32 - waiting; i++)
      send_line(i % 2, pages[i % 4], version, i / 4);
    for (int i = 0; i < STALL_DEPTH; i++)
      tags.push_back(send_read_check(fresh_page(slice, rng.range(0, 63))));
    quiet = 0;
    while (rck_queue.size() > 0 || rck_offer_valid) begin
      wait_cycles(1);
      if (++quiet > 400) begin
        fail($sformatf("deep queue: slice %0d did not take its records and read checks", slice));
        break;
      end
    end
    wait_cycles(20);
    if (model.written_count(pages[0]) + model.written_count(pages[1]) + model.written_count(pages[2])
        + model.written_count(pages[3]) != 0)
      fail($sformatf("deep queue: slice %0d wrote a record queued behind a stale line that waits for room", slice));
    foreach (tags[i])
      expect_pending(tags[i], "deep queue behind a stale line");
    ack_forced_low = 0;
    foreach (tags[i])
      wait_granted(tags[i], 400, "deep queue");
    wait_idle(1000, "deep queue end");
    if (acks_of(stale_page, CODE_STALE, start) != SLICE_ACKS + waiting)
      fail($sformatf("deep queue: slice %0d sent %0d of %0d stale acknowledgements", slice,
                     acks_of(stale_page, CODE_STALE, start), SLICE_ACKS + waiting));
  endtask

  // five and more pages of one set with pending lines
  task automatic full_set_case(int slice);
    page_t       full [7];
    page_t       other;
    int          set;
    version_t    version;
    logic [15:0] tag_parked;
    logic [15:0] tag_last;

    set     = rng.range(0, 63);
    version = 16'(rng.range(0, 65535));
    for (int p = 0; p < 7; p++) begin
      full[p] = fresh_page(slice, set);
      hold(full[p]);
    end
    for (int p = 0; p < 4; p++) begin
      send_line(0, full[p], version, 0);
      send_line(1, full[p], version, 1);
    end
    for (int p = 0; p < 4; p++)
      wait_written(full[p], 2, 300, "full set");
    other = fresh_page(slice, other_set(set));
    send_line(0, full[4], version, 0);
    send_line(1, full[5], version, 0);
    send_line(0, full[6], version, 0);
    send_line(1, other, version, 0);
    tag_parked = send_read_check(full[4]);
    tag_last   = send_read_check(full[6]);
    wait_cycles(100);
    for (int p = 4; p < 7; p++)
      if (model.written_count(full[p]) != 0)
        fail($sformatf("full set: page %0d of slice %0d written while four pages of its set were pending", p, slice));
    if (model.written_count(other) != 0)
      fail($sformatf("full set: slice %0d wrote a record queued behind one waiting for a park place", slice));
    expect_pending(tag_parked, "full set parked page");
    expect_pending(tag_last, "full set waiting page");
    release_hold(full[0]);
    wait_cycles(100);
    if (model.written_count(full[4]) + model.written_count(full[5]) + model.written_count(full[6]) == 0)
      fail($sformatf("full set: no waiting page of slice %0d took the freed way", slice));
    for (int p = 4; p < 7; p++)
      if (model.written_count(full[p]) != 0 && model.first_written(full[p]) <= model.last_done(full[0]))
        fail("full set: a waiting page was written before the way it took was free");
    for (int p = 1; p < 7; p++) begin
      release_hold(full[p]);
      wait_cycles(40);
    end
    wait_idle(2000, "full set end");
  endtask

  // DR-4: a parked newer version lets other pages of its slice pass
  task automatic parked_case(int slice);
    page_t       parked;
    page_t       passing;
    version_t    version;
    logic [15:0] tag_parked;
    logic [15:0] tag_other;

    parked  = fresh_page(slice, rng.range(0, 63));
    passing = fresh_page(slice, other_set(set_of(parked)));
    version = 16'(rng.range(0, 65534));
    hold(parked);
    send_line(0, parked, version, 0);
    send_line(0, parked, version, 1);
    wait_written(parked, 2, 200, "DR-4");
    send_line(0, parked, version + 16'd1, 0);
    send_line(0, parked, version + 16'd1, 5);
    for (int l = 0; l < 20; l++)
      send_line(l % 2, passing, version, l);
    tag_other = send_read_check(passing);
    wait_written(passing, 20, 400, "DR-4 other page passes");
    wait_granted(tag_other, 400, "DR-4 other page");
    tag_parked = send_read_check(parked);
    wait_cycles(40);
    expect_pending(tag_parked, "DR-4 parked page");
    if (model.written_count(parked) != 2)
      fail("DR-4: the parked version was written while the old one had pending lines");
    release_hold(parked);
    wait_granted(tag_parked, 400, "DR-4 parked page");
    report_grant("DR-4 parked page", parked, tag_parked);
    wait_idle(1000, "DR-4 end");
  endtask

  // Read checks of pages without entries come faster than the grant link
  // takes them, so granted ones queue up in every read-check place, around
  // a few that wait for a commit.
  task automatic burst_case(int slice);
    page_t       held;
    logic [15:0] waiting [$];
    logic [15:0] tags [$];

    held = fresh_page(slice, rng.range(0, 63));
    hold(held);
    send_line(0, held, 16'(rng.range(0, 65535)), rng.range(0, 63));
    wait_written(held, 1, 200, "grant burst");
    for (int i = 0; i < 40; i++) begin
      if (rng.chance(10))
        waiting.push_back(send_read_check(held));
      else
        tags.push_back(send_read_check(fresh_page(slice, rng.range(0, 63))));
    end
    foreach (tags[i])
      wait_granted(tags[i], 400, "grant burst");
    foreach (waiting[i])
      expect_pending(waiting[i], "grant burst page still held");
    release_hold(held);
    foreach (waiting[i])
      wait_granted(waiting[i], 200, "grant burst held page");
    wait_idle(1000, "grant burst end");
  endtask

  // Read checks of a page without an entry, each granted at its lookup,
  // alternate with read checks of a held page, so that every place in turn
  // grants one read check at once and then keeps one that waits. The slice
  // must then still take the last granted one and pass a record.
  task automatic place_reuse_case(int slice);
    page_t       held;
    page_t       passing;
    logic [15:0] waiting [$];
    logic [15:0] tag;
    string       what;

    what = $sformatf("place reuse on slice %0d", slice);
    held = fresh_page(slice, rng.range(0, 63));
    hold(held);
    send_line(0, held, 16'(rng.range(0, 65535)), rng.range(0, 63));
    wait_written(held, 1, 200, what);
    for (int i = 0; i < STALL_DEPTH; i++) begin
      tag = send_read_check(fresh_page(slice, other_set(set_of(held))));
      wait_granted(tag, 100, what);
      if (i < STALL_DEPTH - 1) begin
        waiting.push_back(send_read_check(held));
        wait_drained(100, what);
        wait_cycles(8);
      end
    end
    passing = fresh_page(slice, other_set(set_of(held)));
    send_line(1, passing, 16'(rng.range(0, 65535)), 0);
    wait_written(passing, 1, 200, $sformatf("%s, record behind %0d waiting read checks", what, STALL_DEPTH - 1));
    foreach (waiting[i])
      expect_pending(waiting[i], what);
    release_hold(held);
    foreach (waiting[i])
      wait_granted(waiting[i], 400, what);
    wait_idle(1000, what);
  endtask

  // Every read-check place of one slice waits on one of four pages. The slice
  // takes exactly STALL_DEPTH read checks and the top's request register one
  // more, and the pages are then released one at a time.
  task automatic stalled_case(int slice, int owner [$], logic [15:0] tags [$], int release_order [$]);
    page_t    pages [4];
    page_t    passing;
    version_t version;
    bit       released [4];
    int       taken;
    int       quiet;

    pages[0] = fresh_page(slice, rng.range(0, 63));
    for (int p = 1; p < 4; p++)
      pages[p] = fresh_page(slice, other_set(set_of(pages[p - 1])));
    for (int p = 0; p < 4; p++) begin
      released[p] = 0;
      hold(pages[p]);
      send_line(p % 2, pages[p], 16'(rng.range(0, 65535)), rng.range(0, 63));
    end
    for (int p = 0; p < 4; p++)
      wait_written(pages[p], 1, 200, "stalled-read queue");

    // one read check for every place, all taken and none granted
    for (int i = 0; i < STALL_DEPTH; i++)
      send_tagged_check(pages[owner[i]], tags[i]);
    quiet = 0;
    while (rck_queue.size() > 0 || rck_offer_valid) begin
      wait_cycles(1);
      if (++quiet > 200) begin
        fail($sformatf("stalled-read queue: slice %0d did not take %0d read checks", slice, STALL_DEPTH));
        break;
      end
    end
    wait_cycles(20);
    foreach (tags[i])
      expect_pending(tags[i], "stalled-read queue before release");

    // records still pass every waiting read check
    passing = fresh_page(slice, other_set(set_of(pages[3])));
    version = 16'(rng.range(0, 65535));
    for (int l = 0; l < 4; l++)
      send_line(l % 2, passing, version, l);
    wait_written(passing, 4, 200, "stalled-read queue full, record of another page");

    // the request register takes one more, and the port then stays closed
    for (int i = STALL_DEPTH; i < tags.size(); i++)
      send_tagged_check(pages[owner[i]], tags[i]);
    quiet = 0;
    while (quiet < 40) begin
      wait_cycles(1);
      quiet = (rck_req_valid && rck_req_ready !== 1'b1) ? quiet + 1 : 0;
      if (rck_queue.size() == 0 && !rck_offer_valid) begin
        fail($sformatf("stalled-read queue: slice %0d took every read check while their pages were pending", slice));
        break;
      end
    end
    taken = tags.size() - rck_queue.size() - (rck_offer_valid ? 1 : 0);
    if (taken != STALL_DEPTH + 1)
      fail($sformatf("stalled-read queue: %0d read checks of slice %0d taken, expected %0d places and the request register",
                     taken, slice, STALL_DEPTH));
    foreach (tags[i])
      expect_pending(tags[i], "stalled-read queue before release");

    // release in a random order, close enough for grants of two pages to mix
    foreach (release_order[k]) begin
      foreach (tags[i])
        if (!released[owner[i]])
          expect_pending(tags[i], "stalled-read queue page still held");
      released[release_order[k]] = 1;
      release_hold(pages[release_order[k]]);
      wait_cycles(rng.range(2, 16));
    end
    foreach (tags[i])
      wait_granted(tags[i], 600, "stalled-read queue");
    wait_idle(1000, "stalled-read queue end");
    $display("stalled-read queue slice %0d: %0d read checks taken while every place waited", slice, taken);
  endtask

  task automatic test_versions();
    page_t       page;
    page_t       group [4];
    int          commits [4];
    logic [15:0] tag;

    boot();
    configure_pools(0);
    wait_idle(1000, "configuration");

    // compare across the wrap and at half the version space
    page = page_in(POOL_PREFIX, 4, 8, 110);
    send_line(0, page, 16'hfffe, 0);
    send_line(1, page, 16'hfffe, 1);
    wait_idle(500, "DR-8 setup");
    send_line(0, page, 16'h0001, 0);
    send_line(0, page, 16'hffff, 2);
    send_line(0, page, 16'h8001, 3);
    send_line(0, page, 16'h8000, 4);
    send_line(0, page, 16'h0001, 5);
    send_line(0, page, 16'h8000, 4);
    wait_idle(1000, "DR-8 wrap");
    if (model.commit_count(page, 16'h0001) != 0 || model.commit_count(page, 16'h8000) != 0)
      fail("DR-8: wrapped versions do not report their lines");

    // a chain of versions across zero, each parked behind the one before
    page = page_in(POOL_PREFIX, 1, 30, 111);
    hold(page);
    for (int v = 0; v < 5; v++) begin
      send_line(0, page, 16'(16'hfffd + v), v);
      send_line(0, page, 16'(16'hfffd + v), v + 10);
    end
    tag = send_read_check(page);
    wait_cycles(200);
    release_hold(page);
    wait_granted(tag, 2000, "DR-8 chain");
    report_grant("DR-8 chain", page, tag);
    wait_idle(2000, "DR-8 chain");
    for (int v = 0; v < 5; v++)
      if (model.commit_count(page, 16'(16'hfffd + v)) != 1)
        fail($sformatf("DR-8: version %04h of the chain does not report two lines", 16'(16'hfffd + v)));

    // a duplicate of a pending line is dropped without an acknowledgement
    page = page_in(POOL_PREFIX, 2, 50, 112);
    hold(page);
    send_line(0, page, 16'h0300, 0);
    send_line(0, page, 16'h0300, 1);
    wait_written(page, 2, 200, "pending duplicate");
    send_line(1, page, 16'h0300, 0);
    wait_cycles(60);
    release_hold(page);
    wait_idle(1000, "pending duplicate");
    if (model.commit_acks_of(page, 16'h0300) != 1)
      fail($sformatf("pending duplicate: %0d commit acknowledgements, expected one",
                     model.commit_acks_of(page, 16'h0300)));

    // four pages of one set keep their entries, so stale lines stay filtered
    for (int p = 0; p < 4; p++) begin
      group[p] = page_in(POOL_PREFIX, 7, 44, 120 + p);
      for (int l = 0; l < 3; l++)
        send_line(p % 2, group[p], 16'h0200, l);
    end
    wait_idle(1000, "DR-8 group");
    for (int p = 0; p < 4; p++)
      commits[p] = model.commit_acks_of(group[p], 16'h0200);
    for (int p = 0; p < 4; p++) begin
      send_line(0, group[p], 16'h01ff, 0);
      send_line(1, group[p], 16'h0200, 1);
      send_line(0, group[p], 16'h8200, 2);
    end
    wait_idle(1000, "DR-8 group stale");
    for (int p = 0; p < 4; p++)
      if (model.commit_acks_of(group[p], 16'h0200) != commits[p] + 1)
        fail("a duplicate of a committed line was not acknowledged with a commit again");
    for (int p = 0; p < 4; p++) begin
      send_line(p % 2, group[p], 16'h0201, 0);
      send_line(p % 2, group[p], 16'h0200, 0);
    end
    wait_idle(1000, "DR-8 group newer");

    line_map_case();
    wait_acks_quiet(3000, "line maps");

    for (int s = 0; s < 8; s++) begin
      resend_case(s, 0);
      resend_case(s, 1);
      restart_case(s);
    end
  endtask

  // Four pages fill a fresh set, each with a line held at the host, unless
  // page A's line completes with its commit held at the slice's pins. A's
  // newer version parks, a resend of A parks behind it, and only then a
  // record of a fifth page arrives, which waits for a way. When A's way is
  // free the fifth page may take it while the resend is still parked, and
  // the resend must still be answered as stale.
  task automatic resend_case(int slice, bit committed);
    page_t    pages [5];
    version_t version;
    int       set;

    set     = fresh_set(slice, 0, 63);
    version = 16'(rng.range(3, 65535));
    for (int p = 0; p < 5; p++)
      pages[p] = fresh_page(slice, set);
    if (committed) begin
      ack_forced_low = 1;
      for (int i = 0; i < 3; i++)
        send(i % 2, outside_record());
    end else begin
      hold(pages[0]);
    end
    send_line(0, pages[0], version, 0);
    wait_written(pages[0], 1, 200, "resend case");
    for (int p = 1; p < 5; p++)
      hold(pages[p]);
    for (int p = 1; p < 4; p++)
      send_line(p % 2, pages[p], version, 0);
    for (int p = 1; p < 4; p++)
      wait_written(pages[p], 1, 200, "resend case set fill");
    if (committed)
      wait_done(pages[0], 1, 200, "resend case commit");
    send_line(0, pages[0], version + 16'd1, 1);
    send_line(0, pages[0], committed ? version : version - 16'd1, 0);
    wait_drained(100, "resend case resend");
    wait_cycles(10);
    send_line(0, pages[4], version, 0);
    wait_cycles(40);
    if (model.written_count(pages[0]) != 1 || model.written_count(pages[4]) != 0)
      fail($sformatf("resend case, slice %0d: a record was written while no way of its set was free", slice));
    ack_forced_low = 0;
    release_hold(pages[0]);
    for (int p = 1; p < 5; p++) begin
      wait_cycles(rng.range(0, 20));
      release_hold(pages[p]);
    end
    wait_idle(1500, "resend case end");
  endtask

  // Page A commits three lines in a fresh set and is then the only way that
  // a fifth page can take. Further lines of A's version open a new entry, so
  // A's commits count from the first of them.
  task automatic restart_case(int slice);
    page_t    pages [5];
    version_t version;
    int       set;

    set     = fresh_set(slice, 0, 63);
    version = 16'(rng.range(0, 65535));
    for (int p = 0; p < 5; p++)
      pages[p] = fresh_page(slice, set);
    for (int l = 0; l < 3; l++)
      send_line(l % 2, pages[0], version, l);
    wait_commit(pages[0], version, 3, 300, "restart case first entry");
    for (int p = 1; p < 5; p++)
      hold(pages[p]);
    for (int p = 1; p < 4; p++) begin
      send_line(0, pages[p], 16'(rng.range(0, 65535)), 0);
      wait_written(pages[p], 1, 200, "restart case set fill");
    end
    wait_cycles(10);
    send_line(1, pages[4], version, 0);
    wait_written(pages[4], 1, 200, "restart case fifth page");
    model.entry_replaced(pages[0]);

    // no way is free until the fifth page commits
    send_line(0, pages[0], version, 3);
    wait_cycles(40);
    if (model.written_count(pages[0]) != 3)
      fail($sformatf("restart case, slice %0d: line written while every way of its set was pending", slice));
    release_hold(pages[4]);
    wait_commit(pages[0], version, 1, 300, "restart case new entry");
    send_line(1, pages[0], version, 4);
    wait_commit(pages[0], version, 2, 300, "restart case second line of the new entry");
    for (int p = 1; p < 4; p++)
      release_hold(pages[p]);
    wait_idle(1000, "restart case end");
  endtask

  // Four pages fill one set of every slice, each writes all 64 lines in a
  // random order, and every line is then sent again. Each bit of every way's
  // line map is set once and must stay set while later lines are added.
  task automatic line_map_case();
    page_t    pages [8][4];
    version_t versions [8][4];
    int       lines [8][4][$];
    int       order [$];
    int       set;

    for (int s = 0; s < 8; s++) begin
      do
        set = rng.range(0, 63);
      while (model.set_pages.exists(s * 64 + set));
      for (int w = 0; w < 4; w++) begin
        pages[s][w]    = fresh_page(s, set);
        versions[s][w] = 16'(rng.range(0, 65535));
      end
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int s = 0; s < 8; s++)
        for (int w = 0; w < 4; w++) begin
          order.delete();
          for (int l = 0; l < 64; l++)
            order.push_back(l);
          shuffle(order);
          lines[s][w] = order;
        end
      for (int i = 0; i < 64 * 4 * 8; i++) begin
        int s;
        int w;
        int k;
        s = i % 8;
        w = (i / 8) % 4;
        k = i / 32;
        send((s + w + k) % 2, line_record(pages[s][w], versions[s][w], 6'(lines[s][w][k])));
      end
      wait_idle(6000, "line maps");
    end
    for (int s = 0; s < 8; s++)
      for (int w = 0; w < 4; w++)
        if (model.commit_count(pages[s][w], versions[s][w]) != 63)
          fail($sformatf("line maps: page %010h reports %0d of 64 lines", pages[s][w],
                         model.commit_count(pages[s][w], versions[s][w]) + 1));
  endtask

  task automatic test_config();
    page_t       page;
    page_t       spare;
    longint      start;
    bit          seen;

    boot();
    configure_pools(0);
    configure(0, 3, 1, CONFIG_PREFIX);
    wait_idle(1000, "configuration");

    // DR-9: a revoke waits for a parked record of its region
    page = page_in(CONFIG_PREFIX, 0, 12, 130);
    hold(page);
    send_line(0, page, 16'h0001, 0);
    wait_written(page, 1, 200, "DR-9");
    send_line(0, page, 16'h0002, 0);
    wait_drained(100, "DR-9 parked record");
    start = cycle;
    configure(0, 3, 0, CONFIG_PREFIX);
    send_line(1, page, 16'h0002, 1);
    wait_cycles(150);
    seen = 0;
    foreach (ack_log[i])
      if (ack_log[i].cycle >= start && ack_log[i].ack[63:62] == CODE_CONFIG)
        seen = 1;
    if (seen)
      fail("DR-9: revoke acknowledged while an earlier record of its region was parked");
    if (model.written_count(page) != 1)
      fail("DR-9: the parked record was written before the open version committed");
    release_hold(page);
    wait_idle(1000, "DR-9 release");

    // records after the revoke are rejected, in both stream orders
    send_line(0, page, 16'h0003, 0);
    send_line(1, page, 16'h0003, 1);
    wait_idle(500, "DR-9 after revoke");

    // enable and disable of one entry on both streams together: the later one wins
    spare = page_in(SPARE_PREFIX, 3, 3, 131);
    configure(0, 4, 1, SPARE_PREFIX);
    configure(1, 4, 0, SPARE_PREFIX);
    send_line(0, spare, 16'h0001, 0);
    wait_idle(500, "configuration on both streams");
    configure(1, 3, 1, CONFIG_PREFIX);
    send_line(0, page, 16'h0004, 2);
    wait_idle(500, "enable again");
    send_line(0, page, 16'h0004, 3);
    send_line(1, spare, 16'h0002, 0);
    send(0, other_record(2'd2, page, 16'h0004, 4));
    send(1, other_record(2'd3, page, 16'h0004, 5));
    wait_idle(500, "kinds 2 and 3");

    // every entry of the table, with pages on and just outside its bounds
    // The pages here all fall into sets 0 and 1, which the pool below avoids.
    for (int e = 0; e < 8; e++)
      send(e % 2, config_record(e, 1, {8'(8'h10 + e), 32'h0000_1008}, {8'(8'h10 + e), 32'h0000_2008},
                                {8'hc1, 32'(e)}, 16'(e), 6'(e)));
    wait_idle(500, "all entries");
    for (int e = 0; e < 8; e++) begin
      send_line(0, {8'(8'h10 + e), 32'h0000_1008}, 16'h0001, e);
      send_line(1, {8'(8'h10 + e), 32'h0000_2008}, 16'h0001, e);
      send_line(0, {8'(8'h10 + e), 32'h0000_1007}, 16'h0001, e);
      send_line(1, {8'(8'h10 + e), 32'h0000_2009}, 16'h0001, e);
      send_line(0, {8'(8'h10 + (e + 1) % 8), 32'h0000_1808}, 16'h0001, e);
    end
    wait_idle(1000, "all entries records");
    for (int e = 0; e < 8; e++) begin
      send(0, config_record(e, 0, {8'(8'h10 + e), 32'h0000_1008}, {8'(8'h10 + e), 32'h0000_2008},
                            {8'hc2, 32'(e)}, 16'(e), 6'(e)));
      send_line(0, {8'(8'h10 + e), 32'h0000_2000}, 16'h0002, e);
      send_line(0, {8'(8'h10 + (e + 1) % 8), 32'h0000_2000}, 16'h0002, e);
    end
    wait_idle(1000, "all entries revoked");
    configure_pools(0);
    configure(0, 1, 1, TOGGLE_PREFIX);
    toggle_enabled = 1;
    wait_idle(500, "pools again");

    for (int s = 0; s < 8; s++)
      for (int offset = 0; offset < 5; offset++)
        barrier_case(s, offset);

    // a revoke in the middle of random traffic
    pool_setup(16);
    random_traffic(800, 8);
    wait_idle(4000, "configuration traffic");
  endtask

  // A packet follows a record by a swept number of cycles, on either
  // stream, while the record may still be in the top. The packet must wait
  // for the record's line to complete. Packets on rec0 beside records on
  // rec1 then enable and revoke a region that the records fall in.
  task automatic barrier_case(int slice, int offset);
    page_t  page;
    page_t  after;
    int     stream;
    longint start;
    bit     seen;

    page   = fresh_page(slice, rng.range(2, 15));
    after  = page_in(SPARE_PREFIX, slice, rng.range(2, 15), 300 + 8 * offset + slice);
    stream = offset == 0 ? 0 : rng.range(0, 1);
    hold(page);
    start = cycle;
    send_line(stream, page, 16'(rng.range(0, 65535)), rng.range(0, 63));
    wait_cycles(offset);
    configure(offset == 0 ? 1 : rng.range(0, 1), 5, 1'(offset % 2), SPARE_PREFIX);
    wait_cycles(80);
    seen = 0;
    foreach (ack_log[i])
      if (ack_log[i].cycle >= start && ack_log[i].ack[63:62] == CODE_CONFIG)
        seen = 1;
    if (seen)
      fail($sformatf("barrier: packet %0d cycles after a record of slice %0d acknowledged before the record's line completed",
                     offset, slice));
    release_hold(page);
    wait_idle(1000, "barrier release");

    // the packet on rec0 is earlier than the record beside it on rec1
    configure(0, 5, 1, SPARE_PREFIX);
    send_line(1, after, 16'(offset), 0);
    configure(0, 5, 0, SPARE_PREFIX);
    send_line(1, after, 16'(offset), 1);
    wait_idle(1000, "packet and record in one cycle");
  endtask

  task automatic test_reset(bit reference);
    page_t  pending_page;
    int     stray;

    for (int c = 0; c < 2; c++) begin
      host[c].latency_min = 4;
      host[c].latency_max = 120;
    end
    host[0].holdoff_min = 20;
    host[0].holdoff_max = 30;
    host[1].holdoff_min = 70;
    host[1].holdoff_max = 90;
    ack_percent         = 85;
    ack_window_permille = 3;
    ack_window_max      = 100;
    boot();
    configure_pools(0);
    configure(0, 1, 1, TOGGLE_PREFIX);
    pool_setup(0);
    allow_config = 0;
    pending_page = pool_page[2];
    hold(pending_page);

    fork
      random_traffic(reference ? 1400 : 1600, 10);
      begin
        wait_cycles(700);
        while (model.written_count(pending_page) == 0)
          wait_cycles(1);
        reset_in_traffic(reference, pending_page);
        release_hold(pending_page);
        if (!reference) begin
          wait_cycles(300);
          hold(pending_page);
          wait_cycles(100);
          reset_in_traffic(reference, pending_page);
          release_hold(pending_page);
        end
      end
    join
    wait_idle(5000, "traffic after reset");

    // DR-7: completions for slots that wait for none are ignored
    if (!reference) begin
      host[1].manual = 1;
      for (int s = 0; s < 32; s++)
        host[1].manual_tags.push_back(8'(s + 96));
      wait_cycles(40);
      stray = host[1].stray_completions;
      host[1].manual = 0;
      pending_page = page_in(POOL_PREFIX, 3, 60, 140);
      hold(pending_page);
      for (int l = 0; l < 4; l++)
        send_line(l % 2, pending_page, 16'h0001, l);
      void'(send_read_check(pending_page));
      wait_cycles(100);
      if (acks_of(pending_page, CODE_COMMIT, 0) != 0)
        fail("DR-7: commit after completions for idle slots");
      release_hold(pending_page);
      wait_idle(1000, "DR-7 idle slots");
      $display("DR-7: %0d completions for idle slots ignored", stray);
      few_credits();
    end
  endtask

  // Each case restarts the engine, because the bridge gives its credit
  // count only after a reset. Slice 1 with one credit also comes up through
  // a reference reset, as at power-up.
  task automatic few_credits();
    credit_case(1, 16, 16, '{1}, 1);
    for (int s = 0; s < 8; s++)
      credit_case(1, 16, 16, '{s}, 0);
    credit_case(2, 1, 20, '{3}, 0);
    credit_case(2, 1, 20, '{0, 5}, 0);
    credit_case(2, 16, 16, '{2, 7}, 0);
    credit_case(3, 16, 16, '{6}, 0);
    credit_case(3, 1, 20, '{4, 1}, 0);
    credit_case(3, 16, 16, '{2, 5}, 0);

    // lines that a stopped channel never committed go again under the full count
    for (int c = 0; c < 2; c++) begin
      host[c].credit_count     = 32;
      host[c].credit_delay_min = 1;
      host[c].credit_delay_max = 8;
    end
    restart_engine("full host credits again", 0);
    send_again(lost_lines);
    wait_idle(3000, "lines of the credit cases sent again");
  endtask

  task automatic restart_engine(string what, bit reference);
    reset_between_cases(what, reference);
    foreach (resend_lines[i])
      lost_lines.push_back(resend_lines[i]);
    config_serial++;
    send(0, config_record(0, 1, '0, '1, {8'hc0, 32'(config_serial)}, 16'(config_serial), 6'd0));
    wait_idle(1000, what);
  endtask

  // Twenty one-line versions of distinct pages of one or two slices, back
  // to back on both streams, against a few credits on each channel. With
  // fewer than 10 + R credits the channel may slow down but never stop
  // (interface, Host-bridge duties). The bound gives each line R + 64 cycles
  // of one credit, enough for the reservation nine cycles ahead and a few
  // start slots taken by slices with no line, and 200 cycles more for the
  // first write and the last commit.
  task automatic credit_case(int credits, int delay_min, int delay_max, int slices [$], bit reference);
    page_t  pages [$];
    page_t  page;
    longint start;
    int     limit;
    int     written;
    int     committed;
    string  what;

    what = $sformatf("%0d host credits a channel returned %0d to %0d cycles after their writes, slice %0d",
                     credits, delay_min, delay_max, slices[0]);
    if (slices.size() > 1)
      what = $sformatf("%s and %0d", what, slices[1]);
    for (int c = 0; c < 2; c++) begin
      host[c].credit_count     = credits;
      host[c].credit_delay_min = delay_min;
      host[c].credit_delay_max = delay_max;
      host[c].latency_min      = 5;
      host[c].latency_max      = 5;
      host[c].holdoff_min      = 3;
      host[c].holdoff_max      = 3;
    end
    restart_engine(what, reference);

    // the first page of the first case is 0x26d
    credit_serial++;
    for (int k = 0; k < 20; k++) begin
      page = page_in(8'h00, slices[k % slices.size()], (13 + 3 * k) % 64, credit_serial);
      pages.push_back(page);
      send_line(k % 2, page, 16'h0001, rng.range(0, 63));
    end

    limit = 200 + 20 * (delay_max + 64) / credits;
    start = cycle;
    do begin
      wait_cycles(1);
      written   = 0;
      committed = 0;
      foreach (pages[k]) begin
        written += model.written_count(pages[k]);
        if (model.commit_count(pages[k], 16'h0001) == 0)
          committed++;
      end
    end while (committed < 20 && cycle - start < limit);
    if (committed < 20) begin
      fail($sformatf("%s: %0d of 20 lines written and %0d committed after %0d cycles",
                     what, written, committed, limit));
      return;
    end
    $display("%s: 20 lines committed in %0d cycles, bound %0d", what, cycle - start, limit);
    wait_idle(500, what);
  endtask

  task automatic test_scan_clock();
    test_mode = 1'b1;
    pll_en    = 1'b0;
    scan_en   = 1'b0;
    for (int c = 0; c < 2; c++) begin
      host[c].latency_min = 2;
      host[c].latency_max = 40;
    end
    boot();
    configure_pools(0);
    configure(1, 1, 1, TOGGLE_PREFIX);
    pool_setup(0);
    random_traffic(400, 10);
    wait_idle(3000, "test mode traffic");

    leave_test_mode();
    configure_pools(0);
    configure(1, 1, 1, TOGGLE_PREFIX);
    toggle_enabled = 1;
    for (int i = 0; i < pool_size; i++)
      pool_open[i] = 0;
    random_traffic(300, 10);
    wait_idle(3000, "traffic after test mode");
  endtask

  // Test mode clocks the PLL control registers from scan_clk, so they hold
  // pll_en when test mode ends and the PLL starts to lock at once. After a
  // reference reset the enable has to pass the reset synchronizer first, so
  // the core leaves reset at least two reference cycles later.
  task automatic leave_test_mode();
    real from_exit;
    real from_reset;

    pll_en = 1'b1;
    repeat (4) @(negedge scan_clk);
    #1;
    test_mode = 1'b0;
    #0.1;
    if (tp_rst_n !== 1'b0)
      fail("core reset not asserted when test mode ended with the PLL unlocked");
    wait_release("test mode exit", from_exit);
    check_clock("test mode exit");

    wait_cycles(20);
    @(negedge ref_clk);
    #1;
    ref_rst_n = 1'b0;
    repeat (4) @(negedge ref_clk);
    #1;
    ref_rst_n = 1'b1;
    wait_release("reference reset", from_reset);
    $display("core reset released %0.1f ns after test mode ended and %0.1f ns after a reference reset",
             from_exit, from_reset);
    if (from_exit > from_reset - 2.0 * period_ns)
      fail($sformatf("core reset released %0.1f ns after test mode ended, expected two reference cycles less than the %0.1f ns after a reference reset",
                     from_exit, from_reset));
  endtask

  task automatic wait_release(string what, output real elapsed);
    realtime start;
    start = $realtime;
    while (tp_rst_n !== 1'b1 && $realtime - start < 2000.0)
      #0.5;
    elapsed = $realtime - start;
    if (tp_rst_n !== 1'b1)
      fail($sformatf("%s: core reset still asserted after 2,000 ns", what));
  endtask

  // A memory enable held on shows only while the engine rests, as one access
  // that the memory model sees repeated. Every run therefore ends with a rest
  // longer than the models allow an access to repeat.
  task automatic rest_at_end();
    int waited;
    waited = 0;
    while (quiet_cycles < 150) begin
      wait_cycles(1);
      waited++;
      if (waited > 3000) begin
        fail("the engine did not come to rest at the end of the run");
        return;
      end
    end
  endtask

  // final checks of every run

  task automatic final_checks();
    logic [511:0] want;
    logic [511:0] got;
    int           lines;
    int           wrong;

    model.final_check();
    lines = 0;
    wrong = 0;
    foreach (model.image_log[address]) begin
      want = model.expected_line(address, memory.initial_line(address));
      got  = memory.read(address);
      lines++;
      if (want !== got) begin
        wrong++;
        if (wrong <= 8)
          fail($sformatf("host memory page %010h line %0d differs from the expected image", address[45:6], address[5:0]));
      end
    end
    $display("host memory: %0d lines checked, %0d differ", lines, wrong);
    if (host[0].outstanding_count() + host[1].outstanding_count() != 0)
      fail("host writes still open at the end");
  endtask

  // clocks and run selection

  initial begin
    real half;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));

    // a slice's bench names its own clock, the core clock, which the PLL makes at a tenth of the reference period
    if (period_ns < 5.0)
      period_ns = period_ns * 10.0;
    trace = $test$plusargs("trace");
    rng    = new(seed * 7919 + 17);
    model  = new();
    memory = new();
    host[0] = new(0, memory, seed * 31 + 1);
    host[1] = new(1, memory, seed * 31 + 2);
    $display("run %s seed %0d, reference clock %0.3f ns", test_name, seed, period_ns);

    case (test_name)
      "workload":         watchdog_ns = 20000.0;
      "random":           watchdog_ns = 30000.0;
      "order":            watchdog_ns = 80000.0;
      "ack_backpressure": watchdog_ns = 60000.0;
      "versions":         watchdog_ns = 40000.0;
      "full_set":         watchdog_ns = 60000.0;
      "reset_core":       watchdog_ns = 60000.0;
      "test_mode":        watchdog_ns = 150000.0;
      default:            watchdog_ns = 25000.0;
    endcase
    watchdog_ns = watchdog_ns * period_ns / 10.0;

    half = period_ns / 2.0;
    fork
      forever #(half) ref_clk = ~ref_clk;
      if (test_name == "test_mode")
        forever #5.0 scan_clk = ~scan_clk;
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: run did not end within %0.0f ns", watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":         test_workload();
      "random":           test_random();
      "order":            test_order();
      "ack_backpressure": test_ack_backpressure();
      "slot_reuse":       test_slot_reuse();
      "full_set":         test_full_set();
      "versions":         test_versions();
      "config":           test_config();
      "reset_core":       test_reset(0);
      "reset_ref":        test_reset(1);
      "test_mode":        test_scan_clock();
      default:            fail($sformatf("unknown run %s", test_name));
    endcase

    rest_at_end();
    final_checks();
    finish_run();
  end

endmodule
