// Constants, run state and helpers of the msec_tb testbench
`timescale 1ns/1ps

package msec_tb_pkg;

  // Run state
  string  test_name = "";
  string  case_root = "tests/cases";
  longint cycle = 0;
  int     errors = 0;
  int     errors_printed = 0;
  int     error_print_limit = 40;

  // Block sizes
  localparam int NUM_PORTS = 48;
  localparam int PORTS_PER_CHANNEL = 6;

  // Vector storage
  localparam int MAX_WORDS = 1 << 17;
  localparam int MAX_OPS = 1 << 13;
  localparam int MAX_PARAMS = 4096;
  localparam int MAX_FRAME_BEATS = 130;

  // Word kinds of ingress.hex and expected.hex
  localparam logic [3:0] KIND_HEADER = 4'hA;
  localparam logic [3:0] KIND_BEAT = 4'hB;
  localparam logic [3:0] KIND_END = 4'hF;

  // Register operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_WAIT = 8'h03;
  localparam logic [7:0] OP_POLL = 8'h04;

  // Registers the bench interprets itself
  localparam logic [15:0] ADDR_CAPABILITY = 16'h0004;
  localparam int          CH_KEY_INSTALL = 'h010;
  localparam int          SA_PN_LO = 'h10;

  // Timing rules, in core_clk cycles unless named otherwise
  localparam int CORE_RESET_CYCLES = 16;
  localparam int REG_RESET_CYCLES = 4;
  localparam int RESET_EFFECT_CYCLES = 5;
  localparam int RESET_QUIET_CYCLES = 8;
  // Credit returns up to the 5th cycle after core_rst_n rises are ignored
  localparam int CREDIT_IGNORED_CYCLES = 6;
  localparam int MAC_RELEASE_CYCLES = 8;
  localparam int PAUSE_REACTION_CYCLES = 8;
  localparam int FRAME_START_LIMIT = 2;
  localparam int FRAME_START_WINDOW = 16;
  localparam int CREDIT_LATENCY_LIMIT = 42;
  localparam int CREDIT_TO_BEAT_LIMIT = 150;
  localparam int CREDIT_COUNT_MAX = 255;
  localparam int KEY_INSTALL_LIMIT = 124;
  // After reg_rst_n rises the register port may wait this many reg_clk
  // cycles, plus the rest of an access already taken, before a new request
  localparam int REG_IDLE_REG_CYCLES = 6;

  // Line timing in tenths of a cycle: 52.8 cycles a beat, and 20 bytes of
  // preamble and gap a frame at 3.3 cycles a byte
  localparam int BEAT_TENTHS = 528;
  localparam int GAP_TENTHS = 660;

  function automatic string case_path(string name);
    return $sformatf("%s/%s/%s", case_root, test_name, name);
  endfunction

  function automatic bit case_file_exists(string name);
    int fd;
    fd = $fopen(case_path(name), "r");
    if (fd == 0) begin
      return 0;
    end
    $fclose(fd);
    return 1;
  endfunction

  function automatic void fail(string message);
    errors++;
    if (errors_printed < error_print_limit) begin
      errors_printed++;
      $display("ERROR cycle %0d: %s", cycle, message);
    end else if (errors_printed == error_print_limit) begin
      errors_printed++;
      $display("ERROR cycle %0d: further errors are counted but not printed", cycle);
    end
  endfunction

  // Counts a repeated failure whose first instances were already printed
  function automatic void fail_again();
    errors++;
  endfunction

  function automatic void note(string message);
    $display("note  cycle %0d: %s", cycle, message);
  endfunction

  // First differing byte of two beats among the valid bytes, or -1
  function automatic int first_diff_byte(logic [127:0] got, logic [127:0] want, int valid_bytes);
    for (int b = 0; b < valid_bytes; b++) begin
      if (got[127 - 8 * b -: 8] !== want[127 - 8 * b -: 8]) begin
        return b;
      end
    end
    return -1;
  endfunction

  function automatic int bytes_of(logic [3:0] code);
    return (code == 4'd0) ? 16 : int'(code);
  endfunction

endpackage
