typedef struct {
  int id;
  int flow;
  int ready;
} queued_event_t;

typedef struct {
  int id;
  int flow;
  int arrival;
} buffered_event_t;

queued_event_t path_queue[2][4][$];
buffered_event_t path_buffer[2][4][$];
int path_credit_back[2][4][$];
int path_drop[2][4][$];
int path_reserved[2][4];
int path_credit[2][4];
int path_last_issue[2][1024];
int issue_edge[2][$];

function automatic void path_clear();
  for (int copy = 0; copy < 2; copy++) begin
    for (int bank = 0; bank < 4; bank++) begin
      path_queue[copy][bank].delete();
      path_buffer[copy][bank].delete();
      path_credit_back[copy][bank].delete();
      path_drop[copy][bank].delete();
      path_reserved[copy][bank] = 0;
      path_credit[copy][bank] = 0;
    end
    for (int flow = 0; flow < 1024; flow++)
      path_last_issue[copy][flow] = -1000;
  end
endfunction

// The bank credits arrive one a cycle, in copy 0 from the first edge that
// pq_ready is seen high and in copy 1 six edges later. The true issue edge of
// an event lies between the two copies, and they agree once the credits are back.
function automatic void path_grant_credits(int clock_edge);
  for (int bank = 0; bank < 4; bank++) begin
    for (int k = 0; k < EVENT_BUFFER_DEPTH; k++) begin
      path_credit_back[0][bank].push_back(clock_edge + k);
      path_credit_back[1][bank].push_back(clock_edge + 6 + k);
    end
  end
endfunction

function automatic int path_new_event(int flow, bit dropped);
  int id;
  id = issue_edge[0].size();
  issue_edge[0].push_back(dropped ? -2 : -1);
  issue_edge[1].push_back(dropped ? -2 : -1);
  return id;
endfunction

// event path through one rising edge, with the id of the event sampled at T1 on
// that edge or -1
function automatic void path_step(int clock_edge, int accepted, int accepted_flow, bit accepted_dropped);
  for (int copy = 0; copy < 2; copy++) begin
    for (int bank = 0; bank < 4; bank++) begin

      // issue from the input buffer
      if (path_buffer[copy][bank].size() > 0) begin
        buffered_event_t head;
        head = path_buffer[copy][bank][0];
        if (head.arrival <= clock_edge - 1 && clock_edge >= path_last_issue[copy][head.flow] + 15) begin
          issue_edge[copy][head.id] = clock_edge;
          path_last_issue[copy][head.flow] = clock_edge;
          void'(path_buffer[copy][bank].pop_front());
          path_credit_back[copy][bank].push_back(clock_edge + 2);
        end
      end

      // queue read with a credit held before this edge
      if (path_queue[copy][bank].size() > 0 && path_credit[copy][bank] > 0) begin
        queued_event_t head;
        head = path_queue[copy][bank][0];
        if (head.ready <= clock_edge) begin
          buffered_event_t entry;
          entry.id = head.id;
          entry.flow = head.flow;
          entry.arrival = clock_edge + 3;
          path_credit[copy][bank]--;
          void'(path_queue[copy][bank].pop_front());
          path_buffer[copy][bank].push_back(entry);
          path_reserved[copy][bank]--;
          if (path_buffer[copy][bank].size() > EVENT_BUFFER_DEPTH)
            $fatal(1, "bench event path model overfilled bank %0d", bank);
        end
      end

      // credits and dropped events
      while (path_credit_back[copy][bank].size() > 0 && path_credit_back[copy][bank][0] <= clock_edge) begin
        path_credit[copy][bank]++;
        void'(path_credit_back[copy][bank].pop_front());
      end
      while (path_drop[copy][bank].size() > 0 && path_drop[copy][bank][0] <= clock_edge) begin
        path_reserved[copy][bank]--;
        void'(path_drop[copy][bank].pop_front());
      end
    end

    // new event at T1
    if (accepted >= 0) begin
      int bank;
      bank = accepted_flow % 4;
      path_reserved[copy][bank]++;
      if (accepted_dropped) begin
        path_drop[copy][bank].push_back(clock_edge + 1);
      end else begin
        queued_event_t entry;
        entry.id = accepted;
        entry.flow = accepted_flow;
        entry.ready = clock_edge + 10;
        path_queue[copy][bank].push_back(entry);
      end
    end
  end
endfunction

// 1 or 0 when both copies agree, 2 when either value is allowed
function automatic int path_fb_ready();
  bit ready[2];
  for (int copy = 0; copy < 2; copy++) begin
    ready[copy] = 1;
    for (int bank = 0; bank < 4; bank++)
      if (path_reserved[copy][bank] > 63)
        ready[copy] = 0;
  end
  if (ready[0] == ready[1])
    return ready[0];
  return 2;
endfunction

function automatic bit path_idle();
  for (int copy = 0; copy < 2; copy++)
    for (int bank = 0; bank < 4; bank++)
      if (path_reserved[copy][bank] != 0 || path_buffer[copy][bank].size() != 0)
        return 0;
  return 1;
endfunction
