// Bank recall walker.
module rcc_bank_walker (
  input  logic        clk,
  input  logic        reset,

  // RECALL COMMAND
  input  logic        recall_valid,
  input  logic [22:0] recall_region,
  input  logic        recall_way,
  output logic        active,
  output logic [22:0] region,

  // QUIET CONDITIONS
  input  logic        tracker_blocked,
  input  logic [1:0]  merge_pending,
  input  logic [22:0] merge_region_0,
  input  logic [22:0] merge_region_1,

  // LOOKUP OPERATIONS
  output logic        walk_valid,
  output logic        walk_tag,
  output logic        walk_sweep,
  output logic [25:0] walk_line,
  output logic        walk_way,
  input  logic        walk_issue,
  input  logic        walk_done,
  input  logic        walk_cancel,
  input  logic [26:0] walk_region_word,
  input  logic        walk_region_double,
  input  logic        walk_lost,
  input  logic        walk_pushed,
  output logic        clear_valid,
  output logic [4:0]  clear_row,
  output logic        clear_way,
  input  logic        clear_accept,

  // TAG SWEEP
  input  logic        sweep,
  input  logic        drained,
  output logic        sweep_end,

  // DRAIN AND COMPLETION
  input  logic [5:0]  queue_pushed,
  input  logic [5:0]  queue_done,
  output logic        complete_valid,
  output logic [22:0] complete_region,
  output logic        complete_lost,
  input  logic        complete_accept
);

  localparam logic [2:0] WALK_IDLE     = 3'd0;
  localparam logic [2:0] WALK_QUIET    = 3'd1;
  localparam logic [2:0] WALK_REGION   = 3'd2;
  localparam logic [2:0] WALK_VISIT    = 3'd3;
  localparam logic [2:0] WALK_CLEAR    = 3'd4;
  localparam logic [2:0] WALK_DRAIN    = 3'd5;
  localparam logic [2:0] WALK_COMPLETE = 3'd6;
  localparam logic [2:0] WALK_LOAD     = 3'd7;

  logic [2:0] state;
  logic       way;
  logic       in_flight;
  logic [7:0] visit;
  logic       clear;
  logic [5:0] marker;
  logic [2:0] offset;
  logic       quiet;
  logic       settled;
  logic       entry_match;
  logic       step;             // a walk operation has finished
  logic       sweep_pick;
  logic       sweep_in_flight;
  logic [5:0] sweep_row;

  // Requests to the region stop at lookup from here on. The walk starts once
  // no partial write of the region is in flight, every line read that the
  // tracker holds for it has landed, and each landed request has passed lookup.
  assign quiet = !tracker_blocked
              && !(merge_pending[0] && (merge_region_0 == region))
              && !(merge_pending[1] && (merge_region_1 == region));
  // The region is loaded one cycle before the recall becomes active, so that
  // lookup can compare it with the operation in its read stage.
  assign active = (state != WALK_IDLE) && (state != WALK_LOAD);

  always_comb begin
    offset = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (visit[k]) begin
        offset = 3'(k);
      end
    end
  end

  // A tag row read for a sweep goes ahead of the walk, and only while the
  // writeback engine is idle, so that every pending way it finds has lost its
  // descriptor.
  assign sweep_pick = sweep && drained;
  assign walk_valid = !in_flight
                   && (sweep_pick || (state == WALK_REGION) || ((state == WALK_VISIT) && (visit != 8'd0)));
  assign walk_sweep = sweep_pick;
  assign walk_tag = sweep_pick || (state == WALK_VISIT);
  assign walk_line = sweep_pick ? {20'd0, sweep_row}
                   : (state == WALK_VISIT) ? {region, offset} : {region, 3'd0};
  assign step = walk_done && !sweep_in_flight;
  assign walk_way = way;
  assign entry_match = walk_region_word[18] && (walk_region_word[17:0] == region[22:5]);

  assign clear_valid = state == WALK_CLEAR;
  assign clear_row = region[4:0];
  assign clear_way = way;

  assign complete_valid = state == WALK_COMPLETE;
  assign complete_region = region;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= WALK_IDLE;
      in_flight <= 1'b0;
      sweep_in_flight <= 1'b0;
    end else begin
      if (walk_issue) begin
        in_flight <= 1'b1;
        sweep_in_flight <= sweep_pick;
      end else if (walk_done || walk_cancel) begin
        in_flight <= 1'b0;
      end
      case (state)
        WALK_IDLE: begin
          if (recall_valid) begin
            state <= WALK_LOAD;
          end
        end
        WALK_LOAD: begin
          state <= WALK_QUIET;
        end
        WALK_QUIET: begin
          if (quiet && settled) begin
            state <= WALK_REGION;
          end
        end
        WALK_REGION: begin
          if (step) begin
            state <= WALK_VISIT;
          end
        end
        WALK_VISIT: begin
          if ((visit == 8'd0) && !in_flight) begin
            state <= clear ? WALK_CLEAR : WALK_DRAIN;
          end
        end
        WALK_CLEAR: begin
          if (clear_accept) begin
            state <= WALK_DRAIN;
          end
        end
        WALK_DRAIN: begin
          if ((queue_done == marker) && !sweep) begin
            state <= WALK_COMPLETE;
          end
        end
        default: begin
          if (complete_accept) begin
            state <= WALK_IDLE;
          end
        end
      endcase
    end
  end

  // The tracker flag is registered against this region, so it is first valid
  // in the second cycle of the wait.
  always_ff @(posedge clk) begin
    settled <= state == WALK_QUIET;
  end

  // A region entry with a double error makes the walk check all eight sets.
  always_ff @(posedge clk) begin
    if (state == WALK_IDLE) begin
      region <= recall_region;
      way <= recall_way;
      complete_lost <= 1'b0;
    end
    if ((state == WALK_REGION) && step) begin
      clear <= walk_region_double || entry_match;
      if (walk_region_double) begin
        visit <= 8'hff;
      end else if (entry_match) begin
        visit <= walk_region_word[26:19];
      end else begin
        visit <= 8'd0;
      end
    end
    if ((state == WALK_VISIT) && step) begin
      visit[offset] <= 1'b0;
      complete_lost <= complete_lost || walk_lost;
    end
    // The drain waits for every descriptor queued before it, and also for those
    // that a tag sweep queues while the drain waits, since a sweep can queue
    // the region's lines again.
    if ((state != WALK_DRAIN) || sweep) begin
      marker <= queue_pushed;
    end
  end

  // TAG SWEEP
  // A row is read again after each descriptor it gave, until it gives none.
  always_ff @(posedge clk) begin
    if (reset) begin
      sweep_row <= 6'd0;
    end else if (walk_done && sweep_in_flight && !walk_pushed) begin
      sweep_row <= sweep_row + 6'd1;
    end
  end

  assign sweep_end = walk_done && sweep_in_flight && !walk_pushed && (sweep_row == 6'd63);

endmodule
