// Core side of the command handshake, configuration and status registers.
module config_regs (
  input  logic        clk,
  input  logic        rst,             // core reset, BIST included
  input  logic        rst_pin,         // core reset from rst_n alone
  input  logic        ring_rst,        // ring reset synchronized to clk
  input  logic        scan_en,

  // Handshake from config_ring
  input  logic        cmd_req,
  input  logic [45:0] cmd_word,
  output logic        cmd_ack,
  output logic        cmd_refused,
  output logic [19:0] cmd_read_data,

  // Configuration
  output logic [15:0] cfg_threshold,
  output logic [31:0] cfg_shift,
  output logic        cfg_set,
  input  logic [1:0]  sets_in_flight,

  // Weight write channel
  output logic        wgt_wr_req,
  output logic        wgt_wr_sram,
  output logic        wgt_wr_half,
  output logic [7:0]  wgt_wr_addr,
  output logic [31:0] wgt_wr_data,
  input  logic        wgt_wr_done,

  // Status events
  input  logic        count_window,
  input  logic        count_bypass,
  input  logic        count_clipped,
  input  logic        count_malformed,
  input  logic [3:0]  count_empty,
  input  logic [1:0]  bist_wrote_weight
);

  localparam logic [3:0] OP_THRESHOLD = 4'd1;
  localparam logic [3:0] OP_SHIFT = 4'd2;
  localparam logic [3:0] OP_SELECT = 4'd3;
  localparam logic [3:0] OP_WEIGHT = 4'd4;
  localparam logic [3:0] OP_READ = 4'd5;

  logic             req_sync;
  logic             active;            // command captured and not complete
  logic             capture;
  logic [45:0]      command;
  logic [3:0]       opcode;
  logic [7:0]       address;
  logic [31:0]      data;
  logic             execute;
  logic             shift_in_use;
  logic             weight_in_use;
  logic             do_threshold;
  logic             do_shift;
  logic             do_select;
  logic             do_weight;
  logic             do_read;
  logic             written;
  logic             complete;
  logic             abort;
  logic             refused;
  logic [19:0]      status;
  logic [1:0]       tested;
  logic [1:0]       tested_clear;
  logic [5:0][15:0] counts;
  logic [5:0][2:0]  increments;
  logic             command_clk;
  logic             read_clk;
  logic             threshold_clk;
  logic             shift_clk;

  // CAPTURE
  sync_2ff u_req_sync (
    .clk(clk),
    .d  (cmd_req),
    .q  (req_sync)
  );

  assign capture = req_sync & ~active & ~cmd_ack;

  clock_gate u_command_gate (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gclk       (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= cmd_word;
  end

  assign opcode = command[45:42];
  assign address = command[39:32];
  assign data = command[31:0];

  // EXECUTE
  // Commands wait out a core reset or BIST, and a weight write dropped by one is checked again afterwards
  // because the selected set is back to 0.
  assign execute = active & req_sync & ~rst & ~wgt_wr_req;
  assign shift_in_use = (cfg_set == address[2]) | sets_in_flight[address[2]];
  assign weight_in_use = (cfg_set == address[7]) | sets_in_flight[address[7]];

  assign do_threshold = execute & (opcode == OP_THRESHOLD);
  assign do_shift = execute & (opcode == OP_SHIFT) & ~shift_in_use;
  assign do_select = execute & (opcode == OP_SELECT);
  assign do_weight = execute & (opcode == OP_WEIGHT) & ~weight_in_use;
  assign do_read = execute & (opcode == OP_READ);

  assign written = wgt_wr_req & wgt_wr_done;
  assign refused = execute & ~(do_threshold | do_shift | do_select | do_weight | do_read);
  assign complete = (execute & ~do_weight) | (written & req_sync);

  // The request only falls before the acknowledge in a ring reset. Dropping the command then also covers a
  // ring_rst_n pulse too short for the core-side synchronizer to sample.
  assign abort = active & ~req_sync;

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (ring_rst) begin
      active <= 1'b0;
      cmd_ack <= 1'b0;
      cmd_refused <= 1'b0;
      wgt_wr_req <= 1'b0;
    end else begin
      active <= capture | (active & ~complete & ~abort);
      cmd_ack <= complete | (cmd_ack & req_sync);
      if (complete) begin
        cmd_refused <= refused;
      end
      wgt_wr_req <= do_weight | (wgt_wr_req & ~wgt_wr_done & ~rst & ~abort);
    end
  end

  assign wgt_wr_sram = command[41];
  assign wgt_wr_half = command[40];
  assign wgt_wr_addr = address;
  assign wgt_wr_data = data;

  // READ DATA
  always_comb begin
    if (address[3]) begin
      status = {16'd0, cfg_shift[{address[2:0], 2'b00} +: 4]};
    end else if (address[2:0] == 3'd7) begin
      status = {cfg_threshold, 3'd0, cfg_set};
    end else if (address[2:0] == 3'd6) begin
      status = {18'd0, tested};
    end else begin
      status = {4'd0, counts[address[2:0]]};
    end
  end

  clock_gate u_read_gate (
    .clk        (clk),
    .enable     (do_read | ring_rst),
    .test_enable(scan_en),
    .gclk       (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (ring_rst) begin
      cmd_read_data <= '0;
    end else begin
      cmd_read_data <= status;
    end
  end

  // CONFIGURATION
  // Each field is written under its own address compare. A variable part-select on the left
  // becomes a shift by a negative amount in the Yosys netlist, which Verilator simulates wrongly.
  clock_gate u_threshold_gate (
    .clk        (clk),
    .enable     (do_threshold | rst),
    .test_enable(scan_en),
    .gclk       (threshold_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (rst) begin
      cfg_threshold <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        if (address[1:0] == 2'(i)) begin
          cfg_threshold[4*i +: 4] <= data[3:0];
        end
      end
    end
  end

  clock_gate u_shift_gate (
    .clk        (clk),
    .enable     (do_shift | rst),
    .test_enable(scan_en),
    .gclk       (shift_clk)
  );

  always_ff @(posedge shift_clk) begin
    if (rst) begin
      cfg_shift <= '0;
    end else begin
      for (int i = 0; i < 8; i++) begin
        if (address[2:0] == 3'(i)) begin
          cfg_shift[4*i +: 4] <= data[3:0];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_set <= 1'b0;
    end else if (do_select) begin
      cfg_set <= data[0];
    end
  end

  // TESTED BITS
  // Only the pin reset clears them, because BIST holds the core in reset while it writes.
  assign tested_clear = {written & wgt_wr_sram, written & ~wgt_wr_sram};

  always_ff @(posedge clk) begin
    if (rst_pin) begin
      tested <= '0;
    end else begin
      tested <= (tested & ~tested_clear) | bist_wrote_weight;
    end
  end

  // STATUS COUNTERS
  assign increments[0] = {2'd0, count_window};
  assign increments[1] = {2'd0, count_bypass};
  assign increments[2] = {2'd0, count_clipped};
  assign increments[3] = {2'd0, count_malformed};
  assign increments[4] = {2'd0, count_empty[0]} + {2'd0, count_empty[1]} + {2'd0, count_empty[2]}
                         + {2'd0, count_empty[3]};
  assign increments[5] = {2'd0, refused};

  for (genvar i = 0; i < 6; i++) begin : g_counter
    logic        counter_clk;
    logic [15:0] count;

    clock_gate u_gate (
      .clk        (clk),
      .enable     ((|increments[i]) | rst),
      .test_enable(scan_en),
      .gclk       (counter_clk)
    );

    always_ff @(posedge counter_clk) begin
      if (rst) begin
        count <= '0;
      end else begin
        count <= count + {13'd0, increments[i]};
      end
    end

    assign counts[i] = count;
  end

endmodule
