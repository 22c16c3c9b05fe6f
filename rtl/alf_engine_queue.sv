module alf_engine_queue
  import alf_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  input  logic [3:0]    complete,
  input  window_t [3:0] completed,

  output logic          start,
  output window_t       start_window,
  output window_t [7:0] start_copies,
  output logic [2:0]    drops,
  output logic [1:0]    bank_inflight,
  output logic          engine_busy
);

  localparam int DEPTH = 8;
  localparam int MAX_WAIT = 24;
  localparam int SLOT = 8;
  localparam int BUSY_EDGES = 20;

  window_t [DEPTH-1:0]      entry;
  window_t                  head_entry;
  logic    [DEPTH-1:0][4:0] age;
  logic    [2:0]            head;
  logic    [3:0]            count;
  logic    [2:0]            slot_wait;
  logic    [4:0]            busy_count;
  logic    [1:0][3:0]       bank_hold;

  // flags for this edge, registered so that the window load starts from flops
  logic ready;
  logic has_head;
  logic head_late;
  logic take_head;

  // A window that completes is never alone in a later position: the first completion of
  // a beat is always the window of the column before it.
  logic take_incoming;

  assign take_incoming = ready && !has_head && complete[0];
  assign start = take_head || take_incoming;
  assign start_window = take_head ? head_entry : completed[0];

  // Completed windows are always written behind the tail. One that starts at once is popped at
  // the same edge, which keeps the write positions off the start decision.
  logic [3:0]       room;
  logic             pop;
  logic [2:0]       tail;
  logic [3:0]       added;
  logic [DEPTH-1:0] written;
  logic [DEPTH-1:0][1:0] written_from;

  assign room = 4'(DEPTH) - count;
  assign pop = take_incoming || (has_head && (take_head || head_late));
  assign tail = head + count[2:0];

  always_comb begin
    added = 4'd0;
    written = '0;
    written_from = '0;
    for (int k = 0; k < 4; k++) begin
      if (complete[k] && added != room) begin
        written[3'(tail + added[2:0])] = 1'b1;
        written_from[3'(tail + added[2:0])] = 2'(k);
        added = added + 4'd1;
      end
    end
  end

  // next state of the slot counter and the ages
  logic [2:0]            slot_wait_next;
  logic [DEPTH-1:0][4:0] age_next;

  always_comb begin
    if (start) begin
      slot_wait_next = 3'(SLOT - 1);
    end else if (slot_wait != 3'd0) begin
      slot_wait_next = slot_wait - 3'd1;
    end else begin
      slot_wait_next = 3'd0;
    end
    for (int n = 0; n < DEPTH; n++) begin
      if (written[n]) begin
        age_next[n] = 5'd1;
      end else if (age[n] != 5'd31) begin
        age_next[n] = age[n] + 5'd1;
      end else begin
        age_next[n] = age[n];
      end
    end
  end

  // A window pushed at this edge waits at most seven edges for its slot and is never late, so the
  // next head is late only if it is the current head or the entry behind it.
  logic [3:0] count_next;
  logic [4:0] next_head_age;
  logic       next_head_old;
  logic       next_head_late;

  assign count_next = count + added - {3'd0, pop};
  assign next_head_old = pop ? count > 4'd1 : count != 4'd0;
  assign next_head_age = pop ? age[head + 3'd1] : age[head];
  assign next_head_late = next_head_old && ({1'b0, next_head_age} + 6'd1 + {3'd0, slot_wait_next}) > 6'(MAX_WAIT);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= 3'd0;
      count <= 4'd0;
      slot_wait <= 3'd0;
      ready <= 1'b1;
      has_head <= 1'b0;
      head_late <= 1'b0;
      take_head <= 1'b0;
    end else begin
      head <= head + {2'd0, pop};
      count <= count_next;
      slot_wait <= slot_wait_next;
      ready <= slot_wait_next == 3'd0;
      has_head <= count_next != 4'd0;
      head_late <= next_head_late;
      take_head <= slot_wait_next == 3'd0 && count_next != 4'd0 && !next_head_late;
    end
  end

  // The start window's fields select about 5,000 window mux bits. Each group of them takes its
  // window from its own copy of take_head, kept in synthesis, which would otherwise merge the
  // equal flops.
  for (genvar n = 0; n < 8; n++) begin : g_start_copy
    logic head_copy;

    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_copy <= 1'b0;
      end else begin
        head_copy <= slot_wait_next == 3'd0 && count_next != 4'd0 && !next_head_late;
      end
    end

    assign start_copies[n] = head_copy ? head_entry : completed[0];
  end

  always_ff @(posedge clk) begin
    age <= age_next;
    for (int n = 0; n < DEPTH; n++) begin
      if (written[n]) begin
        entry[n] <= completed[written_from[n]];
      end
    end
  end

  // The entry at the next head is copied at each edge, so that a start from the queue reads its
  // window from flops rather than through the head select.
  logic [2:0] head_next;

  assign head_next = head + {2'd0, pop};

  always_ff @(posedge clk) begin
    if (written[head_next]) begin
      head_entry <= completed[written_from[head_next]];
    end else begin
      head_entry <= entry[head_next];
    end
  end

  // drops and clock enable of the engine
  logic [2:0] completions;
  logic [2:0] overflow;

  assign completions = {2'd0, complete[0]} + {2'd0, complete[1]} + {2'd0, complete[2]} + {2'd0, complete[3]};
  assign overflow = completions - added[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_count <= 5'd0;
      drops <= 3'd0;
    end else begin
      drops <= {2'd0, has_head && head_late} + overflow;
      if (start) begin
        busy_count <= 5'(BUSY_EDGES);
      end else if (busy_count != 5'd0) begin
        busy_count <= busy_count - 5'd1;
      end
    end
  end

  assign engine_busy = busy_count != 5'd0;

  // coefficient banks still read: waiting windows and the coefficient reads of started ones
  logic [DEPTH-1:0] occupied;
  logic [DEPTH-1:0] entry_bank;
  logic [3:0]       completed_bank;
  logic [1:0]       bank_waiting;

  for (genvar n = 0; n < DEPTH; n++) begin : g_entry
    assign occupied[n] = {1'b0, 3'(n) - head} < count;
    assign entry_bank[n] = entry[n].bank;
  end

  for (genvar k = 0; k < 4; k++) begin : g_completed_bank
    assign completed_bank[k] = completed[k].bank;
  end

  assign bank_waiting[0] = |(occupied & ~entry_bank) || |(complete & ~completed_bank);
  assign bank_waiting[1] = |(occupied & entry_bank) || |(complete & completed_bank);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_hold <= '0;
      bank_inflight <= 2'd0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        if (start && start_window.bank == b[0]) begin
          bank_hold[b] <= 4'd8;
        end else if (bank_hold[b] != 4'd0) begin
          bank_hold[b] <= bank_hold[b] - 4'd1;
        end
        bank_inflight[b] <= bank_waiting[b] || bank_hold[b] != 4'd0;
      end
    end
  end

endmodule
