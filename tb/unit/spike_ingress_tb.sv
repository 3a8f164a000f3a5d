module spike_ingress_tb;
  import router_pkg::*;

  localparam int CYCLES = 40000;
  localparam int WINDOW = 4000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  logic [3:0]          core_spike_valid;
  logic [63:0]         core_spike_data;
  logic [3:0]          core_spike_ready;
  logic                tick_parity;
  logic                tick_advance_now;
  logic                up_valid;
  logic [UP_WIDTH-1:0] up_data;
  logic                up_credit;

  spike_ingress u_spike_ingress (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .core_spike_valid(core_spike_valid),
    .core_spike_data(core_spike_data),
    .core_spike_ready(core_spike_ready),
    .tick_parity(tick_parity),
    .tick_advance_now(tick_advance_now),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_credit(up_credit)
  );

  typedef struct {
    logic [15:0] spike;
    int          tick;
    int          accepted;
  } accepted_t;

  int          cycle;
  int          errors;
  int          tick;
  int          markers;
  int          markers_alone;
  int          markers_riding;
  int          advance_transfers;
  int          in_flight;
  int          owed;
  int          credit_stall;
  int          advance_wait;
  int          offer_rate;
  int          window_items;
  int          window_start;
  bit          streaming;
  bit          draining;
  bit          offering [4];
  logic [15:0] spike_q [4];
  accepted_t   accepted_spikes [4][$];

  task automatic fail(string message);
    errors++;
    $display("ERROR cycle %0d tick %0d: %s", cycle, tick, message);
  endtask

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      core_spike_valid[c] = offering[c];
      core_spike_data[16*c +: 16] = spike_q[c];
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin

      // spikes accepted at this edge take the tick before the advance
      for (int c = 0; c < 4; c++) begin
        if (core_spike_valid[c] && core_spike_ready[c]) begin
          accepted_t spike;
          spike.spike = spike_q[c];
          spike.tick = tick;
          spike.accepted = cycle;
          accepted_spikes[c].push_back(spike);
          if (tick_advance_now)
            advance_transfers++;
        end
      end

      // uplink items
      if (up_valid) begin
        in_flight++;
        owed++;
        if (in_flight > UP_CREDITS)
          fail("item sent without a credit");
        if (up_data[20]) begin
          markers++;
          if (markers > tick)
            fail("marker without an advance");
          if (up_data[18] !== 1'(markers))
            fail("marker with the wrong parity");
          for (int c = 0; c < 4; c++)
            for (int i = 0; i < accepted_spikes[c].size(); i++)
              if (accepted_spikes[c][i].tick < markers)
                fail("marker ahead of a spike of the old tick");
          if (up_data[19]) begin
            markers_riding++;
          end else begin
            markers_alone++;
            for (int c = 0; c < 4; c++)
              for (int i = 0; i < accepted_spikes[c].size(); i++)
                if (accepted_spikes[c][i].accepted <= cycle - 3)
                  fail("marker took a cycle from a waiting spike");
          end
        end
        if (up_data[19]) begin
          int c;
          c = int'(up_data[17:16]);
          window_items++;
          if (accepted_spikes[c].size() == 0) begin
            fail("spike that was never accepted");
          end else begin
            accepted_t spike;
            spike = accepted_spikes[c].pop_front();
            if (up_data[15:0] !== spike.spike)
              fail("spike data or order differs");
            if (up_data[18] !== 1'(spike.tick))
              fail("spike with the wrong parity");
            if (spike.tick != markers)
              fail("spike on the wrong side of a marker");
          end
        end else if (!up_data[20]) begin
          fail("item with neither spike nor marker");
        end
      end

      // credits, with stalls
      up_credit <= 1'b0;
      if (credit_stall != 0) begin
        credit_stall--;
      end else if (owed != 0 && (streaming || $urandom_range(3) != 0)) begin
        up_credit <= 1'b1;
        owed--;
        in_flight--;
      end
      if (!streaming && $urandom_range(300) == 0)
        credit_stall = $urandom_range(40);

      // tick advance, only once the marker of the last one has left
      tick_advance_now <= 1'b0;
      if (tick_advance_now) begin
        tick++;
        tick_parity <= ~tick_parity;
        advance_wait = $urandom_range(2) == 0 ? $urandom_range(3) : $urandom_range(60);
      end else if (markers == tick && !streaming && !draining) begin
        if (advance_wait != 0)
          advance_wait--;
        else
          tick_advance_now <= 1'b1;
      end

      // cores
      for (int c = 0; c < 4; c++) begin
        if (core_spike_valid[c] && core_spike_ready[c])
          offering[c] <= 1'b0;
        if (!offering[c] || core_spike_ready[c]) begin
          if (streaming || (!draining && $urandom_range(99) < offer_rate)) begin
            offering[c] <= 1'b1;
            spike_q[c] <= 16'($urandom);
          end
        end
      end
      if ($urandom_range(500) == 0)
        offer_rate = $urandom_range(100);
    end
    cycle++;
  end

  initial begin
    cycle = 0;
    errors = 0;
    tick = 0;
    markers = 0;
    markers_alone = 0;
    markers_riding = 0;
    advance_transfers = 0;
    in_flight = 0;
    owed = 0;
    credit_stall = 0;
    advance_wait = 5;
    offer_rate = 30;
    streaming = 1'b0;
    draining = 1'b0;
    up_credit = 1'b0;
    tick_parity = 1'b0;
    tick_advance_now = 1'b0;
    for (int c = 0; c < 4; c++) begin
      offering[c] = 1'b0;
      spike_q[c] = '0;
    end

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (CYCLES) @(posedge clk);

    // full rate with every core offering and credits returned at once
    wait (markers == tick);
    streaming = 1'b1;
    repeat (100) @(posedge clk);
    window_items = 0;
    window_start = cycle;
    repeat (WINDOW) @(posedge clk);
    $display("FIGURE uplink_spikes_per_cycle %.3f", real'(window_items) / real'(cycle - window_start));
    if (window_items < WINDOW * 95 / 100)
      fail("uplink below one spike per cycle while streaming");

    // drain
    streaming = 1'b0;
    draining = 1'b1;
    repeat (300) @(posedge clk);
    for (int c = 0; c < 4; c++)
      if (accepted_spikes[c].size() != 0)
        fail($sformatf("core %0d has %0d spikes that never left", c, accepted_spikes[c].size()));
    if (markers != tick)
      fail($sformatf("%0d markers for %0d advances", markers, tick));
    if (markers_alone == 0 || markers_riding == 0 || advance_transfers == 0)
      fail("a marker case was not reached");

    $display("advances %0d, markers alone %0d, riding %0d, transfers in the advance cycle %0d",
             tick, markers_alone, markers_riding, advance_transfers);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
