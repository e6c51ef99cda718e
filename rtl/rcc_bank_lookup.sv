// Bank lookup pipeline: issue, tag and region read, compare, decision and tag and region writes.
module rcc_bank_lookup (
  input  logic         clk,
  input  logic         reset,
  output logic         init_done,
  input  logic         engine_waiting,
  output logic         engine_slot,

  // NEW REQUESTS
  input  logic         new_valid,
  input  logic [25:0]  new_line,
  input  logic         new_write,
  input  logic         new_half,
  input  logic         new_be_zero,
  input  logic         free_valid,
  input  logic [3:0]   free_entry,
  output logic         new_issue,

  // WOKEN REQUESTS
  input  logic         ready_valid,
  input  logic [3:0]   ready_entry,
  input  logic [25:0]  ready_line,
  input  logic         ready_write,
  input  logic         ready_half,
  input  logic         ready_be_zero,
  output logic         ready_issue,

  // LANDED FILLS
  input  logic         landed_valid,
  input  logic [3:0]   landed_entry,
  input  logic [25:0]  landed_line,
  input  logic [1:0]   landed_way,
  input  logic         landed_buffer,
  output logic         landed_issue,

  // WALKER
  input  logic         walk_valid,
  input  logic         walk_tag,          // 0 region entry read, 1 line tag read
  input  logic         walk_sweep,        // tag row read of a sweep for lost descriptors
  input  logic [25:0]  walk_line,
  input  logic         walk_way,
  output logic         walk_issue,
  output logic         walk_done,
  output logic         walk_cancel,
  output logic [26:0]  walk_region_word,
  output logic         walk_region_double,
  output logic         walk_lost,
  output logic         walk_pushed,
  input  logic         walk_clear_valid,
  input  logic [4:0]   walk_clear_row,
  input  logic         walk_clear_way,
  output logic         walk_clear_accept,
  input  logic         walker_active,
  input  logic [22:0]  walker_region,

  // WRITEBACK ENGINE
  input  logic         invalidate_valid,
  input  logic [5:0]   invalidate_set,
  input  logic [1:0]   invalidate_way,
  output logic         invalidate_accept,
  input  logic         queue_room,
  output logic         push_valid,
  output logic [25:0]  push_line,
  output logic [1:0]   push_way,

  // TRACKER
  output logic         s1_valid,
  output logic [3:0]   s1_entry,
  output logic [25:0]  s1_line,
  input  logic         s2_older_same,
  input  logic [3:0]   s2_older_entry,
  input  logic [3:0]   s1_reserved_ways,
  input  logic         s2_fill_owner,
  input  logic         s2_missed,
  output logic         s2_update,
  output logic         s2_filled,
  output logic [3:0]   s2_entry,
  output logic [3:0]   s2_state,
  output logic [1:0]   s2_way,
  output logic [3:0]   s2_wait_entry,
  output logic         set_event_valid,
  output logic [5:0]   set_event_set,
  output logic         written_back_valid,
  output logic [5:0]   written_back_set,
  output logic [1:0]   written_back_way,

  // ALLOCATOR INSTALL
  input  logic         install_valid,
  input  logic [22:0]  install_region,
  input  logic         install_way,

  // DATA ARRAY
  input  logic [1:0]   merge_pending,     // partial write not yet in the array, per half
  input  logic [5:0]   merge_set_0,
  input  logic [5:0]   merge_set_1,
  output logic         data_slot,          // the lookup register holds a request or a fill
  output logic         data_fill_slot,
  output logic [1:0]   data_write_slot,
  output logic         data_valid,
  output logic [1:0]   data_kind,
  output logic [5:0]   data_set,
  output logic [1:0]   data_way,
  output logic         data_half,
  output logic         data_buffer,
  output logic [25:0]  data_line,
  output logic         response_valid,
  output logic [1:0]   response_kind,
  input  logic         response_credit,

  // EVENTS AND ERRORS
  output logic         event_hit,
  output logic         event_miss,
  output logic         event_region_miss,
  output logic         event_fill,
  output logic         tag_error_valid,
  output logic         tag_error_double,
  output logic         tag_error_hard,
  output logic         region_error_valid,
  output logic         region_error_double,
  output logic         region_error_hard,
  output logic [25:0]  error_line,

  // ERROR INJECTION
  input  logic [27:0]  inject_tag_read,
  input  logic [41:0]  inject_region_read,
  input  logic [27:0]  inject_tag_write,
  input  logic [41:0]  inject_region_write,
  output logic         inject_tag_applied,
  output logic         inject_region_applied
);

  // OPERATION KINDS
  localparam logic [1:0] OP_REQUEST = 2'd0;
  localparam logic [1:0] OP_FILL    = 2'd1;
  localparam logic [1:0] OP_REGION  = 2'd2;
  localparam logic [1:0] OP_TAGS    = 2'd3;

  // LINE STATES
  localparam logic [1:0] LINE_INVALID = 2'd0;
  localparam logic [1:0] LINE_CLEAN   = 2'd1;
  localparam logic [1:0] LINE_DIRTY   = 2'd2;
  localparam logic [1:0] LINE_PENDING = 2'd3;

  // TRACKER STATES
  localparam logic [3:0] ENTRY_FREE        = 4'd0;
  localparam logic [3:0] ENTRY_READY       = 4'd2;
  localparam logic [3:0] ENTRY_WAIT_LINE   = 4'd3;
  localparam logic [3:0] ENTRY_WAIT_SET    = 4'd4;
  localparam logic [3:0] ENTRY_WAIT_RECALL = 4'd5;
  localparam logic [3:0] ENTRY_PARKED      = 4'd6;
  localparam logic [3:0] ENTRY_MISS_DIRTY  = 4'd7;
  localparam logic [3:0] ENTRY_READ        = 4'd8;
  localparam logic [3:0] ENTRY_LANDED      = 4'd10;

  // DATA AND RESPONSE KINDS
  localparam logic [1:0] DATA_READ  = 2'd0;
  localparam logic [1:0] DATA_MERGE = 2'd1;
  localparam logic [1:0] DATA_FILL  = 2'd2;
  localparam logic [1:0] RESPONSE_READ      = 2'd0;
  localparam logic [1:0] RESPONSE_ACK       = 2'd1;
  localparam logic [1:0] RESPONSE_READ_FAIL = 2'd2;
  localparam logic [1:0] RESPONSE_ACK_FAIL  = 2'd3;

  // SRAM PORTS
  logic [3:0]        tag_enable;
  logic [3:0]        tag_write;
  logic [5:0]        tag_address;
  logic [3:0][27:0]  tag_write_word;
  logic [3:0][27:0]  tag_read_word;
  logic [1:0]        region_enable;
  logic [1:0]        region_write;
  logic [4:0]        region_address;
  logic [1:0][45:0]  region_write_word;
  logic [1:0][45:0]  region_read_word;

  // ISSUE STAGE
  logic        port_busy;
  logic        replay;
  logic        can_issue;
  logic        data_slot_open;
  logic        credit_ok;
  logic        ready_blocked;
  logic        new_blocked;
  logic        walk_pick;
  logic        landed_pick;
  logic        ready_pick;
  logic        new_pick;
  logic        any_issue;
  logic        any_pick;
  logic [1:0]  issue_kind;
  logic [3:0]  issue_entry;
  logic [25:0] issue_line;
  logic        issue_write;
  logic        issue_half;
  logic        issue_be_zero;
  logic [1:0]  issue_way;
  logic        issue_buffer;
  logic        issue_reads_tags;
  logic        issue_reads_region;
  logic [1:0]  credits;
  logic        credit_take;
  logic        credit_return;
  logic        merge_reserved;    // partial write committed two cycles ago owns the next data slot
  logic        engine_guard;
  logic        s1_data_op;

  // READ STAGE
  logic [1:0]  s1_kind;
  logic        s1_write;
  logic        s1_half;
  logic        s1_be_zero;
  logic [1:0]  s1_way;
  logic        s1_buffer;
  logic        s1_replay;
  logic        s1_sweep;
  logic [3:0][27:0] tag_raw;
  logic [3:0][21:0] tag_decoded;
  logic [3:0]       tag_decoded_single;
  logic [3:0]       tag_decoded_double;
  logic [3:0][21:0] tag_word;
  logic [1:0][41:0] region_raw;
  logic [1:0][34:0] region_decoded;
  logic [1:0]       region_decoded_single;
  logic [1:0]       region_decoded_double;
  logic [1:0][34:0] region_word;
  logic [3:0]       tag_hit;
  logic [1:0]       region_hit;
  logic [3:0]       eligible;
  logic [3:0]       invalid_ways;
  logic [3:0]       clean_ways;
  logic [3:0]       dirty_ways;
  logic [3:0]       pointer;             // replacement counter, one-hot
  logic [3:0]       round_pick;
  logic [3:0]       first_invalid;
  logic [3:0]       first_clean;
  logic             round_dirty;
  logic             take_invalid;
  logic             take_clean;
  logic [3:0]       victim_pick;
  logic [1:0]       victim_way;
  logic             victim_found;
  logic             victim_dirty;
  logic             victim_clean;

  // LOOKUP REGISTER
  logic             s2_valid;
  logic [1:0]       s2_kind;
  logic [25:0]      s2_line;
  logic             s2_write;
  logic             s2_half;
  logic             s2_be_zero;
  logic [1:0]       s2_op_way;
  logic             s2_buffer;
  logic             s2_replay;
  logic             s2_sweep;
  logic [3:0]       s2_tag_hit;
  logic [1:0]       s2_region_hit;
  logic [3:0][21:0] s2_tag;
  logic [3:0]       s2_tag_single;
  logic [3:0]       s2_tag_double;
  logic [1:0][34:0] s2_region;
  logic [1:0]       s2_region_single;
  logic [1:0]       s2_region_double;
  logic             s2_recall_match;          // region of the recall walker
  logic [1:0]       s2_victim_way;
  logic             s2_victim_found;
  logic             s2_victim_dirty;
  logic             s2_victim_clean;
  logic             s2_tag_current_match;     // row written by the write stage
  logic             s2_tag_previous_write;    // row written in the cycle before
  logic             s2_region_current_match;
  logic [1:0]       s2_region_previous_write;
  logic             tag_stale;
  logic [1:0]       region_stale;
  logic [1:0][34:0] region_current;
  logic [1:0]       region_forwarded;
  logic             stale;

  // WRITE STAGE
  logic             s3_inject_ok;
  logic [3:0]       s3_tag_write;
  logic [5:0]       s3_tag_row;
  logic [3:0][21:0] s3_tag_data;
  logic [1:0]       s3_region_write;
  logic [4:0]       s3_region_row;
  logic [1:0][34:0] s3_region_data;
  logic             s3_vectors_only;
  logic             s3_invalidate;
  logic [5:0]       next_tag_row;
  logic [4:0]       next_region_row;
  logic [1:0][34:0] previous_region_data;
  logic             previous_vectors_only;

  // DECISION
  logic [3:0]       next_tag_write;
  logic [3:0][21:0] next_tag_data;
  logic [1:0]       next_region_write;
  logic [1:0][34:0] next_region_data;
  logic             next_vectors_only;

  // INIT SWEEP
  logic [6:0]  init_count;

  // INSTALL QUEUE
  logic [3:0][23:0] install_queue;
  logic [1:0]       install_head;
  logic [1:0]       install_tail;
  logic [2:0]       install_count;
  logic [2:0]       install_count_next;
  logic             install_waiting;
  logic [23:0]      install_entry;
  logic             install_take;

  // MERGE PIPELINE
  logic        merge_commit;
  logic        merge_commit_1;
  logic        merge_commit_3;
  logic        merge_commit_4;

  // ISSUE
  // Requests and fills take the data slot of their lookup register, so two of
  // them never issue in adjacent cycles. While the writeback engine has a line
  // ready, they also keep off a slot that would leave the engine two taken
  // slots in a row, which gives the engine every other slot at least.
  // The choice below, and so the SRAM address and read enable, does not wait
  // for the replay decision, which only gates the acknowledgements. A read
  // started in the cycle of a replay is not used.
  assign port_busy = (s3_tag_write != 4'b0) || (s3_region_write != 2'b0);
  assign can_issue = init_done && !port_busy && !install_waiting;
  assign s1_data_op = s1_valid && ((s1_kind == OP_REQUEST) || (s1_kind == OP_FILL));
  assign engine_guard = engine_waiting && (merge_commit_1 || merge_commit_3);
  assign data_slot_open = can_issue && !s1_data_op && !merge_reserved && !engine_guard && !walk_pick;
  assign data_slot = s2_valid && ((s2_kind == OP_REQUEST) || (s2_kind == OP_FILL));
  assign data_fill_slot = s2_valid && (s2_kind == OP_FILL);
  assign data_write_slot[0] = s2_valid && (s2_kind == OP_REQUEST) && s2_write && !s2_half;
  assign data_write_slot[1] = s2_valid && (s2_kind == OP_REQUEST) && s2_write && s2_half;
  assign engine_slot = !data_slot && !merge_commit_4;
  assign credit_ok = (credits != 2'd0) || response_credit;

  function automatic logic interlock(input logic [5:0] set, input logic write, input logic half);
    logic s2_writing;
    s2_writing = s2_valid && (s2_kind == OP_REQUEST) && s2_write;
    interlock = (s2_writing && (s2_line[5:0] == set))
             || (merge_pending[0] && (merge_set_0 == set))
             || (merge_pending[1] && (merge_set_1 == set))
             || (write && s2_writing && (s2_half == half))
             || (write && merge_pending[half]);
  endfunction

  assign ready_blocked = interlock(ready_line[5:0], ready_write, ready_half);
  assign new_blocked = interlock(new_line[5:0], new_write, new_half);

  assign walk_pick = can_issue && walk_valid;
  assign landed_pick = data_slot_open && landed_valid;
  assign ready_pick = data_slot_open && !landed_valid && ready_valid && credit_ok && !ready_blocked;
  assign new_pick = data_slot_open && !landed_valid && !ready_pick && new_valid && free_valid
                 && credit_ok && !new_blocked;
  assign walk_issue = walk_pick && !replay;
  assign landed_issue = landed_pick && !replay;
  assign ready_issue = ready_pick && !replay;
  assign new_issue = new_pick && !replay;
  assign any_issue = walk_issue || landed_issue || ready_issue || new_issue;
  assign any_pick = walk_pick || landed_pick || ready_pick || new_pick;

  always_comb begin
    issue_kind = OP_REQUEST;
    issue_entry = free_entry;
    issue_line = new_line;
    issue_write = new_write;
    issue_half = new_half;
    issue_be_zero = new_be_zero;
    issue_way = landed_way;
    issue_buffer = landed_buffer;
    if (walk_pick) begin
      issue_kind = walk_tag ? OP_TAGS : OP_REGION;
      issue_line = walk_line;
      issue_way = {1'b0, walk_way};
    end else if (landed_pick) begin
      issue_kind = OP_FILL;
      issue_entry = landed_entry;
      issue_line = landed_line;
    end else if (ready_pick) begin
      issue_entry = ready_entry;
      issue_line = ready_line;
      issue_write = ready_write;
      issue_half = ready_half;
      issue_be_zero = ready_be_zero;
    end
  end

  assign issue_reads_tags = (issue_kind == OP_REQUEST) || (issue_kind == OP_TAGS);
  assign issue_reads_region = issue_kind != OP_TAGS;

  // RESPONSE CREDITS
  // A request takes a response credit when it issues and gives it back when its
  // lookup ends without a response. A credit from the top may be used in the
  // cycle it arrives.
  assign credit_take = ready_issue || new_issue;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= 2'd2;
    end else begin
      credits <= credits - {1'b0, credit_take} + {1'b0, credit_return} + {1'b0, response_credit};
    end
  end

  // READ STAGE REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= any_issue || replay;
    end
  end

  always_ff @(posedge clk) begin
    if (replay) begin
      s1_kind <= s2_kind;
      s1_entry <= s2_entry;
      s1_line <= s2_line;
      s1_write <= s2_write;
      s1_half <= s2_half;
      s1_be_zero <= s2_be_zero;
      s1_way <= s2_op_way;
      s1_buffer <= s2_buffer;
      s1_replay <= 1'b1;
      s1_sweep <= s2_sweep;
    end else begin
      s1_kind <= issue_kind;
      s1_entry <= issue_entry;
      s1_line <= issue_line;
      s1_write <= issue_write;
      s1_half <= issue_half;
      s1_be_zero <= issue_be_zero;
      s1_way <= issue_way;
      s1_buffer <= issue_buffer;
      s1_replay <= 1'b0;
      s1_sweep <= walk_pick && walk_sweep;
    end
  end

  // TAG AND REGION SRAMS
  for (genvar way = 0; way < 4; way++) begin : g_tag
    assign tag_enable[way] = tag_write[way] || (any_pick && issue_reads_tags);
    assign tag_write[way] = s3_tag_write[way];

    rcc_sram_tag u_sram (
      .clk        (clk),
      .enable     (tag_enable[way]),
      .write      (tag_write[way]),
      .address    (tag_address),
      .write_data (tag_write_word[way]),
      .read_data  (tag_read_word[way])
    );
  end

  for (genvar way = 0; way < 2; way++) begin : g_region
    assign region_enable[way] = region_write[way] || (any_pick && issue_reads_region);
    assign region_write[way] = s3_region_write[way];

    rcc_sram_region u_sram (
      .clk        (clk),
      .enable     (region_enable[way]),
      .write      (region_write[way]),
      .address    (region_address),
      .write_data (region_write_word[way]),
      .read_data  (region_read_word[way])
    );
  end

  assign tag_address = port_busy ? s3_tag_row : issue_line[5:0];
  assign region_address = port_busy ? s3_region_row : issue_line[7:3];

  // COMPARE AND SYNDROMES
  // The compare runs on the raw stored words in parallel with the decoders. A
  // replay compares the corrected words still held in the lookup register.
  for (genvar way = 0; way < 4; way++) begin : g_tag_check
    assign tag_raw[way] = tag_read_word[way] ^ inject_tag_read;

    rcc_secded_decode #(
      .DATA_WIDTH  (22),
      .CHECK_WIDTH (6)
    ) u_decode (
      .data         (tag_raw[way][21:0]),
      .check        (tag_raw[way][27:22]),
      .corrected    (tag_decoded[way]),
      .single_error (tag_decoded_single[way]),
      .double_error (tag_decoded_double[way])
    );

    assign tag_word[way] = s1_replay ? s2_tag[way] : tag_raw[way][21:0];
    assign tag_hit[way] = (tag_word[way][21:20] != LINE_INVALID) && (tag_word[way][19:0] == s1_line[25:6]);
  end

  for (genvar way = 0; way < 2; way++) begin : g_region_check
    assign region_raw[way] = region_read_word[way][41:0] ^ inject_region_read;

    rcc_secded_decode #(
      .DATA_WIDTH  (35),
      .CHECK_WIDTH (7)
    ) u_decode (
      .data         (region_raw[way][34:0]),
      .check        (region_raw[way][41:35]),
      .corrected    (region_decoded[way]),
      .single_error (region_decoded_single[way]),
      .double_error (region_decoded_double[way])
    );

    assign region_word[way] = s1_replay ? s2_region[way] : region_raw[way][34:0];
    assign region_hit[way] = region_word[way][18] && (region_word[way][17:0] == s1_line[25:8]);
  end

  // LOOKUP REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid && !replay;
    end
  end

  // A replay keeps the lookup register, with the region words as forwarded on
  // the first pass, so the replay starts from the latest presence and dirty bits.
  always_ff @(posedge clk) begin
    if (replay) begin
      s2_region <= region_current;
    end else begin
      s2_kind <= s1_kind;
      s2_entry <= s1_entry;
      s2_line <= s1_line;
      s2_write <= s1_write;
      s2_half <= s1_half;
      s2_be_zero <= s1_be_zero;
      s2_op_way <= s1_way;
      s2_buffer <= s1_buffer;
      s2_replay <= s1_replay;
      s2_sweep <= s1_sweep;
      s2_tag_hit <= tag_hit;
      s2_region_hit <= region_hit;
      for (int way = 0; way < 4; way++) begin
        s2_tag[way] <= s1_replay ? s2_tag[way] : tag_decoded[way];
      end
      s2_tag_single <= s1_replay ? 4'b0 : tag_decoded_single;
      s2_tag_double <= s1_replay ? 4'b0 : tag_decoded_double;
      for (int way = 0; way < 2; way++) begin
        s2_region[way] <= s1_replay ? s2_region[way] : region_decoded[way];
      end
      s2_region_single <= s1_replay ? 2'b0 : region_decoded_single;
      s2_region_double <= s1_replay ? 2'b0 : region_decoded_double;
      s2_recall_match <= walker_region == s1_line[25:3];
      s2_victim_way <= victim_way;
      s2_victim_found <= victim_found;
      s2_victim_dirty <= victim_dirty;
      s2_victim_clean <= victim_clean;
      s2_tag_current_match <= next_tag_row == s1_line[5:0];
      s2_tag_previous_write <= (s3_tag_write != 4'b0) && (s3_tag_row == s1_line[5:0]);
      s2_region_current_match <= next_region_row == s1_line[7:3];
      for (int way = 0; way < 2; way++) begin
        s2_region_previous_write[way] <= s3_region_write[way] && (s3_region_row == s1_line[7:3]);
      end
    end
  end

  // STALE WORDS AND FORWARDING
  // Words read before one of the two latest writes to the same row are stale. A
  // write that changed only presence or dirty bits is forwarded instead, because
  // fills and first writes to one region come close together. The rows are
  // compared while the operation is in the read stage, against the rows that the
  // write stage will and did hold, which keeps the compares off the decision.

  assign tag_stale = ((s3_tag_write != 4'b0) && s2_tag_current_match) || s2_tag_previous_write;

  always_comb begin
    for (int way = 0; way < 2; way++) begin
      region_current[way] = s2_region[way];
      region_forwarded[way] = 1'b0;
      region_stale[way] = 1'b0;
      if (s3_region_write[way] && s2_region_current_match) begin
        region_current[way] = s3_region_data[way];
        region_forwarded[way] = 1'b1;
        region_stale[way] = !s3_vectors_only;
      end else if (s2_region_previous_write[way]) begin
        region_current[way] = previous_region_data[way];
        region_forwarded[way] = 1'b1;
        region_stale[way] = !previous_vectors_only;
      end
    end
  end

  // The write before a replay pass is its own scrub, so only the write stage of
  // the current cycle can make a replay pass stale.
  logic replay_stale;

  assign replay_stale = ((s3_tag_write != 4'b0) && s2_tag_current_match)
                     || ((s3_region_write != 2'b0) && s2_region_current_match && !s3_vectors_only);

  always_comb begin
    case (s2_kind)
      OP_REQUEST: stale = s2_replay ? replay_stale : (tag_stale || (region_stale != 2'b0));
      OP_FILL:    stale = region_stale != 2'b0;
      OP_REGION:  stale = region_stale[s2_op_way[0]];
      default:    stale = tag_stale;
    endcase
  end

  // LOOKUP RESULTS
  logic [1:0]  region_single;
  logic [1:0]  region_double;
  logic        any_double;
  logic        any_single;
  logic        region_owned;
  logic        region_way;
  logic        line_hit;
  logic [1:0]  hit_way;
  logic [1:0]  hit_state;
  logic        recall_block;
  logic [7:0]  line_bit;
  logic [34:0] region_dirty_word;
  logic        replay_slot_free;

  assign region_single = s2_region_single & ~region_forwarded;
  assign region_double = s2_region_double & ~region_forwarded;
  assign any_double = (s2_tag_double != 4'b0) || (region_double != 2'b0);
  assign any_single = (s2_tag_single != 4'b0) || (region_single != 2'b0);
  assign region_owned = s2_region_hit != 2'b0;
  assign region_way = s2_region_hit[1];
  assign line_hit = s2_tag_hit != 4'b0;

  always_comb begin
    hit_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (s2_tag_hit[way]) begin
        hit_way = 2'(way);
      end
    end
  end

  assign hit_state = s2_tag[hit_way][21:20];
  // The request that owned a fill passes a recall that is waiting for it, so
  // every fill serves at least the request that caused it.
  assign recall_block = walker_active && s2_recall_match && !s2_fill_owner;
  assign line_bit = 8'd1 << s2_line[2:0];
  assign region_dirty_word = region_current[region_way] | {line_bit, 27'd0};
  assign replay_slot_free = !merge_reserved;

  // A fill is never replayed, so it finds its region way in the corrected
  // words. The raw compare misses the region when its tag holds an error.
  logic [1:0]  fill_hit;
  logic        fill_way;
  logic [34:0] region_present_word;

  for (genvar way = 0; way < 2; way++) begin : g_fill_hit
    assign fill_hit[way] = s2_region[way][18] && (s2_region[way][17:0] == s2_line[25:8]);
  end

  assign fill_way = fill_hit[1];
  assign region_present_word = region_current[fill_way] | {8'd0, line_bit, 19'd0};

  // VICTIM CHOICE
  // An invalid way first, else the first way from the replacement counter on,
  // skipping pending ways and ways held for outstanding fills. A dirty choice
  // needs a descriptor, so it gives way to a clean one while a tag sweep holds
  // the recall queue. The choice is made in the read stage from the words as
  // read, which keeps it off the decision. It is used only when the words have
  // no error, and a replay pass makes it again from the corrected words. The
  // counter is one-hot, so the search from it is a plain AND-OR.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      eligible[way] = (tag_word[way][21:20] != LINE_PENDING) && !s1_reserved_ways[way];
      invalid_ways[way] = eligible[way] && (tag_word[way][21:20] == LINE_INVALID);
      clean_ways[way] = eligible[way] && (tag_word[way][21:20] != LINE_DIRTY);
      dirty_ways[way] = tag_word[way][21:20] == LINE_DIRTY;
    end
    // The neighbour indices are taken modulo 4. A size cast such as 2'(way + 3)
    // keeps the sign of the int loop index, so Yosys reads it as -1 or -2 and
    // selects out of range.
    for (int way = 0; way < 4; way++) begin
      round_pick[way] = eligible[way]
                     && (pointer[way]
                      || (pointer[(way + 3) % 4] && !eligible[(way + 3) % 4])
                      || (pointer[(way + 2) % 4] && !eligible[(way + 2) % 4] && !eligible[(way + 3) % 4])
                      || (pointer[(way + 1) % 4] && !eligible[(way + 1) % 4] && !eligible[(way + 2) % 4]
                          && !eligible[(way + 3) % 4]));
    end
    first_invalid = invalid_ways & ~(invalid_ways - 4'd1);
    first_clean = clean_ways & ~(clean_ways - 4'd1);
    round_dirty = (round_pick & dirty_ways) != 4'b0;
    take_invalid = invalid_ways != 4'b0;
    take_clean = !take_invalid && round_dirty && !queue_room;
    if (take_invalid) begin
      victim_pick = first_invalid;
    end else if (take_clean) begin
      victim_pick = first_clean;
    end else begin
      victim_pick = round_pick;
    end
    victim_found = take_invalid || (take_clean ? (clean_ways != 4'b0) : (eligible != 4'b0));
    victim_dirty = !take_invalid && !take_clean && round_dirty;
    victim_clean = !take_invalid && !victim_dirty;
    victim_way = 2'd0;
    for (int way = 0; way < 4; way++) begin
      if (victim_pick[way]) begin
        victim_way = 2'(way);
      end
    end
  end

  // DECISION
  logic request_op;
  logic outcome_stale;
  logic outcome_fail;
  logic outcome_scrub;
  logic outcome_clean;
  logic outcome_miss;
  logic walk_push;

  assign request_op = s2_valid && (s2_kind == OP_REQUEST);
  assign outcome_stale = request_op && stale;
  assign outcome_fail = request_op && !stale && any_double;
  assign outcome_scrub = request_op && !stale && !any_double && any_single;
  assign outcome_clean = request_op && !stale && !any_double && !any_single;
  assign replay = outcome_scrub && replay_slot_free;
  assign outcome_miss = outcome_clean && !recall_block && !s2_older_same && region_owned && !line_hit
                     && s2_victim_found;

  // Walker line visit
  logic [3:0] walk_match;
  logic [1:0] walk_match_way;
  logic [1:0] walk_match_state;
  logic       walk_found;

  always_comb begin
    walk_match_way = 2'd0;
    for (int way = 0; way < 4; way++) begin
      walk_match[way] = !s2_tag_double[way] && (s2_tag[way][21:20] != LINE_INVALID)
                     && (s2_tag[way][19:0] == s2_line[25:6]);
    end
    for (int way = 3; way >= 0; way--) begin
      if (walk_match[way]) begin
        walk_match_way = 2'(way);
      end
    end
  end

  assign walk_found = walk_match != 4'b0;
  assign walk_match_state = s2_tag[walk_match_way][21:20];
  assign walk_push = s2_valid && (s2_kind == OP_TAGS) && !stale && walk_found
                  && (walk_match_state == LINE_DIRTY);

  // Sweep row read
  logic [3:0] sweep_pending;
  logic [1:0] sweep_way;

  always_comb begin
    sweep_way = 2'd0;
    for (int way = 0; way < 4; way++) begin
      sweep_pending[way] = !s2_tag_double[way] && (s2_tag[way][21:20] == LINE_PENDING);
    end
    for (int way = 3; way >= 0; way--) begin
      if (sweep_pending[way]) begin
        sweep_way = 2'(way);
      end
    end
  end

  assign walk_pushed = sweep_pending != 4'b0;

  always_comb begin
    s2_update = 1'b0;
    s2_filled = 1'b0;
    s2_state = ENTRY_FREE;
    s2_way = s2_op_way;
    s2_wait_entry = s2_older_entry;
    credit_return = 1'b0;
    response_valid = 1'b0;
    response_kind = RESPONSE_READ;
    data_valid = 1'b0;
    data_kind = DATA_READ;
    data_way = hit_way;
    next_tag_write = 4'b0;
    next_region_write = 2'b0;
    next_region_data = region_current;
    next_vectors_only = 1'b0;
    push_valid = 1'b0;
    push_line = {s2_tag[s2_victim_way][19:0], s2_line[5:0]};
    push_way = s2_victim_way;
    walk_done = 1'b0;
    walk_cancel = 1'b0;
    walk_lost = 1'b0;
    set_event_valid = 1'b0;
    event_hit = 1'b0;
    event_miss = 1'b0;
    event_region_miss = 1'b0;
    event_fill = 1'b0;

    if (request_op) begin
      s2_update = 1'b1;
      if (outcome_stale) begin
        s2_state = ENTRY_READY;
        credit_return = 1'b1;
      end else if (outcome_fail) begin
        response_valid = 1'b1;
        response_kind = s2_write ? RESPONSE_ACK_FAIL : RESPONSE_READ_FAIL;
      end else if (outcome_scrub) begin
        s2_update = !replay;
        s2_state = ENTRY_READY;
        credit_return = !replay;
        next_tag_write = s2_tag_single;
        next_region_write = region_single;
      end else if (recall_block) begin
        s2_state = ENTRY_WAIT_RECALL;
        credit_return = 1'b1;
      end else if (s2_older_same) begin
        s2_state = ENTRY_WAIT_LINE;
        credit_return = 1'b1;
        event_region_miss = !region_owned;
        event_miss = region_owned && !line_hit;
      end else if (!region_owned) begin
        s2_state = ENTRY_PARKED;
        credit_return = 1'b1;
        event_region_miss = 1'b1;
      end else if (line_hit && (hit_state == LINE_PENDING)) begin
        s2_state = ENTRY_WAIT_SET;
        credit_return = 1'b1;
      end else if (line_hit) begin
        event_hit = !s2_missed;
        response_valid = 1'b1;
        if (!s2_write) begin
          data_valid = 1'b1;
          data_kind = DATA_READ;
        end else begin
          response_kind = RESPONSE_ACK;
          if (!s2_be_zero) begin
            data_valid = 1'b1;
            data_kind = DATA_MERGE;
            if (hit_state == LINE_CLEAN) begin
              next_tag_write[hit_way] = 1'b1;
              next_region_write[region_way] = !region_double[region_way]
                                           && ((region_current[region_way][34:27] & line_bit) == 8'd0);
              next_region_data[region_way] = region_dirty_word;
              next_vectors_only = 1'b1;
            end
          end
        end
      end else if (!s2_victim_found) begin
        s2_state = ENTRY_WAIT_SET;
        credit_return = 1'b1;
      end else begin
        event_miss = 1'b1;
        credit_return = 1'b1;
        s2_way = s2_victim_way;
        if (s2_victim_dirty) begin
          s2_state = ENTRY_MISS_DIRTY;
          next_tag_write[s2_victim_way] = 1'b1;
          push_valid = 1'b1;
        end else begin
          s2_state = ENTRY_READ;
          next_tag_write[s2_victim_way] = s2_victim_clean;
        end
      end
    end

    if (s2_valid && (s2_kind == OP_FILL)) begin
      s2_update = 1'b1;
      if (stale) begin
        s2_state = ENTRY_LANDED;
      end else begin
        s2_state = ENTRY_READY;
        s2_filled = 1'b1;
        data_valid = 1'b1;
        data_kind = DATA_FILL;
        data_way = s2_op_way;
        set_event_valid = 1'b1;
        event_fill = 1'b1;
        next_tag_write[s2_op_way] = 1'b1;
        next_region_write[fill_way] = (fill_hit != 2'b0) && !region_double[fill_way]
                                   && (((region_current[fill_way][26:19] & line_bit) == 8'd0)
                                    || region_single[fill_way]);
        next_region_data[fill_way] = region_present_word;
        next_vectors_only = !region_single[fill_way];
      end
    end

    if (s2_valid && (s2_kind == OP_REGION)) begin
      walk_done = !stale;
      walk_cancel = stale;
    end

    // A replay takes the read stage back from the walker operation in it.
    if (replay && s1_valid && ((s1_kind == OP_REGION) || (s1_kind == OP_TAGS))) begin
      walk_cancel = 1'b1;
    end

    if (s2_valid && (s2_kind == OP_TAGS) && s2_sweep) begin
      walk_cancel = stale;
      walk_done = !stale;
      push_valid = !stale && walk_pushed;
      push_line = {s2_tag[sweep_way][19:0], s2_line[5:0]};
      push_way = sweep_way;
    end

    if (s2_valid && (s2_kind == OP_TAGS) && !s2_sweep) begin
      walk_cancel = stale || (walk_push && !queue_room);
      walk_done = !walk_cancel;
      walk_lost = s2_tag_double != 4'b0;
      push_valid = walk_push && queue_room;
      push_line = s2_line;
      push_way = walk_match_way;
      if (!walk_cancel) begin
        for (int way = 0; way < 4; way++) begin
          next_tag_write[way] = s2_tag_double[way] || s2_tag_single[way];
        end
        if (walk_found) begin
          next_tag_write[walk_match_way] = walk_match_state != LINE_PENDING;
        end
      end
    end
  end

  // Tag write data
  // Each way's word follows from the operation kind and the way's own word,
  // so only the write enables wait for the decision.
  always_comb begin
    for (int way = 0; way < 4; way++) begin
      if (s2_kind == OP_FILL) begin
        next_tag_data[way] = {LINE_CLEAN, s2_line[25:6]};
      end else if ((s2_kind == OP_TAGS) ? (s2_tag_double[way] || walk_match[way]) : !s2_tag_single[way]) begin
        if (s2_kind == OP_REQUEST && s2_tag_hit[way]) begin
          next_tag_data[way] = {LINE_DIRTY, s2_tag[way][19:0]};
        end else if (!s2_tag_double[way] && (s2_tag[way][21:20] == LINE_DIRTY)) begin
          next_tag_data[way] = {LINE_PENDING, s2_tag[way][19:0]};
        end else begin
          next_tag_data[way] = 22'd0;
        end
      end else begin
        next_tag_data[way] = s2_tag[way];
      end
    end
  end

  assign walk_region_word = region_current[s2_op_way[0]][26:0];
  assign walk_region_double = region_double[s2_op_way[0]];

  assign set_event_set = s2_line[5:0];
  assign data_set = s2_line[5:0];
  assign data_half = s2_half;
  assign data_buffer = s2_buffer;
  assign data_line = s2_line;

  // Replacement counter
  always_ff @(posedge clk) begin
    if (reset) begin
      pointer <= 4'b0001;
    end else if (outcome_miss) begin
      pointer <= {pointer[2:0], pointer[3]};
    end
  end

  // MERGE SLOT RESERVATION
  assign merge_commit = data_valid && (data_kind == DATA_MERGE);

  always_ff @(posedge clk) begin
    if (reset) begin
      merge_commit_1 <= 1'b0;
      merge_reserved <= 1'b0;
      merge_commit_3 <= 1'b0;
      merge_commit_4 <= 1'b0;
    end else begin
      merge_commit_1 <= merge_commit;
      merge_reserved <= merge_commit_1;
      merge_commit_3 <= merge_reserved;
      merge_commit_4 <= merge_commit_3;
    end
  end

  // INSTALL QUEUE
  // The port takes an install in any cycle. Installs wait here, oldest first,
  // for cycles with an empty lookup register. Issue stops while one waits, so
  // the lookup register is empty within three cycles, and from then on the
  // queue writes one install a cycle, as fast as the port brings them. Four
  // entries hold the installs that arrive during those three cycles.
  assign install_count_next = install_count + {2'd0, install_valid} - {2'd0, install_take};
  assign install_entry = install_queue[install_head];

  always_ff @(posedge clk) begin
    if (reset) begin
      install_head <= 2'd0;
      install_tail <= 2'd0;
      install_count <= 3'd0;
      install_waiting <= 1'b0;
    end else begin
      install_head <= install_head + {1'b0, install_take};
      install_tail <= install_tail + {1'b0, install_valid};
      install_count <= install_count_next;
      install_waiting <= install_count_next != 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (install_valid) begin
      install_queue[install_tail] <= {install_way, install_region};
    end
  end

  // Checked at the falling edge, on the values that the next rising edge
  // samples. At the first rising edge the reset register still holds its start
  // value, so disable iff cannot hold off that check from a random start.
  assert property (@(negedge clk) disable iff (reset)
                   !(install_valid && (install_count == 3'd4) && !install_take));

  // WRITE STAGE
  // Installs, line invalidations and region clears write only in cycles with
  // an empty lookup register, which keeps the decision off their select path.
  assign install_take = init_done && !s2_valid && install_waiting;
  assign invalidate_accept = init_done && !s2_valid && !install_waiting && invalidate_valid;
  assign walk_clear_accept = init_done && !s2_valid && !install_waiting && !invalidate_valid
                          && walk_clear_valid;
  assign next_tag_row = !init_done ? init_count[5:0] : invalidate_accept ? invalidate_set : s2_line[5:0];
  assign next_region_row = !init_done ? init_count[4:0] : install_take ? install_entry[4:0]
                         : walk_clear_accept ? walk_clear_row : s2_line[7:3];

  always_ff @(posedge clk) begin
    if (reset) begin
      s3_tag_write <= 4'b0;
      s3_region_write <= 2'b0;
      s3_invalidate <= 1'b0;
      s3_inject_ok <= 1'b0;
    end else begin
      s3_invalidate <= 1'b0;
      s3_inject_ok <= init_done;
      if (!init_done) begin
        s3_tag_write <= 4'hf;
        s3_region_write <= 2'b11;
      end else if (s2_valid) begin
        s3_tag_write <= next_tag_write;
        s3_region_write <= next_region_write;
      end else if (install_take) begin
        s3_tag_write <= 4'b0;
        s3_region_write <= install_entry[23] ? 2'b10 : 2'b01;
      end else if (invalidate_accept) begin
        s3_tag_write <= 4'b1 << invalidate_way;
        s3_region_write <= 2'b0;
        s3_invalidate <= 1'b1;
      end else if (walk_clear_accept) begin
        s3_tag_write <= 4'b0;
        s3_region_write <= walk_clear_way ? 2'b10 : 2'b01;
      end else begin
        s3_tag_write <= 4'b0;
        s3_region_write <= 2'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    s3_vectors_only <= 1'b0;
    s3_tag_data <= next_tag_data;
    s3_region_data <= next_region_data;
    s3_tag_row <= next_tag_row;
    s3_region_row <= next_region_row;
    if (!init_done) begin
      s3_tag_data <= '0;
      s3_region_data <= '0;
    end else if (s2_valid) begin
      s3_vectors_only <= next_vectors_only;
    end else if (install_take) begin
      s3_region_data[install_entry[23]] <= {16'd0, 1'b1, install_entry[22:5]};
    end else if (invalidate_accept) begin
      s3_tag_data[invalidate_way] <= 22'd0;
    end else if (walk_clear_accept) begin
      s3_region_data[walk_clear_way] <= 35'd0;
    end
  end

  always_ff @(posedge clk) begin
    previous_region_data <= s3_region_data;
    previous_vectors_only <= s3_vectors_only;
  end

  assign written_back_valid = s3_invalidate;
  assign written_back_set = s3_tag_row;
  assign written_back_way = s3_tag_write[3] ? 2'd3 : s3_tag_write[2] ? 2'd2 : s3_tag_write[1] ? 2'd1 : 2'd0;

  // WRITE ENCODERS
  // A one-shot injection goes into the lowest way written in the cycle.
  logic [3:0] tag_inject_way;
  logic [1:0] region_inject_way;

  assign tag_inject_way = s3_inject_ok ? (s3_tag_write & ~(s3_tag_write - 4'd1)) : 4'b0;
  assign region_inject_way = s3_inject_ok ? (s3_region_write & ~(s3_region_write - 2'd1)) : 2'b0;
  assign inject_tag_applied = (tag_inject_way != 4'b0) && (inject_tag_write != 28'd0);
  assign inject_region_applied = (region_inject_way != 2'b0) && (inject_region_write != 42'd0);

  for (genvar way = 0; way < 4; way++) begin : g_tag_encode
    logic [5:0] check;

    rcc_secded_encode #(
      .DATA_WIDTH  (22),
      .CHECK_WIDTH (6)
    ) u_encode (
      .data  (s3_tag_data[way]),
      .check (check)
    );

    assign tag_write_word[way] = {check, s3_tag_data[way]} ^ (tag_inject_way[way] ? inject_tag_write : 28'd0);
  end

  for (genvar way = 0; way < 2; way++) begin : g_region_encode
    logic [6:0] check;

    rcc_secded_encode #(
      .DATA_WIDTH  (35),
      .CHECK_WIDTH (7)
    ) u_encode (
      .data  (s3_region_data[way]),
      .check (check)
    );

    assign region_write_word[way] = {4'd0, {check, s3_region_data[way]}
                                  ^ (region_inject_way[way] ? inject_region_write : 42'd0)};
  end

  // INIT SWEEP
  always_ff @(posedge clk) begin
    if (reset) begin
      init_count <= 7'd0;
    end else if (!init_count[6]) begin
      init_count <= init_count + 7'd1;
    end
  end

  assign init_done = init_count[6];

  // ERROR REPORTS
  // The place of the last corrected error is kept per structure, and a repeat
  // there is reported as hard.
  logic        checks_tags;
  logic        checks_region;
  logic [1:0]  tag_error_way;
  logic        region_error_way;
  logic [7:0]  last_tag_place;
  logic        last_tag_valid;
  logic [5:0]  last_region_place;
  logic        last_region_valid;
  logic [3:0]  tag_single_seen;

  assign checks_tags = s2_valid && !stale && ((s2_kind == OP_REQUEST) || (s2_kind == OP_TAGS));
  assign checks_region = s2_valid && !stale && (s2_kind != OP_TAGS);
  assign tag_single_seen = s2_tag_single & ~s2_tag_double;

  always_comb begin
    tag_error_way = 2'd0;
    for (int way = 3; way >= 0; way--) begin
      if (tag_single_seen[way]) begin
        tag_error_way = 2'(way);
      end
    end
  end

  assign region_error_way = !(region_single[0] && !region_double[0]);

  assign tag_error_valid = checks_tags && ((s2_tag_single != 4'b0) || (s2_tag_double != 4'b0));
  assign tag_error_double = s2_tag_double != 4'b0;
  assign tag_error_hard = !tag_error_double && last_tag_valid
                       && (last_tag_place == {s2_line[5:0], tag_error_way});
  assign region_error_valid = checks_region && ((region_single != 2'b0) || (region_double != 2'b0));
  assign region_error_double = region_double != 2'b0;
  assign region_error_hard = !region_error_double && last_region_valid
                          && (last_region_place == {s2_line[7:3], region_error_way});
  assign error_line = s2_line;

  always_ff @(posedge clk) begin
    if (reset) begin
      last_tag_valid <= 1'b0;
      last_region_valid <= 1'b0;
    end else begin
      if (tag_error_valid && !tag_error_double) begin
        last_tag_valid <= 1'b1;
      end
      if (region_error_valid && !region_error_double) begin
        last_region_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tag_error_valid && !tag_error_double) begin
      last_tag_place <= {s2_line[5:0], tag_error_way};
    end
    if (region_error_valid && !region_error_double) begin
      last_region_place <= {s2_line[7:3], region_error_way};
    end
  end

endmodule
