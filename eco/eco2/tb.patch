--- a/tb/rxdsp_tb.sv
+++ b/tb/rxdsp_tb.sv
@@ -74,6 +74,7 @@
   logic        presetn;
   logic [47:0] adc_data;
   logic [47:0] adc_clean;
+  logic [47:0] adc_port;                 // offset binary, as at the pins
   logic [11:0] tx_copy;
   logic [11:0] apb_paddr;
   logic        apb_psel;
@@ -101,10 +102,16 @@
 
   logic [6:0]  reference_phase_code;
 
+  // The AFE of this level codes each lane in offset binary (0x80 is zero). The channel, the stored
+  // cases and both models stay in two's complement, so only the port of the design is converted.
+  localparam logic [47:0] LANE_MSBS = 48'h80_80_80_80_80_80;
+
+  assign adc_port = adc_data ^ LANE_MSBS;
+
   rxdsp dut (
     .clk_dsp        (clk_dsp),
     .rst_dsp_n      (rst_dsp_n),
-    .afe_adc_data   (adc_data),
+    .afe_adc_data   (adc_port),
     .afe_phase_code (dut_phase_code),
     .tx_copy        (tx_copy),
     .rs_symbol      (dut_rs_symbol),
@@ -224,6 +231,9 @@
   int          lane_step;                // extra DC per lane, so that the lanes' errors differ
   int          perturb_cycle;
   int          perturb_value;
+  int          pattern_cycle;            // first cycle of the directed port codes
+  logic [47:0] pattern_port [0:24];
+  int          pattern_value [0:24][0:5];
   bit          replaying;                // stored cases drive the pins
   logic [47:0] drive_adc [0:4095];
   logic [11:0] drive_tx [0:4095];
@@ -309,6 +319,10 @@
     if (cycle == perturb_cycle)
       for (int i = 0; i < 6; i++)
         dirty[8*i +: 8] = 8'(perturb_value + 97 * i);
+    // The model takes each code's two's-complement value, which the port conversion turns back
+    // into the code itself.
+    if (pattern_cycle >= 0 && cycle >= pattern_cycle && cycle < pattern_cycle + 25)
+      dirty = pattern_port[cycle - pattern_cycle] ^ LANE_MSBS;
 
     adc_clean = clean;
     adc_data = dirty;
@@ -331,6 +345,7 @@
     lane_step = 0;
     perturb_cycle = -1;
     perturb_value = 0;
+    pattern_cycle = -1;
     for (int m = 0; m < 64; m++) begin
       far_symbols[m] = 0;
       for (int i = 0; i < 6; i++)
@@ -1162,6 +1177,86 @@
     word = {high, low};
   endtask
 
+  // Each of four codes on each lane in turn with the other lanes at zero (0x80), then six
+  // distinct codes on the six lanes at once.
+  task automatic load_port_codes();
+    logic [7:0] codes [0:3];
+    int         values [0:3];
+    logic [7:0] spread_codes [0:5];
+    int         spread_values [0:5];
+    codes = '{8'h00, 8'h7F, 8'h80, 8'hFF};
+    values = '{-128, -1, 0, 127};
+    spread_codes = '{8'h01, 8'h3E, 8'h7E, 8'h81, 8'hC2, 8'hFE};
+    spread_values = '{-127, -66, -2, 1, 66, 126};
+    for (int step = 0; step < 24; step++) begin
+      for (int lane = 0; lane < 6; lane++) begin
+        pattern_port[step][8*lane +: 8] = (lane == step / 4) ? codes[step % 4] : 8'h80;
+        pattern_value[step][lane] = (lane == step / 4) ? values[step % 4] : 0;
+      end
+    end
+    for (int lane = 0; lane < 6; lane++) begin
+      pattern_port[24][8*lane +: 8] = spread_codes[lane];
+      pattern_value[24][lane] = spread_values[lane];
+    end
+  endtask
+
+  function automatic int lane_value(input logic [63:0] word, input int lane);
+    int value;
+    value = int'(word[8*lane +: 8]);
+    return (value > 127) ? value - 256 : value;
+  endfunction
+
+  task automatic check_port_codes();
+    logic [31:0] low;
+    logic [31:0] high;
+    logic        error;
+    logic [11:0] tx_words [0:2];
+    int          first_cycle;
+    bit          found;
+    int          address;
+    int          value;
+
+    // The capture is located by its transmit copies alone, so that the codes are still read back
+    // when the samples are converted wrongly.
+    apb_gap = 0;
+    apb_write(A_CAP_ADDR, 32'd0);
+    for (int w = 0; w < 3; w++) begin
+      apb_read(A_CAP_LO, low);
+      apb_read(A_CAP_HI, high);
+      tx_words[w] = high[27:16];
+    end
+    found = 1'b0;
+    first_cycle = 0;
+    for (int start = pattern_cycle - 110; start < pattern_cycle - 50 && !found; start++) begin
+      if (drive_tx[start % 4096] == tx_words[0] && drive_tx[(start + 1) % 4096] == tx_words[1]
+          && drive_tx[(start + 2) % 4096] == tx_words[2]) begin
+        found = 1'b1;
+        first_cycle = start;
+      end
+    end
+    if (!found) begin
+      check(0, "capture of the port codes not found by its transmit copies");
+      apb_gap = 3;
+      return;
+    end
+
+    address = pattern_cycle - first_cycle;
+    apb_write(A_CAP_ADDR, 32'(address));
+    for (int step = 0; step < 25; step++) begin
+      apb_read_error(A_CAP_LO, low, error);
+      apb_read(A_CAP_HI, high);
+      check(!error, $sformatf("pslverr reading word %0d of the port codes", address + step));
+      for (int lane = 0; lane < 6; lane++) begin
+        value = lane_value({high, low}, lane);
+        check(value == pattern_value[step][lane],
+              $sformatf("lane %0d, port code %h%s: capture word %0d reads %0d, expected %0d", lane,
+                        pattern_port[step][8*lane +: 8], (step == 24) ? " (six codes at once)" : "",
+                        address + step, value, pattern_value[step][lane]));
+      end
+    end
+    apb_gap = 3;
+  endtask
+
   task automatic test_capture();
     logic [31:0] data;
     logic        error;
@@ -1184,6 +1279,10 @@
       pclk_align();
       apb_gap = 0;
       apb_write(A_CAP_CTRL, 32'h1);
+      if (round == 1) begin
+        load_port_codes();
+        pattern_cycle = cycle + 100;
+      end
       apb_read(A_CAP_STATUS, data);
       check(data[0] == 1'b1 && data[1] == 1'b0, $sformatf("CAP_STATUS right after ARM %h", data));
       apb_read_error(A_CAP_LO, data, error);
@@ -1227,6 +1326,10 @@
       check(word[63:60] == 4'(first_word[63:60] + addresses[k]), $sformatf("word %0d cycle tag", addresses[k]));
       kept[k] = word;
     end
+
+    // port codes read back as two's complement
+    check_port_codes();
+
     // auto-increment across a bank edge
     apb_write(A_CAP_ADDR, 32'd510);
     for (int k = 0; k < 4; k++) begin
