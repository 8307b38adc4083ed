`timescale 1ns / 1ps

module config_pulse_tb;

  localparam logic [11:0] A_LOAD              = 12'h00C;
  localparam logic [11:0] A_OFFSET_SEED       = 12'h014;
  localparam logic [11:0] A_DFE_SEED_H1       = 12'h018;
  localparam logic [11:0] A_DFE_SEED_H2       = 12'h01C;
  localparam logic [11:0] A_TIMING_SEED_PHASE = 12'h024;
  localparam logic [11:0] A_STATUS            = 12'h100;
  localparam logic [11:0] A_STAT_OFFSET       = 12'h104;
  localparam logic [11:0] A_STAT_H1           = 12'h108;
  localparam logic [11:0] A_STAT_H2           = 12'h10C;
  localparam logic [11:0] A_STAT_PHASE        = 12'h114;
  localparam logic [11:0] A_STAT_TX_INVALID   = 12'h130;
  localparam logic [11:0] A_CAP_CTRL          = 12'h200;
  localparam logic [11:0] A_CAP_STATUS        = 12'h204;
  localparam logic [11:0] A_CAP_DATA_LO       = 12'h20C;

  // STATUS bits
  localparam int RESET_SEEN    = 0;
  localparam int IN_RESET      = 1;
  localparam int WALKER_ACTIVE = 2;
  localparam int RUN           = 3;
  localparam int CONFIG_BUSY   = 4;

  // walker items as HOLD carries them
  localparam logic [9:0] INDEX_DFE_SEED_H1 = 10'h006;
  localparam logic [9:0] INDEX_CONFIG_DONE = 10'h3FF;

  localparam logic [9:0]  OFFSET_SEED   = 10'h3E5;
  localparam logic [9:0]  H1_SEED       = 10'h123;
  localparam logic [9:0]  H1_SEED_OTHER = 10'h0B7;
  localparam logic [9:0]  H2_SEED       = 10'h3C8;
  localparam logic [19:0] PHASE_SEED    = 20'h2A000;

  // transfers that a pulse is placed in
  localparam int CONFIG_DONE_ITEM = 0;
  localparam int H1_ITEM          = 1;
  localparam int LOAD_COMMAND     = 2;
  localparam int ARM_COMMAND      = 3;
  localparam int H1_WRITE         = 4;
  localparam int KINDS            = 5;

  localparam string KIND_NAME [KINDS] = '{"CONFIG_DONE item", "DFE_SEED_H1 item", "LOAD", "ARM", "DFE_SEED_H1 write"};

  localparam int WIDTHS = 17;
  localparam int WIDTH_NS [WIDTHS] = '{1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 16, 20, 24, 28, 32, 36, 40};

  // Pulses start from 0 to SPAN - 1 ns after REQ rises. The handshake is idle again 140 ns after REQ
  // rose and the walker's next item starts at 160 ns. The span is checked against the longest
  // transfer seen.
  localparam int SPAN = 160;

  // CLOCKS

  // clk_dsp rises at 8n + 4 ns.
  logic clk_dsp;

  initial begin
    clk_dsp = 1'b0;
    forever #4 clk_dsp = !clk_dsp;
  end

  // pclk has only a minimum period. Its phase against clk_dsp is moved by stretching one low phase.
  logic pclk;
  real  pclk_rise;
  real  pclk_stretch;

  initial begin
    pclk = 1'b0;
    pclk_stretch = 0.0;
    #1.3;
    forever begin
      pclk = 1'b1;
      pclk_rise = $realtime;
      #10;
      pclk = 1'b0;
      #(10.0 + pclk_stretch);
      pclk_stretch = 0.0;
    end
  end

  function automatic int tenths(input real t);
    return int'($floor(t * 10.0 + 0.5));
  endfunction

  // Puts the next pclk rising edge the given time after a clk_dsp rising edge, modulo 4 ns, since
  // the two clocks repeat every 40 ns. Returns 2 ns after that edge.
  task automatic set_pclk_phase(input real phase);
    int now;
    @(posedge pclk);
    now = ((tenths(pclk_rise) - 40) % 40 + 40) % 40;
    pclk_stretch = ((tenths(phase) - now + 40) % 40) / 10.0;
    @(posedge pclk);
    #2;
  endtask

  function automatic real pclk_edge_after(input real t, input int k);
    real rise;
    rise = pclk_rise;
    while (rise > t + 0.0005)
      rise -= 20.0;
    while (rise <= t + 0.0005)
      rise += 20.0;
    return rise + 20.0 * (k - 1);
  endfunction

  // DUT

  logic        rst_dsp_n;
  logic        presetn;
  logic [47:0] adc_data;
  logic [11:0] tx_copy;
  logic [11:0] apb_paddr;
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic [6:0]  phase_code;
  logic [9:0]  rs_symbol;
  logic        rs_valid;
  logic        rs_frame_start;
  logic [7:0]  scan_out;

  rxdsp dut (
    .clk_dsp        (clk_dsp),
    .rst_dsp_n      (rst_dsp_n),
    .afe_adc_data   (adc_data),
    .afe_phase_code (phase_code),
    .tx_copy        (tx_copy),
    .rs_symbol      (rs_symbol),
    .rs_valid       (rs_valid),
    .rs_frame_start (rs_frame_start),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_paddr      (apb_paddr),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // Lane 0 of tx_copy is coded 10 in every cycle, so STAT_TX_INVALID counts the clk_dsp cycles since
  // the clk_dsp reset and tells a fresh status from one held over the pulse. Every loop stays frozen
  // (CTRL at its reset value), so the coefficients keep the seeds once loaded.
  initial begin
    adc_data = '0;
    tx_copy = 12'b0000_0000_0010;
  end

  // PHASE REFERENCE
  // The request and HOLD of the register block are watched read-only, only to place each pulse
  // against a transfer and to measure the handshake's length. Every check is made at the ports.

  wire       request     = dut.u_regs.config_request;
  wire [9:0] hold_index  = dut.u_regs.hold_index;
  wire       acknowledge = dut.u_regs.config_acknowledge_sync;

  real request_rise;
  real longest_transfer;
  int  pulse_count;
  int  request_pulses;                   // pulses seen when REQ rose

  always @(posedge request) begin
    request_rise = $realtime;
    request_pulses = pulse_count;
  end

  // transfers that no pulse touched
  always @(negedge acknowledge)
    if (request_pulses == pulse_count && rst_dsp_n && $realtime - request_rise > longest_transfer)
      longest_transfer = $realtime - request_rise;

  // RESULTS

  int errors;
  int point_errors;
  int report_limit;
  int failures [KINDS][WIDTHS];
  int points [KINDS][WIDTHS];
  int reference_misses;

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      point_errors++;
      if (errors <= report_limit)
        $error("reset pulse: %s", what);
    end
  endtask

  // APB

  real  setup_end;                       // edge that ends the setup phase
  real  done_time;
  event completed;

  // Starts 2 ns after a pclk edge and returns 2 ns after the completing edge.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error);
    int wait_states;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'hFFFF_FFFF;
    @(posedge pclk);
    setup_end = $realtime;
    #2;
    apb_penable = 1'b1;
    wait_states = 0;
    forever begin
      @(negedge pclk);
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        break;
      end
      @(posedge pclk);
      wait_states++;
      if (wait_states > 2000) begin
        $error("reset pulse: APB access to %h hung", address);
        $display("reset pulse: FAIL, APB access hung");
        $finish;
      end
    end
    done_time = $realtime;
    -> completed;
    #2;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    apb_transfer(1'b1, address, data, unused, error);
    check(error === 1'b0, $sformatf("write of %h to %h ended with pslverr", data, address));
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_transfer(1'b0, address, 32'd0, data, error);
    check(error === 1'b0, $sformatf("read of %h ended with pslverr", address));
  endtask

  // RESET PULSES
  // A pulse's edges lie 0.05 ns off the clocks' 0.1 ns grid, which keeps them out of zero-delay races
  // with the clock edges.

  real pulse_fall;
  real pulse_rise;
  bit  pulse_over;

  task automatic dsp_reset_pulse(input real fall, input real width);
    #(fall - $realtime);
    rst_dsp_n = 1'b0;
    pulse_fall = $realtime;
    pulse_count++;
    #(width);
    rst_dsp_n = 1'b1;
    pulse_rise = $realtime;
    pulse_over = 1'b1;
  endtask

  task automatic pulse_in_item(input logic [9:0] index, input int offset, input int width);
    real start;
    do begin
      @(posedge request);
      start = $realtime;
      #0.01;
    end while (hold_index !== index);
    dsp_reset_pulse(start + offset + 0.05, width);
  endtask

  // A write to a configuration register or LOAD starts its transfer at the edge at which it
  // completes.
  task automatic pulse_after_write(input int offset, input int width);
    real start;
    @(completed);
    start = $realtime;
    #0.01;
    if (request !== 1'b1 || request_rise != start || hold_index !== 10'(apb_paddr[11:2]))
      reference_misses++;
    dsp_reset_pulse(start + offset + 0.05, width);
  endtask

  // STATUS DURING THE REPLAY

  logic [31:0] status;
  logic [31:0] replay_status;            // as the replay ended
  real         status_setup;

  task automatic read_status();
    apb_read(A_STATUS, status);
    status_setup = setup_end;
  endtask

  // Polls STATUS as firmware would until DSP_RST_P has fallen, the walker is idle, RUN is 1 and no
  // transfer is in flight. A read's response is decided at the edge that ends its setup phase, and
  // each expectation keeps one pclk edge clear of the edges at which DSP_RST_P changes.
  task automatic poll_replay(input string label);
    real reset_high;
    real reset_low;
    bit  walker_seen;
    bit  walker_ended;
    bit  early_run;
    int  polls;

    wait (pulse_over);
    reset_high = pclk_edge_after(pulse_fall, 2);
    reset_low = pclk_edge_after(pulse_rise, 4);
    walker_seen = 1'b0;
    walker_ended = 1'b0;
    early_run = 1'b0;
    polls = 0;
    do begin
      read_status();
      polls++;
      if (status_setup > reset_high + 20.5)
        check(status[RESET_SEEN], $sformatf("%s: STATUS %h, DSP_RESET_SEEN not set", label, status));
      if (status_setup > reset_high + 20.5 && status_setup < reset_low - 20.5)
        check(status[IN_RESET], $sformatf("%s: STATUS %h, DSP_IN_RESET 0 while DSP_RST_P is 1", label, status));
      if (status_setup > reset_low + 20.5) begin
        check(!status[IN_RESET], $sformatf("%s: STATUS %h, DSP_IN_RESET 1 after DSP_RST_P fell", label, status));
        if (!walker_seen && !walker_ended)
          check(status[WALKER_ACTIVE], $sformatf("%s: STATUS %h, walker not restarted", label, status));
        if (status[WALKER_ACTIVE]) begin
          walker_seen = 1'b1;
          check(!walker_ended, $sformatf("%s: STATUS %h, walker active again after it ended", label, status));
        end else begin
          walker_ended = 1'b1;
        end
      end

      // The status taken before the pulse may still be shown for about 230 ns. After that, RUN must
      // stay 0 until the walker's own CONFIG_DONE, which it starts as it goes idle.
      if (status_setup > pulse_rise + 400.0 && status[WALKER_ACTIVE] && status[RUN] && !early_run) begin
        early_run = 1'b1;
        check(0, $sformatf("%s: STATUS %h, RUN 1 while the walker is still replaying", label, status));
      end
    end while ((status[IN_RESET] || status[WALKER_ACTIVE] || !status[RUN] || status[CONFIG_BUSY] ||
                status_setup < reset_low + 20.5) && polls < 1000);
    replay_status = status;
    check(polls < 1000, $sformatf("%s: STATUS %h, replay never ended", label, status));
    check(status == 32'h09, $sformatf("%s: STATUS %h after the replay, expected 09", label, status));
  endtask

  // STATUS AFTER THE REPLAY

  logic [9:0]  expected_h1;
  logic [31:0] stat_h1;
  logic [31:0] stat_phase;

  task automatic check_seeds(input string label);
    logic [31:0] data;
    int          cycles;

    apb_read(A_STAT_H1, stat_h1);
    check(stat_h1 == 32'(expected_h1), $sformatf("%s: STAT_H1 %h, expected %h", label, stat_h1, expected_h1));
    apb_read(A_STAT_PHASE, stat_phase);
    check(stat_phase == 32'(PHASE_SEED >> 13),
          $sformatf("%s: STAT_PHASE %0d, expected %0d", label, stat_phase, PHASE_SEED >> 13));
    apb_read(A_STAT_H2, data);
    check(data == 32'(H2_SEED), $sformatf("%s: STAT_H2 %h, expected %h", label, data, H2_SEED));
    apb_read(A_STAT_OFFSET, data);
    check(data == 32'(OFFSET_SEED), $sformatf("%s: STAT_OFFSET %h, expected %h", label, data, OFFSET_SEED));

    // one count a cycle since the clk_dsp reset, less the age of the status
    apb_read(A_STAT_TX_INVALID, data);
    cycles = int'((setup_end - pulse_rise) / 8.0);
    check(int'(data) <= cycles && int'(data) >= cycles - 60,
          $sformatf("%s: STAT_TX_INVALID %0d, %0d clk_dsp cycles after rst_dsp_n rose", label, data, cycles));

    apb_write(A_STATUS, 32'h1);
    read_status();
    check(status == 32'h08, $sformatf("%s: STATUS %h after DSP_RESET_SEEN was cleared, expected 08", label, status));
  endtask

  // The pulse aborts a capture that the arm started, and DSP_RST_P clears BUSY, so a capture read
  // must reach the SRAM. A capture still writing would refuse it.
  task automatic check_capture(input string label);
    logic [31:0] data;
    logic        error;
    apb_read(A_CAP_STATUS, data);
    check(!data[0], $sformatf("%s: CAP_STATUS %h, BUSY after the replay", label, data));
    apb_transfer(1'b0, A_CAP_DATA_LO, 32'd0, data, error);
    check(error === 1'b0, $sformatf("%s: CAP_DATA_LO read refused after the replay, a capture is running", label));
  endtask

  // POINTS

  real pclk_phases [5] = '{0.3, 1.1, 1.9, 2.7, 3.5};
  int  point_number;

  // A pulse that finds the handshake idle starts the replay that the next pulse is placed in.
  // DSP_RESET_SEEN is cleared once DSP_RST_P has fallen.
  task automatic start_replay();
    int polls;
    #0.05;
    dsp_reset_pulse($realtime, 20.0);
    pulse_over = 1'b0;
    while ($realtime < pclk_edge_after(pulse_rise, 4))
      @(posedge pclk);
    #2;
    polls = 0;
    do begin
      read_status();
      polls++;
    end while (status[IN_RESET] && polls < 100);
    apb_write(A_STATUS, 32'h1);
    read_status();
    check(!status[RESET_SEEN] && !status[IN_RESET] && status[WALKER_ACTIVE],
          $sformatf("STATUS %h early in a replay, DSP_RESET_SEEN not cleared or the walker idle", status));
  endtask

  task automatic run_point(input int kind, input int width, input int offset, output bit failed);
    string label;

    label = $sformatf("%s, rst_dsp_n %0d ns wide from %0d ns after REQ rose", KIND_NAME[kind], width, offset);
    point_errors = 0;
    pulse_over = 1'b0;
    set_pclk_phase(pclk_phases[point_number % 5]);
    point_number++;

    case (kind)
      CONFIG_DONE_ITEM, H1_ITEM: begin
        fork
          pulse_in_item(kind == CONFIG_DONE_ITEM ? INDEX_CONFIG_DONE : INDEX_DFE_SEED_H1, offset, width);
        join_none
        start_replay();
      end
      LOAD_COMMAND: begin
        fork
          pulse_after_write(offset, width);
        join_none
        apb_write(A_LOAD, 32'h1F);
      end
      ARM_COMMAND: begin
        fork
          pulse_after_write(offset, width);
        join_none
        apb_write(A_CAP_CTRL, 32'h1);
      end
      H1_WRITE: begin
        fork
          pulse_after_write(offset, width);
        join_none
        expected_h1 = point_number % 2 ? H1_SEED_OTHER : H1_SEED;
        apb_write(A_DFE_SEED_H1, 32'(expected_h1));
      end
    endcase

    poll_replay(label);
    check_seeds(label);
    if (kind == ARM_COMMAND)
      check_capture(label);
    failed = point_errors > 0;
  endtask

  // WATCHDOG
  // Stops a run that has stalled. A point takes at most about 12 us.

  int step;

  initial begin
    int planned;
    step = 6;
    void'($value$plusargs("step=%d", step));
    planned = KINDS * WIDTHS * ((SPAN + step - 1) / step) + 2;
    #(planned * 20us + 1ms);
    $error("reset pulse: watchdog at %.1f us", $realtime / 1000.0);
    $display("reset pulse: FAIL, watchdog");
    $finish;
  end

  // MAIN

  initial begin
    int    polls;
    bit    failed;
    int    failed_points;
    int    total;
    string line;

    errors = 0;
    report_limit = 20;
    void'($value$plusargs("report=%d", report_limit));
    point_number = 0;
    reference_misses = 0;
    longest_transfer = 0.0;
    pulse_count = 0;
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;

    // POWER-UP
    #100.05;
    rst_dsp_n = 1'b1;
    #20;
    presetn = 1'b1;
    repeat (4) @(posedge pclk);
    #2;
    read_status();
    check(status[RESET_SEEN] && status[IN_RESET] && status[WALKER_ACTIVE],
          $sformatf("STATUS %h after presetn, expected DSP_RESET_SEEN, DSP_IN_RESET and WALKER_ACTIVE", status));
    polls = 0;
    do begin
      read_status();
      polls++;
    end while ((status[IN_RESET] || status[WALKER_ACTIVE] || !status[RUN] || status[CONFIG_BUSY]) && polls < 1000);
    check(polls < 1000, $sformatf("STATUS %h, power-up configuration never ended", status));

    // SEEDS
    // Taken with RUN at 1 they reach only the clk_dsp copy. A pulse then has the walker load them.
    apb_write(A_OFFSET_SEED, 32'(OFFSET_SEED));
    apb_write(A_DFE_SEED_H1, 32'(H1_SEED));
    apb_write(A_DFE_SEED_H2, 32'(H2_SEED));
    apb_write(A_TIMING_SEED_PHASE, 32'(PHASE_SEED));
    expected_h1 = H1_SEED;
    pulse_over = 1'b0;
    fork
      dsp_reset_pulse($realtime + 0.05, 20.0);
    join_none
    poll_replay("seed load");
    check_seeds("seed load");

    // A 12 ns pulse from 5 ns into CONFIG_DONE ends the clk_dsp reset while REQ is still 1.
    run_point(CONFIG_DONE_ITEM, 12, 5, failed);
    $display("reset pulse: CONFIG_DONE, rst_dsp_n low from 5 to 17 ns: STATUS %02h after the walker, %s",
             replay_status, $sformatf("STAT_H1 %03h, STAT_PHASE %0d", stat_h1, stat_phase));

    // SWEEP
    // Each width takes every step-th offset, starting one offset later for the next width and kind,
    // so that every offset is covered once every step widths. Step 1 is the full sweep.
    for (int width = 0; width < WIDTHS; width++) begin
      for (int kind = 0; kind < KINDS; kind++)
        for (int offset = (width + kind) % step; offset < SPAN; offset += step) begin
          run_point(kind, WIDTH_NS[width], offset, failed);
          points[kind][width]++;
          failures[kind][width] += failed;
        end
      if (expected_h1 != H1_SEED) begin
        apb_write(A_DFE_SEED_H1, 32'(H1_SEED));
        expected_h1 = H1_SEED;
      end

      line = $sformatf("reset pulse: %2d ns, failed points:", WIDTH_NS[width]);
      for (int kind = 0; kind < KINDS; kind++)
        line = {line, $sformatf(" %s %0d of %0d%s", KIND_NAME[kind], failures[kind][width], points[kind][width],
                                kind < KINDS - 1 ? "," : "")};
      $display("%s", line);
    end

    // SUMMARY
    failed_points = 0;
    total = 0;
    foreach (points[kind, width]) begin
      failed_points += failures[kind][width];
      total += points[kind][width];
    end
    check(longest_transfer > 100.0 && longest_transfer < SPAN,
          $sformatf("longest transfer %.1f ns, outside the swept %0d ns", longest_transfer, SPAN));
    check(reference_misses == 0, $sformatf("%0d writes did not raise REQ at their completing edge", reference_misses));
    $display("reset pulse: %0d points, offsets 0 to %0d ns in steps of %0d ns, longest transfer %.0f ns, %.2f ms simulated",
             total, SPAN - 1, step, longest_transfer, $realtime / 1.0e6);
    if (errors == 0 && total > 0)
      $display("reset pulse: PASS");
    else
      $display("reset pulse: FAIL, %0d of %0d points, %0d errors", failed_points, total, errors);
    $finish;
  end

endmodule
