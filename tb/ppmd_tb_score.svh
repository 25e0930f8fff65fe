localparam int PASS_WAIT = 0;
localparam int PASS_COMMIT = 1;
localparam int PASS_DISCARD = 2;
localparam int PASS_DROP = 3;
localparam int PASS_DROP_OR_DISCARD = 4;
localparam int PASS_DISCARD_OR_COMMIT = 5;

typedef struct {
  longint             held;
  logic [127:0]       posterior;
  logic [15:0][127:0] counts;
  longint             accepted;
  longint             start_latest;
  longint             reads_latest;
  longint             reads_earliest;
  int                 state;
  bit                 counts_pending;
} pass_t;

typedef struct {
  logic [63:0][7:0]   weights;
  longint             accepted;
} weight_set_t;

ppmd_model          model = new();
pass_t              passes[$];
weight_set_t        sets[$];
int                 set_current = '0;
int                 previous_highest = '0;
logic [15:0][127:0] held_counts [longint];
longint             held_overwritten [longint];
longint             estimator_free_latest = '0;
longint             reads_earliest_last = -1;
longint             previous_commit_accepted = -1;
longint             batch_first_accepted = -1;
longint             last_unclean = -1;
int                 hold_d = 8;
longint             sym_index = '0;
longint             post_index = '0;

// expected counters and interrupt bits
int                 overrun_expected = '0;
int                 discard_expected = '0;
int                 drop_or_discard_pending = '0;
int                 discard_or_commit_pending = '0;
int                 batches_expected = '0;
int                 commits = '0;
longint             last_held_accepted = -1;
longint             last_held_lead = 0;
int                 symbols_checked = '0;
int                 symbols_either_shift = '0;
int                 sets_skipped = '0;
int                 queued_discards = '0;
int                 wrapped_posteriors = '0;
bit                 init_pending = 1;

// weight latency, from the last posterior of a batch to the first symbol combined with its set
bit                 weight_latency_check = '0;
int                 weight_latency_max = -1;
int                 weight_latency_count = '0;
localparam int      WEIGHT_LATENCY_LIMIT = 160;

function automatic longint sb_symbol_index();
  return sym_index;
endfunction

function automatic longint sb_owed();
  return sym_index - post_index;
endfunction

function automatic longint sb_oldest_owed();
  return post_index;
endfunction

// a posterior can be taken from the second edge after its symbol's slot 15
function automatic bit sb_posterior_due(input longint index, input longint at);
  return slot15_edges.exists(index) && slot15_edges[index] <= at - 2;
endfunction

function automatic void sb_clear_sets();
  weight_set_t initial_set;
  for (int p = 0; p < pixels; p++)
    initial_set.weights[p] = 8'd32;
  initial_set.accepted = -1;
  sets.delete();
  sets.push_back(initial_set);
  set_current = 0;
  previous_highest = -1;
endfunction

// new numbering at an enable
function automatic void sb_new_epoch();
  epoch++;
  sym_index = 0;
  post_index = 0;
  held_counts.delete();
  held_overwritten.delete();
  slot15_edges.delete();
  hold_d = int'(hold_value[6:0]);
  ingress_slot = 0;
endfunction

// a symbol's slot 0 was taken at this edge
function automatic void sb_symbol_started();
  longint held, victim;
  if (sym_index % hold_d == 0) begin
    held = sym_index / hold_d;
    victim = held - 64;
    if (victim >= 0) begin
      held_overwritten[victim] = cycle;
      held_counts.delete(victim);
      foreach (passes[i])
        if (passes[i].held == victim && passes[i].state == PASS_WAIT) begin
          if (cycle <= passes[i].reads_earliest) begin
            passes[i].state = PASS_DISCARD;
            discard_expected++;
            if (cycle > passes[i].accepted + 63) begin
              queued_discards++;
              note($sformatf("entry of held symbol %0d overwritten %0d cycles after its posterior, which waited behind a pass",
                             victim, cycle - passes[i].accepted));
            end
          end else begin
            passes[i].state = PASS_DISCARD_OR_COMMIT;
            discard_or_commit_pending++;
          end
          if (cycle <= passes[i].start_latest)
            sb_unchain(i);
          last_unclean = cycle;
        end
    end
  end
  sym_index++;
endfunction

