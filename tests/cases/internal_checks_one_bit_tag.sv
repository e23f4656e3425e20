// Package with a one-bit transaction tag, so that a tag comes back two transactions later
package phb_pkg;

  // host and line geometry
  localparam int HA_W = 26;
  localparam int LINE_W = 20;
  localparam int WORD_ADDR_W = 24;
  localparam int SECTOR_ADDR_W = 23;
  localparam int TAG_W = 1;

  // crossing FIFO entries
  localparam int CMD_W = 31;
  localparam int WDAT_W = 98;
  localparam int RRET_W = 65;

  // DRAM geometry
  localparam int ROW_W = 13;
  localparam int BANK_W = 3;
  localparam int COL_W = 10;

  // DRAM timing in core cycles
  localparam int T_RCD = 2;
  localparam int T_RP = 2;
  localparam int T_RAS = 4;
  localparam int T_RC = 6;
  localparam int T_RRD = 2;
  localparam int T_FAW = 5;
  localparam int T_CCD = 2;
  localparam int T_RTP = 2;
  localparam int T_RFC = 10;
  localparam int T_XP = 2;
  localparam int T_CKE = 2;
  localparam int T_XS = 256;
  localparam int T_REFI_FAST = 650;
  localparam int T_REFI_SLOW = 325;

  // Write recovery and turnaround in DRAM clocks, DLL-off mode with CL = CWL = 6
  // tWR is 15 ns, three clocks of 6 ns, and tWTR is four clocks at both rates.
  localparam int DRAM_CWL = 6;
  localparam int DRAM_BURST = 4;
  localparam int DRAM_T_WR = 3;
  localparam int DRAM_T_WTR = 4;

  // maintenance operations
  localparam logic [2:0] MAINT_REFRESH = 3'd0;
  localparam logic [2:0] MAINT_PD_ENTER = 3'd1;
  localparam logic [2:0] MAINT_PD_EXIT = 3'd2;
  localparam logic [2:0] MAINT_SR_ENTER = 3'd3;
  localparam logic [2:0] MAINT_SR_EXIT = 3'd4;

endpackage
