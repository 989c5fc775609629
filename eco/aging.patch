diff -ruN a/rtl/taa_bank_arbiter.sv b/rtl/taa_bank_arbiter.sv
--- a/rtl/taa_bank_arbiter.sv
+++ b/rtl/taa_bank_arbiter.sv
@@ -1,20 +1,25 @@
 module taa_bank_arbiter
   import taa_pkg::*;
 (
-  input  logic                   clk,
-  input  logic                   rst_n,
+  input  logic                           clk,
+  input  logic                           rst_n,
 
-  input  logic                   write_valid,
-  input  logic [NUM_READERS-1:0] read_valid,
+  input  logic                           write_valid,
+  input  logic [NUM_READERS-1:0]         read_valid,
+  input  logic [STAMP_W-1:0]             arrival_stamp,
+  input  logic [STAMP_W-1:0]             write_stamp,
+  input  logic [STAMP_W*NUM_READERS-1:0] read_stamp,
+
+  output logic                           write_grant,
+  output logic [NUM_READERS-1:0]         read_pick,
+  output logic [NUM_READERS-1:0]         read_grant,
 
-  output logic                   write_grant,
-  output logic [NUM_READERS-1:0] read_pick,
-  output logic [NUM_READERS-1:0] read_grant,
-
-  output logic                   write_done,
-  output logic [NUM_READERS-1:0] read_issued
+  output logic                           write_done,
+  output logic [NUM_READERS-1:0]         read_issued
 );
 
+  localparam int AGE_LIMIT = 12;
+
   logic [NUM_READERS-1:0] after_last_q;
   logic [NUM_READERS-1:0] masked;
   logic [NUM_READERS-1:0] first_masked;
@@ -25,26 +30,54 @@
   logic                   seen_grant;
   logic                   write_done_q;
   logic [NUM_READERS-1:0] read_issued_q;