// counts of a held symbol are complete once its last beat is in; they are kept from slot 0 on
function automatic void sb_store_counts(input symbol_t symbol);
  longint held;
  if (symbol.index % hold_d != 0)
    return;
  held = symbol.index / hold_d;
  held_counts[held] = symbol.counts;

  // a posterior taken ahead of these counts is modelled on them
  foreach (passes[i])
    if (passes[i].counts_pending && passes[i].held == held) begin
      passes[i].counts = symbol.counts;
      passes[i].counts_pending = 0;
      held_counts.delete(held);
    end
endfunction

function automatic void sb_posterior_taken(input logic [127:0] data, input longint owed_before);
  pass_t pass;
  longint index, overwritten, lag;
  bit complete;
  index = post_index;
  post_index++;
  if (owed_before <= 0) begin
    fail("posterior taken ahead of its symbol");
    return;
  end
  complete = slot15_edges.exists(index);
  if (!sb_posterior_due(index, cycle))
    fail($sformatf("posterior of symbol %0d taken %s", index,
                   complete ? $sformatf("%0d edges after its slot 15, expected 2 at least", cycle - slot15_edges[index]) :
                              "before its slot 15"));
  slot15_edges.delete(index);
  if (index % hold_d != 0)
    return;
  last_held_accepted = cycle;
  pass.held = index / hold_d;
  pass.posterior = data;
  pass.accepted = cycle;
  pass.counts = '0;
  pass.counts_pending = 0;
  last_held_lead = 9999;

  // held symbols started since this one: at 256 and more, modulo 256 below 64, its entry holds a held
  // number equal to its own modulo 256
  lag = (sym_index - 1) / hold_d - pass.held;
  if (lag >= 256 && lag % 256 < 64)
    wrapped_posteriors++;
  if (held_overwritten.exists(pass.held)) begin
    overwritten = held_overwritten[pass.held];
    last_held_lead = overwritten - cycle;
    held_overwritten.delete(pass.held);
    if (overwritten <= cycle - 4) begin
      pass.state = PASS_DROP;
      overrun_expected++;
    end else begin
      pass.state = PASS_DROP_OR_DISCARD;
      drop_or_discard_pending++;
      last_unclean = cycle;
    end
  end else if (!held_counts.exists(pass.held) && complete) begin
    fail($sformatf("bench lost the counts of held symbol %0d", pass.held));
    return;
  end else begin
    pass.counts_pending = !complete;
    if (complete) begin
      pass.counts = held_counts[pass.held];
      held_counts.delete(pass.held);
    end
    pass.state = PASS_WAIT;
    pass.start_latest = (cycle + 2 > estimator_free_latest) ? cycle + 2 : estimator_free_latest;
    pass.reads_latest = pass.start_latest + 64 + 16 + 8;
    estimator_free_latest = pass.reads_latest + 32;
    pass.reads_earliest = sb_reads_earliest(cycle);
    reads_earliest_last = pass.reads_earliest;
  end
  passes.push_back(pass);
endfunction

// Earliest last count read of a pass whose posterior is taken now. A pass starts after the last write
// of the one before, which updates the last group's 16 pixels after that pass's last read, and it reads
// for 64 cycles. The bound assumes that the pass before runs to its end, discarded or not.
function automatic longint sb_reads_earliest(input longint taken);
  longint start;
  start = taken;
  if (reads_earliest_last >= 0 && reads_earliest_last + 16 > start)
    start = reads_earliest_last + 16;
  return start + 63;
endfunction

// a pass whose entry went before it surely started may end early, so the passes behind it lose its bound
function automatic void sb_unchain(input int position);
  reads_earliest_last = -1;
  for (int i = position + 1; i < passes.size(); i++)
    if (passes[i].state == PASS_WAIT) begin
      passes[i].reads_earliest = sb_reads_earliest(passes[i].accepted);
      reads_earliest_last = passes[i].reads_earliest;
    end
endfunction

