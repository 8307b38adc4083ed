diff -ruN a/tb/rxdsp_model.sv b/tb/rxdsp_model.sv
--- a/tb/rxdsp_model.sv	2026-12-20 12:31:34.631844254 +0000
+++ b/tb/rxdsp_model.sv	2026-12-20 12:31:34.640001249 +0000
@@ -72,7 +72,7 @@
 
   function automatic logic [31:0] item_mask(input int item);
     if (item == ITEM_CTRL)
-      return 32'h001F_131F;
+      return 32'h00FF_131F;
     if (item == ITEM_GAIN)
       return 32'h00FF_7777;
     if (item == ITEM_FRAME)
@@ -221,7 +221,7 @@
   logic        sreq_s1;
   logic        sreq_s2;
   logic        sack;
-  logic [31:0] shold [0:15];     // holding register, not reset
+  logic [31:0] shold [0:16];     // holding register, not reset
 
   // capture read, pclk to clk_dsp
   logic        rreq;
@@ -249,6 +249,8 @@
   localparam int S_DEMAP  = 13;
   localparam int S_SEQ    = 14;
   localparam int S_ACTIVE = 15;
+  localparam int S_MSE    = 16;
+  localparam int SLOTS    = 17;
 
   // PCLK SIDE
 
@@ -262,11 +264,11 @@
   logic [10:0] cap_addr;
   logic [31:0] cap_high;
   logic        cap_high_known;
-  logic [31:0] stat [0:15];
+  logic [31:0] stat [0:SLOTS-1];
   logic        read_sent;        // the CAP_DATA_LO access in progress has sent its address
 
   function automatic logic [31:0] read_value(
-    input logic [11:0] address, input logic [31:0] registers [0:ITEMS-1], input logic [31:0] status [0:15],
+    input logic [11:0] address, input logic [31:0] registers [0:ITEMS-1], input logic [31:0] status [0:SLOTS-1],
     input logic seen, input logic in_reset, input logic walking, input logic busy_config,
     input logic busy, input logic done, input logic [10:0] word_address, input logic [31:0] high);
     int item;
@@ -288,6 +290,7 @@
       72, 73, 74, 75: return status[S_FFE + word - 72];
       76: return status[S_TX];
       77: return status[S_DEMAP];
