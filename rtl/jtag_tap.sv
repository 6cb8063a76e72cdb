// ============================================================================
// jtag_tap.sv  IEEE 1149.1 test access port for memory BIST
// ============================================================================

module jtag_tap #(
  parameter logic [31:0] IDCODE_VALUE = 32'h0A6C_0001
) (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        run,
  input  logic        done,
  input  logic [17:0] fail
);

  // --------------------------------------------------------------------------
  // Controller
  // --------------------------------------------------------------------------

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'd1;
  localparam logic [3:0] SELECT_DR        = 4'd2;
  localparam logic [3:0] CAPTURE_DR       = 4'd3;
  localparam logic [3:0] SHIFT_DR         = 4'd4;
  localparam logic [3:0] EXIT1_DR         = 4'd5;
  localparam logic [3:0] PAUSE_DR         = 4'd6;
  localparam logic [3:0] EXIT2_DR         = 4'd7;
  localparam logic [3:0] UPDATE_DR        = 4'd8;
  localparam logic [3:0] SELECT_IR        = 4'd9;
  localparam logic [3:0] CAPTURE_IR       = 4'd10;
  localparam logic [3:0] SHIFT_IR         = 4'd11;
  localparam logic [3:0] EXIT1_IR         = 4'd12;
  localparam logic [3:0] PAUSE_IR         = 4'd13;
  localparam logic [3:0] EXIT2_IR         = 4'd14;
  localparam logic [3:0] UPDATE_IR        = 4'd15;

  logic [3:0] state;
  logic [3:0] next_state;

  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR        : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR         : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR         : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR        : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR         : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR        : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR         : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR         : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR        : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR         : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR        : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR        : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      state <= TEST_LOGIC_RESET;
    else
      state <= next_state;
  end

  // --------------------------------------------------------------------------
  // Instruction register
  // --------------------------------------------------------------------------

  localparam logic [3:0] IR_IDCODE       = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  logic [3:0] ir_shift;
  logic [3:0] instruction;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n)
      ir_shift <= 4'b0001;
    else if (state == CAPTURE_IR)
      ir_shift <= 4'b0001;
    else if (state == SHIFT_IR)
      ir_shift <= {tdi, ir_shift[3:1]};
  end

  // As IEEE 1149.1 has it, the instruction changes on the falling edge of
  // TCK in Update-IR and Test-Logic-Reset, so it holds while TCK stops low
  // in either state.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n)
      instruction <= IR_IDCODE;
    else if (state == TEST_LOGIC_RESET)
      instruction <= IR_IDCODE;
    else if (state == UPDATE_IR)
      instruction <= ir_shift;
  end

  // --------------------------------------------------------------------------
  // Done synchronizer and fail flags
  // --------------------------------------------------------------------------

  // The flags are taken only on the rise of the synchronized done, when
  // mbist_ctrl and the collars hold them steady: at the falling edge of TCK
  // after the rising edge at which done_sync rises. done_before rises at the
  // same falling edge and is the done bit that MBIST_STATUS shows, so every
  // capture reads done and the flags of one moment. The flags are cleared at
  // the falling edge in Update-DR at which the run bit rises.
  logic        done_sync;
  logic        done_before;
  logic [17:0] fail_held;
  logic        run_set;

  sync_2ff u_done_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (done),
    .q     (done_sync)
  );

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n)
      done_before <= 1'b0;
    else
      done_before <= done_sync;
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n)
      fail_held <= '0;
    else if (run_set)
      fail_held <= '0;
    else if (done_sync && !done_before)
      fail_held <= fail;
  end

  // --------------------------------------------------------------------------
  // Data registers
  // --------------------------------------------------------------------------

  logic [31:0] dr_shift;

  // Only a 0 to 1 change of the run bit starts a new run and clears the flags
  assign run_set = (state == UPDATE_DR) && (instruction == IR_MBIST_CTRL) && dr_shift[0] && !run;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift <= '0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= IDCODE_VALUE;
        IR_MBIST_CTRL:   dr_shift <= {31'b0, run};
        IR_MBIST_STATUS: dr_shift <= {12'b0, fail_held, run, done_before};
        default:         dr_shift <= '0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE:       dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {12'b0, tdi, dr_shift[19:1]};
        default:         dr_shift <= {31'b0, tdi};
      endcase
    end
  end

  // The run bit is the parallel output of MBIST_CTRL: it changes on the
  // falling edge of TCK in Update-DR, as IEEE 1149.1 has it, so a run starts
  // while TCK stops low in Update-DR.
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n)
      run <= 1'b0;
    else if ((state == UPDATE_DR) && (instruction == IR_MBIST_CTRL))
      run <= dr_shift[0];
  end

  // --------------------------------------------------------------------------
  // TDO
  // --------------------------------------------------------------------------

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n)
      tdo <= 1'b0;
    else if (state == SHIFT_DR)
      tdo <= dr_shift[0];
    else if (state == SHIFT_IR)
      tdo <= ir_shift[0];
    else
      tdo <= 1'b0;
  end

endmodule
