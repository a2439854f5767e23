// Test sequences of msec_tb: resets, register lists, phases and measurements
`timescale 1ns/1ps

module msec_tb_sequence
  import msec_tb_pkg::*;
(
  input  logic core_clk,
  input  logic reg_clk,
  output logic core_rst_n,
  output logic reg_rst_n
);

  localparam int MAX_PHASES = 80;
  localparam int STALL_LIMIT = 30000;
  localparam logic [31:0] NO_GATE = 32'hFFFFFFFF;

  // Case parameters
  logic [31:0] params [MAX_PARAMS];
  int          phase_count = 0;
  int          trigger [MAX_PHASES + 1];
  logic [31:0] gate [MAX_PHASES + 1][NUM_PORTS];
  bit          ended [MAX_PHASES + 1];
  bit          reset_event [MAX_PHASES + 1];
  int          probe_end [NUM_PORTS];
  int          own_base = 0;
  int          load_phase = 0;

  // Run state
  longint      watchdog_cycles = 150000;
  longint      traffic_start = 0;
  longint      traffic_end = 0;
  longint      progress_mark = 0;
  longint      progress_cycle = 0;
  bit          finished = 0;
  int          seed = 1;
  string       figures [$];

  initial begin
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    for (int k = 0; k <= MAX_PHASES; k++) begin
      trigger[k] = 0;
      ended[k] = 0;
      reset_event[k] = 0;
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      probe_end[p] = -1;
    end
  end

  function automatic logic [31:0] own(int index);
    return params[own_base + index];
  endfunction

  function automatic real core_period();
    return msec_tb.core_period;
  endfunction

  function automatic real reg_period();
    return msec_tb.reg_period;
  endfunction

  // Parameters and phase table
  task automatic load_params();
    for (int i = 0; i < MAX_PARAMS; i++) begin
      params[i] = (i < NUM_PORTS) ? 32'd4 : 32'd0;
    end
    if (case_file_exists("params.hex")) begin
      $readmemh(case_path("params.hex"), params);
    end
    phase_count = int'(params[NUM_PORTS]);
    if (phase_count > MAX_PHASES) begin
      fail($sformatf("params.hex: %0d phases, at most %0d", phase_count, MAX_PHASES));
      phase_count = MAX_PHASES;
    end
    for (int k = 1; k <= phase_count; k++) begin
      trigger[k] = int'(params[49 + 49 * (k - 1)]);
      for (int p = 0; p < NUM_PORTS; p++) begin
        gate[k][p] = params[50 + 49 * (k - 1) + p];
      end
    end
    own_base = 49 + 49 * phase_count;
    for (int p = 0; p < NUM_PORTS; p++) begin
      msec_tb.u_mac.depth[p] = int'(params[p]);
    end
  endtask

  // Resets: a reset is low across exactly the given number of rising edges
  // and rises 0.3 of a period after the last one.
  task automatic core_reset_pulse(int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(core_period() * 0.3);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_pulse(int cycles);
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #(reg_period() * 0.3);
    reg_rst_n = 1'b1;
  endtask

  task automatic power_on();
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      reg_reset_pulse(REG_RESET_CYCLES);
    join
    repeat (RESET_QUIET_CYCLES + 2) @(posedge core_clk);
  endtask

  // Progress of the block: beats in and out and register accesses
  function automatic longint progress();
    return longint'(msec_tb.u_traffic.beats_taken) + longint'(msec_tb.u_checker.beats_seen)
           + longint'(msec_tb.u_host.accesses);
  endfunction

  // Ends the run when nothing has moved for too long
  function automatic bit stalled(string waiting_for);
    if (progress() != progress_mark) begin
      progress_mark = progress();
      progress_cycle = cycle;
      return 0;
    end
    if (cycle - progress_cycle > STALL_LIMIT) begin
      fail($sformatf("nothing moved for %0d cycles while waiting for %s", STALL_LIMIT, waiting_for));
      report_missing();
      return 1;
    end
    return 0;
  endfunction

  function automatic void report_missing();
    int shown;
    shown = 0;
    for (int p = 0; p < NUM_PORTS && shown < 8; p++) begin
      if (!msec_tb.u_checker.port_complete(p) || msec_tb.u_traffic.cursor[p] < msec_tb.u_traffic.port_beats(p)) begin
        note($sformatf("port %0d: %0d of %0d beats taken (limit %0d), next expected frame %0d, %0d beats of it received, %0d MAC credits returned",
                       p, msec_tb.u_traffic.cursor[p], msec_tb.u_traffic.port_beats(p),
                       msec_tb.u_traffic.beat_limit[p], msec_tb.u_checker.next_number(p),
                       msec_tb.u_checker.rx_count[p], msec_tb.u_mac.credits[p]));
        shown++;
      end
    end
  endfunction

  // Phase gates and triggers
  function automatic void apply_gates();
    int limit;
    int position;
    for (int p = 0; p < NUM_PORTS; p++) begin
      limit = msec_tb.u_traffic.port_beats(p);
      for (int k = 1; k <= phase_count; k++) begin
        if (!ended[k] && gate[k][p] != NO_GATE) begin
          position = msec_tb.u_traffic.position(p, int'(gate[k][p][31:16]), int'(gate[k][p][15:0]));
          if (position < limit) begin
            limit = position;
          end
        end
      end
      if (probe_end[p] > limit) begin
        limit = probe_end[p];
      end
      msec_tb.u_traffic.beat_limit[p] = limit;
    end
  endfunction

  function automatic bit triggered(int phase);
    int number;
    if (trigger[phase] == 3) begin
      return reset_event[phase];
    end
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (gate[phase][p] != NO_GATE) begin
        number = int'(gate[phase][p][31:16]);
        if (msec_tb.u_traffic.cursor[p] < msec_tb.u_traffic.position(p, number, int'(gate[phase][p][15:0]))) begin
          return 0;
        end
        if (trigger[phase] == 2 && !msec_tb.u_checker.drained_before(p, number)) begin
          return 0;
        end
      end
    end
    return 1;
  endfunction

  task automatic end_phase(int phase);
    ended[phase] = 1;
    for (int p = 0; p < NUM_PORTS; p++) begin
      probe_end[p] = -1;
    end
    apply_gates();
  endtask

  task automatic wait_trigger(int phase);
    while (!triggered(phase)) begin
      @(posedge core_clk);
      if (stalled($sformatf("the trigger of phase %0d", phase))) begin
        finish_run();
      end
    end
    note($sformatf("phase %0d starts", phase));
  endtask

  task automatic run_phase(int phase);
    string name;
    name = $sformatf("phase%0d.hex", phase);
    wait_trigger(phase);
    if (phase == 1 && (test_name == "reg_reset" || test_name == "both_resets")) begin
      run_sweep(name);
    end else begin
      msec_tb.u_host.load_watch = (phase == load_phase);
      msec_tb.u_host.run_list(name, 1);
      msec_tb.u_host.load_watch = 0;
    end
    end_phase(phase);
    note($sformatf("phase %0d ends", phase));
  endtask

  task automatic start_traffic();
    apply_gates();
    msec_tb.u_traffic.enable = 1;
    traffic_start = cycle;
  endtask

  task automatic wait_drained();
    while (!(msec_tb.u_traffic.all_sent() && msec_tb.u_checker.all_complete())) begin
      @(posedge core_clk);
      if (stalled("the remaining frames")) begin
        finish_run();
      end
    end
    traffic_end = cycle;
  endtask

  // Setup, traffic with its phases, and the final list
  task automatic run_case();
    msec_tb.u_host.run_list("setup.hex", 1);
    start_traffic();
    for (int k = 1; k <= phase_count; k++) begin
      run_phase(k);
    end
    wait_drained();
    msec_tb.u_host.run_list("final.hex", 1);
  endtask

  // Register sweep: for each group of preparation P, access A and probe B,
  // a reset falls at a chosen offset from the edge that raises A, and B is
  // raised as soon as the host may. A is not repeated after a register
  // reset and counts only if its acknowledge came first.
  task automatic run_sweep(string name);
    logic [95:0] list [$];
    logic [95:0] access_a;
    logic [31:0] result;
    longint reset_cycle;
    bit done;
    int groups;
    int kind;
    int offset;

    msec_tb.u_host.load_list(name, 1, list);
    groups = int'(own(0));
    if (3 * groups > list.size()) begin
      fail($sformatf("%s has %0d ops, fewer than %0d groups need", name, list.size(), groups));
      groups = list.size() / 3;
    end
    for (int g = 0; g < groups; g++) begin
      kind = int'(own(1 + g) >> 16);
      offset = int'(own(1 + g) & 32'hFFFF);
      msec_tb.u_host.run_op(name, 3 * g, list[3 * g]);
      access_a = list[3 * g + 1];
      reset_cycle = -1;

      @(posedge reg_clk);
      fork
        msec_tb.u_host.access(access_a[95:88] == OP_WRITE, access_a[79:64], access_a[63:32], result, done);
        begin
          if (kind == 1) begin
            repeat (offset) @(posedge core_clk);
            #(core_period() * 0.3);
            reset_cycle = cycle;
            core_reset_pulse(CORE_RESET_CYCLES);
          end else begin
            repeat (offset) @(posedge reg_clk);
            #(reg_period() * 0.3);
            reset_cycle = cycle;
            if (kind == 3) begin
              fork
                core_reset_pulse(CORE_RESET_CYCLES);
              join_none
            end
            reg_reset_pulse(REG_RESET_CYCLES);
          end
        end
      join

      // A core reset alone holds A, which completes afterwards
      if (done && (kind == 1 || msec_tb.u_host.ack_cycle <= reset_cycle)) begin
        if (access_a[95:88] == OP_WRITE && result == 0) begin
          msec_tb.u_host.written(access_a[79:64], access_a[63:32]);
        end
        if (result !== access_a[31:0]) begin
          fail($sformatf("%s op %0d (group %0d, reset kind %0d at offset %0d): access A returned 0x%08h, expected 0x%08h",
                         name, 3 * g + 1, g, kind, offset, result, access_a[31:0]));
        end
      end
      msec_tb.u_host.run_op(name, 3 * g + 2, list[3 * g + 2]);
      wait (core_rst_n);
    end
    for (int i = 3 * groups; i < list.size(); i++) begin
      msec_tb.u_host.run_op(name, i, list[i]);
    end
  endtask

  // Tests

  task automatic test_throughput();
    real long_key;
    real short_key;
    logic [31:0] capability;
    fork
      run_case();
      measure_interval(int'(own(0)), int'(own(2)), int'(own(3)), long_key);
      measure_interval(int'(own(1)), int'(own(2)), int'(own(3)), short_key);
    join
    msec_tb.u_host.read_reg(ADDR_CAPABILITY, capability);
    add_figure("aes256_block_cycles", long_key);
    add_figure("aes128_block_cycles", short_key);
    add_figure("ghash_digit_bits", real'(capability[7:0]));
    check_load(real'(own(5)));
  endtask

  // The installations of the loaded phase count only if egress carried a
  // beat in at least the given share of their cycles
  function automatic void check_load(real floor);
    real share;
    if (msec_tb.u_host.load_installs == 0) begin
      fail($sformatf("phase %0d made no key installation, so none was made under load", load_phase));
      return;
    end
    share = msec_tb.u_host.load_share();
    add_figure("egress_busy_percent", share);
    if (share < floor) begin
      fail($sformatf("egress carried a beat in %0.2f%% of cycles %0d to %0d, while keys were installed, below %0.0f%%",
                     share, msec_tb.u_host.load_from, msec_tb.u_host.load_to, floor));
    end
  endfunction

  // Steady-state interval between beats of a port's first frame: the slope
  // of a least-squares line through the beats' cycles over the window, to
  // 0.01 cycle. Beats reach egress in pairs and gaps (the merge grants and
  // the output queue), so single intervals swing between 2 and 10 cycles and
  // a mean over the window moves with where its ends fall in that pattern.
  task automatic measure_interval(int port, int first, int last, output real interval);
    int beat;
    real times[$];
    real mean_index;
    real mean_time;
    real covariance;
    real variance;
    beat = 0;
    interval = 0.0;
    forever begin
      @(posedge core_clk);
      if (msec_tb.egr_valid && int'(msec_tb.egr_port) == port && msec_tb.mac_rst_n) begin
        if (beat >= first && beat <= last) begin
          times.push_back(real'(cycle));
        end
        if (beat == last) begin
          mean_index = 0.0;
          mean_time = 0.0;
          foreach (times[i]) begin
            mean_index += real'(i) / real'(times.size());
            mean_time += times[i] / real'(times.size());
          end
          covariance = 0.0;
          variance = 0.0;
          foreach (times[i]) begin
            covariance += (real'(i) - mean_index) * (times[i] - mean_time);
            variance += (real'(i) - mean_index) * (real'(i) - mean_index);
          end
          interval = real'($rtoi(100.0 * covariance / variance + 0.5)) / 100.0;
          break;
        end
        if (msec_tb.egr_last) begin
          fail($sformatf("port %0d: frame ended after %0d beats, before beat %0d of the window",
                         port, beat + 1, last));
          break;
        end
        beat++;
      end
      if (finished) begin
        break;
      end
    end
  endtask

  // Own words of latency: the number of pairs N, then N stream ports and N
  // late ports
  function automatic bit loaded_port(int port);
    for (int i = 1; i <= 2 * int'(own(0)); i++) begin
      if (int'(own(i)) == port) begin
        return 1;
      end
    end
    return 0;
  endfunction

  task automatic test_latency();
    int beats;
    int number;
    int latency;
    int worst;
    int measured;
    int pairs;
    longint credit_cycle;

    pairs = int'(own(0));
    msec_tb.u_host.run_list("setup.hex", 1);
    start_traffic();
    for (int i = 1; i <= 2 * pairs; i++) begin
      msec_tb.u_traffic.beat_limit[int'(own(i))] = 0;
    end

    worst = 0;
    measured = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (loaded_port(p)) begin
        continue;
      end
      for (int f = 0; f < msec_tb.u_traffic.frame_count(p); f++) begin
        number = msec_tb.u_traffic.frame_number(p, f);
        beats = msec_tb.u_checker.frame_egress_beats(p, number);
        if (beats == 0) begin
          continue;
        end

        // Frame fully queued and every earlier frame out
        while (msec_tb.u_traffic.cursor[p] < msec_tb.u_traffic.frame_end(p, number)
               || msec_tb.u_checker.next_number(p) != number || msec_tb.u_checker.rx_count[p] != 0) begin
          @(posedge core_clk);
          if (stalled($sformatf("port %0d frame %0d to be queued", p, number))) begin
            finish_run();
          end
        end
        repeat (32) @(posedge core_clk);

        #(core_period() * 0.3);
        msec_tb.u_mac.allowance[p] = 1;
        do begin
          @(posedge core_clk);
        end while (!msec_tb.crd_return[p]);
        credit_cycle = cycle;
        do begin
          @(posedge core_clk);
        end while (!(msec_tb.egr_valid && int'(msec_tb.egr_port) == p) && cycle - credit_cycle < 1000);
        latency = int'(cycle - credit_cycle);
        note($sformatf("port %0d frame %0d: first beat %0d cycles after its credit", p, number, latency));
        if (latency > worst) begin
          worst = latency;
        end
        measured++;

        #(core_period() * 0.3);
        msec_tb.u_mac.allowance[p] += beats - 1;
        while (msec_tb.u_checker.next_number(p) == number) begin
          @(posedge core_clk);
          if (stalled($sformatf("port %0d frame %0d to leave", p, number))) begin
            finish_run();
          end
        end
      end
    end
    if (measured == 0) begin
      fail("latency: no frame was measured");
    end
    add_figure("credit_latency_cycles", real'(worst));
    if (worst > CREDIT_LATENCY_LIMIT) begin
      note($sformatf("credit latency %0d cycles is above the specification's %0d", worst, CREDIT_LATENCY_LIMIT));
    end

    // Under load: every stream frame is queued whole, and its port gets its
    // credits once that is done. Each late frame is offered once every stream
    // port has started to send, and its credits come 32 cycles after the
    // frame, so that every beat of it counts against the credit-to-beat bound.
    for (int i = 1; i <= pairs; i++) begin
      msec_tb.u_traffic.beat_limit[int'(own(i))] = msec_tb.u_traffic.port_beats(int'(own(i)));
    end
    for (int i = 1; i <= pairs; i++) begin
      while (msec_tb.u_traffic.cursor[int'(own(i))] < msec_tb.u_traffic.port_beats(int'(own(i)))) begin
        @(posedge core_clk);
        if (stalled("the stream frames to be queued")) begin
          finish_run();
        end
      end
    end
    #(core_period() * 0.3);
    for (int i = 1; i <= pairs; i++) begin
      msec_tb.u_mac.hold[int'(own(i))] = 0;
    end
    for (int i = 1; i <= pairs; i++) begin
      while (msec_tb.u_checker.port_beats_out[int'(own(i))] == 0) begin
        @(posedge core_clk);
        if (stalled("the stream frames to start")) begin
          finish_run();
        end
      end
    end
    note("every stream port sends, the late frames follow");
    for (int i = pairs + 1; i <= 2 * pairs; i++) begin
      automatic int late = int'(own(i));
      msec_tb.u_checker.bound_port[late] = 1;
      msec_tb.u_traffic.beat_limit[late] = msec_tb.u_traffic.port_beats(late);
      fork
        begin
          while (msec_tb.u_traffic.cursor[late] < msec_tb.u_traffic.port_beats(late)) begin
            @(posedge core_clk);
          end
          repeat (32) @(posedge core_clk);
          #(core_period() * 0.3);
          msec_tb.u_mac.hold[late] = 0;
        end
      join_none
    end
    wait_drained();
    msec_tb.u_host.run_list("final.hex", 1);
  endtask

  task automatic test_credits();
    int withheld;
    int saturated;
    withheld = int'(own(0));
    saturated = int'(own(5));
    msec_tb.u_host.run_list("setup.hex", 1);
    start_traffic();
    fork
      // The saturated port keeps its credits back after the first 255, and
      // must then send exactly 255 beats. It has beats queued throughout, so
      // a long gap with credits left means that the block lost some of them.
      begin
        longint last_beat;
        int gap;
        last_beat = cycle;
        gap = 0;
        while (msec_tb.u_mac.beats[saturated] < CREDIT_COUNT_MAX && cycle - last_beat < longint'(own(6))) begin
          @(posedge core_clk);
          if (msec_tb.egr_valid && int'(msec_tb.egr_port) == saturated) begin
            gap = (int'(cycle - last_beat) > gap) ? int'(cycle - last_beat) : gap;
            last_beat = cycle;
          end
        end
        #(core_period() * 0.3);
        if (msec_tb.u_mac.beats[saturated] != CREDIT_COUNT_MAX) begin
          fail($sformatf("port %0d: %0d beats sent on the %0d credits returned after reset, none for %0d cycles",
                         saturated, msec_tb.u_mac.beats[saturated], CREDIT_COUNT_MAX, cycle - last_beat));
        end
        note($sformatf("port %0d: %0d beats sent on %0d credits, longest gap %0d cycles, the rest released",
                       saturated, msec_tb.u_mac.beats[saturated], CREDIT_COUNT_MAX, gap));
        msec_tb.u_mac.hold[saturated] = 0;
      end

      begin
        repeat (int'(own(1))) @(posedge core_clk);
        #(core_period() * 0.3);
        if (msec_tb.u_traffic.cursor[withheld] >= msec_tb.u_traffic.port_beats(withheld)) begin
          fail($sformatf("port %0d: every beat was taken while its credits were withheld", withheld));
        end
        if (!msec_tb.u_monitor.pause_rose[withheld]) begin
          fail($sformatf("port %0d: ing_pause never rose while its credits were withheld", withheld));
        end
        note($sformatf("port %0d: credits released, %0d of its beats taken", withheld,
                       msec_tb.u_traffic.cursor[withheld]));
        msec_tb.u_mac.hold[withheld] = 0;
      end
    join_none
    wait_drained();
    msec_tb.u_host.run_list("final.hex", 1);
  endtask

  // Core resets between epochs of traffic
  task automatic test_core_reset();
    int resets;
    int per_epoch;
    int port;
    int number;
    int beats;
    int probe;
    int mode;
    int first;

    resets = int'(own(0));
    per_epoch = int'(own(1));
    if (resets > phase_count) begin
      fail($sformatf("core_reset: %0d resets but %0d phases", resets, phase_count));
      resets = phase_count;
    end
    msec_tb.u_host.run_list("setup.hex", 1);
    start_traffic();

    for (int r = 1; r <= resets; r++) begin
      port = int'(own(2 + 5 * (r - 1)));
      number = int'(own(3 + 5 * (r - 1)));
      beats = int'(own(4 + 5 * (r - 1)));
      probe = int'(own(5 + 5 * (r - 1)));
      mode = int'(own(6 + 5 * (r - 1)));
      first = per_epoch * r;

      // The cycle after port W has received b beats of frame f
      forever begin
        @(posedge core_clk);
        #(core_period() * 0.3);
        if (msec_tb.u_checker.beats_received(port, number) >= beats) begin
          break;
        end
        if (stalled($sformatf("beat %0d of port %0d frame %0d", beats, port, number))) begin
          finish_run();
        end
      end
      note($sformatf("core reset %0d after %0d beats of port %0d frame %0d, probe on port %0d, %s",
                     r, beats, port, number, probe, mode ? "access during the reset" : "access after the reset"));

      core_rst_n = 1'b0;
      reset_event[r] = 1;
      for (int p = 0; p < NUM_PORTS; p++) begin
        msec_tb.u_traffic.skip_to(p, frame_slot(p, first));
        msec_tb.u_checker.forget_before(p, first);
      end
      msec_tb.u_checker.pn_restart_all();
      apply_gates();

      fork
        begin
          repeat (CORE_RESET_CYCLES - 1) @(posedge core_clk);
          #(core_period() * 0.3);
          probe_end[probe] = msec_tb.u_traffic.frame_end(probe, first);
          apply_gates();
          @(posedge core_clk);
          #(core_period() * 0.3);
          core_rst_n = 1'b1;
        end
        begin
          if (mode == 0) begin
            wait (core_rst_n);
          end else begin
            @(posedge reg_clk);
            if (core_rst_n) begin
              fail("core_reset: the phase could not start inside the reset");
            end
          end
          msec_tb.u_host.run_list($sformatf("phase%0d.hex", r), 1);
        end
      join
      end_phase(r);
    end
    wait_drained();
    msec_tb.u_host.run_list("final.hex", 1);
  endtask

  // Own words of stalled_stream: the number of sub-cases N, the cycles from
  // the end of a stall phase to the credits of its stalled port, and for
  // each sub-case six words from word 2 + 6k: the stalled port, the frame
  // of that port which the late frames follow, the number of late frames,
  // and their ports in order. Sub-case k has a stall phase 2k - 1 and a
  // check phase 2k.
  task automatic test_stalled_stream();
    localparam int FALL_CYCLES = 40;
    int count;
    int stall_port;
    int late;
    int credits;
    int waited;
    bit fell;
    int first [NUM_PORTS];
    int beats_before [NUM_PORTS];

    count = int'(own(0));
    msec_tb.u_host.run_list("setup.hex", 1);

    for (int k = 0; k < count; k++) begin
      stall_port = int'(own(2 + 6 * k));
      msec_tb.u_traffic.stalled_port = stall_port;
      msec_tb.u_traffic.stalled_end = msec_tb.u_traffic.position(stall_port, int'(own(3 + 6 * k)), 0);
      msec_tb.u_traffic.late_count = int'(own(4 + 6 * k));
      msec_tb.u_traffic.late_next = 0;
      for (int i = 0; i < msec_tb.u_traffic.late_count; i++) begin
        msec_tb.u_traffic.late_ports[i] = int'(own(5 + 6 * k + i));
      end
      late = msec_tb.u_traffic.late_ports[msec_tb.u_traffic.late_count - 1];

      // Each port of the sub-case must have sent its earlier frames first.
      // A stalled port then holds no credits, and no beat of an earlier
      // frame is counted against a late port.
      for (int i = -1; i < msec_tb.u_traffic.late_count; i++) begin
        automatic int port = (i < 0) ? stall_port : msec_tb.u_traffic.late_ports[i];
        first[port] = msec_tb.u_traffic.frame_number(port, msec_tb.u_traffic.frame_cursor[port]);
        while (!msec_tb.u_checker.drained_before(port, first[port])) begin
          @(posedge core_clk);
          if (stalled($sformatf("port %0d to send its frames before frame %0d", port, first[port]))) begin
            finish_run();
          end
        end
        beats_before[port] = msec_tb.u_checker.port_beats_out[port];
      end

      msec_tb.u_traffic.ignore_pause[stall_port] = 1;
      msec_tb.u_monitor.stall_allowed = 1;
      if (k == 0) begin
        start_traffic();
      end else begin
        end_phase(2 * k);
        note($sformatf("phase %0d ends", 2 * k));
      end

      // ing_ready falls once four beats wait, which may take some of the
      // stalled port's next frames as well. The stalled port then keeps its
      // pause again.
      wait_trigger(2 * k + 1);
      waited = 0;
      while (msec_tb.ing_ready && waited < FALL_CYCLES) begin
        @(posedge core_clk);
        waited++;
      end
      fell = !msec_tb.ing_ready;
      if (!fell) begin
        fail($sformatf("port %0d: its frame was taken, but ing_ready stayed high for %0d cycles, so it is not behind a stalled beat of port %0d",
                       late, FALL_CYCLES, stall_port));
      end
      msec_tb.u_traffic.ignore_pause[stall_port] = 0;

      msec_tb.u_host.run_list($sformatf("phase%0d.hex", 2 * k + 1), 1);
      for (int i = 0; i < msec_tb.u_traffic.late_count; i++) begin
        automatic int port = msec_tb.u_traffic.late_ports[i];
        if (msec_tb.u_checker.port_beats_out[port] != beats_before[port]) begin
          fail($sformatf("port %0d sent a beat before the end of phase %0d, so its frame was not held behind port %0d",
                         port, 2 * k + 1, stall_port));
        end
      end
      end_phase(2 * k + 1);
      note($sformatf("phase %0d ends", 2 * k + 1));

      // The stalled port gets exactly the credits that its frames of the
      // sub-case take, so that it can stall again later
      credits = 0;
      for (int number = first[stall_port]; number < int'(gate[2 * k + 2][stall_port][31:16]); number++) begin
        credits += msec_tb.u_checker.frame_egress_beats(stall_port, number);
      end
      fork
        automatic int port = stall_port;
        automatic int amount = credits;
        begin
          repeat (int'(own(1))) @(posedge core_clk);
          #(core_period() * 0.3);
          msec_tb.u_mac.allowance[port] = amount;
        end
      join_none

      wait_trigger(2 * k + 2);
      while (fell && !msec_tb.u_monitor.allowed_stall_over()) begin
        @(posedge core_clk);
        if (stalled("the end of the stall")) begin
          finish_run();
        end
      end
      msec_tb.u_monitor.close_allowed_stall();
      msec_tb.u_host.run_list($sformatf("phase%0d.hex", 2 * k + 2), 1);
    end
    end_phase(2 * count);
    note($sformatf("phase %0d ends", 2 * count));
    wait_drained();
    msec_tb.u_host.run_list("final.hex", 1);
  endtask

  function automatic int frame_slot(int port, int number);
    int index;
    index = msec_tb.u_traffic.frame_index(port, number);
    return (index < 0) ? msec_tb.u_traffic.frame_count(port) : index;
  endfunction

  // Random stimulus on every input, with both resets high, before the first reset
  task automatic scramble_then_reset();
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    msec_tb.scramble = 1;
    repeat (200) @(posedge core_clk);
    #(core_period() * 0.3);
    msec_tb.scramble = 0;
    fork
      core_reset_pulse(CORE_RESET_CYCLES);
      reg_reset_pulse(REG_RESET_CYCLES);
    join
    repeat (RESET_QUIET_CYCLES + 2) @(posedge core_clk);
  endtask

  function automatic void add_figure(string name, real value);
    if (value == real'(longint'(value))) begin
      figures.push_back($sformatf("FIGURE %s %0d", name, longint'(value)));
    end else begin
      figures.push_back($sformatf("FIGURE %s %0.3f", name, value));
    end
  endfunction

  // Summary and verdict
  task automatic finish_run();
    if (finished) begin
      return;
    end
    finished = 1;
    msec_tb.u_checker.final_check();
    msec_tb.u_monitor.final_check();
    msec_tb.u_host.final_check();
    if (traffic_end == 0) begin
      traffic_end = cycle;
    end

    $display("SUMMARY test %s, %0d cycles, seed %0d", test_name, cycle, seed);
    $display("SUMMARY frames: %0d received, %0d correct, %0d dropped as expected, %0d lost in resets, %0d cut by a reset",
             msec_tb.u_checker.frames_checked, msec_tb.u_checker.frames_good,
             msec_tb.u_checker.frames_dropped, msec_tb.u_checker.frames_lost,
             msec_tb.u_checker.frames_cut);
    $display("SUMMARY ingress: %0d of %0d beats taken, %0d frames, longest gap inside a frame %0d cycles, pause seen in %0d cycles",
             msec_tb.u_traffic.beats_taken, msec_tb.u_traffic.total_beats,
             msec_tb.u_traffic.frames_taken, msec_tb.u_traffic.longest_gap,
             msec_tb.u_monitor.pause_cycles);
    $display("SUMMARY ingress stalls: %0d, %0d cycles in all, longest %0d cycles",
             msec_tb.u_monitor.stalls, msec_tb.u_monitor.stall_total, msec_tb.u_monitor.longest_stall);
    $display("SUMMARY traffic manager: %0d beats in the last cycle after a pause, %0d port-cycles with a frame start held, %0d rule breaks",
             msec_tb.u_traffic.late_beats, msec_tb.u_traffic.starts_held, msec_tb.u_monitor.rule_breaks);
    $display("SUMMARY egress: %0d beats, %0d on the line, %0d underruns, %0d overflows, %0d beats without credit, peak FIFO %0d, worst credit-to-beat %0d cycles",
             msec_tb.u_checker.beats_seen, msec_tb.u_mac.line_beats, msec_tb.u_mac.underruns,
             msec_tb.u_mac.overflows, msec_tb.u_mac.excess, msec_tb.u_mac.peak_fill,
             msec_tb.u_checker.worst_credit_delay);
    $display("SUMMARY registers: %0d accesses, %0d abandoned, %0d mismatches, longest %0d cycles; core resets %0d",
             msec_tb.u_host.accesses, msec_tb.u_host.abandoned, msec_tb.u_host.list_errors,
             msec_tb.u_host.longest_access, msec_tb.u_monitor.resets);
    if (msec_tb.u_host.shortest_global >= 0.0) begin
      $display("SUMMARY register timing: crossing %0.2f cycles; %0d of %0d key installations timed, longest %0.2f cycles beyond the crossing (0x%04h); other channel accesses up to %0.2f (0x%04h)",
               msec_tb.u_host.shortest_global, msec_tb.u_host.installs_timed, msec_tb.u_host.installs_done,
               msec_tb.u_host.install_cycles(), msec_tb.u_host.longest_install_addr,
               msec_tb.u_host.other_access_cycles(), msec_tb.u_host.longest_other_addr);
    end else begin
      $display("SUMMARY register timing: no global access timed; %0d of %0d key installations timed",
               msec_tb.u_host.installs_timed, msec_tb.u_host.installs_done);
    end
    if (msec_tb.u_host.load_installs > 0) begin
      $display("SUMMARY egress load: %0d key installations in cycles %0d to %0d, egress busy in %0.2f%% of them, lowest over one installation %0.2f%%, lowest channel %0.2f%% of one beat in %0d cycles",
               msec_tb.u_host.load_installs, msec_tb.u_host.load_from, msec_tb.u_host.load_to,
               msec_tb.u_host.load_share(), msec_tb.u_host.load_lowest,
               msec_tb.u_host.load_channel_lowest(), NUM_PORTS / PORTS_PER_CHANNEL);
    end
    if (traffic_start > 0) begin
      $display("SUMMARY traffic from cycle %0d to %0d", traffic_start, traffic_end);
    end
    if (msec_tb.u_host.installs_timed > 0 && msec_tb.u_host.shortest_global >= 0.0) begin
      add_figure("key_install_cycles", msec_tb.u_host.install_cycles());
    end
    if (msec_tb.u_host.longest_other >= 0.0 && msec_tb.u_host.shortest_global >= 0.0) begin
      add_figure("channel_access_cycles", msec_tb.u_host.other_access_cycles());
    end
    foreach (figures[i]) begin
      $display("%s", figures[i]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("SUMMARY %0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog
  initial begin
    wait (cycle > 0);
    forever begin
      @(posedge core_clk);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: the run has taken %0d cycles", watchdog_cycles));
        report_missing();
        finish_run();
      end
    end
  end

  // Main sequence
  initial begin
    string name;
    if (!$value$plusargs("test=%s", name)) begin
      name = "workload";
    end
    test_name = name;
    if (!$value$plusargs("cases=%s", name)) begin
      name = "tests/cases";
    end
    case_root = name;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    $display("msec_tb: test %s, core_clk %0.4f ns, reg_clk %0.1f ns", test_name,
             msec_tb.core_period, msec_tb.reg_period);

    msec_tb.u_traffic.load();
    msec_tb.u_checker.load();
    load_params();

    case (test_name)
      "workload": begin
        watchdog_cycles = 300000;
        msec_tb.u_mac.check_underrun = 1;
        for (int p = 0; p < NUM_PORTS; p++) begin
          msec_tb.u_checker.bound_port[p] = 1;
        end
      end
      "lengths": begin
        msec_tb.u_traffic.stay_on_port = 1;
      end
      "contexts", "packet_numbers", "register_rules", "core_reset", "reg_reset", "both_resets": begin
        msec_tb.u_traffic.random_order = 1;
        msec_tb.u_traffic.idle_permille = 100;
      end
      "latency": begin
        for (int p = 0; p < NUM_PORTS; p++) begin
          msec_tb.u_mac.depth[p] = 255;
          msec_tb.u_mac.hold[p] = 1;
        end
      end
      "credits": begin
        msec_tb.u_mac.hold[int'(own(0))] = 1;
        msec_tb.u_mac.hold[int'(own(5))] = 1;
        msec_tb.u_mac.allowance[int'(own(5))] = CREDIT_COUNT_MAX;
        msec_tb.stray_credits = 1;
        msec_tb.u_checker.bound_limit = int'(own(4));
        for (int p = int'(own(2)); p <= int'(own(3)) && p < NUM_PORTS; p++) begin
          msec_tb.u_checker.bound_port[p] = 1;
        end
      end
      "stalled_stream": begin
        for (int k = 0; k < int'(own(0)); k++) begin
          msec_tb.u_mac.hold[int'(own(2 + 6 * k))] = 1;
          msec_tb.u_monitor.pause_exempt[int'(own(2 + 6 * k))] = 1;
        end
      end
      "throughput": begin
        load_phase = int'(own(4));
        // Every port gets a turn once a lap, so a started frame waits at
        // most NUM_PORTS cycles anyway. With the usual 40, some 40 ports in
        // mid-frame would keep every frame start waiting for as long as the
        // long frames last, and leave a channel without beats.
        msec_tb.u_traffic.urgent_cycles = NUM_PORTS;
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
    if (test_name == "reg_reset" || test_name == "both_resets") begin
      msec_tb.reg_jitter = 1;
    end

    if (msec_tb.stray_credits) begin
      note($sformatf("stray crd_return pulses on every port from cycle %0d after each core reset falls to cycle %0d after it rises",
                     RESET_EFFECT_CYCLES, RESET_QUIET_CYCLES - 1));
    end
    if (test_name == "both_resets") begin
      scramble_then_reset();
    end else begin
      power_on();
    end

    case (test_name)
      "throughput": test_throughput();
      "latency": test_latency();
      "credits": test_credits();
      "core_reset": test_core_reset();
      "stalled_stream": test_stalled_stream();
      default: run_case();
    endcase
    if (test_name == "workload") begin
      add_figure("cycles", real'(traffic_end - traffic_start));
    end
    finish_run();
  end

endmodule
