Release 1.1 RTL: the register handshake becomes a four-phase handshake on levels with a known
state after reset. Every register keeps its release 1.0 name. Apply with patch -p1 to a copy.

--- a/rtl/rbf_apb.sv
+++ b/rtl/rbf_apb.sv
@@ -1,4 +1,4 @@
-// APB slave that hands each access to the core through a toggle handshake.
+// APB slave that hands each access to the core through a four-phase handshake.
 module rbf_apb (
   input  logic        apb_clk,
   input  logic        apb_rst,
@@ -12,19 +12,21 @@
   output logic [31:0] apb_prdata,
   output logic        apb_pready,
   output logic        apb_pslverr,
-  output logic        request_toggle,
+  output logic        request_toggle,    // a level since release 1.1
   output logic        request_write,
   output logic [11:0] request_address,
   output logic [31:0] request_data,
-  input  logic        acknowledge_toggle,
+  input  logic        acknowledge_toggle,  // a level since release 1.1
   input  logic [31:0] response_data,
   input  logic        response_error
 );
 
   // ACKNOWLEDGE SYNCHRONIZER
 
-  // The synchronizer has no reset: a cleared copy would look like a returned
-  // acknowledge and start an access while the previous one is still in the core.
+  // The synchronizer has no reset. The acknowledge that it carries is low
+  // whenever the request has been low at the core, so its copy is known once
+  // an APB reset has lasted its minimum length, and a high copy left over
+  // from a dropped access passes through during that reset.
   logic acknowledge_sync;
 
   rbf_sync #(
@@ -43,9 +45,12 @@
   logic start;
   logic finish;
 
-  assign idle   = (acknowledge_sync == request_toggle);
-  assign start  = apb_psel && !waiting && !apb_pready && idle;
-  assign finish = waiting && idle;
+  // An access starts only from the idle phase (request low, synchronized
+  // acknowledge low) and outside a reset, so the held words never change
+  // while the request is high. It finishes when the acknowledge has crossed.
+  assign idle   = !request_toggle && !acknowledge_sync;
+  assign start  = !apb_rst && apb_psel && !waiting && !apb_pready && idle;
+  assign finish = waiting && acknowledge_sync;
 
   always_ff @(posedge apb_clk) begin
     if (apb_rst) begin
@@ -61,13 +66,18 @@
     end
   end
 
-  // REQUEST TOGGLE
+  // REQUEST
 
-  // Neither reset touches the toggle, so an access in flight across an APB
-  // reset is still answered and no access is invented.
+  // request_toggle keeps its release 1.0 name so that the layout change finds
+  // the register, but it is now a level: high from the start of an access
+  // until its acknowledge has crossed, and cleared by an APB reset.
   always_ff @(posedge apb_clk) begin
-    if (start) begin
-      request_toggle <= !request_toggle;
+    if (apb_rst) begin
+      request_toggle <= 1'b0;
+    end else if (start) begin
+      request_toggle <= 1'b1;
+    end else if (finish) begin
+      request_toggle <= 1'b0;
     end
   end
 
--- a/rtl/rbf_aperture.sv
+++ b/rtl/rbf_aperture.sv
@@ -437,12 +437,17 @@
   assign access_read  = (window_state == WINDOW_READ) && !engine_read;
   assign access_write = (window_state == WINDOW_WRITE) && !engine_read;
 
+  // window_done follows the state without a reset, so that an access that
+  // reaches the memory in the first cycle of a core reset is still reported
+  // done and answered as executed.
+  always_ff @(posedge clk) begin
+    window_done <= ((window_state == WINDOW_MERGE) && !window_write) || access_write;
+  end
+
   always_ff @(posedge clk) begin
     if (rst) begin
       window_state <= WINDOW_IDLE;
-      window_done  <= 1'b0;
     end else begin
-      window_done <= 1'b0;
       case (window_state)
         WINDOW_IDLE: begin
           if (window_request) begin
@@ -459,13 +464,11 @@
             window_state <= WINDOW_WRITE;
           end else begin
             window_state <= WINDOW_IDLE;
-            window_done  <= 1'b1;
           end
         end
         default: begin
           if (access_write) begin
             window_state <= WINDOW_IDLE;
-            window_done  <= 1'b1;
           end
         end
       endcase
--- a/rtl/rbf_regs.sv
+++ b/rtl/rbf_regs.sv
@@ -6,13 +6,13 @@
   input  logic                   rst,
   input  logic                   test_enable,
   // access from the APB slave
-  input  logic                   request_toggle,
+  input  logic                   request_toggle,      // a level since release 1.1
   input  logic                   request_write,
   input  logic [11:0]            request_address,
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0]            request_data,  // no register is wider than 16 bits
   /* verilator lint_on UNUSEDSIGNAL */
-  output logic                   acknowledge_toggle,
+  output logic                   acknowledge_toggle,  // a level since release 1.1
   output logic [31:0]            response_data,
   output logic                   response_error,
   // control and status
@@ -56,8 +56,8 @@
 
   // REQUEST SYNCHRONIZER
 
