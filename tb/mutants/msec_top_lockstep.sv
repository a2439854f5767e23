// Lockstep stand-in for msec_top: the design and a mutated copy on the same inputs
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

  // Design, which drives the bench
  msec_top_reference u_reference (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ing_valid  (ing_valid),
    .ing_ready  (ing_ready),
    .ing_data   (ing_data),
    .ing_port   (ing_port),
    .ing_assoc  (ing_assoc),
    .ing_last   (ing_last),
    .ing_bytes  (ing_bytes),
    .ing_pause  (ing_pause),
    .egr_valid  (egr_valid),
    .egr_data   (egr_data),
    .egr_port   (egr_port),
    .egr_last   (egr_last),
    .egr_bytes  (egr_bytes),
    .crd_return (crd_return),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (csr_ack),
    .csr_rdata  (csr_rdata)
  );

  // Mutant, whose outputs go nowhere but the comparison
  logic [8:0]   mutant_scan_out;
  logic         mutant_ing_ready;
  logic [47:0]  mutant_ing_pause;
  logic         mutant_egr_valid;
  logic [127:0] mutant_egr_data;
  logic [5:0]   mutant_egr_port;
  logic         mutant_egr_last;
  logic [3:0]   mutant_egr_bytes;
  logic         mutant_csr_ack;
  logic [31:0]  mutant_csr_rdata;

  msec_mutant_top u_mutant (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (mutant_scan_out),
    .ing_valid  (ing_valid),
    .ing_ready  (mutant_ing_ready),
    .ing_data   (ing_data),
    .ing_port   (ing_port),
    .ing_assoc  (ing_assoc),
    .ing_last   (ing_last),
    .ing_bytes  (ing_bytes),
    .ing_pause  (mutant_ing_pause),
    .egr_valid  (mutant_egr_valid),
    .egr_data   (mutant_egr_data),
    .egr_port   (mutant_egr_port),
    .egr_last   (mutant_egr_last),
    .egr_bytes  (mutant_egr_bytes),
    .crd_return (crd_return),
    .csr_req    (csr_req),
    .csr_write  (csr_write),
    .csr_addr   (csr_addr),
    .csr_wdata  (csr_wdata),
    .csr_ack    (mutant_csr_ack),
    .csr_rdata  (mutant_csr_rdata)
  );

  // Compared outputs: the top's, and every output of each channel instance
  localparam int TopBits = 9 + 1 + 48 + 1 + 128 + 6 + 1 + 4 + 1 + 32;
  localparam int ChannelBits = 4 + 6 + 6 + 1 + 1 + 128 + 3 + 1 + 4 + 6 + 1 + 1 + 32;

  `define LOCKSTEP_CHANNEL(c) {c.scan_out, c.in_ready, c.in_pause, c.out_req, c.out_valid, \
    c.out_data, c.out_port, c.out_last, c.out_bytes, c.crd_take, c.rk_request, c.cfg_done, c.cfg_rdata}

  logic [TopBits-1:0]         reference_top;
  logic [TopBits-1:0]         mutant_top;
  logic [7:0][ChannelBits-1:0] reference_channel;
  logic [7:0][ChannelBits-1:0] mutant_channel;

  assign reference_top = {scan_out, ing_ready, ing_pause, egr_valid, egr_data, egr_port,
                          egr_last, egr_bytes, csr_ack, csr_rdata};
  assign mutant_top = {mutant_scan_out, mutant_ing_ready, mutant_ing_pause, mutant_egr_valid,
                       mutant_egr_data, mutant_egr_port, mutant_egr_last, mutant_egr_bytes,
                       mutant_csr_ack, mutant_csr_rdata};

  assign reference_channel[0] = `LOCKSTEP_CHANNEL(u_reference.u_channel_0);
  assign reference_channel[1] = `LOCKSTEP_CHANNEL(u_reference.u_channel_1);
  assign reference_channel[2] = `LOCKSTEP_CHANNEL(u_reference.u_channel_2);
  assign reference_channel[3] = `LOCKSTEP_CHANNEL(u_reference.u_channel_3);
  assign reference_channel[4] = `LOCKSTEP_CHANNEL(u_reference.u_channel_4);
  assign reference_channel[5] = `LOCKSTEP_CHANNEL(u_reference.u_channel_5);
  assign reference_channel[6] = `LOCKSTEP_CHANNEL(u_reference.u_channel_6);
  assign reference_channel[7] = `LOCKSTEP_CHANNEL(u_reference.u_channel_7);
  assign mutant_channel[0] = `LOCKSTEP_CHANNEL(u_mutant.u_channel_0);
  assign mutant_channel[1] = `LOCKSTEP_CHANNEL(u_mutant.u_channel_1);
  assign mutant_channel[2] = `LOCKSTEP_CHANNEL(u_mutant.u_channel_2);
  assign mutant_channel[3] = `LOCKSTEP_CHANNEL(u_mutant.u_channel_3);
  assign mutant_channel[4] = `LOCKSTEP_CHANNEL(u_mutant.u_channel_4);
  assign mutant_channel[5] = `LOCKSTEP_CHANNEL(u_mutant.u_channel_5);
  assign mutant_channel[6] = `LOCKSTEP_CHANNEL(u_mutant.u_channel_6);
  assign mutant_channel[7] = `LOCKSTEP_CHANNEL(u_mutant.u_channel_7);

  `undef LOCKSTEP_CHANNEL

  // Channel inputs, which only a mutant of the top itself can change
  `define LOCKSTEP_CHANNEL_IN(c) {c.in_valid, c.in_data, c.in_port, c.in_assoc, c.in_last, c.in_bytes, c.in_start, c.in_start_assoc, \
    c.out_grant, c.crd_avail, c.rk_valid, c.rk_bank, c.rk_index, c.rk_data, c.rk_last, c.rk_aes256, \
    c.cfg_valid, c.cfg_write, c.cfg_addr, c.cfg_wdata}

  logic [7:0] channel_input_differs;

  assign channel_input_differs[0] = `LOCKSTEP_CHANNEL_IN(u_reference.u_channel_0) !== `LOCKSTEP_CHANNEL_IN(u_mutant.u_channel_0);
  assign channel_input_differs[1] = `LOCKSTEP_CHANNEL_IN(u_reference.u_channel_1) !== `LOCKSTEP_CHANNEL_IN(u_mutant.u_channel_1);
  assign channel_input_differs[2] = `LOCKSTEP_CHANNEL_IN(u_reference.u_channel_2) !== `LOCKSTEP_CHANNEL_IN(u_mutant.u_channel_2);
  assign channel_input_differs[3] = `LOCKSTEP_CHANNEL_IN(u_reference.u_channel_3) !== `LOCKSTEP_CHANNEL_IN(u_mutant.u_channel_3);
  assign channel_input_differs[4] = `LOCKSTEP_CHANNEL_IN(u_reference.u_channel_4) !== `LOCKSTEP_CHANNEL_IN(u_mutant.u_channel_4);
  assign channel_input_differs[5] = `LOCKSTEP_CHANNEL_IN(u_reference.u_channel_5) !== `LOCKSTEP_CHANNEL_IN(u_mutant.u_channel_5);
  assign channel_input_differs[6] = `LOCKSTEP_CHANNEL_IN(u_reference.u_channel_6) !== `LOCKSTEP_CHANNEL_IN(u_mutant.u_channel_6);
  assign channel_input_differs[7] = `LOCKSTEP_CHANNEL_IN(u_reference.u_channel_7) !== `LOCKSTEP_CHANNEL_IN(u_mutant.u_channel_7);

  `undef LOCKSTEP_CHANNEL_IN

  // Scheduler phase registers, for the scheduler's mutants
  logic [7:0][5:0] phase_differs;

