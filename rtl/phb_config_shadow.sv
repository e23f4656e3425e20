// Core copy of the ring configuration, fetched after core reset and after each ring update
module phb_config_shadow (
  input  logic       core_clk,
  input  logic       core_rst_n,
  input  logic       config_put,
  input  logic       config_pending,
  input  logic [2:0] config_hold,
  output logic       config_get,
  output logic       config_valid,
  output logic       config_rate_slow,
  output logic       pd_enable,
  output logic       prefetch_enable
);

  logic put_sync;
  logic pending_sync;

  phb_sync2 u_put_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(config_put),
    .q(put_sync)
  );

  phb_sync2 u_pending_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .d(config_pending),
    .q(pending_sync)
  );

  // four-phase fetch
  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      config_get <= 1'b0;
      config_valid <= 1'b0;
      config_rate_slow <= 1'b0;
      pd_enable <= 1'b1;
      prefetch_enable <= 1'b1;
    end else if (config_get) begin
      if (put_sync) begin
        config_get <= 1'b0;
        config_valid <= 1'b1;
        config_rate_slow <= config_hold[0];
        pd_enable <= config_hold[1];
        prefetch_enable <= config_hold[2];
      end
    end else if (!put_sync && (!config_valid || pending_sync)) begin
      config_get <= 1'b1;
    end
  end

endmodule