-  // No reset here either, so a core reset never turns a settled request into
-  // a new one.
+  // No reset here either: the copy is known once a known request has
+  // crossed, and a core reset never turns a settled request into a new one.
   logic request_sync;
 
   rbf_sync #(
@@ -77,33 +77,56 @@
   logic execute_step;
   logic collect_step;
   logic window_wait;
-  logic finish;
   logic window_access;              // set in the decode step
 
-  assign start  = (request_sync != acknowledge_toggle) && !busy;
-  assign finish = collect_step || (window_wait && window_done);
+  logic steps_idle;
+  logic answer;
+
+  // An access starts on a high request that has no acknowledge yet, outside
+  // a core reset and with every step of the one before done. busy keeps its
+  // release 1.0 name; it now means that the access in the steps is still
+  // wanted: it clears when the request falls, as after an APB reset, so that
+  // such an access runs to its end but is not answered.
+  assign steps_idle = !decode_step && !execute_step && !collect_step && !window_wait;
+  assign start      = request_sync && !acknowledge_toggle && !busy && !rst && steps_idle;
+  assign answer     = busy && (collect_step || window_done);
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      busy         <= 1'b0;
       decode_step  <= 1'b0;
       execute_step <= 1'b0;
-      collect_step <= 1'b0;
       window_wait  <= 1'b0;
     end else begin
       decode_step  <= start;
       execute_step <= decode_step;
-      collect_step <= execute_step && !window_access;
       if (execute_step && window_access) begin
         window_wait <= 1'b1;
       end else if (window_done) begin
         window_wait <= 1'b0;
       end
-      if (start) begin
-        busy <= 1'b1;
-      end else if (finish) begin
-        busy <= 1'b0;
-      end
+    end
+  end
+
+  // An execute step that meets the first cycle of a core reset has sent its
+  // write strobes, so its collect step still follows and the access is
+  // answered as executed.
+  always_ff @(posedge clk) begin
+    collect_step <= execute_step && !window_access;
+  end
+
+  // A core reset can empty the steps under a wanted access. The access then
+  // stays wanted only while an answer can still come (a collect step, or
+  // window_done after a memory write in the reset's first cycle), so a reset
+  // of any length leaves no access waiting for an answer that never comes.
+  always_ff @(posedge clk) begin
+    if (!request_sync) begin
+      busy <= 1'b0;
+    end else if (start) begin
+      busy <= 1'b1;
+    end else if (answer) begin
+      busy <= 1'b0;
+    end else if (steps_idle) begin
+      busy <= 1'b0;
     end
   end
 
@@ -394,28 +417,55 @@
     end
   end
 
-  // During a core reset every new request is answered at once with an error,
-  // and the acknowledge follows the request so that no toggle is lost or made
-  // up. An answer already on its way back keeps its error bit and data, since
-  // the APB side samples them only once the acknowledge has crossed.
-  always_ff @(posedge clk) begin
-    if (rst) begin
-      if (request_sync != acknowledge_toggle) begin
-        acknowledge_toggle <= request_sync;
-        response_error     <= 1'b1;
-        response_data      <= '0;
-      end
-    end else if (finish) begin
-      acknowledge_toggle <= !acknowledge_toggle;
-      response_error     <= decode_error;
-      if (window_wait) begin
-        response_data <= 32'(window_read_data);
-      end else if (decode_error) begin
-        response_data <= '0;
-      end else begin
-        response_data <= collected;
+  // acknowledge_toggle keeps its release 1.0 name but is now a level. It can
+  // be high only while the synchronized request is high, and falls when the
+  // request is low, in reset or not, so an unknown acknowledge becomes known
+  // once a known request has crossed. The outcome of an access is set in the
+  // cycle in which the acknowledge rises: its own answer when its steps have
+  // ended, else, during a core reset, an error with no effect. Read data and
+  // error bit change only in that cycle, so the APB side, which samples them
+  // once the acknowledge has crossed, never sees them change.
+  logic        acknowledge_next;
+  logic        error_next;
+  logic [31:0] data_next;
+
+  always_comb begin
+    acknowledge_next = acknowledge_toggle;
+    error_next       = response_error;
+    data_next        = response_data;
+    if (!request_sync) begin
+      acknowledge_next = 1'b0;
+    end else if (!acknowledge_toggle) begin
+      if (answer) begin
+        acknowledge_next = 1'b1;
+        error_next       = decode_error;
+        if (!collect_step) begin
+          data_next = 32'(window_read_data);
+        end else if (decode_error) begin
+          data_next = '0;
+        end else begin
+          data_next = collected;
+        end
+      end else if (rst && !busy) begin
+        acknowledge_next = 1'b1;
+        error_next       = 1'b1;
+        data_next        = '0;
       end
     end
   end
 
+  always_ff @(posedge clk) begin
+    acknowledge_toggle <= acknowledge_next;
+    response_error     <= error_next;
+    response_data      <= data_next;
+  end
+
+  // The answer changes only as the acknowledge rises.
+  always_ff @(posedge clk) begin
+    if (acknowledge_toggle || !acknowledge_next) begin
+      assert ((error_next === response_error) && (data_next === response_data))
+        else $error("response changed while the acknowledge did not rise");
+    end
+  end
+
 endmodule
