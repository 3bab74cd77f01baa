CASCADE_SAT in STATUS[23:16]: the clamp flag of the cascade adder, its sticky bits and the model
--- a/model/valleybrook_model.sv
+++ b/model/valleybrook_model.sv
@@ -352,6 +352,9 @@
   longint   clear_start;
   longint   clear_end;
   bit [5:0] clear_bits;
+  bit [7:0] cascade_sat;
+  bit [7:0] cascade_sat_uncertain;
+  bit [7:0] clear_sat_bits;
   bit [31:0] status_history [STATUS_DEPTH];
   int        freq_history [8][STATUS_DEPTH];
 
@@ -434,6 +437,8 @@
     clear_start = -FOREVER;
     clear_end = -FOREVER;
     clear_bits = 0;
+    cascade_sat_uncertain = 0;
+    clear_sat_bits = 0;
   end
 
   // ------------------------------------------------------------------
@@ -467,6 +472,7 @@
     symbol_count = 0;
     last_strobe_period = 0;
     sticky = 0;
+    cascade_sat = 0;
     for (int a = 0; a < 8; a++) begin
       seen[a] = 0;
       nco_phase[a] = 0;
@@ -588,6 +594,8 @@
     end
 
     cycle = cycle + 1;
+    if (started && !core_reset_now)
+      cascade_saturation();
     record_readable();
   endfunction
 
@@ -623,6 +631,7 @@
     bit [31:0] word;
     word = 0;
     word[5:0] = sticky;
+    word[23:16] = cascade_sat;
     word[8] = aligned;
     word[9] = aligned && (cycle - align_cycle) < 10 * SCHEDULE_PERIODS;
     return word;
@@ -711,6 +720,42 @@
     return beat.early_count;
   endfunction
 
