// Traffic manager model: offers ingress.hex beats on the ingress stream
`timescale 1ns/1ps

module msec_tb_traffic
  import msec_tb_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,

  output logic         ing_valid,
  input  logic         ing_ready,
  output logic [127:0] ing_data,
  output logic [5:0]   ing_port,
  output logic [4:0]   ing_assoc,
  output logic         ing_last,
  output logic [3:0]   ing_bytes,
  input  logic [47:0]  ing_pause
);

  typedef struct {
    int number;
    int first;
    int beats;
    int assoc;
  } frame_t;

  // Loaded frames, grouped by port. These are fixed arrays, because an
  // unpacked array of queues is corrupted in Verilator 5.046.
  logic [159:0] words [MAX_WORDS];
  int           order [MAX_WORDS];
  longint       accept_time [MAX_WORDS];
  int           port_first [NUM_PORTS];
  int           port_count [NUM_PORTS];
  frame_t       frame_table [MAX_WORDS];
  int           frame_first [NUM_PORTS];
  int           frame_total [NUM_PORTS];
  int           total_beats = 0;
  int           total_frames = 0;

  // Controls set by the test sequence. A beat is offered only if the port's
  // ing_pause was low pause_lag + 1 cycles earlier, so with pause_lag at 8
  // the last beat after a pause is on the bus 8 cycles after the cycle in
  // which ing_pause was seen high, as late as the interface allows.
  bit           enable = 0;
  int           beat_limit [NUM_PORTS];
  int           pause_lag = PAUSE_REACTION_CYCLES;
  bit           random_order = 0;
  bit           stay_on_port = 0;
  int           idle_permille = 0;
  int           urgent_cycles = 40;

  // Stalled-stream run. A port with ignore_pause set keeps sending while its
  // ing_pause is high. The late frames, one for each entry of late_ports,
  // are held until the stalled port has had stalled_end beats taken and are
  // then offered in list order from the very next cycle, so that they land
  // right behind the beat that stalls the stream.
  localparam int MAX_LATE = 3;

  bit           ignore_pause [NUM_PORTS];
  int           stalled_port = -1;
  int           stalled_end = 0;
  int           late_ports [MAX_LATE];
  int           late_count = 0;
  int           late_next = 0;

  // Progress
  int           cursor [NUM_PORTS];
  int           frame_cursor [NUM_PORTS];
  longint       last_take [NUM_PORTS];
  int           beats_taken = 0;
  int           frames_taken = 0;
  int           longest_gap = 0;
  logic [47:0]  pause_seen [0:PAUSE_REACTION_CYCLES];
  longint       start_time [NUM_PORTS][FRAME_START_LIMIT];
  int           start_oldest [NUM_PORTS];
  int           starts_held = 0;
  int           late_beats = 0;
  int           offer_port = 0;
  int           offer_beat = 0;
  int           round_robin = 0;

  initial begin
    ing_valid = 0;
    ing_data = '0;
    ing_port = '0;
    ing_assoc = '0;
    ing_last = 0;
    ing_bytes = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      beat_limit[p] = 0;
      ignore_pause[p] = 0;
      cursor[p] = 0;
      frame_cursor[p] = 0;
      last_take[p] = 0;
      port_first[p] = 0;
      port_count[p] = 0;
      frame_first[p] = 0;
      frame_total[p] = 0;
      start_oldest[p] = 0;
      for (int k = 0; k < FRAME_START_LIMIT; k++) begin
        start_time[p][k] = -longint'(FRAME_START_WINDOW);
      end
    end
    for (int i = 0; i <= PAUSE_REACTION_CYCLES; i++) begin
      pause_seen[i] = '0;
    end
  end

  // Vector loading
  task automatic load();
    int count;
    int port;
    int number;
    int slot;
    int frames_seen;
    int fill [NUM_PORTS];
    bit open [NUM_PORTS];

    for (int i = 0; i < MAX_WORDS; i++) begin
      words[i] = {KIND_END, 156'd0};
      accept_time[i] = -1;
    end
    if (!case_file_exists("ingress.hex")) begin
      fail($sformatf("%s is missing", case_path("ingress.hex")));
      return;
    end
    $readmemh(case_path("ingress.hex"), words);

    count = 0;
    while (count < MAX_WORDS && words[count][159:156] == KIND_BEAT) begin
      port = int'(words[count][155:150]);
      if (port >= NUM_PORTS) begin
        fail($sformatf("ingress.hex word %0d: port %0d", count, port));
        return;
      end
      port_count[port]++;
      count++;
    end
    if (count >= MAX_WORDS || words[count][159:156] != KIND_END) begin
      fail($sformatf("ingress.hex word %0d: neither a beat nor the end of the list", count));
    end
    total_beats = count;

    // Beats of each port in file order, then its frames
    slot = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      port_first[p] = slot;
      slot += port_count[p];
      fill[p] = 0;
      open[p] = 0;
    end
    for (int i = 0; i < count; i++) begin
      port = int'(words[i][155:150]);
      order[port_first[port] + fill[port]] = i;
      fill[port]++;
    end

    frames_seen = 0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      frame_first[p] = frames_seen;
      for (int b = 0; b < port_count[p]; b++) begin
        logic [159:0] word;
        word = words[order[port_first[p] + b]];
        number = int'(word[139:128]);
        if (!open[p]) begin
          if (number != frame_total[p]) begin
            fail($sformatf("ingress.hex: port %0d frame %0d follows %0d frames", p, number, frame_total[p]));
          end
          frame_table[frames_seen].number = number;
          frame_table[frames_seen].first = b;
          frame_table[frames_seen].beats = 0;
          frame_table[frames_seen].assoc = int'(word[149:145]);
          frames_seen++;
          frame_total[p]++;
          open[p] = 1;
        end else if (number != frame_table[frames_seen - 1].number
                     || int'(word[149:145]) != frame_table[frames_seen - 1].assoc) begin
          fail($sformatf("ingress.hex: tags change inside port %0d frame %0d", p, number));
        end
        frame_table[frames_seen - 1].beats++;
        if (word[144]) begin
          open[p] = 0;
        end
      end
      if (open[p]) begin
        fail($sformatf("ingress.hex: port %0d ends inside a frame", p));
      end
      beat_limit[p] = port_count[p];
    end
    total_frames = frames_seen;
  endtask

  // Queries
  function automatic int port_beats(int port);
    return port_count[port];
  endfunction

  function automatic int frame_count(int port);
    return frame_total[port];
  endfunction

  function automatic int frame_number(int port, int index);
    return frame_table[frame_first[port] + index].number;
  endfunction

  function automatic int frame_index(int port, int number);
    for (int f = 0; f < frame_total[port]; f++) begin
      if (frame_table[frame_first[port] + f].number == number) begin
        return f;
      end
    end
    return -1;
  endfunction

  function automatic int frame_assoc(int port, int number);
    int f;
    f = frame_index(port, number);
    return (f < 0) ? -1 : frame_table[frame_first[port] + f].assoc;
  endfunction

  // Beat index in the port of a gate (frame number, beat); past the end
  // when the port has no such frame
  function automatic int position(int port, int number, int beat);
    int f;
    f = frame_index(port, number);
    if (f < 0) begin
      if (frame_total[port] > 0 && number < frame_table[frame_first[port]].number) begin
        return 0;
      end
      return port_count[port];
    end
    return frame_table[frame_first[port] + f].first + beat;
  endfunction

  function automatic int frame_end(int port, int number);
    int f;
    f = frame_index(port, number);
    if (f < 0) begin
      return 0;
    end
    return frame_table[frame_first[port] + f].first + frame_table[frame_first[port] + f].beats;
  endfunction

  // Cycle in which a frame's input beat was taken, or -1
  function automatic longint beat_taken_at(int port, int number, int beat);
    int f;
    f = frame_index(port, number);
    if (f < 0) begin
      return -1;
    end
    if (beat >= frame_table[frame_first[port] + f].beats) begin
      beat = frame_table[frame_first[port] + f].beats - 1;
    end
    return accept_time[port_first[port] + frame_table[frame_first[port] + f].first + beat];
  endfunction

  function automatic int taken_since(int port, longint since);
    int count;
    count = 0;
    for (int b = cursor[port] - 1; b >= 0 && accept_time[port_first[port] + b] >= since; b--) begin
      count++;
    end
    return count;
  endfunction

  function automatic bit all_sent();
    for (int p = 0; p < NUM_PORTS; p++) begin
      if (cursor[p] < port_count[p]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit in_frame(int port);
    return frame_cursor[port] < frame_total[port]
           && cursor[port] > frame_table[frame_first[port] + frame_cursor[port]].first;
  endfunction

  // Drops the unsent rest of a port's frames before frame index limit, as
  // when a core reset has emptied the block's queues
  function automatic void skip_to(int port, int index);
    while (frame_cursor[port] < index && frame_cursor[port] < frame_total[port]) begin
      cursor[port] = frame_end(port, frame_number(port, frame_cursor[port]));
      frame_cursor[port]++;
    end
  endfunction

  function automatic bit starts_frame(int port);
    return frame_cursor[port] < frame_total[port]
           && cursor[port] == frame_table[frame_first[port] + frame_cursor[port]].first;
  endfunction

  // A frame may start in cycle now + 1 only if the oldest of the port's last
  // FRAME_START_LIMIT starts lies outside the window that would end there.
  function automatic bit start_allowed(int port, longint now);
    return now + 1 - start_time[port][start_oldest[port]] >= longint'(FRAME_START_WINDOW);
  endfunction

  function automatic bit eligible(int port, longint now);
    if (!enable || cursor[port] >= port_count[port] || cursor[port] >= beat_limit[port]) begin
      return 0;
    end
    if (pause_seen[pause_lag][port] && !ignore_pause[port]) begin
      return 0;
    end
    if (waits_late(port)) begin
      return 0;
    end
    return !starts_frame(port) || start_allowed(port, now);
  endfunction

  // A port with late frames still to come waits for the stalled beat and
  // then for its turn
  function automatic bit waits_late(int port);
    for (int i = late_next; i < late_count; i++) begin
      if (late_ports[i] == port) begin
        return cursor[stalled_port] < stalled_end || port != late_ports[late_next];
      end
    end
    return 0;
  endfunction

  function automatic bit urgent(int port, longint now);
    return eligible(port, now) && in_frame(port) && (now - last_take[port] >= longint'(urgent_cycles));
  endfunction

  // Offer and take
  always @(posedge core_clk) begin
    int chosen;
    int start;
    int count;
    int pick;
    int port;
    logic [159:0] word;

    // The beat offered last cycle is taken, unless a reset has since skipped it
    if (ing_valid && ing_ready && cursor[offer_port] == offer_beat) begin
      port = offer_port;
      if (in_frame(port) && int'(cycle - last_take[port]) > longest_gap) begin
        longest_gap = int'(cycle - last_take[port]);
      end
      if (pause_seen[PAUSE_REACTION_CYCLES - 1][port] && !ignore_pause[port]) begin
        late_beats++;
      end
      if (starts_frame(port)) begin
        start_time[port][start_oldest[port]] = cycle;
        start_oldest[port] = (start_oldest[port] + 1) % FRAME_START_LIMIT;
      end
      accept_time[port_first[port] + cursor[port]] = cycle;
      last_take[port] = cycle;
      cursor[port]++;
      beats_taken++;
      if (cursor[port] == frame_end(port, frame_number(port, frame_cursor[port]))) begin
        frame_cursor[port]++;
        frames_taken++;
        if (late_next < late_count && port == late_ports[late_next]) begin
          late_next++;
        end
      end
    end

    for (int i = PAUSE_REACTION_CYCLES; i > 0; i--) begin
      pause_seen[i] = pause_seen[i - 1];
    end
    pause_seen[0] = ing_pause;

    for (int p = 0; p < NUM_PORTS; p++) begin
      if (enable && cursor[p] < beat_limit[p] && cursor[p] < port_count[p]
          && starts_frame(p) && !start_allowed(p, cycle)) begin
        starts_held++;
      end
    end

    // Next offer
    chosen = -1;
    if (late_next < late_count && eligible(late_ports[late_next], cycle)) begin
      chosen = late_ports[late_next];
    end
    for (int i = 0; i < NUM_PORTS && chosen < 0; i++) begin
      port = (round_robin + 1 + i) % NUM_PORTS;
      if (urgent(port, cycle)) begin
        chosen = port;
      end
    end
    if (chosen < 0 && !(idle_permille > 0 && $urandom_range(999) < idle_permille)) begin
      if (stay_on_port && eligible(round_robin, cycle)) begin
        chosen = round_robin;
      end else if (random_order) begin
        count = 0;
        for (int p = 0; p < NUM_PORTS; p++) begin
          if (eligible(p, cycle)) begin
            count++;
          end
        end
        if (count > 0) begin
          pick = $urandom_range(count - 1);
          for (int p = 0; p < NUM_PORTS && chosen < 0; p++) begin
            if (eligible(p, cycle)) begin
              if (pick == 0) begin
                chosen = p;
              end
              pick--;
            end
          end
        end
      end else begin
        start = round_robin + 1;
        for (int i = 0; i < NUM_PORTS && chosen < 0; i++) begin
          port = (start + i) % NUM_PORTS;
          if (eligible(port, cycle)) begin
            chosen = port;
          end
        end
      end
    end

    if (chosen >= 0) begin
      word = words[order[port_first[chosen] + cursor[chosen]]];
      round_robin <= chosen;
      offer_port <= chosen;
      offer_beat <= cursor[chosen];
      ing_valid <= 1;
      ing_data <= word[127:0];
      ing_port <= word[155:150];
      ing_assoc <= word[149:145];
      ing_last <= word[144];
      ing_bytes <= word[143:140];
    end else begin
      ing_valid <= 0;
      ing_data <= {$urandom, $urandom, $urandom, $urandom};
      ing_port <= 6'($urandom);
      ing_assoc <= 5'($urandom);
      ing_last <= 1'($urandom);
      ing_bytes <= 4'($urandom);
    end
  end

endmodule
