// Per-port ingress queues for the channel. Beats of port p live in beat
// addresses 85p to 85p+84 of two interleaved banks (bank = address bit 0), and
// each port keeps a queue of up to eight frame descriptors in flops. Writes
// pass through a two-entry buffer so that a job read always gets its bank,
// except when the buffer is full and the read would take its head's bank.
// The read request comes from flops and does not wait for the format stage's
// accept, so every bank input is a few gates from a register. A frame is
// judged on VALID when the top takes its first beat, which sends a start ahead
// of the beat. The decision waits in a FIFO until the beat arrives, since the
// beat may wait at the top behind another port's full queue.
module msec_frame_buffer (
  // clock, synchronous active-low reset, scan
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // ingress beat from the pin registers
  input  logic              in_valid,
  input  logic [127:0]      in_data,
  input  logic [2:0]        in_port,
  input  logic [4:0]        in_assoc,
  input  logic              in_last,
  input  logic [3:0]        in_bytes,
  input  logic              start_valid,
  input  logic [4:0]        start_assoc,
  input  logic [31:0]       assoc_valid,
  output logic [5:0]        in_ready,
  output logic [5:0]        in_pause,

  // frame events at the start
  output logic              frame_start,
  output logic [4:0]        frame_start_assoc,
  output logic              frame_dropped,

  // beats written into the banks
  output logic              landed,
  output logic [2:0]        landed_port,

  // descriptor queue heads
  output logic [5:0]        desc_valid,
  output logic [5:0]        desc_complete,
  output logic [5:0][4:0]   desc_assoc,
  output logic [5:0][10:0]  desc_length,
  input  logic [5:0]        desc_pop,

  // job reads, data valid the cycle after a request that is not refused
  input  logic              read_request,
  input  logic [8:0]        read_addr,
  output logic [1:0]        read_refused,
  output logic [127:0]      read_data,

  // beats given back, by reads and by discards
  input  logic [5:0]        free_read,
  input  logic [5:0]        free_skip
);

  localparam int PORTS = 6;
  localparam int QUEUE_BEATS = 85;
  localparam int DESC_DEPTH = 8;
  localparam int START_DEPTH = 8;

  // Start decisions. Up to six first beats can be between the top's FIFO and
  // the banks, and an entry is cleared as it is used, so that a first beat
  // without a decision is dropped.
  logic                   start_keep;
  logic [START_DEPTH-1:0] decision_q;
  logic [START_DEPTH-1:0] decision_write_q;
  logic [START_DEPTH-1:0] decision_read_q;
  logic                   decision;

  assign start_keep = assoc_valid[start_assoc];
  assign decision = |(decision_q & decision_read_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_dropped <= 1'b0;
    end else begin
      frame_start <= start_valid && start_keep;
      frame_dropped <= start_valid && !start_keep;
    end
  end

  always_ff @(posedge clk) begin
    frame_start_assoc <= start_assoc;
  end

  // Ingress frame tracking
  logic [PORTS-1:0]      in_frame_q;
  logic [PORTS-1:0]      dropping_q;
  logic [PORTS-1:0][6:0] beat_count_q;
  logic [PORTS-1:0][6:0] write_ptr_q;
  logic [PORTS-1:0][6:0] occupancy_q;

  logic        first_beat;
  logic        keep;
  logic [6:0]  beats_before;
  logic [6:0]  beat_number;
  logic [10:0] frame_length;

  assign first_beat = !in_frame_q[in_port];
  assign keep = in_valid && (first_beat ? decision : !dropping_q[in_port]);
  assign beats_before = first_beat ? 7'd0 : beat_count_q[in_port];
  assign beat_number = beats_before + 7'd1;

  // Sixteen bytes before each earlier beat, then this beat's bytes (0 is 16)
  assign frame_length = {beats_before + 7'(in_bytes == 4'd0), in_bytes};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decision_q <= '0;
      decision_write_q <= START_DEPTH'(1);
      decision_read_q <= START_DEPTH'(1);
    end else begin
      if (in_valid && first_beat) begin
        decision_read_q <= {decision_read_q[START_DEPTH-2:0], decision_read_q[START_DEPTH-1]};
      end
      if (start_valid) begin
        decision_write_q <= {decision_write_q[START_DEPTH-2:0], decision_write_q[START_DEPTH-1]};
      end
      for (int k = 0; k < START_DEPTH; k++) begin
        if (start_valid && decision_write_q[k]) begin
          decision_q[k] <= start_keep;
        end else if (in_valid && first_beat && decision_read_q[k]) begin
          decision_q[k] <= 1'b0;
        end
      end
    end
  end

  // The descriptor's association follows a cycle after its first beat
  logic       allocated_q;
  logic [2:0] start_port_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_q <= 1'b0;
    end else begin
      allocated_q <= keep && first_beat;
    end
  end

  always_ff @(posedge clk) begin
    start_port_q <= in_port;
  end

  // A copy of the association for the descriptors, so that the in-flight
  // counts and the descriptor writes load different flops
  logic [4:0] start_assoc_q;

  always_ff @(posedge clk) begin
    if (in_valid) begin
      start_assoc_q <= in_assoc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_frame_q <= '0;
      dropping_q <= '0;
    end else if (in_valid) begin
      in_frame_q[in_port] <= !in_last;
      dropping_q[in_port] <= !keep && !in_last;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      beat_count_q[in_port] <= beat_number;
    end
  end

  // Descriptor queues. The head pointer is one-hot, so that the head's fields
  // are a short AND-OR away from their flops.
  logic [PORTS-1:0][DESC_DEPTH-1:0] desc_head_q;
  logic [PORTS-1:0][2:0] desc_tail_q;
  logic [PORTS-1:0][3:0] desc_count_q;

  logic [PORTS-1:0] allocate;
  logic [PORTS-1:0] finish;
  logic [PORTS-1:0] desc_write;

  for (genvar p = 0; p < PORTS; p++) begin : g_desc
    logic [DESC_DEPTH-1:0][4:0]  assoc_q;
    logic [DESC_DEPTH-1:0][10:0] length_q;
    logic [DESC_DEPTH-1:0]       complete_q;
    logic [2:0]                  current;

    assign allocate[p] = keep && first_beat && (in_port == 3'(p));
    assign finish[p] = keep && in_last && (in_port == 3'(p));
    assign desc_write[p] = allocate[p] || finish[p];
    assign current = allocate[p] ? desc_tail_q[p] : desc_tail_q[p] - 3'd1;

    // Descriptor fields only change at a frame's first and last beat, and
    // each entry has its own gated clocks, so that a write needs no hold mux.
    // The association is written a cycle after the first beat, from a
    // registered copy, to keep the pin register's fanout low. The scheduler
    // looks at a descriptor only after its first beat has landed.
    for (genvar k = 0; k < DESC_DEPTH; k++) begin : g_entry
      logic assoc_clk;
      logic length_clk;

      msec_clock_gate u_assoc_gate (
        .clk         (clk),
        .enable      (allocated_q && (start_port_q == 3'(p)) && (desc_tail_q[p] == 3'(k + 1))),
        .test_enable (scan_en),
        .gated_clk   (assoc_clk)
      );

      msec_clock_gate u_length_gate (
        .clk         (clk),
        .enable      (desc_write[p] && (current == 3'(k))),
        .test_enable (scan_en),
        .gated_clk   (length_clk)
      );

      always_ff @(posedge assoc_clk) begin
        assoc_q[k] <= start_assoc_q;
      end

      always_ff @(posedge length_clk) begin
        length_q[k] <= frame_length;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        complete_q <= '0;
      end else if (desc_write[p]) begin
        complete_q[current] <= in_last;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        desc_head_q[p] <= DESC_DEPTH'(1);
        desc_tail_q[p] <= '0;
        desc_count_q[p] <= '0;
      end else begin
        if (desc_pop[p]) begin
          desc_head_q[p] <= {desc_head_q[p][DESC_DEPTH-2:0], desc_head_q[p][DESC_DEPTH-1]};
        end
        desc_tail_q[p] <= desc_tail_q[p] + 3'(allocate[p]);
        desc_count_q[p] <= desc_count_q[p] + 4'(allocate[p]) - 4'(desc_pop[p]);
      end
    end

    assign desc_valid[p] = (desc_count_q[p] != 4'd0);

    always_comb begin
      desc_complete[p] = |(complete_q & desc_head_q[p]);
      desc_assoc[p] = '0;
      desc_length[p] = '0;
      for (int k = 0; k < DESC_DEPTH; k++) begin
        desc_assoc[p] = desc_assoc[p] | (assoc_q[k] & {5{desc_head_q[p][k]}});
        desc_length[p] = desc_length[p] | (length_q[k] & {11{desc_head_q[p][k]}});
      end
    end
  end

  // Write buffer, two slots used as a ring so that a write moves no data.
  // The head's bank is kept in flops, so that the bank inputs are a few gates
  // from registers. A full buffer always writes, and a read of the head's bank
  // is then refused.
  logic [1:0]       buffer_count_q;
  logic             buffer_head_q;
  logic             buffer_tail_q;
  logic [1:0][7:0]  buffer_row_q;
  logic [1:0]       buffer_bank_q;
  logic [1:0][2:0]  buffer_port_q;
  logic [127:0]     buffer_data [2];
  logic [1:0]       write_due_q;
  logic [1:0]       write_forced_q;

  logic         push;
  logic [8:0]   push_addr;
  logic [1:0]   read_here;
  logic [1:0]   write_here;
  logic         read_grant;
  logic         write_now;

  assign push = keep;
  assign push_addr = 9'(QUEUE_BEATS) * 9'(in_port) + 9'(write_ptr_q[in_port]);

  for (genvar b = 0; b < 2; b++) begin : g_arbitrate
    assign read_here[b] = read_request && (read_addr[0] == 1'(b)) && !write_forced_q[b];
    assign write_here[b] = write_due_q[b] && !read_here[b];
  end

  assign read_grant = |read_here;
  assign read_refused = write_forced_q;
  assign write_now = |write_here;

  // Next head and its bank
  logic [1:0] count_next;
  logic       head_next;
  logic [1:0] bank_next;
  logic       head_bank_next;

  assign count_next = buffer_count_q - 2'(write_now) + 2'(push);
  assign head_next = buffer_head_q ^ write_now;

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot_bank
    assign bank_next[slot] = (push && (buffer_tail_q == 1'(slot))) ? push_addr[0] : buffer_bank_q[slot];
  end

  assign head_bank_next = bank_next[head_next];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count_q <= '0;
      buffer_head_q <= 1'b0;
      buffer_tail_q <= 1'b0;
      write_due_q <= '0;
      write_forced_q <= '0;
    end else begin
      buffer_count_q <= count_next;
      buffer_head_q <= head_next;
      buffer_tail_q <= buffer_tail_q ^ push;
      for (int b = 0; b < 2; b++) begin
        write_due_q[b] <= (count_next != 2'd0) && (head_bank_next == 1'(b));
        write_forced_q[b] <= (count_next == 2'd2) && (head_bank_next == 1'(b));
      end
    end
  end

  for (genvar slot = 0; slot < 2; slot++) begin : g_slot
    logic slot_clk;

    msec_clock_gate u_gate (
      .clk         (clk),
      .enable      (push && (buffer_tail_q == 1'(slot))),
      .test_enable (scan_en),
      .gated_clk   (slot_clk)
    );

    logic [127:0] data_q;

    always_ff @(posedge slot_clk) begin
      buffer_row_q[slot] <= push_addr[8:1];
      buffer_bank_q[slot] <= push_addr[0];
      buffer_port_q[slot] <= in_port;
      data_q <= in_data;
    end

    assign buffer_data[slot] = data_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 1'b0;
    end else begin
      landed <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    landed_port <= buffer_port_q[buffer_head_q];
  end

  // Banks
  logic [7:0]   head_row;
  logic [127:0] head_data;
  logic [127:0] bank_rdata [2];
  logic         read_bank_q;

  assign head_row = buffer_row_q[buffer_head_q];
  assign head_data = buffer_data[buffer_head_q];

  for (genvar b = 0; b < 2; b++) begin : g_bank
    msec_sram_256x128 u_bank (
      .clk    (clk),
      .enable (read_here[b] || write_due_q[b]),
      .write  (write_here[b]),
      .addr   (read_here[b] ? read_addr[8:1] : head_row),
      .wdata  (head_data),
      .rdata  (bank_rdata[b])
    );
  end

  always_ff @(posedge clk) begin
    if (read_grant) begin
      read_bank_q <= read_addr[0];
    end
  end

  assign read_data = read_bank_q ? bank_rdata[1] : bank_rdata[0];

  // Queue occupancy and the ingress flow control
  for (genvar p = 0; p < PORTS; p++) begin : g_space
    logic       kept;
    logic [6:0] occupancy_next;
    logic [3:0] desc_count_next;

    assign kept = keep && (in_port == 3'(p));
    assign occupancy_next = occupancy_q[p] + 7'(kept) - 7'(free_read[p]) - 7'(free_skip[p]);
    assign desc_count_next = desc_count_q[p] + 4'(allocate[p]) - 4'(desc_pop[p]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr_q[p] <= '0;
        occupancy_q[p] <= '0;
        in_ready[p] <= 1'b0;
        in_pause[p] <= 1'b1;
      end else begin
        if (kept) begin
          write_ptr_q[p] <= (write_ptr_q[p] == 7'(QUEUE_BEATS - 1)) ? 7'd0 : write_ptr_q[p] + 7'd1;
        end
        occupancy_q[p] <= occupancy_next;
        // Four beats, so four one-beat frames, can be on their way from the
        // top when in_ready falls. Up to 14 beats and 2 frames of a
        // compliant traffic manager arrive after the pause point, so
        // in_ready stays high for them.
        in_ready[p] <= (occupancy_next <= 7'(QUEUE_BEATS - 16)) && (desc_count_next <= 4'd4);
        in_pause[p] <= (occupancy_next > 7'(QUEUE_BEATS - 36)) || (desc_count_next > 4'd1);
      end
    end
  end

endmodule
