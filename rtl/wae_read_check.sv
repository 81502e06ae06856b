module wae_read_check
  import wae_pkg::*;
#(
  localparam int CREDIT_WIDTH = $clog2(STALL_DEPTH + 1)
) (
  input  logic                                    clk,
  input  logic                                    rst_n,

  // transport read-check request
  input  logic                                    rck_req_valid,
  input  logic [CHECK_TAG_LSB+CHECK_TAG_WIDTH-1:0] rck_req_data,
  output logic                                    rck_req_ready,

  // transport grant
  output logic                                    rck_gnt_valid,
  output logic [CHECK_TAG_WIDTH-1:0]              rck_gnt_tag,

  // slice read-check links, page and tag broadcast
  output logic [SLICES-1:0]                       rck_valid,
  output logic [PAGE_WIDTH-1:0]                   rck_page,
  output logic [CHECK_TAG_WIDTH-1:0]              rck_tag,
  input  logic [SLICES-1:0]                       rck_credit,

  // slice grant links
  input  logic [SLICES-1:0]                       gnt_valid,
  input  logic [SLICES-1:0][CHECK_TAG_WIDTH-1:0]  gnt_tag,
  output logic [SLICES-1:0]                       gnt_take,

  // records in the input registers
  input  logic [1:0]                              held_full,
  input  logic [1:0][SLICE_WIDTH-1:0]             held_slice,
  input  logic [1:0]                              held_config,
  input  logic [1:0]                              go,
  input  logic [1:0]                              pass,
  input  logic [SLICES-1:0]                       held_busy_next,

  // records in the slice links
  input  logic [SLICES-1:0]                       link_busy_next,
  input  logic [SLICES-1:0][1:0]                  unsent,
  input  logic [SLICES-1:0]                       last_beat,

  // first host credits after reset
  input  logic [1:0]                              host_credit
);

  logic                                 ready_q;
  logic                                 pending_q;
  logic                                 first_q;
  logic [PAGE_WIDTH-1:0]                page_q;
  logic [CHECK_TAG_WIDTH-1:0]           tag_q;
  logic [SLICE_WIDTH-1:0]               slice_q;
  logic [2:0]                           ahead_count_q;
  logic [1:0]                           ahead_held_q;
  logic [SLICES-1:0]                    valid_q;
  logic [SLICES-1:0][CREDIT_WIDTH-1:0]  credit_q;
  logic [SLICES-1:0]                    credit_return_q;
  logic [1:0]                           host_seen_q;
  logic [SLICE_WIDTH-1:0]               incoming_slice;
  logic [SLICES-1:0]                    credit_open;
  logic                                 accept;
  logic                                 direct;
  logic [2:0]                           ahead_count;
  logic [1:0]                           snapshot_held;
  logic [1:0]                           ahead_held;
  logic                                 finishing;
  logic                                 entering;
  logic                                 release_pending;
  logic                                 pending_next;
  logic [1:0]                           host_seen_next;
  logic [SLICES-1:0]                    valid_next;

  assign incoming_slice = page_slice(rck_req_data[CHECK_PAGE_LSB +: PAGE_WIDTH]);
  assign accept = rck_req_valid && ready_q;

  // a credit leaves the counter one cycle after its send, which keeps the
  // counter off the paths from the request port
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_credit_open
    assign credit_open[slice] = (credit_q[slice] > CREDIT_WIDTH'(valid_q[slice])) || credit_return_q[slice];
  end

  // sent at once when no record of the slice is in the top in the next cycle,
  // but for one whose beat 3 is at the pins then
  assign direct = accept && !held_busy_next[incoming_slice] && !link_busy_next[incoming_slice] && credit_open[incoming_slice];

  // otherwise the request counts the records of its slice ahead of it from
  // its first held cycle, and each beat 3 of the slice removes one, since
  // records leave a slice link in the order they entered
  for (genvar stream = 0; stream < 2; stream++) begin : g_snapshot
    assign snapshot_held[stream] = held_full[stream] && !held_config[stream] && (held_slice[stream] == slice_q);
  end

  assign ahead_count = first_q ? 3'(unsent[slice_q]) : ahead_count_q;
  assign ahead_held = first_q ? snapshot_held : ahead_held_q;
  // a beat 3 seen with no record left ahead belongs to a record accepted
  // after the request, which the count must not take
  assign finishing = last_beat[slice_q] && (ahead_count != '0);
  assign entering = |(ahead_held & pass);

  // the last record ahead may load its beat 3 at the same edge, since the
  // slice orders the two record first
  assign release_pending = pending_q && (ahead_count == 3'(finishing)) && (ahead_held == '0) && credit_open[slice_q];

  assign pending_next = (pending_q && !release_pending) || (accept && !direct);

  always_comb begin
    valid_next = '0;
    if (direct) begin
      valid_next[incoming_slice] = 1'b1;
    end
    if (release_pending) begin
      valid_next[slice_q] = 1'b1;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (accept) begin
      page_q <= rck_req_data[CHECK_PAGE_LSB +: PAGE_WIDTH];
      tag_q <= rck_req_data[CHECK_TAG_LSB +: CHECK_TAG_WIDTH];
      slice_q <= incoming_slice;
    end
    ahead_count_q <= ahead_count - 3'(finishing) + 3'(entering);
    ahead_held_q <= ahead_held & ~go;
  end

  // after reset read checks wait for a credit from both host channels, since
  // the bridge sends its first credit only when every earlier write is done
  assign host_seen_next = host_seen_q | host_credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      pending_q <= 1'b0;
      first_q <= 1'b0;
      valid_q <= '0;
      credit_return_q <= '0;
      host_seen_q <= '0;
    end else begin
      ready_q <= (&host_seen_next) && !pending_next;
      pending_q <= pending_next;
      first_q <= accept && !direct;
      valid_q <= valid_next;
      credit_return_q <= rck_credit;
      host_seen_q <= host_seen_next;
    end
  end

  // read-check credits, returned by each slice after its reset sweep
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      for (int slice = 0; slice < SLICES; slice++) begin
        credit_q[slice] <= credit_q[slice] - CREDIT_WIDTH'(valid_q[slice]) + CREDIT_WIDTH'(credit_return_q[slice]);
      end
    end
  end

  assign rck_req_ready = ready_q && rst_n;
  assign rck_valid = valid_q;
  assign rck_page = page_q;
  assign rck_tag = tag_q;

  // grant return
  wae_grant_merge u_grant_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .gnt_valid     (gnt_valid),
    .gnt_tag       (gnt_tag),
    .gnt_take      (gnt_take),
    .rck_gnt_valid (rck_gnt_valid),
    .rck_gnt_tag   (rck_gnt_tag)
  );

endmodule
