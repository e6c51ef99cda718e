// Bank request tracker: every request past the input slots, its fill and its wait conditions.
module rcc_bank_tracker #(
  parameter int FILL_ENTRIES = 8
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  // ALLOCATION
  input  logic         new_issue,
  input  logic         new_port,
  input  logic [7:0]   new_id,
  input  logic         new_write,
  input  logic         new_half,
  input  logic [25:0]  new_line,
  input  logic [31:0]  new_be,
  input  logic [255:0] new_data,
  output logic         free_valid,
  output logic [3:0]   free_entry,

  // REISSUE
  output logic         ready_valid,
  output logic [3:0]   ready_entry,
  output logic [25:0]  ready_line,
  output logic         ready_write,
  output logic         ready_half,
  output logic         ready_be_zero,
  input  logic         ready_issue,
  output logic         landed_valid,
  output logic [3:0]   landed_entry,
  output logic [25:0]  landed_line,
  output logic [1:0]   landed_way,
  output logic         landed_buffer,
  input  logic         landed_issue,

  // LOOKUP
  input  logic         s1_valid,
  input  logic [3:0]   s1_entry,
  input  logic [25:0]  s1_line,
  output logic         s2_older_same,
  output logic [3:0]   s2_older_entry,
  output logic [3:0]   s1_reserved_ways,
  output logic         s2_fill_owner,
  output logic         s2_missed,
  input  logic         s2_update,
  input  logic         s2_filled,
  input  logic         s2_missing,    // the lookup has counted a line or region miss
  input  logic [3:0]   s2_entry,
  input  logic [3:0]   s2_state,
  input  logic [1:0]   s2_way,
  input  logic [3:0]   s2_wait_entry,
  output logic         entry_port,
  output logic [7:0]   entry_id,
  output logic [31:0]  entry_be,
  output logic [255:0] entry_data,

  // WAKE EVENTS
  input  logic         set_event_valid,
  input  logic [5:0]   set_event_set,
  input  logic         written_back_valid,
  input  logic [5:0]   written_back_set,
  input  logic [1:0]   written_back_way,
  input  logic         sweep_end,
  input  logic         reply_valid,
  input  logic [22:0]  reply_region,
  input  logic         walker_active,
  input  logic [22:0]  walker_region,
  output logic         walker_blocked,

  // LINE READS AND FILLS
  output logic         read_valid,
  output logic [25:0]  read_line,
  input  logic         read_accept,
  input  logic         land_valid,
  input  logic [25:0]  land_line,
  input  logic         land_buffer,
  output logic         land_match,

  // REGION MISSES
  output logic         miss_valid,
  output logic [22:0]  miss_region,
  input  logic         miss_accept
);

  localparam int N = FILL_ENTRIES;
  localparam int INDEX = $clog2(FILL_ENTRIES);

  // ENTRY STATES
  localparam logic [3:0] ENTRY_FREE        = 4'd0;
  localparam logic [3:0] ENTRY_LOOKUP      = 4'd1;
  localparam logic [3:0] ENTRY_READY       = 4'd2;
  localparam logic [3:0] ENTRY_WAIT_LINE   = 4'd3;
  localparam logic [3:0] ENTRY_WAIT_SET    = 4'd4;
  localparam logic [3:0] ENTRY_WAIT_RECALL = 4'd5;
  localparam logic [3:0] ENTRY_PARKED      = 4'd6;
  localparam logic [3:0] ENTRY_MISS_DIRTY  = 4'd7;
  localparam logic [3:0] ENTRY_READ        = 4'd8;
  localparam logic [3:0] ENTRY_SENT        = 4'd9;
  localparam logic [3:0] ENTRY_LANDED      = 4'd10;
  localparam logic [3:0] ENTRY_FILLING     = 4'd11;

  logic [N-1:0][3:0]   state;
  logic [N-1:0]        port;
  logic [N-1:0][7:0]   id;
  logic [N-1:0]        write;
  logic [N-1:0]        half;
  logic [N-1:0]        be_zero;
  logic [N-1:0][25:0]  line;
  logic [N-1:0][31:0]  be;
  logic [N-1:0][255:0] data;
  logic [N-1:0][1:0]   way;
  logic [N-1:0]        buffer;
  logic [N-1:0][3:0]   wait_entry;
  logic [N-1:0]        miss_pending;
  logic [N-1:0]        fill_owner;    // fill installed, its own request not yet past lookup
  logic [N-1:0]        missed;        // the request has missed its region or its line
  logic [N-1:0][N-1:0] older;         // older[i][j]: entry i arrived before entry j

  logic [N-1:0] busy;
  logic [N-1:0] holds_fill;
  logic [N-1:0] ready;
  logic [N-1:0] oldest_ready;
  logic [N-1:0] landed;
  logic [N-1:0] reading;
  logic [N-1:0] missing;
  logic [N-1:0] land_hit;
  logic [N-1:0] reply_hit;
  logic [N-1:0] allocate;
  logic [3:0]   read_entry;
  logic [3:0]   miss_entry;
  logic [1:0]   sweep_ended;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      busy[i] = state[i] != ENTRY_FREE;
      holds_fill[i] = (state[i] == ENTRY_MISS_DIRTY) || (state[i] == ENTRY_READ) || (state[i] == ENTRY_SENT)
                   || (state[i] == ENTRY_LANDED) || (state[i] == ENTRY_FILLING);
      ready[i] = state[i] == ENTRY_READY;
      landed[i] = state[i] == ENTRY_LANDED;
      reading[i] = state[i] == ENTRY_READ;
      missing[i] = (state[i] == ENTRY_PARKED) && miss_pending[i];
      land_hit[i] = land_valid && (state[i] == ENTRY_SENT) && (line[i] == land_line);
      reply_hit[i] = reply_valid && (state[i] == ENTRY_PARKED) && (line[i][25:3] == reply_region);
    end
  end

  // FREE ENTRY
  always_comb begin
    free_valid = 1'b0;
    free_entry = 4'd0;
    for (int i = N - 1; i >= 0; i--) begin
      if (!busy[i]) begin
        free_valid = 1'b1;
        free_entry = 4'(i);
      end
    end
    for (int i = 0; i < N; i++) begin
      allocate[i] = new_issue && (free_entry == 4'(i));
    end
  end

  // OLDEST READY ENTRY
  // Woken requests leave in arrival order. The choice is registered to keep the
  // age search away from the issue path, and it is checked against the entry
  // state when used, because the entry may have left in the meantime.
  logic         oldest_valid;
  logic [3:0]   oldest_entry;
  logic         chosen_ready;
  logic [3:0]   chosen_ready_entry;
  logic         chosen_landed;
  logic [3:0]   chosen_landed_entry;
  logic         landed_any;
  logic [3:0]   landed_first;

  always_comb begin
    oldest_valid = ready != '0;
    oldest_entry = 4'd0;
    for (int i = 0; i < N; i++) begin
      oldest_ready[i] = ready[i];
      for (int j = 0; j < N; j++) begin
        if (ready[j] && older[j][i]) begin
          oldest_ready[i] = 1'b0;
        end
      end
    end
    for (int i = N - 1; i >= 0; i--) begin
      if (oldest_ready[i]) begin
        oldest_entry = 4'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      chosen_ready <= 1'b0;
      chosen_landed <= 1'b0;
    end else begin
      chosen_ready <= oldest_valid;
      chosen_landed <= landed_any;
    end
  end

  always_ff @(posedge clk) begin
    chosen_ready_entry <= oldest_entry;
    chosen_landed_entry <= landed_first;
  end

  assign ready_entry = chosen_ready_entry;
  assign ready_valid = chosen_ready && (state[ready_entry[INDEX-1:0]] == ENTRY_READY);
  assign landed_entry = chosen_landed_entry;
  assign landed_valid = chosen_landed && (state[landed_entry[INDEX-1:0]] == ENTRY_LANDED);
  assign ready_line = line[ready_entry[INDEX-1:0]];
  assign ready_write = write[ready_entry[INDEX-1:0]];
  assign ready_half = half[ready_entry[INDEX-1:0]];
  assign ready_be_zero = be_zero[ready_entry[INDEX-1:0]];

  // LANDED FILL, LINE READ AND REGION MISS
  always_comb begin
    landed_any = landed != '0;
    landed_first = 4'd0;
    read_valid = reading != '0;
    read_entry = 4'd0;
    miss_valid = missing != '0;
    miss_entry = 4'd0;
    for (int i = N - 1; i >= 0; i--) begin
      if (landed[i]) begin
        landed_first = 4'(i);
      end
      if (reading[i]) begin
        read_entry = 4'(i);
      end
      if (missing[i]) begin
        miss_entry = 4'(i);
      end
    end
  end

  assign landed_line = line[landed_entry[INDEX-1:0]];
  assign landed_way = way[landed_entry[INDEX-1:0]];
  assign landed_buffer = buffer[landed_entry[INDEX-1:0]];
  assign read_line = line[read_entry[INDEX-1:0]];
  assign miss_region = line[miss_entry[INDEX-1:0]][25:3];
  assign land_match = land_hit != '0;

  // LOOKUP QUERIES
  // Taken while the request is in the read stage. Entries are allocated and
  // freed only by requests and fills at issue and at the lookup register, and
  // neither happens while a request is in the read stage, so the answers still
  // hold at the lookup register.
  logic [N-1:0] same_line;
  logic [N-1:0] youngest;
  logic         older_same;
  logic [3:0]   older_entry;
  logic [3:0]   reserved;

  always_comb begin
    for (int j = 0; j < N; j++) begin
      same_line[j] = busy[j] && (4'(j) != s1_entry) && (line[j] == s1_line) && older[j][s1_entry[INDEX-1:0]];
    end
    for (int j = 0; j < N; j++) begin
      youngest[j] = same_line[j];
      for (int k = 0; k < N; k++) begin
        if (same_line[k] && older[j][k]) begin
          youngest[j] = 1'b0;
        end
      end
    end
    older_same = same_line != '0;
    older_entry = 4'd0;
    for (int j = N - 1; j >= 0; j--) begin
      if (youngest[j]) begin
        older_entry = 4'(j);
      end
    end
    reserved = 4'b0;
    for (int j = 0; j < N; j++) begin
      if (holds_fill[j] && (line[j][5:0] == s1_line[5:0])) begin
        reserved[way[j]] = 1'b1;
      end
    end
  end

  assign s1_reserved_ways = reserved;

  always_ff @(posedge clk) begin
    s2_fill_owner <= fill_owner[s1_entry[INDEX-1:0]];
    s2_missed <= missed[s1_entry[INDEX-1:0]];
    s2_older_same <= s1_valid && older_same;
    s2_older_entry <= older_entry;
  end

  // PAYLOAD READ FOR THE LOOKUP REGISTER
  assign entry_port = port[s2_entry[INDEX-1:0]];
  assign entry_id = id[s2_entry[INDEX-1:0]];
  assign entry_be = be[s2_entry[INDEX-1:0]];
  assign entry_data = data[s2_entry[INDEX-1:0]];

  // WALKER WAIT
  logic [N-1:0] walker_hit;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      walker_hit[i] = (holds_fill[i] || fill_owner[i]) && (line[i][25:3] == walker_region);
    end
  end

  always_ff @(posedge clk) begin
    walker_blocked <= walker_hit != '0;
  end

  // PAYLOAD
  for (genvar i = 0; i < N; i++) begin : g_entry
    logic payload_clk;

    rcc_clock_gate u_gate (
      .clk         (clk),
      .enable      (allocate[i]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    logic         port_q;
    logic [7:0]   id_q;
    logic         write_q;
    logic         half_q;
    logic         be_zero_q;
    logic [25:0]  line_q;
    logic [31:0]  be_q;
    logic [255:0] data_q;

    always_ff @(posedge payload_clk) begin
      port_q <= new_port;
      id_q <= new_id;
      write_q <= new_write;
      half_q <= new_half;
      be_zero_q <= new_be == 32'd0;
      line_q <= new_line;
      be_q <= new_be;
      data_q <= new_data;
    end

    assign port[i] = port_q;
    assign id[i] = id_q;
    assign write[i] = write_q;
    assign half[i] = half_q;
    assign be_zero[i] = be_zero_q;
    assign line[i] = line_q;
    assign be[i] = be_q;
    assign data[i] = data_q;
  end

  // STATE
  logic [N-1:0] wait_free;

  always_comb begin
    for (int i = 0; i < N; i++) begin
      wait_free[i] = state[wait_entry[i][INDEX-1:0]] == ENTRY_FREE;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (reset) begin
        state[i] <= ENTRY_FREE;
      end else if (allocate[i] || (ready_issue && (ready_entry == 4'(i)))) begin
        state[i] <= ENTRY_LOOKUP;
      end else if (landed_issue && (landed_entry == 4'(i))) begin
        state[i] <= ENTRY_FILLING;
      end else if (s2_update && (s2_entry == 4'(i))) begin
        state[i] <= s2_state;
      end else begin
        case (state[i])
          ENTRY_WAIT_LINE: begin
            if (wait_free[i]) begin
              state[i] <= ENTRY_READY;
            end
          end
          ENTRY_WAIT_SET: begin
            if ((set_event_valid && (set_event_set == line[i][5:0]))
             || (written_back_valid && (written_back_set == line[i][5:0])) || sweep_ended[1]) begin
              state[i] <= ENTRY_READY;
            end
          end
          ENTRY_WAIT_RECALL: begin
            if (!walker_active || (walker_region != line[i][25:3])) begin
              state[i] <= ENTRY_READY;
            end
          end
          ENTRY_PARKED: begin
            if (reply_hit[i]) begin
              state[i] <= ENTRY_READY;
            end
          end
          ENTRY_MISS_DIRTY: begin
            if (written_back_valid && (written_back_set == line[i][5:0]) && (written_back_way == way[i])) begin
              state[i] <= ENTRY_READ;
            end
          end
          ENTRY_READ: begin
            if (read_accept && (read_entry == 4'(i))) begin
              state[i] <= ENTRY_SENT;
            end
          end
          ENTRY_SENT: begin
            if (land_hit[i]) begin
              state[i] <= ENTRY_LANDED;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      if (reset) begin
        fill_owner[i] <= 1'b0;
      end else if (s2_update && (s2_entry == 4'(i))) begin
        fill_owner[i] <= s2_filled || (fill_owner[i] && (s2_state == ENTRY_READY));
      end else if (allocate[i]) begin
        fill_owner[i] <= 1'b0;
      end
      if (s2_update && (s2_entry == 4'(i))) begin
        missed[i] <= missed[i] || s2_missing;
      end else if (allocate[i]) begin
        missed[i] <= 1'b0;
      end
      if (s2_update && (s2_entry == 4'(i))) begin
        way[i] <= s2_way;
        wait_entry[i] <= s2_wait_entry;
        miss_pending[i] <= s2_state == ENTRY_PARKED;
      end else if (miss_accept && (miss_entry == 4'(i))) begin
        miss_pending[i] <= 1'b0;
      end
      if (land_hit[i]) begin
        buffer[i] <= land_buffer;
      end
    end
  end

  // SWEEP END
  // A request whose victim was chosen in the read stage while the sweep held
  // the recall queue can reach its decision one cycle after the sweep ends, so
  // requests waiting for a victim are woken two cycles after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_ended <= 2'b0;
    end else begin
      sweep_ended <= {sweep_ended[0], sweep_end};
    end
  end

  // AGE MATRIX
  always_ff @(posedge clk) begin
    for (int i = 0; i < N; i++) begin
      for (int j = 0; j < N; j++) begin
        if (allocate[j]) begin
          older[i][j] <= busy[i] && (i != j);
        end else if (allocate[i]) begin
          older[i][j] <= 1'b0;
        end
      end
    end
  end

endmodule
