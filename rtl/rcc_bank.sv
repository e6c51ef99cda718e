// Bank partition of the region-coherent remote cache.
module rcc_bank #(
  parameter int FILL_ENTRIES = 4
) (
  input  logic         clk,
  input  logic         rst_n,

  // REQUESTS
  input  logic         req_valid,
  input  logic         req_port,
  input  logic         req_write,
  input  logic [25:0]  req_addr,
  input  logic         req_half,
  input  logic [7:0]   req_id,
  input  logic [255:0] req_data,
  input  logic [31:0]  req_be,
  output logic         req_credit,

  // FILLS
  input  logic         fill_valid,
  input  logic         fill_beat,
  input  logic [25:0]  fill_addr,
  input  logic         fill_poison,
  input  logic [255:0] fill_data,
  output logic         fill_credit,

  // RESPONSES
  output logic         rsp_valid,
  output logic         rsp_port,
  output logic [7:0]   rsp_id,
  output logic         rsp_write,
  output logic         rsp_last,
  output logic         rsp_err,
  output logic [255:0] rsp_data,
  input  logic         rsp_credit,

  // EGRESS
  output logic         egr_valid,
  output logic [2:0]   egr_type,
  output logic [25:0]  egr_addr,
  output logic         egr_beat,
  output logic         egr_poison,
  output logic [255:0] egr_data,
  input  logic         egr_credit,

  // ALLOCATOR
  output logic         alc_miss_valid,
  output logic [22:0]  alc_miss_region,
  input  logic         alc_miss_credit,
  input  logic         alc_cmd_valid,
  input  logic [1:0]   alc_cmd_type,
  input  logic [22:0]  alc_cmd_region,
  input  logic         alc_cmd_way,

  // REGISTERS
  output logic         reg_err_valid,
  output logic [1:0]   reg_err_unit,
  output logic         reg_err_double,
  output logic         reg_err_hard,
  output logic [25:0]  reg_err_addr,
  output logic         reg_evt_hit,
  output logic         reg_evt_miss,
  output logic         reg_evt_region_miss,
  output logic         reg_evt_fill,
  output logic         reg_evt_writeback,
  input  logic [1:0]   reg_inj_kind,
  input  logic [1:0]   reg_inj_unit,
  input  logic [5:0]   reg_inj_bit,
  output logic         reg_inj_done,

  // SCAN
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  localparam logic [1:0] COMMAND_INSTALL = 2'd0;
  localparam logic [1:0] COMMAND_RECALL  = 2'd1;
  localparam logic [1:0] COMMAND_REPLY   = 2'd2;

  // The flow replaces the flops with scan flops and stitches the chains.
  assign scan_out = 4'd0;

  // INPUT REGISTERS
  logic        reset;
  logic        rsp_credit_in;
  logic        egr_credit_in;
  logic        miss_credit_in;
  logic        command_valid;
  logic [1:0]  command_type;
  logic [22:0] command_region;
  logic        command_way;
  logic [1:0]  inject_kind;
  logic [1:0]  inject_unit;
  logic [5:0]  inject_bit;

  always_ff @(posedge clk) begin
    reset <= !rst_n;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      rsp_credit_in <= 1'b0;
      egr_credit_in <= 1'b0;
      miss_credit_in <= 1'b0;
      command_valid <= 1'b0;
      inject_kind <= 2'd0;
    end else begin
      rsp_credit_in <= rsp_credit;
      egr_credit_in <= egr_credit;
      miss_credit_in <= alc_miss_credit;
      command_valid <= alc_cmd_valid;
      inject_kind <= reg_inj_kind;
    end
  end

  always_ff @(posedge clk) begin
    command_type <= alc_cmd_type;
    command_region <= alc_cmd_region;
    command_way <= alc_cmd_way;
    inject_unit <= reg_inj_unit;
    inject_bit <= reg_inj_bit;
  end

  // INTERNAL WIRES
  logic         init_done;
  logic         engine_waiting;
  logic         engine_slot;
  logic         head_valid;
  logic         head_port;
  logic         head_write;
  logic         head_half;
  logic [25:0]  head_line;
  logic [7:0]   head_id;
  logic [255:0] head_data;
  logic [31:0]  head_be;
  logic         head_be_zero;
  logic         new_issue;
  logic         free_valid;
  logic [3:0]   free_entry;
  logic         ready_valid;
  logic [3:0]   ready_entry;
  logic [25:0]  ready_line;
  logic         ready_write;
  logic         ready_half;
  logic         ready_be_zero;
  logic         ready_issue;
  logic         landed_valid;
  logic [3:0]   landed_entry;
  logic [25:0]  landed_line;
  logic [1:0]   landed_way;
  logic         landed_buffer;
  logic         landed_issue;
  logic         land_valid;
  logic [25:0]  land_line;
  logic         land_buffer;
  logic         land_match;
  logic         fill_read_0;
  logic         fill_read_1;
  logic [255:0] fill_data_0;
  logic         fill_poison_0;
  logic [255:0] fill_data_1;
  logic         fill_poison_1;
  logic         fill_release_valid;
  logic         fill_release_buffer;
  logic         walk_valid;
  logic         walk_tag;
  logic         walk_sweep;
  logic         walk_pushed;
  logic [25:0]  walk_line;
  logic         walk_way;
  logic         walk_issue;
  logic         walk_done;
  logic         walk_cancel;
  logic [26:0]  walk_region_word;
  logic         walk_region_double;
  logic         walk_lost;
  logic         walk_clear_valid;
  logic [4:0]   walk_clear_row;
  logic         walk_clear_way;
  logic         walk_clear_accept;
  logic         walker_active;
  logic [22:0]  walker_region;
  logic         walker_blocked;
  logic         invalidate_valid;
  logic [5:0]   invalidate_set;
  logic [1:0]   invalidate_way;
  logic         invalidate_accept;
  logic         queue_room;
  logic         sweep;
  logic         drained;
  logic         sweep_end;
  logic [5:0]   queue_pushed;
  logic [5:0]   queue_done;
  logic         push_valid;
  logic [25:0]  push_line;
  logic [1:0]   push_way;
  logic         s1_valid;
  logic [3:0]   s1_entry;
  logic [25:0]  s1_line;
  logic         s2_older_same;
  logic [3:0]   s2_older_entry;
  logic [3:0]   s1_reserved_ways;
  logic         s2_fill_owner;
  logic         s2_missed;
  logic         s2_update;
  logic         s2_filled;
  logic [3:0]   s2_entry;
  logic [3:0]   s2_state;
  logic [1:0]   s2_way;
  logic [3:0]   s2_wait_entry;
  logic         set_event_valid;
  logic [5:0]   set_event_set;
  logic         written_back_valid;
  logic [5:0]   written_back_set;
  logic [1:0]   written_back_way;
  logic [1:0]   merge_pending;
  logic [5:0]   merge_set_0;
  logic [5:0]   merge_set_1;
  logic [1:0]   merge_way_0;
  logic [1:0]   merge_way_1;
  logic [22:0]  merge_region_0;
  logic [22:0]  merge_region_1;
  logic         data_slot;
  logic         data_fill_slot;
  logic [1:0]   data_write_slot;
  logic         data_valid;
  logic [1:0]   data_kind;
  logic [5:0]   data_set;
  logic [1:0]   data_way;
  logic         data_half;
  logic         data_buffer;
  logic [25:0]  data_line;
  logic         response_valid;
  logic [1:0]   response_kind;
  logic         entry_port;
  logic [7:0]   entry_id;
  logic [31:0]  entry_be;
  logic [255:0] entry_data;
  logic         engine_read;
  logic [5:0]   engine_set;
  logic [1:0]   engine_way;
  logic [25:0]  engine_line;
  logic         writeback_room;
  logic         writeback_push;
  logic         egress_beat_valid;
  logic [255:0] egress_beat_data;
  logic         egress_beat_poison;
  logic         read_valid;
  logic [25:0]  read_line;
  logic         read_accept;
  logic         complete_valid;
  logic [22:0]  complete_region;
  logic         complete_lost;
  logic         complete_accept;
  logic         miss_valid;
  logic [22:0]  miss_region;
  logic         miss_accept;
  logic         event_hit;
  logic         event_miss;
  logic         event_region_miss;
  logic         event_fill;
  logic         tag_error_valid;
  logic         tag_error_double;
  logic         tag_error_hard;
  logic         region_error_valid;
  logic         region_error_double;
  logic         region_error_hard;
  logic [25:0]  lookup_error_line;
  logic [1:0]   data_error_valid;
  logic [1:0]   data_error_double;
  logic [1:0]   data_error_hard;
  logic [25:0]  data_error_line_0;
  logic [25:0]  data_error_line_1;
  logic         queue_error_valid;
  logic         queue_error_double;
  logic         queue_error_hard;
  logic [25:0]  queue_error_line;
  logic [71:0]  inject_data_read;
  logic [71:0]  inject_data_write;
  logic [27:0]  inject_tag_read;
  logic [27:0]  inject_tag_write;
  logic [41:0]  inject_region_read;
  logic [41:0]  inject_region_write;
  logic [34:0]  inject_queue_read;
  logic [34:0]  inject_queue_write;
  logic         inject_data_applied;
  logic         inject_tag_applied;
  logic         inject_region_applied;
  logic         inject_queue_applied;

  // UNITS
  rcc_bank_ingress u_ingress (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .init_done           (init_done),
    .req_valid           (req_valid),
    .req_port            (req_port),
    .req_write           (req_write),
    .req_addr            (req_addr),
    .req_half            (req_half),
    .req_id              (req_id),
    .req_data            (req_data),
    .req_be              (req_be),
    .req_credit          (req_credit),
    .fill_valid          (fill_valid),
    .fill_beat           (fill_beat),
    .fill_addr           (fill_addr),
    .fill_poison         (fill_poison),
    .fill_data           (fill_data),
    .fill_credit         (fill_credit),
    .head_valid          (head_valid),
    .head_port           (head_port),
    .head_write          (head_write),
    .head_half           (head_half),
    .head_line           (head_line),
    .head_id             (head_id),
    .head_data           (head_data),
    .head_be             (head_be),
    .head_be_zero        (head_be_zero),
    .head_issue          (new_issue),
    .land_valid          (land_valid),
    .land_line           (land_line),
    .land_buffer         (land_buffer),
    .land_match          (land_match),
    .fill_read_0         (fill_read_0),
    .fill_read_1         (fill_read_1),
    .fill_data_0         (fill_data_0),
    .fill_poison_0       (fill_poison_0),
    .fill_data_1         (fill_data_1),
    .fill_poison_1       (fill_poison_1),
    .fill_release_valid  (fill_release_valid),
    .fill_release_buffer (fill_release_buffer)
  );

  rcc_bank_lookup u_lookup (
    .clk                   (clk),
    .reset                 (reset),
    .init_done             (init_done),
    .engine_waiting        (engine_waiting),
    .engine_slot           (engine_slot),
    .new_valid             (head_valid),
    .new_line              (head_line),
    .new_write             (head_write),
    .new_half              (head_half),
    .new_be_zero           (head_be_zero),
    .free_valid            (free_valid),
    .free_entry            (free_entry),
    .new_issue             (new_issue),
    .ready_valid           (ready_valid),
    .ready_entry           (ready_entry),
    .ready_line            (ready_line),
    .ready_write           (ready_write),
    .ready_half            (ready_half),
    .ready_be_zero         (ready_be_zero),
    .ready_issue           (ready_issue),
    .landed_valid          (landed_valid),
    .landed_entry          (landed_entry),
    .landed_line           (landed_line),
    .landed_way            (landed_way),
    .landed_buffer         (landed_buffer),
    .landed_issue          (landed_issue),
    .walk_valid            (walk_valid),
    .walk_tag              (walk_tag),
    .walk_sweep            (walk_sweep),
    .walk_line             (walk_line),
    .walk_way              (walk_way),
    .walk_issue            (walk_issue),
    .walk_done             (walk_done),
    .walk_cancel           (walk_cancel),
    .walk_region_word      (walk_region_word),
    .walk_region_double    (walk_region_double),
    .walk_lost             (walk_lost),
    .walk_pushed           (walk_pushed),
    .walk_clear_valid      (walk_clear_valid),
    .walk_clear_row        (walk_clear_row),
    .walk_clear_way        (walk_clear_way),
    .walk_clear_accept     (walk_clear_accept),
    .walker_active         (walker_active),
    .walker_region         (walker_region),
    .invalidate_valid      (invalidate_valid),
    .invalidate_set        (invalidate_set),
    .invalidate_way        (invalidate_way),
    .invalidate_accept     (invalidate_accept),
    .queue_room            (queue_room),
    .push_valid            (push_valid),
    .push_line             (push_line),
    .push_way              (push_way),
    .s1_valid              (s1_valid),
    .s1_entry              (s1_entry),
    .s1_line               (s1_line),
    .s2_older_same         (s2_older_same),
    .s2_older_entry        (s2_older_entry),
    .s1_reserved_ways      (s1_reserved_ways),
    .s2_fill_owner         (s2_fill_owner),
    .s2_missed             (s2_missed),
    .s2_update             (s2_update),
    .s2_filled             (s2_filled),
    .s2_entry              (s2_entry),
    .s2_state              (s2_state),
    .s2_way                (s2_way),
    .s2_wait_entry         (s2_wait_entry),
    .set_event_valid       (set_event_valid),
    .set_event_set         (set_event_set),
    .written_back_valid    (written_back_valid),
    .written_back_set      (written_back_set),
    .written_back_way      (written_back_way),
    .install_valid         (command_valid && (command_type == COMMAND_INSTALL)),
    .install_region        (command_region),
    .install_way           (command_way),
    .merge_pending         (merge_pending),
    .merge_set_0           (merge_set_0),
    .merge_set_1           (merge_set_1),
    .data_slot             (data_slot),
    .data_fill_slot        (data_fill_slot),
    .data_write_slot       (data_write_slot),
    .data_valid            (data_valid),
    .data_kind             (data_kind),
    .data_set              (data_set),
    .data_way              (data_way),
    .data_half             (data_half),
    .data_buffer           (data_buffer),
    .data_line             (data_line),
    .response_valid        (response_valid),
    .response_kind         (response_kind),
    .response_credit       (rsp_credit_in),
    .event_hit             (event_hit),
    .event_miss            (event_miss),
    .event_region_miss     (event_region_miss),
    .event_fill            (event_fill),
    .tag_error_valid       (tag_error_valid),
    .tag_error_double      (tag_error_double),
    .tag_error_hard        (tag_error_hard),
    .region_error_valid    (region_error_valid),
    .region_error_double   (region_error_double),
    .region_error_hard     (region_error_hard),
    .error_line            (lookup_error_line),
    .inject_tag_read       (inject_tag_read),
    .inject_region_read    (inject_region_read),
    .inject_tag_write      (inject_tag_write),
    .inject_region_write   (inject_region_write),
    .inject_tag_applied    (inject_tag_applied),
    .inject_region_applied (inject_region_applied)
  );

  rcc_bank_tracker #(
    .FILL_ENTRIES (FILL_ENTRIES)
  ) u_tracker (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .new_issue          (new_issue),
    .new_port           (head_port),
    .new_id             (head_id),
    .new_write          (head_write),
    .new_half           (head_half),
    .new_line           (head_line),
    .new_be             (head_be),
    .new_data           (head_data),
    .free_valid         (free_valid),
    .free_entry         (free_entry),
    .ready_valid        (ready_valid),
    .ready_entry        (ready_entry),
    .ready_line         (ready_line),
    .ready_write        (ready_write),
    .ready_half         (ready_half),
    .ready_be_zero      (ready_be_zero),
    .ready_issue        (ready_issue),
    .landed_valid       (landed_valid),
    .landed_entry       (landed_entry),
    .landed_line        (landed_line),
    .landed_way         (landed_way),
    .landed_buffer      (landed_buffer),
    .landed_issue       (landed_issue),
    .s1_valid           (s1_valid),
    .s1_entry           (s1_entry),
    .s1_line            (s1_line),
    .s2_older_same      (s2_older_same),
    .s2_older_entry     (s2_older_entry),
    .s1_reserved_ways   (s1_reserved_ways),
    .s2_fill_owner      (s2_fill_owner),
    .s2_missed          (s2_missed),
    .s2_update          (s2_update),
    .s2_filled          (s2_filled),
    .s2_missing         (event_miss || event_region_miss),
    .s2_entry           (s2_entry),
    .s2_state           (s2_state),
    .s2_way             (s2_way),
    .s2_wait_entry      (s2_wait_entry),
    .entry_port         (entry_port),
    .entry_id           (entry_id),
    .entry_be           (entry_be),
    .entry_data         (entry_data),
    .set_event_valid    (set_event_valid),
    .set_event_set      (set_event_set),
    .written_back_valid (written_back_valid),
    .written_back_set   (written_back_set),
    .written_back_way   (written_back_way),
    .sweep_end          (sweep_end),
    .reply_valid        (command_valid && (command_type == COMMAND_REPLY)),
    .reply_region       (command_region),
    .walker_active      (walker_active),
    .walker_region      (walker_region),
    .walker_blocked     (walker_blocked),
    .read_valid         (read_valid),
    .read_line          (read_line),
    .read_accept        (read_accept),
    .land_valid         (land_valid),
    .land_line          (land_line),
    .land_buffer        (land_buffer),
    .land_match         (land_match),
    .miss_valid         (miss_valid),
    .miss_region        (miss_region),
    .miss_accept        (miss_accept)
  );

  rcc_bank_data u_data (
    .clk                 (clk),
    .reset               (reset),
    .scan_en             (scan_en),
    .data_slot           (data_slot),
    .data_fill_slot      (data_fill_slot),
    .data_write_slot     (data_write_slot),
    .data_valid          (data_valid),
    .data_kind           (data_kind),
    .data_set            (data_set),
    .data_way            (data_way),
    .data_half           (data_half),
    .data_buffer         (data_buffer),
    .data_line           (data_line),
    .entry_data          (entry_data),
    .entry_be            (entry_be),
    .response_valid      (response_valid),
    .response_kind       (response_kind),
    .entry_port          (entry_port),
    .entry_id            (entry_id),
    .merge_pending       (merge_pending),
    .merge_set_0         (merge_set_0),
    .merge_set_1         (merge_set_1),
    .merge_way_0         (merge_way_0),
    .merge_way_1         (merge_way_1),
    .merge_region_0      (merge_region_0),
    .merge_region_1      (merge_region_1),
    .fill_read_0         (fill_read_0),
    .fill_read_1         (fill_read_1),
    .fill_data_0         (fill_data_0),
    .fill_poison_0       (fill_poison_0),
    .fill_data_1         (fill_data_1),
    .fill_poison_1       (fill_poison_1),
    .fill_release_valid  (fill_release_valid),
    .fill_release_buffer (fill_release_buffer),
    .engine_read         (engine_read),
    .engine_set          (engine_set),
    .engine_way          (engine_way),
    .engine_line         (engine_line),
    .egress_beat_valid   (egress_beat_valid),
    .egress_beat_data    (egress_beat_data),
    .egress_beat_poison  (egress_beat_poison),
    .rsp_valid           (rsp_valid),
    .rsp_port            (rsp_port),
    .rsp_id              (rsp_id),
    .rsp_write           (rsp_write),
    .rsp_last            (rsp_last),
    .rsp_err             (rsp_err),
    .rsp_data            (rsp_data),
    .error_valid         (data_error_valid),
    .error_double        (data_error_double),
    .error_hard          (data_error_hard),
    .error_line_0        (data_error_line_0),
    .error_line_1        (data_error_line_1),
    .inject_read         (inject_data_read),
    .inject_write        (inject_data_write),
    .inject_applied      (inject_data_applied)
  );

  rcc_bank_walker u_walker (
    .clk                (clk),
    .reset              (reset),
    .recall_valid       (command_valid && (command_type == COMMAND_RECALL)),
    .recall_region      (command_region),
    .recall_way         (command_way),
    .active             (walker_active),
    .region             (walker_region),
    .tracker_blocked    (walker_blocked),
    .merge_pending      (merge_pending),
    .merge_region_0     (merge_region_0),
    .merge_region_1     (merge_region_1),
    .walk_valid         (walk_valid),
    .walk_tag           (walk_tag),
    .walk_sweep         (walk_sweep),
    .walk_line          (walk_line),
    .walk_way           (walk_way),
    .walk_issue         (walk_issue),
    .walk_done          (walk_done),
    .walk_cancel        (walk_cancel),
    .walk_region_word   (walk_region_word),
    .walk_region_double (walk_region_double),
    .walk_lost          (walk_lost),
    .walk_pushed        (walk_pushed),
    .clear_valid        (walk_clear_valid),
    .clear_row          (walk_clear_row),
    .clear_way          (walk_clear_way),
    .clear_accept       (walk_clear_accept),
    .sweep              (sweep),
    .drained            (drained),
    .sweep_end          (sweep_end),
    .queue_pushed       (queue_pushed),
    .queue_done         (queue_done),
    .complete_valid     (complete_valid),
    .complete_region    (complete_region),
    .complete_lost      (complete_lost),
    .complete_accept    (complete_accept)
  );

  rcc_bank_writeback u_writeback (
    .clk              (clk),
    .reset            (reset),
    .slot_free        (engine_slot),
    .waiting          (engine_waiting),
    .push_valid       (push_valid),
    .push_line        (push_line),
    .push_way         (push_way),
    .queue_room       (queue_room),
    .queue_pushed     (queue_pushed),
    .queue_done       (queue_done),
    .merge_pending    (merge_pending),
    .merge_set_0      (merge_set_0),
    .merge_set_1      (merge_set_1),
    .merge_way_0      (merge_way_0),
    .merge_way_1      (merge_way_1),
    .engine_read      (engine_read),
    .engine_set       (engine_set),
    .engine_way       (engine_way),
    .engine_line      (engine_line),
    .egress_room      (writeback_room),
    .writeback_push   (writeback_push),
    .sweep            (sweep),
    .drained          (drained),
    .sweep_end        (sweep_end),
    .invalidate_valid (invalidate_valid),
    .invalidate_set   (invalidate_set),
    .invalidate_way   (invalidate_way),
    .invalidate_accept(invalidate_accept),
    .error_valid      (queue_error_valid),
    .error_double     (queue_error_double),
    .error_hard       (queue_error_hard),
    .error_line       (queue_error_line),
    .inject_read      (inject_queue_read),
    .inject_write     (inject_queue_write),
    .inject_applied   (inject_queue_applied)
  );

  rcc_bank_egress u_egress (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .writeback_push  (writeback_push),
    .writeback_line  (engine_line),
    .writeback_room  (writeback_room),
    .read_valid      (read_valid),
    .read_line       (read_line),
    .read_accept     (read_accept),
    .complete_valid  (complete_valid),
    .complete_region (complete_region),
    .complete_lost   (complete_lost),
    .complete_accept (complete_accept),
    .beat_valid      (egress_beat_valid),
    .beat_data       (egress_beat_data),
    .beat_poison     (egress_beat_poison),
    .egr_valid       (egr_valid),
    .egr_type        (egr_type),
    .egr_addr        (egr_addr),
    .egr_beat        (egr_beat),
    .egr_poison      (egr_poison),
    .egr_data        (egr_data),
    .egr_credit      (egr_credit_in),
    .event_writeback (reg_evt_writeback)
  );

  rcc_bank_report u_report (
    .clk                 (clk),
    .reset               (reset),
    .inject_kind         (inject_kind),
    .inject_unit         (inject_unit),
    .inject_bit          (inject_bit),
    .inject_data_read    (inject_data_read),
    .inject_data_write   (inject_data_write),
    .inject_tag_read     (inject_tag_read),
    .inject_tag_write    (inject_tag_write),
    .inject_region_read  (inject_region_read),
    .inject_region_write (inject_region_write),
    .inject_queue_read   (inject_queue_read),
    .inject_queue_write  (inject_queue_write),
    .data_applied        (inject_data_applied),
    .tag_applied         (inject_tag_applied),
    .region_applied      (inject_region_applied),
    .queue_applied       (inject_queue_applied),
    .inject_done         (reg_inj_done),
    .tag_valid           (tag_error_valid),
    .tag_double          (tag_error_double),
    .tag_hard            (tag_error_hard),
    .region_valid        (region_error_valid),
    .region_double       (region_error_double),
    .region_hard         (region_error_hard),
    .lookup_line         (lookup_error_line),
    .data_valid          (data_error_valid),
    .data_double         (data_error_double),
    .data_hard           (data_error_hard),
    .data_line_0         (data_error_line_0),
    .data_line_1         (data_error_line_1),
    .queue_valid         (queue_error_valid),
    .queue_double        (queue_error_double),
    .queue_hard          (queue_error_hard),
    .queue_line          (queue_error_line),
    .reg_err_valid       (reg_err_valid),
    .reg_err_unit        (reg_err_unit),
    .reg_err_double      (reg_err_double),
    .reg_err_hard        (reg_err_hard),
    .reg_err_addr        (reg_err_addr)
  );

  // REGION MISSES
  logic [1:0] miss_credits;

  assign miss_accept = miss_valid && (miss_credits != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      miss_credits <= 2'd2;
      alc_miss_valid <= 1'b0;
    end else begin
      miss_credits <= miss_credits - {1'b0, miss_accept} + {1'b0, miss_credit_in};
      alc_miss_valid <= miss_accept;
    end
  end

  always_ff @(posedge clk) begin
    alc_miss_region <= miss_region;
  end

  // EVENT OUTPUTS
  always_ff @(posedge clk) begin
    if (reset) begin
      reg_evt_hit <= 1'b0;
      reg_evt_miss <= 1'b0;
      reg_evt_region_miss <= 1'b0;
      reg_evt_fill <= 1'b0;
    end else begin
      reg_evt_hit <= event_hit;
      reg_evt_miss <= event_miss;
      reg_evt_region_miss <= event_region_miss;
      reg_evt_fill <= event_fill;
    end
  end

endmodule
