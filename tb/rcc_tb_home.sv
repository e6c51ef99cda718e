`timescale 1ns/1ps

module rcc_tb_home (
  input  logic         lnk_out_valid,
  input  logic [2:0]   lnk_out_type,
  input  logic [28:0]  lnk_out_addr,
  input  logic         lnk_out_beat,
  input  logic         lnk_out_poison,
  input  logic [255:0] lnk_out_data,
  output logic         lnk_out_credit,
  output logic         lnk_in_valid,
  output logic [2:0]   lnk_in_type,
  output logic [28:0]  lnk_in_addr,
  output logic         lnk_in_beat,
  output logic         lnk_in_poison,
  output logic [255:0] lnk_in_data,
  input  logic         lnk_in_credit
);
  import rcc_tb_pkg::*;

  localparam int KIND_GRANT = 0;
  localparam int KIND_FILL = 1;
  localparam int KIND_RECALL = 2;
  localparam int KIND_JUNK = 3;

  typedef struct {
    bit     owned;          // granted, and neither released nor recalled since
    bit     granting;       // ACQUIRE taken, GRANT not on the wire yet
    bit     recall_sent;    // RECALL sent, RECALL_DONE not received
    bit     acquire_held;   // ACQUIRE waiting for the RECALL_DONE
    int     epoch;          // grants so far
    longint recall_edge;
    longint grant_edge;
    int     unanswered;     // READs whose FILL has not left
    int     writebacks;     // lines written back in this grant
  } region_t;

  typedef struct {
    longint     ready;
    int         kind;
    bit [28:0]  addr;
    bit [511:0] data;
    bit [1:0]   poison;
  } event_t;

  typedef struct {
    bit [2:0]   code;
    bit [28:0]  addr;
    bit         beat;
    bit         poison;
    bit [255:0] data;
    int         kind;
  } beat_t;

  region_t   regions [bit [22:0]];
  bit [22:0] owned_list [$];
  int        line_epoch [bit [28:0]];
  event_t    scheduled [$];
  beat_t     outbox [$];

  // KNOBS
  int        credit_target = 16;      // unused egress credits left with the cache, 31 at most
  int        credit_percent = 100;
  bit        egress_hold = 1'b0;
  bit        ingress_hold = 1'b0;
  bit        grant_hold = 1'b0;
  bit        fill_hold = 1'b0;
  int        grant_delay_min = 4;
  int        grant_delay_max = 30;
  int        fill_delay_min = 6;
  int        fill_delay_max = 40;
  int        recall_permille = 0;     // chance per cycle of recalling a random owned region
  bit        recall_after_grant = 1'b0;
  bit        recall_on_writeback = 1'b0;
  bit        recall_on_read = 1'b0;   // recall the region of the next READ and hold its FILL
  bit [22:0] recall_on_read_region;
  int        recall_on_read_hold = 40;
  int        junk_permille = 0;
  bit        allow_writeback_poison = 1'b0;
  bit        allow_done_poison = 1'b0;

  // COUNTS
  int        count_acquire = 0;
  int        count_read = 0;
  int        count_writeback = 0;
  int        count_release = 0;
  int        count_done = 0;
  int        count_done_poison = 0;
  int        count_writeback_poison = 0;
  int        count_grant = 0;
  int        count_fill = 0;
  int        count_recall = 0;
  int        reads_of_line [bit [28:0]];
  bit [22:0] last_done_region;
  longint    last_done_edge = 0;
  longint    last_drain = 0;
  bit        last_done_poison;
  bit        done_poison [bit [22:0]];  // poison of the latest RECALL_DONE of each region
  longint    returned_edge [bit [22:0]];  // edge that ended the latest grant of each region

  // LINK STATE
  int        out_credits = 0;         // egress credits the cache holds
  bit        credit_pending = 1'b0;
  int        in_credits = 0;          // ingress credits the home holds
  bit        writeback_open = 1'b0;   // beat 0 of a writeback seen
  bit [28:0] writeback_line;
  bit        header_known = 1'b0;     // egress header expected while valid is low
  bit [33:0] header_expected;

  initial begin
    lnk_out_credit = 1'b0;
    lnk_in_valid = 1'b0;
    lnk_in_type = '0;
    lnk_in_addr = '0;
    lnk_in_beat = 1'b0;
    lnk_in_poison = 1'b0;
    lnk_in_data = '0;
  end

  // The link controller is reset with the core, so the home forgets its grants too.
  function automatic void core_reset();
    regions.delete();
    owned_list.delete();
    line_epoch.delete();
    done_poison.delete();
    returned_edge.delete();
    scheduled.delete();
    outbox.delete();
    out_credits = 0;
    credit_pending = 1'b0;
    in_credits = 0;
    writeback_open = 1'b0;
    recall_on_read = 1'b0;
    header_known = 1'b0;
    lnk_in_valid = 1'b0;
    lnk_out_credit = 1'b0;
  endfunction

  function automatic void touch(bit [22:0] region);
    if (!regions.exists(region)) begin
      region_t fresh;
      fresh.owned = 1'b0;
      fresh.granting = 1'b0;
      fresh.recall_sent = 1'b0;
      fresh.acquire_held = 1'b0;
      fresh.epoch = 0;
      fresh.recall_edge = 0;
      fresh.grant_edge = 0;
      fresh.unanswered = 0;
      fresh.writebacks = 0;
      regions[region] = fresh;
    end
  endfunction

  function automatic bit owns(bit [22:0] region);
    return regions.exists(region) && regions[region].owned;
  endfunction

  function automatic void drop_owned(bit [22:0] region);
    foreach (owned_list[i])
      if (owned_list[i] == region) begin
        owned_list.delete(i);
        break;
      end
  endfunction

  function automatic void schedule(int kind, bit [28:0] addr, int delay, bit [511:0] data = '0, bit [1:0] poison = '0);
    event_t item;
    item.ready = cycle + delay;
    item.kind = kind;
    item.addr = addr;
    item.data = data;
    item.poison = poison;
    scheduled.push_back(item);
  endfunction

  // RECALL of a region, sent at once; returns 0 where the home protocol allows none
  function automatic bit recall(bit [22:0] region);
    beat_t item;
    if (!owns(region) || regions[region].recall_sent)
      return 1'b0;
    regions[region].recall_sent = 1'b1;
    item.code = MSG_RECALL;
    item.addr = {region, 6'd0};
    item.beat = 1'b0;
    item.poison = 1'b0;
    item.data = '0;
    item.kind = KIND_RECALL;
    outbox.push_back(item);
    count_recall++;
    return 1'b1;
  endfunction

  // The held FILL of a line goes out ahead of the other held messages.
  function automatic void fill_first(bit [28:0] line);
    foreach (scheduled[i])
      if (scheduled[i].kind == KIND_FILL && scheduled[i].addr == line) begin
        event_t item = scheduled[i];
        scheduled.delete(i);
        scheduled.push_front(item);
        return;
      end
    fail($sformatf("no FILL of line %h is waiting at the home", line));
  endfunction

  function automatic int recall_all();
    int sent = 0;
    bit [22:0] list [$] = owned_list;
    foreach (list[i])
      sent += recall(list[i]);
    return sent;
  endfunction

  function automatic longint grant_edge_of(bit [22:0] region);
    return regions.exists(region) ? regions[region].grant_edge : 0;
  endfunction

  function automatic int grants_of(bit [22:0] region);
    return regions.exists(region) ? regions[region].epoch : 0;
  endfunction

  function automatic longint returned_edge_of(bit [22:0] region);
    return returned_edge.exists(region) ? returned_edge[region] : 0;
  endfunction

  function automatic int writebacks_of(bit [22:0] region);
    return regions.exists(region) ? regions[region].writebacks : 0;
  endfunction

  function automatic void clear_writebacks(bit [22:0] region);
    if (regions.exists(region))
      regions[region].writebacks = 0;
  endfunction

  function automatic bit recall_pending();
    foreach (regions[r])
      if (regions[r].recall_sent)
        return 1'b1;
    return 1'b0;
  endfunction

  // Granted, or recalled and not yet answered
  function automatic bit region_open(bit [22:0] region);
    return regions.exists(region) && (regions[region].owned || regions[region].recall_sent);
  endfunction

  function automatic bit quiet();
    foreach (regions[r])
      if (regions[r].unanswered != 0 || regions[r].granting || regions[r].recall_sent || regions[r].acquire_held)
        return 1'b0;
    return outbox.size() == 0 && scheduled.size() == 0 && !writeback_open;
  endfunction

  // DRIVE PHASE
  function automatic void drive();
    bit guarded = core_in_reset;

    // scheduled answers join the outbox in the order they become due
    for (int i = 0; i < scheduled.size(); i++) begin
      event_t item = scheduled[i];
      if (item.ready > cycle + 1)
        continue;
      if (item.kind == KIND_GRANT && grant_hold)
        continue;
      if (item.kind == KIND_FILL && fill_hold)
        continue;
      scheduled.delete(i);
      i--;
      put_on_wire(item);
    end

    if (!guarded && recall_permille > 0 && owned_list.size() > 0 && urange(0, 999) < recall_permille)
      void'(recall(owned_list[rand32() % owned_list.size()]));

    // ingress
    lnk_in_valid = 1'b0;
    if (!guarded && !ingress_hold && outbox.size() > 0 && in_credits > 0) begin
      beat_t item = outbox.pop_front();
      bit [22:0] region = item.addr[28:6];
      lnk_in_valid = 1'b1;
      lnk_in_type = item.code;
      lnk_in_addr = item.addr;
      lnk_in_beat = item.beat;
      lnk_in_poison = item.poison;
      lnk_in_data = item.data;
      in_credits--;
      if (item.kind == KIND_RECALL)
        regions[region].recall_edge = cycle + 1;
      if (item.kind == KIND_GRANT)
        regions[region].grant_edge = cycle + 1;
      if (trace)
        $display("[%0d] link in  %0s %h beat %0d poison %0d", cycle + 1,
                 item.kind == KIND_GRANT ? "GRANT" : item.kind == KIND_FILL ? "FILL" : item.kind == KIND_RECALL ? "RECALL" : "JUNK",
                 item.addr, item.beat, item.poison);
      if (item.kind == KIND_FILL && item.beat) begin
        regions[region].unanswered--;
        count_fill++;
      end
    end
    else begin
      lnk_in_type = '0;
      lnk_in_addr = '0;
      lnk_in_beat = 1'b0;
      lnk_in_poison = 1'b0;
      lnk_in_data = '0;
    end

    // egress credits
    lnk_out_credit = 1'b0;
    credit_pending = 1'b0;
    if (!guarded && !egress_hold && out_credits < credit_target && out_credits < 31 && chance(credit_percent)) begin
      lnk_out_credit = 1'b1;
      credit_pending = 1'b1;
    end
  endfunction

  function automatic void put_on_wire(event_t item);
    beat_t first;
    bit [22:0] region = item.addr[28:6];
    first.addr = item.addr;
    first.beat = 1'b0;
    first.poison = 1'b0;
    first.data = '0;
    first.kind = item.kind;
    case (item.kind)
      KIND_GRANT: begin
        first.code = MSG_GRANT;
        outbox.push_back(first);
        regions[region].granting = 1'b0;
        regions[region].owned = 1'b1;
        regions[region].epoch++;
        regions[region].writebacks = 0;
        owned_list.push_back(region);
        count_grant++;
        if (recall_after_grant)
          void'(recall(region));
      end
      KIND_FILL: begin
        beat_t second;
        first.code = MSG_FILL;
        first.data = item.data[255:0];
        first.poison = item.poison[0];
        second = first;
        second.beat = 1'b1;
        second.data = item.data[511:256];
        second.poison = item.poison[1];
        outbox.push_back(first);
        outbox.push_back(second);
      end
      default: ;
    endcase
    if (junk_permille > 0 && urange(0, 999) < junk_permille) begin
      beat_t junk;
      junk.code = 3'(urange(3, 7));
      junk.addr = 29'(rand32());
      junk.beat = 1'(rand32());
      junk.poison = 1'(rand32());
      junk.data = rand256();
      junk.kind = KIND_JUNK;
      outbox.push_back(junk);
    end
  endfunction

  // SAMPLE PHASE
  function automatic void sample();
    longint edge_number = cycle + 1;
    bit dropped = edge_number == reset_edge;
    bit guarded = core_in_reset && edge_number > reset_edge;

    check_header(guarded, edge_number > reset_edge + 4);
    if (guarded) begin
      if (lnk_out_valid)
        fail("lnk_out_valid high during core reset");
      if (lnk_in_credit)
        fail("lnk_in_credit returned during core reset");
      return;
    end
    if (dropped)
      return;

    if (lnk_in_credit) begin
      in_credits++;
      if (in_credits > 8)
        fail($sformatf("cache returned ingress credits beyond its 8-beat buffer (%0d held by the home)", in_credits));
    end

    if (lnk_out_valid) begin
      if (out_credits == 0)
        fail($sformatf("egress beat (type %0d addr %h) sent without a credit", lnk_out_type, lnk_out_addr));
      else
        out_credits--;
      receive(edge_number);
    end
    if (credit_pending)
      out_credits++;
  endfunction

  // Like the fabric response header, the egress header is zero after a core reset until the
  // first beat, and holds the last beat's values between beats.
  function automatic void check_header(bit in_reset, bit reset_settled);
    bit [33:0] header = {lnk_out_type, lnk_out_addr, lnk_out_beat, lnk_out_poison};
    if (in_reset && !reset_settled) begin
      header_known = 1'b0;
      return;
    end
    if (in_reset) begin
      header_known = 1'b1;
      header_expected = 34'd0;
    end
    if (lnk_out_valid) begin
      header_known = 1'b1;
      header_expected = header;
    end
    else if (header_known && header !== header_expected)
      fail($sformatf("egress header type %0d addr %h beat %b poison %b with valid low, expected type %0d addr %h beat %b poison %b",
                     lnk_out_type, lnk_out_addr, lnk_out_beat, lnk_out_poison, header_expected[33:31],
                     header_expected[30:2], header_expected[1], header_expected[0]));
  endfunction

  function automatic void receive(longint edge_number);
    bit [28:0] line = lnk_out_addr;
    bit [22:0] region = lnk_out_addr[28:6];
    string what = $sformatf("%0s %h", message_name(lnk_out_type), lnk_out_addr);

    if (writeback_open && !(lnk_out_type == MSG_WRITEBACK && lnk_out_beat && line == writeback_line)) begin
      fail($sformatf("%0s between the two beats of the writeback of line %h", what, writeback_line));
      writeback_open = 1'b0;
    end
    if (lnk_out_type != MSG_WRITEBACK && lnk_out_data != 0)
      fail($sformatf("%0s carries nonzero data", what));
    if (lnk_out_type inside {MSG_ACQUIRE, MSG_READ, MSG_RELEASE} && lnk_out_poison)
      fail($sformatf("%0s carries poison", what));
    if (lnk_out_type inside {MSG_ACQUIRE, MSG_RELEASE, MSG_RECALL_DONE} && lnk_out_addr[5:0] != 0)
      fail($sformatf("%0s: region message with line bits set", what));
    touch(region);
    if (trace)
      $display("[%0d] link out %0s beat %0d poison %0d", edge_number, what, lnk_out_beat, lnk_out_poison);

    case (lnk_out_type)
      MSG_ACQUIRE: begin
        count_acquire++;
        if (regions[region].owned || regions[region].granting || regions[region].acquire_held)
          fail($sformatf("ACQUIRE of region %h, which is already granted or being granted", region));
        else if (regions[region].recall_sent)
          regions[region].acquire_held = 1'b1;
        else begin
          regions[region].granting = 1'b1;
          schedule(KIND_GRANT, {region, 6'd0}, urange(grant_delay_min, grant_delay_max));
        end
      end

      MSG_READ: begin
        count_read++;
        if (reads_of_line.exists(line))
          reads_of_line[line]++;
        else
          reads_of_line[line] = 1;
        if (!regions[region].owned)
          fail($sformatf("READ of line %h in region %h, which the cache does not own", line, region));
        else begin
          int delay = urange(fill_delay_min, fill_delay_max);
          regions[region].unanswered++;
          line_epoch[line] = regions[region].epoch;
          if (recall_on_read && region == recall_on_read_region) begin
            recall_on_read = 1'b0;
            void'(recall(region));
            delay = recall_on_read_hold;
          end
          schedule(KIND_FILL, line, delay, home_line(line), home_line_poison(line));
        end
      end

      MSG_WRITEBACK: begin
        if (!regions[region].owned)
          fail($sformatf("WRITEBACK of line %h in region %h, which the cache does not own", line, region));
        else if (!line_epoch.exists(line) || line_epoch[line] != regions[region].epoch)
          fail($sformatf("WRITEBACK of line %h, which was not filled during the current grant", line));
        if (lnk_out_beat != writeback_open)
          fail($sformatf("WRITEBACK of line %h: beat %0d out of order", line, lnk_out_beat));
        if (lnk_out_poison) begin
          count_writeback_poison++;
          if (!allow_writeback_poison && !(beat_error_may.exists(line) && beat_error_may[line][lnk_out_beat])
              && !(beat_error_must.exists(line) && beat_error_must[line][lnk_out_beat]))
            fail($sformatf("WRITEBACK of line %h beat %0d poisoned with no error injected", line, lnk_out_beat));
        end
        ref_check_writeback(line, lnk_out_beat, lnk_out_data, lnk_out_poison);
        begin
          bit [511:0] value = home_line(line);
          bit [1:0] poison = home_line_poison(line);
          value[256*lnk_out_beat +: 256] = lnk_out_data;
          poison[lnk_out_beat] = lnk_out_poison;
          home_mem[line] = value;
          home_poison[line] = poison;
        end
        if (!lnk_out_beat) begin
          writeback_open = 1'b1;
          writeback_line = line;
        end
        else begin
          writeback_open = 1'b0;
          count_writeback++;
          regions[region].writebacks++;
          if (recall_on_writeback)
            void'(recall(region));
        end
      end

      MSG_RELEASE: begin
        count_release++;
        if (!regions[region].owned)
          fail($sformatf("RELEASE of region %h, which the cache does not own", region));
        else begin
          if (regions[region].unanswered != 0)
            fail($sformatf("RELEASE of region %h while %0d of its READs have no FILL yet", region,
                           regions[region].unanswered));
          regions[region].owned = 1'b0;
          drop_owned(region);
          returned_edge[region] = edge_number;
        end
      end

      MSG_RECALL_DONE: begin
        count_done++;
        if (!regions[region].recall_sent)
          fail($sformatf("RECALL_DONE of region %h with no RECALL outstanding", region));
        else begin
          if (regions[region].unanswered != 0)
            fail($sformatf("RECALL_DONE of region %h while %0d of its READs have no FILL yet", region,
                           regions[region].unanswered));
          if (lnk_out_poison) begin
            count_done_poison++;
            if (!allow_done_poison)
              fail($sformatf("RECALL_DONE of region %h reports lost data with no error injected", region));
          end
          last_done_region = region;
          last_done_edge = edge_number;
          last_done_poison = lnk_out_poison;
          done_poison[region] = lnk_out_poison;
          last_drain = edge_number - regions[region].recall_edge;
          regions[region].recall_sent = 1'b0;
          if (regions[region].owned) begin
            regions[region].owned = 1'b0;
            drop_owned(region);
            returned_edge[region] = edge_number;
          end
          if (regions[region].acquire_held) begin
            regions[region].acquire_held = 1'b0;
            regions[region].granting = 1'b1;
            schedule(KIND_GRANT, {region, 6'd0}, urange(grant_delay_min, grant_delay_max));
          end
        end
      end

      default:
        fail($sformatf("egress message with undefined type %0d", lnk_out_type));
    endcase
  endfunction

  function automatic string message_name(bit [2:0] code);
    case (code)
      MSG_ACQUIRE: return "ACQUIRE";
      MSG_READ: return "READ";
      MSG_WRITEBACK: return "WRITEBACK";
      MSG_RELEASE: return "RELEASE";
      MSG_RECALL_DONE: return "RECALL_DONE";
      default: return "UNDEFINED";
    endcase
  endfunction

endmodule
