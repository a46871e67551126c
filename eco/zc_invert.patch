diff -ruN a/doc/interface.rst b/doc/interface.rst
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -225,7 +225,8 @@
 Each phase delivers one sample every 100 cycles of ``clk`` (1.2 MS/s). ``afe{p}_valid`` is high for one cycle per
 sample, and ``afe{p}_data`` and ``afe{p}_zc`` are read only in that cycle. The three phases are independent, and
 their strobes may fall in the same cycle or in any cycles relative to each other. ``afe{p}_zc`` is 1 on the first
-sample after each zero crossing of the mains voltage, rising and falling crossings alike.
+sample after each zero crossing of the mains voltage, rising and falling crossings alike. With ZC_INVERT
+(CONTROL bit 3) set, the pulse is active low, so ``afe{p}_zc`` is 0 on that sample and 1 on the others.
 
 A symbol is 300 samples, a 44-sample cyclic prefix and 256 samples, and the FFT window takes samples 22 to 277 of
 each symbol slot. The window therefore tolerates an offset of up to 22 samples either way between the transmitter's
@@ -299,7 +300,7 @@
      - CONTROL
      - RW
      - 0x0007
-     - [2:0] phase enable, bit p for phase p. [3] reserved, reads 0
+     - [2:0] phase enable, bit p for phase p. [3] ZC_INVERT, 1 makes every ``afe{p}_zc`` pulse active low
    * - 0x02
      - POSITIONS
      - RW
diff -ruN a/rtl/rx_config.sv b/rtl/rx_config.sv
--- a/rtl/rx_config.sv
+++ b/rtl/rx_config.sv
@@ -21,6 +21,7 @@
 
   // Settings
   output logic [2:0]  cfg_phase_enable,
+  output logic        cfg_zc_invert,
   output logic [5:0]  cfg_positions,
   output logic [11:0] cfg_clip_level,
   output logic [11:0] cfg_noise_init,
@@ -55,6 +56,7 @@
 
   localparam logic [15:0] BLOCK_ID             = 16'h5A17;
   localparam logic [2:0]  RESET_PHASE_ENABLE   = 3'b111;
+  localparam logic        RESET_ZC_INVERT      = 1'b0;
   localparam logic [5:0]  RESET_POSITIONS      = 6'd39;
   localparam logic [11:0] RESET_CLIP_LEVEL     = 12'd1600;
   localparam logic [11:0] RESET_NOISE_INIT     = 12'd64;
@@ -156,13 +158,17 @@
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
       cfg_phase_enable    <= RESET_PHASE_ENABLE;
+      cfg_zc_invert       <= RESET_ZC_INVERT;
       cfg_positions       <= RESET_POSITIONS;
       cfg_clip_level      <= RESET_CLIP_LEVEL;
       cfg_noise_init      <= RESET_NOISE_INIT;
       cfg_erase_threshold <= RESET_ERASE;
     end else if (write_packet) begin
       case (address)
-        ADDRESS_CONTROL:    cfg_phase_enable    <= port_data[2:0];
+        ADDRESS_CONTROL: begin
+          cfg_phase_enable <= port_data[2:0];
+          cfg_zc_invert    <= port_data[3];
+        end
         ADDRESS_POSITIONS:  cfg_positions       <= port_data[5:0];
         ADDRESS_CLIP_LEVEL: cfg_clip_level      <= {data_high, port_data};
         ADDRESS_NOISE_INIT: cfg_noise_init      <= {data_high, port_data};
@@ -233,7 +239,7 @@
     read_value = 16'h0000;
     case (read_address)
       ADDRESS_ID:                read_value = BLOCK_ID;