+  // A valid beat that leaves clamped sets the bit of its beam. Where the beat or its sum
+  // is open (candidate weight words, a falling COMBINE_EN, a reset nearby), or a clear
+  // is in flight, the bit is left to the next read.
+  function automatic void cascade_saturation();
+    beat_t beat;
+    int count;
+    longint own_i [9];
+    longint own_q [9];
+    bit clamped;
+    bit unclamped;
+    bit near_reset;
+    beat = prediction[int'(cycle % 16)];
+    if (!beat.own)
+      return;
+    count = beat_sums(beat, own_i, own_q);
+    clamped = 0;
+    unclamped = beat.pass;
+    for (int k = 0; k < count; k++) begin
+      if (sat(beat.cas_i + own_i[k], 26) != beat.cas_i + own_i[k] ||
+          sat(beat.cas_q + own_q[k], 26) != beat.cas_q + own_q[k])
+        clamped = 1;
+      else
+        unclamped = 1;
+    end
+    if (!clamped)
+      return;
+    near_reset = (cycle - core_pin_fall >= 0 && cycle - core_pin_fall <= 8) ||
+                 (cycle - core_pin_rise >= 0 && cycle - core_pin_rise <= 12);
+    if (unclamped || near_reset)
+      cascade_sat_uncertain[beat.beam] = 1;
+    else
+      cascade_sat[beat.beam] = 1;
+    if (clear_sat_bits[beat.beam] && cycle >= clear_start - STATUS_LAG && cycle <= clear_end + STATUS_LAG)
+      cascade_sat_uncertain[beat.beam] = 1;
+  endfunction
+
   // ------------------------------------------------------------------
   // clk domain
 
@@ -1065,6 +1110,7 @@
       weight_uncertain(access_bank, access_index);
     if (access_busy && access_write && access_addr[11:2] == 10'h040 && access_addr[12] == 0) begin
       sticky_uncertain = sticky_uncertain | access_data[5:0];
+      cascade_sat_uncertain = cascade_sat_uncertain | access_data[23:16];
     end
     access_busy = 0;
   endfunction
@@ -1196,6 +1242,9 @@
           sticky = sticky & ~data[5:0];
           sticky_uncertain = sticky_uncertain & ~data[5:0];
           clear_bits = data[5:0];
+          cascade_sat = cascade_sat & ~data[23:16];
+          cascade_sat_uncertain = cascade_sat_uncertain & ~data[23:16];
+          clear_sat_bits = data[23:16];
           clear_start = cycle;
           clear_end = FOREVER;
         end
@@ -1363,7 +1412,7 @@
         data_ok = 1;
       what = $sformatf("weight word %0d of bank %0d", access_index, access_bank);
     end else if (access_addr[11:0] == 12'h100) begin
-      loose = {26'h0, sticky_uncertain};
+      loose = {8'h0, cascade_sat_uncertain, 10'h0, sticky_uncertain};
       if (!aligned || hold_near(from, cycle))
         loose[9] = 1;
       data_ok = status_seen(rdata, loose, from, cycle);
@@ -1371,6 +1420,10 @@
         sticky = (sticky & ~sticky_uncertain) | (rdata[5:0] & sticky_uncertain);
         sticky_uncertain = 0;
       end
+      if (data_ok && cascade_sat_uncertain != 0) begin
+        cascade_sat = (cascade_sat & ~cascade_sat_uncertain) | (rdata[23:16] & cascade_sat_uncertain);
+        cascade_sat_uncertain = 0;
+      end
       expected = status_word();
       what = "STATUS";
     end else if (access_addr[11:0] >= 12'h140 && access_addr[11:0] <= 12'h15C) begin
--- a/rtl/cascade_adder.sv
+++ b/rtl/cascade_adder.sv
@@ -3,7 +3,8 @@
 // cycle u + 4. The choice between the own schedule and pass-through is made for each
 // beat in the cycle after it is presented, from the state of the cycle in which it was,
 // and the tree zeroes the own sum of a beat that does not take it. The sum keeps 27
-// bits through the adder register and saturates on its way to the east edge.
+// bits through the adder register and saturates on its way to the east edge. A valid
+// beat that saturates is flagged, with its beam, to the status registers.
 
 module cascade_adder (
     input  logic        clk,
@@ -25,7 +26,9 @@
     output logic [2:0]  cas_out_beam,
     output logic [25:0] cas_out_i,
     output logic [25:0] cas_out_q,
-    output logic        ev_cascade_error
+    output logic        ev_cascade_error,
+    output logic        ev_cascade_sat,
+    output logic [2:0]  cascade_sat_beam
 );
 
     // West register
@@ -108,6 +111,10 @@
         return value[25:0];
     endfunction
 
+    // The beat in the adder register enters cas_out on the next edge.
+    assign ev_cascade_sat = sum_valid_q && (sum_i_q[26] != sum_i_q[25] || sum_q_q[26] != sum_q_q[25]);
+    assign cascade_sat_beam = sum_beam_q;
+
     always_ff @(posedge clk) begin
         if (!rst_n) begin
             cas_out_valid <= 1'b0;
--- a/rtl/status_registers.sv
+++ b/rtl/status_registers.sv
@@ -26,6 +26,8 @@
     input  logic                    ev_strobe_error,
     input  logic                    ev_cascade_error,
     input  logic                    ev_window_overrun,
+    input  logic                    ev_cascade_sat,
+    input  logic [2:0]              cascade_sat_beam,
     input  logic                    aligned,
     input  logic                    hold,
     input  logic [24*ANTENNAS-1:0]  nco_freq,
@@ -51,6 +53,7 @@
     logic [12:2] request_addr;
     logic [63:0] request_wdata;
     logic [5:0]  sticky;
+    logic [7:0]  cascade_sat;
 
     // Address bits 1:0 are ignored.
     /* verilator lint_off UNUSEDSIGNAL */
@@ -173,7 +176,7 @@
     logic [31:0] status_word;
     logic [23:0] nco_word;
 
-    assign status_word = {22'h000000, hold, aligned, 2'b00, sticky};
+    assign status_word = {8'h00, cascade_sat, 6'h00, hold, aligned, 2'b00, sticky};
     assign nco_word = frequency[nco_index];
 
     clock_gate u_gate_response (
@@ -216,6 +219,21 @@
         end
     end
 
+    // Cascade saturation, one sticky bit a beam
+    logic [7:0] saturated;
+    logic [7:0] clear_saturated;
+
+    assign saturated = ev_cascade_sat ? 8'(1 << cascade_sat_beam) : 8'h00;
+    assign clear_saturated = (state == DECODE && status_target && request_write) ? request_wdata[23:16] : 8'h00;
+
+    always_ff @(posedge clk) begin
+        if (!rst_n) begin
+            cascade_sat <= 8'h00;
+        end else begin
+            cascade_sat <= (cascade_sat & ~clear_saturated) | saturated;
+        end
+    end
+
     // Weight banks
     assign wt_write = request_write;
     assign wt_bank = request_addr[11];
--- a/rtl/valleybrook.sv
+++ b/rtl/valleybrook.sv
@@ -507,6 +507,8 @@
     logic [45:0] own_sum;
     logic        own_enable;
     logic        ev_cascade_error;
+    logic        ev_cascade_sat;
+    logic [2:0]  cascade_sat_beam;
 
     reduction_tree #(
         .ANTENNAS (ANTENNAS)
@@ -536,7 +538,9 @@
         .cas_out_beam     (cas_out_beam),
         .cas_out_i        (cas_out_i),
         .cas_out_q        (cas_out_q),
-        .ev_cascade_error (ev_cascade_error)
+        .ev_cascade_error (ev_cascade_error),
+        .ev_cascade_sat   (ev_cascade_sat),
+        .cascade_sat_beam (cascade_sat_beam)
     );
 
     // Status
@@ -561,6 +565,8 @@
         .ev_strobe_error     (ev_strobe_error),
         .ev_cascade_error    (ev_cascade_error),
         .ev_window_overrun   (ev_window_overrun),
+        .ev_cascade_sat      (ev_cascade_sat),
+        .cascade_sat_beam    (cascade_sat_beam),
         .aligned             (aligned),
         .hold                (hold),
         .nco_freq            (nco_freq),
