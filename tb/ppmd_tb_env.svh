// run settings
real          period_ns = 8.695;
real          skew_ns = 0.0;
longint       period_ps = '0;
string        test_name = "workload";
int unsigned  seed = 1;
longint       limit_cycles = 400000;
bit           limit_given = '0;
bit           setup_done = '0;
bit           finished = '0;
int           errors = '0;

// clk_core rising edges so far, counted before the edge is seen by anyone
longint       cycle = '0;

// reset ports as sampled at each edge of their own clock, bit 0 the latest edge
logic [15:0]  core_reset_history = '0;
logic [15:0]  cfg_reset_history = '0;
bit           core_reset_acted = '0;
bit           cfg_reset_acted = '0;
int           core_reset_count = '0;
int           cfg_reset_count = '0;

localparam int MAX_ERRORS = 12;

// loop bounds held in variables keep the compiled bench small, since constant bounds are unrolled
int           pixels = 64;
int           slots = 16;
int           table_size = 256;

function automatic void finish_run();
  if (finished)
    return;
  finished = 1;
  $display("FIGURE cycles %0d", cycle);
  if (errors == 0)
    $display("BENCH PASS");
  else
    $display("BENCH FAIL");
  $finish;
endfunction

function automatic void fail(input string message);
  errors++;
  $display("ERROR at cycle %0d: %s", cycle, message);
endfunction

initial begin
  wait (errors >= MAX_ERRORS);
  finish_run();
end

function automatic void note(input string message);
  $display("cycle %0d: %s", cycle, message);
endfunction

function automatic void setup();
  real value;
  string text;
  if ($value$plusargs("period_ns=%f", value))
    period_ns = value;
  if ($value$plusargs("test=%s", text))
    test_name = text;
  if ($value$plusargs("seed=%d", seed))
    ;
  if ($value$plusargs("limit_cycles=%d", limit_cycles))
    limit_given = 1;
  period_ps = longint'(period_ns * 1000.0 + 0.5);
  skew_ns = real'(period_ps / 4) / 1000.0;
  void'($urandom(seed));
  setup_done = 1;
endfunction

function automatic int unsigned random_below(input int unsigned bound);
  return (bound == 0) ? 0 : ($urandom % bound);
endfunction

function automatic bit chance(input int percent);
  return random_below(100) < percent;
endfunction

function automatic logic [127:0] random_128();
  return {$urandom, $urandom, $urandom, $urandom};
endfunction

// clocks: clk_cfg rises on every other clk_core rising edge
initial begin
  clk_core = 1'b0;
  clk_cfg = 1'b0;
  wait (setup_done);
  forever begin
    #(real'(period_ps - period_ps / 2) / 1000.0);
    cycle++;
    core_reset_history = {core_reset_history[14:0], rst_core_n !== 1'b1};
    if (core_reset_history[1:0] == 2'b11)
      core_reset_acted = 1;
    if (cycle % 2 == 1) begin
      cfg_reset_history = {cfg_reset_history[14:0], rst_cfg_n !== 1'b1};
      if (cfg_reset_history[1:0] == 2'b11)
        cfg_reset_acted = 1;
    end
    clk_core = 1'b1;
    clk_cfg = (cycle % 2 == 1);
    #(real'(period_ps / 2) / 1000.0);
    clk_core = 1'b0;
  end
end

task automatic core_cycles(input longint count);
  repeat (count) @(posedge clk_core);
endtask

// the step after an edge at which the bench changes its inputs
task automatic core_step();
  @(posedge clk_core);
  #(skew_ns);
endtask

task automatic cfg_step();
  @(posedge clk_cfg);
  #(skew_ns);
endtask

// watchdog, counted in clk_core cycles so that a long test can raise it
initial begin
  wait (setup_done);
  wait (cycle >= limit_cycles);
  fail($sformatf("watchdog: the run did not end within %0d cycles", limit_cycles));
  finish_run();
end

function automatic void raise_watchdog(input longint cycles);
  if (!limit_given && limit_cycles < cycles)
    limit_cycles = cycles;
endfunction

// the synchronized reset is active after edge n when the port was low at edge n - 1
function automatic bit core_sync_after(input int edges_back);
  return core_reset_history[edges_back + 1];
endfunction

task automatic core_reset_low();
  rst_core_n = 1'b0;
  core_reset_count++;
endtask

task automatic cfg_reset_low();
  rst_cfg_n = 1'b0;
  cfg_reset_count++;
endtask

// board supply: pwr_pd_good follows pwr_pd_req after a delay, and drops at once on a fault
int           board_rise_cycles = 40;
int           board_fall_cycles = 6;
bit           board_fault = '0;
int           board_on_count = '0;
int           board_off_count = '0;

always @(posedge clk_core) begin
  if (pwr_pd_req === 1'b1 && !board_fault) begin
    board_off_count = 0;
    if (board_on_count < board_rise_cycles)
      board_on_count++;
  end else begin
    board_on_count = 0;
    if (board_off_count < board_fall_cycles)
      board_off_count++;
  end
  #(period_ns * 0.37);
  if (board_fault || board_off_count >= board_fall_cycles)
    pwr_pd_good = 1'b0;
  else if (board_on_count >= board_rise_cycles)
    pwr_pd_good = 1'b1;
end

// feed-through: random tags every cycle, compared with the inputs of two edges before
logic         tag_valid_seen [4] = '{default: '0};
logic [127:0] tag_data_seen [4] = '{default: '0};
bit           tag_checking = 1;
longint       tag_checked = '0;

always @(posedge clk_core) begin
  bit affected_1, affected_2, cleared;
  for (int i = 3; i > 0; i--) begin
    tag_valid_seen[i] = tag_valid_seen[i - 1];
    tag_data_seen[i] = tag_data_seen[i - 1];
  end
  tag_valid_seen[0] = tag_in_valid;
  tag_data_seen[0] = tag_in_data;

  // a stage update at edge e may be a clear when the synchronized reset was active after e or e - 1
  affected_1 = core_sync_after(1) || core_sync_after(2);
  affected_2 = core_sync_after(2) || core_sync_after(3);
  cleared = core_sync_after(1) && core_sync_after(2);
  if (tag_checking && core_reset_acted && cycle > 8) begin
    if (!affected_1 && !affected_2) begin
      if (tag_out_valid !== tag_valid_seen[2] || tag_out_data !== tag_data_seen[2])
        fail($sformatf("feed-through: out %b %h, expected %b %h from two cycles before",
                       tag_out_valid, tag_out_data, tag_valid_seen[2], tag_data_seen[2]));
      tag_checked++;
    end else if (cleared) begin
      if (tag_out_valid !== 1'b0 || tag_out_data !== '0)
        fail($sformatf("feed-through: out %b %h in rst_core_n, expected cleared", tag_out_valid, tag_out_data));
    end else if (!((tag_out_valid === tag_valid_seen[2] && tag_out_data === tag_data_seen[2]) ||
                   (tag_out_valid === 1'b0 && tag_out_data === '0))) begin
      fail($sformatf("feed-through: out %b %h around rst_core_n, neither cleared nor the input two cycles before",
                     tag_out_valid, tag_out_data));
    end
  end

  #(skew_ns);
  tag_in_valid = 1'($urandom);
  tag_in_data = random_128();
end

// state that several parts of the bench share
int           epoch = '0;
logic [15:0]  log_table [256] = '{default: '0};
logic [IRQ_BITS-1:0] irq_expected = '0;
longint       ingress_close_edge = -1;
