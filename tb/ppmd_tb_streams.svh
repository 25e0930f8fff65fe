// symbol as the bench follows it from its first count beat to its LLRs
typedef struct {
  longint             index;
  int                 epoch;
  logic [15:0][127:0] counts;
  int                 pulse;
  longint             slot0;
  longint             slot15;
  bit                 complete;
  bit                 alone;
  bit                 ready_dropped;
  longint             first_valid;
  logic [15:0][7:0]   llrs;
} symbol_t;

typedef struct {
  longint       index;
  int           epoch;
  logic [127:0] data;
  longint       not_before;
} posterior_t;

localparam int SCENE_PHOTONS = 0;
localparam int SCENE_FIXED = 1;

localparam int POST_SHARP = 0;
localparam int POST_ALL_255 = 1;
localparam int POST_SUM_256 = 2;
localparam int POST_ONLY_PULSE = 3;

// scene of the detector
int                 scene_kind = SCENE_PHOTONS;
int unsigned        pulse_cdf [64][3];
int unsigned        other_cdf [64][3];
int                 fixed_pulse [64] = '{default: '0};
int                 fixed_other [64] = '{default: '0};
int                 fixed_period [64] = '{default: '0};
longint             hot_from = -1;
longint             hot_until = -1;

// count source
logic [15:0][127:0] source_beats = '0;
int                 source_pulse = '0;
logic [15:0]        source_last = '0;
int                 source_slot = '0;
bit                 source_busy = '0;
int                 source_budget = '0;
bit                 source_pause = '0;
int                 source_hold_slot = -1;
int                 source_gap_percent = '0;
longint             source_started = '0;
bit                 source_frame_error = '0;
logic [15:0]        source_error_last = 16'h0080;

// decoder: LLR sink and posterior source
bit                 llr_hold = '0;
int                 llr_gap_percent = '0;
bit                 decoder_on = 1;
int                 decoder_latency = 24;
int                 post_mode = POST_SHARP;
bit                 post_hold = '0;
int                 post_gap_percent = '0;
posterior_t         post_items[$];
longint             post_release_at [longint];
longint             post_offered_early = -1;
bit                 post_ready_strict = '0;
longint             post_ready_early = -1;

// bench view of the datapath
symbol_t            in_flight[$];
symbol_t            received[$];
bit                 tracking = '0;
int                 ingress_slot = '0;
int                 egress_beat = '0;
logic [63:0]        egress_low = '0;
bit                 llr_was_pending = '0;
logic               llr_last_seen = '0;
logic [63:0]        llr_data_seen = '0;
longint             llr_exempt_until = '0;
longint             post_check_from = '0;
bit                 ingress_closed = '0;
bit                 expect_cnt_ready = '0;
bit                 ports_idle = '0;
longint             ports_idle_from = '0;
int                 in_flight_max = '0;
int                 egress_latency_max = -1;
int                 egress_latency_count = '0;
longint             symbols_accepted = '0;
longint             first_slot0 = -1;
longint             last_slot0 = -1;
longint             rate_symbols = '0;
longint             frame_error_taken = -1;

// edge of slot 15 of each symbol whose posterior has not been taken
longint             slot15_edges [longint];

// scene set-up

function automatic void poisson_cdf(input real mean, output int unsigned t0, output int unsigned t1, output int unsigned t2);
  real p0, p1, p2, scale;
  p0 = $exp(-mean);
  p1 = p0 * mean;
  p2 = p1 * mean / 2.0;
  scale = 4294967295.0;
  t0 = int'(longint'(p0 * scale));
  t1 = int'(longint'((p0 + p1) * scale));
  t2 = int'(longint'((p0 + p1 + p2) * scale));
endfunction

