// Request tap of one bank: a bypassable one-entry queue for each fabric port,
// and the tap output register that drives the bank's request pins.
module rcc_top_request_tap (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // REQUEST BUSES
  input  logic [1:0]        bus_valid,    // already decoded for this bank
  input  logic [1:0][323:0] bus_payload,  // {write, addr[34:9], half, id, be, data}
  output logic [1:0]        port_credit,

  // BANK
  output logic              req_valid,
  output logic              req_port,
  output logic              req_write,
  output logic [25:0]       req_addr,
  output logic              req_half,
  output logic [7:0]        req_id,
  output logic [255:0]      req_data,
  output logic [31:0]       req_be,
  input  logic              req_credit
);

  logic [1:0]        queue_valid;
  logic [1:0][323:0] queue_payload;
  logic [1:0]        candidate;
  logic [3:0]        source;
  logic [1:0]        bank_credits;
  logic              last_port;
  logic              grant;
  logic              forward;
  logic [323:0]      payload;

  // QUEUE ENTRIES
  // A port holds one credit for this tap, so its entry is empty whenever its
  // bus carries a request here, and the entry may load on every such request.
  for (genvar p = 0; p < 2; p++) begin : g_port
    logic         entry_clk;
    logic [323:0] stored;

    rcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (bus_valid[p]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= bus_payload[p];
    end

    assign queue_payload[p] = stored;

    assign candidate[p] = queue_valid[p] || bus_valid[p];
  end

  // PORT ARBITER
  always_comb begin
    if (candidate[0] && candidate[1]) begin
      grant = !last_port;
    end else begin
      grant = candidate[1];
    end
  end

  // A credit from the bank counts in the cycle it arrives. The tap output
  // register adds a cycle between a request leaving here and the bank's input
  // register, and the bank's two credits would otherwise return too late for
  // both ports to stream to one bank.
  assign forward = ((bank_credits != 2'd0) || req_credit) && (candidate != 2'b00);

  // One-hot select of the four sources keeps the mux to an AND-OR per bit
  assign source[0] = !grant && queue_valid[0];
  assign source[1] = !grant && !queue_valid[0];
  assign source[2] = grant && queue_valid[1];
  assign source[3] = grant && !queue_valid[1];
  assign payload = ({324{source[0]}} & queue_payload[0]) | ({324{source[1]}} & bus_payload[0])
                 | ({324{source[2]}} & queue_payload[1]) | ({324{source[3]}} & bus_payload[1]);

  // TAP OUTPUT REGISTER
  // The bank's request pins are driven from registers on the spine, so that
  // the wire to a bank's pins has the top's whole share of the crossing. With
  // the pins driven through the port arbiter, the taps of run 11 missed the
  // banks' budgets by 73 to 250 ps after the clock tree. The register loads
  // whenever a request is here, so its gate enable needs no bank credit.
  logic         out_clk;
  logic [323:0] out_payload;

  rcc_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (candidate != 2'b00),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_payload <= payload;
  end

  // BANK REQUEST
  assign req_write = out_payload[323];
  assign req_addr = out_payload[322:297];
  assign req_half = out_payload[296];
  assign req_id = out_payload[295:288];
  assign req_be = out_payload[287:256];
  assign req_data = out_payload[255:0];

  // STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= 2'b00;
      bank_credits <= 2'd0;
      last_port <= 1'b0;
      port_credit <= 2'b00;
      req_valid <= 1'b0;
      req_port <= 1'b0;
    end else begin
      for (int p = 0; p < 2; p++) begin
        queue_valid[p] <= candidate[p] && !(forward && grant == 1'(p));
        port_credit[p] <= forward && grant == 1'(p);
      end
      bank_credits <= bank_credits + 2'(req_credit) - 2'(forward);
      if (forward) begin
        last_port <= grant;
      end
      req_valid <= forward;
      req_port <= grant;
    end
  end

endmodule
