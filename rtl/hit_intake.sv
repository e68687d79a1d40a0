// Link port register, skid and cluster framing for one hit bank.
module hit_intake (
  input  logic        clk,
  input  logic        rst,
  input  logic        stall,
  input  logic        scan_en,

  // LINK PINS
  input  logic        hit_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] hit_data,     // bits [31:27] are reserved and ignored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        hit_ready,

  input  logic [3:0]  threshold,

  // BANK PORT
  output logic        bank_wr_en,
  output logic [7:0]  bank_wr_addr,
  output logic [31:0] bank_wr_data,
  input  logic        bank_rd_en,
  input  logic [8:0]  bank_rd_ptr,
  output logic        cluster_done,
  output logic        count_empty
);

  // PORT REGISTER AND SKID
  logic        port_valid;
  logic [26:0] port_word;
  logic        port_clk;
  logic        ready_q;
  logic [1:0]  skid_count;
  logic [26:0] skid0_word;
  logic [26:0] skid1_word;
  logic        skid0_load;
  logic        skid1_load;
  logic        skid0_clk;
  logic        skid1_clk;
  logic [2:0]  occupancy;
  logic        ready_next;

  // FRAMING STATE
  logic        open;
  logic        last_pending;      // last hit stored, its descriptor goes next
  logic        candidate;
  logic        clipped;
  logic        malformed;
  logic [6:0]  count;
  logic [9:0]  min_row;
  logic [9:0]  min_column;
  logic [7:0]  descriptor_ptr;
  logic [8:0]  next_ptr;          // where the next stored hit goes
  logic        state_clk;

  // WRITE REGISTER
  logic        write_valid;
  logic        write_descriptor;
  logic [7:0]  write_addr;
  logic [29:0] write_data;
  logic        write_exec;
  logic        write_free;
  logic        write_clk;
  logic        write_data_clk;

  // HEAD WORD
  logic        head_valid;
  logic [26:0] head;
  logic [3:0]  head_charge;
  logic [9:0]  head_column;
  logic [9:0]  head_row;
  logic        head_first;
  logic        head_last;
  logic        head_candidate;

  // STEP
  logic        bank_full;
  logic        advance;
  logic        pop;
  logic        close_current;
  logic        close_previous;
  logic        take_hit;
  logic [10:0] row_diff;
  logic [10:0] column_diff;
  logic        row_outside;
  logic        column_outside;
  logic        nothing_stored;
  logic        store;
  logic        clip_now;
  logic [6:0]  count_after;
  logic        stored_after;
  logic        write_now;
  logic        write_hit;
  logic        close_after;
  logic [8:0]  used_words;

  // PORT REGISTER
  clock_gate u_port_gate (
    .clk        (clk),
    .enable     (hit_valid & hit_ready),
    .test_enable(scan_en),
    .gclk       (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_word <= hit_data[26:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= hit_valid & hit_ready;
    end
  end

  // SKID
  assign head_valid = (skid_count != 2'd0) | port_valid;
  assign head = (skid_count != 2'd0) ? skid0_word : port_word;

  assign skid0_load = port_valid & (((skid_count == 2'd0) & ~pop) | ((skid_count == 2'd1) & pop))
                      | ((skid_count == 2'd2) & pop);
  assign skid1_load = port_valid & (((skid_count == 2'd1) & ~pop) | ((skid_count == 2'd2) & pop));

  clock_gate u_skid0_gate (
    .clk        (clk),
    .enable     (skid0_load),
    .test_enable(scan_en),
    .gclk       (skid0_clk)
  );

  always_ff @(posedge skid0_clk) begin
    skid0_word <= (skid_count == 2'd2) ? skid1_word : port_word;
  end

  clock_gate u_skid1_gate (
    .clk        (clk),
    .enable     (skid1_load),
    .test_enable(scan_en),
    .gclk       (skid1_clk)
  );

  always_ff @(posedge skid1_clk) begin
    skid1_word <= port_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_count + {1'b0, port_valid} - {1'b0, pop};
    end
  end

  // READY
  // Ready for the next edge is given only if two more transfers fit without a pop, because
  // the pin may still transfer at this edge.
  assign occupancy = {1'b0, skid_count} + {2'b00, port_valid} + {2'b00, ready_q};
  assign ready_next = ~stall & ~bank_full & (occupancy <= {2'b00, pop} + 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign hit_ready = ready_q & ~rst;

  // HEAD FIELDS
  assign head_charge = head[3:0];
  assign head_column = head[13:4];
  assign head_row = head[23:14];
  assign head_first = head[24];
  assign head_last = head[25];
  assign head_candidate = head[26];

  // BANK SPACE
  assign used_words = next_ptr - bank_rd_ptr;
  assign bank_full = used_words >= 9'd256;

  // STEP SELECTION
  assign write_exec = write_valid & ~bank_rd_en & ~stall;
  assign write_free = ~write_valid | write_exec;
  assign advance = head_valid & ~stall & write_free & ~bank_full;

  assign close_current = last_pending;
  assign close_previous = ~last_pending & open & head_first;
  assign take_hit = ~last_pending & ~(open & head_first);

  // WINDOW AND CAP CHECKS
  assign row_diff = {1'b0, head_row} - {1'b0, min_row};
  assign column_diff = {1'b0, head_column} - {1'b0, min_column};
  assign row_outside = ~row_diff[10] & (row_diff[9:0] > 10'd7);
  assign column_outside = ~column_diff[10] & (column_diff[9:0] > 10'd7);

  assign nothing_stored = ~open | (count == 7'd0);
  assign store = (head_charge >= threshold) & (nothing_stored | (~row_outside & ~column_outside))
                 & (count != 7'd127 | ~open);
  assign clip_now = (head_charge >= threshold) & ~store;
  assign count_after = (open ? count : 7'd0) + {6'd0, store};
  assign stored_after = store | (open & (count != 7'd0));

  assign write_hit = take_hit & store;
  assign write_now = close_current | (close_previous & (count != 7'd0)) | write_hit;
  assign close_after = close_current | (close_previous & (count != 7'd0));
  assign pop = advance & (close_current | (take_hit & ~(head_last & stored_after)));

  // FRAMING STATE
  clock_gate u_state_gate (
    .clk        (clk),
    .enable     (advance | rst),
    .test_enable(scan_en),
    .gclk       (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (rst) begin
      open <= 1'b0;
      last_pending <= 1'b0;
      candidate <= 1'b0;
      clipped <= 1'b0;
      malformed <= 1'b0;
      count <= 7'd0;
      descriptor_ptr <= 8'd0;
      next_ptr <= 9'd1;
    end else if (take_hit) begin
      count <= count_after;
      if (~open) begin
        candidate <= head_candidate;
        malformed <= ~head_first;
        clipped <= 1'b0;
      end else begin
        clipped <= clipped | clip_now;
      end
      if (store) begin
        next_ptr <= next_ptr + 9'd1;
      end
      open <= ~head_last | stored_after;
      last_pending <= head_last & stored_after;
    end else begin
      open <= 1'b0;
      last_pending <= 1'b0;
      if (close_after) begin
        descriptor_ptr <= next_ptr[7:0];
        next_ptr <= next_ptr + 9'd1;
      end
    end
  end

  always_ff @(posedge state_clk) begin
    if (write_hit) begin
      if (nothing_stored | row_diff[10]) begin
        min_row <= head_row;
      end
      if (nothing_stored | column_diff[10]) begin
        min_column <= head_column;
      end
    end
  end

  // WRITE REGISTER
  clock_gate u_write_gate (
    .clk        (clk),
    .enable     (advance | write_exec | rst),
    .test_enable(scan_en),
    .gclk       (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (rst) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= advance & write_now;
    end
  end

  clock_gate u_write_data_gate (
    .clk        (clk),
    .enable     (advance & write_now),
    .test_enable(scan_en),
    .gclk       (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    write_descriptor <= ~write_hit;
    if (write_hit) begin
      write_addr <= next_ptr[7:0];
      write_data <= {6'd0, head[23:0]};
    end else begin
      write_addr <= descriptor_ptr;
      write_data <= {malformed | close_previous, clipped, candidate, count, min_row, min_column};
    end
  end

  assign bank_wr_en = write_valid;
  assign bank_wr_addr = write_addr;
  assign bank_wr_data = {2'b00, write_data};

  // EVENTS
  assign cluster_done = write_exec & write_descriptor;
  assign count_empty = advance & ((close_previous & (count == 7'd0)) | (take_hit & head_last & ~stored_after));

endmodule
