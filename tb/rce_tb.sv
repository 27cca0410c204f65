// ---------------------------------------------------------------
// rce_tb.sv  Self-checking testbench of the correlator top
// ---------------------------------------------------------------
`timescale 1ns/1ps

module rce_tb;

  // ---------------------------------------------------------------
  // Sizes and register map
  // ---------------------------------------------------------------
  localparam int LANES         = 4;
  localparam int CONTEXTS      = 128;
  localparam int RULES         = 1024;
  localparam int FRAGMENTS     = 1024;
  localparam int LATENCY_LIMIT = 82;
  localparam int ALERT_CAPACITY = 67;

  localparam logic [15:0] ADDR_CONTROL      = 16'h0000;
  localparam logic [15:0] ADDR_STATUS       = 16'h0004;
  localparam logic [15:0] ADDR_EVENT_COUNT  = 16'h0008;
  localparam logic [15:0] ADDR_PACKET_COUNT = 16'h000C;
  localparam logic [15:0] ADDR_ALERT_COUNT  = 16'h0010;
  localparam logic [15:0] ADDR_DROP_COUNT   = 16'h0014;
  localparam logic [15:0] ADDR_INFO         = 16'h0018;
  localparam logic [15:0] ADDR_FRAGMENT     = 16'h1000;
  localparam logic [15:0] ADDR_FLOW_TAG     = 16'h2000;
  localparam logic [15:0] ADDR_ACTION       = 16'h4000;
  localparam logic [15:0] ADDR_MASK         = 16'h8000;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  // ---------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------
  logic        core_clk;
  logic        axi_clk;
  logic        core_rst_n;
  logic        axi_rst_n;

  logic [3:0]  evt_valid;
  wire  [3:0]  evt_ready;
  logic [6:0]  evt_context  [LANES];
  logic [9:0]  evt_fragment [LANES];
  logic [15:0] evt_offset   [LANES];

  logic        end_valid;
  wire         end_ready;
  logic [6:0]  end_context;
  logic [31:0] end_flow_tag;

  wire         alert_valid;
  logic        alert_ready;
  wire  [63:0] alert_data;

  logic [15:0] s_axi_awaddr;
  logic        s_axi_awvalid;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_wvalid;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready;
  logic [15:0] s_axi_araddr;
  logic        s_axi_arvalid;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready;

  logic        scan_en;
  logic        test_mode;
  logic [47:0] scan_in;
  wire  [47:0] scan_out;

  rce_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .evt0_valid    (evt_valid[0]),
    .evt0_ready    (evt_ready[0]),
    .evt0_context  (evt_context[0]),
    .evt0_fragment (evt_fragment[0]),
    .evt0_offset   (evt_offset[0]),
    .evt1_valid    (evt_valid[1]),
    .evt1_ready    (evt_ready[1]),
    .evt1_context  (evt_context[1]),
    .evt1_fragment (evt_fragment[1]),
    .evt1_offset   (evt_offset[1]),
    .evt2_valid    (evt_valid[2]),
    .evt2_ready    (evt_ready[2]),
    .evt2_context  (evt_context[2]),
    .evt2_fragment (evt_fragment[2]),
    .evt2_offset   (evt_offset[2]),
    .evt3_valid    (evt_valid[3]),
    .evt3_ready    (evt_ready[3]),
    .evt3_context  (evt_context[3]),
    .evt3_fragment (evt_fragment[3]),
    .evt3_offset   (evt_offset[3]),
    .end_valid     (end_valid),
    .end_ready     (end_ready),
    .end_context   (end_context),
    .end_flow_tag  (end_flow_tag),
    .alert_valid   (alert_valid),
    .alert_ready   (alert_ready),
    .alert_data    (alert_data),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ---------------------------------------------------------------
  // Helpers on their arguments alone
  // ---------------------------------------------------------------
  typedef struct packed {
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic [31:0] compare;
    logic [1:0]  response;
    logic        check_response;
    logic [3:0]  strobe;
    logic        split;
    logic        model_check;
    logic [31:0] id;
  } axi_op_t;

  // Static methods of a class stay out of line, which keeps the code
  // generated for the runs small and each helper in one place
  class bench_library;

    static function string alert_text(logic [63:0] word);
      /* verilator no_inline_task */
      return $sformatf("{tag %08h rule %0d id %0d code %0d context %0d}",
                       word[63:32], word[31:22], word[21:14], word[13:7], word[6:0]);
    endfunction

    static function axi_op_t make_op(logic write, logic [15:0] address, logic [31:0] data,
                                       logic [31:0] compare, logic [1:0] response, logic check_response,
                                       logic [3:0] strobe, logic split, logic model_check, int id);
      /* verilator no_inline_task */
      axi_op_t op;
      op.model_check    = model_check;
      op.write          = write;
      op.address        = address;
      op.data           = data;
      op.compare        = compare;
      op.response       = response;
      op.check_response = check_response;
      op.strobe         = strobe;
      op.split          = split;
      op.id             = 32'(id);
      return op;
    endfunction

    static function logic [1:0] response_for(logic write, logic [15:0] address, logic in_reset);
      /* verilator no_inline_task */
      logic [15:0] a;
      logic        mapped;
      logic        read_only;
      a = address & 16'hFFFC;
      if (a == ADDR_STATUS)
        return OKAY;
      if (in_reset)
        return SLVERR;
      mapped    = (a <= ADDR_INFO) || (a >= 16'h1000 && a <= 16'h1FFC) || (a >= 16'h2000 && a <= 16'h21FC) ||
                  (a >= 16'h4000 && a <= 16'h4FFC) || (a >= 16'h8000);
      read_only = (a >= ADDR_EVENT_COUNT && a <= ADDR_INFO) || (a >= 16'h2000 && a <= 16'h21FC);
      if (!mapped)
        return DECERR;
      if (write && read_only)
        return SLVERR;
      return OKAY;
    endfunction

    static function logic entry_hits(logic [31:0] entry, logic [15:0] offset);
      /* verilator no_inline_task */
      int index;
      index = int'(offset) >> int'(entry[19:16]);
      return entry[31] && index < 16 && entry[index];
    endfunction

    static function int rule_outcome(int rule, logic [31:0] action, logic [255:0] mask,
                                       logic [1023:0] vector, logic [1023:0] maybe);
      /* verilator no_inline_task */
      logic [255:0] sure;
      logic [255:0] possible;
      int           partition;
      if (!action[31] || mask == 0)
        return 0;
      partition = (rule >> 2) & 3;
      sure      = vector[256 * partition +: 256];
      possible  = sure | maybe[256 * partition +: 256];
      if ((mask & ~sure) == 0)
        return 1;
      if ((mask & ~possible) == 0)
        return 2;
      return 0;
    endfunction

    static function logic [63:0] alert_word(logic [31:0] flow_tag, int rule, logic [31:0] action,
                                               int context_id);
      /* verilator no_inline_task */
      return {flow_tag, 10'(rule), action[7:0], action[14:8], 7'(context_id)};
    endfunction

    static function logic [16:0] window_offset(logic [31:0] entry, logic [31:0] seed);
      /* verilator no_inline_task */
      int shift;
      int index;
      shift = int'(entry[19:16]);
      for (int i = 0; i < 16; i++) begin
        index = (int'(seed[3:0]) + i) % 16;
        if (entry[index] && (index << shift) < 65536)
          return {1'b1, 16'((index << shift) + (int'(seed[31:8]) % (1 << shift)))};
      end
      return 17'h0;
    endfunction

    static function logic [255:0] bits(int a, int b, int c, int d);
      /* verilator no_inline_task */
      logic [255:0] mask;
      mask = '0;
      mask[a] = 1'b1;
      if (b >= 0) mask[b] = 1'b1;
      if (c >= 0) mask[c] = 1'b1;
      if (d >= 0) mask[d] = 1'b1;
      return mask;
    endfunction

    static function int rule_number(int row, int partition, int macro);
      /* verilator no_inline_task */
      return 16 * row + 4 * partition + macro;
    endfunction

  endclass

  // ---------------------------------------------------------------
  // Random numbers, errors
  // ---------------------------------------------------------------
  // Own generator, so a run repeats whatever seeds the simulator uses
  logic [31:0] random_state;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  int     error_count;
  string  test_name;
  longint cycle;
  longint cycle_limit;
  longint run_start;

  function automatic void fail(string text);
    error_count++;
    if (error_count <= 40)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (error_count == 41)
      $display("ERROR cycle %0d: further errors are counted only", cycle);
  endfunction

  // Picks one of two words; a conditional between string literals would
  // pad the shorter one
  function automatic string choose(logic condition, string when_true, string when_false);
    if (condition)
      return when_true;
    return when_false;
  endfunction

  function automatic string alert_text(logic [63:0] word);
    return bench_library::alert_text(word);
  endfunction

  // ---------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------
  // Each core cycle has four phases: rising edge, drive (T/4), falling
  // edge (T/2), sample (3T/4). Inputs change only in the drive phase and
  // outputs are read only in the sample phase, away from both edges.
  real    period_ns;
  real    phase_ns [4];
  logic   axi_edge;
  event   tick;

  task automatic clock_loop();
    forever begin
      cycle++;
      axi_edge = (cycle % 2 == 0);
      core_clk = 1'b1;
      axi_clk  = axi_edge;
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

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // Mid-cycle point of the current cycle, after its drive phase
  task automatic wait_mid_cycle();
    #(period_ns * 0.35);
  endtask

  // ---------------------------------------------------------------
  // Event lanes
  // ---------------------------------------------------------------
  // wait_end 1: offered only in a cycle in which the packet-end link and
  // the lane are both ready, so both transfers complete at one edge.
  // wait_end 2: offered once 'at' packet-ends have been taken.
  typedef struct packed {
    logic [31:0] at;
    logic [1:0]  wait_end;
    logic [6:0]  context_id;
    logic [9:0]  fragment;
    logic [15:0] offset;
  } event_item_t;

  event_item_t lane_queue [LANES][$];
  longint      ends_accepted;
  logic [3:0]  lane_taken;
  longint      lane_accept_edge [LANES];
  longint      first_event_edge;
  longint      first_end_edge;
  longint      events_accepted;

  function automatic void send_event(int lane, int context_id, int fragment, logic [15:0] offset,
                                     longint at = 0, int wait_end = 0);
    event_item_t item;
    item.at       = 32'(at);
    item.wait_end = 2'(wait_end);
    item.context_id  = 7'(context_id);
    item.fragment = 10'(fragment);
    item.offset   = offset;
    lane_queue[lane].push_back(item);
  endfunction

  // Events still to go before a packet-end offered after them; events
  // that wait for a packet-end do not count
  function automatic logic lanes_queued_ahead();
    for (int l = 0; l < LANES; l++)
      if (lane_queue[l].size() != 0 && lane_queue[l][0].wait_end != 2'd2)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic logic lanes_queued();
    for (int l = 0; l < LANES; l++)
      if (lane_queue[l].size() != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void lanes_release();
    for (int l = 0; l < LANES; l++) begin
      if (lane_taken[l])
        evt_valid[l] = 1'b0;
      lane_taken[l] = 1'b0;
    end
  endfunction

  function automatic logic lane_head_due(int l);
    event_item_t head;
    if (lane_queue[l].size() == 0)
      return 1'b0;
    head = lane_queue[l][0];
    case (head.wait_end)
      2'd1:    return end_valid && end_ready && evt_ready[l];
      2'd2:    return ends_accepted >= longint'(head.at);
      default: return longint'(head.at) <= cycle;
    endcase
  endfunction

  function automatic void lanes_present();
    event_item_t item;
    for (int l = 0; l < LANES; l++) begin
      if (evt_valid[l])
        continue;
      if (lane_head_due(l)) begin
        item = lane_queue[l].pop_front();
        evt_valid[l]    = 1'b1;
        evt_context[l]  = item.context_id;
        evt_fragment[l] = item.fragment;
        evt_offset[l]   = item.offset;
      end else begin
        evt_context[l]  = 7'(random_word());
        evt_fragment[l] = 10'(random_word());
        evt_offset[l]   = 16'(random_word());
      end
    end
  endfunction

  // ---------------------------------------------------------------
  // Packet-end link
  // ---------------------------------------------------------------
  typedef struct packed {
    logic [31:0] at;
    logic        after_lanes;
    logic [6:0]  context_id;
    logic [31:0] flow_tag;
  } end_item_t;

  end_item_t end_queue [$];
  logic      end_taken;
  longint    end_accept_edge;
  longint    end_edge_of [CONTEXTS];
  longint    end_edge_before [CONTEXTS];

  // An end with after_lanes waits until every queued event has been
  // presented, so it can share its cycle with the packet's last event.
  function automatic void send_end(int context_id, logic [31:0] flow_tag, logic after_lanes = 1'b1,
                                   longint at = 0);
    end_item_t item;
    item.at          = 32'(at);
    item.after_lanes = after_lanes;
    item.context_id     = 7'(context_id);
    item.flow_tag    = flow_tag;
    end_queue.push_back(item);
  endfunction

  function automatic void end_release();
    if (end_taken)
      end_valid = 1'b0;
    end_taken = 1'b0;
  endfunction

  function automatic void end_present();
    end_item_t item;
    if (end_valid)
      return;
    if (end_queue.size() != 0 && longint'(end_queue[0].at) <= cycle &&
        !(end_queue[0].after_lanes && lanes_queued_ahead())) begin
      item = end_queue.pop_front();
      end_valid    = 1'b1;
      end_context  = item.context_id;
      end_flow_tag = item.flow_tag;
    end else begin
      end_context  = 7'(random_word());
      end_flow_tag = random_word();
    end
  endfunction

  function automatic int end_backlog();
    return end_queue.size() + int'(end_valid);
  endfunction

  // ---------------------------------------------------------------
  // Alert sink
  // ---------------------------------------------------------------
  int          sink_mode;      // 0 ready, 1 random, 2 held low
  int          sink_percent;
  logic        alert_stalled;
  logic [63:0] alert_stalled_data;
  logic        alert_valid_before;
  longint      alert_rise_edge;
  longint      alerts_received;
  longint      alerts_since_reset;
  longint      last_alert_cycle;

  function automatic void sink_drive();
    case (sink_mode)
      0:       alert_ready = 1'b1;
      1:       alert_ready = (random_below(100) < sink_percent);
      default: alert_ready = 1'b0;
    endcase
  endfunction

  // ---------------------------------------------------------------
  // AXI4-Lite master
  // ---------------------------------------------------------------

  logic [31:0] model_flow_tag [CONTEXTS];
  logic [31:0] model_flow_tag_previous [CONTEXTS];
  logic [CONTEXTS-1:0] model_flow_tag_previous_known;
  logic [CONTEXTS-1:0] model_flow_tag_known;
  longint      model_flow_tag_edge [CONTEXTS];

  axi_op_t     axi_queue [$];
  axi_op_t     axi_op;
  int          axi_state;      // 0 idle, 1 write address and data, 2 write response, 3 read address, 4 read data
  longint      axi_start;
  logic        axi_aw_done;
  logic        axi_w_done;
  logic        axi_aw_hs;
  logic        axi_w_hs;
  logic        axi_b_hs;
  logic        axi_ar_hs;
  logic        axi_r_hs;
  logic        axi_hold;
  int          axi_issued;
  int          axi_completed;
  logic [31:0] axi_result_data [int];
  logic [1:0]  axi_result_response [int];
  longint      axi_result_edge [int];
  longint      axi_address_edge [int];
  logic        axi_b_stalled;
  logic        axi_r_stalled;
  logic [33:0] axi_r_stalled_data;
  logic [33:0] axi_last_read;
  logic [1:0]  axi_last_write_response;

  function automatic void axi_drive();
    if (axi_hold)
      return;
    case (axi_state)
      0: begin
        if (axi_queue.size() != 0) begin
          axi_op    = axi_queue.pop_front();
          axi_start = cycle;
          if (axi_op.write) begin
            s_axi_awvalid = 1'b1;
            s_axi_awaddr  = axi_op.address;
            s_axi_wvalid  = !axi_op.split;
            s_axi_wdata   = axi_op.data;
            s_axi_wstrb   = axi_op.strobe;
            s_axi_bready  = (random_below(4) != 0);
            axi_aw_done   = 1'b0;
            axi_w_done    = 1'b0;
            axi_state     = 1;
          end else begin
            s_axi_arvalid = 1'b1;
            s_axi_araddr  = axi_op.address;
            s_axi_rready  = (random_below(4) != 0);
            axi_state     = 3;
          end
        end else begin
          s_axi_awaddr = 16'(random_word());
          s_axi_wdata  = random_word();
          s_axi_wstrb  = 4'(random_word());
          s_axi_araddr = 16'(random_word());
          s_axi_bready = random_word()[0];
          s_axi_rready = random_word()[0];
        end
      end
      1: begin
        if (axi_aw_hs) begin
          s_axi_awvalid = 1'b0;
          axi_aw_done   = 1'b1;
        end
        if (axi_w_hs) begin
          s_axi_wvalid = 1'b0;
          axi_w_done   = 1'b1;
        end
        if (!axi_w_done && !s_axi_wvalid)
          s_axi_wvalid = 1'b1;
        if (axi_aw_done && axi_w_done)
          axi_state = 2;
        s_axi_bready = (random_below(4) != 0);
      end
      2: begin
        if (axi_b_hs)
          axi_state = 0;
        s_axi_bready = (axi_state == 2) && (random_below(4) != 0);
      end
      3: begin
        if (axi_ar_hs) begin
          s_axi_arvalid = 1'b0;
          axi_state     = 4;
        end
        s_axi_rready = (random_below(4) != 0);
      end
      4: begin
        if (axi_r_hs)
          axi_state = 0;
        s_axi_rready = (axi_state == 4) && (random_below(4) != 0);
      end
      default: axi_state = 0;
    endcase
    clear_axi_handshakes();
  endfunction

  // Handshakes seen at the last axi_clk edge, taken
  function automatic void clear_axi_handshakes();
    axi_aw_hs = 1'b0;
    axi_w_hs  = 1'b0;
    axi_b_hs  = 1'b0;
    axi_ar_hs = 1'b0;
    axi_r_hs  = 1'b0;
  endfunction

  // Sampled before a rising axi_clk edge
  function automatic void axi_sample();
    logic in_write;
    logic in_read;
    if (!axi_rst_n) begin
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("AXI handshake output high in AXI reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      axi_b_stalled = 1'b0;
      axi_r_stalled = 1'b0;
      return;
    end
    if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
      fail("AXI handshake output unknown");

    // Valid stays up with stable payload until taken
    if (axi_b_stalled && !s_axi_bvalid)
      fail("s_axi_bvalid fell before its transfer");
    if (axi_r_stalled && (!s_axi_rvalid || {s_axi_rresp, s_axi_rdata} != axi_r_stalled_data))
      fail("s_axi_rvalid fell or read data changed before its transfer");

    axi_aw_hs = s_axi_awvalid && s_axi_awready;
    axi_w_hs  = s_axi_wvalid && s_axi_wready;
    axi_b_hs  = s_axi_bvalid && s_axi_bready;
    axi_ar_hs = s_axi_arvalid && s_axi_arready;
    axi_r_hs  = s_axi_rvalid && s_axi_rready;
    axi_b_stalled      = s_axi_bvalid && !s_axi_bready;
    axi_r_stalled      = s_axi_rvalid && !s_axi_rready;
    axi_r_stalled_data = {s_axi_rresp, s_axi_rdata};
    if (axi_r_hs)
      axi_last_read = {s_axi_rresp, s_axi_rdata};
    if (axi_b_hs)
      axi_last_write_response = s_axi_bresp;

    if (axi_hold)
      return;
    if (axi_state != 0 && cycle - axi_start > 3000) begin
      fail($sformatf("AXI %s of %04h offered at cycle %0d: no response after 3000 cycles (address transfer at %0d)",
                     choose(axi_op.write, "write", "read"), axi_op.address, axi_start,
                     axi_address_edge.exists(axi_op.id) ? axi_address_edge[axi_op.id] : 0));
      axi_abort();
      return;
    end
    in_write = (axi_state == 1 || axi_state == 2);
    in_read  = (axi_state == 3 || axi_state == 4);
    if (axi_aw_hs || axi_ar_hs)
      axi_address_edge[axi_op.id] = cycle + 1;
    if (axi_b_hs && !(axi_state == 2 || (axi_state == 1 && (axi_aw_done || axi_aw_hs) && (axi_w_done || axi_w_hs))))
      fail("write response before the write's address and data transfers");
    if (axi_r_hs && !(axi_state == 4 || (axi_state == 3 && axi_ar_hs)))
      fail("read data without a read address transfer");
    if ((s_axi_bvalid && !in_write) || (s_axi_rvalid && !in_read))
      fail("AXI response valid with no access of that kind outstanding");
    if (axi_b_hs && in_write)
      axi_complete(s_axi_bresp, 32'h0);
    if (axi_r_hs && in_read)
      axi_complete(s_axi_rresp, s_axi_rdata);
  endfunction

  function automatic void axi_complete(logic [1:0] response, logic [31:0] data);
    axi_result_data[axi_op.id]     = data;
    axi_result_response[axi_op.id] = response;
    axi_result_edge[axi_op.id]     = cycle + 1;
    axi_completed++;
    if (axi_op.check_response && response != axi_op.response)
      fail($sformatf("AXI %s 0x%04h: response %0d, expected %0d", choose(axi_op.write, "write", "read"),
                     axi_op.address, response, axi_op.response));
    // Expected data from the model as it stands when the read completes,
    // after every earlier access
    if (axi_op.model_check)
      model_read(axi_op.address, axi_op.data, axi_op.compare);
    if (!axi_op.write && response == OKAY && (data & axi_op.compare) != (axi_op.data & axi_op.compare))
      fail($sformatf("AXI read 0x%04h: data %08h, expected %08h (bits %08h)", axi_op.address, data,
                     axi_op.data, axi_op.compare));
    if (!axi_op.write && response == OKAY && axi_op.check_response)
      check_flow_tag_read(axi_op.address, data, axi_address_edge[axi_op.id]);
    model_axi_response(axi_op.write, axi_op.address, axi_op.data, response);
  endfunction

  // The tag of the last packet-end accepted before the read reached the
  // table; either tag when a packet-end came less than 8 cycles before
  // the address transfer, or after it
  function automatic void check_flow_tag_read(logic [15:0] address, logic [31:0] data, longint address_edge);
    logic [15:0] a;
    int          context_id;
    logic        recent;
    a = address & 16'hFFFC;
    if (a < 16'h2000 || a > 16'h21FC)
      return;
    context_id = int'((a - 16'h2000) >> 2);
    if (!model_flow_tag_known[context_id])
      return;
    recent = model_flow_tag_edge[context_id] + 8 > address_edge;
    if (data == model_flow_tag[context_id])
      return;
    if (recent && (!model_flow_tag_previous_known[context_id] || data == model_flow_tag_previous[context_id]))
      return;
    fail($sformatf("flow tag of context %0d read %08h, expected %08h", context_id, data, model_flow_tag[context_id]));
  endfunction

  // Abandons the access in flight (AXI reset)
  function automatic void axi_abort();
    if (axi_state != 0) begin
      axi_result_data[axi_op.id]     = 32'h0;
      axi_result_response[axi_op.id] = 2'bxx;
      axi_result_edge[axi_op.id]     = cycle;
      axi_completed++;
    end
    axi_state     = 0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    axi_b_stalled = 1'b0;
    axi_r_stalled = 1'b0;
    axi_hold      = 1'b0;
  endfunction

  function automatic int axi_post(logic write, logic [15:0] address, logic [31:0] data,
                                  logic [31:0] compare, logic [1:0] response, logic check_response,
                                  logic [3:0] strobe = 4'hF, logic split = 1'b0,
                                  logic model_check = 1'b0);
    axi_issued++;
    axi_queue.push_back(make_op(write, address, data, compare, response, check_response, strobe, split,
                                model_check, axi_issued));
    return axi_issued;
  endfunction

  function automatic axi_op_t make_op(logic write, logic [15:0] address, logic [31:0] data,
                                      logic [31:0] compare, logic [1:0] response, logic check_response,
                                      logic [3:0] strobe, logic split, logic model_check, int id);
    return bench_library::make_op(write, address, data, compare, response, check_response, strobe, split, model_check, id);
  endfunction

  function automatic int post_write(logic [15:0] address, logic [31:0] data);
    return axi_post(1'b1, address, data, 32'h0, expected_response(1'b1, address), 1'b1,
                    4'hF, random_below(8) == 0);
  endfunction

  // Read checked against the model where it knows the value
  function automatic int post_read(logic [15:0] address);
    return axi_post(1'b0, address, 32'h0, 32'h0, expected_response(1'b0, address), 1'b1, 4'hF, 1'b0, 1'b1);
  endfunction

  function automatic int post_read_expect(logic [15:0] address, logic [31:0] value,
                                          logic [31:0] compare = 32'hFFFF_FFFF);
    return axi_post(1'b0, address, value, compare, expected_response(1'b0, address), 1'b1);
  endfunction

  task automatic axi_wait(int id);
    while (axi_completed < id)
      @(tick);
  endtask

  task automatic axi_wait_all();
    while (axi_completed < axi_issued)
      @(tick);
  endtask

  task automatic axi_read(logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    int id;
    id = axi_post(1'b0, address, 32'h0, 32'h0, OKAY, 1'b0);
    axi_wait(id);
    data     = axi_result_data[id];
    response = axi_result_response[id];
  endtask

  task automatic axi_write(logic [15:0] address, logic [31:0] data);
    int id;
    id = post_write(address, data);
    axi_wait(id);
  endtask

  // ---------------------------------------------------------------
  // Model of the tables, counters and expected alerts
  // ---------------------------------------------------------------
  typedef struct packed {
    logic [63:0] word;
    logic [63:0] alternative;
    logic        optional;
    logic [31:0] packet_number;
  } expect_t;

  logic [31:0]    model_fragment [FRAGMENTS];
  logic [FRAGMENTS-1:0] model_fragment_known;
  logic [255:0]   model_mask [RULES];
  logic [7:0]     model_mask_known [RULES];
  logic [31:0]    model_action [RULES];
  logic [RULES-1:0] model_action_known;
  logic [255:0]   model_mask_other [RULES];
  logic [31:0]    model_action_other [RULES];
  logic [RULES-1:0] rule_uncertain;
  logic [FRAGMENTS-1:0] fragment_uncertain;
  logic [31:0]    model_fragment_other [FRAGMENTS];
  logic [1023:0]  model_vector [CONTEXTS];
  logic [1023:0]  model_maybe [CONTEXTS];
  logic [31:0]    model_event_count;
  logic [31:0]    model_packet_count;
  logic [31:0]    model_drop_count;
  logic           model_drop_uncertain;
  logic           model_control;
  logic [2:0]     model_status;
  logic           model_status_uncertain;
  int             batch_contexts;

  expect_t        expect_queue [CONTEXTS][$];
  logic [63:0]    case_expect [CONTEXTS][$];
  logic           case_checking;
  int             expected_mandatory;
  int unsigned    packet_sequence;
  int             active_rules [$];
  logic           active_dirty;
  logic [41:0]    alert_log [$];

  // Order across batches, inferred from packet-end order (section on order)
  logic           order_started;
  int unsigned    order_floor;
  int unsigned    order_seen [$];
  int unsigned    last_sequence;
  logic [9:0]     last_rule;

  function automatic logic core_in_reset();
    return !core_rst_n;
  endfunction

  function automatic logic [1:0] expected_response(logic write, logic [15:0] address);
    return response_for(write, address, core_in_reset());
  endfunction

  function automatic logic [1:0] response_for(logic write, logic [15:0] address, logic in_reset);
    return bench_library::response_for(write, address, in_reset);
  endfunction

  function automatic void model_read(logic [15:0] address, output logic [31:0] value,
                                     output logic [31:0] compare);
    logic [15:0] a;
    int          index;
    a       = address & 16'hFFFC;
    value   = 32'h0;
    compare = 32'h0;
    if (a == ADDR_CONTROL) begin
      value   = {31'h0, model_control};
      compare = 32'hFFFF_FFFF;
    end else if (a == ADDR_STATUS) begin
      value   = {29'h0, model_status};
      compare = model_status_uncertain ? 32'hFFFF_FFF8 : 32'hFFFF_FFFF;
    end else if (a == ADDR_INFO) begin
      value   = {16'h0, 8'd64, 4'd4, 4'(batch_contexts)};
      compare = 32'hFFFF_FFFF;
    end else if (a >= 16'h1000 && a <= 16'h1FFC) begin
      index = int'((a - 16'h1000) >> 2);
      value = model_fragment[index];
      if (model_fragment_known[index] && !fragment_uncertain[index])
        compare = 32'hFFFF_FFFF;
    end else if (a >= 16'h2000 && a <= 16'h21FC) begin
      // checked when the read completes (check_flow_tag_read)
      index = int'((a - 16'h2000) >> 2);
      value = model_flow_tag[index];
    end else if (a >= 16'h4000 && a <= 16'h4FFC) begin
      index = int'((a - 16'h4000) >> 2);
      value = model_action[index];
      if (model_action_known[index])
        compare = 32'hFFFF_FFFF;
    end else if (a >= 16'h8000) begin
      index = int'((a - 16'h8000) >> 5);
      value = model_mask[index][32 * int'(a[4:2]) +: 32];
      if (model_mask_known[index][a[4:2]])
        compare = 32'hFFFF_FFFF;
    end
  endfunction

  function automatic void model_axi_response(logic write, logic [15:0] address, logic [31:0] data,
                                             logic [1:0] response);
    logic [15:0] a;
    int          index;
    a = address & 16'hFFFC;
    case (response)
      DECERR: model_status[0] = 1'b1;
      SLVERR: begin
        if (core_in_reset() || !(write && (a >= ADDR_EVENT_COUNT && a <= ADDR_INFO || a >= 16'h2000 && a <= 16'h21FC)))
          model_status[1] = 1'b1;
        else
          model_status[2] = 1'b1;
      end
      default: ;
    endcase
    if (!write || response != OKAY)
      return;
    if (a == ADDR_CONTROL) begin
      model_control = data[0];
    end else if (a == ADDR_STATUS) begin
      model_status = model_status & ~data[2:0];
    end else if (a >= 16'h1000 && a <= 16'h1FFC) begin
      index = int'((a - 16'h1000) >> 2);
      model_fragment[index]       = data;
      model_fragment_known[index] = 1'b1;
    end else if (a >= 16'h4000 && a <= 16'h4FFC) begin
      index = int'((a - 16'h4000) >> 2);
      model_action[index]       = data;
      model_action_known[index] = 1'b1;
      active_dirty              = 1'b1;
    end else if (a >= 16'h8000) begin
      index = int'((a - 16'h8000) >> 5);
      model_mask[index][32 * int'(a[4:2]) +: 32] = data;
      model_mask_known[index][a[4:2]]            = 1'b1;
      active_dirty                               = 1'b1;
    end
  endfunction

  function automatic logic entry_hits(logic [31:0] entry, logic [15:0] offset);
    return bench_library::entry_hits(entry, offset);
  endfunction

  function automatic void scoreboard_event(int context_id, int fragment, logic [15:0] offset);
    logic now_hit;
    logic old_hit;
    model_event_count++;
    now_hit = entry_hits(model_fragment[fragment], offset);
    old_hit = fragment_uncertain[fragment] ? entry_hits(model_fragment_other[fragment], offset) : now_hit;
    if (now_hit && old_hit)
      model_vector[context_id][fragment] = 1'b1;
    else if (now_hit || old_hit)
      model_maybe[context_id][fragment] = 1'b1;
  endfunction

  function automatic void rebuild_active_rules();
    active_rules.delete();
    for (int r = 0; r < RULES; r++)
      if ((model_action[r][31] && model_mask[r] != 0) || rule_uncertain[r])
        active_rules.push_back(r);
    active_dirty = 1'b0;
  endfunction

  // 0 no match, 1 match, 2 match only with the uncertain hits
  function automatic int rule_outcome(int rule, logic [31:0] action, logic [255:0] mask,
                                      logic [1023:0] vector, logic [1023:0] maybe);
    return bench_library::rule_outcome(rule, action, mask, vector, maybe);
  endfunction

  function automatic logic [63:0] alert_word(logic [31:0] flow_tag, int rule, logic [31:0] action,
                                             int context_id);
    return bench_library::alert_word(flow_tag, rule, action, context_id);
  endfunction

  function automatic void scoreboard_packet_end(int context_id, logic [31:0] flow_tag);
    logic [255:0] ids_sure;
    logic [255:0] ids_possible;
    expect_t      entry;
    int           rule;
    int           now_outcome;
    int           old_outcome;
    logic [63:0]  now_word;
    logic [63:0]  old_word;
    logic [7:0]   id;
    logic [7:0]   old_id;

    if (active_dirty)
      rebuild_active_rules();
    ids_sure     = '0;
    ids_possible = '0;
    foreach (active_rules[i]) begin
      rule        = active_rules[i];
      now_outcome = rule_outcome(rule, model_action[rule], model_mask[rule], model_vector[context_id],
                                 model_maybe[context_id]);
      now_word    = alert_word(flow_tag, rule, model_action[rule], context_id);
      id          = model_action[rule][7:0];
      if (rule_uncertain[rule]) begin
        old_outcome = rule_outcome(rule, model_action_other[rule], model_mask_other[rule],
                                   model_vector[context_id], model_maybe[context_id]);
        old_word    = alert_word(flow_tag, rule, model_action_other[rule], context_id);
        old_id      = model_action_other[rule][7:0];
      end else begin
        old_outcome = now_outcome;
        old_word    = now_word;
        old_id      = id;
      end
      if (now_outcome == 0 && old_outcome == 0)
        continue;
      entry.packet_number = packet_sequence;
      if (now_outcome == 1 && old_outcome == 1 && now_word == old_word && !ids_possible[id]) begin
        if (ids_sure[id]) begin
          model_drop_count++;
          continue;
        end
        ids_sure[id]      = 1'b1;
        entry.word        = now_word;
        entry.alternative = now_word;
        entry.optional    = 1'b0;
        expected_mandatory++;
      end else begin
        // Uncertain: may come with either word, or not at all
        model_drop_uncertain = 1'b1;
        entry.word        = (now_outcome != 0) ? now_word : old_word;
        entry.alternative = (old_outcome != 0) ? old_word : now_word;
        entry.optional    = 1'b1;
        if (now_outcome != 0)
          ids_possible[id] = 1'b1;
        if (old_outcome != 0)
          ids_possible[old_id] = 1'b1;
        if ((now_outcome == 0 || ids_sure[id]) && (old_outcome == 0 || ids_sure[old_id]))
          continue;
      end
      expect_queue[context_id].push_back(entry);
    end

    model_vector[context_id]         = '0;
    model_maybe[context_id]          = '0;
    model_flow_tag_previous[context_id]       = model_flow_tag[context_id];
    model_flow_tag_previous_known[context_id] = model_flow_tag_known[context_id];
    model_flow_tag[context_id]       = flow_tag;
    model_flow_tag_known[context_id] = 1'b1;
    model_flow_tag_edge[context_id]  = cycle + 1;
    model_packet_count++;
    packet_sequence++;
  endfunction

  // Batches are runs of at most batch_contexts packets in packet-end
  // order, and their alerts come batch by batch, by rule and then by
  // packet. A step back in that order, or a packet batch_contexts or more
  // after one already seen, proves a new batch, and no alert may then
  // come from a packet of an earlier batch.
  function automatic void order_check(int unsigned packet_number, logic [9:0] rule);
    logic backward;
    if (!order_started) begin
      order_started = 1'b1;
      order_floor   = 0;
      order_seen.delete();
    end else begin
      if (packet_number < order_floor)
        fail($sformatf("alert of packet %0d (rule %0d) after a later batch had begun", packet_number, rule));
      backward = (rule < last_rule) || (rule == last_rule && packet_number <= last_sequence);
      if (backward) begin
        if (packet_number <= last_sequence)
          fail($sformatf("alert order: rule %0d of packet %0d after rule %0d of packet %0d",
                         rule, packet_number, last_rule, last_sequence));
        else if (last_sequence + 1 > order_floor)
          order_floor = last_sequence + 1;
      end else begin
        foreach (order_seen[i])
          if (packet_number >= order_seen[i] + 32'(batch_contexts) && order_seen[i] + 1 > order_floor)
            order_floor = order_seen[i] + 1;
      end
      for (int i = order_seen.size() - 1; i >= 0; i--)
        if (order_seen[i] < order_floor)
          order_seen.delete(i);
    end
    if (!(packet_number inside {order_seen}))
      order_seen.push_back(packet_number);
    last_rule     = rule;
    last_sequence = packet_number;
  endfunction

  function automatic void scoreboard_alert(logic [63:0] word);
    int      context_id;
    int      match;
    expect_t entry;
    logic [63:0] case_word;
    context_id = int'(word[6:0]);
    alerts_received++;
    alerts_since_reset++;
    last_alert_cycle = cycle;

    if (case_checking) begin
      if (case_expect[context_id].size() == 0)
        fail($sformatf("alert %s not in the case's expected alerts", alert_text(word)));
      else begin
        case_word = case_expect[context_id].pop_front();
        if (case_word != word)
          fail($sformatf("alert %s, the case expects %s", alert_text(word), alert_text(case_word)));
      end
    end

    match = -1;
    for (int i = 0; i < expect_queue[context_id].size(); i++) begin
      if (expect_queue[context_id][i].word == word || expect_queue[context_id][i].alternative == word) begin
        match = i;
        break;
      end
    end
    if (match < 0) begin
      if (expect_queue[context_id].size() != 0)
        fail($sformatf("alert %s, expected %s", alert_text(word), alert_text(expect_queue[context_id][0].word)));
      else
        fail($sformatf("unexpected alert %s", alert_text(word)));
      return;
    end
    for (int i = 0; i < match; i++) begin
      entry = expect_queue[context_id].pop_front();
      if (!entry.optional) begin
        expected_mandatory--;
        fail($sformatf("alert %s missing before %s", alert_text(entry.word), alert_text(word)));
      end
    end
    entry = expect_queue[context_id].pop_front();
    if (!entry.optional)
      expected_mandatory--;
    order_check(entry.packet_number, word[31:22]);
    alert_log.push_back({entry.packet_number, word[31:22]});
  endfunction

  function automatic void scoreboard_core_reset();
    int lost;
    lost = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      lost += expect_queue[c].size();
      expect_queue[c].delete();
      case_expect[c].delete();
      model_vector[c] = '0;
      model_maybe[c]  = '0;
    end
    $display("core reset at cycle %0d: %0d expected alerts dropped with the reset", cycle, lost);
    expected_mandatory = 0;
    model_event_count  = 0;
    model_packet_count = 0;
    model_drop_count   = 0;
    model_drop_uncertain = 1'b0;
    model_control      = 1'b1;
    alerts_since_reset = 0;
    order_started      = 1'b0;
    alert_stalled      = 1'b0;
  endfunction

  // An action write lets every alert of the rule that is not yet picked
  // come with the old or the new word
  function automatic void widen_expected(int rule, logic [31:0] action);
    for (int c = 0; c < CONTEXTS; c++)
      for (int i = 0; i < expect_queue[c].size(); i++)
        if (int'(expect_queue[c][i].word[31:22]) == rule) begin
          expect_queue[c][i].alternative = alert_word(expect_queue[c][i].word[63:32], rule, action, c);
          if (!action[31] && !expect_queue[c][i].optional) begin
            expect_queue[c][i].optional = 1'b1;
            expected_mandatory--;
          end
        end
  endfunction

  function automatic int outstanding_alerts();
    int total;
    total = 0;
    for (int c = 0; c < CONTEXTS; c++)
      for (int i = 0; i < expect_queue[c].size(); i++)
        if (!expect_queue[c][i].optional)
          total++;
    return total;
  endfunction

  // ---------------------------------------------------------------
  // Traffic generator
  // ---------------------------------------------------------------
  // Opens packets on contexts in rotation and gives each free lane an
  // event of a random open packet. A packet ends when its length is
  // reached and the packet-end backlog has room; otherwise it grows, so
  // the lanes never wait for the generator.
  logic        generator_on;
  int          generator_mode;          // 0 one event per partition per cycle, 1 uniform partitions
  int          generator_open;
  int          generator_length_min;
  int          generator_length_max;
  int          generator_backlog;
  int          generator_context_base;
  int          generator_context_count;
  int          generator_next;
  int          generator_percent;
  int          generator_pool [4][$];
  int          open_context [$];
  int          open_remaining [$];
  logic [CONTEXTS-1:0] context_busy;

  function automatic logic [15:0] random_offset(int fragment);
    int shift;
    shift = int'(model_fragment[fragment][19:16]);
    if (shift > 11)
      return 16'(random_word());
    return 16'(random_below(24 << shift));
  endfunction

  function automatic logic [15:0] hit_offset(int fragment);
    logic [16:0] found;
    found = window_offset(model_fragment[fragment], random_word());
    if (!found[16])
      fail($sformatf("bench: fragment %0d has no hitting offset", fragment));
    return found[15:0];
  endfunction

  // An offset in a set window of the entry, chosen by seed; bit 16 clear
  // when no window can hit
  function automatic logic [16:0] window_offset(logic [31:0] entry, logic [31:0] seed);
    return bench_library::window_offset(entry, seed);
  endfunction

  function automatic logic [15:0] miss_offset(int fragment);
    logic [15:0] offset;
    for (int attempt = 0; attempt < 256; attempt++) begin
      offset = 16'(random_word());
      if (!entry_hits(model_fragment[fragment], offset))
        return offset;
    end
    fail($sformatf("bench: fragment %0d has no missing offset", fragment));
    return 16'h0;
  endfunction

  function automatic void generator_open_packets();
    int context_id;
    while (open_context.size() < generator_open) begin
      context_id = -1;
      for (int i = 0; i < generator_context_count; i++) begin
        generator_next = (generator_next + 1) % generator_context_count;
        if (!context_busy[generator_context_base + generator_next]) begin
          context_id = generator_context_base + generator_next;
          break;
        end
      end
      if (context_id < 0)
        break;
      context_busy[context_id] = 1'b1;
      open_context.push_back(context_id);
      open_remaining.push_back(generator_length_min +
                               random_below(generator_length_max - generator_length_min + 1));
    end
  endfunction

  function automatic void generator_step();
    int order [4];
    int swap;
    int j;
    int partition;
    int packet;
    int fragment;
    generator_open_packets();
    for (int i = 0; i < 4; i++) begin
      order[i] = i;
    end
    for (int i = 3; i > 0; i--) begin
      j        = random_below(i + 1);
      swap     = order[i];
      order[i] = order[j];
      order[j] = swap;
    end
    for (int l = 0; l < LANES; l++) begin
      if (evt_valid[l] || lane_queue[l].size() != 0 || open_context.size() == 0)
        continue;
      if (random_below(100) >= generator_percent)
        continue;
      partition = (generator_mode == 0) ? order[l] : random_below(4);
      packet    = random_below(open_context.size());
      fragment  = 256 * partition + generator_pool[partition][random_below(generator_pool[partition].size())];
      send_event(l, open_context[packet], fragment, random_offset(fragment));
      open_remaining[packet]--;
      if (open_remaining[packet] <= 0 && end_backlog() < generator_backlog) begin
        send_end(open_context[packet], random_word());
        open_context.delete(packet);
        open_remaining.delete(packet);
      end
    end
  endfunction

  // Ends every open packet and stops
  function automatic void generator_close();
    generator_on = 1'b0;
    while (open_context.size() != 0) begin
      send_end(open_context[0], random_word());
      open_context.delete(0);
      open_remaining.delete(0);
    end
  endfunction

  function automatic void generator_setup(int mode, int open_count, int length_min, int length_max,
                                          int backlog, int context_base, int context_count);
    generator_mode          = mode;
    generator_open          = open_count;
    generator_length_min    = length_min;
    generator_length_max    = length_max;
    generator_backlog       = backlog;
    generator_context_base  = context_base;
    generator_context_count = context_count;
    generator_percent       = 100;
  endfunction

  // ---------------------------------------------------------------
  // Cycle phases
  // ---------------------------------------------------------------
  logic   measuring;
  longint window_events;
  longint window_cycles;
  longint window_end_idle;
  longint end_edges [$];
  int     release_guard;
  logic   reset_checks_on;

  function automatic void drive_phase();
    lanes_release();
    end_release();
    if (generator_on)
      generator_step();
    lanes_present();
    end_present();
    lanes_present();
    sink_drive();
    if (axi_edge)
      axi_drive();
  endfunction

  function automatic void sample_phase();
    if (cycle - run_start >= cycle_limit) begin
      fail($sformatf("watchdog: run still going after %0d cycles", cycle - run_start));
      finish_bench();
    end

    // Readies and valid low in core reset and its release
    if (!core_rst_n || release_guard > 0) begin
      if ((evt_ready != 4'h0 || end_ready || alert_valid) && !core_rst_n)
        fail($sformatf("core link output high in core reset: evt_ready %b end_ready %b alert_valid %b",
                       evt_ready, end_ready, alert_valid));
      if ((evt_ready != 4'h0 || end_ready || alert_valid) && core_rst_n)
        fail($sformatf("core link output high in the core reset release: evt_ready %b end_ready %b alert_valid %b",
                       evt_ready, end_ready, alert_valid));
      if (core_rst_n)
        release_guard--;
      alert_stalled      = 1'b0;
      alert_valid_before = 1'b0;
    end
    if (reset_checks_on && $isunknown({evt_ready, end_ready, alert_valid}))
      fail("core link ready or valid unknown");
    if (core_rst_n)
      sample_core_links();
    if (cycle % 2 == 1)
      axi_sample();
  endfunction

  function automatic void sample_core_links();
    int context_id;

    // Events before the packet-end of the same edge
    for (int l = 0; l < LANES; l++) begin
      if (evt_valid[l] && evt_ready[l]) begin
        lane_taken[l]       = 1'b1;
        lane_accept_edge[l] = cycle + 1;
        if (first_event_edge == 0)
          first_event_edge = cycle + 1;
        events_accepted++;
        if (measuring)
          window_events++;
        scoreboard_event(int'(evt_context[l]), int'(evt_fragment[l]), evt_offset[l]);
      end
    end
    if (end_valid && end_ready) begin
      end_taken       = 1'b1;
      end_accept_edge = cycle + 1;
      if (first_end_edge == 0)
        first_end_edge = cycle + 1;
      ends_accepted++;
      end_edge_before[int'(end_context)] = end_edge_of[int'(end_context)];
      end_edge_of[int'(end_context)]     = cycle + 1;
      context_id = int'(end_context);
      context_busy[context_id] = 1'b0;
      if (measuring)
        end_edges.push_back(cycle + 1);
      scoreboard_packet_end(context_id, end_flow_tag);
    end
    if (measuring) begin
      window_cycles++;
      if (!end_valid)
        window_end_idle++;
    end

    // Alerts
    if (alert_stalled && (!alert_valid || alert_data != alert_stalled_data))
      fail($sformatf("alert_valid fell or alert_data changed before its transfer (held %s)",
                     alert_text(alert_stalled_data)));
    if (alert_valid && $isunknown(alert_data))
      fail("alert_data unknown while alert_valid is high");
    if (alert_valid && !alert_valid_before && alert_rise_edge < 0)
      alert_rise_edge = cycle;
    if (alert_valid && alert_ready)
      scoreboard_alert(alert_data);
    alert_stalled      = alert_valid && !alert_ready;
    alert_stalled_data = alert_data;
    alert_valid_before = alert_valid;
  endfunction

  // ---------------------------------------------------------------
  // Run control
  // ---------------------------------------------------------------
  function automatic void finish_bench();
    $display("summary: %0d cycles, %0d events, %0d packet-ends, %0d alerts", cycle, events_accepted,
             ends_accepted, alerts_received);
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors in run %s", error_count, test_name);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic logic stimulus_pending();
    return lanes_queued() || evt_valid != 4'h0 || end_queue.size() != 0 || end_valid;
  endfunction

  task automatic wait_stimulus();
    while (stimulus_pending())
      @(tick);
  endtask

  // Waits until every offered transfer is taken and every expected alert
  // has arrived, then a while longer for alerts that should not come.
  task automatic drain(int quiet_limit = 1500, int extra = 150);
    longint last_progress;
    longint seen;
    seen          = alerts_received + events_accepted + ends_accepted;
    last_progress = cycle;
    while (stimulus_pending() || expected_mandatory > 0 || axi_completed < axi_issued) begin
      @(tick);
      if (alerts_received + events_accepted + ends_accepted != seen) begin
        seen          = alerts_received + events_accepted + ends_accepted;
        last_progress = cycle;
      end
      if (cycle - last_progress > quiet_limit) begin
        fail($sformatf("no progress for %0d cycles: %0d alerts missing, stimulus %s, AXI %0d of %0d done",
                       quiet_limit, expected_mandatory, choose(stimulus_pending(), "waiting", "done"),
                       axi_completed, axi_issued));
        report_missing();
        break;
      end
    end
    wait_cycles(extra);
  endtask

  // The encoder takes one hit per cycle, sent or dropped, so a batch whose
  // step words have every bit set holds back the next batch's alerts for
  // 64 x 16 x BATCH_CONTEXTS cycles (specification, section 7).
  function automatic int batch_drop_cycles();
    return 64 * 16 * batch_contexts + 500;
  endfunction

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int c = 0; c < CONTEXTS; c++)
      for (int i = 0; i < expect_queue[c].size(); i++)
        if (!expect_queue[c][i].optional && shown < 10) begin
          $display("  missing alert %s of packet %0d", alert_text(expect_queue[c][i].word),
                   expect_queue[c][i].packet_number);
          shown++;
        end
  endfunction

  task automatic drop_optional();
    for (int c = 0; c < CONTEXTS; c++) begin
      expect_queue[c].delete();
    end
  endtask

  task automatic check_counters();
    logic [31:0] value;
    logic [1:0]  response;
    axi_read(ADDR_EVENT_COUNT, value, response);
    if (response != OKAY || value != model_event_count)
      fail($sformatf("EVENT_COUNT %0d (response %0d), expected %0d", value, response, model_event_count));
    axi_read(ADDR_PACKET_COUNT, value, response);
    if (response != OKAY || value != model_packet_count)
      fail($sformatf("PACKET_COUNT %0d (response %0d), expected %0d", value, response, model_packet_count));
    axi_read(ADDR_ALERT_COUNT, value, response);
    if (response != OKAY || value != 32'(alerts_since_reset))
      fail($sformatf("ALERT_COUNT %0d (response %0d), expected %0d", value, response, alerts_since_reset));
    axi_read(ADDR_DROP_COUNT, value, response);
    if (response != OKAY || (!model_drop_uncertain && value != model_drop_count))
      fail($sformatf("DROP_COUNT %0d (response %0d), expected %0d", value, response, model_drop_count));
    $display("counters: %0d events, %0d packets, %0d alerts, %0d drops", model_event_count,
             model_packet_count, alerts_since_reset, value);
  endtask

  task automatic power_on_reset();
    logic [31:0] value;
    logic [1:0]  response;
    int          waited;
    core_rst_n = 1'b0;
    axi_rst_n  = 1'b0;
    wait_cycles(8);
    wait_mid_cycle();
    core_rst_n    = 1'b1;
    axi_rst_n     = 1'b1;
    release_guard = 3;
    waited        = 0;
    while (evt_ready != 4'hF && waited < 100) begin
      @(tick);
      waited++;
    end
    // In effect at most 8 cycles after the release, then one for the
    // registered ready
    $display("event lanes ready %0d cycles after the reset release", waited);
    if (waited > 9)
      fail($sformatf("event lanes ready only %0d cycles after the reset release, at most 9 expected", waited));
    reset_checks_on = 1'b1;
    axi_read(ADDR_INFO, value, response);
    batch_contexts = int'(value[3:0]);
    if (response != OKAY || value[31:4] != 28'h0000404 || batch_contexts < 2 || batch_contexts > 6)
      fail($sformatf("INFO %08h (response %0d)", value, response));
    if (batch_contexts < 1)
      batch_contexts = 1;
    $display("INFO %08h: %0d contexts per batch", value, batch_contexts);

    // The memories hold no reset, so every fragment entry and action word
    // is written disabled before traffic (interface, section 8.7)
    for (int i = 0; i < FRAGMENTS; i++)
      void'(post_write(ADDR_FRAGMENT + 16'(4 * i), 32'h0));
    for (int r = 0; r < RULES; r++)
      void'(post_write(ADDR_ACTION + 16'(4 * r), 32'h0));
    axi_wait_all();
    run_start = cycle;
  endtask

  // Core reset asserted mid-cycle, held, and released mid-cycle before an
  // axi_clk edge
  task automatic core_reset_pulse(int hold_cycles);
    wait_mid_cycle();
    core_rst_n = 1'b0;
    scoreboard_core_reset();
    wait_cycles(hold_cycles);
    while (cycle % 2 == 0)
      @(tick);
    wait_mid_cycle();
    core_rst_n    = 1'b1;
    release_guard = 4;
  endtask

  // ---------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------
  function automatic void set_fragment(int fragment, int shift, logic [15:0] positions);
    void'(post_write(ADDR_FRAGMENT + 16'(4 * fragment), {1'b1, 11'h0, 4'(shift), positions}));
  endfunction

  // Every mask word is written: the macros come up undefined
  function automatic void set_mask(int rule, logic [255:0] mask);
    for (int w = 0; w < 8; w++) begin
      void'(post_write(ADDR_MASK + 16'(32 * rule + 4 * w), mask[32 * w +: 32]));
    end
  endfunction

  function automatic logic [31:0] action_value(logic enable, int id, int code);
    return {enable, 16'(random_word()), 7'(code), 8'(id)};
  endfunction

  function automatic void set_action(int rule, logic enable, int id, int code);
    void'(post_write(ADDR_ACTION + 16'(4 * rule), action_value(enable, id, code)));
  endfunction

  function automatic void set_rule(int rule, logic [255:0] mask, int id, int code, logic enable = 1'b1);
    set_mask(rule, mask);
    set_action(rule, enable, id, code);
  endfunction

  function automatic logic [255:0] bits(int a, int b = -1, int c = -1, int d = -1);
    return bench_library::bits(a, b, c, d);
  endfunction

  function automatic int rule_number(int row, int partition, int macro);
    return bench_library::rule_number(row, partition, macro);
  endfunction

  // Random pools of fragments, and rules over them
  function automatic void configure_random(int pool_size, int rule_count, int id_count,
                                           int shift_max = 5);
    int           fragment;
    int           rule;
    int           partition;
    int           width;
    logic [255:0] mask;
    logic [15:0]  positions;
    logic [RULES-1:0] used;
    int           id;
    int           code;
    for (int p = 0; p < 4; p++) begin
      generator_pool[p].delete();
      while (generator_pool[p].size() < pool_size) begin
        fragment = random_below(256);
        if (!(fragment inside {generator_pool[p]}))
          generator_pool[p].push_back(fragment);
      end
      for (int i = 0; i < generator_pool[p].size(); i++) begin
        positions = 16'(random_word());
        positions = positions | 16'(random_word());
        set_fragment(256 * p + generator_pool[p][i], random_below(shift_max + 1), positions);
      end
    end
    used = '0;
    for (int i = 0; i < rule_count; i++) begin
      do
        rule = random_below(RULES);
      while (used[rule]);
      used[rule] = 1'b1;
      partition  = (rule >> 2) & 3;
      width      = 1 + random_below(3);
      mask       = '0;
      for (int b = 0; b < width; b++) begin
        mask[generator_pool[partition][random_below(pool_size)]] = 1'b1;
      end
      id   = random_below(id_count);
      code = random_below(128);
      set_rule(rule, mask, id, code, random_below(10) != 0);
    end
  endfunction

  // Fragments that always hit for offsets below 16 << shift
  function automatic void set_fragments_always(int fragments[$], int shift = 4);
    foreach (fragments[i]) begin
      set_fragment(fragments[i], shift, 16'hFFFF);
    end
  endfunction

  // One packet: its events spread over the lanes, its end with the last event
  function automatic void send_packet(int context_id, int fragments[$], logic [31:0] flow_tag,
                                      int lane_offset = 0);
    foreach (fragments[i]) begin
      send_event((i + lane_offset) % LANES, context_id, fragments[i], hit_offset(fragments[i]));
    end
    send_end(context_id, flow_tag);
  endfunction

  // Empty packet-end that keeps the test engine busy for one batch. Its
  // batch has begun, alone, before the caller offers the next packet-ends.
  task automatic send_filler(int context_id);
    wait_stimulus();
    send_end(context_id, random_word());
    wait_stimulus();
    wait_cycles(8);
  endtask

  task automatic wait_quiet(int cycles = 120);
    drain();
    wait_cycles(cycles);
  endtask

  // Alerts of packets first to last (by packet_number) must be in rule-then-slot
  // order when they were pending together, in batches of batch_contexts.
  function automatic void check_batched(int unsigned first, int unsigned last);
    logic [41:0] previous;
    logic        have;
    int unsigned group;
    int unsigned previous_group;
    have = 1'b0;
    foreach (alert_log[i]) begin
      if (alert_log[i][41:10] < first || alert_log[i][41:10] > last)
        continue;
      group = (alert_log[i][41:10] - first) / 32'(batch_contexts);
      if (have && group == previous_group &&
          {alert_log[i][9:0], alert_log[i][41:10]} < {previous[9:0], previous[41:10]})
        fail($sformatf("packets %0d to %0d not tested together: rule %0d of packet %0d after rule %0d of packet %0d",
                       first, last, alert_log[i][9:0], alert_log[i][41:10], previous[9:0], previous[41:10]));
      if (have && group < previous_group)
        fail($sformatf("packet %0d alerted after a later batch", alert_log[i][41:10]));
      previous       = alert_log[i];
      previous_group = group;
      have           = 1'b1;
    end
  endfunction

  // ---------------------------------------------------------------
  // Run: sustained workload
  // ---------------------------------------------------------------
  // The interface shows no batch start, so the batch interval is taken
  // from the packet-end transfers under saturation: with end_valid high in
  // every cycle the pending queue stays full, and the ends come in bursts
  // of batch_contexts, one burst per batch start. The figure is the mean
  // distance between the first transfers of successive bursts.
  task automatic run_workload();
    longint first_burst;
    longint last_burst;
    int     bursts;
    int     burst_size;
    int     burst_min;
    int     burst_max;
    real    rate;
    real    interval;
    cycle_limit = 400000;
    configure_random(32, 40, 28);
    axi_wait_all();
    sink_mode = 0;
    generator_setup(0, 8, 8, 40, 3, 0, CONTEXTS);
    generator_on = 1'b1;
    wait_cycles(600);

    window_events   = 0;
    window_cycles   = 0;
    window_end_idle = 0;
    end_edges.delete();
    measuring = 1'b1;
    wait_cycles(8000);
    measuring = 1'b0;
    rate = 100.0 * real'(window_events) / (4.0 * real'(window_cycles));
    $display("workload window: %0d events in %0d cycles, end_valid low in %0d cycles",
             window_events, window_cycles, window_end_idle);
    $display("FIGURE partition_event_rate_pct %0.2f", rate);

    bursts     = 0;
    burst_size = 0;
    burst_min  = 1000;
    burst_max  = 0;
    first_burst = 0;
    last_burst  = 0;
    foreach (end_edges[i]) begin
      if (i == 0 || end_edges[i] - end_edges[i - 1] > 12) begin
        if (bursts > 1) begin
          burst_min = (burst_size < burst_min) ? burst_size : burst_min;
          burst_max = (burst_size > burst_max) ? burst_size : burst_max;
        end
        if (bursts == 0)
          first_burst = end_edges[i];
        last_burst = end_edges[i];
        bursts++;
        burst_size = 0;
      end
      burst_size++;
    end
    if (window_end_idle != 0)
      fail($sformatf("packet-end link not saturated in %0d cycles of the window", window_end_idle));
    if (bursts < 3) begin
      fail("too few packet-end bursts to measure the batch interval");
      interval = 0.0;
    end else begin
      interval = real'(last_burst - first_burst) / real'(bursts - 1);
    end
    $display("packet-ends: %0d in %0d bursts of %0d to %0d, %0.2f cycles per packet-end", end_edges.size(),
             bursts, burst_min, burst_max, real'(window_cycles) / real'(end_edges.size()));
    $display("FIGURE batch_interval_cycles %0.2f", interval);
    $display("FIGURE batch_contexts %0d", batch_contexts);

    generator_mode  = 1;
    wait_cycles(300);
    window_events = 0;
    window_cycles = 0;
    measuring     = 1'b1;
    wait_cycles(2000);
    measuring = 1'b0;
    $display("FIGURE random_event_rate_pct %0.2f", 100.0 * real'(window_events) / (4.0 * real'(window_cycles)));

    generator_close();
    drain();
    check_counters();

    readback_tables();
    every_bit_every_slot();
    last_event_every_bit();
    quad_less_one();
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Workload: tables read back, every vector bit tested
  // ---------------------------------------------------------------
  // Two mask rows in all four macros of every partition and fragment
  // entries with their spare bits, written in mixed order and read back
  task automatic readback_tables();
    int rows [2];
    int rule;
    int word;
    int fragment;
    int written [$];
    rows = '{13, 50};
    foreach (rows[r])
      for (int p = 0; p < 4; p++)
        for (int m = 0; m < 4; m++)
          set_action(rule_number(rows[r], p, m), 1'b0, 0, 0);

    // Words of the four macros in a mixed order, with a read of an
    // earlier word after every third write
    foreach (rows[r])
      for (int p = 0; p < 4; p++) begin
        written.delete();
        for (int i = 0; i < 32; i++) begin
          rule = rule_number(rows[r], p, i % 4);
          word = (5 * (i / 4) + i % 4) % 8;
          void'(post_write(ADDR_MASK + 16'(32 * rule + 4 * word), random_word()));
          written.push_back(32 * rule + 4 * word);
          if (i % 3 == 2)
            void'(post_read(ADDR_MASK + 16'(written[random_below(written.size())])));
        end
        for (int m = 0; m < 4; m++)
          for (int w = 0; w < 8; w++)
            void'(post_read(ADDR_MASK + 16'(32 * rule_number(rows[r], p, m) + 4 * w)));
      end

    for (int p = 0; p < 4; p++) begin
      written.delete();
      for (int i = 0; i < 12; i++) begin
        fragment = 256 * p + random_below(256);
        void'(post_write(ADDR_FRAGMENT + 16'(4 * fragment), random_word()));
        written.push_back(fragment);
        if (i % 2 == 1)
          void'(post_read(ADDR_FRAGMENT + 16'(4 * written[random_below(written.size())])));
      end
      foreach (written[i])
        void'(post_read(ADDR_FRAGMENT + 16'(4 * written[i])));
    end
    axi_wait_all();
  endtask

  // Rule j of partition p (row j, macro j mod 4) requires local fragments
  // 4j to 4j + 3 and reports alert ID 64p + j
  function automatic int quad_rule(int partition, int j);
    return rule_number(j, partition, j % 4);
  endfunction

  // Every fragment hits and every step of a batch holds hits in all four
  // partitions. Full batches whose packets hit every fragment, with the
  // sink stalled so that the completion queue fills, then a batch of
  // packets that each hit one quad per partition.
  task automatic every_bit_every_slot();
    int everything [$];
    int some [$];
    int first;
    for (int f = 0; f < FRAGMENTS; f++)
      set_fragment(f, 4, 16'hFFFF);
    for (int p = 0; p < 4; p++)
      for (int j = 0; j < 64; j++)
        set_rule(quad_rule(p, j), bits(4 * j, 4 * j + 1, 4 * j + 2, 4 * j + 3), 64 * p + j, j);
    axi_wait_all();

    // Events first, then the filler and the packet-ends, so the packets
    // share one batch
    for (int b = 0; b < 256; b++)
      for (int p = 0; p < 4; p++)
        everything.push_back(256 * p + b);
    sink_mode = 2;
    for (int i = 0; i < batch_contexts; i++)
      foreach (everything[e])
        send_event(e % LANES, 1 + i, everything[e], hit_offset(everything[e]));
    send_filler(100);
    first = int'(packet_sequence);
    for (int i = 0; i < batch_contexts; i++)
      send_end(1 + i, 32'hC000_0000 + 32'(i));
    wait_cycles(800);
    sink_mode    = 1;
    sink_percent = 50;
    drain();
    check_batched(first, first + batch_contexts - 1);

    sink_mode = 0;
    for (int i = 0; i < batch_contexts; i++)
      for (int q = 0; q < 4; q++)
        for (int p = 0; p < 4; p++) begin
          some.push_back(256 * p + 4 * ((11 * i + 7 * p) % 64) + q);
          send_event(p, 10 + i, some[$], hit_offset(some[$]));
        end
    send_filler(100);
    first = int'(packet_sequence);
    for (int i = 0; i < batch_contexts; i++)
      send_end(10 + i, 32'hC100_0000 + 32'(i));
    drain();
    check_batched(first, first + batch_contexts - 1);
  endtask

  // The last event of a packet in the packet-end's cycle, on each lane
  // for its own partition, with the test engine idle, for every local
  // fragment. The quad's other three events come before.
  task automatic last_event_every_bit();
    int     context_id;
    int     errors_before;
    longint engine_free;
    sink_mode     = 0;
    errors_before = error_count;
    engine_free   = 0;
    for (int f = 0; f < 256; f++) begin
      context_id = 20 + f % 100;
      for (int q = 0; q < 4; q++)
        if (4 * (f / 4) + q != f)
          for (int p = 0; p < 4; p++)
            send_event(p, context_id, 256 * p + 4 * (f / 4) + q, hit_offset(256 * p + 4 * (f / 4) + q));
      wait_stimulus();
      while (cycle < engine_free)
        @(tick);
      send_end(context_id, 32'hC200_0000 + 32'(f), 1'b0);
      for (int p = 0; p < 4; p++)
        send_event(p, context_id, 256 * p + f, hit_offset(256 * p + f), 0, 1);
      wait_stimulus();
      for (int p = 0; p < 4; p++)
        if (lane_accept_edge[p] != end_accept_edge)
          fail($sformatf("last event of fragment %0d on lane %0d taken at edge %0d, packet-end at %0d", f, p,
                         lane_accept_edge[p], end_accept_edge));
      // One context takes 65 cycles of the test engine after its load
      engine_free = end_accept_edge + 80;
      drain(400, 0);
      if (error_count != errors_before)
        break;
    end
    wait_cycles(100);
  endtask

  // Packets with three fragments of a quad, for every left-out fragment,
  // so no quad rule matches
  task automatic quad_less_one();
    int context_id;
    for (int f = 0; f < 256; f++) begin
      context_id = 20 + f % 100;
      for (int q = 0; q < 4; q++)
        if (4 * (f / 4) + q != f)
          for (int p = 0; p < 4; p++)
            send_event(p, context_id, 256 * p + 4 * (f / 4) + q, hit_offset(256 * p + 4 * (f / 4) + q));
      send_end(context_id, 32'hC300_0000 + 32'(f));
    end
    drain();
  endtask

  // ---------------------------------------------------------------
  // Run: latency of the first alert
  // ---------------------------------------------------------------
  // One rule in step 63. The packet's last event and its packet-end go in
  // the same cycle, the engine idle and alert_ready high.
  task automatic run_latency();
    int     rule;
    int     fragment;
    int     context_id;
    int     lane;
    int     worst;
    longint latency;
    cycle_limit = 20000;
    rule     = rule_number(63, 1, 2);
    fragment = 256 * 1 + 17;
    set_fragments_always('{fragment}, 0);
    for (int p = 0; p < 4; p++) begin
      set_fragment(256 * p + 40, 0, 16'h0000);
    end
    set_rule(rule, bits(17), 8'h21, 7'h05);
    axi_wait_all();
    sink_mode = 0;
    worst     = 0;
    for (int trial = 0; trial < 8; trial++) begin
      lane    = trial % 4;
      context_id = 20 + trial;
      wait_quiet();
      send_event((lane + 1) % 4, context_id, 256 * 2 + 40, 16'h0);
      wait_stimulus();
      wait_cycles(3);
      send_end(context_id, 32'hA000_0000 + 32'(trial), 1'b0);
      send_event(lane, context_id, fragment, hit_offset(fragment), 0, 1);
      if (trial >= 4) begin
        for (int l = 0, n = 0; l < 4; l++) begin
          if (l != lane) begin
            send_event(l, 90 + l, 256 * (n == 0 ? 0 : n + 1) + 40, 16'h5, 0, 1);
            n++;
          end
        end
      end
      alert_rise_edge = -1;
      wait_stimulus();
      if (lane_accept_edge[lane] != end_accept_edge)
        fail($sformatf("latency trial %0d: last event taken at edge %0d, packet-end at %0d", trial,
                       lane_accept_edge[lane], end_accept_edge));
      while (alert_rise_edge < 0 && cycle < end_accept_edge + 400)
        @(tick);
      if (alert_rise_edge < 0) begin
        fail($sformatf("latency trial %0d: no alert", trial));
        continue;
      end
      latency = alert_rise_edge - end_accept_edge;
      if (trial >= 4)
        $display("latency trial %0d, lane %0d, other lanes busy: %0d cycles", trial, lane, latency);
      else
        $display("latency trial %0d, lane %0d: %0d cycles", trial, lane, latency);
      if (int'(latency) > worst)
        worst = int'(latency);
    end
    drain();
    $display("FIGURE first_alert_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("first alert latency %0d cycles, limit %0d", worst, LATENCY_LIMIT));
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Run: core reset in mid-traffic
  // ---------------------------------------------------------------
  task automatic run_reset_core();
    int          probe_fragment;
    int          tag_context;
    logic [31:0] probe_value;
    logic [31:0] value;
    logic [1:0]  response;
    longint      release_edge;
    int          id_first;
    int          waited;
    cycle_limit = 40000;
    configure_random(16, 24, 16);
    axi_wait_all();
    probe_fragment = 256 * 2 + generator_pool[2][0];
    probe_value    = model_fragment[probe_fragment];
    sink_mode    = 1;
    sink_percent = 70;
    generator_setup(1, 6, 4, 24, 2, 0, CONTEXTS);
    generator_on = 1'b1;
    wait_cycles(1500);

    // Flow tag to find again after the reset
    tag_context = -1;
    for (int c = 0; c < CONTEXTS; c++)
      if (model_flow_tag_known[c] && cycle > model_flow_tag_edge[c] + 20 && !context_busy[c])
        tag_context = c;

    // Assert in a cycle in which every link would complete a transfer at
    // the next edge
    sink_mode = 0;
    waited    = 0;
    while (!(evt_valid == 4'hF && evt_ready == 4'hF && end_valid && end_ready && alert_valid && alert_ready) &&
           waited < 3000) begin
      @(tick);
      waited++;
    end
    if (waited >= 3000)
      fail("bench: no cycle with every link about to transfer");
    $display("core reset with evt_valid %b evt_ready %b end_valid %b end_ready %b alert_valid %b alert_ready %b",
             evt_valid, evt_ready, end_valid, end_ready, alert_valid, alert_ready);
    if (end_valid)
      model_flow_tag_known[end_context] = 1'b0;
    wait_mid_cycle();
    core_rst_n = 1'b0;
    scoreboard_core_reset();
    sink_mode    = 1;
    sink_percent = 70;
    wait_cycles(6);
    void'(axi_post(1'b0, ADDR_EVENT_COUNT, 32'h0, 32'h0, SLVERR, 1'b1));
    void'(axi_post(1'b1, ADDR_FRAGMENT + 16'(4 * probe_fragment), ~probe_value, 32'h0, SLVERR, 1'b1));
    void'(axi_post(1'b0, ADDR_STATUS, 32'h2, 32'h7, OKAY, 1'b1));
    axi_wait_all();
    wait_cycles(20);
    if (evt_valid != 4'hF)
      fail("bench: lanes not all offering through the reset");

    // Release before an axi_clk edge; an event, a packet-end and an AXI read
    // in the first cycle after it
    while (cycle % 2 == 0)
      @(tick);
    if (!end_valid && end_queue.size() == 0 && open_context.size() != 0) begin
      send_end(open_context[0], random_word(), 1'b0);
      open_context.delete(0);
      open_remaining.delete(0);
    end
    wait_mid_cycle();
    core_rst_n    = 1'b1;
    release_guard = 4;
    release_edge     = cycle;
    first_event_edge = 0;
    first_end_edge   = 0;
    id_first = axi_post(1'b0, ADDR_FRAGMENT + 16'(4 * probe_fragment), probe_value, 32'h0, OKAY, 1'b0);
    axi_wait(id_first);
    $display("read in the first cycle after the core reset: response %0d, data %08h, address edge %0d after release",
             axi_result_response[id_first], axi_result_data[id_first],
             axi_address_edge[id_first] - release_edge);
    if (axi_result_response[id_first] == OKAY && axi_result_data[id_first] != probe_value)
      fail($sformatf("fragment %0d read %08h after the core reset, expected %08h", probe_fragment,
                     axi_result_data[id_first], probe_value));
    if (axi_result_response[id_first] == SLVERR && axi_address_edge[id_first] > release_edge + 9)
      fail("SLVERR for an access more than 8 cycles after the core reset ended");
    if (axi_result_response[id_first] != OKAY && axi_result_response[id_first] != SLVERR)
      fail("read after the core reset: response neither OKAY nor SLVERR");
    if (axi_result_response[id_first] == SLVERR)
      model_status[1] = 1'b1;
    waited = 0;
    while ((first_event_edge == 0 || first_end_edge == 0) && waited < 100) begin
      @(tick);
      waited++;
    end
    if (waited >= 100)
      fail("no event or packet-end taken within 100 cycles of the core reset release");
    $display("first transfers after the release: event at +%0d, packet-end at +%0d cycles",
             first_event_edge - release_edge, first_end_edge - release_edge);
    if (first_event_edge - release_edge > 10 || first_end_edge - release_edge > 10)
      fail("event or packet-end offered through the reset not taken within 10 cycles of its release");

    // Tables kept, CONTROL set, STATUS records the refusal
    void'(post_read(ADDR_FRAGMENT + 16'(4 * probe_fragment)));
    void'(post_read(ADDR_CONTROL));
    void'(post_read(ADDR_STATUS));
    void'(post_write(ADDR_STATUS, 32'h7));
    void'(post_read(ADDR_STATUS));
    if (tag_context >= 0) begin
      $display("flow tag of context %0d kept through the reset", tag_context);
      void'(post_read(ADDR_FLOW_TAG + 16'(4 * tag_context)));
    end
    wait_cycles(1500);

    // A pulse of one cycle: the reset is still in effect after its release
    wait_mid_cycle();
    core_rst_n = 1'b0;
    scoreboard_core_reset();
    wait_cycles(1);
    core_rst_n    = 1'b1;
    release_guard = 4;
    wait_cycles(1500);
    generator_close();
    drain();
    check_counters();
    write_across_release();
    check_counters();
  endtask

  // An action word written with its address and data taken during a core
  // reset, released 0 to 7 cycles after the write is posted, on either
  // axi_clk phase. Some of these writes reach the core in the first cycle
  // after the reset ends. Either response is allowed, but OKAY must store
  // the write's own data and SLVERR nothing.
  task automatic write_across_release();
    int          rule;
    int          id;
    longint      release_edge;
    logic [31:0] old_value;
    logic [31:0] new_value;
    int          refused;
    rule = -1;
    for (int r = RULES - 1; r >= 0 && rule < 0; r--)
      if (model_action_known[r] && !model_action[r][31] && !(r inside {active_rules}))
        rule = r;
    if (rule < 0) begin
      fail("bench: no disabled rule for the writes across the core reset release");
      return;
    end
    refused = 0;
    for (int phase = 0; phase < 2; phase++) begin
      for (int lead = 0; lead < 8; lead++) begin
        old_value = {1'b0, 7'(16 * phase + lead), 24'h5A_0F00};
        new_value = {1'b0, 7'(16 * phase + lead), 24'hA5_70FF};
        axi_write(ADDR_ACTION + 16'(4 * rule), old_value);
        wait_mid_cycle();
        core_rst_n = 1'b0;
        scoreboard_core_reset();
        wait_cycles(4);
        while ((cycle + lead) % 2 != phase)
          @(tick);
        id = axi_post(1'b1, ADDR_ACTION + 16'(4 * rule), new_value, 32'h0, OKAY, 1'b0);
        repeat (lead)
          @(tick);
        wait_mid_cycle();
        core_rst_n    = 1'b1;
        release_guard = 4;
        release_edge  = cycle;
        axi_wait(id);
        if (axi_result_response[id] == SLVERR) begin
          refused++;
          if (axi_address_edge[id] > release_edge + 9)
            fail($sformatf("action write taken %0d cycles after the core reset release got SLVERR",
                           axi_address_edge[id] - release_edge));
        end else if (axi_result_response[id] != OKAY) begin
          fail($sformatf("action write across the core reset release: response %0d", axi_result_response[id]));
        end
        void'(post_read(ADDR_ACTION + 16'(4 * rule)));
        axi_wait_all();
      end
    end
    $display("writes across the core reset release: %0d of 16 refused", refused);
    if (refused == 0 || refused == 16)
      fail("bench: the writes across the core reset release did not meet its end");
  endtask

  // ---------------------------------------------------------------
  // Run: AXI reset in mid-traffic
  // ---------------------------------------------------------------
  task automatic axi_reset_during(int id, int state, logic hold_write, int hold_cycles = 12);
    longint events_before;
    while (axi_state != state && axi_completed < id)
      @(tick);
    if (axi_completed >= id) begin
      fail("bench: access finished before the AXI reset could meet it");
      return;
    end
    while (!axi_edge)
      @(tick);
    if (hold_write) begin
      s_axi_awvalid = 1'b1;
      s_axi_awaddr  = ADDR_CONTROL;
      s_axi_wvalid  = 1'b1;
      s_axi_wdata   = 32'h1;
    end
    axi_hold = 1'b1;
    wait_mid_cycle();
    axi_rst_n = 1'b0;
    model_status = 3'b000;
    events_before = events_accepted;
    $display("AXI reset with awvalid %b awready %b wvalid %b wready %b arvalid %b arready %b rready %b rvalid %b",
             s_axi_awvalid, s_axi_awready, s_axi_wvalid, s_axi_wready, s_axi_arvalid, s_axi_arready,
             s_axi_rready, s_axi_rvalid);
    wait_cycles(hold_cycles);
    while (!axi_edge)
      @(tick);
    wait_mid_cycle();
    axi_rst_n = 1'b1;
    axi_abort();
    if (events_accepted == events_before)
      fail("no event taken during the AXI reset");
  endtask

  task automatic run_reset_axi();
    int          id;
    int          rule_a;
    int          rule_b;
    logic [31:0] value;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [1:0]  response;
    cycle_limit = 40000;
    configure_random(16, 16, 16);
    rule_a = rule_number(56, 2, 3);
    rule_b = rule_number(57, 1, 0);
    set_mask(rule_a, {8{random_word()}});
    set_mask(rule_b, {8{random_word()}});
    set_action(rule_a, 1'b0, 1, 1);
    set_action(rule_b, 1'b0, 1, 1);
    // Many alerts per packet, so a stalled sink stalls the batch test
    for (int p = 0; p < 4; p++) begin
      set_fragment(256 * p + 250, 4, 16'hFFFF);
      if (!(250 inside {generator_pool[p]}))
        generator_pool[p].push_back(250);
    end
    for (int i = 0; i < 40; i++) begin
      set_rule(rule_number(i / 4, i % 4, (i / 2) % 4), bits(250), 100 + i, 1);
    end
    axi_wait_all();
    sink_mode    = 1;
    sink_percent = 80;
    generator_setup(1, 6, 4, 24, 2, 0, CONTEXTS);
    generator_on = 1'b1;
    wait_cycles(600);

    // Mask-row read cut off, then a read of another row in the first cycle
    // after the release
    id = post_read(ADDR_MASK + 16'(32 * rule_a + 4 * 3));
    axi_reset_during(id, 4, 1'b1, 2);
    void'(post_read(ADDR_MASK + 16'(32 * rule_b + 4 * 5)));
    void'(post_read(ADDR_MASK + 16'(32 * rule_a + 4 * 3)));
    void'(post_read(ADDR_STATUS));
    void'(post_read(ADDR_CONTROL));
    axi_wait_all();
    wait_cycles(200);

    // Mask read held behind a stalled batch test and a short AXI reset:
    // the core finishes the access long after the release
    sink_mode = 2;
    wait_cycles(400);
    id = post_read(ADDR_MASK + 16'(32 * rule_b + 4 * 4));
    wait_cycles(60);
    $display("mask read with the batch test stalled: %s after 60 cycles",
             choose(axi_completed >= id, "done", "still waiting"));
    sink_mode = 1;
    axi_wait(id);
    $display("mask read latency with the batch test stalled: %0d cycles",
             axi_result_edge[id] - axi_address_edge[id]);
    sink_mode = 2;
    wait_cycles(400);
    id = post_read(ADDR_MASK + 16'(32 * rule_a + 4 * 1));
    axi_reset_during(id, 4, 1'b0, 2);
    void'(post_read(ADDR_MASK + 16'(32 * rule_b + 4 * 7)));
    void'(post_read(ADDR_MASK + 16'(32 * rule_a + 4 * 2)));
    wait_cycles(100);
    sink_mode = 1;
    axi_wait_all();
    wait_cycles(200);

    // Fragment read cut off at its address transfer
    id = post_read(ADDR_FRAGMENT + 16'(4 * (256 * 3 + generator_pool[3][1])));
    axi_reset_during(id, 3, 1'b0);
    void'(post_read(ADDR_MASK + 16'(32 * rule_a + 4 * 6)));
    void'(post_read(ADDR_FRAGMENT + 16'(4 * (256 * 1 + generator_pool[1][2]))));
    axi_wait_all();
    wait_cycles(200);

    // Action read cut off, then an action read of the same row
    id = post_read(ADDR_ACTION + 16'(4 * rule_a));
    axi_reset_during(id, 4, 1'b0);
    void'(post_read(ADDR_ACTION + 16'(4 * (rule_a ^ 1))));
    void'(post_read(ADDR_ACTION + 16'(4 * rule_b)));
    axi_wait_all();
    wait_cycles(200);

    // Mask write cut off: it lands whole or not at all
    new_value = random_word();
    old_value = model_mask[rule_b][64 +: 32];
    id = axi_post(1'b1, ADDR_MASK + 16'(32 * rule_b + 4 * 2), new_value, 32'h0, OKAY, 1'b0);
    axi_reset_during(id, 2, 1'b0, 2);
    void'(post_read(ADDR_MASK + 16'(32 * rule_a + 4 * 5)));
    axi_read(ADDR_MASK + 16'(32 * rule_b + 4 * 2), value, response);
    if (response != OKAY || (value != old_value && value != new_value))
      fail($sformatf("mask word after a cut-off write: %08h (response %0d), expected %08h or %08h",
                     value, response, old_value, new_value));
    else
      $display("cut-off mask write %s", choose(value == new_value, "took effect", "was dropped"));
    model_mask[rule_b][64 +: 32] = value;
    void'(post_read(ADDR_MASK + 16'(32 * rule_b + 4 * 1)));
    void'(post_read(ADDR_MASK + 16'(32 * rule_b + 4 * 3)));
    axi_wait_all();

    // Write in the first cycle after a plain AXI reset
    while (!axi_edge)
      @(tick);
    wait_mid_cycle();
    axi_rst_n = 1'b0;
    model_status = 3'b000;
    wait_cycles(10);
    while (!axi_edge)
      @(tick);
    wait_mid_cycle();
    axi_rst_n = 1'b1;
    set_action(rule_b, 1'b0, 77, 3);
    void'(post_read(ADDR_ACTION + 16'(4 * rule_b)));
    axi_wait_all();

    wait_cycles(500);
    generator_close();
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Run: configuration meeting traffic
  // ---------------------------------------------------------------
  // A read and a write of one address offered together (order 0), the
  // write one AXI cycle after the read (1) or the read after the write
  // (2). One address is taken first, the other with or after the first
  // one's response, and the read sees the value of the order taken.
  task automatic axi_read_write_together(logic [15:0] address, logic [31:0] new_value, int order);
    logic [31:0] old_value;
    logic [31:0] compare;
    longint      aw_edge;
    longint      w_edge;
    longint      ar_edge;
    longint      b_edge;
    longint      r_edge;
    logic [33:0] read;
    logic [1:0]  write_response;
    int          guard;
    axi_wait_all();
    model_read(address, old_value, compare);
    while (!axi_edge)
      @(tick);
    axi_hold      = 1'b1;
    s_axi_awaddr  = address;
    s_axi_araddr  = address;
    s_axi_wdata   = new_value;
    s_axi_wstrb   = 4'hF;
    s_axi_arvalid = (order != 2);
    s_axi_awvalid = (order != 1);
    s_axi_wvalid  = (order != 1);
    s_axi_bready  = 1'b1;
    s_axi_rready  = 1'b1;
    aw_edge = 0;
    w_edge  = 0;
    ar_edge = 0;
    b_edge  = 0;
    r_edge  = 0;
    guard   = 0;
    while ((w_edge == 0 || ar_edge == 0 || b_edge == 0 || r_edge == 0) && guard < 600) begin
      @(tick);
      guard++;
      if (!axi_edge)
        continue;
      if (axi_aw_hs) begin
        aw_edge       = cycle;
        s_axi_awvalid = 1'b0;
      end
      if (axi_w_hs) begin
        w_edge       = cycle;
        s_axi_wvalid = 1'b0;
      end
      if (axi_ar_hs) begin
        ar_edge       = cycle;
        s_axi_arvalid = 1'b0;
      end
      if (axi_b_hs) begin
        b_edge         = cycle;
        write_response = axi_last_write_response;
      end
      if (axi_r_hs) begin
        r_edge = cycle;
        read   = axi_last_read;
      end
      clear_axi_handshakes();
      if (guard == 2 && order == 1) begin
        s_axi_awvalid = 1'b1;
        s_axi_wvalid  = 1'b1;
      end
      if (guard == 2 && order == 2)
        s_axi_arvalid = 1'b1;
    end
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    axi_hold     = 1'b0;
    $display("read and write of %04h (order %0d): address transfers at AR %0d, AW %0d; responses R %0d, B %0d",
             address, order, ar_edge, aw_edge, r_edge, b_edge);
    if (guard >= 600) begin
      fail("read and write offered together: not all transfers completed");
      return;
    end
    if (ar_edge == aw_edge)
      fail($sformatf("read and write addresses taken at one edge (%0d)", ar_edge));
    else if (ar_edge < aw_edge && aw_edge < r_edge)
      fail($sformatf("write address taken at edge %0d while the read taken at %0d waited for its response (%0d)",
                     aw_edge, ar_edge, r_edge));
    else if (aw_edge < ar_edge && ar_edge < b_edge)
      fail($sformatf("read address taken at edge %0d while the write taken at %0d waited for its response (%0d)",
                     ar_edge, aw_edge, b_edge));
    if (write_response != OKAY || read[33:32] != OKAY)
      fail($sformatf("read and write together: responses %0d and %0d", read[33:32], write_response));
    else if (read[31:0] != (ar_edge < aw_edge ? old_value : new_value))
      fail($sformatf("read of %04h taken %s the write returned %08h, expected %08h", address,
                     choose(ar_edge < aw_edge, "before", "after"), read[31:0],
                     ar_edge < aw_edge ? old_value : new_value));
    model_axi_response(1'b1, address, new_value, write_response);
  endtask

  // Read response held with s_axi_rready low while the next access, a
  // write or a read, is offered. Nothing of the next access may be taken
  // before the held response transfers, and the held response must keep
  // its value.
  task automatic axi_held_read(logic [15:0] address, logic next_write, logic [15:0] next_address,
                               logic [31:0] next_data, int hold_cycles);
    logic [31:0] held_value;
    logic [31:0] held_compare;
    logic [31:0] next_value;
    logic [31:0] next_compare;
    longint      rvalid_edge;
    longint      r_edge;
    longint      next_edge;
    longint      done_edge;
    logic [33:0] held_read;
    logic [33:0] next_read;
    logic [1:0]  write_response;
    int          guard;
    axi_wait_all();
    model_read(address, held_value, held_compare);
    while (!axi_edge)
      @(tick);
    axi_hold      = 1'b1;
    s_axi_araddr  = address;
    s_axi_arvalid = 1'b1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    rvalid_edge = 0;
    r_edge      = 0;
    next_edge   = 0;
    done_edge   = 0;
    guard       = 0;
    while (done_edge == 0 && guard < 600) begin
      @(tick);
      guard++;
      if (!axi_edge)
        continue;

      // held read
      if (axi_ar_hs && rvalid_edge == 0)
        s_axi_arvalid = 1'b0;
      if (s_axi_rvalid && rvalid_edge == 0) begin
        rvalid_edge = cycle;
        if (next_write) begin
          s_axi_awaddr  = next_address;
          s_axi_awvalid = 1'b1;
          s_axi_wdata   = next_data;
          s_axi_wstrb   = 4'hF;
          s_axi_wvalid  = 1'b1;
          s_axi_bready  = 1'b1;
        end else begin
          s_axi_araddr  = next_address;
          s_axi_arvalid = 1'b1;
        end
      end
      if (axi_r_hs && r_edge == 0) begin
        r_edge       = cycle;
        held_read    = axi_last_read;
        s_axi_rready = 1'b0;
      end else if (rvalid_edge != 0 && r_edge == 0 && cycle >= rvalid_edge + 2 * hold_cycles) begin
        s_axi_rready = 1'b1;
      end

      // next access
      if (rvalid_edge != 0 && (axi_aw_hs || axi_w_hs || axi_ar_hs)) begin
        if (next_edge == 0)
          next_edge = cycle;
        if (r_edge == 0)
          fail($sformatf("%s of the next access taken at edge %0d while the read response of %04h waited (valid since %0d)",
                         choose(next_write, "write address or data", "read address"), cycle, address,
                         rvalid_edge));
      end
      if (axi_aw_hs && rvalid_edge != 0)
        s_axi_awvalid = 1'b0;
      if (axi_w_hs && rvalid_edge != 0)
        s_axi_wvalid = 1'b0;
      if (axi_ar_hs && rvalid_edge != 0) begin
        s_axi_arvalid = 1'b0;
        s_axi_rready  = 1'b1;
      end
      if (axi_b_hs) begin
        done_edge      = cycle;
        write_response = axi_last_write_response;
      end
      if (axi_r_hs && r_edge != cycle) begin
        done_edge = cycle;
        next_read = axi_last_read;
      end
      clear_axi_handshakes();
    end
    s_axi_bready  = 1'b0;
    s_axi_rready  = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid  = 1'b0;
    axi_hold      = 1'b0;
    $display("read of %04h held from edge %0d to %0d, next %s of %04h taken at %0d, done at %0d",
             address, rvalid_edge, r_edge, choose(next_write, "write", "read"), next_address, next_edge, done_edge);
    if (guard >= 600) begin
      fail($sformatf("held read of %04h: not all transfers completed", address));
      return;
    end
    if (held_read[33:32] != OKAY)
      fail($sformatf("held read of %04h: response %0d, expected OKAY", address, held_read[33:32]));
    else if ((held_read[31:0] & held_compare) != (held_value & held_compare))
      fail($sformatf("held read of %04h: data %08h, expected %08h", address, held_read[31:0], held_value));
    if (next_write) begin
      if (write_response != OKAY)
        fail($sformatf("write of %04h after a held read: response %0d", next_address, write_response));
      model_axi_response(1'b1, next_address, next_data, write_response);
    end else begin
      model_read(next_address, next_value, next_compare);
      if (next_read[33:32] != OKAY)
        fail($sformatf("read of %04h after a held read: response %0d", next_address, next_read[33:32]));
      else if ((next_read[31:0] & next_compare) != (next_value & next_compare))
        fail($sformatf("read of %04h after a held read: data %08h, expected %08h", next_address,
                       next_read[31:0], next_value));
    end
  endtask

  task automatic run_config();
    int          pool_b [4][$];
    int          rules_a [$];
    int          rules_b [$];
    int          fragment;
    int          rule;
    int          partition;
    int          id;
    int          same_fragment;
    int          first_bit;
    int          shift;
    int          quiet_fragment;
    logic [31:0] value;
    logic [1:0]  response;
    logic [255:0] mask;
    longint      edge_response;
    cycle_limit = 60000;

    // Pool A in traffic, pool B configured to never hit
    configure_random(12, 0, 1);
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 6; i++) begin
        do
          fragment = random_below(256);
        while ((fragment inside {generator_pool[p]}) || (fragment inside {pool_b[p]}));
        pool_b[p].push_back(fragment);
        set_fragment(256 * p + fragment, 0, 16'h0000);
      end
    end
    // Rules A over pool A, with distinct IDs 0..19; rules B beside them
    // (same action row, same mask row) over pool B, IDs 100 and up
    for (int i = 0; i < 20; i++) begin
      do
        rule = random_below(RULES);
      while ((rule inside {rules_a}) || ((rule ^ 1) inside {rules_a}) || ((rule ^ 4) inside {rules_a}));
      rules_a.push_back(rule);
      partition = (rule >> 2) & 3;
      first_bit = generator_pool[partition][random_below(12)];
      mask      = bits(first_bit, generator_pool[partition][random_below(12)]);
      set_rule(rule, mask, i, i + 3);
    end
    foreach (rules_a[i]) begin
      rule = rules_a[i] ^ ((i % 2 == 0) ? 1 : 4);
      rules_b.push_back(rule);
      partition = (rule >> 2) & 3;
      set_rule(rule, bits(pool_b[partition][i % 6]), 100 + i, 50, 1'b0);
    end
    axi_wait_all();
    sink_mode    = 1;
    sink_percent = 85;
    generator_setup(0, 6, 8, 30, 3, 0, CONTEXTS);
    generator_on = 1'b1;
    wait_cycles(300);

    // Rules B: masks rewritten during traffic with the action off, then
    // enabled; no packet yet holds a pool B fragment
    foreach (rules_b[i]) begin
      rule      = rules_b[i];
      partition = (rule >> 2) & 3;
      set_mask(rule, bits(pool_b[partition][i % 6], pool_b[partition][(i + 1) % 6]));
      void'(post_read(ADDR_MASK + 16'(32 * (rules_a[i]) + 4 * random_below(8))));
    end
    axi_wait_all();
    foreach (rules_b[i]) begin
      set_action(rules_b[i], 1'b1, 100 + i, 60 + i);
      void'(post_read(ADDR_ACTION + 16'(4 * rules_a[i])));
      void'(post_read(ADDR_ACTION + 16'(4 * rules_b[i])));
    end
    // Pool B entries rewritten to hit
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < pool_b[p].size(); i++) begin
        shift = random_below(4);
        set_fragment(256 * p + pool_b[p][i], shift, 16'(random_word() | 16'h00FF));
        void'(post_read(ADDR_FRAGMENT + 16'(4 * (256 * p + generator_pool[p][i]))));
      end
    end
    // Flow tags of settled contexts
    for (int c = 0; c < CONTEXTS; c += 9)
      if (!context_busy[c])
        void'(post_read(ADDR_FLOW_TAG + 16'(4 * c)));
    axi_wait_all();
    wait_cycles(200);

    // Traffic over both pools
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < pool_b[p].size(); i++)
        generator_pool[p].push_back(pool_b[p][i]);
    end
    wait_cycles(1500);

    // Action words rewritten in traffic: the packets ended before the
    // response may use either word
    foreach (rules_a[i]) begin
      if (i % 3 != 0)
        continue;
      // Packets that end while the write is in flight may see either word
      rule  = rules_a[i];
      value = action_value(1'b1, 150 + i, 99);
      model_action_other[rule] = value;
      model_mask_other[rule]   = model_mask[rule];
      rule_uncertain[rule]     = 1'b1;
      active_dirty             = 1'b1;
      widen_expected(rule, value);
      model_drop_uncertain = 1'b1;
      id = post_write(ADDR_ACTION + 16'(4 * rule), value);
      axi_wait(id);
      rule_uncertain[rule] = 1'b0;
      active_dirty         = 1'b1;
      void'(post_read(ADDR_ACTION + 16'(4 * (rule ^ 1))));
    end
    axi_wait_all();
    wait_cycles(300);

    // One fragment rewritten while events hit it
    same_fragment = 256 * 1 + generator_pool[1][0];
    value         = {1'b1, 11'h0, 4'd2, ~model_fragment[same_fragment][15:0]};
    model_fragment_other[same_fragment] = value;
    fragment_uncertain[same_fragment]   = 1'b1;
    id = post_write(ADDR_FRAGMENT + 16'(4 * same_fragment), value);
    axi_wait(id);
    fragment_uncertain[same_fragment] = 1'b0;
    void'(post_read(ADDR_FRAGMENT + 16'(4 * same_fragment)));
    wait_cycles(600);

    // CONTROL.enable off and on in traffic
    id = post_write(ADDR_CONTROL, 32'h0);
    axi_wait(id);
    edge_response = axi_result_edge[id];
    for (int i = 0; i < 40; i++) begin
      @(tick);
      if (cycle >= edge_response && (evt_ready != 4'h0 || end_ready))
        fail($sformatf("ready high %0d cycles after CONTROL.enable was cleared", cycle - edge_response));
    end
    void'(post_read(ADDR_CONTROL));
    id = post_write(ADDR_CONTROL, 32'h1);
    axi_wait(id);
    wait_cycles(600);

    // Read and write of one address meeting
    fragment = 256 * 2 + 255;
    while ((255 inside {generator_pool[2]}) || (255 inside {pool_b[2]}))
      fragment--;
    set_fragment(fragment, 0, 16'h0000);
    axi_read_write_together(ADDR_FRAGMENT + 16'(4 * fragment), 32'h0012_3456, 0);
    axi_read_write_together(ADDR_FRAGMENT + 16'(4 * fragment), 32'h0034_5678, 1);
    axi_read_write_together(ADDR_FRAGMENT + 16'(4 * fragment), 32'h0056_789A, 2);
    void'(post_read(ADDR_FRAGMENT + 16'(4 * fragment)));
    axi_wait_all();
    quiet_fragment = fragment;

    // Error responses and STATUS
    void'(axi_post(1'b0, 16'h0800, 32'h0, 32'h0, DECERR, 1'b1));
    void'(post_read(ADDR_STATUS));
    void'(axi_post(1'b1, ADDR_EVENT_COUNT, 32'h5, 32'h0, SLVERR, 1'b1));
    void'(axi_post(1'b1, ADDR_FLOW_TAG + 16'h10, 32'h5, 32'h0, SLVERR, 1'b1));
    void'(axi_post(1'b1, 16'h3000, 32'h5, 32'h0, DECERR, 1'b1));
    void'(post_read(ADDR_STATUS));
    void'(post_write(ADDR_STATUS, 32'h1));
    void'(post_read(ADDR_STATUS));
    void'(post_write(ADDR_STATUS, 32'h6));
    void'(post_read(ADDR_STATUS));
    void'(post_read(ADDR_INFO));
    // Partial strobes write the whole word
    fragment = 256 * 3 + pool_b[3][5];
    void'(axi_post(1'b1, ADDR_FRAGMENT + 16'(4 * fragment), model_fragment[fragment] | 32'h4000_0000, 32'h0,
                   OKAY, 1'b1, 4'h1, 1'b1));
    axi_wait_all();
    model_fragment[fragment] = model_fragment[fragment] | 32'h4000_0000;
    void'(post_read(ADDR_FRAGMENT + 16'(4 * fragment)));
    void'(post_read(ADDR_FRAGMENT + 16'(4 * fragment + 2)));
    axi_wait_all();

    // Read responses held back, the next access offered meanwhile; the
    // core's last response was an error before each STATUS read
    void'(axi_post(1'b0, 16'h0800, 32'h0, 32'h0, DECERR, 1'b1));
    axi_held_read(ADDR_STATUS, 1'b1, ADDR_FRAGMENT + 16'(4 * quiet_fragment), 32'h0024_6801, 4);
    void'(axi_post(1'b1, ADDR_PACKET_COUNT, 32'h5, 32'h0, SLVERR, 1'b1));
    axi_held_read(ADDR_STATUS, 1'b0, ADDR_FRAGMENT + 16'(4 * quiet_fragment), 32'h0, 4);
    axi_held_read(ADDR_FRAGMENT + 16'(4 * quiet_fragment), 1'b0, ADDR_INFO, 32'h0, 3);
    axi_held_read(ADDR_FRAGMENT + 16'(4 * quiet_fragment), 1'b1, ADDR_FRAGMENT + 16'(4 * quiet_fragment),
                  32'h0013_5790, 3);
    void'(post_read(ADDR_FRAGMENT + 16'(4 * quiet_fragment)));
    void'(post_write(ADDR_STATUS, 32'h7));
    axi_wait_all();
    wait_cycles(300);

    generator_close();
    drain();
    drop_optional();
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Run: dedupe of alert IDs
  // ---------------------------------------------------------------
  task automatic run_dedupe();
    int f [4][8];
    int full [$];
    int packet_a [$];
    int packet_b [$];
    int packet_c [$];
    cycle_limit = 30000;
    for (int p = 0; p < 4; p++) begin
      for (int i = 0; i < 8; i++) begin
        f[p][i] = 256 * p + 1 + i;
        set_fragment(f[p][i], 4, 16'hFFFF);
      end
    end
    // ID 7: first of three rules in three partitions wins
    set_rule(rule_number(0, 0, 2), bits(1), 7, 1);
    set_rule(rule_number(0, 1, 1), bits(1), 7, 2);
    set_rule(rule_number(33, 0, 2), bits(1), 7, 3);
    // ID 9: a disabled rule claims nothing
    set_rule(rule_number(1, 0, 0), bits(2), 9, 4, 1'b0);
    set_rule(rule_number(2, 2, 1), bits(2), 9, 5);
    // ID 11: the wider rule first
    set_rule(rule_number(6, 1, 0), bits(3, 4), 11, 6);
    set_rule(rule_number(6, 1, 1), bits(4), 11, 7);
    // ID 12: one rule per partition in step 63
    set_rule(rule_number(63, 0, 0), bits(5), 12, 8);
    set_rule(rule_number(63, 1, 1), bits(5), 12, 9);
    set_rule(rule_number(63, 2, 2), bits(5), 12, 10);
    set_rule(rule_number(63, 3, 3), bits(5), 12, 11);
    // IDs 13 and 14 both reported
    set_rule(rule_number(12, 2, 0), bits(6), 13, 12);
    set_rule(rule_number(12, 2, 1), bits(6), 14, 13);
    // ID 15 in every row of partition 3, one mask each
    for (int k = 0; k < 64; k += 7) begin
      set_rule(rule_number(k, 3, k % 4), bits(7), 15, 14);
    end
    axi_wait_all();
    sink_mode = 0;

    full     = '{f[0][0], f[1][0], f[0][1], f[2][1], f[1][3], f[0][4], f[1][4], f[2][4], f[3][4], f[2][5], f[3][6]};
    packet_a = '{f[1][2], f[1][3], f[1][0], f[3][6]};
    packet_b = '{f[1][3], f[3][4]};
    packet_c = '{f[2][1], f[0][1]};

    // Separate batches
    send_packet(1, full, 32'h1111_0001);
    wait_quiet();
    send_packet(2, packet_a, 32'h1111_0002);
    wait_quiet();
    send_packet(1, full, 32'h1111_0003);
    wait_quiet();

    // Full batches with equal and different vectors, same contexts again
    send_filler(100);
    for (int i = 0; i < 8; i++) begin
      send_packet(3 + i, (i % 3 == 0) ? full : (i % 3 == 1) ? packet_a : packet_b, 32'h2222_0000 + 32'(i), i);
    end
    wait_quiet();
    check_batched(packet_sequence - 8, packet_sequence - 8 + batch_contexts - 1);

    // One context twice in a row, and a packet with no event
    send_filler(100);
    send_packet(7, full, 32'h3333_0001);
    send_packet(7, packet_c, 32'h3333_0002);
    send_packet(7, full, 32'h3333_0003);
    send_end(8, 32'h3333_0004);
    wait_quiet();

    // Random packets over the same fragments
    for (int p = 0; p < 4; p++) begin
      generator_pool[p].delete();
      for (int i = 0; i < 8; i++) begin
        generator_pool[p].push_back(1 + i);
      end
    end
    sink_mode    = 1;
    sink_percent = 60;
    generator_setup(0, 6, 2, 12, 3, 20, 60);
    generator_on = 1'b1;
    wait_cycles(2500);
    generator_close();
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Run: alert backpressure
  // ---------------------------------------------------------------
  task automatic run_backpressure();
    int common [$];
    int rows [$];
    int fragments [$];
    int rule;
    int k;
    longint start;
    logic [31:0] value;
    logic [1:0]  response;
    cycle_limit = 400000;
    for (int p = 0; p < 4; p++) begin
      common.push_back(256 * p + 1);
      set_fragment(256 * p + 1, 4, 16'hFFFF);
    end
    // 20 rules on the common fragments, distinct IDs
    for (int i = 0; i < 20; i++) begin
      set_rule(rule_number(i / 4, i % 4, (i + 1) % 4), bits(1), i, i);
    end
    // One rule in each of rows 40 to 63, on its own fragment
    for (k = 40; k < 64; k++) begin
      rule = rule_number(k, k % 4, (k / 4) % 4);
      set_fragment(256 * (k % 4) + 10 + k, 4, 16'hFFFF);
      set_rule(rule, bits(10 + k), 40 + k, k);
    end
    axi_wait_all();

    // Batch of 4 x 20 alerts through a stalled sink
    sink_mode = 2;
    send_filler(120);
    for (int i = 0; i < 4; i++) begin
      send_packet(1 + i, common, 32'h4444_0000 + 32'(i), i);
    end
    wait_cycles(600);
    if (alerts_received != 0)
      fail("alert taken while alert_ready was low");
    $display("backpressure: %0d alerts waiting with alert_ready low", outstanding_alerts());
    // More alerts wait than the alert queue holds, so it is full
    if (outstanding_alerts() <= ALERT_CAPACITY)
      fail("bench: too few alerts waiting to fill the alert queue");
    axi_read(ADDR_ALERT_COUNT, value, response);
    if (response != OKAY || value != 32'(alerts_since_reset + ALERT_CAPACITY))
      fail($sformatf("ALERT_COUNT %0d (response %0d) with the alert queue full, expected %0d", value, response,
                     alerts_since_reset + ALERT_CAPACITY));
    sink_mode    = 1;
    sink_percent = 30;
    drain();
    check_batched(1, batch_contexts);

    // Sink stalled from before a batch of 61 to 68 alerts, the last ones
    // from the last rows, so the alert queue fills near the batch's end
    for (int n = 1; n <= 8; n++) begin
      sink_mode = 2;
      send_filler(120);
      for (int i = 0; i < 3; i++) begin
        send_packet(10 + i, common, 32'h5555_0000 + 32'(16 * n + i), i);
      end
      fragments.delete();
      for (k = 64 - n; k < 64; k++) begin
        fragments.push_back(256 * (k % 4) + 10 + k);
      end
      send_packet(13, fragments, 32'h5555_0100 + 32'(n));
      wait_cycles(400);
      sink_mode = (n % 2 == 0) ? 0 : 1;
      sink_percent = 50;
      drain();
    end

    // Full alert queue, then a batch whose last N rows hit: the completion
    // queue fills at the end of the batch for some N
    for (int n = 8; n <= 24; n += 2) begin
      sink_mode = 2;
      send_filler(120);
      for (int i = 0; i < 4; i++) begin
        send_packet(20 + i, common, 32'h6666_0000 + 32'(16 * n + i), i);
      end
      fragments.delete();
      for (k = 64 - n; k < 64; k++) begin
        fragments.push_back(256 * (k % 4) + 10 + k);
      end
      send_packet(24, fragments, 32'h6666_1000 + 32'(n));
      send_packet(25, fragments, 32'h6666_2000 + 32'(n));
      wait_cycles(350);
      sink_mode = 0;
      drain();
    end
    check_counters();

    every_rule_every_macro();
    check_counters();
  endtask

  // Rule (k, p, m) requires quad (k + 16m) mod 64 of partition p, so every
  // macro holds every mask bit once, and reports alert ID R mod 256. A full
  // batch of packets that hit every fragment fills all 96 bits of every
  // step word through a stalled sink, then a batch of packets with four
  // quads each, then packets with three fragments of a quad.
  function automatic int quad_of(int rule);
    return ((rule >> 4) + 16 * (rule & 3)) % 64;
  endfunction

  task automatic every_rule_every_macro();
    int everything [$];
    int some [$];
    int context_id;
    int quad;
    for (int f = 0; f < FRAGMENTS; f++)
      set_fragment(f, 4, 16'hFFFF);
    for (int r = 0; r < RULES; r++) begin
      quad = quad_of(r);
      set_rule(r, bits(4 * quad, 4 * quad + 1, 4 * quad + 2, 4 * quad + 3), r % 256, r >> 4);
    end
    axi_wait_all();

    for (int b = 0; b < 256; b++)
      for (int p = 0; p < 4; p++)
        everything.push_back(256 * p + b);
    sink_mode = 2;
    for (int i = 0; i < batch_contexts; i++)
      foreach (everything[e])
        send_event(e % LANES, 1 + i, everything[e], hit_offset(everything[e]));
    send_filler(100);
    for (int i = 0; i < batch_contexts; i++)
      send_end(1 + i, 32'hD000_0000 + 32'(i));
    wait_cycles(800);
    sink_mode    = 1;
    sink_percent = 50;
    drain(batch_drop_cycles());

    sink_mode = 0;
    for (int i = 0; i < batch_contexts; i++)
      for (int q = 0; q < 4; q++)
        for (int p = 0; p < 4; p++) begin
          some.push_back(256 * p + 4 * ((11 * i + 7 * p) % 64) + q);
          send_event(p, 10 + i, some[$], hit_offset(some[$]));
        end
    send_filler(100);
    for (int i = 0; i < batch_contexts; i++)
      send_end(10 + i, 32'hD100_0000 + 32'(i));
    drain(batch_drop_cycles());

    for (int f = 0; f < 256; f++) begin
      context_id = 20 + f % 100;
      for (int q = 0; q < 4; q++)
        if (4 * (f / 4) + q != f)
          for (int p = 0; p < 4; p++)
            send_event(p, context_id, 256 * p + 4 * (f / 4) + q, hit_offset(256 * p + 4 * (f / 4) + q));
      send_end(context_id, 32'hD200_0000 + 32'(f));
    end
    drain(batch_drop_cycles());
  endtask

  // ---------------------------------------------------------------
  // Run: one-context batches after full ones and after reset (DR-2)
  // ---------------------------------------------------------------
  task automatic run_short_batch();
    int all [$];
    int first;
    cycle_limit = 30000;
    all = '{256 * 0 + 10, 256 * 1 + 11, 256 * 2 + 12, 256 * 3 + 13};
    set_fragments_always(all);
    set_rule(rule_number(5, 0, 1), bits(10), 1, 1);
    set_rule(rule_number(20, 1, 3), bits(11), 2, 2);
    set_rule(rule_number(40, 2, 0), bits(12), 3, 3);
    set_rule(rule_number(63, 3, 2), bits(13), 4, 4);
    axi_wait_all();
    sink_mode = 0;

    for (int round = 0; round < 3; round++) begin
      // Full batch with hits in every slot
      send_filler(100);
      first = int'(packet_sequence);
      for (int i = 0; i < batch_contexts; i++) begin
        send_packet(1 + i, all, 32'h7000_0000 + 32'(16 * round + i), i);
      end
      wait_quiet();
      check_batched(first, first + batch_contexts - 1);
      // Then one context: none, one rule, then two contexts
      send_end(10 + round, 32'h7100_0000 + 32'(round));
      wait_quiet();
      send_packet(20 + round, '{all[round + 1]}, 32'h7200_0000 + 32'(round));
      wait_quiet();
      send_packet(30, '{all[0]}, 32'h7300_0000 + 32'(round));
      send_packet(31, '{all[3]}, 32'h7300_0100 + 32'(round));
      send_end(32, 32'h7300_0200 + 32'(round));
      wait_quiet();
    end

    // Full batch, core reset while idle, then one context
    for (int round = 0; round < 2; round++) begin
      send_filler(100);
      for (int i = 0; i < batch_contexts; i++) begin
        send_packet(1 + i, all, 32'h7400_0000 + 32'(16 * round + i), i);
      end
      wait_quiet();
      core_reset_pulse(10);
      wait_cycles(20);
      if (round == 0)
        send_end(40, 32'h7500_0000);
      else
        send_packet(41, '{all[2]}, 32'h7500_0001);
      wait_quiet();
      send_packet(42, '{all[1], all[3]}, 32'h7500_0002);
      wait_quiet();
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Run: back-to-back batches (DR-4)
  // ---------------------------------------------------------------
  task automatic run_back_to_back();
    int late [$];
    int early [$];
    int late_rows [$];
    int early_rows [$];
    int first;
    cycle_limit = 30000;
    late_rows  = '{55, 58, 61, 63};
    early_rows = '{0, 1, 4, 8};
    for (int p = 0; p < 4; p++) begin
      late.push_back(256 * p + 20);
      early.push_back(256 * p + 21);
    end
    set_fragments_always(late);
    set_fragments_always(early);
    // Rows 61, 63 and 0 share alert ID 9, so the last alerts of a batch
    // (row 63) are drops, and the next batch reports the ID again (row 0)
    foreach (late_rows[i]) begin
      set_rule(rule_number(late_rows[i], late_rows[i] % 4, (i + 1) % 4), bits(20),
               late_rows[i] >= 61 ? 9 : 30 + i, i);
    end
    foreach (early_rows[i]) begin
      set_rule(rule_number(early_rows[i], early_rows[i] % 4, i % 4), bits(21),
               early_rows[i] == 0 ? 9 : 40 + i, 10 + i);
    end
    // Same ID in the same partition, rows 62 and 1
    set_rule(rule_number(62, 2, 1), bits(20), 10, 20);
    set_rule(rule_number(1, 2, 1), bits(21), 10, 21);
    axi_wait_all();

    for (int round = 0; round < 6; round++) begin
      sink_mode    = (round < 2) ? 0 : (round < 4) ? 1 : 2;
      sink_percent = 40;
      send_filler(100);
      first = int'(packet_sequence);
      // Batch N: hits in the last rows; batch N+1: hits in the first rows,
      // slot 0 on the same context in odd rounds
      for (int i = 0; i < batch_contexts; i++) begin
        send_packet(1 + i, late, 32'h8000_0000 + 32'(16 * round + i), i);
      end
      for (int i = 0; i < batch_contexts; i++) begin
        send_packet((round % 2 == 1 && i == 0) ? 1 : 10 + i, early, 32'h8100_0000 + 32'(16 * round + i), i);
      end
      if (sink_mode == 2) begin
        wait_cycles(250);
        sink_mode = 0;
      end
      wait_quiet();
      check_batched(first, first + 2 * batch_contexts - 1);
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Run: context reuse in the cycle after its packet-end (DR-9, DR-1)
  // ---------------------------------------------------------------
  task automatic run_reuse();
    int     x;
    int     y;
    int     context_id;
    longint load_bound;
    longint target;
    cycle_limit = 40000;
    x = 30;
    y = 31;
    set_fragments_always('{x, y});
    for (int p = 1; p < 4; p++) begin
      set_fragments_always('{256 * p + 30, 256 * p + 31});
    end
    set_rule(rule_number(10, 0, 0), bits(x), 1, 1);
    set_rule(rule_number(10, 0, 1), bits(y), 2, 2);
    set_rule(rule_number(10, 0, 2), bits(x, y), 3, 3);
    set_rule(rule_number(62, 1, 0), bits(30), 4, 4);
    set_rule(rule_number(62, 1, 1), bits(31), 5, 5);
    axi_wait_all();
    sink_mode = 0;

    // Last event with the packet-end, the next packet's event one cycle
    // later on another lane
    for (int lane = 0; lane < 4; lane++) begin
      context_id = 5 + lane;
      send_event((lane + 2) % 4, context_id, x, hit_offset(x));
      wait_stimulus();
      send_end(context_id, 32'h9000_0000 + 32'(lane), 1'b0);
      send_event(lane, context_id, x, hit_offset(x), 0, 1);
      send_event((lane + 1) % 4, context_id, y, hit_offset(y), ends_accepted + 1, 2);
      send_event((lane + 3) % 4, context_id, 256 + 31, hit_offset(256 + 31), ends_accepted + 1, 2);
      wait_stimulus();
      if (lane_accept_edge[lane] != end_accept_edge)
        fail($sformatf("reuse lane %0d: last event at edge %0d, packet-end at %0d", lane,
                       lane_accept_edge[lane], end_accept_edge));
      if (lane_accept_edge[(lane + 1) % 4] <= end_accept_edge)
        fail($sformatf("reuse lane %0d: next packet's event taken before the packet-end", lane));
      send_end(context_id, 32'h9100_0000 + 32'(lane));
      wait_quiet();
    end

    // Reuse behind a batch and a full pending queue: the reused context's
    // event waits in its lane register until the load, and that lane with
    // it, while the other lanes go on. The pin register in front of the
    // lane register takes one more event. The filler's batch alone takes
    // 65 cycles, so no packet-end after it is loaded sooner than that.
    for (int round = 0; round < 2; round++) begin
      target = ends_accepted + 9;
      send_filler(100);
      for (int i = 0; i < 8; i++) begin
        send_packet(40 + i, '{x, 256 + 30}, 32'h9200_0000 + 32'(16 * round + i), i);
      end
      send_event(0, 47, y, hit_offset(y), target, 2);
      send_event(0, 60, 256 + 31, hit_offset(256 + 31), target, 2);
      send_event(0, 62, 256 + 31, hit_offset(256 + 31), target, 2);
      send_event(1, 61, 256 + 30, hit_offset(256 + 30), target, 2);
      send_end(47, 32'h9300_0000 + 32'(round));
      wait_stimulus();
      load_bound = end_edge_of[100] + 65;
      $display("reuse behind a full pending queue: packet-end of context 47 at +%0d, its second one at +%0d, lane 0 free again at +%0d, lane 1 at +%0d cycles after the filler (load not before +65)",
               end_edge_before[47] - end_edge_of[100], end_edge_of[47] - end_edge_of[100],
               lane_accept_edge[0] - end_edge_of[100], lane_accept_edge[1] - end_edge_of[100]);
      if (lane_accept_edge[0] < load_bound)
        fail($sformatf("lane 0 took a second event behind one of a pending context at edge %0d (load not before %0d)",
                       lane_accept_edge[0], load_bound));
      if (end_edge_of[47] < load_bound)
        fail($sformatf("second packet-end of pending context 47 taken at edge %0d, before its first one could be loaded (%0d)",
                       end_edge_of[47], load_bound));
      if (lane_accept_edge[1] >= lane_accept_edge[0])
        fail("lane 1 waited for the event held on lane 0");
      send_end(60, 32'h9300_0001);
      send_end(61, 32'h9300_0002);
      send_end(62, 32'h9300_0003);
      wait_quiet();
    end

    // Second packet-end of the last slot's context while the batch header
    // still reads its flow tags. The pending queue is full behind the
    // filler, so the packet-ends after it write their tags one after
    // another as the batch starts and hold the header's reads back. The
    // first packet's alert must still carry the first tag.
    send_filler(100);
    for (int i = 0; i < batch_contexts; i++) begin
      send_packet(80 + i, '{x}, 32'h9400_0000 + 32'(i), i);
    end
    for (int i = 0; i < 5; i++) begin
      send_end(86 + i, 32'h9500_0000 + 32'(i));
    end
    send_event(1, 80 + batch_contexts - 1, y, hit_offset(y), ends_accepted + batch_contexts, 2);
    send_end(80 + batch_contexts - 1, 32'h9600_0000);
    wait_quiet();

    // Sustained reuse over two contexts
    generator_pool[0] = '{x, y};
    generator_pool[1] = '{30, 31};
    generator_pool[2] = '{30, 31};
    generator_pool[3] = '{30, 31};
    generator_setup(0, 2, 4, 16, 2, 70, 2);
    generator_on  = 1'b1;
    window_events = 0;
    window_cycles = 0;
    measuring     = 1'b1;
    wait_cycles(3000);
    measuring = 1'b0;
    $display("FIGURE reuse_event_rate_pct %0.2f", 100.0 * real'(window_events) / (4.0 * real'(window_cycles)));
    generator_close();
    drain();
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Run: the four action words of one row (DR-3)
  // ---------------------------------------------------------------
  task automatic run_action_row();
    int row_rules [$];
    int fragments [$];
    int rule;
    cycle_limit = 30000;
    // Rules 148 to 151 share one action row and lie in partition 1, row 9
    for (int m = 0; m < 4; m++) begin
      fragments.push_back(256 * 1 + 40 + m);
      set_fragment(256 * 1 + 40 + m, 4, 16'hFFFF);
      set_mask(148 + m, bits(40 + m));
    end
    // Rules 800 to 803, partition 0, row 50
    for (int m = 0; m < 4; m++) begin
      fragments.push_back(256 * 0 + 44 + m);
      set_fragment(256 * 0 + 44 + m, 4, 16'hFFFF);
      set_mask(800 + m, bits(44 + m));
    end
    axi_wait_all();
    sink_mode = 0;

    // In turn, back to back
    for (int m = 0; m < 4; m++) begin
      set_action(148 + m, 1'b1, 50 + m, 10 + m);
    end
    // Reverse order, address and data apart, partial strobes
    for (int m = 3; m >= 0; m--) begin
      void'(axi_post(1'b1, ADDR_ACTION + 16'(4 * (800 + m)), action_value(1'b1, 60 + m, 20 + m), 32'h0,
                     OKAY, 1'b1, 4'(1 << m), 1'b1));
    end
    for (int m = 0; m < 4; m++) begin
      void'(post_read(ADDR_ACTION + 16'(4 * (148 + m))));
      void'(post_read(ADDR_ACTION + 16'(4 * (800 + m))));
    end
    axi_wait_all();
    send_packet(1, fragments, 32'hB000_0001);
    wait_quiet();

    // One word of a row rewritten, the others kept
    set_action(149, 1'b1, 70, 30);
    set_action(802, 1'b0, 62, 22);
    for (int m = 0; m < 4; m++) begin
      void'(post_read(ADDR_ACTION + 16'(4 * (148 + m))));
      void'(post_read(ADDR_ACTION + 16'(4 * (800 + m))));
    end
    axi_wait_all();
    send_packet(2, fragments, 32'hB000_0002);
    wait_quiet();

    // Writes and reads of one row interleaved
    set_action(150, 1'b1, 71, 31);
    void'(post_read(ADDR_ACTION + 16'(4 * 151)));
    set_action(151, 1'b1, 72, 32);
    void'(post_read(ADDR_ACTION + 16'(4 * 150)));
    set_action(148, 1'b1, 73, 33);
    set_action(802, 1'b1, 74, 34);
    set_action(803, 1'b1, 74, 35);
    axi_wait_all();
    for (int i = 0; i < 3; i++) begin
      send_packet(3 + i, fragments, 32'hB000_0003 + 32'(i), i);
    end
    wait_quiet();
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Run: directed cases of the reference model
  // ---------------------------------------------------------------
  logic [127:0] case_record [0:16383];

  task automatic run_case(string path);
    int          index;
    int          lane;
    int          kind;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [63:0] word;
    int          expected_count;
    logic [4:0]  links_used;
    links_used = 5'h0;
    for (int i = 0; i < 16384; i++) begin
      case_record[i] = '0;
    end
    $readmemh(path, case_record);
    expected_count = 0;
    for (int i = 0; i < 16384 && case_record[i][127:96] != 0; i++)
      if (case_record[i][127:96] == 5) begin
        word = {case_record[i][95:64], case_record[i][63:32]};
        case_expect[int'(word[6:0])].push_back(word);
        expected_count++;
      end
    $display("case %s: %0d expected alerts", path, expected_count);
    if (case_record[0][127:96] == 0)
      fail($sformatf("case %s is empty or missing", path));
    case_checking = 1'b1;
    index = 0;
    while (index < 16384 && case_record[index][127:96] != 0) begin
      kind = int'(case_record[index][127:96]);
      a    = case_record[index][95:64];
      b    = case_record[index][63:32];
      c    = case_record[index][31:0];
      if (kind != 2 && kind != 3)
        links_used = 5'h0;
      case (kind)
        1: begin
          wait_stimulus();
          axi_write(a[15:0], b);
        end
        // Event and packet-end records in a row go out together, one per
        // link; a second record for a link waits for the first to be taken
        2: begin
          if (links_used[a[1:0]]) begin
            wait_stimulus();
            links_used = 5'h0;
          end
          links_used[a[1:0]] = 1'b1;
          send_event(int'(a[1:0]), int'(b[6:0]), int'(c[25:16]), c[15:0]);
        end
        3: begin
          if (links_used[4]) begin
            wait_stimulus();
            links_used = 5'h0;
          end
          links_used[4] = 1'b1;
          send_end(int'(b[6:0]), c, 1'b0);
        end
        4: begin
          wait_stimulus();
          wait_cycles(int'(a));
        end
        5: ;
        6: begin
          wait_stimulus();
          void'(post_read_expect(a[15:0], b));
          axi_wait_all();
        end
        default: fail($sformatf("case %s record %0d: unknown kind %0d", path, index, kind));
      endcase
      index++;
    end
    drain();
    for (int ctx = 0; ctx < CONTEXTS; ctx++)
      for (int i = 0; i < case_expect[ctx].size(); i++) begin
        fail($sformatf("case %s: expected alert %s never came", path, alert_text(case_expect[ctx][i])));
      end
    for (int ctx = 0; ctx < CONTEXTS; ctx++) begin
      case_expect[ctx].delete();
    end
    case_checking = 1'b0;
  endtask

  task automatic run_cases();
    string names [3];
    cycle_limit  = 160000;
    sink_mode    = 1;
    sink_percent = 75;
    names = '{"functional.hex", "action_row.hex", "random.hex"};
    foreach (names[i]) begin
      run_case({"tests/cases/", names[i]});
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------
  // Start
  // ---------------------------------------------------------------
  event start_run;

  initial begin : main
    int seed;
    real edge_time [5];

    core_clk      = 1'b0;
    axi_clk       = 1'b0;
    core_rst_n    = 1'b0;
    axi_rst_n     = 1'b0;
    evt_valid     = 4'h0;
    end_valid     = 1'b0;
    end_context   = 7'h0;
    end_flow_tag  = 32'h0;
    alert_ready   = 1'b0;
    s_axi_awaddr  = 16'h0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata   = 32'h0;
    s_axi_wstrb   = 4'h0;
    s_axi_wvalid  = 1'b0;
    s_axi_bready  = 1'b0;
    s_axi_araddr  = 16'h0;
    s_axi_arvalid = 1'b0;
    s_axi_rready  = 1'b0;
    scan_en       = 1'b0;
    test_mode     = 1'b0;
    scan_in       = 48'h0;
    for (int l = 0; l < LANES; l++) begin
      evt_context[l]      = 7'h0;
      evt_fragment[l]     = 10'h0;
      evt_offset[l]       = 16'h0;
      lane_accept_edge[l] = 0;
    end
    first_event_edge = 0;
    first_end_edge   = 0;
    for (int c = 0; c < CONTEXTS; c++) begin
      end_edge_of[c]     = 0;
      end_edge_before[c] = 0;
    end

    error_count        = 0;
    cycle              = 0;
    run_start          = 0;
    cycle_limit        = 100000;
    lane_taken         = 4'h0;
    end_taken          = 1'b0;
    end_accept_edge    = 0;
    events_accepted    = 0;
    ends_accepted      = 0;
    sink_mode          = 0;
    sink_percent       = 100;
    alert_stalled      = 1'b0;
    alert_stalled_data = 64'h0;
    alert_valid_before = 1'b0;
    alert_rise_edge    = 0;
    alerts_received    = 0;
    alerts_since_reset = 0;
    last_alert_cycle   = 0;
    axi_state          = 0;
    axi_start          = 0;
    axi_aw_done        = 1'b0;
    axi_w_done         = 1'b0;
    axi_aw_hs          = 1'b0;
    axi_w_hs           = 1'b0;
    axi_b_hs           = 1'b0;
    axi_ar_hs          = 1'b0;
    axi_r_hs           = 1'b0;
    axi_hold           = 1'b0;
    axi_issued         = 0;
    axi_completed      = 0;
    axi_b_stalled      = 1'b0;
    axi_r_stalled      = 1'b0;
    axi_r_stalled_data = 34'h0;
    axi_last_read      = 34'h0;
    axi_last_write_response = 2'b00;
    axi_op             = '0;
    model_fragment_known = '0;
    model_action_known   = '0;
    model_flow_tag_known = '0;
    model_flow_tag_previous_known = '0;
    rule_uncertain       = '0;
    fragment_uncertain   = '0;
    for (int i = 0; i < FRAGMENTS; i++) begin
      model_fragment[i]          = 32'h0;
      model_fragment_other[i] = 32'h0;
    end
    for (int r = 0; r < RULES; r++) begin
      model_mask[r]            = '0;
      model_mask_known[r]      = 8'h0;
      model_action[r]          = 32'h0;
      model_mask_other[r]   = '0;
      model_action_other[r] = 32'h0;
    end
    for (int c = 0; c < CONTEXTS; c++) begin
      model_flow_tag[c]      = 32'h0;
      model_flow_tag_previous[c] = 32'h0;
      model_flow_tag_edge[c] = 0;
      model_vector[c]        = '0;
      model_maybe[c]         = '0;
    end
    model_event_count      = 32'h0;
    model_packet_count     = 32'h0;
    model_drop_count       = 32'h0;
    model_drop_uncertain   = 1'b0;
    model_control          = 1'b1;
    model_status           = 3'b000;
    model_status_uncertain = 1'b0;
    batch_contexts         = 4;
    case_checking          = 1'b0;
    expected_mandatory     = 0;
    packet_sequence        = 0;
    active_dirty           = 1'b1;
    order_started          = 1'b0;
    order_floor            = 0;
    last_sequence          = 0;
    last_rule              = 10'h0;
    generator_on           = 1'b0;
    generator_next         = 0;
    context_busy           = '0;
    generator_setup(0, 4, 8, 40, 2, 0, CONTEXTS);
    measuring              = 1'b0;
    window_events          = 0;
    window_cycles          = 0;
    window_end_idle        = 0;
    release_guard          = 0;
    reset_checks_on        = 1'b0;

    period_ns = 0.909;
    void'($value$plusargs("period_ns=%f", period_ns));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ 32'(seed * 7919);
    if (random_state == 0)
      random_state = 32'h1;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    $display("run %s, seed %0d, core_clk period %0.3f ns", test_name, seed, period_ns);

    // Phases rounded so that they add up to the period exactly
    for (int i = 0; i <= 4; i++) begin
      edge_time[i] = $floor(period_ns * 1000.0 * real'(i) / 4.0 + 0.5) / 1000.0;
    end
    for (int i = 0; i < 4; i++) begin
      phase_ns[i] = edge_time[i + 1] - edge_time[i];
    end

    fork
      clock_loop();
    join_none

    case (test_name)
      "workload", "latency", "reset_core", "reset_axi", "config", "dedupe", "backpressure",
      "short_batch", "back_to_back", "reuse", "action_row", "cases": ;
      default: begin
        fail($sformatf("unknown run %s", test_name));
        finish_bench();
      end
    endcase
    power_on_reset();
    -> start_run;
  end

  // ---------------------------------------------------------------
  // Runs
  // ---------------------------------------------------------------
  // Each run has its own process, which keeps the code generated for any
  // one process small enough to compile quickly
  initial begin @(start_run); if (test_name == "workload")     begin run_workload();     finish_bench(); end end
  initial begin @(start_run); if (test_name == "latency")      begin run_latency();      finish_bench(); end end
  initial begin @(start_run); if (test_name == "reset_core")   begin run_reset_core();   finish_bench(); end end
  initial begin @(start_run); if (test_name == "reset_axi")    begin run_reset_axi();    finish_bench(); end end
  initial begin @(start_run); if (test_name == "config")       begin run_config();       finish_bench(); end end
  initial begin @(start_run); if (test_name == "dedupe")       begin run_dedupe();       finish_bench(); end end
  initial begin @(start_run); if (test_name == "backpressure") begin run_backpressure(); finish_bench(); end end
  initial begin @(start_run); if (test_name == "short_batch")  begin run_short_batch();  finish_bench(); end end
  initial begin @(start_run); if (test_name == "back_to_back") begin run_back_to_back(); finish_bench(); end end
  initial begin @(start_run); if (test_name == "reuse")        begin run_reuse();        finish_bench(); end end
  initial begin @(start_run); if (test_name == "action_row")   begin run_action_row();   finish_bench(); end end
  initial begin @(start_run); if (test_name == "cases")        begin run_cases();        finish_bench(); end end

endmodule
