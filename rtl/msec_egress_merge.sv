// Egress merge. A round robin grants one channel a cycle among those whose
// registered out_req is high, and the granted channel answers two cycles after
// the grant reaches its pin. The eight registered out_ buses are AND-ORed,
// masked by their out_valid, straight into the egress register at the east
// edge. At most one channel answers in a cycle because grants are one-hot.
module msec_egress_merge (
  input  logic                  clk,
  input  logic                  rst_n,

  // channel side
  input  logic [7:0]            out_req,
  output logic [7:0]            out_grant,
  input  logic [7:0]            out_valid,
  input  logic [7:0][127:0]     out_data,
  input  logic [7:0][2:0]       out_port,
  input  logic [7:0]            out_last,
  input  logic [7:0][3:0]       out_bytes,

  // east edge
  output logic                  egr_valid,
  output logic [127:0]          egr_data,
  output logic [5:0]            egr_port,
  output logic                  egr_last,
  output logic [3:0]            egr_bytes
);

  // Channel pin registers
  logic [7:0]        req_q;
  logic [7:0]        valid_q;
  logic [7:0][127:0] data_q;
  logic [7:0][2:0]   port_q;
  logic [7:0]        last_q;
  logic [7:0][3:0]   bytes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_q <= 8'd0;
      valid_q <= 8'd0;
    end else begin
      req_q <= out_req;
      valid_q <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= out_data;
    port_q <= out_port;
    last_q <= out_last;
    bytes_q <= out_bytes;
  end

  // Round robin. above_q marks the channels after the last one granted, which
  // go first. A lone requester is granted again every cycle, so one busy
  // channel can send a beat every cycle.
  logic [7:0] above_q;
  logic [7:0] grant_q;
  logic [7:0] masked;
  logic [7:0] first_masked;
  logic [7:0] first_any;
  logic [7:0] grant_next;

  assign masked = req_q & above_q;
  assign first_masked = masked & (~masked + 8'd1);
  assign first_any = req_q & (~req_q + 8'd1);
  assign grant_next = (masked != 8'd0) ? first_masked : first_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above_q <= 8'd0;
      grant_q <= 8'd0;
    end else begin
      grant_q <= grant_next;
      if (grant_next != 8'd0) begin
        above_q <= ~((grant_next << 1) - 8'd1);
      end
    end
  end

  assign out_grant = grant_q;

  // AND-OR merge, in the order that the channels stand along the spine.
  // Channels c and c + 4 face each other across the spine, so each pair's
  // two masked buses are ORed first, and the pairs then join west to east:
  // the partial sums are kept as wires so that synthesis keeps this order
  // and each bit crosses each stretch of the spine once. The global port
  // number is 6c plus the local port, formed per channel ahead of the OR.
  localparam int Pairs = 4;
  (* keep *) logic [Pairs-1:0][127:0] pair_data;
  (* keep *) logic [Pairs-1:0][5:0]   pair_port;
  (* keep *) logic [Pairs-1:0]        pair_last;
  (* keep *) logic [Pairs-1:0][3:0]   pair_bytes;
  (* keep *) logic [Pairs-1:0][127:0] sum_data;
  (* keep *) logic [Pairs-1:0][5:0]   sum_port;
  (* keep *) logic [Pairs-1:0]        sum_last;
  (* keep *) logic [Pairs-1:0][3:0]   sum_bytes;
  logic [127:0] merged_data;
  logic [5:0]   merged_port;
  logic         merged_last;
  logic [3:0]   merged_bytes;

  always_comb begin
    for (int p = 0; p < Pairs; p++) begin
      pair_data[p] = (data_q[p] & {128{valid_q[p]}})
                   | (data_q[p + Pairs] & {128{valid_q[p + Pairs]}});
      pair_port[p] = ((6'(6 * p) + 6'(port_q[p])) & {6{valid_q[p]}})
                   | ((6'(6 * (p + Pairs)) + 6'(port_q[p + Pairs])) & {6{valid_q[p + Pairs]}});
      pair_last[p] = (last_q[p] & valid_q[p]) | (last_q[p + Pairs] & valid_q[p + Pairs]);
      pair_bytes[p] = (bytes_q[p] & {4{valid_q[p]}})
                    | (bytes_q[p + Pairs] & {4{valid_q[p + Pairs]}});
    end
  end

  always_comb begin
    sum_data[0] = pair_data[0];
    sum_port[0] = pair_port[0];
    sum_last[0] = pair_last[0];
    sum_bytes[0] = pair_bytes[0];
    for (int p = 1; p < Pairs; p++) begin
      sum_data[p] = sum_data[p - 1] | pair_data[p];
      sum_port[p] = sum_port[p - 1] | pair_port[p];
      sum_last[p] = sum_last[p - 1] | pair_last[p];
      sum_bytes[p] = sum_bytes[p - 1] | pair_bytes[p];
    end
  end

  assign merged_data = sum_data[Pairs - 1];
  assign merged_port = sum_port[Pairs - 1];
  assign merged_last = sum_last[Pairs - 1];
  assign merged_bytes = sum_bytes[Pairs - 1];

  // East-edge register
  logic         egress_valid_q;
  logic [127:0] egress_data_q;
  logic [5:0]   egress_port_q;
  logic         egress_last_q;
  logic [3:0]   egress_bytes_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid_q <= 1'b0;
    end else begin
      egress_valid_q <= (valid_q != 8'd0);
    end
  end

  always_ff @(posedge clk) begin
    egress_data_q <= merged_data;
    egress_port_q <= merged_port;
    egress_last_q <= merged_last;
    egress_bytes_q <= merged_bytes;
  end

  assign egr_valid = egress_valid_q;
  assign egr_data = egress_data_q;
  assign egr_port = egress_port_q;
  assign egr_last = egress_last_q;
  assign egr_bytes = egress_bytes_q;

endmodule
