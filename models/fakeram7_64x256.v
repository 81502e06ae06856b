module fakeram7_64x256 (
  input              clk,
  input              ce_in,
  input              we_in,
  input      [5:0]   addr_in,
  input      [255:0] wd_in,
  output reg [255:0] rd_out
);

  reg [255:0] mem [0:63];

  // An enable held on repeats one access in every cycle. More than
  // ACCESS_LIMIT cycles in a row of one access at one word are reported,
  // taking the shortest time seen between two accesses as the cycle.
  localparam ACCESS_LIMIT = 100;

  reg [5:0] last_address;
  reg       last_write;
  realtime  last_time = 0;
  realtime  cycle_time = 0;
  realtime  gap;
  integer   repeats = 0;

  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        mem[addr_in] <= wd_in;
      else
        rd_out <= mem[addr_in];
    end
    if (ce_in === 1'b1) begin
      gap = $realtime - last_time;
      if (gap > 0 && (cycle_time == 0 || gap < cycle_time))
        cycle_time = gap;
      repeats = (we_in === last_write && addr_in === last_address && gap < 1.5 * cycle_time) ? repeats + 1 : 1;
      last_write = we_in;
      last_address = addr_in;
      last_time = $realtime;
      if (repeats == ACCESS_LIMIT + 1)
        $error("%m: word %0d accessed in %0d cycles in a row", addr_in, repeats);
    end
  end

endmodule
