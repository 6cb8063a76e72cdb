// ============================================================================
// agc_ta_detect.sv  Thermal asperity detector of one track
// ============================================================================

module agc_ta_detect (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              valid,
  input  logic signed [7:0] x_in,

  input  logic              ta_en,
  input  logic        [7:0] ta_level,
  input  logic        [7:0] enter_len,
  input  logic        [7:0] release_len,

  output logic              dropout,
  output logic        [1:0] state,
  output logic        [7:0] count
);

  localparam logic [1:0] TRACK   = 2'd0;
  localparam logic [1:0] DROPOUT = 2'd1;
  localparam logic [1:0] RECOVER = 2'd2;

  // --------------------------------------------------------------------------
  // Level test
  // --------------------------------------------------------------------------

  logic [7:0] magnitude;
  logic       abnormal;

  // |-128| is 128, which still fits 8 unsigned bits.
  assign magnitude = x_in[7] ? 8'(-x_in) : 8'(x_in);
  assign abnormal  = magnitude >= ta_level;

  // --------------------------------------------------------------------------
  // Next state
  // --------------------------------------------------------------------------

  logic [8:0] count_inc;
  logic [7:0] enter_min;
  logic [7:0] release_min;
  logic [1:0] state_next;
  logic [7:0] count_next;

  assign count_inc   = {1'b0, count} + 9'd1;
  assign enter_min   = (enter_len == 8'd0) ? 8'd1 : enter_len;
  assign release_min = (release_len == 8'd0) ? 8'd1 : release_len;

  always_comb begin
    state_next = state;
    count_next = count;
    case (state)
      DROPOUT: begin
        if (abnormal) begin
          count_next = 8'd0;
        end else if (release_min <= 8'd1) begin
          state_next = TRACK;
          count_next = 8'd0;
        end else begin
          state_next = RECOVER;
          count_next = 8'd1;
        end
      end

      RECOVER: begin
        if (abnormal) begin
          state_next = DROPOUT;
          count_next = 8'd0;
        end else if (count_inc >= {1'b0, release_min}) begin
          state_next = TRACK;
          count_next = 8'd0;
        end else begin
          count_next = count_inc[7:0];
        end
      end

      default: begin
        if (!abnormal) begin
          state_next = TRACK;
          count_next = 8'd0;
        end else if (count_inc >= {1'b0, enter_min}) begin
          state_next = DROPOUT;
          count_next = 8'd0;
        end else begin
          state_next = TRACK;
          count_next = count_inc[7:0];
        end
      end
    endcase
  end

  assign dropout = ta_en && (state_next != TRACK);

  // --------------------------------------------------------------------------
  // State register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= TRACK;
      count <= 8'd0;
    end else if (!ta_en) begin
      state <= TRACK;
      count <= 8'd0;
    end else if (valid) begin
      state <= state_next;
      count <= count_next;
    end
  end

endmodule
