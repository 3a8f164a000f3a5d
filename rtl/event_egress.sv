module event_egress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        walk_valid,
  input  logic [1:0]  walk_core,
  input  logic [15:0] walk_event,
  output logic [3:0]  core_room,

  output logic [3:0]  core_event_valid,
  output logic [63:0] core_event_data,
  input  logic [3:0]  core_event_ready,

  output logic        egress_empty
);

  localparam int DEPTH = 4;

  logic [3:0] push;
  logic [3:0] pop;
  logic [3:0] fifo_empty;
  logic       egress_busy;
  logic       egress_active;
  logic       egress_clk;

  // checks, from the first reset on, because the state before it is random
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // egress branch
  // The egress sleeps from the second cycle without an event in its FIFOs or
  // output registers and with no push, which lets room take its last value.
  assign egress_active = walk_valid || egress_busy;

  clock_gate u_egress_gate (
    .clk(clk),
    .enable(egress_active || !rst_n),
    .scan_en(scan_en),
    .gated_clk(egress_clk)
  );

  always_ff @(posedge egress_clk or negedge rst_n) begin
    if (!rst_n)
      egress_busy <= 1'b1;
    else
      egress_busy <= walk_valid || !egress_empty;
  end

  for (genvar c = 0; c < 4; c++) begin : g_core
    logic [DEPTH-1:0][15:0] entry;
    logic [DEPTH-1:0]       entry_clk;
    logic [1:0]             write_pointer;
    logic [1:0]             read_pointer;
    logic [2:0]             count;
    logic                   room;
    logic                   event_valid;
    logic [15:0]            event_data;
    logic                   data_clk;
    logic                   control_load;
    logic                   control_clk;

    assign push[c] = walk_valid && walk_core == 2'(c);

    // fifo storage
    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      clock_gate u_entry_gate (
        .clk(egress_clk),
        .enable((push[c] && write_pointer == 2'(e)) || !rst_n),
        .scan_en(scan_en),
        .gated_clk(entry_clk[e])
      );

      logic [15:0] value;

      always_ff @(posedge entry_clk[e] or negedge rst_n) begin
        if (!rst_n)
          value <= '0;
        else
          value <= walk_event;
      end

      assign entry[e] = value;
    end

    // fifo control
    assign fifo_empty[c] = count == 3'd0;

    assign control_load = push[c] || pop[c];

    clock_gate u_control_gate (
      .clk(egress_clk),
      .enable(control_load || !rst_n),
      .scan_en(scan_en),
      .gated_clk(control_clk)
    );

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (push[c])
          write_pointer <= write_pointer + 2'd1;
        if (pop[c])
          read_pointer <= read_pointer + 2'd1;
        count <= count + 3'(push[c]) - 3'(pop[c]);
      end
    end

    // When core_room is high in a cycle, a push in that cycle finds a free
    // entry. It counts every push of the cycles before, but an entry freed in
    // cycle n shows only from cycle n+2, to keep core_event_ready off this path.
    always_ff @(posedge egress_clk or negedge rst_n) begin
      if (!rst_n)
        room <= 1'b0;
      else
        room <= count + 3'(push[c]) < 3'(DEPTH);
    end

    assign core_room[c] = room;

    no_push_when_full: assert property (@(posedge clk) disable iff (!rst_n || !reset_seen)
      push[c] |-> count != 3'(DEPTH));

    // output registers
    // core_event_ready enters the next state directly, so an event taken at an
    // edge is replaced at that edge and never offered twice.
    assign pop[c] = ~fifo_empty[c] & (~event_valid | core_event_ready[c]);

    always_ff @(posedge egress_clk or negedge rst_n) begin
      if (!rst_n)
        event_valid <= 1'b0;
      else
        event_valid <= ~fifo_empty[c] | (event_valid & ~core_event_ready[c]);
    end

    clock_gate u_data_gate (
      .clk(egress_clk),
      .enable(pop[c] || !rst_n),
      .scan_en(scan_en),
      .gated_clk(data_clk)
    );

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n)
        event_data <= '0;
      else
        event_data <= entry[read_pointer];
    end

    assign core_event_valid[c] = event_valid;
    assign core_event_data[16*c +: 16] = event_data;
  end

  assign egress_empty = &fifo_empty & ~|core_event_valid;

endmodule