+      78: return status[S_MSE];
       129: return {30'd0, done, busy};
       130: return {21'd0, word_address};
       132: return high;
@@ -309,7 +312,7 @@
     logic        walker_next;
     int          walker_item_next;
     logic [31:0] regs_next [0:ITEMS-1];
-    logic [31:0] stat_next [0:15];
+    logic [31:0] stat_next [0:SLOTS-1];
     logic        seen_next;
     logic        seq_next;
     logic        busy_next;
@@ -352,7 +355,7 @@
       prdata_known  <= 1'b1;
       for (int i = 0; i < ITEMS; i++)
         regs[i] <= item_default(i);
-      for (int i = 0; i < 16; i++)
+      for (int i = 0; i < SLOTS; i++)
         stat[i] <= '0;
     end else begin
       complete = apb_psel && apb_penable && apb_pready;
@@ -605,6 +608,16 @@
   logic [15:0] demap_invalid;
   logic [3:0]  cycle_count;
 
+  int          mse_lane;                 // lane of ERR sampled in this cycle
+  int          mse_position;             // cycle of the running window, 0 at its first
+  int          mse_window;               // W of the running window, taken in its second cycle
+  longint      mse_sum;
+  logic        mse_end [0:1];            // window ended one and two edges ago
+  longint      mse_total [0:1];
+  int          mse_total_window [0:1];
+  logic [15:0] mse_mean;
+  logic [7:0]  mse_windows;
+
   logic        capture_active;
   logic        capture_seq;
   int          capture_addr;
@@ -673,6 +686,9 @@
     int          selected;
     int          ki;
     int          kp;
+    int          magnitude;
+    int          window;
+    longint      total;
 
     if (!dsp_rst_n) begin
       for (int i = 0; i < ITEMS; i++)
@@ -753,6 +769,17 @@
       tx_invalid <= '0;
       demap_invalid <= '0;
       cycle_count <= '0;
+      mse_lane <= 0;
+      mse_position <= 0;
+      mse_window <= 0;
+      mse_sum <= 0;
+      for (int i = 0; i < 2; i++) begin
+        mse_end[i] <= 1'b0;
+        mse_total[i] <= 0;
+        mse_total_window[i] <= 0;
+      end
+      mse_mean <= '0;
+      mse_windows <= '0;
       capture_active <= 1'b0;
       capture_seq <= 1'b0;
       if (capture_active)
@@ -1046,6 +1073,35 @@
       tx_invalid <= (int'(tx_invalid) + invalid > 16'hFFFF) ? 16'hFFFF : tx_invalid + 16'(invalid);
       cycle_count <= cycle_count + 4'd1;
 
+      // SLICER-ERROR MONITOR
+
+      mse_end[0] <= 1'b0;
+      if (run) begin
+        magnitude = (err_q[mse_lane] < 0) ? -err_q[mse_lane] : err_q[mse_lane];
+        if (magnitude > 63)
+          magnitude = 63;
+        total = ((mse_position == 0) ? 0 : mse_sum) + magnitude * magnitude;
+        window = (mse_position == 1) ? ((ctrl >> 21) & 7) : mse_window;
+        mse_window <= window;
+        if (mse_position >= 2 && mse_position == (1 << (12 + window)) - 1) begin
+          mse_end[0] <= 1'b1;
+          mse_total[0] <= total;
+          mse_total_window[0] <= window;
+          mse_position <= 0;
+        end else begin
+          mse_position <= mse_position + 1;
+        end
+        mse_sum <= total;
+        mse_lane <= (mse_lane == 5) ? 0 : mse_lane + 1;
+      end
+      mse_end[1] <= mse_end[0];
+      mse_total[1] <= mse_total[0];
+      mse_total_window[1] <= mse_total_window[0];
+      if (mse_end[1]) begin
+        mse_mean <= 16'(mse_total[1] >> (8 + mse_total_window[1]));
+        mse_windows <= (mse_windows == 8'd255) ? 8'd1 : mse_windows + 8'd1;
+      end
+
       // CAPTURE
 
       if (capture_active) begin
@@ -1105,6 +1161,7 @@
         shold[S_DEMAP] <= {16'd0, demap_invalid};
         shold[S_SEQ] <= {31'd0, capture_seq};
         shold[S_ACTIVE] <= {31'd0, capture_active};
+        shold[S_MSE] <= {8'd0, mse_windows, mse_mean};
       end
 
       // PIPELINE REGISTERS
diff -ruN a/tb/rxdsp_tb.sv b/tb/rxdsp_tb.sv
--- a/tb/rxdsp_tb.sv	2026-12-20 12:31:34.631995226 +0000
+++ b/tb/rxdsp_tb.sv	2026-12-20 12:31:45.870862583 +0000
@@ -31,6 +31,7 @@
   localparam logic [11:0] A_STAT_FFE    = 12'h120;
   localparam logic [11:0] A_STAT_TX     = 12'h130;
   localparam logic [11:0] A_STAT_DEMAP  = 12'h134;
+  localparam logic [11:0] A_STAT_MSE    = 12'h138;
   localparam logic [11:0] A_CAP_CTRL    = 12'h200;
   localparam logic [11:0] A_CAP_STATUS  = 12'h204;
   localparam logic [11:0] A_CAP_ADDR    = 12'h208;
@@ -177,6 +178,7 @@
   int    report_limit;
   string test_name;
   int    seed;
+  int    watchdog_ms;                    // the long runs and cases raise it
 
   task automatic mismatch(input string what);
     errors++;
@@ -219,6 +221,7 @@
   int          invalid_quiet;            // cycles left without code 10
   int          noise_span;
   int          dc_offset;
+  int          lane_step;                // extra DC per lane, so that the lanes' errors differ
   int          perturb_cycle;
   int          perturb_value;
   bit          replaying;                // stored cases drive the pins
@@ -291,7 +294,7 @@
     generate_far(6 * cycle + 6);
     for (int i = 0; i < 6; i++) begin
       index = 6 * cycle + i;
-      sample = dc_offset;
+      sample = dc_offset + lane_step * i;
       if (far_on)
         sample += 2 * far_symbol_at(index + 1) + 40 * far_symbol_at(index)
                 + 8 * far_symbol_at(index - 1) - 3 * far_symbol_at(index - 2);
@@ -325,6 +328,7 @@
     invalid_quiet = 0;
     noise_span = 1;
     dc_offset = 2;
+    lane_step = 0;
     perturb_cycle = -1;
     perturb_value = 0;
     for (int m = 0; m < 64; m++) begin
@@ -626,6 +630,7 @@
     apb_read(A_STAT_TX, data);
     apb_read(A_STAT_DEMAP, data);
     $display("status at cycle %0d: demap invalid count %0d", cycle, data);
+    apb_read(A_STAT_MSE, data);
     apb_read(A_CAP_STATUS, data);
   endtask
 
@@ -671,8 +676,8 @@
   endtask
 
   function automatic logic [31:0] ctrl_value(input logic [4:0] freeze, input int cursor, input bit pair_phase,
-                                             input int delay);
-    return {11'd0, 5'(delay), 3'd0, pair_phase, 2'd0, 2'(cursor), 3'd0, freeze};
+                                             input int delay, input int window = 0);
+    return {8'd0, 3'(window), 5'(delay), 3'd0, pair_phase, 2'd0, 2'(cursor), 3'd0, freeze};
   endfunction
 
   function automatic logic [31:0] gain_value(input int g_offset, input int g_echo, input int g_ffe,
@@ -908,11 +913,13 @@
     for (int a = 0; a < 'h220; a += 4)
       repeat (2) apb_read(12'(a), data);
 
-    // every cursor and pair phase, loops frozen
+    // every cursor, pair phase and window, loops frozen
     for (int value = 0; value < 8; value++) begin
-      apb_write(A_CTRL, ctrl_value(5'b11111, value % 4, value[2], value * 3));
+      apb_write(A_CTRL, ctrl_value(5'b11111, value % 4, value[2], value * 3, 7 - value));
+      note_window(7 - value);
       apb_read(A_CTRL, data);
-      check(data == ctrl_value(5'b11111, value % 4, value[2], value * 3), $sformatf("CTRL read back %h", data));
+      check(data == ctrl_value(5'b11111, value % 4, value[2], value * 3, 7 - value),
+            $sformatf("CTRL read back %h", data));
     end
     apb_read(12'hFFC, data);
     apb_write(12'hFFC, 32'hFFFF_FFFF);
@@ -1440,6 +1447,352 @@
     end
   endtask
 
+  // SLICER-ERROR MONITOR
+  // The follower below checks the model's windows against the W that the
+  // bench wrote. The design is held to the model by the STAT_MSE reads.
+
+  int          window_take_first [$];    // edges between which each CTRL write or walker item was taken
+  int          window_take_last [$];
+  int          window_write_value [$];
+  int          window_start;             // first cycle of the model's running window, -1 before RUN
+  int          window_ends;              // windows ended since clk_dsp reset
+  int          window_lengths_checked;
+  bit [7:0]    window_values_checked;
+  int          window_status_hits;       // status loads at the edge on which a window ended
+  logic [7:0]  window_count_seen;
+  logic        status_request_seen;
+  int          status_load_cycle;        // last edge at which the model loaded its status holding register
+  int          ctrl_take_cycle;          // last edge at which the model's CTRL copy changed
+  logic [31:0] ctrl_copy_seen;
+
+  // A write reaches the clk_dsp copy a few cycles after it completes, and the
+  // walker's CTRL item a few more after presetn, so a window that starts
+  // within 40 cycles of either may take the old or the new W.
+  localparam int WINDOW_MARGIN = 40;
+
+  task automatic note_window(input int value);
+    window_take_first.push_back(cycle);
+    window_take_last.push_back(cycle + WINDOW_MARGIN);
+    window_write_value.push_back(value);
+  endtask
+
+  task automatic write_window(input logic [31:0] ctrl);
+    logic [31:0] data;
+    apb_write(A_CTRL, ctrl);
+    note_window(int'(ctrl[23:21]));
+    apb_read(A_CTRL, data);
+    check(data == ctrl, $sformatf("CTRL read back %h after writing %h", data, ctrl));
+  endtask
+
+  // W of a window whose second cycle is the given one, -1 where a write came too close
+  function automatic int window_in_force(input int second);
+    int value;
+    value = 0;
+    foreach (window_write_value[index]) begin
+      if (window_take_last[index] <= second)
+        value = window_write_value[index];
+      else if (window_take_first[index] <= second)
+        return -1;
+    end
+    return value;
+  endfunction
+
+  initial begin
+    window_start = -1;
+    window_ends = 0;
+    window_lengths_checked = 0;
+    window_values_checked = '0;
+    window_status_hits = 0;
+    window_count_seen = '0;
+    status_request_seen = 1'b0;
+    status_load_cycle = 0;
+    ctrl_take_cycle = 0;
+    ctrl_copy_seen = '0;
+  end
+
+  // window follower
+  always @(negedge clk_dsp) begin
+    int length;
+    int expected;
+    if (!replaying && dsp_judge) begin
+      if (model.sreq === 1'b1 && status_request_seen === 1'b0)
+        status_load_cycle = cycle;
+      if (model.copy[model.ITEM_CTRL] !== ctrl_copy_seen)
+        ctrl_take_cycle = cycle;
+      ctrl_copy_seen = model.copy[model.ITEM_CTRL];
+      if (model.dsp_rst_n !== 1'b1) begin
+        window_start = -1;
+        window_ends = 0;
+      end else if (window_start < 0 && model.run === 1'b1) begin
+        window_start = cycle;
+      end
+      if (model.dsp_rst_n === 1'b1 && model.mse_windows !== window_count_seen) begin
+        window_ends++;
+        check(window_start >= 0, "model window ended before RUN");
+        check(model.mse_windows == 8'((window_ends - 1) % 255 + 1),
+              $sformatf("model window count %0d after %0d windows", model.mse_windows, window_ends));
+        length = cycle - 2 - window_start;
+        expected = window_in_force(window_start + 1);
+        if (expected >= 0) begin
+          check(length == (1 << (12 + expected)),
+                $sformatf("model window of %0d cycles from cycle %0d, W = %0d", length, window_start, expected));
+          window_lengths_checked++;
+          window_values_checked[expected] = 1'b1;
+        end
+        if (status_load_cycle == cycle) begin
+          window_status_hits++;
+          check(model.shold[model.S_MSE][23:16] == window_count_seen,
+                "status loaded at a window's end does not carry the previous window");
+        end
+        window_start = cycle - 2;
+        $display("window %0d ended at cycle %0d: %0d cycles, MEAN %0d, last status load %0d cycles before",
+                 model.mse_windows, cycle, length, model.mse_mean, cycle - status_load_cycle);
+      end
+      window_count_seen = model.mse_windows;
+      status_request_seen = model.sreq;
+    end
+  end
+
+  // Reads STAT_MSE back to back from before the model's next window end to after it.
+  task automatic watch_window_end(input int lead, input int trail);
+    logic [31:0] data;
+    int          end_cycle;
+    int          gap;
+    wait (model.run === 1'b1 && model.mse_position >= 2);
+    end_cycle = cycle - model.mse_position + (1 << (12 + model.mse_window)) + 2;
+    if (end_cycle - lead > cycle)
+      wait_cycles(end_cycle - lead - cycle);
+    pclk_align();
+    gap = apb_gap;
+    apb_gap = 0;
+    while (cycle < end_cycle + trail)
+      apb_read(A_STAT_MSE, data);
+    apb_gap = gap;
+  endtask
+
+  // A CTRL write is taken at the third clk_dsp edge after the pclk edge at
+  // which it completes, so an edge can be aimed at only where a pclk edge
+  // falls between its third and second clk_dsp edges before it. That holds
+  // for two edges in five.
+  function automatic bit aimable(input int take, output realtime complete);
+    int m;
+    m = int'($ceil(((take - 3.5) * period_ns - 3.0) / 20.0));
+    complete = 20.0 * m + 3.0;
+    return complete < (take - 2.5) * period_ns;
+  endfunction
+
+  task automatic aimed_window_write(input logic [31:0] ctrl, input int take);
+    realtime     complete;
+    logic [31:0] data;
+    void'(aimable(take, complete));
+    #(complete - 38.0 - $realtime);
+    apb_write(A_CTRL, ctrl);
+    wait_cycles(take + 2 - cycle);
+    check(ctrl_take_cycle == take, $sformatf("CTRL write taken at edge %0d, aimed at %0d", ctrl_take_cycle, take));
+    window_take_first.push_back(take);
+    window_take_last.push_back(take);
+    window_write_value.push_back(int'(ctrl[23:21]));
+    apb_read(A_CTRL, data);
+    check(data == ctrl, $sformatf("CTRL read back %h after writing %h", data, ctrl));
+  endtask
+
+  // Writes W so that it is taken at the given offset from the first cycle of
+  // the next window for which that edge can be aimed at.
+  task automatic aim_at_window(input int offset, input int value, output int start);
+    realtime complete;
+    wait (model.run === 1'b1 && model.mse_position >= 2);
+    start = cycle - model.mse_position + (1 << (12 + model.mse_window));
+    while (start - cycle < 20 || !aimable(start + offset, complete))
+      start += 1 << (12 + window_in_force(start + 1));
+    aimed_window_write(ctrl_value(5'b00000, 1, 1'b0, 0, value), start + offset);
+  endtask
+
+  // waits until the model's running window has reached the given cycle
+  task automatic wait_window_position(input int position);
+    wait (model.run === 1'b1 && model.mse_position >= position);
+    pclk_align();
+  endtask
+
+  // start-up with presetn released the given number of clk_dsp cycles after rst_dsp_n
+  task automatic start_up_held(input int cycles);
+    rst_dsp_n = 1'b1;
+    presetn = 1'b1;
+    apb_psel = 1'b0;
+    apb_penable = 1'b0;
+    apb_pwrite = 1'b0;
+    apb_paddr = '0;
+    apb_pwdata = '0;
+    #41.5;
+    rst_dsp_n = 1'b0;
+    presetn = 1'b0;
+    #0.5;
+    dsp_judge = 1'b1;
+    apb_judge = 1'b1;
+    #200.5;
+    rst_dsp_n = 1'b1;
+    repeat (cycles) @(posedge clk_dsp);
+    #5.5;
+    presetn = 1'b1;
+    note_window(0);
+    wait_running();
+  endtask
+
+  task automatic check_windows(input int least, input bit [7:0] values);
+    $display("monitor: %0d windows, %0d lengths checked, W checked %b, %0d status loads at a window end",
+             window_ends, window_lengths_checked, window_values_checked, window_status_hits);
+    check(window_lengths_checked >= least, $sformatf("only %0d window lengths checked", window_lengths_checked));
+    check((window_values_checked & values) == values, $sformatf("window values checked %b", window_values_checked));
+  endtask
+
+  // ER-1: each W written and read back, the windows of W = 0 and 2 timed
+  // against the model, and writes taken in the second and third cycle of a
+  // window.
+  task automatic test_mse_window();
+    int          start;
+    logic [31:0] data;
+    start_up();
+    lane_step = 2;
+    train(1, 1'b0, 0);
+    note_window(0);
+
+    // W = 2 taken in the second cycle of a window applies to it
+    aim_at_window(1, 2, start);
+    $display("W = 2 taken in the second cycle of the window from cycle %0d", start);
+    wait_window_position(100);
+    write_window(ctrl_value(5'b00000, 1, 1'b0, 0, 0));
+
+    // W = 1 taken in the third cycle waits for the next window
+    aim_at_window(2, 1, start);
+    $display("W = 1 taken in the third cycle of the window from cycle %0d", start);
+    for (int value = 3; value < 8; value++)
+      write_window(ctrl_value(5'b00000, 1, 1'b0, 0, value));
+    read_status_registers();
+    watch_window_end(40, 40);
+    wait_cycles(200);
+    read_status_registers();
+    check_windows(3, 8'b0000_0101);
+
+    // presetn alone with windows counted, then an access in the first pclk cycle after it
+    pclk_align();
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    #5.5;
+    presetn = 1'b1;
+    note_window(0);
+    @(posedge pclk);
+    #2;
+    apb_read(A_STAT_MSE, data);
+    apb_read(A_CTRL, data);
+    check(data == 32'h11F, $sformatf("CTRL %h after presetn", data));
+    wait_running();
+    read_status_registers();
+  endtask
+
+  // The window rules: RUN at 0, loops frozen, CTRL written in mid-window,
+  // rst_dsp_n alone and presetn alone in mid-window, each followed by an
+  // access in the first pclk cycle after it, and status loaded at a
+  // window's end.
+  task automatic test_mse_rules();
+    logic [31:0] data;
+    lane_step = 2;
+    // RUN held at 0 for longer than a window
+    start_up_held(4500);
+    pclk_align();
+    apb_read(A_STAT_MSE, data);
+
+    // Every loop frozen and the level at full scale, so every decision is 0
+    // and most errors are clipped.
+    apb_write(A_LEVEL_SEED, 32'd511);
+    apb_write(A_LOAD, 32'h08);
+    wait_window_position(2000);
+    write_window(ctrl_value(5'b11111, 1, 1'b0, 0, 1));
+    watch_window_end(40, 40);
+
+    // trained, timing loop and DFE running, W = 1
+    write_trained_seeds(1);
+    apb_write(A_LOAD, 32'h1F);
+    write_window(ctrl_value(5'b00111, 1, 1'b0, 0, 1));
+    align_pairs(1, 1'b0);
+    wait_window_position(3000);
+
+    // rst_dsp_n alone in mid-window
+    @(posedge clk_dsp);
+    #2.5;
+    invalid_quiet = 200;
+    rst_dsp_n = 1'b0;
+    repeat (10) @(posedge clk_dsp);
+    #2.5;
+    rst_dsp_n = 1'b1;
+    @(posedge pclk);
+    #2;
+    apb_read(A_STAT_MSE, data);
+    read_status_registers();
+    wait_running();
+    apb_read(A_STAT_MSE, data);
+
+    // timing loop frozen alone, the walker's W = 1 in force
+    wait_window_position(200);
+    apb_write(A_CTRL, ctrl_value(5'b10111, 1, 1'b0, 0, 1));
+
+    // presetn alone in mid-window. Released at this point, it puts a status
+    // load on the edge at which the next window (W = 0) ends.
+    wait_window_position(4015);
+    pclk_align();
+    presetn = 1'b0;
+    repeat (3) @(posedge pclk);
+    #5.5;
+    presetn = 1'b1;
+    note_window(0);
+    @(posedge pclk);
+    #2;
+    apb_read(A_STAT_MSE, data);
+    apb_read(A_CTRL, data);
+    check(data == 32'h11F, $sformatf("CTRL %h after presetn", data));
+    wait_running();
+    read_status_registers();
+    watch_window_end(60, 60);
+
+    // the walker's W = 0
+    watch_window_end(60, 60);
+    check_windows(3, 8'b0000_0011);
+    check(window_status_hits > 0, "no status load at a window's end");
+  endtask
+
+  // W = 3 to 7, about a million cycles, run by hand
+  task automatic test_mse_sizes();
+    watchdog_ms = 20;
+    start_up();
+    lane_step = 2;
+    train(1, 1'b0, 0);
+    note_window(0);
+    for (int value = 3; value < 8; value++) begin
+      write_window(ctrl_value(5'b00000, 1, 1'b0, 0, value));
+      watch_window_end(40, 40);
+      wait_window_position(100);
+    end
+    watch_window_end(40, 40);
+    check_windows(6, 8'b1111_1001);
+  endtask
+
+  // ER-5: the count past 256 windows at W = 0, about a million cycles, run by hand
+  task automatic test_mse_wrap();
+    logic [31:0] data;
+    watchdog_ms = 20;
+    start_up();
+    lane_step = 2;
+    train(1, 1'b0, 0);
+    note_window(0);
+    while (window_ends < 253) begin
+      wait_cycles(4096);
+      pclk_align();
+      apb_read(A_STAT_MSE, data);
+    end
+    for (int k = 0; k < 4; k++)
+      watch_window_end(40, 40);
+    check(window_ends >= 257, $sformatf("only %0d windows", window_ends));
+    check_windows(250, 8'b0000_0001);
+  endtask
+
   // STORED CASES
   // The generator writes, for each case, the pins of every clk_dsp and pclk
   // cycle and the outputs that the Python model expects. Both clocks repeat
@@ -1447,8 +1800,8 @@
   // phases that the model used: clk_dsp inputs 1 ns after edge k at 4 + 8k ns,
   // APB inputs 2 ns after edge m at 3 + 20m ns, outputs at the falling edges.
 
-  localparam int CASE_DSP_ROWS  = 262144;
-  localparam int CASE_PCLK_ROWS = 131072;
+  localparam int CASE_DSP_ROWS  = 2097152;                 // mse_long has 2,061,030
+  localparam int CASE_PCLK_ROWS = 1048576;
 
   logic [63:0] case_dsp_in   [0:CASE_DSP_ROWS-1];
   logic [47:0] case_apb_in   [0:CASE_PCLK_ROWS-1];
@@ -1521,10 +1874,14 @@
 
   task automatic replay_case(input string name);
     string folder;
+    string cases_dir;
     int    dsp_rows;
     int    pclk_rows;
     realtime start;
-    folder = {"tests/cases/", name, "/"};
+    // mse_long is written under build/ rather than stored, so a run may name another folder.
+    cases_dir = "tests/cases/";
+    void'($value$plusargs("cases_dir=%s", cases_dir));
+    folder = {cases_dir, name, "/"};
     case_name = name;
     case_errors = 0;
     case_length[0] = 'x;
@@ -1540,6 +1897,7 @@
       $display("BENCH FAIL cases: case %s has %0d and %0d rows", name, dsp_rows, pclk_rows);
       $finish;
     end
+    watchdog_ms = int'(($realtime + period_ns * dsp_rows) / 1.0e6) + 2;
     $readmemh({folder, "dsp_in.hex"}, case_dsp_in);
     $readmemh({folder, "apb_in.hex"}, case_apb_in);
     $readmemh({folder, "dsp_out.hex"}, case_dsp_out);
@@ -1569,8 +1927,14 @@
   endtask
 
   task automatic test_cases();
-    string names [8] = '{"link", "dsp_reset", "preset", "sweep", "lock", "relock", "drift", "steady"};
+    string names [10] = '{"link", "dsp_reset", "preset", "sweep", "lock", "relock", "drift", "steady",
+                          "mse_noise", "mse_reset"};
+    string single;
     replaying = 1'b1;
+    if ($value$plusargs("case=%s", single)) begin
+      replay_case(single);
+      return;
+    end
     foreach (names[index])
       replay_case(names[index]);
   endtask
@@ -1578,7 +1942,9 @@
   // WATCHDOG
 
   initial begin
-    #5ms;
+    #1ms;
+    while ($realtime < watchdog_ms * 1ms)
+      #1ms;
     $display("BENCH FAIL %s: watchdog", test_name);
     $finish;
   end
@@ -1592,6 +1958,7 @@
     dsp_judge = 1'b0;
     apb_judge = 1'b0;
     apb_timeout = 5000;
+    watchdog_ms = 5;
     apb_gap = 3;
     apb_busy = 1'b0;
     replaying = 1'b0;
@@ -1613,6 +1980,10 @@
       "framing": test_framing();
       "sweep": test_sweep();
       "cases": test_cases();
+      "mse_window": test_mse_window();
+      "mse_rules": test_mse_rules();
+      "mse_sizes": test_mse_sizes();
+      "mse_wrap": test_mse_wrap();
       default: begin
         $display("BENCH FAIL unknown test %s", test_name);
         $finish;
