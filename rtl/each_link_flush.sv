module each_link_flush (
  input  logic clk_fab,
  input  logic clk_core,
  input  logic rst_core_pin_n,
  input  logic rst_fab_pin_n,
  input  logic fab_link_rst_n,
  input  logic core_link_rst_n,
  input  logic fab_rst_n,
  input  logic core_rst_n,
  input  logic test_mode,

  output logic fab_open,
  output logic fab_zero,
  output logic core_open,
  output logic core_flush
);

  // flush request, set at once by either reset pin
  // The flop is read only through the synchronizer below. It is cleared when a
  // flush starts, and during a flush only once both the acknowledge and the
  // request have been seen, so a reset that arrives after a flush has started
  // either starts another flush or is cleared at least six clk_fab edges
  // before the zeroing.
  logic flush_pin_n;
  logic request;
  logic request_clear;
  logic request_clk;
  logic request_seen;

  assign flush_pin_n = rst_core_pin_n & rst_fab_pin_n;

  each_clock_gate u_request_gate (
    .clk         (clk_fab),
    .enable      (request_clear),
    .test_enable (test_mode),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk or negedge flush_pin_n) begin
    if (!flush_pin_n) begin
      request <= 1'b1;
    end else begin
      request <= 1'b0;
    end
  end

  each_sync u_request_sync (
    .clk   (clk_fab),
    .rst_n (fab_link_rst_n),
    .d     (request),
    .q     (request_seen)
  );

  // fabric side, master of a four-phase handshake
  // The fabric reset reaches this side only through the request flop, so the
  // side closes at a clk_fab edge and its FIFO pointers never see an
  // asynchronous change.
  logic fab_pending;
  logic flush_request;
  logic releasing;
  logic acknowledge_seen;
  logic fab_start;
  logic [2:0] request_history;

  assign fab_start = !flush_request && !releasing && (request_seen || fab_pending);
  assign fab_zero = flush_request && acknowledge_seen && !request_seen && request_history == 3'b000;
  assign request_clear = fab_start || (flush_request && acknowledge_seen && request_seen);

  always_ff @(posedge clk_fab or negedge fab_link_rst_n) begin
    if (!fab_link_rst_n) begin
      flush_request <= 1'b0;
      releasing <= 1'b0;
      request_history <= 3'b000;
    end else begin
      request_history <= {request_history[1:0], request_seen};
      if (fab_start) begin
        flush_request <= 1'b1;
      end else if (fab_zero) begin
        flush_request <= 1'b0;
        releasing <= 1'b1;
      end else if (releasing && !acknowledge_seen) begin
        releasing <= 1'b0;
      end
    end
  end

  // the side stays closed after the link reset until the first flush
  always_ff @(posedge clk_fab or negedge fab_link_rst_n) begin
    if (!fab_link_rst_n) begin
      fab_pending <= 1'b1;
    end else if (fab_zero) begin
      fab_pending <= 1'b0;
    end
  end

  each_sync u_acknowledge_sync (
    .clk   (clk_fab),
    .rst_n (fab_link_rst_n),
    .d     (core_flush),
    .q     (acknowledge_seen)
  );

  // scan mode opens the link with the reset pins
  assign fab_open = test_mode ? fab_rst_n : !fab_pending && !request_seen && !flush_request;

  // core side, which flushes while the request is raised and acknowledges
  // The core reset is taken through a synchronizer, so that the handshake
  // flops and core_open change only at clk_core edges.
  logic flush_request_seen;
  logic core_run;
  logic core_run_last;
  logic core_pending;
  logic core_armed;
  logic [2:0] core_age;
  logic core_start;
  logic core_leave;

  each_sync u_flush_request_sync (
    .clk   (clk_core),
    .rst_n (core_link_rst_n),
    .d     (flush_request),
    .q     (flush_request_seen)
  );

  each_sync u_core_run_sync (
    .clk   (clk_core),
    .rst_n (core_link_rst_n),
    .d     (core_rst_n),
    .q     (core_run)
  );

  // core side's request flop, active low, set at once by either reset pin like
  // the one in clk_fab, read only through the synchronizer below, and cleared
  // once that synchronizer shows it with both pins high. Like the core reset,
  // it is in force during the link reset, so its release after that reset is
  // no new request.
  // A card controller that shares rst_fab_n may clear cmd_valid and cmd_data
  // at once with the pin, so the command word recorded at the clk_fab edge
  // that meets the fall may hold any value. Its pointer is published at the
  // next clk_fab edge, 10 ns after this flop is set, and crosses through a
  // synchronizer of the same length, so the side closes on this flop no later
  // than the edge at which it could first read that word.
  logic request_core_n;
  logic request_core_clk;
  logic request_core_seen_n;
  logic request_core_last_n;

  each_clock_gate u_request_core_gate (
    .clk         (clk_core),
    .enable      (!request_core_seen_n),
    .test_enable (test_mode),
    .gclk        (request_core_clk)
  );

  always_ff @(posedge request_core_clk or negedge flush_pin_n) begin
    if (!flush_pin_n) begin
      request_core_n <= 1'b0;
    end else begin
      request_core_n <= 1'b1;
    end
  end

  each_sync u_request_core_sync (
    .clk   (clk_core),
    .rst_n (core_link_rst_n),
    .d     (request_core_n),
    .q     (request_core_seen_n)
  );

  assign core_start = !core_flush && flush_request_seen;
  assign core_leave = core_flush && !flush_request_seen;

  always_ff @(posedge clk_core or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      core_flush <= 1'b0;
    end else if (core_start) begin
      core_flush <= 1'b1;
    end else if (core_leave) begin
      core_flush <= 1'b0;
    end
  end

  // A reset of either domain keeps the side closed until a flush ends whose
  // request is seen high six clk_core edges or more after the core run
  // synchronizer, or the request synchronizer, first saw the reset. A flush that zeroes up to three clk_fab edges after the reset may
  // not yet have seen its request, and then reopens the fabric side for words
  // that the next flush discards; one that clears the reset's request zeroes
  // six clk_fab edges after that. The age lies between the two.
  logic core_cut;

  assign core_cut = (core_run_last && !core_run) || (request_core_last_n && !request_core_seen_n);

  always_ff @(posedge clk_core or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      core_run_last <= 1'b0;
      request_core_last_n <= 1'b0;
      core_pending <= 1'b1;
      core_armed <= 1'b0;
      core_age <= 3'd5;
    end else begin
      core_run_last <= core_run;
      request_core_last_n <= request_core_seen_n;

      if (!core_run || !request_core_seen_n) begin
        core_pending <= 1'b1;
      end else if (core_leave && core_armed) begin
        core_pending <= 1'b0;
      end

      if (core_cut) begin
        core_age <= 3'd0;
      end else if (core_age != 3'd5) begin
        core_age <= core_age + 3'd1;
      end

      if (core_cut) begin
        core_armed <= 1'b0;
      end else if (core_leave) begin
        core_armed <= 1'b0;
      end else if (core_pending && flush_request_seen && core_age == 3'd5) begin
        core_armed <= 1'b1;
      end
    end
  end

  assign core_open = test_mode ? core_rst_n : core_run && request_core_seen_n && !core_pending && !core_flush;

  // handshake order
  assert property (@(posedge clk_fab) disable iff (!fab_link_rst_n || test_mode)
    fab_zero |-> acknowledge_seen && core_flush);
  assert property (@(posedge clk_fab) disable iff (!fab_link_rst_n || test_mode)
    fab_start |-> !acknowledge_seen);
  assert property (@(posedge clk_fab) disable iff (!fab_link_rst_n || test_mode)
    flush_request |-> !fab_open);
  assert property (@(posedge clk_core) disable iff (!core_link_rst_n || test_mode)
    $rose(core_flush) |-> flush_request && !fab_open);
  assert property (@(posedge clk_core) disable iff (!core_link_rst_n || test_mode)
    core_flush |-> !core_open);
  assert property (@(posedge clk_core) disable iff (!core_link_rst_n || test_mode)
    !request_core_seen_n |-> !core_open);

endmodule
