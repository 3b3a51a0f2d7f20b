`timescale 1ns/1ps

module fqs_capture_tb;

  localparam int CHAINS = 32;
  localparam int MAX_LENGTH = 400;
  localparam int APB_WORDS = 16;

  logic clk = 0;
  logic rst_n = 1;
  logic enq_valid = 0;
  logic [511:0] enq_hdr = '0;
  logic [63:0] enq_desc = '0;
  logic deq_grant = 0;
  logic deq_nonempty;
  logic [6:0] deq_next_len;
  logic deq_valid;
  logic [511:0] deq_hdr;
  logic [63:0] deq_desc;
  logic tlm_valid;
  logic [31:0] tlm_data;
  logic pclk = 0;
  logic presetn = 1;
  logic apb_psel = 0;
  logic apb_penable = 0;
  logic apb_pwrite = 0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic tck = 0;
  logic trst_n = 0;
  logic tms = 1;
  logic tdi = 0;
  logic tdo;
  logic test_mode = 1;
  logic scan_en = 1;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  fqs dut (.*);
  fqs_capture_off_chain u_off_chain ();

  int length [CHAINS];
  string flop [CHAINS][MAX_LENGTH];
  int longest = 0;
  int total_flops = 0;
  logic [31:0] stream [CHAINS];
  logic [31:0] input_state = 32'h0bad_cafe;

  // unknown captures of the running phase
  bit reporting;
  int unknown_bits;
  bit seen [CHAINS][MAX_LENGTH];
  int unknown_flops;
  int first_load;
  int last_load;
  int per_register [string];

  function automatic int need(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $error("plusarg +%s is missing", name);
      $finish;
    end
    return value;
  endfunction

  function automatic logic [31:0] advance(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic logic [31:0] draw();
    input_state = advance(input_state);
    return input_state;
  endfunction

  // register name without its bit and cell suffix, for the summary
  function automatic string register_of(string name);
    for (int i = 0; i < name.len(); i++) begin
      if (name.getc(i) inside {"\\", "[", "$"}) return name.substr(0, i - 1);
    end
    return name;
  endfunction

  task automatic read_flops();
    string path;
    string name;
    int file;
    int chain;
    int position;
    int count [CHAINS];

    if (!$value$plusargs("flops=%s", path)) begin
      $error("plusarg +flops is missing");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $error("cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %s", chain, position, name) == 3) begin
      if (chain < 0 || chain >= CHAINS || position < 0 || position >= length[chain]) begin
        $error("%s: chain %0d position %0d is outside the chains", path, chain, position);
        $finish;
      end
      flop[chain][position] = name;
      count[chain]++;
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (count[index] != length[index]) begin
        $error("%s names %0d flops of chain %0d, expected %0d", path, count[index], index, length[index]);
        $finish;
      end
      total_flops += count[index];
    end
  endtask

  task automatic note(int load, int chain, int position, logic value);
    string name = flop[chain][position];
    unknown_bits++;
    if (first_load == 0) first_load = load;
    last_load = load;
    if (!seen[chain][position]) begin
      seen[chain][position] = 1;
      unknown_flops++;
      if (per_register.exists(register_of(name))) per_register[register_of(name)]++;
      else per_register[register_of(name)] = 1;
    end
    if (reporting) begin
      $display("UNKNOWN load %0d chain %0d position %0d %s: %b", load, chain, position, name, value);
    end
  endtask

  task automatic clear_counts();
    unknown_bits = 0;
    unknown_flops = 0;
    first_load = 0;
    last_load = 0;
    per_register.delete();
    foreach (seen[chain, position]) seen[chain][position] = 0;
  endtask

  // One shift of every chain. scan_in changes and scan_out is read with both
  // clocks low, then clk pulses and pclk after it, so no edge of one clock
  // meets an edge of the other.
  task automatic shift(int load, int step, bit unload);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (unload && step < length[chain] && $isunknown(scan_out[chain])) begin
        note(load, chain, length[chain] - 1 - step, scan_out[chain]);
      end
      stream[chain] = advance(stream[chain]);
      scan_in[chain] = stream[chain][31];
    end
    #2 clk = 1;
    #2 clk = 0;
    #2 pclk = 1;
    #2 pclk = 0;
    #2;
  endtask

  // The APB word walks the register map from load to load, so that each read
  // select is taken with the rest of the inputs random.
  task automatic drive_inputs(int load);
    for (int word = 0; word < 16; word++) enq_hdr[word * 32 +: 32] = draw();
    enq_desc = {draw(), draw()};
    enq_valid = draw() % 2;
    deq_grant = draw() % 2;
    apb_psel = draw() % 8 != 0;
    apb_penable = draw() % 2;
    apb_pwrite = (load / APB_WORDS) % 2;
    apb_paddr = {10'(load % APB_WORDS), 2'(draw())};
    apb_pwdata = draw();
  endtask

  task automatic capture(int load);
    drive_inputs(load);
    u_off_chain.hold();
    #1 scan_en = 0;
    #2 clk = 1;
    #2 clk = 0;
    #2 pclk = 1;
    #2 pclk = 0;
    #1 scan_en = 1;
    u_off_chain.free();
    #2;
  endtask

  // Loads count from 1. Each capture is unloaded while the next load shifts
  // in, and one more pass unloads the last.
  task automatic run_phase(int loads, bit preset, int seed);
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = 32'h1234_5678 ^ (32'(chain) * 32'h9e37_79b9) ^ (32'(seed) * 32'h85eb_ca6b);
    end
    clear_counts();
    for (int load = 1; load <= loads + 1; load++) begin
      for (int step = 0; step < longest; step++) shift(load - 1, step, load > 1);
      // A memory write during the first load from X carries X into the words,
      // so the preset comes once that load is in.
      if (load == 1 && preset) u_off_chain.preset();
      if (load <= loads) capture(load);
    end
  endtask

  task automatic summary(string label);
    foreach (per_register[name]) begin
      $display("CAPTURE %s: %0d flops of %s", label, per_register[name], name);
    end
  endtask

  int loads;
  int unpreset_loads;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = need($sformatf("chain%0d_length", chain));
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $error("chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    loads = need("loads");
    unpreset_loads = need("unpreset_loads");
    if (loads < 1) begin
      $error("no load to check");
      $finish;
    end
    read_flops();
    $display("CAPTURE setup: test_mode 1, trst_n 0, rst_n 1, presetn 1, tck 0, %0d chains of %0d flops",
             CHAINS, total_flops);
    $display("CAPTURE setup: %0d off-chain flops held unknown in capture, %0d kept (TAP in reset), %0d memories",
             u_off_chain.UNKNOWN, u_off_chain.KEPT, u_off_chain.MEMORIES);
    u_off_chain.list();

    // memories as their models start, counted only
    reporting = 0;
    run_phase(unpreset_loads, 0, 1);
    summary("memories not preset");
    $display("CAPTURE memories not preset: %0d unknown bits in %0d flops over %0d loads (loads %0d to %0d), not part of the verdict",
             unknown_bits, unknown_flops, unpreset_loads, first_load, last_load);

    // checked run
    $display("CAPTURE memories preset: every word and read register at 0 once the first load is in");
    reporting = 1;
    run_phase(loads, 1, 2);
    summary("unknown");
    if (unknown_bits != 0) begin
      $display("CAPTURE FAIL: %0d unknown bits in %0d flops over %0d loads, memories preset to 0",
               unknown_bits, unknown_flops, loads);
      $error("unknown capture");
    end else begin
      $display("CAPTURE PASS: %0d loads, %0d flops each, no unknown bit captured, memories preset to 0",
               loads, total_flops);
    end
    $finish;
  end

  initial begin
    #100ms;
    $error("watchdog");
    $finish;
  end

endmodule
