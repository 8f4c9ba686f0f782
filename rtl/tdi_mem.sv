module tdi_mem (
  input  logic        clk,
  input  logic        rst_n,

  output logic [31:0] axi_awaddr,
  output logic [7:0]  axi_awlen,
  output logic [2:0]  axi_awsize,
  output logic [1:0]  axi_awburst,
  output logic        axi_awvalid,
  input  logic        axi_awready,
  output logic [31:0] axi_wdata,
  output logic [3:0]  axi_wstrb,
  output logic        axi_wlast,
  output logic        axi_wvalid,
  input  logic        axi_wready,
  // bit 0 tells OKAY from EXOKAY, which a master without exclusive accesses never gets
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  axi_bresp,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_bvalid,
  output logic        axi_bready,
  output logic [31:0] axi_araddr,
  output logic [7:0]  axi_arlen,
  output logic [2:0]  axi_arsize,
  output logic [1:0]  axi_arburst,
  output logic        axi_arvalid,
  input  logic        axi_arready,
  input  logic [31:0] axi_rdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        axi_rvalid,
  output logic        axi_rready,

  input  logic        core_release,
  input  logic [10:0] shadow_rows,
  input  logic [31:0] shadow_base,
  input  logic [4:0]  shadow_ring_log2,
  output logic        mem_done,
  output logic        mem_lost,
  input  logic [8:0]  combine_write_gray,
  output logic [8:0]  combine_read_gray,
  input  logic [8:0]  prefetch_read_gray,
  output logic [8:0]  prefetch_write_gray,

  output logic        combine_read_enable,
  output logic [8:0]  combine_read_address,
  input  logic [31:0] combine_read_data,
  output logic        prefetch_write_enable,
  output logic [8:0]  prefetch_write_address,
  output logic [31:0] prefetch_write_data,

  output logic        idle
);

  localparam int SLOT_BITS = 22;
  localparam int PENDING_DEPTH = 4;
  localparam int WORD_QUEUE_DEPTH = 4;
  localparam int JUMP_DEPTH = 8;

  typedef enum logic [2:0] {
    MEM_LOST,
    MEM_RUN,
    MEM_DRAIN,
    MEM_SETUP,
    MEM_DONE
  } mem_state_t;

  mem_state_t state;
  logic        armed;
  logic [3:0]  setup_count;
  logic        release_view;
  logic        request_view;
  logic        running;
  logic [8:0]  combine_write_view;
  logic [8:0]  prefetch_read_view;

  // settings
  logic [10:0]          rows;
  logic [31:0]          base;
  logic [4:0]           ring_log2;
  logic [19:0]          ring_mask;
  logic [SLOT_BITS-1:0] multiplicand;
  logic [10:0]          multiplier;
  logic [SLOT_BITS-1:0] delay;
  logic [SLOT_BITS-1:0] ring_room;
  logic [SLOT_BITS-1:0] lead_limit;
  logic [SLOT_BITS-1:0] step_row;
  logic [SLOT_BITS-1:0] step_wrap;
  logic [10:0]          last_row;

  // write bursts
  logic [SLOT_BITS-1:0] next_write;
  logic [SLOT_BITS-1:0] lead;
  logic [8:0]           available;
  logic [5:0]           age;
  logic [3:0]           to_boundary;
  logic                 full_burst;
  logic                 timed_out;
  logic [3:0]           burst_length;
  logic                 aw_issue;
  logic [4:0]           burst_left;
  logic                 beat_high;
  logic [8:0]           combine_read;

  logic [3:0]           pending_length [PENDING_DEPTH];
  logic [1:0]           pending_head;
  logic [1:0]           pending_tail;
  logic [2:0]           pending_count;
  logic                 response;
  logic                 response_error;

  // write beats
  logic        beat_issue;
  logic        beat_strobe;
  logic [3:0]  words_held;
  logic        issued_valid;
  logic        issued_first;
  logic        issued_last;
  logic        issued_strobe;
  logic        capture_valid;
  logic        capture_first;
  logic        capture_last;
  logic        capture_strobe;
  logic [31:0] capture_data;
  logic        high_held;
  logic        high_due;
  logic        high_last;
  logic        high_strobe;
  logic [31:0] high_data;
  logic        ordered_valid;
  logic        ordered_last;
  logic        ordered_strobe;
  logic [31:0] ordered_data;
  logic [31:0] queue_data [WORD_QUEUE_DEPTH];
  logic        queue_last [WORD_QUEUE_DEPTH];
  logic        queue_strobe [WORD_QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        word_taken;
  logic        output_free;
  logic        queue_pop;
  logic        queue_push;

  // acknowledged slots and outputs
  logic [SLOT_BITS-1:0] acknowledged;
  logic [SLOT_BITS-1:0] readable;
  logic                 error_valid;
  logic [SLOT_BITS-1:0] error_first;
  logic [SLOT_BITS-1:0] error_last;
  logic [SLOT_BITS-1:0] error_unread;
  logic [SLOT_BITS-1:0] reads_beyond;
  logic                 issued_in_error;
  logic                 issued_beyond;
  logic [SLOT_BITS-1:0] source;
  logic [SLOT_BITS-1:0] horizon;
  logic [10:0]          output_row;
  logic [10:0]          fill;
  logic [11:0]          fill_row;
  logic                 staged;
  logic                 staged_poison;
  logic                 staged_fill;
  logic [31:0]          staged_address;
  logic                 before_start;
  logic                 source_in_error;
  logic                 prefetch_room;
  logic [8:0]           prefetch_used;
  logic                 output_issue;
  logic                 poison_issue;
  logic                 read_issue;
  logic [8:0]           reads;
  logic [8:0]           prefetch_reserve;
  logic [8:0]           prefetch_write;
  logic                 poison_pending;
  logic [8:0]           poison_position;
  logic                 gap;

  // read data
  logic        read_valid;
  logic [31:0] read_data;
  logic        read_error;
  logic        read_high;
  logic        read_error_low;
  logic        read_done;
  logic        poison_write;
  logic        port_taken;
  logic        read_finish;
  logic [8:0]  read_issued;
  logic [8:0]  read_finished;
  logic [8:0]  read_position;

  // entries of reads that follow empty outputs
  logic [8:0]  jump_read [JUMP_DEPTH];
  logic [8:0]  jump_entry [JUMP_DEPTH];
  logic [2:0]  jump_head;
  logic [2:0]  jump_tail;
  logic [3:0]  jump_count;
  logic        jump_push;
  logic        jump_pop;

  function automatic logic later(input logic [SLOT_BITS-1:0] a, input logic [SLOT_BITS-1:0] b);
    logic [SLOT_BITS-1:0] difference;
    difference = a - b;
    return difference != '0 && !difference[SLOT_BITS-1];
  endfunction

  // synchronizers
  // the request flag crosses inverted, so that a reset of this side sees a request until the
  // core side has dropped it once
  sync_cell #(.WIDTH(1)) release_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(core_release),
    .q(release_view)
  );

  assign request_view = !release_view;

  tdi_pointer_view #(.WIDTH(9)) combine_write_sync (
    .clk(clk),
    .rst_n(rst_n),
    .gray(combine_write_gray),
    .value(combine_write_view)
  );

  tdi_pointer_view #(.WIDTH(9)) prefetch_read_sync (
    .clk(clk),
    .rst_n(rst_n),
    .gray(prefetch_read_gray),
    .value(prefetch_read_view)
  );

  // handshake with clk_core
  logic drained;
  assign drained = burst_left == '0 && pending_count == '0 && reads == '0 && !poison_pending;
  assign running = state == MEM_RUN && !request_view;

  // quiet port and empty buffers
  // With no transaction on any channel, no response or read data due and no
  // pointer left to move, the clock can stop until the core side calls.
  assign idle = (state == MEM_RUN || state == MEM_LOST) && drained
                && !axi_awvalid && !axi_wvalid && !axi_arvalid && words_held == '0
                && !response && !read_valid && !poison_write && !poison_pending && !staged && readable == '0
                && available == '0 && combine_read == combine_write_view
                && prefetch_write == prefetch_read_view;

  // After a reset of this side the first request is answered only after it has been seen low,
  // because a request raised before the reset belongs to a core side that has not yet seen the
  // loss. The setup lasts longer than the cleared core pointers take to settle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= MEM_LOST;
      armed <= 1'b0;
      mem_done <= 1'b0;
      mem_lost <= 1'b1;
      setup_count <= '0;
    end else begin
      case (state)
        MEM_LOST: begin
          if (!request_view) begin
            armed <= 1'b1;
          end
          if (armed && request_view) begin
            state <= MEM_SETUP;
            setup_count <= '0;
          end
        end
        MEM_RUN: begin
          if (request_view) begin
            state <= MEM_DRAIN;
          end
        end
        MEM_DRAIN: begin
          if (drained) begin
            state <= MEM_SETUP;
            setup_count <= '0;
          end
        end
        MEM_SETUP: begin
          setup_count <= setup_count + 4'd1;
          if (setup_count == 4'd15) begin
            state <= MEM_DONE;
            mem_done <= 1'b1;
            mem_lost <= 1'b0;
            armed <= 1'b0;
          end
        end
        default: begin
          if (!request_view) begin
            state <= MEM_RUN;
            mem_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // settings taken from the core side shadow, which holds while the request is up
  logic setup_start;
  assign setup_start = (state == MEM_LOST && armed && request_view) || (state == MEM_DRAIN && drained);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows <= 11'd1;
      base <= '0;
      ring_log2 <= 5'd8;
      ring_mask <= '0;
      multiplicand <= '0;
      multiplier <= '0;
      delay <= '0;
      ring_room <= '0;
      lead_limit <= '0;
      step_row <= '0;
      step_wrap <= '0;
      last_row <= '0;
    end else if (setup_start) begin
      rows <= shadow_rows;
      base <= shadow_base;
      ring_log2 <= shadow_ring_log2;
      multiplicand <= SLOT_BITS'(shadow_rows);
      multiplier <= shadow_rows - 11'd1;
      delay <= '0;
    end else if (state == MEM_SETUP) begin
      // rows times rows minus one, one bit per cycle
      if (setup_count < 4'd11) begin
        if (multiplier[0]) begin
          delay <= delay + multiplicand;
        end
        multiplicand <= multiplicand << 1;
        multiplier <= multiplier >> 1;
      end
      if (setup_count == 4'd12) begin
        ring_mask <= 20'((21'd1 << ring_log2) - 21'd1);
        ring_room <= (SLOT_BITS'(1) << ring_log2) - delay;
        step_row <= SLOT_BITS'(rows) + SLOT_BITS'(1);
        step_wrap <= SLOT_BITS'(1) - delay;
        last_row <= rows - 11'd1;
      end
      if (setup_count == 4'd13) begin
        lead_limit <= ring_room - SLOT_BITS'(8);
      end
    end
  end

  // write burst choice
  assign to_boundary = 4'd8 - {1'b0, next_write[2:0]};
  assign full_burst = available >= {5'd0, to_boundary};
  assign timed_out = age == 6'h3F && available != '0;
  assign burst_length = full_burst ? to_boundary : available[3:0];

  // A burst is held back while the oldest slot it would overwrite may still be read: slot j is
  // read at the latest by output j plus the delay, so the lead of writes over completed outputs
  // must stay within the ring minus the delay.
  assign aw_issue = running && burst_left == '0 && !axi_awvalid && pending_count != 3'(PENDING_DEPTH)
                    && (full_burst || timed_out) && $signed(lead) <= $signed(lead_limit);

  // write response slice
  // The response goes through a register ahead of the counters, because the
  // 3.4 ns input budget leaves too little of the clk_mem cycle for them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response <= 1'b0;
      response_error <= 1'b0;
    end else begin
      response <= axi_bvalid && axi_bready;
      response_error <= axi_bresp[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_awvalid <= 1'b0;
      axi_awaddr <= '0;
      axi_awlen <= '0;
      next_write <= '0;
      available <= '0;
      age <= '0;
      burst_left <= '0;
      pending_head <= '0;
      pending_tail <= '0;
      pending_count <= '0;
    end else begin
      if (axi_awready) begin
        axi_awvalid <= 1'b0;
      end
      available <= combine_write_view - next_write[8:0];
      if (aw_issue || available == '0) begin
        age <= '0;
      end else if (age != 6'h3F) begin
        age <= age + 6'd1;
      end

      if (state == MEM_SETUP) begin
        next_write <= '0;
        pending_head <= '0;
        pending_tail <= '0;
        pending_count <= '0;
      end else begin
        if (aw_issue) begin
          axi_awvalid <= 1'b1;
          axi_awaddr <= base + {9'd0, next_write[19:0] & ring_mask, 3'd0};
          axi_awlen <= {3'd0, burst_length, 1'b0} - 8'd1;
          next_write <= next_write + SLOT_BITS'(burst_length);
          burst_left <= {burst_length, 1'b0};
          pending_tail <= pending_tail + 2'd1;
        end
        if (beat_issue) begin
          burst_left <= burst_left - 5'd1;
        end
        if (response && pending_count != '0) begin
          pending_head <= pending_head + 2'd1;
        end
        pending_count <= pending_count + 3'(aw_issue) - 3'(response && pending_count != '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (aw_issue) begin
      pending_length[pending_tail] <= burst_length;
    end
  end

  assign axi_awsize = 3'd2;
  assign axi_awburst = 2'd1;

  // write beats
  // From the cycle a request from the core side is seen, every beat not yet presented goes out
  // with its strobes low, so the burst in progress ends without writing more slots.
  assign words_held = 4'(queue_count) + 4'(axi_wvalid) + 4'(issued_valid) + 4'(capture_valid) + 4'(high_held);
  assign beat_issue = burst_left != '0 && words_held <= 4'd4 && (state == MEM_RUN || state == MEM_DRAIN);
  assign beat_strobe = running;
  assign combine_read_enable = beat_issue && beat_strobe;
  assign combine_read_address = {combine_read[7:0], !beat_high};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_high <= 1'b0;
      combine_read <= '0;
      issued_valid <= 1'b0;
      issued_first <= 1'b0;
      issued_last <= 1'b0;
      issued_strobe <= 1'b0;
      capture_valid <= 1'b0;
      capture_first <= 1'b0;
      capture_last <= 1'b0;
      capture_strobe <= 1'b0;
    end else begin
      if (state == MEM_SETUP) begin
        beat_high <= 1'b0;
        combine_read <= '0;
      end else if (beat_issue) begin
        beat_high <= !beat_high;
        if (beat_high && beat_strobe) begin
          combine_read <= combine_read + 9'd1;
        end
      end
      issued_valid <= beat_issue;
      issued_first <= !beat_high;
      issued_last <= burst_left == 5'd1;
      issued_strobe <= beat_strobe;
      capture_valid <= issued_valid;
      capture_first <= issued_first;
      capture_last <= issued_last;
      capture_strobe <= issued_strobe;
    end
  end

  // the buffer's read data goes only into this register
  always_ff @(posedge clk) begin
    capture_data <= combine_read_data;
  end

  // slot words back in order
  // A slot's high word is read first and sent after its low word. The core side writes only the
  // high word of a lost cell's slot, so the low word goes out as zero when the valid bit is low.
  // Both words take the strobe of the second read, so a slot is written whole or not at all.
  assign ordered_valid = high_due || (capture_valid && !capture_first);
  assign ordered_data = high_due ? high_data : (high_data[24] ? capture_data : '0);
  assign ordered_last = high_due && high_last;
  assign ordered_strobe = high_due ? high_strobe : capture_strobe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_held <= 1'b0;
      high_due <= 1'b0;
    end else begin
      high_due <= capture_valid && !capture_first;
      if (capture_valid && capture_first) begin
        high_held <= 1'b1;
      end else if (high_due) begin
        high_held <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_valid && capture_first) begin
      high_data <= capture_data;
    end
    if (capture_valid && !capture_first) begin
      high_last <= capture_last;
      high_strobe <= capture_strobe;
    end
  end

  // write data queue and output register
  assign word_taken = axi_wvalid && axi_wready;
  assign output_free = !axi_wvalid || word_taken;
  assign queue_pop = output_free && queue_count != '0;
  assign queue_push = ordered_valid && !(output_free && queue_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_wvalid <= 1'b0;
      axi_wlast <= 1'b0;
      axi_wstrb <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (output_free) begin
        if (queue_count != '0) begin
          axi_wvalid <= 1'b1;
          axi_wlast <= queue_last[queue_head];
          axi_wstrb <= {4{queue_strobe[queue_head] && running}};
        end else if (ordered_valid) begin
          axi_wvalid <= 1'b1;
          axi_wlast <= ordered_last;
          axi_wstrb <= {4{ordered_strobe && running}};
        end else begin
          axi_wvalid <= 1'b0;
        end
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail] <= ordered_data;
      queue_last[queue_tail] <= ordered_last;
      queue_strobe[queue_tail] <= ordered_strobe;
    end
    if (output_free) begin
      if (queue_count != '0) begin
        axi_wdata <= queue_data[queue_head];
      end else if (ordered_valid) begin
        axi_wdata <= ordered_data;
      end
    end
  end

  // write responses
  // A burst that fails poisons every slot from the first failed one to the last. The range closes
  // once every slot in it has had its output issued. error_unread counts the slots still to be
  // issued. Slots beyond the range that are issued meanwhile are counted in reads_beyond, so that
  // a later failed burst adds only the slots between that are still unread. An output is judged
  // against the range as it stands after the edge of its issue, so an output issued at the edge
  // of an extension is counted once, as a slot of the grown range.
  logic                 range_response;
  logic [SLOT_BITS-1:0] response_last;
  logic [SLOT_BITS-1:0] beyond_total;
  logic                 error_valid_next;
  logic [SLOT_BITS-1:0] error_first_next;
  logic [SLOT_BITS-1:0] error_last_next;
  logic [SLOT_BITS-1:0] error_unread_next;
  logic [SLOT_BITS-1:0] reads_beyond_next;
  assign range_response = response && pending_count != '0 && state == MEM_RUN && response_error;
  assign response_last = acknowledged + SLOT_BITS'(pending_length[pending_head]) - SLOT_BITS'(1);
  assign beyond_total = reads_beyond + SLOT_BITS'(issued_beyond);

  // new range, or the range grown to the failed burst
  always_comb begin
    error_valid_next = error_valid;
    error_first_next = error_first;
    error_last_next = error_last;
    error_unread_next = error_unread;
    reads_beyond_next = reads_beyond;
    if (state == MEM_SETUP) begin
      error_valid_next = 1'b0;
      error_unread_next = '0;
      reads_beyond_next = '0;
    end else if (range_response && (!error_valid || error_unread == SLOT_BITS'(issued_in_error))) begin
      error_valid_next = 1'b1;
      error_first_next = acknowledged;
      error_last_next = response_last;
      error_unread_next = SLOT_BITS'(pending_length[pending_head]);
      reads_beyond_next = '0;
    end else if (range_response) begin
      error_last_next = response_last;
      error_unread_next = error_unread - SLOT_BITS'(issued_in_error) + (response_last - error_last) - beyond_total;
      reads_beyond_next = '0;
    end else if (error_valid && error_unread == '0) begin
      error_valid_next = 1'b0;
    end else begin
      error_unread_next = error_unread - SLOT_BITS'(issued_in_error);
      reads_beyond_next = beyond_total;
      if (error_valid && later(horizon, error_first)) begin
        error_first_next = horizon;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bready <= 1'b0;
      acknowledged <= '0;
      error_valid <= 1'b0;
      error_first <= '0;
      error_last <= '0;
      error_unread <= '0;
      reads_beyond <= '0;
    end else begin
      axi_bready <= 1'b1;
      if (state == MEM_SETUP) begin
        acknowledged <= '0;
      end else if (response && pending_count != '0 && state == MEM_RUN) begin
        acknowledged <= acknowledged + SLOT_BITS'(pending_length[pending_head]);
      end
      error_valid <= error_valid_next;
      error_first <= error_first_next;
      error_last <= error_last_next;
      error_unread <= error_unread_next;
      reads_beyond <= reads_beyond_next;
    end
  end

  // output order
  // Output n reads slot n - (R - 1 - n mod R) R. The source steps by R + 1 within a row cycle
  // and by 1 - R (R - 1) at its end. While fewer than R - 1 row cycles are complete, row r has no
  // source before the stream start as long as fill + r is below R - 1.
  assign fill_row = {1'b0, fill} + {1'b0, output_row};
  assign before_start = fill_row < {1'b0, last_row};
  assign source_in_error = error_valid && !later(error_first, source) && !later(source, error_last);
  assign prefetch_used = prefetch_reserve - prefetch_read_view;
  assign prefetch_room = prefetch_used < 9'd256;
  // In the fill period an empty output still waits for every earlier read, which paces the
  // fill. An empty output of an unreadable range goes ahead of them.
  assign output_issue = running && staged && prefetch_room && !poison_pending
                        && (staged_poison ? jump_count != 4'(JUMP_DEPTH) && (!staged_fill || reads == '0)
                                          : !axi_arvalid);
  assign poison_issue = output_issue && staged_poison;
  assign read_issue = output_issue && !staged_poison;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_in_error <= 1'b0;
      issued_beyond <= 1'b0;
    end else begin
      issued_in_error <= output_issue && error_valid_next && !later(error_first_next, source)
                         && !later(source, error_last_next);
      issued_beyond <= output_issue && error_valid_next && later(source, error_last_next);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      readable <= '0;
      source <= '0;
      horizon <= '0;
      output_row <= '0;
      fill <= '0;
      staged <= 1'b0;
      staged_poison <= 1'b0;
      staged_fill <= 1'b0;
      staged_address <= '0;
      axi_arvalid <= 1'b0;
      axi_araddr <= '0;
      prefetch_reserve <= '0;
    end else begin
      if (axi_arready) begin
        axi_arvalid <= 1'b0;
      end

      if (state == MEM_SETUP) begin
        readable <= '0;
        source <= '0 - delay;
        horizon <= '0 - delay;
        output_row <= '0;
        fill <= '0;
        staged <= 1'b0;
        prefetch_reserve <= '0;
      end else begin
        readable <= readable
                    + (response && pending_count != '0 && state == MEM_RUN
                       ? SLOT_BITS'(pending_length[pending_head]) : '0)
                    - SLOT_BITS'(output_issue);

        // the source, its address and its kind are staged one cycle ahead of the issue
        if (!staged && running && readable != '0) begin
          staged <= 1'b1;
          staged_poison <= before_start || source_in_error;
          staged_fill <= before_start;
          staged_address <= base + {9'd0, source[19:0] & ring_mask, 3'd0};
        end

        if (output_issue) begin
          staged <= 1'b0;
          prefetch_reserve <= prefetch_reserve + 9'd1;
          horizon <= horizon + SLOT_BITS'(1);
          if (output_row == last_row) begin
            output_row <= '0;
            source <= source + step_wrap;
            if (fill != last_row) begin
              fill <= fill + 11'd1;
            end
          end else begin
            output_row <= output_row + 11'd1;
            source <= source + step_row;
          end
        end
        if (read_issue) begin
          axi_arvalid <= 1'b1;
          axi_araddr <= staged_address;
        end
      end
    end
  end

  assign axi_arlen = 8'd1;
  assign axi_arsize = 3'd2;
  assign axi_arburst = 2'd1;

  // read data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rready <= 1'b0;
      read_valid <= 1'b0;
      read_error <= 1'b0;
    end else begin
      axi_rready <= 1'b1;
      read_valid <= axi_rvalid && axi_rready;
      read_error <= axi_rresp[1];
    end
  end

  always_ff @(posedge clk) begin
    read_data <= axi_rdata;
  end

  // Each output owns the prefetch entry reserved at its issue. Reads return in order into the
  // entries of their own outputs. An empty output writes its entry at the first clk_mem edge at
  // which no read beat is due, and no further output is issued meanwhile, so the entry is written
  // before any later read is issued. Bit 57 of a stored slot marks a read error for the counter.
  assign port_taken = axi_rvalid && axi_rready;
  assign read_done = read_valid && read_high;
  assign read_finish = read_done && reads != '0;
  assign prefetch_write_enable = (read_valid && state == MEM_RUN) || poison_write;
  assign prefetch_write_address = poison_write ? {poison_position[7:0], 1'b1} : {read_position[7:0], read_high};

  always_comb begin
    prefetch_write_data = read_data;
    if (poison_write) begin
      prefetch_write_data = '0;
    end else if (read_high) begin
      prefetch_write_data[31:26] = '0;
      prefetch_write_data[25] = read_error || read_error_low;
      prefetch_write_data[24] = read_data[24] && !read_error && !read_error_low;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      poison_write <= 1'b0;
      poison_pending <= 1'b0;
      poison_position <= '0;
    end else begin
      poison_write <= (poison_issue || poison_pending) && !port_taken;
      poison_pending <= (poison_issue || poison_pending) && port_taken && state != MEM_SETUP;
      if (poison_issue) begin
        poison_position <= prefetch_reserve;
      end
    end
  end

  // A read that follows empty outputs while earlier reads are outstanding queues its entry, which
  // becomes the read position once the read before it has finished.
  assign jump_push = read_issue && gap && reads != '0;
  assign jump_pop = jump_count != '0 && jump_read[jump_head] == read_finished + 9'(read_finish);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gap <= 1'b0;
      read_issued <= '0;
      read_finished <= '0;
      read_position <= '0;
      jump_head <= '0;
      jump_tail <= '0;
      jump_count <= '0;
    end else begin
      if (read_issue) begin
        read_issued <= read_issued + 9'd1;
      end
      if (read_finish) begin
        read_finished <= read_finished + 9'd1;
      end

      if (state == MEM_SETUP) begin
        gap <= 1'b0;
        read_position <= '0;
        jump_head <= '0;
        jump_tail <= '0;
        jump_count <= '0;
      end else begin
        if (read_issue) begin
          gap <= 1'b0;
        end else if (poison_issue) begin
          gap <= 1'b1;
        end

        if (read_issue && reads == '0) begin
          read_position <= prefetch_reserve;
        end else if (jump_pop) begin
          read_position <= jump_entry[jump_head];
        end else if (read_finish) begin
          read_position <= read_position + 9'd1;
        end

        if (jump_push) begin
          jump_tail <= jump_tail + 3'd1;
        end
        if (jump_pop) begin
          jump_head <= jump_head + 3'd1;
        end
        jump_count <= jump_count + 4'(jump_push) - 4'(jump_pop);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (jump_push) begin
      jump_read[jump_tail] <= read_issued;
      jump_entry[jump_tail] <= prefetch_reserve;
    end
  end

  // Every entry before the oldest outstanding read is written. An empty output waits only while a
  // read beat is due, so some read is outstanding until it has been written. The lead of writes
  // counts down with this pointer, not with each completion, because an empty output completes
  // ahead of reads still outstanding and the slots of those reads must not be written over.
  logic [8:0] prefetch_write_next;
  logic [8:0] prefetch_advance;
  always_comb begin
    prefetch_write_next = prefetch_write;
    if (state == MEM_RUN) begin
      if (reads != '0) begin
        prefetch_write_next = read_position;
      end else begin
        prefetch_write_next = prefetch_reserve;
      end
    end
  end

  assign prefetch_advance = prefetch_write_next - prefetch_write;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_high <= 1'b0;
      read_error_low <= 1'b0;
      reads <= '0;
      prefetch_write <= '0;
      lead <= '0;
    end else begin
      if (read_valid) begin
        read_high <= !read_high;
        if (!read_high) begin
          read_error_low <= read_error;
        end
      end
      reads <= reads + 9'(read_issue) - 9'(read_finish);
      if (state == MEM_SETUP) begin
        prefetch_write <= '0;
        lead <= '0;
      end else begin
        prefetch_write <= prefetch_write_next;
        lead <= lead + (aw_issue ? SLOT_BITS'(burst_length) : '0) - SLOT_BITS'(prefetch_advance);
      end
    end
  end

  // pointers to clk_core
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      combine_read_gray <= '0;
      prefetch_write_gray <= '0;
    end else begin
      combine_read_gray <= combine_read ^ (combine_read >> 1);
      prefetch_write_gray <= prefetch_write ^ (prefetch_write >> 1);
    end
  end

endmodule
