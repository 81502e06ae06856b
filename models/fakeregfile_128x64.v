module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // An enable held on repeats one access in every cycle. More than
  // ACCESS_LIMIT cycles in a row of one access at one word are reported,
  // taking the shortest time seen between two accesses as the cycle.
  localparam ACCESS_LIMIT = 100;

  reg [6:0] last_address;
  reg       last_write;
  realtime  last_time = 0;
  realtime  cycle_time = 0;
  realtime  gap;
  integer   repeats = 0;

  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
    if (ren_in === 1'b1) begin
      gap = $realtime - last_time;
      if (gap > 0 && (cycle_time == 0 || gap < cycle_time))
        cycle_time = gap;
      repeats = (1'b0 === last_write && raddr_in === last_address && gap < 1.5 * cycle_time) ? repeats + 1 : 1;
      last_write = 1'b0;
      last_address = raddr_in;
      last_time = $realtime;
      if (repeats == ACCESS_LIMIT + 1)
        $error("%m: word %0d read in %0d cycles in a row", raddr_in, repeats);
    end
  end

  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    if (wen_in === 1'b1) begin
      gap = $realtime - last_time;
      if (gap > 0 && (cycle_time == 0 || gap < cycle_time))
        cycle_time = gap;
      repeats = (1'b1 === last_write && waddr_in === last_address && gap < 1.5 * cycle_time) ? repeats + 1 : 1;
      last_write = 1'b1;
      last_address = waddr_in;
      last_time = $realtime;
      if (repeats == ACCESS_LIMIT + 1)
        $error("%m: word %0d written in %0d cycles in a row", waddr_in, repeats);
    end
  end

endmodule