// a spot of Gaussian profile on the 8 x 8 array over a background that varies by pixel
function automatic void scene_spot(input real x0, input real y0, input real peak, input real sigma, input real background);
  real signal, dx, dy, pixel_background;
  scene_kind = SCENE_PHOTONS;
  for (int p = 0; p < pixels; p++) begin
    dx = real'(p % 8) - x0;
    dy = real'(p / 8) - y0;
    signal = peak * $exp(-(dx * dx + dy * dy) / (2.0 * sigma * sigma));
    pixel_background = background * (0.5 + real'(random_below(1000)) / 1000.0);
    poisson_cdf(signal + pixel_background, pulse_cdf[p][0], pulse_cdf[p][1], pulse_cdf[p][2]);
    poisson_cdf(pixel_background, other_cdf[p][0], other_cdf[p][1], other_cdf[p][2]);
  end
endfunction

function automatic void scene_fixed(input int pulse_count, input int other_count);
  scene_kind = SCENE_FIXED;
  for (int p = 0; p < pixels; p++) begin
    fixed_pulse[p] = pulse_count;
    fixed_other[p] = other_count;
    fixed_period[p] = 1;
  end
endfunction

function automatic logic [1:0] draw_count(input int unsigned t0, input int unsigned t1, input int unsigned t2);
  int unsigned draw;
  draw = $urandom;
  if (draw < t0)
    return 2'd0;
  if (draw < t1)
    return 2'd1;
  if (draw < t2)
    return 2'd2;
  return 2'd3;
endfunction

function automatic void generate_symbol();
  int count;
  source_pulse = random_below(16);
  for (int slot = 0; slot < slots; slot++)
    for (int p = 0; p < pixels; p++) begin
      if (scene_kind == SCENE_PHOTONS) begin
        if (slot == source_pulse)
          count = draw_count(pulse_cdf[p][0], pulse_cdf[p][1], pulse_cdf[p][2]);
        else
          count = draw_count(other_cdf[p][0], other_cdf[p][1], other_cdf[p][2]);
      end else begin
        if (slot == source_pulse && source_started % fixed_period[p] == 0)
          count = fixed_pulse[p];
        else
          count = fixed_other[p];
      end
      if (source_started >= hot_from && source_started < hot_until)
        count = 3;
      source_beats[slot][2 * p +: 2] = 2'(count);
    end
  source_last = 16'h8000;
  if (source_frame_error) begin
    source_last = source_error_last;
    source_frame_error = 0;
  end
endfunction

function automatic logic [127:0] make_posterior(input int pulse);
  logic [127:0] data;
  int rest, share;
  data = '0;
  case (post_mode)
    POST_ALL_255:
      data = {16{8'd255}};
    POST_SUM_256: begin
      for (int slot = 0; slot < slots; slot++)
        data[8 * slot +: 8] = 8'd1;
      data[8 * pulse +: 8] = 8'd241;
    end
    POST_ONLY_PULSE:
      data[8 * pulse +: 8] = 8'd255;
    default: begin
      data[8 * pulse +: 8] = 8'(176 + random_below(80));
      rest = 256 - int'(data[8 * pulse +: 8]);
      for (int slot = 0; slot < slots; slot++)
        if (slot != pulse && rest > 0) begin
          share = random_below(rest / 3 + 1);
          data[8 * slot +: 8] = 8'(share);
          rest -= share;
        end
    end
  endcase
  return data;
endfunction

// the datapath goes into reset or isolation: its stream ports close within a few cycles
function automatic void ports_close();
  ports_idle = 1;
  ports_idle_from = cycle + 8;
endfunction

function automatic void source_abort();
  source_busy = 0;
  source_slot = 0;
  cnt_valid = 1'b0;
endfunction

function automatic void decoder_take(input symbol_t symbol);
  posterior_t item;
  if (!decoder_on || symbol.index == post_offered_early)
    return;
  item.index = symbol.index;
  item.epoch = symbol.epoch;
  item.data = make_posterior(symbol.pulse);
  item.not_before = cycle + decoder_latency;
  if (post_release_at.exists(symbol.index) && post_release_at[symbol.index] > item.not_before)
    item.not_before = post_release_at[symbol.index];
  post_items.push_back(item);
endfunction

// ingress: one count beat taken at this edge
function automatic void ingress_beat(input logic [127:0] data, input logic last);
  symbol_t symbol;
  symbols_accepted += (ingress_slot == 0);
  if (ingress_slot == 0) begin
    if (ingress_closed && ingress_close_edge >= 0 && cycle > ingress_close_edge)
      fail("slot 0 accepted after the stop took effect");
    if (in_flight.size() >= 512)
      fail($sformatf("slot 0 accepted with %0d symbols already in the LLR buffer", in_flight.size()));
    symbol.index = sb_symbol_index();
    symbol.epoch = epoch;
    symbol.counts = '0;
    symbol.pulse = source_pulse;
    symbol.slot0 = cycle;
    symbol.slot15 = -1;
    symbol.complete = 0;
    symbol.alone = 0;
    symbol.ready_dropped = 0;
    symbol.first_valid = -1;
    symbol.llrs = '0;
    in_flight.push_back(symbol);
    if (in_flight.size() > in_flight_max)
      in_flight_max = in_flight.size();
    if (first_slot0 < 0)
      first_slot0 = cycle;
    last_slot0 = cycle;
    rate_symbols++;
  end
  if (in_flight.size() == 0) begin
    fail("count beat taken in the middle of a symbol the bench never saw start");
    return;
  end
  in_flight[in_flight.size() - 1].counts[ingress_slot] = data;
  if (ingress_slot == 0)
    sb_symbol_started();
  if (ingress_slot == 15) begin
    slot15_edges[in_flight[in_flight.size() - 1].index] = cycle;
    in_flight[in_flight.size() - 1].slot15 = cycle;
    in_flight[in_flight.size() - 1].complete = 1;
    in_flight[in_flight.size() - 1].alone = (in_flight.size() == 1);
    sb_store_counts(in_flight[in_flight.size() - 1]);
  end
  if (frame_error_beat(ingress_slot, last === 1'b1)) begin
    irq_expected |= IRQ_FRAME_ERROR;
    frame_error_taken = cycle;
  end
  ingress_slot = (ingress_slot + 1) % 16;
endfunction

// egress: LLR beats, the hold rule and the bound from slot 15 to the first beat
function automatic void egress_edge();
  symbol_t symbol;
  int latency;
  if (llr_was_pending && cycle > llr_exempt_until)
    if (llr_valid !== 1'b1 || llr_data !== llr_data_seen || llr_last !== llr_last_seen)
      fail("LLR beat withdrawn or changed before it was taken");
  if (llr_valid === 1'b1) begin
    if (in_flight.size() == 0 || !in_flight[0].complete) begin
      if (cycle > llr_exempt_until)
        fail("llr_valid high with no complete symbol in the LLR buffer");
    end else if (egress_beat == 0 && in_flight[0].first_valid < 0) begin
      in_flight[0].first_valid = cycle;
      // valid rose right after the edge before this one
      latency = int'(cycle - 1 - in_flight[0].slot15);
      if (in_flight[0].alone && !in_flight[0].ready_dropped) begin
        egress_latency_count++;
        if (latency > egress_latency_max)
          egress_latency_max = latency;
        if (latency > 12)
          fail($sformatf("first LLR beat valid %0d cycles after slot 15 with an empty buffer, limit 12", latency));
      end
    end
  end
  if (in_flight.size() > 0 && in_flight[0].complete && in_flight[0].first_valid < 0 && llr_ready !== 1'b1)
    in_flight[0].ready_dropped = 1;

  if (llr_valid === 1'b1 && llr_ready === 1'b1 && tracking && in_flight.size() > 0 && in_flight[0].complete) begin
    if (egress_beat == 0) begin
      if (llr_last !== 1'b0)
        fail("llr_last high on the first beat of a symbol");
      egress_low = llr_data;
      egress_beat = 1;
    end else begin
      if (llr_last !== 1'b1)
        fail("llr_last low on the second beat of a symbol");
      symbol = in_flight.pop_front();
      symbol.llrs = {llr_data, egress_low};
      egress_beat = 0;
      received.push_back(symbol);
      decoder_take(symbol);
    end
  end
  llr_was_pending = (llr_valid === 1'b1 && llr_ready !== 1'b1);
  llr_data_seen = llr_data;
  llr_last_seen = llr_last;
endfunction

// count-to-LLR-written latency, beat by beat at the pins of LLR0 and LLR1
// this bench never reaches into the design, so the measurement stays off unless the latency
// harness sets llr_write_on and reports each write through llr_write_seen
typedef struct {
  longint       accepted;
  int           slot;
  int           word;
} llr_write_t;

bit                 llr_write_on = '0;
bit                 llr_write_check = '0;
llr_write_t         llr_writes_due[$];
int                 llr_write_slot = '0;
int                 llr_write_word = '0;
int                 llr_write_max = -1;
longint             llr_write_count = '0;

// The buffer's fill pointer starts at word 0 after a datapath reset, so the check must start
// between the power-up and the first enable.
function automatic void llr_write_start();
  if (!llr_write_on)
    return;
  llr_writes_due.delete();
  llr_write_slot = 0;
  llr_write_word = 0;
  llr_write_max = -1;
  llr_write_count = 0;
  llr_write_check = 1;
endfunction

function automatic void llr_write_seen(input int macro, input logic [8:0] address, input logic [63:0] mask);
  llr_write_t beat;
  logic [63:0] mask_due;
  int latency;
  if (!llr_write_check)
    return;
  if (llr_writes_due.size() == 0) begin
    fail($sformatf("LLR%0d word %0d written with no count beat waiting", macro, address));
    return;
  end
  beat = llr_writes_due.pop_front();
  mask_due = 64'hFF << (8 * (beat.slot / 2));
  latency = int'(cycle - beat.accepted);
  if (macro != beat.slot % 2 || address !== 9'(beat.word) || mask !== mask_due)
    fail($sformatf("slot %0d taken at cycle %0d written into LLR%0d word %0d mask %h, expected LLR%0d word %0d mask %h",
                   beat.slot, beat.accepted, macro, address, mask, beat.slot % 2, beat.word, mask_due));
  llr_write_count++;
  if (latency > llr_write_max)
    llr_write_max = latency;
endfunction

function automatic void llr_write_report();
  if (!llr_write_on)
    return;
  llr_write_check = 0;
  $display("FIGURE llr_write_latency_cycles %0d", llr_write_max);
  note($sformatf("%0d count beats measured from the port to their LLR writes", llr_write_count));
  if (llr_write_count == 0)
    fail("no count beat measured from the port to its LLR write");
  if (llr_writes_due.size() > 0)
    fail($sformatf("%0d count beats never written into the LLR buffer", llr_writes_due.size()));
endfunction

always @(posedge clk_core)
  if (llr_write_check && cnt_valid === 1'b1 && cnt_ready === 1'b1) begin
    llr_writes_due.push_back('{cycle, llr_write_slot, llr_write_word});
    llr_write_slot = (llr_write_slot + 1) % 16;
    if (llr_write_slot == 0)
      llr_write_word = (llr_write_word + 1) % 512;
  end

// handshakes at the latest edge, for the drivers
bit                 cnt_taken = '0;
bit                 post_taken = '0;

// The stream ports are known closed only once rst_core_n has been held for eight edges, and from a
// random start the netlist's reset tree reaches them later than the RTL's, so no handshake is judged
// before that.
bit                 core_reset_settled = '0;

// The core-clock monitor holds no delay, and the drivers below wait in a process of their own.
// Sign-off compiles a long process that waits without optimization, with every function that it
// calls inlined, so the monitor's checks took most of each run's time while they shared one.
always @(posedge clk_core) begin
  longint owed_before;
  if (setup_done && !finished) begin
    if (core_reset_history[7:0] == 8'hFF)
      core_reset_settled = 1;
    cnt_taken = core_reset_settled && (cnt_valid === 1'b1 && cnt_ready === 1'b1);
    post_taken = core_reset_settled && (post_valid === 1'b1 && post_ready === 1'b1);
    owed_before = sb_owed();
    if (tracking && post_ready_strict && post_ready === 1'b1 && owed_before > 0 && !sb_posterior_due(sb_oldest_owed(), cycle)) begin
      if (sb_oldest_owed() != post_ready_early)
        fail($sformatf("post_ready high while no owed symbol has all 16 count beats in (symbol %0d owed)", sb_oldest_owed()));
      post_ready_early = sb_oldest_owed();
    end

    // ports that must be idle
    if (core_reset_history[7:0] == 8'hFF || cfg_reset_history[3:0] == 4'hF || (ports_idle && cycle >= ports_idle_from)) begin
      if (cnt_ready !== 1'b0 || post_ready !== 1'b0 || llr_valid !== 1'b0)
        fail($sformatf("stream port open in reset or isolation: cnt_ready %b post_ready %b llr_valid %b",
                       cnt_ready, post_ready, llr_valid));
    end
    if (expect_cnt_ready && cnt_ready !== 1'b1)
      fail("cnt_ready fell during full-rate traffic");

    if (cnt_taken) begin
      if (tracking)
        ingress_beat(cnt_data, cnt_last);
      source_slot++;
      if (source_slot == 16) begin
        source_busy = 0;
        source_slot = 0;
      end
    end

    if (tracking)
      egress_edge();
    else
      llr_was_pending = 0;

    if (post_taken) begin
      if (post_items.size() == 0)
        fail("posterior taken that the bench never offered");
      else
        post_items.pop_front();
      if (tracking)
        sb_posterior_taken(post_data, owed_before);
    end
    if (tracking && post_ready === 1'b1 && owed_before <= 0 && cycle >= post_check_from)
      fail("post_ready high while no symbol is owed a posterior");

    if (tracking)
      sb_step();
  end
end

// stream drivers, a skew after the edge
always @(posedge clk_core) begin
  if (setup_done && !finished) begin
    #(skew_ns);

    // count source
    if (!(cnt_valid === 1'b1 && !cnt_taken)) begin
      if (!source_busy && source_budget != 0 && !source_pause) begin
        generate_symbol();
        source_busy = 1;
        source_slot = 0;
        source_started++;
        if (source_budget > 0)
          source_budget--;
      end
      if (source_busy && source_slot != source_hold_slot && !chance(source_gap_percent)) begin
        cnt_valid = 1'b1;
        cnt_data = source_beats[source_slot];
        cnt_last = source_last[source_slot];
      end else begin
        cnt_valid = 1'b0;
        cnt_data = random_128();
        cnt_last = 1'($urandom);
      end
    end

    // LLR sink
    llr_ready = !llr_hold && !chance(llr_gap_percent);

    // posterior source
    if (!(post_valid === 1'b1 && !post_taken)) begin
      if (post_items.size() > 0 && !post_hold && post_items[0].not_before <= cycle && !chance(post_gap_percent)) begin
        post_valid = 1'b1;
        post_data = post_items[0].data;
      end else begin
        post_valid = 1'b0;
        post_data = random_128();
      end
    end
  end
end
