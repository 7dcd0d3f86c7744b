`timescale 1ns / 1ps

package qm_flow_watch_pkg;

  localparam int MEMORIES_MAX = 8;

  typedef struct {
    int word;
    real time_ns;
  } flow_write;

  bit memory_seen[MEMORIES_MAX];
  int memories_seen = 0;
  string misnamed[$];
  flow_write writes[MEMORIES_MAX][$];
  longint unsigned write_count = 0;

  // The memory index is read from the instance name, which is u_flow_store.g_macro[m]... in the RTL and
  // \u_u_flow_store.g_macro[m]... in a flat netlist. Other instances of the model return -1.
  function automatic int enrol(input string path);
    string key;
    int start;
    int memory;
    key = "flow_store.g_macro[";
    start = -1;
    for (int i = 0; i + key.len() <= path.len(); i++)
      if (path.substr(i, i + key.len() - 1) == key) begin
        start = i + key.len();
        break;
      end
    if (start < 0)
      return -1;

    memory = 0;
    for (int i = start; i < path.len(); i++) begin
      if (path[i] == "]" && i > start) begin
        if (memory >= MEMORIES_MAX || memory_seen[memory])
          break;
        memory_seen[memory] = 1'b1;
        memories_seen++;
        return memory;
      end
      if (path[i] < "0" || path[i] > "9")
        break;
      memory = memory * 10 + (path[i] - "0");
    end
    misnamed.push_back(path);
    return -1;
  endfunction

  function automatic void note_write(input int memory, input int word, input real time_ns);
    flow_write entry;
    entry.word = word;
    entry.time_ns = time_ns;
    writes[memory].push_back(entry);
    write_count++;
  endfunction

  function automatic void forget_before(input real time_ns);
    for (int m = 0; m < MEMORIES_MAX; m++)
      while (writes[m].size() != 0 && writes[m][0].time_ns < time_ns)
        void'(writes[m].pop_front());
  endfunction

endpackage

module qm_flow_watch (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  int memory = -1;

  initial memory = qm_flow_watch_pkg::enrol($sformatf("%m"));

  // Writes are stamped with the time, not the bench's cycle count. In a netlist the clock reaches the memory
  // through the clock tree, and the count may already have moved on at this edge.
  always @(posedge clk)
    if (memory >= 0 && ce_in === 1'b1 && we_in === 1'b1)
      qm_flow_watch_pkg::note_write(memory, int'(addr_in), $realtime);

endmodule

bind fakeram_256x64 qm_flow_watch u_flow_watch (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);
