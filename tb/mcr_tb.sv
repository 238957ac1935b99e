// Lacerta-MCR top-level self-checking testbench
`timescale 1ns/1ps

module mcr_tb;
  import mcr_ref_pkg::*;

  // Ports
  logic         clk;
  logic         rst_n;
  logic         in_tvalid;
  wire          in_tready;
  logic [511:0] in_tdata;
  logic         in_tlast;
  logic [24:0]  in_tuser;
  wire          eg_tvalid;
  logic         eg_tready;
  wire  [511:0] eg_tdata;
  wire  [63:0]  eg_tkeep;
  wire          eg_tlast;
  wire  [56:0]  eg_tuser;
  wire          punt_valid;
  logic         punt_ready;
  wire  [63:0]  punt_data;
  wire          punt_first;
  wire          punt_last;
  logic         apb_pclk;
  logic         apb_presetn;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [15:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  wire  [31:0]  apb_prdata;
  wire          apb_pready;
  wire          apb_pslverr;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  mcr dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_tvalid   (in_tvalid),
    .in_tready   (in_tready),
    .in_tdata    (in_tdata),
    .in_tlast    (in_tlast),
    .in_tuser    (in_tuser),
    .eg_tvalid   (eg_tvalid),
    .eg_tready   (eg_tready),
    .eg_tdata    (eg_tdata),
    .eg_tkeep    (eg_tkeep),
    .eg_tlast    (eg_tlast),
    .eg_tuser    (eg_tuser),
    .punt_valid  (punt_valid),
    .punt_ready  (punt_ready),
    .punt_data   (punt_data),
    .punt_last   (punt_last),
    .punt_first  (punt_first),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // APB window offsets
  localparam bit [15:0] ADDR_DATA   = 16'h0000;
  localparam bit [15:0] ADDR_ADDR   = 16'h0020;
  localparam bit [15:0] ADDR_CMD    = 16'h0024;
  localparam bit [15:0] ADDR_STATUS = 16'h0028;
  localparam bit [15:0] ADDR_ID     = 16'h002c;

  // Longest wait of a command transfer under a reader on every cycle, in APB cycles
  localparam int COMMAND_WAIT_BOUND = 16;

  //--------------------------------------------------------------------------
  // Run settings and bookkeeping
  //--------------------------------------------------------------------------
  string     test_name;
  int        seed;
  real       period_ns;
  realtime   reset_length;
  int        errors;
  longint    cycle;
  bit        checking;
  bit        finishing;




  class random_source;
    bit [63:0] state;

    function int unsigned next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[31:0];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit chance(int percent);
      return int'(next() % 100) < percent;
    endfunction
  endclass

  random_source rng;

  function automatic int unsigned rand32();
    return rng.next();
  endfunction

  function automatic int rand_range(int low, int high);
    return rng.range(low, high);
  endfunction

  function automatic bit chance(int percent);
    return rng.chance(percent);
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR [%0t, cycle %0d] %s", $realtime, cycle, message);
    if (errors >= 30) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Clocks
  //--------------------------------------------------------------------------
  real apb_phase_ns;

  initial begin
    clk = 1'b0;
    #1;
    forever begin
      #(period_ns * 0.5) clk = 1'b1;
      #(period_ns - period_ns * 0.5) clk = 1'b0;
    end
  end

  initial begin
    apb_pclk = 1'b0;
    #(1.0 + apb_phase_ns);
    forever begin
      #2.0 apb_pclk = 1'b1;
      #2.0 apb_pclk = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // Model state
  //--------------------------------------------------------------------------
  table_state tables;

  typedef struct {
    int        table_id;
    int        index;
    bit [255:0] old_value;
    bit [255:0] new_value;
    realtime   start_time;
    realtime   end_time;
    bit        ended;
    realtime   guard_time;
  } write_entry;

  write_entry write_log [$];
  realtime    write_guard;
  int         open_write = -1;

  // Versions of one entry, each current from write log position first to last
  class key_choices;
    int         table_id;
    int         index;
    bit [255:0] values [$];
    int         first [$];
    int         last [$];
  endclass

  class frame_record;
    int          seq;
    bit [15:0]   handle;
    frame_info   info;
    realtime     accept_time;
    longint      accept_cycle;
    int          first_write;
    expectation  candidates [$];
    bit          alive [$];
    int          computed_writes;
    beat_t       seen [$];
    bit          punt;
    bit          finished;
    bit          cut;
    bit          broken;
    int          broken_candidate;
    bit          released;
    bit          presented;
    realtime     present_time;
    realtime     final_time;
    longint      valid_cycles [$];
  endclass

  frame_record frames [int];
  frame_record frame_order [$];
  int          frame_seq;
  int          unfinished;

  // Counters as the model sees them
  bit [31:0] counter_model [16];
  bit [31:0] copies_model [LOCAL_VPORTS];
  bit [31:0] drops_model [LOCAL_VPORTS];
  bit        counters_exact;

  // Member order per root
  int member_last_seq [1024];
  int member_last_root [1024];
  int punt_last_seq;

  bit punt_drop_allowed;

  // Reset and handshake controls
  bit      ingress_hold;
  int      punt_budget;
  event    command_started;
  realtime command_start_time;
  realtime last_command_ns;
  bit      apb_tolerate_waits;

  //--------------------------------------------------------------------------
  // Expectations under the versions of the tables a frame may see
  //--------------------------------------------------------------------------
  // A frame reads its group entry and then its nodes in time order, so the versions it sees
  // along that chain must fit one non-decreasing position in the write log.
  function automatic expectation evaluate(frame_record record, key_choices relevant [$], int combination, output bit usable);
    expectation e;
    int rest;
    int choice [$];
    int floor;
    rest = combination;
    tables.override.delete();
    foreach (relevant[k]) begin
      int count;
      count = relevant[k].values.size();
      choice.push_back(rest % count);
      tables.override[entry_key(relevant[k].table_id, relevant[k].index)] = relevant[k].values[rest % count];
      rest = rest / count;
    end
    tables.unknown_reads = 0;
    tables.read_sequence.delete();
    e = expect_frame(record.info, tables);
    tables.override.delete();
    usable = (tables.unknown_reads == 0);
    floor = 0;
    foreach (tables.read_sequence[r])
      foreach (relevant[k])
        if (entry_key(relevant[k].table_id, relevant[k].index) == tables.read_sequence[r]) begin
          if (relevant[k].first[choice[k]] > floor)
            floor = relevant[k].first[choice[k]];
          if (floor > relevant[k].last[choice[k]])
            usable = 0;
        end
    return e;
  endfunction

  function automatic void compute_candidates(frame_record record);
    key_choices window [$];
    key_choices relevant [$];
    int total;
    int usable_count;

    // Versions per entry written while the frame was in flight
    for (int k = record.first_write; k < write_log.size(); k++) begin
      write_entry w;
      int found;
      w = write_log[k];
      if (w.guard_time > record.accept_time)
        continue;
      if (w.table_id == TABLE_GROUP && (w.index % 256) != record.info.set_index)
        continue;
      found = -1;
      foreach (window[i])
        if (window[i].table_id == w.table_id && window[i].index == w.index)
          found = i;
      if (found < 0) begin
        key_choices c;
        c = new;
        c.table_id = w.table_id;
        c.index = w.index;
        c.values.push_back(w.old_value);
        c.first.push_back(0);
        c.last.push_back(k);
        window.push_back(c);
        found = window.size() - 1;
      end
      window[found].last[window[found].last.size() - 1] = k;
      window[found].values.push_back(w.new_value);
      window[found].first.push_back(k);
      window[found].last.push_back(1 << 30);
    end

    foreach (window[i])
      relevant.push_back(window[i]);
    total = 1;
    foreach (relevant[i])
      total *= relevant[i].values.size();
    if (total > 4096) begin
      fail($sformatf("bench: handle %0h spans %0d table versions", record.handle, total));
      total = 4096;
    end

    record.candidates.delete();
    record.alive.delete();
    usable_count = 0;
    for (int c = 0; c < total; c++) begin
      expectation e;
      bit ok;
      bit usable;
      e = evaluate(record, relevant, c, usable);
      if (!usable)
        continue;
      usable_count++;
      ok = 1;
      foreach (record.seen[p])
        if (p >= e.beats.size() || !beat_structure_equal(e.beats[p], record.seen[p]))
          ok = 0;
      record.candidates.push_back(e);
      record.alive.push_back(ok);
    end
    if (usable_count == 0)
      fail($sformatf("bench: every version of handle %0h reads an entry the bench never wrote (table %0d index %0d)",
                     record.handle, tables.last_unknown / 4096, tables.last_unknown % 4096));
    record.computed_writes = write_log.size();
  endfunction

  function automatic string beat_text(beat_t b);
    return $sformatf("dest %0d kind %0d offset %0d final %0d tag %03h keep %016h data[0:15] %032h",
                     b.user[25:16], b.user[27:26], b.user[43:28], b.user[44], b.user[56:45], b.keep, b.data[127:0]);
  endfunction

  function automatic void account_counters(frame_record record);
    int first;
    first = -1;
    if (record.broken) begin
      if (record.broken_candidate >= 0)
        counts_from(record.candidates[record.broken_candidate]);
      return;
    end
    foreach (record.candidates[c])
      if (record.alive[c] && record.candidates[c].beats.size() == record.seen.size()) begin
        if (first < 0)
          first = c;
        else begin
          expectation a;
          expectation b;
          a = record.candidates[first];
          b = record.candidates[c];
          if (a.group_misses != b.group_misses || a.list_errors != b.list_errors ||
              a.invalid_members != b.invalid_members || a.decap_drops != b.decap_drops || a.vport_drops != b.vport_drops)
            counters_exact = 0;
        end
      end
    if (first >= 0)
      counts_from(record.candidates[first]);
  endfunction

  function automatic void counts_from(expectation e);
    counter_model[COUNTER_MISS] += 32'(e.group_misses);
    counter_model[COUNTER_LIST_ERROR] += 32'(e.list_errors);
    counter_model[COUNTER_INVALID] += 32'(e.invalid_members);
    counter_model[COUNTER_DECAP_DROP] += 32'(e.decap_drops);
    for (int v = 0; v < LOCAL_VPORTS; v++)
      drops_model[v] += 32'(e.vport_drops[v]);
  endfunction

  function automatic int candidate_root(frame_record record);
    int root;
    root = -1;
    foreach (record.candidates[c])
      if (record.alive[c]) begin
        if (root == -1)
          root = record.candidates[c].root;
        else if (root != record.candidates[c].root)
          return -2;
      end
    return root;
  endfunction

  // One beat taken on egress
  function automatic void check_egress_beat(beat_t b);
    frame_record record;
    int position;
    bit structure;
    bit content;
    int handle;

    handle = int'(b.user[15:0]);
    if (!frames.exists(handle)) begin
      fail($sformatf("egress beat for handle %0h that is not in flight: %s", handle, beat_text(b)));
      return;
    end
    record = frames[handle];
    if (record.finished) begin
      fail($sformatf("egress beat for handle %0h after its final beat: %s", handle, beat_text(b)));
      return;
    end
    if (record.cut) begin
      fail($sformatf("egress beat for handle %0h, cut by a core reset, after the port went quiet", handle));
      return;
    end

    // Punted frame released because the punt queue was full
    if (record.punt) begin
      if (!beat_structure_equal(release_beat(b.user[15:0]), b) || !beat_content_equal(release_beat(b.user[15:0]), b))
        fail($sformatf("punted handle %0h leaves on egress with a beat that is not a release: %s", handle, beat_text(b)));
      else if (!punt_drop_allowed)
        fail($sformatf("punted handle %0h released on egress while the punt queue cannot be full", handle));
      record.finished = 1;
      record.released = 1;
      record.final_time = $realtime;
      unfinished--;
      counter_model[COUNTER_PUNT_DROP]++;
      return;
    end

    if (record.broken) begin
      $display("  handle %0h goes on with %s", handle, beat_text(b));
      if (b.user[44]) begin
        record.finished = 1;
        record.final_time = $realtime;
        unfinished--;
        account_counters(record);
      end
      return;
    end

    if (record.candidates.size() == 0 || record.computed_writes != write_log.size())
      compute_candidates(record);

    position = record.seen.size();
    structure = 0;
    content = 0;
    foreach (record.candidates[c])
      if (record.alive[c] && record.candidates[c].beats.size() > position &&
          beat_structure_equal(record.candidates[c].beats[position], b)) begin
        structure = 1;
        if (beat_content_equal(record.candidates[c].beats[position], b))
          content = 1;
      end

    if (!structure || !content) begin
      int shown;
      shown = 0;
      foreach (record.candidates[c])
        if (record.alive[c] && shown < 2) begin
          shown++;
          if (record.candidates[c].beats.size() > position)
            $display("  expected beat %0d: %s", position, beat_text(record.candidates[c].beats[position]));
          else
            $display("  expected no beat %0d (frame has %0d)", position, record.candidates[c].beats.size());
          if (record.candidates[c].beats.size() > position && structure)
            for (int i = 0; i < 64; i++)
              if (record.candidates[c].beats[position].keep[i] &&
                  record.candidates[c].beats[position].data[8*i +: 8] != b.data[8*i +: 8])
                $display("    byte %0d expected %02h seen %02h", i, record.candidates[c].beats[position].data[8*i +: 8], b.data[8*i +: 8]);
        end
      $display("  seen     beat %0d: %s", position, beat_text(b));
      fail($sformatf("handle %0h (seq %0d, %0d versions) beat %0d does not match the model%s", handle, record.seq,
                     record.candidates.size(), position, structure ? " (content)" : ""));
    end

    if (!structure) begin
      record.broken_candidate = -1;
      foreach (record.candidates[c])
        if (record.alive[c] && record.broken_candidate < 0)
          record.broken_candidate = c;
    end
    foreach (record.candidates[c])
      if (record.alive[c] && !(record.candidates[c].beats.size() > position &&
                               beat_structure_equal(record.candidates[c].beats[position], b)))
        record.alive[c] = 0;
    record.seen.push_back(b);
    if (!structure)
      record.broken = 1;

    // Copies to one member keep the arrival order of frames of one root
    if (b.user[27:26] != 2'(KIND_RELEASE) && structure) begin
      int destination;
      int root;
      destination = int'(b.user[25:16]);
      root = candidate_root(record);
      if (root >= 0) begin
        if (member_last_root[destination] == root && member_last_seq[destination] > record.seq)
          fail($sformatf("member %0d gets handle %0h (seq %0d) after a younger frame (seq %0d) of root %0d",
                         destination, handle, record.seq, member_last_seq[destination], root));
        if (member_last_root[destination] != root || member_last_seq[destination] < record.seq) begin
          member_last_root[destination] = root;
          member_last_seq[destination] = record.seq;
        end
      end
    end
    if (b.user[27:26] == 2'(KIND_LOCAL) && b.user[25:16] < LOCAL_VPORTS)
      copies_model[b.user[25:16]]++;

    if (b.user[44]) begin
      record.finished = 1;
      record.final_time = $realtime;
      unfinished--;
      account_counters(record);
    end
  endfunction

  //--------------------------------------------------------------------------
  // Ingress driver and monitor
  //--------------------------------------------------------------------------
  typedef struct packed {
    bit [511:0] data;
    bit         last;
    bit [24:0]  user;
  } ingress_beat_t;

  ingress_beat_t ingress_queue [$];
  int            ingress_gap_percent;
  int            ingress_position;
  bit [511:0]    ingress_beat0;
  bit [24:0]     ingress_user0;
  realtime       ingress_time0;
  longint        ingress_cycle0;
  int            ingress_first_write0;
  longint        accept_cycles [$];

  // Egress and punt receivers
  int        eg_ready_percent;
  bit        eg_stall;
  int        punt_ready_percent;
  bit        punt_stall;
  longint    egress_beats;
  longint    egress_copies;

  bit        eg_hold;
  beat_t     eg_hold_beat;
  bit        punt_hold;
  bit [65:0] punt_hold_beat;
  bit        punt_active;
  bit        punt_cut_allowed;
  bit [63:0] punt_message_beats [$];

  // Reset tracking for the port rules
  int  edges_since_fall;
  int  edges_since_rise;
  bit  reset_seen;
  bit  reset_recent;
  bit  apb_reset_seen;
  int  apb_edges_since_fall;

  function automatic int current_first_write();
    if (open_write >= 0)
      return open_write;
    if (write_log.size() > 0 && !write_log[write_log.size() - 1].ended)
      return write_log.size() - 1;
    return write_log.size();
  endfunction

  function automatic void accept_header(bit [511:0] beat0, bit [511:0] beat1, bit [24:0] user0);
    frame_record record;
    int handle;
    record = new;
    record.seq = frame_seq++;
    record.handle = user0[15:0];
    record.info = parse({beat1, beat0}, user0);
    record.accept_time = ingress_time0;
    record.accept_cycle = ingress_cycle0;
    record.first_write = ingress_first_write0;
    record.computed_writes = -1;
    record.punt = (record.info.code != 0) || record.info.igmp;
    record.finished = 0;
    record.cut = 0;
    record.broken = 0;
    record.broken_candidate = -1;
    record.released = 0;
    record.presented = 0;
    handle = int'(user0[15:0]);
    if (frames.exists(handle) && !frames[handle].finished && !frames[handle].cut)
      fail($sformatf("bench: handle %0h reused while in flight", handle));
    if (record.punt) begin
      expectation e;
      e = expect_frame(record.info, tables);
      record.candidates.push_back(e);
      record.alive.push_back(1'b1);
    end
    frames[handle] = record;
    frame_order.push_back(record);
    unfinished++;
  endfunction

  function automatic beat_t egress_now();
    beat_t b;
    b.data = eg_tdata;
    b.keep = eg_tkeep;
    b.user = eg_tuser;
    return b;
  endfunction

  // Mark every frame in flight as cut by a core reset
  function automatic void cut_frames();
    foreach (frames[h])
      if (!frames[h].finished && !frames[h].cut) begin
        frames[h].cut = 1;
        unfinished--;
      end
    foreach (counter_model[i]) counter_model[i] = '0;
    foreach (copies_model[i]) copies_model[i] = '0;
    foreach (drops_model[i]) drops_model[i] = '0;
    counters_exact = 1;
    for (int i = 0; i < 16; i++)
      tables.set(TABLE_CONFIG, i, '0);
    for (int v = 0; v < LOCAL_VPORTS; v++)
      tables.forget(TABLE_VPORT, v);
    ingress_position = 0;
    if (punt_active)
      punt_cut_allowed = 1;
  endfunction

  function automatic void punt_message_done();
    bit [63:0] descriptor;
    int handle;
    frame_record record;
    descriptor = punt_message_beats[0];
    handle = int'(descriptor[31:16]);
    if (!frames.exists(handle)) begin
      fail($sformatf("punt message for handle %0h that is not in flight", handle));
      return;
    end
    record = frames[handle];
    if (!record.punt || record.finished || record.cut) begin
      fail($sformatf("punt message for handle %0h that the model does not punt (finished %0d cut %0d)",
                     handle, record.finished, record.cut));
      return;
    end
    for (int k = 0; k < 17; k++)
      if (punt_message_beats[k] != record.candidates[0].punt_beats[k])
        fail($sformatf("punt message of handle %0h beat %0d: expected %016h seen %016h",
                       handle, k, record.candidates[0].punt_beats[k], punt_message_beats[k]));
    if (record.seq < punt_last_seq)
      fail($sformatf("punt message of handle %0h (seq %0d) after a younger one (seq %0d)", handle, record.seq, punt_last_seq));
    punt_last_seq = record.seq;
    if (record.info.code != 0)
      counter_model[COUNTER_EXCEPTION]++;
    else
      counter_model[COUNTER_IGMP]++;
    record.finished = 1;
    record.final_time = $realtime;
    unfinished--;
  endfunction

  function automatic void punt_prefix_check();
    int handle;
    if (punt_message_beats.size() == 0)
      return;
    handle = int'(punt_message_beats[0][31:16]);
    if (!frames.exists(handle) || !frames[handle].punt) begin
      fail($sformatf("cut punt message names handle %0h, which is not a punted frame", handle));
      return;
    end
    foreach (punt_message_beats[k])
      if (punt_message_beats[k] != frames[handle].candidates[0].punt_beats[k])
        fail($sformatf("cut punt message of handle %0h beat %0d: expected %016h seen %016h",
                       handle, k, frames[handle].candidates[0].punt_beats[k], punt_message_beats[k]));
  endfunction

  bit rst_n_sampled = 1'b0;

  always @(posedge clk) begin
    bit in_quiet;
    cycle++;

    // Core reset windows, counted in edges after the asynchronous fall and rise
    if (!rst_n && rst_n_sampled) begin
      edges_since_fall = 0;
      edges_since_rise = 0;
    end
    rst_n_sampled = rst_n;
    if (!rst_n) begin
      edges_since_fall++;
      if (edges_since_fall == 4) begin
        reset_seen = 1;
        if (checking)
          cut_frames();
      end
    end else if (reset_seen)
      edges_since_rise++;
    in_quiet = reset_seen && ((!rst_n && edges_since_fall >= 4) || (rst_n && edges_since_rise >= 1 && edges_since_rise <= 4));
    if (!rst_n)
      reset_recent = 1;
    else if (edges_since_rise > 1)
      reset_recent = 0;

    if (checking && in_quiet) begin
      if (in_tready !== 1'b0 || eg_tvalid !== 1'b0 || punt_valid !== 1'b0)
        fail($sformatf("in_tready %b eg_tvalid %b punt_valid %b while the core is in reset (rst_n %b, %0d edges after the fall, %0d after the rise)",
                       in_tready, eg_tvalid, punt_valid, rst_n, edges_since_fall, edges_since_rise));
    end

    if (checking && !in_quiet) begin
      // Ingress
      if (in_tvalid && in_tready === 1'b1) begin
        if (ingress_position == 0) begin
          if (in_tlast)
            counter_model[COUNTER_RUNT]++;
          else begin
            ingress_beat0 = in_tdata;
            ingress_user0 = in_tuser;
            ingress_time0 = $realtime;
            ingress_cycle0 = cycle;
            ingress_first_write0 = current_first_write();
            accept_cycles.push_back(cycle);
            ingress_position = 1;
          end
        end else if (ingress_position == 1) begin
          accept_header(ingress_beat0, in_tdata, ingress_user0);
          ingress_position = in_tlast ? 0 : 2;
        end else begin
          counter_model[COUNTER_RUNT]++;
          if (in_tlast)
            ingress_position = 0;
        end
      end else if (in_tready !== 1'b0 && in_tready !== 1'b1)
        fail("in_tready is unknown");

      // Egress
      if (eg_tvalid === 1'b1) begin
        beat_t now;
        now = egress_now();
        if (eg_hold && !reset_recent && now != eg_hold_beat)
          fail("egress beat changed while it waited for eg_tready");
        if (eg_tlast !== 1'b1)
          fail("eg_tlast is not 1 on a valid egress beat");
        if ((^eg_tdata) === 1'bx || (^eg_tkeep) === 1'bx || (^eg_tuser) === 1'bx)
          fail("egress beat has unknown bits");
        if (!eg_hold && frames.exists(int'(now.user[15:0]))) begin
          frame_record record;
          record = frames[int'(now.user[15:0])];
          if (!record.presented) begin
            record.presented = 1;
            record.present_time = $realtime;
          end
          record.valid_cycles.push_back(cycle);
        end
        if (eg_tready) begin
          egress_beats++;
          if (now.user[27:26] != 2'(KIND_RELEASE))
            egress_copies++;
          check_egress_beat(now);
        end
      end else begin
        if (eg_tvalid !== 1'b0)
          fail("eg_tvalid is unknown");
        else if (eg_hold && !reset_recent)
          fail("egress beat withdrawn before it was taken");
      end
      eg_hold = (eg_tvalid === 1'b1) && !eg_tready;
      eg_hold_beat = egress_now();

      // Punt
      if (punt_valid === 1'b1) begin
        if (punt_hold && !reset_recent && {punt_first, punt_last, punt_data} != punt_hold_beat)
          fail("punt beat changed while it waited for punt_ready");
        if (punt_ready) begin
          if (punt_first) begin
            if (punt_active) begin
              if (!punt_cut_allowed)
                fail("punt_first inside a message that no core reset cut");
              punt_prefix_check();
            end
            punt_active = 1;
            punt_cut_allowed = 0;
            punt_message_beats.delete();
            if (punt_data[4:0] != 5'd17)
              fail($sformatf("punt descriptor beat count %0d", punt_data[4:0]));
          end else if (!punt_active)
            fail("punt beat without punt_first");
          if (punt_active) begin
            punt_message_beats.push_back(punt_data);
            if (punt_last != (punt_message_beats.size() == 17))
              fail($sformatf("punt_last is %0d on beat %0d", punt_last, punt_message_beats.size() - 1));
            if (punt_message_beats.size() == 17 || punt_last) begin
              if (punt_message_beats.size() == 17)
                punt_message_done();
              punt_active = 0;
              punt_message_beats.delete();
            end
          end
        end
      end else if (punt_valid !== 1'b0)
        fail("punt_valid is unknown");
      else if (punt_hold && !reset_recent)
        fail("punt beat withdrawn before it was taken");
      punt_hold = (punt_valid === 1'b1) && !punt_ready;
      punt_hold_beat = {punt_first, punt_last, punt_data};
    end else begin
      eg_hold = 0;
      punt_hold = 0;
    end

    // Ingress driver
    if (in_tvalid && in_tready === 1'b1 && !in_quiet)
      void'(ingress_queue.pop_front());
    if (!in_tvalid || (in_tready === 1'b1 && !in_quiet)) begin
      if (ingress_queue.size() > 0 && !ingress_hold && !chance(ingress_gap_percent)) begin
        in_tvalid <= 1'b1;
        in_tdata <= ingress_queue[0].data;
        in_tlast <= ingress_queue[0].last;
        in_tuser <= ingress_queue[0].user;
      end else begin
        in_tvalid <= 1'b0;
        in_tdata <= {16{rand32()}};
        in_tlast <= rand32() % 2;
        in_tuser <= 25'(rand32());
      end
    end

    // Receivers
    eg_tready <= !eg_stall && chance(eg_ready_percent);
    if (punt_budget > 0 && punt_valid === 1'b1 && punt_ready && checking && !in_quiet)
      punt_budget--;
    punt_ready <= !punt_stall && chance(punt_ready_percent) && punt_budget != 0;
  end

  // APB reset window for apb_pready
  bit apb_presetn_sampled = 1'b0;

  always @(posedge apb_pclk) begin
    if (!apb_presetn && apb_presetn_sampled)
      apb_edges_since_fall = 0;
    apb_presetn_sampled = apb_presetn;
    if (!apb_presetn) begin
      apb_edges_since_fall++;
      if (checking && apb_edges_since_fall >= 4 && apb_pready !== 1'b0)
        fail($sformatf("apb_pready is not 0 while the APB side is in reset (%0d APB edges after the fall, psel %b)",
                       apb_edges_since_fall, apb_psel));
    end
  end

  //--------------------------------------------------------------------------
  // Stimulus helpers
  //--------------------------------------------------------------------------
  typedef struct {
    bit        vlan;
    int        ihl;
    bit        geneve;
    int        options;
    bit [23:0] vni;
    bit [31:0] group;
    bit [7:0]  protocol;
    int        length;
    int        error;
    int        variant;
    int        port;
  } frame_spec;

  // Header construction lives in a class, so that Verilator keeps one copy of it
  class frame_builder;
      static function int spec_offset(frame_spec s);
      return (s.vlan ? 18 : 14) + 4 * s.ihl + 16 + (s.geneve ? 4 * s.options : 0);
    endfunction

      static function bit [1023:0] build_header(frame_spec s, random_source random);
      bit [7:0] b [128];
      int l2;
      int udp;
      int offset;
      bit [15:0] total;
      foreach (b[i]) b[i] = 8'(random.next());
      l2 = s.vlan ? 18 : 14;

      // Outer Ethernet
      b[0] = 8'h02;
      if (s.vlan) begin
        b[12] = 8'h81;
        b[13] = 8'h00;
      end else if (b[12] == 8'h81)
        b[12] = 8'h88;
      b[l2-2] = 8'h08;
      b[l2-1] = 8'h00;
      if (s.error == 1) begin
        b[l2-2] = 8'h86;
        b[l2-1] = 8'hdd;
      end

      // Outer IPv4
      b[l2] = 8'h40 | 8'(s.ihl);
      if (s.error == 2)
        b[l2] = (s.variant == 0) ? (8'h60 | 8'(s.ihl)) : 8'h44;
      total = 16'(s.length - l2);
      b[l2+2] = total[15:8];
      b[l2+3] = total[7:0];
      b[l2+6] = (random.next() % 2) ? 8'h40 : 8'h00;
      b[l2+7] = 8'h00;
      if (s.error == 3) begin
        if (s.variant == 0)
          b[l2+6] = 8'h20;
        else
          b[l2+7] = 8'h08;
      end
      b[l2+9] = (s.error == 4) ? 8'd6 : 8'd17;

      // UDP and tunnel
      udp = l2 + 4 * s.ihl;
      b[udp+2] = s.geneve ? 8'h17 : 8'h12;
      b[udp+3] = s.geneve ? 8'hc1 : 8'hb5;
      if (s.error == 5)
        b[udp+3] = 8'hb6;
      if (s.port != 0) begin
        b[udp+2] = 8'(s.port >> 8);
        b[udp+3] = 8'(s.port);
      end
      if (!s.geneve) begin
        b[udp+8] = (s.error == 6) ? (b[udp+8] & 8'hf7) : (b[udp+8] | 8'h08);
      end else begin
        b[udp+8] = 8'(s.options);
        b[udp+10] = 8'h65;
        b[udp+11] = 8'h58;
        if (s.error == 6) begin
          if (s.variant == 0)
            b[udp+8] = 8'h40 | 8'(s.options);
          else
            b[udp+11] = 8'h59;
        end
      end
      b[udp+12] = s.vni[23:16];
      b[udp+13] = s.vni[15:8];
      b[udp+14] = s.vni[7:0];

      // Inner Ethernet and IPv4, where they fit in the header
      offset = spec_offset(s);
      if (offset + 33 < 128) begin
        b[offset] = 8'h01;
        b[offset+1] = 8'h00;
        b[offset+2] = 8'h5e;
        b[offset+12] = (s.error == 8) ? 8'h86 : 8'h08;
        b[offset+13] = (s.error == 8) ? 8'hdd : 8'h00;
        b[offset+14] = 8'h45;
        b[offset+23] = s.protocol;
        b[offset+30] = (s.error == 9) ? 8'h0a : s.group[31:24];
        b[offset+31] = s.group[23:16];
        b[offset+32] = s.group[15:8];
        b[offset+33] = s.group[7:0];
      end

      begin
        bit [1023:0] header;
        for (int i = 0; i < 128; i++)
          header[8*i +: 8] = b[i];
        return header;
      end
    endfunction

      static function frame_spec random_spec(bit [23:0] vni, bit [31:0] group, random_source random);
      frame_spec s;
      int room;
      s.vlan = random.chance(40);
      s.ihl = random.chance(60) ? 5 : random.range(6, 7);
      s.geneve = random.chance(50);
      s.options = 0;
      if (s.geneve) begin
        room = (64 - spec_offset(s)) / 4;
        s.options = (room > 0) ? random.range(0, room) : 0;
      end
      s.vni = vni;
      s.group = group;
      s.protocol = random.chance(70) ? 8'd17 : 8'd6;
      s.length = spec_offset(s) + random.range(64, 1400);
      s.error = 0;
      s.variant = 0;
      s.port = 0;
      return s;
    endfunction

      static function frame_spec shaped_spec(int shape, bit [23:0] vni, bit [31:0] group, random_source random);
      frame_spec s;
      s = random_spec(vni, group, random);
      case (shape % 10)
        0: begin s.vlan = 0; s.ihl = 5; s.geneve = 0; s.options = 0; end
        1: begin s.vlan = 1; s.ihl = 5; s.geneve = 0; s.options = 0; end
        2: begin s.vlan = 0; s.ihl = 8; s.geneve = 0; s.options = 0; end
        3: begin s.vlan = 1; s.ihl = 7; s.geneve = 0; s.options = 0; end
        4: begin s.vlan = 0; s.ihl = 5; s.geneve = 1; s.options = 0; end
        5: begin s.vlan = 0; s.ihl = 5; s.geneve = 1; s.options = 3; end
        6: begin s.vlan = 1; s.ihl = 5; s.geneve = 1; s.options = 2; end
        7: begin s.vlan = 1; s.ihl = 6; s.geneve = 1; s.options = 1; end
        8: begin s.vlan = 0; s.ihl = 6; s.geneve = 1; s.options = 2; end
        default: begin s.vlan = 0; s.ihl = 7; s.geneve = 1; s.options = 1; end
      endcase
      case (random.next() % 6)
        0: s.length = spec_offset(s) + 34;
        1: s.length = spec_offset(s) + random.range(35, 63);
        2: s.length = spec_offset(s) + 64;
        3: s.length = spec_offset(s) + 63;
        default: s.length = spec_offset(s) + random.range(65, 1500);
      endcase
      return s;
    endfunction
  endclass

  function automatic int spec_offset(frame_spec s);
    return frame_builder::spec_offset(s);
  endfunction

  function automatic bit [1023:0] build_header(frame_spec s);
    return frame_builder::build_header(s, rng);
  endfunction

  function automatic frame_spec random_spec(bit [23:0] vni, bit [31:0] group);
    return frame_builder::random_spec(vni, group, rng);
  endfunction

  function automatic frame_spec shaped_spec(int shape, bit [23:0] vni, bit [31:0] group);
    return frame_builder::shaped_spec(shape, vni, group, rng);
  endfunction

  int next_handle;



  // A legal forwarded frame of random shape

  function automatic int send_header(bit [1023:0] header, int source, bit tunnel);
    ingress_beat_t beat;
    int handle;
    handle = next_handle;
    next_handle = (next_handle + 1) % 65536;
    beat.data = header[511:0];
    beat.last = 1'b0;
    beat.user = {tunnel, 8'(source), 16'(handle)};
    ingress_queue.push_back(beat);
    beat.data = header[1023:512];
    beat.last = 1'b1;
    beat.user = 25'(rand32());
    ingress_queue.push_back(beat);
    return handle;
  endfunction

  function automatic int send_frame(frame_spec s, int source, bit tunnel);
    return send_header(build_header(s), source, tunnel);
  endfunction

  function automatic bit [31:0] group_in_set(bit [23:0] vni, int set_index, int variant);
    bit [31:0] group;
    bit [7:0] folded;
    group = {8'he9, 8'(variant), 8'h5a, 8'h00};
    folded = vni[23:16] ^ vni[15:8] ^ vni[7:0] ^ group[31:24] ^ group[23:16] ^ group[15:8];
    group[7:0] = folded ^ 8'(set_index);
    return group;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit);
    int waited;
    waited = 0;
    while ((ingress_queue.size() > 0 || unfinished > 0 || (punt_active && !punt_cut_allowed)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("traffic does not drain within %0d cycles: %0d frames unfinished, %0d ingress beats queued",
                     limit, unfinished, ingress_queue.size()));
      foreach (frames[h])
        if (!frames[h].finished && !frames[h].cut)
          $display("  unfinished handle %0h seq %0d punt %0d beats seen %0d", h, frames[h].seq, frames[h].punt, frames[h].seen.size());
    end
    repeat (8) @(posedge clk);
  endtask

  //--------------------------------------------------------------------------
  // APB master and the access window
  //--------------------------------------------------------------------------
  bit [31:0] data_shadow [8];
  bit        data_shadow_known [8];
  realtime   apb_end_time;
  realtime   command_not_before;
  int        apb_last_waits;
  int        command_wait_max;

  task automatic apb_access_now(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                                output bit [31:0] rdata, output bit slverr, output int waits, output bit aborted,
                                input bit start_in_reset);
    aborted = 0;
    slverr = 0;
    rdata = '0;
    waits = 0;
    if (!start_in_reset)
      while (!apb_presetn)
        @(posedge apb_pclk);
    if ($realtime != apb_end_time)
      @(posedge apb_pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    forever begin
      @(posedge apb_pclk);
      if (!apb_presetn && !start_in_reset) begin
        aborted = 1;
        break;
      end
      if (apb_pready === 1'b1)
        break;
      if (apb_pready !== 1'b0)
        fail("apb_pready is unknown");
      waits++;
      if (waits > 2000) begin
        fail($sformatf("APB transfer to %04h never ends", address));
        aborted = 1;
        break;
      end
    end
    if (!aborted) begin
      rdata = apb_prdata;
      slverr = apb_pslverr;
      if ((^apb_prdata) === 1'bx && !write)
        fail($sformatf("APB read of %04h returns unknown bits", address));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    apb_end_time = $realtime;
    apb_last_waits = waits;
  endtask

  task automatic apb_write_now(bit [15:0] address, bit [31:0] wdata);
    bit [31:0] rdata;
    bit slverr;
    int waits;
    bit aborted;
    apb_access_now(1'b1, address, wdata, rdata, slverr, waits, aborted, 1'b0);
    if (!aborted && slverr)
      fail($sformatf("APB write of %04h ends with pslverr", address));
    if (!aborted && waits != 0 && address != ADDR_CMD && !apb_tolerate_waits)
      fail($sformatf("APB write of %04h takes %0d wait cycles", address, waits));
    if (address < 16'h0020) begin
      data_shadow[address[4:2]] = wdata;
      data_shadow_known[address[4:2]] = !aborted;
    end
  endtask

  task automatic apb_read_now(input bit [15:0] address, output bit [31:0] rdata);
    bit slverr;
    int waits;
    bit aborted;
    apb_access_now(1'b0, address, 32'h0, rdata, slverr, waits, aborted, 1'b0);
    if (!aborted && slverr)
      fail($sformatf("APB read of %04h ends with pslverr", address));
    if (!aborted && waits != 0 && !apb_tolerate_waits)
      fail($sformatf("APB read of %04h takes %0d wait cycles", address, waits));
  endtask

  function automatic bit loggable(int table_id, int index);
    return table_id <= TABLE_VPORT || (table_id == TABLE_CONFIG && index <= CONFIG_CONTROL);
  endfunction

  function automatic bit [255:0] width_mask(int table_id);
    return (table_width(table_id) == 256) ? '1 : ((256'd1 << table_width(table_id)) - 256'd1);
  endfunction

  // One command; status 0 done, 1 pslverr, 2 abandoned by an APB reset
  task automatic table_command_now(input bit write, input int table_id, input int index, input bit [255:0] wdata,
                                   output bit [255:0] rdata, output int status, input bit read_all);
    bit [31:0] word;
    bit slverr;
    int waits;
    bit aborted;
    int words;
    int log_index;
    bit [255:0] masked;

    rdata = '0;
    status = 0;
    log_index = -1;
    words = (table_width(table_id) + 31) / 32;
    masked = wdata & width_mask(table_id);
    if (write)
      for (int w = 0; w < words; w++)
        if (!data_shadow_known[w] || data_shadow[w] != masked[32*w +: 32])
          apb_write_now(ADDR_DATA + 16'(4 * w), masked[32*w +: 32]);
    apb_write_now(ADDR_ADDR, {4'(table_id), 12'(index)});

    if (write && loggable(table_id, index)) begin
      write_entry entry;
      entry.table_id = table_id;
      entry.index = index;
      entry.old_value = tables.base_value(table_id, index);
      entry.new_value = masked;
      entry.start_time = $realtime;
      entry.end_time = 0;
      entry.ended = 0;
      entry.guard_time = write_guard;
      write_log.push_back(entry);
      log_index = write_log.size() - 1;
      tables.set(table_id, index, masked);
    end

    // A test may hold the CMD transfer back to place a frame ahead of it
    if (command_not_before > $realtime)
      #(command_not_before - $realtime);

    command_start_time = $realtime;
    ->command_started;
    apb_access_now(1'b1, ADDR_CMD, {31'd0, write}, word, slverr, waits, aborted, 1'b0);
    last_command_ns = $realtime - command_start_time;
    if (waits > command_wait_max)
      command_wait_max = waits;
    if (aborted)
      status = 2;
    else if (slverr)
      status = 1;

    // A write cut by a reset stays open until firmware reads the entry back
    if (log_index >= 0) begin
      if (status == 0) begin
        write_log[log_index].end_time = $realtime;
        write_log[log_index].ended = 1;
      end else
        open_write = log_index;
    end
    if (status != 0)
      foreach (data_shadow_known[w]) data_shadow_known[w] = 0;

    // Counter writes set the model at once
    if (write && status == 0) begin
      if (table_id == TABLE_COUNTER && index < LOCAL_VPORTS) begin
        copies_model[index] = masked[31:0];
        drops_model[index] = masked[63:32];
      end
      if (table_id == TABLE_CONFIG && index >= 8 && index < 16)
        counter_model[index] = masked[31:0];
    end

    if (!write && status == 0) begin
      int count;
      count = read_all ? 8 : words;
      for (int w = 0; w < count; w++) begin
        apb_read_now(ADDR_DATA + 16'(4 * w), word);
        rdata[32*w +: 32] = word;
        data_shadow[w] = word;
        data_shadow_known[w] = 1;
      end
      for (int w = count; w < 8; w++)
        data_shadow_known[w] = 0;
    end
  endtask

  // The APB master runs in one process, and the tasks below hand it requests
  int         apb_request_kind;
  bit         apb_request_write;
  bit [15:0]  apb_request_address;
  bit [31:0]  apb_request_wdata;
  bit         apb_request_in_reset;
  int         command_table;
  int         command_index;
  bit [255:0] command_wdata;
  bit         command_read_all;
  bit [31:0]  apb_response_rdata;
  bit         apb_response_slverr;
  int         apb_response_waits;
  bit         apb_response_aborted;
  bit [255:0] command_response_data;
  int         command_response_status;

  bit [23:0]  map_vni;
  bit [31:0]  map_group_address;
  int         map_root;

  localparam int OP_ACCESS  = 1;
  localparam int OP_COMMAND = 2;
  localparam int OP_WRITE   = 3;
  localparam int OP_READ    = 4;
  localparam int OP_MAP     = 5;

  initial begin
    apb_request_kind = 0;
    #1;
    forever begin
      wait (apb_request_kind != 0);
      case (apb_request_kind)
        OP_ACCESS:
          apb_access_now(apb_request_write, apb_request_address, apb_request_wdata, apb_response_rdata,
                         apb_response_slverr, apb_response_waits, apb_response_aborted, apb_request_in_reset);
        OP_COMMAND:
          table_command_now(apb_request_write, command_table, command_index, command_wdata,
                            command_response_data, command_response_status, command_read_all);
        OP_WRITE, OP_READ: begin
          table_command_now(apb_request_kind == OP_WRITE, command_table, command_index, command_wdata,
                            command_response_data, command_response_status, 1'b0);
          if (command_response_status != 0)
            fail($sformatf("%s of table %0d index %0d fails (status %0d)", (apb_request_kind == OP_WRITE) ? "write" : "read",
                           command_table, command_index, command_response_status));
        end
        default: begin
          // Group entry, then every way of its set that was never written, so no stale entry can match
          bit [55:0] key;
          int set_index;
          key = {map_vni, map_group_address};
          set_index = key_set(key);
          if (map_root >= 0) begin
            table_command_now(1'b1, TABLE_GROUP, command_index * 256 + set_index,
                              256'({5'd0, 10'(map_root), key[55:8], 1'b1}), command_response_data, command_response_status, 1'b0);
            if (command_response_status != 0)
              fail("group entry write fails");
          end
          for (int way = 0; way < 4; way++)
            if (!tables.known.exists(entry_key(TABLE_GROUP, way * 256 + set_index))) begin
              table_command_now(1'b1, TABLE_GROUP, way * 256 + set_index, '0, command_response_data, command_response_status, 1'b0);
              if (command_response_status != 0)
                fail("group entry write fails");
            end
        end
      endcase
      apb_request_kind = 0;
    end
  end

  task automatic apb_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                            output bit [31:0] rdata, output bit slverr, output int waits, output bit aborted,
                            input bit start_in_reset = 0);
    wait (apb_request_kind == 0);
    apb_request_write = write;
    apb_request_address = address;
    apb_request_wdata = wdata;
    apb_request_in_reset = start_in_reset;
    apb_request_kind = OP_ACCESS;
    wait (apb_request_kind == 0);
    rdata = apb_response_rdata;
    slverr = apb_response_slverr;
    waits = apb_response_waits;
    aborted = apb_response_aborted;
  endtask

  task automatic apb_write(bit [15:0] address, bit [31:0] wdata);
    bit [31:0] rdata;
    bit slverr;
    int waits;
    bit aborted;
    apb_access(1'b1, address, wdata, rdata, slverr, waits, aborted);
    if (!aborted && slverr)
      fail($sformatf("APB write of %04h ends with pslverr", address));
    if (!aborted && waits != 0 && !apb_tolerate_waits)
      fail($sformatf("APB write of %04h takes %0d wait cycles", address, waits));
    if (address < 16'h0020) begin
      data_shadow[address[4:2]] = wdata;
      data_shadow_known[address[4:2]] = !aborted;
    end
  endtask

  task automatic apb_read(input bit [15:0] address, output bit [31:0] rdata);
    bit slverr;
    int waits;
    bit aborted;
    apb_access(1'b0, address, 32'h0, rdata, slverr, waits, aborted);
    if (!aborted && slverr)
      fail($sformatf("APB read of %04h ends with pslverr", address));
    if (!aborted && waits != 0 && !apb_tolerate_waits)
      fail($sformatf("APB read of %04h takes %0d wait cycles", address, waits));
  endtask

  task automatic table_command(input bit write, input int table_id, input int index, input bit [255:0] wdata,
                               output bit [255:0] rdata, output int status, input bit read_all = 0);
    wait (apb_request_kind == 0);
    apb_request_write = write;
    command_table = table_id;
    command_index = index;
    command_wdata = wdata;
    command_read_all = read_all;
    apb_request_kind = OP_COMMAND;
    wait (apb_request_kind == 0);
    rdata = command_response_data;
    status = command_response_status;
  endtask

  task automatic write_table(int table_id, int index, bit [255:0] value);
    wait (apb_request_kind == 0);
    command_table = table_id;
    command_index = index;
    command_wdata = value;
    apb_request_kind = OP_WRITE;
    wait (apb_request_kind == 0);
  endtask

  task automatic read_table(input int table_id, input int index, output bit [255:0] value);
    wait (apb_request_kind == 0);
    command_table = table_id;
    command_index = index;
    apb_request_kind = OP_READ;
    wait (apb_request_kind == 0);
    value = command_response_data;
  endtask

  // Firmware view of the configuration
  task automatic write_config(int index, bit [31:0] value);
    write_table(TABLE_CONFIG, index, 256'(value));
  endtask

  task automatic set_source(bit [47:0] mac, bit [31:0] ipv4);
    write_config(CONFIG_MAC_LOW, mac[31:0]);
    write_config(CONFIG_MAC_HIGH, {16'h0, mac[47:32]});
    write_config(CONFIG_IPV4, ipv4);
  endtask

  class word_builder;
    static function bit [255:0] node(int base, int members [$], int next, bit last, bit last_local);
      bit [255:0] word;
      word = '0;
      foreach (members[i])
        word[members[i] - base] = 1'b1;
      word[233:224] = 10'(base);
      word[243:234] = 10'(next);
      word[244] = last;
      word[245] = last_local;
      return word;
    endfunction
  endclass

  function automatic bit [255:0] node_word(int base, int members [$], int next, bit last, bit last_local);
    return word_builder::node(base, members, next, last, last_local);
  endfunction

  task automatic write_node(int index, int base, int members [$], int next, bit last, bit last_local);
    write_table(TABLE_NODE, index, node_word(base, members, next, last, last_local));
  endtask

  function automatic bit [127:0] template_word(bit [47:0] mac, bit [31:0] ipv4, bit [23:0] vni, bit geneve, bit valid);
    return {22'd0, valid, geneve, vni, ipv4, mac};
  endfunction

  task automatic write_template(int index, bit valid);
    write_table(TABLE_TEMPLATE, index,
                256'(template_word({16'h0200, rand32()}, rand32(), 24'(rand32()), rand32() % 2, valid)));
  endtask

  task automatic write_vport(int vport, bit enable, int max_length, int tag);
    write_table(TABLE_VPORT, vport, 256'({3'd0, 12'(tag), 16'(max_length), enable}));
  endtask

  task automatic map_request(bit [23:0] vni, bit [31:0] group, int root, int way);
    wait (apb_request_kind == 0);
    map_vni = vni;
    map_group_address = group;
    map_root = root;
    command_index = way;
    apb_request_kind = OP_MAP;
    wait (apb_request_kind == 0);
  endtask

  task automatic map_group(bit [23:0] vni, bit [31:0] group, int root, int way);
    map_request(vni, group, root, way);
  endtask

  // Writes every way of a set that was never written
  task automatic write_group_set(bit [23:0] vni, bit [31:0] group);
    map_request(vni, group, -1, 0);
  endtask

  task automatic wait_core_ready();
    bit [31:0] status;
    int tries;
    tries = 0;
    do begin
      apb_read(ADDR_STATUS, status);
      tries++;
    end while (!status[0] && tries < 100);
    if (!status[0])
      fail("STATUS[0] stays 0 after the core reset");
  endtask

  task automatic check_counters();
    bit [255:0] value;
    if (!counters_exact) begin
      $display("counters not compared: the run changed tables under traffic");
      return;
    end
    for (int i = 8; i < 16; i++) begin
      read_table(TABLE_CONFIG, i, value);
      if (value[31:0] != counter_model[i])
        fail($sformatf("counter %0d reads %0d, model %0d", i, value[31:0], counter_model[i]));
    end
  endtask

  task automatic check_vport_counters(int vports [$]);
    bit [255:0] value;
    if (!counters_exact)
      return;
    foreach (vports[i]) begin
      read_table(TABLE_COUNTER, vports[i], value);
      if (value[31:0] != copies_model[vports[i]] || value[63:32] != drops_model[vports[i]])
        fail($sformatf("vport %0d counters read %0d copies %0d drops, model %0d and %0d", vports[i],
                       value[31:0], value[63:32], copies_model[vports[i]], drops_model[vports[i]]));
    end
  endtask

  //--------------------------------------------------------------------------
  // Bring-up
  //--------------------------------------------------------------------------
  bit [23:0] vni_a;
  bit [23:0] vni_b;
  int        vports_in_use [$];

  task automatic program_vports();
    foreach (vports_in_use[i]) begin
      int v;
      v = vports_in_use[i];
      write_vport(v, 1'b1, 9000, 12'h100 + v);
    end
  endtask

  task automatic configure_core();
    set_source(48'h02_00_5e_10_20_30, 32'h0a_00_00_01);
    program_vports();
    write_config(CONFIG_CONTROL, 32'h1);
  endtask

  task automatic bring_up();
    bit [31:0] value;
    rst_n = 1'b0;
    apb_presetn = 1'b0;
    wait_cycles(40);
    checking = 1;
    #(0.37 + 0.1 * (seed % 5));
    apb_presetn = 1'b1;
    wait_cycles(3);
    #0.21;
    rst_n = 1'b1;
    wait_cycles(10);
    wait_core_ready();
    apb_read(ADDR_ID, value);
    if (value != 32'h4d435201)
      fail($sformatf("ID reads %08h", value));
    for (int i = 0; i < 16; i++)
      tables.set(TABLE_CONFIG, i, '0);
    configure_core();
  endtask

  //--------------------------------------------------------------------------
  // Tests
  //--------------------------------------------------------------------------
  function automatic real watchdog_ns();
    if (test_name == "reset_core" || test_name == "reset_apb" || test_name == "reset_both")
      return 150000.0;
    if (test_name == "members")
      return 120000.0;
    return 60000.0;
  endfunction

  function automatic void use_vports(int first, int last);
    vports_in_use.delete();
    for (int v = first; v <= last; v++)
      vports_in_use.push_back(v);
  endfunction

  task automatic write_templates(int first, int last);
    for (int i = first; i <= last; i++)
      write_template(i, 1'b1);
  endtask

  function automatic int pick(int choices [$]);
    return choices[rand32() % choices.size()];
  endfunction

  // Sustained traffic over mixed trees, every node with three or more members after pruning
  task automatic test_workload();
    bit [31:0] groups [8];
    int frames_to_send;
    longint window_start_cycle;
    longint window_start_copies;
    longint window_end_cycle;
    longint window_end_copies;
    real rate;

    use_vports(1, 15);
    bring_up();
    write_templates(0, 7);
    write_templates(224, 227);
    write_node(10, 0, '{1, 2, 3, 4, 5}, 0, 1, 1);
    write_node(11, 0, '{6, 7, 8, 9}, 12, 0, 1);
    write_node(12, 512, '{512, 513, 514, 515}, 0, 1, 0);
    write_node(13, 0, '{10, 11, 12}, 14, 0, 1);
    write_node(14, 512, '{516, 517, 518}, 0, 1, 0);
    write_node(15, 512, '{512, 515, 517, 519}, 16, 0, 0);
    write_node(16, 736, '{736, 737, 738}, 0, 1, 0);
    for (int g = 0; g < 4; g++) begin
      groups[g] = group_in_set(vni_a, 8'h37, g);
      groups[4 + g] = group_in_set(vni_b, 8'h52, g);
      map_group(vni_a, groups[g], 10 + (g == 0 ? 0 : 2 * g - 1), g);
      map_group(vni_b, groups[4 + g], 10 + (g == 0 ? 0 : 2 * g - 1), g);
    end

    frames_to_send = 700;
    for (int n = 0; n < frames_to_send; n++) begin
      int g;
      bit tunnel;
      int source;
      bit use_b;
      frame_spec s;
      tunnel = chance(40);
      g = tunnel ? rand_range(0, 2) : rand_range(0, 3);
      use_b = chance(50);
      source = tunnel ? rand_range(0, 255) : ((g == 2) ? rand_range(13, 15) : rand_range(1, 15));
      s = random_spec(use_b ? vni_b : vni_a, groups[(use_b ? 4 : 0) + g]);
      if (chance(2))
        s.protocol = 8'd2;
      void'(send_frame(s, source, tunnel));
    end

    // Steady window: egress running and ingress still loaded
    wait (egress_copies >= 300);
    @(posedge clk);
    window_start_cycle = cycle;
    window_start_copies = egress_copies;
    wait (ingress_queue.size() < 60);
    @(posedge clk);
    window_end_cycle = cycle;
    window_end_copies = egress_copies;
    rate = 100.0 * real'(window_end_copies - window_start_copies) / real'(window_end_cycle - window_start_cycle);
    $display("copy window %0d cycles, %0d copies", window_end_cycle - window_start_cycle, window_end_copies - window_start_copies);
    $display("FIGURE copy_rate_pct %.1f", rate);
    wait_idle(20000);
    check_counters();
    check_vport_counters(vports_in_use);
  endtask

  // Continuous offered load with egress not limiting
  task automatic test_ingress();
    bit [31:0] groups [3];
    int count;
    real interval;

    use_vports(1, 8);
    bring_up();
    write_templates(0, 3);
    write_node(20, 0, '{2}, 0, 1, 0);
    write_node(21, 512, '{513}, 0, 1, 0);
    for (int g = 0; g < 3; g++)
      groups[g] = group_in_set(vni_a, 8'h11, g);
    map_group(vni_a, groups[0], 20, 0);
    map_group(vni_a, groups[1], 21, 1);
    wait_idle(1000);

    accept_cycles.delete();
    count = 600;
    for (int n = 0; n < count; n++) begin
      frame_spec s;
      s = random_spec(vni_a, groups[n % 3]);
      void'(send_frame(s, 5, chance(30)));
    end
    wait_idle(20000);
    interval = real'(accept_cycles[550] - accept_cycles[50]) / 500.0;
    $display("FIGURE ingress_interval_cycles %.2f", interval);
    check_counters();
  endtask

  // Single frames on an idle block
  task automatic latency_frame(bit [31:0] group, bit tunnel, output frame_record record);
    int handle;
    frame_spec s;
    wait_idle(1000);
    s = random_spec(vni_a, group);
    handle = send_frame(s, 30, tunnel);
    wait_idle(1000);
    record = frames[handle];
  endtask

  task automatic test_latency();
    bit [31:0] groups [4];
    frame_record record;
    int first_copy;
    int spacing;
    int spacing_min;
    int spacing_max;
    int latency_one [$];
    int latency_four [$];
    int difference_min;
    int difference_max;

    use_vports(1, 8);
    bring_up();
    write_templates(0, 3);
    write_templates(224, 225);
    write_node(30, 512, '{513}, 0, 1, 0);
    write_node(31, 0, '{}, 32, 0, 0);
    write_node(32, 256, '{}, 33, 0, 0);
    write_node(33, 512, '{}, 34, 0, 0);
    write_node(34, 736, '{736}, 0, 1, 0);
    write_node(35, 512, '{514}, 36, 0, 0);
    write_node(36, 736, '{737}, 0, 1, 0);
    write_node(37, 0, '{3}, 0, 1, 0);
    for (int g = 0; g < 4; g++)
      groups[g] = group_in_set(vni_a, 8'h23, g);
    map_group(vni_a, groups[0], 30, 0);
    map_group(vni_a, groups[1], 31, 1);
    map_group(vni_a, groups[2], 35, 2);
    map_group(vni_a, groups[3], 37, 3);

    first_copy = 0;
    spacing_min = 1000;
    spacing_max = -1;
    for (int r = 0; r < 4; r++) begin
      latency_frame(groups[0], 1'b0, record);
      latency_one.push_back(int'(record.valid_cycles[0] - record.accept_cycle));
      latency_frame(groups[1], 1'b0, record);
      latency_four.push_back(int'(record.valid_cycles[0] - record.accept_cycle));
      latency_frame(groups[2], 1'b0, record);
      spacing = int'(record.valid_cycles[1] - record.valid_cycles[0]);
      if (spacing < spacing_min) spacing_min = spacing;
      if (spacing > spacing_max) spacing_max = spacing;
      latency_frame(groups[3], r % 2, record);
      if (int'(record.valid_cycles[0] - record.accept_cycle) > first_copy)
        first_copy = int'(record.valid_cycles[0] - record.accept_cycle);
      if (latency_one[r] > first_copy)
        first_copy = latency_one[r];
    end

    difference_min = 1000;
    difference_max = -1;
    foreach (latency_one[r]) begin
      int difference;
      difference = latency_four[r] - latency_one[r];
      if (difference < difference_min) difference_min = difference;
      if (difference > difference_max) difference_max = difference;
      $display("latency node 1 %0d, node 4 %0d", latency_one[r], latency_four[r]);
    end
    $display("hop from copy spacing %0d to %0d, from node 1 to node 4 %0d to %0d cycles over 3 hops",
             spacing_min, spacing_max, difference_min, difference_max);
    if (spacing_min != spacing_max || difference_min != difference_max)
      fail("hop measurements vary between frames");
    if (difference_min != 3 * spacing_min)
      fail($sformatf("hop from copy spacing (%0d) and from node 1 to node 4 (%0d / 3) disagree", spacing_min, difference_min));
    if (spacing_min != 3)
      fail($sformatf("node hop is %0d cycles, not 3", spacing_min));
    $display("FIGURE first_copy_cycles %0d", first_copy);
    $display("FIGURE hop_cycles %0d", spacing_min);
  endtask

  // Header shapes for parsing, each with O at most 64

  task automatic check_registers();
    bit [31:0] value;
    bit [31:0] rdata;
    bit slverr;
    int waits;
    bit aborted;
    bit [255:0] entry;
    int status;

    // Plain registers
    apb_read(ADDR_ID, value);
    if (value != 32'h4d435201)
      fail($sformatf("ID reads %08h", value));
    apb_read(ADDR_CMD, value);
    if (value != 0)
      fail($sformatf("CMD reads %08h", value));
    apb_write(ADDR_DATA + 16'd28, 32'h5a5aa5a5);
    apb_read(ADDR_DATA + 16'd28, value);
    if (value != 32'h5a5aa5a5)
      fail($sformatf("DATA7 reads %08h", value));
    apb_write(ADDR_ADDR, 32'h0000_2abc);
    apb_read(ADDR_ADDR, value);
    if (value[15:0] != 16'h2abc)
      fail($sformatf("ADDR reads %08h", value));

    // Unmapped offsets
    for (int i = 0; i < 3; i++) begin
      bit [15:0] address;
      address = (i == 0) ? 16'h0030 : (i == 1) ? 16'h0100 : 16'hfffc;
      apb_access(1'b0, address, 0, rdata, slverr, waits, aborted);
      if (!slverr || waits != 0)
        fail($sformatf("read of unmapped %04h: pslverr %0d after %0d waits", address, slverr, waits));
      apb_access(1'b1, address, 32'h1, rdata, slverr, waits, aborted);
      if (!slverr || waits != 0)
        fail($sformatf("write of unmapped %04h: pslverr %0d after %0d waits", address, slverr, waits));
    end

    // Bad commands fail and do nothing
    begin
      int bad_table [6] = '{6, 15, TABLE_NODE, TABLE_TEMPLATE, TABLE_VPORT, TABLE_CONFIG};
      int bad_index [6] = '{0, 1, 1024, 256, LOCAL_VPORTS, 16};
      for (int i = 0; i < 6; i++) begin
        apb_write(ADDR_ADDR, {4'(bad_table[i]), 12'(bad_index[i])});
        apb_access(1'b1, ADDR_CMD, 32'h0, rdata, slverr, waits, aborted);
        if (!slverr)
          fail($sformatf("read command of table %0d index %0d ends without pslverr", bad_table[i], bad_index[i]));
        apb_read(ADDR_STATUS, value);
        if (value[1:0] != 2'b11)
          fail($sformatf("STATUS reads %0h after a failed command", value));
      end
    end
    apb_write(ADDR_ADDR, {4'(TABLE_GROUP), 12'd1024});
    apb_access(1'b1, ADDR_CMD, 32'h1, rdata, slverr, waits, aborted);
    if (!slverr)
      fail("write command of group index 1024 ends without pslverr");
    foreach (data_shadow_known[w]) data_shadow_known[w] = 0;

    // Read back every table kind; bits above the width read 0
    read_table(TABLE_CONFIG, CONFIG_IPV4, entry);
    apb_read(ADDR_STATUS, value);
    if (value[1:0] != 2'b01)
      fail($sformatf("STATUS reads %0h after a good command", value));
    for (int t = TABLE_GROUP; t <= TABLE_CONFIG; t++) begin
      int index;
      index = (t == TABLE_GROUP) ? (2 * 256 + key_set({vni_a, group_in_set(vni_a, 8'h44, 0)})) :
              (t == TABLE_NODE) ? 40 : (t == TABLE_TEMPLATE) ? 3 : (t == TABLE_CONFIG) ? CONFIG_IPV4 : 2;
      for (int w = 0; w < 8; w++)
        apb_write(ADDR_DATA + 16'(4 * w), 32'hffff_ffff);
      table_command(1'b0, t, index, '0, entry, status, 1'b1);
      if (status != 0)
        fail($sformatf("read command of table %0d fails", t));
      if (t != TABLE_COUNTER && entry != tables.base_value(t, index))
        fail($sformatf("table %0d index %0d reads %h, written %h", t, index, entry, tables.base_value(t, index)));
      if (t == TABLE_COUNTER && entry[255:64] != 0)
        fail("vport counter read sets DATA2-DATA7");
    end

    // Counter writes set the counter
    write_table(TABLE_CONFIG, COUNTER_INVALID, 256'(32'hffff_fff0));
    read_table(TABLE_CONFIG, COUNTER_INVALID, entry);
    if (entry[31:0] != 32'hffff_fff0)
      fail($sformatf("invalid_members reads %08h after a write", entry[31:0]));
    write_table(TABLE_COUNTER, 7, {192'd0, 32'd5, 32'd9});
    read_table(TABLE_COUNTER, 7, entry);
    if (entry[63:0] != {32'd5, 32'd9})
      fail($sformatf("vport 7 counters read %h after a write", entry[63:0]));

    // Fence on an idle block
    write_config(CONFIG_FENCE, 32'h1);
    wait_cycles(20);
    read_table(TABLE_CONFIG, CONFIG_FENCE, entry);
    if (entry[1:0] != 2'b01)
      fail($sformatf("fence reads %0h on an idle block", entry[1:0]));
  endtask

  task automatic test_parsing();
    bit [31:0] group_p, group_q, group_e, group_s, group_d, group_r, group_n, group_miss;
    int targets [$];

    use_vports(1, 12);
    vports_in_use.push_back(20);
    vports_in_use.push_back(21);
    vports_in_use.push_back(22);
    bring_up();
    write_vport(20, 1'b0, 9000, 12'h020);
    write_vport(21, 1'b1, 100, 12'h021);
    write_vport(22, 1'b1, 200, 12'h022);
    write_templates(0, 7);
    write_template(8, 1'b0);
    write_templates(224, 227);
    write_node(40, 0, '{1, 2, 3}, 41, 0, 0);
    write_node(41, 512, '{512, 513, 520}, 0, 1, 0);
    write_node(42, 0, '{4, 5, 100}, 43, 0, 1);
    write_node(43, 736, '{737, 800}, 0, 1, 0);
    write_node(44, 0, '{}, 0, 1, 0);
    write_node(45, 0, '{6}, 0, 1, 0);
    write_node(46, 0, '{7, 20, 21, 22}, 0, 1, 0);
    write_node(47, 512, '{514, 515}, 0, 1, 0);
    write_node(48, 0, '{8, 9}, 0, 1, 0);
    write_node(49, 0, '{10}, 0, 1, 0);
    write_node(50, 0, '{11}, 0, 1, 0);
    group_p = group_in_set(vni_a, 8'h44, 0);
    group_q = group_in_set(vni_a, 8'h44, 1);
    group_e = group_in_set(vni_a, 8'h44, 2);
    group_s = group_in_set(vni_a, 8'h44, 3);
    group_d = group_in_set(vni_a, 8'h45, 0);
    group_r = group_in_set(vni_a, 8'h45, 1);
    group_n = 32'he0000105;
    group_miss = group_in_set(vni_a, 8'h45, 2);
    map_group(vni_a, group_p, 40, 0);
    map_group(vni_a, group_q, 41 + 1, 1);
    map_group(vni_a, group_e, 44, 2);
    map_group(vni_a, group_s, 45, 3);
    map_group(vni_a, group_d, 46, 0);
    map_group(vni_a, group_r, 47, 1);
    map_group(vni_a, 32'he0000000, 48, 1);
    map_group(vni_b, 32'he0000012, 49, 2);
    write_group_set(vni_b, 32'he0000000);
    map_group(vni_a, group_n, 50, 0);
    check_registers();

    // Shapes, lengths and trees from both arrival kinds
    for (int round = 0; round < 3; round++)
      for (int shape = 0; shape < 10; shape++) begin
        bit [31:0] group;
        bit [23:0] vni;
        int choice;
        for (int kind = 0; kind < 2; kind++) begin
          choice = rand_range(0, 10);
          vni = vni_a;
          case (choice)
            0: group = group_p;
            1: group = group_q;
            2: group = group_e;
            3: group = group_s;
            4: group = group_d;
            5: group = group_r;
            6: group = 32'he0000000 | 32'(rand_range(1, 255));
            7: begin vni = vni_b; group = 32'he0000012; end
            8: group = group_n;
            9: group = group_miss;
            default: group = group_p;
          endcase
          void'(send_frame(shaped_spec(shape, vni, group), kind ? rand_range(0, 255) : pick('{2, 4, 6, 7, 30}), kind[0]));
        end
      end
    wait_idle(5000);

    // Every tree from every source kind, with fixed inner lengths for the length limits
    for (int i = 0; i < 3; i++) begin
      int inner_length [3] = '{80, 150, 250};
      frame_spec s;
      s = shaped_spec(i, vni_a, group_d);
      s.length = spec_offset(s) + inner_length[i];
      void'(send_frame(s, 7, 1'b0));
      void'(send_frame(s, 9, 1'b0));
      void'(send_frame(s, 9, 1'b1));
    end
    for (int i = 0; i < 5; i++) begin
      bit [31:0] list [5] = '{group_p, group_q, group_e, group_s, group_r};
      void'(send_frame(random_spec(vni_a, list[i]), 6, 1'b0));
      void'(send_frame(random_spec(vni_a, list[i]), 2, 1'b0));
      void'(send_frame(random_spec(vni_a, list[i]), 70, 1'b1));
    end

    // Link-local, IGMP before the link-local mapping
    begin
      frame_spec s;
      s = random_spec(vni_a, 32'he0000012);
      void'(send_frame(s, 3, 1'b0));
      s = random_spec(vni_b, 32'he0000012);
      void'(send_frame(s, 3, 1'b0));
      s = random_spec(vni_a, 32'he0000016);
      s.protocol = 8'd2;
      void'(send_frame(s, 3, 1'b0));
    end

    // Decap drops
    void'(send_frame(random_spec(vni_a, group_p), 70, 1'b0));
    void'(send_frame(random_spec(vni_a, group_p), 255, 1'b0));
    void'(send_frame(random_spec(vni_a, group_p), 64, 1'b0));
    wait_idle(5000);
    write_config(CONFIG_CONTROL, 32'h0);
    for (int n = 0; n < 4; n++)
      void'(send_frame(random_spec(vni_a, group_p), 3, n % 2));
    wait_idle(2000);
    write_config(CONFIG_CONTROL, 32'h1);

    // Framing by in_tlast: a lone tail beat, and a header whose second beat lacks in_tlast
    begin
      ingress_beat_t beat;
      bit [1023:0] header;
      int handle;
      header = build_header(random_spec(vni_a, group_p));
      beat.data = header[1023:512];
      beat.last = 1'b1;
      beat.user = 25'(rand32());
      ingress_queue.push_back(beat);
      handle = send_header(header, 3, 1'b0);
      ingress_queue[ingress_queue.size() - 1].last = 1'b0;
      beat.last = 1'b0;
      ingress_queue.push_back(beat);
      beat.last = 1'b1;
      ingress_queue.push_back(beat);
      void'(send_frame(random_spec(vni_a, group_p), 3, 1'b0));
    end
    wait_idle(2000);

    // Source address change between frames
    set_source(48'h0a_0b_0c_0d_0e_0f, 32'hc0_a8_01_02);
    for (int n = 0; n < 6; n++)
      void'(send_frame(shaped_spec(n, vni_a, group_p), 2, 1'b0));
    wait_idle(2000);

    targets = vports_in_use;
    check_counters();
    check_vport_counters(targets);
  endtask

  // Each exception code and IGMP, a full punt queue, random punt_ready
  task automatic punt_spaced(frame_spec s, bit tunnel);
    void'(send_frame(s, rand_range(1, 8), tunnel));
    wait_cycles(30);
  endtask

  task automatic test_punt();
    bit [31:0] group;
    int handles [$];
    frame_spec s;

    use_vports(1, 8);
    bring_up();
    write_templates(0, 3);
    write_node(60, 0, '{1, 2, 3}, 61, 0, 0);
    write_node(61, 512, '{512, 513}, 0, 1, 0);
    group = group_in_set(vni_a, 8'h66, 0);
    map_group(vni_a, group, 60, 0);

    // Spaced punts, so the queue never fills
    punt_drop_allowed = 0;
    for (int shape = 0; shape < 10; shape++) begin
      s = shaped_spec(shape, vni_a, 32'he0000016 + 32'(shape));
      s.protocol = 8'd2;
      punt_spaced(s, shape % 2);
      for (int code = 1; code <= 10; code++)
        for (int variant = 0; variant < 2; variant++) begin
          if (variant == 1 && !(code == 2 || code == 3 || code == 6 || code == 7 || code == 10))
            continue;
          s = shaped_spec(shape, vni_a, group);
          s.error = code;
          s.variant = variant;
          if (code == 6 && !s.geneve && variant == 1)
            continue;
          if (code == 7) begin
            s.geneve = 1;
            s.options = (variant == 0) ? rand_range(8, 12) : 63;
            s.length = spec_offset(s) + 100;
            s.error = 0;
          end
          if (code == 10) begin
            s.length = spec_offset(s) + ((variant == 0) ? 33 : rand_range(0, 20));
            s.error = 0;
          end
          if (code == 9 && shape % 3 == 0)
            s.protocol = 8'd2;
          punt_spaced(s, (shape + code) % 2);
        end
    end
    wait_idle(3000);

    // UDP port at every IHL, with and without the tag: both tunnel ports, each
    // one-bit miss of them and a random port
    for (int ihl = 5; ihl <= 15; ihl++)
      for (int vlan = 0; vlan < 2; vlan++) begin
        int ports [$];
        ports = '{4789, 6081, int'(rand32() % 65536)};
        for (int j = 0; j < 16; j++) begin
          ports.push_back(4789 ^ (1 << j));
          ports.push_back(6081 ^ (1 << j));
        end
        foreach (ports[p]) begin
          s = random_spec(vni_a, group);
          s.vlan = vlan;
          s.ihl = ihl;
          s.geneve = (ports[p] == 6081) || (ports[p] != 4789 && chance(50));
          s.options = s.geneve ? rand_range(0, 2) : 0;
          s.length = spec_offset(s) + rand_range(64, 600);
          s.port = ports[p];
          void'(send_frame(s, rand_range(1, 8), chance(50)));
          wait_cycles(20);
        end
      end
    wait_idle(3000);

    // Full queue: two messages kept, the rest released on egress
    punt_drop_allowed = 1;
    punt_stall = 1;
    handles.delete();
    for (int n = 0; n < 5; n++) begin
      s = random_spec(vni_a, 32'he0000001);
      s.protocol = 8'd2;
      handles.push_back(send_frame(s, 2, 1'b0));
      wait_cycles(25);
    end
    wait_cycles(100);
    for (int n = 0; n < 5; n++) begin
      frame_record record;
      record = frames[handles[n]];
      if ((n < 2) == record.finished)
        fail($sformatf("punt %0d of 5 into a held punt port: released %0d", n, record.released));
    end
    punt_stall = 0;
    wait_idle(2000);

    // Punts mixed into forwarded traffic with a random punt_ready
    punt_ready_percent = 30;
    eg_ready_percent = 80;
    for (int n = 0; n < 80; n++) begin
      s = random_spec(vni_a, group);
      case (rand32() % 4)
        0: s.protocol = 8'd2;
        1: s.error = rand_range(1, 9);
        default: ;
      endcase
      void'(send_frame(s, rand_range(1, 8), chance(50)));
    end
    wait_idle(8000);
    punt_ready_percent = 100;
    eg_ready_percent = 100;
    check_counters();
  endtask

  // Random egress back-pressure, then the walk fence
  task automatic egress_pattern(int cycles);
    int done_cycles;
    done_cycles = 0;
    while (done_cycles < cycles) begin
      int length;
      length = rand_range(20, 300);
      case (rand32() % 4)
        0: begin eg_stall = 1; end
        1: begin eg_stall = 0; eg_ready_percent = 30; end
        2: begin eg_stall = 0; eg_ready_percent = 70; end
        default: begin eg_stall = 0; eg_ready_percent = 100; end
      endcase
      wait_cycles(length);
      done_cycles += length;
    end
    eg_stall = 0;
    eg_ready_percent = 100;
  endtask

  function automatic bit old_frames_finished(realtime fence_time, output int pending_handle);
    pending_handle = -1;
    foreach (frame_order[i])
      if (frame_order[i].presented && frame_order[i].present_time < fence_time && !frame_order[i].finished && !frame_order[i].cut)
        pending_handle = frame_order[i].handle;
    return pending_handle < 0;
  endfunction

  task automatic fence_poll(realtime fence_time, int limit);
    bit [255:0] value;
    int polls;
    int pending;
    polls = 0;
    do begin
      read_table(TABLE_CONFIG, CONFIG_FENCE, value);
      polls++;
      if (value[0] && !old_frames_finished(fence_time, pending))
        fail($sformatf("fence reads done while handle %0h, looked up before the fence, has no final beat", pending));
      if (value[0] && value[1])
        fail("fence reads done with a second fence waiting");
    end while (!value[0] && polls < limit);
    if (!value[0])
      fail("fence never reads done");
  endtask

  task automatic test_fence();
    bit [31:0] group_a, group_b, group_c, group_d;
    bit [255:0] value;
    realtime fence_time;
    realtime second_time;
    int pending;

    use_vports(1, 16);
    bring_up();
    write_templates(0, 7);
    write_template(88, 1'b1);
    write_template(89, 1'b1);
    write_node(60, 0, '{1, 2, 3}, 61, 0, 0);
    write_node(61, 512, '{512, 513}, 0, 1, 0);
    write_node(62, 0, '{4, 5}, 0, 1, 0);
    write_node(63, 512, '{514, 515, 516}, 0, 1, 0);
    group_a = group_in_set(vni_a, 8'h70, 0);
    group_b = group_in_set(vni_a, 8'h70, 1);
    group_c = group_in_set(vni_a, 8'h70, 2);
    group_d = group_in_set(vni_a, 8'h70, 3);
    map_group(vni_a, group_a, 60, 0);
    map_group(vni_a, group_c, 62, 2);
    map_group(vni_a, group_d, 63, 3);

    // Random back-pressure
    for (int n = 0; n < 300; n++) begin
      frame_spec s;
      bit [31:0] list [3] = '{group_a, group_c, group_d};
      s = random_spec(vni_a, list[rand32() % 3]);
      if (chance(3))
        s.protocol = 8'd2;
      void'(send_frame(s, rand_range(6, 16), chance(30)));
    end
    egress_pattern(3000);
    wait_idle(8000);

    // Root swing and node reuse under held eg_tready
    eg_stall = 1;
    for (int n = 0; n < 12; n++)
      void'(send_frame(random_spec(vni_a, group_a), 9, 1'b0));
    wait_cycles(80);
    eg_stall = 0;
    wait_cycles(6);
    eg_stall = 1;
    write_node(70, 0, '{6, 7}, 71, 0, 0);
    write_node(71, 512, '{517}, 0, 1, 0);
    map_group(vni_a, group_a, 70, 0);
    fence_time = $realtime;
    write_config(CONFIG_FENCE, 32'h1);
    read_table(TABLE_CONFIG, CONFIG_FENCE, value);
    if (value[1:0] != 2'b00)
      fail($sformatf("fence reads %0h with old frames held on egress", value[1:0]));
    if (old_frames_finished(fence_time, pending))
      fail("bench: no frame was seen on egress before the fence");
    for (int n = 0; n < 6; n++)
      void'(send_frame(random_spec(vni_a, group_a), 9, 1'b0));
    eg_stall = 0;
    eg_ready_percent = 20;
    fence_poll(fence_time, 200);
    write_guard = fence_time;
    write_node(60, 0, '{10, 11, 12}, 61, 0, 0);
    write_node(61, 512, '{518}, 0, 1, 0);
    map_group(vni_a, group_b, 60, 1);
    write_guard = 0;
    for (int n = 0; n < 8; n++) begin
      void'(send_frame(random_spec(vni_a, group_b), 9, 1'b0));
      void'(send_frame(random_spec(vni_a, group_a), 9, 1'b0));
    end
    eg_ready_percent = 100;
    wait_idle(4000);

    // A template still needed by queued copies keeps the fence open
    write_node(72, 512, '{600}, 0, 1, 0);
    write_node(73, 512, '{601}, 0, 1, 0);
    map_group(vni_a, group_c, 72, 2);
    eg_stall = 1;
    for (int n = 0; n < 8; n++)
      void'(send_frame(random_spec(vni_a, group_c), 9, 1'b0));
    wait_cycles(60);
    eg_stall = 0;
    wait_cycles(3);
    eg_stall = 1;
    map_group(vni_a, group_c, 73, 2);
    fence_time = $realtime;
    write_config(CONFIG_FENCE, 32'h1);
    read_table(TABLE_CONFIG, CONFIG_FENCE, value);
    if (value[0])
      fail("fence reads done with remote copies held on egress");
    eg_stall = 0;
    eg_ready_percent = 20;
    fence_poll(fence_time, 200);
    write_guard = fence_time;
    write_template(88, 1'b1);
    write_guard = 0;
    eg_ready_percent = 100;
    for (int n = 0; n < 4; n++)
      void'(send_frame(random_spec(vni_a, group_c), 9, 1'b0));
    wait_idle(4000);

    // A second fence while the first is pending
    eg_stall = 1;
    for (int n = 0; n < 10; n++)
      void'(send_frame(random_spec(vni_a, group_a), 3, 1'b0));
    wait_cycles(60);
    eg_stall = 0;
    wait_cycles(4);
    eg_stall = 1;
    fence_time = $realtime;
    write_config(CONFIG_FENCE, 32'h1);
    read_table(TABLE_CONFIG, CONFIG_FENCE, value);
    if (value[1:0] != 2'b00)
      fail($sformatf("first fence reads %0h with old frames held", value[1:0]));
    for (int n = 0; n < 5; n++)
      void'(send_frame(random_spec(vni_a, group_d), 3, 1'b0));
    eg_stall = 0;
    wait_cycles(3);
    eg_stall = 1;
    wait_cycles(40);
    second_time = $realtime;
    write_config(CONFIG_FENCE, 32'h1);
    read_table(TABLE_CONFIG, CONFIG_FENCE, value);
    if (value[1:0] != 2'b10)
      fail($sformatf("fence reads %0h with a second fence waiting", value[1:0]));
    write_config(CONFIG_FENCE, 32'h1);
    read_table(TABLE_CONFIG, CONFIG_FENCE, value);
    if (value[1:0] != 2'b10)
      fail($sformatf("fence reads %0h after a third write", value[1:0]));
    eg_stall = 0;
    eg_ready_percent = 25;
    fence_poll(second_time, 300);
    eg_ready_percent = 100;
    wait_idle(4000);
    check_counters();
  endtask

  // Table writes under a sustained all-remote stream
  bit feeding;
  int feed_mix;
  bit [31:0] feed_groups [3];

  task automatic feeder();
    while (feeding) begin
      if (unfinished + ingress_queue.size() / 2 < 8) begin
        int g;
        int roll;
        roll = rand_range(0, 99);
        if (feed_mix == 0)
          g = (roll < 75) ? 0 : (roll < 90) ? 1 : 2;
        else
          g = (roll < 80) ? 2 : 0;
        void'(send_frame(random_spec(vni_a, feed_groups[g]), 20, 1'b0));
      end
      @(posedge clk);
    end
  endtask

  // A write that disables vport 2 against frames to vports 1 and 2. Beat 0 is
  // swept against the CMD transfer in half-cycle steps, and each copy to
  // vport 2 must follow the old entry (tag 222) or the new one (no copy, one
  // drop). The offset counts core cycles from beat 0 to the CMD setup edge.
  task automatic vport_write_sweep();
    bit [31:0] group;
    bit [255:0] value;
    bit [255:0] rdata;
    bit [63:0] counters_before;
    realtime apb_edge;
    realtime core_edge;
    realtime core_period;
    int old_copies;
    int new_drops;
    real lowest_old;
    real highest_new;

    group = group_in_set(vni_a, 8'h8a, 0);
    write_node(88, 0, '{1, 2}, 0, 1, 1);
    map_group(vni_a, group, 88, 0);
    write_vport(1, 1'b1, 16'hffff, 12'h111);
    read_table(TABLE_COUNTER, 2, value);
    counters_before = value[63:0];

    // Clock grids
    @(posedge clk);
    core_edge = $realtime;
    @(posedge clk);
    core_period = $realtime - core_edge;
    @(posedge apb_pclk);
    apb_edge = $realtime;

    old_copies = 0;
    new_drops = 0;
    lowest_old = 100.0;
    highest_new = -100.0;
    for (int step = 0; step < 128; step++) begin
      real offset;
      real achieved;
      realtime setup_edge;
      realtime beat0_edge;
      realtime earliest;
      realtime best_error;
      int handle;
      int status;
      int copies;
      frame_spec s;
      frame_record record;

      write_vport(2, 1'b1, 16'hffff, 12'h222);
      s = random_spec(vni_a, group);
      s.vlan = 0;
      s.ihl = 5;
      s.geneve = 0;
      s.options = 0;
      s.protocol = 8'd17;
      s.length = 736;

      // Of two APB edges, take the one whose phase puts beat 0 nearest the
      // target, since consecutive APB edges move about half a core cycle
      offset = -30.0 + 0.5 * step;
      earliest = $realtime + 40.0 + ((offset > 0) ? offset * core_period : 0.0);
      best_error = 1.0e9;
      for (int c = 0; c < 2; c++) begin
        realtime candidate;
        realtime target;
        realtime edge_time;
        candidate = apb_edge + 4.0 * ($ceil((earliest - apb_edge) / 4.0) + c);
        target = candidate - offset * core_period;
        edge_time = core_edge + core_period * $floor((target - core_edge) / core_period + 0.5);
        if ((edge_time > target ? edge_time - target : target - edge_time) < best_error) begin
          best_error = (edge_time > target) ? edge_time - target : target - edge_time;
          setup_edge = candidate;
          beat0_edge = edge_time;
        end
      end

      command_not_before = setup_edge - 6.0;
      fork
        table_command(1'b1, TABLE_VPORT, 2, 256'(32'h1333fffe), rdata, status);
        begin
          #(beat0_edge - 1.5 * core_period - $realtime);
          handle = send_frame(s, 31, 1'b0);
        end
      join
      command_not_before = 0;
      if (status != 0)
        fail($sformatf("vport 2 write at offset %.1f ends with status %0d", offset, status));
      if (command_start_time > setup_edge - 5.9)
        fail($sformatf("bench: the CMD transfer at offset %.1f starts late", offset));
      wait_idle(2000);

      record = frames[handle];
      achieved = (setup_edge - record.accept_time) / core_period;
      if (achieved - offset > 0.3 || offset - achieved > 0.3)
        fail($sformatf("bench: beat 0 lies %.2f cycles before the CMD transfer, planned %.1f", achieved, offset));
      copies = 0;
      foreach (record.seen[p])
        if (record.seen[p].user[27:26] == 2'(KIND_LOCAL) && record.seen[p].user[25:16] == 10'd2) begin
          copies++;
          if (record.seen[p].user[56:45] != 12'h222)
            fail($sformatf("copy to vport 2 with beat 0 %.2f cycles before the CMD transfer carries tag %03h (final %0d): the old entry gives tag 222, the new one no copy",
                           achieved, record.seen[p].user[56:45], record.seen[p].user[44]));
        end
      if (copies > 0) begin
        old_copies++;
        if (achieved < lowest_old)
          lowest_old = achieved;
      end else begin
        new_drops++;
        if (achieved > highest_new)
          highest_new = achieved;
      end
    end
    write_vport(2, 1'b1, 16'hffff, 12'h222);

    $display("vport write sweep: %0d frames by the old entry (offset %.2f and up), %0d by the new one (offset %.2f and down)",
             old_copies, lowest_old, new_drops, highest_new);
    if (old_copies == 0 || new_drops == 0)
      fail("bench: the vport write sweep does not reach both entries");
    read_table(TABLE_COUNTER, 2, value);
    if (value[31:0] - counters_before[31:0] != 32'(old_copies) || value[63:32] - counters_before[63:32] != 32'(new_drops))
      fail($sformatf("vport 2 counters rise by %0d copies and %0d drops over the sweep, expected %0d and %0d",
                     value[31:0] - counters_before[31:0], value[63:32] - counters_before[63:32], old_copies, new_drops));
  endtask

  task automatic test_writes();
    bit [255:0] value;
    int idle_wait;

    use_vports(1, 20);
    bring_up();
    write_templates(0, 15);
    write_templates(224, 239);
    write_node(80, 512, '{512, 513, 514, 515, 516, 517, 518, 519}, 81, 0, 0);
    write_node(81, 736, '{736, 737, 738, 739, 740, 741, 742, 743}, 0, 1, 0);
    write_node(82, 0, '{}, 83, 0, 0);
    write_node(83, 256, '{}, 84, 0, 0);
    write_node(84, 512, '{520}, 85, 0, 0);
    write_node(85, 736, '{744}, 0, 1, 0);
    write_node(86, 0, '{1, 2, 3, 4}, 0, 1, 0);
    write_node(87, 512, '{512, 514, 516, 518, 520, 522}, 81, 0, 0);
    for (int g = 0; g < 3; g++)
      feed_groups[g] = group_in_set(vni_a, 8'h81, g);
    map_group(vni_a, feed_groups[0], 80, 0);
    map_group(vni_a, feed_groups[1], 86, 1);
    map_group(vni_a, feed_groups[2], 82, 2);

    // Command wait without a competing reader
    command_wait_max = 0;
    write_template(15, 1'b1);
    idle_wait = command_wait_max;
    $display("command wait on an idle block: %0d APB cycles", idle_wait);

    // Templates, source address and vport tags under a template read every cycle
    feeding = 1;
    feed_mix = 0;
    fork
      feeder();
    join_none
    wait_cycles(200);
    command_wait_max = 0;
    for (int n = 0; n < 12; n++) begin
      write_template(pick('{0, 1, 2, 3, 4, 5, 6, 7, 224, 225, 226, 227, 228, 229, 230, 231}), 1'b1);
      if (n % 3 == 0)
        set_source({16'h0200, rand32()}, rand32());
      if (n % 4 == 1)
        write_vport(rand_range(1, 4), 1'b1, 9000, rand_range(0, 4095));
      wait_cycles(rand_range(0, 40));
    end
    $display("command wait under the template stream: %0d APB cycles", command_wait_max);
    if (command_wait_max > COMMAND_WAIT_BOUND)
      fail($sformatf("a command waits %0d APB cycles under the template stream, bound %0d", command_wait_max, COMMAND_WAIT_BOUND));

    // Nodes and the group entry under a node read every cycle
    feed_mix = 1;
    wait_cycles(100);
    command_wait_max = 0;
    for (int n = 0; n < 10; n++) begin
      int members [$];
      members.delete();
      for (int m = 736; m < 752; m++)
        if (chance(50) || members.size() < 3)
          members.push_back(m);
      write_node(81, 736, members, 0, 1, 0);
      write_node(84, 512, '{pick('{520, 521, 522, 523})}, 85, 0, 0);
      write_node(85, 736, '{pick('{744, 745, 746, 747})}, 0, 1, 0);
      map_group(vni_a, feed_groups[0], (n % 2) ? 87 : 80, 0);
      wait_cycles(rand_range(0, 40));
    end
    $display("command wait under the node stream: %0d APB cycles", command_wait_max);
    if (command_wait_max > COMMAND_WAIT_BOUND)
      fail($sformatf("a command waits %0d APB cycles under the node stream, bound %0d", command_wait_max, COMMAND_WAIT_BOUND));

    feeding = 0;
    wait_idle(4000);
    read_table(TABLE_NODE, 81, value);
    if (value != tables.base_value(TABLE_NODE, 81))
      fail("node 81 reads back differently after the writes");

    vport_write_sweep();
    check_counters();
  endtask

  // Looping and out-of-order lists
  task automatic test_lists();
    bit [31:0] groups [8];

    use_vports(1, 8);
    bring_up();
    write_templates(0, 7);
    write_templates(224, 227);
    write_node(90, 0, '{1, 2}, 90, 0, 0);
    write_node(91, 0, '{3}, 92, 0, 0);
    write_node(92, 512, '{512}, 91, 0, 0);
    write_node(93, 512, '{513}, 94, 0, 0);
    write_node(94, 600, '{601}, 0, 1, 0);
    write_node(95, 300, '{400}, 0, 1, 0);
    write_node(96, 512, '{514}, 97, 0, 0);
    write_node(97, 0, '{4}, 0, 1, 0);
    write_node(98, 0, '{5}, 99, 0, 0);
    write_node(99, 224, '{}, 100, 0, 0);
    write_node(100, 448, '{}, 0, 1, 0);
    write_node(101, 0, '{6}, 102, 0, 0);
    write_node(102, 256, '{}, 103, 0, 0);
    write_node(103, 512, '{515}, 104, 0, 0);
    write_node(104, 736, '{737}, 105, 0, 0);
    write_node(105, 960, '{961}, 0, 1, 0);
    for (int g = 0; g < 8; g++)
      groups[g] = group_in_set(vni_a, (g < 4) ? 8'h90 : 8'h91, g % 4);
    map_group(vni_a, groups[0], 90, 0);
    map_group(vni_a, groups[1], 91, 1);
    map_group(vni_a, groups[2], 93, 2);
    map_group(vni_a, groups[3], 95, 3);
    map_group(vni_a, groups[4], 96, 0);
    map_group(vni_a, groups[5], 98, 1);
    map_group(vni_a, groups[6], 101, 2);
    map_group(vni_a, groups[7], 90, 3);

    for (int round = 0; round < 6; round++)
      for (int g = 0; g < 8; g++)
        void'(send_frame(random_spec(vni_a, groups[g]), (round % 3 == 0) ? 2 : 30, round % 2));
    eg_ready_percent = 60;
    wait_idle(6000);
    eg_ready_percent = 100;
    check_counters();
  endtask

  // Member bitmaps, valid-ID windows, length limits and counter values
  int        probe_roots [8] = '{0, 255, 256, 511, 512, 767, 768, 1023};
  bit [31:0] probe_groups [8];
  int        probe_count;
  int        max_length [LOCAL_VPORTS];

  // One node at the next probe root and one frame through it. The roots take
  // turns, so a root is rewritten only long after its last frame has left.
  task automatic probe(bit [255:0] word, int source, bit tunnel, int inner_length);
    frame_spec s;
    int root;
    root = probe_count % 8;
    probe_count++;
    write_table(TABLE_NODE, probe_roots[root], word);
    s = random_spec(vni_b, probe_groups[root]);
    s.protocol = 8'd17;
    s.length = spec_offset(s) + inner_length;
    void'(send_frame(s, source, tunnel));
  endtask

  function automatic bit [255:0] raw_node(int base, bit [223:0] bitmap);
    return {10'd0, 2'b01, 10'd0, 10'(base), bitmap};
  endfunction

  task automatic check_invalid_count(string what);
    bit [255:0] value;
    wait_idle(2000);
    read_table(TABLE_CONFIG, COUNTER_INVALID, value);
    if (value[31:0] != counter_model[COUNTER_INVALID])
      fail($sformatf("invalid_members reads %0d after %s, model %0d", value[31:0], what, counter_model[COUNTER_INVALID]));
  endtask

  bit boundary_tally;
  int boundary_copies [int];

  // Local copies by handle and vport, counted at the port, since the model
  // stops recording a frame at its first mismatch
  always @(posedge clk)
    if (boundary_tally && eg_tvalid === 1'b1 && eg_tready === 1'b1 && eg_tuser[27:26] == 2'(KIND_LOCAL))
      boundary_copies[1024 * int'(eg_tuser[15:0]) + int'(eg_tuser[25:16])]++;

  // Every vport has its own comparator, so each is driven to its limit at
  // every bit. A vport takes a limit and then the limit's 16-bit complement,
  // and with each gets one frame of exactly that inner length, to be copied,
  // and one a byte longer, to be dropped. A limit of 1 or 2 modulo 4 keeps the
  // carry into the longer length short, so over the two limits each bit of the
  // inner length is 0 in a copied frame and 1 in a dropped one, and each bit of
  // the limit is 1 under a copied frame and 0 under a dropped one.
  task automatic length_boundaries();
    int        limit [LOCAL_VPORTS];
    bit [15:0] copied_zeros [LOCAL_VPORTS];
    bit [15:0] dropped_ones [LOCAL_VPORTS];
    int        handles [$];
    int        targets [$];
    int        lengths [$];

    $display("length boundaries");
    boundary_copies.delete();
    boundary_tally = 1;
    write_table(TABLE_NODE, probe_roots[0], raw_node(0, 224'({LOCAL_VPORTS{1'b1}})));
    for (int v = 0; v < LOCAL_VPORTS; v++) begin
      limit[v] = rand_range(140, 65395);
      limit[v][1:0] = chance(50) ? 2'b01 : 2'b10;
      copied_zeros[v] = '0;
      dropped_ones[v] = '0;
    end

    for (int round = 0; round < 2; round++) begin
      for (int v = 0; v < LOCAL_VPORTS; v++) begin
        if (round == 1)
          limit[v] = 65535 - limit[v];
        write_vport(v, 1'b1, limit[v], rand_range(0, 4095));
      end

      // Exactly at the limit, then one byte over
      handles.delete();
      targets.delete();
      lengths.delete();
      for (int v = 0; v < LOCAL_VPORTS; v++)
        for (int over = 0; over < 2; over++) begin
          frame_spec s;
          bit tunnel;
          int source;
          s = random_spec(vni_b, probe_groups[0]);
          s.protocol = 8'd17;
          s.length = spec_offset(s) + limit[v] + over;
          tunnel = chance(50);
          source = tunnel ? rand_range(0, 255) : (v + rand_range(1, LOCAL_VPORTS - 1)) % LOCAL_VPORTS;
          handles.push_back(send_frame(s, source, tunnel));
          targets.push_back(v);
          lengths.push_back(limit[v] + over);
          if (over == 0)
            copied_zeros[v] |= ~16'(limit[v]);
          else
            dropped_ones[v] |= 16'(limit[v] + 1);
        end
      wait_idle(20000);

      foreach (handles[i]) begin
        int vport;
        int copies;
        vport = targets[i];
        copies = boundary_copies.exists(1024 * handles[i] + vport) ? boundary_copies[1024 * handles[i] + vport] : 0;
        if (lengths[i] == limit[vport] && copies != 1)
          fail($sformatf("length boundary: vport %0d of maximum length %04h gets %0d copies of a frame of inner length %04h, expected 1",
                         vport, limit[vport], copies, lengths[i]));
        if (lengths[i] > limit[vport] && copies != 0)
          fail($sformatf("length boundary: vport %0d of maximum length %04h gets a copy of a frame of inner length %04h, one byte over",
                         vport, limit[vport], lengths[i]));
      end
    end

    boundary_tally = 0;

    for (int v = 0; v < LOCAL_VPORTS; v++)
      if (copied_zeros[v] != 16'hffff || dropped_ones[v] != 16'hffff)
        fail($sformatf("bench: vport %0d misses bits at its length boundary (%04h copied at 0, %04h dropped at 1)",
                       v, copied_zeros[v], dropped_ones[v]));
    if (!counters_exact)
      fail("bench: the vport drop counters cannot be compared after the length boundaries");
    check_vport_counters(vports_in_use);
  endtask

  task automatic test_members();
    bit [255:0] value;
    int all_vports [$];

    use_vports(0, LOCAL_VPORTS - 1);
    all_vports = vports_in_use;
    bring_up();

    // Event counters take odd and even values
    for (int i = 8; i < 16; i++)
      for (int j = 0; j < 2; j++) begin
        bit [31:0] written;
        written = (j == 0) ? (rand32() | 32'h1) : (rand32() & ~32'h1);
        write_table(TABLE_CONFIG, i, 256'(written));
        read_table(TABLE_CONFIG, i, value);
        if (value[31:0] != written)
          fail($sformatf("counter %0d reads %08h after a write of %08h", i, value[31:0], written));
      end
    for (int i = 8; i < 16; i++)
      write_table(TABLE_CONFIG, i, 256'({24'(rand32()), 8'(rand_range(200, 255))}));

    // Vport counters with distinct high parts, some low parts near the wrap
    for (int v = 0; v < LOCAL_VPORTS; v++) begin
      bit [63:0] written;
      written = {rand32(), rand32()};
      if (v % 2 == 0)
        written[7:0] = 8'(rand_range(250, 255));
      if (v % 3 == 0)
        written[39:32] = 8'(rand_range(240, 255));
      write_table(TABLE_COUNTER, v, 256'(written));
      read_table(TABLE_COUNTER, v, value);
      if (value[63:0] != written)
        fail($sformatf("vport %0d counters read %h after a write of %h", v, value[63:0], written));
    end

    // Vport limits over the whole 16-bit range
    for (int v = 0; v < LOCAL_VPORTS; v++) begin
      case (v % 4)
        0: max_length[v] = rand_range(16'h8000, 16'hff00);
        1: max_length[v] = rand_range(16'h4000, 16'h7fff);
        2: max_length[v] = rand_range(64, 4000);
        default: max_length[v] = pick('{0, 63, 255, 256, 16'h3fff, 16'h7fff, 16'h8000, 16'hffff});
      endcase
      write_vport(v, v != 13, max_length[v], rand_range(0, 4095));
    end

    // Every template, a few of them invalid
    for (int t = 0; t < 256; t++)
      write_table(TABLE_TEMPLATE, t, 256'(template_word(48'h0200_0000_0000 | 48'(rand32()), 32'h0a0b0c0d,
                                                        24'h00beef, t[0], !chance(6))));

    // Probe roots in every bank, at both ends of each
    for (int r = 0; r < 8; r++) begin
      probe_groups[r] = group_in_set(vni_b, 8'hc3 + 8'(r / 4), r % 4);
      map_group(vni_b, probe_groups[r], probe_roots[r], r % 4);
    end
    probe_count = 0;

    // The last two members meet at every node of the pick tree
    $display("member pairs");
    for (int level = 0; level < 8; level++)
      for (int i = 0; (i << (level + 1)) + (1 << level) < 224; i++) begin
        bit [223:0] bitmap;
        int low;
        int high;
        low = (i << (level + 1)) + rand_range(0, (1 << level) - 1);
        high = (i << (level + 1)) + (1 << level);
        high = high + rand_range(0, ((high + (1 << level) <= 224) ? (1 << level) : (224 - high)) - 1);
        bitmap = '0;
        bitmap[low] = 1'b1;
        bitmap[high] = 1'b1;
        if (low > 0 && chance(40))
          bitmap[rand_range(0, low - 1)] = 1'b1;
        probe(raw_node(512, bitmap), rand_range(0, LOCAL_VPORTS - 1), 1'b0, rand_range(34, 200));
      end
    wait_idle(4000);

    // Valid-ID windows: local and remote bases whose window ends inside the node
    $display("valid-ID windows");
    foreach (probe_roots[r]) begin
      read_table(TABLE_NODE, probe_roots[r], value);
      if (value != tables.base_value(TABLE_NODE, probe_roots[r]))
        fail($sformatf("node %0d reads back differently", probe_roots[r]));
    end
    begin
      int bases [$] = '{0, 1, 2, 5, 10, 15, 16, 17, 30, 31, 32, 40, 200, 288, 289,
                        512, 513, 530, 544, 560, 600, 640, 660, 700, 704, 720, 736, 740, 750,
                        752, 760, 766, 767, 768, 800, 960, 1000};
      // A window end in every group of 16 members
      for (int group = 0; group < 14; group++)
        bases.push_back(768 - 16 * group - rand_range((group == 0) ? 1 : 0, 15));
      bases.push_back(LOCAL_VPORTS - rand_range(1, 15));
      bases.push_back(LOCAL_VPORTS - rand_range(16, 31));
      foreach (bases[n]) begin
        bit [223:0] bitmap;
        int limit;
        limit = (bases[n] >= 512) ? 768 - bases[n] : LOCAL_VPORTS - bases[n];
        bitmap = '0;
        for (int k = -2; k <= 40; k++)
          if (limit + k >= 0 && limit + k < 224 && (k <= 2 || chance(50)))
            bitmap[limit + k] = 1'b1;
        for (int k = 0; k < 6; k++)
          bitmap[rand_range(0, 223)] = 1'b1;
        for (int h = 0; h < 14; h++)
          if (chance(30))
            bitmap[16 * h + rand_range(0, 15)] = 1'b1;
        probe(raw_node(bases[n], bitmap), rand_range(0, LOCAL_VPORTS - 1), 1'b0, rand_range(34, 63));
        check_invalid_count($sformatf("a node with base %0d", bases[n]));
      end
    end

    // 0, 1, 2, 3 and many invalid IDs in one node
    $display("invalid counts");
    for (int count = 0; count < 8; count++) begin
      int number;
      bit [223:0] bitmap;
      int placed;
      number = (count < 4) ? count : pick('{15, 16, 17, 100, 192});
      bitmap = '0;
      bitmap[rand_range(0, LOCAL_VPORTS - 1)] = 1'b1;
      placed = 0;
      while (placed < number) begin
        int bit_index;
        bit_index = rand_range(LOCAL_VPORTS, 223);
        if (!bitmap[bit_index]) begin
          bitmap[bit_index] = 1'b1;
          placed++;
        end
      end
      probe(raw_node(0, bitmap), rand_range(0, LOCAL_VPORTS - 1), chance(50), rand_range(34, 63));
      check_invalid_count($sformatf("a node with %0d invalid IDs", number));
    end

    // Inner lengths at, above and below every vport limit
    $display("length limits");
    write_table(TABLE_NODE, probe_roots[0], raw_node(0, 224'({LOCAL_VPORTS{1'b1}})));
    for (int v = 0; v <= LOCAL_VPORTS; v++) begin
      int lengths [$];
      if (v < LOCAL_VPORTS) begin
        lengths = '{max_length[v] - 1, max_length[v], max_length[v] + 1};
        // Equal above bit j and different at j, so the carry decides at each bit
        for (int j = 0; j < 16; j++) begin
          int upper;
          int lower;
          upper = max_length[v] & ~((2 << j) - 1);
          lower = int'(rand32()) & ((1 << j) - 1);
          lengths.push_back(max_length[v][j] ? (upper | lower) : (upper | (1 << j) | lower));
        end
      end else
        for (int k = 0; k < 100; k++)
          lengths.push_back(rand_range(34, 65400));
      foreach (lengths[k])
        if (lengths[k] >= 34 && lengths[k] <= 65400) begin
          frame_spec s;
          s = random_spec(vni_b, probe_groups[0]);
          s.protocol = 8'd17;
          s.length = spec_offset(s) + lengths[k];
          void'(send_frame(s, rand_range(0, 40), chance(50)));
        end
    end
    wait_idle(60000);

    length_boundaries();
    first_local_copies();

    check_counters();
    check_vport_counters(all_vports);
  endtask

  // A node's one header read must follow its kept members, not its bitmap.
  // Each node below keeps a single vport at one end of the range, or none,
  // and its frame follows one with another inner header, so a copy that
  // skips the read carries the wrong bytes.
  bit [31:0] first_groups [7];

  function automatic void send_sized(int root_group, int inner_length, int source, bit tunnel);
    frame_spec s;
    s = random_spec(vni_a, first_groups[root_group]);
    s.length = spec_offset(s) + inner_length;
    void'(send_frame(s, source, tunnel));
  endfunction

  // Lengths above 100 bytes keep only vports 0 and LOCAL_VPORTS-1
  function automatic void send_single(int kind);
    int high;
    bit tunnel;
    high = LOCAL_VPORTS - 1;
    tunnel = (kind != 4) && chance(40);
    case (kind)
      0: send_sized(1, rand_range(101, 1400), tunnel ? rand_range(0, 255) : rand_range(1, high), tunnel);
      1: send_sized(2, rand_range(101, 1400), tunnel ? rand_range(0, 255) : pick('{3, 6, 17, 30}), tunnel);
      2: send_sized(3, rand_range(101, 1400), tunnel ? rand_range(0, 255) : rand_range(0, high - 1), tunnel);
      3: send_sized(4, rand_range(101, 1400), tunnel ? rand_range(0, 255) : pick('{1, 16, 20}), tunnel);
      default: send_sized(6, rand_range(101, 1400), pick('{0, high}), 1'b0);
    endcase
  endfunction

  task automatic first_local_copies();
    int high;
    int all_local [$];
    int remote;

    $display("first local copies");
    high = LOCAL_VPORTS - 1;
    for (int v = 0; v < LOCAL_VPORTS; v++) begin
      all_local.push_back(v);
      write_vport(v, v != 13, (v == 0 || v == high) ? 9000 : 100, rand_range(0, 4095));
    end
    write_template(40, 1'b1);
    remote = 512 + 40;

    // Roots: kept members, vport 0 alone or after pruned members, the top
    // vport likewise, every local member too long, every vport
    write_node(40, 0, '{1, 2, 7, high - 1}, 0, 1, 1);
    write_node(41, 0, '{0}, 0, 1, 1);
    write_node(42, 0, '{0, 3, 13, 17, high - 1}, 0, 1, 1);
    write_node(43, 0, '{high}, 0, 1, 1);
    write_node(44, 0, '{1, 13, 16, high}, 0, 1, 1);
    write_node(45, 0, '{2, 9, 22, high - 1}, 46, 0, 1);
    write_node(46, 512, '{remote}, 0, 1, 0);
    write_node(47, 0, all_local, 0, 1, 1);
    for (int g = 0; g < 7; g++) begin
      first_groups[g] = group_in_set(vni_a, 8'h5e + 8'(g / 4), g % 4);
      map_group(vni_a, first_groups[g], (g < 6) ? 40 + g : 47, g % 4);
    end

    // Back to back, then with egress stalls
    for (int pass = 0; pass < 2; pass++) begin
      eg_ready_percent = (pass == 0) ? 100 : 50;
      for (int kind = 0; kind < 5; kind++)
        for (int round = 0; round < 2; round++) begin
          bit tunnel;
          tunnel = chance(40);
          send_sized(0, rand_range(64, 100), tunnel ? rand_range(0, 255) : 5, tunnel);
          send_single(kind);
          send_sized(5, rand_range(101, 1400), pick('{4, 5, 6}), 1'b0);
          send_single(kind);
          send_single((kind + 1 + round) % 5);
        end
      wait_idle(8000);
    end
    eg_ready_percent = 100;
  endtask

  //--------------------------------------------------------------------------
  // Resets
  //--------------------------------------------------------------------------
  bit [31:0] history_groups [3];
  bit [31:0] stream_group;
  bit [31:0] busy_group;
  bit [31:0] fence_group;
  int        sweep_outcomes [3];

  task automatic reset_pulse(int kind, realtime length);
    if (kind != 1)
      rst_n = 1'b0;
    if (kind != 0)
      apb_presetn = 1'b0;
    #(length);
    if (kind != 1)
      rst_n = 1'b1;
    if (kind != 0) begin
      apb_presetn = 1'b1;
      foreach (data_shadow_known[w]) data_shadow_known[w] = 0;
    end
  endtask

  // Random traffic and receivers, left running into the reset
  task automatic random_history();
    int count;
    count = rand_range(0, 12);
    for (int n = 0; n < count; n++) begin
      frame_spec s;
      s = random_spec(vni_a, history_groups[rand32() % 3]);
      if (chance(15))
        s.protocol = 8'd2;
      void'(send_frame(s, rand_range(1, 4), chance(40)));
    end
    eg_ready_percent = pick('{100, 60, 20});
    punt_ready_percent = pick('{100, 50});
    wait_cycles(rand_range(5, 80));
  endtask

  // Read back an entry that a cut command may or may not have written
  task automatic resolve_entry(int table_id, int index, bit [255:0] old_value, bit [255:0] new_value, bit cleared);
    bit [255:0] value;
    int status;
    int tries;
    tries = 0;
    do begin
      table_command(1'b0, table_id, index, '0, value, status);
      tries++;
    end while (status != 0 && tries < 20);
    if (status != 0) begin
      fail($sformatf("read command of table %0d still fails %0d tries after the reset", table_id, tries));
      return;
    end
    if (value != old_value && value != new_value && !(cleared && value == 0))
      fail($sformatf("table %0d index %0d reads %h after a cut write, neither old %h nor new %h",
                     table_id, index, value, old_value, new_value));
    if (open_write >= 0) begin
      write_log[open_write].end_time = $realtime;
      write_log[open_write].ended = 1;
      open_write = -1;
    end
    if (value != tables.base_value(table_id, index)) begin
      write_entry entry;
      entry.table_id = table_id;
      entry.index = index;
      entry.old_value = tables.base_value(table_id, index);
      entry.new_value = value;
      entry.start_time = $realtime;
      entry.end_time = $realtime;
      entry.ended = 1;
      entry.guard_time = 0;
      write_log.push_back(entry);
      tables.set(table_id, index, value);
    end
  endtask

  // Reset of one kind (0 core, 1 APB, 2 both) a number of core cycles into a command transfer
  task automatic reset_in_command(int kind, int delay);
    bit [255:0] value;
    bit [255:0] old_value;
    bit [255:0] rdata;
    bit [31:0] word;
    int status;
    int table_id;
    int index;
    bit is_config;

    random_history();
    is_config = (delay % 3 == 2);
    table_id = is_config ? TABLE_CONFIG : TABLE_TEMPLATE;
    index = is_config ? CONFIG_IPV4 : 240 + delay % 8;
    value = is_config ? 256'(rand32()) : 256'(template_word({16'h0200, rand32()}, rand32(), 24'(rand32()), 1'b1, 1'b1));
    old_value = tables.base_value(table_id, index);
    for (int n = 0; n < 2; n++) begin
      frame_spec s;
      s = random_spec(vni_a, history_groups[rand32() % 3]);
      void'(send_frame(s, rand_range(1, 4), chance(40)));
    end
    ingress_hold = 1;

    fork
      table_command(1'b1, table_id, index, value, rdata, status);
      begin
        @(command_started);
        #(delay * period_ns + 0.11);
        reset_pulse(kind, reset_length);
        if (kind != 1) begin
          @(posedge clk);
          ingress_hold = 0;
        end
      end
    join
    ingress_hold = 0;
    sweep_outcomes[status]++;

    // First accesses after the reset
    apb_tolerate_waits = 1;
    if (kind != 1) begin
      apb_read(ADDR_STATUS, word);
      resolve_entry(table_id, index, old_value, value, is_config);
    end else if (status != 0)
      resolve_entry(table_id, index, old_value, value, 1'b0);
    else begin
      apb_read(ADDR_ID, word);
      if (word != 32'h4d435201)
        fail($sformatf("ID reads %08h after an APB reset", word));
    end
    apb_tolerate_waits = 0;
    if (kind != 1)
      configure_core();
    eg_ready_percent = 100;
    punt_ready_percent = 100;
    wait_idle(6000);
  endtask

  // APB reset into a template write that waits for its port under a stream of
  // remote copies, so the core is still running the command when the reset arrives
  task automatic reset_in_busy_command(int delay);
    bit [255:0] value;
    bit [255:0] old_value;
    bit [255:0] rdata;
    int status;
    int index;

    index = 240 + delay % 8;
    value = 256'(template_word({16'h0200, rand32()}, rand32(), 24'(rand32()), 1'b0, 1'b1));
    old_value = tables.base_value(TABLE_TEMPLATE, index);
    foreach (feed_groups[g]) feed_groups[g] = busy_group;
    feed_mix = 0;
    feeding = 1;
    fork
      feeder();
    join_none
    wait_cycles(40);

    fork
      table_command(1'b1, TABLE_TEMPLATE, index, value, rdata, status);
      begin
        @(command_started);
        #(delay * period_ns + 0.11);
        reset_pulse(1, reset_length);
      end
    join
    feeding = 0;
    sweep_outcomes[status]++;
    apb_tolerate_waits = 1;
    if (status != 0)
      resolve_entry(TABLE_TEMPLATE, index, old_value, value, 1'b0);
    apb_tolerate_waits = 0;
    wait_idle(6000);
  endtask

  // Core reset at each beat of an ingress header
  task automatic reset_in_header(int delay);
    wait_idle(3000);
    ingress_hold = 1;
    void'(send_frame(random_spec(vni_a, history_groups[0]), 2, 1'b0));
    void'(send_frame(random_spec(vni_a, history_groups[1]), 2, 1'b1));
    @(posedge clk);
    ingress_hold = 0;
    wait_cycles(delay);
    #(0.2 * period_ns);
    reset_pulse(0, reset_length);
    configure_core();
    wait_idle(3000);
    check_counters();
  endtask

  // Core reset into a stream of frames whose node holds only invalid IDs, so the
  // invalid-member count is in flight at the reset and must not survive it
  task automatic reset_in_stream(int delay);
    wait_idle(3000);
    eg_ready_percent = 100;
    for (int n = 0; n < 40; n++)
      void'(send_frame(random_spec(vni_a, stream_group), rand_range(1, 4), n % 2));
    wait_cycles(30 + delay);
    ingress_hold = 1;
    #(0.2 * period_ns);
    reset_pulse(0, reset_length);
    configure_core();
    ingress_hold = 0;
    wait_idle(3000);
    check_counters();
  endtask

  // Core reset after a number of beats of a punt message
  task automatic reset_in_punt(int beats);
    frame_spec s;
    wait_idle(3000);
    punt_budget = beats;
    s = random_spec(vni_a, 32'he0000001);
    s.protocol = 8'd2;
    void'(send_frame(s, 3, 1'b0));
    wait (punt_valid === 1'b1);
    wait (punt_message_beats.size() == beats || (beats == 0));
    wait_cycles(3);
    #(0.3 * period_ns);
    reset_pulse(0, reset_length);
    punt_budget = -1;
    configure_core();
    s = random_spec(vni_a, 32'he0000002);
    s.protocol = 8'd2;
    void'(send_frame(s, 4, 1'b1));
    wait_idle(3000);
  endtask

  // Core reset with a fence open on frames held by eg_tready, and with a
  // second fence waiting. Polling starts as rst_n falls and repeats every
  // read that ends with pslverr. The reset ends every frame, so the first
  // read that completes must show done and no waiting fence.
  task automatic reset_with_fence(bit second);
    bit [255:0] value;
    bit [1:0] first;
    int status;
    int failed_polls;
    int polls;
    realtime fence_time;
    string what;

    what = second ? "a fence open and a second one waiting" : "a fence open";
    wait_idle(3000);
    eg_stall = 1;
    for (int n = 0; n < 3; n++)
      void'(send_frame(random_spec(vni_a, fence_group), 3, 1'b0));
    wait_cycles(60);
    write_config(CONFIG_FENCE, 32'h1);
    if (second) begin
      void'(send_frame(random_spec(vni_a, fence_group), 3, 1'b0));
      wait_cycles(20);
      write_config(CONFIG_FENCE, 32'h1);
    end
    read_table(TABLE_CONFIG, CONFIG_FENCE, value);
    if (value[1:0] != {second, 1'b0})
      fail($sformatf("bench: fence reads %0h before the core reset, with %s planned", value[1:0], what));

    #(0.3 * period_ns);
    failed_polls = 0;
    fork
      begin
        reset_pulse(0, reset_length);
        eg_stall = 0;
      end
      do begin
        table_command(1'b0, TABLE_CONFIG, CONFIG_FENCE, '0, value, status);
        if (status != 0)
          failed_polls++;
      end while (status != 0 && failed_polls < 50);
    join
    if (failed_polls == 0)
      fail("bench: no fence poll falls into the core reset");
    if (status != 0)
      fail($sformatf("fence read still ends with pslverr %0d polls after a core reset with %s", failed_polls, what));
    else begin
      first = value[1:0];
      polls = 1;
      while (!value[0] && polls < 20) begin
        read_table(TABLE_CONFIG, CONFIG_FENCE, value);
        polls++;
      end
      if (first != 2'b01)
        fail($sformatf("fence reads %0h at the first poll after a core reset with %s (polls failed in the reset: %0d), %s",
                       first, what, failed_polls, value[0] ? $sformatf("done at poll %0d", polls) : $sformatf("still not done after %0d polls", polls)));
    end
    configure_core();

    // The first fence after the reset waits for its own frames
    eg_stall = 1;
    for (int n = 0; n < 2; n++)
      void'(send_frame(random_spec(vni_a, fence_group), 3, 1'b0));
    wait_cycles(60);
    fence_time = $realtime;
    write_config(CONFIG_FENCE, 32'h1);
    read_table(TABLE_CONFIG, CONFIG_FENCE, value);
    if (value[1:0] != 2'b00)
      fail($sformatf("first fence after a core reset with %s reads %0h with its frames held on egress", what, value[1:0]));
    eg_stall = 0;
    fence_poll(fence_time, 200);
    wait_idle(3000);
  endtask

  // A CMD transfer under way when the APB side leaves reset, held through the
  // reset by a master that the reset does not reset (hold 0 to 2 APB cycles
  // into the access phase) or started in the reset (hold -1), after DATA0 to
  // DATA3 and ADDR were set for template 250. It must end with pslverr and
  // run no command, and firmware then repeats it.
  task automatic command_through_reset(bit write, int hold);
    bit [255:0] template_old;
    bit [255:0] template_new;
    bit [255:0] value;
    bit [31:0] rdata;
    bit [31:0] word;
    bit slverr;
    int waits;
    bit aborted;
    bit ready_at_reset;
    int status;
    string kind;
    string what;

    kind = write ? "write" : "read";
    if (hold < 0)
      what = {"CMD ", kind, " started in an APB reset"};
    else
      what = $sformatf("CMD %s held through an APB reset at access cycle %0d", kind, hold);
    template_old = tables.base_value(TABLE_TEMPLATE, 250);
    template_new = 256'(template_word({16'h0200, rand32()}, rand32(), 24'(rand32()), 1'b0, 1'b1));
    for (int w = 0; w < 4; w++)
      apb_write(ADDR_DATA + 16'(4 * w), template_new[32*w +: 32]);
    apb_write(ADDR_ADDR, {4'(TABLE_TEMPLATE), 12'd250});

    ready_at_reset = 0;
    if (hold >= 0)
      fork
        apb_access(1'b1, ADDR_CMD, {31'd0, write}, rdata, slverr, waits, aborted, 1'b1);
        begin
          @(posedge apb_pclk iff (apb_psel && !apb_penable && apb_paddr == ADDR_CMD));
          #(4.0 * hold + 1.3);
          ready_at_reset = apb_pready;
          reset_pulse(1, reset_length);
        end
      join
    else begin
      #1.3;
      apb_presetn = 1'b0;
      #20;
      fork
        apb_access(1'b1, ADDR_CMD, {31'd0, write}, rdata, slverr, waits, aborted, 1'b1);
        begin
          #20;
          apb_presetn = 1'b1;
          foreach (data_shadow_known[w]) data_shadow_known[w] = 0;
        end
      join
    end
    if (ready_at_reset)
      fail($sformatf("bench: the %s ends before the reset", what));
    if (!aborted && !slverr)
      fail($sformatf("%s ends without pslverr", what));

    // The window the reset cleared, then the entry a command on it would reach
    if (!write)
      for (int w = 0; w < 4; w++) begin
        apb_read(ADDR_DATA + 16'(4 * w), word);
        if (word != 0)
          fail($sformatf("DATA%0d reads %08h after a %s, not the 0 that the reset left", w, word, what));
      end
    read_table(TABLE_GROUP, 0, value);
    if (value != tables.base_value(TABLE_GROUP, 0)) begin
      fail($sformatf("group entry way 0 set 0 reads %h after a %s, written %h", value[63:0], what, tables.base_value(TABLE_GROUP, 0)[63:0]));
      write_table(TABLE_GROUP, 0, tables.base_value(TABLE_GROUP, 0));
    end

    // The core may finish a held write that it took before the reset
    if (write && hold >= 0)
      resolve_entry(TABLE_TEMPLATE, 250, template_old, template_new, 1'b0);
    else begin
      read_table(TABLE_TEMPLATE, 250, value);
      if (value != template_old)
        fail($sformatf("template 250 reads %h after a %s, written %h", value[127:0], what, template_old[127:0]));
    end

    // Repeated command
    if (write) begin
      table_command(1'b1, TABLE_TEMPLATE, 250, template_new, value, status);
      if (status != 0)
        fail($sformatf("write command repeated after a %s ends with status %0d", what, status));
      read_table(TABLE_TEMPLATE, 250, value);
      if (value != template_new)
        fail($sformatf("template 250 reads %h after the repeated write, written %h", value[127:0], template_new[127:0]));
    end else begin
      table_command(1'b0, TABLE_TEMPLATE, 250, '0, value, status);
      if (status != 0 || value != tables.base_value(TABLE_TEMPLATE, 250))
        fail($sformatf("read command repeated after a %s returns %h with status %0d, template %h",
                       what, value[127:0], status, tables.base_value(TABLE_TEMPLATE, 250)[127:0]));
    end
  endtask

  task automatic reset_setup();
    use_vports(1, 4);
    bring_up();
    write_templates(0, 3);
    for (int i = 240; i < 248; i++)
      write_template(i, 1'b1);
    write_node(110, 0, '{1, 2, 3}, 111, 0, 1);
    write_node(111, 512, '{512, 513, 514}, 0, 1, 0);
    write_node(112, 0, '{2, 4}, 0, 1, 0);
    write_node(113, 512, '{515}, 0, 1, 0);
    write_table(TABLE_NODE, 114, {10'd0, 2'b01, 10'd0, 10'd32, {224{1'b1}}});
    for (int g = 0; g < 3; g++)
      history_groups[g] = group_in_set(vni_a, 8'hb0, g);
    stream_group = group_in_set(vni_a, 8'hb0, 3);
    map_group(vni_a, history_groups[0], 110, 0);
    map_group(vni_a, history_groups[1], 112, 1);
    map_group(vni_a, history_groups[2], 113, 2);
    map_group(vni_a, stream_group, 114, 3);
    write_node(115, 512, '{512, 513, 514, 515}, 0, 1, 0);
    busy_group = group_in_set(vni_a, 8'hb1, 0);
    map_group(vni_a, busy_group, 115, 0);
    write_table(TABLE_TEMPLATE, 240, 256'(template_word(48'h0200_0000_0001, 32'h0a000001, 24'h1, 1'b0, 1'b1)));
    measure_command();
  endtask

  // Length of a command transfer with no competing reader
  task automatic measure_command();
    write_template(241, 1'b1);
    $display("uncontended command: %.1f ns", last_command_ns);
  endtask

  task automatic test_reset(int kind);
    int sweep;
    bit [255:0] value;
    bit [31:0] word;
    int status;
    bit [255:0] rdata;

    reset_setup();
    sweep = int'(last_command_ns / period_ns) + 6;

    // Each cycle of a command transfer, from a random traffic history
    $display("reset kind %0d at each of %0d core cycles of a command", kind, sweep + 1);
    foreach (sweep_outcomes[i]) sweep_outcomes[i] = 0;
    for (int delay = 0; delay <= sweep; delay++)
      reset_in_command(kind, delay);
    $display("commands done %0d, ended with pslverr %0d, abandoned %0d", sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]);
    if (sweep_outcomes[0] == 0 || sweep_outcomes[1] + sweep_outcomes[2] == 0)
      fail("bench: the reset sweep does not cover both sides of the command's end");

    if (kind == 0) begin
      // A long core reset: STATUS[0] reads 0 and commands fail
      $display("long core reset");
      random_history();
      value = tables.base_value(TABLE_TEMPLATE, 242);
      rst_n = 1'b0;
      #60;
      apb_read(ADDR_STATUS, word);
      if (word[0])
        fail("STATUS[0] reads 1 while the core is in reset");
      table_command(1'b1, TABLE_TEMPLATE, 242, 256'(template_word(48'h0200_0000_0042, 32'h0a000042, 24'h42, 1'b1, 1'b1)), rdata, status);
      if (status != 1)
        fail($sformatf("command during a core reset ends with status %0d, not pslverr", status));
      apb_read(ADDR_STATUS, word);
      if (word[1:0] != 2'b10)
        fail($sformatf("STATUS reads %0h during a core reset after a failed command", word[1:0]));
      #20;
      rst_n = 1'b1;
      wait_core_ready();
      resolve_entry(TABLE_TEMPLATE, 242, value,
                    256'(template_word(48'h0200_0000_0042, 32'h0a000042, 24'h42, 1'b1, 1'b1)), 1'b0);
      configure_core();
      wait_idle(3000);

      // Each beat of an ingress header and of a punt message
      $display("core reset at each beat of an ingress header");
      for (int delay = 0; delay < 6; delay++)
        reset_in_header(delay);
      $display("core reset at each beat of a punt message");
      for (int beats = 0; beats <= 16; beats++)
        reset_in_punt(beats);
      $display("core reset into a stream of invalid members");
      for (int delay = 0; delay < 4; delay++)
        reset_in_stream(delay);

      $display("core reset with a fence open");
      write_node(116, 0, '{1, 2}, 0, 1, 1);
      fence_group = group_in_set(vni_a, 8'hb1, 1);
      map_group(vni_a, fence_group, 116, 1);
      reset_with_fence(1'b0);
      reset_with_fence(1'b1);
    end

    if (kind == 1) begin
      $display("APB reset at each of %0d core cycles of a command held by template reads", sweep + 21);
      foreach (sweep_outcomes[i]) sweep_outcomes[i] = 0;
      for (int delay = 0; delay <= sweep + 20; delay++)
        reset_in_busy_command(delay);
      $display("commands done %0d, ended with pslverr %0d, abandoned %0d", sweep_outcomes[0], sweep_outcomes[1], sweep_outcomes[2]);

      // A transfer started during a long APB reset waits for its end
      random_history();
      apb_presetn = 1'b0;
      #20;
      fork
        begin
          bit [31:0] rdata32;
          bit slverr;
          int waits;
          bit aborted;
          apb_access(1'b0, ADDR_ID, 0, rdata32, slverr, waits, aborted, 1'b1);
          if (rdata32 != 32'h4d435201 || slverr)
            fail($sformatf("read of ID started in an APB reset returns %08h pslverr %0d", rdata32, slverr));
          if ($realtime < command_start_time)
            fail("read of ID started in an APB reset ends before the reset");
        end
        begin
          #40;
          command_start_time = $realtime;
          apb_presetn = 1'b1;
          foreach (data_shadow_known[w]) data_shadow_known[w] = 0;
        end
      join
      eg_ready_percent = 100;
      punt_ready_percent = 100;
      wait_idle(3000);

      $display("CMD transfers under way as the APB reset ends");
      write_table(TABLE_GROUP, 0, 256'({5'd0, 10'd117, 48'h5225_07a1_16b4, 1'b1}));
      write_template(250, 1'b1);
      for (int hold = -1; hold <= 2; hold++) begin
        command_through_reset(1'b1, hold);
        command_through_reset(1'b0, hold);
      end

      // Source address change while traffic runs
      for (int n = 0; n < 20; n++)
        void'(send_frame(random_spec(vni_a, history_groups[n % 3]), 3, 1'b0));
      set_source({16'h0200, rand32()}, rand32());
      wait_idle(3000);
    end

    read_table(TABLE_TEMPLATE, 240, value);
    check_counters();
    check_vport_counters(vports_in_use);
  endtask

  // Each test runs in its own process
  bit test_started = 0;
  bit test_done = 0;

  function automatic bit known_test(string name);
    return name == "workload" || name == "ingress" || name == "latency" || name == "parsing" || name == "punt" ||
           name == "fence" || name == "writes" || name == "lists" || name == "reset_core" || name == "reset_apb" ||
           name == "reset_both" || name == "members";
  endfunction

  initial begin
    wait (test_started);
    if (test_name == "workload") begin
      test_workload();
      wait_idle(10000);
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "ingress") begin
      test_ingress();
      wait_idle(10000);
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "latency") begin
      test_latency();
      wait_idle(10000);
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "parsing") begin
      test_parsing();
      wait_idle(10000);
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "punt") begin
      test_punt();
      wait_idle(10000);
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "fence") begin
      test_fence();
      wait_idle(10000);
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "writes") begin
      test_writes();
      wait_idle(10000);
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "lists") begin
      test_lists();
      wait_idle(10000);
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "members") begin
      test_members();
      wait_idle(10000);
      test_done = 1;
    end
  end

  initial begin
    wait (test_started);
    if (test_name == "reset_core" || test_name == "reset_apb" || test_name == "reset_both") begin
      test_reset((test_name == "reset_core") ? 0 : (test_name == "reset_apb") ? 1 : 2);
      wait_idle(10000);
      test_done = 1;
    end
  end

  // Watchdog
  initial begin
    #1;
    #(watchdog_ns());
    fail("watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    rng = new;
    rng.state = 64'h9e3779b97f4a7c15;
    errors = 0;
    cycle = 0;
    checking = 0;
    finishing = 0;
    frame_seq = 0;
    unfinished = 0;
    next_handle = 16'h100;
    punt_last_seq = -1;
    punt_drop_allowed = 1;
    counters_exact = 1;
    foreach (counter_model[i]) counter_model[i] = '0;
    foreach (copies_model[i]) copies_model[i] = '0;
    foreach (drops_model[i]) drops_model[i] = '0;
    foreach (member_last_seq[i]) member_last_seq[i] = -1;
    foreach (member_last_root[i]) member_last_root[i] = -1;
    foreach (data_shadow[i]) data_shadow[i] = '0;
    foreach (data_shadow_known[i]) data_shadow_known[i] = 0;
    ingress_gap_percent = 0;
    ingress_position = 0;
    eg_ready_percent = 100;
    eg_stall = 0;
    punt_ready_percent = 100;
    punt_stall = 0;
    egress_beats = 0;
    egress_copies = 0;
    eg_hold = 0;
    punt_hold = 0;
    punt_active = 0;
    punt_cut_allowed = 0;
    edges_since_fall = 0;
    edges_since_rise = 0;
    reset_seen = 0;
    reset_recent = 0;
    apb_edges_since_fall = 0;
    apb_end_time = -1;
    command_not_before = 0;
    command_wait_max = 0;
    write_guard = 0;
    ingress_hold = 0;
    punt_budget = -1;
    command_start_time = 0;
    last_command_ns = 0;
    apb_tolerate_waits = 0;
    feeding = 0;
    feed_mix = 0;
    boundary_tally = 0;
    vni_a = 24'h00a1b2;
    vni_b = 24'h0c0d0e;
    tables = new;

    in_tvalid = 1'b0;
    in_tdata = '0;
    in_tlast = 1'b0;
    in_tuser = '0;
    eg_tready = 1'b0;
    punt_ready = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
    rst_n = 1'b0;
    apb_presetn = 1'b0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.893;
    rng.state ^= 64'(seed) * 64'h2545f4914f6cdd1d;
    void'(rand32());
    apb_phase_ns = 0.13 + 0.517 * (seed % 7);
    reset_length = (16.0 > 16 * period_ns) ? 16.0 : 16 * period_ns;
    $display("test %s seed %0d clk %.3f ns apb phase %.3f ns", test_name, seed, period_ns, apb_phase_ns);

    if (!known_test(test_name)) begin
      fail($sformatf("unknown test %s", test_name));
      test_done = 1;
    end
    test_started = 1;
    wait (test_done);
    if (unfinished != 0) begin
      fail($sformatf("%0d accepted handles never got a final beat or punt message", unfinished));
      foreach (frames[h])
        if (!frames[h].finished && !frames[h].cut)
          $display("  handle %0h seq %0d", h, frames[h].seq);
    end
    $display("run ends at %0.1f ns", $realtime);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
