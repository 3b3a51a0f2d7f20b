module fakeregfile_128x64 (
  input  logic        rclk,
  input  logic        ren_in,
  input  logic [6:0]  raddr_in,
  output logic [63:0] rdata_out,
  input  logic        wclk,
  input  logic        wen_in,
  input  logic [6:0]  waddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in
);

  localparam int FAULT_WORD = 93;
  localparam int FAULT_BIT  = 22;

  logic [63:0] mem [128];
  string       fault_targets;
  string       own_path;
  int          run_count = 0;
  logic        first_write_zero = 1'b0;
  logic        fault_on = 1'b0;
  logic [63:0] fault_mask;
  logic [63:0] read_fault_mask;

  // +mbist_fault=NAME,NAME,... holds one cell at 0 in the macro whose path has NAME as a whole
  // segment, during the MBIST run of the same position in the list
  initial begin
    own_path = $sformatf("%m");
    if (!$value$plusargs("mbist_fault=%s", fault_targets)) fault_targets = "";
  end

  // Escaped netlist names can keep their backslash and trailing space, so both also end a segment.
  function automatic bit names_this_macro(string targets, int position);
    int entry = 0;
    int start = 0;
    for (int i = 0; i <= targets.len(); i++) begin
      if (i < targets.len() && targets.getc(i) != ",") continue;
      if (entry == position && i > start) begin
        string name = targets.substr(start, i - 1);
        for (int at = 0; at + name.len() <= own_path.len(); at++) begin
          int after = at + name.len();
          if (own_path.substr(at, after - 1) != name) continue;
          if (at > 0 && !(own_path.getc(at - 1) inside {".", "\\", " "})) continue;
          if (after < own_path.len() && !(own_path.getc(after) inside {".", " "})) continue;
          return 1'b1;
        end
      end
      entry++;
      start = i + 1;
    end
    return 1'b0;
  endfunction

  // a run starts with w0 at word 0 and then word 1, both unmasked
  always_ff @(posedge wclk) begin
    first_write_zero <= wen_in && waddr_in == 7'd0 && wmask_in == '1 && wdata_in == '0;
    if (first_write_zero && wen_in && waddr_in == 7'd1 && wmask_in == '1 && wdata_in == '0) begin
      run_count <= run_count + 1;
      fault_on  <= names_this_macro(fault_targets, run_count);
      if (names_this_macro(fault_targets, run_count))
        $display("MBIST run %0d: word %0d bit %0d of %s held at 0", run_count + 1, FAULT_WORD, FAULT_BIT, own_path);
    end
  end

  always_comb begin
    fault_mask      = '1;
    read_fault_mask = '1;
    if (fault_on && waddr_in == FAULT_WORD[6:0]) begin
      fault_mask[FAULT_BIT] = 1'b0;
    end
    if (fault_on && raddr_in == FAULT_WORD[6:0]) begin
      read_fault_mask[FAULT_BIT] = 1'b0;
    end
  end

  // same-word read and write at one edge returns the old word
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in] & read_fault_mask;
    end
  end

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= ((mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in)) & fault_mask;
    end
  end

  // enables for the testbench's check of scan shift
  always @(posedge rclk) if (fqs_memory_enable_pkg::watching) fqs_memory_enable_pkg::sample(own_path, "ren_in", ren_in);
  always @(posedge wclk) if (fqs_memory_enable_pkg::watching) fqs_memory_enable_pkg::sample(own_path, "wen_in", wen_in);

endmodule
