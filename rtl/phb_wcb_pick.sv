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

  // Binary tree over pairs, so the depth grows with the log of WIDTH (a power of two).
  function automatic logic [INDEX_W-1:0] lowest(input logic [WIDTH-1:0] bits);
    logic [WIDTH-1:0] node_found;
    logic [WIDTH-1:0][INDEX_W-1:0] node_index;
    node_found = bits;
    node_index = '0;
    for (int level = 0; level < INDEX_W; level++) begin
      for (int n = 0; n < (WIDTH >> (level + 1)); n++) begin
        if (node_found[2 * n]) begin
          node_index[n] = node_index[2 * n];
        end else begin
          node_index[n] = node_index[2 * n + 1] | INDEX_W'(1 << level);
        end
        node_found[n] = node_found[2 * n] | node_found[2 * n + 1];
      end
    end
    lowest = node_index[0];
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
