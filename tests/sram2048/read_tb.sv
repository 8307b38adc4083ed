`timescale 1ns / 1ps

module sram2048_read_tb;

  localparam logic [11:0] A_STATUS     = 12'h100;
  localparam logic [11:0] A_CAP_CTRL   = 12'h200;
  localparam logic [11:0] A_CAP_STATUS = 12'h204;
  localparam logic [11:0] A_CAP_ADDR   = 12'h208;
  localparam logic [11:0] A_CAP_LO     = 12'h20C;
  localparam logic [11:0] A_CAP_HI     = 12'h210;

  localparam int WORDS = 2048;

  // expected outcome of a CAP_DATA_LO read
  localparam int WORD         = 0;       // the word at CAP_ADDR
  localparam int WINDOW       = 1;       // refused by clk_dsp inside the capture's refuse window, else the word
  localparam int REFUSED_PCLK = 2;       // at once, with apb_pslverr
  localparam int AFTER_PRESET = 3;       // refused at once while DSP_RST_P is 1, else the word
  localparam int POLL         = 4;       // refused at once while BUSY is 1, else the word

  // CLOCKS

  // clk_dsp edge n starts cycle n and lies at 8n - 4 ns.
  logic clk_dsp;
  int   dsp_edge;

  initial begin
    clk_dsp = 1'b0;
    dsp_edge = 0;
    forever begin
      #4;
      clk_dsp = !clk_dsp;
      if (clk_dsp)
        dsp_edge++;
    end
  end

  function automatic real edge_time(input int n);
    return 8.0 * n - 4.0;
  endfunction

  function automatic int edge_after(input real t);
    return int'($floor((t + 4.0 + 0.0005) / 8.0)) + 1;
  endfunction

  // A pclk rising edge can be moved later by stretching one low phase. pclk has only a minimum
  // period, so this is how the phase against clk_dsp is set.
  logic pclk;
  real  pclk_rise;                       // last rising edge
  real  pclk_move;                       // wanted rising edge, 0 when none

  initial begin
    real next_rise;
    pclk = 1'b0;
    pclk_rise = -17.0;
    pclk_move = 0.0;
    forever begin
      next_rise = pclk_rise + 20.0;
      if (pclk_move >= next_rise && pclk_move < next_rise + 20.0) begin
        next_rise = pclk_move;
        pclk_move = 0.0;
      end
      #(next_rise - $realtime);
      pclk = 1'b1;
      pclk_rise = $realtime;
      #10;
      pclk = 1'b0;
    end
  end

  function automatic real pclk_edge_after(input real t, input int k);
    real rise;
    rise = pclk_rise;
    while (rise > t + 0.0005)
      rise -= 20.0;
    while (rise <= t + 0.0005)
      rise += 20.0;
    return rise + 20.0 * (k - 1);
  endfunction

  // Call in the high phase. Returns 2 ns after the moved edge.
  task automatic move_pclk(input real when);
    pclk_move = when;
    while ($realtime < when - 0.0005)
      @(posedge pclk);
    #2;
  endtask

  task automatic set_pclk_phase(input real phase);
    @(posedge pclk);
    move_pclk(edge_time(edge_after(pclk_rise + 20.0 - phase - 0.001)) + phase);
  endtask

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

  // RESULTS

  int errors;
  int report_limit;
  int accepted_reads;
  int dsp_refusals;
  int pclk_refusals;
  int preset_points;
  int captures;
  int closest_arm;                       // edges from a read's take to the next ARM's
  int closest_access;                    // cycles from an SRAM read to the next access
  int sram_reads;
  bit watch;                             // SRAM pins watched, off in clk_dsp reset
  int preset_phases [5];                 // presetn points by the read's phase they fell in
  string window_outcomes [int];          // by take edge minus the capture's end, a round a letter

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      errors++;
      if (errors <= report_limit)
        $error("sram2048 read: %s (clk_dsp edge %0d)", what, dsp_edge);
    end
  endtask

  // STIMULUS

  // Port cycle n carries these, so every captured word names its cycle and its capture.
  logic [15:0] pattern_key;

  function automatic logic [47:0] adc_pattern(input int n, input logic [15:0] key);
    return {16'(n * 5) ^ key, 32'(n)};
  endfunction

  function automatic logic [11:0] tx_pattern(input int n, input logic [15:0] key);
    return 12'(n * 3) ^ key[11:0];
  endfunction

  always @(posedge clk_dsp) begin
    #1;
    adc_data <= adc_pattern(dsp_edge, pattern_key);
    tx_copy <= tx_pattern(dsp_edge, pattern_key);
  end

  // MIRROR OF THE REGISTERS

  int          tag_zero_edge;            // the cycle tag is 0 in this cycle
  int          capture_start;            // edge E that took the arm of the buffer's last capture
  int          previous_start;           // E of the capture before it
  logic [15:0] capture_key;
  logic [10:0] cap_address;
  logic [31:0] kept_high;
  real         read_clear_time;          // pclk edge at which the last read's synchronized acknowledge fell
  int          take_edge;                // of the last read that reached clk_dsp
  int          outcome;                  // of the last CAP_DATA_LO read: WORD, WINDOW or REFUSED_PCLK

  function automatic logic [63:0] stored_word(input int address);
    int n;
    n = capture_start + address - 1;
    return {4'(capture_start + address - tag_zero_edge), tx_pattern(n, capture_key), adc_pattern(n, capture_key)};
  endfunction

  // A take is judged on the cycle before its edge. The window is the edge that takes the arm, the
  // 2,048 active cycles and the one cycle after them.
  function automatic bit in_window(input int edge_number);
    return edge_number >= capture_start && edge_number <= capture_start + WORDS + 1;
  endfunction

  // APB

  int  preset_falls;
  real preset_release;
  real setup_end;
  real done_time;
  int  wait_states;

  // The bus master is reset with the slave.
  always @(negedge presetn) begin
    preset_falls++;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  always @(negedge pclk) begin
    if (presetn === 1'b0)
      check(apb_pready === 1'b0, "apb_pready high while presetn is asserted");
  end

  // Starts 2 ns after a pclk rising edge and returns 2 ns after the completing edge with apb_psel
  // still high, so that the next call follows with no idle cycle.
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output logic error, output bit aborted);
    int falls;
    falls = preset_falls;
    aborted = 1'b1;
    read_data = '0;
    error = 1'b0;
    wait_states = 0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address;
    apb_pwdata = write ? data : 32'hFFFF_FFFF;
    @(posedge pclk);
    setup_end = $realtime;
    #2;
    if (preset_falls != falls)
      return;
    apb_penable = 1'b1;
    forever begin
      @(negedge pclk);
      if (preset_falls != falls)
        return;
      if (apb_pready === 1'b1) begin
        read_data = apb_prdata;
        error = apb_pslverr;
        @(posedge pclk);
        if (preset_falls != falls)
          return;
        break;
      end
      @(posedge pclk);
      if (preset_falls != falls)
        return;
      wait_states++;
      if (wait_states > 400) begin
        $error("sram2048 read: APB access to %h hung", address);
        $finish;
      end
    end
    aborted = 1'b0;
    done_time = $realtime;
    #2;
    apb_penable = 1'b0;
  endtask

  task automatic apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  task automatic pclk_align();
    @(posedge pclk);
    #2;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    bit          aborted;
    apb_transfer(1'b1, address, data, unused, error, aborted);
    check(!aborted && !error, $sformatf("write of %h to %h: aborted %b, pslverr %b", data, address, aborted, error));
    if (address == A_CAP_ADDR)
      cap_address = data[10:0];
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    bit   aborted;
    apb_transfer(1'b0, address, 32'd0, data, error, aborted);
    check(!aborted && !error && (wait_states == 0 || setup_end < preset_release + 40.0),
          $sformatf("read of %h: aborted %b, pslverr %b, %0d wait states", address, aborted, error, wait_states));
  endtask

  // CAPTURE READS

  // Predicts the capture-read handshake from the request edge on, as the specification gives it:
  // taken at the third clk_dsp edge, acknowledged four edges later, two pclk flops back, then the
  // response register and the completing edge.
  task automatic predict_read(output real expected_done);
    real request_time;
    real ready_time;
    real acknowledge_fall;
    request_time = setup_end;
    while (request_time <= read_clear_time + 0.0005)
      request_time += 20.0;
    take_edge = edge_after(request_time) + 2;
    expected_done = pclk_edge_after(edge_time(take_edge + 4), 4);
    ready_time = expected_done - 20.0;
    acknowledge_fall = edge_time(edge_after(ready_time) + 2);
    read_clear_time = pclk_edge_after(acknowledge_fall, 2);
  endtask

  task automatic read_low(input int kind, input string label, output bit aborted);
    logic [31:0] data;
    logic        error;
    logic [63:0] word;
    real         expected_done;
    bit          refused;

    apb_transfer(1'b0, A_CAP_LO, 32'd0, data, error, aborted);
    if (aborted)
      return;

    if (kind == REFUSED_PCLK || (kind == AFTER_PRESET && error) || (kind == POLL && error && wait_states == 0)) begin
      check(error && data == 0, $sformatf("%s: pslverr %b, data %h, expected a refusal", label, error, data));
      check(wait_states == 0 || (kind == AFTER_PRESET && setup_end < preset_release + 40.0),
            $sformatf("%s: refusal took %0d wait states", label, wait_states));
      outcome = REFUSED_PCLK;
      pclk_refusals++;
      return;
    end

    predict_read(expected_done);
    check(done_time > expected_done - 0.01 && done_time < expected_done + 0.01,
          $sformatf("%s: completed at %.1f ns, expected %.1f ns (taken at edge %0d)",
                    label, done_time, expected_done, take_edge));
    refused = kind == WINDOW && in_window(take_edge);
    word = stored_word(cap_address);
    outcome = error ? WINDOW : WORD;
    if (refused) begin
      check(error && data == 0, $sformatf("%s: taken at edge %0d in the refuse window from %0d, pslverr %b, data %h",
                                          label, take_edge, capture_start, error, data));
      kept_high = 32'd0;
      dsp_refusals++;
    end else begin
      check(!error && data == word[31:0],
            $sformatf("%s: word %0d taken at edge %0d, pslverr %b, data %h, expected %h",
                      label, cap_address, take_edge, error, data, word[31:0]));
      kept_high = word[63:32];
      accepted_reads++;
    end
  endtask

  task automatic read_high(input string label);
    logic [31:0] data;
    apb_read(A_CAP_HI, data);
    check(data == kept_high, $sformatf("%s: CAP_DATA_HI %h, expected %h", label, data, kept_high));
    cap_address++;
  endtask

  task automatic read_address(input string label);
    logic [31:0] data;
    apb_read(A_CAP_ADDR, data);
    check(data == 32'(cap_address), $sformatf("%s: CAP_ADDR %0d, expected %0d", label, data, cap_address));
  endtask

  task automatic read_word(input int address, input string label);
    bit aborted;
    apb_write(A_CAP_ADDR, 32'(address));
    read_low(WORD, label, aborted);
    read_high(label);
  endtask

  // CAPTURES

  // Called with apb_psel high right after a read, or 2 ns after a pclk edge.
  task automatic arm(input string label);
    captures++;
    pattern_key = 16'h5A00 + 16'(captures * 16'h0137);
    apb_write(A_CAP_CTRL, 32'h1);
    previous_start = capture_start;
    capture_start = edge_after(done_time) + 2;
    capture_key = pattern_key;
  endtask

  task automatic wait_done(input string label);
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      repeat (25) @(posedge pclk);
      #2;
      apb_read(A_CAP_STATUS, data);
      apb_idle();
      polls++;
    end while (data != 32'h2 && polls < 200);
    check(data == 32'h2, $sformatf("%s: CAP_STATUS %h, capture never done", label, data));
    check(dsp_edge > capture_start + WORDS, $sformatf("%s: done before the capture from edge %0d ended", label, capture_start));
  endtask

  task automatic wait_capture_end();
    while (dsp_edge < capture_start + WORDS + 8)
      @(posedge clk_dsp);
    pclk_align();
  endtask

  task automatic verify_capture(input string label);
    int addresses [0:5];
    addresses = '{0, 1, 1023, 1024, 2046, 2047};
    pclk_align();
    foreach (addresses[k])
      read_word(addresses[k], $sformatf("%s, word %0d", label, addresses[k]));
    apb_idle();
  endtask

  // RESETS

  // Waits until the walker is idle and DSP_RST_P is 0, and RUN is 1 if asked.
  task automatic wait_walker(input bit run = 1'b0);
    logic [31:0] data;
    int          polls;
    polls = 0;
    pclk_align();
    do begin
      apb_read(A_STATUS, data);
      apb_idle();
      polls++;
      repeat (4) @(posedge pclk);
      #2;
    end while ((data[2] || data[1] || (run && !data[3])) && polls < 400);
    check(!data[2] && !data[1] && (data[3] || !run), $sformatf("STATUS %h, walker, DSP_RST_P or RUN never settled", data));
  endtask

  task automatic release_preset();
    presetn = 1'b1;
    preset_release = $realtime;
    cap_address = 11'd0;
    kept_high = 32'd0;
    read_clear_time = -100.0;
  endtask

  task automatic preset_pulse(input int hold);
    presetn = 1'b0;
    repeat (hold) @(posedge pclk);
    #5.5;
    release_preset();
  endtask

  task automatic start_up(input real phase);
    watch = 1'b0;
    apb_idle();
    @(posedge clk_dsp);
    #2.5;
    rst_dsp_n = 1'b0;
    presetn = 1'b0;
    set_pclk_phase(phase);
    repeat (12) @(posedge clk_dsp);
    #2.5;
    rst_dsp_n = 1'b1;
    tag_zero_edge = dsp_edge + 2;
    repeat (3) @(posedge pclk);
    #5.5;
    release_preset();
    repeat (4) @(posedge clk_dsp);
    watch = 1'b1;
    wait_walker(1'b1);
  endtask

  // SRAM PINS
  // The release RTL has four macros under other names, so it is simulated with WITHOUT_SRAM_PINS.
`ifndef WITHOUT_SRAM_PINS
  // The read's two-cycle exception is also watched here, at the macro's pins and the read-data
  // register's output, because a register that loads one edge early still gets the right word in a
  // simulation without the macro's access time.
  wire        pin_enable = dut.u_capture.u_sram.u_ram.A_MEN;
  wire        pin_write  = dut.u_capture.u_sram.u_ram.A_WEN;
  wire        pin_read   = dut.u_capture.u_sram.u_ram.A_REN;
  wire [63:0] pin_dout   = dut.u_capture.u_sram.u_ram.A_DOUT;
  wire [10:0] pin_address = dut.u_capture.u_sram.u_ram.A_ADDR;
  wire [63:0] read_data  = dut.u_capture.read_word;

  bit          read_before [0:2];        // SRAM read set up one, two and three cycles ago
  logic [63:0] dout_before;
  logic [63:0] data_before;
  int          last_read_cycle;
  int          first_writes;             // word 0 written at E+3
  int          last_writes;              // word 2047 written at E+2050

  always @(negedge clk_dsp) begin
    bit read_now;
    int write_edge;
    int write_start;
    if (!watch) begin
      read_before = '{1'b0, 1'b0, 1'b0};
      last_read_cycle = -1000;
    end else begin
      read_now = pin_enable && pin_read && !pin_write;
      if (read_before[0] && pin_enable)
        check(0, "SRAM accessed in the cycle after a read");
      if (pin_enable && dsp_edge - last_read_cycle < closest_access)
        closest_access = dsp_edge - last_read_cycle;
      if (read_data !== data_before && !read_before[2])
        check(0, "read-data register loaded at an edge other than the second after an SRAM read");
      if (read_before[2] && read_data !== dout_before)
        check(0, "read-data register does not hold the SRAM word two edges after the read");
      // Word w of a capture is written at edge E+w+3, one edge earlier than in release 1.3. Until
      // the new capture's first write, the one before it may still be writing.
      if (pin_enable && pin_write) begin
        write_edge = dsp_edge + 1;
        write_start = write_edge >= capture_start + 3 ? capture_start : previous_start;
        if (int'(pin_address) != write_edge - write_start - 3)
          check(0, $sformatf("SRAM write of address %0d at edge %0d, expected %0d for the capture from edge %0d",
                             pin_address, write_edge, write_edge - write_start - 3, write_start));
        if (pin_address == 11'd0 && write_edge == write_start + 3)
          first_writes++;
        if (pin_address == 11'd2047 && write_edge == write_start + 2050)
          last_writes++;
      end
      read_before[2] = read_before[1];
      read_before[1] = read_before[0];
      read_before[0] = read_now;
      if (read_now) begin
        last_read_cycle = dsp_edge;
        sram_reads++;
      end
    end
    dout_before = pin_dout;
    data_before = read_data;
  end
`endif

  // CASE 1: PRESETN IN A READ

  // 0 setup phase, 1 request on its way to clk_dsp, 2 read on the clk_dsp side, 3 acknowledge on
  // its way back, 4 handshake returning after the access completed
  function automatic int read_phase(input real start, input real fall);
    real request_time;
    int  take;
    real done;
    request_time = pclk_edge_after(start, 1);
    take = edge_after(request_time) + 2;
    done = pclk_edge_after(edge_time(take + 4), 4);
    if (fall < request_time)
      return 0;
    if (fall < edge_time(take))
      return 1;
    if (fall < edge_time(take + 4))
      return 2;
    if (fall < done)
      return 3;
    return 4;
  endfunction

  // presetn falls at one point of a capture read, from its setup phase to the return of its
  // handshake. Reads start again in the first pclk cycle after presetn rises.
  task automatic preset_in_read(input int point, input real offset);
    bit          aborted;
    bit          accepted;
    int          tries;
    int          address;
    string       label;

    address = (97 * point + 5) % WORDS;
    label = $sformatf("presetn %.1f ns into a read", offset);
    pclk_align();
    apb_write(A_CAP_ADDR, 32'(address));
    preset_phases[read_phase($realtime, $realtime + offset)]++;
    fork
      begin
        read_low(WORD, label, aborted);
        apb_idle();
      end
      begin
        #(offset);
        preset_pulse(1 + point % 3);
      end
    join
    preset_points++;

    pclk_align();
    accepted = 1'b0;
    tries = 0;
    while (!accepted && tries < 12) begin
      read_low(AFTER_PRESET, $sformatf("%s, first read after it", label), aborted);
      check(!aborted, "read after presetn aborted");
      accepted = outcome == WORD;
      tries++;
    end
    check(accepted, $sformatf("%s: no read accepted in %0d tries after presetn", label, tries));
    read_high(label);
    read_address(label);
    apb_write(A_CAP_ADDR, 32'(address));
    read_low(WORD, $sformatf("%s, word %0d again", label, address), aborted);
    read_high(label);
    read_low(WORD, $sformatf("%s, word %0d", label, address + 1), aborted);
    read_high(label);
    apb_idle();
    wait_walker();
  endtask

  // CASE 2: BACK-TO-BACK BEHIND A READ

  task automatic back_to_back(input int round);
    bit          aborted;
    logic [31:0] data;
    int          read_take;

    pclk_align();
    apb_write(A_CAP_ADDR, 32'd1535);
    read_low(WORD, "read of word 1535", aborted);
    read_low(WORD, "second read behind a read", aborted);
    read_low(WORD, "third read behind a read", aborted);
    read_high("reads behind a read");
    for (int k = 0; k < 3; k++) begin
      read_low(WORD, "streamed read", aborted);
      read_high("streamed read");
    end
    apb_write(A_CAP_ADDR, 32'd2046);
    for (int k = 0; k < 3; k++) begin
      read_low(WORD, "streamed read across the wrap", aborted);
      read_high("streamed read across the wrap");
    end
    read_address("after the wrap");
    read_low(WORD, "read before an address write", aborted);
    apb_write(A_CAP_ADDR, 32'(511 + 512 * (round % 3)));
    read_low(WORD, "read behind an address write", aborted);
    read_high("read behind an address write");
    apb_idle();

    // ARM behind a read, then a read and the status behind the ARM
    pclk_align();
    apb_write(A_CAP_ADDR, 32'(300 + round));
    read_low(WORD, "read just before an ARM", aborted);
    read_take = take_edge;
    arm("ARM behind a read");
    if (capture_start - read_take < closest_arm)
      closest_arm = capture_start - read_take;
    read_low(REFUSED_PCLK, "read behind an ARM", aborted);
    apb_read(A_CAP_STATUS, data);
    check(data == 32'h1, $sformatf("CAP_STATUS %h right after an ARM", data));
    apb_idle();
    wait_done("ARM behind a read");
    verify_capture("capture armed behind a read");
  endtask

  // CASE 3: READS AT A CAPTURE'S END

  // presetn alone clears BUSY while the capture runs, so the read reaches clk_dsp. pclk is moved
  // so that the read is taken at exactly the edge wanted.
  task automatic read_at_end(input int offset, input real phase, input int round);
    bit          aborted;
    logic [31:0] data;
    int          target;
    real         request_time;
    string       label;

    label = $sformatf("read taken %0d edges from the capture's end", offset);
    pclk_align();
    arm(label);
    apb_idle();
    repeat (200) @(posedge clk_dsp);
    pclk_align();
    preset_pulse(2);
    wait_walker();
    apb_read(A_CAP_STATUS, data);
    check(data == 32'h0, $sformatf("%s: CAP_STATUS %h after presetn", label, data));
    apb_idle();

    if (offset == -2) begin
      // a refused read mid-capture, and presetn inside a second one
      pclk_align();
      apb_write(A_CAP_ADDR, 32'd700);
      read_low(WINDOW, "read during a capture", aborted);
      check(outcome == WINDOW, "read during a capture was not refused");
      read_address("after a refused read");
      read_high("after a refused read");
      fork
        begin
          read_low(WINDOW, "read during a capture, presetn in it", aborted);
          apb_idle();
        end
        begin
          #(27.0 + 31.0 * round);
          preset_pulse(1);
        end
      join
      preset_points++;
      wait_walker();
    end

    pclk_align();
    apb_write(A_CAP_ADDR, 32'd2047);
    apb_idle();
    target = capture_start + WORDS + offset;
    request_time = edge_time(target - 3) + phase;
    @(posedge pclk);
    move_pclk(request_time - 20.0);
    read_low(WINDOW, label, aborted);
    check(take_edge == target, $sformatf("%s: taken at edge %0d, planned %0d", label, take_edge, target));
    if (!window_outcomes.exists(offset))
      window_outcomes[offset] = "";
    window_outcomes[offset] = {window_outcomes[offset], outcome == WINDOW ? "r" : "a"};
    read_low(WINDOW, {label, ", second read"}, aborted);
    read_address(label);
    read_high(label);
    read_address(label);
    apb_idle();
    wait_capture_end();
    verify_capture(label);
  endtask

  // An ARM right behind a refused read restarts the running capture.
  task automatic arm_behind_refused_read();
    bit          aborted;
    logic [31:0] data;

    pclk_align();
    arm("capture to restart");
    apb_idle();
    repeat (300) @(posedge clk_dsp);
    pclk_align();
    preset_pulse(2);
    wait_walker();
    apb_write(A_CAP_ADDR, 32'd12);
    read_low(WINDOW, "read before a restarting ARM", aborted);
    check(outcome == WINDOW, "read before a restarting ARM was not refused");
    arm("ARM behind a refused read");
    apb_read(A_CAP_STATUS, data);
    check(data == 32'h1, $sformatf("CAP_STATUS %h right after a restarting ARM", data));
    apb_idle();
    wait_done("restarted capture");
    verify_capture("restarted capture");
  endtask

  // CASE: READS AS THE POLL
  // Firmware may poll with CAP_DATA_LO itself. Every read while BUSY is 1 must be refused at once,
  // and the first one after BUSY falls must be a capture read of its own, completing at its
  // predicted edge with the new word.

  int poll_refusals;

  task automatic poll_by_reads(input int round);
    bit    aborted;
    int    refusals;
    string label;

    label = $sformatf("reads as the poll, round %0d", round);
    pclk_align();
    apb_write(A_CAP_ADDR, 32'(700 + 300 * round));
    arm(label);
    refusals = 0;
    do begin
      read_low(POLL, label, aborted);
      check(!aborted, $sformatf("%s: read aborted", label));
      if (outcome == REFUSED_PCLK)
        refusals++;
    end while (outcome == REFUSED_PCLK && refusals < 1000);
    check(outcome == WORD, $sformatf("%s: %0d refusals, then outcome %0d", label, refusals, outcome));
    check(take_edge > capture_start + WORDS + 1,
          $sformatf("%s: first read after the refusals taken at edge %0d, inside the window from %0d",
                    label, take_edge, capture_start));
    read_high(label);
    read_address(label);
    apb_idle();
    poll_refusals += refusals;
  endtask

  real phases [0:3] = '{0.1, 7.9, 3.0, 5.5};

  // CASE 4: SHORT RST_DSP_N PULSES IN A READ

  real dsp_reset_widths [0:5] = '{0.7, 2.9, 6.3, 11.1, 19.7, 30.3};

  int dsp_reset_points;
  int dsp_reset_phases [5];
  int dsp_reset_failures [2][5];         // failed points by CAP_ADDR written or not, and by phase
  int interrupted_words;                 // interrupted reads that still returned their word
  int interrupted_refusals;
  int wrong_words;                       // next reads that returned the interrupted read's word
  int early_reads;
  int late_reads;

  // The pulse is placed in a process of its own, so that the reads follow each other with no gap.
  task automatic dsp_reset_pulse(input real fall, input real rise);
    #(fall - $realtime);
    watch = 1'b0;
    rst_dsp_n = 1'b0;
    #(rise - fall);
    rst_dsp_n = 1'b1;
    repeat (2) @(posedge clk_dsp);
    watch = 1'b1;
  endtask

  // The pclk edge at which a read's synchronized acknowledge has fallen, from its completing edge.
  function automatic real clear_time(input real completed);
    return pclk_edge_after(edge_time(edge_after(completed - 20.0) + 2), 2);
  endfunction

  task automatic dsp_reset_in_read(input int point, input real offset, input real width, input bit move_address);
    bit          aborted;
    bit          accepted;
    int          address;
    int          errors_before;
    int          phase;
    int          tries;
    real         fall;
    real         rise;
    real         reset_high;             // pclk edge at which DSP_RST_P rises
    real         reset_low;              // pclk edge at which DSP_RST_P falls
    real         expected_done;
    logic [31:0] data;
    logic        error;
    logic [63:0] word;
    logic [63:0] interrupted_word;
    string       label;

    address = (131 * point + 7 + 512 * move_address) % WORDS;
    label = $sformatf("rst_dsp_n %.1f ns wide, %.1f ns into a read of word %0d%s", width, offset, address,
                      move_address ? ", CAP_ADDR written" : "");
    errors_before = errors;

    pclk_align();
    apb_write(A_CAP_ADDR, 32'(address));
    fall = $realtime + offset;
    rise = fall + width;
    reset_high = pclk_edge_after(fall, 2);
    reset_low = pclk_edge_after(rise, 4);
    phase = read_phase($realtime, fall);
    dsp_reset_phases[phase]++;
    fork
      dsp_reset_pulse(fall, rise);
    join_none

    // interrupted read
    // It keeps its word only if the word was taken no later than the edge at which DSP_RST_P rises.
    apb_transfer(1'b0, A_CAP_LO, 32'd0, data, error, aborted);
    predict_read(expected_done);
    interrupted_word = stored_word(address);
    word = interrupted_word;
    if (reset_high > expected_done - 20.0 - 0.01) begin
      check(!aborted && !error && data == word[31:0] && done_time > expected_done - 0.01 && done_time < expected_done + 0.01,
            $sformatf("%s: pslverr %b, data %h at %.1f ns, expected %h at %.1f ns, taken before DSP_RST_P rose",
                      label, error, data, done_time, word[31:0], expected_done));
      interrupted_words++;
    end else begin
      check(!aborted && error && data == 0 && done_time < pclk_edge_after(fall, 4) + 0.01,
            $sformatf("%s: pslverr %b, data %h at %.1f ns, expected a refusal by %.1f ns",
                      label, error, data, done_time, pclk_edge_after(fall, 4)));
      read_clear_time = -100.0;
      interrupted_refusals++;
    end

    if (move_address)
      apb_write(A_CAP_ADDR, 32'((address + 1000) % WORDS));

    // next read
    // A read whose first edge can still see DSP_RST_P at 1 must be refused.
    accepted = 1'b0;
    tries = 0;
    while (!accepted && tries < 12) begin
      apb_transfer(1'b0, A_CAP_LO, 32'd0, data, error, aborted);
      tries++;
      if (setup_end < reset_low + 0.01) begin
        check(!aborted && error && data == 0,
              $sformatf("%s, next read: pslverr %b, data %h, expected a refusal while DSP_RST_P is 1", label, error, data));
        continue;
      end
      accepted = 1'b1;
      predict_read(expected_done);
      word = stored_word(cap_address);
      if (data == interrupted_word[31:0] && cap_address != address)
        wrong_words++;
      check(!aborted && !error && data == word[31:0],
            $sformatf("%s, next read: pslverr %b, data %h, expected %h (word %0d)%s", label, error, data, word[31:0],
                      cap_address, data == interrupted_word[31:0] && cap_address != address ? ", the interrupted read's word the interrupted read's word" : ""));
      if (done_time < expected_done - 0.01)
        early_reads++;
      if (done_time > expected_done + 0.01)
        late_reads++;
      check(done_time > expected_done - 0.01,
            $sformatf("%s, next read: completed at %.1f ns, %.1f ns before its handshake allows (taken at edge %0d at the earliest)",
                      label, done_time, expected_done - done_time, take_edge));
      read_clear_time = clear_time(done_time);
      kept_high = word[63:32];
    end
    check(accepted, $sformatf("%s: no read accepted in %0d tries", label, tries));

    read_high({label, ", next read"});
    read_address({label, ", next read"});
    read_low(WORD, {label, ", read after the next"}, aborted);
    read_high({label, ", read after the next"});
    apb_idle();
    wait fork;
    wait_walker();

    dsp_reset_points++;
    if (errors > errors_before)
      dsp_reset_failures[move_address][phase]++;
  endtask

  task automatic dsp_reset_rounds();
    int failed;
    foreach (phases[round]) begin
      start_up(phases[round]);
      pclk_align();
      arm("first capture");
      apb_idle();
      wait_done("first capture");
      verify_capture("first capture");

      // Both clocks have their edges on a 0.1 ns grid. The pulse's edges lie 0.05 ns off it, which
      // keeps them out of zero-delay races with the clock edges.
      for (int point = 0; point < 24; point++)
        foreach (dsp_reset_widths[width])
          for (int move_address = 0; move_address < 2; move_address++)
            dsp_reset_in_read(point, 1.35 + 0.7 * round + 5.9 * point, dsp_reset_widths[width], move_address);
    end

    failed = 0;
    foreach (dsp_reset_failures[variant, phase])
      failed += dsp_reset_failures[variant][phase];
    $display("sram2048 read: dsp reset, %0d points: setup phase %0d, before the take %0d, on the clk_dsp side %0d, on the way back %0d, after completion %0d",
             dsp_reset_points, dsp_reset_phases[0], dsp_reset_phases[1], dsp_reset_phases[2], dsp_reset_phases[3],
             dsp_reset_phases[4]);
    $display("sram2048 read: dsp reset, failed points with CAP_ADDR unchanged: %0d %0d %0d %0d %0d, with CAP_ADDR written: %0d %0d %0d %0d %0d (by phase)",
             dsp_reset_failures[0][0], dsp_reset_failures[0][1], dsp_reset_failures[0][2], dsp_reset_failures[0][3],
             dsp_reset_failures[0][4], dsp_reset_failures[1][0], dsp_reset_failures[1][1], dsp_reset_failures[1][2],
             dsp_reset_failures[1][3], dsp_reset_failures[1][4]);
    $display("sram2048 read: dsp reset, interrupted reads %0d refused and %0d with their word, next reads %0d early and %0d late, %0d with the interrupted read's word",
             interrupted_refusals, interrupted_words, early_reads, late_reads, wrong_words);
    if (errors == 0 && dsp_reset_points > 0)
      $display("sram2048 read: PASS");
    else
      $display("sram2048 read: FAIL, %0d of %0d points, %0d errors", failed, dsp_reset_points, errors);
  endtask

  // MAIN

  initial begin
    int    start_cycles;
    string test_case;
    errors = 0;
    report_limit = 30;
    void'($value$plusargs("report=%d", report_limit));
    accepted_reads = 0;
    dsp_refusals = 0;
    pclk_refusals = 0;
    preset_points = 0;
    captures = 0;
    closest_access = 1000;
    closest_arm = 1000;
    sram_reads = 0;
    preset_falls = 0;
    pattern_key = 16'h1234;
    adc_data = '0;
    tx_copy = '0;
    rst_dsp_n = 1'b1;
    presetn = 1'b1;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    #6.5;

    if ($value$plusargs("case=%s", test_case) && test_case == "dsp_reset") begin
      dsp_reset_rounds();
      $finish;
    end

    foreach (phases[round]) begin
      start_cycles = dsp_edge;
      start_up(phases[round]);

      pclk_align();
      arm("first capture");
      apb_idle();
      wait_done("first capture");
      verify_capture("first capture");

      back_to_back(round);

      for (int point = 0; point < 36; point++)
        preset_in_read(point, 1.0 + 0.9 * round + 5.5 * point);

      for (int offset = -2; offset <= 4; offset++)
        read_at_end(offset, phases[round], round);

      arm_behind_refused_read();

      poll_by_reads(round);

      $display("sram2048 read: phase %.1f ns, %0d clk_dsp cycles", phases[round], dsp_edge - start_cycles);
    end

    foreach (window_outcomes[offset])
      $display("sram2048 read: taken %0d edges from the capture's end: %s", offset, window_outcomes[offset]);
    $display("sram2048 read: %0d captures, %0d reads accepted, %0d refused by clk_dsp, %0d refused at once",
             captures, accepted_reads, dsp_refusals, pclk_refusals);
    $display("sram2048 read: %0d presetn points, %0d SRAM reads, closest access after a read %0d cycles",
             preset_points, sram_reads, closest_access);
    $display("sram2048 read: closest ARM behind a read taken %0d edges after it", closest_arm);
    $display("sram2048 read: %0d reads refused at once while polling BUSY with reads", poll_refusals);
    $display("sram2048 read: presetn in the setup phase %0d, before the take %0d, on the clk_dsp side %0d, on the way back %0d, after completion %0d",
             preset_phases[0], preset_phases[1], preset_phases[2], preset_phases[3], preset_phases[4]);
    check(preset_phases[2] >= 8, "too few presetn points on the clk_dsp side of a read");
`ifndef WITHOUT_SRAM_PINS
    $display("sram2048 read: %0d captures wrote word 0 at E+3, %0d wrote word 2047 at E+2050",
             first_writes, last_writes);
    check(first_writes == captures, "a capture did not write word 0 at E+3");
    // The ARM behind a refused read restarts one capture a round before its end.
    check(last_writes == captures - 4, "a capture did not write word 2047 at E+2050");
`endif
    if (errors == 0 && sram_reads > 0)
      $display("sram2048 read: PASS");
    else
      $display("sram2048 read: FAIL, %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $error("sram2048 read: watchdog");
    $finish;
  end

endmodule
