package flu_model_pkg;

  typedef struct packed {
    logic [3:0][15:0] pin_mask;
    logic [5:0]       delay;
    logic [4:0]       row_shift;
    logic [3:0]       column_shift;
    logic [2:0]       row_bits;
  } settings_t;

  localparam int SWEEP_DUMP = 4;
  localparam int SWEEP_CLEAR = 5;
  localparam int SWEEP_DUMP_CLEAR = 6;

endpackage

module flu_model
  import flu_model_pkg::*;
#(
    parameter int RECORD_FIFO_DEPTH = 24,
    parameter int BUFFER_RECORDS = 256,
    parameter int DRAIN_PIPELINE = 4
) (
    input logic         clk_pat,
    input logic [3:0]   cmp_valid,
    input logic [255:0] cmp_data,
    input logic [29:0]  pg_addr,
    input logic         pg_start
);

  localparam int SITES = 4;
  localparam int TILES = 8;
  localparam int TILE_WORDS = 512;
  localparam int SWEEP_SOURCE = 4;
  localparam int HISTORY = 64;
  localparam int PIPE_SLOTS = 8;
  localparam int FIFO_SLOTS = 32;
  localparam int STAGE_ENTRIES = 2;

  localparam logic [63:0] DUMP_WORD_BITS = 64'h0000_00FF_FFFF_FF00;
  localparam logic [63:0] CYCLE_BITS = 64'h0000_0000_FFFF_FF00;

  typedef struct {
    logic [63:0] record;
    logic [63:0] care;
    logic [63:0] other;
    bit          has_other;
    int          tile;
    int          word;
    bit          learn;
    bit          cleared;
    bit          loose;
    int          epoch;
    longint      granted_at;
  } expected_t;

  typedef struct {
    int          site;
    logic [31:0] fail;
    logic [15:0] pins;
    int          tile;
    int          word;
    logic [63:0] record;
    bit          known;
    bit          loose;
  } vector_t;

  typedef struct {
    int          site;
    longint      entered;
    logic [63:0] record;
  } offer_t;

  // applied state of the pattern domain
  settings_t applied;
  bit        armed;
  bit        configured;
  bit        in_reset;
  int        reset_guard;
  longint    delay_settled_edge;

  // address history and cycle counter
  longint      edge_count;
  logic [29:0] history_address [HISTORY];
  bit          history_start [HISTORY];
  bit          history_valid [HISTORY];
  longint      history_edge [HISTORY];
  logic [31:0] count;
  bit          count_known;
  bit          count_loose;

  // bitmap
  logic [31:0] bitmap [TILES][TILE_WORDS];
  bit          word_known [TILES][TILE_WORDS];
  bit          word_maybe_zero [TILES][TILE_WORDS];

  // capture results
  logic [15:0] sticky [SITES];
  logic [15:0] drops_full [SITES];
  logic [15:0] drops_burst [SITES];
  logic [31:0] records_written;

  // record path
  bit          pipe_valid [PIPE_SLOTS][SITES];
  logic [63:0] pipe_record [PIPE_SLOTS][SITES];
  bit          pipe_loose [PIPE_SLOTS][SITES];
  logic [63:0] fifo_data [SITES][FIFO_SLOTS];
  bit          fifo_loose [SITES][FIFO_SLOTS];
  int          fifo_head [SITES];
  int          fifo_count [SITES];
  int          stage_count [SITES];
  int          fifo_peak [SITES];
  expected_t   dump_queue [$];
  int          last_granted;
  int          in_buffer;
  int          capacity;
  bit          drain_hold;
  int          drain_epoch;

  // sweep
  int          sweep_pending;
  int          sweep_active;
  int          zeroed_last;
  int          kept_first;

  // record stream, in buffer order
  expected_t   expected [$];
  expected_t   old_expected [$];
  bit          gap_allowed;
  bit          order_free;
  bit          site_gap [SITES];
  longint      drain_release_edge;
  int          old_taken;
  int          gap_discarded;
  int          loose_taken;

  // vectors whose merge waits for the bench to find where disarm cut them off
  bit          hold_merges;
  vector_t     held [$];

  // statistics
  longint      records_granted;
  longint      drops_seen;
  longint      first_drop_edge;
  logic [63:0] first_drop_record;
  bit          first_drop_burst;
  longint      site_first_drop_edge [SITES];
  bit          site_first_drop_burst [SITES];
  bit          log_offers;
  offer_t      offers [$];
  int          errors;

  function automatic void complain(string text);
    errors++;
    if (errors <= 20)
      $display("MODEL ERROR at %0.1f ns: %s", $realtime / 1ns, text);
  endfunction

  // capture: pin mask, fold, lane mask
  function automatic void capture(input logic [63:0] data, input logic [15:0] mask,
                                  output logic [31:0] fail, output logic [7:0] lanes, output logic [15:0] pins);
    logic [15:0] beat [4];
    for (int b = 0; b < 4; b++) begin
      beat[b] = data[16*b +: 16] & ~mask;
      lanes[2*b] = |beat[b][7:0];
      lanes[2*b+1] = |beat[b][15:8];
    end
    fail = {beat[2] | beat[3], beat[0] | beat[1]};
    pins = beat[0] | beat[1] | beat[2] | beat[3];
  endfunction

  function automatic logic [6:0] cell_index(input logic [16:0] row, input logic [9:0] column, input settings_t with_settings);
    logic [16:0] row_part;
    logic [9:0]  column_part;
    logic [6:0]  bits;
    int          row_bits;
    row_part = row >> with_settings.row_shift;
    column_part = column >> with_settings.column_shift;
    row_bits = int'(with_settings.row_bits);
    for (int i = 0; i < 7; i++) begin
      if (i < 7 - row_bits)
        bits[i] = column_part[i];
      else
        bits[i] = row_part[i - (7 - row_bits)];
    end
    return bits;
  endfunction

  function automatic int word_address(input logic [29:0] address, input settings_t with_settings);
    return int'({address[29:28], cell_index(address[26:10], address[9:0], with_settings)});
  endfunction

  function automatic int tile_of(input int site, input logic [29:0] address);
    return 2 * site + int'(address[27]);
  endfunction

  function automatic logic [63:0] dump_record(input int tile, input int word, input logic [31:0] value);
    logic [8:0] address;
    address = word[8:0];
    return {tile[2:1], address[8:7], tile[0], address[6:0], 12'b0, value, 8'b0};
  endfunction

  function automatic logic [63:0] fail_record(input int site, input logic [29:0] address, input logic [31:0] cycle,
                                              input logic [7:0] lanes);
    return {site[1:0], address, cycle[23:0], lanes};
  endfunction

  // power-up state
  initial begin
    edge_count = 0;
    reset_all();
    drain_epoch = 0;
    // records count as read once the drain side prefetches them, so with the drain stalled the buffer
    // takes its SRAM depth plus the drain pipeline
    capacity = BUFFER_RECORDS + DRAIN_PIPELINE;
    drain_hold = 0;
    gap_allowed = 0;
    order_free = 0;
    drain_release_edge = -1;
    for (int s = 0; s < SITES; s++)
      site_gap[s] = 0;
    errors = 0;
    records_granted = 0;
    drops_seen = 0;
    first_drop_edge = -1;
    first_drop_record = '0;
    first_drop_burst = 0;
    clear_drop_log();
    log_offers = 0;
    old_taken = 0;
    gap_discarded = 0;
    loose_taken = 0;
    for (int i = 0; i < HISTORY; i++) begin
      history_valid[i] = 0;
      history_edge[i] = -1;
      history_address[i] = '0;
      history_start[i] = 0;
    end
  end

  function automatic void reset_all();
    applied = '0;
    armed = 0;
    configured = 0;
    in_reset = 0;
    reset_guard = 0;
    delay_settled_edge = 0;
    count = '0;
    count_known = 0;
    count_loose = 0;
    for (int s = 0; s < SITES; s++) begin
      sticky[s] = '0;
      drops_full[s] = '0;
      drops_burst[s] = '0;
      fifo_head[s] = 0;
      fifo_count[s] = 0;
      stage_count[s] = 0;
      fifo_peak[s] = 0;
      for (int p = 0; p < PIPE_SLOTS; p++)
        pipe_valid[p][s] = 0;
    end
    records_written = '0;
    for (int t = 0; t < TILES; t++)
      for (int w = 0; w < TILE_WORDS; w++) begin
        bitmap[t][w] = '0;
        word_known[t][w] = 0;
        word_maybe_zero[t][w] = 0;
      end
    dump_queue.delete();
    // no source has been granted yet, so the next search starts at site 0
    last_granted = SWEEP_SOURCE;
    in_buffer = 0;
    sweep_pending = 0;
    sweep_active = 0;
    hold_merges = 0;
    held.delete();
  endfunction

  always @(posedge clk_pat)
    step();

  function automatic void step();
    int occupancy [SITES];
    int staged [SITES];
    int granted;
    int slot;
    bit space;
    logic [63:0] record;
    expected_t entry;

    if (!in_reset) begin
      // arbiter, stage moves and FIFO entry for the cycle that ends at this edge
      // fifo_count counts the site's records in the FIFO and its output stage, of which the oldest
      // stage_count are in the stage
      space = !drain_hold && in_buffer < capacity;
      for (int s = 0; s < SITES; s++) begin
        occupancy[s] = fifo_count[s];
        staged[s] = stage_count[s];
      end
      granted = -1;
      if (space) begin
        for (int k = 1; k <= 5; k++) begin
          int source;
          source = (last_granted + k) % 5;
          if (source < SITES ? staged[source] > 0 : (sweep_active != 0 && dump_queue.size() > 0)) begin
            granted = source;
            break;
          end
        end
      end

      slot = int'((edge_count + 1) % PIPE_SLOTS);
      for (int s = 0; s < SITES; s++) begin
        if (pipe_valid[slot][s]) begin
          pipe_valid[slot][s] = 0;
          if (log_offers)
            offers.push_back('{s, edge_count, pipe_record[slot][s]});
          if (occupancy[s] >= RECORD_FIFO_DEPTH) begin
            drops_seen++;
            if (first_drop_edge < 0) begin
              first_drop_edge = edge_count;
              first_drop_record = pipe_record[slot][s];
              first_drop_burst = space;
            end
            if (site_first_drop_edge[s] < 0) begin
              site_first_drop_edge[s] = edge_count;
              site_first_drop_burst[s] = space;
            end
            if (space) begin
              if (drops_burst[s] != 16'hFFFF)
                drops_burst[s]++;
            end
            else begin
              if (drops_full[s] != 16'hFFFF)
                drops_full[s]++;
            end
          end
          else begin
            fifo_data[s][(fifo_head[s] + fifo_count[s]) % FIFO_SLOTS] = pipe_record[slot][s];
            fifo_loose[s][(fifo_head[s] + fifo_count[s]) % FIFO_SLOTS] = pipe_loose[slot][s];
            fifo_count[s]++;
          end
        end
      end

      for (int s = 0; s < SITES; s++)
        if (occupancy[s] > staged[s] && staged[s] < STAGE_ENTRIES)
          stage_count[s]++;

      if (granted >= 0) begin
        if (granted < SITES) begin
          stage_count[granted]--;
          entry = fail_entry(fifo_data[granted][fifo_head[granted]]);
          entry.loose = fifo_loose[granted][fifo_head[granted]];
          fifo_head[granted] = (fifo_head[granted] + 1) % FIFO_SLOTS;
          fifo_count[granted]--;
        end
        else
          entry = dump_queue.pop_front();
        entry.epoch = drain_epoch;
        entry.granted_at = edge_count;
        expected.push_back(entry);
        in_buffer++;
        records_written++;
        records_granted++;
        last_granted = granted;
      end
      if (sweep_active != 0 && dump_queue.size() == 0)
        sweep_active = 0;

      for (int s = 0; s < SITES; s++)
        if (fifo_count[s] > fifo_peak[s])
          fifo_peak[s] = fifo_count[s];

      if (sweep_pending != 0 && !armed && record_path_idle())
        start_sweep();
    end

    sample_vector();
    edge_count++;
  endfunction

  function automatic expected_t fail_entry(input logic [63:0] record);
    expected_t entry;
    entry.record = record;
    entry.care = '1;
    entry.other = '0;
    entry.has_other = 0;
    entry.tile = -1;
    entry.word = -1;
    entry.learn = 0;
    entry.cleared = 0;
    entry.loose = 0;
    entry.epoch = drain_epoch;
    entry.granted_at = edge_count;
    return entry;
  endfunction

  function automatic void clear_drop_log();
    for (int s = 0; s < SITES; s++) begin
      site_first_drop_edge[s] = -1;
      site_first_drop_burst[s] = 0;
    end
    offers.delete();
  endfunction

  function automatic bit record_path_idle();
    for (int s = 0; s < SITES; s++) begin
      if (fifo_count[s] != 0)
        return 0;
      for (int p = 0; p < PIPE_SLOTS; p++)
        if (pipe_valid[p][s])
          return 0;
    end
    return 1;
  endfunction

  // alignment, capture and merge of the vector sampled at this edge
  function automatic void sample_vector();
    int          slot;
    int          aligned_slot;
    longint      aligned;
    bit          paired;
    logic [29:0] address;
    logic [31:0] fail;
    logic [7:0]  lanes;
    logic [15:0] pins;
    vector_t     vector;

    slot = int'(edge_count % HISTORY);
    history_address[slot] = pg_addr;
    history_start[slot] = pg_start;
    history_valid[slot] = !in_reset && reset_guard == 0;
    history_edge[slot] = edge_count;
    if (in_reset)
      return;
    if (reset_guard > 0)
      reset_guard--;

    aligned = edge_count - longint'(applied.delay);
    aligned_slot = int'(aligned % HISTORY);
    paired = aligned >= 0 && history_edge[aligned_slot] == aligned && history_valid[aligned_slot]
             && edge_count >= delay_settled_edge;
    address = history_address[aligned_slot];
    // With DELAY 0 a vector pairs with its own cycle's pg_start, so a low one keeps the count
    // known even in the cycles that the model leaves unpaired around a reset.
    if (paired && history_start[aligned_slot]) begin
      count = '0;
      count_known = 1;
      count_loose = 0;
    end
    else begin
      count++;
      if (!paired && (applied.delay != 0 || history_start[slot]))
        count_known = 0;
    end

    if (!armed)
      return;
    for (int s = 0; s < SITES; s++) begin
      if (!cmp_valid[s])
        continue;
      capture(cmp_data[64*s +: 64], applied.pin_mask[s], fail, lanes, pins);
      vector.site = s;
      vector.fail = fail;
      vector.pins = pins;
      vector.tile = tile_of(s, address);
      vector.word = word_address(address, applied);
      vector.record = fail_record(s, address, count, lanes);
      vector.known = count_known;
      vector.loose = count_loose;
      if (hold_merges) begin
        held.push_back(vector);
        continue;
      end
      if (!paired && fail != 0)
        complain($sformatf("site %0d vector at edge %0d merged with an undefined address pairing", s, edge_count));
      merge(vector, 0);
    end
  endfunction

  // merge one vector; a direct record skips the FIFO, as the bench asks for a cut-off window
  function automatic void merge(input vector_t vector, input bit direct);
    logic [31:0] fresh;
    expected_t   entry;
    int          slot;
    sticky[vector.site] |= vector.pins;
    if (vector.fail == 0)
      return;
    if (!word_known[vector.tile][vector.word] || word_maybe_zero[vector.tile][vector.word])
      complain($sformatf("site %0d merges into tile %0d word %0d, which holds no defined value", vector.site,
                         vector.tile, vector.word));
    fresh = vector.fail & ~bitmap[vector.tile][vector.word];
    bitmap[vector.tile][vector.word] |= vector.fail;
    if (fresh == 0)
      return;
    if (!vector.known)
      complain($sformatf("site %0d record at edge %0d has an undefined cycle count", vector.site, edge_count));
    if (direct) begin
      entry = fail_entry(vector.record);
      entry.loose = vector.loose;
      expected.push_back(entry);
      in_buffer++;
      records_written++;
      records_granted++;
      last_granted = vector.site;
    end
    else begin
      slot = int'(edge_count % PIPE_SLOTS);
      pipe_valid[slot][vector.site] = 1;
      pipe_record[slot][vector.site] = vector.record;
      pipe_loose[slot][vector.site] = vector.loose;
    end
  endfunction

  function automatic void start_sweep();
    expected_t entry;
    int kind;
    kind = sweep_pending;
    sweep_pending = 0;
    zeroed_last = -1;
    kept_first = TILES * TILE_WORDS;
    if (kind != SWEEP_CLEAR) begin
      for (int t = 0; t < TILES; t++)
        for (int w = 0; w < TILE_WORDS; w++) begin
          entry.record = dump_record(t, w, bitmap[t][w]);
          entry.care = word_known[t][w] ? '1 : ~DUMP_WORD_BITS;
          entry.has_other = word_known[t][w] && word_maybe_zero[t][w];
          entry.other = dump_record(t, w, '0);
          entry.tile = t;
          entry.word = w;
          entry.learn = kind == SWEEP_DUMP && (!word_known[t][w] || word_maybe_zero[t][w]);
          entry.cleared = kind == SWEEP_DUMP_CLEAR;
          entry.loose = 0;
          entry.epoch = drain_epoch;
          entry.granted_at = edge_count;
          dump_queue.push_back(entry);
        end
      sweep_active = kind;
    end
    if (kind != SWEEP_DUMP)
      for (int t = 0; t < TILES; t++)
        for (int w = 0; w < TILE_WORDS; w++) begin
          bitmap[t][w] = '0;
          word_known[t][w] = 1;
          word_maybe_zero[t][w] = 0;
        end
  endfunction

  function automatic bit fits(input expected_t entry, input logic [63:0] record);
    logic [23:0] offset;
    if (entry.loose) begin
      offset = record[31:8] - entry.record[31:8];
      return ((record ^ entry.record) & entry.care & ~CYCLE_BITS) == 0 && (offset == 0 || offset == 1 || offset == '1);
    end
    return ((record ^ entry.record) & entry.care) == 0 || (entry.has_other && record == entry.other);
  endfunction

  // a record taken at the drain port: "" when it is the next one of the stream
  function automatic string observe(input logic [63:0] record);
    expected_t entry;
    int        found;
    if (old_expected.size() > 0) begin
      if (fits(old_expected[0], record)) begin
        void'(old_expected.pop_front());
        old_taken++;
        return "";
      end
      old_expected.delete();
    end
    if (expected.size() == 0)
      return $sformatf("record %016h taken, none expected", record);
    if (order_free && record[7:0] != 0)
      return observe_site(record);
    if (!fits(expected[0], record)) begin
      found = -1;
      if (gap_allowed)
        for (int i = 1; i < expected.size(); i++)
          if (fits(expected[i], record)) begin
            found = i;
            break;
          end
      if (found < 0) begin
        entry = expected.pop_front();
        if (entry.epoch == drain_epoch && in_buffer > 0)
          in_buffer--;
        return $sformatf("record %016h taken, %016h expected (care %016h)", record, entry.record, entry.care);
      end
      gap_allowed = 0;
      for (int i = 0; i < found; i++) begin
        entry = expected.pop_front();
        gap_discarded++;
        if (entry.epoch == drain_epoch) begin
          in_buffer--;
          records_written--;
        end
      end
    end
    entry = expected.pop_front();
    if (entry.epoch == drain_epoch && in_buffer > 0)
      in_buffer--;
    if (entry.loose)
      loose_taken++;
    if (entry.tile >= 0)
      learn_word(entry, record[39:8]);
    return "";
  endfunction

  // After a drain reset the two sides leave reset a few cycles apart, so the round robin of the model can
  // differ from the design's until the record path is empty. Each site keeps its own order, and may lose
  // the records at the head of its queue that were granted into the buffer around the reset.
  function automatic bit near_reset(input expected_t entry);
    return entry.epoch != drain_epoch || entry.granted_at <= drain_release_edge + 8;
  endfunction

  function automatic void drop_entry(input int position);
    expected_t entry;
    entry = expected[position];
    expected.delete(position);
    gap_discarded++;
    if (entry.epoch == drain_epoch) begin
      in_buffer--;
      records_written--;
    end
  endfunction

  function automatic string observe_site(input logic [63:0] record);
    int site;
    int first;
    int found;
    site = int'(record[63:62]);
    first = -1;
    found = -1;
    for (int i = 0; i < expected.size(); i++)
      if (expected[i].tile < 0 && int'(expected[i].record[63:62]) == site) begin
        if (first < 0)
          first = i;
        if (fits(expected[i], record)) begin
          found = i;
          break;
        end
        if (!site_gap[site] || !near_reset(expected[i]))
          break;
      end
    if (found < 0)
      return $sformatf("site %0d record %016h taken, %016h expected", site, record,
                       first >= 0 ? expected[first].record : 64'b0);
    for (int i = found - 1; i >= first; i--)
      if (expected[i].tile < 0 && int'(expected[i].record[63:62]) == site)
        drop_entry(i);
    site_gap[site] = 0;
    found = -1;
    for (int i = 0; i < expected.size(); i++)
      if (fits(expected[i], record)) begin
        found = i;
        break;
      end
    if (expected[found].epoch == drain_epoch && in_buffer > 0)
      in_buffer--;
    if (expected[found].loose)
      loose_taken++;
    expected.delete(found);
    return "";
  endfunction

  function automatic void learn_word(input expected_t entry, input logic [31:0] value);
    int position;
    int t;
    int w;
    t = entry.tile;
    w = entry.word;
    position = t * TILE_WORDS + w;
    if (entry.cleared) begin
      bitmap[t][w] = '0;
      word_known[t][w] = 1;
      word_maybe_zero[t][w] = 0;
      return;
    end
    if (!entry.learn)
      return;
    if (word_maybe_zero[t][w] && bitmap[t][w] != 0) begin
      if (value == 0 && position > zeroed_last)
        zeroed_last = position;
      if (value != 0 && position < kept_first)
        kept_first = position;
      if (zeroed_last > kept_first)
        complain($sformatf("aborted dump-and-clear left word %0d cleared after word %0d kept", zeroed_last, kept_first));
    end
    bitmap[t][w] = value;
    word_known[t][w] = 1;
    word_maybe_zero[t][w] = 0;
  endfunction

  // commands as the pattern domain applies them; each returns 1 when the command is refused
  function automatic bit command_arm();
    if (!configured)
      return 1;
    armed = 1;
    return 0;
  endfunction

  function automatic bit command_disarm();
    armed = 0;
    return 0;
  endfunction

  function automatic bit command_apply(input settings_t settings);
    if (armed)
      return 1;
    if (settings.delay != applied.delay)
      delay_settled_edge = edge_count + 33;
    applied = settings;
    configured = 1;
    return 0;
  endfunction

  function automatic bit command_sweep(input int kind);
    if (armed)
      return 1;
    sweep_pending = kind;
    return 0;
  endfunction

  function automatic bit command_clear_sticky();
    for (int s = 0; s < SITES; s++) begin
      sticky[s] = '0;
      drops_full[s] = '0;
      drops_burst[s] = '0;
    end
    return 0;
  endfunction

  // a dump replayed from records that the bench held back: all of it enters the stream at once
  function automatic void sweep_at_once();
    expected_t entry;
    if (sweep_pending == 0 || !record_path_idle())
      complain("sweep_at_once without a pending sweep on an idle record path");
    start_sweep();
    while (dump_queue.size() > 0) begin
      entry = dump_queue.pop_front();
      entry.epoch = drain_epoch;
      entry.granted_at = edge_count;
      expected.push_back(entry);
      in_buffer++;
      records_written++;
      records_granted++;
      last_granted = SWEEP_SOURCE;
    end
    sweep_active = 0;
  endfunction

  function automatic bit sweeping();
    return sweep_pending != 0 || sweep_active != 0;
  endfunction

  // resets of the pattern and drain domains
  function automatic void pattern_reset(input bit asserted);
    if (asserted) begin
      reset_all();
      in_reset = 1;
      while (expected.size() > 0)
        old_expected.push_back(expected.pop_front());
      gap_allowed = 0;
    end
    else begin
      in_reset = 0;
      reset_guard = 3;
      // The block holds its count at 0 through the release edge, the second after the port rises,
      // so it reads 2 for the vector sampled at the next edge. The model counts from the port's
      // rise instead, and records allow one cycle either way until the next pg_start.
      count = 32'hFFFF_FFFE;
      count_known = 1;
      count_loose = 1;
    end
  endfunction

  function automatic void drain_reset(input bit asserted);
    if (asserted) begin
      drain_hold = 1;
      drain_epoch++;
      in_buffer = 0;
      records_written = '0;
      gap_allowed = expected.size() > 0 || !record_path_idle() || sweeping();
      if (gap_allowed && !sweeping()) begin
        order_free = 1;
        for (int s = 0; s < SITES; s++)
          site_gap[s] = 1;
      end
      if (sweeping())
        abort_sweep();
    end
    else begin
      drain_hold = 0;
      drain_release_edge = edge_count;
    end
  endfunction

  // A dump-and-clear that stops early leaves every word whose dump was not taken either cleared or intact.
  function automatic void abort_sweep();
    expected_t entry;
    for (int i = 0; i < expected.size(); i++)
      if (expected[i].cleared)
        mark_maybe_cleared(expected[i]);
    while (dump_queue.size() > 0) begin
      entry = dump_queue.pop_front();
      if (entry.cleared)
        mark_maybe_cleared(entry);
    end
    for (int i = 0; i < expected.size(); i++)
      if (expected[i].cleared)
        expected[i].learn = 0;
    sweep_pending = 0;
    sweep_active = 0;
  endfunction

  function automatic void mark_maybe_cleared(input expected_t entry);
    bitmap[entry.tile][entry.word] = entry.record[39:8];
    word_known[entry.tile][entry.word] = entry.care == '1;
    word_maybe_zero[entry.tile][entry.word] = entry.record[39:8] != 0;
  endfunction

  // records that a drain reset discarded with nothing taken after them
  function automatic void discard_gap();
    int site;
    if (order_free) begin
      for (int i = expected.size() - 1; i >= 0; i--) begin
        site = int'(expected[i].record[63:62]);
        if (expected[i].tile < 0 && site_gap[site] && near_reset(expected[i]))
          drop_entry(i);
      end
      return;
    end
    if (!gap_allowed)
      return;
    while (expected.size() > 0)
      drop_entry(0);
    gap_allowed = 0;
  endfunction

  // back to the exact stream once the record path is empty
  function automatic void exact_order();
    order_free = 0;
    gap_allowed = 0;
    for (int s = 0; s < SITES; s++)
      site_gap[s] = 0;
  endfunction

  // cut-off window at disarm
  function automatic void release_held(input int merged);
    for (int i = 0; i < held.size(); i++)
      if (i < merged)
        merge(held[i], 1);
    held.delete();
    hold_merges = 0;
  endfunction

  function automatic int held_records();
    return held.size();
  endfunction

  function automatic logic [31:0] drops_register(input int site);
    return {drops_burst[site], drops_full[site]};
  endfunction

  function automatic int expected_count();
    return expected.size();
  endfunction

  function automatic int dump_queue_count();
    return dump_queue.size();
  endfunction

  function automatic int fifo_total();
    return fifo_count[0] + fifo_count[1] + fifo_count[2] + fifo_count[3];
  endfunction

endmodule
