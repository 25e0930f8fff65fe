diff -ru a/tb/gate_isolation_tb.sv b/tb/gate_isolation_tb.sv
--- a/tb/gate_isolation_tb.sv
+++ b/tb/gate_isolation_tb.sv
@@ -297,9 +297,9 @@
                 expect_read(address == 12'h02C ? 12'h030 : address, 32'h0, OKAY);
             end
             15: begin
-                expect_write(12'h028, 32'h1F, 4'hF, OKAY);
+                expect_write(12'h028, 32'h3F, 4'hF, OKAY);
                 expect_write(12'h02C, data, strobe, OKAY);
-                reg_irq_enable = merge(reg_irq_enable, data, strobe, 32'h0000_001F);
+                reg_irq_enable = merge(reg_irq_enable, data, strobe, 32'h0000_003F);
                 expect_read(12'h02C, reg_irq_enable, OKAY);
             end
             // weights and log tables need the datapath
diff -ru a/tb/ppmd_model_pkg.sv b/tb/ppmd_model_pkg.sv
--- a/tb/ppmd_model_pkg.sv
+++ b/tb/ppmd_model_pkg.sv
@@ -7,8 +7,8 @@
   localparam int MEAN_MAX = 65535;
   localparam int WEIGHT_ONE = 32;
 
-  // ID register, interface revision 1.3 in the low byte
-  localparam logic [7:0] REVISION = 8'h13;
+  // ID register, interface revision 1.4 in the low byte
+  localparam logic [7:0] REVISION = 8'h14;
 
   function automatic logic [31:0] id_value();
     return {24'h50504D, REVISION};
@@ -65,8 +65,9 @@
     return last != (slot == SLOTS - 1);
   endfunction
 
-  // IRQ_STATUS over one clk_core edge, FRAME_ERROR in bit 4 from revision 1.2
-  localparam int IRQ_BITS = 5;
+  // IRQ_STATUS over one clk_core edge, FRAME_ERROR in bit 4 from revision 1.2, INIT_DONE in bit 5
+  // from revision 1.4
+  localparam int IRQ_BITS = 6;
 
   function automatic logic [IRQ_BITS-1:0] irq_next(input logic [IRQ_BITS-1:0] status,
                                                    input logic [IRQ_BITS-1:0] events,
@@ -74,6 +75,15 @@
     return events | (status & ~clear);
   endfunction
 
+  // events of an edge at which STATUS.INIT_DONE goes from old_level to new_level
+  function automatic logic [IRQ_BITS-1:0] init_done_events(input bit old_level, input bit new_level);
+    return {new_level && !old_level, 5'b0};
+  endfunction
+
+  function automatic bit irq_line(input logic [IRQ_BITS-1:0] status, input logic [IRQ_BITS-1:0] enable);
+    return |(status & enable);
+  endfunction
+
   function automatic int count_of(input logic [127:0] beat, input int pixel);
     return int'(beat[2 * pixel +: 2]);
   endfunction
diff -ru a/tb/ppmd_model_test.sv b/tb/ppmd_model_test.sv
--- a/tb/ppmd_model_test.sv
+++ b/tb/ppmd_model_test.sv
@@ -284,10 +284,26 @@
     check("slot 0 without cnt_last", frame_error_beat(0, 0), 0);
 
     // interrupt status, an event ahead of a clear
-    check("irq event", irq_next(5'h00, 5'h10, 5'h00), 5'h10);
-    check("irq clear", irq_next(5'h13, 5'h00, 5'h10), 5'h03);
-    check("irq event and clear", irq_next(5'h11, 5'h10, 5'h11), 5'h10);
-    check("irq kept", irq_next(5'h1F, 5'h00, 5'h00), 5'h1F);
+    check("irq event", irq_next(6'h00, 6'h10, 6'h00), 6'h10);
+    check("irq clear", irq_next(6'h13, 6'h00, 6'h10), 6'h03);
+    check("irq event and clear", irq_next(6'h11, 6'h10, 6'h11), 6'h10);
+    check("irq kept", irq_next(6'h3F, 6'h00, 6'h00), 6'h3F);
+    check("INIT_DONE clear", irq_next(6'h31, 6'h00, 6'h20), 6'h11);
+    check("INIT_DONE event and clear", irq_next(6'h00, 6'h20, 6'h20), 6'h20);
+
+    // INIT_DONE event on the rise of STATUS.INIT_DONE only
+    check("INIT_DONE rises", init_done_events(0, 1), 6'h20);
+    check("INIT_DONE stays high", init_done_events(1, 1), 6'h00);
+    check("INIT_DONE stays low", init_done_events(0, 0), 6'h00);
+    check("INIT_DONE cleared", init_done_events(1, 0), 6'h00);
+
+    // irq
+    check("irq INIT_DONE enabled", irq_line(6'h20, 6'h20), 1);
+    check("irq INIT_DONE not enabled", irq_line(6'h20, 6'h1F), 0);
+    check("irq nothing set", irq_line(6'h00, 6'h3F), 0);
+
+    // ID of revision 1.4
+    check("ID", id_value(), 32'h50504D14);
 
     $display("%0d checks, %0d failed", checks, failures);
     if (failures == 0) $display("BENCH PASS");
diff -ru a/tb/ppmd_tb_axi.svh b/tb/ppmd_tb_axi.svh
--- a/tb/ppmd_tb_axi.svh
+++ b/tb/ppmd_tb_axi.svh
@@ -21,11 +21,12 @@
 localparam logic [31:0] PD_IN_RESET = 32'h10;
 localparam logic [31:0] FRAME_ERROR = 32'h20;
 
-localparam logic [IRQ_BITS-1:0] IRQ_BATCH = 5'h01;
-localparam logic [IRQ_BITS-1:0] IRQ_OVERRUN = 5'h02;
-localparam logic [IRQ_BITS-1:0] IRQ_STOPPED = 5'h04;
-localparam logic [IRQ_BITS-1:0] IRQ_LLR_FULL = 5'h08;
-localparam logic [IRQ_BITS-1:0] IRQ_FRAME_ERROR = 5'h10;
+localparam logic [IRQ_BITS-1:0] IRQ_BATCH = 6'h01;
+localparam logic [IRQ_BITS-1:0] IRQ_OVERRUN = 6'h02;
+localparam logic [IRQ_BITS-1:0] IRQ_STOPPED = 6'h04;
+localparam logic [IRQ_BITS-1:0] IRQ_LLR_FULL = 6'h08;
+localparam logic [IRQ_BITS-1:0] IRQ_FRAME_ERROR = 6'h10;
+localparam logic [IRQ_BITS-1:0] IRQ_INIT_DONE = 6'h20;
 
 localparam int OKAY = 0;
 localparam int SLVERR = 2;
@@ -132,7 +133,7 @@
       if (!power_value[2])
         irq_expected &= ~IRQ_BITS'(merge_strobes(0, data, strobe));
     IRQ_ENABLE:
-      irq_enable_value = merge_strobes(irq_enable_value, data, strobe) & 32'h1F;
+      irq_enable_value = merge_strobes(irq_enable_value, data, strobe) & 32'h3F;
     default:
       if (address >= LOG_TABLE && address < LOG_TABLE + 12'h400)
         log_table[(address - LOG_TABLE) / 4] = 16'(merge_strobes({16'h0, log_table[(address - LOG_TABLE) / 4]}, data, strobe));
@@ -434,6 +435,9 @@
     endcase
     if (axi_request.kind != REQUEST_READ && result.status == AXI_DONE && result.resp == 2'(OKAY))
       register_written(axi_request.address, axi_request.data, axi_request.strobe, result);
+    if (axi_request.kind == REQUEST_READ && axi_request.address == STATUS && result.status == AXI_DONE &&
+        result.resp == 2'(OKAY))
+      sb_status_read(result.data);
     if (axi_request.expected != -2) begin
       if (axi_outcome_ok($sformatf("%s %h", access_name(axi_request.kind == REQUEST_READ, axi_request.address),
                                    axi_request.data), result, axi_request.expected) &&
diff -ru a/tb/ppmd_tb_flows.svh b/tb/ppmd_tb_flows.svh
--- a/tb/ppmd_tb_flows.svh
+++ b/tb/ppmd_tb_flows.svh
@@ -46,12 +46,14 @@
 endtask
 
 // power-up sequence
-task automatic power_up(input bit load_table = 1, input int table_variant = 0);
+task automatic power_up(input bit load_table = 1, input int table_variant = 0, input bit read_in_pass = 0);
   reg_write(POWER, power_value | 32'h1);
   wait_status(PD_GOOD, PD_GOOD, 2000, "after PD_REQ");
   reg_write(POWER, power_value & ~32'h2);
   wait_status(PD_IN_RESET, 0, 2000, "after PD_RESET was cleared");
   reg_write(POWER, power_value & ~32'h4);
+  if (read_in_pass)
+    check_irq_in_pass();
   sb_datapath_start();
   if (load_table)
     load_log_table(table_variant);
@@ -147,14 +149,28 @@
 
 task automatic check_irq();
   logic [31:0] data;
+  if (init_pending)
+    fail("bench: IRQ_STATUS checked before STATUS showed the end of the initial pass");
   reg_read(IRQ_STATUS, data);
   if (data !== 32'(irq_expected))
     fail($sformatf("IRQ_STATUS reads %h, expected %h", data, irq_expected));
   core_cycles(2);
-  if (irq !== |(data[IRQ_BITS-1:0] & irq_enable_value[IRQ_BITS-1:0]))
+  if (irq !== irq_line(data[IRQ_BITS-1:0], irq_enable_value[IRQ_BITS-1:0]))
     fail($sformatf("irq is %b with IRQ_STATUS %h and IRQ_ENABLE %h", irq, data[IRQ_BITS-1:0], irq_enable_value[IRQ_BITS-1:0]));
 endtask
 
+// IRQ_STATUS in the initial pass after a datapath reset, with the clamps off; the STATUS read after it
+// must still show the pass running
+task automatic check_irq_in_pass();
+  logic [31:0] irq_status, status;
+  reg_read(IRQ_STATUS, irq_status);
+  reg_read(STATUS, status);
+  if (status & INIT_DONE)
+    fail("bench: the initial pass ended before IRQ_STATUS was read in it");
+  else if (irq_status !== 0)
+    fail($sformatf("IRQ_STATUS reads %h in the initial pass, expected 0", irq_status));
+endtask
+
 // active weights against the model's newest set; the bench must be drained
 task automatic check_weights();
   logic [31:0] data;
diff -ru a/tb/ppmd_tb_score.svh b/tb/ppmd_tb_score.svh
--- a/tb/ppmd_tb_score.svh
+++ b/tb/ppmd_tb_score.svh
@@ -50,6 +50,7 @@
 int                 symbols_either_shift = '0;
 int                 sets_skipped = '0;
 int                 queued_discards = '0;
+bit                 init_pending = 1;
 
 // weight latency, from the last posterior of a batch to the first symbol combined with its set
 bit                 weight_latency_check = '0;
@@ -353,8 +354,19 @@
     irq_expected |= IRQ_OVERRUN;
 endfunction
 
-// datapath reset: everything in flight is gone
+// IRQ_STATUS.INIT_DONE is set when STATUS.INIT_DONE rises after a datapath reset, which the bench
+// learns from the first STATUS read that shows it
+function automatic void sb_status_read(input logic [31:0] data);
+  if (init_pending && (data & INIT_DONE) != 0) begin
+    irq_expected = irq_next(irq_expected, init_done_events(0, 1), '0);
+    init_pending = 0;
+  end
+endfunction
+
+// datapath reset: everything in flight is gone, and the interrupt bits are cleared
 function automatic void sb_datapath_reset();
+  irq_expected = 0;
+  init_pending = 1;
   tracking = 0;
   source_budget = 0;
   source_abort();
@@ -378,7 +390,7 @@
   drop_or_discard_pending = 0;
   discard_or_commit_pending = 0;
   batches_expected = 0;
-  irq_expected = 0;
+  irq_expected &= IRQ_INIT_DONE;
   estimator_free_latest = 0;
   reads_earliest_last = -1;
   previous_commit_accepted = -1;
diff -ru a/tb/ppmd_tb_tests.svh b/tb/ppmd_tb_tests.svh
--- a/tb/ppmd_tb_tests.svh
+++ b/tb/ppmd_tb_tests.svh
@@ -367,7 +367,7 @@
   reg_write(IRQ_ENABLE, 32'hF);
   check_irq();
   reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
-  reg_expect(IRQ_ENABLE, 32'h1F);
+  reg_expect(IRQ_ENABLE, 32'h3F);
   check_irq();
   reg_write(IRQ_STATUS, 32'(IRQ_FRAME_ERROR));
   check_irq();
@@ -716,10 +716,21 @@
     void'(axi_outcome_ok("enable before INIT_DONE", result, SLVERR));
   else
     fail("the bench could not write ENABLE before the initial pass ended");
+  check_irq_in_pass();
 
   // the table loaded, enable, and traffic with a frame error
   load_log_table();
   wait_status(INIT_DONE | STOPPED, INIT_DONE | STOPPED);
+
+  // INIT_DONE set by the initial pass, and irq under each enable
+  check_irq();
+  reg_write(IRQ_ENABLE, 32'h1F);
+  check_irq();
+  reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
+  reg_expect(IRQ_ENABLE, 32'h3F);
+  check_irq();
+  reg_write(IRQ_ENABLE, 32'(IRQ_INIT_DONE));
+  check_irq();
   reg_write(POWER, 32'h3, SLVERR);
   reg_write(POWER, 32'h0, SLVERR);
   scene_spot(3.5, 3.5, 1.0, 0.8, 0.1);
@@ -753,11 +764,16 @@
   reg_expect(BATCHES, 0);
   reg_expect(IRQ_STATUS, 0);
   reg_expect(STATUS, PD_GOOD, 32'h3F);
-  reg_write(IRQ_STATUS, 32'h1F);
+  reg_write(IRQ_STATUS, 32'h3F);
   reg_write(POWER, 32'h1);
   ports_idle = 0;
   reg_expect(BATCHES, 32'(batches_expected), 32'hFFFF);
   check_irq();
+
+  // INIT_DONE cleared alone, then set again by rst_core_n's initial passes
+  reg_write(IRQ_STATUS, 32'(IRQ_INIT_DONE));
+  check_irq();
+  init_done_interrupt();
   reg_write(POWER, 32'h5);
   ports_close();
 
@@ -781,13 +797,15 @@
   reg_expect(STATUS, PD_IN_RESET, 32'h3F);
   core_cycles(200);
 
-  // power-up again with other initial means
+  // power-up again with other initial means; INIT_DONE is set once more and no traffic sets it
   board_rise_cycles = 40;
   reg_write(INIT_MEANS, 32'h0200_2000);
-  power_up();
+  power_up(1, 0, 1);
   reg_expect(DROPS, 0);
   reg_expect(BATCHES, 0);
-  reg_expect(IRQ_STATUS, 0);
+  check_irq();
+  reg_write(IRQ_STATUS, 32'(IRQ_INIT_DONE));
+  check_irq();
   reg_expect(WEIGHT + 12'h24, 32'd32);
   write_estimator(0, 15);
   enable_datapath();
@@ -795,9 +813,102 @@
   finish_traffic();
   check_weights();
   check_counters();
+  stop_datapath();
+  check_irq();
   power_down();
 endtask
 
+// rst_core_n held for 16 cycles from just after a clk_cfg edge and raised 'phase' cycles later than that;
+// 'raised' is the edge after which the port is high
+task automatic core_reset_pulse(input int phase, output longint raised);
+  cfg_step();
+  core_reset_low();
+  sb_datapath_reset();
+  ports_close();
+  core_cycles(16 + phase);
+  #(skew_ns);
+  rst_core_n = 1'b1;
+  raised = cycle;
+endtask
+
+// IRQ_STATUS.INIT_DONE after rst_core_n with the clamps off. A read returns the state before the edge of
+// its handshake, and STATUS reads follow each other every 8 cycles. Eight resets, raised in both phases
+// of clk_cfg and read from four starting points, time the rise of STATUS.INIT_DONE to the cycle. A clear
+// of INIT_DONE acts at the first clk_core edge after its handshake and is then placed in each cycle from
+// two before the rise to two after it.
+task automatic init_done_interrupt();
+  axi_result_t result;
+  logic [IRQ_BITS-1:0] status;
+  longint raised, earliest, latest, rise, clear_edge;
+  int lag, phase;
+  bit [4:0] offsets;
+
+  reg_write(IRQ_ENABLE, 32'(IRQ_INIT_DONE));
+  earliest = 0;
+  latest = longint'(1) << 40;
+  for (int trial = 0; trial < 8; trial++) begin
+    core_reset_pulse(trial % 2, raised);
+    check_irq_in_pass();
+    repeat (trial / 2)
+      cfg_step();
+    forever begin
+      axi_read(STATUS, result);
+      if (!axi_outcome_ok("STATUS read after rst_core_n", result, OKAY))
+        break;
+      if (result.data & INIT_DONE) begin
+        if (result.accepted - 1 - raised < latest)
+          latest = result.accepted - 1 - raised;
+        break;
+      end
+      if (result.accepted - raised > earliest)
+        earliest = result.accepted - raised;
+      if (cycle > raised + 1000) begin
+        fail("STATUS.INIT_DONE did not rise after rst_core_n");
+        break;
+      end
+    end
+    check_irq();
+  end
+  if (earliest != latest) begin
+    fail($sformatf("bench: STATUS.INIT_DONE rose between %0d and %0d cycles after rst_core_n", earliest, latest));
+    return;
+  end
+  lag = int'(latest);
+  note($sformatf("STATUS.INIT_DONE rises %0d cycles after rst_core_n", lag));
+
+  // the datapath reset ends at the fourth clk_core edge after the port, and the pass takes 64 cycles
+  if (lag < 4 + 64)
+    fail($sformatf("STATUS.INIT_DONE rose %0d cycles after rst_core_n, before the initial pass could end", lag));
+
+  // the clear's handshake must fall on a clk_cfg edge, so the port is raised in the phase that puts it there
+  offsets = '0;
+  for (int offset = -2; offset <= 2; offset++) begin
+    phase = (lag + offset + 1) % 2;
+    core_reset_pulse(phase, raised);
+    rise = raised + lag;
+    axi_claim();
+    while (cycle < rise + offset - 5)
+      cfg_step();
+    axi_write_at(IRQ_STATUS, 32'(IRQ_INIT_DONE), 4'hF, result);
+    axi_release();
+    if (!axi_outcome_ok("INIT_DONE clear against the rise", result, OKAY))
+      continue;
+    clear_edge = result.accepted + 1;
+    status = '0;
+    for (longint at = (rise < clear_edge) ? rise : clear_edge; at <= rise || at <= clear_edge; at++)
+      status = irq_next(status, init_done_events(at > rise, at >= rise), (at == clear_edge) ? IRQ_INIT_DONE : '0);
+    irq_expected = status;
+    init_pending = 0;
+    if (clear_edge - rise >= -2 && clear_edge - rise <= 2)
+      offsets[clear_edge - rise + 2] = 1;
+    note($sformatf("INIT_DONE cleared %0d cycles after its rise: IRQ_STATUS.INIT_DONE %b", clear_edge - rise, |status));
+    check_irq();
+  end
+  if (offsets != '1)
+    fail($sformatf("bench: the clears met the rise of STATUS.INIT_DONE at offsets %b of -2 to 2", offsets));
+  sb_datapath_start();
+endtask
+
 // reset of one side alone, both together, at minimum length, mid-traffic, from a random start
 task automatic random_inputs();
   cnt_valid = 1'($urandom);
@@ -918,7 +1029,7 @@
   expect_kept_registers(32'h1);
   reg_expect(DROPS, 0);
   reg_expect(BATCHES, 0);
-  reg_expect(IRQ_STATUS, 0);
+  reg_expect(IRQ_STATUS, 32'(IRQ_INIT_DONE));
   reg_expect(OWED, 0);
   reg_expect(WEIGHT + 12'h3C, 32'd32);
   enable_datapath();
