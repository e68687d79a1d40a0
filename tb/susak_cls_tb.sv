`timescale 1ns / 1ps

module susak_cls_tb;

  // SIZES AND CODES
  localparam int LINKS = 4;
  localparam int SLOTS = 2;
  localparam int FILE_DEPTH = 16384;
  localparam int LINK_DEPTH = 8192;
  localparam int CASE_DEPTH = 4096;
  localparam int EXPECT_DEPTH = 8192;
  localparam int CONFIG_DEPTH = 64;
  localparam int WEIGHT_FRAMES = 364;
  localparam int NETWORK_DEPTH = 4096;
  localparam int READ_DEPTH = 256;
  localparam int LANES = susak_cls_tables::LANES;
  localparam int WINDOW_TARGET = 3200 / LANES;
  localparam int MAX_ERRORS = 30;
  localparam int PROGRESS_LIMIT = 20000;      // core cycles without a fragment word
  localparam int RING_ATTEMPTS = 200;
  localparam int HANDSHAKE_RING_CYCLES = 12;
  localparam real RING_HALF_PERIOD = 12.5;
  localparam real RING_PHASE = 5.001;         // keeps ring edges off every clk edge
  localparam real WATCHDOG_NS = 3.0e6;

  localparam logic [3:0] OPCODE_NONE = 4'd0;
  localparam logic [3:0] OPCODE_THRESHOLD = 4'd1;
  localparam logic [3:0] OPCODE_SHIFT = 4'd2;
  localparam logic [3:0] OPCODE_SELECT = 4'd3;
  localparam logic [3:0] OPCODE_WEIGHT = 4'd4;
  localparam logic [3:0] OPCODE_READ = 4'd5;
  localparam logic [47:0] FRAME_NONE = 48'h0;

  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_BURSTS = 2;
  localparam int READY_WAIT = 3;

  // DESIGN PORTS
  logic             clk;
  logic             rst_n;
  logic             ring_clk;
  logic             ring_rst_n;
  logic [LINKS-1:0] hit_valid;
  logic [31:0]      hit_data [LINKS];
  logic [LINKS-1:0] hit_ready;
  logic             frag_valid;
  logic [63:0]      frag_data;
  logic             frag_ready;
  logic             ring_din;
  logic             ring_load;
  logic             ring_dout;
  logic             bist_en;
  logic [2:0]       bist_sel;
  logic [7:0]       bist_addr;
  logic             bist_wen;
  logic             bist_ren;
  logic [63:0]      bist_din;
  logic [63:0]      bist_dout;
  logic             scan_en;
  logic             scan_mode;
  logic [8:0]       scan_in;
  logic [8:0]       scan_out;

  susak_cls dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .hit0_valid(hit_valid[0]),
    .hit0_data (hit_data[0]),
    .hit0_ready(hit_ready[0]),
    .hit1_valid(hit_valid[1]),
    .hit1_data (hit_data[1]),
    .hit1_ready(hit_ready[1]),
    .hit2_valid(hit_valid[2]),
    .hit2_data (hit_data[2]),
    .hit2_ready(hit_ready[2]),
    .hit3_valid(hit_valid[3]),
    .hit3_data (hit_data[3]),
    .hit3_ready(hit_ready[3]),
    .frag_valid(frag_valid),
    .frag_data (frag_data),
    .frag_ready(frag_ready),
    .ring_clk  (ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_din  (ring_din),
    .ring_load (ring_load),
    .ring_dout (ring_dout),
    .bist_en   (bist_en),
    .bist_sel  (bist_sel),
    .bist_addr (bist_addr),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_din  (bist_din),
    .bist_dout (bist_dout),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // CLOCKS
  real    clock_period;
  longint cycle;
  longint ring_edges;

  initial begin
    clock_period = 7.27;
    void'($value$plusargs("period_ns=%f", clock_period));
    clk = 1'b0;
    forever #(clock_period / 2.0) clk = ~clk;
  end

  initial begin
    ring_clk = 1'b0;
    #(RING_PHASE);
    forever #(RING_HALF_PERIOD) ring_clk = ~ring_clk;
  end

  initial cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  initial ring_edges = 0;
  always @(posedge ring_clk) ring_edges <= ring_edges + 1;

  // ERRORS
  string test_name;
  int    errors;

  task automatic fail(input string message);
    errors++;
    $display("ERROR at cycle %0d: %s", cycle, message);
  endtask

  // CASE FILES
  logic [64:0] file_entries [FILE_DEPTH];
  logic [31:0] case_links [SLOTS][LINKS][LINK_DEPTH];
  int          case_link_count [SLOTS][LINKS];
  logic [63:0] case_expect [SLOTS][2][LINKS][CASE_DEPTH];
  int          case_expect_count [SLOTS][2][LINKS];
  logic [47:0] case_config [SLOTS][CONFIG_DEPTH];
  int          case_config_count [SLOTS];
  logic [47:0] case_weights [SLOTS][2][WEIGHT_FRAMES];
  logic [47:0] case_bias_write [SLOTS][2];
  logic [15:0] case_status [SLOTS][6];
  string       case_request [SLOTS];
  bit          case_second_set [SLOTS];
  int          case_slots;

  // The sentinel in bit 64 marks entries that the file did not fill, since a missing file only warns.
  task automatic read_hex(input string path, input int width, input int depth, output int count);
    count = 0;
    for (int i = 0; i < FILE_DEPTH; i++) begin
      file_entries[i] = {1'b1, 64'h0};
    end
    $readmemh(path, file_entries);
    if (file_entries[0][64]) begin
      fail($sformatf("%s is missing or empty", path));
    end else if (file_entries[0][63:0] > 64'(depth)) begin
      fail($sformatf("%s holds %0d entries, more than the bench's %0d", path, file_entries[0][63:0], depth));
    end else begin
      count = int'(file_entries[0][63:0]);
      for (int i = 1; i <= count + 1; i++) begin
        if (i <= count && file_entries[i][64]) begin
          fail($sformatf("%s ends after %0d of its %0d entries", path, i - 1, count));
          count = i - 1;
        end else if (i <= count && width < 64 && (file_entries[i][63:0] >> width) != 0) begin
          fail($sformatf("%s entry %0d is wider than %0d bits", path, i, width));
        end else if (i > count && !file_entries[i][64]) begin
          fail($sformatf("%s holds more entries than its count of %0d", path, count));
        end
      end
    end
  endtask

  task automatic load_case(input int slot, input string name, input bit second_set);
    string folder;
    string file;
    int    count;
    int    sets;

    folder = {"tests/cases/", name, "/"};
    sets = second_set ? 2 : 1;

    read_hex({folder, "config.hex"}, 48, CONFIG_DEPTH, count);
    case_config_count[slot] = count;
    for (int i = 0; i < count; i++) begin
      case_config[slot][i] = file_entries[i + 1][47:0];
    end

    read_hex({folder, "status.hex"}, 16, 6, count);
    if (count != 6) begin
      fail($sformatf("%s/status.hex holds %0d registers, not 6", name, count));
    end
    for (int i = 0; i < 6; i++) begin
      case_status[slot][i] = file_entries[i + 1][15:0];
    end

    for (int set = 0; set < sets; set++) begin
      read_hex($sformatf("%sweights_s%0d.hex", folder, set), 48, WEIGHT_FRAMES, count);
      if (count != WEIGHT_FRAMES) begin
        fail($sformatf("%s/weights_s%0d.hex holds %0d frames, not %0d", name, set, count, WEIGHT_FRAMES));
      end
      case_bias_write[slot][set] = FRAME_NONE;
      for (int i = 0; i < WEIGHT_FRAMES; i++) begin
        case_weights[slot][set][i] = file_entries[i + 1][47:0];

        // A write of the inverted dense2 bias of lane 0 (logit 0), in SRAM 0, half 0, at word 89 of the set
        if (file_entries[i + 1][39:32] == 8'(128 * set + 89) && file_entries[i + 1][41:40] == 2'b00) begin
          case_bias_write[slot][set] = {file_entries[i + 1][47:32], ~file_entries[i + 1][31:0]};
        end
      end
      if (case_bias_write[slot][set] == FRAME_NONE) begin
        fail($sformatf("%s/weights_s%0d.hex has no write of the dense2 bias of lane 0", name, set));
      end
    end

    for (int file_number = 0; file_number < LINKS * 3; file_number++) begin
      int n = file_number % LINKS;
      int kind = file_number / LINKS;
      if (kind == 0) begin
        read_hex($sformatf("%slink%0d.hex", folder, n), 32, LINK_DEPTH, count);
        case_link_count[slot][n] = count;
        for (int i = 0; i < count; i++) begin
          case_links[slot][n][i] = file_entries[i + 1][31:0];
        end
      end else if (kind < sets + 1) begin
        file = kind == 1 ? $sformatf("%sexp%0d.hex", folder, n) : $sformatf("%sexp%0d_s1.hex", folder, n);
        read_hex(file, 64, CASE_DEPTH, count);
        case_expect_count[slot][kind - 1][n] = count;
        for (int i = 0; i < count; i++) begin
          case_expect[slot][kind - 1][n][i] = file_entries[i + 1][63:0];
        end
        if (kind == 2 && count != case_expect_count[slot][0][n]) begin
          fail($sformatf("%s link %0d expects %0d words on set 0 but %0d on set 1", name, n,
                         case_expect_count[slot][0][n], count));
        end
      end
    end
  endtask

  // EXPECTED WORDS
  // Each link's words must follow list a, or list b from one point on. That point is one for all links,
  // because the reorder buffer releases every link in sequence order.
  logic [63:0] expect_a [LINKS][EXPECT_DEPTH];
  logic [63:0] expect_b [LINKS][EXPECT_DEPTH];
  int          expect_count [LINKS];
  int          received [LINKS];
  int          words_received;
  int          words_matched;
  int          words_extra;
  int          words_retired;
  bit          switched;
  longint      switch_cycle;
  bit          measure_windows;
  longint      network_cycle [NETWORK_DEPTH];
  int          network_words;

  task automatic expect_clear();
    for (int n = 0; n < LINKS; n++) begin
      words_retired += received[n];
      expect_count[n] = 0;
      received[n] = 0;
    end
    switched = 1'b0;
  endtask

  task automatic expect_word(input int link, input logic [63:0] word);
    expect_a[link][expect_count[link]] = word;
    expect_b[link][expect_count[link]] = word;
    expect_count[link]++;
  endtask

  task automatic expect_pass(input int slot, input int set_a, input int set_b);
    for (int n = 0; n < LINKS; n++) begin
      if (expect_count[n] + case_expect_count[slot][0][n] > EXPECT_DEPTH) begin
        fail("expected word lists overflow");
        return;
      end
      for (int i = 0; i < case_expect_count[slot][0][n]; i++) begin
        expect_a[n][expect_count[n]] = case_expect[slot][set_a][n][i];
        expect_b[n][expect_count[n]] = case_expect[slot][set_b][n][i];
        expect_count[n]++;
      end
    end
  endtask

  function automatic int words_expected();
    int total = 0;
    for (int n = 0; n < LINKS; n++) begin
      total += expect_count[n];
    end
    return total;
  endfunction

  function automatic int words_outstanding();
    int total = 0;
    for (int n = 0; n < LINKS; n++) begin
      total += expect_count[n] - received[n];
    end
    return total;
  endfunction

  task automatic accept_word(input logic [63:0] word);
    int          link;
    int          index;
    logic [63:0] word_a;
    logic [63:0] word_b;
    bit          match;

    link = int'(word[63:62]);
    index = received[link];
    words_received++;
    if (measure_windows && word[61] && network_words < NETWORK_DEPTH) begin
      network_cycle[network_words] = cycle;
      network_words++;
    end
    if (index >= expect_count[link]) begin
      words_extra++;
      fail($sformatf("link %0d word %0d is %h, beyond the %0d expected", link, index, word, expect_count[link]));
      return;
    end

    word_a = expect_a[link][index];
    word_b = expect_b[link][index];
    match = 1'b0;
    if (!switched && word == word_a) begin
      match = 1'b1;
    end else if (word == word_b) begin
      match = 1'b1;
      if (!switched && word_b != word_a) begin
        switched = 1'b1;
        switch_cycle = cycle;
        $display("cycle %0d: link %0d word %0d is the first from the second weight set", cycle, link, index);
      end
    end

    if (match) begin
      words_matched++;
    end else if (word_a == word_b) begin
      fail($sformatf("link %0d word %0d is %h, expected %h", link, index, word, word_a));
    end else begin
      fail($sformatf("link %0d word %0d is %h, expected %h (first set) or %h (second set)%s", link, index, word,
                     word_a, word_b, switched ? ", with the second set already in use" : ""));
    end
    received[link]++;
  endtask

  function automatic int words_total();
    return words_retired + words_expected() + words_extra;
  endfunction

  function automatic real agreement();
    return words_total() == 0 ? 0.0 : 100.0 * real'(words_matched) / real'(words_total());
  endfunction

  // LINK SOURCES, FRAGMENT RECEIVER AND PORT CHECKS
  bit          link_run;
  bit          link_full_rate;
  int          link_slot;
  int          link_index [LINKS];
  int          link_total [LINKS];
  int          link_gap [LINKS];
  bit          link_take [LINKS];
  bit          link_injecting [LINKS];
  bit          inject_valid [LINKS];
  logic [31:0] inject_word [LINKS];

  int          ready_mode;
  bit          ready_hold;
  bit          ready_holding;
  int          ready_percent;
  bit          wait_seen;
  bit          burst_low;
  int          burst_left;
  int          burst_number;

  bit          monitor_on;
  bit          frag_waiting;
  bit          frag_waiting_before;
  logic [63:0] frag_waiting_data;
  int          reset_edges;
  int          reset_guard;
  int          bist_low_edges;
  longint      bist_read_edge [8];
  logic [63:0] bist_read_value [8];
  int          bist_reads;

  always @(negedge clk) begin
    // Hit links hold a word until it is taken, except when a reset drops it
    for (int n = 0; n < LINKS; n++) begin
      bit held;
      if (link_take[n]) begin
        if (link_injecting[n]) begin
          inject_valid[n] = 1'b0;
        end else begin
          link_index[n]++;
        end
        link_gap[n] = link_full_rate || $urandom_range(99) < 60 ? 0 : int'($urandom_range(3, 1));
      end
      held = hit_valid[n] && !link_take[n] && (link_injecting[n] ? inject_valid[n] : link_run);
      if (!held) begin
        if (inject_valid[n]) begin
          hit_valid[n] = 1'b1;
          hit_data[n] = inject_word[n];
          link_injecting[n] = 1'b1;
        end else if (link_run && link_index[n] < link_total[n] && link_gap[n] == 0) begin
          hit_valid[n] = 1'b1;
          hit_data[n] = case_links[link_slot][n][link_index[n]];
          link_injecting[n] = 1'b0;
        end else begin
          hit_valid[n] = 1'b0;
          hit_data[n] = $urandom;
          link_injecting[n] = 1'b0;
          if (link_gap[n] > 0) begin
            link_gap[n]--;
          end
        end
      end
      link_take[n] = hit_valid[n] && hit_ready[n];
    end

    // Fragment receiver
    if (ready_hold) begin
      frag_ready = 1'b0;
      ready_holding = frag_valid;
    end else begin
      ready_holding = 1'b0;
      case (ready_mode)
        READY_RANDOM: begin
          if (cycle % 600 == 0) begin
            case ($urandom_range(4))
              0: ready_percent = 50;
              1: ready_percent = 20;
              2: ready_percent = 80;
              3: ready_percent = 8;
              default: ready_percent = 92;
            endcase
          end
          frag_ready = $urandom_range(99) < ready_percent;
        end
        READY_BURSTS: begin
          if (burst_left == 0) begin
            burst_low = !burst_low;
            if (burst_low) begin
              burst_left = 1 + burst_number % 8;
            end else begin
              burst_left = 1 + (burst_number * 5) % 17;
              burst_number++;
            end
          end
          frag_ready = !burst_low;
          burst_left--;
        end
        READY_WAIT: begin
          frag_ready = wait_seen;
          wait_seen = frag_valid && !wait_seen;
        end
        default: frag_ready = 1'b1;
      endcase
    end

    // Reset and BIST windows
    if (!rst_n || bist_en) begin
      reset_edges++;
      reset_guard = 4;
    end else begin
      reset_edges = 0;
      if (reset_guard > 0) begin
        reset_guard--;
      end
    end
    bist_low_edges = bist_en ? 0 : bist_low_edges + 1;

    if (monitor_on) begin
      if (reset_edges >= 4 && (hit_ready != '0 || frag_valid)) begin
        fail($sformatf("hit_ready %b, frag_valid %b in reset", hit_ready, frag_valid));
      end
      if (bist_low_edges >= 3 && bist_dout != '0) begin
        fail($sformatf("bist_dout is %h with bist_en low", bist_dout));
      end
      for (int k = bist_reads - 1; k >= 0 && bist_low_edges < 3; k--) begin
        if (cycle >= bist_read_edge[k] + 5) begin
          if (bist_dout != bist_read_value[k]) begin
            fail($sformatf("BIST of SRAM %0d: bist_dout %h, expected %h from the read at edge %0d", bist_sel,
                           bist_dout, bist_read_value[k], bist_read_edge[k]));
          end
          break;
        end
      end
      if (reset_guard == 0 && frag_waiting && (!frag_valid || frag_data != frag_waiting_data)) begin
        fail($sformatf("the waiting word %h became %h (frag_valid %b) before it was taken", frag_waiting_data,
                       frag_data, frag_valid));
      end

      // hitN_ready may stay high in the first cycle of a stall, but not in the second
      if (reset_guard == 0 && frag_waiting && frag_waiting_before && hit_ready != '0) begin
        fail($sformatf("hit_ready %b in the second cycle of a stall", hit_ready));
      end
      if (frag_valid && frag_ready) begin
        accept_word(frag_data);
      end
    end
    frag_waiting_before = frag_waiting;
    frag_waiting = frag_valid && !frag_ready;
    frag_waiting_data = frag_data;
  end

  // CONFIGURATION MODEL
  logic [3:0]  model_threshold [LINKS];
  logic [3:0]  model_shift [2][4];
  logic        model_selected;
  int          model_refused;
  logic [1:0]  model_tested;
  logic [15:0] model_status [5];

  task automatic model_core_reset(input bit tested_clear);
    for (int n = 0; n < LINKS; n++) begin
      model_threshold[n] = '0;
    end
    for (int set = 0; set < 2; set++) begin
      for (int layer = 0; layer < 4; layer++) begin
        model_shift[set][layer] = '0;
      end
    end
    model_selected = 1'b0;
    model_refused = 0;
    if (tested_clear) begin
      model_tested = '0;
    end
    refused_known = 1'b0;
  endtask

  function automatic logic [31:0] expected_register(input int address);
    logic [31:0] value = '0;
    case (address)
      0, 1, 2, 3, 4: value[15:0] = model_status[address];
      5: value[15:0] = 16'(model_refused);
      6: value[1:0] = model_tested;
      7: value = {12'b0, model_threshold[3], model_threshold[2], model_threshold[1], model_threshold[0], 3'b0,
                  model_selected};
      default: value[3:0] = model_shift[(address - 8) / 4][(address - 8) % 4];
    endcase
    return value;
  endfunction

  task automatic expect_status(input int slot, input int passes, input int bypass_extra);
    for (int i = 0; i < 5; i++) begin
      model_status[i] = 16'(case_status[slot][i] * passes);
    end
    model_status[1] += 16'(bypass_extra);
  endtask

  // RING FRAMES
  // The bench knows what each response must show: busy for its own load, and for a load that was taken, the
  // ring-side count, the refusal of the last completed command and the data of the last completed read.
  bit          ring_has_load;
  longint      ring_load_edge;
  int          busy_loads;
  bit          refused_known;
  bit          refused_expected;
  bit          read_known;
  int          read_number;
  int          read_address [READ_DEPTH];
  logic [31:0] read_data [READ_DEPTH];
  bit          read_delivered [READ_DEPTH];
  logic [31:0] register_value [16];
  bit          register_seen [16];

  bit          load_busy;
  int          load_busy_loads;
  bit          load_refused_known;
  bit          load_refused_expected;
  bit          load_read_known;
  int          load_read_number;

  task automatic model_ring_reset();
    ring_has_load = 1'b0;
    busy_loads = 0;
    refused_known = 1'b0;
    read_known = 1'b0;
  endtask

  task automatic model_command(input logic [47:0] frame);
    bit refused = 1'b0;
    case (frame[47:44])
      OPCODE_THRESHOLD: model_threshold[frame[33:32]] = frame[3:0];
      OPCODE_SHIFT: begin
        refused = frame[34] == model_selected;
        if (!refused) begin
          model_shift[frame[34]][frame[33:32]] = frame[3:0];
        end
      end
      OPCODE_SELECT: model_selected = frame[0];
      OPCODE_WEIGHT: begin
        refused = frame[39] == model_selected;
        if (!refused) begin
          model_tested[frame[41]] = 1'b0;
        end
      end
      OPCODE_READ: begin
        read_number++;
        read_address[read_number % READ_DEPTH] = int'(frame[35:32]);
        read_delivered[read_number % READ_DEPTH] = 1'b0;
        read_known = 1'b1;
      end
      default: refused = 1'b1;
    endcase
    refused_known = 1'b1;
    refused_expected = refused;
    if (refused) begin
      model_refused++;
    end
  endtask

  task automatic check_response(input logic [47:0] response);
    int slot;
    if (response[47] != load_busy) begin
      fail($sformatf("response %h shows busy %b, but ring_dout showed %b after its load", response, response[47],
                     load_busy));
    end
    if (response[45:40] != '0) begin
      fail($sformatf("response %h has bits 45 to 40 set", response));
    end
    if (!load_busy) begin
      if (response[39:32] != 8'(load_busy_loads)) begin
        fail($sformatf("response %h counts %0d refused loads, the host made %0d", response, response[39:32],
                       load_busy_loads % 256));
      end
      if (load_refused_known && response[46] != load_refused_expected) begin
        fail($sformatf("response %h shows refused %b for the last command, expected %b", response,
                       response[46], load_refused_expected));
      end
      if (load_read_known) begin
        slot = load_read_number % READ_DEPTH;
        if (read_delivered[slot] && read_data[slot] != response[31:0]) begin
          fail($sformatf("read data changed from %h to %h with no new read", read_data[slot], response[31:0]));
        end
        read_data[slot] = response[31:0];
        read_delivered[slot] = 1'b1;
        register_value[read_address[slot]] = response[31:0];
        register_seen[read_address[slot]] = 1'b1;
      end
    end
  endtask

  // Shifts lead zeros and then the low bits of frame in, MSB first, and loads. A response is read only when a
  // whole frame follows its load at once, because idle shifts push it out. Every frame goes through this one
  // process, which keeps the simulator from copying the shifting into each caller.
  bit          ring_request;
  logic [47:0] ring_request_frame;
  int          ring_request_shifts;
  int          ring_request_lead;
  bit          ring_reply_busy;

  task automatic ring_shift_load(input logic [47:0] frame, input int shifts, input int lead, output bit busy);
    ring_request_frame = frame;
    ring_request_shifts = shifts;
    ring_request_lead = lead;
    ring_request = 1'b1;
    wait (!ring_request);
    busy = ring_reply_busy;
  endtask

  task automatic ring_frame(input logic [47:0] frame, output bit busy);
    ring_shift_load(frame, 48, 0, busy);
  endtask

  // Two shifts move response bits 45 to 42, which are zero, into the opcode, so a probe that is taken is a none.
  task automatic ring_probe(output bit busy);
    ring_shift_load(FRAME_NONE, 2, 0, busy);
  endtask

  initial begin
    logic [47:0] frame;
    logic [47:0] response;
    int          shifts;
    int          total;
    bit          whole;

    #1;
    forever begin
      wait (ring_request);
      frame = ring_request_frame;
      shifts = ring_request_shifts;
      total = ring_request_lead + shifts;
      response = '0;

      @(negedge ring_clk);
      whole = shifts == 48 && ring_has_load && ring_edges == ring_load_edge;
      for (int i = total - 1; i >= 0; i--) begin
        if (i != total - 1) begin
          @(negedge ring_clk);
        end
        if (i >= total - 48) begin
          response = {response[46:0], ring_dout};
        end
        ring_din = i < shifts ? frame[i] : 1'b0;
      end
      @(negedge ring_clk);
      if (whole) begin
        check_response(response);
      end
      ring_din = 1'($urandom);
      ring_load = 1'b1;
      load_busy_loads = busy_loads;
      load_refused_known = refused_known;
      load_refused_expected = refused_expected;
      load_read_known = read_known;
      load_read_number = read_number;

      @(posedge ring_clk);
      #1;
      ring_load = 1'b0;
      ring_load_edge = ring_edges;
      ring_has_load = 1'b1;
      load_busy = ring_dout;
      if (load_busy) begin
        busy_loads++;
      end else if (shifts == 48 && frame[47:44] != OPCODE_NONE) begin
        model_command(frame);
      end
      ring_reply_busy = load_busy;
      ring_request = 1'b0;
    end
  end

  function automatic logic [47:0] command(input logic [3:0] opcode, input logic [7:0] address,
                                          input logic [31:0] data);
    return {opcode, 4'b0, address, data};
  endfunction

  // HOST OPERATIONS
  // These run in a process of their own for the same reason as the frames.
  localparam int HOST_COMMAND = 1;
  localparam int HOST_SEND = 2;
  localparam int HOST_WAIT_IDLE = 3;
  localparam int HOST_FLUSH = 4;
  localparam int HOST_CHECK = 5;
  localparam int HOST_CONFIG = 6;
  localparam int HOST_WEIGHTS = 7;

  bit          host_request;
  int          host_operation;
  int          host_first;
  int          host_count;
  logic [47:0] host_frame;

  task automatic host(input int operation, input int first, input int count, input logic [47:0] frame);
    host_operation = operation;
    host_first = first;
    host_count = count;
    host_frame = frame;
    host_request = 1'b1;
    wait (!host_request);
  endtask

  task automatic ring_command(input logic [47:0] frame);
    bit busy;
    for (int attempt = 0; attempt <= RING_ATTEMPTS; attempt++) begin
      ring_frame(frame, busy);
      if (!busy) begin
        return;
      end
    end
    fail($sformatf("command %h still refused as busy after %0d loads", frame, RING_ATTEMPTS));
  endtask

  // A set's weights and shifts are refused while it is selected, so the other set is selected around them.
  task automatic send_frame(input logic [47:0] frame);
    bit change;
    logic set;
    change = frame[47:44] == OPCODE_SHIFT || frame[47:44] == OPCODE_WEIGHT;
    set = frame[47:44] == OPCODE_SHIFT ? frame[34] : frame[39];
    if (change && model_selected == set) begin
      ring_command(command(OPCODE_SELECT, 8'h0, {31'b0, !set}));
    end
    ring_command(frame);
  endtask

  // A read is taken only once the command before it has completed.
  task automatic ring_wait_idle();
    ring_command(command(OPCODE_READ, 8'd7, 32'h0));
  endtask

  // The read's frame brings out the response before it, and the none frame the data of the last read before.
  task automatic ring_flush();
    bit busy;
    ring_wait_idle();
    ring_frame(FRAME_NONE, busy);
  endtask

  task automatic check_registers(input int first, input int count);
    for (int a = first; a < first + count; a++) begin
      register_seen[a] = 1'b0;
    end
    for (int a = first; a < first + count; a++) begin
      ring_command(command(OPCODE_READ, 8'(a), $urandom));
    end
    ring_flush();
    for (int a = first; a < first + count; a++) begin
      if (!register_seen[a]) begin
        fail($sformatf("no response carried the data of register %0d", a));
      end else if (register_value[a] != expected_register(a)) begin
        fail($sformatf("register %0d reads %h, expected %h", a, register_value[a], expected_register(a)));
      end
    end
  endtask

  initial begin
    #1;
    forever begin
      wait (host_request);
      case (host_operation)
        HOST_COMMAND: ring_command(host_frame);
        HOST_SEND: send_frame(host_frame);
        HOST_WAIT_IDLE: ring_wait_idle();
        HOST_FLUSH: ring_flush();
        HOST_CHECK: check_registers(host_first, host_count);
        HOST_CONFIG: begin
          for (int i = 0; i < case_config_count[host_first]; i++) begin
            send_frame(case_config[host_first][i]);
          end
        end
        HOST_WEIGHTS: begin
          for (int i = 0; i < WEIGHT_FRAMES; i++) begin
            send_frame(case_weights[host_first][host_count][i]);
          end
        end
        default: fail($sformatf("unknown host operation %0d", host_operation));
      endcase
      host_request = 1'b0;
    end
  end

  // CORE TASKS
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic start_pass(input int slot);
    link_slot = slot;
    for (int n = 0; n < LINKS; n++) begin
      link_index[n] = 0;
      link_total[n] = case_link_count[slot][n];
    end
    link_run = 1'b1;
  endtask

  function automatic bit links_idle();
    for (int n = 0; n < LINKS; n++) begin
      if (link_index[n] < link_total[n] || inject_valid[n]) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit injecting();
    for (int n = 0; n < LINKS; n++) begin
      if (inject_valid[n]) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Waits for a number of words, or for the end of the traffic with a count of -1
  task automatic wait_words(input int count);
    longint progress_cycle = cycle;
    int     progress_words = words_received;
    bit     done = 1'b0;
    while (!done) begin
      core_cycles(8);
      done = count < 0 ? links_idle() && words_outstanding() == 0 : words_received >= count;
      if (words_received != progress_words) begin
        progress_words = words_received;
        progress_cycle = cycle;
      end else if (!done && cycle - progress_cycle > longint'(PROGRESS_LIMIT)) begin
        for (int n = 0; n < LINKS; n++) begin
          $display("link %0d: %0d of %0d hits sent, %0d of %0d words received", n, link_index[n], link_total[n],
                   received[n], expect_count[n]);
        end
        fail($sformatf("no fragment word for %0d cycles", PROGRESS_LIMIT));
        done = 1'b1;
      end
    end
  endtask

  task automatic wait_traffic_done();
    wait_words(-1);
    core_cycles(400);
  endtask

  task automatic hold_ready_with_word();
    ready_hold = 1'b1;
    for (int i = 0; i < PROGRESS_LIMIT && !ready_holding; i++) begin
      core_cycles(1);
    end
    if (!ready_holding) begin
      fail("no fragment word came to hold the port");
    end
  endtask

  function automatic logic config_selected(input int slot);
    logic selected = 1'b0;
    for (int i = 0; i < case_config_count[slot]; i++) begin
      if (case_config[slot][i][47:44] == OPCODE_SELECT) begin
        selected = case_config[slot][i][0];
      end
    end
    return selected;
  endfunction

  task automatic setup(input int slot, input bit second_set);
    host(HOST_WEIGHTS, slot, 0, FRAME_NONE);
    if (second_set) begin
      host(HOST_WEIGHTS, slot, 1, FRAME_NONE);
    end
    host(HOST_CONFIG, slot, 0, FRAME_NONE);
    if (model_selected != config_selected(slot)) begin
      host(HOST_COMMAND, 0, 0, command(OPCODE_SELECT, 8'h0, {31'b0, config_selected(slot)}));
    end
    host(HOST_WAIT_IDLE, 0, 0, FRAME_NONE);
  endtask

  task automatic ring_reset_pulse();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    model_ring_reset();
    repeat (4) begin
      @(negedge ring_clk);
      if (ring_dout !== 1'b0) begin
        fail("ring_dout is not low in the ring reset");
      end
    end
    ring_rst_n = 1'b1;
    @(negedge ring_clk);
    if (ring_dout !== 1'b0) begin
      fail("ring_dout is not low while the ring reset is released");
    end
  endtask

  task automatic power_up();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_cycles(12);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;
    model_core_reset(1'b1);
    model_ring_reset();
    core_cycles(4);
    repeat (3) @(posedge ring_clk);
    #1;
  endtask

  // RUNS
  task automatic run_traffic(input int mode, input bit full_rate);
    real spacing;
    int  first;
    int  last;

    power_up();
    setup(0, 1'b0);
    expect_pass(0, 0, 0);
    ready_mode = mode;
    link_full_rate = full_rate;
    measure_windows = test_name == "workload";
    start_pass(0);
    wait_traffic_done();

    if (measure_windows) begin
      if (network_words < 16) begin
        fail($sformatf("only %0d network results to measure the window from", network_words));
      end else begin
        first = network_words / 4;
        last = network_words * 3 / 4;
        spacing = real'(network_cycle[last] - network_cycle[first]) / real'(last - first);
        $display("%0d network results, spacing measured from result %0d to %0d", network_words, first, last);
        $display("FIGURE window_cycles %0.1f", spacing);
        if (spacing * LANES > 3200.0) begin
          fail($sformatf("%0.1f cycles a window at %0d lanes exceeds 3200", spacing, LANES));
        end
      end
    end

    expect_status(0, 1, 0);
    host(HOST_CHECK, 0, 16, FRAME_NONE);
  endtask

  task automatic run_corners();
    power_up();
    setup(0, 1'b1);
    expect_pass(0, 0, 0);
    start_pass(0);
    wait_traffic_done();

    host(HOST_COMMAND, 0, 0, command(OPCODE_SELECT, 8'h0, 32'h1));
    host(HOST_WAIT_IDLE, 0, 0, FRAME_NONE);
    expect_pass(0, 1, 1);
    start_pass(0);
    wait_traffic_done();
    expect_status(0, 2, 0);
    host(HOST_CHECK, 0, 16, FRAME_NONE);
  endtask

  task automatic run_reset_core();
    bit     busy;
    longint release_cycle;

    power_up();
    setup(0, 1'b0);
    expect_pass(0, 0, 0);
    start_pass(0);
    wait_words(words_expected() / 2);

    // Reset in mid-traffic, then a single-hit cluster offered on every link until it is taken
    rst_n = 1'b0;
    link_run = 1'b0;
    model_core_reset(1'b1);
    core_cycles(4);
    for (int n = 0; n < LINKS; n++) begin
      inject_word[n] = {5'b10101, 1'b0, 1'b1, 1'b1, 10'(1000 + n), 10'(17 * n + 3), 4'hF};
      inject_valid[n] = 1'b1;
    end
    $display("core reset after %0d words: %0d, %0d, %0d and %0d on links 0 to 3", words_received, received[0],
             received[1], received[2], received[3]);
    expect_clear();
    for (int n = 0; n < LINKS; n++) begin
      expect_word(n, {2'(n), 2'b00, 10'(1000 + n), 10'(17 * n + 3), 30'b0, 6'b0, 4'hF});
    end
    expect_pass(1, 0, 0);

    // A read sent in reset is held until the reset ends
    host(HOST_COMMAND, 0, 0, command(OPCODE_READ, 8'd0, 32'h0));
    for (int i = 0; i < 2; i++) begin
      ring_frame(command(OPCODE_READ, 8'd7, 32'h0), busy);
      if (!busy) begin
        fail("a read sent during the core reset completed in reset");
      end
    end
    core_cycles(2);
    rst_n = 1'b1;
    release_cycle = cycle;
    for (int i = 0; i < 12 && injecting(); i++) begin
      core_cycles(1);
    end
    if (injecting()) begin
      fail($sformatf("a link did not take the hit offered at the end of the reset within %0d cycles",
                     cycle - release_cycle));
    end

    register_seen[0] = 1'b0;
    host(HOST_FLUSH, 0, 0, FRAME_NONE);
    if (!register_seen[0]) begin
      fail("no response carried the data of the read held in reset");
    end else if (register_value[0] != 32'h0) begin
      fail($sformatf("the read held in reset returned %h windows, so it ran before the reset", register_value[0]));
    end

    host(HOST_CONFIG, 1, 0, FRAME_NONE);
    host(HOST_WAIT_IDLE, 0, 0, FRAME_NONE);
    start_pass(1);
    wait_traffic_done();
    expect_status(1, 1, LINKS);
    host(HOST_CHECK, 0, 16, FRAME_NONE);
  endtask

  task automatic run_reset_ring();
    bit     busy;
    longint select_cycle;

    power_up();
    setup(0, 1'b1);
    expect_pass(0, 0, 1);
    start_pass(0);

    // Ring reset alone in mid-traffic, then a read from the first ring cycle after it
    wait_words(words_expected() / 5);
    ring_reset_pulse();
    host(HOST_CHECK, 7, 1, FRAME_NONE);

    // A weight write held by a stall is dropped by a ring reset, and the select after it runs
    wait_words(words_expected() * 2 / 5);
    hold_ready_with_word();
    host(HOST_COMMAND, 0, 0, case_bias_write[0][1]);
    for (int i = 0; i < 2; i++) begin
      ring_frame(command(OPCODE_READ, 8'd7, 32'h0), busy);
      if (!busy) begin
        fail("the weight write was not held pending by the stall");
      end
    end
    ring_reset_pulse();
    select_cycle = cycle;
    host(HOST_COMMAND, 0, 0, command(OPCODE_SELECT, 8'h0, 32'h1));
    ready_hold = 1'b0;
    host(HOST_WAIT_IDLE, 0, 0, FRAME_NONE);
    host(HOST_CHECK, 7, 1, FRAME_NONE);

    wait_traffic_done();
    if (!switched) begin
      fail("no word came from set 1 after the select");
    end else if (switch_cycle < select_cycle) begin
      fail("a word came from set 1 before the select");
    end
    expect_status(0, 1, 0);
    host(HOST_CHECK, 0, 16, FRAME_NONE);
  endtask

  task automatic run_weights_live();
    int      spacing;
    int      timed;
    longint  select_cycle;
    bit      busy;

    power_up();
    setup(0, 1'b0);

    // Set 1 loads while windows on set 0 run back to back. Loads are spaced by one window and the handshake,
    // so each must find the write before it completed.
    expect_pass(0, 0, 0);
    start_pass(0);
    timed = 0;
    spacing = int'($ceil(((WINDOW_TARGET + 8) * clock_period) / (2.0 * RING_HALF_PERIOD))) + HANDSHAKE_RING_CYCLES;
    for (int i = 0; i < WEIGHT_FRAMES; i++) begin
      if (words_outstanding() > 8) begin
        ring_shift_load(case_weights[0][1][i], 48, spacing - 49, busy);
        if (busy) begin
          fail($sformatf("weight write %0d found the write before it pending %0d ring cycles after its load",
                         i, spacing));
          host(HOST_COMMAND, 0, 0, case_weights[0][1][i]);
        end
        timed++;
      end else begin
        host(HOST_SEND, 0, 0, case_weights[0][1][i]);
      end
    end
    $display("%0d weight writes under traffic, each load %0d ring cycles after the one before", timed, spacing);
    if (timed < 10) begin
      fail($sformatf("only %0d weight writes ran while windows were running", timed));
    end
    wait_traffic_done();

    // Select set 1 in mid-traffic, then writes into it are refused
    expect_pass(0, 0, 1);
    start_pass(0);
    wait_words(words_received + words_outstanding() / 3);
    select_cycle = cycle;
    host(HOST_COMMAND, 0, 0, command(OPCODE_SELECT, 8'h0, 32'h1));
    host(HOST_WAIT_IDLE, 0, 0, FRAME_NONE);
    host(HOST_COMMAND, 0, 0, case_bias_write[0][1]);
    host(HOST_COMMAND, 0, 0, command(OPCODE_SHIFT, 8'b0000_0101, {28'b0, ~model_shift[1][1]}));
    host(HOST_FLUSH, 0, 0, FRAME_NONE);
    wait_traffic_done();
    if (!switched) begin
      fail("no word came from set 1 after the select");
    end else if (switch_cycle < select_cycle) begin
      fail("a word came from set 1 before the select");
    end
    expect_status(0, 2, 0);
    host(HOST_CHECK, 0, 16, FRAME_NONE);
  endtask

  task automatic run_ring_refuse();
    bit busy;

    power_up();

    // Registers after reset, and unknown opcodes
    host(HOST_CHECK, 0, 16, FRAME_NONE);
    host(HOST_COMMAND, 0, 0, command(4'hF, 8'h07, 32'h1));
    host(HOST_COMMAND, 0, 0, command(4'h6, 8'h00, 32'h0));
    host(HOST_CHECK, 5, 1, FRAME_NONE);
    setup(0, 1'b0);

    // A none is never pending, and an early load after a command is refused
    host(HOST_COMMAND, 0, 0, FRAME_NONE);
    ring_probe(busy);
    if (busy) begin
      fail("a load right after a none was refused");
    end
    host(HOST_COMMAND, 0, 0, command(OPCODE_READ, 8'd7, 32'h0));
    ring_probe(busy);
    if (!busy) begin
      fail("a load three ring cycles after a read was not refused");
    end
    host(HOST_FLUSH, 0, 0, FRAME_NONE);

    expect_pass(0, 0, 0);
    start_pass(0);
    wait_words(words_expected() / 3);

    // Writes into the selected set in mid-traffic are refused and change nothing
    host(HOST_COMMAND, 0, 0, command(OPCODE_SHIFT, 8'b0000_0010, {28'b0, ~model_shift[0][2]}));
    host(HOST_COMMAND, 0, 0, case_bias_write[0][0]);

    // Loads while a weight write is held by a stall are refused and counted
    hold_ready_with_word();
    host(HOST_COMMAND, 0, 0, command(OPCODE_WEIGHT, 8'h80, 32'h1234_5678));
    ring_frame(command(OPCODE_THRESHOLD, 8'd0, 32'hF), busy);
    if (!busy) begin
      fail("a threshold write loaded while a weight write was pending was taken");
    end
    ring_frame(command(OPCODE_SELECT, 8'd0, 32'h1), busy);
    if (!busy) begin
      fail("a select loaded while a weight write was pending was taken");
    end
    ready_hold = 1'b0;
    host(HOST_FLUSH, 0, 0, FRAME_NONE);
    $display("%0d loads refused as busy on the ring side", busy_loads);

    wait_traffic_done();
    expect_status(0, 1, 0);
    host(HOST_CHECK, 0, 16, FRAME_NONE);
  endtask

  // A request sampled at edge n returns on bist_dout after edge n + 5, which the monitor checks
  task automatic bist_sram(input int sram);
    logic [7:0]  address [4];
    logic [63:0] pattern [4];
    logic [63:0] mask;

    address = '{8'h00, 8'h5A, 8'hA5, 8'hFF};
    pattern = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h5555_5555_5555_5555, 64'hAAAA_AAAA_AAAA_AAAA,
                {$urandom, $urandom}};
    mask = sram < 4 ? 64'h0000_0000_FFFF_FFFF : '1;
    for (int k = 0; k < 4; k++) begin
      pattern[k] ^= 64'(sram) << (8 * k);
    end
    bist_reads = 0;
    bist_sel = 3'(sram);
    core_cycles(1);

    for (int k = 0; k < 8; k++) begin
      bist_wen = k < 4;
      bist_ren = k >= 4;
      bist_addr = address[k < 4 ? k : 7 - k];
      bist_din = k < 4 ? pattern[k] : {$urandom, $urandom};
      if (k >= 4) begin
        bist_read_edge[k - 4] = cycle + 1;
        bist_read_value[k - 4] = pattern[7 - k] & mask;
        bist_reads = k - 3;
      end
      core_cycles(1);
    end
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    core_cycles(6);
  endtask

  task automatic run_bist();
    bit busy;

    power_up();
    setup(0, 1'b0);
    expect_pass(0, 0, 0);
    start_pass(0);
    wait_words(words_expected() * 2 / 5);

    // Words wait in the reorder buffer and at the port when BIST starts
    hold_ready_with_word();
    core_cycles(300);
    link_run = 1'b0;
    bist_sel = 3'd7;
    bist_en = 1'b1;
    model_core_reset(1'b0);
    core_cycles(4);
    $display("BIST entered after %0d words", words_received);
    expect_clear();
    expect_pass(1, 0, 0);
    ready_hold = 1'b0;

    for (int sram = 0; sram < 7; sram++) begin
      bist_sram(sram);
    end
    bist_reads = 0;
    model_tested = 2'b11;

    // A read sent during BIST completes after it
    host(HOST_COMMAND, 0, 0, command(OPCODE_READ, 8'd6, 32'h0));
    ring_frame(command(OPCODE_READ, 8'd7, 32'h0), busy);
    if (!busy) begin
      fail("a read sent during BIST completed in BIST");
    end

    // A read five cycles before bist_en falls still reaches bist_dout, which then clears at the next edge
    bist_sel = 3'd6;
    bist_wen = 1'b1;
    bist_addr = 8'h3C;
    bist_din = 64'hC3A5_0F96_5A3C_E187;
    core_cycles(1);
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    bist_read_edge[0] = cycle + 1;
    bist_read_value[0] = 64'hC3A5_0F96_5A3C_E187;
    bist_reads = 1;
    core_cycles(1);
    bist_ren = 1'b0;
    core_cycles(4);
    bist_sel = 3'd7;
    bist_en = 1'b0;
    core_cycles(2);
    bist_reads = 0;
    register_seen[6] = 1'b0;
    host(HOST_FLUSH, 0, 0, FRAME_NONE);
    if (!register_seen[6] || register_value[6] != 32'h3) begin
      fail($sformatf("tested bits read %h after BIST of both weight SRAMs, expected 3", register_value[6]));
    end

    // One write into weight SRAM 0 clears its bit alone, then the set is reloaded
    host(HOST_SEND, 0, 0, case_weights[0][0][0]);
    host(HOST_CHECK, 6, 1, FRAME_NONE);
    host(HOST_WEIGHTS, 0, 0, FRAME_NONE);
    host(HOST_CHECK, 6, 1, FRAME_NONE);
    host(HOST_CONFIG, 1, 0, FRAME_NONE);
    host(HOST_WAIT_IDLE, 0, 0, FRAME_NONE);

    start_pass(1);
    wait_traffic_done();
    expect_status(1, 1, 0);
    host(HOST_CHECK, 0, 16, FRAME_NONE);
  endtask

  // MAIN
  initial begin
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    hit_valid = '0;
    for (int n = 0; n < LINKS; n++) begin
      hit_data[n] = '0;
      link_index[n] = 0;
      link_total[n] = 0;
      link_gap[n] = 0;
      link_take[n] = 1'b0;
      link_injecting[n] = 1'b0;
      inject_valid[n] = 1'b0;
      inject_word[n] = '0;
      expect_count[n] = 0;
      received[n] = 0;
    end
    frag_ready = 1'b0;
    ring_din = 1'b0;
    ring_load = 1'b0;
    bist_en = 1'b0;
    bist_sel = 3'd7;
    bist_addr = '0;
    bist_wen = 1'b0;
    bist_ren = 1'b0;
    bist_din = '0;
    bist_reads = 0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
    errors = 0;
    words_received = 0;
    words_matched = 0;
    words_extra = 0;
    words_retired = 0;
    switched = 1'b0;
    switch_cycle = 0;
    measure_windows = 1'b0;
    network_words = 0;
    link_run = 1'b0;
    link_full_rate = 1'b0;
    link_slot = 0;
    ready_mode = READY_HIGH;
    ready_hold = 1'b0;
    ready_holding = 1'b0;
    ready_percent = 50;
    wait_seen = 1'b0;
    burst_low = 1'b0;
    burst_left = 0;
    burst_number = 0;
    monitor_on = 1'b0;
    frag_waiting = 1'b0;
    frag_waiting_before = 1'b0;
    frag_waiting_data = '0;
    reset_edges = 0;
    reset_guard = 4;
    bist_low_edges = 0;
    ring_request = 1'b0;
    ring_request_frame = '0;
    ring_request_shifts = 0;
    ring_request_lead = 0;
    ring_reply_busy = 1'b0;
    host_request = 1'b0;
    host_operation = 0;
    host_first = 0;
    host_count = 0;
    host_frame = '0;
    ring_load_edge = 0;
    read_number = 0;
    refused_expected = 1'b0;
    load_busy = 1'b0;
    load_busy_loads = 0;
    load_refused_known = 1'b0;
    load_refused_expected = 1'b0;
    load_read_known = 1'b0;
    load_read_number = 0;
    for (int i = 0; i < READ_DEPTH; i++) begin
      read_address[i] = 0;
      read_data[i] = '0;
      read_delivered[i] = 1'b0;
    end
    for (int a = 0; a < 16; a++) begin
      register_value[a] = '0;
      register_seen[a] = 1'b0;
    end
    for (int i = 0; i < 5; i++) begin
      model_status[i] = '0;
    end
    model_tested = '0;
    model_core_reset(1'b1);
    model_ring_reset();

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    $display("test %s, clk %0.3f ns, ring_clk %0.1f ns, %0d lanes", test_name, clock_period,
             2.0 * RING_HALF_PERIOD, LANES);
    $display("FIGURE lanes %0d", LANES);

    // Cases
    case_slots = 1;
    case_second_set[0] = 1'b0;
    case_second_set[1] = 1'b0;
    case (test_name)
      "workload", "ready_random": case_request[0] = "workload";
      "links_full", "valid_wait", "ring_refuse": case_request[0] = "mixed";
      "reset_core", "bist": begin
        case_request[0] = "mixed";
        case_request[1] = "mixed2";
        case_slots = 2;
      end
      "reset_ring", "weights_live": begin
        case_request[0] = "sets";
        case_second_set[0] = 1'b1;
      end
      "clusters": case_request[0] = "clusters";
      "corners": begin
        case_request[0] = "corners";
        case_second_set[0] = 1'b1;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        case_slots = 0;
      end
    endcase
    for (int slot = 0; slot < case_slots; slot++) begin
      load_case(slot, case_request[slot], case_second_set[slot]);
    end

    // Outputs are judged only once the power-up reset has acted
    repeat (3) @(posedge clk);
    #1;
    monitor_on = 1'b1;

    if (errors == 0) begin
      case (test_name)
        "workload": run_traffic(READY_HIGH, 1'b0);
        "ready_random": run_traffic(READY_RANDOM, 1'b0);
        "links_full": run_traffic(READY_BURSTS, 1'b1);
        "valid_wait": run_traffic(READY_WAIT, 1'b0);
        "reset_core": run_reset_core();
        "reset_ring": run_reset_ring();
        "weights_live": run_weights_live();
        "clusters": run_traffic(READY_HIGH, 1'b0);
        "corners": run_corners();
        "ring_refuse": run_ring_refuse();
        "bist": run_bist();
        default: ;
      endcase
    end

    for (int n = 0; n < LINKS; n++) begin
      if (received[n] != expect_count[n]) begin
        fail($sformatf("link %0d delivered %0d of %0d expected words", n, received[n], expect_count[n]));
      end
    end
    finish_run();
  end

  task automatic finish_run();
    $display("AGREEMENT %0.2f%% (%0d of %0d words)", agreement(), words_matched, words_total());
    if (agreement() < 100.0) begin
      fail("agreement with the model is below 100%");
    end
    $display("%0d cycles, %0d words, %0d errors", cycle, words_received, errors);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // WATCHDOG AND ERROR LIMIT
  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog after %0.0f ns", WATCHDOG_NS));
    finish_run();
  end

  initial begin
    #1;
    wait (errors >= MAX_ERRORS);
    $display("stopping after %0d errors", errors);
    finish_run();
  end

endmodule
