--- a/rtl/fqs.sv
+++ b/rtl/fqs.sv
@@ -332,6 +332,7 @@
     .link_wen     (link_wen),
     .link_wslot   (link_wslot),
     .link_wdata   (link_wdata),
+    .scan_en      (scan_en),
     .bist_active  (mbist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
@@ -359,6 +360,7 @@
     .rd_valid     (rd_valid),
     .rd_hdr       (rd_hdr),
     .rd_desc      (rd_desc),
+    .scan_en      (scan_en),
     .bist_active  (mbist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
--- a/rtl/fqs_link_mem.sv
+++ b/rtl/fqs_link_mem.sv
@@ -15,6 +15,7 @@
   input  logic [SLOT_BITS-1:0] link_wslot,
   input  logic [LINK_BITS-1:0] link_wdata,
 
+  input  logic                 scan_en,
   input  logic                 bist_active,
   input  logic                 bist_ce,
   input  logic                 bist_we,
@@ -55,6 +56,7 @@
     .waddr        (link_wslot[SLOT_BITS-1:2]),
     .wdata        (wdata),
     .wmask        (wmask),
+    .scan_en      (scan_en),
     .bist_active  (bist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
@@ -74,6 +76,7 @@
     .waddr        (link_wslot[SLOT_BITS-1:2]),
     .wdata        (wdata),
     .wmask        (wmask),
+    .scan_en      (scan_en),
     .bist_active  (bist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
--- a/rtl/fqs_pool.sv
+++ b/rtl/fqs_pool.sv
@@ -10,6 +10,7 @@
   output logic         rd_valid,
   output logic [511:0] rd_hdr,
   output logic [63:0]  rd_desc,
+  input  logic         scan_en,
   input  logic         bist_active,
   input  logic         bist_ce,
   input  logic         bist_we,
@@ -84,6 +85,7 @@
     .addr         (bank0_addr),
     .wdata        (write_hdr[127:0]),
     .rdata        (bank0_hdr[127:0]),
+    .scan_en      (scan_en),
     .bist_active  (bist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
@@ -101,6 +103,7 @@
     .addr         (bank0_addr),
     .wdata        (write_hdr[255:128]),
     .rdata        (bank0_hdr[255:128]),
+    .scan_en      (scan_en),
     .bist_active  (bist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
@@ -118,6 +121,7 @@
     .addr         (bank0_addr),
     .wdata        (write_hdr[383:256]),
     .rdata        (bank0_hdr[383:256]),
+    .scan_en      (scan_en),
     .bist_active  (bist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
@@ -135,6 +139,7 @@
     .addr         (bank0_addr),
     .wdata        (write_hdr[511:384]),
     .rdata        (bank0_hdr[511:384]),
+    .scan_en      (scan_en),
     .bist_active  (bist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
@@ -152,6 +157,7 @@
     .addr         (bank0_addr),
     .wdata        (write_desc),
     .rdata        (bank0_desc),
+    .scan_en      (scan_en),
     .bist_active  (bist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
@@ -169,6 +175,7 @@
     .addr         (bank1_addr),
     .wdata        (write_hdr[127:0]),
     .rdata        (bank1_hdr[127:0]),
+    .scan_en      (scan_en),
     .bist_active  (bist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
@@ -186,6 +193,7 @@
     .addr         (bank1_addr),
     .wdata        (write_hdr[255:128]),
     .rdata        (bank1_hdr[255:128]),
+    .scan_en      (scan_en),
     .bist_active  (bist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
@@ -203,6 +211,7 @@
     .addr         (bank1_addr),
     .wdata        (write_hdr[383:256]),
     .rdata        (bank1_hdr[383:256]),
+    .scan_en      (scan_en),
     .bist_active  (bist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
@@ -220,6 +229,7 @@
     .addr         (bank1_addr),
     .wdata        (write_hdr[511:384]),
     .rdata        (bank1_hdr[511:384]),
+    .scan_en      (scan_en),
     .bist_active  (bist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
@@ -237,6 +247,7 @@
     .addr         (bank1_addr),
     .wdata        (write_desc),
     .rdata        (bank1_desc),
+    .scan_en      (scan_en),
     .bist_active  (bist_active),
     .bist_ce      (bist_ce),
     .bist_we      (bist_we),
--- a/rtl/fqs_rf_128x64.sv
+++ b/rtl/fqs_rf_128x64.sv
@@ -7,6 +7,7 @@
   input  logic [6:0]  waddr,
   input  logic [63:0] wdata,
   input  logic [63:0] wmask,
+  input  logic        scan_en,
   input  logic        bist_active,
   input  logic        bist_ce,
   input  logic        bist_we,
@@ -18,6 +19,8 @@
 );
 
   logic        bist_in_range;
+  logic        mux_ren;
+  logic        mux_wen;
   logic        ram_ren;
   logic [6:0]  ram_raddr;
   logic        ram_wen;
@@ -30,13 +33,17 @@
   assign bist_in_range = ~bist_addr[7];
 
   // test mux
-  assign ram_ren   = bist_active ? (bist_ce & ~bist_we & bist_in_range) : ren;
+  assign mux_ren   = bist_active ? (bist_ce & ~bist_we & bist_in_range) : ren;
   assign ram_raddr = bist_active ? bist_addr[6:0] : raddr;
-  assign ram_wen   = bist_active ? (bist_ce & bist_we & bist_in_range) : wen;
+  assign mux_wen   = bist_active ? (bist_ce & bist_we & bist_in_range) : wen;
   assign ram_waddr = bist_active ? bist_addr[6:0] : waddr;
   assign ram_wdata = bist_active ? {64{bist_wbit}} : wdata;
   assign ram_wmask = bist_active ? {64{1'b1}} : wmask;
 
+  // idle in scan shift, where the enables come from shifted data
+  assign ram_ren = mux_ren & ~scan_en;
+  assign ram_wen = mux_wen & ~scan_en;
+
   fakeregfile_128x64 u_ram (
     .rclk      (clk),
     .ren_in    (ram_ren),
--- a/rtl/fqs_sram_256x128.sv
+++ b/rtl/fqs_sram_256x128.sv
@@ -5,6 +5,7 @@
   input  logic [7:0]   addr,
   input  logic [127:0] wdata,
   output logic [127:0] rdata,
+  input  logic         scan_en,
   input  logic         bist_active,
   input  logic         bist_ce,
   input  logic         bist_we,
@@ -15,6 +16,7 @@
   output logic         bist_fail
 );
 
+  logic         mux_ce;
   logic         ram_ce;
   logic         ram_we;
   logic [7:0]   ram_addr;
@@ -22,11 +24,14 @@
   logic [127:0] ram_rdata;
 
   // test mux
-  assign ram_ce    = bist_active ? bist_ce : ce;
+  assign mux_ce    = bist_active ? bist_ce : ce;
   assign ram_we    = bist_active ? bist_we : we;
   assign ram_addr  = bist_active ? bist_addr : addr;
   assign ram_wdata = bist_active ? {128{bist_wbit}} : wdata;
 
+  // idle in scan shift, where the enable comes from shifted data
+  assign ram_ce = mux_ce & ~scan_en;
+
   fakeram_256x128 u_ram (
     .clk     (clk),
     .ce_in   (ram_ce),
--- a/rtl/fqs_sram_256x64.sv
+++ b/rtl/fqs_sram_256x64.sv
@@ -5,6 +5,7 @@
   input  logic [7:0]   addr,
   input  logic [63:0]  wdata,
   output logic [63:0]  rdata,
+  input  logic         scan_en,
   input  logic         bist_active,
   input  logic         bist_ce,
   input  logic         bist_we,
@@ -15,6 +16,7 @@
   output logic         bist_fail
 );
 
+  logic         mux_ce;
   logic         ram_ce;
   logic         ram_we;
   logic [7:0]   ram_addr;
@@ -22,11 +24,14 @@
   logic [63:0]  ram_rdata;
 
   // test mux
-  assign ram_ce    = bist_active ? bist_ce : ce;
+  assign mux_ce    = bist_active ? bist_ce : ce;
   assign ram_we    = bist_active ? bist_we : we;
   assign ram_addr  = bist_active ? bist_addr : addr;
   assign ram_wdata = bist_active ? {64{bist_wbit}} : wdata;
 
+  // idle in scan shift, where the enable comes from shifted data
+  assign ram_ce = mux_ce & ~scan_en;
+
   fakeram_256x64 u_ram (
     .clk     (clk),
     .ce_in   (ram_ce),
