// Fabric port: input register and tap credits, response arbiter and output register.
module rcc_top_fabric_port (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              init_done,

  // FABRIC REQUEST
  input  logic              fab_req_valid,
  output logic              fab_req_ready,
  input  logic              fab_req_write,
  input  logic [29:0]       fab_req_addr,
  input  logic [7:0]        fab_req_id,
  input  logic [255:0]      fab_req_data,
  input  logic [31:0]       fab_req_be,

  // REQUEST BUS
  output logic              bus_valid,
  output logic [7:0]        bus_select,
  output logic [323:0]      bus_payload,
  input  logic [7:0]        tap_credit,

  // RESPONSE SOURCES: BANK 0, BANK 4, BANK 6, MERGE 1-5-7, MERGE 2-3
  input  logic [4:0]        source_valid,
  input  logic [4:0][267:0] source_data,
  output logic [4:0]        source_take,

  // FABRIC RESPONSE
  output logic              fab_rsp_valid,
  input  logic              fab_rsp_ready,
  output logic [7:0]        fab_rsp_id,
  output logic [255:0]      fab_rsp_data,
  output logic              fab_rsp_last,
  output logic              fab_rsp_write,
  output logic              fab_rsp_err
);

  // Source of each bank's share in the weighted round robin
  localparam logic [23:0] SLOT_SOURCE = {3'd3, 3'd2, 3'd3, 3'd1, 3'd4, 3'd4, 3'd3, 3'd0};

  logic         ready;
  logic         input_valid;
  logic [7:0]   input_select;
  logic [323:0] input_payload;
  logic [7:0]   credits;
  logic         dispatch;
  logic         accept;
  logic         accept_clk;

  // INPUT REGISTER
  assign dispatch = input_valid && ((input_select & credits) != 8'h00);
  assign ready = init_done && (!input_valid || dispatch);
  assign accept = fab_req_valid && ready;
  assign fab_req_ready = ready;

  rcc_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (accept_clk)
  );

  always_ff @(posedge accept_clk) begin
    input_payload <= {fab_req_write, fab_req_addr[29:4], fab_req_addr[0], fab_req_id, fab_req_be, fab_req_data};
    input_select <= 8'h01 << fab_req_addr[3:1];
  end

  // A port starts with the credit of every tap, because each tap entry is empty
  // after reset; the bank behind it is guarded by the tap's own credits.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      credits <= 8'hFF;
    end else begin
      input_valid <= accept || (input_valid && !dispatch);
      credits <= (credits & ~(dispatch ? input_select : 8'h00)) | tap_credit;
    end
  end

  assign bus_valid = dispatch;
  assign bus_select = input_select;
  assign bus_payload = input_payload;

  // RESPONSE ARBITER
  // The sources' order after each pointer value comes from a table, so that the
  // grant is a few gates from the valids and the 268-bit select is one-hot.
  function automatic logic [7:0][4:0][4:0] order_table();
    int distance [5];
    for (int p = 0; p < 8; p++) begin
      for (int i = 0; i < 5; i++) begin
        distance[i] = 9;
      end
      for (int k = 8; k >= 1; k--) begin
        distance[SLOT_SOURCE[3 * ((p + k) % 8) +: 3]] = k;
      end
      for (int i = 0; i < 5; i++) begin
        for (int j = 0; j < 5; j++) begin
          order_table[p][i][j] = distance[j] < distance[i];
        end
      end
    end
  endfunction

  function automatic logic [7:0][4:0][2:0] slot_table();
    for (int p = 0; p < 8; p++) begin
      for (int k = 8; k >= 1; k--) begin
        slot_table[p][SLOT_SOURCE[3 * ((p + k) % 8) +: 3]] = 3'((p + k) % 8);
      end
    end
  endfunction

  localparam logic [7:0][4:0][4:0] AHEAD = order_table();     // [pointer][source]: sources before it
  localparam logic [7:0][4:0][2:0] NEXT_SLOT = slot_table();  // [pointer][source]: its first slot

  logic         output_valid;
  logic [10:0]  output_header;  // {id, write, last, err}
  logic [255:0] output_data;
  logic         output_free;
  logic         holding;
  logic [4:0]   held;
  logic [2:0]   pointer;
  logic [2:0]   next_pointer;
  logic [4:0]   grant;
  logic [4:0]   select;
  logic         take;
  logic         take_clk;
  logic [267:0] take_data;

  always_comb begin
    next_pointer = 3'd0;
    for (int i = 0; i < 5; i++) begin
      grant[i] = source_valid[i] && ((source_valid & AHEAD[pointer][i]) == 5'b00000);
      next_pointer = next_pointer | ({3{grant[i]}} & NEXT_SLOT[pointer][i]);
    end
  end

  assign output_free = !output_valid || fab_rsp_ready;
  assign select = holding ? held : grant;
  assign take = output_free && (holding ? ((source_valid & held) != 5'b00000) : (source_valid != 5'b00000));
  assign source_take = {5{take}} & select;

  always_comb begin
    take_data = '0;
    for (int i = 0; i < 5; i++) begin
      take_data = take_data | ({268{select[i]}} & source_data[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holding <= 1'b0;
      held <= 5'b00000;
      pointer <= 3'd7;
      output_valid <= 1'b0;
    end else begin
      if (take) begin
        holding <= !take_data[257];
        held <= select;
      end
      if (take && !holding) begin
        pointer <= next_pointer;
      end
      output_valid <= take || (output_valid && !fab_rsp_ready);
    end
  end

  // OUTPUT REGISTER
  rcc_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (take_clk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_header <= 11'd0;
    end else if (take) begin
      output_header <= take_data[266:256];
    end
  end

  always_ff @(posedge take_clk) begin
    output_data <= take_data[255:0];
  end

  assign fab_rsp_valid = output_valid;
  assign fab_rsp_id = output_header[10:3];
  assign fab_rsp_write = output_header[2];
  assign fab_rsp_last = output_header[1];
  assign fab_rsp_err = output_header[0];
  assign fab_rsp_data = output_data;

endmodule
