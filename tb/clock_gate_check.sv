`timescale 1ns/1ps

// Counts the pulses of each event counter's gated clock and marks each state cache entry that is loaded.
// It is bound to every clock gate cell and tells the gates apart by instance name, which is the same in
// the RTL and in a flat netlist. It reaches inside the design, so only the extra bench of the sign-off
// configuration compiles it, and that bench's run passes +gate_checks.
module clock_gate_check (
  input logic gclk
);
  import sar_ref_model::*;

  int counter;
  int store;
  int entry;

  // the number in brackets after key, when the path also holds tail; else -1
  function automatic int index_after(input string path, input string key, input string tail);
    int value;
    int digits;
    bit has_tail;
    has_tail = 0;
    for (int j = 0; j + tail.len() <= path.len(); j++)
      if (path.substr(j, j + tail.len() - 1) == tail)
        has_tail = 1;
    for (int i = 0; has_tail && i + key.len() < path.len(); i++) begin
      if (path.substr(i, i + key.len() - 1) == key) begin
        value = 0;
        digits = 0;
        for (int j = i + key.len(); j < path.len() && path[j] >= "0" && path[j] <= "9"; j++) begin
          value = 10 * value + (path[j] - "0");
          digits++;
        end
        if (digits > 0)
          return value;
      end
    end
    return -1;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    counter = index_after(path, "g_counter[", "u_counter.u_gate");
    store = -1;
    entry = index_after(path, "u_reasm_state.g_entry[", "u_gate");
    if (entry >= 0)
      store = 0;
    else begin
      entry = index_after(path, "u_seg_state.g_entry[", "u_gate");
      if (entry >= 0)
        store = 1;
    end
    if (counter >= 0)
      sar_link::counter_gates++;
    if (store >= 0)
      sar_link::store_entries[store]++;
  end

  always @(posedge gclk) begin
    if (counter >= 0 && sar_link::reset_seen) begin
      if (sar_link::reset_cycles > 3)
        sar_model::fail($sformatf("counter %0d: gated clock pulsed during reset", counter));
      else if (drive_rst_n === 1'b1)
        sar_link::counter_pulses[counter]++;
    end
    if (store >= 0 && sar_link::reset_seen && drive_rst_n === 1'b1)
      sar_link::entry_loaded[store][entry] = 1;
  end

endmodule

bind sky130_fd_sc_hd__sdlclkp_1 clock_gate_check u_clock_gate_check (
  .gclk (GCLK)
);
