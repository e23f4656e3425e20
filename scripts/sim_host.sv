// HyperBus host for the script benches: drives at falling edges, watches the strobe at falling edges
`timescale 1ns/1ps
module phb_sim_host (
  input  logic        hb_ck,
  output logic        hb_cs_n,
  output logic [15:0] hb_dq_in,
  output logic [1:0]  hb_rwds_in,
  input  logic [15:0] hb_dq_out,
  input  logic [1:0]  hb_rwds_out
);

  localparam int FIRST_DATA_CYCLE = 14;

  int transactions = 0;
  int words_read = 0;
  int words_written = 0;
  int empty_reads = 0;

  initial begin
    hb_cs_n = 1'b1;
    hb_dq_in = 16'h0000;
    hb_rwds_in = 2'b00;
  end

  // CA word: [47] read, [46] register space, [45] linear, HA[25:3] in [38:16], HA[2:0] in [2:0]
  function automatic logic [47:0] command_address(bit read, bit register, bit linear, logic [31:0] address);
    logic [47:0] ca;
    ca = '0;
    ca[47] = read;
    ca[46] = register;
    ca[45] = linear;
    ca[44:16] = address[31:3];
    ca[2:0] = address[2:0];
    return ca;
  endfunction

  // Leaves the bus in the cycle before edge 0's successor, so the caller's next step drives edge 1
  task automatic send_command(bit read, bit register, bit linear, logic [31:0] address);
    logic [47:0] ca;
    ca = command_address(read, register, linear, address);
    @(negedge hb_ck);
    hb_cs_n = 1'b0;
    hb_dq_in = ca[47:32];
    @(negedge hb_ck);
    hb_dq_in = ca[31:16];
    @(negedge hb_ck);
    hb_dq_in = ca[15:0];
    @(negedge hb_ck);
    transactions++;
  endtask

  task automatic finish_transaction();
    hb_cs_n = 1'b1;
    hb_dq_in = 16'h0000;
    hb_rwds_in = 2'b00;
    repeat (2) @(negedge hb_ck);
  endtask

  // Reads until count words have come or timeout cycles have passed; first holds the first word
  task automatic read(bit register, bit linear, logic [31:0] address, int count, int timeout,
                      output int seen, output logic [15:0] first);
    int cycle;
    seen = 0;
    first = 16'hxxxx;
    send_command(1'b1, register, linear, address);
    cycle = 0;
    while (seen < count && cycle < timeout) begin
      if (cycle >= FIRST_DATA_CYCLE && hb_rwds_out == 2'b10) begin
        if (seen == 0)
          first = hb_dq_out;
        seen++;
      end
      cycle++;
      @(negedge hb_ck);
    end
    words_read += seen;
    if (seen == 0)
      empty_reads++;
    finish_transaction();
  endtask

  task automatic write(bit linear, logic [25:0] address, int count);
    send_command(1'b0, 1'b0, linear, {6'd0, address});
    for (int cycle = 0; cycle < FIRST_DATA_CYCLE - 1 + count; cycle++) begin
      if (cycle >= FIRST_DATA_CYCLE - 1) begin
        hb_dq_in = 16'($urandom);
        hb_rwds_in = 2'($urandom_range(2));
      end
      @(negedge hb_ck);
    end
    words_written += count;
    finish_transaction();
  endtask

  task automatic read_register(logic [31:0] address, output logic [15:0] value, output bit answered);
    int seen;
    read(1'b1, 1'b0, address, 1, 40, seen, value);
    answered = seen > 0;
  endtask

endmodule
