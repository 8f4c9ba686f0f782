`timescale 1ns / 1ps

module dram_model (
  input logic clk_mem,
  input logic rst_mem_n,
  input logic scan_mode,
  input logic [31:0] axi_awaddr,
  input logic [7:0] axi_awlen,
  input logic [2:0] axi_awsize,
  input logic [1:0] axi_awburst,
  input logic axi_awvalid,
  output logic axi_awready,
  input logic [31:0] axi_wdata,
  input logic [3:0] axi_wstrb,
  input logic axi_wlast,
  input logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input logic axi_bready,
  input logic [31:0] axi_araddr,
  input logic [7:0] axi_arlen,
  input logic [2:0] axi_arsize,
  input logic [1:0] axi_arburst,
  input logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rlast,
  output logic axi_rvalid,
  input logic axi_rready
);
  import bench_pkg::*;

  typedef struct {
    logic [31:0] address;
    int beats;
    int done;
    longint ready_edge;
    bit error;
    longint arrival;
  } burst_t;

  typedef struct {
    logic [31:0] slots[$];
    longint ready_edge;
    bit error;
  } response_t;

  typedef struct {
    longint edge_number;
    longint first;
    longint last;
  } failed_response_t;

  typedef struct {
    longint edge_number;
    longint slot;
  } read_record_t;

  // controls set by the test
  bit hold_write_address;
  bit hold_read_address;
  int read_errors_armed;
  int write_errors_armed;
  int ready_percent = 80;
  int latency_limit = 12;
  int read_latency;
  int read_depth = 4;
  int reads_in_flight_peak;

  // A paired response is sent pair_gap edges after the response of the burst before it, which
  // is held until the paired burst's own response is due.
  longint pair_slot = -1;
  int pair_gap;
  longint pair_edge;

  // error responses and reads of the current stream, kept while record_reads is set
  bit record_reads;
  failed_response_t failed_responses[$];
  read_record_t read_records[$];

  logic [31:0] memory[logic [31:0]];
  longint slot_arrival[logic [31:0]];
  bit slot_acknowledged[logic [31:0]];
  bit slot_unread[logic [31:0]];
  bit slot_failed[logic [31:0]];
  int slot_epoch[logic [31:0]];

  burst_t write_bursts[$];
  burst_t read_bursts[$];
  response_t responses[$];
  logic [31:0] burst_slots[$];
  logic [31:0] low_word;
  logic [31:0] low_address;
  bit low_valid;
  longint reset_edge = -100;
  int ready_errors;
  int lost_data_slots;

  // unreadable range as the interface specification defines it, in slots since the synchronising cell
  bit range_valid;
  int range_epoch;
  longint range_first;
  longint range_last;
  longint read_key_seen;
  int read_key_epoch = -1;

  logic [31:0] random_state = 32'h1234_5678;
  longint mem_edge;
  longint reset_start = -100;
  logic reset_level = 1'b1;
  int writes_seen;
  bit response_taken;
  bit read_taken;
  int reads_seen;

  // previous cycle
  logic previous_awvalid;
  logic previous_awready;
  logic [41:0] previous_aw;
  logic previous_wvalid;
  logic previous_wready;
  logic [36:0] previous_w;
  logic previous_arvalid;
  logic previous_arready;
  logic [41:0] previous_ar;

  function automatic bit chance(input int percent);
    random_state = mix(random_state + 32'h6D2B79F5);
    return int'(random_state % 100) < percent;
  endfunction

  function automatic int pick(input int low, input int high);
    random_state = mix(random_state + 32'h6D2B79F5);
    return low + int'(random_state % 32'(high - low + 1));
  endfunction

  function automatic void check_burst(input string channel, input logic [31:0] address, input logic [7:0] length,
                                      input logic [2:0] size, input logic [1:0] burst);
    longint ring_bytes;
    longint first;
    longint last;
    if (size != 3'd2 || burst != 2'd1) begin
      fail($sformatf("%s burst at %h with size %0d and type %0d, expected 4-byte INCR", channel, address, size, burst));
    end
    if (address[1:0] != 2'd0) begin
      fail($sformatf("%s burst at unaligned address %h", channel, address));
    end
    if (int'(address[11:0]) + 4 * (int'(length) + 1) > 4096) begin
      fail($sformatf("%s burst at %h of %0d beats crosses a 4 KiB boundary", channel, address, int'(length) + 1));
    end
    ring_bytes = longint'(8) << tdi_ring_log2;
    first = longint'(address) - longint'(tdi_base);
    last = first + 4 * (longint'(length) + 1);
    if (first < 0 || last > ring_bytes) begin
      fail($sformatf("%s burst at %h of %0d beats leaves the ring at %h", channel, address, int'(length) + 1, tdi_base));
    end
  endfunction

  function automatic void clear_transactions();
    write_bursts.delete();

    // reads lost with a reset are never answered, so their slots are not waited for
    foreach (read_bursts[i]) begin
      read_returned(read_bursts[i]);
    end
    read_bursts.delete();
    responses.delete();
    burst_slots.delete();
    low_valid = 1'b0;
    axi_awready = 1'b0;
    axi_wready = 1'b0;
    axi_bvalid = 1'b0;
    axi_bresp = 2'd0;
    axi_arready = 1'b0;
    axi_rvalid = 1'b0;
    axi_rdata = '0;
    axi_rresp = 2'd0;
    axi_rlast = 1'b0;
  endfunction

  initial begin
    clear_transactions();
  end

  // controller port reset
  always @(negedge rst_mem_n) begin
    clear_transactions();
  end

  // one write beat
  function automatic void write_beat();
    logic [31:0] address;
    address = write_bursts[0].address + 32'(4 * write_bursts[0].done);
    if (axi_wlast != (write_bursts[0].done == write_bursts[0].beats - 1)) begin
      fail($sformatf("axi_wlast %0b at beat %0d of a %0d-beat burst", axi_wlast, write_bursts[0].done, write_bursts[0].beats));
    end
    write_bursts[0].done++;

    // A lost cell's slot is written whole, with zero data and the valid bit low.
    if (axi_wstrb == 4'hF) begin
      if (address[2] == 1'b0) begin
        check_overwrite(address);
      end
      memory[address] = axi_wdata;
      if (address[2] == 1'b0) begin
        low_word = axi_wdata;
        low_address = address;
        low_valid = 1'b1;
      end else if (low_valid && low_address == address - 32'd4) begin
        if (axi_wdata[24] == 1'b0 && {axi_wdata[15:0], low_word} != 48'h0) begin
          lost_data_slots++;
          if (lost_data_slots <= 2) begin
            fail($sformatf("slot at %h with valid low holds data %h, expected zero", low_address,
                           {axi_wdata[15:0], low_word}));
          end
        end
        store_slot(low_address, {axi_wdata, low_word});
      end else begin
        fail($sformatf("high word of a slot written at %h without its low word", address));
      end
    end else if (axi_wstrb != 4'h0) begin
      fail($sformatf("write beat at %h with partial strobes %b", address, axi_wstrb));
    end else begin
      low_valid = 1'b0;
    end
    if (write_bursts[0].done == write_bursts[0].beats) begin
      response_t response;
      response.slots = burst_slots;
      response.error = 1'b0;
      if (write_errors_armed > 0) begin
        response.error = 1'b1;
        write_errors_armed--;
      end
      response.ready_edge = mem_edge + longint'(pick(1, latency_limit));
      responses.push_back(response);
      burst_slots.delete();
      void'(write_bursts.pop_front());
    end
  endfunction

  // A slot stays unread from its write until the last beat of its read has been taken, because
  // the controller may fetch the data at any time before it sends the beats.
  function automatic void check_overwrite(input logic [31:0] address);
    if (slot_epoch.exists(address) && slot_epoch[address] == epoch_count && slot_unread[address]) begin
      fail($sformatf("slot at %h overwritten before its read returned", address));
    end
  endfunction

  function automatic void read_returned(input burst_t burst);
    if (slot_arrival.exists(burst.address) && slot_arrival[burst.address] == burst.arrival) begin
      slot_unread[burst.address] = 1'b0;
    end
  endfunction

  // one slot complete
  function automatic void store_slot(input logic [31:0] address, input logic [63:0] slot);
    longint arrival;
    slot_written(address, slot, arrival);
    slot_arrival[address] = arrival;
    slot_acknowledged[address] = 1'b0;
    slot_failed[address] = 1'b0;
    slot_unread[address] = slot[56];
    slot_epoch[address] = epoch_count;

    // A slot that the stream before a restart writes late is never read, so the new stream may overwrite it.
    if (arrival >= 0 && (epoch_first_arrival < 0 || arrival < epoch_first_arrival)) begin
      slot_epoch[address] = epoch_count - 1;
    end
    burst_slots.push_back(address);
    low_valid = 1'b0;
  endfunction

  // Output n reads the slot whose key is n - R (R - 1), so every output with a smaller key than that
  // of a slot read has been issued.
  function automatic longint slot_key(input longint slot);
    return slot - (slot % longint'(tdi_rows)) * longint'(tdi_rows);
  endfunction

  function automatic longint slot_of(input logic [31:0] address);
    return slot_arrival[address] - epoch_first_arrival;
  endfunction

  // A failed burst whose response comes while the range may still hold unread slots extends it, and
  // the slots written between the two bursts that are still unread then need never be read.
  function automatic void range_response(input logic [31:0] slots[$]);
    longint first;
    longint last;
    bit still_open;
    first = slot_of(slots[0]);
    last = slot_of(slots[slots.size() - 1]);
    still_open = 1'b0;
    if (range_valid && range_epoch == epoch_count) begin
      for (longint j = range_first; j <= range_last; j++) begin
        if (slot_key(j) >= (read_key_epoch == epoch_count ? read_key_seen : 0)) begin
          still_open = 1'b1;
        end
      end
    end
    if (still_open) begin
      for (longint j = range_last + 1; j < first; j++) begin
        slot_unread[32'(ring_address(j))] = 1'b0;
      end
    end else begin
      range_first = first;
      range_epoch = epoch_count;
    end
    range_valid = 1'b1;
    range_last = last;
  endfunction

  function automatic bit response_free();
    longint first;
    if (pair_slot < 0 || responses[0].slots.size() == 0) begin
      return 1'b1;
    end
    first = slot_of(responses[0].slots[0]);
    if (first == pair_slot - 8) begin
      return responses.size() > 1 && responses[1].ready_edge <= mem_edge;
    end
    if (first == pair_slot) begin
      return mem_edge >= pair_edge + longint'(pair_gap);
    end
    return 1'b1;
  endfunction

  // one read request
  function automatic void read_request();
    burst_t burst;
    check_burst("read", axi_araddr, axi_arlen, axi_arsize, axi_arburst);
    if (axi_arlen != 8'd1) begin
      fail($sformatf("read burst at %h of %0d beats, expected one slot of two beats", axi_araddr, int'(axi_arlen) + 1));
    end
    burst.address = axi_araddr;
    burst.beats = int'(axi_arlen) + 1;
    burst.done = 0;
    burst.ready_edge = mem_edge + longint'(read_latency > 0 ? read_latency : pick(2, latency_limit));
    burst.error = 1'b0;
    burst.arrival = slot_arrival.exists(axi_araddr) ? slot_arrival[axi_araddr] : -1;
    if (read_errors_armed > 0) begin
      burst.error = 1'b1;
      read_errors_armed--;
    end
    reads_seen++;

    // the keys of a restarted stream count from zero again
    if (read_key_epoch != epoch_count) begin
      read_key_seen = 0;
      read_key_epoch = epoch_count;
    end
    for (int beat = 0; beat < burst.beats; beat += 2) begin
      logic [31:0] address;
      address = axi_araddr + 32'(4 * beat);
      if (!slot_epoch.exists(address)) begin
        fail($sformatf("read of slot %h, which was never written", address));
        continue;
      end
      if (slot_failed[address]) begin
        fail($sformatf("read of slot %h, whose write response was an error", address));
      end
      if (!slot_acknowledged[address]) begin
        fail($sformatf("read of slot %h before its write response", address));
      end
      // Reads already on their way when a restart reaches the port are allowed for 300 ns.
      if (slot_epoch[address] != epoch_count && (epoch_first_arrival >= 0 || $realtime - epoch_start_time > 300.0)) begin
        fail($sformatf("read of slot %h, which was written before the time deinterleaver restarted", address));
      end
      if (slot_epoch[address] == epoch_count && epoch_first_arrival >= 0 && slot_key(slot_of(address)) > read_key_seen) begin
        read_key_seen = slot_key(slot_of(address));
      end
      if (burst.error) begin
        slot_read_error(slot_arrival[address]);
      end
    end
    read_bursts.push_back(burst);
    if (read_bursts.size() > reads_in_flight_peak) begin
      reads_in_flight_peak = read_bursts.size();
    end
  endfunction

  always @(posedge clk_mem) begin
    mem_edge++;
    response_taken = axi_bvalid && axi_bready;
    read_taken = axi_rvalid && axi_rready;

    // master idles in reset
    // reset held inactive in scan mode
    if (!rst_mem_n && !scan_mode) begin
      if (reset_level) begin
        reset_start = mem_edge;
      end
      if (mem_edge - reset_start > 1 && (axi_awvalid || axi_wvalid || axi_arvalid || axi_bready || axi_rready)) begin
        fail("AXI4 valid or ready high while clk_mem is in reset");
      end
    end
    reset_level = rst_mem_n;

    // response channels always ready
    if (!rst_mem_n && !scan_mode) begin
      reset_edge = mem_edge;
    end else if (mem_edge - reset_edge > 4 && (!axi_bready || !axi_rready)) begin
      ready_errors++;
      if (ready_errors <= 3) begin
        fail($sformatf("axi_bready %0b and axi_rready %0b while the port is out of reset", axi_bready, axi_rready));
      end
    end

    if (rst_mem_n) begin
      // payload holds until taken
      if (previous_awvalid && !previous_awready
          && (!axi_awvalid || previous_aw != {axi_awaddr, axi_awlen, axi_awsize[0], axi_awburst[0]})) begin
        fail("write address changed or withdrawn before axi_awready");
      end
      if (previous_wvalid && !previous_wready
          && (!axi_wvalid || previous_w != {axi_wdata, axi_wstrb, axi_wlast})) begin
        fail("write data changed or withdrawn before axi_wready");
      end
      if (previous_arvalid && !previous_arready
          && (!axi_arvalid || previous_ar != {axi_araddr, axi_arlen, axi_arsize[0], axi_arburst[0]})) begin
        fail("read address changed or withdrawn before axi_arready");
      end

      // each read address once, at the first edge that shows it
      if (record_reads && axi_arvalid && !(previous_arvalid && !previous_arready) && slot_arrival.exists(axi_araddr)
          && epoch_first_arrival >= 0) begin
        read_record_t record;
        record.edge_number = mem_edge;
        record.slot = slot_of(axi_araddr);
        read_records.push_back(record);
      end

      // Reads are checked before responses taken at the same edge, so a read issued
      // together with its slot's write response fails.
      if (axi_arvalid && axi_arready) begin
        read_request();
      end
      if (axi_awvalid && axi_awready) begin
        burst_t burst;
        check_burst("write", axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
        if (int'(axi_awaddr[5:0]) + 4 * (int'(axi_awlen) + 1) > 64) begin
          fail($sformatf("write burst at %h of %0d beats leaves its eight aligned slots", axi_awaddr,
                         int'(axi_awlen) + 1));
        end
        if (axi_awlen > 8'd15 || axi_awlen[0] != 1'b1) begin
          fail($sformatf("write burst at %h of %0d beats, expected whole slots and 16 beats at most", axi_awaddr,
                         int'(axi_awlen) + 1));
        end
        burst.address = axi_awaddr;
        burst.beats = int'(axi_awlen) + 1;
        burst.done = 0;
        burst.ready_edge = 0;
        burst.error = 1'b0;
        write_bursts.push_back(burst);
        writes_seen++;
      end
      if (axi_wvalid && axi_wready) begin
        write_beat();
      end
      if (axi_bvalid && axi_bready) begin
        if (responses[0].error && responses[0].slots.size() > 0 && epoch_first_arrival >= 0) begin
          range_response(responses[0].slots);
          if (record_reads) begin
            failed_response_t failed;
            failed.edge_number = mem_edge;
            failed.first = slot_of(responses[0].slots[0]);
            failed.last = slot_of(responses[0].slots[responses[0].slots.size() - 1]);
            failed_responses.push_back(failed);
          end
        end
        if (pair_slot >= 0 && responses[0].slots.size() > 0 && slot_of(responses[0].slots[0]) == pair_slot - 8) begin
          pair_edge = mem_edge;
        end
        foreach (responses[0].slots[i]) begin
          slot_acknowledged[responses[0].slots[i]] = 1'b1;
          if (responses[0].error) begin
            slot_failed[responses[0].slots[i]] = 1'b1;
            slot_unread[responses[0].slots[i]] = 1'b0;
            slot_write_error(slot_arrival[responses[0].slots[i]]);
          end
        end
        void'(responses.pop_front());
      end
      if (axi_rvalid && axi_rready) begin
        read_bursts[0].done++;
        if (read_bursts[0].done == read_bursts[0].beats) begin
          read_returned(read_bursts[0]);
          void'(read_bursts.pop_front());
        end
      end
    end

    previous_awvalid = axi_awvalid;
    previous_awready = axi_awready;
    previous_aw = {axi_awaddr, axi_awlen, axi_awsize[0], axi_awburst[0]};
    previous_wvalid = axi_wvalid;
    previous_wready = axi_wready;
    previous_w = {axi_wdata, axi_wstrb, axi_wlast};
    previous_arvalid = axi_arvalid;
    previous_arready = axi_arready;
    previous_ar = {axi_araddr, axi_arlen, axi_arsize[0], axi_arburst[0]};
    if (!rst_mem_n) begin
      previous_awvalid = 1'b0;
      previous_wvalid = 1'b0;
      previous_arvalid = 1'b0;
    end

    #(DRIVE_DELAY);
    if (!rst_mem_n) begin
      clear_transactions();
    end else begin
      // next outputs
      axi_awready = !hold_write_address && write_bursts.size() < 4 && chance(ready_percent);
      axi_wready = write_bursts.size() > 0 && chance(ready_percent);
      axi_arready = !hold_read_address && read_bursts.size() < read_depth && chance(ready_percent);
      if (!axi_bvalid || response_taken) begin
        axi_bvalid = 1'b0;
        if (responses.size() > 0 && responses[0].ready_edge <= mem_edge && response_free() && chance(ready_percent)) begin
          axi_bvalid = 1'b1;
          axi_bresp = responses[0].error ? SLVERR : OKAY;
        end
      end
      if (!axi_rvalid || read_taken) begin
        axi_rvalid = 1'b0;
        if (read_bursts.size() > 0 && read_bursts[0].ready_edge <= mem_edge && chance(ready_percent)) begin
          logic [31:0] address;
          address = read_bursts[0].address + 32'(4 * read_bursts[0].done);
          axi_rvalid = 1'b1;
          axi_rdata = memory.exists(address) ? memory[address] : 32'h0;
          axi_rresp = read_bursts[0].error ? SLVERR : OKAY;
          axi_rlast = read_bursts[0].done == read_bursts[0].beats - 1;
        end
      end
    end
  end

endmodule
