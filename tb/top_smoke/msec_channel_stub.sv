// Behavioural channel that loops ingress beats back to egress for the top smoke bench
module msec_channel (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  input  logic         in_valid,
  input  logic [127:0] in_data,
  input  logic [2:0]   in_port,
  input  logic [4:0]   in_assoc,
  input  logic         in_last,
  input  logic [3:0]   in_bytes,
  input  logic         in_start,
  input  logic [4:0]   in_start_assoc,
  output logic [5:0]   in_ready,
  output logic [5:0]   in_pause,

  output logic         out_req,
  input  logic         out_grant,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [2:0]   out_port,
  output logic         out_last,
  output logic [3:0]   out_bytes,

  input  logic [5:0]   crd_avail,
  output logic [5:0]   crd_take,

  output logic         rk_request,
  input  logic         rk_valid,
  input  logic         rk_bank,
  input  logic [2:0]   rk_index,
  input  logic [127:0] rk_data,
  input  logic         rk_last,
  input  logic         rk_aes256,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata
);

  import top_smoke_pkg::*;

  // Credits are taken as early as the channel rules allow (take_wait cycles
  // after the previous take of the port), and every pin rule of the top that
  // is visible here is checked.
  localparam int QUEUE_BEATS = 85;
  localparam int OUT_BEATS = 32;

  typedef struct packed {
    logic [127:0] data;
    logic [2:0]   port;
    logic         last;
    logic [3:0]   bytes;
  } beat_t;

  int channel_index;
  string instance_name;

  initial begin
    instance_name = $sformatf("%m");
    channel_index = instance_name[instance_name.len() - 1] - "0";
  end

  assign scan_out = scan_in;

  int unsigned cycle = 0;

  // Ingress queues
  beat_t       rx_beat;
  beat_t       tx_beat;
  beat_t       moved_beat;
  // Per-port queues are ring buffers, because the simulator mishandles
  // arrays of queues with wide elements.
  beat_t       rx_ring [6][128];
  int unsigned rx_head [6];
  int unsigned rx_count [6];
  int unsigned after_fall [6];
  bit          blocked [6];

  // Output queue and credits
  beat_t       tx_queue [$];
  int unsigned last_take [6];
  bit          took [6];
  int unsigned take_start = 0;
  int unsigned take_port;
  bit          taken;
  int          free_beats;
  logic        grant_q;

  // Register and key install state
  logic [31:0] scratch_q;
  logic [31:0] slow_q;
  int          respond_at;
  logic [31:0] respond_data;
  bit          install_active;
  bit          expanding;
  int unsigned rk_count;
  int unsigned rk_count_last;
  logic [127:0] rk_mem [2][8];
  logic         rk_aes256_seen;

  // Every first beat comes at least a cycle after its own start
  logic [5:0] frame_open;
  logic [4:0] start_assocs [$];

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      frame_open <= '0;
      start_assocs.delete();
    end else begin
      if (in_valid && (in_port < 3'd6)) begin
        frame_open[in_port] <= !in_last;
        if (!frame_open[in_port]) begin
          if (start_assocs.size() == 0) begin
            fail($sformatf("channel %0d port %0d: first beat without an earlier start", channel_index, in_port));
          end else if (start_assocs.pop_front() != in_assoc) begin
            fail($sformatf("channel %0d port %0d: start and first beat differ in association", channel_index, in_port));
          end
        end
      end
      if (in_start) begin
        start_assocs.push_back(in_start_assoc);
      end
    end
  end

  // Latency from a take to the fall of crd_avail at the pin
  logic [5:0]  avail_prev;
  int unsigned take_pin_cycle [6];

  always @(posedge core_clk) begin
    cycle++;
    for (int p = 0; p < 6; p++) begin
      if (crd_take[p]) begin
        take_pin_cycle[p] = cycle - 1;
      end
      if (core_rst_n && avail_prev[p] && !crd_avail[p] && take_pin_cycle[p] != 0) begin
        if (cycle - 1 - take_pin_cycle[p] > max_avail_latency) begin
          max_avail_latency = cycle - 1 - take_pin_cycle[p];
        end
      end
    end
    avail_prev = crd_avail;

    if (!core_rst_n) begin
      for (int p = 0; p < 6; p++) begin
        rx_head[p] = 0;
        rx_count[p] = 0;
        after_fall[p] = 0;
        blocked[p] = 0;
        last_take[p] = 0;
        took[p] = 0;
      end
      tx_queue.delete();
      grant_q <= 1'b0;
      in_ready <= '0;
      in_pause <= '0;
      out_req <= 1'b0;
      out_valid <= 1'b0;
      crd_take <= '0;
      rk_request <= 1'b0;
      cfg_done <= 1'b0;
      scratch_q <= 32'hFFFFFFFF;
      slow_q <= 32'd0;
      respond_at = -1;
      install_active = 0;
      expanding = 0;
      rk_count = 0;
    end else begin
      // Ingress beat at the pin in the cycle that just ended
      for (int p = 0; p < 6; p++) begin
        if (in_ready[p]) begin
          after_fall[p] = 0;
        end
      end
      if (in_valid) begin
        if (in_port >= 3'd6) begin
          fail($sformatf("channel %0d: in_port %0d", channel_index, in_port));
        end else begin
          rx_beat.data = in_data;
          rx_beat.port = in_port;
          rx_beat.last = in_last;
          rx_beat.bytes = in_bytes;
          if (!in_ready[in_port]) begin
            after_fall[in_port]++;
            if (after_fall[in_port] > max_after_fall) begin
              max_after_fall = after_fall[in_port];
            end
            if (after_fall[in_port] > 4) begin
              fail($sformatf("channel %0d port %0d: %0d beats after in_ready fell", channel_index, in_port, after_fall[in_port]));
            end
          end
          rx_ring[in_port][(rx_head[in_port] + rx_count[in_port]) % 128] = rx_beat;
          rx_count[in_port]++;
          if (rx_count[in_port] > QUEUE_BEATS) begin
            fail($sformatf("channel %0d port %0d: queue overflow", channel_index, in_port));
          end
        end
      end

      // Beat granted two cycles ago leaves now
      if (grant_q && tx_queue.size() > 0) begin
        tx_beat = tx_queue.pop_front();
        out_valid <= 1'b1;
        out_data <= tx_beat.data;
        out_port <= tx_beat.port;
        out_last <= tx_beat.last;
        out_bytes <= tx_beat.bytes;
      end else begin
        out_valid <= 1'b0;
      end
      grant_q <= out_grant;

      // One take a cycle, round robin over the ports. The crd_avail seen here
      // is the pin value of the cycle that just ended.
      for (int p = 0; p < 6; p++) begin
        took[p] = 0;
      end
      taken = 0;
      for (int step = 0; step < 6; step++) begin
        take_port = (take_start + step) % 6;
        if (!taken && rx_count[take_port] > 0 && crd_avail[take_port] && (last_take[take_port] == 0 || cycle >= last_take[take_port] + take_wait) && tx_queue.size() < OUT_BEATS) begin
          moved_beat = rx_ring[take_port][rx_head[take_port]];
          rx_head[take_port] = (rx_head[take_port] + 1) % 128;
          rx_count[take_port]--;
          tx_queue.push_back(moved_beat);
          took[take_port] = 1;
          last_take[take_port] = cycle;
          take_start = take_port + 1;
          taken = 1;
        end
      end
      for (int p = 0; p < 6; p++) begin
        crd_take[p] <= took[p];
      end
      out_req <= (tx_queue.size() > 0) && !hold_egress[channel_index];

      // Queue status, with random blocking of ports to exercise the stall
      for (int p = 0; p < 6; p++) begin
        if (stall_percent == 0) begin
          blocked[p] = 0;
        end else if (($urandom % 100) < stall_percent) begin
          blocked[p] = !blocked[p];
        end
        free_beats = QUEUE_BEATS - rx_count[p];
        in_ready[p] <= (free_beats >= 16) && !blocked[p];
        in_pause[p] <= (free_beats < 24);
      end

      // Round-key writes
      if (rk_valid) begin
        if (!rk_request || !expanding) begin
          fail($sformatf("channel %0d: rk_valid without a request", channel_index));
        end else begin
          if (rk_count == 0) begin
            rk_aes256_seen = rk_aes256;
          end else if (rk_aes256 != rk_aes256_seen) begin
            fail($sformatf("channel %0d: rk_aes256 changed in an install", channel_index));
          end
          rk_mem[rk_bank][rk_index] = rk_data;
          rk_count++;
          if (rk_last) begin
            rk_request <= 1'b0;
            expanding = 0;
            rk_count_last = rk_count;
            respond_at = cycle + hash_delay;
            respond_data = 32'd0;
          end
        end
      end

      // Register accesses
      cfg_done <= 1'b0;
      if (cfg_valid) begin
        if (respond_at >= 0 || install_active) begin
          fail($sformatf("channel %0d: cfg_valid before cfg_done", channel_index));
        end
        respond_at = cycle + 2;
        respond_data = 32'd0;
        case (cfg_addr)
          12'h000: begin
            if (cfg_write) begin
              scratch_q <= cfg_wdata;
            end else begin
              respond_data = scratch_q;
            end
          end
          12'h004: begin
            respond_at = cycle + 50;
            if (cfg_write) begin
              slow_q <= cfg_wdata;
            end else begin
              respond_data = slow_q;
            end
          end
          12'h010: begin
            if (!cfg_write) begin
              respond_data = 32'd0;
            end else if (cfg_wdata[4:0] == 5'd31) begin
              respond_data = 32'd1;
            end else begin
              install_active = 1;
              expanding = 1;
              rk_count = 0;
              rk_request <= 1'b1;
              respond_at = -1;
            end
          end
          12'h020: begin
            respond_data = {8'(channel_index), 24'(rk_count_last)};
          end
          default: begin
            respond_data = cfg_write ? 32'd2 : {16'hC0DE, 4'(channel_index), cfg_addr};
          end
        endcase
      end
      if (respond_at >= 0 && cycle >= respond_at) begin
        cfg_done <= 1'b1;
        cfg_rdata <= respond_data;
        respond_at = -1;
        install_active = 0;
      end
    end
  end

endmodule
