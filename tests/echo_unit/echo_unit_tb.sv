`timescale 1ns/1ps

module echo_unit_tb;
  import rxdsp_pkg::*;

  localparam int SEED_BITS = ECHO_TAPS * 12;
  localparam longint REPORT_LIMIT = 12;
  localparam longint QUIET_CYCLES = 50000;                 // no reset, so STAT_TX_INVALID saturates

  // PORTS

  logic                 clk;
  logic                 rst_n;
  logic                 scan_en;
  logic [11:0]          tx_copy;
  logic                 run;
  logic                 freeze;
  logic [2:0]           gain;
  logic                 load;
  logic [SEED_BITS-1:0] seed;
  logic [4:0]           echo_delay;
  logic [1:0]           cursor;
  logic [4:0]           echo_select;
  logic [71:0]          errors;

  logic [11:0] tx_q_release,             tx_q;
  logic [89:0] echo_estimate_release,    echo_estimate;
  logic [11:0] coef_selected_release,    coef_selected;
  logic [15:0] tx_invalid_count_release, tx_invalid_count;

  // UNITS

  rxdsp_echo_release u_release (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tx_copy          (tx_copy),
    .run              (run),
    .freeze           (freeze),
    .gain             (gain),
    .load             (load),
    .seed             (seed),
    .echo_delay       (echo_delay),
    .cursor           (cursor),
    .echo_select      (echo_select),
    .errors           (errors),
    .tx_q             (tx_q_release),
    .echo_estimate    (echo_estimate_release),
    .coef_selected    (coef_selected_release),
    .tx_invalid_count (tx_invalid_count_release)
  );

  rxdsp_echo u_echo (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .tx_copy          (tx_copy),
    .run              (run),
    .freeze           (freeze),
    .gain             (gain),
    .load             (load),
    .seed             (seed),
    .echo_delay       (echo_delay),
    .cursor           (cursor),
    .echo_select      (echo_select),
    .errors           (errors),
    .tx_q             (tx_q),
    .echo_estimate    (echo_estimate),
    .coef_selected    (coef_selected),
    .tx_invalid_count (tx_invalid_count)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  // RANDOM NUMBERS

  // A bench-owned xorshift generator, so that a seed gives the same stimulus in every simulator.
  logic [63:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[63:32];
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random_word() % limit;
  endfunction

  function automatic logic chance(int unsigned one_in);
    return random_below(one_in) == 0;
  endfunction

  // STIMULUS STATE

  typedef enum logic [1:0] {DELAY_HOLD, DELAY_EVERY_CYCLE, DELAY_SWEEP} delay_style_t;

  delay_style_t delay_style;
  int           delay_left;
  int           reset_left;
  logic         reset_released;
  logic         run_segment;
  logic         freeze_segment;
  int           adapt_left;

  // COUNTS

  longint       cycle;
  longint       mismatches;
  int           resets;
  int           reset_edge_changes;
  int           after_reset_changes;
  int           delay_changes;
  int           loads;
  longint       coefficient_moves;
  longint       saturated_cycles;
  logic [31:0]  delays_seen;
  logic [11:0]  coef_previous;
  logic [4:0]   select_previous;

  task automatic new_delay();
    echo_delay = echo_delay + 5'(1 + random_below(31));
    delay_changes++;
  endtask

  task automatic random_seed();
    for (int word = 0; word < SEED_BITS / 12; word++) begin
      seed[12*word+:12] = 12'(random_word());
    end
  endtask

  // DELAY

  task automatic step_delay();
    if (delay_left == 0) begin
      delay_style = delay_style_t'(random_below(3));
      case (delay_style)
        DELAY_HOLD: delay_left = chance(3) ? 1 + random_below(400) : 1 + random_below(8);
        DELAY_EVERY_CYCLE: delay_left = 1 + random_below(96);
        default: delay_left = 64;
      endcase
      new_delay();
    end else begin
      case (delay_style)
        DELAY_HOLD: ;
        DELAY_EVERY_CYCLE: new_delay();
        default: begin
          echo_delay = delay_left > 32 ? echo_delay + 5'd1 : echo_delay - 5'd1;
          delay_changes++;
        end
      endcase
    end
    delay_left--;
  endtask

  // ADAPTATION

  task automatic step_adaptation();
    if (adapt_left == 0) begin
      adapt_left = 1 + random_below(2000);
      run_segment = !chance(8);
      freeze_segment = chance(6);
      gain = 3'(random_below(8));
      if (chance(4)) begin
        cursor = 2'(random_below(4));
      end
    end
    adapt_left--;

    run = run_segment;
    freeze = freeze_segment ^ chance(64);
    load = chance(600);
    if (load) begin
      loads++;
    end
    if (chance(300)) begin
      random_seed();
    end
    echo_select = 5'(random_below(32));

    for (int lane = 0; lane < 6; lane++) begin
      errors[12*lane+:12] = chance(4) ? 12'd0 : 12'(random_word());
    end
  endtask

  // TRANSMIT WORD

  // Invalid codes are left in at random, and one word in sixteen carries them in every lane.
  task automatic step_transmit();
    tx_copy = 12'(random_word());
    if (chance(16)) begin
      tx_copy = 12'b10_10_10_10_10_10;
    end
  endtask

  // RESET

  // A reset starts between edges, lasts up to six edges or none at all, and ends just after a
  // rising edge as the synchronizer's does. The delay changes at the release and again one cycle later.
  task automatic step_reset();
    reset_released = 1'b0;
    if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_n = 1'b1;
        reset_released = 1'b1;
        if (!chance(4)) begin
          new_delay();
          reset_edge_changes++;
        end
      end
    end else if (cycle >= QUIET_CYCLES && chance(3000)) begin
      rst_n = 1'b0;
      resets++;
      reset_left = 1 + random_below(6);
      if (chance(4)) begin
        #2;
        rst_n = 1'b1;
        reset_left = 0;
      end
    end
  endtask

  // COMPARISON

  task automatic compare_outputs();
    logic [3:0] differ;

    differ = {tx_q !== tx_q_release,
              echo_estimate !== echo_estimate_release,
              coef_selected !== coef_selected_release,
              tx_invalid_count !== tx_invalid_count_release};
    if (differ != '0) begin
      mismatches++;
      if (mismatches <= REPORT_LIMIT) begin
        $display("echo unit: mismatch in cycle %0d (delay %0d, rst_n %b)", cycle, echo_delay, rst_n);
        if (differ[3]) $display("echo unit:   tx_q             %h, release %h", tx_q, tx_q_release);
        if (differ[2]) $display("echo unit:   echo_estimate    %h, release %h", echo_estimate, echo_estimate_release);
        if (differ[1]) $display("echo unit:   coef_selected    %h, release %h (select %0d)", coef_selected, coef_selected_release, echo_select);
        if (differ[0]) $display("echo unit:   tx_invalid_count %h, release %h", tx_invalid_count, tx_invalid_count_release);
      end
    end

    if (rst_n) begin
      delays_seen[echo_delay] = 1'b1;
    end
    if (echo_select == select_previous && coef_selected_release != coef_previous) begin
      coefficient_moves++;
    end
    if (tx_invalid_count_release == 16'hFFFF) begin
      saturated_cycles++;
    end
    coef_previous = coef_selected_release;
    select_previous = echo_select;
  endtask

  // RUN

  initial begin
    longint cycles;
    longint seed_value;
    logic   passed;

    cycles = 300000;
    seed_value = 1;
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed_value));
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ 64'(seed_value);
    for (int warm = 0; warm < 8; warm++) begin
      void'(random_word());
    end

    rst_n = 1'b0;
    scan_en = 1'b0;
    tx_copy = '0;
    run = 1'b0;
    freeze = 1'b0;
    gain = '0;
    load = 1'b0;
    seed = '0;
    echo_delay = '0;
    cursor = 2'd1;
    echo_select = '0;
    errors = '0;
    delay_left = 0;
    reset_left = 3;
    adapt_left = 0;
    mismatches = 0;
    resets = 0;
    reset_edge_changes = 0;
    after_reset_changes = 0;
    delay_changes = 0;
    loads = 0;
    coefficient_moves = 0;
    saturated_cycles = 0;
    delays_seen = '0;
    coef_previous = '0;
    select_previous = '0;

    for (cycle = 0; cycle < cycles; cycle++) begin
      @(posedge clk);
      #1;
      step_transmit();
      step_adaptation();
      if (reset_released) begin
        new_delay();
        after_reset_changes++;
        delay_left = 1 + random_below(8);
        delay_style = DELAY_HOLD;
      end else begin
        step_delay();
      end
      step_reset();
      @(negedge clk);
      compare_outputs();
    end

    $display("echo unit: seed %0d, %0d cycles, %0d resets, %0d delay changes (%0d at a reset release, %0d one cycle after)",
             seed_value, cycles, resets, delay_changes, reset_edge_changes, after_reset_changes);
    $display("echo unit: delays seen %b, %0d loads, %0d coefficient moves seen at the readback, %0d cycles with the invalid count saturated",
             delays_seen, loads, coefficient_moves, saturated_cycles);

    passed = mismatches == 0 && delays_seen == '1 && resets > 0 && coefficient_moves > 0
             && (saturated_cycles > 0 || cycles < 2 * QUIET_CYCLES);
    if (passed) begin
      $display("echo unit: PASS");
    end else begin
      $display("echo unit: FAIL, %0d cycles with a mismatch", mismatches);
      $error("echo unit: outputs differ from release 1.1 or the stimulus fell short");
    end
    $finish;
  end

endmodule
