// Single-port 512x32 SRAM, behavioural

`timescale 1ns/1ps

// Bench-driven levels that the macro models check against. Either model may be read
// first, so each holds the package behind the same guard.
`ifndef HTF_MACRO_PROBE_PKG
`define HTF_MACRO_PROBE_PKG
package htf_macro_probe_pkg;
  bit scan_mode = 1'b0;
endpackage
`endif

module RM_IHPSG13_1P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM
);

  logic [31:0] memory [512];
  logic [31:0] read_data;

  // fault injection
  string fault_macro;
  bit    faulty;
  int    fault_addr;
  int    fault_bit;
  int    fault_value;
  bit    fault_bist_only;
  real   period_ns;

  // Match every comma-separated part of the plusarg, so that one name serves
  // the RTL and a flattened netlist, whose generate scopes gain a prefix.
  function automatic bit path_has(string path, string parts);
    int start;
    string part;
    if (parts.len() == 0) return 0;
    start = 0;
    for (int k = 0; k <= parts.len(); k++) begin
      if (k == parts.len() || parts[k] == ",") begin
        part = parts.substr(start, k - 1);
        start = k + 1;
        if (!path_has_one(path, part)) return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit path_has_one(string path, string part);
    if (part.len() == 0 || part.len() > path.len()) return 0;
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  initial begin
    faulty = 0;
    fault_addr = 0;
    fault_bit = 0;
    fault_value = 1;
    fault_bist_only = $test$plusargs("fault_bist_only");
    period_ns = 8.695;
    read_data = '0;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($test$plusargs("list_macros")) $display("macro model: %m");
    if ($value$plusargs("fault_macro=%s", fault_macro) && path_has($sformatf("%m"), fault_macro)) begin
      faulty = 1;
      void'($value$plusargs("fault_addr=%d", fault_addr));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      $display("macro model: fault in %m at address %0d bit %0d stuck at %0d", fault_addr, fault_bit, fault_value);
    end
  end

  // With +fault_bist_only the fault shows only to the BIST port, so that a run
  // can test functions on the same bank before its BIST run.
  task automatic access(logic men, logic wen, logic ren, logic [8:0] addr, logic [31:0] din, logic [31:0] bm, bit bist);
    logic [31:0] word;
    if (!men) return;
    if (wen) memory[addr] = (memory[addr] & ~bm) | (din & bm);
    if (ren) begin
      word = memory[addr];
      if (faulty && addr == fault_addr[8:0] && (bist || !fault_bist_only)) word[fault_bit] = fault_value[0];
      read_data <= wen ? 32'hDEADBEEF : word;
    end
  endtask

  always @(posedge A_CLK) if (!A_BIST_EN) access(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, 0);
  always @(posedge A_BIST_CLK) if (A_BIST_EN) access(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, 1);

  assign A_DOUT = read_data;

  // BIST_EN moves only with every enable low in the cycle before and after
  realtime last_enable_rise;
  realtime last_enable_fall;
  logic any_enable;
  assign any_enable = (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN));
  initial begin
    last_enable_rise = -1.0e9;
    last_enable_fall = -1.0e9;
  end
  always @(posedge any_enable) last_enable_rise = $realtime;
  always @(negedge any_enable) last_enable_fall = $realtime;

  // Check half a cycle later, once every enable of the change's own edge has settled. The first
  // 20 ns are left out, because the power-up reset clears a random start state then.
  always @(A_BIST_EN) begin
    if ($test$plusargs("trace_bist_en"))
      $display("[%0t] %m: BIST_EN now %b, enables %b (BIST MEN %b WEN %b REN %b), last rise %0.3f fall %0.3f", $time, A_BIST_EN, any_enable, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, last_enable_rise, last_enable_fall);
    if ($realtime > 20.0) begin
      fork
        begin
          realtime change;
          change = $realtime;
          #(period_ns * 0.5);
          if (any_enable || last_enable_fall > change - period_ns * 0.5 || last_enable_rise > change - period_ns * 0.5)
            $error("%m: BIST_EN changed at %0.3f ns with an enable high in the cycle before or after", change);
        end
      join_none
    end
  end

  // no clock edge reaches the macro in scan mode
  always @(posedge A_CLK) if (htf_macro_probe_pkg::scan_mode) $error("%m: A_CLK rose in scan mode at %0.3f ns", $realtime);
  always @(posedge A_BIST_CLK) if (htf_macro_probe_pkg::scan_mode) $error("%m: A_BIST_CLK rose in scan mode at %0.3f ns", $realtime);

endmodule
