// ============================================================================
// mbist_fault_tb.sv  MBIST runs through the TAP with stuck SRAM bits
// ============================================================================

`timescale 1ns/1ps

module mbist_fault_tb;

  // ==========================================================================
  // Clocks and design
  // ==========================================================================

  real period_ns = 7.27;
  real tck_ns    = 50.0;

  logic clk_core = 1'b0;
  logic clk_cfg  = 1'b0;
  logic jtag_tck = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #(period_ns / 2.0);
    forever begin
      clk_core = 1'b1;
      clk_cfg  = ~clk_cfg;
      #(period_ns / 2.0);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // tck_stretch lengthens the low phase of the next TCK cycle once
  realtime tck_stretch = 0.0;

  initial begin
    realtime stretch;
    #3.3;
    forever begin
      jtag_tck    = 1'b1;
      stretch     = tck_stretch;
      tck_stretch = 0.0;
      #(tck_ns / 2.0);
      jtag_tck = 1'b0;
      #(tck_ns / 2.0 + stretch);
    end
  end

  logic         rst_core_n  = 1'b0;
  logic         rst_cfg_n   = 1'b0;
  logic         jtag_trst_n = 1'b0;
  logic         jtag_tms    = 1'b1;
  logic         jtag_tdi    = 1'b0;
  logic         jtag_tdo;
  logic [207:0] det_data;
  logic [127:0] pt_out_data;
  logic         pt_out_valid;
  logic         axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid;
  logic [1:0]   axi_bresp, axi_rresp;
  logic [31:0]  axi_rdata;
  logic [7:0]   scan_out;

  ajka_agc dut (
    .clk_core     (clk_core),
    .clk_cfg      (clk_cfg),
    .jtag_tck     (jtag_tck),
    .rst_core_n   (rst_core_n),
    .rst_cfg_n    (rst_cfg_n),
    .jtag_trst_n  (jtag_trst_n),
    .adc_data     (128'd0),
    .adc_valid    (1'b0),
    .det_data     (det_data),
    .pt_in_data   (128'd0),
    .pt_in_valid  (1'b0),
    .pt_out_data  (pt_out_data),
    .pt_out_valid (pt_out_valid),
    .axi_awaddr   (16'd0),
    .axi_awprot   (3'd0),
    .axi_awvalid  (1'b0),
    .axi_awready  (axi_awready),
    .axi_wdata    (32'd0),
    .axi_wstrb    (4'd0),
    .axi_wvalid   (1'b0),
    .axi_wready   (axi_wready),
    .axi_bresp    (axi_bresp),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (1'b1),
    .axi_araddr   (16'd0),
    .axi_arprot   (3'd0),
    .axi_arvalid  (1'b0),
    .axi_arready  (axi_arready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (1'b1),
    .jtag_tms     (jtag_tms),
    .jtag_tdi     (jtag_tdi),
    .jtag_tdo     (jtag_tdo),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  int errors = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0t] FAIL %s", $time, message);
  endfunction

  // ==========================================================================
  // Fault injection
  // ==========================================================================

  // Memories 0 to 15 are the window SRAMs in fail-flag order, 16 the raw and
  // 17 the det_data capture SRAM. The stuck bit is forced on the wrapper's
  // read data, taken from the kit model's output register so that every
  // other bit still follows the memory.
  localparam int NO_FAULT = 8'hFF;

  int          fault_memory = NO_FAULT;
  bit          fault_port_b;
  bit   [63:0] fault_keep   = '1;
  bit   [63:0] fault_set    = '0;

  `define WINDOW_FAULT(QUAD, P, I) \
    if (fault_memory == 4 * P + I) begin \
      if (fault_port_b) \
        force dut.QUAD.g_track[I].u_window.b_dout = \
          (dut.QUAD.g_track[I].u_window.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_b_r & fault_keep[15:0]) | fault_set[15:0]; \
      else \
        force dut.QUAD.g_track[I].u_window.a_dout = \
          (dut.QUAD.g_track[I].u_window.u_macro.i_SRAM_2P_behavioral_bm_bist.dr_a_r & fault_keep[15:0]) | fault_set[15:0]; \
    end

  `define WINDOW_CLEAR(QUAD, I) \
    release dut.QUAD.g_track[I].u_window.a_dout; \
    release dut.QUAD.g_track[I].u_window.b_dout;

  `define CAPTURE_FAULT(MEMORY, SRAM) \
    if (fault_memory == MEMORY) \
      force dut.u_capture.SRAM.dout = \
        (dut.u_capture.SRAM.u_macro.i_SRAM_1P_behavioral_bm_bist.dr_r & fault_keep) | fault_set;

  task automatic inject();
    `WINDOW_FAULT(u_quad0, 0, 0) `WINDOW_FAULT(u_quad0, 0, 1) `WINDOW_FAULT(u_quad0, 0, 2) `WINDOW_FAULT(u_quad0, 0, 3)
    `WINDOW_FAULT(u_quad1, 1, 0) `WINDOW_FAULT(u_quad1, 1, 1) `WINDOW_FAULT(u_quad1, 1, 2) `WINDOW_FAULT(u_quad1, 1, 3)
    `WINDOW_FAULT(u_quad2, 2, 0) `WINDOW_FAULT(u_quad2, 2, 1) `WINDOW_FAULT(u_quad2, 2, 2) `WINDOW_FAULT(u_quad2, 2, 3)
    `WINDOW_FAULT(u_quad3, 3, 0) `WINDOW_FAULT(u_quad3, 3, 1) `WINDOW_FAULT(u_quad3, 3, 2) `WINDOW_FAULT(u_quad3, 3, 3)
    `CAPTURE_FAULT(16, u_sram_raw)
    `CAPTURE_FAULT(17, u_sram_det)
  endtask

  task automatic remove();
    `WINDOW_CLEAR(u_quad0, 0) `WINDOW_CLEAR(u_quad0, 1) `WINDOW_CLEAR(u_quad0, 2) `WINDOW_CLEAR(u_quad0, 3)
    `WINDOW_CLEAR(u_quad1, 0) `WINDOW_CLEAR(u_quad1, 1) `WINDOW_CLEAR(u_quad1, 2) `WINDOW_CLEAR(u_quad1, 3)
    `WINDOW_CLEAR(u_quad2, 0) `WINDOW_CLEAR(u_quad2, 1) `WINDOW_CLEAR(u_quad2, 2) `WINDOW_CLEAR(u_quad2, 3)
    `WINDOW_CLEAR(u_quad3, 0) `WINDOW_CLEAR(u_quad3, 1) `WINDOW_CLEAR(u_quad3, 2) `WINDOW_CLEAR(u_quad3, 3)
    release dut.u_capture.u_sram_raw.dout;
    release dut.u_capture.u_sram_det.dout;
    fault_memory = NO_FAULT;
    fault_keep   = '1;
    fault_set    = '0;
  endtask

  // ==========================================================================
  // TAP master
  // ==========================================================================

  localparam bit [3:0] IR_MBIST_CTRL   = 4'b1000;
  localparam bit [3:0] IR_MBIST_STATUS = 4'b1001;

  longint  tck_edges       = 0;
  longint  done_edge       = -1;
  bit      core_done       = 1'b0;
  longint  capture_edge    = -1;
  realtime capture_time    = 0.0;
  bit      capture_pending = 1'b0;

  // The core's done as the TAP's first synchronizer flop samples it. Only
  // this edge is taken from inside the design, every verdict is read at TDO.
  // Both edges are numbered here, so that no task wakes in between.
  always @(posedge jtag_tck) begin
    tck_edges++;
    if (dut.u_mbist_ctrl.done === 1'b1 && !core_done)
      done_edge = tck_edges;
    core_done = dut.u_mbist_ctrl.done === 1'b1;
    if (capture_pending) begin
      capture_edge    = tck_edges;
      capture_time    = $realtime;
      capture_pending = 1'b0;
    end
  end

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

  // From Run-Test/Idle back to Run-Test/Idle. The third step's edge is the
  // Capture-DR edge.
  task automatic tap_shift(bit instruction, int length, bit [31:0] data_in, output bit [31:0] data_out);
    bit tdo;
    data_out = '0;
    tap_step(1'b1, 1'b0, tdo);
    if (instruction)
      tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
    @(negedge jtag_tck);
    jtag_tms        = 1'b0;
    capture_pending = 1'b1;
    @(posedge jtag_tck);
    for (int i = 0; i < length; i++) begin
      tap_step(i == length - 1, data_in[i], tdo);
      data_out[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  task automatic tap_ir(bit [3:0] instruction);
    bit [31:0] captured;
    tap_shift(1'b1, 4, 32'(instruction), captured);
    if (captured[3:0] !== 4'b0001)
      fail($sformatf("IR capture %b expected 0001", captured[3:0]));
  endtask

  task automatic status(output bit done, output bit run, output bit [17:0] flags);
    bit [31:0] captured;
    tap_shift(1'b0, 20, 32'd0, captured);
    done  = captured[0];
    run   = captured[1];
    flags = captured[19:2];
  endtask

  task automatic run_bit(bit value, output bit previous);
    bit [31:0] captured;
    tap_ir(IR_MBIST_CTRL);
    tap_shift(1'b0, 1, 32'(value), captured);
    previous = captured[0];
    tap_ir(IR_MBIST_STATUS);
  endtask

  // Back-to-back status captures, from Select-DR-Scan to Select-DR-Scan
  // through Update-DR, one Capture-DR every 24 TCK cycles
  task automatic status_next(output bit done, output bit run, output bit [17:0] flags);
    bit        tdo;
    bit [31:0] captured;
    captured = '0;
    tap_step(1'b0, 1'b0, tdo);
    @(negedge jtag_tck);
    jtag_tms        = 1'b0;
    capture_pending = 1'b1;
    @(posedge jtag_tck);
    for (int i = 0; i < 20; i++) begin
      tap_step(i == 19, 1'b0, tdo);
      captured[i] = tdo;
    end
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    done  = captured[0];
    run   = captured[1];
    flags = captured[19:2];
  endtask

  // Select-DR-Scan to Run-Test/Idle through an unread capture
  task automatic status_leave();
    bit tdo;
    tap_step(1'b0, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b1, 1'b0, tdo);
    tap_step(1'b0, 1'b0, tdo);
  endtask

  // ==========================================================================
  // One BIST run
  // ==========================================================================

  localparam int POLL_EDGES = 25;
  localparam int POLL_LIMIT = 400;

  // Distances from done_edge to the Capture-DR edge, over all runs
  int first_done_distance = 1 << 30;
  int last_low_distance   = -(1 << 30);

  task automatic bist_run(string name, int phase, bit [17:0] expected);
    bit        done;
    bit        run;
    bit        previous;
    bit [17:0] flags;
    int        polls;
    int        distance;

    done_edge = -1;
    run_bit(1'b1, previous);
    if (previous !== 1'b0)
      fail($sformatf("%s: run bit captured %b before the run", name, previous));

    // Poll at every phase of the capture against the synchronizer
    tap_idle(phase);
    polls = 0;
    do begin
      status(done, run, flags);
      polls++;
      distance = (done_edge < 0) ? -(1 << 20) : int'(capture_edge - done_edge);
      if (run !== 1'b1)
        fail($sformatf("%s: run bit reads 0 during the run", name));
      if (done && done_edge < 0)
        fail($sformatf("%s: done reads 1 before the core's done rose", name));
      if (!done && flags !== '0)
        fail($sformatf("%s: flags %05h before done, not cleared by the run start", name, flags));
      if (!done && done_edge >= 0 && distance > last_low_distance)
        last_low_distance = distance;
    end while (!done && polls < POLL_LIMIT);

    if (!done) begin
      fail($sformatf("%s: done not read in %0d captures", name, polls));
      return;
    end
    if (distance < first_done_distance)
      first_done_distance = distance;
    if (flags !== expected)
      fail($sformatf("%s phase %0d: flags %05h expected %05h in the first capture with done, at TCK edge %0d from the core's done",
                     name, phase, flags, expected, distance));

    // A repeated write of 1 starts nothing and keeps the flags
    run_bit(1'b1, previous);
    if (previous !== 1'b1)
      fail($sformatf("%s: run bit captured %b after done", name, previous));
    status(done, run, flags);
    if (done !== 1'b1 || flags !== expected)
      fail($sformatf("%s: after a repeated run write done %b flags %05h expected 1 %05h", name, done, flags, expected));

    // Run bit back to 0, done falls and the flags stay
    run_bit(1'b0, previous);
    polls = 0;
    do begin
      status(done, run, flags);
      polls++;
      if (done && flags !== expected)
        fail($sformatf("%s: flags %05h expected %05h while done falls", name, flags, expected));
    end while (done && polls < 20);
    if (done || run)
      fail($sformatf("%s: done %b run %b after the run bit fell", name, done, run));
    if (flags !== expected)
      fail($sformatf("%s: flags %05h expected %05h after the run bit fell", name, flags, expected));
    tap_idle(16);
  endtask

  // ==========================================================================
  // One BIST run with a core reset after done
  // ==========================================================================

  localparam int      MAX_DELAY      = 16;
  localparam int      RESET_CYCLES   = 32;
  localparam realtime RESET_MINIMUM  = 232.6;
  localparam int      TRAIN_PERIOD   = 24;
  localparam int      FIRST_DISTANCE = 2;
  localparam int      LAST_DISTANCE  = 5;
  localparam realtime STRETCHES [3]  = '{0.0, 16.7, 33.3};

  int        reset_delay    = -1;
  bit        reset_released = 1'b0;
  realtime   reset_time     = -1.0;

  // Counts per delay, distances in TCK edges from done_edge
  int        delay_runs     [MAX_DELAY + 1];
  int        delay_done     [MAX_DELAY + 1];
  int        delay_wrong    [MAX_DELAY + 1];
  int        delay_nearest  [MAX_DELAY + 1];
  int        delay_farthest [MAX_DELAY + 1];
  bit [15:0] delay_read     [MAX_DELAY + 1];

  // Armed by reset_run, rst_core_n falls at the falling clk_core edge that
  // ends cycle reset_delay after the edge at which the core's done rises.
  initial forever begin
    int delay;
    @(posedge dut.u_mbist_ctrl.done);
    if (reset_delay >= 0) begin
      delay       = reset_delay;
      reset_delay = -1;
      @(negedge clk_core);
      repeat (delay) @(negedge clk_core);
      rst_core_n = 1'b0;
      reset_time = $realtime;
      repeat (RESET_CYCLES) @(negedge clk_core);
      rst_core_n     = 1'b1;
      reset_released = 1'b1;
    end
  end

  // The run bit starts the run from TCK, which fixes the phase of done
  // against TCK to within one clk_core cycle. One TCK cycle during the run is
  // stretched, so that done rises at other phases and a short done pulse is
  // also seen by the synchronizer.
  task automatic reset_run(string name, int delay, int idle, realtime stretch, bit [17:0] expected,
                           output int first_distance);
    bit        done;
    bit        run;
    bit        previous;
    bit        tdo;
    bit [17:0] flags;
    int        polls;
    int        distance;

    done_edge      = -1;
    first_distance = -(1 << 20);
    reset_released = 1'b0;
    reset_time     = -1.0;
    reset_delay    = delay;
    run_bit(1'b1, previous);
    if (previous !== 1'b0)
      fail($sformatf("%s d %0d: run bit captured %b before the run", name, delay, previous));
    tck_stretch = stretch;

    tap_idle(idle);
    tap_step(1'b1, 1'b0, tdo);
    polls = 0;
    do begin
      status_next(done, run, flags);
      polls++;
      distance = (done_edge < 0) ? -(1 << 20) : int'(capture_edge - done_edge);
      if (done_edge >= 0 && first_distance == -(1 << 20))
        first_distance = distance;
      if (distance >= 0 && distance < 16)
        delay_read[delay][distance] = 1'b1;
      if (done) begin
        if (done_edge < 0)
          fail($sformatf("%s d %0d: done reads 1 before the core's done rose", name, delay));
        if (flags !== expected) begin
          delay_wrong[delay]++;
          fail($sformatf("%s d %0d stretch %.1f: flags %05h expected %05h with done at TCK edge %0d from the core's done",
                         name, delay, stretch, flags, expected, distance));
        end
        if (reset_time >= 0.0 && capture_time - reset_time >= RESET_MINIMUM)
          fail($sformatf("%s d %0d: done reads 1 at Capture-DR %.1f ns after the core reset", name, delay,
                         capture_time - reset_time));
        delay_done[delay]++;
        if (distance < delay_nearest[delay])
          delay_nearest[delay] = distance;
        if (distance > delay_farthest[delay])
          delay_farthest[delay] = distance;
      end
    end while (!(reset_released && !done) && polls < POLL_LIMIT);
    status_leave();
    delay_runs[delay]++;

    if (!reset_released) begin
      reset_delay = -1;
      fail($sformatf("%s d %0d: no core reset, the core's done did not rise in %0d captures", name, delay, polls));
    end

    // The run bit stays high through the core reset and starts nothing
    run_bit(1'b0, previous);
    if (previous !== 1'b1)
      fail($sformatf("%s d %0d: run bit captured %b after the core reset", name, delay, previous));
    tap_idle(16);
  endtask

  // The first run at each stretch finds where the capture train falls
  // against done. Every later run shifts the train so that a capture lands
  // at each distance from FIRST_DISTANCE to LAST_DISTANCE for each delay.
  task automatic reset_sweep(string name, bit [17:0] expected);
    int    offset;
    int    first_distance;
    int    idle;
    int    runs;
    int    captures;
    string read;

    foreach (delay_runs[d]) begin
      delay_runs[d]     = 0;
      delay_done[d]     = 0;
      delay_nearest[d]  = 1 << 30;
      delay_farthest[d] = -(1 << 30);
      delay_wrong[d]    = 0;
      delay_read[d]     = '0;
    end
    foreach (STRETCHES[s]) begin
      reset_run(name, MAX_DELAY, 0, STRETCHES[s], expected, first_distance);
      if (first_distance == -(1 << 20)) begin
        fail($sformatf("%s stretch %.1f: no capture after the core's done in the first run", name, STRETCHES[s]));
        continue;
      end
      offset = (first_distance % TRAIN_PERIOD + TRAIN_PERIOD) % TRAIN_PERIOD;

      for (int d = 0; d <= MAX_DELAY; d++)
        for (int k = FIRST_DISTANCE; k <= LAST_DISTANCE; k++) begin
          idle = ((k - offset) % TRAIN_PERIOD + TRAIN_PERIOD) % TRAIN_PERIOD;
          reset_run(name, d, idle, STRETCHES[s], expected, first_distance);
        end
    end

    runs     = 0;
    captures = 0;
    for (int d = 0; d <= MAX_DELAY; d++) begin
      runs     += delay_runs[d];
      captures += delay_done[d];
      read      = "";
      for (int k = 0; k < 16; k++)
        if (delay_read[d][k])
          read = {read, $sformatf(" %0d", k)};
      if (delay_done[d] == 0)
        $display("reset d %2d: %0d runs, captures at TCK edges%s, none read done 1", d, delay_runs[d], read);
      else
        $display("reset d %2d: %0d runs, captures at TCK edges%s, %0d read done 1 at edges %0d to %0d, %0d of them with other flags",
                 d, delay_runs[d], read, delay_done[d], delay_nearest[d], delay_farthest[d], delay_wrong[d]);
      if (delay_done[d] == 0)
        fail($sformatf("%s: no capture read done 1 with the core reset %0d cycles after done", name, d));
    end
    $display("%s with a core reset 0 to %0d cycles after done: %0d runs, %0d captures read done 1, expected flags %05h",
             name, MAX_DELAY, runs, captures, expected);
  endtask

  // ==========================================================================
  // Cases
  // ==========================================================================

  localparam int CASE_FIELDS = 5;
  localparam int MAX_CASES   = 32;
  localparam bit [31:0] EMPTY = 32'hFFFF_FFFF;

  bit [31:0] words [CASE_FIELDS * MAX_CASES];

  function automatic int load_cases(string case_file);
    int cases;
    foreach (words[i])
      words[i] = EMPTY;
    $readmemh(case_file, words);

    cases = 0;
    while (cases < MAX_CASES && words[CASE_FIELDS * cases] != EMPTY)
      cases++;
    if (cases == 0)
      fail($sformatf("no case read from %s", case_file));
    for (int i = 0; i < CASE_FIELDS; i++)
      if (cases > 0 && words[CASE_FIELDS * (cases - 1) + i] == EMPTY)
        fail($sformatf("%s: last case has fewer than %0d fields", case_file, CASE_FIELDS));
    return cases;
  endfunction

  // Sets the fault of case c, to be applied by inject
  function automatic bit fault_case(int c, output string name, output bit [17:0] expected);
    int memory;
    int port_b;
    int bit_index;
    int stuck;

    memory    = int'(words[CASE_FIELDS * c]);
    port_b    = int'(words[CASE_FIELDS * c + 1]);
    bit_index = int'(words[CASE_FIELDS * c + 2]);
    stuck     = int'(words[CASE_FIELDS * c + 3]);
    expected  = 18'(words[CASE_FIELDS * c + 4]);
    name      = $sformatf("case %0d (memory %0d port %s bit %0d stuck at %0d)", c, memory,
                          port_b ? "B" : "A", bit_index, stuck);

    if (!(memory < 18 || memory == NO_FAULT) || port_b > 1 || stuck > 1 ||
        bit_index >= ((memory < 16) ? 16 : 64) || (memory >= 16 && port_b != 0) ||
        words[CASE_FIELDS * c + 4] > 32'h3FFFF) begin
      fail($sformatf("%s: not a valid case", name));
      return 1'b0;
    end

    fault_memory = memory;
    fault_port_b = port_b[0];
    fault_keep   = ~(64'd1 << bit_index);
    fault_set    = 64'(stuck) << bit_index;
    return 1'b1;
  endfunction

  initial begin
    string     case_file;
    string     reset_file;
    int        phases = POLL_EDGES;
    int        cases;
    bit [17:0] expected;
    string     name;

    if (!$value$plusargs("cases=%s", case_file)) begin
      $display("BENCH FAIL no +cases= file");
      $finish;
    end
    void'($value$plusargs("phases=%d", phases));
    cases = load_cases(case_file);

    // All resets at their minimum length
    repeat (36) @(negedge clk_core);
    rst_core_n  = 1'b1;
    rst_cfg_n   = 1'b1;
    jtag_trst_n = 1'b1;
    repeat (20) @(negedge clk_core);
    tap_idle(4);
    tap_ir(IR_MBIST_STATUS);

    for (int c = 0; c < cases; c++) begin
      if (!fault_case(c, name, expected))
        continue;
      inject();

      for (int phase = 0; phase < phases; phase++)
        bist_run(name, phase, expected);
      remove();
      $display("%s: %0d runs, expected flags %05h", name, phases, expected);
    end

    // The sweep must have captured both sides of the first edge with done
    if (phases >= POLL_EDGES && last_low_distance != first_done_distance - 1)
      fail($sformatf("capture sweep: done first read at TCK edge %0d, last 0 read at edge %0d",
                     first_done_distance, last_low_distance));
    $display("done first read at TCK edge %0d from the one that samples the core's done, and read 0 at edge %0d",
             first_done_distance, last_low_distance);

    // Core reset after done
    if ($value$plusargs("reset_cases=%s", reset_file)) begin
      cases = load_cases(reset_file);
      for (int c = 0; c < cases; c++) begin
        if (!fault_case(c, name, expected))
          continue;
        inject();
        reset_sweep(name, expected);
        remove();
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #(60_000_000.0);
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
