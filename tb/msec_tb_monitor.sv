// Stream rules: quiet outputs around core resets, no ingress stall, and the
// traffic manager's own two rules
`timescale 1ns/1ps

module msec_tb_monitor
  import msec_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ing_valid,
  input  logic        ing_ready,
  input  logic [5:0]  ing_port,
  input  logic        ing_last,
  input  logic [47:0] ing_pause,
  input  logic        egr_valid,
  input  logic [5:0]  egr_port,
  input  logic        egr_last
);

  localparam int STALLS_PRINTED = 4;
  localparam int STALL_GAP = 16;

  // Reset state
  int      low_cycles = 0;
  int      high_cycles = 0;
  bit      defined = 0;
  bit      ready_seen = 0;
  realtime edge_time = -1.0;
  realtime fall_time = -1.0;
  bit      fall_on_edge = 0;

  // Stalls and pauses
  int     stall_cycles = 0;
  longint stall_start = 0;
  int     stall_port = -1;
  logic [47:0] pause_before = '0;
  logic [47:0] pause_recent [0:PAUSE_REACTION_CYCLES];
  string  stall_history = "";
  string  stall_paused = "";
  longint pause_fell [NUM_PORTS];
  longint pause_rise [NUM_PORTS];
  bit     pause_rose [NUM_PORTS];

  // Stalled-stream run: ports that may ignore ing_pause, and one stall that
  // may happen while stall_allowed is set. ing_ready may rise for a cycle
  // inside that stall, so low cycles less than STALL_GAP apart count as one.
  bit     pause_exempt [NUM_PORTS];
  bit     stall_allowed = 0;
  int     allowed_cycles = 0;
  longint allowed_first = 0;
  longint allowed_last = 0;

  // Frame starts taken on ingress
  bit     in_frame [NUM_PORTS];
  longint start_time [NUM_PORTS][FRAME_START_LIMIT];
  int     start_oldest [NUM_PORTS];

  // Totals
  int     resets = 0;
  int     stalls = 0;
  int     allowed_stalls = 0;
  int     longest_stall = 0;
  longint stall_total = 0;
  int     pause_cycles = 0;
  int     rule_breaks = 0;

  // Egress load: cycles with a beat, and beats of each channel
  localparam int NUM_CHANNELS = NUM_PORTS / PORTS_PER_CHANNEL;
  longint egress_busy = 0;
  longint channel_beats [NUM_CHANNELS];

  // Trace window (+trace_from=N +trace_to=M)
  longint trace_from = -1;
  longint trace_to = -1;

  initial begin
    for (int p = 0; p < NUM_PORTS; p++) begin
      pause_fell[p] = 0;
      pause_rise[p] = 0;
      pause_rose[p] = 0;
      pause_exempt[p] = 0;
      in_frame[p] = 0;
      start_oldest[p] = 0;
      for (int k = 0; k < FRAME_START_LIMIT; k++) begin
        start_time[p][k] = -longint'(FRAME_START_WINDOW);
      end
    end
    for (int i = 0; i <= PAUSE_REACTION_CYCLES; i++) begin
      pause_recent[i] = '0;
    end
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      channel_beats[c] = 0;
    end
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
  end

  always @(posedge core_clk) begin
    if (cycle >= trace_from && cycle <= trace_to) begin
      $display("trace %0d: rst %b ing v%b r%b p%0d l%b pause %012h | egr v%b p%0d l%b",
               cycle, core_rst_n, ing_valid, ing_ready, ing_port, ing_last, ing_pause,
               egr_valid, egr_port, egr_last);
    end
  end

  // A fall in the same time step as a clock edge may land in either cycle,
  // so the quiet window then starts one cycle later.
  always @(negedge core_rst_n) begin
    fall_time = $realtime;
    fall_on_edge = (edge_time == $realtime);
  end

  always @(posedge core_clk) begin
    int port;

    edge_time = $realtime;
    if (fall_time == $realtime) begin
      fall_on_edge = 1;
    end

    if (!core_rst_n) begin
      if (low_cycles == 0) begin
        resets++;
      end
      low_cycles++;
      high_cycles = 0;
      if (low_cycles >= CORE_RESET_CYCLES) begin
        defined = 1;
      end
    end else begin
      low_cycles = 0;
      if (high_cycles < 1000000) begin
        high_cycles++;
      end
    end

    if (defined) begin

      // Quiet from the cycle in which the reset takes effect to cycle 7
      // after it ends
      if ((!core_rst_n && low_cycles > RESET_EFFECT_CYCLES + int'(fall_on_edge))
          || (core_rst_n && high_cycles <= RESET_QUIET_CYCLES)) begin
        if (ing_ready || egr_valid) begin
          fail($sformatf("%s high %s", ing_ready ? "ing_ready" : "egr_valid",
                         core_rst_n ? $sformatf("in cycle %0d after core_rst_n rose", high_cycles - 1)
                                    : $sformatf("in cycle %0d after core_rst_n fell", low_cycles - 1)));
        end
      end

      // With a traffic manager that keeps its rules, ing_ready never falls
      // outside a reset. The check starts once ing_ready has been high after
      // the reset, since the specification bounds only the quiet window.
      if (core_rst_n && high_cycles > RESET_QUIET_CYCLES && ready_seen) begin
        if (!ing_ready && stall_cycles == 0 && stall_allowed
            && (allowed_cycles == 0 || cycle - allowed_last < longint'(STALL_GAP))) begin
          if (allowed_cycles == 0) begin
            allowed_first = cycle;
          end
          allowed_last = cycle;
          allowed_cycles++;
        end else if (!ing_ready) begin
          if (stall_cycles == 0) begin
            stalls++;
            stall_start = cycle;
            stall_port = -1;
            stall_history = "no beat offered";
            stall_paused = paused_ports();
          end
          if (stall_port < 0 && ing_valid) begin
            stall_port = int'(ing_port);
            stall_history = pause_history(stall_port);
          end
          stall_cycles++;
        end else if (stall_cycles > 0) begin
          report_stall();
        end
        if (ing_pause != '0) begin
          pause_cycles++;
        end
      end else begin
        stall_cycles = 0;
      end
      if (!core_rst_n) begin
        ready_seen = 0;
      end else if (ing_ready) begin
        ready_seen = 1;
      end
    end

    if (egr_valid && core_rst_n && int'(egr_port) < NUM_PORTS) begin
      egress_busy++;
      channel_beats[int'(egr_port) / PORTS_PER_CHANNEL]++;
    end

    // Traffic manager rules, so that a stall is never the bench's own doing
    if (ing_valid && ing_ready && int'(ing_port) < NUM_PORTS) begin
      port = int'(ing_port);
      if (pause_recent[PAUSE_REACTION_CYCLES][port] === 1'b1 && !pause_exempt[port]) begin
        rule_breaks++;
        fail($sformatf("bench traffic manager: beat of port %0d sent %0d cycles after its ing_pause was high",
                       port, PAUSE_REACTION_CYCLES + 1));
      end
      if (!in_frame[port]) begin
        if (cycle - start_time[port][start_oldest[port]] < longint'(FRAME_START_WINDOW)) begin
          rule_breaks++;
          fail($sformatf("bench traffic manager: port %0d starts a frame %0d cycles after its start %0d frames back",
                         port, cycle - start_time[port][start_oldest[port]], FRAME_START_LIMIT));
        end
        start_time[port][start_oldest[port]] = cycle;
        start_oldest[port] = (start_oldest[port] + 1) % FRAME_START_LIMIT;
      end
      in_frame[port] = !ing_last;
    end
    if (!core_rst_n) begin
      for (int p = 0; p < NUM_PORTS; p++) begin
        in_frame[p] = 0;
      end
    end

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (!ing_pause[p] && pause_before[p]) begin
        pause_fell[p] = cycle;
      end
      if (ing_pause[p] && !pause_before[p]) begin
        pause_rise[p] = cycle;
      end
      if (ing_pause[p] && core_rst_n && defined) begin
        pause_rose[p] = 1;
      end
    end
    pause_before = ing_pause;
    for (int i = PAUSE_REACTION_CYCLES; i > 0; i--) begin
      pause_recent[i] = pause_recent[i - 1];
    end
    pause_recent[0] = ing_pause;
  end

  // What the port's ing_pause did before a stall began
  function automatic string pause_history(int port);
    if (pause_before[port]) begin
      return $sformatf("its ing_pause rose at cycle %0d and %0d of its beats were taken since",
                       pause_rise[port], msec_tb.u_traffic.taken_since(port, pause_rise[port]));
    end
    if (pause_fell[port] == 0) begin
      return "its ing_pause has not been high";
    end
    return $sformatf("its ing_pause fell at cycle %0d and %0d of its beats were taken since",
                     pause_fell[port], msec_tb.u_traffic.taken_since(port, pause_fell[port]));
  endfunction

  // Ports whose ing_pause is high, with the cycle in which it rose
  function automatic string paused_ports();
    string list;
    list = "";
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (pause_before[p]) begin
        list = {list, (list == "") ? "" : ", ", $sformatf("%0d from cycle %0d", p, pause_rise[p])};
      end
    end
    return (list == "") ? "ing_pause low on every port" : {"ing_pause high on ports ", list};
  endfunction

  function automatic void report_stall();
    if (stall_cycles > longest_stall) begin
      longest_stall = stall_cycles;
    end
    stall_total += stall_cycles;
    if (stalls - allowed_stalls > STALLS_PRINTED) begin
      fail_again();
    end else if (stall_port < 0) begin
      fail($sformatf("ing_ready low for %0d cycles from cycle %0d with no beat offered; %s",
                     stall_cycles, stall_start, stall_paused));
    end else begin
      fail($sformatf("ing_ready low for %0d cycles from cycle %0d with a beat of port %0d offered (%0d beats of the port taken, %0d egress beats out); %s; %s",
                     stall_cycles, stall_start, stall_port, msec_tb.u_traffic.cursor[stall_port],
                     msec_tb.u_checker.port_beats_out[stall_port], stall_history, stall_paused));
    end
    stall_cycles = 0;
  endfunction

  function automatic bit allowed_stall_over();
    return allowed_cycles > 0 && cycle - allowed_last >= longint'(STALL_GAP);
  endfunction

  function automatic void close_allowed_stall();
    if (allowed_cycles > 0) begin
      stalls++;
      allowed_stalls++;
      stall_total += allowed_cycles;
      if (allowed_cycles > longest_stall) begin
        longest_stall = allowed_cycles;
      end
      note($sformatf("ing_ready low in %0d cycles from cycle %0d to %0d, the stall this run causes",
                     allowed_cycles, allowed_first, allowed_last));
    end
    stall_allowed = 0;
    allowed_cycles = 0;
  endfunction

  function automatic void final_check();
    if (stall_cycles > 0) begin
      report_stall();
    end
  endfunction

endmodule
