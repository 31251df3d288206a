// Register ring node
module bf_ring (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_rst_n_pin,
  input  logic        ring_in,
  input  logic        ring_update,
  output logic        ring_out,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        rst_n_pin,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        req_valid,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic [31:0] resp_rdata
);

  localparam int FRAME_W = 41;
  localparam logic [2:0] REFILL_CYCLES = 3'd5;

  // ring domain
  logic [FRAME_W-1:0] frame;
  logic [FRAME_W-1:0] request;
  logic [FRAME_W-1:0] response;
  logic               request_send;
  logic               request_toggle;
  logic               pending;
  logic               answered;
  logic [31:0]        answer_data;
  logic               core_rst_ring_n;
  logic               core_running;
  logic               answer_toggle_sync;
  logic               answer_toggle_ref;
  logic               answer_take;

  // core domain
  logic               ring_rst_core_n;
  logic               ring_running;
  logic               request_toggle_sync;
  logic               request_toggle_ref;
  logic [2:0]         core_guard;
  logic               request_take;
  logic               answer_load;
  logic               answer_ready;
  logic               answer_toggle;
  logic [31:0]        answer_hold;

  // shift the frame, load the response on update
  assign response = answered ? {1'b1, request[39:32], answer_data} : '0;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      frame <= '0;
    end else if (ring_update) begin
      frame <= response;
    end else begin
      frame <= {frame[FRAME_W-2:0], ring_in};
    end
  end

  assign ring_out = frame[FRAME_W-1];

  // The request word has no reset, so that a ring reset can never change it
  // while the core side is loading it.
  always_ff @(posedge ring_clk) begin
    if (ring_update) begin
      request <= frame;
    end
  end

  // see the core reset in the ring domain
  bf_reset_sync u_core_rst_ring (
    .clk      (ring_clk),
    .rst_n_in (rst_n_pin),
    .test_mode(test_mode),
    .rst_n_out(core_rst_ring_n)
  );

  // Use the core reset as data only after a second synchronizer, so that the
  // toggle and the pending flag see it on the same edge. The synchronizer
  // has no reset, so that it is valid as soon as the ring leaves its reset.
  bf_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_core_rst_ring_sync (
    .clk  (ring_clk),
    .rst_n(1'b1),
    .d    (core_rst_ring_n),
    .q    (core_running)
  );

  // Send nothing while the core is in reset as the ring sees it, so that the
  // core never takes a request in the first cycles after its own reset.
  assign request_send = ring_update & core_running;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      request_toggle <= 1'b0;
    end else if (request_send) begin
      request_toggle <= ~request_toggle;
    end
  end

  // synchronize the answer toggle
  bf_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_answer_sync (
    .clk  (ring_clk),
    .rst_n(ring_rst_n),
    .d    (answer_toggle),
    .q    (answer_toggle_sync)
  );

  // The answer toggle is reset only with the ring, so neither a core reset
  // nor the end of one can move it and answers need no guard.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      answer_toggle_ref <= 1'b0;
    end else begin
      answer_toggle_ref <= answer_toggle_sync;
    end
  end

  assign answer_take = answer_toggle_sync != answer_toggle_ref;

  // An update in the same edge as an answer starts a new request, so the
  // late answer is dropped and the old request reports VALID = 0.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      pending <= 1'b0;
      answered <= 1'b0;
      answer_data <= '0;
    end else if (ring_update) begin
      pending <= request_send;
      answered <= 1'b0;
    end else if (answer_take && pending) begin
      pending <= 1'b0;
      answered <= 1'b1;
      answer_data <= answer_hold;
    end
  end

  // see the ring reset in the core domain
  bf_reset_sync u_ring_rst_core (
    .clk      (clk),
    .rst_n_in (ring_rst_n_pin),
    .test_mode(test_mode),
    .rst_n_out(ring_rst_core_n)
  );

  // The asynchronous copy only resets the answer toggle. As data the core
  // takes a synchronized copy, which has no reset, so that it is valid as
  // soon as the core leaves its own reset.
  bf_sync #(
    .WIDTH (1),
    .STAGES(2)
  ) u_ring_rst_sync (
    .clk  (clk),
    .rst_n(1'b1),
    .d    (ring_rst_core_n),
    .q    (ring_running)
  );

  // The request toggle takes four stages, two more than the ring reset, so
  // the toggle that a ring reset clears never arrives before the reset
  // does, even where the reset's copy comes up to a cycle later and its
  // first stage resolves late.
  bf_sync #(
    .WIDTH (1),
    .STAGES(4)
  ) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request_toggle),
    .q    (request_toggle_sync)
  );

  // hold off requests during and after either reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_guard <= REFILL_CYCLES;
      request_toggle_ref <= 1'b0;
    end else begin
      request_toggle_ref <= request_toggle_sync;
      if (!ring_running) begin
        core_guard <= REFILL_CYCLES;
      end else if (core_guard != 3'd0) begin
        core_guard <= core_guard - 3'd1;
      end
    end
  end

  assign request_take = (request_toggle_sync != request_toggle_ref) & (core_guard == 3'd0) & ring_running;

  // load the request into the core domain
  logic request_gclk;
  logic answer_gclk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      answer_load <= 1'b0;
      answer_ready <= 1'b0;
    end else begin
      req_valid <= request_take;
      answer_load <= req_valid;
      answer_ready <= answer_load;
    end
  end

  bf_clock_gate u_request_gate (
    .clk    (clk),
    .rst_n  (rst_n),
    .enable (request_take),
    .test_en(scan_en),
    .gclk   (request_gclk)
  );

  always_ff @(posedge request_gclk or negedge rst_n) begin
    if (!rst_n) begin
      req_write <= 1'b0;
      req_addr <= '0;
      req_wdata <= '0;
    end else begin
      req_write <= request[40];
      req_addr <= request[39:32];
      req_wdata <= request[31:0];
    end
  end

  // return the answer
  // The word has no reset and must survive a core reset, so its gate stays shut during one.
  bf_clock_gate u_answer_gate (
    .clk    (clk),
    .rst_n  (1'b1),
    .enable (answer_load),
    .test_en(scan_en),
    .gclk   (answer_gclk)
  );

  always_ff @(posedge answer_gclk) begin
    answer_hold <= resp_rdata;
  end

  // Reset the answer toggle with the ring alone, so that an answer on its way
  // survives a core reset. It flips a cycle after the word is held, so a core
  // reset that lands on the load clears answer_ready and drops the answer whole.
  always_ff @(posedge clk or negedge ring_rst_core_n) begin
    if (!ring_rst_core_n) begin
      answer_toggle <= 1'b0;
    end else if (answer_ready) begin
      answer_toggle <= ~answer_toggle;
    end
  end

endmodule
