// Inputs of the port arbiters: banks 0, 4 and 6 and the two merge registers.
module rcc_top_response_buffer #(
  parameter int MERGE_QUEUE_DEPTH = 3    // beats, for each merge and port
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // BANKS 0, 4, 6
  input  logic [2:0]          bank_valid,
  input  logic [2:0][267:0]   bank_data,
  output logic [2:0]          bank_credit,

  // MERGE REGISTERS 1-5-7 AND 2-3
  input  logic [1:0]          merge_valid,
  input  logic [1:0][267:0]   merge_data,
  output logic [1:0][1:0]     merge_credit,   // [merge][port]

  // PORT ARBITERS
  output logic [1:0][4:0]         source_valid,
  output logic [1:0][4:0][267:0]  source_data,
  input  logic [1:0][4:0]         source_take
);

  logic [2:0]         bank_head_valid;
  logic [2:0][267:0]  bank_head_data;

  // BANK QUEUES
  // Two messages each, one for each response credit that the bank holds.
  for (genvar i = 0; i < 3; i++) begin : g_bank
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
      .out_valid (bank_head_valid[i]),
      .out_data  (bank_head_data[i]),
      .out_whole (),
      .out_take  (source_take[0][i] || source_take[1][i]),
      .credit    (bank_credit[i])
    );

    for (genvar p = 0; p < 2; p++) begin : g_port
      assign source_valid[p][i] = bank_head_valid[i] && (bank_head_data[i][267] == 1'(p));
      assign source_data[p][i] = bank_head_data[i];
    end
  end

  // MERGE QUEUES
  // Each merge register feeds a queue for each port, so that a message waiting
  // for a busy port never holds up the other port.
  for (genvar i = 0; i < 2; i++) begin : g_merge
    for (genvar p = 0; p < 2; p++) begin : g_port
      rcc_top_message_queue #(
        .WIDTH          (268),
        .DEPTH          (MERGE_QUEUE_DEPTH),
        .LAST_BIT       (257),
        .MESSAGE_CREDIT (1'b0)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .scan_en   (scan_en),
        .in_valid  (merge_valid[i] && (merge_data[i][267] == 1'(p))),
        .in_data   (merge_data[i]),
        .out_valid (source_valid[p][3 + i]),
        .out_data  (source_data[p][3 + i]),
        .out_whole (),
        .out_take  (source_take[p][3 + i]),
        .credit    (merge_credit[i][p])
      );
    end
  end

endmodule
