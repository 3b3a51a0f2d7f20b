`timescale 1ns/1ps

module fqs_xcheck_tb;

  logic clk = 0;
  logic rst_n = 0;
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
  logic presetn = 0;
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
  logic test_mode = 0;
  logic scan_en = 0;
  logic [31:0] scan_in = '0;
  logic [31:0] scan_out;

  fqs dut (.*);

  always #0.6025 clk = ~clk;
  always #5.0 pclk = ~pclk;
  always #10.0 tck = ~tck;

  bit checking = 0;
  int core_cycles = 0;
  int unknown_count = 0;

  task automatic unknown(string name);
    unknown_count++;
    if (unknown_count <= 10) $display("ERROR at %.3f ns: %s is unknown after reset", $realtime, name);
  endtask

  // control outputs, sampled half a cycle after the edge that drives them
  always @(negedge clk) begin
    if (checking) begin
      core_cycles++;
      if ($isunknown(deq_valid)) unknown("deq_valid");
      if ($isunknown(deq_nonempty)) unknown("deq_nonempty");
      if ($isunknown(deq_next_len)) unknown("deq_next_len");
      if ($isunknown(tlm_valid)) unknown("tlm_valid");
      if ($isunknown(scan_out)) unknown("scan_out");
    end
  end

  always @(negedge pclk) begin
    if (checking) begin
      if ($isunknown(apb_pready)) unknown("apb_pready");
      if ($isunknown(apb_pslverr)) unknown("apb_pslverr");
    end
  end

  always @(posedge tck) begin
    if (checking && $isunknown(tdo)) unknown("tdo");
  end

  // traffic after the ports open
  always @(negedge clk) begin
    if (checking && core_cycles > 120) begin
      enq_valid = $urandom_range(3) != 0;
      enq_desc = {25'($urandom), 7'($urandom_range(80)), 32'($urandom_range(255))};
      for (int i = 0; i < 16; i++) enq_hdr[i*32 +: 32] = $urandom;
      deq_grant = deq_nonempty === 1'b1 && $urandom_range(1);
    end
  end

  task automatic apb_read(logic [11:0] address);
    @(negedge pclk);
    apb_psel = 1;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = address;
    @(negedge pclk);
    apb_penable = 1;
    repeat (20) begin
      if (apb_pready === 1'b1) break;
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 0;
    apb_penable = 0;
  endtask

  initial begin
    #200.0;
    @(negedge pclk);
    presetn = 1;
    @(negedge tck);
    trst_n = 1;
    @(negedge clk);
    rst_n = 1;
    checking = 1;

    // some tck cycles through the TAP, then APB reads during traffic
    repeat (3) @(negedge tck);
    tms = 0;
    repeat (2) @(negedge tck);
    tms = 1;
    @(negedge tck);
    tms = 0;
    repeat (40) @(negedge tck);
    tms = 1;
    repeat (3) @(negedge tck);
    tms = 0;

    for (int address = 0; address < 'h28; address += 4) apb_read(12'(address));
    wait (core_cycles >= 600);

    if (unknown_count > 0) begin
      $display("XCHECK FAIL: %0d unknown samples", unknown_count);
      $error("unknown control outputs after reset");
    end else begin
      $display("XCHECK PASS: %0d core cycles without unknown control outputs", core_cycles);
    end
    $finish;
  end

  initial begin
    #20000.0;
    $error("watchdog");
    $finish;
  end

endmodule
