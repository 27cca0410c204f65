// ---------------------------------------------------------------
// rce_partition_tb.sv  Self-checking testbench of the rule partition
// ---------------------------------------------------------------
`timescale 1ns/1ps

module rce_partition_tb;

`include "rce_params.vh"

  // ---------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------
  logic                    core_clk;
  logic                    core_reset;
  logic                    evt_valid;
  logic [CONTEXT_BITS-1:0] evt_context;
  logic [7:0]              evt_fragment;
  logic [15:0]             evt_offset;
  logic [2:0]              cmd_op;
  logic                    cmd_batch_start;
  logic [SLOT_BITS-1:0]    cmd_slot;
  logic [CONTEXT_BITS-1:0] cmd_context;
  logic [5:0]              cmd_row;
  logic [1:0]              cmd_macro;
  logic [2:0]              cmd_word;
  logic [7:0]              cmd_entry;
  logic [31:0]             cmd_wdata;
  wire                     cfg_rvalid;
  wire  [31:0]             cfg_rdata;
  logic                    scan_en;
  logic [7:0]              scan_in;
  wire  [7:0]              scan_out;
  wire                     hit_valid;
  wire  [5:0]              hit_row;
  wire  [HIT_BITS-1:0]     hit_bits;
  wire                     hit_batch_start;

  rce_partition dut (
    .core_clk        (core_clk),
    .core_reset      (core_reset),
    .evt_valid       (evt_valid),
    .evt_context     (evt_context),
    .evt_fragment    (evt_fragment),
    .evt_offset      (evt_offset),
    .cmd_op          (cmd_op),
    .cmd_batch_start (cmd_batch_start),
    .cmd_slot        (cmd_slot),
    .cmd_context     (cmd_context),
    .cmd_row         (cmd_row),
    .cmd_macro       (cmd_macro),
    .cmd_word        (cmd_word),
    .cmd_entry       (cmd_entry),
    .cmd_wdata       (cmd_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .hit_valid       (hit_valid),
    .hit_row         (hit_row),
    .hit_bits        (hit_bits),
    .hit_batch_start (hit_batch_start)
  );

  // ---------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------
  localparam int LATENCY     = 4;
  localparam int RING        = 64;
  localparam int CYCLE_LIMIT = 200000;
  localparam int BATCH_LOG   = 16;
  localparam int MASK_WORDS  = MASK_MACROS * MASK_ROWS * 8;

  // fragments of the directed runs (A, B, E and F share bank 0)
  localparam int FRAGMENT_A = 5;
  localparam int FRAGMENT_B = 9;
  localparam int FRAGMENT_E = 33;
  localparam int FRAGMENT_F = 40;
  localparam int FRAGMENT_C = 70;
  localparam int FRAGMENT_D = 200;

  // every offset below 16 hits, 16 and above miss
  localparam logic [31:0] ENTRY_ALL = 32'h8000_FFFF;

  // ---------------------------------------------------------------
  // Beats
  // ---------------------------------------------------------------
  // unmodelled: driven, but neither the model nor the monitor is told
  // capture: a read whose data the run judges itself
  typedef struct packed {
    logic                    reset;
    logic                    unmodelled;
    logic                    capture;
    logic                    event_valid;
    logic [CONTEXT_BITS-1:0] event_context;
    logic [7:0]              event_fragment;
    logic [15:0]             event_offset;
    logic [2:0]              op;
    logic                    batch_start;
    logic [SLOT_BITS-1:0]    slot;
    logic [CONTEXT_BITS-1:0] load_context;
    logic [5:0]              row;
    logic [1:0]              macro;
    logic [2:0]              word;
    logic [7:0]              entry;
    logic [31:0]             data;
  } beat_t;

  beat_t beats [$];
  int    pushed;
  int    last_access;

  // ---------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------
  int          cycle;
  int          error_count;
  int          check_count;
  string       test_name;
  int          seed;
  logic [31:0] random_state;
  real         period_ns;
  real         phase_ns [4];
  real         edge_time [5];
  event        tick;
  logic        checking;
  logic        reset_before;

  // ---------------------------------------------------------------
  // Reference model, in beat order
  // ---------------------------------------------------------------
  logic [255:0]              mask_model     [MASK_MACROS][MASK_ROWS];
  logic [31:0]               fragment_model [256];
  logic [255:0]              vector_model   [CONTEXTS];
  logic [255:0]              slot_model     [BATCH_CONTEXTS];
  logic [BATCH_CONTEXTS-1:0] slot_valid_model;

  // expected outputs by cycle
  logic                expect_hit       [RING];
  logic [5:0]          expect_row       [RING];
  logic [HIT_BITS-1:0] expect_bits      [RING];
  logic                expect_start     [RING];
  logic                expect_cfg       [RING];
  logic                expect_capture   [RING];
  logic [31:0]         expect_data      [RING];
  logic                expect_either    [RING];
  logic                expect_row_free  [RING];

  // what the pins gave
  logic [HIT_BITS-1:0] seen_hits  [BATCH_LOG][MASK_ROWS];
  int                  seen_words [BATCH_LOG];
  int                  batch_seen;
  int                  matched_bits;
  logic [31:0]         captured_data;
  int                  captured_count;

  // ---------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------
  function automatic void fail(string text);
    error_count++;
    if (error_count <= 30)
      $display("ERROR cycle %0d: %s", cycle, text);
  endfunction

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int pick(int count);
    return int'(next_random() % 32'(count));
  endfunction

  function automatic logic [255:0] fragment_bit(int fragment);
    return 256'd1 << fragment;
  endfunction

  function automatic logic window_hits(logic [31:0] entry, logic [15:0] offset);
    logic [15:0] index;
    index = offset >> entry[19:16];
    return entry[31] && index < 16 && entry[index[3:0]];
  endfunction

  function automatic logic [HIT_BITS-1:0] model_hits(int row);
    logic [HIT_BITS-1:0] bits;
    logic [255:0]        mask;
    bits = '0;
    for (int m = 0; m < MASK_MACROS; m++) begin
      mask = mask_model[m][row];
      for (int s = 0; s < BATCH_CONTEXTS; s++) begin
        if (mask != 0 && slot_valid_model[s] && (mask & ~slot_model[s]) == 0)
          bits[m * BATCH_CONTEXTS + s] = 1'b1;
      end
    end
    return bits;
  endfunction

  // ---------------------------------------------------------------
  // Beat builders
  // ---------------------------------------------------------------
  function automatic beat_t idle_beat();
    beat_t b;
    b = '0;
    return b;
  endfunction

  function automatic beat_t add_event(beat_t b, int context_id, int fragment, int offset);
    b.event_valid    = 1'b1;
    b.event_context  = CONTEXT_BITS'(context_id);
    b.event_fragment = 8'(fragment);
    b.event_offset   = 16'(offset);
    return b;
  endfunction

  function automatic beat_t event_beat(int context_id, int fragment, int offset);
    return add_event(idle_beat(), context_id, fragment, offset);
  endfunction

  function automatic beat_t load_beat(int slot, int context_id, logic batch_start);
    beat_t b;
    b              = idle_beat();
    b.op           = OP_LOAD;
    b.slot         = SLOT_BITS'(slot);
    b.load_context = CONTEXT_BITS'(context_id);
    b.batch_start  = batch_start;
    return b;
  endfunction

  function automatic beat_t step_beat(int row);
    beat_t b;
    b     = idle_beat();
    b.op  = OP_STEP;
    b.row = 6'(row);
    return b;
  endfunction

  function automatic beat_t mask_beat(logic write, int row, int macro, int word, logic [31:0] data);
    beat_t b;
    b       = idle_beat();
    b.op    = write ? OP_MASK_WRITE : OP_MASK_READ;
    b.row   = 6'(row);
    b.macro = 2'(macro);
    b.word  = 3'(word);
    b.data  = data;
    return b;
  endfunction

  function automatic beat_t fragment_beat(logic write, int entry, logic [31:0] data);
    beat_t b;
    b       = idle_beat();
    b.op    = write ? OP_FRAGMENT_WRITE : OP_FRAGMENT_READ;
    b.entry = 8'(entry);
    b.data  = data;
    return b;
  endfunction

  function automatic beat_t reset_beat();
    beat_t b;
    b       = idle_beat();
    b.reset = 1'b1;
    return b;
  endfunction

  function automatic int hit_offset();
    return pick(16);
  endfunction

  // ---------------------------------------------------------------
  // Beat queue
  // ---------------------------------------------------------------
  function automatic void push(beat_t b);
    beats.push_back(b);
    pushed++;
  endfunction

  // Only one access is in the partition at a time, so the next beat with
  // an access waits for the completion. The first idle beat after a mask
  // write is its write-back beat.
  function automatic void push_access(beat_t b);
    push_access_beat(b);
    repeat (LATENCY) push(idle_beat());
  endfunction

  function automatic void push_access_beat(beat_t b);
    push(b);
    last_access = pushed;
  endfunction

  function automatic logic access_allowed();
    return pushed - last_access >= LATENCY;
  endfunction

  function automatic void push_steps(int first, int last);
    for (int k = first; k <= last; k++)
      push(step_beat(k));
  endfunction

  function automatic void push_reset(int length);
    repeat (length) push(reset_beat());
  endfunction

  function automatic void set_rule(int row, int macro, logic [255:0] mask);
    for (int w = 0; w < 8; w++)
      push_access(mask_beat(1'b1, row, macro, w, mask[32 * w +: 32]));
  endfunction

  task automatic flush();
    while (beats.size() != 0)
      @(tick);
    repeat (LATENCY + 2) @(tick);
  endtask

  // ---------------------------------------------------------------
  // Drive phase: pins and model
  // ---------------------------------------------------------------
  // Fields that a beat does not use carry random values, as the link
  // from the top may leave anything on them.
  function automatic void drive_phase();
    beat_t b;
    logic  dropped;

    b = idle_beat();
    if (beats.size() != 0)
      b = beats.pop_front();

    core_reset      = b.reset;
    evt_valid       = b.event_valid;
    evt_context     = CONTEXT_BITS'(next_random());
    evt_fragment    = 8'(next_random());
    evt_offset      = 16'(next_random());
    cmd_op          = b.op;
    cmd_batch_start = next_random() % 2 == 0;
    cmd_slot        = SLOT_BITS'(next_random());
    cmd_context     = CONTEXT_BITS'(next_random());
    cmd_row         = 6'(next_random());
    cmd_macro       = 2'(next_random());
    cmd_word        = 3'(next_random());
    cmd_entry       = 8'(next_random());
    cmd_wdata       = next_random();

    if (b.event_valid) begin
      evt_context  = b.event_context;
      evt_fragment = b.event_fragment;
      evt_offset   = b.event_offset;
    end
    case (b.op)
      OP_LOAD: begin
        cmd_batch_start = b.batch_start;
        cmd_slot        = b.slot;
        cmd_context     = b.load_context;
      end
      OP_STEP: begin
        cmd_row = b.row;
      end
      OP_MASK_READ, OP_MASK_WRITE: begin
        cmd_row   = b.row;
        cmd_macro = b.macro;
        cmd_word  = b.word;
        if (b.op == OP_MASK_WRITE)
          cmd_wdata = b.data;
      end
      OP_FRAGMENT_READ, OP_FRAGMENT_WRITE: begin
        cmd_entry = b.entry;
        if (b.op == OP_FRAGMENT_WRITE)
          cmd_wdata = b.data;
      end
      default: ;
    endcase

    // The beat in the first cycle after a reset is dropped.
    dropped = reset_before && !b.reset;
    if (b.reset)
      model_reset(!reset_before);
    else if (!dropped && !b.unmodelled)
      model_beat(b);
    reset_before = b.reset;
  endfunction

  function automatic void model_reset(logic first);
    int slot;

    // Beats already in the pipeline may still come out in the first two
    // cycles, and nothing after. The flops of hit_row and hit_bits have no
    // reset and still hold a step that was in flight in the cycle in which
    // hit_valid is first cleared, so that cycle is not checked for them.
    if (first) begin
      for (int d = 0; d < 2; d++)
        expect_either[(cycle + d) % RING] = 1'b1;
      for (int d = 2; d <= LATENCY + 1; d++) begin
        slot                  = (cycle + d) % RING;
        expect_hit[slot]      = 1'b0;
        expect_row[slot]      = '0;
        expect_bits[slot]     = '0;
        expect_start[slot]    = 1'b0;
        expect_cfg[slot]      = 1'b0;
        expect_capture[slot]  = 1'b0;
        expect_data[slot]     = '0;
      end
      expect_row_free[(cycle + 2) % RING] = 1'b1;
    end
    for (int c = 0; c < CONTEXTS; c++)
      vector_model[c] = '0;
    slot_valid_model = '0;
  endfunction

  function automatic void model_beat(beat_t b);
    int due;
    int c;

    due = (cycle + LATENCY) % RING;

    // the event is ordered before the load of its beat
    if (b.event_valid && window_hits(fragment_model[b.event_fragment], b.event_offset))
      vector_model[b.event_context][b.event_fragment] = 1'b1;

    case (b.op)
      OP_LOAD: begin
        c = int'(b.load_context);
        if (b.batch_start)
          slot_valid_model = '0;
        if (int'(b.slot) < BATCH_CONTEXTS) begin
          slot_model[b.slot]       = vector_model[c];
          slot_valid_model[b.slot] = 1'b1;
        end
        vector_model[c]   = '0;
        expect_start[due] = b.batch_start;
      end
      OP_STEP: begin
        expect_hit[due]  = 1'b1;
        expect_row[due]  = b.row;
        expect_bits[due] = model_hits(int'(b.row));
      end
      OP_MASK_READ: begin
        expect_cfg[due]     = 1'b1;
        expect_capture[due] = b.capture;
        expect_data[due]    = mask_model[b.macro][b.row][32 * b.word +: 32];
      end
      OP_MASK_WRITE: begin
        mask_model[b.macro][b.row][32 * b.word +: 32] = b.data;
        expect_cfg[due]  = 1'b1;
        expect_data[due] = '0;
      end
      OP_FRAGMENT_READ: begin
        expect_cfg[due]     = 1'b1;
        expect_capture[due] = b.capture;
        expect_data[due]    = fragment_model[b.entry];
      end
      OP_FRAGMENT_WRITE: begin
        fragment_model[b.entry] = b.data;
        expect_cfg[due]         = 1'b1;
        expect_data[due]        = '0;
      end
      default: ;
    endcase
  endfunction

  // ---------------------------------------------------------------
  // Sample phase: output checks
  // ---------------------------------------------------------------
  function automatic void sample_phase();
    int   slot;
    logic quiet;

    if (cycle >= CYCLE_LIMIT) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle));
      finish_bench();
    end
    if (!checking)
      return;

    slot  = cycle % RING;
    quiet = !hit_valid && !hit_batch_start && !cfg_rvalid && hit_row == 0 && hit_bits == 0;

    if (expect_either[slot] && quiet) begin
      // an in-flight beat that the reset cut off
    end else begin
      if (hit_valid !== expect_hit[slot])
        fail($sformatf("hit_valid %b, expected %b", hit_valid, expect_hit[slot]));
      else if (hit_valid && (hit_row !== expect_row[slot] || hit_bits !== expect_bits[slot]))
        fail($sformatf("hit word row %0d bits %h, expected row %0d bits %h", hit_row, hit_bits,
                       expect_row[slot], expect_bits[slot]));
      if (!hit_valid && !expect_row_free[slot] && (hit_row !== 6'd0 || hit_bits !== '0))
        fail($sformatf("hit_row %0d or hit_bits %h not zero while hit_valid is low", hit_row, hit_bits));
      if (hit_batch_start !== expect_start[slot])
        fail($sformatf("hit_batch_start %b, expected %b", hit_batch_start, expect_start[slot]));
      if (cfg_rvalid !== expect_cfg[slot])
        fail($sformatf("cfg_rvalid %b, expected %b", cfg_rvalid, expect_cfg[slot]));
      else if (cfg_rvalid && expect_capture[slot]) begin
        captured_data = cfg_rdata;
        captured_count++;
      end else if (cfg_rvalid && cfg_rdata !== expect_data[slot])
        fail($sformatf("cfg_rdata %h, expected %h", cfg_rdata, expect_data[slot]));
    end
    if (scan_out !== 8'd0)
      fail($sformatf("scan_out %h, tied low in the RTL", scan_out));

    // record the hit words of each batch
    if (hit_batch_start) begin
      batch_seen++;
      seen_words[batch_seen % BATCH_LOG] = 0;
      for (int k = 0; k < MASK_ROWS; k++)
        seen_hits[batch_seen % BATCH_LOG][k] = '0;
    end
    if (hit_valid && batch_seen >= 0) begin
      seen_hits[batch_seen % BATCH_LOG][hit_row] = hit_bits;
      seen_words[batch_seen % BATCH_LOG]++;
      matched_bits += $countones(hit_bits);
    end

    expect_hit[slot]      = 1'b0;
    expect_row[slot]      = '0;
    expect_bits[slot]     = '0;
    expect_start[slot]    = 1'b0;
    expect_cfg[slot]      = 1'b0;
    expect_capture[slot]  = 1'b0;
    expect_data[slot]     = '0;
    expect_either[slot]   = 1'b0;
    expect_row_free[slot] = 1'b0;
  endfunction

  // ---------------------------------------------------------------
  // Directed checks on recorded hit words
  // ---------------------------------------------------------------
  function automatic void check_match(int batch, int row, int macro, int slot, logic want, string label);
    logic got;
    got = seen_hits[batch % BATCH_LOG][row][macro * BATCH_CONTEXTS + slot];
    check_count++;
    if (got !== want)
      fail($sformatf("%s: local rule %0d, slot %0d: %s, expected %s", label, 4 * row + macro, slot,
                     got ? "match" : "no match", want ? "match" : "no match"));
    else
      $display("pass  %-46s rule %0d, slot %0d: %s", label, 4 * row + macro, slot, got ? "match" : "no match");
  endfunction

  function automatic void check_words(int batch, string label);
    check_count++;
    if (seen_words[batch % BATCH_LOG] != MASK_ROWS)
      fail($sformatf("%s: %0d hit words in batch %0d, expected %0d", label, seen_words[batch % BATCH_LOG],
                     batch, MASK_ROWS));
  endfunction

  // ---------------------------------------------------------------
  // Clock
  // ---------------------------------------------------------------
  // Each cycle has four phases: rising edge, drive (T/4), falling edge
  // (T/2), sample (3T/4).
  task automatic clock_loop();
    forever begin
      cycle++;
      core_clk = 1'b1;
      #(phase_ns[0]);
      drive_phase();
      -> tick;
      #(phase_ns[1]);
      core_clk = 1'b0;
      #(phase_ns[2]);
      sample_phase();
      #(phase_ns[3]);
    end
  endtask

  // ---------------------------------------------------------------
  // Set-up
  // ---------------------------------------------------------------
  // The memories have no reset, so every mask word and fragment entry is
  // written before the first batch.
  task automatic power_on();
    push_reset(8);
    for (int f = 0; f < 256; f++)
      push_access(fragment_beat(1'b1, f, ENTRY_ALL));
    for (int i = 0; i < MASK_WORDS; i++)
      push_access(mask_beat(1'b1, (i / 8) % MASK_ROWS, i / (8 * MASK_ROWS), i % 8, 32'd0));
    while (cycle < 6)
      @(tick);
    checking = 1'b1;
    flush();
  endtask

  function automatic void directed_rules();
    set_rule(0,  0, fragment_bit(FRAGMENT_A));
    set_rule(0,  1, fragment_bit(FRAGMENT_B));
    set_rule(0,  2, fragment_bit(FRAGMENT_A) | fragment_bit(FRAGMENT_B));
    set_rule(0,  3, fragment_bit(FRAGMENT_E));
    set_rule(1,  0, fragment_bit(FRAGMENT_C));
    set_rule(1,  1, fragment_bit(FRAGMENT_D));
    set_rule(1,  2, fragment_bit(FRAGMENT_A) | fragment_bit(FRAGMENT_C) | fragment_bit(FRAGMENT_D));
    set_rule(1,  3, fragment_bit(FRAGMENT_F));
    set_rule(63, 0, fragment_bit(FRAGMENT_A));
  endfunction

  // ---------------------------------------------------------------
  // Run: vector hazards H1 to H8
  // ---------------------------------------------------------------
  task automatic run_vector_hazards();
    int b;

    directed_rules();
    flush();

    // H1, H2 and H3 in one batch
    push(event_beat(12, FRAGMENT_B, hit_offset()));
    push(add_event(load_beat(0, 10, 1'b1), 10, FRAGMENT_A, hit_offset()));
    push(add_event(load_beat(1, 12, 1'b0), 11, FRAGMENT_A, hit_offset()));
    push(load_beat(2, 11, 1'b0));
    push_steps(0, 63);
    flush();
    b = batch_seen;
    check_words(b, "H1 to H3 batch");
    check_match(b, 0, 0, 0, 1'b1, "H1 event and load in one beat");
    check_match(b, 0, 0, 2, 1'b1, "H2 event in the beat before the load");
    check_match(b, 0, 1, 1, 1'b1, "H3 event two beats before the load");
    check_match(b, 0, 0, 1, 1'b0, "H3 no bit of another context");
    check_match(b, 0, 2, 0, 1'b0, "H1 only the one bit");

    // H8: the same context loaded in consecutive beats. The top never
    // issues this, but the partition defines the result.
    push(event_beat(25, FRAGMENT_A, hit_offset()));
    push(idle_beat());
    push(load_beat(0, 25, 1'b1));
    push(load_beat(1, 25, 1'b0));
    push(add_event(load_beat(2, 26, 1'b0), 26, FRAGMENT_A, hit_offset()));
    push(load_beat(3, 26, 1'b0));
    push_steps(0, 63);
    flush();
    b = batch_seen;
    check_words(b, "H8 batch");
    check_match(b, 0, 0, 0, 1'b1, "H8 first load holds the vector");
    check_match(b, 0, 0, 1, 1'b0, "H8 second load reads empty");
    check_match(b, 0, 0, 2, 1'b1, "H8 first load with its own event");
    check_match(b, 0, 0, 3, 1'b0, "H8 second load gets no forwarded bit");

    // stale rows for H4 to H7, and H5 itself
    push(event_beat(20, FRAGMENT_A, hit_offset()));
    push(event_beat(21, FRAGMENT_A, hit_offset()));
    push(event_beat(22, FRAGMENT_A, hit_offset()));
    push(event_beat(23, FRAGMENT_E, hit_offset()));
    push(event_beat(24, FRAGMENT_E, hit_offset()));
    push(idle_beat());
    push(load_beat(0, 20, 1'b1));
    push(load_beat(1, 21, 1'b0));
    push(load_beat(2, 22, 1'b0));
    push(add_event(load_beat(3, 23, 1'b0), 22, FRAGMENT_B, hit_offset()));
    push(load_beat(4, 24, 1'b0));
    push_steps(0, 63);
    flush();
    b = batch_seen;
    check_words(b, "H4 to H7 set-up batch");
    check_match(b, 0, 0, 2, 1'b1, "H5 load before the event");
    check_match(b, 0, 1, 2, 1'b0, "H5 event after the load is not in it");
    check_match(b, 0, 3, 3, 1'b1, "H6 set-up");
    check_match(b, 0, 3, 4, 1'b1, "H7 set-up");

    // H6: two events to one bank while its flag is clear; H7: a miss
    push(event_beat(23, FRAGMENT_A, hit_offset()));
    push(event_beat(23, FRAGMENT_B, hit_offset()));
    push(event_beat(24, FRAGMENT_E, 16 + pick(1000)));
    push(idle_beat());
    push(add_event(load_beat(0, 20, 1'b1), 20, FRAGMENT_B, hit_offset()));
    push(add_event(load_beat(1, 22, 1'b0), 21, FRAGMENT_B, hit_offset()));
    push(load_beat(2, 21, 1'b0));
    push(load_beat(3, 23, 1'b0));
    push(load_beat(4, 24, 1'b0));
    push_steps(0, 63);
    flush();
    b = batch_seen;
    check_words(b, "H4 to H7 batch");
    check_match(b, 0, 1, 0, 1'b1, "H4 by H1 keeps the forwarded bit");
    check_match(b, 0, 0, 0, 1'b0, "H4 by H1 masks the stale row");
    check_match(b, 0, 1, 2, 1'b1, "H4 by H2 keeps the forwarded bit");
    check_match(b, 0, 0, 2, 1'b0, "H4 by H2 masks the stale row");
    check_match(b, 0, 1, 1, 1'b1, "H5 event after the load is kept");
    check_match(b, 0, 0, 1, 1'b0, "H5 whole row written");
    check_match(b, 0, 2, 3, 1'b1, "H6 both events kept");
    check_match(b, 0, 3, 3, 1'b0, "H6 stale bit gone");
    check_match(b, 0, 3, 4, 1'b0, "H7 miss leaves the flag clear");
  endtask

  // ---------------------------------------------------------------
  // Run: configuration hazards H9 to H12
  // ---------------------------------------------------------------
  task automatic run_config_hazards();
    int b;
    int x;

    directed_rules();
    push_access(fragment_beat(1'b1, FRAGMENT_F, 32'h0000_FFFF));
    flush();

    // H9: events on either side of fragment writes, then a read
    push(event_beat(30, FRAGMENT_F, hit_offset()));
    push_access_beat(fragment_beat(1'b1, FRAGMENT_F, ENTRY_ALL | 32'h0A50_0000));
    push(event_beat(31, FRAGMENT_F, hit_offset()));
    repeat (LATENCY - 1) push(idle_beat());
    push_access(fragment_beat(1'b0, FRAGMENT_F, 32'd0));
    push_access_beat(fragment_beat(1'b1, FRAGMENT_F, 32'h0000_FFFF));
    push(event_beat(32, FRAGMENT_F, hit_offset()));
    repeat (LATENCY - 1) push(idle_beat());
    push_access(fragment_beat(1'b0, FRAGMENT_F, 32'd0));

    // H10, H12 and a late mask write, in a full batch
    push(event_beat(33, FRAGMENT_A, hit_offset()));
    push(event_beat(34, FRAGMENT_B, hit_offset()));
    push(event_beat(35, FRAGMENT_C, hit_offset()));
    push(event_beat(36, FRAGMENT_D, hit_offset()));
    push(event_beat(37, FRAGMENT_E, hit_offset()));
    push(event_beat(38, FRAGMENT_A, hit_offset()));
    push(event_beat(38, FRAGMENT_C, hit_offset()));
    push(event_beat(38, FRAGMENT_D, hit_offset()));
    push(event_beat(42, FRAGMENT_B, hit_offset()));
    push(load_beat(0, 30, 1'b1));
    push(load_beat(1, 31, 1'b0));
    push(load_beat(2, 32, 1'b0));
    push(load_beat(3, 33, 1'b0));
    push(load_beat(4, 34, 1'b0));
    push(load_beat(5, 38, 1'b0));
    push_steps(0, 2);
    push(mask_beat(1'b1, 3, 0, 0, 32'(fragment_bit(FRAGMENT_A))));
    push(idle_beat());
    push_steps(3, 6);
    push(mask_beat(1'b0, 0, 1, 0, 32'd0));
    push_steps(7, 10);
    push(mask_beat(1'b1, 2, 2, 0, 32'(fragment_bit(FRAGMENT_B))));
    push(idle_beat());
    push_steps(11, 63);

    // H11: the next batch's loads follow step 63
    push(load_beat(0, 41, 1'b1));
    push(load_beat(1, 42, 1'b0));
    push(load_beat(2, 33, 1'b0));
    push_steps(0, 63);
    flush();
    b = batch_seen - 1;
    check_words(b, "H9 to H12 batch");
    check_match(b, 1, 3, 0, 1'b0, "H9 event before the write uses the old entry");
    check_match(b, 1, 3, 1, 1'b1, "H9 event after the write uses the new entry");
    check_match(b, 1, 3, 2, 1'b0, "H9 event after the second write");
    check_match(b, 3, 0, 3, 1'b1, "H10 step after the write-back");
    check_match(b, 2, 2, 4, 1'b0, "H10 row behind the steps waits a batch");
    check_match(b, 1, 2, 5, 1'b1, "three fragments over three banks");
    check_match(b, 63, 0, 3, 1'b1, "H11 step 63 compares the old slots");
    check_match(b + 1, 63, 0, 2, 1'b0, "H11 next batch sees its own slots");
    check_match(b + 1, 2, 2, 1, 1'b1, "H10 late row reaches the next batch");
    check_words(b + 1, "H11 batch");

    // a load with a slot index of B or more fills no slot
    push(event_beat(43, FRAGMENT_A, hit_offset()));
    push(event_beat(44, FRAGMENT_A, hit_offset()));
    push(idle_beat());
    push(load_beat(0, 43, 1'b1));
    push(load_beat(BATCH_CONTEXTS, 44, 1'b0));
    push_steps(0, 63);
    flush();
    b = batch_seen;
    check_match(b, 0, 0, 0, 1'b1, "slot index below B");
    for (x = 1; x < BATCH_CONTEXTS; x++)
      check_match(b, 0, 0, x, 1'b0, "slot index of B fills no slot");
  endtask

  // ---------------------------------------------------------------
  // Run: core reset
  // ---------------------------------------------------------------
  task automatic run_reset_core();
    int          b;
    logic [31:0] old_word;
    logic [31:0] new_word;
    beat_t       cut;
    beat_t       read;

    directed_rules();
    push_access(mask_beat(1'b1, 5, 2, 1, 32'h1234_5678));
    push_access(fragment_beat(1'b1, 50, 32'h8123_00F0));
    flush();

    // reset in mid-traffic: steps, events and a mask write in flight
    old_word = 32'h1234_5678;
    new_word = 32'hCAFE_F00D;
    push(event_beat(40, FRAGMENT_A, hit_offset()));
    push(event_beat(41, FRAGMENT_B, hit_offset()));
    push(event_beat(43, FRAGMENT_A, hit_offset()));
    push(load_beat(0, 40, 1'b1));
    push(load_beat(1, 41, 1'b0));
    push_steps(0, 8);
    push(add_event(step_beat(9), 44, FRAGMENT_A, hit_offset()));
    cut            = mask_beat(1'b1, 5, 2, 1, new_word);
    cut.unmodelled = 1'b1;
    push(cut);
    push_reset(10);

    // the beat in the first cycle after the reset is dropped
    push(fragment_beat(1'b1, 50, 32'hFFFF_FFFF));
    push_access(fragment_beat(1'b0, 50, 32'd0));
    flush();
    b = batch_seen;
    check_match(b, 0, 0, 0, 1'b1, "before the reset");

    // a write cut off by the reset takes effect whole or not at all
    read         = mask_beat(1'b0, 5, 2, 1, 32'd0);
    read.capture = 1'b1;
    push_access(read);
    flush();
    check_count++;
    if (captured_count != 1 || (captured_data != old_word && captured_data != new_word))
      fail($sformatf("mask word cut off by the reset reads %h, expected %h or %h", captured_data, old_word, new_word));
    else
      $display("pass  %-46s %h", "mask write cut off by the reset", captured_data);
    mask_model[2][5][63:32] = captured_data;

    // tables are kept: every mask word and fragment entry read back
    for (int i = 0; i < MASK_WORDS; i++)
      push_access(mask_beat(1'b0, (i / 8) % MASK_ROWS, i / (8 * MASK_ROWS), i % 8, 32'd0));
    for (int f = 0; f < 256; f++)
      push_access(fragment_beat(1'b0, f, 32'd0));
    flush();

    // slot-valid flags cleared: steps with no load give no match
    push_steps(0, 63);
    flush();
    check_count++;
    if (seen_hits[batch_seen % BATCH_LOG][0] != '0)
      fail("a slot still valid after the reset");

    // vectors cleared: an event before the reset is gone
    push(event_beat(45, FRAGMENT_A, hit_offset()));
    push(idle_beat());
    push(load_beat(0, 43, 1'b1));
    push(load_beat(1, 45, 1'b0));
    push(load_beat(2, 44, 1'b0));
    push_steps(0, 63);
    flush();
    b = batch_seen;
    check_words(b, "batch after the reset");
    check_match(b, 0, 0, 0, 1'b0, "event before the reset is lost");
    check_match(b, 0, 0, 1, 1'b1, "event after the reset");
    check_match(b, 0, 0, 2, 1'b0, "event cut off by the reset is lost");

    // reset alone, then a step with an event in the first cycle after it
    push_reset(4);
    push(add_event(step_beat(0), 46, FRAGMENT_A, hit_offset()));
    push(load_beat(0, 46, 1'b1));
    push_steps(0, 63);
    flush();
    b = batch_seen;
    check_words(b, "batch after the second reset");
    check_match(b, 0, 0, 0, 1'b0, "beat in the first cycle after a reset dropped");
  endtask

  // ---------------------------------------------------------------
  // Run: random traffic against the model
  // ---------------------------------------------------------------
  int traffic_fragments [24];

  task automatic run_traffic();
    int           contexts [$];
    int           count;
    int           context_id;
    int           row;
    int           macro;
    logic [255:0] mask;
    logic [31:0]  entry;
    logic         first;
    logic         taken;

    // working set of fragments with random windows
    for (int i = 0; i < 24; i++) begin
      traffic_fragments[i] = (i % 4) * 64 + pick(64);
      entry                = next_random();
      entry[31]            = pick(8) != 0;
      entry[19:16]         = 4'(pick(3));
      push_access(fragment_beat(1'b1, traffic_fragments[i], entry));
    end

    // rules of one to three fragments from the set
    for (int i = 0; i < 96; i++) begin
      row   = pick(MASK_ROWS);
      macro = pick(MASK_MACROS);
      mask  = '0;
      count = 1 + pick(3);
      for (int j = 0; j < count; j++)
        mask |= fragment_bit(traffic_fragments[pick(24)]);
      set_rule(row, macro, mask);
    end
    flush();

    first = 1'b1;
    for (int batch = 0; batch < 16; batch++) begin
      // gap before the loads, none for back-to-back batches
      if (first || pick(3) != 0) begin
        repeat (pick(6)) push(random_event(idle_beat()));
        if (access_allowed() && pick(2) == 0)
          push_random_access();
        repeat (1 + pick(4)) push(random_event(idle_beat()));
      end
      first = 1'b0;

      contexts.delete();
      count = 1 + pick(BATCH_CONTEXTS);
      while (contexts.size() < count) begin
        context_id = pick(16);
        taken      = 1'b0;
        foreach (contexts[i])
          taken |= contexts[i] == context_id;
        if (!taken)
          contexts.push_back(context_id);
      end
      foreach (contexts[s])
        push(random_event(load_beat(s, contexts[s], s == 0)));

      // steps with stalls and accesses between them
      for (int k = 0; k < MASK_ROWS; k++) begin
        push(random_event(step_beat(k)));
        if (k == MASK_ROWS - 1)
          break;
        if (pick(16) == 0)
          repeat (1 + pick(3)) push(random_event(idle_beat()));
        if (access_allowed() && pick(10) == 0)
          push_random_access();
      end
    end
    flush();

    check_count++;
    if (matched_bits == 0)
      fail("no rule matched in the whole run");
    $display("traffic: %0d batches, %0d matches", batch_seen + 1, matched_bits);
  endtask

  function automatic beat_t random_event(beat_t b);
    if (pick(4) == 0)
      return b;
    if (pick(5) == 0)
      return add_event(b, pick(16), pick(256), pick(48));
    return add_event(b, pick(16), traffic_fragments[pick(24)], pick(48));
  endfunction

  // One mask or fragment access, placed as the top places them. A mask
  // write's next beat is idle and may carry an event, and a fragment
  // access never carries one.
  function automatic void push_random_access();
    int          kind;
    logic [31:0] data;
    kind = pick(4);
    data = pick(2) == 0 ? 32'd0 : next_random() & 32'h0101_0101;
    last_access = pushed + 1;
    case (kind)
      0: push(random_event(mask_beat(1'b0, pick(MASK_ROWS), pick(MASK_MACROS), pick(8), 32'd0)));
      1: begin
        push(random_event(mask_beat(1'b1, pick(MASK_ROWS), pick(MASK_MACROS), pick(8), data)));
        push(random_event(idle_beat()));
      end
      2: push(fragment_beat(1'b0, pick(256), 32'd0));
      default: push(fragment_beat(1'b1, pick(256), next_random() | 32'h8000_0000));
    endcase
  endfunction

  // ---------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------
  function automatic void finish_bench();
    $display("summary: run %s, %0d cycles, %0d directed checks, %0d errors", test_name, cycle, check_count,
             error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endfunction

  initial begin
    core_clk        = 1'b0;
    core_reset      = 1'b1;
    evt_valid       = 1'b0;
    evt_context     = '0;
    evt_fragment    = '0;
    evt_offset      = '0;
    cmd_op          = OP_IDLE;
    cmd_batch_start = 1'b0;
    cmd_slot        = '0;
    cmd_context     = '0;
    cmd_row         = '0;
    cmd_macro       = '0;
    cmd_word        = '0;
    cmd_entry       = '0;
    cmd_wdata       = '0;
    scan_en         = 1'b0;
    scan_in         = '0;
    cycle           = 0;
    error_count     = 0;
    check_count     = 0;
    checking        = 1'b0;
    reset_before    = 1'b0;
    pushed          = 0;
    last_access     = -LATENCY;
    batch_seen      = -1;
    matched_bits    = 0;
    captured_count  = 0;
    for (int i = 0; i < RING; i++) begin
      expect_hit[i]      = 1'b0;
      expect_row[i]      = '0;
      expect_bits[i]     = '0;
      expect_start[i]    = 1'b0;
      expect_cfg[i]      = 1'b0;
      expect_capture[i]  = 1'b0;
      expect_data[i]     = '0;
      expect_either[i]   = 1'b0;
      expect_row_free[i] = 1'b0;
    end

    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ 32'(seed * 7919);
    if (random_state == 0)
      random_state = 32'h1;
    test_name = "vector_hazards";
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);

    // phases rounded so that they add up to the period exactly
    for (int i = 0; i <= 4; i++)
      edge_time[i] = $floor(period_ns * 1000.0 * real'(i) / 4.0 + 0.5) / 1000.0;
    for (int i = 0; i < 4; i++)
      phase_ns[i] = edge_time[i + 1] - edge_time[i];

    fork
      clock_loop();
    join_none

    power_on();
    case (test_name)
      "vector_hazards": run_vector_hazards();
      "config_hazards": run_config_hazards();
      "reset_core":     run_reset_core();
      "traffic":        run_traffic();
      default:          fail($sformatf("unknown run %s", test_name));
    endcase
    finish_bench();
  end

endmodule
