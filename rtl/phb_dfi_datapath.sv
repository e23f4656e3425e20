// DFI 1:2 datapath between the scheduler and the PHY.
// Every DFI output is driven by a flop here with nothing after it, because the output budget leaves only
// clock-to-output and wire. Commands go out on phase 0 in the cycle after the scheduler decides them, write data
// and read enables follow two and three cycles later, and returned read data is registered on entry and handed to
// the prefetch buffer as fill words, indexed from a small queue of the reads in flight.
module phb_dfi_datapath
  import phb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // command from the scheduler
  input  logic               cmd_valid,
  input  logic               cmd_ras_n,
  input  logic               cmd_cas_n,
  input  logic               cmd_we_n,
  input  logic [BANK_W-1:0]  cmd_bank,
  input  logic [ROW_W-1:0]   cmd_address,
  input  logic               cmd_cke,
  input  logic               cmd_read,
  input  logic               cmd_write,
  input  logic [2:0]         cmd_sector,
  input  logic               cmd_last,
  input  logic [127:0]       cmd_wrdata,
  input  logic [15:0]        cmd_wrbe,
  output logic               datapath_busy,

  // fill words to the prefetch buffer
  output logic               fill_wvalid,
  output logic [3:0]         fill_wword,
  output logic [63:0]        fill_wdata,
  output logic               fill_wlast,

  // DFI
  output logic [ROW_W-1:0]   dfi_address_p0,
  output logic [ROW_W-1:0]   dfi_address_p1,
  output logic [BANK_W-1:0]  dfi_bank_p0,
  output logic [BANK_W-1:0]  dfi_bank_p1,
  output logic               dfi_ras_n_p0,
  output logic               dfi_ras_n_p1,
  output logic               dfi_cas_n_p0,
  output logic               dfi_cas_n_p1,
  output logic               dfi_we_n_p0,
  output logic               dfi_we_n_p1,
  output logic               dfi_cs_n_p0,
  output logic               dfi_cs_n_p1,
  output logic               dfi_cke_p0,
  output logic               dfi_cke_p1,
  output logic               dfi_odt_p0,
  output logic               dfi_odt_p1,
  output logic               dfi_reset_n_p0,
  output logic               dfi_reset_n_p1,
  output logic               dfi_wrdata_en_p0,
  output logic               dfi_wrdata_en_p1,
  output logic [31:0]        dfi_wrdata_p0,
  output logic [31:0]        dfi_wrdata_p1,
  output logic [3:0]         dfi_wrdata_mask_p0,
  output logic [3:0]         dfi_wrdata_mask_p1,
  output logic               dfi_rddata_en_p0,
  output logic               dfi_rddata_en_p1,
  input  logic [31:0]        dfi_rddata_p0,
  input  logic [31:0]        dfi_rddata_p1,
  input  logic               dfi_rddata_valid_p0,
  input  logic               dfi_rddata_valid_p1
);

  localparam int READS_IN_FLIGHT = 8;

  // output registers
  logic [ROW_W-1:0]   address_q;
  logic [BANK_W-1:0]  bank_q;
  logic               ras_n_q;
  logic               cas_n_q;
  logic               we_n_q;
  logic               cs_n_q;
  logic               cke_q;
  logic               odt_q;
  logic               reset_n_q;
  logic               wrdata_en_q;
  logic [63:0]        wrdata_q;
  logic [7:0]         wrmask_q;
  logic               rddata_en_q;

  // write and read enable timing
  logic [2:0]         write_stage;
  logic [2:0]         read_stage;
  logic [1:0]         odt_count;
  logic [127:0]       write_data;
  logic [15:0]        write_mask;
  logic [63:0]        odd_data;
  logic [7:0]         odd_mask;

  // read capture
  logic [63:0]        rddata_q;
  logic               rdvalid_p0_q;
  logic               rdvalid_p1_q;
  logic [2:0]         read_sector [READS_IN_FLIGHT];
  logic               read_last [READS_IN_FLIGHT];
  logic [3:0]         read_push_ptr;
  logic [3:0]         read_pop_ptr;
  logic               read_half;
  logic               reads_pending;

  // command phase
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
      bank_q <= '0;
      ras_n_q <= 1'b1;
      cas_n_q <= 1'b1;
      we_n_q <= 1'b1;
      cs_n_q <= 1'b1;
      cke_q <= 1'b0;
      reset_n_q <= 1'b0;
    end else begin
      if (cmd_valid) begin
        address_q <= cmd_address;
        bank_q <= cmd_bank;
      end
      ras_n_q <= cmd_ras_n;
      cas_n_q <= cmd_cas_n;
      we_n_q <= cmd_we_n;
      cs_n_q <= !cmd_valid;
      cke_q <= cmd_cke;
      reset_n_q <= 1'b1;
    end
  end

  // Write data is held twice: the whole sector from WR until the even word leaves, then the odd word alone,
  // so that a WR two cycles later can reload the sector register.
  always_ff @(posedge clk) begin
    if (cmd_write) begin
      write_data <= cmd_wrdata;
      write_mask <= ~cmd_wrbe;
    end
    if (write_stage[1]) begin
      odd_data <= write_data[127:64];
      odd_mask <= write_mask[15:8];
    end
  end

  // enables and data phases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_stage <= '0;
      read_stage <= '0;
      odt_q <= 1'b0;
      odt_count <= '0;
      wrdata_en_q <= 1'b0;
      wrdata_q <= '0;
      wrmask_q <= '0;
      rddata_en_q <= 1'b0;
    end else begin
      write_stage <= {write_stage[1:0], cmd_write};
      read_stage <= {read_stage[1:0], cmd_read};

      if (cmd_write) begin
        odt_q <= 1'b1;
        odt_count <= 2'd3;
      end else if (odt_count != 0) begin
        odt_q <= 1'b1;
        odt_count <= odt_count - 1'b1;
      end else begin
        odt_q <= 1'b0;
      end

      wrdata_en_q <= write_stage[1] || write_stage[2];
      if (write_stage[1]) begin
        wrdata_q <= write_data[63:0];
        wrmask_q <= write_mask[7:0];
      end else if (write_stage[2]) begin
        wrdata_q <= odd_data;
        wrmask_q <= odd_mask;
      end

      rddata_en_q <= read_stage[1] || read_stage[2];
    end
  end

  // read data entry registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rddata_q <= '0;
      rdvalid_p0_q <= 1'b0;
      rdvalid_p1_q <= 1'b0;
    end else begin
      rddata_q <= {dfi_rddata_p1, dfi_rddata_p0};
      rdvalid_p0_q <= dfi_rddata_valid_p0;
      rdvalid_p1_q <= dfi_rddata_valid_p1;
    end
  end

  // reads in flight, oldest first
  always_ff @(posedge clk) begin
    if (cmd_read) begin
      read_sector[read_push_ptr[2:0]] <= cmd_sector;
      read_last[read_push_ptr[2:0]] <= cmd_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_push_ptr <= '0;
      read_pop_ptr <= '0;
      read_half <= 1'b0;
    end else begin
      if (cmd_read) begin
        read_push_ptr <= read_push_ptr + 1'b1;
      end
      if (rdvalid_p0_q) begin
        read_half <= !read_half;
        if (read_half) begin
          read_pop_ptr <= read_pop_ptr + 1'b1;
        end
      end
    end
  end

  assign reads_pending = (read_push_ptr != read_pop_ptr);

  // fill words
  assign fill_wvalid = rdvalid_p0_q;
  assign fill_wdata = rddata_q;
  assign fill_wword = {read_sector[read_pop_ptr[2:0]], read_half};
  assign fill_wlast = read_last[read_pop_ptr[2:0]] && read_half;

  assign datapath_busy = !cs_n_q || odt_q || (odt_count != 0) || wrdata_en_q || rddata_en_q || (write_stage != 0) || (read_stage != 0) || reads_pending || rdvalid_p0_q || !reset_n_q;

  // DFI outputs, phase 1 carries no command
  assign dfi_address_p0 = address_q;
  assign dfi_address_p1 = '0;
  assign dfi_bank_p0 = bank_q;
  assign dfi_bank_p1 = '0;
  assign dfi_ras_n_p0 = ras_n_q;
  assign dfi_ras_n_p1 = 1'b1;
  assign dfi_cas_n_p0 = cas_n_q;
  assign dfi_cas_n_p1 = 1'b1;
  assign dfi_we_n_p0 = we_n_q;
  assign dfi_we_n_p1 = 1'b1;
  assign dfi_cs_n_p0 = cs_n_q;
  assign dfi_cs_n_p1 = 1'b1;
  assign dfi_cke_p0 = cke_q;
  assign dfi_cke_p1 = cke_q;
  assign dfi_odt_p0 = odt_q;
  assign dfi_odt_p1 = odt_q;
  assign dfi_reset_n_p0 = reset_n_q;
  assign dfi_reset_n_p1 = reset_n_q;
  assign dfi_wrdata_en_p0 = wrdata_en_q;
  assign dfi_wrdata_en_p1 = wrdata_en_q;
  assign dfi_wrdata_p0 = wrdata_q[31:0];
  assign dfi_wrdata_p1 = wrdata_q[63:32];
  assign dfi_wrdata_mask_p0 = wrmask_q[3:0];
  assign dfi_wrdata_mask_p1 = wrmask_q[7:4];
  assign dfi_rddata_en_p0 = rddata_en_q;
  assign dfi_rddata_en_p1 = rddata_en_q;

  // The PHY returns both phases together, and only for reads that were issued
  assert property (@(posedge clk) disable iff (!rst_n) (rdvalid_p0_q == rdvalid_p1_q) && (!rdvalid_p0_q || reads_pending));

endmodule
