# ----------------------------------------------------------------------------
# rtl.patch
# Release 1.1 RTL: AVG_SHIFT register and window shift
# ----------------------------------------------------------------------------

--- a/rtl/dls_regs.sv
+++ b/rtl/dls_regs.sv
@@ -15,6 +15,7 @@
   output logic [15:0]  core_rdata,
   output logic [319:0] staged_table,
   output logic         commit_pending,
+  output logic [3:0]   avg_shift,
   input  logic         table_load,
   input  logic         decision_busy,
   input  logic         sweep_busy,
@@ -38,6 +39,7 @@
   logic        register_write;
   logic        rate_write;
   logic        commit_write;
+  logic        shift_write;
   logic [15:0] slots;
   logic [15:0] overruns;
   logic [15:0] rtx_drops;
@@ -109,6 +111,7 @@
     register_write = access & access_write;
     rate_write     = register_write & (access_addr[7:4] == 4'h1);
     commit_write   = register_write & (access_addr == 8'h01);
+    shift_write    = register_write & (access_addr == 8'h09) & (access_wdata >= 16'd4) & (access_wdata <= 16'd10);
   end
 
   // Commit mark
@@ -122,6 +125,15 @@
     end
   end
 
+  // Averaging window shift
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      avg_shift <= 4'd6;
+    end else if (shift_write) begin
+      avg_shift <= access_wdata[3:0];
+    end
+  end
+
   // --------------------------------------------------------------------------
   // Counters
   // --------------------------------------------------------------------------
@@ -215,6 +227,7 @@
       8'h05:   read_data = rtx_drops;
       8'h06:   read_data = last_decision_cycles;
       8'h07:   read_data = {9'd0, rtx_level};
+      8'h09:   read_data = {12'd0, avg_shift};
       default: read_data = (access_addr[7:4] == 4'h1) ? rate_value : 16'd0;
     endcase
   end
--- a/rtl/dls_thr_update.sv
+++ b/rtl/dls_thr_update.sv
@@ -29,6 +29,7 @@
   output logic        sweep_busy,
   output logic [7:0]  sweep_ue,
   input  logic [18:0] sweep_served,
+  input  logic [3:0]  avg_shift,
 
   // Active word for the reciprocal, read registers behind the bank mux
   output logic [35:0] active_word,
@@ -57,10 +58,12 @@
   logic [3:0]   op_weight;
   logic [14:0]  op_initial;
   logic [18:0]  op_served;
+  logic [22:0]  op_increment;
   logic [35:0]  shadow_word;
   logic [31:0]  average;
   logic [31:0]  average_next;
   logic         sweep_run;
+  logic [3:0]   sweep_shift;
   logic         prefer_sweep;
   logic         pending_clk;
   logic [255:0] pending;
@@ -74,6 +77,8 @@
   logic         start;
   logic         active_read;
   logic         active_read_reg;
+  logic [35:0]  read_word;
+  logic [27:0]  active_tail;
 
   // ==========================================================================
   // Shadow port arbitration
@@ -109,6 +114,7 @@
       sweep_run    <= 1'b0;
       sweep_ue     <= '0;
       prefer_sweep <= 1'b0;
+      sweep_shift  <= 4'd6;
     end else begin
       case (port_state)
         PORT_READ: port_state <= PORT_HOLD;
@@ -121,7 +127,8 @@
         prefer_sweep <= 1'b0;
       end
       if (sweep_start) begin
-        sweep_run <= 1'b1;
+        sweep_run   <= 1'b1;
+        sweep_shift <= avg_shift;
       end else if (start_sweep | sweep_skip) begin
         sweep_ue  <= sweep_ue + 8'd1;
         sweep_run <= sweep_ue != 8'hFF;
@@ -140,6 +147,9 @@
       op_initial <= update_initial;
       op_served  <= sweep_served;
     end
+    if (port_state == PORT_READ) begin
+      op_increment <= 23'({op_served, 8'd0} >> sweep_shift);
+    end
     if (port_state == PORT_HOLD) begin
       shadow_word <= bank ? thr_rdata0 : thr_rdata1;
       average     <= average_next;
@@ -173,10 +183,18 @@
     active_read = metric_read | start_sweep;
   end
 
+  // The average's subtrahend T >> k is taken with the active word, because
+  // the path from the active word to the average has no room for a shifter.
+  // The window shift is at least 4, so 28 bits hold it.
+  always_comb begin
+    read_word = bank ? thr_rdata1 : thr_rdata0;
+  end
+
   always_ff @(posedge clk) begin
     active_read_reg <= active_read;
     if (active_read_reg) begin
-      active_word <= bank ? thr_rdata1 : thr_rdata0;
+      active_word <= read_word;
+      active_tail <= 28'(read_word[31:0] >> sweep_shift);
     end
   end
 
@@ -193,14 +211,14 @@
   logic [31:0] write_low;
   logic [3:0]  write_weight;
 
-  // T - (T >> 6) + 4 S as one carry-save row and one adder. The subtrahend
-  // goes in inverted, and its +1 fills the free low bit of the carry row.
-  // Bit 32 of the total is the overflow, because the exact sum stays below
-  // 2^33.
+  // T - (T >> k) + (256 S >> k) as one carry-save row and one adder. The
+  // subtrahend goes in inverted, and its +1 fills the free low bit of the
+  // carry row. Bit 32 of the total is the overflow, because the exact sum
+  // stays below 2^33.
   always_comb begin
     term_a       = {1'b0, active_word[31:0]};
-    term_b       = ~{7'd0, active_word[31:6]};
-    term_c       = {12'd0, op_served, 2'b00};
+    term_b       = ~{5'd0, active_tail};
+    term_c       = {10'd0, op_increment};
     save_sum     = term_a ^ term_b ^ term_c;
     save_carry   = (term_a[31:0] & term_b[31:0]) | (term_a[31:0] & term_c[31:0]) | (term_b[31:0] & term_c[31:0]);
     total        = save_sum + {save_carry, 1'b1};
--- a/rtl/enfield_dls.sv
+++ b/rtl/enfield_dls.sv
@@ -126,6 +126,7 @@
   logic                     sweep_start;
   logic [7:0]               sweep_ue;
   logic [18:0]              sweep_served;
+  logic [3:0]               avg_shift;
   logic [35:0]              active_word;
   logic [15:0]              recip_mant;
   logic [5:0]               recip_exp;
@@ -286,6 +287,7 @@
     .sweep_busy     (sweep_busy),
     .sweep_ue       (sweep_ue),
     .sweep_served   (sweep_served),
+    .avg_shift      (avg_shift),
     .active_word    (active_word),
     .thr_ce         (thr_ce),
     .thr_we         (thr_we),
@@ -425,6 +427,7 @@
     .core_rdata      (core_rdata),
     .staged_table    (staged_table),
     .commit_pending  (commit_pending),
+    .avg_shift       (avg_shift),
     .table_load      (table_load),
     .decision_busy   (decision_busy),
     .sweep_busy      (sweep_busy),
