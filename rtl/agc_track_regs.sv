// ============================================================================
// agc_track_regs.sv  Settings bank of one partition's four tracks
// ============================================================================

module agc_track_regs (
  input  logic         clk,
  input  logic         sync_rst_n,
  input  logic         test_enable,

  input  logic         write_en,
  input  logic [1:0]   write_track,
  input  logic [1:0]   write_reg,
  input  logic [31:0]  write_data,
  input  logic [3:0]   write_strb,

  input  logic [1:0]   read_track,
  input  logic [1:0]   read_reg,
  output logic [31:0]  read_data,

  output logic [79:0]  cfg_ctrl,
  output logic [111:0] cfg_gain,
  output logic [123:0] cfg_level,
  output logic [127:0] cfg_ta
);

  // --------------------------------------------------------------------------
  // Register indices and reset values
  // --------------------------------------------------------------------------

  localparam logic [1:0]  REG_CTRL  = 2'd0;
  localparam logic [1:0]  REG_GAIN  = 2'd1;
  localparam logic [1:0]  REG_LEVEL = 2'd2;
  localparam logic [1:0]  REG_TA    = 2'd3;

  localparam logic [31:0] RESET_CTRL  = 32'h0004_8467;
  localparam logic [31:0] RESET_GAIN  = 32'h0000_0400;
  localparam logic [31:0] RESET_LEVEL = 32'h0800_1000;
  localparam logic [31:0] RESET_TA    = 32'h0010_047F;

  // Writable bits, the others read 0
  localparam logic [31:0] MASK_CTRL  = 32'h000F_FFFF;
  localparam logic [31:0] MASK_GAIN  = 32'h0FFF_0FFF;
  localparam logic [31:0] MASK_LEVEL = 32'h7FFF_7FFF;
  localparam logic [31:0] MASK_TA    = 32'h00FF_FFFF;

  logic [31:0] strobe_mask;
  logic [31:0] bank [4][4];
  logic [31:0] bank_mask [4];
  logic [31:0] bank_reset [4];

  assign bank_mask[REG_CTRL]   = MASK_CTRL;
  assign bank_mask[REG_GAIN]   = MASK_GAIN;
  assign bank_mask[REG_LEVEL]  = MASK_LEVEL;
  assign bank_mask[REG_TA]     = MASK_TA;

  assign bank_reset[REG_CTRL]  = RESET_CTRL;
  assign bank_reset[REG_GAIN]  = RESET_GAIN;
  assign bank_reset[REG_LEVEL] = RESET_LEVEL;
  assign bank_reset[REG_TA]    = RESET_TA;

  assign strobe_mask = {{8{write_strb[3]}}, {8{write_strb[2]}}, {8{write_strb[1]}}, {8{write_strb[0]}}};

  // --------------------------------------------------------------------------
  // Registers, one clock gate each
  // --------------------------------------------------------------------------

  // Every register launches into clk_core logic, so it is reset only
  // synchronously and changes on clk_cfg edges alone. The gate is opened
  // during reset so that the reset value is loaded.
  for (genvar track = 0; track < 4; track++) begin : g_track
    for (genvar index = 0; index < 4; index++) begin : g_reg

      logic        selected;
      logic        reg_clk;
      logic [31:0] merged;
      logic [31:0] value;

      assign selected = write_en && (write_track == track) && (write_reg == index);
      assign merged   = ((write_data & strobe_mask) | (value & ~strobe_mask)) & bank_mask[index];

      clock_gate u_gate (
        .clk         (clk),
        .enable      (selected || !sync_rst_n),
        .test_enable (test_enable),
        .gclk        (reg_clk)
      );

      always_ff @(posedge reg_clk) begin
        if (!sync_rst_n)
          value <= bank_reset[index];
        else
          value <= merged;
      end

      assign bank[track][index] = value;

    end

    // Settings buses of the partition
    assign cfg_ctrl[20*track +: 20]  = bank[track][REG_CTRL][19:0];
    assign cfg_gain[28*track +: 28]  = bank[track][REG_GAIN][27:0];
    assign cfg_level[31*track +: 31] = bank[track][REG_LEVEL][30:0];
    assign cfg_ta[32*track +: 32]    = bank[track][REG_TA];
  end

  // --------------------------------------------------------------------------
  // Readback
  // --------------------------------------------------------------------------

  assign read_data = bank[read_track][read_reg];

endmodule
