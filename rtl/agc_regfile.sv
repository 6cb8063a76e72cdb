// ============================================================================
// agc_regfile.sv  AXI4-Lite register file and readback
// ============================================================================

module agc_regfile #(
  parameter int LMS_ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         sync_rst_n,

  input  logic [15:2]  axi_awaddr,
  input  logic         axi_awvalid,
  output logic         axi_awready,
  input  logic [31:0]  axi_wdata,
  input  logic [3:0]   axi_wstrb,
  input  logic         axi_wvalid,
  output logic         axi_wready,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,
  input  logic [15:2]  axi_araddr,
  input  logic         axi_arvalid,
  output logic         axi_arready,
  output logic [31:0]  axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  output logic [3:0]   trk_write_en,
  output logic [1:0]   trk_write_track,
  output logic [1:0]   trk_write_reg,
  output logic [31:0]  trk_write_data,
  output logic [3:0]   trk_write_strb,
  output logic [1:0]   trk_read_track,
  output logic [1:0]   trk_read_reg,
  input  logic [127:0] trk_read_data,

  output logic [3:0]   ls_sel,
  input  logic [127:0] ls_data,

  input  logic         core_rst_n,
  input  logic         bist_hold,

  output logic         cap_start,
  output logic         cap_trigger,
  output logic [15:0]  cap_sel,
  output logic         cap_read_en,
  output logic         cap_read_det,
  output logic [7:0]   cap_read_word,
  output logic         cap_read_upper,
  input  logic [31:0]  cap_read_data,
  input  logic         cap_busy,
  input  logic         cap_done,
  input  logic         cap_cleared,
  input  logic [7:0]   cap_word_addr
);

  // --------------------------------------------------------------------------
  // Constants
  // --------------------------------------------------------------------------

  localparam logic [1:0]  OKAY   = 2'b00;
  localparam logic [1:0]  SLVERR = 2'b10;
  localparam logic [1:0]  DECERR = 2'b11;

  localparam logic [31:0] ID_VALUE     = 32'h4147_4301;
  localparam logic [31:0] CONFIG_VALUE = {20'b0, 4'(LMS_ENGINES), 4'd4, 4'd4};

  localparam logic [5:0]  WORD_ID         = 6'h00;
  localparam logic [5:0]  WORD_CONFIG     = 6'h01;
  localparam logic [5:0]  WORD_STATUS     = 6'h02;
  localparam logic [5:0]  WORD_CAP_CTRL   = 6'h04;
  localparam logic [5:0]  WORD_CAP_SEL    = 6'h05;
  localparam logic [5:0]  WORD_CAP_STATUS = 6'h06;

  localparam logic [15:0] CAP_SEL_RESET = 16'h3210;

  // --------------------------------------------------------------------------
  // Transaction sequence
  // --------------------------------------------------------------------------

  // One transaction at a time. A read presented with a write goes first, and
  // a write held back that way goes ahead of the next read.
  typedef enum logic [2:0] {
    IDLE,
    READ_ACCEPT,
    READ_DECODE,
    READ_WAIT,
    READ_RESPONSE,
    WRITE_ACCEPT,
    WRITE_DO,
    WRITE_RESPONSE
  } state_t;

  state_t      state;
  logic        write_turn;
  logic        wait_count;
  logic        core_fault;
  logic        core_in_reset;
  logic        write_request;

  logic [15:2] read_addr;
  logic [15:2] write_addr;

  assign core_in_reset = !core_rst_n;
  assign write_request = axi_awvalid && axi_wvalid;

  // --------------------------------------------------------------------------
  // Address decode
  // --------------------------------------------------------------------------

  logic read_global;
  logic read_track;
  logic read_loop;
  logic read_memory;
  logic write_global;
  logic write_track;
  logic write_loop;
  logic write_memory;

  assign read_global  = read_addr[15:8] == 8'h00;
  assign read_track   = read_addr[15:8] == 8'h01;
  assign read_loop    = read_addr[15:8] == 8'h02;
  assign read_memory  = read_addr[15:12] == 4'h1;

  assign write_global = write_addr[15:8] == 8'h00;
  assign write_track  = write_addr[15:8] == 8'h01;
  assign write_loop   = write_addr[15:8] == 8'h02;
  assign write_memory = write_addr[15:12] == 4'h1;

  // --------------------------------------------------------------------------
  // Read values
  // --------------------------------------------------------------------------

  logic [31:0] status_value;
  logic [31:0] cap_ctrl_value;
  logic [31:0] cap_status_value;
  logic [31:0] track_value;
  logic [31:0] loop_value;
  logic [31:0] decode_data;
  logic [1:0]  decode_resp;
  logic        decode_wait;

  assign status_value     = {28'b0, cap_done, cap_busy, bist_hold, core_in_reset};
  assign cap_ctrl_value   = {30'b0, cap_trigger, 1'b0};
  assign cap_status_value = {16'b0, cap_word_addr, 5'b0, cap_cleared, cap_done, cap_busy};
  assign track_value      = trk_read_data[32*read_addr[7:6] +: 32];
  assign loop_value       = ls_data[32*read_addr[7:6] +: 32];

  assign trk_read_track   = read_addr[5:4];
  assign trk_read_reg     = read_addr[3:2];

  // ls_sel follows the read address from READ_ACCEPT on, so ls_data has
  // three clk_cfg edges to settle before it is sampled at the end of READ_WAIT.
  assign ls_sel           = read_addr[5:2];

  assign cap_read_det     = read_addr[11];
  assign cap_read_word    = read_addr[10:3];
  assign cap_read_upper   = read_addr[2];

  always_comb begin
    decode_data = 32'b0;
    decode_resp = DECERR;
    decode_wait = 1'b0;

    if (read_global) begin
      case (read_addr[7:2])
        WORD_ID: begin
          decode_data = ID_VALUE;
          decode_resp = OKAY;
        end
        WORD_CONFIG: begin
          decode_data = CONFIG_VALUE;
          decode_resp = OKAY;
        end
        WORD_STATUS: begin
          decode_data = status_value;
          decode_resp = OKAY;
        end
        WORD_CAP_CTRL: begin
          decode_data = core_in_reset ? 32'b0 : cap_ctrl_value;
          decode_resp = core_in_reset ? SLVERR : OKAY;
        end
        WORD_CAP_SEL: begin
          decode_data = {16'b0, cap_sel};
          decode_resp = OKAY;
        end
        WORD_CAP_STATUS: begin
          decode_data = core_in_reset ? 32'b0 : cap_status_value;
          decode_resp = core_in_reset ? SLVERR : OKAY;
        end
        default: ;
      endcase
    end else if (read_track) begin
      decode_data = track_value;
      decode_resp = OKAY;
    end else if (read_loop) begin
      decode_resp = SLVERR;
      decode_wait = !core_in_reset;
    end else if (read_memory) begin
      decode_resp = SLVERR;
      decode_wait = !core_in_reset && !cap_busy && !bist_hold;
    end
  end

  // --------------------------------------------------------------------------
  // Write decode
  // --------------------------------------------------------------------------

  logic       write_do;
  logic       write_cap_ctrl;
  logic       write_cap_sel;
  logic [1:0] write_resp;
  logic [31:0] write_data;
  logic [3:0]  write_strb;

  assign write_do       = state == WRITE_DO;
  assign write_cap_ctrl = write_global && (write_addr[7:2] == WORD_CAP_CTRL);
  assign write_cap_sel  = write_global && (write_addr[7:2] == WORD_CAP_SEL);

  always_comb begin
    write_resp = DECERR;
    if (write_global) begin
      case (write_addr[7:2])
        WORD_ID,
        WORD_CONFIG,
        WORD_STATUS,
        WORD_CAP_SEL:    write_resp = OKAY;
        WORD_CAP_CTRL,
        WORD_CAP_STATUS: write_resp = core_in_reset ? SLVERR : OKAY;
        default:         write_resp = DECERR;
      endcase
    end else if (write_track) begin
      write_resp = OKAY;
    end else if (write_loop || write_memory) begin
      write_resp = core_in_reset ? SLVERR : OKAY;
    end
  end

  for (genvar partition = 0; partition < 4; partition++) begin : g_track_write
    assign trk_write_en[partition] = write_do && write_track && (write_addr[7:6] == partition);
  end

  assign trk_write_track = write_addr[5:4];
  assign trk_write_reg   = write_addr[3:2];
  assign trk_write_data  = write_data;
  assign trk_write_strb  = write_strb;

  // --------------------------------------------------------------------------
  // AXI channels
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      write_turn  <= 1'b0;
      wait_count  <= 1'b0;
      core_fault  <= 1'b0;
      write_addr  <= '0;
      write_data  <= '0;
      write_strb  <= '0;
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;
      axi_bvalid  <= 1'b0;
      axi_bresp   <= OKAY;
      axi_rvalid  <= 1'b0;
      axi_rresp   <= OKAY;
      axi_rdata   <= '0;
    end else begin
      case (state)

        IDLE: begin
          if (axi_arvalid && !(write_turn && write_request)) begin
            axi_arready <= 1'b1;
            write_turn  <= write_request;
            state       <= READ_ACCEPT;
          end else if (write_request) begin
            axi_awready <= 1'b1;
            axi_wready  <= 1'b1;
            write_turn  <= 1'b0;
            state       <= WRITE_ACCEPT;
          end
        end

        READ_ACCEPT: begin
          axi_arready <= 1'b0;
          state       <= READ_DECODE;
        end

        READ_DECODE: begin
          core_fault <= 1'b0;
          wait_count <= 1'b1;
          if (decode_wait) begin
            state <= READ_WAIT;
          end else begin
            axi_rdata  <= decode_data;
            axi_rresp  <= decode_resp;
            axi_rvalid <= 1'b1;
            state      <= READ_RESPONSE;
          end
        end

        READ_WAIT: begin
          wait_count <= 1'b0;
          if (core_in_reset || (read_memory && bist_hold))
            core_fault <= 1'b1;
          if (!wait_count) begin
            if (core_fault || core_in_reset || (read_memory && bist_hold)) begin
              axi_rdata <= 32'b0;
              axi_rresp <= SLVERR;
            end else begin
              axi_rdata <= read_memory ? cap_read_data : loop_value;
              axi_rresp <= OKAY;
            end
            axi_rvalid <= 1'b1;
            state      <= READ_RESPONSE;
          end
        end

        READ_RESPONSE: begin
          if (axi_rready) begin
            axi_rvalid <= 1'b0;
            state      <= IDLE;
          end
        end

        WRITE_ACCEPT: begin
          axi_awready <= 1'b0;
          axi_wready  <= 1'b0;
          write_addr  <= axi_awaddr;
          write_data  <= axi_wdata;
          write_strb  <= axi_wstrb;
          state       <= WRITE_DO;
        end

        WRITE_DO: begin
          axi_bresp  <= write_resp;
          axi_bvalid <= 1'b1;
          state      <= WRITE_RESPONSE;
        end

        WRITE_RESPONSE: begin
          if (axi_bready) begin
            axi_bvalid <= 1'b0;
            state      <= IDLE;
          end
        end

        default: state <= IDLE;

      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Registers read by clk_core logic
  // --------------------------------------------------------------------------

  // These launch into clk_core, so they take the synchronous reset only and
  // never change between clk_cfg edges.
  always_ff @(posedge clk) begin
    if (!sync_rst_n) begin
      read_addr   <= '0;
      cap_read_en <= 1'b0;
      cap_start   <= 1'b0;
      cap_trigger <= 1'b0;
      cap_sel     <= CAP_SEL_RESET;
    end else begin
      if (state == READ_ACCEPT)
        read_addr <= axi_araddr;

      if ((state == READ_DECODE) && decode_wait && read_memory)
        cap_read_en <= 1'b1;
      else if (state == READ_WAIT && !wait_count)
        cap_read_en <= 1'b0;

      cap_start <= write_do && write_cap_ctrl && !core_in_reset && write_strb[0] && write_data[0];

      if (write_do && write_cap_ctrl && !core_in_reset && write_strb[0])
        cap_trigger <= write_data[1];

      if (write_do && write_cap_sel && write_strb[0])
        cap_sel[7:0] <= write_data[7:0];
      if (write_do && write_cap_sel && write_strb[1])
        cap_sel[15:8] <= write_data[15:8];
    end
  end

endmodule
