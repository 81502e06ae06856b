module wae_gather
  import wae_pkg::*;
#(
  parameter logic [3:0][SLICE_WIDTH-1:0] SLICE_ID = '0
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_en,

  // host links of the four slices of the channel
  input  logic [3:0]                          hwr_valid,
  input  logic [3:0]                          hwr_first,
  input  logic [3:0][BEAT_DATA_WIDTH-1:0]     hwr_data,
  input  logic [3:0][BEAT_MASK_WIDTH-1:0]     hwr_mask,
  input  logic [3:0][SIDE_WIDTH-1:0]          hwr_side,
  output logic [3:0]                          hwr_start,

  // completions to the slices
  output logic [3:0]                          cpl_valid,
  output logic [SLOT_WIDTH-1:0]               cpl_slot,

  // host write channel
  output logic                                wr_valid,
  output logic [HOST_ADDR_WIDTH-1:0]          wr_addr,
  output logic [REC_DATA_WIDTH-1:0]           wr_data,
  output logic [REC_MASK_WIDTH-1:0]           wr_mask,
  output logic [HOST_TAG_WIDTH-1:0]           wr_tag,
  input  logic                                wr_credit,
  input  logic                                host_cpl_valid,
  input  logic [HOST_TAG_WIDTH-1:0]           host_cpl_tag,

  // a host credit arrived, for the read-check path
  output logic                                credit_seen
);

  logic [1:0]                            phase_q;
  logic [1:0]                            offer_q;
  logic [7:0]                            credit_q;
  logic [3:0]                            first_select_q;
  logic                                  credit_return_q;
  logic [3:0]                            start_q;
  logic [4:0]                            started_q;
  logic [2:0]                            answered_q;
  logic                                  wr_valid_q;
  logic [3:0]                            cpl_valid_q;
  logic [SLOT_WIDTH-1:0]                 cpl_slot_q;
  logic [3:0][2:0][BEAT_DATA_WIDTH-1:0]  capture_data;
  logic [3:0][2:0][BEAT_MASK_WIDTH-1:0]  capture_mask;
  logic [3:0][2:0][SIDE_WIDTH-1:0]       capture_side;
  logic [HOST_ADDR_WIDTH-1:6]            address_q;
  logic [1:0]                            first_slice;
  logic [1:0]                            second_slice;
  logic [1:0]                            third_slice;
  logic                                  issue;
  logic                                  due;
  logic                                  seen;
  logic                                  release_credit;
  logic [7:0]                            credit_kept;
  logic [7:0]                            credit_back;
  logic                                  output_clock;
  logic [2:0][BEAT_DATA_WIDTH-1:0]       line_data;
  logic [2:0][BEAT_MASK_WIDTH-1:0]       line_mask;
  logic [2:0][SIDE_WIDTH-1:0]            line_side;
  logic [BEAT_DATA_WIDTH-1:0]            last_data;
  logic [BEAT_MASK_WIDTH-1:0]            last_mask;

  // start slots rotate over the four slices, one a cycle, and a slice answers
  // with beat 0 five cycles after the decision here, so the slices one, two
  // and three places behind the start slot show beats 0, 1 and 2 and the
  // slice of the start slot shows beat 3
  assign first_slice = phase_q + 2'd3;
  assign second_slice = phase_q + 2'd2;
  assign third_slice = phase_q + 2'd1;

  // start against a reserved host credit, offered to the slices in turn: a
  // credit waits for the slot of the slice after the last one offered, since
  // a few credits that keep the slot rhythm would otherwise visit the same
  // slices for good and leave the others without a start
  assign issue = ((credit_q != '0) || credit_return_q) && (phase_q == offer_q);

  // beat 0 due from the slice started five cycles ago, picked by a one-hot
  // copy of the slot so that the pins reach the counter through few gates
  assign due = started_q[4];
  assign seen = |(hwr_valid & hwr_first & first_select_q);
  assign release_credit = due && !seen;
  assign credit_kept = credit_q + 8'(credit_return_q) - 8'(issue);
  assign credit_back = credit_kept + 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q <= '0;
      offer_q <= '0;
      first_select_q <= 4'b1000;
      credit_q <= '0;
      credit_return_q <= 1'b0;
      start_q <= '0;
      started_q <= '0;
      answered_q <= '0;
    end else begin
      phase_q <= phase_q + 2'd1;
      offer_q <= offer_q + 2'(issue);
      first_select_q <= {first_select_q[2:0], first_select_q[3]};
      credit_q <= release_credit ? credit_back : credit_kept;
      credit_return_q <= wr_credit;
      start_q <= issue ? (4'b0001 << phase_q) : 4'b0000;
      started_q <= {started_q[3:0], issue};
      answered_q <= {answered_q[1:0], due && seen};
    end
  end

  assign hwr_start = start_q;
  assign credit_seen = credit_return_q;

  // beats 0 to 2 of each slice, straight from its link
  for (genvar slice = 0; slice < 4; slice++) begin : g_slice
    logic [2:0] capture_enable;

    assign capture_enable[0] = due && (first_slice == 2'(slice));
    assign capture_enable[1] = answered_q[0] && (second_slice == 2'(slice));
    assign capture_enable[2] = answered_q[1] && (third_slice == 2'(slice));

    // beat 2 keeps only the line and page [39:32] of its side word
    for (genvar beat = 0; beat < 3; beat++) begin : g_beat
      localparam int SIDE_BITS = (beat == 2) ? LINE_WIDTH + 8 : SIDE_WIDTH;

      logic                       capture_clock;
      logic [BEAT_DATA_WIDTH-1:0] data_q;
      logic [BEAT_MASK_WIDTH-1:0] mask_q;
      logic [SIDE_BITS-1:0]       side_q;
      logic [SIDE_BITS-1:0]       side;

      if (beat == 2) begin : g_line
        assign side = {hwr_side[slice][15:10], hwr_side[slice][7:0]};
      end else begin : g_page
        assign side = hwr_side[slice];
      end

      wae_icg u_capture_gate (
        .clk       (clk),
        .enable    (capture_enable[beat]),
        .scan_en   (scan_en),
        .gated_clk (capture_clock)
      );

      always_ff @(posedge capture_clock) begin
        data_q <= hwr_data[slice];
        mask_q <= hwr_mask[slice];
        side_q <= side;
      end

      assign capture_data[slice][beat] = data_q;
      assign capture_mask[slice][beat] = mask_q;
      assign capture_side[slice][beat] = SIDE_WIDTH'(side_q);
    end
  end

  // beat 3 through the slice select into the output register
  assign line_data = capture_data[phase_q];
  assign line_mask = capture_mask[phase_q];
  assign line_side = capture_side[phase_q];
  assign last_data = hwr_data[phase_q];
  assign last_mask = hwr_mask[phase_q];

  wae_icg u_output_gate (
    .clk       (clk),
    .enable    (answered_q[2]),
    .scan_en   (scan_en),
    .gated_clk (output_clock)
  );

  // address {page, line, 6'b0} from the side words of beats 0 to 2, tag from beat 3
  always_ff @(posedge output_clock) begin
    wr_data <= {last_data, line_data[2], line_data[1], line_data[0]};
    wr_mask <= {last_mask, line_mask[2], line_mask[1], line_mask[0]};
    address_q <= {line_side[2][7:0], line_side[1], line_side[0], line_side[2][13:8]};
    wr_tag <= {SLICE_ID[phase_q], hwr_side[phase_q][SLOT_WIDTH-1:0]};
  end

  assign wr_addr = {address_q, 6'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wr_valid_q <= 1'b0;
    end else begin
      wr_valid_q <= answered_q[2];
    end
  end

  assign wr_valid = wr_valid_q && rst_n;

  // completions, decoded to the slice of their tag on the way in
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_valid_q <= '0;
    end else begin
      for (int slice = 0; slice < 4; slice++) begin
        cpl_valid_q[slice] <= host_cpl_valid && (host_cpl_tag[SLOT_WIDTH +: SLICE_WIDTH] == SLICE_ID[slice]);
      end
    end
  end

  always_ff @(posedge clk) begin
    cpl_slot_q <= host_cpl_tag[SLOT_WIDTH-1:0];
  end

  assign cpl_valid = cpl_valid_q;
  assign cpl_slot = cpl_slot_q;

endmodule