function automatic void sb_commit(input pass_t pass);
  logic [127:0] counts [16];
  logic [7:0] weights [64];
  logic [31:0] first, second;
  weight_set_t new_set;
  bit first_pass, done;
  first_pass = (model.batch_count == 0);
  estimator_during(pass.accepted, pass.start_latest, first, second);
  if (first_pass && first != second)
    fail($sformatf("bench: ESTIMATOR changed while the first pass of a batch could start (%h or %h)", first, second));
  for (int slot = 0; slot < slots; slot++)
    counts[slot] = pass.counts[slot];
  done = model.pass(pass.posterior, counts, int'(first[3:0]), int'(first[11:8]), log_table, weights);
  commits++;
  if (first_pass)
    batch_first_accepted = pass.accepted;

  // a posterior that completes a batch waits until the estimator is idle
  if (done && !first_pass && last_unclean < batch_first_accepted && discard_or_commit_pending == 0 &&
      pass.accepted < previous_commit_accepted + 64)
    fail($sformatf("posterior completing a batch taken at cycle %0d, %0d cycles after the pass before it, while the estimator was busy",
                   pass.accepted, pass.accepted - previous_commit_accepted));
  previous_commit_accepted = pass.accepted;
  if (done) begin
    for (int p = 0; p < pixels; p++)
      new_set.weights[p] = weights[p];
    new_set.accepted = pass.accepted;
    sets.push_back(new_set);
    batches_expected++;
    irq_expected |= IRQ_BATCH;
  end
endfunction

function automatic logic [7:0] expected_llr(input logic [127:0] counts, input logic [63:0][7:0] weights, input int shift);
  logic [7:0] unpacked [64];
  for (int p = 0; p < pixels; p++)
    unpacked[p] = weights[p];
  return slot_llr(counts, unpacked, shift);
endfunction

function automatic bit symbol_matches(input symbol_t symbol, input logic [63:0][7:0] weights, input int shift);
  logic [7:0] unpacked [64];
  for (int p = 0; p < pixels; p++)
    unpacked[p] = weights[p];
  for (int slot = 0; slot < slots; slot++)
    if (slot_llr(symbol.counts[slot], unpacked, shift) !== symbol.llrs[slot])
      return 0;
  return 1;
endfunction

