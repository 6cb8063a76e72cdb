// ============================================================================
// mbist_ctrl.sv  March C- sequencer for all 18 SRAMs
// ============================================================================

module mbist_ctrl (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sync_rst_n,
  input  logic         test_enable,

  input  logic         run,
  output logic         done,

  output logic         bist_hold,
  output logic         bist_en_a,
  output logic         bist_en_b,
  output logic         bist_men,
  output logic         bist_wen,
  output logic         bist_ren,
  output logic [7:0]   bist_addr,
  output logic         bist_data,
  output logic         bist_cmp,
  output logic         bist_clear,

  output logic         cap_bist_en,
  output logic         cap_bist_men,
  output logic         cap_bist_wen,
  output logic         cap_bist_ren,
  input  logic [63:0]  cap_dout_raw,
  input  logic [63:0]  cap_dout_det,
  output logic [1:0]   cap_fail
);

  // --------------------------------------------------------------------------
  // Run handshake
  // --------------------------------------------------------------------------

  logic run_sync;
  logic run_before;
  logic run_rise;

  // Resets to 1 with the edge register, so a run bit held high through a
  // core reset shows no rise
  sync_2ff #(
    .RESET_VALUE (1'b1)
  ) u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run),
    .q     (run_sync)
  );

  // Resets to 1, so a run bit left high through a core reset starts nothing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      run_before <= 1'b1;
    else
      run_before <= run_sync;
  end

  assign run_rise = run_sync && !run_before;

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ENABLE,
    MARCH,
    TAIL,
    ABORT,
    RELEASE,
    FINISHED
  } state_t;

  localparam logic [3:0] DRAIN_CYCLES = 4'd15;
  localparam logic [3:0] TAIL_CYCLES  = 4'd7;

  state_t     state;
  logic [3:0] wait_count;
  logic       port_b;
  logic       aborted;
  logic       march_last;
  logic       active;

  assign active = (state != IDLE) && (state != FINISHED);

  // bist_hold is read on clk_cfg, so the sequence takes the synchronous reset
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      state      <= IDLE;
      wait_count <= '0;
      port_b     <= 1'b0;
      aborted    <= 1'b0;
      bist_hold  <= 1'b0;
      bist_en_a  <= 1'b0;
      bist_en_b  <= 1'b0;
      done       <= 1'b0;
    end else if (active && !run_sync && state != ABORT && state != RELEASE) begin
      state      <= ABORT;
      wait_count <= 4'd1;
      aborted    <= 1'b1;
    end else begin
      case (state)

        IDLE: begin
          if (run_rise) begin
            state      <= DRAIN;
            wait_count <= DRAIN_CYCLES;
            port_b     <= 1'b0;
            aborted    <= 1'b0;
            bist_hold  <= 1'b1;
          end
        end

        // Pipelines empty and both MEN pins low before BIST_EN rises
        DRAIN: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            state      <= ENABLE;
            wait_count <= 4'd1;
            bist_en_a  <= !port_b;
            bist_en_b  <= port_b;
          end
        end

        ENABLE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0)
            state <= MARCH;
        end

        MARCH: begin
          if (march_last) begin
            state      <= TAIL;
            wait_count <= TAIL_CYCLES;
          end
        end

        // Last reads compared and MEN low before BIST_EN falls
        TAIL: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            bist_en_a  <= 1'b0;
            bist_en_b  <= 1'b0;
            wait_count <= 4'd1;
            port_b     <= 1'b1;
            if (port_b)
              state <= RELEASE;
            else
              state <= DRAIN;
          end
        end

        ABORT: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            bist_en_a  <= 1'b0;
            bist_en_b  <= 1'b0;
            wait_count <= 4'd1;
            state      <= RELEASE;
          end
        end

        RELEASE: begin
          wait_count <= wait_count - 4'd1;
          if (wait_count == 4'd0) begin
            bist_hold <= 1'b0;
            done      <= run_sync && !aborted;
            if (run_sync && !aborted)
              state <= FINISHED;
            else
              state <= IDLE;
          end
        end

        FINISHED: begin
          if (!run_sync) begin
            done  <= 1'b0;
            state <= IDLE;
          end
        end

        default: state <= IDLE;

      endcase
    end
  end

  // --------------------------------------------------------------------------
  // March C- address and operation
  // --------------------------------------------------------------------------

  // Elements: 0 up(w0), 1 up(r0,w1), 2 up(r1,w0), 3 down(r0,w1),
  // 4 down(r1,w0), 5 up(r0). Ten operations per word.
  logic       march_clk;
  logic [2:0] element;
  logic [7:0] word;
  logic       second;
  logic       two_ops;
  logic       is_write;
  logic       read_value;
  logic       op_data;
  logic       march_run;

  // The gate also opens while reset is asserted, so that the march
  // registers with an asynchronous reset see clock edges under reset.
  clock_gate u_march_gate (
    .clk         (clk),
    .enable      (active || run_rise || !rst_n),
    .test_enable (test_enable),
    .gclk        (march_clk)
  );

  assign march_run  = (state == MARCH) && run_sync;
  assign two_ops    = (element != 3'd0) && (element != 3'd5);
  assign is_write   = (element == 3'd0) || second;
  assign read_value = (element == 3'd2) || (element == 3'd4);
  assign op_data    = second ? !read_value : read_value;
  assign march_last = (element == 3'd5) && (word == 8'hFF);

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      element <= '0;
      word    <= '0;
      second  <= 1'b0;
    end else if (!march_run) begin
      element <= '0;
      word    <= '0;
      second  <= 1'b0;
    end else if (two_ops && !second) begin
      second  <= 1'b1;
    end else begin
      second  <= 1'b0;
      word    <= word + 8'd1;
      if (word == 8'hFF)
        element <= element + 3'd1;
    end
  end

  // --------------------------------------------------------------------------
  // BIST outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_men     <= 1'b0;
      bist_wen     <= 1'b0;
      bist_ren     <= 1'b0;
      bist_addr    <= '0;
      bist_data    <= 1'b0;
      bist_cmp     <= 1'b0;
      bist_clear   <= 1'b0;
      cap_bist_men <= 1'b0;
      cap_bist_wen <= 1'b0;
      cap_bist_ren <= 1'b0;
    end else begin
      bist_men     <= march_run;
      bist_wen     <= march_run && is_write;
      bist_ren     <= march_run && !is_write;
      bist_addr    <= ((element == 3'd3) || (element == 3'd4)) ? ~word : word;
      bist_data    <= op_data;
      bist_cmp     <= march_run && !is_write;
      bist_clear   <= run_rise && (state == IDLE);
      cap_bist_men <= march_run && !port_b;
      cap_bist_wen <= march_run && !port_b && is_write;
      cap_bist_ren <= march_run && !port_b && !is_write;
    end
  end

  assign cap_bist_en = bist_en_a;

  // --------------------------------------------------------------------------
  // Capture SRAM compare
  // --------------------------------------------------------------------------

  // Read data reaches cap_dout_* three edges after the operation leaves
  // here: pin register, macro, read data register.
  logic [2:0] compare_pipe;
  logic [2:0] expect_pipe;
  logic       raw_mismatch;
  logic       det_mismatch;

  always_ff @(posedge march_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_pipe <= '0;
      expect_pipe  <= '0;
    end else begin
      compare_pipe <= {compare_pipe[1:0], cap_bist_ren};
      expect_pipe  <= {expect_pipe[1:0], bist_data};
    end
  end

  assign raw_mismatch = cap_dout_raw != {64{expect_pipe[2]}};
  assign det_mismatch = cap_dout_det != {64{expect_pipe[2]}};

  // The flags take no reset: bist_clear clears them as each run starts, and
  // a core reset after the run leaves them as the run set them, since the
  // TAP may still load them after done has fallen.
  always_ff @(posedge march_clk) begin
    if (bist_clear)
      cap_fail <= 2'b00;
    else if (compare_pipe[2])
      cap_fail <= cap_fail | {det_mismatch, raw_mismatch};
  end

endmodule
