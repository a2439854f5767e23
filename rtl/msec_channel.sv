// One MACsec transmit channel: six ports, 32 associations, GCM-AES-128/256.
// Every input is registered at its pin and every output leaves from a flop,
// so that each spine crossing is one registered hop. Frames queue in the frame
// buffer, the scheduler issues one job per output beat (plus keystream blocks
// that share a beat with the ICV), the two round units make the keystream,
// and the format stage builds the protected beats in front of GHASH and the
// output queue.
module msec_channel (
  // clock, reset from the top's reset tree, scan
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,

  // ingress beats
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

  // egress
  output logic         out_req,
  input  logic         out_grant,
  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [2:0]   out_port,
  output logic         out_last,
  output logic [3:0]   out_bytes,

  // credits, where crd_avail shows a take from the second cycle after it is on crd_take
  input  logic [5:0]   crd_avail,
  output logic [5:0]   crd_take,

  // round-key writes from the key expansion
  output logic         rk_request,
  input  logic         rk_valid,
  input  logic         rk_bank,
  input  logic [2:0]   rk_index,
  input  logic [127:0] rk_data,
  input  logic         rk_last,
  input  logic         rk_aes256,

  // register accesses
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_done,
  output logic [31:0]  cfg_rdata
);

  // Queue depths are powers of two, because the pointers wrap on their own
  localparam int OUTPUT_DEPTH = 4;
  localparam int JOB_DEPTH = 8;
  localparam int JOB_BITS = 34;

  // The chains are stitched after placement
  assign scan_out = 4'd0;

  // Pin registers. The round units take the reset a cycle later from a flop
  // of their own, which keeps the reset's fanout out of their ready logic.
  logic         rst_n;
  logic         unit_rst_n;
  logic         in_valid_q;
  logic [127:0] in_data_q;
  logic [2:0]   in_port_q;
  logic [4:0]   in_assoc_q;
  logic         in_last_q;
  logic [3:0]   in_bytes_q;
  logic         in_start_q;
  logic [4:0]   in_start_assoc_q;
  logic         out_grant_q;
  logic [5:0]   crd_avail_q;
  logic         rk_valid_q;
  logic         rk_bank_q;
  logic [2:0]   rk_index_q;
  logic [127:0] rk_data_q;
  logic         rk_last_q;
  logic         rk_aes256_q;
  logic         cfg_valid_q;
  logic         cfg_write_q;
  logic [11:0]  cfg_addr_q;
  logic [31:0]  cfg_wdata_q;

  always_ff @(posedge core_clk) begin
    rst_n <= core_rst_n;
    unit_rst_n <= rst_n;
    in_valid_q <= in_valid;
    in_data_q <= in_data;
    in_port_q <= in_port;
    in_assoc_q <= in_assoc;
    in_last_q <= in_last;
    in_bytes_q <= in_bytes;
    in_start_q <= in_start;
    in_start_assoc_q <= in_start_assoc;
    out_grant_q <= out_grant;
    crd_avail_q <= crd_avail;
    rk_valid_q <= rk_valid;
    rk_bank_q <= rk_bank;
    rk_index_q <= rk_index;
    rk_data_q <= rk_data;
    rk_last_q <= rk_last;
    rk_aes256_q <= rk_aes256;
    cfg_valid_q <= cfg_valid;
    cfg_write_q <= cfg_write;
    cfg_addr_q <= cfg_addr;
    cfg_wdata_q <= cfg_wdata;
  end

  // Frame buffer
  logic [31:0]      assoc_valid;
  logic             frame_start;
  logic [4:0]       frame_start_assoc;
  logic             frame_dropped;
  logic             landed;
  logic [2:0]       landed_port;
  logic [5:0]       desc_valid;
  logic [5:0]       desc_complete;
  logic [5:0][4:0]  desc_assoc;
  logic [5:0][10:0] desc_length;
  logic [5:0]       desc_pop;
  logic [8:0]       read_addr;
  logic             read_request;
  logic [1:0]       read_refused;
  logic [127:0]     read_data;
  logic [5:0]       free_read;
  logic [5:0]       free_skip;

  msec_frame_buffer u_frame_buffer (
    .clk               (core_clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .in_valid          (in_valid_q && rst_n),
    .in_data           (in_data_q),
    .in_port           (in_port_q),
    .in_assoc          (in_assoc_q),
    .in_last           (in_last_q),
    .in_bytes          (in_bytes_q),
    .start_valid       (in_start_q && rst_n),
    .start_assoc       (in_start_assoc_q),
    .assoc_valid       (assoc_valid),
    .in_ready          (in_ready),
    .in_pause          (in_pause),
    .frame_start       (frame_start),
    .frame_start_assoc (frame_start_assoc),
    .frame_dropped     (frame_dropped),
    .landed            (landed),
    .landed_port       (landed_port),
    .desc_valid        (desc_valid),
    .desc_complete     (desc_complete),
    .desc_assoc        (desc_assoc),
    .desc_length       (desc_length),
    .desc_pop          (desc_pop),
    .read_request      (read_request),
    .read_addr         (read_addr),
    .read_refused      (read_refused),
    .read_data         (read_data),
    .free_read         (free_read),
    .free_skip         (free_skip)
  );

  // Association table and PN stage
  logic         setup_valid;
  logic [2:0]   setup_port;
  logic [4:0]   setup_assoc;
  logic         setup_ready;
  logic         setup_done;
  logic [2:0]   setup_done_port;
  logic         setup_discard;
  logic         setup_sci;
  logic         drop_exhausted;
  logic         setup_key_read;
  logic [4:0]   setup_key_assoc;
  logic         setup_key_grant;
  logic [127:0] bank0_data;
  logic [127:0] bank1_data;
  logic         context_write;
  logic [2:0]   context_port;
  logic [95:0]  context_iv_key;
  logic [31:0]  context_key_low;
  logic         context_aes256;
  logic         sectag_write;
  logic [2:0]   sectag_port;
  logic [31:0]  sectag_pn;
  logic [63:0]  sectag_sci;
  logic         sectag_sc;
  logic [1:0]   sectag_an;
  logic         frame_sent;
  logic [4:0]   frame_sent_assoc;
  logic         frame_discarded;
  logic [4:0]   frame_discarded_assoc;
  logic [63:0]  pn_threshold;
  logic         table_valid;
  logic         table_write;
  logic [6:0]   table_addr;
  logic [63:0]  table_wdata;
  logic         table_done;
  logic [63:0]  table_rdata;
  logic [4:0]   table_assoc;
  logic [6:0]   table_config;
  logic [6:0]   table_in_flight;
  logic         config_write;
  logic         config_valid;
  logic         config_xpn;
  logic         config_sci;
  logic [1:0]   config_an;
  logic         install_done;
  logic         install_aes256;
  logic         pn_written;
  logic [31:0]  exhausted;
  logic [31:0]  threshold;

  msec_assoc_table u_assoc_table (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .frame_start           (frame_start),
    .frame_start_assoc     (frame_start_assoc),
    .frame_sent            (frame_sent),
    .frame_sent_assoc      (frame_sent_assoc),
    .frame_discarded       (frame_discarded),
    .frame_discarded_assoc (frame_discarded_assoc),
    .assoc_valid           (assoc_valid),
    .setup_valid           (setup_valid),
    .setup_port            (setup_port),
    .setup_assoc           (setup_assoc),
    .setup_ready           (setup_ready),
    .setup_done            (setup_done),
    .setup_done_port       (setup_done_port),
    .setup_discard         (setup_discard),
    .setup_sci             (setup_sci),
    .drop_exhausted        (drop_exhausted),
    .key_read              (setup_key_read),
    .key_assoc             (setup_key_assoc),
    .key_grant             (setup_key_grant),
    .key_data              (bank0_data),
    .context_write         (context_write),
    .context_port          (context_port),
    .context_iv_key        (context_iv_key),
    .context_key_low       (context_key_low),
    .context_aes256        (context_aes256),
    .sectag_write          (sectag_write),
    .sectag_port           (sectag_port),
    .sectag_pn             (sectag_pn),
    .sectag_sci            (sectag_sci),
    .sectag_sc             (sectag_sc),
    .sectag_an             (sectag_an),
    .pn_threshold          (pn_threshold),
    .cfg_valid             (table_valid),
    .cfg_write             (table_write),
    .cfg_addr              (table_addr),
    .cfg_wdata             (table_wdata),
    .cfg_done              (table_done),
    .cfg_rdata             (table_rdata),
    .cfg_assoc             (table_assoc),
    .cfg_config            (table_config),
    .cfg_in_flight         (table_in_flight),
    .config_write          (config_write),
    .config_valid          (config_valid),
    .config_xpn            (config_xpn),
    .config_sci            (config_sci),
    .config_an             (config_an),
    .install_done          (install_done),
    .install_aes256        (install_aes256),
    .pn_written            (pn_written),
    .exhausted             (exhausted),
    .threshold             (threshold)
  );

  // Register access
  logic       hash_key_request;
  logic       hash_key_issued;
  logic       hash_key_done;
  logic [4:0] install_assoc;

  msec_channel_cfg u_cfg (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .cfg_valid        (cfg_valid_q),
    .cfg_write        (cfg_write_q),
    .cfg_addr         (cfg_addr_q),
    .cfg_wdata        (cfg_wdata_q),
    .cfg_done         (cfg_done),
    .cfg_rdata        (cfg_rdata),
    .table_valid      (table_valid),
    .table_write      (table_write),
    .table_addr       (table_addr),
    .table_wdata      (table_wdata),
    .table_done       (table_done),
    .table_rdata      (table_rdata),
    .table_assoc      (table_assoc),
    .table_config     (table_config),
    .table_in_flight  (table_in_flight),
    .config_write     (config_write),
    .config_valid     (config_valid),
    .config_xpn       (config_xpn),
    .config_sci       (config_sci),
    .config_an        (config_an),
    .install_done     (install_done),
    .install_aes256   (install_aes256),
    .pn_written       (pn_written),
    .exhausted        (exhausted),
    .threshold        (threshold),
    .pn_threshold     (pn_threshold),
    .drop_invalid     (frame_dropped && rst_n),
    .drop_exhausted   (drop_exhausted),
    .rk_request       (rk_request),
    .install_assoc    (install_assoc),
    .rk_valid         (rk_valid_q && rst_n),
    .rk_last          (rk_last_q),
    .rk_aes256        (rk_aes256_q),
    .hash_key_request (hash_key_request),
    .hash_key_issued  (hash_key_issued),
    .hash_key_done    (hash_key_done)
  );

  // Scheduler and job queue
  logic [2:0]          output_count;
  logic [3:0]          job_count;
  logic                job_push;
  logic [2:0]          job_kind;
  logic [2:0]          job_port;
  logic [4:0]          job_assoc;
  logic [8:0]          job_addr;
  logic                job_reads;
  logic                job_hidden;
  logic                job_last_data;
  logic [10:0]         job_aux;
  logic                cipher_busy;
  logic                cipher_issue;
  logic [7:0]          cipher_counter;
  logic                hash_key_read;
  logic                hash_key_grant;
  logic                hash_key_load;
  logic                last_data_seen;
  logic [2:0]          last_data_port;
  logic                tag_seen;
  logic [2:0]          tag_seen_port;

  msec_scheduler #(
    .JOB_DEPTH    (JOB_DEPTH)
  ) u_scheduler (
    .clk                   (core_clk),
    .rst_n                 (rst_n),
    .credit_avail          (crd_avail_q),
    .credit_take           (crd_take),
    .desc_valid            (desc_valid),
    .desc_complete         (desc_complete),
    .desc_assoc            (desc_assoc),
    .desc_length           (desc_length),
    .desc_pop              (desc_pop),
    .landed                (landed),
    .landed_port           (landed_port),
    .free_skip             (free_skip),
    .setup_valid           (setup_valid),
    .setup_port            (setup_port),
    .setup_assoc           (setup_assoc),
    .setup_ready           (setup_ready),
    .setup_done            (setup_done),
    .setup_done_port       (setup_done_port),
    .setup_discard         (setup_discard),
    .setup_sci             (setup_sci),
    .frame_discarded       (frame_discarded),
    .frame_discarded_assoc (frame_discarded_assoc),
    .last_data_seen        (last_data_seen),
    .last_data_port        (last_data_port),
    .tag_seen              (tag_seen),
    .tag_port              (tag_seen_port),
    .job_count             (job_count),
    .job_push              (job_push),
    .job_kind              (job_kind),
    .job_port              (job_port),
    .job_assoc             (job_assoc),
    .job_addr              (job_addr),
    .job_reads             (job_reads),
    .job_hidden            (job_hidden),
    .job_last_data         (job_last_data),
    .job_aux               (job_aux),
    .cipher_busy           (cipher_busy),
    .cipher_issue          (cipher_issue),
    .cipher_counter        (cipher_counter),
    .hash_key_request      (hash_key_request),
    .hash_key_assoc        (install_assoc),
    .hash_key_read         (hash_key_read),
    .hash_key_grant        (hash_key_grant),
    .hash_key_load         (hash_key_load),
    .hash_key_issued       (hash_key_issued)
  );

  logic                head_valid;
  logic [JOB_BITS-1:0] head_entry;
  logic                head_pop;

  msec_job_queue #(
    .WIDTH (JOB_BITS),
    .DEPTH (JOB_DEPTH)
  ) u_job_queue (
    .clk        (core_clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (job_push),
    .push_entry ({job_kind, job_port, job_assoc, job_addr, job_reads, job_hidden, job_last_data, job_aux}),
    .count      (job_count),
    .head_valid (head_valid),
    .head_entry (head_entry),
    .pop        (head_pop)
  );

  // Round keys
  logic         unit0_read;
  logic [2:0]   unit0_index;
  logic [8:0]   unit0_key_tag;
  logic [127:0] unit0_key;
  logic         unit0_stall;
  logic         unit1_read;
  logic [2:0]   unit1_index;
  logic [8:0]   unit1_key_tag;
  logic [127:0] unit1_key;
  logic         unit1_stall;
  logic         hash_request;
  logic         hash_write;
  logic [4:0]   hash_assoc;
  logic [127:0] hash_data;
  logic         hash_grant;

  // Round-key writes are not gated by the reset, to keep it off the bank
  // inputs. The keys are undefined after a reset anyway.
  msec_round_keys u_round_keys (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .key_write      (rk_valid_q),
    .key_bank       (rk_bank_q),
    .key_assoc      (install_assoc),
    .key_index      (rk_index_q),
    .key_data       (rk_data_q),
    .unit0_read     (unit0_read),
    .unit0_addr     ({unit0_key_tag[7:3], unit0_index}),
    .unit0_key      (unit0_key),
    .unit0_stall    (unit0_stall),
    .unit1_read     (unit1_read),
    .unit1_addr     ({unit1_key_tag[7:3], unit1_index}),
    .unit1_key      (unit1_key),
    .unit1_stall    (unit1_stall),
    .setup_read     (setup_key_read),
    .setup_assoc    (setup_key_assoc),
    .setup_grant    (setup_key_grant),
    .hash_key_read  (hash_key_read),
    .hash_key_assoc (install_assoc),
    .hash_key_grant (hash_key_grant),
    .bank0_data     (bank0_data),
    .hash_request   (hash_request),
    .hash_write     (hash_write),
    .hash_assoc     (hash_assoc),
    .hash_data      (hash_data),
    .hash_grant     (hash_grant),
    .bank1_data     (bank1_data)
  );

  // Counter blocks and the two round units
  logic         unit0_load;
  logic         unit0_ready;
  logic [127:0] unit0_block;
  logic [3:0]   unit0_rounds;
  logic [8:0]   unit0_tag;
  logic         unit0_out_valid;
  logic [127:0] unit0_out_block;
  logic [8:0]   unit0_out_tag;
  logic         unit1_ready;
  logic         unit1_out_valid;
  logic [127:0] unit1_out_block;
  logic [8:0]   unit1_out_tag;
  logic         unit1_out_ready;

  msec_counter_block u_counter_block (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .context_write   (context_write),
    .context_port    (context_port),
    .context_iv_key  (context_iv_key),
    .context_key_low (context_key_low),
    .context_aes256  (context_aes256),
    .issue           (cipher_issue),
    .issue_port      (job_port),
    .issue_assoc     (job_assoc),
    .issue_counter   (cipher_counter),
    .hash_key_load   (hash_key_load),
    .hash_key_block  (bank0_data),
    .hash_key_aes256 (install_aes256),
    .hash_key_assoc  (install_assoc),
    .busy            (cipher_busy),
    .load            (unit0_load),
    .load_ready      (unit0_ready),
    .load_block      (unit0_block),
    .load_rounds     (unit0_rounds),
    .load_tag        (unit0_tag)
  );

  msec_aes_round #(
    .TAG_BITS       (9),
    .KEY_INDEX_BASE (1)
  ) u_round_unit0 (
    .clk        (core_clk),
    .rst_n      (unit_rst_n),
    .stall      (unit0_stall),
    .load       (unit0_load),
    .ready      (unit0_ready),
    .load_block (unit0_block),
    .load_rounds(unit0_rounds),
    .load_final (1'b0),
    .load_tag   (unit0_tag),
    .key_read   (unit0_read),
    .key_index  (unit0_index),
    .key_tag    (unit0_key_tag),
    .round_key  (unit0_key),
    .out_valid  (unit0_out_valid),
    .out_ready  (unit1_ready),
    .out_block  (unit0_out_block),
    .out_tag    (unit0_out_tag)
  );

  msec_aes_round #(
    .TAG_BITS       (9),
    .KEY_INDEX_BASE (0)
  ) u_round_unit1 (
    .clk        (core_clk),
    .rst_n      (unit_rst_n),
    .stall      (unit1_stall),
    .load       (unit0_out_valid),
    .ready      (unit1_ready),
    .load_block (unit0_out_block),
    .load_rounds(unit0_out_tag[8] ? 4'd7 : 4'd5),
    .load_final (1'b1),
    .load_tag   (unit0_out_tag),
    .key_read   (unit1_read),
    .key_index  (unit1_index),
    .key_tag    (unit1_key_tag),
    .round_key  (unit1_key),
    .out_valid  (unit1_out_valid),
    .out_ready  (unit1_out_ready),
    .out_block  (unit1_out_block),
    .out_tag    (unit1_out_tag)
  );

  // GHASH
  logic         format_load;
  logic [2:0]   format_next_port;
  logic         format_next_header;
  logic         format_next_data;
  logic         format_next_tag;
  logic [127:0] header_block;
  logic         hash_key_valid;
  logic [2:0]   hash_key_port;
  logic [2:0]   aad_port;
  logic [127:0] aad_block;
  logic [127:0] data_block;
  logic         data_last;
  logic [10:0]  data_length;
  logic         data_sci;
  logic [127:0] tag_value;
  logic [127:0] ghash_value;
  logic [5:0]   ghash_idle;
  logic [5:0]   ghash_data_ok;

  msec_ghash #(
    .DIGIT_BITS (msec_pkg::GHASH_DIGIT_BITS)
  ) u_ghash (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .header_block    (header_block),
    .aad_port        (aad_port),
    .aad_block       (aad_block),
    .hash_key_valid  (hash_key_valid),
    .hash_key_port   (hash_key_port),
    .hash_key        (bank1_data),
    .data_block      (data_block),
    .data_last       (data_last),
    .data_length     (data_length),
    .data_sci        (data_sci),
    .tag_value       (tag_value),
    .format_load     (format_load),
    .format_next_port(format_next_port),
    .format_next_header(format_next_header),
    .format_next_data(format_next_data),
    .format_next_tag (format_next_tag),
    .read_value      (ghash_value),
    .idle            (ghash_idle),
    .data_ok         (ghash_data_ok)
  );

  // Format stage
  logic         push;
  logic [127:0] push_data;
  logic [2:0]   push_port;
  logic         push_last;
  logic [3:0]   push_bytes;
  logic [4:0]   push_assoc;

  msec_frame_format #(
    .OUTPUT_DEPTH (OUTPUT_DEPTH)
  ) u_frame_format (
    .clk             (core_clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .head_valid      (head_valid),
    .head_kind       (head_entry[33:31]),
    .head_port       (head_entry[30:28]),
    .head_assoc      (head_entry[27:23]),
    .head_addr       (head_entry[22:14]),
    .head_reads      (head_entry[13]),
    .head_hidden     (head_entry[12]),
    .head_last_data  (head_entry[11]),
    .head_aux        (head_entry[10:0]),
    .head_pop        (head_pop),
    .cipher_valid    (unit1_out_valid),
    .cipher_block    (unit1_out_block),
    .cipher_ready    (unit1_out_ready),
    .read_request    (read_request),
    .read_addr       (read_addr),
    .read_refused    (read_refused),
    .read_data       (read_data),
    .free_read       (free_read),
    .hash_request    (hash_request),
    .hash_write      (hash_write),
    .hash_assoc      (hash_assoc),
    .hash_data       (hash_data),
    .hash_grant      (hash_grant),
    .hash_key_done   (hash_key_done),
    .hash_key_valid  (hash_key_valid),
    .hash_key_port   (hash_key_port),
    .sectag_write    (sectag_write),
    .sectag_port     (sectag_port),
    .sectag_pn       (sectag_pn),
    .sectag_sci      (sectag_sci),
    .sectag_sc       (sectag_sc),
    .sectag_an       (sectag_an),
    .format_load     (format_load),
    .format_next_port(format_next_port),
    .format_next_header(format_next_header),
    .format_next_data(format_next_data),
    .format_next_tag (format_next_tag),
    .header_block    (header_block),
    .aad_port        (aad_port),
    .aad_block       (aad_block),
    .data_block      (data_block),
    .data_last       (data_last),
    .data_length     (data_length),
    .data_sci        (data_sci),
    .tag_value       (tag_value),
    .ghash_value     (ghash_value),
    .ghash_idle      (ghash_idle),
    .ghash_data_ok   (ghash_data_ok),
    .output_count    (output_count),
    .push            (push),
    .push_data       (push_data),
    .push_port       (push_port),
    .push_last       (push_last),
    .push_bytes      (push_bytes),
    .push_assoc      (push_assoc),
    .last_data_seen  (last_data_seen),
    .last_data_port  (last_data_port),
    .tag_seen        (tag_seen),
    .tag_seen_port   (tag_seen_port)
  );

  // Output queue
  msec_output_queue #(
    .DEPTH (OUTPUT_DEPTH)
  ) u_output_queue (
    .clk              (core_clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .push             (push),
    .push_data        (push_data),
    .push_port        (push_port),
    .push_last        (push_last),
    .push_bytes       (push_bytes),
    .push_assoc       (push_assoc),
    .grant            (out_grant_q),
    .out_req          (out_req),
    .out_valid        (out_valid),
    .out_data         (out_data),
    .out_port         (out_port),
    .out_last         (out_last),
    .out_bytes        (out_bytes),
    .count            (output_count),
    .frame_sent       (frame_sent),
    .frame_sent_assoc (frame_sent_assoc)
  );

endmodule
