// ============================================================================
// tme_tb_pkg.sv : testbench state, stimulus and scoreboard
// ============================================================================
`timescale 1ns/1ps

package tme_tb_pkg;

  // ==========================================================================
  // Verdict
  // ==========================================================================
  bit              failed     = 1'b0;
  string           test_name  = "";
  longint unsigned core_cycle = 0;
  longint unsigned fab_cycle  = 0;
  bit              verbose    = 1'b0;

  function automatic void fail(input string reason);
    if (failed)
      return;
    failed = 1'b1;
    $display("ERROR: %s (core cycle %0d, %0.3f ns)", reason, core_cycle, $realtime);
    $display("BENCH FAIL: %s: %s", test_name, reason);
    $finish;
  endfunction

  function automatic void pass();
    if (failed)
      return;
    $display("BENCH PASS");
    $finish;
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================
  // Own generators, so the stimulus keeps its seed whatever $urandom does.
  longint unsigned stim_state   = 64'd1;
  longint unsigned memory_state = 64'd2;

  function automatic longint unsigned xorshift(inout longint unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 7);
    state = state ^ (state << 17);
    return state;
  endfunction

  function automatic void seed_all(input int unsigned seed);
    stim_state   = 64'h9E37_79B9_7F4A_7C15 ^ {32'd0, seed};
    memory_state = 64'hD1B5_4A32_D192_ED03 ^ {seed, 32'd0};
    repeat (8) begin
      void'(xorshift(stim_state));
      void'(xorshift(memory_state));
    end
  endfunction

  function automatic int unsigned stim_rand();
    longint unsigned value;
    value = xorshift(stim_state);
    return value[47:16];
  endfunction

  function automatic int unsigned stim_range(input int unsigned low, input int unsigned high);
    return low + stim_rand() % (high - low + 1);
  endfunction

  function automatic int unsigned memory_range(input int unsigned low, input int unsigned high);
    longint unsigned value;
    value = xorshift(memory_state);
    return low + value[47:16] % (high - low + 1);
  endfunction

  function automatic bit memory_chance(input int unsigned percent);
    return memory_range(0, 99) < percent;
  endfunction

  // ==========================================================================
  // Pages and lines
  // ==========================================================================
  localparam int PAGE_NEW      = 0;
  localparam int PAGE_QUEUED   = 1;
  localparam int PAGE_STARTED  = 2;
  localparam int PAGE_ACCEPTED = 3;
  localparam int PAGE_CHECKED  = 4;
  localparam int PAGE_LOST     = 5;

  localparam int TLAST_NORMAL  = 0;
  localparam int TLAST_MISSING = 1;
  localparam int TLAST_EARLY   = 2;

  logic [511:0] line_pool        [$];
  int unsigned  page_line        [$];
  int           page_state       [$];
  int           page_epoch       [$];
  int           page_number      [$];
  int           page_vector      [$];
  int           page_tlast       [$];
  int           page_gap         [$];
  bit           page_light       [$];
  longint       page_first_cycle [$];
  longint       page_last_cycle  [$];
  int           unique_history   [$];
  int           send_queue       [$];

  int           pages_waiting     = 0;
  longint       last_record_cycle = 0;
  int           epoch             = 0;
  int           epoch_pages       = 0;
  int           epoch_records     = 0;
  int           epoch_pushes      = 0;
  int           records_checked   = 0;
  longint       beats_accepted    = 0;
  bit           log_line_accept   = 1'b0;
  longint       line_accept_cycle [int];

  // stream driver: idle cycles before each line
  int unsigned  axis_gap_min = 0;
  int unsigned  axis_gap_max = 0;

  // ==========================================================================
  // Memory behind the AXI4 slave
  // ==========================================================================
  // Beats are keyed by address bits [39:5]. A write is committed with its
  // response, and in_flight counts writes issued and not yet answered.
  logic [255:0] memory    [logic [34:0]];
  int           in_flight [logic [34:0]];
  logic [9:0]   store_base = 10'd0;

  function automatic logic [34:0] store_beat(input logic [23:0] pointer, input int beat);
    return {store_base, pointer, beat[0]};
  endfunction

  function automatic logic [34:0] record_beat(input int page, input int beat);
    return {page[26:0], beat[7:0]};
  endfunction

  function automatic bit committed(input logic [34:0] beat);
    return memory.exists(beat) && !(in_flight.exists(beat) && in_flight[beat] != 0);
  endfunction

  // AXI4 slave behaviour, set per run
  int unsigned  axi_read_min     = 8;
  int unsigned  axi_read_max     = 40;
  bit           axi_read_reorder = 1'b0;
  int unsigned  axi_write_min    = 2;
  int unsigned  axi_write_max    = 12;
  int unsigned  axi_awready_pct  = 100;
  int unsigned  axi_wready_pct   = 100;
  int unsigned  axi_arready_pct  = 100;
  int unsigned  axi_read_errors  = 0;
  int unsigned  axi_write_errors = 0;
  bit           log_reads        = 1'b0;
  longint       read_log_cycle   [$];
  logic [34:0]  read_log_beat    [$];
  longint       reads_accepted   = 0;
  int           writes_open      = 0;
  longint       reads_reordered  = 0;
  longint       writes_accepted  = 0;

  // ==========================================================================
  // Shared-store pointers and run expectations
  // ==========================================================================
  int           pointer_allowed [int];
  int           pointer_line    [int];
  bit           pointer_written [int];
  int           copy_pointer    [longint unsigned];
  longint       inserts_seen    = 0;
  longint       duplicates_seen = 0;

  bit           expect_no_collision = 1'b0;
  bit           expect_single_copy  = 1'b0;
  bit           saturate_run        = 1'b0;
  int           count_limit         = 65535;
  int           expect_outcome      [int];

  localparam int OUTCOME_DUPLICATE = 1;
  localparam int OUTCOME_UNIQUE    = 2;
  localparam int OUTCOME_INSERTED  = 3;
  localparam int OUTCOME_COLLISION = 4;
  localparam int OUTCOME_PLAIN     = 5;

  // ==========================================================================
  // Vectors of the reference model
  // ==========================================================================
  localparam int VECTOR_PAGES = 64;

  logic [255:0] vector_beats  [VECTOR_PAGES * 128];
  logic [255:0] vector_record [VECTOR_PAGES * 145];
  logic [255:0] vector_store  [VECTOR_PAGES * 192];
  logic [31:0]  vector_meta   [4];
  int           vector_count   = 0;
  bit           vector_exact   = 1'b0;
  int           vector_extents = 0;
  int           store_lines    = 0;
  int           store_next     = 0;
  logic [1:0]   store_beats_seen = 2'b00;
  bit           store_compare  = 1'b0;

  // ==========================================================================
  // Fingerprints
  // ==========================================================================
  logic [31:0] syndrome [512];

  class reference;

    // CRC-32C over bytes 0 to count-1
    static function automatic logic [31:0] crc32c(input logic [511:0] data, input int count);
      logic [31:0] crc;
      crc = 32'hFFFF_FFFF;
      for (int k = 0; k < count; k++) begin
        crc = crc ^ {24'd0, data[8*k +: 8]};
        for (int b = 0; b < 8; b++)
          crc = crc[0] ? ((crc >> 1) ^ 32'h82F6_3B78) : (crc >> 1);
      end
      return crc ^ 32'hFFFF_FFFF;
    endfunction

    static function automatic logic [31:0] fingerprint(input logic [511:0] line);
      return crc32c(line, 64);
    endfunction

    // slice and bucket together
    static function automatic logic [9:0] bucket(input logic [511:0] line);
      logic [31:0] f;
      f = crc32c(line, 64);
      return f[9:0];
    endfunction

    static function automatic longint unsigned hash(input logic [511:0] line);
      longint unsigned h;
      h = 64'hCBF2_9CE4_8422_2325;
      for (int k = 0; k < 8; k++)
        h = (h ^ line[64*k +: 64]) * 64'h0000_0100_0000_01B3;
      return h;
    endfunction

    // change of the fingerprint for each single flipped bit
    static function automatic void prepare();
      logic [511:0] one;
      logic [511:0] text;
      logic [31:0]  zero;
      zero = crc32c('0, 64);
      for (int i = 0; i < 512; i++) begin
        one      = '0;
        one[i]   = 1'b1;
        syndrome[i] = crc32c(one, 64) ^ zero;
      end
      text       = '0;
      text[71:0] = 72'h39_38_37_36_35_34_33_32_31;
      if (crc32c(text, 9) != 32'hE306_9283)
        fail("bench CRC-32C misses its check value");
    endfunction

    // A change that keeps the fingerprint bits under mask. Elimination over
    // random bit positions finds a dependent set of syndromes.
    static function automatic logic [511:0] kernel(input logic [31:0] mask, input bit change_rest);
      logic [31:0]  basis [32];
      logic [63:0]  combo [32];
      bit           used  [32];
      int           spot  [64];
      logic [31:0]  vector;
      logic [63:0]  mix;
      logic [511:0] change;
      logic [31:0]  effect;
      bit           placed;

      for (int attempt = 0; attempt < 64; attempt++) begin
        for (int b = 0; b < 32; b++)
          used[b] = 1'b0;
        for (int k = 0; k < 64; k++) begin
          spot[k] = stim_range(0, 511);
          vector  = syndrome[spot[k]] & mask;
          mix     = 64'd1 << k;
          placed  = 1'b0;
          for (int b = 31; b >= 0 && !placed; b--) begin
            if (vector[b]) begin
              if (used[b]) begin
                vector = vector ^ basis[b];
                mix    = mix ^ combo[b];
              end else begin
                basis[b] = vector;
                combo[b] = mix;
                used[b]  = 1'b1;
                placed   = 1'b1;
              end
            end
          end
          if (!placed) begin
            change = '0;
            for (int j = 0; j <= k; j++)
              if (mix[j])
                change[spot[j]] = ~change[spot[j]];
            effect = 32'd0;
            for (int i = 0; i < 512; i++)
              if (change[i])
                effect = effect ^ syndrome[i];
            if (change != '0 && (effect & mask) == 32'd0 && (!change_rest || (effect & ~mask) != 32'd0))
              return change;
            break;
          end
        end
      end
      fail("no fingerprint kernel found");
      return '0;
    endfunction

  endclass

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  class stimulus;

    static function automatic int add_line(input logic [511:0] line);
      line_pool.push_back(line);
      return line_pool.size() - 1;
    endfunction

    static function automatic int new_page();
      int page;
      page = page_state.size();
      for (int i = 0; i < 64; i++)
        page_line.push_back(0);
      page_state.push_back(PAGE_NEW);
      page_epoch.push_back(-1);
      page_number.push_back(-1);
      page_vector.push_back(-1);
      page_tlast.push_back(TLAST_NORMAL);
      page_gap.push_back(-1);
      page_light.push_back(1'b0);
      page_first_cycle.push_back(-1);
      page_last_cycle.push_back(-1);
      return page;
    endfunction

    // small integer words, so the coder finds partial matches
    static function automatic logic [511:0] codable_line();
      logic [511:0] line;
      do begin
        for (int w = 0; w < 16; w++)
          line[32*w +: 32] = (stim_range(0, 7) == 0) ? 32'd0 : stim_range(1, 255);
      end while (line == '0);
      return line;
    endfunction

    static function automatic logic [511:0] random_line();
      logic [511:0] line;
      for (int w = 0; w < 16; w++)
        line[32*w +: 32] = stim_rand();
      line[0] = 1'b1;
      return line;
    endfunction

    // a quarter zero, a quarter copies of recent unique lines, half unique
    static function automatic int workload_page();
      int page;
      int kind [64];
      int slot;
      int other;
      page = new_page();
      for (int i = 0; i < 64; i++)
        kind[i] = (i < 16) ? 0 : (i < 32) ? 1 : 2;
      for (int i = 63; i > 0; i--) begin
        other       = stim_range(0, i);
        slot        = kind[i];
        kind[i]     = kind[other];
        kind[other] = slot;
      end
      for (int i = 0; i < 64; i++) begin
        if (kind[i] == 1 && unique_history.size() < 32)
          kind[i] = 2;
        case (kind[i])
          0: page_line[64 * page + i] = add_line('0);
          1: page_line[64 * page + i] = unique_history[stim_range(unique_history.size() - 32, unique_history.size() - 1)];
          default: begin
            page_line[64 * page + i] = add_line(codable_line());
            unique_history.push_back(page_line[64 * page + i]);
          end
        endcase
      end
      return page;
    endfunction

    // each line drawn on its own, in the workload's proportions
    static function automatic int mixed_page();
      int page;
      int kind;
      page = new_page();
      for (int i = 0; i < 64; i++) begin
        kind = stim_range(0, 3);
        if (kind == 1 && unique_history.size() < 32)
          kind = 2;
        case (kind)
          0: page_line[64 * page + i] = add_line('0);
          1: page_line[64 * page + i] = unique_history[stim_range(unique_history.size() - 32, unique_history.size() - 1)];
          default: begin
            page_line[64 * page + i] = add_line(codable_line());
            unique_history.push_back(page_line[64 * page + i]);
          end
        endcase
      end
      return page;
    endfunction

    static function automatic int random_page();
      int page;
      page = new_page();
      for (int i = 0; i < 64; i++)
        page_line[64 * page + i] = add_line(random_line());
      return page;
    endfunction

    static function automatic int unique_page();
      int page;
      page = new_page();
      for (int i = 0; i < 64; i++)
        page_line[64 * page + i] = add_line(codable_line());
      return page;
    endfunction

    static function automatic int repeat_page(input int index);
      int page;
      page = new_page();
      for (int i = 0; i < 64; i++)
        page_line[64 * page + i] = index;
      return page;
    endfunction

    static function automatic int copy_page(input int source);
      int page;
      page = new_page();
      for (int i = 0; i < 64; i++)
        page_line[64 * page + i] = page_line[64 * source + i];
      return page;
    endfunction

    // Vectors of a set (meta, beats, records and shared-store writes).
    // Returns the first page, or -1 when a file is missing or malformed.
    static function automatic int load_vectors(input string name);
      string        suffix [4] = '{".meta.hex", ".beats.hex", ".record.hex", ".store.hex"};
      string        path;
      int           handle;
      int           page;
      int           first;
      logic [255:0] mark;

      foreach (suffix[i]) begin
        path   = {"tests/cases/", name, suffix[i]};
        handle = $fopen(path, "r");
        if (handle == 0) begin
          fail($sformatf("vector file %s cannot be read", path));
          return -1;
        end
        $fclose(handle);
      end

      for (int i = 0; i < 4; i++)
        vector_meta[i] = 32'hFFFF_FFFF;
      $readmemh({"tests/cases/", name, ".meta.hex"}, vector_meta);
      vector_count   = vector_meta[0];
      vector_exact   = vector_meta[1] == 32'd1;
      vector_extents = vector_meta[2];
      if (vector_count < 1 || vector_count > VECTOR_PAGES || vector_meta[1] > 1 || vector_extents > 255) begin
        fail($sformatf("%s.meta.hex: pages %0d exact %0d extents %0d out of range", name, vector_meta[0],
                       vector_meta[1], vector_meta[2]));
        return -1;
      end

      // files shorter or longer than the meta says leave the mark in place
      mark = {8{32'hDEAD_F00D}};
      foreach (vector_beats[i])
        vector_beats[i] = mark;
      foreach (vector_record[i])
        vector_record[i] = mark;
      foreach (vector_store[i])
        vector_store[i] = mark;
      $readmemh({"tests/cases/", name, ".beats.hex"}, vector_beats);
      $readmemh({"tests/cases/", name, ".record.hex"}, vector_record);
      $readmemh({"tests/cases/", name, ".store.hex"}, vector_store);
      if (vector_beats[128 * vector_count - 1] == mark ||
          (vector_count < VECTOR_PAGES && vector_beats[128 * vector_count] != mark)) begin
        fail($sformatf("%s.beats.hex does not hold %0d pages", name, vector_count));
        return -1;
      end
      if (vector_record[145 * vector_count - 1] == mark ||
          (vector_count < VECTOR_PAGES && vector_record[145 * vector_count] != mark)) begin
        fail($sformatf("%s.record.hex does not hold %0d records", name, vector_count));
        return -1;
      end
      store_lines = 0;
      while (3 * store_lines < $size(vector_store) && vector_store[3 * store_lines] != mark)
        store_lines++;
      if (store_lines > 0 && 3 * store_lines < $size(vector_store) &&
          (vector_store[3 * store_lines - 1] == mark || vector_store[3 * store_lines - 2] == mark)) begin
        fail($sformatf("%s.store.hex does not hold whole lines", name));
        return -1;
      end

      first = page_state.size();
      for (int v = 0; v < vector_count; v++) begin
        page = new_page();
        for (int i = 0; i < 64; i++)
          page_line[64 * page + i] = add_line({vector_beats[128 * v + 2 * i + 1], vector_beats[128 * v + 2 * i]});
        if (vector_exact)
          page_vector[page] = v;
      end
      $display("vectors %s: %0d pages, exact %0d, %0d extents, %0d shared-store lines", name, vector_count,
               vector_exact, vector_extents, store_lines);
      return first;
    endfunction

    // no more lines of the page in one bucket than a bucket has ways
    static function automatic bit fits_buckets(input int page);
      int per_bucket [int];
      int key;
      for (int i = 0; i < 64; i++) begin
        if (line_pool[page_line[64 * page + i]] == '0)
          continue;
        key = reference::bucket(line_pool[page_line[64 * page + i]]);
        per_bucket[key] = per_bucket.exists(key) ? per_bucket[key] + 1 : 1;
        if (per_bucket[key] > 4)
          return 1'b0;
      end
      return 1'b1;
    endfunction

  endclass

  function automatic logic [511:0] page_data(input int page, input int line);
    return line_pool[page_line[64 * page + line]];
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================
  class scoreboard;

    static function automatic void enqueue(input int page);
      page_state[page] = PAGE_QUEUED;
      send_queue.push_back(page);
      pages_waiting++;
    endfunction

    static function automatic void beat_accepted(input int page, input int beat);
      beats_accepted++;
      if (beat == 0) begin
        if (page_state[page] != PAGE_QUEUED)
          fail($sformatf("page %0d started twice", page));
        page_state[page]       = PAGE_STARTED;
        page_epoch[page]       = epoch;
        page_number[page]      = epoch_pages;
        page_first_cycle[page] = core_cycle;
        epoch_pages++;
      end
      if (beat[0] && log_line_accept)
        line_accept_cycle[64 * page + beat / 2] = core_cycle;
      if (beat == 127) begin
        page_state[page]      = PAGE_ACCEPTED;
        page_last_cycle[page] = core_cycle;
      end
    endfunction

    static function automatic void page_lost(input int page);
      if (page_state[page] != PAGE_CHECKED && page_state[page] != PAGE_LOST) begin
        page_state[page] = PAGE_LOST;
        pages_waiting--;
      end
    endfunction

    static function automatic void extent_pushed(input int base, input int length);
      for (int p = base; p < base + length; p++)
        pointer_allowed[p] = pointer_allowed.exists(p) ? pointer_allowed[p] + 1 : 1;
    endfunction

    // A purge drops references into the extent. Its unused pointers stay granted.
    static function automatic void extent_purged(input int base, input int length);
      for (int p = base; p < base + length; p++)
        if (pointer_line.exists(p))
          pointer_line.delete(p);
      copy_pointer.delete();
    endfunction

    // shared-store writes of an exact set follow the model's order
    static function automatic void store_written(input logic [34:0] beat, input logic [255:0] data);
      logic [23:0] pointer;
      pointer = beat[24:1];
      pointer_written[pointer] = 1'b1;
      if (!store_compare)
        return;
      if (store_next >= store_lines) begin
        fail($sformatf("shared-store write to pointer %h beyond the model's %0d lines", pointer, store_lines));
        return;
      end
      if (pointer != vector_store[3 * store_next][23:0] || store_beats_seen[beat[0]])
        fail($sformatf("shared-store write %0d to pointer %h beat %0d, model writes pointer %h", store_next,
                       pointer, beat[0], vector_store[3 * store_next][23:0]));
      else if (data != vector_store[3 * store_next + 1 + beat[0]])
        fail($sformatf("shared-store write %0d to pointer %h beat %0d differs from the model", store_next,
                       pointer, beat[0]));
      store_beats_seen[beat[0]] = 1'b1;
      if (store_beats_seen == 2'b11) begin
        store_beats_seen = 2'b00;
        store_next++;
      end
    endfunction

    // a core reset loses the pages in flight and every pointer
    static function automatic void core_reset_seen();
      for (int page = 0; page < page_state.size(); page++)
        if (page_state[page] == PAGE_STARTED || page_state[page] == PAGE_ACCEPTED)
          page_lost(page);
      epoch++;
      epoch_pages   = 0;
      epoch_records = 0;
      epoch_pushes  = 0;
      pointer_allowed.delete();
      pointer_line.delete();
      pointer_written.delete();
      copy_pointer.delete();
      in_flight.delete();
    endfunction

  endclass

endpackage
