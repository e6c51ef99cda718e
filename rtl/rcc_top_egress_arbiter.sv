// Egress arbiter at the end of the chain: completion merge, region messages and the link output.
module rcc_top_egress_arbiter (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // CHAIN
  input  logic              chain_valid,
  input  logic [290:0]      chain_data,
  output logic              chain_credit,

  // BANKS 2 AND 3
  input  logic [1:0]        bank_valid,
  input  logic [1:0][287:0] bank_data,
  output logic [1:0]        bank_credit,

  // REGION MESSAGES FROM THE ALLOCATOR
  input  logic              message_valid,
  input  logic [2:0]        message_type,
  input  logic [22:0]       message_region,
  input  logic              message_poison,
  output logic              message_credit,
  input  logic              recall_home,
  output logic              recall_finished,
  output logic              recall_lost,
  output logic              evict_event,

  // LINK EGRESS
  output logic              lnk_out_valid,
  output logic [2:0]        lnk_out_type,
  output logic [28:0]       lnk_out_addr,
  output logic              lnk_out_beat,
  output logic              lnk_out_poison,
  output logic [255:0]      lnk_out_data,
  input  logic              lnk_out_credit
);

  localparam logic [2:0] TYPE_WRITEBACK   = 3'd2;
  localparam logic [2:0] TYPE_RELEASE     = 3'd3;
  localparam logic [2:0] TYPE_RECALL_DONE = 3'd4;
  localparam logic [2:0] TYPE_COMPLETE    = 3'd5;

  // Source of each bank's share: chain for banks 0, 1, 4 to 7, then banks 2 and 3
  localparam logic [15:0] SLOT_SOURCE = {2'd0, 2'd0, 2'd0, 2'd0, 2'd2, 2'd1, 2'd0, 2'd0};

  // SOURCE QUEUES
  logic [2:0]        in_valid;
  logic [2:0][3:0]   in_header;     // {last, type} of an arriving beat
  logic [2:0]        head_valid;
  logic [2:0][290:0] head_data;
  logic [1:0][287:0] bank_head;
  logic [2:0]        taking;        // heads leaving in this cycle, granted in the last

  assign in_valid = {bank_valid, chain_valid};
  assign in_header = {bank_data[1][287:284], bank_data[0][287:284], chain_data[287:284]};

  rcc_top_message_queue #(
    .WIDTH          (291),
    .DEPTH          (5),       // DOWNSTREAM_DEPTH of the egress stage
    .LAST_BIT       (287),
    .MESSAGE_CREDIT (1'b0),
    .BYPASS         (1'b0)
  ) u_chain_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (chain_valid),
    .in_data   (chain_data),
    .out_valid (head_valid[0]),
    .out_data  (head_data[0]),
    .out_whole (),
    .out_take  (taking[0]),
    .credit    ()
  );

  for (genvar i = 0; i < 2; i++) begin : g_bank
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
      .out_valid (head_valid[1 + i]),
      .out_data  (bank_head[i]),
      .out_whole (),
      .out_take  (taking[1 + i]),
      .credit    (bank_credit[i])
    );

    assign head_data[1 + i] = {3'(2 + i), bank_head[i]};
  end

  // HEADER COPIES
  // The arbiter keeps its own copy of the last bit and type of every beat in
  // each queue, with a one-hot pointer to the first beat not yet granted, so
  // that a grant depends on a few small registers rather than on the queues'
  // heads and their wide pointers. A beat granted in this cycle leaves its
  // queue in the next. Each copy has a place for every beat of the deepest
  // queue.
  logic [2:0][4:0][3:0] header;
  logic [2:0][4:0]      header_write;   // place of the next arriving beat
  logic [2:0][4:0]      header_read;    // place of the first beat not granted
  logic [2:0][2:0]      waiting;        // beats stored and not granted
  logic [2:0][2:0]      waiting_next;   // the same, with this cycle's arrival
  logic [2:0][3:0]      view;           // {last, type} of the first beat not granted
  logic [2:0]           view_valid;
  logic [2:0]           view_whole;
  logic [2:0]           view_last;
  logic [2:0]           view_complete;
  logic [2:0]           view_writeback;

  always_comb begin
    for (int s = 0; s < 3; s++) begin
      view[s] = '0;
      for (int i = 0; i < 5; i++) begin
        view[s] = view[s] | ({4{header_read[s][i]}} & header[s][i]);
      end
      view_valid[s] = (waiting[s] != 3'd0);
      view_last[s] = view[s][3];
      view_whole[s] = view[s][3] || waiting[s] >= 3'd2;
      view_complete[s] = (view[s][2:0] == TYPE_COMPLETE);
      view_writeback[s] = (view[s][2:0] == TYPE_WRITEBACK);
      waiting_next[s] = waiting[s] + 3'(in_valid[s]);
    end
  end

  // REGION MESSAGE QUEUE
  // Eight places, counted by the allocator through message_credit.
  logic [7:0][26:0] fifo_entry;
  logic [2:0]       fifo_read;
  logic [2:0]       fifo_write;
  logic [3:0]       fifo_count;     // messages not yet granted
  logic [26:0]      fifo_head;

  assign fifo_head = fifo_entry[fifo_read];

  // COMPLETION MERGE
  logic        region_valid;
  logic [2:0]  region_type;
  logic [22:0] region_address;
  logic        region_poison;
  logic [2:0]  complete_count;
  logic        complete_lost;

  // ARBITER
  // A grant is made from registers alone, and the granted beat loads the link
  // output register in the next cycle.
  logic [4:0]      link_credits;    // credits not yet spent by a grant
  logic [4:0]      link_credits_next;
  logic            can_send;
  logic            holding;         // beat 1 of a writeback is granted next
  logic [1:0]      held_source;
  logic [2:0]      pointer;
  logic [2:0][3:0] distance;        // slots from the pointer to each source's next slot
  logic            complete_open;
  logic [2:0]      ready_line;
  logic [2:0]      ready_complete;
  logic [2:0]      ready;
  logic [2:0]      win;
  logic [2:0]      win_slot;
  logic            grant_slot;
  logic            grant_region;
  logic            grant_fifo;
  logic [2:0]      grant;
  logic            grant_last;
  logic            grant_complete;
  logic            grant_send;
  logic [3:0]      grant_header;

  // GRANTED BEAT
  logic         taking_complete;
  logic [2:0]   taking_data;      // writeback data to the link
  logic [3:0]   taking_header;
  logic         sending_region;
  logic         sending_fifo;
  logic         send;
  logic         send_clk;
  logic [290:0] source_data;
  logic [2:0]   send_type;
  logic [28:0]  send_address;
  logic         send_line_beat;
  logic         send_poison;
  logic [255:0] send_data;

  assign can_send = (link_credits != 5'd0);
  assign link_credits_next = link_credits + 5'(lnk_out_credit);

  // Each source's next slot after the pointer depends on the pointer alone.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      distance[s] = 4'd8;
      for (int k = 8; k >= 1; k--) begin
        if (SLOT_SOURCE[2 * 3'(pointer + 3'(k)) +: 2] == 2'(s)) begin
          distance[s] = 4'(k);
        end
      end
    end
  end

  // A COMPLETE waits while a merged region message is waiting or is being
  // made from the eighth COMPLETE leaving in this cycle.
  assign complete_open = !region_valid && !(taking_complete && complete_count == 3'd7);

  // The egress stage sends the two beats of a writeback in consecutive
  // cycles, so a chain message may start on its first beat; a bank message
  // here must be whole first.
  always_comb begin
    for (int s = 0; s < 3; s++) begin
      ready_complete[s] = view_valid[s] && view_complete[s] && complete_open;
      ready_line[s] = view_valid[s] && !view_complete[s] && (view_whole[s] || s == 0) && can_send;
    end
  end

  assign ready = ready_line | ready_complete;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      win[a] = ready[a];
      for (int b = 0; b < 3; b++) begin
        if (b != a && ready[b] && distance[b] < distance[a]) begin
          win[a] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    win_slot = '0;
    for (int s = 0; s < 3; s++) begin
      win_slot = win_slot | ({3{win[s]}} & 3'(pointer + distance[s][2:0]));
    end
  end

  // Region messages go first: at most one merged completion is waiting, and
  // the allocator's queue is short. A held writeback keeps the link until its
  // beat 1 is granted.
  assign grant_region = !holding && region_valid && can_send;
  assign grant_fifo = !holding && !region_valid && fifo_count != 4'd0 && can_send;
  assign grant_slot = !holding && !grant_region && !grant_fifo;

  always_comb begin
    if (holding) begin
      grant = 3'b000;
      grant[held_source] = can_send;
    end else begin
      grant = {3{grant_slot}} & win;
    end
    grant_last = holding || |(win & view_last);
    grant_complete = |(grant & ready_complete);
    grant_send = holding ? can_send : (grant_region || grant_fifo || |(grant & ready_line));
    grant_header = '0;
    for (int s = 0; s < 3; s++) begin
      grant_header = grant_header | ({4{grant[s]}} & view[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_write <= {3{5'b00001}};
      header_read <= {3{5'b00001}};
      waiting <= '0;
      link_credits <= 5'd0;
      holding <= 1'b0;
      held_source <= 2'd0;
      pointer <= 3'd7;
      taking <= 3'b000;
      taking_complete <= 1'b0;
      taking_data <= 3'b000;
      sending_region <= 1'b0;
      sending_fifo <= 1'b0;
      send <= 1'b0;
      chain_credit <= 1'b0;
    end else begin
      for (int s = 0; s < 3; s++) begin
        if (in_valid[s]) begin
          header_write[s] <= {header_write[s][3:0], header_write[s][4]};
        end
        if (grant[s]) begin
          header_read[s] <= {header_read[s][3:0], header_read[s][4]};
        end
        waiting[s] <= grant[s] ? waiting_next[s] - 3'd1 : waiting_next[s];
      end
      link_credits <= grant_send ? link_credits_next - 5'd1 : link_credits_next;

      // Grant held through a writeback
      if (|grant) begin
        holding <= !grant_last;
        held_source <= grant[2] ? 2'd2 : {1'b0, grant[1]};
      end
      if (grant_slot && |win) begin
        pointer <= win_slot;
      end

      taking <= grant;
      taking_complete <= grant_complete;
      taking_data <= grant & view_writeback;
      sending_region <= grant_region;
      sending_fifo <= grant_fifo;
      send <= grant_send;

      // The chain's credit returns in the cycle its beat leaves the queue
      // rather than one later, which keeps the loop through the egress stage
      // at four cycles.
      chain_credit <= grant[0];
    end
  end

  for (genvar s = 0; s < 3; s++) begin : g_header
    for (genvar i = 0; i < 5; i++) begin : g_place
      always_ff @(posedge clk) begin
        if (in_valid[s] && header_write[s][i]) begin
          header[s][i] <= in_header[s];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    taking_header <= grant_header;
  end

  always_comb begin
    source_data = '0;
    send_data = '0;
    send_poison = 1'b0;
    for (int i = 0; i < 3; i++) begin
      source_data = source_data | ({291{taking[i]}} & head_data[i]);
      send_data = send_data | ({256{taking_data[i]}} & head_data[i][255:0]);
      send_poison = send_poison | (taking_data[i] && head_data[i][256]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_read <= 3'd0;
      fifo_write <= 3'd0;
      fifo_count <= 4'd0;
      message_credit <= 1'b0;
      region_valid <= 1'b0;
      region_type <= TYPE_RELEASE;
      region_address <= 23'd0;
      region_poison <= 1'b0;
      complete_count <= 3'd0;
      complete_lost <= 1'b0;
      recall_finished <= 1'b0;
      recall_lost <= 1'b0;
      evict_event <= 1'b0;
      lnk_out_valid <= 1'b0;
    end else begin
      // Allocator messages
      if (message_valid) begin
        fifo_entry[fifo_write] <= {message_type, message_region, message_poison};
        fifo_write <= fifo_write + 3'd1;
      end
      if (sending_fifo) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(message_valid) - 4'(grant_fifo);
      message_credit <= sending_fifo;

      // Eight completions make one release or recall-done
      if (taking_complete) begin
        if (complete_count == 3'd7) begin
          region_valid <= 1'b1;
          region_type <= recall_home ? TYPE_RECALL_DONE : TYPE_RELEASE;
          region_address <= source_data[283:261];
          region_poison <= recall_home && (complete_lost || source_data[256]);
          recall_lost <= complete_lost || source_data[256];
          complete_lost <= 1'b0;
        end else begin
          complete_lost <= complete_lost || source_data[256];
        end
        complete_count <= complete_count + 3'd1;
      end
      if (grant_region) begin
        region_valid <= 1'b0;
      end
      recall_finished <= sending_region;
      evict_event <= sending_region && region_type == TYPE_RELEASE;

      lnk_out_valid <= send;
    end
  end

  // LINK OUTPUT REGISTER
  always_comb begin
    if (sending_region) begin
      send_type = region_type;
      send_address = {region_address, 6'd0};
      send_line_beat = 1'b0;
    end else if (sending_fifo) begin
      send_type = fifo_head[26:24];
      send_address = {fifo_head[23:1], 6'd0};
      send_line_beat = 1'b0;
    end else begin
      send_type = source_data[286:284];
      send_address = {source_data[283:258], source_data[290:288]};
      send_line_beat = source_data[257];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_out_type <= 3'd0;
      lnk_out_addr <= 29'd0;
      lnk_out_beat <= 1'b0;
      lnk_out_poison <= 1'b0;
    end else if (send) begin
      lnk_out_type <= send_type;
      lnk_out_addr <= send_address;
      lnk_out_beat <= send_line_beat;
      lnk_out_poison <= sending_region ? region_poison : sending_fifo ? fifo_head[0] : send_poison;
    end
  end

  rcc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    lnk_out_data <= send_data;
  end

  // CHECKS
  // The header copies agree with the queues: a granted beat is the head that
  // leaves its queue in the next cycle, and a held writeback's beat 1 is
  // stored when it is granted.
  assert property (@(negedge clk) disable iff (!rst_n)
                   !(|taking) || (head_valid & taking) != '0 && source_data[287:284] == taking_header);
  assert property (@(negedge clk) disable iff (!rst_n) !(holding && |grant) || view_valid[held_source]);

endmodule
