// Ingress distributor. Beats are registered at the west edge, pass a
// four-entry skid FIFO and leave on one bus along the spine with a valid per
// channel. The head beat goes out only while our registered copy of its
// channel's in_ready for that port is high; otherwise the whole stream waits,
// and ing_ready falls once the FIFO could no longer hold the beats that may
// still arrive. The FIFO stands with the bus registers at the spine's centre
// and the edge registers feed it over a plain wire, so the beat's port is
// decoded after the entries. A frame's first beat also sends its association
// straight to its channel as the beat enters the FIFO, so that the channel
// judges VALID and counts the frame in flight however long the beat waits.
module msec_ingress_dist (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // west edge
  input  logic                  ing_valid,
  output logic                  ing_ready,
  input  logic [127:0]          ing_data,
  input  logic [5:0]            ing_port,
  input  logic [4:0]            ing_assoc,
  input  logic                  ing_last,
  input  logic [3:0]            ing_bytes,
  output logic [47:0]           ing_pause,

  // channel bus
  output logic [7:0]            in_valid,
  output logic [127:0]          in_data,
  output logic [2:0]            in_port,
  output logic [4:0]            in_assoc,
  output logic                  in_last,
  output logic [3:0]            in_bytes,
  output logic [7:0]            in_start,
  output logic [4:0]            in_start_assoc,
  input  logic [7:0][5:0]       in_ready,
  input  logic [7:0][5:0]       in_pause
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic [127:0] data;
    logic [5:0]   port;
    logic [4:0]   assoc;
    logic         last;
    logic [3:0]   bytes;
  } beat_t;

  localparam int BEAT_BITS = $bits(beat_t);

  // West-edge registers
  logic         edge_valid_q;
  logic [127:0] edge_data_q;
  logic [5:0]   edge_port_q;
  logic [4:0]   edge_assoc_q;
  logic         edge_last_q;
  logic [3:0]   edge_bytes_q;

  always_ff @(posedge clk) begin
    edge_valid_q <= ing_valid;
    edge_data_q <= ing_data;
    edge_port_q <= ing_port;
    edge_assoc_q <= ing_assoc;
    edge_last_q <= ing_last;
    edge_bytes_q <= ing_bytes;
  end

  // Accepted beat
  logic  ready_q;
  logic  ready_seen_q;
  logic  push;
  beat_t edge_beat;

  assign push = edge_valid_q && ready_seen_q;

  assign edge_beat.data = edge_data_q;
  assign edge_beat.port = edge_port_q;
  assign edge_beat.assoc = edge_assoc_q;
  assign edge_beat.last = edge_last_q;
  assign edge_beat.bytes = edge_bytes_q;

  // Skid FIFO, with one-hot pointers. Each entry splits its port into channel
  // and local port and looks up its own ready copy, so that the read select
  // meets the dispatch decision only in its last AND-OR. A port above 47
  // selects no channel and reads as ready, so such a beat is dropped rather
  // than left to block the stream.
  logic [DEPTH-1:0]                write_select_q;
  logic [DEPTH-1:0]                read_select_q;
  logic [2:0]                      count_q;
  logic [7:0][5:0]                 ready_copy_q;
  logic [63:0]                     ready_lookup;
  logic [DEPTH-1:0][BEAT_BITS-1:0] entry_selected;
  logic [DEPTH-1:0][7:0]           channel_select;
  logic [DEPTH-1:0][2:0]           local_port;
  logic [DEPTH-1:0]                entry_ready;

  assign ready_lookup = {16'hFFFF, ready_copy_q};

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic       entry_clk;
    beat_t      entry_q;
    logic [2:0] channel;

    msec_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (push && write_select_q[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_q <= edge_beat;
    end

    assign channel = 3'(entry_q.port / 6'd6);
    assign local_port[i] = 3'(entry_q.port % 6'd6);
    assign channel_select[i] = (entry_q.port < 6'd48) ? (8'd1 << channel) : 8'd0;
    assign entry_ready[i] = ready_lookup[entry_q.port];
    assign entry_selected[i] = entry_q & {BEAT_BITS{read_select_q[i]}};
  end

  // Head dispatch
  beat_t      head;
  logic [7:0] head_channel_select;
  logic [2:0] head_local_port;
  logic       pop;

  always_comb begin
    head = '0;
    head_channel_select = '0;
    head_local_port = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head |= entry_selected[i];
      head_channel_select |= channel_select[i] & {8{read_select_q[i]}};
      head_local_port |= local_port[i] & {3{read_select_q[i]}};
    end
  end

  assign pop = (count_q != 3'd0) && ((read_select_q & entry_ready) != '0);

  // FIFO control and ing_ready. ing_ready stays high only while the FIFO has
  // room for the beat now in the edge register, the one offered this cycle and
  // the one offered next cycle. The pop is left out of that sum to keep the
  // dispatch decision off the ing_ready path, and a steady stream still flows
  // at one beat a cycle with one beat waiting.
  logic [2:0] count_next;
  logic [2:0] committed;

  assign count_next = count_q + 3'(push) - 3'(pop);
  assign committed = count_q + 3'(push) + 3'(ready_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_q <= DEPTH'(1);
      read_select_q <= DEPTH'(1);
      count_q <= 3'd0;
      ready_q <= 1'b0;
      ready_seen_q <= 1'b0;
    end else begin
      if (push) begin
        write_select_q <= {write_select_q[DEPTH-2:0], write_select_q[DEPTH-1]};
      end
      if (pop) begin
        read_select_q <= {read_select_q[DEPTH-2:0], read_select_q[DEPTH-1]};
      end
      count_q <= count_next;
      ready_q <= (committed <= 3'(DEPTH - 1));
      ready_seen_q <= ready_q;
    end
  end

  assign ing_ready = ready_q;

  // Frame starts. A port above 47 starts nothing, as its beats are dropped.
  logic [47:0] frame_open_q;
  logic        edge_first;
  logic [2:0]  edge_channel;
  logic [7:0]  start_q;
  logic [4:0]  start_assoc_q;

  assign edge_first = (edge_port_q < 6'd48) && !frame_open_q[edge_port_q];
  assign edge_channel = 3'(edge_port_q / 6'd6);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_open_q <= '0;
      start_q <= 8'd0;
    end else begin
      if (push && (edge_port_q < 6'd48)) begin
        frame_open_q[edge_port_q] <= !edge_last_q;
      end
      start_q <= (push && edge_first) ? (8'd1 << edge_channel) : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    start_assoc_q <= edge_assoc_q;
  end

  assign in_start = start_q;
  assign in_start_assoc = start_assoc_q;

  // Spine bus. Data follows the head every cycle, and only the valid is
  // qualified, so the fanout enable stays off the bus.
  logic [7:0]   bus_valid_q;
  logic [127:0] bus_data_q;
  logic [2:0]   bus_port_q;
  logic [4:0]   bus_assoc_q;
  logic         bus_last_q;
  logic [3:0]   bus_bytes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bus_valid_q <= 8'd0;
    end else begin
      bus_valid_q <= pop ? head_channel_select : 8'd0;
    end
  end

  always_ff @(posedge clk) begin
    bus_data_q <= head.data;
    bus_port_q <= head_local_port;
    bus_assoc_q <= head.assoc;
    bus_last_q <= head.last;
    bus_bytes_q <= head.bytes;
  end

  assign in_valid = bus_valid_q;
  assign in_data = bus_data_q;
  assign in_port = bus_port_q;
  assign in_assoc = bus_assoc_q;
  assign in_last = bus_last_q;
  assign in_bytes = bus_bytes_q;

  // Channel status copies, and pause again at the west edge
  logic [7:0][5:0] pause_copy_q;
  logic [47:0]     pause_edge_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_copy_q <= '0;
      pause_copy_q <= '0;
      pause_edge_q <= '0;
    end else begin
      ready_copy_q <= in_ready;
      pause_copy_q <= in_pause;
      pause_edge_q <= pause_copy_q;
    end
  end

  assign ing_pause = pause_edge_q;

endmodule
