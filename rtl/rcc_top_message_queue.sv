// Beat queue, bypassed when empty, that returns a credit as its places free.
module rcc_top_message_queue #(
  parameter int WIDTH          = 268,
  parameter int DEPTH          = 4,      // 2 to 7 beats
  parameter int LAST_BIT       = 257,
  parameter bit MESSAGE_CREDIT = 1'b1,   // one credit per message, else one per beat
  parameter bit BYPASS         = 1'b1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_whole,  // head is a last beat, or its next beat is stored (or arriving, with the bypass)
  input  logic             out_take,
  output logic             credit
);

  localparam int POINTER_BITS = (DEPTH > 4) ? 3 : 2;

  logic [WIDTH-1:0]        entry_data [DEPTH];
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [2:0]              count;
  logic                    empty;
  logic                    store;
  logic                    pop;
  logic [POINTER_BITS-1:0] read_pointer_next;
  logic [POINTER_BITS-1:0] write_pointer_next;

  // HEAD
  assign empty = (count == 3'd0);
  assign out_valid = !empty || (BYPASS && in_valid);

  if (BYPASS) begin : g_bypass_head
    // One-hot AND-OR read
    always_comb begin
      out_data = {WIDTH{empty}} & in_data;
      for (int i = 0; i < DEPTH; i++) begin
        out_data = out_data | ({WIDTH{!empty && read_pointer == POINTER_BITS'(i)}} & entry_data[i]);
      end
    end
  end else begin : g_registered_head
    // The head is a register of its own, loaded with the beat that is head in
    // the next cycle, so that the read pointer's select tree stays off the
    // consumer's paths. It reads as the entry at the read pointer would. Its
    // load depends on the consumer's take, which settles late in the cycle, so
    // it holds through a multiplexer rather than behind a clock gate. An empty
    // queue loads its head whether a beat arrives or not, which keeps the
    // arriving valid off the wide multiplexer.
    logic [WIDTH-1:0] second;
    logic [WIDTH-1:0] head;
    logic             head_load;

    always_comb begin
      second = '0;
      for (int i = 0; i < DEPTH; i++) begin
        second = second | ({WIDTH{read_pointer_next == POINTER_BITS'(i)}} & entry_data[i]);
      end
    end

    assign head_load = pop || empty;

    always_ff @(posedge clk) begin
      if (head_load) begin
        head <= (pop && count >= 3'd2) ? second : in_data;
      end
    end

    assign out_data = {WIDTH{!empty}} & head;
  end
  // Without the bypass, a beat arriving in this cycle does not make the head
  // whole, so that the consumer's arbitration starts from registers only.
  assign out_whole = out_data[LAST_BIT] || (count >= 3'd2) || (BYPASS && count == 3'd1 && in_valid);

  assign pop = out_take && !empty;
  assign store = in_valid && !(BYPASS && empty && out_take);

  assign read_pointer_next = (read_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
  assign write_pointer_next = (write_pointer == POINTER_BITS'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;

  // POINTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      count <= 3'd0;
      credit <= 1'b0;
    end else begin
      if (pop) begin
        read_pointer <= read_pointer_next;
      end
      if (store) begin
        write_pointer <= write_pointer_next;
      end
      count <= count + 3'(store) - 3'(pop);
      credit <= out_take && (out_data[LAST_BIT] || !MESSAGE_CREDIT);
    end
  end

  // CHECKS
  // A take needs a head, and an arriving beat needs a place.
  assert property (@(negedge clk) disable iff (!rst_n) !(out_take && !out_valid));
  assert property (@(negedge clk) disable iff (!rst_n) count <= 3'(DEPTH));

  // ENTRIES
  // The tail entry loads on every arriving beat, also a bypassed one, so that
  // the gate enable does not wait for the consumer's decision.
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] stored;

    rcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (in_valid && write_pointer == POINTER_BITS'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= in_data;
    end

    assign entry_data[i] = stored;
  end

endmodule
