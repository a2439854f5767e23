// Register host: four-phase accesses on reg_clk from the case's operation lists
`timescale 1ns/1ps

module msec_tb_host
  import msec_tb_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_clk,
  input  logic        reg_rst_n,

  output logic        csr_req,
  output logic        csr_write,
  output logic [15:0] csr_addr,
  output logic [31:0] csr_wdata,
  input  logic        csr_ack,
  input  logic [31:0] csr_rdata
);

  localparam int ACCESS_TIMEOUT = 2000;
  localparam int POLL_LIMIT = 10000;
  localparam real DRIVE_DELAY = 0.2;

  logic [95:0] ops [MAX_OPS];

  // Totals and measurements
  int     accesses = 0;
  int     abandoned = 0;
  int     list_errors = 0;
  longint longest_access = 0;
  longint ack_cycle = -1;

  // Access times. The bench sees only the register port, so an access is
  // timed from the reg_clk edge that first samples csr_req to the one on
  // which csr_ack is seen, and the crossing is taken out by subtracting the
  // shortest such time of a global register access. Accesses near a reset
  // are not timed.
  realtime core_rise_time = 0.0;
  realtime reg_rise_time = 0.0;
  real     shortest_global = -1.0;
  real     longest_install = -1.0;
  real     longest_other = -1.0;
  logic [15:0] longest_install_addr = '0;
  logic [15:0] longest_other_addr = '0;
  longint  longest_install_cycle = 0;
  int      installs_done = 0;
  int      installs_timed = 0;

  // Egress load over the key installations of one phase, from the first
  // installation's request to the last one's acknowledge
  bit      load_watch = 0;
  int      load_installs = 0;
  longint  load_from = -1;
  longint  load_to = -1;
  longint  load_busy_from = 0;
  longint  load_busy_to = 0;
  longint  load_channel_from [NUM_PORTS / PORTS_PER_CHANNEL];
  longint  load_channel_to [NUM_PORTS / PORTS_PER_CHANNEL];
  real     load_lowest = -1.0;

  always @(posedge core_rst_n) begin
    core_rise_time = $realtime;
  end

  always @(posedge reg_rst_n) begin
    reg_rise_time = $realtime;
  end

  // Handshake monitor state
  logic   req_seen = 0;
  logic   ack_seen = 0;
  bit     after_reset = 0;
  bit     armed = 0;

  initial begin
    csr_req = 0;
    csr_write = 0;
    csr_addr = '0;
    csr_wdata = '0;
  end

  // Handshake rules seen from the host side
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      after_reset = 1;
      armed = 1;
    end else if (armed) begin
      if (after_reset && csr_ack) begin
        fail("csr_ack is high in the first reg_clk cycle after reg_rst_n");
      end else if (csr_ack && !ack_seen && !req_seen) begin
        fail("csr_ack rose without a request");
      end else if (!csr_ack && ack_seen && req_seen && csr_req) begin
        fail("csr_ack fell while csr_req was still high");
      end
      after_reset = 0;
    end
    req_seen = csr_req;
    ack_seen = csr_ack;
  end

  // One access; done is 0 when reg_rst_n cut it short. Outputs change a
  // fixed delay after the sampling edge, as a host on its own clock would.
  task automatic access(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit done);
    int waited;
    longint start;
    realtime raise_time;
    realtime sample_time;
    bit watched;
    longint busy_at_raise;

    done = 0;
    rdata = '0;
    ack_cycle = -1;
    while (!reg_rst_n || csr_ack) begin
      @(posedge reg_clk or posedge reg_rst_n);
    end
    #(DRIVE_DELAY);
    start = cycle;
    raise_time = $realtime;
    sample_time = -1.0;
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = addr;
    csr_wdata = wdata;
    watched = load_watch && channel_key_install(write, addr);
    busy_at_raise = msec_tb.u_monitor.egress_busy;
    if (watched && load_from < 0) begin
      load_from = cycle;
      load_busy_from = busy_at_raise;
      load_channel_from = msec_tb.u_monitor.channel_beats;
    end

    // A register reset abandons the access at once
    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        csr_req = 1'b0;
        abandoned++;
        return;
      end
      if (sample_time < 0.0) begin
        sample_time = $realtime;
      end
      if (csr_ack) begin
        break;
      end
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("no csr_ack within %0d reg_clk cycles for %s of 0x%04h",
                       ACCESS_TIMEOUT, write ? "a write" : "a read", addr));
        #(DRIVE_DELAY);
        csr_req = 1'b0;
        done = 1;
        return;
      end
    end
    rdata = csr_rdata;
    ack_cycle = cycle;
    timed_access(write, addr, rdata, raise_time, sample_time);
    if (watched) begin
      load_mark(start, busy_at_raise);
    end
    #(DRIVE_DELAY);
    csr_req = 1'b0;
    csr_write = 1'($urandom);
    csr_addr = 16'($urandom);
    csr_wdata = $urandom;

    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n || !csr_ack) begin
        break;
      end
      waited++;
      if (waited > ACCESS_TIMEOUT) begin
        fail($sformatf("csr_ack stays high after csr_req fell (0x%04h)", addr));
        break;
      end
    end
    done = 1;
    accesses++;
    if (cycle - start > longest_access) begin
      longest_access = cycle - start;
    end
  endtask

  function automatic bit channel_key_install(logic write, logic [15:0] addr);
    return write && addr >= 16'h1000 && addr < 16'h9000 && (int'(addr[11:0]) & ~3) == CH_KEY_INSTALL;
  endfunction

  // Only accesses raised well clear of both resets count: 8 core_clk cycles
  // after core_rst_n rises, and after reg_rst_n the port's own wait for the
  // core half to become idle.
  function automatic void timed_access(logic write, logic [15:0] addr, logic [31:0] status,
                                       realtime raise_time, realtime sample_time);
    real core_period;
    real handshake;
    core_period = msec_tb.core_period;
    if (channel_key_install(write, addr) && status == 0) begin
      installs_done++;
    end
    if (!core_rst_n || !reg_rst_n
        || raise_time < core_rise_time + RESET_QUIET_CYCLES * core_period
        || raise_time < reg_rise_time + REG_IDLE_REG_CYCLES * msec_tb.reg_period
                                      + KEY_INSTALL_LIMIT * core_period) begin
      return;
    end
    handshake = ($realtime - sample_time) / core_period;
    if (addr < 16'h1000) begin
      if (shortest_global < 0.0 || handshake < shortest_global) begin
        shortest_global = handshake;
      end
    end else if (channel_key_install(write, addr) && status == 0) begin
      installs_timed++;
      if (handshake > longest_install) begin
        longest_install = handshake;
        longest_install_addr = addr;
        longest_install_cycle = cycle;
      end
    end else if (handshake > longest_other) begin
      longest_other = handshake;
      longest_other_addr = addr;
    end
  endfunction

  function automatic void load_mark(longint raised, longint busy_at_raise);
    real share;
    load_installs++;
    load_to = cycle;
    load_busy_to = msec_tb.u_monitor.egress_busy;
    load_channel_to = msec_tb.u_monitor.channel_beats;
    share = percent(load_busy_to - busy_at_raise, cycle - raised);
    if (load_lowest < 0.0 || share < load_lowest) begin
      load_lowest = share;
    end
  endfunction

  function automatic real percent(longint part, longint whole);
    return (whole <= 0) ? 0.0 : real'($rtoi(10000.0 * real'(part) / real'(whole) + 0.5)) / 100.0;
  endfunction

  function automatic real load_share();
    return percent(load_busy_to - load_busy_from, load_to - load_from);
  endfunction

  // A channel's beats against one beat in every NUM_CHANNELS cycles
  function automatic real load_channel_lowest();
    real lowest;
    lowest = -1.0;
    foreach (load_channel_to[c]) begin
      automatic real share = percent(longint'($size(load_channel_to)) * (load_channel_to[c] - load_channel_from[c]),
                                     load_to - load_from);
      if (lowest < 0.0 || share < lowest) begin
        lowest = share;
      end
    end
    return lowest;
  endfunction

  // Core clock cycles beyond the crossing, rounded to 0.01
  function automatic real beyond_crossing(real handshake);
    return real'($rtoi(100.0 * (handshake - shortest_global) + 0.5)) / 100.0;
  endfunction

  function automatic real install_cycles();
    return beyond_crossing(longest_install);
  endfunction

  function automatic real other_access_cycles();
    return beyond_crossing(longest_other);
  endfunction

  function automatic void final_check();
    if (installs_timed == 0) begin
      if (installs_done > 0) begin
        fail($sformatf("none of the %0d key installations could be timed", installs_done));
      end
      return;
    end
    if (shortest_global < 0.0) begin
      fail("key installations were timed, but no global register access to take the crossing from");
    end else if (install_cycles() > real'(KEY_INSTALL_LIMIT)) begin
      fail($sformatf("key installation at 0x%04h took %0.2f core_clk cycles beyond the crossing (acknowledged in cycle %0d), above the specification's %0d",
                     longest_install_addr, install_cycles(), longest_install_cycle, KEY_INSTALL_LIMIT));
    end
  endfunction

  // An access that reg_rst_n cut short is issued again after the reset, so
  // a list gives the same result wherever a reset falls.
  task automatic transfer(input bit write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic [31:0] rdata);
    bit done;
    do begin
      access(write, addr, wdata, rdata, done);
    end while (!done);
  endtask

  task automatic write_reg(input logic [15:0] addr, input logic [31:0] wdata,
                           output logic [31:0] status);
    transfer(1'b1, addr, wdata, status);
    if (status == 0) begin
      written(addr, wdata);
    end
  endtask

  task automatic read_reg(input logic [15:0] addr, output logic [31:0] rdata);
    transfer(1'b0, addr, '0, rdata);
  endtask

  // A new PN or key restarts the association's PN history in the checker
  function automatic void written(logic [15:0] addr, logic [31:0] wdata);
    int channel;
    int offset;
    if (addr < 16'h1000 || addr >= 16'h9000) begin
      return;
    end
    channel = int'(addr[15:12]) - 1;
    offset = int'(addr[11:0]) & ~3;
    if (offset == CH_KEY_INSTALL) begin
      msec_tb.u_checker.pn_restart(channel, int'(wdata[4:0]));
    end else if (offset >= 'h800 && (offset & 'h3F) == SA_PN_LO) begin
      msec_tb.u_checker.pn_restart(channel, (offset - 'h800) / 'h40);
    end
  endfunction

  function automatic string describe(string list, int index, logic [95:0] op);
    return $sformatf("%s op %0d (%02h addr 0x%04h data 0x%08h expect 0x%08h)",
                     list, index, op[95:88], op[79:64], op[63:32], op[31:0]);
  endfunction

  // Operation lists
  task automatic load_list(string name, bit required, output logic [95:0] list [$]);
    list.delete();
    if (!case_file_exists(name)) begin
      if (required) begin
        fail($sformatf("%s is missing", case_path(name)));
      end
      return;
    end
    for (int i = 0; i < MAX_OPS; i++) begin
      ops[i] = '0;
    end
    $readmemh(case_path(name), ops);
    for (int i = 0; i < MAX_OPS && ops[i][95:88] != OP_END; i++) begin
      list.push_back(ops[i]);
    end
  endtask

  task automatic run_op(string name, int index, logic [95:0] op);
    logic [31:0] result;
    longint start;
    case (op[95:88])
      OP_WRITE: begin
        write_reg(op[79:64], op[63:32], result);
        if (result !== op[31:0]) begin
          list_errors++;
          fail($sformatf("%s: status %0d", describe(name, index, op), result));
        end
      end
      OP_READ: begin
        read_reg(op[79:64], result);
        if (result !== op[31:0]) begin
          list_errors++;
          fail($sformatf("%s: read 0x%08h", describe(name, index, op), result));
        end
      end
      OP_WAIT: begin
        repeat (int'(op[63:32])) @(posedge core_clk);
      end
      OP_POLL: begin
        start = cycle;
        forever begin
          read_reg(op[79:64], result);
          if ((result & op[63:32]) === op[31:0]) begin
            break;
          end
          if (cycle - start > longint'(POLL_LIMIT)) begin
            list_errors++;
            fail($sformatf("%s: still 0x%08h after %0d cycles", describe(name, index, op),
                           result, POLL_LIMIT));
            break;
          end
        end
      end
      default: begin
        fail($sformatf("%s: unknown operation", describe(name, index, op)));
      end
    endcase
  endtask

  // Runs one operation list of the case; a missing optional list is skipped
  task automatic run_list(string name, bit required);
    logic [95:0] list [$];
    load_list(name, required, list);
    foreach (list[i]) begin
      run_op(name, i, list[i]);
    end
  endtask

endmodule