function automatic void sb_check_symbol(input symbol_t symbol);
  logic [31:0] scale_first, scale_second;
  int lowest_match, highest_match, due;
  bit matched;
  string got, want;
  scale_at(symbol.slot0, scale_first, scale_second);
  lowest_match = -1;
  highest_match = -1;
  matched = 0;
  for (int j = set_current; j < sets.size(); j++) begin
    if (j > set_current && sets[j].accepted >= symbol.slot0)
      break;

    // settled weights repeat over many batches, and a set equal to the one before answers alike
    if (j == set_current || sets[j].weights !== sets[j - 1].weights)
      matched = symbol_matches(symbol, sets[j].weights, int'(scale_first[3:0])) ||
                (scale_second != scale_first && symbol_matches(symbol, sets[j].weights, int'(scale_second[3:0])));
    if (matched) begin
      if (lowest_match < 0)
        lowest_match = j;
      highest_match = j;
    end
  end
  if (lowest_match < 0) begin
    got = "";
    want = "";
    for (int slot = 0; slot < slots; slot++) begin
      got = {got, $sformatf(" %0d", symbol.llrs[slot])};
      want = {want, $sformatf(" %0d", expected_llr(symbol.counts[slot], sets[set_current].weights, int'(scale_first[3:0])))};
    end
    fail($sformatf("LLRs of symbol %0d (slot 0 at cycle %0d) match no weight set from %0d of %0d; got%s, expected%s with the current set and shift %0d",
                   symbol.index, symbol.slot0, set_current, sets.size(), got, want, scale_first[3:0]));
    return;
  end

  // exact when the previous symbol was combined with an older set only
  for (int j = previous_highest + 1; j <= lowest_match; j++)
    if (weight_latency_check && j > 0 && sets[j].accepted >= 0 && previous_highest >= 0) begin
      weight_latency_count++;
      if (int'(symbol.slot0 - sets[j].accepted) > weight_latency_max)
        weight_latency_max = int'(symbol.slot0 - sets[j].accepted);
    end
  if (weight_latency_check) begin
    due = -1;
    for (int j = set_current + 1; j < sets.size(); j++)
      if (sets[j].accepted + WEIGHT_LATENCY_LIMIT <= symbol.slot0)
        due = j;
    if (due > highest_match)
      fail($sformatf("symbol %0d (slot 0 at cycle %0d) combined with an older set than the one whose batch ended at cycle %0d",
                     symbol.index, symbol.slot0, sets[due].accepted));
  end
  if (lowest_match > set_current + 1)
    sets_skipped += lowest_match - set_current - 1;
  if (scale_second != scale_first)
    symbols_either_shift++;
  symbols_checked++;
  set_current = lowest_match;
  previous_highest = highest_match;
endfunction

// per edge: close the windows of passes that no overwrite can reach any more, run the model in order,
// and check every symbol that no open pass can affect
function automatic void sb_step();
  pass_t pass;
  foreach (passes[i])
    if (passes[i].state == PASS_WAIT && cycle > passes[i].reads_latest && !passes[i].counts_pending)
      passes[i].state = PASS_COMMIT;
  while (passes.size() > 0 && passes[0].state != PASS_WAIT && passes[0].state != PASS_DISCARD_OR_COMMIT) begin
    pass = passes.pop_front();
    if (pass.state == PASS_COMMIT)
      sb_commit(pass);
  end
  while (received.size() > 0 && (passes.size() == 0 || received[0].slot0 < passes[0].accepted))
    sb_check_symbol(received.pop_front());
endfunction

// settle the open outcomes with the counters read from DROPS
function automatic void sb_resolve(input int overrun_read, input int discard_read);
  int dropped, discarded;
  dropped = overrun_read - overrun_expected;
  if (dropped < 0 || dropped > drop_or_discard_pending) begin
    fail($sformatf("DROPS.OVERRUN reads %0d, expected %0d to %0d", overrun_read, overrun_expected,
                   overrun_expected + drop_or_discard_pending));
    dropped = 0;
  end
  overrun_expected += dropped;
  discard_expected += drop_or_discard_pending - dropped;
  drop_or_discard_pending = 0;
  if (overrun_expected + discard_expected > 0)
    irq_expected |= IRQ_OVERRUN;
  discarded = discard_read - discard_expected;
  if (discarded < 0 || discarded > discard_or_commit_pending) begin
    fail($sformatf("DROPS.DISCARD reads %0d, expected %0d to %0d", discard_read, discard_expected,
                   discard_expected + discard_or_commit_pending));
    discarded = 0;
  end

  // Open passes settle in queue order. A pass shorter than the 128 cycles between two held symbols
  // leaves the one behind it more time before its entry goes, so the discards come first.
  foreach (passes[i])
    if (passes[i].state == PASS_DISCARD_OR_COMMIT) begin
      passes[i].state = (discarded > 0) ? PASS_DISCARD : PASS_COMMIT;
      if (discarded > 0) begin
        discarded--;
        discard_expected++;
      end
    end
  discard_or_commit_pending = 0;
  if (discard_expected > 0)
    irq_expected |= IRQ_OVERRUN;
endfunction

// IRQ_STATUS.INIT_DONE is set when STATUS.INIT_DONE rises after a datapath reset, which the bench
// learns from the first STATUS read that shows it
function automatic void sb_status_read(input logic [31:0] data);
  if (init_pending && (data & INIT_DONE) != 0) begin
    irq_expected = irq_next(irq_expected, init_done_events(0, 1), '0);
    init_pending = 0;
  end
endfunction

// datapath reset: everything in flight is gone, and the interrupt bits are cleared
function automatic void sb_datapath_reset();
  irq_expected = 0;
  init_pending = 1;
  tracking = 0;
  source_budget = 0;
  source_abort();
  in_flight.delete();
  received.delete();
  passes.delete();
  post_items.delete();
  post_release_at.delete();
  ingress_slot = 0;
  egress_beat = 0;
  llr_was_pending = 0;
  ctrl_value = 0;
endfunction

// datapath out of reset: initial pass with INIT_MEANS, weights at 1.0, counters cleared
function automatic void sb_datapath_start();
  model.init(init_means_value[15:0], init_means_value[31:16]);
  sb_clear_sets();
  overrun_expected = 0;
  discard_expected = 0;
  drop_or_discard_pending = 0;
  discard_or_commit_pending = 0;
  batches_expected = 0;
  irq_expected &= IRQ_INIT_DONE;
  estimator_free_latest = 0;
  reads_earliest_last = -1;
  previous_commit_accepted = -1;
  batch_first_accepted = -1;
  last_unclean = -1;
  sym_index = 0;
  post_index = 0;
  slot15_edges.delete();
  tracking = 1;
endfunction
