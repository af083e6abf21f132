`timescale 1ns/1ps

module bank_tb;

  localparam realtime PERIOD = 10.0;
  localparam realtime DRIVE = 1.0;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic [3:0]   band_valid;
  logic [3:0]   band_ready;
  logic [31:0]  band_address;
  logic [127:0] band_data;
  logic [3:0]   band_first;
  logic [3:0]   band_busy;
  logic         read_valid = 1'b0;
  logic         read_ready;
  logic [9:0]   read_address = '0;
  logic         read_data_valid;
  logic [31:0]  read_data;

  top_bank dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .band_valid     (band_valid),
    .band_ready     (band_ready),
    .band_address   (band_address),
    .band_data      (band_data),
    .band_first     (band_first),
    .band_busy      (band_busy),
    .read_valid     (read_valid),
    .read_ready     (read_ready),
    .read_address   (read_address),
    .read_data_valid(read_data_valid),
    .read_data      (read_data)
  );

  always #(PERIOD / 2.0) clk = ~clk;

  // one driver per band
  logic        valid_of [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  logic [7:0]  address_of [4] = '{8'h00, 8'h00, 8'h00, 8'h00};
  logic [31:0] data_of [4] = '{32'h0, 32'h0, 32'h0, 32'h0};
  logic        first_of [4] = '{1'b0, 1'b0, 1'b0, 1'b0};

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      band_valid[b] = valid_of[b];
      band_address[8*b +: 8] = address_of[b];
      band_data[32*b +: 32] = data_of[b];
      band_first[b] = first_of[b];
    end
  end

  int          error_count = 0;
  longint      cycle = 0;
  logic [31:0] model [0:1023];
  bit          known [0:1023];

  always @(posedge clk) cycle++;

  function automatic void fail(input string message);
    error_count++;
    $display("[%0d] ERROR %s", cycle, message);
  endfunction

  function automatic logic [31:0] saturate(input logic [31:0] a, input logic [31:0] b);
    logic [32:0] sum;
    sum = {1'b0, a} + {1'b0, b};
    return sum[32] ? 32'hFFFF_FFFF : sum[31:0];
  endfunction

  // band requests: queued per band, each with a gap of idle cycles ahead of it
  typedef struct {
    logic [7:0]  address;
    logic [31:0] data;
    logic        first;
    int          gap;
  } request_t;

  request_t    band_queue [4][$];
  int          accepted [5];
  int          longest_wait [5];
  int          waiting [5];

  function automatic void queue_request(input int band, input logic [7:0] address, input logic [31:0] data,
                                        input logic first, input int gap);
    request_t request;
    request.address = address;
    request.data = data;
    request.first = first;
    request.gap = gap;
    band_queue[band].push_back(request);
  endfunction

  // the model takes a band's requests in the order they are accepted, which is their order at the bank
  function automatic void apply(input int band, input request_t request);
    int location;
    location = band * 256 + int'(request.address);
    if (request.first) begin
      model[location] = request.data;
      known[location] = 1'b1;
    end else if (!known[location]) begin
      fail($sformatf("bench queued an add to unwritten cell %03h", location));
    end else begin
      model[location] = saturate(model[location], request.data);
    end
  endfunction

  for (genvar b = 0; b < 4; b++) begin : g_band_driver
    initial begin
      request_t request;
      int       idle [1];
      bit       taken;
      idle[0] = 0;
      forever begin
        @(posedge clk);
        taken = valid_of[b] && band_ready[b];
        if (taken) begin
          request = band_queue[b].pop_front();
          apply(b, request);
          accepted[b]++;
          idle[0] = 0;
        end else if (valid_of[b]) begin
          waiting[b]++;
          if (waiting[b] > longest_wait[b]) longest_wait[b] = waiting[b];
        end
        #(DRIVE);
        if (taken || !valid_of[b]) begin
          valid_of[b] = 1'b0;
          if (band_queue[b].size() > 0) begin
            if (idle[0] >= band_queue[b][0].gap) begin
              valid_of[b] = 1'b1;
              address_of[b] = band_queue[b][0].address;
              data_of[b] = band_queue[b][0].data;
              first_of[b] = band_queue[b][0].first;
              waiting[b] = 0;
            end else begin
              idle[0]++;
            end
          end
        end
      end
    end
  end

  // readout: addresses go in, values come back in order
  logic [9:0] read_queue [$];
  logic [9:0] read_pending [$];
  int         reads_checked = 0;
  bit         read_ready_taken = 1'b0;

  initial begin
    forever begin
      @(posedge clk);
      read_ready_taken = read_valid && read_ready;
      if (read_ready_taken) begin
        read_pending.push_back(read_queue.pop_front());
        accepted[4]++;
      end else if (read_valid) begin
        waiting[4]++;
        if (waiting[4] > longest_wait[4]) longest_wait[4] = waiting[4];
      end
      if (read_data_valid) begin
        if (read_pending.size() == 0) begin
          fail("read data with no read outstanding");
        end else begin
          logic [9:0] address;
          address = read_pending.pop_front();
          if (!known[address]) begin
            fail($sformatf("bench read unwritten cell %03h", address));
          end else if (read_data != model[address]) begin
            fail($sformatf("cell %03h reads %08h, expected %08h", address, read_data, model[address]));
          end
          reads_checked++;
        end
      end
      #(DRIVE);
      if (read_valid && read_ready_taken) begin
        read_valid = 1'b0;
      end
      if (!read_valid && read_queue.size() > 0) begin
        read_valid = 1'b1;
        read_address = read_queue[0];
        waiting[4] = 0;
      end
    end
  end

  // Round-robin order, checked against the bench's own copy of the request registers: after a
  // grant the next one goes to the first waiting source after it, in the order band 0 to 3 and
  // then the readout. A waiting source is granted in the cycle where its ready rises.
  bit slot_full [5] = '{1'b0, 1'b0, 1'b0, 1'b0, 1'b0};
  int next_first = -1;
  int order_checked = 0;
  int order_passed_lower = 0;

  always @(negedge clk) begin
    bit valid [5];
    bit ready [5];
    int waiting_sources;
    int grants;
    int granted;
    int expected;
    int lowest;

    for (int source = 0; source < 4; source++) begin
      valid[source] = band_valid[source];
      ready[source] = band_ready[source];
    end
    valid[4] = read_valid;
    ready[4] = read_ready;

    waiting_sources = 0;
    grants = 0;
    granted = -1;
    lowest = -1;
    for (int source = 0; source < 5; source++) begin
      if (slot_full[source]) begin
        waiting_sources++;
        if (lowest < 0) lowest = source;
        if (ready[source]) begin
          grants++;
          granted = source;
        end
      end
    end

    if (waiting_sources > 0) begin
      if (grants != 1) begin
        fail($sformatf("%0d grants with %0d sources waiting", grants, waiting_sources));
      end else begin
        if (next_first >= 0) begin
          expected = -1;
          for (int offset = 0; offset < 5 && expected < 0; offset++) begin
            if (slot_full[(next_first + offset) % 5]) expected = (next_first + offset) % 5;
          end
          if (granted != expected) begin
            fail($sformatf("grant to source %0d, expected %0d (first after %0d among %b)", granted, expected,
                           (next_first + 4) % 5, {slot_full[4], slot_full[3], slot_full[2], slot_full[1], slot_full[0]}));
          end
          if (waiting_sources > 1) order_checked++;
          if (expected != lowest) order_passed_lower++;
        end
        next_first = (granted + 1) % 5;
      end
    end

    for (int source = 0; source < 5; source++) begin
      slot_full[source] = (slot_full[source] && source != granted) || (valid[source] && ready[source]);
    end
  end

  task automatic wait_idle();
    int quiet [1];
    quiet[0] = 0;
    while (quiet[0] < 8) begin
      @(posedge clk);
      if (band_valid == 0 && !read_valid && band_busy == 0 && read_pending.size() == 0 &&
          band_queue[0].size() == 0 && band_queue[1].size() == 0 && band_queue[2].size() == 0 &&
          band_queue[3].size() == 0 && read_queue.size() == 0) begin
        quiet[0]++;
      end else begin
        quiet[0] = 0;
      end
      if (cycle > 200000) begin
        fail("bank did not go idle");
        $display("BENCH FAIL bank_tb: %0d errors", error_count);
        $finish;
      end
    end
  endtask

  task automatic read_back(input int band, input logic [7:0] address);
    read_queue.push_back(10'(band * 256) | 10'(address));
  endtask

  task automatic read_all_known();
    for (int location = 0; location < 1024; location++) begin
      if (known[location]) read_queue.push_back(10'(location));
    end
    wait_idle();
  endtask

  function automatic void clear_counts();
    for (int source = 0; source < 5; source++) begin
      accepted[source] = 0;
      longest_wait[source] = 0;
      waiting[source] = 0;
    end
  endfunction

  initial begin
    int          checked_before;

    for (int location = 0; location < 1024; location++) known[location] = 1'b0;
    clear_counts();
    repeat (4) @(posedge clk);
    #(DRIVE);
    rst_n = 1'b1;
    repeat (4) @(posedge clk);

    // back-to-back requests to one address, forwarded from the writes in flight
    for (int band = 0; band < 4; band++) begin
      queue_request(band, 8'h21, 32'h0000_1000 + 32'(band), 1'b1, 0);
      for (int step = 1; step < 24; step++) begin
        queue_request(band, 8'h21, 32'(step * 7 + band), 1'b0, step < 12 ? 0 : step % 4);
      end
    end
    wait_idle();
    for (int band = 0; band < 4; band++) read_back(band, 8'h21);
    wait_idle();

    // one band alone: every add lands the cycle after the one before
    queue_request(2, 8'h05, 32'h1234_0000, 1'b1, 0);
    for (int step = 0; step < 40; step++) queue_request(2, 8'h05, 32'(step + 1), 1'b0, 0);
    wait_idle();
    if (model[2 * 256 + 5] != 32'h1234_0000 + 32'd820) fail("bench model of the single-band sum");
    read_back(2, 8'h05);
    wait_idle();

    // one band, one idle cycle between adds: the write two ahead is forwarded
    queue_request(3, 8'h06, 32'h0010_0000, 1'b1, 0);
    for (int step = 0; step < 20; step++) queue_request(3, 8'h06, 32'(step * 5 + 3), 1'b0, 1);

    // two cells in turn: each read meets a write to the other cell one ahead and its own two ahead
    queue_request(0, 8'h10, 32'h0000_0100, 1'b1, 0);
    queue_request(0, 8'h11, 32'h0000_0200, 1'b1, 0);
    for (int step = 0; step < 30; step++) queue_request(0, 8'(8'h10 + step % 2), 32'(step + 1), 1'b0, 0);

    // two idle cycles: the value comes from the macro
    queue_request(1, 8'h07, 32'h0000_7000, 1'b1, 0);
    for (int step = 0; step < 10; step++) queue_request(1, 8'h07, 32'(step + 9), 1'b0, 2);
    wait_idle();
    read_back(3, 8'h06);
    read_back(0, 8'h10);
    read_back(0, 8'h11);
    read_back(1, 8'h07);
    wait_idle();

    // the add saturates and stays saturated, and a first interval writes over it
    queue_request(1, 8'h40, 32'hFFFF_FF00, 1'b1, 0);
    queue_request(1, 8'h40, 32'h0000_00FF, 1'b0, 0);
    queue_request(1, 8'h41, 32'h8000_0000, 1'b1, 0);
    queue_request(1, 8'h40, 32'h0000_0001, 1'b0, 0);
    queue_request(1, 8'h41, 32'h8000_0000, 1'b0, 3);
    queue_request(1, 8'h40, 32'hFFFF_FFFF, 1'b0, 1);
    queue_request(1, 8'h41, 32'h0000_0001, 1'b0, 0);
    queue_request(1, 8'h42, 32'hFFFF_FFFF, 1'b1, 2);
    queue_request(1, 8'h42, 32'h0000_0000, 1'b0, 0);
    wait_idle();
    read_back(1, 8'h40);
    read_back(1, 8'h41);
    read_back(1, 8'h42);
    wait_idle();
    if (model[256 + 8'h40] != 32'hFFFF_FFFF || model[256 + 8'h41] != 32'hFFFF_FFFF) fail("bench saturation model");
    queue_request(1, 8'h40, 32'h0000_0042, 1'b1, 0);
    queue_request(1, 8'h40, 32'h0000_0001, 1'b0, 0);
    queue_request(1, 8'h41, 32'h0000_0007, 1'b1, 2);
    wait_idle();
    read_back(1, 8'h40);
    read_back(1, 8'h41);
    wait_idle();

    // first-interval write over old contents
    for (int band = 0; band < 4; band++) begin
      for (int address = 0; address < 8; address++) begin
        queue_request(band, 8'(8'h80 + address), 32'hDEAD_0000 + 32'(address), 1'b1, 0);
      end
      for (int address = 0; address < 8; address++) begin
        queue_request(band, 8'(8'h80 + address), 32'h0000_0100 * 32'(band + 1) + 32'(address), 1'b1, address % 3);
      end
    end
    wait_idle();
    for (int band = 0; band < 4; band++) begin
      for (int address = 0; address < 8; address++) read_back(band, 8'(8'h80 + address));
    end
    wait_idle();

    // five requesters at once: round-robin gives each one grant in five cycles
    for (int band = 0; band < 4; band++) begin
      for (int address = 0; address < 4; address++) queue_request(band, 8'(8'hC0 + address), 32'(address), 1'b1, 0);
    end
    wait_idle();
    clear_counts();
    for (int band = 0; band < 4; band++) begin
      for (int step = 0; step < 200; step++) queue_request(band, 8'(8'hC0 + step % 4), 32'(step * 3 + band), 1'b0, 0);
    end
    for (int step = 0; step < 200; step++) read_queue.push_back(10'(3 * 256 + 128 + step % 8));
    repeat (500) @(posedge clk);
    for (int source = 0; source < 5; source++) begin
      if (accepted[source] < 99 || accepted[source] > 101) begin
        fail($sformatf("requester %0d got %0d grants in 500 cycles with five requesting, expected 100", source,
                       accepted[source]));
      end
      if (longest_wait[source] > 5) begin
        fail($sformatf("requester %0d waited %0d cycles for a grant", source, longest_wait[source]));
      end
    end
    wait_idle();

    // mixed traffic on few cells, with reads of other cells among it, then every written cell read back
    for (int step = 0; step < 150; step++) read_back(step % 4, 8'(8'h80 + $urandom_range(7)));
    for (int step = 0; step < 600; step++) begin
      int band;
      int address;
      band = $urandom_range(3);
      address = $urandom_range(3);
      queue_request(band, 8'(8'hE0 + address), $urandom_range(32'h7FFF_FFFF), $urandom_range(7) == 0,
                    $urandom_range(3) == 0 ? $urandom_range(3) : 0);
    end
    for (int band = 0; band < 4; band++) begin
      for (int address = 0; address < 4; address++) begin
        request_t request;
        request.address = 8'(8'hE0 + address);
        request.data = 32'h0000_1000;
        request.first = 1'b1;
        request.gap = 0;
        band_queue[band].push_front(request);
      end
    end
    wait_idle();
    checked_before = reads_checked;
    read_all_known();
    if (reads_checked == checked_before) fail("no cell read back");

    $display("[%0d] %0d reads checked", cycle, reads_checked);
    $display("[%0d] round-robin order checked on %0d grants among several waiting, %0d of them passing over a lower source",
             cycle, order_checked, order_passed_lower);
    if (order_checked == 0 || order_passed_lower == 0) fail("no grant tested the round-robin order");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL bank_tb: %0d errors", error_count);
    end
    $finish;
  end

endmodule
