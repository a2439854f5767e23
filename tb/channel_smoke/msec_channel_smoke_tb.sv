// Smoke testbench of one msec_channel, driven by a command file from gen.py
`timescale 1ns / 1ps

module msec_channel_smoke_tb;

  localparam int PORTS = 6;
  localparam int TIMEOUT = 20000;

  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [3:0]   bytes;
    logic [4:0]   assoc;
    logic         any;
  } beat_t;

  // Clock and reset
  logic clk = 1'b0;
  logic core_rst_n = 1'b0;
  int   cycle = 0;

  always #1 clk = !clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Device under test
  logic         in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic [2:0]   in_port = '0;
  logic [4:0]   in_assoc = '0;
  logic         in_last = 1'b0;
  logic [3:0]   in_bytes = '0;
  logic         in_start = 1'b0;
  logic [4:0]   in_start_assoc = '0;
  logic [5:0]   in_ready;
  logic [5:0]   in_pause;
  logic         out_req;
  logic         out_grant = 1'b0;
  logic         out_valid;
  logic [127:0] out_data;
  logic [2:0]   out_port;
  logic         out_last;
  logic [3:0]   out_bytes;
  logic [5:0]   crd_avail = '0;
  logic [5:0]   crd_take;
  logic         rk_request;
  logic         rk_valid = 1'b0;
  logic         rk_bank = 1'b0;
  logic [2:0]   rk_index = '0;
  logic [127:0] rk_data = '0;
  logic         rk_last = 1'b0;
  logic         rk_aes256 = 1'b0;
  logic         cfg_valid = 1'b0;
  logic         cfg_write = 1'b0;
  logic [11:0]  cfg_addr = '0;
  logic [31:0]  cfg_wdata = '0;
  logic         cfg_done;
  logic [31:0]  cfg_rdata;
  logic [3:0]   scan_out;

  msec_channel dut (
    .core_clk   (clk),
    .core_rst_n (core_rst_n),
    .scan_en    (1'b0),
    .scan_in    (4'd0),
    .scan_out   (scan_out),
    .in_valid   (in_valid),
    .in_data    (in_data),
    .in_port    (in_port),
    .in_assoc   (in_assoc),
    .in_last    (in_last),
    .in_bytes   (in_bytes),
    .in_start   (in_start),
    .in_start_assoc (in_start_assoc),
    .in_ready   (in_ready),
    .in_pause   (in_pause),
    .out_req    (out_req),
    .out_grant  (out_grant),
    .out_valid  (out_valid),
    .out_data   (out_data),
    .out_port   (out_port),
    .out_last   (out_last),
    .out_bytes  (out_bytes),
    .crd_avail  (crd_avail),
    .crd_take   (crd_take),
    .rk_request (rk_request),
    .rk_valid   (rk_valid),
    .rk_bank    (rk_bank),
    .rk_index   (rk_index),
    .rk_data    (rk_data),
    .rk_last    (rk_last),
    .rk_aes256  (rk_aes256),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_done   (cfg_done),
    .cfg_rdata  (cfg_rdata)
  );

  int errors = 0;
  int frames_checked = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // Ingress: round robin over ports with queued beats whose in_ready the top
  // has seen high
  // Per-port beat queues are rings, because Verilator mishandles arrays of queues
  localparam int RING = 8192;

  beat_t ingress_ring [PORTS][RING];
  int    ingress_head [PORTS];
  int    ingress_tail [PORTS];
  beat_t expect_ring [PORTS][RING];
  int    expect_head [PORTS];
  int    expect_tail [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      ingress_head[p] = 0;
      ingress_tail[p] = 0;
      expect_head[p] = 0;
      expect_tail[p] = 0;
    end
  end

  function automatic int ingress_size(input int p);
    return ingress_tail[p] - ingress_head[p];
  endfunction

  function automatic int expect_size(input int p);
    return expect_tail[p] - expect_head[p];
  endfunction

  logic [5:0] ready_seen = '0;
  int ingress_last_port = 0;

  int    pick;
  beat_t beat;

  // The top sends a frame's start a cycle ahead of its first beat at the least.
  // Beats are picked on in_ready itself and then wait a cycle for their start,
  // so that as many beats follow a fall of in_ready as from the top.
  logic [PORTS-1:0] frame_open = '0;
  logic             next_valid = 1'b0;
  beat_t            next_beat;
  logic [2:0]       next_port;

  always @(posedge clk) begin
    in_valid <= next_valid;
    in_data <= next_beat.data;
    in_port <= next_port;
    in_assoc <= next_beat.assoc;
    in_last <= next_beat.last;
    in_bytes <= next_beat.bytes;
  end

  always @(posedge clk) begin
    ready_seen = in_ready;
    next_valid <= 1'b0;
    in_start <= 1'b0;
    if (!core_rst_n) begin
      frame_open <= '0;
    end
    pick = -1;
    for (int k = 1; k <= PORTS; k++) begin
      if ((pick < 0) && core_rst_n && ready_seen[(ingress_last_port + k) % PORTS] && (ingress_size((ingress_last_port + k) % PORTS) != 0)) begin
        pick = (ingress_last_port + k) % PORTS;
      end
    end
    if (pick >= 0) begin
      beat = ingress_ring[pick][ingress_head[pick] % RING];
      ingress_head[pick]++;
      next_valid <= 1'b1;
      next_beat <= beat;
      next_port <= 3'(pick);
      in_start <= !frame_open[pick];
      in_start_assoc <= beat.assoc;
      frame_open[pick] <= !beat.last;
      ingress_last_port = pick;
    end
  end

  // Credit counters of the top, as msec_credit_counters keeps them: a take
  // on crd_take in cycle t is in the counter at the end of cycle t+1, so
  // crd_avail reflects it from cycle t+2 and not earlier. After the command
  // echo P, the MAC of port P returns a credit for every beat it receives.
  int credits [PORTS];
  int credits_given [PORTS];
  int beats_sent [PORTS];
  int takes [PORTS];
  logic [5:0] take_q = '0;
  int echo_port = -1;

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      credits[p] = 0;
      credits_given[p] = 0;
      beats_sent[p] = 0;
      takes[p] = 0;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n) begin
      take_q <= crd_take;
      for (int p = 0; p < PORTS; p++) begin
        if (crd_take[p]) begin
          takes[p]++;
        end
        if (take_q[p]) begin
          credits[p]--;
          if (credits[p] < 0) begin
            fail($sformatf("port %0d took a credit it did not have", p));
          end
        end
        if ((p == echo_port) && out_valid && (int'(out_port) == p)) begin
          credits[p]++;
          credits_given[p]++;
        end
        crd_avail[p] <= (credits[p] >= 1);
      end
    end else begin
      take_q <= '0;
    end
  end

  // A frame of a shared association is expected in one form per PN it may
  // take; the marker in the port's ring carries the frame number and association.
  logic [127:0] candidate_beats [262144];
  int           candidate_fill = 0;
  int           candidate_start [longint];
  int           candidate_count [longint];
  int           candidate_length [longint];
  bit           pn_used [longint];
  logic [127:0] collect [PORTS][256];
  int           collect_count [PORTS];

  initial begin
    for (int p = 0; p < PORTS; p++) begin
      collect_count[p] = 0;
    end
  end

  task automatic check_collected(input int p, input beat_t marker);
    longint key;
    longint used_key;
    logic [31:0] pn;
    int start;
    int count;
    int length;
    pn = collect[p][1][127:96];
    key = (longint'(marker.data[15:0]) << 32) | longint'(pn);
    used_key = (longint'(marker.data[20:16]) << 32) | longint'(pn);
    if (!candidate_start.exists(key)) begin
      fail($sformatf("port %0d frame %0d has PN %h, which it cannot take", p, marker.data[15:0], pn));
      return;
    end
    if (pn_used.exists(used_key)) begin
      fail($sformatf("PN %h of association %0d used twice", pn, marker.data[20:16]));
    end
    pn_used[used_key] = 1'b1;
    start = candidate_start[key];
    count = candidate_count[key];
    length = candidate_length[key];
    if (count != collect_count[p]) begin
      fail($sformatf("port %0d frame %0d has %0d beats, expected %0d", p, marker.data[15:0], collect_count[p], count));
      return;
    end
    for (int k = 0; k < count; k++) begin
      logic [127:0] mask;
      mask = '1;
      if ((k == count - 1) && (length % 16 != 0)) begin
        mask = ~({128{1'b1}} >> (8 * (length % 16)));
      end
      if (((collect[p][k] ^ candidate_beats[start + k]) & mask) != '0) begin
        fail($sformatf("port %0d frame %0d beat %0d is %h, expected %h", p, marker.data[15:0], k, collect[p][k], candidate_beats[start + k]));
      end
    end
    frames_checked++;
  endtask

  // Egress: grant as soon as out_req is seen, and check every beat
  int grant_period = 1;
  int grant_delay = 1;
  logic [15:0] request_delay = '0;

  always @(posedge clk) begin
    // The top sees out_req grant_delay cycles late, as through its registers
    request_delay <= {request_delay[14:0], out_req};
    out_grant <= core_rst_n && ((grant_delay <= 1) ? out_req : request_delay[grant_delay - 2]) && ((cycle % grant_period) == 0);
    if (core_rst_n && out_valid) begin
      automatic int p = int'(out_port);
      beats_sent[p]++;
      if (beats_sent[p] > credits_given[p]) begin
        fail($sformatf("port %0d got more beats than credits", p));
      end
      if (expect_size(p) == 0) begin
        fail($sformatf("unexpected beat on port %0d: %h", p, out_data));
      end else if (expect_ring[p][expect_head[p] % RING].any) begin
        collect[p][collect_count[p] % 256] = out_data;
        collect_count[p]++;
        if (out_last) begin
          check_collected(p, expect_ring[p][expect_head[p] % RING]);
          expect_head[p]++;
          collect_count[p] = 0;
        end
      end else begin
        automatic beat_t want = expect_ring[p][expect_head[p] % RING];
        automatic logic [127:0] mask = '1;
        expect_head[p]++;
        if (want.last) begin
          mask = (want.bytes == 4'd0) ? '1 : ~({128{1'b1}} >> (8 * int'(want.bytes)));
        end
        if (((out_data ^ want.data) & mask) != '0 || (out_last != want.last) || (want.last && (out_bytes != want.bytes))) begin
          fail($sformatf("port %0d beat %h last %0d bytes %0d, expected %h last %0d bytes %0d",
                         p, out_data, out_last, out_bytes, want.data, want.last, want.bytes));
        end
        if (want.last) begin
          frames_checked++;
        end
      end
    end
  end

  // The format stage must never push into a full output queue
  int output_peak = 0;

  always @(posedge clk) begin
    if (core_rst_n) begin
      if (int'(dut.output_count) > output_peak) begin
        output_peak = int'(dut.output_count);
      end
      if (dut.push && (int'(dut.output_count) == dut.OUTPUT_DEPTH) && !dut.u_output_queue.pop) begin
        fail("push into a full output queue");
      end
    end
  end

  // Keystream block timing, cipher stalls from bank conflicts, and H
  // accesses held back by round-key writes
  int block_times [$];
  int stall_cycles = 0;
  int hash_waits = 0;

  always @(posedge clk) begin
    if (dut.unit0_stall || dut.unit1_stall) begin
      stall_cycles++;
    end
    if (dut.hash_request && !dut.hash_grant) begin
      hash_waits++;
    end
  end

  always @(posedge clk) begin
    if (dut.u_round_unit1.out_valid && dut.u_round_unit1.out_ready) begin
      block_times.push_back(cycle);
    end
  end

  function automatic int steady_interval();
    int counts [64];
    int best;
    for (int k = 0; k < 64; k++) begin
      counts[k] = 0;
    end
    for (int k = 1; k < block_times.size(); k++) begin
      automatic int gap = block_times[k] - block_times[k-1];
      if (gap < 64) begin
        counts[gap]++;
      end
    end
    best = 1;
    for (int k = 1; k < 64; k++) begin
      if (counts[k] > counts[best]) begin
        best = k;
      end
    end
    return best;
  endfunction

  // Credit latency: from crd_avail rising at the pin to the port's next beat on out_valid
  int  latency_port = -1;
  int  latency_start = -1;
  logic latency_done = 1'b0;

  always @(posedge clk) begin
    if (latency_port >= 0) begin
      if ((latency_start < 0) && crd_avail[latency_port]) begin
        latency_start = cycle;
      end else if ((latency_start >= 0) && out_valid && (int'(out_port) == latency_port)) begin
        $display("FIGURE channel_credit_latency_cycles %0d", cycle - latency_start);
        latency_port = -1;
        latency_done = 1'b1;
      end
    end
  end

  // Register port and key expansion
  task automatic cfg_access(input logic write, input logic [11:0] addr, input logic [31:0] wdata, output logic [31:0] rdata);
    int waited;
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= write;
    cfg_addr <= addr;
    cfg_wdata <= wdata;
    @(posedge clk);
    cfg_valid <= 1'b0;
    waited = 0;
    while (!cfg_done) begin
      @(posedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("no cfg_done for address %h", addr));
        break;
      end
    end
    rdata = cfg_rdata;
  endtask

  logic [127:0] key_value [16];
  logic         key_bank [16];
  logic [2:0]   key_index [16];

  task automatic install(input int assoc, input int aes256, input int count);
    logic [31:0] status;
    int waited;
    @(posedge clk);
    cfg_valid <= 1'b1;
    cfg_write <= 1'b1;
    cfg_addr <= 12'h010;
    cfg_wdata <= 32'(assoc);
    @(posedge clk);
    cfg_valid <= 1'b0;
    waited = 0;
    while (!rk_request) begin
      @(posedge clk);
      waited++;
      if (waited > 100) begin
        fail("no rk_request");
        return;
      end
    end
    for (int k = 0; k < count; k++) begin
      rk_valid <= 1'b1;
      rk_bank <= key_bank[k];
      rk_index <= key_index[k];
      rk_data <= key_value[k];
      rk_last <= (k == count - 1);
      rk_aes256 <= 1'(aes256);
      @(posedge clk);
    end
    rk_valid <= 1'b0;
    rk_last <= 1'b0;
    waited = 0;
    while (!cfg_done) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        fail("key installation never completed");
        return;
      end
    end
    status = cfg_rdata;
    if (status != 32'd0) begin
      fail($sformatf("key installation status %0d", status));
    end
  endtask

  // Wait until every queued frame has left and been checked
  task automatic wait_idle();
    int waited = 0;
    int quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      waited++;
      quiet++;
      for (int p = 0; p < PORTS; p++) begin
        if ((ingress_size(p) != 0) || (expect_size(p) != 0)) begin
          quiet = 0;
        end
      end
      if (waited > TIMEOUT) begin
        for (int p = 0; p < PORTS; p++) begin
          if (expect_size(p) != 0) begin
            fail($sformatf("port %0d still expects %0d beats", p, expect_size(p)));
          end
        end
        fail("timeout waiting for idle");
        return;
      end
    end
  endtask

  // Event trace with +trace
  logic trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace");
  end

  always @(posedge clk) begin
    if (trace && core_rst_n) begin
      if (in_valid) begin
        $display("%0d in port %0d assoc %0d last %0d ready %b", cycle, in_port, in_assoc, in_last, in_ready);
      end
      if (dut.setup_done) begin
        $display("%0d setup done port %0d discard %0d", cycle, dut.setup_done_port, dut.setup_discard);
      end
      if (dut.job_push) begin
        $display("%0d job kind %0d port %0d addr %0d reads %0d hidden %0d last %0d aux %0d", cycle, dut.job_kind,
                 dut.job_port, dut.job_addr, dut.job_reads, dut.job_hidden, dut.job_last_data, dut.job_aux);
      end
      if (dut.head_pop) begin
        $display("%0d accept kind %0d port %0d", cycle, dut.head_entry[33:31], dut.head_entry[30:28]);
      end
      if (dut.push) begin
        $display("%0d push port %0d %h last %0d", cycle, dut.push_port, dut.push_data, dut.push_last);
      end
      if (out_valid) begin
        $display("%0d out port %0d %h last %0d bytes %0d", cycle, out_port, out_data, out_last, out_bytes);
      end
    end
  end

  // Command interpreter
  initial begin
    string path;
    string command;
    int fd;
    int status;

    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors=FILE");
    end
    fd = $fopen(path, "r");
    if (fd == 0) begin
      $fatal(1, "cannot open %s", path);
    end

    repeat (20) @(posedge clk);
    core_rst_n <= 1'b1;
    repeat (10) @(posedge clk);

    forever begin
      status = $fscanf(fd, "%s", command);
      if (status != 1 || command == "end") begin
        break;
      end

      if (command == "cfgw" || command == "cfgr") begin
        logic [31:0] addr;
        logic [31:0] value;
        logic [31:0] rdata;
        int want;
        if (command == "cfgw") begin
          status = $fscanf(fd, "%h %h %d", addr, value, want);
          cfg_access(1'b1, addr[11:0], value, rdata);
          if (rdata != 32'(want)) begin
            fail($sformatf("write %h = %h status %0d, expected %0d", addr, value, rdata, want));
          end
        end else begin
          status = $fscanf(fd, "%h %h", addr, value);
          cfg_access(1'b0, addr[11:0], 32'd0, rdata);
          if (rdata != value) begin
            fail($sformatf("read %h = %h, expected %h", addr, rdata, value));
          end
        end

      end else if (command == "key") begin
        int assoc;
        int aes256;
        int count;
        status = $fscanf(fd, "%d %d %d", assoc, aes256, count);
        for (int k = 0; k < count; k++) begin
          int bank;
          int index;
          status = $fscanf(fd, "%d %d %h", bank, index, key_value[k]);
          key_bank[k] = 1'(bank);
          key_index[k] = 3'(index);
        end
        install(assoc, aes256, count);

      end else if (command == "frame" || command == "expect") begin
        int port;
        int assoc;
        int length;
        int count;
        if (command == "frame") begin
          status = $fscanf(fd, "%d %d %d %d", port, assoc, length, count);
        end else begin
          status = $fscanf(fd, "%d %d %d", port, length, count);
          assoc = 0;
        end
        for (int k = 0; k < count; k++) begin
          beat_t entry;
          logic [127:0] value;
          status = $fscanf(fd, "%h", value);
          entry.data = value;
          entry.last = (k == count - 1);
          entry.bytes = 4'(length % 16);
          entry.assoc = 5'(assoc);
          entry.any = 1'b0;
          if (command == "frame") begin
            ingress_ring[port][ingress_tail[port] % RING] = entry;
            ingress_tail[port]++;
          end else begin
            expect_ring[port][expect_tail[port] % RING] = entry;
            expect_tail[port]++;
          end
        end

      end else if (command == "anyexpect") begin
        int port;
        int id;
        int assoc;
        int forms;
        beat_t marker;
        status = $fscanf(fd, "%d %d %d %d", port, id, assoc, forms);
        for (int f = 0; f < forms; f++) begin
          logic [31:0] pn;
          int length;
          int count;
          longint key;
          status = $fscanf(fd, "%h %d %d", pn, length, count);
          key = (longint'(id) << 32) | longint'(pn);
          candidate_start[key] = candidate_fill;
          candidate_count[key] = count;
          candidate_length[key] = length;
          for (int k = 0; k < count; k++) begin
            logic [127:0] value;
            status = $fscanf(fd, "%h", value);
            candidate_beats[candidate_fill % 262144] = value;
            candidate_fill++;
          end
        end
        marker.data = {107'd0, 5'(assoc), 16'(id)};
        marker.last = 1'b1;
        marker.bytes = 4'd0;
        marker.assoc = 5'(assoc);
        marker.any = 1'b1;
        expect_ring[port][expect_tail[port] % RING] = marker;
        expect_tail[port]++;

      end else if (command == "credits") begin
        int port;
        int count;
        status = $fscanf(fd, "%d %d", port, count);
        @(posedge clk);
        credits[port] += count;
        credits_given[port] += count;

      end else if (command == "wait") begin
        int count;
        status = $fscanf(fd, "%d", count);
        repeat (count) @(posedge clk);

      end else if (command == "idle") begin
        wait_idle();

      end else if (command == "echo") begin
        status = $fscanf(fd, "%d", echo_port);

      end else if (command == "contention") begin
        status = $fscanf(fd, "%d", grant_period);

      end else if (command == "grantdelay") begin
        status = $fscanf(fd, "%d", grant_delay);

      end else if (command == "measure") begin
        block_times.delete();

      end else if (command == "report") begin
        string name;
        status = $fscanf(fd, "%s", name);
        $display("FIGURE %s %0d", name, steady_interval());
        if (block_times.size() > 1) begin
          string gaps;
          int counts [64];
          $display("mean block interval %0.2f over %0d blocks", real'(block_times[block_times.size() - 1] - block_times[0]) / real'(block_times.size() - 1), block_times.size());
          for (int k = 0; k < 64; k++) begin
            counts[k] = 0;
          end
          for (int k = 1; k < block_times.size(); k++) begin
            counts[(block_times[k] - block_times[k-1] < 63) ? block_times[k] - block_times[k-1] : 63]++;
          end
          gaps = "";
          for (int k = 0; k < 64; k++) begin
            if (counts[k] != 0) begin
              gaps = {gaps, $sformatf(" %0d:%0d", k, counts[k])};
            end
          end
          $display("intervals (cycles:count)%s", gaps);
        end

      end else if (command == "latency") begin
        int port;
        int waited;
        status = $fscanf(fd, "%d", port);
        if (credits[port] != 0 || crd_avail[port]) begin
          fail("latency measured with credits left");
        end
        @(posedge clk);
        latency_done = 1'b0;
        latency_start = -1;
        latency_port = port;
        credits[port] += 1;
        credits_given[port] += 1;
        waited = 0;
        while (!latency_done) begin
          @(posedge clk);
          waited++;
          if (waited > 1000) begin
            fail("no beat after the credit");
            break;
          end
        end

      end else if (command == "reset") begin
        core_rst_n <= 1'b0;
        repeat (20) @(posedge clk);
        for (int p = 0; p < PORTS; p++) begin
          credits[p] = 0;
          credits_given[p] = 0;
          beats_sent[p] = 0;
          takes[p] = 0;
        end
        core_rst_n <= 1'b1;
        repeat (10) @(posedge clk);

      end else if (command == "print") begin
        string text;
        status = $fscanf(fd, "%s", text);
        $display("%s", text);

      end else begin
        fail($sformatf("unknown command %s", command));
        break;
      end
    end

    wait_idle();
    for (int p = 0; p < PORTS; p++) begin
      if (takes[p] != beats_sent[p]) begin
        fail($sformatf("port %0d: %0d takes for %0d beats", p, takes[p], beats_sent[p]));
      end
    end
    $display("%s: %0d frames checked, %0d cipher stall cycles, %0d H access waits, output queue peak %0d, %0d errors",
             path, frames_checked, stall_cycles, hash_waits, output_peak, errors);
    if (errors != 0) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
