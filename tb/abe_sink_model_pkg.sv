`timescale 1ns/1ps
// Sink partial of one head, checked against every order the interface allows
package abe_sink_model_pkg;

  import abe_tb_pkg::*;
  import abe_ref_pkg::*;

  typedef struct {
    logic [31:0] g;
    bit g_known;
    logic [31:0] s;
    bit s_known;
    int next;
  } sink_state_t;

  class sink_head_model;

    int head;
    sink_update_t updates[$];
    sink_access_t accesses[$];
    int state_limit = 4000;
    int widest = 0;

    function new(int head_index);
      head = head_index;
    endfunction

    function int add_update(logic [31:0] l, logic [31:0] d, realtime accept_time, int row);
      sink_update_t update;
      update.l = l;
      update.d = d;
      update.accept_time = accept_time;
      update.output_time = 0;
      update.output_seen = 0;
      update.row = row;
      updates.push_back(update);
      return updates.size() - 1;
    endfunction

    function void set_output(int index, realtime output_time);
      if (!updates[index].output_seen) begin
        updates[index].output_seen = 1;
        updates[index].output_time = output_time;
      end
    endfunction

    function void add_access(access_kind_t kind, logic [31:0] value,
                             realtime setup_time, realtime done_time);
      sink_access_t access;
      access.kind = kind;
      access.value = value;
      access.setup_time = setup_time;
      access.done_time = done_time;
      accesses.push_back(access);
    endfunction

    function bit busy();
      return updates.size() != 0 || accesses.size() != 0;
    endfunction

    static function bit same_state(sink_state_t a, sink_state_t b);
      if (a.next != b.next || a.g_known != b.g_known || a.s_known != b.s_known) return 0;
      if (a.g_known && a.g !== b.g) return 0;
      if (a.s_known && a.s !== b.s) return 0;
      return 1;
    endfunction

    static function void add_state(ref sink_state_t states[$], input sink_state_t state);
      foreach (states[k]) if (same_state(states[k], state)) return;
      states.push_back(state);
    endfunction

    function string describe(int index);
      string kind_name;
      case (accesses[index].kind)
        ACCESS_WRITE_S: kind_name = "write s";
        ACCESS_WRITE_G: kind_name = "write g";
        ACCESS_READ_S: kind_name = "read s";
        ACCESS_READ_G: kind_name = "read g";
        ACCESS_MAYBE_WRITE_S: kind_name = "interrupted write s";
        default: kind_name = "interrupted write g";
      endcase
      return $sformatf("head %0d access %0d (%s %h, setup %0t, done %0t)", head, index, kind_name,
                       accesses[index].value, accesses[index].setup_time, accesses[index].done_time);
    endfunction

    // Walk the updates in row order and place every access at each position
    // its window allows. Returns 1 when some order explains every read.
    function bit check_orders(realtime margin, output string message);
      int lower[$];
      int upper[$];
      sink_state_t states[$];
      sink_state_t start;
      int furthest;
      int count;
      message = "";
      foreach (accesses[i]) begin
        count = 0;
        foreach (updates[j])
          if (updates[j].output_seen && updates[j].output_time + margin < accesses[i].setup_time)
            count++;
        lower.push_back(count);
        count = 0;
        foreach (updates[j]) if (updates[j].accept_time < accesses[i].done_time) count++;
        upper.push_back(count);
      end

      start.g = 0;
      start.g_known = 0;
      start.s = 0;
      start.s_known = 0;
      start.next = 0;
      states.push_back(start);
      furthest = 0;

      for (int position = 0; position <= updates.size(); position++) begin
        sink_state_t kept[$];

        // place accesses at this position
        for (int k = 0; k < states.size(); k++) begin
          sink_state_t state;
          int index;
          state = states[k];
          index = state.next;
          if (index >= accesses.size()) continue;
          if (lower[index] > position || upper[index] < position) continue;
          state.next = index + 1;
          case (accesses[index].kind)
            ACCESS_WRITE_S: begin
              state.s = accesses[index].value;
              state.s_known = 1;
              add_state(states, state);
            end
            ACCESS_WRITE_G: begin
              state.g = accesses[index].value;
              state.g_known = 1;
              add_state(states, state);
            end
            ACCESS_MAYBE_WRITE_S: begin
              add_state(states, state);
              state.s = accesses[index].value;
              state.s_known = 1;
              add_state(states, state);
            end
            ACCESS_MAYBE_WRITE_G: begin
              add_state(states, state);
              state.g = accesses[index].value;
              state.g_known = 1;
              add_state(states, state);
            end
            ACCESS_READ_S: begin
              if (!state.s_known || state.s === accesses[index].value) add_state(states, state);
            end
            ACCESS_READ_G: begin
              if (!state.g_known || state.g === accesses[index].value) add_state(states, state);
            end
          endcase
          if (states.size() > state_limit) begin
            message = $sformatf("head %0d: more than %0d possible orders, the run must space its accesses",
                                head, state_limit);
            return 0;
          end
        end

        if (states.size() > widest) widest = states.size();

        // drop states that left an access behind its window
        foreach (states[k]) begin
          if (states[k].next > furthest) furthest = states[k].next;
          if (states[k].next < accesses.size() && upper[states[k].next] <= position) continue;
          kept.push_back(states[k]);
        end
        if (kept.size() == 0) begin
          message = $sformatf("no order of updates explains %s", describe(furthest));
          foreach (states[k])
            if (states[k].next == furthest && k < 4)
              message = {message, $sformatf("; candidate g %h s %h", states[k].g, states[k].s)};
          return 0;
        end

        // apply the next update
        states.delete();
        if (position < updates.size()) begin
          foreach (kept[k]) begin
            sink_state_t state;
            state = kept[k];
            if (state.g_known && state.s_known)
              state.g = sink_update(state.s, updates[position].l, updates[position].d, state.g);
            else
              state.g_known = 0;
            add_state(states, state);
          end
        end else begin
          states = kept;
        end
      end
      return 1;
    endfunction

    function void clear();
      updates.delete();
      accesses.delete();
    endfunction

  endclass

endpackage
