// ============================================================================
// ajka_agc_tb.sv  Self-checking testbench of the AGC top level
// ============================================================================

`timescale 1ns/1ps

module ajka_agc_tb;

  import agc_model::*;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real period_ns = 7.27;
  real tck_ns    = 50.0;

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic jtag_tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
  end

  // clk_cfg toggles on every clk_core rise in the same time step, so both
  // domains see one edge and no delta race.
  initial begin
    #(period_ns / 2.0);
    forever begin
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // TCK stays low while tck_stopped is set and rises as soon as it clears
  bit tck_stopped = 1'b0;

  initial begin
    #3.3;
    forever begin
      jtag_tck = 1'b1;
      #(tck_ns / 2.0);
      jtag_tck = 1'b0;
      #(tck_ns / 2.0);
      wait (!tck_stopped);
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         rst_core_n  = 1'b0;
  logic         rst_cfg_n   = 1'b0;
  logic         jtag_trst_n = 1'b0;

  logic [127:0] adc_data    = '0;
  logic         adc_valid   = 1'b0;
  logic [207:0] det_data;
  logic [127:0] pt_in_data  = '0;
  logic         pt_in_valid = 1'b0;
  logic [127:0] pt_out_data;
  logic         pt_out_valid;

  logic [15:0]  axi_awaddr  = '0;
  logic [2:0]   axi_awprot  = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata   = '0;
  logic [3:0]   axi_wstrb   = '0;
  logic         axi_wvalid  = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready  = 1'b1;
  logic [15:0]  axi_araddr  = '0;
  logic [2:0]   axi_arprot  = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready  = 1'b1;

  logic         jtag_tms    = 1'b1;
  logic         jtag_tdi    = 1'b0;
  logic         jtag_tdo;

  logic         scan_en     = 1'b0;
  logic         test_mode   = 1'b0;
  logic [7:0]   scan_in     = '0;
  logic [7:0]   scan_out;

  ajka_agc dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .jtag_tck     (jtag_tck),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .jtag_trst_n  (jtag_trst_n),
    .adc_data     (adc_data),
    .adc_valid    (adc_valid),
    .det_data     (det_data),
    .pt_in_data   (pt_in_data),
    .pt_in_valid  (pt_in_valid),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .axi_awaddr   (axi_awaddr),
    .axi_awprot   (axi_awprot),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_araddr   (axi_araddr),
    .axi_arprot   (axi_arprot),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // ==========================================================================
  // Failure reporting
  // ==========================================================================

  string test_name = "sustained";
  int    errors    = 0;
  int    error_print_limit = 30;

  function automatic void fail(string message);
    errors++;
    if (errors <= error_print_limit)
      $display("[%0t] FAIL %s", $time, message);
  endfunction

  // ==========================================================================
  // Models
  // ==========================================================================

  int             lms_engines = 4;
  agc_quad_model  quad [QUADS];
  agc_quad_model  shadow [QUADS];
  agc_passthrough_model pt_model;

  // Settings as written through AXI, one row per track
  bit [31:0] trk_reg [TRACKS][4];
  bit [31:0] cap_sel_reg = CAP_SEL_RESET;

  // CAP_SEL as the capture lanes follow it, one entry per change. A change
  // at the clk_cfg edge of clk_core edge E applies from cycle E + 1 on.
  // +cap_sel_delay=2 models the switch one edge late, which must fail.
  typedef struct {
    longint    first_cycle;
    bit [15:0] value;
  } lane_select_t;

  lane_select_t lane_history [$];
  int           cap_sel_delay = 1;

  // clk_core edge at which axi_bvalid last rose
  longint response_edge = -1;
  bit     cap_sel_reset_due = 1'b0;

  function automatic void build_models();
    for (int p = 0; p < QUADS; p++) begin
      quad[p]   = new(lms_engines);
      shadow[p] = new(lms_engines);
    end
    pt_model = new();
    apply_settings();
  endfunction

  function automatic void reset_settings();
    for (int t = 0; t < TRACKS; t++) begin
      trk_reg[t][0] = CTRL_RESET;
      trk_reg[t][1] = GAIN_RESET;
      trk_reg[t][2] = LEVEL_RESET;
      trk_reg[t][3] = TA_RESET;
    end
    cap_sel_reg = CAP_SEL_RESET;
  endfunction

  function automatic void apply_settings();
    agc_track_model track;
    for (int t = 0; t < TRACKS; t++)
      for (int copy = 0; copy < 2; copy++) begin
        track       = (copy == 0) ? quad[t / 4].track[t % 4] : shadow[t / 4].track[t % 4];
        track.ctrl  = trk_reg[t][0];
        track.gain  = trk_reg[t][1];
        track.level = trk_reg[t][2];
        track.ta    = trk_reg[t][3];
      end
  endfunction

  function automatic bit models_busy();
    for (int p = 0; p < QUADS; p++)
      if (quad[p].busy())
        return 1'b1;
    return 1'b0;
  endfunction

  // ==========================================================================
  // Input sampling at clk_core
  // ==========================================================================

  bit         sampled_valid;
  bit [127:0] sampled_data;
  bit [127:0] sampled_shadow;
  bit         sampled_pt_valid;
  bit [127:0] sampled_pt_data;
  bit         sampled_rst_core;
  bit [127:0] shadow_data;

  longint     edge_count = 0;
  int         reset_high_edges = 0;

  always @(posedge clk_core) begin
    sampled_valid    = adc_valid;
    sampled_data     = adc_data;
    sampled_shadow   = shadow_data;
    sampled_pt_valid = pt_in_valid;
    sampled_pt_data  = pt_in_data;
    sampled_rst_core = rst_core_n;
    reset_high_edges = rst_core_n ? reset_high_edges + 1 : 0;
    edge_count++;
  end

  // ==========================================================================
  // Checker, models stepped after each clk_core edge
  // ==========================================================================

  localparam int RING = 16384;

  bit [207:0] det_ring    [RING];
  bit [207:0] shadow_ring [RING];
  bit [127:0] raw_ring    [RING];

  int  core_low_edges  = 0;
  int  core_high_edges = 0;
  bit  model_running   = 1'b0;
  bit  checks_on       = 1'b0;
  bit  force_bubble    = 1'b0;
  bit  det_checks      = 1'b1;

  longint valid_slots     = 0;
  longint counted_cycles  = 0;
  bit     count_samples   = 1'b0;
  int     det_mismatches  = 0;
  bit     track_reported [TRACKS];

  // Pass-through sequence tracking
  longint pt_sent_cycle [longint];
  longint pt_last_seq   = -1;
  int     pt_latency_min = 1000;
  int     pt_latency_max = -1;
  longint pt_received   = 0;

  always @(negedge clk_core) begin
    int         x [4];
    int         xs [4];
    bit [207:0] expected;
    bit [207:0] expected_shadow;
    bit [127:0] raw;
    bit         in_valid;
    longint     slot;

    // Core reset as the synchronizer sees it
    if (!sampled_rst_core) begin
      core_low_edges++;
      core_high_edges = 0;
      if (core_low_edges >= 3) begin
        model_running = 1'b0;
        checks_on     = 1'b1;
        for (int p = 0; p < QUADS; p++) begin
          quad[p].reset();
          shadow[p].reset();
        end
        pt_model.reset();
      end
    end else begin
      core_high_edges++;
      core_low_edges = 0;
      if (core_high_edges >= 4 && checks_on)
        model_running = 1'b1;
    end

    // Model edge
    if (model_running) begin
      in_valid = sampled_valid && !force_bubble;
      for (int p = 0; p < QUADS; p++) begin
        for (int i = 0; i < 4; i++) begin
          x[i]  = sign_extend(32'(sampled_data[32 * p + 8 * i +: 8]), 8);
          xs[i] = sign_extend(32'(sampled_shadow[32 * p + 8 * i +: 8]), 8);
        end
        quad[p].step(in_valid, x);
        shadow[p].step(in_valid, xs);
      end
      pt_model.step(sampled_pt_valid, sampled_pt_data);
    end

    for (int p = 0; p < QUADS; p++) begin
      expected[52 * p +: 52]        = quad[p].det_data();
      expected_shadow[52 * p +: 52] = shadow[p].det_data();
      for (int i = 0; i < 4; i++)
        raw[32 * p + 8 * i +: 8] = 8'(quad[p].track[i].raw);
    end

    slot               = edge_count % RING;
    det_ring[slot]     = det_data;
    shadow_ring[slot]  = expected_shadow;
    raw_ring[slot]     = raw;

    if (checks_on) begin
      // Detector outputs
      if (det_checks && det_data !== expected) begin
        det_mismatches++;
        for (int t = 0; t < TRACKS; t++)
          if (det_data[13 * t +: 13] !== expected[13 * t +: 13]) begin
            if (!track_reported[t]) begin
              track_reported[t] = 1'b1;
              $display("track %0d settings %08h %08h %08h %08h, model g %0d c %0d S %0d", t,
                       trk_reg[t][0], trk_reg[t][1], trk_reg[t][2], trk_reg[t][3], quad[t / 4].track[t % 4].g,
                       quad[t / 4].track[t % 4].c, quad[t / 4].track[t % 4].sum);
            end
            fail($sformatf("det_data track %0d edge %0d: got %b_%b_%h expected %b_%b_%h", t, edge_count,
                           det_data[13 * t + 12], det_data[13 * t + 10 +: 2], det_data[13 * t +: 10],
                           expected[13 * t + 12], expected[13 * t + 10 +: 2], expected[13 * t +: 10]));
          end
      end

      // Pass-through outputs
      if (pt_out_valid !== pt_model.out_valid())
        fail($sformatf("pt_out_valid edge %0d: got %b expected %b", edge_count, pt_out_valid, pt_model.out_valid()));
      else if (pt_out_valid && pt_out_data !== pt_model.out_data())
        fail($sformatf("pt_out_data edge %0d: got %h expected %h", edge_count, pt_out_data, pt_model.out_data()));

      if (pt_out_valid === 1'b1)
        pt_observe(pt_out_data);

      // Throughput
      if (count_samples) begin
        counted_cycles++;
        for (int t = 0; t < TRACKS; t++)
          if (det_data[13 * t + 10 +: 2] != 2'b10)
            valid_slots++;
      end
    end
  end

  // Latency and order of tagged pass-through words
  function automatic void pt_observe(bit [127:0] word);
    longint sequence_number;
    int     latency;
    if (word[127:96] != 32'hA5A5_0000)
      return;
    sequence_number = longint'(word[63:0]);
    if (!pt_sent_cycle.exists(sequence_number)) begin
      fail($sformatf("pass-through word %0d seen twice or never sent", sequence_number));
      return;
    end
    if (sequence_number <= pt_last_seq)
      fail($sformatf("pass-through word %0d after %0d", sequence_number, pt_last_seq));
    latency = int'(edge_count + 1 - pt_sent_cycle[sequence_number]);
    if (latency < pt_latency_min) pt_latency_min = latency;
    if (latency > pt_latency_max) pt_latency_max = latency;
    pt_sent_cycle.delete(sequence_number);
    pt_last_seq = sequence_number;
    pt_received++;
  endfunction

  // ==========================================================================
  // Traffic generator, driven at the falling edge of clk_core
  // ==========================================================================

  typedef enum int { VALID_NONE, VALID_ALWAYS, VALID_RANDOM, VALID_PERIOD, VALID_GAPS } valid_mode_t;
  typedef enum int { DATA_REAL, DATA_VIRUS, DATA_WIDE, DATA_ZERO } data_mode_t;
  typedef enum int { PT_NONE, PT_TAGGED, PT_VIRUS } pt_mode_t;

  valid_mode_t valid_mode   = VALID_NONE;
  data_mode_t  data_mode    = DATA_REAL;
  pt_mode_t    pt_mode      = PT_NONE;
  int          valid_percent = 80;
  int          valid_period  = 2;
  bit [3:0]    valid_slots_mask = 4'b0001;
  int          burst_percent = 0;
  bit [15:0]   burst_tracks  = '0;
  int          pt_percent    = 70;

  // Scripted samples take precedence over the generator
  typedef struct {
    bit         valid;
    bit [127:0] data;
    bit [127:0] shadow;
    bit         first;
  } script_t;
  script_t     script [$];

  int          gap_remaining  = 0;
  int          run_remaining  = 0;
  int          gap_lengths [$];
  longint      pt_next_seq    = 0;
  longint      traffic_cycle  = 0;
  longint      script_edge    = -1;

  // PR4-like read signal per track
  bit [2:0]    nrz_bits [TRACKS];
  int          burst_left [TRACKS];
  int          wander [TRACKS];

  function automatic int real_sample(int t);
    int level;
    int x;
    nrz_bits[t] = {nrz_bits[t][1:0], 1'($urandom)};
    level = int'(nrz_bits[t][0]) - int'(nrz_bits[t][2]);
    x     = 24 * level + ((level > 0) ? 5 : 0) + $signed($urandom_range(0, 10)) - 5;
    if (traffic_cycle % 64 == 0)
      wander[t] = wander[t] + ($urandom_range(0, 2) - 1) * 3;
    wander[t] = clamp(wander[t], -12, 12);
    x = x + wander[t];
    if (burst_left[t] > 0) begin
      burst_left[t]--;
      x = $urandom_range(0, 1) ? $urandom_range(100, 127) : -int'($urandom_range(100, 128));
    end else if (burst_tracks[t] && $urandom_range(0, 999) < burst_percent) begin
      burst_left[t] = $urandom_range(1, 24);
    end
    return clamp(x, -128, 127);
  endfunction

  // Full scale, with one sample in two at an end of the range
  function automatic bit [7:0] wide_sample();
    case ($urandom_range(0, 3))
      0:       return 8'h80;
      1:       return 8'h7F;
      default: return 8'($urandom);
    endcase
  endfunction

  function automatic bit next_valid();
    case (valid_mode)
      VALID_ALWAYS: return 1'b1;
      VALID_RANDOM: return $urandom_range(0, 99) < valid_percent;
      VALID_PERIOD: return valid_slots_mask[traffic_cycle % valid_period];
      VALID_GAPS: begin
        if (gap_remaining > 0) begin
          gap_remaining--;
          return 1'b0;
        end
        if (run_remaining > 0) begin
          run_remaining--;
          return 1'b1;
        end
        gap_remaining = (gap_lengths.size() > 0) ? gap_lengths.pop_front() - 1 : $urandom_range(0, 11);
        run_remaining = $urandom_range(2, 6);
        return gap_remaining >= 0 ? 1'b0 : 1'b1;
      end
      default: return 1'b0;
    endcase
  endfunction

  always @(negedge clk_core) begin
    script_t step;
    bit [127:0] data;
    traffic_cycle++;

    if (script.size() > 0) begin
      step = script.pop_front();
      adc_valid   = step.valid;
      adc_data    = step.data;
      shadow_data = step.shadow;
      if (step.first)
        script_edge = edge_count + 1;
    end else begin
      if (data_mode == DATA_VIRUS) begin
        data = (adc_data == '0) ? {16{8'h7F}} : ~adc_data;
      end else if (data_mode == DATA_WIDE) begin
        for (int t = 0; t < TRACKS; t++)
          data[8 * t +: 8] = wide_sample();
      end else if (data_mode == DATA_ZERO) begin
        data = '0;
      end else begin
        for (int t = 0; t < TRACKS; t++)
          data[8 * t +: 8] = 8'(real_sample(t));
      end
      adc_valid   = next_valid();
      adc_data    = data;
      shadow_data = data;
    end

    case (pt_mode)
      PT_VIRUS: begin
        pt_in_valid = 1'b1;
        pt_in_data  = (pt_in_data == '0) ? {4{32'h5A5A_A5A5}} : ~pt_in_data;
      end
      PT_TAGGED: begin
        pt_in_valid = $urandom_range(0, 99) < pt_percent;
        pt_in_data  = {32'hA5A5_0000, 32'($urandom), 64'(pt_next_seq)};
        if (pt_in_valid) begin
          if (rst_core_n && reset_high_edges >= 3)
            pt_sent_cycle[pt_next_seq] = edge_count + 1;
          pt_next_seq++;
        end
      end
      default: begin
        pt_in_valid = 1'b0;
        pt_in_data  = {4{32'($urandom)}};
      end
    endcase
  end

  // Words sent while the core was in reset are not expected
  task automatic pt_forget_in_flight();
    pt_sent_cycle.delete();
  endtask

  // ==========================================================================
  // Cycle helpers
  // ==========================================================================

  task automatic core_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  // Wait until every sample in flight has left the pipeline
  task automatic drain();
    int guard = 0;
    valid_mode = VALID_NONE;
    core_cycles(2);
    while (models_busy() && guard < 200) begin
      core_cycles(1);
      guard++;
    end
    core_cycles(4);
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // The bench drives at the clk_core fall after a clk_cfg rise and samples
  // at the clk_core fall before the next clk_cfg rise, so that signals that
  // settle after a core edge are seen as the clk_cfg edge sees them.
  task automatic cfg_drive_point();
    do @(negedge clk_core); while (clk_cfg !== 1'b1);
  endtask

  task automatic cfg_sample_point();
    do @(negedge clk_core); while (clk_cfg !== 1'b0);
  endtask

  task automatic cfg_cycles(int count);
    repeat (count) cfg_drive_point();
  endtask

  // Write responses and CAP_SEL resets by clk_core edge
  bit bvalid_before = 1'b0;

  always @(negedge clk_core) begin
    if (axi_bvalid === 1'b1 && !bvalid_before)
      response_edge = edge_count;
    bvalid_before = axi_bvalid === 1'b1;
    if (cap_sel_reset_due) begin
      lane_select_change(edge_count, CAP_SEL_RESET[15:0]);
      cap_sel_reset_due = 1'b0;
    end
  end

  bit axi_abort = 1'b0;
  localparam int AXI_TIMEOUT = 64;

  task automatic axi_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response);
    bit aw_done;
    bit w_done;
    int guard;

    response = 2'bxx;
    cfg_drive_point();
    axi_awaddr  = address;
    axi_awprot  = 3'b000;
    axi_awvalid = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    axi_wvalid  = 1'b1;
    aw_done     = 1'b0;
    w_done      = 1'b0;
    guard       = 0;
    while (!(aw_done && w_done)) begin
      cfg_sample_point();
      if (axi_awvalid && axi_awready) aw_done = 1'b1;
      if (axi_wvalid && axi_wready)   w_done  = 1'b1;
      cfg_drive_point();
      if (aw_done) axi_awvalid = 1'b0;
      if (w_done)  axi_wvalid  = 1'b0;
      guard++;
      if (axi_abort || guard > AXI_TIMEOUT) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        if (!axi_abort)
          fail($sformatf("AXI write 0x%04h: address or data not accepted", address));
        return;
      end
    end
    guard = 0;
    forever begin
      cfg_sample_point();
      if (axi_bvalid) begin
        response = axi_bresp;
        break;
      end
      guard++;
      if (axi_abort || guard > AXI_TIMEOUT) begin
        if (!axi_abort)
          fail($sformatf("AXI write 0x%04h: no response", address));
        return;
      end
    end
    cfg_drive_point();
    track_write(address, data, strobe, response);
  endtask

  task automatic axi_read(input bit [15:0] address, output bit [31:0] data, output bit [1:0] response);
    int guard;

    response = 2'bxx;
    data     = 'x;
    cfg_drive_point();
    axi_araddr  = address;
    axi_arprot  = 3'b000;
    axi_arvalid = 1'b1;
    guard       = 0;
    forever begin
      cfg_sample_point();
      if (axi_arready) break;
      cfg_drive_point();
      guard++;
      if (axi_abort || guard > AXI_TIMEOUT) begin
        axi_arvalid = 1'b0;
        if (!axi_abort)
          fail($sformatf("AXI read 0x%04h: address not accepted", address));
        return;
      end
    end
    cfg_drive_point();
    axi_arvalid = 1'b0;
    guard = 0;
    forever begin
      cfg_sample_point();
      if (axi_rvalid) begin
        data     = axi_rdata;
        response = axi_rresp;
        break;
      end
      guard++;
      if (axi_abort || guard > AXI_TIMEOUT) begin
        if (!axi_abort)
          fail($sformatf("AXI read 0x%04h: no response", address));
        return;
      end
    end
    cfg_drive_point();
  endtask

  // Shadow of the settings registers
  function automatic void track_write(bit [15:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] response);
    bit [31:0] mask;
    int        t;
    if (response != RESP_OKAY)
      return;
    mask = strobe_mask(strobe) & reg_writable(address);
    if (address >= ADDR_TRK && address <= 16'h01FC) begin
      t = int'(address[7:4]);
      trk_reg[t][address[3:2]] = (trk_reg[t][address[3:2]] & ~mask) | (data & mask);
    end else if (address == ADDR_CAP_SEL) begin
      cap_sel_reg = (cap_sel_reg & ~mask) | (data & mask);
      lane_select_change(response_edge, cap_sel_reg[15:0]);
    end
  endfunction

  function automatic void lane_select_change(longint change_edge, bit [15:0] value);
    lane_history.push_back('{change_edge + cap_sel_delay, value});
  endfunction

  function automatic bit [15:0] lane_select_at(longint cycle);
    for (int i = lane_history.size() - 1; i >= 0; i--)
      if (lane_history[i].first_cycle <= cycle)
        return lane_history[i].value;
    return CAP_SEL_RESET[15:0];
  endfunction

  task automatic write_expect(bit [15:0] address, bit [31:0] data, bit [1:0] want = RESP_OKAY, bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== want)
      fail($sformatf("write 0x%04h: response %b expected %b", address, response, want));
  endtask

  task automatic read_expect(bit [15:0] address, bit [31:0] want, bit [31:0] mask = 32'hFFFF_FFFF,
                             bit [1:0] want_response = RESP_OKAY);
    bit [31:0] data;
    bit [1:0]  response;
    axi_read(address, data, response);
    if (response !== want_response)
      fail($sformatf("read 0x%04h: response %b expected %b", address, response, want_response));
    else if ((data & mask) !== (want & mask))
      fail($sformatf("read 0x%04h: got %08h expected %08h (mask %08h)", address, data, want, mask));
  endtask

  task automatic read_value(bit [15:0] address, output bit [31:0] data);
    bit [1:0] response;
    axi_read(address, data, response);
    if (response !== RESP_OKAY)
      fail($sformatf("read 0x%04h: response %b", address, response));
  endtask

  // Write a settings register while the tracks are idle, then load the model
  task automatic write_setting(bit [15:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [1:0] response;
    axi_write(address, data, strobe, response);
    if (response !== RESP_OKAY)
      fail($sformatf("write 0x%04h: response %b", address, response));
    core_cycles(8);
    apply_settings();
  endtask

  function automatic bit [15:0] trk_address(int t, int index);
    return ADDR_TRK + 16'(16 * t + 4 * index);
  endfunction

  function automatic bit [15:0] ls_address(int t, int item);
    return ADDR_LS + 16'(16 * t + 4 * item);
  endfunction

  // Loop-state readback against the model, with the tracks idle
  task automatic check_loop_state(int t);
    bit [31:0] want;
    for (int item = 0; item < 4; item++) begin
      want = quad[t / 4].track[t % 4].loop_state(item);
      read_expect(ls_address(t, item), want);
    end
  endtask

  // ==========================================================================
  // JTAG master
  // ==========================================================================

  localparam bit [3:0] IR_IDCODE       = 4'b0001;
  localparam bit [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam bit [3:0] IR_BYPASS       = 4'b1111;

  task automatic tap_step(bit tms, bit tdi, output bit tdo);
    @(negedge jtag_tck);
    jtag_tms = tms;
    jtag_tdi = tdi;
    @(posedge jtag_tck);
    tdo = jtag_tdo;
  endtask

  task automatic tap_idle(int count);
    bit tdo;
    repeat (count) tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_reset();
    bit tdo;
    repeat (5) tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  realtime tap_capture_time;

  // From Run-Test/Idle back to Run-Test/Idle
  task automatic tap_shift(bit instruction, int length, bit [63:0] data_in, output bit [63:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_capture_time = $realtime;
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(bit [3:0] instruction);
    bit [63:0] captured;
    tap_shift(1'b1, 4, 64'(instruction), captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("IR capture %b expected 0001", captured[3:0]));
  endtask

  task automatic tap_dr(int length, bit [63:0] data_in, output bit [63:0] data_out);
    tap_shift(1'b0, length, data_in, data_out);
  endtask

  task automatic tap_status(output bit done, output bit run, output bit [17:0] fail_flags);
    bit [63:0] captured;
    tap_ir(IR_MBIST_STATUS);
    tap_dr(20, 64'd0, captured);
    done       = captured[0];
    run        = captured[1];
    fail_flags = captured[19:2];
  endtask

  task automatic tap_run_bit(bit value, output bit previous);
    bit [63:0] captured;
    tap_ir(IR_MBIST_CTRL);
    tap_dr(1, 64'(value), captured);
    previous = captured[0];
  endtask

  // From Run-Test/Idle into Update-DR with a 1 shifted in, returning at the
  // falling edge of TCK in Update-DR with TMS low for Run-Test/Idle
  task automatic tap_enter_update_dr();
    bit tdo;
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b1, tdo);
    tap_step(1'b1, 1'b0, tdo);
    @(negedge jtag_tck);
    jtag_tms = 1'b0;
  endtask

  task automatic check_idcode();
    bit [63:0] captured;
    tap_ir(IR_IDCODE);
    tap_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %08h expected %08h", captured[31:0], IDCODE_VALUE));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  localparam int CORE_RESET_CYCLES = 32;
  localparam int CFG_RESET_CYCLES  = 16;
  localparam int TRST_CYCLES       = 4;

  realtime core_reset_time;

  // Pass-through words in flight when the reset acts are lost
  task automatic core_reset(int cycles = CORE_RESET_CYCLES);
    @(negedge clk_core);
    rst_core_n      = 1'b0;
    core_reset_time = $realtime;
    core_cycles(3);
    pt_forget_in_flight();
    core_cycles(cycles - 3);
    rst_core_n = 1'b1;
  endtask

  task automatic cfg_reset(int cycles = CFG_RESET_CYCLES);
    cfg_drive_point();
    rst_cfg_n = 1'b0;
    reset_settings();
    cfg_cycles(cycles);
    rst_cfg_n = 1'b1;
  endtask

  task automatic jtag_reset(int cycles = TRST_CYCLES);
    @(negedge jtag_tck);
    jtag_trst_n = 1'b0;
    repeat (cycles) @(negedge jtag_tck);
    jtag_trst_n = 1'b1;
    tap_idle(3);
  endtask

  // Register file reset as its synchronizer sees the pin
  int  cfg_low_edges  = 0;
  int  cfg_high_edges = 0;
  bit  cfg_in_reset   = 1'b0;

  always @(posedge clk_cfg) begin
    if (!rst_cfg_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
      if (cfg_low_edges >= 3)
        cfg_in_reset = 1'b1;
      if (cfg_low_edges == 3)
        cap_sel_reset_due = 1'b1;
    end else begin
      cfg_high_edges++;
      cfg_low_edges = 0;
      if (cfg_high_edges >= 3)
        cfg_in_reset = 1'b0;
    end
  end

  // AXI outputs idle while the register file is held in reset
  always @(negedge clk_core) begin
    if (cfg_in_reset) begin
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0 ||
          axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail($sformatf("AXI outputs active in configuration reset: aw %b w %b ar %b b %b r %b",
                       axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
    end
  end

  // ==========================================================================
  // Capture helpers
  // ==========================================================================

  // Compare the capture memory with the 256 cycles from first on, each
  // word against the lanes of its own cycle. The expected words are taken
  // before the reads, which outlast the recording ring.
  task automatic check_capture(longint first);
    bit [31:0] want_det [-4:4][2 * CAPTURE_WORDS];
    bit [31:0] want_raw [2 * CAPTURE_WORDS];
    bit [31:0] det_words [2 * CAPTURE_WORDS];
    bit [31:0] raw_words [2 * CAPTURE_WORDS];
    bit [31:0] got;
    bit [31:0] want;
    int        mismatches;
    int        count;

    for (int w = 0; w < 2 * CAPTURE_WORDS; w++) begin
      for (int shift = -4; shift <= 4; shift++)
        want_det[shift][w] = capture_word(1'b1, first + shift + w / 2, w % 2);
      want_raw[w] = capture_word(1'b0, first + w / 2, w % 2);
    end

    for (int w = 0; w < 2 * CAPTURE_WORDS; w++)
      read_value(ADDR_CAP_DET + 16'(4 * w), det_words[w]);
    for (int w = 0; w < 2 * CAPTURE_WORDS; w++)
      read_value(ADDR_CAP_RAW + 16'(4 * w), raw_words[w]);

    mismatches = 0;
    for (int w = 0; w < 2 * CAPTURE_WORDS; w++)
      for (int detector = 0; detector < 2; detector++) begin
        got  = (detector == 1) ? det_words[w] : raw_words[w];
        want = (detector == 1) ? want_det[0][w] : want_raw[w];
        if (got !== want) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s word %0d half %0d, cycle %0d: got %08h expected %08h",
                           (detector == 1) ? "CAP_DET" : "CAP_RAW", w / 2, w % 2, first + w / 2, got, want));
        end
      end
    if (mismatches == 0)
      return;

    fail($sformatf("capture from cycle %0d: %0d half-words differ", first, mismatches));
    for (int shift = -4; shift <= 4; shift++) begin
      count = 0;
      for (int w = 0; w < 2 * CAPTURE_WORDS; w++)
        if (det_words[w] === want_det[shift][w])
          count++;
      if (count == 2 * CAPTURE_WORDS)
        $display("note: CAP_DET matches a start %0d cycles from the expected one", shift);
    end
  endtask

  function automatic bit [31:0] capture_word(bit detector, longint cycle, int half);
    bit [31:0] result;
    bit [15:0] select;
    int        t;
    longint    slot;
    slot   = cycle % RING;
    select = lane_select_at(cycle);
    for (int lane = 0; lane < 2; lane++) begin
      t = int'(select[4 * (2 * half + lane) +: 4]);
      if (detector)
        result[16 * lane +: 16] = {3'b000, det_ring[slot][13 * t +: 13]};
      else
        result[16 * lane +: 16] = 16'(sign_extend(32'(raw_ring[slot][8 * t +: 8]), 8));
    end
    return result;
  endfunction

  function automatic bit lane_flag(longint cycle, int lane);
    bit [15:0] select = lane_select_at(cycle);
    return det_ring[cycle % RING][13 * int'(select[4 * lane +: 4]) + 12];
  endfunction

  // Start of a dropout-triggered capture armed by the START write whose
  // response rose at edge armed. Each lane compares its flag with the one it
  // showed a cycle earlier, across CAP_SEL changes too.
  function automatic longint trigger_start(longint armed, longint last);
    for (longint cycle = armed; cycle <= last; cycle++)
      for (int lane = 0; lane < 4; lane++)
        if (lane_flag(cycle, lane) && !lane_flag(cycle - 1, lane))
          return cycle + 1;
    return -1;
  endfunction

  task automatic wait_capture_done(int limit_cycles = 4000);
    bit [31:0] status;
    int        guard = 0;
    do begin
      read_value(ADDR_CAP_STATUS, status);
      guard++;
    end while (!(status[1] && !status[0]) && guard < limit_cycles / 8);
    if (!(status[1] && !status[0]))
      fail($sformatf("capture not done, CAP_STATUS %08h", status));
  endtask

  // ==========================================================================
  // MBIST helpers
  // ==========================================================================

  task automatic wait_status_bit(int bit_index, bit value, int limit_reads, string what, output bit ok);
    bit [31:0] status;
    int        guard = 0;
    bit        done;
    bit        run;
    bit [17:0] fail_flags;
    do begin
      read_value(ADDR_STATUS, status);
      guard++;
    end while (status[bit_index] !== value && guard < limit_reads);
    ok = status[bit_index] === value;
    if (!ok) begin
      tap_status(done, run, fail_flags);
      fail($sformatf("%s: STATUS %08h, TAP done %b run %b fail %05h", what, status, done, run, fail_flags));
    end
  endtask

  task automatic wait_bist_done(output bit [17:0] fail_flags);
    bit done;
    bit run;
    int guard = 0;
    do begin
      tap_idle(20);
      tap_status(done, run, fail_flags);
      guard++;
    end while (!done && guard < 40);
    if (!done)
      fail("MBIST done not seen");
    if (!run)
      fail("MBIST run bit low at done");
  endtask

  // Run BIST with traffic that the hold must turn into bubbles
  // Done, clean flags, the model's windows cleared and the run bit back to 0
  task automatic bist_finish();
    bit [17:0] fail_flags;
    bit        previous;
    bit        done;
    bit        run;

    wait_bist_done(fail_flags);
    if (fail_flags !== '0)
      fail($sformatf("MBIST fail flags %05h on good memories", fail_flags));
    read_expect(ADDR_STATUS, 32'h0, 32'h2);
    drain();
    force_bubble = 1'b0;
    for (int p = 0; p < QUADS; p++) begin
      quad[p].clear_window();
      shadow[p].clear_window();
    end

    tap_run_bit(1'b0, previous);
    if (previous !== 1'b1)
      fail("MBIST_CTRL captured run bit 0 during the run");
    tap_idle(8);
    tap_status(done, run, fail_flags);
    if (done !== 1'b0 || run !== 1'b0)
      fail($sformatf("MBIST status after run bit cleared: done %b run %b", done, run));
  endtask

  task automatic bist_run_with_traffic(int traffic_cycles);
    bit hold_seen;
    bit previous;

    drain();
    tap_run_bit(1'b1, previous);
    if (previous !== 1'b0)
      fail("MBIST_CTRL captured run bit 1 before the run");
    wait_status_bit(1, 1'b1, 40, "BIST hold not raised", hold_seen);
    if (!hold_seen)
      return;
    force_bubble = 1'b1;
    valid_mode   = VALID_ALWAYS;
    core_cycles(traffic_cycles);
    valid_mode   = VALID_NONE;
    bist_finish();
  endtask

  // ==========================================================================
  // Dropped samples on det_data
  // ==========================================================================

  // With a valid sample in every cycle, a bubble slot marks a sample that a
  // BIST hold dropped. valid_after_drop counts the valid slots since the
  // last dropped one, which the window pointer must follow.
  int hold_tracks [3] = '{0, 7, 12};
  bit drop_watch      = 1'b0;
  int dropped_slots    [3];
  int valid_after_drop [3];

  always @(negedge clk_core) begin
    bit bubble;
    for (int k = 0; k < 3; k++) begin
      bubble = det_data[13 * hold_tracks[k] + 10 +: 2] === 2'b10;
      if (bubble && drop_watch) begin
        dropped_slots[k]++;
        valid_after_drop[k] = 0;
      end else if (!bubble) begin
        valid_after_drop[k]++;
      end
    end
  end

  // Time since the last clk_core rise
  function automatic real core_phase(real at);
    real since = at - period_ns / 2.0;
    return since - period_ns * $floor(since / period_ns);
  endfunction

  task automatic drop_watch_start();
    for (int k = 0; k < 3; k++) begin
      dropped_slots[k]    = 0;
      valid_after_drop[k] = 0;
    end
    drop_watch = 1'b1;
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_sustained();
    valid_mode = VALID_ALWAYS;
    pt_mode    = PT_TAGGED;
    pt_percent = 100;
    core_cycles(20);
    count_samples = 1'b1;
    core_cycles(3000);
    count_samples = 1'b0;
    $display("FIGURE samples_per_cycle %0.3f", real'(valid_slots) / real'(counted_cycles));
    if (valid_slots != 16 * counted_cycles)
      fail($sformatf("%0d valid samples in %0d cycles", valid_slots, counted_cycles));
    for (int t = 0; t < TRACKS; t += 5) begin
      drain();
      check_loop_state(t);
      valid_mode = VALID_ALWAYS;
    end
  endtask

  task automatic test_virus();
    bit [31:0] status;
    int        captures = 0;
    valid_mode = VALID_ALWAYS;
    data_mode  = DATA_VIRUS;
    pt_mode    = PT_VIRUS;
    write_expect(ADDR_CAP_CTRL, 32'h1);
    repeat (120) begin
      core_cycles(24);
      read_value(ADDR_CAP_STATUS, status);
      if (!status[0]) begin
        if (!status[1])
          fail($sformatf("capture idle and not done, CAP_STATUS %08h", status));
        write_expect(ADDR_CAP_CTRL, 32'h1);
        captures++;
      end
    end
    $display("virus: %0d captures re-armed", captures);
    if (captures < 6)
      fail("capture did not cycle during the virus run");
  endtask

  // Gain loop on tracks 0-7, baseline loop on tracks 8-15
  task automatic test_loops();
    script_t step;
    int      first_sample;
    int      perturbed = 200;
    int      total     = 240;
    int      gain_latency = 0;
    int      base_latency = 0;
    longint  start_edge;
    int      latency;
    int      x;
    int      large_gain [4] = '{12'hFFF, 12'hC40, 12'h9A0, 12'h7F3};
    int      large_coef [8] = '{-2048, 2047, -1365, 1024, -700, 1801, -129, 333};

    for (int t = 0; t < TRACKS; t++)
      write_setting(trk_address(t, 0), (t < 8) ? 32'h0004_8061 : 32'h0004_4404);

    for (int n = 0; n < total; n++) begin
      step.valid = 1'b1;
      step.first = n == 0;
      for (int t = 0; t < TRACKS; t++) begin
        x = real_sample(t);
        if (n > perturbed && n <= perturbed + 12)
          x = $urandom_range(0, 1) ? $urandom_range(45, 60) : -int'($urandom_range(45, 60));
        step.shadow[8 * t +: 8] = 8'(x);
        if (n == perturbed)
          x = (x > 0) ? -128 : 127;
        step.data[8 * t +: 8] = 8'(x);
      end
      script.push_back(step);
    end

    core_cycles(total + 12);
    start_edge = script_edge;

    // Output of sample n appears after edge start_edge + n + 6
    for (int t = 0; t < TRACKS; t++) begin
      latency = -1;
      for (int n = perturbed + 1; n < total; n++) begin
        longint slot = (start_edge + n + 6) % RING;
        if (det_ring[slot][13 * t +: 13] !== shadow_ring[slot][13 * t +: 13]) begin
          latency = n - perturbed;
          break;
        end
      end
      if (latency < 0)
        fail($sformatf("track %0d: perturbation never reached the output", t));
      if (t < 8 && (latency > gain_latency || latency < 0)) gain_latency = (latency < 0) ? 99 : latency;
      if (t >= 8 && (latency > base_latency || latency < 0)) base_latency = (latency < 0) ? 99 : latency;
    end
    $display("FIGURE gain_loop_cycles %0d", gain_latency);
    $display("FIGURE baseline_loop_cycles %0d", base_latency);
    if (gain_latency > 8)
      fail($sformatf("gain loop %0d cycles", gain_latency));
    if (base_latency > 8)
      fail($sformatf("baseline loop %0d cycles", base_latency));

    // Small gain steps, mu_g 0 to 3 on every track over two passes
    for (int pass = 0; pass < 2; pass++) begin
      drain();
      for (int t = 0; t < TRACKS; t++)
        write_setting(trk_address(t, 0), 32'h0004_8005 | (32'((t + 2 * pass) % 4) << 4));
      valid_mode = VALID_ALWAYS;
      core_cycles(400);
      drain();
      for (int t = 0; t < TRACKS; t++)
        check_loop_state(t);
    end

    // Fixed large gains and coefficients on full-scale samples, so that
    // y reaches its top bits and q and c.q take their whole range
    data_mode = DATA_WIDE;
    for (int pass = 0; pass < 2; pass++) begin
      drain();
      for (int t = 0; t < TRACKS; t++) begin
        write_setting(trk_address(t, 1), {4'd0, 12'(large_coef[(t + pass) % 8]), 4'd0,
                                          12'(large_gain[(t + 3 * pass) % 4])});
        write_setting(trk_address(t, 0), 32'h0004_8004);
      end
      valid_mode = VALID_ALWAYS;
      core_cycles(500);
      drain();
      for (int t = 0; t < TRACKS; t++)
        check_loop_state(t);
    end

    // y equal to x and a small threshold per track, so that z takes every
    // value around -T and T
    drain();
    for (int t = 0; t < TRACKS; t++) begin
      write_setting(trk_address(t, 1), 32'h0000_0010);
      write_setting(trk_address(t, 2), {1'b0, 15'(20 + t), 1'b0, 15'(40 + 2 * t)});
      write_setting(trk_address(t, 0), 32'h0004_8000);
    end
    valid_mode = VALID_ALWAYS;
    core_cycles(600);
    drain();
    data_mode = DATA_REAL;
    for (int t = 0; t < TRACKS; t++)
      check_loop_state(t);
  endtask

  task automatic test_passthrough();
    pt_mode    = PT_TAGGED;
    pt_percent = 100;
    valid_mode = VALID_RANDOM;
    core_cycles(200);
    pt_percent = 60;
    core_cycles(400);

    // Reset in mid-stream, which loses only the words in flight
    core_reset();
    core_cycles(300);
    pt_mode = PT_NONE;
    core_cycles(8);

    $display("FIGURE passthrough_cycles %0d", pt_latency_max);
    if (pt_latency_min != 3 || pt_latency_max != 3)
      fail($sformatf("pass-through latency %0d..%0d", pt_latency_min, pt_latency_max));
    if (pt_sent_cycle.size() != 0)
      fail($sformatf("%0d pass-through words lost", pt_sent_cycle.size()));
    if (pt_received < 500)
      fail($sformatf("only %0d pass-through words seen", pt_received));
  endtask

  // Per-track TA settings, fast baseline different from normal
  task automatic test_ta();
    bit [31:0] ta_setting;
    int        enter_len [8]   = '{0, 1, 2, 4, 4, 8, 3, 255};
    int        release_len [8] = '{0, 1, 3, 16, 2, 5, 0, 1};
    int        level [4]       = '{8'h7F, 8'h64, 8'h50, 8'h80};

    for (int t = 0; t < TRACKS; t++) begin
      ta_setting = {8'h00, 8'(release_len[t % 8]), 8'(enter_len[t % 8]), 8'(level[t % 4])};
      write_setting(trk_address(t, 3), ta_setting);
      write_setting(trk_address(t, 0), 32'h0002_648F | (32'(t % 3) << 4));
    end
    valid_mode    = VALID_RANDOM;
    valid_percent = 85;
    burst_tracks  = 16'hFFFF;
    burst_percent = 15;
    core_cycles(2500);
    burst_percent = 0;
    drain();
    for (int t = 0; t < TRACKS; t++)
      check_loop_state(t);

    // TA detector disabled in DROPOUT
    valid_mode    = VALID_ALWAYS;
    burst_percent = 1000;
    core_cycles(40);
    burst_percent = 0;
    drain();
    write_setting(trk_address(3, 0), 32'h0002_6487);
    valid_mode = VALID_ALWAYS;
    core_cycles(300);
    drain();
    for (int t = 0; t < TRACKS; t += 3)
      check_loop_state(t);
  endtask

  task automatic test_regs();
    bit [31:0] data;
    bit [31:0] old_value;
    bit [3:0]  strobe;
    bit [15:0] address;
    bit [1:0]  read_response;
    bit [1:0]  write_response;
    bit [15:0] unmapped [$] = '{16'h000C, 16'h001C, 16'h0020, 16'h00FC, 16'h0300, 16'h0400,
                               16'h0FFC, 16'h2000, 16'h8000, 16'hFFFC};

    // Reset values
    read_expect(ADDR_ID, ID_VALUE);
    read_expect(ADDR_CONFIG, {20'd0, 4'(lms_engines), 4'd4, 4'd4}, 32'h0000_0FFF);
    read_expect(ADDR_STATUS, 32'h0, 32'hF);
    read_expect(ADDR_CAP_CTRL, 32'h0, reg_checked(ADDR_CAP_CTRL));
    read_expect(ADDR_CAP_SEL, CAP_SEL_RESET, reg_checked(ADDR_CAP_SEL));
    read_expect(ADDR_CAP_STATUS, 32'h0, 32'h0000_FF07);
    for (int t = 0; t < TRACKS; t++)
      for (int index = 0; index < 4; index++) begin
        address = trk_address(t, index);
        read_expect(address, reg_reset(address), reg_checked(address));
      end

    // Writes with byte strobes
    for (int round = 0; round < 3; round++)
      for (int t = 0; t < TRACKS; t++)
        for (int index = 0; index < 4; index++) begin
          address = trk_address(t, index);
          data    = $urandom;
          strobe  = (round == 0) ? 4'hF : 4'($urandom);
          if (index == 0)
            data[3] = 1'b0;
          write_expect(address, data, RESP_OKAY, strobe);
          apply_settings();
          read_expect(address, trk_reg[t][index], reg_checked(address));
        end

    // Every register of every track distinct, written downwards and then
    // upwards, and read back only after the whole bank is written
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 4 * TRACKS; n++) begin
        int k = (pass == 0) ? 4 * TRACKS - 1 - n : n;
        address = trk_address(k / 4, k % 4);
        data    = {16'($urandom), 8'($urandom), 4'(k / 4), 4'($urandom)};
        if (k % 4 == 0)
          data[3] = 1'b0;
        write_expect(address, data);
        apply_settings();
      end
      for (int t = 0; t < TRACKS; t++)
        for (int index = 0; index < 4; index++) begin
          address = trk_address(t, index);
          read_expect(address, trk_reg[t][index], reg_checked(address));
        end
    end

    for (int round = 0; round < 4; round++) begin
      data   = $urandom;
      strobe = 4'($urandom);
      write_expect(ADDR_CAP_SEL, data, RESP_OKAY, strobe);
      read_expect(ADDR_CAP_SEL, cap_sel_reg, reg_checked(ADDR_CAP_SEL));
    end
    write_expect(ADDR_CAP_CTRL, 32'hFFFF_FFFE);
    read_expect(ADDR_CAP_CTRL, 32'h2, reg_checked(ADDR_CAP_CTRL));
    write_expect(ADDR_CAP_CTRL, 32'h0);
    read_expect(ADDR_CAP_CTRL, 32'h0, reg_checked(ADDR_CAP_CTRL));

    // Read-only registers ignore writes
    write_expect(ADDR_ID, 32'h0);
    read_expect(ADDR_ID, ID_VALUE);
    write_expect(ADDR_CONFIG, 32'h0);
    read_expect(ADDR_CONFIG, {20'd0, 4'(lms_engines), 4'd4, 4'd4}, 32'h0000_0FFF);
    write_expect(ls_address(2, LS_SUM), 32'h1234_5678);
    write_expect(ADDR_CAP_STATUS, 32'hFFFF_FFFF);
    read_expect(ADDR_CAP_STATUS, 32'h0, 32'h0000_FF07);

    // Unmapped addresses
    for (int i = 0; i < 14; i++) begin
      address = (i < unmapped.size()) ? unmapped[i] : {4'($urandom_range(2, 15)), 10'($urandom), 2'b00};
      read_expect(address, 32'h0, 32'hFFFF_FFFF, RESP_DECERR);
      write_expect(address, $urandom, RESP_DECERR);
    end

    // Read and write in one cycle
    for (int t = 0; t < 3; t++) begin
      address   = (t == 0) ? ADDR_CAP_SEL : trk_address(t * 5, 2);
      old_value = (t == 0) ? cap_sel_reg : trk_reg[t * 5][2];
      data      = $urandom;
      fork
        axi_write(address, data, 4'hF, write_response);
        axi_read(address, data, read_response);
      join
      if (write_response !== RESP_OKAY || read_response !== RESP_OKAY)
        fail($sformatf("read and write 0x%04h: responses %b %b", address, read_response, write_response));
      if ((data & reg_checked(address)) !== (old_value & reg_checked(address)))
        fail($sformatf("read and write 0x%04h: read %08h expected old %08h", address, data, old_value));
    end

    // Traffic with the random settings, then loop-state readback
    apply_settings();
    core_cycles(8);
    valid_mode = VALID_RANDOM;
    core_cycles(600);
    drain();
    for (int t = 0; t < TRACKS; t++)
      check_loop_state(t);
  endtask

  task automatic test_capture();
    longint start;
    longint armed;
    longint switch_edge;
    longint trigger;

    valid_mode    = VALID_RANDOM;
    valid_percent = 75;
    write_expect(ADDR_CAP_SEL, 32'h0000_9C52);
    core_cycles(40);

    // Immediate start
    write_expect(ADDR_CAP_CTRL, 32'h1);
    start = response_edge;
    read_expect(ADDR_CAP_STATUS, 32'h1, 32'h3);
    read_expect(ADDR_STATUS, 32'h4, 32'hC);
    read_expect(ADDR_CAP_RAW, 32'h0, 32'h0, RESP_SLVERR);
    read_expect(ADDR_CAP_DET + 16'h0100, 32'h0, 32'h0, RESP_SLVERR);
    write_expect(ADDR_CAP_CTRL, 32'h1);

    // START again, answered at the edge that begins the cycle writing word
    // 255. Busy still reads 1 at that edge, so the START is ignored, although
    // busy falls one clk_core edge before START does. A write driven after a
    // clk_cfg rise is answered six clk_core edges later.
    while (edge_count < start + CAPTURE_WORDS - 7)
      core_cycles(1);
    write_expect(ADDR_CAP_CTRL, 32'h1);
    if (response_edge != start + CAPTURE_WORDS)
      fail($sformatf("START answered at edge %0d, not at %0d in the last capture cycle", response_edge,
                     start + CAPTURE_WORDS));
    read_expect(ADDR_CAP_STATUS, 32'h2, 32'h0000_FF07);
    wait_capture_done();
    read_expect(ADDR_CAP_STATUS, 32'h2, 32'h0000_FF07);
    read_expect(ADDR_STATUS, 32'h8, 32'hC);
    valid_mode = VALID_NONE;
    check_capture(start);

    // Trigger on lane 2 (track 12), with a dropout on unselected track 3 first
    drain();
    write_setting(trk_address(12, 3), 32'h0004_0260);
    write_setting(trk_address(12, 0), 32'h0004_8467 | 32'h8);
    write_setting(trk_address(3, 3), 32'h0004_0260);
    write_setting(trk_address(3, 0), 32'h0004_8467 | 32'h8);
    valid_mode = VALID_RANDOM;
    write_expect(ADDR_CAP_CTRL, 32'h3);
    armed = response_edge;
    read_expect(ADDR_CAP_CTRL, 32'h2, 32'h3);
    core_cycles(60);
    burst_left[3] = 6;
    core_cycles(60);
    read_expect(ADDR_CAP_STATUS, 32'h1, 32'h3);
    burst_left[12] = 5;
    wait_capture_done();
    valid_mode = VALID_NONE;
    trigger = trigger_start(armed, edge_count);
    if (trigger < 0)
      fail("no dropout flag rise on a selected lane");
    else
      check_capture(trigger);

    // CAP_SEL written just before START and again in the capture. A valid
    // sample in every cycle keeps the lanes of the old and new tracks apart.
    valid_mode = VALID_ALWAYS;
    write_expect(ADDR_CAP_SEL, 32'h0000_48AE);
    write_expect(ADDR_CAP_CTRL, 32'h1);
    start = response_edge;
    core_cycles(100);
    write_expect(ADDR_CAP_SEL, 32'h0000_7F13);
    switch_edge = response_edge;
    wait_capture_done();
    valid_mode = VALID_NONE;
    if (switch_edge <= start || switch_edge >= start + CAPTURE_WORDS - 1)
      fail($sformatf("CAP_SEL write at edge %0d outside the capture from %0d", switch_edge, start));
    check_capture(start);

    // Armed capture, CAP_SEL moves lane 1 onto track 6, whose dropout flag
    // is held at 1 by a zero TA level
    drain();
    write_setting(trk_address(6, 3), 32'h0000_0100);
    write_setting(trk_address(6, 0), CTRL_RESET | 32'h8);
    write_expect(ADDR_CAP_SEL, 32'h0000_B1D0);
    valid_mode = VALID_RANDOM;
    write_expect(ADDR_CAP_CTRL, 32'h3);
    armed = response_edge;
    core_cycles(100);
    read_expect(ADDR_CAP_STATUS, 32'h1, 32'h0000_FF03);
    write_expect(ADDR_CAP_SEL, 32'h0000_B160);
    switch_edge = response_edge;
    wait_capture_done();
    valid_mode = VALID_NONE;
    trigger = trigger_start(armed, edge_count);
    if (trigger != switch_edge + cap_sel_delay + 1)
      fail($sformatf("model trigger at %0d, not at the CAP_SEL switch of edge %0d", trigger, switch_edge));
    if (trigger >= 0)
      check_capture(trigger);
    drain();
    write_setting(trk_address(6, 0), CTRL_RESET);
    write_setting(trk_address(6, 3), TA_RESET);

    // START while armed
    write_expect(ADDR_CAP_CTRL, 32'h3);
    read_expect(ADDR_CAP_STATUS, 32'h1, 32'h3);
    write_expect(ADDR_CAP_CTRL, 32'h1);
    core_cycles(400);
    read_expect(ADDR_CAP_STATUS, 32'h1, 32'h3);
    read_expect(ADDR_CAP_DET, 32'h0, 32'h0, RESP_SLVERR);
  endtask

  task automatic test_mbist();
    bit [63:0] captured;
    bit        done;
    bit        run;
    bit [17:0] fail_flags;

    // TAP identity and bypass
    tap_reset();
    tap_dr(32, 64'd0, captured);
    if (captured[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE after reset %08h", captured[31:0]));
    tap_ir(IR_BYPASS);
    tap_dr(8, 64'hA5, captured);
    if (captured[7:0] !== 8'h4A)
      fail($sformatf("BYPASS shifted %02h expected 4A", captured[7:0]));
    check_idcode();

    // The fail flags take no reset and may start set, but TRST clears the
    // TAP's copy and only the rise of done loads it again.
    tap_status(done, run, fail_flags);
    if (done || run || fail_flags !== '0)
      fail($sformatf("MBIST status not idle after reset: done %b run %b fail %05h", done, run, fail_flags));

    // Traffic before the run, a capture left waiting
    valid_mode = VALID_ALWAYS;
    core_cycles(400);
    write_expect(ADDR_CAP_CTRL, 32'h3);
    read_expect(ADDR_CAP_STATUS, 32'h1, 32'h7);

    bist_run_with_traffic(3000);
    read_expect(ADDR_CAP_STATUS, 32'h4, 32'h0000_FF07);
    read_expect(ADDR_STATUS, 32'h0, 32'hF);

    // Traffic after the run against the cleared window
    valid_mode = VALID_ALWAYS;
    core_cycles(600);
    drain();
    for (int t = 0; t < TRACKS; t += 3)
      check_loop_state(t);
    write_expect(ADDR_CAP_CTRL, 32'h1);
    read_expect(ADDR_CAP_STATUS, 32'h1, 32'h7);
  endtask

  // Held coefficient of one track, both signs
  function automatic bit [11:0] held_coef(int t);
    return (t % 2 == 0) ? 12'(160 + 8 * t) : -12'(160 + 8 * t);
  endfunction

  task automatic test_resets();
    bit        hold_seen;
    real       capture_targets [4];
    int        reset_lengths [4] = '{CORE_RESET_CYCLES, CORE_RESET_CYCLES, CORE_RESET_CYCLES + 16, CORE_RESET_CYCLES};
    real       minimum_ns;
    real       since_reset;
    longint    start;
    int        start_offset_step = 2;
    bit [31:0] data;
    bit [1:0]  response;
    bit        previous;
    bit        done;
    bit        run;
    bit [17:0] fail_flags;
    bit [63:0] captured;

    valid_mode = VALID_RANDOM;
    pt_mode    = PT_TAGGED;
    core_cycles($urandom_range(50, 150));

    $display("[%0t] resets: core reset alone", $time);
    // Core reset alone in mid-traffic, core resources answer SLVERR
    fork
      core_reset(80);
      begin
        core_cycles(6);
        valid_mode = VALID_NONE;
        read_expect(ls_address(3, LS_GAIN), 32'h0, 32'h0, RESP_SLVERR);
        read_expect(ADDR_CAP_STATUS, 32'h0, 32'h0, RESP_SLVERR);
        read_expect(ADDR_CAP_RAW + 16'h10, 32'h0, 32'h0, RESP_SLVERR);
        write_expect(ADDR_CAP_CTRL, 32'h1, RESP_SLVERR);
        read_expect(ADDR_STATUS, 32'h1, 32'h1);
        read_expect(ADDR_ID, ID_VALUE);
      end
    join
    read_value(ADDR_STATUS, data);
    if (data[0])
      $display("note: STATUS[0] still set in the first access after the core reset");

    // Loop state as the reset left it, before any new sample
    wait_status_bit(0, 1'b0, 8, "core still in reset", hold_seen);
    for (int t = 0; t < TRACKS; t++)
      check_loop_state(t);
    valid_mode = VALID_RANDOM;
    core_cycles(300);
    drain();
    check_loop_state(7);

    $display("[%0t] resets: core reset with the loops held", $time);
    // A valid sample in every cycle across the release, so that the sample
    // taken at edge 4 still meets the reset value of g
    drain();
    for (int t = 0; t < TRACKS; t++) begin
      write_expect(trk_address(t, 0), CTRL_RESET & ~32'h3);
      write_expect(trk_address(t, 1), {4'h0, held_coef(t), 4'h0, 12'h200 + 12'(96 * t)});
    end
    core_cycles(8);
    apply_settings();
    valid_mode = VALID_ALWAYS;
    core_reset();
    core_cycles(300);
    drain();
    for (int t = 0; t < TRACKS; t += 5)
      check_loop_state(t);
    for (int t = 0; t < TRACKS; t++) begin
      write_expect(trk_address(t, 0), CTRL_RESET);
      write_expect(trk_address(t, 1), GAIN_RESET);
    end
    core_cycles(8);
    apply_settings();
    valid_mode = VALID_RANDOM;

    $display("[%0t] resets: configuration reset alone", $time);
    // Configuration reset alone in mid-traffic and in a capture, whose lanes
    // return to CAP_SEL 0x3210 there. Only fields that the running tracks
    // ignore differ from their defaults.
    write_expect(trk_address(9, 3), 32'h00FF_FF01);
    write_expect(ADDR_CAP_SEL, 32'h0000_0123);
    valid_mode = VALID_ALWAYS;
    write_expect(ADDR_CAP_CTRL, 32'h1);
    start = response_edge;
    core_cycles(50);
    cfg_reset();
    read_expect(trk_address(9, 3), TA_RESET);
    read_expect(ADDR_CAP_SEL, CAP_SEL_RESET, 32'hFFFF);
    wait_capture_done();
    if (lane_history[$].first_cycle <= start || lane_history[$].first_cycle >= start + CAPTURE_WORDS)
      fail($sformatf("CAP_SEL reset at cycle %0d outside the capture from %0d", lane_history[$].first_cycle, start));
    check_capture(start);
    valid_mode = VALID_RANDOM;
    core_cycles(200);

    $display("[%0t] resets: TRST in a BIST run", $time);
    // TAP reset in a BIST run stops it without done
    drain();
    tap_reset();
    tap_run_bit(1'b1, previous);
    wait_status_bit(1, 1'b1, 40, "BIST hold not raised", hold_seen);
    if (!hold_seen)
      return;
    force_bubble = 1'b1;
    core_cycles(200);
    jtag_reset();
    wait_status_bit(1, 1'b0, 40, "BIST still holding after TRST", hold_seen);
    check_idcode();
    tap_status(done, run, fail_flags);
    if (done || run)
      fail($sformatf("MBIST after TRST: done %b run %b", done, run));
    drain();
    force_bubble = 1'b0;
    for (int p = 0; p < QUADS; p++) begin
      quad[p].clear_window();
      shadow[p].clear_window();
    end
    valid_mode = VALID_ALWAYS;
    core_cycles(300);

    $display("[%0t] resets: core reset after a finished run", $time);
    // A finished run with the run bit left high does not restart after a
    // core reset. Each case asserts the reset so that the Capture-DR edge of
    // a status capture, 12.5 TCK periods after its first TCK fall, comes
    // within a clk_core period after a target time. Done must read 0 once
    // the minimum reset length has passed and may read either value before.
    // The third case targets the minimum with the reset still held, and the
    // last one is early enough to read done at 1 in simulation.
    minimum_ns      = CORE_RESET_CYCLES * period_ns;
    capture_targets = '{7 * tck_ns, 5 * tck_ns, minimum_ns, 3 * tck_ns};
    foreach (capture_targets[k]) begin
      if (k > 0)
        tap_run_bit(1'b0, previous);
      bist_run_keep_bit();
      valid_mode = VALID_ALWAYS;
      fork
        tap_status(done, run, fail_flags);
        begin
          @(negedge jtag_tck);
          #(12.5 * tck_ns - capture_targets[k] - period_ns - 0.1);
          core_reset(reset_lengths[k]);
        end
      join
      since_reset = tap_capture_time - core_reset_time;
      if (since_reset < capture_targets[k] || since_reset > capture_targets[k] + 2 * period_ns)
        fail($sformatf("Capture-DR %.2f ns after the core reset, away from its target of %.2f ns", since_reset,
                       capture_targets[k]));
      if (run !== 1'b1)
        fail($sformatf("run bit lost in a core reset %.2f ns before Capture-DR", since_reset));
      if (since_reset >= minimum_ns && done !== 1'b0)
        fail($sformatf("done read high %.2f ns after the core reset, past the minimum of %.2f ns", since_reset,
                       minimum_ns));
      $display("done read %b in a status capture %.2f ns after the core reset", done, since_reset);
      if (fail_flags !== '0)
        fail($sformatf("fail flags %05h after a core reset", fail_flags));
      tap_status(done, run, fail_flags);
      if (done !== 1'b0)
        fail("done high in the next status capture after a core reset");
      core_cycles(300);
      read_expect(ADDR_STATUS, 32'h0, 32'h2);
    end
    tap_run_bit(1'b0, previous);
    tap_idle(6);

    $display("[%0t] resets: core reset at a BIST start", $time);
    // Core reset around the Update-DR of a BIST start. The rise falls inside
    // the reset, or the run that it starts is cleared by it, so no run may
    // follow.
    for (int offset = 12; offset <= 24; offset += start_offset_step) begin
      drain();
      fork
        tap_run_bit(1'b1, previous);
        begin
          repeat (offset) @(negedge jtag_tck);
          core_reset();
        end
      join
      core_cycles(60);
      read_value(ADDR_STATUS, data);
      if (data[1]) begin
        fail($sformatf("BIST started after a core reset at TCK offset %0d", offset));
        force_bubble = 1'b1;
      end
      valid_mode = VALID_ALWAYS;
      core_cycles(100);
      drain();
      tap_run_bit(1'b0, previous);
      tap_idle(6);
    end
    drain();
    force_bubble = 1'b0;

    $display("[%0t] resets: configuration reset in a read", $time);
    // Configuration reset in each cycle of a read of a settings register
    for (int offset = 0; offset < 8; offset++) begin
      fork
        axi_read(trk_address(offset, 1), data, response);
        begin
          repeat (offset) cfg_drive_point();
          axi_abort = 1'b1;
          cfg_reset();
          axi_abort = 1'b0;
        end
      join
      axi_arvalid = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      read_expect(trk_address(offset, 1), GAIN_RESET);
    end

    // Configuration reset in each cycle of a settings write
    for (int offset = 0; offset < 8; offset++) begin
      fork
        axi_write(trk_address(offset, 2), 32'h1234_5678, 4'hF, response);
        begin
          repeat (offset) cfg_drive_point();
          axi_abort = 1'b1;
          cfg_reset();
          axi_abort = 1'b0;
        end
      join
      axi_arvalid = 1'b0;
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      reset_settings();
      read_value(trk_address(offset, 2), data);
      if ((data & 32'h7FFF_7FFF) !== LEVEL_RESET)
        fail($sformatf("TRK_LEVEL(%0d) after a configuration reset in its write: %08h", offset, data));
      write_expect(trk_address(offset, 2), LEVEL_RESET);
    end

    $display("[%0t] resets: core reset in a loop-state read", $time);
    // Core reset in each cycle of a loop-state read
    for (int offset = 0; offset < 10; offset++) begin
      fork
        axi_read(ls_address(offset, LS_GAIN), data, response);
        begin
          repeat (offset) @(negedge clk_core);
          core_reset();
        end
      join
      if (response !== RESP_OKAY && response !== RESP_SLVERR)
        fail($sformatf("loop-state read across a core reset: response %b", response));
      core_cycles(8);
      drain();
      check_loop_state(offset);
      valid_mode = VALID_RANDOM;
    end

    $display("[%0t] resets: all resets together", $time);
    // All three together at their minimum length, from random settings
    for (int t = 0; t < TRACKS; t++)
      write_expect(trk_address(t, 3), $urandom & 32'h00FF_FFFF);
    valid_mode = VALID_ALWAYS;
    core_cycles(100);
    fork
      core_reset();
      cfg_reset();
      jtag_reset();
    join
    tap_idle(3);
    check_idcode();
    for (int t = 0; t < TRACKS; t += 4)
      read_expect(trk_address(t, 3), TA_RESET);
    core_cycles(300);
    drain();
    check_loop_state(11);
  endtask

  // A complete BIST run whose run bit stays high
  task automatic bist_run_keep_bit();
    bit        hold_seen;
    bit        previous;
    bit [17:0] fail_flags;
    drain();
    tap_run_bit(1'b1, previous);
    wait_status_bit(1, 1'b1, 40, "BIST hold not raised", hold_seen);
    if (!hold_seen)
      return;
    force_bubble = 1'b1;
    wait_bist_done(fail_flags);
    if (fail_flags !== '0)
      fail($sformatf("MBIST fail flags %05h", fail_flags));
    drain();
    force_bubble = 1'b0;
    for (int p = 0; p < QUADS; p++) begin
      quad[p].clear_window();
      shadow[p].clear_window();
    end
  endtask

  task automatic test_gaps();
    bit [31:0] coef_before [TRACKS];
    bit [31:0] coef_after;
    int        periods [4] = '{2, 2, 4, 4};
    bit [3:0]  masks [4]   = '{4'b0001, 4'b0010, 4'b0001, 4'b0111};

    // Each pattern starts the coefficients far from their settling point,
    // so that a served track must move
    for (int t = 0; t < TRACKS; t++)
      write_setting(trk_address(t, 1), (t % 2 == 0) ? 32'h04B0_0400 : 32'hFB50_0400);

    for (int length = 1; length <= 8; length++) begin
      gap_lengths.push_back(length);
      gap_lengths.push_back(length);
    end
    valid_mode = VALID_GAPS;
    core_cycles(300);
    valid_mode = VALID_RANDOM;
    valid_percent = 50;
    core_cycles(300);

    for (int pattern = 0; pattern < 4; pattern++) begin
      drain();
      for (int t = 0; t < TRACKS; t++)
        write_setting(trk_address(t, 0), 32'h0004_8065);
      for (int t = 0; t < TRACKS; t++)
        write_setting(trk_address(t, 0), 32'h0004_8067);
      for (int t = 0; t < TRACKS; t++)
        read_value(ls_address(t, LS_GAIN), coef_before[t]);
      valid_period     = periods[pattern];
      valid_slots_mask = masks[pattern];
      valid_mode       = VALID_PERIOD;
      core_cycles(300);
      drain();
      for (int t = 0; t < TRACKS; t++) begin
        read_value(ls_address(t, LS_GAIN), coef_after);
        if (coef_after !== quad[t / 4].track[t % 4].loop_state(LS_GAIN))
          fail($sformatf("LS_GAIN track %0d: got %08h expected %08h", t, coef_after,
                         quad[t / 4].track[t % 4].loop_state(LS_GAIN)));
        if (coef_after[27:16] == coef_before[t][27:16])
          fail($sformatf("coefficient of track %0d did not move from %03h with valid period %0d", t, coef_before[t][27:16], periods[pattern]));
      end
    end
  endtask

  // BIST runs cut short by TRST 3 to 39 ns after the Update-DR fall, each
  // checked through LS_SUM. A flush of zero samples, whose error is 0 with
  // baseline_en at 0, fills the window with known errors much faster than
  // reading back 256 single samples.
  task automatic test_bist_abort();
    localparam int SINGLES       = 8;
    localparam int TCK_TO_UPDATE = 15;
    real       offset;
    real       phase;
    real       target;
    real       first_fall;
    real       distance;
    real       best;
    int        extra;
    int        runs      = 0;
    int        held_runs = 0;
    bit        held;
    int        worst;
    int        difference;
    int        expected_sum;
    int        window_errors [3][WINDOW];
    int        head;
    int        t;
    bit [31:0] data;
    bit [31:0] want;
    script_t   step;
    bit        done;
    bit        run;
    bit [17:0] fail_flags;

    for (int n = 0; n < TRACKS; n++)
      write_setting(trk_address(n, 0), 32'h0004_8463);
    valid_mode = VALID_ALWAYS;
    core_cycles(200);
    drain();
    for (int k = 0; k < 3; k++)
      check_loop_state(hold_tracks[k]);

    // An aborted hold drops samples at cycles that no port announces, so the
    // model cannot follow the tracks from here on. det_data is compared
    // again after the core reset at the end.
    det_checks = 1'b0;

    for (offset = 3.0; offset < 40.0; offset += 2.0) begin
      runs++;
      worst = 0;

      // Run bit pulse in full-rate traffic, CAP_STATUS[2] cleared by a START
      data_mode  = DATA_REAL;
      valid_mode = VALID_ALWAYS;
      write_expect(ADDR_CAP_CTRL, 32'h1);
      core_cycles(8);

      // Idle TCK cycles that bring the Update-DR fall near the target phase
      target = (real'((runs - 1) % 8) + 0.5) * period_ns / 8.0;
      @(negedge jtag_tck);
      first_fall = $realtime + tck_ns;
      extra      = 0;
      best       = period_ns;
      for (int j = 0; j < 8; j++) begin
        distance = core_phase(first_fall + real'(TCK_TO_UPDATE + j) * tck_ns - target);
        distance = (distance > period_ns / 2.0) ? period_ns - distance : distance;
        if (distance < best) begin
          best  = distance;
          extra = j;
        end
      end
      tap_idle(extra);

      drop_watch_start();
      tap_ir(IR_MBIST_CTRL);
      tap_enter_update_dr();
      phase = core_phase($realtime);
      #(offset);
      jtag_trst_n = 1'b0;

      // TRST is released at a TCK fall, away from the rising edge that its
      // synchronizer samples, so that gate-level runs meet its recovery time
      #(TRST_CYCLES * tck_ns);
      @(negedge jtag_tck);
      jtag_trst_n = 1'b1;
      tap_idle(3);
      tap_reset();
      core_cycles(300);

      // Window flush
      data_mode = DATA_ZERO;
      core_cycles(WINDOW + 4);
      drop_watch = 1'b0;
      drain();
      held = dropped_slots[0] > 0;
      if (dropped_slots[1] != dropped_slots[0] || dropped_slots[2] != dropped_slots[0])
        fail($sformatf("tracks %0d, %0d and %0d dropped %0d, %0d and %0d samples in one hold", hold_tracks[0],
                       hold_tracks[1], hold_tracks[2], dropped_slots[0], dropped_slots[1], dropped_slots[2]));
      if (held)
        held_runs++;
      read_expect(ADDR_STATUS, 32'h0, 32'h2);
      read_value(ADDR_CAP_STATUS, data);
      if (data[2] !== held)
        fail($sformatf("TRST %.1f ns: CAP_STATUS[2] %b with %0d samples dropped", offset, data[2], dropped_slots[0]));

      for (int k = 0; k < 3; k++) begin
        t = hold_tracks[k];
        read_expect(ls_address(t, LS_ERR), 32'h0);
        read_value(ls_address(t, LS_SUM), data);
        difference = int'(data);
        if (difference != 0)
          fail($sformatf("track %0d, TRST %.1f ns: LS_SUM %0d after 256 zero errors", t, offset, difference));
        if (difference < 0)
          difference = -difference;
        if (difference > worst)
          worst = difference;
        for (int i = 0; i < WINDOW; i++)
          window_errors[k][i] = 0;
      end
      head = 0;

      // Single samples against the window model
      for (int n = 0; n < SINGLES; n++) begin
        step.valid = 1'b1;
        step.first = 1'b0;
        for (int i = 0; i < TRACKS; i++)
          step.data[8 * i +: 8] = 8'(real_sample(i));
        step.shadow = step.data;
        script.push_back(step);
        core_cycles(12);
        for (int k = 0; k < 3; k++) begin
          t = hold_tracks[k];
          read_value(ls_address(t, LS_ERR), data);
          window_errors[k][head] = sign_extend(32'(data[15:0]), 16);
          expected_sum = 0;
          for (int i = 0; i < WINDOW; i++)
            expected_sum += window_errors[k][i];
          read_value(ls_address(t, LS_SUM), data);
          difference = int'(data) - expected_sum;
          if (difference != 0)
            fail($sformatf("track %0d, TRST %.1f ns: LS_SUM %0d, sum of the last 256 errors %0d", t, offset,
                           int'(data), expected_sum));
          if (difference < 0)
            difference = -difference;
          if (difference > worst)
            worst = difference;
        end
        head = (head + 1) % WINDOW;
      end

      // Window pointer and fill flag after a hold
      if (held)
        for (int k = 0; k < 3; k++) begin
          t    = hold_tracks[k];
          want = {7'd0, valid_after_drop[k] >= WINDOW, 8'(valid_after_drop[k]), 16'd0};
          read_value(ls_address(t, LS_TA), data);
          if ((data & 32'h01FF_0000) !== want)
            fail($sformatf("track %0d, TRST %.1f ns: LS_TA %08h, %0d valid samples since the hold", t, offset, data,
                           valid_after_drop[k]));
        end

      $display("bist_abort: TRST %4.1f ns after the Update-DR fall, %.2f ns after a clk_core rise: hold %s, %0d dropped, worst LS_SUM difference %0d",
               offset, phase, held ? "seen" : "none", dropped_slots[0], worst);
    end

    $display("bist_abort: %0d of %0d runs held the tracks", held_runs, runs);
    if (held_runs == 0)
      fail("no TRST offset of the sweep gave a BIST hold");
    tap_status(done, run, fail_flags);
    if (done || run)
      fail($sformatf("MBIST after the sweep: done %b run %b", done, run));

    // Model and tracks together again
    core_reset();
    core_cycles(8);
    det_checks = 1'b1;
    data_mode  = DATA_REAL;
    valid_mode = VALID_ALWAYS;
    core_cycles(300);
    drain();
    for (int k = 0; k < 3; k++)
      check_loop_state(hold_tracks[k]);
  endtask

  // Run bit updated with TCK stopped low in Update-DR
  task automatic test_tap_update();
    bit [31:0] status;
    longint    stop_edge;
    longint    hold_edge = -1;
    bit        hold_seen;

    for (int t = 0; t < TRACKS; t++)
      write_setting(trk_address(t, 0), 32'h0004_8461);
    valid_mode = VALID_ALWAYS;
    core_cycles(200);

    // Zero samples with the baseline and LMS off change neither g, c nor
    // LS_ERR, so the model agrees with the tracks whichever sample the hold
    // drops first. Only det_data waits for the hold to settle.
    data_mode = DATA_ZERO;
    tap_ir(IR_MBIST_CTRL);
    drop_watch_start();
    tap_enter_update_dr();
    tck_stopped  = 1'b1;
    stop_edge    = edge_count;
    force_bubble = 1'b1;
    det_checks   = 1'b0;

    // STATUS through AXI with TCK stopped low
    while (edge_count < stop_edge + 300) begin
      read_value(ADDR_STATUS, status);
      if (status[1] && hold_edge < 0)
        hold_edge = edge_count;
    end
    drop_watch = 1'b0;
    if (hold_edge < 0)
      fail("STATUS[1] read 0 for 300 clk_core cycles with TCK stopped low in Update-DR");
    else
      $display("tap_update: STATUS[1] read 1 %0d clk_core cycles after TCK stopped", hold_edge - stop_edge);
    for (int k = 0; k < 3; k++)
      if (dropped_slots[k] == 0)
        fail($sformatf("track %0d: no sample dropped with TCK stopped low in Update-DR", hold_tracks[k]));
    $display("tap_update: %0d samples dropped on track %0d with TCK stopped", dropped_slots[0], hold_tracks[0]);

    // Run finished with TCK running
    tck_stopped = 1'b0;
    wait_status_bit(1, 1'b1, 40, "BIST hold not raised", hold_seen);
    core_cycles(10);
    det_checks = 1'b1;
    core_cycles(100);
    valid_mode = VALID_NONE;
    bist_finish();

    // Traffic after the run
    data_mode  = DATA_REAL;
    valid_mode = VALID_ALWAYS;
    core_cycles(300);
    drain();
    for (int t = 0; t < TRACKS; t += 5)
      check_loop_state(t);
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    bit [31:0] config_value;
    real       watchdog_us = 1500.0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("print=%d", error_print_limit));
    void'($value$plusargs("cap_sel_delay=%d", cap_sel_delay));
    reset_settings();
    for (int t = 0; t < TRACKS; t++) begin
      nrz_bits[t]   = 3'($urandom);
      burst_left[t] = 0;
      wander[t]     = 0;
    end
    build_models();

    fork
      begin
        #(watchdog_us * 1000.0);
        $display("BENCH FAIL watchdog in test %s", test_name);
        $finish;
      end
    join_none

    // Power-up: all resets asserted at their minimum length
    core_cycles(CORE_RESET_CYCLES + 4);
    rst_core_n  = 1'b1;
    rst_cfg_n   = 1'b1;
    jtag_trst_n = 1'b1;
    core_cycles(12);

    read_value(ADDR_CONFIG, config_value);
    if (config_value[11:8] == 4'd2 || config_value[11:8] == 4'd4) begin
      lms_engines = int'(config_value[11:8]);
    end else begin
      fail($sformatf("CONFIG %08h: LMS_ENGINES not 2 or 4", config_value));
    end
    if (lms_engines != 4)
      for (int p = 0; p < QUADS; p++) begin
        quad[p]   = new(lms_engines);
        shadow[p] = new(lms_engines);
      end
    apply_settings();
    tap_reset();

    case (test_name)
      "sustained":   test_sustained();
      "virus":       test_virus();
      "loops":       test_loops();
      "passthrough": test_passthrough();
      "ta":          test_ta();
      "regs":        test_regs();
      "capture":     test_capture();
      "mbist":       test_mbist();
      "resets":      test_resets();
      "gaps":        test_gaps();
      "bist_abort":  test_bist_abort();
      "tap_update":  test_tap_update();
      default:       fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    $display("FIGURE cycles %0d", edge_count);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d cycles with det_data mismatches", errors, det_mismatches);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
