// Egress chain stage: per-message round robin over its banks into the chain register.
module rcc_top_egress_stage #(
  parameter int                     INPUTS = 6,
  parameter logic [3*INPUTS-1:0] BANKS  = {3'd7, 3'd6, 3'd5, 3'd4, 3'd1, 3'd0}
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // BANK EGRESS, {last, type, addr[34:9], beat, poison, data}
  input  logic [INPUTS-1:0]        bank_valid,
  input  logic [INPUTS-1:0][287:0] bank_data,
  output logic [INPUTS-1:0]        bank_credit,

  // CHAIN REGISTER, {bank, last, type, addr[34:9], beat, poison, data}
  input  logic                     downstream_credit,
  output logic                     chain_valid,
  output logic [290:0]             chain_data
);

  // Beats of room in the queue behind the chain register. A credit comes back
  // four cycles after its grant at the earliest, and a writeback is granted
  // only with room for both beats, so five keep writebacks at a beat a cycle.
  localparam logic [2:0] DOWNSTREAM_DEPTH = 3'd5;

  logic [INPUTS-1:0]        head_valid;
  logic [INPUTS-1:0][287:0] head_data;
  logic [INPUTS-1:0]        head_whole;
  logic [INPUTS-1:0]        head_take;
  logic [INPUTS-1:0]        head_last;

  // INPUT QUEUES
  // Two messages each, one for each egress credit that the bank holds. Egress
  // is not latency critical, so the queues are not bypassed.
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    rcc_top_message_queue #(
      .WIDTH          (288),
      .DEPTH          (4),
      .LAST_BIT       (287),
      .MESSAGE_CREDIT (1'b1),
      .BYPASS         (1'b0)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (bank_valid[i]),
      .in_data   (bank_data[i]),
      .out_valid (head_valid[i]),
      .out_data  (head_data[i]),
      .out_whole (head_whole[i]),
      .out_take  (head_take[i]),
      .credit    (bank_credit[i])
    );

    assign head_last[i] = head_data[i][287];
  end

  // ARBITER
  // A message won in one cycle leaves its queue and loads the chain register
  // from the next, which keeps the search off the wide select and the head
  // registers' load. A queue that is sending in this cycle takes no part in
  // the search, since its next head is not known yet.
  logic [INPUTS-1:0] take;        // heads leaving in this cycle
  logic [INPUTS-1:0] select;      // the same, for the chain register
  logic              send;        // the same, for the chain register's gate
  logic              take_more;   // beat 0 of a two-beat message is leaving
  logic [2:0]              pointer;
  logic [2:0]              credits;
  logic [2:0]              available;
  logic                    room_one;
  logic                    room_two;
  logic [INPUTS-1:0][2:0]  distance;    // search order after the pointer, from 1
  logic [INPUTS-1:0]       ready;
  logic [INPUTS-1:0]       win;
  logic                    found;
  logic [2:0]              found_input;
  logic                    two_beats;
  logic                    start;
  logic [INPUTS-1:0]       grant;
  logic [287:0]            send_data;
  logic [2:0]              send_bank;
  logic                    send_clk;

  assign available = credits + 3'(downstream_credit);
  assign room_one = (credits != 3'd0) || downstream_credit;
  assign room_two = (credits >= 3'd2) || (credits == 3'd1 && downstream_credit);

  // A message is granted only whole and with room behind for all its beats,
  // so that a writeback leaves here in two consecutive cycles. The search
  // order depends on the pointer alone, and each input wins when no input
  // ahead of it is ready.
  always_comb begin
    for (int i = 0; i < INPUTS; i++) begin
      distance[i] = (3'(i) > pointer) ? 3'(i) - pointer : 3'(i + INPUTS) - pointer;
      ready[i] = !take[i] && head_valid[i] && head_whole[i] && (head_last[i] ? room_one : room_two);
    end
    for (int a = 0; a < INPUTS; a++) begin
      win[a] = ready[a];
      for (int b = 0; b < INPUTS; b++) begin
        if (b != a && ready[b] && distance[b] < distance[a]) begin
          win[a] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    found_input = pointer;
    for (int i = 0; i < INPUTS; i++) begin
      if (win[i]) begin
        found_input = 3'(i);
      end
    end
  end

  assign found = |ready;
  assign two_beats = |(win & ~head_last);
  assign start = found && !take_more;
  assign head_take = take;
  assign grant = {INPUTS{start}} & win;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take <= '0;
      send <= 1'b0;
      take_more <= 1'b0;
      pointer <= 3'(INPUTS - 1);
      credits <= DOWNSTREAM_DEPTH;
      chain_valid <= 1'b0;
    end else begin
      if (!take_more) begin
        take <= grant;
        send <= start;
      end
      take_more <= start && two_beats;
      if (start) begin
        pointer <= found_input;
      end
      credits <= !start ? available : two_beats ? available - 3'd2 : available - 3'd1;
      chain_valid <= |take;
    end
  end

  // CHAIN REGISTER
  // The queues and the chain register sit apart on the spine, so the grant is
  // kept in separate registers for each. The selects have no reset, to keep
  // synthesis from merging them with the takes. They load zeros during reset,
  // since no queue holds a message then.
  always_ff @(posedge clk) begin
    if (!take_more) begin
      select <= grant;
    end
  end

  always_comb begin
    send_data = '0;
    send_bank = '0;
    for (int i = 0; i < INPUTS; i++) begin
      send_data = send_data | ({288{select[i]}} & head_data[i]);
      send_bank = send_bank | ({3{select[i]}} & BANKS[3 * i +: 3]);
    end
  end

  rcc_clock_gate u_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    chain_data <= {send_bank, send_data};
  end

  // CHECKS
  assert property (@(negedge clk) disable iff (!rst_n) (take & (take - 1'b1)) == '0);

  // The chain register's copies of the grant agree with the takes.
  assert property (@(negedge clk) disable iff (!rst_n) select == take && send == |take);

  // A beat 0 in the chain register has its beat 1 leaving the same bank's queue.
  assert property (@(negedge clk) disable iff (!rst_n)
                   !(chain_valid && !chain_data[287]) || (|take && send_bank == chain_data[290:288]));

endmodule
