`timescale 1ns/1ps

module rcc_top_tb;
  import rcc_tb_pkg::*;

  // CLOCKS AND RESETS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic apb_pclk = 1'b0;
  logic apb_presetn = 1'b1;
  real  apb_period_ns = 10.03;     // within 1% of 100 MHz and never a whole multiple of clk

  // FABRIC PORTS
  logic         fab0_req_valid, fab0_req_ready, fab0_req_write;
  logic [29:0]  fab0_req_addr;
  logic [7:0]   fab0_req_id;
  logic [255:0] fab0_req_data;
  logic [31:0]  fab0_req_be;
  logic         fab0_rsp_valid, fab0_rsp_ready, fab0_rsp_last, fab0_rsp_write, fab0_rsp_err;
  logic [7:0]   fab0_rsp_id;
  logic [255:0] fab0_rsp_data;
  logic         fab1_req_valid, fab1_req_ready, fab1_req_write;
  logic [29:0]  fab1_req_addr;
  logic [7:0]   fab1_req_id;
  logic [255:0] fab1_req_data;
  logic [31:0]  fab1_req_be;
  logic         fab1_rsp_valid, fab1_rsp_ready, fab1_rsp_last, fab1_rsp_write, fab1_rsp_err;
  logic [7:0]   fab1_rsp_id;
  logic [255:0] fab1_rsp_data;

  // LINK
  logic         lnk_out_valid, lnk_out_beat, lnk_out_poison, lnk_out_credit;
  logic [2:0]   lnk_out_type;
  logic [28:0]  lnk_out_addr;
  logic [255:0] lnk_out_data;
  logic         lnk_in_valid, lnk_in_beat, lnk_in_poison, lnk_in_credit;
  logic [2:0]   lnk_in_type;
  logic [28:0]  lnk_in_addr;
  logic [255:0] lnk_in_data;

  // APB AND SCAN
  logic         apb_psel, apb_penable, apb_pwrite, apb_pready, apb_pslverr;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata, apb_prdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;

  rcc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .apb_pclk       (apb_pclk),
    .apb_presetn    (apb_presetn),
    .fab0_req_valid (fab0_req_valid),
    .fab0_req_ready (fab0_req_ready),
    .fab0_req_write (fab0_req_write),
    .fab0_req_addr  (fab0_req_addr),
    .fab0_req_id    (fab0_req_id),
    .fab0_req_data  (fab0_req_data),
    .fab0_req_be    (fab0_req_be),
    .fab0_rsp_valid (fab0_rsp_valid),
    .fab0_rsp_ready (fab0_rsp_ready),
    .fab0_rsp_id    (fab0_rsp_id),
    .fab0_rsp_data  (fab0_rsp_data),
    .fab0_rsp_last  (fab0_rsp_last),
    .fab0_rsp_write (fab0_rsp_write),
    .fab0_rsp_err   (fab0_rsp_err),
    .fab1_req_valid (fab1_req_valid),
    .fab1_req_ready (fab1_req_ready),
    .fab1_req_write (fab1_req_write),
    .fab1_req_addr  (fab1_req_addr),
    .fab1_req_id    (fab1_req_id),
    .fab1_req_data  (fab1_req_data),
    .fab1_req_be    (fab1_req_be),
    .fab1_rsp_valid (fab1_rsp_valid),
    .fab1_rsp_ready (fab1_rsp_ready),
    .fab1_rsp_id    (fab1_rsp_id),
    .fab1_rsp_data  (fab1_rsp_data),
    .fab1_rsp_last  (fab1_rsp_last),
    .fab1_rsp_write (fab1_rsp_write),
    .fab1_rsp_err   (fab1_rsp_err),
    .lnk_out_valid  (lnk_out_valid),
    .lnk_out_type   (lnk_out_type),
    .lnk_out_addr   (lnk_out_addr),
    .lnk_out_beat   (lnk_out_beat),
    .lnk_out_poison (lnk_out_poison),
    .lnk_out_data   (lnk_out_data),
    .lnk_out_credit (lnk_out_credit),
    .lnk_in_valid   (lnk_in_valid),
    .lnk_in_type    (lnk_in_type),
    .lnk_in_addr    (lnk_in_addr),
    .lnk_in_beat    (lnk_in_beat),
    .lnk_in_poison  (lnk_in_poison),
    .lnk_in_data    (lnk_in_data),
    .lnk_in_credit  (lnk_in_credit),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_pstrb      (apb_pstrb),
    .apb_pprot      (apb_pprot),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  rcc_tb_port #(.PORT(0)) port0 (
    .req_valid (fab0_req_valid),
    .req_ready (fab0_req_ready),
    .req_write (fab0_req_write),
    .req_addr  (fab0_req_addr),
    .req_id    (fab0_req_id),
    .req_data  (fab0_req_data),
    .req_be    (fab0_req_be),
    .rsp_valid (fab0_rsp_valid),
    .rsp_ready (fab0_rsp_ready),
    .rsp_id    (fab0_rsp_id),
    .rsp_data  (fab0_rsp_data),
    .rsp_last  (fab0_rsp_last),
    .rsp_write (fab0_rsp_write),
    .rsp_err   (fab0_rsp_err)
  );

  rcc_tb_port #(.PORT(1)) port1 (
    .req_valid (fab1_req_valid),
    .req_ready (fab1_req_ready),
    .req_write (fab1_req_write),
    .req_addr  (fab1_req_addr),
    .req_id    (fab1_req_id),
    .req_data  (fab1_req_data),
    .req_be    (fab1_req_be),
    .rsp_valid (fab1_rsp_valid),
    .rsp_ready (fab1_rsp_ready),
    .rsp_id    (fab1_rsp_id),
    .rsp_data  (fab1_rsp_data),
    .rsp_last  (fab1_rsp_last),
    .rsp_write (fab1_rsp_write),
    .rsp_err   (fab1_rsp_err)
  );

  rcc_tb_home home (
    .lnk_out_valid  (lnk_out_valid),
    .lnk_out_type   (lnk_out_type),
    .lnk_out_addr   (lnk_out_addr),
    .lnk_out_beat   (lnk_out_beat),
    .lnk_out_poison (lnk_out_poison),
    .lnk_out_data   (lnk_out_data),
    .lnk_out_credit (lnk_out_credit),
    .lnk_in_valid   (lnk_in_valid),
    .lnk_in_type    (lnk_in_type),
    .lnk_in_addr    (lnk_in_addr),
    .lnk_in_beat    (lnk_in_beat),
    .lnk_in_poison  (lnk_in_poison),
    .lnk_in_data    (lnk_in_data),
    .lnk_in_credit  (lnk_in_credit)
  );

  rcc_tb_apb apb (
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr)
  );

  // PARTITION AT ITS OWN PORTS
  // A second copy of the bank, driven by the bench alone, takes commands as closely spaced as its
  // ports allow, which the top's allocator never does. Its clock runs only during its test. The
  // partition's own sign-off measures the reset of every copy of rcc_bank in this bench, so the
  // copy's reset input idles high and falls only at the start of each case.
  logic         solo_clock_on = 1'b0;
  logic         solo_clk;
  logic         solo_rst_n = 1'b1;
  logic         solo_req_valid = 1'b0;
  logic         solo_req_port = 1'b0;
  logic         solo_req_write = 1'b0;
  logic [25:0]  solo_req_addr = '0;
  logic         solo_req_half = 1'b0;
  logic [7:0]   solo_req_id = '0;
  logic [255:0] solo_req_data = '0;
  logic [31:0]  solo_req_be = '0;
  logic         solo_req_credit;
  logic         solo_fill_valid = 1'b0;
  logic         solo_fill_beat = 1'b0;
  logic [25:0]  solo_fill_addr = '0;
  logic [255:0] solo_fill_data = '0;
  logic         solo_fill_credit;
  logic         solo_rsp_valid, solo_rsp_port, solo_rsp_write, solo_rsp_last, solo_rsp_err;
  logic [7:0]   solo_rsp_id;
  logic [255:0] solo_rsp_data;
  logic         solo_rsp_credit = 1'b0;
  logic         solo_egr_valid, solo_egr_beat, solo_egr_poison;
  logic [2:0]   solo_egr_type;
  logic [25:0]  solo_egr_addr;
  logic [255:0] solo_egr_data;
  logic         solo_egr_credit = 1'b0;
  logic         solo_miss_valid;
  logic [22:0]  solo_miss_region;
  logic         solo_miss_credit = 1'b0;
  logic         solo_cmd_valid = 1'b0;
  logic [1:0]   solo_cmd_type = '0;
  logic [22:0]  solo_cmd_region = '0;
  logic         solo_cmd_way = 1'b0;

  assign solo_clk = clk & solo_clock_on;

  typedef struct {
    longint    due;             // edge that takes it
    bit [1:0]  kind;
    bit [22:0] region;
    bit        way;
  } solo_command_t;

  typedef struct {
    longint    due;
    bit [25:0] line;
    bit        write;
    bit [31:0] be;
  } solo_request_t;

  solo_command_t solo_commands [$];
  solo_request_t solo_requests [$];
  bit [25:0]     solo_fill_lines [$];
  longint        solo_fill_due [$];
  bit            solo_fill_second = 1'b0;
  bit [25:0]     solo_open [bit [7:0]];        // requests in flight by ID
  bit            solo_open_write [bit [7:0]];
  bit            solo_written [bit [25:0]];    // lines whose data no longer is the fill's
  bit            solo_first_seen [bit [7:0]];  // beat 0 taken
  bit [7:0]      solo_next_id = 8'd0;
  int            solo_request_credits = 0;
  int            solo_fill_credits = 0;
  int            solo_rsp_owed = 0;
  int            solo_egr_owed = 0;
  int            solo_miss_owed = 0;
  int            solo_served = 0;
  bit [22:0]     solo_missed [$];              // regions sent to the allocator
  bit            solo_way [bit [22:0]];        // way of each region installed
  bit            solo_recalling [bit [22:0]];  // RECALL sent, COMPLETE not yet seen

  rcc_bank solo_bank (
    .clk                 (solo_clk),
    .rst_n               (solo_rst_n),
    .req_valid           (solo_req_valid),
    .req_port            (solo_req_port),
    .req_write           (solo_req_write),
    .req_addr            (solo_req_addr),
    .req_half            (solo_req_half),
    .req_id              (solo_req_id),
    .req_data            (solo_req_data),
    .req_be              (solo_req_be),
    .req_credit          (solo_req_credit),
    .fill_valid          (solo_fill_valid),
    .fill_beat           (solo_fill_beat),
    .fill_addr           (solo_fill_addr),
    .fill_poison         (1'b0),
    .fill_data           (solo_fill_data),
    .fill_credit         (solo_fill_credit),
    .rsp_valid           (solo_rsp_valid),
    .rsp_port            (solo_rsp_port),
    .rsp_id              (solo_rsp_id),
    .rsp_write           (solo_rsp_write),
    .rsp_last            (solo_rsp_last),
    .rsp_err             (solo_rsp_err),
    .rsp_data            (solo_rsp_data),
    .rsp_credit          (solo_rsp_credit),
    .egr_valid           (solo_egr_valid),
    .egr_type            (solo_egr_type),
    .egr_addr            (solo_egr_addr),
    .egr_beat            (solo_egr_beat),
    .egr_poison          (solo_egr_poison),
    .egr_data            (solo_egr_data),
    .egr_credit          (solo_egr_credit),
    .alc_miss_valid      (solo_miss_valid),
    .alc_miss_region     (solo_miss_region),
    .alc_miss_credit     (solo_miss_credit),
    .alc_cmd_valid       (solo_cmd_valid),
    .alc_cmd_type        (solo_cmd_type),
    .alc_cmd_region      (solo_cmd_region),
    .alc_cmd_way         (solo_cmd_way),
    .reg_err_valid       (),
    .reg_err_unit        (),
    .reg_err_double      (),
    .reg_err_hard        (),
    .reg_err_addr        (),
    .reg_evt_hit         (),
    .reg_evt_miss        (),
    .reg_evt_region_miss (),
    .reg_evt_fill        (),
    .reg_evt_writeback   (),
    .reg_inj_kind        (2'd0),
    .reg_inj_unit        (2'd0),
    .reg_inj_bit         (6'd0),
    .reg_inj_done        (),
    .scan_en             (1'b0),
    .scan_in             (4'd0),
    .scan_out            ()
  );

  // RUN STATE
  string  test_name = "workload";
  int     seed = 1;
  longint run_limit = 180000;       // watchdog on the whole run, in clk cycles; about twice the longest run
  longint release_edge = 0;         // last edge before rst_n rose
  longint ready_edge = 0;           // first edge with ready after the last core reset
  longint ready_delay = 0;          // cycles from rst_n rising to ready, last core reset
  int     reset_count = 0;
  bit     traffic_stop = 1'b0;
  int     background = 0;           // test threads still running beside the main one
  int     selected = -1;            // test chosen by +test, once the core is ready
  bit     test_done = 1'b0;
  int     branches = 0;             // forked branches of the test still running

  // CLOCK AND PHASES
  // Inputs change a quarter period after each rising edge, and outputs are read at 0.4 of the
  // period, so nothing is sampled near an edge even in a zero-delay netlist with a clock tree.
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    cycle = 0;
    forever begin
      #(period_ns * 0.5);
      clk = 1'b1;
      cycle++;
      #(period_ns * 0.25);
      port0.drive();
      port1.drive();
      home.drive();
      #(period_ns * 0.15);
      ready_watch();
      port0.sample();
      port1.sample();
      home.sample();
      #(period_ns * 0.1);
      clk = 1'b0;
    end
  end

  initial begin
    apb.half_ns = apb_period_ns / 2.0;
    #3.37;
    forever begin
      apb_pclk = 1'b1;
      #(apb_period_ns / 2.0);
      apb_pclk = 1'b0;
      #(apb_period_ns / 2.0);
    end
  end

  // The core reset ends when both ports show ready; that edge is the first that may accept.
  function automatic void ready_watch();
    longint edge_number = cycle + 1;
    if (!core_in_reset || !rst_n || edge_number <= reset_edge || edge_number <= release_edge)
      return;
    if (!(fab0_req_ready || fab1_req_ready))
      return;
    if (!(fab0_req_ready && fab1_req_ready))
      fail("fab0_req_ready and fab1_req_ready rise in different cycles after core reset");
    if (edge_number - release_edge - 1 > 70)
      fail($sformatf("ready %0d cycles after rst_n rose, over the specification's 70",
                     edge_number - release_edge - 1));
    $display("[%0d] core reset %0d ended: ready %0d cycles after rst_n rose", cycle, reset_count,
             edge_number - release_edge - 1);
    core_in_reset = 1'b0;
    ready_edge = edge_number;
    ready_delay = edge_number - release_edge - 1;
    port0.first_ready_edge = edge_number;
    port1.first_ready_edge = edge_number;
  endfunction

  // The reset falls between edges; the edge after it still moves data that the design drops.
  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns * 0.6);
    rst_n = 1'b0;
    core_in_reset = 1'b1;
    reset_edge = cycle + 1;
    reset_count++;
    port0.core_reset();
    port1.core_reset();
    home.core_reset();
    ref_core_reset();
    clear_error_marks();
  endtask

  task automatic core_reset_release();
    @(posedge clk);
    #(period_ns * 0.63);
    rst_n = 1'b1;
    release_edge = cycle;
  endtask

  task automatic wait_core_ready(int limit = 200);
    longint start = cycle;
    while (core_in_reset) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("fabric ports never became ready after core reset");
        break;
      end
    end
  endtask

  task automatic apb_reset_pulse(int low_cycles);
    @(posedge apb_pclk);
    #(apb_period_ns * 0.23);
    apb_presetn = 1'b0;
    repeat (low_cycles) @(posedge apb_pclk);
    #(apb_period_ns * 0.31);
    apb_presetn = 1'b1;
  endtask

  // HELPERS
  function automatic void phase(string name);
    $display("[%0d] %s", cycle, name);
  endfunction

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_idle(int limit = 20000);
    longint start = cycle;
    while (!(ports_idle() && home.quiet())) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: port queues %0d/%0d, in flight %0d/%0d, home quiet %0b",
                       limit, request_queue[0].size(), request_queue[1].size(), outstanding[0],
                       outstanding[1], home.quiet()));
        $display("  link: egress credits with the cache %0d, ingress credits with the home %0d, %0d beats and %0d answers waiting at the home",
                 home.out_credits, home.in_credits, home.outbox.size(), home.scheduled.size());
        break;
      end
    end
  endtask

  task automatic wait_background();
    while (background > 0)
      @(posedge clk);
  endtask

  task automatic wait_queue_below(int port, int depth);
    while (request_queue[port].size() >= depth)
      @(posedge clk);
  endtask

  task automatic wait_done(longint seq, int limit = 20000);
    longint start = cycle;
    while (results[seq].last == 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("followed request seq %0d did not complete", seq));
        break;
      end
    end
  endtask

  // Until the home has the region back by RELEASE or RECALL_DONE; returned is 0 after limit cycles.
  task automatic wait_returned(bit [22:0] region, int limit, output bit returned);
    longint start = cycle;
    while (home.region_open(region) && cycle - start <= limit)
      @(posedge clk);
    returned = !home.region_open(region);
  endtask

  task automatic wait_done_within(longint seq, int limit, output bit done);
    longint start = cycle;
    while (results[seq].last == 0 && cycle - start <= limit)
      @(posedge clk);
    done = results[seq].last != 0;
  endtask

  // A hung region operation would stall every test after it, so the bench starts afresh from a
  // core reset and the run goes on to its verdict.
  task automatic reset_after_hang();
    core_reset_assert();
    cycles(5);
    core_reset_release();
    wait_core_ready();
  endtask

  function automatic bit [22:0] region_at(int tag, int set);
    return {18'(tag), 5'(set)};
  endfunction

  function automatic bit [31:0] random_be();
    case (urange(0, 5))
      0, 1: return 32'hFFFF_FFFF;
      2: return 32'h0000_00FF << (8 * urange(0, 3));
      3: return rand32() & rand32();
      default: return rand32();
    endcase
  endfunction

  // Random requests over the regions of a pool; index_mask limits the lines used in a region.
  task automatic random_traffic(int count, bit [22:0] pool[$], int write_percent,
                                bit [5:0] index_mask = 6'h3F, int depth = 6);
    for (int i = 0; i < count; i++) begin
      int port = urange(0, 1);
      bit [28:0] line = make_line(pool[urange(0, pool.size() - 1)], 6'(rand32()) & index_mask);
      wait_queue_below(port, depth);
      if (traffic_stop)
        break;
      if (chance(write_percent))
        void'(queue_write(port, line, 1'(rand32()), rand256(), random_be()));
      else
        void'(queue_read(port, line));
    end
  endtask

  // REGISTERS
  task automatic reg_read(bit [11:0] addr, output bit [31:0] data);
    bit error;
    apb.read(addr, data, error);
    if (error)
      fail($sformatf("APB read of %h ended with pslverr", addr));
  endtask

  task automatic reg_write(bit [11:0] addr, bit [31:0] data);
    bit error;
    apb.write(addr, data, error);
    if (error)
      fail($sformatf("APB write of %h ended with pslverr", addr));
  endtask

  task automatic reg_expect(bit [11:0] addr, bit [31:0] expected, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    reg_read(addr, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %h reads %h, expected %h (mask %h)", addr, data, expected, mask));
  endtask

  task automatic inject(int unit, int kind, int bit_index, int bank);
    if (trace)
      $display("[%0d] INJECT unit %0d kind %0d bit %0d bank %0d", cycle, unit, kind, bit_index, bank);
    reg_write(REG_INJECT, {19'd0, 3'(bank), 6'(bit_index), 2'(kind), 2'(unit)});
  endtask

  // One-shot injection taken by a write, after which KIND must read 0 again
  task automatic inject_write(int unit, int kind, int bit_index, int bank, int port, bit [28:0] line, bit dirty,
                              bit [31:0] be);
    inject(unit, kind, bit_index, bank);
    void'(queue_write(port, line, dirty, rand256(), be));
    wait_idle();
    reg_expect(REG_INJECT, 32'h0, 32'hC);
  endtask

  task automatic read_error_counts(output int counts[9]);
    bit [31:0] data;
    for (int i = 0; i < 9; i++) begin
      reg_read(REG_ERR_CE_DATA + 12'(4 * i), data);
      counts[i] = data;
    end
  endtask

  task automatic clear_counters();
    reg_write(REG_CTRL, 32'h3);
    reg_expect(REG_CTRL, 32'h0);
  endtask

  // Error counters against the values expected; a negative value leaves its counter unchecked.
  task automatic expect_error_counts(string what, int expected [9]);
    int counts [9];
    read_error_counts(counts);
    for (int i = 0; i < 9; i++)
      if (expected[i] >= 0 && counts[i] != expected[i]) begin
        fail($sformatf("%s: error counters %p, expected %p", what, counts, expected));
        break;
      end
  endtask

  task automatic write_lines(bit [22:0] region, int bank, int count);
    for (int i = 0; i < count; i++)
      void'(queue_write(i % 2, bank_line(region, bank, i), 1'(i / 2), rand256(), 32'hFFFF_FFFF));
    wait_idle();
  endtask

  task automatic recall_region(bit [22:0] region);
    if (!home.recall(region))
      fail($sformatf("the home could not recall region %h", region));
    wait_idle();
  endtask

  // ERROR CASES
  function automatic void expect_poisoned_done(string what, bit [22:0] region);
    if (!home.last_done_poison || home.last_done_region != region)
      fail($sformatf("%s: RECALL_DONE of %h poison %b, expected region %h with poison", what,
                     home.last_done_region, home.last_done_poison, region));
  endfunction

  // Recall over a dirty line whose tag holds a double error: the line is lost and the home's
  // copy becomes the expected one.
  task automatic recall_lost_line(string what, bit [22:0] region, bit [28:0] line);
    lookup_error_must.delete(line);
    lookup_error_may[line] = 1'b1;
    home.allow_done_poison = 1'b1;
    recall_region(region);
    expect_poisoned_done(what, region);
    home.allow_done_poison = 1'b0;
    lookup_error_may.delete(line);
    ref_line_lost(line);
  endtask

  // Stuck bit released: some corrected, none uncorrectable, some hard
  task automatic release_stuck_bit(int unit, output int counts [9]);
    inject(0, 0, 0, 0);
    read_error_counts(counts);
    if (counts[2 * unit] == 0 || counts[2 * unit + 1] != 0 || counts[8] == 0)
      fail($sformatf("stuck %s bit: %0d corrected, %0d uncorrectable, %0d hard; expected some, none, some",
                     unit == 0 ? "data" : unit == 1 ? "tag" : "region", counts[2 * unit], counts[2 * unit + 1],
                     counts[8]));
  endtask

  // A corrected data error, read again after its scrub
  task automatic scrubbed_data_error(bit [28:0] line, int bank, int port, int bit_index, bit [31:0] be);
    inject_write(0, 1, bit_index, bank, port, line, 1'(port), be);
    void'(queue_read(1 - port, line));
    wait_idle();
    cycles(40);
    void'(queue_read(port, line));
    wait_idle();
  endtask

  // The write puts the double error into word 0 of beat 1, which must come back with rsp_err.
  task automatic double_data_error(bit [28:0] line, int bank);
    clear_counters();
    inject_write(0, 2, 9, bank, 1, line, 1'b1, 32'hFFFF_0000);
    beat_error_must[line] = 2'b10;
    void'(queue_read(0, line));
    wait_idle();
    expect_error_counts("double data error", '{0, 1, 0, 0, 0, 0, 0, 0, 0});
    reg_expect(REG_LAST_DATA, {1'b1, 2'b00, line});
  endtask

  // KIND 2 at BIT 63 inverts data bit 63 and check bit 0, so the beat comes back with rsp_err and
  // bit 63 alone changed in its first word. The line is read first because the injection would
  // otherwise go to the fill under the write. A write of the whole beat clears the error again.
  task automatic top_bit_double_error(bit [28:0] line, int bank);
    bit [511:0] expected;
    bit [63:0] flipped;
    longint seq;
    void'(queue_read(0, line));
    wait_idle();
    clear_counters();
    inject_write(0, 2, 63, bank, 0, line, 1'b0, 32'hFFFF_FFFF);
    expected = ref_line(line);
    beat_error_must[line] = 2'b01;
    seq = queue_read(1, line, 0, 1'b1);
    wait_done(seq);
    flipped = results[seq].data[63:0] ^ expected[63:0];
    if (results[seq].error != 2'b01 || flipped != 64'h8000_0000_0000_0000)
      fail($sformatf("double injection at bit 63 of line %h: rsp_err %b, first word differs in bits %h; expected 01 and bit 63 alone",
                     line, results[seq].error, flipped));
    wait_idle();
    expect_error_counts("double injection at bit 63", '{0, 1, 0, 0, 0, 0, 0, 0, 0});
    void'(queue_write(0, line, 1'b0, rand256(), 32'hFFFF_FFFF));
    wait_idle();
    beat_error_must.delete(line);
    void'(queue_read(1, line));
    wait_idle();
  endtask

  // A write over the words of beat 1 that hold the double error clears it.
  task automatic clear_beat_error(bit [28:0] line, bit [31:0] be);
    void'(queue_read(0, line));
    wait_idle();
    void'(queue_write(1, line, 1'b1, rand256(), be));
    wait_idle();
    beat_error_must.delete(line);
    void'(queue_read(1, line));
    wait_idle();
  endtask

  // The k-th write of a run takes a tag error, and a read from the other port finds it.
  task automatic written_tag_error(bit [28:0] line, int bank, int k, int bit_index);
    inject_write(1, 1, bit_index, bank, k % 2, line, 1'(k), 32'hFFFF_FFFF);
    void'(queue_read(1 - k % 2, line));
    wait_idle();
  endtask

  // The first writes to lines 0 and 1 of a present region take a tag error and a region entry
  // error, and no lookup reads either word again before the next request.
  task automatic tag_and_region_errors(bit [22:0] region, int bank, int tag_bit, int region_kind, int region_bit);
    for (int i = 0; i < 2; i++)
      void'(queue_read(i, bank_line(region, bank, i)));
    wait_idle();
    clear_counters();
    inject_write(1, 1, tag_bit, bank, 0, bank_line(region, bank, 0), 1'b0, 32'h0000_FFFF);
    inject_write(2, region_kind, region_bit, bank, 1, bank_line(region, bank, 1), 1'b1, 32'hFF00_0000);
  endtask

  // One lookup of line 0 finds both single errors, and both reports must be counted.
  task automatic single_errors_in_one_lookup(bit [22:0] region, int bank);
    bit [28:0] line = bank_line(region, bank, 0);
    bit [31:0] data;
    tag_and_region_errors(region, bank, 15, 1, 5);
    void'(queue_read(0, line));
    wait_idle();
    cycles(20);
    expect_error_counts("tag and region errors in one lookup", '{0, 0, 1, 0, 1, 0, 0, 0, 0});
    reg_expect(REG_LAST_TAG, {1'b1, 2'b00, line});
    reg_read(REG_LAST_REGION, data);
    if (!data[31] || data[28:6] != region || data[2:0] != 3'(bank))
      fail($sformatf("LAST_REGION reads %h after the error in the entry of region %h in bank %0d", data, region, bank));
  endtask

  // Recall every owned region and hold the home's copy to the expected image.
  task automatic flush_and_compare(int limit = 40000);
    longint start;
    int compared = 0;
    wait_idle(limit);
    void'(home.recall_all());
    start = cycle;
    while (home.recall_pending()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail("recalls of the final flush did not complete");
        break;
      end
    end
    wait_idle(limit);
    foreach (ref_base[line]) begin
      bit [511:0] held = home_line(line);
      bit [1:0] poison = home_line_poison(line);
      if (ref_writes.exists(line) && ref_writes[line].size() != 0)
        ref_settle(line, held, poison);
      for (int h = 0; h < 2; h++) begin
        bit ok = poison[h] ? error_beat_matches(held[256*h +: 256], ref_base[line][256*h +: 256])
                           : held[256*h +: 256] == ref_base[line][256*h +: 256];
        if (!ok)
          fail($sformatf("after the flush the home holds line %h beat %0d as\n  %h\n  expected %h", line, h,
                         held[256*h +: 256], ref_base[line][256*h +: 256]));
      end
      compared++;
    end
    $display("[%0d] flush: %0d written lines match the home's copy", cycle, compared);
  endtask

  // TESTS

  // Sustained workload: warm a working set, stream read hits over all banks from both ports
  // for the bandwidth figure, then mixed traffic with misses and recalls. The activity for power
  // ends at traffic_end_ns, and bank 3 alone then goes through crowded sets and every error case,
  // and a copy of the partition takes commands at its own ports.
  task automatic test_workload();
    bit [22:0] warm [$];
    bit [22:0] cold [$];
    longint window_start, window_end, beats_start, beats_end;
    longint stalls [2], gaps [2], spacing [2][5];
    int merged [3] = '{1, 5, 7};
    real gbps;
    for (int i = 0; i < 4; i++)
      warm.push_back(region_at(16'h100 + i, i));
    for (int i = 0; i < 6; i++)
      cold.push_back(region_at(16'h200 + i, 4 + i));

    phase("warm-up: every line of the working set written in full");
    for (int index = 0; index < 64; index++)
      foreach (warm[r])
        for (int half = 0; half < 2; half++) begin
          int port = (index + half) % 2;
          wait_queue_below(port, 8);
          void'(queue_write(port, make_line(warm[r], 6'(index)), 1'(half), rand256(), 32'hFFFF_FFFF));
        end
    wait_idle();

    phase("bandwidth: reads spread over the banks, port 1 four banks behind port 0");
    max_outstanding = '{64, 64};
    background += 2;
    fork
      begin
        stream_reads(0, warm, 1400);
        background--;
      end
      begin
        stream_reads(1, warm, 1400);
        background--;
      end
    join_none
    cycles(300);
    window_start = cycle;
    beats_start = read_beats[0] + read_beats[1];
    stalls = request_stalls;
    gaps = response_gaps;
    spacing = accept_spacing;
    cycles(2000);
    window_end = cycle;
    beats_end = read_beats[0] + read_beats[1];
    gbps = real'(beats_end - beats_start) * 32.0 / (real'(window_end - window_start) * period_ns);
    $display("[%0d] %0d read beats in %0d cycles at both ports; request stalls %0d/%0d, response gaps %0d/%0d",
             cycle, beats_end - beats_start, window_end - window_start, request_stalls[0] - stalls[0],
             request_stalls[1] - stalls[1], response_gaps[0] - gaps[0], response_gaps[1] - gaps[1]);
    for (int port = 0; port < 2; port++)
      $display("fab%0d requests accepted 1, 2, 3 and 4 or more cycles apart: %0d %0d %0d %0d", port,
               accept_spacing[port][1] - spacing[port][1], accept_spacing[port][2] - spacing[port][2],
               accept_spacing[port][3] - spacing[port][3], accept_spacing[port][4] - spacing[port][4]);
    $display("FIGURE return_gbps %0.2f", gbps);
    if (gbps < 64.0)
      fail($sformatf("return bandwidth %0.2f GB/s is below the specification's 64", gbps));
    wait_background();
    wait_idle();

    // Port 0 alone can keep the merge of banks 1, 5 and 7 busy, so the bank that port 1 reads
    // gets its share only from the merge's round robin.
    phase("banks 1, 5 and 7 at full load: each gets an equal share of the merge");
    foreach (merged[lone]) begin
      int others [$];
      longint start_beats [8];
      longint total = 0;
      foreach (merged[i])
        if (i != lone)
          others.push_back(merged[i]);
      background += 2;
      fork
        begin
          stream_banks(0, warm, others, 300);
          background--;
        end
        begin
          stream_banks(1, warm, '{merged[lone]}, 150);
          background--;
        end
      join_none
      cycles(100);
      start_beats = bank_beats;
      cycles(400);
      foreach (merged[i])
        total += bank_beats[merged[i]] - start_beats[merged[i]];
      $display("[%0d] merge share with fab1 on bank %0d: bank 1 %0d, bank 5 %0d, bank 7 %0d beats", cycle,
               merged[lone], bank_beats[1] - start_beats[1], bank_beats[5] - start_beats[5],
               bank_beats[7] - start_beats[7]);
      foreach (merged[i])
        if (5 * (bank_beats[merged[i]] - start_beats[merged[i]]) < total)
          fail($sformatf("bank %0d got %0d of %0d read beats behind its merge stage, under a fifth", merged[i],
                         bank_beats[merged[i]] - start_beats[merged[i]], total));
      wait_background();
      wait_idle();
    end

    phase("banks 1, 5 and 7 on fab0 alone: their merge stage sends the port a beat every cycle");
    begin
      int trio [$] = '{1, 5, 7};
      longint start_beats;
      background++;
      fork
        begin
          stream_banks(0, warm, trio, 300);
          background--;
        end
      join_none
      cycles(100);
      start_beats = read_beats[0];
      cycles(400);
      $display("[%0d] fab0 alone on banks 1, 5 and 7: %0d read beats in 400 cycles", cycle, read_beats[0] - start_beats);
      if (read_beats[0] - start_beats < 400)
        fail($sformatf("fab0 returned %0d read beats in 400 cycles from the merge of banks 1, 5 and 7, not one a cycle",
                       read_beats[0] - start_beats));
      wait_background();
      wait_idle();
    end

    phase("both ports read one bank at a time: each tap alternates between the ports");
    for (int bank = 0; bank < 8; bank++) begin
      longint start_beats [2];
      longint port_beats [2];
      background += 2;
      fork
        begin
          stream_banks(0, warm, '{bank}, 40);
          background--;
        end
        begin
          stream_banks(1, warm, '{bank}, 40);
          background--;
        end
      join_none
      cycles(30);
      start_beats = read_beats;
      cycles(100);
      foreach (port_beats[port])
        port_beats[port] = read_beats[port] - start_beats[port];
      if (5 * port_beats[0] < 2 * (port_beats[0] + port_beats[1])
          || 5 * port_beats[1] < 2 * (port_beats[0] + port_beats[1]))
        fail($sformatf("bank %0d returned %0d read beats to fab0 and %0d to fab1 with both ports waiting at its tap",
                       bank, port_beats[0], port_beats[1]));
      wait_background();
      wait_idle();
    end
    max_outstanding = '{48, 48};

    phase("mixed traffic with line and region misses, partial writes and recalls");
    ready_mode = '{1, 1};
    ready_percent = '{85, 85};
    home.recall_permille = 2;
    begin
      bit [22:0] pool [$] = warm;
      foreach (cold[i])
        pool.push_back(cold[i]);
      random_traffic(1600, pool, 35);
    end
    wait_idle();
    home.recall_permille = 0;
    ready_mode = '{0, 0};
    $display("FIGURE traffic_end_ns %0.0f", $realtime);
    flush_and_compare();

    phase("bank 3: sets crowded by pending writebacks and fills");
    bank_crowding(3);
    phase("bank 3: every way of every set holds a line");
    bank_capacity(3);
    phase("bank 3: line misses with fills held fill the tracker");
    bank_tracker_full(3);
    phase("bank 3: a fill takes the buffer that an earlier install freed, beside a recall and a region install");
    bank_fill_race(3);
    phase("bank 3: writebacks held for egress credits while read hits use the data array");
    bank_held_writebacks(3);
    bank_errors(3);
    dropped_descriptors(3);
    phase("bank 3: hard errors in the recall queue");
    queue_hard_errors('{3});
    phase("a copy of the partition at its own ports: INSTALLs down to one a cycle");
    partition_installs();
    flush_and_compare();
  endtask

  task automatic stream_reads(int port, bit [22:0] pool[$], int count);
    for (int k = 0; k < count; k++) begin
      wait_queue_below(port, 16);
      void'(queue_read(port, bank_line(pool[urange(0, pool.size() - 1)], (k + 4 * port) % 8, urange(0, 7))));
    end
  endtask

  task automatic stream_banks(int port, bit [22:0] pool[$], int banks[$], int count);
    for (int k = 0; k < count; k++) begin
      wait_queue_below(port, 16);
      void'(queue_read(port, bank_line(pool[urange(0, pool.size() - 1)], banks[k % banks.size()], urange(0, 7))));
    end
  endtask

  // The partition's own sign-off runs the workload alone, on bank 3, so the workload also takes
  // that bank through crowded and full sets, a full tracker, held writebacks, every error case
  // and hard errors in its recall queue.
  task automatic bank_crowding(int bank);
    bit [22:0] fresh [$];
    for (int round = 0; round < 2; round++) begin
      fresh.delete();
      for (int k = 0; k < 3; k++) begin
        fresh.push_back(region_at(16'h1F0 + 4 * round + k, 24 + k));
        void'(queue_read(k % 2, bank_line(fresh[k], (bank + 1 + k) % 8, 0)));
      end
      wait_idle();
      crowded_set(bank, 16'h1E0 + 8 * round, fresh, 3 + 2 * round, 1'(round));
      void'(home.recall_all());
      wait_idle();
    end
  endtask

  // Every way of every set holds a line of its own: 64 regions, one in each way of the region
  // table, take four lines each in the bank, so each line set gets exactly four. No line may be
  // evicted, and a second pass reads every line as a hit.
  task automatic bank_capacity(int bank);
    int reads;
    void'(home.recall_all());
    wait_idle();
    for (int r = 0; r < 64; r++)
      for (int k = 0; k < 4; k++)
        void'(queue_read((r + k) % 2, bank_line(region_at(16'h300 + r, r % 32), bank, 4 * (r / 32) + k)));
    wait_idle();
    reads = home.count_read;
    for (int r = 0; r < 64; r++)
      for (int k = 0; k < 4; k++)
        void'(queue_read((r + k + 1) % 2, bank_line(region_at(16'h300 + r, r % 32), bank, 4 * (r / 32) + k)));
    wait_idle();
    if (home.count_read != reads)
      fail($sformatf("bank %0d filled to its 256 lines: %0d READs on the second pass, where every line should hit",
                     bank, home.count_read - reads));
    void'(home.recall_all());
    wait_idle();
  endtask

  // With fills held, the bank takes FILL_ENTRIES line misses and leaves the rest waiting.
  task automatic bank_tracker_full(int bank);
    bit [22:0] region = region_at(16'h1CA, 20);
    int reads;
    void'(queue_read(0, bank_line(region, bank, 0)));
    wait_idle();
    reads = home.count_read;
    home.fill_hold = 1'b1;
    for (int i = 1; i < 8; i++)
      void'(queue_read(i % 2, bank_line(region, bank, i)));
    cycles(300);
    if (home.count_read - reads != 4)
      fail($sformatf("bank %0d sent %0d READs for 7 line misses with its fills held, not the 4 of its fill tracker",
                     bank, home.count_read - reads));
    home.fill_hold = 1'b0;
    wait_idle();
  endtask

  // Two fills land back to back while a recall walks the bank, the first of them for the newer
  // tracker entry. A region install in the same row makes that fill's lookup stale, so the older
  // entry's fill goes first, and the third fill, held behind both, takes the buffer it frees while
  // the first fill still waits for its install. Each fill must keep its own buffer. The fills are
  // released 16 or 21 cycles after the RECALL and the GRANT 8 to 10 cycles before them, which
  // puts the first fill's install seven cycles behind the other, the longest gap that a sweep of
  // both offsets found. A change of lookup or credit timing can move the race off these offsets,
  // so the sweep must be repeated after one.
  task automatic bank_fill_race(int bank);
    bit [22:0] dirty = region_at(16'h1DB, 6);
    bit [22:0] fresh = region_at(16'h1DC, 5);
    bit [22:0] other = region_at(16'h1DD, 5);
    int walk_offsets [2] = '{16, 21};
    foreach (walk_offsets[i])
      for (int install_offset = -10; install_offset <= -8; install_offset++) begin
        bit [28:0] older = bank_line(fresh, bank, 0);
        bit [28:0] newer = bank_line(fresh, bank, 1);
        bit [28:0] behind = bank_line(fresh, bank, 2);
        int reads, acquires;
        longint start;
        write_lines(dirty, bank, 8);
        void'(queue_read(0, bank_line(fresh, bank, 7)));
        wait_idle();
        reads = home.count_read;
        home.fill_hold = 1'b1;
        void'(queue_read(0, older));
        void'(queue_read(0, newer));
        void'(queue_read(0, behind));
        start = cycle;
        while (home.count_read < reads + 3 && cycle < start + 300)
          @(posedge clk);
        // past the home's longest delays, so that the held messages are due when released
        cycles(home.fill_delay_max + 10);
        home.fill_first(behind);
        home.fill_first(older);
        home.fill_first(newer);
        acquires = home.count_acquire;
        home.grant_hold = 1'b1;
        void'(queue_read(1, bank_line(other, bank, 3)));
        start = cycle;
        while (home.count_acquire == acquires && cycle < start + 300)
          @(posedge clk);
        cycles(home.grant_delay_max + 10);
        if (home.count_read != reads + 3 || home.count_acquire != acquires + 1)
          fail($sformatf("bank %0d fill race: %0d READs and %0d ACQUIREs before the release, expected 3 and 1", bank,
                         home.count_read - reads, home.count_acquire - acquires));
        void'(home.recall(dirty));
        for (int c = 0; c <= walk_offsets[i]; c++) begin
          if (c == walk_offsets[i] + install_offset)
            home.grant_hold = 1'b0;
          if (c == walk_offsets[i])
            home.fill_hold = 1'b0;
          @(posedge clk);
        end
        wait_idle();
        void'(home.recall(fresh));
        void'(home.recall(other));
        wait_idle();
      end
  endtask

  // Egress held, with READs of other banks' lines. The cache still holds the egress credits it
  // was given, so the first of these READs leave and the rest fill the egress chain.
  task automatic hold_egress(int bank, bit [22:0] fresh[$], int index);
    home.egress_hold = 1'b1;
    for (int i = 0; i < 42; i++) begin
      int other = i % 7 < bank ? i % 7 : i % 7 + 1;
      void'(queue_read(i % 2, bank_line(fresh[(i / 7) % 3], other, index + i / 21)));
    end
    cycles(200);
  endtask

  // The bank's writebacks wait in its egress queue for credits while read hits to the same bank
  // go through its data array. Each WRITEBACK must still carry its own line.
  task automatic bank_held_writebacks(int bank);
    bit [22:0] fresh [$];
    bit [22:0] dirty = region_at(16'h1CB, 13);
    bit [22:0] clean = region_at(16'h1CC, 14);
    for (int k = 0; k < 3; k++) begin
      fresh.push_back(region_at(16'h1CD + k, 27 + k));
      void'(queue_read(k % 2, bank_line(fresh[k], (bank + 1 + k) % 8, 0)));
    end
    write_lines(dirty, bank, 8);
    for (int i = 0; i < 8; i++)
      void'(queue_read(i % 2, bank_line(clean, bank, i)));
    wait_idle();
    hold_egress(bank, fresh, 3);
    if (!home.recall(dirty))
      fail($sformatf("the home could not recall region %h", dirty));
    cycles(100);
    for (int k = 0; k < 32; k++)
      void'(queue_read(k % 2, bank_line(clean, bank, k % 8)));
    cycles(300);
    home.egress_hold = 1'b0;
    wait_idle();
    if (home.writebacks_of(dirty) != 8)
      fail($sformatf("recall with egress held wrote back %0d of 8 dirty lines", home.writebacks_of(dirty)));
  endtask

  // EVT_HIT counts only requests served without a miss, and a request that waits behind another
  // of its line counts what its own lookup found (Interface, APB registers). A read that finds its
  // line's fill already outstanding is a line miss as well. Of two reads that find their region
  // not owned, each is a region miss, and only the first then misses its line.
  task automatic waiting_misses(bit [22:0] owned, bit [22:0] fresh, int bank);
    bit [31:0] events [3];
    bit [28:0] line = bank_line(owned, bank, 5);
    longint start;
    void'(queue_read(0, bank_line(owned, bank, 0)));
    wait_idle();

    // fills held long, so that the second read finds the first one's miss open
    home.fill_delay_min = 40;
    home.fill_delay_max = 40;
    clear_counters();
    start = cycle + 3;
    void'(queue_read(0, line, start));
    void'(queue_read(0, line, start));
    wait_idle();
    for (int i = 0; i < 3; i++)
      reg_read(REG_EVT_HIT + 12'(4 * i), events[i]);
    if (events[0] != 0 || events[1] != 2 || events[2] != 0)
      fail($sformatf("fab0 reads absent line %h of an owned region twice back to back: EVT_HIT %0d, EVT_MISS %0d, EVT_REGION_MISS %0d; expected 0, 2, 0",
                     line, events[0], events[1], events[2]));

    line = bank_line(fresh, bank, 5);
    clear_counters();
    start = cycle + 3;
    void'(queue_read(0, line, start));
    void'(queue_read(1, line, start));
    wait_idle();
    for (int i = 0; i < 3; i++)
      reg_read(REG_EVT_HIT + 12'(4 * i), events[i]);
    if (events[0] != 0 || events[1] != 1 || events[2] != 2)
      fail($sformatf("fab0 and fab1 read line %h of a region not owned in the same cycle: EVT_HIT %0d, EVT_MISS %0d, EVT_REGION_MISS %0d; expected 0, 1, 2",
                     line, events[0], events[1], events[2]));
    home.fill_delay_min = 6;
    home.fill_delay_max = 40;
  endtask

  // Each error case of Interface, section Error handling, in one bank: one-shot, double and stuck
  // injections into data, line tags, region entries and recall queue descriptors, BIT beyond each
  // codeword, partial writes over a double error, a poisoned writeback and its refetch, and
  // recalls over lost line tags, a region entry with a double error and a dropped descriptor.
  task automatic bank_errors(int bank);
    bit [22:0] data_region = region_at(16'h1C0, 10);
    bit [22:0] tag_region = region_at(16'h1C1, 11);
    bit [22:0] entry_region = region_at(16'h1C2, 12);
    bit [22:0] queue_region = region_at(16'h1C3, 14);
    bit [22:0] stuck_region = region_at(16'h1C4, 16);
    bit [22:0] roam_region = region_at(16'h1C5, 17);
    bit [22:0] both_region = region_at(16'h1C6, 21);
    bit [22:0] once_region = region_at(16'h1C7, 19);
    bit [22:0] poison_region = region_at(16'h1C8, 9);
    bit [22:0] pair_region = region_at(16'h1C9, 23);
    bit [22:0] bad_region = region_at(16'h1D0, 24);
    int tag_bits [3] = '{7, 60, 37};
    int counts [9];
    int reads, fills;
    bit [31:0] data;
    bit [31:0] events [7];
    bit [28:0] line;
    bit [28:0] lost [2];
    longint seq;

    // EVENTS
    // The first read acquires the region, so the others are plain line misses, and the second
    // pass hits every line.
    phase($sformatf("bank %0d events: line misses, fills and hits", bank));
    void'(queue_read(0, bank_line(data_region, bank, 0)));
    wait_idle();
    clear_counters();
    reads = home.count_read;
    fills = home.count_fill;
    for (int i = 1; i < 8; i++)
      void'(queue_read(i % 2, bank_line(data_region, bank, i)));
    wait_idle();
    for (int i = 0; i < 8; i++)
      void'(queue_read(i % 2, bank_line(data_region, bank, i)));
    wait_idle();
    for (int i = 0; i < 7; i++)
      reg_read(REG_EVT_HIT + 12'(4 * i), events[i]);
    if (events[0] != 8 || events[1] != 7 || events[2] != 0 || events[3] != 7 || home.count_read - reads != 7
        || home.count_fill - fills != 7)
      fail($sformatf("7 line misses and 8 hits: EVT_HIT %0d, EVT_MISS %0d, EVT_REGION_MISS %0d, EVT_FILL %0d, %0d READs, %0d FILLs",
                     events[0], events[1], events[2], events[3], home.count_read - reads, home.count_fill - fills));
    phase($sformatf("bank %0d events: reads that wait for a fill or a region count as misses", bank));
    waiting_misses(region_at(16'h1D1, 25), region_at(16'h1D2, 26), bank);

    // DATA
    phase($sformatf("bank %0d data: single errors in each beat, corrected, counted once and scrubbed", bank));
    clear_counters();
    for (int k = 0; k < 2; k++) begin
      line = bank_line(data_region, bank, 3 * k);
      scrubbed_data_error(line, bank, k, 5 + 35 * k, 32'h0000_00F0 << (8 * k));
    end
    expect_error_counts("single data errors", '{2, 0, 0, 0, 0, 0, 0, 0, 0});
    reg_expect(REG_LAST_DATA, {1'b1, 2'b00, line});

    // A fill writes beat 1 in the cycle after beat 0, and the tag writes of back-to-back writes
    // to clean lines follow each other as closely. Both come faster than KIND can return to 0,
    // and only the first word written may take the error.
    phase($sformatf("bank %0d: a one-shot injection inverts one word, in the beats of a fill and in back-to-back writes", bank));
    for (int i = 4; i < 8; i++)
      void'(queue_read(i % 2, bank_line(once_region, bank, i)));
    wait_idle();
    for (int unit = 0; unit < 2; unit++) begin
      clear_counters();
      inject(unit, 1, 6 + unit, bank);
      if (unit == 0)
        void'(queue_read(0, bank_line(once_region, bank, 0)));
      else
        for (int i = 0; i < 4; i++)
          void'(queue_write(i % 2, bank_line(once_region, bank, 4 + i), 1'(i / 2), rand256(), 32'h00FF_FF00, cycle + 3));
      wait_idle();
      reg_expect(REG_INJECT, 32'h0, 32'hC);
      for (int i = 0; i < 4; i++)
        void'(queue_read(1 - i % 2, bank_line(once_region, bank, 4 * unit + i)));
      wait_idle();
      cycles(20);
      read_error_counts(counts);
      if (counts[2 * unit] != 1 || counts[2 * unit + 1] != 0)
        fail($sformatf("one-shot %s: %0d corrected and %0d uncorrectable, expected 1 and 0",
                       unit == 0 ? "data injection over the two beats of a fill" : "tag injection over four back-to-back writes",
                       counts[2 * unit], counts[2 * unit + 1]));
    end

    // The recall below writes back only the lines that were written with data.
    phase($sformatf("bank %0d data: a write with no byte enable leaves its line clean", bank));
    seq = queue_write(0, bank_line(data_region, bank, 4), 1'b1, rand256(), 32'h0, 0, 1'b1);
    wait_done(seq);

    // A write of four of the bytes of the word with the double error leaves it uncorrectable,
    // and a write of all eight clears it.
    phase($sformatf("bank %0d data: a double error, then partial writes over it", bank));
    line = bank_line(data_region, bank, 1);
    double_data_error(line, bank);
    void'(queue_write(0, line, 1'b1, rand256(), 32'h0000_000F));
    clear_beat_error(line, 32'h0000_00FF);

    phase($sformatf("bank %0d data: a double error in a dirty line, written back poisoned and refetched", bank));
    inject_write(0, 2, 20, bank, 1, line, 1'b1, 32'hFF00_0000);
    beat_error_must[line] = 2'b10;
    home.allow_writeback_poison = 1'b1;
    home.allow_done_poison = 1'b1;
    begin
      int poisoned = home.count_writeback_poison;
      recall_region(data_region);
      if (home.count_writeback_poison - poisoned != 1 || home_line_poison(line) != 2'b10)
        fail($sformatf("double error in dirty line %h: %0d poisoned writeback beats, home poison %b; expected 1 and 10",
                       line, home.count_writeback_poison - poisoned, home_line_poison(line)));
      if (home.writebacks_of(data_region) != 3)
        fail($sformatf("recall of a region with 3 dirty lines and a write with no byte enable wrote back %0d lines",
                       home.writebacks_of(data_region)));
    end
    home.allow_writeback_poison = 1'b0;
    home.allow_done_poison = 1'b0;
    clear_beat_error(line, 32'hFFFF_FFFF);

    // The home sends these fills poisoned, so every word of the beat holds a double error.
    // Writes of all eight bytes of three words leave the fourth as the only error in the beat.
    phase($sformatf("bank %0d data: poisoned fills, each word of each beat left alone with its double error", bank));
    for (int k = 0; k < 8; k++) begin
      line = bank_line(poison_region, bank, k);
      home_poison[line] = k < 4 ? 2'b01 : 2'b10;
      beat_error_must[line] = home_poison[line];
      void'(queue_read(k % 2, line));
    end
    wait_idle();
    for (int k = 0; k < 8; k++) begin
      bit [31:0] word = 32'h0000_00FF << (8 * (k % 4));
      line = bank_line(poison_region, bank, k);
      void'(queue_write(k % 2, line, 1'(k / 4), rand256(), ~word));
      void'(queue_read(k % 2, line));
    end
    wait_idle();
    for (int k = 0; k < 8; k++) begin
      line = bank_line(poison_region, bank, k);
      void'(queue_write(k % 2, line, 1'(k / 4), rand256(), 32'h0000_00FF << (8 * (k % 4))));
    end
    wait_idle();
    for (int k = 0; k < 8; k++) begin
      line = bank_line(poison_region, bank, k);
      beat_error_must.delete(line);
      void'(queue_read(1 - k % 2, line));
    end
    wait_idle();

    // Each partial write reads its beat first, so the second finds the error where the first
    // corrected it.
    phase($sformatf("bank %0d data: a stuck bit under two partial writes of one word", bank));
    line = bank_line(data_region, bank, 2);
    void'(queue_read(0, line));
    wait_idle();
    clear_counters();
    inject(0, 3, 17, bank);
    for (int k = 0; k < 2; k++) begin
      seq = queue_write(k, line, 1'b0, rand256(), 32'h0000_FF00, 0, 1'b1);
      wait_done(seq);
    end
    wait_idle();
    inject(0, 0, 0, 0);
    expect_error_counts("stuck data bit", '{2, 0, 0, 0, 0, 0, 0, 0, 1});

    // LINE TAGS
    for (int i = 0; i < 8; i++)
      void'(queue_read(i % 2, bank_line(tag_region, bank, i)));
    wait_idle();

    // BIT 60 and 37 fall on tag bits 4 and 9.
    phase($sformatf("bank %0d line tags: single errors at BIT 7, 60 and 37", bank));
    clear_counters();
    foreach (tag_bits[k]) begin
      line = bank_line(tag_region, bank, k);
      written_tag_error(line, bank, k, tag_bits[k]);
    end
    cycles(20);
    expect_error_counts("single tag errors", '{0, 0, 3, 0, 0, 0, 0, 0, 0});
    reg_expect(REG_LAST_TAG, {1'b1, 2'b00, line});

    // KIND 2 at BIT 27, the top bit of a tag, takes bit 0 as its second bit.
    phase($sformatf("bank %0d line tags: double errors at BIT 11 and 27 in dirty lines, lost by the recall", bank));
    clear_counters();
    lost[0] = bank_line(tag_region, bank, 3);
    lost[1] = bank_line(tag_region, bank, 4);
    for (int k = 0; k < 2; k++) begin
      inject_write(1, 2, k == 0 ? 11 : 27, bank, k, lost[k], 1'b0, 32'hFFFF_FFFF);
      lookup_error_must[lost[k]] = 1'b1;
      void'(queue_read(1 - k, lost[k]));
      wait_idle();
      void'(queue_write(1 - k, lost[k], 1'(k), rand256(), 32'h00FF_FF00));
      wait_idle();
      lookup_error_must.delete(lost[k]);
      lookup_error_may[lost[k]] = 1'b1;
    end
    expect_error_counts("double tag errors", '{0, 0, 0, 4, 0, 0, 0, 0, 0});
    home.allow_done_poison = 1'b1;
    recall_region(tag_region);
    expect_poisoned_done("recall over two double tag errors", tag_region);
    if (home.writebacks_of(tag_region) != 3)
      fail($sformatf("recall over two double tag errors wrote back %0d lines, expected the 3 intact dirty ones",
                     home.writebacks_of(tag_region)));
    home.allow_done_poison = 1'b0;
    foreach (lost[k]) begin
      lookup_error_may.delete(lost[k]);
      ref_line_lost(lost[k]);
    end
    for (int i = 0; i < 8; i++)
      void'(queue_read(i % 2, bank_line(tag_region, bank, i)));
    wait_idle();

    phase($sformatf("bank %0d line tags, then region entries: a stuck bit, with a recall walking the bank", bank));
    for (int unit = 1; unit < 3; unit++) begin
      for (int i = 0; i < 4; i++)
        void'(queue_read(i % 2, bank_line(stuck_region, bank, i)));
      wait_idle();
      clear_counters();
      inject(unit, 3, 3 + 6 * unit, bank);
      for (int round = 0; round < 3; round++) begin
        write_lines(roam_region, bank, 4);
        for (int i = 0; i < 24; i++)
          void'(queue_read(i % 2, bank_line(i % 3 == 0 ? tag_region : stuck_region, bank, i % 4)));
        cycles(2 + 3 * round);
        recall_region(roam_region);
        if (home.writebacks_of(roam_region) != 4)
          fail($sformatf("recall under a stuck %s bit wrote back %0d of 4 dirty lines", unit == 1 ? "tag" : "region",
                         home.writebacks_of(roam_region)));
      end
      for (int k = 0; k < 2; k++) begin
        seq = queue_read(k, bank_line(stuck_region, bank, 1), 0, 1'b1);
        wait_done(seq);
      end
      wait_idle();
      release_stuck_bit(unit, counts);
    end

    phase($sformatf("bank %0d: a single error in a line tag and in its region entry, found by one lookup", bank));
    single_errors_in_one_lookup(both_region, bank);

    // The double error ends the lookup with no replay, so the next request's lookup follows at
    // once, in another region, while the region report still waits behind the tag report. Each
    // report must keep the address of the lookup that found it.
    phase($sformatf("bank %0d: a single tag error and a double region error found by one lookup, others right behind", bank));
    line = bank_line(pair_region, bank, 0);
    tag_and_region_errors(pair_region, bank, 12, 2, 22);
    for (int i = 0; i < 8; i++)
      lookup_error_may[bank_line(pair_region, bank, i)] = 1'b1;
    lookup_error_must[line] = 1'b1;
    begin
      longint start = cycle + 3;
      void'(queue_read(0, line, start));
      for (int k = 0; k < 3; k++)
        void'(queue_read(k % 2 == 0 ? 1 : 0, bank_line(tag_region, bank, k), start + 1));
    end
    wait_idle();
    lookup_error_must.delete(line);
    expect_error_counts("single tag and double region error in one lookup", '{0, 0, 1, 0, 0, 1, 0, 0, 0});
    reg_expect(REG_LAST_TAG, {1'b1, 2'b00, line});
    reg_read(REG_LAST_REGION, data);
    if (!data[31] || data[28:0] != line)
      fail($sformatf("LAST_REGION reads %h after the double error in the entry of line %h", data, line));
    recall_region(pair_region);
    if (home.last_done_poison || home.writebacks_of(pair_region) != 2)
      fail($sformatf("recall over a double region entry error: poison %b, %0d of 2 dirty lines written back",
                     home.last_done_poison, home.writebacks_of(pair_region)));
    for (int i = 0; i < 8; i++)
      lookup_error_may.delete(bank_line(pair_region, bank, i));

    // REGION ENTRIES
    // BIT 50 falls on bit 8. Each error is written by the fill that sets a presence bit.
    phase($sformatf("bank %0d region entries: single errors at BIT 13 and 50", bank));
    void'(queue_read(0, bank_line(entry_region, bank, 0)));
    wait_idle();
    clear_counters();
    for (int k = 0; k < 2; k++) begin
      inject(2, 1, k == 0 ? 13 : 50, bank);
      void'(queue_read(k, bank_line(entry_region, bank, 1 + 2 * k)));
      wait_idle();
      reg_expect(REG_INJECT, 32'h0, 32'hC);
      void'(queue_read(1 - k, bank_line(entry_region, bank, 2 + 2 * k)));
      wait_idle();
    end
    cycles(20);
    expect_error_counts("single region errors", '{0, 0, 0, 0, 2, 0, 0, 0, -1});
    reg_read(REG_LAST_REGION, data);
    if (!data[31] || data[28:6] != entry_region || data[2:0] != 3'(bank))
      fail($sformatf("LAST_REGION reads %h after an error in the entry of region %h in bank %0d", data, entry_region, bank));

    // KIND 2 at BIT 41 wraps to bit 0. The first write to a clean line sets its dirty bit and
    // so writes the entry.
    phase($sformatf("bank %0d region entries: a double error at BIT 41; the recall checks every line tag", bank));
    for (int i = 0; i < 3; i++)
      void'(queue_write(i % 2, bank_line(entry_region, bank, i), 1'(i), rand256(), 32'hFFFF_FFFF));
    wait_idle();
    clear_counters();
    for (int i = 0; i < 8; i++)
      lookup_error_may[bank_line(entry_region, bank, i)] = 1'b1;
    inject_write(2, 2, 41, bank, 0, bank_line(entry_region, bank, 3), 1'b1, 32'h0000_FF00);
    line = bank_line(entry_region, bank, 5);
    lookup_error_must[line] = 1'b1;
    void'(queue_read(1, line));
    wait_idle();
    lookup_error_must.delete(line);
    read_error_counts(counts);
    if (counts[5] == 0 || counts[4] != 0)
      fail($sformatf("double region error: %0d uncorrectable and %0d corrected counted", counts[5], counts[4]));
    recall_region(entry_region);
    if (home.last_done_poison)
      fail("recall over a double region entry error reported lost data with every line tag intact");
    if (home.writebacks_of(entry_region) != 4)
      fail($sformatf("recall over a double region entry error wrote back %0d of 4 dirty lines",
                     home.writebacks_of(entry_region)));
    for (int i = 0; i < 8; i++)
      lookup_error_may.delete(bank_line(entry_region, bank, i));
    for (int i = 0; i < 8; i++)
      void'(queue_read(i % 2, bank_line(entry_region, bank, i)));
    wait_idle();

    // RECALL QUEUE
    // BIT 40 falls on bit 5, and KIND 2 at BIT 34 wraps to bit 0.
    phase($sformatf("bank %0d recall queue: single errors at BIT 4 and 40", bank));
    clear_counters();
    for (int k = 0; k < 2; k++) begin
      write_lines(queue_region, bank, 8);
      inject(3, 1, k == 0 ? 4 : 40, bank);
      recall_region(queue_region);
      reg_expect(REG_INJECT, 32'h0, 32'hC);
      if (home.writebacks_of(queue_region) != 8)
        fail($sformatf("recall with a corrected descriptor wrote back %0d of 8 dirty lines", home.writebacks_of(queue_region)));
    end
    cycles(20);
    expect_error_counts("single queue errors", '{0, 0, 0, 0, 0, 0, 2, 0, 0});
    reg_read(REG_LAST_QUEUE, data);
    if (!data[31] || data[28:6] != queue_region || data[2:0] != 3'(bank))
      fail($sformatf("LAST_QUEUE reads %h after descriptor errors of region %h in bank %0d", data, queue_region, bank));

    phase($sformatf("bank %0d recall queue: a double error at BIT 34, dropped; the tag sweep writes back every line", bank));
    write_lines(queue_region, bank, 8);
    clear_counters();
    inject(3, 2, 34, bank);
    recall_region(queue_region);
    cycles(50);
    reg_expect(REG_INJECT, 32'h0, 32'hC);
    expect_error_counts("double queue error", '{0, 0, 0, 0, 0, 0, 0, 1, 0});
    if (home.writebacks_of(queue_region) != 8)
      fail($sformatf("recall over a dropped descriptor wrote back %0d of 8 dirty lines", home.writebacks_of(queue_region)));

    // Lookups of a line whose tag holds a double error report in the same cycles as the
    // descriptors, so descriptor reports wait behind tag reports and must keep their contents.
    phase($sformatf("bank %0d recall queue: a stuck bit, every descriptor corrected once, beside lookups with tag errors", bank));
    line = bank_line(bad_region, bank, 6);
    void'(queue_read(0, line));
    wait_idle();
    inject_write(1, 2, 16, bank, 1, line, 1'b0, 32'hFFFF_FFFF);
    lookup_error_must[line] = 1'b1;
    write_lines(queue_region, bank, 8);
    clear_counters();
    inject(3, 3, 30, bank);
    if (!home.recall(queue_region))
      fail($sformatf("the home could not recall region %h", queue_region));
    for (int k = 0; k < 40; k++)
      void'(queue_read(k % 2, line));
    wait_idle();
    inject(0, 0, 0, 0);
    read_error_counts(counts);
    if (counts[6] != 8 || counts[7] != 0 || counts[8] != 0 || counts[3] == 0)
      fail($sformatf("stuck queue bit beside lookups with a double tag error: %0d corrected, %0d uncorrectable, %0d hard in the queue, %0d uncorrectable in tags; expected 8, 0, 0 and some",
                     counts[6], counts[7], counts[8], counts[3]));
    reg_read(REG_LAST_QUEUE, data);
    if (!data[31] || data[28:6] != queue_region || data[2:0] != 3'(bank))
      fail($sformatf("LAST_QUEUE reads %h after descriptor errors of region %h in bank %0d", data, queue_region, bank));
    if (home.writebacks_of(queue_region) != 8)
      fail($sformatf("recall with a stuck queue bit wrote back %0d of 8 dirty lines", home.writebacks_of(queue_region)));
    recall_lost_line("recall over a double tag error", bad_region, line);
  endtask

  // A corrected descriptor error counts as hard when the one before it was corrected in the same
  // row of the 32-row recall queue. Here each pair is the descriptor of one line, 32 descriptors
  // apart, so it is the same place by row and by line. The second pair sits one row on from the
  // first, and one corrected descriptor goes ahead of both so that no pair starts as a repeat.
  task automatic queue_hard_errors(int banks[$]);
    bit [22:0] filler [4];
    int counts [9];
    int size = banks.size();
    for (int j = 0; j < 4; j++)
      filler[j] = region_at(16'h7B8 + j, 4 + j);
    void'(home.recall_all());
    wait_idle();

    solo_errors(0, banks, 11);
    clear_counters();
    for (int pair = 1; pair < 3; pair++) begin
      solo_errors(pair, banks, 2 + pair);
      foreach (filler[j])
        foreach (banks[i])
          for (int k = 0; k < (j == 3 ? 7 : 8); k++)
            void'(queue_write((i + k) % 2, bank_line(filler[j], banks[i], k), 1'(k), rand256(), 32'hFFFF_FFFF));
      wait_idle();
      foreach (filler[j])
        void'(home.recall(filler[j]));
      wait_idle();
      solo_errors(pair, banks, 12 + pair);
      read_error_counts(counts);
      if (counts[6] != 2 * pair * size || counts[7] != 0 || counts[8] != pair * size)
        fail($sformatf("descriptor errors 32 apart in %0d banks: %0d corrected, %0d uncorrectable, %0d hard; expected %0d, 0, %0d",
                       size, counts[6], counts[7], counts[8], 2 * pair * size, pair * size));
    end
  endtask

  // One dirty line in each bank, each recalled alone with a single error in its descriptor
  task automatic solo_errors(int group, int banks[$], int bit_index);
    foreach (banks[i])
      void'(queue_write(i % 2, bank_line(region_at(16'h7A0 + 8 * group + banks[i], 8 + 8 * group + banks[i]), banks[i], 0),
                        1'b0, rand256(), 32'hFFFF_FFFF));
    wait_idle();
    foreach (banks[i]) begin
      bit [22:0] region = region_at(16'h7A0 + 8 * group + banks[i], 8 + 8 * group + banks[i]);
      inject(3, 1, bit_index, banks[i]);
      recall_region(region);
      reg_expect(REG_INJECT, 32'h0, 32'hC);
      if (home.writebacks_of(region) != 1)
        fail($sformatf("recall of region %h with one dirty line wrote back %0d lines", region, home.writebacks_of(region)));
    end
  endtask

  // The double error lands in the first descriptor that the bank queues for the region, so with
  // one or two dirty lines the tag sweep finds nothing queued behind it. The swept lines must be
  // written back and the bank's COMPLETE must follow them (Specification, Data array and the
  // writeback engine; Recall steps), and the bank's next recall must run as usual. A local
  // eviction takes the same walk and ends in a RELEASE.
  task automatic dropped_descriptors(int bank);
    bit returned;
    void'(home.recall_all());
    wait_idle();

    for (int count = 1; count <= 2; count++) begin
      bit [22:0] region = region_at(16'h1E0 + count, 30);
      phase($sformatf("bank %0d recall queue: a double error in the descriptor of the first of %0d dirty lines", bank, count));
      write_lines(region, bank, count);
      clear_counters();
      inject(3, 2, 7 + count, bank);
      if (!home.recall(region))
        fail($sformatf("the home could not recall region %h", region));
      wait_returned(region, 2000, returned);
      if (!returned) begin
        fail($sformatf("bank %0d: no RECALL_DONE of region %h in 2000 cycles after its RECALL, with the first of its %0d dirty lines' descriptors dropped; %0d lines written back, expected all %0d and then RECALL_DONE",
                       bank, region, count, home.writebacks_of(region), count));
        reset_after_hang();
        continue;
      end
      wait_idle();
      reg_expect(REG_INJECT, 32'h0, 32'hC);
      expect_error_counts("dropped descriptor", '{0, 0, 0, 0, 0, 0, 0, 1, 0});
      if (home.writebacks_of(region) != count)
        fail($sformatf("bank %0d: recall over a dropped descriptor wrote back %0d of %0d dirty lines", bank,
                       home.writebacks_of(region), count));

      // the bank's next recall
      write_lines(region, bank, count);
      if (!home.recall(region))
        fail($sformatf("the home could not recall region %h", region));
      wait_returned(region, 2000, returned);
      if (!returned) begin
        fail($sformatf("bank %0d: no RECALL_DONE of region %h in 2000 cycles, in the recall after one over a dropped descriptor",
                       bank, region));
        reset_after_hang();
        continue;
      end
      wait_idle();
      if (home.writebacks_of(region) != count)
        fail($sformatf("bank %0d: the recall after a dropped descriptor wrote back %0d of %0d dirty lines", bank,
                       home.writebacks_of(region), count));
    end

    // Misses of other regions of the set, with no line in this bank, evict the dirty region, so
    // its descriptors are the first that the bank queues after the injection.
    phase($sformatf("bank %0d recall queue: a double error in the descriptor of a dirty region evicted by misses of its set", bank));
    begin
      bit [22:0] region = region_at(16'h1E4, 31);
      bit done = 1'b1;
      write_lines(region, bank, 2);
      clear_counters();
      inject(3, 2, 11, bank);
      for (int k = 0; k < 4 && home.owns(region); k++) begin
        bit [22:0] other = region_at(16'h1E5 + k, 31);
        longint seq = queue_read(k % 2, bank_line(other, (bank + 1) % 8, 0), 0, 1'b1);
        wait_done_within(seq, 2000, done);
        if (!done) begin
          fail($sformatf("bank %0d: a read of region %h, which evicts dirty region %h over a dropped descriptor, had no response in 2000 cycles; %0d of 2 lines written back, RELEASE %0s",
                         bank, other, region, home.writebacks_of(region), home.owns(region) ? "not seen" : "seen"));
          reset_after_hang();
          break;
        end
      end
      if (done) begin
        wait_idle();
        if (home.owns(region))
          fail($sformatf("bank %0d: misses of four other regions of its set left region %h held", bank, region));
        else if (home.writebacks_of(region) != 2)
          fail($sformatf("bank %0d: eviction over a dropped descriptor wrote back %0d of 2 dirty lines", bank,
                         home.writebacks_of(region)));
        reg_expect(REG_INJECT, 32'h0, 32'hC);
        expect_error_counts("dropped descriptor in a local eviction", '{0, 0, 0, 0, 0, 0, 0, 1, 0});
      end
    end
    void'(home.recall_all());
    wait_idle();
  endtask

  // PARTITION COPY
  // One cycle of the bench's side of the copy: inputs a quarter period after the edge, outputs
  // read at 0.4 of the period, as at the top's ports. Outputs are not read while listen is low.
  task automatic solo_step(bit listen = 1'b1);
    bit [511:0] line_data;
    @(posedge clk);
    #(period_ns * 0.25);

    // commands, one a cycle on their edges
    solo_cmd_valid = 1'b0;
    if (solo_commands.size() > 0 && solo_commands[0].due <= cycle + 1) begin
      solo_command_t command = solo_commands.pop_front();
      solo_cmd_valid = 1'b1;
      solo_cmd_type = command.kind;
      solo_cmd_region = command.region;
      solo_cmd_way = command.way;
    end

    // requests against the request credits
    solo_req_valid = 1'b0;
    if (solo_requests.size() > 0 && solo_requests[0].due <= cycle + 1 && solo_request_credits > 0) begin
      solo_request_t request = solo_requests.pop_front();
      solo_req_valid = 1'b1;
      solo_req_port = solo_next_id[0];
      solo_req_write = request.write;
      solo_req_addr = request.line;
      solo_req_half = solo_next_id[1];
      solo_req_id = solo_next_id;
      solo_req_data = rand256();
      solo_req_be = request.be;
      solo_open[solo_next_id] = request.line;
      solo_open_write[solo_next_id] = request.write;
      if (request.write)
        solo_written[request.line] = 1'b1;
      solo_next_id++;
      solo_request_credits--;
    end

    // fills, two adjacent beats against a buffer credit
    solo_fill_valid = 1'b0;
    if (solo_fill_second) begin
      line_data = init_line({solo_fill_addr, 3'd0});
      solo_fill_valid = 1'b1;
      solo_fill_beat = 1'b1;
      solo_fill_data = line_data[511:256];
      solo_fill_second = 1'b0;
    end
    else if (solo_fill_lines.size() > 0 && solo_fill_due[0] <= cycle + 1 && solo_fill_credits > 0) begin
      solo_fill_addr = solo_fill_lines.pop_front();
      void'(solo_fill_due.pop_front());
      line_data = init_line({solo_fill_addr, 3'd0});
      solo_fill_valid = 1'b1;
      solo_fill_beat = 1'b0;
      solo_fill_data = line_data[255:0];
      solo_fill_second = 1'b1;
      solo_fill_credits--;
    end

    // credits back, one a cycle on each stream
    solo_rsp_credit = solo_rsp_owed > 0;
    solo_egr_credit = solo_egr_owed > 0;
    solo_miss_credit = solo_miss_owed > 0;
    solo_rsp_owed -= int'(solo_rsp_credit);
    solo_egr_owed -= int'(solo_egr_credit);
    solo_miss_owed -= int'(solo_miss_credit);

    #(period_ns * 0.15);
    if (!listen)
      return;
    solo_request_credits += int'(solo_req_credit);
    solo_fill_credits += int'(solo_fill_credit);
    // A region miss is answered as the allocator would, so that its request still completes and
    // the cases after it run.
    if (solo_miss_valid) begin
      solo_missed.push_back(solo_miss_region);
      solo_miss_owed++;
      if (solo_way.exists(solo_miss_region))
        solo_command(2'd0, solo_miss_region, solo_way[solo_miss_region], cycle + 3);
      solo_command(2'd2, solo_miss_region, solo_way.exists(solo_miss_region) && solo_way[solo_miss_region], cycle + 4);
    end
    if (solo_egr_valid) begin
      if (solo_egr_type == 3'd1) begin
        solo_fill_lines.push_back(solo_egr_addr);
        solo_fill_due.push_back(cycle + 7);
      end
      else if (solo_egr_type == 3'd5 && solo_recalling.exists(solo_egr_addr[25:3]) && solo_egr_addr[2:0] == 0
               && !solo_egr_poison)
        solo_recalling.delete(solo_egr_addr[25:3]);
      else
        fail($sformatf("partition copy: egress message type %0d addr %h poison %b, expected only READs and the COMPLETEs of recalls",
                       solo_egr_type, solo_egr_addr, solo_egr_poison));
      if (solo_egr_type != 3'd2 || solo_egr_beat)
        solo_egr_owed++;
    end
    // Reads of lines that were never written return the fill's data.
    if (solo_rsp_valid) begin
      if (!solo_open.exists(solo_rsp_id))
        fail($sformatf("partition copy: response beat with ID %h, which has no request in flight", solo_rsp_id));
      else if (solo_open_write[solo_rsp_id]) begin
        if (solo_rsp_err || !solo_rsp_write || !solo_rsp_last || solo_rsp_data != 0)
          fail($sformatf("partition copy: write ID %h of line %h acknowledged with err %b write %b last %b data %0s",
                         solo_rsp_id, solo_open[solo_rsp_id], solo_rsp_err, solo_rsp_write, solo_rsp_last,
                         solo_rsp_data == 0 ? "zero" : "nonzero"));
        solo_open.delete(solo_rsp_id);
        solo_open_write.delete(solo_rsp_id);
        solo_rsp_owed++;
        solo_served++;
      end
      else begin
        bit second = solo_first_seen.exists(solo_rsp_id);
        bit [25:0] line = solo_open[solo_rsp_id];
        bit fresh = !solo_written.exists(line);
        line_data = init_line({line, 3'd0});
        if (solo_rsp_err || solo_rsp_write || solo_rsp_last != second
            || (fresh && solo_rsp_data != line_data[256*second +: 256]))
          fail($sformatf("partition copy: read ID %h of line %h beat %0d came with err %b write %b last %b and %0s data",
                         solo_rsp_id, line, second, solo_rsp_err, solo_rsp_write, solo_rsp_last,
                         solo_rsp_data == line_data[256*second +: 256] ? "the filled" : "other"));
        if (second) begin
          solo_open.delete(solo_rsp_id);
          solo_open_write.delete(solo_rsp_id);
          solo_first_seen.delete(solo_rsp_id);
          solo_rsp_owed++;
          solo_served++;
        end
        else
          solo_first_seen[solo_rsp_id] = 1'b1;
      end
    end
  endtask

  // Steps until every request has its response and every recall its COMPLETE; quiet is 0 after
  // limit cycles.
  task automatic solo_drain(int limit, output bit quiet);
    longint start = cycle;
    quiet = 1'b0;
    while (cycle - start <= limit) begin
      if (solo_commands.size() == 0 && solo_requests.size() == 0 && solo_open.size() == 0
          && solo_fill_lines.size() == 0 && !solo_fill_second && solo_recalling.size() == 0) begin
        quiet = 1'b1;
        break;
      end
      solo_step();
    end
  endtask

  function automatic void solo_command(bit [1:0] kind, bit [22:0] region, bit way, longint due);
    solo_command_t command;
    command.due = due;
    command.kind = kind;
    command.region = region;
    command.way = way;
    solo_commands.push_back(command);
  endfunction

  function automatic void solo_install(bit [22:0] region, bit way, longint due);
    solo_way[region] = way;
    solo_command(2'd0, region, way, due);
  endfunction

  function automatic void solo_request(bit write, bit [22:0] region, int index, longint due, bit [31:0] be = '0);
    solo_request_t request;
    request.due = due;
    request.line = {region, 3'(index)};
    request.write = write;
    request.be = be;
    solo_requests.push_back(request);
  endfunction

  function automatic void solo_read(bit [22:0] region, int index, longint due);
    solo_request(1'b0, region, index, due);
  endfunction

  // Reset of the copy, which also empties its region table and tags
  task automatic solo_restart();
    @(negedge clk);
    solo_rst_n = 1'b0;
    solo_clock_on = 1'b1;
    solo_commands.delete();
    solo_requests.delete();
    solo_fill_lines.delete();
    solo_fill_due.delete();
    solo_open.delete();
    solo_open_write.delete();
    solo_written.delete();
    solo_first_seen.delete();
    solo_missed.delete();
    solo_way.delete();
    solo_recalling.delete();
    solo_fill_second = 1'b0;
    solo_request_credits = 0;
    solo_fill_credits = 0;
    solo_rsp_owed = 0;
    solo_egr_owed = 0;
    solo_miss_owed = 0;
    repeat (4)
      solo_step(1'b0);
    solo_rst_n = 1'b1;
    for (int k = 0; k < 90 && !(solo_request_credits == 2 && solo_fill_credits == 2); k++)
      solo_step();
    if (solo_request_credits != 2 || solo_fill_credits != 2)
      fail($sformatf("partition copy: %0d request and %0d fill credits 90 cycles after reset, expected 2 and 2",
                     solo_request_credits, solo_fill_credits));
  endtask

  // Traffic that keeps lookup occupied. Lines 0 to 3 of the busy region are present and take
  // two partial writes each, whose read-modify-writes hold the lookups behind them, then a read.
  // Lines 4 to 7 are absent and read twice, so that each fill install and woken read follows the
  // new requests through lookup.
  function automatic void solo_busy_traffic(bit [22:0] busy, longint due);
    for (int i = 0; i < 4; i++) begin
      solo_request(1'b1, busy, i, due, 32'h0000_00FF << (8 * i));
      solo_request(1'b1, busy, i, due, 32'h00FF_0000 >> (8 * i));
      solo_read(busy, i, due);
    end
    for (int i = 4; i < 8; i++) begin
      solo_read(busy, i, due);
      solo_read(busy, i, due);
    end
  endfunction

  // Reads of every region installed, four cycles after the last INSTALL; none may reach the
  // allocator as a region miss.
  task automatic solo_check(string what, bit [22:0] regions [$], longint last_edge);
    bit quiet;
    while (cycle + 1 < last_edge + 4)
      solo_step();
    foreach (regions[r])
      for (int i = 0; i < 2; i++)
        solo_read(regions[r], 2 * r + i, cycle + 1);
    solo_drain(600, quiet);
    if (solo_missed.size() > 0)
      fail($sformatf("partition copy, %0s: region %h sent to the allocator as a region miss, expected every read served in an installed region",
                     what, solo_missed[0]));
    else if (!quiet)
      fail($sformatf("partition copy, %0s: %0d reads still without a response after 600 cycles", what,
                     solo_open.size() + solo_requests.size()));
  endtask

  // The allocator command port takes a command every cycle (Interface, Bank partition), so every
  // INSTALL must take effect however closely another follows it. Pairs of INSTALLs one to three
  // cycles apart and runs of eight in consecutive cycles, alone and at offsets into busy traffic:
  // four cycles after the last INSTALL, reads of each region installed must be served as line
  // misses and never reach the allocator as region misses. The traffic is reads and writes of a
  // busy region, alone or beside a recall walking another region, whose steps keep lookup busy
  // for cycles in a row. The copy is reset before each case.
  // Lookup stays busy on both cycles after an INSTALL, the longest an INSTALL can wait, only when
  // a walk step and a request issue in consecutive cycles just before it, which happens at a few
  // cycles of the walk alone. The pair three cycles apart and the run of eight therefore start at
  // every cycle of the walk rather than every fourth.
  task automatic partition_installs();
    int cases = 0;
    for (int gap = 1; gap <= 3; gap++)
      solo_case(0, gap, 0, cases++);
    for (int gap = 1; gap <= 3; gap++)
      for (int offset = 0; offset <= 12; offset += 4)
        solo_case(1, gap, offset, cases++);
    for (int offset = 0; offset <= 8; offset += 8)
      solo_case(1, 8, offset, cases++);

    // beside a recall walk
    for (int gap = 1; gap <= 2; gap++)
      for (int offset = 0; offset <= 12; offset += 4)
        solo_case(2, gap, offset, cases++);
    for (int offset = 0; offset <= 15; offset++)
      solo_case(2, 3, offset, cases++);
    for (int offset = 0; offset <= 15; offset++)
      solo_case(2, 8, offset, cases++);
    $display("[%0d] partition copy: %0d cases, %0d requests served", cycle, cases, solo_served);
    @(negedge clk);
    solo_clock_on = 1'b0;
  endtask

  // One case: a gap of 8 stands for eight INSTALLs in consecutive cycles. Traffic 0 is none, 1
  // the busy region's requests, 2 those and a recall of the walked region. The second region of
  // a pair shares the set of the first in odd cases and has a set of its own in even ones.
  task automatic solo_case(int traffic, int gap, int offset, int number);
    bit [22:0] busy = region_at(16'h5A0 + 16 * number, 0);
    bit [22:0] walked = region_at(16'h5A1 + 16 * number, 0);
    bit [22:0] installed [$];
    longint start, first_edge;
    string what;
    bit quiet;
    int count = gap == 8 ? 8 : 2;

    solo_restart();
    solo_install(busy, 1'b0, cycle + 2);
    solo_install(walked, 1'b1, cycle + 3);
    for (int i = 0; i < 8; i++) begin
      if (i < 4)
        solo_read(busy, i, cycle + 6);
      solo_read(walked, i, cycle + 6);
    end
    solo_drain(300, quiet);

    start = cycle + 2;
    first_edge = start + offset;
    if (traffic >= 1)
      solo_busy_traffic(busy, start);
    if (traffic == 2) begin
      solo_command(2'd1, walked, 1'b1, start);
      solo_recalling[walked] = 1'b1;
    end
    for (int i = 0; i < count; i++) begin
      bit way = gap == 8 ? 1'(i) : 1'(number % 2 && i == 1);
      installed.push_back(region_at(16'h5A2 + 16 * number + i, gap == 8 ? 1 + i / 2 : 1 + i * (1 - number % 2)));
      solo_install(installed[i], way, first_edge + (gap == 8 ? i : gap * i));
    end
    what = gap == 8 ? "eight INSTALLs in consecutive cycles"
                    : $sformatf("INSTALLs of regions %h and %h %0d cycles apart", installed[0], installed[1], gap);
    if (traffic > 0)
      what = $sformatf("%0s, %0d cycles into %0s", what, offset,
                       traffic == 1 ? "requests of a busy region" : "requests of a busy region and a recall walk");
    solo_check(what, installed, first_edge + (gap == 8 ? 7 : gap));
  endtask

  // Uncontended read hit latency of every bank from both ports
  task automatic test_latency();
    bit [22:0] region = region_at(16'h0C3, 11);
    int latency [2][8];
    int far = 0;
    int stated [8] = '{10, 11, 12, 12, 10, 11, 11, 12};
    for (int bank = 0; bank < 8; bank++)
      void'(queue_read(0, bank_line(region, bank, 2)));
    wait_idle();
    for (int port = 0; port < 2; port++)
      for (int bank = 0; bank < 8; bank++) begin
        longint seq;
        cycles(30);
        seq = queue_read(port, bank_line(region, bank, 2), cycle + 2, 1'b1);
        wait_done(seq);
        latency[port][bank] = int'(results[seq].last - results[seq].accept);
        if (results[seq].first + 1 != results[seq].last)
          fail($sformatf("bank %0d hit: beat 1 did not follow beat 0 with ready held high", bank));
      end
    for (int bank = 0; bank < 8; bank++) begin
      int worst = latency[0][bank] > latency[1][bank] ? latency[0][bank] : latency[1][bank];
      $display("bank %0d read hit: %0d cycles at fab0, %0d at fab1", bank, latency[0][bank], latency[1][bank]);
      if (worst > 13)
        fail($sformatf("bank %0d read hit takes %0d cycles, over the specification's 13", bank, worst));
      if (worst != stated[bank])
        fail($sformatf("bank %0d read hit takes %0d cycles where the interface states %0d", bank, worst,
                       stated[bank]));
    end
    far = latency[0][3] > latency[1][3] ? latency[0][3] : latency[1][3];
    $display("FIGURE far_hit_cycles %0d", far);
    if (far > 13)
      fail($sformatf("far bank read hit %0d cycles, over the specification's 13", far));

    phase("a write hit and a read right behind it on the far bank");
    begin
      longint write_seq = queue_write(1, bank_line(region, 3, 2), 1'b0, rand256(), 32'hFFFF_FFFF, cycle + 2, 1'b1);
      longint read_seq = queue_read(1, bank_line(region, 3, 2), 0, 1'b1);
      wait_done(read_seq);
      $display("bank 3 write hit acknowledged after %0d cycles", results[write_seq].last - results[write_seq].accept);
    end
    flush_and_compare();
  endtask

  // APB register file: identity, control, status, injection field storage, counters, errors
  task automatic test_registers();
    bit [31:0] data, first_counts [7], last_counts [7];
    bit error;
    bit [22:0] a = region_at(16'h0D1, 2);
    bit [22:0] b = region_at(16'h0D2, 3);
    bit [22:0] evict [3];
    bit [22:0] keep = region_at(16'h0D8, 20);
    bit [22:0] gone = region_at(16'h0D9, 21);
    int fills, reads, acquires, writebacks, recalls, releases;
    longint seq;
    bit [11:0] unmapped [11] = '{12'h00C, 12'h014, 12'h01C, 12'h044, 12'h04C, 12'h060, 12'h07C,
                                 12'h09C, 12'h0A0, 12'h400, 12'hFFC};
    evict[0] = region_at(16'h0E1, 9);
    evict[1] = region_at(16'h0E2, 9);
    evict[2] = region_at(16'h0E3, 9);

    phase("identity and read-only behaviour");
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(12'h003, ID_VALUE);
    reg_write(REG_ID, 32'hFFFF_FFFF);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, 32'h0);
    reg_expect(REG_STATUS, 32'h1, 32'h3);
    reg_write(REG_STATUS, 32'h0);
    reg_expect(REG_STATUS, 32'h1, 32'h3);

    phase("INJECT holds its fields; a write with partial strobes is ignored");
    reg_write(REG_INJECT, 32'h1FF3);
    reg_expect(REG_INJECT, 32'h1FF3, 32'h1FFF);
    apb.access(1'b1, REG_INJECT, 32'h0AA1, 4'b0111, data, error);
    reg_expect(REG_INJECT, 32'h1FF3, 32'h1FFF);
    apb.access(1'b1, REG_INJECT, 32'h0AA1, 4'b1110, data, error);
    reg_expect(REG_INJECT, 32'h1FF3, 32'h1FFF);
    reg_write(REG_INJECT, 32'h0);
    reg_expect(REG_INJECT, 32'h0, 32'h1FFF);

    phase("unmapped offsets");
    foreach (unmapped[i]) begin
      apb.read(unmapped[i], data, error);
      if (!error || data != 0)
        fail($sformatf("read of unmapped %h: pslverr %b data %h", unmapped[i], error, data));
      apb.write(unmapped[i], 32'hFFFF_FFFF, error);
      if (!error)
        fail($sformatf("write of unmapped %h: no pslverr", unmapped[i]));
    end
    reg_expect(REG_INJECT, 32'h0, 32'h1FFF);
    reg_expect(REG_CTRL, 32'h0);

    phase("counters start from zero after CLEAR_EVENTS and CLEAR_ERRORS");
    clear_counters();
    for (int i = 0; i < 7; i++)
      reg_expect(REG_EVT_HIT + 12'(4 * i), 32'h0);
    for (int i = 0; i < 9; i++)
      reg_expect(REG_ERR_CE_DATA + 12'(4 * i), 32'h0);

    phase("a region miss, then hits only");
    acquires = home.count_acquire;
    reads = home.count_read;
    seq = queue_read(0, bank_line(a, 0, 0), 0, 1'b1);
    wait_done(seq);
    wait_idle();
    reg_expect(REG_EVT_REGION_MISS, 32'd1);
    reg_expect(REG_EVT_MISS, 32'd1);
    reg_expect(REG_EVT_FILL, 32'd1);
    if (home.count_acquire - acquires != 1 || home.count_read - reads != 1)
      fail("one read to a new region did not send exactly one ACQUIRE and one READ");
    reg_read(REG_EVT_HIT, data);
    for (int i = 0; i < 5; i++)
      void'(queue_read(i % 2, bank_line(a, 0, 0)));
    void'(queue_write(1, bank_line(a, 0, 0), 1'b1, rand256(), 32'h0F0F_0F0F));
    wait_idle();
    reg_expect(REG_EVT_HIT, data + 6);

    phase("reads that wait for a fill or a region count as misses, not hits");
    waiting_misses(a, region_at(16'h0DA, 22), 1);

    phase("STATUS.BUSY while a region waits for its grant");
    home.grant_hold = 1'b1;
    seq = queue_read(1, bank_line(b, 5, 1), 0, 1'b1);
    cycles(60);
    reg_expect(REG_STATUS, 32'h3, 32'h3);
    home.grant_hold = 1'b0;
    wait_done(seq);
    wait_idle();
    cycles(20);
    reg_expect(REG_STATUS, 32'h1, 32'h3);

    phase("events against the messages seen on the link, one request at a time");
    for (int i = 0; i < 7; i++)
      reg_read(REG_EVT_HIT + 12'(4 * i), first_counts[i]);
    fills = home.count_fill;
    reads = home.count_read;
    acquires = home.count_acquire;
    writebacks = home.count_writeback;
    recalls = home.count_recall;
    releases = home.count_release;
    for (int r = 0; r < 3; r++)
      for (int i = 0; i < 3; i++) begin
        seq = queue_write(r % 2, bank_line(evict[r], i, 1), 1'b0, rand256(), 32'hFFFF_0000, 0, 1'b1);
        wait_done(seq);
        wait_idle();
      end
    seq = queue_read(0, bank_line(a, 6, 4), 0, 1'b1);
    wait_done(seq);
    wait_idle();
    void'(home.recall(a));
    wait_idle();
    for (int i = 0; i < 7; i++)
      reg_read(REG_EVT_HIT + 12'(4 * i), last_counts[i]);
    if (last_counts[1] - first_counts[1] != home.count_read - reads)
      fail($sformatf("EVT_MISS moved by %0d for %0d READs", last_counts[1] - first_counts[1], home.count_read - reads));
    if (last_counts[2] - first_counts[2] != home.count_acquire - acquires)
      fail($sformatf("EVT_REGION_MISS moved by %0d for %0d ACQUIREs", last_counts[2] - first_counts[2], home.count_acquire - acquires));
    if (last_counts[3] - first_counts[3] != home.count_fill - fills)
      fail($sformatf("EVT_FILL moved by %0d for %0d FILLs", last_counts[3] - first_counts[3], home.count_fill - fills));
    if (last_counts[4] - first_counts[4] != home.count_writeback - writebacks)
      fail($sformatf("EVT_WRITEBACK moved by %0d for %0d WRITEBACKs", last_counts[4] - first_counts[4], home.count_writeback - writebacks));
    if (last_counts[5] - first_counts[5] != home.count_recall - recalls)
      fail($sformatf("EVT_RECALL moved by %0d for %0d RECALLs", last_counts[5] - first_counts[5], home.count_recall - recalls));
    if (last_counts[6] - first_counts[6] != home.count_release - releases)
      fail($sformatf("EVT_EVICT moved by %0d for %0d RELEASEs", last_counts[6] - first_counts[6], home.count_release - releases));
    if (home.count_release - releases != 1)
      fail($sformatf("three regions in one region set gave %0d RELEASEs, expected 1", home.count_release - releases));

    // KIND must return to 0 only on a write of the selected unit in the selected bank.
    phase("a one-shot injection waits for a write to its own unit in its own bank");
    for (int i = 0; i < 4; i++) begin
      void'(queue_read(i % 2, bank_line(keep, 6, i)));
      void'(queue_read(i % 2, bank_line(gone, 6, i)));
      void'(queue_read(i % 2, bank_line(keep, 2, i)));
    end
    wait_idle();
    void'(queue_write(0, bank_line(keep, 6, 0), 1'b0, rand256(), 32'hFFFF_FFFF));
    wait_idle();
    clear_counters();

    inject(0, 1, 7, 6);
    for (int i = 1; i < 4; i++)
      void'(queue_read(i % 2, bank_line(keep, 6, i)));
    void'(queue_write(1, bank_line(keep, 2, 1), 1'b0, rand256(), 32'hFFFF_FFFF));
    wait_idle();
    if (!home.recall(gone))
      fail("the home could not recall the clean region of the injection test");
    wait_idle();
    reg_expect(REG_INJECT, 32'h4, 32'hF);
    void'(queue_write(0, bank_line(keep, 6, 2), 1'b0, rand256(), 32'h0000_00FF));
    wait_idle();
    reg_expect(REG_INJECT, 32'h0, 32'hC);
    void'(queue_read(1, bank_line(keep, 6, 2)));
    wait_idle();
    reg_expect(REG_ERR_CE_DATA, 32'd1);

    inject(1, 1, 9, 6);
    void'(queue_read(0, bank_line(keep, 6, 1)));
    void'(queue_read(1, bank_line(keep, 6, 3)));
    void'(queue_write(1, bank_line(keep, 2, 2), 1'b1, rand256(), 32'hFFFF_FFFF));
    void'(queue_read(0, bank_line(keep, 2, 5)));
    wait_idle();
    reg_expect(REG_INJECT, 32'h5, 32'hF);
    void'(queue_write(1, bank_line(keep, 6, 3), 1'b1, rand256(), 32'hFFFF_FFFF));
    wait_idle();
    reg_expect(REG_INJECT, 32'h0, 32'hC);
    void'(queue_read(0, bank_line(keep, 6, 3)));
    wait_idle();
    reg_expect(REG_ERR_CE_TAG, 32'd1);

    inject(2, 1, 11, 6);
    void'(queue_read(0, bank_line(keep, 6, 1)));
    void'(queue_write(1, bank_line(keep, 2, 3), 1'b0, rand256(), 32'hFFFF_FFFF));
    wait_idle();
    reg_expect(REG_INJECT, 32'h6, 32'hF);
    void'(queue_write(0, bank_line(keep, 6, 1), 1'b0, rand256(), 32'hFFFF_FFFF));
    wait_idle();
    reg_expect(REG_INJECT, 32'h0, 32'hC);
    void'(queue_read(1, bank_line(keep, 6, 1)));
    wait_idle();
    reg_expect(REG_ERR_CE_REGION, 32'd1);

    inject(3, 1, 4, 6);
    void'(queue_read(1, bank_line(keep, 6, 4)));
    void'(queue_write(0, bank_line(keep, 6, 0), 1'b1, rand256(), 32'hFFFF_FFFF));
    wait_idle();
    reg_expect(REG_INJECT, 32'h7, 32'hF);
    if (!home.recall(keep))
      fail("the home could not recall the dirty region of the injection test");
    wait_idle();
    reg_expect(REG_INJECT, 32'h0, 32'hC);
    cycles(20);
    reg_expect(REG_ERR_CE_QUEUE, 32'd1);
    for (int i = 0; i < 4; i++)
      reg_expect(REG_ERR_UE_DATA + 12'(8 * i), 32'd0);

    phase("registers stay reachable under full traffic");
    branches = 2;
    fork
      begin
        random_traffic(600, '{a, b, evict[0], evict[1], evict[2]}, 30);
        branches--;
      end
      begin
        for (int i = 0; i < 6; i++)
          reg_expect(REG_ID, ID_VALUE);
        branches--;
      end
    join_none
    wait (branches == 0);
    wait_idle();

    clear_counters();
    for (int i = 0; i < 7; i++)
      reg_expect(REG_EVT_HIT + 12'(4 * i), 32'h0);
    flush_and_compare();
  endtask

  // Partial writes: byte enables, read-modify-write on both halves, back-to-back writes to one
  // word, both ports on one line
  task automatic test_partial();
    bit [22:0] p0 = region_at(16'h301, 1);
    bit [22:0] p1 = region_at(16'h302, 2);
    bit [22:0] p2 = region_at(16'h303, 4);
    bit [28:0] line;
    longint seq;
    bit [31:0] word_masks [5] = '{32'h0000_000F, 32'h0000_00F0, 32'h0000_003C, 32'h0000_00FF, 32'h0000_0081};

    phase("no byte enable: acknowledged, no change, but the line is fetched");
    line = bank_line(p0, 3, 0);
    seq = queue_write(0, line, 1'b0, rand256(), 32'h0, 0, 1'b1);
    wait_done(seq);
    wait_idle();
    if (!home.reads_of_line.exists(line))
      fail("a write with no byte enable did not fetch its line");
    void'(queue_read(1, line));
    wait_idle();

    phase("byte enable patterns on both halves, each followed by a read from the same port");
    for (int i = 0; i < 48; i++) begin
      int port = i % 2;
      line = bank_line(p0, i % 8, (i / 8) % 8);
      void'(queue_write(port, line, 1'(i / 3), rand256(), random_be()));
      if (i % 3 == 0)
        void'(queue_write(port, line, 1'(~(i / 3)), rand256(), random_be()));
      void'(queue_read(port, line));
    end
    wait_idle();

    phase("back-to-back writes to one 64-bit word from one port, with reads between and after");
    for (int i = 0; i < 8; i++) begin
      int port = i % 2;
      longint start = cycle + 3;
      line = bank_line(p1, i, 3);
      for (int k = 0; k < 5; k++) begin
        void'(queue_write(port, line, 1'(i / 4), rand256(), word_masks[k] << (8 * (i % 4)), start));
        if (k == 2)
          void'(queue_read(port, line, start));
      end
      void'(queue_read(port, line, start));
      void'(queue_write(port, line, 1'(i / 4), rand256(), 32'hFFFF_FFFF, start));
      void'(queue_read(port, line, start));
    end
    wait_idle();

    phase("both ports write overlapping bytes of one line in the same cycle");
    for (int i = 0; i < 16; i++) begin
      longint start;
      longint reads [2];
      bit [255:0] data [2];
      bit half = 1'(i / 8);
      line = bank_line(p1, i % 8, 5);
      if (i < 8) begin
        void'(queue_read(0, line));
        wait_idle();
      end
      start = cycle + 3;
      data[0] = rand256();
      data[1] = rand256();
      void'(queue_write(0, line, half, data[0], 32'h0000_FFFF, start));
      void'(queue_write(1, line, half, data[1], 32'h00FF_FF00, start));
      reads[0] = queue_read(0, line, start, 1'b1);
      reads[1] = queue_read(1, line, start, 1'b1);
      wait_idle();
      // the overlap, bytes 8 to 15, must come whole from one writer in any serial order
      for (int p = 0; p < 2; p++) begin
        bit [63:0] seen = results[reads[p]].data[256 * half + 64 +: 64];
        if (seen != data[0][64 +: 64] && seen != data[1][64 +: 64])
          fail($sformatf("line %h: bytes 8 to 15 of half %0d mix the two ports' writes (%h)", line, half, seen));
      end
    end

    phase("a partial write followed at once by a read or a partial write of its line from both ports");
    for (int i = 0; i < 32; i++) begin
      int writer = i % 2;
      bit half = 1'(i / 2);
      longint start;
      line = bank_line(p2, i % 8, i / 8);
      void'(queue_read(writer, line));
      wait_idle();
      start = cycle + 3;
      void'(queue_write(writer, line, half, rand256(), 32'h0000_0F0F << (4 * (i % 4)), start));
      if ((i / 4) % 2)
        void'(queue_write(writer, line, half, rand256(), 32'h00F0_00F0 << (4 * (i % 3)), start));
      else
        void'(queue_read(writer, line, start));
      if ((i / 8) % 2)
        void'(queue_write(1 - writer, line, half, rand256(), 32'h0F00_0F00 >> (4 * (i % 3)), start + (i / 16)));
      else
        void'(queue_read(1 - writer, line, start + (i / 16)));
      void'(queue_read(writer, line, start));
      wait_idle();
    end

    phase("both ports on a few lines at once");
    random_traffic(500, '{p1}, 55, 6'h03, 4);
    wait_idle();
    random_traffic(500, '{p0, p1}, 50, 6'h3F, 8);
    flush_and_compare();
  endtask

  // Misses, fills and dirty victims, a full fill tracker with requests queued behind it, a dirty
  // victim while egress credits are held, and a miss that finds no way to replace
  task automatic test_misses();
    bit [22:0] conflict [$];
    bit [22:0] fresh [$];
    bit [22:0] paired [2];
    bit [28:0] line;
    longint seq;
    int reads_before;

    // With Verilator, an unpacked array set from function calls in its declaration keeps only
    // element 0, so these arrays are filled by statements.
    paired[0] = region_at(16'h420, 24);
    paired[1] = region_at(16'h421, 16);
    phase("six regions on the same line sets overflow the four ways");
    conflict = '{region_at(16'h401, 5), region_at(16'h402, 5), region_at(16'h403, 13),
                 region_at(16'h404, 13), region_at(16'h405, 21), region_at(16'h406, 29)};
    for (int i = 0; i < 3; i++)
      fresh.push_back(region_at(16'h410 + i, 1 + i));

    random_traffic(1500, conflict, 50);
    wait_idle();

    phase("more misses to one bank than any fill tracker holds, with fills held back");
    foreach (fresh[r])
      void'(queue_read(r % 2, bank_line(fresh[r], 0, 0)));
    wait_idle();
    reads_before = home.count_read;
    home.fill_hold = 1'b1;
    for (int i = 0; i < 24; i++)
      void'(queue_read(i % 2, bank_line(fresh[i / 8], 2, i % 8)));
    for (int i = 0; i < 8; i++)
      void'(queue_write(i % 2, bank_line(fresh[i % 3], 2, i), 1'(i), rand256(), random_be()));
    for (int i = 0; i < 8; i++)
      void'(queue_read(i % 2, bank_line(fresh[0], i, 0)));
    cycles(400);
    $display("[%0d] %0d READs from bank 2 while its fills were held", cycle, home.count_read - reads_before);
    home.fill_hold = 1'b0;
    wait_idle();

    // The fill answers after a fixed delay, so the sweep moves the second request across the
    // cycle in which the fill installs.
    phase("a read of another line in the set, and a write behind it, as a fill installs");
    home.fill_delay_min = 16;
    home.fill_delay_max = 16;
    void'(queue_read(0, bank_line(paired[0], 0, 7)));
    void'(queue_read(1, bank_line(paired[1], 0, 7)));
    wait_idle();
    for (int k = 0; k < 32; k++) begin
      bit [28:0] first = bank_line(paired[0], k % 8, k / 8);
      bit [28:0] second = bank_line(paired[1], k % 8, k / 8);
      longint start = cycle + 3;
      void'(queue_read(0, first, start));
      void'(queue_read(1, second, start + 14 + k));
      void'(queue_write(1, first, 1'(k), rand256(), 32'hFFFF_FFFF, start + 14 + k));
      void'(queue_read(0, second, start + 15 + k));
      wait_idle();
      void'(queue_read(0, first));
      void'(queue_read(1, second));
      wait_idle();
      if (home.reads_of_line[first] != 1 || home.reads_of_line[second] != 1)
        fail($sformatf("lines %h and %h of one set were fetched %0d and %0d times with no eviction", first, second,
                       home.reads_of_line[first], home.reads_of_line[second]));
    end

    phase("requests to one line behind a miss, woken by the fill, and a later request overtaking them");
    for (int k = 0; k < 24; k++) begin
      int port = k % 2;
      longint start = cycle + 3;
      line = bank_line(paired[0], k % 8, 4 + k / 8);
      void'(queue_write(port, line, 1'(k / 2), rand256(), 32'h00FF_FF00, start));
      void'(queue_read(port, line, start + k));
      void'(queue_write(1 - port, line, 1'(k / 3), rand256(), 32'hF000_000F, start + k));
      void'(queue_write(port, line, 1'(k / 2), rand256(), 32'h0000_00F0, start + k + 1));
      void'(queue_read(port, line, start + k + 1));
      wait_idle();
    end
    home.fill_delay_min = 6;
    home.fill_delay_max = 40;

    phase("dirty victims with egress credits held, then restored");
    for (int r = 0; r < 4; r++) begin
      void'(queue_write(r % 2, bank_line(conflict[r], 5, 6), 1'b0, rand256(), 32'hFFFF_FFFF));
      void'(queue_write(r % 2, bank_line(conflict[r], 5, 6), 1'b1, rand256(), 32'hFFFF_FFFF));
    end
    wait_idle();
    home.egress_hold = 1'b1;
    for (int i = 0; i < 20; i++)
      void'(queue_read(i % 2, bank_line(fresh[1 + i % 2], 6, i / 2 % 8)));
    cycles(100);
    void'(queue_write(0, bank_line(conflict[4], 5, 6), 1'b0, rand256(), random_be()));
    void'(queue_write(1, bank_line(conflict[5], 5, 6), 1'b1, rand256(), random_be()));
    void'(queue_read(0, bank_line(conflict[0], 5, 6)));
    for (int i = 0; i < 8; i++)
      void'(queue_read(i % 2, bank_line(fresh[0], i, 0)));
    cycles(500);
    if (home.out_credits != 0)
      $display("note: the cache kept %0d egress credits through the hold", home.out_credits);
    home.egress_hold = 1'b0;
    wait_idle();

    phase("a miss whose set has every way writeback pending or held for a fill");
    crowded_set(5, 16'h440, fresh, 3, 1'b0);

    phase("the same with a trickle of credits and slow fills");
    home.credit_target = 1;
    home.fill_delay_min = 30;
    home.fill_delay_max = 120;
    random_traffic(500, conflict, 60);
    wait_idle();
    home.credit_target = 16;
    home.fill_delay_min = 6;
    home.fill_delay_max = 40;
    flush_and_compare();
  endtask

  // Seven regions share the line sets of one bank. With egress held, the recall leaves the last
  // dirty line of crowd[0] writeback pending, three misses hold the other ways for their fills,
  // and a fourth miss in that set finds no way to replace and must wait. With dirty_ways set,
  // the three misses take dirty victims instead, and the line they evict is read while its
  // writeback is still pending.
  task automatic crowded_set(int bank, int tag_base, bit [22:0] fresh[$], int spare_index, bit dirty_ways);
    bit [22:0] crowd [7];
    bit [28:0] target;
    longint seq;
    for (int r = 0; r < 7; r++)
      crowd[r] = region_at(tag_base + r, 7 + 8 * (r / 2));
    for (int i = 0; i < 8; i++)
      void'(queue_write(i % 2, bank_line(crowd[0], bank, i), 1'(i), rand256(), 32'hFFFF_FFFF));
    for (int r = 1; r < 4; r++)
      if (dirty_ways)
        void'(queue_write(r % 2, bank_line(crowd[r], bank, 7), 1'(r), rand256(), 32'hFFFF_FFFF));
      else
        void'(queue_read(r % 2, bank_line(crowd[r], bank, 7)));
    for (int r = 4; r < 7; r++)
      void'(queue_read(r % 2, bank_line(crowd[r], (bank + 3) % 8, 0)));
    wait_idle();

    hold_egress(bank, fresh, spare_index);
    if (!home.recall(crowd[0]))
      fail("the home could not recall the dirty region of the crowded set");
    cycles(150);
    for (int r = 4; r < 7; r++)
      void'(queue_read(r % 2, bank_line(crowd[r], bank, 7)));
    cycles(30);
    target = bank_line(crowd[1], bank, 7);
    seq = queue_read(0, target, 0, 1'b1);
    void'(queue_write(1, target, 1'b1, rand256(), 32'h0FF0_0FF0));
    cycles(200);
    home.egress_hold = 1'b0;
    wait_done(seq);
    wait_idle();
    if (home.reads_of_line[target] != 2)
      fail($sformatf("line %h was fetched %0d times, expected twice", target, home.reads_of_line[target]));
  endtask

  // Region allocation, local eviction, crossed RELEASE and RECALL, two banks missing one region
  // around its install, and four region misses filling the allocator while the home recalls a fifth
  task automatic test_regions();
    bit [22:0] pool [$];
    bit [22:0] held;
    int acquires;
    longint seq, start;

    phase("allocation over many sets, with evictions where three regions share a set");
    for (int i = 0; i < 40; i++)
      pool.push_back(region_at(16'h480 + i, (i * 7) % 32));
    random_traffic(900, pool, 40, 6'h3F, 8);
    wait_idle();

    phase("two banks miss one new region in the same cycle, a third and fourth near the install");
    for (int k = 0; k < 16; k++) begin
      bit [22:0] region = region_at(16'h500 + k, 16 + k % 8);
      longint issue_at = cycle + 3;
      longint granted;
      int banks [2] = (k % 2) ? '{2, 3} : '{0, 4};
      acquires = home.count_acquire;
      void'(queue_read(0, bank_line(region, banks[0], 0), issue_at));
      void'(queue_read(1, bank_line(region, banks[1], 0), issue_at));
      while (home.grant_edge_of(region) == 0 && cycle < issue_at + 2000)
        @(posedge clk);
      granted = home.grant_edge_of(region);
      while (cycle < granted + k)
        @(posedge clk);
      void'(queue_read(0, bank_line(region, 5, 1)));
      void'(queue_write(1, bank_line(region, 1, 1), 1'b0, rand256(), random_be()));
      void'(queue_read(0, bank_line(region, 7, 2), cycle + 2));
      void'(queue_read(1, bank_line(region, 6, 2), cycle + 2));
      wait_idle();
      if (home.count_acquire - acquires != 1)
        fail($sformatf("region %h: %0d ACQUIREs for one region miss race", region, home.count_acquire - acquires));
      void'(home.recall(region));
      wait_idle();
    end

    phase("four region misses fill the allocator's table while the home recalls a fifth region");
    void'(home.recall_all());
    wait_idle();
    held = region_at(16'h601, 24);
    seq = queue_read(0, bank_line(held, 3, 3), 0, 1'b1);
    wait_done(seq);
    wait_idle();
    acquires = home.count_acquire;
    home.grant_hold = 1'b1;
    for (int i = 0; i < 6; i++)
      void'(queue_read(i % 2, bank_line(region_at(16'h610 + i, 25 + i), i, 0)));
    start = cycle;
    while (home.count_acquire - acquires < 4 && cycle < start + 3000)
      @(posedge clk);
    if (home.count_acquire - acquires < 4)
      fail("four region misses did not reach the home as four ACQUIREs");
    cycles(20);
    void'(queue_read(1, bank_line(held, 4, 3)));
    void'(queue_write(0, bank_line(held, 3, 3), 1'b1, rand256(), random_be()));
    cycles(10);
    if (!home.recall(held))
      fail("the home could not recall the fifth region");
    cycles(150);
    home.grant_hold = 1'b0;
    wait_idle();

    phase("local eviction of dirty regions, with the home recalling each region as its writebacks start");
    home.recall_on_writeback = 1'b1;
    for (int round = 0; round < 3; round++)
      for (int r = 0; r < 3; r++) begin
        bit [22:0] region = region_at(16'h620 + r, 12);
        for (int i = 0; i < 4; i++)
          void'(queue_write(i % 2, bank_line(region, i, round), 1'(i), rand256(), random_be()));
        wait_idle();
      end
    home.recall_on_writeback = 1'b0;

    phase("a RECALL right behind the GRANT, before the region is installed");
    home.recall_after_grant = 1'b1;
    acquires = home.count_grant;
    seq = queue_write(0, bank_line(region_at(16'h630, 14), 2, 2), 1'b0, rand256(), random_be(), 0, 1'b1);
    while (home.count_grant == acquires)
      @(posedge clk);
    home.recall_after_grant = 1'b0;
    wait_done(seq);
    wait_idle();

    late_grant_recalls();

    // The grant answers after a fixed delay, so the sweep moves the read across the REPLY that
    // wakes the parked write.
    phase("a write parked on a region miss and requests to its line arriving across the REPLY");
    home.grant_delay_min = 20;
    home.grant_delay_max = 20;
    for (int k = 0; k < 16; k++) begin
      bit [22:0] region = region_at(16'h640 + k, 26 + k % 4);
      bit [28:0] line = bank_line(region, k % 8, 2);
      int port = (k / 2) % 2;
      longint start;
      if (k % 2) begin
        seq = queue_read(port, bank_line(region, (k + 3) % 8, 5), 0, 1'b1);
        wait_done(seq);
        wait_idle();
        if (!home.recall(region))
          fail($sformatf("the home could not recall region %h", region));
        wait_idle();
      end
      start = cycle + 3;
      void'(queue_write(port, line, 1'(k), rand256(), 32'h0FF0_0FF0, start));
      void'(queue_read(port, line, start + 2 * k));
      void'(queue_write(1 - port, line, 1'(k), rand256(), 32'h000F_F000, start + 2 * k));
      void'(queue_read(port, line, start + 2 * k + 1));
      wait_idle();
      void'(home.recall(region));
      wait_idle();
    end
    home.grant_delay_min = 4;
    home.grant_delay_max = 30;

    phase("random traffic with recalls at random");
    home.recall_permille = 6;
    random_traffic(900, pool, 40, 6'h3F, 8);
    wait_idle();
    home.recall_permille = 0;
    flush_and_compare();
  endtask

  // A GRANT makes its region held (Specification, Region allocator), so a home RECALL that comes
  // at any time after the GRANT must set the region's recall pending: the region is installed,
  // then recalled, and its RECALL_DONE comes after the recall. A write parked on the region's
  // miss tells the two apart. Served before the RECALL_DONE, its line must be written back ahead
  // of it; still waiting at the RECALL_DONE, it must be served in a new grant. The home model
  // fails any READ or WRITEBACK of a region it has taken back, and once the home has every
  // region back a read of the line must acquire it anew.
  // The allocator takes the end of a recall ahead of the INSTALL that follows a GRANT, so a
  // RECALL right behind the GRANT can overtake the INSTALL only when a recall ends at that
  // moment, a window of a few cycles. Each background therefore releases the GRANT at every
  // cycle from the first WRITEBACK of the recall that it runs until three cycles after that
  // recall's RELEASE or RECALL_DONE, with one RECALL 0 to 5 cycles after the GRANT and one 6 to
  // 21 cycles after it. The sweep follows the recall's end wherever it falls.
  task automatic late_grant_recalls();
    int number = 0;
    home.grant_delay_min = 4;
    home.grant_delay_max = 4;
    void'(home.recall_all());
    wait_idle();
    for (int background = 0; background < 3; background++) begin
      longint lead = 0;             // GRANT edge less the edge that ended the recall
      longint first_lead = 0;
      int offset = 0;
      phase(background == 0 ? "GRANT as a local eviction of two dirty lines in one bank ends, the home recalling the region during the walk"
            : background == 1 ? "GRANT as a local eviction of dirty lines in four banks ends, the home recalling the region during the walk"
            : "GRANT as a home recall ends, among FILLs and the RECALL of another region");
      for (offset = 0; offset < 32 && lead < 3; offset++)
        for (int i = 0; i < 2; i++) begin
          int delay = i == 0 ? (offset + background) % 6 : 6 + (3 * offset + 5 * background) % 16;
          grant_recall_case(background, offset, delay, number++, lead);
          if (offset == 0 && i == 0)
            first_lead = lead;
        end
      if (first_lead > -5)
        fail($sformatf("background %0d: the first GRANT came only %0d cycles before the end of the recall, too late to cover the cycles just before it",
                       background, -first_lead));
      if (lead < 3)
        fail($sformatf("background %0d: the GRANT still came before the end of the recall after %0d offsets", background,
                       offset));
      $display("[%0d] %0d offsets, GRANT from %0d cycles before to %0d after the end of the recall", cycle, offset,
               -first_lead, lead);
    end
    home.grant_delay_min = 4;
    home.grant_delay_max = 30;
  endtask

  // One case. Two regions of set 18 hold two dirty lines each in bank 1, or in background 1 one
  // in each of banks 0, 2, 4 and 6, and the region of the case waits in set 19 for its GRANT.
  // Backgrounds 0 and 1 evict one of the two by a miss of a third region, and the home recalls
  // both while the eviction walks, so the allocator answers the evicted region's RECALL and
  // sends the third region's ACQUIRE as the eviction ends. In background 2 the home recalls the
  // first, reads of six absent lines of the second bring their FILLs onto the link around the
  // GRANT, and the second's RECALL goes just ahead of the GRANT.
  task automatic grant_recall_case(int background, int offset, int delay, int number, output longint lead);
    bit [22:0] first = region_at(16'h660 + 4 * number, 18);
    bit [22:0] second = region_at(16'h661 + 4 * number, 18);
    bit [22:0] third = region_at(16'h662 + 4 * number, 18);
    bit [22:0] late = region_at(16'h663 + 4 * number, 19);
    bit [28:0] line = bank_line(late, 2, 1);
    int acquires, writebacks, written;
    int fill_delay_min = home.fill_delay_min;
    int fill_delay_max = home.fill_delay_max;
    longint start, parked, seq, granted, ended;
    bit returned;

    for (int i = 0; i < (background == 1 ? 4 : 2); i++) begin
      int bank = background == 1 ? 2 * i : 1;
      int set_low = background == 1 ? 0 : i;
      void'(queue_write(i % 2, bank_line(first, bank, set_low), 1'b0, rand256(), 32'hFFFF_FFFF));
      void'(queue_write(1 - i % 2, bank_line(second, bank, 2 + set_low), 1'b1, rand256(), 32'hFFFF_FFFF));
    end
    wait_idle();

    // ACQUIRE waiting at the home
    acquires = home.count_acquire;
    home.grant_hold = 1'b1;
    parked = queue_write(0, line, 1'(number), rand256(), 32'hFFFF_FFFF, 0, 1'b1);
    start = cycle;
    while (home.count_acquire == acquires && cycle < start + 500)
      @(posedge clk);
    if (home.count_acquire == acquires)
      fail($sformatf("a write to region %h sent no ACQUIRE in 500 cycles", late));

    // recall of the background
    writebacks = home.count_writeback;
    if (background < 2) begin
      seq = queue_read(1, bank_line(third, 3, 0), 0, 1'b1);
      while (results[seq].accept == 0 && cycle < start + 1000)
        @(posedge clk);
      cycles(10);
      void'(home.recall(first));
      void'(home.recall(second));
    end
    else
      void'(home.recall(first));
    while (home.count_writeback == writebacks && cycle < start + 1500)
      @(posedge clk);
    if (home.count_writeback == writebacks)
      fail($sformatf("case %0d: no WRITEBACK of region %h or %h 1500 cycles after the start", number, first, second));
    if (background == 2) begin
      home.fill_delay_min = 2;
      home.fill_delay_max = 14;
      for (int bank = 2; bank < 8; bank++)
        void'(queue_read(bank % 2, bank_line(second, bank, 5)));
    end

    // GRANT at the offset, RECALL after it
    cycles(offset);
    if (background == 2)
      void'(home.recall(second));
    home.grant_hold = 1'b0;
    while (home.grant_edge_of(late) == 0 && cycle < start + 2000)
      @(posedge clk);
    granted = home.grant_edge_of(late);
    cycles(delay);
    if (!home.recall(late))
      fail($sformatf("the home could not recall region %h after its GRANT", late));

    // the parked write is served in this grant and written back, or served in a new one
    wait_returned(late, 2000, returned);
    written = home.writebacks_of(late);
    if (!returned)
      fail($sformatf("region %h, recalled %0d cycles after its GRANT: no RECALL_DONE in 2000 cycles", late, delay));
    else if (results[parked].last != 0 && written != 1)
      fail($sformatf("region %h, recalled %0d cycles after its GRANT: RECALL_DONE after the write to line %h was served, with %0d WRITEBACKs of the region before it, expected 1",
                     late, delay, line, written));
    wait_idle();
    home.fill_delay_min = fill_delay_min;
    home.fill_delay_max = fill_delay_max;
    if (returned && home.grants_of(late) != (written == 1 ? 1 : 2))
      fail($sformatf("region %h, recalled %0d cycles after its GRANT: %0d GRANTs once the write to line %h was served, expected %0d (%0s before the RECALL_DONE)",
                     late, delay, home.grants_of(late), line, written == 1 ? 1 : 2,
                     written == 1 ? "written back" : "not written back"));

    // GRANT edge against the end of the recall
    ended = home.returned_edge_of(first);
    if (home.returned_edge_of(second) != 0 && (ended == 0 || home.returned_edge_of(second) < ended))
      ended = home.returned_edge_of(second);
    lead = granted - ended;

    // everything back at the home, then the region must be acquired anew
    void'(home.recall_all());
    wait_idle();
    acquires = home.count_acquire;
    void'(queue_read(1, line));
    wait_idle();
    if (home.count_acquire - acquires != 1)
      fail($sformatf("region %h, recalled %0d cycles after its GRANT: %0d ACQUIREs for a read after its RECALL_DONE, expected 1",
                     late, delay, home.count_acquire - acquires));
    void'(home.recall(late));
    wait_idle();
  endtask

  // Recall: a fully dirty region drains while fills to other regions go on; recalls between a
  // line READ and its FILL and during partial writes; recall of a dirty region while another
  // region misses on the same line sets; a corrected error in a recall queue descriptor
  task automatic test_recall();
    bit [22:0] drained = region_at(16'h701, 0);
    bit [22:0] others [$];
    bit [22:0] queued [5];
    longint seq, recall_start;
    int dones, completed_before, completed_during;
    int counts [9];
    bit [31:0] data;

    for (int i = 0; i < 4; i++)
      others.push_back(region_at(16'h710 + i, 1 + i));
    for (int k = 0; k < 5; k++)
      queued[k] = region_at(16'h790 + k, 24 + k);
    foreach (others[i])
      void'(queue_read(i % 2, bank_line(others[i], i, 0)));
    for (int index = 0; index < 64; index++)
      for (int half = 0; half < 2; half++) begin
        int port = (index + half) % 2;
        wait_queue_below(port, 8);
        void'(queue_write(port, make_line(drained, 6'(index)), 1'(half), rand256(), 32'hFFFF_FFFF));
      end
    wait_idle();

    phase("fully dirty drain with fills to other regions");
    background++;
    fork
      begin
        random_traffic(500, others, 20);
        background--;
      end
    join_none
    cycles(40);
    dones = home.count_done;
    completed_before = completed_count[0] + completed_count[1];
    home.clear_writebacks(drained);
    if (!home.recall(drained))
      fail("the home could not recall the fully dirty region");
    recall_start = cycle;
    while (!(home.count_done > dones && home.last_done_region == drained) && cycle < recall_start + 5000)
      @(posedge clk);
    completed_during = completed_count[0] + completed_count[1] - completed_before;
    $display("[%0d] fully dirty region drained: %0d writebacks, %0d requests to other regions completed meanwhile",
             cycle, home.writebacks_of(drained), completed_during);
    $display("FIGURE recall_drain_cycles %0d", home.last_drain);
    if (home.writebacks_of(drained) != 64)
      fail($sformatf("recall of a fully dirty region wrote back %0d lines, not 64", home.writebacks_of(drained)));
    if (completed_during == 0)
      fail("no request to another region completed while the dirty region drained");
    wait_background();
    wait_idle();

    phase("recall between a line READ and its FILL, the request being a read or a partial write");
    for (int i = 0; i < 8; i++) begin
      bit [22:0] region = region_at(16'h720 + i, 8 + i);
      bit [28:0] line = bank_line(region, (i + 1) % 8, 3);
      seq = queue_read(0, bank_line(region, 0, 0), 0, 1'b1);
      wait_done(seq);
      wait_idle();
      home.recall_on_read_region = region;
      home.recall_on_read_hold = 5 + 12 * i;
      home.recall_on_read = 1'b1;
      if (i % 2)
        void'(queue_write(i % 2, line, 1'(i / 2), rand256(), random_be()));
      else
        void'(queue_read(0, line));
      void'(queue_write(1 - i % 2, line, 1'(i / 4), rand256(), random_be()));
      void'(queue_read(0, bank_line(region, (i + 4) % 8, 1)));
      wait_idle();
      if (home.recall_on_read)
        fail($sformatf("no READ reached the home for line %h", line));
    end

    phase("recall at a sweep of offsets around a partial write to a present line");
    for (int k = 0; k < 14; k++) begin
      bit [22:0] region = region_at(16'h740 + k, 16 + k % 8);
      bit [28:0] line = bank_line(region, k % 8, 1);
      longint start;
      seq = queue_read(k % 2, line, 0, 1'b1);
      wait_done(seq);
      wait_idle();
      start = cycle + 5;
      void'(queue_write(k % 2, line, 1'(k), rand256(), 32'h00F0_0F00, start));
      void'(queue_write(1 - k % 2, bank_line(region, (k + 3) % 8, 1), 1'(k), rand256(), 32'h0FF0_0000, start));
      while (cycle < start + k - 4)
        @(posedge clk);
      if (!home.recall(region))
        fail($sformatf("the home could not recall region %h", region));
      wait_idle();
      void'(queue_read(1, line));
      wait_idle();
    end

    phase("recall of a dirty region under full load on the same line sets");
    begin
      bit [22:0] dirty = region_at(16'h760, 3);
      bit [22:0] busy [$] = '{region_at(16'h761, 11), region_at(16'h762, 19)};
      for (int i = 0; i < 48; i++)
        void'(queue_write(i % 2, make_line(dirty, 6'(i)), 1'(i / 24), rand256(), random_be()));
      wait_idle();
      background++;
      fork
        begin
          random_traffic(500, busy, 50, 6'h3F, 12);
          background--;
        end
      join_none
      cycles(60);
      if (!home.recall(dirty))
        fail("the home could not recall the dirty region");
      wait_background();
      wait_idle();
      for (int i = 0; i < 48; i++)
        void'(queue_read(i % 2, make_line(dirty, 6'(i))));
      wait_idle();
    end

    phase("a corrected error in a recall queue descriptor");
    begin
      bit [22:0] region = region_at(16'h770, 6);
      for (int i = 0; i < 8; i++)
        void'(queue_write(i % 2, bank_line(region, 2, i), 1'b0, rand256(), 32'hFFFF_FFFF));
      wait_idle();
      clear_counters();
      inject(3, 1, 4, 2);
      if (!home.recall(region))
        fail("the home could not recall the region of the queue test");
      wait_idle();
      cycles(50);
      reg_expect(REG_INJECT, 32'h0, 32'hC);
      read_error_counts(counts);
      if (counts[6] != 1 || counts[7] != 0)
        fail($sformatf("recall queue: %0d corrected and %0d uncorrectable errors counted, expected 1 and 0",
                       counts[6], counts[7]));
      reg_read(REG_LAST_QUEUE, data);
      if (!data[31])
        fail("LAST_QUEUE not valid after a recall queue error");
      for (int i = 0; i < 8; i++)
        void'(queue_read(i % 2, bank_line(region, 2, i)));
      wait_idle();
    end

    phase("a double error in a recall queue descriptor: dropped, and the tag sweep writes back every line");
    begin
      bit [22:0] region = region_at(16'h771, 7);
      for (int i = 0; i < 8; i++)
        void'(queue_write(i % 2, bank_line(region, 2, i), 1'(i), rand256(), 32'hFFFF_FFFF));
      wait_idle();
      clear_counters();
      inject(3, 2, 9, 2);
      if (!home.recall(region))
        fail("the home could not recall the region of the double queue error");
      wait_idle();
      cycles(50);
      reg_expect(REG_INJECT, 32'h0, 32'hC);
      read_error_counts(counts);
      if (counts[7] != 1 || counts[6] != 0)
        fail($sformatf("recall queue double error: %0d uncorrectable and %0d corrected counted, expected 1 and 0",
                       counts[7], counts[6]));
      if (home.writebacks_of(region) != 8)
        fail($sformatf("recall over a dropped descriptor wrote back %0d of 8 dirty lines", home.writebacks_of(region)));
      reg_read(REG_LAST_QUEUE, data);
      if (!data[31])
        fail("LAST_QUEUE not valid after a double recall queue error");
      for (int i = 0; i < 8; i++)
        void'(queue_read(i % 2, bank_line(region, 2, i)));
      wait_idle();
    end

    phase("a stuck bit in the recall queue: every descriptor corrected and counted once");
    begin
      bit [22:0] region = region_at(16'h772, 8);
      for (int i = 0; i < 8; i++)
        void'(queue_write(i % 2, bank_line(region, 2, i), 1'(i), rand256(), 32'hFFFF_FFFF));
      wait_idle();
      clear_counters();
      inject(3, 3, 30, 2);
      if (!home.recall(region))
        fail("the home could not recall the region of the stuck queue bit");
      wait_idle();
      inject(0, 0, 0, 0);
      read_error_counts(counts);
      if (counts[6] != 8 || counts[7] != 0)
        fail($sformatf("stuck recall queue bit: %0d corrected and %0d uncorrectable counted for 8 descriptors",
                       counts[6], counts[7]));
      if (home.writebacks_of(region) != 8)
        fail($sformatf("recall with a stuck queue bit wrote back %0d of 8 dirty lines", home.writebacks_of(region)));
    end

    // Each bank's queue keeps the row of its last correction from the phases before, and the
    // number of clean descriptors that the recall of every region queues here depends on the
    // traffic left over, so a stuck run could start on that row by chance. One corrected
    // descriptor just ahead of the run fixes the row, and the counters are cleared after it
    // because it can land on the old row itself. In even banks the run follows it at once, so no
    // correction finds the row of the one before it. In odd banks 31 clean descriptors come
    // between, so the first of the 40 is found at the row of the last correction and counts as
    // hard, and the rest do not.
    phase("a stuck recall queue bit in each bank over more descriptors than the queue has rows");
    void'(home.recall_all());
    wait_idle();
    for (int b = 0; b < 8; b++) begin
      bit [22:0] marked = region_at(16'h7C0 + b, b);
      bit [22:0] spacer [4];
      bit [31:0] corrected, uncorrectable, hard;
      int expected_hard = b % 2;

      // one corrected descriptor
      void'(queue_write(b % 2, bank_line(marked, b, 0), 1'b0, rand256(), 32'hFFFF_FFFF));
      wait_idle();
      inject(3, 1, 5 + 3 * b, b);
      recall_region(marked);
      reg_expect(REG_INJECT, 32'h0, 32'hC);

      // 31 clean descriptors in odd banks
      if (expected_hard) begin
        foreach (spacer[j]) begin
          spacer[j] = region_at(16'h7C8 + j, 12 + j);
          for (int k = 0; k < (j == 3 ? 7 : 8); k++)
            void'(queue_write((j + k) % 2, bank_line(spacer[j], b, k), 1'(k), rand256(), 32'hFFFF_FFFF));
        end
        wait_idle();
        foreach (spacer[j])
          recall_region(spacer[j]);
        foreach (spacer[j])
          if (home.writebacks_of(spacer[j]) != (j == 3 ? 7 : 8))
            fail($sformatf("bank %0d: spacer region %h wrote back %0d lines", b, spacer[j],
                           home.writebacks_of(spacer[j])));
      end

      // stuck run
      for (int k = 0; k < 5; k++)
        for (int i = 0; i < 8; i++)
          void'(queue_write((k + i) % 2, bank_line(queued[k], b, i), 1'(i), rand256(), 32'hFFFF_FFFF));
      wait_idle();
      clear_counters();
      inject(3, 3, 3 + 4 * b, b);
      foreach (queued[k])
        if (!home.recall(queued[k]))
          fail($sformatf("the home could not recall region %h", queued[k]));
      wait_idle();
      inject(0, 0, 0, 0);
      reg_read(REG_ERR_CE_QUEUE, corrected);
      reg_read(REG_ERR_UE_QUEUE, uncorrectable);
      reg_read(REG_ERR_HARD, hard);
      if (corrected != 40 || uncorrectable != 0 || hard != expected_hard)
        fail($sformatf("stuck queue bit in bank %0d: %0d corrected, %0d uncorrectable, %0d hard for 40 descriptors; expected 40, 0, %0d",
                       b, corrected, uncorrectable, hard, expected_hard));
      foreach (queued[k])
        if (home.writebacks_of(queued[k]) != 8)
          fail($sformatf("stuck queue bit in bank %0d: region %h wrote back %0d of 8 dirty lines", b, queued[k],
                         home.writebacks_of(queued[k])));
    end

    phase("hard errors in the recall queue of every bank");
    queue_hard_errors('{0, 1, 2, 3, 4, 5, 6, 7});
    wait_idle();

    // A READ of the fetched region and the WRITEBACKs of the evicted one hold the few egress
    // credits while the RECALLs of both wait in ingress (Models, section Findings). The home
    // keeps taking egress beats whatever its ingress credit, as the home protocol requires.
    phase("READ of a recalled region and WRITEBACKs of a just-evicted one on few egress credits");
    for (int k = 0; k < 6; k++) begin
      bit [22:0] fetched = region_at(16'h780 + 4 * k, 9);
      bit [22:0] first = region_at(16'h781 + 4 * k, 10);
      bit [22:0] second = region_at(16'h782 + 4 * k, 10);
      bit [22:0] third = region_at(16'h783 + 4 * k, 10);
      int done_before;
      void'(queue_read(0, bank_line(fetched, 0, 0)));
      for (int i = 0; i < 4; i++)
        void'(queue_write(i % 2, bank_line(first, 1, i), 1'(i), rand256(), 32'hFFFF_FFFF));
      wait_idle();
      for (int i = 0; i < 4; i++)
        void'(queue_write(i % 2, bank_line(second, 1, i), 1'(i), rand256(), 32'hFFFF_FFFF));
      wait_idle();
      done_before = home.count_done;
      home.credit_target = 1 + k % 3;
      home.fill_delay_min = 40;
      home.fill_delay_max = 60;
      home.recall_on_read_region = fetched;
      home.recall_on_read_hold = 30 + 10 * k;
      home.recall_on_read = 1'b1;
      home.recall_on_writeback = 1'b1;
      void'(queue_read(0, bank_line(fetched, 0, 1)));
      void'(queue_write(1, bank_line(third, 2, 0), 1'b0, rand256(), 32'hFFFF_FFFF, cycle + 2 + 3 * k));
      void'(queue_read(1, bank_line(fetched, 3, 1), cycle + 4 + 3 * k));
      wait_idle();
      home.recall_on_writeback = 1'b0;
      home.credit_target = 16;
      home.fill_delay_min = 6;
      home.fill_delay_max = 40;
      if (home.recall_on_read)
        fail($sformatf("no READ of region %h reached the home", fetched));
      if (home.count_done - done_before < 2)
        fail($sformatf("%0d RECALL_DONEs for the recalls of the fetched and the evicted region",
                       home.count_done - done_before));
      void'(home.recall_all());
      wait_idle();
    end

    phase("random recalls under random traffic");
    home.recall_permille = 8;
    random_traffic(700, others, 40);
    wait_idle();
    home.recall_permille = 0;
    flush_and_compare();
  endtask

  // Errors in data: corrected single error and its scrub, double error returned with rsp_err and
  // written back poisoned on recall, a double injection at the top data bit, a stuck bit, and a
  // scrub racing a write to the same word
  task automatic test_ecc_data();
    bit [22:0] region = region_at(16'h0A1, 3);
    bit [22:0] race = region_at(16'h0A2, 4);
    bit [22:0] stuck = region_at(16'h0A3, 5);
    int bank = 5;
    int counts [9];
    bit [31:0] data;
    bit [28:0] line;
    longint seq;

    for (int i = 0; i < 8; i++) begin
      void'(queue_read(i % 2, bank_line(region, bank, i)));
      void'(queue_read(i % 2, bank_line(race, 2, i)));
    end
    wait_idle();

    phase("single error: corrected, counted once, scrubbed");
    clear_counters();
    line = bank_line(region, bank, 0);
    scrubbed_data_error(line, bank, 0, 5, 32'h0000_00F0);
    read_error_counts(counts);
    if (counts[0] != 1 || counts[1] != 0)
      fail($sformatf("single data error: %0d corrected and %0d uncorrectable counted, expected 1 and 0", counts[0], counts[1]));
    reg_expect(REG_LAST_DATA, {1'b1, 2'b00, line});

    phase("double error in a dirty line: rsp_err on its beat, poisoned on the recall's writeback");
    line = bank_line(region, bank, 1);
    double_data_error(line, bank);
    home.allow_writeback_poison = 1'b1;
    home.allow_done_poison = 1'b1;
    begin
      int poisoned = home.count_writeback_poison;
      if (!home.recall(region))
        fail("the home could not recall the region with the double error");
      wait_idle();
      if (home.count_writeback_poison - poisoned != 1 || home_line_poison(line) != 2'b10)
        fail($sformatf("double error in dirty line %h: %0d poisoned writeback beats, home poison %b; expected 1 and 10",
                       line, home.count_writeback_poison - poisoned, home_line_poison(line)));
      if (home.last_done_poison)
        $display("note: RECALL_DONE after a poisoned writeback carried poison");
    end
    home.allow_writeback_poison = 1'b0;
    home.allow_done_poison = 1'b0;
    phase("refetched, the poisoned half comes back with rsp_err and the other half clean");
    void'(queue_read(1, line));
    void'(queue_read(0, bank_line(region, bank, 2)));
    wait_idle();
    beat_error_must.delete(line);
    beat_error_may[line] = 2'b10;

    phase("double injection at the top data bit: bit 63 and check bit 0");
    top_bit_double_error(bank_line(region, bank, 4), bank);

    phase("stuck bit: every read corrected, no request lost, repeats counted as hard errors");
    clear_counters();
    inject(0, 3, 17, bank);
    for (int round = 0; round < 3; round++)
      for (int i = 2; i < 8; i++)
        void'(queue_read(round % 2, bank_line(region, bank, i)));
    wait_idle();
    for (int k = 0; k < 4; k++) begin
      seq = queue_write(0, bank_line(region, bank, 3), 1'b0, rand256(), 32'h00FF_0000 >> (4 * k), 0, 1'b1);
      wait_done(seq);
    end
    random_traffic(120, '{stuck}, 40, 6'h3F, 4);
    wait_idle();
    release_stuck_bit(0, counts);
    for (int i = 2; i < 8; i++)
      void'(queue_read(1, bank_line(region, bank, i)));
    wait_idle();
    reg_expect(REG_ERR_CE_DATA, counts[0]);

    phase("scrub of a corrected word racing a write to that word, at several distances");
    for (int gap = 0; gap < 10; gap++) begin
      int reader = gap % 2;
      int writer = (gap / 2) % 2;
      longint start;
      line = bank_line(race, 2, gap % 8);
      inject(0, 1, 2 + gap, 2);
      void'(queue_write(reader, line, 1'b0, rand256(), 32'h0000_0100));
      wait_idle();
      start = cycle + 3;
      void'(queue_read(reader, line, start));
      void'(queue_write(writer, line, 1'b0, rand256(), 32'h0000_00FF, start + gap));
      wait_idle();
      cycles(30);
      void'(queue_read(1 - reader, line));
      wait_idle();
    end
    flush_and_compare();
  endtask

  // Errors in line tags and region entries: single, double and stuck bits, a double error in a
  // region entry during a recall, a double error in a dirty line tag, a tag scrub racing a write
  // that marks the line dirty, injection bits beyond the codeword, and two errors in one lookup
  task automatic test_ecc_tags();
    bit [22:0] region = region_at(16'h0B2, 6);
    bit [22:0] walked = region_at(16'h0B3, 7);
    bit [22:0] spare = region_at(16'h0B4, 10);
    bit [22:0] sweep [4];
    bit [22:0] lost = region_at(16'h0B5, 11);
    bit [22:0] stale [2];
    bit [22:0] roam = region_at(16'h0BE, 27);
    bit [22:0] wide = region_at(16'h0BD, 25);
    bit [22:0] both = region_at(16'h0BF, 26);
    int wide_bits [3] = '{37, 61, 30};
    bit [22:0] ways [4];
    bit [22:0] lossy [8];
    int reads;
    int bank = 4;
    int counts [9];
    bit [31:0] data;
    bit [28:0] line;
    longint seq;

    // Filled by statements, as in test_misses
    for (int i = 0; i < 4; i++)
      sweep[i] = region_at(16'h0B8 + i, i);
    stale[0] = region_at(16'h0B6, 13);
    stale[1] = region_at(16'h0B7, 21);
    for (int w = 0; w < 4; w++)
      ways[w] = region_at(16'h0C8 + w, w < 2 ? 5 : 13);
    for (int b = 0; b < 8; b++)
      lossy[b] = region_at(16'h0D0 + b, b < 3 ? 18 + b : b < 5 ? 19 + b : 23 + b);

    // Each way of each bank has its own tag decoder and each bank its own injection control.
    // The four regions share their line sets, so in the empty cache their lines take ways 0 to
    // 3 of one set in every bank, and ways[0] and ways[1] take both ways of one region row.
    phase("a corrected tag error in every way of every bank, and a region error in both ways");
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 8; b++)
        void'(queue_read((w + b) % 2, bank_line(ways[w], b, 2)));
      wait_idle();
    end
    reads = home.count_read;
    clear_counters();
    for (int b = 0; b < 8; b++)
      for (int w = 0; w < 4; w++) begin
        int bit_index = (3 * b + 5 * w) % 22;
        line = bank_line(ways[w], b, 2);
        inject(1, 1, bit_index, b);
        // a one-shot injection waits for a write of its own unit in its own bank
        if (w == 0) begin
          cycles(40);
          reg_expect(REG_INJECT, {19'd0, 3'(b), 6'(bit_index), 2'd1, 2'd1}, 32'h1FFF);
        end
        void'(queue_write(w % 2, line, 1'(b), rand256(), 32'hFFFF_FFFF));
        wait_idle();
        void'(queue_read(1 - w % 2, line));
        wait_idle();
      end
    if (home.count_read != reads)
      fail($sformatf("tag errors in every way: %0d READs for lines that stayed in the cache", home.count_read - reads));
    for (int b = 0; b < 8; b++)
      for (int w = 0; w < 2; w++) begin
        inject(2, 1, (7 * b + 11 * w) % 35, b);
        void'(queue_read(w, bank_line(ways[w], b, 3)));
        wait_idle();
        void'(queue_read(1 - w, bank_line(ways[w], b, 2)));
        wait_idle();
      end
    cycles(20);
    reg_expect(REG_INJECT, 32'h0, 32'hC);
    read_error_counts(counts);
    if (counts[2] != 32 || counts[3] != 0 || counts[4] != 16 || counts[5] != 0)
      fail($sformatf("errors in every way of every bank: tags %0d corrected and %0d uncorrectable, regions %0d and %0d; expected 32, 0, 16, 0",
                     counts[2], counts[3], counts[4], counts[5]));

    // A stuck bit flips that bit in the words of all four ways at every read, so one read takes
    // it through the four decoders of the bank. A wrong correction either misses the line that
    // is read, or scrubs a wrong tag into another way, which then misses or loses its data.
    phase("a stuck bit at each data bit of the line tags of every bank, through all four ways");
    reads = home.count_read;
    clear_counters();
    for (int b = 0; b < 8; b++)
      for (int k = 0; k < 22; k++) begin
        inject(1, 3, k, b);
        void'(queue_read(k % 2, bank_line(ways[k % 4], b, 2)));
        wait_idle();
      end
    inject(0, 0, 0, 0);
    for (int b = 0; b < 8; b++)
      foreach (ways[w])
        void'(queue_read((b + w) % 2, bank_line(ways[w], b, 2)));
    wait_idle();
    if (home.count_read != reads)
      fail($sformatf("stuck tag bits in every bank: %0d READs for lines that stayed in the cache", home.count_read - reads));
    read_error_counts(counts);
    if (counts[2] == 0 || counts[3] != 0)
      fail($sformatf("stuck tag bits in every bank: %0d corrected and %0d uncorrectable", counts[2], counts[3]));
    foreach (ways[w])
      if (!home.recall(ways[w]))
        fail($sformatf("the home could not recall region %h", ways[w]));
    wait_idle();

    phase("a double error in a dirty line tag of each bank, lost and reported by that bank's walk");
    for (int b = 0; b < 8; b++) begin
      void'(queue_write(b % 2, bank_line(lossy[b], b, 0), 1'b0, rand256(), 32'hFFFF_FFFF));
      void'(queue_read(1 - b % 2, bank_line(lossy[b], b, 1)));
    end
    wait_idle();
    for (int b = 0; b < 8; b++) begin
      inject(1, 2, 4 + 2 * b, b);
      line = bank_line(lossy[b], b, 1);
      void'(queue_write(b % 2, line, 1'b1, rand256(), 32'hFFFF_FFFF));
      wait_idle();
      lookup_error_may[line] = 1'b1;
    end
    reg_expect(REG_INJECT, 32'h0, 32'hC);
    home.allow_done_poison = 1'b1;
    foreach (lossy[b])
      if (!home.recall(lossy[b]))
        fail($sformatf("the home could not recall region %h", lossy[b]));
    wait_idle();
    home.allow_done_poison = 1'b0;
    foreach (lossy[b]) begin
      if (!home.done_poison.exists(lossy[b]) || !home.done_poison[lossy[b]])
        fail($sformatf("recall over a double tag error in bank %0d: RECALL_DONE of region %h without poison", b, lossy[b]));
      if (home.writebacks_of(lossy[b]) != 1)
        fail($sformatf("recall over a double tag error in bank %0d wrote back %0d lines, expected the 1 intact one", b,
                       home.writebacks_of(lossy[b])));
      line = bank_line(lossy[b], b, 1);
      lookup_error_may.delete(line);
      ref_line_lost(line);
    end

    for (int i = 0; i < 8; i++) begin
      void'(queue_read(i % 2, bank_line(region, bank, i)));
      void'(queue_read(i % 2, bank_line(walked, bank, i)));
    end
    wait_idle();

    // Every line here is the first in its set, so it sits in way 0. The write that marks it
    // dirty takes the error, and a wrong correction would miss and refetch the stale line.
    phase("a single error at each bit of a way 0 line tag, corrected once and scrubbed");
    for (int b = 0; b < 28; b++)
      void'(queue_read(b % 2, bank_line(sweep[b / 8], bank, b % 8)));
    wait_idle();
    reads = home.count_read;
    clear_counters();
    for (int b = 0; b < 28; b++) begin
      inject(1, 1, b, bank);
      seq = queue_write(b % 2, bank_line(sweep[b / 8], bank, b % 8), 1'(b / 2), rand256(), 32'hFFFF_FFFF, 0, 1'b1);
      wait_done(seq);
      cycles(6);
    end
    wait_idle();
    reg_expect(REG_INJECT, 32'h0, 32'hC);
    for (int pass = 0; pass < 2; pass++) begin
      for (int b = 0; b < 28; b++)
        void'(queue_read((b + pass + 1) % 2, bank_line(sweep[b / 8], bank, b % 8)));
      wait_idle();
      cycles(20);
      read_error_counts(counts);
      if (counts[2] != 28 || counts[3] != 0 || counts[8] != 0)
        fail($sformatf("tag bit sweep, read %0d: %0d corrected, %0d uncorrectable, %0d hard; expected 28, 0, 0",
                       pass + 1, counts[2], counts[3], counts[8]));
    end
    if (home.count_read != reads)
      fail($sformatf("tag bit sweep: %0d READs for lines that stayed in the cache", home.count_read - reads));

    phase("single error in a line tag, written by the write that marks the line dirty");
    clear_counters();
    line = bank_line(region, bank, 0);
    inject_write(1, 1, 7, bank, 0, line, 1'b0, 32'h0F00_0000);
    void'(queue_read(1, line));
    wait_idle();
    cycles(40);
    read_error_counts(counts);
    if (counts[2] != 1 || counts[3] != 0)
      fail($sformatf("single tag error: %0d corrected and %0d uncorrectable counted, expected 1 and 0", counts[2], counts[3]));
    reg_read(REG_LAST_TAG, data);
    if (!data[31] || data[8:0] != line[8:0])
      fail($sformatf("LAST_TAG reads %h after an error in the tags of line %h", data, line));

    phase("single error in a region entry");
    clear_counters();
    line = bank_line(region, bank, 1);
    inject_write(2, 1, 13, bank, 1, line, 1'b1, 32'h0000_F00F);
    void'(queue_read(0, bank_line(region, bank, 2)));
    wait_idle();
    cycles(40);
    read_error_counts(counts);
    if (counts[4] != 1 || counts[5] != 0)
      fail($sformatf("single region error: %0d corrected and %0d uncorrectable counted, expected 1 and 0", counts[4], counts[5]));
    reg_read(REG_LAST_REGION, data);
    if (!data[31] || data[10:6] != region[4:0] || data[2:0] != 3'(bank))
      fail($sformatf("LAST_REGION reads %h after an error in the entry of region %h in bank %0d", data, region, bank));
    void'(queue_read(1, bank_line(region, bank, 2)));
    void'(queue_read(0, bank_line(region, bank, 3)));
    wait_idle();
    cycles(20);
    read_error_counts(counts);
    if (counts[4] != 1 || counts[8] != 0)
      fail($sformatf("region entry read again after its scrub: %0d corrected and %0d hard counted, expected 1 and 0",
                     counts[4], counts[8]));

    phase("double error in a dirty line's tag: lookups end in errors, the recall loses the line and says so");
    clear_counters();
    line = bank_line(region, bank, 3);
    inject_write(1, 2, 11, bank, 0, line, 1'b0, 32'hFFFF_FFFF);
    lookup_error_must[line] = 1'b1;
    void'(queue_read(1, line));
    wait_idle();
    void'(queue_write(0, line, 1'b1, rand256(), 32'hFFFF_FFFF));
    wait_idle();
    read_error_counts(counts);
    if (counts[3] < 1)
      fail("double tag error: ERR_UE_TAG did not count it");
    recall_lost_line("recall over a double tag error", region, line);
    void'(queue_read(1, line));
    wait_idle();

    // No lookup sees these tags before the recall, so the walker is the first to find them.
    phase("double errors in a dirty and a clean line tag, found first by the recall walker");
    for (int i = 4; i < 8; i++)
      void'(queue_read(i % 2, bank_line(lost, bank, i)));
    wait_idle();
    void'(queue_write(0, bank_line(lost, bank, 6), 1'b0, rand256(), 32'hFFFF_FFFF));
    void'(queue_write(1, bank_line(lost, bank, 7), 1'b1, rand256(), 32'hFFFF_FFFF));
    wait_idle();
    clear_counters();
    line = bank_line(lost, bank, 4);
    inject_write(1, 2, 13, bank, 0, line, 1'b1, 32'hFFFF_FFFF);
    home.allow_done_poison = 1'b1;
    if (!home.recall(lost))
      fail("the home could not recall the region with the dirty tag error");
    wait_idle();
    expect_poisoned_done("walk over a dirty line tag with a double error", lost);
    if (home.writebacks_of(lost) != 2)
      fail($sformatf("walk over a dirty line tag with a double error wrote back %0d lines, expected the 2 intact ones",
                     home.writebacks_of(lost)));
    ref_line_lost(line);
    line = bank_line(lost, bank, 5);
    inject(1, 2, 19, bank);
    lookup_error_may[line] = 1'b1;
    void'(queue_read(1, line));
    wait_idle();
    reg_expect(REG_INJECT, 32'h0, 32'hC);
    if (!home.recall(lost))
      fail("the home could not recall the region with the clean tag error");
    wait_idle();
    expect_poisoned_done("walk over a clean line tag with a double error", lost);
    home.allow_done_poison = 1'b0;
    lookup_error_may.delete(line);
    read_error_counts(counts);
    if (counts[3] < 2)
      fail($sformatf("walks over two double tag errors: ERR_UE_TAG counted %0d", counts[3]));
    for (int i = 4; i < 8; i++)
      void'(queue_read(i % 2, bank_line(lost, bank, i)));
    wait_idle();

    phase("double error in a region entry, seen by lookups and handled by the recall walker by tag compare");
    clear_counters();
    for (int i = 0; i < 8; i++)
      if (i != 5)
        void'(queue_write(i % 2, bank_line(walked, bank, i), 1'(i), rand256(), 32'hFFFF_FFFF));
    wait_idle();
    inject_write(2, 2, 21, bank, 1, bank_line(walked, bank, 5), 1'b0, 32'h0000_00FF);
    for (int i = 0; i < 8; i++)
      lookup_error_may[bank_line(walked, bank, i)] = 1'b1;
    lookup_error_must[bank_line(walked, bank, 6)] = 1'b1;
    void'(queue_read(0, bank_line(walked, bank, 6)));
    wait_idle();
    lookup_error_must.delete(bank_line(walked, bank, 6));
    read_error_counts(counts);
    if (counts[5] < 1)
      fail("double region error: ERR_UE_REGION did not count it");
    if (!home.recall(walked))
      fail("the home could not recall the region with the region entry error");
    wait_idle();
    if (home.last_done_poison)
      fail("recall over a double region entry error reported lost data with every line tag intact");
    for (int i = 0; i < 8; i++)
      lookup_error_may.delete(bank_line(walked, bank, i));
    for (int i = 0; i < 64; i++)
      void'(queue_read(i % 2, make_line(walked, 6'(i))));
    wait_idle();

    phase("stuck bits in the tags and then the region entries of one bank: one replay each, no hang");
    for (int unit = 1; unit < 3; unit++) begin
      clear_counters();
      inject(unit, 3, 3 + 5 * unit, bank);
      for (int k = 0; k < 3; k++)
        for (int i = 0; i < 8; i++)
          void'(queue_read((i + k) % 2, bank_line(spare, bank, i)));
      random_traffic(150, '{region, spare}, 40, 6'h3F, 4);
      wait_idle();

      // recalls walking the bank while its lookups replay
      for (int round = 0; round < 3; round++) begin
        for (int i = 0; i < 8; i++)
          void'(queue_write(i % 2, bank_line(roam, bank, i), 1'(i), rand256(), 32'hFFFF_FFFF));
        wait_idle();
        for (int i = 0; i < 24; i++)
          void'(queue_read(i % 2, bank_line((i % 3 != 0) ? spare : region, bank, i % 8)));
        cycles(2 + 3 * round);
        if (!home.recall(roam))
          fail("the home could not recall the region walked under a stuck bit");
        wait_idle();
      end
      release_stuck_bit(unit, counts);
    end

    // With a stuck tag bit every lookup replays, and the fill of the write's miss installs while
    // the read behind it waits on its latched words (Models, section Findings).
    phase("a stuck tag bit with a write and a read of one line across the fill");
    void'(queue_read(0, bank_line(stale[0], 0, 0)));
    void'(queue_read(1, bank_line(stale[1], 0, 0)));
    wait_idle();
    clear_counters();
    inject(1, 3, 4, bank);
    for (int k = 0; k < 16; k++) begin
      longint start = cycle + 3;
      int writer = k / 8;
      line = bank_line(stale[k / 8], bank, k % 8);
      void'(queue_write(writer, line, 1'(k), rand256(), 32'hFFFF_FFFF, start));
      void'(queue_read((k + writer) % 2, line, start + k % 8));
      void'(queue_read(writer, line, start + 2 * (k % 8)));
      wait_idle();
    end
    inject(0, 0, 0, 0);
    for (int k = 0; k < 16; k++) begin
      line = bank_line(stale[k / 8], bank, k % 8);
      void'(queue_read(k % 2, line));
    end
    wait_idle();
    for (int k = 0; k < 16; k++) begin
      line = bank_line(stale[k / 8], bank, k % 8);
      if (home.reads_of_line[line] != 1)
        fail($sformatf("line %h was fetched %0d times under a stuck tag bit with nothing to evict it", line,
                       home.reads_of_line[line]));
    end
    read_error_counts(counts);
    if (counts[2] == 0 || counts[3] != 0)
      fail($sformatf("stuck tag bit over a fill: %0d corrected and %0d uncorrectable", counts[2], counts[3]));

    phase("tag scrub racing the write that marks the line dirty");
    for (int gap = 0; gap < 6; gap++) begin
      bit [22:0] target = region_at(16'h0C0 + gap, 12 + gap);
      longint start;
      line = bank_line(target, bank, gap);
      seq = queue_read(0, bank_line(target, 0, 0), 0, 1'b1);
      wait_done(seq);
      wait_idle();
      inject(1, 1, 2 + gap, bank);
      void'(queue_read(gap % 2, line));
      wait_idle();
      start = cycle + 3;
      void'(queue_read(gap % 2, line, start));
      void'(queue_write(1 - gap % 2, line, 1'b1, rand256(), 32'hFFFF_FFFF, start + gap));
      wait_idle();
      cycles(30);
      if (!home.recall(target))
        fail("the home could not recall the region of the tag scrub race");
      wait_idle();
    end

    // BIT 37, 61 and 30 fall on tag bits 9, 5 and 2, and BIT 55 on region bit 13. Out of range
    // they would flip nothing and no error would be counted.
    phase("injection bits beyond the codeword width, taken modulo the width");
    for (int i = 0; i < 8; i++)
      void'(queue_read(i % 2, bank_line(wide, bank, i)));
    wait_idle();
    clear_counters();
    foreach (wide_bits[k]) begin
      line = bank_line(wide, bank, k);
      written_tag_error(line, bank, k, wide_bits[k]);
      cycles(20);
      read_error_counts(counts);
      if (counts[2] != k + 1 || counts[3] != 0)
        fail($sformatf("tag injection at BIT %0d: %0d corrected and %0d uncorrectable in all, expected %0d and 0",
                       wide_bits[k], counts[2], counts[3], k + 1));
    end
    inject_write(2, 1, 55, bank, 0, bank_line(wide, bank, 4), 1'b1, 32'h00FF_FF00);
    void'(queue_read(1, bank_line(wide, bank, 5)));
    wait_idle();
    cycles(20);
    read_error_counts(counts);
    if (counts[4] != 1 || counts[5] != 0)
      fail($sformatf("region injection at BIT 55: %0d corrected and %0d uncorrectable, expected 1 and 0",
                     counts[4], counts[5]));

    // KIND 2 at the top bit of a tag takes bit 0 as its second bit, so the word holds a double
    // error, and the dirty line is lost like any other with a double tag error.
    phase("a double injection at the top bit of a line tag");
    clear_counters();
    line = bank_line(wide, bank, 6);
    inject_write(1, 2, 27, bank, 1, line, 1'b0, 32'hFFFF_FFFF);
    lookup_error_must[line] = 1'b1;
    void'(queue_read(0, line));
    wait_idle();
    read_error_counts(counts);
    if (counts[3] != 1 || counts[2] != 0)
      fail($sformatf("double injection at tag bit 27: %0d uncorrectable and %0d corrected, expected 1 and 0",
                     counts[3], counts[2]));
    recall_lost_line("recall over a wrapped double tag error", wide, line);
    void'(queue_read(1, line));
    wait_idle();

    phase("a single error in a line tag and in its region entry, found by one lookup");
    single_errors_in_one_lookup(both, bank);
    flush_and_compare();
  endtask

  // Back-pressure: response ready low for long stretches, link credits held in both directions,
  // a full fill tracker, and ingress codes that the cache must ignore
  task automatic test_stalls();
    bit [22:0] pool [$];
    for (int i = 0; i < 10; i++)
      pool.push_back(region_at(16'h800 + i, (i * 3) % 32));
    home.junk_permille = 30;

    ready_mode = '{1, 1};
    ready_percent = '{40, 60};
    random_traffic(700, pool, 40);

    ready_mode = '{2, 0};
    ready_low_cycles = '{300, 300};
    ready_high_cycles = '{40, 40};
    random_traffic(500, pool, 40);
    ready_mode = '{0, 2};
    random_traffic(500, pool, 40);
    ready_mode = '{0, 0};
    ready_force_low = '{1, 1};
    random_traffic(60, pool, 40, 6'h3F, 100);
    cycles(400);
    ready_force_low = '{0, 0};
    wait_idle();

    phase("egress credits held, then a trickle");
    branches = 2;
    fork
      begin
        random_traffic(600, pool, 50);
        branches--;
      end
      begin
        cycles(100);
        home.egress_hold = 1'b1;
        cycles(500);
        home.egress_hold = 1'b0;
        home.credit_target = 1;
        home.credit_percent = 30;
        cycles(600);
        home.credit_target = 31;
        home.credit_percent = 100;
        branches--;
      end
    join_none
    wait (branches == 0);
    wait_idle();

    phase("ingress held: grants, fills and recalls wait at the home");
    home.recall_permille = 4;
    branches = 2;
    fork
      begin
        random_traffic(600, pool, 50);
        branches--;
      end
      begin
        cycles(80);
        home.ingress_hold = 1'b1;
        cycles(400);
        home.ingress_hold = 1'b0;
        cycles(200);
        home.ingress_hold = 1'b1;
        cycles(300);
        home.ingress_hold = 1'b0;
        branches--;
      end
    join_none
    wait (branches == 0);
    home.recall_permille = 0;
    wait_idle();

    phase("fill trackers full in every bank, with requests queued behind them");
    home.fill_delay_min = 300;
    home.fill_delay_max = 500;
    ready_mode = '{1, 1};
    ready_percent = '{70, 70};
    random_traffic(400, pool, 40, 6'h3F, 16);
    wait_idle();
    home.fill_delay_min = 6;
    home.fill_delay_max = 40;
    ready_mode = '{0, 0};
    home.junk_permille = 0;
    home.credit_target = 16;
    flush_and_compare();
  endtask

  // Core reset in mid-traffic: ports closed and APB errors during it, everything forgotten,
  // nothing old hits afterwards, requests taken in the first cycle of ready, a reset with
  // scan_mode high, and resets between a fill's install and its request's lookup
  task automatic test_core_reset();
    bit [22:0] pool [$];
    bit [28:0] marked [$];
    bit [31:0] data;
    bit error;
    int counts_after [9];
    int counts_later [9];
    longint contest [2];
    bit [255:0] contest_data [2];
    bit [28:0] contest_line = bank_line(region_at(16'h9A0, 17), 0, 1);
    for (int i = 0; i < 6; i++)
      pool.push_back(region_at(16'h900 + i, i + 3));
    random_traffic(500, pool, 50);
    for (int i = 0; i < 16; i++) begin
      bit [28:0] line = make_line(pool[i % 6], 6'(i * 5));
      marked.push_back(line);
      void'(queue_write(i % 2, line, 1'(i), rand256(), 32'hFFFF_FFFF));
    end
    wait_idle();

    for (int round = 0; round < 2; round++) begin
      longint seq [2];
      background++;
      fork
        begin
          random_traffic(300, pool, 50, 6'h3F, 4);
          background--;
        end
      join_none
      cycles(150 + 37 * round);
      core_reset_assert();
      traffic_stop = 1'b1;
      request_queue[0].delete();
      request_queue[1].delete();
      cycles(2);
      traffic_stop = 1'b0;
      // requests held at the ports through the reset, to be taken on the first edge of ready
      seq[0] = queue_read(0, marked[round], 0, 1'b1);
      seq[1] = queue_write(1, marked[round + 2], 1'b0, rand256(), 32'h0000_FFFF, 0, 1'b1);
      background++;
      fork
        begin
          apb.access(1'b0, REG_ID, 32'd0, 4'b0, data, error, 1'b1);
          if (!error || data != 0)
            fail($sformatf("APB read during core reset: pslverr %b data %h", error, data));
          apb.access(1'b1, REG_INJECT, {19'd0, 3'd0, 6'd1, 2'd1, 2'd0}, 4'hF, data, error, 1'b1);
          if (!error)
            fail("APB write during core reset: no pslverr");
          background--;
        end
      join_none
      cycles(300);
      core_reset_release();
      // a second reset during the initialization of the first
      if (round == 1) begin
        cycles(30);
        core_reset_assert();
        cycles(5);
        core_reset_release();
      end
      wait_core_ready();
      if (port0.first_accept_seq < 0 || port1.first_accept_seq < 0)
        fail("a request held through core reset was not taken in the first cycle of ready");
      begin
        longint start = cycle;
        while (home.in_credits < 8 && cycle < start + 30)
          @(posedge clk);
        if (home.in_credits != 8)
          fail($sformatf("%0d ingress credits returned after core reset, not 8", home.in_credits));
      end
      wait_background();
      // nothing written before the reset may hit now
      foreach (marked[i])
        void'(queue_read(i % 2, marked[i]));
      wait_idle();
      reg_expect(REG_STATUS, 32'h1, 32'h1);
      read_error_counts(counts_after);
      random_traffic(300, pool, 50);
      wait_idle();
      read_error_counts(counts_later);
      if (counts_after != counts_later)
        fail("error counters moved after core reset: the injection written during reset took effect");
    end

    // Both ports write one half of a line in the first cycle of ready. Their requests meet at
    // the tap of bank 0, which takes fab1 first after a reset, so fab0's data is left.
    phase("both ports write one line in the first cycle of ready after a reset with idle ports");
    wait_idle();
    core_reset_assert();
    for (int p = 0; p < 2; p++) begin
      contest_data[p] = rand256();
      contest[p] = queue_write(p, contest_line, 1'b0, contest_data[p], 32'hFFFF_FFFF, 0, 1'b1);
    end
    cycles(20);
    core_reset_release();
    wait_core_ready();
    wait_done(contest[0]);
    wait_done(contest[1]);
    if (results[contest[0]].accept != results[contest[1]].accept)
      fail($sformatf("writes held at both ports through reset accepted at edges %0d and %0d", results[contest[0]].accept,
                     results[contest[1]].accept));
    begin
      longint check = queue_read(1, contest_line, 0, 1'b1);
      wait_done(check);
      if (results[check].data[255:0] != contest_data[0])
        fail($sformatf("first contest at the tap of bank 0 after reset: line %h holds %0s, expected fab0's data last",
                       contest_line, results[check].data[255:0] == contest_data[1] ? "fab1's data" : "neither port's data"));
    end
    wait_idle();

    // scan_mode bypasses the reset synchronizers, so the core leaves reset without their edges
    // and ready comes earlier.
    phase("a core reset with scan_mode held high");
    begin
      longint normal = ready_delay;
      scan_mode = 1'b1;
      core_reset_assert();
      cycles(20);
      core_reset_release();
      wait_core_ready();
      if (ready_delay >= normal)
        fail($sformatf("with scan_mode high ready came %0d cycles after rst_n rose, against %0d through the synchronizers",
                       ready_delay, normal));
      scan_mode = 1'b0;
      foreach (marked[i])
        void'(queue_write(i % 2, marked[i], 1'(i), rand256(), random_be()));
      random_traffic(200, pool, 50);
      wait_idle();
    end

    // The core side may have read the register before the reset falls, with the acknowledge
    // still on its way, so the sweep meets the access at each stage of the crossing. The answer
    // is PSLVERR or the register's value, never another value with OKAY (Interface, Core reset).
    phase("an APB read of ID with the core reset falling at each ns of the access");
    wait_idle();
    for (int offset = 0; offset < 90; offset++) begin
      realtime begun, fell;
      branches = 1;
      fork
        begin
          apb.access(1'b0, REG_ID, 32'd0, 4'b0, data, error, 1'b1);
          branches--;
        end
      join_none
      wait (apb_psel && apb_penable);
      begun = $realtime;
      #(1.0 * offset);
      core_reset_assert();
      fell = $realtime - begun;
      wait (branches == 0);
      if (!error && data != ID_VALUE)
        fail($sformatf("APB read of ID with rst_n falling %0.2f ns after PENABLE rose: OKAY with %h, expected PSLVERR or %h",
                       fell, data, ID_VALUE));
      core_reset_release();
      wait_core_ready();
    end

    // The second of two misses takes tracker entry 1, and the one request after the reset takes
    // entry 0 again, so whatever the reset leaves in entry 1 is still there at the recall.
    phase("core reset between a fill's install and its request's lookup, then a recall of its region");
    for (int delay = 0; delay < 16; delay++) begin
      bit [22:0] region = region_at(16'h9B0, 9);
      bit [28:0] second = bank_line(region, 4, 1);
      longint start;
      void'(queue_read(0, bank_line(region, 4, 0)));
      void'(queue_read(0, second));
      start = cycle;
      while (!(lnk_in_valid && lnk_in_type == MSG_FILL && lnk_in_beat && lnk_in_addr == second)
             && cycle < start + 2000)
        @(posedge clk);
      cycles(delay);
      core_reset_assert();
      cycles(5);
      core_reset_release();
      wait_core_ready();
      void'(queue_read(0, bank_line(region, 4, 2)));
      wait_idle();
      void'(home.recall(region));
      start = cycle;
      while (home.recall_pending() && cycle < start + 500)
        @(posedge clk);
      if (home.recall_pending()) begin
        fail($sformatf("recall of region %h held for 500 cycles after a core reset %0d cycles behind the FILL of line %h",
                       region, delay, second));
        core_reset_assert();
        cycles(5);
        core_reset_release();
        wait_core_ready();
        break;
      end
    end
    flush_and_compare();
  endtask

  // APB reset alone: the bridge drops its pending access and ignores the stale acknowledge, core
  // registers and fabric traffic carry on, and an access right after the reset completes
  task automatic test_apb_reset();
    bit [22:0] pool [$];
    bit [31:0] data, hits_before, hits_after;
    bit error;
    for (int i = 0; i < 6; i++)
      pool.push_back(region_at(16'h980 + i, i * 5));
    background++;
    fork
      begin
        random_traffic(2000, pool, 40);
        background--;
      end
    join_none
    reg_write(REG_INJECT, 32'h1653);
    reg_read(REG_EVT_HIT, hits_before);

    for (int round = 0; round < 4; round++) begin
      branches = 2;
      fork
        begin
          apb.access(1'b0, round < 2 ? REG_ID : REG_EVT_HIT, 32'd0, 4'b0, data, error);
          if (!apb.aborted)
            fail("APB access pending across an APB reset completed");
          branches--;
        end
        begin
          repeat (2 + round) @(posedge apb_pclk);
          apb_reset_pulse(2 + round);
          branches--;
        end
      join_none
      wait (branches == 0);
      // first cycle after the reset ends: setup sampled on the third rising edge after release
      @(posedge apb_pclk);
      @(posedge apb_pclk);
      apb.read(REG_INJECT, data, error);
      if (error || data[12:0] != 13'h1653)
        fail($sformatf("first APB read after APB reset: pslverr %b INJECT %h", error, data));
      reg_expect(REG_ID, ID_VALUE);
    end

    phase("a reset with no access pending, then a write in the first cycle after it");
    apb_reset_pulse(3);
    @(posedge apb_pclk);
    @(posedge apb_pclk);
    apb.write(REG_INJECT, 32'h0A73, error);
    if (error)
      fail("first APB write after APB reset ended with pslverr");
    reg_expect(REG_INJECT, 32'h0A73, 32'h1FFF);
    reg_write(REG_INJECT, 32'h0);
    reg_read(REG_EVT_HIT, hits_after);
    if (hits_after < hits_before)
      fail("EVT_HIT went back across an APB reset");
    wait_background();
    wait_idle();
    flush_and_compare();
  endtask

  // MAIN
  initial begin
    int unsigned seed_value;
    errors = 0;
    void'($value$plusargs("test=%s", test_name));
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed_value))
      seed = seed_value;
    random_seed(seed);
    core_in_reset = 1'b1;
    reset_edge = 1;
    #(period_ns * 0.2);
    rst_n = 1'b0;
    #(apb_period_ns * 0.1);
    apb_presetn = 1'b0;
    cycles(20);
    apb_presetn = 1'b1;
    core_reset_release();
    wait_core_ready();
    $display("[%0d] test %s seed %0d", cycle, test_name, seed);

    case (test_name)
      "workload": selected = 0;
      "latency": selected = 1;
      "registers": selected = 2;
      "partial": selected = 3;
      "misses": selected = 4;
      "regions": selected = 5;
      "recall": selected = 6;
      "ecc_data": selected = 7;
      "ecc_tags": selected = 8;
      "stalls": selected = 9;
      "core_reset": selected = 10;
      "apb_reset": selected = 11;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        test_done = 1'b1;
      end
    endcase
    wait (test_done);

    wait_idle();
    if (home.in_credits != 8)
      fail($sformatf("the home holds %0d ingress credits at the end, not 8", home.in_credits));
    $display("[%0d] requests completed: port 0 %0d, port 1 %0d; link: %0d ACQUIRE, %0d READ, %0d WRITEBACK, %0d RELEASE, %0d RECALL, %0d RECALL_DONE",
             cycle, completed_count[0], completed_count[1], home.count_acquire, home.count_read,
             home.count_writeback, home.count_release, home.count_recall, home.count_done);
    if (apb.accesses > 0)
      $display("APB: %0d accesses, access phase %0d to %0d pclk cycles outside core reset", apb.accesses,
               apb.wait_seen_min, apb.wait_seen_max);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

  // TEST BLOCKS
  // Each test waits in its own initial block. Verilator inlines every task into its caller, and
  // one block calling all twelve became a single C++ function that took the compiler over half
  // an hour. Forked branches count down in branches instead of a fork ... join, because the
  // simulator splits these smaller functions and then loses the join's sync object.
  initial begin
    wait (selected == 0);
    test_workload();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 1);
    test_latency();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 2);
    test_registers();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 3);
    test_partial();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 4);
    test_misses();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 5);
    test_regions();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 6);
    test_recall();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 7);
    test_ecc_data();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 8);
    test_ecc_tags();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 9);
    test_stalls();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 10);
    test_core_reset();
    test_done = 1'b1;
  end

  initial begin
    wait (selected == 11);
    test_apb_reset();
    test_done = 1'b1;
  end

  // WATCHDOG
  initial begin
    void'($value$plusargs("limit=%d", run_limit));
    forever begin
      cycles(1000);
      if (cycle > run_limit) begin
        fail($sformatf("run watchdog: test %s still running after %0d cycles", test_name, cycle));
        $display("BENCH FAIL");
        $finish;
      end
    end
  end

endmodule
