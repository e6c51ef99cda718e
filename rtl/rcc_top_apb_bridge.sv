// APB4 completer that hands each access to the core domain by request and acknowledge.
module rcc_top_apb_bridge (
  // APB DOMAIN
  input  logic        apb_pclk,
  input  logic        apb_rst_n,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE DOMAIN
  input  logic        clk,
  input  logic        rst_n,
  input  logic        init_done,
  output logic        access,
  output logic        access_write,
  output logic [9:0]  access_address,   // word address
  output logic [31:0] access_wdata,
  output logic [3:0]  access_strobe,
  input  logic [31:0] access_rdata,
  input  logic        access_error
);

  // APB SIDE
  logic        request;
  logic        waiting;
  logic [1:0]  settle;
  logic        acknowledge_sync;
  logic        ready_sync;
  logic        access_phase;
  logic        acknowledge;
  logic [31:0] core_rdata;
  logic        core_error;

  rcc_sync #(
    .WIDTH       (2),
    .RESET_VALUE (2'b00)
  ) u_apb_sync (
    .clk   (apb_pclk),
    .rst_n (apb_rst_n),
    .d     ({acknowledge, init_done}),
    .q     ({acknowledge_sync, ready_sync})
  );

  assign access_phase = apb_psel && apb_penable && !apb_pready;

  // After an APB reset the bridge waits until its synchronizers show the core
  // side again, so that the acknowledge of a dropped access is not taken for
  // the next one; a new request goes out only with the acknowledge low.
  always_ff @(posedge apb_pclk) begin
    if (!apb_rst_n) begin
      request <= 1'b0;
      waiting <= 1'b0;
      settle <= 2'd0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= 1'b0;
      if (settle != 2'd3) begin
        settle <= settle + 2'd1;
      end
      if (!waiting) begin
        if (access_phase && settle == 2'd3 && !acknowledge_sync) begin
          if (ready_sync) begin
            request <= 1'b1;
            waiting <= 1'b1;
          end else begin
            apb_pready <= 1'b1;
            apb_pslverr <= 1'b1;
            apb_prdata <= 32'd0;
          end
        end
      end else if (acknowledge_sync) begin
        request <= 1'b0;
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= core_error;
        apb_prdata <= core_rdata;
      end else if (!ready_sync) begin
        request <= 1'b0;
        waiting <= 1'b0;
        apb_pready <= 1'b1;
        apb_pslverr <= 1'b1;
        apb_prdata <= 32'd0;
      end
    end
  end

  // Held from the request until the next access, read by the core domain
  always_ff @(posedge apb_pclk) begin
    if (!waiting && access_phase && settle == 2'd3 && !acknowledge_sync && ready_sync) begin
      access_write <= apb_pwrite;
      access_address <= apb_paddr[11:2];
      access_wdata <= apb_pwdata;
      access_strobe <= apb_pstrb;
    end
  end

  // CORE SIDE
  logic request_sync;

  rcc_sync #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_core_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The result registers change only at an access, and an access waits for the
  // end of initialization, so they hold still whenever the APB side may take
  // them on an acknowledge, a late one from before a core reset included.
  assign access = request_sync && !acknowledge && init_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      if (access) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (access) begin
      core_rdata <= access_rdata;
      core_error <= access_error;
    end
  end

endmodule
