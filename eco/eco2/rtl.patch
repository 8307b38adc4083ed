--- a/rtl/rxdsp_adc_front.sv
+++ b/rtl/rxdsp_adc_front.sv
@@ -16,12 +16,14 @@
 );
 
   // STAGE 1: ADC INPUT REGISTER
+  // ECO 2: the AFE codes each lane in offset binary, so each lane's MSB is inverted on the way into
+  // adc_q, which then holds two's complement as before.
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       adc_q <= '0;
     end else begin
-      adc_q <= afe_adc_data;
+      adc_q <= afe_adc_data ^ 48'h80_80_80_80_80_80;
     end
   end
 
