diff -ruN a/rtl/rxdsp.sv b/rtl/rxdsp.sv
--- a/rtl/rxdsp.sv	2026-12-20 10:42:06.483048835 +0000
+++ b/rtl/rxdsp.sv	2026-12-20 10:42:13.865428163 +0000
@@ -104,6 +104,9 @@
   logic [6*10-1:0]         y_next;
   logic [11:0]             decisions;
   logic [6*12-1:0]         errors;
+  logic [2:0]              mse_window;
+  logic [15:0]             mse_mean;
+  logic [7:0]              mse_windows;
 
   rxdsp_adc_front u_adc_front (
     .clk           (clk_dsp),
@@ -223,6 +226,17 @@
     .seq            (capture_seq)
   );
 
+  rxdsp_mse u_mse (
+    .clk     (clk_dsp),
+    .rst_n   (dsp_rst_n),
+    .scan_en (scan_en),
+    .run     (run),
+    .window  (mse_window),
+    .errors  (errors),
+    .mean    (mse_mean),
+    .windows (mse_windows)
+  );
+
   rxdsp_regs u_regs (
     .pclk                (pclk),
     .presetn             (presetn),
@@ -263,6 +277,7 @@
     .load                (load),
     .capture_arm         (capture_arm),
     .capture_arm_seq     (capture_arm_seq),
+    .mse_window          (mse_window),
     .offset_coef         (offset_coef),
     .echo_coef_selected  (echo_coef_selected),
     .ffe_coef            (ffe_coef),
@@ -275,6 +290,7 @@
     .demap_invalid_count (demap_invalid_count),
     .capture_active      (capture_active),
     .capture_seq         (capture_seq),
+    .mse_status          ({mse_windows, mse_mean}),
     .read_start          (read_start),
     .read_address        (read_address),
     .read_done           (read_done),
diff -ruN a/rtl/rxdsp_mse.sv b/rtl/rxdsp_mse.sv
--- a/rtl/rxdsp_mse.sv	1970-01-01 00:00:00.000000000 +0000
+++ b/rtl/rxdsp_mse.sv	2026-12-20 10:46:35.007696268 +0000
@@ -0,0 +1,128 @@
+// Slicer-error monitor: mean of the clipped squared error over windows of 2^(12+W) cycles.
+module rxdsp_mse (
+  input  logic        clk,
+  input  logic        rst_n,
+  input  logic        scan_en,
+  input  logic        run,
+  input  logic [2:0]  window,       // CTRL.MSE_WINDOW, clk_dsp copy
+  input  logic [71:0] errors,       // ERR, six 12-bit lanes
+  output logic [15:0] mean,
+  output logic [7:0]  windows
+);
+
+  // WINDOW COUNTERS
+
+  logic        count_clk;
+  logic [2:0]  lane;
+  logic [1:0]  primed;
+  logic [18:0] count;
+  logic [2:0]  shift;               // W of the running window
+  logic [18:0] length_mask;
+  logic        ending;              // count is at the window's last cycle
+  logic        window_end;
+
+  rxdsp_clock_gate u_count_gate (
+    .clk         (clk),
+    .enable      (run),
+    .test_enable (scan_en),
+    .gated_clk   (count_clk)
+  );
+
+  assign length_mask = 19'((20'd1 << (5'd12 + 5'(shift))) - 20'd1);
+  assign window_end = primed[1] & ending;
+
+  // The sample pipeline is two stages deep, so the first window starts two
+  // edges after RUN rises, and W is taken at the start of each window. The
+  // last cycle of a window is decided one cycle ahead, off the adder's path.
+  always_ff @(posedge count_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      lane <= 3'd0;
+      primed <= 2'd0;
+      count <= 19'd0;
+      shift <= 3'd0;
+      ending <= 1'b0;
+    end else begin
+      lane <= (lane == 3'd5) ? 3'd0 : lane + 3'd1;
+      primed <= {primed[0], 1'b1};
+      if ((primed == 2'b01) | window_end) begin
+        count <= 19'd0;
+        shift <= window;
+        ending <= 1'b0;
+      end else if (primed[1]) begin
+        count <= count + 19'd1;
+        ending <= count == length_mask - 19'd1;
+      end
+    end
+  end
+
+  // SAMPLE AND ACCUMULATOR
+
+  logic               sum_clk;
+  logic signed [11:0] error;
+  logic [11:0]        magnitude_full;
+  logic [5:0]         magnitude;
+  logic [11:0]        square;
+  logic [30:0]        sum;
+  logic [30:0]        total;
+
+  rxdsp_clock_gate u_sum_gate (
+    .clk         (clk),
+    .enable      (run),
+    .test_enable (scan_en),
+    .gated_clk   (sum_clk)
+  );
+
+  always_comb begin
+    case (lane)
+      3'd0: error = errors[11:0];
+      3'd1: error = errors[23:12];
+      3'd2: error = errors[35:24];
+      3'd3: error = errors[47:36];
+      3'd4: error = errors[59:48];
+      default: error = errors[71:60];
+    endcase
+  end
+
+  assign magnitude_full = error[11] ? 12'(-error) : 12'(error);
+  assign total = sum + 31'(square);
+
+  always_ff @(posedge sum_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      magnitude <= 6'd0;
+      square <= 12'd0;
+      sum <= 31'd0;
+    end else begin
+      magnitude <= (magnitude_full > 12'd63) ? 6'd63 : magnitude_full[5:0];
+      square <= 12'(magnitude) * 12'(magnitude);
+      if (window_end) begin
+        sum <= 31'd0;
+      end else if (primed[1]) begin
+        sum <= total;
+      end
+    end
+  end
+
+  // RESULT
+
+  logic result_clk;
+
+  rxdsp_clock_gate u_result_gate (
+    .clk         (clk),
+    .enable      (window_end),
+    .test_enable (scan_en),
+    .gated_clk   (result_clk)
+  );
+
+  // The window count skips 0 on wrapping, so that 0 only means that no
+  // window has ended since clk_dsp reset.
+  always_ff @(posedge result_clk or negedge rst_n) begin
+    if (!rst_n) begin
+      mean <= 16'd0;
+      windows <= 8'd0;
+    end else begin
+      mean <= 16'(total >> (5'd8 + 5'(shift)));
+      windows <= (windows == 8'd255) ? 8'd1 : windows + 8'd1;
+    end
+  end
+
+endmodule
diff -ruN a/rtl/rxdsp_regs.sv b/rtl/rxdsp_regs.sv
--- a/rtl/rxdsp_regs.sv	2026-12-20 10:42:06.483595453 +0000
+++ b/rtl/rxdsp_regs.sv	2026-12-20 10:42:15.372346591 +0000
@@ -44,6 +44,7 @@
   output logic [4:0]              load,
   output logic                    capture_arm,
   output logic                    capture_arm_seq,
+  output logic [2:0]              mse_window,
 
   // unit status (clk_dsp)
   input  logic [9:0]              offset_coef,
@@ -58,6 +59,7 @@
   input  logic [15:0]             demap_invalid_count,
   input  logic                    capture_active,
   input  logic                    capture_seq,
+  input  logic [23:0]             mse_status,
 
   // capture read port (clk_dsp)
   output logic                    read_start,
@@ -94,6 +96,7 @@
   localparam logic [9:0] INDEX_STAT_FFE3 = 10'h04B;
   localparam logic [9:0] INDEX_STAT_TX_INVALID = 10'h04C;
   localparam logic [9:0] INDEX_STAT_DEMAP_INVALID = 10'h04D;
+  localparam logic [9:0] INDEX_STAT_MSE = 10'h04E;
   localparam logic [9:0] INDEX_CAP_CTRL = 10'h080;
   localparam logic [9:0] INDEX_CAP_STATUS = 10'h081;
   localparam logic [9:0] INDEX_CAP_ADDR = 10'h082;
@@ -108,7 +111,7 @@
 
   // status word from clk_dsp, fields from bit 0 up: OFF, H1, H2, L, phase
   // code, I, selected echo tap, F_0 to F_3, the two counters, RUN, capture
-  // active and capture sequence bit
+  // active, capture sequence bit, and the monitor's mean and window count
   localparam int STATUS_RUN = 147;
   localparam int STATUS_ACTIVE = 148;
   localparam int STATUS_SEQ = 149;
@@ -186,6 +189,7 @@
   logic [1:0]  config_cursor;
   logic        config_pair_phase;
   logic [4:0]  config_echo_delay;
+  logic [2:0]  config_mse_window;
   logic [2:0]  config_gain_offset;
   logic [2:0]  config_gain_echo;
   logic [2:0]  config_gain_ffe;
@@ -230,11 +234,13 @@
       config_cursor <= 2'd1;
       config_pair_phase <= 1'b0;
       config_echo_delay <= 5'd0;
+      config_mse_window <= 3'd0;
     end else begin
       config_freeze <= apb_pwdata[4:0];
       config_cursor <= apb_pwdata[9:8];
       config_pair_phase <= apb_pwdata[12];
       config_echo_delay <= apb_pwdata[20:16];
+      config_mse_window <= apb_pwdata[23:21];
     end
   end
 
@@ -435,7 +441,7 @@
     for (int slot = 0; slot < 64; slot++) begin
       config_value[slot] = 24'd0;
     end
-    config_value[INDEX_CTRL[5:0]] = {3'd0, config_echo_delay, 3'd0, config_pair_phase, 2'd0, config_cursor,
+    config_value[INDEX_CTRL[5:0]] = {config_mse_window, config_echo_delay, 3'd0, config_pair_phase, 2'd0, config_cursor,
                                      3'd0, config_freeze};
     config_value[INDEX_GAIN[5:0]] = {config_ki, config_kp, 1'b0, config_gain_dfe, 1'b0, config_gain_ffe,
                                      1'b0, config_gain_echo, 1'b0, config_gain_offset};
@@ -579,7 +585,7 @@
   logic         status_request_sync;
   logic         status_acknowledge;
   logic         status_take;
-  logic [149:0] status_word;
+  logic [173:0] status_word;
   logic [147:0] status_value;
 
   rxdsp_sync u_status_request_sync (
@@ -624,6 +630,24 @@
     assign status_value[HIGH:LOW] = status_slice;
   end
 
+  logic        status_mse_clk;
+  logic [23:0] status_mse;
+
+  rxdsp_clock_gate u_status_mse_gate (
+    .clk         (pclk),
+    .enable      (status_take),
+    .test_enable (scan_en),
+    .gated_clk   (status_mse_clk)
+  );
+
+  always_ff @(posedge status_mse_clk or negedge preset_n) begin
+    if (!preset_n) begin
+      status_mse <= 24'd0;
+    end else begin
+      status_mse <= status_word[173:150];
+    end
+  end
+
   // CAPTURE CONTROL
 
   logic arm_write;
@@ -769,6 +793,7 @@
       INDEX_STAT_FFE3: read_value = {23'd0, status_value[114:106]};
       INDEX_STAT_TX_INVALID: read_value = {16'd0, status_value[130:115]};
       INDEX_STAT_DEMAP_INVALID: read_value = {16'd0, status_value[146:131]};
+      INDEX_STAT_MSE: read_value = {8'd0, status_mse};
       INDEX_CAP_STATUS: read_value = {30'd0, capture_done, capture_busy};
       INDEX_CAP_ADDR: read_value = {21'd0, capture_address};
       INDEX_CAP_DATA_HI: read_value = data_high;
@@ -874,6 +899,7 @@
     .load                 (load),
     .capture_arm          (capture_arm),
     .capture_arm_seq      (capture_arm_seq),
+    .mse_window           (mse_window),
     .offset_coef          (offset_coef),
     .echo_coef_selected   (echo_coef_selected),
     .ffe_coef             (ffe_coef),
@@ -886,6 +912,7 @@
     .demap_invalid_count  (demap_invalid_count),
     .capture_active       (capture_active),
     .capture_seq          (capture_seq),
+    .mse_status           (mse_status),
     .read_start           (read_start),
     .read_address         (read_address),
     .read_done            (read_done),
diff -ruN a/rtl/rxdsp_regs_dsp.sv b/rtl/rxdsp_regs_dsp.sv
--- a/rtl/rxdsp_regs_dsp.sv	2026-12-20 10:42:06.483677533 +0000
+++ b/rtl/rxdsp_regs_dsp.sv	2026-12-20 10:42:13.865911836 +0000
@@ -14,7 +14,7 @@
 
   // status handshake
   output logic                    status_request,
-  output logic [149:0]            status_word,           // held, no reset
+  output logic [173:0]            status_word,           // held, no reset
   input  logic                    status_acknowledge,    // pclk
 
   // capture-read handshake
@@ -48,6 +48,7 @@
   output logic [4:0]              load,
   output logic                    capture_arm,
   output logic                    capture_arm_seq,
+  output logic [2:0]              mse_window,
 
   // unit status
   input  logic [9:0]              offset_coef,
@@ -62,6 +63,7 @@
   input  logic [15:0]             demap_invalid_count,
   input  logic                    capture_active,
   input  logic                    capture_seq,
+  input  logic [23:0]             mse_status,
 
   // capture read port
   output logic                    read_start,
@@ -167,11 +169,13 @@
       cursor <= 2'd1;
       pair_phase <= 1'b0;
       echo_delay <= 5'd0;
+      mse_window <= 3'd0;
     end else begin
       freeze <= config_data[4:0];
       cursor <= config_data[9:8];
       pair_phase <= config_data[12];
       echo_delay <= config_data[20:16];
+      mse_window <= config_data[23:21];
     end
   end
 
@@ -416,6 +420,22 @@
     assign status_word[50*slice+:50] = hold;
   end
 
+  logic        mse_hold_clk;
+  logic [23:0] status_hold_mse;
+
+  rxdsp_clock_gate u_mse_hold_gate (
+    .clk         (clk),
+    .enable      (status_load),
+    .test_enable (scan_en),
+    .gated_clk   (mse_hold_clk)
+  );
+
+  always_ff @(posedge mse_hold_clk) begin
+    status_hold_mse <= mse_status;
+  end
+
+  assign status_word[173:150] = status_hold_mse;
+
   // CAPTURE READ
 
   logic       read_request_sync;
