// Configuration ring frame register and the ring side of the command handshake.
module config_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,      // from the ring-domain reset_sync
  input  logic        scan_en,

  // Ring ports
  input  logic        ring_din,
  input  logic        ring_load,
  output logic        ring_dout,

  // Handshake to config_regs
  output logic        cmd_req,
  output logic [45:0] cmd_word,        // opcode [45:42], frame bits [41:0] below it
  input  logic        cmd_ack,
  input  logic        cmd_refused,
  input  logic [19:0] cmd_read_data
);

  logic [47:0] frame;
  logic [3:0]  opcode;
  logic        pending;
  logic        acked;                  // acknowledge seen, waiting for it to fall
  logic        ack_sync;
  logic        take;
  logic        refuse;
  logic        raise;
  logic        capture;
  logic        finish;
  logic [7:0]  refused_loads;
  logic [7:0]  refused_loads_next;
  logic        last_refused;
  logic [19:0] last_read_data;
  logic [47:0] response;
  logic        command_clk;
  logic        refused_clk;
  logic        response_clk;

  // LOAD DECISION
  assign opcode = frame[47:44];
  assign take = ring_load & ~pending & (opcode != 4'd0);

  // Every load that finds a command pending is counted, a none frame too.
  assign refuse = ring_load & pending;

  // FRAME REGISTER
  assign refused_loads_next = refused_loads + {7'd0, refuse};
  assign response = {pending, last_refused, 6'd0, refused_loads_next, 12'd0, last_read_data};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame <= '0;
    end else if (ring_load) begin
      frame <= response;
    end else begin
      frame <= {frame[46:0], ring_din};
    end
  end

  assign ring_dout = frame[47];

  // REFUSED LOAD COUNT
  // The reset also opens the gates of reset registers, so a reset that is already low at power-up still
  // reaches them at a clock edge, in simulation as in the gate-level checks.
  clock_gate u_refused_gate (
    .clk        (ring_clk),
    .enable     (refuse | ~ring_rst_n),
    .test_enable(scan_en),
    .gclk       (refused_clk)
  );

  always_ff @(posedge refused_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      refused_loads <= '0;
    end else begin
      refused_loads <= refused_loads_next;
    end
  end

  // HELD COMMAND
  clock_gate u_command_gate (
    .clk        (ring_clk),
    .enable     (take),
    .test_enable(scan_en),
    .gclk       (command_clk)
  );

  always_ff @(posedge command_clk) begin
    cmd_word <= {opcode, frame[41:0]};
  end

  // HANDSHAKE
  sync_2ff u_ack_sync (
    .clk(ring_clk),
    .d  (cmd_ack),
    .q  (ack_sync)
  );

  // The request waits for the acknowledge to read low, so an acknowledge left over from before a ring reset
  // is never taken for this command's.
  assign raise = pending & ~cmd_req & ~acked & ~ack_sync;
  assign capture = cmd_req & ack_sync;
  assign finish = acked & ~ack_sync;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      cmd_req <= 1'b0;
      acked <= 1'b0;
    end else begin
      pending <= take | (pending & ~finish);
      cmd_req <= raise | (cmd_req & ~capture);
      acked <= capture | (acked & ~finish);
    end
  end

  // RESPONSE FROM THE CORE
  clock_gate u_response_gate (
    .clk        (ring_clk),
    .enable     (capture | ~ring_rst_n),
    .test_enable(scan_en),
    .gclk       (response_clk)
  );

  always_ff @(posedge response_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      last_refused <= 1'b0;
      last_read_data <= '0;
    end else begin
      last_refused <= cmd_refused;
      last_read_data <= cmd_read_data;
    end
  end

endmodule
