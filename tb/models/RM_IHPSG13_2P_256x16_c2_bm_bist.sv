// Two-port 256x16 SRAM, behavioural

`timescale 1ns/1ps

// Bench-driven levels that the macro models check against. Either model may be read
// first, so each holds the package behind the same guard.
`ifndef HTF_MACRO_PROBE_PKG
`define HTF_MACRO_PROBE_PKG
package htf_macro_probe_pkg;
  bit scan_mode = 1'b0;
endpackage
`endif

module RM_IHPSG13_2P_256x16_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [7:0]  A_ADDR,
  input  logic [15:0] A_DIN,
  input  logic        A_DLY,
  output logic [15:0] A_DOUT,
  input  logic [15:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [7:0]  A_BIST_ADDR,
  input  logic [15:0] A_BIST_DIN,
  input  logic [15:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [7:0]  B_ADDR,
  input  logic [15:0] B_DIN,
  input  logic        B_DLY,
  output logic [15:0] B_DOUT,
  input  logic [15:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [7:0]  B_BIST_ADDR,
  input  logic [15:0] B_BIST_DIN,
  input  logic [15:0] B_BIST_BM
);

  logic [15:0] memory [256];

  // per-port state, each written only by its own port
  logic [15:0] a_read_data;
  logic [15:0] b_read_data;
  logic        a_read_bad;
  logic        b_read_bad;
  realtime     a_read_time;
  realtime     b_read_time;
  logic [7:0]  a_read_addr;
  logic [7:0]  b_read_addr;
  realtime     a_write_time [2];
  realtime     b_write_time [2];
  logic [7:0]  a_write_addr [2];
  logic [7:0]  b_write_addr [2];
  logic [15:0] a_write_data [2];
  logic [15:0] b_write_data [2];

  // fault injection
  string fault_macro;
  bit    faulty;
  int    fault_addr;
  int    fault_bit;
  int    fault_value;
  string fault_port;
  int    fault_bist_runs;
  bit    fault_coupling;
  int    bist_runs;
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
    fault_port = "AB";
    fault_bist_runs = 0;
    fault_coupling = 0;
    bist_runs = 0;
    period_ns = 8.695;
    void'($value$plusargs("period_ns=%f", period_ns));
    if ($test$plusargs("list_macros")) $display("macro model: %m");
    if ($value$plusargs("fault_macro=%s", fault_macro) && path_has($sformatf("%m"), fault_macro)) begin
      faulty = 1;
      void'($value$plusargs("fault_addr=%d", fault_addr));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%d", fault_value));
      void'($value$plusargs("fault_port=%s", fault_port));
      void'($value$plusargs("fault_bist_runs=%d", fault_bist_runs));
      fault_coupling = $test$plusargs("fault_coupling");
      if (fault_coupling)
        $display("macro model: fault in %m at address %0d bit %0d, set by a BIST write raising it at address %0d",
                 fault_addr, fault_bit, fault_addr + 1);
      else
        $display("macro model: fault in %m at address %0d bit %0d stuck at %0d on port %s",
                 fault_addr, fault_bit, fault_value, fault_port);
    end
    a_read_time = -1.0;
    b_read_time = -1.0;
    for (int i = 0; i < 2; i++) begin
      a_write_time[i] = -2.0;
      b_write_time[i] = -2.0;
    end
    a_read_data = '0;
    b_read_data = '0;
    a_read_bad = 0;
    b_read_bad = 0;
  end

  // With +fault_bist_runs=N the fault shows only to the BIST ports in the first N runs, as an
  // intermittent defect would, so that a later clean run must clear the results.
  always @(posedge A_BIST_EN) if ($realtime > 20.0) bist_runs++;

  function automatic logic [15:0] faulted(logic [7:0] addr, logic [15:0] data, bit port_b, bit bist);
    logic [15:0] result;
    result = data;
    if (faulty && !fault_coupling && addr == fault_addr[7:0] && (port_b ? path_has(fault_port, "B") : path_has(fault_port, "A"))
        && (fault_bist_runs == 0 || (bist && bist_runs <= fault_bist_runs)))
      result[fault_bit] = fault_value[0];
    return result;
  endfunction

  // With +fault_coupling the fault is instead a coupling fault: a BIST write that raises the fault bit
  // of the word above fault_addr sets that bit of the word at fault_addr. Only a descending March
  // element sees it, and the traffic around the run is left alone.
  task automatic couple(logic [7:0] addr, logic [15:0] word, bit bist);
    if (faulty && fault_coupling && bist && addr == 8'(fault_addr + 1) && !memory[addr][fault_bit] && word[fault_bit])
      memory[fault_addr[7:0]][fault_bit] = 1'b1;
  endtask

  // same-edge reads of a word that the other port writes
  int collisions = 0;
  final if ($test$plusargs("report_collisions")) $display("macro model: %m saw %0d same-edge read and write collisions", collisions);

  // port A
  task automatic port_a(logic men, logic wen, logic ren, logic [7:0] addr, logic [15:0] din, logic [15:0] bm, bit bist);
    if (!men) return;
    if (wen) begin
      couple(addr, (memory[addr] & ~bm) | (din & bm), bist);
      memory[addr] = (memory[addr] & ~bm) | (din & bm);
      a_write_time[1] = a_write_time[0];
      a_write_addr[1] = a_write_addr[0];
      a_write_data[1] = a_write_data[0];
      a_write_time[0] = $realtime;
      a_write_addr[0] = addr;
      if (b_read_time == $realtime && b_read_addr == addr) collisions++;
      a_write_data[0] = memory[addr];
    end
    if (ren) begin
      a_read_time = $realtime;
      a_read_addr = addr;
      if (b_write_time[0] == $realtime && b_write_addr[0] == addr) collisions++;
      a_read_bad = wen;
      a_read_data <= faulted(addr, memory[addr], 0, bist);
    end
  endtask

  // port B
  task automatic port_b(logic men, logic wen, logic ren, logic [7:0] addr, logic [15:0] din, logic [15:0] bm, bit bist);
    if (!men) return;
    if (wen) begin
      couple(addr, (memory[addr] & ~bm) | (din & bm), bist);
      memory[addr] = (memory[addr] & ~bm) | (din & bm);
      b_write_time[1] = b_write_time[0];
      b_write_addr[1] = b_write_addr[0];
      b_write_data[1] = b_write_data[0];
      b_write_time[0] = $realtime;
      b_write_addr[0] = addr;
      if (a_read_time == $realtime && a_read_addr == addr) collisions++;
      b_write_data[0] = memory[addr];
    end
    if (ren) begin
      b_read_time = $realtime;
      b_read_addr = addr;
      if (a_write_time[0] == $realtime && a_write_addr[0] == addr) collisions++;
      b_read_bad = wen;
      b_read_data <= faulted(addr, memory[addr], 1, bist);
    end
  endtask

  always @(posedge A_CLK) if (!A_BIST_EN) port_a(A_MEN, A_WEN, A_REN, A_ADDR, A_DIN, A_BM, 0);
  always @(posedge A_BIST_CLK) if (A_BIST_EN) port_a(A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM, 1);
  always @(posedge B_CLK) if (!B_BIST_EN) port_b(B_MEN, B_WEN, B_REN, B_ADDR, B_DIN, B_BM, 0);
  always @(posedge B_BIST_CLK) if (B_BIST_EN) port_b(B_BIST_MEN, B_BIST_WEN, B_BIST_REN, B_BIST_ADDR, B_BIST_DIN, B_BIST_BM, 1);

  // A read of a word that the other port writes at the same edge gives the complement of the new word.
  logic a_collides;
  logic b_collides;
  logic [15:0] a_poison;
  logic [15:0] b_poison;
  always_comb begin
    a_collides = 0;
    a_poison = '0;
    b_collides = 0;
    b_poison = '0;
    for (int i = 0; i < 2; i++) begin
      if (b_write_time[i] == a_read_time && b_write_addr[i] == a_read_addr) begin
        a_collides = 1;
        a_poison = ~b_write_data[i];
      end
      if (a_write_time[i] == b_read_time && a_write_addr[i] == b_read_addr) begin
        b_collides = 1;
        b_poison = ~a_write_data[i];
      end
    end
  end

  assign A_DOUT = a_read_bad ? 16'hDEAD : a_collides ? a_poison : a_read_data;
  assign B_DOUT = b_read_bad ? 16'hDEAD : b_collides ? b_poison : b_read_data;

  // BIST_EN moves only with every enable low in the cycle before and after
  realtime last_enable_rise;
  realtime last_enable_fall;
  logic any_enable;
  assign any_enable = (A_MEN && (A_WEN || A_REN)) || (A_BIST_MEN && (A_BIST_WEN || A_BIST_REN)) ||
                      (B_MEN && (B_WEN || B_REN)) || (B_BIST_MEN && (B_BIST_WEN || B_BIST_REN));
  initial begin
    last_enable_rise = -1.0e9;
    last_enable_fall = -1.0e9;
  end
  always @(posedge any_enable) last_enable_rise = $realtime;
  always @(negedge any_enable) last_enable_fall = $realtime;

  // Check half a cycle later, once every enable of the change's own edge has settled. The first
  // 20 ns are left out, because the power-up reset clears a random start state then.
  always @(A_BIST_EN or B_BIST_EN) begin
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
  always @(posedge B_CLK) if (htf_macro_probe_pkg::scan_mode) $error("%m: B_CLK rose in scan mode at %0.3f ns", $realtime);
  always @(posedge B_BIST_CLK) if (htf_macro_probe_pkg::scan_mode) $error("%m: B_BIST_CLK rose in scan mode at %0.3f ns", $realtime);

endmodule
