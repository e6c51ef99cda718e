// Top level of the region-coherent remote cache: eight bank partitions and the spine logic.
module rcc_top (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,

  // FABRIC PORT 0
  input  logic         fab0_req_valid,
  output logic         fab0_req_ready,
  input  logic         fab0_req_write,
  input  logic [29:0]  fab0_req_addr,
  input  logic [7:0]   fab0_req_id,
  input  logic [255:0] fab0_req_data,
  input  logic [31:0]  fab0_req_be,
  output logic         fab0_rsp_valid,
  input  logic         fab0_rsp_ready,
  output logic [7:0]   fab0_rsp_id,
  output logic [255:0] fab0_rsp_data,
  output logic         fab0_rsp_last,
  output logic         fab0_rsp_write,
  output logic         fab0_rsp_err,

  // FABRIC PORT 1
  input  logic         fab1_req_valid,
  output logic         fab1_req_ready,
  input  logic         fab1_req_write,
  input  logic [29:0]  fab1_req_addr,
  input  logic [7:0]   fab1_req_id,
  input  logic [255:0] fab1_req_data,
  input  logic [31:0]  fab1_req_be,
  output logic         fab1_rsp_valid,
  input  logic         fab1_rsp_ready,
  output logic [7:0]   fab1_rsp_id,
  output logic [255:0] fab1_rsp_data,
  output logic         fab1_rsp_last,
  output logic         fab1_rsp_write,
  output logic         fab1_rsp_err,

  // LINK EGRESS
  output logic         lnk_out_valid,
  output logic [2:0]   lnk_out_type,
  output logic [28:0]  lnk_out_addr,
  output logic         lnk_out_beat,
  output logic         lnk_out_poison,
  output logic [255:0] lnk_out_data,
  input  logic         lnk_out_credit,

  // LINK INGRESS
  input  logic         lnk_in_valid,
  input  logic [2:0]   lnk_in_type,
  input  logic [28:0]  lnk_in_addr,
  input  logic         lnk_in_beat,
  input  logic         lnk_in_poison,
  input  logic [255:0] lnk_in_data,
  output logic         lnk_in_credit,

  // APB
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [35:0]  scan_in,
  output logic [35:0]  scan_out
);

  // RESETS
  logic core_rst_n;
  logic apb_rst_n;

  rcc_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  rcc_reset_sync u_apb_reset (
    .clk       (apb_pclk),
    .rst_n_in  (apb_presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // BANK SIGNALS
  logic [7:0]         req_valid;
  logic [7:0]         req_port;
  logic [7:0]         req_write;
  logic [7:0][25:0]   req_addr;
  logic [7:0]         req_half;
  logic [7:0][7:0]    req_id;
  logic [7:0][255:0]  req_data;
  logic [7:0][31:0]   req_be;
  logic [7:0]         req_credit;
  logic [7:0]         fill_valid;
  logic [7:0]         fill_credit;
  logic [7:0]         rsp_valid;
  logic [7:0]         rsp_port;
  logic [7:0][7:0]    rsp_id;
  logic [7:0]         rsp_write;
  logic [7:0]         rsp_last;
  logic [7:0]         rsp_err;
  logic [7:0][255:0]  rsp_data;
  logic [7:0]         rsp_credit;
  logic [7:0]         egr_valid;
  logic [7:0][2:0]    egr_type;
  logic [7:0][25:0]   egr_addr;
  logic [7:0]         egr_beat;
  logic [7:0]         egr_poison;
  logic [7:0][255:0]  egr_data;
  logic [7:0]         egr_credit;
  logic [7:0]         miss_valid;
  logic [7:0][22:0]   miss_region;
  logic [7:0]         miss_credit;
  logic [7:0]         command_valid;
  logic [7:0]         err_valid;
  logic [7:0][1:0]    err_unit;
  logic [7:0]         err_double;
  logic [7:0]         err_hard;
  logic [7:0][25:0]   err_addr;
  logic [7:0]         evt_hit;
  logic [7:0]         evt_miss;
  logic [7:0]         evt_region_miss;
  logic [7:0]         evt_fill;
  logic [7:0]         evt_writeback;
  logic [7:0][1:0]    inj_kind;
  logic [1:0]         inj_unit;
  logic [5:0]         inj_bit;
  logic [7:0]         inj_done;

  logic [7:0][267:0]  rsp_message;
  logic [7:0][287:0]  egr_message;

  for (genvar b = 0; b < 8; b++) begin : g_message
    assign rsp_message[b] = {rsp_port[b], rsp_id[b], rsp_write[b], rsp_last[b], rsp_err[b], rsp_data[b]};
    assign egr_message[b] = {egr_type[b] != 3'd2 || egr_beat[b], egr_type[b], egr_addr[b], egr_beat[b],
                             egr_poison[b], egr_data[b]};
  end

  // EGRESS LANDING REGISTERS
  // Every bank's egress output lands in a register on the spine, so that the
  // wire from the bank's pins has a whole cycle and the egress queues' entry
  // gates take their enables from registers. Run 11's tree left bank 6's
  // egress 405 ps short and run 12's bank 3's 461 ps, most of it in those
  // gates. A landed beat takes no place of its own, since the bank's credit
  // already holds one in its queue, and egress is not latency critical.
  logic [7:0]         egr_in_valid;
  logic [7:0][287:0]  egr_in_message;

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      egr_in_valid <= '0;
    end else begin
      egr_in_valid <= egr_valid;
    end
  end

  for (genvar b = 0; b < 8; b++) begin : g_landing
    logic egr_clk;

    rcc_clock_gate u_egr_gate (
      .clk         (clk),
      .enable      (egr_valid[b]),
      .test_enable (scan_en),
      .gated_clk   (egr_clk)
    );

    always_ff @(posedge egr_clk) begin
      egr_in_message[b] <= egr_message[b];
    end
  end

  // RESPONSE LANDING REGISTERS
  // The responses of banks 6 and 7 cross banks 4 and 5 and land on the spine
  // before their queues. Run 13's tree left them 225 ps short through a queue's
  // bypass into the arbiters. As with egress, the bank's credit has reserved
  // the landed beat's place in its queue. Other banks skip the landing, which
  // would take bank 3 to the latency limit.
  localparam logic [7:0] RSP_LANDED = 8'b1100_0000;

  logic [7:0]         rsp_in_valid;
  logic [7:0][267:0]  rsp_in_message;

  for (genvar b = 0; b < 8; b++) begin : g_rsp_landing
    if (RSP_LANDED[b]) begin : g_landed
      logic valid;
      logic rsp_clk;

      always_ff @(posedge clk) begin
        if (!core_rst_n) begin
          valid <= 1'b0;
        end else begin
          valid <= rsp_valid[b];
        end
      end

      rcc_clock_gate u_rsp_gate (
        .clk         (clk),
        .enable      (rsp_valid[b]),
        .test_enable (scan_en),
        .gated_clk   (rsp_clk)
      );

      always_ff @(posedge rsp_clk) begin
        rsp_in_message[b] <= rsp_message[b];
      end

      assign rsp_in_valid[b] = valid;
    end else begin : g_direct
      assign rsp_in_valid[b] = rsp_valid[b];
      assign rsp_in_message[b] = rsp_message[b];
    end
  end

  // INITIALIZATION
  logic init_done;

  rcc_top_init u_init (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .req_credit (req_credit),
    .init_done  (init_done)
  );

  // FABRIC PORTS
  logic [1:0]         bus_valid;
  logic [1:0][7:0]    bus_select;
  logic [1:0][323:0]  bus_payload;
  logic [1:0][7:0]    port_credit;
  logic [1:0][4:0]    source_valid;
  logic [1:0][4:0][267:0] source_data;
  logic [1:0][4:0]    source_take;

  rcc_top_fabric_port u_port0 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .fab_req_valid (fab0_req_valid),
    .fab_req_ready (fab0_req_ready),
    .fab_req_write (fab0_req_write),
    .fab_req_addr  (fab0_req_addr),
    .fab_req_id    (fab0_req_id),
    .fab_req_data  (fab0_req_data),
    .fab_req_be    (fab0_req_be),
    .bus_valid     (bus_valid[0]),
    .bus_select    (bus_select[0]),
    .bus_payload   (bus_payload[0]),
    .tap_credit    (port_credit[0]),
    .source_valid  (source_valid[0]),
    .source_data   (source_data[0]),
    .source_take   (source_take[0]),
    .fab_rsp_valid (fab0_rsp_valid),
    .fab_rsp_ready (fab0_rsp_ready),
    .fab_rsp_id    (fab0_rsp_id),
    .fab_rsp_data  (fab0_rsp_data),
    .fab_rsp_last  (fab0_rsp_last),
    .fab_rsp_write (fab0_rsp_write),
    .fab_rsp_err   (fab0_rsp_err)
  );

  rcc_top_fabric_port u_port1 (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .fab_req_valid (fab1_req_valid),
    .fab_req_ready (fab1_req_ready),
    .fab_req_write (fab1_req_write),
    .fab_req_addr  (fab1_req_addr),
    .fab_req_id    (fab1_req_id),
    .fab_req_data  (fab1_req_data),
    .fab_req_be    (fab1_req_be),
    .bus_valid     (bus_valid[1]),
    .bus_select    (bus_select[1]),
    .bus_payload   (bus_payload[1]),
    .tap_credit    (port_credit[1]),
    .source_valid  (source_valid[1]),
    .source_data   (source_data[1]),
    .source_take   (source_take[1]),
    .fab_rsp_valid (fab1_rsp_valid),
    .fab_rsp_ready (fab1_rsp_ready),
    .fab_rsp_id    (fab1_rsp_id),
    .fab_rsp_data  (fab1_rsp_data),
    .fab_rsp_last  (fab1_rsp_last),
    .fab_rsp_write (fab1_rsp_write),
    .fab_rsp_err   (fab1_rsp_err)
  );

  // REQUEST RELAY FOR BANKS 2 AND 3
  logic [1:0]         tap2_valid;
  logic [1:0]         tap3_valid;
  logic [1:0][323:0]  relay_payload;
  logic [1:0][1:0]    relay_credit;
  logic [7:0][1:0]    tap_credit;

  rcc_top_request_relay u_request_relay (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .bus_valid     (bus_valid),
    .bus_select    (bus_select),
    .bus_payload   (bus_payload),
    .tap2_valid    (tap2_valid),
    .tap3_valid    (tap3_valid),
    .relay_payload (relay_payload),
    .tap2_credit   (tap_credit[2]),
    .tap3_credit   (tap_credit[3]),
    .port_credit   (relay_credit)
  );

  for (genvar p = 0; p < 2; p++) begin : g_port_credit
    assign port_credit[p] = {tap_credit[7][p], tap_credit[6][p], tap_credit[5][p], tap_credit[4][p],
                             relay_credit[p][1], relay_credit[p][0], tap_credit[1][p], tap_credit[0][p]};
  end

  // REQUEST TAPS
  for (genvar b = 0; b < 8; b++) begin : g_tap
    logic [1:0]        tap_valid;
    logic [1:0][323:0] tap_payload;

    if (b == 2) begin : g_relayed
      assign tap_valid = tap2_valid;
      assign tap_payload = relay_payload;
    end else if (b == 3) begin : g_relayed
      assign tap_valid = tap3_valid;
      assign tap_payload = relay_payload;
    end else begin : g_direct
      assign tap_valid = {bus_valid[1] && bus_select[1][b], bus_valid[0] && bus_select[0][b]};
      assign tap_payload = bus_payload;
    end

    rcc_top_request_tap u_tap (
      .clk         (clk),
      .rst_n       (core_rst_n),
      .scan_en     (scan_en),
      .bus_valid   (tap_valid),
      .bus_payload (tap_payload),
      .port_credit (tap_credit[b]),
      .req_valid   (req_valid[b]),
      .req_port    (req_port[b]),
      .req_write   (req_write[b]),
      .req_addr    (req_addr[b]),
      .req_half    (req_half[b]),
      .req_id      (req_id[b]),
      .req_data    (req_data[b]),
      .req_be      (req_be[b]),
      .req_credit  (req_credit[b])
    );
  end

  // RESPONSE TREE
  // With one message of room behind a merge register, a second message to the
  // same port waited for both credits of the first and the port idled for a
  // cycle. Three beats let a merge stage send one port a beat every cycle.
  localparam int MERGE_QUEUE_DEPTH = 3;

  logic [1:0]        merge_valid;
  logic [1:0][267:0] merge_data;
  logic [1:0][1:0]   merge_credit;

  rcc_top_response_merge #(
    .INPUTS      (3),
    .QUEUE_DEPTH (MERGE_QUEUE_DEPTH)
  ) u_merge_157 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bank_valid        ({rsp_in_valid[7], rsp_in_valid[5], rsp_in_valid[1]}),
    .bank_data         ({rsp_in_message[7], rsp_in_message[5], rsp_in_message[1]}),
    .bank_credit       ({rsp_credit[7], rsp_credit[5], rsp_credit[1]}),
    .downstream_credit (merge_credit[0]),
    .merge_valid       (merge_valid[0]),
    .merge_data        (merge_data[0])
  );

  rcc_top_response_merge #(
    .INPUTS      (2),
    .QUEUE_DEPTH (MERGE_QUEUE_DEPTH)
  ) u_merge_23 (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bank_valid        ({rsp_in_valid[3], rsp_in_valid[2]}),
    .bank_data         ({rsp_in_message[3], rsp_in_message[2]}),
    .bank_credit       ({rsp_credit[3], rsp_credit[2]}),
    .downstream_credit (merge_credit[1]),
    .merge_valid       (merge_valid[1]),
    .merge_data        (merge_data[1])
  );

  rcc_top_response_buffer #(
    .MERGE_QUEUE_DEPTH (MERGE_QUEUE_DEPTH)
  ) u_response_buffer (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .bank_valid   ({rsp_in_valid[6], rsp_in_valid[4], rsp_in_valid[0]}),
    .bank_data    ({rsp_in_message[6], rsp_in_message[4], rsp_in_message[0]}),
    .bank_credit  ({rsp_credit[6], rsp_credit[4], rsp_credit[0]}),
    .merge_valid  (merge_valid),
    .merge_data   (merge_data),
    .merge_credit (merge_credit),
    .source_valid (source_valid),
    .source_data  (source_data),
    .source_take  (source_take)
  );

  // EGRESS CHAIN
  logic         chain_valid;
  logic [290:0] chain_data;
  logic         chain_credit;

  rcc_top_egress_stage #(
    .INPUTS (6),
    .BANKS  ({3'd7, 3'd6, 3'd5, 3'd4, 3'd1, 3'd0})
  ) u_egress_stage (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .bank_valid        ({egr_in_valid[7:4], egr_in_valid[1:0]}),
    .bank_data         ({egr_in_message[7:4], egr_in_message[1:0]}),
    .bank_credit       ({egr_credit[7:4], egr_credit[1:0]}),
    .downstream_credit (chain_credit),
    .chain_valid       (chain_valid),
    .chain_data        (chain_data)
  );

  // EGRESS ARBITER
  logic        message_valid;
  logic [2:0]  message_type;
  logic [22:0] message_region;
  logic        message_poison;
  logic        message_credit;
  logic        recall_home;
  logic        recall_finished;
  logic        recall_lost;
  logic        evict_event;

  rcc_top_egress_arbiter u_egress_arbiter (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .chain_valid     (chain_valid),
    .chain_data      (chain_data),
    .chain_credit    (chain_credit),
    .bank_valid      (egr_in_valid[3:2]),
    .bank_data       (egr_in_message[3:2]),
    .bank_credit     (egr_credit[3:2]),
    .message_valid   (message_valid),
    .message_type    (message_type),
    .message_region  (message_region),
    .message_poison  (message_poison),
    .message_credit  (message_credit),
    .recall_home     (recall_home),
    .recall_finished (recall_finished),
    .recall_lost     (recall_lost),
    .evict_event     (evict_event),
    .lnk_out_valid   (lnk_out_valid),
    .lnk_out_type    (lnk_out_type),
    .lnk_out_addr    (lnk_out_addr),
    .lnk_out_beat    (lnk_out_beat),
    .lnk_out_poison  (lnk_out_poison),
    .lnk_out_data    (lnk_out_data),
    .lnk_out_credit  (lnk_out_credit)
  );

  // INGRESS STEERING
  logic [7:0]   fill_bus_valid;
  logic         fill_bus_beat;
  logic [25:0]  fill_bus_addr;
  logic         fill_bus_poison;
  logic [255:0] fill_bus_data;
  logic [7:0]   fill_bus_credit;
  logic         event_valid;
  logic         event_recall;
  logic [22:0]  event_region;
  logic         event_credit;
  logic         recall_event;

  rcc_top_ingress u_ingress (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .init_done     (init_done),
    .lnk_in_valid  (lnk_in_valid),
    .lnk_in_type   (lnk_in_type),
    .lnk_in_addr   (lnk_in_addr),
    .lnk_in_beat   (lnk_in_beat),
    .lnk_in_poison (lnk_in_poison),
    .lnk_in_data   (lnk_in_data),
    .lnk_in_credit (lnk_in_credit),
    .fill_valid    (fill_bus_valid),
    .fill_beat     (fill_bus_beat),
    .fill_addr     (fill_bus_addr),
    .fill_poison   (fill_bus_poison),
    .fill_data     (fill_bus_data),
    .fill_credit   (fill_bus_credit),
    .event_valid   (event_valid),
    .event_recall  (event_recall),
    .event_region  (event_region),
    .event_credit  (event_credit),
    .recall_event  (recall_event)
  );

  // FILL RELAY FOR THE WEST BANKS
  logic [7:0]   fill_relay_valid;
  logic         fill_relay_beat;
  logic [25:0]  fill_relay_addr;
  logic         fill_relay_poison;
  logic [255:0] fill_relay_data;
  logic [7:0]   fill_relay_credit;

  rcc_top_fill_relay u_fill_relay (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .fill_valid   (fill_bus_valid),
    .fill_beat    (fill_bus_beat),
    .fill_addr    (fill_bus_addr),
    .fill_poison  (fill_bus_poison),
    .fill_data    (fill_bus_data),
    .relay_valid  (fill_relay_valid),
    .relay_beat   (fill_relay_beat),
    .relay_addr   (fill_relay_addr),
    .relay_poison (fill_relay_poison),
    .relay_data   (fill_relay_data),
    .bank_credit  (fill_credit),
    .relay_credit (fill_relay_credit)
  );

  assign fill_valid = fill_relay_valid | (fill_bus_valid & 8'b0000_1100);
  assign fill_bus_credit = fill_relay_credit | (fill_credit & 8'b0000_1100);

  // REGION ALLOCATOR
  logic        root_valid;
  logic [1:0]  root_type;
  logic [22:0] root_region;
  logic        root_way;
  logic [7:0]  root_mask;
  logic        allocator_busy;

  rcc_top_allocator u_allocator (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .miss_valid      (miss_valid),
    .miss_region     (miss_region),
    .miss_credit     (miss_credit),
    .event_valid     (event_valid),
    .event_recall    (event_recall),
    .event_region    (event_region),
    .event_credit    (event_credit),
    .command_valid   (root_valid),
    .command_type    (root_type),
    .command_region  (root_region),
    .command_way     (root_way),
    .command_mask    (root_mask),
    .message_valid   (message_valid),
    .message_type    (message_type),
    .message_region  (message_region),
    .message_poison  (message_poison),
    .message_credit  (message_credit),
    .recall_home     (recall_home),
    .recall_finished (recall_finished),
    .recall_lost     (recall_lost),
    .busy            (allocator_busy)
  );

  // COMMAND TREE
  logic [7:0]  west_valid;
  logic [1:0]  west_type;
  logic [22:0] west_region;
  logic        west_way;
  logic [7:0]  east_valid;
  logic [1:0]  east_type;
  logic [22:0] east_region;
  logic        east_way;

  rcc_top_command_stage #(
    .BANKS (8'b1111_0011)
  ) u_command_west (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .command_valid  (root_valid),
    .command_type   (root_type),
    .command_region (root_region),
    .command_way    (root_way),
    .command_mask   (root_mask),
    .bank_valid     (west_valid),
    .bank_type      (west_type),
    .bank_region    (west_region),
    .bank_way       (west_way)
  );

  rcc_top_command_stage #(
    .BANKS (8'b0000_1100)
  ) u_command_east (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .command_valid  (root_valid),
    .command_type   (root_type),
    .command_region (root_region),
    .command_way    (root_way),
    .command_mask   (root_mask),
    .bank_valid     (east_valid),
    .bank_type      (east_type),
    .bank_region    (east_region),
    .bank_way       (east_way)
  );

  assign command_valid = west_valid | east_valid;

  // REGISTERS AND APB
  logic        access;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic [3:0]  access_strobe;
  logic [31:0] access_rdata;
  logic        access_error;

  rcc_top_apb_bridge u_apb_bridge (
    .apb_pclk       (apb_pclk),
    .apb_rst_n      (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .init_done      (init_done),
    .access         (access),
    .access_write   (access_write),
    .access_address (access_address),
    .access_wdata   (access_wdata),
    .access_strobe  (access_strobe),
    .access_rdata   (access_rdata),
    .access_error   (access_error)
  );

  rcc_top_registers u_registers (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .init_done       (init_done),
    .busy            (allocator_busy),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_wdata    (access_wdata),
    .access_strobe   (access_strobe),
    .access_rdata    (access_rdata),
    .access_error    (access_error),
    .err_valid       (err_valid),
    .err_unit        (err_unit),
    .err_double      (err_double),
    .err_hard        (err_hard),
    .err_addr        (err_addr),
    .evt_hit         (evt_hit),
    .evt_miss        (evt_miss),
    .evt_region_miss (evt_region_miss),
    .evt_fill        (evt_fill),
    .evt_writeback   (evt_writeback),
    .recall_event    (recall_event),
    .evict_event     (evict_event),
    .inj_kind        (inj_kind),
    .inj_unit        (inj_unit),
    .inj_bit         (inj_bit),
    .inj_done        (inj_done)
  );

  // The flow stitches the top's own chains 32 to 35 by location
  assign scan_out[35:32] = 4'h0;

  // BANK PARTITIONS
  rcc_bank u_bank0 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .req_valid           (req_valid[0]),
    .req_port            (req_port[0]),
    .req_write           (req_write[0]),
    .req_addr            (req_addr[0]),
    .req_half            (req_half[0]),
    .req_id              (req_id[0]),
    .req_data            (req_data[0]),
    .req_be              (req_be[0]),
    .req_credit          (req_credit[0]),
    .fill_valid          (fill_valid[0]),
    .fill_beat           (fill_relay_beat),
    .fill_addr           (fill_relay_addr),
    .fill_poison         (fill_relay_poison),
    .fill_data           (fill_relay_data),
    .fill_credit         (fill_credit[0]),
    .rsp_valid           (rsp_valid[0]),
    .rsp_port            (rsp_port[0]),
    .rsp_id              (rsp_id[0]),
    .rsp_write           (rsp_write[0]),
    .rsp_last            (rsp_last[0]),
    .rsp_err             (rsp_err[0]),
    .rsp_data            (rsp_data[0]),
    .rsp_credit          (rsp_credit[0]),
    .egr_valid           (egr_valid[0]),
    .egr_type            (egr_type[0]),
    .egr_addr            (egr_addr[0]),
    .egr_beat            (egr_beat[0]),
    .egr_poison          (egr_poison[0]),
    .egr_data            (egr_data[0]),
    .egr_credit          (egr_credit[0]),
    .alc_miss_valid      (miss_valid[0]),
    .alc_miss_region     (miss_region[0]),
    .alc_miss_credit     (miss_credit[0]),
    .alc_cmd_valid       (command_valid[0]),
    .alc_cmd_type        (west_type),
    .alc_cmd_region      (west_region),
    .alc_cmd_way         (west_way),
    .reg_err_valid       (err_valid[0]),
    .reg_err_unit        (err_unit[0]),
    .reg_err_double      (err_double[0]),
    .reg_err_hard        (err_hard[0]),
    .reg_err_addr        (err_addr[0]),
    .reg_evt_hit         (evt_hit[0]),
    .reg_evt_miss        (evt_miss[0]),
    .reg_evt_region_miss (evt_region_miss[0]),
    .reg_evt_fill        (evt_fill[0]),
    .reg_evt_writeback   (evt_writeback[0]),
    .reg_inj_kind        (inj_kind[0]),
    .reg_inj_unit        (inj_unit),
    .reg_inj_bit         (inj_bit),
    .reg_inj_done        (inj_done[0]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[3:0]),
    .scan_out            (scan_out[3:0])
  );

  rcc_bank u_bank1 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .req_valid           (req_valid[1]),
    .req_port            (req_port[1]),
    .req_write           (req_write[1]),
    .req_addr            (req_addr[1]),
    .req_half            (req_half[1]),
    .req_id              (req_id[1]),
    .req_data            (req_data[1]),
    .req_be              (req_be[1]),
    .req_credit          (req_credit[1]),
    .fill_valid          (fill_valid[1]),
    .fill_beat           (fill_relay_beat),
    .fill_addr           (fill_relay_addr),
    .fill_poison         (fill_relay_poison),
    .fill_data           (fill_relay_data),
    .fill_credit         (fill_credit[1]),
    .rsp_valid           (rsp_valid[1]),
    .rsp_port            (rsp_port[1]),
    .rsp_id              (rsp_id[1]),
    .rsp_write           (rsp_write[1]),
    .rsp_last            (rsp_last[1]),
    .rsp_err             (rsp_err[1]),
    .rsp_data            (rsp_data[1]),
    .rsp_credit          (rsp_credit[1]),
    .egr_valid           (egr_valid[1]),
    .egr_type            (egr_type[1]),
    .egr_addr            (egr_addr[1]),
    .egr_beat            (egr_beat[1]),
    .egr_poison          (egr_poison[1]),
    .egr_data            (egr_data[1]),
    .egr_credit          (egr_credit[1]),
    .alc_miss_valid      (miss_valid[1]),
    .alc_miss_region     (miss_region[1]),
    .alc_miss_credit     (miss_credit[1]),
    .alc_cmd_valid       (command_valid[1]),
    .alc_cmd_type        (west_type),
    .alc_cmd_region      (west_region),
    .alc_cmd_way         (west_way),
    .reg_err_valid       (err_valid[1]),
    .reg_err_unit        (err_unit[1]),
    .reg_err_double      (err_double[1]),
    .reg_err_hard        (err_hard[1]),
    .reg_err_addr        (err_addr[1]),
    .reg_evt_hit         (evt_hit[1]),
    .reg_evt_miss        (evt_miss[1]),
    .reg_evt_region_miss (evt_region_miss[1]),
    .reg_evt_fill        (evt_fill[1]),
    .reg_evt_writeback   (evt_writeback[1]),
    .reg_inj_kind        (inj_kind[1]),
    .reg_inj_unit        (inj_unit),
    .reg_inj_bit         (inj_bit),
    .reg_inj_done        (inj_done[1]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[7:4]),
    .scan_out            (scan_out[7:4])
  );

  rcc_bank u_bank2 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .req_valid           (req_valid[2]),
    .req_port            (req_port[2]),
    .req_write           (req_write[2]),
    .req_addr            (req_addr[2]),
    .req_half            (req_half[2]),
    .req_id              (req_id[2]),
    .req_data            (req_data[2]),
    .req_be              (req_be[2]),
    .req_credit          (req_credit[2]),
    .fill_valid          (fill_valid[2]),
    .fill_beat           (fill_bus_beat),
    .fill_addr           (fill_bus_addr),
    .fill_poison         (fill_bus_poison),
    .fill_data           (fill_bus_data),
    .fill_credit         (fill_credit[2]),
    .rsp_valid           (rsp_valid[2]),
    .rsp_port            (rsp_port[2]),
    .rsp_id              (rsp_id[2]),
    .rsp_write           (rsp_write[2]),
    .rsp_last            (rsp_last[2]),
    .rsp_err             (rsp_err[2]),
    .rsp_data            (rsp_data[2]),
    .rsp_credit          (rsp_credit[2]),
    .egr_valid           (egr_valid[2]),
    .egr_type            (egr_type[2]),
    .egr_addr            (egr_addr[2]),
    .egr_beat            (egr_beat[2]),
    .egr_poison          (egr_poison[2]),
    .egr_data            (egr_data[2]),
    .egr_credit          (egr_credit[2]),
    .alc_miss_valid      (miss_valid[2]),
    .alc_miss_region     (miss_region[2]),
    .alc_miss_credit     (miss_credit[2]),
    .alc_cmd_valid       (command_valid[2]),
    .alc_cmd_type        (east_type),
    .alc_cmd_region      (east_region),
    .alc_cmd_way         (east_way),
    .reg_err_valid       (err_valid[2]),
    .reg_err_unit        (err_unit[2]),
    .reg_err_double      (err_double[2]),
    .reg_err_hard        (err_hard[2]),
    .reg_err_addr        (err_addr[2]),
    .reg_evt_hit         (evt_hit[2]),
    .reg_evt_miss        (evt_miss[2]),
    .reg_evt_region_miss (evt_region_miss[2]),
    .reg_evt_fill        (evt_fill[2]),
    .reg_evt_writeback   (evt_writeback[2]),
    .reg_inj_kind        (inj_kind[2]),
    .reg_inj_unit        (inj_unit),
    .reg_inj_bit         (inj_bit),
    .reg_inj_done        (inj_done[2]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[11:8]),
    .scan_out            (scan_out[11:8])
  );

  rcc_bank u_bank3 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .req_valid           (req_valid[3]),
    .req_port            (req_port[3]),
    .req_write           (req_write[3]),
    .req_addr            (req_addr[3]),
    .req_half            (req_half[3]),
    .req_id              (req_id[3]),
    .req_data            (req_data[3]),
    .req_be              (req_be[3]),
    .req_credit          (req_credit[3]),
    .fill_valid          (fill_valid[3]),
    .fill_beat           (fill_bus_beat),
    .fill_addr           (fill_bus_addr),
    .fill_poison         (fill_bus_poison),
    .fill_data           (fill_bus_data),
    .fill_credit         (fill_credit[3]),
    .rsp_valid           (rsp_valid[3]),
    .rsp_port            (rsp_port[3]),
    .rsp_id              (rsp_id[3]),
    .rsp_write           (rsp_write[3]),
    .rsp_last            (rsp_last[3]),
    .rsp_err             (rsp_err[3]),
    .rsp_data            (rsp_data[3]),
    .rsp_credit          (rsp_credit[3]),
    .egr_valid           (egr_valid[3]),
    .egr_type            (egr_type[3]),
    .egr_addr            (egr_addr[3]),
    .egr_beat            (egr_beat[3]),
    .egr_poison          (egr_poison[3]),
    .egr_data            (egr_data[3]),
    .egr_credit          (egr_credit[3]),
    .alc_miss_valid      (miss_valid[3]),
    .alc_miss_region     (miss_region[3]),
    .alc_miss_credit     (miss_credit[3]),
    .alc_cmd_valid       (command_valid[3]),
    .alc_cmd_type        (east_type),
    .alc_cmd_region      (east_region),
    .alc_cmd_way         (east_way),
    .reg_err_valid       (err_valid[3]),
    .reg_err_unit        (err_unit[3]),
    .reg_err_double      (err_double[3]),
    .reg_err_hard        (err_hard[3]),
    .reg_err_addr        (err_addr[3]),
    .reg_evt_hit         (evt_hit[3]),
    .reg_evt_miss        (evt_miss[3]),
    .reg_evt_region_miss (evt_region_miss[3]),
    .reg_evt_fill        (evt_fill[3]),
    .reg_evt_writeback   (evt_writeback[3]),
    .reg_inj_kind        (inj_kind[3]),
    .reg_inj_unit        (inj_unit),
    .reg_inj_bit         (inj_bit),
    .reg_inj_done        (inj_done[3]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[15:12]),
    .scan_out            (scan_out[15:12])
  );

  rcc_bank u_bank4 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .req_valid           (req_valid[4]),
    .req_port            (req_port[4]),
    .req_write           (req_write[4]),
    .req_addr            (req_addr[4]),
    .req_half            (req_half[4]),
    .req_id              (req_id[4]),
    .req_data            (req_data[4]),
    .req_be              (req_be[4]),
    .req_credit          (req_credit[4]),
    .fill_valid          (fill_valid[4]),
    .fill_beat           (fill_relay_beat),
    .fill_addr           (fill_relay_addr),
    .fill_poison         (fill_relay_poison),
    .fill_data           (fill_relay_data),
    .fill_credit         (fill_credit[4]),
    .rsp_valid           (rsp_valid[4]),
    .rsp_port            (rsp_port[4]),
    .rsp_id              (rsp_id[4]),
    .rsp_write           (rsp_write[4]),
    .rsp_last            (rsp_last[4]),
    .rsp_err             (rsp_err[4]),
    .rsp_data            (rsp_data[4]),
    .rsp_credit          (rsp_credit[4]),
    .egr_valid           (egr_valid[4]),
    .egr_type            (egr_type[4]),
    .egr_addr            (egr_addr[4]),
    .egr_beat            (egr_beat[4]),
    .egr_poison          (egr_poison[4]),
    .egr_data            (egr_data[4]),
    .egr_credit          (egr_credit[4]),
    .alc_miss_valid      (miss_valid[4]),
    .alc_miss_region     (miss_region[4]),
    .alc_miss_credit     (miss_credit[4]),
    .alc_cmd_valid       (command_valid[4]),
    .alc_cmd_type        (west_type),
    .alc_cmd_region      (west_region),
    .alc_cmd_way         (west_way),
    .reg_err_valid       (err_valid[4]),
    .reg_err_unit        (err_unit[4]),
    .reg_err_double      (err_double[4]),
    .reg_err_hard        (err_hard[4]),
    .reg_err_addr        (err_addr[4]),
    .reg_evt_hit         (evt_hit[4]),
    .reg_evt_miss        (evt_miss[4]),
    .reg_evt_region_miss (evt_region_miss[4]),
    .reg_evt_fill        (evt_fill[4]),
    .reg_evt_writeback   (evt_writeback[4]),
    .reg_inj_kind        (inj_kind[4]),
    .reg_inj_unit        (inj_unit),
    .reg_inj_bit         (inj_bit),
    .reg_inj_done        (inj_done[4]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[19:16]),
    .scan_out            (scan_out[19:16])
  );

  rcc_bank u_bank5 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .req_valid           (req_valid[5]),
    .req_port            (req_port[5]),
    .req_write           (req_write[5]),
    .req_addr            (req_addr[5]),
    .req_half            (req_half[5]),
    .req_id              (req_id[5]),
    .req_data            (req_data[5]),
    .req_be              (req_be[5]),
    .req_credit          (req_credit[5]),
    .fill_valid          (fill_valid[5]),
    .fill_beat           (fill_relay_beat),
    .fill_addr           (fill_relay_addr),
    .fill_poison         (fill_relay_poison),
    .fill_data           (fill_relay_data),
    .fill_credit         (fill_credit[5]),
    .rsp_valid           (rsp_valid[5]),
    .rsp_port            (rsp_port[5]),
    .rsp_id              (rsp_id[5]),
    .rsp_write           (rsp_write[5]),
    .rsp_last            (rsp_last[5]),
    .rsp_err             (rsp_err[5]),
    .rsp_data            (rsp_data[5]),
    .rsp_credit          (rsp_credit[5]),
    .egr_valid           (egr_valid[5]),
    .egr_type            (egr_type[5]),
    .egr_addr            (egr_addr[5]),
    .egr_beat            (egr_beat[5]),
    .egr_poison          (egr_poison[5]),
    .egr_data            (egr_data[5]),
    .egr_credit          (egr_credit[5]),
    .alc_miss_valid      (miss_valid[5]),
    .alc_miss_region     (miss_region[5]),
    .alc_miss_credit     (miss_credit[5]),
    .alc_cmd_valid       (command_valid[5]),
    .alc_cmd_type        (west_type),
    .alc_cmd_region      (west_region),
    .alc_cmd_way         (west_way),
    .reg_err_valid       (err_valid[5]),
    .reg_err_unit        (err_unit[5]),
    .reg_err_double      (err_double[5]),
    .reg_err_hard        (err_hard[5]),
    .reg_err_addr        (err_addr[5]),
    .reg_evt_hit         (evt_hit[5]),
    .reg_evt_miss        (evt_miss[5]),
    .reg_evt_region_miss (evt_region_miss[5]),
    .reg_evt_fill        (evt_fill[5]),
    .reg_evt_writeback   (evt_writeback[5]),
    .reg_inj_kind        (inj_kind[5]),
    .reg_inj_unit        (inj_unit),
    .reg_inj_bit         (inj_bit),
    .reg_inj_done        (inj_done[5]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[23:20]),
    .scan_out            (scan_out[23:20])
  );

  rcc_bank u_bank6 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .req_valid           (req_valid[6]),
    .req_port            (req_port[6]),
    .req_write           (req_write[6]),
    .req_addr            (req_addr[6]),
    .req_half            (req_half[6]),
    .req_id              (req_id[6]),
    .req_data            (req_data[6]),
    .req_be              (req_be[6]),
    .req_credit          (req_credit[6]),
    .fill_valid          (fill_valid[6]),
    .fill_beat           (fill_relay_beat),
    .fill_addr           (fill_relay_addr),
    .fill_poison         (fill_relay_poison),
    .fill_data           (fill_relay_data),
    .fill_credit         (fill_credit[6]),
    .rsp_valid           (rsp_valid[6]),
    .rsp_port            (rsp_port[6]),
    .rsp_id              (rsp_id[6]),
    .rsp_write           (rsp_write[6]),
    .rsp_last            (rsp_last[6]),
    .rsp_err             (rsp_err[6]),
    .rsp_data            (rsp_data[6]),
    .rsp_credit          (rsp_credit[6]),
    .egr_valid           (egr_valid[6]),
    .egr_type            (egr_type[6]),
    .egr_addr            (egr_addr[6]),
    .egr_beat            (egr_beat[6]),
    .egr_poison          (egr_poison[6]),
    .egr_data            (egr_data[6]),
    .egr_credit          (egr_credit[6]),
    .alc_miss_valid      (miss_valid[6]),
    .alc_miss_region     (miss_region[6]),
    .alc_miss_credit     (miss_credit[6]),
    .alc_cmd_valid       (command_valid[6]),
    .alc_cmd_type        (west_type),
    .alc_cmd_region      (west_region),
    .alc_cmd_way         (west_way),
    .reg_err_valid       (err_valid[6]),
    .reg_err_unit        (err_unit[6]),
    .reg_err_double      (err_double[6]),
    .reg_err_hard        (err_hard[6]),
    .reg_err_addr        (err_addr[6]),
    .reg_evt_hit         (evt_hit[6]),
    .reg_evt_miss        (evt_miss[6]),
    .reg_evt_region_miss (evt_region_miss[6]),
    .reg_evt_fill        (evt_fill[6]),
    .reg_evt_writeback   (evt_writeback[6]),
    .reg_inj_kind        (inj_kind[6]),
    .reg_inj_unit        (inj_unit),
    .reg_inj_bit         (inj_bit),
    .reg_inj_done        (inj_done[6]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[27:24]),
    .scan_out            (scan_out[27:24])
  );

  rcc_bank u_bank7 (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .req_valid           (req_valid[7]),
    .req_port            (req_port[7]),
    .req_write           (req_write[7]),
    .req_addr            (req_addr[7]),
    .req_half            (req_half[7]),
    .req_id              (req_id[7]),
    .req_data            (req_data[7]),
    .req_be              (req_be[7]),
    .req_credit          (req_credit[7]),
    .fill_valid          (fill_valid[7]),
    .fill_beat           (fill_relay_beat),
    .fill_addr           (fill_relay_addr),
    .fill_poison         (fill_relay_poison),
    .fill_data           (fill_relay_data),
    .fill_credit         (fill_credit[7]),
    .rsp_valid           (rsp_valid[7]),
    .rsp_port            (rsp_port[7]),
    .rsp_id              (rsp_id[7]),
    .rsp_write           (rsp_write[7]),
    .rsp_last            (rsp_last[7]),
    .rsp_err             (rsp_err[7]),
    .rsp_data            (rsp_data[7]),
    .rsp_credit          (rsp_credit[7]),
    .egr_valid           (egr_valid[7]),
    .egr_type            (egr_type[7]),
    .egr_addr            (egr_addr[7]),
    .egr_beat            (egr_beat[7]),
    .egr_poison          (egr_poison[7]),
    .egr_data            (egr_data[7]),
    .egr_credit          (egr_credit[7]),
    .alc_miss_valid      (miss_valid[7]),
    .alc_miss_region     (miss_region[7]),
    .alc_miss_credit     (miss_credit[7]),
    .alc_cmd_valid       (command_valid[7]),
    .alc_cmd_type        (west_type),
    .alc_cmd_region      (west_region),
    .alc_cmd_way         (west_way),
    .reg_err_valid       (err_valid[7]),
    .reg_err_unit        (err_unit[7]),
    .reg_err_double      (err_double[7]),
    .reg_err_hard        (err_hard[7]),
    .reg_err_addr        (err_addr[7]),
    .reg_evt_hit         (evt_hit[7]),
    .reg_evt_miss        (evt_miss[7]),
    .reg_evt_region_miss (evt_region_miss[7]),
    .reg_evt_fill        (evt_fill[7]),
    .reg_evt_writeback   (evt_writeback[7]),
    .reg_inj_kind        (inj_kind[7]),
    .reg_inj_unit        (inj_unit),
    .reg_inj_bit         (inj_bit),
    .reg_inj_done        (inj_done[7]),
    .scan_en             (scan_en),
    .scan_in             (scan_in[31:28]),
    .scan_out            (scan_out[31:28])
  );

endmodule
