// Region allocator: master region table, operations in flight and the recall engine.
module rcc_top_allocator (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // REGION MISSES FROM THE BANKS
  input  logic [7:0]        miss_valid,
  input  logic [7:0][22:0]  miss_region,
  output logic [7:0]        miss_credit,

  // GRANTS AND RECALLS FROM INGRESS STEERING
  input  logic              event_valid,
  input  logic              event_recall,
  input  logic [22:0]       event_region,
  output logic              event_credit,

  // COMMANDS TO THE BANKS
  output logic              command_valid,
  output logic [1:0]        command_type,
  output logic [22:0]       command_region,
  output logic              command_way,
  output logic [7:0]        command_mask,

  // REGION MESSAGES AND RECALL COMPLETION
  output logic              message_valid,
  output logic [2:0]        message_type,
  output logic [22:0]       message_region,
  output logic              message_poison,
  input  logic              message_credit,
  output logic              recall_home,
  input  logic              recall_finished,
  input  logic              recall_lost,

  output logic              busy
);

  // Entry states of the master table
  localparam logic [1:0] STATE_FREE       = 2'd0;
  localparam logic [1:0] STATE_WAIT_GRANT = 2'd1;
  localparam logic [1:0] STATE_OWNED      = 2'd2;
  localparam logic [1:0] STATE_RECALL     = 2'd3;  // recall queued or in flight

  // Operation phases
  localparam logic [2:0] PHASE_RECALL_WAIT = 3'd0;
  localparam logic [2:0] PHASE_RECALLING   = 3'd1;
  localparam logic [2:0] PHASE_GRANT       = 3'd2;
  localparam logic [2:0] PHASE_INSTALL     = 3'd3;
  localparam logic [2:0] PHASE_REPLY       = 3'd4;

  // Engine events
  localparam logic [2:0] EVENT_GRANT   = 3'd0;
  localparam logic [2:0] EVENT_RECALL  = 3'd1;
  localparam logic [2:0] EVENT_FINISH  = 3'd2;
  localparam logic [2:0] EVENT_INSTALL = 3'd3;
  localparam logic [2:0] EVENT_REPLY   = 3'd4;
  localparam logic [2:0] EVENT_HOME    = 3'd5;
  localparam logic [2:0] EVENT_VICTIM  = 3'd6;
  localparam logic [2:0] EVENT_MISS    = 3'd7;

  // Bank command and link message codes
  localparam logic [1:0] COMMAND_INSTALL     = 2'd0;
  localparam logic [1:0] COMMAND_RECALL      = 2'd1;
  localparam logic [1:0] COMMAND_REPLY       = 2'd2;
  localparam logic [2:0] MESSAGE_ACQUIRE     = 3'd0;
  localparam logic [2:0] MESSAGE_RECALL_DONE = 3'd4;

  // MASTER TABLE, INDEX {SET, WAY}
  logic [63:0][1:0]  entry_state;
  logic [63:0][17:0] entry_tag;
  logic [63:0]       entry_pending;  // recall received from the home
  logic [31:0]       replace_way;

  // OPERATIONS IN FLIGHT
  logic [3:0]        op_valid;
  logic [3:0][2:0]   op_phase;
  logic [22:0]       op_region [4];
  logic [3:0]        op_way;
  logic [3:0][7:0]   op_mask;       // banks owed a reply

  // RECALL ENGINE
  logic              recall_busy;
  logic              recall_for_op;
  logic [1:0]        recall_op;
  logic [5:0]        recall_index;
  logic              finish_pending;
  logic              finish_lost;

  // MISS QUEUES, TWO PLACES A BANK
  logic [22:0]           miss_entry [16];  // index {bank, place}
  logic [7:0]            miss_head;
  logic [7:0][1:0]       miss_count;
  logic [7:0]            miss_pop;
  logic [2:0]            miss_pointer;

  // INGRESS EVENT
  logic              ingress_valid;
  logic              ingress_recall;
  logic [22:0]       ingress_region;

  // EGRESS QUEUE CREDITS
  logic [3:0]        message_credits;
  logic              message_room;

  // ENGINE
  logic              execute;
  logic [2:0]        event_kind;
  logic [22:0]       event_address;
  logic [2:0]        event_bank;
  logic [1:0]        event_op;
  logic [5:0]        event_index;

  // SELECT
  logic              select_valid;
  logic [2:0]        select_kind;
  logic [22:0]       select_address;
  logic [2:0]        select_bank;
  logic [1:0]        select_op;
  logic [5:0]        select_index;
  logic              step_found;
  logic [1:0]        step_op;
  logic              home_found;
  logic [5:0]        home_index;
  logic              victim_found;
  logic [1:0]        victim_op;
  logic              miss_found;
  logic [2:0]        miss_bank;

  always_comb begin
    step_found = 1'b0;
    step_op = 2'd0;
    victim_found = 1'b0;
    victim_op = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      if (op_valid[k] && (op_phase[k] == PHASE_INSTALL || op_phase[k] == PHASE_REPLY)) begin
        step_found = 1'b1;
        step_op = 2'(k);
      end
      if (op_valid[k] && op_phase[k] == PHASE_RECALL_WAIT) begin
        victim_found = 1'b1;
        victim_op = 2'(k);
      end
    end
  end

  always_comb begin
    home_found = 1'b0;
    home_index = 6'd0;
    for (int i = 63; i >= 0; i--) begin
      if (entry_pending[i] && entry_state[i] == STATE_OWNED) begin
        home_found = 1'b1;
        home_index = 6'(i);
      end
    end
  end

  always_comb begin
    miss_found = 1'b0;
    miss_bank = miss_pointer;
    for (int k = 1; k <= 8; k++) begin
      if (!miss_found && miss_count[3'(miss_pointer + 3'(k))] != 2'd0) begin
        miss_found = 1'b1;
        miss_bank = 3'(miss_pointer + 3'(k));
      end
    end
  end

  // Ingress events first, so that a recall never waits behind misses, then
  // recall completion, operation steps, recall starts and misses.
  always_comb begin
    select_valid = 1'b1;
    select_kind = EVENT_MISS;
    select_address = miss_entry[{miss_bank, miss_head[miss_bank]}];
    select_bank = miss_bank;
    select_op = step_op;
    select_index = recall_index;
    if (ingress_valid) begin
      select_kind = ingress_recall ? EVENT_RECALL : EVENT_GRANT;
      select_address = ingress_region;
    end else if (finish_pending) begin
      select_kind = EVENT_FINISH;
      select_address = {18'd0, recall_index[5:1]};
    end else if (step_found) begin
      select_kind = (op_phase[step_op] == PHASE_INSTALL) ? EVENT_INSTALL : EVENT_REPLY;
      select_address = op_region[step_op];
    end else if (!recall_busy && home_found) begin
      select_kind = EVENT_HOME;
      select_address = {18'd0, home_index[5:1]};
      select_index = home_index;
    end else if (!recall_busy && victim_found) begin
      select_kind = EVENT_VICTIM;
      select_op = victim_op;
      select_address = op_region[victim_op];
      select_index = {op_region[victim_op][4:0], op_way[victim_op]};
    end else if (!miss_found) begin
      select_valid = 1'b0;
    end
  end

  // EXECUTE
  // Every event names its set in event_address[4:0], so one read of the set
  // serves all of them.
  logic [4:0]       set;
  logic [17:0]      tag;
  logic [1:0][1:0]  way_state;
  logic [1:0][17:0] way_tag;
  logic [1:0]       way_pending;
  logic [1:0]  way_held;
  logic        held_way;
  logic [1:0]  way_granted;
  logic [1:0]  way_free;
  logic        free_way;
  logic        victim_way;
  logic [3:0]  op_match;
  logic [1:0]  match_op;
  logic        op_room;
  logic [1:0]  free_op;
  logic [22:0] index_region;
  logic [7:0]  bank_bit;

  assign set = event_address[4:0];
  assign tag = event_address[22:5];
  assign victim_way = replace_way[set];
  assign index_region = {way_tag[event_index[0]], set};
  assign bank_bit = 8'h01 << event_bank;
  assign message_room = (message_credits != 4'd0);

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      way_state[w] = entry_state[{set, 1'(w)}];
      way_tag[w] = entry_tag[{set, 1'(w)}];
      way_pending[w] = entry_pending[{set, 1'(w)}];
      way_held[w] = (way_state[w] == STATE_OWNED || way_state[w] == STATE_RECALL) && way_tag[w] == tag;
      way_granted[w] = (way_state[w] == STATE_WAIT_GRANT) && way_tag[w] == tag;
      way_free[w] = (way_state[w] == STATE_FREE);
    end
    held_way = way_held[1];
    free_way = !way_free[0];
  end

  always_comb begin
    match_op = 2'd0;
    op_room = 1'b0;
    free_op = 2'd0;
    for (int k = 3; k >= 0; k--) begin
      op_match[k] = op_valid[k] && op_region[k] == event_address;
      if (op_match[k]) begin
        match_op = 2'(k);
      end
      if (!op_valid[k]) begin
        op_room = 1'b1;
        free_op = 2'(k);
      end
    end
  end

  logic        miss_merge;
  logic        miss_reply;
  logic        miss_allocate;
  logic        miss_evict;
  logic        recall_mark;
  logic        finish_answer;
  logic        finish_acquire;
  logic        command_load;
  logic [1:0]  command_type_next;
  logic [22:0] command_region_next;
  logic        command_way_next;
  logic [7:0]  command_mask_next;
  logic        message_load;
  logic [2:0]  message_type_next;
  logic [22:0] message_region_next;
  logic        message_poison_next;

  // A miss merges with an operation for its region, is answered at once for a
  // region that is held, or starts an operation. It stays queued when no
  // operation or no way is free.
  assign miss_merge = (op_match != 4'b0000);
  assign miss_reply = !miss_merge && way_held != 2'b00;
  assign miss_allocate = !miss_merge && !miss_reply && op_room && way_free != 2'b00 && message_room;
  assign miss_evict = !miss_merge && !miss_reply && op_room && way_free == 2'b00
                      && way_state[victim_way] == STATE_OWNED;

  // A recall of a region that is held only marks it, and the engine starts
  // the recall later. Any other recall crossed a release, or names a region
  // still waiting for its grant, and is answered at once.
  assign recall_mark = (way_held != 2'b00);

  // A home recall that arrived during a local eviction is answered after the
  // release, with the eviction's data-lost flag.
  assign finish_answer = way_pending[event_index[0]] && !recall_home;
  assign finish_acquire = !finish_answer && recall_for_op;

  always_comb begin
    command_load = 1'b0;
    command_type_next = COMMAND_REPLY;
    command_region_next = event_address;
    command_way_next = 1'b0;
    command_mask_next = 8'hFF;
    message_load = 1'b0;
    message_type_next = MESSAGE_ACQUIRE;
    message_region_next = event_address;
    message_poison_next = 1'b0;
    miss_pop = 8'h00;
    if (execute) begin
      case (event_kind)
        EVENT_RECALL: begin
          message_load = !recall_mark && message_room;
          message_type_next = MESSAGE_RECALL_DONE;
        end
        EVENT_FINISH: begin
          message_load = (finish_answer || finish_acquire) && message_room;
          if (finish_answer) begin
            message_type_next = MESSAGE_RECALL_DONE;
            message_region_next = index_region;
            message_poison_next = finish_lost;
          end else begin
            message_region_next = op_region[recall_op];
          end
        end
        EVENT_INSTALL: begin
          command_load = 1'b1;
          command_type_next = COMMAND_INSTALL;
          command_way_next = op_way[event_op];
        end
        EVENT_REPLY: begin
          command_load = 1'b1;
          command_way_next = op_way[event_op];
          command_mask_next = op_mask[event_op];
        end
        EVENT_HOME, EVENT_VICTIM: begin
          command_load = 1'b1;
          command_type_next = COMMAND_RECALL;
          command_region_next = index_region;
          command_way_next = event_index[0];
        end
        EVENT_MISS: begin
          command_load = miss_reply;
          command_way_next = held_way;
          command_mask_next = bank_bit;
          message_load = miss_allocate;
          miss_pop[event_bank] = miss_merge || miss_reply || miss_allocate || miss_evict;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replace_way <= '0;
      op_valid <= 4'b0000;
      op_phase <= '0;
      for (int k = 0; k < 4; k++) begin
        op_region[k] <= 23'd0;
      end
      op_way <= 4'b0000;
      op_mask <= '0;
      recall_busy <= 1'b0;
      recall_home <= 1'b0;
      recall_for_op <= 1'b0;
      recall_op <= 2'd0;
      recall_index <= 6'd0;
      finish_pending <= 1'b0;
      finish_lost <= 1'b0;
      ingress_valid <= 1'b0;
      ingress_recall <= 1'b0;
      ingress_region <= 23'd0;
      event_credit <= 1'b0;
      message_credits <= 4'd8;
      execute <= 1'b0;
      event_kind <= EVENT_MISS;
      event_address <= 23'd0;
      event_bank <= 3'd0;
      event_op <= 2'd0;
      event_index <= 6'd0;
      miss_pointer <= 3'd7;
      command_valid <= 1'b0;
      command_type <= COMMAND_INSTALL;
      command_region <= 23'd0;
      command_way <= 1'b0;
      command_mask <= 8'h00;
      message_valid <= 1'b0;
      message_type <= MESSAGE_ACQUIRE;
      message_region <= 23'd0;
      message_poison <= 1'b0;
    end else begin
      event_credit <= 1'b0;

      // Inputs
      if (event_valid) begin
        ingress_valid <= 1'b1;
        ingress_recall <= event_recall;
        ingress_region <= event_region;
      end
      if (recall_finished) begin
        finish_pending <= 1'b1;
        finish_lost <= recall_lost;
      end

      if (!execute) begin
        // Select
        execute <= select_valid;
        event_kind <= select_kind;
        event_address <= select_address;
        event_bank <= select_bank;
        event_op <= select_op;
        event_index <= select_index;
        if (select_valid && select_kind == EVENT_MISS) begin
          miss_pointer <= miss_bank;
        end
      end else begin
        execute <= 1'b0;
        case (event_kind)
          EVENT_GRANT: begin
            for (int k = 0; k < 4; k++) begin
              if (op_match[k] && op_phase[k] == PHASE_GRANT) begin
                op_phase[k] <= PHASE_INSTALL;
              end
            end
            ingress_valid <= 1'b0;
            event_credit <= 1'b1;
          end

          EVENT_RECALL: begin
            if (recall_mark || message_room) begin
              ingress_valid <= 1'b0;
              event_credit <= 1'b1;
            end
          end

          EVENT_FINISH: begin
            if (!finish_answer && (!finish_acquire || message_room)) begin
              recall_busy <= 1'b0;
              finish_pending <= 1'b0;
              if (finish_acquire) begin
                op_phase[recall_op] <= PHASE_GRANT;
              end
            end
          end

          EVENT_INSTALL: begin
            op_phase[event_op] <= PHASE_REPLY;
          end

          EVENT_REPLY: begin
            op_valid[event_op] <= 1'b0;
          end

          EVENT_HOME: begin
            recall_busy <= 1'b1;
            recall_home <= 1'b1;
            recall_for_op <= 1'b0;
            recall_index <= event_index;
          end

          // The victim entry was marked at allocation; a home recall that
          // reached it since then makes this recall the home's.
          EVENT_VICTIM: begin
            recall_busy <= 1'b1;
            recall_home <= way_pending[event_index[0]];
            recall_for_op <= 1'b1;
            recall_op <= event_op;
            recall_index <= event_index;
            op_phase[event_op] <= PHASE_RECALLING;
          end

          default: begin
            if (miss_merge) begin
              op_mask[match_op] <= op_mask[match_op] | bank_bit;
            end
            if (miss_allocate || miss_evict) begin
              replace_way[set] <= miss_evict ? !victim_way : !free_way;
              op_valid[free_op] <= 1'b1;
              op_phase[free_op] <= miss_evict ? PHASE_RECALL_WAIT : PHASE_GRANT;
              op_region[free_op] <= event_address;
              op_way[free_op] <= miss_evict ? victim_way : free_way;
              op_mask[free_op] <= bank_bit;
            end
          end
        endcase
      end

      // Outputs
      command_valid <= command_load;
      if (command_load) begin
        command_type <= command_type_next;
        command_region <= command_region_next;
        command_way <= command_way_next;
        command_mask <= command_mask_next;
      end
      message_valid <= message_load;
      if (message_load) begin
        message_type <= message_type_next;
        message_region <= message_region_next;
        message_poison <= message_poison_next;
      end
      message_credits <= message_credits + 4'(message_credit) - 4'(message_load);
    end
  end

  // TABLE WRITE
  // One entry of the set is written per event.
  logic        table_way;
  logic        state_write;
  logic [1:0]  state_value;
  logic        tag_write;
  logic [17:0] tag_value;
  logic        pending_write;
  logic        pending_value;

  always_comb begin
    table_way = event_index[0];
    state_write = 1'b0;
    state_value = STATE_FREE;
    tag_write = 1'b0;
    tag_value = tag;
    pending_write = 1'b0;
    pending_value = 1'b0;
    if (execute) begin
      case (event_kind)
        EVENT_RECALL: begin
          table_way = held_way;
          pending_write = recall_mark;
          pending_value = 1'b1;
        end
        EVENT_FINISH: begin
          if (finish_answer) begin
            pending_write = message_room;
          end else if (!finish_acquire || message_room) begin
            state_write = 1'b1;
            state_value = finish_acquire ? STATE_WAIT_GRANT : STATE_FREE;
            tag_write = finish_acquire;
            tag_value = op_region[recall_op][22:5];
            pending_write = 1'b1;
          end
        end
        // The region is held from its GRANT on, so a home recall that comes
        // before the banks' INSTALL marks it rather than being answered at once.
        EVENT_GRANT: begin
          table_way = way_granted[1];
          state_write = way_granted != 2'b00;
          state_value = STATE_OWNED;
        end
        EVENT_HOME: begin
          state_write = 1'b1;
          state_value = STATE_RECALL;
          pending_write = 1'b1;
        end
        EVENT_VICTIM: begin
          pending_write = 1'b1;
        end
        EVENT_MISS: begin
          table_way = miss_evict ? victim_way : free_way;
          state_write = miss_allocate || miss_evict;
          state_value = miss_evict ? STATE_RECALL : STATE_WAIT_GRANT;
          tag_write = miss_allocate;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_state <= '0;
      entry_pending <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (6'(i) == {set, table_way}) begin
          if (state_write) begin
            entry_state[i] <= state_value;
          end
          if (pending_write) begin
            entry_pending[i] <= pending_value;
          end
        end
      end
    end
  end

  // The tags hold through a multiplexer rather than behind clock gates. The
  // write enable comes from the table compare late in the cycle, and a gate,
  // which the tree clocks about 250 ps ahead of its registers, missed it by
  // up to 183.5 ps after run 11's tree.
  for (genvar i = 0; i < 64; i++) begin : g_tag
    logic [17:0] stored;

    always_ff @(posedge clk) begin
      if (tag_write && 6'(i) == {set, table_way}) begin
        stored <= tag_value;
      end
    end

    assign entry_tag[i] = stored;
  end

  // MISS QUEUES
  for (genvar b = 0; b < 8; b++) begin : g_miss
    logic [22:0] stored [2];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        miss_head[b] <= 1'b0;
        miss_count[b] <= 2'd0;
        miss_credit[b] <= 1'b0;
      end else begin
        if (miss_pop[b]) begin
          miss_head[b] <= !miss_head[b];
        end
        miss_count[b] <= miss_count[b] + 2'(miss_valid[b]) - 2'(miss_pop[b]);
        miss_credit[b] <= miss_pop[b];
      end
    end

    always_ff @(posedge clk) begin
      if (miss_valid[b]) begin
        stored[miss_head[b] ^ miss_count[b][0]] <= miss_region[b];
      end
    end

    assign miss_entry[2 * b] = stored[0];
    assign miss_entry[2 * b + 1] = stored[1];
  end

  assign busy = (op_valid != 4'b0000) || recall_busy;

endmodule
