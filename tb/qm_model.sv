`timescale 1ns / 1ps

package qm_model_pkg;

  localparam int PORTS = 8;
  localparam int WHEELS = 256;
  localparam int SLOTS = 32;
  localparam int POINTERS = 4096;

  // list codes of a wheel
  localparam int LIST_NONE = 0;
  localparam int LIST_ACTIVE = 1;
  localparam int LIST_INACTIVE = 2;
  localparam int LIST_TEMPORARY = 3;

  class qm_model;

    int flows;

    // configuration as the host wrote it
    int weight[WHEELS];
    int port[WHEELS];
    int flow_wheel[];

    // pointer lists: {enqueue cycle, last, pointer}
    longint unsigned cells[][$];

    // wheel state of the scheduler
    int ring[WHEELS][$];
    int list[WHEELS];
    int slot[WHEELS];
    longint credit[WHEELS];
    int linked_wheel[];

    // per-port selector
    bit [31:0] counter[PORTS];
    int active[PORTS * SLOTS][$];
    int inactive[PORTS * SLOTS][$];
    int temporary[PORTS * SLOTS][$];
    int visits[PORTS][$];
    int visit_slot[PORTS][$];

    // egress credits the model holds per port
    int egress_credit[PORTS];

    // statistics of the decisions the model took
    int served[WHEELS];
    int lost_decisions;
    int rotations;

    function new(int flow_count);
      flows = flow_count;
      flow_wheel = new[flows];
      cells = new[flows];
      linked_wheel = new[flows];
      reset();
    endfunction

    function void reset();
      for (int w = 0; w < WHEELS; w++) begin
        weight[w] = 1;
        port[w] = w % PORTS;
        ring[w].delete();
        list[w] = LIST_NONE;
        slot[w] = 0;
        credit[w] = 0;
        served[w] = 0;
      end
      for (int f = 0; f < flows; f++) begin
        flow_wheel[f] = f % WHEELS;
        cells[f].delete();
        linked_wheel[f] = -1;
      end
      for (int p = 0; p < PORTS; p++) begin
        counter[p] = 0;
        egress_credit[p] = 0;
        visits[p].delete();
        visit_slot[p].delete();
      end
      for (int i = 0; i < PORTS * SLOTS; i++) begin
        active[i].delete();
        inactive[i].delete();
        temporary[i].delete();
      end
      lost_decisions = 0;
      rotations = 0;
    endfunction

    // rate setup

    function longint unsigned product(int w);
      int effective_weight;
      effective_weight = (weight[w] == 0) ? 1 : weight[w];
      return longint'(effective_weight) * longint'((ring[w].size() == 0) ? 1 : ring[w].size());
    endfunction

    function int binary_exponent(longint unsigned value);
      int exponent;
      exponent = 0;
      while ((64'd1 << exponent) < value)
        exponent++;
      return exponent;
    endfunction

    // the largest binary product takes slot 0, the most frequent one
    function int rate_slot(longint unsigned value);
      int exponent;
      exponent = binary_exponent(value);
      return (exponent > SLOTS - 1) ? 0 : SLOTS - 1 - exponent;
    endfunction

    // increment and decrement as mantissas in units of 2^e, e = max(b - 6, 0)
    function longint unsigned increment(int w);
      int power;
      int exponent;
      power = binary_exponent(product(w));
      exponent = (power > 6) ? power - 6 : 0;
      return product(w) >> exponent;
    endfunction

    function longint unsigned decrement(int w);
      int power;
      int exponent;
      power = binary_exponent(product(w));
      exponent = (power > 6) ? power - 6 : 0;
      return (64'd1 << (power - exponent)) - (product(w) >> exponent);
    endfunction

    // slot lists

    function int list_index(int w);
      return port[w] * SLOTS + slot[w];
    endfunction

    function void remove_from_queue(ref int items[$], input int w);
      for (int i = 0; i < items.size(); i++)
        if (items[i] == w) begin
          items.delete(i);
          return;
        end
    endfunction

    function void remove_from_list(int w);
      int index;
      index = list_index(w);
      case (list[w])
        LIST_ACTIVE: remove_from_queue(active[index], w);
        LIST_INACTIVE: remove_from_queue(inactive[index], w);
        LIST_TEMPORARY: remove_from_queue(temporary[index], w);
        default: ;
      endcase
      list[w] = LIST_NONE;
    endfunction

    function void push_active(int w);
      slot[w] = rate_slot(product(w));
      active[list_index(w)].push_back(w);
      list[w] = LIST_ACTIVE;
    endfunction

    function bit [1:0] mask(int p, int s);
      int index;
      index = p * SLOTS + s;
      if (active[index].size() != 0)
        return 2'b10;
      if (inactive[index].size() != 0 || temporary[index].size() != 0)
        return 2'b01;
      return 2'b00;
    endfunction

    function void round_end(int p, int s);
      int index;
      index = p * SLOTS + s;
      for (int i = 0; i < inactive[index].size(); i++) begin
        active[index].push_back(inactive[index][i]);
        list[inactive[index][i]] = LIST_ACTIVE;
      end
      inactive[index] = temporary[index];
      for (int i = 0; i < inactive[index].size(); i++)
        list[inactive[index][i]] = LIST_INACTIVE;
      temporary[index].delete();
    endfunction

    // enqueue side

    // a taken write proves the flow was unlinked, so cells queued since then join the new wheel
    function void set_flow_wheel(int f, int w);
      flow_wheel[f] = w;
      leave(f);
      if (cells[f].size() != 0)
        link_flow(f);
    endfunction

    function bit flow_linked(int f);
      return linked_wheel[f] >= 0;
    endfunction

    // whether a cell enqueued at or before the cycle is still queued
    function bit holds_cell_from(int f, longint unsigned cycle);
      foreach (cells[f][i])
        if ((cells[f][i] >> 13) <= cycle)
          return 1;
      return 0;
    endfunction

    function void set_weight(int w, int value);
      weight[w] = value;
    endfunction

    // a port write is refused while the wheel has members or sits on a list
    function bit port_write_refused(int w);
      return ring[w].size() != 0 || list[w] != LIST_NONE;
    endfunction

    function void set_port(int w, int value);
      port[w] = value;
    endfunction

    function void enqueue(int f, int pointer, bit last, longint unsigned cycle);
      cells[f].push_back((cycle << 13) | (longint'(last) << 12) | longint'(pointer));
      if (linked_wheel[f] < 0)
        link_flow(f);
    endfunction

    function void link_flow(int f);
      int w;
      w = flow_wheel[f];
      linked_wheel[f] = w;
      ring[w].push_back(f);
      if (list[w] == LIST_NONE)
        push_active(w);
    endfunction

    // the served pointer of a flow: returns 0 when the flow holds none
    // depth_low counts the cells that were accepted settle cycles or more before and after the
    // last cycle in which the ingress was not ready
    function bit dequeue(int f, output int pointer, output bit last, output int depth_low,
                         output int depth_high, input longint unsigned cycle,
                         input longint unsigned settle, input longint unsigned not_ready);
      longint unsigned entry;
      if (cells[f].size() == 0)
        return 0;
      entry = cells[f].pop_front();
      pointer = int'(entry & 64'hfff);
      last = entry[12];
      depth_high = cells[f].size();
      depth_low = 0;
      for (int i = 0; i < cells[f].size(); i++)
        if ((cells[f][i] >> 13) + settle <= cycle && (cells[f][i] >> 13) > not_ready)
          depth_low++;
      if (depth_high > 255)
        depth_high = 255;
      if (depth_low > 255)
        depth_low = 255;
      return 1;
    endfunction

    function int backlog(int f);
      return cells[f].size();
    endfunction

    // drops a flow from its ring once it holds no pointer
    function void leave(int f);
      int w;
      w = linked_wheel[f];
      if (w < 0)
        return;
      remove_from_queue(ring[w], f);
      linked_wheel[f] = -1;
    endfunction

    function void drop_wheel(int w);
      while (ring[w].size() != 0)
        leave(ring[w][0]);
      remove_from_list(w);
    endfunction

    // one decision of the scheduler

    // steps the selector of a port until it has wheels to visit; returns 0 when the port is idle
    function bit advance(int p);
      int lowest;
      bit [31:0] next;
      bit [31:0] changed;
      for (int attempt = 0; attempt < 2 * SLOTS; attempt++) begin
        lowest = -1;
        for (int s = 0; s < SLOTS; s++)
          if (lowest < 0 && mask(p, s) != 2'b00)
            lowest = s;
        if (lowest < 0)
          return 0;
        next = counter[p] + (32'd1 << lowest);
        changed = counter[p] ^ next;
        counter[p] = next;
        for (int s = 0; s < SLOTS; s++) begin
          if (!changed[s])
            continue;
          case (mask(p, s))
            2'b10: begin
              for (int i = 0; i < active[p * SLOTS + s].size(); i++) begin
                visits[p].push_back(active[p * SLOTS + s][i]);
                visit_slot[p].push_back(s);
              end
              visits[p].push_back(-1);
              visit_slot[p].push_back(s);
            end
            2'b01: begin
              round_end(p, s);
              rotations++;
            end
            default: ;
          endcase
        end
        if (visits[p].size() != 0)
          return 1;
      end
      return 0;
    endfunction

    // returns the wheel and flow the port serves next, or 0 when nothing is backlogged
    function bit decide(int p, output int wheel, output int flow);
      int w;
      int s;
      int f;
      longint unsigned value;
      int new_slot;
      for (int guard = 0; guard < 4 * WHEELS + 64; guard++) begin
        if (visits[p].size() == 0)
          if (!advance(p))
            return 0;
        w = visits[p].pop_front();
        s = visit_slot[p].pop_front();
        if (w < 0) begin
          round_end(p, s);
          continue;
        end
        if (list[w] != LIST_ACTIVE || slot[w] != s || port[w] != p)
          continue;

        // lazy leaves of flows found empty
        while (ring[w].size() != 0 && cells[ring[w][0]].size() == 0)
          leave(ring[w][0]);
        if (ring[w].size() == 0) begin
          remove_from_list(w);
          lost_decisions++;
          continue;
        end

        // serve and advance the ring
        f = ring[w].pop_front();
        ring[w].push_back(f);
        wheel = w;
        flow = f;
        served[w]++;

        // skip credit, precomputed for the next selection
        credit[w] = credit[w] - longint'(decrement(w));
        if (credit[w] < 0) begin
          remove_from_queue(active[list_index(w)], w);
          credit[w] = credit[w] + longint'(increment(w));
          temporary[list_index(w)].push_back(w);
          list[w] = LIST_TEMPORARY;
        end

        // a wheel whose rounded product moved goes to its new slot
        value = product(w);
        new_slot = rate_slot(value);
        if (new_slot != slot[w]) begin
          remove_from_list(w);
          credit[w] = 0;
          push_active(w);
        end
        return 1;
      end
      return 0;
    endfunction

  endclass

endpackage