+  logic                   write_aged_next;
+  logic [NUM_READERS-1:0] read_aged_next;
+  logic                   write_first_q;
+  logic [NUM_READERS-1:0] read_eligible_q;
+  logic [NUM_READERS-1:0] candidate;
+
+  // Ages are judged one cycle ahead and registered, which keeps the stamp subtraction off
+  // the grant-to-address path. arrival_stamp is the count of the next cycle. A head that
+  // replaces a granted one is judged from its second cycle at the head.
+  assign write_aged_next = write_valid & !write_grant
+                         & (STAMP_W'(arrival_stamp - write_stamp) >= STAMP_W'(AGE_LIMIT));
+
+  for (genvar reader = 0; reader < NUM_READERS; reader++) begin : g_age
+    assign read_aged_next[reader] = read_valid[reader] & !read_grant[reader]
+                                  & (STAMP_W'(arrival_stamp - read_stamp[STAMP_W*reader +: STAMP_W])
+                                     >= STAMP_W'(AGE_LIMIT));
+  end
+
+  // aged write, aged reads, the write, the other reads
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      write_first_q <= 1'b1;
+      read_eligible_q <= '1;
+    end else begin
+      write_first_q <= write_aged_next | !(|read_aged_next);
+      read_eligible_q <= (|read_aged_next) ? read_aged_next : '1;
+    end
+  end
 
-  // the write queue head wins
-  assign write_grant = write_valid;
+  assign write_grant = write_valid & write_first_q;
 
-  // round robin among readers, starting after the last one granted
-  assign masked = read_valid & after_last_q;
+  // round robin among the eligible readers, starting after the last one granted
+  assign candidate = read_valid & read_eligible_q;
+  assign masked = candidate & after_last_q;
 
   always_comb begin
     seen_masked = 1'b0;
     seen_any = 1'b0;
     for (int reader = 0; reader < NUM_READERS; reader++) begin
       first_masked[reader] = masked[reader] & !seen_masked;
-      first_any[reader] = read_valid[reader] & !seen_any;
+      first_any[reader] = candidate[reader] & !seen_any;
       seen_masked = seen_masked | masked[reader];
-      seen_any = seen_any | read_valid[reader];
+      seen_any = seen_any | candidate[reader];
     end
   end
 
   assign read_pick = (|masked) ? first_masked : first_any;
-  assign read_grant = read_pick & {NUM_READERS{!write_valid}};
+  assign read_grant = read_pick & {NUM_READERS{!write_grant}};
 
   // readers above the one granted now come first next time
   always_comb begin
diff -ruN a/rtl/taa_bank_tile.sv b/rtl/taa_bank_tile.sv
--- a/rtl/taa_bank_tile.sv
+++ b/rtl/taa_bank_tile.sv
@@ -157,15 +157,18 @@
 
   // one access per cycle
   taa_bank_arbiter u_bank_arbiter (
-    .clk        (clk),
-    .rst_n      (rst_n_q),
-    .write_valid(write_valid),
-    .read_valid (read_valid),
-    .write_grant(write_grant),
-    .read_pick  (read_pick),
-    .read_grant (read_grant),
-    .write_done (wr_done),
-    .read_issued(read_issued)
+    .clk          (clk),
+    .rst_n        (rst_n_q),
+    .write_valid  (write_valid),
+    .read_valid   (read_valid),
+    .arrival_stamp(arrival_stamp),
+    .write_stamp  (write_stamp),
+    .read_stamp   (read_stamp),
+    .write_grant  (write_grant),
+    .read_pick    (read_pick),
+    .read_grant   (read_grant),
+    .write_done   (wr_done),
+    .read_issued  (read_issued)
   );
 
   taa_macro_array u_macro_array (
diff -ruN a/tb/duisburg_taa_tb.sv b/tb/duisburg_taa_tb.sv
--- a/tb/duisburg_taa_tb.sv
+++ b/tb/duisburg_taa_tb.sv
@@ -43,6 +43,9 @@
   // bank waits
   localparam int WAIT_BOUND = 85;
   localparam int UNCONTENDED_WAIT = 0;
+  localparam int AGED_WAIT_BOUND = 24;
+  localparam int AGING_PERCENT = 31;
+  localparam int AGING_WORDS = 2100;
 
   // register map
   localparam logic [11:0] REG_ID = 12'h000;
@@ -74,6 +77,7 @@
   localparam int READY_RANDOM = 2;
   localparam int READY_TOGGLE = 3;
   localparam int READY_BURST = 4;
+  localparam int READY_EVEN = 5;
 
   typedef struct {
     logic [31:0] start;
@@ -700,6 +704,7 @@
           end
           ready_run[g]--;
         end
+        READY_EVEN: ready_next[g] = (cycle + 13 * g) * ready_percent[g] % 100 < ready_percent[g];
         default: ready_next[g] = 1'b1;
       endcase
     end
@@ -1273,9 +1278,9 @@
     source_mode = SOURCE_OFF;
     read_wait_max(largest);
     $display("FIGURE max_bank_wait_cycles %0d", largest);
-    if (largest > WAIT_BOUND) begin
+    if (largest > AGED_WAIT_BOUND) begin
       fail($sformatf("a request waited %0d cycles at a bank in the sustained workload, at most %0d expected", largest,
-                     WAIT_BOUND));
+                     AGED_WAIT_BOUND));
     end
     if (wait_limit > 0 && largest > wait_limit) begin
       fail($sformatf("a request waited %0d cycles at a bank, limit %0d", largest, wait_limit));
@@ -2387,6 +2392,43 @@
     finish_test();
   endtask
 
+  // reader 0 follows the writer at the full link rate, the other readers take 31% of their links
+  task automatic run_aging();
+    longint word;
+    longint first;
+    int largest;
+    fill_words(LAP_WORDS);
+    word = words_accepted;
+    for (int g = 1; g < GROUPS; g++) begin
+      set_ready(g, READY_EVEN, AGING_PERCENT);
+      push_part(g, 32'(2 * (word - 1500 - 100 * g) + g % 2), EXPECT_DATA, g == GROUPS - 1);
+    end
+
+    // the other readers settle before the monitors are cleared
+    wait_cycles(1500);
+    write_reg(REG_WAIT_CLEAR, 32'hF);
+    push_window(0, 32'(2 * word + 1), EXPECT_DATA);
+    source_mode = SOURCE_FULL;
+    source_limit = word + AGING_WORDS;
+    first = cycle;
+    wait_words(word + AGING_WORDS);
+    $display("FIGURE aging_write_cycles %0d", cycle - first);
+    if (cycle - first <= AGING_WORDS + 1) begin
+      fail($sformatf("%0d words written in %0d cycles, so no aged read held a write back", AGING_WORDS, cycle - first));
+    end
+    wait_windows();
+    source_mode = SOURCE_OFF;
+    source_limit = 64'h7FFF_FFFF_FFFF;
+    read_wait_max(largest);
+    $display("FIGURE starved_wait_cycles %0d", largest);
+    if (largest > AGED_WAIT_BOUND) begin
+      fail($sformatf("a request waited %0d cycles at a bank behind the writer and busy readers, at most %0d expected",
+                     largest, AGED_WAIT_BOUND));
+    end
+    set_ready_all(READY_ON);
+    finish_test();
+  endtask
+
   // main
 
   initial begin
@@ -2464,6 +2506,7 @@
       "passbus": run_passbus();
       "credits": run_credits();
       "laps": run_laps();
+      "aging": run_aging();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
