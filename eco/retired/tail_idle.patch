# Tail idle status: STATUS bit 3 reads the tail's new tail_idle port, one register with no reset over the stores that lead to a DRAM access
diff --git a/rtl/conv_registers.sv b/rtl/conv_registers.sv
index 62a8a3d..a08fd0c 100644
--- a/rtl/conv_registers.sv
+++ b/rtl/conv_registers.sv
@@ -32,6 +32,7 @@ module conv_registers
   input  logic                    clearing,
   input  logic                    pass_active,
   input  logic                    axi_error,
+  input  logic                    tail_idle,
   input  logic [23:0]             cmac_cycles,
   input  logic [23:0]             cmac_count,
 
@@ -190,7 +191,7 @@ module conv_registers
       ADDRESS_PARTITIONS:     read_value = 32'(partitions);
       ADDRESS_DRAM_BASE_LO:   read_value = {dram_base_low, 26'd0};
       ADDRESS_DRAM_BASE_HI:   read_value = 32'(dram_base_high);
-      ADDRESS_STATUS:         read_value = {29'd0, clearing, status_axi_error, status_underrun};
+      ADDRESS_STATUS:         read_value = {28'd0, tail_idle, clearing, status_axi_error, status_underrun};
       ADDRESS_DROP_COUNT:     read_value = drop_count;
       ADDRESS_UNDERRUN_COUNT: read_value = underrun_count;
       ADDRESS_HEAD_CYCLES:    read_value = 32'(head_cycles);
diff --git a/rtl/conv_tail.sv b/rtl/conv_tail.sv
index e2a41b1..66c718c 100644
--- a/rtl/conv_tail.sv
+++ b/rtl/conv_tail.sv
@@ -26,6 +26,7 @@ module conv_tail
   output logic                    cfg_axi_error,
   output logic [23:0]             cfg_cmac_cycles,
   output logic [23:0]             cfg_cmac_count,
+  output logic                    tail_idle,
 
   // AXI4 master, write address
   output logic [3:0]              m_axi_awid,
@@ -155,6 +156,7 @@ module conv_tail
   logic [CHANNEL_BITS-1:0] request_channel;
   logic [COUNT_BITS-1:0]   request_count;
   logic                    request_parity;
+  logic                    sample_valid;
 
   conv_tail_input u_input (
     .clk             (clk),
@@ -185,7 +187,8 @@ module conv_tail
     .read_valid      (read_valid),
     .request_channel (request_channel),
     .request_count   (request_count),
-    .request_parity  (request_parity)
+    .request_parity  (request_parity),
+    .sample_valid    (sample_valid)
   );
 
   // ==========================================================================
@@ -198,6 +201,8 @@ module conv_tail
   logic [127:0] tout_return_data;
   logic [7:0]   tout_queued;
   logic [7:0]   tout_returned;
+  logic [4:0]   tout_write_pointer;
+  logic [4:0]   tout_head_pointer;
 
   conv_tail_tout u_tout (
     .clk             (clk),
@@ -217,7 +222,9 @@ module conv_tail
     .tout_valid      (tout_valid),
     .tout_channel    (tout_channel),
     .tout_count      (tout_count),
-    .tout_data       (tout_data)
+    .tout_data       (tout_data),
+    .write_pointer   (tout_write_pointer),
+    .head_pointer    (tout_head_pointer)
   );
 
   // ==========================================================================
@@ -225,7 +232,7 @@ module conv_tail
   // ==========================================================================
   logic         delay_idle;
   logic         spectrum_idle;
-  logic         tail_idle;
+  logic         tail_writes_idle;
   logic         job_write_valid;
   logic         job_write_ready;
   logic [2:0]   job_write_id;
@@ -269,6 +276,9 @@ module conv_tail
   logic         response_valid;
   logic [63:0]  response_data;
   logic         response_pop;
+  logic [4:0]   queue_write;
+  logic [4:0]   queue_read;
+  logic [3:0]   sequencer_state;
 
   conv_tail_sequencer u_sequencer (
     .clk              (clk),
@@ -289,7 +299,7 @@ module conv_tail
     .input_done       (input_done),
     .delay_idle       (delay_idle),
     .spectrum_idle    (spectrum_idle),
-    .tail_idle        (tail_idle),
+    .tail_idle        (tail_writes_idle),
     .tout_queued      (tout_queued),
     .tout_returned    (tout_returned),
     .write_valid      (job_write_valid),
@@ -329,7 +339,10 @@ module conv_tail
     .response_valid   (response_valid),
     .response_data    (response_data),
     .response_pop     (response_pop),
-    .job_window       (job_window)
+    .job_window       (job_window),
+    .queue_write      (queue_write),
+    .queue_read       (queue_read),
+    .job_state        (sequencer_state)
   );
 
   // ==========================================================================
@@ -400,6 +413,8 @@ module conv_tail
   logic [7:0]   b_position;
 
   logic [127:0] read_data;
+  logic [8:0]   a_reserved;
+  logic [8:0]   b_reserved;
 
   conv_tail_burst u_a_burst (
     .clk              (clk),
@@ -463,7 +478,8 @@ module conv_tail
     .read_position  (x_origin),
     .reserve        (a_burst_grant),
     .reserve_count  (a_burst_entries),
-    .space          (a_space)
+    .space          (a_space),
+    .reserved       (a_reserved)
   );
 
   // Filter spectra, read at the pop like the delay line
@@ -485,12 +501,16 @@ module conv_tail
     .read_position  (b_position),
     .reserve        (b_burst_grant),
     .reserve_count  (b_burst_entries),
-    .space          (b_space)
+    .space          (b_space),
+    .reserved       (b_reserved)
   );
 
   // ==========================================================================
   // AXI4 master
   // ==========================================================================
+  logic [7:0]   write_data_count;
+  logic [6:0]   write_outstanding;
+
   conv_tail_axi_read u_axi_read (
     .clk               (clk),
     .rst_n             (reset_n),
@@ -560,7 +580,7 @@ module conv_tail
     .input_done     (input_done),
     .delay_idle     (delay_idle),
     .spectrum_idle  (spectrum_idle),
-    .tail_idle      (tail_idle),
+    .tail_idle      (tail_writes_idle),
     .m_axi_awid     (m_axi_awid),
     .m_axi_awaddr   (m_axi_awaddr),
     .m_axi_awlen    (m_axi_awlen),
@@ -577,7 +597,9 @@ module conv_tail
     .m_axi_bresp    (m_axi_bresp),
     .m_axi_bvalid   (m_axi_bvalid),
     .m_axi_bready   (m_axi_bready),
-    .error          (write_error)
+    .error          (write_error),
+    .data_count     (write_data_count),
+    .outstanding    (write_outstanding)
   );
 
   // ==========================================================================
@@ -606,4 +628,18 @@ module conv_tail
     .fft_rsp_last    (fft_rsp_last)
   );
 
+  // ==========================================================================
+  // Idle status
+  // ==========================================================================
+  // No reset, so that a spare scan flop without reset can take this bit. The
+  // watched registers are all cleared by reset_n, so the flop reads idle from
+  // the second edge after reset_n falls.
+  always_ff @(posedge clk) begin
+    tail_idle <= !(sample_valid || read_valid || beat_valid ||
+                   (tout_write_pointer != tout_head_pointer) ||
+                   (queue_write != queue_read) || (sequencer_state != 4'd0) ||
+                   (write_data_count != 8'd0) || (write_outstanding != 7'd0) ||
+                   (a_reserved != 9'd0) || (b_reserved != 9'd0));
+  end
+
 endmodule
diff --git a/rtl/conv_tail_axi_write.sv b/rtl/conv_tail_axi_write.sv
index f832941..7d10164 100644
--- a/rtl/conv_tail_axi_write.sv
+++ b/rtl/conv_tail_axi_write.sv
@@ -53,7 +53,11 @@ module conv_tail_axi_write (
   input  logic         m_axi_bvalid,
   output logic         m_axi_bready,
 
-  output logic         error
+  output logic         error,
+
+  // Write counts, for the idle status
+  output logic [7:0]   data_count,
+  output logic [6:0]   outstanding
 );
 
   localparam logic [2:0] ID_INPUT    = 3'd1;
@@ -68,7 +72,6 @@ module conv_tail_axi_write (
   logic [6:0]   address_count;
   logic [7:0]   data_write_pointer;
   logic [7:0]   data_read_pointer;
-  logic [7:0]   data_count;
   logic         data_issue;
   logic         address_issue;
   logic         push;
@@ -114,7 +117,6 @@ module conv_tail_axi_write (
   logic [26:0] address_head;
   logic        address_empty;
   logic        address_slice_ready;
-  logic [6:0]  outstanding;
   logic [13:0] issue_window;
   logic [39:0] address_slice_out;
   logic        half_full;
diff --git a/rtl/conv_tail_input.sv b/rtl/conv_tail_input.sv
index 18fe898..15534cc 100644
--- a/rtl/conv_tail_input.sv
+++ b/rtl/conv_tail_input.sv
@@ -48,7 +48,10 @@ module conv_tail_input
   output logic                    read_valid,
   output logic [CHANNEL_BITS-1:0] request_channel,
   output logic [COUNT_BITS-1:0]   request_count,
-  output logic                    request_parity
+  output logic                    request_parity,
+
+  // Sample register, for the idle status
+  output logic                    sample_valid
 );
 
   localparam logic [21:0] INPUT_BASE = 22'h34_0000;
@@ -56,7 +59,6 @@ module conv_tail_input
   // ==========================================================================
   // Sample capture
   // ==========================================================================
-  logic                    sample_valid;
   logic [CHANNEL_BITS-1:0] sample_channel;
   logic [COUNT_BITS-1:0]   sample_count;
   logic [SAMPLE_BITS-1:0]  sample_data;
diff --git a/rtl/conv_tail_prefetch.sv b/rtl/conv_tail_prefetch.sv
index a4859df..bf33b91 100644
--- a/rtl/conv_tail_prefetch.sv
+++ b/rtl/conv_tail_prefetch.sv
@@ -30,12 +30,14 @@ module conv_tail_prefetch (
   // Space reserved by issued bursts
   input  logic         reserve,
   input  logic [5:0]   reserve_count,
-  output logic [8:0]   space
+  output logic [8:0]   space,
+
+  // Reserved entries, for the idle status
+  output logic [8:0]   reserved
 );
 
   logic [8:0]  write_pointer;
   logic [8:0]  read_pointer;
-  logic [8:0]  reserved;
   logic [8:0]  freed;
   logic        output_valid;
   logic        output_bank;
diff --git a/rtl/conv_tail_sequencer.sv b/rtl/conv_tail_sequencer.sv
index a9451ec..317f468 100644
--- a/rtl/conv_tail_sequencer.sv
+++ b/rtl/conv_tail_sequencer.sv
@@ -84,7 +84,12 @@ module conv_tail_sequencer
   output logic                    response_pop,
 
   // DRAM window of the running job
-  output logic [13:0]             job_window
+  output logic [13:0]             job_window,
+
+  // Job queue pointers and state, for the idle status
+  output logic [4:0]              queue_write,
+  output logic [4:0]              queue_read,
+  output logic [3:0]              job_state
 );
 
   // Region bases in 256-byte units for reads, 16-byte units for writes,
@@ -116,6 +121,8 @@ module conv_tail_sequencer
 
   state_t state;
 
+  assign job_state = state;
+
   // ==========================================================================
   // Job queue
   // ==========================================================================
@@ -124,8 +131,6 @@ module conv_tail_sequencer
   // never be marked ready.
   logic [33:0] queue_entries [16];
   logic [15:0] queue_stale;
-  logic [4:0]  queue_write;
-  logic [4:0]  queue_read;
   logic [33:0] queue_head;
   logic        queue_empty;
   logic        queue_push;
diff --git a/rtl/conv_tail_tout.sv b/rtl/conv_tail_tout.sv
index f5c4cef..18ba9d4 100644
--- a/rtl/conv_tail_tout.sv
+++ b/rtl/conv_tail_tout.sv
@@ -29,7 +29,11 @@ module conv_tail_tout
   output logic                    tout_valid,
   output logic [CHANNEL_BITS-1:0] tout_channel,
   output logic [COUNT_BITS-1:0]   tout_count,
-  output logic [ACC_BITS-1:0]     tout_data
+  output logic [ACC_BITS-1:0]     tout_data,
+
+  // Pending read pointers, for the idle status
+  output logic [4:0]              write_pointer,
+  output logic [4:0]              head_pointer
 );
 
   localparam logic [21:0] TAIL_BASE = 22'h35_0000;
@@ -43,9 +47,7 @@ module conv_tail_tout
   logic [CHANNEL_BITS-1:0] pending_channel [16];
   logic [COUNT_BITS-1:0]   pending_count   [16];
   logic                    pending_parity  [16];
-  logic [4:0]              write_pointer;
   logic [4:0]              issue_pointer;
-  logic [4:0]              head_pointer;
   logic                    pending_full;
   logic                    pending_push;
 
diff --git a/rtl/conv_top.sv b/rtl/conv_top.sv
index 35ad3ad..3d9cddc 100644
--- a/rtl/conv_top.sv
+++ b/rtl/conv_top.sv
@@ -325,6 +325,7 @@ module conv_top
   logic                    axi_error;
   logic [23:0]             cmac_cycles;
   logic [23:0]             cmac_count;
+  logic                    tail_idle;
   logic [39:0]             tail_awaddr;
   logic [7:0]              tail_awlen;
   logic [2:0]              tail_awsize;
@@ -352,6 +353,7 @@ module conv_top
     .cfg_axi_error   (axi_error),
     .cfg_cmac_cycles (cmac_cycles),
     .cfg_cmac_count  (cmac_count),
+    .tail_idle       (tail_idle),
     .m_axi_awid      (m_axi_awid),
     .m_axi_awaddr    (tail_awaddr),
     .m_axi_awlen     (tail_awlen),
@@ -667,6 +669,7 @@ module conv_top
     .clearing            (clearing),
     .pass_active         (pass_active[0]),
     .axi_error           (axi_error),
+    .tail_idle           (tail_idle),
     .cmac_cycles         (cmac_cycles),
     .cmac_count          (cmac_count),
     .enable              (enable),
