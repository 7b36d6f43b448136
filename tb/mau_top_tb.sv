`timescale 1ns/1ps

module mau_top_tb;

  import mau_tb_pkg::*;

  localparam int RING = 64;
  localparam int REQUIRED = 0;
  localparam int OPTIONAL = 1;
  localparam int ABSENT = 2;
  localparam int MAX_CANDIDATES = 8;
  localparam int HEADER_POOL = 0;
  localparam int HEADER_TOGGLE = 1;
  localparam int HEADER_HALF = 2;
  localparam int SUSTAINED_CYCLES = 20000;
  localparam int TRAFFIC_FULL = 0;
  localparam int TRAFFIC_SPARSE = 1;

  // design ports
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hv_in_valid = 1'b0;
  header_t hv_in_data = '0;
  logic hv_out_valid;
  header_t hv_out_data;
  logic [T-1:0] mi_hit [STAGES];
  logic [48*T-1:0] mi_instr [STAGES];
  logic [48*T-1:0] mi_data [STAGES];
  logic mo_valid [STAGES];
  logic [T-1:0] mo_commit [STAGES];
  logic cfg_clk = 1'b0;
  logic cfg_rst_n = 1'b0;
  logic cfg_req = 1'b0;
  logic cfg_write = 1'b0;
  logic [11:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic cfg_ack;
  logic [31:0] cfg_rdata;
  logic cfg_err;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [71:0] scan_in = '0;
  logic [71:0] scan_out;

  mau_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hv_in_valid(hv_in_valid),
    .hv_in_data(hv_in_data),
    .hv_out_valid(hv_out_valid),
    .hv_out_data(hv_out_data),
    .mi_s0_hit(mi_hit[0]),
    .mi_s0_instr(mi_instr[0]),
    .mi_s0_data(mi_data[0]),
    .mo_s0_valid(mo_valid[0]),
    .mo_s0_commit(mo_commit[0]),
    .mi_s1_hit(mi_hit[1]),
    .mi_s1_instr(mi_instr[1]),
    .mi_s1_data(mi_data[1]),
    .mo_s1_valid(mo_valid[1]),
    .mo_s1_commit(mo_commit[1]),
    .mi_s2_hit(mi_hit[2]),
    .mi_s2_instr(mi_instr[2]),
    .mi_s2_data(mi_data[2]),
    .mo_s2_valid(mo_valid[2]),
    .mo_s2_commit(mo_commit[2]),
    .mi_s3_hit(mi_hit[3]),
    .mi_s3_instr(mi_instr[3]),
    .mi_s3_data(mi_data[3]),
    .mo_s3_valid(mo_valid[3]),
    .mo_s3_commit(mo_commit[3]),
    .mi_s4_hit(mi_hit[4]),
    .mi_s4_instr(mi_instr[4]),
    .mi_s4_data(mi_data[4]),
    .mo_s4_valid(mo_valid[4]),
    .mo_s4_commit(mo_commit[4]),
    .mi_s5_hit(mi_hit[5]),
    .mi_s5_instr(mi_instr[5]),
    .mi_s5_data(mi_data[5]),
    .mo_s5_valid(mo_valid[5]),
    .mo_s5_commit(mo_commit[5]),
    .mi_s6_hit(mi_hit[6]),
    .mi_s6_instr(mi_instr[6]),
    .mi_s6_data(mi_data[6]),
    .mo_s6_valid(mo_valid[6]),
    .mo_s6_commit(mo_commit[6]),
    .mi_s7_hit(mi_hit[7]),
    .mi_s7_instr(mi_instr[7]),
    .mi_s7_data(mi_data[7]),
    .mo_s7_valid(mo_valid[7]),
    .mo_s7_commit(mo_commit[7]),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(cfg_rst_n),
    .cfg_req(cfg_req),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata),
    .cfg_err(cfg_err),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name = "random";
  int unsigned seed = 1;
  real period_ns = 0.943;
  int period_ps = 943;
  int low_ps = 471;
  int high_ps = 472;
  int cfg_phase_ps = 1000;
  real run_limit_ns = 400000.0;
  int fails = 0;
  int cycle = 0;
  int cfg_cycle = 0;
  bit clk_checks = 1'b0;
  bit debug = 1'b0;
  bit cfg_checks = 1'b0;

  // statistics
  int vectors_sent = 0;
  int idle_slots = 0;
  int vectors_checked = 0;
  int commits_checked = 0;
  int reads_checked = 0;
  int accesses = 0;

  // workload figures
  bit measuring = 1'b0;
  // the virus build binds its dumper here; the bench itself writes no file
  bit dump_start = 1'b0;
  bit workload_mode = 1'b0;
  int out_count = 0;
  int out_first = -1;
  int out_last = -1;
  int latency_max = 0;
  int latency_min = 1000;

  function automatic void fail(string what);
    fails++;
    if (fails <= 40)
      $display("BENCH FAIL cycle %0d, %0.3f ns: %s", cycle, $realtime, what);
  endfunction

  task automatic finish_run();
    $display("note: %0d vectors sent, %0d idle slots, %0d vectors and %0d commit vectors checked, %0d accesses, %0d reads checked",
             vectors_sent, idle_slots, vectors_checked, commits_checked, accesses, reads_checked);
    if (fails == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d checks failed", fails);
    $finish;
  endtask

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic int chance(int percent);
    return int'($urandom_range(99) < percent);
  endfunction

  // clocks

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge cfg_clk)
    cfg_cycle <= cfg_cycle + 1;

  // a reset edge must keep clear of every clock edge to avoid a race in zero-delay simulation
  function automatic bit edge_near(longint time_ps);
    longint phase;
    phase = time_ps % period_ps;
    if (phase < 30 || phase > period_ps - 30)
      return 1'b1;
    if (phase > low_ps - 30 && phase < low_ps + 30)
      return 1'b1;
    phase = (time_ps - cfg_phase_ps) % 4000;
    if (phase < 0)
      phase += 4000;
    if (phase < 30 || phase > 3970)
      return 1'b1;
    return 1'b0;
  endfunction

  task automatic safe_pair(real width_ns);
    longint start;
    longint width;
    int shift;
    start = now_ps();
    width = longint'(width_ns * 1000.0 + 0.5);
    shift = 0;
    while (edge_near(start + shift) || edge_near(start + shift + width))
      shift += 7;
    if (shift > 0)
      #(shift / 1000.0);
  endtask

  // scoreboard state

  VectorRecord ring [RING];
  ResetRecord resets [$];
  ResetRecord open_reset;

  WordHistory history [STAGES*W];
  int event_serial = 0;
  int event_tile [int];
  int event_word [int];
  int ordered_min [int];
  int ordered_max [int];
  int wrong_vectors [int];
  int wrong_last [int];

  logic [31:0] rb_data [STAGES][W];
  logic [6:0] rb_check [STAGES][W];
  bit corrupted [STAGES][W];
  logic [15:0] single_cnt [STAGES];
  logic [7:0] double_err = '0;
  logic [13:0] inject_model = '0;
  // STATUS after both resets together is not specified, and it can still change until the core's stretched reset
  // indication has passed the host side's synchronizer, so it is learned from the first read after that
  int status_model = 2;
  real status_settle = 0.0;

  ConfigEvent unresolved [STAGES*W];
  logic [31:0] unresolved_old [STAGES*W];

  header_t last_out = '0;
  bit have_last_out = 1'b0;

  // cluster model and traffic
  logic [63:0] salt = '0;
  int hit_pct [STAGES][T];
  int enable_pct = 85;
  int dest_pct = 85;
  int key_a [STAGES][T];
  int key_b [STAGES][T];
  bit fixed_on [STAGES][T];
  logic [47:0] fixed_instr [STAGES][T];
  logic [47:0] fixed_data [STAGES][T];
  logic [15:0] pool [8];
  int kept_container = -1;

  bit traffic_on = 1'b0;
  int traffic_mode = TRAFFIC_FULL;
  int header_mode = HEADER_POOL;
  int gap_left = 0;
  header_t header_state = '0;
  header_t force_mask = '0;
  header_t force_value = '0;
  header_t last_sent = '0;
  int last_sent_cycle = -2;
  int half_pairs = 0;
  bit inputs_quiet = 1'b0;

  logic [31:0] program_words [STAGES][W];

  function automatic void init_model();
    for (int i = 0; i < STAGES*W; i++) begin
      history[i] = new;
      history[i].base_value = '0;
      history[i].base_finish = -1000;
      unresolved[i] = null;
    end
    for (int k = 0; k < STAGES; k++) begin
      single_cnt[k] = '0;
      for (int w = 0; w < W; w++) begin
        rb_data[k][w] = '0;
        rb_check[k][w] = '0;
        corrupted[k][w] = 1'b0;
        program_words[k][w] = '0;
      end
      for (int t = 0; t < T; t++) begin
        hit_pct[k][t] = 75;
        key_a[k][t] = $urandom_range(CONTAINERS - 1);
        key_b[k][t] = $urandom_range(CONTAINERS - 1);
        fixed_on[k][t] = 1'b0;
        fixed_instr[k][t] = '0;
        fixed_data[k][t] = '0;
      end
      mi_hit[k] = '0;
      mi_instr[k] = '0;
      mi_data[k] = '0;
    end
    for (int i = 0; i < RING; i++)
      ring[i] = null;
    for (int i = 0; i < 8; i++)
      pool[i] = 16'($urandom);
    pool[0] = 16'h0000;
    pool[1] = 16'hffff;
  endfunction

  function automatic void set_profile(int hit, int enable, int dest);
    enable_pct = enable;
    dest_pct = dest;
    for (int k = 0; k < STAGES; k++)
      for (int t = 0; t < T; t++)
        hit_pct[k][t] = hit;
  endfunction

  // configuration timeline

  // queue methods go through a local handle, since Verilator 5.046 applies them to a stale copy of an indexed element
  function automatic ConfigEvent open_event(int tile, int word, int start);
    ConfigEvent e;
    WordHistory word_history;
    e = new;
    e.serial = event_serial;
    e.id = event_serial;
    event_tile[event_serial] = tile;
    event_word[event_serial] = word;
    event_serial++;
    e.start = start;
    e.finish = FOREVER;
    e.final_value = '0;
    word_history = history[tile*W + word];
    word_history.events.push_back(e);
    return e;
  endfunction

  function automatic void event_value(ConfigEvent e, logic [31:0] value, bit corrupt);
    e.values.push_back(value);
    e.corrupt.push_back(corrupt);
  endfunction

  function automatic logic [31:0] current_value(int tile, int word);
    int index;
    index = tile*W + word;
    if (history[index].events.size() == 0)
      return history[index].base_value;
    return history[index].events[history[index].events.size() - 1].final_value;
  endfunction

  function automatic void fold_events(int c);
    ConfigEvent e;
    WordHistory word_history;
    for (int index = 0; index < STAGES*W; index++) begin
      word_history = history[index];
      while (word_history.events.size() > 0) begin
        e = word_history.events[0];
        if (e.finish >= c - 16)
          break;
        void'(word_history.events.pop_front());
        if (e.finish >= word_history.base_finish) begin
          word_history.base_value = e.final_value;
          word_history.base_finish = e.finish;
        end
      end
    end
  endfunction

  // candidate values of a word for a vector that reads it in cycle t
  function automatic int query(int tile, int word, int t, output candidate_t list [MAX_CANDIDATES]);
    int index;
    int open_count;
    int open_id;
    int n;
    bit merged;
    logic [31:0] settled;
    int settled_finish;
    ConfigEvent e;
    candidate_t pending [$];
    candidate_t item;

    index = tile*W + word;
    settled = history[index].base_value;
    settled_finish = history[index].base_finish;
    open_count = 0;
    open_id = -1;
    for (int i = 0; i < history[index].events.size(); i++) begin
      e = history[index].events[i];
      if (e.start > t)
        continue;
      if (e.finish < t) begin
        if (e.finish >= settled_finish) begin
          settled = e.final_value;
          settled_finish = e.finish;
        end
      end else begin
        open_count++;
        open_id = e.id;
        for (int j = 0; j < e.values.size(); j++) begin
          item.value = e.values[j];
          item.corrupt_event = e.corrupt[j] ? e.serial : -1;
          item.event_id = e.id;
          item.choice = j + 1;
          pending.push_back(item);
        end
      end
    end

    item.value = settled;
    item.corrupt_event = -1;
    item.event_id = (open_count == 1) ? open_id : -1;
    item.choice = 0;
    pending.push_front(item);

    n = 0;
    foreach (pending[i]) begin
      item = pending[i];
      if (open_count > 1)
        item.event_id = -1;
      merged = 1'b0;
      for (int j = 0; j < n; j++) begin
        if (!merged && list[j].value == item.value) begin
          if (list[j].corrupt_event != item.corrupt_event)
            list[j].corrupt_event = -1;
          if (list[j].choice != item.choice)
            list[j].choice = -1;
          merged = 1'b1;
        end
      end
      if (!merged) begin
        if (n == MAX_CANDIDATES) begin
          fail("scoreboard: too many candidate values for one configuration word");
        end else begin
          list[n] = item;
          n++;
        end
      end
    end
    return n;
  endfunction

  // reset windows

  function automatic bit overlap(int low_a, int high_a, int low_b, int high_b);
    return low_a <= high_b && low_b <= high_a;
  endfunction

  function automatic int output_status(VectorRecord r, int edge_index);
    int captured;
    int low;
    if (r.lost)
      return ABSENT;
    captured = r.cycle + 1;
    foreach (resets[i])
      if (overlap(captured, edge_index, resets[i].definite_low, resets[i].definite_high))
        return ABSENT;
    low = (r.present + 1 > captured) ? r.present + 1 : captured;
    foreach (resets[i])
      if (overlap(low, edge_index, resets[i].possible_low, resets[i].possible_high))
        return OPTIONAL;
    return REQUIRED;
  endfunction

  function automatic VectorRecord find_record(int n);
    VectorRecord r;
    if (n < 0)
      return null;
    r = ring[n % RING];
    if (r == null)
      return null;
    if (r.cycle != n)
      return null;
    return r;
  endfunction

  // stage evaluation over every candidate configuration

  function automatic bit same_entry(Variant v, int id, int choice, int read_cycle);
    for (int i = 0; i < v.event_ids.size(); i++)
      if (v.event_ids[i] == id && v.choices[i] == choice && v.read_cycles[i] == read_cycle)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void evaluate(VectorRecord r, int k, int read_cycle);
    candidate_t list [W][MAX_CANDIDATES];
    int count [W];
    int pick;
    int combos;
    int rest;
    bit merged;
    Variant v;
    Variant nv;
    Variant o;
    Variant result [$];
    tile_words_t words;
    header_t h_out;
    logic [T-1:0] applied;
    int keep_ids [$];
    int keep_choices [$];
    int keep_cycles [$];

    combos = 1;
    for (int w = 0; w < W; w++) begin
      count[w] = query(k, w, read_cycle, list[w]);
      combos = combos * count[w];
    end
    if (combos * r.variants.size() > 256) begin
      fail($sformatf("scoreboard: %0d candidate configurations at stage %0d", combos * r.variants.size(), k));
      r.failed = 1'b1;
      return;
    end

    foreach (r.variants[i]) begin
      v = r.variants[i];
      for (int index = 0; index < combos; index++) begin
        nv = new;
        nv.corrupt_event = v.corrupt_event;
        nv.event_ids = v.event_ids;
        nv.choices = v.choices;
        nv.read_cycles = v.read_cycles;
        rest = index;
        for (int w = 0; w < W; w++) begin
          pick = rest % count[w];
          rest = rest / count[w];
          words[32*w +: 32] = list[w][pick].value;
          if (count[w] > 1) begin
            if (list[w][pick].corrupt_event >= 0)
              nv.corrupt_event = list[w][pick].corrupt_event;
            if (list[w][pick].event_id >= 0 && list[w][pick].choice >= 0) begin
              nv.event_ids.push_back(list[w][pick].event_id);
              nv.choices.push_back(list[w][pick].choice);
              nv.read_cycles.push_back(read_cycle);
            end
          end
        end
        stage(v.h, r.hit[k], r.instr[k], r.data[k], words, h_out, applied);
        nv.h = h_out;
        nv.commit = applied;

        merged = 1'b0;
        foreach (result[j]) begin
          o = result[j];
          if (!merged && o.h == nv.h && o.commit == nv.commit) begin
            merged = 1'b1;
            if (o.corrupt_event != nv.corrupt_event)
              o.corrupt_event = -1;
            keep_ids.delete();
            keep_choices.delete();
            keep_cycles.delete();
            for (int e = 0; e < o.event_ids.size(); e++) begin
              if (same_entry(nv, o.event_ids[e], o.choices[e], o.read_cycles[e])) begin
                keep_ids.push_back(o.event_ids[e]);
                keep_choices.push_back(o.choices[e]);
                keep_cycles.push_back(o.read_cycles[e]);
              end
            end
            o.event_ids = keep_ids;
            o.choices = keep_choices;
            o.read_cycles = keep_cycles;
          end
        end
        if (!merged)
          result.push_back(nv);
      end
    end
    r.variants = result;
  endfunction

  // a vector that saw a word read in cycle t must not see an older value than one seen earlier
  function automatic void observe(int id, int choice, int read_cycle);
    int key;
    int other;
    key = id * 16 + choice;
    for (int c = 0; c < 16; c++) begin
      other = id * 16 + c;
      if ((c < choice && ordered_max.exists(other) && ordered_max[other] >= read_cycle) ||
          (c > choice && ordered_min.exists(other) && ordered_min[other] <= read_cycle))
        fail($sformatf("tile %0d word %0d: the vector that read it in cycle %0d saw value %0d of write event %0d, after value %0d in cycles %0d to %0d",
                       event_tile[id], event_word[id], read_cycle, choice, id, c, ordered_min[other], ordered_max[other]));
    end
    if (!ordered_min.exists(key) || ordered_min[key] > read_cycle)
      ordered_min[key] = read_cycle;
    if (!ordered_max.exists(key) || ordered_max[key] < read_cycle)
      ordered_max[key] = read_cycle;
  endfunction

  function automatic void settle(VectorRecord r);
    int corrupt;
    int read_cycle;
    bit same;
    Variant first;
    first = r.variants[0];
    corrupt = first.corrupt_event;
    foreach (r.variants[i])
      if (r.variants[i].corrupt_event != corrupt)
        corrupt = -1;
    if (corrupt >= 0) begin
      if (wrong_vectors.exists(corrupt))
        wrong_vectors[corrupt]++;
      else
        wrong_vectors[corrupt] = 1;
      read_cycle = r.cycle + 2 + 5*event_tile[corrupt];
      if (!wrong_last.exists(corrupt) || wrong_last[corrupt] < read_cycle)
        wrong_last[corrupt] = read_cycle;
    end
    for (int i = 0; i < first.event_ids.size(); i++) begin
      same = 1'b1;
      for (int j = 1; j < r.variants.size(); j++)
        if (!same_entry(r.variants[j], first.event_ids[i], first.choices[i], first.read_cycles[i]))
          same = 1'b0;
      if (same)
        observe(first.event_ids[i], first.choices[i], first.read_cycles[i]);
    end
  endfunction

  function automatic string header_difference(header_t expected, header_t seen);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int c = 0; c < CONTAINERS; c++) begin
      if (container(expected, c) != container(seen, c) && shown < 4) begin
        text = {text, $sformatf(" container %0d expected %04h seen %04h", c, container(expected, c), container(seen, c))};
        shown++;
      end
    end
    return text;
  endfunction

  function automatic void debug_stage(VectorRecord r, int k, int read_cycle);
    candidate_t list [MAX_CANDIDATES];
    int count;
    foreach (r.variants[i])
      $display("note:   variant %0d commit %b", i, r.variants[i].commit);
    for (int w = 0; w < W; w++) begin
      count = query(k, w, read_cycle, list);
      for (int i = 0; i < count; i++)
        $display("note:   tile %0d word %0d candidate %08h event %0d choice %0d", k, w, list[i].value, list[i].event_id, list[i].choice);
    end
    $display("note:   hit %b instr %h data %h", r.hit[k], r.instr[k], r.data[k]);
    for (int w = 0; w < W; w++) begin
      $display("note:   tile %0d word %0d base %08h until %0d", k, w, history[k*W + w].base_value, history[k*W + w].base_finish);
      foreach (history[k*W + w].events[i])
        $display("note:     event %0d cycles %0d to %0d final %08h", history[k*W + w].events[i].serial,
                 history[k*W + w].events[i].start, history[k*W + w].events[i].finish, history[k*W + w].events[i].final_value);
    end
  endfunction

  // output checks

  function automatic void check_stage(int k, int c);
    VectorRecord r;
    Variant matched [$];
    int n;
    int status;
    logic valid;
    logic [T-1:0] commit;

    valid = mo_valid[k];
    commit = mo_commit[k];
    if (!valid && commit != '0)
      fail($sformatf("stage %0d: mo_commit %b while mo_valid is low", k, commit));
    n = c - 4 - 5*k;
    r = find_record(n);
    if (r == null) begin
      if (valid)
        fail($sformatf("stage %0d: mo_valid high with no vector at the stage", k));
      return;
    end
    status = output_status(r, c);
    if (!valid) begin
      if (status == REQUIRED)
        fail($sformatf("stage %0d: mo_valid low for the vector sent in cycle %0d", k, n));
      r.lost = 1'b1;
      return;
    end
    if (status == ABSENT) begin
      fail($sformatf("stage %0d: mo_valid high for the vector sent in cycle %0d, which a core reset must drop", k, n));
      r.failed = 1'b1;
      return;
    end
    r.present = c;
    if (r.failed)
      return;
    evaluate(r, k, n + 2 + 5*k);
    if (r.failed)
      return;
    foreach (r.variants[i])
      if (r.variants[i].commit == commit)
        matched.push_back(r.variants[i]);
    commits_checked++;
    if (matched.size() == 0) begin
      fail($sformatf("stage %0d: vector sent in cycle %0d, mo_commit expected %b seen %b",
                     k, n, r.variants[0].commit, commit));
      if (debug)
        debug_stage(r, k, n + 2 + 5*k);
      r.failed = 1'b1;
      return;
    end
    if (workload_mode && commit != '1)
      fail($sformatf("workload: stage %0d committed %b, not every table", k, commit));
    if (workload_mode)
      for (int s = 0; s < 2*T; s++)
        if (!r.instr[k][24*s] || r.instr[k][24*s+5 +: 5] >= 24)
          fail($sformatf("workload: stage %0d slot %0d of the vector sent in cycle %0d writes no container", k, s, n));
    r.variants = matched;
  endfunction

  function automatic void check_header_out(int c);
    VectorRecord r;
    Variant matched [$];
    int n;
    int status;
    logic valid;
    header_t data;

    valid = hv_out_valid;
    data = hv_out_data;
    if (!valid && have_last_out && data != last_out) begin
      fail($sformatf("hv_out_data changed while hv_out_valid is low:%s", header_difference(last_out, data)));
      last_out = data;
    end
    if (valid) begin
      last_out = data;
      have_last_out = 1'b1;
    end
    n = c - 41;
    r = find_record(n);
    if (r == null) begin
      if (valid)
        fail("hv_out_valid high with no vector due");
      return;
    end
    status = output_status(r, c);
    if (!valid) begin
      if (status == REQUIRED)
        fail($sformatf("hv_out_valid low for the vector sent in cycle %0d", n));
      r.lost = 1'b1;
      return;
    end
    if (status == ABSENT) begin
      fail($sformatf("hv_out_valid high for the vector sent in cycle %0d, which a core reset must drop", n));
      return;
    end
    r.present = c;
    if (measuring) begin
      out_count++;
      if (out_first < 0)
        out_first = c;
      out_last = c;
      if (c - n > latency_max)
        latency_max = c - n;
      if (c - n < latency_min)
        latency_min = c - n;
    end
    if (r.failed)
      return;
    foreach (r.variants[i])
      if (r.variants[i].h == data)
        matched.push_back(r.variants[i]);
    vectors_checked++;
    if (matched.size() == 0) begin
      fail($sformatf("hv_out_data of the vector sent in cycle %0d:%s", n, header_difference(r.variants[0].h, data)));
      return;
    end
    r.variants = matched;
    settle(r);
  endfunction

  // cluster model

  function automatic void lookup(int k, header_t h0, output logic [T-1:0] hit,
                                 output logic [48*T-1:0] instr, output logic [48*T-1:0] data);
    logic [31:0] key;
    logic [63:0] r0;
    logic [63:0] r1;
    logic [63:0] r2;
    logic [63:0] r3;
    for (int t = 0; t < T; t++) begin
      key = {container(h0, key_a[k][t]), container(h0, key_b[k][t])};
      r0 = mix64(salt ^ {key, 8'(k), 8'(t), 16'h5a3c});
      r1 = mix64(r0 ^ 64'h1);
      r2 = mix64(r0 ^ 64'h2);
      r3 = mix64(r0 ^ 64'h3);
      hit[t] = (int'(r0[47:32]) % 100) < hit_pct[k][t];
      instr[48*t +: 24] = make_slot(r1, enable_pct, dest_pct);
      instr[48*t+24 +: 24] = make_slot(r2, enable_pct, dest_pct);
      // no slot writes the kept container, so every later gateway sees it as it was sent
      if (kept_container >= 0) begin
        if (instr[48*t+5 +: 5] == kept_container)
          instr[48*t+5 +: 5] = 5'd24;
        if (instr[48*t+29 +: 5] == kept_container)
          instr[48*t+29 +: 5] = 5'd24;
      end
      data[48*t +: 48] = r3[47:0];
      if (fixed_on[k][t]) begin
        instr[48*t +: 48] = fixed_instr[k][t];
        data[48*t +: 48] = fixed_data[k][t];
      end
    end
  endfunction

  function automatic header_t random_bits();
    header_t h;
    for (int i = 0; i < 12; i++)
      h[32*i +: 32] = $urandom;
    return h;
  endfunction

  // a partial shuffle of the bit positions, so that exactly half of them flip
  function automatic header_t half_flips();
    int position [16*CONTAINERS];
    int pick;
    int kept;
    header_t flips;
    for (int i = 0; i < 16*CONTAINERS; i++)
      position[i] = i;
    flips = '0;
    for (int i = 0; i < 8*CONTAINERS; i++) begin
      pick = $urandom_range(16*CONTAINERS - 1, i);
      kept = position[i];
      position[i] = position[pick];
      position[pick] = kept;
      flips[position[i]] = 1'b1;
    end
    return flips;
  endfunction

  function automatic logic [48*T-1:0] random_match();
    logic [48*T-1:0] value;
    for (int i = 0; i < 48*T; i += 16)
      value[i +: 16] = 16'($urandom);
    return value;
  endfunction

  function automatic header_t next_header();
    header_t h;
    logic [15:0] value;
    if (header_mode == HEADER_TOGGLE) begin
      header_state = header_state ^ random_bits();
      h = header_state;
    end else if (header_mode == HEADER_HALF) begin
      header_state = header_state ^ half_flips();
      h = header_state;
    end else begin
      for (int c = 0; c < CONTAINERS; c++) begin
        case ($urandom_range(9))
          6: value = 16'h0000;
          7: value = 16'hffff;
          8: value = pool[$urandom_range(7)];
          9: value = 16'($urandom_range(15));
          default: value = 16'($urandom);
        endcase
        h[16*c +: 16] = value;
      end
    end
    return (h & ~force_mask) | (force_value & force_mask);
  endfunction

  function automatic bit traffic_slot();
    if (!traffic_on)
      return 1'b0;
    if (traffic_mode == TRAFFIC_FULL)
      return 1'b1;
    if (gap_left > 0) begin
      gap_left--;
      return 1'b0;
    end
    if (chance(2)) begin
      gap_left = 1 + $urandom_range(6);
      return 1'b0;
    end
    return !chance(7);
  endfunction

  task automatic drive(int c);
    VectorRecord r;
    Variant v;
    header_t h0;
    if (traffic_slot()) begin
      h0 = next_header();
      if (header_mode == HEADER_HALF && last_sent_cycle == c - 1) begin
        if ($countones(h0 ^ last_sent) != 8*CONTAINERS)
          fail($sformatf("virus: %0d header bits flipped from the last vector, not %0d",
                         $countones(h0 ^ last_sent), 8*CONTAINERS));
        half_pairs++;
      end
      last_sent = h0;
      last_sent_cycle = c;
      r = new;
      r.cycle = c;
      r.present = c;
      r.lost = 1'b0;
      r.failed = 1'b0;
      for (int k = 0; k < STAGES; k++)
        lookup(k, h0, r.hit[k], r.instr[k], r.data[k]);
      v = new;
      v.h = h0;
      v.commit = '0;
      v.corrupt_event = -1;
      r.variants.push_back(v);
      ring[c % RING] = r;
      hv_in_valid <= 1'b1;
      hv_in_data <= h0;
      vectors_sent++;
    end else begin
      ring[c % RING] = null;
      hv_in_valid <= 1'b0;
      if (!inputs_quiet)
        hv_in_data <= random_bits();
      if (traffic_on)
        idle_slots++;
    end

    // match results reach stage k five cycles apart
    for (int k = 0; k < STAGES; k++) begin
      r = find_record(c - 1 - 5*k);
      if (r != null) begin
        mi_hit[k] <= r.hit[k];
        mi_instr[k] <= r.instr[k];
        mi_data[k] <= r.data[k];
      end else if (!inputs_quiet) begin
        mi_hit[k] <= T'($urandom);
        mi_instr[k] <= random_match();
        mi_data[k] <= random_match();
      end
    end
    if (!inputs_quiet)
      scan_in <= {8'($urandom), $urandom, $urandom};
  endtask

  function automatic void housekeeping(int c);
    ResetRecord kept [$];
    if (c % 8 == 0)
      fold_events(c);
    foreach (resets[i])
      if (resets[i].possible_high >= c - 100)
        kept.push_back(resets[i]);
    resets = kept;
  endfunction

  task automatic clk_step();
    int c;
    c = cycle;
    if (c > 2 && scan_out != '0)
      fail($sformatf("scan_out %h while test_mode is low", scan_out));
    if (clk_checks) begin
      for (int k = 0; k < STAGES; k++)
        check_stage(k, c);
      check_header_out(c);
    end
    housekeeping(c);
    drive(c);
  endtask

  always @(negedge clk)
    clk_step();

  // register model

  function automatic bit tile_corrupted(int tile);
    for (int w = 0; w < W; w++)
      if (corrupted[tile][w])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic [31:0] model_read(logic [11:0] address);
    int tile;
    int word;
    int index;
    tile = int'(address[10:8]);
    word = int'(address[3:0]);
    if (!address[11]) begin
      if (address[7:4] == 4'h0 && word < W)
        return rb_data[tile][word];
      if (address[7:4] == 4'h1 && word < W)
        return {25'b0, rb_check[tile][word]};
      return '0;
    end
    if (address[11:8] != 4'h8)
      return '0;
    index = int'(address[7:0]);
    if (index == REG_ID)
      return {16'h4d41, 8'd8, 8'(T)};
    if (index == REG_STATUS)
      return {31'b0, status_model == 1};
    if (index == REG_DOUBLE_ERR)
      return {24'b0, double_err};
    if (index == REG_INJECT)
      return {18'b0, inject_model};
    if (index >= REG_SINGLE_CNT && index < REG_SINGLE_CNT + STAGES)
      return {16'b0, single_cnt[index - REG_SINGLE_CNT]};
    return '0;
  endfunction

  // cfg_err follows the double-error flags once every pending change has settled
  int err_holds = 0;
  real err_deadline = 0.0;

  function automatic void err_hold();
    err_holds++;
  endfunction

  function automatic void err_release();
    err_holds--;
    if (err_holds == 0)
      err_deadline = $realtime + 48.0;
  endfunction

  function automatic void apply_write(logic [11:0] address, logic [31:0] wdata, logic [38:0] flips, ConfigEvent e);
    int tile;
    int word;
    int index;
    int upsets;
    if (is_word_address(address, tile, word)) begin
      index = tile*W + word;
      upsets = $countones(flips);
      if (upsets == 2) begin
        rb_data[tile][word] = wdata ^ flips[31:0];
        rb_check[tile][word] = secded_check(wdata) ^ flips[38:32];
        corrupted[tile][word] = 1'b1;
        double_err[tile] = 1'b1;
        e.final_value = wdata ^ flips[31:0];
        e.finish = cycle;
      end else begin
        rb_data[tile][word] = wdata;
        rb_check[tile][word] = secded_check(wdata);
        corrupted[tile][word] = 1'b0;
        if (upsets == 1 && single_cnt[tile] != 16'hffff)
          single_cnt[tile]++;
        e.final_value = wdata;
        e.finish = cycle + ((upsets == 1 && flips[31:0] != '0) ? W + 3 : 0);
      end
      if (inject_model[6] || inject_model[13])
        inject_model = '0;
      if (unresolved[index] != null) begin
        unresolved[index].final_value = current_value(tile, word);
        unresolved[index].finish = e.start;
        unresolved[index] = null;
      end
      return;
    end
    if (address[11:8] != 4'h8)
      return;
    index = int'(address[7:0]);
    if (index == REG_STATUS && wdata[0] && (status_model != 2 || acc_req_time > status_settle))
      status_model = 0;
    if (index == REG_DOUBLE_ERR)
      for (int k = 0; k < STAGES; k++)
        if (wdata[k] && !tile_corrupted(k))
          double_err[k] = 1'b0;
    if (index == REG_INJECT)
      inject_model = wdata[13:0];
    if (index >= REG_SINGLE_CNT && index < REG_SINGLE_CNT + STAGES)
      single_cnt[index - REG_SINGLE_CNT] = '0;
  endfunction

  // configuration host

  bit acc_active = 1'b0;
  bit acc_write;
  logic [11:0] acc_addr;
  logic [31:0] acc_wdata;
  int acc_req_cycle = 0;
  real acc_req_time = 0.0;
  bit acc_core_reset;
  real acc_reset_time;
  ConfigEvent acc_event;
  logic [31:0] acc_expect;
  logic [38:0] acc_flips;
  bit acc_err_hold;
  logic [31:0] acc_old_value;
  int last_access_cycles = 0;

  bit core_low = 1'b0;
  bit cfg_low = 1'b0;
  real last_core_rise = 0.0;
  int core_rise_cycle = 0;
  real last_cfg_rise = 0.0;
  int cfg_grace_until = 0;
  bit ack_prev = 1'b0;

  function automatic void access_begin(bit write, logic [11:0] address, logic [31:0] wdata);
    int tile;
    int word;
    acc_active = 1'b1;
    acc_write = write;
    acc_addr = address;
    acc_wdata = wdata;
    acc_req_cycle = cycle;
    acc_req_time = $realtime;
    acc_core_reset = 1'b0;
    acc_event = null;
    acc_err_hold = 1'b0;
    acc_flips = '0;
    acc_expect = model_read(address);
    accesses++;
    if (!write)
      return;
    if (is_word_address(address, tile, word)) begin
      acc_flips = inject_flips(inject_model);
      acc_old_value = current_value(tile, word);
      acc_event = open_event(tile, word, cycle);
      if ($countones(acc_flips) == 1 && acc_flips[31:0] != '0) begin
        event_value(acc_event, wdata ^ acc_flips[31:0], 1'b1);
        event_value(acc_event, wdata, 1'b0);
      end else if ($countones(acc_flips) == 2) begin
        event_value(acc_event, wdata ^ acc_flips[31:0], 1'b0);
      end else begin
        event_value(acc_event, wdata, 1'b0);
      end
      acc_event.final_value = wdata;
      if ($countones(acc_flips) == 2) begin
        err_hold();
        acc_err_hold = 1'b1;
      end
    end else if (address == top_address(REG_DOUBLE_ERR) && (wdata[7:0] & double_err) != '0) begin
      err_hold();
      acc_err_hold = 1'b1;
    end
  endfunction

  function automatic void check_read(logic [31:0] rdata, bit early);
    logic [31:0] expected;
    int tile;
    int word;
    int index;
    reads_checked++;
    index = -1;
    if (is_word_address(acc_addr, tile, word))
      if (unresolved[tile*W + word] != null)
        index = tile*W + word;
    if (index >= 0) begin
      if (rdata != unresolved[index].values[0] && rdata != unresolved_old[index]) begin
        fail($sformatf("read of %03h after an abandoned write: expected %08h or %08h, seen %08h",
                       acc_addr, unresolved_old[index], unresolved[index].values[0], rdata));
        return;
      end
      unresolved[index].final_value = rdata;
      unresolved[index].finish = cycle;
      unresolved[index] = null;
      rb_data[tile][word] = rdata;
      rb_check[tile][word] = secded_check(rdata);
      return;
    end
    if (acc_addr == top_address(REG_STATUS) && status_model == 2 && !(acc_core_reset && early)) begin
      if (rdata[31:1] != '0)
        fail($sformatf("STATUS read %08h", rdata));
      if (acc_req_time > status_settle)
        status_model = rdata[0];
      return;
    end
    expected = (acc_core_reset && !early) ? model_read(acc_addr) : acc_expect;
    if (rdata != expected)
      fail($sformatf("read of %03h: expected %08h, seen %08h", acc_addr, expected, rdata));
  endfunction

  function automatic void access_end(bit done, logic [31:0] rdata);
    int tile;
    int word;
    bit early;
    string outcome;
    acc_active = 1'b0;
    last_access_cycles = cycle - acc_req_cycle;
    if (debug) begin
      outcome = done ? "" : ", abandoned";
      if (acc_core_reset)
        outcome = {outcome, ", across a core reset"};
      $display("note: %s %03h %08h from cycle %0d to %0d%s", acc_write ? "write" : "read", acc_addr,
               acc_write ? acc_wdata : rdata, acc_req_cycle, cycle, outcome);
    end
    if (!done) begin
      // abandoned by a configuration reset
      if (acc_write && acc_event != null) begin
        acc_event.id = -1;
        if (acc_core_reset) begin
          acc_event.final_value = '0;
          acc_event.finish = cycle + 8;
        end else if (is_word_address(acc_addr, tile, word)) begin
          unresolved[tile*W + word] = acc_event;
          unresolved_old[tile*W + word] = acc_old_value;
        end
      end
      if (acc_err_hold)
        err_release();
      return;
    end
    early = acc_core_reset && ($realtime - acc_reset_time <= 40.0);
    if (!acc_write) begin
      check_read(rdata, early);
    end else if (!acc_core_reset) begin
      apply_write(acc_addr, acc_wdata, acc_flips, acc_event);
    end else if (early) begin
      if (acc_event != null) begin
        acc_event.final_value = '0;
        acc_event.finish = cycle;
      end
    end else begin
      // performed again after the core reset, which cleared INJECT
      if (acc_event != null)
        event_value(acc_event, acc_wdata, 1'b0);
      apply_write(acc_addr, acc_wdata, '0, acc_event);
    end
    if (acc_err_hold)
      err_release();
  endfunction

  task automatic cfg_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input bit immediate, output logic [31:0] rdata, output bit done);
    real reference;
    if (!immediate)
      repeat ($urandom_range(2)) @(negedge cfg_clk);
    @(negedge cfg_clk);
    while (cfg_ack !== 1'b0 || cfg_rst_n !== 1'b1)
      @(negedge cfg_clk);

    // the host drives just after the falling edge, so samplers at that edge see settled pins
    #0.5;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = wdata;
    cfg_req = 1'b1;
    access_begin(write, address, wdata);
    done = 1'b0;
    forever begin
      @(negedge cfg_clk);
      if (cfg_ack === 1'b1) begin
        done = 1'b1;
        break;
      end
      if (cfg_rst_n !== 1'b1)
        break;
      reference = acc_req_time;
      if (last_core_rise > reference)
        reference = last_core_rise;
      if (!core_low && $realtime - reference > 3000.0) begin
        fail($sformatf("no cfg_ack for the %s of %03h", write ? "write" : "read", address));
        finish_run();
      end
    end
    rdata = cfg_rdata;
    #0.5;
    cfg_req = 1'b0;
    cfg_write = 1'($urandom);
    cfg_addr = 12'($urandom);
    cfg_wdata = $urandom;
    access_end(done, rdata);
  endtask

  // every access runs in the host process, so the access task is expanded once
  bit request_pending = 1'b0;
  bit request_write;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  bit request_immediate;
  logic [31:0] response_rdata;
  bit response_done;

  task automatic host_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                             input bit immediate, output logic [31:0] rdata, output bit done);
    request_write = write;
    request_addr = address;
    request_wdata = wdata;
    request_immediate = immediate;
    request_pending = 1'b1;
    wait (!request_pending);
    rdata = response_rdata;
    done = response_done;
  endtask

  initial begin
    forever begin
      wait (request_pending);
      cfg_access(request_write, request_addr, request_wdata, request_immediate, response_rdata, response_done);
      request_pending = 1'b0;
    end
  end

  task automatic write_reg(logic [11:0] address, logic [31:0] data);
    logic [31:0] unused;
    bit done;
    host_access(1'b1, address, data, 1'b0, unused, done);
  endtask

  task automatic read_reg(logic [11:0] address, output logic [31:0] data);
    bit done;
    host_access(1'b0, address, 32'h0, 1'b0, data, done);
  endtask

  task automatic check_reg(logic [11:0] address);
    logic [31:0] unused;
    read_reg(address, unused);
  endtask

  // host-side rules, sampled where the host samples
  task automatic cfg_monitor();
    bit grace;
    grace = cfg_cycle < cfg_grace_until;
    if (cfg_checks && !grace) begin
      if (cfg_ack && !cfg_req)
        fail(ack_prev ? "cfg_ack still high a cycle after cfg_req fell" : "cfg_ack rose without a request");
      if (cfg_req && cfg_write && cfg_rdata != '0)
        fail($sformatf("cfg_rdata %08h during a write", cfg_rdata));
      if (!cfg_req && !cfg_ack && cfg_rdata != '0)
        fail($sformatf("cfg_rdata %08h outside an access", cfg_rdata));
      if (err_holds == 0 && $realtime > err_deadline && cfg_err != (|double_err))
        fail($sformatf("cfg_err %b with DOUBLE_ERR %02h", cfg_err, double_err));
    end
    ack_prev = cfg_ack;
  endtask

  always @(negedge cfg_clk)
    cfg_monitor();

  // resets

  function automatic void core_fall();
    ResetRecord r;
    ConfigEvent e;
    int c;
    c = cycle;
    r = new;
    r.possible_low = c + 3;
    r.definite_low = c + 4;
    r.possible_high = FOREVER;
    r.definite_high = FOREVER;
    resets.push_back(r);
    open_reset = r;
    for (int k = 0; k < STAGES; k++) begin
      for (int w = 0; w < W; w++) begin
        e = open_event(k, w, c + 3);
        event_value(e, '0, 1'b0);
        e.final_value = '0;
        e.finish = c + 4;
        rb_data[k][w] = '0;
        rb_check[k][w] = '0;
        corrupted[k][w] = 1'b0;
        if (unresolved[k*W + w] != null) begin
          unresolved[k*W + w].final_value = '0;
          unresolved[k*W + w].finish = c + 4;
          unresolved[k*W + w] = null;
        end
      end
      single_cnt[k] = '0;
    end
    double_err = '0;
    inject_model = '0;
    status_model = 1;
    err_hold();
    if (acc_active) begin
      acc_core_reset = 1'b1;
      acc_reset_time = $realtime;
      if (acc_event != null) begin
        acc_event.id = -1;
        event_value(acc_event, '0, 1'b0);
      end
    end
    core_low = 1'b1;
    if (debug)
      $display("note: core reset falls in cycle %0d", c);
  endfunction

  function automatic void core_rise();
    open_reset.possible_high = cycle + 4;
    open_reset.definite_high = cycle + 2;
    last_core_rise = $realtime;
    core_rise_cycle = cycle;
    core_low = 1'b0;
    if (debug)
      $display("note: core reset rises in cycle %0d", cycle);
    err_release();
  endfunction

  function automatic void cfg_fall();
    cfg_grace_until = cfg_cycle + 3;
    status_model = 0;
    cfg_low = 1'b1;
    err_hold();
  endfunction

  function automatic void cfg_rise();
    last_cfg_rise = $realtime;
    cfg_low = 1'b0;
    err_release();
  endfunction

  task automatic core_reset_pulse(real width_ns);
    safe_pair(width_ns);
    rst_n = 1'b0;
    core_fall();
    #(width_ns);
    rst_n = 1'b1;
    core_rise();
  endtask

  task automatic cfg_reset_pulse(real width_ns);
    safe_pair(width_ns);
    cfg_rst_n = 1'b0;
    cfg_fall();
    #(width_ns);
    cfg_rst_n = 1'b1;
    cfg_rise();
  endtask

  task automatic both_reset_pulse(real width_ns);
    safe_pair(width_ns);
    cfg_rst_n = 1'b0;
    rst_n = 1'b0;
    cfg_fall();
    core_fall();
    #(width_ns);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    core_rise();
    cfg_rise();
    status_model = 2;
    status_settle = $realtime + 120.0;
  endtask

  task automatic startup(real reset_ns);
    logic [31:0] data;
    cfg_checks = 1'b1;
    cfg_fall();
    core_fall();
    fork
      begin
        repeat (6) @(negedge clk);
        clk_checks = 1'b1;
      end
    join_none
    #(reset_ns);
    safe_pair(0.0);
    cfg_rst_n = 1'b1;
    rst_n = 1'b1;
    core_rise();
    cfg_rise();
    status_model = 2;
    status_settle = $realtime + 120.0;
    #150.0;
    check_reg(top_address(REG_ID));
    read_reg(top_address(REG_STATUS), data);
    if (data[0]) begin
      write_reg(top_address(REG_STATUS), 32'h1);
      check_reg(top_address(REG_STATUS));
    end
  endtask

  task automatic idle_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic drain();
    traffic_on = 1'b0;
    idle_cycles(60);
  endtask

  // configuration programs

  function automatic logic [31:0] random_gate_word();
    logic [31:0] g;
    g = $urandom;
    g[0] = chance(85);
    g[3:1] = 3'($urandom_range(7));
    g[8:4] = chance(90) ? 5'($urandom_range(23)) : 5'(24 + $urandom_range(7));
    if (chance(50))
      g[31:16] = pool[$urandom_range(7)];
    return g;
  endfunction

  function automatic logic [31:0] random_mask_word();
    logic [31:0] m;
    m = $urandom;
    case ($urandom_range(3))
      0: m[15:0] = 16'hffff;
      1: m[15:0] = 16'h0000;
      2: m[15:0] = (16'h1 << $urandom_range(15)) | (16'h1 << $urandom_range(15));
      default: ;
    endcase
    return m;
  endfunction

  function automatic logic [31:0] random_stage_word();
    logic [31:0] s;
    s = $urandom;
    s[0] = chance(92);
    return s;
  endfunction

  function automatic logic [31:0] random_word(int w);
    if (w == 2*T)
      return random_stage_word();
    if (w % 2 == 0)
      return random_gate_word();
    return random_mask_word();
  endfunction

  task automatic program_tile(int k);
    for (int w = 0; w < W; w++)
      write_reg(word_address(k, w), program_words[k][w]);
  endtask

  task automatic program_random(int k);
    for (int w = 0; w < W; w++)
      program_words[k][w] = random_word(w);
    program_tile(k);
  endtask

  task automatic program_all_random();
    for (int k = 0; k < STAGES; k++)
      program_random(k);
  endtask

  task automatic read_random_register();
    int choice;
    int k;
    k = $urandom_range(STAGES - 1);
    choice = $urandom_range(7);
    case (choice)
      0: check_reg(top_address(REG_ID));
      1: check_reg(top_address(REG_STATUS));
      2: check_reg(top_address(REG_DOUBLE_ERR));
      3: check_reg(top_address(REG_INJECT));
      4: check_reg(top_address(REG_SINGLE_CNT + k));
      5: check_reg(check_address(k, $urandom_range(W - 1)));
      default: check_reg(word_address(k, $urandom_range(W - 1)));
    endcase
  endtask

  function automatic logic [11:0] unmapped_address();
    logic [11:0] address;
    case ($urandom_range(4))
      0: address = 12'h900 + 12'($urandom_range(12'h6ff));
      1: address = top_address(4 + $urandom_range(11));
      2: address = top_address(24 + $urandom_range(231));
      3: address = {1'b0, 3'($urandom_range(7)), 4'($urandom_range(2, 15)), 4'($urandom)};
      default: address = {1'b0, 3'($urandom_range(7)), 4'h0, 4'($urandom_range(W, 15))};
    endcase
    return address;
  endfunction

  function automatic logic [13:0] random_inject();
    logic [13:0] pattern;
    pattern = 14'($urandom);
    case ($urandom_range(4))
      0: begin pattern[6] = 1'b1; pattern[13] = 1'b0; pattern[5:0] = 6'($urandom_range(31)); end
      1: begin pattern[6] = 1'b0; pattern[13] = 1'b1; pattern[12:7] = 6'($urandom_range(32, 38)); end
      2: begin pattern[6] = 1'b1; pattern[13] = 1'b1; pattern[5:0] = 6'($urandom_range(38)); pattern[12:7] = 6'($urandom_range(38)); end
      3: begin pattern[6] = 1'b1; pattern[13] = 1'b1; pattern[12:7] = pattern[5:0]; end
      default: begin pattern[6] = 1'b1; pattern[5:0] = 6'($urandom_range(39, 63)); pattern[13] = 1'b0; end
    endcase
    return pattern;
  endfunction

  task automatic random_host_step();
    int choice;
    int k;
    int w;
    choice = $urandom_range(99);
    k = $urandom_range(STAGES - 1);
    w = $urandom_range(W - 1);
    if (choice < 30) begin
      read_random_register();
    end else if (choice < 38) begin
      check_reg(12'($urandom));
    end else if (choice < 70) begin
      program_words[k][w] = random_word(w);
      write_reg(word_address(k, w), program_words[k][w]);
    end else if (choice < 76) begin
      write_reg(top_address(REG_INJECT), {$urandom} & ~32'h3fff | 32'(random_inject()));
    end else if (choice < 82) begin
      // which tile writes consume an armed INJECT is tested on its own
      if (!(inject_model[6] || inject_model[13]))
        write_reg(unmapped_address(), $urandom);
      else
        write_reg(12'h900 + 12'($urandom_range(12'h6ff)), $urandom);
    end else if (choice < 88) begin
      write_reg(top_address(REG_SINGLE_CNT + k), $urandom);
    end else if (choice < 94) begin
      write_reg(top_address(REG_DOUBLE_ERR), $urandom);
    end else begin
      write_reg(top_address(REG_STATUS), $urandom);
    end
  endtask

  task automatic final_checks();
    drain();
    for (int k = 0; k < STAGES; k++)
      check_reg(top_address(REG_SINGLE_CNT + k));
    check_reg(top_address(REG_DOUBLE_ERR));
    check_reg(top_address(REG_INJECT));
    check_reg(top_address(REG_STATUS));
    check_reg(top_address(REG_ID));
    #100.0;
  endtask

  // runs

  // every table hit and applied, every slot writing a container
  task automatic program_sustained();
    logic [31:0] g;
    logic [31:0] m;
    logic [1:0] code;

    set_profile(100, 100, 100);
    for (int k = 0; k < STAGES; k++) begin
      for (int t = 0; t < T; t++) begin
        g = $urandom;
        m = $urandom;
        g[0] = 1'b1;
        g[8:4] = 5'($urandom_range(23));
        case ((k + t) % 4)
          0: g[3:1] = 3'd6;
          1: begin g[3:1] = 3'd3; g[31:16] = 16'h0000; end
          2: begin g[3:1] = 3'd5; g[31:16] = 16'hffff; end
          default: begin g[3:1] = 3'd0; m[15:0] = 16'h0000; end
        endcase
        // dependency codes that hold when every table applies
        for (int u = 0; u < 4; u++) begin
          case ($urandom_range(2))
            0: code = 2'd0;
            1: code = 2'd1;
            default: code = 2'd3;
          endcase
          m[16 + 2*u +: 2] = code;
        end
        program_words[k][2*t] = g;
        program_words[k][2*t+1] = m;
      end
      program_words[k][2*T] = $urandom | 32'h1;
    end
    for (int k = 0; k < STAGES; k++)
      program_tile(k);
  endtask

  // back-to-back vectors with register reads alongside; a dump, when asked for, covers the last cycles of traffic
  task automatic sustained_traffic(int mode, string dump_file, int dump_cycles);
    real start_ns;
    real end_ns;
    real throughput;
    int dump_start_cycle;

    header_mode = mode;
    header_state = random_bits();
    traffic_mode = TRAFFIC_FULL;
    workload_mode = 1'b1;
    measuring = 1'b1;
    idle_cycles(1);
    traffic_on = 1'b1;
    start_ns = $realtime;
    fork
      begin
        if (dump_file != "") begin
          idle_cycles(SUSTAINED_CYCLES - dump_cycles - 1);
          dump_start = 1'b1;
          dump_start_cycle = cycle;
          idle_cycles(dump_cycles);
          // clk falls at multiples of its period, and $realtime is rounded to ns
          $display("FIGURE dump_start_ps %0d", longint'(dump_start_cycle) * period_ps);
          $display("FIGURE dump_end_ps %0d", longint'(cycle) * period_ps);
          $display("note: dump of cycles %0d to %0d, all of them with traffic", dump_start_cycle, cycle);
          idle_cycles(1);
        end else begin
          idle_cycles(SUSTAINED_CYCLES);
        end
        traffic_on = 1'b0;
      end
      begin
        while (traffic_on)
          read_random_register();
      end
    join
    end_ns = $realtime;
    idle_cycles(60);
    measuring = 1'b0;
    workload_mode = 1'b0;
    if (out_count == 0 || out_last <= out_first) begin
      fail("workload: no output vectors to measure");
    end else begin
      throughput = (real'(out_count) / real'(out_last - out_first + 1)) / (real'(period_ps) / 1000.0);
      $display("FIGURE throughput_gvps %0.4f", throughput);
      $display("FIGURE latency_cycles %0d", latency_max);
      $display("FIGURE workload_start_ns %0.1f", start_ns);
      $display("FIGURE workload_end_ns %0.1f", end_ns);
      $display("note: %0d output vectors over cycles %0d to %0d, latency %0d to %0d cycles, period %0d ps",
               out_count, out_first, out_last, latency_min, latency_max, period_ps);
    end
  endtask

  task automatic run_workload();
    startup(48.0);
    program_sustained();
    sustained_traffic(HEADER_TOGGLE, "", 0);
    final_checks();
  endtask

  task automatic run_virus();
    string dump_file;
    int dump_cycles;

    dump_file = "";
    dump_cycles = 2000;
    void'($value$plusargs("vcd=%s", dump_file));
    void'($value$plusargs("dump_cycles=%d", dump_cycles));
    if (dump_cycles < 1 || dump_cycles > SUSTAINED_CYCLES - 100) begin
      fail($sformatf("virus: a dump of %0d cycles does not fit the run", dump_cycles));
      finish_run();
    end
    startup(48.0);
    program_sustained();
    sustained_traffic(HEADER_HALF, dump_file, dump_cycles);
    $display("note: %0d vectors followed the one before them with exactly %0d header bits flipped", half_pairs, 8*CONTAINERS);
    if (half_pairs < SUSTAINED_CYCLES - 1)
      fail($sformatf("virus: %0d back-to-back vectors, fewer than %0d", half_pairs + 1, SUSTAINED_CYCLES));
    final_checks();
  endtask

  task automatic run_random();
    int cycles;
    cycles = 12000;
    void'($value$plusargs("cycles=%d", cycles));
    startup(40.0 + $urandom_range(20));
    set_profile(75, 85, 85);
    program_all_random();
    header_mode = HEADER_POOL;
    traffic_mode = TRAFFIC_SPARSE;
    traffic_on = 1'b1;
    fork
      begin
        idle_cycles(cycles);
        traffic_on = 1'b0;
      end
      begin
        while (traffic_on)
          random_host_step();
      end
    join
    $display("note: %0d of %0d slots idle", idle_slots, idle_slots + vectors_sent);
    final_checks();
  endtask

  // a later gateway reads the value written by an earlier stage, the lookup key the parser's copy
  task automatic run_key();
    int target;
    int marker;
    logic [15:0] value;
    int applied_count [2];
    int slot_count;

    startup(40.0);
    set_profile(100, 90, 90);
    target = $urandom_range(CONTAINERS - 1);
    marker = (target + 1 + $urandom_range(CONTAINERS - 2)) % CONTAINERS;
    value = 16'h8000 | 16'($urandom);
    force_mask = '0;
    force_value = '0;
    force_mask[16*target +: 16] = 16'h8000;

    // stage 0, table 0 writes the target container with action data word 0
    hit_pct[0][0] = 50;
    fixed_on[0][0] = 1'b1;
    fixed_instr[0][0] = {24'h0, 4'h0, 5'd24, 5'd26, 5'(target), 4'd14, 1'b1};
    fixed_data[0][0] = {32'h0, value};
    for (int w = 0; w < W; w++)
      program_words[0][w] = '0;
    program_words[0][0] = {16'h0, 7'h0, 5'd0, 3'd6, 1'b1};
    program_words[0][2*T] = 32'h1;

    // stage 1 compares the target with the written value (EQ in table 0, NE in table 1), and keys table 2 on it
    hit_pct[1][0] = 100;
    hit_pct[1][1] = 100;
    hit_pct[1][2 % T] = 50;
    key_a[1][2 % T] = target;
    key_b[1][2 % T] = target;
    fixed_on[1][0] = 1'b1;
    fixed_instr[1][0] = {24'h0, 4'h0, 5'd0, 5'd24, 5'(marker), 4'd0, 1'b1};
    fixed_data[1][0] = 48'($urandom);
    for (int w = 0; w < W; w++)
      program_words[1][w] = '0;
    program_words[1][0] = {value, 7'h0, 5'(target), 3'd0, 1'b1};
    program_words[1][1] = {16'h0, 16'hffff};
    program_words[1][2] = {value, 7'h0, 5'(target), 3'd1, 1'b1};
    program_words[1][3] = {16'h0, 16'hffff};
    program_words[1][4] = {16'h0, 7'h0, 5'd0, 3'd6, 1'b1};
    program_words[1][2*T] = 32'h1;
    for (int k = 0; k < 2; k++)
      program_tile(k);
    for (int k = 2; k < STAGES; k++)
      program_random(k);

    header_mode = HEADER_POOL;
    traffic_mode = TRAFFIC_FULL;
    applied_count[0] = 0;
    applied_count[1] = 0;
    slot_count = 0;
    traffic_on = 1'b1;
    fork
      begin
        idle_cycles(4000);
        traffic_on = 1'b0;
      end
      begin
        while (traffic_on) begin
          @(negedge clk);
          if (mo_valid[1]) begin
            slot_count++;
            applied_count[mo_commit[1][0]]++;
            if (mo_commit[1][0] == mo_commit[1][1])
              fail("key: the EQ and NE gateways on one container agreed");
          end
        end
      end
    join
    $display("note: stage 1 applied the EQ table to %0d of %0d vectors", applied_count[1], slot_count);
    if (applied_count[0] < 100 || applied_count[1] < 100)
      fail("key: the run did not reach both gateway outcomes");
    force_mask = '0;
    final_checks();
  endtask

  // writes at every cycle offset against full traffic
  task automatic run_cfgwrite();
    int k;
    int w;
    int t;
    int writes;
    int pinned;
    int first_event;
    logic [31:0] g;

    startup(40.0);
    set_profile(90, 90, 90);
    for (int kk = 0; kk < STAGES; kk++) begin
      for (int ww = 0; ww < W; ww++) begin
        program_words[kk][ww] = random_word(ww);
        if (ww % 2 == 0)
          program_words[kk][ww][0] = 1'b1;
      end
      program_tile(kk);
    end
    header_mode = HEADER_POOL;
    traffic_mode = TRAFFIC_FULL;
    traffic_on = 1'b1;
    first_event = event_serial;
    writes = 150;
    void'($value$plusargs("writes=%d", writes));
    for (int i = 0; i < writes; i++) begin
      k = $urandom_range(STAGES - 1);
      if (i % 6 == 5) begin
        // several words of one table, with its gateway disabled meanwhile
        t = $urandom_range(T - 1);
        g = program_words[k][2*t];
        g[0] = 1'b0;
        write_reg(word_address(k, 2*t), g);
        program_words[k][2*t+1] = random_mask_word();
        write_reg(word_address(k, 2*t+1), program_words[k][2*t+1]);
        program_words[k][2*t] = random_gate_word() | 32'h1;
        write_reg(word_address(k, 2*t), program_words[k][2*t]);
      end else begin
        w = $urandom_range(W - 1);
        program_words[k][w] = random_word(w);
        if (w % 2 == 0)
          program_words[k][w][0] = chance(90);
        write_reg(word_address(k, w), program_words[k][w]);
      end
    end
    drain();
    pinned = 0;
    for (int id = first_event; id < event_serial; id++)
      if (ordered_max.exists(id * 16) && ordered_min.exists(id * 16 + 1))
        pinned++;
    $display("note: %0d word writes, %0d with the switching vector located within the transfer", event_serial - first_event, pinned);
    final_checks();
  endtask

  // bits of each word whose single upset changes every commit vector of the counting program
  function automatic int visible_bit(int w, int index);
    int t;
    int count;
    if (w == 2*T)
      return 0;
    if (w % 2 == 0)
      return index % 4;
    t = w / 2;
    count = 16 + t;
    index = index % count;
    if (index < 16)
      return index;
    return 17 + 2*(index - 16);
  endfunction

  task automatic run_secded_single();
    int select;
    int position;
    int worst;
    int phase;
    int first_read;
    int serial [STAGES][W];
    int sweep;
    int wait_until;
    logic [13:0] pattern;

    startup(40.0);
    set_profile(100, 90, 90);
    select = $urandom_range(CONTAINERS - 1);
    force_mask = '0;
    force_value = '0;
    force_mask[16*select +: 16] = 16'hffff;
    force_value[16*select +: 16] = 16'hffff;
    kept_container = select;
    for (int k = 0; k < STAGES; k++) begin
      for (int t = 0; t < T; t++) begin
        program_words[k][2*t] = {16'h0000, 7'($urandom), 5'(select), 3'd0, 1'b1};
        program_words[k][2*t+1] = {8'($urandom), 8'h00, 16'h0000};
      end
      program_words[k][2*T] = $urandom | 32'h1;
      program_tile(k);
    end
    header_mode = HEADER_POOL;
    traffic_mode = TRAFFIC_FULL;
    traffic_on = 1'b1;
    idle_cycles(50);

    sweep = 0;
    for (int k = 0; k < STAGES; k++) begin
      for (int w = 0; w < W; w++) begin
        // upset in a data bit that every vector sees
        pattern = 14'($urandom);
        pattern[13] = 1'b0;
        pattern[6] = 1'b1;
        pattern[5:0] = 6'(visible_bit(w, k + sweep));
        write_reg(top_address(REG_INJECT), {18'($urandom), pattern});
        serial[k][w] = event_serial;
        write_reg(word_address(k, w), program_words[k][w]);
        wait_until = cycle + W + 3 + 50;

        // upset at any codeword position, through the second field
        position = sweep % 39;
        pattern = 14'($urandom);
        pattern[6] = 1'b0;
        pattern[13] = 1'b1;
        pattern[12:7] = 6'(position);
        write_reg(top_address(REG_INJECT), {18'($urandom), pattern});
        while (cycle < wait_until)
          @(negedge clk);
        write_reg(word_address(k, w), program_words[k][w]);
        if (position >= 32)
          check_reg(check_address(k, w));
        sweep++;
      end
      check_reg(top_address(REG_SINGLE_CNT + k));
      write_reg(top_address(REG_SINGLE_CNT + k), $urandom);
      check_reg(top_address(REG_SINGLE_CNT + k));
    end

    // check-bit upsets, 6 + k in tile k, each corrected and counted once
    for (int k = 0; k < STAGES; k++) begin
      for (int i = 0; i < 6 + k; i++) begin
        position = 32 + i % 7;
        pattern = 14'($urandom);
        pattern[6] = i[0];
        pattern[13] = !i[0];
        if (i[0])
          pattern[5:0] = 6'(position);
        else
          pattern[12:7] = 6'(position);
        write_reg(top_address(REG_INJECT), {18'($urandom), pattern});
        write_reg(word_address(k, i % W), program_words[k][i % W]);
      end
      idle_cycles(3*W);
      check_reg(top_address(REG_SINGLE_CNT + k));
      for (int w = 0; w < W && w < 6 + k; w++)
        check_reg(check_address(k, w));
      check_reg(top_address(REG_SINGLE_CNT + k));
    end
    drain();

    // scrubber start: word 0 is read first as the core leaves reset (edge 3 or 4 after rst_n rose in cycle m), so
    // word w at edges m + 3 + w to m + 5 + w modulo W; the last vector to see an upset reads in the next cycle
    first_read = -1;
    for (int k = 0; k < STAGES; k++) begin
      for (int w = 0; w < W; w++) begin
        if (!wrong_last.exists(serial[k][w]))
          continue;
        phase = (wrong_last[serial[k][w]] - 1 - core_rise_cycle - w) % W;
        if (phase < 3 || phase > 5)
          fail($sformatf("tile %0d word %0d: scrubber read in cycle %0d, edge %0d modulo %0d after rst_n rose less w, expected 3 to 5",
                         k, w, wrong_last[serial[k][w]] - 1, phase, W));
        if (first_read < 0)
          first_read = phase;
      end
    end
    $display("note: the scrubbers read word 0 at edges %0d modulo %0d after the core reset rose", first_read, W);

    worst = 0;
    for (int k = 0; k < STAGES; k++) begin
      for (int w = 0; w < W; w++) begin
        int seen;
        seen = wrong_vectors.exists(serial[k][w]) ? wrong_vectors[serial[k][w]] : 0;
        if (seen < 1 || seen > W + 2)
          fail($sformatf("tile %0d word %0d: wrong output in %0d cycles after a single upset, expected 1 to %0d",
                         k, w, seen, W + 2));
        if (seen > worst)
          worst = seen;
      end
    end
    foreach (wrong_vectors[id])
      if (wrong_vectors[id] > W + 2)
        fail($sformatf("tile %0d word %0d: wrong output in %0d cycles after a single upset",
                       event_tile[id], event_word[id], wrong_vectors[id]));
    $display("note: single upsets in visible bits gave wrong output in at most %0d cycles (W + 2 = %0d)", worst, W + 2);
    force_mask = '0;
    kept_container = -1;
    final_checks();
  endtask

  task automatic run_secded_double();
    int kind;
    int first;
    int second;
    logic [13:0] pattern;

    startup(40.0);
    set_profile(80, 85, 85);
    program_all_random();
    header_mode = HEADER_POOL;
    traffic_mode = TRAFFIC_FULL;
    traffic_on = 1'b1;
    for (int k = 0; k < STAGES; k++) begin
      for (int w = 0; w < W; w++) begin
        kind = (k * W + w) % 4;
        first = $urandom_range(31);
        second = (first + 1 + $urandom_range(30)) % 32;
        case (kind)
          1: second = 32 + $urandom_range(6);
          2: begin first = 32 + $urandom_range(6); second = 32 + ((first - 32 + 1 + $urandom_range(5)) % 7); end
          3: second = 38;
          default: ;
        endcase
        pattern = {1'b1, 6'(second), 1'b1, 6'(first)};
        write_reg(top_address(REG_INJECT), {18'($urandom), pattern});
        program_words[k][w] = random_word(w);
        write_reg(word_address(k, w), program_words[k][w]);
        check_reg(word_address(k, w));
        check_reg(check_address(k, w));
        if (w == 0) begin
          // the flag stays set while the word still holds a double error
          write_reg(top_address(REG_DOUBLE_ERR), 32'h1 << k);
          check_reg(top_address(REG_DOUBLE_ERR));
        end
        program_words[k][w] = random_word(w);
        write_reg(word_address(k, w), program_words[k][w]);
      end
      check_reg(top_address(REG_DOUBLE_ERR));
      write_reg(top_address(REG_DOUBLE_ERR), $urandom & ~(32'h1 << k) & 32'hff);
      check_reg(top_address(REG_DOUBLE_ERR));
      write_reg(top_address(REG_DOUBLE_ERR), 32'h1 << k);
      check_reg(top_address(REG_DOUBLE_ERR));
      check_reg(top_address(REG_SINGLE_CNT + k));
    end
    final_checks();
  endtask

  task automatic sweep_core_reset(int offset, bit write, int tile, int word, logic [31:0] value);
    logic [31:0] data;
    bit done;
    fork
      begin
        if (offset < 0) begin
          wait (core_low);
          repeat (-offset) @(negedge clk);
        end
        if (write)
          host_access(1'b1, word_address(tile, word), value, 1'b1, data, done);
        else
          host_access(1'b0, top_address(REG_INJECT), 32'h0, 1'b1, data, done);
      end
      begin
        if (offset >= 0) begin
          wait (acc_active);
          while (cycle < acc_req_cycle + offset)
            @(negedge clk);
        end
        #(0.05 + $urandom_range(350) / 1000.0);
        core_reset_pulse(32.0);
      end
    join
  endtask

  task automatic run_core_reset();
    logic [31:0] data;
    int k;
    int w;
    int span;
    int step;
    logic [31:0] value;
    bit done;

    startup(40.0);
    set_profile(80, 85, 85);
    program_all_random();
    header_mode = HEADER_POOL;
    traffic_mode = TRAFFIC_FULL;
    traffic_on = 1'b1;
    idle_cycles(100 + $urandom_range(200));

    // alone in mid-traffic, then an access in the first cfg_clk cycle after it
    fork
      core_reset_pulse(32.0 + $urandom_range(24));
      begin
        wait (core_low);
        wait (!core_low);
        k = $urandom_range(STAGES - 1);
        host_access(1'b0, word_address(k, $urandom_range(W - 1)), 32'h0, 1'b1, data, done);
      end
    join
    check_reg(top_address(REG_STATUS));
    write_reg(top_address(REG_STATUS), 32'h1);
    check_reg(top_address(REG_STATUS));
    program_all_random();
    idle_cycles(100);

    // shorter than the minimum, still seen by both sides
    safe_pair(3.0 * period_ps / 1000.0);
    rst_n = 1'b0;
    core_fall();
    #(3.0 * period_ps / 1000.0);
    rst_n = 1'b1;
    core_rise();
    check_reg(word_address(0, 2*T));
    check_reg(top_address(REG_STATUS));
    write_reg(top_address(REG_STATUS), 32'h1);
    check_reg(top_address(REG_STATUS));
    for (int kk = 0; kk < 3; kk++)
      program_random(kk);

    // every cycle of a transfer
    write_reg(word_address(0, 0), 32'h1);
    span = last_access_cycles;
    step = 1;
    void'($value$plusargs("step=%d", step));
    $display("note: a transfer takes %0d clk cycles from cfg_req to cfg_ack", span);
    for (int offset = -6; offset <= span + 12; offset += step) begin
      k = $urandom_range(STAGES - 1);
      w = $urandom_range(W - 1);
      value = random_word(w);
      write_reg(top_address(REG_INJECT), $urandom & 32'h1fbf);
      sweep_core_reset(offset, (offset % 2) == 0, k, w, value);
      if ((offset % 2) == 0)
        check_reg(word_address(k, w));
      check_reg(top_address(REG_STATUS));
      write_reg(top_address(REG_STATUS), 32'h1);
    end
    check_reg(top_address(REG_STATUS));
    final_checks();
  endtask

  task automatic sweep_cfg_reset(int offset, bit write, int tile, int word, logic [31:0] value);
    logic [31:0] data;
    bit done;
    fork
      begin
        if (write)
          host_access(1'b1, word_address(tile, word), value, 1'b1, data, done);
        else
          host_access(1'b0, word_address(tile, word), 32'h0, 1'b1, data, done);
      end
      begin
        wait (acc_active);
        while (cycle < acc_req_cycle + offset)
          @(negedge clk);
        #(0.05 + $urandom_range(350) / 1000.0);
        cfg_reset_pulse(32.0 + $urandom_range(8));
      end
    join
    // the first access after the reset ends
    if (write)
      host_access(1'b0, word_address(tile, word), 32'h0, 1'b1, data, done);
    else
      host_access(1'b0, top_address(REG_INJECT), 32'h0, 1'b1, data, done);
  endtask

  task automatic run_cfg_reset();
    logic [31:0] data;
    int k;
    int w;
    int span;
    int step;
    logic [31:0] value;
    bit done;

    startup(40.0);
    set_profile(80, 85, 85);
    program_all_random();
    header_mode = HEADER_POOL;
    traffic_mode = TRAFFIC_FULL;
    traffic_on = 1'b1;

    // STATUS set by a core reset, and a double error that cfg_err reports
    core_reset_pulse(40.0);
    program_all_random();
    k = $urandom_range(STAGES - 1);
    w = $urandom_range(W - 1);
    write_reg(top_address(REG_INJECT), {18'h0, 1'b1, 6'd3, 1'b1, 6'd35});
    write_reg(word_address(k, w), random_word(w));
    check_reg(top_address(REG_DOUBLE_ERR));
    write_reg(top_address(REG_INJECT), $urandom & 32'h1fbf);
    check_reg(top_address(REG_STATUS));

    // alone in mid-traffic, then an access in the first cfg_clk cycle after it
    idle_cycles(50 + $urandom_range(100));
    fork
      cfg_reset_pulse(32.0 + $urandom_range(24));
      begin
        wait (cfg_low);
        wait (!cfg_low);
        host_access(1'b0, top_address(REG_STATUS), 32'h0, 1'b1, data, done);
      end
    join
    check_reg(top_address(REG_DOUBLE_ERR));
    for (int i = 0; i < 4; i++)
      check_reg(word_address($urandom_range(STAGES - 1), $urandom_range(W - 1)));

    // every cycle of a transfer
    write_reg(word_address(0, 2*T), 32'h1);
    span = last_access_cycles;
    step = 1;
    void'($value$plusargs("step=%d", step));
    for (int offset = 0; offset <= span + 4; offset += step) begin
      k = $urandom_range(STAGES - 1);
      w = $urandom_range(W - 1);
      value = random_word(w);
      sweep_cfg_reset(offset, (offset % 2) == 0, k, w, value);
    end
    check_reg(top_address(REG_STATUS));
    check_reg(top_address(REG_DOUBLE_ERR));
    final_checks();
  endtask

  // host side out of reset while the core's indication is still high, an access waiting: the indication falls at
  // clk edge 35 after rst_n rose or later, and once the host side has seen it (STATUS), the access waits until its
  // two flops show it low, so cfg_ack comes at the seventh cfg_clk edge after that or later
  task automatic late_host_reset(int delay);
    logic [31:0] data;
    bit done;
    longint start_ps;
    longint fall_ps;
    longint rise_ps;
    longint host_ps;
    longint low_end_ps;
    longint last_ps;
    int m;
    int bound;
    int ack_edge;

    // exact times, as $realtime is rounded to ns: clk falls at multiples of its period, cfg_clk rises at
    // cfg_phase_ps + 8 ns * j
    repeat (1 + delay) @(negedge clk);
    start_ps = longint'(cycle) * period_ps;
    fall_ps = start_ps + 150;
    while (edge_near(fall_ps) || edge_near(fall_ps + 40000))
      fall_ps += 7;
    rise_ps = fall_ps + 40000;
    m = int'((rise_ps - low_ps) / period_ps) + 1;
    low_end_ps = low_ps + longint'(m + 34) * period_ps;
    // the host side's third edge is the last before clk edge 35
    last_ps = cfg_phase_ps + ((low_end_ps - 100 - cfg_phase_ps) / 8000) * 8000;
    host_ps = last_ps - 22000;
    while (edge_near(host_ps))
      host_ps += 7;
    bound = int'((low_end_ps - cfg_phase_ps) / 8000) + 8;

    #((fall_ps - start_ps) / 1000.0);
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    core_fall();
    cfg_fall();
    fork
      begin
        #((rise_ps - fall_ps) / 1000.0);
        rst_n = 1'b1;
        core_rise();
      end
      begin
        #((host_ps - fall_ps) / 1000.0);
        cfg_rst_n = 1'b1;
        cfg_rise();
      end
    join
    if (core_rise_cycle != m)
      fail($sformatf("late host reset: rst_n rose after edge %0d, planned %0d", core_rise_cycle, m));
    status_model = 2;
    status_settle = $realtime + 120.0;
    ack_edge = 0;
    fork
      host_access(1'b0, top_address(REG_ID), 32'h0, 1'b1, data, done);
      begin
        @(posedge cfg_ack);
        @(negedge cfg_clk);
        ack_edge = cfg_cycle;
      end
    join
    read_reg(top_address(REG_STATUS), data);
    if (debug)
      $display("note: late host reset, cfg_rst_n rose %0.3f ns after rst_n, the third cfg_clk edge %0.3f ns before clk edge 35, STATUS %0d, cfg_ack %0d cfg_clk edges after the bound",
               (host_ps - rise_ps) / 1000.0, (low_end_ps - last_ps) / 1000.0, data[0], ack_edge - bound);
    if (data[0] && ack_edge < bound)
      fail($sformatf("late host reset: cfg_ack at cfg_clk edge %0d, before the seventh edge after the core's reset indication could fall (%0d)",
                     ack_edge, bound));
  endtask

  task automatic run_both_resets();
    bit stop;
    int iterations;

    startup(32.0);
    set_profile(80, 85, 85);
    header_mode = HEADER_POOL;
    traffic_mode = TRAFFIC_SPARSE;
    iterations = 3;
    for (int i = 0; i < iterations; i++) begin
      if (i == 0)
        program_all_random();
      else
        for (int k = 0; k < 3; k++)
          program_random($urandom_range(STAGES - 1));
      traffic_on = 1'b1;

      // counts, flags and INJECT that the reset must clear
      write_reg(top_address(REG_INJECT), {18'h0, 1'b0, 6'd0, 1'b1, 6'($urandom_range(31))});
      write_reg(word_address(1, 0), program_words[1][0]);
      write_reg(top_address(REG_INJECT), {18'h0, 1'b1, 6'd36, 1'b1, 6'($urandom_range(31))});
      write_reg(word_address(2, 1), program_words[2][1]);
      write_reg(top_address(REG_INJECT), 32'h0000_1f3f & $urandom);

      stop = 1'b0;
      fork
        begin
          while (!stop)
            random_host_step();
        end
        begin
          idle_cycles(100 + $urandom_range(700));
          both_reset_pulse(32.0);
          stop = 1'b1;
        end
      join

      check_reg(top_address(REG_STATUS));
      if (status_model == 1)
        write_reg(top_address(REG_STATUS), 32'h1);
      for (int k = 0; k < STAGES; k++)
        check_reg(top_address(REG_SINGLE_CNT + k));
      check_reg(top_address(REG_DOUBLE_ERR));
      check_reg(top_address(REG_INJECT));
      for (int k = 0; k < STAGES; k++) begin
        for (int w = 0; w < W; w++) begin
          if (i == 0 || chance(20))
            check_reg(word_address(k, w));
          if (i == 0 && chance(25))
            check_reg(check_address(k, w));
        end
      end
    end

    // host side released late, the indication's end swept against cfg_clk by one clk period a step
    for (int i = 0; i < 9; i++)
      late_host_reset(i);
    check_reg(top_address(REG_STATUS));
    if (status_model == 1)
      write_reg(top_address(REG_STATUS), 32'h1);
    program_all_random();
    for (int i = 0; i < 20; i++)
      random_host_step();
    final_checks();
  endtask

  task automatic run_registers();
    logic [31:0] data;
    logic [13:0] pattern;
    int k;
    int w;

    startup(40.0);
    set_profile(75, 85, 85);
    header_mode = HEADER_POOL;
    traffic_mode = TRAFFIC_SPARSE;
    traffic_on = 1'b1;

    // STATUS: write 0 keeps it, write 1 clears it
    core_reset_pulse(36.0);
    write_reg(top_address(REG_STATUS), 32'hffff_fffe);
    check_reg(top_address(REG_STATUS));
    write_reg(top_address(REG_STATUS), 32'h1);
    check_reg(top_address(REG_STATUS));
    program_all_random();

    // top registers and the empty ranges
    for (int index = 0; index < 32; index++)
      check_reg(top_address(index));
    for (int i = 0; i < 8; i++)
      check_reg(top_address(32 + $urandom_range(223)));
    check_reg(top_address(255));
    check_reg(12'h900);
    check_reg(12'hfff);
    for (int i = 0; i < 6; i++)
      check_reg(12'h900 + 12'($urandom_range(12'h6ff)));

    // tile local addresses that alias a word in their low bits
    for (k = 0; k < STAGES; k++) begin
      w = $urandom_range(W - 1);
      check_reg({1'b0, 3'(k), 4'h2, 4'(w)});
      check_reg({1'b0, 3'(k), 4'h4, 4'(w)});
      check_reg({1'b0, 3'(k), 4'h8, 4'(w)});
      check_reg({1'b0, 3'(k), 4'h1, 4'(w)});
      check_reg({1'b0, 3'(k), 4'h0, 4'($urandom_range(W, 15))});
      check_reg({1'b0, 3'(k), 4'h1, 4'($urandom_range(W, 15))});
      check_reg({1'b1, 3'(k), 4'h0, 4'(w)});
    end

    // writes that must change nothing
    for (k = 0; k < STAGES; k++) begin
      w = $urandom_range(W - 1);
      write_reg({1'b0, 3'(k), 4'h2, 4'(w)}, $urandom);
      write_reg({1'b0, 3'(k), 4'h8, 4'(w)}, $urandom);
      write_reg({1'b0, 3'(k), 4'h1, 4'(w)}, $urandom);
      write_reg({1'b0, 3'(k), 4'he, 4'(w)}, $urandom);
      write_reg({1'b0, 3'(k), 4'h0, 4'($urandom_range(W, 15))}, $urandom);
      check_reg(word_address(k, w));
      check_reg(check_address(k, w));
    end
    write_reg(top_address(REG_ID), $urandom);
    for (int i = 0; i < 6; i++)
      write_reg(unmapped_address(), $urandom);
    check_reg(top_address(REG_ID));

    // INJECT fields, arming kept across top register writes
    write_reg(top_address(REG_INJECT), 32'hffff_ffff);
    check_reg(top_address(REG_INJECT));
    write_reg(top_address(REG_STATUS), 32'h0);
    write_reg(top_address(REG_SINGLE_CNT + 3), $urandom);
    write_reg(top_address(REG_DOUBLE_ERR), 32'h0);
    write_reg(top_address(REG_ID), $urandom);
    check_reg(top_address(REG_INJECT));
    k = $urandom_range(STAGES - 1);
    write_reg(word_address(k, 0), program_words[k][0]);
    check_reg(top_address(REG_INJECT));
    check_reg(top_address(REG_SINGLE_CNT + k));

    // writes that a tile ignores leave INJECT armed for the next configuration word
    write_reg(top_address(REG_INJECT), {18'h0, 1'b0, 6'd0, 1'b1, 6'd4});
    write_reg(check_address(k, 0), $urandom);
    write_reg({1'b0, 3'(k), 4'h0, 4'($urandom_range(W, 15))}, $urandom);
    check_reg(top_address(REG_INJECT));
    write_reg(word_address(k, 0), program_words[k][0]);
    check_reg(top_address(REG_INJECT));
    idle_cycles(40);
    check_reg(top_address(REG_SINGLE_CNT + k));

    // one position twice inverts nothing
    pattern = {1'b1, 6'd9, 1'b1, 6'd9};
    write_reg(top_address(REG_INJECT), {18'h0, pattern});
    write_reg(word_address(k, 1), program_words[k][1]);
    check_reg(top_address(REG_SINGLE_CNT + k));
    check_reg(word_address(k, 1));

    // no enable: nothing is armed and the pattern stays
    write_reg(top_address(REG_INJECT), 32'h0000_1fbf & $urandom);
    write_reg(word_address(k, 2), program_words[k][2]);
    check_reg(top_address(REG_INJECT));
    check_reg(top_address(REG_SINGLE_CNT + k));

    // a single upset is counted once, and any write clears the count
    write_reg(top_address(REG_INJECT), {18'h0, 1'b0, 6'd0, 1'b1, 6'd20});
    write_reg(word_address(k, 2*T), program_words[k][2*T]);
    idle_cycles(40);
    check_reg(top_address(REG_SINGLE_CNT + k));
    check_reg(word_address(k, 2*T));
    write_reg(top_address(REG_SINGLE_CNT + k), 32'h0);
    check_reg(top_address(REG_SINGLE_CNT + k));

    // encoder against the check-bit view
    for (int i = 0; i < 16; i++) begin
      k = $urandom_range(STAGES - 1);
      w = $urandom_range(W - 1);
      program_words[k][w] = (i < 2) ? {32{i[0]}} : random_word(w);
      write_reg(word_address(k, w), program_words[k][w]);
      check_reg(check_address(k, w));
    end

    // DOUBLE_ERR: write 0 keeps a flag, write 1 clears it once the word is clean
    write_reg(top_address(REG_INJECT), {18'h0, 1'b1, 6'd2, 1'b1, 6'd33});
    write_reg(word_address(5, 0), program_words[5][0]);
    check_reg(top_address(REG_DOUBLE_ERR));
    write_reg(top_address(REG_DOUBLE_ERR), 32'hffff_ffdf);
    check_reg(top_address(REG_DOUBLE_ERR));
    write_reg(word_address(5, 0), program_words[5][0]);
    write_reg(top_address(REG_DOUBLE_ERR), 32'h20);
    check_reg(top_address(REG_DOUBLE_ERR));

    for (int i = 0; i < 40; i++)
      random_host_step();
    final_checks();
  endtask

  // one single upset in tile k: INJECT armed at a codeword position, then a word of the tile rewritten
  task automatic upset_tile(int k, int index);
    logic [31:0] unused;
    bit done;
    host_access(1'b1, top_address(REG_INJECT), {18'h0, 1'b0, 6'd0, 1'b1, 6'(index % 39)}, 1'b1, unused, done);
    host_access(1'b1, word_address(k, index % W), program_words[k][index % W], 1'b1, unused, done);
  endtask

  task automatic check_counts();
    idle_cycles(3*W);
    for (int j = 0; j < STAGES; j++)
      check_reg(top_address(REG_SINGLE_CNT + j));
  endtask

  task automatic run_saturation();
    int k;

    // about 100 ns of configuration traffic for each of the 65,535 upsets
    if (!$test$plusargs("limit_ns="))
      run_limit_ns = 10000000.0;
    inputs_quiet = 1'b1;
    startup(40.0);
    program_all_random();
    k = $urandom_range(STAGES - 1);
    void'($value$plusargs("tile=%d", k));
    if (k < 0 || k >= STAGES) begin
      fail($sformatf("saturation: no tile %0d", k));
      finish_run();
    end
    $display("note: tile %0d counted to saturation", k);

    // small counts, a different one in every other tile
    for (int j = 0; j < STAGES; j++)
      if (j != k)
        for (int i = 0; i <= j; i++)
          upset_tile(j, i);
    check_counts();

    for (int i = 0; i < 16'hfffe; i++) begin
      upset_tile(k, i);
      if (i % 8192 == 8191)
        check_reg(top_address(REG_SINGLE_CNT + k));
    end
    check_counts();
    upset_tile(k, 0);
    check_counts();

    // the count holds at 0xFFFF while the other tiles go on counting
    for (int i = 1; i < 4; i++)
      upset_tile(k, i);
    check_counts();
    for (int j = 0; j < STAGES; j++)
      if (j != k)
        upset_tile(j, j);
    check_counts();

    // a write clears a saturated count, and counting starts again
    write_reg(top_address(REG_SINGLE_CNT + k), $urandom);
    check_reg(top_address(REG_SINGLE_CNT + k));
    upset_tile(k, 5);
    check_counts();
    inputs_quiet = 1'b0;
    final_checks();
  endtask

  // clk runs in an always block: with clk toggled in a forked loop, Verilator 5.046 fails with an internal
  // error as soon as more than one tile is traced
  bit clk_on = 1'b0;

  always begin
    wait (clk_on);
    #(low_ps / 1000.0);
    clk = 1'b1;
    #(high_ps / 1000.0);
    clk = 1'b0;
  end

  task automatic watchdog();
    forever begin
      #1000.0;
      if ($realtime > run_limit_ns) begin
        fail($sformatf("watchdog: the run passed %0.0f ns", run_limit_ns));
        finish_run();
      end
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("limit_ns=%f", run_limit_ns));
    debug = $test$plusargs("debug");
    void'($urandom(seed));
    period_ps = int'($rtoi(period_ns * 1000.0 + 0.5));
    low_ps = period_ps / 2;
    high_ps = period_ps - low_ps;
    cfg_phase_ps = 200 + $urandom_range(7600);
    salt = {$urandom, $urandom};
    init_model();
    $display("note: test %s, seed %0d, clk %0d ps (%0d + %0d), cfg_clk 8000 ps from %0d ps, TABLES %0d",
             test_name, seed, period_ps, low_ps, high_ps, cfg_phase_ps, T);
    clk_on = 1'b1;
    fork
      begin
        #(cfg_phase_ps / 1000.0);
        forever begin
          cfg_clk = ~cfg_clk;
          #4.0;
        end
      end
      watchdog();
    join_none
    case (test_name)
      "workload": run_workload();
      "virus": run_virus();
      "random": run_random();
      "key": run_key();
      "cfgwrite": run_cfgwrite();
      "secded_single": run_secded_single();
      "secded_double": run_secded_double();
      "core_reset": run_core_reset();
      "cfg_reset": run_cfg_reset();
      "both_resets": run_both_resets();
      "registers": run_registers();
      "saturation": run_saturation();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