`ifdef LOCKSTEP_SCHEDULER_PHASE
  `define LOCKSTEP_PHASE(n) \
    for (genvar p = 0; p < 6; p++) begin : g_phase_``n \
      assign phase_differs[n][p] = 2'(u_reference.u_channel_``n.u_scheduler.phase_q[p]) \
                                != 2'(u_mutant.u_channel_``n.u_scheduler.phase_q[p]); \
    end

  `LOCKSTEP_PHASE(0)
  `LOCKSTEP_PHASE(1)
  `LOCKSTEP_PHASE(2)
  `LOCKSTEP_PHASE(3)
  `LOCKSTEP_PHASE(4)
  `LOCKSTEP_PHASE(5)
  `LOCKSTEP_PHASE(6)
  `LOCKSTEP_PHASE(7)

  `undef LOCKSTEP_PHASE
`else
  assign phase_differs = '0;
`endif

  // Sampled on the falling edge of each clock, when both copies have settled
  longint unsigned compared = 0;
  longint unsigned input_samples = 0;
  longint unsigned phase_samples = 0;
  bit              differed = 0;

  task automatic compare(string clock);
    compared++;
    if (channel_input_differs != '0) begin
      input_samples++;
    end
    if (phase_differs != '0) begin
      phase_samples++;
    end
    if (mutant_top !== reference_top) begin
      differed = 1;
      $display("LOCKSTEP DIFFERENCE at %t (%s fall): top outputs differ in bits %h",
               $realtime, clock, mutant_top ^ reference_top);
      $fatal(1, "mutant differs from the design at the top's ports");
    end
    for (int c = 0; c < 8; c++) begin
      if (mutant_channel[c] !== reference_channel[c]) begin
        differed = 1;
        $display("LOCKSTEP DIFFERENCE at %t (%s fall): channel %0d outputs differ in bits %h",
                 $realtime, clock, c, mutant_channel[c] ^ reference_channel[c]);
        $fatal(1, "mutant differs from the design at channel %0d's ports", c);
      end
    end
  endtask

  always @(negedge core_clk) compare("core_clk");
  always @(negedge reg_clk) compare("reg_clk");

  final begin
    if (!differed) begin
      $display("LOCKSTEP %0d clock falls compared, outputs of the top and its eight channels equal",
               compared);
      $display("LOCKSTEP channel inputs differed at %0d falls, a scheduler phase register at %0d",
               input_samples, phase_samples);
    end
  end

endmodule
