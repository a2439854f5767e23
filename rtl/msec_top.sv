// Maelstrom-MSEC top level: eight channels along the spine, with the ingress
// distributor at the west end, the egress merge and credit counters at the
// east end, and the register port, key expansion and reset tree between. The
// register and round-key buses reach the channels through a register stage at
// each channel pair.
module msec_top (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         scan_en,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out,

  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,
  input  logic [5:0]   ing_port,
  input  logic [4:0]   ing_assoc,
  input  logic         ing_last,
  input  logic [3:0]   ing_bytes,
  output logic [47:0]  ing_pause,

  output logic         egr_valid,
  output logic [127:0] egr_data,
  output logic [5:0]   egr_port,
  output logic         egr_last,
  output logic [3:0]   egr_bytes,
  input  logic [47:0]  crd_return,

  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata
);

  // Resets
  logic [7:0] channel_rst_n;
  logic       egress_rst_n;
  logic       csr_rst_n;
  logic       ingress_rst_n;
  logic       credit_rst_n;
  logic       reg_domain_rst_n;

  msec_reset_sync u_reset_sync (
    .core_clk         (core_clk),
    .reg_clk          (reg_clk),
    .core_rst_n       (core_rst_n),
    .reg_rst_n        (reg_rst_n),
    .channel_rst_n    (channel_rst_n),
    .egress_rst_n     (egress_rst_n),
    .csr_rst_n        (csr_rst_n),
    .ingress_rst_n    (ingress_rst_n),
    .credit_rst_n     (credit_rst_n),
    .reg_domain_rst_n (reg_domain_rst_n)
  );

  // Channel pins
  logic [7:0]        in_valid;
  logic [127:0]      in_data;
  logic [2:0]        in_port;
  logic [4:0]        in_assoc;
  logic              in_last;
  logic [3:0]        in_bytes;
  logic [7:0]        in_start;
  logic [4:0]        in_start_assoc;
  logic [7:0][5:0]   in_ready;
  logic [7:0][5:0]   in_pause;

  logic [7:0]        out_req;
  logic [7:0]        out_grant;
  logic [7:0]        out_valid;
  logic [7:0][127:0] out_data;
  logic [7:0][2:0]   out_port;
  logic [7:0]        out_last;
  logic [7:0][3:0]   out_bytes;

  logic [7:0][5:0]   crd_avail;
  logic [7:0][5:0]   crd_take;

  logic [7:0]        channel_rk_request;
  logic [7:0]        pin_rk_valid;
  logic [3:0]        pair_rk_bank;
  logic [3:0][2:0]   pair_rk_index;
  logic [3:0][127:0] pair_rk_data;
  logic [3:0]        pair_rk_last;
  logic [3:0]        pair_rk_aes256;

  logic [7:0]        pin_cfg_valid;
  logic [3:0]        pair_cfg_write;
  logic [3:0][11:0]  pair_cfg_addr;
  logic [3:0][31:0]  pair_cfg_wdata;
  logic [7:0]        channel_cfg_done;
  logic [7:0][31:0]  channel_cfg_rdata;

  // Ingress
  msec_ingress_dist u_ingress_dist (
    .clk            (core_clk),
    .rst_n          (ingress_rst_n),
    .scan_en        (scan_en),
    .ing_valid      (ing_valid),
    .ing_ready      (ing_ready),
    .ing_data       (ing_data),
    .ing_port       (ing_port),
    .ing_assoc      (ing_assoc),
    .ing_last       (ing_last),
    .ing_bytes      (ing_bytes),
    .ing_pause      (ing_pause),
    .in_valid       (in_valid),
    .in_data        (in_data),
    .in_port        (in_port),
    .in_assoc       (in_assoc),
    .in_last        (in_last),
    .in_bytes       (in_bytes),
    .in_start       (in_start),
    .in_start_assoc (in_start_assoc),
    .in_ready       (in_ready),
    .in_pause       (in_pause)
  );

  // Egress
  msec_egress_merge u_egress_merge (
    .clk       (core_clk),
    .rst_n     (egress_rst_n),
    .out_req   (out_req),
    .out_grant (out_grant),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_port  (out_port),
    .out_last  (out_last),
    .out_bytes (out_bytes),
    .egr_valid (egr_valid),
    .egr_data  (egr_data),
    .egr_port  (egr_port),
    .egr_last  (egr_last),
    .egr_bytes (egr_bytes)
  );

  // Credits
  msec_credit_counters u_credit_counters (
    .clk        (core_clk),
    .rst_n      (credit_rst_n),
    .crd_return (crd_return),
    .crd_take   (crd_take),
    .crd_avail  (crd_avail)
  );

  // Register port
  logic        cross_req;
  logic        cross_write;
  logic [15:2] cross_addr;
  logic [31:0] cross_wdata;
  logic        cross_ack;
  logic        cross_busy;
  logic [31:0] cross_rdata;

  msec_csr_port u_csr_port (
    .clk         (reg_clk),
    .rst_n       (reg_domain_rst_n),
    .csr_req     (csr_req),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata),
    .cross_req   (cross_req),
    .cross_write (cross_write),
    .cross_addr  (cross_addr),
    .cross_wdata (cross_wdata),
    .cross_ack   (cross_ack),
    .cross_busy  (cross_busy),
    .cross_rdata (cross_rdata)
  );

  logic             key_start;
  logic [255:0]     key;
  logic             key_aes256;
  logic             key_busy;
  logic             expand_valid;
  logic             expand_bank;
  logic [2:0]       expand_index;
  logic [127:0]     expand_data;
  logic             expand_last;
  logic [7:0]       cfg_valid;
  logic             cfg_write;
  logic [11:0]      cfg_addr;
  logic [31:0]      cfg_wdata;
  logic [7:0]       returned_cfg_done;
  logic [3:0][31:0] returned_cfg_rdata;
  logic [7:0]       returned_rk_request;
  logic [7:0]       rk_valid;
  logic             rk_bank;
  logic [2:0]       rk_index;
  logic [127:0]     rk_data;
  logic             rk_last;
  logic             rk_aes256;

  msec_csr_regs u_csr_regs (
    .clk          (core_clk),
    .rst_n        (csr_rst_n),
    .scan_en      (scan_en),
    .cross_req    (cross_req),
    .cross_write  (cross_write),
    .cross_addr   (cross_addr),
    .cross_wdata  (cross_wdata),
    .cross_ack    (cross_ack),
    .cross_busy   (cross_busy),
    .cross_rdata  (cross_rdata),
    .key_start    (key_start),
    .key          (key),
    .key_aes256   (key_aes256),
    .key_busy     (key_busy),
    .expand_valid (expand_valid),
    .expand_bank  (expand_bank),
    .expand_index (expand_index),
    .expand_data  (expand_data),
    .expand_last  (expand_last),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_done     (returned_cfg_done),
    .cfg_rdata    (returned_cfg_rdata),
    .rk_request   (returned_rk_request),
    .rk_valid     (rk_valid),
    .rk_bank      (rk_bank),
    .rk_index     (rk_index),
    .rk_data      (rk_data),
    .rk_last      (rk_last),
    .rk_aes256    (rk_aes256)
  );

  // Key expansion
  msec_key_expand u_key_expand (
    .clk      (core_clk),
    .rst_n    (csr_rst_n),
    .start    (key_start),
    .key      (key),
    .aes256   (key_aes256),
    .busy     (key_busy),
    .rk_valid (expand_valid),
    .rk_bank  (expand_bank),
    .rk_index (expand_index),
    .rk_data  (expand_data),
    .rk_last  (expand_last)
  );

  // Channel pair stages
  // Channel p and channel p + 4 face each other across the spine, and one
  // register stage between their register and round-key pins serves both,
  // so no spine wire of these buses spans more than one cycle. Read data is
  // passed only from a channel that answers, which leaves the register port
  // a plain OR of the four pairs instead of a mux on the target.
  for (genvar p = 0; p < 4; p++) begin : g_pair
    logic         rk_clk;
    logic         cfg_clk;
    logic [1:0]   rk_valid_q;
    logic         rk_bank_q;
    logic [2:0]   rk_index_q;
    logic [127:0] rk_data_q;
    logic         rk_last_q;
    logic         rk_aes256_q;
    logic [1:0]   cfg_valid_q;
    logic         cfg_write_q;
    logic [11:0]  cfg_addr_q;
    logic [31:0]  cfg_wdata_q;
    logic [1:0]   cfg_done_q;
    logic [31:0]  cfg_rdata_q;
    logic [1:0]   rk_request_q;

    always_ff @(posedge core_clk) begin
      if (!csr_rst_n) begin
        rk_valid_q <= 2'd0;
        cfg_valid_q <= 2'd0;
        cfg_done_q <= 2'd0;
        rk_request_q <= 2'd0;
      end else begin
        rk_valid_q <= {rk_valid[p + 4], rk_valid[p]};
        cfg_valid_q <= {cfg_valid[p + 4], cfg_valid[p]};
        cfg_done_q <= {channel_cfg_done[p + 4], channel_cfg_done[p]};
        rk_request_q <= {channel_rk_request[p + 4], channel_rk_request[p]};
      end
    end

    // The write buses load only for a write to this pair. Ungated, the four
    // pairs' copies have the same inputs and synthesis merges them into one.
    msec_clock_gate u_rk_gate (
      .clk         (core_clk),
      .enable      (rk_valid[p] || rk_valid[p + 4]),
      .test_enable (scan_en),
      .gated_clk   (rk_clk)
    );

    always_ff @(posedge rk_clk) begin
      rk_bank_q <= rk_bank;
      rk_index_q <= rk_index;
      rk_data_q <= rk_data;
      rk_last_q <= rk_last;
      rk_aes256_q <= rk_aes256;
    end

    msec_clock_gate u_cfg_gate (
      .clk         (core_clk),
      .enable      (cfg_valid[p] || cfg_valid[p + 4]),
      .test_enable (scan_en),
      .gated_clk   (cfg_clk)
    );

    always_ff @(posedge cfg_clk) begin
      cfg_write_q <= cfg_write;
      cfg_addr_q <= cfg_addr;
      cfg_wdata_q <= cfg_wdata;
    end

    always_ff @(posedge core_clk) begin
      cfg_rdata_q <= (channel_cfg_rdata[p] & {32{channel_cfg_done[p]}})
                   | (channel_cfg_rdata[p + 4] & {32{channel_cfg_done[p + 4]}});
    end

    assign pin_rk_valid[p] = rk_valid_q[0];
    assign pin_rk_valid[p + 4] = rk_valid_q[1];
    assign pair_rk_bank[p] = rk_bank_q;
    assign pair_rk_index[p] = rk_index_q;
    assign pair_rk_data[p] = rk_data_q;
    assign pair_rk_last[p] = rk_last_q;
    assign pair_rk_aes256[p] = rk_aes256_q;
    assign pin_cfg_valid[p] = cfg_valid_q[0];
    assign pin_cfg_valid[p + 4] = cfg_valid_q[1];
    assign pair_cfg_write[p] = cfg_write_q;
    assign pair_cfg_addr[p] = cfg_addr_q;
    assign pair_cfg_wdata[p] = cfg_wdata_q;
    assign returned_cfg_done[p] = cfg_done_q[0];
    assign returned_cfg_done[p + 4] = cfg_done_q[1];
    assign returned_cfg_rdata[p] = cfg_rdata_q;
    assign returned_rk_request[p] = rk_request_q[0];
    assign returned_rk_request[p + 4] = rk_request_q[1];
  end

  // Scan. Chain c runs through channel c's four chains in series; the flow
  // stitches the top's own flops in after placement.
  logic [7:0][3:0] chain_in;
  logic [7:0][3:0] chain_out;

  for (genvar c = 0; c < 8; c++) begin : g_chain
    assign chain_in[c] = {chain_out[c][2:0], scan_in[c]};
    assign scan_out[c] = chain_out[c][3];
  end

  assign scan_out[8] = scan_in[8];

  // Channels
  msec_channel u_channel_0 (
    .core_clk   (core_clk),
    .core_rst_n (channel_rst_n[0]),
    .scan_en    (scan_en),
    .scan_in    (chain_in[0]),
    .scan_out   (chain_out[0]),
    .in_valid   (in_valid[0]),
    .in_data    (in_data),
    .in_port    (in_port),
    .in_assoc   (in_assoc),
    .in_last    (in_last),
    .in_bytes   (in_bytes),
    .in_start   (in_start[0]),
    .in_start_assoc (in_start_assoc),
    .in_ready   (in_ready[0]),
    .in_pause   (in_pause[0]),
    .out_req    (out_req[0]),
    .out_grant  (out_grant[0]),
    .out_valid  (out_valid[0]),
    .out_data   (out_data[0]),
    .out_port   (out_port[0]),
    .out_last   (out_last[0]),
    .out_bytes  (out_bytes[0]),
    .crd_avail  (crd_avail[0]),
    .crd_take   (crd_take[0]),
    .rk_request (channel_rk_request[0]),
    .rk_valid   (pin_rk_valid[0]),
    .rk_bank    (pair_rk_bank[0]),
    .rk_index   (pair_rk_index[0]),
    .rk_data    (pair_rk_data[0]),
    .rk_last    (pair_rk_last[0]),
    .rk_aes256  (pair_rk_aes256[0]),
    .cfg_valid  (pin_cfg_valid[0]),
    .cfg_write  (pair_cfg_write[0]),
    .cfg_addr   (pair_cfg_addr[0]),
    .cfg_wdata  (pair_cfg_wdata[0]),
    .cfg_done   (channel_cfg_done[0]),
    .cfg_rdata  (channel_cfg_rdata[0])
  );

  msec_channel u_channel_1 (
    .core_clk   (core_clk),
    .core_rst_n (channel_rst_n[1]),
    .scan_en    (scan_en),
    .scan_in    (chain_in[1]),
    .scan_out   (chain_out[1]),
    .in_valid   (in_valid[1]),
    .in_data    (in_data),
    .in_port    (in_port),
    .in_assoc   (in_assoc),
    .in_last    (in_last),
    .in_bytes   (in_bytes),
    .in_start   (in_start[1]),
    .in_start_assoc (in_start_assoc),
    .in_ready   (in_ready[1]),
    .in_pause   (in_pause[1]),
    .out_req    (out_req[1]),
    .out_grant  (out_grant[1]),
    .out_valid  (out_valid[1]),
    .out_data   (out_data[1]),
    .out_port   (out_port[1]),
    .out_last   (out_last[1]),
    .out_bytes  (out_bytes[1]),
    .crd_avail  (crd_avail[1]),
    .crd_take   (crd_take[1]),
    .rk_request (channel_rk_request[1]),
    .rk_valid   (pin_rk_valid[1]),
    .rk_bank    (pair_rk_bank[1]),
    .rk_index   (pair_rk_index[1]),
    .rk_data    (pair_rk_data[1]),
    .rk_last    (pair_rk_last[1]),
    .rk_aes256  (pair_rk_aes256[1]),
    .cfg_valid  (pin_cfg_valid[1]),
    .cfg_write  (pair_cfg_write[1]),
    .cfg_addr   (pair_cfg_addr[1]),
    .cfg_wdata  (pair_cfg_wdata[1]),
    .cfg_done   (channel_cfg_done[1]),
    .cfg_rdata  (channel_cfg_rdata[1])
  );

  msec_channel u_channel_2 (
    .core_clk   (core_clk),
    .core_rst_n (channel_rst_n[2]),
    .scan_en    (scan_en),
    .scan_in    (chain_in[2]),
    .scan_out   (chain_out[2]),
    .in_valid   (in_valid[2]),
    .in_data    (in_data),
    .in_port    (in_port),
    .in_assoc   (in_assoc),
    .in_last    (in_last),
    .in_bytes   (in_bytes),
    .in_start   (in_start[2]),
    .in_start_assoc (in_start_assoc),
    .in_ready   (in_ready[2]),
    .in_pause   (in_pause[2]),
    .out_req    (out_req[2]),
    .out_grant  (out_grant[2]),
    .out_valid  (out_valid[2]),
    .out_data   (out_data[2]),
    .out_port   (out_port[2]),
    .out_last   (out_last[2]),
    .out_bytes  (out_bytes[2]),
    .crd_avail  (crd_avail[2]),
    .crd_take   (crd_take[2]),
    .rk_request (channel_rk_request[2]),
    .rk_valid   (pin_rk_valid[2]),
    .rk_bank    (pair_rk_bank[2]),
    .rk_index   (pair_rk_index[2]),
    .rk_data    (pair_rk_data[2]),
    .rk_last    (pair_rk_last[2]),
    .rk_aes256  (pair_rk_aes256[2]),
    .cfg_valid  (pin_cfg_valid[2]),
    .cfg_write  (pair_cfg_write[2]),
    .cfg_addr   (pair_cfg_addr[2]),
    .cfg_wdata  (pair_cfg_wdata[2]),
    .cfg_done   (channel_cfg_done[2]),
    .cfg_rdata  (channel_cfg_rdata[2])
  );

  msec_channel u_channel_3 (
    .core_clk   (core_clk),
    .core_rst_n (channel_rst_n[3]),
    .scan_en    (scan_en),
    .scan_in    (chain_in[3]),
    .scan_out   (chain_out[3]),
    .in_valid   (in_valid[3]),
    .in_data    (in_data),
    .in_port    (in_port),
    .in_assoc   (in_assoc),
    .in_last    (in_last),
    .in_bytes   (in_bytes),
    .in_start   (in_start[3]),
    .in_start_assoc (in_start_assoc),
    .in_ready   (in_ready[3]),
    .in_pause   (in_pause[3]),
    .out_req    (out_req[3]),
    .out_grant  (out_grant[3]),
    .out_valid  (out_valid[3]),
    .out_data   (out_data[3]),
    .out_port   (out_port[3]),
    .out_last   (out_last[3]),
    .out_bytes  (out_bytes[3]),
    .crd_avail  (crd_avail[3]),
    .crd_take   (crd_take[3]),
    .rk_request (channel_rk_request[3]),
    .rk_valid   (pin_rk_valid[3]),
    .rk_bank    (pair_rk_bank[3]),
    .rk_index   (pair_rk_index[3]),
    .rk_data    (pair_rk_data[3]),
    .rk_last    (pair_rk_last[3]),
    .rk_aes256  (pair_rk_aes256[3]),
    .cfg_valid  (pin_cfg_valid[3]),
    .cfg_write  (pair_cfg_write[3]),
    .cfg_addr   (pair_cfg_addr[3]),
    .cfg_wdata  (pair_cfg_wdata[3]),
    .cfg_done   (channel_cfg_done[3]),
    .cfg_rdata  (channel_cfg_rdata[3])
  );

  msec_channel u_channel_4 (
    .core_clk   (core_clk),
    .core_rst_n (channel_rst_n[4]),
    .scan_en    (scan_en),
    .scan_in    (chain_in[4]),
    .scan_out   (chain_out[4]),
    .in_valid   (in_valid[4]),
    .in_data    (in_data),
    .in_port    (in_port),
    .in_assoc   (in_assoc),
    .in_last    (in_last),
    .in_bytes   (in_bytes),
    .in_start   (in_start[4]),
    .in_start_assoc (in_start_assoc),
    .in_ready   (in_ready[4]),
    .in_pause   (in_pause[4]),
    .out_req    (out_req[4]),
    .out_grant  (out_grant[4]),
    .out_valid  (out_valid[4]),
    .out_data   (out_data[4]),
    .out_port   (out_port[4]),
    .out_last   (out_last[4]),
    .out_bytes  (out_bytes[4]),
    .crd_avail  (crd_avail[4]),
    .crd_take   (crd_take[4]),
    .rk_request (channel_rk_request[4]),
    .rk_valid   (pin_rk_valid[4]),
    .rk_bank    (pair_rk_bank[0]),
    .rk_index   (pair_rk_index[0]),
    .rk_data    (pair_rk_data[0]),
    .rk_last    (pair_rk_last[0]),
    .rk_aes256  (pair_rk_aes256[0]),
    .cfg_valid  (pin_cfg_valid[4]),
    .cfg_write  (pair_cfg_write[0]),
    .cfg_addr   (pair_cfg_addr[0]),
    .cfg_wdata  (pair_cfg_wdata[0]),
    .cfg_done   (channel_cfg_done[4]),
    .cfg_rdata  (channel_cfg_rdata[4])
  );

  msec_channel u_channel_5 (
    .core_clk   (core_clk),
    .core_rst_n (channel_rst_n[5]),
    .scan_en    (scan_en),
    .scan_in    (chain_in[5]),
    .scan_out   (chain_out[5]),
    .in_valid   (in_valid[5]),
    .in_data    (in_data),
    .in_port    (in_port),
    .in_assoc   (in_assoc),
    .in_last    (in_last),
    .in_bytes   (in_bytes),
    .in_start   (in_start[5]),
    .in_start_assoc (in_start_assoc),
    .in_ready   (in_ready[5]),
    .in_pause   (in_pause[5]),
    .out_req    (out_req[5]),
    .out_grant  (out_grant[5]),
    .out_valid  (out_valid[5]),
    .out_data   (out_data[5]),
    .out_port   (out_port[5]),
    .out_last   (out_last[5]),
    .out_bytes  (out_bytes[5]),
    .crd_avail  (crd_avail[5]),
    .crd_take   (crd_take[5]),
    .rk_request (channel_rk_request[5]),
    .rk_valid   (pin_rk_valid[5]),
    .rk_bank    (pair_rk_bank[1]),
    .rk_index   (pair_rk_index[1]),
    .rk_data    (pair_rk_data[1]),
    .rk_last    (pair_rk_last[1]),
    .rk_aes256  (pair_rk_aes256[1]),
    .cfg_valid  (pin_cfg_valid[5]),
    .cfg_write  (pair_cfg_write[1]),
    .cfg_addr   (pair_cfg_addr[1]),
    .cfg_wdata  (pair_cfg_wdata[1]),
    .cfg_done   (channel_cfg_done[5]),
    .cfg_rdata  (channel_cfg_rdata[5])
  );

  msec_channel u_channel_6 (
    .core_clk   (core_clk),
    .core_rst_n (channel_rst_n[6]),
    .scan_en    (scan_en),
    .scan_in    (chain_in[6]),
    .scan_out   (chain_out[6]),
    .in_valid   (in_valid[6]),
    .in_data    (in_data),
    .in_port    (in_port),
    .in_assoc   (in_assoc),
    .in_last    (in_last),
    .in_bytes   (in_bytes),
    .in_start   (in_start[6]),
    .in_start_assoc (in_start_assoc),
    .in_ready   (in_ready[6]),
    .in_pause   (in_pause[6]),
    .out_req    (out_req[6]),
    .out_grant  (out_grant[6]),
    .out_valid  (out_valid[6]),
    .out_data   (out_data[6]),
    .out_port   (out_port[6]),
    .out_last   (out_last[6]),
    .out_bytes  (out_bytes[6]),
    .crd_avail  (crd_avail[6]),
    .crd_take   (crd_take[6]),
    .rk_request (channel_rk_request[6]),
    .rk_valid   (pin_rk_valid[6]),
    .rk_bank    (pair_rk_bank[2]),
    .rk_index   (pair_rk_index[2]),
    .rk_data    (pair_rk_data[2]),
    .rk_last    (pair_rk_last[2]),
    .rk_aes256  (pair_rk_aes256[2]),
    .cfg_valid  (pin_cfg_valid[6]),
    .cfg_write  (pair_cfg_write[2]),
    .cfg_addr   (pair_cfg_addr[2]),
    .cfg_wdata  (pair_cfg_wdata[2]),
    .cfg_done   (channel_cfg_done[6]),
    .cfg_rdata  (channel_cfg_rdata[6])
  );

  msec_channel u_channel_7 (
    .core_clk   (core_clk),
    .core_rst_n (channel_rst_n[7]),
    .scan_en    (scan_en),
    .scan_in    (chain_in[7]),
    .scan_out   (chain_out[7]),
    .in_valid   (in_valid[7]),
    .in_data    (in_data),
    .in_port    (in_port),
    .in_assoc   (in_assoc),
    .in_last    (in_last),
    .in_bytes   (in_bytes),
    .in_start   (in_start[7]),
    .in_start_assoc (in_start_assoc),
    .in_ready   (in_ready[7]),
    .in_pause   (in_pause[7]),
    .out_req    (out_req[7]),
    .out_grant  (out_grant[7]),
    .out_valid  (out_valid[7]),
    .out_data   (out_data[7]),
    .out_port   (out_port[7]),
    .out_last   (out_last[7]),
    .out_bytes  (out_bytes[7]),
    .crd_avail  (crd_avail[7]),
    .crd_take   (crd_take[7]),
    .rk_request (channel_rk_request[7]),
    .rk_valid   (pin_rk_valid[7]),
    .rk_bank    (pair_rk_bank[3]),
    .rk_index   (pair_rk_index[3]),
    .rk_data    (pair_rk_data[3]),
    .rk_last    (pair_rk_last[3]),
    .rk_aes256  (pair_rk_aes256[3]),
    .cfg_valid  (pin_cfg_valid[7]),
    .cfg_write  (pair_cfg_write[3]),
    .cfg_addr   (pair_cfg_addr[3]),
    .cfg_wdata  (pair_cfg_wdata[3]),
    .cfg_done   (channel_cfg_done[7]),
    .cfg_rdata  (channel_cfg_rdata[7])
  );

endmodule
