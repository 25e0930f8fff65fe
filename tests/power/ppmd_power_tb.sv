`timescale 1ns / 1ps

`define DATAPATH bench.dut.u_datapath

module ppmd_power_tb;

  ppmd_tb bench ();

  // window in ps, given by the run that found it
  longint window_from = -1;
  longint window_to = -1;
  bit     window_given = 0;

  initial begin
    real from_ns, to_ns;
    if ($value$plusargs("window_from_ns=%f", from_ns) && $value$plusargs("window_to_ns=%f", to_ns)) begin
      window_from = longint'(from_ns * 1000.0);
      window_to = longint'(to_ns * 1000.0);
      window_given = 1;
    end
  end

  // The simulator takes $realtime as an integer of ns inside a product, so it is read into a real
  // variable first.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit in_window();
    return window_given && now_ps() >= window_from && now_ps() < window_to;
  endfunction

  // first count beat and last LLR beat at the ports
  longint first_cycle = -1;
  longint first_ps = -1;
  longint last_cycle = -1;
  longint after_ps = -1;
  bit     after_pending = 0;

  always @(posedge bench.clk_core) begin
    if (after_pending) begin
      after_ps = now_ps();
      after_pending = 0;
    end
    if (first_cycle < 0 && bench.dut.cnt_valid === 1'b1 && bench.dut.cnt_ready === 1'b1) begin
      first_cycle = bench.cycle;
      first_ps = now_ps();
    end
    if (bench.dut.llr_valid === 1'b1 && bench.dut.llr_ready === 1'b1) begin
      last_cycle = bench.cycle;
      after_ps = -1;
      after_pending = 1;
    end
  end

  final begin
    if (first_cycle < 0 || last_cycle < 0 || after_ps < 0)
      $display("WINDOW none: first count beat at cycle %0d, last LLR beat at cycle %0d, edge after it at %0d ps",
               first_cycle, last_cycle, after_ps);
    else begin
      // The bench adds half a ps before a cast that rounds already, so its cycle is a ps longer than
      // the period asked for, and the window is given in its own time.
      $display("WINDOW from_ns=%0.3f to_ns=%0.3f from_cycle=%0d to_cycle=%0d cycles=%0d period_ns=%0.3f cycle_ns=%0.3f",
               real'(first_ps) / 1000.0, real'(after_ps) / 1000.0, first_cycle, last_cycle,
               last_cycle - first_cycle + 1, bench.period_ns,
               real'(after_ps - first_ps) / 1000.0 / real'(last_cycle - first_cycle + 1));
      if (window_given && (window_from != first_ps || window_to != after_ps))
        $display("WINDOW MISMATCH: given %0d to %0d ps, found %0d to %0d ps", window_from, window_to, first_ps, after_ps);
    end
  end

  // banks with a load enable
  ppmd_power_bank #(
    .NAME      ("weight bank shadow words"),
    .ENABLE    ("write_valid & write_pixel == p"),
    .REGISTERS ("u_datapath.u_weight_bank.shadow"),
    .WORDS     (64)
  ) shadow_words (
    .clk    (`DATAPATH.clk),
    .enable ({64{`DATAPATH.u_weight_bank.write_valid}} & (64'd1 << `DATAPATH.u_weight_bank.write_pixel)),
    .valid  (1'b0)
  );

  ppmd_power_bank #(
    .NAME      ("weight bank active words"),
    .ENABLE    ("swap"),
    .REGISTERS ("u_datapath.u_weight_bank.weights")
  ) active_words (
    .clk    (`DATAPATH.clk),
    .enable (`DATAPATH.u_weight_bank.swap),
    .valid  (1'b0)
  );

  ppmd_power_bank #(
    .NAME      ("posterior buffer held numbers"),
    .ENABLE    ("store & write_pointer == i"),
    .REGISTERS ("u_datapath.u_posterior_buffer.held_memory"),
    .WORDS     (64)
  ) held_numbers (
    .clk    (`DATAPATH.clk),
    .enable ({64{`DATAPATH.u_posterior_buffer.store}} & (64'd1 << `DATAPATH.u_posterior_buffer.write_pointer)),
    .valid  (1'b0)
  );

  ppmd_power_bank #(
    .NAME      ("posterior buffer pb_held"),
    .ENABLE    ("fetch"),
    .REGISTERS ("u_datapath.u_posterior_buffer.pb_held")
  ) pb_held (
    .clk    (`DATAPATH.clk),
    .enable (`DATAPATH.u_posterior_buffer.fetch),
    .valid  (1'b0)
  );

  ppmd_power_bank #(
    .NAME      ("count store latest held number"),
    .ENABLE    ("~start & overwrite"),
    .REGISTERS ("u_datapath.u_count_store.latest_held")
  ) latest_held (
    .clk    (`DATAPATH.clk),
    .enable (~`DATAPATH.u_count_store.start & `DATAPATH.u_count_store.overwrite),
    .valid  (1'b0)
  );

  ppmd_power_bank #(
    .NAME      ("LLR egress llr_data"),
    .ENABLE    ("~flush & (load | llr_valid & llr_ready)"),
    .REGISTERS ("u_datapath.u_llr_buffer.llr_data")
  ) egress_data (
    .clk    (`DATAPATH.clk),
    .enable (~`DATAPATH.u_llr_buffer.flush & (`DATAPATH.u_llr_buffer.load
             | `DATAPATH.u_llr_buffer.llr_valid & `DATAPATH.u_llr_buffer.llr_ready)),
    .valid  (1'b0)
  );

  ppmd_power_bank #(
    .NAME      ("LLR egress upper_half"),
    .ENABLE    ("~flush & load"),
    .REGISTERS ("u_datapath.u_llr_buffer.upper_half")
  ) egress_upper (
    .clk    (`DATAPATH.clk),
    .enable (~`DATAPATH.u_llr_buffer.flush & `DATAPATH.u_llr_buffer.load),
    .valid  (1'b0)
  );

  ppmd_power_bank #(
    .NAME      ("ingress beat registers"),
    .ENABLE    ("accept"),
    .REGISTERS ("u_datapath.u_ingress.beat_counts u_datapath.u_ingress.beat_slot u_datapath.u_ingress.beat_last")
  ) beat_registers (
    .clk    (`DATAPATH.clk),
    .enable (`DATAPATH.u_ingress.accept),
    .valid  (1'b0)
  );

  // banks that load every cycle, with the cycles in which their data is used
  ppmd_power_bank #(
    .NAME      ("posterior buffer store_data, store_held"),
    .USED      ("incoming"),
    .REGISTERS ("u_datapath.u_posterior_buffer.store_data u_datapath.u_posterior_buffer.store_held")
  ) store_registers (
    .clk    (`DATAPATH.clk),
    .enable (1'b1),
    .valid  (`DATAPATH.u_posterior_buffer.incoming)
  );

  ppmd_power_bank #(
    .NAME      ("estimator count reads s1 to s3"),
    .USED      ("cs_rd_grant | s1_valid | s2_valid"),
    .REGISTERS ("u_datapath.u_estimator.s1_* u_datapath.u_estimator.s2_* u_datapath.u_estimator.s3_*")
  ) count_reads (
    .clk    (`DATAPATH.clk),
    .enable (1'b1),
    .valid  (`DATAPATH.u_estimator.cs_rd_grant | `DATAPATH.u_estimator.s1_valid | `DATAPATH.u_estimator.s2_valid)
  );

  // the third read stage has no valid flag of its own
  logic s3_valid = 1'b0;

  always @(posedge `DATAPATH.clk)
    s3_valid <= `DATAPATH.u_estimator.s2_valid;

  ppmd_power_bank #(
    .NAME      ("estimator lane accumulators"),
    .USED      ("s2_valid one cycle before"),
    .REGISTERS ("u_datapath.u_estimator.lane*.u_lane.acc_*")
  ) lane_accumulators (
    .clk    (`DATAPATH.clk),
    .enable (1'b1),
    .valid  (s3_valid)
  );

  ppmd_power_bank #(
    .NAME      ("estimator lane sum chain"),
    .USED      ("s3_last | u0_valid"),
    .REGISTERS ("u_datapath.u_estimator.lane*.u_lane.sum_*")
  ) lane_sums (
    .clk    (`DATAPATH.clk),
    .enable (1'b1),
    .valid  (`DATAPATH.u_estimator.s3_last | `DATAPATH.u_estimator.u0_valid)
  );

  ppmd_power_bank #(
    .NAME      ("estimator means read and accumulate"),
    .USED      ("mean_wait[1] | u0_valid"),
    .REGISTERS ("u_datapath.u_estimator.u0_word u_datapath.u_estimator.u1_s u_datapath.u_estimator.u1_b u_datapath.u_estimator.u1_e u_datapath.u_estimator.u1_t")
  ) accumulate (
    .clk    (`DATAPATH.clk),
    .enable (1'b1),
    .valid  (`DATAPATH.u_estimator.mean_wait[1] | `DATAPATH.u_estimator.u0_valid)
  );

  ppmd_power_bank #(
    .NAME      ("estimator batch and forgetting"),
    .USED      ("u_batch.in_valid | u_batch.valid != 0 | c5_valid"),
    .REGISTERS ("u_datapath.u_estimator.u_batch.* u_datapath.u_estimator.u_forget_*")
  ) batch_pipeline (
    .clk    (`DATAPATH.clk),
    .enable (1'b1),
    .valid  (`DATAPATH.u_estimator.u_batch.in_valid | (|`DATAPATH.u_estimator.u_batch.valid)
             | `DATAPATH.u_estimator.c5_valid)
  );

  ppmd_power_bank #(
    .NAME      ("estimator means write data"),
    .USED      ("init_write | u1_valid & ~completing | c6_valid"),
    .REGISTERS ("u_datapath.u_estimator.write_data")
  ) means_write (
    .clk    (`DATAPATH.clk),
    .enable (1'b1),
    .valid  (`DATAPATH.u_estimator.init_write | `DATAPATH.u_estimator.u1_valid & ~`DATAPATH.u_estimator.completing
             | `DATAPATH.u_estimator.c6_valid)
  );

  ppmd_power_bank #(
    .NAME      ("weight unit pipeline"),
    .USED      ("in_valid | valid != 0"),
    .REGISTERS ({"u_datapath.u_weight_unit.pixel u_datapath.u_weight_unit.total u_datapath.u_weight_unit.background ",
                 "u_datapath.u_weight_unit.exponent_* u_datapath.u_weight_unit.mantissa_* ",
                 "u_datapath.u_weight_unit.wr_pixel u_datapath.u_weight_unit.wr_weight"})
  ) weight_pipeline (
    .clk    (`DATAPATH.clk),
    .enable (1'b1),
    .valid  (`DATAPATH.u_weight_unit.in_valid | (|`DATAPATH.u_weight_unit.valid))
  );

  ppmd_power_bank #(
    .NAME      ("combiner lanes"),
    .USED      ("lanes_active"),
    .REGISTERS ("u_datapath.u_combiner.lane*.u_lane.product")
  ) combiner_lanes (
    .clk    (`DATAPATH.clk),
    .enable (1'b1),
    .valid  (`DATAPATH.u_combiner.lanes_active)
  );

  // read registers of the SRAM wrappers, whose data is new in the cycle after a read
  `define READ_REGISTER(name, path) \
    logic name``_read_before = 1'b0; \
    always @(posedge `DATAPATH.clk) \
      name``_read_before <= `DATAPATH.path.read; \
    ppmd_power_bank #( \
      .NAME      (`"name read_data`"), \
      .USED      ("read one cycle before"), \
      .REGISTERS (`"u_datapath.path.read_data`") \
    ) name``_read ( \
      .clk    (`DATAPATH.clk), \
      .enable (1'b1), \
      .valid  (name``_read_before) \
    );

  `READ_REGISTER(CS0, u_count_store.CS0)
  `READ_REGISTER(CS1, u_count_store.CS1)
  `READ_REGISTER(CS2, u_count_store.CS2)
  `READ_REGISTER(CS3, u_count_store.CS3)
  `READ_REGISTER(LLR0, u_llr_buffer.LLR0)
  `READ_REGISTER(LLR1, u_llr_buffer.LLR1)
  `READ_REGISTER(POST0, u_posterior_buffer.POST0)
  `READ_REGISTER(POST1, u_posterior_buffer.POST1)
  `READ_REGISTER(MEAN0, u_estimator.MEAN0)
  `READ_REGISTER(MEAN1, u_estimator.MEAN1)
  `READ_REGISTER(LT0, u_weight_unit.LT0)
  `READ_REGISTER(LT1, u_weight_unit.LT1)

  // register block, on clk_cfg
  ppmd_power_bank #(
    .NAME      ("register block settings"),
    .ENABLE    ("commit"),
    .REGISTERS ({"u_regs.pd_req u_regs.pd_reset u_regs.clamp u_regs.cfg_hold u_regs.cfg_k u_regs.cfg_f ",
                 "u_regs.cfg_shift u_regs.cfg_s_init u_regs.cfg_b_init u_regs.irq_enable"})
  ) settings (
    .clk    (bench.dut.u_regs.clk),
    .enable (bench.dut.u_regs.commit),
    .valid  (1'b0)
  );

  ppmd_power_bank #(
    .NAME      ("register block access capture"),
    .ENABLE    ("idle"),
    .REGISTERS ("u_regs.write u_regs.address u_regs.write_data u_regs.write_strobe")
  ) access_capture (
    .clk    (bench.dut.u_regs.clk),
    .enable (bench.dut.u_regs.idle),
    .valid  (1'b0)
  );

  // every clock gate of the design
  bind ppmd_clock_gate ppmd_power_gate_probe power_gate_probe (
    .clk    (clk),
    .enable (enable)
  );

endmodule

// edges of a bank's clock in the window, and the edges at which each word loads
module ppmd_power_bank #(
  parameter string NAME      = "",
  parameter string ENABLE    = "every cycle",
  parameter string USED      = "",
  parameter string REGISTERS = "",
  parameter int    WORDS     = 1
) (
  input logic             clk,
  input logic [WORDS-1:0] enable,
  input logic             valid
);
  longint           edges = 0;
  longint           used = 0;
  longint           loads [WORDS];

  initial
    foreach (loads[w])
      loads[w] = 0;

  always @(posedge clk)
    if (ppmd_power_tb.in_window()) begin
      edges++;
      for (int w = 0; w < WORDS; w++)
        if (enable[w] === 1'b1)
          loads[w]++;
      if (valid === 1'b1)
        used++;
    end

  final begin
    real total, least, most, share;
    if (ppmd_power_tb.window_given) begin
      total = 0.0;
      least = 1.0;
      most = 0.0;
      foreach (loads[w]) begin
        share = (edges > 0) ? real'(loads[w]) / real'(edges) : 0.0;
        total += share;
        least = (share < least) ? share : least;
        most = (share > most) ? share : most;
      end
      $display("BANK\t%s\t%s\t%s\t%s\t%0d\t%0d\t%0.6f\t%0.6f\t%0.6f\t%0.6f", NAME, ENABLE, USED, REGISTERS, WORDS, edges,
               total / WORDS, least, most, (edges > 0) ? real'(used) / real'(edges) : 0.0);
    end
  end
endmodule

// bound into each clock gate: clock edges in the window with the enable high
module ppmd_power_gate_probe (
  input logic clk,
  input logic enable
);
  longint edges = 0;
  longint open = 0;
  string  path;

  initial
    path = $sformatf("%m");

  always @(posedge clk)
    if (ppmd_power_tb.in_window()) begin
      edges++;
      if (enable === 1'b1)
        open++;
    end

  final
    if (ppmd_power_tb.window_given)
      $display("GATE\t%s\t%0d\t%0d\t%0.6f", path, edges, open, (edges > 0) ? real'(open) / real'(edges) : 0.0);
endmodule