-      ADDRESS_CONTROL:           read_value = {13'b0, cfg_phase_enable};
+      ADDRESS_CONTROL:           read_value = {12'b0, cfg_zc_invert, cfg_phase_enable};
       ADDRESS_POSITIONS:         read_value = {10'b0, cfg_positions};
       ADDRESS_CLIP_LEVEL:        read_value = {4'b0, cfg_clip_level};
       ADDRESS_NOISE_INIT:        read_value = {4'b0, cfg_noise_init};
diff -ruN a/rtl/santee_rx.sv b/rtl/santee_rx.sv
--- a/rtl/santee_rx.sv
+++ b/rtl/santee_rx.sv
@@ -76,6 +76,7 @@
 
   // Configuration
   logic [2:0]       cfg_phase_enable;
+  logic             cfg_zc_invert;
   logic [5:0]       cfg_positions;
   logic [11:0]      cfg_clip_level;
   logic [11:0]      cfg_noise_init;
@@ -242,7 +243,8 @@
 
   assign afe_data  = {afe2_data, afe1_data, afe0_data};
   assign afe_valid = {afe2_valid, afe1_valid, afe0_valid};
-  assign afe_zc    = {afe2_zc, afe1_zc, afe0_zc};
+  // ZC_INVERT makes the zero-crossing pulses active low
+  assign afe_zc    = {afe2_zc, afe1_zc, afe0_zc} ^ {3{cfg_zc_invert}};
 
   for (genvar p = 0; p < 3; p++) begin : g_phase
     rx_clock_gate u_gate (
@@ -596,6 +598,7 @@
     .resp_data            (resp_data),
     .resp_last            (resp_last),
     .cfg_phase_enable     (cfg_phase_enable),
+    .cfg_zc_invert        (cfg_zc_invert),
     .cfg_positions        (cfg_positions),
     .cfg_clip_level       (cfg_clip_level),
     .cfg_noise_init       (cfg_noise_init),
diff -ruN a/tb/santee_rx_tb.sv b/tb/santee_rx_tb.sv
--- a/tb/santee_rx_tb.sv
+++ b/tb/santee_rx_tb.sv
@@ -254,6 +254,7 @@
 
   // Phase p strobes 33*p cycles after phase 0, so coincident grids in a case stay within one sample.
   logic   afe_running;
+  logic   zc_active_low;
   longint afe_start_cycle;
   int     afe_countdown [3];
   int     afe_next [3];
@@ -283,7 +284,7 @@
           word = sample_word(p, afe_next[p]);
           afe_valid[p] = 1'b1;
           afe_data[p]  = word[11:0];
-          afe_zc[p]    = word[12];
+          afe_zc[p]    = word[12] ^ zc_active_low;
           if (p == latency_phase && afe_next[p] == latency_sample)
             latency_start_cycle = cycle + 1;
           if (p == 0)
@@ -822,6 +823,10 @@
     expect_register(REG_CLIP_LEVEL, clip_level_value);
     expect_register(REG_ERASE_THRESHOLD, erase_threshold_value);
     expect_register(REG_NOISE_INIT, noise_init_value);
+    if (zc_active_low) begin
+      register_write(REG_CONTROL, 16'h000F);
+      expect_register(REG_CONTROL, 16'h000F);
+    end
   endtask
 
   task automatic start_case(input string name);
@@ -1147,7 +1152,7 @@
 
   function automatic logic [15:0] write_mask(input logic [7:0] address);
     case (address)
-      REG_CONTROL:         return 16'h0007;
+      REG_CONTROL:         return 16'h000F;
       REG_POSITIONS:       return 16'h003F;
       REG_CLIP_LEVEL:      return 16'h0FFF;
       REG_NOISE_INIT:      return 16'h0FFF;
@@ -1475,6 +1480,7 @@
     ready_mode         = READY_ALWAYS;
     ready_percent      = 100;
     afe_running        = 1'b0;
+    zc_active_low      = 1'b0;
     afe_start_cycle    = 0;
     latency_phase      = -1;
     sample_index       = 0;
@@ -1522,7 +1528,12 @@
       end
       "mains": begin
         run_frames("mains50", 1'b1, 0);
+
+        // Active-low zero-crossing pulses with ZC_INVERT set
+        zc_active_low = 1'b1;
         run_frames("mains60", 1'b1, 0);
+        zc_active_low = 1'b0;
+
         run_frames("low_snr", 1'b1, 0);
       end
       "config":       run_config();
