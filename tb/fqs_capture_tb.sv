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

  // memory test through the TAP, in mbist mode, ahead of the first load
  localparam int MBIST_BOUND = 8000;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  bit mbist_preload;
  bit free_clocks = 0;
  int free_cycles = 0;

  task automatic run_clocks();
    while (free_clocks) begin
      #2 clk = 1;
      #2 clk = 0;
      #2 pclk = 1;
      #2 pclk = 0;
      #2;
      free_cycles++;
    end
  endtask

  task automatic tap_clock(bit tms_value, bit tdi_value, output bit tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10;
    tdo_value = tdo;
    tck = 1;
    #10 tck = 0;
  endtask

  // from Run-Test/Idle to Run-Test/Idle
  task automatic tap_scan(bit instruction, int length, logic [31:0] data, output logic [31:0] captured);
    bit tdo_value;
    captured = '0;
    tap_clock(1, 0, tdo_value);
    if (instruction) tap_clock(1, 0, tdo_value);
    tap_clock(0, 0, tdo_value);
    tap_clock(0, 0, tdo_value);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data[i], tdo_value);
      captured[i] = tdo_value;
    end
    tap_clock(1, 0, tdo_value);
    tap_clock(0, 0, tdo_value);
  endtask

  task automatic run_memory_test();
    logic [31:0] captured;
    bit tdo_value;
    int start;

    test_mode = 0;
    scan_en = 0;
    rst_n = 0;
    presetn = 0;
    trst_n = 0;
    tms = 1;
    free_clocks = 1;
    fork
      run_clocks();
    join_none
    #200;
    rst_n = 1;
    presetn = 1;
    #200;
    trst_n = 1;
    tap_clock(0, 0, tdo_value);

    // the run starts on the Update-DR that writes 1 over the 0 left by the TAP reset
    tap_scan(1, 4, 32'(IR_MBIST_CTRL), captured);
    tap_scan(0, 1, 32'h1, captured);
    start = free_cycles;
    tap_scan(1, 4, 32'(IR_MBIST_STATUS), captured);
    do begin
      tap_scan(0, 4, '0, captured);
      if (free_cycles - start > MBIST_BOUND) break;
    end while (captured[3:0] !== 4'b0101 && captured[3:0] !== 4'b1101);
    if (captured[3:0] !== 4'b0101) begin
      $display("CAPTURE FAIL: memory test read {fail, done, running, request} %b after %0d clk cycles, expected 0101",
               captured[3:0], free_cycles - start);
      $error("memory test failed");
      $finish;
    end
    $display("CAPTURE memory test: passed through the TAP within %0d clk cycles, test_mode 0, scan_en 0",
             free_cycles - start);

    // back to the scan set-up, with the TAP in reset again
    trst_n = 0;
    #100;
    free_clocks = 0;
    #20;
    tms = 1;
    test_mode = 1;
    scan_en = 1;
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
    mbist_preload = $test$plusargs("mbist_preload");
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

    if (mbist_preload) begin
      // the memories hold what the memory test left, and are not preset
      run_memory_test();
      reporting = 1;
      run_phase(loads, 0, 2);
      summary("unknown");
      if (unknown_bits != 0) begin
        $display("CAPTURE FAIL: %0d unknown bits in %0d flops over %0d loads (loads %0d to %0d), memories as the memory test left them",
                 unknown_bits, unknown_flops, loads, first_load, last_load);
        $error("unknown capture");
      end else begin
        $display("CAPTURE PASS: %0d loads, %0d flops each, no unknown bit captured, memories as the memory test left them",
                 loads, total_flops);
      end
      $finish;
    end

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
