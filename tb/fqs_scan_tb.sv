`timescale 1ns/1ps

module fqs_scan_tb;

  localparam int CHAINS = 32;
  localparam int COMPARED = 256;
  localparam real CLK_PERIOD = 10.0;
  localparam real PCLK_PERIOD = 10.0;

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

  // shift clocks, pclk half a period behind clk
  initial begin
    #(PCLK_PERIOD / 2);
    forever #(PCLK_PERIOD / 2) pclk = ~pclk;
  end

  always #(CLK_PERIOD / 2) clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit on_pclk [CHAINS];
  int shifts;
  int errors = 0;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int done_count = 0;
  int longest = 0;

  // memory enable pins by their instance names in the netlist
  localparam int ENABLE_PINS = 14;
  localparam string ENABLE_NAMES [ENABLE_PINS] = '{
    "u_pool.u_bank0_hdr0.u_ram ce_in", "u_pool.u_bank0_hdr1.u_ram ce_in", "u_pool.u_bank0_hdr2.u_ram ce_in",
    "u_pool.u_bank0_hdr3.u_ram ce_in", "u_pool.u_bank0_desc.u_ram ce_in", "u_pool.u_bank1_hdr0.u_ram ce_in",
    "u_pool.u_bank1_hdr1.u_ram ce_in", "u_pool.u_bank1_hdr2.u_ram ce_in", "u_pool.u_bank1_hdr3.u_ram ce_in",
    "u_pool.u_bank1_desc.u_ram ce_in", "u_link.u_copy_deq.u_ram ren_in", "u_link.u_copy_deq.u_ram wen_in",
    "u_link.u_copy_evict.u_ram ren_in", "u_link.u_copy_evict.u_ram wen_in"
  };

  wire [ENABLE_PINS-1:0] enables = {
    dut.\u_link.u_copy_evict.u_ram .wen_in, dut.\u_link.u_copy_evict.u_ram .ren_in,
    dut.\u_link.u_copy_deq.u_ram .wen_in, dut.\u_link.u_copy_deq.u_ram .ren_in,
    dut.\u_pool.u_bank1_desc.u_ram .ce_in, dut.\u_pool.u_bank1_hdr3.u_ram .ce_in,
    dut.\u_pool.u_bank1_hdr2.u_ram .ce_in, dut.\u_pool.u_bank1_hdr1.u_ram .ce_in,
    dut.\u_pool.u_bank1_hdr0.u_ram .ce_in, dut.\u_pool.u_bank0_desc.u_ram .ce_in,
    dut.\u_pool.u_bank0_hdr3.u_ram .ce_in, dut.\u_pool.u_bank0_hdr2.u_ram .ce_in,
    dut.\u_pool.u_bank0_hdr1.u_ram .ce_in, dut.\u_pool.u_bank0_hdr0.u_ram .ce_in
  };

  bit enables_off = 0;
  int enable_edges = 0;
  int enable_ones [ENABLE_PINS];
  int enable_unknowns [ENABLE_PINS];
  int enable_failures = 0;

  function automatic int need(string name);
    int value;
    if (!$value$plusargs({name, "=%d"}, value)) begin
      $error("plusarg +%s is missing", name);
      $finish;
    end
    return value;
  endfunction

  // Each chain gets its own pseudo-random stream, so two chains that were
  // swapped or joined give a different bit sequence at the far end.
  function automatic logic [31:0] advance(logic [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  task automatic flush(int chain);
    logic [31:0] state = 32'h1234_5678 ^ (32'(chain) * 32'h9e37_79b9);
    bit sent [$];
    logic expected;

    for (int shift = 0; shift < shifts; shift++) begin
      if (on_pclk[chain]) @(negedge pclk);
      else @(negedge clk);

      // the bit that entered the chain length shifts ago is at scan_out now
      if (shift >= length[chain]) begin
        expected = sent.pop_front() ^ inverted[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          errors++;
          mismatches[chain]++;
          if (errors <= 20) begin
            $display("ERROR at %.1f ns: chain %0d shift %0d: scan_out %b expected %b",
                     $realtime, chain, shift, scan_out[chain], expected);
          end
        end
      end

      state = advance(state);
      scan_in[chain] = state[31];
      sent.push_back(state[31]);
    end
    done_count++;
  endtask

  // Each pin is read a quarter period ahead of the rising edge, where every
  // flop of both clocks has settled and nothing changes until the edge.
  always @(negedge clk) begin
    if (enables_off && done_count < CHAINS) begin
      #(CLK_PERIOD / 4);
      enable_edges++;
      for (int pin = 0; pin < ENABLE_PINS; pin++) begin
        if (enables[pin] === 1'b1) begin
          if (enable_ones[pin] == 0) begin
            $display("ERROR at %.1f ns: memory enable %s is 1 in shift", $realtime, ENABLE_NAMES[pin]);
          end
          enable_ones[pin]++;
        end else if (enables[pin] !== 1'b0) begin
          if (enable_unknowns[pin] == 0) begin
            $display("ERROR at %.1f ns: memory enable %s is %b in shift", $realtime, ENABLE_NAMES[pin], enables[pin]);
          end
          enable_unknowns[pin]++;
        end
      end
    end
  end

  initial begin
    enables_off = $test$plusargs("memory_enables_off");
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = need($sformatf("chain%0d_length", chain));
      inverted[chain] = need($sformatf("chain%0d_inverted", chain)) != 0;
      on_pclk[chain] = need($sformatf("chain%0d_pclk", chain)) != 0;
      if (length[chain] < 1) begin
        $error("chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    shifts = longest + COMPARED;

    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int index = chain;
      fork
        flush(index);
      join_none
    end
    wait (done_count == CHAINS);

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < COMPARED) begin
        errors++;
        $display("ERROR: chain %0d compared only %0d bits", chain, checked[chain]);
      end
      if (mismatches[chain] != 0) begin
        $display("FAILED CHAIN %0d: %0d of %0d bits wrong", chain, mismatches[chain], checked[chain]);
      end
    end

    if (enables_off) begin
      for (int pin = 0; pin < ENABLE_PINS; pin++) begin
        if (enable_ones[pin] != 0 || enable_unknowns[pin] != 0) begin
          enable_failures++;
          $display("FAILED ENABLE %s: 1 on %0d and unknown on %0d of %0d clk edges",
                   ENABLE_NAMES[pin], enable_ones[pin], enable_unknowns[pin], enable_edges);
        end
      end
      if (enable_edges < shifts) begin
        enable_failures++;
        $display("ERROR: memory enables read on %0d clk edges, expected at least %0d", enable_edges, shifts);
      end
      if (enable_failures == 0) begin
        $display("SCAN memory enables: %0d pins at 0 on all %0d clk edges of the flush", ENABLE_PINS, enable_edges);
      end
    end

    if (enable_failures != 0) begin
      $display("SCAN FAIL: %0d mismatches, %0d memory enable failures in shift", errors, enable_failures);
      $error("memory enabled in shift");
    end else if (errors != 0) begin
      $display("SCAN FAIL: %0d mismatches", errors);
      $error("scan flush failed");
    end else begin
      $display("SCAN PASS: %0d chains, %0d shifts each, at least %0d bits compared per chain",
               CHAINS, shifts, COMPARED);
    end
    $finish;
  end

  initial begin
    #1ms;
    $error("watchdog");
    $finish;
  end

endmodule
