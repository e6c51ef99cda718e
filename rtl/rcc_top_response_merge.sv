// Response merge stage: per-message round robin over its banks into one register.
module rcc_top_response_merge #(
  parameter int INPUTS      = 3,
  parameter int QUEUE_DEPTH = 3    // beats of room in each port's queue behind the merge register
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,

  // BANK RESPONSES, {port, id, write, last, err, data}
  input  logic [INPUTS-1:0]        bank_valid,
  input  logic [INPUTS-1:0][267:0] bank_data,
  output logic [INPUTS-1:0]        bank_credit,

  // MERGE REGISTER
  input  logic [1:0]               downstream_credit,   // per fabric port
  output logic                     merge_valid,
  output logic [267:0]             merge_data
);

  logic [INPUTS-1:0]        head_valid;
  logic [INPUTS-1:0][267:0] head_data;
  logic [INPUTS-1:0]        head_take;
  logic [INPUTS-1:0]        head_last;
  logic [INPUTS-1:0]        head_port;

  // INPUT QUEUES
  // Two messages each, one for each response credit that the bank holds.
  for (genvar i = 0; i < INPUTS; i++) begin : g_input
    rcc_top_message_queue #(
      .WIDTH          (268),
      .DEPTH          (4),
      .LAST_BIT       (257),
      .MESSAGE_CREDIT (1'b1)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (bank_valid[i]),
      .in_data   (bank_data[i]),
      .out_valid (head_valid[i]),
      .out_data  (head_data[i]),
      .out_whole (),
      .out_take  (head_take[i]),
      .credit    (bank_credit[i])
    );

    assign head_last[i] = head_data[i][257];
    assign head_port[i] = head_data[i][267];
  end

  // ARBITER
  // Round robin from the input after the last one that started a message.
  function automatic logic [INPUTS-1:0][INPUTS-1:0][INPUTS-1:0] order_table();
    for (int p = 0; p < INPUTS; p++) begin
      for (int i = 0; i < INPUTS; i++) begin
        for (int j = 0; j < INPUTS; j++) begin
          order_table[p][i][j] = (j + 2 * INPUTS - p - 1) % INPUTS < (i + 2 * INPUTS - p - 1) % INPUTS;
        end
      end
    end
  endfunction

  localparam logic [INPUTS-1:0][INPUTS-1:0][INPUTS-1:0] AHEAD = order_table();  // [pointer][input]: inputs before it

  logic                    holding;
  logic [INPUTS-1:0]       held;
  logic [1:0]              pointer;
  logic [1:0]              next_pointer;
  logic [1:0][2:0]         credits;
  logic [1:0][2:0]         available;
  logic [1:0][1:0]         room;       // [port]: {two beats, one beat}
  logic [INPUTS-1:0]       eligible;
  logic [INPUTS-1:0]       grant;
  logic [INPUTS-1:0]       chosen;
  logic                    send;
  logic                    start;
  logic                    start_port;
  logic                    start_last;
  logic [267:0]            send_data;
  logic                    send_clk;

  // A message starts only when its port's queue behind has room for all its
  // beats, so that its beats leave here in consecutive cycles. Each port has
  // its own queue, so a port that is busy never holds up the other.
  for (genvar p = 0; p < 2; p++) begin : g_room
    assign available[p] = credits[p] + 3'(downstream_credit[p]);
    assign room[p][0] = (credits[p] != 3'd0) || downstream_credit[p];
    assign room[p][1] = (credits[p] >= 3'd2) || ((credits[p] != 3'd0) && downstream_credit[p]);
  end

  always_comb begin
    next_pointer = 2'd0;
    for (int i = 0; i < INPUTS; i++) begin
      eligible[i] = head_valid[i] && room[head_port[i]][!head_last[i]];
    end
    for (int i = 0; i < INPUTS; i++) begin
      grant[i] = eligible[i] && ((eligible & AHEAD[pointer][i]) == '0);
      next_pointer = next_pointer | ({2{grant[i]}} & 2'(i));
    end
  end

  assign chosen = holding ? held : grant;
  assign send = holding ? ((head_valid & held) != '0) : (eligible != '0);
  assign start = send && !holding;
  assign start_port = (grant & head_port) != '0;
  assign start_last = (grant & head_last) != '0;
  assign head_take = {INPUTS{send}} & chosen;

  always_comb begin
    send_data = '0;
    for (int i = 0; i < INPUTS; i++) begin
      send_data = send_data | ({268{chosen[i]}} & head_data[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      held <= '0;
      pointer <= 2'(INPUTS - 1);
      credits <= {3'(QUEUE_DEPTH), 3'(QUEUE_DEPTH)};
      merge_valid <= 1'b0;
    end else begin
      if (send) begin
        holding <= !send_data[257];
        held <= chosen;
      end
      if (start) begin
        pointer <= next_pointer;
      end
      credits[0] <= available[0] - ((start && !start_port) ? (start_last ? 3'd1 : 3'd2) : 3'd0);
      credits[1] <= available[1] - ((start && start_port) ? (start_last ? 3'd1 : 3'd2) : 3'd0);
      merge_valid <= send;
    end
  end

  // A port's queue has QUEUE_DEPTH places, and a credit comes back for each
  // beat that leaves it.
  assert property (@(negedge clk) disable iff (!rst_n) available[0] <= 3'(QUEUE_DEPTH));
  assert property (@(negedge clk) disable iff (!rst_n) available[1] <= 3'(QUEUE_DEPTH));

  // MERGE REGISTER
  rcc_clock_gate u_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    merge_data <= send_data;
  end

endmodule
