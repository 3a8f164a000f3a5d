module dma_passthrough_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic dma_clk = 1'b0;
  logic dma_rst_pin_n = 1'b0;
  logic dma_sync_rst_n;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;

  initial begin
    forever begin
      #5.0 dma_clk = ~dma_clk;
    end
  end

  reset_sync u_dma_reset_sync (
    .clk(dma_clk),
    .test_mode(test_mode),
    .rst_in_n(dma_rst_pin_n),
    .rst_out_n(dma_sync_rst_n)
  );

  logic [135:0] eastbound_in = '0;
  logic [135:0] eastbound_out;
  logic [39:0]  westbound_in = '0;
  logic [39:0]  westbound_out;

  dma_passthrough dut (
    .dma_clk(dma_clk),
    .dma_rst_n(dma_sync_rst_n),
    .scan_en(scan_en),
    .eastbound_in(eastbound_in),
    .eastbound_out(eastbound_out),
    .westbound_in(westbound_in),
    .westbound_out(westbound_out)
  );

  // misses
  int misses = 0;
  int compared = 0;
  int reset_cycles = 0;
  int data_cycles = 0;

  // the first twenty misses, then the first of each further case
  string last_case = "";

  task automatic miss(input string case_label, input string text);
    misses++;
    if (misses <= 20 || (case_label != last_case && misses <= 2000)) begin
      $error("miss: %s", text);
    end
    last_case = case_label;
  endtask

  function automatic int first_wrong_bit(input logic [135:0] actual, input logic [135:0] expected, input int width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if (actual[bit_index] !== expected[bit_index]) begin
        return bit_index;
      end
    end
    return -1;
  endfunction

  // reference: the synchronizer's two flops, then two stages that carry the
  // case label of each word with it
  string        input_label = "power-up";
  logic         sync_capture = 1'bx;
  logic         sync_hold = 1'bx;
  logic         known = 1'b0;
  logic         load;
  logic [135:0] east_entry;
  logic [135:0] east_exit;
  logic [39:0]  west_entry;
  logic [39:0]  west_exit;
  string        entry_label;
  string        exit_label;

  task automatic clear_reference();
    east_entry = '0;
    east_exit = '0;
    west_entry = '0;
    west_exit = '0;
    entry_label = "reset";
    exit_label = "reset";
  endtask

  always @(posedge dma_clk) begin
    load = test_mode ? dma_rst_pin_n : (sync_hold & sync_capture);
    if (load === 1'b1) begin
      east_exit = east_entry;
      east_entry = eastbound_in;
      west_exit = west_entry;
      west_entry = westbound_in;
      exit_label = entry_label;
      entry_label = input_label;
    end else if (load === 1'b0) begin
      clear_reference();
      known = 1'b1;
    end else begin
      known = 1'b0;
    end
    sync_hold = sync_capture;
    sync_capture = dma_rst_pin_n;
  end

  // in test mode the port clears both stages as it falls
  always @(negedge dma_rst_pin_n) begin
    if (test_mode === 1'b1 && known) begin
      clear_reference();
      #0.01;
      check_outputs("as dma_rst_n falls in test mode");
    end
  end

  string mode = "func";

  task automatic check_outputs(input string moment);
    int wrong;
    compared++;
    if (eastbound_out !== east_exit) begin
      wrong = first_wrong_bit(eastbound_out, east_exit, 136);
      miss(exit_label, $sformatf("%s in %s, case %s: eastbound_out %h, expected %h, first wrong bit %0d",
        moment, mode, exit_label, eastbound_out, east_exit, wrong));
    end
    if (westbound_out !== west_exit) begin
      wrong = first_wrong_bit(136'(westbound_out), 136'(west_exit), 40);
      miss(exit_label, $sformatf("%s in %s, case %s: westbound_out %h, expected %h, first wrong bit %0d",
        moment, mode, exit_label, westbound_out, west_exit, wrong));
    end
  endtask

  // every cycle, just after the edge and before the inputs move
  always begin
    @(posedge dma_clk);
    #0.2;
    if (known) begin
      check_outputs("after the edge");
      if (east_exit == '0 && west_exit == '0 && exit_label == "reset") begin
        reset_cycles++;
      end else begin
        data_cycles++;
      end
    end
  end

  // outputs move only at a dma_clk edge, or as the port falls in test mode
  realtime last_edge = -1.0;
  realtime last_clear = -1.0;

  always @(posedge dma_clk) begin
    last_edge = $realtime;
  end

  always @(negedge dma_rst_pin_n) begin
    if (test_mode === 1'b1) begin
      last_clear = $realtime;
    end
  end

  always @(eastbound_out or westbound_out) begin
    if (known && $realtime != last_edge && $realtime != last_clear) begin
      miss(exit_label, $sformatf("output moved at %0.3f ns in %s, between dma_clk edges, case %s", $realtime, mode, exit_label));
    end
  end

  // stimulus: each step drives one cycle's words and port level, at phases
  // of its own inside the cycle
  logic [135:0] east_word = '0;
  logic [39:0]  west_word = '0;
  logic         pin_level = 1'b0;
  string        label = "power-up";
  int           edges = 0;

  task automatic step();
    int data_delay;
    int pin_delay;
    data_delay = $urandom_range(300, 9700);
    pin_delay = $urandom_range(300, 9700);
    @(posedge dma_clk);
    edges++;
    fork
      begin
        #(data_delay * 1ps);
        eastbound_in = east_word;
        westbound_in = west_word;
        input_label = label;
      end
      begin
        #(pin_delay * 1ps);
        dma_rst_pin_n = pin_level;
      end
    join
  endtask

  task automatic hold(input int count);
    repeat (count) step();
  endtask

  function automatic logic [135:0] random_east();
    return {$urandom, $urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic logic [39:0] random_west();
    return {$urandom, $urandom};
  endfunction

  function automatic logic [135:0] nonzero_east();
    logic [135:0] word;
    do begin
      word = random_east();
    end while (word == '0 || word == '1);
    return word;
  endfunction

  function automatic logic [39:0] nonzero_west();
    logic [39:0] word;
    do begin
      word = random_west();
    end while (word == '0 || word == '1);
    return word;
  endfunction

  function automatic string edge_count(input int count);
    return count == 1 ? "1 edge" : $sformatf("%0d edges", count);
  endfunction

  // which buses a case moves
  typedef enum {BOTH, EAST_ONLY, WEST_ONLY} lanes_t;

  task automatic burst(input int count, input lanes_t lanes);
    repeat (count) begin
      if (lanes != WEST_ONLY) begin
        east_word = random_east();
      end
      if (lanes != EAST_ONLY) begin
        west_word = random_west();
      end
      step();
    end
  endtask

  // a burst, the bus parked on a word for exactly quiet_edges more edges,
  // then data
  task automatic quiet_then_data(input int quiet_edges, input int park_kind, input lanes_t lanes, input int data_edges);
    string park_name;
    burst(1 + $urandom_range(4), BOTH);
    case (park_kind)
      0: begin
        park_name = "zero";
        east_word = '0;
        west_word = '0;
      end
      1: begin
        park_name = "ones";
        east_word = '1;
        west_word = '1;
      end
      default: begin
        park_name = "nonzero";
        east_word = nonzero_east();
        west_word = nonzero_west();
      end
    endcase
    label = $sformatf("parked at %s for %s, then %s data", park_name, edge_count(quiet_edges), lanes.name());
    step();
    hold(quiet_edges);
    burst(data_edges, lanes);
  endtask

  // one bit away from the parked word, for one edge and then held, each
  // after three quiet edges
  task automatic single_bit(input string walk, input logic [135:0] east_base, input logic [39:0] west_base,
                            input logic [135:0] east_flip, input logic [39:0] west_flip, input string bus, input int bit_index);
    label = $sformatf("%s %s bit %0d", walk, bus, bit_index);
    east_word = east_base;
    west_word = west_base;
    hold(4);
    east_word = east_base ^ east_flip;
    west_word = west_base ^ west_flip;
    step();
    east_word = east_base;
    west_word = west_base;
    hold(3);
    east_word = east_base ^ east_flip;
    west_word = west_base ^ west_flip;
    hold(4);
  endtask

  task automatic walk(input string name, input logic [135:0] east_base, input logic [39:0] west_base);
    for (int bit_index = 0; bit_index < 136; bit_index++) begin
      single_bit(name, east_base, west_base, 136'(1) << bit_index, '0, "east", bit_index);
    end
    for (int bit_index = 0; bit_index < 40; bit_index++) begin
      single_bit(name, east_base, west_base, '0, 40'(1) << bit_index, "west", bit_index);
    end
  endtask

  // dma_rst_n held low for low_edges edges with the bus parked on a
  // nonzero word, then data quiet_edges edges after the first edge that
  // loads the stages
  task automatic parked_reset(input int low_edges, input int quiet_edges);
    label = $sformatf("reset for %s parked at nonzero, then quiet for %s", edge_count(low_edges), edge_count(quiet_edges));
    east_word = nonzero_east();
    west_word = nonzero_west();
    hold(4);
    pin_level = 1'b0;
    hold(low_edges);
    pin_level = 1'b1;
    hold(quiet_edges + (test_mode ? 1 : 3));
    label = $sformatf("data after reset for %s and quiet for %s", edge_count(low_edges), edge_count(quiet_edges));
    burst(3, BOTH);
  endtask

  // a pulse between two edges, which only test mode sees
  task automatic short_pulse();
    @(posedge dma_clk);
    #($urandom_range(500, 4000) * 1ps);
    dma_rst_pin_n = 1'b0;
    #($urandom_range(500, 4000) * 1ps);
    dma_rst_pin_n = 1'b1;
  endtask

  task automatic traffic();
    lanes_t lanes_list [3] = '{BOTH, EAST_ONLY, WEST_ONLY};
    int quiet_list [6] = '{1, 2, 3, 4, 8, 40};

    label = "random words";
    burst(100, BOTH);

    foreach (quiet_list[q]) begin
      foreach (lanes_list[l]) begin
        for (int park_kind = 0; park_kind < 3; park_kind++) begin
          for (int data_edges = 1; data_edges <= 3; data_edges += 2) begin
            quiet_then_data(quiet_list[q], park_kind, lanes_list[l], data_edges);
          end
        end
      end
    end

    walk("walking one", '0, '0);
    walk("walking zero", '1, '1);
    walk("flip from parked", nonzero_east(), nonzero_west());

    // resets of every length around the quiet spells
    for (int low_edges = 1; low_edges <= 4; low_edges++) begin
      for (int quiet_edges = 0; quiet_edges <= 3; quiet_edges++) begin
        parked_reset(low_edges, quiet_edges);
      end
    end
    parked_reset(20, 40);

    // resets in mid-traffic and on the first data edge after a quiet spell
    for (int n = 0; n < 12; n++) begin
      label = "reset in mid-traffic";
      burst(1 + $urandom_range(6), BOTH);
      pin_level = 1'b0;
      burst(1 + n % 3, BOTH);
      pin_level = 1'b1;
      label = "traffic after reset in mid-traffic";
      burst(1 + $urandom_range(6), BOTH);
    end
    for (int quiet_edges = 1; quiet_edges <= 3; quiet_edges++) begin
      label = $sformatf("reset as data follows quiet for %s", edge_count(quiet_edges));
      east_word = nonzero_east();
      west_word = nonzero_west();
      hold(quiet_edges + 1);
      pin_level = 1'b0;
      burst(1 + quiet_edges % 2, BOTH);
      pin_level = 1'b1;
      label = $sformatf("traffic after reset as data follows quiet for %s", edge_count(quiet_edges));
      burst(4, BOTH);
    end

    for (int n = 0; n < 4; n++) begin
      label = "parked through a short pulse";
      east_word = nonzero_east();
      west_word = nonzero_west();
      hold(3);
      short_pulse();
      hold(3);
      burst(2, BOTH);
    end

    label = "random words";
    burst(100, BOTH);
  endtask

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end

    // power-up reset with the bus parked on a nonzero word
    east_word = nonzero_east();
    west_word = nonzero_west();
    label = "power-up reset parked at nonzero";
    eastbound_in = east_word;
    westbound_in = west_word;
    input_label = label;
    hold(4);
    pin_level = 1'b1;
    hold(6);

    traffic();

    // test mode, then shift mode's settings, where scan_en opens the gates;
    // each is entered and left with the reset released
    test_mode = 1'b1;
    mode = "test_mode";
    traffic();
    scan_en = 1'b1;
    mode = "test_mode with scan_en";
    traffic();
    scan_en = 1'b0;
    test_mode = 1'b0;
    mode = "func";
    label = "random words after test mode";
    burst(20, BOTH);

    $display("%0d edges, %0d checks, %0d cycles in reset, %0d with data, %0d misses",
      edges, compared, reset_cycles, data_cycles, misses);
    if (misses != 0 || reset_cycles < 100 || data_cycles < 10000) begin
      $display("BENCH FAIL");
      $fatal(1, "dma pass-through bench failed");
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
