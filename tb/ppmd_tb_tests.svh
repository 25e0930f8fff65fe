// common opening: out of reset, powered and stopped with INIT_DONE
task automatic bring_up(input bit load_table = 1);
  reg_expect(ID, id_value());
  reg_expect(POWER, 32'h6, 32'h7);
  power_up(load_table);
endtask

task automatic write_estimator(input int k, input int f);
  reg_write(ESTIMATOR, 32'(k) | (32'(f) << 8));
endtask

// hold the decoder until the estimator has finished, so that a setting written now meets no pass start
task automatic estimator_quiet();
  post_hold = 1;
  wait (post_valid !== 1'b1);
  while (passes.size() > 0 || cycle <= estimator_free_latest)
    @(posedge clk_core);
endtask

task automatic finish_traffic();
  source_budget = 0;
  llr_hold = 0;
  post_hold = 0;
  drain();
endtask

// peak workload: full rate, D = 8, posterior bursts that the estimator drains, moving spot
task automatic test_workload();
  real per_symbol, rate;
  int symbols;
  bring_up();
  reg_write(IRQ_ENABLE, 32'hF);
  write_estimator(3, 1);
  scene_spot(3.5, 3.5, 1.2, 0.9, 0.05);
  post_mode = POST_SHARP;
  decoder_latency = 40;
  llr_write_start();
  enable_datapath();
  symbols = 2600;
  source_budget = symbols;
  wait (symbols_accepted > 0);
  core_cycles(2);
  expect_cnt_ready = 1;
  weight_latency_check = 1;
  first_slot0 = -1;
  rate_symbols = 0;
  fork
    begin
      // the decoder returns posteriors in bursts after holding them
      while (source_budget > 0) begin
        core_cycles(4500 + random_below(2500));
        post_hold = 1;
        core_cycles(800 + random_below(1200));
        post_hold = 0;
      end
      post_hold = 0;
    end
    begin
      // the spot wanders across the array
      while (source_budget > 0) begin
        core_cycles(4000);
        scene_spot(2.0 + real'(random_below(40)) / 10.0, 2.0 + real'(random_below(40)) / 10.0,
                   0.8 + real'(random_below(10)) / 10.0, 0.7 + real'(random_below(6)) / 10.0, 0.05);
      end
    end
  join
  wait (source_budget == 0 && !source_busy);
  per_symbol = real'(last_slot0 - first_slot0) / real'(rate_symbols - 1);
  rate = 1000.0 / (per_symbol * period_ns);
  expect_cnt_ready = 0;
  drain();
  weight_latency_check = 0;
  llr_write_report();
  check_counters();
  check_owed();
  check_weights();
  check_irq();
  stop_datapath();
  check_irq();
  $display("FIGURE symbol_rate_msps %0.4f", rate);
  $display("FIGURE llr_latency_cycles %0d", egress_latency_max);
  $display("FIGURE weight_latency_cycles %0d", weight_latency_max);
  note($sformatf("%0.3f cycles a symbol over %0d symbols, %0d egress and %0d weight latencies measured",
                 per_symbol, rate_symbols, egress_latency_count, weight_latency_count));
  if (per_symbol > 16.0)
    fail($sformatf("sustained %0.3f cycles a symbol, full rate is 16", per_symbol));
  if (egress_latency_count == 0 || weight_latency_count < 5)
    fail("too few latency measurements");
  if (batches_expected < 20)
    fail($sformatf("only %0d batches completed", batches_expected));
endtask

// decoder stalls: 300 symbols without a fall of cnt_ready, then more than 512
task automatic test_stalls();
  longint release_at, emptied_at;
  int backlog;
  logic [31:0] data;
  bring_up();
  reg_write(IRQ_ENABLE, 32'hF);
  scene_spot(4.0, 3.0, 1.0, 0.8, 0.08);
  decoder_latency = 4;
  llr_write_start();
  enable_datapath();
  source_budget = -1;
  send_symbols(-1, 0);
  wait (symbols_accepted > 0);
  core_cycles(2);
  expect_cnt_ready = 1;
  core_cycles(100 * 16);

  // 300-symbol stall of the whole decoder
  llr_hold = 1;
  post_hold = 1;
  core_cycles(300 * 16);
  if (in_flight.size() < 295)
    fail($sformatf("only %0d symbols held during the stall", in_flight.size()));
  backlog = in_flight.size();
  llr_hold = 0;
  post_hold = 0;
  release_at = cycle;
  wait (in_flight.size() <= 1);
  emptied_at = cycle;
  note($sformatf("LLR buffer of %0d symbols emptied %0d cycles after the decoder resumed", backlog, emptied_at - release_at));

  // a symbol leaves about every four cycles at full input rate, so the backlog falls by 3/16 of a symbol a cycle
  if (emptied_at - release_at > backlog * 16 / 3 + 64)
    fail($sformatf("LLR buffer drained in %0d cycles, expected at most %0d", emptied_at - release_at, backlog * 16 / 3 + 64));
  core_cycles(100 * 16);
  if (irq_expected & IRQ_LLR_FULL)
    fail("bench: LLR_FULL expected after 300 symbols");
  check_irq();

  // stall beyond the buffer
  expect_cnt_ready = 0;
  in_flight_max = 0;
  llr_hold = 1;
  post_hold = 1;
  core_cycles(600 * 16);
  if (in_flight_max != 512)
    fail($sformatf("LLR buffer held %0d symbols at most, expected 512", in_flight_max));
  if (cnt_ready !== 1'b0)
    fail("cnt_ready high with the LLR buffer full");
  irq_expected |= IRQ_LLR_FULL;
  reg_read(OWED, data);
  if (data[25:16] != 512)
    fail($sformatf("OWED shows %0d symbols in the LLR buffer, expected 512", data[25:16]));
  llr_hold = 0;
  post_hold = 0;
  core_cycles(200 * 16);
  finish_traffic();
  llr_write_report();
  check_counters();
  check_owed();
  check_weights();
  check_irq();
  stop_datapath();
endtask

// late posteriors: a posterior stall longer than 64 x D symbols, then the decoder catches up
task automatic test_overrun();
  int symbols, expected;
  bring_up();
  reg_write(IRQ_ENABLE, 32'h2);
  write_estimator(2, 0);
  scene_spot(3.0, 4.0, 1.5, 0.8, 0.06);
  decoder_latency = 8;
  enable_datapath();

  // the decoder takes LLRs but returns no posterior for 600 symbols
  post_hold = 1;
  symbols = 600;
  send_symbols(symbols);
  reg_write(HOLD, 32'd16, SLVERR);
  reg_expect(HOLD, 32'd8);
  core_cycles(100);
  expected = 0;
  for (int h = 0; h * 8 < symbols; h++)
    if ((h + 64) * 8 < symbols)
      expected++;
  post_gap_percent = 35;
  post_hold = 0;
  drain();
  post_gap_percent = 0;
  if (overrun_expected != expected)
    fail($sformatf("bench counted %0d overruns, expected %0d", overrun_expected, expected));
  check_counters();
  check_irq();
  reg_write(IRQ_STATUS, 32'h2);
  check_irq();

  // normal traffic afterwards: batches over the kept posteriors only
  send_symbols(400);
  finish_traffic();
  check_counters();
  check_weights();

  // a second stall with the count stream running while the decoder catches up
  post_hold = 1;
  decoder_latency = 4;
  send_symbols(560);
  post_hold = 0;
  send_symbols(300);
  finish_traffic();
  check_counters();
  check_weights();
  check_owed();
  stop_datapath();
  check_isolated_reads();
endtask

// means at their edges: spot and dark pixels, zero means, saturation, K = 8, F at both ends
task automatic test_means();
  bring_up();

  // a spot pixel on a background of one photon a slot
  write_estimator(1, 1);
  scene_fixed(1, 1);
  fixed_pulse[27] = 3;
  fixed_other[27] = 0;
  post_mode = POST_SUM_256;
  enable_datapath();
  send_symbols(640);
  finish_traffic();
  check_weights();
  for (int p = 0; p < pixels; p++)
    if (p != 27 && sets[sets.size() - 1].weights[p] != 0)
      fail($sformatf("model: dark pixel %0d settles at weight %0d", p, sets[sets.size() - 1].weights[p]));
  if (sets[sets.size() - 1].weights[27] < 200)
    fail($sformatf("model: spot pixel weight only %0d", sets[sets.size() - 1].weights[27]));
  stop_datapath();

  // b = 0 (one photon in a whole batch, in the pulse slot), s = 0 (flat background), both zero (no photons)
  write_estimator(3, 0);
  scene_fixed(1, 1);
  fixed_pulse[5] = 1;
  fixed_other[5] = 0;
  fixed_period[5] = 64;
  fixed_pulse[6] = 0;
  fixed_other[6] = 0;
  fixed_pulse[27] = 3;
  fixed_other[27] = 0;
  post_mode = POST_ONLY_PULSE;
  source_started = 0;
  enable_datapath();
  send_symbols(256);
  finish_traffic();
  check_weights();
  if (model.b[5] != 0 || sets[sets.size() - 1].weights[5] != 255)
    fail($sformatf("model: pixel 5 has b = %0d and weight %0d, expected 0 and 255", model.b[5], sets[sets.size() - 1].weights[5]));
  if (model.s[10] != 0 || model.s[6] != 0 || model.b[6] != 0)
    fail("model: s = 0 and b = 0 cases not reached");
  stop_datapath();

  // every posterior 255 and every count 3 over a batch of 256 held symbols: E saturates
  write_estimator(8, 0);
  scene_fixed(3, 3);
  post_mode = POST_ALL_255;
  enable_datapath();
  send_symbols(256 * 8 + 16);
  finish_traffic();
  if (batches_expected < 3)
    fail("the K = 8 batch did not complete");
  check_weights();
  check_counters();
  stop_datapath();

  // slowest forgetting on a random scene, then F = 0
  write_estimator(0, 15);
  scene_spot(3.5, 3.5, 1.0, 0.8, 0.1);
  post_mode = POST_SHARP;
  enable_datapath();
  send_symbols(160);
  finish_traffic();
  check_weights();
  stop_datapath();
  write_estimator(0, 0);
  enable_datapath();
  send_symbols(160);
  finish_traffic();
  check_weights();
  check_counters();
  stop_datapath();
endtask

// settings written in the middle of symbols and batches, frame errors, HOLD limits
task automatic test_registers();
  bring_up();
  reg_write(IRQ_ENABLE, 32'(IRQ_FRAME_ERROR));
  write_estimator(4, 2);
  scene_spot(3.5, 3.5, 1.0, 0.8, 0.1);
  enable_datapath();
  reg_expect(STATUS, 0, FRAME_ERROR);

  // LLR_SCALE at random points of the symbols while the stream runs
  source_budget = 500;
  fork
    while (source_budget > 0) begin
      core_cycles(20 + random_below(70));
      reg_write(LLR_SCALE, 32'(2 + random_below(6)));
    end
    begin
      // ESTIMATOR in the middle of batches, the decoder held for the write only
      for (int i = 0; i < 4; i++) begin
        core_cycles(1500 + random_below(800));
        estimator_quiet();
        note($sformatf("ESTIMATOR written with %0d passes of the batch done", model.batch_count));
        write_estimator(3 + (i % 2), 1 + i);
        post_hold = 0;
      end
    end
    begin
      // cnt_last on slot 7 as well as on slot 15
      wait (source_budget < 250);
      source_error_last = 16'h8080;
      source_frame_error = 1;
    end
  join
  wait (source_budget == 0 && !source_busy);
  finish_traffic();
  check_weights();
  check_irq();
  reg_write(LLR_SCALE, 32'h5);
  frame_error_interrupt();

  // K above 8 is refused
  reg_write(ESTIMATOR, 32'h0009, SLVERR);
  reg_expect(ESTIMATOR, estimator_value);
  reg_write(ESTIMATOR, 32'h0308, OKAY, 4'b0001);
  reg_expect(ESTIMATOR, 32'h0008 | (estimator_value & 32'h0F00));
  write_estimator(2, 2);

  // a frame error: cnt_last on slot 7 and not on slot 15, the symbol still 16 beats long
  source_error_last = 16'h0080;
  source_frame_error = 1;
  send_symbols(8);
  finish_traffic();
  reg_expect(STATUS, FRAME_ERROR, FRAME_ERROR);

  // HOLD while enabled, out of range, and a new D from the next enable
  reg_write(HOLD, 32'd12, SLVERR);
  stop_datapath();
  reg_write(HOLD, 32'd7, SLVERR);
  reg_write(HOLD, 32'd65, SLVERR);
  reg_expect(HOLD, 32'd8);
  reg_write(HOLD, 32'd64);
  reg_write(HOLD, 32'd12);
  reg_expect(HOLD, 32'd12);
  enable_datapath();
  send_symbols(400);
  finish_traffic();
  check_weights();
  check_counters();
  stop_datapath();
  check_irq();
endtask

// IRQ_STATUS.FRAME_ERROR: enable, clear, the second kind of frame error, and a clear that meets an event
task automatic frame_error_interrupt();
  int ties;

  // The decoder holds its posteriors, so that no batch can end while IRQ_STATUS is read.
  post_hold = 1;

  // bits 3:0 cleared and FRAME_ERROR kept, then irq under each enable
  reg_write(IRQ_STATUS, 32'hF);
  check_irq();
  reg_write(IRQ_ENABLE, 32'hF);
  check_irq();
  reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
  reg_expect(IRQ_ENABLE, 32'h3F);
  check_irq();
  reg_write(IRQ_STATUS, 32'(IRQ_FRAME_ERROR));
  check_irq();
  reg_expect(STATUS, FRAME_ERROR, FRAME_ERROR);

  // slot 15 without cnt_last
  source_error_last = 16'h0000;
  source_frame_error = 1;
  send_symbols(2);
  check_irq();

  // a clear against a frame error, one cycle either side
  ties = 0;
  for (int offset = -1; offset <= 1; offset++)
    frame_error_against_clear(offset, ties);
  if (ties == 0)
    fail("bench: no frame error met an IRQ_STATUS clear in the same cycle");
  finish_traffic();
endtask

// A clear of FRAME_ERROR written while a frame error on slot 0 is taken about 'offset' cycles after the
// write's handshake. The clear acts at the first clk_core edge after the handshake, and the event one
// edge after its beat is taken, so the model is stepped over both edges.
task automatic frame_error_against_clear(input int offset, inout int ties);
  axi_result_t result;
  logic [IRQ_BITS-1:0] status;
  longint start, event_edge, clear_edge;
  reg_write(IRQ_STATUS, 32'(IRQ_FRAME_ERROR));
  source_error_last = 16'h8001;
  source_frame_error = 1;
  start = cycle;
  axi_claim();
  cfg_step();
  fork
    axi_write_at(IRQ_STATUS, 32'(IRQ_FRAME_ERROR), 4'hF, result);
    begin
      core_cycles(3 + offset);
      source_budget = 1;
    end
  join
  axi_release();
  void'(axi_outcome_ok("FRAME_ERROR clear against a frame error", result, OKAY));
  wait (source_budget == 0 && !source_busy);
  if (frame_error_taken < start) begin
    fail("bench: no frame error taken against the clear");
    return;
  end
  event_edge = frame_error_taken + 1;
  clear_edge = result.accepted + 1;
  status = '0;
  for (longint at = (event_edge < clear_edge) ? event_edge : clear_edge; at <= event_edge || at <= clear_edge; at++)
    status = irq_next(status, (at == event_edge) ? IRQ_FRAME_ERROR : '0, (at == clear_edge) ? IRQ_FRAME_ERROR : '0);
  irq_expected = (irq_expected & ~IRQ_FRAME_ERROR) | status;
  ties += (event_edge == clear_edge);
  note($sformatf("frame error event %0d cycles from an IRQ_STATUS clear: FRAME_ERROR %b", event_edge - clear_edge,
                 |(status & IRQ_FRAME_ERROR)));
  check_irq();
endtask

// length of one datapath access in clk_core cycles, from the edge that takes it to its response
task automatic measure_access(input logic [11:0] address, input bit write, output int length);
  axi_result_t result;
  if (write)
    axi_write(address, 32'h1234, 4'hF, result);
  else
    axi_read(address, result);
  void'(axi_outcome_ok("timing access", result, OKAY));
  length = int'(result.responded - result.accepted) + 2;
endtask

// a datapath access with rst_core_n falling a given number of clk_core cycles after it is presented
int sweep_okay = 0;
int sweep_slverr = 0;

task automatic access_under_core_reset(input logic [11:0] address, input bit write, input int delay, input logic [31:0] good);
  axi_result_t result;
  string what;
  longint fell;
  what = $sformatf("%s with rst_core_n %0d cycles in", access_name(!write, address), delay);
  axi_claim();
  cfg_step();
  fork
    if (write)
      axi_write_at(address, good, 4'hF, result);
    else
      axi_read_at(address, result);
    begin
      core_cycles(delay);
      #(skew_ns);
      core_reset_low();
      fell = cycle;
      sb_datapath_reset();
      ports_close();
    end
  join
  axi_release();
  if (axi_outcome_ok(what, result, EITHER)) begin
    sweep_okay += (result.resp == 2'(OKAY));
    sweep_slverr += (result.resp == 2'(SLVERR));
    if (result.resp == 2'(OKAY) && !write && result.data !== good)
      fail($sformatf("%s answered OKAY with %h, expected %h", what, result.data, good));
    if (result.resp == 2'(SLVERR) && !write && result.data !== 0)
      fail($sformatf("%s failed with data %h", what, result.data));

    // 16 cycles cover the synchronizers and the register block's view of the datapath reset
    if (result.resp == 2'(OKAY) && result.responded > fell + 16)
      fail($sformatf("%s answered OKAY %0d cycles after rst_core_n fell", what, result.responded - fell));
  end
  wait (core_reset_history[15:0] == 16'hFFFF);
  #(skew_ns);
  rst_core_n = 1'b1;
  recover_after_core_reset();
endtask

task automatic reset_sweep(input logic [11:0] address, input bit write, input logic [31:0] good);
  int length;
  measure_access(address, write, length);
  sweep_okay = 0;
  sweep_slverr = 0;
  for (int delay = 0; delay <= length + 2; delay++)
    access_under_core_reset(address, write, delay, good);
  note($sformatf("%s takes %0d cycles; with rst_core_n in each cycle: %0d OKAY, %0d SLVERR",
                 access_name(!write, address), length, sweep_okay, sweep_slverr));
  if (sweep_slverr == 0)
    fail("no access was aborted by rst_core_n");
endtask

// register port and datapath accesses under isolation, resets and enable
task automatic test_axi();
  axi_result_t result, read_result;
  logic [31:0] data;

  // unmapped, read-only and isolated accesses
  reg_expect(ID, id_value());
  reg_read(12'h034, data, SLVERR);
  reg_read(12'h300, data, SLVERR);
  reg_read(12'h800, data, SLVERR);
  reg_write(12'h034, 32'hFFFF_FFFF, SLVERR);
  reg_write(12'hFFC, 32'hFFFF_FFFF, SLVERR);
  reg_write(ID, 32'h0, SLVERR);
  reg_write(STATUS, 32'hFF, SLVERR);
  reg_write(DROPS, 32'h0, SLVERR);
  reg_write(BATCHES, 32'h0, SLVERR);
  reg_write(OWED, 32'h0, SLVERR);
  reg_write(WEIGHT, 32'h0, SLVERR);
  reg_read(WEIGHT + 12'h10, data, SLVERR);
  reg_read(LOG_TABLE, data, SLVERR);
  reg_write(LOG_TABLE, 32'h1, SLVERR);

  // in reset: powered, clamped, PD_RESET still set
  reg_write(POWER, 32'h7);
  wait_status(PD_GOOD, PD_GOOD);
  reg_read(WEIGHT, data, SLVERR);
  reg_write(LOG_TABLE + 12'h8, 32'h1, SLVERR);
  reg_write(POWER, 32'h5);
  wait_status(PD_IN_RESET, 0);
  reg_read(WEIGHT, data, SLVERR);
  reg_write(POWER, 32'h1);
  sb_datapath_start();
  reg_expect(WEIGHT + 12'h4, 32'd32);

  // strobes and read-back of the tables and a setting
  reg_write(LOG_TABLE + 12'h10, 32'h0000_ABCD);
  reg_write(LOG_TABLE + 12'h10, 32'h0000_1299, OKAY, 4'b0001);
  reg_expect(LOG_TABLE + 12'h10, 32'h0000_AB99);
  reg_write(LOG_TABLE + 12'h10, 32'hFFFF_3400, OKAY, 4'b1110);
  reg_expect(LOG_TABLE + 12'h10, 32'h0000_3499);
  reg_write(INIT_MEANS, 32'h1122_3344, OKAY, 4'b0101);
  reg_expect(INIT_MEANS, 32'h0422_1044);
  reg_write(INIT_MEANS, 32'h0400_1000);

  // awvalid alone is not taken
  axi_claim();
  cfg_step();
  axi_awaddr = IRQ_ENABLE;
  axi_awvalid = 1'b1;
  repeat (6) begin
    @(posedge clk_cfg);
    if (axi_awready === 1'b1 || axi_wready === 1'b1)
      fail("write address taken without write data");
  end
  #(skew_ns);
  axi_write_at(IRQ_ENABLE, 32'h5, 4'hF, result);
  axi_release();
  void'(axi_outcome_ok("write after a lone address", result, OKAY));
  reg_expect(IRQ_ENABLE, 32'h5);

  // a write and a read presented together: the write first
  axi_claim();
  cfg_step();
  axi_call(REQUEST_BOTH, 1, LLR_SCALE, 32'h6, 4'hF, -2, result);
  read_result = axi_read_answer;
  axi_release();
  void'(axi_outcome_ok("write presented with a read", result, OKAY));
  void'(axi_outcome_ok("read presented with a write", read_result, OKAY));
  if (read_result.accepted <= result.accepted || read_result.data !== 32'h6)
    fail($sformatf("read presented with a write was taken at %0d (write at %0d) and read %h",
                   read_result.accepted, result.accepted, read_result.data));
  reg_write(LLR_SCALE, 32'h5);

  // responses taken late
  axi_ready_delay_max = 3;
  for (int i = 0; i < 8; i++) begin
    reg_expect(LOG_TABLE + 12'h10, 32'h3499);
    reg_expect(ID, id_value());
    reg_write(IRQ_ENABLE, 32'(i));
  end
  axi_ready_delay_max = 0;
  load_log_table(1);
  wait_status(INIT_DONE | STOPPED, INIT_DONE | STOPPED);

  // datapath reset in each cycle of a WEIGHT read, a LOG_TABLE read and a LOG_TABLE write
  reset_sweep(WEIGHT + 12'h20, 0, 32'd32);
  reset_sweep(LOG_TABLE + 12'h40, 0, {16'h0, log_table[16]});
  reset_sweep(LOG_TABLE + 12'h40, 1, {16'h0, log_table[16]});
  load_log_table(1);

  // tables are the weight unit's while enabled or stopping; WEIGHT stays readable
  write_estimator(0, 1);
  scene_spot(3.5, 3.5, 1.0, 0.8, 0.1);
  enable_datapath();
  reg_write(LOG_TABLE + 12'h40, 32'h0, SLVERR);
  reg_read(LOG_TABLE + 12'h40, data, SLVERR);
  send_symbols(200, 0);
  core_cycles(1000);
  reg_read(WEIGHT + 12'h1C, data);
  reg_write(LOG_TABLE + 12'h44, 32'h0, SLVERR);
  llr_hold = 1;
  core_cycles(300);
  source_budget = 0;
  wait (!source_busy);
  stop_datapath(0);
  reg_write(LOG_TABLE + 12'h48, 32'h0, SLVERR);
  reg_read(LOG_TABLE + 12'h48, data, SLVERR);
  llr_hold = 0;
  finish_traffic();
  wait_status(STOPPED, STOPPED);
  reg_expect(LOG_TABLE + 12'h40, {16'h0, log_table[16]});
  reg_expect(LOG_TABLE + 12'h44, {16'h0, log_table[17]});
  check_weights();

  // access in the first cycle after the clamps or the datapath reset are set
  reg_write(POWER, 32'h5);
  ports_close();
  axi_claim();
  cfg_step();
  axi_read_at(WEIGHT, result);
  axi_release();
  void'(axi_outcome_ok("WEIGHT read right after CLAMP", result, SLVERR));
  axi_claim();
  cfg_step();
  axi_read_at(LOG_TABLE, result);
  axi_release();
  void'(axi_outcome_ok("LOG_TABLE read right after CLAMP", result, SLVERR));
  reg_write(POWER, 32'h7);
  sb_datapath_reset();
  axi_claim();
  cfg_step();
  axi_write_at(LOG_TABLE, 32'h5, 4'hF, result);
  axi_release();
  void'(axi_outcome_ok("LOG_TABLE write right after PD_RESET", result, SLVERR));
  reg_write(POWER, 32'h5);
  wait_status(PD_IN_RESET, 0);
  reg_write(POWER, 32'h1);
  sb_datapath_start();
  ports_idle = 0;
  wait_status(INIT_DONE | STOPPED, INIT_DONE | STOPPED);
  check_weights();
endtask

// power-up and power-down with every refused POWER write
task automatic test_power();
  logic [31:0] data;
  axi_result_t result;
  longint released;
  int refusals;
  reg_expect(POWER, 32'h6);
  reg_expect(STATUS, PD_IN_RESET, 32'h3F);
  if (pwr_pd_req !== 1'b0)
    fail("pwr_pd_req high after reset");

  // from reset: two bits at once, PD_RESET or CLAMP first, enable
  reg_write(POWER, 32'h1, SLVERR);
  reg_write(POWER, 32'h5, SLVERR);
  reg_write(POWER, 32'h4, SLVERR);
  reg_write(POWER, 32'h2, SLVERR);
  reg_write(POWER, 32'h6);
  reg_write(CTRL, 32'h1, SLVERR);
  reg_expect(POWER, 32'h6);

  // step 1 and 2, with PD_RESET refused before PD_GOOD
  board_rise_cycles = 120;
  reg_write(POWER, 32'h7);
  if (pwr_pd_req !== 1'b1)
    fail("pwr_pd_req low after PD_REQ was set");
  reg_write(POWER, 32'h5, SLVERR);
  reg_write(POWER, 32'h3, SLVERR);
  wait_status(PD_GOOD, PD_GOOD);
  reg_expect(STATUS, PD_GOOD | PD_IN_RESET, 32'h3F);

  // CLAMP refused while PD_RESET is set
  reg_write(POWER, 32'h3, SLVERR);

  // a supply fault: PD_RESET refused without PD_GOOD
  board_fault = 1;
  wait_status(PD_GOOD, 0);
  reg_write(POWER, 32'h5, SLVERR);
  board_fault = 0;
  wait_status(PD_GOOD, PD_GOOD);

  // PD_IN_RESET held by rst_core_n: CLAMP stays refused after PD_RESET is cleared
  core_step();
  core_reset_low();
  core_cycles(4);
  reg_write(POWER, 32'h5);
  core_cycles(8);
  reg_expect(STATUS, PD_GOOD | PD_IN_RESET, PD_GOOD | PD_IN_RESET);
  reg_write(POWER, 32'h1, SLVERR);
  #(skew_ns);
  rst_core_n = 1'b1;
  wait_status(PD_IN_RESET, 0);

  // a supply fault: CLAMP refused without PD_GOOD
  board_fault = 1;
  wait_status(PD_GOOD, 0);
  reg_write(POWER, 32'h1, SLVERR);
  board_fault = 0;
  wait_status(PD_GOOD, PD_GOOD);

  // steps 3 and 4 as fast as software can, then enable while the 64-cycle initial pass still runs
  reg_write(POWER, 32'h7);
  core_cycles(40);
  reg_write(POWER, 32'h5);
  released = cycle;
  refusals = 0;
  do begin
    axi_write(POWER, 32'h1, 4'hF, result);
    void'(axi_outcome_ok("CLAMP release", result, EITHER));
    refusals += (result.resp == 2'(SLVERR));
  end while (result.resp != 2'(OKAY) && refusals < 20);
  sb_datapath_start();
  axi_write(CTRL, 32'h1, 4'hF, result);
  note($sformatf("clamps off %0d cycles after PD_RESET was cleared (%0d refusals), enable answered at %0d",
                 result.accepted - released, refusals, result.responded - released));
  if (result.responded - released < 64)
    void'(axi_outcome_ok("enable before INIT_DONE", result, SLVERR));
  else
    fail("the bench could not write ENABLE before the initial pass ended");
  check_irq_in_pass();

  // the table loaded, enable, and traffic with a frame error
  load_log_table();
  wait_status(INIT_DONE | STOPPED, INIT_DONE | STOPPED);

  // INIT_DONE set by the initial pass, and irq under each enable
  check_irq();
  reg_write(IRQ_ENABLE, 32'h1F);
  check_irq();
  reg_write(IRQ_ENABLE, 32'hFFFF_FFFF);
  reg_expect(IRQ_ENABLE, 32'h3F);
  check_irq();
  reg_write(IRQ_ENABLE, 32'(IRQ_INIT_DONE));
  check_irq();
  reg_write(POWER, 32'h3, SLVERR);
  reg_write(POWER, 32'h0, SLVERR);
  scene_spot(3.5, 3.5, 1.0, 0.8, 0.1);
  write_estimator(1, 1);
  reg_write(IRQ_ENABLE, 32'hF);
  enable_datapath();
  reg_write(POWER, 32'h5, SLVERR);
  source_frame_error = 1;
  send_symbols(300);
  finish_traffic();
  check_counters();
  reg_read(BATCHES, data);
  if (data == 0)
    fail("no batch before the power-down");

  // power-down: CLAMP refused while stopping, PD_REQ and PD_RESET out of order
  llr_hold = 1;
  send_symbols(40);
  core_cycles(100);
  stop_datapath(0);
  reg_write(POWER, 32'h5, SLVERR);
  llr_hold = 0;
  finish_traffic();
  wait_status(STOPPED, STOPPED);
  irq_expected |= IRQ_STOPPED;
  check_irq();
  reg_write(POWER, 32'h5);
  ports_close();

  // isolated but not in reset: datapath registers read 0 and an interrupt clear does nothing
  reg_expect(BATCHES, 0);
  reg_expect(IRQ_STATUS, 0);
  reg_expect(STATUS, PD_GOOD, 32'h3F);
  reg_write(IRQ_STATUS, 32'h3F);
  reg_write(POWER, 32'h1);
  ports_idle = 0;
  reg_expect(BATCHES, 32'(batches_expected), 32'hFFFF);
  check_irq();

  // INIT_DONE cleared alone, then set again by rst_core_n's initial passes
  reg_write(IRQ_STATUS, 32'(IRQ_INIT_DONE));
  check_irq();
  init_done_interrupt();
  reg_write(POWER, 32'h5);
  ports_close();

  reg_write(POWER, 32'h4, SLVERR);
  reg_write(POWER, 32'h7);
  sb_datapath_reset();
  reg_write(POWER, 32'h3, SLVERR);
  reg_write(POWER, 32'h5, OKAY);
  reg_write(POWER, 32'h7);

  // counters cleared by the datapath reset
  reg_expect(DROPS, 0);
  reg_expect(BATCHES, 0);
  reg_expect(IRQ_STATUS, 0);
  reg_expect(OWED, 0);
  reg_expect(STATUS, PD_GOOD | PD_IN_RESET, 32'h3F);
  reg_write(POWER, 32'h6);
  wait_status(PD_GOOD, 0);
  if (pwr_pd_req !== 1'b0)
    fail("pwr_pd_req high after PD_REQ was cleared");
  reg_expect(STATUS, PD_IN_RESET, 32'h3F);
  core_cycles(200);

  // power-up again with other initial means; INIT_DONE is set once more and no traffic sets it
  board_rise_cycles = 40;
  reg_write(INIT_MEANS, 32'h0200_2000);
  power_up(1, 0, 1);
  reg_expect(DROPS, 0);
  reg_expect(BATCHES, 0);
  check_irq();
  reg_write(IRQ_STATUS, 32'(IRQ_INIT_DONE));
  check_irq();
  reg_expect(WEIGHT + 12'h24, 32'd32);
  write_estimator(0, 15);
  enable_datapath();
  send_symbols(100);
  finish_traffic();
  check_weights();
  check_counters();
  stop_datapath();
  check_irq();
  power_down();
endtask

// rst_core_n held for 16 cycles from just after a clk_cfg edge and raised 'phase' cycles later than that;
// 'raised' is the edge after which the port is high
task automatic core_reset_pulse(input int phase, output longint raised);
  cfg_step();
  core_reset_low();
  sb_datapath_reset();
  ports_close();
  core_cycles(16 + phase);
  #(skew_ns);
  rst_core_n = 1'b1;
  raised = cycle;
endtask

// IRQ_STATUS.INIT_DONE after rst_core_n with the clamps off. A read returns the state before the edge of
// its handshake, and STATUS reads follow each other every 8 cycles. Eight resets, raised in both phases
// of clk_cfg and read from four starting points, time the rise of STATUS.INIT_DONE to the cycle. A clear
// of INIT_DONE acts at the first clk_core edge after its handshake and is then placed in each cycle from
// two before the rise to two after it.
task automatic init_done_interrupt();
  axi_result_t result;
  logic [IRQ_BITS-1:0] status;
  longint raised, earliest, latest, rise, clear_edge;
  int lag, phase;
  bit [4:0] offsets;

  reg_write(IRQ_ENABLE, 32'(IRQ_INIT_DONE));
  earliest = 0;
  latest = longint'(1) << 40;
  for (int trial = 0; trial < 8; trial++) begin
    core_reset_pulse(trial % 2, raised);
    check_irq_in_pass();
    repeat (trial / 2)
      cfg_step();
    forever begin
      axi_read(STATUS, result);
      if (!axi_outcome_ok("STATUS read after rst_core_n", result, OKAY))
        break;
      if (result.data & INIT_DONE) begin
        if (result.accepted - 1 - raised < latest)
          latest = result.accepted - 1 - raised;
        break;
      end
      if (result.accepted - raised > earliest)
        earliest = result.accepted - raised;
      if (cycle > raised + 1000) begin
        fail("STATUS.INIT_DONE did not rise after rst_core_n");
        break;
      end
    end
    check_irq();
  end
  if (earliest != latest) begin
    fail($sformatf("bench: STATUS.INIT_DONE rose between %0d and %0d cycles after rst_core_n", earliest, latest));
    return;
  end
  lag = int'(latest);
  note($sformatf("STATUS.INIT_DONE rises %0d cycles after rst_core_n", lag));

  // the datapath reset ends at the fourth clk_core edge after the port, and the pass takes 64 cycles
  if (lag < 4 + 64)
    fail($sformatf("STATUS.INIT_DONE rose %0d cycles after rst_core_n, before the initial pass could end", lag));

  // the clear's handshake must fall on a clk_cfg edge, so the port is raised in the phase that puts it there
  offsets = '0;
  for (int offset = -2; offset <= 2; offset++) begin
    phase = (lag + offset + 1) % 2;
    core_reset_pulse(phase, raised);
    rise = raised + lag;
    axi_claim();
    while (cycle < rise + offset - 5)
      cfg_step();
    axi_write_at(IRQ_STATUS, 32'(IRQ_INIT_DONE), 4'hF, result);
    axi_release();
    if (!axi_outcome_ok("INIT_DONE clear against the rise", result, OKAY))
      continue;
    clear_edge = result.accepted + 1;
    status = '0;
    for (longint at = (rise < clear_edge) ? rise : clear_edge; at <= rise || at <= clear_edge; at++)
      status = irq_next(status, init_done_events(at > rise, at >= rise), (at == clear_edge) ? IRQ_INIT_DONE : '0);
    irq_expected = status;
    init_pending = 0;
    if (clear_edge - rise >= -2 && clear_edge - rise <= 2)
      offsets[clear_edge - rise + 2] = 1;
    note($sformatf("INIT_DONE cleared %0d cycles after its rise: IRQ_STATUS.INIT_DONE %b", clear_edge - rise, |status));
    check_irq();
  end
  if (offsets != '1)
    fail($sformatf("bench: the clears met the rise of STATUS.INIT_DONE at offsets %b of -2 to 2", offsets));
  sb_datapath_start();
endtask

// reset of one side alone, both together, at minimum length, mid-traffic, from a random start
task automatic random_inputs();
  cnt_valid = 1'($urandom);
  cnt_last = 1'($urandom);
  cnt_data = random_128();
  llr_ready = 1'($urandom);
  post_valid = 1'($urandom);
  post_data = random_128();
  axi_awvalid = 1'($urandom);
  axi_wvalid = 1'($urandom);
  axi_arvalid = 1'($urandom);
  axi_bready = 1'($urandom);
  axi_rready = 1'($urandom);
  axi_awaddr = 12'($urandom);
  axi_araddr = 12'($urandom);
  axi_wdata = $urandom;
  axi_wstrb = 4'($urandom);
endtask

task automatic expect_kept_registers(input logic [31:0] power);
  reg_expect(POWER, power, 32'h7);
  reg_expect(HOLD, hold_value);
  reg_expect(ESTIMATOR, estimator_value);
  reg_expect(LLR_SCALE, scale_value);
  reg_expect(INIT_MEANS, init_means_value);
  reg_expect(IRQ_ENABLE, irq_enable_value);
  reg_expect(CTRL, 0);
endtask

task automatic expect_reset_registers();
  reg_expect(CTRL, 0);
  reg_expect(POWER, 32'h6);
  reg_expect(HOLD, 32'd8);
  reg_expect(ESTIMATOR, 32'h0204);
  reg_expect(LLR_SCALE, 32'h5);
  reg_expect(INIT_MEANS, 32'h0400_1000);
  reg_expect(IRQ_ENABLE, 0);
  reg_expect(STATUS, 0, 32'h07);
endtask

task automatic traffic_with_reset(input bit core, input bit register_side, input int length);
  write_estimator(1, 1);
  scene_spot(3.0, 4.0, 1.0, 0.8, 0.1);
  enable_datapath();
  source_budget = -1;
  core_cycles(1500 + random_below(500));
  core_step();
  if (core)
    core_reset_low();
  if (register_side) begin
    cfg_reset_low();
    axi_idle_outputs();
    registers_reset_values(cycle, cycle + length + 8);
  end
  sb_datapath_reset();
  ports_close();
  core_cycles(length - 1);
  #(skew_ns);
  rst_core_n = 1'b1;
  rst_cfg_n = 1'b1;
endtask

task automatic test_resets();
  axi_result_t result;
  int length;
  int lost = 0;

  // random inputs while both resets are held, released at different times
  repeat (10 + random_below(10)) begin
    core_step();
    random_inputs();
  end
  #(skew_ns);
  rst_core_n = 1'b1;
  repeat (3 + random_below(5)) begin
    core_step();
    random_inputs();
  end
  axi_idle_outputs();
  cnt_valid = 1'b0;
  post_valid = 1'b0;
  core_cycles(2);
  #(skew_ns);
  rst_cfg_n = 1'b1;

  // an access in the first cycle after rst_cfg_n ends
  axi_claim();
  cfg_step();
  axi_read_at(ID, result);
  axi_release();
  if (axi_outcome_ok("ID read in the first cycle after rst_cfg_n", result, OKAY) && result.data !== id_value())
    fail($sformatf("ID reads %h right after reset", result.data));
  expect_reset_registers();
  power_up();

  // rst_core_n alone in mid-traffic, at minimum length, with a count beat waiting at the release
  note("rst_core_n alone in mid-traffic");
  reg_write(IRQ_ENABLE, 32'h3);
  reg_write(HOLD, 32'd10);
  source_frame_error = 1;
  traffic_with_reset(1, 0, 16);

  // the beat waiting at the release is a frame error, cnt_last on slot 0
  source_error_last = 16'h8001;
  source_frame_error = 1;
  source_budget = 1;
  axi_claim();
  cfg_step();
  axi_read_at(WEIGHT, result);
  axi_release();
  if (axi_outcome_ok("WEIGHT read in the first cycle after rst_core_n", result, EITHER) && result.resp == 2'(OKAY) &&
      result.data !== 32'd32)
    fail($sformatf("WEIGHT reads %h right after rst_core_n", result.data));
  reg_write(CTRL, 32'h1, SLVERR);
  if (pwr_pd_req !== 1'b1)
    fail("pwr_pd_req lost in rst_core_n");
  recover_after_core_reset();
  expect_kept_registers(32'h1);
  reg_expect(DROPS, 0);
  reg_expect(BATCHES, 0);
  reg_expect(IRQ_STATUS, 32'(IRQ_INIT_DONE));
  reg_expect(OWED, 0);
  reg_expect(WEIGHT + 12'h3C, 32'd32);
  enable_datapath();
  send_symbols(200);
  finish_traffic();
  check_weights();
  check_counters();
  stop_datapath();
  check_irq();

  // rst_cfg_n alone in mid-traffic, with an access lost in it
  note("rst_cfg_n alone in mid-traffic");
  traffic_with_reset(0, 1, 16);
  source_budget = 0;
  axi_claim();
  cfg_step();
  axi_read_at(POWER, result);
  axi_release();
  if (axi_outcome_ok("POWER read in the first cycle after rst_cfg_n", result, OKAY) && result.data !== 32'h6)
    fail($sformatf("POWER reads %h right after rst_cfg_n", result.data));
  expect_reset_registers();
  wait_status(PD_GOOD, 0);
  power_up();
  enable_datapath();
  send_symbols(100);
  finish_traffic();
  stop_datapath();

  // both resets together at minimum length
  note("both resets together at minimum length");
  traffic_with_reset(1, 1, 16);
  source_budget = 0;
  expect_reset_registers();
  power_up(0);
  load_log_table();
  enable_datapath();
  send_symbols(100);
  finish_traffic();
  check_weights();
  stop_datapath();

  // rst_cfg_n in each cycle of a LOG_TABLE write, and with rst_core_n, each at minimum length
  note("rst_cfg_n in each cycle of a LOG_TABLE write");
  measure_access(LOG_TABLE + 12'h80, 1, length);
  for (int delay = 0; delay <= length + 2; delay++)
    for (int both = 0; both < 2; both++) begin
      axi_claim();
      cfg_step();
      fork
        axi_write_at(LOG_TABLE + 12'h80, 32'h77, 4'hF, result);
        begin
          core_cycles(delay);
          #(skew_ns);
          cfg_reset_low();
          if (both)
            core_reset_low();
          registers_reset_values(cycle, cycle + 24);
          sb_datapath_reset();
          ports_close();
        end
      join
      axi_idle_outputs();
      axi_release();
      lost += (result.status == AXI_LOST);
      if (result.status == AXI_HUNG)
        fail("LOG_TABLE write hangs in rst_cfg_n");
      if (result.status == AXI_DONE && result.resp !== 2'(OKAY) && result.resp !== 2'(SLVERR))
        fail("LOG_TABLE write answered neither OKAY nor SLVERR");
      wait (cfg_reset_history[7:0] == 8'hFF);
      #(skew_ns);
      rst_core_n = 1'b1;
      rst_cfg_n = 1'b1;
      axi_claim();
      cfg_step();
      axi_write_at(IRQ_ENABLE, 32'h1, 4'hF, result);
      axi_release();
      void'(axi_outcome_ok("write in the first cycle after rst_cfg_n", result, OKAY));
      reg_expect(IRQ_ENABLE, 32'h1);
      reg_expect(POWER, 32'h6);
      power_up(0);
    end
  note($sformatf("LOG_TABLE write of %0d cycles with rst_cfg_n in each: %0d of %0d lost", length, lost, 2 * (length + 3)));
  if (lost == 0)
    fail("no access was lost in rst_cfg_n");
  load_log_table();
  write_estimator(1, 2);
  enable_datapath();
  send_symbols(120);
  finish_traffic();
  check_weights();
  stop_datapath();
endtask

// stop with posteriors owed and LLRs held, numbering after the next enable, FLUSH
task automatic test_stop();
  logic [31:0] data;
  bring_up();
  reg_write(IRQ_ENABLE, 32'h4);
  write_estimator(1, 1);
  scene_spot(3.5, 3.5, 1.0, 0.8, 0.1);
  reg_write(CTRL, 32'h2, OKAY);
  enable_datapath();
  reg_write(CTRL, 32'h3, SLVERR);
  reg_expect(STATUS, RUNNING, RUNNING | STOPPED);

  // decoder stalled at the stop: LLRs buffered and posteriors owed
  send_symbols(120);
  llr_hold = 1;
  post_hold = 1;
  send_symbols(30);
  source_budget = 1;
  source_pause = 0;
  wait (source_busy && source_slot >= 5);
  stop_datapath(0);
  source_budget = 0;
  repeat (20) begin
    core_cycles(40);
    reg_read(STATUS, data);
    if (data[1])
      fail("STOPPED with LLRs and posteriors outstanding");
  end
  if (in_flight.size() < 30)
    fail($sformatf("only %0d symbols held at the stop", in_flight.size()));
  check_owed();
  llr_hold = 0;
  post_hold = 0;
  fork
    drain();
    begin
      wait_status(STOPPED, STOPPED, 20000, "after the drain");
      if (in_flight.size() != 0 || post_items.size() != 0 || post_valid === 1'b1)
        fail($sformatf("STOPPED with %0d symbols and %0d posteriors outstanding", in_flight.size(), post_items.size()));
      if (cycle < last_held_accepted + 64)
        fail($sformatf("STOPPED %0d cycles after the last held posterior, before its pass could end", cycle - last_held_accepted));
    end
  join
  reg_expect(STATUS, STOPPED, RUNNING | STOPPED);
  irq_expected |= IRQ_STOPPED;
  check_irq();
  reg_write(IRQ_STATUS, 32'h4);
  check_irq();
  check_counters();
  check_owed();

  // the next enable numbers both sides from 0; a new D
  reg_write(HOLD, 32'd9);
  enable_datapath();
  send_symbols(300);
  finish_traffic();
  check_weights();
  check_counters();

  // a decoder that the system has reset: FLUSH ends the stop
  post_hold = 1;
  send_symbols(40);
  wait (post_items.size() >= 40);
  llr_hold = 1;
  send_symbols(20);
  core_cycles(400);
  stop_datapath(0);
  core_cycles(200);
  reg_expect(STATUS, 0, STOPPED);
  llr_exempt_until = cycle + 100000;
  reg_write(CTRL, 32'h2);
  in_flight.delete();
  post_items.delete();
  llr_exempt_until = cycle + 4;
  decoder_on = 0;
  post_hold = 0;
  llr_hold = 0;
  wait_status(STOPPED, STOPPED, 200, "after FLUSH");
  irq_expected |= IRQ_STOPPED;
  core_cycles(50);
  if (llr_valid !== 1'b0)
    fail("LLR beat offered after FLUSH");
  reg_expect(OWED, 0, 32'h03FF_FFFF);
  decoder_on = 1;
  enable_datapath();
  send_symbols(200);
  finish_traffic();
  check_weights();
  check_counters();
  stop_datapath();
endtask

// a swap that waits while the count stream stalls in the middle of a symbol and new sets are written
task automatic test_swap();
  bring_up();
  write_estimator(0, 0);
  scene_spot(3.5, 3.5, 1.2, 0.8, 0.08);
  decoder_latency = 4;
  enable_datapath();
  send_symbols(200);
  for (int round = 0; round < 8; round++) begin
    // posteriors owed for several held symbols, then the stream stops mid-symbol while they return
    post_hold = 1;
    send_symbols(24 + 8 * random_below(5), 0);
    wait (source_budget == 0);
    source_hold_slot = 1 + random_below(15);
    source_budget = 1;
    wait (source_slot == source_hold_slot && !cnt_valid);
    core_cycles(random_below(30));
    post_hold = 0;
    core_cycles(300 + random_below(700));
    source_hold_slot = -1;
    send_symbols(40);
  end
  finish_traffic();
  check_weights();
  check_counters();
  stop_datapath();
  long_batch_count();
endtask

// held symbols that take the batch count to a target, at full rate
task automatic batches_to(input int target);
  longint first_held, symbols;
  while (batches_expected < target) begin
    first_held = (sym_index + hold_d - 1) / hold_d * hold_d;
    symbols = first_held - sym_index + longint'(target - batches_expected - 1) * hold_d + 1;
    send_symbols(int'(symbols));
    finish_traffic();
    check_counters();
  end
  if (batches_expected != target)
    fail($sformatf("bench: %0d batches, target %0d", batches_expected, target));
endtask

// K = 0 completes a batch with every held symbol, so about 33,000 symbols take BATCHES across 4,096.
// Its saturation at 65535 would take 16 times as long and is not reached.
task automatic long_batch_count();
  raise_watchdog(cycle + 700000);
  write_estimator(0, 3);
  scene_spot(3.0, 3.5, 1.1, 0.8, 0.08);
  decoder_latency = 4;
  enable_datapath();
  batches_to(4095);
  batches_to(4096);
  batches_to(4100);
  check_weights();
  check_irq();
  stop_datapath();
endtask

// passes whose count-store entry is overwritten while they read it; at D = 16 a held symbol arrives
// every 256 cycles, so each trial's outcome is read from DROPS before the next one can change it
task automatic test_overwrite();
  longint base, slot0_of_victim, lead;
  int offsets [$];
  logic [31:0] drops;
  bring_up();
  reg_write(HOLD, 32'd16);
  write_estimator(2, 0);
  scene_spot(3.5, 3.5, 1.2, 0.8, 0.08);
  decoder_latency = 0;
  enable_datapath();
  offsets = '{120, 100, 90, 84, 80, 76, 72, 70, 68, 66, 64, 62, 60, 40, 20, 4, 3, 2, 1, 0, -1, -2};
  source_budget = -1;
  wait (symbols_accepted > 0);
  base = first_slot0;

  // held symbol h returns its posterior a chosen number of cycles before slot 0 of held h + 64
  for (int h = 0; h < 64 + offsets.size() + 4; h++) begin
    longint due;
    due = base + longint'((h + 64) * 16) * 16;
    if (h < offsets.size())
      due -= offsets[h];
    else
      due -= 200;
    for (int i = 0; i < 16; i++)
      post_release_at[longint'(h * 16 + i)] = due + i;
  end
  core_cycles(2);
  expect_cnt_ready = 1;
  for (int trial = 0; trial < offsets.size(); trial++) begin
    slot0_of_victim = base + longint'((trial + 64) * 16) * 16;
    wait (cycle >= slot0_of_victim + 130);
    lead = (last_held_lead == 9999) ? slot0_of_victim - last_held_accepted : last_held_lead;
    reg_read(DROPS, drops);
    sb_resolve(int'(drops[15:0]), int'(drops[31:16]));
    note($sformatf("posterior taken %0d cycles before slot 0 of held symbol %0d: %0d overruns, %0d discards so far",
                   lead, trial + 64, drops[15:0], drops[31:16]));
  end
  expect_cnt_ready = 0;
  source_budget = 0;
  post_release_at.delete();
  finish_traffic();
  check_counters();
  check_weights();
  stop_datapath();

  // posteriors that wait behind a running pass, at D = 8
  reg_write(HOLD, 32'd8);
  queued_overwrite(6, 1);
  queued_overwrite(10, 1);
  queued_overwrite(40, 0);
  completing_overwrite(20);
  check_isolated_reads();
endtask

// The decoder holds every posterior from held symbol 'head' on and returns them as a burst that starts
// 'lead' cycles before slot 0 of held head + 64. The head's pass is discarded, and the posterior of
// head + 1 waits behind it while the entry of head + 1 is overwritten 128 cycles after that of the head.
// The symbols that overwrite the entries carry counts of 3, so that a pass paired with them moves the
// means far from the model's. With a lead of 40 the outcome for head + 1 is read from DROPS.
task automatic queued_overwrite(input int lead, input bit expect_queued);
  longint base, due;
  int head, symbols, queued_before, discards_before;
  write_estimator(2, 0);
  scene_spot(3.5, 3.5, 1.2, 0.8, 0.08);
  decoder_latency = 4;

  enable_datapath();

  // head and head + 1 come first in a batch of four, so that both are taken without waiting for the estimator
  head = 4 + (4 - model.batch_count % 4) % 4;
  symbols = (head + 67) * hold_d;
  source_started = 0;
  hot_from = (head + 64) * hold_d;
  hot_until = (head + 67) * hold_d;
  queued_before = queued_discards;
  discards_before = discard_expected;
  send_symbols(symbols, 0);
  wait (sym_index > 0);
  base = last_slot0;
  expect_cnt_ready = 1;
  due = base + longint'((head + 64) * hold_d) * 16 - lead;
  for (int i = 0; i < 2 * hold_d; i++)
    post_release_at[longint'(head * hold_d + i)] = due + i;
  wait (source_budget == 0 && !source_busy);
  expect_cnt_ready = 0;

  // the stream goes on at half rate while the backlog drains, so that every set the burst makes is
  // combined with some symbols
  source_gap_percent = 50;
  while (post_items.size() > 2 * hold_d)
    send_symbols(hold_d);
  source_gap_percent = 0;
  finish_traffic();
  post_release_at.delete();
  hot_from = -1;
  hot_until = -1;
  check_counters();
  check_weights();
  stop_datapath();
  note($sformatf("burst %0d cycles ahead of the head's overwrite: %0d passes discarded, %0d of them behind a running pass",
                 lead, discard_expected - discards_before, queued_discards - queued_before));
  if (expect_queued && queued_discards == queued_before)
    fail($sformatf("no pass discarded behind a running pass with the burst %0d cycles ahead", lead));
endtask

// The pass of held symbol 'head' would complete a batch, and its entry is overwritten by counts of 3
// 'lead' cycles after its posterior is taken. The pass is discarded after it has written a whole shadow
// set, which must never become active. The next posterior is kept back until the active weights have
// been read.
task automatic completing_overwrite(input int lead);
  longint base, due, next_held;
  int head, discards_before;
  write_estimator(2, 0);
  scene_spot(3.5, 3.5, 1.2, 0.8, 0.08);
  decoder_latency = 4;

  enable_datapath();

  // every pass before the head commits, so the head's is the last of its batch
  head = 4 + (7 - model.batch_count % 4) % 4;
  next_held = longint'((head + 1) * hold_d);
  source_started = 0;
  hot_from = (head + 64) * hold_d;
  hot_until = hot_from + 1;
  discards_before = discard_expected;
  send_symbols((head + 65) * hold_d, 0);
  wait (sym_index > 0);
  base = last_slot0;
  expect_cnt_ready = 1;
  due = base + longint'((head + 64) * hold_d) * 16 - lead;
  for (int i = 0; i < hold_d; i++)
    post_release_at[longint'(head * hold_d + i)] = due + i;
  post_release_at[next_held] = longint'(1) << 40;
  wait (source_budget == 0 && !source_busy);
  expect_cnt_ready = 0;
  while (cycle < due + 400)
    @(posedge clk_core);

  // the discarded set against the active one
  if (discard_expected != discards_before + 1 || model.batch_count != 3)
    fail($sformatf("bench: %0d passes discarded, batch at %0d of 4 before the next posterior",
                   discard_expected - discards_before, model.batch_count));
  check_weights();

  foreach (post_items[i])
    if (post_items[i].index == next_held)
      post_items[i].not_before = cycle;
  finish_traffic();
  post_release_at.delete();
  hot_from = -1;
  hot_until = -1;
  check_counters();
  check_weights();
  stop_datapath();
  note($sformatf("pass completing a batch discarded %0d cycles after its posterior was taken", lead));
endtask

// Held posteriors returned after 256 more held symbols have started. The entries of the first held
// symbols then hold held numbers equal to their own modulo 256, so the tag check alone would pair them
// with the counts of h + 256. Every such posterior must be dropped and counted. K = 0 makes a wrong
// pairing complete a batch, and the counts of 3 in held 256 on move the means far from the model's.
task automatic test_wraparound();
  int wrapped;
  longint symbols;
  bring_up();
  reg_write(IRQ_ENABLE, 32'h2);
  write_estimator(0, 2);
  scene_spot(3.5, 3.5, 1.2, 0.8, 0.08);
  decoder_latency = 4;
  enable_datapath();

  // LLRs taken at once, posteriors held until slot 0 of held symbol 256 + wrapped - 1
  wrapped = 4;
  symbols = longint'(255 + wrapped) * hold_d + 1;
  source_started = 0;
  hot_from = 256 * hold_d;
  hot_until = symbols;
  post_hold = 1;
  send_symbols(int'(symbols));
  wait (in_flight.size() == 0);
  hot_from = -1;
  hot_until = -1;

  // posteriors of the wrapped held symbols alone, then the counters and weights read while nothing moves
  post_hold = 0;
  wait (post_index >= longint'(wrapped * hold_d));
  post_hold = 1;
  check_counters();
  check_weights();
  note($sformatf("%0d held posteriors taken after their entry was rewritten with the same held number modulo 256",
                 wrapped_posteriors));
  if (wrapped_posteriors != wrapped)
    fail($sformatf("bench: %0d posteriors met a wrapped entry, expected %0d", wrapped_posteriors, wrapped));

  // the rest of the backlog, then symbols combined with the batches of held 256 on
  post_hold = 0;
  drain();
  check_counters();
  check_owed();
  send_symbols(4 * hold_d);
  finish_traffic();
  check_counters();
  check_weights();
  check_irq();
  stop_datapath();
endtask

// The posterior of held symbol 65, in entry 1 over held symbol 1, offered while its symbol stops after
// slot 2. It must wait for slot 15, and its pass and the weights after it use its own counts.
task automatic test_partial();
  symbol_t symbol;
  longint slot15;
  bring_up();
  write_estimator(0, 0);
  scene_spot(3.5, 3.5, 1.2, 0.8, 0.08);
  decoder_latency = 4;
  enable_datapath();

  // every entry written once
  send_symbols(65 * hold_d);
  finish_traffic();

  // symbol 520 paused for 300 cycles after slot 2, its posterior offered in the pause
  post_ready_strict = 1;
  post_ready_early = -1;
  source_hold_slot = 3;
  send_symbols(1, 0);
  wait (source_busy && source_slot == 3 && cnt_valid !== 1'b1);
  symbol = in_flight[in_flight.size() - 1];
  decoder_take(symbol);
  post_offered_early = symbol.index;
  core_cycles(300);
  if (post_index <= symbol.index && post_valid !== 1'b1)
    fail($sformatf("bench: the posterior of symbol %0d was not offered in the pause", symbol.index));
  source_hold_slot = -1;
  wait (!source_busy);
  slot15 = cycle;
  if (post_index <= symbol.index) begin
    wait (post_index > symbol.index);
    note($sformatf("posterior of symbol %0d taken %0d edges after its slot 15", symbol.index, cycle - slot15));
  end

  // symbols after the batch of held 65
  send_symbols(4 * hold_d);
  finish_traffic();
  post_ready_strict = 0;
  post_offered_early = -1;
  check_counters();
  if (overrun_expected != 0 || discard_expected != 0)
    fail($sformatf("bench: %0d overruns and %0d discards expected", overrun_expected, discard_expected));
  check_weights();
  check_owed();
  stop_datapath();
endtask

// rst_core_n alone in traffic with a backlog of LLRs, raised again after 16 cycles. Until the datapath
// reset acts at the fourth edge every LLR beat taken is the next one due, and after it no stream port
// takes a transfer. K = 8 keeps every weight at 1.0, so the LLRs due are the slots' count sums.
int window_beats [2] = '{0, 0};

function automatic logic [63:0] beat_llrs(input logic [15:0][127:0] counts, input int beat, input logic [63:0][7:0] weights,
                                          input int shift);
  logic [63:0] data;
  for (int n = 0; n < slots / 2; n++)
    data[8 * n +: 8] = expected_llr(counts[8 * beat + n], weights, shift);
  return data;
endfunction

task automatic reset_in_window();
  logic [64:0] due [$];
  logic [64:0] beat;
  logic [31:0] scale_first, scale_second;
  int taken;
  core_step();
  if (sets.size() != 1)
    fail("bench: a batch ended before rst_core_n, so the LLRs due are not known");
  foreach (in_flight[i]) begin
    if (!in_flight[i].complete)
      break;
    scale_at(in_flight[i].slot0, scale_first, scale_second);
    for (int half = (i == 0) ? egress_beat : 0; half < 2; half++)
      due.push_back({half == 1, beat_llrs(in_flight[i].counts, half, sets[0].weights, int'(scale_first[3:0]))});
  end
  core_reset_low();
  taken = 0;
  for (int after = 1; after <= 8; after++) begin
    @(posedge clk_core);
    if (after <= 4 && llr_valid === 1'b1 && llr_ready === 1'b1) begin
      if (after == 3)
        window_beats[llr_last === 1'b1]++;
      if (due.size() == 0) begin
        fail($sformatf("LLR beat taken %0d edges after rst_core_n fell with no beat due", after));
        continue;
      end
      beat = due.pop_front();
      taken++;
      if ({llr_last, llr_data} !== beat)
        fail($sformatf("LLR beat %0d after rst_core_n (edge %0d) is %b %h, expected %b %h", taken, after, llr_last, llr_data,
                       beat[64], beat[63:0]));
    end
    if (after > 4 && (cnt_ready !== 1'b0 || post_ready !== 1'b0 || llr_valid !== 1'b0))
      fail($sformatf("stream port open %0d edges after rst_core_n fell: cnt_ready %b post_ready %b llr_valid %b", after,
                     cnt_ready, post_ready, llr_valid));
  end
  #(skew_ns);
  sb_datapath_reset();
  ports_close();
  post_valid = 1'b0;
  note($sformatf("rst_core_n alone with %0d LLR beats due: %0d taken before the datapath reset", due.size() + taken, taken));
endtask

task automatic test_reset_window();
  bring_up();
  write_estimator(8, 0);
  scene_spot(3.5, 3.5, 1.2, 0.8, 0.08);
  decoder_latency = 4;
  for (int trial = 0; trial < 6; trial++) begin
    enable_datapath();
    source_budget = -1;
    llr_hold = 1;
    wait (in_flight.size() >= 10);
    llr_hold = 0;
    core_cycles(2 + trial);
    reset_in_window();
    wait (core_reset_history[15:0] == 16'hFFFF);
    #(skew_ns);
    rst_core_n = 1'b1;
    recover_after_core_reset();
  end
  note($sformatf("beats valid at the third edge after rst_core_n: %0d first, %0d second", window_beats[0], window_beats[1]));
  if (window_beats[0] == 0 || window_beats[1] == 0)
    fail("bench: the resets did not meet both beats of a symbol at the third edge");

  // traffic after the last reset
  enable_datapath();
  send_symbols(40);
  finish_traffic();
  check_weights();
  check_counters();
  check_irq();
  stop_datapath();
endtask

task automatic run_test(input string name);
  case (name)
    "workload": test_workload();
    "stalls": test_stalls();
    "overrun": test_overrun();
    "means": test_means();
    "registers": test_registers();
    "axi": test_axi();
    "power": test_power();
    "resets": test_resets();
    "stop": test_stop();
    "swap": test_swap();
    "overwrite": test_overwrite();
    "wraparound": test_wraparound();
    "partial": test_partial();
    "reset_window": test_reset_window();
    default: fail($sformatf("no test named %s", name));
  endcase
endtask

// Sign-off takes at most 12 runs, so a run can go on with a second test (+then=NAME). Both resets
// at minimum length return the block to its power-on state between the two.
task automatic reset_between_tests();
  core_step();
  cfg_reset_low();
  core_reset_low();
  axi_idle_outputs();
  registers_reset_values(cycle, cycle + 24);
  sb_datapath_reset();
  ports_close();
  wait (cfg_reset_history[7:0] == 8'hFF && core_reset_history[15:0] == 16'hFFFF);
  #(skew_ns);
  rst_core_n = 1'b1;
  rst_cfg_n = 1'b1;
  cfg_step();
  cfg_step();
  cfg_step();
  expect_reset_registers();
  wait_status(PD_GOOD, 0);
endtask

initial begin
  string next_test;
  setup();
  start_inputs();
  if (test_name != "resets")
    release_resets(20);
  run_test(test_name);
  if ($value$plusargs("then=%s", next_test)) begin
    note($sformatf("both resets, then test %s", next_test));
    reset_between_tests();
    run_test(next_test);
  end
  summary();
  finish_run();
end
