// Round-robin pick: lowest request at or above start, else lowest overall
module phb_wcb_pick #(
  parameter int WIDTH = 32,
  localparam int INDEX_W = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]   request,
  input  logic [INDEX_W-1:0] start,
  output logic               found,
  output logic [INDEX_W-1:0] index
);

  logic [WIDTH-1:0] upper;
  logic [INDEX_W-1:0] upper_index;
  logic [INDEX_W-1:0] any_index;

  function automatic logic [INDEX_W-1:0] lowest(input logic [WIDTH-1:0] bits);
    lowest = '0;
    for (int i = WIDTH - 1; i >= 0; i--) begin
      if (bits[i]) begin
        lowest = INDEX_W'(i);
      end
    end
  endfunction

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      upper[i] = request[i] && (INDEX_W'(i) >= start);
    end
  end

  assign upper_index = lowest(upper);
  assign any_index = lowest(request);
  assign found = |request;
  assign index = (|upper) ? upper_index : any_index;

endmodule
